Global route overflow
=====================

The flow's global route ended with 1,378 tracks over the adjusted capacity on 1,269 gcell
edges after repair on ct22, although the detailed router finished clean. Most of it lay in
the centre logic at the east mouth of the west estimator column.

.. image:: route_congestion.png
   :width: 100%

The picture (``make congestion-map``, scripts/congestion_map.py) draws every overflowing
gcell of the route stage's report after repair over the placed cells of ct33, with the SRAMs.

Cause
-----

On ct22, 870 of the 1,378 tracks were horizontal and lay inside the read gap of the west
estimator column (x 1,715 to 2,195 um, y 552.8 to 755.6 um), mostly in its east half. The
SRAMs block met1 to met3 on either side, so the gap carries every wire between the centre
and the west on met1 and met3 only. From the route guides, 503 nets cross the gap at
x = 2,150 um (283 on met1, 220 on met3), where the overflowing gcells have 10 to 16 tracks:

.. list-table::
   :header-rows: 1

   * - Nets through the gap
     - Count
   * - outputs of the filters of pickups 0 and 1, to u_comb's hop registers at the gap's east mouth
     - 112
   * - ring request, readback and acknowledge (u_ring, u_set)
     - 57
   * - u_set internal (active-tap readback words of filters 0 and 1, tap selects)
     - 57
   * - u_est internal (snapshot read registers to the butterfly)
     - 56
   * - delayed pickup differences 0 and 1 to the snapshot capture
     - 33
   * - tap writes from u_upd to filters 0 and 1
     - 31

The readback of the active taps already sits beside filters 0 and 1: only two 32-bit words
and six selects cross the gap.

Fix
---

``flow/slices.tcl`` now finds the hop registers of pickups 0 and 1, their adder and the west
half sum registers backwards from the half sum, and holds them in the slice of pickup 1. Only
the registered half sum (61 bits) then crosses the gap. At the global route of the placed
layout the overflow fell from 1,932 to 953 tracks, and in the read gap from 697 to 12.

On the RTL of 613f9a0 this took the overflow after repair from 1,378 to 642 tracks (build
congest-1), and the gap's own overflow from 870 to 8. Two further attempts on top of it
were worse and were not kept: a routability target of 0.8 for the placer (congest-2, 1,161
tracks at the global route of the placed layout against 953), and one free site beside each
of 800 cells of the logic that forms the estimator's butterfly operands at the same mouth
(congest-3, 884 tracks after repair). Overflow varies between placements of the same
floorplan by a few hundred tracks, so only the drop of congest-1 stands clearly above that.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Overflow after repair (tracks / edges)
   * - ct22
     - layout of record on 613f9a0
     - 1,378 / 1,269
   * - congest-1
     - ct22 and the west half sum held in the slice of pickup 1
     - 642 / 594
   * - congest-3
     - congest-1 and padding of the butterfly operand logic
     - 884 / 771
   * - ct31
     - new RTL, routed clock balance, repair 30% inside the slew limit
     - 1,653 / 1,581
   * - ct32
     - ct31 and the west half sum held in the slice of pickup 1
     - 482 / 433
   * - ct33
     - ct32 and the last branch stage of clkinv_8
     - 646 / 596

Attempts on the layout of record
--------------------------------

Four more layouts were routed on c616591, whose flow is that of 3bf1cb3 (builds copied from ct34, every stage from the
floorplan on run again, 8 threads), each with one change to the flow, and three global
route trials were run on the repaired layouts of the route stage with ``make groute-trial``
(scripts/groute_trial.tcl). None of them was taken into the flow, so the layout of record
stays ct34. The area breakdown comes from scripts/congestion_areas.py on the report after
repair; setup slack is the flow's own final report (worst of its modes at ss with its own
extraction), not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Build
     - Change in flow/config.mk or flow/macros.tcl
     - Overflow at the route / after repair (tracks)
     - Flow's setup slack (ns)
     - Detailed route
   * - ct34
     - layout of record, PLACE_DENSITY = 0.55
     - 492 / 532
     - +0.15
     - 0 violations
   * - d45
     - PLACE_DENSITY = 0.45
     - 682 / 635
     - -0.02
     - 0 violations
   * - d40
     - PLACE_DENSITY = 0.40
     - 302 / 224
     - +0.06
     - 0 violations
   * - d35
     - PLACE_DENSITY = 0.35
     - 298 / 227
     - +0.12
     - 0 violations
   * - m40
     - PLACE_DENSITY = 0.40, and each read gap's soft blockage reaches 40 um past the
       control channels into the logic on both sides (FLOOR_SRAM_MOUTH = 40 in macros.tcl)
     - 344 / 302
     - +0.24
     - 0 violations

The centre slice holds 0.54 mm2 of cells in 1.50 mm2 of rows (36%), but the placer packs
it to the target density and leaves the corners above and below the estimator columns
empty. At a target of 0.40 the centre logic spreads, and its overflow after repair falls
from 234 tracks (ct34) to 27 (d40). The rest moves from one placement to the next:

.. list-table::
   :header-rows: 1

   * - Area (tracks after repair)
     - ct34
     - d40
     - d35
     - m40
   * - centre logic
     - 234
     - 27
     - 11
     - 25
   * - pickup logic and control channels
     - 76
     - 84
     - 73
     - 17
   * - SRAM read edges (the corners at the gaps)
     - 69
     - 56
     - 41
     - 24
   * - SRAM write edges
     - 53
     - 43
     - 54
     - 62
   * - strips south and north of the columns
     - 100
     - 14
     - 47
     - 174

d35 has one more track at a gap mouth.

.. image:: route_congestion_d40.png
   :width: 100%

In d40 (picture above, drawn as the one of ct33) the largest spots are the mouths of the
pickup 1 and pickup 2 gaps that face the outer pickups, through which the outputs of
filters 0 and 3 pass. The mouth blockage of m40 took the pickup logic from 84 to 17 tracks
and the read edges from 56 to 24, but the estimator's snapshot logic then gathered under
the west estimator column, south of its write port (1,093 cells of u_est between x 2,000
and 2,250 um below y 150 um), and the strips rose to 174 tracks, 160 of them under that column.

Trials on the repaired route (``make groute-trial``, tracks over the adjusted capacity):

.. list-table::
   :header-rows: 1

   * - Build
     - Trial
     - Overflow (tracks / edges)
   * - ct34
     - the flow's adjustments, a limit of 30, 100 or 300 congestion rounds
     - 579 / 488 with each limit
   * - ct34
     - the platform's stock adjustment, 0.2 on met1 to met4
     - 44 / 42
   * - d40
     - the flow's adjustments
     - 316 / 252
   * - d40
     - the platform's stock adjustment, 0.2 on met1 to met4
     - 43 / 37
   * - d40
     - three rounds of cell spreading after the route (a free site on each side of every
       cell within one gcell of an overflowing edge, legalized, its nets routed again)
     - 420, 426 and 404 / 347, 342 and 336

The router ends its congestion rounds on its own, after 7 to 14 of them, whatever limit it
is given, with every overflowing edge still holding free tracks; the figures differ from
the flow's by the pin access and repair steps that the trial leaves out. Even with the
stock adjustment, which gives met1 and met2 far more capacity than the flow's 0.45 and 0.35,
about 40 tracks stay over on both placements. Local spreading made it worse: the nets
of the moved cells are routed again without the negotiation of the full route. So no
placement change tried here brings the overflow after repair to zero, and the layer
adjustments were not lowered to reach a smaller figure, since they are the measure and
not the cause. Targets of 0.40 and 0.35 both ended near 225 tracks, under half of ct34's
532 (0.45 did not), and 0.40 is the change to make with the next layout; it was not taken now, since its setup margin in the flow's report is 0.09 ns below
that of the signed-off layout and a new layout of record would need the whole sign-off,
the clock figures and the hand-off views again.

What stays
----------

The overflow is not zero after any of these attempts. On ct33 (646 tracks), 516 of the 574 entries of the congestion report are one track over,
49 two, and 9 three or four, 342 of them vertical and 232 horizontal. They spread over the
die, mostly in the horizontal channel between the SRAM rows and at the mouths of the columns,
and the detailed router routes all of it without a violation. The row stays in
signoff/pending with the figure of the signed-off build.

A change of the RTL would take about 32 more tracks off the gap: one registered word of the
two filters' readback (the tap selects are one-hot across filters) beside filters 0 and 1.
It was not made, since the RTL is frozen and the gap is no longer where the overflow lies.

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

What stays
----------

The overflow is not zero after these three attempts. On ct33 (646 tracks), 516 of the 574 entries of the congestion report are one track over,
49 two, and 9 three or four, 342 of them vertical and 232 horizontal. They spread over the
die, mostly in the horizontal channel between the SRAM rows and at the mouths of the columns,
and the detailed router routes all of it without a violation. The row stays in
signoff/pending with the figure of the signed-off build.

A change of the RTL would take about 32 more tracks off the gap: one registered word of the
two filters' readback (the tap selects are one-hot across filters) beside filters 0 and 1.
It was not made, since the RTL is frozen and the gap is no longer where the overflow lies.

Supply grid ECO for a feed at the strap ends
============================================

The block's supply pins are its met5 straps, and met5 is the kit's top metal, so the chip
can meet them only at their ends by the west and east edges. Release 1.0 signed off its IR
drop with every strap shape taken as an ideal source. Fed at the strap ends alone, the same
layout dropped 1.72% (VDD) and 1.73% (VSS), the two drops add for a cell, and 20 single-cut
via4s between straps and SRAM rings carried up to 4.70 mA against their 2.49 mA average
limit (runs/ir_edge_feed.rst). Release 1.1 fixes this by a metal-only change of the routed
database of release 1.0, and signs off with the strap-end feed.

Causes
------

We read the record of the strap-end feed on release 1.0 (runs/ir_edge_feed.rst: the worst
places, the via positions and currents) and the segment currents of the same check on the
changed layout, from which the distribution along the SRAM bars below is taken.

- The drop is set by the met5 straps themselves. Each strap carries its share of the
  block's current from its ends toward the middle, so the worst place lies at mid-length
  (x = 2,544 to 2,659 um), as far as it can be from either end. A 1.6 um strap at
  0.0285 ohm/sq has 46 ohm over half the block's length.
- The via4 overload sits where a strap crosses the met4 side bar of an SRAM ring. Over an
  SRAM the core's met4 straps stop, so the ring bars are the only met4 under the straps,
  and the currents show the ir check drawing each SRAM's current (9.24 mW, 4.24 mW from its
  Liberty view and the specification's 5 mW) at the middle of its bars. The junction at
  mid-height of a bar takes most of it, the next straps about a quarter each, and the rest
  fall by two to three times for each strap, because the 1.74 um bar spreads the current
  poorly along its length. The
  bars of the west and east SRAM columns, nearest the strap ends, carry the most.
- Each of these junctions is a single 0.8 um cut, because a 1.6 um strap leaves room for
  only one cut with the met5 enclosure of 0.31 um.

Change
------

``flow/grid_eco.tcl`` runs on the final database of the release flow (``make grid-eco``,
after the final stage) and writes ``7_grid_eco.odb``, its DEF, and a GDS streamed from that
DEF as the final stage streams its own. It changes only via4 and met5:

- Every met5 strap and supply pin shape goes from 1.6 to 4.8 um on the same centre line.
  The pitch stays 27.2 um, so 8.8 um of space remains between the straps. met5 carries no
  signals, so no routing track is taken.
- Every met4 to met5 junction gets as many 0.8 um cuts as the wider strap and the met4 under
  it allow, one above the other: three at 11,045 junctions, one at the 12 junctions where
  an SRAM ring bar ends inside the strap. Each new via's met4 enclosure lies inside the
  met4 strap or ring bar under it, so no met4 wire changes.

Cells, their places, the netlist, the pins, the outline, and li1 to met3 with their vias
stay as released. The sign-off command's frozen check judges this against the release
flow's final DEF (see below). met4 is not in its layer list, because the new vias bring
their own met4 enclosures, drawn inside the existing shapes.

Results
-------

The ir check with the strap-end feed, now the signed-off configuration, on the ECO layout
(run ir-eco, ``make ir-currents`` on a copy of the release flow's build; the release 1.1 run
gave the same figures, runs/release_1_1.rst):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1449 s
           note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 92 points of power.sources
   VDD  Worstcase IR drop: 1.26e-02 V   Percentage drop  : 0.70 %
   VSS  Worstcase IR drop: 1.28e-02 V   Percentage drop  : 0.71 %

   build/flow/ir_currents/VDD.current.csv: 390523 segments
     met4       worst 2.347 mA
     met4-met5  worst 5.342 mA
     met5       worst 5.715 mA
     via4 junctions 5565, cuts over 2.49 mA: 0, worst 1.781 mA a cut (3 cuts) at (210.63, 353.60)
   build/flow/ir_currents/VSS.current.csv: 391611 segments
     met4       worst 4.403 mA
     met4-met5  worst 3.075 mA
     met5       worst 3.924 mA
     via4 junctions 5492, cuts over 2.49 mA: 0, worst 1.025 mA a cut (3 cuts) at (5042.77, 965.60)
   PASS current

   VDD drop 12.56 mV at u_set/staged\[209\]$_DFF_PP0_
   VSS rise 12.76 mV at clk_dsp_branch_1312
   sum 25.29 mV (1.41%) at clk_dsp_branch_1312 (2415.9, 421.6), 561719 instances

The last three lines are ``scripts/ir_cell_drop.py`` on the run's voltage files: the sum of
the two drops at one cell, worst at mid-length.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, strap-end feed
     - Release 1.1 (ECO), strap-end feed
     - Target
   * - VDD drop
     - 1.72% (31.0 mV)
     - 0.70% (12.6 mV)
     - at most 1.5%
   * - VSS drop
     - 1.73% (31.2 mV)
     - 0.71% (12.8 mV)
     - at most 1.5%
   * - both rails at one cell
     - not computed (at most 3.45%)
     - 1.41% (25.3 mV)
     - at most 3%
   * - worst via4 cut, VDD / VSS
     - 4.701 / 3.361 mA
     - 1.781 / 1.025 mA
     - at most 2.49 mA
   * - via4 cuts over the limit
     - 20
     - 0
     - 0
   * - worst met5 strap, VDD
     - 5.05 mA on 1.6 um (limit 16.3 mA)
     - 5.72 mA on 4.8 um (limit 48.8 mA)
     - LEF average limit
   * - worst met4 strap or bar, VSS
     - 6.26 mA (limit 10.9 mA for 1.6 um)
     - 4.40 mA (limit 10.9 mA for 1.6 um)
     - LEF average limit

The junction currents themselves went up (5.34 mA at the worst junction against 4.70 mA),
since the wider straps and three cuts lower the path through the SRAM rings, but each cut
now carries a third of it. The first change met every target, so no second one was tried.

The current check (``scripts/ir_currents.py``) reads the cut count of every junction from
the DEF and divides the junction's current by it, which takes the cuts of one via to share
its current equally. It holds each strap to the narrowest strap of its layer (met4 at
1.6 um, met5 at 4.8 um). It runs in ``make signoff`` twice: on the currents of an ir check
run ahead of the whole run (``make ir-currents``), which it keeps in the build for the
faults check, and on those of the whole run (``make current-check``). The planted fault
``grid_junction_cuts`` replaces the three-cut via at the busiest junction by the single-cut
via of release 1.0, and the check then fails as it must:

.. code-block:: text

   grid_junction: via4_eco_1740_4800_3 at (210.63, 353.60) is now via5_6_1740_1600_1_1_1600_1600
     via4 junctions 5565, cuts over 2.49 mA: 1, worst 5.342 mA a cut (1 cuts) at (210.63, 353.60)
   FAIL current

Frozen check
------------

The frozen check of the release 1.1 run (runs/release_1_1.rst) compared the ECO layout with
the final DEF of the same build:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 1326 s
   figures: cells_added=0 cells_removed=0 cells_moved=0 nets_rerouted=2

Its 14 items are netlist, base_layers, placement, clock_tree, pins, outline and the layers
li1, mcon, met1, via, met2, via2, met3 and via3, each with no change. The two rerouted nets
are VDD and VSS. Two trials came before it on a copy of the release flow's build. With met4
in the layer list the check failed on the new vias' met4 enclosures, as expected
(``layer/met4: 2 changes``), so met4 was left out with its reason in the configuration.
With the supply pins under except it failed because except named nothing that changed: the
widened supply pin shapes do not count as pin changes, so no exception is needed.

Checked and not checked
-----------------------

- A KLayout run of the kit's DRC deck (back end and grid rules) on a window of the ECO GDS
  around the u_dly_s0 and u_dly_d0 SRAMs (150 to 1,100 x 300 to 800 um) found no via4 or
  met5 violation. Its other findings lay on the window's edges, where cells and wires are
  cut. The whole layout is judged by the release run's DRC.
- The via currents are averages at the workload's power at tt, with each via's cuts taken
  to share equally. Peak and RMS currents, and the temperature of the chip, are not known
  here.
- The chip's own grid and its drop up to the strap ends are not part of these figures; they
  add to them.
- The SRAM power is the Liberty figure plus the specification's 5 mW, so every figure here
  is an estimate.

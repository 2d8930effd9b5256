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

The outputs of the filters of pickups 0 and 1 (two times 59 bits) ran from their slices
across the read gap of the west estimator column into u_comb in the centre, where the hop
registers and the adder that forms the west half sum were placed. Together with the pickup
wires of the estimator and the ring, that gap carried more than its tracks.

Fix
---

``flow/slices.tcl`` now finds the hop registers of pickups 0 and 1, their adder and the west
half sum registers backwards from the half sum, and holds them in the slice of pickup 1. Only
the registered half sum (61 bits) then crosses the gap. At the global route of the placed
layout the overflow fell from 1,932 to 953 tracks, and in the read gap from 697 to 12.

On the RTL of 613f9a0 this took the overflow after repair from 1,378 to 642 tracks (build
congest-1). A further attempt, padding the logic that forms the estimator's butterfly
operands at the same mouth so that global placement spreads it (build congest-3, not kept),
gave 884 tracks, worse than the half sum alone.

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

The overflow is not zero. On ct33 (646 tracks), 516 of the 574 entries of the congestion report are one track over,
49 two, and 9 three or four, 342 of them vertical and 232 horizontal. They spread over the
die, mostly in the horizontal channel between the SRAM rows and at the mouths of the columns,
and the detailed router routes all of it without a violation. The row stays in
signoff/pending with the figure of the signed-off build.

Setup repair at placement
=========================

The flow kept no timing repair before the clock tree, so the placed slack of commit 8f8c155
(func_a -2.82 ns) could not be compared with the goal of setup within about 5% of the
period (0.45 ns at 9.09 ns). We repaired a copy of that placed database with the func_a
constraints (``scripts/flow_place_repair.tcl``), legalized it with the slices held, and
timed it in each mode with ``scripts/flow_mode_timing.tcl``.

Repair price
------------

At the repair's default price of area against period, the repair reached -0.20 ns in its
own estimate, but timed in full it ended at -2.685 ns and -188.5 ns for 17.6% more area,
which it judged worse than the start, so it took everything back.

The core has room (2.27 mm2 free), so we price one point of period at ten of area and let
the repair close the ends within reach while the worst one stays missed. These settings
are the tool's own and stand in ``tools/place_repair.tcl``, which ``flow/place_repair.tcl``
reads. The repair then ended at -0.342 ns with 32 ends failing, and its pass over the ends
within reach closed them all for 0.18% more area. It resized 58,600 cells, added 126
buffers and rebuilt 10,010 cones of logic, in 32 s.

Results
-------

Setup at ss with 5% derate and hold at ff, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Database
     - Utilization
     - WNS func_a / func_b / shift (ns)
     - TNS func_a (ns)
     - Hold (ns)
   * - placed, 8f8c155
     - 57%
     - -2.82 / +0.60 / +2.46
     - -815.5
     - 0.084
   * - after setup repair with func_a
     - 60%
     - +0.055 / +3.14 / +3.14
     - 0
     - 0.084

All three modes meet setup after the repair, so the placed figure now meets the goal of
0.45 ns with room. The worst path before the repair, the delay line read select into the
first multiply stage of its filter, is still the one that sets the area the repair needs.

Flow stage
----------

The repair is cheap, so it is now a step of the flow's placement (``POST_RESIZE_TCL``),
run with the layout constraints after the design repair and before detailed placement,
which takes the slice members anew. We ran the whole flow with it on commit 006bc9d, with
the read gap of 202.8 um, from synthesis through global route at 8 threads in 104 s. The
repair took 19 s and ended at +0.20 ns with the layout constraints, for 5.4% more area
(108,857 cells resized, 27,346 buffers added and 9,454 removed).

.. list-table::
   :header-rows: 1

   * - Database
     - Utilization
     - WNS func_a / func_b / shift (ns)
     - TNS func_a (ns)
     - Hold (ns)
   * - flow with the repair step, 006bc9d
     - 60%
     - -1.16 / +2.25 / +3.12
     - -1.2
     - 0.076
   * - flow with the repair step, 613f9a0
     - 61%
     - +0.28 / +2.92 / +3.11
     - 0
     - 0.096

Only one end misses in func_a after legalization: the east hop register of u_comb
(east_q[5]) from the output register of u_fir_d3, 1.37 mm apart. The path has 2.7 ns of
logic, and its wire takes 3.0 mm (a detour of 2.2) and 3.5 ns. This is the path class that
the RTL change to the hop registers in kicker_combine addresses.

With that change (commit 613f9a0) the repair starts from -1.00 ns and -59.1 ns (227 ends)
with the layout constraints, ends at +0.20 ns in 12 s for 4.9% more area, and every mode
meets setup after legalization. The flow took 97 s from synthesis through global route at
8 threads, and 108 s at 4 threads once the bufbuf cells were barred.

Scan check
----------

With the repair step, the floorplan and scan check of the placed design failed on 36
items: the repair had put two-stage buffers (bufbuf_8 and bufbuf_16) on scan links, scan
ports and the scan_en tree, and the check follows only plain buffers and inverters. The
flow now bars the bufbuf cells at every step (``DONT_USE_CELLS`` in ``flow/config.mk``),
after which the check passes with seven chains of 2,014 flip-flops and one of 200. The
figures for commit 613f9a0 above come from that run.

What was not checked
--------------------

Hold is not repaired before the clock tree. The rebuilt logic has not been through the
equivalence check yet. Legalization moved one cell by 735 um, as it does on the unrepaired
database too, and we did not find out which.

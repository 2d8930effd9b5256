First clock tree and routed layout
==================================

The flow now runs past placement: clock tree with timing repair, global route with antenna
repair, detailed route on met1 to met4, filler cells, metal fill and the GDS. We ran it on
the RTL and placement flow of commit 006bc9d, with 8 threads.

Clock tree
----------

clk_dsp leaves ``u_clkmux_scan/u_join`` at the west edge and has 9,710 sinks, of which 24
are SRAM clock pins and two are the clock gates. The gates drive 1,339 (``u_cg_est``) and
1,419 (``u_cg_upd``) registers. Insertion is taken from each clock pin through both
multiplexers to every register and SRAM clock pin, without derates, by
``scripts/flow_clock_report.tcl``. Skew is the spread of those arrivals. The targets are
4.0 ns and 0.6 ns at ss.

We built three trees on the same placement:

- The tree builder alone, on the whole clock. It used cells of the buf_1 family, 22 levels
  deep, and its own report gave 6.6 to 9.7 ns of latency and 3.05 ns of skew at ss.
- A trunk of clkbuf_16 from the multiplexer to the centre of the core, then a balanced tree
  of three levels to eight taps, with the builder below the taps and below both clock
  gates. Each trunk cell drove two long wires, so the edges at ss were 0.5 to 0.75 ns and a
  stage took 0.5 to 0.75 ns. The gated registers came last, one gate and a whole subtree
  behind their tap.
- The same trunk of clkinv_16, one per 620 um at most, with every branch starting at its own
  inverter (``flow/clock_trunk.tcl``). Each clock gate is copied for every group of up to 40
  of its registers in one square of 80 um, and each copy is a sink of its tap tree in place
  of a leaf buffer. This is the tree of the run below.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion ss (ns)
     - Skew ss (ns)
     - Insertion ff (ns)
     - Skew ff (ns)
   * - builder alone (its own report, before repair)
     - 9.68
     - 3.05
     - not measured
     - not measured
   * - clkbuf_16 trunk, gates above their subtrees
     - 7.58
     - 2.37
     - 2.97
     - 0.92
   * - clkinv_16 trunk, gate copies at the leaves
     - 5.51
     - 1.17
     - 2.34
     - 0.57

Both figures are for func_a after the repair of the clock tree step. The three modes share
the tree and differ only at the pin: func_b reads 5.43 and 1.17 ns and shift 5.16 and
1.17 ns at ss. The SRAM clock pins arrive from 4.67 to 5.51 ns.

The inverter trunk holds its own part well. At ss the edge reaches the output of the scan
multiplexer at 1.08 ns and all eight tap inputs between 3.061 and 3.071 ns, so the trunk
takes 1.98 ns for 4.6 mm (0.43 ns per mm). What misses is the rest:

- The two a22o multiplexer stages with the pin take 1.08 ns, against 0.8 ns in the budget.
- The trunk at ss is 0.43 ns per mm, against 0.25 ns per mm in the budget.
- The levels below the taps take 1.9 to 2.4 ns, against 0.9 ns. The builder made five to
  seven levels under taps of 600 to 2,600 sinks, with slews of up to 0.84 ns at registers.

The trunk nets were routed with 8,119 um on met3, 435 um on met4 and 2,090 um on met1 and
met2 at the cell pins, so the met4 straps are crossed only at the taps and branch points.

Only 0.65 ns is left for the leaf levels at ss once the trunk is at the taps. So the tree
misses 4.0 ns while the leaf levels stay as the builder makes them, and skew follows the
uneven tap trees. The next step is more taps (16) with a fixed leaf level of our own, or the
builder bounded to two levels under each tap.

Timing
------

Repair after the tree reads the constraints again, with port budgets from the mean arrival
(``flow/cts_repair.tcl``). Setup is at ss and hold at ff, with the tree propagated and
placement parasitics, from ``scripts/flow_clock_report.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS func_a / func_b / shift (ns)
     - TNS func_a (ns)
     - Hold ff (ns)
   * - after the tree and its repair
     - +0.19 / +2.91 / +2.91
     - 0.0
     - +0.100
   * - after global route and its repair
     - -6.02 / -2.61 / +0.04
     - -5,640
     - +0.092
   * - routed layout (placement parasitics)
     - -6.02 / -2.61 / +0.04
     - -5,640
     - +0.092

Global route undoes it. Its repair of slew and load strings dozens of buffers along long
detours, and the flow's own report at global route gives a worst slack of -9.97 ns and
TNS of -20,160 ns. The worst path is ``u_set/ack`` to ``u_set/access_addr[9]``, 18.9 ns
long through 25 buffers. The repair of setup at global route was taken back because it
ended worse than it began.

Routing
-------

Global route overflow stays near 21,000 tracks on met1 to met4 through every repair::

    met1            630830        324008           51.36%             9 /  0 / 11692
    met2            649452        369541           56.90%             0 /  6 / 6598
    met3            691416        357410           51.69%             2 /  0 / 3052
    met4            652789        230156           35.26%             0 /  2 / 629
    Total          2624487       1281115           48.81%            11 /  8 / 21971
    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 316%
    near (1669.8, 565.8) um.

The worst places are the SRAM read gaps and the channels beside the columns, as at
placement. After the incremental routes of the repairs, the overflow was 21,220 tracks
on 8,680 gcell edges.

Antenna repair at global route with a margin of 30% found 1,191 violations, inserted 134
diodes, 73 repeaters and tied 50 open gates, and left 6 nets in violation.

A first detailed route, on the layout with the clkbuf_16 trunk and 30 passes allowed, fell
from 9,182 violations to 891 after eight passes and then stalled (892 at the ninth). We
stopped it, limited the router to 15 passes and left out the antenna rounds after it. On
the layout of the inverter trunk the router stopped on its own::

    [INFO DRT-0198] Complete detail routing.
    [WARNING DRT-9910] 630 violations are left after 8 rounds; this call does not close the route.
    [INFO ANT-0002] Found 1980 net violations.
    [INFO ANT-0001] Found 2168 pin violations.

The detailed route does not converge, and the cause is the global route overflow above.
Its 630 violations include shorts, so extraction in the final step refused the layout::

    [ERROR RCX-0577] 333 faults of the layout; no parasitics are kept.

The final DEF and netlist were written before extraction, and the GDS was merged from that
DEF with the SRAM layout. The routed figures above are therefore with placement
parasitics, and the clock figures of the routed layout equal those after global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk_dsp insertion ss, func_a / func_b / shift
     - 5.67 / 5.59 / 5.32 ns (target 4.0)
   * - clk_dsp skew ss, every mode
     - 1.31 ns (target 0.6)
   * - clk_dsp insertion and skew ff, func_a
     - 2.41 ns, 0.63 ns
   * - SRAM clock pins ss, func_a
     - 4.80 to 5.67 ns
   * - router DRC violations
     - 630
   * - antenna violations after detailed route
     - 1,980 nets, 2,168 pins
   * - global route overflow
     - 21,220 tracks on 8,680 gcell edges
   * - design area with the SRAMs
     - 3,643,541 um2 (62%)
   * - run time, 8 threads
     - clock tree 2:23, global route 2:20, detailed route 9:38, fill and GDS 0:21 (min:s)
   * - peak memory
     - 2.8 GB (detailed route)

.. image:: route_first.png

Commands
--------

We ran an export of commit 006bc9d with the hooks of this record added, so that edits made
meanwhile in the working tree did not reach the run::

    make place BUILD=build/route
    make cts route final BUILD=build/route/v2run

The first detailed route was stopped as described above. The detailed route was then rerun
alone with the 15-pass limit, followed by the flow's fill, final and GDS steps. The clock
and slack figures come from ``scripts/flow_clock_report.tcl``, which ``make clocks`` runs
for each mode. The trunk height was 626 um in this run. The hook now takes the middle of
the core (625 um), so that it follows the read gaps when the floorplan changes.

Unchecked
---------

- No sign-off run, KLayout DRC or LVS on this GDS.
- Equivalence of the netlist with the gate copies was not checked.
- The SRAM figures rest on its typical-only Liberty.

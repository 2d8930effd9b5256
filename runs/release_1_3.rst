Release 1.3
===========

Release 1.3 is commit d5cb3f0: the RTL repairs of runs/rtl_repairs_1_3.rst in a new layout.
``make release THREADS=8`` ran on 2026-12-25 in a fresh clone of commit d5cb3f0 beside the
folder of the locked limits, with an empty build folder and an empty HOME (run
release-1.3). It rebuilt every stage from synthesis to the GDS, ran the coverage counts,
the ir check alone with the current check (``make ir-currents``), the whole sign-off with
the release bars, our own checks with the current check on the whole run, and then wrote the
hand-off views from the final database and read them back. make ended after 5,457 s (1 h 31 min) with no error line, the DRC deck taking 3,719 s of it.
Other runs shared the machine for part of it: the sign-off power check of build r28 in func_b
for its first 20 minutes, and a CI run of commit 2207de9 for its last 26.

The run rebuilt layout r28 (commit dee5ddd): its final DEF and database are the same files,
byte for byte, as those of build r28 (DEF sha256 bf3769c8e06d1dcb..., database
ec436f618abb3bea...). Commit d5cb3f0 differs from dee5ddd in the top-level bench, the ring
unit bench, the design review, eco/grid_eco.tcl, runs/, doc/, signoff/pending and
runs/signoff.csv, none of which a layout stage reads. The
record check compares against runs/signoff.csv as renewed from build r28 by
``signoff run --record`` with the checks that give the recorded figures (commit 9e7d42c).

.. image:: release_1_3.png
   :width: 100%

The picture is the routed layout (cells and macros, filler cells left out, drawn by
scripts/flow_picture.tcl at 2,400 pixels from ``6_final.def`` of build r28, the same file as
this run's, and scaled down to 1,400 with 16 colours).

Targets of the release
----------------------

Power is that of the sign-off power check (func_a, tt_025C_1v80, the bench's workload),
split into parts by ``scripts/power_groups.py`` on the instance table of the sign-off run of
build r28, whose power figure equals this run's (271.81 mW); the SRAM part holds the
specification's fixed 5 mW per SRAM. Clock figures come from our clock report in this run.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2 (release run of e28b47f)
     - Release 1.3 (this run)
   * - Clock network and registers at the workload
     - 50.11 + 55.79 = 105.90 mW
     - 50.20 + 56.34 = 106.54 mW (at most 108)
   * - Total power at the workload
     - 272.27 mW
     - 271.81 mW (at most 277)
   * - Logic / SRAMs / leakage
     - 60.78 / 105.59 / 0.11 mW
     - 59.67 / 105.59 / 0.11 mW
   * - Setup at ss (func_a / func_b / shift)
     - +0.185 / +2.397 / +2.977 ns
     - +0.339 / +2.588 / +2.981 ns
   * - Hold at ff
     - +0.098 ns
     - +0.096 ns
   * - clk_dsp insertion at ss, func_a / func_b / shift
     - 3.863 / 3.833 / 3.558 ns
     - 3.947 / 3.918 / 3.665 ns (at most 4.0)
   * - clk_dsp skew at ss
     - 0.457 ns
     - 0.487 ns (at most 0.6)
   * - IR drop, VDD / VSS
     - 0.62% / 0.62%
     - 0.61% / 0.62% (at most 1.5% a rail)
   * - Worst via4 cut
     - 1.66 mA
     - 1.65 mA (at most 2.49)
   * - Cells (sign-off count, macros left out)
     - 75,523
     - 76,364
   * - Wire length
     - 7.318e6 um
     - 7.170e6 um

The cells grew by 841, among them the 100 flip-flops of the request word synchronizers and
the comparator of the answer.
Setup in func_a gained 0.15 ns, insertion lost 0.084 ns: both move with the placement of a
new netlist, and neither was aimed at. func_b's power on this layout is 214.5 mW
(runs/power_func_b.rst, run r28-b), measured, not signed off.

Whole sign-off run
------------------

Every check line and every note that the run printed, in its order (lines cut at 330
characters):

.. code-block:: text

   signoff run signoff/gesso_tcc.toml -D build=build/flow --release  --out build/flow/signoff/whole
   signoff 1.6d: gesso_tcc (block, sky130hd); logs in /var/cache/gesso-rel16/flow/signoff/whole
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 114 s
   PASS  bench        18 of 18 items passed, 270 s
   PASS  antenna      1 of 1 items passed, 289 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_1kbyte_1rw1r_32x256_8
   PASS  coverage     8 of 8 items passed, 363 s
           note: 20 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 725 points left out, in coef_updater: state only ever holds the thirteen codes of its type, so the default arm that returns another code to IDLE is never taken
           note: 2 of 725 points left out, in coef_updater: only the updater's own taps_ready arms a swap, and it leaves IDLE only while swap_busy is low, so swap_busy stays low until its last tap write
           note: 1 of 725 points left out, in cordic: arctan is only taken in a shift cycle, where step runs from 0 to 19, because the rotation ends when step reaches 20
           note: 4 of 725 points left out, in spectrum_estimator: snapshot words stay within 2^14 in each component and the transform does not grow them, so a bin adds at most 2^21 per frame, and 256 frames stay below 2^29
   PASS  placement    4 of 4 items passed, 640 s
   PASS  grid         7 of 7 items passed, 766 s
   PASS  macros       7 of 7 items passed, 845 s
   PASS  crossings    9 of 9 items passed, 943 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 1002 s
   PASS  electrical   28 of 28 items passed, 1003 s
           note: 684 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        69 of 69 items passed, 1010 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates: the timing views are typical only
   PASS  corners      15 of 15 items passed, 1021 s
   PASS  mutants      2 of 2 items passed, 1070 s
           note: survivor 6 (all): rtl/coef_updater.sv:466: u_upd.state[1] stuck at 1 in 'if (!difference_filter) begin', in the logic of u_upd.launch (Yosys's $eq, pin A, bit 1 of 4)
           note: survivor 7 (all): rtl/spectrum_estimator.sv:179: u_est.snap_sel stuck at 0 as the condition of 'captured[snap_sel]', in the logic of u_est.issue_fft
           note: survivor 16 (all): rtl/clock_gate.sv:9: u_fir_d0.g_shadow[0].u_cg_shadow.test_enable stuck at 1 at pin SCE of u_cg_est.u_cell
           note: survivor 98 (control): rtl/spectrum_estimator.sv:184: u_est.count is never reset
           note: survivor 101 (control): rtl/spectrum_estimator.sv:83: '!enable || abandon' stuck at 0 in '(state == TRANSFORM || state == CROSS) && (!enable || abandon)', in the logic of u_est.halt
   PASS  power        6 of 6 items passed, 1071 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  equiv        6 of 6 items passed, 1088 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  ir           2 of 2 items passed, 1300 s
           note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 92 points of power.sources
   PASS  gatesim      24 of 24 items passed, 1306 s
   PASS  exceptions   3 of 3 items passed, 1572 s
   PASS  clocks       24 of 24 items passed, 1573 s
   PASS  constrained  26 of 26 items passed, 1573 s
           note: timed by set_max_delay alone, with no port budget: rst_n, rst_ring_n
   PASS  sdc          32 of 32 items passed, 1574 s
   PASS  rtl          7 of 7 items passed, 1594 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 304 of 44245 compare points rest on 20000 random cycles (u_est.u_butterfly.u_mult_im_im.product[25], u_est.u_butterfly.u_mult_im_im.product[28], u_est.u_butterfly.u_mult_im_im.product[29] and 301 more)
   PASS  routing      6 of 6 items passed, 1667 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          10 of 10 items passed, 2226 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
   PASS  drc          3 of 3 items passed, 3719 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 56 s
           note: the project is over 3 GB, so its copies lack 46 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_throughput_pct=100 bench_latency_cycles=11 bench_switch_count=20 bench_switch_min_phase_ns=4.545 bench_switch_resume_cycles=17 synth_cells=76364 die_area_um2=6.76e+06 core_area_um2=6.4153e+06 cell_area_um2=1.2865e+06 wire_length_um=7.1696e+06 power_mw=271.81 period_ns=9.09 setup_slack_ns=0.33931 hold_slack_ns=0.09
   SIGNOFF PASS gesso_tcc: 31 passed; not applicable: frozen, rebuilt, levels

The faults check caught all ten planted faults, the six release-only ones among them, and
the record check found all 20 figures within their tolerance of runs/signoff.csv. The
mutant check left three survivors in all (27 of 30, bar 85%) and two in the control draw (18
of 20, bar 70%), all survivors of release 1.2's draw (runs/coverage.rst); release 1.2's
third control survivor, survivor 108 (the swap hold count of u_set), is caught now. The rtl
check rests 304 of 44,245 compare points on random cycles: registers of the multipliers of
u_upd (175) and of u_upd.u_cordic (2), output registers of the five filters (121) and six
products of u_est.u_butterfly; the random runs found no difference.

Own checks
----------

The coverage table's own fault, then the ir check alone with the current check, ahead of the
whole run:

.. code-block:: text

   PASS coverage fault: the check fails the copy in which sync_bit is never reached
   PASS  ir           2 of 2 items passed, 900 s
   build/flow/ir_currents/VDD.current.csv: 386625 segments
     met4       worst 2.174 mA
     met5       worst 5.295 mA
     via4 junctions 5565, cuts over 2.49 mA: 0, worst 1.653 mA a cut (3 cuts) at (210.63, 353.60)
   build/flow/ir_currents/VSS.current.csv: 387686 segments
     met4       worst 4.227 mA
     met5       worst 3.752 mA
     via4 junctions 5492, cuts over 2.49 mA: 0, worst 0.984 mA a cut (3 cuts) at (5042.77, 965.60)
   PASS current

After the whole run, our clock report (with the flow's extraction, as the Makefile then
ran it), floorplan check, route check, scan shift, four-state check and current check
(excerpt):

.. code-block:: text

   CHECK func_a ss insertion 3.947 ns, at most 4.0: PASS
   CHECK func_a ss skew      0.487 ns, at most 0.6: PASS
   CHECK func_b ss insertion 3.918 ns, at most 4.0: PASS
   CHECK func_b ss skew      0.487 ns, at most 0.6: PASS
   CHECK shift  ss insertion 3.665 ns, at most 4.0: PASS
   CHECK shift  ss skew      0.487 ns, at most 0.6: PASS
   floorplan check: PASS
   ROUTE CHECK PASS: 0 held back by signoff/pending
   PASS scan shift: 8 chains, 24604 cycles
   PASS xcheck
   PASS current

The views were written from the final database and read back: ``PASS view check: 28 passes,
no failure``, and ``PASS views fault: the check fails the damaged views with every planted
fault`` (the FAIL lines before it in the log are those of the damaged copy).

Insertion with sign-off's parasitics
------------------------------------

The mean clock arrival at the port registers in the clocks check of this run, 4.043 ns at ss
in func_a, lies above the 3.947 ns of insertion that our clock report gave for the latest
sink. The report reads the flow's own extraction for every corner, while sign-off extracts
each corner with the kit's rules, which give the clock nets more delay at ss. Run on the
same database with the parasitics of each corner of this run's whole sign-off (``make
clocks SIGNOFF_OUT=build/flow/signoff/whole``), the report gives the same setup and hold as
sign-off (+0.339 and +0.095 ns), and::

   CLOCK func_a ss clk_a    sinks 14223  insertion 4.322 ns  earliest 3.792  mean 4.044  skew 0.530 ns
   CHECK func_a ss insertion 4.322 ns, at most 4.0: FAIL
   CHECK func_b ss insertion 4.284 ns, at most 4.0: FAIL
   CHECK shift  ss insertion 4.053 ns, at most 4.0: FAIL
   CHECK func_a ss skew      0.530 ns, at most 0.6: PASS

.. list-table::
   :header-rows: 1

   * - Layout
     - Extraction
     - Insertion at ss, func_a / func_b / shift (ns)
     - Skew at ss (ns)
   * - release 1.2 (build base, same DEF as its release run)
     - flow
     - 3.863 / 3.833 / 3.558
     - 0.457
   * - release 1.2 (build base)
     - sign-off (``--only parasitics`` on that build)
     - 4.224 in func_a (the other modes not run)
     - 0.515
   * - release 1.3 (r28, this run's layout)
     - flow
     - 3.947 / 3.918 / 3.665
     - 0.487
   * - release 1.3
     - this run's sign-off
     - 4.322 / 4.284 / 4.053
     - 0.530

So the insertion target was judged with the wrong extraction in every release, and release
1.2's layout misses it too. ``make clocks`` now takes a sign-off run's parasitics when
SIGNOFF_OUT names its folder, and make signoff and make release pass it the whole run's,
so their own checks fail on this layout. The miss stands in signoff/pending (row
clk_dsp_insertion). The latest sink with sign-off's extraction is u_set/filter_read[13];
shortening the tree by 0.33 ns needs a new layout, which was not made.

The clock path to that sink at ss with this run's parasitics (``report_checks
-format full_clock_expanded`` on the final database) reads 0.198 ns at the pin, 0.354 and
0.428 ns through the two multiplexer joins, 0.659 ns through the two root inverters, three
branch stages, a column driver and a leaf, and two delay pads of the balance passes on the
way, clk_dsp_pad_routed1_5 (0.339 ns) and clk_dsp_pad_254 (0.317 ns). The balance padded
this sub-tree up to the latest sink that the flow's extraction showed, and with sign-off's
extraction the padded sub-tree became the latest. The cause of the two views is the rule
file: the routed balance (flow/clock_eco.tcl), the slew repair (flow/slew_eco.tcl) and the
flow's final extraction read the platform's rcx_patterns.rules, while sign-off extracts ss
with the kit's rules.openrcx.sky130A.max.calibre (the views script already uses the kit's
calibre files). A trial layout (exp29) took that first step after the release: commit 0e3b120 with
flow/clock_eco.tcl and flow/slew_eco.tcl extracting with the max calibre rules in place of
the platform's (a change of the trial's clone, not committed), ``make final THREADS=8``,
the parasitics check of sign-off alone, and ``make clocks`` with those parasitics:

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion at ss, func_a / func_b / shift (ns)
     - Skew at ss (ns)
     - Setup func_a ss (ns)
   * - r28 (release 1.3)
     - 4.322 / 4.284 / 4.053
     - 0.530
     - +0.339
   * - exp29, balance and slew repair on the max rules
     - 4.219 / 4.181 / 3.950
     - 0.411
     - +0.297

The balance on the right extraction takes 0.10 ns off the insertion and 0.12 ns off the
skew, but leaves func_a and func_b 0.22 and 0.18 ns over the limit. The rest lies in the
tree's own latest path: the two multiplexer joins take 0.78 ns and the root inverters 0.66
ns before the first branch. Meeting 4.0 ns needs a shorter tree above the branches, which is
work for a next layout, and exp29 is not part of the release.

What was not run here
---------------------

- func_b's power (run r28-b on the same layout, runs/power_func_b.rst), measured, not signed
  off, since the power check fails its period item for clk_a there (signoff/pending).
- The bench in the simulator's four-state mode, in which data path reads fail until the first
  data path write after power-up (runs/rtl_repairs_1_3.rst). The sign-off bench runs in two
  states.
- The global route overflow is our own target and stands in signoff/pending (558 tracks).

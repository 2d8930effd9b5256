Release 1.2
===========

Release 1.2 is commit e28b47f: the clock gating of the held registers (runs/power_analysis.rst,
runs/clock_gating.rst) in a new layout. ``make release THREADS=8`` ran on 2026-12-24 in a
fresh clone of commit e28b47f beside the folder of the locked limits, with an empty build
folder and an empty HOME (run release-1.2-e28b47f). It rebuilt every stage from synthesis to
the GDS, ran the coverage counts, the ir check alone with the current check
(``make ir-currents``), the whole sign-off with the release bars, our own checks with the
current check on the whole run, and then wrote the hand-off views from the final database
and read them back. It ended with exit status 0 after 8,942 s (2 h 29 min). For its first
25 minutes a test of the simulation line of the next commit's test command ran beside it
(make test-line-sim, 1,500 s); after that it was alone on the machine.

Why release 1.2 was run twice
-----------------------------

The first release run, in a fresh clone of commit fb01a23 on the same day (run release-1.2,
7,152 s), also gave SIGNOFF PASS with the release bars, and its own checks and view check
passed. But commit fb01a23 still carries CI's old routed equivalence job, which compares
the routed netlist with the RTL and gives no answer on this layout (exit 2,
runs/clock_gating.rst), so the test command fails on that commit. Commit e28b47f carries
the job that replaced it (the routed netlist against the placed one, tools/README.rst), and
CI passed on it in 3,178 s. e28b47f differs from fb01a23 in files that no stage of
``make release`` reads: README.rst, doc/design_review.rst, runs/, tools/README.rst,
tools/equivalence.mk, tools/equivalence_route.yaml, and the list of the test-layout target
in verify.mk. Release 1.2 is therefore named by e28b47f, and the figures below are this
run's.

The two runs agree. The final DEF, netlist and database of this run are the same files, byte
for byte, as those of the first; the GDS differs only in the dates of its library header and
of its 393 structure headers (every other of its 19,845,039 records is equal). Every figure
of the whole sign-off run is equal (setup, hold, power, cells, wire length, areas, bench
figures), except the time of the RTL simulation, and every check passed in both with the
same items. The rtl check's note moved: it rests 870 of 43,942 compare points on 20,000
random cycles in this run, against 303 in the first on the same netlist, because its proof
ends each point at a time limit and this run was slower (the drc check took 5,673 s against
4,604 s). The 870 are registers of the multipliers of u_est.u_butterfly (325), of u_upd's
u_mult_re and u_mult_im (258) and of u_upd.u_cordic (3), the output registers of the five
filters (58 in u_fir_s, 56 in each difference filter), and two SRAM address inputs
(u_dly_s0 addr1[7], u_dly_d3 addr1[5]); the random runs found no difference. The own
checks and the view check printed the same lines, but for the order of the view check's
lines, which run side by side.

Both runs rebuilt layout g6 (runs/clock_gating.rst): slack, power, clock report and the
worst-path tables equal those of sign-off run t6 on build g6 to the last digit, and the
sign-off figures equal those of the record run of commit 30c9107 that renewed
runs/signoff.csv.

.. image:: release_1_2.png
   :width: 100%

The picture is the routed layout of release 1.2 (cells and macros, filler cells left out,
drawn by scripts/flow_picture.tcl at 2,400 pixels from ``6_final.def`` of the first release
run, the same file as this run's, and scaled down to 1,400 with 16 colours). The eight delay-line SRAMs stand in two rows of four on either side,
the estimator's four SRAMs in the middle, and the filters' and estimator's logic between
them.

Targets of the release
----------------------

Power is that of the sign-off power check (func_a, tt_025C_1v80, the bench's workload),
split into parts by ``scripts/power_groups.py`` on the run's instance table; the SRAM part
holds the specification's fixed 5 mW per SRAM.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1 (release run of 0f3af36)
     - Release 1.2 (this run)
   * - Clock network and registers at the workload
     - 55.3 + 72.2 = 127.5 mW
     - 50.11 + 55.79 = 105.90 mW (at most 108)
   * - Total power at the workload
     - 295.6 mW
     - 272.27 mW (at most 277)
   * - Logic / SRAMs / leakage
     - 62.4 / 105.6 / 0.1 mW
     - 60.78 / 105.59 / 0.11 mW
   * - Setup at ss with 5% OCV, worst of the three modes
     - +0.215 ns
     - +0.185 ns (func_a)
   * - Hold at ff
     - +0.097 ns
     - +0.098 ns
   * - clk_dsp insertion at ss, func_a / func_b / shift
     - 3.845 / 3.809 / 3.553 ns
     - 3.863 / 3.833 / 3.558 ns (at most 4.0)
   * - clk_dsp skew at ss, each mode
     - 0.354 ns
     - 0.457 ns (at most 0.6)
   * - IR drop with the strap-end feed, VDD / VSS
     - 0.70% / 0.71%
     - 0.618% / 0.625% (at most 1.5% a rail)
   * - Worst via4 cut current, VDD / VSS
     - 1.781 / 1.025 mA
     - 1.659 / 0.988 mA (at most 2.49 mA)
   * - Latency / throughput / clock switches
     - 11 cycles / 100% / 20
     - 11 cycles / 100% / 20
   * - Cells (sign-off count, macros left out)
     - 79,339
     - 75,523

Both rails at one cell drop at most 1.243%, the sum of the two rails' worst drops, against
3%. func_b's power was not measured in this run: the power check takes its activity from the
bench's workload, which runs clk_dsp from clk_a at 9.09 ns, so run in func_b it gives
func_a's figures. Measured later on this run's build with the workload run at 12.5 ns
(runs/power_func_b.rst, make power-func-b), release 1.2 takes 214.8 mW in func_b (77.5 mW
clock network and registers), against 231.8 mW (93.3 mW) for release 1.1; the power check
fails its period item for clk_a there, a fault of the check that stands in signoff/pending
as a 'tool:' row, so that figure is measured, not signed off. Every figure that moved by more than noise is
explained in runs/clock_gating.rst: the registers' power fell with the gating, the clock
network's with the 67 column drivers taken out, insertion rose by up to 0.024 ns with the
gate copies and skew by 0.10 ns with the slew repair's larger branch inverters.

The five worst setup paths of each mode at ss and hold paths at ff, from this run's timing
reports, are in runs/worst_paths_release_1_2.rst. The worst setup path of func_a is an
SRAM read register of u_dly_d3 into a multiplier of u_fir_d3 (+0.185 ns); of func_b an
SRAM read of u_dly_d3 (+2.397 ns); of shift the clock multiplexer's enable (+2.977 ns). The
worst hold path in every mode is the ring input ring_in_data[2] into u_ring (+0.098 ns).

Whole sign-off run
------------------

Every check line and every note that the run printed, in its order (lines cut at 330
characters):

.. code-block:: text

   signoff run signoff/gesso_tcc.toml -D build=build/flow --release  --out build/flow/signoff/whole
   signoff 1.6d: gesso_tcc (block, sky130hd); logs in /var/cache/gesso-rel14/flow/signoff/whole
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 137 s
   PASS  bench        18 of 18 items passed, 346 s
   PASS  coverage     8 of 8 items passed, 470 s
           note: 20 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 719 points left out, in coef_updater: state only ever holds the thirteen codes of its type, so the default arm that returns another code to IDLE is never taken
           note: 2 of 719 points left out, in coef_updater: only the updater's own taps_ready arms a swap, and it leaves IDLE only while swap_busy is low, so swap_busy stays low until its last tap write
           note: 1 of 719 points left out, in cordic: arctan is only taken in a shift cycle, where step runs from 0 to 19, because the rotation ends when step reaches 20
           note: 4 of 719 points left out, in spectrum_estimator: snapshot words stay within 2^14 in each component and the transform does not grow them, so a bin adds at most 2^21 per frame, and 256 frames stay below 2^29
   PASS  placement    4 of 4 items passed, 552 s
   PASS  grid         7 of 7 items passed, 1106 s
   PASS  crossings    9 of 9 items passed, 1185 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  antenna      1 of 1 items passed, 1239 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_1kbyte_1rw1r_32x256_8
   PASS  mutants      2 of 2 items passed, 1239 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 6 (all): rtl/coef_updater.sv:462: u_upd.state[1] stuck at 1 in 'if (!difference_filter) begin', in the logic of u_upd.launch (Yosys's $eq, pin A, bit 1 of 4)
           note: survivor 7 (all): rtl/spectrum_estimator.sv:175: u_est.snap_sel stuck at 0 as the condition of 'captured[snap_sel]', in the logic of u_est.issue_fft
           note: survivor 16 (all): rtl/clock_gate.sv:9: u_fir_d0.g_shadow[0].u_cg_shadow.test_enable stuck at 1 at pin SCE of u_cg_est.u_cell
           note: survivor 98 (control): rtl/spectrum_estimator.sv:180: u_est.count is never reset
           note: survivor 101 (control): rtl/spectrum_estimator.sv:81: '!enable || abandon' stuck at 0 in '(state == TRANSFORM || state == CROSS) && (!enable || abandon)', in the logic of u_est.halt
           note: survivor 108 (control): rtl/dsp_settings.sv:411: 'swap_hold != 5'd0' stuck at 1 as the condition of 'else if (swap_hold != 5'd0) swap_hold_next = swap_hold - 5'd1;', in the logic of u_set.swap_hold_next
   PASS  equiv        6 of 6 items passed, 1244 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  macros       7 of 7 items passed, 1276 s
   PASS  parasitics   3 of 3 items passed, 1481 s
   PASS  electrical   28 of 28 items passed, 1486 s
           note: 684 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        69 of 69 items passed, 1524 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates: the timing views are typical only
   PASS  corners      15 of 15 items passed, 1608 s
   PASS  power        6 of 6 items passed, 1805 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 1846 s
   PASS  ir           2 of 2 items passed, 2104 s
           note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 92 points of power.sources
   PASS  exceptions   3 of 3 items passed, 2216 s
   PASS  clocks       24 of 24 items passed, 2217 s
   PASS  constrained  26 of 26 items passed, 2218 s
           note: timed by set_max_delay alone, with no port budget: rst_n, rst_ring_n
   PASS  sdc          32 of 32 items passed, 2218 s
   PASS  rtl          7 of 7 items passed, 2526 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 870 of 43942 compare points rest on 20000 random cycles (u_dly_s0.u_sram.u_macro/addr1[7], u_dly_d3.u_sram.u_macro/addr1[5], u_est.u_butterfly.combined_im[19] and 867 more)
   PASS  routing      6 of 6 items passed, 2739 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          10 of 10 items passed, 3397 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
   PASS  drc          3 of 3 items passed, 5673 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 76 s
           note: the project is over 3 GB, so its copies lack 46 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_throughput_pct=100 bench_latency_cycles=11 bench_switch_count=20 bench_switch_min_phase_ns=4.545 bench_switch_resume_cycles=17 synth_cells=75523 die_area_um2=6.76e+06 core_area_um2=6.4153e+06 cell_area_um2=1.2912e+06 wire_length_um=7.3183e+06 power_mw=272.27 period_ns=9.09 setup_slack_ns=0.18486 hold_slack_ns=0.09
   SIGNOFF PASS gesso_tcc: 31 passed; not applicable: frozen, rebuilt, levels

The faults check caught all ten planted faults, the six release-only ones among them, and
the record check found every figure within its tolerance of runs/signoff.csv. The mutant
check left three survivors in the top-level bench (27 of 30 caught, 90% against a bar of 85%); survivor 16, the test
enable of u_fir_d0's shadow band 0 stuck at 1, is killed by the filter unit bench
(tests/unit/dp, gate-fault), which the mutant check does not count.

Own checks
----------

The coverage table's own fault, then the ir check alone with the current check, ahead of the
whole run:

.. code-block:: text

   PASS coverage fault: the check fails the copy in which sync_bit is never reached
   PASS  ir           2 of 2 items passed, 1531 s
   build/flow/ir_currents/VDD.current.csv: 387304 segments
     met4       worst 2.184 mA
     met5       worst 5.315 mA
     via4 junctions 5565, cuts over 2.49 mA: 0, worst 1.659 mA a cut (3 cuts) at (210.63, 952.00)
   build/flow/ir_currents/VSS.current.csv: 388632 segments
     met4       worst 4.238 mA
     met5       worst 3.769 mA
     via4 junctions 5492, cuts over 2.49 mA: 0, worst 0.988 mA a cut (3 cuts) at (5042.77, 965.60)
   PASS current

After the whole run (clock report, floorplan check, route check, scan shift through all
eight chains, four-state check, current check on the whole run's currents):

.. code-block:: text

   CHECK func_a ss insertion 3.863 ns, at most 4.0: PASS
   CHECK func_a ss skew      0.457 ns, at most 0.6: PASS
   CHECK func_b ss insertion 3.833 ns, at most 4.0: PASS
   CHECK func_b ss skew      0.457 ns, at most 0.6: PASS
   CHECK shift  ss insertion 3.558 ns, at most 4.0: PASS
   CHECK shift  ss skew      0.457 ns, at most 0.6: PASS
   floorplan check: PASS
   PASS macros all: 12 macros fixed in the core, on the grid and turned as the floorplan document gives
   PASS placement all: every instance is placed legally
   PASS grid all: every supply pin is on its net and both grids are connected
   PASS routing all: every one of 129897 signal nets with two or more terminals has wires
   PASS exceptions func_a: constraints/func_a.sdc reads without a message
   PASS constrained func_a: every endpoint is constrained
   PASS slack func_a: setup ss 0.1794 ns (tns 0.000), hold ss 0.3489 ns, hold ff 0.0932 ns
   PASS exceptions func_b: constraints/func_b.sdc reads without a message
   PASS constrained func_b: every endpoint is constrained
   PASS slack func_b: setup ss 2.5092 ns (tns 0.000), hold ss 0.3489 ns, hold ff 0.0932 ns
   PASS exceptions shift: constraints/shift.sdc reads without a message
   PASS constrained shift: every endpoint is constrained
   PASS slack shift: setup ss 2.8107 ns (tns 0.000), hold ss 0.3489 ns, hold ff 0.0932 ns
   PASS routing drc: 0 in the detailed route report, 0 at the end of the router's log
   ROUTE CHECK PASS: 0 held back by signoff/pending
   chain 0  scan_in[0] to scan_out[0]  length 2015  PASS
   chain 1  scan_in[1] to scan_out[1]  length 2015  PASS
   chain 2  scan_in[2] to scan_out[2]  length 2015  PASS
   chain 3  scan_in[3] to scan_out[3]  length 2015  PASS
   chain 4  scan_in[4] to scan_out[4]  length 2015  PASS
   chain 5  scan_in[5] to scan_out[5]  length 2015  PASS
   chain 6  scan_in[6] to scan_out[6]  length 2009  PASS
   chain 7  scan_in[7] to scan_out[7]  length 200  PASS
   PASS scan shift: 8 chains, 24436 cycles
   PASS xcheck
   build/flow/signoff/whole/ir/VDD.current.csv: 387304 segments
     via4 junctions 5565, cuts over 2.49 mA: 0, worst 1.659 mA a cut (3 cuts) at (210.63, 952.00)
   build/flow/signoff/whole/ir/VSS.current.csv: 388632 segments
     via4 junctions 5492, cuts over 2.49 mA: 0, worst 0.988 mA a cut (3 cuts) at (5042.77, 965.60)
   PASS current

View check
----------

The views were written from the final database, each timing model in a session of its own
for each mode and corner. The read-back check passed, and the same check run on damaged
views (an abstract pin on the wrong edge, a constraint file that sources another, an
uncommented exception, timing models that differ from the flat timing) failed as it should:

.. code-block:: text

   PASS views all: 17 files present
   PASS abstract size: 5200 x 1300 um, as the outline
   PASS abstract pins: 210 on the south edge on met2, 25 on the north edge on met2, 42 on the west edge on met3, as the floorplan document gives
   PASS abstract power: VDD on met5, 45 shapes
   PASS abstract ground: VSS on met5, 46 shapes
   PASS abstract met1: obstructed over the whole outline
   PASS abstract met2: obstructed over the whole outline
   PASS abstract met3: obstructed over the whole outline
   PASS abstract met4: obstructed over the whole outline
   PASS abstract ports: 277 signal pins, as the netlist's ports
   PASS constraints func_a: 1094 commands, none reads a file or a variable
   PASS reasons func_a: each of 26 exceptions has a commented source in func_a.sdc, clocks.sdc, ports.sdc, crossings.sdc, margins.sdc
   PASS constraints func_b: 1094 commands, none reads a file or a variable
   PASS reasons func_b: each of 26 exceptions has a commented source in func_b.sdc, clocks.sdc, ports.sdc, crossings.sdc, margins.sdc
   PASS constraints shift: 1092 commands, none reads a file or a variable
   PASS reasons shift: each of 24 exceptions has a commented source in shift.sdc, clocks.sdc, ports.sdc, crossings.sdc, margins.sdc
   PASS flat func_b ff: the flat constraints load alone on the routed netlist and its parasitics, without a message
   PASS flat shift ss: the flat constraints load alone on the routed netlist and its parasitics, without a message
   PASS flat func_a ff: the flat constraints load alone on the routed netlist and its parasitics, without a message
   PASS flat func_b ss: the flat constraints load alone on the routed netlist and its parasitics, without a message
   PASS flat func_a ss: the flat constraints load alone on the routed netlist and its parasitics, without a message
   PASS flat shift ff: the flat constraints load alone on the routed netlist and its parasitics, without a message
   PASS timing func_a ss: 506 checks compared, worst difference -0.0062 ns (kick_i[1] setup clk_a), tolerance 0.010 ns; flat CRPR up to 0.139 ns taken off; 18 checks in one run only, each cut by an excep
   PASS timing func_a ff: 506 checks compared, worst difference -0.0029 ns (kick_i[1] setup clk_a), tolerance 0.010 ns; flat CRPR up to 0.048 ns taken off; 18 checks in one run only, each cut by an excep
   PASS timing func_b ss: 506 checks compared, worst difference -0.0072 ns (kick_i[1] setup clk_b), tolerance 0.010 ns; flat CRPR up to 0.136 ns taken off; 18 checks in one run only, each cut by an excep
   PASS timing func_b ff: 506 checks compared, worst difference -0.0017 ns (kick_i[1] setup clk_b), tolerance 0.010 ns; flat CRPR up to 0.047 ns taken off; 18 checks in one run only, each cut by an excep
   PASS timing shift ss: 68 checks compared, worst difference -0.0068 ns (scan_out[4] setup clk_scan), tolerance 0.010 ns; flat CRPR up to 0.104 ns taken off; 52 checks in one run only, each cut by an ex
   PASS timing shift ff: 68 checks compared, worst difference -0.0015 ns (scan_out[5] hold clk_scan), tolerance 0.010 ns; flat CRPR up to 0.038 ns taken off; 52 checks in one run only, each cut by an exc
   PASS view check: 28 passes, no failure
   PASS view check: 28 passes, no failure
   FAIL view check: 6 failures, 24 passes
   FAIL abstract kick_valid: shape (2720.06 0) to (2720.36 2) is on the south edge, the floorplan document gives the north
   FAIL constraints func_b: line 1169 reads another file or a variable: source constraints/margins.sdc
   FAIL reasons func_b: line 1156 (set_case_analysis 1 [get_pins {u_clkmux_func\/u_join/B1}]): func_b.sdc line 8 has no comment
   FAIL timing func_a ss dig_p0_a_i[0] setup clk_a: flat layout only, and no exception of the mode explains it
   FAIL timing func_a ss kick_i[0] setup clk_a: model slack 3.0459 ns, flat 3.2913 ns less its CRPR 0.1391 ns, -0.1063 ns apart
   FAIL timing func_a ss: 505 checks compared, worst difference -0.1063 ns (kick_i[0] setup clk_a), tolerance 0.010 ns; flat CRPR up to 0.139 ns taken off; 18 checks in one run only, each cut by an excep
   FAIL view check: 6 failures, 24 passes
   PASS views fault: the check fails the damaged views with every planted fault

The release run repeated on commit 52b6e72
------------------------------------------

Commit 52b6e72 adds the measurement of func_b's power (runs/power_func_b.rst): the sign-off
configuration takes the power check's bench run from the variable power_run, whose default
is the run that it named before, and signoff/pending gains the 'tool:' row power_func_b.
Both are read by the whole sign-off run, so ``make release THREADS=8`` was run again in a
fresh clone of 52b6e72 beside the locked limits, with an empty build folder and an empty
HOME (run release-1.2-c, 2 h 32 min, exit 0). It gives SIGNOFF PASS under the release bars,
31 checks passed and none failed (frozen, rebuilt and levels had nothing to judge), and the
same figures line as the run of e28b47f, character for character::

   figures: bench_throughput_pct=100 bench_latency_cycles=11 bench_switch_count=20
     bench_switch_min_phase_ns=4.545 bench_switch_resume_cycles=17 synth_cells=75523
     die_area_um2=6.76e+06 core_area_um2=6.4153e+06 cell_area_um2=1.2912e+06
     wire_length_um=7.3183e+06 power_mw=272.27 period_ns=9.09 setup_slack_ns=0.18486
     hold_slack_ns=0.09844 timed_endpoints=1.2738e+05 exceptions=26 excepted_endpoints=25121
     max_delays_ns=70.59
   SIGNOFF PASS gesso_tcc: 31 passed; not applicable: frozen, rebuilt, levels

Its final DEF and database are the same files as those of the run of e28b47f (sha256
ebfac68b... and 3970d9d9...). Every check line is the same, in another order (the checks
run side by side); faults 10 of 10, record 20 of 20, the rtl check's note again 870 of
43,942 points on random cycles, the drc check 6,128 s. The own checks, the current check
and the view check (28 passes, and the damaged views fail) printed the same lines. The tool
row matched no failed item, since the whole run measures power in func_a.

What was not run in the release run
-----------------------------------

The equivalence runs of the flow (``make equiv equiv-route equiv-route-fault``), the SRAM
gate area check and the unit benches are part of CI, not of the release. CI ran them on
commit e28b47f, the release commit, and passed: the routed netlist proved equal to the
placed one register by register with the gate copies allowed (tools/README.rst), and the
same run failed, as it should, on a gate copy moved to another enable. The old job, which
compared the routed netlist with the RTL and gave no answer on layout g6 (exit 2,
runs/clock_gating.rst), is the one that the first release commit, fb01a23, still carried.

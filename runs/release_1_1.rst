Release 1.1
===========

Release 1.1 is release 1.0 with the supply grid ECO of runs/grid_eco.rst, and it signs off
with the chip's feed at the strap ends. ``make release THREADS=8`` ran on 2026-12-23 in a
fresh clone of commit 0f3af36 with an empty build folder and an empty HOME, beside the
folder of the locked limits (run release-1.1). It rebuilt every stage from synthesis to the
GDS, ran the grid ECO after the final stage, the coverage counts, the ir check alone with
the current check (``make ir-currents``), the whole sign-off with the release bars, our own
checks with the current check on the whole run, and then wrote the hand-off views from the
ECO database and read them back. It ended with exit status 0 after 8,523 s (2 h 22 min),
while a CI trial shared the machine for its first hour. The whole run's DRC ended 5,724 s
after its start.

The layout under the ECO is the release 1.0 layout: the same final netlist and the same
figures to the last digit for everything but the supply grid.

Whole sign-off run
------------------

Every check line and every note that the run printed, in its order:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 208 s
   PASS  bench        18 of 18 items passed, 304 s
   PASS  antenna      1 of 1 items passed, 493 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_1kbyte_1rw1r_32x256_8
   PASS  coverage     8 of 8 items passed, 557 s
           note: 10 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 718 points left out, in coef_updater: state only ever holds the thirteen codes of its type, so the default arm that returns another code to IDLE is never taken
           note: 2 of 718 points left out, in coef_updater: only the updater's own taps_ready arms a swap, and it leaves IDLE only while swap_busy is low, so swap_busy stays low until its last tap write
           note: 1 of 718 points left out, in cordic: arctan is only taken in a shift cycle, where step runs from 0 to 19, because the rotation ends when step reaches 20
           note: 4 of 718 points left out, in spectrum_estimator: snapshot words stay within 2^14 in each component and the transform does not grow them, so a bin adds at most 2^21 per frame, and 256 frames stay below 2^29
   PASS  crossings    9 of 9 items passed, 678 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    4 of 4 items passed, 689 s
   PASS  grid         7 of 7 items passed, 694 s
   PASS  macros       7 of 7 items passed, 810 s
   PASS  mutants      2 of 2 items passed, 904 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 5 (all): rtl/coef_updater.sv:462: u_upd.state[1] stuck at 1 in 'if (!difference_filter) begin', in the logic of u_upd.launch (Yosys's $eq, pin A, bit 1 of 4)
           note: survivor 6 (all): rtl/spectrum_estimator.sv:175: u_est.snap_sel stuck at 0 as the condition of 'captured[snap_sel]', in the logic of u_est.issue_fft
           note: survivor 16 (all): rtl/clock_gate.sv:9: u_cg_est.test_enable stuck at 1 at pin SCE of u_cg_est.u_cell
           note: survivor 98 (control): rtl/spectrum_estimator.sv:180: u_est.count is never reset
           note: survivor 101 (control): rtl/spectrum_estimator.sv:81: '!enable || abandon' stuck at 0 in '(state == TRANSFORM || state == CROSS) && (!enable || abandon)', in the logic of u_est.halt
           note: survivor 108 (control): rtl/dsp_settings.sv:391: 'swap_hold != 5'd0' stuck at 1 as the condition of 'else if (swap_hold != 5'd0) swap_hold_next = swap_hold - 5'd1;', in the logic of u_set.swap_hold_next
   PASS  parasitics   3 of 3 items passed, 1160 s
   PASS  electrical   28 of 28 items passed, 1163 s
           note: 684 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        69 of 69 items passed, 1180 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates: the timing views are typical only
   PASS  corners      15 of 15 items passed, 1212 s
   PASS  frozen       14 of 14 items passed, 1326 s
   PASS  gatesim      24 of 24 items passed, 1438 s
   PASS  equiv        6 of 6 items passed, 1633 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  power        6 of 6 items passed, 1777 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 1826 s
   PASS  clocks       24 of 24 items passed, 1827 s
   PASS  constrained  26 of 26 items passed, 1827 s
           note: timed by set_max_delay alone, with no port budget: rst_n, rst_ring_n
   PASS  sdc          32 of 32 items passed, 1828 s
   PASS  ir           2 of 2 items passed, 2105 s
           note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 92 points of power.sources
   PASS  routing      6 of 6 items passed, 2321 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed, 2407 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 192 of 43942 compare points rest on 20000 random cycles (u_est.u_butterfly.u_mult_im_im.product[24], u_est.u_butterfly.u_mult_im_im.product[25], u_est.u_butterfly.u_mult_im_im.product[26] and 189 more)
   PASS  lvs          10 of 10 items passed, 3438 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
   PASS  drc          3 of 3 items passed, 5724 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 94 s
           note: the project is over 3 GB, so its copies lack 48 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gesso_tcc: 32 passed; not applicable: rebuilt, levels

The frozen check compared the ECO layout with the final DEF of the same build: netlist,
base layers, placement, clock tree, pins, outline and li1 to via3 unchanged, with VDD and VSS
the only rerouted nets. The faults check caught all ten planted faults, the new
grid_junction_cuts among them, and the record check found all 20 figures within 2% of
runs/signoff.csv, unchanged since release 1.0 (setup +0.214684 ns, hold +0.096824 ns,
295.559 mW).

Own checks
----------

.. code-block:: text

   PASS coverage fault: the check fails the copy in which sync_bit is never reached
   build/flow/ir_currents/VDD.current.csv: 390523 segments
     via4 junctions 5565, cuts over 2.49 mA: 0, worst 1.781 mA a cut (3 cuts) at (210.63, 353.60)
   build/flow/ir_currents/VSS.current.csv: 391611 segments
     via4 junctions 5492, cuts over 2.49 mA: 0, worst 1.025 mA a cut (3 cuts) at (5042.77, 965.60)
   PASS current
   CHECK func_a ss insertion 3.845 ns, at most 4.0: PASS
   CHECK func_a ss skew      0.354 ns, at most 0.6: PASS
   CHECK func_b ss insertion 3.809 ns, at most 4.0: PASS
   CHECK func_b ss skew      0.354 ns, at most 0.6: PASS
   CHECK shift  ss insertion 3.553 ns, at most 4.0: PASS
   CHECK shift  ss skew      0.354 ns, at most 0.6: PASS
   floorplan check: PASS
   ROUTE CHECK PASS: 0 held back by signoff/pending
   PASS scan shift: 8 chains, 24436 cycles
   PASS xcheck
   build/flow/signoff/whole/ir/VDD.current.csv: 390523 segments
     via4 junctions 5565, cuts over 2.49 mA: 0, worst 1.781 mA a cut (3 cuts) at (210.63, 353.60)
   build/flow/signoff/whole/ir/VSS.current.csv: 391611 segments
     via4 junctions 5492, cuts over 2.49 mA: 0, worst 1.025 mA a cut (3 cuts) at (5042.77, 965.60)
   PASS current

The route check and the clock report read the final database of the flow, whose signal
wiring the ECO leaves as it is (frozen check). The SRAM gate area check
(``make test-sram-gates``) is part of CI, not of the release.

View check
----------

The views were written from the ECO database, so the abstract's supply pins are the 4.8 um
straps:

.. code-block:: text

   PASS abstract power: VDD on met5, 45 shapes
   PASS abstract ground: VSS on met5, 46 shapes
   PASS timing func_a ss: 506 checks compared, worst difference -0.0063 ns (kick_i[2] setup clk_a), tolerance 0.010 ns
   PASS timing func_a ff: 506 checks compared, worst difference -0.0029 ns (kick_q[10] setup clk_a), tolerance 0.010 ns
   PASS timing func_b ss: 506 checks compared, worst difference -0.0072 ns (kick_i[2] setup clk_b), tolerance 0.010 ns
   PASS timing func_b ff: 506 checks compared, worst difference -0.0017 ns (kick_q[10] setup clk_b), tolerance 0.010 ns
   PASS timing shift ss: 68 checks compared, worst difference -0.0070 ns (scan_out[5] setup clk_scan), tolerance 0.010 ns
   PASS timing shift ff: 68 checks compared, worst difference -0.0014 ns (scan_out[5] setup clk_scan), tolerance 0.010 ns
   PASS view check: 28 passes, no failure
   FAIL view check: 6 failures, 24 passes
   PASS views fault: the check fails the damaged views with every planted fault

The failing line is the check run on the damaged views, as it must be.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Verdict
     - SIGNOFF PASS, 30 checks, lock N/A (clone away from the locked limits)
     - SIGNOFF PASS, 32 checks (lock and frozen passed)
   * - IR drop, signed-off feed
     - 0.046%, every met5 strap fed along its length
     - 0.70% (VDD) and 0.71% (VSS), both ends of every strap only
   * - Both rails at one cell, strap-end feed
     - at most 3.45% (1.72% + 1.73%)
     - 1.41% (25.3 mV, scripts/ir_cell_drop.py on the whole run's voltage files)
   * - Worst via4 cut, strap-end feed
     - 4.70 mA (20 cuts over 2.49 mA)
     - 1.78 mA (none over)
   * - met5 straps
     - 1.6 um, single via4 cuts
     - 4.8 um, three cuts at 11,045 junctions, one at 12
   * - Setup / hold / power
     - +0.215 ns / +0.097 ns / 295.56 mW
     - the same
   * - clk_dsp insertion / skew at ss, register clock slew at tt
     - 3.845 / 0.354 ns, 129.4 ps
     - the same

The notes that the run printed are those of release 1.0 (runs/release.rst, "What the notes
leave out"), but for two. The ir note now names the 182 strap-end sources. The rtl note
leaves 192 of 43,942 compare points to 20,000 random cycles this time, all of them in
u_est.u_butterfly.u_mult_im_im.product, against 857 in release 1.0 on the same netlist, so
how far that check's proof gets varies from run to run. Our routed equivalence run covers
them as runs/release.rst says, through what they drive and from reset. Not run here: CI (it
does not run the sign-off).

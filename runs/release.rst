Release 1.0
===========

``make release THREADS=8`` ran on 2026-12-23 in a fresh clone of commit ab12cab with an
empty build folder and an empty HOME (run release-1.0). It rebuilt every stage from
synthesis to the GDS, ran the coverage counts, the whole sign-off with the release bars, our
own checks, and then wrote the hand-off views and read them back. It ended with exit
status 0 after 6,770 s (1 h 53 min). The whole sign-off run took most of it: its DRC ended
5,586 s and its LVS 3,274 s after the run's start, against 2,053 s and 1,286 s in the clean
sign-off of 3bf1cb3 (runs/signoff_final.rst), while other runs shared the machine. The layout is the same as that of the clean build of 3bf1cb3: the
same final netlist, the same figures to the last digit.

The clone lay outside the folder that holds the locked limits, so the lock check had
nothing to compare and stands as N/A below. The same command's lock check alone on a
checkout of ab12cab beside the locked limits (``signoff run signoff/gesso_tcc.toml --only
lock``) passed: none of the locked files is missing or changed, and the configuration
includes the locked limits.

Whole sign-off run
------------------

Every check line and every note that the run printed, in its order:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 116 s
   PASS  bench        18 of 18 items passed, 271 s
   PASS  antenna      1 of 1 items passed, 432 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_1kbyte_1rw1r_32x256_8
   PASS  coverage     8 of 8 items passed, 442 s
           note: 10 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 718 points left out, in coef_updater: state only ever holds the thirteen codes of its type, so the default arm that returns another code to IDLE is never taken
           note: 2 of 718 points left out, in coef_updater: only the updater's own taps_ready arms a swap, and it leaves IDLE only while swap_busy is low, so swap_busy stays low until its last tap write
           note: 1 of 718 points left out, in cordic: arctan is only taken in a shift cycle, where step runs from 0 to 19, because the rotation ends when step reaches 20
           note: 4 of 718 points left out, in spectrum_estimator: snapshot words stay within 2^14 in each component and the transform does not grow them, so a bin adds at most 2^21 per frame, and 256 frames stay below 2^29
   PASS  placement    4 of 4 items passed, 446 s
   PASS  crossings    9 of 9 items passed, 658 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 795 s
   PASS  macros       7 of 7 items passed, 985 s
   PASS  mutants      2 of 2 items passed, 1069 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 5 (all): rtl/coef_updater.sv:462: u_upd.state[1] stuck at 1 in 'if (!difference_filter) begin', in the logic of u_upd.launch (Yosys's $eq, pin A, bit 1 of 4)
           note: survivor 6 (all): rtl/spectrum_estimator.sv:175: u_est.snap_sel stuck at 0 as the condition of 'captured[snap_sel]', in the logic of u_est.issue_fft
           note: survivor 16 (all): rtl/clock_gate.sv:9: u_cg_est.test_enable stuck at 1 at pin SCE of u_cg_est.u_cell
           note: survivor 98 (control): rtl/spectrum_estimator.sv:180: u_est.count is never reset
           note: survivor 101 (control): rtl/spectrum_estimator.sv:81: '!enable || abandon' stuck at 0 in '(state == TRANSFORM || state == CROSS) && (!enable || abandon)', in the logic of u_est.halt
           note: survivor 108 (control): rtl/dsp_settings.sv:391: 'swap_hold != 5'd0' stuck at 1 as the condition of 'else if (swap_hold != 5'd0) swap_hold_next = swap_hold - 5'd1;', in the logic of u_set.swap_hold_next
   PASS  parasitics   3 of 3 items passed, 1327 s
   PASS  electrical   28 of 28 items passed, 1332 s
           note: 684 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  equiv        6 of 6 items passed, 1371 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  slack        69 of 69 items passed, 1372 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates: the timing views are typical only
   PASS  corners      15 of 15 items passed, 1424 s
   PASS  gatesim      24 of 24 items passed, 1429 s
   PASS  power        6 of 6 items passed, 1605 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1842 s
           note: static, with ideal supplies: VDD over its 45 pin shapes on met5; VSS over its 46 pin shapes on met5
   PASS  exceptions   3 of 3 items passed, 2092 s
   PASS  clocks       24 of 24 items passed, 2093 s
   PASS  constrained  26 of 26 items passed, 2093 s
           note: timed by set_max_delay alone, with no port budget: rst_n, rst_ring_n
   PASS  sdc          32 of 32 items passed, 2094 s
   PASS  rtl          7 of 7 items passed, 2251 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 857 of 43942 compare points rest on 20000 random cycles (u_est.u_butterfly.combined_re[10], u_est.u_butterfly.u_mult_im_im.partial[0][10], u_est.u_butterfly.u_mult_im_im.partial[0][11] and 854 more)
   PASS  routing      6 of 6 items passed, 2446 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          10 of 10 items passed, 3274 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
   PASS  drc          3 of 3 items passed, 5586 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 70 s
           note: the project is over 3 GB, so its copies lack 46 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gesso_tcc: 30 passed; not applicable: lock, frozen, rebuilt, levels

The six faults that run only at a release (the floorplan, the two scan chain faults, and
the three route check faults) were all caught, with the coverage, clock multiplexer and
four-state faults. The record check compared the run's figures with runs/signoff.csv.

Own checks
----------

.. code-block:: text

   PASS coverage fault: the check fails the copy in which sync_bit is never reached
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

View check
----------

``make test-views`` wrote the views from the final database and read them back:

.. code-block:: text

   PASS timing func_a ss: 506 checks compared, worst difference -0.0062 ns (kick_i[2] setup clk_a), tolerance 0.010 ns
   PASS timing func_a ff: 506 checks compared, worst difference -0.0029 ns (kick_i[6] setup clk_a), tolerance 0.010 ns
   PASS timing func_b ss: 506 checks compared, worst difference -0.0073 ns (kick_i[2] setup clk_b), tolerance 0.010 ns
   PASS timing func_b ff: 506 checks compared, worst difference -0.0017 ns (kick_i[6] setup clk_b), tolerance 0.010 ns
   PASS timing shift ss: 68 checks compared, worst difference -0.0069 ns (scan_out[5] setup clk_scan), tolerance 0.010 ns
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
     - Release run
   * - Setup, worst (func_a, ss)
     - +0.215 ns
   * - Hold, worst (func_a and func_b, ff)
     - +0.097 ns
   * - clk_dsp insertion / skew at ss, func_a (make clocks)
     - 3.845 / 0.354 ns
   * - Cells synthesized / placed
     - 79,339 / 129,093
   * - Cell area, die area
     - 1.297 mm2, 6.76 mm2
   * - Power at the workload
     - 295.56 mW
   * - IR drop, every met5 strap fed
     - 0.046% (0.83 mV)
   * - Bench: throughput, latency, switches, shortest phase, resume
     - 100%, 11 cycles, 20, 4.545 ns, 17 cycles
   * - Routed wire length
     - 7.68 m

What the notes leave out
------------------------

- rtl: 857 of 43,942 compare points rest on 20,000 random cycles, not on a proof. By
  module they are u_upd.u_mult_re (135) and u_upd.u_mult_im (122), the four multipliers of
  u_est.u_butterfly (318 in all, 80 of them in u_mult_im_im, and one point of the butterfly
  itself), u_fir_s (58), u_fir_d0 to u_fir_d3 (55 each) and u_upd.u_cordic (3)
  (``points.txt`` of the run). Our own equivalence check of the same routed netlist
  (``make equiv-route THREADS=4`` on a copy of this run's build, run equiv-route-1.0,
  exit 0 after 686 s) proved all 34 compared outputs and all 684 SRAM pins equal to the RTL
  from a reset of both domains, with scan held off. It leaves registers free rather than
  pairing them, so these points are proved only through what they drive, and only from
  reset. No run proves them one by one.
- antenna: the SRAM inputs are not checked by the sign-off, for want of ANTENNAGATEAREA in
  the kit's LEF. The layout's run-time LEF gives each input 0.06 um2. That figure is below
  the gate area that each input really reaches in the kit's netlist of the macro, 0.222 um2
  at clk0 and clk1 and 0.600 um2 at the other 55 inputs (runs/sram_antenna.rst), so the
  router's antenna ratio on those nets is 3.7 to 10 times the real one, on the safe side.
- crossings: mode shift was not searched. Shift moves the scan chains alone, under one
  clock, and the scan shift check drives every chain end to end. Nothing checks crossings
  in shift mode.
- drc: density was not checked. The SRAMs are black boxes to DRC and LVS, and rest on the
  kit's own checks of the macro.
- slack, power, ir: SRAM timing comes from a typical-only view with a 10% derate, and each
  SRAM is taken at the 5 mW that the specification assumes, so the SRAM paths, the power
  and the IR drop are estimates. The activity has no glitches. The IR drop takes every met5
  strap as an ideal source, which a chip cannot give (see the README's weaknesses).
- equiv, rtl: scan_en is held at 0, and the scan outputs are not compared. The scan shift
  check drives every chain of the final netlist end to end; capture through the scan
  multiplexers is not simulated.
- routing: the router's checker skips some LEF58_ENCLOSURE rules. The KLayout DRC deck
  checks the enclosures and passed.

Not run here: CI (it does not run the sign-off), a whole run on any other layout.

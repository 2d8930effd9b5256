Whole sign-off runs on the frozen outline
=========================================

Four whole runs followed the first one (runs/signoff_first.rst), each with
``signoff run signoff/gesso_tcc.toml -D build=<build> --record`` on a routed build of
runs/route_tree.rst, in func_a, func_b and shift at ss, tt and ff.

Run on ct7 (db72eb8)
--------------------

SIGNOFF FAIL: 26 checks passed, crossings and clocks failed, electrical stayed open. The
decks, equivalence, gate-level simulation, power and IR drop ran for the first time:

.. code-block:: text

   drc   deck pass ran 236 KLayout rules
   lvs   10 of 10 items passed
   equiv registers: 14593 of 14593 registers' next states proved equal to the synthesised netlist
   rtl   registers: 14409 of 14595 registers' next states proved equal to the RTL
   gatesim 24 of 24 items passed
   power total 290.8 mW on the run test=workload, mode func_a, corner tt_025C_1v80
   ir    drop/VSS 0.046 % (at most 3), 0.828 mV at u_dly_s0/u_sram/u_macro

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - crossings
     - ``unlisted/func_a: 217 crossings with no [[crossing]] entry: rst_n (asynchronous) to
       u_clkmux_func.leg1_sample ...``
     - The configuration listed no crossing. Entries for the ring handshake (synchronised
       request and acknowledge, qualified words) and both resets were added with their
       reasons; the check passed on the same layout (9 of 9).
   * - clocks
     - ``slew/func_a/tt_025C_1v80: 189.42 ps (at most 150),
       u_est/u_snap1/r_data[10]$_DFF_P_/CLK; 64 of 14306 pins over``
     - The clock gate copies (sdlclkp_4) drove 12 loads within 100 um. They now drive 8
       within 70 um (build ct9), and 128 taps carry the extra leaves (build ct10).
   * - electrical
     - ``slew/func_a/ss_100C_1v60: 20 pins over; worst clk_dsp_leaf_657/A 0.5256 ns``
     - The taps with the most wire; 128 taps (build ct10) clear it.

Run on ct10 that was stopped
----------------------------

A run on ct10 started while a second build filled the disk. Its mutant check ended with
``OSError: [Errno 28] No space left on device``, so it was stopped before the decks ended
and its results were thrown away. Old build folders were removed and the run repeated.

Run on ct10 (9c0a103)
---------------------

The layout of record, built again from the commit (the routed netlist of a fresh build was
identical). The verdict was SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. It took about 40 minutes, most of it in the DRC deck.

.. code-block:: text

   slack        69 of 69 items passed; setup_slack_ns 0.382 (func_a, ss), hold_slack_ns 0.096 (ff)
   clocks       24 of 24 items passed; clock_slew_ps 141.1, port_skew_ns 0.340
   electrical   28 of 28 items passed; worst slew u_est/u_snap1/u_macro/addr1[0] 0.4225 ns (at most 0.5)
   drc          deck pass ran 236 KLayout rules
   lvs          10 of 10 items passed
   ir           drop/VSS 0.046 % (at most 3), 0.828 mV at u_dly_s0/u_sram/u_macro
   power        total 296.2 mW on test=workload, func_a, tt
   coverage     8 of 8 items passed; lines 100%, branches 100%
   mutants      2 of 2 items passed; 90%, control 85%
   SIGNOFF PASS gesso_tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What this run did not cover, and stayed open then: clk_dsp insertion and skew (our own
report gave 4.33 ns and 0.80 ns at ss in func_a against 4.0 and 0.6 ns), and the global
route's overflow after repair.

Run on ct22 (0fb9c50)
---------------------

The layout of record since the second clock tree (runs/clock_tree.rst), built from an empty
folder at 8 threads. The verdict was SIGNOFF PASS: 29 checks passed, and frozen, rebuilt,
levels, faults and record had nothing to judge. It took about 38 minutes; the DRC deck ended last,
33 minutes in (``signoff run signoff/gesso_tcc.toml -D build=build/ct22 --record``; report lines
from its report.json):

.. code-block:: text

   slack        69 of 69 items passed; setup 0.37566 ns (func_a, ss), 2.8189 ns (func_b),
                2.9773 ns (shift); hold 0.0962 ns (ff, every mode)
   clocks       24 of 24 items passed; slew/func_a/tt_025C_1v80: 145.6 ps (at most 150),
                u_est/u_acc_im/r_data[17]$_DFF_P_/CLK; port_skew clk_a ss 0.19251 ns (at most 0.5)
   electrical   28 of 28 items passed; worst slew u_dly_d2/u_sram/u_macro/addr1[2] 0.3519 ns (at most 0.5)
   drc          3 of 3 items passed; deck ran 236 KLayout rules
   lvs          10 of 10 items passed
   ir           drop/VSS 0.046 % (at most 3), 0.828 mV at u_dly_s0/u_sram/u_macro;
                drop/VDD 0.032389 %, 0.583 mV
   power        301.2 mW on the run test=workload, mode func_a, corner tt_025C_1v80
   coverage     8 of 8 items passed; lines 100 % (1255 of 1255), branches 100 % (576 of 576)
   mutants      2 of 2 items passed; 90 % (27 of 30), control 85 % (17 of 20)
   SIGNOFF PASS gesso_tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

On the same layout our own checks pass: ``make clocks`` (3.81 / 3.78 / 3.53 ns insertion,
0.38 ns skew at ss in func_a / func_b / shift), the scan shift through all eight chains, the
floorplan check (56.1% at placement) and the route check.

Still open in signoff/pending: the global route's overflow after repair (1,378 tracks on
1,269 gcell edges), although the detailed route is clean.

Weak margins on this layout: the register clock slew at tt is 145.6 ps against 150, and
hold at ff is 0.096 ns (a ring input). The IR drop is computed with every met5 strap fed
(no bump or pad positions are given), so it shows little about a real supply. SRAM paths
rest on the typical-only view with 10% derate.

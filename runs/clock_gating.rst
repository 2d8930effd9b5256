Clock gating of the held registers
==================================

Release 1.1 clocks every settings copy in u_set and every tap bank of the five filters on
each cycle, although the workload loads them a few times a frame (runs/power_analysis.rst).
Release 1.2 gates them. Each field of the pending and staged copies, the active copy, each
filter's current bank and each shadow band has a clock gate of its own in the unit that owns
it, the same sky130_fd_sc_hd__sdlclkp_4 behind clock_gate as the estimator's and updater's
gates, with scan_en as test enable. The enables and what each gate holds are in the
specification (Clocks). No hold multiplexer is left behind a gate, so a gate held open
changes the value of its group.

Runs
----

Every layout below is the gated RTL at commit a9fee86 or later, built with ``make final`` at
8 threads, PLACE_DENSITY 0.55, in the build folder named.

- g1 (build/gate): the tree script finds every gate by its cell; each gate is copied for
  every group of at most 8 sinks within 70 um, as before. Judged at the tree step.
- g2 (build/gate): each gate copy drives clock buffers (clkbuf_8, 16 sinks within 150 um)
  in place of its sinks, four buffers within 200 um to a copy. Judged at the tree step.
- g3 (build/gate): g1, and a column group of gate copies alone gets no column driver.
  Routed, sign-off run t3 (``--only slack,clocks,electrical,power``).
- g4 (build/gate4): g3 with the tree step's balance guard at 0.2 ns in place of 0.1.
  Routed, sign-off run t4 (same checks).
- g5 (build/g5, commit b3d32bb): g4 with the slew repair on the routed layout. Routed.
- g5d40 (build/g5d40, commit b3d32bb, 6 threads): g5 at PLACE_DENSITY 0.40. Routed.
- g6 (build/g6, commit 122e09e): g5 with the slew repair that only makes drivers larger.
  Routed, sign-off run t6 (``--only slack,electrical,clocks,power``).

Synthesis gives 75,535 cells against release 1.1's 79,351, the same 14,307 registers, and
111 clock gates against 2: 44 for the pending fields, 44 for the staged fields, one for the
active copy and four in each filter. The hold multiplexers account for the 3,816 cells.

Function
--------

- The top-level testbench is unchanged and passes on the gated RTL (sign-off command's
  lock, design and bench, 3 of 3; throughput 100%, latency 11 cycles, 20 switches).
- The unit benches pass with test_enable tied low.
- tests/unit/gating runs release 1.1's dsp_settings and channel_fir, taken from the history
  at build time, beside the gated ones on 400,000 cycles of one random stimulus, and
  compares every output and every held register each cycle. Both pass, with 56 commit
  carries, 21 updater writes to a marked field in the carry cycle and 995 tap writes in the
  cycle of a mark among the stimulus. Each fails on the first changed value with a
  pending, staged, active or shadow gate held open.
- Coverage passes, 8 of 8. The mutant check on the top-level bench passes with 27 of 30
  (bar 26), as in release 1.1. One survivor is a new gate's fault: the test enable of shadow
  band 0 of u_fir_d0 stuck at 1. The filter unit bench fails on that fault
  (``make -C tests/unit/dp gate-fault``), but the mutant check counts the top-level bench
  alone, so it stays a survivor there.

Clock tree
----------

The gated registers lie spread among their loads: a pending field of 16 bits spans several
hundred um, and each filter's taps span its whole slice. With copies of at most 8 sinks
within 70 um the 109 new gates take 1,003 copies, against 590 for the two old gates. Each
copy hangs on the net into a column driver, one inversion ahead of the inverting leaves.

.. list-table:: clk_dsp in func_a at ss (the tree step times with placement parasitics; the
   routed layouts with the flow's extraction, ``make clocks``)
   :header-rows: 1

   * - Layout
     - Gate copies
     - Leaves
     - Column drivers
     - At the tree step, insertion / skew (ns)
     - Routed, insertion / skew (ns)
   * - release 1.1
     - 611
     - 1,169
     - 256
     - 4.173 / 0.589
     - 3.845 / 0.354
   * - g1
     - 1,593
     - 765
     - 256
     - 4.165 / 0.597
     - not routed
   * - g2
     - 352, with 775 buffers
     - 765
     - not counted
     - 4.435 / 0.591
     - not routed
   * - g3
     - 1,593
     - 765
     - 185
     - not measured
     - 3.982 / 0.430
   * - g4
     - 1,593
     - 765
     - 185
     - not measured
     - 3.871 / 0.344
   * - g5
     - 1,593
     - 765
     - 185
     - not measured
     - 3.863 / 0.343
   * - g5d40
     - not counted
     - not counted
     - not counted
     - not measured
     - 4.038 / 0.325

g2 would have needed 650 fewer copies, but a gate and a buffer take 0.26 ns longer than a
column driver and a leaf inverter, and those sinks became the latest of the tree. A copy
cannot hang one inversion earlier, because the latch of the gate would then take its enable
in the wrong half of the cycle. We kept copies that drive their sinks directly.

On g3 the latest sink (u_set/cycle_count[12]) sat behind a pad that the tree step's balance
had put at level 2 (clkdlybuf4s18_2, 0.70 ns), chosen with the placement parasitics to
bring that quarter within 0.1 ns of the latest sink. After routing that quarter was the
latest, 0.14 ns later than in release 1.1. With the guard at 0.2 ns (g4) the pad leaves the
quarter further back, and the routed balance closes the rest:

.. code-block:: text

   g3  CHECK func_a ss insertion 3.982 ns, at most 4.0: PASS
   g4  CHECK func_a ss insertion 3.871 ns, at most 4.0: PASS
   g4  CHECK func_b ss insertion 3.846 ns, at most 4.0: PASS
   g4  CHECK shift  ss insertion 3.585 ns, at most 4.0: PASS
   g4  CHECK func_a ss skew      0.344 ns, at most 0.6: PASS

A column group of copies alone had a column driver that drove nothing, because the copies
hang on the net into it: 67 of 256 in release 1.1, 71 on g1. From g3 on such a group has no
driver, which leaves 185 column drivers, each with a load.

Power
-----

Sign-off power check, func_a, tt, the workload (mW). Release 1.1 from its sign-off run;
g3 and g4 from runs t3 and t4, parts by ``scripts/power_groups.py`` on the instance tables,
which give the check's own clock, register, logic and SRAM figures.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1
     - g3
     - g4
   * - Clock network
     - 55.3
     - 50.2
     - 50.0
   * - Registers
     - 72.2
     - 55.9
     - 55.6
   * - Clock network and registers (at most 108)
     - 127.5
     - 106.1
     - 105.6
   * - Logic
     - 62.4
     - 60.5
     - 60.1
   * - SRAMs
     - 105.6
     - 105.6
     - 105.6
   * - Total (at most 277)
     - 295.6
     - 272.2
     - 271.4

.. list-table:: Clock network by role (mW)
   :header-rows: 1

   * - Role
     - Release 1.1
     - g4
   * - Leaves
     - 21.5 (1,169)
     - 15.1 (765)
   * - Branches
     - 13.0
     - 14.4
   * - Columns
     - 12.4 (256)
     - 8.3 (185)
   * - Balance padding
     - 3.2 (393)
     - 4.3 (592)
   * - Gate copies of the estimator and updater
     - 4.9 (611)
     - 4.5 (590)
   * - Gate copies of the held registers
     - none
     - 3.0 (1,003)

The held flip-flops no longer draw clock-pin power (3,228 flip-flops, 16.7 mW in release
1.1), and 404 leaves and 71 column drivers are gone. The new copies cost 3.0 uW each while
their group holds. The branches carry the copies' clock pins and rose by 1.4 mW, and the
padding by 1.1 mW, since the routed balance has more early copies to slow.

Sign-off
--------

Runs t3 and t4 passed slack (69 of 69), clocks (24 of 24, register clock slew 120.7 and
124.9 ps at tt) and power. Setup at ss was +0.162 and +0.105 ns, hold at ff +0.042 and
+0.085 ns. Both failed the electrical check on a few data pins at ss:

.. code-block:: text

   t3  fail slew/func_a/ss_100C_1v60: 2 pins over; worst remap232871/A 0.5455 ns (at most 0.5), u_comb/_2333_/Y 0.5453 ns (at most 0.5)
   t4  fail slew/func_a/ss_100C_1v60: 4 pins over; worst _2287_/S 0.5725 ns (at most 0.5), u_ring/_0594_/S 0.5725 ns (at most 0.5)

On g3 a nand2_1 drove an inv_16 that the repair had remapped, and the flow's own extraction
shows it (0.548 ns). On g4 an inv_1 drove the selects of three reset multiplexers 130 um
away; the flow sees no transition there, because the case analysis on scan_mode holds the
net still, while the sign-off check times it. The routed layout now gets a slew repair after
the routed clock balance (flow/slew_eco.tcl): it extracts the layout, lifts the case
analysis on scan_mode, repairs with a tenth of margin and reroutes the changed nets. On g4's
routed database it changed 6 cells and 9 nets and left no violator in the flow's extraction.

The first slew repair ran inside the route stage of g5 as a repair_design pass: it found one
net over the limit with the case analysis lifted, resized 8 cells, inserted 13 buffers on
11 nets and routed 30 nets again. The flow's extraction then gave setup +0.180 ns and hold
+0.097 ns, but sign-off run t5 (``--only slack,electrical``) failed both:

.. code-block:: text

   fail slew/func_a/ss_100C_1v60: 5 pins over; worst clk_dsp_column_1121/A 0.5418 ns (at most 0.5), clk_dsp_pad_routed1_48/A 0.5409 ns (at most 0.5)
   fail recovery/func_a/ss_100C_1v60: -0.012613 ns (at least 0), u_rst_dsp/stages[1]$_DFF_PN0_/Q to u_fir_s/current[38]$_DFF_PP0_/RESET_B; 2 of 12079 endpoints miss, by 0.02478 ns in all

The repair had eased the reset multiplexers' select by shrinking the multiplexer on the reset
itself (mux2_8 to mux2_2), which cost the reset path to the far end of the die 0.43 ns. The
clock pins sit on the net of a last-stage branch inverter that also carries three of the
routed balance's pads in front of gate copies, 600 um of wire with double spacing, which the
flow's extraction reads at 0.440 ns and sign-off's at 0.542. The repair now only makes
drivers larger: every driver of a net over 0.38 ns at ss (SLEW_ECO_LIMIT, a quarter inside
the limit for the clock nets) gets the next drive of its cell, in up to three rounds, and
the cells that legalisation moves are routed again as well. On g4's routed database that made
13 drivers larger, moved 2 neighbours and routed 35 nets again, with no router violation and
no net left over 0.38 ns.

Placement density
-----------------

Release 1.1's RTL at 0.40 (runs/density_baseline.rst) lowered the global route overflow
from 532 to 224 tracks and gained sign-off setup slack, but failed the slew check on nine
clock pins of the estimator's gate copies: at 0.40 the gated registers spread, and the copies
of one column came to hang up to 430 um from its driver. The gated RTL has 1,003 more copies
hung the same way, and at 0.40 (g5d40) its insertion rose to 4.038 ns in func_a, over the
4.0 ns of the specification, with the flow's setup at +0.353 ns. The figures support 0.40 for
routing and timing but not for the clock tree as it is built, so release 1.2 stays at 0.55.
A tree that gives far-off gate copies a driver of their own, or bounds the spread of a
column, is what 0.40 needs; it was not tried.

Layout g6
---------

The slew repair in g6's route stage made 13 drivers larger in one round and left two nets
over 0.38 ns whose drivers have no larger drive (0.425 and 0.397 ns in the flow's
extraction, data nets that sign-off reads about as the flow does). It moved 6 neighbours and
routed 37 nets again. Sign-off run t6 passed all four of its checks:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 1104 s
   PASS  slack        69 of 69 items passed, 1107 s
   PASS  power        6 of 6 items passed, 1138 s
   PASS  clocks       24 of 24 items passed, 1766 s
   figures: power_mw=272.27 period_ns=9.09 setup_slack_ns=0.18486 hold_slack_ns=0.09844

.. list-table:: Layout g6 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - g6
   * - Clock network / registers / logic / SRAMs (mW, func_a, tt)
     - 55.3 / 72.2 / 62.4 / 105.6
     - 50.1 / 55.8 / 60.8 / 105.6
   * - Clock network and registers / total (mW)
     - 127.5 / 295.6
     - 105.9 / 272.3
   * - Setup at ss / hold at ff (ns)
     - +0.215 / +0.097
     - +0.185 / +0.098
   * - Insertion at ss, func_a / func_b / shift (ns)
     - 3.845 / 3.809 / 3.553
     - 3.863 / 3.833 / 3.558
   * - Skew at ss (ns)
     - 0.354
     - 0.457
   * - Register clock slew at tt (ps)
     - 129.4
     - 118.9
   * - Global route overflow after repair (tracks, edges)
     - 532, 498
     - 521, 470

The skew rose by 0.11 ns over g5 (0.343 ns) because the slew repair made inverters of the
tree larger after the routed balance, which brings their sub-trees earlier; it stays inside
the 0.6 ns of the specification. The worst setup path is a read register of u_dly_d3's SRAM
into a multiplier of u_fir_d3 (+0.185 ns), the worst hold path a ring input (+0.098 ns);
runs/worst_paths_g6.rst gives the five worst of each mode.

Whole sign-off run of layout g5
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 9366aaf, which
builds layout g5 (the same figures to the last digit as build/g5). Its whole run passed 27
checks and failed the two that run t5 had shown, and we stopped it during the DRC deck,
after 2 h 8 min, to leave the machine to the same run on g6's sources. DRC, goals, faults and
record had not reported, and no runs/signoff.csv was taken from it.

.. code-block:: text

   PASS  lock         3 of 3 items passed        PASS  corners      15 of 15 items passed
   PASS  design       14 of 14 items passed      PASS  power        6 of 6 items passed
   PASS  size         2 of 2 items passed        PASS  gatesim      24 of 24 items passed
   PASS  structure    6 of 6 items passed        PASS  ir           2 of 2 items passed
   PASS  bench        18 of 18 items passed      PASS  exceptions   3 of 3 items passed
   PASS  antenna      1 of 1 items passed        PASS  clocks       24 of 24 items passed
   PASS  coverage     8 of 8 items passed        PASS  constrained  26 of 26 items passed
   PASS  grid         7 of 7 items passed        PASS  sdc          32 of 32 items passed
   PASS  placement    4 of 4 items passed        PASS  rtl          7 of 7 items passed
   PASS  macros       7 of 7 items passed        PASS  routing      6 of 6 items passed
   PASS  crossings    9 of 9 items passed        PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed        FAIL  electrical   25 of 28 items passed
   PASS  equiv        6 of 6 items passed        FAIL  slack        68 of 69 items passed
   PASS  parasitics   3 of 3 items passed

(The lines are those of its log, set in two columns.) The ir check ahead of it and our
current check passed on g5's grid, as did the coverage table with its fault.

Equivalence on layout g6
------------------------

The equivalence runs of the flow (``make equiv equiv-route``, 4 threads) proved the
synthesized and the placed netlists of g6 equal to the RTL, but the routed netlist ended
without an answer after 2,734 s of its 3,600 s budget, which counts as a failure. The latches
of the 1,593 gate copies that the clock tree adds have no counterpart in the RTL, and the
search found no relation for them in time, where it did with release 1.1's 596 copies
(tools/README.rst gives the messages). The sign-off command's equiv check passed on the same
sources. CI runs ``make equiv-route``, so CI failed there on these sources (exit 2 after 2,371 s in
the CI run of commit ca2196a).

Three more runs of the same job on layout g6, each with one more assumption that the
checker offers (gate copies allowed, gates read as enables, unset registers chosen after
reset), also ended without an answer after about 2,735 s each. The routed run now proves
the routed netlist against the placed netlist instead, register by register with the gate
copies allowed, and the placed run carries the proof to the RTL: exit 0 after 4 s on layout
g6, and the same job fails (exit 2, naming the copy) when one gate copy of u_set takes the
estimator gate's enable (``make equiv-route-fault``). The assumption that it rests on, that
copies of a gate power up as the gate does, is named in tools/README.rst.

Whole sign-off run of layout g6's sources
-----------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of commit 30c9107
(layout g6's sources with their records), with an empty build folder and an empty HOME,
ran from 06:45 to 08:50 (2 h 5 min, exit 0). Its ir check and our current check passed
ahead of it. The whole sign-off run gave **SIGNOFF PASS**, 30 checks passed, none failed;
frozen, rebuilt and levels had nothing to judge and record wrote its 18 figures without
comparing, as --record does. Our own checks after it passed: clock report, floorplan check,
route check, scan shift through all eight chains (24,436 cycles), four-state check and
current check. Its figures renewed runs/signoff.csv (commit after ca2196a).

.. code-block:: text

   PASS  lock         3 of 3 items passed        PASS  power        6 of 6 items passed
   PASS  design       14 of 14 items passed      PASS  gatesim      24 of 24 items passed
   PASS  size         2 of 2 items passed        PASS  ir           2 of 2 items passed
   PASS  structure    6 of 6 items passed        PASS  clocks       24 of 24 items passed
   PASS  bench        18 of 18 items passed      PASS  exceptions   3 of 3 items passed
   PASS  coverage     8 of 8 items passed        PASS  constrained  26 of 26 items passed
   PASS  grid         7 of 7 items passed        PASS  sdc          32 of 32 items passed
   PASS  macros       7 of 7 items passed        PASS  rtl          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed        PASS  routing      6 of 6 items passed
   PASS  electrical   28 of 28 items passed      PASS  lvs          10 of 10 items passed
   PASS  slack        69 of 69 items passed      PASS  drc          3 of 3 items passed
   PASS  corners      15 of 15 items passed      PASS  goals        6 of 6 items passed
   PASS  mutants      2 of 2 items passed        PASS  faults       4 of 4 items passed
   PASS  crossings    9 of 9 items passed        N/A   frozen, rebuilt, levels
   PASS  antenna      1 of 1 items passed        N/A   record (18 figures written)
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS gesso_tcc: 30 passed; not applicable: frozen, rebuilt, levels, record

(The lines are those of its log, set in two columns.) Its figures: setup +0.185 ns, hold
+0.098 ns, 272.3 mW, 75,523 cells synthesized, 1.29 mm2 of cells, 7.32 m of wire. The
sign-off command counts the 75,535 cells of synthesis less the 12 SRAM macros (as 79,339
against 79,351 in release 1.1), and slack and power equal those of run t6 on build g6. The mutant check left the
three survivors named above (27 of 30 in the top-level bench).

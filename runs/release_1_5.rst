Release 1.5
===========

Release 1.5 is commit 9075e33: the RTL repairs of runs/rtl_repairs_1_5.rst in layout r50,
the ECO of release 1.3's routed layout r28 (doc/eco.rst). ``make release THREADS=8`` ran on
2026-12-26 in a fresh clone of commit 9075e33 beside the folder of the locked limits, with
an empty build folder and an empty HOME (run release-1.5, 09:37 to 10:44). It rebuilt every
stage: release 1.3's netlist from the repository's history, the base layout through
detailed routing, the netlist of the tree, the ECO with its keep-out and hold pad, and the
final stage. It then ran the coverage counts, the ir check alone with the current check
(``make ir-currents``), the whole sign-off with the release bars and our own checks on the
whole run.

The whole sign-off gave **SIGNOFF PASS** under the release bars: 31 checks passed, and
frozen, rebuilt and levels had nothing to judge. The faults check planted all twelve faults
and each failed its check as it should, the new path from rst_ring_n into
u_ring_regs.clock_select among them. The record check passed 20 of 20 against
runs/signoff.csv, whose bench figures the bench check of layout r50 with ``--record`` had
renewed (commit 412f7b2) and whose other figures are layout r38's.

Our own checks on the whole run passed except the clock report, which fails the 4.0 ns
insertion limit in every mode, as for release 1.3 (signoff/pending). make stops there, so
``make test-views`` (the hand-off views, their read-back check and its faults) ran afterwards
in the same clone on the same build, which it did not rebuild. It wrote all views and read
them back (``PASS view check: 28 passes, no failure``), and the same check failed the
damaged views with every planted fault.

The release run rebuilt layout r50 byte for byte: its final DEF and database are those of
build eco3, on which the layouts of runs/rtl_repairs_1_5.rst were judged (DEF sha256
d1790df830ca81b2..., database 532095f086eae84b...).

.. image:: release_1_5.png
   :width: 100%

The picture is the routed layout r50 (cells and macros, filler cells left out, drawn by
scripts/flow_picture.tcl at 2,400 pixels from ``6_final.def`` and scaled down to 1,400 with
16 colours).

Targets of the release
----------------------

Power is that of the sign-off power check (func_a, tt_025C_1v80, the bench's workload), with
its parts from scripts/power_groups.py on the whole run's instance table. Clock figures come
from our clock report with the whole run's parasitics.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3 (release run of d5cb3f0)
     - Release 1.4 (release run of bb40560)
     - Release 1.5 (release run of 9075e33)
   * - Clock network and registers at the workload
     - 50.20 + 56.34 = 106.55 mW
     - 50.20 + 56.35 = 106.56 mW
     - 50.21 + 56.36 = 106.57 mW (at most 108)
   * - Total power at the workload
     - 271.805 mW
     - 271.818 mW
     - 271.83 mW (at most 277)
   * - Setup at ss (func_a / func_b / shift)
     - +0.339313 / +2.5880 / +2.9811 ns
     - +0.339310 / +2.5897 / +2.9811 ns
     - +0.339310 / +2.5917 / +2.9811 ns
   * - Hold at ff / hold at ss in func_a
     - +0.096146 / +0.3698 ns
     - +0.096715 / +0.3694 ns
     - +0.098312 / +0.36984 ns
   * - clk_dsp insertion at ss with the whole run's parasitics, func_a / func_b / shift
     - 4.322 / 4.284 / 4.053 ns
     - 4.326 / 4.288 / 4.058 ns
     - 4.322 / 4.284 / 4.053 ns (at most 4.0, missed)
   * - clk_dsp skew at ss
     - 0.530 ns
     - 0.530 ns
     - 0.530 ns (at most 0.6)
   * - Register clock slew at tt
     - 122.1 ps
     - 122.1 ps
     - 122.1 ps (at most 150)
   * - IR drop, VDD / VSS
     - 0.61% / 0.62%
     - 0.61% / 0.62%
     - 0.6135% / 0.624% (at most 1.5% a rail)
   * - Worst via4 cut
     - 1.653 mA
     - 1.653 mA
     - 1.653 mA (at most 2.49)
   * - Cells synthesized (sign-off count) / cell area in the layout
     - 76,364 / 1.2865 mm2
     - 75,989 / 1.2867 mm2
     - 75,913 / 1.2870 mm2 (at most 1.38)
   * - Global route overflow after repair (own target)
     - 558 tracks
     - 558 tracks (the base's route)
     - 558 tracks (the base's route)
   * - Kicker resume after a switch, from the write's last byte at the node
     - 17 cycles
     - 17 cycles
     - 30 cycles (at most 64)
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.92% / 99.83%
     - 100% / 100%
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

The synthesized count of releases 1.4 and 1.5 is that of the tree's netlist (the figure
synth_cells; the size check counts 75,434 with buffers and ties aside); the layout holds
release 1.3's cells with the ECO's 57 in and 16 out.

Excerpts
--------

From the whole run of the release clone::

    PASS  slack        69 of 69 items passed, 624 s
    PASS  crossings    9 of 9 items passed, 652 s
    PASS  equiv        6 of 6 items passed, 835 s
    PASS  rtl          7 of 7 items passed, 1231 s
    PASS  lvs          10 of 10 items passed, 1544 s
    PASS  drc          3 of 3 items passed, 2534 s
    PASS  faults       12 of 12 items passed, 42 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=271.83 period_ns=9.09 setup_slack_ns=0.33931 hold_slack_ns=0.098312 ...
    SIGNOFF PASS gesso_tcc: 31 passed; not applicable: frozen, rebuilt, levels

From the faults check::

    reset_path_ring | pass | the command exited with 2 and printed 'PATH u_ring_regs.clock_select'
    reset_path | pass | the command exited with 2 and printed 'PATH u_ring.read_data[0]'

From our own checks on it::

    CHECK func_a ss insertion 4.322 ns, at most 4.0: FAIL
    PASS slack func_a: setup ss 0.3388 ns (tns 0.000), hold ss 0.3694 ns, hold ff 0.0981 ns
    PASS scan shift: 8 chains, 24616 cycles
    PASS reset paths: 16060 registers, 213 on clk_ring: 146 cleared or preset by rst_ring_n, 3 allowed first stages reached, 50 allowed request words reached, 14 not reached
    PASS reset paths: 16060 registers, 15839 on clk_dsp: 0 cleared or preset by rst_ring_n, 1 allowed first stages reached, 0 allowed request words reached, 15838 not reached
    via4 junctions 5565, cuts over 2.49 mA: 0, worst 1.653 mA a cut (3 cuts) at (210.63, 353.60)

Our route check reads the slack with its own timing of the sign-off parasitics and prints
four digits; the sign-off figures above are the slack check's.

What failed or was not run
--------------------------

- clk_dsp insertion misses 4.0 ns in every mode (signoff/pending, row clk_dsp_insertion), as
  in release 1.3, so ``make release`` ends with the clock report's failure.
- Setup at ss is 3 fs under release 1.3's +0.339313 ns (equal to the stated +0.339), on a
  u_fir_d3 path that the ECO did not touch, as in release 1.4.
- At the release run, runs/signoff.csv held layout r38's figures but for the bench's, and the
  record check held them within 2% of r50's. After it, the size, placement, parasitics,
  routing, power, slack and exceptions checks ran alone with ``--record`` on the release
  clone's build (all passed) and renewed twelve more figures from r50; timed_endpoints (128,169)
  stays r38's, against 1.2822e5 in r50. No whole run with ``--record`` was made
  on r50.
- func_b's power (214.5 mW, r50-b in runs/power_func_b.rst) is measured, not signed off: the
  power check still fails its period item for clk_a there (signoff/pending, 'tool:' row).
- The rtl check rests 311 of 44,287 compare points on random runs, which found no difference.
- CI's test command (.ci/run) passed on commit 9075e33 in a fresh clone with an empty HOME,
  in 1,049 s, after the release run (README, Running).

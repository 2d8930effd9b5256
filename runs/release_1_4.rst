Release 1.4
===========

Release 1.4 is commit bb40560: the RTL repairs of runs/rtl_repairs_1_4.rst in layout r38,
the ECO of release 1.3's routed layout r28 (doc/eco.rst). ``make release THREADS=8`` ran on
2026-12-26 in a fresh clone of commit bb40560 beside the folder of the locked limits, with
an empty build folder and an empty HOME (run release-1.4b, 04:16 to 05:44). It rebuilt every
stage: release 1.3's netlist from the repository's history, the base layout through
detailed routing, the netlist of the tree, the ECO and the final stage. It then ran the
coverage counts, the ir check alone with the current check (``make ir-currents``), the
whole sign-off with the release bars and our own checks on the whole run.

The whole sign-off gave **SIGNOFF PASS** under the release bars: 31 checks passed, and
frozen, rebuilt and levels had nothing to judge. The faults check planted all eleven faults
and each failed its check as it should, the reset path fault and the three route check
faults among them. The record check passed 20 of 20 against runs/signoff.csv, renewed from
the whole sign-off of build eco1 with ``--record`` (commit 3036373).

Our own checks on the whole run passed except the clock report, which fails the 4.0 ns
insertion limit in every mode, as for release 1.3 (signoff/pending). make stops there, so
``make test-views`` (the hand-off views, their read-back check and its faults) ran afterwards
in the same clone on the same build, which it did not rebuild. It wrote all 17 views and read them back
(``PASS view check: 28 passes, no failure``), and the same check failed the damaged views
with every planted fault.

The release run rebuilt layout r38 byte for byte: its final DEF and database are those of
build eco1, on which the record run was made (DEF sha256 86da9aa8e0116b2d..., database
ce0285b3da19d501...), and every sign-off figure but the bench's run time is the same.

.. image:: release_1_4.png
   :width: 100%

The picture is the routed layout r38 (cells and macros, filler cells left out, drawn by
scripts/flow_picture.tcl at 2,400 pixels from ``6_final.def`` and scaled down to 1,400 with
16 colours). The new layout r30 of the same RTL, which was not released, is layout_r30.png.

Earlier release runs of release 1.4
-----------------------------------

Two release runs of commit a9bd427, with layout r30, did not pass: in the first the faults
check found no disk space for the copies of its planted faults, and in the second three
route check faults ended in error, because the route check's runner read the flow's
extraction (mended in 11774d7 and 5de6be3, which this release run exercised). Layout r30
was then set aside for the ECO (runs/rtl_repairs_1_4.rst).

Targets of the release
----------------------

Power is that of the sign-off power check (func_a, tt_025C_1v80, the bench's workload).
Clock figures come from our clock report with the whole run's parasitics.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3 (release run of d5cb3f0)
     - Release 1.4 (release run of bb40560)
   * - Clock network and registers at the workload
     - 50.20 + 56.34 = 106.55 mW
     - 50.20 + 56.35 = 106.56 mW (at most 108)
   * - Total power at the workload
     - 271.805 mW
     - 271.818 mW (at most 277)
   * - Logic / SRAMs / leakage
     - 59.67 / 105.59 / 0.11 mW
     - 59.67 / 105.59 / 0.11 mW
   * - Setup at ss (func_a / func_b / shift)
     - +0.339313 / +2.5880 / +2.9811 ns
     - +0.339310 / +2.5897 / +2.9811 ns
   * - Hold at ff
     - +0.096146 ns
     - +0.096715 ns
   * - clk_dsp insertion at ss with the whole run's parasitics, func_a / func_b / shift
     - 4.322 / 4.284 / 4.053 ns
     - 4.326 / 4.288 / 4.058 ns (at most 4.0, missed)
   * - clk_dsp skew at ss
     - 0.530 ns
     - 0.530 ns (at most 0.6)
   * - Register clock slew at tt
     - 122.1 ps
     - 122.1 ps (at most 150)
   * - IR drop, VDD / VSS / both at one cell
     - 0.61% / 0.62% / 1.24%
     - 0.61% / 0.62% / 1.24%
   * - Worst via4 cut
     - 1.653 mA
     - 1.653 mA (at most 2.49)
   * - Cells synthesized (sign-off count) / cell area in the layout
     - 76,364 / 1.2865 mm2
     - 75,989 / 1.2867 mm2
   * - Global route overflow after repair (own target)
     - 558 tracks
     - 558 tracks (the base's route)
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.92% / 99.83%
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

The synthesized count of release 1.4 is that of the repaired RTL's netlist; the layout holds
release 1.3's cells with the ECO's 30 in and 10 out.

Excerpts
--------

From the whole run of the release clone::

    PASS  slack        69 of 69 items passed, 813 s
    PASS  equiv        6 of 6 items passed, 989 s
    PASS  rtl          7 of 7 items passed, 1414 s
    PASS  lvs          10 of 10 items passed, 1958 s
    PASS  drc          3 of 3 items passed, 3191 s
    PASS  faults       11 of 11 items passed, 55 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gesso_tcc: 31 passed; not applicable: frozen, rebuilt, levels

From the faults check::

    pass reset_path the command exited with 2 and printed 'PATH u_ring.read_data[0]'
    pass route_layout the command exited with 2 and printed 'FAIL routing kick_valid'
    pass route_drc the command exited with 2 and printed 'FAIL routing drc'

From our own checks on it::

    CHECK func_a ss insertion 4.326 ns, at most 4.0: FAIL
    PASS slack func_a: setup ss 0.3388 ns (tns 0.000), hold ss 0.3690 ns, hold ff 0.0967 ns
    PASS scan shift: 8 chains, 24616 cycles
    PASS reset paths: 16052 registers, 205 on clk_ring: 3 cleared or preset by rst_n, 3 allowed first stages reached, 199 not reached

What failed or was not run
--------------------------

- clk_dsp insertion misses 4.0 ns in every mode (signoff/pending, row clk_dsp_insertion),
  4 ps over release 1.3's, so ``make release`` ends with the clock report's failure.
- Four figures fall behind release 1.3's by the cost of the repair's own cells: insertion by
  4 ps, setup at ss by 3 fs, hold at ss by 0.4 ps (hold at ff gains 0.6 ps), power by
  0.013 mW and cell area by 217 um2 (runs/rtl_repairs_1_4.rst).
- func_b's power (214.5 mW, r38-b in runs/power_func_b.rst) is measured, not signed off: the
  power check still fails its period item for clk_a there (signoff/pending, 'tool:' row).
- The rtl check rests 302 of 44,263 compare points on random runs, which found no difference.
- CI's test command (.ci/run) passed on commit 00b7dd6 in a fresh clone with an empty HOME, in
  about 25 minutes, with the ECO flow in it (README, Running).

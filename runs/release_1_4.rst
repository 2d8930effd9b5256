Release 1.4
===========

Release 1.4 is commit a9bd427: the RTL repairs of runs/rtl_repairs_1_4.rst in layout r30.
``make release THREADS=8`` ran on 2026-12-25 in a fresh clone of commit a9bd427 beside the
folder of the locked limits, with an empty build folder and an empty HOME (run
release-1.4). It rebuilt every stage from synthesis to the GDS, ran the coverage counts,
the ir check alone with the current check (``make ir-currents``), the whole sign-off with
the release bars, our own checks on the whole run (the reset path check among them), and
then wrote the hand-off views from the final database and read them back. make
stopped after 63 minutes at the failed sign-off, so the views were not written.

The whole sign-off gave **SIGNOFF FAIL**: 30 checks passed, frozen, rebuilt and levels had
nothing to judge, and the faults check failed all eleven items, each with ``the project
could not be copied: [Errno 28] No space left on device``. The checks of the project passed
(lock, record 20 of 20, goals) as did every check of the layout; only the copies that the
faults check makes for its planted faults did not fit on the disk, which the trial builds
r31 to r37 and older builds had filled to 4.7 GB free. Those builds were removed
afterwards (89 GB free). Our own checks on the run passed except the clock report, which
fails insertion as listed.

After the builds were removed, the whole sign-off with the release bars ran again in the same
clone on the same build (``make -k signoff-run`` and the own checks, from 00:36, 49 minutes).
It again passed 30 checks, and the faults check now ran its planted faults: eight of eleven
pass, the new reset path fault among them (``the command exited with 2 and printed 'PATH
u_ring.read_data[0]'``), and the three faults of the route check end in error, ``the command
fails without the fault``. The route check's runner (tests/route_check/run), which those
faults call, still read the flow's single extraction, with which the clean copy of layout
r30 misses func_a's setup by 0.072 ns (sign-off: +0.118 ns). Commit 11774d7 makes the runner
read the build's sign-off parasitics, as make route-check does, and its clean and fault runs
then pass on build r30; the three faults now also need the whole run's parasitics in their
copy (signoff/gesso_tcc.toml). No release run has been made with these changes, so release
1.4 still has no SIGNOFF PASS under the release bars.

The record check compares against runs/signoff.csv as renewed from build r30 by the whole
sign-off run with ``--record`` (commit 4e685e8). Commit a9bd427 differs from the flow and
RTL of build r30 only in files that no layout stage reads: the route check's script and
its make target (b64a52e), and the run records.

.. image:: release_1_4.png
   :width: 100%

The picture is the routed layout of build r30 (cells and macros, filler cells left out,
drawn by scripts/flow_picture.tcl at 2,400 pixels from ``6_final.def`` and scaled down to
1,400 with 16 colours). The release run rebuilt layout r30: its final DEF and database are the same files, byte for byte, as those of build r30 (DEF sha256 ddfb2f06d8409335..., database fe3f6e384bedb89f...).

Targets of the release
----------------------

Power is that of the sign-off power check (func_a, tt_025C_1v80, the bench's workload),
split into parts by ``scripts/power_groups.py``. Clock figures come from our clock report
with the whole run's parasitics.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3 (release run of d5cb3f0)
     - Release 1.4 (whole run of build r30)
   * - Clock network and registers at the workload
     - 50.20 + 56.34 = 106.54 mW
     - 50.09 + 56.19 = 106.28 mW (at most 108)
   * - Total power at the workload
     - 271.81 mW
     - 269.96 mW (at most 277)
   * - Logic / SRAMs / leakage
     - 59.67 / 105.59 / 0.11 mW
     - 58.09 / 105.59 / 0.11 mW
   * - Setup at ss (func_a / func_b / shift)
     - +0.339 / +2.588 / +2.981 ns
     - +0.118 / +2.451 / +2.665 ns
   * - Hold at ff
     - +0.096 ns
     - +0.059 ns
   * - clk_dsp insertion at ss with the whole run's parasitics, func_a / func_b / shift
     - 4.322 / 4.284 / 4.053 ns
     - 4.406 / 4.369 / 4.102 ns (at most 4.0, missed)
   * - clk_dsp skew at ss
     - 0.530 ns
     - 0.494 ns (at most 0.6)
   * - Register clock slew at tt
     - 122.1 ps
     - 115.5 ps (at most 150)
   * - IR drop, VDD / VSS / both at one cell
     - 0.61% / 0.62% / 1.24%
     - 0.62% / 0.63% / 1.25%
   * - Worst via4 cut
     - 1.65 mA
     - 1.67 mA (at most 2.49)
   * - Cells synthesized (sign-off count) / cell area
     - 76,364 / 1.2865 mm2
     - 75,989 / 1.2743 mm2
   * - Global route overflow after repair (own target)
     - 558 tracks
     - 2,000 tracks
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.92% / 99.83%
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

Excerpts
--------

From the whole run of the release clone::

    PASS  slack        69 of 69 items passed, 675 s
    PASS  crossings    9 of 9 items passed, 519 s
    PASS  drc          3 of 3 items passed, 2477 s
    PASS  lvs          10 of 10 items passed, 1550 s
    PASS  record       20 of 20 items passed, 0 s
    ERROR faults       0 of 11 items passed, 5 s
    SIGNOFF FAIL gesso_tcc (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

From the second whole run in the same clone, the faults check::

    pass reset_path the command exited with 2 and printed 'PATH u_ring.read_data[0]'
    error route_layout the command fails without the fault: make[1]: *** [verify.mk:120: route-check-built] Error 1
    SIGNOFF FAIL gesso_tcc (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

From our own checks on it::

    CHECK func_a ss insertion 4.406 ns, at most 4.0: FAIL
    PASS slack func_a: setup ss 0.1169 ns (tns 0.000), hold ss 0.3726 ns, hold ff 0.0590 ns
    PASS scan shift: 8 chains, 24604 cycles
    PASS reset paths: 16055 registers, 205 on clk_ring: 3 cleared or preset by rst_n, 3 allowed first stages reached, 199 not reached

What failed or was not run
--------------------------

- clk_dsp insertion misses 4.0 ns in every mode, and is worse than release 1.3's
  (signoff/pending, row clk_dsp_insertion). Setup and hold slack, global route overflow, IR
  drop and the worst via4 current are worse than release 1.3's as well, each within its own
  limit (runs/rtl_repairs_1_4.rst gives the trials).
- func_b's power (213.2 mW, r30-b in runs/power_func_b.rst) is measured, not signed off: the
  power check still fails its period item for clk_a there (signoff/pending, 'tool:' row).
- The rtl check rests some compare points on random runs (its note gives the count).
- The faults check did not run its planted faults in the release run (disk full), and in the
  second run three of eleven ended in error for the route check runner's extraction, so the
  whole sign-off under the release bars has not passed. The hand-off views of r30 were not
  checked in either run.
- No clean run of .ci/run was made on the release commit in this session. The test
  command's route check, which now runs sign-off's parasitics check first, passed on build
  r30.

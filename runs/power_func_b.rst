func_b power, measured
======================

Release 1.2's targets are set on func_a, and its record asks for func_b's power beside them.
Until now the record gave func_b only as an estimate: the sign-off power check takes its
activity from the bench's workload run, which keeps the clock select at A, so clk_dsp ran at
clk_a's 9.09 ns, and the check run in func_b gave func_a's figures (runs/power_analysis.rst,
func_b). This record measures func_b with the sign-off power check itself, on the layouts of
release 1.1 and release 1.2.

Method
------

The bench reads clk_a's period from ``+period_ns``, and the sign-off command appends the
first clock's period as ``+period_ns=9.09`` after the run's own plusargs. The bench takes the
first match, so the workload run ``test=workload +period_ns=12.5`` runs clk_a, and with it
clk_dsp, at func_b's 12.5 ns; clk_b runs at 12.5 ns in every run. The run still prints BENCH
PASS and a throughput of 100%, and ends at 169 us in place of 128 us. The configuration takes
the run from the variable power_run (default ``test=workload``, so the signed-off func_a
figure does not change), and ``make power-func-b`` runs::

   signoff run signoff/gesso_tcc.toml -D build=BUILD -D power_mode=func_b \
     -D "power_run=test=workload +period_ns=12.5" --only power --out BUILD/signoff/power_func_b

In the simulation clk_dsp comes from clk_a through the multiplexer's leg A; in func_b it
comes from clk_b through leg B. Both legs end in the same join cell, so the tree, the
registers and the logic see the same clock rate; only the few cells of the two legs differ,
and the check annotates every pin from the simulation (100% of the pins annotated).

What the check says, and what stands in
----------------------------------------

Each run fails one item of the six, period/clk_a::

   FAIL  power        5 of 6 items passed, 1051 s
           fail period/clk_a: the workload test=workload +period_ns=12.5 runs clk_a at 12.5 ns,
                and the mode func_b signs it off at 9.09 ns; pass the bench that period in power.workload
   total: 214.8 mW on the run test=workload +period_ns=12.5, mode func_b, corner tt_025C_1v80
   period/clk_b: the workload test=workload +period_ns=12.5 runs clk_b at 12.5 ns, and the mode
                 func_b signs it off at 12.5 ns

The check's rule is that the clock with the most registers runs at the mode's period, and
that other clocks may run slower. Its clock count (power/clocks.log of the run) gives 14,115
registers to clk_a and 14,115 to clk_b in func_b, since it counts without the mode's case
analysis, and it takes clk_a. In func_b's own timing, with the case analysis on the
multiplexer's join cell that the mode's constraints set, clk_a reaches 2 register clock pins
(the multiplexer's own leg A registers) and clk_b 14,127 (scripts/clock_reach.tcl, on both
layouts). By the check's own rule the period item of clk_a should pass, since clk_a runs
slower than its period there. This is a fault of the sign-off command and cannot be mended
in the design; it stands in signoff/pending as a 'tool:' row (power_func_b), and the figure
is not signed off.

In its place, ``scripts/power_func_b.py`` (run by ``make power-func-b`` after the check)
takes the figure only when every other item passed, the failed item is period/clk_a for a
clock that ran slower than its period, the bench run read 12.5 ns first, and the mode's own
timing gives the most register clock pins to a clock whose period item passed. It exits 1
otherwise. ``make power-func-b-fault`` gives it the clock reach of func_a, where clk_a has the
registers, and must see it fail; it does::

   REACH most register clock pins in func_a: clk_a (14127, 9.090 ns)
   FAIL build/flow/reports/clock_reach_func_a.txt is for mode func_a, not func_b
   FAIL period/clk_a: failed for clk_a, which reaches the most registers: ...
   POWER FUNC_B FAIL

Runs
----

- rel11-b, release 1.1: a clean clone of commit 0f3af36 (release 1.1), ``make final
  grid-eco`` at 8 threads, then the power check alone from that clone with the same two
  variables added to its configuration (not committed there). The same check in func_a on
  this build gives 295.56 mW with the part figures of release 1.1's release run to the last
  digit (55.34 / 72.18 / 62.41 / 105.64 mW), so the build is release 1.1's layout.
- rel14-b, release 1.2: the build of release 1.2's release run (make release in a clean
  clone of e28b47f), power check alone with this configuration.
- main-b: ``make final`` at 8 threads and ``make power-func-b`` on the commit that adds this
  record, whose RTL, constraints and flow are those of e28b47f. Its final DEF equals that of
  the release run (sha256 ebfac68b...), and the target ends with exit 0 and
  ``POWER FUNC_B 214.8 mW on the run test=workload +period_ns=12.5, corner tt_025C_1v80:
  PASS``, with an instance table equal byte for byte to that of rel14-b. ``make
  power-func-b-fault`` on the same build exits 0, since the script failed as it should.

- r28-b, release 1.3: ``make power-func-b`` on build r28 (commit dee5ddd), whose final DEF
  and database are those of release 1.3's release run. The check again fails period/clk_a
  alone, with the sign-off command of the same version, and the target ends with
  ``REACH most register clock pins in func_b: clk_b (14227, 12.500 ns)`` and ``POWER FUNC_B
  214.5 mW on the run test=workload +period_ns=12.5, corner tt_025C_1v80: PASS``. Its parts
  (scripts/power_groups.py): clock network 36.75, registers 41.22 (77.97 together), logic
  42.39, SRAMs 94.12 mW.

- r30-b, release 1.4: ``make power-func-b`` on build r30 (RTL f926e83, flow e4bc44f), after
  its whole sign-off run. The check again fails period/clk_a alone, and the target ends with
  ``REACH most register clock pins in func_b: clk_b (14228, 12.500 ns)`` and ``POWER FUNC_B
  213.2 mW on the run test=workload +period_ns=12.5, corner tt_025C_1v80: PASS``. Its parts
  were not split. Layout r30 was not released.

- r38-b, release 1.4: ``make power-func-b`` on build eco2 (commit 19726ce, layout r38, the
  ECO of layout r28), whose final DEF and database equal those of the whole sign-off run's
  build. The sign-off step ran and again failed period/clk_a alone; the target then stopped
  at the reach step, which wrote into a reports folder that this build did not have yet (the
  target now makes it). The reach step (scripts/clock_reach.tcl in func_a and func_b) and
  scripts/power_func_b.py were run by hand with the target's arguments and gave ``REACH most
  register clock pins in func_b: clk_b (14228, 12.500 ns)`` and ``POWER FUNC_B 214.5 mW on
  the run test=workload +period_ns=12.5, corner tt_025C_1v80: PASS``. Its parts
  (scripts/power_groups.py): clock network 36.75, registers 41.23 (77.98 together), logic
  42.39, SRAMs 94.12 mW, within 0.01 mW of r28-b in every part.

- r50-b, release 1.5: ``make power-func-b`` on build eco3 (commit 9075e33, layout r50, the
  ECO of layout r28), whose final DEF and database equal those of release 1.5's release run.
  The check again fails period/clk_a alone, and the target ends with ``REACH most register
  clock pins in func_b: clk_b (14228, 12.500 ns)`` and ``POWER FUNC_B 214.5 mW on the run
  test=workload +period_ns=12.5, corner tt_025C_1v80: PASS``. Its parts were not split.

Each figure comes from the check's total item; the parts come from ``scripts/power_groups.py``
on each run's instance table.

.. list-table:: func_b at tt, the bench's workload with clk_dsp at 12.5 ns (mW)
   :header-rows: 1

   * - Part
     - Release 1.1 (rel11-b)
     - Release 1.2 (rel14-b)
     - Change
   * - Clock network
     - 40.51
     - 36.68
     - -3.83
   * - Registers
     - 52.75
     - 40.82
     - -11.93
   * - Clock network and registers
     - 93.26
     - 77.50
     - -15.76 (-16.9%)
   * - Logic
     - 44.34
     - 43.17
     - -1.17
   * - SRAMs (60.0 of it the fixed 5 mW a macro)
     - 94.15
     - 94.12
     - -0.03
   * - Leakage (in the parts above)
     - 0.115
     - 0.115
     -
   * - Total
     - 231.75
     - 214.79
     - -16.96 (-7.3%)

The estimates of runs/power_analysis.rst, every dynamic figure scaled by 9.09/12.5, were
231.3 mW for release 1.1 and about 214 mW for release 1.2; the measured figures lie within
0.5 and 0.8 mW of them. At func_a the same layouts take 295.56 and 272.27 mW; the SRAMs'
fixed 60 mW does not scale with the clock, so func_b saves less in proportion.

What was not measured
---------------------

- The figure is not signed off: the check's verdict is FAIL on period/clk_a, and the stand-in
  above is our own reading of that one item.
- In the run clk_dsp comes over leg A; leg B's few cells are not exercised at 12.5 ns.
- Glitch power (the check's activity comes from a run without cell delays), corners other
  than tt, the SRAMs beyond their Liberty view and the fixed 5 mW each, as for func_a.

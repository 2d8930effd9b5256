Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a fresh clone of commit 3bf1cb3 with
an empty build folder on 2026-12-23: every stage from synthesis to the GDS (about 8 minutes),
the coverage counts, the whole sign-off run, and then our own checks. The build reproduced
ct34 exactly (the same final netlist), and the sign-off figures were recorded in
runs/signoff.csv.

Whole sign-off run
------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  bench        18 of 18 items passed, 130 s
    PASS  antenna      1 of 1 items passed, 140 s
    PASS  coverage     8 of 8 items passed, 169 s
    PASS  placement    4 of 4 items passed, 186 s
    PASS  grid         7 of 7 items passed, 414 s
    PASS  macros       7 of 7 items passed, 482 s
    PASS  crossings    9 of 9 items passed, 526 s
    PASS  parasitics   3 of 3 items passed, 547 s
    PASS  electrical   28 of 28 items passed, 549 s
    PASS  mutants      2 of 2 items passed, 552 s
    PASS  slack        69 of 69 items passed, 555 s
    PASS  corners      15 of 15 items passed, 561 s
    PASS  gatesim      24 of 24 items passed, 578 s
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  power        6 of 6 items passed, 606 s
    PASS  ir           2 of 2 items passed, 690 s
    PASS  clocks       24 of 24 items passed, 868 s
    PASS  constrained  26 of 26 items passed, 868 s
    PASS  exceptions   3 of 3 items passed, 868 s
    PASS  sdc          32 of 32 items passed, 868 s
    PASS  rtl          7 of 7 items passed, 911 s
    PASS  routing      6 of 6 items passed, 1041 s
    PASS  lvs          10 of 10 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 2053 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 10 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gesso_tcc: 30 passed; not applicable: frozen, rebuilt, levels, record

Notes that the run printed with them: the SRAM timing views are typical only, so paths that
touch an SRAM are estimates; the SRAMs are black boxes to DRC and LVS; DRC did not check
density; IR drop is static with every met5 strap shape as an ideal source; equivalence
compares with scan_en at 0, and leaves the scan outputs out; six planted faults run only at a
release, which this was not. The record check compared nothing, since the run wrote the
figures.

Own checks
----------

::

    CLOCK func_a ss clk_a    sinks 14123  insertion 3.845 ns  earliest 3.491  mean 3.655  skew 0.354 ns
    CHECK func_a ss insertion 3.845 ns, at most 4.0: PASS
    CHECK func_a ss skew      0.354 ns, at most 0.6: PASS
    CLOCK func_b ss clk_b    sinks 14123  insertion 3.809 ns  earliest 3.455  mean 3.619  skew 0.354 ns
    CHECK func_b ss insertion 3.809 ns, at most 4.0: PASS
    CHECK func_b ss skew      0.354 ns, at most 0.6: PASS
    CLOCK shift  ss clk_scan sinks 14123  insertion 3.553 ns  earliest 3.199  mean 3.363  skew 0.354 ns
    CHECK shift  ss insertion 3.553 ns, at most 4.0: PASS
    CHECK shift  ss skew      0.354 ns, at most 0.6: PASS
    floorplan check: PASS
    ROUTE CHECK PASS: 0 held back by signoff/pending
    PASS scan shift: 8 chains, 24436 cycles
    PASS xcheck

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ct22 (0fb9c50, RTL 613f9a0)
     - clean build of 3bf1cb3
   * - Setup, func_a ss (ns)
     - +0.376
     - +0.215
   * - Hold, ff (ns)
     - +0.096
     - +0.097
   * - Register clock slew, tt (ps)
     - 145.6
     - 129.4
   * - clk_dsp insertion / skew, func_a ss, make clocks (ns)
     - 3.81 / 0.38
     - 3.845 / 0.354
   * - Global route overflow after repair (tracks / edges)
     - 1,378 / 1,269
     - 532 / 498
   * - Power at the workload (mW)
     - 301.2
     - 295.6
   * - IR drop, worst rail
     - 0.046%
     - 0.046% (0.83 mV)
   * - Cell area (um2)
     - 1,320,000
     - 1,296,775

Not run here: a release run (signoff/pending holds the global route overflow, and a release
allows nothing open), the hand-off views and their check (runs/views.rst), and CI.

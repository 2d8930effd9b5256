Clock tree balanced on the routed layout
========================================

The tree of ct22 met 3.81 ns of insertion and 0.38 ns of skew at ss, but its balance step
had padded sub-trees against placement parasitics, so the routed skew was not designed. Its
registers' worst clock slew was 145.6 ps at tt, against sign-off's 150 ps.

Estimate against extraction
---------------------------

``scripts/clock_arrivals.tcl`` writes the late arrival of clk_dsp at every register and SRAM
clock pin, once with the placement estimate on 4_cts.odb and once with the flow's extraction
on 6_final.odb, and ``scripts/clock_estimate_gap.py`` compares them (func_a, ss, no derate).
On ct22::

    GAP func_a estimate insertion 4.089 skew 0.406 ns
    GAP func_a routed   insertion 3.809 skew 0.379 ns
    GAP func_a routed - estimate: min -0.392 1% -0.318 median -0.219 99% -0.120 max -0.112 mean -0.202 ns, spread 0.280 ns

The global-route estimate on 5_1_grt.odb was further off (spread 0.355 ns). The error follows
the distance from the centre: sinks at x = 2,000 to 2,800 um arrive 0.14 ns earlier than
estimated, those at the east and west ends 0.25 to 0.30 ns earlier. Wire capacitance of the
branch nets agrees within 2% (median) between estimate and extraction, so the difference
lies in the delay of the long branch wires. A window of 0.4 ns with such an error leaves the
routed skew to chance, and on the new RTL (ct23) it came out at 0.525 ns, with a centre
quadrant behind a 0.67 ns delay cell that the estimate had called early.

Register clock slew
-------------------

The five worst clock pins at tt (145.6 ps) were SRAM read registers of u_est/u_acc_im behind
one clock gate copy (sdlclkp_4, 45.6 fF). Repair after the tree had moved those registers
by up to 110 um along the SRAM's output pins, away from the copy placed at their centre.
Leaves and gate copies now go back to the centre of their sinks after repair (264 cells
moved on ct23), and gate copies take at most 6 sinks within 50 um (was 8 within 70).

Routed balance
--------------

``flow/clock_eco.tcl`` runs after detailed routing. It extracts the layout, runs the balance
search of the tree step in a session of its own against that extraction (slow corner, a
window of 0.30 ns and a guard of 0.03 ns), then makes the swaps and delay cells in the flow's
session, legalises only the changed cells, and routes their nets again with incremental
global routing and the detailed router. Two rounds are run, since each round's cells change
the loads above them. Before each round the leaves that hold the latest sinks try faster
masters (trim window 0.05 ns). The tree step's own balance keeps a window of 0.6 ns, so
that it takes out only gross steps that the routed pass could not reach.

Builds
------

All on the RTL of 88e7dbc, ``make final THREADS=8``, 0 router violations each. Figures from
``make clocks`` (flow extraction, ss, func_a), slack setup at ss and hold at ff.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Insertion / skew (ns)
     - Setup / hold (ns)
   * - ct22
     - layout of record on 613f9a0
     - 3.809 / 0.379
     - +0.38 / +0.10
   * - ct23
     - new RTL, leaves recentred after repair
     - 3.943 / 0.525
     - +0.207 / +0.073
   * - ct24
     - routed balance, one round
     - 3.943 / 0.441
     - +0.123 / +0.112
   * - ct25
     - two rounds
     - 3.943 / 0.370
     - +0.082 / +0.112
   * - ct26
     - tree step window 0.6 ns
     - 3.894 / 0.379
     - +0.192 / +0.111
   * - ct27
     - gate copies of 6 within 50 um
     - 3.880 / 0.383
     - +0.145 / +0.114
   * - ct28
     - gate copies of 5 within 40 um
     - 3.880 / 0.407
     - +0.247 / +0.096
   * - ct29
     - ct27 and a trim of the latest leaves
     - 3.874 / 0.376
     - +0.145 / +0.114
   * - ct30
     - ct29 with gate copies of 8 within 70 um again, SRAM input buffers (runs/sram_pins.rst)
     - 3.924 / 0.371
     - +0.258 / +0.111
   * - ct31
     - ct30 with repair aiming 30% inside the slew limit (SLEW_MARGIN 30, was 20)
     - 3.826 / 0.320
     - +0.194 / +0.095

Sign-off on ct26 (``--only slack,clocks,electrical``): register clock slew 134.3 ps at tt,
setup +0.254 ns, hold +0.106 ns, every item passed. On ct29 the register clock slew was
130.1 ps, but 16 inputs of branch inverters of the last stage stood at up to 0.512 ns at
ss, over the SDC's 0.5 ns::

    fail slew/func_a/ss_100C_1v60: 16 pins over; worst clk_dsp_branch_1279/A 0.5116 ns (at most 0.5)

Gate copies hang on the nets of that stage, one inversion ahead of the leaves, and 6 sinks a
copy gave 732 copies where 8 gave 623, so those nets carried more load. ct30 went back to 8
within 70 um.

What stays
----------

The latest sinks of ct27 to ct29 sit at the west end behind a branch stage of eight
children (0.405 pF, 0.44 ns edge at ss) and a column driver of eight leaves, with no delay
cell on the way. That is the tree's own latest path, which the routed pass cannot shorten,
since it only slows early sub-trees and the trim only changes leaves. Insertion therefore
stays 0.02 to 0.03 ns above the 3.85 ns that we aimed at, under the specification's
4.0 ns.

Placement density baseline
==========================

Release 1.1 is placed at a target density of 0.55. At that target the placer packs the
centre logic into a block and leaves the corners beside the estimator columns empty, and
most of the global route overflow lies in that block. The overflow record
(:doc:`route_congestion`, "Attempts on the layout of record") names 0.40 for the next
layout: a trial halved the overflow after repair, but lost 0.09 ns of the flow's setup
margin, and the spread logic was expected to cost wire power. The next revision, clock
gating of held registers, changes the clock network and its power, so it needs a baseline
at 0.40 on the release 1.1 RTL to be judged apart from the density.

Runs
----

- Build b40, commit 937764a: the release 1.1 sources with ``PLACE_DENSITY = 0.40`` and
  nothing else changed (RTL 88e7dbc, synthesized as for the release, 79,339 cells). We ran
  ``make final grid-eco``, ``make clocks``, ``make timing``, ``make congestion-map`` and
  ``make pictures``, all at 4 threads. The layout stages took 20 minutes.
- Sign-off run d40 on b40: ``--only slack,clocks,electrical,power``, 33 minutes.
- Build b55, a control: the same commit with ``PLACE_DENSITY=0.55`` given to make, which is
  the release 1.1 flow. Sign-off runs on b55 with ``--only slack,electrical`` and
  ``--only clocks``.

b55 is the release 1.1 layout again. Its routed wire length (7,679,550 um), sign-off setup
(+0.21468 ns) and hold (+0.096824 ns) equal the release's sign-off record to the last digit,
and ``make clocks`` gives the release's insertion and skew. The 0.55 columns below are
therefore b55's, also for the figures that the release records leave out (timing at
placement, slack per mode and corner). The release's own sign-off gives the power by part.
b40 repeats the 0.40 trial of the overflow record: the same overflow at the route and after
repair, and a congestion map identical to that trial's, byte for byte.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.55 (b55)
     - 0.40 (b40)
   * - Setup at placement, func_a / func_b / shift (ns)
     - -1.412 / +0.293 / +3.119
     - -2.415 / -0.076 / +3.125
   * - Hold at placement, every mode (ns)
     - +0.084
     - +0.100
   * - Setup at the final layout, func_a / func_b / shift (ns)
     - +0.155 / +2.453 / +2.453
     - +0.059 / +2.223 / +2.223
   * - Hold at the final layout, func_a / func_b / shift (ns)
     - +0.102 / +0.102 / +0.104
     - +0.112 / +0.112 / +0.112
   * - clk_dsp insertion / skew at ss, func_a (ns)
     - 3.845 / 0.354
     - 3.828 / 0.342
   * - clk_dsp insertion / skew at ss, func_b (ns)
     - 3.809 / 0.354
     - 3.824 / 0.342
   * - clk_dsp insertion / skew at ss, shift (ns)
     - 3.553 / 0.354
     - 3.545 / 0.342
   * - Register clock slew at tt, sign-off (ps)
     - 129.4
     - 116.8
   * - Global route overflow at the route / after repair (tracks)
     - 492 / 532
     - 302 / 224
   * - gcell edges over after repair
     - 498
     - 198
   * - Detailed route violations
     - 0
     - 0
   * - Routed wire length (m)
     - 7.680
     - 7.375
   * - Half-perimeter wire length after detailed placement (m)
     - 7.158
     - 7.095
   * - Design area with the SRAMs, and its share of the 6.415 mm2 core
     - 3,651,016 um2, 56.9%
     - 3,661,101 um2, 57.1%
   * - Cells and cell area, final layout
     - 129,093, 1,296,775 um2
     - 125,355, 1,306,860 um2
   * - Sign-off electrical
     - pass
     - FAIL, 9 clock pins over 0.5 ns at ss

Timing at placement is ``make timing``, with ideal clocks and placement parasitics, ahead of
the SRAM input buffers and of the repair after the clock tree. Timing at the final layout
is the flow's own extraction (``make clocks``), setup at ss and hold at ff. The overflow is
read from the route stage's log, the route's own report and the last one after repair. The
design area is the flow's final report.

Sign-off slack (runs slack on b55 and d40 on b40, 5% derates, sign-off extraction). Hold is
the sign-off's hold figure, the least of hold, removal and output hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 0.55 (ns)
     - Setup 0.40 (ns)
     - Hold 0.55 (ns)
     - Hold 0.40 (ns)
   * - func_a
     - ss
     - +0.2147
     - +0.2634
     - +0.3195
     - +0.4228
   * - func_a
     - tt
     - +2.2048
     - +2.2254
     - +0.1613
     - +0.2004
   * - func_a
     - ff
     - +2.9662
     - +2.9609
     - +0.0968
     - +0.1059
   * - func_b
     - ss
     - +2.4020
     - +2.2722
     - +0.3195
     - +0.4229
   * - func_b
     - tt
     - +3.6466
     - +3.6478
     - +0.1613
     - +0.2004
   * - func_b
     - ff
     - +3.8842
     - +3.8836
     - +0.0968
     - +0.1059
   * - shift
     - ss
     - +2.4743
     - +2.2722
     - +0.4299
     - +0.4521
   * - shift
     - tt
     - +3.6466
     - +3.6478
     - +0.1902
     - +0.2004
   * - shift
     - ff
     - +3.8842
     - +3.8836
     - +0.1008
     - +0.1059

Power on the workload (func_a, tt). The 0.55 figures are those of the release 1.1 sign-off,
the 0.40 figures those of run d40. The SRAM part rests on the typical-only SRAM view and
the specification's 5 mW per SRAM, so it, and the total, are estimates.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 0.55 (release 1.1)
     - 0.40 (run d40 on b40)
   * - Clock network
     - 55.3
     - 55.3
   * - Registers
     - 72.2
     - 72.7
   * - Logic
     - 62.4
     - 60.7
   * - SRAMs
     - 105.6
     - 105.6
   * - Leakage
     - 0.1
     - 0.1
   * - Total
     - 295.6
     - 294.3

Sign-off run d40, every check line and note that it printed:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 1210 s
           fail slew/func_a/ss_100C_1v60: 9 pins over; worst u_cg_est/u_cell_236/CLK 0.6702 ns (at most 0.5), u_cg_est/u_cell_240/CLK 0.6649 ns (at most 0.5)
           fail slew/func_b/ss_100C_1v60: 9 pins over; worst u_cg_est/u_cell_236/CLK 0.6702 ns (at most 0.5), u_cg_est/u_cell_240/CLK 0.6649 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 9 pins over; worst u_cg_est/u_cell_236/CLK 0.6702 ns (at most 0.5), u_cg_est/u_cell_240/CLK 0.6649 ns (at most 0.5)
           note: 684 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  power        6 of 6 items passed, 1214 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  slack        69 of 69 items passed, 1216 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates: the timing views are typical only
   PASS  clocks       24 of 24 items passed, 1960 s
   figures: power_mw=294.3 period_ns=9.09 setup_slack_ns=0.26341 hold_slack_ns=0.10585

Its verdict:

.. code-block:: text

   SIGNOFF FAIL gesso_tcc (not signed off): 3 passed; failed: electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

On b55 the same electrical check passed (28 of 28 items), as it did in release 1.1.

Pictures
--------

.. image:: density_baseline.png
   :width: 100%

The placed cells and SRAMs of b40 (``make pictures``, scaled to 1,400 pixels wide). Set
against the release's picture in the README, the centre logic now fills its slice up to the
estimator columns, and the pickup logic reaches further into the strips above and below the
SRAMs.

.. image:: density_congestion_055.png
   :width: 100%

.. image:: route_congestion_d40.png
   :width: 100%

The overflow after repair over the placed cells, b55 above and b40 below
(``make congestion-map``). b40's map is the picture of the 0.40 trial, which this build
reproduces.

What moved
----------

Global route overflow
   532 tracks fell to 224 after repair, and 492 to 302 at the route itself. The area
   breakdown (scripts/congestion_areas.py on the report after repair) shows where:

   .. list-table::
      :header-rows: 1

      * - Area (tracks after repair)
        - 0.55 (b55)
        - 0.40 (b40)
      * - centre logic
        - 234
        - 27
      * - pickup logic and control channels
        - 76
        - 84
      * - SRAM read edges
        - 69
        - 56
      * - SRAM write edges
        - 53
        - 43
      * - strips south and north of the columns
        - 100
        - 14

   The centre logic's 234 tracks lay in and around its packed block, and 27 are left. What
   stays at 0.40 lies mostly on vertical edges of the pickup logic and at the SRAM read
   edges, with the largest spots at the gap mouths of pickups 1 and 2 that face the outer
   pickups.

Wire length and power
   The lower target did not lengthen the nets. The half-perimeter length after detailed
   placement fell by 0.9%, and the routed length by 4.0% (7.68 to 7.38 m), because fewer nets
   detour around full gcells. The logic part of the power fell by 1.7 mW, in step with the
   wire, and the registers rose by 0.5 mW: the repair chose larger flip-flops on the longer
   local wires (the same 14,307 flip-flops take 2,585 um2 more). The total fell by 1.3 mW
   (0.4%). We have one placement at each density and cannot measure the spread between
   placements, so we read this as no added wire power rather than as a saving. The clock
   network stayed at 55.3 mW.

Clock gate slew (the electrical failure)
   The nine pins lie on two nets into clk_dsp columns that also carry clock gate copies of
   the estimator and updater. With inverting leaves, the tree script hangs each clock gate copy on the net
   into its column, beside the column driver, one inversion before the leaves. A column
   serves an equal count of leaves wherever they lie, so when the gated registers of the
   estimator spread over the centre slice at 0.40, a column's gate copies came to lie up to
   430 um from its driver, all on the output of one branch inverter (clkinv_8). On the
   worst net that inverter drives a column driver and six gate copies over 1,729 um of
   routed wire, which gives 0.62 to 0.67 ns at ss:

   .. code-block:: text

      u_cg_est/u_cell_236/CLK                 0.500000    0.670230   -0.170230 (VIOLATED)
      u_cg_est/u_cell_240/CLK                 0.500000    0.664884   -0.164884 (VIOLATED)
      u_cg_est/u_cell_242/CLK                 0.500000    0.664478   -0.164478 (VIOLATED)
      clk_dsp_column_1599/A                   0.500000    0.625816   -0.125816 (VIOLATED)
      u_cg_upd/u_cell_221/CLK                 0.500000    0.625102   -0.125102 (VIOLATED)
      u_cg_est/u_cell_230/CLK                 0.500000    0.624929   -0.124929 (VIOLATED)
      u_cg_est/u_cell_232/CLK                 0.500000    0.624485   -0.124485 (VIOLATED)
      clk_dsp_branch_1598/Y                   0.500000    0.623931   -0.123931 (VIOLATED)
      u_cg_est/u_cell_245/CLK                 0.500000    0.507673   -0.007673 (VIOLATED)

   The ninth pin hangs on a second such net (1,156 um, three gate copies). Over the final
   layouts, the longest net into a column that carries gate copies grew from 795 to 1,729
   um, and the gate copies from 611 to 641 (estimator 322 to 336, updater 289 to 305). The
   flow's own extraction of the final layout reads eight of these pins at 0.52 to 0.54 ns,
   so the flow's layout already misses the limit; neither the repair after the tree nor
   the routed balance mended it.

Setup margin
   The flow's final func_a slack fell by 0.096 ns, as in the trial, while the sign-off's
   rose by 0.049 ns. Every one of these worst paths lies inside a difference filter: in the
   flow's report a multiplier's final adder in u_fir_d2 at both densities (7.88 ns of data
   path at 0.40 against 7.75 ns), at sign-off a multiplier of u_fir_d3 at 0.40 and a tap
   sum of u_fir_d0 at 0.55. These paths stay within one filter's cells, so the density only
   changes their local wires and sizes. The two extractions disagree in sign, and the
   trials at 0.45 and 0.35 put the flow's figure anywhere from -0.02 to +0.12 ns, so we read
   the setup margin as unchanged within that spread.

   In func_b and shift at ss the worst slack fell by 0.13 and 0.20 ns, to +2.272 ns, on
   the ring's readback (u_set/ack_tag to u_ring/read_data[10]), a crossing bounded by a
   maximum delay inside the west strip, which keeps 2.27 ns.

Timing at placement
   func_a at placement fell from -1.412 to -2.415 ns. The worst end at 0.40 is the bypass
   select of u_dly_d3, from its active delay register to the read register's multiplexer.
   The two are 745 um apart, and the setup repair at placement left 3.9 ns of wire on the
   path. At 0.55 the same path was 1,123 um long but buffered (1.9 ns of wire, -1.091 ns),
   and the worst end was the SRAM read of u_dly_s0 (3.5 ns of wire), which 0.40 has at
   -1.781 ns. Which of these long control nets the repair at placement buffers changes from
   one placement to the next. The SRAM input buffers and the repair after the clock tree
   mend all of them, as the final figures show.

Within noise
   clk_dsp insertion moved by 0.017 ns at most and skew by 0.012 ns, inside the window of
   the routed balance. The register clock slew at tt fell from 129.4 to 116.8 ps. Its worst
   pin is a read register of u_acc_im behind an estimator gate copy in both builds, whose
   net is 205 um long at 0.55 and 68 um at 0.40. The hold figure at ff, where hold binds,
   moved by 0.009 ns. At 0.55 it is the removal of the ring node's reset (u_rst_node to
   u_ring/req_addr[12]), at 0.40 the hold of a ring input, and both sit near the 0.1 ns that
   the hold repair aims at. Cell area rose by 0.8% with 3,738 fewer cells: fewer buffers
   and gates, but larger ones.

Is 0.40 supported
-----------------

For routing, yes. 0.40 takes the overflow after repair from 532 to 224 tracks, and the
centre logic's share from 234 to 27. It shortens the routed wire by 4%, and costs neither
wire power nor setup margin at sign-off. The 0.09 ns that the trial lost in the flow's report is the flow's
extraction of in-filter paths, and sign-off does not see it.

As a layout of record, not yet. It fails the sign-off's electrical check on nine clock gate
pins, up to 0.670 ns against 0.5 ns at ss, because the tree script hangs a spread column's
gate copies on one branch inverter. The density change needs a change of the tree script
with it, for example a driver of the gate copies' own where they lie far from their column,
or a bound on the extent of a column's leaves. That was not tried here. The clock gating
revision adds gates whose copies hang the same way, so the same limit applies to it.

For the clock gating revision, the baseline is b40: the figures above at 0.40, with the
gate slew failure as a known item of the density and not of the gating.

Not checked
-----------

- Only slack, clocks, electrical and power ran on b40, and slack, electrical and clocks on
  b55. None of the other checks ran on either (DRC, LVS, routing, antennas, IR drop,
  equivalence, netlist simulation, crossings, the frozen check, the record check), and
  neither did our own route check, floorplan check or scan shift.
- Power was not run on b55. Its 0.55 figures are the release's, whose layout b55 repeats.
- There is one placement at each density, so the spread of power and slack between
  placements of one density is not measured.
- SRAM paths and SRAM power rest on the typical-only SRAM view and are estimates.

Power of release 1.1 by part, unit and register group
=====================================================

Release 1.1 takes 295.6 mW at the workload (func_a, tt, 110 MHz). The next revision is to
lower it by clock gating two groups of registers that hold their values for thousands of
cycles: the pending, staged and active settings copies in u_set, and the current and shadow
tap banks of the five filters. The targets are at most 108 mW for the clock network and the
registers together (127.5 mW now) and at most 277 mW in all. We measured where the power goes,
how often the held groups load, and how much gating them can save, before any RTL is changed.

Runs
----

- Run ir-1.1: the sign-off run in build/flow/signoff/ir of the release 1.1 build
  (build/flow of commit 0817669, RTL 88e7dbc, the grid ECO DEF), 2026-12-23, which ran the
  ir check with the power that it needs. Its power is for func_a at tt_025C_1v80, on the
  run test=workload of 127,881.7 ns, with activity on 100% of 431,315 pins. Its
  power/instances.tsv, activity/activity.tcl and layout/final.v are the inputs of every
  table below but the load counts.
- Run loads: the workload run of the top-level testbench on the RTL of 0817669, with the
  counters of ``tests/power`` bound into dsp_settings and channel_fir (``tests/power/run``,
  commit a2f0e0f). The bench passes (throughput 100%) and ends at 127,881.7 ns, as the
  netlist run of ir-1.1 does.
- Run power-func-b: the power check alone in func_b on a copy of the same build
  (build/flow/signoff/power_func_b, commit 1e7c928), 2026-12-24.

Parts
-----

``scripts/power_groups.py`` reproduces the sign-off figures from the instance table. The
clock network is every cell that drives a clock net: the clk_dsp tree (root, branches,
columns, leaves, balance padding), the 611 copies of the two clock gates, both multiplexer
cells with their leg buffers, and the clk_ring tree, 2,753 cells in all. This is exactly
the set that the power check itself counts as clock (its clocks.log). The registers are the
14,307 flip-flops, the SRAMs the twelve macros with their Liberty power and the
specification's 5 mW each, and logic is everything else.

.. list-table:: Run ir-1.1, func_a, tt (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Internal
     - Switching
     - Total
   * - clock network
     - 2,753
     - 12.45
     - 42.89
     - 55.34
   * - registers
     - 14,307
     - 68.51
     - 3.67
     - 72.18
   * - logic
     - 544,647
     - 16.86
     - 45.55
     - 62.41
   * - SRAM
     - 12
     - 45.37
     - 0.15
     - 105.64 (60.0 fixed)
   * - total
     - 561,719
     - 143.19
     - 92.26
     - 295.56

Leakage is 0.115 mW, of which 0.114 mW is in the SRAMs' Liberty and 0.6 uW in the standard
cells at 25 C. It is a column of the parts above, already inside their totals, and not a
fifth part.

Where the power goes:

- The registers' power is their clock pins. A flip-flop that holds costs 5.18 uW, which is
  the Liberty energy of its clock pin (sdfrtp_1, 0.0473 pJ a cycle) at 110 MHz. Switching
  on the Q nets is only 3.67 mW for all registers.
- The clock network's power is mostly wire and pin load: 42.9 of its 55.3 mW is switching.
- Of the 62.4 mW of logic, 42.7 mW is in the 38,753 buffers that repair placed at top level.
  Traced back to the cell that drives each chain, the top-level buffers (43.9 mW with those
  at the SRAM inputs and the ports) carry mainly the filter outputs (u_fir_d0 to u_fir_d3
  3.9 to 5.4 mW each, u_fir_s 1.5 mW), the sum weighting (3.1 mW), the estimator (3.1 mW)
  and the combiner (2.5 mW). The 3,288 buffers behind u_set take 0.02 mW, since the settings
  do not move.

Units
-----

The first level of the instance name, with the cells at top level grouped by the step that
made them (run ir-1.1, mW).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clock
     - Registers
     - Logic
     - SRAM
     - Total
   * - top level, clock tree
     - 0
     - 50.43
     -
     -
     -
     - 50.43
   * - top level, repair buffers
     - 0
     -
     -
     - 42.70
     -
     - 42.70
   * - u_est
     - 1,331
     -
     - 4.52
     - 1.10
     - 31.71
     - 37.33
   * - u_set
     - 2,224
     -
     - 11.53
     - 0.01
     -
     - 11.53
   * - u_fir_d0 to u_fir_d3, each
     - 1,355
     -
     - 7.88 to 7.92
     - 1.89 to 2.34
     -
     - 9.78 to 10.24
   * - u_fir_s
     - 1,397
     -
     - 8.07
     - 1.96
     -
     - 10.03
   * - u_dly_d0 to u_dly_s3, each
     - 79 to 80
     -
     - 0.52 to 0.55
     - 0.06 to 0.10
     - 9.24
     - 9.83 to 9.89
   * - u_sumw
     - 744
     -
     - 4.40
     - 1.44
     -
     - 5.85
   * - top level, remapped logic
     - 0
     -
     -
     - 3.78
     -
     - 3.78
   * - u_comb
     - 511
     -
     - 3.17
     - 0.36
     -
     - 3.53
   * - u_cg_est, u_cg_upd (gate copies)
     - 0
     - 3.38, 1.49
     -
     -
     -
     - 4.87
   * - u_upd
     - 1,419
     -
     - 1.22
     - 0.13
     -
     - 1.34
   * - top level, SRAM input buffers
     - 0
     -
     -
     - 1.01
     -
     - 1.01
   * - u_cap_p0 to u_cap_p3, u_cap_mon, each
     - 64 to 87
     -
     - 0.48 to 0.66
     - 0.08 to 0.13
     -
     - 0.56 to 0.80
   * - all others
     - 212
     - 0.05
     - 0.28
     - 0.24
     -
     - 0.56

Clock network
-------------

.. list-table:: Run ir-1.1 (mW, uW a cell)
   :header-rows: 1

   * - Role
     - Cells
     - Power
     - Per cell
     - Pins driven a cell
   * - leaves (clkinv_8, clkinv_4)
     - 1,169
     - 21.48
     - 18.4
     - 9.7
   * - branches
     - 300
     - 12.98
     - 43.3
     - 3.9
   * - columns (clkinv_16)
     - 256
     - 12.44
     - 48.6
     - 4.6
   * - estimator gate copies
     - 322
     - 3.38
     - 10.5
     - 4.2
   * - balance padding (clk_dsp_pad_*)
     - 393
     - 3.16
     - 8.0
     - 1.0
   * - updater gate copies
     - 289
     - 1.49
     - 5.2
     - 4.9
   * - root
     - 2
     - 0.21
     - 106.2
     - 2.5
   * - clk_ring tree
     - 17
     - 0.15
     - 8.7
     - 12.7
   * - multiplexers and leg buffers
     - 5
     - 0.05
     - 11.0
     - 2.0

A leaf costs about 1.9 uW for each flip-flop that it clocks, on top of the flip-flop's own
5.2 uW. The branches and columns carry the clock along the length of the die and stay as
they are whatever is gated. Of the padding, 387 clkbuf_2 (3.06 mW) come from the balance on
the routed layout and 6 (0.10 mW) from the balance at the tree step. The estimator's gate
copies pass every edge once the workload has enabled the estimator, for 69% of the run, so
they cost more than leaves would (10.5 uW for 4.2 flip-flops).

Register groups
---------------

Power from run ir-1.1, and Q toggles from its activity (per second, the mean over the
group's flip-flops, with how many of them toggled at all).

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Power (mW)
     - uW a flip-flop
     - Q toggles a second
     - Q toggled
   * - u_set pending
     - 596
     - 3.086
     - 5.18
     - 3,503
     - 267
   * - u_set staged
     - 596
     - 3.085
     - 5.18
     - 3,503
     - 267
   * - u_set active
     - 596
     - 3.086
     - 5.18
     - 3,503
     - 267
   * - current, each filter
     - 96
     - 0.497 to 0.498
     - 5.18
     - 3,258 to 4,724
     - 40 to 58
   * - current_digits, each filter
     - 96
     - 0.497
     - 5.18
     - 1,873 to 2,688
     - 23 to 33
   * - shadow, each filter
     - 96
     - 0.497 to 0.498
     - 5.18
     - 6,516 to 9,449
     - 40 to 58
   * - behind u_cg_est
     - 1,331
     - 4.524
     - 3.40
     - 7.42 million
     - 1,239
   * - behind u_cg_upd
     - 1,419
     - 1.215
     - 0.86
     - 0.47 million
     - 876
   * - all other flip-flops
     - 8,329
     - 49.718
     - 5.97
     - 19.3 million
     - 7,243

The held groups are 3,228 of the 14,307 flip-flops and take 16.72 mW. One toggle in the run
is 7,820 a second, so every settings bit that the workload's set makes nonzero toggled once
in each copy, and each filter's shadow bits toggled twice (the tap write, then the swap). The
updater's registers show what a gate does on this layout: their gate passes 18% of the
edges, and they cost 0.86 uW each against 5.18 uW for a register that holds on a free
clock.

Load counts
-----------

Run loads counts the cycles in which the RTL's own load term of each group is true, over
the 14,042 clock cycles out of reset. The rate is per second of the run, like the activity.

.. list-table::
   :header-rows: 1

   * - Group
     - Loads
     - A second
     - Load term
   * - u_set pending
     - 44
     - 344,000
     - a ring write of a settings field, one field each
   * - u_set staged
     - 1
     - 7,820
     - the commit carry (1); updater writes (0)
   * - u_set active
     - 1
     - 7,820
     - the set applied at a frame boundary
   * - current and current_digits, each filter
     - 1
     - 7,820
     - the swap mark
   * - shadow, each filter
     - 4 cycles, each band 2
     - 31,300
     - the swap mark (1) or a tap write of the band (1 for each band)

Every filter saw the same counts. The workload commits one set and ends before the
estimator finishes its kind, so the updater wrote no band phase or null. In service the
loads stay rare: a set is a few dozen ring writes, and the taps change once for each kind
accumulated over ring-set frames of 8,192 cycles.

Bound of the saving
-------------------

A held group saves its flip-flops' internal power, which is their clock pins, and the clock
load that it takes off the tree. It pays for each gate copy whose clock toggles, and for
one ungated cycle of what it saves in each load cycle.

- Tree load, low figure: the leaves that drive the group alone (with their input pins on the
  column nets), and the group's own clock pins on the leaves that it shares. The tree
  clusters by place, so only 14 leaves drive a held group alone, and nearly every held
  flip-flop shares its leaf with others. The low figure leaves those leaves as they are.
- Tree load, high figure: the group's share of its shared leaves by pin count, cell, wire and
  input pin included. The tree script already clusters the sinks of each gate apart from
  the free ones, so a tree rebuilt for the gated RTL takes the held flip-flops out of the
  free leaves, and then needs about 330 fewer free leaves at today's power a pin.
- A gate copy whose clock toggles while its group holds costs 4.53 uW: 3.00 uW from the
  Liberty energy of the sdlclkp_4 clock pin (0.0273 pJ a cycle) and 1.52 uW for its 4.28 fF
  on the driving net. The updater's 289 copies agree: their mean internal power is 4.02 uW,
  which leaves 1.02 uW (0.026 pJ an edge) for their output edges at 18% of the clock's rate.
- Direct copies: one copy for every 8 flip-flops, as the existing gates are built (405
  copies). Buffered: one copy over four buffers of 20 flip-flops each (49 copies, 165
  buffers, which are quiet while the group holds).

.. list-table:: What gating takes away, from ir-1.1 and the load counts (mW)
   :header-rows: 1

   * - Gated unit
     - Flip-flops
     - Flip-flop clock pins
     - Own leaves
     - Pins on shared leaves
     - Share of shared leaves
     - Load cost
   * - u_set pending
     - 596
     - 3.086
     - 0.024
     - 0.516
     - 1.421
     - 0.014
   * - u_set staged
     - 596
     - 3.085
     - 0.025
     - 0.515
     - 1.407
     - 0.000
   * - u_set active
     - 596
     - 3.086
     - 0.119
     - 0.478
     - 1.321
     - 0.000
   * - current banks, five filters
     - 960
     - 4.975
     - 0.024
     - 0.833
     - 2.403
     - 0.001
   * - shadow banks, five filters
     - 480
     - 2.488
     - 0.036
     - 0.413
     - 1.153
     - 0.001
   * - total
     - 3,228
     - 16.719
     - 0.228
     - 2.754
     - 7.705
     - 0.016

.. list-table:: Bound of the saving (mW)
   :header-rows: 1

   * - Gated unit
     - Direct copies
     - Low
     - High
     - Buffered copies
     - Low
     - High
   * - u_set pending
     - 75
     - 3.27
     - 4.18
     - 8
     - 3.58
     - 4.48
   * - u_set staged
     - 75
     - 3.28
     - 4.18
     - 8
     - 3.59
     - 4.48
   * - u_set active
     - 75
     - 3.34
     - 4.19
     - 8
     - 3.65
     - 4.49
   * - current banks, five filters
     - 120
     - 5.27
     - 6.85
     - 15
     - 5.77
     - 7.34
   * - shadow banks, five filters
     - 60
     - 2.68
     - 3.40
     - 10
     - 2.89
     - 3.63
   * - total
     - 405
     - 17.85
     - 22.80
     - 49
     - 19.46
     - 24.41

Against the targets (clock network and registers now 127.51 mW, total 295.56 mW):

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock network and registers (target 108)
     - Total (target 277)
   * - direct copies, low
     - 109.66 (1.66 over)
     - 277.71 (0.71 over)
   * - direct copies, high
     - 104.71 (3.29 under)
     - 272.76 (4.24 under)
   * - buffered, low
     - 108.05 (0.05 over)
     - 276.10 (0.90 under)
   * - buffered, high
     - 103.10 (4.90 under)
     - 271.15 (5.85 under)

The 108 mW target is within reach, but not by gating the flip-flops alone. Their clock pins
are 16.7 mW of the 19.5 mW needed. The rest must come from the tree: the gated RTL meets the
target if the rebuilt tree also drops the free leaves that the held flip-flops fill today,
by 3.3 mW with direct copies and by 4.9 mW with buffered gates. If those leaves stayed,
direct copies would miss by 1.7 mW and buffered gates would land on the target. The total
follows the same pattern, 0.7 mW over at worst and 5.9 mW under at best.

The buffered form saves about 1.6 mW more, because 356 fewer copies run on the free clock,
and it puts 49 clock pins on the last branch stage where direct copies put 405. Today's
leaves invert, so the leaves under a buffered gate must be buffers, or the gate must take
the inverted clock. Its extra stage also counts against the 0.155 ns of insertion margin
in func_a at ss.

The load cost is small in every case (16 uW in all). Gating pending and staged by field
needs 80 direct copies each in place of 75, another 45 uW together.

func_b
------

Run power-func-b passes (6 of 6 items) and gives 295.56 mW, with an instance table
byte for byte equal to that of ir-1.1, so its parts are those of func_a above: clock
network 55.34, registers 72.18, logic 62.41, SRAM 105.64 mW.

.. code-block:: text

   PASS  power        6 of 6 items passed, 1226 s
           note: activity comes from a run without cell delays, so glitch power is left out
   total: 295.6 mW on the run test=workload, mode func_b, corner tt_025C_1v80
   period/clk_a: the workload test=workload runs clk_a at 9.09 ns, and the mode func_b signs it off at 9.09 ns
   period/clk_b: the workload test=workload runs clk_b at 12.5 ns, and the mode func_b signs it off at 12.5 ns

This is not func_b's power. The workload keeps the clock select at A, so clk_dsp runs on
clk_a in the simulation, which the check ran at clk_a's 9.09 ns (its clocks.log counts
14,115 registers on each of clk_a and clk_b). The check sets the activity of every pin from
that simulation, so the func_b constraints change nothing, and the activity files of the
two runs are equal. A func_b figure needs a workload with clk_dsp on clk_b, which the
testbench does not have.

func_b was measured later with the same check, the workload run given clk_dsp at 12.5 ns
(runs/power_func_b.rst): 231.75 mW for release 1.1 (clock network 40.51, registers 52.75,
logic 44.34, SRAM 94.15 mW), within 0.5 mW of the estimate below, which stays as it was made.

As an estimate only, every dynamic figure scaled by 9.09/12.5 (one sample a cycle, the same
toggles a cycle) gives for func_b: clock network 40.2, registers 52.5, logic 45.4, SRAM
93.2 (33.1 from Liberty and the fixed 60.0) mW, 231.3 mW in all. The fixed 5 mW a SRAM is
the specification's figure at 110 MHz and is kept as it is.

What was not measured
---------------------

- Glitch power: the sign-off activity comes from a simulation without cell delays.
- Any corner but tt at 25 C, and the shift mode. func_b was run, but on func_a's activity,
  as above (measured later, runs/power_func_b.rst).
- The SRAMs' own power beyond their Liberty view and the fixed 5 mW each, so the SRAM
  figures are estimates.
- The bound is computed on the release 1.1 layout, not measured on a gated one. No tree was
  built with the new gates: the change in wire, padding and column load, and the slew and
  insertion of a gate stage, are left to the tree trial of the gated RTL. The enable logic
  of the new gates and the hold multiplexers that gating removes are not counted; both are
  quiet, since the logic behind u_set takes 0.01 mW now.
- The load counts come from one workload run (seed 1, 1.7 frames, one set). The updater's
  writes to staged did not occur in it.

``scripts/power_groups.py`` stops with exit status 1 on a line that it cannot read or a file
that is missing. On damaged copies of the inputs of ir-1.1 it gave:

.. list-table::
   :header-rows: 1

   * - Damage
     - Message (exit status 1 in each case)
   * - instances.tsv cut in mid-line
     - ``instances_truncated.tsv:358538: unparsed line: FILLER_6_3903 sky130_fd_sc_hd``
   * - a power value in instances.tsv replaced by text
     - ``instances_altered.tsv:1000: unparsed line: FILLER_0_5229 sky130_fd_sc_hd__fill_8 nan? ...``
   * - instances.tsv cut at a line end
     - ``128974 cells of the netlist have no power, _2248_ first``
   * - activity.tcl cut before its closing loop
     - ``activity_truncated.tcl: ends before the loop that applies the activity``
   * - the netlist cut
     - ``final_truncated.v:393489: unparsed statement``
   * - no load count file
     - ``[Errno 2] No such file or directory: 'missing_loads.txt'``

Commands
--------

The input run, on the release 1.1 build (``make ir-currents`` runs the same)::

   signoff run signoff/gesso_tcc.toml -D build=build/flow --only ir --out build/flow/signoff/ir

The load counts (written to build/checks/power/loads.txt)::

   tests/power/run

Every table of the parts, units, clock network, register groups and the bound::

   python3 scripts/power_groups.py --power build/flow/signoff/ir/power/instances.tsv \
     --activity build/flow/signoff/ir/activity/activity.tcl \
     --netlist build/flow/signoff/ir/layout/final.v \
     --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
     --loads build/checks/power/loads.txt

func_b::

   signoff run signoff/gesso_tcc.toml -D build=build/flow -D power_mode=func_b --only power \
     --out build/flow/signoff/power_func_b

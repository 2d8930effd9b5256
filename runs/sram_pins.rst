SRAM input transitions
======================

The SRAM's timing view is characterised for input transitions from 0.00125 to 0.04 ns
only. Its constraint tables (setup and hold of addr0, addr1, din0, wmask0, csb0, csb1 and
web0) take the clock and the data transition at 0.00125, 0.005 and 0.04 ns, and its
clock-to-output tables take the clk0 or clk1 transition at the same three points (and the
load at 1.72, 6.89 and 27.56 fF). Every value in the constraint tables is the same
(setup 0.103 ns, hold -0.056 ns), and the read delay changes only with the load. The view
puts a limit of 0.04 ns on addr0, addr1 and wmask0 alone, which the flow's copy drops
(the Makefile's run-time views), so the sign-off command holds all these pins to the SDC's
0.5 ns instead.

Transitions were read with ``scripts/flow_sram_pins.tcl`` (``make sram-pins``) on the
final database of each build, with the parasitics that sign-off extracted for ss and ff
(``SIGNOFF_OUT``), one corner a session.

Cause
-----

On the layout of record (ct22, commit 0fb9c50) every switching SRAM input was above
0.04 ns at both corners, up to 0.37 ns at ss. The drivers are the logic's own gates,
placed where their other loads pull them, and nothing asked for more than the SDC's
0.5 ns (repair works to 0.4 ns with its 20% margin):

.. code-block:: text

   GROUP addr0  ss pins  96 outside  96 worst 0.350 ns at u_dly_d2/u_sram/u_macro/addr0[5] driver sky130_fd_sc_hd__buf_4 fanout 1 distance 203 um
   CAUSE addr0  ss driver over 50 um away  79, net shared by SRAMs   0
   GROUP addr1  ss pins  96 outside  96 worst 0.352 ns at u_dly_d2/u_sram/u_macro/addr1[2] driver sky130_fd_sc_hd__inv_2 fanout 3 distance 131 um
   CAUSE addr1  ss driver over 50 um away  74, net shared by SRAMs   4
   GROUP din0   ss pins 384 outside 312 worst 0.370 ns at u_dly_s3/u_sram/u_macro/din0[21] driver sky130_fd_sc_hd__inv_2 fanout 2 distance 86 um
   CAUSE din0   ss driver over 50 um away 251, net shared by SRAMs   0

The cause is far and weak drivers, not fanout. Most address and data pins sit on the
macro's bottom and side edges, away from the logic column, and 404 of the 512 switching
pins had their driver more than 50 um away, often an inv_1 or inv_2 that also drives
other logic. Only four read address pins and two read enables of the snapshot SRAMs share
a net with the other snapshot SRAM. Sign-off's electrical check names addr1[2] (0.352 ns)
as the worst pin, since it ranks by the view's own 0.04 ns limit, which din0 lacks. web0, wmask0, the unused din0 bits and the csb pins of the delay lines
are tied and never switch.

No driver can hold the range at ss. Into the pin's 6.89 fF and a few microns of wire, the
strongest buffers give about 0.048 ns (buf_12) to 0.052 ns (buf_8) at ss, and 0.023 to
0.025 ns at ff. The SDC can give no tighter limit on these pins alone, since the timer
takes set_max_transition only on the design, ports and clocks.

Fix
---

``flow/sram_inputs.tcl`` gives every switching input other than the clocks its own buf_8
13 um out from the pin, past the halo, right after the clock tree (sourced before global
route). The buffers and their output nets are marked do-not-touch, so the repairs at
global route neither size them down nor put hold buffers between them and the pin. While
the buffers are legalized every other cell is held, so they take the nearest free sites
(18 um at most) and nothing else moves.

Three earlier placements of the same buffers failed:

- After the design repair at placement (build sram-1): the tree's cells later pushed ten
  addr1[0] buffers up to 113 um from their pins (0.143 ns at ss, 0.063 ns at ff), and setup
  in func_a fell to +0.345 ns.
- The same, with the buffers held in place after detailed placement (sram-2): the tree
  lost its room, and sign-off failed on recovery (-0.382 ns, 667 endpoints) and on the
  clock branch slew (0.5025 ns).
- After the tree with a plain legalization (sram-3): the buffers sat within 29 um, but the
  cells they pushed aside left a net in u_fir_d2 at 0.5025 ns and one in u_est at
  0.5008 ns, over the 0.5 ns limit.

Results
-------

Worst transition of each pin group in ns, with sign-off's parasitics. Before is ct22;
after is build sram-4.

.. list-table::
   :header-rows: 1

   * - Pins
     - Switching
     - Before, ss
     - Before, ff
     - After, ss
     - After, ff
   * - clk0
     - 12
     - 0.175
     - 0.083
     - 0.166
     - 0.080
   * - clk1
     - 12
     - 0.184
     - 0.071
     - 0.192
     - 0.072
   * - csb0
     - 4
     - 0.225
     - 0.103
     - 0.066
     - 0.030
   * - csb1
     - 4
     - 0.268
     - 0.112
     - 0.067
     - 0.031
   * - addr0
     - 96
     - 0.350
     - 0.166
     - 0.069
     - 0.032
   * - addr1
     - 96
     - 0.352
     - 0.144
     - 0.077
     - 0.034
   * - din0
     - 312 of 384
     - 0.370
     - 0.162
     - 0.075
     - 0.034
   * - wmask0, web0
     - 0 (tied)
     - 0.001
     - 0.001
     - 0.001
     - 0.001

Every buffered pin is inside the range at ff and outside it at ss, where the buffers give
0.066 to 0.077 ns. The clock pins did not change.

``signoff run signoff/gesso_tcc.toml -D build=build/sram-4 --only slack,electrical``:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 340 s
           fail slew/func_a/ss_100C_1v60: 1 pins over; worst rebuffer247535/A 0.5038 ns (at most 0.5)
   PASS  slack        69 of 69 items passed, 340 s
   figures: period_ns=9.09 setup_slack_ns=0.53386 hold_slack_ns=0.096103

.. list-table::
   :header-rows: 1

   * - Figure
     - ct22
     - sram-4
   * - setup, func_a, ss (ns)
     - +0.376
     - +0.534
   * - setup, func_b, ss (ns)
     - +2.819
     - +2.626
   * - recovery, func_a, ss (ns)
     - +0.452
     - +0.903
   * - hold, ff, every mode (ns)
     - +0.0962
     - +0.0961
   * - pins over the slew limit
     - 0
     - 1 (0.5038 ns at ss)
   * - global route overflow after repair
     - 1,378
     - 1,426
   * - router violations
     - 0
     - 0

The layout up to the clock tree is the same as ct22 (a control build at four threads gave
ct22's DEF bit for bit). The one pin over the limit is not on an SRAM input net. It is the
input of an inv_6 at the end of 580 um of wire from an inv_12 across the read gap of the
west estimator column, which the timing repair at global route made. The flow's own
extraction reads 0.44 ns there, and both ct22 and sram-4 have about 100 pins above 0.42 ns
in that extraction, above the 0.4 ns that the design repair aims at. Which of them passes
0.5 ns at sign-off changes from layout to layout (sram-3 had two, in u_fir_d2 and u_est),
so this stays open as a margin of the global route repair rather than of these buffers.
The func_b setup figure is the read of u_dly_s2 (dout1 to its read register), 0.19 ns
less than on ct22 and still well met.

Not checked
-----------

- sram-4 fails electrical on one pin (above), so it is not a layout that signs off.
- Only slack and electrical were run on sram-4, not the whole sign-off (DRC, LVS,
  antennas, IR, clocks), nor ``make clocks``, the scan shift or equivalence. The buffers
  change no logic, but the routed netlist was not compared with the RTL.
- The clock pins are left to the clock tree: clk0 and clk1 stay outside the range at
  both corners.
- The flow's own extraction was not used for the table; on sram-4 it reads 0.066 to
  0.077 ns at ss and 0.031 to 0.036 ns at ff for the buffered pins.
- Hold into the SRAMs gains the buffer delay and was not looked at on its own; the worst
  hold is a ring port path in both builds.

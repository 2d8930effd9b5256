Placement after the first timing fixes in the RTL
=================================================

Three changes to the RTL landed after the slices were held: the filter bank select and the
CORDIC operands were taken out of the multiply stages and the CORDIC was pipelined
(8361600), apply is registered beside each delay line (30e2c06), and the ring request is
captured in clk_dsp before it is decoded (8861830). We synthesized the RTL of commit
8f8c155 and placed it with the slices held as in the slice run record.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Synthesis worst slack (ns)
   * - ade0dda
     - 80,709
     - 12,562
     - 3,102,065
     - -1.94
   * - 8f8c155
     - 80,261
     - 12,645
     - 3,095,693
     - -2.02

Synthesis slack uses ideal clocks and fan-out wires. Its worst path is now inside a filter,
from the active tap register into the second multiply stage.

Placement, global route and timing
----------------------------------

Setup is at ss with ideal clocks and placement parasitics, hold at ff (``make timing``).
The global route (``make groute``) uses met1 to met4 with adjustments of 0.45, 0.35, 0.1
and 0.1, set in ``flow/route_layers.tcl``, the hook that the flow's global route sources.
The soft blockages over the SRAM read gaps and side channels are those of the floorplan.

.. list-table::
   :header-rows: 1

   * - RTL
     - Utilization after repair
     - WNS func_a / func_b / shift (ns)
     - TNS func_a (ns)
     - Hold (ns)
     - Overflow
     - Die above 100%
   * - ade0dda
     - 57%
     - -4.23 / -3.72 / -3.72
     - -1,097.8
     - 0.078
     - 26,456
     - 2.7%
   * - 8f8c155
     - 57%
     - -2.82 / +0.60 / +2.46
     - -815.5
     - 0.084
     - 19,661
     - 2.1%

The ring crossing into u_set is met in every mode, and so are func_b and shift. From the
reports::

    [INFO GRT-0096] Final congestion report:
    met1            629984        290467           46.11%             9 /  0 / 12758
    Total          2623641       1152250           43.92%            11 /  8 / 19661
    [INFO GRT-9011] Tightest area (2911.8, 579.6) (2939.4, 607.2) um: 134% of what
    detailed routing can fill; 2.1% of the die is above 100%.

Congestion at the SRAMs
-----------------------

Overflowing gcell edges by the area that holds them:

.. list-table::
   :header-rows: 1

   * - Area
     - ade0dda
     - 8f8c155
   * - read gaps between the macros of a column
     - 2,789
     - 2,230
   * - west side channels
     - 270
     - 628
   * - east side channels
     - 382
     - 1,061
   * - strips south of the columns
     - 50
     - 965
   * - strips north of the columns
     - 193
     - 944
   * - logic between the columns
     - 2,243
     - 2,102

The tightest spots lie at the read gaps of the two estimator columns. Across each pickup
column only the strips and the read gap (about 400 um of height) carry the horizontal
wires between the slices, on met1 and met3. We counted 651 nets across the pickup 1 column
in the first slice run: the readback of u_fir_d0's active taps (85), u_ring's request and
frame (73), the tap write bus (32), the readback word (30), u_fir_d0's output (58) and
the delay line outputs of pickup 0 (about 100).

Worst path classes in func_a
----------------------------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Worst slack (ns)
     - Cause
   * - u_dly_dK read select (sram_open)
     - u_fir_dK first multiply stage
     - -2.82
     - the select of SRAM word or bypass, fanned out to every bit, feeds the partial
       products without a register
   * - u_fir_dK input history (past_i, past_q)
     - u_fir_dK multiply stage of tap 2
     - -1.68
     - full adder chains of the partial product
   * - u_fir_dK output
     - u_comb
     - -1.66
     - about 1.8 mm from the filters of pickups 0 and 3 to the combiner
   * - u_dly_sK output
     - u_sumw
     - -1.13
     - the same distance for the sums
   * - u_set
     - u_set
     - -0.94
     - readback select into ack_rdata

Repair buffers take 2 to 4 ns in each class. Timing repair after the clock tree will take
back part of that, but not the logic of the first class.

Early sign-off
--------------

``signoff run signoff/gesso_tcc.toml --early`` on the placed DEF gave SIGNOFF FAIL. lock,
placement (taps of all 98,998 cells), exceptions and constrained passed. sdc failed on six
items:

- input_delay and output_delay in func_a and func_b: scan_in[0..7] and scan_out[0..7]
  have delays in the SDC ([0.5, 2] and [0, 2] ns), and no ``[[timing.port]]`` gives a
  budget for them.
- input_delay in shift: the 210 digitizer inputs (the SDC has [0.5, 3.6] ns) and the scan
  inputs, since the digitizer budget covers func_a and func_b only.
- output_delay in shift: the 25 kicker outputs ([0, 3.4] ns) and the scan outputs.

What was not checked
--------------------

No clock tree, timing repair or detailed route was run. The slack is an ideal-clock
estimate, there is no DRC count, and the early sign-off leaves slack, electrical checks
and the clock to the whole run. The SRAM has only a typical view, so every path through
it is an estimate.

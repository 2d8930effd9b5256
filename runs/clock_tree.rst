Own clock tree for clk_dsp
==========================

The first tree (a placed inverter trunk to eight taps, the tree builder below them) gave
5.70 ns of insertion and 1.21 ns of skew at ss after routing, against 4.0 and 0.6 ns. The
path to the latest sink showed where the time went (ss, no derate, 6961d81):

.. code-block:: text

   port and both multiplexers         1.05 ns
   trunk, nine clkinv_16              2.07 ns   4.7 mm from the west pin to the centre and back
   tap clkbuf_16                      0.46 ns
   builder levels, six cells          1.80 ns   leaf buf_12 with 15 loads, 0.79 ns edge

Since the limit is set by distance and by the builder's leaf levels, the new tree is built
whole by ``flow/clock_tree.tcl`` on the placed layout of the new outline (5,200 x 1,300 um):

- sinks (registers, SRAM clock pins, which count as four loads) are cut by bisection into
  compact groups; each free group gets a clkbuf_16 leaf at its centre and each gated group
  its own copy of the clock gate;
- the leaves are cut by bisection at the median into 64 groups of equal count, each with a
  tap at its centre, and every four taps share a column driver;
- above the 16 column drivers, four levels of branches start each with a clkinv_16 at the
  branch point, and two clkinv_16 carry the clock from the multiplexer to the centre of
  all leaves;
- every node sits at the centre of the leaves below it, so each sub-tree of one level
  drives the same number of leaves wherever the registers crowd.

Trials
------

Each trial built the tree on the same placement and timed it with placement parasitics at
ss (a script outside the flow, the tree settings only). Figures in ns.

.. list-table::
   :header-rows: 1

   * - Leaves (loads, span um)
     - Gate copies (loads, span um)
     - Taps / columns
     - Insertion
     - Skew
   * - clkbuf_8 (16, any)
     - 16, any
     - 64 / 8
     - 4.98
     - 1.15
   * - clkbuf_8 (16, 80)
     - 16, 80
     - 128 / 16
     - 4.55
     - 0.68
   * - clkbuf_16 (20, 120)
     - 8, 80
     - 64 / 16
     - 4.44
     - 0.82
   * - clkbuf_16 (24, 150)
     - 16, 120
     - 64 / 16
     - 4.36
     - 0.78
   * - clkbuf_16 (24, 150), chosen
     - 12, 100
     - 64 / 16
     - 4.41 (routed, ct2)
     - 0.70 (routed, ct2)

Sizing the early leaves and taps down towards the late ones did not converge in four
rounds (hundreds of cells changed each round, skew 0.71 to 1.15 ns) and raised register
clock slews to 0.34 ns at ss, so it was dropped. Gate copies with 16 loads give sdlclkp_4
edges that miss sign-off's 150 ps clock slew at tt, so they keep 12.

Result
------

The routed build ct22 of commit 0fb9c50 (``make clocks``, the flow's extraction, func_a):

.. code-block:: text

   CLOCK func_a ss clk_a    sinks 14122  insertion 3.809 ns  earliest 3.430  mean 3.667  skew 0.379 ns
   SRAM  func_a ss pins 24  3.497 to 3.738 ns
   CHECK func_a ss insertion 3.809 ns, at most 4.0: PASS
   CHECK func_a ss skew      0.379 ns, at most 0.6: PASS
   CLOCK func_a tt clk_a    sinks 14122  insertion 2.258 ns  earliest 2.021  mean 2.137  skew 0.237 ns
   SRAM  func_a tt pins 24  2.023 to 2.195 ns
   CLOCK func_a ff clk_a    sinks 14122  insertion 1.621 ns  earliest 1.414  mean 1.501  skew 0.207 ns
   SRAM  func_a ff pins 24  1.418 to 1.559 ns

In func_b insertion is 3.78 ns and in shift 3.53 ns, skew 0.38 ns in both; every mode
passes both checks. The balance made 60 swaps and 34 delay cells. The latest sink (ct22,
ss, func_a, 6_final.spef) is a gated register of the updater in the centre, behind a branch
that the balance padded: port and both multiplexers 1.03 ns, root run 0.68 ns, a clkbuf_2
in front of the branch 0.49 ns, the four branch stages 1.17 ns, the gate copy 0.42 ns. The
margins are 0.19 ns of insertion and 0.22 ns of skew.

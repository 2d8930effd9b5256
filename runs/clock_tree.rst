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

The routed build of this tree before the margin settings of bd08e79 (``make clocks``,
6_final.spef, build ct4 in runs/runs.rst):

.. code-block:: text

   CLOCK func_a ss clk_a    sinks 14122  insertion 4.485 ns  earliest 3.767  mean 4.190  skew 0.718 ns
   SRAM  func_a ss pins 24  3.932 to 4.390 ns
   CLOCK func_a tt clk_a    sinks 14122  insertion 2.658 ns  earliest 2.208  mean 2.464  skew 0.450 ns
   CLOCK func_a ff clk_a    sinks 14122  insertion 1.886 ns  earliest 1.550  mean 1.741  skew 0.336 ns
   CHECK func_a ss insertion 4.485 ns, at most 4.0: FAIL
   CHECK func_a ss skew      0.718 ns, at most 0.6: FAIL

.. list-table::
   :header-rows: 1

   * - Figure at ss, func_a
     - First tree (6961d81)
     - This tree
   * - insertion
     - 5.70
     - 4.49
   * - skew
     - 1.21
     - 0.72
   * - register clock slew at tt (sign-off)
     - 1,067 ps
     - within 150 ps
   * - setup at sign-off
     - -3.11
     - -0.22

Still open
----------

On the layout of record (ct10 in runs/route_tree.rst, 128 taps and gate copies of at
most 8 loads, which sign-off's slew limits called for) insertion is 4.33 ns and skew
0.80 ns at ss in func_a; insertion misses 4.0 ns by about 0.3 ns and skew misses 0.6 ns by
about 0.2 ns. The tree above, with 64 taps, came to 4.12 and 0.66 ns. The path
to the latest sink is now: port and multiplexers 1.07 ns, root run and branches 1.93 ns,
column 0.33 ns, tap 0.49 ns, leaf 0.44 ns. Each of the eight stages after the multiplexer
takes 0.2 to 0.5 ns at ss, and the distance from the west pin to the east end needs the
root run and the branches. What is left to try: the two multiplexer stages (0.83 ns) as
faster cells, a tap level of clkinv_16 with fewer leaves per tap, and skew tuning by wire
length rather than cell size.

Routed layout of the current RTL
================================

We ran the whole flow, from synthesis to the GDS, on commit 6961d81 (``make final THREADS=8``
in a build folder of its own), with 8 threads. It took 6 minutes 48 seconds. The clock
tree is the placed inverter trunk of the first routed run, and the read gaps are 200 um wide.

Results
-------

Slack and clock figures come from ``make clocks`` on the final database with the flow's
extracted parasitics (6_final.spef), one mode per session.

.. code-block:: text

   SLACK func_a setup ss wns -2.928 tns -475.221  hold ff wns 0.000 tns 0.000
   CLOCK func_a ss clk_a    sinks 14122  insertion 5.695 ns  earliest 4.483  mean 4.948  skew 1.212 ns
   SRAM  func_a ss pins 24  4.641 to 5.679 ns
   SLACK func_b setup ss wns -1.205 tns -1.205  hold ff wns 0.000 tns 0.000
   SLACK shift  setup ss wns 2.903 tns 0.000  hold ff wns 0.000 tns 0.000
   CLOCK shift  ss clk_scan sinks 14122  insertion 5.411 ns  earliest 4.199  mean 4.664  skew 1.212 ns

The router's log:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed run (RTL of 006bc9d)
     - This run (6961d81)
   * - Router violations
     - 630
     - 0
   * - Antenna violations after detailed route
     - 1,980 nets
     - 0
   * - Setup WNS func_a / func_b / shift (ns)
     - -6.02 / -2.61 / +0.04
     - -2.93 / -1.21 / +2.90
   * - Insertion at ss, func_a (ns)
     - 5.67
     - 5.70
   * - Skew at ss (ns)
     - 1.31
     - 1.21

Cause and next step
-------------------

The wider read gaps and the RTL timing fixes let the detailed route converge with no
violation. Setup misses in func_a and func_b are set by the clock: insertion is 1.7 ns over
its limit and skew twice its limit, so launch and capture registers see up to 1.2 ns
between them. The levels that the tree builder makes below the eight taps take about 2 ns
of the 5.7 ns. The next run builds our own leaf level under 16 taps before repairing setup
again.

Not checked: no sign-off run of any kind was made on this layout, so DRC, LVS, IR drop,
power and the corners other than ss and ff are open. The slack above uses the flow's own
extraction, not sign-off's.

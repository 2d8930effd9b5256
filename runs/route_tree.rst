Routed layouts of the frozen outline
====================================

Each build ran the whole flow (``make final THREADS=8``, about 5 minutes) on the RTL of
613f9a0 and the 5,200 x 1,300 um outline, then ``make clocks`` (the flow's extraction) and
``signoff run ... --only slack,electrical,clocks,parasitics`` (sign-off's extraction, every
mode and corner). Every build routed with 0 router violations. Slack from ``make clocks``
is setup at ss for func_a / func_b / shift and hold at ff; insertion and skew are clk_dsp's
at ss in func_a.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Setup (ns)
     - Hold (ns)
     - Insertion / skew (ns)
     - Sign-off findings
   * - ct2
     - own tree, slices held through routing
     - -1.85 / -0.13 / +2.97
     - +0.041
     - 4.41 / 0.70
     - setup -2.21 ns at SRAM read registers; ring clock root buffer with a 2.6 ns edge;
       328 nets without parasitics (scan enable buffers named like their nets)
   * - ct4
     - regions end at placement, read registers at their pins, net names
     - -0.20 / +2.56 / +2.97
     - +0.106
     - 4.49 / 0.72
     - setup -0.22 ns on 9 endpoints, recovery -0.15 ns on 7; 21 pins over the 0.5 ns
       slew limit (0.56); scan_in[5] without a port buffer
   * - ct5
     - repair 0.3 ns beyond zero, slews 20% inside the limit
     - +0.05 / +2.53 / +2.97
     - +0.107
     - 4.35 / 0.68
     - slack met everywhere; 22 clock pins over the slew limit (0.54, the branches into the
       second level); 7 ports without a buffer
   * - ct7
     - port buffers after placement, plain-width clock wires with double spacing
     - +0.26 / +2.91 / +2.97
     - +0.100
     - 4.12 / 0.66
     - slack met everywhere; 20 leaf inputs over the slew limit (0.526)
   * - ct7, 128 taps
     - taps at depth 7, eight taps a column driver
     - +0.39 / +2.92 / +2.97
     - +0.101
     - 4.21 / 0.64
     - 108 tap inputs over the slew limit (0.76)
   * - ct7, larger leaves
     - 32 loads within 200 um a leaf
     - +0.06 / +2.94 / +2.97
     - +0.100
     - 4.13 / 0.76
     - not judged
   * - ct8
     - a tap group wider than 600 um split between two taps
     - +0.29 / +2.93 / +2.97
     - +0.100
     - 4.23 / 0.75
     - 56 tap inputs over the slew limit (0.61), the column drivers now driving five or six
       taps
   * - ct9
     - gate copies of at most 8 loads within 70 um
     - +0.01 / +2.63 / +2.97
     - +0.102
     - 4.23 / 0.81
     - register clock slew at tt within 150 ps (189 ps on ct7, at the estimator's read
       registers behind gate copies of 12 loads); 127 leaf inputs over the slew limit (0.55)
   * - ct10
     - 128 taps, four to each of 32 column drivers, five branch levels
     - +0.31 / +2.89 / +2.97
     - +0.101
     - 4.33 / 0.80
     - slack, clocks and electrical checks pass in every mode and corner
   * - ct12
     - ct10's tree, every sub-tree padded up to the latest sink (placement parasitics)
     - not recorded
     - not recorded
     - 4.45 / 0.56
     - not judged
   * - ct13
     - 64 columns of two taps, branch stages of 1, 2, 2, 1 bisection steps, leaves of 20
       loads, padding within a 0.40 ns window
     - +0.34 / +2.87 / +2.97
     - +0.100
     - 4.14 / 0.57
     - not judged; the latest sink sat behind a tap that the balance had weakened to
       clkinv_8 (4.00 ns without that branch)
   * - ct14
     - no taps: 256 columns driving clkinv_8 leaves, four stages of four children, gate
       copies beside the columns, branches padded only by delay cells in front
     - +0.23 / +2.53 / +2.97
     - +0.102
     - 3.89 / 0.52
     - not judged
   * - ct16
     - ct14's settings in flow/config.mk, built from an empty folder (commit 75f82dc)
     - +0.23 / +2.53 / +2.97
     - +0.102
     - 3.89 / 0.52
     - slack, clocks and crossings pass; electrical fails: 9 branch inputs at 0.57 ns at ss
       against 0.5, the four inverters at each quarter point 1.5 mm from the centre
   * - ct17
     - ct16 with twice the wire width on the branch nets
     - not recorded
     - not recorded
     - 4.23 / 0.58
     - not judged
   * - ct18
     - branch stages of 4, 2, 4 and 8 children
     - +0.38 / +2.93 / +2.97
     - +0.101
     - 3.81 / 0.38
     - slack, electrical, clocks and parasitics pass in every mode and corner
   * - ct19
     - stages of 4, 2, 8 and 4 children, twice the wire width
     - not recorded
     - not recorded
     - 4.20 / 0.47
     - not judged
   * - ct20, ct21
     - ct18 with clkinv_8 or clkinv_4 in the last branch stage
     - not recorded
     - not recorded
     - 3.86 / 0.51, 4.17 / 0.67
     - not judged
   * - ct22
     - ct18's settings in flow/config.mk, built from an empty folder (commit 0fb9c50)
     - +0.38 / +2.93 / +2.97
     - +0.101
     - 3.81 / 0.38
     - see runs/signoff_whole.rst
ct22 is the layout of record (commit 0fb9c50); its final netlist and parasitics are the
same files as ct18's. ct11 rebuilt ct10 on a new machine with the same figures, and ct12
to ct21 started from an earlier build's placement with the settings on make's command line
(ct13 to ct21 at 5 or 6 threads); ct14's final netlist is the same file as ct16's. ct10 was the layout of record
before (commit 9c0a103). The two trials from ct7 and ct10 were made
with the settings on make's command line, and ct8's split was taken out again. The causes behind the steps:

- ct2 kept the slice regions through the tree and routing. Every buffer that repair added
  later belonged to no slice and was pushed to the west edge of the centre slice
  (x = 1,685 um): the ring clock's root buffer, and the buffers on the SRAM output nets,
  whose read registers placement had put on the far side of their macro.
- ct4's remaining misses were within the 0.2 ns by which the flow's extraction and the 5%
  derates differ from sign-off, so repair aims 0.3 ns beyond zero from ct5 on.
- Buffers from repair had covered most ports by chance. From ct7 every port gets one at
  the clock tree step, and the scan inputs at the stitch.
- The branch nets reached 0.54 ns at twice the wire width; at the plain width insertion
  also fell by 0.23 ns.
- Sign-off holds register clock pins to 150 ps at tt. The clock gate copies, sdlclkp_4,
  are the weakest leaves, so they take fewer loads than the buffers; the extra leaves then
  load the taps, which needs 128 of them and one more branch level. That costs 0.2 ns of
  insertion and 0.14 ns of skew against ct7, which missed both targets anyway.

Not run on these builds: DRC, LVS, power, IR drop, gate-level simulation and equivalence,
which the whole sign-off run covers on the chosen layout.

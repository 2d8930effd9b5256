Holding the units to their slices at placement
==============================================

The first placement of the 5,000 x 1,250 um outline ignored the slices. Each pickup's
filter was pulled towards the centre by its tap, readback and output wires (u_fir_d3 at a
mean x of 1,356 um against its slice at 4,145 to 4,875 um), and u_ring sat in the middle of
the die. All runs below place the netlist of commit ade0dda (80,709 cells) at 56% with the
same floorplan, and differ only in how the slices are held.

Cause
-----

We now put each pickup's units (u_cap_pK, u_dly_dK, u_dly_sK, u_fir_dK), the west strip's
units (u_ring, u_ring_regs, u_rst_dsp, u_rst_node, u_rst_set, u_sel_sync and both clock
multiplexers) and u_cap_mon into inclusive regions that span their slice over the full core
height (``flow/slices.tcl``). The centre units stay free. The regions hold their members,
but two things about the placers were not as expected:

- Global and detailed placement both keep every cell that is not a member out of a region,
  whatever the region's type. After detailed placement no free cell stood in a pickup
  slice (0 of 58,637).
- Repair puts each new buffer into the region of the cell that it is inserted after. In the
  first run 7,772 repair buffers on wires leaving a pickup slice were pulled back into it by
  legalization (largest move 1,720 um), so the wires became unbuffered and the legalized
  wire length grew from 6.4 to 8.9 m.

Port buffers were pushed out of the pickup slices as well. 40 digitizer nets of pickup 0
ran past the pickup 1 column to a buffer in the centre and back.

Fix
---

- ``flow/slices.tcl`` runs before the first global placement and again before detailed
  placement. The units are members of their own slice, and every other placed cell (repair,
  tree and scan enable buffers) becomes a member of the slice that it stands in, so
  legalization leaves it where repair put it.
- ``DONT_BUFFER_PORTS = 1``, since every port has its register at the pin.

Legalization then moves cells 1.3 um on average (220 um at most, buffers that stood on a
macro), and the wire length does not change.

From the reports::

    first run    [INFO RSZ-0038] Inserted 18544 buffers in 11382 nets.
                 max displacement 1719.9 u, legalized HPWL 9107949.4 u
                 Total 2622611 1497976 57.12%   26 / 15 / 146316
                 [INFO GRT-9011] ... 637% of what detailed routing can fill; 21.1% of the die is above 100%.
    fixed run    max displacement 220.1 u, delta HPWL 0 %
                 Total 2622707 1159228 44.20%   15 / 8 / 26456
                 [INFO GRT-9011] ... 204% of what detailed routing can fill; 2.7% of the die is above 100%.

Results
-------

Setup is at ss with ideal clocks and placement parasitics, hold at ff. Overflow is the
global router's total after its extra rounds, with the layer adjustments of
``flow/route_layers.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS func_a (ns)
     - WNS func_b, shift (ns)
     - TNS func_a (ns)
     - Hold (ns)
     - Overflow
     - u_fir_d3 mean x (um)
   * - slices ignored
     - -3.70
     - -1.64
     - -475.5
     - 0.166
     - not run
     - 1,356
   * - regions, buffers in their driver's region
     - -9.17
     - -5.79
     - -14,454
     - 0.119
     - 146,316
     - 4,363
   * - buffers taken out of the regions
     - -42.50
     - -39.09, -17.52
     - -32,702
     - 0.078
     - 1,077,102
     - in slice
   * - buffers join the slice they stand in
     - -4.23
     - -3.72
     - -1,097.8
     - 0.078
     - 26,456
     - in slice

In the last run every held unit lies wholly in its slice, and the slice densities are 8%
(west strip), 29% (each pickup), 43% (centre) and 4% (east strip) after repair.

Remaining paths
---------------

With ideal clocks the failing paths in func_a are the filter outputs into u_comb (-4.23 ns),
the ring request address (u_ring/req_addr) decoded into u_set/ack_rdata (-3.72 ns, also in func_b and shift),
u_set into the far delay lines' apply and delay registers (-2.5 ns), and the delay line
read select into the first multiply stage of its filter (-2.46 ns). In every class the
repair buffers of ``repair_design`` take 3 to 7 ns; timing repair has not run yet.

What was not checked
--------------------

No clock tree, timing repair or detailed route was run, so the slack is an ideal-clock
estimate and there is no DRC count. The placement without slices was not routed globally.
The buffers that the clock tree step and later repairs add are placed by the same hook only
if those stages source ``flow/slices.tcl`` before their legalization, which is not set up
yet.

Floorplan
=========

gesso_tcc is laid out along its data flow, west to east, as one flat level. The clocks,
resets, ring and scan enter at the west edge, the plates of each pickup enter at the south
edge under that pickup's slice, and the kicker leaves at the north edge in the middle of
the length. Each pickup slice holds one column of two delay SRAMs with the pickup's logic
beside it, and the centre slice holds the four estimator SRAMs with the estimator, updater,
sum filter and combiner between them.

The numbers below come from the synthesis of the complete RTL (80,709 cells, 12,562
registers) and from the placement made from it.

Outline
-------

The outline was fixed at RTL freeze (RTL of 613f9a0) from the placement of that RTL: cells,
taps and SRAMs take 56% of the core after placement and setup repair.

.. list-table::
   :header-rows: 1

   * - Part at placement
     - Area (um2)
   * - cells, with scan, repair and port buffers
     - 1,240,551
   * - taps
     - 57,166
   * - SRAMs, 12 macros of 479.78 x 397.5 um
     - 2,288,551
   * - total
     - 3,586,268

At 56% that needs a core of 6.40 mm2. The outline is 4:1 with 25 um between die and core
on every side:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 5,200 x 1,300 um (6.76 mm2, within the 7 mm2 limit)
   * - core, after snapping to rows
     - (25.3, 27.2) to (5,175.0, 1,273.0) um, 6.42 mm2
   * - utilization at placement
     - 55.9% at the freeze, 56.1% with the port and scan input buffers of db72eb8
       (``scripts/check_floorplan.py`` on the placed DEF)

The first outline (5,000 x 1,250 um) was sized from the synthesized area with estimates for
scan, taps and repair, and came out at 61% once placed. The clock tree and hold repair come
on top of the 56%.

Slices
------

The slice widths follow the cell area of the units in each slice, with the SRAM columns
set first. The widths below are those of the frozen outline; the cell areas and densities
were taken on the first outline, 200 um shorter, whose extra width went 25 um to each
pickup slice and 100 um to the centre.

.. list-table::
   :header-rows: 1

   * - Slice
     - x (um)
     - Units
     - Cell area (um2)
     - Density of free rows
   * - west strip
     - 25 to 175
     - u_ring, u_ring_regs, both clock multiplexers, reset synchronizers, u_sel_sync
     - 8,556
     - 5%
   * - pickup 0
     - 175 to 930
     - u_cap_p0, u_dly_d0, u_dly_s0, u_fir_d0
     - 98,859
     - 22%
   * - pickup 1
     - 930 to 1,685
     - the same for pickup 1
     - 98,771
     - 22%
   * - centre
     - 1,685 to 3,565
     - u_est, u_upd, u_fir_s, u_comb, u_set, the estimator and updater clock gates, u_sumw
     - 402,553
     - 32%
   * - pickup 2
     - 3,565 to 4,320
     - the same for pickup 2, mirrored
     - 98,826
     - 22%
   * - pickup 3
     - 4,320 to 5,075
     - the same for pickup 3, mirrored
     - 98,788
     - 22%
   * - east strip
     - 5,075 to 5,175
     - u_cap_mon
     - 2,252
     - 2%

The density counts the synthesized area with 10% for scan, over the rows left beside the
macros, channels and halos. Every slice stays well under 60%, so the clock tree and repair
have room. The widths are set in ``flow/config.mk`` (``FLOOR_SLICES``).

SRAM columns
------------

Each column stacks two macros with a gap of at least 60 um. The lower macro faces its
write port (din0, wmask0, clk0) south and the upper one, mirrored in y, faces its write
port north, so both read ports (dout1) face the gap. Columns on the west side of their
slice (pickups 0 and 1, and the first estimator column) keep the read address pins towards
the logic east of them. Columns on the east side (pickups 2 and 3, and the second
estimator column) are also mirrored in x, so that those pins face west.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Lower macro, y = 155.3 um
     - Upper macro, y = 755.6 um
   * - pickup 0
     - 205.0
     - u_dly_s0/u_sram/u_macro, R0
     - u_dly_d0/u_sram/u_macro, MX
   * - pickup 1
     - 960.0
     - u_dly_s1/u_sram/u_macro, R0
     - u_dly_d1/u_sram/u_macro, MX
   * - estimator, west
     - 1,715.0
     - u_est/u_snap0/u_macro, R0
     - u_est/u_snap1/u_macro, MX
   * - estimator, east
     - 3,055.22
     - u_est/u_acc_re/u_macro, MY
     - u_est/u_acc_im/u_macro, R180
   * - pickup 2
     - 3,810.22
     - u_dly_s2/u_sram/u_macro, MY
     - u_dly_d2/u_sram/u_macro, R180
   * - pickup 3
     - 4,565.22
     - u_dly_s3/u_sram/u_macro, MY
     - u_dly_d3/u_sram/u_macro, R180

The column is centred in the core height. The lower top edge is then moved to the nearest
point 0.8 um above a multiple of 6.9 um (552.8 um), where SRAM columns were seen to route,
and the upper top edge to the next such point that keeps the gap at 200 um or more
(1,153.1 um). The gap is 202.8 um. All positions lie on the 5 nm manufacturing grid.

The macros block met1 to met3, so the wires between the slices cross a column only in its
read gap and in the strips, and the horizontal ones only on met1 and met3. With a gap of
64.8 um the read gaps and their mouths overflowed in global route, and at 133.8 um the
gap of the west estimator column still did, since every wire from the centre to pickups 0
and 1 and to the ring passes it. At 202.8 um the overflow fell from 19,661 to 2,233 on the
same netlist (see the read gap run record).

Rows are cut 10 um around every macro (the halo). Soft placement blockages cover the read
gap and a channel of 30 um on each side of every column, so that the placer leaves them to
control wiring and to repair buffers. The strips south and north of the columns (about
100 um each) hold full rows, so no row shorter than 14 um is left beside a macro; the
macros are not flush with the core edge because their write ports must face these strips.

SRAM pin map
------------

Control pins do not follow the data pins, which is why both side channels stay clear.

.. list-table::
   :header-rows: 1

   * - Edge of the macro (R0)
     - Pins
     - Layer
   * - bottom (south in R0)
     - din0[31:0], wmask0[3:0], addr0[0], clk0, addr1[7:4], dout0 (unused)
     - met4
   * - top
     - dout1[31:0], addr1[0], clk1
     - met4
   * - left
     - addr0[7:1], csb0, web0
     - met3
   * - right
     - addr1[3:1], csb1
     - met3
   * - supply
     - vccd1 and vssd1 rings, upright bars on met4 at both sides
     - met3, met4

SRAM inputs
-----------

The SRAM's timing view is characterised for input transitions from 0.00125 to 0.04 ns, on
the address, data and control pins and on both clocks. Every switching input other than
the clocks (addr0, addr1, the written din0 bits, and csb0 and csb1 of the estimator SRAMs)
is driven by a buf_8 of its own, 13 um out from the pin past the halo. The buffers are
added after the clock tree, before global route (``flow/sram_inputs.tcl``), and are legalized
alone while every other cell is held. Repairs leave them and their output nets alone.
web0, wmask0, the unused din0 bits and the csb pins of the delay lines are tied.

We measure the worst transition of each pin group with ``make sram-pins``. On the first
routed layout with these buffers (build sram-4) the inputs stay within the range at ff
(at most 0.034 ns) but not at ss (0.066 to 0.077 ns), where no cell of the library drives
the pin below about 0.048 ns. clk0 and clk1 are driven by the clock tree and stay outside
the range at both corners (up to 0.19 ns at ss and 0.08 ns at ff).

Since the clock transition is outside the range at both corners, every SRAM setup, hold
and read delay is extrapolated beyond what the view was characterised for, at ss and at
ff, and is an estimate (on top of the view being typical only). The view's setup and hold
tables have one value throughout, so the timer keeps those values there. The sign-off
command holds these pins to the SDC's 0.5 ns (run record SRAM input transitions).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - south
     - dig_p0_*, dig_p1_*, dig_p2_*, dig_p3_*, dig_m_* (210)
     - each pickup spread evenly under its own slice, the monitor under the east strip;
       within a pickup a_i, a_q, a_valid, b_i, b_q, b_valid, west to east; met2
   * - north
     - kick_i, kick_q, kick_valid (25)
     - 10 um apart, centred on x = 2,500 um; met2
   * - west
     - scan_in and scan_out by chain, scan_mode, scan_en, ring_in_*, rst_ring_n, clk_ring,
       clk_scan, clk_a, clk_b, rst_n, ring_out_* (42)
     - 8 um apart, south to north in that order, centred on the core's mid-height so that
       the clocks arrive beside the clock multiplexers; met3

Power grid
----------

The grid has met1 rails along the rows, met4 straps upright (1.6 um wide, 27.14 um pitch)
and met5 straps level (4.8 um wide, 27.2 um pitch, so 8.8 um apart). The met5 straps are
the block's supply pins, and they pass over the macros and drop onto the upright met4 bars
of each SRAM's ring. Signals route on met1 to met4.

met5 is the kit's top metal, so the chip can feed the straps only at their ends. The width
of 4.8 um holds the drop from the ends to mid-length, and it leaves room for three via4
cuts at every junction with met4, which keeps each cut within its average current limit.
runs/grid_eco.rst gives the figures of that feed for 1.6 um straps with single cuts and for
this grid, which release 1.1 drew by an ECO on the routed layout. Where the lower end of a
VDD ring bar of the upper row lies under a strap (12 junctions), the overlap takes two cuts.

via4 is blocked in the halos above and below each SRAM. The core's met4 straps end 0.32 um
inside a halo, and the grid joins a strap end that a met5 strap covers by stretching it
across the met5 strap. Without the blockage, the VSS strap at y = 748.0 um, whose lower
edge lies on the halo of the upper row, would pull 87 met4 straps 5 um into that halo.
runs/grid_script.rst compares this grid with that of release 1.1.

Scan
----

Every flip-flop but the eight clock multiplexer enables is swapped for the scan flip-flop
of the same kind and size right after the floorplan, under the same name. The chains are
stitched after a first global placement:

- chain 7 holds the 200 clk_ring flip-flops, and chains 0 to 6 the others, which run on
  clk_dsp;
- the clk_dsp flip-flops are split by height into seven bands of equal count, chain 0 at
  the south;
- a chain runs east through the upper half of its band and back west through the lower
  half, so that both its ends lie near the west edge;
- a chain never ends on a flip-flop whose output feeds only the D input of another one
  (the first stage of a synchronizer), nor on one that drives a port.

The stitch step writes the order of every chain, from scan_in to scan_out, to
``scan_chains.tsv`` in the results folder. The shift simulation of the final netlist
(``make scan-shift``) takes the chain lengths and the order from that record only.

scan_en gets a tree of its own after global placement: one buf_8 for each 400 um of length
and one buf_4 for each group of 32 loads, which repair then sizes.

Placement
---------

Placement is timing driven, at a target density of 0.55, but keeps none of the buffers that
its trial repairs insert. After the design repair, one setup repair runs with the layout
constraints (``flow/place_repair.tcl``), before detailed placement. It prices one point of
the period at ten points of area, since the core has room, and closes the ends within
reach even where the worst one stays missed (the tool's settings are in ``tools/``). Hold
waits for the clock tree.

Each pickup's units (u_cap_pK, u_dly_dK, u_dly_sK, u_fir_dK), the west strip's units
(u_ring, u_ring_regs, u_rst_dsp, u_rst_node, u_rst_set, u_sel_sync and both clock
multiplexers) and u_cap_mon are held in their slices by inclusive regions that span the
slice over the full core height (``flow/slices.tcl``). The members are found by the unit
part of their names. The centre units are not held, except the weight register and the two
multipliers of each pickup in u_sumw (``u_sumw/g_pickup[K]``), which are held in the slice
of pickup K beside the delay line that feeds them.

The placers keep every cell that is not a member out of a region, and repair puts each new
buffer into the region of the cell that drives it. So before every legalization of the
placement each placed cell outside the held units becomes a member of the slice that it
stands in, and legalization leaves repair buffers where repair put them. Ports get no
buffer of their own from the flow, because a port buffer joins no slice and was pushed out
of its pickup slice. The scan inputs get one each at the stitch.

The regions end with placement (``flow/legalize.tcl``, at the start of the clock tree and
of the global route). Later stages found no slice to join for their new cells: the ring
clock's root buffer and the buffers on the SRAM output nets were pushed out of every slice
to the west edge of the centre, up to 1.5 mm from their nets (runs/signoff_first.rst).

Before detailed placement, each SRAM read register and the gates between it and its dout1
pin move into the read gap in front of that pin (``flow/sram_read.tcl``), since the word
has half a cycle from the falling edge to the register. Placement had put them on the far
side of their macro, 400 um of wire away.

After placement and setup repair (commit 613f9a0) every held unit lies in its slice:

.. list-table::
   :header-rows: 1

   * - Slice
     - Row area (um2)
     - Cell area (um2)
     - Density
   * - west strip
     - 179,520
     - 16,802
     - 9%
   * - pickup 0
     - 453,021
     - 177,491
     - 39%
   * - pickup 1
     - 453,021
     - 184,228
     - 41%
   * - centre
     - 1,289,017
     - 557,536
     - 43%
   * - pickup 2
     - 453,021
     - 179,945
     - 40%
   * - pickup 3
     - 453,021
     - 175,694
     - 39%
   * - east strip
     - 119,201
     - 6,021
     - 5%

The cell area counts taps and repair buffers. ``make slices`` gives these figures and the
mean place of each unit.

Clock tree
----------

clk_dsp is built whole by ``flow/clock_tree.tcl`` before the flow's clock tree step, which
then builds only the ring clock's tree. Both clock multiplexers and their enables stand
beside the clock pins at mid-height on the west edge.

- Leaves: the free sinks are cut by bisection into compact groups of at most 20 loads
  within 150 um (half-perimeter), each driven by a clkinv_8 at its centre. An SRAM clock
  pin counts as four loads. Each clock gate is copied for every group of at most 8 of its
  own sinks within 70 um.
- Columns: the leaves and gate copies are cut at the median into 256 groups of equal
  count, each with a column driver (clkinv_16) at its centre, which drives the leaves of its
  group directly. A clock gate does not invert, so the gate copies hang on the net into
  their column, beside the column driver.
- Branches: four stages above the column drivers, of 4, 2, 4 and 8 children, each child
  starting with a clkinv_16 at its branch point, which stands at the centre of the box
  around its children's points; two clkinv_16 carry the clock from the multiplexer along
  mid-height to the centre.
- Balance (``flow/clock_balance.tcl``): early sub-trees get a slower sink driver or a delay
  cell (clkbuf_2, clkdlybuf4s*) in front of their head until every sink is within 0.6 ns of
  the latest at ss with the placement parasitics, while no padded sub-tree comes within
  0.1 ns of the latest. The placement parasitics misjudge the ends of the die against the
  centre by up to 0.28 ns, so this pass only takes out gross steps.
- After repair, every leaf and gate copy goes back to the centre of its sinks, since repair
  moves registers by up to 110 um along the SRAMs' output pins.
- Routed balance (``flow/clock_eco.tcl``, after detailed routing): the layout is extracted,
  the leaves that hold the latest sinks try faster masters, and the same search pads early
  sub-trees to within 0.3 ns of the latest (guard 0.03 ns), against the extraction. The
  changes are legalised alone and their nets routed again, in two rounds.
- Every port that switches gets a buf_4 beside its pin at this step (``flow/port_buffers.tcl``),
  and the scan inputs get theirs at the stitch.
- The nets above the leaves are routed at twice the spacing on met3 and met4, at the plain
  width, since their stages are set by capacitance.

From the multiplexer a free register sees eight stages: two root inverters, four branch
stages, a column driver and a leaf. A gated register sees seven: the same root and branch
stages, then its gate copy; the balance steps pad the copies where they would come early.
runs/clock_tree.rst gives the trials of the tree, runs/route_tree.rst and
runs/clock_routed.rst the routed builds, and the README the figures of the layout of record.

Global route
------------

Signals route on met1 to met4. The placer works with the platform's adjustment of 0.2 on
every layer, and the global route keeps back 0.45 of met1, 0.35 of met2 and 0.1 of met3
and met4 for the detailed router (``flow/route_layers.tcl``, sourced before the flow's
global route). ``make groute`` routes the placed layout and sorts the overflow by area:
the read gaps, the side channels, the strips and the logic between the columns.

Across each column only the two strips and the read gap, about 400 um of height, carry
the horizontal wires between slices, and they carry them on met1 and met3 alone. The
wires of pickup 0 cross the pickup 1 column, those of pickup 3 the pickup 2 column, and
all wires from the centre to the west pass the west estimator column. With the gap at
202.8 um the global route of commit 613f9a0 overflows by 3,482, most of it in the centre
logic at the east mouth of that column's gap and in the strips north of the columns.

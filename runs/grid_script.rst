Supply grid built at the floorplan
==================================

Release 1.1 widened the met5 straps and added via4 cuts by an ECO on the routed database
(runs/grid_eco.rst). The next revision is a new layout, so the grid script
(``flow/pdn.tcl``) now draws that grid at the floorplan, and the ECO stage
(``flow/grid_eco.tcl``, ``make grid-eco``, database ``7_grid_eco``) has left the flow. It
stays in the history of release 1.1, whose record and pictures are unchanged.

Change
------

The met5 straps are 4.8 um wide with the offset and pitch of before (13.6 um and 27.2 um),
so they keep the centre lines of release 1.1. The kit's via rule fits three 0.8 um cuts at
1.6 um pitch into a 1.6 x 4.8 um junction, so the met4 to met5 connections needed no
options of their own.

Widening the straps alone gave 87 VSS junctions more than the ECO. The core's met4 straps
end 0.32 um inside an SRAM halo, and the VSS strap at y = 748.0 um now has its lower edge on
the halo of the upper row (745.6 um), so it covered those ends. The grid then stretched each
of the 87 met4 straps from 745.52 to 750.40 um, 5 um into the halo under the read ports of
the upper row, and joined it to the strap. A wider halo for the grid did not help:

- The grid generator refuses a halo that reaches the row below the upper row, which allows
  10.32 um at most on that side.
- At 10.32 um the strap ends lie exactly on the lower edge of the met5 strap, and the grid
  generator still stretched them.

The script therefore blocks via4 in the halos above and below every SRAM (24 blockages).
The strap ends stay where they were, and no junction is made there. Signals route on met1
to met4, so the router never uses via4 and the blockages cost it nothing.

Comparison with release 1.1
---------------------------

Run grid: ``make floorplan THREADS=4`` at commit fd77e59 in a build folder of its own, with
the synthesized netlist of the release flow's build (the RTL is unchanged), and the DEF of
``2_floorplan.odb`` written as the place stage writes its own. ``scripts/grid_compare.py``
compares the special nets VDD and VSS with the release flow's build: met5 straps, supply
pin shapes and via4 cuts with ``7_grid_eco.def``, the ECO's DEF, and every supply wire and
via from met1 to met4 with ``6_final.def``, from which the ECO started. It matches each via4
cut to its junction, the met4 strap or SRAM ring bar below and the met5 strap above, so
that vias placed differently in one junction still compare. It fails on any difference,
except a junction with more cuts than the reference whose every cut keeps the technology
LEF's via4 rules, which it lists. It also fails when the met4 or met5 of a via4 leaves the
strap or ring bar under it::

    python3 scripts/grid_compare.py --def FLOOR/2_floorplan.def --reference RELEASE/7_grid_eco.def \
      --lower RELEASE/6_final.def --tech-lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
      --macro-lef build/flow/runtime/sky130_sram_1kbyte_1rw1r_32x256_8.lef

.. code-block:: text

   SAME  SRAM places
   VDD   45 met5 straps, 45 pin shapes
   SAME  VDD met5 straps
   SAME  VDD pin shapes
   SAME  VDD wires on met1 to met4
   SAME  VDD vias from met1 to met4
   OK    VDD via4 metal inside the straps and ring bars
   OK    VDD via4 cuts each under one strap and over one met4 shape
   VDD   junctions by cuts: 2: 12, 3: 5553 (reference 1: 12, 3: 5553)
   SAME  VDD junctions
   NOTE  VDD junction at met4 (209.760, 760.360, 211.500, 1148.340) under met5 y = 761.600: 2 cuts, reference 1, least enclosure 0.470 um below and 0.620 um above
   (11 more NOTE lines, one for each VDD bar of the upper row)
   OK    VDD 12 junctions with other cuts than the reference, against the via4 rules (cut 0.8 um, spacing 0.8 um, enclosure 0.19 um below and 0.31 um above)
   VSS   46 met5 straps, 46 pin shapes
   SAME  VSS met5 straps
   SAME  VSS pin shapes
   SAME  VSS wires on met1 to met4
   SAME  VSS vias from met1 to met4
   OK    VSS via4 metal inside the straps and ring bars
   OK    VSS via4 cuts each under one strap and over one met4 shape
   VSS   junctions by cuts: 3: 5492 (reference 3: 5492)
   SAME  VSS junctions
   OK    VSS 0 junctions with other cuts than the reference, against the via4 rules (cut 0.8 um, spacing 0.8 um, enclosure 0.19 um below and 0.31 um above)
   PASS grid

The one difference lies at the lower ends of the 12 VDD ring bars of the upper row, which
start at y = 760.36 um under the strap at 761.6 um (759.2 to 764.0 um). The ECO kept its one
cut on the strap's centre line, where the bar's end leaves room for no second one. The grid
centres its via on the overlap of bar and strap instead (760.36 to 764.0 um), which holds two
cuts at y = 760.98 to 761.78 and 762.58 to 763.38 um. Against the via4 rules of the
technology LEF (cut 0.8 um, spacing 0.8 um, enclosure 0.19 um by met4 and 0.31 um by met5):
the two cuts are 0.8 um apart, met4 encloses them by 0.47 um at the sides and 0.62 um at the
bar's end, and met5 by 0.62 um at the strap's edge. The via's met4 (1.74 x 3.64 um) lies
inside the bar, and no cut of VSS is within 10 um. The extra cut only lowers the
resistance of these junctions.

The same comparison on a DEF with one VSS junction given the two-cut via and one VDD strap
drawn 1.6 um wide fails, as it must:

.. code-block:: text

   DIFF  VDD met5 straps: 1 only in the new grid, 1 only in the reference
   FAIL  VDD via4 metal inside the straps and ring bars
   FAIL  VDD via4 cuts each under one strap and over one met4 shape
   DIFF  VDD junctions: 189 only in the new grid, 189 only in the reference
   FAIL  VSS via4 metal inside the straps and ring bars
   FAIL  VSS 1 junctions with other cuts than the reference, against the via4 rules (...)
           (1015.110, 565.520, 1016.710, 745.520): 2 cuts, reference 3
   FAIL grid

Routed layout
-------------

``make final THREADS=4`` then took the same build to the GDS in 21 minutes. The comparison
of its ``6_final.def`` gives the same lines as at the floorplan (PASS), so routing left the
grid as drawn. The global router found the same met2 to met4 resources as in the release
flow's build (met4 486,350 after derating), so the via4 blockages take no routing capacity,
and the detailed router ended with no violation.

The layout is not that of release 1.1. Its placement already differs from the release flow's
build, which ran at 8 threads, and the flow's figures differ with it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release flow's build (ct34)
     - Run grid
   * - global route overflow at the route / after repair (tracks)
     - 492 / 532
     - 687 / 655
   * - flow's setup slack (its own final report)
     - +0.15 ns
     - +0.12 ns
   * - detailed route
     - 0 violations
     - 0 violations

The grid touches no routing layer and no placement site, so we put these differences down
to the thread count. We did not test that by a run at 8 threads. The route check
(``make route-check``) passes on this layout, its grid item among the others:

.. code-block:: text

   PASS grid all: every supply pin is on its net and both grids are connected
   PASS slack func_a: setup ss 0.1206 ns (tns 0.000), hold ss 0.3285 ns, hold ff 0.0778 ns
   PASS routing drc: 0 in the detailed route report, 0 at the end of the router's log
   ROUTE CHECK PASS: 0 held back by signoff/pending

The ir check with the strap-end feed of the configuration, run alone on this layout as
``make ir-currents`` runs it (``signoff run ... --only ir`` with ``-j 4``, then the current
check), took 23 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1371 s
           note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 92 points of power.sources
   drop/VDD   0.69706 % (at most 3), 12.5 mV at clk_dsp_column_1341 (2530, 323.68)
   drop/VSS   0.70689 % (at most 3), 12.7 mV at clk_dsp_column_1345 (2544.26, 391.68)

   build/flow/ir_currents/VDD.current.csv: 390241 segments
     met4       worst 2.348 mA
     met4-met5  worst 5.333 mA
     met5       worst 5.704 mA
     via4 junctions 5565, cuts over 2.49 mA: 0, worst 1.778 mA a cut (3 cuts) at (210.63, 353.60)
   build/flow/ir_currents/VSS.current.csv: 391522 segments
     met4       worst 4.399 mA
     met4-met5  worst 3.074 mA
     met5       worst 3.921 mA
     via4 junctions 5492, cuts over 2.49 mA: 0, worst 1.025 mA a cut (3 cuts) at (5042.77, 965.60)
   PASS current

   sum 25.26 mV (1.40%) at clk_dsp_column_1345 (2544.3, 389.0), 561123 instances

The last line is ``scripts/ir_cell_drop.py`` on the run's voltage files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ECO)
     - Grid script (run grid)
     - Target
   * - VDD drop
     - 0.70% (12.6 mV)
     - 0.70% (12.5 mV)
     - at most 1.5%
   * - VSS drop
     - 0.71% (12.8 mV)
     - 0.71% (12.7 mV)
     - at most 1.5%
   * - both rails at one cell
     - 1.41% (25.3 mV)
     - 1.40% (25.3 mV)
     - at most 3%
   * - worst via4 cut, VDD / VSS
     - 1.781 / 1.025 mA
     - 1.778 / 1.025 mA
     - at most 2.49 mA
   * - worst met5 strap, VDD
     - 5.72 mA
     - 5.70 mA
     - 48.8 mA for 4.8 um
   * - worst met4 strap or bar, VSS
     - 4.40 mA
     - 4.40 mA
     - 10.9 mA for 1.6 um
   * - via4 cuts in the GDS
     - 33,147
     - 33,159
     - none

The current check first stopped on this layout with ``no via of VDD in the DEF at
(210.6300, 761.6000)``: the ir check puts the met5 node of a junction on the strap's centre
line, and the two-cut vias at the bar ends lie 0.58 um above it. ``scripts/ir_currents.py``
now keys each via by its x and the centre line of the strap above it, and the figures above
come from that version. Its planted fault (``tests/faults/grid_junction.py``), which gives
the busiest junction the same via without its rows of cuts, still makes it fail on this
layout:

.. code-block:: text

   grid_junction: via5_6_1740_4800_3_1_1600_1600 at (210.63, 353.60) is now via5_6_1740_4800_3_1_1600_1600_single
     via4 junctions 5565, cuts over 2.49 mA: 1, worst 5.333 mA a cut (1 cuts) at (210.63, 353.60)
   FAIL current

A KLayout run of the kit's DRC deck (back end and grid rules) on a window of the new GDS
(150 to 1,100 x 700 to 830 um, three bar ends of the upper row and the strap at 748.0 um
over the halo) found its via4, met4 and met5 findings on the window's edges alone, where
the window cuts wires and SRAMs.

Not checked
-----------

- The whole sign-off of the new layout was not run, so DRC and LVS of the whole GDS, timing,
  the faults check and the rest wait for the next ``make signoff``. The via4 blockages stand
  in the DEF only, since the GDS has no layer for them.
- The planted fault of the current check was run by hand as above, not through the sign-off
  command's faults check.
- The hand-off views were not written from this layout.

Hand-off views and their read-back
==================================

We wrote the hand-off views of the final layout, the clean build of commit 3bf1cb3, with
``make views`` on a copy of that build (``build/final-copy``), and read them back with
``make view-check``, both at 3 threads. The views took 67 s and the check 8 s. The check's
fault, run on the same views, took 15 s. These figures replace those of the earlier layout
of record (commit 0fb9c50, build ct22).

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size
   * - gesso_tcc.gds
     - the final GDS with the 368 pin shapes of met1 to met5 copied onto the drawing datatype
     - 199 MB
   * - gesso_tcc.lef
     - abstract, 5,200 x 1,300 um, 277 signal pins, VDD and VSS on the met5 straps, every used
       layer (li1 to met5) blocked over the whole outline
     - 129 kB
   * - gesso_tcc.v
     - routed netlist with the antenna diodes, without fill and tap cells
     - 23 MB
   * - gesso_tcc_ss.spef, gesso_tcc_ff.spef
     - parasitics from the kit's maximum and minimum RC rules, with the kit's via resistances
     - 210 MB, 194 MB
   * - gesso_tcc_func_a.sdc, _func_b.sdc, _shift.sdc
     - flat constraints of each mode, with the sources in constraints/ beside them
     - 143 to 159 kB
   * - gesso_tcc_MODE_ss.lib, gesso_tcc_MODE_ff.lib
     - timing model of each mode and corner
     - 213 to 703 kB

The flow extracts once, with the platform's rules, although it times two corners. The views
carry one SPEF for each of them instead, extracted from the kit's rules as sign-off extracts
its slow and fast corners. The netlist keeps the antenna diodes because the extracted nets
end on their pins. The flow's netlist drops them, and the timer then warns about every such
node of the SPEF.

The flat constraints are written from the mode's sources after the tree is built, so every
port budget carries a reference pin at the mean clock arrival, as sign-off reads them. The
clock ports have no driving cell in any view, since a timing model counts that cell into
every arc of its clock. Each timing model is written in a session of its own, with one
corner's libraries and parasitics and the flat constraints of its mode.

Read-back
---------

The check reads the abstract over the kit's technology LEF and holds it to the outline, to
the pin table of the floorplan document (edge, layer and count for every pin) and to full
obstructions on met1 to met4. It then reads each flat constraint file alone on the routed
netlist with its corner's SPEF, and fails on any message. Every exception in a flat file
must match a command of the mode's sources with a comment on its line or right above it.

For each mode and corner the same session reports the worst setup and hold check of every
data port. A second session places the model as a black box under a top of the same ports,
with the clocks, the port budgets and the 5% derates of the flat file. Each budget moves
from its reference pin to the block's clock pin by that pin's arrival in the flat session
(late for input setup and output hold, early for input hold and output setup). The flat
slack, less its CRPR between the port register and the reference pin, is compared with the
model's. The tolerance is 10 ps, about 0.1% of the clk_a period, for the interpolation of
the model's tables and the port nets, which the model sees as a pin capacitance.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Checks compared
     - Worst difference (ns)
     - Where
     - Tolerance (ns)
     - In one run only
     - Reference arrival, early / late (ns)
   * - func_a ss
     - 506
     - -0.0062
     - kick_i[2] setup
     - 0.010
     - 18
     - 3.311 / 3.659
   * - func_a ff
     - 506
     - -0.0029
     - kick_i[6] setup
     - 0.010
     - 18
     - 1.233 / 1.362
   * - func_b ss
     - 506
     - -0.0073
     - kick_i[2] setup
     - 0.010
     - 18
     - 3.278 / 3.623
   * - func_b ff
     - 506
     - -0.0017
     - kick_i[6] setup
     - 0.010
     - 18
     - 1.224 / 1.353
   * - shift ss
     - 68
     - -0.0069
     - scan_out[5] setup
     - 0.010
     - 52
     - 2.979 / 3.293
   * - shift ff
     - 68
     - -0.0014
     - scan_out[5] setup
     - 0.010
     - 52
     - 1.139 / 1.259

The reference arrival is that of the data path clock's reference pin; the ring ports refer
to a clk_ring register at 0.517 / 0.572 ns (ss) and 0.212 / 0.234 ns (ff). In the function
modes 506 checks are setup and hold of the 210 digitizer inputs, the 9 ring inputs, the 25
kicker outputs and the 9 ring outputs. In shift they are those of the scan and ring ports.
The flat CRPR taken off reached 0.137 ns in func_a at ss and 0.147 ns in shift at ss, on
the outputs, where the launching register and the reference pin share the root of the tree.

.. code-block:: text

   PASS timing func_b ss: 506 checks compared, worst difference -0.0073 ns (kick_i[2] setup clk_b), tolerance 0.010 ns; flat CRPR up to 0.134 ns taken off; 18 checks in one run only, each cut by an exception of the mode; reference arrivals 3.278/3.623 ns, 0.517/0.572 ns
   PASS view check: 28 passes, no failure

Checks in one run only
~~~~~~~~~~~~~~~~~~~~~~

Each is listed as a NOTE with the exception that explains it. Any other one fails.

- The models leave out exceptions with -to. They carry setup and hold arcs to scan_out in
  func_a and func_b, and to every kick_* output in shift, which the flat constraints cut.
- The models carry no arc for rst_n and rst_ring_n. Their release is bounded by a maximum
  delay from the port (one period of the data path clock), which a model cannot hold.
- The -from false paths (scan_in in the function modes, dig_* in shift) and the ports
  under case analysis have checks in neither run.

What the check found
--------------------

The first comparisons, on the views of ct22, were off by far more than any table error,
for two reasons.

With ideal clocks at the top, the timer treats the registers inside the model as ideally
clocked and takes the block's own insertion off its clock pin: the early insertion for a
setup capture, the late one for a hold capture. Every input setup check came out 0.165 ns
tighter and every hold check 3.70 ns looser than flat (func_a, ss). The model must
therefore be timed with propagated clocks. An ideal-clock timing of the top hides hold
misses at the block's inputs by the block's insertion.

The models' clock-to-output arcs carry no derate, while their setup and hold arcs do. With
propagated clocks but without the derates at the top, the output setup and hold checks came
out 0.25 to 0.28 ns more optimistic than flat at ss. The top must apply the same 5% cell
derates to the model's arcs, as sign-off asks of every level.

.. list-table::
   :header-rows: 1

   * - Model session
     - Worst input difference (ns)
     - Worst output difference (ns)
   * - ideal clocks, no derates
     - -0.165 setup, +3.705 hold
     - (not judged)
   * - propagated clocks, no derates
     - +0.011
     - +0.282 setup, +0.256 hold
   * - propagated clocks, 5% derates
     - within 0.008
     - within 0.008

The path reports in JSON give four significant digits, which rounds slacks above 10 ns to
10 ps, so the check takes each slack from the path search in seconds instead.

Fault
-----

``tests/faults/bad_views.py`` moves kick_valid to the south edge of the abstract, removes
the setup arc of dig_p0_a_i[0] from the func_a ss model and lengthens the late
clock-to-output of kick_i[0] by 0.1 ns. It also makes the func_b flat file source a project
file, and takes the comment off the case analysis of leg B in the copy of func_b.sdc beside
it. On the views of the final layout the check fails with exactly these (and the failed
func_a ss summary):

.. code-block:: text

   FAIL abstract kick_valid: shape (2720.06 0) to (2720.36 2) is on the south edge, the floorplan document gives the north
   FAIL constraints func_b: line 1169 reads another file or a variable: source constraints/margins.sdc
   FAIL reasons func_b: line 1156 (set_case_analysis 1 [get_pins {u_clkmux_func\/u_join/B1}]): func_b.sdc line 8 has no comment
   FAIL timing func_a ss dig_p0_a_i[0] setup clk_a: flat layout only, and no exception of the mode explains it
   FAIL timing func_a ss kick_i[0] setup clk_a: model slack 3.0621 ns, flat 3.3104 ns less its CRPR 0.1371 ns, -0.1112 ns apart
   PASS views fault: the check fails the damaged views with every planted fault

The 0.1 ns added to the arc costs 0.1112 ns of slack, since the top's 5% derate applies to
it as well.

Not checked
-----------

- The GDS is checked for presence only. Its pin shapes and its match with the abstract are
  not read back.
- The SPEF and the netlist are read without a message and timed, but not compared with the
  routed database, and the netlist is not proved equivalent to the RTL here.
- Checks between registers inside the block, recovery and removal of the resets, clock
  gating checks, and the slew and capacitance limits of the model's pins are not compared.
- There are no views at tt. The reference pins are chosen at ss and used at ff too.
- On the flat file of func_a at ss of ct22, OpenROAD's timer gave kick_i[0] 3.00 ns of
  setup slack where the layout tool gave 2.79 ns: it captures at the reference pin's late
  arrival, without CRPR. The sign-off figures for output budgets may therefore be up to about 0.2 ns
  kinder than this comparison. This was seen on one port and not followed further.

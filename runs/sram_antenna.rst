SRAM input gate area
====================

The flow's copy of the SRAM abstract gives every input pin of
sky130_sram_1kbyte_1rw1r_32x256_8 an antenna gate area of 0.06 um2 (the Makefile's
run-time views), because the kit's LEF for the macro carries no antenna figures at all.
The antenna ratio is the wire area over this gate area, so 0.06 um2 is on the safe side
only if every input pin really reaches at least that much transistor gate. We read the
real figure from the kit's own SPICE netlist of the macro.

Method
------

``scripts/sram_input_gates.py`` takes the pins with DIRECTION INPUT from the kit's LEF
(57 pins) and follows each one from the ports of the top subcircuit down through the
netlist's hierarchy to every transistor whose gate is on the pin's net. It stops at those
gates and also reports any drain, source or bulk terminal on the net, which would act as
a diode. Area is W x L x m x mult. The netlist gives W and L in microns with no scale
option, as the kit's ngspice setup expects (``.option scale=1.0u``), and nf would not
change the area because W is the total width over the fingers. Every transistor in the
netlist has m=1 or more and no nf or mult.

The script stops with exit 2 on a line that it cannot read, an element that is neither a
MOSFET nor a subcircuit call, a subcircuit that it cannot resolve and an input pin that
is not a port of the macro. Each of these was tried once on an edited copy of the netlist
outside the repository (W as a parameter expression, a resistor line, a renamed
subcircuit, a renamed port, W and L written with a ``u`` suffix), and each stopped with
its reason. A copy with m=3 on the clock inverter's nfet and nf=2 on its pfet gave
0.330 um2 on clk0, as expected.

Run sram-gates, on ab12cab with the script added, reading the kit's files from
``$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros`` (spice and lef). The command and lines
from its output:

.. code-block:: text

   python3 scripts/sram_input_gates.py \
       --spice /opt/pdk/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_32x256_8.spice \
       --lef /opt/pdk/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
       --subckt sky130_sram_1kbyte_1rw1r_32x256_8 --min-area 0.06

   addr0[0]       0.6000 um2    2 gates  smallest 0.1500 um2  diffusion no
   clk0           0.2220 um2    2 gates  smallest 0.0540 um2  diffusion no
   clk1           0.2220 um2    2 gates  smallest 0.0540 um2  diffusion no
   csb0           0.6000 um2    2 gates  smallest 0.1500 um2  diffusion no
   wmask0[3]      0.6000 um2    2 gates  smallest 0.1500 um2  diffusion no
   smallest total 0.2220 um2 on clk0, 57 input pins, limit 0.06 um2
   PASS sram input gates

Results
-------

Every input pin reaches exactly two gates, the nfet and the pfet of one first stage, and
none reaches a drain, source or bulk. Gate area per pin in run sram-gates:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - First stage (``--gates``)
     - Min (um2)
     - Max (um2)
     - Over 0.06 um2
   * - addr0
     - 8
     - D of a register (row_addr_dff, col_addr_dff), nfet 1 x 0.15, pfet 3 x 0.15
     - 0.600
     - 0.600
     - 10.0 x
   * - addr1
     - 8
     - same
     - 0.600
     - 0.600
     - 10.0 x
   * - din0
     - 32
     - D of a register (data_dff)
     - 0.600
     - 0.600
     - 10.0 x
   * - wmask0
     - 4
     - D of a register (wmask_dff)
     - 0.600
     - 0.600
     - 10.0 x
   * - csb0
     - 1
     - D of a register (control_logic_rw)
     - 0.600
     - 0.600
     - 10.0 x
   * - csb1
     - 1
     - D of a register (control_logic_r)
     - 0.600
     - 0.600
     - 10.0 x
   * - web0
     - 1
     - D of a register (control_logic_rw)
     - 0.600
     - 0.600
     - 10.0 x
   * - clk0
     - 1
     - first inverter of the clock driver (pinv_6), pfet 1.12 x 0.15, nfet 0.36 x 0.15
     - 0.222
     - 0.222
     - 3.7 x
   * - clk1
     - 1
     - same, in control_logic_r
     - 0.222
     - 0.222
     - 3.7 x

The 0.06 um2 figure is on the safe side at every pin. The flow's antenna ratio on an SRAM
input net is therefore 3.7 times the real one on the clock pins and 10 times on the other
55 pins. The clock inverter's nfet alone is 0.054 um2, below 0.06 um2, but the ratio
takes the whole gate area on the net, which is 0.222 um2.

The same command with ``--min-area 0.25``, above the real smallest figure, fails as it
must (exit status 1):

.. code-block:: text

   smallest total 0.2220 um2 on clk0, 57 input pins, limit 0.25 um2
   FAIL sram input gates: clk0 has 0.2220 um2, below 0.25

Not checked
-----------

- Only the first gates on each pin net count. Gates deeper in the macro sit on other nets,
  so they do not enter the ratio of the pin net.
- The macro's internal wiring and its own antenna are the maker's. The LEF gives no metal
  area for the pins either, so the macro's wire from each pin to its first stage is not
  in the flow's ratio, and its size was not measured.
- The kit's GDS was neither extracted nor compared with the SPICE netlist, whose header
  marks it as an LVS netlist. The only look at the layout views was the magic view of
  pinv_6, whose transistor cells are named for W 0.36 um (nmos) and 1.12 um (pmos).
- The areas are drawn W x L from the netlist, not effective dimensions.
- The outputs (dout0, dout1) have no ANTENNADIFFAREA in the kit's LEF either, which this
  run does not cover.
- No antenna check of the layout was rerun for this record. The script now runs in
  ``make test-sram-gates``, part of ``make test-checks`` and so of CI, with the Makefile's
  figure as its limit and once more with 0.25 um2, where it must fail.

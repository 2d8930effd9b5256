First whole sign-off run
========================

We ran the whole sign-off command on the routed layout of 6961d81 (the build of
runs/route_current.rst, 5,000 x 1,250 um), in every mode and at every corner::

    signoff run signoff/gesso_tcc.toml -D build=<that build> --record

It took 31 minutes. The verdict was SIGNOFF FAIL: 13 checks passed, six failed and eleven
stayed open against rows of signoff/pending.

What passed
-----------

Lock, design, size, bench (17 of 17), coverage (98.7% of lines and 97.8% of branches),
mutants (90%, control 70%), grid, macros, placement, exceptions, constrained, sdc and goals.
Routing, antennas and corners passed too, but failed as checks because their rows were still
in signoff/pending. The decks were nearly clean:

.. code-block:: text

   drc  deck pass ran 236 KLayout rules
   lvs  opens pass 0 opens / shorts pass 0 shorts
   lvs  top/gesso_tcc pass compared 467714 instances, 118356 nets and 279 ports
   routing  rules pass 0 violations / opens pass 0 of 117719 signal nets open

What failed, and the fix
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
     - Fix
   * - rtl, equiv, structure, crossings, gatesim, power, ir
     - ``ERROR: Cannot add cell `\clk_dsp_tap_0' because a signal with the same name was already created``
     - The trunk script named each tap cell and its output net alike, which the written netlist
       cannot hold.
     - Every tree and scan enable buffer now drives a net named after it with ``_out``.
   * - parasitics
     - 487 of 117,213 loaded nets have no or partial parasitics: clk_dsp_tap_0 ...
     - The same clash of names.
     - As above.
   * - drc, lvs
     - ``gds/wires: 5 shapes of the database are missing from the GDS: met1 fill ...``
     - The GDS merge leaves out the fill that the flow adds to the database.
     - No fill (USE_FILL = 0); the deck passed the GDS without it.
   * - slack
     - ``setup/func_a/ss_100C_1v60: -3.114 ns, u_dly_d1/u_sram/u_macro/dout1[21] to
       u_dly_d1/u_sram/r_data[21]``; ``recovery/func_a/ss_100C_1v60: -2.499 ns``, 1,034
       endpoints behind u_rst_dsp
     - The SRAM clock pins were up to 1 ns late on the old tree, and the read register stood
       on the far side of its macro. The flow timed no recovery, so the reset tree was never
       repaired.
     - New clock tree; read registers placed in front of their pins; recovery and removal
       are timed in every repair.
   * - clocks
     - ``tree/func_a: clk_a, clk_b, clk_scan: drives 2 registers with no tree between``;
       ``slew/func_a/tt_025C_1v80: 1067.2 ps (at most 150)``
     - The multiplexer enables hung on the pin nets, and the tree builder's leaves drove up
       to 17 loads with 0.8 ns edges at ss.
     - A buffer for each leg's enables; our own leaves of at most 24 loads within 150 um.
   * - electrical
     - ``slew/func_a/ss_100C_1v60: 3940 pins over; worst u_dly_s3/u_sram/u_macro/addr0[1]
       7.964 ns (at most 0.04)``; ``capacitance ... hold308593/X 376.4 fF``
     - The SRAM view limits its inputs to 0.04 ns, and repair buffers were pushed out of the
       slices (see below).
     - SRAM inputs listed under [[timing.macro_pin]] and held to the SDC's 0.5 ns; slice
       regions removed after placement.
   * - routing, antenna, corners, record
     - ``nothing fails under the pending row ...: remove the row``
     - The pending list was written before the run.
     - Rows removed.

Repair buffers and slices
-------------------------

The slices are INCLUSIVE regions, and the legalizer keeps every cell that is not a member out
of all of them. Buffers that repair added after placement (the ring clock's root buffer, the
buffers on the SRAM output nets) were pushed out of every slice to the west edge of the centre
slice at x = 1,685 um, up to 1.5 mm from their nets. A trial route of the new clock tree
showed it clearly (clkbuf_0_clk_ring with a 2.6 ns edge at its input, SRAM outputs with
256 fF against 27.6). The regions now end with placement.

Not checked in this run: power and IR drop, gate-level simulation of the final netlist,
equivalence and crossings, since each stopped at the netlist that could not be read.

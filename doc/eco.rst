The ECO of release 1.4
======================

Release 1.4 is the routed layout of release 1.3 (layout r28) brought to the RTL of release
1.4 by an ECO, not a new layout. The RTL repairs of release 1.4 change a few registers and
their logic in the ring node, the register ring and the settings (runs/rtl_repairs_1_4.rst);
a whole new layout of that RTL placed and built the clock tree anew and came out behind
release 1.3 in setup and hold slack, clk_dsp insertion and global route overflow, among
others. The ECO keeps every cell and wire of release 1.3 that still serves.

Steps
-----

``make route`` runs them; every step is in the build and in CI.

1. Base netlist. The RTL of release 1.3 is taken from the repository's history at commit
   d5cb3f0 (``BASE_COMMIT``) and synthesized by the synthesis script of the tree, which is
   unchanged since then. The netlist equals release 1.3's byte for byte.
2. Base layout. The flow runs on the base netlist from floorplan to detailed routing and
   filler cells (``5_3_fillcell.odb``). Its settings are release 1.3's: the routed clock
   balance and slew repair extract with the platform's rules (``ROUTED_RCX_RULES`` in
   flow/config.mk). The routed base layout equals layout r28 (the same database).
3. Netlist of the tree. The RTL of the tree is synthesized with the operators built as the
   base run built them (its choices file): all 155 operators follow it. This is the
   netlist that sign-off and the equivalence checks take as synthesized.
4. Target netlist (flow/eco_clock.tcl, flow/eco_target.tcl). The netlist of the tree gets
   what the layout added to the base netlist: scan flip-flops stitched in the base
   layout's chain order, with the renames and insertions of flow/eco_chains.tsv, and the
   base layout's clock network, its gate copies, buffers and inverters under their own
   names, with every clock sink on its net there. A new register takes the clock net of the
   register ahead of it in its chain, which must have the same clock in the new netlist.
   The script fails on a register that no chain holds, a chain member or clock driver that
   the new netlist lacks, and a new register whose neighbour runs on another clock.
5. ECO (tools/eco_layout.tcl). The layout tool's ECO command brings the routed base layout
   to the target netlist: it pairs the design's signals with the target's by function,
   keeps the cells and wires that still serve, places the new cells beside their nets,
   repairs where the edit cost setup slack, and routes the changed nets globally. Detailed
   routing, the flow's slew repair on the routed layout and the filler cells follow. The
   result is the route stage's database, and the final stage (fill, reports, GDS) runs as
   for any layout.

The edit
--------

The ECO's own report on layout r28 and the RTL of the tree (make route at this commit):

- 75,369 inputs of registers, macros and output ports compared; 65 get another signal,
  7,276 nets proved equal by its solver, none left undecided.
- Registers: 6 new (u_set.kind_ahead, u_ring.dsp_live_stages[1:0], u_ring.local_written,
  u_ring_regs.select_stages[1:0]), 3 of another kind (u_ring.req_tag, unanswered and
  unanswered_tag, now without the data path reset), none removed.
- Cells: 10 out and 30 in, of 172,484 (with filler cells); 41 pins of kept cells on other
  nets, 84 nets changed; 172,466 cells keep their places and 126,671 of 126,754 nets their
  wires. The slew repair after routing enlarged one driver.

What it costs
-------------

The new cells of the ring node lie beside the net from the scan clock multiplexer to the
first root inverter, which runs on met3 through the node without the tree's spacing rule.
Their wires add 0.8 fF to it, and every clk_dsp insertion grows by 4 ps. The six registers
and their logic add 217 um2 of cells and 0.013 mW at the workload. Setup and hold slack stay
within a picosecond of release 1.3's. runs/rtl_repairs_1_4.rst gives the figures and three
trials that tried to steer the new wires away from the root net.

Checks
------

- Equivalence of our own: the synthesized netlist against the RTL (make equiv-synth), the
  target netlist with its chains, before the clock network is copied, against the RTL
  (make equiv-place), and the routed netlist against that one, register by register (make
  equiv-route).
- Sign-off: the final netlist against the synthesized one and against the RTL (equiv,
  rtl), and every other check of the whole run on the ECO's layout.
- The scan shift simulation reads the chain record that the target script writes
  (scan_chains.tsv); the place stage's record is scan_chains_place.tsv.

What it rests on
----------------

- A checkout with history: the base RTL comes from commit d5cb3f0, as the gating benches
  take release 1.1's RTL. Without it make stops at ``git archive``.
- The base layout is rebuilt in every clean build (about 7 minutes at 8 threads), and the
  ECO adds about 3. It reproduces layout r28 only with release 1.3's flow settings, so a
  change of the flow before routing changes the base too.
- The chain positions of the new registers are given by hand in flow/eco_chains.tsv. A
  later RTL change that adds or renames registers needs lines there, or the target script
  stops.
- The ECO command repairs setup only where the edit cost slack in the flow's view, and
  repairs no hold; sign-off's slack check judges both.

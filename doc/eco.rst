The ECO of release 1.5
======================

Release 1.5 is the routed layout of release 1.3 (layout r28) brought to the RTL of the tree
by an ECO, not a new layout. The RTL repairs since release 1.3 change a few registers and
their logic in the ring node, the register ring and the settings (runs/rtl_repairs_1_4.rst,
runs/rtl_repairs_1_5.rst). New layouts of the repaired RTL placed and built the clock tree
anew and came out behind release 1.3 in setup and hold slack, clk_dsp insertion and global
route overflow, among others. The ECO keeps every cell and wire of release 1.3 that still
serves.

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
5. Keep-out. The wires of the clk_dsp root net, from the scan clock multiplexer's a22o to
   the first root inverter, get placement blockages 8 um wide on each side
   (``ECO_KEEPOUT_PINS``, ``ECO_KEEPOUT_MARGIN``), and the cells under them are fixed, so
   that new cells and their short nets stay off that net. The a22o is a weak driver for its
   120 um of met3 and met4, and 1 fF more on it lengthens every clk_dsp path by about 3 ps
   at ss. The blockages are removed once the new cells are placed.
6. ECO (tools/eco_layout.tcl). The layout tool's ECO command brings the routed base layout
   to the target netlist: it pairs the design's signals with the target's by function,
   keeps the cells and wires that still serve, places the new cells beside their nets,
   repairs where the edit cost setup slack, and routes the changed nets globally.
7. Hold pad (flow/eco_hold.tcl). The port buffer of ring_in_valid becomes a delay gate of
   the same function (``ECO_HOLD_PADS``), in place, and its two nets are routed again. The
   new clk_ring registers that the ECO hangs on the leaf of u_ring.in_valid_q make that
   leaf later, which took the input's hold at ff below release 1.3's.
8. Detailed routing, the flow's slew repair on the routed layout and the filler cells
   follow. The result is the route stage's database, and the final stage (fill, reports,
   GDS) runs as for any layout.

The edit
--------

The ECO's own report on layout r28 and the RTL of the tree (make route at this commit,
layout r50):

- 75,401 inputs of registers, macros and output ports compared; 99 get another signal,
  7,280 nets proved equal by its solver, none left undecided.
- Registers: 14 new (u_set.kind_ahead, u_ring.dsp_live_stages[1:0], u_ring.local_written,
  u_ring.req_stages[1:0], u_ring_regs.select_stages[1:0], set_strobe, set_stages[1:0],
  clear_strobe and clear_stages[1:0]), 5 of another kind (u_ring.req_tag, unanswered,
  unanswered_tag and both stages of u_ring.u_ack_sync, now without a reset of their own),
  none removed.
- Cells: 16 out and 57 in, of 172,484 (with filler cells); 51 pins of kept cells on other
  nets, 136 nets changed; 172,459 cells keep their places and 126,640 of 126,754 nets their
  wires. The hold pad replaced one port buffer, and the slew repair after routing enlarged
  one driver.

What it costs
-------------

The root net carries 62.19 fF at ss with sign-off's extraction, against 62.24 fF in release
1.3, and the clock reaches the first root inverter 0.1 ps earlier. clk_dsp insertion at ss
is 4.322 / 4.284 / 4.053 ns (func_a / func_b / shift) and skew 0.530 ns, as in release 1.3.
runs/rtl_repairs_1_5.rst gives the layouts that led there, among them a move of the root
inverter beside the multiplexer that lengthened the tree's trunk and was dropped.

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
  stops. The ECO command may hang a new register on another leaf of the same clock than the
  one of its chain neighbour, since all leaves carry the same function.
- The keep-out, the hold pad and the instance that it names hold for release 1.3's layout
  only; another base layout needs them found again.
- The ECO command repairs setup only where the edit cost slack in the flow's view, and
  repairs no hold; sign-off's slack check judges both.

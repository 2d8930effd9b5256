RTL repairs of release 1.5
==========================

Release 1.4 broke two rules on legal input. A CLOCK_SELECT write that met a short rst_n
could report failure and still land, and rst_ring_n reached CLOCK_SELECT and the node's tag
state through logic from registers that it clears at once. Its ECO also made clk_dsp
insertion 4 ps longer than release 1.3's. The RTL was repaired (d12b6f0), each fault got a test
or check of our own that fails on release 1.4 and passes on the repair, and the repair went
into release 1.3's routed layout r28 by a new ECO (layout r50, doc/eco.rst).

Causes and repairs
------------------

- Status and effect of a CLOCK_SELECT write. ring_regs held CLOCK_SELECT in reset with the
  output of u_rst_set, while the node failed a local write from its view of that reset two
  flip-flops later (dsp_live). A 160 ns rst_n asserted between edges c + 3 and c + 4 is
  released by the synchronizer at c + 9 or c + 10, so the write landed at c + 11 while
  dsp_live still showed the reset: status 3 on the ring, and clk_dsp moved to clk_b. The
  node's local write enable now also takes dsp_live, so a write that the view fails never
  lands, and one that lands is failed only if the view shows a later assertion of rst_n
  before its status byte, whose reset clears CLOCK_SELECT again.
- rst_ring_n into CLOCK_SELECT. clock_select (rst_n) took its enable, its address decode and
  its data bit from the node's count, keep and frame bytes, which rst_ring_n clears at once.
  A ring reset near edge c + 11 could leave each input with another view. The write now
  leaves the node as one of two strobes of the node's reset, set_strobe and clear_strobe, of
  which at most one is high, and each passes two flip-flops without a reset before it sets or
  clears CLOCK_SELECT at edge c + 14. A ring reset can only end the strobe that is high, so
  the write lands whole or not at all, and no other frame can write CLOCK_SELECT. The two
  flip-flops had rst_n as their reset in the first layouts below, which put their removal
  checks at ff 3 ps under release 1.3's hold figure; a strobe that rst_n finds in flight
  passes them while rst_n, at least four clk_ring cycles long, still holds CLOCK_SELECT, so
  they need none.
- rst_ring_n into the tag state. unanswered and unanswered_tag (kept through rst_ring_n,
  cleared from dsp_live) took req and the acknowledge's synchronizer, both cleared at once by
  rst_ring_n. The tag state now reads req through two flip-flops without a reset
  (req_stages), and the acknowledge's synchronizer has no reset. req_tag is a request word:
  it loads with the address and data a cycle before the request rises, and a load that the
  ring reset cuts raises no request.

Tests, before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Test or check
     - On release 1.4 (RTL of 82e6f13, layout r38)
     - On d12b6f0 (layout r50)
   * - reset path check, rst_ring_n into clk_ring (scripts/reset_paths.py, make reset-paths)
     - FAIL on layout r38's final netlist: u_ring_regs.clock_select (from u_ring.frame[7][0]),
       u_ring.unanswered (from u_ring.u_ack_sync.q), u_ring.unanswered_tag (from u_ring.req)
     - PASS: 213 clk_ring registers, 146 cleared by rst_ring_n, 3 allowed first stages and
       50 request words reached
   * - reset path check, rst_ring_n into clk_dsp
     - (not run before)
     - PASS: 14,323 registers, 1 allowed first stage (u_set.u_req_sync.first) reached
   * - reset path check, rst_n into clk_ring
     - PASS
     - PASS
   * - planted faults of the reset path check (make reset-paths-fault): u_ring.read_data[0]
       on rst_set_n, and u_ring_regs.clock_select on u_ring.frame[7][0]
     - (the second is new)
     - both caught
   * - top-level bench, run reset_min: a CLOCK_SELECT write with a 160 ns rst_n asserted at
       every 10 ns from about 200 ns before edge c to c + 19 (97 cases), status byte,
       CLOCK_SELECT after the reset and the clock that the kicker changes on
     - FAIL, 30 errors (seed 1): from 124 to 194 ns status 3 with clk_dsp on clk_b and
       CLOCK_SELECT reading 1, and from 494 to 554 ns clk_dsp reached clk_b for a write that
       failed (allowed by release 1.4's timing, not by c + 14)
     - PASS; sign-off bench check 18 of 18 items
   * - ring unit bench, the same sweep, the clock read from the multiplexer's leg enables
     - FAIL, 34 errors (127 to 197 ns, and 467 to 557 ns)
     - PASS: 32 writes land, 13 land and are cleared by a later rst_n, 52 fail
   * - node, settings and ring unit benches, clock switch check, four-state check (with their
       faults), top-level runs reset_dsp, reset_ring, switch and ring
     - PASS
     - PASS

The reset path check now runs for each reset and clock that meet: rst_n into clk_ring, and
rst_ring_n into clk_ring and into clk_dsp, which it follows from the scan clock
multiplexer's output. It allows first stages of synchronizers and, for rst_ring_n, the
request's words, and it fails on any name in those lists that matches no register. The
sign-off crossings check follows each reset only to the first registers it reaches, so it
passed on release 1.4 too; its entry for rst_ring_n now names what lies behind the node's
synchronizer and the reason for each kind of path.

Layouts
-------

Every layout below is the ECO of layout r28 (release 1.3) to the repaired RTL, as in release
1.4, and each was judged with the parasitics, slack and electrical checks of sign-off and our
clock report on their parasitics. Release 1.3's figures are the bar: clk_dsp insertion
4.322 / 4.284 / 4.053 ns at ss (func_a / func_b / shift), skew 0.530 ns, setup +0.339313 ns
at ss and hold +0.096146 ns at ff.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - clk_dsp insertion at ss, func_a / func_b / shift (ns)
     - Skew (ns)
     - Hold at ff (ns)
   * - r39
     - repaired RTL with the CLOCK_SELECT stages reset by rst_n; the ECO as in release 1.4
     - 4.330 / 4.292 / 4.061
     - 0.530
     - +0.093044 (removal of u_ring_regs.set_stages[0] from rst_set_n)
   * - r40
     - r39 with placement blockages 5 um around the root net's wires
     - not timed: the legalizer moved 121 cells out of the blockages, the multiplexer's a22o and the root inverter's neighbours among them
     - 
     - 
   * - r41
     - r40 with the cells under the blockages fixed while the ECO places
     - 4.325 / 4.287 / 4.054
     - 0.530
     - +0.097066
   * - r42
     - r41 on the final RTL (the strobe stages without a reset)
     - 4.325 / 4.287 / 4.056
     - 0.530
     - +0.097877
   * - r43
     - r42 with 8 um blockages, and the new registers of u_ring_regs behind u_ring.valid_last and those of u_ring behind u_ring.frame[6][1] in the chains
     - 4.322 / 4.284 / 4.053
     - 0.530
     - +0.095816 (ring_in_valid to u_ring.in_valid_q, whose leaf took four new registers)
   * - r44
     - r43 with the root inverter moved beside the multiplexer and its two nets routed again
     - 4.401 / 4.363 / 4.133
     - 0.533
     - +0.095824
   * - r45
     - r42's chain positions, 8 um blockages and the root inverter moved
     - stopped after r44, not timed
     - 
     - 
   * - r46
     - r43 with the registers of u_ring_regs behind u_ring.frame[1][5]
     - 4.323 / 4.285 / 4.055
     - 0.530
     - +0.094348 (ring_in_valid)
   * - r47
     - r46 with the registers of u_ring behind u_ring.waiting
     - 4.324 / 4.286 / 4.056
     - 0.530
     - +0.093931 (ring_in_valid)
   * - r48
     - r43 with the registers of u_ring_regs behind u_ring_regs.clock_select
     - 4.325 / 4.287 / 4.057
     - 0.530 (0.531 in shift)
     - +0.097484
   * - r49
     - r48 with the registers of u_ring behind u_ring.waiting
     - 4.326 / 4.288 / 4.059
     - 0.530
     - +0.097546
   * - r50
     - r43 with ring_in_valid's port buffer (buf_4) replaced by a delay gate (dlygate4sd1_1)
     - 4.322 / 4.284 / 4.053
     - 0.530
     - +0.098312

Setup at ss was +0.33931 ns in every timed layout, as in release 1.3 (+0.339313), and every
layout routed without a violation. The ECO changes 16 to 18 cells out and 57 to 62 in,
depending on the layout.

The root net runs 120 um on met3 and met4 through the ring node from the scan clock
multiplexer's a22o_4 to the first root inverter, and carries 62.24 fF in release 1.3 (pin
and wire, at ss with sign-off's extraction). Each new cell or wire beside it adds to that
load, about 3 ps of insertion for every femtofarad, as r39 (63.75 fF) shows. Placement
blockages alone kept the new cells off the net, but clock stubs of the new clk_ring registers
and the changed logic of the node still ran under it. The chain positions of r43 put the new
registers on leaves away from the root, and r43 and r50 carry 62.19 fF on the root net, less
than release 1.3, with the clock 0.1 ps earlier at the first root inverter. r43's chain
positions put the registers of u_ring_regs on the leaf of u_ring.valid_last, which also
clocks u_ring.in_valid_q. The ECO, which pairs clock nets by function, left four of them
there and hung the others on a neighbouring leaf; the leaf's clock came 4 ps later, so the
input ring_in_valid lost 0.3 ps of hold against release 1.3.
r50 gives that input's port buffer a delay gate's delay: its hold at ff becomes +0.153 ns,
and the worst hold of the layout is +0.0983 ns, on ring_in_data[3], another ring input on
the same leaf (release 1.3: +0.0961 ns on ring_in_valid).

Moving the root inverter beside the multiplexer (r44) took 64 ps off the multiplexer's
stage, but the router took the trunk from the inverter to the second root inverter, 1.2 mm
under the tree's spacing rule, on another path, and that stage grew by 235 ps; the step was
dropped. The chain positions of r46 to r49 each moved the insertion or the ring inputs' hold
the wrong way. Each trial ran on a build of its own, with ``ECO_CHAINS`` naming a copy of the
chain changes file for r46 to r49.

Record
------

Layout r50 (commit 6e21b31's flow) is release 1.5's layout, and its whole sign-off is the
release run of 9075e33 (runs/release_1_5.rst), which rebuilt it byte for byte from an empty
build folder (final DEF sha256 d1790df830ca81b2..., database 532095f086eae84b...). Before it,
the bench check alone ran with ``--record`` on build eco3 (layout r50) and renewed the five
bench figures of runs/signoff.csv: the switch run's resume count is now 30 cycles, against 17,
because it counts from the write's last byte at the node and the write takes effect three
clk_ring cycles later; it stays within the 64 cycles of the target. The release run's record check
held the other figures, still layout r38's, within 2% of layout r50's; after it the size,
placement, parasitics, routing, power, slack and exceptions checks ran alone with
``--record`` on the release build and renewed twelve of them from r50 (cell area
1.28704e6 um2, hold +0.098312 ns, power 271.828 mW, synthesized cells 75,913, wire length
7.17152e6 um among them). A whole run with ``--record`` on build eco3 was started and stopped during its
coverage step, to leave the machine to the release run; it gave no result.

func_b's power on layout r50 is 214.5 mW, as on r38 and r28 (runs/power_func_b.rst, r50-b).


RTL repairs of release 1.4
==========================

Release 1.3 broke three rules on legal input: a commit in every frame kept the coefficient
updater from measuring, the ring node took an answer on signals that rst_n changes at once,
and data path reads were unknown in four-state simulation until the first data path write.
The RTL was repaired (f926e83), and each fault got a test or check of our own that fails on
the release 1.3 RTL (f452074) and passes on the repaired one. Eight new layouts of the
repaired RTL (r30 to r37, below) each fell behind release 1.3 in some figure, so release
1.4 is release 1.3's routed layout brought to the repaired RTL by an ECO (layout r38,
doc/eco.rst).

Causes and repairs
------------------

- Commit stream. When a set became active, the carry of the commit held behind it went
  first, because the updater started no measurement while a commit was held. By the next
  boundary another commit was held, so the finished kind never found the updater free.
  dsp_settings now notes whether the waiting kind finished before the held commit was
  written (kind_ahead). Such a kind is measured first and the carry waits for it; a kind
  that finishes while a commit is held waits for the commit's set. The updater takes
  commit_first (a held commit with no older kind waiting) in place of commit_held.
- rst_n at the node. ack_seen and give_up took dsp_rst_n, the output of u_rst_set, which
  falls at once when rst_n is asserted, and req_tag, which dsp_rst_n cleared at once. At an
  edge that takes an answer, req, failed and the 32 bits of read_data could each see another
  view. The node now takes dsp_rst_n through two flip-flops without a reset (dsp_live) and
  decides only from that view. The tag state is cleared synchronously while dsp_live is
  low, RING_STATUS bit 0 reads dsp_live, a local write fails if dsp_live shows the reset at
  any edge up to its status byte, and the readback of CLOCK_SELECT, which rst_n clears
  asynchronously, passes two flip-flops.
- Four-state reads. The data path answers only while the request's words equal the access's,
  and the node loaded its data word on writes only, without a reset, so the word was unknown
  until the first write. A read now loads it with zero.

Tests, before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Test or check
     - On f452074 (release 1.3)
     - On f926e83
   * - top-level bench run est_commit_stream (inside est_control): a commit in each of 20
       frames, the update count must advance at least once in four frames and five times in
       all, no finished kind read three frames running, each commit active within three
       frames
     - FAIL, 30 errors (from frame 6 EST_STATUS reads kind 1 with one frame, the count
       stays at 1)
     - PASS, 7 updates (7 or 8 over seeds 1 to 7)
   * - four-state check: ring reads of NULL_STEP, BAND_GAIN[0], EST_STATUS, COMMIT, TAP[4][0],
       CONTROL, ID and RING_STATUS after reset, a CONTROL write and its read back
     - FAIL, the six data path reads return status 3
     - PASS, 12 accesses, no mismatch
   * - reset path check (scripts/reset_paths.py) on the final netlist
     - FAIL on layout r28: 44 registers (u_ring.read_data, failed, unknown, req, waiting,
       out_data)
     - PASS on layout r38 (and on layout r30): 205 clk_ring registers, 3 allowed first
       stages reached
   * - node unit bench: a request is withdrawn and the tag state cleared at the third
       clk_ring edge after the data path reset, and kept at the second
     - (the old bench expected the first edge)
     - PASS
   * - est_commit_order, whose set may now come at f + 2 or f + 3
     - PASS
     - PASS

The sign-off crossings check follows rst_n only to the first registers it reaches, and so
passed on release 1.3 as well. Its entry for rst_n now lists those registers (the stages of
u_rst_dsp and u_rst_set and the clock multiplexers' enables and samples), and the reset path
check covers the registers behind the synchronizers.

Layouts
-------

New layouts
~~~~~~~~~~~

The repaired RTL synthesizes to another netlist throughout (75,989 cells against 76,364,
with units such as u_est 266 cells smaller), and the placement and the clock tree moved with
it. Layout r30 is the flow of release 1.3 with one change, the routed clock balance and slew
repair extracting with the kit's max rules (trial exp29 of release 1.3). Six more layouts
tried to win back what it lost against release 1.3, each from a cause read in r30's or the
previous trial's reports. Figures are sign-off's at ss (setup, insertion and skew with the
parasitics check's extraction) and hold at ff; power is the power check's at the workload.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup (ns)
     - Hold (ns)
     - clk_dsp insertion, func_a / func_b / shift (ns)
     - Skew (ns)
     - Power (mW)
     - Overflow (tracks)
   * - r28 (release 1.3)
     - release 1.3's RTL and flow
     - +0.339
     - +0.096
     - 4.322 / 4.284 / 4.053
     - 0.530
     - 271.8
     - 558
   * - r30
     - repaired RTL; routed balance and slew repair on the max rules
     - +0.118
     - +0.059
     - 4.406 / 4.369 / 4.102
     - 0.494
     - 270.0
     - 2,000
   * - r31
     - r30 and a second column driver for leaves beyond 450 um (a column around the SRAMs
       drove 0.42 pF over 1 mm in 0.46 ns)
     - +0.099
     - +0.065
     - 4.356 / 4.322 / 4.079
     - 0.559
     - not measured
     - 1,619
   * - r32
     - r30 with synthesis at high effort (synthesis estimated a 0.32 ns miss)
     - -0.187 (recovery of the reset tree to u_dly_s3 and u_cap_mon; setup +0.300)
     - +0.071
     - 4.342 / 4.335 / 4.055
     - 0.497
     - 272.0
     - 888
   * - r33
     - r32 and the column drivers of r31
     - -0.164 by the flow's figures, not signed off
     - not run
     - 4.143 in func_a by the flow's figures
     - 0.571
     - not measured
     - 761
   * - r34
     - r32 with every stage's wire estimates on the max rules
     - +0.549
     - +0.047
     - 4.337 / 4.293 / 4.057
     - 0.471
     - 277.0
     - 1,400
   * - r35
     - r34 and a hold margin of 0.15 ns
     - +0.309 by the flow's figures, not signed off
     - +0.078 by the flow's figures
     - not run
     - not run
     - not measured
     - 1,371
   * - r36
     - r35 and a setup margin of 0.1 ns
     - +0.503
     - +0.066
     - 4.281 / 4.234 / 3.994
     - 0.434
     - 277.6
     - 1,281
   * - r37
     - r36 and a slew margin of 15%
     - +0.197; electrical fails (two clock branch inputs at 0.503 ns)
     - +0.074
     - 4.175 in func_a by the flow's figures
     - 0.521
     - 279.8
     - 1,386

The estimates on the max rules (r34 to r37) close setup and recovery with room, and r36
alone met release 1.3's insertion in every mode, but they add 3,500 slew buffers and
take the workload's power over the 277 mW target. The second column driver moved the
insertion by less than the placements differ and raised the skew. High effort in synthesis
left a reset tree of 28 buffers in a row to the east end, which missed recovery by 0.19 ns at
sign-off while the flow's extraction gave it room. None of these changes was kept. Layout
r30 passed the whole sign-off (SIGNOFF PASS, 30 checks, the record run of commit 4e685e8),
and a release run of commit a9bd427 rebuilt it byte for byte, but it is worse than release
1.3 in setup and hold slack, clk_dsp insertion, global route overflow, IR drop and via4
current, so it was not released.

The ECO
~~~~~~~

Layout r38 keeps release 1.3's routed layout r28 and brings it to the repaired RTL by an
ECO (doc/eco.rst). Synthesis builds the repaired RTL's operators as release 1.3's run built
them, the target netlist takes r28's scan chains and clock network, and the ECO changes 10
cells out and 30 in, 84 nets, and keeps 172,466 of 172,484 cells in place and 126,671 of
126,754 nets with their wires. The routed balance and slew repair extract with the
platform's rules again, as for r28. The whole sign-off of r38 passed (SIGNOFF PASS, 30
checks, with ``--record``, which renewed runs/signoff.csv), and so did our own checks, but
for the clock report's insertion limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (release 1.3)
     - r38 (release 1.4)
   * - Setup at ss, func_a / func_b / shift (ns)
     - +0.339313 / +2.5880 / +2.9811
     - +0.339310 / +2.5897 / +2.9811
   * - Hold at ff / at ss in func_a (ns)
     - +0.096146 / +0.3698
     - +0.096715 / +0.3694
   * - clk_dsp insertion at ss, func_a / func_b / shift (ns)
     - 4.322 / 4.284 / 4.053
     - 4.326 / 4.288 / 4.058
   * - clk_dsp skew at ss (ns)
     - 0.530
     - 0.530
   * - Power at the workload, total / clock network / registers / logic (mW)
     - 271.805 / 50.202 / 56.344 / 59.671
     - 271.818 / 50.205 / 56.354 / 59.672
   * - func_b power, measured (mW)
     - 214.5
     - 214.5
   * - Cell area (mm2)
     - 1.2865
     - 1.2867
   * - Global route overflow after repair (tracks)
     - 558
     - 558 (the base's route; the ECO routes only its own nets)
   * - Detailed route violations
     - 0
     - 0

Setup at ss in func_a is 3 fs lower and hold at ss 0.4 ps lower, while hold at ff gains
0.6 ps. Power and area grow by the six new registers and their logic: 0.013 mW, and 217 um2
of cells in against out, with one driver that the slew repair enlarged. The insertion grows
by 4 ps in every mode, and every clk_dsp sink moves with it, because the net from the scan clock multiplexer to the first root inverter gained 0.8 fF (0.0622 to
0.0630 pF at ss): that net runs on met3 through the ring node's cells, and the new registers
of the node sit beside it, one of their nets three tracks from its met3 run. Three ECO trials
tried to win the 4 ps back, each on a build of its own, the last two timed with the
parasitics, slack and electrical checks of sign-off and our clock report:

- taking the global routing capacity of met3 and met4 along the root net's wires: the ECO's
  incremental global route did not take the cut into account, and the route came out as
  before (not timed);
- holding the nets of the new cells near the clock root to met1 and met2: the new net left
  met3, but the cells' wires under the root run raised its ground capacitance, and the
  insertion became 4.328 / 4.290 / 4.059 ns;
- routing the multiplexer output nets again under the clock tree's spacing rule: the route
  got shorter but wider, and the insertion became 4.331 / 4.293 / 4.062 ns.

None was kept, and r38 is the layout of record. Its insertion misses the specification's
4.0 ns as release 1.3's did (signoff/pending).

What was not checked
--------------------

- The reset path check judges clk_ring registers only. The clk_dsp registers without a reset
  rely on clk_dsp stopping while rst_n is asserted.
- The node's tag state is kept through rst_ring_n and is fed by req and ack_sync, which
  rst_ring_n clears at once. A ring reset at the edge of a request can leave the two tag
  bits with different views. No check covers that crossing, and the data path's comparison
  of the request words is what keeps a late answer from being taken for another access.
- est_commit_stream checks the kicker only up to the stream's first boundary, because a set
  becomes active at nearly every boundary.

Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. A second review of the plan added cases 21 to 25. Each row gives the failing case, its severity, what we changed, and the test or run that covers it. Bench runs are named by their +test argument. A row whose cover is a later stage says so, and stays open until that stage has run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pickup difference was captured before its delay line while the monitor window started at the same time, so the two windows saw particles 11 + D samples apart. At 11 samples the band sums fell to 7% and their phase was 55 to 180 degrees off.
     - serious
     - The pickup is captured at its filter input, after the integer delay, and the monitor window starts MON_OFFSET samples later.
     - bench run estimator (known transit and phase, updated BAND_PHASE checked)
   * - R2
     - Integer delay and sum weights changed when the ring write landed, while the fractional delay changed with the next tap set, so pickup 0 sat at 39.9 samples in between.
     - serious
     - Every filter setting goes through the pending copy and a commit, and all of them switch at one frame boundary.
     - bench run commit (old or new response for every kicker sample)
   * - R3
     - With cut-through forwarding a read's data left 80 ns after its address, against a 100 to 150 ns round trip into clk_dsp.
     - serious
     - Store-and-forward nodes give a read 320 ns. A late read is forwarded with status bit 1.
     - bench run ring (reads in both settings and during a switch)
   * - R4
     - All banks swapping on one edge mixed the old difference response with the new null for about six kicker samples.
     - minor
     - Each filter swaps when the first marked sample reaches it.
     - bench run commit
   * - R5
     - The null was measured only after all four pickup kinds, so each phase change spoiled it for a long time.
     - minor
     - Kinds alternate pickup and sum.
     - bench run estimator (kind order read from EST_STATUS)
   * - R6
     - A toggle handshake lost or repeated a transfer when one side alone was reset.
     - serious
     - Four-phase handshakes whose idle state is the reset state of both sides, with no request while the other side is in reset.
     - bench runs reset_min (each reset alone and together, in every cycle of a read and a write), reset_dsp, reset_ring; ring unit bench
   * - R7
     - Case analysis on ports could not select a clock mux leg, because the selects pass through synchronizers.
     - serious
     - AND-OR cell u_join in each mux, case analysis on its enable pins per mode, each with its reason.
     - sign-off constrained and crossings checks in each mode (first run with the placed layout)
   * - R8
     - SRAM contents survived reset: stale words were emitted as valid, and accumulators added onto old sums.
     - serious
     - Fill counters mask unwritten words, the first frame of each kind overwrites, and a kind with a clock switch restarts.
     - bench runs reset_dsp (D = 255 in setting B) and delays; gate simulation from random starts in sign-off (not run yet)
   * - R9
     - A ring reset alone switched the data path clock back to clk_a.
     - serious
     - CLOCK_SELECT and all settings belong to rst_n.
     - bench run reset_ring (ring reset alone in setting B with traffic)
   * - R10
     - 256 frames at full scale could wrap a 32-bit accumulator.
     - minor
     - Saturating accumulators, at most 256 frames.
     - estimator unit test
   * - R11
     - The clk_dsp insertion estimate of 1 ns for 5 mm was too low.
     - serious
     - The first trunk (eight taps, builder levels below) measured 5.7 ns, and the first own tree with 128 taps 4.33 ns. clk_dsp is now built whole by our own script: a root run, four branch stages of 4, 2, 4 and 8 children, 256 column drivers that drive clkinv_8 leaves of compact groups directly, clock gates copied beside the columns, and a balance step that pads early sub-trees. See R25 for the layer.
     - closed: 3.81 ns insertion and 0.38 ns skew at ss in func_a on the layout of 0fb9c50 (make clocks, runs/clock_tree.rst and runs/route_tree.rst)
   * - R12
     - The 1,100 um centre slice would sit at 74 to 81% before the tree.
     - serious
     - Slices are sized from the synthesized area of their units.
     - placement density map and global route overflow, runs/
   * - R13
     - The limit pattern ring_* gave the ring reset an 18 ns budget.
     - minor
     - The limits name ring_in_* and ring_out_*.
     - sign-off sdc check
   * - R14
     - The cell threshold let the outline pass 7 mm2.
     - serious
     - The bound is 1.38 mm2 of cell area, and BANDS is chosen within it.
     - first synthesis, runs/
   * - R15
     - SRAM control pins face the neighbouring slice, away from their data pins.
     - minor
     - The floorplan keeps the channels on both sides of every column clear.
     - floorplan document, global route congestion
   * - R16
     - The half-cycle SRAM read ignored the later falling edge through the muxes.
     - minor
     - Read paths are timed from the falling edge as propagated.
     - sign-off setup in each mode
   * - R21
     - An accumulation of 256 frames could mix frames of both clocks, or of old and new delays, and load a phase right for neither.
     - serious
     - A clock switch, or a boundary that changes any integer delay or MON_OFFSET, abandons the whole kind, which restarts with an overwriting frame.
     - estimator unit bench (abandon in every state); not yet in the top-level bench, which changes no delay in mid-kind
   * - R22
     - A write's status left before the write could complete, so a failed write looked successful.
     - serious
     - The status is byte 8, after the data, and leaves 400 ns after byte 7 arrived. Status bit 1 covers the write.
     - bench runs ring and reset_dsp (writes while rst_n is asserted fail with status bit 1)
   * - R23
     - A frame boundary between two related writes left a mixed setting for a whole frame.
     - serious
     - Writes only change the pending copy, and a commit copies all marked values at once. The set applies at the first boundary after its taps are ready.
     - bench run commit
   * - R24
     - A valid gap on one pickup left its alignment or the kicker's response undefined.
     - serious
     - All lines advance every cycle and store valid. Invalid samples count as zero, and kick_valid falls for every kicker sample that reads one.
     - bench run delays (valid gaps, one plate missing)
   * - R25
     - A met4 trunk running east-west would cross every vertical met4 power strap.
     - serious
     - The branch nets route on met3 and met4 at double spacing and plain width; the stages are set by capacitance, and the wide rule gave 0.23 ns more insertion and 0.54 ns edges.
     - closed: routed clean, sign-off clock checks pass (runs/route_tree.rst)

Release 1.2
-----------

The plan of release 1.2 (clock gates on the held registers, to lower power at the workload)
was reviewed in the same way before its RTL landed, from the requirements, the
specification's table of the new gates, the RTL change and the clock tree script.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - The clock tree script named the estimator's and updater's gates and passed over any other gate cell. It takes every sink off clk_dsp first, so a new gate would have been left with no clock at all.
     - serious
     - The script finds every gate among the sinks of clk_dsp by its cell (sky130_fd_sc_hd__sdlclkp), and builds copies for each.
     - layout runs g1 to g4 (111 gates, every one with copies); the clock report counts 14,123 sinks in every mode, the gated ones included (runs/clock_gating.rst)
   * - R27
     - The power target has no budget: the held flip-flops cost 16.7 mW, so 19.5 mW of savings needs their leaves as well, and each idle gate copy costs about 3 uW with its clock pin and wire. With copies of 8 flip-flops within 70 um the held groups need about 1,000 copies, because their registers lie spread among their loads.
     - moderate
     - The bound was measured on release 1.1 before the RTL change (runs/power_analysis.rst), and every layout of the gated RTL is judged by the sign-off power check, before routing on copy counts.
     - power analysis of release 1.1; power check on layouts g3, g4 and g6 (105.9 mW of clock network and registers on g6)
   * - R28
     - An enable taken from a description rather than from the RTL's own load term can load a group in another cycle than before, for example the sum filter, which swaps four cycles after the difference filters, or a shadow write in the cycle of the mark.
     - serious
     - Each enable is the load term of the register it gates: the filter's own in_mark, the band's write, the field's ring write, the carry of a marked field or the updater write, and apply_set. No hold multiplexer remains behind a gate.
     - tests/unit/gating: release 1.1's units beside the gated ones, 400,000 cycles each, every output and held register equal each cycle; top-level bench unchanged and passing
   * - R29
     - A placement density of 0.40 and the gating taken together would leave neither effect measured. 0.40 lowered the overflow but lost setup slack, and spreads the centre, which adds wire power.
     - moderate
     - Release 1.1's RTL was laid out at 0.40 first as a baseline through timing, clocks and power (runs/density_baseline.rst), and the gating was judged on its own.
     - density baseline run
   * - R30
     - The mutant check runs the top-level bench alone. A gate held open behind a hold multiplexer changes nothing that a bench can see, and one that the top-level bench never exercises survives.
     - moderate
     - No hold multiplexer remains behind a new gate. The survivor of the mutant check on the gated RTL (the test enable of shadow band 0 of u_fir_d0 stuck at 1) fails the filter unit bench (tests/unit/dp gate-fault), and the gating benches fail on a pending, staged, active or shadow gate held open.
     - make test-units; mutant check 27 of 30 (bar 26)
   * - R31
     - The copies hang on the nets into the column drivers, and about 1,000 more of them load the last branch stage. On layout g3 the latest sink moved to the centre, behind a level-2 pad that the balance had chosen with the placement parasitics, and insertion rose from 3.845 to 3.982 ns against 4.0.
     - moderate
     - The balance at the tree step keeps every padded sub-tree 0.2 ns before the latest sink in place of 0.1 (CLOCK_BALANCE_GUARD), which leaves the rest to the routed balance.
     - layout g4: insertion 3.871 ns and skew 0.344 ns in func_a at ss; layout g6, after the routed slew repair: 3.863 ns and 0.457 ns, sign-off clocks 24 of 24 (runs/clock_gating.rst)
   * - R32
     - Gate copies hang beside the column drivers, so a column group of copies alone had a driver that drove nothing: 67 of 256 in release 1.1, about 1.5 mW, against the rule that every cell serves the function.
     - minor
     - A column group of gate copies alone gets no column driver.
     - layout g3: 185 column drivers, each with a load
   * - R33
     - The clock tree copies every gate into cells that the RTL lacks. With the 1,593 copies of release 1.2 the routed netlist no longer proves against the RTL within the budget (exit 2 after 2,734 s), where release 1.1's 596 copies still did.
     - moderate
     - The routed netlist is proved against the placed netlist, register by register with the gate copies allowed; the placed netlist is proved against the RTL. The assumption that copies power up as their gate does is stated with the job.
     - make equiv-route: exit 0 in 4 s on layout g6; make equiv-route-fault fails on a gate copy moved to another enable (tools/README.rst)
   * - R34
     - The first release run of release 1.2 was made on commit fb01a23, which still carried CI's old routed equivalence job, so the test command failed on the commit that was named as the release.
     - moderate
     - Release 1.2 was made again, in a fresh clone of commit e28b47f, which carries the routed job against the placed netlist and differs from fb01a23 only in files that no stage of the release reads; the release is named by e28b47f.
     - release run of e28b47f: SIGNOFF PASS under the release bars, own checks and view check pass, the same final DEF, netlist and database as the first run; CI passed on e28b47f in 3,178 s (runs/release_1_2.rst)
   * - R35
     - func_b's power was given only as an estimate: the workload run keeps the clock select at A, so the power check run in func_b took clk_dsp at clk_a's 9.09 ns. Given the run at 12.5 ns, the check fails its period item for clk_a, since it counts each clock's registers without the mode's case analysis and finds clk_a and clk_b tied.
     - minor
     - The workload run is given +period_ns=12.5 ahead of the check's own period, through the configuration's power_run variable, so the check measures func_b on the signed-off layout. The period item stays open as a 'tool:' row in signoff/pending, and scripts/power_func_b.py stands in for it with the mode's own clock reach (clk_a 2 register clock pins, clk_b 14,127).
     - make power-func-b: 231.8 mW on release 1.1, 214.8 mW on release 1.2; make power-func-b-fault fails on func_a's clock reach (runs/power_func_b.rst)

Release 1.3
-----------

The RTL repairs of release 1.3 (the order of a held commit and a finished kind, invalid
kicker and sum samples, the request words after a stop of clk_dsp, and the handshake words
through a reset) were reviewed in the same way before their layout, from the requirements,
the specification and the RTL change. R36 to R39 are the faults that the repairs mend, R40
to R42 what the review found in the repairs, and R43 a fault of our own clock report found
after the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - A commit held behind a set was carried in the cycle after swap_busy fell, in which the updater also started on a finished kind, so the kind accumulated under the old delays was applied in one set with a new delay or MON_OFFSET, and the same set was applied twice.
     - serious
     - The updater starts no measurement while a commit is held. The commit is carried first, and its set discards the kind at its boundary when it changes a delay or MON_OFFSET. Release 1.4 replaces this order by that of R44.
     - top-level bench run est_commit_order
   * - R37
     - With one plate held invalid, every kicker and combined-sum sample is invalid, but the estimator stored their values, and the null walked by NULL_STEP on samples that the kicker does not act on.
     - moderate
     - The estimator stores an invalid kicker or sum sample as zero, as it does the pickup and monitor samples.
     - top-level bench run est_invalid_sum
   * - R38
     - With clk_a stopped between the two stages of the request synchronizer, the data path copied the words of a later, withdrawn write after the restart and answered it with the tag of a write after that, so a withdrawn write landed and a write reported done was lost.
     - serious
     - Every request word has a two-stage synchronizer beside the request's, and the access copies the words of the same edge as its request. The ring node loads them a clk_ring cycle before the request and keeps them until its next request.
     - ring bench: clk_a stopped after each of six edges and resumed at each of twelve, 144 runs
   * - R39
     - rst_ring_n cleared the request words while the data path's synchronizer still showed the request, and rst_n cleared the answer words while the node's synchronizer still showed the acknowledge, so a transfer could land in another register or return a word that no register held.
     - serious
     - Neither the request words nor the answer words have a reset.
     - node and settings benches: the words held through a reset in each cycle of a transfer; ring bench: both resets at every point of a write and of a read's answer
   * - R40
     - With a one-bit tag, a request sampled before one stop of clk_dsp and answered after it could carry the tag of the request that is up then (two requests across two stops, or a ring reset in the cycle after a request rose), and the node took the answer for it.
     - moderate
     - The data path raises the acknowledge only while the request it samples carries the same write bit, address, data and tag as the access it carried out. An access taken in before the stop is carried out unanswered, and the request that is up is taken next.
     - ring bench cases of both sequences
   * - R41
     - rst_n clears the node's request tag while its acknowledge synchronizer can still show an answer, so during rst_n a stale answer could match the cleared tag.
     - moderate
     - The node takes no answer while its copy of rst_n is asserted.
     - ring bench case of the sequence
   * - R42
     - A kind abandoned at a boundary restarts in the same frame, so the first frame of a sum kind after a change of the sum delays holds a few combined-sum and kicker samples that passed the old delays (7 and 9 of 256 by the review's count).
     - minor
     - None. The restart is release 1.2's, and the samples are a few of 256 in one frame of the kind. The specification gives the pickup case only.
     - not covered by a test; listed as a known weakness
   * - R43
     - The clock report judged the 4.0 ns insertion with the flow's extraction, which gives the clock nets less delay at ss than sign-off's. With the parasitics of the release run's whole sign-off, insertion is 4.322 ns in func_a (release 1.2's layout: 4.224 ns), while the port registers' mean arrival in sign-off's own clocks check, 4.043 ns, already lay above the reported 3.947 ns.
     - serious
     - The clock report reads a sign-off run's parasitics in make signoff and make release. The tree is not rebuilt in release 1.3, so the target stays open in signoff/pending.
     - make clocks with the release run's parasitics: FAIL on insertion in every mode (runs/release_1_3.rst)

Release 1.4
-----------

Release 1.4 mends three faults of release 1.3, each on legal input, in one new layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R44
     - With a commit in every frame, each set ended with a commit held again, whose carry went ahead of the finished kind, so the updater never measured again (the update count advanced once or not at all in 28 frames).
     - serious
     - A held commit and a finished kind are served in the order in which they arose. A kind waiting at the commit write is measured first, and a kind that finishes while the commit is held waits for its set.
     - top-level bench run est_commit_stream, inside est_control
   * - R45
     - The node decided to take an answer from dsp_rst_n and from a tag that dsp_rst_n cleared, and both fall at once when rst_n is asserted. At an edge that takes an answer, req, failed and the 32 bits of read_data could each see another view, and a frame could return status done with a word that mixes the register's value and zeros.
     - serious
     - The node takes dsp_rst_n through two flip-flops and decides from that view alone, clears the tag state synchronously from it, and reads CLOCK_SELECT through two flip-flops. A local write also fails when the view shows the reset before its status byte.
     - scripts/reset_paths.py on the final netlist (make reset-paths, with its fault); node unit bench
   * - R46
     - In four-state simulation the node's request data word, loaded only by writes, stayed unknown until the first data path write, and every data path read before it failed.
     - moderate
     - A read loads the request's data word with zero.
     - four-state check: data path reads after reset
   * - R47
     - A CLOCK_SELECT write whose frame met a 160 ns rst_n released two to three clk_ring cycles before edge c + 11 landed in CLOCK_SELECT, which the synchronizer had released, while the node's view of the reset still failed it: status 3 on the ring, yet clk_dsp moved to clk_b.
     - serious
     - A local write lands only while the node's view shows the data path out of reset, so a write that the view fails never lands.
     - top-level bench run reset_min (CLOCK_SELECT write against an rst_n pulse at every 10 ns of the frame); ring unit bench
   * - R48
     - rst_ring_n clears the node's frame registers at once, and CLOCK_SELECT, reset by rst_n alone, took its enable, address decode and data bit through logic from them. A ring reset near edge c + 11 could write CLOCK_SELECT with a cleared bit, or turn a COMMIT write into a CLOCK_SELECT write, without any status.
     - serious
     - A CLOCK_SELECT write leaves the node as a set or a clear strobe of the node's reset, at most one high, and reaches CLOCK_SELECT through two flip-flops, at edge c + 14.
     - scripts/reset_paths.py for rst_ring_n into clk_ring and clk_dsp (make reset-paths, with its fault)
   * - R49
     - The tag state, kept through rst_ring_n, took req and the synchronized acknowledge, which rst_ring_n cleared at once, so a ring reset at the edge of a request could leave its bits with different views.
     - moderate
     - The tag state reads req through two flip-flops without a reset, and the acknowledge's synchronizer has no reset.
     - scripts/reset_paths.py for rst_ring_n (make reset-paths)

Not adopted
-----------

- A cell limit of 90,000 in the limits. The limit is a ceiling at about twice the estimate, because synthesis settings alone move the count by half, and the area bound of R14 governs the size.
- Goals on the sign-off command's clock skew and latency figures. Those count one level's registers and the bounding box, not the SRAM clock pins or the insertion from the pin through the multiplexers, so our own script measures both (R11).

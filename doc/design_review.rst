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
     - Store-and-forward nodes give a read 360 ns. A late read is forwarded with status bit 1.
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

Not adopted
-----------

- A cell limit of 90,000 in the limits. The limit is a ceiling at about twice the estimate, because synthesis settings alone move the count by half, and the area bound of R14 governs the size.
- Goals on the sign-off command's clock skew and latency figures. Those count one level's registers and the bounding box, not the SRAM clock pins or the insertion from the pin through the multiplexers, so our own script measures both (R11).

Coverage and mutants of the top-level testbench
===============================================

The top-level testbench passed the bench check on 1abcc3e, and the sign-off command's
coverage and mutant checks passed their own bars. We measured line and branch coverage
per module, added bench runs where code was not reached, and answered the surviving
mutants with targeted checks. The RTL was not changed.

How it was measured
-------------------

Coverage comes from ``signoff run signoff/gesso_tcc.toml --only coverage``, which reports
totals only. ``scripts/coverage_table.py`` reads the data that the run leaves in its
coverage folder and prints lines and branches per module and in total, with the run's
own rules: the instances of a module count as one, points in constant code are left out,
and so are the configuration's exclusions. It fails when a module or the total is below
90%. Its totals agree with the command's before and after. ``make test-coverage`` runs
the check, the table, and the table on a copy in which sync_bit is never reached, which
must fail on that module alone::

    sync_bit                   0 / 7        0.00 %        0 / 2        0.00 %
    FAIL coverage below 90 %: sync_bit branches 0.00 %
    FAIL coverage below 90 %: sync_bit lines 0.00 %
    PASS coverage fault: the check fails the copy in which sync_bit is never reached

Mutants come from ``signoff run signoff/gesso_tcc.toml --only mutants``, with the
default draw.

Coverage before and after
-------------------------

Every module not listed was at 100% of lines and branches before and after.
split_multiplier has no branch.

.. list-table::
   :header-rows: 1

   * - Module
     - Lines before (%)
     - Lines after (%)
     - Branches before (%)
     - Branches after (%)
   * - coef_updater
     - 96.99 (290 of 299)
     - 100 (293 of 293)
     - 93.81 (91 of 97)
     - 100 (94 of 94)
   * - cordic
     - 98.72 (77 of 78)
     - 100 (77 of 77)
     - 97.96 (48 of 49)
     - 100 (48 of 48)
   * - reset_sync
     - 100 (4 of 4)
     - 100 (4 of 4)
     - 75.00 (3 of 4)
     - 100 (4 of 4)
   * - spectrum_estimator
     - 96.65 (173 of 179)
     - 100 (175 of 175)
     - 94.57 (87 of 92)
     - 100 (88 of 88)
   * - total
     - 98.74 (1250 of 1266)
     - 100 (1255 of 1255)
     - 97.77 (571 of 584)
     - 100 (576 of 576)

reset_sync was the only module below 90%: the bench tied scan_mode low, so the reset
bypass was never taken. The rest were the updater's handling of a zero or an oversized
band sum, a finished kind that waits for a swap, the estimator stopped by CONTROL outside a
transform, and code that cannot be reached.

Runs added
----------

- latency, second part: scan mode with scan_en low. The kicker is checked edge by edge of
  clk_scan, since the scoreboard follows clk_a and clk_b only. The first valid sample comes
  at edge 14 after the release (2 + 10 + BANDS - 1, with the reset not synchronized), one
  missing plate sample clears kick_valid for exactly BANDS samples from ten edges later,
  and writing CLOCK_SELECT does not move clk_dsp off clk_scan.
- ring, last part: in setting B, clk_b is held low from edge c + 1 of a frame. A read whose
  clock runs again after c + 11, and a write held past c + 19, cannot be acknowledged by
  their deadlines, so both must fail with status bit 1, the read must return zero, and
  CONTROL must keep its value.
- est_control, a new run: full-scale opposed tones at half the sample rate on pickup 0 and
  the monitor, three frames per kind, and taps that stay zero. A second set is armed while
  the kind finishes, so the finished kind waits for the swap and its update must use the
  new target phase (BAND_PHASE[0][0] 0xA000). Bands 1 and 2 have a zero sum and must keep
  their phases. CONTROL is then cleared before kind 1 begins, in a finished kind, and
  between two frames, and EST_STATUS must show kind 0 each time. A second measurement
  with a constant and a tone in bin 255 checks the band 1 phase against the cross
  spectrum computed in the bench (0x1DC4, within 180 units).

The bench check took 91 s before and 96 s after, almost all of it the build, and the runs
simulate for 6.6 s and 9.8 s in all. The bench has 12 runs, the most that sign-off takes.

Exclusions
----------

Four pieces of code cannot be reached by design. Each is a ``[[coverage.exclude]]`` in
signoff/gesso_tcc.toml with its reason, and together they leave out 8 of 717 points:

- the default arm of the updater's state, which holds only the codes of its type;
- the updater's wait for a swap in TAP_WRITE, because only its own taps_ready arms a swap
  and it starts only while swap_busy is low;
- the CORDIC's arctan beyond step 19, since the rotation ends at step 20;
- the saturation of the accumulators, since a bin adds at most 2^21 per frame and a kind
  has at most 256 frames.

Mutants before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 85%
   * - control
     - 14 of 20 (70%)
     - 17 of 20 (85%)
     - 70%

Each new check was seen to fail on the mutant it targets:

- 97, ring_node reads timed against the write deadline: caught by ring, "a read with
  clk_dsp stopped until c + 11 succeeded (0x00000001)".
- 102, updater band sums taking a word in every cycle: caught by est_control,
  "BAND_PHASE[0][1] is 0x0c0b, expected 0x1dc4".
- 105, estimator busy inverted on the kind: caught by est_control, "EST_STATUS after
  CONTROL was cleared before a kind began: 0x0103 reads 0x00010001".

Survivors
---------

We took the six survivors up again with the mutant run in build folder mutants-run1, on
12cada1, which gave the same figures as before (771 s at two cores). Two of them are now
told apart by unit bench checks, and four change no output at any port. The command's
mutant check judges the top-level testbench only, so its figures do not move. The run in
build folder mutants-run2, on 91cace2 with the testbench and RTL unchanged, confirms them.

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-run1 (12cada1)
     - mutants-run2 (91cace2)
     - Bar
   * - all
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 85%
   * - control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 70%

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 5
     - u_upd.state[1] stuck at 1 in the launch logic of GAIN
     - no port difference
   * - 6
     - u_est.issue_fft waits on snapshot 0 instead of snap_sel
     - killed by the estimator unit bench: "frame work of every kind: 4796, 4800 cycles"
   * - 16
     - test enable of the estimator's clock gate stuck at 1
     - no port difference
   * - 98
     - u_est.count never reset
     - no port difference
   * - 101
     - u_est.halt never raised
     - no port difference
   * - 108
     - u_set.swap_hold counting on from zero
     - killed by the settings unit bench: "swap_busy rises only after taps_ready"

The two that the unit benches kill:

- 6. In a sum kind the sum window (snapshot 1, offset 0) ends first and is transformed
  first. The mutant waits for snapshot 0, the kicker window, which ends four samples later,
  so every sum frame ends four cycles late. Pickup kinds are not affected, because the
  monitor window ends at most 511 cycles in and the first transform takes about 2,100. The
  spectra are the same, and at the ports only the change of the EST_STATUS count and what
  follows it moves by four cycles, inside the "about 5,000 cycles" that the specification
  allows a frame. The estimator unit bench logs every frame's work time, and now requires
  the same time for every kind (4,796 cycles).
- 108. In the design swap_busy is high while a set is armed and for 16 cycles after the
  boundary that applies it. With the condition stuck, swap_hold wraps from 0 to 31 and
  counts down for ever, so swap_busy is high in 31 cycles of every 32 from reset on. The
  carry of a commit, the updater's start and each of its 15 tap writes then wait for the
  one low cycle, up to 31 cycles each. Values, order and the apply rule are unchanged, and
  at the ports the only difference is that a set whose taps become ready within about 500
  cycles of a boundary is applied a frame later. The specification bounds neither the
  updater's time nor a commit's, so the top-level testbench does not pin it. The settings
  unit bench now checks that swap_busy rises only in the cycle after taps_ready, which
  fails on the mutant from the first cycles after reset (1,540 errors).

The four that no test at the ports can tell apart:

- 5. GAIN is 4'b0111 and STEP_ROTATE is 4'b0101, so with bit 1 forced the launch logic
  takes STEP_ROTATE for GAIN. In the first cycle of STEP_ROTATE waiting is low and filter
  is 0, since IDLE cleared it, so one more launch enters the shared multiplier. Its
  product_valid comes two cycles later, while STEP_ROTATE waits at least 20 cycles for
  cordic_done, and product_valid is only read in STEP_SCALE, GAIN, SCALE and PHASE. No
  register but mult_pipe sees the launch.
- 16. With SCE held at 1, clk_est runs in every cycle, not only while est_enable or
  est_busy is high. The gate closes only in IDLE with kind 0, count 0 and CONTROL clear.
  By then capturing is low (cleared by a halt or by the end of both windows) and the read,
  write and tracking enables are low, so an extra edge leaves every reset register as it
  is. The registers without reset (samples, addresses, butterfly pipeline, accumulator
  words) may change, but each is read only behind an enable that is low, and the SRAMs see
  neither a read nor a write. When CONTROL is set again both versions pass the next edge,
  because the latch is open while clk_dsp is low.
- 98. rst_n stops clk_dsp, since it clears both multiplexer enables, and clears
  est_enable at once through rst_dsp_n. A count left from before the reset keeps est_busy
  high, so the gate passes the first clk_dsp edge after the release, where CONTROL is clear
  and the sequencer loads 0. At that edge the settings have not yet taken any ring access,
  because the request passes a two-stage synchronizer, so no EST_STATUS read can show the
  old count. The count reaches nothing else but the gate and the estimator's own frame
  tests, which need CONTROL set.
- 101. A halt matters only when CONTROL is cleared or abandon pulses (a clock switch) in
  TRANSFORM or CROSS. The sequencer's own branches still return the state to IDLE and clear
  count and kind, so kind, count, busy and kind_ready follow the design. What the mutant
  leaves running is the dropped frame's remaining work: the capture goes on until both
  windows are full, and up to eight reads and writes drain from the pipeline. Where the
  gate closes first, the held writes are made at the first edge after CONTROL is set
  again. None of this reaches an output. A frame's work ends within about 4,800 of its
  8,192 cycles, so no boundary finds the estimator in TRANSFORM or CROSS and the next frame
  starts from IDLE as in the design. Its capture rewrites every address of both snapshots
  after the last stray write and before the transform reads them, and with count at 0 it
  overwrites every accumulator bin before any later frame or the updater reads one.

Not checked
-----------

The three runs that changed pass in the bench, coverage and mutant checks, and also in the
four-state simulator with seed 1. They have not run on the synthesized or routed netlist
(gatesim), which waits for the routed layout. ``make test-coverage`` has not been added to
``make test``, because coverage joins CI at RTL freeze.

The new unit bench checks were seen to fail on copies of the RTL with mutants 6 and 108
written in by hand, and pass on the RTL. The command's mutant check still counts both as
survivors, since it runs the top-level testbench alone.

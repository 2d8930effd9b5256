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

Six survivors remain. None can change a port or a register value that a short run
reaches:

- 5, updater state bit 1 stuck at 1 in the multiplier launch: it adds one launch in
  STEP_ROTATE, whose product nothing reads while the state waits 40 cycles for the CORDIC.
- 6, the estimator's first transform waiting on snapshot 0 instead of its own: the other
  window ends at most 255 samples later, and the first transform takes about 2,100 cycles.
- 16, the estimator's clock gate held open: the estimator holds every output while it is
  idle with CONTROL clear.
- 98, the estimator's frame count not reset: CONTROL resets to 0 and a count above zero
  keeps the estimator's clock running, so the count is cleared at the first clock edge.
- 101, halt never raised: a stopped frame's accesses drain within eight cycles, no frame
  can start before the next boundary, and the next frame overwrites every bin.
- 108, swap_hold counting on from zero: swap_busy then falls one cycle in 32, which delays
  commits, the updater's start and each tap write by up to 31 cycles. The specification
  bounds none of these times, so no check of outcomes can see it.

Not checked
-----------

The three runs that changed pass in the bench, coverage and mutant checks, and also in the
four-state simulator with seed 1. They have not run on the synthesized or routed netlist
(gatesim), which waits for the routed layout. ``make test-coverage`` has not been added to
``make test``, because coverage joins CI at RTL freeze.

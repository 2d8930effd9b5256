RTL repairs of release 1.3
==========================

Release 1.2 broke four rules of the specification, each on a legal input: a measurement was
applied in one set with a held commit that changed a delay, invalid kicker and sum samples
entered the snapshots, a withdrawn write landed after a stop of clk_dsp, and a reset of one
side of the ring handshake cleared words that the other side could still take. The RTL was
repaired, each case got a test in our own benches that fails on the release 1.2 RTL
(25be053) and passes on the repaired one, and the block was laid out again from the new
RTL (layouts r26 to r28). A review of the repairs found two more ways in which an answer
could be taken for another request, which were mended before the last layout, and the
sign-off crossings check of layout r27 found a synthesis fault in the reset synchronizer.

Causes and repairs
------------------

- Commit and measurement. A commit held behind a set is carried in the cycle after
  swap_busy falls. The updater started a waiting kind in the same cycle, so it read
  accumulators of the old delays after the staged copy already held the new ones, and the
  kind escaped the discard at the new set's boundary. The updater now starts no measurement
  while a commit is held (input commit_held). The commit goes first, and its set discards
  the kind at its boundary when it changes a delay or MON_OFFSET.
- Invalid samples. The top level gave the estimator the kicker and combined-sum samples
  without their valids. The estimator now takes kick_valid and csum_valid and stores an
  invalid sample as zero.
- Request words after a stop. u_set copied the request words in the first cycle in which its
  synchronized request was high. After clk_a stopped between the synchronizer's stages, the
  copy was made after the restart, from words that the ring node had since loaded for a later,
  withdrawn write. Every word bit now has a two-stage synchronizer beside the request's
  (u_words_sync), and the access copies the words sampled at the same edge as its request.
  The ring node loads the words a clk_ring cycle before it raises the request (a read's
  request rises at c + 5, a write's at c + 9) and keeps them until its next request.
- Words through a reset. rst_ring_n cleared the request words and rst_n the answer words
  while the other side's synchronizer could still show the request or the acknowledge.
  Neither set of words has a reset now.

The review of these repairs (doc/design_review.rst, R40 to R42) found that an access taken
in before a stop could still be answered for a later request that carried the same one-bit
tag, and that rst_n clears the node's tag while an answer can still be synchronized. The
data path now raises the acknowledge only while the request it samples carries the same
words as the access that it carried out, and the node takes no answer while its copy of
rst_n is asserted (commit 20f9eb3).

Tests, before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Test
     - On 25be053 (release 1.2)
     - On the repaired RTL
   * - node bench: request words held from one edge before the request until two after it
       falls, and through rst_ring_n in each cycle of a request
     - FAIL, 91 word changes and 18 resets
     - PASS
   * - settings bench: answer words held until 120 ns after the acknowledge falls, and
       through rst_n at each edge of a read's answer
     - FAIL, 28 errors
     - PASS
   * - ring bench: clk_a stopped after each of six edges and resumed at each of twelve, with
       a withdrawn write and a third write or read (144 runs)
     - FAIL: the withdrawn write lands, a write reported done is lost, a read returns 0,
       an acknowledge of access 0x0150 is taken for request 0x0151
     - PASS
   * - ring bench: rst_ring_n at 88 points of a write with the crossing words skewed by 0.5
       to 8.5 ns, and rst_n at each edge of a read's answer
     - FAIL: a write mark on another register 1 and 2 ns before the copy edge, reads done
       with 0x00000000 and 0x00000020
     - PASS
   * - ring bench: the review's three sequences (42 runs)
     - FAIL on 0eb3057, the first repair: 34 runs take a FRAME word as CONTROL's
     - PASS from 20f9eb3
   * - top-level bench run est_commit_order
     - FAIL
     - PASS
   * - top-level bench run est_invalid_sum
     - FAIL
     - PASS

Three checks of the unit benches changed with the behaviour: the node bench expects the
request one cycle later, the settings bench no longer expects rst_n to clear the answer's
tag, and the bench cases of an access held across a stop of clk_dsp now expect the data
path to carry the stale access out unanswered and to answer the request that is up with its
own register, where they expected the stale answer to block it.

Layouts
-------

Each layout is ``make final THREADS=8`` from an empty build folder, judged by our clock
report and by ``signoff run --only slack,electrical,clocks,crossings,power``.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Setup ss / hold ff (ns, sign-off)
     - Insertion / skew func_a ss (ns)
     - Power (mW)
     - Overflow (tracks on gcell edges)
     - Verdict
   * - base
     - 25be053 (release 1.2)
     - not run
     - not run
     - not run
     - 521 on 484 (the flow's log)
     - same DEF as the release 1.2 run (sha256 ebfac68b...)
   * - r26
     - 0eb3057
     - +0.193 / +0.065
     - 3.881 / 0.443
     - 272.4 (clock 50.2, registers 56.2)
     - 669 on 619
     - five checks pass
   * - r27
     - 20f9eb3
     - +0.126 / +0.087
     - 3.866 / 0.486
     - 271.6
     - 256 on 237
     - crossings fails (reset/rst_n)
   * - r28
     - dee5ddd
     - +0.339 / +0.096
     - 3.947 / 0.487
     - 271.8 (clock 50.2, registers 56.3)
     - 558 on 486
     - five checks pass

On r27 the crossings check found rst_n reaching u_ring.failed, read_data and out_data
directly::

    fail reset/rst_n: in mode func_b, rst_n to u_ring.failed: stage 1 of 2 (u_ring.failed)
      must feed one flip-flop of its own clock and nothing else, ...

Synthesis had built the scan bypass multiplexer of u_rst_set (scan_mode ? rst_n : the second
stage) as an a222oi cell with a consensus term, rst_n AND the second stage, which the case
analysis of scan_mode cannot remove, and the new use of the node's copy of rst_n in its
acknowledge logic carried it into those registers. The multiplexer is now one a22o cell
(sky130_fd_sc_hd__a22o_4, as the clock multiplexers join their legs), and r28 passes the
check. Keeping the synchronizer's hierarchy alone did not help, since the consensus term was
built inside it.

The overflow moves between 256 and 669 tracks with each netlist, and the detailed route of
every layout has no violation. Insertion on r28 is 3.947 ns, 53 ps inside the limit: its
latest sink is a gated register of u_fir_d0's current bank, behind a gate copy at the west
end.

What went unchecked
-------------------

- In the simulator's four-state mode the top-level bench's ring run fails with 52 errors on
  the RTL from 20f9eb3 on (it passes on 0eb3057): every read of a data path register fails
  with status bit 1 until the first data path write after power-up. The data path compares
  the words it samples with its copy, and the ring node's data word has no reset and is
  loaded only by writes, so in four states the comparison is unknown. In silicon both hold
  samples of the same flip-flops. The sign-off bench runs in two states, and our four-state
  check makes no ring access, so neither sees it. It is listed in the README, not mended.
- A kind discarded by a set restarts one frame later than an abandoned one, since the
  discard falls in the cycle of the frame start, when the estimator is still in its ready
  state. The interface document now says so (Settings); the bench runs print it
  (EST_STATUS 0 in the two frames after the boundary) but do not check it.
- The unit bench cases of the review's sequences run on clk_a only, and the stopped-clock
  sweep stops clk_a after each of six clk_dsp edges, not at every point between them.
- R42 of the review (the first frame of a sum kind after a change of the sum delays holds a
  few samples of the old delays) is not covered by a test.


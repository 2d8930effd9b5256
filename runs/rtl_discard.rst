Finished kind across a delay set
================================

A set whose boundary changes an integer delay or MON_OFFSET already ended the estimator's
accumulation, but a kind whose frames were all accumulated, and which waited for the updater
while the set waited for its boundary, survived it. The updater then took the kind just after
the boundary and loaded a phase measured under the old delays into the new set.

The specification now says that such a set also discards a finished kind that the updater has
not begun to process (doc/interface.rst, requests that meet), and the reference model has the
rule. The top-level bench run est_control goes on with two delay sets: one committed in the
second frame of a kind, and one committed in its last frame, so that the kind is finished
while COMMIT bit 0 still reads 1.

Failing run on 613f9a0
----------------------

``signoff run --only design,bench`` on the RTL of 613f9a0, with the new cases::

    BENCH FAIL at 1789361.700 ns: delay set after the last frame: EST_STATUS 0x00030300 after
      the delay set, expected kind 0 restarted with no frames and 3 updates
    BENCH FAIL at 1863281.700 ns: kind 0 restarted under DELAY_DIFF[0] = 2: BAND_PHASE[0][0]
      is 0x2000, expected 0xa000

The set in mid-accumulation passed. The estimator's sequencer tested READY ahead of abandon,
so a finished kind ignored the abandon pulse and kept kind_ready.

Fix
---

The settings unit gives a discard pulse with the abandon of a set that changes a delay or
MON_OFFSET (a clock switch gives abandon alone), and the estimator drops a READY kind on it,
with its frame count, and keeps the kind number. The updater cannot have taken the kind by
then: a commit is held while the updater is busy, and swap_busy, which holds the updater in
its idle state, stays set from the arming of the set until after its boundary.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Bench items
     - est_control
   * - before the fix
     - 613f9a0
     - 17 of 18 (build delay)
     - fails, as above
   * - after the fix
     - 88e7dbc
     - 19 of 19 (build lead-bench1)
     - passes

The unit benches pass on the new RTL. The change comes after the RTL freeze, so synthesis,
equivalence and the whole flow were run again from it (runs/runs.rst). A clock switch still
keeps a finished kind, which the specification does not change.

Port constraints for the early sign-off
=======================================

The early sign-off of the placement of commit 8f8c155 failed on six sdc items: the scan
ports had delays in func_a and func_b, where no ``[[timing.port]]`` gives them a budget,
and in shift the digitizer, kicker and scan ports had delays, while the limits give the
digitizer and kicker budgets only in the function modes and the scan ports none at all.

Cause
-----

A port is held to a budget in every mode in which it has a delay. The SDC gave every port
the same delays in all three modes, although each mode uses only some of them: the scan
ports shift only while scan_en is 1, and in shift the digitizer and kicker port registers
take their scan input.

Fix
---

We first took the delays off the ports that a mode does not use. The constrained check
then failed on every such port (``8 inputs have no set_input_delay`` in func_a and func_b,
210 inputs and 25 outputs in shift), since it wants a delay on every port in every mode,
and the false path that we had put on scan_out matched no path without one. The check skips
the budget of a port whose every path an exception cuts, so the ports now keep their
delays in every mode and each mode cuts the ports that it does not use:

.. list-table::
   :header-rows: 1

   * - Mode
     - Cut in both directions
     - Reason
   * - func_a, func_b
     - scan_in, scan_out
     - scan_en is 0, so no scan input is selected and nothing samples scan_out
   * - shift
     - dig_*, kick_*
     - the port registers take their scan input, and the kicker is not sampled

The cuts are full false paths, so no port keeps a setup check without its hold check.

The scan ports get a budget in shift (``signoff/gesso_tcc.toml``): 0.5 to 18 ns at the
inputs and 0 to 18 ns at the outputs, against the mean clock arrival. They sit with the ring
pins on the west edge and, like the ring, leave 45% of the 40 ns period to the outside.
The entry tightens the ``"*"`` entry of the limits and takes its driver and load from it.
``constraints/ports.sdc`` writes the scan delays as 45% of the period of their clock,
which is 18 ns on clk_scan and clk_ring, and 4.1 ns on clk_a in the layout constraints.

Result
------

``signoff run signoff/gesso_tcc.toml --early`` on the same placed DEF::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 114 s
    PASS  constrained  26 of 26 items passed, 351 s
            note: timed by set_max_delay alone, with no port budget: rst_n, rst_ring_n
    PASS  exceptions   3 of 3 items passed, 351 s
    PASS  sdc          32 of 32 items passed, 351 s
    SIGNOFF PARTIAL gesso_tcc (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Constraints
     - sdc
     - constrained
     - exceptions
     - Verdict
   * - delays on every port in every mode
     - 6 items fail
     - pass
     - pass
     - FAIL
   * - delays only where used
     - pass
     - 6 items fail
     - 3 false paths match no path
     - FAIL
   * - delays everywhere, unused ports cut
     - pass
     - pass
     - pass
     - PARTIAL

The early run on the placement of commit 613f9a0, with the read gap of 202.8 um and setup
repair at placement, gives the same SIGNOFF PARTIAL.

What was not checked
--------------------

The early run has ideal clocks and no parasitics, so it does not judge slack or what the
port delays count from. Whether the cut paths are false is shown by the case analysis of
each mode, not by the command.

Scan shift through every chain
==============================

We simulated scan shift on the final netlist of the routed layout of the current RTL
(:doc:`route_current`), about 80,000 cells with the twelve SRAMs. The design is held in
shift from the first cycle (scan_mode and scan_en at 1, as in the shift constraints), both
resets are pulsed so that the clock multiplexers start with both legs off, and clk_scan and
clk_ring then run together at 40 ns. The functional clocks stay low.

The chain record did not exist yet for that layout, since the stitch step wrote none. We
rebuilt the layout from the same sources with the record added (``make final THREADS=4``,
9 minutes 12 seconds, 3.0 GB at most). Its placed DEF and its final netlist are byte for
byte the same as those of the routed layout, so the record holds for both. The check was
then run on the routed layout's netlist with that record::

    make scan-shift BUILD=<routed layout> SCAN_CHAINS=<rebuild>/scan_chains.tsv SCAN_WORK=<own folder>

and on the rebuild's own netlist with ``make scan-shift``. Both gave the same result.

Stimulus
--------

Every chain gets 24,424 shift cycles:

- 2,270 random bits, 256 more than the longest chain, after which scan_out must repeat
  scan_in exactly one chain length later in every cycle to the end of the run;
- eleven loads of 2,014 cycles, after each of which every chain flip-flop is read by its
  recorded name. Load k puts bit k of position + 1 into each flip-flop, so every position
  reads back a code of its own and a stuck flip-flop is seen at either value.

A chain whose output does not repeat its input at the recorded length is searched for the
delay that it does give, which tells a short or long chain from a broken one.

Results
-------

.. code-block:: text

   chain 0  scan_in[0] to scan_out[0]  length 2014  PASS
   chain 6  scan_in[6] to scan_out[6]  length 2014  PASS
   chain 7  scan_in[7] to scan_out[7]  length 200  PASS
   PASS scan shift: 8 chains, 24424 cycles

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Recorded length
     - Delay seen at scan_out
     - Flip-flop reads that differ
     - Result
   * - 0 to 6
     - clk_scan through u_clkmux_scan
     - 2,014 each
     - 2,014 each
     - 0
     - pass
   * - 7
     - clk_ring
     - 200
     - 200
     - 0
     - pass

The 14,298 chain flip-flops are every scan flip-flop of the netlist. Compiling and running
took 5 to 7 s of wall time at 4 threads, in about 1 GB.

Unknown values do reach the scan outputs in this run: while the chains were flushed, 68 to
739 samples of scan_out on chains 0 to 6 were unknown (the flip-flops without reset), and
none on chain 7, whose flip-flops all have one. After each chain's first length of cycles,
no scan output was unknown.

Planted faults
--------------

``tests/faults/scan_chain_faults.py`` writes two faulty copies of the netlist, and
``make -C tests/scan fault`` runs the clean netlist and both copies, in 20 s.

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Result
   * - clean
     - none
     - pass, all eight chains
   * - swapped
     - flip-flops 600 and 1400 of chain 2 trade places (their scan inputs and those of the
       flip-flops after them are swapped), so the length stays
     - chain 2 fails as reordered, with 8 reads that differ; the other seven pass
   * - cut
     - the scan input of flip-flop 1000 of chain 5 is tied low
     - chain 5 fails as broken, with 6,044 reads that differ; the other seven pass

.. code-block:: text

   chain 2  scan_in[2] to scan_out[2]  length 2014  FAIL, reordered (8 flip-flop reads differ)
     load 5 position 600 u_fir_s/g_tap[1].u_mul_ii/sum_word[15]$_DFF_PP0_ holds 1, expected 0
     load 5 position 1400 u_fir_s/g_tap[0].u_mul_ii/sum_word[19]$_DFF_PP0_ holds 0, expected 1
   chain 5  scan_in[5] to scan_out[5]  length 2014  FAIL, broken (no delay repeats scan_in), reordered (6044 flip-flop reads differ)

The swapped copy passes the delay check on every chain, so only the order read finds it.
We also saw the check fail on a record one flip-flop short of chain 7 (``long (delay
200)``), on a missing record, on a record with a gap in its positions, on a truncated
netlist (a simulator error) and on a wall-time limit of 2 s.

Not checked
-----------

- Capture (scan_en at 0) and shift on the functional clocks are not simulated.
- The simulation has no timing. Shift timing belongs to the shift mode's constraints.
- The flip-flop models carry a unit delay as a precaution against races in the zero-delay
  clock tree. A run without it also passed.
- One pattern seed was run. A chain that is too short was not planted, but its case is
  the same delay search that found the long one.

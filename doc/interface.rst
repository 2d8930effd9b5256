Interface
=========

gesso_tcc has one level and 277 signal pins. Every input is sampled by a flip-flop placed at its pin, and every output is driven by one. Signed values are two's complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - clk_a
     - in
     - 1
     - 
     - west
     - setting A, 110 MHz (9.09 ns)
   * - clk_b
     - in
     - 1
     - 
     - west
     - setting B, 80 MHz (12.5 ns), asynchronous to clk_a
   * - clk_ring
     - in
     - 1
     - 
     - west
     - register ring, 25 MHz, asynchronous to all
   * - clk_scan
     - in
     - 1
     - 
     - west
     - scan shift of the clk_dsp domain, 25 MHz
   * - rst_n
     - in
     - 1
     - async
     - west
     - block reset, active low
   * - rst_ring_n
     - in
     - 1
     - async
     - west
     - ring node reset, active low
   * - dig_pK_a_i, dig_pK_a_q (K = 0 to 3)
     - in
     - 10
     - clk_dsp
     - south
     - plate a of pickup K, signed
   * - dig_pK_a_valid
     - in
     - 1
     - clk_dsp
     - south
     - plate a sample valid
   * - dig_pK_b_i, dig_pK_b_q, dig_pK_b_valid
     - in
     - 10, 10, 1
     - clk_dsp
     - south
     - plate b of pickup K
   * - dig_m_a_*, dig_m_b_*
     - in
     - 10, 10, 1
     - clk_dsp
     - south
     - monitor pickup beside the kicker
   * - kick_i, kick_q
     - out
     - 12
     - clk_dsp
     - north
     - kicker drive, signed
   * - kick_valid
     - out
     - 1
     - clk_dsp
     - north
     - kicker sample valid
   * - ring_in_data, ring_in_valid
     - in
     - 8, 1
     - clk_ring
     - west
     - ring bytes from the previous node
   * - ring_out_data, ring_out_valid
     - out
     - 8, 1
     - clk_ring
     - west
     - ring bytes to the next node
   * - scan_mode
     - in
     - 1
     - static
     - west
     - 1 selects clk_scan for the data path and bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - clk_scan
     - west
     - 1 shifts the chains, and holds every clock gate open
   * - scan_in, scan_out
     - in, out
     - 8
     - clk_scan
     - west
     - chains 0 to 7 (chain 7 on clk_ring); scan_out is low until the chains are stitched in the layout

clk_dsp is the data path clock. It is clk_a or clk_b as the CLOCK_SELECT register says, and clk_scan when scan_mode is 1. The digitizer and the kicker drive block must launch and capture on the same source clock.

Plate streams
-------------

A pickup sample in cycle t is valid when both of its plates are valid in cycle t. An invalid sample counts as zero in the difference, the sum and everything downstream, and it marks every kicker sample that it enters as invalid. All delay lines and filters advance in every clk_dsp cycle, valid or not, so a gap in one pickup never shifts its alignment against the others.

With settings D for every integer delay, the kicker sample launched at edge e is formed from the plate samples taken at edge e - 10 - D (difference) and e - 10 - Ds (sum). kick_valid is 1 when every plate sample that the five filter windows read for it was valid and had been written into its delay line since the last reset. kick_i and kick_q are driven in every cycle, also while kick_valid is 0, with the value that the rule of the specification gives when invalid samples are zero.

Latency
-------

Latency is counted in register stages: the number of clk_dsp rising edges from the one that samples a plate input to the one that launches the kicker sample that it first affects, both included. It is 11 with all integer delays at 0, and 11 + D in general. Throughput is one kicker sample for every clk_dsp cycle.

Register ring
-------------

A frame is nine bytes on consecutive clk_ring cycles with ring_in_valid high, sent most significant byte first where a field has several.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - hop count
   * - 1
     - command: bit 0 is 1 for a write, 0 for a read; bits 7 to 1 are passed on unchanged
   * - 2, 3
     - address
   * - 4 to 7
     - data
   * - 8
     - status: bit 0 executed, bit 1 access failed, bit 2 address unknown or not writable; bits 7 to 3 are passed on

A node takes in the whole frame before it sends it on. Cycles are numbered by the clk_ring rising edge: c is the edge that samples byte 0 at ring_in, and byte j is driven on ring_out from edge c + 10 + j, so the next node samples it at edge c + 11 + j. Its hop count leaves decremented (0 becomes 255). A node executes a frame that arrives with hop count 0. It then ORs its own status bits into byte 8, and for a read it replaces bytes 4 to 7 with the register's value, or with zero when the read failed or the address is unknown. Frames with any other hop count pass unchanged but for byte 0.

A frame must start at least 20 cycles after the previous one started. The 20 cycles count from the start of the last run that the node took in. A run that starts earlier is dropped and does not restart them, and a run shorter than nine bytes that the node took in ends them. A run of valid bytes shorter or longer than nine, and a frame in progress when rst_ring_n is asserted, are dropped as well. Dropped frames are not forwarded and are counted in RING_STATUS. A write in a run that is dropped for its length can still take effect. A run that starts before the third clk_ring rising edge after the release of rst_ring_n and lasts to it, such as the tail of a frame that the reset cut, is dropped and counted, and one that ends before it is not seen. The node accepts a frame whose byte 0 arrives at that edge or later.

Registers in the clk_ring domain (addresses 0x0000 to 0x00FF) are read at once. A write of CLOCK_SELECT is decided at edge c + 11 and takes effect at edge c + 14, through two flip-flops, so that rst_ring_n, which clears the frame at once, lets it land whole or not at all and no other frame can write CLOCK_SELECT. CLOCK_SELECT is held in reset while rst_n is asserted. A write to it lands only if the node sees rst_n released at edge c + 11, and fails with status bit 1 if the node sees rst_n asserted at any edge from c + 11 to the one that sends its status byte (c + 18); a write that fails has not landed, or rst_n has cleared it again, so a CLOCK_SELECT that a write reported failed reads 0 after the reset. Registers in the data path (0x0100 and above) are reached by a four-phase request and acknowledge handshake into clk_dsp. A read raises its request at edge c + 5 and must have its acknowledge by cycle c + 13. A write raises its request at edge c + 9 and must have its acknowledge by cycle c + 17. That allows 320 ns, against a round trip of about 185 ns (245 ns during a clock switch). The request's words (write bit, address, data and tag) are loaded one cycle before the request rises and kept until the next request, through rst_ring_n. The data path keeps the answer's words (read data, unknown-address bit and tag) from its acknowledge until its next answer, and the node takes them only after it has seen the acknowledge. When the acknowledge is late, or the data path is in reset, the node withdraws the request and sets status bit 1. The node sees rst_n through two flip-flops after its own synchronizer, so it withdraws a request at the third clk_ring edge after rst_n is asserted, and an answer that it took before that edge is returned whole. RING_STATUS bit 0 and the readback of CLOCK_SELECT follow rst_n with the same delay. A withdrawn request that the data path sampled before its clock stopped is still carried out with its own address, data and tag, and the host sees that on readback. The data path answers an access only while the request that it samples carries the same write bit, address, data and tag, so such a request is answered only for a later request that is the same access, with the same effect, and that request is otherwise taken next. Every request carries a tag bit, which the data path returns with its acknowledge, and the node takes only an acknowledge with the tag of its current request. The tag alternates from one request to the next, except that after a request is left unanswered, each new request takes the opposite tag to it until the node sees an acknowledge again. The tag is cleared while the node sees rst_n asserted and kept through rst_ring_n; the node marks a request unanswered from its synchronized copy of the request, two flip-flops without a reset, so a request that rst_ring_n cuts is marked whole or not at all. A later request that still finds the old acknowledge high at its deadline fails with status bit 1 and changes nothing. A node does not raise a new request until the previous acknowledge has fallen, and that wait counts against the frame's time.

Register map
------------

Settings marked "committed" are written into a pending copy. A write to COMMIT applies them as one set: see Settings below. Reading a committed setting returns the active value that the data path uses, never the pending one. Fields not listed read as zero, and writes to them are ignored. A write to a read-only register sets status bit 2 and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x7CC0_0301
     - [31:16] 0x7CC0, [15:8] BANDS, [7:0] revision 1
   * - 0x0001
     - CLOCK_SELECT
     - RW
     - 0
     - [0] 0 selects clk_a, 1 selects clk_b; reset by rst_n, not by rst_ring_n
   * - 0x0002
     - RING_STATUS
     - RO
     - 0
     - [0] data path in reset, [15:8] dropped frames, saturating at 255, cleared by rst_ring_n
   * - 0x0100
     - CONTROL
     - RW
     - 0
     - [0] estimator enable; takes effect at once
   * - 0x0101
     - COMMIT
     - RW
     - 0
     - write [0] = 1 to commit; read [0] commit in progress, [1] updater busy
   * - 0x0102
     - FRAME
     - RO
     - 0
     - [12:0] cycle within the frame, [31:16] frames since reset, wrapping
   * - 0x0103
     - EST_STATUS
     - RO
     - 0
     - [2:0] current kind, [15:8] frames accumulated in it, [31:16] measurement updates since reset, wrapping
   * - 0x0104
     - EST_FRAMES
     - committed
     - 0
     - [7:0] frames per kind minus 1 (1 to 256 frames)
   * - 0x0105
     - MON_OFFSET
     - committed
     - 0
     - [7:0] monitor window start after the pickup window, in samples
   * - 0x0106
     - NULL_STEP
     - committed
     - 0
     - [15:0] unsigned null step, 1.0 = 2^14
   * - 0x0110 + 16K
     - DELAY_DIFF[K]
     - committed
     - 0
     - [7:0] integer delay of pickup K's difference, 0 to 255 samples
   * - 0x0111 + 16K
     - DELAY_SUM[K]
     - committed
     - 0
     - [7:0] integer delay of pickup K's sum
   * - 0x0112 + 16K
     - SUM_WEIGHT[K]
     - committed
     - 0
     - [11:0] signed, 1.0 = 1024
   * - 0x0113 + 16K
     - PICK_WEIGHT[K]
     - committed
     - 0
     - [11:0] signed, 1.0 = 1024
   * - 0x0114 + 16K
     - FRAC_DELAY[K]
     - committed
     - 0
     - [7:0] unsigned, 1/256 sample
   * - 0x0118 + 16K + B
     - BAND_PHASE[K][B]
     - committed, updater
     - 0
     - [15:0] one turn = 2^16
   * - 0x0150 + B
     - BAND_GAIN[B]
     - committed
     - 0
     - [11:0] unsigned, 1.0 = 2048
   * - 0x0154 + B
     - TARGET_PHASE[B]
     - committed
     - 0
     - [15:0] one turn = 2^16
   * - 0x0158 + B
     - NULL[B]
     - committed, updater
     - 0
     - [15:0] real, [31:16] imaginary, signed, 1.0 = 2^14
   * - 0x0200 + 4F + N
     - TAP[F][N]
     - RO
     - 0
     - active tap N of filter F (F = 0 to 3 differences, 4 sum): [15:0] real, [31:16] imaginary, 1.0 = 2^14

K runs from 0 to 3, B from 0 to BANDS - 1, N from 0 to BANDS - 1. Other addresses are unknown: a read returns zero with status bit 2, and a write sets bit 2 and changes nothing.

Settings
--------

Every committed setting has a pending, a staged and an active copy. A ring write changes the pending copy and marks it written. A commit copies every marked pending value into the staged copy and clears the marks, and the updater computes all taps from the staged copy into the shadow tap banks. At the first frame boundary after the taps are ready, the staged copy becomes active, the delay lines switch to their new delays, and each filter swaps its tap bank when the first sample after the boundary reaches it. The sum filter therefore swaps four cycles after the difference filters, and every kicker sample is formed entirely with the old set or entirely with the new one. Samples already in a filter window keep their place, so the first BANDS - 1 kicker samples after a delay change mix samples read with the old and the new delay.

Requests that meet:

- A commit while a set is being computed or waits for its boundary, or while the updater processes a measurement, is held and carried out once that set is active. A held commit and a finished kind are served in the order in which they arose. A kind that was waiting at the commit write is measured first, and the commit is carried once the measurement's set is active. A kind that finishes while a commit is held waits for the commit's set and is then measured, or discarded as below. Further commits while one is held are merged with it. A held commit copies the values marked when it is carried out, writes made after it included. COMMIT bit 0 reads 1 from the commit write until its set is active, and a group of writes meant for the next commit is written once bit 0 reads 0.
- A ring write to a pending value during a computation changes only the pending copy, and it waits for the next commit.
- A measurement update changes the staged BAND_PHASE or NULL values that belong to its kind and then recomputes all taps. A commit that carries a marked BAND_PHASE or NULL overwrites the updater's value, since the commit comes later.
- A read of TAP, BAND_PHASE or NULL in the cycle of a bank swap returns either the old or the new value, each word whole. Reading a whole set is not atomic across frames.
- A ring access while rst_n is asserted, or while clk_dsp is stopped for longer than the frame allows, fails with status bit 1. It changes nothing unless the data path sampled its request before the clock stopped.
- A clock switch, or a set whose boundary changes any integer delay or MON_OFFSET, ends the estimator's current accumulation. The kind restarts at the next frame, whose first frame overwrites the accumulators.
- Such a set also discards a kind whose frames are all accumulated but whose measurement the updater has not yet begun to process, as happens when the kind finishes while the set waits for its boundary or while a commit is held. The kind restarts with an overwriting frame one frame later than after an abandon, with the second frame after the set's boundary, and the measurement update count in EST_STATUS does not advance. The updater therefore never applies a measurement to a set whose integer delays or MON_OFFSET differ from those under which it was accumulated.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - rst_n
     - data path, settings, estimator, updater, both clock multiplexers (clk_dsp stops), CLOCK_SELECT, the data path end of the ring handshake
     - ring node and frames in flight, the answer's words; SRAM contents, which are never read before they are rewritten
     - 160 ns
   * - rst_ring_n
     - ring node, frames in flight, dropped-frame count, the ring end of the handshake
     - all settings, CLOCK_SELECT, the data path, the request's words
     - 160 ns

160 ns is four clk_ring periods, which covers the two-stage synchronizers of every clock that a reset must clear and the return of either handshake to idle. Both resets are asserted asynchronously and released through a two-stage synchronizer in each clock that they reach. While rst_n is asserted the plate inputs are not sampled and every ring access to the data path fails. After its release clk_dsp restarts on clk_a within four clk_a cycles, and the data path takes its first plate sample at most eight clk_a cycles after the release.

Clock switch
------------

A write to CLOCK_SELECT switches clk_dsp between clk_a and clk_b. The running leg is disabled after at most two of its own cycles, and the new leg is enabled after at most two of its cycles. Each enable changes while its clock is low, so no phase of clk_dsp is shorter than the shorter half period of the two sources. Both source clocks must run during a switch. At other times the clock that is not selected may stop, and so may the selected one, which stops clk_dsp. Ring accesses to the data path then fail as Settings says until clk_dsp runs again. Plate samples offered while clk_dsp is stopped are not taken. The kicker stream resumes with valid samples within 64 cycles of the new clock plus the largest integer delay in use, once the plate inputs are valid on it.

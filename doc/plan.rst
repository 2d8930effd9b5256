gesso-tcc specification
=======================

gesso-tcc is the transverse betatron cooling combiner for one plane of the stochastic cooling processor. It takes the two plates of four pickup arrays and of a monitor pickup beside the kicker, aligns the pickup differences and sums, filters them per band, and drives the kicker with one complex sample in every clk_dsp cycle. A spectrum estimator measures the pickup-to-monitor phase advance and the residual correlation of the kicker with the beam sum, and a coefficient updater turns those measurements into new filter taps. The block is one flat level in sky130hd at 110 MHz (ss, 1.60 V, 100 C), with twelve 256 x 32 SRAMs. Ports and registers are in the interface document.

We size the block by BANDS, the number of filter bands and taps. BANDS is 3, within the accepted range of 2 to 4, and stands in rtl/gesso_pkg.sv.

Data path
---------

Stage numbers count register stages from the plate port, and a value "at stage s" is the output of that stage's register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Register contents
   * - 1
     - plate_capture
     - both plates, I, Q and valid, as sampled at the port
   * - 2
     - plate_capture
     - difference a - b and sum a + b, 11-bit I and Q; zero when either plate is invalid
   * - 3
     - delay_line
     - the sample of stage 2 from D cycles earlier, with its valid bit
   * - 4, 5
     - sum_weight
     - weight times sum, two-stage multiply, 23 bits
   * - 6
     - sum_weight
     - pickups 0 + 1 and 2 + 3, one register on each half of the die
   * - 7
     - sum_weight
     - combined sum, rounded and saturated to 12 bits
   * - 4 to 6
     - channel_fir (differences)
     - two-stage complex multiply, then the sum over the taps
   * - 8 to 10
     - channel_fir (sum)
     - the same on the combined sum
   * - 7 to 10
     - kicker_combine
     - balance registers and partial sums of the four difference outputs
   * - 11
     - kicker_combine
     - kicker sample, rounded and saturated to 12 bits

The latency from the plate port to the kicker port is 11 stages with zero programmed delay, against a limit of 12.

plate_capture
   Stage 1 registers every port bit in every cycle. Stage 2 forms, for I and Q alike, diff = a - b and sum = a + b from the sign-extended 10-bit plates, and valid = a_valid and b_valid. When valid is 0 both results are 0.

delay_line
   Each line advances in every cycle and writes its input sample, with the valid bit, into its SRAM at a write pointer that counts up by one per cycle. With delay D active, the output in cycle t + 1 is the input of cycle t - D. D = 0 and D = 1 are served by registers, because the SRAM cannot return a word in the cycle it is written, and D = 2 to 255 read the SRAM at the write pointer minus D. The output valid is the stored valid bit, and 0 when the word read has not been written since reset; the output data is then 0 as well. When apply is 1 in cycle t, each line registers it beside itself, the staged delay takes effect for the output of cycle t + 3, and out_mark is 1 in cycle t + 2. The local register keeps the wire from the settings at the centre of the die off the SRAM address. The mark runs one cycle ahead of the first sample of the new set, so that every unit downstream can load its new weight or taps into the registers that its multipliers read, with no select logic in the multiply stage. Every delay line, bypassed or not, switches in the same cycle. The SRAM word holds I in bits 10:0, Q in bits 21:11 and valid in bit 22, and byte 3 is never written.

sum_weight
   Each pickup's delayed sum (stage 3) is multiplied by its signed weight (1.0 = 1024), I and Q alike. A weight changes for the sample that follows the mark and all later ones, and the mark leaves one cycle ahead of the first combined sum of the new set. The four products are added in two stages, and the total t gives sat12((t + 512) >>> 10). The combined sum is valid when all four delayed sums are valid.

channel_fir
   A complex FIR in direct form with BANDS taps at one-sample spacing: y(t) = sum over n of h_n x(t - n), with 16-bit complex taps (1.0 = 2^14) and the products kept whole, so the output has IN_W + 18 bits. The output for the input of cycle t appears in cycle t + 3. Its valid bit is the AND of the valid bits of the BANDS samples in the window. The filter has two tap banks. Shadow writes go to the inactive bank. The mark swaps the two banks, so the sample that follows the mark, with all later ones, is multiplied by the new taps. The active taps can be read over the ring.

kicker_combine
   The kicker sample of cycle u is sat12((d0 + d1 + d2 + d3 - s + 2^13) >>> 14), where d_k is difference filter k's output of cycle u - 5 and s is the sum filter's output of cycle u - 1. It is valid when all five of those are valid. The partial sums d0 + d1 and d2 + d3 are registered on their own halves of the die before they meet at the centre.

Band responses and taps
-----------------------

Band b, for b = 0 to BANDS - 1, is centred at f_b = (b - (BANDS - 1)/2) / BANDS of the sample rate, and the BANDS bands split the band from -1/2 to 1/2 evenly. The taps are the inverse BANDS-point transform of the wanted per-band response H_b:

   h_n = (1 / BANDS) * sum over b of H_b * exp(j 2 pi f_b n),   n = 0 to BANDS - 1

so that the filter's response at f_b is exactly H_b. For difference filter K,

   H_b = PICK_WEIGHT[K] * BAND_GAIN[b] * exp(j 2 pi (BAND_PHASE[K][b] - f_b * FRAC_DELAY[K]))

with the phase in turns and the fractional delay in samples. The sum filter's response is H_b = NULL[b], so the kicker carries the filtered differences minus the nulled sum. Each tap component is rounded to 1/2^14 and saturated to 16 bits. The updater computes the taps with a CORDIC and its result may differ from the exact value by up to 4 units in each component. The data path itself is bit-exact with the taps that it holds, which the ring can read back.

Spectrum estimator
------------------

The estimator works in frames of 8,192 clk_dsp cycles, counted from reset. It measures eight kinds in turn, kind 0 to 7, and each kind is accumulated over EST_FRAMES + 1 frames. Even kind 2K pairs pickup K's difference, taken at its filter input (stage 3), with the monitor difference (stage 2). Odd kinds pair the kicker output with the combined sum at the sum filter input (stage 7). The order pickup 0, sum, pickup 1, sum and so on re-measures the null after every phase change.

Windows
   In a frame that starts in cycle F, snapshot A holds 256 samples from cycle F + oa and snapshot B 256 samples from cycle F + ob. F is the first cycle of the frame, in which apply is 1 when a set becomes active, so the first three pickup samples of the first frame after a delay change still pass the old delay. For a pickup kind A is the pickup and B the monitor, with oa = 0 and ob = MON_OFFSET, so that the monitor sees the same particles. For a sum kind A is the kicker and B the combined sum, with ob = 0 and oa = 4, so that each kicker sample is paired with the sum sample that produced it. Samples are stored as 16-bit I and Q (imaginary in the upper half of the word), scaled by 16 for the 11-bit differences and by 8 for the 12-bit kicker and sum. Invalid samples are stored as zero.

Transform
   Each snapshot is transformed in place by a 256-point radix-2 decimation-in-time FFT. Samples are written at the bit-reversed address. In stage s (0 to 7), each butterfly takes the words i0 and i1 = i0 + 2^s and the twiddle w = W^(j 2^(7-s)), where j is i0 mod 2^s and W^k = exp(-j 2 pi k / 256). Twiddles come from a 128-entry table of round(32767 cos) and round(-32767 sin). With t = x1 w rounded as (p + 2^14) >>> 15 in each component, the butterfly writes (x0 + t) >>> 1 and (x0 - t) >>> 1. The result is the spectrum divided by 256, in natural order, and no component overflows.

Cross spectrum
   For each bin m the estimator forms P = A[m] conj(B[m]), each component shifted right by 8, and writes P into the accumulators u_acc_re and u_acc_im in the first frame of a kind and adds it, saturating at 32 bits, in later frames.

Frame rules
   Capture, both transforms and the accumulation end within about 5,000 cycles of the frame start. When the last frame of a kind has been added, the estimator raises kind_ready and waits until the updater has read the accumulators, and the next kind starts at the next frame boundary after that. A new EST_FRAMES applies to the kind in progress, which ends with the next frame that it adds if it already holds that many. A clock switch, or a set whose boundary changes an integer delay or MON_OFFSET, abandons the kind: the current frame is dropped and the kind restarts with an overwriting frame. A kind whose last frame was added before the switch is kept. Such a set also abandons a kind that has raised kind_ready and that the updater has not yet begun to read, because its measurement belongs to the old delays. Clearing CONTROL bit 0 stops the estimator and returns it to kind 0. A kind whose frames are all added is still applied. The estimator then returns to kind 0 with no frames, or goes on with the next kind if bit 0 was set again before the updater took it.

Coefficient updater
-------------------

For a finished kind the updater adds the accumulator bins of each band into C_b, bin m belonging to band floor((m' + 128) BANDS / 256) with m' the signed bin number (m, or m - 256 for m of 128 and above). It takes theta_b = angle(C_b) with a CORDIC and skips a band whose C_b is zero. theta_b is within 1 unit of 1/65536 turn of the exact angle, and each component of the null step within 2 units of NULL_STEP cos theta_b and NULL_STEP sin theta_b.

- Pickup kind K: BAND_PHASE[K][b] becomes TARGET_PHASE[b] - theta_b, so the filtered pickup lines up with the monitor plus the target phase.
- Sum kind: NULL[b] moves by NULL_STEP in the direction theta_b, each component saturated. Since C_b is proportional to the null's distance from the value that decorrelates the kicker from the sum, this fixed step walks the null to within one step of zero residual correlation.

The updater then recomputes the taps of all five filters into the shadow banks and signals taps_ready, and the new set becomes active at the next frame boundary as for a commit. A commit is handled the same way without a measurement. The updater writes no shadow tap within 16 cycles after a boundary that applied a set.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - clk_a
     - pin
     - 9.09 ns
     - leg 0 of u_clkmux_func
   * - clk_b
     - pin
     - 12.5 ns
     - leg 1 of u_clkmux_func
   * - clk_ring
     - pin
     - 40 ns
     - ring node, ring registers, the ring end of the crossing
   * - clk_scan
     - pin
     - 40 ns
     - leg 1 of u_clkmux_scan
   * - clk_dsp
     - u_clkmux_scan
     - as selected
     - every data path flip-flop and SRAM, and every clock gate

Each glitch-free multiplexer (clock_mux) has one leg per input clock. A leg's enable passes through a rising-edge flop and then a falling-edge flop of its own clock, and its input is the leg's select ANDed with the inverse of the other leg's enable. The two legs join in one sky130_fd_sc_hd__a22o cell, instance u_join, with the enables on A1 (leg 0) and B1 (leg 1). rst_n clears both enables, so clk_dsp is stopped during rst_n. Its assertion can cut a high phase of clk_dsp short, which is harmless because every flop of that domain is being reset then and none is clocked on the falling edge. u_clkmux_scan selects clk_scan when scan_mode is 1.

The estimator and the updater sit behind clock gates u_cg_est and u_cg_upd (sky130_fd_sc_hd__sdlclkp), enabled while the unit is enabled or busy and held open by scan_en.

Registers that hold their value for whole frames have clock gates of their own in the unit that owns them, with the same cell and scan_en as test enable. Each enable is the load term of its group, so the registers behind it keep no hold multiplexer, and a group loads in exactly the cycles in which it loaded before the gates were added. A gate that stayed open would reload its group every cycle, which changes the group's value.

.. list-table::
   :header-rows: 1

   * - Gate
     - Holds
     - Enable
   * - u_set/g_field[m].u_cg_pending, one for each settings register m
     - the pending copy of register m
     - a ring write of register m
   * - u_set/g_field[m].u_cg_staged, one for each settings register m
     - the staged copy of register m
     - a commit carry with register m marked, or an updater write of register m (BAND_PHASE and NULL only)
   * - u_set/u_cg_active
     - the active copy of every register
     - the apply of a set at a frame boundary
   * - u_fir_*/u_cg_current
     - the current taps and their digit magnitudes
     - the filter's own swap mark (the sum filter's comes four cycles after the difference filters')
   * - u_fir_*/g_shadow[n].u_cg_shadow, one for each band n
     - the shadow tap of band n
     - the swap mark, or a shadow write of band n

A staged field that the updater writes in the same cycle as a carry that finds it marked takes the pending value, as a marked commit overwrites an updater result. Every kicker sample is therefore still formed entirely with the old set or entirely with the new one.

The timing constraints name the four pin clocks only. Since the select synchronizers stop a constant on a port from reaching the multiplexers, each mode sets case analysis on the enable pins of the u_join cells: in func_a leg 0 of both multiplexers is 1 and leg 1 is 0, in func_b leg 1 of u_clkmux_func and leg 0 of u_clkmux_scan are 1, and in shift leg 1 of u_clkmux_scan is 1 and leg 0 is 0. Exactly one clock then reaches the clk_dsp tree in each mode.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - clk_ring
     - clk_dsp
     - request and its write bit, address, data and tag
     - four-phase handshake: every bit through a two-stage synchronizer of its own, the request taken with the words sampled at the same clk_dsp edge
   * - clk_dsp
     - clk_ring
     - acknowledge and its read data, unknown-address bit and tag
     - four-phase handshake: the acknowledge through a two-stage synchronizer, the words held from the acknowledge until the next answer
   * - clk_ring
     - clk_a, clk_b
     - CLOCK_SELECT
     - the multiplexer's own two-stage synchronizer in each leg
   * - clk_ring
     - clk_dsp
     - CLOCK_SELECT, to detect a switch
     - two-stage synchronizer
   * - rst_n, rst_ring_n
     - every clock that they reach
     - reset release
     - two-stage reset synchronizer, bypassed when scan_mode is 1

The idle state of both handshakes is the reset state of both sides, so either side can be reset alone. The request and the acknowledge are reset, while the words are kept through a reset of the side that sends them, because the other side can still take them after that reset has cleared the request or the acknowledge. The ring node loads the request's words a clk_ring cycle before it raises the request. While the ring node is in reset its request is low, and the data path side drops its acknowledge. While the data path is in reset, the ring node sees it through its own synchronizer of rst_n and two more flip-flops, raises no request and fails the access. Every decision of the node at a clk_ring edge is taken from that view, because the synchronizer's output falls at once when rst_n is asserted, and a local write lands only while that view shows the data path out of reset.

Both resets also meet inside clk_ring, because rst_ring_n clears the node's frame registers at once while CLOCK_SELECT and the tag state are kept through it. Nothing that rst_n keeps takes logic from the frame registers. A CLOCK_SELECT write leaves the node as one of two strobes of the node's reset (set and clear, at most one high), each of which passes two flip-flops of rst_n before it changes CLOCK_SELECT, so a write that rst_ring_n cuts lands whole or not at all. The tag state reads the request through two flip-flops without a reset and the acknowledge through a synchronizer without a reset. The request's words still load from the frame, a cycle before the request rises: a load that rst_ring_n cuts can take a mix of old and cleared bytes, but no request rises for it, because the reset clears waiting and req and the next frame loads the words again.

Scan
----

Scan is inserted in the layout flow, after the floorplan, and stitched by location after global placement into eight chains. Chains 0 to 6 hold the clk_dsp flip-flops and shift on clk_scan; chain 7 holds the clk_ring flip-flops and shifts on clk_ring. The enables of both clock multiplexers stay out of the chains, and no chain ends on the first stage of a synchronizer.

Unit interfaces
---------------

The top level, rtl/gesso_tcc.sv, wires the units below. Handshakes within clk_dsp are levels: a request stays high until its acknowledge pulse.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Signals in, out
   * - clock_mux
     - u_clkmux_func, u_clkmux_scan
     - clk0, clk1, sel, rst_n; clk_out
   * - reset_sync
     - u_rst_dsp, u_rst_node, u_rst_set
     - clk, rst_in_n, scan_mode; rst_out_n
   * - sync_bit
     - u_sel_sync and inside units
     - clk, rst_n, d; q, two flops for each bit
   * - clock_gate
     - u_cg_est, u_cg_upd, and the gates of held registers in u_set and each channel_fir
     - clk, enable, test_enable; gclk
   * - sram_256x32
     - u_sram in each delay line; u_snap0, u_snap1, u_acc_re, u_acc_im in u_est
     - clk, rst_n, w_en, w_addr, w_data, w_mask, r_en, r_addr, r_bypass, r_bypass_data; r_data. With r_bypass set, the read register loads r_bypass_data instead of the macro's word, so a delay line's bypass and masking sit before the register. rst_n clears only the read register. A write sampled at edge e is in the array before edge e + 1. A read sampled at edge e has its word in r_data after edge e + 1, registered beside the macro from the falling-edge output
   * - ring_node
     - u_ring
     - frame handling, ring status, the ring end of the crossing (req, req_write, req_addr, req_wdata, req_tag; ack, ack_rdata, ack_unknown, ack_tag) and the local register port (loc_we, loc_addr, loc_wdata; loc_rdata, loc_hit)
   * - ring_regs
     - u_ring_regs
     - ID and CLOCK_SELECT on clk_ring, reset by rst_n, with the write strobes that the node's reset clears
   * - dsp_settings
     - u_set
     - the data path end of the crossing, pending, staged and active settings, commit, frame counter, apply and abandon
   * - plate_capture, delay_line, sum_weight, channel_fir, kicker_combine
     - as in the data path
     - samples with valid and mark, as above
   * - spectrum_estimator
     - u_est
     - windows, FFT, accumulation; kind_ready and kind_release with the updater, and a read port on the accumulators
   * - coef_updater
     - u_upd
     - band sums, CORDIC, phase and null updates, tap synthesis; writes the staged phases and nulls (upd_we, upd_sel, upd_data) and the shadow taps (tap_we, tap_filter, tap_index, tap_data)

upd_sel 0 to 15 addresses BAND_PHASE[upd_sel / 4][upd_sel mod 4] and 16 to 19 addresses NULL[upd_sel - 16]; tap_data holds the real part in bits 15:0. The accumulator read port returns both words two cycles after acc_rd_en.

RTL freeze
----------

The RTL was frozen as of commit 613f9a0, with BANDS = 3. The outline
was fixed with it: 5,200 x 1,300 um (6.76 mm2, 4:1), which the placement of this RTL fills
to 56% (55.9% measured, see the floorplan document). A later change to rtl/ needs a reason
from a report, a review or a failing test, and is made with the outline unchanged.

Release 1.2 changes the RTL after the freeze to gate the clocks of the held registers in
u_set and the five filters. The reason is the power analysis of release 1.1
(runs/power_analysis.rst): those registers are clocked every cycle although they load a few
times a frame, and the clock network and registers take 127.5 mW of 295.6 mW at the
workload. Function, ports and outline are unchanged.

Release 1.3 changes the RTL for four faults of release 1.2, each shown by a failing test:
the order of a held commit and a finished kind, invalid kicker and sum samples in the
snapshots, the request words after a stop of clk_dsp, and the handshake words through a
reset of the side that sends them. The ring timing of a data path access moves by one
clk_ring cycle (Register ring in the interface document). Ports and outline are unchanged.

Release 1.4 changes the RTL for three faults of release 1.3, each shown by a failing test or
check: a commit in every frame kept the updater from measuring, the ring node took an answer
on signals that rst_n changes at once, and data path reads were unknown in four-state
simulation until the first data path write. A held commit and a finished kind are now
served in the order in which they arose, the node sees the data path reset through two
more flip-flops, and a read loads the request's data word with zero. Ports and outline are
unchanged.

Release 1.5 changes the RTL for two faults of release 1.4, each shown by a failing test or
check: a CLOCK_SELECT write that rst_n's release met could be reported failed and still land,
and rst_ring_n reached CLOCK_SELECT and the tag state through logic from the frame registers
that it clears at once. A local write now lands only while the node sees the data path out
of reset, a CLOCK_SELECT write takes effect at edge c + 14 through two strobes and two
flip-flops, and the tag state reads the request and the acknowledge through synchronizers
without a reset. Ports and outline are unchanged.

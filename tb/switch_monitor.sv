`timescale 1ns/1ps
// Edge timing of the kicker port against the two source clocks.
module switch_monitor
  import gesso_tb_pkg::*;
(
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,         // the source the bench expects outside a switch
  input  logic [11:0] kick_i,
  input  logic [11:0] kick_q,
  input  logic kick_valid
);

  bit enable = 0;
  bit switching = 0;                 // a switch is in progress; either source is allowed
  realtime rise_a = -1.0;
  realtime rise_b = -1.0;
  int rises_a = 0;
  int rises_b = 0;

  realtime last_change = -1.0;
  bit last_from_b = 0;
  realtime last_fall = -1.0;
  realtime shortest_phase = 1.0e9;
  int changes = 0;

  // RESUME TRACKING
  bit resume_pending = 0;
  bit resume_to_b = 0;
  int resume_base = 0;
  int resume_worst = 0;
  int switches_done = 0;
  bit new_source_seen = 0;

  always @(posedge clk_a) begin
    rise_a = $realtime;
    rises_a++;
  end

  always @(posedge clk_b) begin
    rise_b = $realtime;
    rises_b++;
  end

  always @(negedge clk_a) if (last_change >= 0 && !last_from_b && last_fall < last_change) last_fall = $realtime;
  always @(negedge clk_b) if (last_change >= 0 && last_from_b && last_fall < last_change) last_fall = $realtime;

  // clk_dsp is not visible at the ports. Every kicker change is launched by a
  // clk_dsp rising edge, so with data that changes the kicker in every cycle
  // the changes mark those edges. A high phase runs from such an edge to the
  // next fall of the same source, and a low phase from there to the next
  // change. A fall that comes early inside a high phase cannot be seen at the
  // ports; the multiplexer's own unit-level check measures that.
  always @(kick_i or kick_q or kick_valid) begin
    realtime now;
    bit from_b;
    now = $realtime;
    if (enable && !$isunknown({kick_i, kick_q, kick_valid})) begin
      if (now == rise_a) from_b = 0;
      else if (now == rise_b) from_b = 1;
      else begin
        fail($sformatf("kicker changed at %0.3f ns, not on a rising edge of clk_a or clk_b", now));
        from_b = select_b;
      end
      if (!switching && from_b != select_b)
        fail($sformatf("kicker changed on clk_%s while clk_dsp should run on clk_%s",
                       from_b ? "b" : "a", select_b ? "b" : "a"));

      // phases of the clk_dsp cycle that ends here
      if (last_change >= 0 && now > last_change) begin
        if (last_fall > last_change && last_fall <= now) begin
          measure(last_fall - last_change);
          measure(now - last_fall);
        end else begin
          measure(now - last_change);
        end
      end

      if (resume_pending && switching) begin
        if (from_b == resume_to_b) begin
          new_source_seen = 1;
          if (kick_valid === 1'b1) begin
            int cycles;
            cycles = (resume_to_b ? rises_b : rises_a) - resume_base;
            if (cycles > resume_worst) resume_worst = cycles;
            resume_pending = 0;
            switches_done++;
          end
        end else if (new_source_seen) begin
          fail("kicker changed on the old source after the new one had started");
        end
      end

      if (now != last_change) begin
        last_change = now;
        last_from_b = from_b;
        changes++;
      end
    end
  end

  function automatic void measure(realtime phase);
    if (phase < shortest_phase) shortest_phase = phase;
  endfunction

  // Called when the write of CLOCK_SELECT has reached the node.
  function automatic void switch_started(bit to_b);
    switching = 1;
    resume_pending = 1;
    resume_to_b = to_b;
    new_source_seen = 0;
    resume_base = to_b ? rises_b : rises_a;
  endfunction

  function automatic void switch_settled();
    if (resume_pending) fail("no valid kicker sample on the new clock after a switch");
    switching = 0;
    resume_pending = 0;
  endfunction

endmodule

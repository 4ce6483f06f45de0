// Capture pulse monitor

`timescale 1ns/1ps

module kcal_occ_monitor #(
  parameter string NAME = "clk",
  parameter real   HALF_PERIOD = 5.0,
  parameter real   TCK_HALF_PERIOD = 20.0,
  parameter real   TOLERANCE = 0.005
) (
  input logic root,
  input logic scan_en,
  input logic active,
  input int   expected
);

  realtime rise_time = 0.0;
  realtime fall_time = 0.0;
  logic    seen_fall = 1'b0;
  logic    scan_en_at_rise;
  int      capture_pulses = 0;
  int      captures = 0;
  int      pulses_total = 0;
  int      shift_pulses = 0;
  int      errors = 0;
  real     widest = 0.0;
  real     narrowest = 1.0e9;

  function automatic real distance(input real a, input real b);
    return (a > b) ? a - b : b - a;
  endfunction

  task automatic fault(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %s at %0.3f ns: %s", NAME, $realtime, message);
    end
  endtask

  // check the low time ahead of each pulse
  always @(posedge root) begin
    if (active) begin
      rise_time = $realtime;
      scan_en_at_rise = scan_en;
      if (seen_fall && ($realtime - fall_time) < HALF_PERIOD - TOLERANCE) begin
        fault($sformatf("low phase of %0.3f ns", $realtime - fall_time));
      end
    end
  end

  // sort each pulse by the mode it falls in
  always @(negedge root) begin
    if (active && rise_time > 0.0) begin
      real width;
      width = $realtime - rise_time;
      fall_time = $realtime;
      seen_fall = 1'b1;
      if (scan_en !== scan_en_at_rise) begin
        fault($sformatf("pulse of %0.3f ns across a scan_en edge", width));
      end else if (scan_en) begin
        shift_pulses++;
        if (distance(width, TCK_HALF_PERIOD) > TOLERANCE) begin
          fault($sformatf("shift pulse of %0.3f ns", width));
        end
      end else begin
        capture_pulses++;
        pulses_total++;
        if (width > widest) begin
          widest = width;
        end
        if (width < narrowest) begin
          narrowest = width;
        end
        if (distance(width, HALF_PERIOD) > TOLERANCE) begin
          fault($sformatf("capture pulse of %0.3f ns, half period %0.4f ns", width, HALF_PERIOD));
        end
      end
    end
  end

  always @(negedge scan_en) begin
    capture_pulses = 0;
  end

  // count the pulses of each capture as it ends
  always @(posedge scan_en) begin
    if (active) begin
      captures++;
      if (capture_pulses != expected) begin
        fault($sformatf("%0d pulses in capture %0d", capture_pulses, captures));
      end
    end
  end

endmodule

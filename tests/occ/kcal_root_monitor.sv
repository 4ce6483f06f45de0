// Root clock runt monitor

`timescale 1ns/1ps

module kcal_root_monitor #(
  parameter string NAME = "clk",
  parameter real   FUNC_HALF = 5.0,
  parameter real   TCK_HALF = 20.0,
  parameter real   TOLERANCE = 0.005,
  parameter real   EDGE_WINDOW = 5.0
) (
  input logic root,
  input logic test_mode,
  input logic active
);

  realtime rise_time = 0.0;
  realtime fall_time = 0.0;
  realtime mode_edge = -1.0e9;
  logic    seen_rise = 1'b0;
  logic    seen_fall = 1'b0;
  int      pulses = 0;
  int      func_pulses = 0;
  int      tck_pulses = 0;
  int      edge_runts = 0;
  int      other_runts = 0;
  int      unknowns = 0;
  int      errors = 0;
  real     narrowest = 1.0e9;

  function automatic logic fits(input real width, input real half);
    return width > half - TOLERANCE && width < half + TOLERANCE;
  endfunction

  always @(test_mode) begin
    mode_edge = $realtime;
  end

  // A phase that began shortly before a test_mode edge, or spans one, is
  // charged to that edge
  task automatic runt(input string phase, input real width, input realtime start);
    if (width < narrowest) begin
      narrowest = width;
    end
    errors++;
    if (mode_edge >= start - EDGE_WINDOW) begin
      edge_runts++;
      if (edge_runts <= 10) begin
        $display("FAIL %s at %0.3f ns: %s phase of %0.3f ns at a test_mode edge", NAME, $realtime, phase, width);
      end
    end else begin
      other_runts++;
      if (other_runts <= 10) begin
        $display("FAIL %s at %0.3f ns: %s phase of %0.3f ns away from any test_mode edge",
                 NAME, $realtime, phase, width);
      end
    end
  endtask

  // check the low phase ahead of each pulse
  always @(posedge root) begin
    if (active && root === 1'b1) begin
      if (seen_fall && $realtime - fall_time < FUNC_HALF - TOLERANCE) begin
        runt("low", $realtime - fall_time, fall_time);
      end
      rise_time = $realtime;
      seen_rise = 1'b1;
    end
  end

  // sort each pulse by the clock whose half period it matches
  always @(negedge root) begin
    if (active && root === 1'b0 && seen_rise) begin
      real width;
      width = $realtime - rise_time;
      pulses++;
      if (fits(width, FUNC_HALF)) begin
        func_pulses++;
      end else if (fits(width, TCK_HALF)) begin
        tck_pulses++;
      end else begin
        runt("high", width, rise_time);
      end
      fall_time = $realtime;
      seen_fall = 1'b1;
    end
  end

  always @(root) begin
    if (active && root !== 1'b0 && root !== 1'b1) begin
      unknowns++;
      errors++;
      if (unknowns <= 10) begin
        $display("FAIL %s at %0.3f ns: root is %b", NAME, $realtime, root);
      end
    end
  end

  task automatic summary();
    $display("%s %s: %0d pulses, %0d at the functional half period, %0d at the tck half period, %0d runts at test_mode edges, %0d runts elsewhere, %0d unknown, narrowest runt %0.3f ns",
             errors ? "FAIL" : "PASS", NAME, pulses, func_pulses, tck_pulses, edge_runts, other_runts,
             unknowns, edge_runts + other_runts ? narrowest : 0.0);
  endtask

endmodule

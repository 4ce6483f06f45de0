// Stoppable clock source

`timescale 1ns/1ps

module kcal_clock_source #(
  parameter real PERIOD = 10.0
) (
  input  logic hold,
  output logic clk
);

  // A held clock stays low after its last fall and rises at once on release
  realtime last_fall = 0.0;
  logic    halted = 1'b0;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      if (hold) begin
        halted = 1'b1;
        wait (!hold);
        halted = 1'b0;
      end
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      last_fall = $realtime;
    end
  end

endmodule

// Reset synchronizer with release hold

module kcal_rst_sync #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic                   stage1;
  logic                   stage2;
  logic [COUNT_WIDTH-1:0] hold_count;
  logic                   released;
  logic                   hold_rst_n;

  // assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Keep the domain in reset a few more cycles so that both peers have
  // cleared their channel ends, for any pulse of the pin's minimum width. The hold
  // takes the synchronized reset, so that in func mode the raw one reaches
  // only the two stages; in test modes the pin drives it, as for scan.
  assign hold_rst_n = test_mode ? rst_in_n : stage2;

  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      hold_count <= '0;
      released   <= 1'b0;
    end else if (hold_count != COUNT_WIDTH'(HOLD_CYCLES)) begin
      hold_count <= hold_count + 1'b1;
    end else begin
      released <= 1'b1;
    end
  end

  // bypass in test modes
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule

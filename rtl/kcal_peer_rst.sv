// Peer reset status

module kcal_peer_rst (
  input  logic clk,
  input  logic peer_rst_n,
  output logic peer_in_reset
);

  logic stage1;
  logic stage2;

  // Catch a reset pulse of the pin's minimum width on the first two stages, then assert
  // the status on this domain's own edge so that no channel flop is cleared
  // asynchronously.
  always_ff @(posedge clk or negedge peer_rst_n) begin
    if (!peer_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  always_ff @(posedge clk) begin
    peer_in_reset <= !stage2;
  end

endmodule

// At-speed clock controller

module kcal_occ (
  input  logic clk_func,
  input  logic tck,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_root
);

  logic       scan_en_sync;
  logic       scan_en_last;
  logic [1:0] pulse_count;
  logic       gate_enable;
  logic       clk_gated;

  kcal_sync u_scan_en_sync (
    .clk      (clk_func),
    .rst_n    (rst_n),
    .async_in (scan_en),
    .sync_out (scan_en_sync)
  );

  // arm two pulses on each fall of scan_en
  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      scan_en_last <= 1'b0;
      pulse_count  <= 2'd0;
    end else begin
      scan_en_last <= scan_en_sync;
      if (test_mode && scan_en_last && !scan_en_sync) begin
        pulse_count <= 2'd2;
      end else if (pulse_count != 2'd0) begin
        pulse_count <= pulse_count - 2'd1;
      end
    end
  end

  assign gate_enable = !test_mode || (pulse_count != 2'd0);

  kcal_cg u_gate (
    .clk         (clk_func),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gclk        (clk_gated)
  );

  kcal_clk_mux u_root_mux (
    .clk_func    (clk_gated),
    .clk_test    (tck),
    .select_test (test_mode && scan_en),
    .clk_out     (clk_root)
  );

endmodule

// Phase buffer writes

module kcal_phase_wr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bank,
  input  logic        in_valid,
  input  logic [9:0]  in_w,
  input  logic [19:0] in_phi,
  input  logic [11:0] in_amplitude,

  output logic [3:0]  phase_csb0,
  output logic        phase_web0,
  output logic [8:0]  phase_addr0,
  output logic [31:0] phase_din0
);

  logic [1:0] macro;
  logic       write_clk;

  // select bank and half
  assign macro = {bank, in_w[9]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_csb0 <= 4'hF;
    end else begin
      phase_csb0 <= 4'hF;
      if (in_valid) begin
        phase_csb0[macro] <= 1'b0;
      end
    end
  end

  // clock the address and data only for a write
  kcal_cg u_write_cg (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_addr0 <= '0;
      phase_din0  <= '0;
    end else if (in_valid) begin
      phase_addr0 <= in_w[8:0];
      phase_din0  <= {in_amplitude, in_phi};
    end
  end

  // port 0 only writes
  assign phase_web0 = 1'b0;

endmodule

// SRAM wrapper, 512 x 32

module kcal_sram512 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1,
  input  logic        scan_en
);

  logic port0_clk;
  logic port1_clk;

  // clock each port only in the cycles that select it
  kcal_cg u_port0_cg (
    .clk         (clk0),
    .enable      (!csb0),
    .test_enable (scan_en),
    .gclk        (port0_clk)
  );

  kcal_cg u_port1_cg (
    .clk         (clk1),
    .enable      (!csb1),
    .test_enable (scan_en),
    .gclk        (port1_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (port1_clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule

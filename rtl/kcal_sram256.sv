// SRAM wrapper, 256 x 32

module kcal_sram256 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1,
  input  logic        scan_en
);

  logic port0_clk;
  logic port1_clk;
  logic port0_was_selected;
  logic port1_was_selected;

  // Give each port one edge after its last selected cycle as well. The
  // macro registers its select on the rising edge and keeps the word line
  // of its last access on while its clock stays low, so the extra edge
  // registers the deselect before the clock stops.
  always_ff @(posedge clk0) begin
    port0_was_selected <= !csb0;
  end

  always_ff @(posedge clk1) begin
    port1_was_selected <= !csb1;
  end

  // clock each port only in the cycles that select it, and the one after
  kcal_cg u_port0_cg (
    .clk         (clk0),
    .enable      (!csb0 || port0_was_selected),
    .test_enable (scan_en),
    .gclk        (port0_clk)
  );

  kcal_cg u_port1_cg (
    .clk         (clk1),
    .enable      (!csb1 || port1_was_selected),
    .test_enable (scan_en),
    .gclk        (port1_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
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

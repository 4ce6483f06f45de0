// Forward-difference evaluator

module kcal_fdiff #(
  parameter bit DOUBLE_STEP = 1'b0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             active,
  input  logic             load,
  input  logic [5:0][47:0] seed,
  input  logic             step,
  output logic [35:0]      phase,
  output logic [35:0]      phase_next
);

  localparam int WIDTH = 70;

  logic [5:0][WIDTH-1:0] diff;
  logic [5:0][WIDTH-1:0] seed_aligned;
  logic [5:0][WIDTH-1:0] diff_next;
  logic [WIDTH-1:0]      phase_sum;
  logic                  bits_unused;
  logic                  difference_clk;

  // align the seeds to 2**-59 cycle, dropping what wraps out of 70 bits
  assign seed_aligned[0] = {seed[0][26:0], 43'b0};
  assign seed_aligned[1] = {seed[1][36:0], 33'b0};
  assign seed_aligned[2] = {seed[2][45:0], 24'b0};
  assign seed_aligned[3] = {{6{seed[3][47]}}, seed[3], 16'b0};
  assign seed_aligned[4] = {{14{seed[4][47]}}, seed[4], 8'b0};
  assign seed_aligned[5] = {{22{seed[5][47]}}, seed[5]};

  // advance one sample
  if (!DOUBLE_STEP) begin : g_single
    for (genvar j = 0; j < 5; j++) begin : g_order
      assign diff_next[j] = diff[j] + diff[j+1];
    end
  end

  // advance two samples, carry-save then one adder
  if (DOUBLE_STEP) begin : g_double
    for (genvar j = 0; j < 4; j++) begin : g_order
      logic [WIDTH-1:0] twice;
      logic [WIDTH-1:0] partial_sum;
      logic [WIDTH-1:0] partial_carry;

      assign twice         = {diff[j+1][WIDTH-2:0], 1'b0};
      assign partial_sum   = diff[j] ^ twice ^ diff[j+2];
      assign partial_carry = {((diff[j][WIDTH-2:0] & twice[WIDTH-2:0])
                               | (diff[j][WIDTH-2:0] & diff[j+2][WIDTH-2:0])
                               | (twice[WIDTH-2:0] & diff[j+2][WIDTH-2:0])), 1'b0};
      assign diff_next[j]  = partial_sum + partial_carry;
    end

    assign diff_next[4] = diff[4] + {diff[5][WIDTH-2:0], 1'b0};
  end

  // hold the top order
  assign diff_next[5] = diff[5];

  // load the seeds or step, clocked only while a load or step can come
  kcal_cg u_difference_cg (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    if (load) begin
      diff <= seed_aligned;
    end else if (step) begin
      diff <= diff_next;
    end
  end

  // form p(n) and p(n+1) in Q12.24
  assign phase_sum  = diff[0] + diff[1];
  assign phase      = {diff[0][WIDTH-1], diff[0][WIDTH-1:35]};
  assign phase_next = {phase_sum[WIDTH-1], phase_sum[WIDTH-1:35]};

  assign bits_unused = ^{seed[0][47:27], seed[1][47:37], seed[2][47:46], phase_sum[34:0]};

endmodule

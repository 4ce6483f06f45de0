// Multiply-accumulate unit, 24 x 18

module kcal_mac #(
  parameter int SLOTS = 4,
  localparam int SLOT_WIDTH = $clog2(SLOTS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic [SLOT_WIDTH-1:0]        in_slot,
  input  logic signed [23:0]           in_a,
  input  logic signed [17:0]           in_b,

  output logic                         busy,
  output logic [SLOTS-1:0][47:0]       accumulator
);

  logic                  operand_valid;
  logic                  operand_first;
  logic [SLOT_WIDTH-1:0] operand_slot;
  logic signed [23:0]    operand_a;
  logic signed [17:0]    operand_b;

  logic                  partial_valid;
  logic                  partial_first;
  logic [SLOT_WIDTH-1:0] partial_slot;
  logic signed [32:0]    partial_high;
  logic signed [33:0]    partial_low;

  logic signed [47:0]    base;
  logic signed [47:0]    high_term;
  logic signed [47:0]    low_term;
  logic signed [47:0]    sum;

  logic                  accumulator_clk;

  // register the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_slot  <= '0;
    end else begin
      operand_valid <= in_valid;
      operand_first <= in_first;
      operand_slot  <= in_slot;
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= in_a;
    operand_b <= in_b;
  end

  // split the multiplier at bit 9 of b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_slot  <= '0;
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_slot  <= operand_slot;
    end
  end

  always_ff @(posedge clk) begin
    partial_high <= operand_a * $signed(operand_b[17:9]);
    partial_low  <= operand_a * $signed({1'b0, operand_b[8:0]});
  end

  // accumulate into the slot
  always_comb begin
    base = '0;
    for (int n = 0; n < SLOTS; n++) begin
      if (!partial_first && (partial_slot == SLOT_WIDTH'(n))) begin
        base = $signed(accumulator[n]);
      end
    end
  end

  assign high_term = 48'(partial_high) <<< 9;
  assign low_term  = 48'(partial_low);
  assign sum       = base + high_term + low_term;

  kcal_cg u_accumulator_cg (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int n = 0; n < SLOTS; n++) begin
      if (partial_valid && (partial_slot == SLOT_WIDTH'(n))) begin
        accumulator[n] <= sum;
      end
    end
  end

  assign busy = operand_valid || partial_valid;

endmodule

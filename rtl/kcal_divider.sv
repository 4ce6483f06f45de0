// Fraction divider

module kcal_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,
  input  logic               in_valid,
  input  logic [9:0]         in_index,
  input  logic signed [35:0] in_grid,
  input  logic signed [35:0] in_low,
  input  logic signed [35:0] in_high,
  output logic               out_valid,
  output logic [15:0]        out_entry
);

  localparam int STAGES = 3;

  logic [36:0] numerator;
  logic [36:0] denominator;
  logic        below_low;
  logic        flat;
  logic        above_high;

  logic [STAGES:0]            stage_valid;
  logic [STAGES:0][9:0]       stage_index;
  logic [STAGES-1:0][35:0]    stage_remainder;
  logic [STAGES-1:0][35:0]    stage_divisor;
  logic [STAGES:0][5:0]       stage_quotient;
  logic [STAGES:0]            stage_zero;
  logic [STAGES:0]            stage_full;
  logic                       bits_unused;

  logic                       flush_seen;
  logic                       input_moved;
  logic [STAGES-1:0]          stage_moved;
  logic                       stage_clk;

  // form num = g - p(e) and den = p(e+1) - p(e) exactly at 37 bits
  assign numerator   = {in_grid[35], in_grid} - {in_low[35], in_low};
  assign denominator = {in_high[35], in_high} - {in_low[35], in_low};

  // flag the clamped cases
  assign below_low  = in_grid < in_low;
  assign flat       = in_high <= in_low;
  assign above_high = in_grid >= in_high;

  // Clock the stages while an entry moves through them. The inputs change
  // with each new entry and also when a flush drops it. Reset opens the gate
  // because the stages hold no reset and fill from the walker's entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen  <= 1'b0;
      stage_moved <= '0;
    end else begin
      flush_seen  <= flush;
      stage_moved <= {stage_moved[STAGES-2:0], input_moved};
    end
  end

  assign input_moved = in_valid || flush_seen;

  kcal_cg u_stage_cg (
    .clk         (clk),
    .enable      (input_moved || (|stage_moved) || !rst_n),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  // register the first stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid && !flush;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_index[0] <= in_index;
    stage_remainder[0]   <= numerator[35:0];
    stage_divisor[0]   <= denominator[35:0];
    stage_quotient[0]  <= 6'd0;
    stage_zero[0]  <= below_low || flat;
    stage_full[0]  <= above_high;
  end

  assign bits_unused = ^{numerator[36], denominator[36]};

  // Restoring division, two quotient bits per stage. With 0 <= num < den the
  // remainder stays below den, so 37 bits hold every trial difference.
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic [36:0] trial_first;
    logic [35:0] remainder_first;
    logic        bit_first;
    logic        bit_second;

    assign trial_first = {stage_remainder[s-1], 1'b0} - {1'b0, stage_divisor[s-1]};
    assign bit_first   = !trial_first[36];
    assign remainder_first   = bit_first ? trial_first[35:0] : {stage_remainder[s-1][34:0], 1'b0};

    assign bit_second = {remainder_first, 1'b0} >= {1'b0, stage_divisor[s-1]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= stage_valid[s-1] && !flush;
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_index[s] <= stage_index[s-1];
      stage_quotient[s]  <= {stage_quotient[s-1][3:0], bit_first, bit_second};
      stage_zero[s]  <= stage_zero[s-1];
      stage_full[s]  <= stage_full[s-1];
    end

    if (s < STAGES) begin : g_carry
      logic [35:0] trial_second;
      logic [35:0] remainder_second;

      assign trial_second = {remainder_first[34:0], 1'b0} - stage_divisor[s-1];
      assign remainder_second   = bit_second ? trial_second : {remainder_first[34:0], 1'b0};

      always_ff @(posedge stage_clk) begin
        stage_remainder[s] <= remainder_second;
        stage_divisor[s] <= stage_divisor[s-1];
      end
    end
  end

  // select the clamped fraction
  assign out_valid = stage_valid[STAGES];

  always_comb begin
    out_entry[15:6] = stage_index[STAGES];
    if (stage_zero[STAGES]) begin
      out_entry[5:0] = 6'd0;
    end else if (stage_full[STAGES]) begin
      out_entry[5:0] = 6'd63;
    end else begin
      out_entry[5:0] = stage_quotient[STAGES];
    end
  end

endmodule

// Hilbert filter, 31 taps

module kcal_hilbert (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic signed [12:0] in_y,
  input  logic               in_marker,
  input  logic [10:0]        in_index,
  input  logic [7:0]         in_sweep,

  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_marker,
  output logic [10:0]        out_index,
  output logic [7:0]         out_sweep
);

  localparam int TAPS   = 31;
  localparam int CENTRE = 15;
  localparam int PAIRS  = 8;

  // Hamming-windowed coefficients for k = 1, 3, ..., 15
  localparam logic [11:0] COEF [PAIRS] = '{
    12'd2581, 12'd793, 12'd402, 12'd219, 12'd115, 12'd55, 12'd24, 12'd14
  };

  logic signed [12:0] line [TAPS];
  logic [CENTRE:0]    line_marker;
  logic [10:0]        line_index [CENTRE + 1];
  logic [7:0]         line_sweep [CENTRE + 1];
  logic               shifted;

  logic signed [13:0] pair_difference [PAIRS];
  logic signed [12:0] centre_y;
  logic               difference_valid;
  logic               difference_marker;
  logic [10:0]        difference_index;
  logic [7:0]         difference_sweep;

  logic signed [26:0] product [PAIRS];
  logic signed [12:0] product_y;
  logic               product_valid;
  logic               product_marker;
  logic [10:0]        product_index;
  logic [7:0]         product_sweep;

  logic signed [29:0] sum;
  logic signed [20:0] sum_shifted;

  // shift the delay line on each valid sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < TAPS; n++) begin
        line[n] <= '0;
      end
      for (int n = 0; n <= CENTRE; n++) begin
        line_marker[n] <= 1'b0;
        line_index[n]  <= 11'd2047;
        line_sweep[n]  <= 8'hFF;
      end
      shifted <= 1'b0;
    end else begin
      shifted <= in_valid;
      if (in_valid) begin
        line[0]        <= in_y;
        line_marker[0] <= in_marker;
        line_index[0]  <= in_index;
        line_sweep[0]  <= in_sweep;
        for (int n = 1; n < TAPS; n++) begin
          line[n] <= line[n - 1];
        end
        for (int n = 1; n <= CENTRE; n++) begin
          line_marker[n] <= line_marker[n - 1];
          line_index[n]  <= line_index[n - 1];
          line_sweep[n]  <= line_sweep[n - 1];
        end
      end
    end
  end

  // form the antisymmetric differences around the centre
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_difference[p] <= 14'(line[CENTRE + 2 * p + 1]) - 14'(line[CENTRE - 2 * p - 1]);
    end
    centre_y <= line[CENTRE];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid  <= 1'b0;
      difference_marker <= 1'b0;
      difference_index  <= 11'd2047;
      difference_sweep  <= 8'hFF;
    end else begin
      difference_valid  <= shifted;
      difference_marker <= line_marker[CENTRE];
      difference_index  <= line_index[CENTRE];
      difference_sweep  <= line_sweep[CENTRE];
    end
  end

  // multiply by the coefficients
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      product[p] <= 27'(pair_difference[p]) * 27'($signed({1'b0, COEF[p]}));
    end
    product_y <= centre_y;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_marker <= 1'b0;
      product_index  <= 11'd2047;
      product_sweep  <= 8'hFF;
    end else begin
      product_valid  <= difference_valid;
      product_marker <= difference_marker;
      product_index  <= difference_index;
      product_sweep  <= difference_sweep;
    end
  end

  // add the products, scale and saturate
  always_comb begin
    sum = '0;
    for (int p = 0; p < PAIRS; p++) begin
      sum = sum + 30'(product[p]);
    end
  end

  assign sum_shifted = 21'(sum >>> 9);

  always_ff @(posedge clk) begin
    if (sum_shifted > 21'sd32767) begin
      out_q <= 16'sh7FFF;
    end else if (sum_shifted < -21'sd32768) begin
      out_q <= 16'sh8000;
    end else begin
      out_q <= 16'(sum_shifted);
    end
    out_i <= 16'(product_y) <<< 3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_marker <= 1'b0;
      out_index  <= 11'd2047;
      out_sweep  <= 8'hFF;
    end else begin
      out_valid  <= product_valid;
      out_marker <= product_marker;
      out_index  <= product_index;
      out_sweep  <= product_sweep;
    end
  end

endmodule

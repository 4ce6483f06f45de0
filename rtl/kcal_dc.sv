// DC removal

module kcal_dc (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         dc_shift_pending,

  input  logic               in_valid,
  input  logic [11:0]        in_data,
  input  logic               in_marker,
  input  logic [10:0]        in_index,
  input  logic [7:0]         in_sweep,

  output logic               out_valid,
  output logic signed [12:0] out_y,
  output logic               out_marker,
  output logic [10:0]        out_index,
  output logic [7:0]         out_sweep
);

  logic [23:0]        mean;
  logic [3:0]         shift_active;
  logic [3:0]         shift_now;
  logic signed [12:0] high_pass;
  logic signed [24:0] difference;
  logic signed [24:0] step;

  // take the new shift with the marker sample
  assign shift_now = in_marker ? dc_shift_pending : shift_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_active <= 4'd8;
    end else if (in_valid && in_marker) begin
      shift_active <= dc_shift_pending;
    end
  end

  // subtract the mean and update it
  assign high_pass  = $signed({1'b0, in_data}) - $signed({1'b0, mean[23:12]});
  assign difference = $signed({1'b0, in_data, 12'd0}) - $signed({1'b0, mean});
  assign step       = difference >>> shift_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean <= '0;
    end else if (in_valid) begin
      mean <= 24'({1'b0, mean} + $unsigned(step));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_y      <= '0;
      out_marker <= 1'b0;
      out_index  <= 11'd2047;
      out_sweep  <= 8'hFF;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_y      <= high_pass;
        out_marker <= in_marker;
        out_index  <= in_index;
        out_sweep  <= in_sweep;
      end
    end
  end

endmodule

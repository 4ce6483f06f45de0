// Vectoring CORDIC, two iterations per stage

module kcal_cordic (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_marker,
  input  logic [10:0]        in_index,
  input  logic [7:0]         in_sweep,

  output logic               out_valid,
  output logic [15:0]        out_phase,
  output logic [11:0]        out_amplitude,
  output logic               out_marker,
  output logic [10:0]        out_index,
  output logic [7:0]         out_sweep
);

  localparam int ITERATIONS = 16;
  localparam int STAGES     = ITERATIONS / 2 + 1;

  // atan(2**-i) in 2**-20 cycle
  localparam logic [19:0] ANGLE [ITERATIONS] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,    20'd41,    20'd20,   20'd10,   20'd5
  };

  logic signed [19:0] x [STAGES];
  logic signed [19:0] y [STAGES];
  logic [19:0]        z [STAGES];
  logic [STAGES-1:0]  valid;
  logic [STAGES-1:0]  marker;
  logic [10:0]        index [STAGES];
  logic [7:0]         sweep [STAGES];

  logic signed [19:0] i_scaled;
  logic signed [19:0] q_scaled;

  // rotate by half a cycle when I is negative
  assign i_scaled = 20'(in_i) <<< 2;
  assign q_scaled = 20'(in_q) <<< 2;

  always_ff @(posedge clk) begin
    if (in_i < 0) begin
      x[0] <= -i_scaled;
      y[0] <= -q_scaled;
      z[0] <= 20'h80000;
    end else begin
      x[0] <= i_scaled;
      y[0] <= q_scaled;
      z[0] <= 20'h00000;
    end
  end

  // iterate
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    localparam int FIRST = 2 * (s - 1);

    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic [19:0]        z_next;

    always_comb begin
      logic signed [19:0] x_step;
      logic signed [19:0] y_step;
      x_next = x[s - 1];
      y_next = y[s - 1];
      z_next = z[s - 1];
      for (int n = 0; n < 2; n++) begin
        x_step = x_next >>> (FIRST + n);
        y_step = y_next >>> (FIRST + n);
        if (y_next < 0) begin
          x_next = x_next - y_step;
          y_next = y_next + x_step;
          z_next = z_next - ANGLE[FIRST + n];
        end else begin
          x_next = x_next + y_step;
          y_next = y_next - x_step;
          z_next = z_next + ANGLE[FIRST + n];
        end
      end
    end

    always_ff @(posedge clk) begin
      x[s] <= x_next;
      y[s] <= y_next;
      z[s] <= z_next;
    end
  end

  // carry the tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        valid[s]  <= 1'b0;
        marker[s] <= 1'b0;
        index[s]  <= 11'd2047;
        sweep[s]  <= 8'hFF;
      end
    end else begin
      valid[0]  <= in_valid;
      marker[0] <= in_marker;
      index[0]  <= in_index;
      sweep[0]  <= in_sweep;
      for (int s = 1; s < STAGES; s++) begin
        valid[s]  <= valid[s - 1];
        marker[s] <= marker[s - 1];
        index[s]  <= index[s - 1];
        sweep[s]  <= sweep[s - 1];
      end
    end
  end

  // scale the outputs
  assign out_valid     = valid[STAGES - 1];
  assign out_marker    = marker[STAGES - 1];
  assign out_index     = index[STAGES - 1];
  assign out_sweep     = sweep[STAGES - 1];
  assign out_phase     = z[STAGES - 1][19:4];
  assign out_amplitude = x[STAGES - 1][19] ? 12'hFFF : x[STAGES - 1][18:7];

endmodule

// Window select, unwrap and quality

module kcal_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [10:0] window_start,
  input  logic [14:0] slip_step,

  input  logic        in_valid,
  input  logic [15:0] in_phase,
  input  logic [11:0] in_amplitude,
  input  logic        in_marker,
  input  logic [10:0] in_index,
  input  logic [7:0]  in_sweep,

  output logic        ahead_valid,
  output logic        ahead_in_window,
  output logic [9:0]  ahead_w,

  output logic        stage_valid,
  output logic        stage_marker,
  output logic [7:0]  stage_sweep,
  output logic        stage_in_window,
  output logic        stage_first,
  output logic        stage_last,
  input  logic        take,
  input  logic        start,

  output logic        window_valid,
  output logic [9:0]  window_w,
  output logic [19:0] window_phi,
  output logic [11:0] window_amplitude,
  output logic [7:0]  window_slips,
  output logic [11:0] window_min_amplitude
);

  logic [11:0]        offset;

  logic [9:0]         stage_w;
  logic [15:0]        stage_phase;
  logic [11:0]        stage_amplitude;
  logic signed [15:0] stage_dphi;

  logic [24:0]        accumulator;
  logic               slip;

  logic               stage_clk;
  logic               window_clk;

  // place the sample in the window
  assign offset          = {1'b0, in_index} - {1'b0, window_start};
  assign ahead_valid     = in_valid;
  assign ahead_in_window = (offset[11:10] == 2'b00);
  assign ahead_w         = offset[9:0];

  // clock the stage on valid samples and the window on staged ones
  kcal_cg u_stage_cg (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  kcal_cg u_window_cg (
    .clk         (clk),
    .enable      (stage_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_marker    <= 1'b0;
      stage_sweep     <= 8'hFF;
      stage_in_window <= 1'b0;
      stage_w         <= '0;
      stage_phase     <= '0;
      stage_amplitude <= '0;
      stage_dphi      <= '0;
    end else if (in_valid) begin
      stage_marker    <= in_marker;
      stage_sweep     <= in_sweep;
      stage_in_window <= ahead_in_window;
      stage_w         <= ahead_w;
      stage_phase     <= in_phase;
      stage_amplitude <= in_amplitude;
      stage_dphi      <= $signed(in_phase - stage_phase);
    end
  end

  assign stage_first = stage_in_window && (stage_w == 10'd0);
  assign stage_last  = stage_in_window && (stage_w == 10'd1023);

  // find a phase slip
  assign slip = (stage_dphi < 0) || (stage_dphi > $signed({1'b0, slip_step}));

  // unwrap within one cycle
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (start) begin
      accumulator <= '0;
    end else if (take) begin
      accumulator <= accumulator + 25'(stage_dphi);
    end
  end

  // track slips and the smallest amplitude
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_slips         <= '0;
      window_min_amplitude <= '0;
    end else if (start) begin
      window_slips         <= '0;
      window_min_amplitude <= stage_amplitude;
    end else if (take) begin
      if (slip && (window_slips != 8'hFF)) begin
        window_slips <= window_slips + 8'd1;
      end
      if (stage_amplitude < window_min_amplitude) begin
        window_min_amplitude <= stage_amplitude;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= take;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_w         <= '0;
      window_amplitude <= '0;
    end else if (take) begin
      window_w         <= stage_w;
      window_amplitude <= stage_amplitude;
    end
  end

  assign window_phi = accumulator[24:5];

endmodule

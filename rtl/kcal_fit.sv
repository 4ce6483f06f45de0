// Polynomial fit and seed conversion

module kcal_fit #(
  parameter int FIT_MACS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ahead_valid,
  input  logic                   ahead_in_window,
  input  logic [9:0]             ahead_w,

  output logic                   basis_csb1,
  output logic [7:0]             basis_addr1,
  input  logic [2:0][31:0]       basis_dout1,

  input  logic                   sample_valid,
  input  logic [9:0]             sample_w,
  input  logic [19:0]            sample_phi,

  input  logic                   window_done,
  input  logic [5:0][4:0]        coef_shift,
  input  logic [41:0][17:0]      coef_matrix,

  output logic                   conversion_done,
  output logic [6:0][47:0]       conversion_out
);

  localparam int PER_UNIT   = 6 / FIT_MACS;
  localparam int SLOTS      = PER_UNIT + 1;
  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int STEPS      = 7 * PER_UNIT;
  localparam int STEP_WIDTH = $clog2(STEPS);
  localparam logic [9:0] SAMPLE_MASK = (FIT_MACS == 1) ? 10'd7 : 10'd3;

  typedef enum logic [2:0] {
    CONVERT_IDLE,
    CONVERT_WAIT,
    CONVERT_ROUND,
    CONVERT_SATURATE,
    CONVERT_ISSUE,
    CONVERT_DRAIN
  } convert_state_t;

  logic                         read_csb;
  logic [7:0]                   read_addr;
  logic [2:0]                   reads_left;
  logic [2:0][31:0]             basis_word;

  logic                         fit_sample;
  logic [19:0]                  phi_hold;
  logic                         first_hold;
  logic [2:0]                   steps_left;
  logic [2:0]                   fit_step;
  logic                         fit_issue;

  convert_state_t               state;
  logic [2:0]                   row;
  logic [2:0]                   column;
  logic [STEP_WIDTH-1:0]        position;
  logic                         convert_issue;
  logic                         convert_last;
  logic                         convert_ready;
  logic [2:0]                   round_k;
  logic                         round_active;
  logic [4:0]                   round_shift;
  logic signed [47:0]           round_source;
  logic signed [48:0]           rounded;
  logic                         rounded_valid;
  logic [2:0]                   rounded_k;
  logic [4:0]                   saturate_shift;
  logic signed [48:0]           shifted;
  logic signed [23:0]           saturated;
  logic signed [23:0]           coefficient [6];
  logic signed [47:0]           span;
  logic [47:0]                  span_out;

  logic [5:0][47:0]             fit_sum;
  logic [FIT_MACS-1:0]          unit_busy;
  logic [FIT_MACS-1:0][47:0]    span_part;
  logic [FIT_MACS-1:0][SLOTS-1:0][47:0] unit_accumulator;

  logic                         coefficient_clk;
  logic                         hold_clk;

  // read the basis word ahead of the sample, once per product step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_csb   <= 1'b1;
      read_addr  <= '0;
      reads_left <= '0;
    end else if (ahead_valid && ahead_in_window && ((ahead_w & SAMPLE_MASK) == 10'd0)) begin
      read_csb   <= 1'b0;
      read_addr  <= ahead_w[9:2];
      reads_left <= 3'(PER_UNIT - 1);
    end else if (reads_left != 3'd0) begin
      read_csb   <= 1'b0;
      reads_left <= reads_left - 3'd1;
    end else begin
      read_csb <= 1'b1;
    end
  end

  assign basis_csb1  = read_csb;
  assign basis_addr1 = read_addr;

  // Capture the read data with no logic in front, because it arrives after
  // the falling edge. The capture stands at the macro pins in the column's
  // gaps and stays on the free clock: a gate there would run its enable
  // along a gap that the read buses already fill.
  always_ff @(posedge clk) begin
    basis_word <= basis_dout1;
  end

  // step through the products of one fit sample
  assign fit_sample = sample_valid && ((sample_w & SAMPLE_MASK) == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_hold <= 1'b0;
      steps_left <= '0;
      fit_step   <= '0;
    end else if (fit_sample) begin
      first_hold <= (sample_w == 10'd0);
      steps_left <= 3'(PER_UNIT);
      fit_step   <= '0;
    end else if (steps_left != 3'd0) begin
      steps_left <= steps_left - 3'd1;
      fit_step   <= fit_step + 3'd1;
    end
  end

  // clock the held sample and the span only when they can load
  kcal_cg u_hold_cg (
    .clk         (clk),
    .enable      (sample_valid || (state == CONVERT_DRAIN)),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (fit_sample) begin
      phi_hold <= sample_phi;
    end
  end

  assign fit_issue = (steps_left != 3'd0);

  // sequence the conversion
  assign convert_ready = !fit_sample && !fit_issue && (unit_busy == '0);
  assign convert_issue = (state == CONVERT_ISSUE);
  assign convert_last  = (row == 3'(PER_UNIT)) && (column == 3'(PER_UNIT - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= CONVERT_IDLE;
      row             <= '0;
      column          <= '0;
      position        <= '0;
      conversion_done <= 1'b0;
    end else begin
      conversion_done <= 1'b0;
      case (state)
        CONVERT_IDLE: begin
          if (window_done) begin
            state <= CONVERT_WAIT;
          end
        end
        CONVERT_WAIT: begin
          if (convert_ready) begin
            state <= CONVERT_ROUND;
          end
        end
        CONVERT_ROUND: begin
          state <= CONVERT_SATURATE;
        end
        CONVERT_SATURATE: begin
          state    <= CONVERT_ISSUE;
          row      <= '0;
          column   <= '0;
          position <= '0;
        end
        CONVERT_ISSUE: begin
          if (convert_last) begin
            state <= CONVERT_DRAIN;
          end else if ((row != 3'(PER_UNIT)) && (column == 3'd5)) begin
            row      <= row + 3'd1;
            column   <= '0;
            position <= position + 1'b1;
          end else begin
            column   <= column + 3'd1;
            position <= position + 1'b1;
          end
        end
        CONVERT_DRAIN: begin
          if (unit_busy == '0) begin
            state           <= CONVERT_IDLE;
            conversion_done <= 1'b1;
          end
        end
        default: begin
          state <= CONVERT_IDLE;
        end
      endcase
    end
  end

  // Round one coefficient per cycle, k = 0 first, so that each one is ready
  // when its first product issues. Coefficient k of unit u is read no later
  // than the edge at which the first product of its row lands in that slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_k       <= '0;
      round_active  <= 1'b0;
      rounded_valid <= 1'b0;
      rounded_k     <= '0;
    end else begin
      rounded_valid <= round_active;
      rounded_k     <= round_k;
      if ((state == CONVERT_WAIT) && convert_ready) begin
        round_active <= 1'b1;
        round_k      <= '0;
      end else if (round_active) begin
        if (round_k == 3'd5) begin
          round_active <= 1'b0;
        end else begin
          round_k <= round_k + 3'd1;
        end
      end
    end
  end

  always_comb begin
    round_shift    = '0;
    round_source   = '0;
    saturate_shift = '0;
    for (int k = 0; k < 6; k++) begin
      if (round_k == 3'(k)) begin
        round_shift  = coef_shift[k];
        round_source = $signed(fit_sum[k]);
      end
      if (rounded_k == 3'(k)) begin
        saturate_shift = coef_shift[k];
      end
    end
  end

  assign shifted = rounded >>> saturate_shift;

  always_ff @(posedge clk) begin
    if (round_shift == 5'd0) begin
      rounded <= 49'(round_source);
    end else begin
      rounded <= 49'(round_source) + (49'sd1 <<< (round_shift - 5'd1));
    end
  end

  always_comb begin
    if (shifted > 49'sd8388607) begin
      saturated = 24'sh7FFFFF;
    end else if (shifted < -49'sd8388608) begin
      saturated = 24'sh800000;
    end else begin
      saturated = 24'(shifted);
    end
  end

  kcal_cg u_coefficient_cg (
    .clk         (clk),
    .enable      (rounded_valid),
    .test_enable (scan_en),
    .gclk        (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (rounded_valid && (rounded_k == 3'(k))) begin
        coefficient[k] <= saturated;
      end
    end
  end

  // build the multiply-accumulate units
  for (genvar u = 0; u < FIT_MACS; u++) begin : g_unit
    logic [STEPS-1:0][17:0] local_matrix;
    logic [2:0]             fit_k;
    logic [2:0]             convert_k;
    logic                   issue;
    logic                   issue_first;
    logic [SLOT_WIDTH-1:0]  issue_slot;
    logic signed [23:0]     issue_a;
    logic signed [17:0]     issue_b;
    logic [15:0]            basis_value;
    logic signed [23:0]     convert_a;
    logic [17:0]            convert_b;

    // gather the matrix entries this unit uses, in issue order
    for (genvar r = 0; r < PER_UNIT; r++) begin : g_row
      for (genvar c = 0; c < 6; c++) begin : g_column
        assign local_matrix[6 * r + c] = coef_matrix[6 * (u * PER_UNIT + r) + c];
      end
    end

    for (genvar e = 0; e < PER_UNIT; e++) begin : g_span
      assign local_matrix[6 * PER_UNIT + e] = coef_matrix[36 + u * PER_UNIT + e];
    end

    // pick the operands for a fit step or a conversion step
    assign fit_k       = 3'(u * PER_UNIT) + fit_step;
    assign convert_k   = (row == 3'(PER_UNIT)) ? 3'(u * PER_UNIT) + column : column;

    always_comb begin
      basis_value = '0;
      for (int t = 0; t < 3; t++) begin
        if (fit_k[2:1] == 2'(t)) begin
          basis_value = fit_k[0] ? basis_word[t][31:16] : basis_word[t][15:0];
        end
      end
    end

    always_comb begin
      convert_a = '0;
      convert_b = '0;
      for (int k = 0; k < 6; k++) begin
        if (convert_k == 3'(k)) begin
          convert_a = coefficient[k];
        end
      end
      for (int t = 0; t < STEPS; t++) begin
        if (position == STEP_WIDTH'(t)) begin
          convert_b = local_matrix[t];
        end
      end
    end

    always_comb begin
      if (fit_issue) begin
        issue       = 1'b1;
        issue_first = first_hold;
        issue_slot  = SLOT_WIDTH'(fit_step);
        issue_a     = $signed({4'd0, phi_hold});
        issue_b     = 18'($signed(basis_value));
      end else begin
        issue       = convert_issue;
        issue_first = (column == 3'd0);
        issue_slot  = SLOT_WIDTH'(row);
        issue_a     = convert_a;
        issue_b     = $signed(convert_b);
      end
    end

    kcal_mac #(
      .SLOTS (SLOTS)
    ) u_mac (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (issue),
      .in_first    (issue_first),
      .in_slot     (issue_slot),
      .in_a        (issue_a),
      .in_b        (issue_b),
      .busy        (unit_busy[u]),
      .accumulator (unit_accumulator[u])
    );

    for (genvar t = 0; t < PER_UNIT; t++) begin : g_sum
      assign fit_sum[u * PER_UNIT + t] = unit_accumulator[u][t];
    end

    assign span_part[u] = unit_accumulator[u][PER_UNIT];
  end

  // add the span parts of all units
  always_comb begin
    span = '0;
    for (int u = 0; u < FIT_MACS; u++) begin
      span = span + $signed(span_part[u]);
    end
  end

  always_ff @(posedge hold_clk) begin
    if ((state == CONVERT_DRAIN) && (unit_busy == '0)) begin
      span_out <= span;
    end
  end

  // The seeds stay in the accumulators until the result is sent.
  assign conversion_out = {span_out, fit_sum};

endmodule

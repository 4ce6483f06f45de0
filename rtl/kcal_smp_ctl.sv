// Sample domain registers and sweep control

module kcal_smp_ctl
  import kcal_pkg::REG_REQ_WIDTH, kcal_pkg::REG_ACK_WIDTH, kcal_pkg::RESULT_WIDTH, kcal_pkg::EVENT_WIDTH,
         kcal_pkg::EVENT_ABORT, kcal_pkg::EVENT_OVERRUN;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     core_in_reset,
  input  logic                     ahb_in_reset,

  input  logic                     reg_valid,
  input  logic [REG_REQ_WIDTH-1:0] reg_data,
  output logic                     reg_ack,
  output logic [REG_ACK_WIDTH-1:0] reg_ack_data,

  output logic [10:0]              window_start,
  output logic [10:0]              pending_sweep_last,
  output logic [3:0]               dc_shift,
  output logic [14:0]              slip_step,
  output logic [5:0][4:0]          coef_shift,
  output logic [41:0][17:0]        coef_matrix,

  input  logic                     stage_valid,
  input  logic                     stage_marker,
  input  logic [7:0]               stage_sweep,
  input  logic                     stage_in_window,
  input  logic                     stage_first,
  input  logic                     stage_last,
  output logic                     take,
  output logic                     start,
  input  logic [7:0]               window_slips,
  input  logic [11:0]              window_min_amplitude,
  output logic                     window_bank,

  output logic                     window_done,
  input  logic                     conversion_done,
  input  logic [6:0][47:0]         conversion_out,

  output logic                     result_send,
  output logic [RESULT_WIDTH-1:0]  result_data,
  input  logic                     result_busy,
  input  logic                     result_done,

  input  logic                     release_valid,
  input  logic                     release_data,
  output logic                     release_ack,

  output logic                     event_send,
  output logic [EVENT_WIDTH-1:0]   event_data,
  input  logic                     event_busy,

  output logic                     busy
);

  // word addresses
  localparam logic [13:0] ADDR_CTRL         = 14'h010;
  localparam logic [13:0] ADDR_WINDOW_START = 14'h011;
  localparam logic [13:0] ADDR_SWEEP_LAST   = 14'h012;
  localparam logic [13:0] ADDR_DC_SHIFT     = 14'h013;
  localparam logic [13:0] ADDR_AMP_FLOOR    = 14'h014;
  localparam logic [13:0] ADDR_SLIP_LIMIT   = 14'h015;
  localparam logic [13:0] ADDR_SLIP_STEP    = 14'h016;
  localparam logic [13:0] ADDR_RESID_LIMIT  = 14'h017;
  localparam logic [13:0] ADDR_COEF_SHIFT   = 14'h018;
  localparam logic [13:0] ADDR_LAST_QUALITY = 14'h019;
  localparam logic [13:0] ADDR_MATRIX_FIRST = 14'h040;
  localparam logic [13:0] ADDR_MATRIX_LAST  = 14'h069;

  localparam logic [5:0]  SAMPLES_BETWEEN   = 6'd63;

  // configuration, pending and active copies
  logic               enable;
  logic [10:0]        pending_window_start;
  logic [3:0]         pending_dc_shift;
  logic [11:0]        pending_amp_floor;
  logic [7:0]         pending_slip_limit;
  logic [14:0]        pending_slip_step;
  logic [15:0]        pending_resid_limit;
  logic [29:0]        pending_coef_shift;
  logic [41:0][17:0]  pending_matrix;

  logic [10:0]        active_window_start;
  logic [11:0]        active_amp_floor;
  logic [7:0]         active_slip_limit;
  logic [14:0]        active_slip_step;
  logic [15:0]        active_resid_limit;
  logic [29:0]        active_coef_shift;
  logic [41:0][17:0]  active_matrix;

  logic [27:0]        last_quality;

  // register access
  logic               request;
  logic               request_held;
  logic               request_write;
  logic [13:0]        request_addr;
  logic [29:0]        request_wdata;
  logic               unused_wdata;
  logic               serve;
  logic               matrix_addr;
  logic [5:0]         matrix_index;
  logic [31:0]        read_data;
  logic               read_error;

  // sweep sequencing
  logic               marker_now;
  logic               window_active;
  logic [7:0]         window_sweep;
  logic               next_bank;
  logic [1:0]         bank_owned;
  logic [5:0]         samples_since;
  logic               samples_enough;
  logic               abort;
  logic               start_try;
  logic               start_ok;
  logic               overrun;
  logic               complete;
  logic               complete_seen;

  // copy and conversion
  logic               converting;
  logic               converting_dropped;
  logic               conversion_running;
  logic               copy_wanted;
  logic               copy_now;
  logic               deferred;
  logic               write_hold;

  // result and events
  logic               holding;
  logic               unacked;
  logic               send_now;
  logic               drop;
  logic               result_bank;
  logic               result_gate;
  logic [7:0]         result_sweep;
  logic [15:0]        result_resid_limit;
  logic [EVENT_WIDTH-1:0] new_events;
  logic [EVENT_WIDTH-1:0] event_mask;
  logic [EVENT_WIDTH-1:0] event_all;

  // gated clocks
  logic               pending_clk;
  logic               active_clk;
  logic               result_clk;

  // decode the request
  assign request_write = reg_data[REG_REQ_WIDTH-1];
  assign request_addr  = reg_data[45:32];
  assign request_wdata = reg_data[29:0];
  assign unused_wdata  = ^reg_data[31:30];
  assign request       = reg_valid || request_held;
  assign serve         = request && !(request_write && write_hold);
  assign matrix_addr   = (request_addr >= ADDR_MATRIX_FIRST) && (request_addr <= ADDR_MATRIX_LAST);
  assign matrix_index  = 6'(request_addr - ADDR_MATRIX_FIRST);

  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (request_addr)
      ADDR_CTRL:         read_data = 32'(enable);
      ADDR_WINDOW_START: read_data = 32'(pending_window_start);
      ADDR_SWEEP_LAST:   read_data = 32'(pending_sweep_last);
      ADDR_DC_SHIFT:     read_data = 32'(pending_dc_shift);
      ADDR_AMP_FLOOR:    read_data = 32'(pending_amp_floor);
      ADDR_SLIP_LIMIT:   read_data = 32'(pending_slip_limit);
      ADDR_SLIP_STEP:    read_data = 32'(pending_slip_step);
      ADDR_RESID_LIMIT:  read_data = 32'(pending_resid_limit);
      ADDR_COEF_SHIFT:   read_data = 32'(pending_coef_shift);
      ADDR_LAST_QUALITY: read_data = 32'(last_quality);
      default: begin
        read_error = !matrix_addr;
        for (int n = 0; n < 42; n++) begin
          if (matrix_addr && (matrix_index == 6'(n))) begin
            read_data = 32'(pending_matrix[n]);
          end
        end
      end
    endcase
  end

  // Hold a write while the marker copy waits for the conversion, so that
  // the copy takes what was written before the marker.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      reg_ack      <= 1'b0;
      reg_ack_data <= '0;
    end else if (ahb_in_reset) begin
      request_held <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      reg_ack      <= serve;
      request_held <= request && !serve;
      if (serve) begin
        reg_ack_data <= {read_error, request_write ? 32'd0 : read_data};
      end
    end
  end

  // clock the pending copy only while a request waits
  kcal_cg u_pending_cg (
    .clk         (clk),
    .enable      (request || !rst_n),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  // write the pending copy
  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable               <= 1'b0;
      pending_window_start <= 11'd388;
      pending_sweep_last   <= 11'd1799;
      pending_dc_shift     <= 4'd8;
      pending_amp_floor    <= 12'd64;
      pending_slip_limit   <= 8'd0;
      pending_slip_step    <= 15'h6000;
      pending_resid_limit  <= 16'h0100;
      pending_coef_shift   <= '0;
      pending_matrix       <= '0;
    end else if (serve && request_write && !ahb_in_reset) begin
      case (request_addr)
        ADDR_CTRL:         enable               <= request_wdata[0];
        ADDR_WINDOW_START: pending_window_start <= request_wdata[10:0];
        ADDR_SWEEP_LAST:   pending_sweep_last   <= request_wdata[10:0];
        ADDR_DC_SHIFT:     pending_dc_shift     <= request_wdata[3:0];
        ADDR_AMP_FLOOR:    pending_amp_floor    <= request_wdata[11:0];
        ADDR_SLIP_LIMIT:   pending_slip_limit   <= request_wdata[7:0];
        ADDR_SLIP_STEP:    pending_slip_step    <= request_wdata[14:0];
        ADDR_RESID_LIMIT:  pending_resid_limit  <= request_wdata[15:0];
        ADDR_COEF_SHIFT:   pending_coef_shift   <= request_wdata[29:0];
        default: begin
          for (int n = 0; n < 42; n++) begin
            if (matrix_addr && (matrix_index == 6'(n))) begin
              pending_matrix[n] <= request_wdata[17:0];
            end
          end
        end
      endcase
    end
  end

  // take the pending copy at the marker, or after the conversion
  assign marker_now         = stage_valid && stage_marker;
  assign conversion_running = (converting && !conversion_done) || complete;
  assign copy_wanted        = marker_now || deferred;
  assign copy_now           = copy_wanted && !conversion_running;
  assign write_hold         = deferred || (marker_now && conversion_running);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred <= 1'b0;
    end else begin
      deferred <= copy_wanted && conversion_running;
    end
  end

  // clock the active copy only when a copy is due
  kcal_cg u_active_cg (
    .clk         (clk),
    .enable      (copy_wanted || !rst_n),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_window_start <= 11'd388;
      active_amp_floor    <= 12'd64;
      active_slip_limit   <= 8'd0;
      active_slip_step    <= 15'h6000;
      active_resid_limit  <= 16'h0100;
      active_coef_shift   <= '0;
      active_matrix       <= '0;
    end else if (copy_now) begin
      active_window_start <= pending_window_start;
      active_amp_floor    <= pending_amp_floor;
      active_slip_limit   <= pending_slip_limit;
      active_slip_step    <= pending_slip_step;
      active_resid_limit  <= pending_resid_limit;
      active_coef_shift   <= pending_coef_shift;
      active_matrix       <= pending_matrix;
    end
  end

  // The pending copy is stable while the copy is deferred, so the window
  // position of new samples already follows it.
  assign window_start = deferred ? pending_window_start : active_window_start;
  assign dc_shift     = pending_dc_shift;
  assign slip_step    = active_slip_step;
  assign coef_shift   = active_coef_shift;
  assign coef_matrix  = active_matrix;

  // decide on the sample at the unwrap stage
  assign samples_enough = (samples_since == SAMPLES_BETWEEN);
  assign abort          = window_active && (marker_now || !enable);
  assign start_try      = stage_valid && stage_first && !window_active;
  assign start_ok       = enable && samples_enough && !bank_owned[next_bank] && !converting && !holding;
  assign start          = start_try && start_ok;
  assign overrun        = start_try && enable && !start_ok;
  assign take           = start || (window_active && !abort && stage_valid && stage_in_window);
  assign complete       = window_active && !abort && stage_valid && stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_bank   <= 1'b0;
      window_sweep  <= '0;
      next_bank     <= 1'b0;
      samples_since <= SAMPLES_BETWEEN;
    end else begin
      if (start) begin
        window_active <= 1'b1;
        window_bank   <= next_bank;
        window_sweep  <= stage_sweep;
      end else if (abort || complete) begin
        window_active <= 1'b0;
      end
      if (complete) begin
        next_bank     <= !next_bank;
        samples_since <= '0;
      end else if (stage_valid && !samples_enough) begin
        samples_since <= samples_since + 6'd1;
      end
    end
  end

  // track bank ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_owned <= '0;
    end else if (core_in_reset) begin
      bank_owned <= '0;
    end else begin
      if (release_valid) begin
        bank_owned[release_data] <= 1'b0;
      end
      if (complete) begin
        bank_owned[window_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_ack <= 1'b0;
    end else begin
      release_ack <= release_valid;
    end
  end

  // judge the completed window once its last sample is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_seen <= 1'b0;
    end else begin
      complete_seen <= complete;
    end
  end

  // Clock the result registers at the last sample of the window and in the
  // cycle after it. The enable leaves out the abort term of the completion.
  kcal_cg u_result_cg (
    .clk         (clk),
    .enable      ((window_active && stage_valid && stage_last) || complete_seen || !rst_n),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_bank        <= 1'b0;
      result_sweep       <= '0;
      result_resid_limit <= '0;
      result_gate        <= 1'b0;
      last_quality       <= '0;
    end else begin
      if (complete) begin
        result_bank        <= window_bank;
        result_sweep       <= window_sweep;
        result_resid_limit <= active_resid_limit;
      end
      if (complete_seen) begin
        result_gate  <= (window_slips <= active_slip_limit) && (window_min_amplitude >= active_amp_floor);
        last_quality <= {result_sweep, window_slips, window_min_amplitude};
      end
    end
  end

  assign window_done = complete_seen;

  // convert, hold and send the result
  assign send_now = holding && !result_busy && !result_send && !core_in_reset;

  assign drop = core_in_reset && ((complete && !converting)
                               || (converting && !converting_dropped)
                               || holding
                               || (unacked && !result_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      converting         <= 1'b0;
      converting_dropped <= 1'b0;
      holding            <= 1'b0;
      unacked            <= 1'b0;
      result_send        <= 1'b0;
    end else begin
      result_send <= send_now;

      if (complete) begin
        converting         <= 1'b1;
        converting_dropped <= core_in_reset;
      end else if (converting && conversion_done) begin
        converting         <= 1'b0;
        converting_dropped <= 1'b0;
      end else if (converting && core_in_reset) begin
        converting_dropped <= 1'b1;
      end

      if (converting && conversion_done && !converting_dropped && !core_in_reset) begin
        holding <= 1'b1;
      end else if (send_now || core_in_reset) begin
        holding <= 1'b0;
      end

      if (send_now) begin
        unacked <= 1'b1;
      end else if (result_done || core_in_reset) begin
        unacked <= 1'b0;
      end
    end
  end

  assign result_data = {result_resid_limit, result_sweep, result_gate, result_bank, conversion_out};

  // gather events and send them when the channel is free
  always_comb begin
    new_events                = '0;
    new_events[EVENT_ABORT]   = abort || drop;
    new_events[EVENT_OVERRUN] = overrun;
  end

  assign event_all = event_mask | new_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_mask <= '0;
      event_send <= 1'b0;
      event_data <= '0;
    end else if (ahb_in_reset) begin
      event_mask <= '0;
      event_send <= 1'b0;
    end else if (!event_send && !event_busy && (event_all != '0)) begin
      event_mask <= '0;
      event_send <= 1'b1;
      event_data <= event_all;
    end else begin
      event_mask <= event_all;
      event_send <= 1'b0;
    end
  end

  // report activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= enable || window_active || converting || holding || unacked;
    end
  end

endmodule

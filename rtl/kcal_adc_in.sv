// ADC input and sample index

module kcal_adc_in
  import kcal_pkg::SWEEP_END_WIDTH;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [11:0]                adc_data,
  input  logic                       adc_valid,
  input  logic                       adc_marker,

  input  logic [10:0]                pending_sweep_last,
  output logic                       sweep_end_send,
  output logic [SWEEP_END_WIDTH-1:0] sweep_end_data,
  input  logic                       sweep_end_busy,

  output logic                       out_valid,
  output logic [11:0]                out_data,
  output logic                       out_marker,
  output logic [10:0]                out_index,
  output logic [7:0]                 out_sweep
);

  localparam logic [10:0] INDEX_LAST   = 11'd2047;
  localparam logic [10:0] WINDOW_LAST  = 11'd1023;
  localparam int          LIST_LENGTH  = 4;

  logic [11:0] pin_data;
  logic        pin_valid;
  logic        pin_marker;

  logic        marker_now;
  logic [10:0] next_index;
  logic [7:0]  next_sweep;
  logic [10:0] sweep_last;

  logic        end_sent;
  logic        end_sent_next;
  logic        closed_long;
  logic        close_end;
  logic        close_cancel;
  logic        open_end;
  logic        index_end;

  logic [1:0]                        queue_valid;
  logic [1:0][SWEEP_END_WIDTH-1:0]   queue_message;
  logic                              withdraw;
  logic [LIST_LENGTH-1:0]            list_valid;
  logic [LIST_LENGTH-1:0][SWEEP_END_WIDTH-1:0] list_message;
  logic [LIST_LENGTH-1:0]            ordered_valid;
  logic [LIST_LENGTH-1:0][SWEEP_END_WIDTH-1:0] ordered_message;
  logic                              end_ready;
  logic                              send_now;

  // register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data   <= '0;
      pin_valid  <= 1'b0;
      pin_marker <= 1'b0;
    end else begin
      pin_data   <= adc_data;
      pin_valid  <= adc_valid;
      pin_marker <= adc_marker;
    end
  end

  // count valid samples from the marker
  assign marker_now = pin_valid && pin_marker;

  always_comb begin
    if (marker_now) begin
      next_index = '0;
    end else if (out_index == INDEX_LAST) begin
      next_index = INDEX_LAST;
    end else begin
      next_index = out_index + 11'd1;
    end
  end

  assign next_sweep = marker_now ? out_sweep + 8'd1 : out_sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      out_marker <= 1'b0;
      out_index  <= INDEX_LAST;
      out_sweep  <= 8'hFF;
    end else begin
      out_valid  <= pin_valid;
      out_data   <= pin_data;
      out_marker <= marker_now;
      if (pin_valid) begin
        out_index <= next_index;
        out_sweep <= next_sweep;
      end
    end
  end

  // take each sweep's own SWEEP_LAST with its marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_last <= 11'd1799;
    end else if (marker_now) begin
      sweep_last <= pending_sweep_last;
    end
  end

  // Find the last sample of each sweep. A sweep of fewer than 1,024 samples
  // can't complete a window, so it gets no swap timer: its end is not sent,
  // or, if it was sent at SWEEP_LAST, a cancel follows at the marker.
  assign closed_long = (out_index >= WINDOW_LAST);

  always_comb begin
    close_end     = 1'b0;
    close_cancel  = 1'b0;
    open_end      = 1'b0;
    index_end     = 1'b0;
    end_sent_next = end_sent;
    if (marker_now) begin
      close_end     = !end_sent && closed_long;
      close_cancel  = end_sent && !closed_long;
      open_end      = (pending_sweep_last == 11'd0);
      end_sent_next = open_end;
    end else if (pin_valid && !end_sent && (next_index == sweep_last)) begin
      index_end     = 1'b1;
      end_sent_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_sent <= 1'b1;
    end else begin
      end_sent <= end_sent_next;
    end
  end

  // withdraw a queued end that its cancel would follow
  assign withdraw = close_cancel
                 && (queue_valid[1] ? !queue_message[1][SWEEP_END_WIDTH-1] && (queue_message[1][7:0] == out_sweep)
                                    : queue_valid[0] && !queue_message[0][SWEEP_END_WIDTH-1] && (queue_message[0][7:0] == out_sweep));

  // list the queue and this cycle's messages in order
  always_comb begin
    list_valid      = '0;
    list_message    = '0;
    list_valid[0]   = queue_valid[0] && !(withdraw && !queue_valid[1]);
    list_message[0] = queue_message[0];
    list_valid[1]   = queue_valid[1] && !withdraw;
    list_message[1] = queue_message[1];
    list_valid[2]   = close_end || (close_cancel && !withdraw) || index_end;
    list_message[2] = {close_cancel, out_sweep};
    list_valid[3]   = open_end;
    list_message[3] = {1'b0, next_sweep};
  end

  always_comb begin
    int count;
    count           = 0;
    ordered_valid   = '0;
    ordered_message = '0;
    for (int i = 0; i < LIST_LENGTH; i++) begin
      if (list_valid[i]) begin
        ordered_valid[count]   = 1'b1;
        ordered_message[count] = list_message[i];
        count++;
      end
    end
  end

  // send the oldest message when the channel is free and queue the rest
  assign end_ready = !sweep_end_busy && !sweep_end_send;
  assign send_now  = end_ready && ordered_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid    <= '0;
      queue_message  <= '0;
      sweep_end_send <= 1'b0;
      sweep_end_data <= '0;
    end else begin
      sweep_end_send <= send_now;
      if (send_now) begin
        sweep_end_data   <= ordered_message[0];
        queue_valid[0]   <= ordered_valid[1];
        queue_message[0] <= ordered_message[1];
        queue_valid[1]   <= ordered_valid[2];
        queue_message[1] <= ordered_message[2];
      end else begin
        queue_valid[0]   <= ordered_valid[0];
        queue_message[0] <= ordered_message[0];
        queue_valid[1]   <= ordered_valid[1];
        queue_message[1] <= ordered_message[1];
      end
    end
  end

  // queue depth check
  queue_depth: assert property (@(posedge clk) disable iff (!rst_n) send_now ? !ordered_valid[3] : !ordered_valid[2]);

endmodule

// ADC input and sample index

module kcal_adc_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_marker,

  input  logic [10:0] sweep_last,
  output logic        sweep_end_send,
  output logic [7:0]  sweep_end_data,
  input  logic        sweep_end_busy,

  output logic        out_valid,
  output logic [11:0] out_data,
  output logic        out_marker,
  output logic [10:0] out_index,
  output logic [7:0]  out_sweep
);

  localparam logic [10:0] INDEX_LAST = 11'd2047;

  logic [11:0] pin_data;
  logic        pin_valid;
  logic        pin_marker;

  logic        marker_now;
  logic [10:0] next_index;
  logic [7:0]  next_sweep;

  logic        end_sent;
  logic        end_found;
  logic [7:0]  end_sweep;
  logic        end_sent_next;
  logic        end_owed;
  logic [7:0]  end_owed_sweep;
  logic        end_ready;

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

  // find the last sample of each sweep
  always_comb begin
    end_found     = 1'b0;
    end_sweep     = out_sweep;
    end_sent_next = end_sent;
    if (marker_now) begin
      end_sent_next = 1'b0;
      if (!end_sent) begin
        end_found = 1'b1;
      end else if (sweep_last == 11'd0) begin
        end_found     = 1'b1;
        end_sweep     = next_sweep;
        end_sent_next = 1'b1;
      end
    end else if (pin_valid && !end_sent && (next_index == sweep_last)) begin
      end_found     = 1'b1;
      end_sent_next = 1'b1;
    end
  end

  // send the sweep end, keeping the latest one while the channel is busy
  assign end_ready = !sweep_end_busy && !sweep_end_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_sent       <= 1'b1;
      end_owed       <= 1'b0;
      end_owed_sweep <= '0;
      sweep_end_send <= 1'b0;
      sweep_end_data <= '0;
    end else begin
      end_sent       <= end_sent_next;
      sweep_end_send <= 1'b0;
      if ((end_found || end_owed) && end_ready) begin
        sweep_end_send <= 1'b1;
        sweep_end_data <= end_found ? end_sweep : end_owed_sweep;
        end_owed       <= 1'b0;
      end else if (end_found) begin
        end_owed       <= 1'b1;
        end_owed_sweep <= end_sweep;
      end
    end
  end

endmodule

// Residual pass over the stored phase

module kcal_resid (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             bank,
  input  logic [15:0]      limit,
  input  logic             flush,
  input  logic [35:0]      phase,
  output logic             phase_step,
  output logic             pass_end,
  output logic             pass_fail,
  output logic [22:0]      resid_max,

  input  logic             readback,
  input  logic [1:0]       readback_macro,
  input  logic [8:0]       readback_addr,
  output logic [31:0]      readback_data,

  output logic [3:0]       phase_csb1,
  output logic [8:0]       phase_addr1,
  input  logic [3:0][31:0] phase_dout1
);

  logic        reading;
  logic        read_bank;
  logic [9:0]  read_index;
  logic [9:0]  read_next;
  logic [1:0]  read_macro;
  logic [15:0] limit_held;

  logic        latch_valid;
  logic        latch_last;
  logic [1:0]  latch_macro;
  logic        capture_valid;
  logic        capture_last;
  logic [1:0]  capture_macro;
  logic [3:0][31:0] captured;
  logic [31:0] word;

  logic        resid_valid;
  logic        resid_last;
  logic [22:0] resid;
  logic        magnitude_valid;
  logic        magnitude_last;
  logic [22:0] magnitude;
  logic        bits_unused;

  assign read_next = read_index + 10'd1;

  // read window sample w from macro bank*2 + w[9] at w[8:0]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_bank   <= 1'b0;
      read_index  <= 10'd0;
      read_macro  <= 2'd0;
      phase_csb1  <= 4'hF;
      phase_addr1 <= 9'd0;
    end else if (flush) begin
      reading    <= 1'b0;
      phase_csb1 <= 4'hF;
    end else if (start) begin
      reading     <= 1'b1;
      read_bank   <= bank;
      read_index  <= 10'd0;
      read_macro  <= {bank, 1'b0};
      phase_csb1  <= ~(4'b0001 << {bank, 1'b0});
      phase_addr1 <= 9'd0;
    end else if (reading && (read_index != 10'd1023)) begin
      read_index  <= read_next;
      read_macro  <= {read_bank, read_next[9]};
      phase_csb1  <= ~(4'b0001 << {read_bank, read_next[9]});
      phase_addr1 <= read_next[8:0];
    end else if (readback) begin
      reading     <= 1'b0;
      read_macro  <= readback_macro;
      phase_csb1  <= ~(4'b0001 << readback_macro);
      phase_addr1 <= readback_addr;
    end else begin
      reading    <= 1'b0;
      phase_csb1 <= 4'hF;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      limit_held <= limit;
    end
  end

  // track each read through the macro latch and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_valid   <= 1'b0;
      latch_last    <= 1'b0;
      latch_macro   <= 2'd0;
      capture_valid <= 1'b0;
      capture_last  <= 1'b0;
      capture_macro <= 2'd0;
    end else begin
      latch_valid   <= reading && !flush;
      latch_last    <= read_index == 10'd1023;
      latch_macro   <= read_macro;
      capture_valid <= latch_valid && !flush;
      capture_last  <= latch_last;
      capture_macro <= latch_macro;
    end
  end

  // capture read data at the macro pins, on the free clock: the registers
  // stand in the gaps between the macros, where a gate's enable would add a
  // net along a gap that the read buses already fill
  always_ff @(posedge clk) begin
    captured <= phase_dout1;
  end

  assign word          = captured[capture_macro];
  assign readback_data = word;

  // step the evaluator with each sample so that it holds p(w)
  assign phase_step = capture_valid;

  // form r = phi - (d0 >>> 48) and its magnitude
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_valid     <= 1'b0;
      resid_last      <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_last  <= 1'b0;
    end else begin
      resid_valid     <= capture_valid && !flush;
      resid_last      <= capture_last;
      magnitude_valid <= resid_valid && !flush;
      magnitude_last  <= resid_last;
    end
  end

  always_ff @(posedge clk) begin
    resid     <= {3'b000, word[19:0]} - phase[35:13];
    magnitude <= resid[22] ? (23'd0 - resid) : resid;
  end

  assign bits_unused = ^{word[31:20], phase[12:0]};

  // keep the largest magnitude and the verdict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end  <= 1'b0;
      pass_fail <= 1'b0;
      resid_max <= 23'd0;
    end else if (start) begin
      pass_end  <= 1'b0;
      pass_fail <= 1'b0;
      resid_max <= 23'd0;
    end else begin
      pass_end <= magnitude_valid && magnitude_last && !flush;
      if (magnitude_valid) begin
        if (magnitude > {7'd0, limit_held}) begin
          pass_fail <= 1'b1;
        end
        if (magnitude > resid_max) begin
          resid_max <= magnitude;
        end
      end
    end
  end

endmodule

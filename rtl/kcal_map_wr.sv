// Map entry packing and writes

module kcal_map_wr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic             bank,
  input  logic             flush,
  input  logic             entry_valid,
  input  logic [15:0]      entry,
  output logic             done,

  input  logic             readback,
  input  logic             readback_bank,
  input  logic [8:0]       readback_addr,
  output logic [31:0]      readback_data,

  output logic [1:0]       map_csb0,
  output logic             map_web0,
  output logic [3:0]       map_wmask0,
  output logic [8:0]       map_addr0,
  output logic [31:0]      map_din0,
  input  logic [1:0][31:0] map_dout0
);

  logic        write_bank;
  logic        odd_half;
  logic [15:0] even_entry;
  logic [8:0]  word;
  logic        write_word;

  logic        read_bank_latch;
  logic        read_bank_capture;
  logic [1:0][31:0] captured;
  logic        entry_clk;

  assign write_word = entry_valid && odd_half && !flush;

  // pair the entries, even entry in the low half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      odd_half   <= 1'b0;
      word       <= 9'd0;
      done       <= 1'b0;
    end else begin
      done <= write_word && (word == 9'd511);
      if (flush || start) begin
        odd_half <= 1'b0;
        word     <= 9'd0;
      end else if (entry_valid) begin
        odd_half <= !odd_half;
        if (odd_half) begin
          word <= word + 9'd1;
        end
      end
      if (start) begin
        write_bank <= bank;
      end
    end
  end

  // clock the entry pair and the write data only with a new entry
  kcal_cg u_entry_cg (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (entry_valid && !odd_half) begin
      even_entry <= entry;
    end
  end

  // drive port 0 for the writes, otherwise for read-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_csb0  <= 2'b11;
      map_web0  <= 1'b1;
      map_addr0 <= 9'd0;
    end else if (write_word) begin
      map_csb0  <= write_bank ? 2'b01 : 2'b10;
      map_web0  <= 1'b0;
      map_addr0 <= word;
    end else if (readback) begin
      map_csb0  <= readback_bank ? 2'b01 : 2'b10;
      map_web0  <= 1'b1;
      map_addr0 <= readback_addr;
    end else begin
      map_csb0  <= 2'b11;
      map_web0  <= 1'b1;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (write_word) begin
      map_din0 <= {entry, even_entry};
    end
  end

  assign map_wmask0 = 4'hF;

  // capture read data at the macro pins, on the free clock: the registers
  // stand in the gaps between the macros, where a gate's enable would add a
  // net along a gap that the read buses already fill
  always_ff @(posedge clk) begin
    captured <= map_dout0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_latch   <= 1'b0;
      read_bank_capture <= 1'b0;
    end else begin
      read_bank_latch   <= readback_bank;
      read_bank_capture <= read_bank_latch;
    end
  end

  assign readback_data = captured[read_bank_capture];

endmodule

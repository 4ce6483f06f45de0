// Resampler map port and bank select

module kcal_map_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             map_rd_en,
  input  logic [9:0]       map_rd_addr,
  output logic             map_rd_valid,
  output logic [15:0]      map_rd_data,
  input  logic             swap,
  input  logic             swap_bank,
  output logic             map_swap,
  output logic             map_bank,
  output logic             map_ready,
  output logic             map_csb1,
  output logic [8:0]       map_addr1,
  input  logic [1:0][31:0] map_dout1
);

  logic       request_half;
  logic       request_bank;
  logic [3:0] select;

  // register the request, its half and the active bank (edge 1)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_csb1     <= 1'b1;
      map_addr1    <= 9'd0;
      request_half <= 1'b0;
      request_bank <= 1'b0;
    end else begin
      map_csb1     <= !map_rd_en;
      map_addr1    <= map_rd_addr[9:1];
      request_half <= map_rd_addr[0];
      request_bank <= map_bank;
    end
  end

  // decode a one-hot select while the macros latch the word (edge 2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 4'b0000;
    end else begin
      select[0] <= !map_csb1 && !request_bank && !request_half;
      select[1] <= !map_csb1 && !request_bank && request_half;
      select[2] <= !map_csb1 && request_bank && !request_half;
      select[3] <= !map_csb1 && request_bank && request_half;
    end
  end

  // Edge 3: the 4:1 select goes straight from the macro outputs into the
  // port register. It is the one logic stage allowed ahead of a dout capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rd_valid <= 1'b0;
      map_rd_data  <= 16'h0000;
    end else begin
      map_rd_valid <= |select;
      map_rd_data  <= ({16{select[0]}} & map_dout1[0][15:0])
                    | ({16{select[1]}} & map_dout1[0][31:16])
                    | ({16{select[2]}} & map_dout1[1][15:0])
                    | ({16{select[3]}} & map_dout1[1][31:16]);
    end
  end

  // switch the active bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_swap  <= 1'b0;
      map_bank  <= 1'b0;
      map_ready <= 1'b0;
    end else begin
      map_swap <= swap;
      if (swap) begin
        map_bank  <= swap_bank;
        map_ready <= 1'b1;
      end
    end
  end

endmodule

// Map read port protocol checker

`timescale 1ns/1ps

module kcal_map_check (
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        rd_en,
  input logic        rd_valid,
  input logic        swap,
  input logic        bank,
  input logic        ready
);

  logic [2:0] requested;
  logic       swap_last;
  logic       bank_last;
  logic       ready_last;
  logic       started;

  initial begin
    requested = 3'b000;
    swap_last = 1'b0;
    bank_last = 1'b0;
    ready_last = 1'b0;
    started = 1'b0;
  end

  always @(posedge clk) begin
    if (enable) begin
      assert (!$isunknown({rd_valid, swap, bank, ready}))
        else $error("map port: unknown value on a control output");

      // read data only for a request three cycles back
      assert (!(rd_valid === 1'b1 && !requested[2]))
        else $error("map port: map_rd_valid without a request three cycles before");

      if (rst_n !== 1'b1) begin
        assert ({rd_valid, swap, bank, ready} === 4'b0000)
          else $error("map port: outputs not 0 while the core domain is in reset");
      end else if (started) begin
        assert (!(swap === 1'b1 && swap_last === 1'b1))
          else $error("map port: map_swap longer than one cycle");
        assert (swap === 1'b1 || bank === bank_last)
          else $error("map port: map_bank changed without map_swap");
        assert (swap === 1'b1 || ready === ready_last)
          else $error("map port: map_ready changed without map_swap");
        assert (!(swap === 1'b1 && ready !== 1'b1))
          else $error("map port: map_ready not set with map_swap");
      end
      started = 1'b1;
    end

    requested = {requested[1:0], rd_en === 1'b1 && rst_n === 1'b1};
    swap_last = swap;
    bank_last = bank;
    ready_last = ready;
  end

endmodule

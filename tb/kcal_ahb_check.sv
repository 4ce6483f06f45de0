// AHB-Lite slave protocol checker

`timescale 1ns/1ps

module kcal_ahb_check (
  input logic        hclk,
  input logic        hresetn,
  input logic        enable,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata,
  input logic        irq
);

  logic data_phase;
  logic data_write;
  logic error_first;
  logic reset_seen;

  initial begin
    data_phase = 1'b0;
    data_write = 1'b0;
    error_first = 1'b0;
    reset_seen = 1'b0;
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      // check the idle response once the reset has been seen at an edge
      if (enable && reset_seen)
        assert (hreadyout === 1'b1 && hresp === 1'b0)
          else $error("AHB: HREADYOUT low or HRESP high during reset");
      reset_seen = 1'b1;
      data_phase = 1'b0;
      error_first = 1'b0;
    end else begin
      if (enable) begin
        assert (!$isunknown({hreadyout, hresp, irq}))
          else $error("AHB: unknown value on HREADYOUT, HRESP or the interrupt");

        if (!data_phase) begin
          assert (hreadyout === 1'b1 && hresp === 1'b0)
            else $error("AHB: wait state or ERROR outside a data phase");
        end else if (error_first) begin
          assert (hreadyout === 1'b1 && hresp === 1'b1)
            else $error("AHB: ERROR response not completed in its second cycle");
        end else if (hresp === 1'b1) begin
          assert (hreadyout === 1'b0)
            else $error("AHB: ERROR response without its first cycle");
        end

        if (data_phase && !data_write && hreadyout === 1'b1 && hresp === 1'b0)
          assert (!$isunknown(hrdata))
            else $error("AHB: unknown read data on an OKAY read");
      end

      error_first = data_phase && hresp === 1'b1 && hreadyout === 1'b0;

      // advance the data phase when the bus is ready
      if (hready === 1'b1) begin
        data_phase = hsel === 1'b1 && htrans[1] === 1'b1;
        data_write = hwrite;
      end
    end
  end

endmodule

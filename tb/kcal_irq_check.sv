// Register and crossing checks in the RTL

`timescale 1ns/1ps

module kcal_irq_check (
  input logic                             clk,
  input logic                             rst_n,
  input logic                             write_enable,
  input logic [3:0]                       write_index,
  input logic [2:0]                       write_data,
  input logic                             smp_event_valid,
  input logic [kcal_pkg::EVENT_WIDTH-1:0] smp_event_data,
  input logic                             core_event_valid,
  input logic [kcal_pkg::EVENT_WIDTH-1:0] core_event_data,
  input logic [2:0]                       irq_status,
  input logic [15:0]                      count_overrun
);

  import kcal_pkg::*;

  localparam logic [3:0] INDEX_IRQ_STATUS    = 4'd2;
  localparam logic [3:0] INDEX_COUNT_OVERRUN = 4'd8;

  logic        clear_overrun;
  logic [1:0]  overruns;
  logic        count_write;
  logic        both_earlier;
  logic [1:0]  overruns_earlier;
  logic        write_earlier;
  logic [15:0] count_earlier;
  int          same_cycle_hits = 0;
  int          overrun_events = 0;
  string       test_name = "";
  logic        must_hit;

  // decode from the register's inputs, not from its own set and clear terms
  assign clear_overrun = write_enable && (write_index == INDEX_IRQ_STATUS) && write_data[2];
  assign count_write   = write_enable && (write_index == INDEX_COUNT_OVERRUN);
  assign overruns      = 2'(smp_event_valid && smp_event_data[EVENT_OVERRUN])
                       + 2'(core_event_valid && core_event_data[EVENT_OVERRUN]);

  // The overrun run times clears of bit 2 around its overruns, so it must meet
  // the same-cycle case at least once.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    must_hit = test_name == "overrun";
  end

  // count the cycles that carry an overrun, and those that also clear bit 2
  always @(posedge clk) begin
    if (rst_n === 1'b1 && overruns != 2'd0) begin
      overrun_events++;
      if (clear_overrun) begin
        same_cycle_hits++;
        $display("[%0.1f ns] IRQ_STATUS bit 2 written with one in the cycle of an overrun (%0d so far)",
                 $realtime, same_cycle_hits);
      end
    end
  end

  // check the cycle after each overrun
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns_earlier <= '0;
      both_earlier     <= 1'b0;
    end else begin
      if (overruns_earlier != 2'd0) begin
        if (both_earlier)
          assert (irq_status[2] && irq_status[1])
            else $error("IRQ_STATUS 0x%0h in the cycle after an overrun that met a write of one to bit 2",
                        irq_status);
        else
          assert (irq_status[2] && irq_status[1])
            else $error("IRQ_STATUS 0x%0h in the cycle after an overrun", irq_status);
        if (!write_earlier)
          assert (count_overrun == ((32'(count_earlier) + 32'(overruns_earlier) > 32'hFFFF)
                                    ? 16'hFFFF : count_earlier + 16'(overruns_earlier)))
            else $error("COUNT_OVERRUN %0d in the cycle after %0d overruns at %0d", count_overrun,
                        overruns_earlier, count_earlier);
      end
      overruns_earlier <= overruns;
      both_earlier     <= clear_overrun && overruns != 2'd0;
      write_earlier    <= count_write;
      count_earlier    <= count_overrun;
    end
  end

  final begin
    $display("IRQ_STATUS bit 2: %0d overrun cycles, %0d of them with a write of one to the bit",
             overrun_events, same_cycle_hits);
    if (must_hit && same_cycle_hits == 0)
      $error("no write of one to IRQ_STATUS bit 2 met an overrun in the same hclk cycle");
  end

endmodule

bind kcal_regs kcal_irq_check u_irq_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .write_enable     (write_enable),
  .write_index      (write_index),
  .write_data       (write_data),
  .smp_event_valid  (smp_event_valid),
  .smp_event_data   (smp_event_data),
  .core_event_valid (core_event_valid),
  .core_event_data  (core_event_data),
  .irq_status       (irq_status),
  .count_overrun    (count[4])
);

// Each crossing takes a toggle exactly one edge after its synchronizer output
// changes, or at the first edge after a peer-in-reset status releases, and
// shows the take by dst_valid or src_done for the next cycle (plan,
// Crossings). The RTL asserts the same, but the mutant check strips its
// assertions, so the bench holds the takes here as well.
module kcal_xchan_check (
  input logic src_clk,
  input logic src_rst_n,
  input logic src_peer_in_reset,
  input logic src_done,
  input logic ack_toggle_sync,
  input logic ack_toggle_seen,
  input logic dst_clk,
  input logic dst_rst_n,
  input logic dst_peer_in_reset,
  input logic dst_valid,
  input logic request_toggle_sync,
  input logic request_toggle_seen
);

  logic request_sync_before = 1'b0;
  logic request_peer_before = 1'b0;
  logic request_due = 1'b0;
  logic request_armed = 1'b0;
  int   request_takes = 0;

  logic ack_sync_before = 1'b0;
  logic ack_peer_before = 1'b0;
  logic ack_due = 1'b0;
  logic ack_armed = 1'b0;
  int   ack_takes = 0;

  // destination end
  always @(posedge dst_clk) begin
    if (dst_rst_n !== 1'b1) begin
      request_armed = 1'b0;
      request_due = 1'b0;
    end else begin
      if (request_armed && dst_valid !== request_due)
        $error("dst_valid %b one cycle after a request %0s", dst_valid,
               request_due ? "was due" : "was not due");
      request_due = !dst_peer_in_reset && request_toggle_sync != request_toggle_seen;
      if (request_armed && request_due && request_toggle_sync == request_sync_before && !request_peer_before)
        $error("request toggle still untaken one edge after the synchronizer output changed");
      if (request_due)
        request_takes++;
      request_armed = 1'b1;
    end
    request_sync_before = request_toggle_sync;
    request_peer_before = dst_peer_in_reset;
  end

  // source end
  always @(posedge src_clk) begin
    if (src_rst_n !== 1'b1) begin
      ack_armed = 1'b0;
      ack_due = 1'b0;
    end else begin
      if (ack_armed && src_done !== ack_due)
        $error("src_done %b one cycle after an acknowledge %0s", src_done,
               ack_due ? "was due" : "was not due");
      ack_due = !src_peer_in_reset && ack_toggle_sync != ack_toggle_seen;
      if (ack_armed && ack_due && ack_toggle_sync == ack_sync_before && !ack_peer_before)
        $error("acknowledge toggle still untaken one edge after the synchronizer output changed");
      if (ack_due)
        ack_takes++;
      ack_armed = 1'b1;
    end
    ack_sync_before = ack_toggle_sync;
    ack_peer_before = src_peer_in_reset;
  end

  final
    $display("%m: %0d requests and %0d acknowledges taken on time", request_takes, ack_takes);

endmodule

bind kcal_xchan kcal_xchan_check u_xchan_check (.*);

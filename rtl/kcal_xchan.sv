// Request and acknowledge channel

module kcal_xchan #(
  parameter int REQ_WIDTH = 1,
  parameter int ACK_WIDTH = 1
) (
  input  logic                 src_clk,
  input  logic                 src_rst_n,
  input  logic                 src_peer_in_reset,
  input  logic                 src_send,
  input  logic [REQ_WIDTH-1:0] src_data,
  output logic                 src_busy,
  output logic                 src_done,
  output logic [ACK_WIDTH-1:0] src_ack_data,

  input  logic                 dst_clk,
  input  logic                 dst_rst_n,
  input  logic                 dst_peer_in_reset,
  output logic                 dst_valid,
  output logic [REQ_WIDTH-1:0] dst_data,
  input  logic                 dst_ack,
  input  logic [ACK_WIDTH-1:0] dst_ack_data,

  input  logic                 scan_en
);

  logic                 request_toggle;
  logic [REQ_WIDTH-1:0] request_data;
  logic                 ack_toggle_sync;
  logic                 ack_toggle_seen;

  logic                 request_toggle_sync;
  logic                 request_toggle_seen;
  logic                 ack_toggle;
  logic [ACK_WIDTH-1:0] ack_data;
  logic                 dst_pending;

  logic                 request_clk;
  logic                 response_clk;
  logic                 capture_clk;
  logic                 answer_clk;

  // Clock each data bank only in the cycles that can load it. A bank under
  // eight bits stays on its domain clock.
  if (REQ_WIDTH >= 8) begin : g_request_gates
    kcal_cg u_request_cg (
      .clk         (src_clk),
      .enable      (src_send || !src_rst_n),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    kcal_cg u_capture_cg (
      .clk         (dst_clk),
      .enable      ((request_toggle_sync != request_toggle_seen) || !dst_rst_n),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );
  end else begin : g_request_clocks
    assign request_clk = src_clk;
    assign capture_clk = dst_clk;
  end

  if (ACK_WIDTH >= 8) begin : g_ack_gates
    kcal_cg u_answer_cg (
      .clk         (dst_clk),
      .enable      (dst_pending || !dst_rst_n),
      .test_enable (scan_en),
      .gclk        (answer_clk)
    );

    kcal_cg u_response_cg (
      .clk         (src_clk),
      .enable      ((ack_toggle_sync != ack_toggle_seen) || !src_rst_n),
      .test_enable (scan_en),
      .gclk        (response_clk)
    );
  end else begin : g_ack_clocks
    assign answer_clk   = dst_clk;
    assign response_clk = src_clk;
  end

  // Hold the data from request to acknowledge. The bank has no reset: the
  // destination reads it only after a toggle, and a reset of this domain
  // must not change it while the other domain takes it.
  always_ff @(posedge request_clk) begin
    if (src_send && !src_busy) begin
      request_data <= src_data;
    end
  end

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request_toggle  <= 1'b0;
      ack_toggle_seen <= 1'b0;
      src_busy        <= 1'b0;
      src_done        <= 1'b0;
    end else if (src_peer_in_reset) begin
      request_toggle  <= 1'b0;
      ack_toggle_seen <= 1'b0;
      src_busy        <= 1'b0;
      src_done        <= 1'b0;
    end else begin
      src_done <= 1'b0;
      if (src_send && !src_busy) begin
        request_toggle <= !request_toggle;
        src_busy       <= 1'b1;
      end else if (src_busy && (ack_toggle_sync != ack_toggle_seen)) begin
        ack_toggle_seen <= ack_toggle_sync;
        src_busy        <= 1'b0;
        src_done        <= 1'b1;
      end
    end
  end

  // source: acknowledge data, stable since the toggle
  always_ff @(posedge response_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_ack_data <= '0;
    end else if (src_busy && (ack_toggle_sync != ack_toggle_seen)) begin
      src_ack_data <= ack_data;
    end
  end

  kcal_sync u_ack_sync (
    .clk      (src_clk),
    .rst_n    (src_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_toggle_sync)
  );

  kcal_sync u_request_sync (
    .clk      (dst_clk),
    .rst_n    (dst_rst_n),
    .async_in (request_toggle),
    .sync_out (request_toggle_sync)
  );

  // destination: capture on the synchronized request
  always_ff @(posedge capture_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else if (!dst_peer_in_reset && !dst_pending && (request_toggle_sync != request_toggle_seen)) begin
      dst_data <= request_data;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request_toggle_seen <= 1'b0;
      ack_toggle          <= 1'b0;
      dst_valid           <= 1'b0;
      dst_pending         <= 1'b0;
    end else if (dst_peer_in_reset) begin
      request_toggle_seen <= 1'b0;
      ack_toggle          <= 1'b0;
      dst_valid           <= 1'b0;
      dst_pending         <= 1'b0;
    end else begin
      dst_valid <= 1'b0;
      if (!dst_pending && (request_toggle_sync != request_toggle_seen)) begin
        request_toggle_seen <= request_toggle_sync;
        dst_valid           <= 1'b1;
        dst_pending         <= 1'b1;
      end else if (dst_pending && dst_ack) begin
        ack_toggle  <= !ack_toggle;
        dst_pending <= 1'b0;
      end
    end
  end

  // Hold the acknowledge data until the next request, with no reset for the
  // same reason as the request data.
  always_ff @(posedge answer_clk) begin
    if (dst_pending && dst_ack) begin
      ack_data <= dst_ack_data;
    end
  end

  // handshake latency checks
  // Allow a toggle that waited through a peer reset to be taken in the first
  // cycle after the status releases, because in the test modes a domain can
  // see its peer leave reset only at a capture pulse after the toggle.
  // verilator lint_off SYNCASYNCNET
  request_latency: assert property (@(posedge dst_clk) disable iff (!dst_rst_n) !dst_peer_in_reset && (request_toggle_sync != request_toggle_seen) |-> !dst_pending && ($changed(request_toggle_sync) || $past(dst_peer_in_reset)));
  ack_latency: assert property (@(posedge src_clk) disable iff (!src_rst_n) !src_peer_in_reset && (ack_toggle_sync != ack_toggle_seen) |-> src_busy && ($changed(ack_toggle_sync) || $past(src_peer_in_reset)));
  // verilator lint_on SYNCASYNCNET

endmodule

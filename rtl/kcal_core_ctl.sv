// Core sequencer, swap decision and register access

module kcal_core_ctl
  import kcal_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     smp_in_reset,
  input  logic                     ahb_in_reset,

  input  logic                     result_valid,
  input  logic                     result_bank,
  input  logic                     result_gate_ok,
  input  logic [7:0]               result_sweep,
  output logic                     result_ack,

  input  logic                     sweep_end_valid,
  input  logic [SWEEP_END_WIDTH-1:0] sweep_end_data,
  output logic                     sweep_end_ack,

  output logic                     release_send,
  output logic                     release_data,
  input  logic                     release_busy,

  input  logic                     reg_valid,
  input  logic [REG_REQ_WIDTH-1:0] reg_data,
  output logic                     reg_ack,
  output logic [REG_ACK_WIDTH-1:0] reg_ack_data,

  output logic                     event_send,
  output logic [EVENT_WIDTH-1:0]   event_data,
  input  logic                     event_busy,

  output logic                     busy,

  output logic                     build_load,
  output logic                     build_flush,
  output logic                     walk_start,
  output logic                     walk_bank,
  input  logic                     resid_end,
  input  logic                     resid_fail,
  input  logic [22:0]              resid_max,
  input  logic                     map_done,

  output logic                     phase_readback,
  output logic                     map_readback,
  output logic [8:0]               readback_addr,
  output logic [1:0]               readback_macro,
  output logic                     readback_bank,
  input  logic [31:0]              phase_readback_data,
  input  logic [31:0]              map_readback_data,

  output logic                     swap,
  output logic                     swap_bank,
  input  logic                     map_bank,
  input  logic                     map_ready
);

  localparam int TIMERS      = 3;
  localparam int TIMER_WIDTH = 11;
  localparam logic [TIMER_WIDTH-1:0] TIMER_START = TIMER_WIDTH'(SWAP_DELAY - 2);

  // build in progress
  logic       build_valid;
  logic [7:0] build_sweep;
  logic       build_bank;
  logic       build_holds_bank;
  logic       build_walking;
  logic       build_write_bank;
  logic       build_resid_done;
  logic       build_map_done;
  logic       build_complete;

  // complete map waiting for its swap time
  logic       pending_valid;
  logic [7:0] pending_sweep;
  logic       pending_bank;

  // swap timers
  logic                             end_start;
  logic                             end_cancel;
  logic [7:0]                       end_sweep;
  logic [TIMERS-1:0]                timer_valid;
  logic [TIMERS-1:0][7:0]           timer_sweep;
  logic [TIMERS-1:0][TIMER_WIDTH-1:0] timer_count;
  logic [TIMERS-1:0]                timer_expire;
  logic [TIMERS-1:0]                timer_keep;
  logic [TIMERS-1:0]                timer_start;
  logic [TIMERS-1:0]                timer_stop;
  logic                             timer_free;
  logic                             expire;
  logic [7:0]                  expire_sweep;
  logic                        expired_valid;
  logic [7:0]                  expired_sweep;

  logic [7:0]  active_sweep;
  logic [22:0] last_resid;

  logic [1:0]             release_pending;
  logic [1:0]             release_request;
  logic [EVENT_WIDTH-1:0] event_mask;
  logic [EVENT_WIDTH-1:0] event_new;

  logic late;
  logic capture;
  logic drop_gate;
  logic drop_overrun;
  logic pending_hit;
  logic build_hit;
  logic swap_pending;
  logic swap_build;
  logic overrun_build;
  logic drop_stale;
  logic resid_reject;
  logic abort_build;
  logic abort_pending;
  logic keep_valid;
  logic [7:0] keep_sweep;
  logic pending_timed;

  logic        request_write;
  logic [13:0] request_word;
  logic        hit_status;
  logic        hit_resid;
  logic        hit_phase;
  logic        hit_map;
  logic        readback_free;
  logic [1:0]  readback_wait;
  logic        readback_map;
  logic        data_unused;

  // acknowledge both channels at once
  assign result_ack    = result_valid;
  assign sweep_end_ack = sweep_end_valid;

  // flag an expiring timer
  for (genvar e = 0; e < TIMERS; e++) begin : g_timer
    assign timer_expire[e] = timer_valid[e] && (timer_count[e] == '0);
  end

  assign expire = |timer_expire;

  always_comb begin
    expire_sweep = timer_sweep[0];
    for (int e = TIMERS - 1; e >= 0; e--) begin
      if (timer_expire[e]) begin
        expire_sweep = timer_sweep[e];
      end
    end
  end

  // decide at the swap time of a sweep
  assign pending_hit   = pending_valid && (pending_sweep == expire_sweep);
  assign build_hit     = build_valid && (build_sweep == expire_sweep);
  assign swap_pending  = expire && pending_hit;
  assign swap_build    = expire && !pending_hit && build_hit && build_complete;
  assign overrun_build = expire && !pending_hit && build_hit && !build_complete;

  // A complete map still waiting when the next build reaches its own swap
  // time lost its timer, so it is dropped to free the bank.
  assign drop_stale = overrun_build && pending_valid;

  assign build_complete = build_resid_done && build_map_done;

  // take or drop a new result
  assign late         = (expired_valid && (expired_sweep == result_sweep))
                      || (expire && (expire_sweep == result_sweep));
  assign drop_gate    = result_valid && !result_gate_ok;
  assign drop_overrun = result_valid && result_gate_ok && (build_valid || late);
  assign capture      = result_valid && result_gate_ok && !build_valid && !late;

  // reject on a residual at the end of the pass
  assign resid_reject = build_valid && resid_end && resid_fail && !overrun_build;

  // drop an unfinished build and an untimed map in a peer reset
  always_comb begin
    pending_timed = 1'b0;
    for (int e = 0; e < TIMERS; e++) begin
      if (timer_valid[e] && (timer_sweep[e] == pending_sweep)) begin
        pending_timed = 1'b1;
      end
    end
  end

  assign abort_build   = smp_in_reset && build_valid && !build_complete;
  assign abort_pending = smp_in_reset && pending_valid && !pending_timed;

  assign build_flush = overrun_build || resid_reject || abort_build;
  assign build_load  = capture;

  // The inactive bank may still hold a complete map that waits for its swap
  // time. The walk then starts after that decision, while the residual pass
  // runs at once.
  assign walk_start  = (capture && !pending_valid)
                     || (build_valid && !build_walking && !pending_valid && !build_flush);
  assign walk_bank   = !map_bank;

  assign swap      = swap_pending || swap_build;
  assign swap_bank = swap_pending ? pending_bank : build_write_bank;

  assign busy = build_valid;

  // track the build
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_valid      <= 1'b0;
      build_sweep      <= 8'd0;
      build_bank       <= 1'b0;
      build_holds_bank <= 1'b0;
      build_walking    <= 1'b0;
      build_write_bank <= 1'b0;
      build_resid_done <= 1'b0;
      build_map_done   <= 1'b0;
    end else if (capture) begin
      build_valid      <= 1'b1;
      build_sweep      <= result_sweep;
      build_bank       <= result_bank;
      build_holds_bank <= 1'b1;
      build_walking    <= walk_start;
      build_write_bank <= walk_bank;
      build_resid_done <= 1'b0;
      build_map_done   <= 1'b0;
    end else if (build_flush || swap_build) begin
      build_valid      <= 1'b0;
      build_holds_bank <= 1'b0;
    end else if (build_valid && build_complete) begin
      build_valid <= 1'b0;
    end else begin
      if (walk_start) begin
        build_walking    <= 1'b1;
        build_write_bank <= walk_bank;
      end
      if (resid_end) begin
        build_holds_bank <= 1'b0;
        build_resid_done <= 1'b1;
      end
      if (map_done) begin
        build_map_done <= 1'b1;
      end
    end
  end

  // hold a complete map until its swap time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_sweep <= 8'd0;
      pending_bank  <= 1'b0;
    end else if (swap_pending || drop_stale || abort_pending) begin
      pending_valid <= 1'b0;
    end else if (build_valid && build_complete && !swap_build && !build_flush) begin
      pending_valid <= 1'b1;
      pending_sweep <= build_sweep;
      pending_bank  <= build_write_bank;
    end
  end

  // Start a timer at each sweep end. During a peer reset only the timer of a
  // finished map is kept, because sweep numbers restart after that reset.
  // A cancel stops the timer of a sweep too short to complete a window.
  assign keep_valid = pending_valid || (build_valid && build_complete);
  assign keep_sweep = pending_valid ? pending_sweep : build_sweep;

  assign end_sweep  = sweep_end_data[7:0];
  assign end_start  = sweep_end_valid && !sweep_end_data[SWEEP_END_WIDTH-1] && !smp_in_reset;
  assign end_cancel = sweep_end_valid && sweep_end_data[SWEEP_END_WIDTH-1];

  for (genvar e = 0; e < TIMERS; e++) begin : g_keep
    assign timer_keep[e] = keep_valid && (timer_sweep[e] == keep_sweep);
    assign timer_stop[e] = timer_expire[e]
                        || (end_cancel && timer_valid[e] && (timer_sweep[e] == end_sweep))
                        || (smp_in_reset && !timer_keep[e]);
  end

  // take the first timer that is idle or expires now
  always_comb begin
    timer_start = '0;
    timer_free  = 1'b0;
    for (int e = 0; e < TIMERS; e++) begin
      if (!timer_free && (!timer_valid[e] || timer_expire[e])) begin
        timer_start[e] = end_start;
        timer_free     = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_valid <= '0;
      timer_sweep <= '0;
      timer_count <= '0;
    end else begin
      for (int e = 0; e < TIMERS; e++) begin
        if (timer_start[e]) begin
          timer_valid[e] <= 1'b1;
          timer_sweep[e] <= end_sweep;
          timer_count[e] <= TIMER_START;
        end else if (timer_stop[e]) begin
          timer_valid[e] <= 1'b0;
        end else if (timer_valid[e]) begin
          timer_count[e] <= timer_count[e] - 1'b1;
        end
      end
    end
  end

  // timer checks
  timer_available: assert property (@(posedge clk) disable iff (!rst_n) end_start |-> timer_free);
  timer_single_expiry: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(timer_expire));

  // remember a swap time that passed without a build, so a late result is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired_valid <= 1'b0;
      expired_sweep <= 8'd0;
    end else if (smp_in_reset) begin
      expired_valid <= 1'b0;
    end else if (expire && !pending_hit && !build_hit) begin
      expired_valid <= 1'b1;
      expired_sweep <= expire_sweep;
    end else if (result_valid) begin
      expired_valid <= 1'b0;
    end
  end

  // record the active map and the last residual
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_sweep <= 8'd0;
      last_resid   <= 23'd0;
    end else begin
      if (swap) begin
        active_sweep <= expire_sweep;
      end
      if (build_valid && resid_end) begin
        last_resid <= resid_max;
      end
    end
  end

  // queue the phase bank releases
  always_comb begin
    release_request = 2'b00;
    if (drop_gate || drop_overrun) begin
      release_request[result_bank] = 1'b1;
    end
    if (build_valid && build_holds_bank && (resid_end || overrun_build)) begin
      release_request[build_bank] = 1'b1;
    end
  end

  assign release_send = (|release_pending) && !release_busy;
  assign release_data = !release_pending[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 2'b00;
    end else if (smp_in_reset) begin
      release_pending <= 2'b00;
    end else begin
      release_pending <= release_request;
      for (int b = 0; b < 2; b++) begin
        if (release_pending[b] && !(release_send && (release_data == 1'(b)))) begin
          release_pending[b] <= 1'b1;
        end
      end
    end
  end

  // collect events while the channel is busy
  always_comb begin
    event_new                = '0;
    event_new[EVENT_ACCEPT]  = swap;
    event_new[EVENT_GATE]    = drop_gate;
    event_new[EVENT_RESID]   = resid_reject;
    event_new[EVENT_ABORT]   = abort_build || abort_pending;
    event_new[EVENT_OVERRUN] = drop_overrun || overrun_build;
  end

  assign event_send = (|event_mask) && !event_busy;
  assign event_data = event_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_mask <= '0;
    end else if (ahb_in_reset) begin
      event_mask <= '0;
    end else if (event_send) begin
      event_mask <= event_new;
    end else begin
      event_mask <= event_mask | event_new;
    end
  end

  // decode a register access
  assign request_write = reg_data[46];
  assign request_word  = reg_data[45:32];
  assign hit_status    = request_word == 14'h0080;
  assign hit_resid     = request_word == 14'h0081;
  assign hit_phase     = request_word[13:11] == 3'b010;
  assign hit_map       = request_word[13:10] == 4'b1000;
  assign data_unused   = ^reg_data[31:0];

  // allow read-back only while no build runs or starts
  assign readback_free  = !request_write && !build_valid && !result_valid;
  assign phase_readback = reg_valid && hit_phase && readback_free;
  assign map_readback   = reg_valid && hit_map && readback_free;
  assign readback_addr  = request_word[8:0];
  assign readback_macro = request_word[10:9];
  assign readback_bank  = request_word[9];

  // answer a register at once and a read-back when the macro word is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack       <= 1'b0;
      reg_ack_data  <= '0;
      readback_wait <= 2'd0;
      readback_map  <= 1'b0;
    end else if (ahb_in_reset) begin
      reg_ack       <= 1'b0;
      readback_wait <= 2'd0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_valid) begin
        if (phase_readback || map_readback) begin
          readback_wait <= 2'd3;
          readback_map  <= map_readback;
        end else if (hit_status) begin
          reg_ack      <= 1'b1;
          reg_ack_data <= {1'b0, 16'h0000, active_sweep, 5'b00000, map_bank, map_ready, busy};
        end else if (hit_resid) begin
          reg_ack      <= 1'b1;
          reg_ack_data <= {1'b0, 9'd0, last_resid};
        end else begin
          reg_ack      <= 1'b1;
          reg_ack_data <= {1'b1, 32'h0000_0000};
        end
        if ((hit_status || hit_resid) && request_write) begin
          reg_ack_data <= {1'b0, 32'h0000_0000};
        end
      end else if (readback_wait != 2'd0) begin
        readback_wait <= readback_wait - 2'd1;
        if (readback_wait == 2'd1) begin
          reg_ack      <= 1'b1;
          reg_ack_data <= {1'b0, readback_map ? map_readback_data : phase_readback_data};
        end
      end
    end
  end

endmodule

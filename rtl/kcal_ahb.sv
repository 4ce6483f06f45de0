// AHB-Lite slave

module kcal_ahb (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               smp_in_reset,
  input  logic                               core_in_reset,

  input  logic                               hsel,
  input  logic [15:0]                        haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                         htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                               hwrite,
  input  logic [2:0]                         hsize,
  input  logic [31:0]                        hwdata,
  input  logic                               hready,
  output logic                               hreadyout,
  output logic [31:0]                        hrdata,
  output logic                               hresp,
  output logic                               irq,

  output logic                               smp_reg_send,
  output logic [kcal_pkg::REG_REQ_WIDTH-1:0] smp_reg_data,
  input  logic                               smp_reg_busy,
  input  logic                               smp_reg_done,
  input  logic [kcal_pkg::REG_ACK_WIDTH-1:0] smp_reg_ack_data,

  output logic                               core_reg_send,
  output logic [kcal_pkg::REG_REQ_WIDTH-1:0] core_reg_data,
  input  logic                               core_reg_busy,
  input  logic                               core_reg_done,
  input  logic [kcal_pkg::REG_ACK_WIDTH-1:0] core_reg_ack_data,

  input  logic                               smp_event_valid,
  input  logic [kcal_pkg::EVENT_WIDTH-1:0]   smp_event_data,
  output logic                               smp_event_ack,
  input  logic                               core_event_valid,
  input  logic [kcal_pkg::EVENT_WIDTH-1:0]   core_event_data,
  output logic                               core_event_ack,

  input  logic                               smp_busy,
  input  logic                               core_busy,

  output logic [2:0]                         basis_csb0,
  output logic                               basis_web0,
  output logic [7:0]                         basis_addr0,
  output logic [31:0]                        basis_din0,
  input  logic [2:0][31:0]                   basis_dout0
);

  import kcal_pkg::*;

  typedef enum logic [2:0] {
    REGION_NONE,
    REGION_HCLK,
    REGION_SMP,
    REGION_CORE,
    REGION_BASIS,
    REGION_READBACK
  } region_t;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BASIS,
    STATE_SEND,
    STATE_WAIT
  } state_t;

  localparam logic [2:0]  SIZE_WORD  = 3'd2;
  localparam logic [13:0] CTRL_INDEX = 14'h0010;
  localparam int          ACK_ERROR  = REG_ACK_WIDTH - 1;

  // Word addresses that map a register or buffer. Alignment and size are
  // checked apart from this.
  function automatic region_t region_of(input logic [15:2] index);
    region_t region;
    region = REGION_NONE;
    if (index[15:6] == 10'h000) begin
      if (index[5:2] <= 4'd9) begin
        region = REGION_HCLK;
      end
    end else if (index[15:8] == 8'h00) begin
      if (index[7:2] <= 6'h19) begin
        region = REGION_SMP;
      end
    end else if (index[15:9] == 7'h00) begin
      if (index[7:2] <= 6'h29) begin
        region = REGION_SMP;
      end
    end else if (index[15:3] == 13'h0040) begin
      region = REGION_CORE;
    end else if (index[15:12] == 4'h1) begin
      if (index[11:10] != 2'b11) begin
        region = REGION_BASIS;
      end
    end else if ((index[15:13] == 3'b010) || (index[15:12] == 4'h8)) begin
      region = REGION_READBACK;
    end
    return region;
  endfunction

  logic        idle;

  // address phase at the pins
  logic        pin_request;
  region_t     pin_region;
  logic        pin_error;
  logic        pin_zero_wait;

  // pin registers
  logic        sel_q;
  logic        ready_q;
  logic        trans_q;
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic        slave_ready_q;

  // first data-phase cycle
  logic        request;
  logic        start;
  region_t     region_q;
  logic        start_crossing;
  logic        start_reg_read;
  logic        start_basis_read;

  // data phase beyond the first cycle
  state_t      state;
  logic        send;
  logic        to_smp;
  logic        dp_write;
  logic [13:0] dp_index;

  logic        chan_busy;
  logic        chan_in_reset;
  logic        chan_done;
  logic [REG_ACK_WIDTH-1:0] chan_response;
  logic        finish;
  logic        fail;

  logic        ready_next;
  logic        error_next;

  // hclk register writes
  logic        reg_write;
  logic [3:0]  reg_write_index;
  logic [31:0] reg_read_data;
  logic        ctrl_update;
  logic        ctrl_enable;
  logic        irq_mask;

  // basis port
  logic        basis_write;
  logic [1:0]  basis_write_table;
  logic [7:0]  basis_write_addr;
  logic        basis_write_now;
  logic [31:0] basis_word;
  logic        basis_forward;

  // transfer registers
  logic        access;
  logic        access_clk;

  // decode the address phase from the pins
  assign pin_request = hsel && hready && htrans[1];
  assign pin_region  = region_of(haddr[15:2]);

  always_comb begin
    pin_error = (hsize != SIZE_WORD) || (haddr[1:0] != 2'b00);
    case (pin_region)
      REGION_NONE: begin
        pin_error = 1'b1;
      end
      REGION_SMP: begin
        if (smp_in_reset) begin
          pin_error = 1'b1;
        end
      end
      REGION_CORE: begin
        if (core_in_reset) begin
          pin_error = 1'b1;
        end
      end
      REGION_BASIS: begin
        if (!idle) begin
          pin_error = 1'b1;
        end
      end
      REGION_READBACK: begin
        if (hwrite || !idle || core_in_reset) begin
          pin_error = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  assign pin_zero_wait = hwrite && !pin_error && ((pin_region == REGION_HCLK) || (pin_region == REGION_BASIS));

  // register every input at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q   <= 1'b0;
      ready_q <= 1'b0;
      trans_q <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
    end else begin
      sel_q   <= hsel;
      ready_q <= hready;
      trans_q <= htrans[1];
      write_q <= hwrite;
      addr_q  <= haddr[15:2];
    end
  end

  // Clock the transfer's data, index and read data only while a transfer
  // or a staged basis write is in progress.
  assign access = request || (state != STATE_IDLE) || basis_write || !rst_n;

  kcal_cg u_access_cg (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  // Write data is valid in the first data-phase cycle and is held here until
  // the next write, because a basis write can be kept back by one cycle.
  always_ff @(posedge access_clk) begin
    if (request && write_q) begin
      wdata_q <= hwdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slave_ready_q <= 1'b1;
    end else begin
      slave_ready_q <= hreadyout;
    end
  end

  // decode the transfer again in its first data-phase cycle
  assign request  = sel_q && ready_q && trans_q && slave_ready_q;
  assign start    = request && !hresp;
  assign region_q = region_of(addr_q);

  assign start_reg_read   = start && !write_q && (region_q == REGION_HCLK);
  assign start_basis_read = start && !write_q && (region_q == REGION_BASIS);
  assign start_crossing   = start && ((region_q == REGION_SMP) || (region_q == REGION_CORE) || (region_q == REGION_READBACK));

  // data-phase state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      send  <= 1'b0;
    end else begin
      send <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start_basis_read) begin
            state <= STATE_BASIS;
          end else if (start_crossing) begin
            state <= STATE_SEND;
            send  <= 1'b1;
          end
        end
        STATE_BASIS: begin
          state <= STATE_IDLE;
        end
        STATE_SEND: begin
          if (fail) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (finish || fail) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      to_smp   <= 1'b0;
      dp_write <= 1'b0;
      dp_index <= '0;
    end else if (start) begin
      to_smp   <= (region_q == REGION_SMP);
      dp_write <= write_q;
      dp_index <= addr_q[15:2];
    end
  end

  // register channels
  assign smp_reg_send  = send && to_smp;
  assign core_reg_send = send && !to_smp;
  assign smp_reg_data  = {dp_write, dp_index, wdata_q};
  assign core_reg_data = {dp_write, dp_index, wdata_q};

  assign chan_busy     = to_smp ? smp_reg_busy : core_reg_busy;
  assign chan_done     = to_smp ? smp_reg_done : core_reg_done;
  assign chan_response = to_smp ? smp_reg_ack_data : core_reg_ack_data;
  assign chan_in_reset = to_smp ? smp_in_reset : core_in_reset;

  // An access ends in ERROR as soon as its domain is seen in reset, also in
  // the cycle in which its answer arrives, so that no access ends OKAY once
  // the slave has seen the reset. The channel drops the request at the same
  // edge and clears its busy flag.
  always_comb begin
    finish = 1'b0;
    fail   = 1'b0;
    case (state)
      STATE_IDLE: begin
        finish = !(start_basis_read || start_crossing);
      end
      STATE_BASIS: begin
        finish = 1'b1;
      end
      STATE_SEND: begin
        fail = chan_in_reset;
      end
      STATE_WAIT: begin
        finish = chan_done && !chan_response[ACK_ERROR] && !chan_in_reset;
        fail   = chan_in_reset || (chan_done && chan_response[ACK_ERROR]);
      end
      default: begin
      end
    endcase
  end

  // hreadyout and hresp
  always_comb begin
    ready_next = 1'b1;
    error_next = 1'b0;
    if (!hreadyout) begin
      if (hresp) begin
        error_next = 1'b1;
      end else begin
        ready_next = finish;
        error_next = fail;
      end
    end else if (pin_request) begin
      ready_next = pin_zero_wait;
      error_next = pin_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      hreadyout <= ready_next;
      hresp     <= error_next;
    end
  end

  // read data
  always_comb begin
    case (dp_index[9:8])
      2'd0: begin
        basis_word = basis_dout0[0];
      end
      2'd1: begin
        basis_word = basis_dout0[1];
      end
      default: begin
        basis_word = basis_dout0[2];
      end
    endcase
  end

  assign basis_forward = basis_write && (basis_write_table == dp_index[9:8]) && (basis_write_addr == dp_index[7:0]);

  // The basis word meets a three-way select ahead of this register so that
  // a table read keeps its two wait states. At hclk the falling-edge data
  // still leaves most of a half period for it.
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (start_reg_read) begin
      hrdata <= reg_read_data;
    end else if (state == STATE_BASIS) begin
      hrdata <= basis_forward ? wdata_q : basis_word;
    end else if ((state == STATE_WAIT) && finish && !dp_write) begin
      // CTRL.irq_mask is held in hclk and joins the clk_smp domain's answer
      hrdata <= chan_response[31:0] | {30'd0, ctrl_update && irq_mask, 1'b0};
    end
  end

  // hclk register writes commit one cycle after the data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write       <= 1'b0;
      reg_write_index <= '0;
    end else begin
      reg_write       <= start && write_q && (region_q == REGION_HCLK);
      reg_write_index <= addr_q[5:2];
    end
  end

  // follow CTRL.enable for STATUS.idle
  assign ctrl_update = (state == STATE_WAIT) && finish && to_smp && (dp_index == CTRL_INDEX);
  assign ctrl_enable = dp_write ? wdata_q[0] : chan_response[0];

  kcal_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_enable     (reg_write),
    .write_index      (reg_write_index),
    .write_data       (wdata_q[2:0]),
    .read_index       (addr_q[5:2]),
    .read_data        (reg_read_data),
    .ctrl_update      (ctrl_update),
    .ctrl_enable      (ctrl_enable),
    .ctrl_write       (dp_write),
    .ctrl_mask        (wdata_q[1]),
    .smp_in_reset     (smp_in_reset),
    .core_in_reset    (core_in_reset),
    .smp_busy         (smp_busy),
    .core_busy        (core_busy),
    .smp_event_valid  (smp_event_valid),
    .smp_event_data   (smp_event_data),
    .core_event_valid (core_event_valid),
    .core_event_data  (core_event_data),
    .idle             (idle),
    .irq_mask         (irq_mask),
    .irq              (irq)
  );

  // take events as they arrive
  assign smp_event_ack  = smp_event_valid;
  assign core_event_ack = core_event_valid;

  // Stage a basis write for the cycle after its data phase. A table read
  // in its first data-phase cycle takes the port, and the write goes one
  // cycle later while the read waits.
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_write       <= 1'b0;
      basis_write_table <= '0;
      basis_write_addr  <= '0;
    end else if (start && write_q && (region_q == REGION_BASIS)) begin
      basis_write       <= 1'b1;
      basis_write_table <= addr_q[11:10];
      basis_write_addr  <= addr_q[9:2];
    end else if (basis_write_now) begin
      basis_write <= 1'b0;
    end
  end

  assign basis_write_now = basis_write && !start_basis_read;

  // basis port 0
  always_comb begin
    basis_csb0  = 3'b111;
    basis_web0  = 1'b1;
    basis_addr0 = addr_q[9:2];
    if (start_basis_read) begin
      basis_csb0[addr_q[11:10]] = 1'b0;
    end else if (basis_write_now) begin
      basis_csb0[basis_write_table] = 1'b0;
      basis_web0                    = 1'b0;
      basis_addr0                   = basis_write_addr;
    end
  end

  assign basis_din0 = wdata_q;

  // bus protocol checks
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) hreadyout && hready && !(hsel && htrans[1]) |=> hreadyout && !hresp);
  assert property (@(posedge clk) disable iff (!rst_n) !hreadyout && hresp |=> hreadyout && hresp);
  assert property (@(posedge clk) disable iff (!rst_n) state == STATE_WAIT |-> chan_busy || chan_done || chan_in_reset);
  assert property (@(posedge clk) disable iff (!rst_n) basis_write && !basis_write_now |=> !(start && write_q && (region_q == REGION_BASIS)));
  // verilator lint_on SYNCASYNCNET

endmodule

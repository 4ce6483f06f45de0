// hclk registers and counters

module kcal_regs (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             write_enable,
  input  logic [3:0]                       write_index,
  input  logic [2:0]                       write_data,
  input  logic [3:0]                       read_index,
  output logic [31:0]                      read_data,

  input  logic                             ctrl_update,
  input  logic                             ctrl_enable,
  input  logic                             ctrl_write,
  input  logic                             ctrl_mask,
  input  logic                             smp_in_reset,
  input  logic                             core_in_reset,
  input  logic                             smp_busy,
  input  logic                             core_busy,

  input  logic                             smp_event_valid,
  input  logic [kcal_pkg::EVENT_WIDTH-1:0] smp_event_data,
  input  logic                             core_event_valid,
  input  logic [kcal_pkg::EVENT_WIDTH-1:0] core_event_data,

  output logic                             idle,
  output logic                             irq_mask,
  output logic                             irq
);

  import kcal_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4B43_0102;

  localparam logic [3:0] INDEX_ID         = 4'd0;
  localparam logic [3:0] INDEX_STATUS     = 4'd1;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'd2;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'd3;
  localparam logic [3:0] INDEX_COUNT      = 4'd4;
  localparam logic [3:0] INDEX_IRQ_SET    = 4'd9;

  localparam int QUIET_CYCLES = 4;

  // counter registers in address order
  localparam int COUNTERS = 5;
  localparam int COUNT_EVENT [COUNTERS] = '{EVENT_ACCEPT, EVENT_GATE, EVENT_RESID, EVENT_ABORT, EVENT_OVERRUN};

  localparam logic [EVENT_WIDTH-1:0] REJECT_EVENTS = ~(EVENT_WIDTH'(1) << EVENT_ACCEPT);

  logic [2:0]                   irq_status;
  logic [2:0]                   irq_status_next;
  logic [2:0]                   irq_enable;
  logic [2:0]                   irq_enable_next;
  logic [COUNTERS-1:0][15:0]    count;
  logic [COUNTERS-1:0][15:0]    count_next;
  logic [EVENT_WIDTH-1:0]       smp_hits;
  logic [EVENT_WIDTH-1:0]       core_hits;
  logic [2:0]                   irq_set;

  logic                         ctrl_shadow;
  logic                         quiet;
  logic [1:0]                   quiet_count;
  logic                         busy_quiet;

  logic                         write_irq_status;
  logic                         write_irq_enable;
  logic                         write_irq_set;
  logic                         count_clk;

  // event bits of this cycle
  assign smp_hits  = smp_event_valid ? smp_event_data : '0;
  assign core_hits = core_event_valid ? core_event_data : '0;

  assign irq_set[0] = smp_hits[EVENT_ACCEPT] || core_hits[EVENT_ACCEPT];
  assign irq_set[1] = (|(smp_hits & REJECT_EVENTS)) || (|(core_hits & REJECT_EVENTS));
  assign irq_set[2] = smp_hits[EVENT_OVERRUN] || core_hits[EVENT_OVERRUN];

  // interrupt status and enable
  assign write_irq_status = write_enable && (write_index == INDEX_IRQ_STATUS);
  assign write_irq_enable = write_enable && (write_index == INDEX_IRQ_ENABLE);
  assign write_irq_set    = write_enable && (write_index == INDEX_IRQ_SET);

  always_comb begin
    irq_status_next = irq_status;
    if (write_irq_status) begin
      irq_status_next = irq_status & ~write_data;
    end
    irq_status_next = irq_status_next | irq_set;
    // IRQ_SET: a 1 sets the bit, a 0 leaves it, and an event of the same
    // cycle sets it too
    if (write_irq_set) begin
      irq_status_next = irq_status_next | write_data;
    end
  end

  assign irq_enable_next = write_irq_enable ? write_data : irq_enable;

  // Any write clears a counter. An event in the same cycle is counted after
  // the clear, and the smp and core events of one cycle both count.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      logic [16:0] sum;
      sum = write_enable && (write_index == INDEX_COUNT + 4'(i)) ? 17'd0 : {1'b0, count[i]};
      sum = sum + 17'(smp_hits[COUNT_EVENT[i]]) + 17'(core_hits[COUNT_EVENT[i]]);
      count_next[i] = sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

  // clock the status, enable and counters only on a write or an event
  kcal_cg u_count_cg (
    .clk         (clk),
    .enable      (write_enable || smp_event_valid || core_event_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      count      <= '0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      count      <= count_next;
    end
  end

  // CTRL.irq_mask is held here in hclk. It takes bit 1 of a CTRL write when
  // the write completes, at the edge at which the clk_smp domain's answer
  // ends the wait; a CTRL write that ends with ERROR leaves it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= 1'b0;
    end else if (ctrl_update && ctrl_write) begin
      irq_mask <= ctrl_mask;
    end
  end

  // register the interrupt output, held at 0 while irq_mask is 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable) && !irq_mask;
    end
  end

  // The enable shadow follows the register in clk_smp, which a reset of that
  // domain clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_shadow <= 1'b0;
    end else if (smp_in_reset) begin
      ctrl_shadow <= 1'b0;
    end else if (ctrl_update) begin
      ctrl_shadow <= ctrl_enable;
    end
  end

  // Count four quiet cycles in a row, from reset too, so that the busy
  // synchronizer has settled before idle can read 1 after an hclk reset.
  assign quiet = !ctrl_shadow && !smp_busy && !core_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
      busy_quiet  <= 1'b0;
    end else if (!quiet) begin
      quiet_count <= '0;
      busy_quiet  <= 1'b0;
    end else if (quiet_count != 2'(QUIET_CYCLES - 1)) begin
      quiet_count <= quiet_count + 2'd1;
    end else begin
      busy_quiet <= 1'b1;
    end
  end

  // Setting the enable takes idle away at once, before the quiet count sees it.
  assign idle = busy_quiet && !ctrl_shadow;

  // Writable registers and counters read as they will be after this edge,
  // so that a read right behind a write sees the write in its commit cycle.
  always_comb begin
    read_data = '0;
    case (read_index)
      INDEX_ID: begin
        read_data = BLOCK_ID;
      end
      INDEX_STATUS: begin
        read_data[0] = idle;
        read_data[1] = smp_in_reset;
        read_data[2] = core_in_reset;
      end
      INDEX_IRQ_STATUS: begin
        read_data[2:0] = irq_status_next;
      end
      INDEX_IRQ_ENABLE: begin
        read_data[2:0] = irq_enable_next;
      end
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (read_index == INDEX_COUNT + 4'(i)) begin
            read_data[15:0] = count_next[i];
          end
        end
      end
    endcase
  end

endmodule

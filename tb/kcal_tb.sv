// Songhua-KCAL top-level testbench

`timescale 1ns/1ps

module kcal_tb;

  // case file limits
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_SWEEPS = 64;
  localparam int EXPECT_LINES = 514 * MAX_SWEEPS + 1;
  localparam int PHASE_LINES = 1024 * MAX_SWEEPS + 1;
  localparam int CONFIG_LINES = 512;
  localparam int MAX_PULSES = 64;

  // clock periods in ns; clk_smp comes from +period_ns
  localparam real CORE_PERIOD = 12.5;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real DRIVE_DELAY = 1.0;

  // swap window after the sweep's last sample, in clk_core cycles
  localparam int SWAP_MIN = 1130;
  localparam int SWAP_MAX = 1200;

  // The plan's swap time: clk_core edges from the clk_smp edge that takes the
  // sweep's last sample, or the marker that ends it, to the edge of map_swap.
  localparam int SWAP_PLAN_FIRST = 1163;
  localparam int SWAP_PLAN_LAST = 1165;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_SET = 16'h0024;
  localparam logic [15:0] ADDR_CTRL = 16'h0040;
  localparam logic [15:0] ADDR_WINDOW_START = 16'h0044;
  localparam logic [15:0] ADDR_SWEEP_LAST = 16'h0048;
  localparam logic [15:0] ADDR_DC_SHIFT = 16'h004C;
  localparam logic [15:0] ADDR_AMP_FLOOR = 16'h0050;
  localparam logic [15:0] ADDR_SLIP_LIMIT = 16'h0054;
  localparam logic [15:0] ADDR_SLIP_STEP = 16'h0058;
  localparam logic [15:0] ADDR_RESID_LIMIT = 16'h005C;
  localparam logic [15:0] ADDR_COEF_SHIFT = 16'h0060;
  localparam logic [15:0] ADDR_LAST_QUALITY = 16'h0064;
  localparam logic [15:0] ADDR_D = 16'h0100;
  localparam logic [15:0] ADDR_D_LAST = 16'h01A4;
  localparam logic [15:0] ADDR_CORE_STATUS = 16'h0200;
  localparam logic [15:0] ADDR_LAST_RESID = 16'h0204;
  localparam logic [15:0] ADDR_BASIS = 16'h1000;
  localparam logic [15:0] ADDR_PHASE_A = 16'h4000;
  localparam logic [15:0] ADDR_PHASE_B = 16'h5000;
  localparam logic [15:0] ADDR_MAP0 = 16'h8000;
  localparam logic [15:0] ADDR_MAP1 = 16'h8800;
  localparam logic [31:0] ID_VALUE = 32'h4B43_0102;

  // AHB response codes seen by the bench
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_ERROR = 2'd1;
  localparam logic [1:0] RESP_LOST = 2'd2;

  // sweep outcomes in expect.hex
  localparam int OUTCOME_ACCEPT = 0;
  localparam int OUTCOME_GATE = 1;
  localparam int OUTCOME_RESID = 2;
  localparam int OUTCOME_ABORT = 3;
  localparam int OUTCOME_OVERRUN = 4;
  localparam int OUTCOME_NONE = 5;
  localparam int OUTCOME_LOST = 6;

  // ports
  logic        clk_smp;
  logic        clk_core;
  logic        hclk;
  logic        hclk_pin;
  logic        tck;
  logic        smp_rst_n;
  logic        core_rst_n;
  logic [11:0] adc_data;
  logic        adc_valid;
  logic        adc_marker;
  logic        map_rd_en;
  logic [9:0]  map_rd_addr;
  logic        map_rd_valid;
  logic [15:0] map_rd_data;
  logic        map_swap;
  logic        map_bank;
  logic        map_ready;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  kcal dut (
    .clk_smp       (clk_smp),
    .clk_core      (clk_core),
    .hclk          (hclk_pin),
    .tck           (tck),
    .smp_rst_n     (smp_rst_n),
    .core_rst_n    (core_rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .adc_marker    (adc_marker),
    .map_rd_en     (map_rd_en),
    .map_rd_addr   (map_rd_addr),
    .map_rd_valid  (map_rd_valid),
    .map_rd_data   (map_rd_data),
    .map_swap      (map_swap),
    .map_bank      (map_bank),
    .map_ready     (map_ready),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // protocol checkers
  logic ahb_checks_on = 1'b0;
  logic map_checks_on = 1'b0;

  kcal_ahb_check u_ahb_check (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .enable    (ahb_checks_on),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .irq       (ahb_irq)
  );

  kcal_map_check u_map_check (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .enable   (map_checks_on),
    .rd_en    (map_rd_en),
    .rd_valid (map_rd_valid),
    .swap     (map_swap),
    .bank     (map_bank),
    .ready    (map_ready)
  );

  // run settings
  string test_name;
  string case_dir;
  real   smp_period;
  int    gaps = 0;
  logic  clocks_on = 1'b0;
  logic  background_paused = 1'b0;
  int    errors = 0;

  // case files
  logic [31:0] basis_mem [0:767];
  logic [63:0] config_mem [0:CONFIG_LINES-1];
  logic [63:0] config2_mem [0:CONFIG_LINES-1];
  logic [15:0] stream_mem [0:MAX_SAMPLES-1];
  logic [31:0] expect_mem [0:EXPECT_LINES-1];
  logic [31:0] phase_mem [0:PHASE_LINES-1];
  logic [31:0] counts_mem [0:4];
  logic [63:0] decide_mem [0:MAX_SWEEPS];
  logic [31:0] pulse_mem [0:MAX_PULSES];
  int          stream_length;

  // sweeps from expect.hex
  int   sweep_count;
  int   sweep_outcome [0:MAX_SWEEPS-1];
  int   sweep_number [0:MAX_SWEEPS-1];
  int   sweep_last [0:MAX_SWEEPS-1];
  logic sweep_resolved [0:MAX_SWEEPS-1];
  int   sweep_swap_cycles [0:MAX_SWEEPS-1];

  // stream progress: clk_core cycle count at each sample's clk_smp edge
  int   sample_cycle [0:MAX_SAMPLES-1];
  int   samples_presented = 0;
  logic stream_done = 1'b0;
  logic stream_active = 1'b0;
  real  stream_start_ns = 0.0;

  // failure report
  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: too many failures, run stopped");
      $finish;
    end
  endtask

  // pseudo-random numbers for idle bus and stream values
  logic [31:0] noise_state = 32'h1234_5678;

  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // clocks

  initial begin
    clk_smp = 1'b0;
    wait (clocks_on === 1'b1);
    #(0.7);
    forever #(smp_period / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    clk_core = 1'b0;
    wait (clocks_on === 1'b1);
    #(2.9);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  // In the test-mode run the bus master follows tck, which clocks hclk flops in test modes.
  logic hclk_on_tck = 1'b0;

  initial begin
    hclk = 1'b0;
    wait (clocks_on === 1'b1);
    wait (hclk_on_tck === 1'b0);
    #(4.3);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(tck)
    if (hclk_on_tck)
      hclk = tck;

  // Hold the hclk pin low in the test modes, where the hclk flops must run on
  // tck alone.
  assign hclk_pin = hclk_on_tck ? 1'b0 : hclk;

  // Run the test clock in the AHB scenario, to show that it leaves functional
  // mode alone, and in the test-mode run, where it stops low around each
  // scan_en edge.
  logic tck_hold = 1'b0;
  logic tck_stopped = 1'b1;

  initial begin
    tck = 1'b0;
    wait (clocks_on === 1'b1);
    if (test_name == "ahb") begin
      #(7.9);
      forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end else if (test_name == "test_mode") begin
      #(7.9);
      forever begin
        if (tck_hold) begin
          tck_stopped = 1'b1;
          wait (tck_hold === 1'b0);
        end
        tck_stopped = 1'b0;
        #(TCK_PERIOD / 2.0) tck = 1'b1;
        #(TCK_PERIOD / 2.0) tck = 1'b0;
      end
    end
  end

  // scan_out stays low outside shift
  always @(posedge clk_smp or posedge tck)
    if (clocks_on && scan_en === 1'b0 && scan_out !== 8'h00)
      fail($sformatf("scan_out 0x%02h with scan_en 0", scan_out));

  // clk_smp register shadow

  logic [31:0] smp_shadow [0:127];

  // CTRL.irq_mask is held in hclk, apart from the shadow
  logic        irq_mask_value = 1'b0;

  function automatic logic is_smp_config(input logic [15:0] address);
    return address[1:0] == 2'b00
        && ((address >= ADDR_CTRL && address <= ADDR_COEF_SHIFT)
            || (address >= ADDR_D && address <= ADDR_D_LAST));
  endfunction

  function automatic logic [31:0] smp_mask(input logic [15:0] address);
    case (address)
      ADDR_CTRL:         return 32'h0000_0001;
      ADDR_WINDOW_START: return 32'h0000_07FF;
      ADDR_SWEEP_LAST:   return 32'h0000_07FF;
      ADDR_DC_SHIFT:     return 32'h0000_000F;
      ADDR_AMP_FLOOR:    return 32'h0000_0FFF;
      ADDR_SLIP_LIMIT:   return 32'h0000_00FF;
      ADDR_SLIP_STEP:    return 32'h0000_7FFF;
      ADDR_RESID_LIMIT:  return 32'h0000_FFFF;
      ADDR_COEF_SHIFT:   return 32'h3FFF_FFFF;
      default:           return is_smp_config(address) ? 32'h0003_FFFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] smp_reset_value(input logic [15:0] address);
    case (address)
      ADDR_WINDOW_START: return 32'd388;
      ADDR_SWEEP_LAST:   return 32'd1799;
      ADDR_DC_SHIFT:     return 32'd8;
      ADDR_AMP_FLOOR:    return 32'd64;
      ADDR_SLIP_STEP:    return 32'h6000;
      ADDR_RESID_LIMIT:  return 32'h0100;
      default:           return 32'h0;
    endcase
  endfunction

  // fit settings that each sweep took over at its marker
  logic [29:0] sweep_coef_shift [0:MAX_SWEEPS-1];
  logic [17:0] sweep_matrix [0:MAX_SWEEPS-1][0:41];
  logic        sweep_config_known [0:MAX_SWEEPS-1];
  int          window_end_line [0:MAX_SWEEPS-1];
  int          sweep_marker_line [0:MAX_SWEEPS-1];
  int          sweep_own_last [0:MAX_SWEEPS-1];
  int          markers_seen = 0;
  real         marker_ns = -1.0e9;
  real         config_ns = -1.0e9;

  task automatic reset_shadow();
    for (int i = 0; i < 128; i++)
      smp_shadow[i] = smp_reset_value(16'(i * 4));
    config_ns = $realtime;
  endtask

  // a write near a marker may or may not reach that sweep
  task automatic snapshot_config(input int line);
    int sweep;
    sweep = markers_seen;
    markers_seen++;
    marker_ns = $realtime;
    if (sweep < MAX_SWEEPS) begin
      window_end_line[sweep] = line + int'(smp_shadow[ADDR_WINDOW_START[8:2]][10:0]) + 1023;
      sweep_marker_line[sweep] = line;
      sweep_own_last[sweep] = int'(smp_shadow[ADDR_SWEEP_LAST[8:2]][10:0]);
      sweep_coef_shift[sweep] = smp_shadow[ADDR_COEF_SHIFT[8:2]][29:0];
      for (int i = 0; i < 42; i++)
        sweep_matrix[sweep][i] = smp_shadow[ADDR_D[8:2] + i][17:0];
      sweep_config_known[sweep] = $realtime - config_ns > 500.0;
    end
  endtask

  // AHB-Lite master

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [3:0]  other_waits;
    logic [63:0] after_ps;
    logic [31:0] id;
  } ahb_command_t;

  ahb_command_t ahb_queue [$];
  int           ahb_next_id;

  // results by id modulo 4096
  int          result_id [0:4095];
  logic [1:0]  result_resp [0:4095];
  logic [31:0] result_data [0:4095];
  int          result_waits [0:4095];
  int          accept_id [0:4095];
  real         accept_time [0:4095];
  real         result_time [0:4095];

  // bus state
  ahb_command_t address_phase;
  logic         address_busy;
  ahb_command_t data_phase;
  logic         data_busy;
  int           data_waits;
  logic         other_phase;
  logic         other_ready;
  int           other_left;
  logic         take_next;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  function automatic int ahb_push_command(input ahb_command_t command);
    command.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(command);
    return command.id;
  endfunction

  function automatic int ahb_push(input logic sel, input logic [1:0] trans, input logic write,
                                  input logic [2:0] size, input logic [15:0] addr,
                                  input logic [31:0] wdata);
    ahb_command_t command;
    command.sel = sel;
    command.trans = trans;
    command.write = write;
    command.size = size;
    command.burst = 3'b000;
    command.addr = addr;
    command.wdata = wdata;
    command.other_waits = 4'd0;
    command.after_ps = 64'd0;
    command.id = 32'd0;
    return ahb_push_command(command);
  endfunction

  // read whose address phase is sampled at the first hclk edge after a given time
  function automatic int ahb_push_read_after(input logic [15:0] addr, input real after_ns);
    ahb_command_t command;
    command.sel = 1'b1;
    command.trans = 2'b10;
    command.write = 1'b0;
    command.size = 3'd2;
    command.burst = 3'b000;
    command.addr = addr;
    command.wdata = 32'h0;
    command.other_waits = 4'd0;
    command.after_ps = longint'(after_ns * 1000.0);
    command.id = 32'd0;
    return ahb_push_command(command);
  endfunction

  function automatic int ahb_push_write_after(input logic [15:0] addr, input logic [31:0] data,
                                              input real after_ns);
    int id;
    id = ahb_push_read_after(addr, after_ns);
    ahb_queue[ahb_queue.size() - 1].write = 1'b1;
    ahb_queue[ahb_queue.size() - 1].wdata = data;
    return id;
  endfunction

  function automatic int ahb_push_read(input logic [15:0] addr);
    return ahb_push(1'b1, 2'b10, 1'b0, 3'd2, addr, 32'h0);
  endfunction

  function automatic int ahb_push_write(input logic [15:0] addr, input logic [31:0] data);
    return ahb_push(1'b1, 2'b10, 1'b1, 3'd2, addr, data);
  endfunction

  function automatic void ahb_finish(input int id, input logic [1:0] resp, input logic [31:0] data,
                                     input int waits);
    result_resp[id % 4096] = resp;
    result_data[id % 4096] = data;
    result_waits[id % 4096] = waits;
    result_time[id % 4096] = $realtime;
    result_id[id % 4096] = id;
  endfunction

  function automatic logic [31:0] ctrl_value();
    return {30'h0, irq_mask_value, smp_shadow[ADDR_CTRL[8:2]][0]};
  endfunction

  function automatic void shadow_update(input logic [15:0] addr, input logic [31:0] data);
    if (addr == ADDR_CTRL)
      irq_mask_value = data[1];
    if (is_smp_config(addr)) begin
      smp_shadow[addr[8:2]] = data & smp_mask(addr);
      config_ns = $realtime;
      if (markers_seen > 0 && markers_seen <= MAX_SWEEPS && $realtime - marker_ns < 2000.0)
        sweep_config_known[markers_seen - 1] = 1'b0;
    end
  endfunction

  // Count the transfers completed over each register crossing since either
  // end was last reset. An odd count leaves the crossing's request toggle at 1.
  int smp_transfers = 0;
  int core_transfers = 0;

  function automatic void count_crossing(input logic [15:0] addr);
    if (addr >= ADDR_CTRL && addr <= ADDR_D_LAST)
      smp_transfers++;
    else if ((addr >= ADDR_CORE_STATUS && addr <= ADDR_LAST_RESID) || addr >= ADDR_PHASE_A)
      core_transfers++;
  endfunction

  always @(negedge smp_rst_n or negedge ahb_hresetn)
    smp_transfers = 0;

  always @(negedge core_rst_n or negedge ahb_hresetn)
    core_transfers = 0;

  // advance the bus at every hclk edge
  initial begin
    address_busy = 1'b0;
    data_busy = 1'b0;
    data_waits = 0;
    other_phase = 1'b0;
    other_ready = 1'b1;
    other_left = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'h0;
    wait (clocks_on === 1'b1);
    forever begin
      if (background_paused)
        wait (background_paused === 1'b0);
      @(posedge hclk);
      take_next = 1'b0;
      if (ahb_hresetn !== 1'b1) begin
        if (data_busy)
          ahb_finish(data_phase.id, RESP_LOST, 32'h0, data_waits);
        if (address_busy)
          ahb_finish(address_phase.id, RESP_LOST, 32'h0, 0);
        data_busy = 1'b0;
        address_busy = 1'b0;
        other_phase = 1'b0;
        take_next = 1'b1;
      end else if (ahb_hready === 1'b1) begin
        if (data_busy) begin
          if (data_phase.sel && ahb_hresp === 1'b1)
            ahb_finish(data_phase.id, RESP_ERROR, ahb_hrdata, data_waits);
          else if (data_phase.sel) begin
            ahb_finish(data_phase.id, RESP_OKAY, ahb_hrdata, data_waits);
            count_crossing(data_phase.addr);
          end else
            ahb_finish(data_phase.id, RESP_OKAY, 32'h0, data_waits);
        end
        data_busy = address_busy;
        data_phase = address_phase;
        data_waits = 0;
        address_busy = 1'b0;
        if (data_busy) begin
          accept_id[data_phase.id % 4096] = data_phase.id;
          accept_time[data_phase.id % 4096] = $realtime;
          other_left = data_phase.other_waits;
        end
        take_next = 1'b1;
      end else begin
        if (data_busy)
          data_waits++;
        if (other_left > 0)
          other_left--;
        if (data_waits > 400) begin
          $display("BENCH FAIL: AHB transfer to 0x%04h hangs", data_phase.addr);
          $finish;
        end
      end

      #(DRIVE_DELAY);
      if (take_next) begin
        if (ahb_hresetn === 1'b1 && ahb_queue.size() > 0
            && ahb_queue[0].after_ps < longint'(($realtime + HCLK_PERIOD - DRIVE_DELAY) * 1000.0)) begin
          address_phase = ahb_queue.pop_front();
          ahb_hsel = address_phase.sel;
          ahb_haddr = address_phase.addr;
          ahb_htrans = address_phase.trans;
          ahb_hwrite = address_phase.write;
          ahb_hsize = address_phase.size;
          ahb_hburst = address_phase.burst;
          address_busy = address_phase.trans[1];
          if (!address_busy)
            ahb_finish(address_phase.id, RESP_OKAY, 32'h0, 0);
        end else begin
          ahb_hsel = 1'b0;
          ahb_haddr = 16'(noise());
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'(noise());
          ahb_hsize = 3'd2;
          ahb_hburst = 3'd0;
        end
        if (data_busy && data_phase.write)
          ahb_hwdata = data_phase.wdata;
        else
          ahb_hwdata = noise();
        other_phase = data_busy && !data_phase.sel;
      end
      other_ready = other_left == 0;
    end
  end

  // wait for a transfer and return its response
  task automatic ahb_wait(input int id, output logic [1:0] resp, output logic [31:0] data,
                          output int waits);
    while (result_id[id % 4096] != id)
      @(posedge hclk);
    resp = result_resp[id % 4096];
    data = result_data[id % 4096];
    waits = result_waits[id % 4096];
  endtask

  // wait until a transfer has left its address phase
  task automatic ahb_wait_accepted(input int id);
    while (accept_id[id % 4096] != id && result_id[id % 4096] != id)
      @(posedge hclk);
  endtask

  task automatic ahb_read_resp(input logic [15:0] addr, output logic [31:0] data,
                               output logic [1:0] resp, output int waits);
    int id;
    id = ahb_push_read(addr);
    ahb_wait(id, resp, data, waits);
  endtask

  task automatic ahb_write_resp(input logic [15:0] addr, input logic [31:0] data,
                                output logic [1:0] resp, output int waits);
    int id;
    logic [31:0] unused;
    id = ahb_push_write(addr, data);
    ahb_wait(id, resp, unused, waits);
    if (resp == RESP_OKAY)
      shadow_update(addr, data);
  endtask

  // read that must end with OKAY
  task automatic rd(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    int waits;
    ahb_read_resp(addr, data, resp, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("read of 0x%04h ended with response %0d", addr, resp));
  endtask

  // write that must end with OKAY
  task automatic wr(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    int waits;
    ahb_write_resp(addr, data, resp, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("write of 0x%04h ended with response %0d", addr, resp));
  endtask

  task automatic rd_check(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    rd(addr, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic expect_error(input logic write, input logic [2:0] size, input logic [15:0] addr,
                              input string what);
    int id;
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    id = ahb_push(1'b1, 2'b10, write, size, addr, noise());
    ahb_wait(id, resp, data, waits);
    if (resp != RESP_ERROR)
      fail($sformatf("%s: %s of 0x%04h size %0d ended with response %0d, expected ERROR",
                     what, write ? "write" : "read", addr, size, resp));
    else if (waits != 1)
      fail($sformatf("%s: ERROR response with %0d wait states, expected 1", what, waits));
  endtask

  // ERROR for a write of given data
  task automatic expect_write_error(input logic [2:0] size, input logic [15:0] addr, input logic [31:0] data,
                                    input string what);
    int id;
    logic [1:0] resp;
    logic [31:0] unused;
    int waits;
    id = ahb_push(1'b1, 2'b10, 1'b1, size, addr, data);
    ahb_wait(id, resp, unused, waits);
    if (resp != RESP_ERROR || waits != 1)
      fail($sformatf("%s: write of 0x%08h to 0x%04h size %0d ended with response %0d after %0d wait states, expected ERROR after 1",
                     what, data, addr, size, resp, waits));
  endtask

  // hclk edge trace

  // Record ahb_irq and ahb_hreadyout half a cycle after every hclk edge, so
  // that interrupt timing can be checked to the edge. Entry n belongs to the
  // n-th rising edge.
  localparam int TRACE_EDGES = 1024;
  real  trace_ns [0:TRACE_EDGES-1];
  logic trace_irq [0:TRACE_EDGES-1];
  logic trace_ready [0:TRACE_EDGES-1];
  int   trace_count = 0;
  real  hclk_rise_ns = 0.0;

  always @(posedge hclk)
    hclk_rise_ns = $realtime;

  always @(negedge hclk) begin
    trace_ns[trace_count % TRACE_EDGES] = hclk_rise_ns;
    trace_irq[trace_count % TRACE_EDGES] = ahb_irq;
    trace_ready[trace_count % TRACE_EDGES] = ahb_hreadyout;
    trace_count++;
  end

  // trace entry of the hclk edge at a given time, or -1
  function automatic int trace_entry(input real edge_ns);
    for (int n = trace_count - 1; n >= 0 && n >= trace_count - TRACE_EDGES; n--)
      if (trace_ns[n % TRACE_EDGES] > edge_ns - 0.5 && trace_ns[n % TRACE_EDGES] < edge_ns + 0.5)
        return n;
    return -1;
  endfunction

  // trace entry of the edge that sampled a transfer's address phase
  function automatic int accept_entry(input int id);
    if (accept_id[id % 4096] != id)
      return -1;
    return trace_entry(accept_time[id % 4096]);
  endfunction

  // ahb_irq after a traced edge, once the trace has reached it
  task automatic irq_at(input int entry, output logic value);
    while (trace_count <= entry)
      @(posedge hclk);
    if (entry < 0 || entry < trace_count - TRACE_EDGES)
      value = 1'bx;
    else
      value = trace_irq[entry % TRACE_EDGES];
  endtask

  // ahb_irq must change from one value to another at a given edge
  task automatic expect_irq_step(input int entry, input logic old_value, input logic new_value, input string what);
    logic first;
    logic second;
    if (entry < 1) begin
      fail($sformatf("bench: %s: no traced edge for the interrupt check", what));
      return;
    end
    irq_at(entry - 1, first);
    irq_at(entry, second);
    if (first !== old_value || second !== new_value)
      fail($sformatf("%s: ahb_irq %b then %b after two hclk edges, expected %b then %b", what, first, second,
                     old_value, new_value));
  endtask

  // ahb_irq must hold a value over a number of edges from a given one
  task automatic expect_irq_held(input int entry, input int edges, input logic value, input string what);
    logic seen;
    if (entry < 0) begin
      fail($sformatf("bench: %s: no traced edge for the interrupt check", what));
      return;
    end
    for (int n = entry; n < entry + edges; n++) begin
      irq_at(n, seen);
      if (seen !== value) begin
        fail($sformatf("%s: ahb_irq %b %0d hclk edges after the first checked edge, expected %b held",
                       what, seen, n - entry, value));
        return;
      end
    end
  endtask

  // the edge after which ahb_hreadyout is high again, for a transfer with wait states
  function automatic int ready_entry(input int id);
    int first;
    first = accept_entry(id);
    if (first < 0)
      return -1;
    for (int n = first + 1; n < trace_count; n++)
      if (trace_ready[n % TRACE_EDGES] === 1'b1)
        return n;
    return -1;
  endfunction

  // write one hclk register, check zero wait states and return the address edge
  task automatic hclk_write(input logic [15:0] addr, input logic [31:0] data, input string what,
                            output int entry);
    int id;
    logic [1:0] resp;
    logic [31:0] unused;
    int waits;
    id = ahb_push_write(addr, data);
    ahb_wait(id, resp, unused, waits);
    entry = accept_entry(id);
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("%s: write of 0x%08h to 0x%04h ended with response %0d after %0d wait states, expected OKAY with none",
                     what, data, addr, resp, waits));
  endtask

  // write CTRL, check OKAY and return the edge at which ahb_hreadyout rose
  task automatic ctrl_write(input logic [31:0] data, input string what, output int entry);
    int id;
    logic [1:0] resp;
    logic [31:0] unused;
    int waits;
    id = ahb_push_write(ADDR_CTRL, data);
    ahb_wait(id, resp, unused, waits);
    entry = ready_entry(id);
    if (resp != RESP_OKAY || waits == 0)
      fail($sformatf("%s: CTRL write of 0x%08h ended with response %0d after %0d wait states", what, data, resp,
                     waits));
    else
      shadow_update(ADDR_CTRL, data);
  endtask

  // Alternate IRQ_SET and a clear of the same IRQ_STATUS bit in consecutive
  // cycles, starting with the set at the first hclk edge after a given time.
  // Each write takes no wait state and lands at the end of the cycle after
  // its data phase. With the bit enabled alone and no mask, ahb_irq reads 1,
  // 0, 1, 0 from the third edge after the first address phase on; else 0.
  task automatic irq_set_burst(input int bit_index, input int writes, input real after_ns, input logic shown,
                               input string what, output int first_entry);
    int ids [0:31];
    logic [1:0] resp;
    logic [31:0] unused;
    int waits;
    logic seen;
    string names [0:1];
    names[0] = "IRQ_SET";
    names[1] = "IRQ_STATUS";
    ids[0] = ahb_push_write_after(ADDR_IRQ_SET, 32'h1 << bit_index, after_ns);
    for (int i = 1; i < writes; i++)
      ids[i] = ahb_push_write(i % 2 == 0 ? ADDR_IRQ_SET : ADDR_IRQ_STATUS, 32'h1 << bit_index);
    for (int i = 0; i < writes; i++) begin
      ahb_wait(ids[i], resp, unused, waits);
      if (resp != RESP_OKAY || waits != 0)
        fail($sformatf("%s: %s write %0d of bit %0d ended with response %0d after %0d wait states",
                       what, names[i % 2], i, bit_index, resp, waits));
    end

    // check that the writes went back to back, then follow the interrupt
    first_entry = accept_entry(ids[0]);
    for (int i = 1; i < writes; i++)
      if (accept_entry(ids[i]) != first_entry + i) begin
        fail($sformatf("bench: %s: write %0d of the burst not in its own cycle", what, i));
        return;
      end
    irq_at(first_entry + 2, seen);
    if (seen !== 1'b0)
      fail($sformatf("%s: ahb_irq %b before the first IRQ_SET write landed", what, seen));
    for (int i = 0; i < writes; i++) begin
      irq_at(first_entry + 3 + i, seen);
      if (seen !== (shown && i % 2 == 0)) begin
        fail($sformatf("%s: ahb_irq %b one edge after write %0d (%s of bit %0d) landed", what, seen, i,
                       names[i % 2], bit_index));
        return;
      end
    end
  endtask

  // write a list of {address, data} lines up to the sentinel
  task automatic apply_config(input int which);
    logic [63:0] line;
    int count;
    count = 0;
    for (int i = 0; i < CONFIG_LINES; i++) begin
      line = which == 2 ? config2_mem[i] : config_mem[i];
      if (line === 64'hFFFF_FFFF_FFFF_FFFF || $isunknown(line))
        break;
      wr(line[47:32], line[31:0]);
      count++;
    end
    $display("[%0.1f ns] configuration %0d: %0d register writes", $realtime, which, count);
  endtask

  // interrupt bookkeeping

  logic [2:0] irq_enable_value;
  logic       irq_cleared;
  int         swaps_since_ahb_reset;
  int         swaps_at_clear;
  logic       irq_step_request;
  logic       ahb_reset_active;

  // IRQ_STATUS bit 2 is set exactly while COUNT_OVERRUN is above overrun_base,
  // the count at which the bench last saw the bit cleared.
  int         overrun_base = 0;
  logic       overrun_base_known = 1'b1;
  int         ahb_resets = 0;
  logic       overrun_checks_on = 1'b0;
  logic       overrun_check_busy = 1'b0;

  always @(negedge ahb_hresetn) begin
    ahb_resets++;
    overrun_base = 0;
    overrun_base_known = 1'b1;
    irq_mask_value = 1'b0;
  end

  // clear the accepted-sweep interrupt once after the first swap
  initial begin
    logic [31:0] status;
    logic [1:0] resp;
    int waits;
    int timeout;
    irq_step_request = 1'b0;
    wait (clocks_on === 1'b1);
    forever begin
      if (background_paused)
        wait (background_paused === 1'b0);
      @(posedge hclk);
      if (irq_step_request && !ahb_reset_active) begin
        irq_step_request = 1'b0;
        timeout = 0;
        while (ahb_irq !== 1'b1 && timeout < 100) begin
          @(posedge hclk);
          timeout++;
        end
        if (ahb_irq !== 1'b1)
          fail("ahb_irq not set within 100 hclk cycles of an accepted sweep's swap");

        // the accepted-sweep bit may follow a rejected-sweep bit that is already set
        status = 32'h0;
        resp = RESP_OKAY;
        for (int i = 0; i < 40 && resp == RESP_OKAY && status[0] !== 1'b1; i++)
          ahb_read_resp(ADDR_IRQ_STATUS, status, resp, waits);
        if (resp == RESP_OKAY && status[0] !== 1'b1)
          fail($sformatf("IRQ_STATUS 0x%08h after an accepted sweep", status));
        ahb_write_resp(ADDR_IRQ_STATUS, 32'h1, resp, waits);
        if (resp == RESP_OKAY) begin
          swaps_at_clear = swaps_since_ahb_reset;
          irq_cleared = 1'b1;
          ahb_read_resp(ADDR_IRQ_STATUS, status, resp, waits);
          if (resp == RESP_OKAY && status[0] !== 1'b0)
            fail($sformatf("IRQ_STATUS bit 0 not cleared by writing one: 0x%08h", status));
          @(posedge hclk);
          @(posedge hclk);
          if (resp == RESP_OKAY && ahb_irq !== |(status[2:0] & irq_enable_value))
            fail($sformatf("ahb_irq %b with IRQ_STATUS 0x%08h and IRQ_ENABLE %b", ahb_irq, status,
                           irq_enable_value));
          $display("[%0.1f ns] interrupt of the first accepted sweep seen and cleared", $realtime);
        end
      end
    end
  end

  // swaps and checked residual passes
  event swap_event;
  int   last_resid_checks = 0;

  // In the workload run, write one to IRQ_STATUS bit 0 at a moving offset
  // around the accepted-sweep event of each swap after the first, whose
  // latency the first swap gives. The event must never be lost: the bit is
  // still set afterwards, or ahb_irq was seen high before the write cleared it.
  int race_trials = 0;

  initial begin
    int latency;
    int offset;
    int edges;
    logic seen;
    int id;
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    latency = -1;
    wait (clocks_on === 1'b1);
    forever begin
      @(swap_event);
      if (test_name == "workload" && !ahb_reset_active) begin
        if (latency < 0) begin
          edges = 0;
          while (ahb_irq !== 1'b1 && edges < 100) begin
            @(posedge hclk);
            edges++;
          end
          latency = edges;
          $display("[%0.1f ns] ahb_irq rose %0d hclk edges after the swap", $realtime, latency);
        end else begin
          offset = latency - 5 + race_trials % 6 - 2;
          seen = 1'b0;
          fork
            begin
              repeat (40) begin
                @(posedge hclk);
                if (ahb_irq === 1'b1)
                  seen = 1'b1;
              end
            end
            begin
              repeat (offset) @(posedge hclk);
              #(DRIVE_DELAY + 0.5);
              id = ahb_push_write(ADDR_IRQ_STATUS, 32'h1);
              ahb_wait(id, resp, data, waits);
            end
          join
          ahb_read_resp(ADDR_IRQ_STATUS, data, resp, waits);
          if (resp == RESP_OKAY && data[0] !== 1'b1 && !seen)
            fail($sformatf("accepted-sweep event lost to an IRQ_STATUS write %0d hclk cycles after the swap",
                           offset + 2));
          $display("[%0.1f ns] IRQ_STATUS bit 0 cleared %0d hclk cycles after the swap: %b afterwards, ahb_irq %0s",
                   $realtime, offset + 2, data[0], seen ? "seen high" : "low");
          wr(ADDR_IRQ_STATUS, 32'h1);
          race_trials++;
        end
      end
    end
  end

  // map port: reads, swap timing and map contents

  int          core_cycle;
  int          core_release;
  logic        core_was_reset;
  logic        track_bank;
  logic        track_ready;
  int          active_sweep;
  int          bank_sweep [0:1];
  logic        entry_read [0:1023];
  int          entries_read;
  int          swaps_seen;
  int          last_swap_cycle;
  int          worst_swap;
  int          best_swap;
  real         last_swap_ns;
  real         first_swap_ns;
  logic        first_swap_checked;

  // request history by clk_core cycle modulo 8
  logic        request_en [0:7];
  logic [9:0]  request_addr [0:7];
  int          request_kind [0:7];
  int          request_sweep [0:7];

  // reader state
  logic        full_read;
  int          full_read_count;
  logic [9:0]  next_addr;
  logic        near_swap;
  int          probe_sweep;
  logic [9:0]  probe_addr;

  function automatic logic [15:0] expected_entry(input int sweep, input logic [9:0] addr);
    logic [31:0] word;
    word = expect_mem[514 * sweep + 2 + addr[9:1]];
    return addr[0] ? word[31:16] : word[15:0];
  endfunction

  task automatic core_edge();
    int slot;
    int old_slot;
    int kind;
    int age;
    int candidate;
    logic [15:0] expected;

    core_cycle++;
    slot = core_cycle % 8;
    old_slot = (core_cycle + 5) % 8;

    // count edges since the core reset was released
    if (core_rst_n !== 1'b1) begin
      if (!core_was_reset && map_checks_on) begin
        $display("[%0.1f ns] core reset seen by the map port", $realtime);
        bank_sweep[!track_bank] = -1;
        track_bank = 1'b0;
        track_ready = 1'b0;
        active_sweep = bank_sweep[0];
        full_read = 1'b0;
        entries_read = 0;
      end
      core_was_reset = 1'b1;
      core_release = 0;
    end else begin
      core_was_reset = 1'b0;
      if (core_release < 100000)
        core_release++;
    end

    if (map_checks_on) begin
      // check the response to the request of three cycles ago
      kind = request_en[old_slot] ? request_kind[old_slot] : 0;
      if (core_rst_n !== 1'b1 || core_release <= 8)
        kind = 0;
      if (kind == 2 && map_rd_valid !== 1'b1)
        fail($sformatf("map read of entry %0d got no map_rd_valid three cycles later",
                       request_addr[old_slot]));
      if (kind == 0 && map_rd_valid === 1'b1)
        fail("map_rd_valid for a request that must be ignored");
      if (map_rd_valid === 1'b1 && kind != 0 && request_sweep[old_slot] >= 0) begin
        expected = expected_entry(request_sweep[old_slot], request_addr[old_slot]);
        if (map_rd_data !== expected)
          fail($sformatf("map entry %0d of sweep %0d reads 0x%04h, expected 0x%04h",
                         request_addr[old_slot], request_sweep[old_slot], map_rd_data, expected));
        if (request_sweep[old_slot] == active_sweep && !entry_read[request_addr[old_slot]]) begin
          entry_read[request_addr[old_slot]] = 1'b1;
          entries_read++;
        end
      end

      // swap
      if (core_rst_n === 1'b1 && map_swap === 1'b1) begin
        if (map_bank !== !track_bank)
          fail($sformatf("map_bank %b after a swap from bank %b", map_bank, track_bank));
        if (map_ready !== 1'b1)
          fail("map_ready not 1 with map_swap");
        if (active_sweep >= 0 && track_ready && entries_read < 1024)
          fail($sformatf("map of sweep %0d was read at only %0d entries before the next swap",
                         active_sweep, entries_read));
        if (!request_en[(core_cycle + 7) % 8])
          fail("bench: no map read in the cycle before map_swap");

        candidate = -1;
        for (int s = 0; s < sweep_count; s++)
          if (candidate < 0 && !sweep_resolved[s] && sweep_outcome[s] == OUTCOME_ACCEPT
              && sweep_last[s] < samples_presented)
            candidate = s;
        if (candidate < 0) begin
          fail("map_swap with no accepted sweep pending");
          active_sweep = -1;
        end else begin
          age = core_cycle - 1 - sample_cycle[sweep_last[candidate]];
          sweep_swap_cycles[candidate] = age;
          sweep_resolved[candidate] = 1'b1;
          if (age < SWAP_MIN || age > SWAP_MAX)
            fail($sformatf("swap of sweep %0d came %0d clk_core cycles after its last sample",
                           candidate, age));
          if (age > worst_swap)
            worst_swap = age;
          if (age < best_swap)
            best_swap = age;
          $display("[%0.1f ns] sweep %0d (number %0d): map_swap %0d cycles after its last sample, bank %b",
                   $realtime, candidate, sweep_number[candidate], age, map_bank);
          active_sweep = candidate;
        end
        // with no rejected sweep in the case, nothing may set the interrupt before the first swap
        if (!first_swap_checked) begin
          first_swap_checked = 1'b1;
          candidate = 0;
          for (int s = 0; s < sweep_count; s++)
            if (sweep_outcome[s] != OUTCOME_ACCEPT && sweep_outcome[s] != OUTCOME_NONE)
              candidate = 1;
          if (candidate == 0 && ahb_irq !== 1'b0)
            fail("ahb_irq set before the first sweep outcome");
        end
        track_bank = !track_bank;
        track_ready = 1'b1;
        bank_sweep[track_bank] = active_sweep;
        for (int i = 0; i < 1024; i++)
          entry_read[i] = 1'b0;
        entries_read = 0;
        swaps_seen++;
        if (!ahb_reset_active)
          swaps_since_ahb_reset++;
        last_swap_cycle = core_cycle;
        last_swap_ns = $realtime;
        if (swaps_seen == 1)
          first_swap_ns = $realtime;
        if (!irq_cleared && !ahb_reset_active)
          irq_step_request = 1'b1;
        if (active_sweep >= 0) begin
          fork
            automatic int which = active_sweep;
            check_last_resid(which);
          join_none
          fork
            automatic int which = active_sweep;
            check_overrun_bit(which);
          join_none
        end
        -> swap_event;
      end else if (core_rst_n === 1'b1) begin
        if (map_bank !== track_bank)
          fail($sformatf("map_bank %b, expected %b", map_bank, track_bank));
        if (map_ready !== track_ready)
          fail($sformatf("map_ready %b, expected %b", map_ready, track_ready));
      end

      // resolve sweeps whose swap time has passed
      for (int s = 0; s < sweep_count; s++) begin
        if (!sweep_resolved[s] && sweep_last[s] < samples_presented) begin
          age = core_cycle - sample_cycle[sweep_last[s]];
          if (age > SWAP_MAX + 1) begin
            sweep_resolved[s] = 1'b1;
            if (sweep_outcome[s] == OUTCOME_ACCEPT)
              fail($sformatf("no map_swap for accepted sweep %0d", s));
            else begin
              if (sweep_outcome[s] != OUTCOME_NONE && sweep_outcome[s] != OUTCOME_ABORT)
                bank_sweep[!track_bank] = -1;
              $display("[%0.1f ns] sweep %0d (number %0d): no swap, outcome %0d as expected",
                       $realtime, s, sweep_number[s], sweep_outcome[s]);
              fork
                automatic int which = s;
                check_overrun_bit(which);
              join_none
              if (sweep_outcome[s] == OUTCOME_RESID) begin
                fork
                  automatic int which = s;
                  check_last_resid(which);
                join_none
              end
            end
          end
        end
      end
    end

    // record the request sampled at this edge
    if (core_rst_n !== 1'b1 || core_release <= 8)
      kind = 0;
    else if (core_release <= 13)
      kind = 1;
    else
      kind = 2;
    request_en[slot] = map_rd_en === 1'b1;
    request_addr[slot] = map_rd_addr;
    request_kind[slot] = kind;
    request_sweep[slot] = active_sweep;
    if (map_checks_on && core_rst_n === 1'b1 && map_swap === 1'b1 && !request_en[slot])
      fail("bench: no map read in the swap cycle");

    // read one entry that differs between the old and the new map near an expected swap
    near_swap = 1'b0;
    for (int s = 0; s < sweep_count; s++)
      if (!sweep_resolved[s] && sweep_outcome[s] == OUTCOME_ACCEPT && sweep_last[s] < samples_presented
          && core_cycle - sample_cycle[sweep_last[s]] >= SWAP_MIN - 40) begin
        near_swap = 1'b1;
        if (probe_sweep != s) begin
          probe_sweep = s;
          probe_addr = 10'd512;
          for (int i = 1023; i >= 0; i--)
            if (active_sweep >= 0 && expected_entry(s, 10'(512 + i)) !== expected_entry(active_sweep, 10'(512 + i)))
              probe_addr = 10'(512 + i);
        end
      end
  endtask

  initial begin
    core_cycle = 0;
    core_release = 0;
    core_was_reset = 1'b1;
    track_bank = 1'b0;
    track_ready = 1'b0;
    active_sweep = -1;
    bank_sweep[0] = -1;
    bank_sweep[1] = -1;
    entries_read = 0;
    swaps_seen = 0;
    last_swap_cycle = 0;
    last_swap_ns = 0.0;
    worst_swap = 0;
    best_swap = 1000000;
    first_swap_checked = 1'b0;
    full_read = 1'b0;
    full_read_count = 0;
    next_addr = 10'd0;
    near_swap = 1'b0;
    probe_sweep = -1;
    probe_addr = 10'd512;
    map_rd_en = 1'b0;
    map_rd_addr = 10'd0;
    for (int i = 0; i < 8; i++) begin
      request_en[i] = 1'b0;
      request_addr[i] = 10'd0;
      request_kind[i] = 0;
      request_sweep[i] = -1;
    end
    for (int i = 0; i < 1024; i++)
      entry_read[i] = 1'b0;
    wait (clocks_on === 1'b1);
    forever begin
      if (background_paused) begin
        map_rd_en = 1'b0;
        wait (background_paused === 1'b0);
      end
      @(posedge clk_core);
      core_edge();
      #(DRIVE_DELAY);
      if (test_mode === 1'b1)
        continue;

      // start a full read of the new map in the swap cycle
      if (map_swap === 1'b1 && core_rst_n === 1'b1) begin
        full_read = 1'b1;
        full_read_count = 0;
        next_addr = probe_addr;
      end
      if (near_swap && !full_read) begin
        map_rd_en = 1'b1;
        map_rd_addr = probe_addr;
      end else if (full_read || core_release < 40 || (noise() & 7) != 0) begin
        map_rd_en = 1'b1;
        map_rd_addr = next_addr;
        next_addr = next_addr + 1;
        if (full_read) begin
          full_read_count++;
          if (full_read_count == 1024)
            full_read = 1'b0;
        end
      end else begin
        map_rd_en = 1'b0;
        map_rd_addr = 10'(noise());
      end
    end
  end

  // ADC stream and its actions

  int   action_queue [$];
  logic action_busy;
  real  core_reset_ns;
  int   core_probe_id;

  task automatic stream_idle();
    adc_valid = 1'b0;
    adc_marker = 1'(noise());
    adc_data = 12'(noise());
  endtask

  // check an access that was waiting on a domain when its reset asserted
  task automatic check_probe(input int id, input real reset_ns, input string what);
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    ahb_wait(id, resp, data, waits);
    if (result_time[id % 4096] < reset_ns) begin
      if (resp != RESP_OKAY)
        fail($sformatf("%s: access ended with response %0d before the reset", what, resp));
      else
        $display("[%0.1f ns] %s: access ended before the reset asserted", $realtime, what);
    end else if (result_time[id % 4096] > reset_ns + 5.0 * HCLK_PERIOD && resp != RESP_ERROR)
      fail($sformatf("%s: access waiting at the reset ended with response %0d, expected ERROR",
                     what, resp));
    else
      $display("[%0.1f ns] %s: waiting access ended with response %0d after %0d wait states",
               $realtime, what, resp, waits);
  endtask

  // check the access made in the first hclk cycle after a reset ends
  task automatic check_first(input int id, input real release_ns, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    ahb_wait(id, resp, data, waits);
    if (accept_id[id % 4096] == id && accept_time[id % 4096] > release_ns + HCLK_PERIOD)
      $display("[%0.1f ns] NOTE %s: the bus was still busy, so the first access came %0.1f ns after the release",
               $realtime, what, accept_time[id % 4096] - release_ns);
    if (resp == RESP_OKAY && (data & mask) !== expected)
      fail($sformatf("%s: first access after the reset read 0x%08h, expected 0x%08h", what, data,
                     expected));
    else if (resp != RESP_OKAY && resp != RESP_ERROR)
      fail($sformatf("%s: first access after the reset ended with response %0d", what, resp));
    else
      $display("[%0.1f ns] %s: access at the first hclk edge after the release ended with response %0d",
               $realtime, what, resp);
  endtask

  // core reset pulse at the sample's clk_smp edge, stream running
  task automatic core_reset_pulse(input int pos, input real width_ns);
    int first;
    real release_ns;
    @(posedge clk_smp);
    core_rst_n = 1'b0;
    core_reset_ns = $realtime;
    release_ns = core_reset_ns + width_ns;
    $display("[%0.1f ns] core reset at stream line %0d for %0.1f ns", $realtime, pos, width_ns);
    if (core_probe_id >= 0) begin
      fork
        check_probe(core_probe_id, core_reset_ns, "core reset");
      join_none
    end
    first = ahb_push_read_after(ADDR_CORE_STATUS, release_ns);
    #(width_ns);
    core_rst_n = 1'b1;
    check_first(first, release_ns, 32'h0, 32'h6, "core reset");
  endtask

  // Offer marked samples while clk_smp is held in reset, up to its tenth edge
  // after the release (two synchronizer stages and a hold of eight). Every one
  // must be dropped, or the sweep numbers after the reset move.
  task automatic offer_in_reset();
    int edges;
    edges = 0;
    while (edges < 10) begin
      adc_valid = 1'b1;
      adc_marker = 1'b1;
      adc_data = 12'(noise());
      @(posedge clk_smp);
      if (smp_rst_n === 1'b1)
        edges++;
      #(DRIVE_DELAY);
    end
    stream_idle();
  endtask

  // clk_smp reset with the stream stopped
  task automatic smp_reset_action(input int pos);
    int probe;
    int first;
    logic [31:0] status;
    real reset_ns;
    real release_ns;
    stream_idle();
    $display("[%0.1f ns] clk_smp reset at stream line %0d", $realtime, pos);
    probe = ahb_push_read(ADDR_WINDOW_START);
    ahb_wait_accepted(probe);
    @(posedge clk_smp);
    #(0.2);
    smp_rst_n = 1'b0;
    reset_ns = $realtime;
    repeat (3) @(posedge clk_smp);
    fork
      offer_in_reset();
    join_none

    // hold the reset until the waiting access has ended, so that the bus is free for the first cycle
    while (result_id[probe % 4096] != probe)
      @(posedge hclk);
    rd(ADDR_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h while clk_smp is in reset", status));
    @(posedge hclk);
    #(0.5);
    first = ahb_push_read(ADDR_WINDOW_START);
    smp_rst_n = 1'b1;
    release_ns = $realtime;
    reset_shadow();
    check_probe(probe, reset_ns, "clk_smp reset");
    check_first(first, release_ns, 32'd388, 32'hFFFF_FFFF, "clk_smp reset");
    repeat (16) @(posedge clk_smp);

    // read reset values, then configure again
    rd_check(ADDR_CTRL, 32'h0, "CTRL after clk_smp reset");
    rd_check(ADDR_WINDOW_START, 32'd388, "WINDOW_START after clk_smp reset");
    rd_check(ADDR_RESID_LIMIT, 32'h100, "RESID_LIMIT after clk_smp reset");
    rd_check(ADDR_D, 32'h0, "D[0][0] after clk_smp reset");
    rd_check(ADDR_LAST_QUALITY, 32'h0, "LAST_QUALITY after clk_smp reset");
    apply_config(1);
    wr(ADDR_CTRL, 32'h1);
    @(posedge clk_smp);
    #(DRIVE_DELAY);
    $display("[%0.1f ns] stream resumes at line %0d", $realtime, pos);
  endtask

  // AHB reset while a clk_smp read waits
  task automatic ahb_reset_action();
    int probe;
    int first;
    int second;
    int third;
    real release_ns;
    logic [1:0] resp;
    logic [31:0] data;
    int waits;

    // set irq_mask, which the reset must clear
    wr(ADDR_CTRL, {30'h0, 1'b1, smp_shadow[ADDR_CTRL[8:2]][0]});
    probe = ahb_push_read(ADDR_WINDOW_START);
    ahb_wait_accepted(probe);
    @(posedge hclk);
    #(0.5);
    ahb_reset_active = 1'b1;
    ahb_hresetn = 1'b0;
    $display("[%0.1f ns] AHB reset with irq_mask set", $realtime);
    repeat (4) @(posedge hclk);
    #(0.5);
    irq_enable_value = 3'b000;
    irq_cleared = 1'b0;
    swaps_since_ahb_reset = 0;
    first = ahb_push_write(ADDR_IRQ_ENABLE, 32'h7);
    second = ahb_push_read(ADDR_IRQ_ENABLE);
    third = ahb_push_read(ADDR_WINDOW_START);
    ahb_hresetn = 1'b1;
    release_ns = $realtime;
    ahb_wait(probe, resp, data, waits);
    ahb_wait(first, resp, data, waits);
    if (accept_time[first % 4096] > release_ns + HCLK_PERIOD)
      fail("bench: first transfer after the AHB reset not in the first cycle");
    if (resp != RESP_OKAY)
      fail($sformatf("first transfer after the AHB reset ended with response %0d", resp));
    irq_enable_value = 3'b111;
    ahb_reset_active = 1'b0;
    ahb_wait(second, resp, data, waits);
    if (resp != RESP_OKAY || data !== 32'h7)
      fail($sformatf("IRQ_ENABLE after the AHB reset: response %0d, data 0x%08h", resp, data));
    ahb_wait(third, resp, data, waits);
    if (resp != RESP_OKAY || data !== smp_shadow[ADDR_WINDOW_START[8:2]])
      fail($sformatf("WINDOW_START after the AHB reset: response %0d, data 0x%08h, expected 0x%08h",
                     resp, data, smp_shadow[ADDR_WINDOW_START[8:2]]));
    $display("[%0.1f ns] AHB reset released, first transfers served", $realtime);

    // the clk_smp registers keep their values
    for (int address = ADDR_CTRL; address <= ADDR_D_LAST; address += 4)
      if (is_smp_config(16'(address)))
        rd_check(16'(address), smp_shadow[address[8:2]], "clk_smp register after AHB reset");
    rd_check(ADDR_ID, ID_VALUE, "ID after AHB reset");
    for (int i = 0; i < 5; i++) begin
      rd(16'(ADDR_COUNT + 4 * i), data);
      if (data > 1)
        fail($sformatf("counter 0x%04h reads %0d just after the AHB reset", ADDR_COUNT + 4 * i, data));
    end
  endtask

  // clear CTRL.enable, wait for idle, then check that a basis write is served
  task automatic disable_action();
    logic [31:0] status;
    logic [1:0] resp;
    int waits;
    int polls;
    real start_ns;
    wr(ADDR_CTRL, 32'h0);
    start_ns = $realtime;
    status = 32'h0;
    polls = 0;
    while (status[0] !== 1'b1) begin
      if (polls > 0 && action_queue.size() > 0) begin
        fail("STATUS.idle did not return to 1 before the next action");
        return;
      end
      rd(ADDR_STATUS, status);
      polls++;
    end
    $display("[%0.1f ns] STATUS.idle returned %0.1f ns after CTRL.enable was cleared", $realtime,
             $realtime - start_ns);
    ahb_write_resp(16'(ADDR_BASIS + 4 * 300), basis_mem[300], resp, waits);
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("basis write while idle: response %0d, %0d wait states", resp, waits));
    rd_check(16'(ADDR_BASIS + 4 * 300), basis_mem[300], "basis read while idle");
  endtask

  // carry out queued actions in order
  initial begin
    int action;
    action_busy = 1'b0;
    wait (clocks_on === 1'b1);
    forever begin
      if (background_paused)
        wait (background_paused === 1'b0);
      @(posedge hclk);
      if (action_queue.size() > 0) begin
        action_busy = 1'b1;
        action = action_queue.pop_front();
        $display("[%0.1f ns] action %0d at stream line %0d", $realtime, action % 8, action / 8);
        case (action % 8)
          3: ahb_reset_action();
          4: disable_action();
          5: wr(ADDR_CTRL, 32'h1);
          6: apply_config(2);
          7: apply_config(1);
          default: ;
        endcase
        action_busy = 1'b0;
      end
    end
  end

  task automatic play_stream();
    int pos;
    logic [15:0] word;
    logic [31:0] gap;
    int length;
    int idle_cycles;
    int pulses;
    pos = 0;
    idle_cycles = 0;
    pulses = 0;
    @(posedge clk_smp);
    #(DRIVE_DELAY);
    stream_start_ns = $realtime;
    stream_active = 1'b1;
    $display("[%0.1f ns] stream of %0d samples starts", $realtime, stream_length);
    while (pos < stream_length) begin
      word = stream_mem[pos];

      // hold adc_valid low for a few cycles now and then
      if (gaps) begin
        gap = noise();
        length = 0;
        if (gap[4:0] == 5'd0)
          length = 1 + int'(gap[7:5]);
        else if (gap[15:8] == 8'd0)
          length = 16 + int'(gap[20:16]);
        repeat (length) begin
          stream_idle();
          @(posedge clk_smp);
          #(DRIVE_DELAY);
        end
        idle_cycles += length;
      end

      // start a clk_core read that will wait across the next core reset
      if (pos + 3 < stream_length && stream_mem[pos + 3][15:13] == 3'd2)
        core_probe_id = ahb_push_read(ADDR_CORE_STATUS);

      case (word[15:13])
        3'd1: smp_reset_action(pos);
        3'd2: begin
          if (pulse_mem[pulses] === 32'hFFFF_FFFF)
            fail($sformatf("pulses.hex: no width for the core reset at stream line %0d", pos));
          fork
            automatic real width = real'(pulse_mem[pulses]);
            core_reset_pulse(pos, width);
          join_none
          pulses++;
        end
        3'd3, 3'd4, 3'd5, 3'd6, 3'd7: action_queue.push_back(pos * 8 + int'(word[15:13]));
        default: ;
      endcase

      adc_valid = 1'b1;
      adc_marker = word[12];
      adc_data = word[11:0];
      if (word[12])
        snapshot_config(pos);
      @(posedge clk_smp);
      sample_cycle[pos] = core_cycle;
      samples_presented = pos + 1;
      pos++;
      #(DRIVE_DELAY);
    end
    stream_idle();
    stream_active = 1'b0;
    stream_done = 1'b1;
    if (gaps)
      $display("[%0.1f ns] stream ends, with %0d idle cycles between its samples", $realtime,
               idle_cycles);
    else
      $display("[%0.1f ns] stream ends", $realtime);
  endtask

  // change the idle stream values every cycle outside the stream
  initial begin
    wait (clocks_on === 1'b1);
    forever begin
      if (background_paused)
        wait (background_paused === 1'b0);
      @(posedge clk_smp);
      #(DRIVE_DELAY);
      if (!stream_active)
        stream_idle();
    end
  end

  // case files

  function automatic logic file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_cases(input string name);
    string path;
    string names [0:8];
    names[0] = "basis.hex";
    names[1] = "config.hex";
    names[2] = "config2.hex";
    names[3] = "stream.hex";
    names[4] = "expect.hex";
    names[5] = "phase.hex";
    names[6] = "counts.hex";
    names[7] = "decide.hex";
    names[8] = "pulses.hex";
    for (int i = 0; i < 9; i++) begin
      path = {case_dir, "/", name, "/", names[i]};
      if (!file_exists(path)) begin
        $display("BENCH FAIL: case file %s is missing", path);
        $finish;
      end
    end
    for (int i = 0; i < CONFIG_LINES; i++) begin
      config_mem[i] = 64'hFFFF_FFFF_FFFF_FFFF;
      config2_mem[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    for (int i = 0; i < MAX_SAMPLES; i++)
      stream_mem[i] = 16'hFFFF;
    for (int i = 0; i < EXPECT_LINES; i++)
      expect_mem[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < PHASE_LINES; i++)
      phase_mem[i] = 32'hFFFF_FFFF;
    for (int i = 0; i <= MAX_SWEEPS; i++)
      decide_mem[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int i = 0; i <= MAX_PULSES; i++)
      pulse_mem[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/", name, "/basis.hex"}, basis_mem);
    $readmemh({case_dir, "/", name, "/config.hex"}, config_mem);
    $readmemh({case_dir, "/", name, "/config2.hex"}, config2_mem);
    $readmemh({case_dir, "/", name, "/stream.hex"}, stream_mem);
    $readmemh({case_dir, "/", name, "/expect.hex"}, expect_mem);
    $readmemh({case_dir, "/", name, "/phase.hex"}, phase_mem);
    $readmemh({case_dir, "/", name, "/counts.hex"}, counts_mem);
    $readmemh({case_dir, "/", name, "/decide.hex"}, decide_mem);
    $readmemh({case_dir, "/", name, "/pulses.hex"}, pulse_mem);

    stream_length = 0;
    while (stream_length < MAX_SAMPLES && stream_mem[stream_length] !== 16'hFFFF)
      stream_length++;
    sweep_count = 0;
    while (sweep_count < MAX_SWEEPS && expect_mem[514 * sweep_count] !== 32'hFFFF_FFFF) begin
      sweep_outcome[sweep_count] = int'(expect_mem[514 * sweep_count][3:0]);
      sweep_number[sweep_count] = int'(expect_mem[514 * sweep_count][15:8]);
      sweep_last[sweep_count] = int'(expect_mem[514 * sweep_count + 1]);
      sweep_resolved[sweep_count] = 1'b0;
      sweep_swap_cycles[sweep_count] = -1;
      if (sweep_outcome[sweep_count] > OUTCOME_LOST)
        fail($sformatf("expect.hex: sweep %0d has outcome %0d", sweep_count,
                       sweep_outcome[sweep_count]));
      sweep_count++;
    end
    $display("case %s: %0d samples, %0d sweeps", name, stream_length, sweep_count);
    for (int s = 0; s < sweep_count; s++)
      $display("  sweep %0d: number %0d, outcome %0d, last sample at line %0d", s, sweep_number[s],
               sweep_outcome[s], sweep_last[s]);
  endtask

  // largest residual of a sweep's residual pass, from its stored phase and the fit arithmetic
  function automatic logic [22:0] residual_peak(input int sweep, input int stride);
    localparam int FRACTION [0:5] = '{16, 26, 35, 43, 51, 59};
    logic signed [47:0] coefficient [0:5];
    logic signed [47:0] rounded [0:5];
    logic signed [47:0] result [0:5];
    logic signed [69:0] difference [0:5];
    logic signed [47:0] operand;
    logic signed [47:0] basis_value;
    logic signed [47:0] entry;
    logic [31:0] word;
    logic [4:0] shift;
    longint residual;
    longint peak;

    // project the stored phase onto the basis
    for (int k = 0; k < 6; k++)
      coefficient[k] = '0;
    for (int m = 0; m < 256; m += stride) begin
      operand = {28'h0, phase_mem[1024 * sweep + 4 * m][19:0]};
      for (int k = 0; k < 6; k++) begin
        word = basis_mem[256 * (k / 2) + m];
        basis_value = (k % 2 == 1) ? {{32{word[31]}}, word[31:16]} : {{32{word[15]}}, word[15:0]};
        coefficient[k] = coefficient[k] + operand * basis_value;
      end
    end

    // round each coefficient to 24 bits
    for (int k = 0; k < 6; k++) begin
      shift = sweep_coef_shift[sweep][5 * k +: 5];
      rounded[k] = coefficient[k];
      if (shift != 0)
        rounded[k] = (coefficient[k] + (48'sd1 <<< (shift - 1))) >>> shift;
      if (rounded[k] > 48'sd8388607)
        rounded[k] = 48'sd8388607;
      if (rounded[k] < -48'sd8388608)
        rounded[k] = -48'sd8388608;
    end

    // convert to forward-difference seeds
    for (int j = 0; j < 6; j++) begin
      result[j] = '0;
      for (int k = 0; k < 6; k++) begin
        entry = {{30{sweep_matrix[sweep][6 * j + k][17]}}, sweep_matrix[sweep][6 * j + k]};
        result[j] = result[j] + entry * rounded[k];
      end
      difference[j] = 70'(result[j]) <<< (59 - FRACTION[j]);
    end

    // step through the window
    peak = 0;
    for (int n = 0; n < 1024; n++) begin
      residual = longint'(phase_mem[1024 * sweep + n][19:0]) - longint'(difference[0] >>> 48);
      if (residual < 0)
        residual = -residual;
      if (residual > peak)
        peak = residual;
      for (int j = 0; j < 5; j++)
        difference[j] = difference[j] + difference[j + 1];
    end
    return 23'(peak);
  endfunction

  // Read LAST_RESID a little after each swap or residual rejection, unless a
  // later window ended long enough before the read for its residual pass to
  // be over.
  task automatic check_last_resid(input int sweep);
    logic [31:0] data;
    logic [1:0] resp;
    int waits;
    if (sweep >= MAX_SWEEPS || !sweep_config_known[sweep] || ahb_reset_active)
      return;
    repeat (60) @(posedge hclk);
    ahb_read_resp(ADDR_LAST_RESID, data, resp, waits);
    if (resp != RESP_OKAY)
      return;
    for (int s = sweep + 1; s < sweep_count && s < markers_seen; s++)
      if (window_end_line[s] < samples_presented
          && core_cycle - sample_cycle[window_end_line[s]] > 900)
        return;
    if (data !== {9'h0, residual_peak(sweep, 1)} && data !== {9'h0, residual_peak(sweep, 2)})
      fail($sformatf("LAST_RESID 0x%08h after the residual pass of sweep %0d, expected 0x%06h", data,
                     sweep, residual_peak(sweep, 1)));
    else
      last_resid_checks++;
  endtask

  // A read for the overrun bookkeeping. It gives up rather than queue behind
  // a bench action or across an AHB reset, which would move the first transfer
  // after that reset.
  task automatic overrun_read(input logic [15:0] addr, input int resets, output logic [31:0] data,
                              output logic ok);
    logic [1:0] resp;
    int waits;
    ok = 1'b0;
    data = 32'h0;
    if (!overrun_checks_on || ahb_reset_active || action_busy || action_queue.size() > 0
        || ahb_resets != resets)
      return;
    ahb_read_resp(addr, data, resp, waits);
    ok = resp == RESP_OKAY && ahb_resets == resets;
  endtask

  // A little after each sweep is decided, hold IRQ_STATUS bits 1 and 2 to
  // COUNT_OVERRUN read on both sides of the status. Then write one to bit 2
  // and take a new base, but only from a clear that no overrun met.
  task automatic check_overrun_bit(input int sweep);
    localparam logic [15:0] ADDR_COUNT_OVERRUN = ADDR_COUNT + 16'h10;
    int resets;
    logic ok;
    logic clean;
    logic [31:0] count_before;
    logic [31:0] status;
    logic [31:0] count_after;
    logic [31:0] unused;
    int id;
    logic [1:0] resp;
    int waits;

    while (overrun_check_busy)
      @(posedge hclk);
    overrun_check_busy = 1'b1;
    repeat (40) @(posedge hclk);
    resets = ahb_resets;

    overrun_read(ADDR_COUNT_OVERRUN, resets, count_before, ok);
    if (ok)
      overrun_read(ADDR_IRQ_STATUS, resets, status, ok);
    if (ok)
      overrun_read(ADDR_COUNT_OVERRUN, resets, count_after, ok);
    if (!ok) begin
      overrun_check_busy = 1'b0;
      return;
    end
    if (overrun_base_known && int'(count_before) > overrun_base && status[2] !== 1'b1)
      fail($sformatf("after sweep %0d: COUNT_OVERRUN %0d, %0d when IRQ_STATUS bit 2 was cleared, but IRQ_STATUS 0x%08h",
                     sweep, count_before, overrun_base, status));
    if (overrun_base_known && status[2] === 1'b1 && int'(count_after) <= overrun_base)
      fail($sformatf("after sweep %0d: IRQ_STATUS 0x%08h with no overrun counted since bit 2 was cleared (COUNT_OVERRUN %0d)",
                     sweep, status, count_after));
    if (count_before != 0 && status[1] !== 1'b1)
      fail($sformatf("after sweep %0d: COUNT_OVERRUN %0d but IRQ_STATUS 0x%08h", sweep, count_before, status));
    if (status[2] === 1'b0 && count_after == count_before) begin
      overrun_base = int'(count_after);
      overrun_base_known = 1'b1;
    end

    // clear bit 2 alone; an overrun between the two counts makes the clear count for nothing
    clean = status[2] !== 1'b1;
    for (int tries = 0; tries < 4 && !clean; tries++) begin
      overrun_read(ADDR_COUNT_OVERRUN, resets, count_before, ok);
      if (!ok || action_busy || action_queue.size() > 0)
        break;
      overrun_base_known = 1'b0;
      id = ahb_push_write(ADDR_IRQ_STATUS, 32'h4);
      ahb_wait(id, resp, unused, waits);
      overrun_read(ADDR_IRQ_STATUS, resets, status, ok);
      if (ok)
        overrun_read(ADDR_COUNT_OVERRUN, resets, count_after, ok);
      if (!ok || resp != RESP_OKAY)
        break;
      if (status[1] !== 1'b1)
        fail($sformatf("after sweep %0d: writing one to IRQ_STATUS bit 2 left 0x%08h", sweep, status));
      if (count_after == count_before) begin
        clean = 1'b1;
        if (status[2] !== 1'b0)
          fail($sformatf("after sweep %0d: IRQ_STATUS 0x%08h after writing one to bit 2, no overrun since",
                         sweep, status));
        overrun_base = int'(count_after);
        overrun_base_known = 1'b1;
        $display("[%0.1f ns] after sweep %0d: IRQ_STATUS bit 2 cleared at COUNT_OVERRUN %0d", $realtime,
                 sweep, overrun_base);
      end
    end
    overrun_check_busy = 1'b0;
  endtask

  // common steps

  task automatic load_basis(input logic check_waits);
    int ids [0:767];
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    for (int i = 0; i < 768; i++)
      ids[i] = ahb_push_write(16'(ADDR_BASIS + 4 * i), basis_mem[i]);
    for (int i = 0; i < 768; i++) begin
      ahb_wait(ids[i], resp, data, waits);
      if (resp != RESP_OKAY)
        fail($sformatf("basis write %0d ended with response %0d", i, resp));
      else if (check_waits && waits != 0)
        fail($sformatf("basis write %0d took %0d wait states, expected 0", i, waits));
    end
    $display("[%0.1f ns] basis loaded", $realtime);
  endtask

  task automatic read_basis(input logic check_waits);
    int ids [0:767];
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < 768; i++)
      ids[i] = ahb_push_read(16'(ADDR_BASIS + 4 * i));
    for (int i = 0; i < 768; i++) begin
      ahb_wait(ids[i], resp, data, waits);
      if (resp != RESP_OKAY)
        fail($sformatf("basis read %0d ended with response %0d", i, resp));
      else if (data !== basis_mem[i]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("basis word %0d reads 0x%08h, expected 0x%08h", i, data, basis_mem[i]));
      end else if (check_waits && waits != 2)
        fail($sformatf("basis read %0d took %0d wait states, expected 2", i, waits));
    end
    $display("[%0.1f ns] basis read back, %0d mismatches", $realtime, mismatches);
  endtask

  // basis reads right behind writes, to the same and to other words
  task automatic check_basis_hazards();
    int ids [0:7];
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] expected [0:7];
    int waits;
    ids[0] = ahb_push_write(16'(ADDR_BASIS + 4 * 10), 32'hA5A5_0F0F);
    ids[1] = ahb_push_read(16'(ADDR_BASIS + 4 * 10));
    ids[2] = ahb_push_write(16'(ADDR_BASIS + 4 * 11), 32'h1234_5678);
    ids[3] = ahb_push_read(16'(ADDR_BASIS + 4 * 12));
    ids[4] = ahb_push_read(16'(ADDR_BASIS + 4 * 11));
    ids[5] = ahb_push_write(16'(ADDR_BASIS + 4 * 10), basis_mem[10]);
    ids[6] = ahb_push_write(16'(ADDR_BASIS + 4 * 11), basis_mem[11]);
    ids[7] = ahb_push_read(16'(ADDR_BASIS + 4 * 10));
    expected[1] = 32'hA5A5_0F0F;
    expected[3] = basis_mem[12];
    expected[4] = 32'h1234_5678;
    expected[7] = basis_mem[10];
    for (int i = 0; i < 8; i++) begin
      ahb_wait(ids[i], resp, data, waits);
      if (resp != RESP_OKAY)
        fail($sformatf("basis transfer %0d behind a write ended with response %0d", i, resp));
      else if ((i == 1 || i == 3 || i == 4 || i == 7) && data !== expected[i])
        fail($sformatf("basis read %0d behind a write gave 0x%08h, expected 0x%08h", i, data,
                       expected[i]));
    end
    rd_check(16'(ADDR_BASIS + 4 * 11), basis_mem[11], "basis word after a rewrite");
  endtask

  // A read right behind a basis write takes the port first, and the write
  // waits a cycle, so the read of the word being written must return the
  // write's data and no other read may. For offsets 36 and 164 (bit 7 of the
  // word address clear and set) and each table, a write is followed by a read
  // of the same word, then of the word at that offset in each other table.
  task automatic check_basis_forwarding();
    int offsets [0:1];
    int ids [0:7];
    int words [0:7];
    logic [31:0] expected [0:7];
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    int written;
    int errors;
    offsets[0] = 36;
    offsets[1] = 164;
    errors = 0;
    for (int o = 0; o < 2; o++) begin
      for (int t = 0; t < 3; t++) begin
        written = 256 * t + offsets[o];
        for (int s = 0; s < 4; s++) begin
          // s = 3 writes the word back and reads it right behind
          words[2 * s] = written;
          words[2 * s + 1] = (s == 3) ? written : 256 * ((t + s) % 3) + offsets[o];
          expected[2 * s] = (s == 3) ? basis_mem[written] : (32'h5A00_0000 | (s << 16) | written);
          expected[2 * s + 1] = (s == 0 || s == 3) ? expected[2 * s] : basis_mem[words[2 * s + 1]];
          // a test word must differ from every word that a wrong read could return
          if (s < 3 && (expected[2 * s] == basis_mem[written] || expected[2 * s] == basis_mem[words[2 * s + 1]]))
            fail($sformatf("bench: basis test word 0x%08h equals a stored word", expected[2 * s]));
          ids[2 * s] = ahb_push_write(16'(ADDR_BASIS + 4 * words[2 * s]), expected[2 * s]);
          ids[2 * s + 1] = ahb_push_read(16'(ADDR_BASIS + 4 * words[2 * s + 1]));
        end
        for (int i = 0; i < 8; i++) begin
          ahb_wait(ids[i], resp, data, waits);
          if (resp != RESP_OKAY) begin
            errors++;
            fail($sformatf("basis %s of word %0d behind a write to word %0d ended with response %0d",
                           (i % 2 == 1) ? "read" : "write", words[i], written, resp));
          end else if (i % 2 == 1 && data !== expected[i]) begin
            errors++;
            fail($sformatf("basis word %0d read behind a write to word %0d gave 0x%08h, expected 0x%08h",
                           words[i], written, data, expected[i]));
          end
          if (i % 2 == 1 && (accept_id[ids[i] % 4096] != ids[i]
                             || accept_time[ids[i] % 4096] - accept_time[ids[i - 1] % 4096] > HCLK_PERIOD + 0.1))
            fail($sformatf("bench: the read of basis word %0d did not follow the write to word %0d at once",
                           words[i], written));
        end
      end
    end
    $display("[%0.1f ns] basis reads behind writes in each table at offsets 36 and 164, %0d errors",
             $realtime, errors);
  endtask

  task automatic start_calibration();
    apply_config(1);
    wr(ADDR_CTRL, 32'h1);
    wr(ADDR_IRQ_ENABLE, 32'h7);
    irq_enable_value = 3'b111;
    overrun_checks_on = 1'b1;
  endtask

  // wait until every sweep is decided and the last map has been read in full
  task automatic wait_for_outcomes();
    int all_done;
    all_done = 0;
    wait (stream_done === 1'b1);
    while (!all_done) begin
      @(posedge clk_core);
      all_done = 1;
      for (int s = 0; s < sweep_count; s++)
        if (!sweep_resolved[s]) begin
          if (sweep_last[s] >= stream_length) begin
            sweep_resolved[s] = 1'b1;
            if (sweep_outcome[s] == OUTCOME_ACCEPT)
              fail($sformatf("expect.hex: accepted sweep %0d ends beyond the stream", s));
          end else
            all_done = 0;
        end
      if (full_read)
        all_done = 0;
    end
    repeat (8) @(posedge clk_core);
    repeat (64) @(posedge hclk);
  endtask

  // Walk the interrupt from a known IRQ_STATUS with no event pending: each
  // enable bit alone, a write of zero, bits 0 and 1 cleared with bit 2 kept
  // and masked, then bit 2 cleared alone unless it is to stay set.
  task automatic check_irq_bits(input logic [31:0] status, input logic clear_overrun);
    for (int i = 0; i < 3; i++) begin
      wr(ADDR_IRQ_ENABLE, 32'h1 << i);
      repeat (2) @(posedge hclk);
      if (ahb_irq !== status[i])
        fail($sformatf("ahb_irq %b with IRQ_ENABLE 0x%08h and IRQ_STATUS 0x%08h", ahb_irq, 32'h1 << i,
                       status));
    end
    wr(ADDR_IRQ_STATUS, 32'h0);
    rd_check(ADDR_IRQ_STATUS, status, "IRQ_STATUS after writing zero");
    wr(ADDR_IRQ_STATUS, 32'h3);
    rd_check(ADDR_IRQ_STATUS, status & 32'h4, "IRQ_STATUS after writing ones to bits 0 and 1");
    repeat (2) @(posedge hclk);
    if (ahb_irq !== status[2])
      fail($sformatf("ahb_irq %b with IRQ_STATUS bit 2 at %b and enabled alone", ahb_irq, status[2]));

    // bit 2 masked, then enabled again
    wr(ADDR_IRQ_ENABLE, 32'h3);
    repeat (2) @(posedge hclk);
    if (ahb_irq !== 1'b0)
      fail($sformatf("ahb_irq %b with IRQ_STATUS bit 2 at %b and masked, bits 0 and 1 clear", ahb_irq,
                     status[2]));
    wr(ADDR_IRQ_ENABLE, 32'h4);
    repeat (2) @(posedge hclk);
    if (ahb_irq !== status[2])
      fail($sformatf("ahb_irq %b after IRQ_ENABLE bit 2 was set again, IRQ_STATUS bit 2 at %b", ahb_irq,
                     status[2]));

    if (clear_overrun) begin
      wr(ADDR_IRQ_STATUS, 32'h4);
      rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing one to bit 2");
      repeat (2) @(posedge hclk);
      if (ahb_irq !== 1'b0)
        fail("ahb_irq still set after IRQ_STATUS was cleared");
    end
    wr(ADDR_IRQ_ENABLE, 32'h7);
    irq_enable_value = 3'b111;
  endtask

  // With IRQ_STATUS clear and every bit enabled: IRQ_SET of all three bits
  // under irq_mask, then the mask cleared and the bits cleared, each seen on
  // ahb_irq at its edge, and no counter moved. CTRL.enable is written as it
  // stands.
  task automatic check_irq_set_masked();
    int entry;
    logic [31:0] enable;
    logic [31:0] counts_before [0:4];
    enable = smp_shadow[ADDR_CTRL[8:2]];
    for (int i = 0; i < 5; i++)
      rd(16'(ADDR_COUNT + 4 * i), counts_before[i]);
    ctrl_write(enable | 32'h2, "irq_mask written 1", entry);
    hclk_write(ADDR_IRQ_SET, 32'h7, "IRQ_SET while masked", entry);
    expect_irq_held(entry, 8, 1'b0, "IRQ_SET of every bit while masked");
    rd_check(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS after IRQ_SET of every bit");
    rd_check(ADDR_CTRL, enable | 32'h2, "CTRL with irq_mask set");
    ctrl_write(enable, "irq_mask written 0", entry);
    expect_irq_step(entry + 1, 1'b0, 1'b1, "irq_mask cleared after IRQ_SET of every bit");
    hclk_write(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS clear", entry);
    expect_irq_step(entry + 3, 1'b1, 1'b0, "IRQ_STATUS cleared after IRQ_SET of every bit");
    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), counts_before[i], "counter after IRQ_SET of every bit");
  endtask

  task automatic final_checks();
    int last_window;
    logic [11:0] smallest;
    logic [31:0] data;
    logic [31:0] status;
    int rejects;
    logic [2:0] expected_irq;

    if (track_ready && active_sweep >= 0 && entries_read < 1024)
      fail($sformatf("map of sweep %0d was read at only %0d entries", active_sweep, entries_read));

    // event counters
    for (int i = 0; i < 5; i++) begin
      rd(16'(ADDR_COUNT + 4 * i), data);
      if (data !== {16'h0, counts_mem[i][15:0]})
        fail($sformatf("counter 0x%04h reads %0d, expected %0d", ADDR_COUNT + 4 * i, data,
                       counts_mem[i]));
    end
    $display("[%0.1f ns] counters: accept %0d, gate %0d, residual %0d, abort %0d, overrun %0d",
             $realtime, counts_mem[0], counts_mem[1], counts_mem[2], counts_mem[3], counts_mem[4]);

    // core status
    rd(ADDR_CORE_STATUS, data);
    if (data[2:0] !== {track_bank, track_ready, 1'b0})
      fail($sformatf("CORE_STATUS 0x%08h, expected bank %b, ready %b and not busy", data,
                     track_bank, track_ready));
    if (track_ready && active_sweep >= 0 && data[15:8] !== 8'(sweep_number[active_sweep]))
      fail($sformatf("CORE_STATUS gives sweep number %0d for the active map, expected %0d",
                     data[15:8], sweep_number[active_sweep]));

    // quality of the last completed window
    last_window = -1;
    for (int s = 0; s < sweep_count; s++)
      for (int w = 0; w < 1024; w++)
        if (phase_mem[1024 * s + w] !== 32'h0)
          last_window = s;
    if (last_window >= 0) begin
      smallest = 12'hFFF;
      for (int w = 0; w < 1024; w++)
        if (phase_mem[1024 * last_window + w][31:20] < smallest)
          smallest = phase_mem[1024 * last_window + w][31:20];
      rd(ADDR_LAST_QUALITY, data);
      if (data[11:0] !== smallest || data[27:20] !== 8'(sweep_number[last_window]))
        fail($sformatf("LAST_QUALITY 0x%08h, expected smallest amplitude %0d and sweep number %0d",
                       data, smallest, sweep_number[last_window]));
    end

    // largest residual of the last pass, when the last completed window was accepted
    if (last_window >= 0 && last_window < MAX_SWEEPS && sweep_outcome[last_window] == OUTCOME_ACCEPT
        && sweep_config_known[last_window]) begin
      rd(ADDR_LAST_RESID, data);
      if (data !== {9'h0, residual_peak(last_window, 1)} && data !== {9'h0, residual_peak(last_window, 2)})
        fail($sformatf("LAST_RESID 0x%08h, expected 0x%06h from the residual pass of sweep %0d",
                       data, residual_peak(last_window, 1), last_window));
      else
        $display("[%0.1f ns] LAST_RESID %0d matches the residual pass of sweep %0d (%0d with half the fit samples)",
                 $realtime, data, last_window, residual_peak(last_window, 2));
    end

    // interrupt status against the counters; bit 2 counts overruns since the bench last cleared it
    if (!overrun_base_known)
      fail("bench: no clear of IRQ_STATUS bit 2 without an overrun against it, so bit 2 cannot be predicted");
    rejects = int'(counts_mem[1]) + int'(counts_mem[2]) + int'(counts_mem[3]) + int'(counts_mem[4]);
    expected_irq[2] = int'(counts_mem[4]) > overrun_base;
    expected_irq[1] = rejects > 0;
    expected_irq[0] = irq_cleared ? int'(counts_mem[0]) > swaps_at_clear : counts_mem[0] > 0;
    if (race_trials > 0)
      expected_irq[0] = 1'b0;
    rd(ADDR_IRQ_STATUS, status);
    if (status !== {29'h0, expected_irq})
      fail($sformatf("IRQ_STATUS 0x%08h, expected 0x%08h (%0d overruns, %0d when bit 2 was last cleared)",
                     status, {29'h0, expected_irq}, counts_mem[4], overrun_base));
    if (ahb_irq !== |(status[2:0] & irq_enable_value))
      fail($sformatf("ahb_irq %b with IRQ_STATUS 0x%08h", ahb_irq, status));
    check_irq_bits(status, 1'b1);
    check_irq_set_masked();
    rd_check(ADDR_ID, ID_VALUE, "ID at the end of the run");

    // counters clear on write
    for (int i = 0; i < 5; i++) begin
      wr(16'(ADDR_COUNT + 4 * i), 32'hFFFF_FFFF);
      rd_check(16'(ADDR_COUNT + 4 * i), 32'h0, "counter after a write");
    end

    if (scan_out !== 8'h00)
      fail($sformatf("scan_out 0x%02h with scan_en 0", scan_out));
  endtask

  // Hold clk_core in reset while idle: STATUS shows it, its registers answer
  // ERROR, and after the release they read their reset values.
  task automatic hold_core_reset();
    logic [31:0] status;
    core_rst_n = 1'b0;
    $display("[%0.1f ns] clk_core held in reset", $realtime);
    repeat (6) @(posedge hclk);
    rd(ADDR_STATUS, status);
    if (status[2:1] !== 2'b10)
      fail($sformatf("STATUS 0x%08h while clk_core is in reset", status));
    expect_error(1'b0, 3'd2, ADDR_CORE_STATUS, "clk_core in reset");
    expect_error(1'b0, 3'd2, ADDR_LAST_RESID, "clk_core in reset");
    expect_error(1'b1, 3'd2, ADDR_LAST_RESID, "clk_core in reset");
    rd_check(ADDR_WINDOW_START, smp_shadow[ADDR_WINDOW_START[8:2]],
             "clk_smp register while clk_core is in reset");
    @(posedge clk_core);
    #(3.0);
    core_rst_n = 1'b1;
    repeat (6) @(posedge hclk);
    rd(ADDR_STATUS, status);
    if (status[2:1] !== 2'b00)
      fail($sformatf("STATUS 0x%08h after clk_core left reset", status));
    rd_check(ADDR_CORE_STATUS, 32'h0, "CORE_STATUS after a core reset");
    rd_check(ADDR_LAST_RESID, 32'h0, "LAST_RESID after a core reset");
  endtask

  // a sweep that the bench adds after the case, cut short by an early marker
  task automatic check_early_marker();
    int length;
    int second;
    logic [31:0] data;
    if (smp_shadow[ADDR_CTRL[8:2]][0] !== 1'b1 || sweep_count == 0
        || sweep_last[sweep_count - 1] >= stream_length)
      return;
    second = 100 + int'(smp_shadow[ADDR_WINDOW_START[8:2]]) + 200;
    length = second + 100;
    $display("[%0.1f ns] added sweep with a marker %0d samples into its window", $realtime, 200);
    stream_active = 1'b1;
    @(posedge clk_smp);
    for (int i = 0; i < length; i++) begin
      #(DRIVE_DELAY);
      adc_valid = 1'b1;
      adc_marker = i == 100 || i == second;
      adc_data = stream_mem[i % stream_length][11:0];
      @(posedge clk_smp);
    end
    #(DRIVE_DELAY);
    stream_idle();
    stream_active = 1'b0;
    repeat (SWAP_MAX + 100) @(posedge clk_core);

    // only the abort is counted
    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), i == 3 ? 32'h1 : 32'h0, "counter after the added sweep");
    rd_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after the added sweep");
    if (ahb_irq !== 1'b1)
      fail("ahb_irq not set after the added sweep was aborted");
  endtask

  // overruns made by the bench

  int overrun_latency = -1;

  // Count the hclk edges from the marker of an overrun to ahb_irq, with only
  // IRQ_ENABLE bit 2 set, and clear the bit again if asked.
  task automatic time_overrun(input logic clear);
    int edges;
    edges = 0;
    if (ahb_irq !== 1'b0)
      fail("ahb_irq set before an overrun with only IRQ_ENABLE bit 2 set");
    while (ahb_irq !== 1'b1 && edges < 100) begin
      @(posedge hclk);
      edges++;
    end
    if (ahb_irq !== 1'b1)
      fail("ahb_irq not set within 100 hclk cycles of the marker that makes an overrun");
    overrun_latency = edges;
    $display("[%0.1f ns] ahb_irq rose %0d hclk edges after the marker of the overrun", $realtime, edges);
    if (clear) begin
      wr(ADDR_IRQ_STATUS, 32'h4);
      repeat (2) @(posedge hclk);
      if (ahb_irq !== 1'b0)
        fail("ahb_irq still set after writing one to IRQ_STATUS bit 2");
    end
  endtask

  // Write one to IRQ_STATUS bit 2 a given number of hclk edges after the
  // marker of an overrun. The overrun must never be lost: the bit is still
  // set afterwards, or ahb_irq was seen high before the write cleared it.
  task automatic race_overrun(input int offset);
    logic seen;
    int id;
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    seen = 1'b0;
    if (ahb_irq !== 1'b0)
      fail("bench: ahb_irq already set when an overrun is raced");
    fork
      begin
        repeat (40) begin
          @(posedge hclk);
          if (ahb_irq === 1'b1)
            seen = 1'b1;
        end
      end
      begin
        repeat (offset) @(posedge hclk);
        #(DRIVE_DELAY + 0.5);
        id = ahb_push_write(ADDR_IRQ_STATUS, 32'h4);
        ahb_wait(id, resp, data, waits);
      end
    join
    rd(ADDR_IRQ_STATUS, data);
    if (data[2] !== 1'b1 && !seen)
      fail($sformatf("overrun lost to an IRQ_STATUS write %0d hclk cycles after its marker", offset + 2));
    $display("[%0.1f ns] IRQ_STATUS bit 2 cleared %0d hclk cycles after the marker of an overrun: %b afterwards, ahb_irq %0s",
             $realtime, offset + 2, data[2], seen ? "seen high" : "low");
    wr(ADDR_IRQ_STATUS, 32'h4);
  endtask

  // Make overruns with the 64-sample rule. At WINDOW_START 15 a window ends
  // 1,039 samples after its marker, and the gate rejects it at AMP_FLOOR
  // 0xFFF. A marker on the next sample asks for a window 16 samples after
  // that one, which is skipped as an overrun, and a marker 60 samples later
  // starts the next pair. The first overrun gives the latency to ahb_irq, the
  // next ones each race a clear of bit 2, and the last leaves IRQ_STATUS at
  // 0x4 with bits 0 and 1 cleared. The clears step through six offsets, and
  // any more repeat the middle ones, where the clear meets the overrun in
  // the same hclk cycle.
  task automatic make_overruns(input int races);
    localparam int SECOND_MARKER = 1040;
    localparam int PAIR_LENGTH = 1100;
    int pairs;
    logic [31:0] count;
    int polls;
    pairs = races == 0 ? 1 : races + 2;
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_WINDOW_START, 32'd15);
    wr(ADDR_AMP_FLOOR, 32'hFFF);
    for (int i = 0; i < 5; i++)
      wr(16'(ADDR_COUNT + 4 * i), 32'h0);
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_IRQ_ENABLE, 32'h4);
    irq_enable_value = 3'b100;
    wr(ADDR_CTRL, 32'h1);
    $display("[%0.1f ns] %0d overruns by the 64-sample rule, %0d of them raced by a clear of IRQ_STATUS bit 2",
             $realtime, pairs, races);

    // play the pairs, and time or race each overrun from its marker
    stream_active = 1'b1;
    @(posedge clk_smp);
    for (int pair = 0; pair < pairs; pair++) begin
      for (int i = 0; i < PAIR_LENGTH; i++) begin
        #(DRIVE_DELAY);
        adc_valid = 1'b1;
        adc_marker = i == 0 || i == SECOND_MARKER;
        adc_data = stream_mem[i % stream_length][11:0];
        @(posedge clk_smp);
        if (i == SECOND_MARKER && pair == 0) begin
          fork
            time_overrun(races > 0);
          join_none
        end else if (i == SECOND_MARKER && pair <= races) begin
          fork
            automatic int offset = overrun_latency - 9 + (pair <= 6 ? pair : pair - 5);
            race_overrun(offset);
          join_none
        end
      end
    end
    for (int i = 0; i < 200; i++) begin
      #(DRIVE_DELAY);
      adc_valid = 1'b1;
      adc_marker = 1'b0;
      adc_data = stream_mem[i % stream_length][11:0];
      @(posedge clk_smp);
    end
    #(DRIVE_DELAY);
    stream_idle();
    stream_active = 1'b0;

    // wait for the last gate rejection, then check the counters
    count = 32'h0;
    polls = 0;
    while (count != pairs && polls < 100) begin
      rd(ADDR_COUNT + 16'h4, count);
      polls++;
    end
    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), (i == 1 || i == 4) ? pairs : 0, "counter after the overruns");
    rd_check(ADDR_IRQ_STATUS, 32'h6, "IRQ_STATUS after the overruns");
    if (ahb_irq !== 1'b1)
      fail("ahb_irq not set after the overruns with only IRQ_ENABLE bit 2 set");
    check_irq_bits(32'h6, 1'b0);

    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_WINDOW_START, 32'd388);
    wr(ADDR_AMP_FLOOR, smp_reset_value(ADDR_AMP_FLOOR));
  endtask

  // With the window disabled, sweeps of 100 samples take SWEEP_LAST down to 3
  // and then to 0, where every marker is its own sweep's last sample, and a
  // burst of markers on consecutive samples follows. Nothing may be counted
  // and no map may swap.
  task automatic check_short_sweeps();
    wr(ADDR_CTRL, 32'h0);
    for (int i = 0; i < 5; i++)
      wr(16'(ADDR_COUNT + 4 * i), 32'h0);
    wr(ADDR_SWEEP_LAST, 32'd3);
    $display("[%0.1f ns] short sweeps with SWEEP_LAST 3, then 0", $realtime);
    stream_active = 1'b1;
    for (int i = 0; i < 420; i++) begin
      @(posedge clk_smp);
      #(DRIVE_DELAY);
      adc_valid = 1'b1;
      adc_marker = i % 100 == 0 || (i >= 400 && i < 412);
      adc_data = stream_mem[i][11:0];
      if (i == 160) begin
        fork
          wr(ADDR_SWEEP_LAST, 32'd0);
        join_none
      end
    end
    @(posedge clk_smp);
    #(DRIVE_DELAY);
    stream_idle();
    stream_active = 1'b0;
    repeat (SWAP_MAX + 100) @(posedge clk_core);
    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), 32'h0, "counter after the short sweeps");
    wr(ADDR_SWEEP_LAST, 32'd1799);
  endtask

  // AHB scenario

  task automatic check_reset_values();
    logic [31:0] data;
    logic [1:0] resp;
    int waits;
    int smp_waits_min;
    int smp_waits_max;

    ahb_read_resp(ADDR_ID, data, resp, waits);
    if (resp != RESP_OKAY || data !== ID_VALUE || waits != 1)
      fail($sformatf("ID: response %0d, data 0x%08h, %0d wait states", resp, data, waits));
    rd_check(ADDR_STATUS, 32'h1, "STATUS reset value");
    rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    rd_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), 32'h0, "counter reset value");
    ahb_read_resp(ADDR_IRQ_SET, data, resp, waits);
    if (resp != RESP_OKAY || data !== 32'h0 || waits != 1)
      fail($sformatf("IRQ_SET: response %0d, data 0x%08h, %0d wait states", resp, data, waits));

    smp_waits_min = 1000;
    smp_waits_max = 0;
    for (int address = ADDR_CTRL; address <= ADDR_D_LAST; address += 4) begin
      if (is_smp_config(16'(address)) || address == ADDR_LAST_QUALITY) begin
        ahb_read_resp(16'(address), data, resp, waits);
        if (resp != RESP_OKAY || data !== smp_reset_value(16'(address)))
          fail($sformatf("reset value of 0x%04h: response %0d, data 0x%08h, expected 0x%08h",
                         address, resp, data, smp_reset_value(16'(address))));
        if (waits < smp_waits_min)
          smp_waits_min = waits;
        if (waits > smp_waits_max)
          smp_waits_max = waits;
      end
    end
    rd_check(ADDR_CORE_STATUS, 32'h0, "CORE_STATUS reset value");
    ahb_read_resp(ADDR_LAST_RESID, data, resp, waits);
    if (resp != RESP_OKAY || data !== 32'h0)
      fail($sformatf("LAST_RESID: response %0d, data 0x%08h", resp, data));
    $display("[%0.1f ns] reset values checked; clk_smp reads take %0d to %0d wait states, clk_core %0d",
             $realtime, smp_waits_min, smp_waits_max, waits);
  endtask

  task automatic check_register_fields();
    logic [31:0] data;
    logic [1:0] resp;
    int waits;

    // every clk_smp register holds only its named bits
    for (int address = ADDR_WINDOW_START; address <= ADDR_D_LAST; address += 4) begin
      if (is_smp_config(16'(address))) begin
        wr(16'(address), 32'hFFFF_FFFF);
        rd_check(16'(address), smp_mask(16'(address)), "register with all bits written");
        wr(16'(address), 32'h0);
        rd_check(16'(address), 32'h0, "register written with zero");
        wr(16'(address), smp_reset_value(16'(address)));
      end
    end
    wr(ADDR_CTRL, 32'hFFFF_FFFE);
    rd_check(ADDR_CTRL, 32'h2, "CTRL with every bit but enable written");
    wr(ADDR_CTRL, 32'hFFFF_FFFC);
    rd_check(ADDR_CTRL, 32'h0, "CTRL with enable and irq_mask clear");

    // hclk register write takes no wait state
    ahb_write_resp(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, resp, waits);
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("IRQ_ENABLE write: response %0d, %0d wait states", resp, waits));
    rd_check(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE with all bits written");
    wr(ADDR_IRQ_ENABLE, 32'h0);

    // writes to read-only registers are ignored
    wr(ADDR_ID, 32'h0);
    rd_check(ADDR_ID, ID_VALUE, "ID after a write");
    wr(ADDR_STATUS, 32'hFFFF_FFFF);
    rd_check(ADDR_STATUS, 32'h1, "STATUS after a write");
    wr(ADDR_LAST_QUALITY, 32'hFFFF_FFFF);
    rd_check(ADDR_LAST_QUALITY, 32'h0, "LAST_QUALITY after a write");
    wr(ADDR_CORE_STATUS, 32'hFFFF_FFFF);
    rd_check(ADDR_CORE_STATUS, 32'h0, "CORE_STATUS after a write");
    wr(ADDR_LAST_RESID, 32'hFFFF_FFFF);
    rd_check(ADDR_LAST_RESID, 32'h0, "LAST_RESID after a write");
    wr(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");
    $display("[%0.1f ns] register fields checked", $realtime);
  endtask

  // IRQ_SET sets the IRQ_STATUS bits written 1, reads 0 and takes no wait state
  task automatic check_irq_set();
    int ids [0:2];
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    int entry;

    // each bit alone, enabled alone, with reads right behind the write
    for (int n = 0; n < 3; n++) begin
      wr(ADDR_IRQ_ENABLE, 32'h1 << n);
      ids[0] = ahb_push_write(ADDR_IRQ_SET, 32'h1 << n);
      ids[1] = ahb_push_read(ADDR_IRQ_STATUS);
      ids[2] = ahb_push_read(ADDR_IRQ_SET);
      ahb_wait(ids[0], resp, data, waits);
      if (resp != RESP_OKAY || waits != 0)
        fail($sformatf("IRQ_SET write of bit %0d: response %0d, %0d wait states", n, resp, waits));
      ahb_wait(ids[1], resp, data, waits);
      if (resp != RESP_OKAY || data !== 32'h1 << n)
        fail($sformatf("IRQ_STATUS right behind an IRQ_SET write of bit %0d: response %0d, data 0x%08h", n, resp,
                       data));
      ahb_wait(ids[2], resp, data, waits);
      if (resp != RESP_OKAY || data !== 32'h0 || waits != 1)
        fail($sformatf("IRQ_SET read after a write: response %0d, data 0x%08h, %0d wait states", resp, data,
                       waits));
      expect_irq_step(accept_entry(ids[0]) + 3, 1'b0, 1'b1, $sformatf("IRQ_SET write of bit %0d, enabled", n));
      hclk_write(ADDR_IRQ_STATUS, 32'h1 << n, "IRQ_STATUS clear", entry);
      expect_irq_step(entry + 3, 1'b1, 1'b0, $sformatf("IRQ_STATUS bit %0d cleared", n));
    end

    // unnamed bits are ignored, a 0 leaves a bit, and nothing else moves
    wr(ADDR_IRQ_ENABLE, 32'h0);
    wr(ADDR_IRQ_SET, 32'hFFFF_FFF8);
    rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after IRQ_SET bits 31 to 3 were written");
    wr(ADDR_IRQ_SET, 32'h4);
    wr(ADDR_IRQ_SET, 32'h1);
    rd_check(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS after IRQ_SET writes of bit 2 and then bit 0");
    wr(ADDR_IRQ_SET, 32'h0);
    rd_check(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS after an IRQ_SET write of zero");
    wr(ADDR_IRQ_SET, 32'hFFFF_FFFF);
    rd_check(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS after an IRQ_SET write of ones");
    rd_check(ADDR_IRQ_SET, 32'h0, "IRQ_SET read back");
    rd_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after IRQ_SET writes");
    rd_check(ADDR_CTRL, 32'h0, "CTRL after IRQ_SET writes");
    rd_check(ADDR_STATUS, 32'h1, "STATUS after IRQ_SET writes");
    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), 32'h0, "counter after IRQ_SET writes");
    if (ahb_irq !== 1'b0)
      fail("ahb_irq set by IRQ_SET with IRQ_ENABLE 0");

    // set and clear of one bit back to back, in both orders
    wr(ADDR_IRQ_STATUS, 32'h7);
    for (int n = 0; n < 3; n++) begin
      wr(ADDR_IRQ_ENABLE, 32'h1 << n);
      irq_set_burst(n, 6, $realtime, 1'b1, "IRQ_SET and clears back to back", entry);
      rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after IRQ_SET and clears back to back");
    end
    ids[0] = ahb_push_write(ADDR_IRQ_STATUS, 32'h2);
    ids[1] = ahb_push_write(ADDR_IRQ_SET, 32'h2);
    ids[2] = ahb_push_read(ADDR_IRQ_STATUS);
    ahb_wait(ids[2], resp, data, waits);
    if (resp != RESP_OKAY || data !== 32'h2)
      fail($sformatf("IRQ_STATUS after a clear and IRQ_SET of bit 1 back to back: response %0d, data 0x%08h", resp,
                     data));
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_IRQ_ENABLE, 32'h0);
    $display("[%0.1f ns] IRQ_SET checked", $realtime);
  endtask

  // CTRL.irq_mask reads with CTRL.enable and holds ahb_irq low from the edge
  // after the CTRL write completes
  task automatic check_irq_mask();
    int entry;

    // CTRL returns enable and irq_mask
    wr(ADDR_CTRL, 32'h3);
    rd_check(ADDR_CTRL, 32'h3, "CTRL with enable and irq_mask written 1");
    wr(ADDR_CTRL, 32'h1);
    rd_check(ADDR_CTRL, 32'h1, "CTRL with enable written 1");
    wr(ADDR_CTRL, 32'h2);
    rd_check(ADDR_CTRL, 32'h2, "CTRL with irq_mask written 1");
    wr(ADDR_CTRL, 32'h0);
    rd_check(ADDR_CTRL, 32'h0, "CTRL written 0");

    // mask written 1 and 0 with an enabled bit set
    wr(ADDR_IRQ_ENABLE, 32'h2);
    hclk_write(ADDR_IRQ_SET, 32'h2, "IRQ_SET", entry);
    expect_irq_step(entry + 3, 1'b0, 1'b1, "IRQ_SET of an enabled bit");
    ctrl_write(32'h2, "irq_mask written 1", entry);
    expect_irq_step(entry + 1, 1'b1, 1'b0, "CTRL.irq_mask written 1 with IRQ_STATUS & IRQ_ENABLE not 0");
    rd_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS with irq_mask set");
    ctrl_write(32'h0, "irq_mask written 0", entry);
    expect_irq_step(entry + 1, 1'b0, 1'b1, "CTRL.irq_mask written 0 with IRQ_STATUS & IRQ_ENABLE not 0");
    rd_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after irq_mask was cleared");
    ctrl_write(32'h3, "enable and irq_mask written 1", entry);
    expect_irq_step(entry + 1, 1'b1, 1'b0, "CTRL written 3 with IRQ_STATUS & IRQ_ENABLE not 0");
    ctrl_write(32'h1, "irq_mask written 0 with enable 1", entry);
    expect_irq_step(entry + 1, 1'b0, 1'b1, "CTRL written 1 after 3 with IRQ_STATUS & IRQ_ENABLE not 0");
    ctrl_write(32'h0, "enable written 0", entry);
    expect_irq_held(entry - 2, 8, 1'b1, "CTRL written 0 with irq_mask already 0");

    // IRQ_SET and IRQ_ENABLE writes while masked are recorded and held back
    hclk_write(ADDR_IRQ_STATUS, 32'h7, "IRQ_STATUS clear", entry);
    expect_irq_step(entry + 3, 1'b1, 1'b0, "IRQ_STATUS cleared");
    ctrl_write(32'h2, "irq_mask written 1", entry);
    wr(ADDR_IRQ_ENABLE, 32'h3);
    hclk_write(ADDR_IRQ_SET, 32'h4, "IRQ_SET while masked", entry);
    hclk_write(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE while masked", entry);
    expect_irq_held(entry - 4, 12, 1'b0, "IRQ_SET and IRQ_ENABLE written while irq_mask is 1");
    rd_check(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS after IRQ_SET while masked");
    ctrl_write(32'h0, "irq_mask written 0", entry);
    expect_irq_step(entry + 1, 1'b0, 1'b1, "irq_mask cleared after IRQ_SET while masked");

    // masked and unmasked with nothing pending, or cleared before the mask returns
    hclk_write(ADDR_IRQ_STATUS, 32'h4, "IRQ_STATUS clear", entry);
    expect_irq_step(entry + 3, 1'b1, 1'b0, "IRQ_STATUS bit 2 cleared");
    ctrl_write(32'h2, "irq_mask written 1", entry);
    ctrl_write(32'h0, "irq_mask written 0", entry);
    expect_irq_held(entry - 2, 8, 1'b0, "irq_mask set and cleared with nothing pending");
    ctrl_write(32'h2, "irq_mask written 1", entry);
    hclk_write(ADDR_IRQ_SET, 32'h1, "IRQ_SET while masked", entry);
    hclk_write(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS clear while masked", entry);
    ctrl_write(32'h0, "irq_mask written 0", entry);
    expect_irq_held(entry - 2, 8, 1'b0, "IRQ_SET cleared before irq_mask returned to 0");

    // IRQ_SET of a disabled bit, enabled later, or cleared before it is enabled
    wr(ADDR_IRQ_ENABLE, 32'h6);
    hclk_write(ADDR_IRQ_SET, 32'h1, "IRQ_SET of a disabled bit", entry);
    expect_irq_held(entry, 8, 1'b0, "IRQ_SET of bit 0 with IRQ_ENABLE bit 0 at 0");
    rd_check(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after IRQ_SET of a disabled bit");
    hclk_write(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE bit 0 set", entry);
    expect_irq_step(entry + 3, 1'b0, 1'b1, "IRQ_ENABLE bit 0 set after IRQ_SET of bit 0");
    hclk_write(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS clear", entry);
    expect_irq_step(entry + 3, 1'b1, 1'b0, "IRQ_STATUS bit 0 cleared");
    wr(ADDR_IRQ_ENABLE, 32'h6);
    hclk_write(ADDR_IRQ_SET, 32'h1, "IRQ_SET of a disabled bit", entry);
    hclk_write(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS clear", entry);
    hclk_write(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE bit 0 set", entry);
    expect_irq_held(entry, 8, 1'b0, "IRQ_ENABLE bit 0 set after its IRQ_SET was cleared");

    // enabled while masked, then unmasked
    ctrl_write(32'h2, "irq_mask written 1", entry);
    wr(ADDR_IRQ_ENABLE, 32'h0);
    hclk_write(ADDR_IRQ_SET, 32'h2, "IRQ_SET while masked and disabled", entry);
    hclk_write(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE while masked", entry);
    expect_irq_held(entry, 8, 1'b0, "IRQ_ENABLE set while irq_mask is 1");
    ctrl_write(32'h0, "irq_mask written 0", entry);
    expect_irq_step(entry + 1, 1'b0, 1'b1, "irq_mask cleared after the bit was enabled");

    // a refused CTRL write leaves the mask
    expect_write_error(3'd1, ADDR_CTRL, 32'h2, "halfword CTRL write");
    expect_irq_held(trace_count - 4, 8, 1'b1, "halfword CTRL write of irq_mask 1");
    ctrl_write(32'h2, "irq_mask written 1", entry);
    expect_write_error(3'd0, ADDR_CTRL, 32'h0, "byte CTRL write");
    expect_irq_held(trace_count - 4, 8, 1'b0, "byte CTRL write of irq_mask 0");
    rd_check(ADDR_CTRL, 32'h2, "CTRL after a refused write");
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_IRQ_ENABLE, 32'h0);
    $display("[%0.1f ns] CTRL.irq_mask checked", $realtime);
  endtask

  task automatic check_bus_patterns();
    int ids [0:15];
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    ahb_command_t command;

    // parked bus: IDLE with the slave selected and a write pattern on the address lines
    for (int i = 0; i < 6; i++)
      ids[i] = ahb_push(1'b1, 2'b00, 1'b1, 3'd2, i[0] ? ADDR_IRQ_ENABLE : ADDR_CTRL, 32'hFFFF_FFFF);
    ids[6] = ahb_push_read(ADDR_IRQ_ENABLE);
    ahb_wait(ids[6], resp, data, waits);
    if (resp != RESP_OKAY || data !== 32'h0)
      fail($sformatf("IRQ_ENABLE after parked IDLE cycles: response %0d, data 0x%08h", resp, data));
    rd_check(ADDR_CTRL, 32'h0, "CTRL after parked IDLE cycles");

    // undefined-length burst with BUSY beats
    command.sel = 1'b1;
    command.write = 1'b0;
    command.size = 3'd2;
    command.burst = 3'b001;
    command.wdata = 32'h0;
    command.other_waits = 4'd0;
    command.after_ps = 64'd0;
    for (int i = 0; i < 5; i++) begin
      command.trans = i == 0 ? 2'b10 : (i[0] ? 2'b01 : 2'b11);
      command.addr = 16'(ADDR_ID + 4 * ((i + 1) / 2));
      ids[i] = ahb_push_command(command);
    end
    ahb_wait(ids[0], resp, data, waits);
    if (resp != RESP_OKAY || data !== ID_VALUE)
      fail($sformatf("burst beat 0: response %0d, data 0x%08h", resp, data));
    ahb_wait(ids[2], resp, data, waits);
    if (resp != RESP_OKAY || data !== 32'h1)
      fail($sformatf("burst beat after BUSY: response %0d, data 0x%08h", resp, data));
    ahb_wait(ids[4], resp, data, waits);
    if (resp != RESP_OKAY || data !== 32'h0)
      fail($sformatf("burst beat after BUSY: response %0d, data 0x%08h", resp, data));

    // back-to-back writes and reads, hclk and clk_smp registers mixed
    ids[0] = ahb_push_write(ADDR_IRQ_ENABLE, 32'h1);
    ids[1] = ahb_push_read(ADDR_IRQ_ENABLE);
    ids[2] = ahb_push_write(ADDR_IRQ_ENABLE, 32'h4);
    ids[3] = ahb_push_read(ADDR_IRQ_ENABLE);
    ids[4] = ahb_push_write(ADDR_WINDOW_START, 32'd100);
    ids[5] = ahb_push_write(ADDR_SWEEP_LAST, 32'd1000);
    ids[6] = ahb_push_read(ADDR_WINDOW_START);
    ids[7] = ahb_push_read(ADDR_ID);
    ids[8] = ahb_push_read(ADDR_SWEEP_LAST);
    ids[9] = ahb_push_write(ADDR_DC_SHIFT, 32'd3);
    ids[10] = ahb_push_read(ADDR_DC_SHIFT);
    ids[11] = ahb_push_write(ADDR_IRQ_ENABLE, 32'h0);
    ids[12] = ahb_push_read(ADDR_IRQ_ENABLE);
    ids[13] = ahb_push_read(ADDR_CORE_STATUS);
    ids[14] = ahb_push_read(ADDR_ID);
    for (int i = 0; i < 15; i++) begin
      ahb_wait(ids[i], resp, data, waits);
      if (resp != RESP_OKAY)
        fail($sformatf("back-to-back transfer %0d ended with response %0d", i, resp));
      if ((i == 1 && data !== 32'h1) || (i == 3 && data !== 32'h4) || (i == 6 && data !== 32'd100)
          || (i == 7 && data !== ID_VALUE) || (i == 8 && data !== 32'd1000)
          || (i == 10 && data !== 32'd3) || (i == 12 && data !== 32'h0)
          || (i == 13 && data !== 32'h0) || (i == 14 && data !== ID_VALUE))
        fail($sformatf("back-to-back transfer %0d read 0x%08h", i, data));
    end
    wr(ADDR_WINDOW_START, 32'd388);
    wr(ADDR_SWEEP_LAST, 32'd1799);
    wr(ADDR_DC_SHIFT, 32'd8);

    // transfers to another slave, with its wait states holding the bus
    command.sel = 1'b0;
    command.trans = 2'b10;
    command.write = 1'b1;
    command.size = 3'd2;
    command.burst = 3'b000;
    command.addr = ADDR_IRQ_ENABLE;
    command.wdata = 32'h7;
    command.other_waits = 4'd3;
    ids[0] = ahb_push_command(command);
    ids[1] = ahb_push_read(ADDR_ID);
    command.addr = ADDR_CTRL;
    command.wdata = 32'h3;
    command.other_waits = 4'd2;
    ids[2] = ahb_push_command(command);
    ids[3] = ahb_push_read(ADDR_IRQ_ENABLE);
    command.addr = ADDR_IRQ_SET;
    command.wdata = 32'h7;
    command.other_waits = 4'd1;
    ids[4] = ahb_push_command(command);
    ids[5] = ahb_push_read(ADDR_IRQ_STATUS);
    for (int i = 0; i < 6; i++) begin
      ahb_wait(ids[i], resp, data, waits);
      if (resp != RESP_OKAY)
        fail($sformatf("transfer %0d next to another slave ended with response %0d", i, resp));
      if ((i == 1 && data !== ID_VALUE) || (i == 3 && data !== 32'h0) || (i == 5 && data !== 32'h0))
        fail($sformatf("transfer %0d next to another slave read 0x%08h", i, data));
    end
    rd_check(ADDR_CTRL, 32'h0, "CTRL after a write to another slave");

    // error responses
    expect_error(1'b0, 3'd2, 16'h0028, "unused hclk register word");
    expect_write_error(3'd2, 16'h0028, 32'h7, "unused hclk register word");
    expect_write_error(3'd2, 16'h003C, 32'h7, "unused hclk register word");
    expect_write_error(3'd2, 16'h0026, 32'h7, "misaligned");
    expect_write_error(3'd0, ADDR_IRQ_SET, 32'h7, "byte size");
    expect_error(1'b0, 3'd1, ADDR_IRQ_SET, "halfword size");
    expect_write_error(3'd0, ADDR_CTRL, 32'h2, "byte size");
    rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after refused writes");
    rd_check(ADDR_CTRL, 32'h0, "CTRL after a refused write");
    expect_error(1'b0, 3'd2, 16'h0300, "unmapped");
    expect_error(1'b1, 3'd2, 16'h01A8, "unmapped");
    expect_error(1'b0, 3'd2, 16'h0208, "unmapped");
    expect_error(1'b0, 3'd2, 16'h2000, "unmapped");
    expect_error(1'b1, 3'd2, 16'h1C00, "unmapped");
    expect_error(1'b0, 3'd2, 16'h6000, "unmapped");
    expect_error(1'b0, 3'd2, 16'h9000, "unmapped");
    expect_error(1'b1, 3'd2, 16'hC000, "unmapped");
    expect_error(1'b0, 3'd2, 16'hFFFC, "unmapped");
    expect_error(1'b0, 3'd0, ADDR_ID, "byte size");
    expect_error(1'b1, 3'd1, ADDR_IRQ_ENABLE, "halfword size");
    expect_error(1'b1, 3'd0, ADDR_WINDOW_START, "byte size");
    expect_error(1'b0, 3'd3, ADDR_BASIS, "doubleword size");
    expect_error(1'b1, 3'd2, ADDR_PHASE_A, "write to read-back");
    expect_error(1'b1, 3'd2, 16'(ADDR_MAP1 + 4), "write to read-back");

    // good transfers right behind ERROR responses
    ids[0] = ahb_push(1'b1, 2'b10, 1'b0, 3'd2, 16'h0300, 32'h0);
    ids[1] = ahb_push_read(ADDR_ID);
    ids[2] = ahb_push(1'b1, 2'b10, 1'b1, 3'd1, ADDR_IRQ_ENABLE, 32'h7);
    ids[3] = ahb_push_read(ADDR_IRQ_ENABLE);
    for (int i = 0; i < 4; i++) begin
      ahb_wait(ids[i], resp, data, waits);
      if (resp != (i[0] ? RESP_OKAY : RESP_ERROR))
        fail($sformatf("transfer %0d around an ERROR ended with response %0d", i, resp));
      if ((i == 1 && data !== ID_VALUE) || (i == 3 && data !== 32'h0))
        fail($sformatf("transfer %0d after an ERROR read 0x%08h", i, data));
    end
    rd_check(ADDR_WINDOW_START, 32'd388, "WINDOW_START after a byte write");
    $display("[%0.1f ns] bus patterns and ERROR responses checked", $realtime);
  endtask

  task automatic check_busy_errors();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'h1;
    while (status[0] !== 1'b0 && polls < 20) begin
      rd(ADDR_STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b0)
      fail("STATUS.idle still 1 with CTRL.enable set");
    expect_error(1'b1, 3'd2, 16'(ADDR_BASIS + 4 * 5), "basis write while not idle");
    expect_error(1'b0, 3'd2, 16'(ADDR_BASIS + 4 * 600), "basis read while not idle");
    expect_error(1'b0, 3'd2, 16'(ADDR_PHASE_A + 4 * 7), "phase read-back while not idle");
    expect_error(1'b0, 3'd2, 16'(ADDR_PHASE_B), "phase read-back while not idle");
    expect_error(1'b0, 3'd2, 16'(ADDR_MAP0 + 4 * 3), "map read-back while not idle");
    expect_error(1'b0, 3'd2, 16'(ADDR_MAP1), "map read-back while not idle");
    $display("[%0.1f ns] read-back and basis access refused while not idle", $realtime);
  endtask

  // read one buffer region and compare it with the expected words
  task automatic read_back(input logic [15:0] base, input int words, input int source,
                           input string what);
    int ids [0:1023];
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] expected;
    int waits;
    int mismatches;
    int waits_max;
    mismatches = 0;
    waits_max = 0;
    for (int i = 0; i < words; i++)
      ids[i] = ahb_push_read(16'(base + 4 * i));
    for (int i = 0; i < words; i++) begin
      ahb_wait(ids[i], resp, data, waits);
      expected = base >= ADDR_MAP0 ? expect_mem[514 * source + 2 + i] : phase_mem[1024 * source + i];
      if (waits > waits_max)
        waits_max = waits;
      if (resp != RESP_OKAY)
        fail($sformatf("%s word %0d ended with response %0d", what, i, resp));
      else if (data !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s word %0d reads 0x%08h, expected 0x%08h", what, i, data, expected));
      end
    end
    $display("[%0.1f ns] %s of sweep %0d read back, %0d mismatches, up to %0d wait states",
             $realtime, what, source, mismatches, waits_max);
  endtask

  task automatic check_read_back();
    logic [31:0] status;
    int polls;
    int completed;
    int bank_a;
    int bank_b;
    logic nonzero;

    wr(ADDR_CTRL, 32'h0);
    status = 32'h0;
    polls = 0;
    while (status[0] !== 1'b1 && polls < 200) begin
      rd(ADDR_STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b1)
      fail("STATUS.idle not 1 after CTRL.enable was cleared");

    // windows complete into banks A and B in turn
    completed = 0;
    bank_a = -1;
    bank_b = -1;
    for (int s = 0; s < sweep_count; s++) begin
      nonzero = 1'b0;
      for (int w = 0; w < 1024; w++)
        if (phase_mem[1024 * s + w] !== 32'h0)
          nonzero = 1'b1;
      if (nonzero) begin
        if (completed % 2 == 0)
          bank_a = s;
        else
          bank_b = s;
        completed++;
      end
    end
    if (bank_a >= 0)
      read_back(ADDR_PHASE_A, 1024, bank_a, "phase bank A");
    if (bank_b >= 0)
      read_back(ADDR_PHASE_B, 1024, bank_b, "phase bank B");
    if (bank_sweep[0] >= 0)
      read_back(ADDR_MAP0, 512, bank_sweep[0], "map bank 0");
    if (bank_sweep[1] >= 0)
      read_back(ADDR_MAP1, 512, bank_sweep[1], "map bank 1");
    read_basis(1'b1);
  endtask

  // test modes

  // one capture: scan_en up and down with tck held low, then at least 100 ns low
  task automatic capture();
    tck_hold = 1'b1;
    wait (tck_stopped === 1'b1);
    #(10.0);
    scan_en = 1'b1;
    #(50.0);
    scan_en = 1'b0;
    #(150.0);
    tck_hold = 1'b0;
  endtask

  task automatic check_map_outputs(input logic valid, input string what);
    if (map_rd_valid !== valid || map_swap !== 1'b0 || map_bank !== 1'b0 || map_ready !== 1'b0)
      fail($sformatf("%s: map_rd_valid %b, map_swap %b, map_bank %b, map_ready %b, expected %b, 0, 0, 0",
                     what, map_rd_valid, map_swap, map_bank, map_ready, valid));
  endtask

  // access a clk_smp or clk_core register with tck running between captures
  task automatic read_in_capture(input logic [15:0] addr, input logic [31:0] expected, input string what);
    int id;
    int captures;
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    id = ahb_push_read(addr);
    captures = 0;
    while (result_id[id % 4096] != id && captures < 12) begin
      repeat (6) @(posedge tck);
      capture();
      captures++;
    end
    repeat (6) @(posedge tck);
    if (result_id[id % 4096] != id) begin
      $display("BENCH FAIL: %s: read of 0x%04h not served after %0d captures", what, addr, captures);
      $finish;
    end
    ahb_wait(id, resp, data, waits);
    if (resp != RESP_OKAY || data !== expected)
      fail($sformatf("%s: read of 0x%04h gave response %0d, data 0x%08h, expected 0x%08h", what, addr,
                     resp, data, expected));
    else
      $display("[%0.1f ns] %s: 0x%04h read in capture mode after %0d captures", $realtime, what,
               addr, captures);
  endtask

  // Test modes, seen at the ports: the reset pins act directly, each capture
  // gives clk_core exactly two pulses (the map port's three-edge read shows
  // them) and clk_smp some, and hclk flops run on tck.
  task automatic test_mode_sequence();
    logic [31:0] status;
    hclk_on_tck = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    map_rd_en = 1'b1;
    map_rd_addr = 10'd5;
    $display("[%0.1f ns] test mode", $realtime);

    // Assert both resets with an edge: no clock pulse reaches the domains
    // before a capture, so only the pins' edges reset them.
    #(100.0);
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    #(10.0);
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    #(100.0);
    check_map_outputs(1'b0, "test mode in reset");
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    #(300.0);
    check_map_outputs(1'b0, "test mode before the first capture");

    // the map read returns on the third pulse, two pulses a capture
    capture();
    check_map_outputs(1'b0, "after the first capture");
    capture();
    check_map_outputs(1'b1, "after the second capture");
    map_rd_en = 1'b0;
    capture();
    check_map_outputs(1'b1, "after the third capture");
    capture();
    check_map_outputs(1'b0, "after the fourth capture");

    // the core reset pin clears the port at once
    map_rd_en = 1'b1;
    capture();
    capture();
    check_map_outputs(1'b1, "before a core reset in test mode");
    core_rst_n = 1'b0;
    #(5.0);
    check_map_outputs(1'b0, "core reset in test mode");
    core_rst_n = 1'b1;
    map_rd_en = 1'b0;
    $display("[%0.1f ns] clk_core gave two pulses in each capture", $realtime);

    // the bus runs on tck
    @(posedge tck);
    #(0.5);
    ahb_hresetn = 1'b1;
    ahb_checks_on = 1'b1;
    repeat (4) @(posedge tck);
    rd_check(ADDR_ID, ID_VALUE, "ID in test mode");
    rd(ADDR_STATUS, status);
    if (status[2:1] !== 2'b00)
      fail($sformatf("STATUS 0x%08h in test mode with both resets released", status));

    // clk_smp and clk_core serve register reads from their capture pulses
    read_in_capture(ADDR_WINDOW_START, 32'd388, "clk_smp register");
    read_in_capture(ADDR_CORE_STATUS, 32'h0, "clk_core register");

    // the clk_smp reset pin shows at once in STATUS
    smp_rst_n = 1'b0;
    repeat (4) @(posedge tck);
    rd(ADDR_STATUS, status);
    if (status[2:1] !== 2'b01)
      fail($sformatf("STATUS 0x%08h in test mode with smp_rst_n low", status));
    smp_rst_n = 1'b1;

    // back to functional mode with every domain in reset
    tck_hold = 1'b1;
    wait (tck_stopped === 1'b1);
    ahb_checks_on = 1'b0;
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #(20.0);
    test_mode = 1'b0;
    hclk_on_tck = 1'b0;
    $display("[%0.1f ns] functional mode", $realtime);
  endtask

  // short reset pulses

  localparam real SHORT_PULSE = 15.0;

  real smp_edge_ns = 0.0;
  real core_edge_ns = 0.0;
  logic [31:0] event_registers [0:5];

  always @(posedge clk_smp)
    smp_edge_ns = $realtime;

  always @(posedge clk_core)
    core_edge_ns = $realtime;

  // Pulse smp_rst_n or core_rst_n low for 15 ns between two hclk edges, so
  // that it is released a given time after an edge of the domain's own clock.
  // With at_once set, a read of addr has its address phase at the first hclk
  // edge after the release. Marked samples are offered through a clk_smp
  // reset and its hold.
  task automatic short_pulse(input logic in_core, input real offset_ns, input logic at_once,
                             input logic [15:0] addr, output real release_ns, output int first);
    real period;
    real delay;
    string pin;
    string domain;
    period = in_core ? CORE_PERIOD : smp_period;
    pin = in_core ? "core_rst_n" : "smp_rst_n";
    domain = in_core ? "clk_core" : "clk_smp";
    delay = -1.0;
    while (delay < 0.5 || delay > HCLK_PERIOD - SHORT_PULSE - 0.5) begin
      @(posedge hclk);
      delay = offset_ns - ($realtime + SHORT_PULSE - (in_core ? core_edge_ns : smp_edge_ns));
      delay = delay - period * $floor(delay / period);
    end
    first = -1;
    if (at_once)
      first = ahb_push_read_after(addr, $realtime + delay + SHORT_PULSE);
    #(delay);
    if (in_core) begin
      core_rst_n = 1'b0;
    end else begin
      smp_rst_n = 1'b0;
      stream_active = 1'b1;
      fork
        begin
          offer_in_reset();
          stream_active = 1'b0;
        end
      join_none
    end
    #(SHORT_PULSE);
    if (in_core)
      core_rst_n = 1'b1;
    else
      smp_rst_n = 1'b1;
    release_ns = $realtime;
    $display("[%0.1f ns] %s low for %0.1f ns from %0.1f ns after an hclk edge, released %0.2f ns after a %s edge",
             $realtime, pin, SHORT_PULSE, delay, $realtime - (in_core ? core_edge_ns : smp_edge_ns),
             domain);
  endtask

  // record the event counters and IRQ_STATUS
  task automatic save_events();
    for (int i = 0; i < 5; i++)
      rd(16'(ADDR_COUNT + 4 * i), event_registers[i]);
    rd(ADDR_IRQ_STATUS, event_registers[5]);
  endtask

  task automatic check_events(input string what);
    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), event_registers[i], what);
    rd_check(ADDR_IRQ_STATUS, event_registers[5], what);
    if (ahb_irq !== |(event_registers[5][2:0] & irq_enable_value))
      fail($sformatf("%s: ahb_irq %b with IRQ_STATUS 0x%08h and IRQ_ENABLE %b", what, ahb_irq,
                     event_registers[5], irq_enable_value));
  endtask

  // The first read of a domain after its short reset may end with ERROR while
  // the slave sees the reset. Otherwise it must wait until the domain has left
  // reset, 10 of its cycles after the release, and return the reset value. An
  // earlier end or other data means a stray acknowledge.
  task automatic check_first_read(input int first, input logic at_once, input logic [15:0] addr,
                                  input logic [31:0] expected, input real release_ns, input real period,
                                  input string what);
    int id;
    int refused;
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    real done_ns;
    id = first;
    refused = 0;
    ahb_wait(id, resp, data, waits);
    if (at_once && accept_time[id % 4096] > release_ns + HCLK_PERIOD)
      fail($sformatf("bench: %s: first read not in the first cycle after the release", what));
    while (resp == RESP_ERROR && refused < 8) begin
      refused++;
      id = ahb_push_read(addr);
      ahb_wait(id, resp, data, waits);
    end
    done_ns = result_time[id % 4096] - release_ns;
    if (resp != RESP_OKAY) begin
      fail($sformatf("%s: read of 0x%04h ended with response %0d after %0d ERROR responses", what, addr,
                     resp, refused));
      return;
    end
    if (done_ns < 10.0 * period)
      fail($sformatf("%s: read of 0x%04h ended %0.1f ns after the release, before the domain left reset",
                     what, addr, done_ns));
    if (data !== expected)
      fail($sformatf("%s: first read of 0x%04h gave 0x%08h, expected 0x%08h", what, addr, data, expected));
    $display("[%0.1f ns] %s: first read served %0.1f ns after the release, %0d wait states, %0d ERROR before",
             $realtime, what, done_ns, waits, refused);
  endtask

  // Write CTRL.enable as the last of an odd number of clk_smp transfers, so
  // that the crossing holds that write with its toggle at 1, then pulse the
  // domain reset. Nothing may be replayed or acknowledged twice.
  task automatic short_smp_reset(input real offset_ns, input logic at_once);
    int first;
    real release_ns;
    logic [31:0] data;
    save_events();
    wr(ADDR_WINDOW_START, 32'd600);
    if (smp_transfers % 2 == 1)
      rd_check(ADDR_WINDOW_START, 32'd600, "WINDOW_START before a short clk_smp reset");
    wr(ADDR_CTRL, 32'h1);
    if (smp_transfers % 2 != 1)
      fail($sformatf("bench: %0d clk_smp transfers before a short reset", smp_transfers));

    short_pulse(1'b0, offset_ns, at_once, ADDR_WINDOW_START, release_ns, first);
    reset_shadow();
    if (!at_once) begin
      repeat (30) @(posedge hclk);
      first = ahb_push_read(ADDR_WINDOW_START);
    end
    check_first_read(first, at_once, ADDR_WINDOW_START, 32'd388, release_ns, smp_period,
                     "short clk_smp reset");

    // check reset values and the event registers
    rd_check(ADDR_CTRL, 32'h0, "CTRL after a short clk_smp reset");
    rd_check(ADDR_WINDOW_START, 32'd388, "WINDOW_START after a short clk_smp reset");
    rd_check(ADDR_LAST_QUALITY, 32'h0, "LAST_QUALITY after a short clk_smp reset");
    check_events("event register across a short clk_smp reset");

    // check that later transfers are served
    wr(ADDR_SWEEP_LAST, 32'd1500);
    rd_check(ADDR_SWEEP_LAST, 32'd1500, "SWEEP_LAST written after a short clk_smp reset");
    wr(ADDR_SWEEP_LAST, 32'd1799);
    rd(ADDR_CORE_STATUS, data);
  endtask

  // Read CORE_STATUS as the last of an odd number of clk_core transfers, then
  // pulse the domain reset.
  task automatic short_core_reset(input real offset_ns, input logic at_once);
    int first;
    real release_ns;
    logic [31:0] data;
    save_events();
    if (core_transfers % 2 == 1)
      rd(ADDR_LAST_RESID, data);
    rd(ADDR_CORE_STATUS, data);
    if (core_transfers % 2 != 1)
      fail($sformatf("bench: %0d clk_core transfers before a short reset", core_transfers));

    short_pulse(1'b1, offset_ns, at_once, ADDR_CORE_STATUS, release_ns, first);
    if (!at_once) begin
      repeat (30) @(posedge hclk);
      first = ahb_push_read(ADDR_CORE_STATUS);
    end
    check_first_read(first, at_once, ADDR_CORE_STATUS, 32'h0, release_ns, CORE_PERIOD,
                     "short clk_core reset");

    // check reset values and the event registers
    rd_check(ADDR_LAST_RESID, 32'h0, "LAST_RESID after a short clk_core reset");
    rd_check(ADDR_CORE_STATUS, 32'h0, "CORE_STATUS after a short clk_core reset");
    check_events("event register across a short clk_core reset");

    // check that later transfers are served
    rd_check(ADDR_WINDOW_START, smp_shadow[ADDR_WINDOW_START[8:2]],
             "WINDOW_START after a short clk_core reset");
    rd_check(ADDR_CORE_STATUS, 32'h0, "CORE_STATUS read again after a short clk_core reset");
  endtask

  // Place the release just after, a third and two thirds into, and just
  // before an edge of the domain's clock, each with the first read at once
  // and 30 hclk cycles later. The order of the two alternates, so that both
  // meet the toggle at 1 even if a missed reset has left it one transfer out
  // of step with the count.
  task automatic short_resets(input logic in_core);
    real period;
    real offset;
    string domain;
    period = in_core ? CORE_PERIOD : smp_period;
    domain = in_core ? "clk_core" : "clk_smp";
    $display("[%0.1f ns] short %s resets with the register crossing's toggle at 1", $realtime, domain);
    for (int placement = 0; placement < 4; placement++) begin
      offset = placement == 0 ? 0.3 : (placement == 3 ? period - 0.3 : placement * period / 3.0);
      for (int step = 0; step < 2; step++) begin
        if (in_core)
          short_core_reset(offset, (placement + step) % 2 == 0);
        else
          short_smp_reset(offset, (placement + step) % 2 == 0);
      end
    end
  endtask

  // Run one sweep, rejected by the gate, after the short clk_smp resets. Its
  // window must carry sweep number 0, as the first marker after a reset, so
  // no marker offered during a reset or its hold was taken.
  task automatic check_sweep_after_short_resets();
    logic [31:0] quality;
    logic [31:0] count;
    int polls;
    save_events();
    wr(ADDR_AMP_FLOOR, 32'hFFF);
    wr(ADDR_CTRL, 32'h1);
    $display("[%0.1f ns] sweep after the short clk_smp resets", $realtime);
    stream_active = 1'b1;
    @(posedge clk_smp);
    for (int i = 0; i < int'(smp_shadow[ADDR_WINDOW_START[8:2]]) + 1100; i++) begin
      #(DRIVE_DELAY);
      adc_valid = 1'b1;
      adc_marker = i == 0;
      adc_data = stream_mem[i % stream_length][11:0];
      @(posedge clk_smp);
    end
    #(DRIVE_DELAY);
    stream_idle();
    stream_active = 1'b0;

    // wait for the gate rejection to be counted
    count = event_registers[1];
    polls = 0;
    while (count == event_registers[1] && polls < 100) begin
      rd(ADDR_COUNT + 16'h4, count);
      polls++;
    end
    event_registers[1] = event_registers[1] + 1;
    event_registers[5][1] = 1'b1;
    check_events("event register after the sweep that follows the short clk_smp resets");
    rd(ADDR_LAST_QUALITY, quality);
    if (quality[11:0] === 12'd0)
      fail($sformatf("LAST_QUALITY 0x%08h after the sweep that follows the short clk_smp resets", quality));
    else if (quality[27:20] !== 8'd0)
      fail($sformatf("sweep number %0d after short clk_smp resets, expected 0: a marker in reset was taken",
                     quality[27:20]));
    else
      $display("[%0.1f ns] window after the short clk_smp resets has sweep number 0, LAST_QUALITY 0x%08h",
               $realtime, quality);
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_AMP_FLOOR, smp_reset_value(ADDR_AMP_FLOOR));
  endtask

  // Hold ahb_hresetn low for exactly 4 hclk cycles after an odd number of
  // clk_smp transfers, the last a write, and read that register in the first
  // cycle after the release.
  task automatic short_ahb_reset();
    int first;
    real release_ns;
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    rd(ADDR_IRQ_STATUS, data);
    if (data[2] !== 1'b1)
      fail($sformatf("bench: IRQ_STATUS 0x%08h before the short AHB reset, bit 2 not set", data));
    if (smp_transfers % 2 == 1)
      rd(ADDR_CTRL, data);
    wr(ADDR_WINDOW_START, 32'd700);
    if (smp_transfers % 2 != 1)
      fail($sformatf("bench: %0d clk_smp transfers before the AHB reset", smp_transfers));

    @(posedge hclk);
    #(0.5);
    ahb_reset_active = 1'b1;
    ahb_hresetn = 1'b0;
    $display("[%0.1f ns] AHB reset for 4 hclk cycles with the clk_smp crossing's toggle at 1", $realtime);
    repeat (4) @(posedge hclk);
    #(0.5);
    first = ahb_push_read(ADDR_WINDOW_START);
    ahb_hresetn = 1'b1;
    release_ns = $realtime;
    irq_enable_value = 3'b000;
    ahb_wait(first, resp, data, waits);
    ahb_reset_active = 1'b0;
    if (accept_time[first % 4096] > release_ns + HCLK_PERIOD)
      fail("bench: read after the short AHB reset not in the first cycle");
    if (resp != RESP_OKAY || data !== 32'd700)
      fail($sformatf("first read after a short AHB reset: response %0d, data 0x%08h, expected 0x%08h",
                     resp, data, 32'd700));
    else
      $display("[%0.1f ns] first read after the short AHB reset served with %0d wait states", $realtime,
               waits);

    // check that registers are kept, events cleared and later transfers served
    rd_check(ADDR_CTRL, smp_shadow[ADDR_CTRL[8:2]], "CTRL after a short AHB reset");
    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), 32'h0, "counter after a short AHB reset");
    rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a short AHB reset");
    rd(ADDR_CORE_STATUS, data);
    wr(ADDR_WINDOW_START, 32'd388);
    rd_check(ADDR_WINDOW_START, 32'd388, "WINDOW_START after a short AHB reset");
  endtask

  // long peer resets

  localparam int LONG_RESET_CYCLES = 2000;
  localparam int LONG_RESET_SWEEPS = 4;
  localparam int PLACEMENT_MARGIN = 100;

  int   replay_line = 0;
  logic replay_hold = 1'b0;
  logic replay_done = 1'b0;
  int   long_assert_line;
  int   long_release_line;

  // Play the case's first four sweeps again from its first line, with the
  // action codes left out. While replay_hold is set the stream stops and
  // adc_valid is low. The core cycle of each sweep's last sample is kept.
  task automatic replay_sweeps(input int end_line, input int last_lines [0:LONG_RESET_SWEEPS-1],
                               output int last_cycles [0:LONG_RESET_SWEEPS-1]);
    replay_line = 0;
    stream_active = 1'b1;
    @(posedge clk_smp);
    #(DRIVE_DELAY);
    while (replay_line < end_line) begin
      while (replay_hold) begin
        stream_idle();
        @(posedge clk_smp);
        #(DRIVE_DELAY);
      end
      adc_valid = 1'b1;
      adc_marker = stream_mem[replay_line][12];
      adc_data = stream_mem[replay_line][11:0];
      @(posedge clk_smp);
      for (int s = 0; s < LONG_RESET_SWEEPS; s++)
        if (last_lines[s] == replay_line)
          last_cycles[s] = core_cycle;
      replay_line++;
      #(DRIVE_DELAY);
    end
    stream_idle();
    stream_active = 1'b0;
  endtask

  // Assert the domain's reset with a read of one of its registers waiting,
  // hold it for LONG_RESET_CYCLES of its clock while polling the hclk
  // registers, and read the register again in the first hclk cycle after the
  // release. A clk_smp domain is configured and enabled again before the
  // stream goes on.
  task automatic hold_long_reset(input logic in_core, input logic [31:0] overruns_before);
    localparam logic [15:0] ADDR_COUNT_OVERRUN = ADDR_COUNT + 16'h10;
    logic [15:0] addr;
    string what;
    real period;
    real reset_ns;
    real release_ns;
    real poll_until;
    int probe;
    int first;
    int polls;
    logic [31:0] data;
    addr = in_core ? ADDR_CORE_STATUS : ADDR_WINDOW_START;
    what = in_core ? "long clk_core reset" : "long clk_smp reset";
    period = in_core ? CORE_PERIOD : smp_period;

    // assert with an access waiting on the domain
    probe = ahb_push_read(addr);
    ahb_wait_accepted(probe);
    if (in_core) begin
      @(posedge clk_core);
      #(0.2);
      core_rst_n = 1'b0;
    end else begin
      @(posedge clk_smp);
      #(0.2);
      smp_rst_n = 1'b0;
    end
    reset_ns = $realtime;
    long_assert_line = replay_line;
    $display("[%0.1f ns] %s asserted at replayed line %0d for %0d cycles", $realtime, what, replay_line,
             LONG_RESET_CYCLES);
    fork
      check_probe(probe, reset_ns, what);
    join_none

    // poll the hclk registers while the domain is held
    poll_until = reset_ns + LONG_RESET_CYCLES * period - 60.0 * HCLK_PERIOD;
    polls = 0;
    repeat (10) @(posedge hclk);
    while ($realtime < poll_until) begin
      rd(ADDR_IRQ_STATUS, data);
      if (data[2] !== 1'b1)
        fail($sformatf("%s: IRQ_STATUS 0x%08h in the reset, bit 2 lost", what, data));
      rd(ADDR_STATUS, data);
      if (data[in_core ? 2 : 1] !== 1'b1)
        fail($sformatf("%s: STATUS 0x%08h in the reset", what, data));
      rd(ADDR_COUNT_OVERRUN, data);
      if (data !== overruns_before)
        fail($sformatf("%s: COUNT_OVERRUN %0d in the reset, %0d before it", what, data, overruns_before));
      expect_error(1'b0, 3'd2, addr, what);
      polls++;
      repeat (50) @(posedge hclk);
    end

    // release just after an hclk edge, with a read in the first cycle after it
    while ($realtime < reset_ns + LONG_RESET_CYCLES * period)
      @(posedge hclk);
    #(0.5);
    first = ahb_push_read(addr);
    if (in_core) begin
      core_rst_n = 1'b1;
    end else begin
      replay_hold = 1'b1;
      smp_rst_n = 1'b1;
    end
    release_ns = $realtime;
    long_release_line = replay_line;
    $display("[%0.1f ns] %s released at replayed line %0d after %0.1f us, %0d polls of the hclk registers",
             $realtime, what, replay_line, (release_ns - reset_ns) / 1000.0, polls);
    if (!in_core)
      reset_shadow();
    check_first_read(first, 1'b1, addr, in_core ? 32'h0 : 32'd388, release_ns, period, what);

    // configure clk_smp again, then let the stream go on
    if (!in_core) begin
      apply_config(1);
      wr(ADDR_CTRL, 32'h1);
      replay_hold = 1'b0;
      $display("[%0.1f ns] stream goes on at replayed line %0d", $realtime, replay_line);
    end
  endtask

  // Hold smp_rst_n or core_rst_n low for 2,000 cycles of its clock in the
  // middle of the case's first four sweeps, played again with IRQ_STATUS
  // bit 2 set and only IRQ_ENABLE bit 2 set. The bit and ahb_irq stay set
  // throughout, the reset makes no overrun, the work it drops is counted as
  // aborted, and the sweeps after it are calibrated.
  task automatic long_peer_reset(input logic in_core);
    string what;
    int markers [0:LONG_RESET_SWEEPS-1];
    int last_lines [0:LONG_RESET_SWEEPS-1];
    int last_cycles [0:LONG_RESET_SWEEPS-1];
    int outcome [0:LONG_RESET_SWEEPS-1];
    int found;
    int window_start;
    int end_line;
    int assert_at;
    int window_end;
    int map_done;
    int swap_line;
    int a;
    int r;
    int expect_accept;
    int expect_abort;
    int swap_cycles [0:7];
    int swaps;
    int irq_low;
    int matched;
    logic [31:0] counts_before [0:4];
    logic [31:0] status_before;
    logic [31:0] data;
    logic [2:0] expected_irq;
    what = in_core ? "long clk_core reset" : "long clk_smp reset";

    // find the sweeps of the case
    found = 0;
    for (int i = 0; i < stream_length && found < LONG_RESET_SWEEPS; i++)
      if (stream_mem[i][12]) begin
        markers[found] = i;
        found++;
      end
    if (found < LONG_RESET_SWEEPS) begin
      fail($sformatf("bench: %s needs %0d sweeps in the case, it has %0d", what, LONG_RESET_SWEEPS, found));
      return;
    end
    apply_config(1);
    window_start = int'(smp_shadow[ADDR_WINDOW_START[8:2]][10:0]);
    for (int s = 0; s < LONG_RESET_SWEEPS; s++)
      last_lines[s] = markers[s] + int'(smp_shadow[ADDR_SWEEP_LAST[8:2]][10:0]);
    end_line = last_lines[LONG_RESET_SWEEPS - 1] + 1;

    // Assert inside the first sweep's residual pass (clk_core) or 123 samples
    // into the second sweep's window, while the first map is built (clk_smp).
    assert_at = markers[0] + window_start + 1023 + (in_core ? 600 : 900);

    rd(ADDR_IRQ_STATUS, status_before);
    if (status_before[2] !== 1'b1)
      fail($sformatf("bench: IRQ_STATUS 0x%08h before the %s, bit 2 not set", status_before, what));
    for (int i = 0; i < 5; i++)
      rd(16'(ADDR_COUNT + 4 * i), counts_before[i]);
    map_checks_on = 1'b0;
    wr(ADDR_IRQ_ENABLE, 32'h4);
    irq_enable_value = 3'b100;
    wr(ADDR_CTRL, 32'h1);
    repeat (2) @(posedge hclk);
    $display("[%0.1f ns] %s: %0d sweeps played again, IRQ_STATUS 0x%08h, only IRQ_ENABLE bit 2 set",
             $realtime, what, LONG_RESET_SWEEPS, status_before);

    // play, reset and watch ahb_irq and map_swap
    swaps = 0;
    irq_low = 0;
    replay_done = 1'b0;
    replay_hold = 1'b0;
    fork
      begin
        replay_sweeps(end_line, last_lines, last_cycles);
        repeat (SWAP_MAX + 100) @(posedge clk_core);
        replay_done = 1'b1;
      end
      begin
        wait (replay_line >= assert_at);
        hold_long_reset(in_core, counts_before[4]);
      end
      begin
        while (!replay_done) begin
          @(posedge hclk);
          if (ahb_irq !== 1'b1) begin
            if (irq_low == 0)
              fail($sformatf("%s: ahb_irq %b at replayed line %0d with IRQ_STATUS bit 2 set and enabled",
                             what, ahb_irq, replay_line));
            irq_low++;
          end
        end
      end
      begin
        while (!replay_done) begin
          @(posedge clk_core);
          if (map_swap === 1'b1 && core_rst_n === 1'b1) begin
            if (swaps < 8)
              swap_cycles[swaps] = core_cycle;
            swaps++;
          end
        end
      end
    join

    // expected outcome of each sweep, from where the reset fell
    a = long_assert_line;
    r = long_release_line;
    expect_accept = 0;
    expect_abort = 0;
    for (int s = 0; s < LONG_RESET_SWEEPS; s++) begin
      window_end = markers[s] + window_start + 1023;
      map_done = window_end + int'(1107.0 * CORE_PERIOD / smp_period);
      swap_line = last_lines[s] + int'(1165.0 * CORE_PERIOD / smp_period);
      outcome[s] = -1;
      if (swap_line < a - PLACEMENT_MARGIN)
        outcome[s] = OUTCOME_ACCEPT;
      else if (in_core && window_end + 2 * PLACEMENT_MARGIN < a && swap_line > a + PLACEMENT_MARGIN)
        outcome[s] = OUTCOME_LOST;
      else if (in_core && window_end > a + PLACEMENT_MARGIN && window_end < r - PLACEMENT_MARGIN)
        outcome[s] = OUTCOME_ABORT;
      else if (in_core && window_end > r + PLACEMENT_MARGIN)
        outcome[s] = OUTCOME_ACCEPT;
      else if (!in_core && window_end + 2 * PLACEMENT_MARGIN < a && map_done > a + PLACEMENT_MARGIN)
        outcome[s] = OUTCOME_ABORT;
      else if (!in_core && markers[s] < a - PLACEMENT_MARGIN && window_end > a + PLACEMENT_MARGIN)
        outcome[s] = OUTCOME_LOST;
      else if (!in_core && markers[s] > a + PLACEMENT_MARGIN && markers[s] < r - PLACEMENT_MARGIN)
        outcome[s] = OUTCOME_NONE;
      else if (!in_core && markers[s] > r + PLACEMENT_MARGIN)
        outcome[s] = OUTCOME_ACCEPT;
      if (outcome[s] < 0)
        fail($sformatf("bench: %s at lines %0d to %0d falls too close to an event of sweep %0d", what, a, r, s));
      expect_accept += outcome[s] == OUTCOME_ACCEPT;
      expect_abort += outcome[s] == OUTCOME_ABORT;
      $display("  sweep %0d: marker at line %0d, window end %0d, expected outcome %0d", s, markers[s],
               window_end, outcome[s]);
    end

    // counters, swaps and the interrupt
    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i),
               counts_before[i] + (i == 0 ? expect_accept : (i == 3 ? expect_abort : 0)),
               $sformatf("counter after the %s", what));
    if (swaps != expect_accept)
      fail($sformatf("%s: %0d map swaps, expected %0d", what, swaps, expect_accept));
    for (int s = 0; s < LONG_RESET_SWEEPS; s++)
      if (outcome[s] == OUTCOME_ACCEPT && last_lines[s] > r) begin
        matched = 0;
        for (int i = 0; i < swaps && i < 8; i++)
          if (swap_cycles[i] - 1 - last_cycles[s] >= SWAP_MIN && swap_cycles[i] - 1 - last_cycles[s] <= SWAP_MAX)
            matched = 1;
        if (matched == 0)
          fail($sformatf("%s: no map_swap %0d to %0d clk_core cycles after the last sample of sweep %0d",
                         what, SWAP_MIN, SWAP_MAX, s));
      end
    expected_irq[2] = 1'b1;
    expected_irq[1] = status_before[1] || expect_abort > 0;
    expected_irq[0] = status_before[0] || expect_accept > 0;
    rd_check(ADDR_IRQ_STATUS, {29'h0, expected_irq}, $sformatf("IRQ_STATUS after the %s", what));
    if (ahb_irq !== 1'b1 || irq_low != 0)
      fail($sformatf("%s: ahb_irq low at %0d hclk edges with IRQ_STATUS bit 2 set and enabled", what, irq_low));
    $display("[%0.1f ns] %s: IRQ_STATUS bit 2 and ahb_irq held, %0d accepted and %0d aborted sweeps, %0d swaps, no overrun",
             $realtime, what, expect_accept, expect_abort, swaps);

    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_IRQ_ENABLE, 32'h7);
    irq_enable_value = 3'b111;
  endtask

  // IRQ_SET and irq_mask across a peer reset

  // One pass of check_irq_across_peer_reset: set irq_mask as given and
  // IRQ_STATUS bit 2, then reset the domain with a read of it waiting.
  task automatic irq_peer_reset_pass(input logic in_core, input logic mask);
    localparam int BURST = 16;
    logic [15:0] addr;
    string what;
    real period;
    real reset_ns;
    real release_ns;
    int probe;
    int ids [0:1];
    int entry;
    int refused;
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    addr = in_core ? ADDR_CORE_STATUS : ADDR_WINDOW_START;
    what = $sformatf("clk_smp reset with irq_mask %b", mask);
    if (in_core)
      what = $sformatf("clk_core reset with irq_mask %b", mask);
    period = in_core ? CORE_PERIOD : smp_period;

    // set the mask and bit 2 with the domain running
    ctrl_write({30'h0, mask, 1'b1}, what, entry);
    hclk_write(ADDR_IRQ_SET, 32'h4, what, entry);
    if (mask)
      expect_irq_held(entry, 8, 1'b0, $sformatf("%s: IRQ_SET before the reset", what));
    else
      expect_irq_step(entry + 3, 1'b0, 1'b1, $sformatf("%s: IRQ_SET before the reset", what));

    // assert with a read of the domain waiting
    probe = ahb_push_read(addr);
    ahb_wait_accepted(probe);
    if (in_core) begin
      @(posedge clk_core);
      #(0.2);
      core_rst_n = 1'b0;
    end else begin
      @(posedge clk_smp);
      #(0.2);
      smp_rst_n = 1'b0;
    end
    reset_ns = $realtime;
    $display("[%0.1f ns] %s in mid-window", $realtime, what);
    fork
      check_probe(probe, reset_ns, what);
    join_none
    repeat (6) @(posedge hclk);
    rd(ADDR_STATUS, data);
    if (data[in_core ? 2 : 1] !== 1'b1)
      fail($sformatf("%s: STATUS 0x%08h in the reset", what, data));

    // CTRL is refused in a clk_smp reset and leaves the mask, and served in a clk_core reset
    if (!in_core) begin
      expect_write_error(3'd2, ADDR_CTRL, {30'h0, !mask, 1'b0}, what);
      expect_irq_held(trace_count - 4, 10, !mask, $sformatf("%s: CTRL write refused", what));
      expect_error(1'b0, 3'd2, ADDR_CTRL, what);
    end else begin
      ctrl_write({30'h0, !mask, 1'b1}, what, entry);
      expect_irq_step(entry + 1, !mask, mask, $sformatf("%s: irq_mask written in the reset", what));
      ctrl_write({30'h0, mask, 1'b1}, what, entry);
      expect_irq_step(entry + 1, mask, !mask, $sformatf("%s: irq_mask written back in the reset", what));
      rd_check(ADDR_CTRL, ctrl_value(), $sformatf("%s: CTRL in the reset", what));
      expect_error(1'b0, 3'd2, ADDR_CORE_STATUS, what);
    end

    // IRQ_SET in the reset, with a read right behind
    hclk_write(ADDR_IRQ_STATUS, 32'h4, what, entry);
    if (!mask)
      expect_irq_step(entry + 3, 1'b1, 1'b0, $sformatf("%s: IRQ_STATUS bit 2 cleared in the reset", what));
    ids[0] = ahb_push_write(ADDR_IRQ_SET, 32'h4);
    ids[1] = ahb_push_read(ADDR_IRQ_STATUS);
    ahb_wait(ids[0], resp, data, waits);
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("%s: IRQ_SET in the reset ended with response %0d after %0d wait states", what, resp, waits));
    ahb_wait(ids[1], resp, data, waits);
    if (resp != RESP_OKAY || data[2] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS right behind IRQ_SET in the reset: response %0d, data 0x%08h", what, resp,
                     data));
    if (!mask)
      expect_irq_step(accept_entry(ids[0]) + 3, 1'b0, 1'b1, $sformatf("%s: IRQ_SET in the reset", what));
    else
      expect_irq_held(accept_entry(ids[0]), 8, 1'b0, $sformatf("%s: IRQ_SET in the reset", what));
    hclk_write(ADDR_IRQ_STATUS, 32'h4, what, entry);

    // release just after an hclk edge, with IRQ_SET and clears from the first cycle
    while ($realtime < reset_ns + 40.0 * period)
      @(posedge hclk);
    @(posedge hclk);
    #(0.5);
    if (in_core) begin
      core_rst_n = 1'b1;
    end else begin
      smp_rst_n = 1'b1;
      reset_shadow();
    end
    release_ns = $realtime;
    irq_set_burst(2, BURST, release_ns, !mask, $sformatf("%s: IRQ_SET from the release", what), entry);
    if (entry < 0 || trace_ns[entry % TRACE_EDGES] > release_ns + HCLK_PERIOD)
      fail($sformatf("bench: %s: IRQ_SET not in the first cycle after the release", what));

    // the domain answers again, and the mask is kept
    refused = 0;
    ahb_read_resp(addr, data, resp, waits);
    while (resp == RESP_ERROR && refused < 8) begin
      refused++;
      ahb_read_resp(addr, data, resp, waits);
    end
    if (resp != RESP_OKAY)
      fail($sformatf("%s: read of 0x%04h after the reset ended with response %0d", what, addr, resp));
    else if (in_core ? data[2:1] !== 2'b00 : data !== 32'd388)
      fail($sformatf("%s: read of 0x%04h after the reset gave 0x%08h", what, addr, data));
    rd_check(ADDR_CTRL, ctrl_value(), $sformatf("%s: CTRL after the reset", what));
    rd(ADDR_IRQ_STATUS, data);
    if (data[2] !== 1'b0 || ahb_irq !== 1'b0)
      fail($sformatf("%s: IRQ_STATUS 0x%08h and ahb_irq %b after IRQ_SET and clears of bit 2", what, data, ahb_irq));
    $display("[%0.1f ns] %s: IRQ_SET served from the first cycle after the release, irq_mask kept, %0d ERROR before the domain answered",
             $realtime, what, refused);
  endtask

  // Play sweeps of the case with only IRQ_ENABLE bit 2 set and reset clk_smp
  // or clk_core in mid-window twice, first with irq_mask set and then clear.
  // In the reset, IRQ_SET is served with no wait state, CTRL is refused in a
  // clk_smp reset and leaves irq_mask, and served in a clk_core reset. From
  // the first hclk cycle after the release, IRQ_SET and clears of bit 2
  // alternate through the domain's reset hold. The domain then answers again,
  // and irq_mask is as it was.
  task automatic check_irq_across_peer_reset(input logic in_core);
    int marker;
    int line;
    logic playing;
    marker = -1;
    for (int i = 0; i < stream_length && marker < 0; i++)
      if (stream_mem[i][12])
        marker = i;
    if (marker < 0 || marker + 4000 > stream_length) begin
      fail("bench: the case has no sweeps for IRQ_SET across a peer reset");
      return;
    end
    map_checks_on = 1'b0;
    wr(ADDR_CTRL, 32'h0);
    apply_config(1);
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_IRQ_ENABLE, 32'h4);
    irq_enable_value = 3'b100;
    if (in_core)
      $display("[%0.1f ns] IRQ_SET and irq_mask across clk_core resets in mid-window", $realtime);
    else
      $display("[%0.1f ns] IRQ_SET and irq_mask across clk_smp resets in mid-window", $realtime);

    line = 0;
    playing = 1'b1;
    fork
      begin
        stream_active = 1'b1;
        @(posedge clk_smp);
        while (line < 4000 && playing) begin
          #(DRIVE_DELAY);
          adc_valid = 1'b1;
          adc_marker = stream_mem[marker + line][12];
          adc_data = stream_mem[marker + line][11:0];
          @(posedge clk_smp);
          line++;
        end
        #(DRIVE_DELAY);
        stream_idle();
        stream_active = 1'b0;
      end
      begin
        wait (line >= 600);
        irq_peer_reset_pass(in_core, 1'b1);
        irq_peer_reset_pass(in_core, 1'b0);
        playing = 1'b0;
      end
    join
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_IRQ_ENABLE, 32'h7);
    irq_enable_value = 3'b111;
  endtask

  // IRQ_SET across an AHB reset

  // Assert ahb_hresetn in the data phase of an IRQ_SET write and offer more
  // on the pins while it is low, with irq_mask set. Those writes are lost.
  // An IRQ_SET write in the first cycle after the release is served, a read
  // right behind sees it, and irq_mask reads 0.
  task automatic check_irq_set_across_ahb_reset();
    int ids [0:3];
    int id;
    real release_ns;
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    wr(ADDR_CTRL, 32'h2);
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_IRQ_ENABLE, 32'h7);
    irq_enable_value = 3'b111;

    // assert in the data phase of an IRQ_SET write
    @(posedge hclk);
    #(DRIVE_DELAY + 0.5);
    id = ahb_push_write(ADDR_IRQ_SET, 32'h1);
    repeat (2) @(posedge hclk);
    #(0.5);
    ahb_reset_active = 1'b1;
    ahb_hresetn = 1'b0;
    if (accept_id[id % 4096] != id || accept_time[id % 4096] < $realtime - 1.0)
      fail("bench: the IRQ_SET write was not in its data phase when ahb_hresetn asserted");
    $display("[%0.1f ns] AHB reset in the data phase of an IRQ_SET write, with irq_mask set", $realtime);

    // offer IRQ_SET writes on the pins while the reset is low
    repeat (3) begin
      @(posedge hclk);
      #(DRIVE_DELAY + 0.5);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      ahb_haddr = ADDR_IRQ_SET;
      ahb_hwdata = 32'h4;
    end

    // release with IRQ_SET in the first cycle, then reads and IRQ_ENABLE
    @(posedge hclk);
    #(0.5);
    ids[0] = ahb_push_write(ADDR_IRQ_SET, 32'h2);
    ids[1] = ahb_push_read(ADDR_IRQ_STATUS);
    ids[2] = ahb_push_read(ADDR_CTRL);
    ids[3] = ahb_push_write(ADDR_IRQ_ENABLE, 32'h2);
    ahb_hresetn = 1'b1;
    release_ns = $realtime;
    irq_enable_value = 3'b000;
    ahb_wait(ids[0], resp, data, waits);
    ahb_reset_active = 1'b0;
    if (accept_time[ids[0] % 4096] > release_ns + HCLK_PERIOD)
      fail("bench: IRQ_SET after the AHB reset not in the first cycle");
    if (resp != RESP_OKAY || waits != 0)
      fail($sformatf("IRQ_SET in the first cycle after an AHB reset: response %0d, %0d wait states", resp, waits));
    ahb_wait(ids[1], resp, data, waits);
    if (resp != RESP_OKAY || data !== 32'h2)
      fail($sformatf("IRQ_STATUS right behind the first IRQ_SET after an AHB reset: response %0d, data 0x%08h, expected 0x2",
                     resp, data));
    ahb_wait(ids[2], resp, data, waits);
    if (resp != RESP_OKAY || data !== ctrl_value())
      fail($sformatf("CTRL after an AHB reset with irq_mask set: response %0d, data 0x%08h, expected 0x%08h", resp,
                     data, ctrl_value()));
    ahb_wait(ids[3], resp, data, waits);
    irq_enable_value = 3'b010;
    expect_irq_step(accept_entry(ids[3]) + 3, 1'b0, 1'b1, "IRQ_ENABLE bit 1 after an AHB reset that cleared irq_mask");
    $display("[%0.1f ns] IRQ_SET lost in the AHB reset and served in the first cycle after it, irq_mask cleared",
             $realtime);
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_IRQ_ENABLE, 32'h7);
    irq_enable_value = 3'b111;
  endtask

  // STATUS.idle after an AHB reset

  // With the block idle for a while, hold ahb_hresetn low for 4 hclk cycles
  // and read STATUS from the first cycle after the release until idle
  // returns. It must read 0 for the first 4 cycles.
  task automatic check_idle_after_ahb_reset();
    int first;
    int polls;
    real release_ns;
    real idle_ns;
    logic [31:0] status;
    logic [1:0] resp;
    int waits;
    wr(ADDR_CTRL, 32'h0);
    status = 32'h0;
    polls = 0;
    while (status[0] !== 1'b1 && polls < 200) begin
      rd(ADDR_STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b1) begin
      fail("STATUS.idle not 1 before the AHB reset of the idle check");
      return;
    end
    repeat (10) @(posedge hclk);

    @(posedge hclk);
    #(0.5);
    ahb_reset_active = 1'b1;
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(0.5);
    first = ahb_push_read(ADDR_STATUS);
    ahb_hresetn = 1'b1;
    release_ns = $realtime;
    irq_enable_value = 3'b000;
    $display("[%0.1f ns] AHB reset for 4 hclk cycles with the block idle", $realtime);
    ahb_wait(first, resp, status, waits);
    ahb_reset_active = 1'b0;
    if (accept_time[first % 4096] > release_ns + HCLK_PERIOD)
      fail("bench: STATUS read after the AHB reset not in the first cycle");
    if (resp != RESP_OKAY || status !== 32'h0)
      fail($sformatf("STATUS in the first cycle after an AHB reset: response %0d, data 0x%08h, expected 0",
                     resp, status));

    // idle returns once the quiet count is full
    polls = 0;
    idle_ns = release_ns;
    while (status[0] !== 1'b1 && polls < 20) begin
      first = ahb_push_read(ADDR_STATUS);
      ahb_wait(first, resp, status, waits);
      idle_ns = result_time[first % 4096];
      polls++;
    end
    if (status[0] !== 1'b1)
      fail("STATUS.idle did not return after the AHB reset");
    else if (idle_ns - release_ns < 4.0 * HCLK_PERIOD)
      fail($sformatf("STATUS.idle read 1 %0.1f ns after the AHB reset", idle_ns - release_ns));
    else
      $display("[%0.1f ns] STATUS.idle read 0 after the AHB reset and 1 again %0.1f ns after it", $realtime,
               idle_ns - release_ns);
  endtask

  // sweep numbers past 255

  // After a clk_smp reset, 255 sweeps of 16 samples take the sweep number to
  // 254 without a window. Sweep 255, a whole sweep of the case, is rejected
  // by the gate, so its swap time passes with no map. The next sweep, number 0
  // again, plays the same samples with the gate open, and its result arrives
  // about 140 clk_core cycles after sweep 255's swap time. That result is not
  // late: it must be accepted and swap.
  task automatic check_sweep_number_wrap();
    localparam int SHORT_SWEEPS = 255;
    int marker;
    int length;
    int swaps;
    int swap_cycle;
    int last_cycle;
    logic done;
    logic [31:0] counts_before [0:4];
    logic [31:0] data;

    // take a whole sweep of the case, with the preamble before it
    marker = -1;
    for (int i = 0; i < stream_length && marker < 0; i++)
      if (stream_mem[i][12])
        marker = i;
    length = int'(smp_reset_value(ADDR_SWEEP_LAST)) + 1;
    if (marker < 400 || marker + length > stream_length) begin
      fail("bench: the case has no whole sweep after a preamble for the sweep number check");
      return;
    end

    // restart the sweep numbers
    wr(ADDR_CTRL, 32'h0);
    map_checks_on = 1'b0;
    stream_idle();
    @(posedge clk_smp);
    #(0.2);
    smp_rst_n = 1'b0;
    repeat (4) @(posedge clk_smp);
    smp_rst_n = 1'b1;
    reset_shadow();
    repeat (20) @(posedge clk_smp);
    apply_config(1);
    wr(ADDR_WINDOW_START, smp_reset_value(ADDR_WINDOW_START));
    wr(ADDR_SWEEP_LAST, smp_reset_value(ADDR_SWEEP_LAST));
    wr(ADDR_AMP_FLOOR, 32'hFFF);
    for (int i = 0; i < 5; i++)
      rd(16'(ADDR_COUNT + 4 * i), counts_before[i]);
    wr(ADDR_CTRL, 32'h1);
    $display("[%0.1f ns] sweep numbers: %0d short sweeps, then sweeps 255 and 0 from line %0d of the case",
             $realtime, SHORT_SWEEPS, marker);

    // play the sweeps and count the swaps
    swaps = 0;
    swap_cycle = 0;
    last_cycle = 0;
    done = 1'b0;
    fork
      begin
        stream_active = 1'b1;
        @(posedge clk_smp);
        for (int i = 0; i < 16 * SHORT_SWEEPS; i++) begin
          #(DRIVE_DELAY);
          adc_valid = 1'b1;
          adc_marker = i % 16 == 0;
          adc_data = stream_mem[i % marker][11:0];
          @(posedge clk_smp);
        end
        for (int sweep = 0; sweep < 2; sweep++) begin
          for (int i = 0; i < length; i++) begin
            #(DRIVE_DELAY);
            adc_valid = 1'b1;
            adc_marker = stream_mem[marker + i][12];
            adc_data = stream_mem[marker + i][11:0];
            @(posedge clk_smp);
            if (i == 600 && sweep == 0) begin
              fork
                wr(ADDR_AMP_FLOOR, smp_reset_value(ADDR_AMP_FLOOR));
              join_none
            end
          end
        end
        last_cycle = core_cycle;
        #(DRIVE_DELAY);
        stream_idle();
        stream_active = 1'b0;
        repeat (SWAP_MAX + 100) @(posedge clk_core);
        done = 1'b1;
      end
      begin
        while (!done) begin
          @(posedge clk_core);
          if (map_swap === 1'b1) begin
            swaps++;
            swap_cycle = core_cycle;
          end
        end
      end
    join

    // sweep 255 rejected by the gate, sweep 0 accepted on time
    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), counts_before[i] + ((i == 0 || i == 1) ? 1 : 0),
               "counter after the sweep numbers wrapped");
    if (swaps != 1)
      fail($sformatf("%0d map swaps after the sweep numbers wrapped, expected 1", swaps));
    else if (swap_cycle - 1 - last_cycle < SWAP_MIN || swap_cycle - 1 - last_cycle > SWAP_MAX)
      fail($sformatf("sweep 0 after the wrap swapped %0d clk_core cycles after its last sample",
                     swap_cycle - 1 - last_cycle));
    rd(ADDR_LAST_QUALITY, data);
    if (data[27:20] !== 8'd0)
      fail($sformatf("LAST_QUALITY 0x%08h after the sweep numbers wrapped, expected sweep number 0", data));
    rd(ADDR_CORE_STATUS, data);
    if (data[15:8] !== 8'd0 || data[1] !== 1'b1)
      fail($sformatf("CORE_STATUS 0x%08h after the sweep numbers wrapped, expected the map of sweep 0", data));
    $display("[%0.1f ns] sweep 0 after the wrap accepted, swap %0d clk_core cycles after its last sample",
             $realtime, swap_cycle - 1 - last_cycle);
    wr(ADDR_CTRL, 32'h0);
  endtask

  // a result after its own swap time

  // With SWEEP_LAST 50 a sweep's swap time falls about 100 clk_core cycles
  // before the result of its window at WINDOW_START 388 arrives. The result
  // is late: it is counted as an overrun, and no map swaps.
  task automatic check_late_result();
    int marker;
    int swaps;
    logic done;
    logic [31:0] counts_before [0:4];

    marker = -1;
    for (int i = 0; i < stream_length && marker < 0; i++)
      if (stream_mem[i][12])
        marker = i;
    if (marker < 0 || marker + 1500 > stream_length) begin
      fail("bench: the case has no sweep for the late result check");
      return;
    end
    wr(ADDR_CTRL, 32'h0);
    map_checks_on = 1'b0;
    wr(ADDR_WINDOW_START, smp_reset_value(ADDR_WINDOW_START));
    wr(ADDR_SWEEP_LAST, 32'd50);
    wr(ADDR_AMP_FLOOR, smp_reset_value(ADDR_AMP_FLOOR));
    for (int i = 0; i < 5; i++)
      rd(16'(ADDR_COUNT + 4 * i), counts_before[i]);
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_CTRL, 32'h1);
    $display("[%0.1f ns] late result: a sweep with SWEEP_LAST 50 and WINDOW_START 388", $realtime);

    swaps = 0;
    done = 1'b0;
    fork
      begin
        stream_active = 1'b1;
        @(posedge clk_smp);
        for (int i = 0; i < 1500; i++) begin
          #(DRIVE_DELAY);
          adc_valid = 1'b1;
          adc_marker = i == 0;
          adc_data = stream_mem[marker + i][11:0];
          @(posedge clk_smp);
        end
        #(DRIVE_DELAY);
        stream_idle();
        stream_active = 1'b0;
        repeat (SWAP_MAX + 100) @(posedge clk_core);
        done = 1'b1;
      end
      begin
        while (!done) begin
          @(posedge clk_core);
          if (map_swap === 1'b1)
            swaps++;
        end
      end
    join

    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), counts_before[i] + (i == 4 ? 1 : 0), "counter after a late result");
    if (swaps != 0)
      fail($sformatf("%0d map swaps after a late result", swaps));
    rd_check(ADDR_IRQ_STATUS, 32'h6, "IRQ_STATUS after a late result");
    $display("[%0.1f ns] late result counted as an overrun, no swap", $realtime);
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_SWEEP_LAST, smp_reset_value(ADDR_SWEEP_LAST));
  endtask

  // IRQ_SET against an overrun

  // A sweep with SWEEP_LAST 50 gives a late result, an overrun that sets
  // IRQ_STATUS bits 1 and 2 at one edge with no other event near it. A short
  // sweep with the calibration off first ends the sweep left open by the
  // previous check, whose last sample would otherwise come 50 samples ahead
  // of the first late sweep's and take its swap time. The first late sweep
  // times the edge from the marker, with bit 2 enabled alone. The second comes with irq_mask set: IRQ_STATUS records it and
  // ahb_irq stays low until the mask is cleared. The last two write IRQ_SET
  // in every cycle across the edge, bit 2 with bit 1 enabled alone and then
  // bit 1 with bit 2 enabled alone. The enabled bit shows the edge of the
  // event, which must fall on one of the writes.
  task automatic check_set_against_overrun();
    localparam int WRITES = 20;
    int marker;
    int marker_entry;
    int latency;
    int rise;
    int first;
    int entry;
    int set_bit;
    int ids [0:WRITES-1];
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    logic seen;
    logic [2:0] enable;
    logic [31:0] counts_before [0:4];

    marker = -1;
    for (int i = 0; i < stream_length && marker < 0; i++)
      if (stream_mem[i][12])
        marker = i;
    if (marker < 0 || marker + 1500 > stream_length) begin
      fail("bench: the case has no sweep for IRQ_SET against an overrun");
      return;
    end
    map_checks_on = 1'b0;
    latency = -1;
    $display("[%0.1f ns] IRQ_SET against an overrun: late results with SWEEP_LAST 50", $realtime);

    // close the open sweep
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_SWEEP_LAST, 32'd50);
    stream_active = 1'b1;
    @(posedge clk_smp);
    for (int i = 0; i < 100; i++) begin
      #(DRIVE_DELAY);
      adc_valid = 1'b1;
      adc_marker = i == 0;
      adc_data = stream_mem[marker + i][11:0];
      @(posedge clk_smp);
    end
    #(DRIVE_DELAY);
    stream_idle();
    stream_active = 1'b0;
    repeat (SWAP_MAX + 100) @(posedge clk_core);

    for (int trial = 0; trial < 4; trial++) begin
      set_bit = trial == 2 ? 2 : 1;
      enable = trial == 2 ? 3'b010 : 3'b100;
      wr(ADDR_CTRL, 32'h0);
      wr(ADDR_WINDOW_START, smp_reset_value(ADDR_WINDOW_START));
      wr(ADDR_SWEEP_LAST, 32'd50);
      wr(ADDR_AMP_FLOOR, smp_reset_value(ADDR_AMP_FLOOR));
      wr(ADDR_IRQ_STATUS, 32'h7);
      wr(ADDR_IRQ_ENABLE, {29'h0, enable});
      irq_enable_value = enable;
      for (int i = 0; i < 5; i++)
        rd(16'(ADDR_COUNT + 4 * i), counts_before[i]);
      wr(ADDR_CTRL, trial == 1 ? 32'h3 : 32'h1);

      // play the sweep while the interrupt is followed
      marker_entry = -1;
      rise = -1;
      first = -1;
      fork
        begin
          stream_active = 1'b1;
          @(posedge clk_smp);
          for (int i = 0; i < 1500; i++) begin
            #(DRIVE_DELAY);
            adc_valid = 1'b1;
            adc_marker = i == 0;
            adc_data = stream_mem[marker + i][11:0];
            @(posedge clk_smp);
            if (i == 0)
              marker_entry = trace_count;
          end
          #(DRIVE_DELAY);
          stream_idle();
          stream_active = 1'b0;
          repeat (SWAP_MAX + 100) @(posedge clk_core);
        end
        begin
          wait (marker_entry >= 0);

          // write IRQ_SET in every cycle from 8 edges before the expected event
          if (trial >= 2) begin
            while (trace_count < marker_entry + latency - 12)
              @(posedge hclk);
            #(DRIVE_DELAY + 0.5);
            for (int i = 0; i < WRITES; i++)
              ids[i] = ahb_push_write(ADDR_IRQ_SET, 32'h1 << set_bit);
            for (int i = 0; i < WRITES; i++) begin
              ahb_wait(ids[i], resp, data, waits);
              if (resp != RESP_OKAY || waits != 0)
                fail($sformatf("IRQ_SET write %0d around an overrun: response %0d, %0d wait states", i, resp,
                               waits));
            end
            first = accept_entry(ids[0]);
            if (accept_entry(ids[WRITES - 1]) != first + WRITES - 1)
              fail("bench: the IRQ_SET writes around the overrun were not back to back");
          end

          // find the edge at which ahb_irq rises
          if (trial != 1) begin
            for (int n = marker_entry; rise < 0 && n < marker_entry + 4000; n++) begin
              irq_at(n, seen);
              if (seen === 1'b1)
                rise = n;
            end
          end else
            expect_irq_held(marker_entry, latency + 100, 1'b0, "overrun while irq_mask is 1");
        end
      join

      // the overrun is counted as usual and sets bits 1 and 2
      for (int i = 0; i < 5; i++)
        rd_check(16'(ADDR_COUNT + 4 * i), counts_before[i] + (i == 4 ? 1 : 0), "counter after a late result");
      rd_check(ADDR_IRQ_STATUS, 32'h6, "IRQ_STATUS after a late result");
      if (trial != 1 && rise < 0) begin
        fail("ahb_irq did not rise for the overrun of a late result");
        break;
      end
      case (trial)
        0: begin
          latency = rise - marker_entry;
          $display("[%0.1f ns] ahb_irq rose %0d hclk edges after the marker of a late result", $realtime,
                   latency);
        end
        1: begin
          ctrl_write(32'h0, "irq_mask written 0 after an overrun", entry);
          expect_irq_step(entry + 1, 1'b0, 1'b1, "irq_mask cleared after an overrun while masked");
          $display("[%0.1f ns] overrun recorded while irq_mask was 1", $realtime);
        end
        default: begin
          if (rise - marker_entry < latency - 3 || rise - marker_entry > latency + 3)
            fail($sformatf("ahb_irq rose %0d hclk edges after the marker of a late result with IRQ_SET writes of bit %0d, %0d without",
                           rise - marker_entry, set_bit, latency));
          else if (rise - 1 < first + 2 || rise - 1 > first + WRITES + 1)
            fail($sformatf("bench: the overrun landed %0d edges after the first IRQ_SET write took effect, outside the %0d writes",
                           rise - 1 - first - 2, WRITES));
          else
            $display("[%0.1f ns] IRQ_SET bit %0d and an overrun landed at one edge, write %0d of %0d", $realtime,
                     set_bit, rise - 1 - first - 2, WRITES);
        end
      endcase
    end
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_SWEEP_LAST, smp_reset_value(ADDR_SWEEP_LAST));
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_IRQ_ENABLE, 32'h7);
    irq_enable_value = 3'b111;
  endtask

  // IRQ_SET against an accepted sweep

  // An accepted sweep sets IRQ_STATUS bit 0 alone, so no other bit can show
  // the edge of its event. The first sweep of the case, played again with
  // its first configuration, times that edge from the marker with bit 0
  // enabled alone. The next two write IRQ_SET bit 0 in 20 consecutive cycles
  // across the expected edge, and read COUNT_ACCEPT right behind the last
  // write. ahb_irq still low one edge after the first write lands shows that
  // the event came no earlier, and the read, which sees the last write's
  // edge, shows that it came no later. The event must be counted once.
  task automatic check_set_against_accept();
    localparam int WRITES = 20;
    int marker;
    int sweep_end;
    int marker_entry;
    int latency;
    int rise;
    int first;
    int search_start;
    int read_id;
    int ids [0:WRITES-1];
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] count_after;
    int waits;
    logic seen;
    logic [31:0] counts_before [0:4];

    marker = -1;
    for (int i = 0; i < stream_length && marker < 0; i++)
      if (stream_mem[i][12])
        marker = i;
    sweep_end = sweep_count > 0 ? sweep_last[0] + 1 - marker : 0;
    if (marker < 0 || sweep_count == 0 || sweep_outcome[0] != OUTCOME_ACCEPT || marker + sweep_end > stream_length) begin
      fail("bench: the case has no accepted first sweep for IRQ_SET against an accepted sweep");
      return;
    end
    map_checks_on = 1'b0;
    latency = -1;
    $display("[%0.1f ns] IRQ_SET against an accepted sweep: sweep 0 played again, %0d samples", $realtime,
             sweep_end);

    for (int trial = 0; trial < 3; trial++) begin
      wr(ADDR_CTRL, 32'h0);
      apply_config(0);
      wr(ADDR_IRQ_STATUS, 32'h7);
      wr(ADDR_IRQ_ENABLE, 32'h1);
      irq_enable_value = 3'b001;
      for (int i = 0; i < 5; i++)
        rd(16'(ADDR_COUNT + 4 * i), counts_before[i]);
      wr(ADDR_CTRL, 32'h1);

      // play the sweep while the interrupt is followed
      marker_entry = -1;
      rise = -1;
      first = -1;
      read_id = -1;
      fork
        begin
          stream_active = 1'b1;
          @(posedge clk_smp);
          for (int i = 0; i < sweep_end; i++) begin
            #(DRIVE_DELAY);
            adc_valid = 1'b1;
            adc_marker = i == 0;
            adc_data = stream_mem[marker + i][11:0];
            @(posedge clk_smp);
            if (i == 0)
              marker_entry = trace_count;
          end
          #(DRIVE_DELAY);
          stream_idle();
          stream_active = 1'b0;
          repeat (SWAP_MAX + 100) @(posedge clk_core);
        end
        begin
          wait (marker_entry >= 0);

          // write IRQ_SET in every cycle from 10 or 6 edges before the expected event
          if (trial > 0) begin
            while (trace_count < marker_entry + latency - (trial == 1 ? 14 : 10))
              @(posedge hclk);
            #(DRIVE_DELAY + 0.5);
            for (int i = 0; i < WRITES; i++)
              ids[i] = ahb_push_write(ADDR_IRQ_SET, 32'h1);
            read_id = ahb_push_read(ADDR_COUNT);
            for (int i = 0; i < WRITES; i++) begin
              ahb_wait(ids[i], resp, data, waits);
              if (resp != RESP_OKAY || waits != 0)
                fail($sformatf("IRQ_SET write %0d around an accepted sweep: response %0d, %0d wait states", i,
                               resp, waits));
            end
            ahb_wait(read_id, resp, count_after, waits);
            if (resp != RESP_OKAY)
              fail($sformatf("COUNT_ACCEPT read behind the IRQ_SET writes ended with response %0d", resp));
            first = accept_entry(ids[0]);
            if (accept_entry(ids[WRITES - 1]) != first + WRITES - 1 || accept_entry(read_id) != first + WRITES)
              fail("bench: the IRQ_SET writes and the read around the accepted sweep were not back to back");
          end

          // find the edge at which ahb_irq rises. After the writes the
          // marker's edge can be older than the trace holds, and an entry
          // read from outside it is unknown, which a two-state simulator
          // turns into 0 or 1, so the search starts at the oldest edge held.
          search_start = marker_entry;
          if (trial > 0 && trace_count - TRACE_EDGES + 1 > search_start)
            search_start = trace_count - TRACE_EDGES + 1;
          for (int n = search_start; rise < 0 && n < marker_entry + 4000; n++) begin
            irq_at(n, seen);
            if (seen === 1'b1)
              rise = n;
          end
        end
      join

      // the accepted sweep is counted once and sets bit 0 alone
      for (int i = 0; i < 5; i++)
        rd_check(16'(ADDR_COUNT + 4 * i), counts_before[i] + (i == 0 ? 1 : 0), "counter after an accepted sweep");
      rd_check(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after an accepted sweep");
      if (rise < 0) begin
        fail("ahb_irq did not rise for an accepted sweep");
        break;
      end
      if (trial == 0) begin
        latency = rise - marker_entry;
        $display("[%0.1f ns] ahb_irq rose %0d hclk edges after the marker of an accepted sweep", $realtime,
                 latency);
      end else if (rise != first + 3) begin
        fail($sformatf("bench: ahb_irq rose %0d edges after the first IRQ_SET write, so the accepted sweep came before the writes",
                       rise - first));
      end else if (count_after !== counts_before[0] + 1) begin
        if (count_after === counts_before[0])
          fail($sformatf("COUNT_ACCEPT %0d right behind the IRQ_SET writes, expected %0d: the accepted sweep was lost or came after the writes",
                         count_after, counts_before[0] + 1));
        else
          fail($sformatf("COUNT_ACCEPT %0d right behind the IRQ_SET writes, expected %0d", count_after,
                         counts_before[0] + 1));
      end else begin
        $display("[%0.1f ns] IRQ_SET bit 0 and an accepted sweep landed at one edge, expected at write %0d of %0d",
                 $realtime, marker_entry + latency - 1 - first - 2, WRITES);
      end
    end
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_IRQ_ENABLE, 32'h7);
    irq_enable_value = 3'b111;
  endtask

  // walker rate against the deadline

  // The first sweep of the case is played again with its configuration and
  // its last sample 33 samples before the window's last sample, so that the
  // swap comes about 1,135 clk_core cycles after that sample. With one fit
  // unit the plan budgets a complete map 1,126 cycles after the window's last
  // sample (Map deadline), one more for each step in which the walker only
  // advances, and 1,024 entries then take 1,024 cycles only while the walker
  // gives one entry a cycle wherever one of its first three rules holds. The
  // sweep must be accepted.
  task automatic check_walk_deadline();
    localparam int EARLY_END = 33;
    localparam int BASE_BUDGET = 1126;
    int window;
    int budget;
    int advances;
    int step;
    int previous;
    logic [15:0] entry;
    logic [31:0] data;
    int marker;
    int last_cycle;
    int window_cycle;
    int swap_cycle;
    int swaps;
    logic done;
    logic [31:0] counts_before [0:4];

    marker = -1;
    for (int i = 0; i < stream_length && marker < 0; i++)
      if (stream_mem[i][12])
        marker = i;
    if (marker < 0 || sweep_count == 0 || sweep_outcome[0] != OUTCOME_ACCEPT) begin
      fail("bench: the case has no accepted first sweep for the walker deadline check");
      return;
    end

    // count the steps of the expected map in which the walker only advances
    advances = 0;
    previous = 0;
    for (int k = 0; k < 1024; k++) begin
      entry = expected_entry(0, 10'(k));
      step = int'(entry[15:6]) - previous;
      previous = int'(entry[15:6]);
      if (step > 2)
        advances += (step - 1) / 2;
    end
    budget = BASE_BUDGET + advances;

    map_checks_on = 1'b0;
    wr(ADDR_CTRL, 32'h0);
    apply_config(0);
    rd(ADDR_WINDOW_START, data);
    window = int'(data);
    if (marker + window + 1100 > stream_length) begin
      fail("bench: the first sweep of the case is too short for the walker deadline check");
      return;
    end
    wr(ADDR_SWEEP_LAST, window + 1023 - EARLY_END);
    $display("[%0.1f ns] walker deadline: WINDOW_START %0d, SWEEP_LAST %0d, map due %0d clk_core cycles after the window (%0d advances)",
             $realtime, window, window + 1023 - EARLY_END, budget, advances);

    // close the open sweep with the calibration off
    stream_active = 1'b1;
    @(posedge clk_smp);
    for (int i = 0; i < 100; i++) begin
      #(DRIVE_DELAY);
      adc_valid = 1'b1;
      adc_marker = i == 0;
      adc_data = stream_mem[marker + i][11:0];
      @(posedge clk_smp);
    end
    #(DRIVE_DELAY);
    stream_idle();
    stream_active = 1'b0;
    repeat (SWAP_MAX + 100) @(posedge clk_core);

    for (int i = 0; i < 5; i++)
      rd(16'(ADDR_COUNT + 4 * i), counts_before[i]);
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_CTRL, 32'h1);

    swaps = 0;
    swap_cycle = 0;
    last_cycle = 0;
    window_cycle = 0;
    done = 1'b0;
    fork
      begin
        stream_active = 1'b1;
        @(posedge clk_smp);
        for (int i = 0; i < window + 1100; i++) begin
          #(DRIVE_DELAY);
          adc_valid = 1'b1;
          adc_marker = i == 0;
          adc_data = stream_mem[marker + i][11:0];
          @(posedge clk_smp);
          if (i == window + 1023 - EARLY_END)
            last_cycle = core_cycle;
          if (i == window + 1023)
            window_cycle = core_cycle;
        end
        #(DRIVE_DELAY);
        stream_idle();
        stream_active = 1'b0;
        repeat (SWAP_MAX + 100) @(posedge clk_core);
        done = 1'b1;
      end
      begin
        while (!done) begin
          @(posedge clk_core);
          if (map_swap === 1'b1) begin
            swaps++;
            #(0.1);
            swap_cycle = core_cycle - 1;
          end
        end
      end
    join

    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), counts_before[i] + (i == 0 ? 1 : 0), "counter after the walker deadline sweep");
    rd_check(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the walker deadline sweep");
    if (swaps != 1) begin
      fail($sformatf("%0d map swaps for a sweep whose map is due %0d clk_core cycles after its window", swaps,
                     budget));
    end else begin
      if (swap_cycle - window_cycle < budget)
        fail($sformatf("bench: the swap came %0d clk_core cycles after the window's last sample, before the budget of %0d",
                       swap_cycle - window_cycle, budget));
      $display("[%0.1f ns] walker deadline: map_swap %0d cycles after the sweep's last sample, %0d after the window's",
               $realtime, swap_cycle - last_cycle, swap_cycle - window_cycle);
    end
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_SWEEP_LAST, smp_reset_value(ADDR_SWEEP_LAST));
    wr(ADDR_WINDOW_START, smp_reset_value(ADDR_WINDOW_START));
  endtask

  // filter state after a clk_smp reset

  // A window at WINDOW_START 2 takes the quadrature of its first 13 samples
  // partly from the Hilbert filter's state at the marker. With the marker on
  // the first sample after a clk_smp reset, that state is the reset state, so
  // the stored window must not depend on the samples before the reset. Two
  // windows after different samples are compared word by word through
  // read-back of phase bank A. WINDOW_START 2 lies below the range that
  // firmware may use, and is taken only because no start in that range shows
  // the filter's state at reset. A smaller start opens no window in the first
  // sweep, because the first sample behind the marker is still placed by the
  // copy that the marker replaces.
  task automatic check_front_end_reset();
    localparam logic [15:0] ADDR_COUNT_GATE = ADDR_COUNT + 16'h4;
    localparam int WORDS = 32;
    logic [31:0] words [0:1][0:WORDS-1];
    logic [31:0] quality [0:1];
    logic [31:0] status;
    logic [31:0] gates_before;
    logic [31:0] gates_after;
    int marker;
    int polls;
    int mismatches;

    marker = -1;
    for (int i = 0; i < stream_length && marker < 0; i++)
      if (stream_mem[i][12])
        marker = i;
    if (marker < 0 || marker + 1100 > stream_length) begin
      fail("bench: the case has no sweep for the front end reset check");
      return;
    end
    $display("[%0.1f ns] front end after a clk_smp reset: two windows at WINDOW_START 2", $realtime);

    for (int trial = 0; trial < 2; trial++) begin
      // feed samples that differ between the trials, then reset
      wr(ADDR_CTRL, 32'h0);
      stream_active = 1'b1;
      @(posedge clk_smp);
      for (int i = 0; i < 200; i++) begin
        #(DRIVE_DELAY);
        adc_valid = 1'b1;
        adc_marker = 1'b0;
        adc_data = trial == 0 ? stream_mem[i][11:0] : 12'(noise());
        @(posedge clk_smp);
      end
      #(DRIVE_DELAY);
      stream_idle();
      @(posedge clk_smp);
      #(0.2);
      smp_rst_n = 1'b0;
      repeat (4) @(posedge clk_smp);
      smp_rst_n = 1'b1;
      reset_shadow();
      repeat (20) @(posedge clk_smp);

      // the marker is the first sample after the reset
      rd(ADDR_COUNT_GATE, gates_before);
      wr(ADDR_WINDOW_START, 32'd2);
      wr(ADDR_AMP_FLOOR, 32'hFFF);
      wr(ADDR_CTRL, 32'h1);
      @(posedge clk_smp);
      for (int i = 0; i < 1100; i++) begin
        #(DRIVE_DELAY);
        adc_valid = 1'b1;
        adc_marker = i == 0;
        adc_data = stream_mem[marker + i][11:0];
        @(posedge clk_smp);
      end
      #(DRIVE_DELAY);
      stream_idle();
      stream_active = 1'b0;

      // read the window back once idle
      wr(ADDR_CTRL, 32'h0);
      status = 32'h0;
      polls = 0;
      while (status[0] !== 1'b1 && polls < 200) begin
        rd(ADDR_STATUS, status);
        polls++;
      end
      if (status[0] !== 1'b1)
        fail("STATUS.idle not 1 after the window of the front end reset check");
      rd(ADDR_COUNT_GATE, gates_after);
      if (gates_after != gates_before + 1)
        fail($sformatf("bench: the window of the front end reset check was not rejected by the gate (COUNT_GATE %0d, %0d before)",
                       gates_after, gates_before));
      for (int w = 0; w < WORDS; w++)
        rd(16'(ADDR_PHASE_A + 4 * w), words[trial][w]);
      rd(ADDR_LAST_QUALITY, quality[trial]);
    end

    // compare the two windows
    mismatches = 0;
    for (int w = 0; w < WORDS; w++)
      if (words[0][w] !== words[1][w]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("phase word %0d after a clk_smp reset depends on the samples before it: 0x%08h and 0x%08h",
                         w, words[0][w], words[1][w]));
      end
    if (quality[0] !== quality[1])
      fail($sformatf("LAST_QUALITY after a clk_smp reset depends on the samples before it: 0x%08h and 0x%08h",
                     quality[0], quality[1]));
    $display("[%0.1f ns] front end after a clk_smp reset: %0d of %0d phase words differ, LAST_QUALITY 0x%08h",
             $realtime, mismatches, WORDS, quality[0]);
    wr(ADDR_WINDOW_START, smp_reset_value(ADDR_WINDOW_START));
    wr(ADDR_AMP_FLOOR, smp_reset_value(ADDR_AMP_FLOOR));
  endtask

  // counter saturation

  // Play sweeps of 16 samples at WINDOW_START 15. Each window opens on the
  // last sample of its sweep and the next marker aborts it, which is the
  // fastest legal way to make events: one every 178 ns, against a round trip
  // of the event channel of about 110 ns. The other per-cycle processes of
  // the bench wait meanwhile, because these million samples set the run
  // time of the bench.
  task automatic play_short_sweeps(input int count);
    background_paused = 1'b1;
    stream_active = 1'b1;
    for (int sweep = 0; sweep < count; sweep++) begin
      for (int i = 0; i < 16; i++) begin
        @(negedge clk_smp);
        adc_valid = 1'b1;
        adc_marker = i == 0;
        adc_data = stream_mem[i][11:0];
      end
    end
    @(negedge clk_smp);
    stream_idle();
    stream_active = 1'b0;
    background_paused = 1'b0;
    repeat (40) @(posedge hclk);
  endtask

  // Take COUNT_ABORT to 0xFFFF and hold it there. The first window sample
  // of the last short sweep waits in the Hilbert filter until the next
  // sweep's samples push it out, and that sweep's marker then aborts the
  // window, so n markers give n - 1 aborts.
  task automatic check_counter_saturation();
    localparam logic [15:0] ADDR_COUNT_ABORT = ADDR_COUNT + 16'hC;
    map_checks_on = 1'b0;
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_WINDOW_START, 32'd15);
    for (int i = 0; i < 5; i++)
      wr(16'(ADDR_COUNT + 4 * i), 32'h0);
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_CTRL, 32'h1);
    $display("[%0.1f ns] counter saturation: short sweeps at WINDOW_START 15", $realtime);

    // count each abort up to one below the limit
    play_short_sweeps(1001);
    rd_check(ADDR_COUNT_ABORT, 32'd1000, "COUNT_ABORT after 1,001 short sweeps");
    play_short_sweeps(64534);
    rd_check(ADDR_COUNT_ABORT, 32'hFFFE, "COUNT_ABORT after 65,535 short sweeps");
    $display("[%0.1f ns] 65,534 aborts counted", $realtime);

    // reach the limit and stay there
    play_short_sweeps(1);
    rd_check(ADDR_COUNT_ABORT, 32'hFFFF, "COUNT_ABORT at its limit");
    play_short_sweeps(20);
    rd_check(ADDR_COUNT_ABORT, 32'hFFFF, "COUNT_ABORT 20 aborts past its limit");
    for (int i = 0; i < 5; i++)
      if (i != 3)
        rd_check(16'(ADDR_COUNT + 4 * i), 32'h0, "other counter after the short sweeps");
    rd_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after the short sweeps");
    $display("[%0.1f ns] COUNT_ABORT holds 0xFFFF", $realtime);

    // clear it and count again
    wr(ADDR_COUNT_ABORT, 32'h0);
    rd_check(ADDR_COUNT_ABORT, 32'h0, "COUNT_ABORT cleared at its limit");
    play_short_sweeps(1);
    rd_check(ADDR_COUNT_ABORT, 32'h1, "COUNT_ABORT after clearing");
    wr(ADDR_CTRL, 32'h0);
    wr(ADDR_WINDOW_START, 32'd388);
  endtask

  // cases played after the run's own

  // time for an outcome to reach the counters, and the model's uncertainty
  localparam real COUNT_SETTLE = 1500.0;

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUTCOME_ACCEPT:  return "accepted";
      OUTCOME_GATE:    return "gate";
      OUTCOME_RESID:   return "residual";
      OUTCOME_ABORT:   return "abort";
      OUTCOME_OVERRUN: return "overrun";
      OUTCOME_NONE:    return "no window";
      default:         return "lost";
    endcase
  endfunction

  // Read the five counters a little after each sweep's outcome is due and
  // compare them with the outcomes of every sweep due by then. The model
  // gives the first and last time at which each outcome can be counted. A
  // read that may meet another sweep's outcome is left out.
  task automatic check_outcome_counts();
    real  origin_ns;
    real  first_ns [0:MAX_SWEEPS-1];
    real  last_ns [0:MAX_SWEEPS-1];
    logic due [0:MAX_SWEEPS-1];
    logic covered [0:MAX_SWEEPS-1];
    int   expected [0:4];
    logic [31:0] counts [0:4];
    real  start_ns;
    real  end_ns;
    logic clear;
    int   next;
    string text;

    // take the model's times from the clk_smp edge of the first sample
    wait (stream_active === 1'b1);
    origin_ns = stream_start_ns - DRIVE_DELAY + smp_period;
    for (int s = 0; s < sweep_count; s++) begin
      due[s] = decide_mem[s] !== 64'hFFFF_FFFF_FFFF_FFFF;
      covered[s] = !due[s];
      first_ns[s] = origin_ns + real'(decide_mem[s][63:32]);
      last_ns[s] = origin_ns + real'(decide_mem[s][31:0]);
    end

    forever begin
      next = -1;
      for (int s = 0; s < sweep_count; s++)
        if (!covered[s] && (next < 0 || last_ns[s] < last_ns[next]))
          next = s;
      if (next < 0)
        break;
      if ($realtime < last_ns[next] + COUNT_SETTLE)
        #(last_ns[next] + COUNT_SETTLE - $realtime + 1.0);

      // read, then judge which outcomes the reads could have seen
      start_ns = $realtime;
      for (int i = 0; i < 5; i++)
        rd(16'(ADDR_COUNT + 4 * i), counts[i]);
      end_ns = $realtime;
      clear = 1'b1;
      for (int i = 0; i < 5; i++)
        expected[i] = 0;
      for (int s = 0; s < sweep_count; s++) begin
        if (!due[s])
          continue;
        if (last_ns[s] + COUNT_SETTLE <= start_ns) begin
          expected[sweep_outcome[s]]++;
          covered[s] = 1'b1;
        end else if (first_ns[s] - COUNT_SETTLE < end_ns) begin
          clear = 1'b0;
        end
      end
      covered[next] = 1'b1;
      if (!clear) begin
        $display("[%0.1f ns] counters after sweep %0d left unread: another outcome is due at the same time",
                 $realtime, next);
        continue;
      end

      text = $sformatf("accept %0d, gate %0d, residual %0d, abort %0d, overrun %0d", counts[0], counts[1],
                       counts[2], counts[3], counts[4]);
      if (counts[0] !== expected[0] || counts[1] !== expected[1] || counts[2] !== expected[2]
          || counts[3] !== expected[3] || counts[4] !== expected[4])
        fail($sformatf("counters after sweep %0d (%0s): %0s, expected accept %0d, gate %0d, residual %0d, abort %0d, overrun %0d",
                       next, outcome_name(sweep_outcome[next]), text, expected[0], expected[1], expected[2],
                       expected[3], expected[4]));
      else
        $display("[%0.1f ns] counters after sweep %0d (%0s): %0s, as expected", $realtime, next,
                 outcome_name(sweep_outcome[next]), text);
    end
  endtask

  // Each accepted sweep must swap at the plan's time after its last sample,
  // or after the marker that ends it before its SWEEP_LAST.
  task automatic check_swap_times();
    int line;
    int cycles;
    logic by_marker;
    for (int s = 0; s < sweep_count; s++) begin
      if (sweep_outcome[s] != OUTCOME_ACCEPT || sweep_swap_cycles[s] < 0)
        continue;
      line = sweep_last[s];
      by_marker = s < markers_seen && line + 1 < stream_length
               && line - sweep_marker_line[s] < sweep_own_last[s];
      cycles = sweep_swap_cycles[s];
      if (by_marker)
        cycles -= sample_cycle[line + 1] - sample_cycle[line];
      if (cycles < SWAP_PLAN_FIRST || cycles > SWAP_PLAN_LAST)
        fail($sformatf("sweep %0d swapped %0d clk_core cycles after its %0s, expected %0d to %0d", s, cycles,
                       by_marker ? "ending marker" : "last sample", SWAP_PLAN_FIRST, SWAP_PLAN_LAST));
      else
        $display("[%0.1f ns] sweep %0d swapped %0d clk_core cycles after its %0s, as planned", $realtime, s,
                 cycles, by_marker ? "ending marker" : "last sample");
    end
  endtask

  // Play another case of the model after the run's own, from a clk_smp reset,
  // so that the front end and the sweep numbers start as the model's do. The
  // map port and LAST_RESID checks of the run's own case apply. The counters
  // are read after each sweep's outcome, and each accepted sweep must swap at
  // the plan's time.
  task automatic play_case(input string name);
    logic [31:0] data;
    int polls;
    int swaps_before;
    int accepted;

    // stop and let the last map swap
    map_checks_on = 1'b0;
    wr(ADDR_CTRL, 32'h0);
    data = 32'h0;
    polls = 0;
    while (data[0] !== 1'b1 && polls < 400) begin
      rd(ADDR_STATUS, data);
      polls++;
    end
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h before case %0s, not idle", data, name));
    repeat (SWAP_MAX + 100) @(posedge clk_core);

    // restart the front end and the sweep numbers
    @(posedge clk_smp);
    #(0.2);
    smp_rst_n = 1'b0;
    repeat (4) @(posedge clk_smp);
    smp_rst_n = 1'b1;
    reset_shadow();
    repeat (20) @(posedge clk_smp);

    // take up the case and the map port as it stands
    load_cases(name);
    samples_presented = 0;
    stream_done = 1'b0;
    markers_seen = 0;
    marker_ns = -1.0e9;
    active_sweep = -1;
    bank_sweep[0] = -1;
    bank_sweep[1] = -1;
    probe_sweep = -1;
    full_read = 1'b0;
    entries_read = 0;
    for (int i = 0; i < 1024; i++)
      entry_read[i] = 1'b0;
    rd(ADDR_CORE_STATUS, data);
    track_bank = data[2];
    track_ready = data[1];

    // configure, clear the counters and start
    apply_config(1);
    for (int i = 0; i < 5; i++)
      wr(16'(ADDR_COUNT + 4 * i), 32'h0);
    wr(ADDR_IRQ_STATUS, 32'h7);
    wr(ADDR_IRQ_ENABLE, 32'h7);
    irq_enable_value = 3'b111;
    overrun_base = 0;
    overrun_base_known = 1'b1;
    wr(ADDR_CTRL, 32'h1);
    overrun_checks_on = 1'b1;
    map_checks_on = 1'b1;
    swaps_before = swaps_seen;
    $display("[%0.1f ns] case %0s played after the run's own", $realtime, name);

    fork
      play_stream();
      check_outcome_counts();
    join
    wait_for_outcomes();
    while (action_busy || action_queue.size() > 0)
      @(posedge hclk);
    overrun_checks_on = 1'b0;
    while (overrun_check_busy)
      @(posedge hclk);

    // swap times, final counters and the active map
    check_swap_times();
    accepted = 0;
    for (int s = 0; s < sweep_count; s++)
      if (sweep_outcome[s] == OUTCOME_ACCEPT)
        accepted++;
    if (swaps_seen - swaps_before != accepted)
      fail($sformatf("case %0s: %0d map swaps, expected %0d", name, swaps_seen - swaps_before, accepted));
    for (int i = 0; i < 5; i++)
      rd_check(16'(ADDR_COUNT + 4 * i), {16'h0, counts_mem[i][15:0]}, $sformatf("counter after case %0s", name));
    rd(ADDR_CORE_STATUS, data);
    if (data[2:0] !== {track_bank, track_ready, 1'b0})
      fail($sformatf("CORE_STATUS 0x%08h after case %0s, expected bank %b, ready %b and not busy", data, name,
                     track_bank, track_ready));
    else if (active_sweep >= 0 && data[15:8] !== 8'(sweep_number[active_sweep]))
      fail($sformatf("CORE_STATUS gives sweep number %0d for the active map after case %0s, expected %0d",
                     data[15:8], name, sweep_number[active_sweep]));
    $display("[%0.1f ns] case %0s ended with %0d map swaps for %0d accepted sweeps", $realtime, name,
             swaps_seen - swaps_before, accepted);
    map_checks_on = 1'b0;
    wr(ADDR_CTRL, 32'h0);
  endtask

  // reads that meet a domain reset

  localparam logic [31:0] AMP_FLOOR_TRIAL = 32'h0000_02B3;
  localparam logic [15:0] ADDR_MAP_TRIAL = 16'h8EA8;

  // Read addr with the domain's reset asserted a given time after the edge
  // that samples the address phase, and hold the reset until the slave has
  // seen it after the read. The read must end with ERROR, or with OKAY and
  // the word's value. Outcome 0 is OKAY before the reset, 1 OKAY after it
  // and 2 ERROR.
  task automatic read_against_reset(input logic in_core, input logic [15:0] addr, input logic [31:0] value,
                                    input real offset_ns, output int outcome);
    string domain;
    real address_ns;
    real reset_ns;
    int id;
    logic [1:0] resp;
    logic [31:0] data;
    int waits;
    domain = in_core ? "clk_core" : "clk_smp";
    outcome = 2;

    // address phase at the next edge, reset from its time
    @(posedge hclk);
    address_ns = $realtime + HCLK_PERIOD;
    #(0.5);
    id = ahb_push_read_after(addr, $realtime);
    reset_ns = address_ns + offset_ns;
    #(reset_ns - $realtime);
    if (in_core)
      core_rst_n = 1'b0;
    else
      smp_rst_n = 1'b0;
    ahb_wait(id, resp, data, waits);
    if (accept_id[id % 4096] != id || accept_time[id % 4096] < address_ns - 0.1
        || accept_time[id % 4096] > address_ns + 0.1)
      fail($sformatf("bench: read of 0x%04h not sampled at %0.1f ns", addr, address_ns));

    if (resp == RESP_OKAY && data !== value)
      fail($sformatf("%s reset %0.1f ns after the address phase: read of 0x%04h ended OKAY with 0x%08h, the word holds 0x%08h",
                     domain, offset_ns, addr, data, value));
    else if (resp == RESP_ERROR && result_time[id % 4096] < reset_ns)
      fail($sformatf("%s reset %0.1f ns after the address phase: read of 0x%04h ended with ERROR before the reset",
                     domain, offset_ns, addr));
    else if (resp != RESP_OKAY && resp != RESP_ERROR)
      fail($sformatf("%s reset %0.1f ns after the address phase: read of 0x%04h ended with response %0d",
                     domain, offset_ns, addr, resp));
    if (resp == RESP_OKAY)
      outcome = result_time[id % 4096] < reset_ns ? 0 : 1;

    // release once the slave shows the reset
    repeat (4) @(posedge hclk);
    rd(ADDR_STATUS, data);
    if (data[in_core ? 2 : 1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h while %s is in reset", data, domain));
    if (in_core)
      core_rst_n = 1'b1;
    else
      smp_rst_n = 1'b1;
  endtask

  // Read a clk_smp register, or a map read-back word, with the domain's
  // reset asserted in each hclk cycle of the access in turn, from the address
  // phase on, at three points of the cycle, until the read ends before the
  // reset. The domain is brought back after each reset: the register is
  // written again, or the block is left to become idle.
  task automatic check_reads_against_reset(input logic in_core);
    string domain;
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    int polls;
    int outcome;
    int totals [0:2];
    int outcomes [0:2];
    int cycles_after;
    int errors_before;
    domain = in_core ? "clk_core" : "clk_smp";
    map_checks_on = 1'b0;
    wr(ADDR_CTRL, 32'h0);
    data = 32'h0;
    polls = 0;
    while (data[0] !== 1'b1 && polls < 400) begin
      rd(ADDR_STATUS, data);
      polls++;
    end
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h before the reads against a %s reset, not idle", data, domain));

    // the word and its value, read without a reset
    if (in_core) begin
      addr = ADDR_MAP_TRIAL;
      rd(addr, value);
      for (int i = 1; i < 512 && value === 32'h0; i++) begin
        addr = 16'(ADDR_MAP1 + 4 * ((int'(ADDR_MAP_TRIAL - ADDR_MAP1) / 4 + 7 * i) % 512));
        rd(addr, value);
      end
      if (value === 32'h0)
        fail("bench: map bank 1 holds no word other than 0 for the reads against a clk_core reset");
    end else begin
      addr = ADDR_AMP_FLOOR;
      value = AMP_FLOOR_TRIAL;
      wr(addr, value);
      rd_check(addr, value, "AMP_FLOOR before the reads against a clk_smp reset");
    end
    $display("[%0.1f ns] reads of 0x%04h (0x%08h) against a %s reset in each cycle of the access", $realtime, addr,
             value, domain);

    for (int i = 0; i < 3; i++)
      totals[i] = 0;
    cycles_after = 0;
    errors_before = errors;
    for (int cycle = -1; cycle < 40 && cycles_after < 2; cycle++) begin
      for (int i = 0; i < 3; i++)
        outcomes[i] = 0;
      for (int point = 0; point < 3; point++) begin
        read_against_reset(in_core, addr, value, (cycle + 0.15 + 0.35 * point) * HCLK_PERIOD, outcome);
        outcomes[outcome]++;
        totals[outcome]++;

        // bring the domain back
        if (in_core) begin
          data = 32'h0;
          polls = 0;
          while (data[2:0] !== 3'b001 && polls < 400) begin
            rd(ADDR_STATUS, data);
            polls++;
          end
          if (data[2:0] !== 3'b001)
            fail($sformatf("STATUS 0x%08h after a clk_core reset, not idle", data));
        end else begin
          repeat (30) @(posedge hclk);
          reset_shadow();
          wr(addr, value);
        end
      end
      if (outcomes[0] == 3)
        cycles_after++;
      $display("[%0.1f ns] %s reset in cycle %0d of the access: %0d OKAY before the reset, %0d OKAY after it, %0d ERROR",
               $realtime, domain, cycle, outcomes[0], outcomes[1], outcomes[2]);
    end
    if (cycles_after < 2)
      fail($sformatf("bench: reads of 0x%04h still met the %s reset 40 cycles into the access", addr, domain));
    rd_check(addr, value, $sformatf("0x%04h after the %s resets", addr, domain));
    $display("[%0.1f ns] %0d reads against a %s reset: %0d OKAY before it, %0d OKAY after it, %0d ERROR, %0d checks failed",
             $realtime, totals[0] + totals[1] + totals[2], domain, totals[0], totals[1], totals[2],
             errors - errors_before);
    if (!in_core)
      apply_config(1);
  endtask

  // run

  initial begin
    real limit_ns;
    int one_resets;

    smp_period = 11.111;
    test_name = "workload";
    case_dir = "tests/cases";
    ahb_next_id = 0;
    action_busy = 1'b0;
    ahb_reset_active = 1'b0;
    irq_enable_value = 3'b000;
    irq_cleared = 1'b0;
    swaps_since_ahb_reset = 0;
    swaps_at_clear = 0;
    core_probe_id = -1;
    for (int i = 0; i < 4096; i++) begin
      result_id[i] = -1;
      accept_id[i] = -1;
      result_time[i] = 0.0;
      accept_time[i] = 0.0;
    end
    reset_shadow();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", smp_period));
    void'($value$plusargs("gaps=%d", gaps));

    // fixed pins and resets
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    stream_idle();

    load_cases(test_name);
    one_resets = 0;
    for (int i = 0; i < stream_length; i++)
      if (stream_mem[i][15:13] == 3'd1)
        one_resets++;
    limit_ns = 150000.0 + 1.5 * stream_length * smp_period + 30000.0 * one_resets;
    if (test_name == "ahb")
      limit_ns += 1500000.0;
    if (gaps)
      limit_ns += 0.5 * stream_length * smp_period;
    if (test_name == "saturate")
      limit_ns += 1.5 * 65600.0 * 16.0 * smp_period;
    if (test_name == "smp_reset" || test_name == "core_reset")
      limit_ns += 400000.0;
    if (test_name == "core_reset")
      limit_ns += 400000.0;
    if (test_name == "ahb_reset")
      limit_ns += 200000.0;
    if (test_name == "overrun")
      limit_ns += 800000.0;
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL: watchdog at %0.1f ns", limit_ns);
        $finish;
      end
    join_none
    if (gaps)
      $display("run %s with gaps in adc_valid, clk_smp period %0.3f ns, watchdog %0.1f us", test_name,
               smp_period, limit_ns / 1000.0);
    else
      $display("run %s, clk_smp period %0.3f ns, watchdog %0.1f us", test_name, smp_period,
               limit_ns / 1000.0);

    // resets
    clocks_on = 1'b1;
    if (test_name == "test_mode")
      test_mode_sequence();
    #(200.0);
    smp_rst_n = 1'b1;
    #(13.7);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #(0.5);
    ahb_hresetn = 1'b1;
    ahb_checks_on = 1'b1;
    repeat (2) @(posedge clk_core);
    map_checks_on = 1'b1;
    repeat (12) @(posedge hclk);
    $display("[%0.1f ns] resets released", $realtime);

    if (test_name == "ahb") begin
      check_reset_values();
      check_register_fields();
      check_irq_set();
      check_irq_mask();
      check_bus_patterns();
      load_basis(1'b1);
      check_basis_hazards();
      check_basis_forwarding();
      read_basis(1'b1);
      start_calibration();
      check_busy_errors();
    end else begin
      load_basis(1'b0);
      start_calibration();
    end

    play_stream();
    wait_for_outcomes();
    while (action_busy || action_queue.size() > 0)
      @(posedge hclk);
    overrun_checks_on = 1'b0;
    while (overrun_check_busy)
      @(posedge hclk);
    $display("[%0.1f ns] every sweep decided; %0d swaps, %0d to %0d clk_core cycles after the last sample",
             $realtime, swaps_seen, best_swap, worst_swap);
    $display("[%0.1f ns] LAST_RESID matched after %0d residual passes", $realtime, last_resid_checks);

    if (test_name == "ahb")
      check_read_back();
    final_checks();
    if (test_name == "core_reset")
      hold_core_reset();
    if (test_name != "workload")
      check_early_marker();
    if (test_name == "saturate")
      check_counter_saturation();

    // an event channel must count the same after an AHB reset whatever its toggles held before
    if (test_name == "ahb_reset") begin
      ahb_reset_action();
      check_early_marker();
      check_idle_after_ahb_reset();
      check_sweep_number_wrap();
      check_late_result();
      check_irq_set_across_ahb_reset();
    end
    if (test_name == "limits") begin
      check_short_sweeps();
      check_walk_deadline();
    end
    if (test_name == "overrun") begin
      make_overruns(9);
      check_set_against_overrun();
      check_set_against_accept();
      play_case("short_sweep");
      play_case("small_sweep_last");
    end

    // IRQ_STATUS bit 2 is left set through the short peer resets
    if (test_name == "smp_reset" || test_name == "core_reset")
      make_overruns(0);
    if (test_name == "smp_reset") begin
      short_resets(1'b0);
      check_sweep_after_short_resets();
      check_front_end_reset();
      long_peer_reset(1'b0);
      short_ahb_reset();
      check_irq_across_peer_reset(1'b0);
      check_reads_against_reset(1'b0);
    end
    if (test_name == "core_reset") begin
      short_resets(1'b1);
      long_peer_reset(1'b1);
      check_irq_across_peer_reset(1'b1);
      check_reads_against_reset(1'b1);
      play_case("core_reset_end");
    end

    if (test_name == "workload") begin
      $display("FIGURE swap_cycles %0d", worst_swap);
      $display("FIGURE workload_start_ns %0d", int'(stream_start_ns));
      $display("FIGURE workload_end_ns %0d", int'(last_swap_ns));
      if (swaps_seen > 1)
        $display("FIGURE accepted_sweeps_per_ms %0d",
                 int'(1.0e6 * (swaps_seen - 1) / (last_swap_ns - first_swap_ns)));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  end

endmodule

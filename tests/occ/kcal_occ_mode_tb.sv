// Test mode entry and exit testbench

`timescale 1ns/1ps

`include "occ_probes.svh"

module kcal_occ_mode_tb;

  localparam real SMP_PERIOD = 11.111;
  localparam real CORE_PERIOD = 12.5;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real EDGE_GAP = 15.0;
  localparam int  ROUNDS = 16;
  localparam real PHASE_STEP = 1.25;
  localparam int  NEAR_STEPS = 49;
  localparam real NEAR_START = -2.0;
  localparam real NEAR_STEP = 0.05;
  localparam real AHB_DRIVE = 5.0;
  localparam real BROKEN_CUT = 1.5;
  localparam real STOP_GAP = 20.0;
  localparam real BROKEN_GAP = 1.0;
  localparam real GAP_SLOP = 0.002;

  logic        clk_smp;
  logic        clk_core;
  logic        hclk;
  logic        tck = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [11:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        adc_marker = 1'b0;
  logic        map_rd_en = 1'b0;
  logic [9:0]  map_rd_addr = '0;
  logic        map_rd_valid;
  logic [15:0] map_rd_data;
  logic        map_swap;
  logic        map_bank;
  logic        map_ready;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kcal dut (
    .clk_smp       (clk_smp),
    .clk_core      (clk_core),
    .hclk          (hclk),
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

  // functional clocks, which the rule stops low around test_mode edges
  logic [2:0] hold = '0;
  logic [2:0] halted;

  kcal_clock_source #(.PERIOD(SMP_PERIOD)) u_smp_clock (.hold(hold[0]), .clk(clk_smp));
  kcal_clock_source #(.PERIOD(CORE_PERIOD)) u_core_clock (.hold(hold[1]), .clk(clk_core));
  kcal_clock_source #(.PERIOD(HCLK_PERIOD)) u_ahb_clock (.hold(hold[2]), .clk(hclk));

  assign halted = {u_ahb_clock.halted, u_core_clock.halted, u_smp_clock.halted};

  // watch the three root clock nets
  logic active = 1'b0;
  logic smp_root;
  logic core_root;
  logic ahb_root;
  assign smp_root = `OCC_SMP_ROOT;
  assign core_root = `OCC_CORE_ROOT;
  assign ahb_root = `OCC_AHB_ROOT;

  kcal_root_monitor #(
    .NAME      ("clk_smp root"),
    .FUNC_HALF (SMP_PERIOD / 2),
    .TCK_HALF  (TCK_PERIOD / 2),
    .TOLERANCE (`OCC_TOLERANCE)
  ) u_smp_monitor (
    .root      (smp_root),
    .test_mode (test_mode),
    .active    (active)
  );

  kcal_root_monitor #(
    .NAME      ("clk_core root"),
    .FUNC_HALF (CORE_PERIOD / 2),
    .TCK_HALF  (TCK_PERIOD / 2),
    .TOLERANCE (`OCC_TOLERANCE)
  ) u_core_monitor (
    .root      (core_root),
    .test_mode (test_mode),
    .active    (active)
  );

  kcal_root_monitor #(
    .NAME      ("hclk root"),
    .FUNC_HALF (HCLK_PERIOD / 2),
    .TCK_HALF  (TCK_PERIOD / 2),
    .TOLERANCE (`OCC_TOLERANCE)
  ) u_ahb_monitor (
    .root      (ahb_root),
    .test_mode (test_mode),
    .active    (active)
  );

  int errors = 0;
  int entries = 0;
  int exits = 0;
  int reads = 0;
  logic break_clocks = 1'b0;
  logic break_shift = 1'b0;
  logic break_gap = 1'b0;
  logic broken;
  real  restart_gap = STOP_GAP;
  logic [31:0] expected_id = 'x;

  assign broken = break_clocks || break_shift || break_gap;

  // time each clock pin stays low around the test_mode edges
  localparam int PINS = 4;
  localparam string PIN_NAME [PINS] = '{"clk_smp", "clk_core", "hclk", "tck"};
  logic [PINS-1:0] pins;
  realtime pin_fall [PINS];
  realtime mode_edge = -1.0e9;
  logic [PINS-1:0] rise_pending = '0;
  real least_before [PINS];
  real least_after [PINS];

  assign pins = {tck, hclk, clk_core, clk_smp};

  initial begin
    for (int pin = 0; pin < PINS; pin++) begin
      pin_fall[pin] = 0.0;
      least_before[pin] = 1.0e9;
      least_after[pin] = 1.0e9;
    end
  end

  task automatic pin_rose(input int pin);
    real gap;
    if (rise_pending[pin]) begin
      rise_pending[pin] = 1'b0;
      gap = $realtime - mode_edge;
      if (gap < least_after[pin]) begin
        least_after[pin] = gap;
      end
      if (!broken && gap < STOP_GAP - GAP_SLOP) begin
        errors++;
        $display("FAIL bench: %s rose %0.3f ns after a test_mode edge", PIN_NAME[pin], gap);
      end
    end
  endtask

  always @(negedge clk_smp) pin_fall[0] = $realtime;
  always @(negedge clk_core) pin_fall[1] = $realtime;
  always @(negedge hclk) pin_fall[2] = $realtime;
  always @(negedge tck) pin_fall[3] = $realtime;
  always @(posedge clk_smp) pin_rose(0);
  always @(posedge clk_core) pin_rose(1);
  always @(posedge hclk) pin_rose(2);
  always @(posedge tck) pin_rose(3);

  task automatic note_edge(input int edge_kind);
    if (!broken && scan_en !== 1'b0) begin
      errors++;
      $display("FAIL bench: scan_en %b at a test_mode edge at %0.3f ns", scan_en, $realtime);
    end
    for (int pin = 0; pin < PINS; pin++) begin
      if (pins[pin] === 1'b0 && $realtime - pin_fall[pin] < least_before[pin]) begin
        least_before[pin] = $realtime - pin_fall[pin];
      end
      if (!broken && (pins[pin] !== 1'b0 || $realtime - pin_fall[pin] < STOP_GAP - GAP_SLOP)) begin
        errors++;
        $display("FAIL bench: %s is %b and fell %0.3f ns before a test_mode edge", PIN_NAME[pin], pins[pin],
                 $realtime - pin_fall[pin]);
      end
    end
    mode_edge = $realtime;
    rise_pending = '1;
    $display("edge: test_mode %s at %0.3f ns, clk_smp %b, clk_core %b, hclk %b, tck %b",
             edge_kind ? "fall" : "rise", $realtime, clk_smp, clk_core, hclk, tck);
  endtask

  task automatic shift_cycles(input int cycles);
    repeat (cycles) begin
      #(TCK_PERIOD / 2);
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
    end
  endtask

  // Read ID on the bus, driven well after each hclk edge at the port so that
  // the registers behind the tree see it after their own edge
  task automatic read_id();
    int waits;
    @(posedge hclk);
    #(AHB_DRIVE);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'h0000;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #(AHB_DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 16) begin
      waits++;
      @(posedge hclk);
    end
    reads++;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== expected_id) begin
      errors++;
      $display("FAIL ID read after exit %0d: HREADYOUT %b, HRESP %b, data 0x%08h, expected 0x%08h",
               exits, ahb_hreadyout, ahb_hresp, ahb_hrdata, expected_id);
    end
  endtask

  // Release ahb_hresetn after an hclk edge, as the chip does, and the other
  // two resets with it
  task automatic release_resets();
    @(posedge hclk);
    #(AHB_DRIVE);
    ahb_hresetn = 1'b1;
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    $display("reset: release at %0.3f ns", $realtime);
  endtask

  // Wait for a time after a rising edge of the chosen clock at its port,
  // or before the next one if the time is negative
  task automatic at_phase(input int domain, input real offset);
    case (domain)
      0: @(posedge clk_smp);
      1: @(posedge clk_core);
      default: @(posedge hclk);
    endcase
    if (offset < 0.0) begin
      #((domain == 0 ? SMP_PERIOD : domain == 1 ? CORE_PERIOD : HCLK_PERIOD) + offset);
    end else begin
      #(offset);
    end
  endtask

  function automatic realtime last_fall(input int domain);
    case (domain)
      0: return u_smp_clock.last_fall;
      1: return u_core_clock.last_fall;
      default: return u_ahb_clock.last_fall;
    endcase
  endfunction

  // Change test_mode with the clocks stopped. Stop the other functional
  // clocks low, then the chosen one, change test_mode the rule's gap plus
  // the slack after the chosen clock fell, and restart all three the
  // restart gap plus the slack after the change.
  task automatic change_stopped(input int domain, input real slack, input logic value);
    logic [2:0] chosen;
    realtime change_at;
    chosen = 3'b001 << domain;
    hold = ~chosen;
    wait ((halted | chosen) == 3'b111);
    hold = 3'b111;
    wait (halted == 3'b111);
    change_at = last_fall(domain) + STOP_GAP + slack;
    if (change_at < $realtime) begin
      errors++;
      $display("FAIL bench: the clocks stopped too late for a change at %0.3f ns", change_at);
    end else begin
      #(change_at - $realtime);
    end
    note_edge(!value);
    test_mode = value;
    #(restart_gap + slack);
    hold = 3'b000;
  endtask

  // Change test_mode against the rule, at a phase of a running clock
  task automatic change_running(input int domain, input real offset, input logic value);
    at_phase(domain, offset);
    note_edge(!value);
    test_mode = value;
  endtask

  // One round: func, enter test mode, shift, capture, shift, leave, then
  // reset every domain
  task automatic round(input int domain, input real enter_offset, input real exit_offset);
    if (break_clocks) begin
      change_running(domain, enter_offset, 1'b1);
    end else begin
      change_stopped(domain, enter_offset, 1'b1);
    end
    entries++;
    #(100.0);
    scan_en = 1'b1;
    shift_cycles(3);
    #(EDGE_GAP);
    scan_en = 1'b0;
    #(150.0);
    scan_en = 1'b1;
    shift_cycles(2);

    if (break_shift) begin
      // leave in shift, shortly after a rise of tck, with the functional
      // clocks stopped as the rule asks until scan_en has fallen
      hold = 3'b111;
      wait (halted == 3'b111);
      #(STOP_GAP);
      tck = 1'b1;
      #(BROKEN_CUT);
      note_edge(1);
      test_mode = 1'b0;
      exits++;
      #(TCK_PERIOD / 2 - BROKEN_CUT);
      tck = 1'b0;
      #(EDGE_GAP);
      scan_en = 1'b0;
      #(STOP_GAP);
      hold = 3'b000;
    end else begin
      #(EDGE_GAP);
      scan_en = 1'b0;
      #(100.0);
      if (break_clocks) begin
        change_running(domain, exit_offset, 1'b0);
      end else begin
        change_stopped(domain, exit_offset, 1'b0);
      end
      exits++;
    end

    // reset every domain after the exit, because every register holds scan data
    #(50.0);
    ahb_hresetn = 1'b0;
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    $display("reset: assert at %0.3f ns", $realtime);
    #(60.0);
    release_resets();
    #(250.0);
    read_id();
    #(100.0);
  endtask

  initial begin
    string mode;
    if ($value$plusargs("break=%s", mode)) begin
      if (mode == "clocks") begin
        break_clocks = 1'b1;
        $display("test mode: rule broken, test_mode changes while the functional clocks run");
      end else if (mode == "shift") begin
        break_shift = 1'b1;
        $display("test mode: rule broken, test_mode falls %0.1f ns after a rise of tck in shift", BROKEN_CUT);
      end else if (mode == "gap") begin
        break_gap = 1'b1;
        restart_gap = BROKEN_GAP;
        void'($value$plusargs("gap=%f", restart_gap));
        $display("test mode: rule broken, the clocks restart only %0.3f ns after each test_mode edge", restart_gap);
      end else begin
        errors++;
        $display("FAIL bench: no way to break the rule named %s", mode);
      end
    end else begin
      $display("test mode: under the rule, every clock low for %0.1f ns around each test_mode edge", STOP_GAP);
    end
    if (!$value$plusargs("id=%h", expected_id)) begin
      $display("FAIL bench: no +id given");
      errors++;
    end

    // reset in func with every clock running
    #(200.0);
    release_resets();
    #(400.0);
    read_id();
    active = 1'b1;

    // Sweep the change over a period of hclk, then close to the rule's gap
    // for clk_smp and clk_core. Against the rule, pass the rising edges of
    // the running clk_smp and clk_core closely instead, where their clock
    // gates close.
    for (int index = 0; index < ROUNDS; index++) begin
      round(2, index * PHASE_STEP + 0.31, index * PHASE_STEP + 0.94);
    end
    for (int domain = 0; domain < (break_shift ? 0 : 2); domain++) begin
      for (int index = 0; index < NEAR_STEPS; index++) begin
        if (break_clocks) begin
          round(domain, NEAR_START + index * NEAR_STEP, NEAR_START + index * NEAR_STEP);
        end else begin
          round(domain, index * NEAR_STEP, index * NEAR_STEP);
        end
      end
    end
    $display("test mode: %0d entries, %0d exits, %0d ID reads", entries, exits, reads);
    for (int pin = 0; pin < PINS; pin++) begin
      $display("gaps: %s low %0.3f ns before and %0.3f ns after a test_mode edge at the least", PIN_NAME[pin],
               least_before[pin], least_after[pin]);
    end

    // report each root
    u_smp_monitor.summary();
    u_core_monitor.summary();
    u_ahb_monitor.summary();
    $display("test mode done: %0d faults at %0t",
             errors + u_smp_monitor.errors + u_core_monitor.errors + u_ahb_monitor.errors, $time);
    $finish;
  end

endmodule

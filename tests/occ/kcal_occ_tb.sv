// Clock controller capture testbench

`timescale 1ns/1ps

`include "occ_probes.svh"

module kcal_occ_tb;

  localparam real SMP_PERIOD = 11.111;
  localparam real CORE_PERIOD = 12.5;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real EDGE_GAP = 15.0;
  localparam int  PHASES = 16;
  localparam real PHASE_STEP = 0.781;

  logic        clk_smp = 1'b0;
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // free-running functional clocks
  always #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  // watch the root clock nets of both controllers
  logic active = 1'b0;
  logic smp_root;
  logic core_root;
  assign smp_root = `OCC_SMP_ROOT;
  assign core_root = `OCC_CORE_ROOT;

  kcal_occ_monitor #(
    .NAME        ("clk_smp root"),
    .HALF_PERIOD (SMP_PERIOD / 2),
    .TOLERANCE   (`OCC_TOLERANCE)
  ) u_smp_monitor (
    .root     (smp_root),
    .scan_en  (scan_en),
    .active   (active),
    .expected (2)
  );

  kcal_occ_monitor #(
    .NAME        ("clk_core root"),
    .HALF_PERIOD (CORE_PERIOD / 2),
    .TOLERANCE   (`OCC_TOLERANCE)
  ) u_core_monitor (
    .root     (core_root),
    .scan_en  (scan_en),
    .active   (active),
    .expected (2)
  );

  // watch one flop behind a functional clock gate in each fast domain
  int   gate_enable = -1;
  int   gated_pulses;
  logic smp_gated_clock;
  logic core_gated_clock;
  assign smp_gated_clock = `OCC_SMP_GATED_CLOCK;
  assign core_gated_clock = `OCC_CORE_GATED_CLOCK;
  assign gated_pulses = (gate_enable == 1) ? 2 : 0;

  kcal_occ_monitor #(
    .NAME        ("clk_smp gated flop"),
    .HALF_PERIOD (SMP_PERIOD / 2),
    .TOLERANCE   (`OCC_TOLERANCE)
  ) u_smp_gated_monitor (
    .root     (smp_gated_clock),
    .scan_en  (scan_en),
    .active   (active),
    .expected (gated_pulses)
  );

  kcal_occ_monitor #(
    .NAME        ("clk_core gated flop"),
    .HALF_PERIOD (CORE_PERIOD / 2),
    .TOLERANCE   (`OCC_TOLERANCE)
  ) u_core_gated_monitor (
    .root     (core_gated_clock),
    .scan_en  (scan_en),
    .active   (active),
    .expected (gated_pulses)
  );

  // The functional enables of both gates are forced for the whole run, in
  // shift as well, because loading them through scan would need the values
  // of their logic cones
  initial begin
    void'($value$plusargs("gate_enable=%d", gate_enable));
    if (gate_enable == 1) begin
      force `OCC_SMP_GATE_ENABLE = 1'b1;
      force `OCC_CORE_GATE_ENABLE = 1'b1;
    end else if (gate_enable == 0) begin
      force `OCC_SMP_GATE_ENABLE = 1'b0;
      force `OCC_CORE_GATE_ENABLE = 1'b0;
    end
  end

  // levels of the functional clocks seen at the scan_en edges
  int   level_count [2][2][2];
  int   errors = 0;

  task automatic note_edge(input int edge_kind);
    if (tck !== 1'b0) begin
      errors++;
      $display("FAIL tck is %b at a scan_en edge at %0.3f ns", tck, $realtime);
    end
    level_count[0][edge_kind][clk_smp]++;
    level_count[1][edge_kind][clk_core]++;
  endtask

  task automatic shift_cycles(input int cycles);
    repeat (cycles) begin
      #(TCK_PERIOD / 2);
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
    end
  endtask

  // One capture: shift, park tck low, drop scan_en at the given phase for
  // the given time, raise it again, and shift on
  task automatic capture(input real offset, input real low_time);
    shift_cycles(3);
    #(EDGE_GAP + offset);
    note_edge(0);
    scan_en = 1'b0;
    #(low_time);
    note_edge(1);
    scan_en = 1'b1;
    #(EDGE_GAP);
  endtask

  initial begin
    real low_times [3];
    int  failures;
    low_times = '{100.0, 250.0, 1000.0};

    // reset the controllers in shift mode, with tck low
    #(4 * TCK_PERIOD);
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    shift_cycles(4);
    active = 1'b1;

    for (int length = 0; length < 3; length++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        capture(phase * PHASE_STEP + length * 0.37, low_times[length]);
      end
      $display("capture: %0d captures with scan_en low for %0.1f ns", PHASES, low_times[length]);
    end
    shift_cycles(2);

    // need both levels of each fast clock at both scan_en edges
    for (int domain = 0; domain < 2; domain++) begin
      for (int edge_kind = 0; edge_kind < 2; edge_kind++) begin
        $display("levels: %s at scan_en %s: %0d low, %0d high", domain ? "clk_core" : "clk_smp",
                 edge_kind ? "rise" : "fall", level_count[domain][edge_kind][0], level_count[domain][edge_kind][1]);
        if (level_count[domain][edge_kind][0] == 0 || level_count[domain][edge_kind][1] == 0) begin
          errors++;
          $display("FAIL phases do not cover both levels");
        end
      end
    end

    // report each root
    $display("%s %s: %0d captures, %0d pulses, widths %0.3f to %0.3f ns, %0d shift pulses",
             u_smp_monitor.errors ? "FAIL" : "PASS", "clk_smp root", u_smp_monitor.captures,
             u_smp_monitor.pulses_total, u_smp_monitor.narrowest, u_smp_monitor.widest, u_smp_monitor.shift_pulses);
    $display("%s %s: %0d captures, %0d pulses, widths %0.3f to %0.3f ns, %0d shift pulses",
             u_core_monitor.errors ? "FAIL" : "PASS", "clk_core root", u_core_monitor.captures,
             u_core_monitor.pulses_total, u_core_monitor.narrowest, u_core_monitor.widest, u_core_monitor.shift_pulses);
    // report the flop behind each gate
    if (gate_enable != 0 && gate_enable != 1) begin
      errors++;
      $display("FAIL no gate enable given (+gate_enable=0 or 1)");
    end
    $display("%s %s: %0d captures, %0d pulses, widths %0.3f to %0.3f ns, %0d shift pulses, enable %0d",
             u_smp_gated_monitor.errors ? "FAIL" : "PASS", "clk_smp gated flop", u_smp_gated_monitor.captures,
             u_smp_gated_monitor.pulses_total, u_smp_gated_monitor.pulses_total ? u_smp_gated_monitor.narrowest : 0.0,
             u_smp_gated_monitor.widest, u_smp_gated_monitor.shift_pulses, gate_enable);
    $display("%s %s: %0d captures, %0d pulses, widths %0.3f to %0.3f ns, %0d shift pulses, enable %0d",
             u_core_gated_monitor.errors ? "FAIL" : "PASS", "clk_core gated flop", u_core_gated_monitor.captures,
             u_core_gated_monitor.pulses_total, u_core_gated_monitor.pulses_total ? u_core_gated_monitor.narrowest : 0.0,
             u_core_gated_monitor.widest, u_core_gated_monitor.shift_pulses, gate_enable);
    failures = errors + u_smp_monitor.errors + u_core_monitor.errors + u_smp_gated_monitor.errors
               + u_core_gated_monitor.errors;
    $display("capture done: %0d faults at %0t", failures, $time);
    $finish;
  end

endmodule

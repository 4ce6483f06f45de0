// Four-state reset testbench

`timescale 1ns/1ps

module kcal_reset_tb;

  localparam real SMP_PERIOD = 11.111;
  localparam real CORE_PERIOD = 12.5;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real CHECK_START = 100.0;
  localparam int  SWEEP_SAMPLES = 1800;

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
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'hA5;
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

  // clocks at unrelated phases
  initial begin
    #(0.7);
    forever #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  end

  initial begin
    #(2.9);
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    #(4.3);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  initial begin
    #(7.9);
    forever #(TCK_PERIOD / 2) tck = !tck;
  end

  // The bus has one slave, so HREADY follows HREADYOUT. An unknown
  // HREADYOUT is caught by the output check, not passed back in.
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  logic [31:0] noise_state = 32'h2468_ACE1;

  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // Give every SRAM defined contents, as a powered macro has. The models
  // start from X, which would otherwise reach the read data.
  initial begin
    for (int word = 0; word < 512; word++) begin
      dut.g_phase[0].u_phase.u_macro.mem[word] = noise();
      dut.g_phase[1].u_phase.u_macro.mem[word] = noise();
      dut.g_phase[2].u_phase.u_macro.mem[word] = noise();
      dut.g_phase[3].u_phase.u_macro.mem[word] = noise();
      dut.g_map[0].u_map.u_macro.mem[word] = noise();
      dut.g_map[1].u_map.u_macro.mem[word] = noise();
    end
    for (int word = 0; word < 256; word++) begin
      dut.g_basis[0].u_basis.u_macro.mem[word] = noise();
      dut.g_basis[1].u_basis.u_macro.mem[word] = noise();
      dut.g_basis[2].u_basis.u_macro.mem[word] = noise();
    end
  end

  // ADC stream: samples on most cycles, a marker every sweep
  int sample_index = 0;

  always @(posedge clk_smp) begin
    #(1.0);
    adc_data = noise() % 4096;
    adc_valid = (noise() % 8) != 0;
    adc_marker = adc_valid && (sample_index == 0);
    if (adc_valid) begin
      sample_index = (sample_index + 1) % SWEEP_SAMPLES;
    end
  end

  // map reads at random addresses, and new values on the idle test pins
  always @(posedge clk_core) begin
    #(1.0);
    map_rd_en = noise() % 2;
    map_rd_addr = noise() % 1024;
  end

  always @(negedge tck) begin
    scan_in = noise() % 256;
  end

  // one AHB transfer with its wait states
  int transfers = 0;
  int error_responses = 0;

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waits;
    @(posedge hclk);
    while (ahb_hready !== 1'b1) begin
      @(posedge hclk);
    end
    #(1.0);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #(1.0);
    ahb_hsel = noise() % 2;
    ahb_htrans = 2'b00;
    ahb_haddr = noise();
    ahb_hwrite = noise() % 2;
    ahb_hwdata = data;
    waits = 0;
    @(posedge hclk);
    while (ahb_hready !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge hclk);
    end
    transfers++;
    if (ahb_hresp === 1'b1) begin
      error_responses++;
    end
  endtask

  // register traffic into every domain
  task automatic traffic(input int rounds);
    repeat (rounds) begin
      ahb_transfer(1'b0, 16'h0000, '0);
      ahb_transfer(1'b0, 16'h0004, '0);
      ahb_transfer(1'b1, 16'h000C, 32'h3);
      ahb_transfer(1'b0, 16'h0044, '0);
      ahb_transfer(1'b1, 16'h0044, 32'd100 + (noise() % 600));
      ahb_transfer(1'b0, 16'h0200, '0);
      ahb_transfer(1'b0, 16'h1000 + 16'((noise() % 256) * 4), '0);
      ahb_transfer(1'b1, 16'h0040, 32'h1);
      ahb_transfer(1'b0, 16'h0010, '0);
    end
  endtask

  // Check every output on a 1 ns grid from shortly after the first reset
  // to the end, through each later reset
  localparam int OUTPUTS = 10;
  string output_name [OUTPUTS] = '{"map_rd_valid", "map_rd_data", "map_swap", "map_bank", "map_ready",
                                   "ahb_hreadyout", "ahb_hrdata", "ahb_hresp", "ahb_irq", "scan_out"};
  int    unknown_count [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    samples = 0;
  logic  checking = 1'b0;

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(ahb_irq), $isunknown(ahb_hresp), $isunknown(ahb_hrdata),
            $isunknown(ahb_hreadyout), $isunknown(map_ready), $isunknown(map_bank), $isunknown(map_swap),
            $isunknown(map_rd_data), $isunknown(map_rd_valid)};
  endfunction

  initial begin
    #(CHECK_START);
    checking = 1'b1;
    forever begin
      logic [OUTPUTS-1:0] unknown;
      unknown = unknown_outputs();
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("FAIL %s is unknown at %0.1f ns", output_name[index], $realtime);
          end
          unknown_count[index]++;
        end
      end
      #(1.0);
    end
  end

  initial begin
    int failed;

    // hold every reset, then release: the AHB reset on hclk
    #(200.0);
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    @(posedge hclk);
    #(1.0);
    ahb_hresetn = 1'b1;
    $display("reset: all domains released at %0.1f ns", $realtime);
    traffic(4);

    // reset clk_smp alone while a clk_smp register read waits
    fork
      ahb_transfer(1'b0, 16'h0048, '0);
      begin
        #(3 * HCLK_PERIOD);
        smp_rst_n = 1'b0;
        #(37.0);
        smp_rst_n = 1'b1;
      end
    join
    $display("reset: clk_smp domain pulsed at %0.1f ns", $realtime);
    traffic(3);

    // reset clk_core alone during map reads and a clk_core register read
    fork
      ahb_transfer(1'b0, 16'h0204, '0);
      begin
        #(2 * HCLK_PERIOD);
        core_rst_n = 1'b0;
        #(53.0);
        core_rst_n = 1'b1;
      end
    join
    $display("reset: clk_core domain pulsed at %0.1f ns", $realtime);
    traffic(3);

    // reset hclk alone for five cycles during a transfer, released on hclk
    fork
      ahb_transfer(1'b0, 16'h0044, '0);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(1.0);
        ahb_hresetn = 1'b0;
        repeat (5) @(posedge hclk);
        #(1.0);
        ahb_hresetn = 1'b1;
      end
    join
    $display("reset: hclk domain pulsed at %0.1f ns", $realtime);
    traffic(3);

    // reset all domains together, then run on
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    @(posedge hclk);
    #(1.0);
    ahb_hresetn = 1'b0;
    #(150.0);
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    @(posedge hclk);
    #(1.0);
    ahb_hresetn = 1'b1;
    $display("reset: all domains pulsed at %0.1f ns", $realtime);
    traffic(3);
    #(500.0);

    // report each output
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("PASS %s known in all %0d samples", output_name[index], samples);
      end else begin
        failed++;
        $display("FAIL %s unknown in %0d of %0d samples, first at %0.1f ns", output_name[index],
                 unknown_count[index], samples, first_unknown[index]);
      end
    end
    $display("reset done: %0d transfers (%0d errors), %0d of %0d outputs unknown at some time, %0.1f to %0.1f ns",
             transfers, error_responses, failed, OUTPUTS, CHECK_START, $realtime);
    if (failed != 0) begin
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule

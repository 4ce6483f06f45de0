// Scan shift testbench

`timescale 1ns/1ps

module kcal_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 8192;
  localparam real TCK_PERIOD = 40.0;

  logic        clk_smp = 1'b0;
  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        tck = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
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
  logic        ahb_hresetn = 1'b1;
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

  int   length [CHAINS];
  int   longest;
  int   pattern_length;
  logic pattern [CHAINS][MAX_BITS];
  int   matched [CHAINS];
  int   first_miss [CHAINS];
  int   failed_chains;

  // Fill each chain's pattern: 0011 0101, then a 16-bit LFSR seeded by the chain
  task automatic make_patterns();
    logic [15:0] lfsr;
    logic [7:0]  head;
    head = 8'b0011_0101;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        if (bit_index < 8) begin
          pattern[chain][bit_index] = head[7 - bit_index];
        end else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  endtask

  initial begin
    string name;

    // read the chain lengths traced from the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("FAIL no +length%0d given", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("pattern_length=%d", pattern_length)) begin
      pattern_length = longest + 64;
    end
    if (pattern_length <= longest || pattern_length > MAX_BITS) begin
      $display("FAIL pattern of %0d bits for a longest chain of %0d", pattern_length, longest);
      $finish;
    end
    make_patterns();
    $display("shift: %0d bits through %0d chains, longest %0d flops", pattern_length, CHAINS, longest);

    for (int chain = 0; chain < CHAINS; chain++) begin
      matched[chain] = 0;
      first_miss[chain] = -1;
    end

    // settle in shift mode with every reset released and the functional clocks idle
    #(4 * TCK_PERIOD);

    // Drive scan_in in the low half of tck and look at scan_out just before
    // the next rising edge, when the chain end holds the bit shifted in
    // one chain length earlier
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < pattern_length) ? pattern[chain][cycle] : 1'b0;
      end
      #(TCK_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - length[chain];
        if (position >= 0 && position < pattern_length) begin
          if (scan_out[chain] === pattern[chain][position]) begin
            matched[chain]++;
          end else if (first_miss[chain] < 0) begin
            first_miss[chain] = position;
          end
        end
      end
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("shift: %0d tck cycles", cycle + 1);
      end
    end

    // report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == pattern_length) begin
        $display("PASS chain %0d: %0d flops, %0d bits delivered intact", chain, length[chain], pattern_length);
      end else begin
        failed_chains++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits match, first miss at bit %0d",
                 chain, length[chain], matched[chain], pattern_length, first_miss[chain]);
      end
    end
    $display("shift done: %0d of %0d chains failed at %0t", failed_chains, CHAINS, $time);
    $finish;
  end

endmodule

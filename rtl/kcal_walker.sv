// Grid walker

module kcal_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_due,
  input  logic        load,
  input  logic [47:0] grid_origin,
  input  logic [47:0] grid_span,
  input  logic        start,
  input  logic        flush,
  input  logic [35:0] phase_even,
  input  logic [35:0] phase_odd,
  output logic        phase_step,
  output logic        armed,
  output logic        entry_valid,
  output logic [9:0]  entry_index,
  output logic [35:0] entry_grid,
  output logic [35:0] entry_low,
  output logic [35:0] entry_high
);

  localparam int DEPTH = 4;

  logic                   walking;
  logic [2:0]             queue_count;
  logic [DEPTH-1:0][35:0] queue_even;
  logic [DEPTH-1:0][35:0] queue_odd;
  logic [9:0]             index;
  logic [9:0]             entry_count;

  logic [47:0]            grid_now;
  logic [47:0]            grid_after;
  logic [47:0]            grid_step;
  logic signed [35:0]     grid;
  logic                   grid_unused;
  logic signed [35:0]     phase_w0_odd;
  logic signed [35:0]     phase_w1_even;
  logic signed [35:0]     phase_w1_odd;
  logic signed [35:0]     phase_w2_even;

  logic                   evaluate;
  logic                   push;
  logic                   pop;
  logic                   odd;
  logic                   below_w0_odd;
  logic                   below_w1_even;
  logic                   below_w1_odd;
  logic                   below_w2_even;
  logic                   below_1;
  logic                   below_2;
  logic                   below_3;
  logic                   take_0;
  logic                   take_1;
  logic                   take_2;
  logic                   emit;
  logic [9:0]             index_next;
  logic [3:0][35:0]       candidate;
  logic [35:0]            low_next;
  logic [35:0]            high_next;
  logic                   walk_clk;

  // Only bits 47:0 of the 70-bit grid accumulator reach g_k = G >>> 12 at
  // 36 bits, because carries never run downward, so the upper bits are not kept.
  assign grid        = grid_now[47:12];
  assign grid_unused = ^{grid_now[11:0], grid_origin[47:28]};

  // fill the pair queue from the evaluator
  assign push       = armed && !load && (queue_count < 3'(DEPTH));
  assign phase_step = push;
  assign evaluate   = walking && (queue_count >= 3'd3);

  // compare the grid point with the registered candidates
  assign phase_w0_odd  = queue_odd[0];
  assign phase_w1_even = queue_even[1];
  assign phase_w1_odd  = queue_odd[1];
  assign phase_w2_even = queue_even[2];

  assign below_w0_odd  = grid < phase_w0_odd;
  assign below_w1_even = grid < phase_w1_even;
  assign below_w1_odd  = grid < phase_w1_odd;
  assign below_w2_even = grid < phase_w2_even;

  // pick p(n+1) to p(n+3) by the parity of n
  assign odd     = index[0];
  assign below_1 = odd ? below_w1_even : below_w0_odd;
  assign below_2 = odd ? below_w1_odd : below_w1_even;
  assign below_3 = odd ? below_w2_even : below_w1_odd;

  // apply the first rule that holds
  assign take_0 = below_1 || (index == 10'd1022);
  assign take_1 = !take_0 && (below_2 || (index == 10'd1021));
  assign take_2 = !take_0 && !take_1 && (below_3 || (index == 10'd1020));
  assign emit   = evaluate && (take_0 || take_1 || take_2);

  always_comb begin
    if (take_0) begin
      index_next = index;
    end else if (take_1) begin
      index_next = index + 10'd1;
    end else begin
      index_next = index + 10'd2;
    end
  end

  // shift the queue when the bracket enters the next pair
  assign pop = evaluate && (odd ? !take_0 : !(take_0 || take_1));

  // select the bracket phases p(e) and p(e+1)
  assign candidate[0] = odd ? queue_odd[0] : queue_even[0];
  assign candidate[1] = odd ? queue_even[1] : queue_odd[0];
  assign candidate[2] = odd ? queue_odd[1] : queue_even[1];
  assign candidate[3] = odd ? queue_even[2] : queue_odd[1];

  always_comb begin
    if (take_0) begin
      low_next  = candidate[0];
      high_next = candidate[1];
    end else if (take_1) begin
      low_next  = candidate[1];
      high_next = candidate[2];
    end else begin
      low_next  = candidate[2];
      high_next = candidate[3];
    end
  end

  // track the walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      walking     <= 1'b0;
      queue_count <= 3'd0;
      index       <= 10'd0;
      entry_count <= 10'd0;
    end else if (flush) begin
      armed       <= 1'b0;
      walking     <= 1'b0;
      queue_count <= 3'd0;
    end else if (load) begin
      armed       <= 1'b1;
      walking     <= start;
      queue_count <= 3'd0;
      index       <= 10'd0;
      entry_count <= 10'd0;
    end else begin
      if (start) begin
        walking <= 1'b1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
      if (evaluate) begin
        index <= index_next;
      end
      if (emit) begin
        entry_count <= entry_count + 10'd1;
      end
      if (emit && (entry_count == 10'd1023)) begin
        armed   <= 1'b0;
        walking <= 1'b0;
      end
    end
  end

  // clock the queue, the grid and the entry only for a load or a walk
  kcal_cg u_walk_cg (
    .clk         (clk),
    .enable      (load_due || armed || walking),
    .test_enable (scan_en),
    .gclk        (walk_clk)
  );

  // shift the queue on pop and append the new pair behind the last one
  always_ff @(posedge walk_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (push && (3'(i) == queue_count - 3'd1)) begin
          queue_even[i] <= phase_even;
          queue_odd[i]  <= phase_odd;
        end else if (i < DEPTH - 1) begin
          queue_even[i] <= queue_even[i+1];
          queue_odd[i]  <= queue_odd[i+1];
        end
      end else if (push && (3'(i) == queue_count)) begin
        queue_even[i] <= phase_even;
        queue_odd[i]  <= phase_odd;
      end
    end
  end

  // keep the next grid point ready so that the loop only selects
  always_ff @(posedge walk_clk) begin
    if (load) begin
      grid_now   <= {grid_origin[27:0], 20'b0};
      grid_after <= {grid_origin[27:0], 20'b0} + grid_span;
      grid_step  <= grid_span;
    end else if (emit) begin
      grid_now   <= grid_after;
      grid_after <= grid_after + grid_step;
    end
  end

  // pass the entry to the divider
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= emit && !flush;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (emit) begin
      entry_index <= index_next;
      entry_grid  <= grid;
      entry_low   <= low_next;
      entry_high  <= high_next;
    end
  end

endmodule

// Core domain: residual pass, map generator and map port

module kcal_core
  import kcal_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     smp_in_reset,
  input  logic                     ahb_in_reset,

  input  logic                     map_rd_en,
  input  logic [9:0]               map_rd_addr,
  output logic                     map_rd_valid,
  output logic [15:0]              map_rd_data,
  output logic                     map_swap,
  output logic                     map_bank,
  output logic                     map_ready,

  input  logic                     result_valid,
  input  logic [RESULT_WIDTH-1:0]  result_data,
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

  output logic [3:0]               phase_csb1,
  output logic [8:0]               phase_addr1,
  input  logic [3:0][31:0]         phase_dout1,

  output logic [1:0]               map_csb0,
  output logic                     map_web0,
  output logic [3:0]               map_wmask0,
  output logic [8:0]               map_addr0,
  output logic [31:0]              map_din0,
  input  logic [1:0][31:0]         map_dout0,
  output logic                     map_csb1,
  output logic [8:0]               map_addr1,
  input  logic [1:0][31:0]         map_dout1
);

  logic [6:0][CONV_WIDTH-1:0] conversion;
  logic                       result_bank;
  logic                       result_gate_ok;
  logic [7:0]                 result_sweep;
  logic [15:0]                result_limit;

  logic        build_load;
  logic        build_flush;
  logic        walk_start;
  logic        walk_bank;
  logic        resid_end;
  logic        resid_fail;
  logic [22:0] resid_max;
  logic        map_done;

  logic        phase_readback;
  logic        map_readback;
  logic [8:0]  readback_addr;
  logic [1:0]  readback_macro;
  logic        readback_bank;
  logic [31:0] phase_readback_data;
  logic [31:0] map_readback_data;

  logic        swap;
  logic        swap_bank;

  logic [35:0] resid_phase;
  logic [35:0] resid_phase_unused;
  logic        resid_step;

  logic [35:0] walk_phase_even;
  logic [35:0] walk_phase_odd;
  logic        walk_step;
  logic        walk_entry_valid;
  logic [9:0]  walk_entry_index;
  logic [35:0] walk_entry_grid;
  logic [35:0] walk_entry_low;
  logic [35:0] walk_entry_high;

  logic        entry_valid;
  logic [15:0] entry;

  logic        load_due;
  logic        walk_armed;
  logic        resid_active;
  logic        walk_active;

  // unpack the result bundle
  for (genvar j = 0; j < 7; j++) begin : g_conversion
    assign conversion[j] = result_data[CONV_WIDTH*j +: CONV_WIDTH];
  end

  assign result_bank    = result_data[336];
  assign result_gate_ok = result_data[337];
  assign result_sweep   = result_data[345:338];
  assign result_limit   = result_data[361:346];

  // sequence the builds and serve the registers
  kcal_core_ctl u_ctl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .smp_in_reset        (smp_in_reset),
    .ahb_in_reset        (ahb_in_reset),
    .result_valid        (result_valid),
    .result_bank         (result_bank),
    .result_gate_ok      (result_gate_ok),
    .result_sweep        (result_sweep),
    .result_ack          (result_ack),
    .sweep_end_valid     (sweep_end_valid),
    .sweep_end_data      (sweep_end_data),
    .sweep_end_ack       (sweep_end_ack),
    .release_send        (release_send),
    .release_data        (release_data),
    .release_busy        (release_busy),
    .reg_valid           (reg_valid),
    .reg_data            (reg_data),
    .reg_ack             (reg_ack),
    .reg_ack_data        (reg_ack_data),
    .event_send          (event_send),
    .event_data          (event_data),
    .event_busy          (event_busy),
    .busy                (busy),
    .build_load          (build_load),
    .build_flush         (build_flush),
    .walk_start          (walk_start),
    .walk_bank           (walk_bank),
    .resid_end           (resid_end),
    .resid_fail          (resid_fail),
    .resid_max           (resid_max),
    .map_done            (map_done),
    .phase_readback      (phase_readback),
    .map_readback        (map_readback),
    .readback_addr       (readback_addr),
    .readback_macro      (readback_macro),
    .readback_bank       (readback_bank),
    .phase_readback_data (phase_readback_data),
    .map_readback_data   (map_readback_data),
    .swap                (swap),
    .swap_bank           (swap_bank),
    .map_bank            (map_bank),
    .map_ready           (map_ready)
  );

  // A build can load only while a result is offered.
  assign load_due     = result_valid;
  assign resid_active = load_due || resid_step;
  assign walk_active  = load_due || walk_armed;

  // check the residuals
  kcal_fdiff #(
    .DOUBLE_STEP (1'b0)
  ) u_resid_fdiff (
    .clk        (clk),
    .scan_en    (scan_en),
    .active     (resid_active),
    .load       (build_load),
    .seed       (conversion[5:0]),
    .step       (resid_step),
    .phase      (resid_phase),
    .phase_next (resid_phase_unused)
  );

  kcal_resid u_resid (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (build_load),
    .bank           (result_bank),
    .limit          (result_limit),
    .flush          (build_flush),
    .phase          (resid_phase),
    .phase_step     (resid_step),
    .pass_end       (resid_end),
    .pass_fail      (resid_fail),
    .resid_max      (resid_max),
    .readback       (phase_readback),
    .readback_macro (readback_macro),
    .readback_addr  (readback_addr),
    .readback_data  (phase_readback_data),
    .phase_csb1     (phase_csb1),
    .phase_addr1    (phase_addr1),
    .phase_dout1    (phase_dout1)
  );

  // walk the grid and write the map
  kcal_fdiff #(
    .DOUBLE_STEP (1'b1)
  ) u_walk_fdiff (
    .clk        (clk),
    .scan_en    (scan_en),
    .active     (walk_active),
    .load       (build_load),
    .seed       (conversion[5:0]),
    .step       (walk_step),
    .phase      (walk_phase_even),
    .phase_next (walk_phase_odd)
  );

  kcal_walker u_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load_due    (load_due),
    .load        (build_load),
    .grid_origin (conversion[0]),
    .grid_span   (conversion[6]),
    .start       (walk_start),
    .flush       (build_flush),
    .phase_even  (walk_phase_even),
    .phase_odd   (walk_phase_odd),
    .phase_step  (walk_step),
    .armed       (walk_armed),
    .entry_valid (walk_entry_valid),
    .entry_index (walk_entry_index),
    .entry_grid  (walk_entry_grid),
    .entry_low   (walk_entry_low),
    .entry_high  (walk_entry_high)
  );

  kcal_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (build_flush),
    .in_valid  (walk_entry_valid),
    .in_index  (walk_entry_index),
    .in_grid   (walk_entry_grid),
    .in_low    (walk_entry_low),
    .in_high   (walk_entry_high),
    .out_valid (entry_valid),
    .out_entry (entry)
  );

  kcal_map_wr u_map_wr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (walk_start),
    .bank          (walk_bank),
    .flush         (build_flush),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .done          (map_done),
    .readback      (map_readback),
    .readback_bank (readback_bank),
    .readback_addr (readback_addr),
    .readback_data (map_readback_data),
    .map_csb0      (map_csb0),
    .map_web0      (map_web0),
    .map_wmask0    (map_wmask0),
    .map_addr0     (map_addr0),
    .map_din0      (map_din0),
    .map_dout0     (map_dout0)
  );

  // serve the resampler
  kcal_map_port u_map_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .map_rd_en    (map_rd_en),
    .map_rd_addr  (map_rd_addr),
    .map_rd_valid (map_rd_valid),
    .map_rd_data  (map_rd_data),
    .swap         (swap),
    .swap_bank    (swap_bank),
    .map_swap     (map_swap),
    .map_bank     (map_bank),
    .map_ready    (map_ready),
    .map_csb1     (map_csb1),
    .map_addr1    (map_addr1),
    .map_dout1    (map_dout1)
  );

endmodule

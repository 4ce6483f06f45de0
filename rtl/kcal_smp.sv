// Sample clock domain

module kcal_smp
  import kcal_pkg::REG_REQ_WIDTH, kcal_pkg::REG_ACK_WIDTH, kcal_pkg::RESULT_WIDTH, kcal_pkg::EVENT_WIDTH,
         kcal_pkg::SWEEP_END_WIDTH;
#(
  parameter int FIT_MACS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     core_in_reset,
  input  logic                     ahb_in_reset,

  input  logic [11:0]              adc_data,
  input  logic                     adc_valid,
  input  logic                     adc_marker,

  input  logic                     reg_valid,
  input  logic [REG_REQ_WIDTH-1:0] reg_data,
  output logic                     reg_ack,
  output logic [REG_ACK_WIDTH-1:0] reg_ack_data,

  output logic                     result_send,
  output logic [RESULT_WIDTH-1:0]  result_data,
  input  logic                     result_busy,
  input  logic                     result_done,

  output logic                     sweep_end_send,
  output logic [SWEEP_END_WIDTH-1:0] sweep_end_data,
  input  logic                     sweep_end_busy,

  input  logic                     release_valid,
  input  logic                     release_data,
  output logic                     release_ack,

  output logic                     event_send,
  output logic [EVENT_WIDTH-1:0]   event_data,
  input  logic                     event_busy,

  output logic                     busy,

  output logic [3:0]               phase_csb0,
  output logic                     phase_web0,
  output logic [8:0]               phase_addr0,
  output logic [31:0]              phase_din0,

  output logic                     basis_csb1,
  output logic [7:0]               basis_addr1,
  input  logic [2:0][31:0]         basis_dout1
);

  // configuration
  logic [10:0]        window_start;
  logic [10:0]        pending_sweep_last;
  logic [3:0]         dc_shift;
  logic [14:0]        slip_step;
  logic [5:0][4:0]    coef_shift;
  logic [41:0][17:0]  coef_matrix;

  // front end
  logic               input_valid;
  logic [11:0]        input_data;
  logic               input_marker;
  logic [10:0]        input_index;
  logic [7:0]         input_sweep;

  logic               dc_valid;
  logic signed [12:0] dc_y;
  logic               dc_marker;
  logic [10:0]        dc_index;
  logic [7:0]         dc_sweep;

  logic               hilbert_valid;
  logic signed [15:0] hilbert_i;
  logic signed [15:0] hilbert_q;
  logic               hilbert_marker;
  logic [10:0]        hilbert_index;
  logic [7:0]         hilbert_sweep;

  logic               cordic_valid;
  logic [15:0]        cordic_phase;
  logic [11:0]        cordic_amplitude;
  logic               cordic_marker;
  logic [10:0]        cordic_index;
  logic [7:0]         cordic_sweep;

  // window
  logic               ahead_valid;
  logic               ahead_in_window;
  logic [9:0]         ahead_w;
  logic               stage_valid;
  logic               stage_marker;
  logic [7:0]         stage_sweep;
  logic               stage_in_window;
  logic               stage_first;
  logic               stage_last;
  logic               take;
  logic               start;
  logic               window_valid;
  logic [9:0]         window_w;
  logic [19:0]        window_phi;
  logic [11:0]        window_amplitude;
  logic [7:0]         window_slips;
  logic [11:0]        window_min_amplitude;
  logic               window_bank;
  logic               window_done;

  // fit
  logic               conversion_done;
  logic [6:0][47:0]   conversion_out;

  kcal_adc_in u_adc_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .adc_marker     (adc_marker),
    .pending_sweep_last (pending_sweep_last),
    .sweep_end_send (sweep_end_send),
    .sweep_end_data (sweep_end_data),
    .sweep_end_busy (sweep_end_busy),
    .out_valid      (input_valid),
    .out_data       (input_data),
    .out_marker     (input_marker),
    .out_index      (input_index),
    .out_sweep      (input_sweep)
  );

  kcal_dc u_dc (
    .clk              (clk),
    .rst_n            (rst_n),
    .dc_shift_pending (dc_shift),
    .in_valid         (input_valid),
    .in_data          (input_data),
    .in_marker        (input_marker),
    .in_index         (input_index),
    .in_sweep         (input_sweep),
    .out_valid        (dc_valid),
    .out_y            (dc_y),
    .out_marker       (dc_marker),
    .out_index        (dc_index),
    .out_sweep        (dc_sweep)
  );

  kcal_hilbert u_hilbert (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (dc_valid),
    .in_y       (dc_y),
    .in_marker  (dc_marker),
    .in_index   (dc_index),
    .in_sweep   (dc_sweep),
    .out_valid  (hilbert_valid),
    .out_i      (hilbert_i),
    .out_q      (hilbert_q),
    .out_marker (hilbert_marker),
    .out_index  (hilbert_index),
    .out_sweep  (hilbert_sweep)
  );

  kcal_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (hilbert_valid),
    .in_i          (hilbert_i),
    .in_q          (hilbert_q),
    .in_marker     (hilbert_marker),
    .in_index      (hilbert_index),
    .in_sweep      (hilbert_sweep),
    .out_valid     (cordic_valid),
    .out_phase     (cordic_phase),
    .out_amplitude (cordic_amplitude),
    .out_marker    (cordic_marker),
    .out_index     (cordic_index),
    .out_sweep     (cordic_sweep)
  );

  kcal_unwrap u_unwrap (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .window_start         (window_start),
    .slip_step            (slip_step),
    .in_valid             (cordic_valid),
    .in_phase             (cordic_phase),
    .in_amplitude         (cordic_amplitude),
    .in_marker            (cordic_marker),
    .in_index             (cordic_index),
    .in_sweep             (cordic_sweep),
    .ahead_valid          (ahead_valid),
    .ahead_in_window      (ahead_in_window),
    .ahead_w              (ahead_w),
    .stage_valid          (stage_valid),
    .stage_marker         (stage_marker),
    .stage_sweep          (stage_sweep),
    .stage_in_window      (stage_in_window),
    .stage_first          (stage_first),
    .stage_last           (stage_last),
    .take                 (take),
    .start                (start),
    .window_valid         (window_valid),
    .window_w             (window_w),
    .window_phi           (window_phi),
    .window_amplitude     (window_amplitude),
    .window_slips         (window_slips),
    .window_min_amplitude (window_min_amplitude)
  );

  kcal_phase_wr u_phase_wr (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bank         (window_bank),
    .in_valid     (window_valid),
    .in_w         (window_w),
    .in_phi       (window_phi),
    .in_amplitude (window_amplitude),
    .phase_csb0   (phase_csb0),
    .phase_web0   (phase_web0),
    .phase_addr0  (phase_addr0),
    .phase_din0   (phase_din0)
  );

  kcal_fit #(
    .FIT_MACS (FIT_MACS)
  ) u_fit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ahead_valid     (ahead_valid),
    .ahead_in_window (ahead_in_window),
    .ahead_w         (ahead_w),
    .basis_csb1      (basis_csb1),
    .basis_addr1     (basis_addr1),
    .basis_dout1     (basis_dout1),
    .sample_valid    (window_valid),
    .sample_w        (window_w),
    .sample_phi      (window_phi),
    .window_done     (window_done),
    .coef_shift      (coef_shift),
    .coef_matrix     (coef_matrix),
    .conversion_done (conversion_done),
    .conversion_out  (conversion_out)
  );

  kcal_smp_ctl u_ctl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .core_in_reset        (core_in_reset),
    .ahb_in_reset         (ahb_in_reset),
    .reg_valid            (reg_valid),
    .reg_data             (reg_data),
    .reg_ack              (reg_ack),
    .reg_ack_data         (reg_ack_data),
    .window_start         (window_start),
    .pending_sweep_last   (pending_sweep_last),
    .dc_shift             (dc_shift),
    .slip_step            (slip_step),
    .coef_shift           (coef_shift),
    .coef_matrix          (coef_matrix),
    .stage_valid          (stage_valid),
    .stage_marker         (stage_marker),
    .stage_sweep          (stage_sweep),
    .stage_in_window      (stage_in_window),
    .stage_first          (stage_first),
    .stage_last           (stage_last),
    .take                 (take),
    .start                (start),
    .window_slips         (window_slips),
    .window_min_amplitude (window_min_amplitude),
    .window_bank          (window_bank),
    .window_done          (window_done),
    .conversion_done      (conversion_done),
    .conversion_out       (conversion_out),
    .result_send          (result_send),
    .result_data          (result_data),
    .result_busy          (result_busy),
    .result_done          (result_done),
    .release_valid        (release_valid),
    .release_data         (release_data),
    .release_ack          (release_ack),
    .event_send           (event_send),
    .event_data           (event_data),
    .event_busy           (event_busy),
    .busy                 (busy)
  );

endmodule

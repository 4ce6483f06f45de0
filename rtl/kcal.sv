// Songhua-KCAL top

module kcal #(
  parameter int FIT_MACS = 1
) (
  input  logic        clk_smp,
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        tck,
  input  logic        smp_rst_n,
  input  logic        core_rst_n,

  input  logic [11:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_marker,

  input  logic        map_rd_en,
  input  logic [9:0]  map_rd_addr,
  output logic        map_rd_valid,
  output logic [15:0] map_rd_data,
  output logic        map_swap,
  output logic        map_bank,
  output logic        map_ready,

  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import kcal_pkg::*;

  logic smp_clk;
  logic core_clk;
  logic ahb_clk;

  logic smp_reset_n;
  logic core_reset_n;

  logic smp_sees_core_reset;
  logic smp_sees_ahb_reset;
  logic core_sees_smp_reset;
  logic core_sees_ahb_reset;
  logic ahb_sees_smp_reset;
  logic ahb_sees_core_reset;

  // clock roots
  // The controllers take their domain's synchronized reset, which the raw
  // reset replaces in test modes.
  kcal_occ u_occ_smp (
    .clk_func  (clk_smp),
    .tck       (tck),
    .rst_n     (smp_reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_root  (smp_clk)
  );

  kcal_occ u_occ_core (
    .clk_func  (clk_core),
    .tck       (tck),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_root  (core_clk)
  );

  kcal_clk_mux u_ahb_root_mux (
    .clk_func    (hclk),
    .clk_test    (tck),
    .select_test (test_mode),
    .clk_out     (ahb_clk)
  );

  // domain resets
  kcal_rst_sync u_smp_rst_sync (
    .clk       (smp_clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_reset_n)
  );

  kcal_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // peer reset status in each domain
  kcal_peer_rst u_smp_peer_core (
    .clk           (smp_clk),
    .peer_rst_n    (core_rst_n),
    .peer_in_reset (smp_sees_core_reset)
  );

  kcal_peer_rst u_smp_peer_ahb (
    .clk           (smp_clk),
    .peer_rst_n    (ahb_hresetn),
    .peer_in_reset (smp_sees_ahb_reset)
  );

  kcal_peer_rst u_core_peer_smp (
    .clk           (core_clk),
    .peer_rst_n    (smp_rst_n),
    .peer_in_reset (core_sees_smp_reset)
  );

  kcal_peer_rst u_core_peer_ahb (
    .clk           (core_clk),
    .peer_rst_n    (ahb_hresetn),
    .peer_in_reset (core_sees_ahb_reset)
  );

  kcal_peer_rst u_ahb_peer_smp (
    .clk           (ahb_clk),
    .peer_rst_n    (smp_rst_n),
    .peer_in_reset (ahb_sees_smp_reset)
  );

  kcal_peer_rst u_ahb_peer_core (
    .clk           (ahb_clk),
    .peer_rst_n    (core_rst_n),
    .peer_in_reset (ahb_sees_core_reset)
  );

  // channel wiring
  logic                     smp_reg_send;
  logic [REG_REQ_WIDTH-1:0] smp_reg_request;
  logic                     smp_reg_busy;
  logic                     smp_reg_done;
  logic [REG_ACK_WIDTH-1:0] smp_reg_response;
  logic                     smp_reg_valid;
  logic [REG_REQ_WIDTH-1:0] smp_reg_data;
  logic                     smp_reg_ack;
  logic [REG_ACK_WIDTH-1:0] smp_reg_ack_data;

  logic                     core_reg_send;
  logic [REG_REQ_WIDTH-1:0] core_reg_request;
  logic                     core_reg_busy;
  logic                     core_reg_done;
  logic [REG_ACK_WIDTH-1:0] core_reg_response;
  logic                     core_reg_valid;
  logic [REG_REQ_WIDTH-1:0] core_reg_data;
  logic                     core_reg_ack;
  logic [REG_ACK_WIDTH-1:0] core_reg_ack_data;

  logic                     result_send;
  logic [RESULT_WIDTH-1:0]  result_request;
  logic                     result_busy;
  logic                     result_done;
  logic                     result_valid;
  logic [RESULT_WIDTH-1:0]  result_data;
  logic                     result_ack;

  logic                     sweep_end_send;
  logic [SWEEP_END_WIDTH-1:0] sweep_end_request;
  logic                     sweep_end_busy;
  logic                     sweep_end_done;
  logic                     sweep_end_valid;
  logic [SWEEP_END_WIDTH-1:0] sweep_end_data;
  logic                     sweep_end_ack;

  logic                     release_send;
  logic                     release_request;
  logic                     release_busy;
  logic                     release_done;
  logic                     release_valid;
  logic                     release_data;
  logic                     release_ack;

  logic                     smp_event_send;
  logic [EVENT_WIDTH-1:0]   smp_event_request;
  logic                     smp_event_busy;
  logic                     smp_event_done;
  logic                     smp_event_valid;
  logic [EVENT_WIDTH-1:0]   smp_event_data;
  logic                     smp_event_ack;

  logic                     core_event_send;
  logic [EVENT_WIDTH-1:0]   core_event_request;
  logic                     core_event_busy;
  logic                     core_event_done;
  logic                     core_event_valid;
  logic [EVENT_WIDTH-1:0]   core_event_data;
  logic                     core_event_ack;

  logic                     smp_busy;
  logic                     core_busy;
  logic [1:0]               busy_sync;

  // memory wiring
  logic [3:0]        phase_csb0;
  logic              phase_web0;
  logic [8:0]        phase_addr0;
  logic [31:0]       phase_din0;
  logic [3:0]        phase_csb1;
  logic [8:0]        phase_addr1;
  logic [3:0][31:0]  phase_dout1;

  logic [2:0]        basis_csb0;
  logic              basis_web0;
  logic [7:0]        basis_addr0;
  logic [31:0]       basis_din0;
  logic [2:0][31:0]  basis_dout0;
  logic              basis_csb1;
  logic [7:0]        basis_addr1;
  logic [2:0][31:0]  basis_dout1;

  logic [1:0]        map_csb0;
  logic              map_web0;
  logic [3:0]        map_wmask0;
  logic [8:0]        map_addr0;
  logic [31:0]       map_din0;
  logic [1:0][31:0]  map_dout0;
  logic              map_csb1;
  logic [8:0]        map_addr1;
  logic [1:0][31:0]  map_dout1;

  // sample domain
  kcal_smp #(
    .FIT_MACS (FIT_MACS)
  ) u_smp (
    .clk                 (smp_clk),
    .rst_n               (smp_reset_n),
    .scan_en             (scan_en),
    .core_in_reset       (smp_sees_core_reset),
    .ahb_in_reset        (smp_sees_ahb_reset),
    .adc_data            (adc_data),
    .adc_valid           (adc_valid),
    .adc_marker          (adc_marker),
    .reg_valid           (smp_reg_valid),
    .reg_data            (smp_reg_data),
    .reg_ack             (smp_reg_ack),
    .reg_ack_data        (smp_reg_ack_data),
    .result_send         (result_send),
    .result_data         (result_request),
    .result_busy         (result_busy),
    .result_done         (result_done),
    .sweep_end_send      (sweep_end_send),
    .sweep_end_data      (sweep_end_request),
    .sweep_end_busy      (sweep_end_busy),
    .release_valid       (release_valid),
    .release_data        (release_data),
    .release_ack         (release_ack),
    .event_send          (smp_event_send),
    .event_data          (smp_event_request),
    .event_busy          (smp_event_busy),
    .busy                (smp_busy),
    .phase_csb0          (phase_csb0),
    .phase_web0          (phase_web0),
    .phase_addr0         (phase_addr0),
    .phase_din0          (phase_din0),
    .basis_csb1          (basis_csb1),
    .basis_addr1         (basis_addr1),
    .basis_dout1         (basis_dout1)
  );

  // core domain
  kcal_core u_core (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .smp_in_reset        (core_sees_smp_reset),
    .ahb_in_reset        (core_sees_ahb_reset),
    .map_rd_en           (map_rd_en),
    .map_rd_addr         (map_rd_addr),
    .map_rd_valid        (map_rd_valid),
    .map_rd_data         (map_rd_data),
    .map_swap            (map_swap),
    .map_bank            (map_bank),
    .map_ready           (map_ready),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .result_ack          (result_ack),
    .sweep_end_valid     (sweep_end_valid),
    .sweep_end_data      (sweep_end_data),
    .sweep_end_ack       (sweep_end_ack),
    .release_send        (release_send),
    .release_data        (release_request),
    .release_busy        (release_busy),
    .reg_valid           (core_reg_valid),
    .reg_data            (core_reg_data),
    .reg_ack             (core_reg_ack),
    .reg_ack_data        (core_reg_ack_data),
    .event_send          (core_event_send),
    .event_data          (core_event_request),
    .event_busy          (core_event_busy),
    .busy                (core_busy),
    .phase_csb1          (phase_csb1),
    .phase_addr1         (phase_addr1),
    .phase_dout1         (phase_dout1),
    .map_csb0            (map_csb0),
    .map_web0            (map_web0),
    .map_wmask0          (map_wmask0),
    .map_addr0           (map_addr0),
    .map_din0            (map_din0),
    .map_dout0           (map_dout0),
    .map_csb1            (map_csb1),
    .map_addr1           (map_addr1),
    .map_dout1           (map_dout1)
  );

  // AHB domain
  kcal_sync #(
    .WIDTH (2)
  ) u_busy_sync (
    .clk      (ahb_clk),
    .rst_n    (ahb_hresetn),
    .async_in ({core_busy, smp_busy}),
    .sync_out (busy_sync)
  );

  kcal_ahb u_ahb (
    .clk                 (ahb_clk),
    .rst_n               (ahb_hresetn),
    .scan_en             (scan_en),
    .smp_in_reset        (ahb_sees_smp_reset),
    .core_in_reset       (ahb_sees_core_reset),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hwdata              (ahb_hwdata),
    .hready              (ahb_hready),
    .hreadyout           (ahb_hreadyout),
    .hrdata              (ahb_hrdata),
    .hresp               (ahb_hresp),
    .irq                 (ahb_irq),
    .smp_reg_send        (smp_reg_send),
    .smp_reg_data        (smp_reg_request),
    .smp_reg_busy        (smp_reg_busy),
    .smp_reg_done        (smp_reg_done),
    .smp_reg_ack_data    (smp_reg_response),
    .core_reg_send       (core_reg_send),
    .core_reg_data       (core_reg_request),
    .core_reg_busy       (core_reg_busy),
    .core_reg_done       (core_reg_done),
    .core_reg_ack_data   (core_reg_response),
    .smp_event_valid     (smp_event_valid),
    .smp_event_data      (smp_event_data),
    .smp_event_ack       (smp_event_ack),
    .core_event_valid    (core_event_valid),
    .core_event_data     (core_event_data),
    .core_event_ack      (core_event_ack),
    .smp_busy            (busy_sync[0]),
    .core_busy           (busy_sync[1]),
    .basis_csb0          (basis_csb0),
    .basis_web0          (basis_web0),
    .basis_addr0         (basis_addr0),
    .basis_din0          (basis_din0),
    .basis_dout0         (basis_dout0)
  );

  // crossings
  kcal_xchan #(
    .REQ_WIDTH (REG_REQ_WIDTH),
    .ACK_WIDTH (REG_ACK_WIDTH)
  ) u_smp_reg_chan (
    .src_clk           (ahb_clk),
    .src_rst_n         (ahb_hresetn),
    .src_peer_in_reset (ahb_sees_smp_reset),
    .src_send          (smp_reg_send),
    .src_data          (smp_reg_request),
    .src_busy          (smp_reg_busy),
    .src_done          (smp_reg_done),
    .src_ack_data      (smp_reg_response),
    .dst_clk           (smp_clk),
    .dst_rst_n         (smp_reset_n),
    .dst_peer_in_reset (smp_sees_ahb_reset),
    .dst_valid         (smp_reg_valid),
    .dst_data          (smp_reg_data),
    .dst_ack           (smp_reg_ack),
    .dst_ack_data      (smp_reg_ack_data),
    .scan_en           (scan_en)
  );

  kcal_xchan #(
    .REQ_WIDTH (REG_REQ_WIDTH),
    .ACK_WIDTH (REG_ACK_WIDTH)
  ) u_core_reg_chan (
    .src_clk           (ahb_clk),
    .src_rst_n         (ahb_hresetn),
    .src_peer_in_reset (ahb_sees_core_reset),
    .src_send          (core_reg_send),
    .src_data          (core_reg_request),
    .src_busy          (core_reg_busy),
    .src_done          (core_reg_done),
    .src_ack_data      (core_reg_response),
    .dst_clk           (core_clk),
    .dst_rst_n         (core_reset_n),
    .dst_peer_in_reset (core_sees_ahb_reset),
    .dst_valid         (core_reg_valid),
    .dst_data          (core_reg_data),
    .dst_ack           (core_reg_ack),
    .dst_ack_data      (core_reg_ack_data),
    .scan_en           (scan_en)
  );

  kcal_xchan #(
    .REQ_WIDTH (RESULT_WIDTH),
    .ACK_WIDTH (1)
  ) u_result_chan (
    .src_clk           (smp_clk),
    .src_rst_n         (smp_reset_n),
    .src_peer_in_reset (smp_sees_core_reset),
    .src_send          (result_send),
    .src_data          (result_request),
    .src_busy          (result_busy),
    .src_done          (result_done),
    .src_ack_data      (),
    .dst_clk           (core_clk),
    .dst_rst_n         (core_reset_n),
    .dst_peer_in_reset (core_sees_smp_reset),
    .dst_valid         (result_valid),
    .dst_data          (result_data),
    .dst_ack           (result_ack),
    .dst_ack_data      (1'b0),
    .scan_en           (scan_en)
  );

  kcal_xchan #(
    .REQ_WIDTH (SWEEP_END_WIDTH),
    .ACK_WIDTH (1)
  ) u_sweep_end_chan (
    .src_clk           (smp_clk),
    .src_rst_n         (smp_reset_n),
    .src_peer_in_reset (smp_sees_core_reset),
    .src_send          (sweep_end_send),
    .src_data          (sweep_end_request),
    .src_busy          (sweep_end_busy),
    .src_done          (sweep_end_done),
    .src_ack_data      (),
    .dst_clk           (core_clk),
    .dst_rst_n         (core_reset_n),
    .dst_peer_in_reset (core_sees_smp_reset),
    .dst_valid         (sweep_end_valid),
    .dst_data          (sweep_end_data),
    .dst_ack           (sweep_end_ack),
    .dst_ack_data      (1'b0),
    .scan_en           (scan_en)
  );

  kcal_xchan #(
    .REQ_WIDTH (1),
    .ACK_WIDTH (1)
  ) u_release_chan (
    .src_clk           (core_clk),
    .src_rst_n         (core_reset_n),
    .src_peer_in_reset (core_sees_smp_reset),
    .src_send          (release_send),
    .src_data          (release_request),
    .src_busy          (release_busy),
    .src_done          (release_done),
    .src_ack_data      (),
    .dst_clk           (smp_clk),
    .dst_rst_n         (smp_reset_n),
    .dst_peer_in_reset (smp_sees_core_reset),
    .dst_valid         (release_valid),
    .dst_data          (release_data),
    .dst_ack           (release_ack),
    .dst_ack_data      (1'b0),
    .scan_en           (scan_en)
  );

  kcal_xchan #(
    .REQ_WIDTH (EVENT_WIDTH),
    .ACK_WIDTH (1)
  ) u_smp_event_chan (
    .src_clk           (smp_clk),
    .src_rst_n         (smp_reset_n),
    .src_peer_in_reset (smp_sees_ahb_reset),
    .src_send          (smp_event_send),
    .src_data          (smp_event_request),
    .src_busy          (smp_event_busy),
    .src_done          (smp_event_done),
    .src_ack_data      (),
    .dst_clk           (ahb_clk),
    .dst_rst_n         (ahb_hresetn),
    .dst_peer_in_reset (ahb_sees_smp_reset),
    .dst_valid         (smp_event_valid),
    .dst_data          (smp_event_data),
    .dst_ack           (smp_event_ack),
    .dst_ack_data      (1'b0),
    .scan_en           (scan_en)
  );

  kcal_xchan #(
    .REQ_WIDTH (EVENT_WIDTH),
    .ACK_WIDTH (1)
  ) u_core_event_chan (
    .src_clk           (core_clk),
    .src_rst_n         (core_reset_n),
    .src_peer_in_reset (core_sees_ahb_reset),
    .src_send          (core_event_send),
    .src_data          (core_event_request),
    .src_busy          (core_event_busy),
    .src_done          (core_event_done),
    .src_ack_data      (),
    .dst_clk           (ahb_clk),
    .dst_rst_n         (ahb_hresetn),
    .dst_peer_in_reset (ahb_sees_core_reset),
    .dst_valid         (core_event_valid),
    .dst_data          (core_event_data),
    .dst_ack           (core_event_ack),
    .dst_ack_data      (1'b0),
    .scan_en           (scan_en)
  );

  // phase buffer: bank A is 0 and 1, bank B is 2 and 3
  for (genvar i = 0; i < 4; i++) begin : g_phase
    kcal_sram512 u_phase (
      .clk0   (smp_clk),
      .csb0   (phase_csb0[i]),
      .web0   (phase_web0),
      .wmask0 (4'hF),
      .addr0  (phase_addr0),
      .din0   (phase_din0),
      .dout0  (),
      .clk1   (core_clk),
      .csb1   (phase_csb1[i]),
      .addr1  (phase_addr1),
      .dout1  (phase_dout1[i]),
      .scan_en (scan_en)
    );
  end

  // basis tables
  for (genvar i = 0; i < 3; i++) begin : g_basis
    kcal_sram256 u_basis (
      .clk0   (ahb_clk),
      .csb0   (basis_csb0[i]),
      .web0   (basis_web0),
      .wmask0 (4'hF),
      .addr0  (basis_addr0),
      .din0   (basis_din0),
      .dout0  (basis_dout0[i]),
      .clk1   (smp_clk),
      .csb1   (basis_csb1),
      .addr1  (basis_addr1),
      .dout1  (basis_dout1[i]),
      .scan_en (scan_en)
    );
  end

  // map banks
  for (genvar i = 0; i < 2; i++) begin : g_map
    kcal_sram512 u_map (
      .clk0   (core_clk),
      .csb0   (map_csb0[i]),
      .web0   (map_web0),
      .wmask0 (map_wmask0),
      .addr0  (map_addr0),
      .din0   (map_din0),
      .dout0  (map_dout0[i]),
      .clk1   (core_clk),
      .csb1   (map_csb1),
      .addr1  (map_addr1),
      .dout1  (map_dout1[i]),
      .scan_en (scan_en)
    );
  end

  // Scan chains are stitched after placement. Until then the outputs are
  // held low, as they are in every mode but shift.
  assign scan_out = 8'h00;

endmodule

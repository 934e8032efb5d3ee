module portia_blw
  import blw_pkg::*;
(
  input  logic        clk,
  input  logic        mgmt_clk,
  input  logic        rst_n,
  input  logic        mgmt_rst_n,
  input  logic        scan_en,
  input  logic [49:0] eq_sample,
  input  logic        eq_idle_req,
  output logic [9:0]  dec_symbol,
  output logic [39:0] dec_error,
  output logic        dec_valid,
  input  logic [15:0] pkt_in_data,
  input  logic        pkt_in_valid,
  input  logic        pkt_in_start,
  input  logic        pkt_in_end,
  output logic        pkt_in_ready,
  output logic [15:0] pkt_out_data,
  output logic        pkt_out_valid,
  output logic        pkt_out_start,
  output logic        pkt_out_end,
  input  logic        pkt_out_ready,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic core_clk;
  logic core_rst;
  logic mgmt_rst;
  logic core_sleeping;

  blw_clock_control u_clock_control (
    .clk           (clk),
    .mgmt_clk      (mgmt_clk),
    .rst_n         (rst_n),
    .mgmt_rst_n    (mgmt_rst_n),
    .scan_en       (scan_en),
    .eq_idle_req   (eq_idle_req),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .mgmt_rst      (mgmt_rst),
    .core_sleeping (core_sleeping)
  );

  // management path
  logic        access_valid;
  logic        access_write;
  logic [6:0]  access_address;
  logic [15:0] access_wdata;
  logic        access_done;
  logic [1:0]  access_status;
  logic [15:0] access_rdata;

  blw_packet_node u_packet_node (
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst       (mgmt_rst),
    .pkt_in_data    (pkt_in_data),
    .pkt_in_valid   (pkt_in_valid),
    .pkt_in_start   (pkt_in_start),
    .pkt_in_end     (pkt_in_end),
    .pkt_in_ready   (pkt_in_ready),
    .pkt_out_data   (pkt_out_data),
    .pkt_out_valid  (pkt_out_valid),
    .pkt_out_start  (pkt_out_start),
    .pkt_out_end    (pkt_out_end),
    .pkt_out_ready  (pkt_out_ready),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_status  (access_status),
    .access_rdata   (access_rdata)
  );

  logic [31:0] cfg_value;
  logic        cfg_send;
  logic        status_read;
  logic [2:0]  status_index;
  logic        status_done;
  logic        status_unavailable;
  logic [15:0] status_data;
  logic        core_in_reset;

  blw_registers u_registers (
    .mgmt_clk           (mgmt_clk),
    .mgmt_rst           (mgmt_rst),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_status      (access_status),
    .access_rdata       (access_rdata),
    .cfg_value          (cfg_value),
    .cfg_send           (cfg_send),
    .status_read        (status_read),
    .status_index       (status_index),
    .status_done        (status_done),
    .status_unavailable (status_unavailable),
    .status_data        (status_data),
    .core_in_reset      (core_in_reset)
  );

  logic [31:0] cfg_copy;
  logic        adapt_ok;
  logic [95:0] status_snapshot;

  blw_domain_bridge u_domain_bridge (
    .mgmt_clk           (mgmt_clk),
    .mgmt_rst           (mgmt_rst),
    .cfg_value          (cfg_value),
    .cfg_send           (cfg_send),
    .status_read        (status_read),
    .status_index       (status_index),
    .status_done        (status_done),
    .status_unavailable (status_unavailable),
    .status_data        (status_data),
    .core_in_reset      (core_in_reset),
    .clk                (clk),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .cfg_copy           (cfg_copy),
    .adapt_ok           (adapt_ok),
    .status_snapshot    (status_snapshot),
    .core_sleeping      (core_sleeping)
  );

  // far tail and frame sequencer
  logic signed [4:0]  dec_sum;
  logic [8*NEAR_GROUPS-1:0] dec_sum_booth;
  logic signed [10:0] error_sum;
  logic               error_sum_valid;
  logic signed [12:0] gain;
  logic signed [12:0] dfe_tap;
  logic signed [11:0] estimate;
  logic               adapt_gain;
  logic               adapt_dfe;
  logic               adapt_near;
  logic [3:0]         step_gain;
  logic [3:0]         step_dfe;
  logic [3:0]         step_near;
  logic signed [33:0] far_sum;

  blw_far_tail u_far_tail (
    .clk             (core_clk),
    .rst             (core_rst),
    .dec_sum         (dec_sum),
    .error_sum       (error_sum),
    .error_sum_valid (error_sum_valid),
    .cfg_copy        (cfg_copy),
    .adapt_ok        (adapt_ok),
    .gain            (gain),
    .dfe_tap         (dfe_tap),
    .estimate        (estimate),
    .adapt_gain      (adapt_gain),
    .adapt_dfe       (adapt_dfe),
    .adapt_near      (adapt_near),
    .step_gain       (step_gain),
    .step_dfe        (step_dfe),
    .step_near       (step_near),
    .far_sum         (far_sum),
    .status_snapshot (status_snapshot)
  );

  // compute datapath
  logic [49:0]        slice_sample;
  logic [49:0]        error_sample;
  logic               group_valid;

  blw_input u_input (
    .clk          (core_clk),
    .rst          (core_rst),
    .eq_sample    (eq_sample),
    .eq_idle_req  (eq_idle_req),
    .slice_sample (slice_sample),
    .error_sample (error_sample),
    .group_valid  (group_valid)
  );

  logic [191:0]       threshold;
  logic signed [12:0] error_gain;
  logic signed [14:0] error_gain3;
  logic signed [12:0] error_tap;
  logic signed [14:0] error_tap3;
  logic [9:0]         slice_decision;
  logic [1:0]         slice_prior;
  logic [39:0]        slice_error;
  logic               slice_valid;

  blw_slicer u_slicer (
    .clk             (core_clk),
    .rst             (core_rst),
    .slice_sample    (slice_sample),
    .error_sample    (error_sample),
    .group_valid     (group_valid),
    .estimate        (estimate),
    .threshold       (threshold),
    .error_gain      (error_gain),
    .error_gain3     (error_gain3),
    .error_tap       (error_tap),
    .error_tap3      (error_tap3),
    .slice_decision  (slice_decision),
    .slice_prior     (slice_prior),
    .slice_error     (slice_error),
    .slice_valid     (slice_valid),
    .dec_sum         (dec_sum),
    .dec_sum_booth   (dec_sum_booth),
    .error_sum       (error_sum),
    .error_sum_valid (error_sum_valid)
  );

  blw_loop u_loop (
    .clk            (core_clk),
    .rst            (core_rst),
    .slice_decision (slice_decision),
    .slice_prior    (slice_prior),
    .slice_error    (slice_error),
    .slice_valid    (slice_valid),
    .adapt_gain     (adapt_gain),
    .adapt_dfe      (adapt_dfe),
    .step_gain      (step_gain),
    .step_dfe       (step_dfe),
    .threshold      (threshold),
    .error_gain     (error_gain),
    .error_gain3    (error_gain3),
    .error_tap      (error_tap),
    .error_tap3     (error_tap3),
    .gain           (gain),
    .dfe_tap        (dfe_tap)
  );

  logic signed [25:0] near_sum;

  blw_near_tail u_near_tail (
    .clk             (core_clk),
    .rst             (core_rst),
    .dec_sum         (dec_sum),
    .dec_sum_booth   (dec_sum_booth),
    .error_negative  (error_sum[10]),
    .error_sum_valid (error_sum_valid),
    .adapt_near      (adapt_near),
    .step_near       (step_near),
    .near_sum        (near_sum)
  );

  blw_estimate u_estimate (
    .clk      (core_clk),
    .rst      (core_rst),
    .near_sum (near_sum),
    .far_sum  (far_sum),
    .estimate (estimate)
  );

  blw_output u_output (
    .clk            (core_clk),
    .rst            (core_rst),
    .slice_decision (slice_decision),
    .slice_error    (slice_error),
    .slice_valid    (slice_valid),
    .dec_symbol     (dec_symbol),
    .dec_error      (dec_error),
    .dec_valid      (dec_valid)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule

module blw_clock_control (
  input  logic clk,
  input  logic mgmt_clk,
  input  logic rst_n,
  input  logic mgmt_rst_n,
  input  logic scan_en,
  input  logic eq_idle_req,
  output logic core_clk,
  output logic core_rst,
  output logic mgmt_rst,
  output logic core_sleeping
);

  localparam logic [2:0] IDLE_LIMIT = 3'd5;

  logic [2:0] idle_count;
  logic       gate_enable;

  // reset synchronizers
  blw_sync u_core_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (core_rst)
  );

  blw_sync u_mgmt_reset_sync (
    .clk (mgmt_clk),
    .rst (1'b0),
    .d   (~mgmt_rst_n),
    .q   (mgmt_rst)
  );

  // idle controller, cleared in reset so that counting restarts at edge 0
  always_ff @(posedge clk) begin
    if (core_rst || !eq_idle_req)
      idle_count <= '0;
    else if (idle_count != IDLE_LIMIT)
      idle_count <= idle_count + 3'd1;
  end

  // root gate
  assign gate_enable = idle_count < IDLE_LIMIT || core_rst;
  assign core_sleeping = !gate_enable;

  blw_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (core_clk)
  );

endmodule

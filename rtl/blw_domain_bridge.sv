module blw_domain_bridge
  import blw_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic [31:0] cfg_value,
  input  logic        cfg_send,
  input  logic        status_read,
  input  logic [2:0]  status_index,
  output logic        status_done,
  output logic        status_unavailable,
  output logic [15:0] status_data,
  output logic        core_in_reset,
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  output logic [31:0] cfg_copy,
  output logic        adapt_ok,
  input  logic [95:0] status_snapshot,
  input  logic        core_sleeping
);

  localparam logic OP_CONFIG = 1'b0;
  localparam logic OP_STATUS = 1'b1;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // management half
  logic        request;
  logic        transfer_op;
  logic [2:0]  transfer_index;
  logic [31:0] transfer_cfg;
  logic        ack_sync;
  logic        link_ready;
  logic [2:0]  settle_count;
  logic        cfg_pending;
  logic        read_waiting;
  logic        read_in_flight;
  logic [2:0]  read_index;
  logic        link_down;
  logic        bridge_idle;
  logic        realign;
  logic        start_config;
  logic        start_status;

  // compute half
  logic        request_sync;
  logic        link_ready_sync;
  logic        ack;
  logic        transfer_strobe;
  logic        copy_enable;
  logic        capture_enable;
  logic        copy_clk;
  logic        capture_clk;
  logic [15:0] capture;
  logic [15:0] capture_next;

  // synchronizers into the management domain
  blw_sync u_core_reset_sync (
    .clk (mgmt_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  blw_sync #(
    .RESET_ENABLE (1'b1)
  ) u_ack_sync (
    .clk (mgmt_clk),
    .rst (mgmt_rst),
    .d   (ack),
    .q   (ack_sync)
  );

  assign link_down = mgmt_rst || core_in_reset;
  assign bridge_idle = request == ack_sync;
  assign realign = !link_down && settle_count == 3'd1;
  assign start_config = !link_down && link_ready && bridge_idle && (cfg_pending || cfg_send);
  assign start_status = !link_down && link_ready && bridge_idle && read_waiting && !start_config;

  // link ready, raised one cycle after the realignment
  always_ff @(posedge mgmt_clk) begin
    if (link_down) begin
      link_ready <= 1'b0;
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end else begin
      link_ready <= 1'b1;
    end
  end

  // The request toggle and the transfer register have no reset, so that a
  // management reset never makes a request that the compute half could see.
  // The realignment defines the toggle, and the first transfer the register.
  always_ff @(posedge mgmt_clk) begin
    if (realign)
      request <= ack_sync;
    else if (start_config || start_status)
      request <= !request;
  end

  always_ff @(posedge mgmt_clk) begin
    if (start_config || start_status) begin
      transfer_op <= start_status ? OP_STATUS : OP_CONFIG;
      transfer_index <= read_index;
      transfer_cfg <= cfg_value;
    end
  end

  // pending configuration
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst)
      cfg_pending <= 1'b0;
    else if (core_in_reset)
      cfg_pending <= 1'b1;
    else if (start_config)
      cfg_pending <= 1'b0;
    else if (cfg_send)
      cfg_pending <= 1'b1;
  end

  // status reads
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      read_waiting <= 1'b0;
      read_in_flight <= 1'b0;
      read_index <= '0;
      status_done <= 1'b0;
      status_unavailable <= 1'b0;
    end else begin
      status_done <= 1'b0;
      status_unavailable <= 1'b0;

      if (status_read) begin
        read_waiting <= 1'b1;
        read_index <= status_index;
      end

      if (core_in_reset && (status_read || read_waiting || read_in_flight)) begin
        read_waiting <= 1'b0;
        read_in_flight <= 1'b0;
        status_done <= 1'b1;
        status_unavailable <= 1'b1;
      end else if (start_status) begin
        read_waiting <= 1'b0;
        read_in_flight <= 1'b1;
      end else if (read_in_flight && bridge_idle) begin
        read_in_flight <= 1'b0;
        status_done <= 1'b1;
      end
    end
  end

  // capture is stable once the acknowledge is back
  always_ff @(posedge mgmt_clk) begin
    if (read_in_flight && bridge_idle)
      status_data <= capture;
  end

  // synchronizers on the free clock
  blw_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  blw_sync #(
    .RESET_ENABLE (1'b1)
  ) u_link_ready_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (link_ready),
    .q   (link_ready_sync)
  );

  // acknowledge
  assign transfer_strobe = link_ready_sync && request_sync != ack;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack <= 1'b0;
      adapt_ok <= 1'b0;
    end else if (transfer_strobe) begin
      ack <= request_sync;
      if (transfer_op == OP_CONFIG)
        adapt_ok <= 1'b1;
    end
  end

  // configuration copy
  assign copy_enable = transfer_strobe && transfer_op == OP_CONFIG || core_rst;

  blw_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (core_rst)
      cfg_copy <= {STEP_RESET, CONTROL_RESET};
    else
      cfg_copy <= transfer_cfg;
  end

  // status capture
  always_comb begin
    case (transfer_index)
      3'd0: capture_next = {14'b0, core_sleeping, status_snapshot[0]};
      3'd1: capture_next = status_snapshot[31:16];
      3'd2: capture_next = status_snapshot[47:32];
      3'd3: capture_next = status_snapshot[63:48];
      3'd4: capture_next = status_snapshot[79:64];
      3'd5: capture_next = status_snapshot[95:80];
      default: capture_next = '0;
    endcase
  end

  assign capture_enable = transfer_strobe && transfer_op == OP_STATUS || core_rst;

  blw_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (core_rst)
      capture <= '0;
    else
      capture <= capture_next;
  end

endmodule

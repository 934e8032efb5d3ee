module blw_registers
  import blw_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [6:0]  access_address,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [1:0]  access_status,
  output logic [15:0] access_rdata,
  output logic [31:0] cfg_value,
  output logic        cfg_send,
  output logic        status_read,
  output logic [2:0]  status_index,
  input  logic        status_done,
  input  logic        status_unavailable,
  input  logic [15:0] status_data,
  input  logic        core_in_reset
);

  localparam logic [3:0] STEP_MAX = 4'd8;
  localparam logic [3:0] STEP_MAX_FAR = 4'd9;

  logic [4:0]  control;
  logic [15:0] step;
  logic [15:0] step_clamped;
  logic        status_waiting;
  logic        defaults_unsent;
  logic        access_start;
  logic        address_status;

  assign cfg_value = {step, 11'b0, control};

  // a new access, ignoring the cycle in which the last one is done
  assign access_start = access_valid && !access_done && !status_waiting;
  assign address_status = access_address >= ADDR_STATE && access_address <= ADDR_FAR_SUM;

  // step fields clamped on write
  assign step_clamped[3:0] = access_wdata[3:0] > STEP_MAX ? STEP_MAX : access_wdata[3:0];
  assign step_clamped[7:4] = access_wdata[7:4] > STEP_MAX ? STEP_MAX : access_wdata[7:4];
  assign step_clamped[11:8] = access_wdata[11:8] > STEP_MAX ? STEP_MAX : access_wdata[11:8];
  assign step_clamped[15:12] = access_wdata[15:12] > STEP_MAX_FAR ? STEP_MAX_FAR : access_wdata[15:12];

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      control <= CONTROL_RESET[4:0];
      step <= STEP_RESET;
      access_done <= 1'b0;
      access_status <= STATUS_OK;
      access_rdata <= '0;
      cfg_send <= 1'b0;
      defaults_unsent <= 1'b1;
      status_read <= 1'b0;
      status_index <= '0;
      status_waiting <= 1'b0;
    end else begin
      access_done <= 1'b0;
      status_read <= 1'b0;
      cfg_send <= defaults_unsent;
      defaults_unsent <= 1'b0;

      if (access_start) begin
        if (access_address == ADDR_CONTROL) begin
          access_done <= 1'b1;
          access_status <= STATUS_OK;
          if (access_write) begin
            control <= access_wdata[4:0];
            access_rdata <= {11'b0, access_wdata[4:0]};
            cfg_send <= 1'b1;
          end else begin
            access_rdata <= {11'b0, control};
          end
        end else if (access_address == ADDR_STEP) begin
          access_done <= 1'b1;
          access_status <= STATUS_OK;
          if (access_write) begin
            step <= step_clamped;
            access_rdata <= step_clamped;
            cfg_send <= 1'b1;
          end else begin
            access_rdata <= step;
          end
        end else if (address_status && !access_write && core_in_reset) begin
          access_done <= 1'b1;
          access_status <= STATUS_UNAVAILABLE;
          access_rdata <= '0;
        end else if (address_status && !access_write) begin
          status_read <= 1'b1;
          status_index <= access_address[2:0];
          status_waiting <= 1'b1;
        end else begin
          access_done <= 1'b1;
          access_status <= STATUS_ERROR;
          access_rdata <= '0;
        end
      end

      // status read answered by the bridge
      if (status_waiting && status_done) begin
        status_waiting <= 1'b0;
        access_done <= 1'b1;
        access_status <= status_unavailable ? STATUS_UNAVAILABLE : STATUS_OK;
        access_rdata <= status_unavailable ? 16'h0000 : status_data;
      end
    end
  end

endmodule

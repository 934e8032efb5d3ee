module blw_far_config
  import blw_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               frame_end,
  input  logic [3:0]         control,
  input  logic [15:0]        step,
  input  logic               adapt_ok,
  input  logic [15:0]        frame_count,
  input  logic signed [12:0] gain,
  input  logic signed [12:0] dfe_tap,
  input  logic signed [11:0] estimate,
  input  logic signed [23:0] far_scaled,
  output logic               adapt_gain,
  output logic               adapt_dfe,
  output logic               adapt_near,
  output logic               adapt_far,
  output logic [3:0]         step_gain,
  output logic [3:0]         step_dfe,
  output logic [3:0]         step_near,
  output logic [3:0]         step_far,
  output logic [95:0]        status_snapshot
);

  logic        allowed;
  logic [15:0] gain_snapshot;
  logic [15:0] dfe_tap_snapshot;
  logic [15:0] estimate_snapshot;
  logic [15:0] far_sum_snapshot;
  logic        far_in_range;
  logic [15:0] far_saturated;

  // active configuration, loop enables kept with the allowed flag applied
  always_ff @(posedge clk) begin
    if (rst) begin
      allowed <= 1'b0;
      adapt_gain <= 1'b0;
      adapt_dfe <= 1'b0;
      adapt_near <= 1'b0;
      adapt_far <= 1'b0;
      step_gain <= STEP_RESET[3:0];
      step_dfe <= STEP_RESET[7:4];
      step_near <= STEP_RESET[11:8];
      step_far <= STEP_RESET[15:12];
    end else if (frame_end) begin
      allowed <= adapt_ok;
      adapt_gain <= control[0] && adapt_ok;
      adapt_dfe <= control[1] && adapt_ok;
      adapt_near <= control[2] && adapt_ok;
      adapt_far <= control[3] && adapt_ok;
      step_gain <= step[3:0];
      step_dfe <= step[7:4];
      step_near <= step[11:8];
      step_far <= step[15:12];
    end
  end

  // far sum snapshot, sat16(F >>> 10)
  assign far_in_range = far_scaled[23:15] == {9{far_scaled[15]}};
  assign far_saturated = far_in_range ? far_scaled[15:0] : {far_scaled[23], {15{!far_scaled[23]}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_snapshot <= '0;
      dfe_tap_snapshot <= '0;
      estimate_snapshot <= '0;
      far_sum_snapshot <= '0;
    end else if (frame_end) begin
      gain_snapshot <= 16'(gain);
      dfe_tap_snapshot <= 16'(dfe_tap);
      estimate_snapshot <= 16'(estimate);
      far_sum_snapshot <= far_saturated;
    end
  end

  // the frame counter and the allowed flag load at the same edges with the
  // values of the frames and state snapshots, so they serve as both
  assign status_snapshot = {
    far_sum_snapshot,
    estimate_snapshot,
    dfe_tap_snapshot,
    gain_snapshot,
    frame_count,
    15'd0,
    allowed
  };

endmodule

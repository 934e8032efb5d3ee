module blw_loop
  import blw_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [9:0]         slice_decision,
  input  logic [1:0]         slice_prior,
  input  logic [39:0]        slice_error,
  input  logic               slice_valid,
  input  logic               adapt_gain,
  input  logic               adapt_dfe,
  input  logic [3:0]         step_gain,
  input  logic [3:0]         step_dfe,
  output logic [191:0]       threshold,
  output logic signed [12:0] error_gain,
  output logic signed [14:0] error_gain3,
  output logic signed [12:0] error_tap,
  output logic signed [14:0] error_tap3,
  output logic signed [12:0] gain,
  output logic signed [12:0] dfe_tap
);

  localparam logic signed [20:0] STATE_MAX = 21'sh0fffff;
  localparam logic signed [20:0] STATE_MIN = 21'sh100000;

  logic signed [20:0] gain_state;
  logic signed [20:0] tap_state;

  // Each lane adds sgn(e) sgn(a) ((|a| << 8) >> mu). For mu up to 8 that is
  // exactly (sum of sgn(e) a) << (8 - mu), which keeps the adder short. For
  // mu = 9 only the outer levels still move the state.
  function automatic logic signed [13:0] group_step(input logic signed [4:0] weight, input logic signed [3:0] outer, input logic [3:0] mu);
    if (mu <= 4'd8) begin
      return 14'(weight) <<< (4'd8 - mu);
    end else if (mu == 4'd9) begin
      return 14'(outer);
    end else begin
      return '0;
    end
  endfunction

  // sign-error weights of the group
  logic signed [4:0] gain_weight;
  logic signed [3:0] gain_outer;
  logic signed [4:0] tap_weight;
  logic signed [3:0] tap_outer;

  always_comb begin
    gain_weight = '0;
    gain_outer = '0;
    tap_weight = '0;
    tap_outer = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] level;
      logic [1:0] prior;
      logic       error_negative;
      logic       gain_negative;
      logic       tap_negative;

      level = slice_decision[2 * lane +: 2];
      prior = lane == 0 ? slice_prior : slice_decision[2 * lane - 2 +: 2];
      error_negative = slice_error[8 * lane + 7];

      // levels 0 and 1 are negative, 0 and 3 are the outer ones
      gain_negative = error_negative ^ !level[1];
      tap_negative = error_negative ^ !prior[1];

      if (level[1] == level[0]) begin
        gain_weight = gain_weight + (gain_negative ? -5'sd3 : 5'sd3);
        gain_outer = gain_outer + (gain_negative ? -4'sd1 : 4'sd1);
      end else begin
        gain_weight = gain_weight + (gain_negative ? -5'sd1 : 5'sd1);
      end

      if (prior[1] == prior[0]) begin
        tap_weight = tap_weight + (tap_negative ? -5'sd3 : 5'sd3);
        tap_outer = tap_outer + (tap_negative ? -4'sd1 : 4'sd1);
      end else begin
        tap_weight = tap_weight + (tap_negative ? -5'sd1 : 5'sd1);
      end
    end
  end

  logic signed [13:0] gain_total;
  logic signed [13:0] tap_total;

  assign gain_total = group_step(gain_weight, gain_outer, step_gain);
  assign tap_total = group_step(tap_weight, tap_outer, step_dfe);

  logic signed [21:0] gain_sum;
  logic signed [21:0] tap_sum;
  logic signed [20:0] gain_next;
  logic signed [20:0] tap_next;

  assign gain_sum = 22'(gain_state) + 22'(gain_total);
  assign tap_sum = 22'(tap_state) + 22'(tap_total);

  always_comb begin
    if (gain_sum[21] == gain_sum[20]) begin
      gain_next = gain_sum[20:0];
    end else if (gain_sum[21]) begin
      gain_next = STATE_MIN;
    end else begin
      gain_next = STATE_MAX;
    end
  end

  always_comb begin
    if (tap_sum[21] == tap_sum[20]) begin
      tap_next = tap_sum[20:0];
    end else if (tap_sum[21]) begin
      tap_next = STATE_MIN;
    end else begin
      tap_next = STATE_MAX;
    end
  end

  // adaptation states
  always_ff @(posedge clk) begin
    if (rst) begin
      gain_state <= 21'sd131072;
    end else if (slice_valid && adapt_gain) begin
      gain_state <= gain_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_state <= '0;
    end else if (slice_valid && adapt_dfe) begin
      tap_state <= tap_next;
    end
  end

  assign gain = gain_state[20:8];
  assign dfe_tap = tap_state[20:8];

  // thresholds B a(p) + k G for k in -2, 0, 2
  logic [191:0] threshold_next;

  for (genvar prior = 0; prior < 4; prior++) begin : threshold_prior
    for (genvar level = 0; level < 3; level++) begin : threshold_level
      localparam int TAP_FACTOR = 2 * prior - 3;
      localparam int GAIN_FACTOR = 2 * level - 2;

      assign threshold_next[16 * (3 * prior + level) +: 16] = 16'(dfe_tap * TAP_FACTOR + gain * GAIN_FACTOR);
    end
  end

  // gain and tap of the group as it moves to the error stage
  logic signed [12:0] gain_slice;
  logic signed [12:0] tap_slice;
  logic signed [12:0] gain_decide;
  logic signed [12:0] tap_decide;

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold <= '0;
      gain_slice <= '0;
      tap_slice <= '0;
      gain_decide <= '0;
      tap_decide <= '0;
      error_gain <= '0;
      error_gain3 <= '0;
      error_tap <= '0;
      error_tap3 <= '0;
    end else begin
      threshold <= threshold_next;
      gain_slice <= gain;
      tap_slice <= dfe_tap;
      gain_decide <= gain_slice;
      tap_decide <= tap_slice;
      error_gain <= gain_decide;
      error_gain3 <= 15'(gain_decide * 3);
      error_tap <= tap_decide;
      error_tap3 <= 15'(tap_decide * 3);
    end
  end

endmodule

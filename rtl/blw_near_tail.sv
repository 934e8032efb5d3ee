module blw_near_tail
  import blw_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic signed [4:0]  dec_sum,
  input  logic [8*NEAR_GROUPS-1:0] dec_sum_booth,
  input  logic               error_negative,
  input  logic               error_sum_valid,
  input  logic               adapt_near,
  input  logic [3:0]         step_near,
  output logic signed [25:0] near_sum
);

  localparam int SUM_WIDTH = 26;
  localparam int HISTORY = NEAR_TAPS + 5;

  // A partial sum of n products of a 16-bit tap and s (|c s| <= 15 * 2^15)
  // needs only as many bits as n * 491520 takes.
  function automatic int partial_width(input int terms);
    int width;
    width = SUM_WIDTH;
    for (int bits = SUM_WIDTH; bits >= 2; bits--) begin
      if (longint'(terms) * 64'd491520 < (64'd1 << (bits - 1))) begin
        width = bits;
      end
    end
    return width;
  endfunction

  // regressors as sign and magnitude, history[i] holds s(t - 4 - i) in cycle t
  logic [4:0] history [HISTORY];
  logic [3:0] dec_magnitude;

  assign dec_magnitude = 4'(dec_sum[4] ? -dec_sum : dec_sum);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[0] <= {dec_sum[4], dec_magnitude};
      for (int i = 1; i < HISTORY; i++) begin
        history[i] <= history[i - 1];
      end
    end
  end

  logic tap_update;

  assign tap_update = error_sum_valid && adapt_near;

  // transposed fir, partial[k] sign-extended for the next stage
  logic signed [SUM_WIDTH-1:0] partial_view [NEAR_TAPS + 1];

  assign partial_view[NEAR_TAPS] = '0;

  for (genvar k = 0; k < NEAR_TAPS; k++) begin : tap
    localparam int WIDTH = partial_width(NEAR_TAPS - k);

    logic signed [23:0]      state;
    logic signed [15:0]      coefficient;
    logic signed [WIDTH-1:0] partial;

    assign coefficient = state[23:8];

    // partial products of c by the booth digits of s, negated by inversion plus a carry
    logic [7:0]                  booth;
    logic signed [17:0]          single;
    logic signed [17:0]          double;
    logic signed [17:0]          digit0;
    logic signed [17:0]          digit1;
    logic signed [17:0]          digit2;
    logic signed [SUM_WIDTH-1:0] carries;

    assign booth = dec_sum_booth[8 * (k / NEAR_GROUP_TAPS) +: 8];
    assign single = 18'(coefficient);
    assign double = {coefficient[15], coefficient, 1'b0};
    assign digit0 = ((booth[0] ? single : 18'sd0) | (booth[1] ? double : 18'sd0)) ^ {18{booth[2]}};
    assign digit1 = ((booth[3] ? single : 18'sd0) | (booth[4] ? double : 18'sd0)) ^ {18{booth[5]}};
    assign digit2 = (booth[6] ? single : 18'sd0) ^ {18{booth[7]}};
    assign carries = SUM_WIDTH'({booth[7], 1'b0, booth[5], 1'b0, booth[2]});

    always_ff @(posedge clk) begin
      if (rst) begin
        partial <= '0;
      end else begin
        partial <= WIDTH'(partial_view[k + 1] + SUM_WIDTH'(digit0) + (SUM_WIDTH'(digit1) <<< 2) + (SUM_WIDTH'(digit2) <<< 4) + carries);
      end
    end

    assign partial_view[k] = SUM_WIDTH'(partial);

    // sign-error update with r = s(m - 5 - k) and the sign of E5(m)
    logic [4:0]         regressor;
    logic               negative;
    logic signed [12:0] step;
    logic signed [24:0] adapted;
    logic signed [23:0] state_next;

    assign regressor = history[k + 5];
    assign negative = error_negative ^ regressor[4];
    assign step = 13'({regressor[3:0], 8'h00} >> step_near);
    assign adapted = 25'(state) + (negative ? -25'(step) : 25'(step));

    always_comb begin
      if (adapted[24] == adapted[23]) begin
        state_next = adapted[23:0];
      end else if (adapted[24]) begin
        state_next = 24'sh800000;
      end else begin
        state_next = 24'sh7fffff;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= '0;
      end else if (tap_update) begin
        state <= state_next;
      end
    end
  end

  assign near_sum = partial_view[0];

endmodule

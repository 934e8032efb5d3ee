module blw_slicer
  import blw_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [49:0]        slice_sample,
  input  logic [49:0]        error_sample,
  input  logic               group_valid,
  input  logic signed [11:0] estimate,
  input  logic [191:0]       threshold,
  input  logic signed [12:0] error_gain,
  input  logic signed [14:0] error_gain3,
  input  logic signed [12:0] error_tap,
  input  logic signed [14:0] error_tap3,
  output logic [9:0]         slice_decision,
  output logic [1:0]         slice_prior,
  output logic [39:0]        slice_error,
  output logic               slice_valid,
  output logic signed [4:0]  dec_sum,
  output logic [8*NEAR_GROUPS-1:0] dec_sum_booth,
  output logic signed [10:0] error_sum,
  output logic               error_sum_valid
);

  // threshold compares
  logic [LANES-1:0][3:0][2:0] compare_next;
  logic [LANES-1:0][3:0][2:0] compare_bits;
  logic                       running;

  for (genvar lane = 0; lane < LANES; lane++) begin : compare_lane
    logic signed [11:0] scaled_sample;
    logic signed [12:0] corrected;

    assign scaled_sample = {slice_sample[10 * lane +: 10], 2'b00};
    assign corrected = scaled_sample - estimate;

    for (genvar prior = 0; prior < 4; prior++) begin : compare_prior
      for (genvar level = 0; level < 3; level++) begin : compare_level
        logic signed [15:0] bound;

        assign bound = threshold[16 * (3 * prior + level) +: 16];
        assign compare_next[lane][prior][level] = 16'(corrected) >= bound;
      end
    end
  end

  // The compare register loads zeros at the first edge after reset, so the
  // decision register holds 0 when it seeds group 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      compare_bits <= '0;
    end else begin
      running <= 1'b1;
      compare_bits <= running ? compare_next : '0;
    end
  end

  // error path samples
  logic [49:0]               error_sample_hold;
  logic signed [11:0]        estimate_hold;
  logic [LANES-1:0][12:0]    error_corrected_next;
  logic [LANES-1:0][12:0]    error_corrected;

  for (genvar lane = 0; lane < LANES; lane++) begin : error_input_lane
    logic signed [11:0] scaled_sample;

    assign scaled_sample = {error_sample_hold[10 * lane +: 10], 2'b00};
    assign error_corrected_next[lane] = scaled_sample - estimate_hold;
  end

  // level counts per previous decision
  logic [LANES-1:0][3:0][1:0] candidate;

  for (genvar lane = 0; lane < LANES; lane++) begin : count_lane
    for (genvar prior = 0; prior < 4; prior++) begin : count_prior
      assign candidate[lane][prior] = {1'b0, compare_bits[lane][prior][0]} + {1'b0, compare_bits[lane][prior][1]} + {1'b0, compare_bits[lane][prior][2]};
    end
  end

  // dfe select chain
  logic [LANES-1:0][1:0] decision_next;
  logic [LANES-1:0][1:0] decision;
  logic [1:0]            decision_prior;

  always_comb begin
    logic [1:0] previous;
    previous = decision[LANES-1];
    for (int lane = 0; lane < LANES; lane++) begin
      decision_next[lane] = candidate[lane][previous];
      previous = decision_next[lane];
    end
  end

  logic valid_compare;
  logic valid_decision;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_sample_hold <= '0;
      estimate_hold <= '0;
      valid_compare <= 1'b0;
      decision <= '0;
      decision_prior <= '0;
      error_corrected <= '0;
      valid_decision <= 1'b0;
    end else begin
      error_sample_hold <= error_sample;
      estimate_hold <= estimate;
      valid_compare <= group_valid;
      decision <= decision_next;
      decision_prior <= decision[LANES-1];
      error_corrected <= error_corrected_next;
      valid_decision <= valid_compare;
    end
  end

  // errors
  logic [LANES-1:0][7:0] error_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : error_lane
    logic [1:0]         prior;
    logic [1:0]         level;
    logic signed [12:0] corrected;
    logic signed [14:0] tap_term;
    logic signed [14:0] gain_term;
    logic signed [15:0] residual;

    if (lane == 0) begin : first
      assign prior = decision_prior;
    end else begin : chained
      assign prior = decision[lane - 1];
    end

    assign level = decision[lane];
    assign corrected = error_corrected[lane];

    // magnitude of the level times B or G
    assign tap_term = prior[1] == prior[0] ? error_tap3 : 15'(error_tap);
    assign gain_term = level[1] == level[0] ? error_gain3 : 15'(error_gain);

    // levels 0 and 1 are negative, so their terms are added
    assign residual = 16'(corrected) + (prior[1] ? -16'(tap_term) : 16'(tap_term)) + (level[1] ? -16'(gain_term) : 16'(gain_term));

    always_comb begin
      if (residual > 16'sd127) begin
        error_next[lane] = 8'h7f;
      end else if (residual < -16'sd128) begin
        error_next[lane] = 8'h80;
      end else begin
        error_next[lane] = residual[7:0];
      end
    end
  end

  // decision sum
  logic [3:0]        level_total;
  logic signed [4:0] dec_sum_next;

  always_comb begin
    level_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      level_total = level_total + 4'(decision[lane]);
    end
  end

  assign dec_sum_next = valid_decision ? {level_total, 1'b0} - 5'd15 : '0;

  // radix-4 booth digits of the sum, s = d0 + 4 d1 + 16 d2, as {neg2, one2, neg1, two1, one1, neg0, two0, one0}
  logic [7:0] booth_next;

  assign booth_next[0] = dec_sum_next[0];
  assign booth_next[1] = dec_sum_next[1] & ~dec_sum_next[0];
  assign booth_next[2] = dec_sum_next[1];
  assign booth_next[3] = dec_sum_next[2] ^ dec_sum_next[1];
  assign booth_next[4] = dec_sum_next[3] ? ~dec_sum_next[2] & ~dec_sum_next[1] : dec_sum_next[2] & dec_sum_next[1];
  assign booth_next[5] = dec_sum_next[3] & ~(dec_sum_next[2] & dec_sum_next[1]);
  assign booth_next[6] = dec_sum_next[4] ^ dec_sum_next[3];
  assign booth_next[7] = dec_sum_next[4] & ~dec_sum_next[3];

  // one copy for each group of near taps, to keep the fanout of the loop short
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_sum_booth <= '0;
    end else begin
      dec_sum_booth <= {NEAR_GROUPS{booth_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_decision <= '0;
      slice_prior <= '0;
      slice_error <= '0;
      slice_valid <= 1'b0;
      dec_sum <= '0;
    end else begin
      slice_decision <= decision;
      slice_prior <= decision_prior;
      slice_error <= error_next;
      slice_valid <= valid_decision;
      dec_sum <= dec_sum_next;
    end
  end

  // error sum of the group
  logic signed [10:0] error_total;

  always_comb begin
    error_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      error_total = error_total + 11'(signed'(slice_error[8 * lane +: 8]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_sum <= '0;
      error_sum_valid <= 1'b0;
    end else begin
      error_sum <= error_total;
      error_sum_valid <= slice_valid;
    end
  end

endmodule

module blw_far_error (
  input  logic               clk,
  input  logic               rst,
  input  logic               error_restart,
  input  logic               frame_end,
  input  logic signed [10:0] error_sum,
  input  logic               error_sum_valid,
  output logic               error_negative
);

  // 256 sums of at most 640 in magnitude
  logic signed [18:0] total;
  logic               pending_negative;

  // E_q from the sums seen in cycles 256q - 3 to 256q + 252
  always_ff @(posedge clk) begin
    if (rst) begin
      total <= '0;
    end else if (error_restart) begin
      total <= error_sum_valid ? 19'(error_sum) : '0;
    end else if (error_sum_valid) begin
      total <= total + 19'(error_sum);
    end
  end

  // sign held until the pass that uses it begins
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_negative <= 1'b0;
    end else if (error_restart) begin
      pending_negative <= total[18];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_negative <= 1'b0;
    end else if (frame_end) begin
      error_negative <= pending_negative;
    end
  end

endmodule

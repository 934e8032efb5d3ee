module blw_far_update (
  input  logic         clk,
  input  logic         rst,
  input  logic         write_slot,
  input  logic [383:0] taps,
  input  logic [127:0] regressor,
  input  logic         error_negative,
  input  logic         adapt_far,
  input  logic [3:0]   step_far,
  output logic [383:0] write_data
);

  logic [383:0] updated;

  // used parts in bits 255:0, fraction bytes in bits 383:256
  for (genvar e = 0; e < 16; e++) begin : g_tap
    logic [23:0] next_state;

    blw_far_tap_update u_tap_update (
      .state          ({taps[16 * e +: 16], taps[256 + 8 * e +: 8]}),
      .regressor      (regressor[8 * e +: 8]),
      .error_negative (error_negative),
      .enable         (adapt_far),
      .step_far       (step_far),
      .updated        (next_state)
    );

    assign updated[16 * e +: 16] = next_state[23:8];
    assign updated[256 + 8 * e +: 8] = next_state[7:0];
  end

  // no read is captured before the clearing pass ends, so the taps and the
  // regressors are still at reset and every word it writes is zero
  always_ff @(posedge clk) begin
    if (rst) begin
      write_data <= '0;
    end else if (write_slot) begin
      write_data <= updated;
    end
  end

endmodule

module blw_far_tap_update (
  input  logic [23:0] state,
  input  logic [7:0]  regressor,
  input  logic        error_negative,
  input  logic        enable,
  input  logic [3:0]  step_far,
  output logic [23:0] updated
);

  logic [7:0]  magnitude;
  logic [15:0] step;
  logic        negative;
  logic [24:0] addend;
  logic [24:0] sum;
  logic        overflow;

  // magnitude truncated before the sign is applied
  assign magnitude = regressor[7] ? 8'd0 - regressor : regressor;
  assign step = enable ? {magnitude, 8'd0} >> step_far : 16'd0;
  assign negative = error_negative ^ regressor[7];

  assign addend = {9'd0, step} ^ {25{negative}};
  assign sum = {state[23], state} + addend + {24'd0, negative};

  // saturate to 24 bits
  assign overflow = sum[24] != sum[23];
  assign updated = overflow ? {sum[24], {23{!sum[24]}}} : sum[23:0];

endmodule

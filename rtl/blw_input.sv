module blw_input (
  input  logic        clk,
  input  logic        rst,
  input  logic [49:0] eq_sample,
  input  logic        eq_idle_req,
  output logic [49:0] slice_sample,
  output logic [49:0] error_sample,
  output logic        group_valid
);

  // one copy for the compares, one for the error path, so each pin drives two flops
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_sample <= '0;
      error_sample <= '0;
      group_valid <= 1'b0;
    end else begin
      slice_sample <= eq_sample;
      error_sample <= eq_sample;
      group_valid <= !eq_idle_req;
    end
  end

endmodule

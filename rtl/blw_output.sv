module blw_output (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  slice_decision,
  input  logic [39:0] slice_error,
  input  logic        slice_valid,
  output logic [9:0]  dec_symbol,
  output logic [39:0] dec_error,
  output logic        dec_valid
);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_symbol <= '0;
      dec_error <= '0;
      dec_valid <= 1'b0;
    end else begin
      dec_symbol <= slice_decision;
      dec_error <= slice_error;
      dec_valid <= slice_valid;
    end
  end

endmodule

module blw_estimate (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [25:0] near_sum,
  input  logic signed [33:0] far_sum,
  output logic signed [11:0] estimate
);

  logic signed [34:0] total;
  logic signed [24:0] rounded;
  logic               in_range;
  logic signed [11:0] estimate_next;

  // round half up to a quarter sample
  assign total = 35'(near_sum) + 35'(far_sum) + 35'sd512;
  assign rounded = 25'(total >>> 10);

  // saturate to 12 bits
  assign in_range = rounded[24:11] == {14{rounded[11]}};

  always_comb begin
    if (in_range) begin
      estimate_next = rounded[11:0];
    end else if (rounded[24]) begin
      estimate_next = 12'sh800;
    end else begin
      estimate_next = 12'sd2047;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate <= '0;
    end else begin
      estimate <= estimate_next;
    end
  end

endmodule

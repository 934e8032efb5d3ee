module blw_far_mac (
  input  logic               clk,
  input  logic               rst,
  input  logic               data_valid,
  input  logic               frame_end,
  input  logic               far_enable_next,
  input  logic [255:0]       taps,
  input  logic [127:0]       history_data,
  output logic signed [23:0] far_scaled,
  output logic signed [33:0] far_sum
);

  logic [15:0][23:0]  product;
  logic               product_valid;
  logic signed [33:0] accumulator;
  logic signed [33:0] total;

  // products of 16-bit taps and 8-bit entries
  always_ff @(posedge clk) begin
    if (rst) begin
      product <= '0;
    end else if (data_valid) begin
      for (int e = 0; e < 16; e++) begin
        product[e] <= 24'($signed(taps[16 * e +: 16]) * $signed(history_data[8 * e +: 8]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= data_valid;
    end
  end

  // adder tree into the pass sum
  always_comb begin
    total = accumulator;
    for (int e = 0; e < 16; e++) begin
      total = total + 34'($signed(product[e]));
    end
  end

  // the products of the last address of a pass are added at the boundary
  // itself, where the sum goes to F and the accumulator restarts
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
    end else if (frame_end) begin
      accumulator <= '0;
    end else if (product_valid) begin
      accumulator <= total;
    end
  end

  // F masked by the far tail enable, and F >>> 10 for the snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      far_sum <= '0;
      far_scaled <= '0;
    end else if (frame_end) begin
      far_sum <= far_enable_next ? total : '0;
      far_scaled <= total[33:10];
    end
  end

endmodule

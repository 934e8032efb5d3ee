module blw_far_regressor (
  input  logic         clk,
  input  logic         rst,
  input  logic         read_done,
  input  logic         frame_end,
  input  logic         bank_shift,
  input  logic [127:0] history_data,
  output logic [127:0] regressor
);

  // delay[7] holds word t of H_(q-2) while tap address t is updated
  logic [7:0][127:0] delay;
  logic [3:0][127:0] older;
  logic [3:0][127:0] newer;

  // at the first read of a pass the line takes words 0 to 3 of the two
  // previous passes, then it shifts in the words of this pass
  always_ff @(posedge clk) begin
    if (rst) begin
      delay <= '0;
    end else if (read_done && frame_end) begin
      for (int i = 0; i < 4; i++) begin
        delay[7 - i] <= older[i];
        delay[3 - i] <= newer[i];
      end
    end else if (read_done) begin
      delay[0] <= history_data;
      for (int i = 1; i < 8; i++) begin
        delay[i] <= delay[i - 1];
      end
    end
  end

  // words 0 to 3 of the pass before the previous one
  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '0;
    end else if (read_done && frame_end) begin
      older <= newer;
    end
  end

  // words 0 to 3 of this pass
  always_ff @(posedge clk) begin
    if (rst) begin
      newer <= '0;
    end else if (bank_shift) begin
      newer[3] <= history_data;
      for (int i = 0; i < 3; i++) begin
        newer[i] <= newer[i + 1];
      end
    end
  end

  assign regressor = delay[7];

endmodule

module blw_far_history (
  input  logic              clk,
  input  logic              rst,
  input  logic              entry_restart,
  input  logic              entry_done,
  input  logic              word_done,
  input  logic signed [4:0] dec_sum,
  output logic [127:0]      write_word
);

  logic signed [6:0] partial;
  logic signed [7:0] entry;
  logic [127:0]      word;

  // four-cycle sum over frame cycles 4j to 4j + 3
  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= '0;
    end else if (entry_restart) begin
      partial <= 7'(dec_sum);
    end else begin
      partial <= partial + 7'(dec_sum);
    end
  end

  assign entry = 8'(partial) + 8'(dec_sum);

  // entries shift in from the top, so entry 0 of a word ends in bits 7:0
  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
    end else if (entry_done) begin
      word <= {entry, word[127:8]};
    end
  end

  // a word is complete in frame cycle 64k + 64 and written in the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= '0;
    end else if (word_done) begin
      write_word <= word;
    end
  end

endmodule

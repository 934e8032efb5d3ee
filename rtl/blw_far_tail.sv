module blw_far_tail (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [4:0]  dec_sum,
  input  logic signed [10:0] error_sum,
  input  logic               error_sum_valid,
  input  logic [31:0]        cfg_copy,
  input  logic               adapt_ok,
  input  logic signed [12:0] gain,
  input  logic signed [12:0] dfe_tap,
  input  logic signed [11:0] estimate,
  output logic               adapt_gain,
  output logic               adapt_dfe,
  output logic               adapt_near,
  output logic [3:0]         step_gain,
  output logic [3:0]         step_dfe,
  output logic [3:0]         step_near,
  output logic signed [33:0] far_sum,
  output logic [95:0]        status_snapshot
);

  logic               frame_end;
  logic [15:0]        frame_count;
  logic               write_slot;
  logic               error_restart;
  logic               entry_restart;
  logic               entry_done;
  logic               word_done;
  logic               read_done;
  logic               bank_shift;
  logic               tap_enable;
  logic               tap_write;
  logic [6:0]         tap_address;
  logic               history_enable;
  logic               history_write;
  logic [6:0]         history_address;
  logic               adapt_far;
  logic [3:0]         step_far;
  logic               error_negative;
  logic signed [23:0] far_scaled;
  logic [383:0]       tap_rdata;
  logic [383:0]       tap_wdata;
  logic [383:0]       tap_data;
  logic [127:0]       history_rdata;
  logic [127:0]       history_wdata;
  logic [127:0]       history_data;
  logic               data_valid;
  logic [127:0]       regressor;

  blw_far_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .frame_end       (frame_end),
    .frame_count     (frame_count),
    .write_slot      (write_slot),
    .error_restart   (error_restart),
    .entry_restart   (entry_restart),
    .entry_done      (entry_done),
    .word_done       (word_done),
    .read_done       (read_done),
    .bank_shift      (bank_shift),
    .tap_enable      (tap_enable),
    .tap_write       (tap_write),
    .tap_address     (tap_address),
    .history_enable  (history_enable),
    .history_write   (history_write),
    .history_address (history_address)
  );

  blw_far_config u_config (
    .clk             (clk),
    .rst             (rst),
    .frame_end       (frame_end),
    .control         (cfg_copy[3:0]),
    .step            (cfg_copy[31:16]),
    .adapt_ok        (adapt_ok),
    .frame_count     (frame_count),
    .gain            (gain),
    .dfe_tap         (dfe_tap),
    .estimate        (estimate),
    .far_scaled      (far_scaled),
    .adapt_gain      (adapt_gain),
    .adapt_dfe       (adapt_dfe),
    .adapt_near      (adapt_near),
    .adapt_far       (adapt_far),
    .step_gain       (step_gain),
    .step_dfe        (step_dfe),
    .step_near       (step_near),
    .step_far        (step_far),
    .status_snapshot (status_snapshot)
  );

  blw_far_error u_error (
    .clk             (clk),
    .rst             (rst),
    .error_restart   (error_restart),
    .frame_end       (frame_end),
    .error_sum       (error_sum),
    .error_sum_valid (error_sum_valid),
    .error_negative  (error_negative)
  );

  blw_far_history u_history (
    .clk        (clk),
    .rst        (rst),
    .entry_restart (entry_restart),
    .entry_done    (entry_done),
    .word_done     (word_done),
    .dec_sum       (dec_sum),
    .write_word    (history_wdata)
  );

  // read capture
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_data <= '0;
      history_data <= '0;
    end else if (read_done) begin
      tap_data <= tap_rdata;
      history_data <= history_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_done;
    end
  end

  blw_far_regressor u_regressor (
    .clk          (clk),
    .rst          (rst),
    .read_done    (read_done),
    .frame_end    (frame_end),
    .bank_shift   (bank_shift),
    .history_data (history_data),
    .regressor    (regressor)
  );

  blw_far_mac u_mac (
    .clk             (clk),
    .rst             (rst),
    .data_valid      (data_valid),
    .frame_end       (frame_end),
    .far_enable_next (cfg_copy[4]),
    .taps            (tap_data[255:0]),
    .history_data    (history_data),
    .far_scaled      (far_scaled),
    .far_sum         (far_sum)
  );

  blw_far_update u_update (
    .clk            (clk),
    .rst            (rst),
    .write_slot     (write_slot),
    .taps           (tap_data),
    .regressor      (regressor),
    .error_negative (error_negative),
    .adapt_far      (adapt_far),
    .step_far       (step_far),
    .write_data     (tap_wdata)
  );

  // tap srams 0 to 3 hold the used parts, 4 and 5 the fraction bytes
  blw_sram_128x64 u_sram0 (
    .clk     (clk),
    .enable  (tap_enable),
    .write   (tap_write),
    .address (tap_address),
    .wdata   (tap_wdata[63:0]),
    .rdata   (tap_rdata[63:0])
  );

  blw_sram_128x64 u_sram1 (
    .clk     (clk),
    .enable  (tap_enable),
    .write   (tap_write),
    .address (tap_address),
    .wdata   (tap_wdata[127:64]),
    .rdata   (tap_rdata[127:64])
  );

  blw_sram_128x64 u_sram2 (
    .clk     (clk),
    .enable  (tap_enable),
    .write   (tap_write),
    .address (tap_address),
    .wdata   (tap_wdata[191:128]),
    .rdata   (tap_rdata[191:128])
  );

  blw_sram_128x64 u_sram3 (
    .clk     (clk),
    .enable  (tap_enable),
    .write   (tap_write),
    .address (tap_address),
    .wdata   (tap_wdata[255:192]),
    .rdata   (tap_rdata[255:192])
  );

  blw_sram_128x64 u_sram4 (
    .clk     (clk),
    .enable  (tap_enable),
    .write   (tap_write),
    .address (tap_address),
    .wdata   (tap_wdata[319:256]),
    .rdata   (tap_rdata[319:256])
  );

  blw_sram_128x64 u_sram5 (
    .clk     (clk),
    .enable  (tap_enable),
    .write   (tap_write),
    .address (tap_address),
    .wdata   (tap_wdata[383:320]),
    .rdata   (tap_rdata[383:320])
  );

  // history srams, entries 0 to 7 in sram 6 and 8 to 15 in sram 7
  blw_sram_128x64 u_sram6 (
    .clk     (clk),
    .enable  (history_enable),
    .write   (history_write),
    .address (history_address),
    .wdata   (history_wdata[63:0]),
    .rdata   (history_rdata[63:0])
  );

  blw_sram_128x64 u_sram7 (
    .clk     (clk),
    .enable  (history_enable),
    .write   (history_write),
    .address (history_address),
    .wdata   (history_wdata[127:64]),
    .rdata   (history_rdata[127:64])
  );

endmodule

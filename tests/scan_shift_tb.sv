`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam int SETTLE = 64;
  localparam real PERIOD_NS = 10.0;

  logic        clk;
  logic        mgmt_clk;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [9:0]  dec_symbol;
  logic [39:0] dec_error;
  logic        dec_valid;
  logic        pkt_in_ready;
  logic [15:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_start;
  logic        pkt_out_end;

  portia_blw dut (
    .clk           (clk),
    .mgmt_clk      (mgmt_clk),
    .rst_n         (1'b1),
    .mgmt_rst_n    (1'b1),
    .scan_en       (scan_en),
    .eq_sample     (50'd0),
    .eq_idle_req   (1'b0),
    .dec_symbol    (dec_symbol),
    .dec_error     (dec_error),
    .dec_valid     (dec_valid),
    .pkt_in_data   (16'd0),
    .pkt_in_valid  (1'b0),
    .pkt_in_start  (1'b0),
    .pkt_in_end    (1'b0),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_start (pkt_out_start),
    .pkt_out_end   (pkt_out_end),
    .pkt_out_ready (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain i shifts on mgmt_clk when bit i is set
  logic [7:0] mgmt_chains;
  int         cycles;
  int         seed;
  int         failures;

  bit in_bits [CHAINS][MAX_CYCLES];
  bit out_bits [CHAINS][MAX_CYCLES];
  int edges [CHAINS];

  // stream of chain i: its own LFSR, so no two chains carry the same pattern
  logic [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    logic [31:0] state;
    state = lfsr[chain];
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    lfsr[chain] = state;
    return state[0];
  endfunction

  // one edge of one domain: sample before the edge, drive after it
  task automatic domain_edge(bit management);
    #(PERIOD_NS / 2.0);
    for (int i = 0; i < CHAINS; i++)
      if (mgmt_chains[i] == management && edges[i] < cycles)
        out_bits[i][edges[i]] = scan_out[i];
    if (management)
      mgmt_clk = 1'b1;
    else
      clk = 1'b1;
    #(PERIOD_NS * 0.3);
    for (int i = 0; i < CHAINS; i++)
      if (mgmt_chains[i] == management && edges[i] < cycles) begin
        edges[i]++;
        if (edges[i] < cycles) begin
          in_bits[i][edges[i]] = next_bit(i);
          scan_in[i] = in_bits[i][edges[i]];
        end
      end
    #(PERIOD_NS * 0.2);
    if (management)
      mgmt_clk = 1'b0;
    else
      clk = 1'b0;
  endtask

  // smallest lag at which the output repeats the input, and its polarity
  task automatic measure(string phase, int chain);
    int lag;
    bit inverted;
    bit match;

    lag = -1;
    for (int d = 1; d < cycles - SETTLE && lag < 0; d++) begin
      inverted = out_bits[chain][d] ^ in_bits[chain][0];
      match = 1'b1;
      for (int t = d; t < cycles && match; t++)
        if (out_bits[chain][t] != (in_bits[chain][t - d] ^ inverted))
          match = 1'b0;
      if (match)
        lag = d;
    end
    if (lag < 0) begin
      $display("shift %s chain %0d: FAIL no lag up to %0d repeats scan_in", phase, chain, cycles - SETTLE - 1);
      failures++;
    end else
      $display("shift %s chain %0d: lag %0d %s", phase, chain, lag, inverted ? "inverted" : "true");
  endtask

  // shift the chains of the running domains for the given number of cycles
  task automatic run_phase(string phase, bit compute_on, bit management_on);
    for (int i = 0; i < CHAINS; i++) begin
      edges[i] = (mgmt_chains[i] ? management_on : compute_on) ? 0 : cycles;
      lfsr[i] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(i + 1) << 20) ^ 32'(i * 977 + 1);
      in_bits[i][0] = next_bit(i);
      scan_in[i] = in_bits[i][0];
    end
    fork
      if (compute_on)
        repeat (cycles) domain_edge(1'b0);
      if (management_on) begin
        #(PERIOD_NS * 0.25);
        repeat (cycles) domain_edge(1'b1);
      end
    join
    for (int i = 0; i < CHAINS; i++)
      if (mgmt_chains[i] ? management_on : compute_on)
        measure(phase, i);
    #(PERIOD_NS);
  endtask

  initial begin
    clk = 1'b0;
    mgmt_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 0;
    if (!$value$plusargs("mgmt_chains=%h", mgmt_chains))
      mgmt_chains = 8'h80;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (cycles <= SETTLE || cycles > MAX_CYCLES) begin
      $display("shift: FAIL +cycles=%0d out of range", cycles);
      $finish;
    end

    // both clocks together, then each domain with the other clock stopped
    run_phase("both", 1'b1, 1'b1);
    run_phase("clk", 1'b1, 1'b0);
    run_phase("mgmt_clk", 1'b0, 1'b1);

    if (failures == 0)
      $display("shift: done");
    else
      $display("shift: FAIL %0d chains", failures);
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * (3 * MAX_CYCLES + 100));
    $display("shift: FAIL watchdog");
    $finish;
  end

endmodule

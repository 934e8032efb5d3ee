`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 0.444;
  localparam real MGMT_HALF_NS = 2.0;
  localparam int REPORT_LIMIT = 8;

  // edges of its own clock after which a reset has reached the registers
  localparam int RESET_ACTS = 4;

  logic        clk;
  logic        mgmt_clk;
  logic        rst_n;
  logic        mgmt_rst_n;
  logic        scan_en;
  logic [49:0] eq_sample;
  logic        eq_idle_req;
  logic [9:0]  dec_symbol;
  logic [39:0] dec_error;
  logic        dec_valid;
  logic [15:0] pkt_in_data;
  logic        pkt_in_valid;
  logic        pkt_in_start;
  logic        pkt_in_end;
  logic        pkt_in_ready;
  logic [15:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_start;
  logic        pkt_out_end;
  logic        pkt_out_ready;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  portia_blw dut (
    .clk           (clk),
    .mgmt_clk      (mgmt_clk),
    .rst_n         (rst_n),
    .mgmt_rst_n    (mgmt_rst_n),
    .scan_en       (scan_en),
    .eq_sample     (eq_sample),
    .eq_idle_req   (eq_idle_req),
    .dec_symbol    (dec_symbol),
    .dec_error     (dec_error),
    .dec_valid     (dec_valid),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_start  (pkt_in_start),
    .pkt_in_end    (pkt_in_end),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_start (pkt_out_start),
    .pkt_out_end   (pkt_out_end),
    .pkt_out_ready (pkt_out_ready),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int  unknowns;
  int  compute_samples;
  int  mgmt_samples;
  int  compute_edges;
  int  mgmt_edges;
  int  compute_reset_edge;
  int  mgmt_reset_edge;
  bit  data_known;
  bit  checking;
  int  valid_edges;
  int  words_out;
  int  shift_cycles;

  task automatic report(string text);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("xcheck: unknown %s at %0t ps", text, $time);
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF_NS);
      clk = ~clk;
    end
  end

  initial begin
    mgmt_clk = 1'b0;
    #1.0;
    forever begin
      #(MGMT_HALF_NS);
      mgmt_clk = ~mgmt_clk;
    end
  end

  // compute side: samples before every edge, checks just before the next
  always @(posedge clk) begin
    compute_edges <= compute_edges + 1;
    if (rst_n === 1'b0 && compute_reset_edge < 0)
      compute_reset_edge <= compute_edges;
    #(CLK_HALF_NS * 2.0 - 0.05);
    if (checking && compute_reset_edge >= 0 && compute_edges > compute_reset_edge + RESET_ACTS) begin
      compute_samples++;
      if ($isunknown(dec_valid))
        report("dec_valid");
      if (dec_valid === 1'b1) begin
        data_known = 1'b1;
        valid_edges++;
      end
      if (data_known && $isunknown({dec_symbol, dec_error}))
        report("dec_symbol or dec_error");
    end
  end

  always @(posedge clk) begin
    #0.1;
    eq_sample <= {$urandom, $urandom};
  end

  // management side
  always @(posedge mgmt_clk) begin
    mgmt_edges <= mgmt_edges + 1;
    if (mgmt_rst_n === 1'b0 && mgmt_reset_edge < 0)
      mgmt_reset_edge <= mgmt_edges;
    #(MGMT_HALF_NS * 2.0 - 0.05);
    if (checking && mgmt_reset_edge >= 0 && mgmt_edges > mgmt_reset_edge + RESET_ACTS) begin
      mgmt_samples++;
      if ($isunknown({pkt_in_ready, pkt_out_valid, pkt_out_start, pkt_out_end}))
        report($sformatf("pkt_in_ready %b pkt_out_valid %b pkt_out_start %b pkt_out_end %b",
                         pkt_in_ready, pkt_out_valid, pkt_out_start, pkt_out_end));
      if (pkt_out_valid === 1'b1 && $isunknown(pkt_out_data))
        report("pkt_out_data while pkt_out_valid");
      if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1)
        words_out++;
    end
  end

  // one word on the north port, held until taken
  task automatic send_word(bit start, bit last, logic [15:0] data);
    int waited;
    @(posedge mgmt_clk);
    #0.1;
    pkt_in_valid = 1'b1;
    pkt_in_start = start;
    pkt_in_end = last;
    pkt_in_data = data;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (pkt_in_ready !== 1'b1 && waited < 200);
    #0.1;
    pkt_in_valid = 1'b0;
    pkt_in_start = 1'b0;
    pkt_in_end = 1'b0;
  endtask

  // header: hop count, response flag, operation, status, address
  task automatic send_request(logic [3:0] hops, logic [1:0] operation, logic [6:0] address, logic [15:0] data);
    send_word(1'b1, 1'b0, {hops, 1'b0, operation, 2'b00, address});
    send_word(1'b0, 1'b1, data);
  endtask

  task automatic traffic(int rounds);
    for (int i = 0; i < rounds; i++) begin
      send_request(4'd0, 2'd1, 7'h01, 16'h4022 + 16'(i));
      send_request(4'd0, 2'd0, 7'h10 + 7'(i % 6), 16'h0000);
      send_request(4'd2, 2'd0, 7'h00, 16'hA5A5);
      send_request(4'd0, 2'd0, 7'h00, 16'h0000);
      repeat (8) @(posedge mgmt_clk);
    end
  endtask

  task automatic wait_clk(int edges);
    repeat (edges) @(posedge clk);
    #0.1;
  endtask

  initial begin
    unknowns = 0;
    compute_samples = 0;
    mgmt_samples = 0;
    compute_edges = 0;
    mgmt_edges = 0;
    compute_reset_edge = -1;
    mgmt_reset_edge = -1;
    data_known = 1'b0;
    valid_edges = 0;
    words_out = 0;
    checking = 1'b1;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 0;

    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    eq_sample = '0;
    eq_idle_req = 1'b0;
    pkt_in_data = 16'h0000;
    pkt_in_valid = 1'b0;
    pkt_in_start = 1'b0;
    pkt_in_end = 1'b0;
    pkt_out_ready = 1'b1;

    // both resets together, then traffic past the first frames
    repeat (8) @(posedge mgmt_clk);
    #0.1;
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    traffic(6);
    wait_clk(600);

    // sleep and wake
    eq_idle_req = 1'b1;
    fork
      wait_clk(300);
      traffic(2);
    join
    eq_idle_req = 1'b0;
    wait_clk(100);

    // compute reset alone, with a read waiting
    fork
      begin
        @(posedge mgmt_clk);
        #0.1;
        rst_n = 1'b0;
        repeat (10) @(posedge mgmt_clk);
        #0.1;
        rst_n = 1'b1;
      end
      traffic(3);
    join
    wait_clk(400);

    // management reset alone, in the middle of a packet
    fork
      begin
        repeat (3) @(posedge mgmt_clk);
        #0.1;
        mgmt_rst_n = 1'b0;
        repeat (5) @(posedge mgmt_clk);
        #0.1;
        mgmt_rst_n = 1'b1;
      end
      traffic(3);
    join
    wait_clk(600);

    if (valid_edges == 0)
      report("run: dec_valid never rose");
    if (words_out == 0)
      report("run: no word left pkt_out");

    // scan outputs once every chain has been shifted through
    checking = 1'b0;
    if (shift_cycles > 0) begin
      @(negedge clk);
      scan_en = 1'b1;
      for (int i = 0; i < shift_cycles; i++) begin
        @(posedge mgmt_clk);
        #0.2;
        scan_in = 8'(i * 37 + 11);
      end
      wait_clk(2);
      if ($isunknown(scan_out))
        report($sformatf("scan_out %b after %0d shift cycles", scan_out, shift_cycles));
    end else if ($isunknown(scan_out))
      report($sformatf("scan_out %b", scan_out));

    $display("xcheck: %0d compute and %0d management samples after the resets acted, %0d valid groups, %0d words out, scan_out %b after %0d shift cycles",
             compute_samples, mgmt_samples, valid_edges, words_out, scan_out, shift_cycles);
    if (unknowns == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknowns", unknowns);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule

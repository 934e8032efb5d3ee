`timescale 1ns / 1ps

module eco1_clip_count_tb;

  localparam int FRAME_LIMIT = 200000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         frame_end = 1'b0;
  logic         estimate_clip = 1'b0;
  logic [111:0] status_snapshot;

  blw_far_config dut (
    .clk             (clk),
    .rst             (rst),
    .frame_end       (frame_end),
    .control         (4'hF),
    .step            (16'h0000),
    .adapt_ok        (1'b1),
    .frame_count     (16'h0000),
    .gain            (13'sd0),
    .dfe_tap         (13'sd0),
    .estimate        (12'sd0),
    .estimate_clip   (estimate_clip),
    .far_scaled      (24'sd0),
    .adapt_gain      (),
    .adapt_dfe       (),
    .adapt_near      (),
    .adapt_far       (),
    .step_gain       (),
    .step_dfe        (),
    .step_near       (),
    .step_far        (),
    .status_snapshot (status_snapshot)
  );

  always #5 clk = !clk;

  // reference count and the open frame's clip record
  logic [15:0] count = '0;
  logic        clipped = 1'b0;
  int          frames = 0;

  // transitions the run must reach
  int wraps = 0;
  int carries = 0;
  int holds = 0;

  // one gated edge, then the count against the reference
  task automatic edge_step(input logic reset, input logic boundary, input logic clip);
    logic [15:0] previous;
    previous = count;
    rst = reset;
    frame_end = boundary;
    estimate_clip = clip;
    @(posedge clk);

    if (reset) begin
      count = '0;
      clipped = 1'b0;
    end else if (boundary) begin
      if (!clipped) holds++;
      count = count + 16'(clipped);
      clipped = clip;
      frames++;
      if (previous == 16'hFFFF && count == 16'h0000) wraps++;
      if (previous == 16'h003F && count == 16'h0040) carries++;
    end else begin
      clipped = clipped || clip;
    end

    #1;
    if (status_snapshot[111:96] !== count)
      $fatal(1, "CLIP COUNT FAIL at frame %0d: count %h, expected %h", frames, status_snapshot[111:96], count);
  endtask

  // fixed values, apart from the reference
  task automatic expect_count(input logic [15:0] value);
    if (status_snapshot[111:96] !== value)
      $fatal(1, "CLIP COUNT FAIL at frame %0d: count %h, expected %h", frames, status_snapshot[111:96], value);
  endtask

  // a frame opens at its boundary edge and holds length edges
  task automatic frame(input int length, input int clip_percent);
    for (int index = 0; index < length; index++)
      edge_step(1'b0, index == 0, $urandom_range(99) < clip_percent);
  endtask

  initial begin
    repeat (3) edge_step(1'b1, 1'b0, 1'b0);
    expect_count(16'h0000);

    // a clip at a boundary edge counts in the frame it opens
    edge_step(1'b0, 1'b0, 1'b1);
    edge_step(1'b0, 1'b0, 1'b0);
    edge_step(1'b0, 1'b1, 1'b1);
    expect_count(16'h0001);
    edge_step(1'b0, 1'b0, 1'b0);
    edge_step(1'b0, 1'b1, 1'b0);
    expect_count(16'h0002);
    edge_step(1'b0, 1'b0, 1'b0);
    edge_step(1'b0, 1'b1, 1'b0);
    expect_count(16'h0002);

    // short frames, most of them clipped, through the wrap and on to the next carry
    while ((wraps == 0 || carries < 2) && frames < FRAME_LIMIT)
      frame($urandom_range(1, 3), 75);
    if (wraps == 0 || carries < 2 || holds == 0)
      $fatal(1, "CLIP COUNT FAIL after %0d frames: %0d wraps, %0d carries, %0d holds", frames, wraps, carries, holds);

    // reset clears the count and a clip recorded in the open frame
    edge_step(1'b0, 1'b0, 1'b1);
    edge_step(1'b1, 1'b0, 1'b0);
    expect_count(16'h0000);
    edge_step(1'b0, 1'b0, 1'b0);
    edge_step(1'b0, 1'b1, 1'b0);
    expect_count(16'h0000);

    // reset wins over a boundary edge
    edge_step(1'b0, 1'b0, 1'b1);
    edge_step(1'b1, 1'b1, 1'b1);
    edge_step(1'b0, 1'b1, 1'b0);
    expect_count(16'h0000);

    $display("CLIP COUNT PASS (%0d frames, %0d wraps, %0d carries to bit 6, %0d frames held)",
             frames, wraps, carries, holds);
    $finish;
  end

endmodule

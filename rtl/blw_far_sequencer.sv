module blw_far_sequencer (
  input  logic        clk,
  input  logic        rst,
  output logic        frame_end,
  output logic [15:0] frame_count,
  output logic        write_slot,
  output logic        error_restart,
  output logic        entry_restart,
  output logic        entry_done,
  output logic        word_done,
  output logic        read_done,
  output logic        bank_shift,
  output logic        tap_enable,
  output logic        tap_write,
  output logic [6:0]  tap_address,
  output logic        history_enable,
  output logic        history_write,
  output logic [6:0]  history_address
);

  logic [7:0] cycle_next;
  logic       clearing;
  logic       read_slot;
  logic       history_slot;
  logic       pass_last_read;
  logic [6:0] read_pointer;
  logic [6:0] write_pointer;

  // frame cycle of the cycle after the next edge
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_next <= '0;
    end else begin
      cycle_next <= cycle_next + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= cycle_next == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
    end else if (frame_end) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
    end else if (frame_end) begin
      clearing <= 1'b0;
    end
  end

  // slot decode
  // a pass reads one slot ahead of its frame, so that tap address 0 is read in
  // the last even cycle of the frame before and the sum is complete at the
  // boundary; the clearing pass lets through only the reads of pass 0
  assign write_slot = cycle_next[0];
  assign read_slot = !cycle_next[0] && (!clearing || frame_end || cycle_next == 8'd254);
  assign history_slot = clearing ? cycle_next[0] : cycle_next[5:0] == 6'd1;
  assign pass_last_read = cycle_next == 8'd252;
  assign error_restart = cycle_next == 8'd254;
  assign entry_restart = cycle_next[1:0] == 2'd1;
  assign entry_done = cycle_next[1:0] == 2'd0 && !clearing;
  assign word_done = cycle_next[5:0] == 6'd1;
  assign bank_shift = read_done && cycle_next >= 8'd2 && cycle_next <= 8'd8;

  // ring pointers
  // the write pointer starts one word back, because the first history write
  // of frame 0 stores the empty last word of frame -1
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (read_slot) begin
      read_pointer <= read_pointer + (pass_last_read ? 7'd5 : 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd127;
    end else if (history_slot && !clearing) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // tap sram requests
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_enable <= 1'b0;
      tap_write <= 1'b0;
      tap_address <= '0;
    end else begin
      tap_enable <= write_slot || read_slot;
      tap_write <= write_slot;
      tap_address <= write_slot ? cycle_next[7:1] : cycle_next[7:1] + 7'd1;
    end
  end

  // history sram requests
  always_ff @(posedge clk) begin
    if (rst) begin
      history_enable <= 1'b0;
      history_write <= 1'b0;
      history_address <= '0;
    end else begin
      history_enable <= read_slot || history_slot;
      history_write <= write_slot;
      if (read_slot) begin
        history_address <= read_pointer;
      end else if (clearing) begin
        history_address <= cycle_next[7:1];
      end else begin
        history_address <= write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= tap_enable && !tap_write;
    end
  end

endmodule

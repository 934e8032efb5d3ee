module portia_blw_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint MAX_COMPUTE = 1 << 18;
  localparam longint MAX_PACKETS = 1 << 16;
  localparam longint MAX_CONTROL = 1 << 17;
  localparam longint MAX_EVENTS = 1 << 14;
  localparam longint DRAIN_CYCLES = 256;
  localparam longint HISTORY = MAX_CONTROL + DRAIN_CYCLES + 64;

  localparam longint MGMT_PERIOD_PS = 4000;
  localparam longint MGMT_OFFSET_PS = 1000;
  localparam longint DRIVE_PS = 100;
  localparam longint SAMPLE_PS = 50;
  localparam longint LOOKAHEAD_PS = 200;

  // management checks
  localparam int LATENCY_LIMIT = 3;
  localparam int STALL_LIMIT = 4;
  localparam longint READY_SETTLE_CYCLES = 4;
  localparam longint RESET_SETTLE_CYCLES = 8;

  // A read may still be answered UNAVAILABLE up to four management cycles
  // after the compute side left reset: the two-flop synchronizer into the
  // management domain plus one cycle of edge alignment and decode.
  localparam longint UNAVAILABLE_SLACK_PS = 4 * MGMT_PERIOD_PS;
  localparam longint SNAPSHOT_SLACK_EDGES = 2;

  // scan chain ends may hold unreset flops until the far tail has cleared
  localparam longint SCAN_SETTLE_EDGES = 600;

  localparam int REPORT_LIMIT = 8;

  // error kinds
  localparam int E_COMPUTE = 0;
  localparam int E_UNKNOWN = 1;
  localparam int E_SLEEP = 2;
  localparam int E_PACKET = 3;
  localparam int E_MISSING = 4;
  localparam int E_EXTRA = 5;
  localparam int E_STATUS = 6;
  localparam int E_LATENCY = 7;
  localparam int E_STALL = 8;
  localparam int E_RESET = 9;
  localparam int E_PROTOCOL = 10;
  localparam int E_DRAIN = 11;
  localparam int E_SETUP = 12;
  localparam int E_FIGURE = 13;
  localparam int E_WATCHDOG = 14;
  localparam int ERROR_KINDS = 15;

  // header fields
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_UNAVAILABLE = 2'd1;
  localparam logic [1:0] ST_ERROR = 2'd2;
  localparam logic [6:0] ADDR_CONTROL = 7'h00;
  localparam logic [6:0] ADDR_STEP = 7'h01;
  localparam logic [6:0] ADDR_STATUS_FIRST = 7'h10;
  localparam logic [6:0] ADDR_STATUS_LAST = 7'h15;
  localparam logic [15:0] CONTROL_DEFAULT = 16'h001F;
  localparam logic [15:0] STEP_DEFAULT = 16'h9866;

  // outgoing word kinds
  localparam logic [2:0] W_FORWARD = 3'd0;
  localparam logic [2:0] W_RESPONSE = 3'd1;
  localparam logic [2:0] W_STATUS_HEADER = 3'd2;
  localparam logic [2:0] W_STATUS_DATA = 3'd3;

  // node states
  localparam int NODE_IDLE = 0;
  localparam int NODE_FORWARD = 1;
  localparam int NODE_OWN = 2;

  // per-edge flags of the compute side
  localparam int F_CLOSED = 0;
  localparam int F_QUIET = 1;
  localparam int F_LAST_VALID = 2;
  localparam int F_SEEN_VALID = 3;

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

  // vectors
  logic [31:0]  meta [0:7];
  logic [103:0] compute_vec [0:MAX_COMPUTE-1];
  logic [51:0]  packet_vec [0:MAX_PACKETS-1];
  logic [7:0]   control_vec [0:MAX_CONTROL-1];
  logic [127:0] event_vec [0:MAX_EVENTS-1];

  string  test_name;
  real    clk_period_ps;
  longint compute_lines;
  longint packet_lines;
  longint control_lines;
  longint event_lines;
  logic [31:0] run_flags;
  longint files_end_ps;

  byte unsigned edge_flags [0:MAX_COMPUTE-1];
  longint ready_high_count [0:HISTORY-1];

  int     errors [0:ERROR_KINDS-1];
  bit     finished;
  bit     trace;

  // compute side state
  longint compute_edges_done;
  longint compute_reset_first;
  bit     compute_data_known;
  longint compared_edges;

  // north driver state
  longint next_word;
  bit     offering;
  longint last_accept_edge;
  longint words_in;
  longint words_out;

  // south port state
  longint mgmt_reset_first;
  bit     presented;
  longint present_edge;
  bit     out_stalled;
  logic [17:0] out_stalled_word;
  int     stall_run;
  int     max_stall;
  int     max_latency;
  longint forwarded_words;
  int     settle_cycles;

  // management scoreboard
  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  index;
    logic        start;
    logic        last;
    logic [15:0] data;
    logic [31:0] edge_in;
  } outgoing_t;

  outgoing_t   outgoing [$];
  int          response_words;
  int          node_state;
  logic [15:0] own_header;
  logic [15:0] own_data;
  int          own_words;
  logic [15:0] control_reg;
  logic [15:0] step_reg;
  logic [15:0] allowed [$];
  bit          status_zero;
  longint      status_reads;
  longint      status_unavailable;
  longint      own_requests;
  longint      cut_requests;
  longint      dropped_words;
  longint      held_edges;
  longint      sleeps;
  longint      quiet_edges;

  function automatic string kind_name(int kind);
    case (kind)
      E_COMPUTE: return "compute";
      E_UNKNOWN: return "unknown";
      E_SLEEP: return "sleep";
      E_PACKET: return "packet";
      E_MISSING: return "missing";
      E_EXTRA: return "extra";
      E_STATUS: return "status";
      E_LATENCY: return "latency";
      E_STALL: return "stall";
      E_RESET: return "reset";
      E_PROTOCOL: return "protocol";
      E_DRAIN: return "drain";
      E_SETUP: return "setup";
      E_FIGURE: return "figure";
      E_WATCHDOG: return "watchdog";
      default: return "other";
    endcase
  endfunction

  function automatic void fail(int kind, string message);
    errors[kind]++;
    if (errors[kind] <= REPORT_LIMIT)
      $display("error: %s: %s", kind_name(kind), message);
    if (errors[kind] == REPORT_LIMIT + 1)
      $display("error: %s: further errors of this kind are counted only", kind_name(kind));
  endfunction

  // time helpers
  function automatic longint clk_edge_time(longint k);
    return longint'((real'(k) + 0.5) * clk_period_ps);
  endfunction

  function automatic longint mgmt_edge_time(longint j);
    return MGMT_OFFSET_PS + j * MGMT_PERIOD_PS;
  endfunction

  function automatic longint first_clk_edge_from(longint t);
    longint k;
    k = longint'($floor(real'(t) / clk_period_ps - 0.5)) - 1;
    if (k < 0)
      k = 0;
    while (clk_edge_time(k) < t)
      k++;
    return k;
  endfunction

  function automatic longint last_clk_edge_before(longint t);
    longint k;
    k = first_clk_edge_from(t);
    if (clk_edge_time(k) > t)
      k--;
    return k;
  endfunction

  // vector accessors, held past the end of a file
  function automatic logic line_rst_n(longint k);
    if (k < 0)
      return 1'b0;
    if (k >= compute_lines)
      k = compute_lines - 1;
    return compute_vec[k][102];
  endfunction

  function automatic logic line_idle_req(longint k);
    if (k < 0)
      return 1'b0;
    if (k >= compute_lines)
      k = compute_lines - 1;
    return compute_vec[k][101];
  endfunction

  function automatic logic [7:0] control_at(longint j);
    if (j < 0)
      return 8'h00;
    if (j >= control_lines)
      j = control_lines - 1;
    return control_vec[j];
  endfunction

  function automatic bit mgmt_reset_acts(longint j);
    return (j >= 2) && (control_at(j - 2)[0] == 1'b0);
  endfunction

  function automatic bit mgmt_reset_recent(longint j, longint cycles);
    for (longint i = j - cycles; i <= j; i++)
      if (mgmt_reset_acts(i))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit flag(longint k, int bit_index);
    return edge_flags[k][bit_index];
  endfunction

  // vector files
  task automatic load_vectors();
    string folder;

    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 8; i++)
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta);
    compute_lines = longint'(meta[0]);
    packet_lines = longint'(meta[1]);
    control_lines = longint'(meta[2]);
    event_lines = longint'(meta[3]);
    run_flags = meta[4];

    if (meta[7] === 32'hFFFF_FFFF || $isunknown({meta[0], meta[1], meta[2], meta[3], meta[4]})) begin
      fail(E_SETUP, {folder, "meta.hex is missing or short"});
      return;
    end
    if (compute_lines < 8 || compute_lines > MAX_COMPUTE)
      fail(E_SETUP, $sformatf("compute.hex length %0d out of range", compute_lines));
    if (packet_lines < 0 || packet_lines > MAX_PACKETS - 1)
      fail(E_SETUP, $sformatf("packets.hex length %0d out of range", packet_lines));
    if (control_lines < 8 || control_lines > MAX_CONTROL - 1)
      fail(E_SETUP, $sformatf("control.hex length %0d out of range", control_lines));
    if (event_lines < 0 || event_lines > MAX_EVENTS - 1)
      fail(E_SETUP, $sformatf("snapshots.hex length %0d out of range", event_lines));
    if (errors[E_SETUP] != 0)
      return;

    // fill with a marker first, so that a file shorter or longer than meta.hex says is caught
    for (longint i = 0; i < MAX_COMPUTE; i++)
      compute_vec[i] = '1;
    for (longint i = 0; i < MAX_PACKETS; i++)
      packet_vec[i] = '1;
    for (longint i = 0; i < MAX_CONTROL; i++)
      control_vec[i] = '1;
    for (longint i = 0; i < MAX_EVENTS; i++)
      event_vec[i] = '1;

    $readmemh({folder, "compute.hex"}, compute_vec);
    $readmemh({folder, "control.hex"}, control_vec);
    if (packet_lines > 0)
      $readmemh({folder, "packets.hex"}, packet_vec);
    if (event_lines > 0)
      $readmemh({folder, "snapshots.hex"}, event_vec);

    if (compute_vec[compute_lines - 1] === '1 || (compute_lines < MAX_COMPUTE && compute_vec[compute_lines] !== '1))
      fail(E_SETUP, "compute.hex length differs from meta.hex");
    if (control_vec[control_lines - 1] === '1 || control_vec[control_lines] !== '1)
      fail(E_SETUP, "control.hex length differs from meta.hex");
    if ((packet_lines > 0 && packet_vec[packet_lines - 1] === '1) || packet_vec[packet_lines] !== '1)
      fail(E_SETUP, "packets.hex length differs from meta.hex");
    if ((event_lines > 0 && event_vec[event_lines - 1] === '1) || event_vec[event_lines] !== '1)
      fail(E_SETUP, "snapshots.hex length differs from meta.hex");
    if (errors[E_SETUP] != 0)
      return;

    for (longint i = 0; i < compute_lines; i++)
      if ($isunknown(compute_vec[i])) begin
        fail(E_SETUP, $sformatf("compute.hex line %0d is not hexadecimal", i));
        break;
      end
    for (longint i = 1; i < packet_lines; i++)
      if (packet_vec[i][51:20] < packet_vec[i - 1][51:20]) begin
        fail(E_SETUP, $sformatf("packets.hex word %0d is offered before its predecessor", i));
        break;
      end
    for (longint i = 1; i < event_lines; i++)
      if (event_vec[i][123:96] < event_vec[i - 1][123:96]) begin
        fail(E_SETUP, $sformatf("snapshots.hex event %0d is out of order", i));
        break;
      end
    for (longint i = 0; i < event_lines; i++)
      if (event_vec[i][127:124] > 4) begin
        fail(E_SETUP, $sformatf("snapshots.hex event %0d has kind %0d", i, event_vec[i][127:124]));
        break;
      end
  endtask

  // Root gate and dec_valid as the idle rules predict them from the
  // stimulus alone. Edge k passes the gate while the idle count after edge
  // k - 1 is at most 4, or while the registers are held in reset.
  task automatic analyse_compute();
    int count;
    int count_before;
    bit in_reset;
    bit open;
    bit predicted;
    bit [3:0] groups;
    int refill;
    byte unsigned predicted_valid [];

    predicted_valid = new[int'(compute_lines)];
    count = 0;
    groups = 4'b0000;
    predicted = 1'b0;
    for (longint k = 0; k < compute_lines; k++) begin
      edge_flags[k] = 8'h00;
      count_before = count;
      in_reset = (k < 2) || (line_rst_n(k - 2) == 1'b0);
      open = (k == 0) || in_reset || (count_before <= 4);
      if (line_idle_req(k))
        count = (count < 5) ? count + 1 : 5;
      else
        count = 0;
      if (open) begin
        if (in_reset) begin
          groups = 4'b0000;
          predicted = 1'b0;
        end else begin
          predicted = groups[3];
          groups = {groups[2:0], ~line_idle_req(k)};
        end
      end else
        edge_flags[k][F_CLOSED] = 1'b1;
      predicted_valid[k] = {7'b0, predicted};
    end

    // dec_valid is low from the edge before the gate closes until the
    // four groups captured with the request high have left after wake-up
    refill = 0;
    for (longint k = 0; k < compute_lines; k++) begin
      if (flag(k, F_CLOSED)) begin
        edge_flags[k][F_QUIET] = 1'b1;
        refill = 4;
      end else if (k + 1 < compute_lines && flag(k + 1, F_CLOSED)) begin
        edge_flags[k][F_QUIET] = 1'b1;
        if (k >= 12 && predicted_valid[k - 1] != 0) begin
          bit clean;
          clean = 1'b1;
          for (longint i = k - 12; i <= k; i++)
            if (line_rst_n(i - 2) == 1'b0)
              clean = 1'b0;
          if (clean)
            edge_flags[k - 1][F_LAST_VALID] = 1'b1;
        end
      end else if (refill > 0) begin
        edge_flags[k][F_QUIET] = 1'b1;
        refill--;
      end
      if (edge_flags[k][F_QUIET] && predicted_valid[k] != 0)
        edge_flags[k][F_QUIET] = 1'b0;
    end

    compute_reset_first = -1;
    for (longint k = 2; k < compute_lines; k++)
      if (line_rst_n(k - 2) == 1'b0) begin
        compute_reset_first = k;
        break;
      end
  endtask

  // status timeline
  function automatic logic [15:0] status_value(int index, logic [15:0] snapshot [0:5], bit sleeping);
    if (index == 0)
      return {14'b0, sleeping, snapshot[0][0]};
    return snapshot[index];
  endfunction

  // Every value that a status register held at some clk edge from k_first
  // to k_last. An event's edge is the one after which its change is seen,
  // so a capture at edge k sees the events of edges before k.
  function automatic void collect_status(int index, longint k_first, longint k_last);
    logic [15:0] snapshot [0:5];
    bit sleeping;
    bit in_window;
    longint event_edge;
    logic [3:0] kind;

    allowed.delete();
    for (int i = 0; i < 6; i++)
      snapshot[i] = 16'h0000;
    sleeping = 1'b0;
    in_window = 1'b0;
    for (longint i = 0; i < event_lines; i++) begin
      event_edge = longint'(event_vec[i][123:96]);
      kind = event_vec[i][127:124];
      if (event_edge >= k_last)
        break;
      if (event_edge >= k_first && !in_window) begin
        allowed.push_back(status_value(index, snapshot, sleeping));
        in_window = 1'b1;
      end
      case (kind)
        4'd0: for (int s = 0; s < 6; s++) snapshot[s] = event_vec[i][16 * s +: 16];
        4'd1: sleeping = 1'b1;
        4'd2: sleeping = 1'b0;
        4'd3: begin
          for (int s = 0; s < 6; s++)
            snapshot[s] = 16'h0000;
          sleeping = 1'b0;
        end
        default: ;
      endcase
      if (in_window)
        allowed.push_back(status_value(index, snapshot, sleeping));
    end
    if (!in_window)
      allowed.push_back(status_value(index, snapshot, sleeping));
  endfunction

  function automatic bit compute_reset_between(longint k_first, longint k_last);
    bit in_reset;
    bit first_seen;
    longint event_edge;
    logic [3:0] kind;

    // stimulus: registers are held in reset at edge k when rst_n was low at k - 2
    for (longint k = k_first - 2; k <= k_last; k++)
      if (line_rst_n(k) == 1'b0)
        return 1'b1;

    // model events
    in_reset = 1'b0;
    first_seen = 1'b0;
    for (longint i = 0; i < event_lines; i++) begin
      kind = event_vec[i][127:124];
      if (kind == 4'd3 || kind == 4'd4) begin
        if (!first_seen)
          in_reset = (kind == 4'd4);
        first_seen = 1'b1;
      end
    end
    in_reset = in_reset && first_seen;
    for (longint i = 0; i < event_lines; i++) begin
      event_edge = longint'(event_vec[i][123:96]);
      kind = event_vec[i][127:124];
      if (event_edge > k_last)
        break;
      if (event_edge < k_first) begin
        if (kind == 4'd3)
          in_reset = 1'b1;
        if (kind == 4'd4)
          in_reset = 1'b0;
      end else if (kind == 4'd3 || kind == 4'd4)
        return 1'b1;
    end
    return in_reset;
  endfunction

  // management scoreboard
  function automatic void push_word(logic [2:0] kind, logic [15:0] data, logic start, logic last, longint edge_in, int index);
    outgoing_t word;
    word.kind = kind;
    word.index = index[2:0];
    word.start = start;
    word.last = last;
    word.data = data;
    word.edge_in = edge_in[31:0];
    outgoing.push_back(word);
    if (kind != W_FORWARD)
      response_words++;
  endfunction

  function automatic logic [3:0] clamp(logic [3:0] value, logic [3:0] limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic void answer(longint j);
    logic [15:0] header;
    logic [15:0] value;
    logic [1:0] op;
    logic [6:0] address;
    logic [1:0] status;

    own_requests++;
    header = own_header;
    header[11] = 1'b1;
    op = own_header[10:9];
    address = own_header[6:0];

    // one word, or more than two words
    if (own_words != 2) begin
      header[8:7] = ST_ERROR;
      push_word(W_RESPONSE, header, 1'b1, own_words == 1, j, 0);
      for (int i = 1; i < own_words; i++)
        push_word(W_RESPONSE, 16'h0000, 1'b0, i == own_words - 1, j, 0);
      return;
    end

    // status registers through the bridge
    if (op == OP_READ && address >= ADDR_STATUS_FIRST && address <= ADDR_STATUS_LAST) begin
      header[8:7] = ST_OK;
      push_word(W_STATUS_HEADER, header, 1'b1, 1'b0, j, int'(address) - int'(ADDR_STATUS_FIRST));
      push_word(W_STATUS_DATA, 16'h0000, 1'b0, 1'b1, j, int'(address) - int'(ADDR_STATUS_FIRST));
      return;
    end

    // management registers
    status = ST_OK;
    value = 16'h0000;
    if (op == OP_READ && address == ADDR_CONTROL)
      value = control_reg;
    else if (op == OP_READ && address == ADDR_STEP)
      value = step_reg;
    else if (op == OP_WRITE && address == ADDR_CONTROL) begin
      control_reg = own_data & 16'h001F;
      value = control_reg;
    end else if (op == OP_WRITE && address == ADDR_STEP) begin
      step_reg = {clamp(own_data[15:12], 4'd9), clamp(own_data[11:8], 4'd8), clamp(own_data[7:4], 4'd8), clamp(own_data[3:0], 4'd8)};
      value = step_reg;
    end else
      status = ST_ERROR;
    header[8:7] = status;
    push_word(W_RESPONSE, header, 1'b1, 1'b0, j, 0);
    push_word(W_RESPONSE, value, 1'b0, 1'b1, j, 0);
  endfunction

  function automatic void begin_packet(longint j, logic last, logic [15:0] data);
    logic [15:0] header;

    header = data;
    if (data[11] == 1'b0 && data[15:12] == 4'd0) begin
      own_header = data;
      own_words = 1;
      if (last) begin
        answer(j);
        node_state = NODE_IDLE;
      end else
        node_state = NODE_OWN;
      return;
    end
    if (data[11] == 1'b0)
      header[15:12] = data[15:12] - 4'd1;
    push_word(W_FORWARD, header, 1'b1, last, j, 0);
    node_state = last ? NODE_IDLE : NODE_FORWARD;
  endfunction

  function automatic void accept_north(longint j, logic start, logic last, logic [15:0] data);
    case (node_state)
      NODE_IDLE: begin
        if (start)
          begin_packet(j, last, data);
        else
          dropped_words++;
      end
      NODE_FORWARD: begin
        push_word(W_FORWARD, data, start, last, j, 0);
        if (last)
          node_state = NODE_IDLE;
      end
      default: begin
        if (start) begin
          cut_requests++;
          begin_packet(j, last, data);
        end else begin
          own_words++;
          if (own_words == 2)
            own_data = data;
          if (last) begin
            answer(j);
            node_state = NODE_IDLE;
          end
        end
      end
    endcase
  endfunction

  function automatic void clear_node();
    outgoing.delete();
    response_words = 0;
    node_state = NODE_IDLE;
    own_words = 0;
    control_reg = CONTROL_DEFAULT;
    step_reg = STEP_DEFAULT;
    status_zero = 1'b0;
    allowed.delete();
    presented = 1'b0;
    out_stalled = 1'b0;
    stall_run = 0;
  endfunction

  function automatic string word_text(logic start, logic last, logic [15:0] data);
    return $sformatf("%s%s%04h", start ? "S" : "-", last ? "E" : "-", data);
  endfunction

  function automatic string allowed_text();
    string text;
    text = "";
    for (int i = 0; i < allowed.size() && i < 6; i++)
      text = {text, $sformatf(" %04h", allowed[i])};
    if (allowed.size() > 6)
      text = {text, " ..."};
    return text;
  endfunction

  function automatic void accept_south(longint j, logic start, logic last, logic [15:0] data);
    outgoing_t word;
    int latency;
    longint k_first;
    longint k_last;
    longint k_reset;
    bit reset_seen;
    bit found;

    words_out++;
    if (outgoing.size() == 0) begin
      fail(E_EXTRA, $sformatf("mgmt edge %0d: unexpected word %s at pkt_out", j, word_text(start, last, data)));
      return;
    end
    word = outgoing.pop_front();
    if (word.kind != W_FORWARD)
      response_words--;

    case (word.kind)
      W_FORWARD: begin
        forwarded_words++;
        if ({start, last, data} !== {word.start, word.last, word.data})
          fail(E_PACKET, $sformatf("mgmt edge %0d: forwarded word expected %s, got %s (accepted at edge %0d)", j, word_text(word.start, word.last, word.data), word_text(start, last, data), word.edge_in));
        latency = int'(ready_high_count[j] - ready_high_count[word.edge_in]);
        if (latency > max_latency)
          max_latency = latency;
        if (latency > LATENCY_LIMIT)
          fail(E_LATENCY, $sformatf("mgmt edge %0d: word %s accepted at edge %0d took %0d cycles", j, word_text(start, last, data), word.edge_in, latency));
      end
      W_RESPONSE: begin
        if ({start, last, data} !== {word.start, word.last, word.data})
          fail(E_PACKET, $sformatf("mgmt edge %0d: response word expected %s, got %s (request ended at edge %0d)", j, word_text(word.start, word.last, word.data), word_text(start, last, data), word.edge_in));
      end
      W_STATUS_HEADER: begin
        status_reads++;
        k_first = first_clk_edge_from(mgmt_edge_time(longint'(word.edge_in)));
        k_last = last_clk_edge_before(mgmt_edge_time(present_edge));
        k_reset = first_clk_edge_from(mgmt_edge_time(longint'(word.edge_in)) - UNAVAILABLE_SLACK_PS);
        reset_seen = compute_reset_between(k_reset, k_last);
        collect_status(int'(word.index), k_first - SNAPSHOT_SLACK_EDGES, k_last);
        status_zero = 1'b0;
        if ({start, last, data[15:9], data[6:0]} !== {word.start, word.last, word.data[15:9], word.data[6:0]})
          fail(E_PACKET, $sformatf("mgmt edge %0d: status header expected %s, got %s", j, word_text(word.start, word.last, word.data), word_text(start, last, data)));
        if (trace)
          $display("trace: mgmt edge %0d: read of 0x%02h, request ended at edge %0d, window clk edges %0d (%0d) to %0d, reset %0d, status %0d",
                   j, int'(word.index) + 16, word.edge_in, k_first, k_reset, k_last, reset_seen, data[8:7]);
        if (data[8:7] === ST_UNAVAILABLE) begin
          status_unavailable++;
          status_zero = 1'b1;
          if (!reset_seen)
            fail(E_STATUS, $sformatf("mgmt edge %0d: read of 0x%02h answered UNAVAILABLE, but no compute reset at clk edges %0d to %0d", j, int'(word.index) + 16, k_reset, k_last));
        end else if (data[8:7] !== ST_OK)
          fail(E_STATUS, $sformatf("mgmt edge %0d: read of 0x%02h answered with status %0d", j, int'(word.index) + 16, data[8:7]));
      end
      default: begin
        if ({start, last} !== {word.start, word.last})
          fail(E_PACKET, $sformatf("mgmt edge %0d: status data flags expected %s, got %s", j, word_text(word.start, word.last, 16'h0000), word_text(start, last, data)));
        if (status_zero) begin
          if (data !== 16'h0000)
            fail(E_STATUS, $sformatf("mgmt edge %0d: UNAVAILABLE read of 0x%02h returned %04h, expected 0", j, int'(word.index) + 16, data));
        end else begin
          found = 1'b0;
          foreach (allowed[i])
            if (allowed[i] === data)
              found = 1'b1;
          if (!found)
            fail(E_STATUS, $sformatf("mgmt edge %0d: read of 0x%02h (request ended at edge %0d) returned %04h, allowed:%s", j, int'(word.index) + 16, word.edge_in, data, allowed_text()));
        end
      end
    endcase
  endfunction

  // compute side
  task automatic drive_compute(longint k);
    logic [103:0] line;
    line = compute_vec[(k < compute_lines) ? k : compute_lines - 1];
    rst_n = line[102];
    eq_idle_req = line[101];
    eq_sample = line[100:51];
  endtask

  task automatic check_compute(longint k);
    logic [50:0] actual;
    logic [50:0] expected;

    actual = {dec_valid, dec_symbol, dec_error};
    expected = compute_vec[k][50:0];
    if (compute_vec[k][103]) begin
      compared_edges++;
      if (actual !== expected)
        fail(E_COMPUTE, $sformatf("clk edge %0d: expected valid %b symbol %03h error %010h, got valid %b symbol %03h error %010h", k, expected[50], expected[49:40], expected[39:0], actual[50], actual[49:40], actual[39:0]));
    end
    if (dec_valid === 1'b1)
      edge_flags[k][F_SEEN_VALID] = 1'b1;

    // unknowns once the compute reset has acted
    if (compute_reset_first >= 0 && k >= compute_reset_first) begin
      if ($isunknown(dec_valid))
        fail(E_UNKNOWN, $sformatf("clk edge %0d: dec_valid is unknown", k));
      if (compute_data_known && $isunknown({dec_symbol, dec_error}))
        fail(E_UNKNOWN, $sformatf("clk edge %0d: dec_symbol or dec_error is unknown", k));
      if (dec_valid === 1'b1)
        compute_data_known = 1'b1;
    end

    // sleep
    if (flag(k, F_CLOSED) && (k == 0 || !flag(k - 1, F_CLOSED)))
      sleeps++;
    if (flag(k, F_QUIET))
      quiet_edges++;
    if (flag(k, F_QUIET) && dec_valid !== 1'b0)
      fail(E_SLEEP, $sformatf("clk edge %0d: dec_valid is %b while the root gate is closed or the pipeline refills", k, dec_valid));
    if (flag(k, F_LAST_VALID) && dec_valid !== 1'b1)
      fail(E_SLEEP, $sformatf("clk edge %0d: the last valid group before a sleep is missing", k));
  endtask

  task automatic compute_process();
    drive_compute(0);
    for (longint k = 0; ; k++) begin
      #(clk_edge_time(k) + SAMPLE_PS - $time);
      if (k < compute_lines)
        check_compute(k);
      #(clk_edge_time(k) + DRIVE_PS - $time);
      drive_compute(k + 1);
      compute_edges_done = k + 1;
    end
  endtask

  // management side
  task automatic drive_mgmt(longint j);
    logic [7:0] control;
    control = control_at(j);
    mgmt_rst_n = control[0];
    pkt_out_ready = control[1];
    if (!offering && next_word < packet_lines && longint'(packet_vec[next_word][51:20]) <= j && j > last_accept_edge)
      offering = 1'b1;
    if (offering) begin
      pkt_in_valid = 1'b1;
      pkt_in_start = packet_vec[next_word][17];
      pkt_in_end = packet_vec[next_word][16];
      pkt_in_data = packet_vec[next_word][15:0];
    end else begin
      pkt_in_valid = 1'b0;
      pkt_in_start = 1'b0;
      pkt_in_end = 1'b0;
      pkt_in_data = 16'h0000;
    end
  endtask

  // Runs just before mgmt edge j, on the values that the edge will sample.
  task automatic mgmt_edge(longint j);
    logic in_ready;
    logic out_valid;
    logic out_start;
    logic out_end;
    logic [15:0] out_data;
    bit live;
    bit held;
    bit serving;
    bit ready_steady;

    in_ready = pkt_in_ready;
    out_valid = pkt_out_valid;
    out_start = pkt_out_start;
    out_end = pkt_out_end;
    out_data = pkt_out_data;

    ready_high_count[j] = ((j > 0) ? ready_high_count[j - 1] : 0) + (pkt_out_ready ? 1 : 0);
    if (mgmt_reset_acts(j) && mgmt_reset_first < 0)
      mgmt_reset_first = j;
    live = (mgmt_reset_first >= 0) && (j > mgmt_reset_first);
    held = live && mgmt_reset_acts(j - 1);

    if (live) begin
      if ($isunknown({in_ready, out_valid}))
        fail(E_UNKNOWN, $sformatf("mgmt edge %0d: pkt_in_ready %b pkt_out_valid %b", j, in_ready, out_valid));
      if (out_valid === 1'b1 && $isunknown({out_start, out_end, out_data}))
        fail(E_UNKNOWN, $sformatf("mgmt edge %0d: pkt_out word is unknown while valid", j));
      if (compute_reset_first >= 0 && compute_edges_done > compute_reset_first + SCAN_SETTLE_EDGES && $isunknown(scan_out))
        fail(E_UNKNOWN, $sformatf("mgmt edge %0d: scan_out is unknown", j));
      if (held)
        held_edges++;
      if (held && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail(E_RESET, $sformatf("mgmt edge %0d: pkt_in_ready %b pkt_out_valid %b during management reset", j, in_ready, out_valid));
    end

    // south port
    if (live) begin
      if (out_stalled && !mgmt_reset_acts(j - 1) && (out_valid !== 1'b1 || {out_start, out_end, out_data} !== out_stalled_word))
        fail(E_PROTOCOL, $sformatf("mgmt edge %0d: pkt_out word changed or dropped while pkt_out_ready was low", j));
      if (out_valid === 1'b1 && !presented) begin
        presented = 1'b1;
        present_edge = j;
      end
      out_stalled = (out_valid === 1'b1) && !pkt_out_ready;
      out_stalled_word = {out_start, out_end, out_data};
      if (out_valid === 1'b1 && pkt_out_ready) begin
        if (trace)
          $display("trace: mgmt edge %0d: out %s", j, word_text(out_start, out_end, out_data));
        accept_south(j, out_start, out_end, out_data);
        presented = 1'b0;
      end
    end

    // north port
    if (pkt_in_valid && in_ready === 1'b1) begin
      if (trace)
        $display("trace: mgmt edge %0d: in %s", j, word_text(pkt_in_start, pkt_in_end, pkt_in_data));
      words_in++;
      accept_north(j, pkt_in_start, pkt_in_end, pkt_in_data);
      next_word++;
      offering = 1'b0;
      last_accept_edge = j;
    end

    if (mgmt_reset_acts(j))
      clear_node();

    // forwarding stalls
    serving = (node_state == NODE_OWN) || (response_words > 0);
    ready_steady = (j >= READY_SETTLE_CYCLES) && (ready_high_count[j] - ready_high_count[j - READY_SETTLE_CYCLES] == READY_SETTLE_CYCLES);
    if (live && pkt_in_valid && in_ready !== 1'b1 && !serving && ready_steady && !mgmt_reset_recent(j, RESET_SETTLE_CYCLES))
      stall_run++;
    else
      stall_run = 0;
    if (stall_run > max_stall)
      max_stall = stall_run;
    if (stall_run == STALL_LIMIT + 1)
      fail(E_STALL, $sformatf("mgmt edge %0d: pkt_in_ready low for %0d cycles with the node idle and pkt_out_ready high", j, stall_run));
  endtask

  task automatic mgmt_process();
    drive_mgmt(0);
    for (longint j = 0; ; j++) begin
      #(mgmt_edge_time(j) - LOOKAHEAD_PS - $time);
      mgmt_edge(j);
      #(mgmt_edge_time(j) + DRIVE_PS - $time);
      drive_mgmt(j + 1);

      if (j + 1 >= control_lines && compute_edges_done >= compute_lines && next_word >= packet_lines && outgoing.size() == 0)
        settle_cycles++;
      if (settle_cycles >= 8)
        finish_run();
      if (mgmt_edge_time(j) > files_end_ps + DRAIN_CYCLES * MGMT_PERIOD_PS) begin
        fail(E_DRAIN, $sformatf("traffic did not drain within %0d management cycles after the vectors end", DRAIN_CYCLES));
        finish_run();
      end
    end
  endtask

  task automatic watchdog_process();
    #(files_end_ps + (DRAIN_CYCLES + 64) * MGMT_PERIOD_PS);
    fail(E_WATCHDOG, $sformatf("run passed its expected length of %0d ns", (files_end_ps + (DRAIN_CYCLES + 64) * MGMT_PERIOD_PS) / 1000));
    finish_run();
  endtask

  // workload figures
  function automatic longint ns_up(longint t);
    return (t + 999) / 1000;
  endfunction

  function automatic longint ns_down(longint t);
    return t / 1000;
  endfunction

  function automatic void print_figures();
    longint first_valid;
    longint last_valid;
    longint idle_request;
    longint valid_edges;
    longint span;
    longint rate;
    longint run_start;
    longint run_length;
    longint best_start;
    longint best_length;
    longint adapt_edge;
    longint load_first;

    // sustained window: first valid group up to the last one before the idle request
    first_valid = -1;
    for (longint k = 0; k < compute_lines; k++)
      if (flag(k, F_SEEN_VALID)) begin
        first_valid = k;
        break;
      end
    if (first_valid < 0) begin
      fail(E_FIGURE, "no valid output in the workload");
      return;
    end
    idle_request = compute_lines;
    for (longint k = first_valid; k < compute_lines; k++)
      if (line_idle_req(k)) begin
        idle_request = k;
        break;
      end
    last_valid = first_valid;
    valid_edges = 0;
    for (longint k = first_valid; k < idle_request + 4 && k < compute_lines; k++)
      if (flag(k, F_SEEN_VALID)) begin
        last_valid = k;
        valid_edges++;
      end
    span = last_valid - first_valid + 1;
    rate = (5 * valid_edges * 1000 + span / 2) / span;
    $display("sustained window: clk edges %0d to %0d (%0d to %0d ns), %0d valid groups in %0d cycles",
             first_valid, last_valid, ns_up(clk_edge_time(first_valid)), ns_down(clk_edge_time(last_valid)), valid_edges, span);
    $display("FIGURE decisions_per_kcycle %0d", rate);

    $display("forwarded words: %0d, maximum latency %0d cycles", forwarded_words, max_latency);
    if (forwarded_words == 0)
      fail(E_FIGURE, "no forwarded word in the workload");
    $display("FIGURE forward_latency_cycles %0d", max_latency);

    // idle window: the longest stretch with the root gate closed
    best_start = -1;
    best_length = 0;
    run_length = 0;
    run_start = 0;
    for (longint k = 0; k < compute_lines; k++) begin
      if (flag(k, F_CLOSED)) begin
        if (run_length == 0)
          run_start = k;
        run_length++;
        if (run_length > best_length) begin
          best_length = run_length;
          best_start = run_start;
        end
      end else
        run_length = 0;
    end
    if (best_start < 0)
      fail(E_FIGURE, "the workload has no clock-stopped idle window");
    else begin
      $display("idle window: clk edges %0d to %0d with the root gate closed", best_start, best_start + best_length - 1);
      $display("FIGURE idle_start_ns %0d", ns_up(clk_edge_time(best_start)));
      $display("FIGURE idle_end_ns %0d", ns_down(clk_edge_time(best_start + best_length - 1)));
    end

    // full-load window: the sustained window once adaptation is allowed
    adapt_edge = -1;
    for (longint i = 0; i < event_lines; i++)
      if (event_vec[i][127:124] == 4'd0 && event_vec[i][0]) begin
        adapt_edge = longint'(event_vec[i][123:96]) + 1;
        break;
      end
    load_first = (adapt_edge > first_valid) ? adapt_edge : first_valid;
    if (load_first >= last_valid)
      fail(E_FIGURE, "adaptation is not allowed inside the sustained window");
    else begin
      $display("load window: clk edges %0d to %0d with adaptation allowed", load_first, last_valid);
      $display("FIGURE load_start_ns %0d", ns_up(clk_edge_time(load_first)));
      $display("FIGURE load_end_ns %0d", ns_down(clk_edge_time(last_valid)));
    end
  endfunction

  task automatic finish_run();
    string summary;
    int total;

    if (finished)
      return;
    finished = 1'b1;

    if (errors[E_SETUP] == 0 && errors[E_WATCHDOG] == 0) begin
      if (next_word < packet_lines)
        fail(E_DRAIN, $sformatf("%0d of %0d packet words were never accepted at pkt_in", packet_lines - next_word, packet_lines));
      if (outgoing.size() != 0) begin
        errors[E_MISSING] += outgoing.size() - 1;
        fail(E_MISSING, $sformatf("%0d expected words never left pkt_out, the first %s", outgoing.size(), word_text(outgoing[0].start, outgoing[0].last, outgoing[0].data)));
      end
      if (run_flags[0])
        print_figures();
    end

    $display("run %s: %0d clk edges (%0d compared), %0d mgmt edges, %0d words in, %0d words out, %0d status reads (%0d unavailable), maximum forward latency %0d",
             test_name, compute_lines, compared_edges, control_lines, words_in, words_out, status_reads, status_unavailable, max_latency);
    $display("run %s: %0d own requests (%0d cut), %0d words dropped, longest forwarding stall %0d cycles, %0d sleeps with %0d quiet edges, %0d edges of management reset",
             test_name, own_requests, cut_requests, dropped_words, max_stall, sleeps, quiet_edges, held_edges);
    summary = "";
    total = 0;
    for (int i = 0; i < ERROR_KINDS; i++)
      if (errors[i] != 0) begin
        summary = {summary, $sformatf(" %s=%0d", kind_name(i), errors[i])};
        total += errors[i];
      end
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL%s", summary);
    $finish;
  endtask

  // clocks
  task automatic clk_process();
    for (longint k = 0; ; k++) begin
      #(clk_edge_time(k) - $time);
      clk = 1'b1;
      #(longint'((real'(k) + 1.0) * clk_period_ps) - $time);
      clk = 1'b0;
    end
  endtask

  task automatic mgmt_clk_process();
    for (longint j = 0; ; j++) begin
      #(mgmt_edge_time(j) - $time);
      mgmt_clk = 1'b1;
      #(mgmt_edge_time(j) + MGMT_PERIOD_PS / 2 - $time);
      mgmt_clk = 1'b0;
    end
  endtask

  initial begin
    real period_ns;

    clk = 1'b0;
    mgmt_clk = 1'b0;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    eq_sample = '0;
    eq_idle_req = 1'b0;
    pkt_in_valid = 1'b0;
    pkt_in_start = 1'b0;
    pkt_in_end = 1'b0;
    pkt_in_data = 16'h0000;
    pkt_out_ready = 1'b0;

    finished = 1'b0;
    compute_lines = 0;
    packet_lines = 0;
    control_lines = 0;
    event_lines = 0;
    run_flags = '0;
    files_end_ps = 0;
    for (int i = 0; i < ERROR_KINDS; i++)
      errors[i] = 0;
    compute_edges_done = 0;
    compute_reset_first = -1;
    compute_data_known = 1'b0;
    compared_edges = 0;
    next_word = 0;
    offering = 1'b0;
    last_accept_edge = -1;
    words_in = 0;
    words_out = 0;
    mgmt_reset_first = -1;
    present_edge = 0;
    max_latency = 0;
    max_stall = 0;
    forwarded_words = 0;
    settle_cycles = 0;
    status_reads = 0;
    status_unavailable = 0;
    own_requests = 0;
    cut_requests = 0;
    dropped_words = 0;
    held_edges = 0;
    sleeps = 0;
    quiet_edges = 0;
    out_stalled_word = '0;
    for (longint i = 0; i < HISTORY; i++)
      ready_high_count[i] = 0;
    clear_node();

    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      fail(E_SETUP, "no +test=NAME given");
    period_ns = 0.888;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      period_ns = 0.888;
    clk_period_ps = period_ns * 1000.0;

    trace = $test$plusargs("trace");
    if (errors[E_SETUP] == 0)
      load_vectors();
    if (errors[E_SETUP] != 0) begin
      finish_run();
    end else begin
      analyse_compute();
      files_end_ps = clk_edge_time(compute_lines);
      if (mgmt_edge_time(control_lines) > files_end_ps)
        files_end_ps = mgmt_edge_time(control_lines);
      $display("run %s: clk period %0.3f ns, %0d clk edges, %0d mgmt edges, %0d packet words, %0d status events, flags %08h",
               test_name, period_ns, compute_lines, control_lines, packet_lines, event_lines, run_flags);
      fork
        clk_process();
        mgmt_clk_process();
        compute_process();
        mgmt_process();
        watchdog_process();
      join_none
    end
  end

endmodule

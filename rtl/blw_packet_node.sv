module blw_packet_node
  import blw_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic [15:0] pkt_in_data,
  input  logic        pkt_in_valid,
  input  logic        pkt_in_start,
  input  logic        pkt_in_end,
  output logic        pkt_in_ready,
  output logic [15:0] pkt_out_data,
  output logic        pkt_out_valid,
  output logic        pkt_out_start,
  output logic        pkt_out_end,
  input  logic        pkt_out_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [15:0] access_rdata
);

  typedef enum logic [1:0] {
    RECEIVE_OUTSIDE,
    RECEIVE_FORWARD,
    RECEIVE_OWN
  } receive_state_t;

  typedef enum logic [1:0] {
    RESPOND_IDLE,
    RESPOND_ACCESS,
    RESPOND_HEADER,
    RESPOND_DATA
  } respond_state_t;

  receive_state_t receive_state;
  respond_state_t respond_state;

  // incoming word
  logic        accept;
  logic        incoming_request;
  logic        incoming_addressed;
  logic        incoming_new_packet;
  logic        incoming_forward;
  logic        incoming_own;

  // input register
  logic        in_valid;
  logic        in_own;
  logic        in_decrement;
  logic        in_start;
  logic        in_end;
  logic [15:0] in_data;
  logic        in_forward_next;

  // request for this node
  logic [1:0]  request_operation;
  logic [6:0]  request_address;
  logic [15:0] request_words;
  logic        own_word;
  logic        own_launch;
  logic [1:0]  own_operation;
  logic [6:0]  own_address;
  logic        own_two_words;
  logic        own_access;
  logic        busy;
  logic        busy_next;

  // response
  logic [15:0] response_header;
  logic [15:0] response_data;
  logic [15:0] response_remaining;
  logic        response_push;
  logic        response_last;

  // output queue
  logic        skid_valid;
  logic        skid_start;
  logic        skid_end;
  logic [15:0] skid_data;
  logic        skid_valid_next;
  logic        pop;
  logic        push_ready;
  logic        forward_push;
  logic        push;
  logic        push_start;
  logic        push_end;
  logic [15:0] push_data;

  // classification at acceptance
  assign accept = pkt_in_valid && pkt_in_ready;
  assign incoming_request = !pkt_in_data[11];
  assign incoming_addressed = incoming_request && pkt_in_data[15:12] == 4'd0;
  assign incoming_new_packet = pkt_in_start && receive_state != RECEIVE_FORWARD;
  assign incoming_forward = incoming_new_packet ? !incoming_addressed : receive_state == RECEIVE_FORWARD;
  assign incoming_own = incoming_new_packet ? incoming_addressed : receive_state == RECEIVE_OWN;

  // A start inside a forwarded packet is passed on with the rest of it, so
  // only a start outside a packet or inside an own request is decoded.
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst)
      receive_state <= RECEIVE_OUTSIDE;
    else if (accept && pkt_in_end)
      receive_state <= RECEIVE_OUTSIDE;
    else if (accept && incoming_forward)
      receive_state <= RECEIVE_FORWARD;
    else if (accept && incoming_own)
      receive_state <= RECEIVE_OWN;
  end

  // input register
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      in_valid <= 1'b0;
    end else if (accept) begin
      in_valid <= incoming_forward || incoming_own;
    end else if (in_valid && (in_own || push_ready)) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (accept) begin
      in_own <= incoming_own;
      in_decrement <= incoming_new_packet && incoming_request;
      in_start <= pkt_in_start;
      in_end <= pkt_in_end;
      in_data <= pkt_in_data;
    end
  end

  // request for this node, acted on at its end word
  assign own_word = in_valid && in_own;
  assign own_launch = own_word && in_end;
  assign own_operation = in_start ? in_data[10:9] : request_operation;
  assign own_address = in_start ? in_data[6:0] : request_address;
  assign own_two_words = !in_start && request_words == 16'd1;
  assign own_access = own_two_words && (own_operation == OP_READ || own_operation == OP_WRITE);

  always_ff @(posedge mgmt_clk) begin
    if (own_word && in_start) begin
      request_operation <= in_data[10:9];
      request_address <= in_data[6:0];
    end
    if (own_word && in_start)
      request_words <= 16'd1;
    else if (own_word && request_words != 16'hFFFF)
      request_words <= request_words + 16'd1;
  end

  // response sequence
  assign response_push = (respond_state == RESPOND_HEADER || respond_state == RESPOND_DATA) && push_ready;
  assign response_last = respond_state == RESPOND_HEADER ? response_remaining == 16'd0 : response_remaining == 16'd1;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      respond_state <= RESPOND_IDLE;
      access_valid <= 1'b0;
    end else begin
      case (respond_state)
        RESPOND_IDLE: begin
          if (own_launch && own_access) begin
            access_valid <= 1'b1;
            respond_state <= RESPOND_ACCESS;
          end else if (own_launch) begin
            respond_state <= RESPOND_HEADER;
          end
        end
        RESPOND_ACCESS: begin
          if (access_done) begin
            access_valid <= 1'b0;
            respond_state <= RESPOND_HEADER;
          end
        end
        RESPOND_HEADER: begin
          if (response_push && response_last)
            respond_state <= RESPOND_IDLE;
          else if (response_push)
            respond_state <= RESPOND_DATA;
        end
        default: begin
          if (response_push && response_last)
            respond_state <= RESPOND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (own_launch) begin
      access_write <= own_operation == OP_WRITE;
      access_address <= own_address;
      access_wdata <= in_data;
      response_header <= {4'd0, 1'b1, own_operation, STATUS_ERROR, own_address};
      response_data <= '0;
      response_remaining <= in_start ? 16'd0 : request_words;
    end else if (access_done) begin
      response_header[8:7] <= access_status;
      response_data <= access_rdata;
    end else if (respond_state == RESPOND_DATA && response_push) begin
      response_remaining <= response_remaining - 16'd1;
    end
  end

  // no word is accepted from the end word of an own request until its response is queued
  assign busy_next = (accept && incoming_own && pkt_in_end) || (busy && !(response_push && response_last));

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst)
      busy <= 1'b0;
    else
      busy <= busy_next;
  end

  // output queue: the output register and one skid entry
  assign pop = pkt_out_valid && pkt_out_ready;
  assign push_ready = !skid_valid || pop;
  assign forward_push = in_valid && !in_own && push_ready;
  assign push = forward_push || response_push;

  always_comb begin
    if (response_push) begin
      push_start = respond_state == RESPOND_HEADER;
      push_end = response_last;
      push_data = respond_state == RESPOND_HEADER ? response_header : response_data;
    end else begin
      push_start = in_start;
      push_end = in_end;
      push_data = in_decrement ? {in_data[15:12] - 4'd1, in_data[11:0]} : in_data;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      pkt_out_valid <= 1'b0;
      pkt_out_start <= 1'b0;
      pkt_out_end <= 1'b0;
      pkt_out_data <= '0;
    end else if (pop || !pkt_out_valid) begin
      if (skid_valid) begin
        pkt_out_valid <= 1'b1;
        pkt_out_start <= skid_start;
        pkt_out_end <= skid_end;
        pkt_out_data <= skid_data;
      end else if (push) begin
        pkt_out_valid <= 1'b1;
        pkt_out_start <= push_start;
        pkt_out_end <= push_end;
        pkt_out_data <= push_data;
      end else begin
        pkt_out_valid <= 1'b0;
      end
    end
  end

  // a pushed word waits in the skid entry when the output register stays full
  assign skid_valid_next = skid_valid ? !pop || push : push && pkt_out_valid && !pop;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;
  end

  always_ff @(posedge mgmt_clk) begin
    if (push && skid_valid_next) begin
      skid_start <= push_start;
      skid_end <= push_end;
      skid_data <= push_data;
    end
  end

  // Ready is registered, so it is lowered one word early: a word accepted while
  // a forwarded word waits in the input register must find the skid entry free.
  assign in_forward_next = accept ? incoming_forward : in_valid && !in_own && !push_ready;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst)
      pkt_in_ready <= 1'b0;
    else
      pkt_in_ready <= !busy_next && !(in_forward_next && skid_valid_next);
  end

endmodule

// Master of the register ring: chip ring bridge, request queue and the top's node.
module lcf_ring_master
  import lcf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,      // core reset, released in this domain

  // CHIP RING
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // INTERNAL RING
  output logic        node_out_valid,
  output logic [15:0] node_out_data,
  input  logic        node_in_valid,
  input  logic [15:0] node_in_data,

  // TOP REGISTERS
  output logic        req_valid,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,

  output logic        dropped_toggle    // one change per dropped request
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PASS_DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT,
    ANSWER
  } state_t;

  // Chip ring input
  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  in_flit;
  logic        taking;
  logic        take;
  logic [15:0] in_header;
  logic [15:0] in_low;

  // Request queue
  logic [QUEUE_DEPTH-1:0][47:0] queue;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        push;
  logic        pop;

  // Request under way
  state_t      state;
  logic [47:0] request;                 // data bits 47:16, header bits 15:0
  logic [1:0]  send_flit;
  logic [7:0]  timer;
  logic [47:0] answer;
  logic        answer_sent;

  // Internal ring input
  logic        back_valid;
  logic [15:0] back_data;
  logic [1:0]  back_flit;
  logic [15:0] back_header;
  logic [15:0] back_low;
  logic        back_match;
  logic        local_node;

  // Chip ring output
  logic [PASS_DEPTH-1:0][15:0] pass;
  logic [1:0]  pass_head;
  logic [1:0]  pass_tail;
  logic [2:0]  pass_count;
  logic        pass_push;
  logic        pass_pop;
  logic        out_busy;
  logic        out_answer;              // the packet leaving is the answer
  logic [1:0]  out_flit;
  logic        out_gap;
  logic        start_pass;
  logic        start_answer;

  // CHIP RING INPUT
  // Requests for nodes 0 to 8 are taken off the ring, everything else passes.
  // The reset synchronizer releases the master two cycles after ring_rst_n, possibly inside a packet
  // of another block. Unless the ring was idle in the cycle before, the input is ignored up to its next
  // idle cycle, so no fragment is taken or passed on. last_idle has no reset because it must sample the
  // ring during the reset too.
  logic last_idle;
  logic aligned;
  logic synced;

  always_ff @(posedge clk) begin
    last_idle <= !ring_in_valid;
  end

  assign synced = aligned || last_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      in_valid <= 1'b0;
      in_data <= '0;
      in_flit <= '0;
      taking <= 1'b0;
    end else begin
      aligned <= synced;
      in_valid <= ring_in_valid && synced;
      in_data <= ring_in_data;
      if (!in_valid || in_flit == 2'd2) begin
        in_flit <= '0;
      end else begin
        in_flit <= in_flit + 2'd1;
      end
      if (in_valid && in_flit == 2'd0) begin
        taking <= take;
      end
    end
  end

  assign take = (in_flit == 2'd0)
              ? !in_data[RING_HDR_RESPONSE] && in_data[RING_HDR_NODE_LSB +: 4] <= 4'(RING_NODE_TOP)
              : taking;

  always_ff @(posedge clk) begin
    if (in_valid && in_flit == 2'd0) begin
      in_header <= in_data;
    end
    if (in_valid && in_flit == 2'd1) begin
      in_low <= in_data;
    end
  end

  // REQUEST QUEUE
  assign push = in_valid && take && in_flit == 2'd2 && queue_count != 3'(QUEUE_DEPTH);
  assign pop = state == IDLE && queue_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= {in_data, in_low, in_header};
    end
  end

  // A ring reset leaves the count alone, so the toggle is cleared by the core reset only
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      dropped_toggle <= 1'b0;
    end else if (in_valid && take && in_flit == 2'd2 && queue_count == 3'(QUEUE_DEPTH)) begin
      dropped_toggle <= !dropped_toggle;
    end
  end

  // INTERNAL RING INPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
      back_data <= '0;
      back_flit <= '0;
    end else begin
      back_valid <= node_in_valid;
      back_data <= node_in_data;
      if (!back_valid || back_flit == 2'd2) begin
        back_flit <= '0;
      end else begin
        back_flit <= back_flit + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_valid && back_flit == 2'd0) begin
      back_header <= back_data;
    end
    if (back_valid && back_flit == 2'd1) begin
      back_low <= back_data;
    end
  end

  // The answer names the request's node, write bit and address. Anything else that comes
  // round is dropped, a request that no node took included.
  assign back_match = back_valid && back_flit == 2'd2 && back_header[RING_HDR_RESPONSE]
                   && back_header[15:12] == request[15:12]
                   && back_header[RING_HDR_WRITE] == request[RING_HDR_WRITE]
                   && back_header[7:0] == request[7:0];
  assign local_node = request[RING_HDR_NODE_LSB +: 4] == 4'(RING_NODE_TOP);

  // REQUEST UNDER WAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      send_flit <= '0;
      timer <= '0;
      req_valid <= 1'b0;
      node_out_valid <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      node_out_valid <= 1'b0;
      case (state)
        IDLE: begin
          timer <= '0;
          send_flit <= '0;
          if (pop && queue[queue_head][RING_HDR_NODE_LSB +: 4] == 4'(RING_NODE_TOP)) begin
            req_valid <= 1'b1;
            state <= WAIT;
          end else if (pop) begin
            state <= SEND;
          end
        end

        SEND: begin
          node_out_valid <= 1'b1;
          send_flit <= send_flit + 2'd1;
          if (send_flit == 2'd2) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          timer <= timer + 8'd1;
          if ((local_node && rsp_valid) || (!local_node && back_match) || timer == 8'hFF) begin
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (answer_sent) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      request <= queue[queue_head];
    end
    case (send_flit)
      2'd0: node_out_data <= request[15:0];
      2'd1: node_out_data <= request[31:16];
      default: node_out_data <= request[47:32];
    endcase
  end

  assign req_write = request[RING_HDR_WRITE];
  assign req_addr = request[RING_HDR_ADDR_LSB +: 8];
  assign req_wdata = request[47:16];

  // Answer packet: the node's own response, or one built for the top's registers or a time-out
  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      answer[15:0] <= request[15:0] | (16'b1 << RING_HDR_RESPONSE);
      answer[47:16] <= '0;
      if (local_node && rsp_valid) begin
        answer[RING_HDR_ERROR] <= rsp_error;
        if (!rsp_error) begin
          answer[47:16] <= request[RING_HDR_WRITE] ? request[47:16] : rsp_rdata;
        end
      end else if (!local_node && back_match) begin
        answer <= {back_data, back_low, back_header};
      end else begin
        answer[RING_HDR_ERROR] <= 1'b1;
      end
    end
  end

  // CHIP RING OUTPUT
  // Passing packets queue behind an answer that has started. An answer starts only with the
  // pass queue empty and no flit arriving, so the queue holds at most one packet and a flit.
  assign pass_push = in_valid && !take;
  assign start_pass = !out_busy && !out_gap && pass_count != '0;
  assign start_answer = !out_busy && !out_gap && pass_count == '0 && !in_valid && state == ANSWER
                     && !answer_sent;
  assign pass_pop = start_pass || (out_busy && !out_answer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_head <= '0;
      pass_tail <= '0;
      pass_count <= '0;
      out_busy <= 1'b0;
      out_answer <= 1'b0;
      out_flit <= '0;
      out_gap <= 1'b0;
      answer_sent <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      if (pass_push) begin
        pass_tail <= pass_tail + 2'd1;
      end
      if (pass_pop) begin
        pass_head <= pass_head + 2'd1;
      end
      pass_count <= pass_count + 3'(pass_push) - 3'(pass_pop);

      ring_out_valid <= start_pass || start_answer || out_busy;
      if (start_pass || (out_busy && !out_answer)) begin
        ring_out_data <= pass[pass_head];
      end else if (start_answer) begin
        ring_out_data <= answer[15:0];
      end else if (out_busy && out_flit == 2'd1) begin
        ring_out_data <= answer[31:16];
      end else if (out_busy) begin
        ring_out_data <= answer[47:32];
      end

      if (start_pass || start_answer) begin
        out_busy <= 1'b1;
        out_answer <= start_answer;
        out_flit <= 2'd1;
      end else if (out_busy && out_flit == 2'd2) begin
        out_busy <= 1'b0;
        out_gap <= 1'b1;
      end else if (out_busy) begin
        out_flit <= out_flit + 2'd1;
      end else begin
        out_gap <= 1'b0;
      end
      answer_sent <= out_busy && out_answer && out_flit == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_push) begin
      pass[pass_tail] <= in_data;
    end
  end

  // ASSERTIONS
  // The assertions start on the first clock edge after a reset has been seen, since the registers
  // hold any value until then. For simulation only; neither register drives logic, and synthesis
  // removes both.
  bit assert_reset_seen = 1'b0;
  bit checking = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assert_reset_seen <= 1'b1;
      checking <= 1'b0;
    end else begin
      checking <= assert_reset_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(pass_push && pass_count == 3'(PASS_DEPTH) && !pass_pop));
      assert (!(pass_pop && pass_count == '0));
    end
  end

endmodule

// Register ring node of a lane partition.
module lcf_ring_node
  import lcf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  lane_index,

  // RING
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // REGISTER BRIDGE
  output logic        req_valid,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  // INCOMING PACKET
  logic [1:0]  in_flit;                 // flit number of ring_in
  logic        header;
  logic        for_node;
  logic        take;
  logic        taking;
  logic        drop;
  logic        dropping;
  logic        accepting;
  logic        busy;                    // a request is under way or its response waits
  logic        aligned;                 // packet boundaries known since the reset
  logic        last_idle;               // ring_in was idle in the last cycle
  logic        synced;

  // The reset synchronizer releases the node two cycles after ring_rst_n, possibly inside a
  // packet. Unless the ring was idle in the cycle before, it is dropped up to its next idle cycle,
  // so no fragment is taken or passed on. last_idle has no reset because it must sample the ring
  // during the reset too.
  always_ff @(posedge clk) begin
    last_idle <= !ring_in_valid;
  end

  assign synced = aligned || last_idle;
  assign header = ring_in_valid && synced && in_flit == 2'd0;
  assign for_node = ring_in_data[RING_HDR_NODE_LSB +: 4] == {1'b0, lane_index}
                 && !ring_in_data[RING_HDR_RESPONSE];
  assign take = ring_in_valid && synced && (header ? for_node : taking);

  // OUTGOING RESPONSE
  logic        response_pending;
  logic        response_error;
  logic [1:0]  send_flit;
  logic        sending;
  logic        sent;                    // the response's last flit is on ring_out
  logic        occupied;
  logic [15:0] response_flit;

  // The response goes out in a gap of the input that keeps an idle cycle on either side of it
  assign sending = (response_pending && !ring_in_valid && !ring_out_valid && send_flit == 2'd0)
                || send_flit != 2'd0;

  // A packet whose header arrives while the response leaves has no slot on ring_out and is
  // dropped whole. This only happens after the master has timed out on this node.
  assign occupied = sending || sent;
  assign drop = ring_in_valid && (!synced || (header ? occupied && !for_node : dropping));

  always_comb begin
    case (send_flit)
      2'd0: begin
        response_flit = '0;
        response_flit[RING_HDR_NODE_LSB +: 4] = {1'b0, lane_index};
        response_flit[RING_HDR_WRITE] = req_write;
        response_flit[RING_HDR_RESPONSE] = 1'b1;
        response_flit[RING_HDR_ERROR] = response_error;
        response_flit[RING_HDR_ADDR_LSB +: 8] = req_addr;
      end
      2'd1: response_flit = req_wdata[15:0];
      default: response_flit = req_wdata[31:16];
    endcase
  end

  // PACKET TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flit <= '0;
      aligned <= 1'b0;
      taking <= 1'b0;
      dropping <= 1'b0;
      accepting <= 1'b0;
    end else begin
      aligned <= synced;
      if (!ring_in_valid || !synced || in_flit == 2'd2) begin
        in_flit <= '0;
      end else begin
        in_flit <= in_flit + 2'd1;
      end
      if (header) begin
        taking <= for_node;
        dropping <= occupied && !for_node;
        accepting <= for_node && !busy;
      end
    end
  end

  // REQUEST
  // req_wdata holds the write data on the way in and the response data on the way out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      busy <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      req_valid <= take && accepting && in_flit == 2'd2;
      if (take && accepting && in_flit == 2'd2) begin
        busy <= 1'b1;
      end else if (send_flit == 2'd2) begin
        busy <= 1'b0;
      end
      if (rsp_valid && busy) begin
        response_pending <= 1'b1;
      end else if (sending && send_flit == 2'd0) begin
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header && for_node && !busy) begin
      req_write <= ring_in_data[RING_HDR_WRITE];
      req_addr <= ring_in_data[RING_HDR_ADDR_LSB +: 8];
    end
    if (take && accepting && in_flit == 2'd1) begin
      req_wdata[15:0] <= ring_in_data;
    end else if (take && accepting && in_flit == 2'd2) begin
      req_wdata[31:16] <= ring_in_data;
    end else if (rsp_valid && busy) begin
      req_wdata <= rsp_error ? 32'b0 : req_write ? req_wdata : rsp_rdata;
    end
    if (rsp_valid && busy) begin
      response_error <= rsp_error;
    end
  end

  // RING OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_flit <= '0;
      sent <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      if (sending) begin
        send_flit <= send_flit == 2'd2 ? 2'd0 : send_flit + 2'd1;
      end
      sent <= send_flit == 2'd2;
      ring_out_valid <= sending || (ring_in_valid && !take && !drop);
      ring_out_data <= sending ? response_flit : ring_in_data;
    end
  end

endmodule

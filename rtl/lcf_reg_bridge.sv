// Register access handshake from the ring domain into the core domain and back.
module lcf_reg_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // RING SIDE
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  // CORE SIDE
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RETURN
  } state_t;

  state_t      state;
  logic        request;                 // four-phase request level
  logic        request_core;
  logic        request_seen;
  logic        acknowledge;             // four-phase acknowledge level
  logic        acknowledge_ring;
  logic        core_down;
  logic        core_down_ring;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // CORE RESET SEEN FROM THE RING
  // The flag is synchronized with a reset value of zero, so that a ring reset alone does not
  // turn the next access into an error. A core reset still shows within three ring cycles, and
  // an access raised in that window is answered with an error from the REQUEST state.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_down <= 1'b1;
    end else begin
      core_down <= 1'b0;
    end
  end

  lcf_sync u_core_down_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_down),
    .q     (core_down_ring)
  );

  lcf_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // RING SIDE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (req_valid && core_down_ring) begin
            rsp_valid <= 1'b1;
          end else if (req_valid) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_ring || core_down_ring) begin
            request <= 1'b0;
            state <= RETURN;
          end
        end
        RETURN: begin
          if (!acknowledge_ring) begin
            rsp_valid <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held without reset, so that an access under way in the core domain still sees stable
  // fields when a ring reset drops the request.
  always_ff @(posedge ring_clk) begin
    if (state == IDLE && req_valid) begin
      hold_write <= req_write;
      hold_addr <= req_addr;
      hold_wdata <= req_wdata;
    end
  end

  // Response fields
  always_ff @(posedge ring_clk) begin
    if (state == IDLE && req_valid) begin
      rsp_error <= 1'b1;
      rsp_rdata <= '0;
    end else if (state == REQUEST && acknowledge_ring) begin
      rsp_error <= answer_error;
      rsp_rdata <= answer_rdata;
    end else if (state == REQUEST && core_down_ring) begin
      rsp_error <= 1'b1;
      rsp_rdata <= '0;
    end
  end

  // CORE SIDE
  lcf_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      reg_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_core;
      reg_valid <= request_core && !request_seen;
      acknowledge <= request_core && (acknowledge || reg_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_valid) begin
      answer_error <= reg_error;
      answer_rdata <= reg_rdata;
    end
  end

  // Request fields are ring-domain flops, stable from before the request rises until after the
  // acknowledge falls.
  assign reg_write = hold_write;
  assign reg_addr = hold_addr;
  assign reg_wdata = hold_wdata;

  // CHECKS
  // The assertions start on the first clock edge after a reset has been seen, as in the elastic
  // buffer. For simulation only; no register here drives logic, and synthesis removes them all.
  bit assert_ring_reset_seen = 1'b0;
  bit assert_ring_armed = 1'b0;
  bit assert_core_reset_seen = 1'b0;
  bit assert_core_armed = 1'b0;
  bit assert_taken_in_core_reset = 1'b0;    // the core domain was in reset when the request was taken

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      assert_ring_reset_seen <= 1'b1;
      assert_ring_armed <= 1'b0;
    end else begin
      assert_ring_armed <= assert_ring_reset_seen;
    end
  end

  always @(posedge ring_clk) begin
    if (state == IDLE && req_valid) begin
      assert_taken_in_core_reset <= !core_rst_n;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      assert_core_reset_seen <= 1'b1;
      assert_core_armed <= 1'b0;
    end else begin
      assert_core_armed <= assert_core_reset_seen;
    end
  end

  // request fields held until the acknowledge is seen
  assert property (@(posedge ring_clk) disable iff (!assert_ring_armed)
                   !$past(request) || {hold_write, hold_addr, hold_wdata} == $past({hold_write, hold_addr, hold_wdata}))
    else $error("register bridge: held request changed before the acknowledge was seen");

  // answer held until the request falls
  assert property (@(posedge core_clk) disable iff (!assert_core_armed)
                   !$past(acknowledge) || {answer_error, answer_rdata} == $past({answer_error, answer_rdata}))
    else $error("register bridge: answer changed before the request fell");

  // a request taken while the core domain is in reset gets an error and no data
  assert property (@(posedge ring_clk) disable iff (!assert_ring_armed)
                   !(rsp_valid && assert_taken_in_core_reset) || (rsp_error && rsp_rdata == '0))
    else $error("register bridge: request taken in core reset answered without an error");

endmodule

// Unit testbench of the ring node and register bridge, with a core-domain register model.
`timescale 1ns / 1ps
module lcf_ring_node_tb;
  import lcf_pkg::*;

  localparam logic [2:0] LANE = 3'd6;
  localparam int REGISTERS = 48;        // addresses from here on answer with an error

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  always #2.0 ring_clk = ~ring_clk;
  real core_half_period = 0.339;

  always #(core_half_period) core_clk = ~core_clk;

  lcf_ring_node dut_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .lane_index     (LANE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_rdata      (rsp_rdata)
  );

  lcf_reg_bridge dut_bridge (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_error  (rsp_error),
    .rsp_rdata  (rsp_rdata),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // CORE REGISTER MODEL
  logic [31:0] registers [REGISTERS];
  int          core_accesses = 0;

  assign reg_error = reg_addr >= 8'(REGISTERS);
  assign reg_rdata = reg_error ? 32'b0 : registers[reg_addr[5:0]];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < REGISTERS; i++) registers[i] <= 32'(i) * 32'h0101_0101;
    end else if (reg_valid) begin
      core_accesses++;
      if (reg_write && !reg_error) registers[reg_addr[5:0]] <= reg_wdata;
    end
  end

  // RING MONITOR
  // Packets for other nodes must leave one cycle after they came in, unless their header came
  // while the node's own response was leaving.
  typedef struct {
    logic [15:0] flit [3];
    longint      cycle;                 // ring cycle of flit 0 at ring_out
  } packet_t;

  longint      ring_cycle = 0;
  packet_t     passing [$];
  packet_t     responses [$];
  logic [15:0] out_flits [3];
  int          out_count = 0;
  int          dropped_expected = 0;
  longint      response_cycles [$];

  // Packets whose header met a response leaving are lost
  function automatic void drop_collided();
    bit collided;
    do begin
      collided = 1'b0;
      if (passing.size() > 0) begin
        foreach (response_cycles[i]) begin
          if (passing[0].cycle > response_cycles[i] && passing[0].cycle <= response_cycles[i] + 3) begin
            collided = 1'b1;
          end
        end
      end
      if (collided) begin
        void'(passing.pop_front());
        dropped_expected++;
      end
    end while (collided);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      if (ring_out_valid) fail("ring_out_valid during ring reset");
      out_count = 0;
    end else if (ring_out_valid) begin
      if (out_count == 3) fail("ring packet longer than three flits");
      else out_flits[out_count] = ring_out_data;
      out_count++;
      if (out_count == 3) begin
        packet_t packet;
        packet.flit = out_flits;
        packet.cycle = ring_cycle - 2;
        if (out_flits[0][RING_HDR_RESPONSE] && out_flits[0][15:12] == {1'b0, LANE}) begin
          responses.push_back(packet);
          response_cycles.push_back(packet.cycle);
        end else begin
          packet_t want;
          drop_collided();
          if (passing.size() == 0) begin
            fail($sformatf("unexpected packet %h %h %h", out_flits[0], out_flits[1], out_flits[2]));
          end
          want = passing.pop_front();
          if (want.flit != packet.flit || want.cycle != packet.cycle) begin
            fail($sformatf("passing packet %h %h %h at %0d, want %h %h %h at %0d", out_flits[0],
                           out_flits[1], out_flits[2], packet.cycle, want.flit[0], want.flit[1],
                           want.flit[2], want.cycle));
          end
        end
      end
    end else begin
      if (out_count != 0 && out_count != 3) fail($sformatf("ring packet of %0d flits", out_count));
      out_count = 0;
    end
  end

  // Every whole packet that is not a request for this node must pass
  logic [15:0] in_flits [3];
  int          in_count = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_in_valid) begin
      in_count = 0;
    end else begin
      in_flits[in_count] = ring_in_data;
      in_count++;
      if (in_count == 3) begin
        packet_t packet;
        packet.flit = in_flits;
        packet.cycle = ring_cycle - 1;
        if (in_flits[0][15:12] != {1'b0, LANE}) begin
          passing.push_back(packet);
        end
        in_count = 0;
      end
    end
  end

  // RING DRIVER
  task automatic send_packet(input logic [15:0] flit0, input logic [15:0] flit1,
                             input logic [15:0] flit2);
    ring_in_valid <= 1'b1;
    ring_in_data <= flit0;
    @(negedge ring_clk);
    ring_in_data <= flit1;
    @(negedge ring_clk);
    ring_in_data <= flit2;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 16'($urandom);
  endtask

  function automatic logic [15:0] request_header(input logic [3:0] node, input bit write,
                                                 input logic [7:0] address);
    logic [15:0] flit;
    flit = '0;
    flit[15:12] = node;
    flit[RING_HDR_WRITE] = write;
    flit[RING_HDR_ADDR_LSB +: 8] = address;
    return flit;
  endfunction

  // Random packet for another node, request or response
  task automatic send_other();
    logic [15:0] flit0;
    flit0 = 16'($urandom);
    if (flit0[15:12] == {1'b0, LANE}) flit0[15] = 1'b1;
    send_packet(flit0, 16'($urandom), 16'($urandom));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // One access; other traffic goes by while it waits. Returns the response or times out.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input int traffic_percent, output bit answered, output bit error_bit,
                        output logic [31:0] answer, output int latency);
    longint start;
    packet_t response;
    int responses_before;
    responses_before = responses.size();
    start = ring_cycle;
    send_packet(request_header({1'b0, LANE}, write, address), data[15:0], data[31:16]);
    answered = 1'b0;
    latency = 0;
    while (!answered && ring_cycle - start < 300) begin
      if ($urandom_range(99) < traffic_percent) send_other();
      idle(traffic_percent == 0 ? 1 : $urandom_range(1, 3));
      if (responses.size() > responses_before) answered = 1'b1;
    end
    if (!answered) return;

    // A second response to one request would follow within a few cycles
    idle(12);
    if (responses.size() != responses_before + 1) begin
      fail($sformatf("%0d responses to one request", responses.size() - responses_before));
    end
    response = responses[responses_before];
    while (responses.size() > responses_before) void'(responses.pop_back());
    error_bit = response.flit[0][RING_HDR_ERROR];
    answer = {response.flit[2], response.flit[1]};
    latency = int'(response.cycle - start);
    if (response.flit[0][RING_HDR_WRITE] != write || response.flit[0][7:0] != address
        || response.flit[0][8]) begin
      fail($sformatf("response header %h to a request for %h", response.flit[0], address));
    end
    if (error_bit && answer != 0) fail("error response with data");
    if (!error_bit && write && answer != data) fail("write response without the written data");
  endtask

  task automatic check_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input int traffic_percent, input bit want_error,
                              input logic [31:0] want_data);
    bit answered;
    bit error_bit;
    logic [31:0] answer;
    int latency;
    access(write, address, data, traffic_percent, answered, error_bit, answer, latency);
    if (!answered) begin
      fail($sformatf("no response to %s of %h", write ? "write" : "read", address));
    end else if (error_bit != want_error) begin
      fail($sformatf("%s of %h: error %b, want %b", write ? "write" : "read", address, error_bit,
                     want_error));
    end else if (!write && !error_bit && answer != want_data) begin
      fail($sformatf("read of %h: %h, want %h", address, answer, want_data));
    end
  endtask

  // PHASES
  logic [31:0] shadow [REGISTERS];

  task automatic reset_shadow();
    for (int i = 0; i < REGISTERS; i++) shadow[i] = 32'(i) * 32'h0101_0101;
  endtask

  task automatic random_accesses(input int count, input int traffic_percent);
    for (int i = 0; i < count; i++) begin
      logic [7:0] address;
      logic [31:0] data;
      bit write;
      address = $urandom_range(9) == 0 ? 8'($urandom_range(REGISTERS, 255))
                                       : 8'($urandom_range(REGISTERS - 1));
      data = $urandom;
      write = $urandom_range(1);
      check_access(write, address, data, traffic_percent, address >= REGISTERS,
                   address < REGISTERS ? shadow[address[5:0]] : 32'b0);
      if (write && address < REGISTERS) shadow[address[5:0]] = data;
      if ($urandom_range(3) == 0) send_other();
      idle($urandom_range(1, 4));
    end
  endtask

  initial begin
    bit answered;
    bit error_bit;
    logic [31:0] answer;
    int latency;
    int accesses_before;

    reset_shadow();
    idle(12);
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    idle(4);

    // Other nodes' packets only
    repeat (200) begin
      send_other();
      idle($urandom_range(1, 3));
    end
    idle(5);
    if (passing.size() != 0) fail("packets for other nodes lost");

    // A response that carries this node's number is not taken
    send_packet(16'h6712, 16'h5555, 16'hAAAA);
    idle(6);
    if (responses.size() != 1 || responses[0].flit[0] != 16'h6712 || responses[0].flit[1] != 16'h5555
        || responses[0].flit[2] != 16'hAAAA) begin
      fail("response packet with this node's number not passed");
    end
    responses.delete();

    // Own requests, quiet ring, then with traffic
    random_accesses(60, 0);
    random_accesses(200, 50);
    $display("accesses: %0d core accesses, %0d packets lost to responses", core_accesses,
             dropped_expected);

    // A second request while the first is under way is dropped
    accesses_before = core_accesses;
    send_packet(request_header({1'b0, LANE}, 1'b1, 8'd3), 16'h1111, 16'h2222);
    idle(1);
    send_packet(request_header({1'b0, LANE}, 1'b1, 8'd4), 16'h3333, 16'h4444);
    idle(60);
    shadow[3] = 32'h2222_1111;
    if (responses.size() != 1) begin
      fail($sformatf("%0d responses to two close requests", responses.size()));
    end else if (responses[0].flit[0] != request_header({1'b0, LANE}, 1'b1, 8'd3) + 16'h0400
                 || {responses[0].flit[2], responses[0].flit[1]} != 32'h2222_1111) begin
      fail("response to the first of two close requests changed by the second");
    end
    responses.delete();
    if (core_accesses != accesses_before + 1) fail("second close request reached the core");
    check_access(1'b0, 8'd4, 32'b0, 0, 1'b0, shadow[4]);
    check_access(1'b0, 8'd3, 32'b0, 0, 1'b0, shadow[3]);

    // Core reset: answered at once with an error, nothing written
    core_rst_n <= 1'b0;
    reset_shadow();
    idle(4);
    accesses_before = core_accesses;
    for (int i = 0; i < 6; i++) begin
      access(1'b1, 8'd5, 32'hDEAD_BEEF, 0, answered, error_bit, answer, latency);
      if (!answered || !error_bit) fail("access during core reset not answered with an error");
      // Three ring cycles from the request's last flit to the response's first
      if (latency > 6) fail($sformatf("error answer during core reset took %0d ring cycles", latency));
    end
    if (core_accesses != accesses_before) fail("access reached the core during its reset");
    core_rst_n <= 1'b1;
    check_access(1'b0, 8'd5, 32'b0, 0, 1'b0, shadow[5]);
    random_accesses(20, 30);

    // Core reset while an access is under way
    for (int i = 0; i < 40; i++) begin
      fork
        access(1'b1, 8'd7, 32'hCAFE_0000 + 32'(i), 0, answered, error_bit, answer, latency);
        begin
          #($urandom_range(0, 12000) * 0.001);
          core_rst_n <= 1'b0;
        end
      join
      if (!answered) fail("no answer to an access cut by a core reset");
      idle(10);
      core_rst_n <= 1'b1;
      idle(3);
      reset_shadow();
      check_access(1'b0, 8'd7, 32'b0, 0, 1'b0, shadow[7]);
    end

    // Ring reset in mid-access and mid-packet, then an access in the first cycle after it
    for (int i = 0; i < 20; i++) begin
      fork
        begin
          send_packet(request_header({1'b0, LANE}, 1'b1, 8'd9), 16'($urandom), 16'($urandom));
          idle(40);
        end
        begin
          idle($urandom_range(0, 12));
          ring_rst_n <= 1'b0;
        end
      join
      idle(10);
      passing.delete();
      responses.delete();
      ring_rst_n <= 1'b1;
      check_access(1'b0, 8'd9, 32'b0, 0, 1'b0, registers[9]);
      shadow[9] = registers[9];
    end
    random_accesses(30, 40);

    // Core clock slower than the ring clock, accesses back to back
    core_half_period = 15.0;
    for (int i = 0; i < 40; i++) begin
      logic [7:0] address;
      address = 8'($urandom_range(REGISTERS - 1));
      check_access(1'b1, address, 32'($urandom) ^ 32'(i), 0, 1'b0, 32'b0);
      shadow[address[5:0]] = registers[address[5:0]];
      check_access(1'b0, address, 32'b0, 0, 1'b0, shadow[address[5:0]]);
    end
    core_half_period = 0.339;
    random_accesses(30, 40);

    idle(10);
    drop_collided();
    if (passing.size() != 0) fail($sformatf("%0d packets for other nodes lost", passing.size()));
    if (errors == 0) $display("PASS lcf_ring_node_tb");
    else $display("FAIL lcf_ring_node_tb: %0d errors", errors);
    $finish;
  end

endmodule

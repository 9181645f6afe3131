// Unit testbench of the register bridge, with a core-domain register model.
`timescale 1ns / 1ps
module lcf_reg_bridge_tb;

  localparam int REGISTERS = 16;        // addresses from here on answer with an error

  // CLOCKS
  real  core_half_period = 0.339;
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  always #2.0 ring_clk = ~ring_clk;
  always #(core_half_period) core_clk = ~core_clk;

  // DUT
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_write = 1'b0;
  logic [7:0]  req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  lcf_reg_bridge u_dut (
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
  int accesses = 0;
  int error_answers = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // CORE REGISTER MODEL
  // Read data is noise outside reg_valid, so a bridge that samples it late shows.
  logic [31:0] registers [REGISTERS];
  logic [31:0] noise = '0;

  assign reg_error = reg_addr >= 8'(REGISTERS);
  assign reg_rdata = !reg_valid ? noise : reg_error ? 32'b0 : registers[reg_addr[3:0]];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < REGISTERS; i++) registers[i] <= 32'(i) * 32'h0101_0101;
    end else if (reg_valid && reg_write && !reg_error) begin
      registers[reg_addr[3:0]] <= reg_wdata;
    end
    noise <= $urandom;
  end

  // RING DRIVER
  // Request fields are noise outside req_valid, since the bridge must hold its own copy.
  always @(negedge ring_clk) begin
    if (!req_valid) begin
      req_write <= 1'($urandom);
      req_addr <= 8'($urandom);
      req_wdata <= $urandom;
    end
  end

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // One access; returns whether a response came within the limit
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output bit answered, output bit error, output logic [31:0] answer,
                        input int limit = 40);
    @(negedge ring_clk);
    req_valid = 1'b1;
    req_write = write;
    req_addr = address;
    req_wdata = data;
    answered = 1'b0;
    for (int cycle = 0; cycle < limit && !answered; cycle++) begin
      @(negedge ring_clk);
      req_valid = 1'b0;
      if (rsp_valid) begin
        answered = 1'b1;
        error = rsp_error;
        answer = rsp_rdata;
      end
    end
    accesses++;
    if (answered && error) error_answers++;
    if (answered && error && answer != '0) fail($sformatf("error answer with data 0x%08x", answer));
  endtask

  // An access that must complete, checked against the model
  task automatic checked_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    bit answered;
    bit error;
    logic [31:0] answer;
    logic [31:0] expected;
    bit mapped = address < 8'(REGISTERS);
    expected = mapped ? registers[address[3:0]] : 32'b0;
    access(write, address, data, answered, error, answer);
    if (!answered) fail($sformatf("no answer to an access at 0x%02x", address));
    else if (error != !mapped) fail($sformatf("error bit %0d at 0x%02x", error, address));
    else if (!write && answer != expected) fail($sformatf("read 0x%08x at 0x%02x, 0x%08x expected", answer, address, expected));
    else if (write && mapped && registers[address[3:0]] != data) fail($sformatf("write at 0x%02x not done", address));
  endtask

  task automatic random_accesses(input int count);
    repeat (count) begin
      checked_access(1'($urandom), 8'($urandom_range(0, REGISTERS + 3)), $urandom);
      ring_cycles($urandom_range(0, 3));
    end
  endtask

  // MAIN
  initial begin
    bit answered;
    bit error;
    logic [31:0] answer;
    logic [31:0] kept;

    #40;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_cycles(4);

    // accesses at the core's own clock, then at a core clock slower than the ring's
    random_accesses(60);
    core_half_period = 5.0;
    random_accesses(20);
    core_half_period = 0.339;
    ring_cycles(4);

    // core reset alone: answered with an error, nothing written
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #0.1;
    kept = registers[3];
    for (int k = 0; k < 3; k++) begin
      access(1'b1, 8'd3, ~kept, answered, error, answer);
      if (!answered || !error) fail("write in core reset not answered with an error");
      access(1'b0, 8'd5, '0, answered, error, answer);
      if (!answered || !error) fail("read in core reset not answered with an error");
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_cycles(4);
    if (registers[3] != kept) fail("write in core reset done");
    random_accesses(10);

    // core reset in each ring cycle of an access, released 40 ns later
    for (int offset = 0; offset < 10; offset++) begin
      fork
        access(1'($urandom), 8'($urandom_range(0, REGISTERS - 1)), $urandom, answered, error, answer, 60);
        begin
          ring_cycles(offset);
          @(negedge core_clk);
          core_rst_n = 1'b0;
          #40;
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      if (!answered) fail($sformatf("no answer to an access cut by a core reset at ring cycle %0d", offset));
      ring_cycles(4);
    end
    random_accesses(10);

    // ring reset in each ring cycle of an access, then an access in the first cycle after it
    for (int offset = 0; offset < 10; offset++) begin
      fork
        access(1'b0, 8'd2, '0, answered, error, answer, 20);
        begin
          ring_cycles(offset);
          ring_rst_n = 1'b0;
          #40;
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
      ring_cycles(1);
      checked_access(1'b0, 8'd2, '0);
    end

    $display("accesses %0d, error answers %0d", accesses, error_answers);
    if (errors == 0) $display("PASS lcf_reg_bridge_tb");
    else $display("FAIL lcf_reg_bridge_tb: %0d errors", errors);
    $finish;
  end

  // A hung scenario fails
  initial begin
    #(200_000);
    fail("testbench timed out");
    $finish;
  end

  final begin
    if (errors != 0) $fatal(1, "lcf_reg_bridge_tb failed");
  end

endmodule

// Register block of the top, ring node 8.
module lcf_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,            // bits 31:24 hold no field
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // CONTROL
  output logic [3:0]  port_mode,
  output logic [23:0] trace_map,

  // STATUS
  input  logic [23:0] trace_map_applied,
  input  logic [7:0]  lane_armed,
  input  logic [7:0]  lane_released,
  input  logic [63:0] time_count,
  input  logic        ring_dropped_toggle,  // ring domain
  input  logic [7:0]  deskew_error,
  input  logic [7:0]  crossbar_dropped,
  input  logic        egress_beat
);

  localparam logic [31:0] TOP_ID = 32'h4C43_0008;
  localparam logic [23:0] MAP_RESET = 24'hFA_C688;

  // Addresses
  localparam logic [7:0] ADDR_TOP_ID = 8'h00;
  localparam logic [7:0] ADDR_PORT_MODE = 8'h01;
  localparam logic [7:0] ADDR_TRACE_MAP = 8'h02;
  localparam logic [7:0] ADDR_MAP_APPLIED = 8'h03;
  localparam logic [7:0] ADDR_DESKEW_STATUS = 8'h04;
  localparam logic [7:0] ADDR_TIME_LOW = 8'h05;
  localparam logic [7:0] ADDR_TIME_HIGH = 8'h06;
  localparam logic [7:0] ADDR_RING_DROPPED = 8'h07;
  localparam logic [7:0] ADDR_DESKEW_ERRORS = 8'h08;     // to 0x0F
  localparam logic [7:0] ADDR_CROSSBAR_DROPPED = 8'h10;  // to 0x17
  localparam logic [7:0] ADDR_EGRESS_BEATS = 8'h18;

  // Counters: ring_dropped, deskew_errors_0..7, crossbar_dropped_0..7, egress_beats
  localparam int COUNTERS = 18;

  logic [31:0]               time_high;
  logic                      ring_dropped_sync;
  logic                      ring_dropped_last;
  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0][7:0]  counter_addr;
  logic [COUNTERS-1:0][31:0] counter;

  // RING DROPS
  lcf_sync u_ring_dropped_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_dropped_toggle),
    .q     (ring_dropped_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_dropped_last <= 1'b0;
    end else begin
      ring_dropped_last <= ring_dropped_sync;
    end
  end

  // COUNTERS
  // Saturating, cleared by any write. An event in the cycle of the write counts one.
  always_comb begin
    event_pulse[0] = ring_dropped_sync != ring_dropped_last;
    counter_addr[0] = ADDR_RING_DROPPED;
    for (int lane = 0; lane < 8; lane++) begin
      event_pulse[1 + lane] = deskew_error[lane];
      counter_addr[1 + lane] = ADDR_DESKEW_ERRORS + 8'(lane);
      event_pulse[9 + lane] = crossbar_dropped[lane];
      counter_addr[9 + lane] = ADDR_CROSSBAR_DROPPED + 8'(lane);
    end
    event_pulse[17] = egress_beat;
    counter_addr[17] = ADDR_EGRESS_BEATS;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (reg_valid && reg_write && reg_addr == counter_addr[index]) begin
          counter[index] <= 32'(event_pulse[index]);
        end else if (event_pulse[index] && counter[index] != '1) begin
          counter[index] <= counter[index] + 32'd1;
        end
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_mode <= '0;
      trace_map <= MAP_RESET;
      time_high <= '0;
    end else begin
      if (reg_valid && reg_write && reg_addr == ADDR_PORT_MODE) begin
        port_mode <= reg_wdata[3:0];
      end
      if (reg_valid && reg_write && reg_addr == ADDR_TRACE_MAP) begin
        trace_map <= reg_wdata[23:0];
      end
      if (reg_valid && !reg_write && reg_addr == ADDR_TIME_LOW) begin
        time_high <= time_count[63:32];
      end
    end
  end

  // READ
  // Writes to read-only registers are ignored without an error
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_TOP_ID: reg_rdata = TOP_ID;
      ADDR_PORT_MODE: reg_rdata = 32'(port_mode);
      ADDR_TRACE_MAP: reg_rdata = 32'(trace_map);
      ADDR_MAP_APPLIED: reg_rdata = 32'(trace_map_applied);
      ADDR_DESKEW_STATUS: reg_rdata = {16'h0000, lane_released, lane_armed};
      ADDR_TIME_LOW: reg_rdata = time_count[31:0];
      ADDR_TIME_HIGH: reg_rdata = time_high;
      default: begin
        reg_error = 1'b1;
        for (int index = 0; index < COUNTERS; index++) begin
          if (reg_addr == counter_addr[index]) begin
            reg_rdata = counter[index];
            reg_error = 1'b0;
          end
        end
      end
    endcase
  end

endmodule

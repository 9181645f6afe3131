// Lane partition registers in the core domain.
module lcf_lane_regs
  import lcf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        lane_index,

  // REGISTER ACCESS
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,

  // CONFIGURATION
  output logic              capture_en,
  output logic              idle_suppress,
  output logic [4:0]        trace_length,
  output logic [12:0]       spacing,
  output logic              spacing_update,

  // STATUS
  input  logic              locked,
  input  logic              holding,
  input  logic              threshold_set,
  input  logic [5:0]        high_water,
  output logic              high_water_clear,
  input  logic [9:0]        credits,

  // EVENTS
  input  logic              lock_lost,
  input  logic              marker_miss,
  input  logic              slip,
  input  logic              deskew_timeout,
  input  logic              record_sent,
  input  logic              record_dropped,
  input  logic              idle_flit,

  // ERROR ACCOUNTING
  input  logic [23:0][31:0] error_counts,
  output logic [23:0]       error_clear
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_LANE_ID = 8'h00;
  localparam logic [7:0] ADDR_LANE_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_MARKER_SPACING = 8'h02;
  localparam logic [7:0] ADDR_TRACE_LENGTH = 8'h03;
  localparam logic [7:0] ADDR_LANE_STATUS = 8'h04;
  localparam logic [7:0] ADDR_LOCK_LOSSES = 8'h05;     // first of four lane event counters
  localparam logic [7:0] ADDR_ERROR_COUNTS = 8'h09;    // first of 24 error accounting counters
  localparam logic [7:0] ADDR_RECORDS = 8'h21;         // first of three flit stage counters
  localparam logic [7:0] ADDR_LAST = 8'h23;
  localparam logic [15:0] LANE_ID_BASE = 16'h4C43;

  logic write;

  assign write = reg_valid && reg_write;

  // CONFIGURATION REGISTERS
  logic spacing_written;

  assign spacing_written = write && reg_addr == ADDR_MARKER_SPACING
                        && reg_wdata >= 32'(SPACING_MIN) && reg_wdata <= 32'(SPACING_MAX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en <= 1'b0;
      idle_suppress <= 1'b0;
      spacing <= 13'(SPACING_RESET);
      spacing_update <= 1'b0;
      trace_length <= 5'(TRACE_LENGTH_MAX);
      high_water_clear <= 1'b0;
    end else begin
      if (write && reg_addr == ADDR_LANE_CONTROL) begin
        capture_en <= reg_wdata[0];
        idle_suppress <= reg_wdata[1];
      end
      if (spacing_written) begin
        spacing <= reg_wdata[12:0];
      end
      spacing_update <= spacing_written;
      if (write && reg_addr == ADDR_TRACE_LENGTH
          && reg_wdata >= 32'd1 && reg_wdata <= 32'(TRACE_LENGTH_MAX)) begin
        trace_length <= reg_wdata[4:0];
      end
      high_water_clear <= write && reg_addr == ADDR_LANE_STATUS;
    end
  end

  // EVENT COUNTERS
  // Lane events at 0x05 to 0x08, flit stage events at 0x21 to 0x23. A write clears the counter,
  // and an event of the same cycle counts after the clear.
  localparam int EVENTS = 7;

  logic [EVENTS-1:0]       event_pulse;
  logic [EVENTS-1:0][7:0]  event_addr;
  logic [EVENTS-1:0][31:0] event_count;

  assign event_pulse = {idle_flit, record_dropped, record_sent,
                        deskew_timeout, slip, marker_miss, lock_lost};

  for (genvar index = 0; index < EVENTS; index++) begin : g_event
    logic [31:0] base;

    assign event_addr[index] = index < 4 ? ADDR_LOCK_LOSSES + 8'(index)
                                         : ADDR_RECORDS + 8'(index - 4);
    assign base = write && reg_addr == event_addr[index] ? 32'b0 : event_count[index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        event_count[index] <= '0;
      end else if (event_pulse[index] && base != '1) begin
        event_count[index] <= base + 32'd1;
      end else begin
        event_count[index] <= base;
      end
    end
  end

  for (genvar index = 0; index < 24; index++) begin : g_error_clear
    assign error_clear[index] = write && reg_addr == ADDR_ERROR_COUNTS + 8'(index);
  end

  // READ DATA
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_LANE_ID: reg_rdata = {LANE_ID_BASE, 13'b0, lane_index};
      ADDR_LANE_CONTROL: reg_rdata = {30'b0, idle_suppress, capture_en};
      ADDR_MARKER_SPACING: reg_rdata = {19'b0, spacing};
      ADDR_TRACE_LENGTH: reg_rdata = {27'b0, trace_length};
      ADDR_LANE_STATUS: reg_rdata = {6'b0, credits, 2'b0, high_water, 5'b0,
                                     threshold_set, holding, locked};
      default: begin
        if (reg_addr >= ADDR_LOCK_LOSSES && reg_addr < ADDR_ERROR_COUNTS) begin
          reg_rdata = event_count[reg_addr - ADDR_LOCK_LOSSES];
        end else if (reg_addr >= ADDR_ERROR_COUNTS && reg_addr < ADDR_RECORDS) begin
          reg_rdata = error_counts[reg_addr - ADDR_ERROR_COUNTS];
        end else if (reg_addr >= ADDR_RECORDS && reg_addr <= ADDR_LAST) begin
          reg_rdata = event_count[reg_addr - ADDR_RECORDS + 8'd4];
        end else begin
          reg_error = 1'b1;
        end
      end
    endcase
  end

endmodule

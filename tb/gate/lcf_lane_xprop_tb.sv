// Four-state run of the partition netlist: no control output is unknown once the resets are released.
module lcf_lane_xprop_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_PS = 100000;
  localparam int SETTLE_PS = 100000;                // released resets cross every synchronizer
  localparam int RUN_PS = 2000000;

  // CLOCKS
  logic core_clk = 0;
  logic rx_lane_clk = 0;
  logic ring_clk = 0;
  always #338.983 core_clk = !core_clk;
  always #602.29 rx_lane_clk = !rx_lane_clk;
  always #2000 ring_clk = !ring_clk;

  // PORTS
  logic         rx_rst_n = 0;
  logic [127:0] rx_data = '0;
  logic         core_rst_n = 0;
  logic [127:0] trace_data;
  logic         trace_valid;
  logic         trace_last;
  logic         trace_credit = 0;
  logic         deskew_arm = 0;
  logic         deskew_marker;
  logic         deskew_release = 0;
  logic         lane_locked;
  logic [63:0]  timestamp = '0;
  logic [2:0]   lane_index = '0;
  logic         scan_clk = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         ring_rst_n = 0;
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  lcf_lane dut (.*);

  // CONTROL OUTPUTS
  // With +plant_x the ring input is left unknown, which must reach ring_out_valid and fail the run
  int unknown = 0;
  int samples = 0;
  initial begin
    if ($test$plusargs("plant_x")) begin
      ring_in_valid = 'x;
    end
    #RESET_PS;
    core_rst_n = 1;
    rx_rst_n = 1;
    ring_rst_n = 1;
    #SETTLE_PS;
    while ($time < RUN_PS) begin
      @(negedge core_clk);
      samples++;
      if ($isunknown({trace_valid, trace_last, deskew_marker, lane_locked, ring_out_valid})) begin
        if (unknown < 5) begin
          $display("unknown at %0t ps: trace_valid %b trace_last %b deskew_marker %b lane_locked %b ring_out_valid %b",
                   $time, trace_valid, trace_last, deskew_marker, lane_locked, ring_out_valid);
        end
        unknown++;
      end
    end
    if (unknown == 0) begin
      $display("XPROP PASS: %0d core cycles with trace_valid, trace_last, deskew_marker, lane_locked and ring_out_valid known", samples);
    end else begin
      $error("XPROP FAIL: control outputs unknown in %0d of %0d core cycles", unknown, samples);
    end
    $finish;
  end

endmodule

// Four-state run of the top netlist with its partitions: no control output is unknown once the resets are released.
module fethiye_lcf_xprop_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_PS = 100000;
  localparam int SETTLE_PS = 100000;                // released resets cross every synchronizer
  localparam int RUN_PS = 2000000;

  // CLOCKS
  logic core_clk = 0;
  logic ring_clk = 0;
  logic [7:0] rx_lane_clk = '0;
  always #338.983 core_clk = !core_clk;
  always #2000 ring_clk = !ring_clk;
  always #602.29 rx_lane_clk = ~rx_lane_clk;

  // PORTS
  logic          core_rst_n = 0;
  logic [1023:0] egress_tdata;
  logic [127:0]  egress_tkeep;
  logic          egress_tlast;
  logic [2:0]    egress_tdest;
  logic          egress_tvalid;
  logic          egress_tready = 1;
  logic          ring_rst_n = 0;
  logic          ring_in_valid = 0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic [7:0]    rx_rst_n = '0;
  logic [127:0]  rx_data = '0;
  logic          scan_clk = 0;
  logic          scan_en = 0;
  logic          test_mode = 0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;

  fethiye_lcf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .egress_tdata   (egress_tdata),
    .egress_tkeep   (egress_tkeep),
    .egress_tlast   (egress_tlast),
    .egress_tdest   (egress_tdest),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .rx_lane_clk_0  (rx_lane_clk[0]),
    .rx_rst_n_0     (rx_rst_n[0]),
    .rx_data_0      (rx_data),
    .rx_lane_clk_1  (rx_lane_clk[1]),
    .rx_rst_n_1     (rx_rst_n[1]),
    .rx_data_1      (rx_data),
    .rx_lane_clk_2  (rx_lane_clk[2]),
    .rx_rst_n_2     (rx_rst_n[2]),
    .rx_data_2      (rx_data),
    .rx_lane_clk_3  (rx_lane_clk[3]),
    .rx_rst_n_3     (rx_rst_n[3]),
    .rx_data_3      (rx_data),
    .rx_lane_clk_4  (rx_lane_clk[4]),
    .rx_rst_n_4     (rx_rst_n[4]),
    .rx_data_4      (rx_data),
    .rx_lane_clk_5  (rx_lane_clk[5]),
    .rx_rst_n_5     (rx_rst_n[5]),
    .rx_data_5      (rx_data),
    .rx_lane_clk_6  (rx_lane_clk[6]),
    .rx_rst_n_6     (rx_rst_n[6]),
    .rx_data_6      (rx_data),
    .rx_lane_clk_7  (rx_lane_clk[7]),
    .rx_rst_n_7     (rx_rst_n[7]),
    .rx_data_7      (rx_data),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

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
    rx_rst_n = '1;
    ring_rst_n = 1;
    #SETTLE_PS;
    while ($time < RUN_PS) begin
      @(negedge core_clk);
      samples++;
      if ($isunknown({egress_tvalid, egress_tlast, ring_out_valid})) begin
        if (unknown < 5) begin
          $display("unknown at %0t ps: egress_tvalid %b egress_tlast %b ring_out_valid %b",
                   $time, egress_tvalid, egress_tlast, ring_out_valid);
        end
        unknown++;
      end
    end
    if (unknown == 0) begin
      $display("XPROP PASS: %0d core cycles with egress_tvalid, egress_tlast and ring_out_valid known", samples);
    end else begin
      $error("XPROP FAIL: control outputs unknown in %0d of %0d core cycles", unknown, samples);
    end
    $finish;
  end

endmodule

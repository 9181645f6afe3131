// Deskew hold timeouts of the elastic buffer, run on its copy with delays on the timeout loop's crossings.
`timescale 1ps / 1fs
module lcf_timeout_tb;
  import lcf_pkg::*;

  // SETTINGS
  real lane_ppm = 100.0;
  real lane_period;
  real core_period = 677.966;
  int  trials = 300;
  int  seed = 1;

  // DUT
  logic                  wclk = 1'b0;
  logic                  rclk = 1'b0;
  logic                  wrst_n = 1'b0;
  logic                  rrst_n = 1'b0;
  logic                  rd_flush = 1'b1;
  logic                  wr_valid = 1'b0;
  logic [ENTRY_BITS-1:0] wr_entry = '0;
  logic                  slip;
  logic [5:0]            wr_occupancy;
  logic                  rd_ready;
  logic                  rd_valid;
  logic [ENTRY_BITS-1:0] rd_entry;
  logic                  deskew_arm = 1'b0;
  logic                  deskew_marker;
  logic                  deskew_timeout;
  logic                  holding;
  logic                  threshold_set;

  lcf_elastic_buffer u_dut (
    .test_mode      (1'b0),
    .wclk           (wclk),
    .wrst_n         (wrst_n),
    .wr_valid       (wr_valid),
    .wr_entry       (wr_entry),
    .slip           (slip),
    .wr_occupancy   (wr_occupancy),
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .rd_flush       (rd_flush),
    .rd_ready       (rd_ready),
    .rd_valid       (rd_valid),
    .rd_entry       (rd_entry),
    .deskew_arm     (deskew_arm),
    .deskew_release (1'b0),
    .deskew_marker  (deskew_marker),
    .deskew_timeout (deskew_timeout),
    .holding        (holding),
    .threshold_set  (threshold_set)
  );

  logic        group_valid;
  logic        group_first;
  logic        group_last;
  logic [79:0] group_symbols;
  logic [33:0] group_tag;

  lcf_gearbox u_gearbox (
    .clk             (rclk),
    .rst_n           (rrst_n),
    .lane_reset_seen (1'b0),
    .rd_valid        (rd_valid),
    .rd_entry        (rd_entry),
    .rd_ready        (rd_ready),
    .grp_valid       (group_valid),
    .grp_first       (group_first),
    .grp_last        (group_last),
    .grp_symbols     (group_symbols),
    .grp_tag         (group_tag)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("ppm=%f", lane_ppm));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    lane_period = 1.0e6 / 830.08 / (1.0 + lane_ppm * 1.0e-6);
    #(real'($urandom(seed) % 1000));
    forever #(lane_period / 2.0) wclk = ~wclk;
  end

  initial forever #(core_period / 2.0) rclk = ~rclk;

  // LANE STREAM
  // Codewords of 85 half words, a marker every 16
  longint unsigned word = 0;

  always @(posedge wclk) begin
    if (wr_valid) begin
      longint unsigned low_half;
      longint unsigned high_half;
      logic start;
      logic start_high;
      low_half = 2 * word;
      high_half = 2 * word + 1;
      start = low_half % 85 == 0 || high_half % 85 == 0;
      start_high = high_half % 85 == 0;
      wr_entry <= '0;
      wr_entry[ENTRY_SOP] <= start;
      wr_entry[ENTRY_SOP_HALF] <= start_high;
      wr_entry[ENTRY_MARKER] <= start && ((start_high ? high_half : low_half) / 85) % 16 == 0;
      wr_entry[ENTRY_PERM_LSB +: 6] <= 6'b100100;
      word <= word + 1;
    end
  end

  // MEASURES
  int  slips = 0;
  int  timeouts = 0;
  int  peak = 0;
  int  worst_peak = 0;
  int  peak_count [33];
  bit  watching = 1'b0;

  always @(posedge wclk) begin
    #1;
    if (slip) slips++;
    if (watching && int'(wr_occupancy) > peak) peak = int'(wr_occupancy);
  end

  // MAIN
  initial begin
    foreach (peak_count[i]) peak_count[i] = 0;
    #20000;
    wrst_n = 1'b1;
    rrst_n = 1'b1;
    @(negedge rclk);
    rd_flush = 1'b0;
    #10000;
    @(negedge wclk);
    wr_valid = 1'b1;
    #50000;
    for (int trial = 0; trial < trials; trial++) begin
      @(negedge rclk);
      deskew_arm = 1'b1;
      peak = 0;
      watching = 1'b1;
      @(posedge deskew_timeout);
      timeouts++;

      // until the occupancy has fallen well below the timeout level
      repeat (60) @(posedge rclk);
      watching = 1'b0;
      peak_count[peak]++;
      if (peak > worst_peak) worst_peak = peak;
      deskew_arm = 1'b0;
      repeat (200 + $urandom % 700) @(posedge rclk);
    end

    $display("ppm %0.0f, near_full delay %0d ps, read_gray delay %0d ps: %0d timeouts, %0d slips, worst occupancy %0d",
             lane_ppm, u_dut.near_full_delay, u_dut.read_gray_delay, timeouts, slips, worst_peak);
    for (int i = 28; i <= 32; i++) if (peak_count[i] != 0) $display("  peak %0d: %0d timeouts", i, peak_count[i]);
    if (timeouts == trials && slips == 0) $display("PASS lcf_timeout_tb");
    else $display("FAIL lcf_timeout_tb: %0d slips in %0d timeouts", slips, timeouts);
    $finish;
  end

endmodule

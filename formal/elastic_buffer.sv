// Elastic buffer against its mutant, on two free clocks, from a start of zeros in reset.
module elastic_buffer_check (
  input logic wclk,
  input logic rclk,
  input logic wrst_n,
  input logic rrst_n
);

  logic trigger;

  // Functional mode: test_mode low
  miter compare (
    .in_test_mode (1'b0),
    .in_wclk      (wclk),
    .in_wrst_n    (wrst_n),
    .in_rclk      (rclk),
    .in_rrst_n    (rrst_n),
    .trigger      (trigger)
  );

  initial assume (!wrst_n && !rrst_n);

  always @* assert (!trigger);

`ifdef CORE_CLOCK_FASTER
  // CLOCK RATIO
  // The read clock (core_clk, 677.966 ps) is faster than the write clock (rx_lane_clk, 1,204.58 ps),
  // so it rises at least once after each rising edge of the write clock, by the next one at the latest.
  logic wclk_last = 1'b0;
  logic rclk_last = 1'b0;
  logic rclk_owed = 1'b0;
  logic wclk_rise;
  logic rclk_rise;

  assign wclk_rise = wclk && !wclk_last;
  assign rclk_rise = rclk && !rclk_last;

  always @($global_clock) begin
    wclk_last <= wclk;
    rclk_last <= rclk;
    if (wclk_rise) begin
      rclk_owed <= 1'b1;
    end else if (rclk_rise) begin
      rclk_owed <= 1'b0;
    end
  end

  always @* if (wclk_rise) assume (!rclk_owed || rclk_rise);
`endif

endmodule

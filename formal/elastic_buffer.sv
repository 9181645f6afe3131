// Elastic buffer against its mutant, on two free clocks, from a start of zeros in reset.
module elastic_buffer_check (
  input logic wclk,
  input logic rclk,
  input logic wrst_n,
  input logic rrst_n
);

  logic trigger;

  // READ-SIDE FLUSH
  // As the partition makes it: the lane reset through a reset synchronizer, registered once
  logic [1:0] flush_stage;
  logic       rd_flush;

  always @(posedge rclk or negedge wrst_n) begin
    if (!wrst_n) begin
      flush_stage <= '0;
    end else begin
      flush_stage <= {flush_stage[0], 1'b1};
    end
  end

  always @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rd_flush <= 1'b1;
    end else begin
      rd_flush <= !flush_stage[1];
    end
  end

  // Functional mode: test_mode low
  miter compare (
    .in_test_mode (1'b0),
    .in_wclk      (wclk),
    .in_wrst_n    (wrst_n),
    .in_rclk      (rclk),
    .in_rrst_n    (rrst_n),
    .in_rd_flush  (rd_flush),
    .trigger      (trigger)
  );

  initial assume (!wrst_n && !rrst_n);

  always @* assert (!trigger);

  // CLOCK EDGES
  logic wclk_last = 1'b0;
  logic rclk_last = 1'b0;
  logic wclk_rise;
  logic rclk_rise;

  assign wclk_rise = wclk && !wclk_last;
  assign rclk_rise = rclk && !rclk_last;

  always @($global_clock) begin
    wclk_last <= wclk;
    rclk_last <= rclk;
  end

  // RESET LENGTH
  // Every reset is held for at least 40 ns, which is many edges of both clocks. Here a reset may end
  // once it has seen four rising edges of each clock.
  logic       wrst_n_last = 1'b0;
  logic       rrst_n_last = 1'b0;
  logic [2:0] lane_reset_wclk_edges = '0;
  logic [2:0] lane_reset_rclk_edges = '0;
  logic [2:0] core_reset_wclk_edges = '0;
  logic [2:0] core_reset_rclk_edges = '0;

  always @($global_clock) begin
    wrst_n_last <= wrst_n;
    rrst_n_last <= rrst_n;
    if (wrst_n) begin
      lane_reset_wclk_edges <= '0;
      lane_reset_rclk_edges <= '0;
    end else begin
      if (wclk_rise && lane_reset_wclk_edges != 3'd4) lane_reset_wclk_edges <= lane_reset_wclk_edges + 3'd1;
      if (rclk_rise && lane_reset_rclk_edges != 3'd4) lane_reset_rclk_edges <= lane_reset_rclk_edges + 3'd1;
    end
    if (rrst_n) begin
      core_reset_wclk_edges <= '0;
      core_reset_rclk_edges <= '0;
    end else begin
      if (wclk_rise && core_reset_wclk_edges != 3'd4) core_reset_wclk_edges <= core_reset_wclk_edges + 3'd1;
      if (rclk_rise && core_reset_rclk_edges != 3'd4) core_reset_rclk_edges <= core_reset_rclk_edges + 3'd1;
    end
  end

  always @* if (wrst_n && !wrst_n_last) assume (lane_reset_wclk_edges == 3'd4 && lane_reset_rclk_edges == 3'd4);
  always @* if (rrst_n && !rrst_n_last) assume (core_reset_wclk_edges == 3'd4 && core_reset_rclk_edges == 3'd4);

`ifdef CORE_CLOCK_FASTER
  // CLOCK RATIO
  // core_clk (677.966 ps) rises once or twice in every rx_lane_clk period (1,204.58 ps) and five or
  // six times in every three. Each count is of the rises between two rises of the write clock.
  logic [1:0] rclk_rises [3];

  initial begin
    rclk_rises[0] = '0;
    rclk_rises[1] = 2'd2;
    rclk_rises[2] = 2'd2;
  end

  always @($global_clock) begin
    if (wclk_rise) begin
      rclk_rises[0] <= 2'(rclk_rise);
      rclk_rises[1] <= rclk_rises[0];
      rclk_rises[2] <= rclk_rises[1];
    end else if (rclk_rise && rclk_rises[0] != 2'd3) begin
      rclk_rises[0] <= rclk_rises[0] + 2'd1;
    end
  end

  always @* if (wclk_rise) assume (rclk_rises[0] != 2'd0 &&
                                   3'(rclk_rises[0]) + 3'(rclk_rises[1]) + 3'(rclk_rises[2]) >= 3'd5);
`endif

endmodule

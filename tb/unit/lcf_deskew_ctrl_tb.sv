// Deskew controller against a behavioural model of eight lanes.
`timescale 1ns / 1ps
module lcf_deskew_ctrl_tb;
  import lcf_pkg::*;

  localparam int PERIOD = 300;          // marker period in core cycles
  localparam int HOLD_LIMIT = 60;       // cycles a lane holds before it gives up

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] port_mode = 4'h0;
  logic [7:0] lane_locked;
  logic [7:0] deskew_marker;
  logic [7:0] deskew_arm;
  logic [7:0] deskew_release;
  logic [7:0] lane_released;
  logic [7:0] deskew_error;

  always #1 clk = ~clk;

  lcf_deskew_ctrl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_mode      (port_mode),
    .lane_locked    (lane_locked),
    .deskew_marker  (deskew_marker),
    .deskew_arm     (deskew_arm),
    .deskew_release (deskew_release),
    .lane_released  (lane_released),
    .deskew_error   (deskew_error)
  );

  // LANE MODEL
  // A lane reads a marker every PERIOD cycles at its own offset plus the cycles it has held.
  // Armed, it holds at the next marker and shows deskew_marker as a level until released.
  int         cycle = 0;
  int         offset [8];
  int         delay [8];
  int         hold_age [8];
  int         hold_start [8];           // delay before the hold, restored when a lane gives up
  bit         holding [8];
  bit         done [8];
  bit         miss [8];
  bit         lock_request [8];
  logic [7:0] arm_in;
  logic [7:0] release_in;
  int         timeouts [8];
  int         releases [8];
  int         errors [8];
  int         failures = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    arm_in <= deskew_arm;
    release_in <= deskew_release;
    for (int lane = 0; lane < 8; lane++) begin
      lane_locked[lane] <= lock_request[lane];
      deskew_marker[lane] <= 1'b0;
      if (!lock_request[lane] || !arm_in[lane]) begin
        holding[lane] <= 1'b0;
        done[lane] <= 1'b0;
      end
      if (release_in[lane] && !holding[lane]) begin
        $display("FAIL cycle %0d: release at lane %0d outside a hold", cycle, lane);
        failures++;
      end
      if (lock_request[lane] && holding[lane] && arm_in[lane]) begin
        if (release_in[lane]) begin
          holding[lane] <= 1'b0;
          done[lane] <= 1'b1;
          releases[lane]++;
        end else if (hold_age[lane] == HOLD_LIMIT) begin
          holding[lane] <= 1'b0;
          done[lane] <= 1'b1;
          delay[lane] <= hold_start[lane];
          timeouts[lane]++;
        end else begin
          delay[lane] <= delay[lane] + 1;
          hold_age[lane] <= hold_age[lane] + 1;
          deskew_marker[lane] <= 1'b1;
        end
      end else if (lock_request[lane] && !miss[lane] &&
                   (cycle - delay[lane] - offset[lane]) % PERIOD == 0) begin
        deskew_marker[lane] <= 1'b1;
        if (arm_in[lane] && !done[lane]) begin
          holding[lane] <= 1'b1;
          hold_age[lane] <= 0;
          hold_start[lane] <= delay[lane];
          delay[lane] <= delay[lane] + 1;
        end
      end
    end
  end

  // RELEASE CHECK
  // Every lane of the port gets the release in one cycle, DESKEW_RELEASE_LATENCY cycles after
  // the last lane's deskew_marker rose at its output flop.
  logic [7:0] marker_last;
  int         rise [8];

  function automatic logic [7:0] port_of(input int lane);
    logic [1:0] mode;
    int         base;
    mode = port_mode[2*(lane/4) +: 2];
    base = lane - lane % 4;
    if (mode == 2'd2) begin
      return 8'h0F << base;
    end else if (mode == 2'd1) begin
      return 8'h03 << (lane - lane % 2);
    end
    return 8'h01 << lane;
  endfunction

  always_ff @(posedge clk) begin
    marker_last <= deskew_marker;
    for (int lane = 0; lane < 8; lane++) begin
      if (deskew_marker[lane] && !marker_last[lane]) begin
        rise[lane] <= cycle;
      end
      if (deskew_error[lane]) begin
        errors[lane]++;
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (deskew_release[lane]) begin
        automatic logic [7:0] port = port_of(lane);
        automatic int last = 0;
        for (int other = 0; other < 8; other++) begin
          if (port[other]) begin
            if (!deskew_release[other] || !deskew_marker[other]) begin
              $display("FAIL cycle %0d: release of lane %0d without lane %0d holding", cycle, lane, other);
              failures++;
            end
            last = (rise[other] > last) ? rise[other] : last;
          end
        end
        // deskew_release here is one flop before the partition's input flop
        if (cycle + 1 - last != DESKEW_RELEASE_LATENCY) begin
          $display("FAIL cycle %0d: lane %0d released %0d cycles after the last hold", cycle, lane,
                   cycle + 1 - last);
          failures++;
        end
      end
    end
  end

  // SCENARIO STEPS
  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_equal(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      $display("FAIL %s: %0d, expected %0d", what, seen, wanted);
      failures++;
    end
  endtask

  // Marker reads of every lane of a released port land in the same cycle
  task automatic expect_aligned(input logic [7:0] lanes);
    int phase;
    phase = -1;
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        automatic int lane_phase = ((offset[lane] + delay[lane]) % PERIOD + PERIOD) % PERIOD;
        if (phase >= 0 && lane_phase != phase) begin
          $display("FAIL lanes %b not aligned at lane %0d", lanes, lane);
          failures++;
        end
        phase = lane_phase;
      end
    end
  endtask

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      lock_request[lane] = 1'b0;
      miss[lane] = 1'b0;
      delay[lane] = 0;
      timeouts[lane] = 0;
      releases[lane] = 0;
      errors[lane] = 0;
    end
    offset = '{0, 17, 35, 9, 3, 40, 22, 22};
    port_mode = 4'b0110;                  // lanes 0-3 one x4, lanes 4-7 two x2
    run(5);
    rst_n = 1'b1;
    run(5);

    // Bonding after lock
    for (int lane = 0; lane < 8; lane++) begin
      lock_request[lane] = 1'b1;
    end
    run(4 * PERIOD);
    expect_equal("armed lanes", deskew_arm, 8'hFF);
    expect_equal("released lanes", lane_released, 8'hFF);
    for (int lane = 0; lane < 8; lane++) begin
      expect_equal($sformatf("releases of lane %0d", lane), releases[lane], 1);
    end
    expect_aligned(8'h0F);
    expect_aligned(8'h30);
    expect_aligned(8'hC0);
    run(4 * PERIOD);
    for (int lane = 0; lane < 8; lane++) begin
      expect_equal($sformatf("errors at lane %0d after bonding", lane), errors[lane], 0);
    end

    // Misaligned later marker
    delay[2] = delay[2] + 5;
    run(PERIOD);
    expect_equal("errors at lane 0 after a slip of lane 2", errors[0], 1);
    run(4 * PERIOD);
    expect_equal("armed lanes after re-arming", deskew_arm, 8'hFF);
    expect_equal("released lanes after re-arming", lane_released, 8'hFF);
    expect_equal("releases of lane 2", releases[2], 2);
    expect_aligned(8'h0F);
    expect_equal("errors at lane 0 after re-arming", errors[0], 1);

    // Partner misses its marker after arming, the holding lane gives up and the port disarms
    lock_request[6] = 1'b0;
    run(10);
    lock_request[6] = 1'b1;
    wait (deskew_arm[6]);
    miss[6] = 1'b1;
    run(2 * PERIOD);
    expect_equal("timeouts of lane 7", timeouts[7], 1);
    expect_equal("arm of lanes 6 and 7 during misses", deskew_arm[7:6], 2'b00);
    miss[6] = 1'b0;
    run(4 * PERIOD);
    expect_equal("arm of lanes 6 and 7 after misses", deskew_arm[7:6], 2'b11);
    expect_equal("released lanes 6 and 7", lane_released[7:6], 2'b11);
    expect_aligned(8'hC0);

    // Loss of lock
    lock_request[5] = 1'b0;
    run(10);
    expect_equal("arm of lanes 4 and 5 without lock", deskew_arm[5:4], 2'b00);
    expect_equal("arm of lanes 6 and 7 with lane 5 unlocked", deskew_arm[7:6], 2'b11);
    delay[5] = delay[5] + 11;
    lock_request[5] = 1'b1;
    run(4 * PERIOD);
    expect_equal("arm of lanes 4 and 5 after relock", deskew_arm[5:4], 2'b11);
    expect_aligned(8'h30);

    // One x4 port from lanes 4-7 with one lane beyond the arming window
    port_mode = 4'b1010;
    delay[7] = delay[7] + DESKEW_ARM_WINDOW + 20;
    run(4 * PERIOD);
    expect_equal("arm of lanes 4-7 with a lane out of the window", deskew_arm[7:4], 4'b0000);
    delay[7] = delay[7] - 30;
    run(4 * PERIOD);
    expect_equal("arm of lanes 4-7 in the window", deskew_arm[7:4], 4'b1111);
    expect_aligned(8'hF0);

    // x1 lanes never hold
    port_mode = 4'b1000;
    run(3 * PERIOD);
    expect_equal("arm of x1 lanes", deskew_arm[3:0], 4'b0000);
    expect_equal("released x1 lanes", lane_released[3:0], 4'b0000);

    for (int lane = 0; lane < 8; lane++) begin
      if (lane != 0) begin
        expect_equal($sformatf("errors at lane %0d", lane), errors[lane], 0);
      end
    end
    if (failures == 0) begin
      $display("PASS lcf_deskew_ctrl_tb");
    end else begin
      $display("FAIL lcf_deskew_ctrl_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule

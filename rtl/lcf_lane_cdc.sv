// Lane status to the core domain and lane configuration to the lane domain.
module lcf_lane_cdc
  import lcf_pkg::*;
(
  input  logic        test_mode,

  // LANE DOMAIN
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        locked,
  input  logic        lock_lost,
  input  logic        marker_miss,
  input  logic        slip,
  input  logic [5:0]  occupancy,            // elastic buffer, write side
  output logic [12:0] spacing,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        locked_core,
  output logic        lock_lost_core,
  output logic        marker_miss_core,
  output logic        slip_core,
  output logic [5:0]  high_water_core,
  input  logic        high_water_clear,
  input  logic [12:0] spacing_core,
  input  logic        spacing_update
);

  // RESET CROSSINGS
  // Lane-side status flops follow the core reset only, so a lane reset sends no false event
  logic status_rst_n;                       // core reset in the lane domain
  logic lane_released;                      // lane reset released, in the core domain
  logic lane_running;                       // the same, registered

  lcf_reset_sync u_status_reset_sync (
    .clk       (lane_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (status_rst_n)
  );

  lcf_reset_sync u_lane_reset_sync (
    .clk       (core_clk),
    .arst_n    (lane_rst_n),
    .test_mode (test_mode),
    .rst_n     (lane_released)
  );

  // The synchronizer's output falls at any moment relative to core_clk, so it feeds this flop alone
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_running <= 1'b0;
    end else begin
      lane_running <= lane_released;
    end
  end

  // LOCK LEVEL
  logic locked_seen;

  lcf_sync u_locked_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (locked),
    .q     (locked_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      locked_core <= 1'b0;
    end else begin
      locked_core <= locked_seen & lane_running;
    end
  end

  // EVENT TOGGLES
  logic [2:0] event_toggle;
  logic [2:0] event_seen;
  logic [2:0] event_last;

  always_ff @(posedge lane_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ {slip, marker_miss, lock_lost};
    end
  end

  lcf_sync #(
    .WIDTH (3)
  ) u_event_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (event_toggle),
    .q     (event_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_last <= '0;
      lock_lost_core <= 1'b0;
      marker_miss_core <= 1'b0;
      slip_core <= 1'b0;
    end else begin
      event_last <= event_seen;
      {slip_core, marker_miss_core, lock_lost_core} <= event_seen ^ event_last;
    end
  end

  // HIGH-WATER MARK
  // Lane side sends the largest occupancy since its last sample, held under a four-phase handshake
  logic [5:0] interval_max;
  logic [5:0] sample;
  logic       sample_request;
  logic       sample_ack;
  logic       request_seen;
  logic       ack_seen;
  logic [5:0] occupancy_capture;
  logic [5:0] occupancy_seen;
  logic [5:0] occupancy_max;

  // The lane reset clears the write side's occupancy at any moment of lane_clk, and these registers
  // follow the core reset only. Each bit of the occupancy goes straight into one flop and then a
  // second, so that a clear inside a flop's window leaves that bit at its old value or at zero, settled
  // a cycle later, and the running maximum never takes a value above the last real occupancy.
  always_ff @(posedge lane_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      occupancy_capture <= '0;
      occupancy_seen <= '0;
    end else begin
      occupancy_capture <= occupancy;
      occupancy_seen <= occupancy_capture;
    end
  end

  assign occupancy_max = (occupancy_seen > interval_max) ? occupancy_seen : interval_max;

  lcf_sync u_ack_sync (
    .clk   (lane_clk),
    .rst_n (status_rst_n),
    .d     (sample_ack),
    .q     (ack_seen)
  );

  always_ff @(posedge lane_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      interval_max <= '0;
      sample <= '0;
      sample_request <= 1'b0;
    end else begin
      if (!sample_request && !ack_seen) begin
        sample <= occupancy_max;
        sample_request <= 1'b1;
        interval_max <= '0;
      end else begin
        interval_max <= occupancy_max;
        if (sample_request && ack_seen) begin
          sample_request <= 1'b0;
        end
      end
    end
  end

  lcf_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (sample_request),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_ack <= 1'b0;
      high_water_core <= '0;
    end else begin
      sample_ack <= request_seen;
      if (request_seen && !sample_ack) begin
        if (high_water_clear || sample > high_water_core) begin
          high_water_core <= sample;
        end
      end else if (high_water_clear) begin
        high_water_core <= '0;
      end
    end
  end

  // SPACING
  // Sent on every update, after the core reset and again after every lane reset. A send waits until
  // seven core cycles have passed since the one before, so that the lane has taken a value before it
  // changes. A register write can land just after the resend that follows a lane reset.
  logic [12:0] spacing_hold;
  logic        resend;
  logic        send_wanted;                 // an update or resend waits for its turn
  logic [2:0]  send_age;                    // core cycles since the last send, up to 7
  logic        send;
  logic        spacing_toggle;
  logic        toggle_seen;
  logic        toggle_last;

  assign send = (send_wanted | spacing_update | (resend & lane_running)) & (send_age == 3'd7);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spacing_hold <= 13'(SPACING_RESET);
      resend <= 1'b1;
      send_wanted <= 1'b0;
      send_age <= 3'd7;
      spacing_toggle <= 1'b0;
    end else begin
      resend <= ~lane_running;
      send_wanted <= (send_wanted | spacing_update | (resend & lane_running)) & ~send;
      if (send) begin
        spacing_hold <= spacing_core;
        spacing_toggle <= ~spacing_toggle;
        send_age <= '0;
      end else if (send_age != 3'd7) begin
        send_age <= send_age + 3'd1;
      end
    end
  end

  lcf_sync u_spacing_toggle_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (spacing_toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      toggle_last <= 1'b0;
      spacing <= 13'(SPACING_RESET);
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last) begin
        spacing <= spacing_hold;
      end
    end
  end

  // CHECKS
  // The assertions start on the first clock edge after a reset has been seen, as in the elastic
  // buffer. For simulation only; no register here drives logic, and synthesis removes them all.
  bit assert_core_reset_seen = 1'b0;
  bit assert_core_armed = 1'b0;
  bit assert_status_reset_seen = 1'b0;
  bit assert_status_armed = 1'b0;
  bit [7:0] assert_toggle_history = '0;     // spacing_toggle at the last eight core edges

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      assert_core_reset_seen <= 1'b1;
      assert_core_armed <= 1'b0;
      assert_toggle_history <= '0;
    end else begin
      assert_core_armed <= assert_core_reset_seen;
      assert_toggle_history <= {assert_toggle_history[6:0], spacing_toggle};
    end
  end

  always @(posedge lane_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      assert_status_reset_seen <= 1'b1;
      assert_status_armed <= 1'b0;
    end else begin
      assert_status_armed <= assert_status_reset_seen;
    end
  end

  // occupancy sample held from its request until the acknowledge is seen
  assert property (@(posedge lane_clk) disable iff (!assert_status_armed) !$past(sample_request) || sample == $past(sample))
    else $error("lane crossing: occupancy sample changed while its request was up");

  // The spacing has no acknowledge. The lane takes it at most four lane cycles after the toggle (one
  // to resolve, two synchronizer stages, the load), 4.82 ns at 830.08 MHz - 100 ppm, which is less
  // than eight core cycles. Neither the value nor the toggle may change in that time.
  assert property (@(posedge core_clk) disable iff (!assert_core_armed)
                   (spacing_hold == $past(spacing_hold) && spacing_toggle == $past(spacing_toggle)) ||
                   assert_toggle_history == '0 || assert_toggle_history == '1)
    else $error("lane crossing: spacing_hold or its toggle changed before the lane took the last update");

  // the core sees a lane in reset as unlocked from the second core edge after it
  assert property (@(posedge core_clk) disable iff (!assert_core_armed) $past(lane_rst_n, 2) || !locked_core)
    else $error("lane crossing: lane_locked high during the lane reset");

endmodule

// Deskew controller for the bonded ports of both lane groups.
module lcf_deskew_ctrl
  import lcf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] port_mode,         // two bits per group of four lanes
  input  logic [7:0] lane_locked,
  input  logic [7:0] deskew_marker,
  output logic [7:0] deskew_arm,
  output logic [7:0] deskew_release,
  output logic [7:0] lane_released,
  output logic [7:0] deskew_error       // pulse at the port's lowest lane
);

  // Lanes 0, 2, 4 and 6 can each lead one bonded port
  localparam int PORTS = 4;

  typedef enum logic [1:0] {
    DISARMED,
    ARMED,
    RELEASED
  } state_t;

  logic [7:0] marker;
  logic [7:0] marker_last;
  logic [7:0] marker_pulse;
  logic [7:0] locked;

  state_t     state [PORTS];
  state_t     state_next [PORTS];
  logic [7:0] member [PORTS];           // lanes of the port, zero when unused
  logic [7:0] mask [PORTS];
  logic       collecting [PORTS];
  logic       collecting_next [PORTS];
  logic [7:0] seen [PORTS];
  logic [7:0] seen_next [PORTS];
  logic [6:0] age [PORTS];
  logic [6:0] age_next [PORTS];
  logic [7:0] held [PORTS];
  logic [7:0] held_next [PORTS];
  logic       release_port [PORTS];
  logic       error_port [PORTS];

  // INPUT REGISTERS
  // The release below is decided from these flops directly, which keeps the hold-to-release
  // latency at DESKEW_RELEASE_LATENCY together with the partition's input flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= '0;
      marker_last <= '0;
      locked <= '0;
    end else begin
      marker <= deskew_marker;
      marker_last <= marker;
      locked <= lane_locked;
    end
  end

  assign marker_pulse = marker & ~marker_last;

  // PORT SLOTS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int GROUP = p / 2;
    localparam bit UPPER = (p % 2) == 1;

    logic [1:0] mode;
    logic [3:0] lanes;
    logic       all_locked;
    logic       holding;
    logic [7:0] pulses;
    logic [7:0] gathered;
    logic [6:0] window;

    assign mode = port_mode[2*GROUP +: 2];

    // Mode 1 is two x2 ports, mode 2 one x4 port, others four x1 lanes
    always_comb begin
      lanes = 4'h0;
      if (!UPPER && mode == 2'd2) begin
        lanes = 4'hF;
      end else if (!UPPER && mode == 2'd1) begin
        lanes = 4'h3;
      end else if (UPPER && mode == 2'd1) begin
        lanes = 4'hC;
      end
    end

    assign mask[p] = 8'(lanes) << (4 * GROUP);
    assign all_locked = &(locked | ~member[p]);
    assign holding = &(marker | ~member[p]);
    assign pulses = marker_pulse & member[p];
    assign gathered = (collecting[p] ? seen[p] : 8'h00) | pulses;
    assign window = (state[p] == RELEASED) ? 7'(DESKEW_CHECK_WINDOW) : 7'(DESKEW_ARM_WINDOW);

    always_comb begin
      state_next[p] = state[p];
      collecting_next[p] = collecting[p];
      seen_next[p] = seen[p];
      age_next[p] = age[p];
      held_next[p] = 8'h00;
      release_port[p] = 1'b0;
      error_port[p] = 1'b0;

      if (mask[p] != member[p] || member[p] == 8'h00 || !all_locked) begin
        state_next[p] = DISARMED;
        collecting_next[p] = 1'b0;
      end else begin
        case (state[p])
          // Arm once every lane has passed the same marker
          DISARMED, RELEASED: begin
            if (gathered == member[p]) begin
              collecting_next[p] = 1'b0;
              if (state[p] == DISARMED) begin
                state_next[p] = ARMED;
              end
            end else if (collecting[p] && age[p] == window) begin
              collecting_next[p] = 1'b0;
              if (state[p] == RELEASED) begin
                error_port[p] = 1'b1;
                state_next[p] = DISARMED;
              end
            end else if (|gathered) begin
              collecting_next[p] = 1'b1;
              seen_next[p] = gathered;
              age_next[p] = collecting[p] ? age[p] + 7'd1 : 7'd1;
            end
          end

          // Release when every lane holds, disarm when one gives up
          ARMED: begin
            held_next[p] = held[p] | (marker & member[p]);
            if (holding) begin
              release_port[p] = 1'b1;
              state_next[p] = RELEASED;
            end else if (|(held[p] & ~marker & member[p])) begin
              state_next[p] = DISARMED;
            end
          end

          default: begin
            state_next[p] = DISARMED;
          end
        endcase
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[p] <= DISARMED;
        member[p] <= '0;
        collecting[p] <= 1'b0;
        seen[p] <= '0;
        age[p] <= '0;
        held[p] <= '0;
      end else begin
        state[p] <= state_next[p];
        member[p] <= mask[p];
        collecting[p] <= collecting_next[p];
        seen[p] <= seen_next[p];
        age[p] <= age_next[p];
        held[p] <= held_next[p];
      end
    end
  end

  // OUTPUT FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew_arm <= '0;
      deskew_release <= '0;
      deskew_error <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        deskew_arm[lane] <= 1'b0;
        deskew_release[lane] <= 1'b0;
        deskew_error[lane] <= 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (mask[p][lane] && state_next[p] != DISARMED) begin
            deskew_arm[lane] <= 1'b1;
          end
          if (member[p][lane] && release_port[p]) begin
            deskew_release[lane] <= 1'b1;
          end
          if (lane == 2 * p && error_port[p]) begin
            deskew_error[lane] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    lane_released = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (state[p] == RELEASED) begin
        lane_released = lane_released | member[p];
      end
    end
  end

endmodule

// Deskew control on the read side of the elastic buffer.
module lcf_deskew
  import lcf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       deskew_arm,
  input  logic       deskew_release,
  input  logic [5:0] occupancy,           // read side
  input  logic       near_full,           // write side at the timeout occupancy
  input  logic       head_load,           // an entry moves to the head this cycle
  input  logic       head_load_marker,    // and it starts a marker codeword
  input  logic       head_marker,         // the entry at the head starts a marker codeword
  input  logic       consume,             // the head entry leaves this cycle
  output logic       read_enable,
  output logic       hold_next,
  output logic       deskew_marker,
  output logic       deskew_timeout,
  output logic       holding,
  output logic       threshold_set
);

  typedef enum logic [1:0] {
    FREE,
    HOLD,
    RELEASED,
    TIMED_OUT
  } deskew_state_t;

  deskew_state_t state;
  deskew_state_t state_next;
  logic [5:0]    threshold;
  logic [5:0]    occupancy_history [DESKEW_RELEASE_LATENCY];
  logic          held_at_head;            // the head is the marker that was held

  // STATE
  always_comb begin
    state_next = state;
    if (!deskew_arm) begin
      state_next = FREE;
    end else begin
      case (state)
        FREE:     if (head_load && head_load_marker) state_next = HOLD;
        HOLD:     if (deskew_release) state_next = RELEASED;
                  else if (near_full) state_next = TIMED_OUT;
        default:  state_next = state;
      endcase
    end
  end

  assign hold_next = state_next == HOLD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FREE;
      threshold <= '0;
      held_at_head <= 1'b0;
      deskew_marker <= 1'b0;
      deskew_timeout <= 1'b0;
      holding <= 1'b0;
      threshold_set <= 1'b0;
    end else begin
      state <= state_next;
      if (state == HOLD && state_next == RELEASED) begin
        threshold <= occupancy_history[DESKEW_RELEASE_LATENCY-1];
      end else if (state_next == FREE) begin
        threshold <= '0;
      end
      if (state_next == HOLD) begin
        held_at_head <= 1'b1;
      end else if (consume) begin
        held_at_head <= 1'b0;
      end
      deskew_marker <= (state_next == HOLD) | (consume & head_marker & ~held_at_head);
      deskew_timeout <= (state == HOLD) & (state_next == TIMED_OUT);
      holding <= state_next == HOLD;
      threshold_set <= state_next == RELEASED;
    end
  end

  // OCCUPANCY HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DESKEW_RELEASE_LATENCY; stage++) begin
        occupancy_history[stage] <= '0;
      end
    end else begin
      occupancy_history[0] <= occupancy;
      for (int stage = 1; stage < DESKEW_RELEASE_LATENCY; stage++) begin
        occupancy_history[stage] <= occupancy_history[stage-1];
      end
    end
  end

  // READ PERMISSION
  always_comb begin
    case (state)
      HOLD:     read_enable = 1'b0;
      RELEASED: read_enable = occupancy > threshold;
      default:  read_enable = 1'b1;
    endcase
  end

endmodule

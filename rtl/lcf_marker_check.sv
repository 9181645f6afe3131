// Check of the marker codewords of a locked lane against the locked FEC lane order.
module lcf_marker_check
  import lcf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  entry_valid,
  input  logic [ENTRY_BITS-1:0] entry,
  input  logic [7:0]            perm,   // FEC lane of stream slots 0 to 3
  output logic                  check_pass,
  output logic                  check_miss
);

  localparam int MARKER_BITS = MARKER_SYMBOLS * SYMBOL_BITS;

  // EXPECTED SYMBOLS
  logic [MARKER_BITS-1:0] expected;

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      for (int slot = 0; slot < FEC_LANES; slot++) begin
        expected[40 * group + 10 * slot +: 10] = MARKER_PATTERN[perm[2 * slot +: 2]][10 * group +: 10];
      end
    end
  end

  // MARKER FIELD
  // A marker that starts at bit 64 runs into the next entry, so its check waits one word
  logic                   marker_low;
  logic                   marker_high;
  logic                   high_pending;
  logic [63:0]            upper_half;
  logic [MARKER_BITS-1:0] marker;

  assign marker_low = entry_valid & entry[ENTRY_SOP] & entry[ENTRY_MARKER] & ~entry[ENTRY_SOP_HALF];
  assign marker_high = entry_valid & entry[ENTRY_SOP] & entry[ENTRY_MARKER] & entry[ENTRY_SOP_HALF];
  assign marker = marker_low ? entry[MARKER_BITS-1:0] : {entry[55:0], upper_half};

  always_ff @(posedge clk) begin
    upper_half <= entry[127:64];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= enable & marker_high;
    end
  end

  // SYMBOL MISMATCHES
  logic [MARKER_SYMBOLS-1:0] wrong_next;
  logic [MARKER_SYMBOLS-1:0] wrong;
  logic                      wrong_valid;

  always_comb begin
    for (int symbol = 0; symbol < MARKER_SYMBOLS; symbol++) begin
      wrong_next[symbol] = marker[10 * symbol +: 10] != expected[10 * symbol +: 10];
    end
  end

  always_ff @(posedge clk) begin
    wrong <= wrong_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrong_valid <= 1'b0;
    end else begin
      wrong_valid <= enable & (marker_low | high_pending);
    end
  end

  // VERDICT
  logic [3:0] wrong_count;

  always_comb begin
    wrong_count = '0;
    for (int symbol = 0; symbol < MARKER_SYMBOLS; symbol++) begin
      wrong_count = wrong_count + 4'(wrong[symbol]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pass <= 1'b0;
      check_miss <= 1'b0;
    end else begin
      check_pass <= enable & wrong_valid & (wrong_count <= 4'(MARKER_MISS_TOLERANCE));
      check_miss <= enable & wrong_valid & (wrong_count > 4'(MARKER_MISS_TOLERANCE));
    end
  end

endmodule

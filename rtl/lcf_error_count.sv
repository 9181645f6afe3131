// Error accounting of decoded codewords: saturating counters cleared by register writes.
module lcf_error_count
  import lcf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // DECODER VERDICT
  input  logic              dec_valid,
  input  logic              dec_last,
  input  logic [33:0]       dec_tag,
  input  logic [4:0]        dec_corrected,
  input  logic              dec_uncorrectable,
  input  logic [15:0]       dec_fec_lane_corrected,

  // COUNTERS
  // Order of the register map from corrected_fec_lane_0 on: four FEC lanes, codewords,
  // uncorrectable, incomplete and the 17 histogram bins.
  input  logic [23:0]       clear,
  output logic [23:0][31:0] counts
);

  localparam int TAG_INCOMPLETE = 33;
  localparam int CODEWORDS = 4;
  localparam int UNCORRECTABLE = 5;
  localparam int INCOMPLETE = 6;
  localparam int HISTOGRAM = 7;
  localparam int BINS = CORRECTABLE + 2;

  // VERDICT REGISTER
  logic        verdict_valid;
  logic        verdict_incomplete;
  logic        verdict_uncorrectable;
  logic [4:0]  verdict_corrected;
  logic [15:0] verdict_fec_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= dec_valid && dec_last;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid && dec_last) begin
      verdict_incomplete <= dec_tag[TAG_INCOMPLETE];
      verdict_uncorrectable <= dec_uncorrectable;
      verdict_corrected <= dec_corrected;
      verdict_fec_lanes <= dec_fec_lane_corrected;
    end
  end

  // INCREMENTS
  // An incomplete codeword counts only as incomplete. An uncorrectable one adds nothing to the
  // FEC lanes.
  logic             complete;
  logic             correctable;
  logic [23:0][3:0] increment;

  assign complete = verdict_valid && !verdict_incomplete;
  assign correctable = complete && !verdict_uncorrectable;

  always_comb begin
    for (int lane = 0; lane < FEC_LANES; lane++) begin
      increment[lane] = correctable ? verdict_fec_lanes[4 * lane +: 4] : 4'd0;
    end
    increment[CODEWORDS] = 4'(complete);
    increment[UNCORRECTABLE] = 4'(complete && verdict_uncorrectable);
    increment[INCOMPLETE] = 4'(verdict_valid && verdict_incomplete);
    for (int bin = 0; bin < BINS - 1; bin++) begin
      increment[HISTOGRAM + bin] = 4'(correctable && verdict_corrected == 5'(bin));
    end
    increment[HISTOGRAM + BINS - 1] = 4'(complete && verdict_uncorrectable);
  end

  // SATURATING COUNTERS
  // A write clears the counter, and an increment of the same cycle counts after the clear.
  for (genvar index = 0; index < 24; index++) begin : g_counter
    logic [31:0] base;
    logic [32:0] sum;

    assign base = clear[index] ? 32'b0 : counts[index];
    assign sum = {1'b0, base} + {29'b0, increment[index]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counts[index] <= '0;
      end else begin
        counts[index] <= sum[32] ? '1 : sum[31:0];
      end
    end
  end

endmodule

// Marker search over SEARCH_OFFSETS candidate bit offsets a lane word.
module lcf_marker_search
  import lcf_pkg::*;
#(
  parameter int SEARCH_OFFSETS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [255:0] window,          // previous word in bits 127:0
  input  logic [18:0]  period_halves,
  output logic         hit,
  output logic [6:0]   hit_offset,
  output logic [7:0]   hit_perm
);

  // Half of the offsets test each half word, at the same bit positions inside it. Markers keep
  // their position inside a half word at every spacing, so no 64-bit shift is needed.
  localparam int HALF = SEARCH_OFFSETS / 2;
  localparam int BLOCKS = (64 + HALF - 1) / HALF;
  localparam int BLOCK_BITS = (BLOCKS > 1) ? $clog2(BLOCKS) : 1;
  localparam int MARKER_BITS = MARKER_SYMBOLS * SYMBOL_BITS;
  localparam int FIELD_BITS = HALF + MARKER_BITS - 1;
  localparam int TREE_LEVELS = $clog2(SEARCH_OFFSETS);
  localparam int TREE_LEAVES = 1 << TREE_LEVELS;

  // The last block is pulled back so that it ends at bit 63
  function automatic int block_start(int block);
    return (block * HALF > 64 - HALF) ? 64 - HALF : block * HALF;
  endfunction

  function automatic logic [BLOCK_BITS-1:0] next_block(logic [BLOCK_BITS-1:0] block);
    return (int'(block) == BLOCKS - 1) ? '0 : block + 1'b1;
  endfunction

  // SEARCH PERIOD
  // remaining counts the half words of the period from the lower half of the previous word on
  logic [18:0]           remaining;
  logic [BLOCK_BITS-1:0] block_low;
  logic [BLOCK_BITS-1:0] block_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      block_low <= '0;
      block_high <= '0;
    end else if (!enable) begin
      remaining <= period_halves;
      block_low <= '0;
      block_high <= '0;
    end else if (remaining > 19'd2) begin
      remaining <= remaining - 19'd2;
      block_high <= (remaining == 19'd3) ? next_block(block_low) : block_low;
    end else if (remaining == 19'd1) begin
      remaining <= period_halves - 19'd1;
      block_low <= block_high;
    end else begin
      remaining <= period_halves;
      block_low <= next_block(block_low);
      block_high <= next_block(block_low);
    end
  end

  // WINDOW SELECT
  logic [FIELD_BITS-1:0] field_low_next;
  logic [FIELD_BITS-1:0] field_high_next;

  always_comb begin
    field_low_next = window[FIELD_BITS-1:0];
    field_high_next = window[64 +: FIELD_BITS];
    for (int block = 1; block < BLOCKS; block++) begin
      if (int'(block_low) == block) begin
        field_low_next = window[block_start(block) +: FIELD_BITS];
      end
      if (int'(block_high) == block) begin
        field_high_next = window[64 + block_start(block) +: FIELD_BITS];
      end
    end
  end

  logic [FIELD_BITS-1:0] field_low;
  logic [FIELD_BITS-1:0] field_high;
  logic                  select_valid;
  logic [BLOCK_BITS-1:0] select_block_low;
  logic [BLOCK_BITS-1:0] select_block_high;

  always_ff @(posedge clk) begin
    field_low <= field_low_next;
    field_high <= field_high_next;
    select_block_low <= block_low;
    select_block_high <= block_high;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= enable;
    end
  end

  // SLOT PATTERN MATCHES
  // match[i][k][f]: stream slot k of candidate i carries the pattern of FEC lane f
  logic [SEARCH_OFFSETS-1:0][3:0][3:0] match_next;
  logic [SEARCH_OFFSETS-1:0][3:0][3:0] match;
  logic                                match_valid;
  logic [BLOCK_BITS-1:0]               match_block_low;
  logic [BLOCK_BITS-1:0]               match_block_high;

  always_comb begin
    for (int i = 0; i < SEARCH_OFFSETS; i++) begin
      logic [MARKER_BITS-1:0] marker;
      marker = (i < HALF) ? field_low[i +: MARKER_BITS] : field_high[i - HALF +: MARKER_BITS];
      for (int slot = 0; slot < FEC_LANES; slot++) begin
        for (int lane = 0; lane < FEC_LANES; lane++) begin
          match_next[i][slot][lane] = {marker[80 + 10 * slot +: 10],
                                       marker[40 + 10 * slot +: 10],
                                       marker[10 * slot +: 10]} == MARKER_PATTERN[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    match <= match_next;
    match_block_low <= select_block_low;
    match_block_high <= select_block_high;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= select_valid;
    end
  end

  // PERMUTATION DECISION
  // A candidate hits when its four slots cover the four patterns, each slot matching one at most
  logic [TREE_LEAVES-1:0]       tree_hit;
  logic [TREE_LEAVES-1:0][5:0]  tree_slot;
  logic [TREE_LEAVES-1:0][7:0]  tree_perm;

  always_comb begin
    for (int i = 0; i < TREE_LEAVES; i++) begin
      tree_hit[i] = 1'b0;
      tree_slot[i] = 6'(i);
      tree_perm[i] = '0;
      if (i < SEARCH_OFFSETS) begin
        tree_hit[i] = &(match[i][0] | match[i][1] | match[i][2] | match[i][3]);
        for (int slot = 0; slot < FEC_LANES; slot++) begin
          tree_perm[i][2 * slot +: 2] = {match[i][slot][3] | match[i][slot][2],
                                         match[i][slot][3] | match[i][slot][1]};
        end
      end
    end
    for (int width = TREE_LEAVES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        if (tree_hit[2 * i]) begin
          tree_slot[i] = tree_slot[2 * i];
          tree_perm[i] = tree_perm[2 * i];
        end else begin
          tree_slot[i] = tree_slot[2 * i + 1];
          tree_perm[i] = tree_perm[2 * i + 1];
        end
        tree_hit[i] = tree_hit[2 * i] | tree_hit[2 * i + 1];
      end
    end
  end

  logic [6:0] start_low;
  logic [6:0] start_high;

  always_comb begin
    start_low = '0;
    start_high = 7'd64;
    for (int block = 1; block < BLOCKS; block++) begin
      if (int'(match_block_low) == block) begin
        start_low = 7'(block_start(block));
      end
      if (int'(match_block_high) == block) begin
        start_high = 7'(64 + block_start(block));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= match_valid & tree_hit[0];
    end
  end

  always_ff @(posedge clk) begin
    if (int'(tree_slot[0]) < HALF) begin
      hit_offset <= start_low + 7'(tree_slot[0]);
    end else begin
      hit_offset <= start_high + 7'(tree_slot[0] - 6'(HALF));
    end
    hit_perm <= tree_perm[0];
  end

  // CHECKS
  always_comb begin
    assert (SEARCH_OFFSETS % 2 == 0 && SEARCH_OFFSETS >= 8 && SEARCH_OFFSETS <= 64);
  end

endmodule

// Packs decoded groups of eight symbols into 256-bit flit words.
module lcf_flit_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         group_valid,
  input  logic         group_first,
  input  logic [79:0]  group_symbols,
  output logic         word_done,
  output logic [255:0] word
);

  // Sixteen groups fill exactly five words, so the group's place in that span of 1,280 bits
  // fixes where its bits land and whether it completes a word.
  localparam int SPAN_GROUPS = 16;
  localparam int GROUP_BITS = 80;
  localparam int TRACE_WORD_BITS = 256;

  logic [3:0]   position;
  logic [3:0]   place;
  logic [255:0] partial;
  logic [335:0] window;
  logic         completes;

  assign place = group_first ? 4'd0 : position;

  // PLACE THE GROUP
  always_comb begin
    window = {80'b0, partial};
    completes = 1'b0;
    for (int k = 0; k < SPAN_GROUPS; k++) begin
      if (place == 4'(k)) begin
        for (int b = 0; b < GROUP_BITS; b++) begin
          window[(GROUP_BITS * k) % TRACE_WORD_BITS + b] = group_symbols[b];
        end
        completes = (GROUP_BITS * k) % TRACE_WORD_BITS + GROUP_BITS >= TRACE_WORD_BITS;
      end
    end
  end

  assign word_done = group_valid && completes;
  assign word = window[255:0];

  // HOLD THE PARTIAL WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (group_valid) begin
      position <= place + 4'd1;
    end
  end

  // After a word completes only the spilled bits matter. The stale bits above them are
  // overwritten before the next word completes.
  always_ff @(posedge clk) begin
    if (group_valid && completes) begin
      partial <= {window[255:80], window[335:256]};
    end else if (group_valid) begin
      partial <= window[255:0];
    end
  end

endmodule

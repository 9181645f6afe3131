// Read engine of four bank pairs: two reads of one pair make one egress beat.
module lcf_reader #(
  parameter int SLOTS = 3               // egress slots of this engine
) (
  input  logic              clk,
  input  logic              rst_n,

  // BANK PAIRS
  input  logic [3:0]        write_next,
  input  logic [3:0]        has_words,
  output logic [3:0]        read_grant,
  input  logic [3:0]        read_valid,
  input  logic [3:0][1:0]   read_count,
  input  logic [3:0][511:0] read_data,

  // EGRESS
  input  logic              slot_free,
  output logic              capture_valid,
  output logic              capture_first,   // first read of a beat
  output logic [1:0]        capture_pair,
  output logic [1:0]        capture_count,
  output logic [511:0]      capture_data
);

  localparam int CREDIT_BITS = $clog2(SLOTS + 1);

  logic                   beat_open;    // first read granted, second still to come
  logic [1:0]             beat_pair;
  logic [1:0]             last_pair;
  logic [CREDIT_BITS-1:0] credits;      // free egress slots
  logic                   grant_first;
  logic [1:0]             grant_pair;
  logic                   read_first;
  logic [1:0]             read_pair;

  logic                   second;
  logic                   start;
  logic [3:0]             eligible;
  logic [1:0]             pick;

  // GRANTS
  // A pair is never granted in a cycle when it writes, and not in the cycle after a grant,
  // whose read has yet to show in has_words.
  assign second = beat_open && !write_next[beat_pair];
  assign eligible = has_words & ~write_next & ~read_grant;
  assign start = !beat_open && credits != '0 && eligible != '0;

  // Round robin from the pair after the last beat's
  always_comb begin
    pick = last_pair;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_pair + 2'(step))]) begin
        pick = 2'(last_pair + 2'(step));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_grant <= '0;
      beat_open <= 1'b0;
      beat_pair <= '0;
      last_pair <= 2'd3;
      credits <= CREDIT_BITS'(SLOTS);
      grant_first <= 1'b0;
      grant_pair <= '0;
    end else begin
      read_grant <= '0;
      if (second) begin
        read_grant[beat_pair] <= 1'b1;
        beat_open <= 1'b0;
      end else if (start) begin
        read_grant[pick] <= 1'b1;
        beat_open <= 1'b1;
        beat_pair <= pick;
        last_pair <= pick;
      end
      grant_first <= start;
      grant_pair <= second ? beat_pair : pick;
      credits <= credits - CREDIT_BITS'(start) + CREDIT_BITS'(slot_free);
    end
  end

  // CAPTURE
  // Read data comes from the pairs zero unless read, so the engine's bus is an OR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_pair <= '0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_pair <= '0;
      capture_count <= '0;
    end else begin
      read_first <= grant_first;
      read_pair <= grant_pair;
      capture_valid <= |read_valid;
      capture_first <= read_first;
      capture_pair <= read_pair;
      capture_count <= read_count[0] | read_count[1] | read_count[2] | read_count[3];
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= read_data[0] | read_data[1] | read_data[2] | read_data[3];
  end

  // ASSERTIONS
  logic checking;                       // out of reset, for the assertions only

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert ((read_valid & (read_valid - 4'd1)) == '0);
      assert (!(read_first && |read_valid && read_count == '0));
    end
  end

endmodule

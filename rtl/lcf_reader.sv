// Read engine of four bank pairs: two reads of one pair make one egress beat.
module lcf_reader #(
  parameter int SLOTS = 4               // beats between grant and egress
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
  output logic              beat_ready,      // the oldest slot holds a whole beat
  output logic [1023:0]     beat_data,
  output logic [2:0]        beat_words,
  output logic [1:0]        beat_pair,
  input  logic              beat_take
);

  localparam int CREDIT_BITS = $clog2(SLOTS + 1);
  localparam int INDEX_BITS = $clog2(SLOTS);

  logic                   beat_open;    // first read granted, second still to come
  logic [3:0]             granted;      // the engine's own copy of read_grant
  logic [1:0]             beat_pair_granted;
  logic [1:0]             last_pair;
  logic [CREDIT_BITS-1:0] credits;      // free slots
  logic                   grant_first;
  logic                   grant_any;
  logic                   read_any;
  logic                   arrive_any;
  logic [1:0]             grant_pair;
  logic                   read_first;
  logic [1:0]             read_pair;
  logic                   arrive_first;
  logic [1:0]             arrive_pair;
  logic                   land_first;
  logic [1:0]             land_pair;
  logic                   land;
  logic [1:0]             land_count;
  logic [511:0]           land_data;
  logic [1:0]             first_words;  // words of the first read of the beat being filled

  logic [SLOTS-1:0][1023:0]  slot_data;
  logic [SLOTS-1:0][2:0]     slot_words;
  logic [SLOTS-1:0][1:0]     slot_pair;
  logic [SLOTS-1:0]          slot_full;
  logic [INDEX_BITS-1:0]     head;
  logic [INDEX_BITS-1:0]     tail;
  logic [7:0][SLOTS-1:0]     head_select;  // one-hot head, one copy for each 128-bit group

  logic                   second;
  logic                   start;
  logic [3:0]             eligible;
  logic [1:0]             pick;
  logic                   arrive;
  logic [1:0]             arrive_count;
  logic [511:0]           arrive_data;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(SLOTS - 1)) ? '0 : index + 1'b1;
  endfunction

  // GRANTS
  // A pair is never granted in a cycle when it writes, and not in the cycle after a grant,
  // whose read has yet to show in has_words. The grant registers are placed toward their pairs,
  // so the arbiter reads its own copy.
  assign second = beat_open && !write_next[beat_pair_granted];
  assign eligible = has_words & ~write_next & ~granted;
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
      granted <= '0;
      beat_open <= 1'b0;
      beat_pair_granted <= '0;
      last_pair <= 2'd3;
      credits <= CREDIT_BITS'(SLOTS);
      grant_first <= 1'b0;
      grant_any <= 1'b0;
      grant_pair <= '0;
    end else begin
      read_grant <= '0;
      granted <= '0;
      if (second) begin
        read_grant[beat_pair_granted] <= 1'b1;
        granted[beat_pair_granted] <= 1'b1;
        beat_open <= 1'b0;
      end else if (start) begin
        read_grant[pick] <= 1'b1;
        granted[pick] <= 1'b1;
        beat_open <= 1'b1;
        beat_pair_granted <= pick;
        last_pair <= pick;
      end
      grant_first <= start;
      grant_any <= start || second;
      grant_pair <= second ? beat_pair_granted : pick;
      credits <= credits - CREDIT_BITS'(start) + CREDIT_BITS'(beat_take);
    end
  end

  // READ PIPELINE
  // Grant, bank read, then the pair's own read register. Read data comes from the pairs zero
  // unless read, so the engine's bus is an OR. A granted pair always reads, so the arrival is
  // taken from the engine's own pipeline: the pairs' read_valid crosses the bank row and would
  // otherwise drive the load enables of every slot register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_pair <= '0;
      read_any <= 1'b0;
      arrive_first <= 1'b0;
      arrive_pair <= '0;
      arrive_any <= 1'b0;
      land_first <= 1'b0;
      land_pair <= '0;
      land <= 1'b0;
      land_count <= '0;
    end else begin
      read_first <= grant_first;
      read_pair <= grant_pair;
      read_any <= grant_any;
      arrive_first <= read_first;
      arrive_pair <= read_pair;
      arrive_any <= read_any;
      land_first <= arrive_first;
      land_pair <= arrive_pair;
      land <= arrive;
      land_count <= arrive_count;
    end
  end

  assign arrive = arrive_any;
  assign arrive_count = read_count[0] | read_count[1] | read_count[2] | read_count[3];
  assign arrive_data = read_data[0] | read_data[1] | read_data[2] | read_data[3];

  // ARRIVAL REGISTER
  // The four pairs span 330 um of the bank row, so their read data is registered once at the
  // engine before it is steered into a slot.
  always_ff @(posedge clk) begin
    land_data <= arrive_data;
  end

  // BEAT ASSEMBLY
  // The second read lands right after the words of the first, which brings one or two
  always_ff @(posedge clk) begin
    if (land && land_first) begin
      slot_data[tail][511:0] <= land_data;
      slot_pair[tail] <= land_pair;
      first_words <= land_count;
    end else if (land && first_words == 2'd2) begin
      slot_data[tail][1023:512] <= land_data;
      slot_words[tail] <= 3'd2 + 3'(land_count);
    end else if (land) begin
      slot_data[tail][767:256] <= land_data;
      slot_words[tail] <= 3'(first_words) + 3'(land_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      head <= '0;
      tail <= '0;
      head_select <= {8{SLOTS'(1)}};
    end else begin
      if (land && !land_first) begin
        slot_full[tail] <= 1'b1;
        tail <= advance(tail);
      end
      if (beat_take) begin
        slot_full[head] <= 1'b0;
        head <= advance(head);
        for (int group = 0; group < 8; group++) begin
          head_select[group] <= {head_select[group][SLOTS-2:0], head_select[group][SLOTS-1]};
        end
      end
    end
  end

  assign beat_ready = slot_full[head];
  // The 1,024-bit beat is selected by one-hot copies of the head, so no decoder and no wide
  // buffer tree stand between the head and the egress registers.
  always_comb begin
    beat_data = '0;
    for (int group = 0; group < 8; group++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        beat_data[128*group +: 128] = beat_data[128*group +: 128]
                                    | (slot_data[slot][128*group +: 128] & {128{head_select[group][slot]}});
      end
    end
  end

  assign beat_words = slot_words[head];
  assign beat_pair = slot_pair[head];

  // ASSERTIONS
  // The assertions start on the first clock edge after a reset has been seen, since the registers
  // hold any value until then. For simulation only; neither register drives logic, and synthesis
  // removes both.
  bit assert_reset_seen = 1'b0;
  bit checking = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assert_reset_seen <= 1'b1;
      checking <= 1'b0;
    end else begin
      checking <= assert_reset_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert ((read_valid & (read_valid - 4'd1)) == '0);
      assert (arrive_any == (read_valid != '0));
      assert (granted == read_grant);
      for (int group = 0; group < 8; group++) begin
        assert (head_select[group] == SLOTS'(1) << head);
      end
      assert (!(arrive_first && arrive && arrive_count == '0));
      assert (!arrive_first || arrive);
      assert (!(land && land_first && slot_full[tail]));
      assert (!(beat_take && !beat_ready));
    end
  end

endmodule

// Gearbox from elastic-buffer entries to codeword-aligned groups of eight symbols in FEC lane order.
module lcf_gearbox
  import lcf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_reset_seen,
  input  logic         rd_valid,
  input  logic [137:0] rd_entry,
  output logic         rd_ready,
  output logic         grp_valid,
  output logic         grp_first,
  output logic         grp_last,
  output logic [79:0]  grp_symbols,
  output logic [33:0]  grp_tag
);

  // Sizes in units of 16 bits, the common step of entries, half entries and groups.
  localparam int UNIT = 16;
  localparam int GROUP_UNITS = 5;
  localparam int ENTRY_UNITS = 8;
  localparam int HALF_UNITS = 4;
  localparam int BUFFER_UNITS = GROUP_UNITS + ENTRY_UNITS;
  localparam int BUFFER_BITS = UNIT * BUFFER_UNITS;
  localparam int APPEND_LIMIT = BUFFER_UNITS - ENTRY_UNITS;
  localparam int CODEWORD_HALVES = 85;             // 64-bit halves of a codeword
  localparam int LAST_GROUP = GROUPS_PER_CODEWORD - 1;

  // INPUT QUEUE
  // Two entries, so that rd_ready can come from a flop and a held entry never blocks one in flight.
  logic [137:0] slot [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;
  logic         head_valid;
  logic [137:0] head;

  assign push = rd_valid && rd_ready && !lane_reset_seen;
  assign head_valid = count != 2'd0;
  assign head = slot[read_pointer];
  assign count_next = lane_reset_seen ? 2'd0 : count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      rd_ready <= 1'b0;
    end else begin
      count <= count_next;
      rd_ready <= !lane_reset_seen && count_next != 2'd2;
      if (lane_reset_seen) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        write_pointer <= write_pointer ^ push;
        read_pointer <= read_pointer ^ pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      slot[write_pointer] <= rd_entry;
  end

  // The assertions start on the first clock edge after a reset has been seen. Until then the
  // registers hold any value: in the top's gate-level runs the partition's reset comes from the
  // top's synchronizers, which start from random values too, so the reset pin alone gates nothing.
  // For simulation only; neither register drives logic, and synthesis removes both.
  bit assert_reset_seen = 1'b0;
  bit assert_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assert_reset_seen <= 1'b1;
      assert_armed <= 1'b0;
    end else begin
      assert_armed <= assert_reset_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (assert_armed)
      assert (!(push && count == 2'd2));
  end

  // CODEWORD FRAMING
  // owed counts the 64-bit halves still due to the codeword being filled. An entry that breaks the
  // expected framing stays at the head while the codeword is padded with zeros, and is taken after.
  logic [6:0]  owed;
  logic        padding;
  logic [3:0]  fill;
  logic [3:0]  fill_after_group;
  logic        emit;
  logic        room;
  logic        head_sop;
  logic        head_half;
  logic        head_relock;
  logic        broken;
  logic        start;
  logic        append;
  logic        append_half;
  logic        take_upper;
  logic [127:0] append_data;

  assign head_sop = head[ENTRY_SOP];
  assign head_half = head[ENTRY_SOP_HALF];
  assign head_relock = head[ENTRY_RELOCK];

  assign emit = fill >= 4'(GROUP_UNITS);
  assign fill_after_group = emit ? fill - 4'(GROUP_UNITS) : fill;
  assign room = fill_after_group <= 4'(APPEND_LIMIT);

  always_comb begin
    broken = 1'b0;
    start = 1'b0;
    pop = 1'b0;
    append = 1'b0;
    append_half = 1'b0;
    take_upper = 1'b0;
    if (padding) begin
      append = room;
      append_half = owed == 7'd1;
    end else if (lane_reset_seen) begin
      broken = owed != '0;
    end else if (head_valid && room) begin
      if (owed >= 7'd2) begin
        broken = head_sop || head_relock;
        pop = !broken;
        append = !broken;
      end else if (owed == 7'd1) begin
        broken = head_relock || (head_sop && !head_half);
        pop = !broken;
        append = !broken;
        append_half = !head_sop;
        start = head_sop && !broken;
      end else begin
        pop = 1'b1;
        append = head_sop;
        append_half = head_half;
        take_upper = head_half;
        start = head_sop;
      end
    end
  end

  assign append_data = padding ? '0 : take_upper ? {64'd0, head[127:64]} : head[127:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
      padding <= 1'b0;
    end else begin
      if (broken)
        padding <= 1'b1;
      else if (padding && append && owed <= 7'd2)
        padding <= 1'b0;

      if (start)
        owed <= 7'(CODEWORD_HALVES) - (owed == 7'd1 || head_half ? 7'd1 : 7'd2);
      else if (append)
        owed <= owed - (append_half ? 7'd1 : 7'd2);
    end
  end

  // BIT BUFFER
  logic [BUFFER_BITS-1:0] buffer;
  logic [BUFFER_BITS-1:0] buffer_shifted;
  logic [BUFFER_BITS-1:0] buffer_next;

  assign buffer_shifted = emit ? buffer >> (UNIT * GROUP_UNITS) : buffer;

  always_comb begin
    buffer_next = buffer_shifted;
    if (append) begin
      for (int position = 0; position <= APPEND_LIMIT; position++) begin
        if (fill_after_group == 4'(position)) begin
          buffer_next = (buffer_shifted & ~({BUFFER_BITS{1'b1}} << (UNIT * position))) |
                        (BUFFER_BITS'(append_data) << (UNIT * position));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill <= '0;
    else
      fill <= fill_after_group + (!append ? 4'd0 : append_half ? 4'(HALF_UNITS) : 4'(ENTRY_UNITS));
  end

  always_ff @(posedge clk) begin
    buffer <= buffer_next;
  end

  // CODEWORD TAGS
  // Input side for the codeword being filled, output side for the one leaving. At most two codewords
  // are in the buffer, so one parity bit tells whether both sides are on the same codeword.
  logic [31:0] next_sequence;
  logic [31:0] in_sequence;
  logic        in_marker;
  logic [5:0]  in_perm;
  logic        in_incomplete;
  logic        in_parity;
  logic [31:0] out_sequence;
  logic        out_marker;
  logic [5:0]  out_perm;
  logic        out_incomplete;
  logic        out_parity;
  logic [6:0]  out_group;
  logic        out_first;
  logic        incomplete_next;
  logic [5:0]  perm_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sequence <= '0;
      in_incomplete <= 1'b0;
      in_parity <= 1'b0;
    end else begin
      if (lane_reset_seen)
        next_sequence <= '0;
      else if (start)
        next_sequence <= next_sequence + 32'd1;
      if (start) begin
        in_incomplete <= 1'b0;
        in_parity <= !in_parity;
      end else if (broken) begin
        in_incomplete <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      in_sequence <= next_sequence;
      in_marker <= head[ENTRY_MARKER];
      in_perm <= head[ENTRY_PERM_LSB +: 6];
    end
  end

  assign out_first = out_group == '0;
  assign incomplete_next = out_first ? in_incomplete || broken
                                     : out_incomplete || (broken && in_parity == out_parity);
  assign perm_now = out_first ? in_perm : out_perm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_group <= '0;
      out_parity <= 1'b0;
      out_incomplete <= 1'b0;
    end else if (emit) begin
      out_group <= (out_group == 7'(LAST_GROUP)) ? '0 : out_group + 7'd1;
      out_incomplete <= incomplete_next;
      if (out_first)
        out_parity <= in_parity;
    end else if (!out_first) begin
      out_incomplete <= incomplete_next;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && out_first) begin
      out_sequence <= in_sequence;
      out_marker <= in_marker;
      out_perm <= in_perm;
    end
  end

  // FEC LANE ORDER
  // Stream slot k of every four symbols carries FEC lane perm[k]. perm[3] is the lane left over.
  logic [1:0]  lane_of_slot [FEC_LANES];
  logic [79:0] reordered;

  assign lane_of_slot[0] = perm_now[1:0];
  assign lane_of_slot[1] = perm_now[3:2];
  assign lane_of_slot[2] = perm_now[5:4];
  assign lane_of_slot[3] = perm_now[1:0] ^ perm_now[3:2] ^ perm_now[5:4];

  always_comb begin
    reordered = '0;
    for (int quad = 0; quad < 2; quad++)
      for (int lane = 0; lane < FEC_LANES; lane++)
        for (int slot_index = 0; slot_index < FEC_LANES; slot_index++)
          if (lane_of_slot[slot_index] == 2'(lane))
            reordered[SYMBOL_BITS * (FEC_LANES * quad + lane) +: SYMBOL_BITS] =
              buffer[SYMBOL_BITS * (FEC_LANES * quad + slot_index) +: SYMBOL_BITS];
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      grp_valid <= 1'b0;
    else
      grp_valid <= emit;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      grp_first <= out_first;
      grp_last <= out_group == 7'(LAST_GROUP);
      grp_symbols <= reordered;
      grp_tag <= {incomplete_next,
                  out_first ? in_marker : out_marker,
                  out_first ? in_sequence : out_sequence};
    end
  end

endmodule

// Forney error values on two dividers that take codewords in turn, each behind a 16-entry queue.
module lcf_forney
  import lcf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // CHIEN SEARCH
  input  logic        group_valid,
  input  logic        group_first,
  input  logic        group_last,
  input  logic [7:0]  roots,
  input  logic [79:0] omega_values,
  input  logic [79:0] odd_values,

  // DELAY BUFFER READ, TWO CYCLES AHEAD OF THE CORRECTION
  output logic        read_valid,
  output logic        read_first,

  // CORRECTION
  output logic        correction_valid,
  output logic        correction_first,
  output logic        correction_last,
  output logic [79:0] correction
);

  localparam int QUEUES = 2;
  localparam int ENTRIES = 16;
  localparam int BANKS = GROUP_SYMBOLS;

  // A root found at Chien output cycle c is in the queue at c+2 and has its value at most 20
  // cycles later. The gather stage reads values at c+22, so the roots wait 19 cycles in the hold
  // line and one in the count stage ahead of it.
  localparam int HOLD_STAGES = 19;

  // ROOT RANKS
  logic [GROUP_SYMBOLS-1:0][2:0]       rank;
  logic [3:0]                          group_roots;

  always_comb begin
    group_roots = '0;
    for (int p = 0; p < GROUP_SYMBOLS; p++) begin
      rank[p] = group_roots[2:0];
      group_roots += 4'(roots[p]);
    end
  end

  logic                                queue_select;     // queue of the codeword now ranked
  logic                                ranked_valid;
  logic                                ranked_first;
  logic                                ranked_last;
  logic                                ranked_queue;
  logic [GROUP_SYMBOLS-1:0]            ranked_roots;
  logic [GROUP_SYMBOLS-1:0][2:0]       ranked_rank;
  logic [3:0]                          ranked_count;
  logic [GROUP_SYMBOLS-1:0][9:0]       ranked_omega;
  logic [GROUP_SYMBOLS-1:0][9:0]       ranked_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_select <= 1'b1;
      ranked_valid <= 1'b0;
      ranked_first <= 1'b0;
      ranked_last <= 1'b0;
      ranked_queue <= 1'b0;
      ranked_roots <= '0;
    end else begin
      ranked_valid <= group_valid;
      ranked_first <= group_valid && group_first;
      ranked_last <= group_valid && group_last;
      ranked_roots <= group_valid ? roots : '0;
      if (group_valid) begin
        ranked_queue <= queue_select ^ group_first;
        if (group_first) begin
          queue_select <= !queue_select;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      ranked_rank <= rank;
      ranked_count <= group_roots;
      ranked_omega <= omega_values;
      ranked_odd <= odd_values;
    end
  end

  // QUEUE WRITE
  // The group's roots are packed in rank order and rotated so that rank r lands in bank
  // (base + r) mod 8. Entry e of a queue sits in bank e mod 8.
  logic [4:0]                          root_total;       // roots of the codeword so far, at most 16
  logic [4:0]                          base;
  logic [4:0]                          total;
  logic [BANKS-1:0][9:0]               packed_omega;
  logic [BANKS-1:0][9:0]               packed_odd;
  logic [BANKS-1:0][9:0]               bank_omega;
  logic [BANKS-1:0][9:0]               bank_odd;
  logic [BANKS-1:0]                    bank_write;
  logic [BANKS-1:0]                    bank_row;

  always_comb begin
    base = ranked_first ? 5'd0 : root_total;
    total = base + 5'(ranked_count);
    if (total > 5'(ENTRIES)) begin
      total = 5'(ENTRIES);
    end
    for (int slot = 0; slot < BANKS; slot++) begin
      packed_omega[slot] = '0;
      packed_odd[slot] = '0;
      for (int p = slot; p < GROUP_SYMBOLS; p++) begin
        if (ranked_roots[p] && ranked_rank[p] == 3'(slot)) begin
          packed_omega[slot] |= ranked_omega[p];
          packed_odd[slot] |= ranked_odd[p];
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] offset;
      logic [4:0] entry;
      offset = 3'(b) - base[2:0];
      entry = base + 5'(offset);
      bank_omega[b] = packed_omega[offset];
      bank_odd[b] = packed_odd[offset];
      bank_write[b] = ranked_valid && 4'(offset) < ranked_count && entry < 5'(ENTRIES);
      bank_row[b] = entry[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_total <= '0;
    end else if (ranked_valid) begin
      root_total <= total;
    end
  end

  // QUEUES AND DIVIDERS
  logic [QUEUES-1:0][ENTRIES-1:0][9:0] entry_value;      // Omega, then the error value
  logic [QUEUES-1:0][4:0]              results;          // error values written

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic [ENTRIES-1:0][9:0] odd_store;
    logic [ENTRIES-1:0][9:0] value_store;
    logic                    restart;
    logic [4:0]              written;
    logic [4:0]              issued;
    logic [4:0]              finished;
    logic                    issue_valid;
    logic [3:0]              issue_index;
    logic [9:0]              issue_odd;
    logic [9:0]              issue_omega;
    logic                    result_valid;
    logic [3:0]              result_index;
    logic [9:0]              result_value;

    assign restart = ranked_valid && ranked_first && ranked_queue == q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written <= '0;
        issued <= '0;
        finished <= '0;
        issue_valid <= 1'b0;
      end else begin
        if (ranked_valid && ranked_queue == q) begin
          written <= total;
        end
        issue_valid <= !restart && issued < written;
        if (restart) begin
          issued <= '0;
        end else if (issued < written) begin
          issued <= issued + 5'd1;
        end
        if (restart) begin
          finished <= '0;
        end else if (result_valid) begin
          finished <= finished + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      issue_index <= issued[3:0];
      issue_odd <= odd_store[issued[3:0]];
      issue_omega <= value_store[issued[3:0]];
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (ranked_queue == q && bank_write[e % BANKS] && bank_row[e % BANKS] == 1'(e / BANKS)) begin
          odd_store[e] <= bank_odd[e % BANKS];
          value_store[e] <= bank_omega[e % BANKS];
        end else if (result_valid && result_index == 4'(e)) begin
          value_store[e] <= result_value;
        end
      end
    end

    lcf_gf_divider u_divider (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (issue_valid),
      .in_index  (issue_index),
      .divisor   (issue_odd),
      .dividend  (issue_omega),
      .out_valid (result_valid),
      .out_index (result_index),
      .quotient  (result_value)
    );

    assign entry_value[q] = value_store;
    assign results[q] = finished;
  end

  // HOLD LINE
  logic [HOLD_STAGES-1:0]                     hold_valid;
  logic [HOLD_STAGES-1:0]                     hold_first;
  logic [HOLD_STAGES-1:0]                     hold_last;
  logic [HOLD_STAGES-1:0][GROUP_SYMBOLS-1:0]  hold_roots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_first <= '0;
      hold_last <= '0;
    end else begin
      hold_valid <= {hold_valid[HOLD_STAGES-2:0], ranked_valid};
      hold_first <= {hold_first[HOLD_STAGES-2:0], ranked_first};
      hold_last <= {hold_last[HOLD_STAGES-2:0], ranked_last};
    end
  end

  always_ff @(posedge clk) begin
    hold_roots <= {hold_roots[HOLD_STAGES-2:0], ranked_roots};
  end

  // GATHER RANKS
  logic [GROUP_SYMBOLS-1:0][2:0]       held_rank;
  logic [3:0]                          held_count;

  always_comb begin
    held_count = '0;
    for (int p = 0; p < GROUP_SYMBOLS; p++) begin
      held_rank[p] = held_count[2:0];
      held_count += 4'(hold_roots[HOLD_STAGES-1][p]);
    end
  end

  logic                                counted_last;
  logic [GROUP_SYMBOLS-1:0]            counted_roots;
  logic [GROUP_SYMBOLS-1:0][2:0]       counted_rank;
  logic [3:0]                          counted_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      counted_last <= 1'b0;
    end else begin
      read_valid <= hold_valid[HOLD_STAGES-1];
      read_first <= hold_first[HOLD_STAGES-1];
      counted_last <= hold_last[HOLD_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid[HOLD_STAGES-1]) begin
      counted_roots <= hold_roots[HOLD_STAGES-1];
      counted_rank <= held_rank;
      counted_count <= held_count;
    end
  end

  logic                                gather_queue;
  logic [4:0]                          gather_total;
  logic [4:0]                          gather_base;
  logic [4:0]                          gather_next;

  always_comb begin
    gather_base = read_first ? 5'd0 : gather_total;
    gather_next = gather_base + 5'(counted_count);
    if (gather_next > 5'(ENTRIES)) begin
      gather_next = 5'(ENTRIES);
    end
  end

  logic                                picked_valid;
  logic                                picked_first;
  logic                                picked_last;
  logic                                picked_queue;
  logic [GROUP_SYMBOLS-1:0]            picked_slots;
  logic [GROUP_SYMBOLS-1:0][2:0]       picked_rank;
  logic [3:0]                          picked_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_queue <= 1'b1;
      gather_total <= '0;
      picked_valid <= 1'b0;
      picked_first <= 1'b0;
      picked_last <= 1'b0;
      picked_queue <= 1'b0;
      picked_slots <= '0;
    end else begin
      picked_valid <= read_valid;
      picked_first <= read_first;
      picked_last <= counted_last;
      if (read_valid) begin
        gather_total <= gather_next;
        picked_queue <= gather_queue ^ read_first;
        if (read_first) begin
          gather_queue <= !gather_queue;
        end
      end
      for (int p = 0; p < GROUP_SYMBOLS; p++) begin
        picked_slots[p] <= read_valid && counted_roots[p] && gather_base + 5'(counted_rank[p]) < 5'(ENTRIES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      picked_rank <= counted_rank;
      picked_base <= gather_base[3:0];
    end
  end

  // GATHER VALUES
  // Ranks base to base+7 cover every bank once. Each bank gives its entry of that window,
  // and the window is rotated back into rank order.
  logic [BANKS-1:0][9:0]               bank_value;
  logic [BANKS-1:0][9:0]               window;
  logic [GROUP_SYMBOLS-1:0][9:0]       correction_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] offset;
      logic [3:0] entry;
      offset = 3'(b) - picked_base[2:0];
      entry = picked_base + 4'(offset);
      bank_value[b] = entry_value[picked_queue][entry];
    end
    for (int r = 0; r < BANKS; r++) begin
      window[r] = bank_value[3'(r) + picked_base[2:0]];
    end
    for (int p = 0; p < GROUP_SYMBOLS; p++) begin
      correction_next[p] = picked_slots[p] ? window[picked_rank[p]] : 10'd0;
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      correction_first <= 1'b0;
      correction_last <= 1'b0;
    end else begin
      correction_valid <= picked_valid;
      correction_first <= picked_first;
      correction_last <= picked_last;
      // Every value must have left its divider before its symbol is corrected
      for (int p = 0; p < GROUP_SYMBOLS; p++) begin
        assert (!assert_armed || !picked_slots[p] || 5'(picked_base) + 5'(picked_rank[p]) < results[picked_queue]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (picked_valid) begin
      correction <= correction_next;
    end
  end

endmodule

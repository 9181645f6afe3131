// Eight-by-eight trace crossbar with the credit pools of the bank pairs.
module lcf_crossbar (
  input  logic              clk,
  input  logic              rst_n,

  // LANES
  input  logic [7:0]        lane_valid,
  input  logic [7:0][127:0] lane_data,
  input  logic [7:0]        lane_last,
  output logic [7:0]        lane_credit,

  // MAP
  input  logic [23:0]       trace_map,
  output logic [23:0]       trace_map_applied,
  output logic [7:0]        record_dropped,     // pulse per record of a lane that owns no pair

  // BANK PAIRS
  input  logic [7:0]        pair_rst_n,         // each pair's own release, for the second stage
  output logic [7:0]        pair_valid,
  output logic [7:0][127:0] pair_data,
  output logic [7:0]        pair_last,
  input  logic [7:0][1:0]   pair_freed          // words read out of each pair
);

  localparam logic [10:0] PAIR_WORDS = 11'd512;

  typedef enum logic [1:0] {
    MAP_IDLE,
    MAP_SETTLE,
    MAP_CHECK,
    MAP_RELOAD
  } map_state_t;

  // Input register
  logic [7:0]        in_valid;
  logic [7:0][127:0] in_data;
  logic [7:0]        in_last;

  // Lane records
  logic [7:0]        half;              // second transfer of a word
  logic [7:0]        in_record;
  logic [7:0]        pass;              // record in progress goes to its pair
  logic [7:0]        pass_now;
  logic [7:0]        word_end;
  logic [7:0]        pass_word;
  logic [7:0]        drop_word;
  logic [7:0]        idle;
  logic [7:0][7:0]   route;             // lane, pair
  logic [7:0][7:0]   mid_route;
  logic [1:0][7:0][127:0] mid_data;   // west copy for pairs 0-3, east copy for pairs 4-7
  logic [1:0][7:0]        mid_last;
  logic [7:0][1:0]   freed;              // words read out of each pair, registered on the way

  // Map and ownership
  logic [7:0][2:0]   applied;
  logic [7:0]        is_owner;
  logic [7:0]        has_owner;         // per pair

  // Credit accounting
  logic [7:0][9:0]   occupancy;         // per pair, words stored or on their way
  logic [7:0][9:0]   pool;              // per pair, words free and not granted
  logic [7:0][9:0]   pool_next;
  logic [7:0]        send;              // per pair, one credit to the owner
  logic [7:0]        pause;             // per pair, during a map change
  logic [7:0][9:0]   balance;           // per lane, credits sent less words received
  logic [7:0][9:0]   owed;              // per lane, credits of dropped words not yet returned
  logic [7:0]        pair_credit;
  logic [7:0]        return_credit;
  logic [7:0]        credit_stage;

  // Map change
  map_state_t        map_state;
  logic [2:0]        candidate;
  logic [2:0]        new_pair;
  logic [2:0]        old_pair;
  logic [7:0][2:0]   new_applied;
  logic [7:0]        new_is_owner;
  logic [7:0]        new_has_owner;
  logic              lanes_ready;
  logic              pools_ready;
  logic              ready;
  logic [9:0]        new_owner_balance;   // balances under the new map
  logic [9:0]        old_owner_balance;
  logic [9:0]        new_pair_balance;    // balances under the applied map, for the reload
  logic [9:0]        old_pair_balance;
  logic [10:0]       new_pair_claim;
  logic [10:0]       old_pair_claim;
  logic [9:0]        new_pair_reload;
  logic [9:0]        old_pair_reload;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_last <= '0;
    end else begin
      in_valid <= lane_valid;
      in_last <= lane_last;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= lane_data;
  end

  // RECORD TRACKING
  // A record goes whole to its pair or is dropped whole, as its lane's ownership stood at its
  // first transfer.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      pass_now[lane] = in_record[lane] ? pass[lane] : is_owner[lane];
      word_end[lane] = in_valid[lane] && half[lane];
      pass_word[lane] = word_end[lane] && pass_now[lane];
      drop_word[lane] = word_end[lane] && !pass_now[lane];
      idle[lane] = !in_valid[lane] && !in_record[lane];
      for (int pair = 0; pair < 8; pair++) begin
        route[lane][pair] = in_valid[lane] && pass_now[lane] && applied[lane] == 3'(pair);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= '0;
      in_record <= '0;
      pass <= '0;
      record_dropped <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        record_dropped[lane] <= in_valid[lane] && !in_record[lane] && !is_owner[lane];
        if (in_valid[lane]) begin
          half[lane] <= !half[lane];
          in_record[lane] <= !in_last[lane];
          pass[lane] <= pass_now[lane];
        end
      end
    end
  end

  // MIDDLE STAGE
  // A lane's transfer can travel the whole crossbar strip, more wire than one cycle carries, so
  // it is registered once on the way, between the lane's input register and the pairs' muxes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_route <= '0;
      mid_last <= '0;
    end else begin
      mid_route <= route;
      mid_last <= {in_last, in_last};
    end
  end

  // Each copy feeds one half of the strip, so no net runs both ways from the middle
  always_ff @(posedge clk) begin
    mid_data <= {in_data, in_data};
  end

  // SECOND STAGE
  // These flops are placed beside their pairs, so they are reset by each pair's own synchronizer
  for (genvar pair = 0; pair < 8; pair++) begin : g_second
    logic valid;
    logic last;

    always_ff @(posedge clk or negedge pair_rst_n[pair]) begin
      if (!pair_rst_n[pair]) begin
        valid <= 1'b0;
        last <= 1'b0;
      end else begin
        valid <= 1'b0;
        last <= 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          if (mid_route[lane][pair]) begin
            valid <= 1'b1;
            last <= mid_last[pair / 4][lane];
          end
        end
      end
    end

    assign pair_valid[pair] = valid;
    assign pair_last[pair] = last;
  end

  // At most one lane routes to a pair, so the data is an AND-OR of the lanes
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      automatic logic [127:0] data = '0;
      for (int lane = 0; lane < 8; lane++) begin
        data = data | (mid_data[pair / 4][lane] & {128{mid_route[lane][pair]}});
      end
      pair_data[pair] <= data;
    end
  end

  // CREDITS
  // Freed words come from pairs up to 400 um away and are registered before the pool arithmetic.
  // Occupancy and pool both take them a cycle late, so their sum with the balances stays 512.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed <= '0;
    end else begin
      freed <= pair_freed;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      pair_credit[lane] = is_owner[lane] && send[applied[lane]];
      return_credit[lane] = !pair_credit[lane] && owed[lane] != '0;
    end
    for (int pair = 0; pair < 8; pair++) begin
      pool_next[pair] = pool[pair] - 10'(send[pair]) + 10'(freed[pair]);
      pause[pair] = map_state != MAP_IDLE && (3'(pair) == new_pair || 3'(pair) == old_pair);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      pool <= {8{10'd512}};
      send <= '0;
      balance <= '0;
      owed <= '0;
      credit_stage <= '0;
      lane_credit <= '0;
    end else begin
      for (int pair = 0; pair < 8; pair++) begin
        automatic logic arrived = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          arrived = arrived || (pass_word[lane] && applied[lane] == 3'(pair));
        end
        occupancy[pair] <= occupancy[pair] + 10'(arrived) - 10'(freed[pair]);
        send[pair] <= !pause[pair] && has_owner[pair] && pool_next[pair] != '0;
        if (map_state == MAP_RELOAD && 3'(pair) == new_pair) begin
          pool[pair] <= new_pair_reload;
        end else if (map_state == MAP_RELOAD && 3'(pair) == old_pair) begin
          pool[pair] <= old_pair_reload;
        end else begin
          pool[pair] <= pool_next[pair];
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        balance[lane] <= balance[lane] + 10'(pair_credit[lane]) - 10'(pass_word[lane]);
        owed[lane] <= owed[lane] + 10'(drop_word[lane]) - 10'(return_credit[lane]);
      end
      credit_stage <= pair_credit | return_credit;
      lane_credit <= credit_stage;
    end
  end

  // MAP CHANGE
  // One lane's change at a time. The two pairs it touches stop granting, the change waits until
  // every lane whose records could interleave is between records and both pools would stay
  // non-negative, and the two pools are then computed again from the new owners.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      new_applied[lane] = (3'(lane) == candidate) ? new_pair : applied[lane];
    end
    for (int lane = 0; lane < 8; lane++) begin
      new_is_owner[lane] = 1'b1;
      for (int lower = 0; lower < lane; lower++) begin
        if (new_applied[lower] == new_applied[lane]) begin
          new_is_owner[lane] = 1'b0;
        end
      end
    end
    for (int pair = 0; pair < 8; pair++) begin
      new_has_owner[pair] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        if (new_applied[lane] == 3'(pair)) begin
          new_has_owner[pair] = 1'b1;
        end
      end
    end

    // One owner at most per pair, so each balance is an AND-OR select ahead of a single sum
    new_owner_balance = '0;
    old_owner_balance = '0;
    new_pair_balance = '0;
    old_pair_balance = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (new_is_owner[lane] && new_applied[lane] == new_pair) begin
        new_owner_balance = new_owner_balance | balance[lane];
      end
      if (new_is_owner[lane] && new_applied[lane] == old_pair) begin
        old_owner_balance = old_owner_balance | balance[lane];
      end
      if (is_owner[lane] && applied[lane] == new_pair) begin
        new_pair_balance = new_pair_balance | balance[lane];
      end
      if (is_owner[lane] && applied[lane] == old_pair) begin
        old_pair_balance = old_pair_balance | balance[lane];
      end
    end
    new_pair_claim = 11'(occupancy[new_pair]) + 11'(new_owner_balance);
    old_pair_claim = 11'(occupancy[old_pair]) + 11'(old_owner_balance);
    new_pair_reload = 10'd512 - occupancy[new_pair] - new_pair_balance + 10'(freed[new_pair]);
    old_pair_reload = 10'd512 - occupancy[old_pair] - old_pair_balance + 10'(freed[old_pair]);

    lanes_ready = idle[candidate] && &(idle | ~(is_owner & ~new_is_owner));
    pools_ready = new_pair_claim <= PAIR_WORDS && old_pair_claim <= PAIR_WORDS;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_state <= MAP_IDLE;
      candidate <= '0;
      new_pair <= '0;
      old_pair <= '0;
      ready <= 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        applied[lane] <= 3'(lane);
      end
      is_owner <= '1;
      has_owner <= '1;
    end else begin
      case (map_state)
        MAP_IDLE: begin
          for (int lane = 7; lane >= 0; lane--) begin
            if (trace_map[3*lane +: 3] != applied[lane]) begin
              candidate <= 3'(lane);
              new_pair <= trace_map[3*lane +: 3];
              old_pair <= applied[lane];
              map_state <= MAP_SETTLE;
            end
          end
        end

        // Grants already under way land in the balance before the check
        MAP_SETTLE: begin
          ready <= 1'b0;
          map_state <= MAP_CHECK;
        end

        // The pool check is registered. Pools only grow while the lanes stay idle.
        MAP_CHECK: begin
          ready <= lanes_ready && pools_ready;
          if (ready && lanes_ready) begin
            applied <= new_applied;
            is_owner <= new_is_owner;
            has_owner <= new_has_owner;
            map_state <= MAP_RELOAD;
          end
        end

        MAP_RELOAD: begin
          map_state <= MAP_IDLE;
        end

        default: begin
          map_state <= MAP_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      trace_map_applied[3*lane +: 3] = applied[lane];
    end
  end

  // ASSERTIONS
  // Every pair's 512 words are stored, on their way, held as credit by its owner or in its pool.
  // One lane at most routes to a pair.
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

  for (genvar pair = 0; pair < 8; pair++) begin : g_check
    logic [9:0]  owner_balance;
    logic [10:0] claimed;
    logic [7:0]  routed;

    always_comb begin
      owner_balance = '0;
      for (int lane = 0; lane < 8; lane++) begin
        routed[lane] = route[lane][pair];
        if (is_owner[lane] && applied[lane] == 3'(pair)) begin
          owner_balance = owner_balance | balance[lane];
        end
      end
      claimed = 11'(occupancy[pair]) + 11'(pool[pair]) + 11'(owner_balance);
    end

    always_ff @(posedge clk) begin
      if (checking && map_state == MAP_IDLE) begin
        assert (claimed == PAIR_WORDS);
      end
      if (checking) begin
        assert ((routed & (routed - 8'd1)) == '0);
      end
    end
  end

endmodule

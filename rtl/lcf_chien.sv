// Chien search over one codeword, eight symbol positions a cycle in sent order.
module lcf_chien
  import lcf_pkg::*;
  import lcf_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // KEY EQUATION RESULT
  input  logic         start,
  input  logic [159:0] lambda,
  input  logic [149:0] omega,
  input  logic         overflow,

  // ONE GROUP A CYCLE
  output logic         group_valid,
  output logic         group_first,
  output logic         group_last,
  output logic [7:0]   roots,
  output logic [79:0]  omega_values,
  output logic [79:0]  odd_values,             // odd terms of Lambda, x Lambda'(x)

  // VERDICT, HELD UNTIL THE NEXT CODEWORD ENDS
  output logic [4:0]   corrected,
  output logic         uncorrectable,
  output logic [15:0]  fec_lane_corrected
);

  localparam int LAMBDA_TERMS = CORRECTABLE + 1;
  localparam int OMEGA_TERMS = CORRECTABLE;
  localparam int LAST_GROUP = GROUPS_PER_CODEWORD - 1;

  // Sent symbol j has the locator alpha^(543-j), so the search point of symbol 0 is alpha^480.
  localparam int FIRST_POINT = 1023 - (CODEWORD_SYMBOLS - 1);

  // Term i advances by alpha^(8i) a group.
  function automatic logic [LAMBDA_TERMS-1:0][99:0] step_table();
    logic [LAMBDA_TERMS-1:0][99:0] table_value;
    logic [9:0] step;
    logic [9:0] power;
    step = gf_alpha_power(GROUP_SYMBOLS);
    power = 10'h001;
    for (int i = 0; i < LAMBDA_TERMS; i++) begin
      table_value[i] = gf_const_matrix(power);
      power = gf_mul(power, step);
    end
    return table_value;
  endfunction

  // Term i at position p of a group is scaled by alpha^((480+p) i).
  function automatic logic [GROUP_SYMBOLS-1:0][LAMBDA_TERMS-1:0][99:0] point_table();
    logic [GROUP_SYMBOLS-1:0][LAMBDA_TERMS-1:0][99:0] table_value;
    logic [9:0] point;
    logic [9:0] power;
    point = gf_alpha_power(FIRST_POINT);
    for (int p = 0; p < GROUP_SYMBOLS; p++) begin
      power = 10'h001;
      for (int i = 0; i < LAMBDA_TERMS; i++) begin
        table_value[p][i] = gf_const_matrix(power);
        power = gf_mul(power, point);
      end
      point = gf_times_alpha(point);
    end
    return table_value;
  endfunction

  localparam logic [LAMBDA_TERMS-1:0][99:0] STEP = step_table();
  localparam logic [GROUP_SYMBOLS-1:0][LAMBDA_TERMS-1:0][99:0] POINT = point_table();

  // TERM REGISTERS
  logic [LAMBDA_TERMS-1:0][9:0] lambda_term;
  logic [OMEGA_TERMS-1:0][9:0]  omega_term;
  logic                         running;
  logic [6:0]                   group;
  logic                         codeword_overflow;
  logic [3:0]                   codeword_degree;
  logic [3:0]                   degree;

  always_comb begin
    degree = '0;
    for (int i = 1; i < LAMBDA_TERMS; i++) begin
      if (lambda[10*i +: 10] != '0) begin
        degree = 4'(i);
      end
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
      running <= 1'b0;
      group <= '0;
    end else if (start) begin
      // The next codeword may start in the cycle of the last group, never earlier
      start_while_running: assert (!assert_armed || !running || group == 7'(LAST_GROUP));
      running <= 1'b1;
      group <= '0;
    end else if (running) begin
      running <= group != 7'(LAST_GROUP);
      group <= group + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lambda_term <= lambda;
      omega_term <= omega;
      codeword_overflow <= overflow;
      codeword_degree <= degree;
    end else if (running) begin
      for (int i = 0; i < LAMBDA_TERMS; i++) begin
        lambda_term[i] <= gf_apply_matrix(STEP[i], lambda_term[i]);
      end
      for (int i = 0; i < OMEGA_TERMS; i++) begin
        omega_term[i] <= gf_apply_matrix(STEP[i], omega_term[i]);
      end
    end
  end

  // EVALUATION
  logic                            eval_valid;
  logic                            eval_first;
  logic                            eval_last;
  logic                            eval_overflow;
  logic [GROUP_SYMBOLS-1:0][9:0]   even_sum;
  logic [GROUP_SYMBOLS-1:0][9:0]   odd_sum;
  logic [GROUP_SYMBOLS-1:0][9:0]   omega_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
      eval_first <= 1'b0;
      eval_last <= 1'b0;
    end else begin
      eval_valid <= running;
      eval_first <= running && group == '0;
      eval_last <= running && group == 7'(LAST_GROUP);
    end
  end

  logic [GROUP_SYMBOLS-1:0][9:0]   even_next;
  logic [GROUP_SYMBOLS-1:0][9:0]   odd_next;
  logic [GROUP_SYMBOLS-1:0][9:0]   omega_next;

  always_comb begin
    even_next = '0;
    odd_next = '0;
    omega_next = '0;
    for (int p = 0; p < GROUP_SYMBOLS; p++) begin
      for (int i = 0; i < LAMBDA_TERMS; i += 2) begin
        even_next[p] ^= gf_apply_matrix(POINT[p][i], lambda_term[i]);
        odd_next[p] ^= gf_apply_matrix(POINT[p][i+1], lambda_term[i+1]);
      end
      for (int i = 0; i < OMEGA_TERMS; i++) begin
        omega_next[p] ^= gf_apply_matrix(POINT[p][i], omega_term[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      eval_overflow <= codeword_overflow;
      even_sum <= even_next;
      odd_sum <= odd_next;
      omega_sum <= omega_next;
    end
  end

  // ROOTS
  // A codeword whose solver overflowed gets no roots, so it leaves as received.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      roots <= '0;
    end else begin
      group_valid <= eval_valid;
      group_first <= eval_first;
      group_last <= eval_last;
      for (int p = 0; p < GROUP_SYMBOLS; p++) begin
        roots[p] <= eval_valid && !eval_overflow && even_sum[p] == odd_sum[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (eval_valid) begin
      omega_values <= omega_sum;
      odd_values <= odd_sum;
    end
  end

  // ROOT COUNTS
  // Counts are kept by FEC lane and saturate at 16, which is already a failure, and summed once
  // the codeword ends. The next codeword's first group may follow its last at once, so what the
  // verdict needs is taken from the counters in the cycle after the last group.
  localparam logic [4:0] COUNT_LIMIT = 5'(CORRECTABLE + 1);

  logic [FEC_LANES-1:0][4:0]     lane_count;
  logic [3:0]                    count_degree;
  logic                          count_overflow;
  logic                          count_done;
  logic [6:0]                    root_total;
  logic [3:0]                    total_degree;
  logic                          total_overflow;
  logic                          total_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_done <= 1'b0;
      total_done <= 1'b0;
    end else begin
      count_done <= group_valid && group_last;
      total_done <= count_done;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      for (int f = 0; f < FEC_LANES; f++) begin
        logic [4:0] count;
        count = (group_first ? 5'd0 : lane_count[f]) + 5'(roots[f]) + 5'(roots[f+FEC_LANES]);
        lane_count[f] <= count > COUNT_LIMIT ? COUNT_LIMIT : count;
      end
    end
    if (group_valid && group_first) begin
      count_degree <= codeword_degree;
      count_overflow <= codeword_overflow;
    end
    if (count_done) begin
      root_total <= 7'(lane_count[0]) + 7'(lane_count[1]) + 7'(lane_count[2]) + 7'(lane_count[3]);
      total_degree <= count_degree;
      total_overflow <= count_overflow;
    end
  end

  // VERDICT
  logic failed;

  assign failed = total_overflow || root_total != 7'(total_degree);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= '0;
      uncorrectable <= 1'b0;
      fec_lane_corrected <= '0;
    end else begin
      if (count_done) begin
        for (int f = 0; f < FEC_LANES; f++) begin
          fec_lane_corrected[4*f +: 4] <= lane_count[f][3:0];
        end
      end
      if (total_done) begin
        corrected <= failed ? 5'd0 : root_total[4:0];
        uncorrectable <= failed;
        if (failed) begin
          fec_lane_corrected <= '0;
        end
      end
    end
  end

endmodule

// Egress output registers A and B, loaded in turn and shown at the pins by a replicated select.
module lcf_egress (
  input  logic                clk,
  input  logic                rst_n,

  // READ ENGINES
  input  logic [1:0]          beat_ready,
  input  logic [1:0][1023:0]  beat_data,
  input  logic [1:0][2:0]     beat_words,
  input  logic [1:0][1:0]     beat_pair,
  output logic [1:0]          beat_take,

  // AXI4-STREAM
  output logic [1023:0]       egress_tdata,
  output logic [127:0]        egress_tkeep,
  output logic [2:0]          egress_tdest,
  output logic                egress_tvalid,
  input  logic                egress_tready,
  output logic                beat_sent
);

  localparam int PIN_BITS = 1024 + 128 + 3 + 1;   // tdata, tkeep, tdest, tvalid
  localparam int SELECT_LOADS = 32;
  localparam int SELECTS = PIN_BITS / SELECT_LOADS;

  // Output registers, 0 is A and 1 is B
  logic [1:0][1023:0]  out_data;
  logic [1:0][127:0]   out_keep;
  logic [1:0][2:0]     out_dest;
  logic [1:0]          out_valid;
  logic [1:0][PIN_BITS-1:0] out_bits;

  logic [SELECTS-1:0]  select;          // register at the pins, one copy per group of pins
  logic                select_last;
  logic                fill;            // register loaded next
  logic                last_engine;

  logic                transfer;
  logic                taken_last;      // the register at select_last left at the last edge
  logic [1:0]          free;
  logic                engine;
  logic                load;
  logic [127:0]        next_keep;
  logic [PIN_BITS-1:0] pin_bits;

  // SELECT
  // egress_tready reaches only these flops. Each copy drives the multiplexers of its own group of
  // pins, and synthesis keeps every copy because registers are kept.
  assign transfer = egress_tready && egress_tvalid;

  for (genvar copy = 0; copy < SELECTS; copy++) begin : g_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select[copy] <= 1'b0;
      end else begin
        select[copy] <= select[copy] ^ transfer;
      end
    end
  end

  // PINS
  // The last copy also takes the four pins left over
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      out_bits[index] = {out_valid[index], out_dest[index], out_keep[index], out_data[index]};
    end
  end

  for (genvar bit_index = 0; bit_index < PIN_BITS; bit_index++) begin : g_pin
    localparam int COPY = (bit_index / SELECT_LOADS < SELECTS) ? bit_index / SELECT_LOADS : SELECTS - 1;

    assign pin_bits[bit_index] = select[COPY] ? out_bits[1][bit_index] : out_bits[0][bit_index];
  end

  assign {egress_tvalid, egress_tdest, egress_tkeep, egress_tdata} = pin_bits;

  // LOADING
  // Decided from flops only. A register is free when empty or when it left at the last edge, and
  // the registers are filled in the order the pins show them.
  assign taken_last = select[0] ^ select_last;
  assign beat_sent = taken_last;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      free[index] = !out_valid[index] || (taken_last && select_last == 1'(index));
    end
  end

  assign engine = (beat_ready == 2'b11) ? !last_engine : beat_ready[1];
  assign load = free[fill] && beat_ready != 2'b00;
  assign beat_take[0] = load && !engine;
  assign beat_take[1] = load && engine;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      next_keep[32*word +: 32] = {32{3'(word) < beat_words[engine]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_last <= 1'b0;
      fill <= 1'b0;
      last_engine <= 1'b1;
      out_valid <= '0;
    end else begin
      select_last <= select[0];
      if (load) begin
        fill <= !fill;
        last_engine <= engine;
      end
      for (int index = 0; index < 2; index++) begin
        if (load && fill == 1'(index)) begin
          out_valid[index] <= 1'b1;
        end else if (taken_last && select_last == 1'(index)) begin
          out_valid[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (load && fill == 1'(index)) begin
        out_data[index] <= beat_data[engine];
        out_keep[index] <= next_keep;
        out_dest[index] <= {engine, beat_pair[engine]};
      end
    end
  end

  // ASSERTIONS
  // The copies never differ, and a register at the pins is never loaded while it holds a beat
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
      assert (select == '0 || select == '1);
      assert (!(load && fill == select[0] && out_valid[fill]));
    end
  end

endmodule

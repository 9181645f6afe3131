// Egress register and the slots where the read engines assemble their beats.
module lcf_egress #(
  parameter int SLOTS = 3               // per engine
) (
  input  logic              clk,
  input  logic              rst_n,

  // READ ENGINES
  input  logic [1:0]        capture_valid,
  input  logic [1:0]        capture_first,
  input  logic [1:0][1:0]   capture_pair,
  input  logic [1:0][1:0]   capture_count,
  input  logic [1:0][511:0] capture_data,
  output logic [1:0]        slot_free,

  // AXI4-STREAM
  output logic [1023:0]     egress_tdata,
  output logic [127:0]      egress_tkeep,
  output logic [2:0]        egress_tdest,
  output logic              egress_tvalid,
  input  logic              egress_tready,
  output logic              beat_sent
);

  localparam int INDEX_BITS = $clog2(SLOTS);

  logic [1:0][SLOTS-1:0][1023:0] slot_data;
  logic [1:0][SLOTS-1:0][2:0]    slot_words;
  logic [1:0][SLOTS-1:0][1:0]    slot_pair;
  logic [1:0][SLOTS-1:0]         slot_full;
  logic [1:0][INDEX_BITS-1:0]    head;
  logic [1:0][INDEX_BITS-1:0]    tail;
  logic                          last_engine;

  logic [1:0]                    ready;
  logic                          engine;
  logic                          load;
  logic [1023:0]                 next_data;
  logic [2:0]                    next_words;
  logic [1:0]                    next_pair;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(SLOTS - 1)) ? '0 : index + 1'b1;
  endfunction

  // ASSEMBLY
  // The second read of a beat lands right after the words of the first, which brings one or
  // two.
  for (genvar e = 0; e < 2; e++) begin : g_engine
    always_ff @(posedge clk) begin
      if (capture_valid[e] && capture_first[e]) begin
        slot_data[e][tail[e]][511:0] <= capture_data[e];
        slot_words[e][tail[e]] <= {1'b0, capture_count[e]};
        slot_pair[e][tail[e]] <= capture_pair[e];
      end else if (capture_valid[e]) begin
        if (slot_words[e][tail[e]] == 3'd2) begin
          slot_data[e][tail[e]][1023:512] <= capture_data[e];
        end else begin
          slot_data[e][tail[e]][767:256] <= capture_data[e];
        end
        slot_words[e][tail[e]] <= slot_words[e][tail[e]] + 3'(capture_count[e]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_full[e] <= '0;
        tail[e] <= '0;
        head[e] <= '0;
        slot_free[e] <= 1'b0;
      end else begin
        slot_free[e] <= 1'b0;
        if (capture_valid[e] && !capture_first[e]) begin
          slot_full[e][tail[e]] <= 1'b1;
          tail[e] <= advance(tail[e]);
        end
        if (load && ready[e] && engine == 1'(e)) begin
          slot_full[e][head[e]] <= 1'b0;
          head[e] <= advance(head[e]);
          slot_free[e] <= 1'b1;
        end
      end
    end

    assign ready[e] = slot_full[e][head[e]];
  end

  // OUTPUT REGISTER
  // The register advances when egress_tready is high or egress_tvalid is low. The load enable is a
  // multiplexer at every output flop's data input, not a clock gate, so that the output flops
  // keep the plain clock that is balanced against the capture-memory controller.
  assign load = egress_tready || !egress_tvalid;
  assign engine = (ready == 2'b11) ? !last_engine : ready[1];
  assign next_data = slot_data[engine][head[engine]];
  assign next_words = slot_words[engine][head[engine]];
  assign next_pair = slot_pair[engine][head[engine]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_tvalid <= 1'b0;
      last_engine <= 1'b1;
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= egress_tvalid && egress_tready;
      if (load) begin
        egress_tvalid <= ready != 2'b00;
      end
      if (load && ready != 2'b00) begin
        last_engine <= engine;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && ready != 2'b00) begin
      egress_tdata <= next_data;
      egress_tdest <= {engine, next_pair};
      for (int word = 0; word < 4; word++) begin
        egress_tkeep[32*word +: 32] <= {32{3'(word) < next_words}};
      end
    end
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
    for (int e = 0; e < 2; e++) begin
      if (checking) begin
        assert (!(capture_valid[e] && capture_first[e] && slot_full[e][tail[e]]));
      end
    end
  end

endmodule

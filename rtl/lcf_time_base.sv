// Core-cycle time base with its broadcast register.
module lcf_time_base (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] count,        // for the top registers
  output logic [63:0] timestamp     // to every partition
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 64'd1;
    end
  end

  // Every partition takes this one register stage, placed at the centre of the crossbar strip,
  // then its own input flop, so that all eight see the same count in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= count;
    end
  end

endmodule

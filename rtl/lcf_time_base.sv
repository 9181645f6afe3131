// Core-cycle time base with one broadcast register per partition.
module lcf_time_base (
  input  logic             clk,
  input  logic             rst_n,
  output logic [63:0]      count,       // for the top registers
  output logic [7:0][63:0] timestamp    // one copy per partition
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 64'd1;
    end
  end

  // Each partition has its own copy, which placement puts between the counter and that
  // partition, so that no path crosses half the die in one cycle. All eight see the same count.
  // The copies have no reset, since they hold the reset count one cycle after the counter does.
  always_ff @(posedge clk) begin
    timestamp <= {8{count}};
  end

endmodule

// Behavioural model of the fakeram7_256x256 macro.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [255:0] wd_in,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [255:0] memory [256];

  // WRITE
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // READ
  // Output is unknown after a cycle without a read, as in the macro's view, so that a
  // reader that uses stale data shows it in simulation.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

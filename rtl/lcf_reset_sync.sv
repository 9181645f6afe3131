// Reset synchronizer, asserted asynchronously and released after two flops.
module lcf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Held inactive in shift mode so that a functional reset cannot disturb a shift
  assign rst_n = stage[1] | test_mode;

endmodule

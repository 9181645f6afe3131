// Single-port 256x256 trace bank.
module lcf_ram_256x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata          // valid the cycle after a read
);

  fakeram7_256x256 u_macro (
    .rd_out  (rdata),
    .wd_in   (wdata),
    .addr_in (addr),
    .we_in   (write),
    .ce_in   (enable),
    .clk     (clk)
  );

endmodule

// Two-port 128x64 register file.
module lcf_regfile_128x64 (
  input  logic        wclk,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata         // registered in the macro
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (read),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (write),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .wclk      (wclk)
  );

endmodule

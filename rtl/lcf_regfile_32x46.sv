// Two-clock 32x46 register file.
module lcf_regfile_32x46 (
  input  logic        wclk,
  input  logic        write,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        read,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata         // registered in the macro
);

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (read),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (write),
    .wmask_in  ({46{1'b1}}),
    .rclk      (rclk),
    .wclk      (wclk)
  );

endmodule

// Two-stage barrel shifter that re-bases the lane stream at the locked bit offset.
module lcf_slip (
  input  logic         clk,
  input  logic [255:0] window,          // previous word in bits 127:0
  input  logic [6:0]   offset,          // static while locked
  output logic [127:0] word             // window bits offset to offset+127, two cycles later
);

  // COARSE SHIFT BY BYTES
  logic [134:0] coarse;

  always_ff @(posedge clk) begin
    coarse <= window[{1'b0, offset[6:3], 3'b000} +: 135];
  end

  // FINE SHIFT BY BITS
  always_ff @(posedge clk) begin
    word <= coarse[{5'b00000, offset[2:0]} +: 128];
  end

endmodule

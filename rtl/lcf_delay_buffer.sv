// Symbols awaiting correction, two groups and their sequence number a row in three register files.
module lcf_delay_buffer
  import lcf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // WRITE, AS GROUPS ARRIVE
  input  logic        write_valid,
  input  logic        write_first,
  input  logic [79:0] write_symbols,
  input  logic [31:0] write_sequence,

  // READ, IN STEP WITH THE CORRECTIONS
  input  logic        read_valid,
  input  logic        read_first,
  output logic [79:0] read_symbols,        // group requested two cycles earlier
  output logic [31:0] read_sequence
);

  localparam int MACROS = 3;
  localparam int ROW_BITS = 64 * MACROS;

  // Every codeword fills exactly 34 rows, so the read side follows the write side in step
  // and needs no pointer from it.

  // WRITE
  logic          write_odd;                 // next group is the second of its row
  logic [6:0]    write_row;
  logic [79:0]   pending;
  logic          row_write;
  logic [ROW_BITS-1:0] row_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_odd <= 1'b0;
      write_row <= '0;
    end else if (write_valid) begin
      write_odd <= write_first || !write_odd;
      if (write_odd && !write_first) begin
        write_row <= write_row + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && (write_first || !write_odd)) begin
      pending <= write_symbols;
    end
  end

  assign row_write = write_valid && write_odd && !write_first;
  assign row_data = {write_sequence, write_symbols, pending};

  // READ
  logic          read_odd;
  logic [6:0]    read_row;
  logic          group_odd;
  logic          macro_read;
  logic [6:0]    macro_row;
  logic          select_odd;
  logic          output_odd;
  logic [ROW_BITS-1:0] row_out;

  assign group_odd = read_odd && !read_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_odd <= 1'b0;
      read_row <= '0;
      macro_read <= 1'b0;
      select_odd <= 1'b0;
      output_odd <= 1'b0;
    end else begin
      macro_read <= read_valid;
      output_odd <= select_odd;
      if (read_valid) begin
        read_odd <= !group_odd;
        select_odd <= group_odd;
        if (group_odd) begin
          read_row <= read_row + 7'd1;
        end
      end
    end
  end

  // Both groups of a row read it, so the macro output is never relied on to hold.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      macro_row <= read_row;
    end
  end

  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    lcf_regfile_128x64 u_regfile (
      .wclk  (clk),
      .write (row_write),
      .waddr (write_row),
      .wdata (row_data[64*m +: 64]),
      .rclk  (clk),
      .read  (macro_read),
      .raddr (macro_row),
      .rdata (row_out[64*m +: 64])
    );
  end

  assign read_symbols = output_odd ? row_out[159:80] : row_out[79:0];
  assign read_sequence = row_out[191:160];

endmodule

// Bank pair: two trace banks used as one 512-word ring buffer of records.
module lcf_bank_pair (
  input  logic         clk,
  input  logic         rst_n,

  // CROSSBAR
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,

  // READER
  input  logic         read_grant,
  output logic         write_next,      // a bank is written in the next cycle
  output logic         has_words,       // committed words not yet read
  output logic         read_valid,      // two cycles after the grant
  output logic [1:0]   read_count,      // words taken by the read, zero without one
  output logic [511:0] read_data        // first word in bits 255:0, zero without a read
);

  logic         half;
  logic         in_record;
  logic [127:0] first_half;
  logic [9:0]   write_pointer;          // next free slot, with a wrap bit
  logic [9:0]   read_pointer;
  logic [9:0]   record_words;           // slots taken since the last commit
  logic [8:0]   header_slot;
  logic         swap;

  logic         write_now;
  logic [8:0]   write_slot;
  logic         read_now;
  logic [1:0]   take;
  logic [9:0]   committed;              // words of the record committed now
  logic [9:0]   available;              // committed words not yet read
  logic [9:0]   available_kept;         // next value without a read
  logic [9:0]   available_read;         // next value with a read
  logic         bank_valid;             // bank outputs hold a read
  logic [1:0]   bank_count;
  logic [7:0]   row_a;
  logic [7:0]   row_b;
  logic         write_a;
  logic         write_b;
  logic [255:0] rdata_a;
  logic [255:0] rdata_b;

  // WRITE SIDE
  // A record's first slot is reserved at its first transfer and filled by its header, the last
  // word, which commits the record.
  assign write_now = in_valid && half;
  assign write_slot = in_last ? header_slot : write_pointer[8:0];
  assign write_next = in_valid && !half;
  assign write_a = write_now && !write_slot[0];
  assign write_b = write_now && write_slot[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      in_record <= 1'b0;
      write_pointer <= '0;
      record_words <= '0;
      header_slot <= '0;
    end else begin
      if (in_valid) begin
        half <= !half;
      end
      if (write_next && !in_record) begin
        in_record <= 1'b1;
        header_slot <= write_pointer[8:0];
        write_pointer <= write_pointer + 10'd1;
        record_words <= record_words + 10'd1;
      end
      if (write_now && in_last) begin
        in_record <= 1'b0;
        record_words <= '0;
      end else if (write_now) begin
        write_pointer <= write_pointer + 10'd1;
        record_words <= record_words + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      first_half <= in_data;
    end
  end

  // READ SIDE
  // Bank B holds the odd words. An odd read pointer takes bank A one row further on, so that a
  // read always returns the next two words in order.
  // Both outcomes are computed ahead of the grant, which comes from the engine across the bank row
  // and only selects between them.
  assign read_now = read_grant && !write_now;
  assign take = (available[9:1] != '0) ? 2'd2 : {1'b0, available[0]};
  // The record's length is counted as its slots are taken, so the commit adds it without a
  // subtraction on the path to has_words.
  assign committed = (write_now && in_last) ? record_words : 10'd0;
  assign available_kept = available + committed;
  assign available_read = available - 10'(take) + committed;
  assign row_b = read_pointer[8:1];
  assign row_a = read_pointer[8:1] + 8'(read_pointer[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      available <= '0;
      has_words <= 1'b0;
      bank_valid <= 1'b0;
      bank_count <= '0;
      swap <= 1'b0;
    end else begin
      if (read_now) begin
        read_pointer <= read_pointer + 10'(take);
        available <= available_read;
        has_words <= available_read != '0;
        bank_count <= take;
      end else begin
        available <= available_kept;
        has_words <= available_kept != '0;
        bank_count <= '0;
      end
      bank_valid <= read_now;
      swap <= read_pointer[0];
    end
  end

  // READ REGISTER
  // The read is registered here, beside the banks, before it crosses to the engine. Data is zero
  // without a read, so the engine can OR its four pairs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_count <= '0;
    end else begin
      read_valid <= bank_valid;
      read_count <= bank_count;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= !bank_valid ? '0 : swap ? {rdata_a, rdata_b} : {rdata_b, rdata_a};
  end

  // BANKS
  lcf_ram_256x256 u_bank_a (
    .clk    (clk),
    .enable (write_a || read_now),
    .write  (write_a),
    .addr   (write_a ? write_slot[8:1] : row_a),
    .wdata  ({in_data, first_half}),
    .rdata  (rdata_a)
  );

  lcf_ram_256x256 u_bank_b (
    .clk    (clk),
    .enable (write_b || read_now),
    .write  (write_b),
    .addr   (write_b ? write_slot[8:1] : row_b),
    .wdata  ({in_data, first_half}),
    .rdata  (rdata_b)
  );

  // ASSERTIONS
  // The reader never meets a write, the halves of a word come in consecutive cycles, and a slot
  // is taken only while the buffer holds fewer than 512 words.
  // The assertions start on the first clock edge after a reset has been seen, since the registers
  // hold any value until then. For simulation only; neither register drives logic, and synthesis
  // removes both.
  bit assert_reset_seen = 1'b0;
  bit checking = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assert_reset_seen <= 1'b1;
      checking <= 1'b0;
    end else begin
      checking <= assert_reset_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(read_grant && write_now));
      assert (!half || in_valid);
    end
    if (checking && ((write_next && !in_record) || (write_now && !in_last))) begin
      assert (10'(write_pointer - read_pointer) < 10'd512);
    end
  end

endmodule

// Two-clock elastic buffer of 32 lane words, read with deskew.
module lcf_elastic_buffer
  import lcf_pkg::*;
(
  input  logic                  test_mode,

  // WRITE SIDE
  input  logic                  wclk,
  input  logic                  wrst_n,
  input  logic                  wr_valid,
  input  logic [ENTRY_BITS-1:0] wr_entry,
  output logic                  slip,
  output logic [5:0]            wr_occupancy,

  // READ SIDE
  input  logic                  rclk,
  input  logic                  rrst_n,
  input  logic                  rd_flush,
  input  logic                  rd_ready,
  output logic                  rd_valid,
  output logic [ENTRY_BITS-1:0] rd_entry,

  // DESKEW
  input  logic                  deskew_arm,
  input  logic                  deskew_release,
  output logic                  deskew_marker,
  output logic                  deskew_timeout,
  output logic                  holding,
  output logic                  threshold_set
);

  localparam int MACROS = 3;
  localparam int MACRO_BITS = 46;

  function automatic logic [5:0] to_gray(logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] to_binary(logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // FLUSH
  // Either reset empties the write side. The read side is emptied by the core reset, or by rd_flush,
  // the lane reset's level registered in the core domain: its reset then follows a core_clk edge, and
  // comes at most two core edges after the write side's. Until then the write pointer that the read
  // side holds is the one from before the reset. Each side starts once the release has reached it.
  logic write_rst_n;
  logic read_rst_n;

  lcf_reset_sync u_write_reset_sync (
    .clk       (wclk),
    .arst_n    (wrst_n & rrst_n),
    .test_mode (test_mode),
    .rst_n     (write_rst_n)
  );

  lcf_reset_sync u_read_reset_sync (
    .clk       (rclk),
    .arst_n    (rrst_n & ~rd_flush),
    .test_mode (test_mode),
    .rst_n     (read_rst_n)
  );

  // POINTER CROSSINGS
  // The Gray registers feed the synchronizers directly: the crossing budget allows no logic there
  logic [5:0] write_pointer;
  logic [5:0] write_gray;
  logic [5:0] read_pointer;
  logic [5:0] read_gray;
  logic [5:0] read_gray_seen;
  logic [5:0] write_gray_seen;
  logic       near_full;
  logic       near_full_seen;

  lcf_sync #(
    .WIDTH (6)
  ) u_read_pointer_sync (
    .clk   (wclk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  lcf_sync #(
    .WIDTH (6)
  ) u_write_pointer_sync (
    .clk   (rclk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  lcf_sync u_near_full_sync (
    .clk   (rclk),
    .rst_n (read_rst_n),
    .d     (near_full),
    .q     (near_full_seen)
  );

  // WRITE SIDE
  logic [5:0] write_occupancy;
  logic       write_running;
  logic       write;

  assign write_occupancy = write_pointer - to_binary(read_gray_seen);
  assign write = wr_valid & write_running & ~write_occupancy[5];

  always_ff @(posedge wclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_running <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
      near_full <= 1'b0;
      slip <= 1'b0;
      wr_occupancy <= '0;
    end else begin
      write_running <= 1'b1;
      write_pointer <= write_pointer + 6'(write);
      write_gray <= to_gray(write_pointer + 6'(write));
      near_full <= write_occupancy + 6'(write) >= 6'(EB_TIMEOUT_OCCUPANCY);
      slip <= wr_valid & write_running & write_occupancy[5];
      wr_occupancy <= write_occupancy + 6'(write);
    end
  end

  // STORAGE
  logic                  read;
  logic [ENTRY_BITS-1:0] read_data;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    lcf_regfile_32x46 u_regfile (
      .wclk  (wclk),
      .write (write),
      .waddr (write_pointer[4:0]),
      .wdata (wr_entry[MACRO_BITS * macro +: MACRO_BITS]),
      .rclk  (rclk),
      .read  (read),
      .raddr (read_pointer[4:0]),
      .rdata (read_data[MACRO_BITS * macro +: MACRO_BITS])
    );
  end

  // READ SIDE
  // The write pointer is registered once more after its synchronizer to keep the issue path short
  logic [5:0] write_pointer_seen;
  logic [5:0] read_occupancy;
  logic       read_enable;
  logic       hold_next;
  logic       in_flight;                  // a read is in the macro output this cycle
  logic       head_full;
  logic       skid_full;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] skid;
  logic       consume;
  logic       head_free;
  logic       head_load;
  logic [ENTRY_BITS-1:0] head_load_entry;
  logic       head_full_next;
  logic [1:0] buffered;

  assign read_occupancy = write_pointer_seen - read_pointer;
  assign consume = rd_valid & rd_ready;
  assign buffered = 2'(in_flight) + 2'(head_full) + 2'(skid_full) - 2'(consume);
  assign read = read_enable & (read_occupancy != '0) & (buffered <= 2'd1);

  always_ff @(posedge rclk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_pointer_seen <= '0;
      read_pointer <= '0;
      read_gray <= '0;
      in_flight <= 1'b0;
    end else begin
      write_pointer_seen <= to_binary(write_gray_seen);
      read_pointer <= read_pointer + 6'(read);
      read_gray <= to_gray(read_pointer + 6'(read));
      in_flight <= read;
    end
  end

  // HEAD AND SKID
  // The head register is the output. A marker held for deskew waits there with rd_valid low.
  assign head_free = ~head_full | consume;
  assign head_load = head_free & (skid_full | in_flight);
  assign head_load_entry = skid_full ? skid : read_data;
  assign head_full_next = head_free ? (skid_full | in_flight) : 1'b1;

  always_ff @(posedge rclk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      head_full <= 1'b0;
      skid_full <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      head_full <= head_full_next;
      if (head_free) begin
        skid_full <= skid_full & in_flight;
      end else begin
        skid_full <= skid_full | in_flight;
      end
      rd_valid <= head_full_next & ~hold_next;
    end
  end

  always_ff @(posedge rclk) begin
    if (head_load) begin
      head <= head_load_entry;
    end
    if (in_flight & ~(head_free & ~skid_full)) begin
      skid <= read_data;
    end
  end

  assign rd_entry = head;

  // DESKEW
  lcf_deskew u_deskew (
    .clk              (rclk),
    .rst_n            (read_rst_n),
    .deskew_arm       (deskew_arm),
    .deskew_release   (deskew_release),
    .occupancy        (read_occupancy),
    .near_full        (near_full_seen),
    .head_load        (head_load),
    .head_load_marker (head_load_entry[ENTRY_SOP] & head_load_entry[ENTRY_MARKER]),
    .head_marker      (head[ENTRY_SOP] & head[ENTRY_MARKER]),
    .consume          (consume),
    .read_enable      (read_enable),
    .hold_next        (hold_next),
    .deskew_marker    (deskew_marker),
    .deskew_timeout   (deskew_timeout),
    .holding          (holding),
    .threshold_set    (threshold_set)
  );

  // CHECKS
  // The assertions start on the first clock edge after a reset has been seen. Until then the
  // registers hold any value: in the top's gate-level runs the partition's reset comes from the
  // top's synchronizers, which start from random values too, so the reset pin alone gates nothing.
  // For simulation only; neither register drives logic, and synthesis removes both.
  bit assert_reset_seen = 1'b0;
  bit assert_armed = 1'b0;

  always @(posedge rclk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      assert_reset_seen <= 1'b1;
      assert_armed <= 1'b0;
    end else begin
      assert_armed <= assert_reset_seen;
    end
  end

  bit assert_write_reset_seen = 1'b0;
  bit assert_write_armed = 1'b0;

  always @(posedge wclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      assert_write_reset_seen <= 1'b1;
      assert_write_armed <= 1'b0;
    end else begin
      assert_write_armed <= assert_write_reset_seen;
    end
  end

  // The checks on what one side's reset stops at the other side are armed by that other side's own
  // reset, since the flush disarms the checks above.
  bit assert_lane_reset_seen = 1'b0;
  bit assert_lane_armed = 1'b0;
  bit assert_core_reset_seen = 1'b0;
  bit assert_core_armed = 1'b0;
  bit [1:0] assert_write_down = '0;      // write-side reset seen at the last two core edges

  always @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      assert_lane_reset_seen <= 1'b1;
      assert_lane_armed <= 1'b0;
    end else begin
      assert_lane_armed <= assert_lane_reset_seen;
    end
  end

  always @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      assert_core_reset_seen <= 1'b1;
      assert_core_armed <= 1'b0;
    end else begin
      assert_core_armed <= assert_core_reset_seen;
      assert_write_down <= {assert_write_down[0], ~wrst_n};
    end
  end

  // a read never arrives at a full head and skid
  assert property (@(posedge rclk) disable iff (!assert_armed) !(in_flight & head_full & skid_full & ~consume));

  // Gray pointers
  assert property (@(posedge wclk) disable iff (!assert_write_armed) $countones(write_gray ^ $past(write_gray)) <= 1)
    else $error("elastic buffer: write_gray changed in more than one bit");
  assert property (@(posedge rclk) disable iff (!assert_armed) $countones(read_gray ^ $past(read_gray)) <= 1)
    else $error("elastic buffer: read_gray changed in more than one bit");

  // nothing moves into a side in reset
  assert property (@(posedge wclk) disable iff (!assert_lane_armed) rrst_n || !write)
    else $error("elastic buffer: word written while the read side is in reset");
  // The flush is at most one edge behind the write side's reset in simulation, where both follow the
  // lane reset pin at once, and the read side's reset follows the flush at that edge.
  assert property (@(posedge rclk) disable iff (!assert_core_armed)
                   wrst_n || assert_write_down != 2'b11 || !(read || rd_valid))
    else $error("elastic buffer: read side active while the write side is in reset");

endmodule

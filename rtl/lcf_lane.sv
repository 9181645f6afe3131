// Lane partition: one SerDes lane from marker search to trace records.
module lcf_lane
  import lcf_pkg::*;
#(
  parameter int SEARCH_OFFSETS = 8
) (
  // SOUTH
  input  logic         rx_lane_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,

  // NORTH
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [127:0] trace_data,
  output logic         trace_valid,
  output logic         trace_last,
  input  logic         trace_credit,
  input  logic         deskew_arm,
  output logic         deskew_marker,
  input  logic         deskew_release,
  output logic         lane_locked,
  input  logic [63:0]  timestamp,
  input  logic [2:0]   lane_index,
  input  logic         scan_clk,
  // Shift enable and chain inputs are connected when the scan chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // WEST
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,

  // EAST
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  // CLOCK ROOTS
  logic lane_clock;
  logic core_clock;
  logic ring_clock;

  lcf_clock_mux u_lane_clock_mux (
    .func_clk  (rx_lane_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (lane_clock)
  );

  lcf_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_clock)
  );

  lcf_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (ring_clock)
  );

  // RESETS
  logic lane_rst_n;                     // lane reset, lane domain
  logic lane_reset_core_n;              // lane reset, core domain
  logic core_reset_n;                   // core reset, core domain
  logic ring_reset_n;                   // ring reset, ring domain

  lcf_reset_sync u_lane_reset_sync (
    .clk       (lane_clock),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (lane_rst_n)
  );

  lcf_reset_sync u_lane_reset_core_sync (
    .clk       (core_clock),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (lane_reset_core_n)
  );

  // The synchronizer's output falls at any moment relative to core_clk. Core-domain logic outside
  // its reset pins sees the lane reset only as this flop, so that every register it flushes takes the
  // flush at the same edge.
  logic lane_flush;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lane_flush <= 1'b1;
    end else begin
      lane_flush <= !lane_reset_core_n;
    end
  end

  lcf_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  lcf_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_reset_n)
  );

  // NORTH PORT REGISTERS
  logic        trace_credit_in;
  logic        deskew_arm_in;
  logic        deskew_release_in;
  logic [63:0] timestamp_in;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      trace_credit_in <= 1'b0;
      deskew_arm_in <= 1'b0;
      deskew_release_in <= 1'b0;
    end else begin
      trace_credit_in <= trace_credit;
      deskew_arm_in <= deskew_arm;
      deskew_release_in <= deskew_release;
    end
  end

  always_ff @(posedge core_clock) begin
    timestamp_in <= timestamp;
  end

  assign scan_out = '0;

  // LANE FRONT END
  logic                  write_valid;
  logic [ENTRY_BITS-1:0] write_entry;
  logic                  locked;
  logic                  lock_lost;
  logic                  marker_miss;
  logic [12:0]           spacing_lane;

  lcf_frontend #(
    .SEARCH_OFFSETS (SEARCH_OFFSETS)
  ) u_frontend (
    .clk         (lane_clock),
    .rst_n       (lane_rst_n),
    .rx_data     (rx_data),
    .spacing     (spacing_lane),
    .wr_valid    (write_valid),
    .wr_entry    (write_entry),
    .locked      (locked),
    .lock_lost   (lock_lost),
    .marker_miss (marker_miss)
  );

  // ELASTIC BUFFER
  logic                  slip;
  logic [5:0]            write_occupancy;
  logic                  read_ready;
  logic                  read_valid;
  logic [ENTRY_BITS-1:0] read_entry;
  logic                  read_marker;
  logic                  read_timeout;
  logic                  read_holding;
  logic                  read_threshold_set;
  logic                  deskew_timeout;
  logic                  holding;
  logic                  threshold_set;

  lcf_elastic_buffer u_elastic_buffer (
    .test_mode      (test_mode),
    .wclk           (lane_clock),
    .wrst_n         (lane_rst_n),
    .wr_valid       (write_valid),
    .wr_entry       (write_entry),
    .slip           (slip),
    .wr_occupancy   (write_occupancy),
    .rclk           (core_clock),
    .rrst_n         (core_reset_n),
    .rd_flush       (lane_flush),
    .rd_ready       (read_ready),
    .rd_valid       (read_valid),
    .rd_entry       (read_entry),
    .deskew_arm     (deskew_arm_in),
    .deskew_release (deskew_release_in),
    .deskew_marker  (read_marker),
    .deskew_timeout (read_timeout),
    .holding        (read_holding),
    .threshold_set  (read_threshold_set)
  );

  // The read side's reset reaches its flops through a reset tree that timing does not follow, so its
  // outputs are masked by lane_flush from the edge that starts the flush. The gearbox masks rd_valid.
  assign deskew_marker = read_marker & ~lane_flush;
  assign deskew_timeout = read_timeout & ~lane_flush;
  assign holding = read_holding & ~lane_flush;
  assign threshold_set = read_threshold_set & ~lane_flush;

  // LANE STATUS AND CONFIGURATION CROSSINGS
  logic        lock_lost_core;
  logic        marker_miss_core;
  logic        slip_core;
  logic [5:0]  high_water;
  logic        high_water_clear;
  logic [12:0] spacing_core;
  logic        spacing_update;

  lcf_lane_cdc u_lane_cdc (
    .test_mode        (test_mode),
    .lane_clk         (lane_clock),
    .lane_rst_n       (lane_rst_n),
    .locked           (locked),
    .lock_lost        (lock_lost),
    .marker_miss      (marker_miss),
    .slip             (slip),
    .occupancy        (write_occupancy),
    .spacing          (spacing_lane),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .locked_core      (lane_locked),
    .lock_lost_core   (lock_lost_core),
    .marker_miss_core (marker_miss_core),
    .slip_core        (slip_core),
    .high_water_core  (high_water),
    .high_water_clear (high_water_clear),
    .spacing_core     (spacing_core),
    .spacing_update   (spacing_update)
  );

  // GEARBOX AND DECODER
  logic        group_valid;
  logic        group_first;
  logic        group_last;
  logic [79:0] group_symbols;
  logic [33:0] group_tag;
  logic        dec_valid;
  logic        dec_first;
  logic        dec_last;
  logic [79:0] dec_symbols;
  logic [33:0] dec_tag;
  logic [4:0]  dec_corrected;
  logic        dec_uncorrectable;
  logic [15:0] dec_fec_lane_corrected;

  lcf_gearbox u_gearbox (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .lane_reset_seen (lane_flush),
    .rd_valid        (read_valid),
    .rd_entry        (read_entry),
    .rd_ready        (read_ready),
    .grp_valid       (group_valid),
    .grp_first       (group_first),
    .grp_last        (group_last),
    .grp_symbols     (group_symbols),
    .grp_tag         (group_tag)
  );

  lcf_decoder u_decoder (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .grp_valid              (group_valid),
    .grp_first              (group_first),
    .grp_last               (group_last),
    .grp_symbols            (group_symbols),
    .grp_tag                (group_tag),
    .dec_valid              (dec_valid),
    .dec_first              (dec_first),
    .dec_last               (dec_last),
    .dec_symbols            (dec_symbols),
    .dec_tag                (dec_tag),
    .dec_corrected          (dec_corrected),
    .dec_uncorrectable      (dec_uncorrectable),
    .dec_fec_lane_corrected (dec_fec_lane_corrected)
  );

  // ERROR ACCOUNTING
  logic [23:0]       error_clear;
  logic [23:0][31:0] error_counts;

  lcf_error_count u_error_count (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .dec_valid              (dec_valid),
    .dec_last               (dec_last),
    .dec_tag                (dec_tag),
    .dec_corrected          (dec_corrected),
    .dec_uncorrectable      (dec_uncorrectable),
    .dec_fec_lane_corrected (dec_fec_lane_corrected),
    .clear                  (error_clear),
    .counts                 (error_counts)
  );

  // FLIT STAGE
  logic       capture_en;
  logic       idle_suppress;
  logic [4:0] trace_length;
  logic       record_sent;
  logic       record_dropped;
  logic       idle_flit;
  logic [9:0] credits;

  lcf_flit u_flit (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .dec_valid         (dec_valid),
    .dec_first         (dec_first),
    .dec_last          (dec_last),
    .dec_symbols       (dec_symbols),
    .dec_tag           (dec_tag),
    .dec_corrected     (dec_corrected),
    .dec_uncorrectable (dec_uncorrectable),
    .timestamp         (timestamp_in),
    .lane_index        (lane_index),
    .capture_en        (capture_en),
    .idle_suppress     (idle_suppress),
    .trace_length      (trace_length),
    .trace_credit      (trace_credit_in),
    .trace_data        (trace_data),
    .trace_valid       (trace_valid),
    .trace_last        (trace_last),
    .record_sent       (record_sent),
    .record_dropped    (record_dropped),
    .idle_flit         (idle_flit),
    .credits           (credits)
  );

  // REGISTERS
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  lcf_lane_regs u_regs (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .lane_index       (lane_index),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .capture_en       (capture_en),
    .idle_suppress    (idle_suppress),
    .trace_length     (trace_length),
    .spacing          (spacing_core),
    .spacing_update   (spacing_update),
    .locked           (lane_locked),
    .holding          (holding),
    .threshold_set    (threshold_set),
    .high_water       (high_water),
    .high_water_clear (high_water_clear),
    .credits          (credits),
    .lock_lost        (lock_lost_core),
    .marker_miss      (marker_miss_core),
    .slip             (slip_core),
    .deskew_timeout   (deskew_timeout),
    .record_sent      (record_sent),
    .record_dropped   (record_dropped),
    .idle_flit        (idle_flit),
    .error_counts     (error_counts),
    .error_clear      (error_clear)
  );

  // REGISTER RING
  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  lcf_ring_node u_ring_node (
    .clk            (ring_clock),
    .rst_n          (ring_reset_n),
    .lane_index     (lane_index),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_rdata      (rsp_rdata)
  );

  lcf_reg_bridge u_reg_bridge (
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_reset_n),
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_error  (rsp_error),
    .rsp_rdata  (rsp_rdata),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

endmodule

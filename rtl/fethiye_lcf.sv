// Fethiye-LCF top: eight lane partitions, trace banks, egress, time base and register ring.
module fethiye_lcf (
  // NORTH
  input  logic          core_clk,
  input  logic          core_rst_n,
  output logic [1023:0] egress_tdata,
  output logic [127:0]  egress_tkeep,
  output logic          egress_tlast,
  output logic [2:0]    egress_tdest,
  output logic          egress_tvalid,
  input  logic          egress_tready,

  // WEST
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,

  // SOUTH
  input  logic          rx_lane_clk_0,
  input  logic          rx_rst_n_0,
  input  logic [127:0]  rx_data_0,
  input  logic          rx_lane_clk_1,
  input  logic          rx_rst_n_1,
  input  logic [127:0]  rx_data_1,
  input  logic          rx_lane_clk_2,
  input  logic          rx_rst_n_2,
  input  logic [127:0]  rx_data_2,
  input  logic          rx_lane_clk_3,
  input  logic          rx_rst_n_3,
  input  logic [127:0]  rx_data_3,
  input  logic          rx_lane_clk_4,
  input  logic          rx_rst_n_4,
  input  logic [127:0]  rx_data_4,
  input  logic          rx_lane_clk_5,
  input  logic          rx_rst_n_5,
  input  logic [127:0]  rx_data_5,
  input  logic          rx_lane_clk_6,
  input  logic          rx_rst_n_6,
  input  logic [127:0]  rx_data_6,
  input  logic          rx_lane_clk_7,
  input  logic          rx_rst_n_7,
  input  logic [127:0]  rx_data_7,

  // EAST
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,        // bits 35:32 are the top's own chains, joined by the scan step
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out
);

  // Clocks and resets of the top's own logic
  logic                core_clock;
  logic [31:0]         lane_scan_out;
  logic                ring_clock;
  logic                central_reset_n; // deskew, time base, registers
  logic                crossbar_reset_n;
  logic [7:0]          pair_reset_n;
  logic [1:0]          reader_reset_n;
  logic                egress_reset_n;
  logic                ring_reset_n;
  logic                count_reset_n;   // core reset released on ring_clock

  // Lanes
  logic [7:0][127:0]   trace_data;
  logic [7:0]          trace_valid;
  logic [7:0]          trace_last;
  logic [7:0]          trace_credit;
  logic [7:0]          deskew_arm;
  logic [7:0]          deskew_marker;
  logic [7:0]          deskew_release;
  logic [7:0]          lane_locked;
  logic [7:0][63:0]    timestamp;
  logic [7:0]          ring_valid;
  logic [7:0][15:0]    ring_data;

  // Trace path
  logic [7:0]          pair_valid;
  logic [7:0][127:0]   pair_data;
  logic [7:0]          pair_last;
  logic [7:0]          read_grant;
  logic [7:0]          write_next;
  logic [7:0]          has_words;
  logic [7:0]          read_valid;
  logic [7:0][1:0]     read_count;
  logic [7:0][511:0]   read_data;
  logic [1:0]          beat_ready;
  logic [1:0][1023:0]  beat_data;
  logic [1:0][2:0]     beat_words;
  logic [1:0][1:0]     beat_pair;
  logic [1:0]          beat_take;
  logic                beat_sent;

  // Registers and ring
  logic [3:0]          port_mode;
  logic [23:0]         trace_map;
  logic [23:0]         trace_map_applied;
  logic [7:0]          record_dropped;
  logic [7:0]          lane_released;
  logic [7:0]          deskew_error;
  logic [63:0]         time_count;
  logic                node_out_valid;
  logic [15:0]         node_out_data;
  logic                req_valid;
  logic                req_write;
  logic [7:0]          req_addr;
  logic [31:0]         req_wdata;
  logic                rsp_valid;
  logic                rsp_error;
  logic [31:0]         rsp_rdata;
  logic                reg_valid;
  logic                reg_write;
  logic [7:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [31:0]         reg_rdata;
  logic                reg_error;
  logic                dropped_toggle;

  // CLOCKS AND RESETS
  // Each partition muxes and synchronizes its own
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

  // The core reset is released by a synchronizer in each region of the die, so that no release
  // net crosses the outline. Regions leave reset up to a cycle apart, and none of them moves data
  // before the lanes have taken credits from the crossbar, many cycles later.
  lcf_reset_sync u_central_reset_sync (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (central_reset_n)
  );

  lcf_reset_sync u_crossbar_reset_sync (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (crossbar_reset_n)
  );

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair_reset
    lcf_reset_sync u_reset_sync (
      .clk       (core_clock),
      .arst_n    (core_rst_n),
      .test_mode (test_mode),
      .rst_n     (pair_reset_n[pair])
    );
  end

  for (genvar engine = 0; engine < 2; engine++) begin : g_reader_reset
    lcf_reset_sync u_reset_sync (
      .clk       (core_clock),
      .arst_n    (core_rst_n),
      .test_mode (test_mode),
      .rst_n     (reader_reset_n[engine])
    );
  end

  lcf_reset_sync u_egress_reset_sync (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (egress_reset_n)
  );

  lcf_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_reset_n)
  );

  lcf_reset_sync u_count_reset_sync (
    .clk       (ring_clock),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (count_reset_n)
  );

  // LANE PARTITIONS
  // The internal ring runs from the master through lanes 0 to 7 and back
  lcf_lane u_lane_0 (
    .rx_lane_clk    (rx_lane_clk_0),
    .rx_rst_n       (rx_rst_n_0),
    .rx_data        (rx_data_0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trace_data     (trace_data[0]),
    .trace_valid    (trace_valid[0]),
    .trace_last     (trace_last[0]),
    .trace_credit   (trace_credit[0]),
    .deskew_arm     (deskew_arm[0]),
    .deskew_marker  (deskew_marker[0]),
    .deskew_release (deskew_release[0]),
    .lane_locked    (lane_locked[0]),
    .timestamp      (timestamp[0]),
    .lane_index     (3'd0),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (lane_scan_out[3:0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (node_out_valid),
    .ring_in_data   (node_out_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0])
  );

  lcf_lane u_lane_1 (
    .rx_lane_clk    (rx_lane_clk_1),
    .rx_rst_n       (rx_rst_n_1),
    .rx_data        (rx_data_1),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trace_data     (trace_data[1]),
    .trace_valid    (trace_valid[1]),
    .trace_last     (trace_last[1]),
    .trace_credit   (trace_credit[1]),
    .deskew_arm     (deskew_arm[1]),
    .deskew_marker  (deskew_marker[1]),
    .deskew_release (deskew_release[1]),
    .lane_locked    (lane_locked[1]),
    .timestamp      (timestamp[1]),
    .lane_index     (3'd1),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (lane_scan_out[7:4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  lcf_lane u_lane_2 (
    .rx_lane_clk    (rx_lane_clk_2),
    .rx_rst_n       (rx_rst_n_2),
    .rx_data        (rx_data_2),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trace_data     (trace_data[2]),
    .trace_valid    (trace_valid[2]),
    .trace_last     (trace_last[2]),
    .trace_credit   (trace_credit[2]),
    .deskew_arm     (deskew_arm[2]),
    .deskew_marker  (deskew_marker[2]),
    .deskew_release (deskew_release[2]),
    .lane_locked    (lane_locked[2]),
    .timestamp      (timestamp[2]),
    .lane_index     (3'd2),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (lane_scan_out[11:8]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  lcf_lane u_lane_3 (
    .rx_lane_clk    (rx_lane_clk_3),
    .rx_rst_n       (rx_rst_n_3),
    .rx_data        (rx_data_3),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trace_data     (trace_data[3]),
    .trace_valid    (trace_valid[3]),
    .trace_last     (trace_last[3]),
    .trace_credit   (trace_credit[3]),
    .deskew_arm     (deskew_arm[3]),
    .deskew_marker  (deskew_marker[3]),
    .deskew_release (deskew_release[3]),
    .lane_locked    (lane_locked[3]),
    .timestamp      (timestamp[3]),
    .lane_index     (3'd3),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (lane_scan_out[15:12]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  lcf_lane u_lane_4 (
    .rx_lane_clk    (rx_lane_clk_4),
    .rx_rst_n       (rx_rst_n_4),
    .rx_data        (rx_data_4),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trace_data     (trace_data[4]),
    .trace_valid    (trace_valid[4]),
    .trace_last     (trace_last[4]),
    .trace_credit   (trace_credit[4]),
    .deskew_arm     (deskew_arm[4]),
    .deskew_marker  (deskew_marker[4]),
    .deskew_release (deskew_release[4]),
    .lane_locked    (lane_locked[4]),
    .timestamp      (timestamp[4]),
    .lane_index     (3'd4),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (lane_scan_out[19:16]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

  lcf_lane u_lane_5 (
    .rx_lane_clk    (rx_lane_clk_5),
    .rx_rst_n       (rx_rst_n_5),
    .rx_data        (rx_data_5),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trace_data     (trace_data[5]),
    .trace_valid    (trace_valid[5]),
    .trace_last     (trace_last[5]),
    .trace_credit   (trace_credit[5]),
    .deskew_arm     (deskew_arm[5]),
    .deskew_marker  (deskew_marker[5]),
    .deskew_release (deskew_release[5]),
    .lane_locked    (lane_locked[5]),
    .timestamp      (timestamp[5]),
    .lane_index     (3'd5),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (lane_scan_out[23:20]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5])
  );

  lcf_lane u_lane_6 (
    .rx_lane_clk    (rx_lane_clk_6),
    .rx_rst_n       (rx_rst_n_6),
    .rx_data        (rx_data_6),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trace_data     (trace_data[6]),
    .trace_valid    (trace_valid[6]),
    .trace_last     (trace_last[6]),
    .trace_credit   (trace_credit[6]),
    .deskew_arm     (deskew_arm[6]),
    .deskew_marker  (deskew_marker[6]),
    .deskew_release (deskew_release[6]),
    .lane_locked    (lane_locked[6]),
    .timestamp      (timestamp[6]),
    .lane_index     (3'd6),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (lane_scan_out[27:24]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6])
  );

  lcf_lane u_lane_7 (
    .rx_lane_clk    (rx_lane_clk_7),
    .rx_rst_n       (rx_rst_n_7),
    .rx_data        (rx_data_7),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trace_data     (trace_data[7]),
    .trace_valid    (trace_valid[7]),
    .trace_last     (trace_last[7]),
    .trace_credit   (trace_credit[7]),
    .deskew_arm     (deskew_arm[7]),
    .deskew_marker  (deskew_marker[7]),
    .deskew_release (deskew_release[7]),
    .lane_locked    (lane_locked[7]),
    .timestamp      (timestamp[7]),
    .lane_index     (3'd7),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (lane_scan_out[31:28]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7])
  );

  // SCAN OUTPUTS
  // The partitions' chains leave through gates that hold the pins low outside test mode, so no
  // functional path crosses the die to them. The top's own chains are stitched by the scan step.
  assign scan_out[31:0] = lane_scan_out & {32{test_mode}};
  assign scan_out[35:32] = 4'h0;

  // DESKEW AND TIME BASE
  lcf_deskew_ctrl u_deskew_ctrl (
    .clk            (core_clock),
    .rst_n          (central_reset_n),
    .port_mode      (port_mode),
    .lane_locked    (lane_locked),
    .deskew_marker  (deskew_marker),
    .deskew_arm     (deskew_arm),
    .deskew_release (deskew_release),
    .lane_released  (lane_released),
    .deskew_error   (deskew_error)
  );

  lcf_time_base u_time_base (
    .clk       (core_clock),
    .rst_n     (central_reset_n),
    .count     (time_count),
    .timestamp (timestamp)
  );

  // TRACE PATH
  lcf_crossbar u_crossbar (
    .clk               (core_clock),
    .rst_n             (crossbar_reset_n),
    .lane_valid        (trace_valid),
    .lane_data         (trace_data),
    .lane_last         (trace_last),
    .lane_credit       (trace_credit),
    .trace_map         (trace_map),
    .trace_map_applied (trace_map_applied),
    .record_dropped    (record_dropped),
    .pair_rst_n        (pair_reset_n),
    .pair_valid        (pair_valid),
    .pair_data         (pair_data),
    .pair_last         (pair_last),
    .pair_freed        (read_count)
  );

  lcf_bank_pair u_pair_0 (
    .clk        (core_clock),
    .rst_n      (pair_reset_n[0]),
    .in_valid   (pair_valid[0]),
    .in_data    (pair_data[0]),
    .in_last    (pair_last[0]),
    .read_grant (read_grant[0]),
    .write_next (write_next[0]),
    .has_words  (has_words[0]),
    .read_valid (read_valid[0]),
    .read_count (read_count[0]),
    .read_data  (read_data[0])
  );

  lcf_bank_pair u_pair_1 (
    .clk        (core_clock),
    .rst_n      (pair_reset_n[1]),
    .in_valid   (pair_valid[1]),
    .in_data    (pair_data[1]),
    .in_last    (pair_last[1]),
    .read_grant (read_grant[1]),
    .write_next (write_next[1]),
    .has_words  (has_words[1]),
    .read_valid (read_valid[1]),
    .read_count (read_count[1]),
    .read_data  (read_data[1])
  );

  lcf_bank_pair u_pair_2 (
    .clk        (core_clock),
    .rst_n      (pair_reset_n[2]),
    .in_valid   (pair_valid[2]),
    .in_data    (pair_data[2]),
    .in_last    (pair_last[2]),
    .read_grant (read_grant[2]),
    .write_next (write_next[2]),
    .has_words  (has_words[2]),
    .read_valid (read_valid[2]),
    .read_count (read_count[2]),
    .read_data  (read_data[2])
  );

  lcf_bank_pair u_pair_3 (
    .clk        (core_clock),
    .rst_n      (pair_reset_n[3]),
    .in_valid   (pair_valid[3]),
    .in_data    (pair_data[3]),
    .in_last    (pair_last[3]),
    .read_grant (read_grant[3]),
    .write_next (write_next[3]),
    .has_words  (has_words[3]),
    .read_valid (read_valid[3]),
    .read_count (read_count[3]),
    .read_data  (read_data[3])
  );

  lcf_bank_pair u_pair_4 (
    .clk        (core_clock),
    .rst_n      (pair_reset_n[4]),
    .in_valid   (pair_valid[4]),
    .in_data    (pair_data[4]),
    .in_last    (pair_last[4]),
    .read_grant (read_grant[4]),
    .write_next (write_next[4]),
    .has_words  (has_words[4]),
    .read_valid (read_valid[4]),
    .read_count (read_count[4]),
    .read_data  (read_data[4])
  );

  lcf_bank_pair u_pair_5 (
    .clk        (core_clock),
    .rst_n      (pair_reset_n[5]),
    .in_valid   (pair_valid[5]),
    .in_data    (pair_data[5]),
    .in_last    (pair_last[5]),
    .read_grant (read_grant[5]),
    .write_next (write_next[5]),
    .has_words  (has_words[5]),
    .read_valid (read_valid[5]),
    .read_count (read_count[5]),
    .read_data  (read_data[5])
  );

  lcf_bank_pair u_pair_6 (
    .clk        (core_clock),
    .rst_n      (pair_reset_n[6]),
    .in_valid   (pair_valid[6]),
    .in_data    (pair_data[6]),
    .in_last    (pair_last[6]),
    .read_grant (read_grant[6]),
    .write_next (write_next[6]),
    .has_words  (has_words[6]),
    .read_valid (read_valid[6]),
    .read_count (read_count[6]),
    .read_data  (read_data[6])
  );

  lcf_bank_pair u_pair_7 (
    .clk        (core_clock),
    .rst_n      (pair_reset_n[7]),
    .in_valid   (pair_valid[7]),
    .in_data    (pair_data[7]),
    .in_last    (pair_last[7]),
    .read_grant (read_grant[7]),
    .write_next (write_next[7]),
    .has_words  (has_words[7]),
    .read_valid (read_valid[7]),
    .read_count (read_count[7]),
    .read_data  (read_data[7])
  );

  lcf_reader u_reader_0 (
    .clk           (core_clock),
    .rst_n         (reader_reset_n[0]),
    .write_next    (write_next[3:0]),
    .has_words     (has_words[3:0]),
    .read_grant    (read_grant[3:0]),
    .read_valid    (read_valid[3:0]),
    .read_count    (read_count[3:0]),
    .read_data     (read_data[3:0]),
    .beat_ready    (beat_ready[0]),
    .beat_data     (beat_data[0]),
    .beat_words    (beat_words[0]),
    .beat_pair     (beat_pair[0]),
    .beat_take     (beat_take[0])
  );

  lcf_reader u_reader_1 (
    .clk           (core_clock),
    .rst_n         (reader_reset_n[1]),
    .write_next    (write_next[7:4]),
    .has_words     (has_words[7:4]),
    .read_grant    (read_grant[7:4]),
    .read_valid    (read_valid[7:4]),
    .read_count    (read_count[7:4]),
    .read_data     (read_data[7:4]),
    .beat_ready    (beat_ready[1]),
    .beat_data     (beat_data[1]),
    .beat_words    (beat_words[1]),
    .beat_pair     (beat_pair[1]),
    .beat_take     (beat_take[1])
  );

  lcf_egress u_egress (
    .clk           (core_clock),
    .rst_n         (egress_reset_n),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_words    (beat_words),
    .beat_pair     (beat_pair),
    .beat_take     (beat_take),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tdest  (egress_tdest),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .beat_sent     (beat_sent)
  );

  // Every beat is one pair's and ends there
  assign egress_tlast = 1'b1;

  // REGISTER RING
  lcf_ring_master u_ring_master (
    .clk            (ring_clock),
    .rst_n          (ring_reset_n),
    .count_rst_n    (count_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .node_out_valid (node_out_valid),
    .node_out_data  (node_out_data),
    .node_in_valid  (ring_valid[7]),
    .node_in_data   (ring_data[7]),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_rdata      (rsp_rdata),
    .dropped_toggle (dropped_toggle)
  );

  lcf_reg_bridge u_reg_bridge (
    .ring_clk   (ring_clock),
    .ring_rst_n (ring_reset_n),
    .core_clk   (core_clock),
    .core_rst_n (central_reset_n),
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

  lcf_top_regs u_top_regs (
    .clk                 (core_clock),
    .rst_n               (central_reset_n),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .port_mode           (port_mode),
    .trace_map           (trace_map),
    .trace_map_applied   (trace_map_applied),
    .lane_armed          (deskew_arm),
    .lane_released       (lane_released),
    .time_count          (time_count),
    .ring_dropped_toggle (dropped_toggle),
    .deskew_error        (deskew_error),
    .crossbar_dropped    (record_dropped),
    .egress_beat         (beat_sent)
  );

endmodule

// Lane registers driving the lane crossings, connected as in the lane partition.
module spacing_path
  import lcf_pkg::*;
(
  input  logic              test_mode,
  input  logic              lane_clk,
  input  logic              lane_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic [2:0]        lane_index,

  // REGISTER ACCESS
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,
  output logic              capture_en,
  output logic              idle_suppress,
  output logic [4:0]        trace_length,
  input  logic              holding,
  input  logic              threshold_set,
  input  logic [9:0]        credits,
  input  logic              deskew_timeout,
  input  logic              record_sent,
  input  logic              record_dropped,
  input  logic              idle_flit,
  input  logic [23:0][31:0] error_counts,
  output logic [23:0]       error_clear,

  // LANE STATUS
  input  logic              locked,
  input  logic              lock_lost,
  input  logic              marker_miss,
  input  logic              slip,
  input  logic [5:0]        occupancy,
  output logic [12:0]       spacing_lane,
  output logic              locked_core
);

  logic        lock_lost_core;
  logic        marker_miss_core;
  logic        slip_core;
  logic [5:0]  high_water;
  logic        high_water_clear;
  logic [12:0] spacing_core;
  logic        spacing_update;

  lcf_lane_cdc u_lane_cdc (
    .test_mode        (test_mode),
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_n),
    .locked           (locked),
    .lock_lost        (lock_lost),
    .marker_miss      (marker_miss),
    .slip             (slip),
    .occupancy        (occupancy),
    .spacing          (spacing_lane),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .locked_core      (locked_core),
    .lock_lost_core   (lock_lost_core),
    .marker_miss_core (marker_miss_core),
    .slip_core        (slip_core),
    .high_water_core  (high_water),
    .high_water_clear (high_water_clear),
    .spacing_core     (spacing_core),
    .spacing_update   (spacing_update)
  );

  lcf_lane_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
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
    .locked           (locked_core),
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

endmodule

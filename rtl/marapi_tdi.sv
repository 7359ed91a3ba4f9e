// TDI compensator top level

module marapi_tdi (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_sol,
  input  logic [95:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_sol,
  output logic [31:0] out_data,

  input  logic        met_clk,
  input  logic        met_rst_n,
  input  logic        met_valid,
  output logic        met_ready,
  input  logic [31:0] met_data,

  output logic        sts_overflow,
  output logic        sts_clamped,
  output logic        sts_line_cut,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int unsigned STATION_WIDTH = 36;

  logic                          core_rst_n;
  logic                          unused_scan_in;

  logic                          line_start;
  logic                          line_first;
  logic                          line_cut;
  logic                          line_keep;
  logic                          overflow;
  logic                          busy_clear;
  logic [2:0]                    busy_clear_slot;

  logic [3:0]                    pix_valid;
  logic [3:0]                    pix_sol;
  logic [3:0]                    pix_keep;
  logic [3:0][11:0]              pix_lane_a;
  logic [3:0][11:0]              pix_lane_b;
  logic [3:0][11:0]              pix_halo;

  logic                          read_rst_n;
  logic                          word_valid;
  logic [31:0]                   word_data;
  logic                          word_take;

  logic                          sample_valid;
  logic [15:0]                   sample_shift;
  logic [15:0]                   sample_yaw;
  logic [15:0]                   sample_mag;
  logic [3:0]                    sample_steps;
  logic                          drift_busy;
  logic                          clear_overflow;
  logic                          clear_clamped;
  logic                          clear_line_cut;
  logic                          line_cut_flag;
  logic                          clamped;

  logic                          unit_drift_valid;
  logic [1:0]                    unit_drift_row;
  logic [12:0]                   unit_drift_offset;
  logic [11:0]                   unit_drift_slope;
  logic                          unit_drift_step;
  logic                          parser_cfg_valid;
  logic [7:0]                    parser_cfg_addr;
  logic [15:0]                   parser_cfg_data;

  logic                          drift_valid;
  logic [1:0]                    drift_row;
  logic [12:0]                   drift_offset;
  logic [11:0]                   drift_slope;
  logic                          drift_step;
  logic                          cfg_valid;
  logic [7:0]                    cfg_addr;
  logic [15:0]                   cfg_data;

  logic [3:0]                    part_valid;
  logic [3:0]                    part_ready;
  logic [3:0]                    part_sol;
  logic [3:0][2:0]               part_slot;
  logic [3:0][31:0]              part_data;

  logic [3:0]                    res_valid;
  logic [3:0]                    res_ready;
  logic [3:0]                    res_sol;
  logic [3:0][2:0]               res_slot;
  logic [3:0][31:0]              res_data;

  logic                          hop_1_0_valid;
  logic                          hop_1_0_ready;
  logic [STATION_WIDTH-1:0]      hop_1_0_data;
  logic                          hop_2_0_valid;
  logic                          hop_2_0_ready;
  logic [STATION_WIDTH-1:0]      hop_2_0_data;
  logic                          hop_2_1_valid;
  logic                          hop_2_1_ready;
  logic [STATION_WIDTH-1:0]      hop_2_1_data;
  logic                          hop_3_0_valid;
  logic                          hop_3_0_ready;
  logic [STATION_WIDTH-1:0]      hop_3_0_data;
  logic                          hop_3_1_valid;
  logic                          hop_3_1_ready;
  logic [STATION_WIDTH-1:0]      hop_3_1_data;
  logic                          hop_3_2_valid;
  logic                          hop_3_2_ready;
  logic [STATION_WIDTH-1:0]      hop_3_2_data;

  // Synchronize the core reset
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Distribute the ingress and decide keep
  lane_distributor u_lane_distributor (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pin_rst_n  (rst_n),
    .in_valid   (in_valid),
    .in_sol     (in_sol),
    .in_data    (in_data),
    .line_start (line_start),
    .line_first (line_first),
    .line_cut   (line_cut),
    .line_keep  (line_keep),
    .pix_valid  (pix_valid),
    .pix_sol    (pix_sol),
    .pix_keep   (pix_keep),
    .pix_lane_a (pix_lane_a),
    .pix_lane_b (pix_lane_b),
    .pix_halo   (pix_halo)
  );

  line_control u_line_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .line_start      (line_start),
    .line_first      (line_first),
    .line_cut        (line_cut),
    .line_keep       (line_keep),
    .busy_clear      (busy_clear),
    .busy_clear_slot (busy_clear_slot),
    .overflow_clear  (clear_overflow),
    .line_cut_clear  (clear_line_cut),
    .sts_overflow    (overflow),
    .sts_line_cut    (line_cut_flag)
  );

  // Receive metrology and decode packets
  met_receiver u_met_receiver (
    .clk        (clk),
    .rst_n      (rst_n),
    .met_clk    (met_clk),
    .met_rst_n  (met_rst_n),
    .test_mode  (test_mode),
    .met_valid  (met_valid),
    .met_ready  (met_ready),
    .met_data   (met_data),
    .read_rst_n (read_rst_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_take  (word_take)
  );

  packet_parser u_packet_parser (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .read_rst_n     (read_rst_n),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_take      (word_take),
    .hold           (drift_busy),
    .sample_valid   (sample_valid),
    .sample_shift   (sample_shift),
    .sample_yaw     (sample_yaw),
    .sample_mag     (sample_mag),
    .sample_steps   (sample_steps),
    .cfg_valid      (parser_cfg_valid),
    .cfg_addr       (parser_cfg_addr),
    .cfg_data       (parser_cfg_data),
    .clear_overflow (clear_overflow),
    .clear_clamped  (clear_clamped),
    .clear_line_cut (clear_line_cut)
  );

  drift_unit u_drift_unit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .sample_valid  (sample_valid),
    .sample_shift  (sample_shift),
    .sample_yaw    (sample_yaw),
    .sample_mag    (sample_mag),
    .sample_steps  (sample_steps),
    .busy          (drift_busy),
    .drift_valid   (unit_drift_valid),
    .drift_row     (unit_drift_row),
    .drift_offset  (unit_drift_offset),
    .drift_slope   (unit_drift_slope),
    .drift_step    (unit_drift_step),
    .clear_clamped (clear_clamped),
    .sts_clamped   (clamped)
  );

  config_station u_config_station (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .drift_valid_in  (unit_drift_valid),
    .drift_row_in    (unit_drift_row),
    .drift_offset_in (unit_drift_offset),
    .drift_slope_in  (unit_drift_slope),
    .drift_step_in   (unit_drift_step),
    .cfg_valid_in    (parser_cfg_valid),
    .cfg_addr_in     (parser_cfg_addr),
    .cfg_data_in     (parser_cfg_data),
    .drift_valid     (drift_valid),
    .drift_row       (drift_row),
    .drift_offset    (drift_offset),
    .drift_slope     (drift_slope),
    .drift_step      (drift_step),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  // Place the partitions, west to east
  // Each partition synchronizes the reset pin itself. Taking the pin rather than the core
  // reset lets every partition see the pin's falling edge, also in a simulation that starts
  // with the core reset already low; the beat pipeline of two stations keeps the first
  // accepted beat behind the partitions' release.
  tdi_partition u_partition_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .part_id      (2'd0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .pix_valid    (pix_valid[0]),
    .pix_sol      (pix_sol[0]),
    .pix_keep     (pix_keep[0]),
    .pix_lane_a   (pix_lane_a[0]),
    .pix_lane_b   (pix_lane_b[0]),
    .pix_halo     (pix_halo[0]),
    .drift_valid  (drift_valid),
    .drift_row    (drift_row),
    .drift_offset (drift_offset),
    .drift_slope  (drift_slope),
    .drift_step   (drift_step),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .res_valid    (part_valid[0]),
    .res_ready    (part_ready[0]),
    .res_sol      (part_sol[0]),
    .res_slot     (part_slot[0]),
    .res_data     (part_data[0])
  );

  tdi_partition u_partition_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .part_id      (2'd1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .pix_valid    (pix_valid[1]),
    .pix_sol      (pix_sol[1]),
    .pix_keep     (pix_keep[1]),
    .pix_lane_a   (pix_lane_a[1]),
    .pix_lane_b   (pix_lane_b[1]),
    .pix_halo     (pix_halo[1]),
    .drift_valid  (drift_valid),
    .drift_row    (drift_row),
    .drift_offset (drift_offset),
    .drift_slope  (drift_slope),
    .drift_step   (drift_step),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .res_valid    (part_valid[1]),
    .res_ready    (part_ready[1]),
    .res_sol      (part_sol[1]),
    .res_slot     (part_slot[1]),
    .res_data     (part_data[1])
  );

  tdi_partition u_partition_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .part_id      (2'd2),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .pix_valid    (pix_valid[2]),
    .pix_sol      (pix_sol[2]),
    .pix_keep     (pix_keep[2]),
    .pix_lane_a   (pix_lane_a[2]),
    .pix_lane_b   (pix_lane_b[2]),
    .pix_halo     (pix_halo[2]),
    .drift_valid  (drift_valid),
    .drift_row    (drift_row),
    .drift_offset (drift_offset),
    .drift_slope  (drift_slope),
    .drift_step   (drift_step),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .res_valid    (part_valid[2]),
    .res_ready    (part_ready[2]),
    .res_sol      (part_sol[2]),
    .res_slot     (part_slot[2]),
    .res_data     (part_data[2])
  );

  tdi_partition u_partition_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .part_id      (2'd3),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .pix_valid    (pix_valid[3]),
    .pix_sol      (pix_sol[3]),
    .pix_keep     (pix_keep[3]),
    .pix_lane_a   (pix_lane_a[3]),
    .pix_lane_b   (pix_lane_b[3]),
    .pix_halo     (pix_halo[3]),
    .drift_valid  (drift_valid),
    .drift_row    (drift_row),
    .drift_offset (drift_offset),
    .drift_slope  (drift_slope),
    .drift_step   (drift_step),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .res_valid    (part_valid[3]),
    .res_ready    (part_ready[3]),
    .res_sol      (part_sol[3]),
    .res_slot     (part_slot[3]),
    .res_data     (part_data[3])
  );

  // Take partition 0 straight to the merger beside it
  assign res_valid[0]  = part_valid[0];
  assign part_ready[0] = res_ready[0];
  assign res_sol[0]    = part_sol[0];
  assign res_slot[0]   = part_slot[0];
  assign res_data[0]   = part_data[0];

  // Carry partition 1 west, one hop
  result_station #(
    .WIDTH (STATION_WIDTH)
  ) u_station_1_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (part_valid[1]),
    .in_ready  (part_ready[1]),
    .in_data   ({part_sol[1], part_slot[1], part_data[1]}),
    .out_valid (hop_1_0_valid),
    .out_ready (hop_1_0_ready),
    .out_data  (hop_1_0_data)
  );

  assign res_valid[1]                       = hop_1_0_valid;
  assign hop_1_0_ready                      = res_ready[1];
  assign {res_sol[1], res_slot[1], res_data[1]} = hop_1_0_data;

  // Carry partition 2 west, two hops
  result_station #(
    .WIDTH (STATION_WIDTH)
  ) u_station_2_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (part_valid[2]),
    .in_ready  (part_ready[2]),
    .in_data   ({part_sol[2], part_slot[2], part_data[2]}),
    .out_valid (hop_2_0_valid),
    .out_ready (hop_2_0_ready),
    .out_data  (hop_2_0_data)
  );

  result_station #(
    .WIDTH (STATION_WIDTH)
  ) u_station_2_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (hop_2_0_valid),
    .in_ready  (hop_2_0_ready),
    .in_data   (hop_2_0_data),
    .out_valid (hop_2_1_valid),
    .out_ready (hop_2_1_ready),
    .out_data  (hop_2_1_data)
  );

  assign res_valid[2]                       = hop_2_1_valid;
  assign hop_2_1_ready                      = res_ready[2];
  assign {res_sol[2], res_slot[2], res_data[2]} = hop_2_1_data;

  // Carry partition 3 west, three hops
  result_station #(
    .WIDTH (STATION_WIDTH)
  ) u_station_3_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (part_valid[3]),
    .in_ready  (part_ready[3]),
    .in_data   ({part_sol[3], part_slot[3], part_data[3]}),
    .out_valid (hop_3_0_valid),
    .out_ready (hop_3_0_ready),
    .out_data  (hop_3_0_data)
  );

  result_station #(
    .WIDTH (STATION_WIDTH)
  ) u_station_3_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (hop_3_0_valid),
    .in_ready  (hop_3_0_ready),
    .in_data   (hop_3_0_data),
    .out_valid (hop_3_1_valid),
    .out_ready (hop_3_1_ready),
    .out_data  (hop_3_1_data)
  );

  result_station #(
    .WIDTH (STATION_WIDTH)
  ) u_station_3_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (hop_3_1_valid),
    .in_ready  (hop_3_1_ready),
    .in_data   (hop_3_1_data),
    .out_valid (hop_3_2_valid),
    .out_ready (hop_3_2_ready),
    .out_data  (hop_3_2_data)
  );

  assign res_valid[3]                       = hop_3_2_valid;
  assign hop_3_2_ready                      = res_ready[3];
  assign {res_sol[3], res_slot[3], res_data[3]} = hop_3_2_data;

  // Merge the results onto the output port
  output_merger u_output_merger (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_sol         (res_sol),
    .res_slot        (res_slot),
    .res_data        (res_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_sol         (out_sol),
    .out_data        (out_data),
    .busy_clear      (busy_clear),
    .busy_clear_slot (busy_clear_slot)
  );

  status_port u_status_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .overflow     (overflow),
    .clamped      (clamped),
    .line_cut     (line_cut_flag),
    .sts_overflow (sts_overflow),
    .sts_clamped  (sts_clamped),
    .sts_line_cut (sts_line_cut)
  );

  // Leave the top chains to scan insertion
  assign scan_out[19:16] = '0;
  assign unused_scan_in  = ^scan_in[19:16];

endmodule

// Resampling partition

module tdi_partition
  import tdi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic        pix_keep,
  input  logic [11:0] pix_lane_a,
  input  logic [11:0] pix_lane_b,
  input  logic [11:0] pix_halo,
  input  logic        drift_valid,
  input  logic [1:0]  drift_row,
  input  logic [12:0] drift_offset,
  input  logic [11:0] drift_slope,
  input  logic        drift_step,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_sol,
  output logic [2:0]  res_slot,
  output logic [31:0] res_data
);

  localparam int LANES = RESAMPLER_LANES;

  logic              core_rst_n;

  // Port registers
  logic              pix_valid_q;
  logic              pix_sol_q;
  logic              pix_keep_q;
  pixel_t            pix_lane_a_q;
  pixel_t            pix_lane_b_q;
  pixel_t            pix_halo_q;
  logic              drift_valid_q;
  logic [1:0]        drift_row_q;
  logic [12:0]       drift_offset_q;
  logic [11:0]       drift_slope_q;
  logic              drift_step_q;
  logic              cfg_valid_q;
  logic [7:0]        cfg_addr_q;
  logic [15:0]       cfg_data_q;
  logic [1:0]        part_id_q;

  // Registers and phase generation
  logic [3:0][12:0]  shadow_offset;
  logic [3:0][11:0]  shadow_slope;
  logic [3:0]        shadow_step;
  logic [3:0]        shadow_row_enable;
  logic              build_request;
  logic [1:0]        build_row;
  logic              generator_request;
  logic [7:0]        generator_address;
  logic [63:0]       generator_data;
  logic              generator_grant;
  logic [3:0][4:0]   first_shift;
  logic [3:0][4:0]   last_shift;

  // Row buffers
  logic              line_start;
  logic              line_keep;
  logic              line_cut;
  logic [2:0]        line_number_next;
  logic [1:0]        row_write_enable;
  logic [1:0][7:0]   row_write_address;
  logic [1:0][31:0]  row_write_data;
  logic              queued_valid;
  logic              queued_bank;
  logic [7:0]        queued_address;
  logic              row_done;
  row_token_t        row_done_token;
  logic              row_read_enable;
  logic [7:0]        row_read_address;
  logic [1:0][31:0]  row_read_data;

  // Phase table
  logic              phase_read_enable;
  logic [7:0]        phase_read_address;
  logic [63:0]       phase_read_data;

  // Lanes and accumulator
  logic                            lane_valid;
  logic [LANES-1:0][3:0][11:0]     lane_taps;
  logic [LANES-1:0][4:0]           lane_phase;
  logic [LANES-1:0]                lane_enable;
  logic [LANES-1:0]                lane_out_valid;
  logic [LANES-1:0][11:0]          lane_value;
  logic              group_valid;
  logic [6:0]        group_index;
  logic [1:0]        group_row;
  logic [2:0]        group_line;
  logic              group_step;
  logic              group_first;
  logic              group_last;
  logic [1:0]        acc_a_read_enable;
  logic [1:0][8:0]   acc_a_address;
  logic [1:0][31:0]  acc_a_read_data;
  logic [1:0]        acc_b_enable;
  logic [1:0]        acc_b_write_enable;
  logic [1:0][8:0]   acc_b_address;
  logic [1:0][31:0]  acc_b_write_data;
  logic [1:0][31:0]  acc_b_read_data;

  assign scan_out = 4'd0;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Register the ports; these flops take the port reset so that a beat sent in the
  // first cycle after the top's reset is held until the core reset here releases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_q <= 1'b0;
      pix_sol_q <= 1'b0;
      pix_keep_q <= 1'b0;
      pix_lane_a_q <= '0;
      pix_lane_b_q <= '0;
      pix_halo_q <= '0;
      drift_valid_q <= 1'b0;
      drift_row_q <= '0;
      drift_offset_q <= '0;
      drift_slope_q <= '0;
      drift_step_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_data_q <= '0;
      part_id_q <= '0;
    end else begin
      pix_valid_q <= pix_valid;
      pix_sol_q <= pix_sol;
      pix_keep_q <= pix_keep;
      pix_lane_a_q <= pix_lane_a;
      pix_lane_b_q <= pix_lane_b;
      pix_halo_q <= pix_halo;
      drift_valid_q <= drift_valid;
      drift_row_q <= drift_row;
      drift_offset_q <= drift_offset;
      drift_slope_q <= drift_slope;
      drift_step_q <= drift_step;
      cfg_valid_q <= cfg_valid;
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data;
      part_id_q <= part_id;
    end
  end

  register_block u_register_block (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .cfg_valid         (cfg_valid_q),
    .cfg_address       (cfg_addr_q),
    .cfg_data          (cfg_data_q),
    .drift_valid       (drift_valid_q),
    .drift_row         (drift_row_q),
    .drift_offset      (drift_offset_q),
    .drift_slope       (drift_slope_q),
    .drift_step        (drift_step_q),
    .line_start        (line_start),
    .shadow_offset     (shadow_offset),
    .shadow_slope      (shadow_slope),
    .shadow_step       (shadow_step),
    .shadow_row_enable (shadow_row_enable)
  );

  row_writer u_row_writer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pix_valid        (pix_valid_q),
    .pix_sol          (pix_sol_q),
    .pix_keep         (pix_keep_q),
    .pix_lane_a       (pix_lane_a_q),
    .pix_lane_b       (pix_lane_b_q),
    .pix_halo         (pix_halo_q),
    .line_start       (line_start),
    .line_keep        (line_keep),
    .line_cut         (line_cut),
    .line_number_next (line_number_next),
    .write_enable     (row_write_enable),
    .write_address    (row_write_address),
    .write_data       (row_write_data),
    .queued_valid     (queued_valid),
    .queued_bank      (queued_bank),
    .queued_address   (queued_address),
    .row_done         (row_done),
    .row_done_token   (row_done_token)
  );

  // Row buffer banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_row_bank
    sram_row_bank u_row_bank (
      .clk           (clk),
      .write_enable  (row_write_enable[bank]),
      .write_address (row_write_address[bank]),
      .write_data    (row_write_data[bank]),
      .read_enable   (row_read_enable),
      .read_address  (row_read_address),
      .read_data     (row_read_data[bank])
    );
  end

  phase_generator u_phase_generator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .part_id           (part_id_q),
    .shadow_offset     (shadow_offset),
    .shadow_slope      (shadow_slope),
    .shadow_step       (shadow_step),
    .shadow_row_enable (shadow_row_enable),
    .build_request     (build_request),
    .build_row         (build_row),
    .write_request     (generator_request),
    .write_address     (generator_address),
    .write_data        (generator_data),
    .write_grant       (generator_grant),
    .first_shift       (first_shift),
    .last_shift        (last_shift)
  );

  // Phase table, reads before generator writes
  assign generator_grant = generator_request && !phase_read_enable;

  sram_phase_table u_phase_table (
    .clk          (clk),
    .enable       (phase_read_enable | generator_request),
    .write_enable (generator_grant),
    .address      (phase_read_enable ? phase_read_address : generator_address),
    .write_data   (generator_data),
    .read_data    (phase_read_data)
  );

  tap_fetch u_tap_fetch (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .row_done              (row_done),
    .row_done_token        (row_done_token),
    .first_shift           (first_shift),
    .last_shift            (last_shift),
    .read_enable           (row_read_enable),
    .read_address          (row_read_address),
    .read_data             (row_read_data),
    .phase_read_enable     (phase_read_enable),
    .phase_read_address    (phase_read_address),
    .phase_read_data       (phase_read_data),
    .lane_valid            (lane_valid),
    .lane_taps             (lane_taps),
    .lane_phase            (lane_phase),
    .lane_enable           (lane_enable),
    .group_valid           (group_valid),
    .group_index           (group_index),
    .group_row             (group_row),
    .group_line            (group_line),
    .group_step            (group_step),
    .group_first           (group_first),
    .group_last            (group_last),
    .build_request         (build_request),
    .build_row             (build_row),
    .writer_enable         (row_write_enable),
    .writer_address        (row_write_address),
    .writer_queued_valid   (queued_valid),
    .writer_queued_bank    (queued_bank),
    .writer_queued_address (queued_address)
  );

  // Resampler lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    resampler_lane u_lane (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .in_valid  (lane_valid),
      .in_taps   (lane_taps[lane]),
      .in_phase  (lane_phase[lane]),
      .in_enable (lane_enable[lane]),
      .out_valid (lane_out_valid[lane]),
      .out_value (lane_value[lane])
    );
  end

  // Check that the lanes run in step
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
    end else begin
      assert (lane_out_valid == '0 || lane_out_valid == '1);
    end
  end

  accumulator u_accumulator (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .group_valid      (group_valid),
    .group_index      (group_index),
    .group_row        (group_row),
    .group_line       (group_line),
    .group_step       (group_step),
    .group_first      (group_first),
    .group_last       (group_last),
    .lane_value       (lane_value),
    .line_start       (line_start),
    .line_keep        (line_keep),
    .line_cut         (line_cut),
    .line_number_next (line_number_next),
    .row_done         (row_done),
    .a_read_enable    (acc_a_read_enable),
    .a_address        (acc_a_address),
    .a_read_data      (acc_a_read_data),
    .b_enable         (acc_b_enable),
    .b_write_enable   (acc_b_write_enable),
    .b_address        (acc_b_address),
    .b_write_data     (acc_b_write_data),
    .b_read_data      (acc_b_read_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_sol          (res_sol),
    .res_slot         (res_slot),
    .res_data         (res_data)
  );

  // Accumulator banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_acc_bank
    sram_acc_bank u_acc_bank (
      .clk            (clk),
      .a_read_enable  (acc_a_read_enable[bank]),
      .a_address      (acc_a_address[bank]),
      .a_read_data    (acc_a_read_data[bank]),
      .b_enable       (acc_b_enable[bank]),
      .b_write_enable (acc_b_write_enable[bank]),
      .b_address      (acc_b_address[bank]),
      .b_write_data   (acc_b_write_data[bank]),
      .b_read_data    (acc_b_read_data[bank])
    );
  end

endmodule

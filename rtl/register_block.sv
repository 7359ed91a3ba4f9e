// Partition registers and drift generations

module register_block (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              cfg_valid,
  input  logic [7:0]        cfg_address,
  input  logic [15:0]       cfg_data,
  input  logic              drift_valid,
  input  logic [1:0]        drift_row,
  input  logic [12:0]       drift_offset,
  input  logic [11:0]       drift_slope,
  input  logic              drift_step,
  input  logic              line_start,
  output logic [3:0][12:0]  shadow_offset,
  output logic [3:0][11:0]  shadow_slope,
  output logic [3:0]        shadow_step,
  output logic [3:0]        shadow_row_enable
);

  logic              gated_clk;
  logic [2:0][12:0]  staged_offset;
  logic [2:0][11:0]  staged_slope;
  logic [2:0]        staged_step;
  logic [3:0][12:0]  live_offset;
  logic [3:0][11:0]  live_slope;
  logic [3:0]        live_step;
  logic [3:0]        live_row_enable;
  logic              commit;
  logic              enable_write;

  // Clock the registers only for a write or a line start
  clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cfg_valid | drift_valid | line_start),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  assign commit = drift_valid & (drift_row == 2'd3);
  assign enable_write = cfg_valid & (cfg_address == 8'h00);

  // Stage drift rows 0 to 2
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_offset <= '0;
      staged_slope <= '0;
      staged_step <= '0;
    end else if (drift_valid && drift_row != 2'd3) begin
      staged_offset[drift_row] <= drift_offset;
      staged_slope[drift_row] <= drift_slope;
      staged_step[drift_row] <= drift_step;
    end
  end

  // Commit all four rows with row 3
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_offset <= '0;
      live_slope <= '0;
      live_step <= '0;
    end else if (commit) begin
      live_offset <= {drift_offset, staged_offset[2], staged_offset[1], staged_offset[0]};
      live_slope <= {drift_slope, staged_slope[2], staged_slope[1], staged_slope[0]};
      live_step <= {drift_step, staged_step[2], staged_step[1], staged_step[0]};
    end
  end

  // Write ROW_ENABLE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_row_enable <= 4'hF;
    end else if (enable_write) begin
      live_row_enable <= cfg_data[3:0];
    end
  end

  // Copy live values at each line start
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_offset <= '0;
      shadow_slope <= '0;
      shadow_step <= '0;
      shadow_row_enable <= 4'hF;
    end else if (line_start) begin
      shadow_offset <= live_offset;
      shadow_slope <= live_slope;
      shadow_step <= live_step;
      shadow_row_enable <= live_row_enable;
    end
  end

endmodule

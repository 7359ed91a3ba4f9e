// Configuration broadcast station

module config_station (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drift_valid_in,
  input  logic [1:0]  drift_row_in,
  input  logic [12:0] drift_offset_in,
  input  logic [11:0] drift_slope_in,
  input  logic        drift_step_in,
  input  logic        cfg_valid_in,
  input  logic [7:0]  cfg_addr_in,
  input  logic [15:0] cfg_data_in,

  output logic        drift_valid,
  output logic [1:0]  drift_row,
  output logic [12:0] drift_offset,
  output logic [11:0] drift_slope,
  output logic        drift_step,
  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_data
);

  // Forward the valid flags every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_valid <= 1'b0;
      cfg_valid   <= 1'b0;
    end else begin
      drift_valid <= drift_valid_in;
      cfg_valid   <= cfg_valid_in;
    end
  end

  // Load the payloads only with their valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_row    <= '0;
      drift_offset <= '0;
      drift_slope  <= '0;
      drift_step   <= 1'b0;
    end else if (drift_valid_in) begin
      drift_row    <= drift_row_in;
      drift_offset <= drift_offset_in;
      drift_slope  <= drift_slope_in;
      drift_step   <= drift_step_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_data <= '0;
    end else if (cfg_valid_in) begin
      cfg_addr <= cfg_addr_in;
      cfg_data <= cfg_data_in;
    end
  end

endmodule

// Four-tap resampler lane

module resampler_lane
  import tdi_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            in_valid,
  input  logic [3:0][11:0] in_taps,
  input  logic [4:0]      in_phase,
  input  logic            in_enable,
  output logic            out_valid,
  output pixel_t          out_value
);

  logic            gated_clk;
  logic [23:0]     coefficients;
  logic            tap_valid;
  logic [3:0][11:0] taps;
  logic [3:0]      outer_first;
  logic [7:0]      inner_first;
  logic [7:0]      inner_second;
  logic [3:0]      outer_second;
  logic            tap_enable;
  logic            product_valid;
  logic [15:0]     product_first;
  logic [19:0]     product_second;
  logic [19:0]     product_third;
  logic [15:0]     product_fourth;
  logic            product_enable;
  logic signed [22:0] inner_sum;
  logic signed [22:0] outer_sum;
  logic signed [22:0] weighted_sum;
  logic signed [22:0] rounded;
  pixel_t          clamped;

  // Run the datapath only while samples pass through
  clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (in_valid | tap_valid | product_valid),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Look up the kernel; the outer taps are stored as magnitudes of negative weights
  always_comb begin
    case (in_phase)
      5'd0 : coefficients = {4'd0, 8'd128, 8'd0, 4'd0};
      5'd1 : coefficients = {4'd2, 8'd128, 8'd2, 4'd0};
      5'd2 : coefficients = {4'd4, 8'd127, 8'd5, 4'd0};
      5'd3 : coefficients = {4'd5, 8'd126, 8'd8, 4'd1};
      5'd4 : coefficients = {4'd6, 8'd123, 8'd12, 4'd1};
      5'd5 : coefficients = {4'd7, 8'd120, 8'd16, 4'd1};
      5'd6 : coefficients = {4'd8, 8'd118, 8'd20, 4'd2};
      5'd7 : coefficients = {4'd9, 8'd115, 8'd24, 4'd2};
      5'd8 : coefficients = {4'd9, 8'd111, 8'd29, 4'd3};
      5'd9 : coefficients = {4'd9, 8'd107, 8'd34, 4'd4};
      5'd10: coefficients = {4'd9, 8'd102, 8'd39, 4'd4};
      5'd11: coefficients = {4'd9, 8'd98, 8'd44, 4'd5};
      5'd12: coefficients = {4'd9, 8'd93, 8'd50, 4'd6};
      5'd13: coefficients = {4'd9, 8'd88, 8'd55, 4'd6};
      5'd14: coefficients = {4'd9, 8'd83, 8'd61, 4'd7};
      5'd15: coefficients = {4'd8, 8'd77, 8'd66, 4'd7};
      5'd16: coefficients = {4'd8, 8'd72, 8'd72, 4'd8};
      5'd17: coefficients = {4'd7, 8'd66, 8'd77, 4'd8};
      5'd18: coefficients = {4'd7, 8'd61, 8'd83, 4'd9};
      5'd19: coefficients = {4'd6, 8'd55, 8'd88, 4'd9};
      5'd20: coefficients = {4'd6, 8'd50, 8'd93, 4'd9};
      5'd21: coefficients = {4'd5, 8'd44, 8'd98, 4'd9};
      5'd22: coefficients = {4'd4, 8'd38, 8'd103, 4'd9};
      5'd23: coefficients = {4'd4, 8'd34, 8'd107, 4'd9};
      5'd24: coefficients = {4'd3, 8'd29, 8'd111, 4'd9};
      5'd25: coefficients = {4'd2, 8'd24, 8'd115, 4'd9};
      5'd26: coefficients = {4'd2, 8'd20, 8'd118, 4'd8};
      5'd27: coefficients = {4'd1, 8'd15, 8'd121, 4'd7};
      5'd28: coefficients = {4'd1, 8'd12, 8'd123, 4'd6};
      5'd29: coefficients = {4'd1, 8'd9, 8'd125, 4'd5};
      5'd30: coefficients = {4'd0, 8'd5, 8'd127, 4'd4};
      5'd31: coefficients = {4'd0, 8'd2, 8'd128, 4'd2};
      default: coefficients = '0;
    endcase
  end

  // Track valid samples on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      tap_valid <= in_valid;
      product_valid <= tap_valid;
      out_valid <= product_valid;
    end
  end

  // Register taps and weights
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
      outer_first <= '0;
      inner_first <= '0;
      inner_second <= '0;
      outer_second <= '0;
      tap_enable <= 1'b0;
    end else if (in_valid) begin
      taps <= in_taps;
      outer_first <= coefficients[23:20];
      inner_first <= coefficients[19:12];
      inner_second <= coefficients[11:4];
      outer_second <= coefficients[3:0];
      tap_enable <= in_enable;
    end
  end

  // Multiply each tap by its weight
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= '0;
      product_second <= '0;
      product_third <= '0;
      product_fourth <= '0;
      product_enable <= 1'b0;
    end else if (tap_valid) begin
      product_first <= taps[0] * outer_first;
      product_second <= taps[1] * inner_first;
      product_third <= taps[2] * inner_second;
      product_fourth <= taps[3] * outer_second;
      product_enable <= tap_enable;
    end
  end

  // Sum, round half up and clamp to 12 bits
  assign inner_sum = {3'd0, product_second} + {3'd0, product_third};
  assign outer_sum = {7'd0, product_first} + {7'd0, product_fourth};
  assign weighted_sum = inner_sum - outer_sum;
  assign rounded = (weighted_sum + 23'sd64) >>> 7;
  always_comb begin
    if (!product_enable || rounded < 0) begin
      clamped = '0;
    end else if (rounded > 23'sd4095) begin
      clamped = 12'hFFF;
    end else begin
      clamped = rounded[11:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_value <= '0;
    end else if (product_valid) begin
      out_value <= clamped;
    end
  end

endmodule

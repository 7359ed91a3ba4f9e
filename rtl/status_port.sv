// Status output register

module status_port (
  input  logic clk,
  input  logic rst_n,
  input  logic overflow,
  input  logic clamped,
  input  logic line_cut,
  output logic sts_overflow,
  output logic sts_clamped,
  output logic sts_line_cut
);

  // Register the flags beside their pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_overflow <= 1'b0;
      sts_clamped  <= 1'b0;
      sts_line_cut <= 1'b0;
    end else begin
      sts_overflow <= overflow;
      sts_clamped  <= clamped;
      sts_line_cut <= line_cut;
    end
  end

endmodule

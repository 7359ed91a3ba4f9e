// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  logic gate_open;

  // Hold the gate open during reset
  // The registers behind it then see clock edges while reset is low, so that their
  // reset also takes effect in a simulation that starts with the reset already low.
  assign gate_open = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_open),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule

// Four-state check of the control outputs

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 8.474;
  localparam real MET_PERIOD = 20.0;
  localparam int  SETTLE     = 4;
  localparam int  LINE_BEATS = 128;
  localparam int  REPORT_MAX = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_sol = 1'b0;
  logic [95:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_sol;
  logic [31:0] out_data;
  logic        met_clk = 1'b0;
  logic        met_rst_n = 1'b1;
  logic        met_valid = 1'b0;
  logic        met_ready;
  logic [31:0] met_data = '0;
  logic        sts_overflow;
  logic        sts_clamped;
  logic        sts_line_cut;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic        core_released = 1'b0;
  logic        met_released = 1'b0;
  logic        done = 1'b0;
  int          clk_edges = 0;
  int          met_edges = 0;
  int          clk_checked = 0;
  int          met_checked = 0;
  int          unknowns = 0;
  int          beats_out = 0;
  int          words_sent = 0;

  marapi_tdi dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_sol       (in_sol),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_sol      (out_sol),
    .out_data     (out_data),
    .met_clk      (met_clk),
    .met_rst_n    (met_rst_n),
    .met_valid    (met_valid),
    .met_ready    (met_ready),
    .met_data     (met_data),
    .sts_overflow (sts_overflow),
    .sts_clamped  (sts_clamped),
    .sts_line_cut (sts_line_cut),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(MET_PERIOD / 2.0) met_clk = !met_clk;

  // Count edges since each release
  always @(posedge clk) begin
    if (core_released) begin
      clk_edges <= clk_edges + 1;
    end
  end

  always @(posedge met_clk) begin
    if (met_released) begin
      met_edges <= met_edges + 1;
    end
  end

  task automatic flag(input string name, input logic [19:0] value, input string domain, input int edges);
    unknowns++;
    if (unknowns <= REPORT_MAX) begin
      $display("fourstate: %s = %b at %0.3f ns, %s edge %0d after release", name, value, $realtime, domain, edges);
    end
  endtask

  // Check the clk-side outputs between edges, once they have settled
  always @(negedge clk) begin
    if (core_released && clk_edges >= SETTLE && !done) begin
      clk_checked++;
      if ($isunknown(out_valid)) flag("out_valid", 20'(out_valid), "clk", clk_edges);
      if ($isunknown(out_sol)) flag("out_sol", 20'(out_sol), "clk", clk_edges);
      if ($isunknown(sts_overflow)) flag("sts_overflow", 20'(sts_overflow), "clk", clk_edges);
      if ($isunknown(sts_clamped)) flag("sts_clamped", 20'(sts_clamped), "clk", clk_edges);
      if ($isunknown(sts_line_cut)) flag("sts_line_cut", 20'(sts_line_cut), "clk", clk_edges);
      if ($isunknown(scan_out)) flag("scan_out", scan_out, "clk", clk_edges);
      if (out_valid === 1'b1 && out_ready) beats_out++;
    end
  end

  always @(negedge met_clk) begin
    if (met_released && met_edges >= SETTLE && !done) begin
      met_checked++;
      if ($isunknown(met_ready)) flag("met_ready", 20'(met_ready), "met_clk", met_edges);
    end
  end

  // Offer one metrology word from a falling edge until it is taken
  task automatic send_word(input logic [31:0] word);
    logic taken;
    met_valid = 1'b1;
    met_data = word;
    taken = 1'b0;
    while (!taken) begin
      taken = (met_ready === 1'b1);
      @(negedge met_clk);
    end
    met_valid = 1'b0;
    met_data = '0;
    words_sent++;
  endtask

  initial begin
    // Assert both resets by an edge, so that every asynchronous reset sees it
    #1;
    rst_n = 1'b0;
    met_rst_n = 1'b0;
    $display("fourstate: resets asserted with both clocks running");
    repeat (10) @(posedge met_clk);

    // Release both resets
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    @(negedge met_clk);
    met_rst_n = 1'b1;
    met_released = 1'b1;
    $display("fourstate: resets released at %0.3f ns", $realtime);

    // Send one drift sample whose magnitude clamps
    @(negedge met_clk);
    send_word(32'h8000_0000);
    send_word(32'h0000_0180);
    send_word(32'h0000_0020);
    send_word(32'h0000_0800);
    send_word(32'h0000_0005);
    $display("fourstate: drift packet of %0d words sent by %0.3f ns", words_sent, $realtime);

    // Open the output after the packet has been committed
    repeat (100) @(negedge clk);
    out_ready = 1'b1;

    // Send one short line
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      in_valid = 1'b1;
      in_sol = (beat == 0);
      for (int lane = 0; lane < 8; lane++) begin
        in_data[12*lane +: 12] = 12'((beat * 37 + lane * 511) & 12'hfff);
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_sol = 1'b0;
    in_data = '0;
    $display("fourstate: line of %0d beats sent by %0.3f ns", LINE_BEATS, $realtime);

    // Let the pipeline drain
    repeat (300) @(negedge clk);
    done = 1'b1;
    $display("fourstate: %0d clk and %0d met_clk cycles checked, %0d output beats seen",
             clk_checked, met_checked, beats_out);
    $display("fourstate: sts_overflow %b, sts_clamped %b, sts_line_cut %b, met_ready %b",
             sts_overflow, sts_clamped, sts_line_cut, met_ready);
    $display("fourstate: %0d unknown samples", unknowns);
    if (unknowns == 0 && clk_checked > 400 && met_checked > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("fourstate: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

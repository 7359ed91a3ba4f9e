// Line and output slot control

module line_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       line_start,
  input  logic       line_first,
  input  logic       line_cut,
  output logic       line_keep,

  input  logic       busy_clear,
  input  logic [2:0] busy_clear_slot,
  input  logic       overflow_clear,
  input  logic       line_cut_clear,

  output logic       sts_overflow,
  output logic       sts_line_cut
);

  logic [2:0] line_number;
  logic [2:0] next_line;
  logic [2:0] keep_slot;
  logic [7:0] busy;
  logic [7:0] busy_next;
  logic [7:0] leave_mask;
  logic [7:0] cut_mask;
  logic [7:0] open_mask;
  logic [4:0] kept;
  logic       priming;
  logic       slot_free;
  logic       overflow_set;

  // Number the new line and its output slot
  assign next_line = line_number + 3'd1;
  assign keep_slot = line_number + 3'd2;
  assign priming   = line_first || line_cut;

  // Decide keep against the busy bits
  // The clear from the merger takes effect one cycle later, so that the path from
  // the west end of the strip ends at the busy register.
  assign leave_mask   = busy_clear ? (8'd1 << busy_clear_slot) : 8'd0;
  assign slot_free    = !busy[keep_slot];
  assign line_keep    = line_start && !priming && slot_free;
  assign overflow_set = line_start && !priming && !slot_free;

  // Free the outputs that a cut line could have fed
  // Bit i of kept is the keep decision of output n-i, taken at the start of line n-i-1. The
  // slot of an output that was not kept still belongs to the output eight lines earlier,
  // which no cut line feeds, so only the slots of kept outputs clear.
  always_comb begin
    cut_mask = '0;
    if (line_cut) begin
      for (int i = 0; i < 5; i++) begin
        cut_mask[3'(next_line - 3'(i))] = kept[i];
      end
    end
  end

  assign open_mask = line_keep ? (8'd1 << keep_slot) : 8'd0;
  assign busy_next = (busy & ~leave_mask & ~cut_mask) | open_mask;

  // Update line number, keep decisions, busy bits and overflow status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number  <= 3'd7;
      kept         <= '0;
      busy         <= '0;
      sts_overflow <= 1'b0;
      sts_line_cut <= 1'b0;
    end else begin
      if (line_start) begin
        line_number <= next_line;
        kept        <= {kept[3:0], line_keep};
      end
      busy         <= busy_next;
      sts_overflow <= overflow_set || (sts_overflow && !overflow_clear);
      sts_line_cut <= line_cut || (sts_line_cut && !line_cut_clear);
    end
  end

endmodule

// Integrated clock gate of one unit, with its enable registered beside it.
module gse_clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate's clock arrives near the top of the tree, about 300 ps ahead of the
  // registers in gse_ctrl, so the enable is taken from a flop next to the gate.
  // Every enable rises two cycles ahead of its unit's start, which leaves room for
  // this cycle. Synthesis keeps one flop per gate (see flow/synth.tcl). The reset
  // opens the gate at once, because the outputs must be low within three cycles of
  // rst_n falling.
  logic enable_q;

  always_ff @(posedge clk) begin
    enable_q <= enable;
  end

  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable_q | reset),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule

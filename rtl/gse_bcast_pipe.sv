// Two register stages of the chip's broadcast bus.
module gse_bcast_pipe (
  input  logic         clk,
  input  logic [287:0] bcast_in,
  output logic [287:0] bcast_out
);

  // The stages belong to the chip, which needs exactly two cycles of latency,
  // so they have neither reset nor enable.
  logic [287:0] stage1_q;
  logic [287:0] stage2_q;

  // The second stage holds the bus inverted. The kit's flip-flops have only an
  // inverted output, so the two stages then need no inverters.
  always_ff @(posedge clk) begin
    stage1_q <= bcast_in;
    stage2_q <= ~stage1_q;
  end

  assign bcast_out = ~stage2_q;

endmodule

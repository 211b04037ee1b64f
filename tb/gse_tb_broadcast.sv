module gse_tb_broadcast (
  input  logic         clk,
  input  logic [31:0]  seed,
  output logic [287:0] bcast_in,
  input  logic [287:0] bcast_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [287:0] newest;    // driven at the last falling edge
  logic [287:0] previous;  // driven one falling edge before that
  logic [31:0]  random_state;
  int           driven;
  int           errors;
  string        first_error;

  // Seeded at first use, because the seed port may still be settling when
  // the initial blocks run.
  function automatic logic [31:0] random_word();
    if (random_state == 0) random_state = seed | 32'h1;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    random_state = '0;
    bcast_in = '0;
    newest = '0;
    previous = '0;
    driven = 0;
    errors = 0;
    first_error = "";
  end

  // DRIVE AND COMPARE
  // The value seen now was driven two falling edges ago, after two rising edges.
  always @(negedge clk) begin
    if (driven >= 2 && bcast_out !== previous) begin
      errors++;
      if (errors == 1) first_error = "bcast_out differs from bcast_in two cycles earlier";
      if (errors <= 5) $display("ERROR: broadcast: bcast_out %h expected %h", bcast_out[31:0], previous[31:0]);
    end
    previous = newest;
    for (int word = 0; word < 9; word++) newest[32*word +: 32] = random_word();
    bcast_in = newest;
    driven++;
  end

endmodule

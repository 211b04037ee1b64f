module gse_tb_force_checker (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] cycle,
  input  logic [31:0] seed,
  input  logic        stall,
  input  logic        force_valid,
  output logic        force_ready,
  input  logic [95:0] force_data,
  input  logic        force_last
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HISTORY = 16;

  logic [97:0]  expected [$];  // {check, last, data}
  logic         fire;
  logic         seen_valid;
  logic [95:0]  seen_data;
  logic         seen_last;
  logic [31:0]  random_state;
  int           gap;

  int           errors;
  string        first_error;
  int           received;       // since the last reset
  int           index;          // within the current pass
  int           passes;         // passes ended by force_last
  int           pending_count;
  longint       last_force [HISTORY];

  // Seeded at first use, because the seed port may still be settling when
  // the initial blocks run.
  function automatic logic [31:0] random_word();
    if (random_state == 0) random_state = seed | 32'h1;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 20) $display("ERROR: force checker: cycle %0d: %s", cycle, text);
  endfunction

  task automatic expect_force(input logic [95:0] data, input logic last, input logic check);
    expected.push_back({check, last, data});
    pending_count = expected.size();
  endtask

  task automatic clear_state();
    expected.delete();
    pending_count = 0;
    force_ready = 1'b0;
    fire = 1'b0;
    seen_valid = 1'b0;
    seen_data = '0;
    seen_last = 1'b0;
    gap = 0;
    received = 0;
    index = 0;
    passes = 0;
    for (int slot = 0; slot < HISTORY; slot++) last_force[slot] = 0;
  endtask

  initial begin
    errors = 0;
    first_error = "";
    random_state = '0;
    clear_state();
  end

  // COMPARE
  task automatic compare(input logic [95:0] data, input logic last);
    logic [97:0] entry;

    received++;
    if (expected.size() == 0) begin
      report($sformatf("force %0d of the pass was not expected: %h", index, data));
      index++;
      return;
    end
    entry = expected.pop_front();
    pending_count = expected.size();
    if (entry[97] && data !== entry[95:0]) begin
      report($sformatf("force %0d: got fz %h fy %h fx %h, expected fz %h fy %h fx %h", index,
                       data[95:64], data[63:32], data[31:0], entry[95:64], entry[63:32], entry[31:0]));
    end
    if (last !== entry[96]) begin
      report($sformatf("force %0d: force_last %b, expected %b", index, last, entry[96]));
    end
    index++;
    if (last) begin
      last_force[passes % HISTORY] = cycle;
      passes++;
      index = 0;
    end
  endtask

  // SINK
  always @(negedge clk) begin
    if (reset) begin
      clear_state();
    end else begin
      if (seen_valid && !fire) begin
        if (force_valid !== 1'b1) report("force_valid dropped without a transfer");
        else if (force_data !== seen_data || force_last !== seen_last) report("force record changed while stalled");
      end
      if (fire) compare(seen_data, seen_last);

      if (stall) begin
        if (gap > 0) begin
          gap--;
          force_ready = 1'b0;
        end else begin
          case (random_word() % 16)
            0: gap = 1 + int'(random_word() % 100);
            1, 2, 3: gap = 1 + int'(random_word() % 4);
            default: gap = 0;
          endcase
          force_ready = gap == 0;
        end
      end else begin
        force_ready = 1'b1;
      end

      if ((^force_valid) === 1'bx) report("force_valid unknown");
      seen_valid = force_valid === 1'b1;
      seen_data = force_data;
      seen_last = force_last;
      fire = seen_valid && force_ready;
      if (fire && (^{force_data, force_last}) === 1'bx) report("force record has unknown bits");
    end
  end

endmodule

module gse_tb_particle_source (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] cycle,
  input  logic [31:0] seed,
  input  logic        stall,
  output logic        part_valid,
  input  logic        part_ready,
  output logic [63:0] part_data,
  output logic        part_last
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HISTORY = 16;
  localparam int SPREAD_STEP = 32;

  logic [65:0]  records [$];   // {gather, last, data}
  logic         fire;
  logic [31:0]  random_state;
  int           gap;           // stall cycles left

  int           errors;
  string        first_error;
  int           spread_passes; // started since the last reset
  int           gather_passes;
  int           accepted;
  int           pass_records;
  logic         in_spread;
  logic         in_gather;
  longint       last_accept;
  longint       spread_first [HISTORY];
  longint       spread_end [HISTORY];
  longint       gather_first [HISTORY];
  longint       gather_end [HISTORY];
  int           longest_spread_gap;  // after the fill
  int           fill_gap;
  logic         filled;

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
    if (errors <= 20) $display("ERROR: particle source: cycle %0d: %s", cycle, text);
  endfunction

  task automatic push(input logic [63:0] data, input logic last, input logic gather);
    records.push_back({gather, last, data});
  endtask

  function automatic int pending();
    return records.size();
  endfunction

  task automatic clear_state();
    records.delete();
    part_valid = 1'b0;
    part_data = '0;
    part_last = 1'b0;
    fire = 1'b0;
    gap = 0;
    spread_passes = 0;
    gather_passes = 0;
    accepted = 0;
    pass_records = 0;
    in_spread = 1'b0;
    in_gather = 1'b0;
    last_accept = 0;
    longest_spread_gap = 0;
    fill_gap = 0;
    filled = 1'b0;
    for (int index = 0; index < HISTORY; index++) begin
      spread_first[index] = 0;
      spread_end[index] = 0;
      gather_first[index] = 0;
      gather_end[index] = 0;
    end
  endtask

  initial begin
    errors = 0;
    first_error = "";
    random_state = '0;
    clear_state();
  end

  // ACCEPTED RECORD
  // The engine takes a few records ahead, so the first gap of more than 32
  // cycles in a spread pass is the fill of its pipeline and may reach 64.
  // Any later gap of more than 32 cycles, with the source holding a record
  // ready, is a spread stall.
  task automatic account(input logic [65:0] record);
    logic gather;
    logic last;
    int   slot;

    gather = record[65];
    last = record[64];
    accepted++;
    if (!gather) begin
      if (!in_spread) begin
        in_spread = 1'b1;
        filled = 1'b0;
        pass_records = 0;
        slot = spread_passes % HISTORY;
        spread_first[slot] = cycle;
        spread_passes++;
      end else if (!stall) begin
        if (cycle - last_accept > SPREAD_STEP && !filled && cycle - last_accept <= 2 * SPREAD_STEP) begin
          filled = 1'b1;
          fill_gap = int'(cycle - last_accept);
        end else begin
          if (cycle - last_accept > longest_spread_gap) longest_spread_gap = int'(cycle - last_accept);
          if (cycle - last_accept > SPREAD_STEP) begin
            report($sformatf("spread stall, record %0d accepted %0d cycles after the one before", pass_records,
                             cycle - last_accept));
          end
        end
      end
      pass_records++;
      if (last) begin
        in_spread = 1'b0;
        spread_end[(spread_passes - 1) % HISTORY] = cycle;
      end
    end else begin
      if (!in_gather) begin
        in_gather = 1'b1;
        pass_records = 0;
        gather_first[gather_passes % HISTORY] = cycle;
        gather_passes++;
      end
      pass_records++;
      if (last) begin
        in_gather = 1'b0;
        gather_end[(gather_passes - 1) % HISTORY] = cycle;
      end
    end
    last_accept = cycle;
  endtask

  // STREAM
  logic [65:0] next_record;

  always @(negedge clk) begin
    if (reset) begin
      clear_state();
    end else begin
      if (fire) account(records.pop_front());

      if (!part_valid || fire) begin
        if (stall && gap == 0) begin
          case (random_word() % 16)
            0: gap = 1 + int'(random_word() % 80);
            1, 2, 3, 4: gap = 1 + int'(random_word() % 3);
            default: gap = 0;
          endcase
        end
        if (records.size() > 0 && gap == 0) begin
          next_record = records[0];
          part_valid = 1'b1;
          part_last = next_record[64];
          part_data = next_record[63:0];
        end else begin
          part_valid = 1'b0;
          if (gap > 0) gap--;
        end
      end
      fire = part_valid && part_ready === 1'b1;
    end
  end

endmodule

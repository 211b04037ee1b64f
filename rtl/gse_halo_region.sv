// Walks a halo region fragment by fragment and packs the fragments into beats.
module gse_halo_region #(
  parameter bit SENDER = 1'b0               // points at g + 16d in the sender's frame
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        load,
  input  logic [1:0]  load_type,
  input  logic [4:0]  load_origin,          // direction code of e = -d
  output logic [11:0] load_count,           // data beats of the region

  input  logic        advance,
  output logic        active,
  output logic        beat_last,

  output logic [2:0]  a_bank,
  output logic [7:0]  a_addr,
  output logic [3:0]  a_mask,               // row positions of fragment A
  output logic [1:0]  a_shift,              // row position = lane + shift (mod 4)
  output logic        b_valid,
  output logic [2:0]  b_bank,
  output logic [7:0]  b_addr,
  output logic [3:0]  b_mask,
  output logic [1:0]  b_shift
);

  import gse_pkg::*;

  // REGION TABLES
  // A digit is 0, 1 or 2 for e = -1, 0 or +1 on one axis.
  function automatic logic [4:0] span_lo(input logic [1:0] msg_type, input logic [1:0] digit);
    if (digit == 2'd1) return 5'd2;
    unique case ({SENDER, msg_type, digit == 2'd2})
      {1'b0, MSG_SHELL_SUM, 1'b0}: return 5'd2;
      {1'b0, MSG_SHELL_SUM, 1'b1}: return 5'd17;
      {1'b0, MSG_PLANE, 1'b0}:     return 5'd0;
      {1'b0, MSG_PLANE, 1'b1}:     return 5'd18;
      {1'b0, MSG_FINAL, 1'b0}:     return 5'd1;
      {1'b0, MSG_FINAL, 1'b1}:     return 5'd18;
      {1'b1, MSG_SHELL_SUM, 1'b0}: return 5'd18;
      {1'b1, MSG_SHELL_SUM, 1'b1}: return 5'd1;
      {1'b1, MSG_PLANE, 1'b0}:     return 5'd16;
      {1'b1, MSG_PLANE, 1'b1}:     return 5'd2;
      {1'b1, MSG_FINAL, 1'b0}:     return 5'd17;
      {1'b1, MSG_FINAL, 1'b1}:     return 5'd2;
      default:                     return 5'd2;
    endcase
  endfunction

  function automatic logic [4:0] span_hi(input logic [1:0] msg_type, input logic [1:0] digit);
    if (digit == 2'd1) return 5'd17;
    unique case ({SENDER, msg_type, digit == 2'd2})
      {1'b0, MSG_SHELL_SUM, 1'b0}: return 5'd3;
      {1'b0, MSG_SHELL_SUM, 1'b1}: return 5'd17;
      {1'b0, MSG_PLANE, 1'b0}:     return 5'd1;
      {1'b0, MSG_PLANE, 1'b1}:     return 5'd19;
      {1'b0, MSG_FINAL, 1'b0}:     return 5'd1;
      {1'b0, MSG_FINAL, 1'b1}:     return 5'd19;
      {1'b1, MSG_SHELL_SUM, 1'b0}: return 5'd19;
      {1'b1, MSG_SHELL_SUM, 1'b1}: return 5'd1;
      {1'b1, MSG_PLANE, 1'b0}:     return 5'd17;
      {1'b1, MSG_PLANE, 1'b1}:     return 5'd3;
      {1'b1, MSG_FINAL, 1'b0}:     return 5'd17;
      {1'b1, MSG_FINAL, 1'b1}:     return 5'd3;
      default:                     return 5'd17;
    endcase
  endfunction

  // Log2 of the number of points on one axis (1, 2 or 16).
  function automatic logic [2:0] span_log(input logic [1:0] msg_type, input logic [1:0] digit);
    if (digit == 2'd1) return 3'd4;
    if (msg_type == MSG_PLANE) return 3'd1;
    if (msg_type == MSG_SHELL_SUM) return (digit == 2'd0) ? 3'd1 : 3'd0;
    return (digit == 2'd0) ? 3'd0 : 3'd1;
  endfunction

  function automatic logic [5:0] digits_of(input logic [4:0] code);
    int value;
    value = int'(code);
    return {2'(value / 9), 2'((value / 3) % 3), 2'(value % 3)};
  endfunction

  // Bank and address of the row at x block k, from the bits that the mapping uses.
  function automatic logic [2:0] bank_at(input logic k_odd, input logic [2:0] gy_low, input logic gz_odd);
    return {gy_low[1:0], k_odd ^ gz_odd ^ gy_low[2]};
  endfunction

  function automatic logic [7:0] addr_at(input logic [2:0] k, input logic [2:0] gy_block, input logic [3:0] gz_pair);
    return 8'(50 * k) + 8'(10 * gy_block) + 8'(gz_pair);
  endfunction

  // BEAT COUNT
  // Full x lines pack as four beats a line plus one, short ones as two lines a beat.
  logic [5:0] load_digits;
  logic [3:0] lines_log;

  assign load_digits = digits_of(load_origin);
  assign lines_log = 4'(span_log(load_type, load_digits[3:2])) + 4'(span_log(load_type, load_digits[1:0]));

  always_comb begin
    if (load_digits[5:4] == 2'd1) begin
      load_count = (12'd1 << (lines_log + 4'd2)) + 12'd1;
    end else if (lines_log == 4'd0) begin
      load_count = 12'd1;
    end else begin
      load_count = 12'd1 << (lines_log - 4'd1);
    end
  end

  // STATE
  logic [1:0] type_q;
  logic [5:0] digits_q;
  logic [4:0] gy_q;
  logic [4:0] gz_q;
  logic [2:0] phase_q;                      // x block of the beat in a full line

  logic [4:0] x_lo;
  logic [4:0] x_hi;
  logic [4:0] y_lo;
  logic [4:0] y_hi;
  logic [4:0] z_hi;
  logic       x_full;

  assign x_lo = span_lo(type_q, digits_q[5:4]);
  assign x_hi = span_hi(type_q, digits_q[5:4]);
  assign y_lo = span_lo(type_q, digits_q[3:2]);
  assign y_hi = span_hi(type_q, digits_q[3:2]);
  assign z_hi = span_hi(type_q, digits_q[1:0]);
  assign x_full = digits_q[5:4] == 2'd1;

  // LINE ORDER
  // Lines run with gy inner and gz outer.
  logic [4:0] gy_1;                         // line after the current one
  logic [4:0] gz_1;
  logic [4:0] gy_2;                         // and the one after that
  logic [4:0] gz_2;
  logic       line_last;
  logic       next_last;

  always_comb begin
    if (gy_q == y_hi) begin
      gy_1 = y_lo;
      gz_1 = gz_q + 5'd1;
    end else begin
      gy_1 = gy_q + 5'd1;
      gz_1 = gz_q;
    end

    if (gy_1 == y_hi) begin
      gy_2 = y_lo;
      gz_2 = gz_1 + 5'd1;
    end else begin
      gy_2 = gy_1 + 5'd1;
      gz_2 = gz_1;
    end
  end

  assign line_last = (gy_q == y_hi) && (gz_q == z_hi);
  assign next_last = (gy_1 == y_hi) && (gz_1 == z_hi);

  // BEAT DESCRIPTOR
  // A full line gives the beats k0, k1, k2, k3, then k4 with k0 of the next line. Short
  // lines go two to a beat, and a short fragment at lane 0 puts B right after it.
  logic [2:0] a_k;
  logic [2:0] b_k;
  logic       x_single;
  logic [3:0] short_mask;

  assign x_single = x_lo == x_hi;
  assign short_mask = (x_single ? 4'b0001 : 4'b0011) << x_lo[1:0];

  always_comb begin
    if (x_full) begin
      a_k = phase_q;
      b_k = 3'd0;
      b_valid = (phase_q == 3'd4) && !line_last;
      beat_last = (phase_q == 3'd4) && line_last;
      a_shift = (phase_q == 3'd0) ? 2'd2 : 2'd0;
      b_shift = 2'd0;
      b_mask = 4'b1100;
      unique case (phase_q)
        3'd0:    a_mask = 4'b1100;
        3'd4:    a_mask = 4'b0011;
        default: a_mask = 4'b1111;
      endcase
    end else begin
      a_k = x_lo[4:2];
      b_k = x_lo[4:2];
      b_valid = !line_last;
      beat_last = line_last || next_last;
      a_mask = short_mask;
      a_shift = x_lo[1:0];
      b_mask = short_mask;
      b_shift = x_lo[1:0] - (x_single ? 2'd1 : 2'd2);
    end
  end

  assign a_bank = bank_at(a_k[0], gy_q[2:0], gz_q[0]);
  assign a_addr = addr_at(a_k, gy_q[4:2], gz_q[4:1]);
  assign b_bank = bank_at(b_k[0], gy_1[2:0], gz_1[0]);
  assign b_addr = addr_at(b_k, gy_1[4:2], gz_1[4:1]);

  // WALK
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (advance && beat_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      type_q <= load_type;
      digits_q <= load_digits;
      gy_q <= span_lo(load_type, load_digits[3:2]);
      gz_q <= span_lo(load_type, load_digits[1:0]);
      phase_q <= 3'd0;
    end else if (advance) begin
      if (x_full && phase_q != 3'd4) begin
        phase_q <= phase_q + 3'd1;
      end else if (x_full) begin
        gy_q <= gy_1;
        gz_q <= gz_1;
        phase_q <= 3'd1;
      end else begin
        gy_q <= gy_2;
        gz_q <= gz_2;
      end
    end
  end

endmodule

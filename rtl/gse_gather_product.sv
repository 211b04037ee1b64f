// Product of two registered operands in carry-save form, the multiplier held as radix-4 Booth digits.
module gse_gather_product #(
  parameter int A_WIDTH = 32,
  parameter bit A_SIGNED = 1'b1,
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b1,
  parameter int WIDTH = 48,       // at most the full width of the product
  parameter int MAX_LOAD = 24     // partial product bits per copy of a digit flop
) (
  input  logic               clk,
  input  logic               a_load,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum_row,     // sum_row + carry_row = a * b, modulo 2^WIDTH
  output logic [WIDTH-1:0]   carry_row
);

  // SIZES
  localparam int A_BITS = A_WIDTH + (A_SIGNED ? 0 : 1);    // as a signed number
  localparam int B_BITS = B_WIDTH + (B_SIGNED ? 0 : 1);
  localparam int DIGITS = (B_BITS + 1) / 2;
  localparam int PARTIAL = A_BITS + 1;
  localparam int COPIES = (PARTIAL + MAX_LOAD - 1) / MAX_LOAD;
  localparam int SLICE = (PARTIAL + COPIES - 1) / COPIES;

  // The top digit can be -2 or +2 only if b fills every bit of it, and it is never
  // negative for an unsigned b.
  localparam bit TOP_TWO = 2 * DIGITS == B_BITS;
  localparam bit TOP_NEGATIVE = B_SIGNED;
  localparam int ROWS = DIGITS + (TOP_NEGATIVE ? 1 : 0);

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // OPERAND REGISTERS
  // The registers are kept apart from equal copies in other instances, because each copy
  // is there to cut the fanout of its operand.
  logic [A_WIDTH-1:0]            a_held;
  logic [2*DIGITS:0]             b_padded;
  wire  [COPIES-1:0][DIGITS-1:0] one;
  wire  [COPIES-1:0][DIGITS-1:0] two;
  wire  [COPIES-1:0][DIGITS-1:0] negative;

  (* keep *)
  always_ff @(posedge clk) begin
    if (a_load) begin
      a_held <= a;
    end
  end

  assign b_padded = {(2*DIGITS)'(B_SIGNED ? $signed(b) : $signed({1'b0, b})), 1'b0};

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic [2:0] window;
      logic       one_held;

      assign window = b_padded[2*i +: 3];

      (* keep *)
      always_ff @(posedge clk) begin
        one_held <= window[1] ^ window[0];
      end

      assign one[c][i] = one_held;

      if (i < DIGITS - 1 || TOP_TWO) begin : g_two
        logic two_held;

        (* keep *)
        always_ff @(posedge clk) begin
          two_held <= window == 3'b100 || window == 3'b011;
        end

        assign two[c][i] = two_held;
      end else begin : g_no_two
        assign two[c][i] = 1'b0;
      end

      if (i < DIGITS - 1 || TOP_NEGATIVE) begin : g_negative
        logic negative_held;

        (* keep *)
        always_ff @(posedge clk) begin
          negative_held <= window[2];
        end

        assign negative[c][i] = negative_held;
      end else begin : g_no_negative
        assign negative[c][i] = 1'b0;
      end
    end
  end

  // BOOTH ROWS
  // Row i is placed at 2i with its sign bit inverted. The constant that takes the
  // inversions back goes into free bits above the rows (1 above every row but the first,
  // s s ~s on the first). The +1 of a negated digit goes into a free low bit of the next
  // row, the last one into a row of its own.
  logic [A_BITS-1:0]          a_signed;
  logic [PARTIAL-1:0]         single;
  logic [PARTIAL-1:0]         double;
  wire  [ROWS-1:0][WIDTH-1:0] digit_rows;

  assign a_signed = A_BITS'(A_SIGNED ? $signed(a_held) : $signed({1'b0, a_held}));
  assign single = {a_signed[A_BITS-1], a_signed};
  assign double = {a_signed, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [PARTIAL-1:0] partial;
    logic [PARTIAL+1:0] extended;

    for (genvar k = 0; k < PARTIAL; k++) begin : g_bit
      localparam int COPY = k / SLICE;
      assign partial[k] = ((one[COPY][i] & single[k]) | (two[COPY][i] & double[k])) ^ negative[COPY][i];
    end

    if (i == 0) begin : g_first
      assign extended = {~partial[PARTIAL-1], partial[PARTIAL-1], partial};
    end else begin : g_next
      assign extended = {2'b01, ~partial[PARTIAL-1], partial[PARTIAL-2:0]};
    end

    logic [WIDTH-1:0] placed;

    assign placed = WIDTH'(extended) << (2 * i);

    if (i == 0) begin : g_no_carry
      assign digit_rows[i] = placed;
    end else begin : g_carry
      assign digit_rows[i] = placed | (WIDTH'(negative[0][i-1]) << (2 * i - 2));
    end
  end

  if (TOP_NEGATIVE) begin : g_last_carry
    assign digit_rows[DIGITS] = WIDTH'(negative[0][DIGITS-1]) << (2 * DIGITS - 2);
  end

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    wire [COUNT-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : g_digits
      assign rows = digit_rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(ROWS, level - 1);

      for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;

        assign x = g_level[level-1].rows[3*group];
        assign y = g_level[level-1].rows[3*group+1];
        assign z = g_level[level-1].rows[3*group+2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign rows[2*group] = x ^ y ^ z;
        assign rows[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
        assign rows[2*(PREVIOUS/3)+rest] = g_level[level-1].rows[3*(PREVIOUS/3)+rest];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= g_level[LEVELS].rows[0];
    carry_row <= g_level[LEVELS].rows[1];
  end

endmodule

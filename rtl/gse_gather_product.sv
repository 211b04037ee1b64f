// Registered signed product in carry-save form, from radix-4 Booth digits of the second operand.
module gse_gather_product #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 16,   // even
  parameter int WIDTH = A_WIDTH + B_WIDTH      // at least A_WIDTH + 1
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a,
  input  logic signed [B_WIDTH-1:0]   b,
  output logic [WIDTH-1:0]            sum_row,     // sum_row + carry_row = a * b, modulo 2^WIDTH
  output logic [WIDTH-1:0]            carry_row
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS = DIGITS + 1;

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

  // Each digit row has its sign bit inverted, and this constant takes back the 2^(A+2i) terms
  // that the inversion adds.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int i = 0; i < DIGITS; i++) begin
      constant = constant - (WIDTH'(1) << (A_WIDTH + 2 * i));
    end
    return constant;
  endfunction

  localparam int LEVELS = level_count(ROWS);
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // BOOTH ROWS
  // The +1 of a negated digit goes into a free low bit of the next row, the last one into the
  // constant row. The rows are nets because several generate blocks drive parts of them.
  logic [B_WIDTH:0]           b_padded;
  logic [A_WIDTH:0]           single;
  logic [A_WIDTH:0]           double;
  logic [DIGITS-1:0]          negative;
  wire  [ROWS-1:0][WIDTH-1:0] digit_rows;

  assign b_padded = {b, 1'b0};
  assign single = {a[A_WIDTH-1], a};
  assign double = {a, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic             one;
    logic             two;
    logic [A_WIDTH:0] partial;
    logic [WIDTH-1:0] placed;

    assign one = b_padded[2*i+1] ^ b_padded[2*i];
    assign two = (b_padded[2*i+2] & ~b_padded[2*i+1] & ~b_padded[2*i]) | (~b_padded[2*i+2] & b_padded[2*i+1] & b_padded[2*i]);
    assign negative[i] = b_padded[2*i+2];
    assign partial = (({(A_WIDTH+1){one}} & single) | ({(A_WIDTH+1){two}} & double)) ^ {(A_WIDTH+1){negative[i]}};
    assign placed = WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * i);

    if (i == 0) begin : g_first
      assign digit_rows[i] = placed;
    end else begin : g_next
      assign digit_rows[i] = placed | (WIDTH'(negative[i-1]) << (2 * i - 2));
    end
  end

  assign digit_rows[DIGITS] = SIGN_CONSTANT | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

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

// Signed 32x16 product with the rounding half added, over two register stages.
module gse_conv_product (
  input  logic        clk,
  input  logic [15:0] coefficient,
  input  logic [31:0] operand,
  output logic [33:0] rounded_up,   // (coefficient * operand + 2^13) >> 14
  output logic        tie           // low 14 bits of that sum are zero
);

  typedef logic [47:0] wide_t;

  localparam wide_t HALF = 48'd8192;
  // Each row keeps its sign bit inverted in place of a sign extension, and the
  // constant removes the 2^(32+2i) that the inversion adds to row i.
  localparam wide_t SIGN_FIX = 48'h5555_0000_0000;

  // BOOTH ROWS
  // Radix-4 digits of the coefficient select 0, 1 or 2 times the operand. A
  // negative digit inverts its row and adds one at the row's LSB in the last row.
  wide_t [8:0] rows;

  always_comb begin
    logic [16:0] digits;
    wide_t       constant_row;

    digits = {coefficient, 1'b0};
    constant_row = HALF - SIGN_FIX;
    for (int i = 0; i < 8; i++) begin
      logic [2:0]  code;
      logic [32:0] multiple;

      code = digits[2*i +: 3];
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {operand[31], operand};
        3'b011, 3'b100: multiple = {operand, 1'b0};
        default: multiple = '0;
      endcase
      if (code[2]) begin
        multiple = ~multiple;
      end
      rows[i] = wide_t'({!multiple[32], multiple[31:0]}) << (2 * i);
      constant_row[2*i] = code[2];
    end
    rows[8] = constant_row;
  end

  // CARRY-SAVE TREE
  wide_t [6:0] sums;
  wide_t [6:0] carries;

  always_comb begin
    {carries[0], sums[0]} = compress(rows[0], rows[1], rows[2]);
    {carries[1], sums[1]} = compress(rows[3], rows[4], rows[5]);
    {carries[2], sums[2]} = compress(rows[6], rows[7], rows[8]);
    {carries[3], sums[3]} = compress(sums[0], carries[0], sums[1]);
    {carries[4], sums[4]} = compress(carries[1], sums[2], carries[2]);
    {carries[5], sums[5]} = compress(sums[3], carries[3], sums[4]);
    {carries[6], sums[6]} = compress(sums[5], carries[5], carries[4]);
  end

  // STAGE 1
  wide_t sum_part;
  wide_t carry_part;

  always_ff @(posedge clk) begin
    sum_part <= sums[6];
    carry_part <= carries[6];
  end

  // STAGE 2
  wide_t product;

  assign product = sum_part + carry_part;

  always_ff @(posedge clk) begin
    rounded_up <= product[47:14];
    tie <= product[13:0] == '0;
  end

  function automatic logic [95:0] compress(input wide_t a, input wide_t b, input wide_t c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

endmodule

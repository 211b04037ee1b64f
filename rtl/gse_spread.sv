// Charge spread, two grid updates a cycle.
module gse_spread
  import gse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                clk_en,
  input  logic                test_en,
  input  logic                rec_valid,
  input  logic [63:0]         rec_data,
  input  logic                rec_last,
  output logic                rec_ready,
  output logic                vtab_re,
  output logic [6:0]          vtab_addr,
  input  logic [63:0]         vtab_rd,
  output bank_req_t [1:0]     west_req,
  output logic                ending,         // twelve cycles before the last update is presented
  output logic                done
);

  logic gated_clk;

  gse_clock_gate u_gate (
    .clk(clk),
    .reset(rst),
    .enable(clk_en),
    .test_enable(test_en),
    .gated_clk(gated_clk)
  );

  // STENCIL ORDER
  // The cycle u of a particle walks u[4:3] over the jz rows, u[2:1] along jx and u[0] over the jy pairs.
  function automatic logic [1:0] jz_of(input logic [1:0] row, input logic zdir);
    return zdir ? ~row : row;
  endfunction

  function automatic logic [1:0] jx_of(input logic row_odd, input logic [1:0] step, input logic xdir);
    return (xdir ^ row_odd) ? ~step : step;
  endfunction

  // Same bank, other row, for points given as (k, gy, gz)
  function automatic logic collides(input logic [2:0] k_new, input logic [4:0] gy_new, input logic [4:0] gz_new,
                                    input logic [2:0] k_old, input logic [4:0] gy_old, input logic [4:0] gz_old);
    logic same_bank;
    logic same_row;
    same_bank = gy_new[1:0] == gy_old[1:0] && (k_new[0] ^ gz_new[0] ^ gy_new[2]) == (k_old[0] ^ gz_old[0] ^ gy_old[2]);
    same_row = k_new == k_old && gy_new == gy_old && gz_new == gz_old;
    return same_bank && !same_row;
  endfunction

  // PRODUCT ARITHMETIC
  // Every product is RNE(a * b, 16) of a signed 24-bit a and an unsigned 16-bit b. The b operand is
  // recoded into radix-4 Booth digits and registered, the nine digit rows are reduced to carry-save
  // form in the next cycle and added in the one after.
  localparam int PRODUCT_BITS = 40;
  localparam int DIGITS = 9;

  // Digit i is held as bits 3i+2 (negative), 3i+1 (one times a) and 3i (two times a)
  localparam int DIGIT_BITS = 3 * DIGITS;

  function automatic logic [DIGIT_BITS-1:0] booth_digits(input logic [15:0] b);
    logic [DIGIT_BITS-1:0] digits;
    logic [18:0]           digit_bits;

    digit_bits = {2'b00, b, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] code;
      code = digit_bits[2*i +: 3];
      digits[3*i + 2] = code[2] && !(code[1] && code[0]);
      digits[3*i + 1] = code[1] ^ code[0];
      digits[3*i] = code == 3'b100 || code == 3'b011;
    end
    return digits;
  endfunction

  // Row i holds digit i times a, inverted when the digit is negative, with its sign bit inverted.
  // The +1 of each negative row sits in the free low bits of the row after it, because the top
  // digit is never negative. The constant that balances the inverted signs is folded into row 0 as
  // the usual s, s, !s extension and ones above it, and row 8 adds the rounding half at bit 15.
  function automatic logic [2*PRODUCT_BITS-1:0] carry_save(input logic [23:0] a, input logic [DIGIT_BITS-1:0] digits);
    logic [PRODUCT_BITS-1:0] rows [DIGITS];
    int                      count;

    for (int i = 0; i < DIGITS; i++) begin
      logic [25:0] partial;

      partial = ({26{digits[3*i + 1]}} & {{2{a[23]}}, a}) | ({26{digits[3*i]}} & {a[23], a, 1'b0});
      partial = partial ^ {26{digits[3*i + 2]}};
      if (i == 0) begin
        rows[i] = {12'b0101_0101_0101, !partial[25], partial[25], partial};
      end else begin
        rows[i] = PRODUCT_BITS'({!partial[25], partial[24:0]}) << (2*i);
        rows[i][2*i - 2] = digits[3*(i - 1) + 2];
      end
    end
    rows[DIGITS - 1][15] = 1'b1;

    // 3:2 compressors, level by level, until two rows are left
    count = DIGITS;
    while (count > 2) begin
      int next;
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        logic [PRODUCT_BITS-1:0] x;
        logic [PRODUCT_BITS-1:0] y;
        logic [PRODUCT_BITS-1:0] z;
        x = rows[i];
        y = rows[i + 1];
        z = rows[i + 2];
        rows[next] = x ^ y ^ z;
        rows[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        rows[next] = rows[i];
        next++;
      end
      count = next;
    end
    return {rows[0], rows[1]};
  endfunction

  // An exact half shows as zeros below bit 16 after the half was added, and then rounds to even
  function automatic logic [23:0] round_product(input logic [2*PRODUCT_BITS-1:0] sums);
    logic [PRODUCT_BITS-1:0] total;
    total = sums[2*PRODUCT_BITS-1:PRODUCT_BITS] + sums[PRODUCT_BITS-1:0];
    return {total[39:17], total[16] && total[15:0] != 16'd0};
  endfunction

  // RECORD ACCEPT
  logic       ready_q;
  logic       accept;
  logic       fill_slot;
  logic       run_slot;
  logic [1:0] slot_busy;
  logic [1:0] slot_loaded;
  logic [3:0] load_step;
  logic       pass_first;
  logic       pass_closing;
  logic       load_first;
  logic [6:0] phase_x;
  logic [6:0] phase_y;

  logic [15:0] part_q [2];
  logic [3:0]  part_ix [2];
  logic [3:0]  part_iy [2];
  logic [3:0]  part_iz [2];
  logic [63:0] part_wx [2];
  logic [63:0] part_wy [2];
  logic [63:0] part_wz [2];
  logic [1:0]  part_zdir;
  logic [1:0]  part_xdir;
  logic [1:0]  part_last;

  logic       slot_free;
  logic       issue_slot;
  logic       end_issue;
  logic       done_next;
  logic [1:0] slot_busy_next;
  logic       closing_next;

  assign accept = rec_valid && ready_q;
  assign rec_ready = ready_q;

  always_comb begin
    slot_busy_next = slot_busy;
    if (slot_free) begin
      slot_busy_next[issue_slot] = 1'b0;
    end
    if (accept) begin
      slot_busy_next[fill_slot] = 1'b1;
    end
    closing_next = (pass_closing && !done_next) || (accept && rec_last);
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      fill_slot <= 1'b0;
      slot_busy <= '0;
      load_step <= '0;
      pass_first <= 1'b1;
      pass_closing <= 1'b0;
    end else begin
      ready_q <= !accept && !load_step[0] && !load_step[1] && !slot_busy_next[fill_slot] && !closing_next;
      fill_slot <= fill_slot ^ accept;
      slot_busy <= slot_busy_next;
      load_step <= {load_step[2:0], accept};
      if (accept) begin
        pass_first <= rec_last;
      end
      pass_closing <= closing_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      part_q[fill_slot] <= rec_data[63:48];
      part_iz[fill_slot] <= rec_data[47:44];
      part_iy[fill_slot] <= rec_data[31:28];
      part_ix[fill_slot] <= rec_data[15:12];
      part_last[fill_slot] <= rec_last;
      load_first <= pass_first;
      phase_x <= rec_data[11:5];
      phase_y <= rec_data[27:21];
    end
  end

  // WEIGHT READS
  // Reads go out in the order z, x, y, and each word is captured one cycle after its read.
  logic load_slot;

  assign load_slot = !fill_slot;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      vtab_re <= 1'b0;
    end else begin
      vtab_re <= accept || load_step[0] || load_step[1];
    end
    if (accept) begin
      vtab_addr <= rec_data[43:37];
    end else if (load_step[0]) begin
      vtab_addr <= phase_x;
    end else begin
      vtab_addr <= phase_y;
    end
    if (load_step[1]) begin
      part_wz[load_slot] <= vtab_rd;
    end
    if (load_step[2]) begin
      part_wx[load_slot] <= vtab_rd;
    end
    if (load_step[3]) begin
      part_wy[load_slot] <= vtab_rd;
    end
  end

  // START CHOICE
  // The first two cycles of the new particle are checked against the last two of the one before,
  // whose writes land in those cycles. Same bank and same row is fine, because the port forwards.
  // Start (1,1) is left out, because an enumeration of every pair of positions and every earlier
  // start always finds (0,0), (0,1) or (1,0) free.
  logic [2:0] start_blocked;
  logic [1:0] start_choice;

  always_comb begin
    logic [2:0] k_old;
    logic [4:0] gz_old;
    logic [2:0] k_new;
    logic [4:0] gz_new;
    logic [4:0] gy_old [4];
    logic [4:0] gy_new [4];

    k_old = 3'((5'(part_ix[fill_slot]) + (part_xdir[fill_slot] ? 5'd4 : 5'd1)) >> 2);
    gz_old = 5'(part_iz[fill_slot]) + (part_zdir[fill_slot] ? 5'd1 : 5'd4);
    for (int j = 0; j < 4; j++) begin
      gy_old[j] = 5'(part_iy[fill_slot]) + 5'(j + 1);
      gy_new[j] = 5'(part_iy[load_slot]) + 5'(j + 1);
    end

    for (int option = 0; option < 3; option++) begin
      k_new = 3'((5'(part_ix[load_slot]) + (option[0] ? 5'd4 : 5'd1)) >> 2);
      gz_new = 5'(part_iz[load_slot]) + (option[1] ? 5'd4 : 5'd1);
      start_blocked[option] = 1'b0;
      for (int pair = 0; pair < 2; pair++) begin
        for (int a = 0; a < 2; a++) begin
          for (int b = 0; b < 2; b++) begin
            start_blocked[option] |= collides(k_new, gy_new[2*pair + a], gz_new,
                                              k_old, gy_old[2*pair + b], gz_old);
          end
        end
      end
    end

    if (load_first || !start_blocked[0]) begin
      start_choice = 2'b00;
    end else if (!start_blocked[1]) begin
      start_choice = 2'b01;
    end else begin
      start_choice = 2'b10;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_step[0]) begin
      part_zdir[load_slot] <= start_choice[1];
      part_xdir[load_slot] <= start_choice[0];
    end
  end

  // STEP SEQUENCER
  // The next particle is committed in cycle 29 of the one ahead, when its row-0 t1 takes the
  // free odd cycle of the t multiplier. From idle the commit leads three cycles ahead of u = 0, so
  // a late particle always leaves at least two idle cycles, which the start choice does not need.
  logic       seq_valid;
  logic [4:0] seq_u;
  logic       seq_slot;
  logic       next_valid;
  logic       next_slot;
  logic       commit;

  assign commit = slot_loaded[run_slot] && (seq_valid ? seq_u == 5'd29 : !next_valid);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      seq_valid <= 1'b0;
      seq_u <= '0;
      next_valid <= 1'b0;
      run_slot <= 1'b0;
      slot_loaded <= '0;
    end else begin
      if (seq_valid || next_valid) begin
        seq_u <= seq_u + 5'd1;
        if (seq_u == 5'd31) begin
          seq_valid <= next_valid;
          next_valid <= 1'b0;
        end
      end
      if (commit) begin
        next_valid <= 1'b1;
        run_slot <= !run_slot;
        slot_loaded[run_slot] <= 1'b0;
      end
      if (commit && !seq_valid) begin
        seq_u <= 5'd30;
      end
      if (load_step[3]) begin
        slot_loaded[load_slot] <= 1'b1;
      end
    end
    if (commit) begin
      next_slot <= run_slot;
    end
    if (seq_u == 5'd31) begin
      seq_slot <= next_slot;
    end
  end

  // T MULTIPLIER
  // Even cycles form t2 = RNE(t1 * wx, 16) for the step. Cycles 5, 13 and 21 form the t1 of the
  // next jz row as RNE(q * 2^8 * wz, 16), and the commit forms row 0 of the next particle. The
  // operand choice is registered first, with the weight as a one-hot pick, and the operands are
  // selected one cycle later.
  logic                      t_valid;
  logic                      t_is_t1;
  logic                      t_slot;
  logic [15:0]               t_pick;         // one-hot, 8 wz + 4 slot + position
  logic                      t_digit_valid;
  logic                      t_digit_is_t1;
  logic [23:0]               t_a;
  logic [DIGIT_BITS-1:0]     t_digits;
  logic                      t_round_valid;
  logic                      t_round_is_t1;
  logic [79:0]               t_carry_save;
  logic [23:0]               t1;
  logic [23:0]               t2;

  logic        form_t1;
  logic        operand_slot;
  logic [1:0]  t1_row;
  logic [15:0] t_weight;

  always_comb begin
    form_t1 = commit || (seq_valid && seq_u[2:0] == 3'd5 && seq_u[4:3] != 2'd3);
    operand_slot = commit ? run_slot : seq_slot;
    t1_row = commit ? 2'd0 : seq_u[4:3] + 2'd1;

    t_weight = '0;
    for (int s = 0; s < 2; s++) begin
      for (int position = 0; position < 4; position++) begin
        t_weight |= part_wz[s][16*position +: 16] & {16{t_pick[8 + 4*s + position]}};
        t_weight |= part_wx[s][16*position +: 16] & {16{t_pick[4*s + position]}};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      t_valid <= 1'b0;
      t_digit_valid <= 1'b0;
      t_round_valid <= 1'b0;
    end else begin
      t_valid <= form_t1 || (seq_valid && !seq_u[0]);
      t_digit_valid <= t_valid;
      t_round_valid <= t_digit_valid;
    end
    t_is_t1 <= form_t1;
    t_slot <= operand_slot;
    t_pick <= '0;
    if (form_t1) begin
      t_pick[{1'b1, operand_slot, jz_of(t1_row, part_zdir[operand_slot])}] <= 1'b1;
    end else begin
      t_pick[{1'b0, seq_slot, jx_of(seq_u[3], seq_u[2:1], part_xdir[seq_slot])}] <= 1'b1;
    end

    t_digit_is_t1 <= t_is_t1;
    t_a <= t_is_t1 ? {part_q[t_slot], 8'd0} : t1;
    t_digits <= booth_digits(t_weight);

    t_round_is_t1 <= t_digit_is_t1;
    t_carry_save <= carry_save(t_a, t_digits);

    if (t_round_valid && t_round_is_t1) begin
      t1 <= round_product(t_carry_save);
    end
    if (t_round_valid && !t_round_is_t1) begin
      t2 <= round_product(t_carry_save);
    end
  end

  // POINT PIPELINE
  // Point u of a particle recodes its wy weight in stage 3, forms c = RNE(t2 * wy, 16) in stages 4
  // and 5, and is presented six cycles after the sequencer.
  logic [5:1] point_valid;
  logic [4:0] point_u [1:5];
  logic       point_slot [1:5];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      point_valid <= '0;
    end else begin
      point_valid <= {point_valid[4:1], seq_valid};
    end
    point_u[1] <= seq_u;
    point_slot[1] <= seq_slot;
    for (int i = 2; i <= 5; i++) begin
      point_u[i] <= point_u[i - 1];
      point_slot[i] <= point_slot[i - 1];
    end
  end

  logic [3:0]                c_pick;         // one-hot, 2 slot + jy pair
  logic [15:0]               c_weight [LANES];
  logic [DIGIT_BITS-1:0]     c_digits [LANES];
  logic [79:0]               c_carry_save [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      c_weight[l] = '0;
      for (int s = 0; s < 2; s++) begin
        for (int pair = 0; pair < 2; pair++) begin
          c_weight[l] |= part_wy[s][16*(2*pair + l) +: 16] & {16{c_pick[2*s + pair]}};
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    c_pick <= '0;
    c_pick[{point_slot[2], point_u[2][0]}] <= 1'b1;
    for (int l = 0; l < LANES; l++) begin
      c_digits[l] <= booth_digits(c_weight[l]);
      c_carry_save[l] <= carry_save(t2, c_digits[l]);
    end
  end

  // REQUEST REGISTERS
  logic        req_valid;
  logic [4:0]  req_u;
  logic        req_slot;
  logic        req_end;
  logic [2:0]  req_bank [LANES];
  logic [7:0]  req_addr [LANES];
  logic [3:0]  req_mask [LANES];
  logic [23:0] req_value [LANES];

  logic [4:0] point_gx;
  logic [4:0] point_gy [LANES];
  logic [4:0] point_gz;

  assign slot_free = point_valid[5] && point_u[5] == 5'd31;
  assign issue_slot = point_slot[5];
  assign end_issue = slot_free && part_last[issue_slot];

  always_comb begin
    point_gx = 5'(part_ix[issue_slot]) + 5'(jx_of(point_u[5][3], point_u[5][2:1], part_xdir[issue_slot])) + 5'd1;
    point_gz = 5'(part_iz[issue_slot]) + 5'(jz_of(point_u[5][4:3], part_zdir[issue_slot])) + 5'd1;
    for (int l = 0; l < LANES; l++) begin
      point_gy[l] = 5'(part_iy[issue_slot]) + 5'(2*point_u[5][0] + l + 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_end <= 1'b0;
    end else begin
      req_valid <= point_valid[5];
      req_end <= end_issue;
    end
    req_u <= point_u[5];
    req_slot <= issue_slot;
    for (int l = 0; l < LANES; l++) begin
      req_bank[l] <= bank_of(point_gx, point_gy[l], point_gz);
      req_addr[l] <= addr_of(point_gx, point_gy[l], point_gz);
      req_mask[l] <= 4'b0001 << point_gx[1:0];
      req_value[l] <= round_product(c_carry_save[l]);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [ROW_BITS-1:0] data;

    for (genvar v = 0; v < ROW_VALUES; v++) begin : g_value
      assign data[v*VALUE_BITS +: VALUE_BITS] = {{8{req_value[l][23]}}, req_value[l]} & {VALUE_BITS{req_mask[l][v]}};
    end

    assign west_req[l] = {req_valid, req_bank[l], req_addr[l], OP_ADD, req_mask[l], data};
  end

  // PASS END
  // The last op of the pass writes in its C stage, three cycles after it is presented.
  logic [2:0] end_delay;

  assign done_next = end_delay[2];

  // A particle's points follow each other without a gap, so point 19 of the last one comes
  // exactly twelve cycles before its last request.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ending <= 1'b0;
    end else begin
      ending <= point_valid[5] && point_u[5] == 5'd19 && part_last[point_slot[5]];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      end_delay <= '0;
      done <= 1'b0;
    end else begin
      end_delay <= {end_delay[1:0], req_end};
      done <= end_delay[2];
    end
  end

  // STALL CHECK
  // A record offered at least 16 cycles before the last issue of the particle ahead must follow it
  // without a gap.
  logic [4:0] offer_age;
  logic [4:0] slot_age [2];
  logic       expect_next;

  logic [4:0] next_age;

  assign next_age = slot_busy[!req_slot] ? slot_age[!req_slot] : rec_valid ? offer_age : 5'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      offer_age <= '0;
      expect_next <= 1'b0;
    end else begin
      if (accept || !rec_valid) begin
        offer_age <= '0;
      end else if (offer_age != 5'd31) begin
        offer_age <= offer_age + 5'd1;
      end
      expect_next <= req_valid && req_u == 5'd31 && !part_last[req_slot] && next_age >= 5'd16;
    end
    for (int c = 0; c < 2; c++) begin
      if (accept && fill_slot == 1'(c)) begin
        slot_age[c] <= offer_age == 5'd31 ? offer_age : offer_age + 5'd1;
      end else if (slot_age[c] != 5'd31) begin
        slot_age[c] <= slot_age[c] + 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (!expect_next || (req_valid && req_u == 5'd0));
      assert (!load_step[0] || load_first || start_blocked != 3'b111);
    end
  end

endmodule

// Read-modify-write pipeline of one grid bank.
module gse_bank_port
  import gse_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clk_en,
  input  logic                 test_en,
  input  bank_req_t  [1:0]     west_req,
  input  bank_req_t  [1:0]     east_upd,
  input  bank_read_t [1:0]     east_rd,
  output logic [ROW_BITS-1:0]  rdata,
  output logic [1:0]           west_rvalid,
  output logic [1:0]           east_rvalid,
  input  logic                 clear_start,
  output logic                 clear_done,
  output logic                 sat_west,
  output logic                 sat_east
);

  localparam logic [2:0] BANK_INDEX = 3'(BANK);

  logic gated_clk;
  logic sram_clk;

  gse_clock_gate u_gate (
    .clk(clk),
    .reset(rst),
    .enable(clk_en),
    .test_enable(test_en),
    .gated_clk(gated_clk)
  );

  // The SRAM has a gate of its own, so that its clock can join the tree above the
  // port registers' gate and arrive ahead of them.
  gse_clock_gate u_sram_gate (
    .clk(clk),
    .reset(rst),
    .enable(clk_en),
    .test_enable(test_en),
    .gated_clk(sram_clk)
  );

  function automatic logic [ROW_BITS-1:0] value_mask(input logic [3:0] mask);
    logic [ROW_BITS-1:0] bits;
    for (int v = 0; v < ROW_VALUES; v++) begin
      bits[v*VALUE_BITS +: VALUE_BITS] = {VALUE_BITS{mask[v]}};
    end
    return bits;
  endfunction

  // LANE SELECT
  logic [5:0] lane_hit;
  logic       lane_any;
  logic [2:0] hit_count;

  logic [1:0]          lane_op;
  logic [3:0]          lane_mask;
  logic [7:0]          lane_addr;
  logic [ROW_BITS-1:0] lane_data;
  logic                lane_east;
  logic                lane_index;
  logic [3:0]          west_take [LANES];
  logic [3:0]          east_take [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_hit[l] = west_req[l].valid && west_req[l].bank == BANK_INDEX;
      lane_hit[2 + l] = east_upd[l].valid && east_upd[l].bank == BANK_INDEX;
      lane_hit[4 + l] = east_rd[l].valid && east_rd[l].bank == BANK_INDEX;
    end
    lane_any = |lane_hit;
    hit_count = '0;
    for (int i = 0; i < 6; i++) begin
      hit_count = hit_count + 3'(lane_hit[i]);
    end

    // One-hot AND-OR, so that an idle cycle loads zeros. Data is kept only where the op changes the
    // row, so the A register already holds the addend.
    for (int l = 0; l < LANES; l++) begin
      west_take[l] = west_req[l].mask & {4{lane_hit[l] && west_req[l].op != OP_READ}};
      east_take[l] = east_upd[l].mask & {4{lane_hit[2 + l] && east_upd[l].op != OP_READ}};
    end
    lane_op = '0;
    lane_mask = '0;
    lane_addr = '0;
    lane_data = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_op |= {2{lane_hit[l]}} & west_req[l].op;
      lane_op |= {2{lane_hit[2 + l]}} & east_upd[l].op;
      lane_mask |= {4{lane_hit[l]}} & west_req[l].mask;
      lane_mask |= {4{lane_hit[2 + l]}} & east_upd[l].mask;
      lane_addr |= {8{lane_hit[l]}} & west_req[l].addr;
      lane_addr |= {8{lane_hit[2 + l]}} & east_upd[l].addr;
      lane_addr |= {8{lane_hit[4 + l]}} & east_rd[l].addr;
      lane_data |= value_mask(west_take[l]) & west_req[l].data;
      lane_data |= value_mask(east_take[l]) & east_upd[l].data;
    end
    lane_east = |lane_hit[5:2];
    lane_index = lane_hit[1] | lane_hit[3] | lane_hit[5];
  end

  // CLEAR SEQUENCER
  logic       clear_active;
  logic [7:0] clear_row;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clear_active <= 1'b0;
      clear_row <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_active <= clear_row != 8'hff;
      clear_row <= clear_row + 8'd1;
    end
  end

  // STAGE A
  logic                a_valid;
  logic [1:0]          a_op;
  logic [3:0]          a_mask;
  logic [7:0]          a_addr;
  logic [ROW_BITS-1:0] a_data;
  logic                a_east;
  logic                a_lane;
  logic                a_clear_last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_clear_last <= 1'b0;
    end else begin
      a_valid <= lane_any | clear_active;
      a_clear_last <= clear_active && clear_row == 8'hff;
    end
    a_op <= clear_active ? OP_WRITE : lane_op;
    a_mask <= lane_mask | {4{clear_active}};
    a_addr <= lane_addr | (clear_row & {8{clear_active}});
    a_data <= lane_data;
    a_east <= lane_east;
    a_lane <= lane_index;
  end

  // Forwarding and read issue
  logic                b_valid;
  logic                b_write;
  logic [7:0]          b_addr;
  logic                c_write;
  logic [7:0]          c_addr;
  logic [ROW_BITS-1:0] row_c_sat;

  logic                a_needs_row;
  logic                a_hit_b;
  logic                a_hit_c;
  logic                a_sram_read;
  logic [3:0]          a_keep;

  always_comb begin
    a_needs_row = a_valid && (a_op != OP_WRITE || a_mask != 4'hf);
    a_hit_b = b_valid && b_write && b_addr == a_addr;
    a_hit_c = c_write && c_addr == a_addr;
    a_sram_read = a_needs_row && !a_hit_b && !a_hit_c;

    // A WRITE drops the old value where it is masked and adds its data onto zero, so only an ADD can clamp
    for (int v = 0; v < ROW_VALUES; v++) begin
      a_keep[v] = a_needs_row && !(a_op == OP_WRITE && a_mask[v]);
    end
  end

  // STAGE B
  // The row two ops ahead is in C now, so it is selected here and enters B already masked.
  logic                b_read;
  logic [ROW_BITS-1:0] b_addend;
  logic [ROW_BITS-1:0] b_last;
  logic [3:0]          b_take_sram;
  logic [3:0]          b_take_c;
  logic                b_east;
  logic                b_lane;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
    b_write <= a_op == OP_ADD || a_op == OP_WRITE;
    b_read <= a_op == OP_READ;
    b_addr <= a_addr;
    b_addend <= a_data;
    b_last <= row_c_sat & value_mask(a_keep & {4{!a_hit_b && a_hit_c}});
    b_take_sram <= a_keep & {4{!a_hit_b && !a_hit_c}};
    b_take_c <= a_keep & {4{a_hit_b}};
    b_east <= a_east;
    b_lane <= a_lane;
  end

  // Add
  // B adds the two halves of each value apart, the upper half once for each carry in, and C picks
  // the upper half and clamps. The carry across the halves and the clamp thus stay out of B, where
  // the SRAM output arrives late.
  localparam int HALF = VALUE_BITS / 2;

  logic [ROW_BITS-1:0]                  sram_rdata;
  logic [ROW_VALUES-1:0][HALF-1:0]      b_low;
  logic [ROW_VALUES-1:0]                b_carry;
  logic [ROW_VALUES-1:0][HALF-1:0]      b_high;
  logic [ROW_VALUES-1:0][HALF-1:0]      b_high_carry;      // upper half plus one
  logic [ROW_VALUES-1:0][1:0]           b_clamp_max;       // for each carry in
  logic [ROW_VALUES-1:0][1:0]           b_clamp_min;

  always_comb begin
    for (int v = 0; v < ROW_VALUES; v++) begin
      logic [VALUE_BITS-1:0] old_value;
      logic [VALUE_BITS-1:0] addend;
      logic [HALF:0]         low;
      logic [HALF-1:0]       high;
      logic [HALF:0]         high_carry;
      logic [1:0]            sign;

      old_value = sram_rdata[v*VALUE_BITS +: VALUE_BITS] & {VALUE_BITS{b_take_sram[v]}}
                | row_c_sat[v*VALUE_BITS +: VALUE_BITS] & {VALUE_BITS{b_take_c[v]}}
                | b_last[v*VALUE_BITS +: VALUE_BITS];
      addend = b_addend[v*VALUE_BITS +: VALUE_BITS];

      low = {1'b0, old_value[HALF-1:0]} + {1'b0, addend[HALF-1:0]};
      high = old_value[VALUE_BITS-1:HALF] + addend[VALUE_BITS-1:HALF];
      // The carry in enters as a column of ones below both operands. Written as a plain + 1,
      // synthesis chains an incrementer behind the other sum.
      high_carry = {old_value[VALUE_BITS-1:HALF], 1'b1} + {addend[VALUE_BITS-1:HALF], 1'b1};
      b_low[v] = low[HALF-1:0];
      b_carry[v] = low[HALF];
      b_high[v] = high;
      b_high_carry[v] = high_carry[HALF:1];

      sign = {high_carry[HALF], high[HALF-1]};
      b_clamp_max[v] = {2{!old_value[VALUE_BITS-1] && !addend[VALUE_BITS-1]}} & sign;
      b_clamp_min[v] = {2{old_value[VALUE_BITS-1] && addend[VALUE_BITS-1]}} & ~sign;
    end
  end

  // STAGE C
  logic                            c_valid;
  logic                            c_read;
  logic                            c_east;
  logic [ROW_VALUES-1:0][HALF-1:0] c_low;
  logic [ROW_VALUES-1:0]           c_carry;
  logic [ROW_VALUES-1:0][HALF-1:0] c_high;
  logic [ROW_VALUES-1:0][HALF-1:0] c_high_carry;
  logic [ROW_VALUES-1:0][1:0]      c_clamp_max;
  logic [ROW_VALUES-1:0][1:0]      c_clamp_min;
  logic [ROW_VALUES-1:0]           clamp_max;
  logic [ROW_VALUES-1:0]           clamp_min;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_write <= 1'b0;
      c_read <= 1'b0;
      west_rvalid <= '0;
      east_rvalid <= '0;
      clear_done <= 1'b0;
      sat_west <= 1'b0;
      sat_east <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_write <= b_valid && b_write;
      c_read <= b_valid && b_read;
      west_rvalid <= {2{b_valid && b_read && !b_east}} & {b_lane, !b_lane};
      east_rvalid <= {2{b_valid && b_read && b_east}} & {b_lane, !b_lane};
      // Done with the last row in B, because any later op enters A behind it
      clear_done <= a_clear_last;
      sat_west <= c_valid && !c_east && |{clamp_max, clamp_min};
      sat_east <= c_valid && c_east && |{clamp_max, clamp_min};
    end
    c_addr <= b_addr;
    c_east <= b_east;
    c_low <= b_low;
    c_carry <= b_carry;
    c_high <= b_high;
    c_high_carry <= b_high_carry;
    c_clamp_max <= b_clamp_max;
    c_clamp_min <= b_clamp_min;
  end

  // Upper half and saturation
  logic [ROW_BITS-1:0] read_row;

  always_comb begin
    for (int v = 0; v < ROW_VALUES; v++) begin
      logic [VALUE_BITS-1:0] value;
      logic [1:0]            max_pair;
      logic [1:0]            min_pair;
      read_row[v*VALUE_BITS +: VALUE_BITS] = {c_high[v], c_low[v]};
      value = {c_carry[v] ? c_high_carry[v] : c_high[v], c_low[v]};
      max_pair = c_clamp_max[v];
      min_pair = c_clamp_min[v];
      clamp_max[v] = max_pair[c_carry[v]];
      clamp_min[v] = min_pair[c_carry[v]];
      if (clamp_max[v]) begin
        value = 32'h7fff_ffff;
      end
      if (clamp_min[v]) begin
        value = 32'h8000_0000;
      end
      row_c_sat[v*VALUE_BITS +: VALUE_BITS] = value;
    end
  end

  // A READ adds zero, so its lower half carries nothing and it never clamps
  assign rdata = read_row & {ROW_BITS{c_read}};

  // SRAM
  gse_bank_sram u_sram (
    .clk(sram_clk),
    .ce(a_sram_read | c_write),
    .we(c_write),
    .addr(c_write ? c_addr : a_addr),
    .wdata(row_c_sat),
    .rdata(sram_rdata)
  );

  // CHECKS
  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (hit_count <= 3'd1);
      assert (!(clear_active && lane_any));
      assert (!(a_sram_read && c_write));
    end
  end

endmodule

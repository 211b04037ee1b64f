// Gather unit: interpolates forces at the particles from the filtered grid, two points a cycle.
module gse_gather
  import gse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         clk_en,
  input  logic                         test_en,
  input  logic                         start,

  input  logic                         rec_valid,
  input  logic [63:0]                  rec_data,      // {q, z, y, x}
  input  logic                         rec_last,
  output logic                         rec_ready,

  output logic                         vtab_re,
  output logic [6:0]                   vtab_addr,
  input  logic [63:0]                  vtab_rd,
  output logic                         dtab_re,
  output logic [6:0]                   dtab_addr,
  input  logic [63:0]                  dtab_rd,

  output bank_req_t [LANES-1:0]        west_req,
  input  logic [LANES-1:0][ROW_BITS-1:0] west_rdata,
  output logic [BANKS-1:0]             west_busy,
  input  logic [REGIONS-1:0]           final_arrived,

  output logic                         force_valid,
  input  logic                         force_ready,
  output logic [95:0]                  force_data,    // {fz, fy, fx}
  output logic                         force_last,

  output logic                         sat,
  output logic                         done
);

  // STAGES
  // Slot stages are counted from the cycle in which a slot's READs are generated
  localparam int Z_STAGE = 3;
  localparam int STEP_STAGE = 4;
  localparam int STEP_ROUND_STAGE = 5;
  localparam int READ_STAGE = 5;
  localparam int Y_STAGE = 6;
  localparam int CAPTURE_STAGE = 8;
  localparam int SUM_STAGE = 11;

  localparam logic [4:0] LAST_SLOT = 5'd31;
  localparam logic [1:0] FORCE_SLOTS = 2'd2;   // result register and port register

  logic gated_clk;

  gse_clock_gate u_gate (
    .clk(clk),
    .enable(clk_en),
    .test_enable(test_en),
    .gated_clk(gated_clk)
  );

  // FUNCTIONS
  // Touched shell regions of a stencil, as final_arrived bits
  function automatic logic [REGIONS-1:0] regions_touched(input logic [3:0] ix, input logic [3:0] iy, input logic [3:0] iz);
    logic [2:0]   reach_x;
    logic [2:0]   reach_y;
    logic [2:0]   reach_z;
    logic [REGIONS-1:0] touched;
    reach_x = {ix >= 4'd14, 1'b1, ix == 4'd0};
    reach_y = {iy >= 4'd14, 1'b1, iy == 4'd0};
    reach_z = {iz >= 4'd14, 1'b1, iz == 4'd0};
    for (int n = 0; n < 27; n++) begin
      if (n < 13) begin
        touched[n] = reach_x[n / 9] & reach_y[(n / 3) % 3] & reach_z[n % 3];
      end else if (n > 13) begin
        touched[n - 1] = reach_x[n / 9] & reach_y[(n / 3) % 3] & reach_z[n % 3];
      end
    end
    return touched;
  endfunction

  function automatic logic [1:0] shell_side(input logic [4:0] g);
    if (g < 5'd2) return 2'd0;
    if (g > 5'd17) return 2'd2;
    return 2'd1;
  endfunction

  function automatic logic point_arrived(input logic [4:0] gx, input logic [4:0] gy, input logic [4:0] gz,
                                         input logic [REGIONS-1:0] arrived);
    logic [4:0] code;
    code = 5'd9 * 5'(shell_side(gx)) + 5'd3 * 5'(shell_side(gy)) + 5'(shell_side(gz));
    if (code == 5'd13) return 1'b1;
    if (code < 5'd13) return arrived[code];
    return arrived[code - 5'd1];
  endfunction

  // Step order: jz outer, jx reversed on odd jz, two cycles a step
  function automatic logic [1:0] step_jz(input logic [4:0] slot);
    return slot[4:3];
  endfunction

  function automatic logic [1:0] step_jx(input logic [4:0] slot);
    return slot[3] ? ~slot[2:1] : slot[2:1];
  endfunction

  // Rounding of a sum that already carries the half LSB. An exact tie lands on the odd
  // neighbor, so its LSB is cleared to give ties to even.
  function automatic logic [15:0] round_16(input logic [31:0] biased);
    return {biased[31:17], biased[16] & (biased[15:0] != 16'd0)};
  endfunction

  function automatic logic [32:0] round_15(input logic [47:0] biased);
    return {biased[47:16], biased[15] & (biased[14:0] != 15'd0)};
  endfunction

  function automatic logic [31:0] round_force(input logic [47:0] biased);
    return {biased[47:17], biased[16] & (biased[15:0] != 16'd0)};
  endfunction

  // RECORD INTAKE
  logic                     pass_active;
  logic                     next_valid;
  logic                     next_clear;       // every touched region has arrived
  logic [10:0]              next_x;           // p[15:5]
  logic [10:0]              next_y;
  logic [10:0]              next_z;
  logic [15:0]              next_charge;
  logic                     next_last;
  logic [REGIONS-1:0]       next_touched;
  logic                     accept;
  logic                     launch;

  logic                     issue_valid;
  logic [4:0]               issue_slot;
  logic [1:0]               forces_pending;
  logic                     force_taken;

  assign rec_ready = pass_active & ~next_valid;
  assign accept = rec_valid & rec_ready;
  assign launch = next_valid & next_clear & (forces_pending < FORCE_SLOTS) & (~issue_valid | issue_slot == LAST_SLOT);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      next_valid <= 1'b0;
      next_clear <= 1'b0;
    end else begin
      if (start) begin
        pass_active <= 1'b1;
      end else if (accept && rec_last) begin
        pass_active <= 1'b0;
      end

      if (accept) begin
        next_valid <= 1'b1;
      end else if (launch) begin
        next_valid <= 1'b0;
      end

      // Arrival flags only rise during the pass, so a cleared record stays cleared
      next_clear <= next_valid & ~launch & (&(final_arrived | ~next_touched));
    end

    if (accept) begin
      next_x <= rec_data[15:5];
      next_y <= rec_data[31:21];
      next_z <= rec_data[47:37];
      next_charge <= rec_data[63:48];
      next_last <= rec_last;
      next_touched <= regions_touched(rec_data[15:12], rec_data[31:28], rec_data[47:44]);
    end
  end

  // PARTICLE IN ISSUE
  logic [10:0] particle_x;
  logic [10:0] particle_y;
  logic [10:0] particle_z;
  logic [15:0] particle_charge;
  logic        particle_last;
  logic [15:0] tail_charge;
  logic        tail_last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_slot <= '0;
    end else if (launch) begin
      issue_valid <= 1'b1;
      issue_slot <= '0;
    end else if (issue_valid) begin
      issue_valid <= issue_slot != LAST_SLOT;
      issue_slot <= issue_slot + 5'd1;
    end

    if (launch) begin
      particle_x <= next_x;
      particle_y <= next_y;
      particle_z <= next_z;
      particle_charge <= next_charge;
      particle_last <= next_last;
    end

    // The next launch overwrites the particle before its sums are done
    if (issue_valid && issue_slot == LAST_SLOT) begin
      tail_charge <= particle_charge;
      tail_last <= particle_last;
    end
  end

  // SLOT PIPELINE
  logic [SUM_STAGE:1]      slot_valid;
  logic [SUM_STAGE:1][4:0] slot_index;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_index <= '0;
    end else begin
      slot_valid <= {slot_valid[SUM_STAGE-1:1], issue_valid};
      slot_index <= {slot_index[SUM_STAGE-1:1], issue_slot};
    end
  end

  // READ GENERATION
  logic [4:0] issue_gx;
  logic [4:0] issue_gy;
  logic [4:0] issue_gz;

  always_comb begin
    issue_gx = 5'(particle_x[10:7]) + 5'd1 + 5'(step_jx(issue_slot));
    issue_gy = 5'(particle_y[10:7]) + 5'd1 + {3'd0, issue_slot[0], 1'b0};
    issue_gz = 5'(particle_z[10:7]) + 5'd1 + 5'(step_jz(issue_slot));
  end

  // Lane l reads gy + l, so the two lanes always hit different banks
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      west_busy <= '0;
    end else if (issue_valid) begin
      west_busy <= (BANKS'(1) << bank_of(issue_gx, issue_gy, issue_gz))
                 | (BANKS'(1) << bank_of(issue_gx, issue_gy + 5'd1, issue_gz));
    end else begin
      west_busy <= '0;
    end
  end

  // Coordinates wait four cycles so that west_busy leads the READ
  logic [READ_STAGE:1][4:0] point_gx;
  logic [READ_STAGE:1][4:0] point_gy;
  logic [READ_STAGE:1][4:0] point_gz;

  always_ff @(posedge gated_clk) begin
    point_gx <= {point_gx[READ_STAGE-1:1], issue_gx};
    point_gy <= {point_gy[READ_STAGE-1:1], issue_gy};
    point_gz <= {point_gz[READ_STAGE-1:1], issue_gz};
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_read
    logic [2:0] bank;
    logic [7:0] addr;

    always_ff @(posedge gated_clk) begin
      bank <= bank_of(point_gx[READ_STAGE-1], point_gy[READ_STAGE-1] + 5'(l), point_gz[READ_STAGE-1]);
      addr <= addr_of(point_gx[READ_STAGE-1], point_gy[READ_STAGE-1] + 5'(l), point_gz[READ_STAGE-1]);
    end

    assign west_req[l].valid = slot_valid[READ_STAGE];
    assign west_req[l].bank = bank;
    assign west_req[l].addr = addr;
    assign west_req[l].op = OP_READ;
    assign west_req[l].mask = '0;
    assign west_req[l].data = '0;
  end

  // Position of the value in the returned row
  logic [CAPTURE_STAGE:READ_STAGE+1][1:0] row_position;

  always_ff @(posedge gated_clk) begin
    row_position <= {row_position[CAPTURE_STAGE-1:READ_STAGE+1], point_gx[READ_STAGE][1:0]};
  end

  // WEIGHT TABLES
  // Entries are read in issue slots 0, 1 and 3 and land at the end of slots 2, 3 and 5, the
  // last cycles in which the previous particle still selects from that axis.
  logic       table_read;
  logic [6:0] table_addr;
  logic [63:0] value_x;
  logic [63:0] value_y;
  logic [63:0] value_z;
  logic [63:0] deriv_x;
  logic [63:0] deriv_y;
  logic [63:0] deriv_z;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      table_read <= 1'b0;
    end else begin
      table_read <= issue_valid & (issue_slot == 5'd0 | issue_slot == 5'd1 | issue_slot == 5'd3);
    end

    if (issue_slot == 5'd0) begin
      table_addr <= particle_z[6:0];
    end else if (issue_slot == 5'd1) begin
      table_addr <= particle_x[6:0];
    end else begin
      table_addr <= particle_y[6:0];
    end

    if (issue_valid && issue_slot == 5'd2) begin
      value_z <= vtab_rd;
      deriv_z <= dtab_rd;
    end
    if (issue_valid && issue_slot == 5'd3) begin
      value_x <= vtab_rd;
      deriv_x <= dtab_rd;
    end
    if (issue_valid && issue_slot == 5'd5) begin
      value_y <= vtab_rd;
      deriv_y <= dtab_rd;
    end
  end

  assign vtab_re = table_read;
  assign vtab_addr = table_addr;
  assign dtab_re = table_read;
  assign dtab_addr = table_addr;

  // STEP PRODUCTS
  // One multiplier forms a = wx*wz in the first cycle of a step and bz = wx*dz in the
  // second, the other forms bx = dx*wz. All three are held for the next step's two cycles.
  logic signed [16:0] step_operand;   // wz or dz, by cycle
  logic [15:0]        step_wz;

  always_ff @(posedge gated_clk) begin
    if (slot_index[Z_STAGE][0]) begin
      step_operand <= 17'($signed(deriv_z[16*step_jz(slot_index[Z_STAGE]) +: 16]));
    end else begin
      step_operand <= {1'b0, value_z[16*step_jz(slot_index[Z_STAGE]) +: 16]};
    end
    step_wz <= value_z[16*step_jz(slot_index[Z_STAGE]) +: 16];
  end

  logic [15:0] column_wx;
  logic [15:0] column_dx;
  logic [31:0] shared_sum;
  logic [31:0] shared_carry;
  logic [31:0] cross_sum;
  logic [31:0] cross_carry;

  always_comb begin
    column_wx = value_x[16*step_jx(slot_index[STEP_STAGE]) +: 16];
    column_dx = deriv_x[16*step_jx(slot_index[STEP_STAGE]) +: 16];
  end

  gse_gather_product #(.A_WIDTH(17), .B_WIDTH(18), .WIDTH(32)) u_shared_product (
    .clk(gated_clk),
    .a({1'b0, column_wx}),
    .b(18'(step_operand)),
    .sum_row(shared_sum),
    .carry_row(shared_carry)
  );

  gse_gather_product #(.A_WIDTH(17), .B_WIDTH(16), .WIDTH(32)) u_cross_product (
    .clk(gated_clk),
    .a({1'b0, step_wz}),
    .b(column_dx),
    .sum_row(cross_sum),
    .carry_row(cross_carry)
  );

  // a is below 2^16 and bz fits 16 bits signed, so 32 bits of each product are enough
  logic [31:0] shared_biased;
  logic [31:0] cross_biased;

  always_comb begin
    shared_biased = shared_sum + shared_carry + 32'd32768;
    cross_biased = cross_sum + cross_carry + 32'd32768;
  end

  logic [15:0] pending_a;
  logic [15:0] pending_bx;
  logic [15:0] step_a;
  logic [15:0] step_bx;
  logic [15:0] step_bz;

  always_ff @(posedge gated_clk) begin
    if (slot_valid[STEP_ROUND_STAGE] && !slot_index[STEP_ROUND_STAGE][0]) begin
      pending_a <= round_16(shared_biased);
      pending_bx <= round_16(cross_biased);
    end
    if (slot_valid[STEP_ROUND_STAGE] && slot_index[STEP_ROUND_STAGE][0]) begin
      step_a <= pending_a;
      step_bx <= pending_bx;
      step_bz <= round_16(shared_biased);
    end
  end

  // POINT WEIGHTS AND TERMS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0] wy;
    logic [15:0] dy;
    logic [31:0] grid_value;

    always_ff @(posedge gated_clk) begin
      wy <= value_y[16*(2*int'(slot_index[Y_STAGE][0]) + l) +: 16];
      dy <= deriv_y[16*(2*int'(slot_index[Y_STAGE][0]) + l) +: 16];
    end

    always_ff @(posedge gated_clk) begin
      grid_value <= west_rdata[l][32*row_position[CAPTURE_STAGE] +: 32];
    end

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      logic [16:0] unsigned_factor;
      logic [15:0] signed_factor;
      logic [31:0] weight_sum;
      logic [31:0] weight_carry;
      logic [15:0] weight;
      logic [47:0] term_sum;
      logic [47:0] term_carry;
      logic [31:0] term_value;
      logic        term_clamped;
      logic [32:0] rounded;

      // ex = bx*wy, ey = a*dy, ez = bz*wy
      if (axis == 0) begin : g_x
        assign unsigned_factor = {1'b0, wy};
        assign signed_factor = step_bx;
      end else if (axis == 1) begin : g_y
        assign unsigned_factor = {1'b0, step_a};
        assign signed_factor = dy;
      end else begin : g_z
        assign unsigned_factor = {1'b0, wy};
        assign signed_factor = step_bz;
      end

      gse_gather_product #(.A_WIDTH(17), .B_WIDTH(16), .WIDTH(32)) u_weight_product (
        .clk(gated_clk),
        .a(unsigned_factor),
        .b(signed_factor),
        .sum_row(weight_sum),
        .carry_row(weight_carry)
      );

      always_ff @(posedge gated_clk) begin
        weight <= round_16(weight_sum + weight_carry + 32'd32768);
      end

      gse_gather_product #(.A_WIDTH(32), .B_WIDTH(16)) u_term_product (
        .clk(gated_clk),
        .a(grid_value),
        .b(weight),
        .sum_row(term_sum),
        .carry_row(term_carry)
      );

      assign rounded = round_15(term_sum + term_carry + 48'd16384);

      always_ff @(posedge gated_clk) begin
        term_clamped <= rounded[32] != rounded[31];
        term_value <= (rounded[32] != rounded[31]) ? {rounded[32], {31{~rounded[32]}}} : rounded[31:0];
      end
    end
  end

  // SUMS
  // Lane 1 is added after lane 0 with its own clamp. Both sums are formed from the old total at
  // once, and the case where lane 0 clamps takes the constant plus lane 1 instead.
  logic force_load;

  assign force_load = slot_valid[SUM_STAGE] & (slot_index[SUM_STAGE] == LAST_SLOT);

  for (genvar axis = 0; axis < 3; axis++) begin : g_sum
    logic [31:0] total;
    logic [31:0] total_next;
    logic [31:0] final_total;
    logic [31:0] base;
    logic [31:0] lane0;
    logic [31:0] lane1;
    logic [31:0] lane1_less;
    logic [32:0] first_sum;
    logic [33:0] both_sum;
    logic        first_high;
    logic        first_low;
    logic        both_clamps;
    logic        clamped;

    always_comb begin
      base = slot_index[SUM_STAGE] == 5'd0 ? 32'd0 : total;
      lane0 = g_lane[0].g_axis[axis].term_value;
      lane1 = g_lane[1].g_axis[axis].term_value;
      lane1_less = lane1 - 32'd1;
      first_sum = {base[31], base} + {lane0[31], lane0};
      both_sum = {{2{base[31]}}, base} + {{2{lane0[31]}}, lane0} + {{2{lane1[31]}}, lane1};
      first_high = first_sum[32:31] == 2'b01;
      first_low = first_sum[32:31] == 2'b10;
      both_clamps = both_sum[33:31] != 3'b000 && both_sum[33:31] != 3'b111;

      if (first_high) begin
        total_next = (~lane1[31] && lane1 != 32'd0) ? 32'h7fff_ffff : {~lane1_less[31], lane1_less[30:0]};
      end else if (first_low) begin
        total_next = lane1[31] ? 32'h8000_0000 : {~lane1[31], lane1[30:0]};
      end else if (both_clamps) begin
        total_next = both_sum[33] ? 32'h8000_0000 : 32'h7fff_ffff;
      end else begin
        total_next = both_sum[31:0];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (slot_valid[SUM_STAGE]) begin
        total <= total_next;
      end
      if (force_load) begin
        final_total <= total_next;
      end
    end

    assign clamped = first_high | first_low | both_clamps | g_lane[0].g_axis[axis].term_clamped | g_lane[1].g_axis[axis].term_clamped;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sat <= 1'b0;
    end else begin
      sat <= slot_valid[SUM_STAGE] & (g_sum[0].clamped | g_sum[1].clamped | g_sum[2].clamped);
    end
  end

  // FORCE PRODUCTS
  // One multiplier takes the three sums in turn. q*S/2^16 fits in 31 bits, so the force
  // needs no clamp.
  logic        force_step_valid;
  logic [1:0]  force_axis;
  logic        partial_valid;
  logic [1:0]  partial_axis;
  logic [31:0] force_operand;
  logic [47:0] force_product_sum;
  logic [47:0] force_product_carry;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      force_step_valid <= 1'b0;
      force_axis <= '0;
      partial_valid <= 1'b0;
      partial_axis <= '0;
    end else begin
      if (force_load) begin
        force_step_valid <= 1'b1;
        force_axis <= '0;
      end else if (force_step_valid) begin
        force_step_valid <= force_axis != 2'd2;
        force_axis <= force_axis + 2'd1;
      end
      partial_valid <= force_step_valid;
      partial_axis <= force_axis;
    end
  end

  always_comb begin
    case (force_axis)
      2'd0: force_operand = g_sum[0].final_total;
      2'd1: force_operand = g_sum[1].final_total;
      default: force_operand = g_sum[2].final_total;
    endcase
  end

  gse_gather_product #(.A_WIDTH(32), .B_WIDTH(16)) u_force_product (
    .clk(gated_clk),
    .a(force_operand),
    .b(tail_charge),
    .sum_row(force_product_sum),
    .carry_row(force_product_carry)
  );

  // FORCE OUTPUT
  // force_ready steers the port register directly, so an offered force stays on the
  // port until it is taken.
  logic             result_full;
  logic             result_last;
  logic             port_load;
  logic             result_done;

  assign force_taken = force_valid & force_ready;
  assign port_load = result_full & (~force_valid | force_ready);
  assign result_done = partial_valid & (partial_axis == 2'd2);

  for (genvar axis = 0; axis < 3; axis++) begin : g_result
    logic [31:0] word;

    always_ff @(posedge gated_clk) begin
      if (partial_valid && partial_axis == 2'(axis)) begin
        word <= round_force(force_product_sum + force_product_carry + 48'd32768);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_done) begin
      result_last <= tail_last;
    end
    if (port_load) begin
      force_data <= {g_result[2].word, g_result[1].word, g_result[0].word};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_full <= 1'b0;
      force_valid <= 1'b0;
      forces_pending <= '0;
      force_last <= 1'b0;
      done <= 1'b0;
    end else begin
      result_full <= (result_full & ~port_load) | result_done;
      force_valid <= (force_valid & ~force_ready) | port_load;
      forces_pending <= forces_pending + 2'(launch) - 2'(force_taken);
      if (port_load) begin
        force_last <= result_last;
      end
      done <= force_taken & force_last;
    end
  end

  // CHECKS
  always_ff @(posedge gated_clk) begin
    if (!rst && slot_valid[READ_STAGE]) begin
      for (int l = 0; l < LANES; l++) begin
        assert (point_arrived(point_gx[READ_STAGE], point_gy[READ_STAGE] + 5'(l), point_gz[READ_STAGE], final_arrived));
      end
    end
    if (!rst) begin
      assert (!(result_done && result_full));
    end
  end

endmodule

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
  output logic                         reads_done,    // the last read of the pass was presented
  output logic                         done
);

  // STAGES
  // Slot stages are counted from the cycle in which the slot is issued
  localparam int BUSY_STAGE = 1;
  localparam int Z_STAGE = 3;
  localparam int X_STAGE = 4;
  localparam int STEP_ROUND_STAGE = 6;
  localparam int READ_STAGE = 6;
  localparam int Y_STAGE = 7;
  localparam int CAPTURE_STAGE = 9;
  localparam int SUM_STAGE = 13;

  localparam logic [4:0] LAST_SLOT = 5'd31;
  localparam logic [1:0] FORCE_SLOTS = 2'd2;   // result register and port register

  logic gated_clk;

  gse_clock_gate u_gate (
    .clk(clk),
    .reset(rst),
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
  assign launch = next_valid & next_clear & (forces_pending < FORCE_SLOTS) & g_free[0].free;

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

    // A free buffer copies the record whether it is taken or not, which keeps rec_valid
    // off these enables
    if (rec_ready) begin
      next_x <= rec_data[15:5];
      next_y <= rec_data[31:21];
      next_z <= rec_data[47:37];
      next_charge <= rec_data[63:48];
      next_last <= rec_last;
      next_touched <= regions_touched(rec_data[15:12], rec_data[31:28], rec_data[47:44]);
    end
  end

  // PARTICLE IN ISSUE
  // The particle registers follow the waiting record while the issue stage is free, so that
  // launch steers only the slot counter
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
  end

  // Idle or in the last slot, a copy for launch and one for each half of the particle
  for (genvar c = 0; c < 3; c++) begin : g_free
    logic free;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        free <= 1'b1;
      end else begin
        free <= ~launch & (~issue_valid | issue_slot == LAST_SLOT - 5'd1 | issue_slot == LAST_SLOT);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (g_free[1].free) begin
      particle_x <= next_x;
      particle_y <= next_y;
    end
    if (g_free[2].free) begin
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
  logic [SUM_STAGE:1]        slot_valid;
  logic [SUM_STAGE-1:1][4:0] slot_index;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_index <= '0;
    end else begin
      slot_valid <= {slot_valid[SUM_STAGE-1:1], issue_valid};
      slot_index <= {slot_index[SUM_STAGE-2:1], issue_slot};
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

  logic [READ_STAGE:1][4:0] point_gx;
  logic [READ_STAGE:1][4:0] point_gy;
  logic [READ_STAGE:1][4:0] point_gz;

  always_ff @(posedge gated_clk) begin
    point_gx <= {point_gx[READ_STAGE-1:1], issue_gx};
    point_gy <= {point_gy[READ_STAGE-1:1], issue_gy};
    point_gz <= {point_gz[READ_STAGE-1:1], issue_gz};
  end

  // Lane l reads gy + l, so the two lanes always hit different banks. The busy vector is
  // published four cycles ahead of the READ.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      west_busy <= '0;
    end else if (slot_valid[BUSY_STAGE]) begin
      west_busy <= (BANKS'(1) << bank_of(point_gx[BUSY_STAGE], point_gy[BUSY_STAGE], point_gz[BUSY_STAGE]))
                 | (BANKS'(1) << bank_of(point_gx[BUSY_STAGE], point_gy[BUSY_STAGE] + 5'd1, point_gz[BUSY_STAGE]));
    end else begin
      west_busy <= '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reads_done <= 1'b0;
    end else begin
      reads_done <= slot_valid[READ_STAGE] && slot_index[READ_STAGE] == LAST_SLOT && tail_last;
    end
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
  logic [CAPTURE_STAGE-1:READ_STAGE+1][1:0] row_position;

  always_ff @(posedge gated_clk) begin
    row_position <= {row_position[CAPTURE_STAGE-2:READ_STAGE+1], point_gx[READ_STAGE][1:0]};
  end

  // WEIGHT TABLES
  // Entries are read in issue slots 0, 1 and 4 and land at the end of slots 2, 3 and 6, the
  // last cycles in which the previous particle still selects from that axis.
  logic             table_read;
  logic [6:0]       table_addr;
  logic [1:0][63:0] table_rd;       // value table, derivative table
  logic [1:0][63:0] entry_x;
  logic [1:0][63:0] entry_y;
  logic [1:0][63:0] entry_z;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      table_read <= 1'b0;
    end else begin
      table_read <= issue_valid & (issue_slot == 5'd0 | issue_slot == 5'd1 | issue_slot == 5'd4);
    end

    if (issue_slot == 5'd0) begin
      table_addr <= particle_z[6:0];
    end else if (issue_slot == 5'd1) begin
      table_addr <= particle_x[6:0];
    end else begin
      table_addr <= particle_y[6:0];
    end
  end

  assign table_rd = {dtab_rd, vtab_rd};

  // Each 16-bit field has its own registered load enables
  for (genvar t = 0; t < 2; t++) begin : g_table
    for (genvar j = 0; j < 4; j++) begin : g_field
      logic        load_x;
      logic        load_y;
      logic        load_z;
      logic [15:0] weight_x;
      logic [15:0] weight_y;
      logic [15:0] weight_z;

      (* keep *)
      always_ff @(posedge gated_clk) begin
        load_z <= issue_valid & (issue_slot == 5'd1);
        load_x <= issue_valid & (issue_slot == 5'd2);
        load_y <= issue_valid & (issue_slot == 5'd5);
      end

      always_ff @(posedge gated_clk) begin
        if (load_x) begin
          weight_x <= table_rd[t][16*j +: 16];
        end
        if (load_y) begin
          weight_y <= table_rd[t][16*j +: 16];
        end
        if (load_z) begin
          weight_z <= table_rd[t][16*j +: 16];
        end
      end

      assign entry_x[t][16*j +: 16] = weight_x;
      assign entry_y[t][16*j +: 16] = weight_y;
      assign entry_z[t][16*j +: 16] = weight_z;
    end
  end

  assign vtab_re = table_read;
  assign vtab_addr = table_addr;
  assign dtab_re = table_read;
  assign dtab_addr = table_addr;

  // STEP PRODUCTS
  // The shared product forms a = wx*wz in the first cycle of a step and bz = wx*dz in the
  // second, the cross product forms bx = dx*wz. The z weights are picked a cycle ahead of
  // the x weights, because the z entry is replaced a cycle earlier.
  logic [15:0] step_wz;
  logic [15:0] step_dz;
  logic [15:0] column_wx;
  logic [15:0] column_dx;

  // A copy of each select for each table
  for (genvar t = 0; t < 2; t++) begin : g_pick
    logic [3:0]  z_pick;        // one-hot jz
    logic [3:0]  x_pick;        // one-hot jx
    logic [15:0] z_weight;
    logic [15:0] x_weight;
    logic [15:0] step_z;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      z_pick <= 4'b0001 << step_jz(slot_index[Z_STAGE-1]);
      x_pick <= 4'b0001 << step_jx(slot_index[X_STAGE-1]);
    end

    always_comb begin
      z_weight = '0;
      x_weight = '0;
      for (int j = 0; j < 4; j++) begin
        z_weight = z_weight | (entry_z[t][16*j +: 16] & {16{z_pick[j]}});
        x_weight = x_weight | (entry_x[t][16*j +: 16] & {16{x_pick[j]}});
      end
    end

    always_ff @(posedge gated_clk) begin
      step_z <= z_weight;
    end
  end

  assign step_wz = g_pick[0].step_z;
  assign step_dz = g_pick[1].step_z;
  assign column_wx = g_pick[0].x_weight;
  assign column_dx = g_pick[1].x_weight;

  logic [31:0] shared_sum;
  logic [31:0] shared_carry;
  logic [31:0] cross_sum;
  logic [31:0] cross_carry;

  gse_gather_product #(.A_WIDTH(17), .A_SIGNED(1'b1), .B_WIDTH(16), .B_SIGNED(1'b0), .WIDTH(32)) u_shared_product (
    .clk(gated_clk),
    .a_load(1'b1),
    .a(slot_index[X_STAGE][0] ? {step_dz[15], step_dz} : {1'b0, step_wz}),
    .b(column_wx),
    .sum_row(shared_sum),
    .carry_row(shared_carry)
  );

  gse_gather_product #(.A_WIDTH(16), .A_SIGNED(1'b1), .B_WIDTH(16), .B_SIGNED(1'b0), .WIDTH(32)) u_cross_product (
    .clk(gated_clk),
    .a_load(1'b1),
    .a(column_dx),
    .b(step_wz),
    .sum_row(cross_sum),
    .carry_row(cross_carry)
  );

  // a is below 2^16 and bz fits 16 bits signed, so 32 bits of each product are enough
  logic [15:0] shared_rounded;
  logic [15:0] cross_rounded;
  logic [15:0] pending_a;
  logic [15:0] pending_bx;
  logic        pending_a_load;
  logic        pending_bx_load;

  assign shared_rounded = round_16(shared_sum + shared_carry + 32'd32768);
  assign cross_rounded = round_16(cross_sum + cross_carry + 32'd32768);

  (* keep *)
  always_ff @(posedge gated_clk) begin
    pending_a_load <= ~slot_index[STEP_ROUND_STAGE-1][0];
    pending_bx_load <= ~slot_index[STEP_ROUND_STAGE-1][0];
  end

  always_ff @(posedge gated_clk) begin
    if (pending_a_load) begin
      pending_a <= shared_rounded;
    end
    if (pending_bx_load) begin
      pending_bx <= cross_rounded;
    end
  end

  // POINT WEIGHTS AND TERMS
  // The step values a, bx and bz are loaded into the weight products at the end of a step
  // and held for both cycles of the next.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        value_odd;   // second cycle of a step, a copy for each table
    logic        deriv_odd;
    logic [15:0] wy;
    logic [15:0] dy;
    logic [3:0]  row_pick;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      value_odd <= slot_index[Y_STAGE-1][0];
      deriv_odd <= slot_index[Y_STAGE-1][0];
      row_pick <= 4'b0001 << row_position[CAPTURE_STAGE-1];
    end

    assign wy = value_odd ? entry_y[0][16*(2+l) +: 16] : entry_y[0][16*l +: 16];
    assign dy = deriv_odd ? entry_y[1][16*(2+l) +: 16] : entry_y[1][16*l +: 16];

    logic [31:0] grid_value;

    always_comb begin
      grid_value = '0;
      for (int m = 0; m < 4; m++) begin
        grid_value = grid_value | (west_rdata[l][32*m +: 32] & {32{row_pick[m]}});
      end
    end

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      logic        step_load;
      logic [31:0] weight_sum;
      logic [31:0] weight_carry;
      logic [15:0] weight;
      logic [47:0] term_sum;
      logic [47:0] term_carry;

      (* keep *)
      always_ff @(posedge gated_clk) begin
        step_load <= slot_index[STEP_ROUND_STAGE-1][0];
      end

      // ex = bx*wy, ey = a*dy, ez = bz*wy
      if (axis == 0) begin : g_x
        gse_gather_product #(.A_WIDTH(16), .A_SIGNED(1'b1), .B_WIDTH(16), .B_SIGNED(1'b0), .WIDTH(32)) u_weight_product (
          .clk(gated_clk),
          .a_load(step_load),
          .a(pending_bx),
          .b(wy),
          .sum_row(weight_sum),
          .carry_row(weight_carry)
        );
      end else if (axis == 1) begin : g_y
        gse_gather_product #(.A_WIDTH(16), .A_SIGNED(1'b0), .B_WIDTH(16), .B_SIGNED(1'b1), .WIDTH(32)) u_weight_product (
          .clk(gated_clk),
          .a_load(step_load),
          .a(pending_a),
          .b(dy),
          .sum_row(weight_sum),
          .carry_row(weight_carry)
        );
      end else begin : g_z
        gse_gather_product #(.A_WIDTH(16), .A_SIGNED(1'b1), .B_WIDTH(16), .B_SIGNED(1'b0), .WIDTH(32)) u_weight_product (
          .clk(gated_clk),
          .a_load(step_load),
          .a(shared_rounded),
          .b(wy),
          .sum_row(weight_sum),
          .carry_row(weight_carry)
        );
      end

      assign weight = round_16(weight_sum + weight_carry + 32'd32768);

      gse_gather_product #(.A_WIDTH(32), .A_SIGNED(1'b1), .B_WIDTH(16), .B_SIGNED(1'b1), .WIDTH(48)) u_term_product (
        .clk(gated_clk),
        .a_load(1'b1),
        .a(grid_value),
        .b(weight),
        .sum_row(term_sum),
        .carry_row(term_carry)
      );

      // The rounding add of RNE(v*e, 15) gets a cycle of its own, the tie and the clamp
      // are left for the next
      logic [47:0] term_biased;
      logic [32:0] term_high;
      logic        term_exact;
      logic [32:0] rounded;
      logic [31:0] term_value;
      logic        term_clamped;

      assign term_biased = term_sum + term_carry + 48'd16384;

      always_ff @(posedge gated_clk) begin
        term_high <= term_biased[47:15];
        term_exact <= term_biased[14:0] == 15'd0;
      end

      assign rounded = {term_high[32:1], term_high[0] & ~term_exact};
      assign term_clamped = rounded[32] != rounded[31];
      assign term_value = term_clamped ? {rounded[32], {31{~rounded[32]}}} : rounded[31:0];
    end
  end

  // SUMS
  // Lane 1 is added after lane 0 with its own clamp. Both sums are formed from the old total
  // at once, lane 0 alone and lane 0 plus lane 1, the pair being added a cycle ahead. If
  // lane 0 clamps, the result is that limit plus lane 1 instead. The direction of either
  // clamp is known early, from the sign of the total or of lane 1, so only the two
  // overflow flags arrive late.
  // Last slot, a copy for each force operand register
  for (genvar c = 0; c < 3; c++) begin : g_force_load
    logic load;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      load <= slot_valid[SUM_STAGE-1] & (slot_index[SUM_STAGE-1] == LAST_SLOT);
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_sum
    logic [31:0] lane0;
    logic [31:0] lane1;
    logic [32:0] pair;
    logic        terms_clamped;
    logic [31:0] total_next;

    always_ff @(posedge gated_clk) begin
      lane0 <= g_lane[0].g_axis[axis].term_value;
      lane1 <= g_lane[1].g_axis[axis].term_value;
      pair <= {g_lane[0].g_axis[axis].term_value[31], g_lane[0].g_axis[axis].term_value}
            + {g_lane[1].g_axis[axis].term_value[31], g_lane[1].g_axis[axis].term_value};
      terms_clamped <= g_lane[0].g_axis[axis].term_clamped | g_lane[1].g_axis[axis].term_clamped;
    end

    // Limit plus lane 1, after a clamp of lane 0 up or down
    logic [31:0] lane1_less;
    logic [31:0] high_limit;
    logic [31:0] low_limit;
    logic [31:0] both_limit;

    assign lane1_less = lane1 - 32'd1;
    assign high_limit = (~lane1[31] && lane1 != 32'd0) ? 32'h7fff_ffff : {~lane1_less[31], lane1_less[30:0]};
    assign low_limit = lane1[31] ? 32'h8000_0000 : {1'b1, lane1[30:0]};
    assign both_limit = lane1[31] ? 32'h8000_0000 : 32'h7fff_ffff;

    // Each half of the next total takes its overflow flags from its own copy of the total,
    // so that no flag drives more than 16 selects
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic        clear;         // slot 0 is next
      logic [31:0] total;
      logic [31:0] first_sum;
      logic [33:0] both_sum;
      logic        first_over;
      logic        both_over;
      logic [15:0] next_half;

      always_comb begin
        first_sum = total + lane0;
        both_sum = {{2{total[31]}}, total} + {pair[32], pair};
        first_over = total[31] == lane0[31] && first_sum[31] != total[31];
        both_over = both_sum[33:31] != 3'b000 && both_sum[33:31] != 3'b111;

        if (first_over) begin
          next_half = total[31] ? low_limit[16*half +: 16] : high_limit[16*half +: 16];
        end else if (both_over) begin
          next_half = both_limit[16*half +: 16];
        end else begin
          next_half = both_sum[16*half +: 16];
        end
      end

      // The total is cleared as it is loaded rather than masked where it is used, which
      // keeps the clear off the adders
      (* keep *)
      always_ff @(posedge gated_clk) begin
        clear <= slot_index[SUM_STAGE-2] == 5'd0;
        total <= total_next & ~{32{clear}};
      end
    end

    logic clamped;

    assign total_next = {g_half[1].next_half, g_half[0].next_half};
    assign clamped = g_half[0].first_over | g_half[0].both_over | terms_clamped;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sat <= 1'b0;
    end else begin
      sat <= slot_valid[SUM_STAGE] & (g_sum[0].clamped | g_sum[1].clamped | g_sum[2].clamped);
    end
  end

  // FORCE PRODUCTS
  // One multiplier takes the three sums in turn. They are loaded into a short shift register
  // whose head is the operand register of the product, so no select sits in front of it.
  // q*S/2^16 fits in 31 bits, so the force needs no clamp.
  logic [31:0] force_y;
  logic [31:0] force_z;
  logic [3:0]  force_step;      // sums x, y, z in the product, then the last word rounded
  logic [47:0] force_product_sum;
  logic [47:0] force_product_carry;

  always_ff @(posedge gated_clk) begin
    force_y <= g_force_load[1].load ? g_sum[1].total_next : force_z;
    if (g_force_load[2].load) begin
      force_z <= g_sum[2].total_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      force_step <= '0;
    end else begin
      force_step <= {force_step[2:0], g_force_load[0].load};
    end
  end

  gse_gather_product #(.A_WIDTH(32), .A_SIGNED(1'b1), .B_WIDTH(16), .B_SIGNED(1'b1), .WIDTH(48)) u_force_product (
    .clk(gated_clk),
    .a_load(1'b1),
    .a(g_force_load[0].load ? g_sum[0].total_next : force_y),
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
  assign result_done = force_step[3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_result
    logic [31:0] word;

    always_ff @(posedge gated_clk) begin
      if (force_step[axis+1]) begin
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

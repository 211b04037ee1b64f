// Separable five-tap filter of the home grid, one axis a pass, in place.
module gse_conv
  import gse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       clk_en,
  input  logic                       test_en,
  input  logic                       start,
  input  logic [1:0]                 axis,
  input  logic [8:0][15:0]           coef,
  output bank_req_t [1:0]            west_req,
  input  logic [1:0][ROW_BITS-1:0]   west_rdata,
  output logic [BANKS-1:0]           west_busy,
  output logic                       sat,
  output logic                       ending,     // four cycles before the last write is presented
  output logic                       done
);

  // The front walk runs ten steps ahead of the window walk. A row read at a
  // front step is planned in the next cycle, presented five cycles after that
  // and reaches the window on the cycle before the window walk arrives at that
  // step.
  localparam int LEAD = 10;
  localparam int READ_DELAY = 5;
  localparam int RETURN_DELAY = READ_DELAY + 3;

  typedef logic [VALUE_BITS-1:0] value_t;
  typedef logic [ROW_VALUES-1:0][VALUE_BITS-1:0] row_t;

  logic gated_clk;

  gse_clock_gate u_gate (
    .clk(clk),
    .reset(rst),
    .enable(clk_en),
    .test_enable(test_en),
    .gated_clk(gated_clk)
  );

  // PASS SETUP
  logic [1:0]       pass_axis;
  logic             axis_x;
  logic [2:0]       read_axis;       // one-hot, x in bit 0
  logic [2:0][15:0] pass_coef;
  logic [LEAD-1:0]  start_delay;

  // The read schedule keeps its own one-hot copy of the axis, because
  // pass_axis also selects the 512 window inputs and is slow after buffering.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pass_axis <= '0;
      read_axis <= '0;
      start_delay <= '0;
    end else begin
      if (start) begin
        pass_axis <= axis;
        read_axis <= 3'b001 << axis;
      end
      start_delay <= {start_delay[LEAD-2:0], start};
    end
    if (start) begin
      for (int t = 0; t < 3; t++) begin
        pass_coef[t] <= coef[3 * axis + t];
      end
    end
  end

  assign axis_x = pass_axis == 2'd0;

  // WALKS
  logic       front_active;
  logic       front_prologue;
  logic [5:0] front_step;
  logic [6:0] front_remaining;
  logic       front_edge;
  logic       front_last_line;
  logic [2:0] front_k;
  logic [4:0] front_gy;
  logic [4:0] front_gz;
  logic [2:0] front_next_k;
  logic [4:0] front_next_gy;
  logic [4:0] front_next_gz;

  gse_conv_walk u_front_walk (
    .clk(gated_clk),
    .rst(rst),
    .start(start),
    .axis(axis),
    .active(front_active),
    .prologue(front_prologue),
    .step(front_step),
    .remaining(front_remaining),
    .edge_line(front_edge),
    .last_line(front_last_line),
    .line_k(front_k),
    .line_gy(front_gy),
    .line_gz(front_gz),
    .next_k(front_next_k),
    .next_gy(front_next_gy),
    .next_gz(front_next_gz)
  );

  logic       window_active;
  logic       window_prologue;
  logic [5:0] window_step;
  logic [6:0] window_remaining;
  logic       window_edge;
  logic       window_last_line;
  logic [2:0] window_k;
  logic [4:0] window_gy;
  logic [4:0] window_gz;
  logic [2:0] window_next_k;

  gse_conv_walk u_window_walk (
    .clk(gated_clk),
    .rst(rst),
    .start(start_delay[LEAD-1]),
    .axis(pass_axis),
    .active(window_active),
    .prologue(window_prologue),
    .step(window_step),
    .remaining(window_remaining),
    .edge_line(window_edge),
    .last_line(window_last_line),
    .line_k(window_k),
    .line_gy(window_gy),
    .line_gz(window_gz),
    .next_k(window_next_k),
    .next_gy(),
    .next_gz()
  );

  // READ SCHEDULE
  // A front step that opens a window reads the row entering that window. The
  // four rows that open the next line (one row for x) are read at the odd
  // remaining counts 7 to 1. These slots miss the window reads, and in all
  // three passes they also miss the writes on the same bank.
  logic       window_read;
  logic       next_read;
  logic [1:0] next_slot;
  logic [4:0] read_along;
  logic [4:0] read_gx;
  logic [4:0] read_gy;
  logic [4:0] read_gz;

  always_comb begin
    window_read = front_active && !front_prologue
               && (front_edge ? !front_step[0] : front_step[1:0] == 2'b00);
    next_read = front_active && !front_last_line && front_remaining[0] && front_remaining <= 7'd7
             && (!read_axis[0] || front_remaining == 7'd5);
    next_slot = front_remaining[2:1] ^ 2'b01;

    if (next_read) begin
      read_along = read_axis[0] ? 5'd0 : 5'(next_slot);
    end else if (read_axis[0]) begin
      read_along = 5'(front_step[3:2]) + 5'd1;
    end else begin
      read_along = (front_edge ? 5'(front_step[4:1]) : 5'(front_step[5:2])) + 5'd4;
    end

    read_gx = {(next_read ? front_next_k : front_k), 2'b00};
    read_gy = next_read ? front_next_gy : front_gy;
    read_gz = next_read ? front_next_gz : front_gz;
    if (read_axis[0]) begin
      read_gx = {read_along[2:0], 2'b00};
    end
    if (read_axis[1]) begin
      read_gy = read_along;
    end
    if (read_axis[2]) begin
      read_gz = read_along;
    end
  end

  // PLANNED READ
  // The grid position is registered here, so that the bank for the busy
  // vector and the row address are both formed from flip-flops.
  logic       planned_window;
  logic       planned_next;
  logic       planned_line;
  logic [1:0] planned_slot;
  logic [4:0] planned_gx;
  logic [4:0] planned_gy;
  logic [4:0] planned_gz;
  logic       planned_valid;
  logic [2:0] read_bank;
  logic [7:0] read_addr;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      planned_window <= 1'b0;
      planned_next <= 1'b0;
    end else begin
      planned_window <= window_read;
      planned_next <= next_read;
    end
    planned_line <= front_step == 6'd0;
    planned_slot <= next_slot;
    planned_gx <= read_gx;
    planned_gy <= read_gy;
    planned_gz <= read_gz;
  end

  assign planned_valid = planned_window | planned_next;
  assign read_bank = bank_of(planned_gx, planned_gy, planned_gz);
  assign read_addr = addr_of(planned_gx, planned_gy, planned_gz);

  // READ PIPE
  logic [READ_DELAY:1]        read_valid;
  logic [READ_DELAY:1][2:0]   read_bank_pipe;
  logic [READ_DELAY:1][7:0]   read_addr_pipe;
  logic [RETURN_DELAY-1:1]      load_window;     // row enters the window
  logic [RETURN_DELAY-1:1]      load_line;       // and opens a line
  logic [RETURN_DELAY-1:1]      load_next;       // row goes to next_rows
  logic [RETURN_DELAY-1:1][1:0] load_slot;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= '0;
      load_window <= '0;
      load_next <= '0;
    end else begin
      read_valid <= {read_valid[READ_DELAY-1:1], planned_valid};
      load_window <= {load_window[RETURN_DELAY-2:1], planned_window};
      load_next <= {load_next[RETURN_DELAY-2:1], planned_next};
    end
    read_bank_pipe <= {read_bank_pipe[READ_DELAY-1:1], read_bank};
    read_addr_pipe <= {read_addr_pipe[READ_DELAY-1:1], read_addr};
    load_line <= {load_line[RETURN_DELAY-2:1], planned_line};
    load_slot <= {load_slot[RETURN_DELAY-2:1], planned_slot};
  end

  always_comb begin
    west_req[0].valid = read_valid[READ_DELAY];
    west_req[0].bank = read_bank_pipe[READ_DELAY];
    west_req[0].addr = read_addr_pipe[READ_DELAY];
    west_req[0].op = OP_READ;
    west_req[0].mask = '0;
    west_req[0].data = '0;
  end

  // ROW WINDOW
  // For y and z the window holds rows g-2 .. g+2 of the line. For x it holds
  // two adjacent rows, laid out so that window[i][o] is value 4j+o+i of the
  // line, and both layouts are then read by the same column select.
  row_t         incoming;
  row_t         window [5];
  row_t         window_in [4];
  row_t         next_rows [4];
  value_t [7:0] row_pair;

  assign incoming = west_rdata[0];

  // WINDOW SELECTS
  // Each select drives up to 640 window flip-flops. They are decoded a cycle
  // ahead into registers of their own, so that an arriving row meets a single
  // buffer tree on each select. The fill select is held in five equal registers,
  // one for each window row, so that each drives 128 enables (synthesis keeps
  // registers named *_rep apart).
  logic [4:0] fill;            // row enters the window, bit i enables window[i]
  logic       fill_next;       // y and z, a line opens from next_rows
  logic       fill_above;      // y and z, the window moves up one row
  logic       pair_next;       // x, a line opens from next_rows[3]
  logic       pair_above;      // x, window[4] moves down
  logic       pair_incoming;   // x
  logic [3:0] fill_slot;       // one-hot next_rows slot

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fill_next <= 1'b0;
      fill_above <= 1'b0;
      pair_next <= 1'b0;
      pair_above <= 1'b0;
      pair_incoming <= 1'b0;
      fill_slot <= '0;
    end else begin
      fill_next <= load_window[RETURN_DELAY-1] && !axis_x && load_line[RETURN_DELAY-1];
      fill_above <= load_window[RETURN_DELAY-1] && !axis_x && !load_line[RETURN_DELAY-1];
      pair_next <= load_window[RETURN_DELAY-1] && axis_x && load_line[RETURN_DELAY-1];
      pair_above <= load_window[RETURN_DELAY-1] && axis_x && !load_line[RETURN_DELAY-1];
      pair_incoming <= load_window[RETURN_DELAY-1] && axis_x;
      fill_slot <= load_next[RETURN_DELAY-1] ? 4'b0001 << load_slot[RETURN_DELAY-1] : '0;
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_fill
    logic fill_rep;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        fill_rep <= 1'b0;
      end else begin
        fill_rep <= load_window[RETURN_DELAY-1];
      end
    end

    assign fill[i] = fill_rep;
  end

  // WINDOW LOAD
  always_comb begin
    row_pair = '0;
    if (pair_next) begin
      row_pair[3:0] = next_rows[3];
    end
    if (pair_above) begin
      row_pair[3:0] = window[4];
    end
    if (pair_incoming) begin
      row_pair[7:4] = incoming;
    end

    for (int i = 0; i < 4; i++) begin
      window_in[i] = '0;
      if (fill_next) begin
        window_in[i] = next_rows[i];
      end
      if (fill_above) begin
        window_in[i] = window[i + 1];
      end
      for (int p = 0; p < ROW_VALUES; p++) begin
        window_in[i][p] = window_in[i][p] | row_pair[i + p];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (fill_slot[s]) begin
        next_rows[s] <= incoming;
      end
    end
    if (fill[4]) begin
      window[4] <= incoming;
    end
    for (int i = 0; i < 4; i++) begin
      if (fill[i]) begin
        window[i] <= window_in[i];
      end
    end
  end

  // COLUMN SELECTS
  // The sample and aux selects drive some 650 window outputs. They are decoded
  // from the window walk's next step into one-hot registers, so that the
  // column mux sees a single buffer tree on each select. Every line length is
  // a multiple of four, so the low step bits need no wrap at a line end.
  logic [1:0] step_ahead;
  logic [2:0] k_ahead;
  logic       edge_ahead;
  logic [1:0] select_ahead;
  logic [3:0] pick;            // one-hot sample column
  logic [3:0] pick_aux;        // y and z, one-hot aux column of window[2]
  logic       aux_low;         // x, aux from window[0]
  logic       aux_high;        // x, aux from window[4]

  always_comb begin
    step_ahead = window_step[1:0] + 2'd1;
    k_ahead = window_remaining == 7'd1 ? window_next_k : window_k;
    edge_ahead = !axis_x && (k_ahead == 3'd0 || k_ahead == 3'd4);
    select_ahead = edge_ahead ? {k_ahead == 3'd0, step_ahead[0]} : step_ahead;
  end

  always_ff @(posedge gated_clk) begin
    pick <= 4'b0001 << select_ahead;
    pick_aux <= axis_x ? '0 : 4'b0001 << (select_ahead ^ 2'b10);
    aux_low <= axis_x && !step_ahead[1];
    aux_high <= axis_x && step_ahead[1];
  end

  // WINDOW STEP
  logic       out_valid;
  logic [1:0] out_column;
  logic       out_keep;
  logic       out_last;
  logic       out_final;
  logic [4:0] out_gx;
  logic [4:0] out_gy;
  logic [4:0] out_gz;
  logic [4:0] out_along;
  logic [4:0] x_position;
  value_t     out_aux;
  value_t     aux_center;
  value_t     samples [5];     // v[g-2] .. v[g+2]

  always_comb begin
    out_valid = window_active && !window_prologue;
    out_final = window_last_line && window_remaining == 7'd1;
    x_position = 5'(window_step) + 5'd2;
    out_gx = {window_k, 2'b00};
    out_gy = window_gy;
    out_gz = window_gz;
    out_along = (window_edge ? 5'(window_step[4:1]) : 5'(window_step[5:2])) + 5'd2;

    if (axis_x) begin
      out_column = x_position[1:0];
      out_keep = window_step[3:1] == 3'b000 || window_step[3:1] == 3'b111;
      out_last = out_column == 2'd3 || window_step[3:0] == 4'd15;
      out_gx = {x_position[4:2], 2'b00};
    end else begin
      out_column = window_edge ? {window_k == 3'd0, window_step[0]} : window_step[1:0];
      out_keep = window_edge;
      out_last = window_edge ? window_step[0] : window_step[1:0] == 2'b11;
      if (pass_axis == 2'd1) begin
        out_gy = out_along;
      end else begin
        out_gz = out_along;
      end
    end

    for (int i = 0; i < 5; i++) begin
      samples[i] = '0;
      for (int c = 0; c < 4; c++) begin
        samples[i] = samples[i] | (pick[c] ? window[i][c] : '0);
      end
    end

    aux_center = '0;
    for (int c = 0; c < 4; c++) begin
      aux_center = aux_center | (pick_aux[c] ? window[2][c] : '0);
    end
    out_aux = aux_center | (aux_low ? samples[0] : '0) | (aux_high ? samples[4] : '0);
  end

  // PIPELINE CONTROL
  // Stage 1 holds the selected samples, 2 pre-adds, 3 reduces the products to
  // carry-save form, 4 adds them, 5 rounds and clamps, 6 and 7 add the three
  // terms, and the row register takes the result.
  //
  // The length also places the row writes in the read schedule. A write is
  // presented eight cycles after its window step, which keeps it off the
  // reads of its bank in all three passes. Seven cycles would put writes on
  // read slots of the same bank in every pass. Of the lengths from five to
  // twelve cycles, only six and eight are clear.
  localparam int STAGES = 7;

  logic [STAGES:1]      stage_valid;
  logic [STAGES:1]      stage_last;      // completes its row
  logic [STAGES:1]      stage_final;     // completes the pass
  logic [STAGES:1]      stage_keep;      // writes the aux value too
  logic [STAGES:2]      stage_sat;
  logic [STAGES:1][1:0] stage_column;
  logic [STAGES:1][2:0] stage_bank;
  logic [STAGES:1][7:0] stage_addr;
  value_t [STAGES:1]    stage_aux;

  logic [4:1] clamp_stage;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_final <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], out_valid};
      stage_final <= {stage_final[STAGES-1:1], out_valid && out_final};
    end
    stage_last <= {stage_last[STAGES-1:1], out_last};
    stage_keep <= {stage_keep[STAGES-1:1], out_keep};
    stage_column <= {stage_column[STAGES-1:1], out_column};
    stage_bank <= {stage_bank[STAGES-1:1], bank_of(out_gx, out_gy, out_gz)};
    stage_addr <= {stage_addr[STAGES-1:1], addr_of(out_gx, out_gy, out_gz)};
    stage_aux <= {stage_aux[STAGES-1:1], out_aux};
    stage_sat[2] <= clamp_stage[1];
    stage_sat[3] <= stage_sat[2];
    stage_sat[4] <= stage_sat[3];
    stage_sat[5] <= stage_sat[4] | clamp_stage[2];
    stage_sat[6] <= stage_sat[5] | clamp_stage[3];
    stage_sat[7] <= stage_sat[6] | clamp_stage[4];
  end

  // STAGE 1
  value_t picked [5];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 5; i++) begin
      picked[i] <= samples[i];
    end
  end

  // STAGE 2
  value_t     center;
  value_t     near_sum;
  value_t     far_sum;
  logic [1:0] pair_clamp;

  always_ff @(posedge gated_clk) begin
    center <= picked[2];
    near_sum <= add_sat(picked[1], picked[3]);
    far_sum <= add_sat(picked[0], picked[4]);
  end

  assign pair_clamp[0] = add_clamps(picked[1], picked[3]);
  assign pair_clamp[1] = add_clamps(picked[0], picked[4]);
  assign clamp_stage[1] = |pair_clamp;

  // STAGES 3 AND 4
  value_t      operand [3];
  logic [33:0] rounded_up [3];
  logic        tie [3];

  assign operand[0] = center;
  assign operand[1] = near_sum;
  assign operand[2] = far_sum;

  for (genvar t = 0; t < 3; t++) begin : g_product
    gse_conv_product u_product (
      .clk(gated_clk),
      .coefficient(pass_coef[t]),
      .operand(operand[t]),
      .rounded_up(rounded_up[t]),
      .tie(tie[t])
    );
  end

  // STAGE 5
  // Round half to even: on a tie, clearing the LSB of the rounded-up quotient
  // gives the even neighbour.
  logic [33:0] quotient [3];
  value_t      term [3];
  logic [2:0]  term_clamp;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      quotient[t] = {rounded_up[t][33:1], rounded_up[t][0] & !tie[t]};
      term_clamp[t] = clamps32(64'($signed(quotient[t])));
    end
  end

  assign clamp_stage[2] = |term_clamp;

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < 3; t++) begin
      term[t] <= sat32(64'($signed(quotient[t])));
    end
  end

  // STAGE 6
  value_t partial_sum;
  value_t last_term;

  always_ff @(posedge gated_clk) begin
    partial_sum <= add_sat(term[0], term[1]);
    last_term <= term[2];
  end

  assign clamp_stage[3] = add_clamps(term[0], term[1]);

  // STAGE 7
  value_t result;

  always_ff @(posedge gated_clk) begin
    result <= add_sat(partial_sum, last_term);
  end

  assign clamp_stage[4] = add_clamps(partial_sum, last_term);

  // ROW ASSEMBLY AND WRITE
  // A row at k = 0 or 4 gets its two shell values back unchanged. Each of its
  // outputs carries one of them as the aux value, to be placed two positions
  // away in the row.
  row_t       out_row;
  logic       write_valid;
  logic [2:0] write_bank;
  logic [7:0] write_addr;
  logic [4:0] done_delay;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[STAGES]) begin
      out_row[stage_column[STAGES]] <= result;
      if (stage_keep[STAGES]) begin
        out_row[stage_column[STAGES] ^ 2'b10] <= stage_aux[STAGES];
      end
    end
    write_bank <= stage_bank[STAGES];
    write_addr <= stage_addr[STAGES];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      done_delay <= '0;
      sat <= 1'b0;
    end else begin
      write_valid <= stage_valid[STAGES] && stage_last[STAGES];
      done_delay <= {done_delay[3:0], stage_final[STAGES]};
      sat <= stage_valid[STAGES] && stage_sat[STAGES];
    end
  end

  // The last write is in its C stage three cycles after it is presented, so done follows a cycle later.
  assign done = done_delay[4];
  assign ending = stage_final[STAGES-3];

  always_comb begin
    west_req[1].valid = write_valid;
    west_req[1].bank = write_bank;
    west_req[1].addr = write_addr;
    west_req[1].op = OP_WRITE;
    west_req[1].mask = 4'b1111;
    west_req[1].data = out_row;
  end

  // BUSY VECTOR
  // A bit covers an op in A or a write in C five cycles later. Reads are
  // published from the planned read, and writes from stage 3 for their A stage
  // and from stage 5 for their C stage. The A stage of a write uses no SRAM
  // cycle, but marking it keeps a halo op off the port in the cycle the write
  // is presented.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      west_busy <= '0;
    end else begin
      west_busy <= (planned_valid ? BANKS'(1) << read_bank : '0)
                 | ((stage_valid[STAGES-4] && stage_last[STAGES-4]) ? BANKS'(1) << stage_bank[STAGES-4] : '0)
                 | ((stage_valid[STAGES-2] && stage_last[STAGES-2]) ? BANKS'(1) << stage_bank[STAGES-2] : '0);
    end
  end

  // CHECKS
  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (!(start && (front_active || window_active || |stage_valid || write_valid || |done_delay[3:0])));
      assert (fill == '0 || fill == '1);
    end
  end

  // ARITHMETIC
  function automatic value_t add_sat(input value_t a, input value_t b);
    logic [VALUE_BITS:0] sum;
    sum = {a[VALUE_BITS-1], a} + {b[VALUE_BITS-1], b};
    if (sum[VALUE_BITS] != sum[VALUE_BITS-1]) begin
      return {sum[VALUE_BITS], {(VALUE_BITS - 1){!sum[VALUE_BITS]}}};
    end
    return sum[VALUE_BITS-1:0];
  endfunction

  function automatic logic add_clamps(input value_t a, input value_t b);
    logic [VALUE_BITS:0] sum;
    sum = {a[VALUE_BITS-1], a} + {b[VALUE_BITS-1], b};
    return sum[VALUE_BITS] != sum[VALUE_BITS-1];
  endfunction

endmodule

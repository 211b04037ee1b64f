// Halo receive path: link input, header checks and the row updates of each region.
module gse_halo_rx #(
  parameter int DEPTH = 5,
  parameter int WINDOW = 2
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      halo_rx_valid,
  output logic                      halo_rx_ready,
  input  logic [127:0]              halo_rx_data,
  input  logic                      halo_rx_last,

  input  logic                      parity,
  input  logic [2:0][25:0]          expected,        // READY sent toward the origin, nothing received yet
  output logic                      accepted,        // data header taken, or a bad one marked received (registered)
  output logic [1:0]                accepted_type,
  output logic [4:0]                accepted_region,
  output logic                      token,           // good READY (registered)
  output logic [1:0]                token_type,
  output logic [4:0]                token_region,
  output logic                      header_error,    // registered

  input  logic [7:0]                rmw_free,        // banks free for an op that reads and writes
  input  logic [7:0]                write_free,      // banks free for a WRITE with mask 1111
  input  logic [7:0]                read_banks,      // banks of the reads presented next cycle
  output gse_pkg::bank_req_t [1:0]  east_upd,
  output logic [7:0]                recent_write,    // banks written by the decision one cycle back
  output logic [7:0]                own_write,       // banks written by the decision two cycles back

  output logic                      issued,          // every update of a region has entered the ports
  output logic [1:0]                issued_type,
  output logic [4:0]                issued_region,
  output logic                      written,         // every update of a region has been written
  output logic [1:0]                written_type,
  output logic [4:0]                written_region
);

  import gse_pkg::*;

  localparam int WRITE_DELAY = 4;                     // decision to the end of the write cycle
  localparam int TAIL_BITS = $clog2(DEPTH);

  // LINK CAPTURE
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= halo_rx_valid && halo_rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= halo_rx_data;
    in_last <= halo_rx_last;
  end

  // HEADER FIELDS
  logic [1:0]  field_type;
  logic [1:0]  field_sub;
  logic [4:0]  field_dir;
  logic        field_parity;
  logic [11:0] field_count;
  logic        dir_ok;
  logic [4:0]  origin_region;
  logic        face_ok;

  assign field_type = in_data[1:0];
  assign field_sub = in_data[3:2];
  assign field_dir = in_data[8:4];
  assign field_parity = in_data[9];
  assign field_count = in_data[21:10];

  assign dir_ok = (field_dir <= 5'd26) && (field_dir != 5'd13);
  assign origin_region = (field_dir < 5'd13) ? 5'd25 - field_dir : 5'd26 - field_dir;

  always_comb begin
    unique case (field_sub)
      2'd0:    face_ok = (field_dir == 5'd4) || (field_dir == 5'd22);
      2'd1:    face_ok = (field_dir == 5'd10) || (field_dir == 5'd16);
      2'd2:    face_ok = (field_dir == 5'd12) || (field_dir == 5'd14);
      default: face_ok = 1'b0;
    endcase
  end

  // REGION WALKER
  logic [11:0] region_count;
  logic        walk_load;
  logic        walk_advance;
  logic [2:0]  walk_a_bank;
  logic [7:0]  walk_a_addr;
  logic [3:0]  walk_a_mask;
  logic [1:0]  walk_a_shift;
  logic        walk_b_valid;
  logic [2:0]  walk_b_bank;
  logic [7:0]  walk_b_addr;
  logic [3:0]  walk_b_mask;
  logic [1:0]  walk_b_shift;

  gse_halo_region #(.SENDER(1'b0)) u_region (
    .clk(clk),
    .rst(rst),
    .load(walk_load),
    .load_type(field_type),
    .load_origin(5'd26 - field_dir),
    .load_count(region_count),
    .advance(walk_advance),
    .active(),
    .beat_last(),
    .a_bank(walk_a_bank),
    .a_addr(walk_a_addr),
    .a_mask(walk_a_mask),
    .a_shift(walk_a_shift),
    .b_valid(walk_b_valid),
    .b_bank(walk_b_bank),
    .b_addr(walk_b_addr),
    .b_mask(walk_b_mask),
    .b_shift(walk_b_shift)
  );

  // MESSAGE PARSER
  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_DATA,
    PARSE_DROP
  } parse_t;

  parse_t      parse_state;
  logic [11:0] remaining;
  logic [1:0]  message_type;
  logic [4:0]  message_region;

  logic        is_header;
  logic        is_data;
  logic        header_accepted;
  logic        header_token;
  logic        beat_error;
  logic        ready_ok;
  logic [25:0] expected_of_type;
  logic        awaited;
  logic        data_good;
  logic        beat_ok;
  logic        push;
  logic        push_updates;
  logic        push_end;
  logic [1:0]  push_type;
  logic [4:0]  push_region;

  assign is_header = in_valid && (parse_state == PARSE_HEADER);
  assign is_data = in_valid && (parse_state == PARSE_DATA);

  assign ready_ok = (field_sub != 2'd0) && dir_ok && (field_count == 12'd0) && in_last;

  always_comb begin
    unique case (field_type)
      MSG_SHELL_SUM: expected_of_type = expected[0];
      MSG_PLANE:     expected_of_type = expected[1];
      MSG_FINAL:     expected_of_type = expected[2];
      default:       expected_of_type = '0;
    endcase
  end

  // A header of another evaluation is not the awaited message, so only a wrong count or a
  // misplaced last marks an awaited region as received. The registered acceptance of the
  // previous header is checked too, because the received flags follow it one cycle later.
  assign awaited = dir_ok && ((field_type != MSG_PLANE) || face_ok) && expected_of_type[origin_region]
                   && !(accepted && (accepted_type == field_type) && (accepted_region == origin_region))
                   && (field_parity == parity);
  assign data_good = awaited && (field_count == region_count) && !in_last;
  assign beat_ok = in_last == (remaining == 12'd1);

  assign walk_load = is_header && (field_type != MSG_READY) && data_good;
  assign walk_advance = is_data && beat_ok;

  always_comb begin
    beat_error = 1'b0;
    header_token = 1'b0;
    header_accepted = 1'b0;
    push = 1'b0;
    push_updates = 1'b0;
    push_end = 1'b0;
    push_type = message_type;
    push_region = message_region;
    if (is_header) begin
      if (field_type == MSG_READY) begin
        header_token = ready_ok;
        beat_error = !ready_ok;
      end else begin
        header_accepted = awaited;
        beat_error = !data_good;
        push = awaited && !data_good;
        push_end = push;
        push_type = field_type;
        push_region = origin_region;
      end
    end else if (is_data) begin
      beat_error = !beat_ok;
      push = 1'b1;
      push_updates = beat_ok;
      push_end = (remaining == 12'd1) || !beat_ok;
    end
  end

  // PROTOCOL EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
      token <= 1'b0;
      header_error <= 1'b0;
    end else begin
      accepted <= header_accepted;
      token <= header_token;
      header_error <= beat_error;
    end
  end

  always_ff @(posedge clk) begin
    accepted_type <= field_type;
    accepted_region <= origin_region;
    token_type <= field_sub;
    token_region <= origin_region;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state <= PARSE_HEADER;
    end else if (in_valid) begin
      unique case (parse_state)
        PARSE_HEADER: begin
          if (walk_load) begin
            parse_state <= PARSE_DATA;
          end else if (!in_last) begin
            parse_state <= PARSE_DROP;
          end
        end
        PARSE_DATA: begin
          if (in_last) begin
            parse_state <= PARSE_HEADER;
          end else if (!beat_ok) begin
            parse_state <= PARSE_DROP;
          end
        end
        default: begin
          if (in_last) begin
            parse_state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      remaining <= field_count;
      message_type <= field_type;
      message_region <= origin_region;
    end else if (walk_advance) begin
      remaining <= remaining - 12'd1;
    end
  end

  // UPDATE QUEUE
  // A queue entry is one data beat with its two fragments, or only the end mark of a bad
  // message. Fragment A is index 0, B index 1.
  logic [127:0]         queue_data [DEPTH];
  logic [1:0]           queue_todo [DEPTH];    // fragments not yet issued
  logic                 queue_end [DEPTH];
  logic [1:0]           queue_type [DEPTH];
  logic [4:0]           queue_region [DEPTH];
  logic [2:0]           queue_bank [DEPTH][2];
  logic [7:0]           queue_addr [DEPTH][2];
  logic [3:0]           queue_mask [DEPTH][2];
  logic [1:0]           queue_shift [DEPTH][2];
  logic [DEPTH-1:0]     head_hot;              // slot of the oldest entry, for the data selects
  logic [DEPTH-1:0]     head_rep;              // the same, for the pick and the retire logic
  logic [DEPTH-1:0]     head_next;
  logic [TAIL_BITS-1:0] queue_tail;
  logic [3:0]           queue_count;

  function automatic logic [DEPTH-1:0] rotate_up(input logic [DEPTH-1:0] hot, input int step);
    logic [DEPTH-1:0] result;
    for (int q = 0; q < DEPTH; q++) begin
      result[q] = hot[(q + DEPTH - step) % DEPTH];
    end
    return result;
  endfunction

  // ISSUE WINDOW
  // Candidates are the A and B fragments of the oldest entries, candidate 2w + f for
  // fragment f of entry w. The window stops at the end of a message, so sums from two
  // neighbors are added in arrival order. The head is held twice: head_hot selects the
  // data, address, mask and shift of each window entry (some 300 loads a bit), and its
  // copy head_rep the fields that the pick decides on, so that the pick starts from a
  // register with few loads (synthesis keeps registers named *_rep apart).
  localparam int CANDIDATES = 2 * WINDOW;

  logic [DEPTH-1:0] window_hot [WINDOW];       // from head_rep
  logic [DEPTH-1:0] data_hot [WINDOW];         // from head_hot
  logic [127:0]     window_data [WINDOW];
  logic [1:0]       window_todo [WINDOW];
  logic             window_end [WINDOW];
  logic [1:0]       window_type [WINDOW];
  logic [4:0]       window_region [WINDOW];
  logic [WINDOW-1:0] window_valid;

  // Readiness is formed for every slot first and then selected, to keep the bank lookups
  // off the window multiplexers.
  logic [1:0]       slot_ready [DEPTH];
  logic [CANDIDATES-1:0] candidate_ready;
  logic [2:0]       candidate_bank [CANDIDATES];
  logic [7:0]       candidate_addr [CANDIDATES];
  logic [3:0]       candidate_mask [CANDIDATES];
  logic [1:0]       candidate_shift [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_add;

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      for (int f = 0; f < 2; f++) begin
        logic needs_read;
        needs_read = (queue_type[q] == MSG_SHELL_SUM) || (queue_mask[q][f] != 4'b1111);
        slot_ready[q][f] = queue_todo[q][f] && !read_banks[queue_bank[q][f]]
                           && (needs_read ? rmw_free[queue_bank[q][f]] : write_free[queue_bank[q][f]]);
      end
    end
  end

  always_comb begin
    logic open_window;
    open_window = 1'b1;
    candidate_ready = '0;
    candidate_add = '0;
    for (int w = 0; w < WINDOW; w++) begin
      window_hot[w] = rotate_up(head_rep, w);
      data_hot[w] = rotate_up(head_hot, w);
      window_data[w] = '0;
      window_todo[w] = '0;
      window_end[w] = 1'b0;
      window_type[w] = '0;
      window_region[w] = '0;
      for (int f = 0; f < 2; f++) begin
        candidate_bank[2*w+f] = '0;
        candidate_addr[2*w+f] = '0;
        candidate_mask[2*w+f] = '0;
        candidate_shift[2*w+f] = '0;
      end
      for (int q = 0; q < DEPTH; q++) begin
        if (window_hot[w][q]) begin
          window_todo[w] = window_todo[w] | queue_todo[q];
          window_end[w] = window_end[w] | queue_end[q];
          window_type[w] = window_type[w] | queue_type[q];
          window_region[w] = window_region[w] | queue_region[q];
          for (int f = 0; f < 2; f++) begin
            candidate_bank[2*w+f] = candidate_bank[2*w+f] | queue_bank[q][f];
            candidate_ready[2*w+f] = candidate_ready[2*w+f] | slot_ready[q][f];
          end
        end
        if (data_hot[w][q]) begin
          window_data[w] = window_data[w] | queue_data[q];
          for (int f = 0; f < 2; f++) begin
            candidate_addr[2*w+f] = candidate_addr[2*w+f] | queue_addr[q][f];
            candidate_mask[2*w+f] = candidate_mask[2*w+f] | queue_mask[q][f];
            candidate_shift[2*w+f] = candidate_shift[2*w+f] | queue_shift[q][f];
          end
        end
      end

      window_valid[w] = open_window && (queue_count > 4'(w));
      open_window = open_window && !window_end[w];
      for (int f = 0; f < 2; f++) begin
        candidate_ready[2*w+f] = candidate_ready[2*w+f] && window_valid[w];
        candidate_add[2*w+f] = window_type[w] == MSG_SHELL_SUM;
      end
    end
  end

  // Lane 0 takes the oldest ready fragment and lane 1 the next one in another bank. Bank
  // matches are formed between queue slots, from registers alone, and then selected like
  // the readiness, so that no compare lies behind the head's select.
  logic [CANDIDATES-1:0] first_hot;
  logic [CANDIDATES-1:0] second_hot;
  logic [CANDIDATES-1:0] same_bank [CANDIDATES];
  logic [CANDIDATES-1:0] second_ready;
  logic [2*DEPTH-1:0]    slot_same [2*DEPTH];  // fragment f of slot q is index 2q + f

  always_comb begin
    for (int a = 0; a < 2 * DEPTH; a++) begin
      for (int b = 0; b < 2 * DEPTH; b++) begin
        slot_same[a][b] = queue_bank[a / 2][a % 2] == queue_bank[b / 2][b % 2];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int d = 0; d < CANDIDATES; d++) begin
        same_bank[c][d] = 1'b0;
        for (int q = 0; q < DEPTH; q++) begin
          if (window_hot[c / 2][q]) begin
            same_bank[c][d] = same_bank[c][d]
                              | slot_same[2 * q + c % 2][2 * ((q + d / 2 - c / 2 + DEPTH) % DEPTH) + d % 2];
          end
        end
      end
    end
    first_hot = candidate_ready & (~candidate_ready + 1'b1);
    for (int c = 0; c < CANDIDATES; c++) begin
      second_ready[c] = candidate_ready[c] && !(|(first_hot & same_bank[c]));
    end
    second_hot = second_ready & (~second_ready + 1'b1);
  end

  // UPDATE REQUESTS
  function automatic logic [127:0] to_row(input logic [127:0] beat, input logic [1:0] shift);
    logic [127:0] result;
    logic [1:0]   lane;
    for (int p = 0; p < 4; p++) begin
      lane = 2'(p) - shift;
      result[32*p +: 32] = beat[32*lane +: 32];
    end
    return result;
  endfunction

  // Every candidate row is aligned before the pick, so the pick only drives one AND-OR.
  logic [127:0]    candidate_row [CANDIDATES];
  bank_req_t [1:0] request;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_row[c] = to_row(window_data[c / 2], candidate_shift[c]);
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [CANDIDATES-1:0] hot;
      logic                  add;
      bank_req_t             pick;
      hot = (r == 0) ? first_hot : second_hot;
      pick = '0;
      add = 1'b0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (hot[c]) begin
          pick.bank = pick.bank | candidate_bank[c];
          pick.addr = pick.addr | candidate_addr[c];
          pick.mask = pick.mask | candidate_mask[c];
          pick.data = pick.data | candidate_row[c];
          add = add | candidate_add[c];
        end
      end
      pick.valid = |hot;
      pick.op = add ? OP_ADD : OP_WRITE;
      request[r] = pick;
    end
  end

  logic [CANDIDATES-1:0] candidate_taken;
  logic [7:0]            issue_banks;

  assign candidate_taken = first_hot | second_hot;

  always_comb begin
    issue_banks = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (candidate_taken[c]) begin
        issue_banks[candidate_bank[c]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      east_upd <= '0;
      recent_write <= '0;
      own_write <= '0;
    end else begin
      east_upd <= request;
      recent_write <= issue_banks;
      own_write <= recent_write;
    end
  end

  // RETIRE
  // Entries leave in order once both fragments have issued. An end mark that leaves in
  // cycle T covers writes that finish at the end of T + 4.
  logic [2:0] pops;
  logic       retire_end;
  logic [1:0] retire_type;
  logic [4:0] retire_region;

  always_comb begin
    logic in_order;
    pops = '0;
    in_order = 1'b1;
    retire_end = 1'b0;
    retire_type = '0;
    retire_region = '0;
    for (int w = 0; w < WINDOW; w++) begin
      in_order = in_order && window_valid[w] && !(window_todo[w][0] && !candidate_taken[2*w])
                 && !(window_todo[w][1] && !candidate_taken[2*w+1]);
      if (in_order) begin
        pops = 3'(w + 1);
        if (window_end[w]) begin
          retire_end = 1'b1;
          retire_type = window_type[w];
          retire_region = window_region[w];
        end
      end
    end
  end

  logic [WRITE_DELAY-1:0]      done_valid;
  logic [WRITE_DELAY-1:0][1:0] done_type;
  logic [WRITE_DELAY-1:0][4:0] done_region;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= '0;
    end else begin
      done_valid <= {done_valid[WRITE_DELAY-2:0], retire_end};
    end
  end

  always_ff @(posedge clk) begin
    done_type <= {done_type[WRITE_DELAY-2:0], retire_type};
    done_region <= {done_region[WRITE_DELAY-2:0], retire_region};
  end

  assign issued = done_valid[0];
  assign issued_type = done_type[0];
  assign issued_region = done_region[0];

  assign written = done_valid[WRITE_DELAY-1];
  assign written_type = done_type[WRITE_DELAY-1];
  assign written_region = done_region[WRITE_DELAY-1];

  // QUEUE STATE
  logic [1:0] todo_clear [DEPTH];

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      todo_clear[q] = '0;
      for (int w = 0; w < WINDOW; w++) begin
        if (window_hot[w][q]) begin
          todo_clear[q] = todo_clear[q] | candidate_taken[2*w +: 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= (queue_tail == TAIL_BITS'(DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      queue_count <= (queue_count + 4'(push)) - 4'(pops);
    end
  end

  always_comb begin
    head_next = head_rep;
    for (int p = 1; p <= WINDOW; p++) begin
      if (pops == 3'(p)) begin
        head_next = rotate_up(head_rep, p);
      end
    end
  end

  // Each bit of the head is a register of its own in both copies (synthesis keeps registers
  // named *_rep apart, bit by bit).
  for (genvar q = 0; q < DEPTH; q++) begin : g_head
    logic data_rep;
    logic pick_rep;

    always_ff @(posedge clk) begin
      if (rst) begin
        data_rep <= q == 0;
        pick_rep <= q == 0;
      end else begin
        data_rep <= head_next[q];
        pick_rep <= head_next[q];
      end
    end

    assign head_hot[q] = data_rep;
    assign head_rep[q] = pick_rep;
  end

  for (genvar q = 0; q < DEPTH; q++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        queue_todo[q] <= '0;
      end else if (push && queue_tail == TAIL_BITS'(q)) begin
        queue_todo[q] <= {push_updates && walk_b_valid, push_updates};
      end else begin
        queue_todo[q] <= queue_todo[q] & ~todo_clear[q];
      end
    end

    // The tail slot is free, so every captured beat is written there and only push moves
    // the tail. This keeps the parse result off the enables of the queue flops.
    always_ff @(posedge clk) begin
      if (in_valid && queue_tail == TAIL_BITS'(q)) begin
        queue_data[q] <= in_data;
        queue_end[q] <= push_end;
        queue_type[q] <= push_type;
        queue_region[q] <= push_region;
        queue_bank[q][0] <= walk_a_bank;
        queue_bank[q][1] <= walk_b_bank;
        queue_addr[q][0] <= walk_a_addr;
        queue_addr[q][1] <= walk_b_addr;
        queue_mask[q][0] <= walk_a_mask;
        queue_mask[q][1] <= walk_b_mask;
        queue_shift[q][0] <= walk_a_shift;
        queue_shift[q][1] <= walk_b_shift;
      end
    end
  end

  // LINK READY
  // Ready is registered, so it drops while a beat may still be in capture and one on the link.
  // The sum without this cycle's pops is formed first, because the pops come late.
  logic [3:0] ready_load;

  assign ready_load = queue_count + 4'(push) + 4'(halo_rx_ready) + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      halo_rx_ready <= 1'b0;
    end else begin
      halo_rx_ready <= (ready_load <= 4'(DEPTH)) || ((ready_load - 4'(DEPTH)) <= 4'(pops));
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (head_rep == head_hot);
    end
  end

endmodule

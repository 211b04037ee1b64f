// Halo transmit path: headers, row reads for the data beats and the link output.
module gse_halo_tx #(
  parameter int SLOTS = 10
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic                       cmd_data,       // data message, else READY
  input  logic [1:0]                 cmd_type,
  input  logic [1:0]                 cmd_sub,
  input  logic [4:0]                 cmd_dir,
  input  logic                       cmd_parity,

  input  logic [7:0]                 read_free,      // banks that take a read in A three cycles on
  output logic [7:0]                 read_banks,     // banks of the reads presented next cycle
  output gse_pkg::bank_read_t [1:0]  east_rd,
  input  logic [1:0][127:0]          east_rdata,

  output logic                       halo_tx_valid,
  input  logic                       halo_tx_ready,
  output logic [127:0]               halo_tx_data,
  output logic                       halo_tx_last,

  output logic                       sent,           // last beat of a data message moved
  output logic [1:0]                 sent_type,
  output logic [1:0]                 sent_axis
);

  import gse_pkg::*;

  localparam int LAND = 5;                           // decision to read data on east_rdata
  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic [2:0]           a_bank;
    logic [7:0]           a_addr;
    logic [3:0]           a_lanes;
    logic [1:0]           a_shift;
    logic                 b_valid;
    logic [2:0]           b_bank;
    logic [7:0]           b_addr;
    logic [3:0]           b_lanes;
    logic [1:0]           b_shift;
  } beat_t;

  // Lanes of a fragment from its row positions, with row position = lane + shift.
  function automatic logic [3:0] lanes_of(input logic [3:0] mask, input logic [1:0] shift);
    logic [3:0] lanes;
    logic [1:0] position;
    for (int m = 0; m < 4; m++) begin
      position = 2'(m) + shift;
      lanes[m] = mask[position];
    end
    return lanes;
  endfunction

  // WALKER
  logic        walk_active;
  logic        walk_last;
  logic        walk_advance;
  logic [11:0] walk_count;
  logic [2:0]  walk_a_bank;
  logic [7:0]  walk_a_addr;
  logic [3:0]  walk_a_mask;
  logic [1:0]  walk_a_shift;
  logic        walk_b_valid;
  logic [2:0]  walk_b_bank;
  logic [7:0]  walk_b_addr;
  logic [3:0]  walk_b_mask;
  logic [1:0]  walk_b_shift;
  logic        cmd_take;
  logic        ahead_last;

  gse_halo_region #(.SENDER(1'b1)) u_region (
    .clk(clk),
    .rst(rst),
    .load(cmd_take && cmd_data),
    .load_type(cmd_type),
    .load_origin(5'd26 - cmd_dir),
    .load_count(walk_count),
    .advance(walk_advance),
    .active(walk_active),
    .beat_last(walk_last),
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

  // Message type and axis of the walk, for the sent event.
  logic [1:0] walk_type;
  logic [1:0] walk_axis;

  always_ff @(posedge clk) begin
    if (cmd_take && cmd_data) begin
      walk_type <= cmd_type;
      walk_axis <= cmd_sub;
    end
  end

  // SLOT RING
  logic [SLOTS-1:0][127:0] slot_data;
  logic [SLOTS-1:0]        slot_filled;
  logic [SLOTS-1:0]        slot_last;
  logic [SLOTS-1:0]        slot_end;             // last beat of a data message
  logic [SLOTS-1:0][3:0]   slot_tag;             // {type, axis} of that message
  logic [SLOT_BITS-1:0]    alloc_ptr;
  logic [SLOT_BITS-1:0]    head_ptr;
  logic [SLOT_BITS:0]      used;
  logic                    slot_free;
  logic                    open;                 // a beat takes the next slot
  logic                    pop;                  // the head slot moves to the link register

  assign slot_free = used != (SLOT_BITS + 1)'(SLOTS);

  // BEATS AHEAD
  // The walker runs one beat ahead into a register, so the issue logic sees only flops.
  // The first data beat of a message therefore issues two cycles after its header.
  beat_t ahead;
  logic  ahead_valid;
  logic  ahead_open;
  logic  ahead_fill;

  assign ahead_fill = walk_active && (!ahead_valid || ahead_open);
  assign walk_advance = ahead_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid <= 1'b0;
    end else if (ahead_fill) begin
      ahead_valid <= 1'b1;
    end else if (ahead_open) begin
      ahead_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_fill) begin
      ahead.a_bank <= walk_a_bank;
      ahead.a_addr <= walk_a_addr;
      ahead.a_lanes <= lanes_of(walk_a_mask, walk_a_shift);
      ahead.a_shift <= walk_a_shift;
      ahead.b_valid <= walk_b_valid;
      ahead.b_bank <= walk_b_bank;
      ahead.b_addr <= walk_b_addr;
      ahead.b_lanes <= walk_b_valid ? lanes_of(walk_b_mask, walk_b_shift) : 4'b0000;
      ahead.b_shift <= walk_b_shift;
      ahead_last <= walk_last;
    end
  end

  // PENDING BEAT
  // An opened beat waits here for its banks while the next one may go ahead of it.
  beat_t                pend;
  logic [SLOT_BITS-1:0] pend_slot;
  logic                 pend_valid;
  logic                 pend_go;
  logic                 walk_go;
  logic                 walk_open;

  function automatic logic fits(input logic [2:0] a_bank, input logic b_valid, input logic [2:0] b_bank,
                                input logic [7:0] free);
    return free[a_bank] && (!b_valid || free[b_bank]);
  endfunction

  assign pend_go = pend_valid && !cmd_take && fits(pend.a_bank, pend.b_valid, pend.b_bank, read_free);
  assign walk_go = ahead_valid && slot_free && !pend_go && fits(ahead.a_bank, ahead.b_valid, ahead.b_bank, read_free);
  assign walk_open = ahead_valid && slot_free && (walk_go || !pend_valid || pend_go);
  assign ahead_open = walk_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else if (walk_open && !walk_go) begin
      pend_valid <= 1'b1;
    end else if (pend_go) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_open && !walk_go) begin
      pend <= ahead;
      pend_slot <= alloc_ptr;
    end
  end

  // HEADERS
  // A header takes the next slot once every beat of the previous message has one. It issues
  // ahead of a pending beat, so that one beat issues a cycle. Ready is registered from the
  // next state and ignores a pop in the same cycle, which only delays a header while the
  // ring is full.
  logic ready_next;

  assign cmd_take = cmd_valid && cmd_ready;
  assign ready_next = (used + (SLOT_BITS + 1)'(open) < (SLOT_BITS + 1)'(SLOTS))
                      && !(walk_active && !(walk_advance && walk_last)) && !(cmd_take && cmd_data)
                      && !(ahead_valid && !ahead_open) && !ahead_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ready_next;
    end
  end

  // READ REQUESTS
  // A read is decided one cycle before it is presented, so the receive path sees its
  // bank from a flop when it picks its own ops for the same A cycle.
  logic                 issue_read;
  beat_t                issue;
  logic [SLOT_BITS-1:0] issue_slot;
  bank_read_t [1:0]     next_rd;

  assign issue_read = pend_go || walk_go;
  assign issue = pend_go ? pend : ahead;
  assign issue_slot = pend_go ? pend_slot : alloc_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_rd <= '0;
      east_rd <= '0;
    end else begin
      next_rd[0].valid <= issue_read;
      next_rd[0].bank <= issue.a_bank;
      next_rd[0].addr <= issue.a_addr;
      next_rd[1].valid <= issue_read && issue.b_valid;
      next_rd[1].bank <= issue.b_bank;
      next_rd[1].addr <= issue.b_addr;
      east_rd <= next_rd;
    end
  end

  always_comb begin
    read_banks = '0;
    for (int r = 0; r < 2; r++) begin
      if (next_rd[r].valid) begin
        read_banks[next_rd[r].bank] = 1'b1;
      end
    end
  end

  // LANDING PIPELINE
  logic [21:0]                     header;
  logic [LAND-1:0]                 land_valid;
  logic [LAND-1:0]                 land_header;
  logic [LAND-1:0][SLOT_BITS-1:0]  land_slot;
  logic [LAND-1:0][1:0]            land_a_shift;
  logic [LAND-1:0][3:0]            land_a_lanes;
  logic [LAND-1:0][1:0]            land_b_shift;
  logic [LAND-1:0][3:0]            land_b_lanes;
  logic [LAND-1:0][21:0]           land_bits;

  assign header = {cmd_data ? walk_count : 12'd0, cmd_parity, cmd_dir, cmd_sub, cmd_type};

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= '0;
    end else begin
      land_valid <= {land_valid[LAND-2:0], cmd_take || issue_read};
    end
  end

  always_ff @(posedge clk) begin
    land_header <= {land_header[LAND-2:0], cmd_take};
    land_slot <= {land_slot[LAND-2:0], cmd_take ? alloc_ptr : issue_slot};
    land_a_shift <= {land_a_shift[LAND-2:0], issue.a_shift};
    land_a_lanes <= {land_a_lanes[LAND-2:0], issue.a_lanes};
    land_b_shift <= {land_b_shift[LAND-2:0], issue.b_shift};
    land_b_lanes <= {land_b_lanes[LAND-2:0], issue.b_lanes};
    land_bits <= {land_bits[LAND-2:0], header};
  end

  // BEAT ASSEMBLY
  function automatic logic [127:0] to_lanes(input logic [127:0] row, input logic [1:0] shift);
    logic [127:0] result;
    logic [1:0]   position;
    for (int m = 0; m < 4; m++) begin
      position = 2'(m) + shift;
      result[32*m +: 32] = row[32*position +: 32];
    end
    return result;
  endfunction

  logic [127:0] land_a_row;
  logic [127:0] land_b_row;
  logic [127:0] land_beat;

  assign land_a_row = to_lanes(east_rdata[0], land_a_shift[LAND-1]);
  assign land_b_row = to_lanes(east_rdata[1], land_b_shift[LAND-1]);

  always_comb begin
    land_beat = '0;
    if (land_header[LAND-1]) begin
      land_beat[21:0] = land_bits[LAND-1];
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (land_a_lanes[LAND-1][m]) begin
          land_beat[32*m +: 32] = land_a_row[32*m +: 32];
        end else if (land_b_lanes[LAND-1][m]) begin
          land_beat[32*m +: 32] = land_b_row[32*m +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land_valid[LAND-1]) begin
      slot_data[land_slot[LAND-1]] <= land_beat;
    end
  end

  // OPEN AND POP
  assign open = cmd_take || walk_open;
  assign pop = slot_filled[head_ptr] && (!halo_tx_valid || halo_tx_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
      used <= '0;
      slot_filled <= '0;
    end else begin
      if (open) begin
        alloc_ptr <= (alloc_ptr == SLOT_BITS'(SLOTS - 1)) ? '0 : alloc_ptr + 1'b1;
      end
      if (pop) begin
        head_ptr <= (head_ptr == SLOT_BITS'(SLOTS - 1)) ? '0 : head_ptr + 1'b1;
      end
      used <= used + (SLOT_BITS + 1)'(open) - (SLOT_BITS + 1)'(pop);
      for (int s = 0; s < SLOTS; s++) begin
        if (land_valid[LAND-1] && land_slot[LAND-1] == SLOT_BITS'(s)) begin
          slot_filled[s] <= 1'b1;
        end else if (pop && head_ptr == SLOT_BITS'(s)) begin
          slot_filled[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      slot_last[alloc_ptr] <= cmd_take ? !cmd_data : ahead_last;
      slot_end[alloc_ptr] <= !cmd_take && ahead_last;
      slot_tag[alloc_ptr] <= {walk_type, walk_axis};
    end
  end

  // LINK OUTPUT
  // halo_tx_ready only advances the output register and the ring, as in a register slice.
  // A data message counts as sent once its last beat has moved, so the end flag and the
  // tag of the beat stay beside the output register until it does.
  logic       out_end;
  logic [3:0] out_tag;
  logic       moved;

  assign moved = halo_tx_valid && halo_tx_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      halo_tx_valid <= 1'b0;
      halo_tx_last <= 1'b0;
      sent <= 1'b0;
    end else begin
      if (pop) begin
        halo_tx_valid <= 1'b1;
        halo_tx_last <= slot_last[head_ptr];
      end else if (halo_tx_ready) begin
        halo_tx_valid <= 1'b0;
      end
      sent <= moved && out_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      halo_tx_data <= slot_data[head_ptr];
      out_end <= slot_end[head_ptr];
      out_tag <= slot_tag[head_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (moved) begin
      {sent_type, sent_axis} <= out_tag;
    end
  end

endmodule

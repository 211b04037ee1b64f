module gse_tb_halo_network (
  input  logic         clk,
  input  logic         reset,
  input  logic [63:0]  cycle,
  input  logic [31:0]  seed,
  input  logic [31:0]  evaluation,      // spread passes started since the core reset
  input  logic         reorder,
  input  logic         stall,
  output logic         halo_tx_ready,
  input  logic         halo_tx_valid,
  input  logic [127:0] halo_tx_data,
  input  logic         halo_tx_last,
  output logic         halo_rx_valid,
  input  logic         halo_rx_ready,
  output logic [127:0] halo_rx_data,
  output logic         halo_rx_last
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] READY = 2'd0;
  localparam logic [1:0] SHELL_SUM = 2'd1;
  localparam logic [1:0] PLANE = 2'd2;
  localparam logic [1:0] FINAL = 2'd3;
  localparam int HISTORY = 16;
  localparam int KINDS = 6;               // READY, SHELL_SUM, PLANE x, y, z, FINAL
  localparam int RX_STALL_LIMIT = 2000;
  localparam int HOLDS = 2;
  localparam int PASS_CYCLES = 4096;
  localparam int COPY_BEATS = 256;        // longest PLANE or FINAL region
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // MESSAGE STORE
  // Beats are kept in arrival order and never moved. A message is a run of
  // beats in the store, and its descriptor leaves the queues once delivered.
  logic [128:0] store [$];               // {last, beat}
  int           message_first [$];
  int           message_beats [$];
  logic         message_complete [$];
  longint       message_release [$];
  logic         message_injected [$];
  logic         message_legal [$];      // injected, but a message the engine must take
  logic         message_marked [$];     // real, but miscounted or cut off
  int           message_hold [$];       // hold index of a held message, -1 for none
  int           message_pair [$];       // 1 ahead of a pair, 2 behind it, else 0
  logic [128:0] injection [$];           // waiting for a gap between captured messages
  logic         injection_legal [$];     // by header, in the order of injection

  // CAPTURE
  logic         tx_fire;
  logic         tx_seen_valid;
  logic [127:0] tx_seen_data;
  logic         tx_seen_last;
  logic         capturing;
  int           capture_slot;
  logic [127:0] capture_header;          // as the engine sent it
  int           capture_data_beats;
  int           capture_cut;             // data beats kept, -1 for all
  logic         capture_discard;
  logic         capture_held;
  int           capture_hold;
  logic         capture_parity_copy;
  logic         capture_duplicate;
  logic         capture_swallow;         // compared with the copy delivered in its place, then dropped
  logic         capture_drop;            // READY replaced by an injected one, dropped
  logic         capture_tail;            // last beat held on the link

  // DELIVERY
  logic         rx_fire;
  logic         delivering;
  int           deliver_slot;
  int           deliver_position;
  logic [127:0] deliver_header;
  logic [127:0] idle_data;               // on halo_rx_data while valid is low
  int           rx_gap;
  int           tx_gap;
  int           rx_stall_cycles;
  int           rx_stall_total;          // cycles with a beat offered and not taken
  logic [31:0]  random_state;

  // TEST CONTROLS
  logic         log_delivery;
  int           reorder_delay;
  logic         hold_armed [HOLDS];
  logic [1:0]   hold_type [HOLDS];
  logic [1:0]   hold_sub [HOLDS];
  logic [4:0]   hold_direction [HOLDS];
  int           hold_cycles [HOLDS];
  logic         hold_substitute [HOLDS];
  longint       hold_until [HOLDS];
  int           hold_behind [HOLDS];     // delivered right after the message of this hold, -1 for none
  logic         record_copies;           // PLANE and FINAL messages of the evaluation
  logic         tail_armed;
  logic [1:0]   tail_type;
  logic [1:0]   tail_sub;
  logic [4:0]   tail_direction;
  int           tail_cycles;
  logic         count_armed;
  logic [1:0]   count_type;
  logic         cut_armed;
  logic [1:0]   cut_type;
  int           cut_after;
  int           cut_direction;           // -1 for any
  logic         parity_copy_armed;
  logic [1:0]   parity_copy_type;
  logic         duplicate_armed;
  logic [1:0]   duplicate_type;
  logic         drop_armed [4][27];     // by granted type and the header's direction

  // RESULTS
  int           errors;
  string        first_error;
  int           tokens [4][27];
  int           overflows;               // READY past three tokens, lost
  int           sent_ready [4];          // by granted type
  int           sent_data [4];           // by type
  int           ready_toward [4][27];
  int           data_toward [4][27];
  logic [127:0] region_copy [2][27][COPY_BEATS];   // PLANE, FINAL
  int           region_copy_beats [2][27];
  logic         swallow_armed [2][27];
  int           swallowed;
  int           dropped;
  int           behind_gap;              // messages delivered between a pair, -1 before the pair
  int           since_leader;
  int           delivered;
  int           captured;
  int           injected_delivered;
  int           marked_delivered;
  longint       tail_presented;
  longint       tail_until;              // halo_tx_ready low before this cycle
  longint       tail_left;               // NEVER while the held beat waits
  longint       first_sent [HISTORY][KINDS];
  longint       last_delivered [HISTORY][KINDS];
  int           delivered_kind [HISTORY][KINDS];
  longint       last_left [HISTORY][KINDS];   // last beat of a data message moved
  int           left_kind [HISTORY][KINDS];
  logic [31:0]  slot_evaluation;

  // Seeded at first use, because the seed port may still be settling when
  // the initial blocks run.
  function automatic logic [31:0] random_word();
    if (random_state == 0) random_state = seed | 32'h1;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 20) $display("ERROR: halo network: cycle %0d: %s", cycle, text);
  endfunction

  function automatic string type_name(input logic [1:0] kind);
    case (kind)
      READY: return "READY";
      SHELL_SUM: return "SHELL_SUM";
      PLANE: return "PLANE";
      default: return "FINAL";
    endcase
  endfunction

  function automatic int kind_of(input logic [127:0] header);
    case (header[1:0])
      READY: return 0;
      SHELL_SUM: return 1;
      PLANE: return 2 + int'(header[3:2] > 2 ? 2'd2 : header[3:2]);
      default: return 5;
    endcase
  endfunction

  function automatic int slot_of_evaluation();
    return evaluation == 0 ? 0 : int'((evaluation - 1) % HISTORY);
  endfunction

  function automatic int copy_of(input logic [1:0] kind);
    return kind == FINAL ? 1 : 0;
  endfunction

  task automatic clear_slot(input int slot);
    for (int kind = 0; kind < KINDS; kind++) begin
      first_sent[slot][kind] = 0;
      last_delivered[slot][kind] = 0;
      delivered_kind[slot][kind] = 0;
      last_left[slot][kind] = 0;
      left_kind[slot][kind] = 0;
    end
  endtask

  // REGION SIZES
  // Ranges on one axis in the receiver's frame, for the origin e on that axis.
  function automatic int range_low(input logic [1:0] kind, input int origin);
    case (kind)
      SHELL_SUM: return origin > 0 ? 17 : 2;
      PLANE: return origin < 0 ? 0 : (origin == 0 ? 2 : 18);
      default: return origin < 0 ? 1 : (origin == 0 ? 2 : 18);
    endcase
  endfunction

  function automatic int range_high(input logic [1:0] kind, input int origin);
    case (kind)
      SHELL_SUM: return origin < 0 ? 3 : 17;
      PLANE: return origin < 0 ? 1 : (origin == 0 ? 17 : 19);
      default: return origin < 0 ? 1 : (origin == 0 ? 17 : 19);
    endcase
  endfunction

  // Beats of the region that a message sent toward the given direction carries.
  function automatic int region_beats(input logic [1:0] kind, input int direction);
    int origin [3];
    int low [3];
    int high [3];
    int beats;
    int values;
    int bank;
    int held_values;
    int held_bank;
    logic holding;

    origin[0] = 1 - direction / 9;
    origin[1] = 1 - (direction / 3) % 3;
    origin[2] = 1 - direction % 3;
    for (int axis = 0; axis < 3; axis++) begin
      low[axis] = range_low(kind, origin[axis]);
      high[axis] = range_high(kind, origin[axis]);
    end
    beats = 0;
    holding = 1'b0;
    held_values = 0;
    held_bank = 0;
    for (int gz = low[2]; gz <= high[2]; gz++) begin
      for (int gy = low[1]; gy <= high[1]; gy++) begin
        for (int k = low[0] / 4; k <= high[0] / 4; k++) begin
          values = (high[0] < 4 * k + 3 ? high[0] : 4 * k + 3) - (low[0] > 4 * k ? low[0] : 4 * k) + 1;
          bank = 2 * (gy % 4) + (k + gz + gy / 4) % 2;
          if (holding && held_values + values <= 4 && held_bank != bank) begin
            beats++;
            holding = 1'b0;
          end else begin
            if (holding) beats++;
            holding = 1'b1;
            held_values = values;
            held_bank = bank;
          end
        end
      end
    end
    if (holding) beats++;
    return beats;
  endfunction

  function automatic logic [127:0] header(input logic [1:0] kind, input logic [1:0] sub, input logic [4:0] direction,
                                          input logic parity, input logic [11:0] count);
    return {106'd0, count, parity, direction, sub, kind};
  endfunction

  // STATE
  task automatic clear_state();
    store.delete();
    message_first.delete();
    message_beats.delete();
    message_complete.delete();
    message_release.delete();
    message_injected.delete();
    message_legal.delete();
    message_marked.delete();
    message_hold.delete();
    message_pair.delete();
    injection.delete();
    injection_legal.delete();
    tx_fire = 1'b0;
    tx_seen_valid = 1'b0;
    tx_seen_data = '0;
    tx_seen_last = 1'b0;
    capturing = 1'b0;
    capture_slot = 0;
    capture_header = '0;
    capture_data_beats = 0;
    capture_cut = -1;
    capture_discard = 1'b0;
    capture_held = 1'b0;
    capture_hold = 0;
    capture_parity_copy = 1'b0;
    capture_duplicate = 1'b0;
    capture_swallow = 1'b0;
    capture_drop = 1'b0;
    capture_tail = 1'b0;
    tail_presented = NEVER;
    tail_until = 0;
    tail_left = NEVER;
    rx_fire = 1'b0;
    delivering = 1'b0;
    deliver_slot = 0;
    deliver_position = 0;
    deliver_header = '0;
    rx_gap = 0;
    tx_gap = 0;
    rx_stall_cycles = 0;
    rx_stall_total = 0;
    halo_tx_ready = 1'b0;
    halo_rx_valid = 1'b0;
    halo_rx_data = idle_data;
    halo_rx_last = 1'b0;
    for (int index = 0; index < 4 * 27; index++) begin
      tokens[index / 27][index % 27] = 0;
      ready_toward[index / 27][index % 27] = 0;
      data_toward[index / 27][index % 27] = 0;
    end
    for (int kind = 0; kind < 4; kind++) begin
      sent_ready[kind] = 0;
      sent_data[kind] = 0;
    end
    for (int index = 0; index < 2 * 27; index++) swallow_armed[index / 27][index % 27] = 1'b0;
    overflows = 0;
    swallowed = 0;
    dropped = 0;
    behind_gap = -1;
    since_leader = -1;
    delivered = 0;
    captured = 0;
    injected_delivered = 0;
    marked_delivered = 0;
    for (int slot = 0; slot < HISTORY; slot++) clear_slot(slot);
    slot_evaluation = 0;
  endtask

  task automatic disarm();
    log_delivery = 1'b0;
    reorder_delay = 300;
    for (int index = 0; index < HOLDS; index++) begin
      hold_armed[index] = 1'b0;
      hold_type[index] = READY;
      hold_sub[index] = PLANE;
      hold_direction[index] = 5'd0;
      hold_cycles[index] = 0;
      hold_substitute[index] = 1'b0;
      hold_until[index] = 0;
      hold_behind[index] = -1;
    end
    record_copies = 1'b0;
    tail_armed = 1'b0;
    tail_type = FINAL;
    tail_sub = 2'd0;
    tail_direction = 5'd0;
    tail_cycles = 0;
    count_armed = 1'b0;
    count_type = SHELL_SUM;
    cut_armed = 1'b0;
    cut_type = FINAL;
    cut_after = 0;
    cut_direction = -1;
    parity_copy_armed = 1'b0;
    parity_copy_type = SHELL_SUM;
    duplicate_armed = 1'b0;
    duplicate_type = FINAL;
    for (int index = 0; index < 4 * 27; index++) drop_armed[index / 27][index % 27] = 1'b0;
  endtask

  initial begin
    errors = 0;
    first_error = "";
    random_state = '0;
    idle_data = '0;
    for (int index = 0; index < 2 * 27; index++) region_copy_beats[index / 27][index % 27] = 0;
    disarm();
    clear_state();
  end

  // Hold the next message of the given header type, sub and direction for a
  // number of cycles after its last beat. With substitute set on a held
  // READY(PLANE) or READY(FINAL), the message that this READY would have
  // granted is delivered at once from the copy recorded earlier, and the
  // engine's own message is later compared with that copy and dropped.
  task automatic hold(input int index, input logic [1:0] kind, input logic [1:0] sub, input int direction,
                      input int cycles, input logic substitute);
    hold_armed[index] = 1'b1;
    hold_type[index] = kind;
    hold_sub[index] = sub;
    hold_direction[index] = 5'(direction);
    hold_cycles[index] = cycles;
    hold_substitute[index] = substitute;
    hold_until[index] = NEVER;
    hold_behind[index] = -1;
  endtask

  // The message of hold index waits until the message of hold follower has been
  // captured, and the two are then released together, so that the follower is
  // the next message delivered after it.
  task automatic hold_pair(input int index, input int follower);
    hold_behind[follower] = index;
  endtask

  // Keep halo_tx_ready low for a number of cycles from the first cycle in
  // which the last beat of the next data message of the given type, sub and
  // direction is presented.
  task automatic hold_tail(input logic [1:0] kind, input logic [1:0] sub, input int direction, input int cycles);
    tail_armed = 1'b1;
    tail_type = kind;
    tail_sub = sub;
    tail_direction = 5'(direction);
    tail_cycles = cycles;
    tail_presented = NEVER;
    tail_until = 0;
    tail_left = NEVER;
  endtask

  // Drop the engine's own READY of the given type toward every direction once,
  // for a run that injects early READY messages in their place. READY(PLANE)
  // goes to the faces only.
  task automatic drop_ready(input logic [1:0] sub);
    for (int direction = 0; direction < 27; direction++) begin
      drop_armed[sub][direction] = direction != 13 && (sub != PLANE || direction == 4 || direction == 10 ||
                                                       direction == 12 || direction == 14 || direction == 16 ||
                                                       direction == 22);
    end
  endtask

  // INJECTION
  // Injected messages wait until no captured message is open, so they always
  // land between two whole messages. The last beat of junk is the one given.
  // A legal message is one the engine must take as if a neighbor had sent it.
  task automatic inject(input logic [127:0] junk_header, input int data_beats, input logic legal = 1'b0);
    logic [127:0] beat;

    injection_legal.push_back(legal);
    injection.push_back({data_beats == 0, junk_header});
    for (int index = 1; index <= data_beats; index++) begin
      for (int word = 0; word < 4; word++) beat[32*word +: 32] = random_word();
      injection.push_back({index == data_beats, beat});
    end
  endtask

  task automatic inject_copy(input logic [127:0] copy_header);
    int direction;
    int copy;

    direction = int'(copy_header[8:4]);
    copy = copy_of(copy_header[1:0]);
    injection_legal.push_back(1'b1);
    injection.push_back({1'b0, copy_header});
    for (int index = 0; index < region_copy_beats[copy][direction]; index++) begin
      injection.push_back({index == region_copy_beats[copy][direction] - 1, region_copy[copy][direction][index]});
    end
  endtask

  task automatic add_message(input logic injected, input longint release_cycle);
    message_first.push_back(store.size());
    message_beats.push_back(0);
    message_complete.push_back(1'b0);
    message_release.push_back(release_cycle);
    message_injected.push_back(injected);
    message_legal.push_back(1'b0);
    message_marked.push_back(1'b0);
    message_hold.push_back(-1);
    message_pair.push_back(0);
  endtask

  task automatic commit_injection();
    logic [128:0] beat;

    if (capturing || injection.size() == 0) return;
    while (injection.size() > 0) begin
      add_message(1'b1, cycle);
      message_legal[message_legal.size() - 1] = injection_legal.pop_front();
      do begin
        beat = injection.pop_front();
        store.push_back(beat);
        message_beats[message_beats.size() - 1]++;
      end while (!beat[128] && injection.size() > 0);
      message_complete[message_complete.size() - 1] = 1'b1;
    end
  endtask

  // Append a copy of the message just captured, with the header given.
  task automatic add_copy(input int slot, input logic [127:0] copy_header, input longint release_cycle);
    int first;
    int beats;

    first = message_first[slot];
    beats = message_beats[slot];
    add_message(1'b1, release_cycle);
    store.push_back({beats == 1, copy_header});
    for (int index = 1; index < beats; index++) store.push_back(store[first + index]);
    message_beats[message_beats.size() - 1] = beats;
    message_complete[message_complete.size() - 1] = 1'b1;
  endtask

  // HEADER CHECKS
  task automatic check_header(input logic [127:0] beat, input logic last);
    logic [1:0]  kind;
    logic [1:0]  sub;
    int          direction;
    logic        parity;
    int          count;
    int          face_axis;
    int          nonzero;
    int          component [3];

    kind = beat[1:0];
    sub = beat[3:2];
    direction = int'(beat[8:4]);
    parity = beat[9];
    count = int'(beat[21:10]);
    if (beat[127:22] != '0) report($sformatf("header %h has reserved bits set", beat));
    if (direction == 13 || direction > 26) begin
      report($sformatf("%s sent toward direction code %0d", type_name(kind), direction));
      return;
    end
    if (parity !== ~evaluation[0]) begin
      report($sformatf("%s toward %0d carries parity %0d in evaluation %0d", type_name(kind), direction, parity,
                       evaluation));
    end
    if (kind == READY) begin
      if (sub == 2'd0) report($sformatf("READY toward %0d grants type 0", direction));
      if (count != 0 || !last) report($sformatf("READY toward %0d has count %0d", direction, count));
      sent_ready[sub]++;
      ready_toward[sub][direction]++;
      return;
    end

    component[0] = direction / 9 - 1;
    component[1] = (direction / 3) % 3 - 1;
    component[2] = direction % 3 - 1;
    nonzero = 0;
    face_axis = 3;
    for (int axis = 0; axis < 3; axis++) begin
      if (component[axis] != 0) begin
        nonzero++;
        face_axis = axis;
      end
    end
    if (kind == PLANE && (nonzero != 1 || int'(sub) != face_axis)) begin
      report($sformatf("PLANE of axis %0d sent toward %0d", sub, direction));
    end
    if (kind != PLANE && sub != 2'd0) report($sformatf("%s toward %0d has sub %0d", type_name(kind), direction, sub));
    if (count != region_beats(kind, direction)) begin
      report($sformatf("%s toward %0d has count %0d, the region has %0d beats", type_name(kind), direction, count,
                       region_beats(kind, direction)));
    end
    if (tokens[kind][direction] == 0) begin
      report($sformatf("%s sent toward %0d without a READY from there", type_name(kind), direction));
    end else begin
      tokens[kind][direction]--;
    end
    check_order(beat);
    sent_data[kind]++;
    data_toward[kind][direction]++;
  endtask

  // A data message may not go out before the messages that its phase waits
  // for have reached the engine, and a pass takes at least PASS_CYCLES. A pass
  // also waits until the engine's own planes of its axis have left.
  task automatic check_order(input logic [127:0] beat);
    int slot;
    int kind;
    int waited;
    int needed;

    slot = slot_of_evaluation();
    kind = kind_of(beat);
    if (kind <= 1) return;
    waited = kind - 1;
    needed = kind == 2 ? 26 : 2;
    if (delivered_kind[slot][waited] < needed) begin
      report($sformatf("%s toward %0d sent after %0d of the %0d messages of kind %0d it waits for", type_name(beat[1:0]),
                       beat[8:4], delivered_kind[slot][waited], needed, waited));
    end else if (kind > 2 && cycle < last_delivered[slot][waited] + PASS_CYCLES) begin
      report($sformatf("%s toward %0d sent %0d cycles after the planes it waits for, less than a pass",
                       type_name(beat[1:0]), beat[8:4], cycle - last_delivered[slot][waited]));
    end else if (kind > 2 && cycle < last_left[slot][waited] + PASS_CYCLES) begin
      report($sformatf("%s toward %0d sent %0d cycles after the engine's own planes it waits for left, less than a pass",
                       type_name(beat[1:0]), beat[8:4], cycle - last_left[slot][waited]));
    end
  endtask

  // The READY toward d grants the message toward -d, which the engine itself
  // receives as coming from d.
  task automatic substitute_region(input logic [127:0] ready_header);
    int           direction;
    logic [1:0]   kind;
    logic [127:0] copy_header;

    direction = 26 - int'(ready_header[8:4]);
    kind = ready_header[3:2];
    if ((kind != PLANE && kind != FINAL) || region_copy_beats[copy_of(kind)][direction] == 0) begin
      report($sformatf("no recorded %s toward %0d to deliver in place of the engine's own", type_name(kind),
                       direction));
      return;
    end
    copy_header = ready_header;
    copy_header[1:0] = kind;
    copy_header[3:2] = kind == FINAL ? 2'd0 :
                       2'(direction == 4 || direction == 22 ? 0 : direction == 10 || direction == 16 ? 1 : 2);
    copy_header[8:4] = 5'(direction);
    copy_header[21:10] = 12'(region_copy_beats[copy_of(kind)][direction]);
    inject_copy(copy_header);
    swallow_armed[copy_of(kind)][direction] = 1'b1;
    $display("halo: cycle %0d: %s toward %0d delivered from the copy, the engine's own will be dropped", cycle,
             type_name(kind), direction);
  endtask

  // CAPTURE
  task automatic start_message(input logic [127:0] beat, input logic last);
    logic [1:0] kind;
    logic [127:0] stored;
    longint release_cycle;
    int slot;
    logic marked;

    check_header(beat, last);
    marked = 1'b0;
    kind = beat[1:0];
    stored = beat;
    capture_header = beat;
    capture_data_beats = 0;
    capture_cut = -1;
    capture_discard = 1'b0;
    capture_held = 1'b0;
    capture_parity_copy = 1'b0;
    capture_duplicate = 1'b0;
    capture_swallow = 1'b0;
    capture_drop = 1'b0;
    release_cycle = reorder ? NEVER : cycle;
    captured++;
    slot = slot_of_evaluation();
    if (first_sent[slot][kind_of(beat)] == 0) first_sent[slot][kind_of(beat)] = cycle;

    if ((kind == PLANE || kind == FINAL) && swallow_armed[copy_of(kind)][beat[8:4]]) begin
      swallow_armed[copy_of(kind)][beat[8:4]] = 1'b0;
      capture_swallow = 1'b1;
      capturing = 1'b1;
      return;
    end
    if (kind == READY && drop_armed[beat[3:2]][beat[8:4]]) begin
      drop_armed[beat[3:2]][beat[8:4]] = 1'b0;
      capture_drop = 1'b1;
      capturing = 1'b1;
      return;
    end
    if ((kind == PLANE || kind == FINAL) && record_copies) region_copy_beats[copy_of(kind)][beat[8:4]] = 0;

    for (int index = 0; index < HOLDS; index++) begin
      if (hold_armed[index] && kind == hold_type[index] && beat[3:2] == hold_sub[index] &&
          beat[8:4] == hold_direction[index]) begin
        hold_armed[index] = 1'b0;
        capture_held = 1'b1;
        capture_hold = index;
        release_cycle = NEVER;
        if (hold_substitute[index]) substitute_region(beat);
        break;
      end
    end
    if (kind != READY) begin
      if (count_armed && kind == count_type) begin
        count_armed = 1'b0;
        stored[21:10] = beat[21:10] + 12'd1;
        marked = 1'b1;
        $display("halo: cycle %0d: %s toward %0d goes out with count %0d for %0d data beats", cycle,
                 type_name(kind), beat[8:4], stored[21:10], beat[21:10]);
      end
      if (cut_armed && kind == cut_type && int'(beat[21:10]) > cut_after &&
          (cut_direction < 0 || cut_direction == int'(beat[8:4]))) begin
        cut_armed = 1'b0;
        capture_cut = cut_after;
        marked = 1'b1;
        $display("halo: cycle %0d: %s toward %0d is cut off after %0d of %0d data beats", cycle, type_name(kind),
                 beat[8:4], cut_after, beat[21:10]);
      end
      if (parity_copy_armed && kind == parity_copy_type) begin
        parity_copy_armed = 1'b0;
        capture_parity_copy = 1'b1;
        release_cycle = NEVER;
      end
      if (duplicate_armed && kind == duplicate_type) begin
        duplicate_armed = 1'b0;
        capture_duplicate = 1'b1;
      end
    end
    add_message(1'b0, release_cycle);
    capture_slot = message_first.size() - 1;
    message_marked[capture_slot] = marked;
    if (capture_held) begin
      message_hold[capture_slot] = capture_hold;
      message_pair[capture_slot] = leads(capture_hold) ? 1 : hold_behind[capture_hold] >= 0 ? 2 : 0;
    end
    store.push_back({last, stored});
    message_beats[capture_slot]++;
    capturing = 1'b1;
  endtask

  function automatic logic leads(input int index);
    for (int other = 0; other < HOLDS; other++) begin
      if (hold_behind[other] == index && hold_armed[other]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic release_leader(input int index, input longint release_cycle);
    for (int slot = 0; slot < message_first.size(); slot++) begin
      if (message_hold[slot] == index && message_pair[slot] == 1) begin
        message_release[slot] = release_cycle;
        hold_until[index] = release_cycle;
        return;
      end
    end
    report($sformatf("the message of hold %0d is gone before the one behind it was captured", index));
  endtask

  task automatic finish_message();
    logic [127:0] copy_header;

    message_complete[capture_slot] = 1'b1;
    if (capture_held && leads(capture_hold)) begin
      $display("halo: cycle %0d: %s toward %0d held until the message behind it is captured", cycle,
               type_name(capture_header[1:0]), capture_header[8:4]);
    end else if (capture_held) begin
      hold_until[capture_hold] = cycle + hold_cycles[capture_hold];
      message_release[capture_slot] = hold_until[capture_hold];
      if (hold_behind[capture_hold] >= 0) begin
        release_leader(hold_behind[capture_hold], hold_until[capture_hold]);
        hold_behind[capture_hold] = -1;
      end
      $display("halo: cycle %0d: %s toward %0d held until cycle %0d", cycle, type_name(capture_header[1:0]),
               capture_header[8:4], hold_until[capture_hold]);
    end else if (capture_parity_copy) begin
      copy_header = capture_header;
      copy_header[9] = ~copy_header[9];
      add_copy(capture_slot, copy_header, cycle);
      message_release[capture_slot] = cycle + 20;
      $display("halo: cycle %0d: %s toward %0d goes ahead with the parity flipped", cycle,
               type_name(capture_header[1:0]), capture_header[8:4]);
    end else if (reorder) begin
      message_release[capture_slot] = cycle + random_word() % (reorder_delay + 1);
    end
    if (capture_duplicate) begin
      add_copy(capture_slot, capture_header, cycle);
      $display("halo: cycle %0d: %s toward %0d follows again", cycle, type_name(capture_header[1:0]),
               capture_header[8:4]);
    end
  endtask

  task automatic capture(input logic [127:0] beat, input logic last);
    logic stored_last;
    int   copy;
    int   direction;

    if (!capturing) begin
      start_message(beat, last);
    end else if (capture_drop) begin
      report("a dropped READY has data beats");
    end else if (capture_swallow) begin
      capture_data_beats++;
      copy = copy_of(capture_header[1:0]);
      direction = int'(capture_header[8:4]);
      if (capture_data_beats > region_copy_beats[copy][direction] ||
          beat !== region_copy[copy][direction][capture_data_beats - 1]) begin
        report($sformatf("%s toward %0d differs at data beat %0d from the copy delivered in its place",
                         type_name(capture_header[1:0]), direction, capture_data_beats));
      end
    end else begin
      capture_data_beats++;
      copy = copy_of(capture_header[1:0]);
      direction = int'(capture_header[8:4]);
      if (record_copies && (capture_header[1:0] == PLANE || capture_header[1:0] == FINAL) &&
          capture_data_beats <= COPY_BEATS) begin
        region_copy[copy][direction][capture_data_beats - 1] = beat;
        region_copy_beats[copy][direction] = capture_data_beats;
      end
      if (!capture_discard) begin
        stored_last = last || capture_data_beats == capture_cut;
        store.push_back({stored_last, beat});
        message_beats[capture_slot]++;
        if (stored_last && !last) begin
          capture_discard = 1'b1;
          finish_message();
        end
      end
    end
    if (last) begin
      if (capture_data_beats != int'(capture_header[21:10])) begin
        report($sformatf("%s toward %0d: count %0d in the header, %0d data beats", type_name(capture_header[1:0]),
                         capture_header[8:4], capture_header[21:10], capture_data_beats));
      end
      if (capture_header[1:0] != READY) begin
        last_left[slot_of_evaluation()][kind_of(capture_header)] = cycle;
        left_kind[slot_of_evaluation()][kind_of(capture_header)]++;
      end
      if (capture_tail) begin
        capture_tail = 1'b0;
        tail_left = cycle;
        $display("halo: cycle %0d: the held last beat of %s toward %0d has moved", cycle,
                 type_name(capture_header[1:0]), capture_header[8:4]);
      end
      if (capture_swallow) swallowed++;
      else if (capture_drop) dropped++;
      else if (!capture_discard) finish_message();
      capturing = 1'b0;
    end
  endtask

  // DELIVERY
  function automatic logic eligible(input int slot);
    if (message_release[slot] > cycle) return 1'b0;
    return message_complete[slot] || (!reorder && message_beats[slot] > 0);
  endfunction

  task automatic select_message();
    int count;
    int choice;

    // A pair's follower goes right after its leader, ahead of messages that a backed-up
    // receiver still holds in the queue.
    if (since_leader == 0) begin
      for (int slot = 0; slot < message_first.size(); slot++) begin
        if (eligible(slot) && message_pair[slot] == 2) begin
          delivering = 1'b1;
          deliver_slot = slot;
          deliver_position = 0;
          return;
        end
      end
    end

    count = 0;
    for (int slot = 0; slot < message_first.size(); slot++) begin
      if (eligible(slot)) begin
        if (!reorder) begin
          delivering = 1'b1;
          deliver_slot = slot;
          deliver_position = 0;
          return;
        end
        count++;
      end
    end
    if (count == 0) return;
    choice = int'(random_word() % count);
    for (int slot = 0; slot < message_first.size(); slot++) begin
      if (eligible(slot)) begin
        if (choice == 0) begin
          delivering = 1'b1;
          deliver_slot = slot;
          deliver_position = 0;
          return;
        end
        choice--;
      end
    end
  endtask

  // A counter that is full loses the token, as the engine's does.
  task automatic header_delivered(input logic [127:0] beat, input logic injected, input logic legal);
    int direction;

    deliver_header = beat;
    idle_data = beat;
    direction = int'(beat[8:4]);
    if ((!injected || legal) && beat[1:0] == READY && direction != 13 && direction <= 26 && beat[3:2] != 2'd0) begin
      if (tokens[beat[3:2]][26 - direction] == 3) overflows++;
      else tokens[beat[3:2]][26 - direction]++;
    end
    if (log_delivery) begin
      $display("halo: cycle %0d: delivered %s%s toward %0d, count %0d%s", cycle, type_name(beat[1:0]),
               beat[1:0] == READY ? $sformatf("(%s)", type_name(beat[3:2])) :
               beat[1:0] == PLANE ? $sformatf(" axis %0d", beat[3:2]) : "",
               direction, beat[21:10], injected ? ", injected" : "");
    end
  endtask

  task automatic remove_message(input int slot);
    message_first.delete(slot);
    message_beats.delete(slot);
    message_complete.delete(slot);
    message_release.delete(slot);
    message_injected.delete(slot);
    message_legal.delete(slot);
    message_marked.delete(slot);
    message_hold.delete(slot);
    message_pair.delete(slot);
    if (capturing && capture_slot > slot) capture_slot--;
  endtask

  task automatic receive_side();
    logic [128:0] beat;

    if (rx_fire) begin
      beat = store[message_first[deliver_slot] + deliver_position];
      if (deliver_position == 0) begin
        header_delivered(beat[127:0], message_injected[deliver_slot], message_legal[deliver_slot]);
        if (message_pair[deliver_slot] == 2) begin
          behind_gap = since_leader;
        end else if (since_leader >= 0) begin
          since_leader++;
        end
      end
      deliver_position++;
      if (beat[128]) begin
        if (!message_injected[deliver_slot] || message_legal[deliver_slot]) begin
          last_delivered[slot_of_evaluation()][kind_of(deliver_header)] = cycle;
          delivered_kind[slot_of_evaluation()][kind_of(deliver_header)]++;
        end
        if (!message_injected[deliver_slot]) delivered++;
        else injected_delivered++;
        if (message_marked[deliver_slot]) marked_delivered++;
        if (message_pair[deliver_slot] == 1) since_leader = 0;
        remove_message(deliver_slot);
        delivering = 1'b0;
      end
    end

    if (!delivering) select_message();

    if (!(halo_rx_valid && !rx_fire)) begin
      if (stall && rx_gap == 0 && random_word() % 8 == 0) rx_gap = 1 + int'(random_word() % 6);
      if (delivering && deliver_position < message_beats[deliver_slot] && rx_gap == 0) begin
        beat = store[message_first[deliver_slot] + deliver_position];
        halo_rx_valid = 1'b1;
        halo_rx_data = beat[127:0];
        halo_rx_last = beat[128];
      end else begin
        // The last header delivered stays on the data lines, also through a
        // core reset, so that a receiver acting on them without valid fails.
        halo_rx_valid = 1'b0;
        halo_rx_data = idle_data;
        halo_rx_last = 1'b0;
        if (rx_gap > 0) rx_gap--;
      end
    end

    if ((^halo_rx_ready) === 1'bx) report("halo_rx_ready unknown");
    rx_fire = halo_rx_valid && halo_rx_ready === 1'b1;
    if (halo_rx_valid && !rx_fire) begin
      rx_stall_cycles++;
      rx_stall_total++;
      if (rx_stall_cycles == RX_STALL_LIMIT) report($sformatf("halo_rx_ready held low for %0d cycles", RX_STALL_LIMIT));
    end else begin
      rx_stall_cycles = 0;
    end
  endtask

  task automatic transmit_side();
    if (tx_seen_valid && !tx_fire) begin
      if (halo_tx_valid !== 1'b1) report("halo_tx_valid dropped without a transfer");
      else if (halo_tx_data !== tx_seen_data || halo_tx_last !== tx_seen_last) report("halo_tx beat changed while stalled");
    end
    if (tx_fire) capture(tx_seen_data, tx_seen_last);

    if (stall) begin
      if (tx_gap > 0) begin
        tx_gap--;
      end else if (random_word() % 8 == 0) begin
        tx_gap = 1 + int'(random_word() % (random_word() % 16 == 0 ? 60 : 4));
      end
      halo_tx_ready = tx_gap == 0;
    end else begin
      halo_tx_ready = 1'b1;
    end

    if (tail_armed && capturing && halo_tx_valid === 1'b1 && halo_tx_last === 1'b1 &&
        capture_header[1:0] == tail_type && capture_header[3:2] == tail_sub && capture_header[8:4] == tail_direction) begin
      tail_armed = 1'b0;
      capture_tail = 1'b1;
      tail_presented = cycle;
      tail_until = cycle + tail_cycles;
      $display("halo: cycle %0d: last beat of %s toward %0d held on the link until cycle %0d", cycle,
               type_name(tail_type), tail_direction, tail_until);
    end
    if (cycle < tail_until) halo_tx_ready = 1'b0;

    if ((^halo_tx_valid) === 1'bx) report("halo_tx_valid unknown");
    tx_seen_valid = halo_tx_valid === 1'b1;
    tx_seen_data = halo_tx_data;
    tx_seen_last = halo_tx_last;
    tx_fire = tx_seen_valid && halo_tx_ready;
    if (tx_fire && (^{halo_tx_data, halo_tx_last}) === 1'bx) report("halo_tx beat has unknown bits");
  endtask

  // NETWORK
  always @(negedge clk) begin
    if (reset) begin
      clear_state();
    end else begin
      if (evaluation != slot_evaluation) begin
        slot_evaluation = evaluation;
        clear_slot(slot_of_evaluation());
      end
      transmit_side();
      commit_injection();
      receive_side();
    end
  end

  // OBSERVATION
  function automatic logic tx_inside_message();
    return capturing && capture_data_beats >= 2 && int'(capture_header[21:10]) > capture_data_beats + 2;
  endfunction

  function automatic logic rx_inside_message();
    return delivering && deliver_position >= 2 && deliver_position + 2 < message_beats[deliver_slot];
  endfunction

  function automatic int messages_waiting();
    return message_first.size() + injection.size();
  endfunction

endmodule

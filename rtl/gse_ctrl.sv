// Phase sequencer, registers and particle input of the engine.
module gse_ctrl
  import gse_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_fabric,

  // PARTICLE PORT
  input  logic             part_valid,
  input  logic [63:0]      part_data,
  input  logic             part_last,
  output logic             part_ready,

  // RECORDS
  output logic             rec_valid,
  output logic [63:0]      rec_data,
  output logic             rec_last,
  input  logic             spread_rec_ready,
  input  logic             gather_rec_ready,

  // SEQUENCE
  output logic             west_conv,       // west lanes carry the conv's requests
  output logic             west_gather,     // west lanes carry the gather's requests
  output logic             pass_start,
  output logic [1:0]       pass_axis,
  output logic             gather_start,
  output logic             clear_start,
  output logic             eval_end,
  output logic             parity,
  output logic [8:0][15:0] coef,
  output logic             spread_clk_en,
  output logic             port_clk_en,
  output logic             conv_clk_en,
  output logic             gather_clk_en,

  // EVENTS
  input  logic             spread_done,
  input  logic             pass_done,
  input  logic             gather_reads_done,
  input  logic             gather_done,
  input  logic [7:0]       clear_done,
  input  logic             shell_done,
  input  logic [2:0]       planes_ready,
  input  logic             final_done,
  input  logic             spread_sat,
  input  logic             shell_sat,
  input  logic             conv_sat,
  input  logic             gather_sat,
  input  logic             proto_err,

  // TABLES
  input  logic             spread_vtab_re,
  input  logic [6:0]       spread_vtab_addr,
  input  logic             gather_vtab_re,
  input  logic [6:0]       gather_vtab_addr,
  input  logic             gather_dtab_re,
  input  logic [6:0]       gather_dtab_addr,
  output logic             vtab_ce,
  output logic             vtab_we,
  output logic [6:0]       vtab_addr,
  output logic [63:0]      vtab_wdata,
  input  logic [63:0]      vtab_rd,
  output logic             dtab_ce,
  output logic             dtab_we,
  output logic [6:0]       dtab_addr,
  output logic [63:0]      dtab_wdata,
  input  logic [63:0]      dtab_rd,

  // AHB HANDSHAKE
  input  logic             ahb_req,
  input  logic             ahb_req_write,
  input  logic [11:0]      ahb_req_addr,
  input  logic [31:0]      ahb_req_wdata,
  output logic             ahb_ack,
  output logic             ahb_ack_error,
  output logic [31:0]      ahb_ack_rdata
);

  localparam logic [31:0] DEVICE_ID = 32'h4753_4531;

  // PHASE STATE
  logic [3:0]        phase_q;
  logic [3:0]        phase_next;
  logic              phase_entered_q;   // first cycle of the current phase
  logic [7:0]        clear_seen_q;
  logic              reads_over_q;      // the gather has presented its last read
  logic              clearing_q;        // the clear of this evaluation has started
  logic              clear_go;
  logic              clear_complete;
  logic              eval_complete;
  logic              busy;
  logic              pass_start_q;
  logic              gather_start_q;
  logic              clear_start_q;
  logic              eval_end_q;
  logic              parity_q;
  logic              in_idle_q;         // phase_q == PH_IDLE, and so on
  logic              in_spread_q;
  logic              in_gather_q;
  logic              west_conv_q;
  logic              west_gather_q;

  // CLOCK ENABLES
  logic [3:0]        unit_active;       // gather, conv, port, spread
  logic [3:0]        active_d1_q;
  logic [3:0]        active_d2_q;
  logic [3:0]        unit_enable;

  // PARTICLE PORT STATE
  logic              part_ready_q;
  logic              accept;
  logic              closing;
  logic [1:0]        slot_valid_q;
  logic [1:0][64:0]  slot_record_q;     // {last, data}
  logic              rec_ready;
  logic              pop;
  logic [1:0]        held_after;
  logic              pass_closed_q;
  logic              window;

  // COUNTS
  logic [9:0]        pass_count_q;
  logic [9:0]        count_step;
  logic [9:0]        spread_count_q;
  logic              count_err;
  logic [31:0]       cycle_count_q;
  logic [31:0]       eval_count_q;
  logic [31:0]       eval_cycles_q;

  // REGISTERS
  logic              run_q;
  logic              run_next;
  logic [5:0]        flags_q;
  logic [5:0]        flag_clear;
  logic [8:0][15:0]  coef_q;
  logic [31:0]       staging_q;         // low word of a table entry

  // ACCESS STATE
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_DECIDE,
    ACCESS_TABLE,
    ACCESS_RETURN,
    ACCESS_ACK
  } access_state_t;

  access_state_t     access_q;
  logic              req_sync;
  logic              capture;
  logic              req_write_q;
  logic [11:0]       req_addr_q;
  logic [31:0]       req_wdata_q;
  logic              ack_q;
  logic              ack_error_q;
  logic [31:0]       ack_rdata_q;

  // ACCESS DECODE
  logic [7:0]        register_index;
  logic              register_space;
  logic              table_space;
  logic              is_coef;
  logic              is_known;
  logic              read_only;
  logic [5:0]        named_select_q;   // one-hot, ID to EVAL_CYCLES by register index
  logic [8:0]        coef_select_q;    // one-hot, coef[n]
  logic              invalid_q;        // refused whatever the phase
  logic              guarded_q;        // table access or COEF write
  logic              table_cycle_q;
  logic              deciding;
  logic              refuse;
  logic              table_hold;
  logic              perform;
  logic              register_write;
  logic              write_ctrl;
  logic              write_flags;
  logic [8:0]        write_coef;
  logic              write_staging;
  logic [31:0]       register_value;
  logic [63:0]       table_row;
  logic [31:0]       table_word;
  logic              value_strobe;
  logic              deriv_strobe;
  logic              gather_tables;

  // PHASE SEQUENCER
  assign busy = !in_idle_q;
  assign clear_complete = &(clear_seen_q | clear_done);

  // The clear may start once the gather has presented its last read, because its writes then
  // reach every port behind that read. The last forces are still on their way out, and a
  // stalled force port can hold GATHER past the end of the clear.
  assign clear_go = (phase_q == PH_GATHER || phase_q == PH_DRAIN) && (reads_over_q || gather_reads_done)
                    && final_done && !clearing_q;
  assign eval_complete = phase_q == PH_CLEAR && clear_complete;

  // The conv clock opens on entry to XWAIT, so the x pass waits out that first
  // cycle to start two cycles after the enable.
  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PH_IDLE:   if (accept) phase_next = PH_SPREAD;
      PH_SPREAD: if (spread_done) phase_next = PH_XWAIT;
      PH_XWAIT:  if (shell_done && planes_ready[0] && !phase_entered_q) phase_next = PH_XPASS;
      PH_XPASS:  if (pass_done) phase_next = PH_YWAIT;
      PH_YWAIT:  if (planes_ready[1]) phase_next = PH_YPASS;
      PH_YPASS:  if (pass_done) phase_next = PH_ZWAIT;
      PH_ZWAIT:  if (planes_ready[2]) phase_next = PH_ZPASS;
      PH_ZPASS:  if (pass_done) phase_next = PH_GATHER;
      PH_GATHER: if (gather_done) phase_next = (clearing_q || clear_go) ? PH_CLEAR : PH_DRAIN;
      PH_DRAIN:  if (clearing_q || clear_go) phase_next = PH_CLEAR;
      PH_CLEAR:  if (clear_complete) phase_next = PH_IDLE;
      PH_RCLEAR: if (clear_complete) phase_next = PH_IDLE;
      default:   ;
    endcase
  end

  // The reset value of phase_entered_q starts the clear that follows a core reset.
  // phase_q also drives the west lane mux in the top, and its buffering makes it
  // late here, so IDLE, SPREAD and GATHER are decoded from flags of their own.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= PH_RCLEAR;
      phase_entered_q <= 1'b1;
      clear_seen_q <= '0;
      reads_over_q <= 1'b0;
      clearing_q <= 1'b0;
      pass_start_q <= 1'b0;
      gather_start_q <= 1'b0;
      clear_start_q <= 1'b0;
      eval_end_q <= 1'b0;
      parity_q <= 1'b0;
      in_idle_q <= 1'b0;
      in_spread_q <= 1'b0;
      in_gather_q <= 1'b0;
      west_conv_q <= 1'b0;
      west_gather_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      in_idle_q <= phase_next == PH_IDLE;
      in_spread_q <= phase_next == PH_SPREAD;
      in_gather_q <= phase_next == PH_GATHER;
      west_conv_q <= phase_next >= PH_XWAIT && phase_next <= PH_ZPASS;
      west_gather_q <= phase_next == PH_GATHER || phase_next == PH_DRAIN;
      phase_entered_q <= phase_next != phase_q;
      clear_seen_q <= (clearing_q || phase_q == PH_RCLEAR) ? clear_seen_q | clear_done : '0;
      reads_over_q <= (reads_over_q || gather_reads_done) && !eval_complete;
      clearing_q <= (clearing_q || clear_go) && !eval_complete;
      pass_start_q <= (phase_q == PH_XWAIT || phase_q == PH_YWAIT || phase_q == PH_ZWAIT) && phase_next != phase_q;
      gather_start_q <= phase_q == PH_ZPASS && pass_done;
      clear_start_q <= clear_go || (phase_q == PH_RCLEAR && phase_entered_q);
      eval_end_q <= eval_complete;
      if (eval_complete) begin
        parity_q <= !parity_q;
      end
    end
  end

  // Codes 2 to 7 pair up by axis, so bits 2:1 less one give the axis.
  assign pass_axis = phase_q[2:1] - 2'd1;

  // CLOCK ENABLES
  assign unit_active[0] = (in_idle_q && run_next) || in_spread_q;
  assign unit_active[1] = busy || run_next;
  assign unit_active[2] = phase_q >= PH_XWAIT && phase_q <= PH_ZPASS;
  assign unit_active[3] = phase_q >= PH_ZPASS && phase_q <= PH_DRAIN;

  // Each enable stays up two cycles past its phases, so that a unit can finish
  // the cycles after its done pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_d1_q <= '0;
      active_d2_q <= '0;
    end else begin
      active_d1_q <= unit_active;
      active_d2_q <= active_d1_q;
    end
  end

  assign unit_enable = unit_active | active_d1_q | active_d2_q | {4{rst}};

  // PARTICLE PORT
  assign accept = part_valid && part_ready_q;
  assign closing = accept && part_last;
  assign rec_ready = in_gather_q ? gather_rec_ready : spread_rec_ready;
  assign pop = slot_valid_q[0] && rec_ready;

  // The window follows a CTRL write in the same cycle, so that part_ready is never
  // high in IDLE with RUN clear. It opens in the last CLEAR cycle, so that the first
  // IDLE cycle can take a record.
  assign window = (((in_idle_q && run_next) || in_spread_q || in_gather_q) && !pass_closed_q)
                  || (eval_complete && run_next);

  // part_ready is registered, so it is raised only if the buffer keeps room for one
  // more record after this cycle.
  assign held_after = 2'(slot_valid_q[0]) + 2'(slot_valid_q[1]) + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      part_ready_q <= 1'b0;
      pass_closed_q <= 1'b0;
    end else begin
      part_ready_q <= window && !closing && held_after <= 2'd1 && !table_hold;
      if (closing) begin
        pass_closed_q <= 1'b1;
      end else if (phase_next != phase_q && (phase_next == PH_GATHER || phase_next == PH_IDLE)) begin
        pass_closed_q <= 1'b0;
      end
    end
  end

  // RECORD BUFFER
  // An empty slot samples the port every cycle, so the port data needs no enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
    end else if (pop) begin
      slot_valid_q <= {slot_valid_q[1] && accept, slot_valid_q[1] || accept};
    end else if (slot_valid_q[0]) begin
      slot_valid_q[1] <= slot_valid_q[1] || accept;
    end else begin
      slot_valid_q[0] <= accept;
    end
    assert (rst || !(accept && slot_valid_q[1] && !pop));
  end

  always_ff @(posedge clk) begin
    if (pop || !slot_valid_q[0]) begin
      slot_record_q[0] <= slot_valid_q[1] ? slot_record_q[1] : {part_last, part_data};
    end
    if (pop || !slot_valid_q[1]) begin
      slot_record_q[1] <= {part_last, part_data};
    end
  end

  // PARTICLE COUNTS
  assign count_step = pass_count_q + 10'(!(&pass_count_q));
  assign count_err = accept && (count_step > 10'(MAX_PARTICLES) ||
                     (part_last && in_gather_q && count_step != spread_count_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_count_q <= '0;
      spread_count_q <= '0;
    end else if (accept) begin
      pass_count_q <= part_last ? '0 : count_step;
      if (part_last && !in_gather_q) begin
        spread_count_q <= count_step;
      end
    end
  end

  // EVALUATION COUNTERS
  // They are updated in the first IDLE cycle, from eval_end_q, so that the
  // increment does not wait for the last clear_done. The cycle counter has
  // already taken the final cycle by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count_q <= '0;
      eval_count_q <= '0;
      eval_cycles_q <= '0;
    end else begin
      if (in_idle_q && accept) begin
        cycle_count_q <= 32'd1;
      end else if (busy) begin
        cycle_count_q <= cycle_count_q + 32'd1;
      end
      if (eval_end_q) begin
        eval_count_q <= eval_count_q + 32'd1;
        eval_cycles_q <= cycle_count_q;
      end
    end
  end

  // REQUEST SYNCHRONIZER
  gse_sync u_req_sync (
    .clk(clk),
    .rst(rst_fabric),
    .d(ahb_req),
    .q(req_sync)
  );

  // ACCESS DECODE
  // The address is decoded into one-hot register selects in the cycle after
  // capture, so that the decision and the register writes start from
  // flip-flops.
  assign register_index = req_addr_q[9:2];
  assign register_space = req_addr_q[11:10] == 2'b00;
  assign table_space = req_addr_q[11] != req_addr_q[10];
  assign is_coef = register_space && register_index >= 8'h10 && register_index <= 8'h18;
  assign is_known = is_coef || (register_space && register_index <= 8'h05);
  assign read_only = register_space && (register_index == 8'h00 || register_index == 8'h02 ||
                                        register_index == 8'h04 || register_index == 8'h05);

  always_ff @(posedge clk) begin
    if (access_q == ACCESS_DECODE) begin
      for (int n = 0; n < 6; n++) begin
        named_select_q[n] <= register_space && register_index == 8'(n);
      end
      for (int n = 0; n < 9; n++) begin
        coef_select_q[n] <= register_space && register_index == 8'(16 + n);
      end
      invalid_q <= req_addr_q[1:0] != 2'b00 || !(table_space || is_known) || (req_write_q && read_only);
      guarded_q <= table_space || (is_coef && req_write_q);
      table_cycle_q <= table_space && (!req_write_q || req_addr_q[2]);
    end
  end

  // A guarded access in IDLE holds part_ready low and goes ahead in a cycle in which
  // no record can be accepted. A record accepted first moves the phase to SPREAD,
  // so the access is refused instead. The buffer is always empty in IDLE.
  assign deciding = access_q == ACCESS_DECIDE;
  assign refuse = rst || invalid_q || (guarded_q && busy);
  assign table_hold = deciding && guarded_q;
  assign perform = deciding && !refuse && (!guarded_q || !part_ready_q);

  assign register_write = perform && req_write_q;
  assign write_ctrl = register_write && named_select_q[1];
  assign write_flags = register_write && named_select_q[3];
  assign write_coef = register_write ? coef_select_q : '0;
  assign write_staging = register_write && table_space && !req_addr_q[2];

  always_comb begin
    register_value = '0;
    if (named_select_q[0]) register_value |= DEVICE_ID;
    if (named_select_q[1]) register_value |= {31'b0, run_q};
    if (named_select_q[2]) register_value |= {23'b0, parity_q, phase_q, 3'b0, busy};
    if (named_select_q[3]) register_value |= {26'b0, flags_q};
    if (named_select_q[4]) register_value |= eval_count_q;
    if (named_select_q[5]) register_value |= eval_cycles_q;
    for (int n = 0; n < 9; n++) begin
      if (coef_select_q[n]) register_value |= {16'b0, coef_q[n]};
    end
  end

  assign table_row = req_addr_q[11] ? dtab_rd : vtab_rd;
  assign table_word = req_addr_q[2] ? table_row[63:32] : table_row[31:0];

  // ACCESS HANDSHAKE
  // Reset by the fabric reset alone, so that it keeps refusing requests
  // while the core is in reset.
  assign capture = access_q == ACCESS_IDLE && req_sync;

  always_ff @(posedge clk) begin
    if (rst_fabric) begin
      access_q <= ACCESS_IDLE;
      ack_q <= 1'b0;
    end else begin
      case (access_q)
        ACCESS_IDLE: begin
          if (req_sync) begin
            access_q <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          access_q <= ACCESS_DECIDE;
        end
        ACCESS_DECIDE: begin
          if (refuse || (perform && !table_cycle_q)) begin
            access_q <= ACCESS_ACK;
            ack_q <= 1'b1;
          end else if (perform) begin
            access_q <= ACCESS_TABLE;
          end
        end
        ACCESS_TABLE: begin
          access_q <= ACCESS_RETURN;
        end
        ACCESS_RETURN: begin
          access_q <= ACCESS_ACK;
          ack_q <= 1'b1;
        end
        ACCESS_ACK: begin
          if (!req_sync) begin
            access_q <= ACCESS_IDLE;
            ack_q <= 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      req_write_q <= ahb_req_write;
      req_addr_q <= ahb_req_addr;
      req_wdata_q <= ahb_req_wdata;
    end
    if (deciding) begin
      ack_error_q <= refuse;
      ack_rdata_q <= refuse ? '0 : register_value;
    end
    if (access_q == ACCESS_RETURN) begin
      ack_rdata_q <= table_word;
    end
  end

  // REGISTER WRITES
  assign run_next = write_ctrl ? req_wdata_q[0] : run_q;
  assign flag_clear = write_flags ? req_wdata_q[5:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b0;
      flags_q <= '0;
      coef_q <= '0;
    end else begin
      run_q <= run_next;
      flags_q <= (flags_q & ~flag_clear) | {count_err, proto_err, gather_sat, conv_sat, shell_sat, spread_sat};
      for (int n = 0; n < 9; n++) begin
        if (write_coef[n]) begin
          coef_q[n] <= req_wdata_q[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_staging) begin
      staging_q <= req_wdata_q;
    end
  end

  // TABLE PINS
  assign value_strobe = access_q == ACCESS_TABLE && !req_addr_q[11];
  assign deriv_strobe = access_q == ACCESS_TABLE && req_addr_q[11];
  assign gather_tables = phase_q == PH_GATHER || phase_q == PH_DRAIN;

  assign vtab_ce = value_strobe || (gather_tables ? gather_vtab_re : spread_vtab_re);
  assign vtab_we = value_strobe && req_write_q;
  assign vtab_addr = value_strobe ? req_addr_q[9:3] : gather_tables ? gather_vtab_addr : spread_vtab_addr;
  assign vtab_wdata = {req_wdata_q, staging_q};

  assign dtab_ce = deriv_strobe || (gather_tables && gather_dtab_re);
  assign dtab_we = deriv_strobe && req_write_q;
  assign dtab_addr = deriv_strobe ? req_addr_q[9:3] : gather_dtab_addr;
  assign dtab_wdata = {req_wdata_q, staging_q};

  // OUTPUTS
  assign part_ready = part_ready_q;
  assign rec_valid = slot_valid_q[0];
  assign rec_data = slot_record_q[0][63:0];
  assign rec_last = slot_record_q[0][64];
  assign west_conv = west_conv_q;
  assign west_gather = west_gather_q;
  assign pass_start = pass_start_q;
  assign gather_start = gather_start_q;
  assign clear_start = clear_start_q;
  assign eval_end = eval_end_q;
  assign parity = parity_q;
  assign coef = coef_q;
  assign spread_clk_en = unit_enable[0];
  assign port_clk_en = unit_enable[1];
  assign conv_clk_en = unit_enable[2];
  assign gather_clk_en = unit_enable[3];
  assign ahb_ack = ack_q;
  assign ahb_ack_error = ack_error_q;
  assign ahb_ack_rdata = ack_rdata_q;

endmodule

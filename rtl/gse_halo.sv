// Halo exchange with the 26 neighbors: message order, tokens and east bank traffic.
module gse_halo #(
  parameter int TX_SLOTS = 10,
  parameter int RX_DEPTH = 6,
  parameter int RX_WINDOW = 2
) (
  input  logic                      clk,
  input  logic                      rst,

  output logic                      halo_tx_valid,
  input  logic                      halo_tx_ready,
  output logic [127:0]              halo_tx_data,
  output logic                      halo_tx_last,
  input  logic                      halo_rx_valid,
  output logic                      halo_rx_ready,
  input  logic [127:0]              halo_rx_data,
  input  logic                      halo_rx_last,

  input  logic                      spread_ending,
  input  logic                      pass_ending,
  input  logic [1:0]                pass_axis,
  input  logic                      eval_end,
  input  logic                      parity,

  output logic                      shell_done,
  output logic [2:0]                planes_ready,
  output logic [25:0]               final_arrived,
  output logic                      final_done,
  output logic                      proto_err,

  output gse_pkg::bank_req_t [1:0]  east_upd,
  output gse_pkg::bank_read_t [1:0] east_rd,
  input  logic [1:0][127:0]         east_rdata,
  input  logic [7:0]                west_busy
);

  import gse_pkg::*;

  // Regions are numbered by direction code, skipping 13. Faces are codes 4, 10, 12, 14, 16, 22.
  localparam logic [25:0] X_FACES = (26'd1 << 4) | (26'd1 << 21);
  localparam logic [25:0] Y_FACES = (26'd1 << 10) | (26'd1 << 15);
  localparam logic [25:0] Z_FACES = (26'd1 << 12) | (26'd1 << 13);
  localparam logic [25:0] FACES = X_FACES | Y_FACES | Z_FACES;

  localparam int SS = 0;
  localparam int PL = 1;
  localparam int FI = 2;

  // WEST BUSY
  // The registered vector describes cycle T+4, and two more stages give T+3 and T+2. A read
  // decided now is in A at T+3, an update at T+2 with its write at T+4.
  logic [7:0] busy_4;
  logic [7:0] busy_3;
  logic [7:0] busy_2;
  logic [7:0] recent_write;
  logic [7:0] own_write;
  logic [7:0] read_free;
  logic [7:0] rmw_free;
  logic [7:0] write_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_4 <= '0;
      busy_3 <= '0;
      busy_2 <= '0;
    end else begin
      busy_4 <= west_busy;
      busy_3 <= busy_4;
      busy_2 <= busy_3;
    end
  end

  assign read_free = ~busy_3 & ~recent_write;
  assign rmw_free = ~busy_2 & ~own_write & ~busy_4;
  assign write_free = ~busy_2 & ~busy_4;

  // EVALUATION EVENTS
  // The spread and the conv announce their end twelve and four cycles before their last write
  // is presented. A read of the halo is presented at least six cycles after the announcement
  // and a neighbor's update at least 24, so both still reach the port behind that write.
  // The end of an evaluation is registered here first, because it comes from the far side of
  // the macro and clears some 400 flops. Nothing of the next evaluation arrives that early.
  logic       spread_seen;
  logic [2:0] pass_seen;
  logic       eval_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      eval_clear <= 1'b0;
    end else begin
      eval_clear <= eval_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || eval_clear) begin
      spread_seen <= 1'b0;
      pass_seen <= '0;
    end else begin
      if (spread_ending) begin
        spread_seen <= 1'b1;
      end
      if (pass_ending) begin
        pass_seen[pass_axis] <= 1'b1;
      end
    end
  end

  // MESSAGE STATE
  logic [2:0][25:0]      ready_sent;
  logic [2:0][25:0]      started;
  logic [2:0][25:0]      received;
  logic [2:0][25:0][1:0] tokens;
  logic [4:0]            shell_issued;
  logic [1:0]            planes_sent [3];
  logic [1:0]            planes_issued [3];
  logic [4:0]            finals_sent;
  logic [25:0]           arrived;                // FINAL regions written

  // SEND ORDER
  // READY(PLANE) takes a slot behind the last SHELL_SUM beat, so a neighbor's plane can only
  // arrive after every shell row has been read.
  logic [2:0][25:0] ready_wanted;
  logic [2:0][25:0] data_wanted;
  logic [25:0]      plane_open;

  assign plane_open = (X_FACES & {26{shell_done}}) | (Y_FACES & {26{pass_seen[0]}})
                      | (Z_FACES & {26{pass_seen[1]}});

  always_comb begin
    for (int r = 0; r < 26; r++) begin
      ready_wanted[SS][r] = spread_seen && !ready_sent[SS][r];
      ready_wanted[PL][r] = FACES[r] && (&started[SS]) && !ready_sent[PL][r];
      ready_wanted[FI][r] = pass_seen[2] && !ready_sent[FI][r];
      data_wanted[SS][r] = spread_seen && (tokens[SS][r] != 2'd0) && !started[SS][r];
      data_wanted[PL][r] = plane_open[r] && (tokens[PL][r] != 2'd0) && !started[PL][r];
      data_wanted[FI][r] = pass_seen[2] && (tokens[FI][r] != 2'd0) && !started[FI][r];
    end
  end

  // READY first, then SHELL_SUM data by rank, then other data messages by direction code. The choice is
  // registered, and a choice taken this cycle is masked so that it is not chosen again.
  logic       cmd_valid;
  logic       cmd_ready;
  logic       cmd_take;
  logic       cmd_data;
  logic [1:0] cmd_kind;
  logic [4:0] cmd_region;
  logic [1:0] cmd_type;
  logic [1:0] cmd_sub;
  logic [4:0] cmd_dir;

  assign cmd_take = cmd_valid && cmd_ready;

  function automatic logic [25:0] lowest_one(input logic [25:0] bits);
    return bits & (~bits + 26'd1);
  endfunction

  // One bit of a type-by-region set, where kind 0..2 stands for SHELL_SUM, PLANE, FINAL.
  function automatic logic [2:0][25:0] one_of(input logic [1:0] kind, input logic [4:0] region);
    logic [77:0] bits;
    for (int b = 0; b < 78; b++) begin
      bits[b] = (kind == 2'(b / 26)) && (region == 5'(b % 26));
    end
    return bits;
  endfunction

  // Two choices are formed from flops, one of them without the registered command, and
  // the take picks between them at the end.
  logic [2:0][25:0] held;
  logic             keep_valid;
  logic             keep_data;
  logic [4:0]       keep_region;
  logic [1:0]       keep_kind;
  logic             other_valid;
  logic             other_data;
  logic [4:0]       other_region;
  logic [1:0]       other_kind;

  // SHELL_SUM data goes by rank in this table, so that the receiver's adds into the few banks
  // of the y = 17 regions overlap with reads and adds in other banks. Rank i is bits
  // 5i + 4 to 5i, so rank 0 is the rightmost entry. The table is a flat vector because
  // the four-state check's simulator takes no array parameters.
  localparam logic [129:0] SHELL_ORDER = {5'd0, 5'd21, 5'd14, 5'd10, 5'd25, 5'd24, 5'd13, 5'd23, 5'd1, 5'd15, 5'd8, 5'd9, 5'd4,
                                          5'd5, 5'd20, 5'd12, 5'd16, 5'd17, 5'd19, 5'd6, 5'd18, 5'd7, 5'd2, 5'd22, 5'd3, 5'd11};

  function automatic logic [8:0] choose(input logic [2:0][25:0] ready_set, input logic [2:0][25:0] data_set);
    logic             data;
    logic [2:0][25:0] wanted;
    logic [25:0]      regions;
    logic [25:0]      hot;
    logic [4:0]       region;
    logic [1:0]       kind;
    logic [25:0]      shell_ranked;
    logic [25:0]      shell_hot;
    logic [4:0]       shell_region;
    data = !(|ready_set);
    wanted = data ? data_set : ready_set;
    regions = wanted[0] | wanted[1] | wanted[2];
    hot = lowest_one(regions);
    region = '0;
    for (int r = 0; r < 26; r++) begin
      if (hot[r]) begin
        region = region | 5'(r);
      end
    end
    if (|(wanted[0] & hot)) begin
      kind = 2'd0;
    end else if (|(wanted[1] & hot)) begin
      kind = 2'd1;
    end else begin
      kind = 2'd2;
    end

    for (int i = 0; i < 26; i++) begin
      shell_ranked[i] = data_set[0][SHELL_ORDER[5 * i +: 5]];
    end
    shell_hot = lowest_one(shell_ranked);
    shell_region = '0;
    for (int i = 0; i < 26; i++) begin
      if (shell_hot[i]) begin
        shell_region = shell_region | SHELL_ORDER[5 * i +: 5];
      end
    end
    if (data && |shell_ranked) begin
      region = shell_region;
      kind = 2'd0;
    end
    return {|regions, data, region, kind};
  endfunction

  always_comb begin
    held = cmd_valid ? one_of(cmd_kind, cmd_region) : '0;
    {keep_valid, keep_data, keep_region, keep_kind} = choose(ready_wanted, data_wanted);
    {other_valid, other_data, other_region, other_kind} = choose(ready_wanted & (cmd_data ? '0 : ~held),
                                                                data_wanted & (cmd_data ? ~held : '0));
  end

  always_ff @(posedge clk) begin
    if (rst || eval_clear) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= cmd_take ? other_valid : keep_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data <= cmd_take ? other_data : keep_data;
    cmd_kind <= cmd_take ? other_kind : keep_kind;
    cmd_region <= cmd_take ? other_region : keep_region;
  end

  assign cmd_dir = (cmd_region < 5'd13) ? cmd_region : cmd_region + 5'd1;
  assign cmd_type = cmd_data ? cmd_kind + 2'd1 : MSG_READY;

  always_comb begin
    if (!cmd_data) begin
      cmd_sub = cmd_kind + 2'd1;
    end else if (cmd_kind != 2'(PL)) begin
      cmd_sub = 2'd0;
    end else if (X_FACES[cmd_region]) begin
      cmd_sub = 2'd0;
    end else if (Y_FACES[cmd_region]) begin
      cmd_sub = 2'd1;
    end else begin
      cmd_sub = 2'd2;
    end
  end

  // TRANSMIT
  logic [7:0] read_banks;
  logic       sent;
  logic [1:0] sent_type;
  logic [1:0] sent_axis;

  gse_halo_tx #(.SLOTS(TX_SLOTS)) u_tx (
    .clk(clk),
    .rst(rst),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_type(cmd_type),
    .cmd_sub(cmd_sub),
    .cmd_dir(cmd_dir),
    .cmd_parity(parity),
    .read_free(read_free),
    .read_banks(read_banks),
    .east_rd(east_rd),
    .east_rdata(east_rdata),
    .halo_tx_valid(halo_tx_valid),
    .halo_tx_ready(halo_tx_ready),
    .halo_tx_data(halo_tx_data),
    .halo_tx_last(halo_tx_last),
    .sent(sent),
    .sent_type(sent_type),
    .sent_axis(sent_axis)
  );

  // RECEIVE
  logic [2:0][25:0] expected;
  logic             accepted;
  logic [1:0]       accepted_type;
  logic [4:0]       accepted_region;
  logic             token;
  logic [1:0]       token_type;
  logic [4:0]       token_region;
  logic             header_error;
  logic             issued;
  logic [1:0]       issued_type;
  logic [4:0]       issued_region;
  logic             written;
  logic [1:0]       written_type;
  logic [4:0]       written_region;

  assign expected = ready_sent & ~received;

  gse_halo_rx #(.DEPTH(RX_DEPTH), .WINDOW(RX_WINDOW)) u_rx (
    .clk(clk),
    .rst(rst),
    .halo_rx_valid(halo_rx_valid),
    .halo_rx_ready(halo_rx_ready),
    .halo_rx_data(halo_rx_data),
    .halo_rx_last(halo_rx_last),
    .parity(parity),
    .expected(expected),
    .accepted(accepted),
    .accepted_type(accepted_type),
    .accepted_region(accepted_region),
    .token(token),
    .token_type(token_type),
    .token_region(token_region),
    .header_error(header_error),
    .rmw_free(rmw_free),
    .write_free(write_free),
    .read_banks(read_banks),
    .east_upd(east_upd),
    .recent_write(recent_write),
    .own_write(own_write),
    .issued(issued),
    .issued_type(issued_type),
    .issued_region(issued_region),
    .written(written),
    .written_type(written_type),
    .written_region(written_region)
  );

  // TOKENS
  // Counters survive the end of an evaluation, because a neighbor may grant the next one early.
  logic [2:0][25:0] take_hot;
  logic [2:0][25:0] token_hot;
  logic [2:0][25:0] accept_hot;
  logic [2:0][25:0] tokens_full;
  logic             token_overflow;

  assign take_hot = cmd_take ? one_of(cmd_kind, cmd_region) : '0;
  assign token_hot = token ? one_of(token_type - 2'd1, token_region) : '0;
  assign accept_hot = accepted ? one_of(accepted_type - 2'd1, accepted_region) : '0;
  assign token_overflow = |(token_hot & tokens_full)
                          && !(cmd_take && cmd_data && (cmd_kind == token_type - 2'd1) && (cmd_region == token_region));

  for (genvar k = 0; k < 3; k++) begin : g_kind
    for (genvar r = 0; r < 26; r++) begin : g_region
      assign tokens_full[k][r] = tokens[k][r] == 2'd3;

      always_ff @(posedge clk) begin
        if (rst) begin
          tokens[k][r] <= '0;
        end else if (token_hot[k][r] && !tokens_full[k][r] && !(cmd_data && take_hot[k][r])) begin
          tokens[k][r] <= tokens[k][r] + 2'd1;
        end else if (cmd_data && take_hot[k][r] && !token_hot[k][r]) begin
          tokens[k][r] <= tokens[k][r] - 2'd1;
        end
      end
    end
  end

  function automatic logic [1:0] axis_of(input logic [4:0] region);
    if (X_FACES[region]) return 2'd0;
    if (Y_FACES[region]) return 2'd1;
    return 2'd2;
  endfunction

  // PER-EVALUATION STATE
  // PLANE flags exist for the six faces only.
  localparam logic [77:0] EXISTS = {{26{1'b1}}, FACES, {26{1'b1}}};

  always_ff @(posedge clk) begin
    if (rst || eval_clear) begin
      ready_sent <= '0;
      started <= '0;
      received <= '0;
      shell_issued <= '0;
      finals_sent <= '0;
      arrived <= '0;
    end else begin
      ready_sent <= (ready_sent | (cmd_data ? '0 : take_hot)) & EXISTS;
      started <= (started | (cmd_data ? take_hot : '0)) & EXISTS;
      received <= (received | accept_hot) & EXISTS;
      if (sent && sent_type == MSG_FINAL) begin
        finals_sent <= finals_sent + 5'd1;
      end
      if (issued && issued_type == MSG_SHELL_SUM) begin
        shell_issued <= shell_issued + 5'd1;
      end
      if (written && written_type == MSG_FINAL) begin
        arrived[written_region] <= 1'b1;
      end
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_axis
    always_ff @(posedge clk) begin
      if (rst || eval_clear) begin
        planes_sent[a] <= '0;
        planes_issued[a] <= '0;
      end else begin
        if (sent && sent_type == MSG_PLANE && sent_axis == 2'(a)) begin
          planes_sent[a] <= planes_sent[a] + 2'd1;
        end
        if (issued && issued_type == MSG_PLANE && axis_of(issued_region) == 2'(a)) begin
          planes_issued[a] <= planes_issued[a] + 2'd1;
        end
      end
    end

    assign planes_ready[a] = (planes_sent[a] == 2'd2) && (planes_issued[a] == 2'd2) && !eval_clear;
  end

  // LEVELS
  // The state clears one cycle after eval_end, so the levels are masked in that cycle.
  // SHELL_SUM and PLANE regions count once their last update has entered the ports. A later
  // access to those rows reaches the same bank pipeline behind it and gets the new row.
  assign shell_done = (shell_issued == 5'd26) && !eval_clear;
  assign final_arrived = arrived & {26{!eval_clear}};
  assign final_done = (finals_sent == 5'd26) && (&arrived) && !eval_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      proto_err <= 1'b0;
    end else begin
      proto_err <= header_error || token_overflow;
    end
  end

  // CHECKS
  // final_done starts the clear, so no row update may be presented while it is high or in the
  // cycle before (own_write), and no transmit read may be open.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!final_done || !(east_upd[0].valid || east_upd[1].valid || (|own_write)
                               || east_rd[0].valid || east_rd[1].valid));
    end
  end

endmodule

module gse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] FLAGS_ADDR = 12'h00C;
  localparam logic [11:0] EVAL_COUNT_ADDR = 12'h010;
  localparam logic [11:0] EVAL_CYCLES_ADDR = 12'h014;
  localparam logic [11:0] COEF_ADDR = 12'h040;
  localparam logic [11:0] VALUE_TABLE_ADDR = 12'h400;
  localparam logic [11:0] DERIV_TABLE_ADDR = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4753_4531;

  // FLAGS
  localparam logic [5:0] SATURATION = 6'h0F;
  localparam logic [5:0] PROTO_ERR = 6'h10;
  localparam logic [5:0] COUNT_ERR = 6'h20;

  // HALO TYPES
  localparam logic [1:0] READY = 2'd0;
  localparam logic [1:0] SHELL_SUM = 2'd1;
  localparam logic [1:0] PLANE = 2'd2;
  localparam logic [1:0] FINAL = 2'd3;

  localparam int IDLE_LIMIT = 30000;
  localparam int AHB_WAIT_LIMIT = 2000;
  localparam int PASS_CYCLES = 4096;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam real HCLK_HALF_NS = 1.0;
  localparam real HCLK_OFFSET_NS = 0.37;

  // SETTINGS
  function automatic real period_from_plusargs();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 1.0;
    return value;
  endfunction

  function automatic logic [31:0] seed_from_plusargs();
    int value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return value;
  endfunction

  real         period_ns = period_from_plusargs();
  logic [31:0] seed = seed_from_plusargs();

  // CLOCKS
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  longint cycle = 0;

  initial forever #(period_ns / 2.0) clk = ~clk;

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         model_reset = 1'b1;    // source, sink and network follow rst_n
  logic         part_valid;
  logic         part_ready;
  logic [63:0]  part_data;
  logic         part_last;
  logic         force_valid;
  logic         force_ready;
  logic [95:0]  force_data;
  logic         force_last;
  logic         halo_tx_valid;
  logic         halo_tx_ready;
  logic [127:0] halo_tx_data;
  logic         halo_tx_last;
  logic         halo_rx_valid;
  logic         halo_rx_ready;
  logic [127:0] halo_rx_data;
  logic         halo_rx_last;
  logic [287:0] bcast_in;
  logic [287:0] bcast_out;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  // BENCH CONTROLS
  logic stall_source = 1'b0;
  logic stall_sink = 1'b0;
  logic stall_network = 1'b0;
  logic reorder = 1'b0;
  logic straight_link = 1'b0;      // halo_tx wired to halo_rx, the network only watching

  gse dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .part_valid    (part_valid),
    .part_ready    (part_ready),
    .part_data     (part_data),
    .part_last     (part_last),
    .force_valid   (force_valid),
    .force_ready   (force_ready),
    .force_data    (force_data),
    .force_last    (force_last),
    .halo_tx_valid (halo_tx_valid),
    .halo_tx_ready (halo_tx_ready),
    .halo_tx_data  (halo_tx_data),
    .halo_tx_last  (halo_tx_last),
    .halo_rx_valid (halo_rx_valid),
    .halo_rx_ready (halo_rx_ready),
    .halo_rx_data  (halo_rx_data),
    .halo_rx_last  (halo_rx_last),
    .bcast_in      (bcast_in),
    .bcast_out     (bcast_out),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  gse_tb_particle_source u_source (
    .clk        (clk),
    .reset      (model_reset),
    .cycle      (cycle),
    .seed       (seed ^ 32'h5a17_0001),
    .stall      (stall_source),
    .part_valid (part_valid),
    .part_ready (part_ready),
    .part_data  (part_data),
    .part_last  (part_last)
  );

  gse_tb_force_checker u_sink (
    .clk         (clk),
    .reset       (model_reset),
    .cycle       (cycle),
    .seed        (seed ^ 32'h3c0f_0002),
    .stall       (stall_sink),
    .force_valid (force_valid),
    .force_ready (force_ready),
    .force_data  (force_data),
    .force_last  (force_last)
  );

  // STRAIGHT LINK
  // On the straight link the network sees only the beats that moved and takes each at once, so
  // its checks and counts still hold.
  logic         network_tx_ready;
  logic         network_rx_valid;
  logic [127:0] network_rx_data;
  logic         network_rx_last;

  assign halo_tx_ready = straight_link ? halo_rx_ready : network_tx_ready;
  assign halo_rx_valid = straight_link ? halo_tx_valid : network_rx_valid;
  assign halo_rx_data = straight_link ? halo_tx_data : network_rx_data;
  assign halo_rx_last = straight_link ? halo_tx_last : network_rx_last;

  gse_tb_halo_network u_network (
    .clk           (clk),
    .reset         (model_reset),
    .cycle         (cycle),
    .seed          (seed ^ 32'h0ff1_0003),
    .evaluation    (u_source.spread_passes),
    .reorder       (reorder),
    .stall         (stall_network),
    .halo_tx_ready (network_tx_ready),
    .halo_tx_valid (halo_tx_valid && (!straight_link || halo_rx_ready)),
    .halo_tx_data  (halo_tx_data),
    .halo_tx_last  (halo_tx_last),
    .halo_rx_valid (network_rx_valid),
    .halo_rx_ready (straight_link || halo_rx_ready),
    .halo_rx_data  (network_rx_data),
    .halo_rx_last  (network_rx_last)
  );

  gse_tb_ahb_master u_master (
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  gse_tb_broadcast u_broadcast (
    .clk       (clk),
    .seed      (seed ^ 32'h6b2d_0004),
    .bcast_in  (bcast_in),
    .bcast_out (bcast_out)
  );

  // RESULTS
  int     errors = 0;
  string  first_error = "";
  logic   finished = 1'b0;
  longint cycle_limit = 400000;

  function automatic void report(input string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 30) $display("ERROR: cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    int total;

    // A second caller, and the caller that ends the run, are parked so that
    // nothing is printed after the verdict.
    if (finished) wait (!finished);
    finished = 1'b1;
    #(0.25);
    total = errors + u_source.errors + u_sink.errors + u_network.errors + u_master.errors + u_broadcast.errors;
    $display("gse_tb: %0d clk cycles, %0d forces, %0d halo messages delivered", cycle, u_sink.received,
             u_network.delivered);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, source %0d, forces %0d, halo %0d, ahb %0d, broadcast %0d)", total,
               errors, u_source.errors, u_sink.errors, u_network.errors, u_master.errors, u_broadcast.errors);
      if (errors > 0) $display("BENCH FAIL: %s", first_error);
      if (u_source.errors > 0) $display("BENCH FAIL: %s", u_source.first_error);
      if (u_sink.errors > 0) $display("BENCH FAIL: %s", u_sink.first_error);
      if (u_network.errors > 0) $display("BENCH FAIL: %s", u_network.first_error);
      if (u_master.errors > 0) $display("BENCH FAIL: %s", u_master.first_error);
      if (u_broadcast.errors > 0) $display("BENCH FAIL: %s", u_broadcast.first_error);
    end
    $finish;
    wait (!finished);
  endtask

  // WATCHDOG
  // A stream that is owed data and moves nothing for IDLE_LIMIT cycles, an AHB
  // data phase of AHB_WAIT_LIMIT hclk cycles, or a run longer than its cycle
  // limit, ends the run.
  int idle_cycles = 0;

  always @(posedge clk) begin
    if ((part_valid && part_ready) || (force_valid && force_ready) || (halo_tx_valid && halo_tx_ready) ||
        (halo_rx_valid && halo_rx_ready) || (u_source.pending() == 0 && u_sink.pending_count == 0)) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (!finished && idle_cycles == IDLE_LIMIT) begin
      report($sformatf("watchdog: no stream has moved for %0d cycles, %0d records and %0d forces owed", IDLE_LIMIT,
                       u_source.pending(), u_sink.pending_count));
      finish_run();
    end
    if (!finished && u_master.wait_cycles >= AHB_WAIT_LIMIT) begin
      report($sformatf("watchdog: an AHB data phase has lasted %0d hclk cycles", AHB_WAIT_LIMIT));
      finish_run();
    end
    if (!finished && cycle == cycle_limit) begin
      report($sformatf("watchdog: run limit of %0d cycles reached", cycle_limit));
      finish_run();
    end
  end

  // RESET MONITOR
  int   reset_edges = 0;      // rising clk edges since rst_n fell
  int   release_edges = 0;    // rising clk edges since rst_n rose
  logic powered_up = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
    end else begin
      reset_edges <= 0;
      release_edges <= release_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (!rst_n && reset_edges >= 3 && {part_ready, force_valid, halo_tx_valid, halo_rx_ready} !== 4'b0000) begin
      report($sformatf("%0d cycles into the core reset: part_ready %b force_valid %b halo_tx_valid %b halo_rx_ready %b",
                       reset_edges, part_ready, force_valid, halo_tx_valid, halo_rx_ready));
    end
    if (rst_n && release_edges < 256 && part_ready !== 1'b0) begin
      report($sformatf("part_ready high %0d cycles after the core reset, before the clear", release_edges));
    end
    if (powered_up && rst_n && (^{part_ready, force_valid, halo_tx_valid, halo_rx_ready}) === 1'bx) begin
      report("control output unknown after reset");
    end
    if (powered_up && ahb_hresetn && (^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
      report("hreadyout or hresp unknown after reset");
    end
  end

  // CLEAR MONITOR
  // part_ready next rises when the clear is over, and the clear may start only
  // once every FINAL of the evaluation has left.
  logic ready_before_rise = 1'b0;
  int   rise_slot;

  always @(negedge clk) begin
    if (!model_reset && part_ready === 1'b1 && !ready_before_rise && u_source.gather_passes > 0 &&
        u_source.gather_passes == u_source.spread_passes && !u_source.in_gather) begin
      rise_slot = (u_source.spread_passes - 1) % 16;
      if (u_network.left_kind[rise_slot][5] != 26) begin
        report($sformatf("part_ready rose after the gather with %0d of the 26 FINAL messages sent",
                         u_network.left_kind[rise_slot][5]));
      end else if (cycle < u_network.last_left[rise_slot][5] + 256) begin
        report($sformatf("part_ready rose %0d cycles after the last FINAL left, before the clear could end",
                         cycle - u_network.last_left[rise_slot][5]));
      end
    end
    ready_before_rise = part_ready === 1'b1;
  end

  // EVALUATIONS
  int   evaluations_queued = 0;     // since the core reset

  // CASE DATA
  logic [63:0] value_table [128];
  logic [63:0] deriv_table [128];
  logic [15:0] coef [9];
  logic [63:0] particles [1024];
  logic [95:0] forces [1024];
  logic [31:0] meta [2];
  int          record_count;
  logic [5:0]  expected_flags;
  string       case_name;

  // loaded into the engine
  logic [63:0] loaded_value [128];
  logic [63:0] loaded_deriv [128];
  logic [15:0] loaded_coef [9];
  logic        tables_loaded = 1'b0;
  logic        coef_loaded = 1'b0;
  logic        run_set = 1'b0;

  task automatic load_case(input string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    meta[0] = 32'hffff_ffff;
    meta[1] = 32'hffff_ffff;
    $readmemh({folder, "value_table.hex"}, value_table);
    $readmemh({folder, "deriv_table.hex"}, deriv_table);
    $readmemh({folder, "coef.hex"}, coef);
    $readmemh({folder, "particles.hex"}, particles);
    $readmemh({folder, "forces.hex"}, forces);
    $readmemh({folder, "meta.hex"}, meta);
    record_count = int'(meta[0]);
    expected_flags = meta[1][5:0];
    if (meta[0] == 32'hffff_ffff || meta[1] == 32'hffff_ffff || record_count < 1 || record_count > 1024 ||
        meta[1][31:6] != 0 || (^{meta[0], meta[1]}) === 1'bx) begin
      report($sformatf("case %s is missing or its meta.hex is not readable", name));
      finish_run();
    end
    if ((^{particles[record_count - 1], forces[record_count - 1], value_table[127], deriv_table[127], coef[8]}) ===
        1'bx) begin
      report($sformatf("case %s has fewer lines than its record count", name));
      finish_run();
    end
    $display("gse_tb: case %s, %0d records, expected flags %h", name, record_count, expected_flags);
  endtask

  function automatic logic same_setup();
    if (!tables_loaded || !coef_loaded) return 1'b0;
    for (int entry = 0; entry < 128; entry++) begin
      if (loaded_value[entry] != value_table[entry] || loaded_deriv[entry] != deriv_table[entry]) return 1'b0;
    end
    for (int index = 0; index < 9; index++) begin
      if (loaded_coef[index] != coef[index]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // AHB ACCESS
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    logic aborted;

    u_master.transfer(write, address, size, wdata, rdata, error, aborted, 1'b0);
    if (aborted) report($sformatf("access to %h abandoned by a fabric reset", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;

    ahb_access(1'b1, address, 3'd2, data, rdata, error);
    if (error) report($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic ahb_write_error(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] rdata;
    logic error;

    ahb_access(1'b1, address, size, data, rdata, error);
    if (!error) report($sformatf("write of %h to %h, size %0d, got OKAY, expected ERROR", data, address, size));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    ahb_access(1'b0, address, 3'd2, '0, data, error);
    if (error) report($sformatf("read of %h got ERROR", address));
  endtask

  task automatic ahb_read_error(input logic [11:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    logic error;

    ahb_access(1'b0, address, size, '0, rdata, error);
    if (!error) report($sformatf("read of %h, size %0d, got OKAY with %h, expected ERROR", address, size, rdata));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;

    ahb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      report($sformatf("read of %h returned %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // PROGRAMMING
  task automatic program_tables();
    for (int entry = 0; entry < 128; entry++) begin
      ahb_write(VALUE_TABLE_ADDR + 12'(8 * entry), value_table[entry][31:0]);
      ahb_write(VALUE_TABLE_ADDR + 12'(8 * entry + 4), value_table[entry][63:32]);
      loaded_value[entry] = value_table[entry];
    end
    for (int entry = 0; entry < 128; entry++) begin
      ahb_write(DERIV_TABLE_ADDR + 12'(8 * entry), deriv_table[entry][31:0]);
      ahb_write(DERIV_TABLE_ADDR + 12'(8 * entry + 4), deriv_table[entry][63:32]);
      loaded_deriv[entry] = deriv_table[entry];
    end
    tables_loaded = 1'b1;
  endtask

  task automatic program_coefficients();
    for (int index = 0; index < 9; index++) begin
      ahb_write(COEF_ADDR + 12'(4 * index), {16'd0, coef[index]});
      loaded_coef[index] = coef[index];
    end
    coef_loaded = 1'b1;
  endtask

  task automatic set_run();
    ahb_write(CTRL_ADDR, 32'd1);
    run_set = 1'b1;
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    int polls;

    polls = 0;
    do begin
      ahb_read(STATUS_ADDR, value);
      polls++;
    end while (value[0] && polls < 4000);
    if (value[0]) report("STATUS.BUSY did not clear");
  endtask

  // CORE RESET
  // The bench's source, sink and network are reset with the engine, as the
  // chip resets all of them together. The reset falls between clock edges
  // and is held over one edge more than asked, so that it is low for the
  // full time.
  task automatic core_reset(input int low_cycles);
    #(0.3);
    rst_n = 1'b0;
    model_reset = 1'b1;
    evaluations_queued = 0;
    run_set = 1'b0;
    coef_loaded = 1'b0;
    repeat (low_cycles + 1) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    model_reset = 1'b0;
    $display("gse_tb: core reset for %0d cycles ends at cycle %0d", low_cycles, cycle);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    model_reset = 1'b1;
    repeat (20) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    model_reset = 1'b0;
    u_master.release_reset();
    repeat (4) @(posedge clk);
    powered_up = 1'b1;
  endtask

  // EVALUATIONS
  int   ready_before [4];
  int   data_before [4];
  int   ready_toward_before [4][27];
  int   data_toward_before [4][27];
  logic stop_polling = 1'b0;

  task automatic queue_evaluation(input int gather_count, input logic check);
    for (int index = 0; index < record_count; index++) begin
      u_source.push(particles[index], index == record_count - 1, 1'b0);
    end
    for (int index = 0; index < gather_count; index++) begin
      u_source.push(particles[index], index == gather_count - 1, 1'b1);
      u_sink.expect_force(forces[index], index == gather_count - 1, check);
    end
    evaluations_queued++;
  endtask

  task automatic wait_streams();
    while (u_sink.pending_count != 0 || u_source.pending() != 0) @(negedge clk);
  endtask

  task automatic wait_evaluation();
    logic [31:0] value;
    int polls;

    wait_streams();
    polls = 0;
    do begin
      ahb_read(EVAL_COUNT_ADDR, value);
      polls++;
    end while (value < evaluations_queued && polls < 4000);
    if (value != evaluations_queued) begin
      report($sformatf("EVAL_COUNT is %0d after %0d evaluations", value, evaluations_queued));
    end
    $display("gse_tb: evaluation %0d (%s) complete at cycle %0d", evaluations_queued, case_name, cycle);
  endtask

  task automatic check_flags(input logic [5:0] expected, input logic [5:0] mask);
    logic [31:0] value;

    ahb_read(FLAGS_ADDR, value);
    if ((value[5:0] & mask) !== (expected & mask)) begin
      report($sformatf("FLAGS %h after %s, expected %h under mask %h", value[5:0], case_name, expected, mask));
    end
    ahb_write(FLAGS_ADDR, 32'h3f);
    ahb_expect(FLAGS_ADDR, 32'h0, 32'h3f);
  endtask

  task automatic snapshot_messages();
    for (int kind = 0; kind < 4; kind++) begin
      ready_before[kind] = u_network.sent_ready[kind];
      data_before[kind] = u_network.sent_data[kind];
    end
    for (int index = 0; index < 4 * 27; index++) begin
      ready_toward_before[index / 27][index % 27] = u_network.ready_toward[index / 27][index % 27];
      data_toward_before[index / 27][index % 27] = u_network.data_toward[index / 27][index % 27];
    end
  endtask

  function automatic logic is_face(input int direction);
    return direction == 4 || direction == 10 || direction == 12 || direction == 14 || direction == 16 ||
           direction == 22;
  endfunction

  // Every evaluation sends READY and data of each type to 26, 6 and 26
  // neighbors, exactly once toward each of them.
  task automatic check_messages(input int evaluations);
    int expected [4];
    int kind;
    int direction;
    int each;
    int ready_count;
    int data_count;

    expected[0] = 0;
    expected[1] = 26 * evaluations;
    expected[2] = 6 * evaluations;
    expected[3] = 26 * evaluations;
    for (int kind = 1; kind < 4; kind++) begin
      if (u_network.sent_ready[kind] - ready_before[kind] != expected[kind] ||
          u_network.sent_data[kind] - data_before[kind] != expected[kind]) begin
        report($sformatf("%s: %0d READY and %0d data messages of type %0d sent, expected %0d each", case_name,
                         u_network.sent_ready[kind] - ready_before[kind], u_network.sent_data[kind] - data_before[kind],
                         kind, expected[kind]));
      end
    end
    if (u_network.sent_ready[0] != ready_before[0]) report("READY sent that grants type 0");
    for (int index = 27; index < 4 * 27; index++) begin
      kind = index / 27;
      direction = index % 27;
      each = direction == 13 || (kind == PLANE && !is_face(direction)) ? 0 : evaluations;
      ready_count = u_network.ready_toward[kind][direction] - ready_toward_before[kind][direction];
      data_count = u_network.data_toward[kind][direction] - data_toward_before[kind][direction];
      if (ready_count != each || data_count != each) begin
        report($sformatf("%s: %0d READY and %0d data messages of type %0d sent toward %0d, expected %0d each",
                         case_name, ready_count, data_count, kind, direction, each));
      end
    end
  endtask

  task automatic check_status_idle();
    logic [31:0] value;

    ahb_read(STATUS_ADDR, value);
    if (value[0] || value[8] != evaluations_queued[0]) begin
      report($sformatf("STATUS %h after %0d evaluations, expected BUSY 0 and parity %0d", value, evaluations_queued,
                       evaluations_queued[0]));
    end
  endtask

  task automatic evaluate_case(input string name);
    load_case(name);
    if (!same_setup()) begin
      program_tables();
      program_coefficients();
    end
    if (!run_set) set_run();
    snapshot_messages();
    queue_evaluation(record_count, 1'b1);
    wait_evaluation();
    check_flags(expected_flags, 6'h3f);
    check_messages(1);
    check_status_idle();
  endtask

  task automatic check_drained();
    if (u_source.pending() != 0 || u_sink.pending_count != 0 || u_network.messages_waiting() != 0) begin
      report($sformatf("at the end %0d records, %0d forces and %0d halo messages are left", u_source.pending(),
                       u_sink.pending_count, u_network.messages_waiting()));
    end
  endtask

  // STATUS POLLING
  longint phase_cycles [16];

  task automatic poll_status();
    logic [31:0] value;
    logic [3:0]  code;
    longint      since;

    for (int index = 0; index < 16; index++) phase_cycles[index] = 0;
    ahb_read(STATUS_ADDR, value);
    code = value[7:4];
    since = cycle;
    while (!stop_polling) begin
      ahb_read(STATUS_ADDR, value);
      phase_cycles[code] += cycle - since;
      code = value[7:4];
      since = cycle;
    end
  endtask

  // WORKLOAD
  localparam int WORKLOAD_SETS = 17;
  localparam int EVAL_CYCLES_TARGET = 48000;
  localparam int EVAL_CYCLES_MARGIN = 100;

  longint workload_spread;
  longint workload_exchange;
  longint workload_passes;
  longint workload_gather;
  longint workload_restart;

  // The port monitors keep 16 evaluations, so each one is read before its slot is reused.
  task automatic add_phases(input int evaluation);
    int slot;

    slot = evaluation % 16;
    workload_spread += u_source.spread_end[slot] - u_source.spread_first[slot];
    workload_exchange += u_network.last_delivered[slot][1] - u_source.spread_end[slot];
    workload_passes += u_source.gather_first[slot] - u_network.last_delivered[slot][1];
    workload_gather += u_sink.last_force[slot] - u_source.gather_first[slot];
    if (evaluation < WORKLOAD_SETS - 1) begin
      workload_restart += u_source.spread_first[(evaluation + 1) % 16] - u_sink.last_force[slot];
    end
    $display("evaluation %0d: spread from %0d, shell sums %0d..%0d, x planes %0d..%0d, y planes %0d..%0d, z planes %0d..%0d, final %0d..%0d, gather from %0d, last force %0d",
             evaluation, u_source.spread_first[slot], u_network.first_sent[slot][1], u_network.last_delivered[slot][1],
             u_network.first_sent[slot][2], u_network.last_delivered[slot][2], u_network.first_sent[slot][3],
             u_network.last_delivered[slot][3], u_network.first_sent[slot][4], u_network.last_delivered[slot][4],
             u_network.first_sent[slot][5], u_network.last_delivered[slot][5], u_source.gather_first[slot],
             u_sink.last_force[slot]);
  endtask

  task automatic run_workload();
    logic [5:0]  all_flags;
    logic [31:0] value;
    string       first_name;
    longint      starts [WORKLOAD_SETS];
    longint      interval;
    longint      shortest;
    longint      longest;
    longint      average;

    cycle_limit = 1000000;
    straight_link = 1'b1;
    power_up();
    wait_idle();
    all_flags = 6'h00;
    snapshot_messages();
    for (int index = 0; index < WORKLOAD_SETS; index++) begin
      load_case($sformatf("workload_%0d", index));
      if (index == 0) begin
        first_name = case_name;
        program_tables();
        program_coefficients();
        set_run();
      end else if (!same_setup()) begin
        report($sformatf("%s has other tables or coefficients than %s, so it cannot run back to back", case_name,
                         first_name));
      end
      if (record_count != 512) report($sformatf("%s has %0d records, not 512", case_name, record_count));
      all_flags |= expected_flags;
      queue_evaluation(record_count, 1'b1);
    end

    workload_spread = 0;
    workload_exchange = 0;
    workload_passes = 0;
    workload_gather = 0;
    workload_restart = 0;
    stop_polling = 1'b0;
    fork
      poll_status();
      begin
        for (int index = 0; index < WORKLOAD_SETS; index++) begin
          wait (u_source.spread_passes > index);
          starts[index] = u_source.spread_first[index % 16];
          if (index > 0) add_phases(index - 1);
        end
        wait_streams();
        add_phases(WORKLOAD_SETS - 1);
        stop_polling = 1'b1;
      end
    join
    wait_evaluation();
    check_flags(all_flags, 6'h3f);
    check_messages(WORKLOAD_SETS);
    ahb_read(EVAL_CYCLES_ADDR, value);
    $display("EVAL_CYCLES of the last evaluation: %0d", value);

    $display("phase spread, first to last record: %0d cycles", workload_spread / WORKLOAD_SETS);
    $display("phase spread end to last shell sum delivered: %0d cycles", workload_exchange / WORKLOAD_SETS);
    $display("phase planes and passes, to the first gather record: %0d cycles", workload_passes / WORKLOAD_SETS);
    $display("phase gather, first record to last force: %0d cycles", workload_gather / WORKLOAD_SETS);
    $display("phase clear and restart, last force to next spread: %0d cycles",
             workload_restart / (WORKLOAD_SETS - 1));
    for (int code = 0; code < 16; code++) begin
      if (phase_cycles[code] != 0) begin
        $display("STATUS phase code %0d: %0d cycles per evaluation", code, phase_cycles[code] / WORKLOAD_SETS);
      end
    end

    if (u_source.spread_passes != WORKLOAD_SETS) begin
      report("eval_cycles cannot be measured");
    end else begin
      shortest = starts[1] - starts[0];
      longest = shortest;
      for (int index = 1; index < WORKLOAD_SETS; index++) begin
        interval = starts[index] - starts[index - 1];
        if (interval < shortest) shortest = interval;
        if (interval > longest) longest = interval;
      end
      interval = starts[WORKLOAD_SETS - 1] - starts[0];
      $display("eval_cycles over %0d intervals: shortest %0d, longest %0d", WORKLOAD_SETS - 1, shortest, longest);
      average = (interval + (WORKLOAD_SETS - 1) / 2) / (WORKLOAD_SETS - 1);
      $display("FIGURE eval_cycles %0d", average);

      // One interval spreads by about 110 cycles over uniform sets, so the mean of 16
      // by about 28. The mean is held 100 cycles under the target, so that the design's
      // average over all such sets, and not only over these, stays within it.
      if (average > EVAL_CYCLES_TARGET - EVAL_CYCLES_MARGIN) begin
        report($sformatf("the %0d intervals average %0d cycles, within %0d of the target of %0d", WORKLOAD_SETS - 1,
                         average, EVAL_CYCLES_MARGIN, EVAL_CYCLES_TARGET));
      end
    end
  endtask

  // STALLS
  task automatic run_stalls();
    cycle_limit = 300000;
    stall_source = 1'b1;
    stall_sink = 1'b1;
    stall_network = 1'b1;
    reorder = 1'b1;
    u_network.log_delivery = 1'b1;
    power_up();
    wait_idle();
    evaluate_case("small_0");
    evaluate_case("small_1");
  endtask

  // HOLDREADY
  // The READY(PLANE) sent toward a face grants the plane sent toward the
  // opposite face, and the pass of that axis may not start before that plane
  // has gone out.
  task automatic check_hold(input int index, input int slot, input int passes, input string what);
    longint earliest;

    if (u_network.hold_armed[index]) begin
      report($sformatf("no %s was seen", what));
      return;
    end
    earliest = u_network.hold_until[index] + passes * PASS_CYCLES;
    if (u_source.gather_first[slot] < earliest) begin
      report($sformatf("gather started at cycle %0d, before the %s released at %0d could allow it (%0d)",
                       u_source.gather_first[slot], what, u_network.hold_until[index], earliest));
    end
  endtask

  // The record at the centre reads no shell point, so its gather ends a few
  // cycles after the z pass, while the FINAL toward +x is held far past it.
  // The engine must wait in phase 9 until that FINAL has been written, and
  // the evaluation after it must be exact.
  task automatic late_final();
    logic [31:0] value;
    longint      last_force;

    load_case("centre");
    snapshot_messages();
    u_network.hold(0, FINAL, 2'd0, 22, 3000, 1'b0);
    queue_evaluation(record_count, 1'b1);
    while (u_network.hold_armed[0] || cycle + 100 < u_network.hold_until[0]) @(negedge clk);
    last_force = u_sink.last_force[(u_sink.passes - 1) % 16];
    if (u_sink.pending_count != 0 || last_force + 2000 > u_network.hold_until[0]) begin
      report($sformatf("the centre case's last force at %0d is not well before the held FINAL at %0d", last_force,
                       u_network.hold_until[0]));
    end
    ahb_read(STATUS_ADDR, value);
    if (value[7:4] != 4'd9 || !value[0]) begin
      report($sformatf("STATUS %h before the held FINAL arrived, expected BUSY and phase 9", value));
    end
    wait_evaluation();
    if (cycle < u_network.hold_until[0] + 129 + 256) begin
      report("the evaluation completed before the held FINAL could be written and the grid cleared");
    end
    $display("gse_tb: centre case, last force at cycle %0d, held FINAL released at cycle %0d", last_force,
             u_network.hold_until[0]);
    check_flags(expected_flags, 6'h3f);
    check_messages(1);
    check_status_idle();
  endtask

  task automatic check_tail(input string what);
    if (u_network.tail_armed) begin
      report($sformatf("the last beat of the %s was never held", what));
    end else if (u_network.tail_left == NEVER) begin
      report($sformatf("the held last beat of the %s had not moved when the evaluation completed", what));
    end else begin
      $display("gse_tb: last beat of the %s held from cycle %0d, moved at cycle %0d", what, u_network.tail_presented,
               u_network.tail_left);
    end
  endtask

  // The READY(FINAL) toward 17 is held until the other 25 FINAL messages have
  // gone, and the FINAL that it grants is delivered from the copy, so the
  // FINAL toward 9 is the last one sent while every region has arrived. Its
  // last beat then waits on the link past the end of the gather, and the
  // engine must stay in phase 9 until the beat has moved.
  task automatic final_tail();
    logic [31:0] value;
    longint      deadline;

    load_case("small_0");
    snapshot_messages();
    u_network.hold(0, READY, FINAL, 17, 2000, 1'b1);
    u_network.hold_tail(FINAL, 2'd0, 9, 3000);
    queue_evaluation(record_count, 1'b1);
    deadline = cycle + 40000;
    while (u_network.tail_armed && cycle < deadline) @(negedge clk);
    if (u_network.tail_armed) begin
      report("the last beat of the FINAL toward 9 was never held");
    end else begin
      if (u_network.sent_data[FINAL] - data_before[FINAL] != 26) begin
        report($sformatf("the FINAL toward 9 was held with %0d of 26 FINAL messages sent",
                         u_network.sent_data[FINAL] - data_before[FINAL]));
      end
      while (cycle + 100 < u_network.tail_until) @(negedge clk);
      if (u_sink.pending_count != 0) report("the gather had not ended 100 cycles before the held beat was released");
      ahb_read(STATUS_ADDR, value);
      if (value[7:4] != 4'd9 || !value[0]) begin
        report($sformatf("STATUS %h with the last beat of the last FINAL held, expected BUSY and phase 9", value));
      end
      ahb_expect(EVAL_COUNT_ADDR, evaluations_queued - 1, 32'hffff_ffff);
    end
    wait_evaluation();
    check_tail("FINAL toward 9");
    check_flags(expected_flags, 6'h3f);
    check_messages(1);
    check_status_idle();
    if (u_network.swallowed != 4) begin
      report($sformatf("%0d of 4 messages replaced by a copy were sent", u_network.swallowed));
    end
  endtask

  task automatic run_holdready();
    cycle_limit = 300000;
    power_up();
    wait_idle();

    // x face, planes and final shell recorded
    u_network.record_copies = 1'b1;
    u_network.hold(0, READY, PLANE, 22, 4000, 1'b0);
    evaluate_case("small_0");
    u_network.record_copies = 1'b0;
    check_hold(0, 0, 3, "READY(PLANE) toward +x");

    // In the next two evaluations the engine receives a plane from the copy
    // before it may send its own, so it has both planes of the axis but has
    // sent only one. Its own plane must still carry the data of the copy.
    // The last beat of that plane then waits on the link, and the next axis
    // may not start its pass before it has moved.
    u_network.hold(0, READY, PLANE, 16, 6000, 1'b1);
    u_network.hold(1, PLANE, 2'd2, 14, 2000, 1'b0);
    u_network.hold_tail(PLANE, 2'd1, 10, 2000);
    evaluate_case("small_0");
    check_hold(0, 1, 2, "READY(PLANE) toward +y");
    check_hold(1, 1, 1, "PLANE toward +z");
    check_tail("y PLANE toward 10");

    u_network.hold(0, READY, PLANE, 12, 5000, 1'b1);
    u_network.hold(1, READY, PLANE, 4, 3000, 1'b1);
    u_network.hold_tail(PLANE, 2'd0, 22, 2500);
    evaluate_case("small_0");
    check_hold(0, 2, 1, "READY(PLANE) toward -z");
    check_hold(1, 2, 3, "READY(PLANE) toward -x");
    check_tail("x PLANE toward 22");
    if (u_network.swallowed != 3) report($sformatf("%0d of 3 planes replaced by a copy were sent", u_network.swallowed));

    // final shell
    u_network.hold(0, READY, FINAL, 26, 3000, 1'b0);
    evaluate_case("small_1");
    if (u_network.hold_armed[0]) report("no READY(FINAL) toward 26 was seen");
    else if (cycle < u_network.hold_until[0] + 256) report("the evaluation completed before the held FINAL could go out");

    late_final();
    evaluate_case("small_0");
    final_tail();
  endtask

  // EMPTY
  task automatic run_empty();
    cycle_limit = 300000;
    power_up();
    wait_idle();
    evaluate_case("small_0");
    evaluate_case("empty");
    if (record_count != 1 || particles[0][63:48] != 16'd0 || forces[0] != 96'd0) begin
      report("the empty case is not one record of zero charge with a zero force");
    end
    evaluate_case("small_1");
  endtask

  // SATURATION
  // A pass holds at most 512 records and each limit needs 257 full-scale charges, so the limits
  // take two evaluations.
  task automatic run_saturation();
    cycle_limit = 300000;
    reorder = 1'b1;
    u_network.log_delivery = 1'b1;
    power_up();
    wait_idle();
    evaluate_case("saturation");
    if (expected_flags != SATURATION) $display("gse_tb: note: the saturation case sets flags %h", expected_flags);
    evaluate_case("saturation_negative");
    if (expected_flags != SATURATION) $display("gse_tb: note: the saturation_negative case sets flags %h", expected_flags);
  endtask

  // HALO ERRORS
  function automatic logic [127:0] header(input logic [1:0] kind, input logic [1:0] sub, input int direction,
                                          input logic parity, input int count);
    return {106'd0, 12'(count), parity, 5'(direction), sub, kind};
  endfunction

  // Each malformed message is checked alone: PROTO_ERR must be set once it has
  // been delivered, and is then cleared for the next one.
  int injections = 0;

  task automatic check_protocol_error(input string what);
    logic [31:0] value;

    repeat (40) @(negedge clk);
    ahb_read(FLAGS_ADDR, value);
    if (!value[4]) report($sformatf("no PROTO_ERR after %s", what));
    ahb_write(FLAGS_ADDR, {26'd0, PROTO_ERR});
    ahb_expect(FLAGS_ADDR, 32'h0, {26'd0, PROTO_ERR});
  endtask

  // A legal READY from the neighbor in the given direction, which gives the
  // engine a token to send there.
  task automatic grant(input logic [1:0] kind, input int toward);
    u_network.inject(header(READY, kind, 26 - toward, ~u_source.spread_passes[0], 0), 0, 1'b1);
    injections++;
  endtask

  task automatic junk(input logic [1:0] kind, input logic [1:0] sub, input int direction, input int count,
                      input int data_beats, input string what);
    u_network.inject(header(kind, sub, direction, ~u_source.spread_passes[0], count), data_beats);
    injections++;
    while (u_network.injected_delivered < injections) @(negedge clk);
    check_protocol_error(what);
  endtask

  // The SHELL_SUM toward 25 announces 16 data beats, and the network ends it
  // with last on the tenth. It is held until the engine's READY(PLANE) toward
  // -x is captured, and that READY follows it at once. The receiver must take
  // the READY as a header, or the x pass never starts. Forces not defined.
  task automatic short_shell_sum();
    int marked;

    snapshot_messages();
    marked = u_network.marked_delivered;
    u_network.cut_armed = 1'b1;
    u_network.cut_type = SHELL_SUM;
    u_network.cut_after = 10;
    u_network.cut_direction = 25;
    u_network.hold(0, SHELL_SUM, 2'd0, 25, 0, 1'b0);
    u_network.hold(1, READY, PLANE, 4, 20, 1'b0);
    u_network.hold_pair(0, 1);
    queue_evaluation(record_count, 1'b0);
    while (u_network.marked_delivered == marked) @(negedge clk);
    check_protocol_error("a SHELL_SUM of 16 data beats with last on the tenth");
    wait_evaluation();
    if (u_network.behind_gap != 0) begin
      report($sformatf("%0d messages came between the short SHELL_SUM and the READY(PLANE) behind it",
                       u_network.behind_gap));
    end else begin
      $display("gse_tb: the READY(PLANE) toward 4 was the next message after the short SHELL_SUM");
    end
    u_network.cut_direction = -1;
    check_flags(6'h00, PROTO_ERR | COUNT_ERR);
    check_messages(1);
  endtask

  // Every READY(SHELL_SUM) arrives early, during the engine's own spread, as
  // from neighbors that have finished theirs, and the engine's own are dropped
  // so that each direction still holds one token. The link must take them at
  // once, and the results must be exact.
  task automatic early_shell_grants();
    int stalls;

    load_case("small_0");
    if (!same_setup()) begin
      program_tables();
      program_coefficients();
    end
    snapshot_messages();
    u_network.drop_ready(SHELL_SUM);
    queue_evaluation(record_count, 1'b1);
    while (!u_source.in_spread) @(negedge clk);
    stalls = u_network.rx_stall_total;
    for (int toward = 0; toward < 27; toward++) begin
      if (toward != 13) grant(SHELL_SUM, toward);
    end
    while (u_network.injected_delivered < injections) @(negedge clk);
    if (!u_source.in_spread) report("the early READY(SHELL_SUM) messages were not all taken during the spread");
    $display("gse_tb: 26 early READY(SHELL_SUM) taken by cycle %0d, %0d of %0d spread records accepted", cycle,
             u_source.pass_records, record_count);
    if (u_network.rx_stall_total != stalls) begin
      report($sformatf("halo_rx_ready was low for %0d cycles against the early READY(SHELL_SUM) messages",
                       u_network.rx_stall_total - stalls));
    end
    wait_evaluation();
    if (u_network.dropped != 26) begin
      report($sformatf("%0d of the engine's 26 READY(SHELL_SUM) were dropped", u_network.dropped));
    end
    check_flags(expected_flags, 6'h3f);
    check_messages(1);
  endtask

  // Every token counter is filled to 3 in IDLE, PLANE ones toward edges and corners too, which
  // must not set PROTO_ERR. Then each takes a fourth READY alone, which must. The kept tokens
  // carry three evaluations whose own READY messages are all dropped, and a fourth evaluation
  // runs as usual.
  task automatic token_counters();
    int overflows;
    int dropped;
    logic [31:0] value;

    for (int kind = 1; kind < 4; kind++) begin
      for (int toward = 0; toward < 27; toward++) begin
        if (toward != 13) repeat (3 - u_network.tokens[kind][toward]) grant(2'(kind), toward);
      end
    end
    while (u_network.injected_delivered < injections) @(negedge clk);
    repeat (40) @(negedge clk);
    ahb_read(FLAGS_ADDR, value);
    if (value[4]) report("PROTO_ERR with every token counter at 3");
    ahb_write(FLAGS_ADDR, 32'h3f);

    overflows = u_network.overflows;
    for (int kind = 1; kind < 4; kind++) begin
      for (int toward = 0; toward < 27; toward++) begin
        if (toward == 13) continue;
        grant(2'(kind), toward);
        while (u_network.injected_delivered < injections) @(negedge clk);
        check_protocol_error($sformatf("a fourth READY of type %0d from %0d", kind, toward));
      end
    end
    if (u_network.overflows - overflows != 78) begin
      report($sformatf("%0d of 78 fourth READY messages overflowed a token counter", u_network.overflows - overflows));
    end

    load_case("single");
    if (!same_setup()) begin
      program_tables();
      program_coefficients();
    end
    for (int evaluation = 0; evaluation < 4; evaluation++) begin
      snapshot_messages();
      dropped = u_network.dropped;
      if (evaluation < 3) begin
        for (int kind = 1; kind < 4; kind++) u_network.drop_ready(2'(kind));
      end
      queue_evaluation(record_count, 1'b1);
      wait_evaluation();
      if (evaluation < 3 && u_network.dropped - dropped != 58) begin
        report($sformatf("%0d of the engine's 58 READY messages were dropped", u_network.dropped - dropped));
      end
      check_flags(expected_flags, 6'h3f);
      check_messages(1);
    end
    $display("gse_tb: token counters of every type and direction overflowed, then used over three evaluations");
  endtask

  task automatic run_halo_errors();
    cycle_limit = 400000;
    power_up();
    wait_idle();

    // malformed messages among real ones, results exact
    load_case("small_0");
    program_tables();
    program_coefficients();
    set_run();
    snapshot_messages();
    u_network.parity_copy_armed = 1'b1;
    u_network.parity_copy_type = SHELL_SUM;
    u_network.duplicate_armed = 1'b1;
    u_network.duplicate_type = FINAL;
    queue_evaluation(record_count, 1'b1);
    while (u_source.spread_passes == 0) @(negedge clk);
    ahb_expect(FLAGS_ADDR, 32'h0, 32'h3f);
    junk(FINAL, 2'd0, 5, u_network.region_beats(FINAL, 5), u_network.region_beats(FINAL, 5),
         "a FINAL before READY(FINAL) was sent");
    junk(READY, 2'd0, 4, 0, 0, "a READY with sub 0");
    junk(READY, 2'd1, 13, 0, 0, "a READY toward direction 13");
    junk(READY, 2'd1, 27, 0, 0, "a READY toward direction 27");
    junk(SHELL_SUM, 2'd0, 31, 3, 3, "a SHELL_SUM toward direction 31");
    junk(SHELL_SUM, 2'd0, 30, 10, 3, "a junk message cut off early");
    while (u_network.parity_copy_armed) @(negedge clk);
    injections++;
    while (u_network.injected_delivered < injections) @(negedge clk);
    check_protocol_error("a SHELL_SUM with the wrong parity");
    junk(PLANE, 2'd0, 16, u_network.region_beats(PLANE, 22), 4, "an x PLANE from a y face");
    junk(PLANE, 2'd3, 22, u_network.region_beats(PLANE, 22), 2, "a PLANE of axis 3");
    junk(READY, 2'd2, 10, 2, 2, "a READY with a nonzero count");
    while (u_network.captured < 60) @(negedge clk);
    junk(SHELL_SUM, 2'd0, 1, u_network.region_beats(SHELL_SUM, 1), u_network.region_beats(SHELL_SUM, 1),
         "a SHELL_SUM already received");
    while (u_network.duplicate_armed) @(negedge clk);
    injections++;
    while (u_network.injected_delivered < injections) @(negedge clk);
    check_protocol_error("a FINAL already received");
    wait_evaluation();
    check_flags(expected_flags, 6'h3f);
    check_messages(1);

    // one real message miscounted and one cut off, forces not defined
    snapshot_messages();
    u_network.count_armed = 1'b1;
    u_network.count_type = SHELL_SUM;
    u_network.cut_armed = 1'b1;
    u_network.cut_type = FINAL;
    u_network.cut_after = 2;
    queue_evaluation(record_count, 1'b0);
    while (u_network.marked_delivered < 1) @(negedge clk);
    check_protocol_error("a SHELL_SUM with a wrong count");
    while (u_network.marked_delivered < 2) @(negedge clk);
    check_protocol_error("a FINAL cut off early");
    wait_evaluation();
    check_flags(6'h00, PROTO_ERR | COUNT_ERR);
    check_messages(1);

    short_shell_sum();
    early_shell_grants();

    // Early grants. Each of these directions then holds one token more than
    // the engine uses, and it must still send exactly once, in its phase.
    load_case("small_1");
    if (!same_setup()) begin
      program_tables();
      program_coefficients();
    end
    snapshot_messages();
    queue_evaluation(record_count, 1'b1);
    while (!u_source.in_spread) @(negedge clk);
    grant(SHELL_SUM, 20);
    grant(PLANE, 10);
    grant(PLANE, 14);
    grant(PLANE, 22);
    grant(FINAL, 5);
    while (u_network.injected_delivered < injections) @(negedge clk);
    wait_evaluation();
    check_flags(expected_flags, 6'h3f);
    check_messages(1);

    // Token overflow, placed last because the counter keeps stale tokens.
    // The engine's own READY(FINAL) that grants toward 19 is held past the
    // end of the evaluation, so the FINAL toward 19 can only use the tokens
    // kept from the four injected ones.
    snapshot_messages();
    u_network.hold(0, READY, FINAL, 7, 12000, 1'b0);
    queue_evaluation(record_count, 1'b1);
    while (!u_source.in_spread) @(negedge clk);
    for (int index = 0; index < 4; index++) grant(FINAL, 19);
    while (u_network.injected_delivered < injections) @(negedge clk);
    check_protocol_error("four READY(FINAL) from one direction");
    if (u_network.overflows != 1) begin
      report($sformatf("%0d READY messages overflowed a token counter, not 1", u_network.overflows));
    end
    wait_evaluation();
    if (u_network.hold_armed[0]) report("no READY(FINAL) toward 7 was seen");
    else if (cycle >= u_network.hold_until[0]) report("the FINAL toward 19 waited for the held READY(FINAL)");
    check_flags(expected_flags, 6'h3f);
    check_messages(1);
    while (u_network.messages_waiting() != 0) @(negedge clk);
    repeat (40) @(negedge clk);
    check_flags(6'h00, PROTO_ERR);

    token_counters();
  endtask

  // CORE RESET
  task automatic check_after_core_reset();
    ahb_expect(CTRL_ADDR, 32'h0, 32'h1);
    ahb_expect(FLAGS_ADDR, 32'h0, 32'h3f);
    ahb_expect(EVAL_COUNT_ADDR, 32'h0, 32'hffff_ffff);
    ahb_expect(STATUS_ADDR, 32'h0, 32'h101);
    for (int index = 0; index < 9; index++) ahb_expect(COEF_ADDR + 12'(4 * index), 32'h0, 32'hffff);
  endtask

  task automatic check_table_entry(input int entry);
    ahb_expect(VALUE_TABLE_ADDR + 12'(8 * entry), loaded_value[entry][31:0], 32'hffff_ffff);
    ahb_expect(VALUE_TABLE_ADDR + 12'(8 * entry + 4), loaded_value[entry][63:32], 32'hffff_ffff);
    ahb_expect(DERIV_TABLE_ADDR + 12'(8 * entry), loaded_deriv[entry][31:0], 32'hffff_ffff);
    ahb_expect(DERIV_TABLE_ADDR + 12'(8 * entry + 4), loaded_deriv[entry][63:32], 32'hffff_ffff);
  endtask

  // An access whose address phase starts 4 hclk cycles or more inside the
  // reset must get ERROR. Near either edge of the reset both outcomes are
  // allowed, but an ERROR must not have been performed.
  real fall_time;
  real rise_time;
  int  reset_accesses = 0;
  int  reset_errors = 0;

  task automatic access_in_reset(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic error);
    logic [31:0] rdata;
    real start;

    ahb_access(write, address, 3'd2, data, rdata, error);
    start = u_master.address_time;
    reset_accesses++;
    if (error) reset_errors++;
    if (start >= fall_time + 8.0 && (rst_n == 1'b0 || start <= rise_time - 8.0) && !error) begin
      report($sformatf("access to %h at %0.1f ns, inside the core reset, got OKAY", address, start));
    end
  endtask

  task automatic reset_with_accesses();
    logic        error;
    logic        run_written;
    logic [31:0] value;

    fork
      begin
        #(0.3);
        fall_time = $realtime;
        rise_time = fall_time + 1.0e9;
        rst_n = 1'b0;
        model_reset = 1'b1;
        evaluations_queued = 0;
        run_set = 1'b0;
        coef_loaded = 1'b0;
        repeat (200) @(posedge clk);
        #(0.2);
        rise_time = $realtime;
        rst_n = 1'b1;
        model_reset = 1'b0;
        $display("gse_tb: core reset inside a halo message ends at cycle %0d", cycle);
      end
      begin
        #(0.4);
        repeat (5) @(posedge hclk);
        while ($realtime < fall_time + 200.0 * period_ns - 30.0) begin
          access_in_reset(1'b0, ID_ADDR, '0, error);
          access_in_reset(1'b1, CTRL_ADDR, 32'h1, error);
          access_in_reset(1'b1, COEF_ADDR, 32'h1234, error);
          access_in_reset(1'b1, VALUE_TABLE_ADDR + 12'(8 * 9), 32'hdead_beef, error);
          access_in_reset(1'b1, VALUE_TABLE_ADDR + 12'(8 * 9 + 4), 32'h0bad_cafe, error);
        end

        $display("gse_tb: %0d accesses inside the core reset, %0d with ERROR", reset_accesses, reset_errors);

        // first hclk cycle after the reset
        wait (rst_n == 1'b1);
        access_in_reset(1'b1, CTRL_ADDR, 32'h1, error);
        run_written = !error;
        if (error) $display("gse_tb: CTRL write %0.1f ns after the core reset got ERROR", u_master.address_time - rise_time);
        else $display("gse_tb: CTRL write %0.1f ns after the core reset got OKAY", u_master.address_time - rise_time);
        repeat (4) @(posedge hclk);
        ahb_read(CTRL_ADDR, value);
        if (value[0] !== run_written) begin
          report($sformatf("CTRL.RUN is %0d after a first write that got %s", value[0], error ? "ERROR" : "OKAY"));
        end
        run_set = run_written;
        ahb_read(STATUS_ADDR, value);
        if (!value[0]) report("STATUS.BUSY clear during the clear after the core reset");
        ahb_write_error(VALUE_TABLE_ADDR + 12'(8 * 9), 32'hdead_beef, 3'd2);
        ahb_write_error(COEF_ADDR, 32'h1234, 3'd2);
      end
    join
  endtask

  task automatic run_core_reset();
    cycle_limit = 300000;
    power_up();
    wait_idle();
    load_case("small_0");
    program_tables();

    // idle reset, clock gates closed
    repeat (100) @(negedge clk);
    core_reset(8);
    repeat (6) @(posedge hclk);
    wait_idle();
    check_table_entry(0);
    check_table_entry(127);
    program_coefficients();
    set_run();

    // reset in the middle of the spread
    queue_evaluation(record_count, 1'b1);
    while (u_source.accepted < record_count / 2) @(negedge clk);
    core_reset(8);
    repeat (6) @(posedge hclk);
    wait_idle();
    check_after_core_reset();

    // reset inside a halo message
    program_coefficients();
    set_run();
    queue_evaluation(record_count, 1'b1);
    while (!(u_network.tx_inside_message() && u_network.rx_inside_message())) @(negedge clk);
    $display("gse_tb: core reset at cycle %0d inside a halo message", cycle);
    reset_with_accesses();
    wait_idle();
    check_table_entry(9);
    for (int index = 0; index < 9; index++) ahb_expect(COEF_ADDR + 12'(4 * index), 32'h0, 32'hffff);

    // exact evaluation
    program_coefficients();
    if (!run_set) set_run();
    snapshot_messages();
    queue_evaluation(record_count, 1'b1);
    wait_evaluation();
    check_flags(expected_flags, 6'h3f);
    check_messages(1);
  endtask

  // FABRIC RESET
  // The access is opened, the fabric reset falls while its handshake is
  // in flight, and the first access after the release goes out in the first
  // address phase.
  task automatic fabric_reset_in_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                        input real delay_ns, input int low_cycles, input logic next_write,
                                        input logic [11:0] next_address, input logic [31:0] next_data,
                                        input logic [31:0] next_expected);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;

    fork
      u_master.transfer(write, address, 3'd2, data, rdata, error, aborted, 1'b0);
      begin
        wait (ahb_htrans == 2'b10);
        #(delay_ns);
        u_master.assert_reset();
      end
    join
    if (!aborted) report($sformatf("access to %h completed before the fabric reset fell", address));
    $display("gse_tb: fabric reset at cycle %0d with the access to %h open", cycle, address);
    repeat (low_cycles) @(posedge hclk);
    u_master.release_reset();
    u_master.transfer(next_write, next_address, 3'd2, next_data, rdata, error, aborted, 1'b1);
    if (error || aborted) report($sformatf("first access after the fabric reset, to %h, failed", next_address));
    if (!next_write && rdata !== next_expected) begin
      report($sformatf("first read after the fabric reset returned %h from %h, expected %h", rdata, next_address,
                       next_expected));
    end
  endtask

  // The fall of the reset steps by 0.5 ns, kept 0.1 ns off the clock edges,
  // from the address phase of a read to past the return of its acknowledge to
  // zero. Every release is followed at once by a read of ID. The reset is held
  // for the given hclk cycles, the minimum, so the abandoned acknowledge is as
  // recent as it can be.
  task automatic fabric_reset_sweep(input real span_ns, input int low_cycles);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    logic [11:0] address;
    real         delay_ns;
    int          steps;
    int          abandoned;

    steps = int'(span_ns / 0.5);
    abandoned = 0;
    for (int step = 0; step < steps; step++) begin
      address = step % 2 == 0 ? COEF_ADDR : 12'h018;
      delay_ns = 0.1 + 0.5 * step;
      fork
        u_master.transfer(1'b0, address, 3'd2, '0, rdata, error, aborted, 1'b0);
        begin
          wait (ahb_htrans == 2'b10);
          #(delay_ns);
          u_master.assert_reset();
        end
      join
      if (aborted) begin
        abandoned++;
      end else if (error !== (address != COEF_ADDR) || (!error && rdata !== {16'd0, coef[0]})) begin
        report($sformatf("read of %h before the fabric reset returned %h, error %b", address, rdata, error));
      end
      repeat (low_cycles) @(posedge hclk);
      u_master.release_reset();
      u_master.transfer(1'b0, ID_ADDR, 3'd2, '0, rdata, error, aborted, 1'b1);
      if (error || aborted || rdata !== ID_VALUE) begin
        report($sformatf("read of ID after a fabric reset %0.1f ns into a read of %h returned %h, error %b", delay_ns,
                         address, rdata, error));
      end
    end
    $display("gse_tb: fabric reset of %0d hclk cycles swept over %0d positions, %0d accesses abandoned", low_cycles,
             steps, abandoned);
  endtask

  // The fall of the reset steps by 0.5 ns from the address phase of a write to
  // past its end, with a new value each time, first for the high word of a
  // table entry and then for a coefficient. A table entry is written one
  // cycle later than a register, so the two meet the core side's reset at
  // different points. The target must read back whole, with the value before
  // the write or the written one, and with the written one if the write
  // completed. RUN is cleared first, so that no guarded write waits a cycle
  // for part_ready to fall.
  task automatic fabric_reset_write_sweep(input int entry, input int index, input real span_ns);
    logic [11:0] address;
    logic [63:0] previous;
    logic [63:0] written;
    logic [63:0] readback;
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    logic        table_write;
    int          steps;
    int          performed;

    ahb_write(CTRL_ADDR, 32'h0);
    steps = int'(span_ns / 0.5);
    for (int target = 0; target < 2; target++) begin
      table_write = target == 0;
      address = table_write ? VALUE_TABLE_ADDR + 12'(8 * entry) : COEF_ADDR + 12'(4 * index);
      previous = '0;
      ahb_read(address, previous[31:0]);
      if (table_write) ahb_read(address + 12'd4, previous[63:32]);
      performed = 0;
      for (int step = 0; step < steps; step++) begin
        written = {32'h9e37_79b9 * 32'(step + 1), 32'h85eb_ca6b * 32'(step + 1)} ^ ~previous;
        if (!table_write) written = {48'd0, written[15:0]};
        if (table_write) ahb_write(address, written[31:0]);
        fork
          if (table_write) begin
            u_master.transfer(1'b1, address + 12'd4, 3'd2, written[63:32], rdata, error, aborted, 1'b0);
          end else begin
            u_master.transfer(1'b1, address, 3'd2, written[31:0], rdata, error, aborted, 1'b0);
          end
          begin
            wait (ahb_htrans == 2'b10);
            #(0.1 + 0.5 * step);
            u_master.assert_reset();
          end
        join
        repeat (4) @(posedge hclk);
        u_master.release_reset();
        readback = '0;
        ahb_read(address, readback[31:0]);
        if (table_write) ahb_read(address + 12'd4, readback[63:32]);
        else readback[31:16] = 16'd0;
        if (readback == written) begin
          performed++;
        end else if (!aborted) begin
          report($sformatf("%h reads %h after a write of %h that completed before the fabric reset", address,
                           readback, written));
        end else if (readback != previous) begin
          report($sformatf("%h reads %h after a fabric reset %0.1f ns into the write of %h, was %h", address,
                           readback, 0.1 + 0.5 * step, written, previous));
        end
        previous = readback;
      end
      $display("gse_tb: fabric reset swept over %0d positions of a write to %h, %0d writes performed", steps,
               address, performed);
    end
  endtask

  task automatic run_fabric_reset();
    cycle_limit = 300000;
    power_up();
    wait_idle();
    load_case("small_0");
    program_tables();
    program_coefficients();
    set_run();
    snapshot_messages();
    queue_evaluation(record_count, 1'b1);

    // in the spread, a write open
    while (u_source.accepted < 3) @(negedge clk);
    fabric_reset_in_access(1'b1, CTRL_ADDR, 32'h1, 3.1, 5, 1'b1, CTRL_ADDR, 32'h0, 32'h0);
    ahb_expect(CTRL_ADDR, 32'h0, 32'h1);
    ahb_write(CTRL_ADDR, 32'h1);
    ahb_expect(CTRL_ADDR, 32'h1, 32'h1);

    // in the passes, a read open
    while (u_source.spread_passes == 0 || u_source.in_spread) @(negedge clk);
    repeat (3000) @(negedge clk);
    fabric_reset_in_access(1'b0, STATUS_ADDR, 32'h0, 1.2, 5, 1'b0, ID_ADDR, 32'h0, ID_VALUE);
    fabric_reset_sweep(30.0, 4);

    // in the gather
    while (u_source.gather_passes == 0) @(negedge clk);
    repeat (100) @(negedge clk);
    fabric_reset_in_access(1'b0, FLAGS_ADDR, 32'h0, 5.1, 6, 1'b0, CTRL_ADDR, 32'h0, 32'h1);

    wait_evaluation();
    check_flags(expected_flags, 6'h3f);
    check_messages(1);
    for (int index = 0; index < 9; index++) ahb_expect(COEF_ADDR + 12'(4 * index), {16'd0, coef[index]}, 32'hffff);
    check_table_entry(0);
    check_status_idle();
    fabric_reset_write_sweep(77, 8, 20.0);
    slow_core_clock();
  endtask

  // SLOW CORE CLOCK
  // With clk at 5 ns, two hclk cycles can pass between two clk edges. A pipelined read
  // follows the one before two hclk cycles after its request fell, while the core side may
  // still hold that acknowledge, and the request of the next read must then wait until it
  // falls. Each group of four reads starts one hclk cycle later against clk, so the five
  // phases of the two clocks are all met. Then the read sweep is repeated with the minimum
  // fabric reset at this clock, 8 hclk cycles for 3 clk cycles, after which the first read
  // can still meet the abandoned acknowledge.
  task automatic slow_core_clock();
    logic [11:0] address [4];
    logic [31:0] expected [4];
    logic [31:0] rdata [4];
    logic [3:0]  error;

    for (int index = 0; index < 4; index++) begin
      address[index] = index % 2 == 0 ? ID_ADDR : COEF_ADDR + 12'(4 * index);
      expected[index] = index % 2 == 0 ? ID_VALUE : {16'd0, loaded_coef[index]};
    end
    period_ns = 5.0;
    for (int start = 0; start < 10; start++) begin
      @(posedge clk);
      repeat (start % 5) @(negedge hclk);
      u_master.read_pipelined(address, rdata, error);
      for (int index = 0; index < 4; index++) begin
        if (error[index] || rdata[index] !== expected[index]) begin
          report($sformatf("pipelined read %0d of %h with clk at 5 ns returned %h, error %b, expected %h", index,
                           address[index], rdata[index], error[index], expected[index]));
        end
      end
    end
    $display("gse_tb: 40 pipelined reads with clk at 5 ns complete by cycle %0d", cycle);
    fabric_reset_sweep(60.0, 8);
    period_ns = period_from_plusargs();
  endtask

  // EDGES
  task automatic run_edges();
    cycle_limit = 300000;
    power_up();
    wait_idle();
    evaluate_case("single");
    if (record_count != 1) report("the single case does not have one record");
    evaluate_case("edges");
    evaluate_case("rounding");
  endtask

  // BOUNDARY
  task automatic run_boundary();
    cycle_limit = 300000;
    power_up();
    wait_idle();
    evaluate_case("boundary");
    $display("gse_tb: spread fill gap %0d cycles, longest gap after it %0d cycles", u_source.fill_gap,
             u_source.longest_spread_gap);
  endtask

  // REGISTERS
  task automatic check_error_responses();
    logic [2:0] sizes [3];

    sizes[0] = 3'd0;
    sizes[1] = 3'd1;
    sizes[2] = 3'd3;
    for (int index = 0; index < 3; index++) begin
      ahb_read_error(ID_ADDR, sizes[index]);
      ahb_write_error(CTRL_ADDR, 32'h1, sizes[index]);
      ahb_write_error(COEF_ADDR, 32'h7777, sizes[index]);
    end
    ahb_read_error(12'h001, 3'd2);
    ahb_read_error(12'h002, 3'd2);
    ahb_read_error(12'h407, 3'd2);
    ahb_write_error(12'h005, 32'h1, 3'd2);
    ahb_write_error(12'h042, 32'h7777, 3'd2);
    ahb_read_error(12'h018, 3'd2);
    ahb_read_error(12'h020, 3'd2);
    ahb_read_error(12'h03C, 3'd2);
    ahb_read_error(12'h064, 3'd2);
    ahb_read_error(12'h100, 3'd2);
    ahb_read_error(12'h3FC, 3'd2);
    ahb_read_error(12'hC00, 3'd2);
    ahb_read_error(12'hFFC, 3'd2);
    ahb_write_error(12'h018, 32'h1, 3'd2);
    ahb_write_error(12'h064, 32'h1, 3'd2);
    ahb_write_error(ID_ADDR, 32'h0, 3'd2);
    ahb_write_error(STATUS_ADDR, 32'h1, 3'd2);
    ahb_write_error(EVAL_COUNT_ADDR, 32'h5, 3'd2);
    ahb_write_error(EVAL_CYCLES_ADDR, 32'h5, 3'd2);
    ahb_expect(ID_ADDR, ID_VALUE, 32'hffff_ffff);
    ahb_expect(CTRL_ADDR, 32'h0, 32'h1);
    ahb_expect(COEF_ADDR, 32'h0, 32'hffff);
    ahb_expect(EVAL_COUNT_ADDR, 32'h0, 32'hffff_ffff);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [63:0] entry_value;
    int          short_count;

    cycle_limit = 400000;
    power_up();
    wait_idle();

    // map after reset
    ahb_expect(ID_ADDR, ID_VALUE, 32'hffff_ffff);
    ahb_expect(CTRL_ADDR, 32'h0, 32'h1);
    ahb_expect(STATUS_ADDR, 32'h0, 32'h101);
    ahb_expect(FLAGS_ADDR, 32'h0, 32'h3f);
    ahb_expect(EVAL_COUNT_ADDR, 32'h0, 32'hffff_ffff);
    ahb_write(CTRL_ADDR, 32'h1);
    ahb_expect(CTRL_ADDR, 32'h1, 32'h1);
    ahb_write(CTRL_ADDR, 32'h0);
    ahb_expect(CTRL_ADDR, 32'h0, 32'h1);
    ahb_write(FLAGS_ADDR, 32'h3f);
    ahb_expect(FLAGS_ADDR, 32'h0, 32'h3f);
    for (int index = 0; index < 9; index++) ahb_write(COEF_ADDR + 12'(4 * index), 32'h8001 + 32'(index * 32'h1111));
    for (int index = 0; index < 9; index++) begin
      ahb_expect(COEF_ADDR + 12'(4 * index), 32'h8001 + 32'(index * 32'h1111), 32'hffff);
    end
    for (int index = 0; index < 9; index++) ahb_write(COEF_ADDR + 12'(4 * index), 32'h0);
    check_error_responses();

    // tables, and the low word held until the high word
    load_case("small_0");
    program_tables();
    for (int entry = 0; entry < 128; entry++) check_table_entry(entry);
    entry_value = ~loaded_value[3];
    ahb_write(VALUE_TABLE_ADDR + 12'(8 * 3), entry_value[31:0]);
    ahb_expect(VALUE_TABLE_ADDR + 12'(8 * 3), loaded_value[3][31:0], 32'hffff_ffff);
    ahb_write(VALUE_TABLE_ADDR + 12'(8 * 3 + 4), entry_value[63:32]);
    ahb_expect(VALUE_TABLE_ADDR + 12'(8 * 3), entry_value[31:0], 32'hffff_ffff);
    ahb_expect(VALUE_TABLE_ADDR + 12'(8 * 3 + 4), entry_value[63:32], 32'hffff_ffff);
    ahb_write(VALUE_TABLE_ADDR + 12'(8 * 3), loaded_value[3][31:0]);
    ahb_write(VALUE_TABLE_ADDR + 12'(8 * 3 + 4), loaded_value[3][63:32]);
    check_table_entry(3);
    program_coefficients();
    set_run();

    // short gather pass, accesses while BUSY
    short_count = record_count > 4 ? record_count - 3 : 1;
    snapshot_messages();
    queue_evaluation(short_count, 1'b1);
    while (u_source.spread_passes == 0) @(negedge clk);
    ahb_expect(STATUS_ADDR, 32'h1, 32'h1);
    ahb_write_error(VALUE_TABLE_ADDR + 12'(8 * 5), ~loaded_value[5][31:0], 3'd2);
    ahb_write_error(VALUE_TABLE_ADDR + 12'(8 * 5 + 4), ~loaded_value[5][63:32], 3'd2);
    ahb_write_error(DERIV_TABLE_ADDR + 12'(8 * 6 + 4), ~loaded_deriv[6][63:32], 3'd2);
    ahb_read_error(VALUE_TABLE_ADDR + 12'(8 * 5), 3'd2);
    ahb_read_error(DERIV_TABLE_ADDR + 12'(8 * 6 + 4), 3'd2);
    ahb_write_error(COEF_ADDR + 12'd8, 32'h4321, 3'd2);
    ahb_expect(COEF_ADDR + 12'd8, {16'd0, coef[2]}, 32'hffff);
    ahb_write(CTRL_ADDR, 32'h1);
    wait_evaluation();

    // FLAGS write one to clear
    ahb_read(FLAGS_ADDR, value);
    if (value[5:0] !== (expected_flags | COUNT_ERR)) begin
      report($sformatf("FLAGS %h after a short gather pass, expected %h", value[5:0], expected_flags | COUNT_ERR));
    end
    ahb_write(FLAGS_ADDR, 32'h0);
    ahb_expect(FLAGS_ADDR, {26'd0, expected_flags | COUNT_ERR}, 32'h3f);
    ahb_write(FLAGS_ADDR, {26'd0, COUNT_ERR});
    ahb_expect(FLAGS_ADDR, {26'd0, expected_flags}, 32'h3f);
    ahb_write(FLAGS_ADDR, 32'h3f);
    ahb_expect(FLAGS_ADDR, 32'h0, 32'h3f);
    check_messages(1);
    check_status_idle();
    check_table_entry(5);
    check_table_entry(6);
    ahb_expect(EVAL_COUNT_ADDR, 32'd1, 32'hffff_ffff);
    ahb_read(EVAL_CYCLES_ADDR, value);
    if (value < u_sink.last_force[0] - u_source.spread_first[0] || value > cycle - u_source.spread_first[0]) begin
      report($sformatf("EVAL_CYCLES %0d outside %0d..%0d", value, u_sink.last_force[0] - u_source.spread_first[0],
                       cycle - u_source.spread_first[0]));
    end

    // more than 512 records
    load_case("over_513");
    if (record_count <= 512) report("the over_513 case has 512 records or fewer");
    if (!same_setup()) begin
      program_tables();
      program_coefficients();
    end
    snapshot_messages();
    queue_evaluation(record_count, 1'b1);
    wait_evaluation();
    check_flags(expected_flags | COUNT_ERR, 6'h3f);
    check_messages(1);
    check_status_idle();
  endtask

  // RUN SELECTION
  initial begin
    string test;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("gse_tb: test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    if (test == "workload") run_workload();
    else if (test == "stalls") run_stalls();
    else if (test == "holdready") run_holdready();
    else if (test == "empty") run_empty();
    else if (test == "saturation") run_saturation();
    else if (test == "halo_errors") run_halo_errors();
    else if (test == "core_reset") run_core_reset();
    else if (test == "fabric_reset") run_fabric_reset();
    else if (test == "edges") run_edges();
    else if (test == "registers") run_registers();
    else if (test == "boundary") run_boundary();
    else report($sformatf("unknown test %s", test));
    repeat (20) @(negedge clk);
    check_drained();
    finish_run();
  end

endmodule

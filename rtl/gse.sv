// Gaussian-split Ewald mesh engine, one flat macro.
module gse
  import gse_pkg::*;
(
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,

  // PARTICLES AND FORCES
  input  logic         part_valid,
  output logic         part_ready,
  input  logic [63:0]  part_data,
  input  logic         part_last,
  output logic         force_valid,
  input  logic         force_ready,
  output logic [95:0]  force_data,
  output logic         force_last,

  // HALO LINKS
  output logic         halo_tx_valid,
  input  logic         halo_tx_ready,
  output logic [127:0] halo_tx_data,
  output logic         halo_tx_last,
  input  logic         halo_rx_valid,
  output logic         halo_rx_ready,
  input  logic [127:0] halo_rx_data,
  input  logic         halo_rx_last,

  // BROADCAST BUS
  input  logic [287:0] bcast_in,
  output logic [287:0] bcast_out,

  // AHB-LITE
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS AND TEST
  logic rst;
  logic rst_fabric;
  logic fabric_reset_q;               // ahb_hresetn registered on hclk
  logic test_en;

  // SEQUENCE
  logic             west_conv;
  logic             west_gather;
  logic             pass_start;
  logic [1:0]       pass_axis;
  logic             gather_start;
  logic             clear_start;
  logic             eval_end;
  logic             parity;
  logic [8:0][15:0] coef;
  logic             spread_clk_en;
  logic             port_clk_en;
  logic             conv_clk_en;
  logic             gather_clk_en;

  // RECORDS
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        spread_rec_ready;
  logic        gather_rec_ready;

  // EVENTS
  logic        spread_done;
  logic        spread_ending;
  logic        pass_done;
  logic        pass_ending;
  logic        gather_reads_done;
  logic        gather_done;
  logic [7:0]  clear_done;
  logic        shell_done;
  logic [2:0]  planes_ready;
  logic [25:0] final_arrived;
  logic        final_done;
  logic        proto_err;
  logic        spread_sat;
  logic        shell_sat;
  logic        conv_sat;
  logic        gather_sat;

  // TABLES
  logic        spread_vtab_re;
  logic [6:0]  spread_vtab_addr;
  logic        gather_vtab_re;
  logic [6:0]  gather_vtab_addr;
  logic        gather_dtab_re;
  logic [6:0]  gather_dtab_addr;
  logic        vtab_ce;
  logic        vtab_we;
  logic [6:0]  vtab_addr;
  logic [63:0] vtab_wdata;
  logic [63:0] vtab_rd;
  logic        dtab_ce;
  logic        dtab_we;
  logic [6:0]  dtab_addr;
  logic [63:0] dtab_wdata;
  logic [63:0] dtab_rd;

  // AHB HANDSHAKE
  logic        ahb_req;
  logic        ahb_req_write;
  logic [11:0] ahb_req_addr;
  logic [31:0] ahb_req_wdata;
  logic        ahb_ack;
  logic        ahb_ack_error;
  logic [31:0] ahb_ack_rdata;

  // BANK LANES
  bank_req_t  [1:0]              spread_west_req;
  bank_req_t  [1:0]              conv_west_req;
  bank_req_t  [1:0]              gather_west_req;
  bank_req_t  [1:0]              west_req;
  bank_req_t  [1:0]              east_upd;
  bank_read_t [1:0]              east_rd;
  logic [1:0][ROW_BITS-1:0]      west_rdata;
  logic [1:0][ROW_BITS-1:0]      east_rdata;
  logic [7:0]                    conv_west_busy;
  logic [7:0]                    gather_west_busy;
  logic [7:0]                    west_busy;
  logic [BANKS-1:0][ROW_BITS-1:0] port_rdata;
  logic [2*BANKS-1:0]            port_west_rvalid;   // lane l of bank b at 2b + l
  logic [2*BANKS-1:0]            port_east_rvalid;
  logic [BANKS-1:0]              sat_west;
  logic [BANKS-1:0]              sat_east;

  // RESETS AND TEST
  gse_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  gse_reset_sync u_fabric_reset_sync (
    .clk(clk),
    .rst_n_in(!fabric_reset_q),
    .test_mode(test_mode),
    .rst(rst_fabric)
  );

  assign test_en = scan_en | test_mode;

  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // CONTROL
  gse_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .rst_fabric(rst_fabric),
    .part_valid(part_valid),
    .part_data(part_data),
    .part_last(part_last),
    .part_ready(part_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .spread_rec_ready(spread_rec_ready),
    .gather_rec_ready(gather_rec_ready),
    .west_conv(west_conv),
    .west_gather(west_gather),
    .pass_start(pass_start),
    .pass_axis(pass_axis),
    .gather_start(gather_start),
    .clear_start(clear_start),
    .eval_end(eval_end),
    .parity(parity),
    .coef(coef),
    .spread_clk_en(spread_clk_en),
    .port_clk_en(port_clk_en),
    .conv_clk_en(conv_clk_en),
    .gather_clk_en(gather_clk_en),
    .spread_done(spread_done),
    .pass_done(pass_done),
    .gather_reads_done(gather_reads_done),
    .gather_done(gather_done),
    .clear_done(clear_done),
    .shell_done(shell_done),
    .planes_ready(planes_ready),
    .final_done(final_done),
    .spread_sat(spread_sat),
    .shell_sat(shell_sat),
    .conv_sat(conv_sat),
    .gather_sat(gather_sat),
    .proto_err(proto_err),
    .spread_vtab_re(spread_vtab_re),
    .spread_vtab_addr(spread_vtab_addr),
    .gather_vtab_re(gather_vtab_re),
    .gather_vtab_addr(gather_vtab_addr),
    .gather_dtab_re(gather_dtab_re),
    .gather_dtab_addr(gather_dtab_addr),
    .vtab_ce(vtab_ce),
    .vtab_we(vtab_we),
    .vtab_addr(vtab_addr),
    .vtab_wdata(vtab_wdata),
    .vtab_rd(vtab_rd),
    .dtab_ce(dtab_ce),
    .dtab_we(dtab_we),
    .dtab_addr(dtab_addr),
    .dtab_wdata(dtab_wdata),
    .dtab_rd(dtab_rd),
    .ahb_req(ahb_req),
    .ahb_req_write(ahb_req_write),
    .ahb_req_addr(ahb_req_addr),
    .ahb_req_wdata(ahb_req_wdata),
    .ahb_ack(ahb_ack),
    .ahb_ack_error(ahb_ack_error),
    .ahb_ack_rdata(ahb_ack_rdata)
  );

  gse_ahb u_ahb (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_req(ahb_req),
    .ahb_req_write(ahb_req_write),
    .ahb_req_addr(ahb_req_addr),
    .ahb_req_wdata(ahb_req_wdata),
    .ahb_ack(ahb_ack),
    .ahb_ack_error(ahb_ack_error),
    .ahb_ack_rdata(ahb_ack_rdata),
    .fabric_reset_q(fabric_reset_q)
  );

  // WEIGHT TABLES
  gse_table_sram u_value_table (
    .clk(clk),
    .ce(vtab_ce),
    .we(vtab_we),
    .addr(vtab_addr),
    .wdata(vtab_wdata),
    .rdata(vtab_rd)
  );

  gse_table_sram u_deriv_table (
    .clk(clk),
    .ce(dtab_ce),
    .we(dtab_we),
    .addr(dtab_addr),
    .wdata(dtab_wdata),
    .rdata(dtab_rd)
  );

  // UNITS
  gse_spread u_spread (
    .clk(clk),
    .rst(rst),
    .clk_en(spread_clk_en),
    .test_en(test_en),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(spread_rec_ready),
    .vtab_re(spread_vtab_re),
    .vtab_addr(spread_vtab_addr),
    .vtab_rd(vtab_rd),
    .west_req(spread_west_req),
    .ending(spread_ending),
    .done(spread_done)
  );

  gse_conv u_conv (
    .clk(clk),
    .rst(rst),
    .clk_en(conv_clk_en),
    .test_en(test_en),
    .start(pass_start),
    .axis(pass_axis),
    .coef(coef),
    .west_req(conv_west_req),
    .west_rdata(west_rdata),
    .west_busy(conv_west_busy),
    .sat(conv_sat),
    .ending(pass_ending),
    .done(pass_done)
  );

  gse_gather u_gather (
    .clk(clk),
    .rst(rst),
    .clk_en(gather_clk_en),
    .test_en(test_en),
    .start(gather_start),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(gather_rec_ready),
    .vtab_re(gather_vtab_re),
    .vtab_addr(gather_vtab_addr),
    .vtab_rd(vtab_rd),
    .dtab_re(gather_dtab_re),
    .dtab_addr(gather_dtab_addr),
    .dtab_rd(dtab_rd),
    .west_req(gather_west_req),
    .west_rdata(west_rdata),
    .west_busy(gather_west_busy),
    .final_arrived(final_arrived),
    .force_valid(force_valid),
    .force_ready(force_ready),
    .force_data(force_data),
    .force_last(force_last),
    .sat(gather_sat),
    .reads_done(gather_reads_done),
    .done(gather_done)
  );

  gse_halo u_halo (
    .clk(clk),
    .rst(rst),
    .halo_tx_valid(halo_tx_valid),
    .halo_tx_ready(halo_tx_ready),
    .halo_tx_data(halo_tx_data),
    .halo_tx_last(halo_tx_last),
    .halo_rx_valid(halo_rx_valid),
    .halo_rx_ready(halo_rx_ready),
    .halo_rx_data(halo_rx_data),
    .halo_rx_last(halo_rx_last),
    .spread_ending(spread_ending),
    .pass_ending(pass_ending),
    .pass_axis(pass_axis),
    .eval_end(eval_end),
    .parity(parity),
    .shell_done(shell_done),
    .planes_ready(planes_ready),
    .final_arrived(final_arrived),
    .final_done(final_done),
    .proto_err(proto_err),
    .east_upd(east_upd),
    .east_rd(east_rd),
    .east_rdata(east_rdata),
    .west_busy(west_busy)
  );

  gse_bcast_pipe u_bcast (
    .clk(clk),
    .bcast_in(bcast_in),
    .bcast_out(bcast_out)
  );

  // WEST LANES
  // The selects come from flip-flops of their own, because decoding the phase here
  // came ahead of the mux on the longest path into the ports.
  always_comb begin
    if (west_conv) begin
      west_req = conv_west_req;
    end else if (west_gather) begin
      west_req = gather_west_req;
    end else begin
      west_req = spread_west_req;
    end
  end

  assign west_busy = conv_west_busy | gather_west_busy;

  // BANK PORTS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    gse_bank_port #(.BANK(b)) u_port (
      .clk(clk),
      .rst(rst),
      .clk_en(port_clk_en),
      .test_en(test_en),
      .west_req(west_req),
      .east_upd(east_upd),
      .east_rd(east_rd),
      .rdata(port_rdata[b]),
      .west_rvalid(port_west_rvalid[2 * b +: 2]),
      .east_rvalid(port_east_rvalid[2 * b +: 2]),
      .clear_start(clear_start),
      .clear_done(clear_done[b]),
      .sat_west(sat_west[b]),
      .sat_east(sat_east[b])
    );
  end

  // READ RETURN
  always_comb begin
    west_rdata = '0;
    east_rdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < 2; l++) begin
        if (port_west_rvalid[2 * b + l]) begin
          west_rdata[l] = west_rdata[l] | port_rdata[b];
        end
        if (port_east_rvalid[2 * b + l]) begin
          east_rdata[l] = east_rdata[l] | port_rdata[b];
        end
      end
    end
  end

  assign spread_sat = |sat_west;
  assign shell_sat = |sat_east;

endmodule

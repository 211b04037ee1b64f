// Four-state check that the control outputs are known once reset is released.
`timescale 1ns / 1ps

module gse_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 2000;
  localparam int READ_CYCLE = 500;       // well past the 256-cycle clear
  localparam int WATCHDOG_NS = 4000;
  localparam logic [31:0] DEVICE_ID = 32'h4753_4531;

  // CLOCKS
  // hclk starts 0.37 ns late, so that its edges never meet those of clk.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // PORTS
  logic         rst_n = 1'b0;
  logic         part_valid = 1'b0;
  logic         part_ready;
  logic [63:0]  part_data = '0;
  logic         part_last = 1'b0;
  logic         force_valid;
  logic         force_ready = 1'b1;
  logic [95:0]  force_data;
  logic         force_last;
  logic         halo_tx_valid;
  logic         halo_tx_ready = 1'b1;
  logic [127:0] halo_tx_data;
  logic         halo_tx_last;
  logic         halo_rx_valid = 1'b0;
  logic         halo_rx_ready;
  logic [127:0] halo_rx_data = '0;
  logic         halo_rx_last = 1'b0;
  logic [287:0] bcast_in = '0;
  logic [287:0] bcast_out;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  gse dut (.*);

  // CONTROL OUTPUTS
  logic        checking = 1'b0;
  int          cycle = 0;                // clk cycles since rst_n rose
  int          errors = 0;
  logic [8:0]  reported = '0;

  task automatic check_known(input int index, input string name, input logic [7:0] value);
    if (^value === 1'bx) begin
      errors++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("XCHECK ERROR %s is X or Z at clk cycle %0d after reset (%0.3f ns)",
                 name, cycle, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      cycle <= cycle + 1;
    end
  end

  always @(clk) begin
    if (checking) begin
      check_known(0, "part_ready", part_ready);
      check_known(1, "force_valid", force_valid);
      check_known(2, "force_last", force_last);
      check_known(3, "halo_tx_valid", halo_tx_valid);
      check_known(4, "halo_tx_last", halo_tx_last);
      check_known(5, "halo_rx_ready", halo_rx_ready);
      check_known(6, "ahb_hreadyout", ahb_hreadyout);
      check_known(7, "ahb_hresp", ahb_hresp);
      check_known(8, "scan_out", scan_out);
    end
  end

  // AHB READ
  // Outputs are sampled at the hclk edge itself, before the edge updates them.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error);
    int waited = 0;

    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;

    do @(posedge hclk); while (ahb_hreadyout !== 1'b1 && ++waited < 100);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;

    do @(posedge hclk); while (ahb_hreadyout !== 1'b1 && ++waited < 200);
    data = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= 200) begin
      errors++;
      $display("XCHECK ERROR read of 0x%03h did not complete", address);
    end
  endtask

  task automatic check_read(input logic [11:0] address, input string name,
                            input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;

    ahb_read(address, data, error);
    if (^data === 1'bx || error !== 1'b0) begin
      errors++;
      $display("XCHECK ERROR %s read gave hrdata %h, hresp %b", name, data, error);
    end else if ((data & mask) !== expected) begin
      errors++;
      $display("XCHECK ERROR %s read gave %h, expected %h under mask %h", name, data,
               expected, mask);
    end else begin
      $display("XCHECK %s = %h", name, data);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    checking = 1'b1;
    @(posedge hclk);
    ahb_hresetn <= 1'b1;

    // Both registers are read after the clear, when BUSY must be low.
    wait (cycle == READ_CYCLE);
    check_read(12'h000, "ID", 32'hffff_ffff, DEVICE_ID);
    check_read(12'h008, "STATUS", 32'h0000_0001, 32'h0);

    wait (cycle == CHECK_CYCLES);
    if (errors == 0) begin
      $display("XCHECK PASS no X or Z on the control outputs for %0d clk cycles after reset",
               CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK FAIL watchdog at %0d ns", WATCHDOG_NS);
    $finish;
  end

endmodule

module gse_tb_ahb_master (
  input  logic        hclk,
  output logic        ahb_hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  int    errors;
  string first_error;
  int    transfers;        // completed or abandoned
  real   address_time;     // start of the last address phase, ns
  int    wait_cycles;      // data phase length of the last transfer

  // Single slave, so the bus ready is the slave's own.
  assign ahb_hready = ahb_hreadyout;

  initial begin
    errors = 0;
    first_error = "";
    transfers = 0;
    address_time = 0.0;
    wait_cycles = 0;
    ahb_hresetn = 1'b0;
    bus_idle();
  end

  function automatic void report(input string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 20) $display("ERROR: ahb: %s", text);
  endfunction

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  endtask

  // RESET
  // The reset may fall at any time. It is released at a falling edge of hclk,
  // which is synchronous to the rising edge that samples it.
  task automatic assert_reset();
    ahb_hresetn = 1'b0;
  endtask

  task automatic release_reset();
    @(negedge hclk);
    ahb_hresetn = 1'b1;
  endtask

  // TRANSFER
  // Signals change at the falling edge of hclk. With immediate set, the
  // address phase starts at the current falling edge and is not held back
  // by a low hreadyout, so that an access can go out in the first cycle
  // after the fabric reset.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                          output logic aborted, input logic immediate = 1'b0);
    logic error_first;

    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    if (!immediate) begin
      @(negedge hclk);
      while (!ahb_hresetn || ahb_hreadyout !== 1'b1) @(negedge hclk);
    end else if (ahb_hreadyout !== 1'b1) begin
      report($sformatf("hreadyout low at the first address phase to %h", address));
    end

    // address phase
    address_time = $realtime;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);

    // data phase
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = write ? wdata : '0;
    error_first = 1'b0;
    wait_cycles = 0;
    forever begin
      if (!ahb_hresetn) begin
        aborted = 1'b1;
        break;
      end
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        report($sformatf("hreadyout or hresp unknown in the data phase of %h", address));
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp && !error_first) report($sformatf("ERROR to %h without its first cycle", address));
        if (!ahb_hresp && error_first) report($sformatf("hresp fell in the second ERROR cycle to %h", address));
        error = ahb_hresp;
        rdata = ahb_hrdata;
        break;
      end
      if (ahb_hresp) begin
        error_first = 1'b1;
      end else if (error_first) begin
        report($sformatf("hresp fell before hreadyout rose, access to %h", address));
        error_first = 1'b0;
      end
      wait_cycles++;
      @(negedge hclk);
    end

    if (!write && !aborted && error && rdata !== '0) begin
      report($sformatf("read of %h with ERROR returned %h, not zero", address, rdata));
    end
    if (!write && !aborted && !error && (^rdata) === 1'bx) begin
      report($sformatf("read of %h returned unknown bits %h", address, rdata));
    end
    ahb_hwdata = '0;
    transfers++;
  endtask

  // PIPELINED READS
  // Each address phase is driven in the data phase of the read before it, so that it is
  // taken at the edge where that read completes. The data phase of the next read then
  // starts at once, two hclk cycles after the request of the last one fell.
  task automatic read_pipelined(input logic [11:0] address [4], output logic [31:0] rdata [4],
                                output logic [3:0] error);
    @(negedge hclk);
    while (!ahb_hresetn || ahb_hreadyout !== 1'b1) @(negedge hclk);
    address_time = $realtime;
    drive_read(address[0]);
    for (int index = 0; index < 4; index++) begin
      @(negedge hclk);
      if (index < 3) drive_read(address[index + 1]);
      else bus_idle();
      wait_cycles = 0;
      while (ahb_hreadyout !== 1'b1) begin
        wait_cycles++;
        @(negedge hclk);
      end
      rdata[index] = ahb_hrdata;
      error[index] = ahb_hresp;
      transfers++;
    end
  endtask

  task automatic drive_read(input logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

endmodule

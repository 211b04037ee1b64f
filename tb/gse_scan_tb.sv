// Shift test of the stitched scan chains of a gate-level netlist.
`timescale 1ns / 1ps

module gse_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;            // pattern bits beyond the longest chain
  localparam int WATCHDOG_CYCLES = 200000;

  // CLOCKS
  // clk shifts at 100 MHz. hclk runs at half that rate, as in operation, and 2.5 ns late,
  // so a chain shifted by the wrong clock shows the wrong delay.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #2.5;
    forever #10.0 hclk = ~hclk;
  end

  // PORTS
  logic         part_ready;
  logic         force_valid;
  logic [95:0]  force_data;
  logic         force_last;
  logic         halo_tx_valid;
  logic [127:0] halo_tx_data;
  logic         halo_tx_last;
  logic         halo_rx_ready;
  logic [287:0] bcast_out;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  gse dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(1'b1),
    .part_valid(1'b0),
    .part_ready(part_ready),
    .part_data(64'h0),
    .part_last(1'b0),
    .force_valid(force_valid),
    .force_ready(1'b1),
    .force_data(force_data),
    .force_last(force_last),
    .halo_tx_valid(halo_tx_valid),
    .halo_tx_ready(1'b1),
    .halo_tx_data(halo_tx_data),
    .halo_tx_last(halo_tx_last),
    .halo_rx_valid(1'b0),
    .halo_rx_ready(halo_rx_ready),
    .halo_rx_data(128'h0),
    .halo_rx_last(1'b0),
    .bcast_in(288'h0),
    .bcast_out(bcast_out),
    .ahb_hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAINS
  int   length [CHAINS];
  bit   invert [CHAINS];
  bit   on_hclk [CHAINS];
  int   shifts [CHAINS];                 // shift edges so far
  int   total [CHAINS];
  int   errors [CHAINS];
  int   first_error [CHAINS];
  bit   [30:0] prbs [CHAINS];
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];
  int   pattern = 0;

  function automatic int chain_plusarg(input string name, input int c);
    int value;
    if (!$value$plusargs($sformatf("%s%0d=%%d", name, c), value)) begin
      $display("SCAN FAIL no +%s%0d", name, c);
      $finish;
    end
    return value;
  endfunction

  initial begin
    int longest = 0;
    int chains = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("SCAN FAIL expected +chains=%0d, found %0d", CHAINS, chains);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = chain_plusarg("length", c);
      invert[c] = chain_plusarg("invert", c) != 0;
      on_hclk[c] = chain_plusarg("hclk", c) != 0;
      longest = (length[c] > longest) ? length[c] : longest;
      prbs[c] = 31'h1234_567 + 31'(c * 7919);
      first_error[c] = -1;
    end
    pattern = longest + MARGIN;
    for (int c = 0; c < CHAINS; c++) begin
      total[c] = length[c] + pattern;
    end
    $display("SCAN shifting a %0d-bit PRBS31 sequence into %0d chains", pattern, CHAINS);
  end

  // SHIFT
  // Every chain is strobed and driven at the falling edge of its clock, so the bit
  // driven before shift edge k must come out before shift edge k + length.
  task automatic shift(input bit hclk_domain);
    for (int c = 0; c < CHAINS; c++) begin
      if (pattern > 0 && on_hclk[c] == hclk_domain && shifts[c] < total[c]) begin
        bit next;
        seen[c].push_back(scan_out[c]);
        if (shifts[c] >= length[c]) begin
          if (scan_out[c] !== (sent[c][shifts[c] - length[c]] ^ invert[c])) begin
            if (errors[c] == 0) begin
              first_error[c] = shifts[c] - length[c];
            end
            errors[c]++;
          end
        end
        next = prbs[c][30] ^ prbs[c][27];
        prbs[c] = {prbs[c][29:0], next};
        sent[c].push_back(next);
        scan_in[c] = next;
        shifts[c]++;
      end
    end
  endtask

  always @(negedge clk) begin
    shift(1'b0);
  end

  always @(negedge hclk) begin
    shift(1'b1);
  end

  // Delay and polarity at which the output agrees best with the input, for the report of
  // a failed chain.
  function automatic string best_delay(input int c);
    int best = -1;
    int best_hits = -1;
    bit best_invert = 1'b0;
    string sense;
    for (int delay = 0; delay <= length[c] + MARGIN; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        int hits = 0;
        for (int k = delay; k < seen[c].size(); k++) begin
          hits += (seen[c][k] === (sent[c][k - delay] ^ flip[0])) ? 1 : 0;
        end
        if (hits > best_hits) begin
          best_hits = hits;
          best = delay;
          best_invert = flip[0];
        end
      end
    end
    sense = best_invert ? "inverted" : "true";
    return $sformatf("best match %0d of %0d bits after %0d shifts, %s", best_hits,
                     seen[c].size() - best, best, sense);
  endfunction

  // VERDICT
  initial begin
    int    failed = 0;
    string clock;
    string polarity;
    wait (pattern > 0);
    for (int c = 0; c < CHAINS; c++) begin
      wait (shifts[c] == total[c]);
    end
    for (int c = 0; c < CHAINS; c++) begin
      clock = on_hclk[c] ? "hclk" : "clk";
      polarity = invert[c] ? "inverted" : "true";
      if (errors[c] == 0) begin
        $display("SCAN chain %0d %s length %0d: %0d bits out after %0d shifts, %s",
                 c, clock, length[c], pattern, length[c], polarity);
      end else begin
        failed++;
        $display("SCAN ERROR chain %0d %s length %0d: %0d of %0d bits wrong, first bit %0d, %s",
                 c, clock, length[c], errors[c], pattern, first_error[c], best_delay(c));
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains shift their pattern after exactly their length", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("SCAN FAIL watchdog after %0d clk cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule

module gse (clk, rst_n);
  input clk;
  input rst_n;
endmodule

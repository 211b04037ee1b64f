// Two-stage synchronizer of an active-low reset, bypassed in test mode.
module gse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  // The stages have no reset of their own, because they are the synchronizer.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  // Test mode takes the pin directly so that the tester controls reset.
  assign rst = test_mode ? ~rst_n_in : ~sync_q;

endmodule

// Reset synchronizer

module bsd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic capture_q;
  logic stable_q;

  // sample reset input, then settle
  always_ff @(posedge clk) begin
    capture_q <= arst_n;
    stable_q <= capture_q;
  end

  // Bypass the flops in test so that the tester drives reset directly.
  assign rst_n = test_mode ? arst_n : stable_q;

endmodule

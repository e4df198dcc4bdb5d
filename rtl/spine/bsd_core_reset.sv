// Core reset pipeline

module bsd_core_reset (
  input  logic       clk,
  input  logic       rst_sync_n,
  output logic       unit_rst_n,
  output logic [3:0] engine_rst_n
);

  logic stage_q;

  // delay the synchronized reset by two flops for the spine units
  always_ff @(posedge clk) begin
    stage_q <= rst_sync_n;
    unit_rst_n <= stage_q;
  end

  // Give every engine its own flop, so that its rst_n port is a timed data path from
  // a register next to the engine and not a net across the spine.
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      engine_rst_n[engine] <= unit_rst_n;
    end
  end

endmodule

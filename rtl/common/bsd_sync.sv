// Two-flop synchronizer

module bsd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture_q;
  logic [WIDTH-1:0] stable_q;

  // sample asynchronous input, then settle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= '0;
      stable_q <= '0;
    end else begin
      capture_q <= d;
      stable_q <= capture_q;
    end
  end

  assign q = stable_q;

endmodule

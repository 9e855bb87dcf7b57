// Reset synchronizer

module sched_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first;
  logic second;

  // Sample the asynchronous reset twice
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  assign rst = !second;

endmodule

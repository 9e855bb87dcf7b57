// Dispatch stage invariants

module dispatch_checks
  import sched_pkg::*;
(
  input logic               clk,
  input logic               rst,
  input logic [PORTS*2-1:0] allowance,
  input logic [PORTS*2-1:0] accepted
);

  // Wait for a first reset, because the counts are arbitrary before it
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
  end

  // Check the acceptance against the allowance
  for (genvar p = 0; p < PORTS; p++) begin : check
    assert property (@(posedge clk) disable iff (!armed || rst) accepted[2*p +: 2] <= allowance[2*p +: 2]);
  end

endmodule

bind sched_dispatch dispatch_checks u_dispatch_checks (.*);

// Credit counter invariants

module credit_checks
  import sched_pkg::*;
(
  input logic                            clk,
  input logic                            rst,
  input logic [PORTS-1:0][COUNT_W-1:0]   owed,
  input logic [PORTS-1:0][COUNT_W-1:0]   balance,
  input logic [PORTS-1:0][COUNT_W-1:0]   occupancy,
  input logic [PORTS-1:0]                can_q
);

  // Wait for a first reset, because the counters are arbitrary before it
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
  end

  // Check each port's counters
  for (genvar p = 0; p < PORTS; p++) begin : check
    assert property (@(posedge clk) disable iff (!armed || rst) occupancy[p] <= COUNT_W'(ENTRIES));
    assert property (@(posedge clk) disable iff (!armed || rst)
      can_q[p] |-> 32'(balance[p]) + 32'(owed[p]) + 32'(occupancy[p]) == ENTRIES);
  end

endmodule

bind sched_credits credit_checks u_credit_checks (.*);

// Tile invariants

module tile_checks
  import sched_pkg::*;
(
  input logic               clk,
  input logic               rst,
  input logic               reset,
  input logic [1:0]         stage_valid,
  input logic [ENTRIES-1:0] valid,
  input logic [ENTRIES-1:0] allocate0,
  input logic [ENTRIES-1:0] allocate1,
  input logic [ENTRIES-1:0] request,
  input logic               pick_lone,
  input logic [ENTRIES-1:0] pend,
  input logic [ENTRIES-1:0] grant
);

  // Wait for a first reset, because the state is arbitrary before it
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  // Check the pick and the write
  grant_alone : assert property (@(posedge clk) disable iff (!armed || rst || reset) !(|grant && pick_lone));
  grant_single : assert property (@(posedge clk) disable iff (!armed || rst || reset) $onehot0(grant));
  pend_valid : assert property (@(posedge clk) disable iff (!armed || rst || reset) (pend & ~valid) == '0);
  write_entry0 : assert property (@(posedge clk) disable iff (!armed || rst || reset) stage_valid[0] |-> |allocate0);
  write_entry1 : assert property (@(posedge clk) disable iff (!armed || rst || reset) stage_valid[1] |-> |allocate1);
  request_alone : assert property (@(posedge clk) disable iff (!armed || rst || reset) !(|request && |grant));

endmodule

bind sched_tile tile_checks u_tile_checks (.*);

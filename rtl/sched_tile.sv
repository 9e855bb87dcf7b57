// Scheduler tile

module sched_tile
  import sched_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic policy,
  input  logic [1:0] wr_valid,
  input  logic [2*PAYLOAD_W-1:0] wr_payload,
  input  logic [2*TAG_W-1:0] wr_dst,
  input  logic [2*TAG_W-1:0] wr_src0,
  input  logic [2*TAG_W-1:0] wr_src1,
  input  logic [1:0] wr_bcast,
  input  logic [3:0] wr_ready,
  input  logic [15:0] wr_mask,
  input  logic [2:0] peer_valid,
  input  logic [3*TAG_W-1:0] peer_tag,
  input  logic [2:0] peer_final,
  input  logic [2:0] peer_cancel,
  input  logic [3:0] far_valid,
  input  logic [4*TAG_W-1:0] far_tag,
  input  logic [3:0] far_final,
  input  logic [3:0] far_cancel,
  input  logic [CPL-1:0] cpl_valid,
  input  logic [CPL*TAG_W-1:0] cpl_tag,
  output logic bus_valid,
  output logic [TAG_W-1:0] bus_tag,
  output logic bus_final,
  output logic bus_cancel,
  output logic issue_valid,
  output logic [WORD_W-1:0] issue_word
);

  logic reset;
  logic [1:0] stage_valid;
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] allocate0;
  logic [ENTRIES-1:0] allocate1;
  logic [3:0] stage_ready;
  logic [15:0] stage_mask;
  logic [4*TAG_W-1:0] stage_source;
  logic [ENTRIES*PAYLOAD_W-1:0] entry_payload;
  logic [ENTRIES*TAG_W-1:0] entry_dst;
  logic [2*ENTRIES*TAG_W-1:0] entry_source;
  logic [ENTRIES-1:0] entry_bcast;
  logic [ENTRIES-1:0] ready_next;
  logic [ENTRIES-1:0] settled_next;
  logic [ENTRIES-1:0] cancel_hit;
  logic [ENTRIES-1:0] request;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] poison;
  logic pick_lone;
  logic pick_many;
  logic [ENTRIES*(ENTRIES-1)/2-1:0] first_older;
  logic [ENTRIES-1:0] pend;
  logic [ENTRIES-1:0] grant;
  logic base_empty;
  logic [ENTRIES-1:0] issued;
  logic [LOCAL_BUSES-1:0] local_valid;
  logic [LOCAL_BUSES*TAG_W-1:0] local_tag;
  logic [LOCAL_BUSES-1:0] local_final;
  logic [LOCAL_BUSES-1:0] local_cancel;

  // Register the reset at the pin
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Tie the scan outputs low, because the chains are stitched after placement
  assign scan_out = '0;

  // Number the buses: own, peers, far
  assign local_valid = {far_valid, peer_valid, bus_valid};
  assign local_tag = {far_tag, peer_tag, bus_tag};
  assign local_final = {far_final, peer_final, bus_final};
  assign local_cancel = {far_cancel, peer_cancel, bus_cancel};

  tile_write u_write (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_payload(wr_payload),
    .wr_dst(wr_dst),
    .wr_src0(wr_src0),
    .wr_src1(wr_src1),
    .wr_bcast(wr_bcast),
    .wr_ready(wr_ready),
    .wr_mask(wr_mask),
    .issued(issued),
    .stage_valid(stage_valid),
    .valid(valid),
    .valid_next(valid_next),
    .allocate0(allocate0),
    .allocate1(allocate1),
    .stage_ready(stage_ready),
    .stage_mask(stage_mask),
    .stage_source(stage_source),
    .entry_payload(entry_payload),
    .entry_dst(entry_dst),
    .entry_source(entry_source),
    .entry_bcast(entry_bcast)
  );

  tile_wakeup u_wakeup (
    .clk(clk),
    .allocate0(allocate0),
    .allocate1(allocate1),
    .stage_ready(stage_ready),
    .stage_mask(stage_mask),
    .stage_source(stage_source),
    .entry_source(entry_source),
    .bus_valid(local_valid),
    .bus_tag(local_tag),
    .bus_final(local_final),
    .bus_cancel(local_cancel),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .ready_next(ready_next),
    .settled_next(settled_next),
    .cancel_hit(cancel_hit)
  );

  tile_request u_request (
    .clk(clk),
    .reset(reset),
    .valid_next(valid_next),
    .ready_next(ready_next),
    .cancel_hit(cancel_hit),
    .base_empty(base_empty),
    .grant(grant),
    .entry_bcast(entry_bcast),
    .entry_dst(entry_dst),
    .request(request),
    .pick(pick),
    .poison(poison),
    .pick_lone(pick_lone),
    .pick_many(pick_many),
    .bus_valid(bus_valid),
    .bus_tag(bus_tag),
    .bus_final(bus_final),
    .bus_cancel(bus_cancel)
  );

  tile_age u_age (
    .clk(clk),
    .allocate(allocate0 | allocate1),
    .first_older(first_older)
  );

  tile_picker u_picker (
    .clk(clk),
    .reset(reset),
    .policy(policy),
    .pick(pick),
    .poison(poison),
    .pick_many(pick_many),
    .valid_next(valid_next),
    .settled_next(settled_next),
    .first_older(first_older),
    .pend(pend),
    .grant(grant),
    .base_empty(base_empty)
  );

  tile_issue u_issue (
    .grant(grant),
    .pick(pick),
    .poison(poison),
    .pick_lone(pick_lone),
    .entry_payload(entry_payload),
    .entry_dst(entry_dst),
    .entry_source(entry_source),
    .issued(issued),
    .issue_valid(issue_valid),
    .issue_word(issue_word)
  );

endmodule

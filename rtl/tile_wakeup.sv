// Tile wakeup compares and source state

module tile_wakeup
  import sched_pkg::*;
(
  input  logic clk,
  input  logic [ENTRIES-1:0] allocate0,
  input  logic [ENTRIES-1:0] allocate1,
  input  logic [3:0] stage_ready,
  input  logic [15:0] stage_mask,
  input  logic [2*ENTRIES*TAG_W-1:0] new_source,
  input  logic [2*ENTRIES*TAG_W-1:0] entry_source,
  input  logic [LOCAL_BUSES-1:0] bus_valid,
  input  logic [LOCAL_BUSES*TAG_W-1:0] bus_tag,
  input  logic [LOCAL_BUSES-1:0] bus_final,
  input  logic [LOCAL_BUSES-1:0] bus_cancel,
  input  logic [CPL-1:0] cpl_valid,
  input  logic [CPL*TAG_W-1:0] cpl_tag,
  output logic [ENTRIES-1:0] ready_next,
  output logic [ENTRIES-1:0] settled_next,
  output logic [ENTRIES-1:0] cancel_hit
);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [1:0] ready_q;
    logic [2*LOCAL_BUSES-1:0] mask_q;
    logic [1:0] ready_in;
    logic [1:0] settled_in;
    logic [2*LOCAL_BUSES-1:0] mask_in;
    logic [1:0] hit;

    for (genvar s = 0; s < 2; s++) begin : g_source
      logic [TAG_W-1:0] tag;
      logic ready_now;
      logic [LOCAL_BUSES-1:0] mask_now;
      logic [LOCAL_BUSES-1:0] match;
      logic [CPL-1:0] done;
      logic [LOCAL_BUSES-1:0] speculative;
      logic final_hit;
      logic keep;
      logic settled;

      // Take the write-stage state on allocation
      assign tag = (allocate0[e] | allocate1[e]) ? new_source[(2*e+s)*TAG_W +: TAG_W] : entry_source[(2*e+s)*TAG_W +: TAG_W];
      assign ready_now = allocate0[e] ? stage_ready[s] : allocate1[e] ? stage_ready[2+s] : ready_q[s];
      assign mask_now = allocate0[e] ? LOCAL_BUSES'(stage_mask[s*NEAR_BUSES +: NEAR_BUSES]) : allocate1[e] ? LOCAL_BUSES'(stage_mask[(2+s)*NEAR_BUSES +: NEAR_BUSES]) : mask_q[s*LOCAL_BUSES +: LOCAL_BUSES];

      // Compare against the buses and completions
      for (genvar b = 0; b < LOCAL_BUSES; b++) begin : g_bus
        assign match[b] = bus_valid[b] & (bus_tag[b*TAG_W +: TAG_W] == tag);
      end

      for (genvar c = 0; c < CPL; c++) begin : g_completion
        assign done[c] = cpl_valid[c] & (cpl_tag[c*TAG_W +: TAG_W] == tag);
      end

      // Update ready and mask
      assign final_hit = (|(match & bus_final)) | (|done);
      assign speculative = match & ~bus_final;
      assign keep = ready_now & ((mask_now == '0) | (|(mask_now & ~bus_cancel)));
      assign settled = final_hit | keep;
      assign settled_in[s] = settled;
      assign ready_in[s] = settled | (|speculative);
      assign mask_in[s*LOCAL_BUSES +: LOCAL_BUSES] = settled ? '0 : speculative;

      // Flag a cancel on any bus of the mask
      assign hit[s] = |(mask_q[s*LOCAL_BUSES +: LOCAL_BUSES] & bus_cancel);
    end

    always_ff @(posedge clk) begin
      ready_q <= ready_in;
      mask_q <= mask_in;
    end

    assign ready_next[e] = &ready_in;
    assign settled_next[e] = &settled_in;
    assign cancel_hit[e] = |hit;
  end

endmodule

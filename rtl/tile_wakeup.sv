// Tile wakeup compares and source state

module tile_wakeup
  import sched_pkg::*;
(
  input  logic clk,
  input  logic [ENTRIES-1:0] allocate0,
  input  logic [ENTRIES-1:0] allocate1,
  input  logic [3:0] stage_ready,
  input  logic [15:0] stage_mask,
  input  logic [4*TAG_W-1:0] stage_source,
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

  // Two sources of each entry, then two of each write-stage register
  localparam int SOURCES = 2 * ENTRIES + 4;

  logic [SOURCES*TAG_W-1:0] tag;
  logic [SOURCES-1:0] ready_now;
  logic [SOURCES*LOCAL_BUSES-1:0] mask_now;
  logic [SOURCES-1:0] ready_in;
  logic [SOURCES-1:0] settled_in;
  logic [SOURCES*LOCAL_BUSES-1:0] mask_in;
  logic [2*ENTRIES-1:0] ready_q;
  logic [2*ENTRIES*LOCAL_BUSES-1:0] mask_q;

  // Gather the source state
  assign tag = {stage_source, entry_source};
  assign ready_now = {stage_ready, ready_q};

  for (genvar k = 0; k < 4; k++) begin : g_stage
    assign mask_now[(2*ENTRIES+k)*LOCAL_BUSES +: LOCAL_BUSES] = LOCAL_BUSES'(stage_mask[k*NEAR_BUSES +: NEAR_BUSES]);
  end

  assign mask_now[2*ENTRIES*LOCAL_BUSES-1:0] = mask_q;

  // Update every source from the buses and completions
  for (genvar k = 0; k < SOURCES; k++) begin : g_source
    logic [TAG_W-1:0] source_tag;
    logic [LOCAL_BUSES-1:0] mask;
    logic [LOCAL_BUSES-1:0] match;
    logic [CPL-1:0] done;
    logic final_hit;
    logic keep;

    assign source_tag = tag[k*TAG_W +: TAG_W];
    assign mask = mask_now[k*LOCAL_BUSES +: LOCAL_BUSES];

    for (genvar b = 0; b < LOCAL_BUSES; b++) begin : g_bus
      assign match[b] = bus_valid[b] & (bus_tag[b*TAG_W +: TAG_W] == source_tag);
    end

    for (genvar c = 0; c < CPL; c++) begin : g_completion
      assign done[c] = cpl_valid[c] & (cpl_tag[c*TAG_W +: TAG_W] == source_tag);
    end

    assign final_hit = (|(match & bus_final)) | (|done);
    assign keep = ready_now[k] & ((mask == '0) | (|(mask & ~bus_cancel)));
    assign settled_in[k] = final_hit | keep;
    assign mask_in[k*LOCAL_BUSES +: LOCAL_BUSES] = settled_in[k] ? '0 : (match & ~bus_final);

    // Any match sets the source, final or not, which keeps the late buses short
    assign ready_in[k] = keep | (|done) | (|match);
  end

  // Load the entries, new ones from their write port
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [1:0] entry_ready;
    logic [1:0] entry_settled;
    logic [1:0] hit;

    for (genvar s = 0; s < 2; s++) begin : g_side
      localparam int OWN = 2 * e + s;
      localparam int PORT0 = 2 * ENTRIES + s;
      localparam int PORT1 = 2 * ENTRIES + 2 + s;

      logic [LOCAL_BUSES-1:0] entry_mask;
      logic ready_reg;
      logic [LOCAL_BUSES-1:0] mask_reg;

      assign entry_ready[s] = allocate0[e] ? ready_in[PORT0] : allocate1[e] ? ready_in[PORT1] : ready_in[OWN];
      assign entry_settled[s] = allocate0[e] ? settled_in[PORT0] : allocate1[e] ? settled_in[PORT1] : settled_in[OWN];
      assign entry_mask = allocate0[e] ? mask_in[PORT0*LOCAL_BUSES +: LOCAL_BUSES] : allocate1[e] ? mask_in[PORT1*LOCAL_BUSES +: LOCAL_BUSES] : mask_in[OWN*LOCAL_BUSES +: LOCAL_BUSES];

      always_ff @(posedge clk) begin
        ready_reg <= entry_ready[s];
        mask_reg <= entry_mask;
      end

      assign ready_q[OWN] = ready_reg;
      assign mask_q[OWN*LOCAL_BUSES +: LOCAL_BUSES] = mask_reg;

      // Flag a cancel on any bus of the mask
      assign hit[s] = |(mask_q[OWN*LOCAL_BUSES +: LOCAL_BUSES] & bus_cancel);
    end

    assign ready_next[e] = &entry_ready;
    assign settled_next[e] = &entry_settled;
    assign cancel_hit[e] = |hit;
  end

endmodule

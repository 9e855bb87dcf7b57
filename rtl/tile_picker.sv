// Tile picker and pending set

module tile_picker
  import sched_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic policy,
  input  logic [ENTRIES-1:0] pick,
  input  logic [ENTRIES-1:0] poison,
  input  logic pick_many,
  input  logic [ENTRIES-1:0] valid_next,
  input  logic [ENTRIES-1:0] settled_next,
  input  logic [ENTRIES*(ENTRIES-1)/2-1:0] first_older,
  output logic [ENTRIES-1:0] pend,
  output logic [ENTRIES-1:0] grant,
  output logic base_empty
);

  logic [ENTRIES-1:0] base;
  logic [ENTRIES-1:0] joining;
  logic [ENTRIES-1:0] grant_next;

  // Keep the pending entries and add the unpoisoned colliders
  assign base = (pend & ~grant) | (pick & ~poison & {ENTRIES{pick_many}});
  assign base_empty = ~|base;

  // Let settled entries join while the base set is busy
  assign joining = valid_next & ~pend & settled_next & {ENTRIES{~base_empty}};

  // Grant the oldest or the lowest entry of the base set
  for (genvar e = 0; e < ENTRIES; e++) begin : g_candidate
    logic [ENTRIES-1:0] ahead;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_other
      if (j < e) begin : g_lower
        assign ahead[j] = policy | first_older[j*(2*ENTRIES-j-1)/2 + e-j-1];
      end else if (j > e) begin : g_higher
        assign ahead[j] = ~policy & ~first_older[e*(2*ENTRIES-e-1)/2 + j-e-1];
      end else begin : g_self
        assign ahead[j] = 1'b0;
      end
    end

    assign grant_next[e] = base[e] & ~|(base & ahead);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pend <= '0;
      grant <= '0;
    end else begin
      pend <= base | joining;
      grant <= grant_next;
    end
  end

endmodule

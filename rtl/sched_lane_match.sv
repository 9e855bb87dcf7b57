// Write lane wakeup matches

module sched_lane_match
  import sched_pkg::*;
(
  input  logic                         clk,

  // source tags of the beat in C1
  input  logic [2*SLOTS*TAG_W-1:0]     read_tag,

  // confirmations and completions of this cycle
  input  logic [PORTS-1:0]             confirm_valid,
  input  logic [PORTS*TAG_W-1:0]       confirm_tag,
  input  logic [CPL-1:0]               completion_valid,
  input  logic [CPL*TAG_W-1:0]         completion_tag,

  // one bit for each source of each slot, which the lanes select by the slot they took
  output logic [2*SLOTS-1:0]           slot_hit
);

  localparam int READS = 2 * SLOTS;

  logic [READS-1:0][TAG_W-1:0] tag;

  // Keep the beat's source tags for the cycle in which its operations are in the lanes
  // Matching the twelve sources of the beat here, beside the confirmations, sends the lanes twelve
  // bits. Matching each lane's own tags took every confirmation and completion tag to all four
  // columns, and the north strip's global route overflowed.
  always_ff @(posedge clk) begin
    tag <= read_tag;
  end

  // Match each source against the confirmations and the completion register
  for (genvar r = 0; r < READS; r++) begin : source

    logic [PORTS-1:0] confirm_hit;
    logic [CPL-1:0]   completion_hit;

    for (genvar t = 0; t < PORTS; t++) begin : confirm
      assign confirm_hit[t] = confirm_valid[t] && (confirm_tag[t*TAG_W +: TAG_W] == tag[r]);
    end

    for (genvar c = 0; c < CPL; c++) begin : completion
      assign completion_hit[c] = completion_valid[c] && (completion_tag[c*TAG_W +: TAG_W] == tag[r]);
    end

    assign slot_hit[r] = |confirm_hit || |completion_hit;

  end

endmodule

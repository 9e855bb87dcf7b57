// Write lane wakeup matches

module sched_lane_match
  import sched_pkg::*;
(
  input  logic                                clk,

  // operations steered in C1
  input  logic [PORTS*WRITE_PORTS*WORD_W-1:0] steer_word,

  // confirmations and completions of this cycle
  input  logic [PORTS-1:0]                    confirm_valid,
  input  logic [PORTS*TAG_W-1:0]              confirm_tag,
  input  logic [CPL-1:0]                      completion_valid,
  input  logic [CPL*TAG_W-1:0]                completion_tag,

  // one bit for each source of each lane
  output logic [PORTS*WRITE_PORTS*2-1:0]      wakeup_hit
);

  localparam int SOURCES = PORTS * WRITE_PORTS * 2;

  logic [SOURCES-1:0][TAG_W-1:0] tag;

  // Keep a copy of the lanes' source tags beside the confirmations
  // The lanes sit above their tiles across the die. Matching here sends each lane one bit a source,
  // where matching in the lanes took every confirmation and completion tag to all four columns.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS * WRITE_PORTS; lane++) begin
      for (int j = 0; j < 2; j++) begin
        tag[2*lane+j] <= steer_word[lane*WORD_W+PAYLOAD_W+(j+1)*TAG_W +: TAG_W];
      end
    end
  end

  // Match each source against the confirmations and the completion register
  for (genvar s = 0; s < SOURCES; s++) begin : source

    logic [PORTS-1:0] confirm_hit;
    logic [CPL-1:0]   completion_hit;

    for (genvar t = 0; t < PORTS; t++) begin : confirm
      assign confirm_hit[t] = confirm_valid[t] && (confirm_tag[t*TAG_W +: TAG_W] == tag[s]);
    end

    for (genvar c = 0; c < CPL; c++) begin : completion
      assign completion_hit[c] = completion_valid[c] && (completion_tag[c*TAG_W +: TAG_W] == tag[s]);
    end

    assign wakeup_hit[s] = |confirm_hit || |completion_hit;

  end

endmodule

// Tile issue word

module tile_issue
  import sched_pkg::*;
(
  input  logic [ENTRIES-1:0] grant,
  input  logic [ENTRIES-1:0] pick,
  input  logic [ENTRIES-1:0] poison,
  input  logic pick_lone,
  input  logic [ENTRIES*PAYLOAD_W-1:0] entry_payload,
  input  logic [ENTRIES*TAG_W-1:0] entry_dst,
  input  logic [2*ENTRIES*TAG_W-1:0] entry_source,
  output logic [ENTRIES-1:0] issued,
  output logic issue_valid,
  output logic [WORD_W-1:0] issue_word
);

  // Issue the grant or a lone unpoisoned requester
  assign issued = grant | (pick & ~poison & {ENTRIES{pick_lone}});
  assign issue_valid = |issued;

  // Select the word of the issued entry
  always_comb begin
    issue_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      issue_word = issue_word | ({entry_source[(2*e+1)*TAG_W +: TAG_W], entry_source[(2*e)*TAG_W +: TAG_W], entry_dst[e*TAG_W +: TAG_W], entry_payload[e*PAYLOAD_W +: PAYLOAD_W]} & {WORD_W{issued[e]}});
    end
  end

endmodule

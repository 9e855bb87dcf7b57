// Register scoreboard

module sched_scoreboard
  import sched_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // source tags of the beat arriving in C0, and of the beat in C1
  input  logic [2*SLOTS*TAG_W-1:0]     next_read_tag,
  input  logic [2*SLOTS*TAG_W-1:0]     read_tag,
  output logic [2*SLOTS-1:0]           read_ready,

  // confirmed broadcasts and completions of this cycle
  input  logic [PORTS-1:0]             confirm_valid,
  input  logic [PORTS*TAG_W-1:0]       confirm_tag,
  input  logic [CPL-1:0]               completion_valid,
  input  logic [CPL*TAG_W-1:0]         completion_tag,

  // destinations of the beat in C1
  input  logic [SLOTS-1:0]             clear_valid,
  input  logic [SLOTS*TAG_W-1:0]       clear_tag
);

  localparam int READS = 2 * SLOTS;
  localparam int GROUPS = 1 << (TAG_W / 2);

  logic [TAGS-1:0]         ready;
  logic [TAGS-1:0]         set;
  logic [TAGS-1:0]         clear;
  logic [PORTS-1:0]        cleared;
  logic [PORTS-1:0]        held_valid;
  logic [PORTS*TAG_W-1:0]  held_tag;
  logic [READS-1:0][GROUPS-1:0] low_select;
  logic [READS-1:0][GROUPS-1:0] high_select;

  // Drop a confirmation whose tag a slot of the same beat clears
  for (genvar t = 0; t < PORTS; t++) begin : drop

    logic [SLOTS-1:0] same;

    for (genvar s = 0; s < SLOTS; s++) begin : slot
      assign same[s] = clear_valid[s] && (clear_tag[s*TAG_W +: TAG_W] == confirm_tag[t*TAG_W +: TAG_W]);
    end

    assign cleared[t] = |same;

  end

  // Hold the confirmations for a cycle before they set their bits
  // Each confirmation carries a live cancel, which arrives late from the tiles. Set from a register,
  // the 256 bits keep that cancel off their logic, and the reads bypass the held confirmations.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid <= confirm_valid & ~cleared;
    end
  end

  always_ff @(posedge clk) begin
    held_tag <= confirm_tag;
  end

  // Decode the setters and the clears
  always_comb begin
    set = '0;
    for (int t = 0; t < PORTS; t++) begin
      if (held_valid[t]) begin
        set[held_tag[t*TAG_W +: TAG_W]] = 1'b1;
      end
    end
    for (int c = 0; c < CPL; c++) begin
      if (completion_valid[c]) begin
        set[completion_tag[c*TAG_W +: TAG_W]] = 1'b1;
      end
    end
  end

  always_comb begin
    clear = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (clear_valid[s]) begin
        clear[clear_tag[s*TAG_W +: TAG_W]] = 1'b1;
      end
    end
  end

  // Let a clear win over a set of the same tag
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '1;
    end else begin
      ready <= (ready | set) & ~clear;
    end
  end

  // Decode both halves of each tag as the beat arrives
  // The decode in C0 takes the select fan-out off the read path of C1. Each select bit drives one
  // gate a group.
  always_ff @(posedge clk) begin
    for (int r = 0; r < READS; r++) begin
      low_select[r] <= GROUPS'(1) << next_read_tag[r*TAG_W +: TAG_W/2];
      high_select[r] <= GROUPS'(1) << next_read_tag[r*TAG_W+TAG_W/2 +: TAG_W/2];
    end
  end

  // Read every source through a flat mux, then bypass the held and this cycle's setters
  for (genvar r = 0; r < READS; r++) begin : read

    logic [TAG_W-1:0]   tag;
    logic [GROUPS-1:0]  group;
    logic [PORTS-1:0]   confirm_hit;
    logic [PORTS-1:0]   held_hit;
    logic [CPL-1:0]     completion_hit;

    assign tag = read_tag[r*TAG_W +: TAG_W];

    for (genvar g = 0; g < GROUPS; g++) begin : row
      assign group[g] = |(ready[g*GROUPS +: GROUPS] & low_select[r]);
    end

    for (genvar t = 0; t < PORTS; t++) begin : confirm
      assign confirm_hit[t] = confirm_valid[t] && (confirm_tag[t*TAG_W +: TAG_W] == tag);
    end

    for (genvar t = 0; t < PORTS; t++) begin : held
      assign held_hit[t] = held_valid[t] && (held_tag[t*TAG_W +: TAG_W] == tag);
    end

    for (genvar c = 0; c < CPL; c++) begin : completion
      assign completion_hit[c] = completion_valid[c] && (completion_tag[c*TAG_W +: TAG_W] == tag);
    end

    assign read_ready[r] = |(group & high_select[r]) || (|confirm_hit) || (|held_hit) || (|completion_hit);

  end

endmodule

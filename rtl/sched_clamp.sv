// Vector tile clamps

module sched_clamp
  import sched_pkg::*;
#(
  parameter int TILE = HALF
) (
  // low to clamp
  input  logic                    enable,

  // tile outputs
  input  logic                    tile_bus_valid,
  input  logic [TAG_W-1:0]        tile_bus_tag,
  input  logic                    tile_bus_final,
  input  logic                    tile_bus_cancel,
  input  logic                    tile_issue_valid,
  input  logic [WORD_W-1:0]       tile_issue_word,
  input  logic [TILE_CHAINS-1:0]  tile_scan_out,

  // clamped outputs
  output logic                    bus_valid,
  output logic [TAG_W-1:0]        bus_tag,
  output logic                    bus_final,
  output logic                    bus_cancel,
  output logic                    issue_valid,
  output logic [WORD_W-1:0]       issue_word,
  output logic [TILE_CHAINS-1:0]  scan_out
);

  localparam int BITS = TAG_W + WORD_W + TILE_CHAINS + 4;

  logic [BITS-1:0] raw;
  logic [BITS-1:0] clamped;

  assign raw = {tile_scan_out, tile_issue_word, tile_issue_valid, tile_bus_cancel, tile_bus_final, tile_bus_tag,
                tile_bus_valid};
  assign {scan_out, issue_word, issue_valid, bus_cancel, bus_final, bus_tag, bus_valid} = clamped;

  // Gate every bit with its own cell, named after the tile for placement
  case (TILE)
    4: begin : u_tile_4_clamp
      for (genvar i = 0; i < BITS; i++) begin : gate
        AND2x2_ASAP7_75t_R u_and (.A(raw[i]), .B(enable), .Y(clamped[i]));
      end
    end
    5: begin : u_tile_5_clamp
      for (genvar i = 0; i < BITS; i++) begin : gate
        AND2x2_ASAP7_75t_R u_and (.A(raw[i]), .B(enable), .Y(clamped[i]));
      end
    end
    6: begin : u_tile_6_clamp
      for (genvar i = 0; i < BITS; i++) begin : gate
        AND2x2_ASAP7_75t_R u_and (.A(raw[i]), .B(enable), .Y(clamped[i]));
      end
    end
    7: begin : u_tile_7_clamp
      for (genvar i = 0; i < BITS; i++) begin : gate
        AND2x2_ASAP7_75t_R u_and (.A(raw[i]), .B(enable), .Y(clamped[i]));
      end
    end
  endcase

endmodule

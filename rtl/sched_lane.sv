// Write lanes of one tile

module sched_lane
  import sched_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                                clk,
  input  logic                                rst,

  // operations steered in C1
  input  logic [WRITE_PORTS-1:0]              steer_valid,
  input  logic [WRITE_PORTS*WORD_W-1:0]       steer_word,
  input  logic [WRITE_PORTS-1:0]              steer_bcast,
  input  logic [WRITE_PORTS*2-1:0]            steer_ready,
  input  logic [WRITE_PORTS*2-1:0]            steer_blocked,
  input  logic [WRITE_PORTS*SLOTS-1:0]        steer_slot,

  // raw buses of this cycle after the clamps
  input  logic [PORTS-1:0]                    bus_valid,
  input  logic [PORTS*TAG_W-1:0]              bus_tag,
  input  logic [PORTS-1:0]                    bus_final,

  // confirmations and completions of this cycle that match each source of each slot
  input  logic [2*SLOTS-1:0]                  slot_hit,

  // the tile's write ports
  output logic [WRITE_PORTS-1:0]              wr_valid,
  output logic [WRITE_PORTS*PAYLOAD_W-1:0]    wr_payload,
  output logic [WRITE_PORTS*TAG_W-1:0]        wr_dst,
  output logic [WRITE_PORTS*TAG_W-1:0]        wr_src0,
  output logic [WRITE_PORTS*TAG_W-1:0]        wr_src1,
  output logic [WRITE_PORTS-1:0]              wr_bcast,
  output logic [WRITE_PORTS*2-1:0]            wr_ready,
  output logic [WRITE_PORTS*2*NEAR_BUSES-1:0] wr_mask
);

  localparam int BASE = (TILE / HALF) * HALF;
  localparam int POSITION = TILE % HALF;

  logic [WRITE_PORTS-1:0]              valid;
  logic [WRITE_PORTS-1:0][WORD_W-1:0]  word;
  logic [WRITE_PORTS-1:0]              bcast;
  logic [WRITE_PORTS-1:0][1:0]         ready;
  logic [WRITE_PORTS-1:0][1:0]         blocked;
  logic [WRITE_PORTS-1:0][SLOTS-1:0]   slot;
  logic [NEAR_BUSES-1:0]               near_valid;
  logic [NEAR_BUSES-1:0][TAG_W-1:0]    near_tag;
  logic [NEAR_BUSES-1:0]               near_final;

  // Register the steered operations
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= steer_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= steer_word;
    bcast <= steer_bcast;
    ready <= steer_ready;
    blocked <= steer_blocked;
    slot <= steer_slot;
  end

  // Take the half's buses in the tile's local order: the tile, then its peers
  for (genvar b = 0; b < NEAR_BUSES; b++) begin : near
    localparam int SOURCE = (b == 0) ? TILE : BASE + ((b - 1 < POSITION) ? b - 1 : b);
    assign near_valid[b] = bus_valid[SOURCE];
    assign near_tag[b] = bus_tag[SOURCE*TAG_W +: TAG_W];
    assign near_final[b] = bus_final[SOURCE];
  end

  for (genvar w = 0; w < WRITE_PORTS; w++) begin : write

    assign wr_valid[w] = valid[w];
    assign wr_payload[w*PAYLOAD_W +: PAYLOAD_W] = word[w][0 +: PAYLOAD_W];
    assign wr_dst[w*TAG_W +: TAG_W] = word[w][PAYLOAD_W +: TAG_W];
    assign wr_src0[w*TAG_W +: TAG_W] = word[w][PAYLOAD_W+TAG_W +: TAG_W];
    assign wr_src1[w*TAG_W +: TAG_W] = word[w][PAYLOAD_W+2*TAG_W +: TAG_W];
    assign wr_bcast[w] = bcast[w];

    // Match each source against this cycle's buses of the half
    for (genvar j = 0; j < 2; j++) begin : source

      logic [TAG_W-1:0]      tag;
      logic [SLOTS-1:0]      slot_term;
      logic                  wakeup_hit;
      logic [NEAR_BUSES-1:0] hit;
      logic                  settled;

      assign tag = word[w][PAYLOAD_W+(j+1)*TAG_W +: TAG_W];

      // Take the confirmation and completion match of the slot that the operation came from
      for (genvar s = 0; s < SLOTS; s++) begin : from_slot
        assign slot_term[s] = slot[w][s] && slot_hit[2*s+j];
      end

      assign wakeup_hit = |slot_term;

      for (genvar b = 0; b < NEAR_BUSES; b++) begin : compare
        assign hit[b] = near_valid[b] && (near_tag[b] == tag);
      end

      // Put the late matches last: any hit readies an open source, and a final one settles it
      assign settled = ready[w][j] || wakeup_hit || |(hit & near_final);

      assign wr_ready[2*w+j] = !blocked[w][j] && (ready[w][j] || wakeup_hit || |hit);
      assign wr_mask[(2*w+j)*NEAR_BUSES +: NEAR_BUSES] = (blocked[w][j] || settled) ? '0 : (hit & ~near_final);

    end

  end

endmodule

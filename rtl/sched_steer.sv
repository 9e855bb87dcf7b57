// Steering crossbar

module sched_steer
  import sched_pkg::*;
(
  input  logic [SLOTS-1:0]                            slot_accept,
  input  logic [SLOTS-1:0]                            slot_second,
  input  logic [SLOTS*PORTS-1:0]                      slot_target,
  input  logic [SLOTS*WORD_W-1:0]                     slot_word,
  input  logic [SLOTS-1:0]                            slot_bcast,
  input  logic [2*SLOTS-1:0]                          slot_ready,
  input  logic [2*SLOTS*NEAR_BUSES-1:0]               slot_mask,

  // write ports of the eight tiles
  output logic [PORTS*WRITE_PORTS-1:0]                wr_valid,
  output logic [PORTS*WRITE_PORTS*PAYLOAD_W-1:0]      wr_payload,
  output logic [PORTS*WRITE_PORTS*TAG_W-1:0]          wr_dst,
  output logic [PORTS*WRITE_PORTS*TAG_W-1:0]          wr_src0,
  output logic [PORTS*WRITE_PORTS*TAG_W-1:0]          wr_src1,
  output logic [PORTS*WRITE_PORTS-1:0]                wr_bcast,
  output logic [PORTS*WRITE_PORTS*2-1:0]              wr_ready,
  output logic [PORTS*WRITE_PORTS*2*NEAR_BUSES-1:0]   wr_mask
);

  // Put a mask into a tile's local order: the tile itself, then its three peers
  function automatic logic [NEAR_BUSES-1:0] local_order(input logic [NEAR_BUSES-1:0] mask,
                                                         input int position);
    logic [NEAR_BUSES-1:0] result;
    int                    next;
    result[0] = mask[position];
    next = 1;
    for (int b = 0; b < NEAR_BUSES; b++) begin
      if (b != position) begin
        result[next] = mask[b];
        next = next + 1;
      end
    end
    return result;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : tile
    for (genvar w = 0; w < WRITE_PORTS; w++) begin : write

      localparam int LANE = p * WRITE_PORTS + w;

      logic [SLOTS-1:0]                    pick;
      logic [WORD_W-1:0]                   word;
      logic [2*NEAR_BUSES-1:0]             mask;
      logic [1:0]                          ready;
      logic [SLOTS-1:0][WORD_W-1:0]        word_term;
      logic [SLOTS-1:0]                    bcast_term;
      logic [SLOTS-1:0][1:0]               ready_term;
      logic [SLOTS-1:0][2*NEAR_BUSES-1:0]  mask_term;

      // Select the slot for this write port
      for (genvar s = 0; s < SLOTS; s++) begin : slot
        assign pick[s] = slot_accept[s] && slot_target[s*PORTS+p] && (slot_second[s] == (w == 1));
        assign word_term[s] = pick[s] ? slot_word[s*WORD_W +: WORD_W] : '0;
        assign bcast_term[s] = pick[s] && slot_bcast[s];
        assign ready_term[s] = pick[s] ? slot_ready[2*s +: 2] : 2'b00;
        assign mask_term[s][0 +: NEAR_BUSES] =
          pick[s] ? local_order(slot_mask[(2*s)*NEAR_BUSES +: NEAR_BUSES], p % HALF) : '0;
        assign mask_term[s][NEAR_BUSES +: NEAR_BUSES] =
          pick[s] ? local_order(slot_mask[(2*s+1)*NEAR_BUSES +: NEAR_BUSES], p % HALF) : '0;
      end

      // Merge the slots, which are one-hot
      always_comb begin
        word = '0;
        mask = '0;
        ready = 2'b00;
        for (int s = 0; s < SLOTS; s++) begin
          word = word | word_term[s];
          mask = mask | mask_term[s];
          ready = ready | ready_term[s];
        end
      end

      assign wr_bcast[LANE] = |bcast_term;
      assign wr_ready[2*LANE +: 2] = ready;
      assign wr_mask[2*NEAR_BUSES*LANE +: 2*NEAR_BUSES] = mask;
      assign wr_valid[LANE] = |pick;
      assign wr_payload[LANE*PAYLOAD_W +: PAYLOAD_W] = word[0 +: PAYLOAD_W];
      assign wr_dst[LANE*TAG_W +: TAG_W] = word[PAYLOAD_W +: TAG_W];
      assign wr_src0[LANE*TAG_W +: TAG_W] = word[PAYLOAD_W+TAG_W +: TAG_W];
      assign wr_src1[LANE*TAG_W +: TAG_W] = word[PAYLOAD_W+2*TAG_W +: TAG_W];

    end
  end

endmodule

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
  input  logic [2*SLOTS-1:0]                          slot_blocked,

  // write lanes of the eight tiles
  output logic [PORTS*WRITE_PORTS-1:0]                steer_valid,
  output logic [PORTS*WRITE_PORTS*WORD_W-1:0]         steer_word,
  output logic [PORTS*WRITE_PORTS-1:0]                steer_bcast,
  output logic [PORTS*WRITE_PORTS*2-1:0]              steer_ready,
  output logic [PORTS*WRITE_PORTS*2-1:0]              steer_blocked,
  output logic [PORTS*WRITE_PORTS*SLOTS-1:0]          steer_slot
);

  for (genvar p = 0; p < PORTS; p++) begin : tile
    for (genvar w = 0; w < WRITE_PORTS; w++) begin : write

      localparam int LANE = p * WRITE_PORTS + w;

      logic [SLOTS-1:0]              pick;
      logic [WORD_W-1:0]             word;
      logic [1:0]                    ready;
      logic [1:0]                    blocked;
      logic [SLOTS-1:0][WORD_W-1:0]  word_term;
      logic [SLOTS-1:0]              bcast_term;
      logic [SLOTS-1:0][1:0]         ready_term;
      logic [SLOTS-1:0][1:0]         blocked_term;

      // Select the slot for this write port
      for (genvar s = 0; s < SLOTS; s++) begin : slot
        assign pick[s] = slot_accept[s] && slot_target[s*PORTS+p] && (slot_second[s] == (w == 1));
        assign word_term[s] = pick[s] ? slot_word[s*WORD_W +: WORD_W] : '0;
        assign bcast_term[s] = pick[s] && slot_bcast[s];
        assign ready_term[s] = pick[s] ? slot_ready[2*s +: 2] : 2'b00;
        assign blocked_term[s] = pick[s] ? slot_blocked[2*s +: 2] : 2'b00;
      end

      // Merge the slots, which are one-hot
      always_comb begin
        word = '0;
        ready = 2'b00;
        blocked = 2'b00;
        for (int s = 0; s < SLOTS; s++) begin
          word = word | word_term[s];
          ready = ready | ready_term[s];
          blocked = blocked | blocked_term[s];
        end
      end

      assign steer_valid[LANE] = |pick;
      assign steer_slot[LANE*SLOTS +: SLOTS] = pick;
      assign steer_word[LANE*WORD_W +: WORD_W] = word;
      assign steer_bcast[LANE] = |bcast_term;
      assign steer_ready[2*LANE +: 2] = ready;
      assign steer_blocked[2*LANE +: 2] = blocked;

    end
  end

endmodule

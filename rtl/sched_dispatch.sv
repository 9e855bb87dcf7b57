// Dispatch stage

module sched_dispatch
  import sched_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [SLOTS-1:0]                disp_valid,
  input  logic [SLOTS*OP_W-1:0]           disp_op,

  // scoreboard reads and clears
  output logic [2*SLOTS*TAG_W-1:0]        next_read_tag,
  output logic [2*SLOTS*TAG_W-1:0]        read_tag,
  input  logic [2*SLOTS-1:0]              read_ready,
  output logic [SLOTS-1:0]                clear_valid,
  output logic [SLOTS*TAG_W-1:0]          clear_tag,

  // credits
  input  logic [PORTS*2-1:0]              allowance,
  output logic [PORTS*2-1:0]              accepted,

  // configuration packet
  output logic                            config_write,
  output logic [CFG_VRESET:0]             config_data,

  // slots towards the crossbar, target one-hot
  output logic [SLOTS-1:0]                slot_accept,
  output logic [SLOTS-1:0]                slot_second,
  output logic [SLOTS*PORTS-1:0]          slot_target,
  output logic [SLOTS*WORD_W-1:0]         slot_word,
  output logic [SLOTS-1:0]                slot_bcast,
  output logic [2*SLOTS-1:0]              slot_ready,
  output logic [2*SLOTS-1:0]              slot_blocked
);

  localparam int PORT_W = $clog2(PORTS);

  logic [SLOTS-1:0]                valid;
  logic [SLOTS-1:0][OP_W-1:0]      op;
  logic [SLOTS-1:0]                live;
  logic [SLOTS-1:0][PORT_W-1:0]    port;
  logic [SLOTS-1:0]                dst_live;
  logic [SLOTS-1:0][TAG_W-1:0]     dst;

  // Register the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    op <= disp_op;
  end

  // Take the packet out of the configuration slot
  assign config_write = valid[CONFIG_SLOT] && op[CONFIG_SLOT][OP_CONFIG];
  assign config_data = op[CONFIG_SLOT][CFG_VRESET:0];

  for (genvar s = 0; s < SLOTS; s++) begin : slot

    logic [SLOTS-1:0] ahead;
    logic [1:0]       limit;
    logic             first;
    logic             second;

    // Decode the operation
    if (s == CONFIG_SLOT) begin : config_slot
      assign live[s] = valid[s] && !op[s][OP_CONFIG];
    end else begin : plain_slot
      assign live[s] = valid[s];
    end

    assign port[s] = op[s][OP_PORT_LSB +: PORT_W];
    assign dst_live[s] = live[s] && op[s][OP_DST_VALID];
    assign dst[s] = op[s][OP_DST_LSB +: TAG_W];
    assign clear_valid[s] = dst_live[s];
    assign clear_tag[s*TAG_W +: TAG_W] = dst[s];

    // Count the operations of lower slots to the same port
    for (genvar k = 0; k < SLOTS; k++) begin : order
      if (k < s) begin : lower
        assign ahead[k] = live[k] && (port[k] == port[s]);
      end else begin : other
        assign ahead[k] = 1'b0;
      end
    end

    assign first = (ahead == '0);
    assign second = !first && ((ahead & (ahead - 1'b1)) == '0);

    // Accept the first two operations to a port that its credits cover
    assign limit = allowance[2*port[s] +: 2];
    assign slot_accept[s] = live[s] && (first ? (limit != 2'd0) : (second && (limit == 2'd2)));
    assign slot_second[s] = !first;

    for (genvar p = 0; p < PORTS; p++) begin : target
      assign slot_target[s*PORTS+p] = (port[s] == PORT_W'(p));
    end

    assign slot_word[s*WORD_W +: WORD_W] = op[s][WORD_W-1:0];
    assign slot_bcast[s] = op[s][OP_SINGLE] && op[s][OP_DST_VALID];

    // Form the state of each source
    for (genvar j = 0; j < 2; j++) begin : source

      logic [TAG_W-1:0] tag;
      logic             used;
      logic [SLOTS-1:0] earlier;
      logic             waits;

      localparam int TAG_LSB = (j == 0) ? OP_SRC0_LSB : OP_SRC1_LSB;
      localparam int USED_BIT = (j == 0) ? OP_SRC0_VALID : OP_SRC1_VALID;

      assign tag = op[s][TAG_LSB +: TAG_W];
      assign used = op[s][USED_BIT];
      assign read_tag[(2*s+j)*TAG_W +: TAG_W] = tag;
      assign next_read_tag[(2*s+j)*TAG_W +: TAG_W] = disp_op[s*OP_W+TAG_LSB +: TAG_W];

      // Wait for a destination of a lower slot in the same beat
      for (genvar k = 0; k < SLOTS; k++) begin : beat
        if (k < s) begin : lower
          assign earlier[k] = dst_live[k] && (dst[k] == tag);
        end else begin : other
          assign earlier[k] = 1'b0;
        end
      end

      assign waits = |earlier;

      // The write lane matches this cycle's buses in the next cycle
      assign slot_ready[2*s+j] = !used || (!waits && read_ready[2*s+j]);
      assign slot_blocked[2*s+j] = used && waits;

    end

  end

  // Count the accepted operations of each port
  for (genvar p = 0; p < PORTS; p++) begin : tally

    logic [SLOTS-1:0] taken;

    for (genvar s = 0; s < SLOTS; s++) begin : slot
      assign taken[s] = slot_accept[s] && slot_target[s*PORTS+p];
    end

    // Two at most, because the allowance never exceeds two
    assign accepted[2*p] = ^taken;
    assign accepted[2*p+1] = (taken != '0) && !(^taken);

  end

endmodule

// Tile write ports and entry store

module tile_write
  import sched_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [1:0] wr_valid,
  input  logic [2*PAYLOAD_W-1:0] wr_payload,
  input  logic [2*TAG_W-1:0] wr_dst,
  input  logic [2*TAG_W-1:0] wr_src0,
  input  logic [2*TAG_W-1:0] wr_src1,
  input  logic [1:0] wr_bcast,
  input  logic [3:0] wr_ready,
  input  logic [15:0] wr_mask,
  input  logic [ENTRIES-1:0] issued,
  output logic [1:0] stage_valid,
  output logic [ENTRIES-1:0] valid,
  output logic [ENTRIES-1:0] valid_next,
  output logic [ENTRIES-1:0] allocate0,
  output logic [ENTRIES-1:0] allocate1,
  output logic [3:0] stage_ready,
  output logic [15:0] stage_mask,
  output logic [4*TAG_W-1:0] stage_source,
  output logic [ENTRIES*PAYLOAD_W-1:0] entry_payload,
  output logic [ENTRIES*TAG_W-1:0] entry_dst,
  output logic [2*ENTRIES*TAG_W-1:0] entry_source,
  output logic [ENTRIES-1:0] entry_bcast
);

  logic [2*PAYLOAD_W-1:0] stage_payload;
  logic [2*TAG_W-1:0] stage_dst;
  logic [2*TAG_W-1:0] stage_src0;
  logic [2*TAG_W-1:0] stage_src1;
  logic [1:0] stage_bcast;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] lowest;
  logic [ENTRIES-1:0] rest;
  logic [ENTRIES-1:0] second;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] valid_in;
  logic [ENTRIES-1:0] lowest_q;
  logic [ENTRIES-1:0] second_q;

  // Register the write ports at the pins
  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= wr_valid;
  end

  always_ff @(posedge clk) begin
    stage_payload <= wr_payload;
    stage_dst <= wr_dst;
    stage_src0 <= wr_src0;
    stage_src1 <= wr_src1;
    stage_bcast <= wr_bcast;
    stage_ready <= wr_ready;
    stage_mask <= wr_mask;
  end

  // Free the issued entry and fill the new ones
  assign valid_next = (valid & ~issued) | allocate;
  assign valid_in = reset ? '0 : valid_next;

  always_ff @(posedge clk) begin
    valid <= valid_in;
  end

  // Find the two lowest free entries of the next cycle
  assign free = ~valid_in;
  assign lowest[0] = free[0];
  assign second[0] = 1'b0;

  for (genvar e = 1; e < ENTRIES; e++) begin : g_find
    assign lowest[e] = free[e] & ~|free[e-1:0];
    assign second[e] = rest[e] & ~|rest[e-1:0];
  end

  assign rest = free & ~lowest;

  always_ff @(posedge clk) begin
    lowest_q <= lowest;
    second_q <= second;
  end

  // Give port 0 the lowest free entry and port 1 the next one left
  assign allocate0 = lowest_q & {ENTRIES{stage_valid[0]}};
  assign allocate1 = (stage_valid[0] ? second_q : lowest_q) & {ENTRIES{stage_valid[1]}};
  assign allocate = allocate0 | allocate1;

  // Hand the write-stage sources to the wakeup, port by port
  assign stage_source = {stage_src1[TAG_W +: TAG_W], stage_src0[TAG_W +: TAG_W], stage_src1[0 +: TAG_W], stage_src0[0 +: TAG_W]};

  // Entry store, written only on allocation
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic take_port1;
    logic [PAYLOAD_W-1:0] payload_in;
    logic [TAG_W-1:0] dst_in;
    logic [TAG_W-1:0] src0_in;
    logic [TAG_W-1:0] src1_in;
    logic bcast_in;
    logic [PAYLOAD_W-1:0] payload_q;
    logic [TAG_W-1:0] dst_q;
    logic [TAG_W-1:0] src0_q;
    logic [TAG_W-1:0] src1_q;
    logic bcast_q;

    // Select the port without the allocation, which is late. Port 1 can
    // write this entry only if it is the second free one or port 0 is idle.
    assign take_port1 = second_q[e] | ~stage_valid[0];
    assign payload_in = take_port1 ? stage_payload[PAYLOAD_W +: PAYLOAD_W] : stage_payload[0 +: PAYLOAD_W];
    assign dst_in = take_port1 ? stage_dst[TAG_W +: TAG_W] : stage_dst[0 +: TAG_W];
    assign src0_in = take_port1 ? stage_src0[TAG_W +: TAG_W] : stage_src0[0 +: TAG_W];
    assign src1_in = take_port1 ? stage_src1[TAG_W +: TAG_W] : stage_src1[0 +: TAG_W];
    assign bcast_in = take_port1 ? stage_bcast[1] : stage_bcast[0];

    sched_clock_gate u_clock_gate (
      .clk(clk),
      .enable(allocate[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload_q <= payload_in;
      dst_q <= dst_in;
      src0_q <= src0_in;
      src1_q <= src1_in;
      bcast_q <= bcast_in;
    end

    assign entry_payload[e*PAYLOAD_W +: PAYLOAD_W] = payload_q;
    assign entry_dst[e*TAG_W +: TAG_W] = dst_q;
    assign entry_source[(2*e)*TAG_W +: TAG_W] = src0_q;
    assign entry_source[(2*e+1)*TAG_W +: TAG_W] = src1_q;
    assign entry_bcast[e] = bcast_q;
  end

endmodule

// Tile requests and wakeup bus

module tile_request
  import sched_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [ENTRIES-1:0] valid_next,
  input  logic [ENTRIES-1:0] ready_next,
  input  logic [ENTRIES-1:0] cancel_hit,
  input  logic base_empty,
  input  logic [ENTRIES-1:0] grant,
  input  logic [ENTRIES-1:0] entry_bcast,
  input  logic [ENTRIES*TAG_W-1:0] entry_dst,
  output logic [ENTRIES-1:0] request,
  output logic [ENTRIES-1:0] pick,
  output logic [ENTRIES-1:0] poison,
  output logic pick_lone,
  output logic pick_many,
  output logic bus_valid,
  output logic [TAG_W-1:0] bus_tag,
  output logic bus_final,
  output logic bus_cancel
);

  logic [ENTRIES-1:0] pair;
  logic collide;
  logic [ENTRIES-1:0] poison_now;
  logic [ENTRIES-1:0] eligible;
  logic cancel_q;
  logic [ENTRIES-1:0] drive;

  // Detect more than one request
  assign pair[0] = 1'b0;

  for (genvar e = 1; e < ENTRIES; e++) begin : g_pair
    assign pair[e] = request[e] & (|request[e-1:0]);
  end

  assign collide = |pair;

  // Poison a request whose masks see a cancel
  assign poison_now = request & cancel_hit;

  // Gate the next requests from flops alone
  assign eligible = valid_next & ~request & {ENTRIES{~collide & base_empty & ~reset}};

  always_ff @(posedge clk) begin
    request <= eligible & ready_next;
  end

  // Hand the requests to the picker
  always_ff @(posedge clk) begin
    if (reset) begin
      pick <= '0;
      poison <= '0;
      pick_lone <= 1'b0;
      pick_many <= 1'b0;
      cancel_q <= 1'b0;
    end else begin
      pick <= request;
      poison <= poison_now;
      pick_lone <= (|request) & ~collide;
      pick_many <= collide;
      cancel_q <= collide | (|poison_now);
    end
  end

  // Drive the own bus
  assign drive = entry_bcast & (request | grant);

  always_comb begin
    bus_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      bus_tag = bus_tag | (entry_dst[e*TAG_W +: TAG_W] & {TAG_W{drive[e]}});
    end
  end

  assign bus_valid = |drive;
  assign bus_final = |(entry_bcast & grant);
  assign bus_cancel = cancel_q;

endmodule

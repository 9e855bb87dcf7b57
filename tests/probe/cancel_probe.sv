// Cancel-bound probe

`timescale 1ns/1ps

module cancel_probe
  import sched_pkg::*;
(
  input logic clk,
  input logic [PORTS-1:0] reset,
  input logic [PORTS-1:0][ENTRIES-1:0] valid,
  input logic [PORTS-1:0][2*ENTRIES-1:0] ready,
  input logic [PORTS-1:0][2*ENTRIES*LOCAL_BUSES-1:0] mask,
  input logic [PORTS-1:0][2*ENTRIES*TAG_W-1:0] source,
  input logic [PORTS-1:0][WRITE_PORTS-1:0] stage_valid,
  input logic [PORTS-1:0][2*WRITE_PORTS*NEAR_BUSES-1:0] stage_mask,
  input logic [PORTS-1:0][2*WRITE_PORTS*TAG_W-1:0] stage_source,
  input logic [PORTS-1:0][ENTRIES-1:0] allocate0,
  input logic [PORTS-1:0][ENTRIES-1:0] allocate1,
  input logic [PORTS-1:0][ENTRIES-1:0] bcast,
  input logic [PORTS-1:0][ENTRIES-1:0] request,
  input logic [PORTS-1:0][ENTRIES-1:0] pick,
  input logic [PORTS-1:0][ENTRIES-1:0] poison,
  input logic [PORTS-1:0][ENTRIES-1:0] issued,
  input logic [PORTS-1:0][LOCAL_BUSES-1:0] bus_valid,
  input logic [PORTS-1:0][LOCAL_BUSES*TAG_W-1:0] bus_tag,
  input logic [PORTS-1:0][LOCAL_BUSES-1:0] bus_final,
  input logic [PORTS-1:0][LOCAL_BUSES-1:0] bus_cancel,
  input logic [PORTS-1:0][CPL-1:0] cpl_valid,
  input logic [PORTS-1:0][CPL*TAG_W-1:0] cpl_tag,
  input logic top_reset
);

  localparam int SOURCES = 2 * ENTRIES;
  localparam int REPORTED = 10;

  typedef struct {
    int tile;
    int cycle;
    logic [TAG_W-1:0] tag;
    int requests;
    int last;
  } victim_t;

  // A victim whose cancel a tile has still to see
  typedef struct {
    int victim;
    int tile;
  } arrival_t;

  // A ready bit that a victim's broadcast set, and where it lives now
  typedef struct {
    int victim;
    int tile;
    int index;
    int bus;
    int start;
    bit far;
    bit justified;
    bit leaves;
    int next;
  } effect_t;

  // A request made on a victim, due to be killed at its pick
  typedef struct {
    int victim;
    int tile;
    int entry;
    int cycle;
  } request_t;

  victim_t victims[$];
  arrival_t arrivals[$];
  effect_t effects[$];
  request_t requests_on[$];

  int cycle;
  int bound;
  int problems;
  int victim_requests;
  int same_bits;
  int far_bits;
  int stage_bits;
  int kills;
  int cleared;
  int superseded;
  int worst_same;
  int worst_far;
  int worst_kill;
  logic [PORTS-1:0][LOCAL_BUSES-1:0] spoke;
  logic [PORTS-1:0][LOCAL_BUSES*TAG_W-1:0] spoke_tag;
  int spoke_requests[PORTS];

  initial begin
    bound = 4;
    void'($value$plusargs("bound=%d", bound));
    cycle = 0;
    problems = 0;
    victim_requests = 0;
    same_bits = 0;
    far_bits = 0;
    stage_bits = 0;
    kills = 0;
    cleared = 0;
    superseded = 0;
    worst_same = 0;
    worst_far = 0;
    worst_kill = 0;
    spoke = '0;
    $display("probe: watching %0d tiles of %0d entries, bound %0d cycles", PORTS, ENTRIES, bound);
  end

  // Find the tile that drives a bus of a tile: own, peers, then the other half
  function automatic int bus_tile(int tile, int bus);
    int position;

    position = tile % HALF;
    if (bus == 0) begin
      return tile;
    end
    if (bus < NEAR_BUSES) begin
      return tile - position + (bus - 1 < position ? bus - 1 : bus);
    end
    return (tile < HALF ? HALF : 0) + bus - NEAR_BUSES;
  endfunction

  function automatic logic [TAG_W-1:0] source_tag(int tile, int index);
    if (index < SOURCES) begin
      return source[tile][index*TAG_W +: TAG_W];
    end
    return stage_source[tile][(index-SOURCES)*TAG_W +: TAG_W];
  endfunction

  function automatic logic [LOCAL_BUSES-1:0] source_mask(int tile, int index);
    if (index < SOURCES) begin
      return mask[tile][index*LOCAL_BUSES +: LOCAL_BUSES];
    end
    return LOCAL_BUSES'(stage_mask[tile][(index-SOURCES)*NEAR_BUSES +: NEAR_BUSES]);
  endfunction

  function automatic void problem(string text);
    problems++;
    if (problems <= REPORTED) begin
      $display("PROBE ERROR cycle %0d %s", cycle, text);
    end
  endfunction

  // Record every valid source whose mask holds the victim's bus
  function automatic void take_effects(int id, int tile, int bus);
    bit far;
    effect_t item;

    far = tile / HALF != victims[id].tile / HALF;
    for (int index = 0; index < SOURCES; index++) begin
      if (valid[tile][index/2] && mask[tile][index*LOCAL_BUSES + bus]) begin
        item = '{victim: id, tile: tile, index: index, bus: bus, start: cycle, far: far, justified: 0, leaves: 0,
                 next: -1};
        effects.push_back(item);
        if (far) begin
          far_bits++;
        end else begin
          same_bits++;
        end
      end
    end
    for (int k = 0; k < 2 * WRITE_PORTS; k++) begin
      if (bus < NEAR_BUSES && stage_valid[tile][k/2] && stage_mask[tile][k*NEAR_BUSES + bus]) begin
        item = '{victim: id, tile: tile, index: SOURCES + k, bus: bus, start: cycle, far: far, justified: 0,
                 leaves: 0, next: -1};
        effects.push_back(item);
        stage_bits++;
      end
    end
  endfunction

  function automatic void extend(int id, int last);
    if (last > victims[id].last) begin
      victims[id].last = last;
    end
  endfunction

  // End an effect at the end of last cycle
  function automatic void close(effect_t item);
    int count;

    if (item.justified) begin
      superseded++;
    end else begin
      cleared++;
    end
    extend(item.victim, cycle - 1);
    count = cycle - victims[item.victim].cycle;
    if (item.far && count > worst_far) begin
      worst_far = count;
    end
    if (!item.far && count > worst_same) begin
      worst_same = count;
    end
  endfunction

  always @(negedge clk) begin
    effect_t item;
    effect_t kept[$];
    request_t call;
    request_t waiting[$];
    arrival_t arrival;
    arrival_t waiting_arrivals[$];
    int found;
    int id;
    bit seen[longint];
    logic [TAG_W-1:0] tag;
    logic [LOCAL_BUSES-1:0] held;
    logic [LOCAL_BUSES-1:0] others;
    int tile;
    int entry;
    int side;
    victim_t victim;

    cycle++;
    seen.delete();
    if (!$isunknown(reset)) begin

      // Close the effects checked last cycle
      kept = {};
      foreach (effects[n]) begin
        item = effects[n];
        entry = item.next / 2;
        if (item.leaves && !item.justified) begin
          problem($sformatf("tile %0d entry %0d issued while a ready bit of victim %0d (tile %0d, cycle %0d) stood",
                            item.tile, item.index / 2, item.victim, victims[item.victim].tile,
                            victims[item.victim].cycle));
          close(item);
        end else if (item.justified || item.next < 0 || !valid[item.tile][entry]
                     || !ready[item.tile][item.next]) begin
          close(item);
        end else begin
          item.index = item.next;
          kept.push_back(item);
        end
      end
      effects = kept;

      // Find the victims, the requests of last cycle whose broadcast cancels now
      for (int t = 0; t < PORTS; t++) begin
        if (spoke[t][0] && bus_cancel[t][0]) begin
          victim = '{tile: t, cycle: cycle - 1, tag: spoke_tag[t][0 +: TAG_W], requests: spoke_requests[t],
                     last: cycle - 1};
          victims.push_back(victim);
          victim_requests += spoke_requests[t];
          for (int u = 0; u < PORTS; u++) begin
            arrival = '{victim: victims.size() - 1, tile: u};
            arrivals.push_back(arrival);
          end
        end
      end

      // Take the effects where a tile sees the cancel of a broadcast it saw, oldest victim first
      for (int u = 0; u < PORTS; u++) begin
        for (int b = 0; b < LOCAL_BUSES; b++) begin
          if (spoke[u][b] && bus_cancel[u][b]) begin
            found = -1;
            foreach (arrivals[n]) begin
              if (found < 0 && arrivals[n].tile == u && victims[arrivals[n].victim].tile == bus_tile(u, b)) begin
                found = n;
              end
            end
            if (found < 0) begin
              problem($sformatf("tile %0d saw a cancel on bus %0d that no victim of tile %0d explains", u, b,
                                bus_tile(u, b)));
            end else begin
              id = arrivals[found].victim;
              arrivals.delete(found);
              if (spoke_tag[u][b*TAG_W +: TAG_W] != victims[id].tag) begin
                problem($sformatf("tile %0d saw tag %02h on bus %0d for victim %0d of tag %02h", u,
                                  spoke_tag[u][b*TAG_W +: TAG_W], b, id, victims[id].tag));
              end
              take_effects(id, u, b);
            end
          end
        end
      end

      // Flag a cancel that has not reached a tile within the bound
      waiting_arrivals = {};
      foreach (arrivals[n]) begin
        if (cycle - victims[arrivals[n].victim].cycle >= bound) begin
          problem($sformatf("tile %0d has not seen the cancel of victim %0d (tile %0d, cycle %0d)",
                            arrivals[n].tile, arrivals[n].victim, victims[arrivals[n].victim].tile,
                            victims[arrivals[n].victim].cycle));
          extend(arrivals[n].victim, cycle);
        end else if (!top_reset) begin
          waiting_arrivals.push_back(arrivals[n]);
        end
      end
      arrivals = waiting_arrivals;

      // Judge every standing effect by this cycle's buses and completions
      foreach (effects[n]) begin
        tile = effects[n].tile;
        tag = source_tag(tile, effects[n].index);
        held = source_mask(tile, effects[n].index);
        if (effects[n].start == cycle) begin
          held[effects[n].bus] = 1'b0;
        end
        others = held & ~bus_cancel[tile];
        effects[n].justified = |others;
        for (int b = 0; b < LOCAL_BUSES; b++) begin
          if (bus_valid[tile][b] && bus_tag[tile][b*TAG_W +: TAG_W] == tag) begin
            effects[n].justified = 1'b1;
          end
        end
        for (int c = 0; c < CPL; c++) begin
          if (cpl_valid[tile][c] && cpl_tag[tile][c*TAG_W +: TAG_W] == tag) begin
            effects[n].justified = 1'b1;
          end
        end
        if (effects[n].index < SOURCES) begin
          effects[n].next = effects[n].index;
          effects[n].leaves = issued[tile][effects[n].index / 2];
        end else begin
          side = (effects[n].index - SOURCES) % 2;
          effects[n].next = -1;
          effects[n].leaves = 1'b0;
          for (int e = 0; e < ENTRIES; e++) begin
            if ((effects[n].index - SOURCES) / 2 == 0 ? allocate0[tile][e] : allocate1[tile][e]) begin
              effects[n].next = 2 * e + side;
            end
          end
        end
      end

      // Check last cycle's requests on a victim at their pick
      waiting = {};
      foreach (requests_on[n]) begin
        call = requests_on[n];
        if (call.cycle < cycle - 1) begin
          continue;
        end
        if (call.cycle == cycle - 1) begin
          if (pick[call.tile][call.entry] && poison[call.tile][call.entry]) begin
            kills++;
            extend(call.victim, cycle);
            if (cycle - victims[call.victim].cycle + 1 > worst_kill) begin
              worst_kill = cycle - victims[call.victim].cycle + 1;
            end
          end else begin
            problem($sformatf("tile %0d entry %0d requested in cycle %0d on victim %0d (tile %0d, cycle %0d) and was not killed",
                              call.tile, call.entry, call.cycle, call.victim, victims[call.victim].tile,
                              victims[call.victim].cycle));
          end
        end else begin
          waiting.push_back(call);
        end
      end
      requests_on = waiting;

      // Note the requests made on a standing effect
      foreach (effects[n]) begin
        tile = effects[n].tile;
        entry = effects[n].index / 2;
        if (effects[n].index < SOURCES && request[tile][entry] && !reset[tile]
            && !seen.exists(longint'(effects[n].victim) * 4096 + tile * 256 + entry)) begin
          seen[longint'(effects[n].victim) * 4096 + tile * 256 + entry] = 1'b1;
          call = '{victim: effects[n].victim, tile: tile, entry: entry, cycle: cycle};
          requests_on.push_back(call);
        end
      end

      // Keep this cycle's non-final broadcasts for the next
      for (int t = 0; t < PORTS; t++) begin
        spoke[t] = bus_valid[t] & ~bus_final[t];
        spoke_tag[t] = bus_tag[t];
        spoke_requests[t] = $countones(request[t] & bcast[t]);
      end
    end
  end

  // Report the worst victim
  final begin
    int worst;
    int over;

    worst = 0;
    over = 0;
    foreach (victims[id]) begin
      if (victims[id].last - victims[id].cycle + 1 > worst) begin
        worst = victims[id].last - victims[id].cycle + 1;
      end
      if (victims[id].last - victims[id].cycle + 1 > bound) begin
        over++;
        if (over <= REPORTED) begin
          $display("PROBE ERROR victim %0d (tile %0d, cycle %0d) has effects for %0d cycles", id,
                   victims[id].tile, victims[id].cycle, victims[id].last - victims[id].cycle + 1);
        end
      end
    end
    foreach (effects[n]) begin
      if (effects[n].start < cycle - bound) begin
        problem($sformatf("tile %0d source %0d still holds the ready bit of victim %0d (tile %0d, cycle %0d)",
                          effects[n].tile, effects[n].index, effects[n].victim,
                          victims[effects[n].victim].tile, victims[effects[n].victim].cycle));
      end
    end
    $display("probe: %0d cancelled broadcasts of %0d requests, %0d ready bits set in the same half, %0d in the other half, %0d in write stages, %0d requests killed",
             victims.size(), victim_requests, same_bits, far_bits, stage_bits, kills);
    $display("probe: %0d ready bits cleared, %0d set again by another broadcast or completion", cleared,
             superseded);
    $display("probe: worst same-half clear %0d cycles, other-half clear %0d, kill %0d (request cycle counted)",
             worst_same, worst_far, worst_kill);
    $display("FIGURE cancel_bound_cycles %0d", worst);
    if (victims.size() == 0) begin
      $display("PROBE FAIL no victim was seen");
    end else if (over > 0) begin
      $display("PROBE FAIL %0d victims over the bound of %0d cycles", over, bound);
    end else if (problems > 0) begin
      $display("PROBE FAIL %0d effects of victims were not undone", problems);
    end else begin
      $display("PROBE PASS");
    end
  end

endmodule

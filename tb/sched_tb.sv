// Scheduler top-level testbench

`timescale 1ns/1ps

module sched_tb;

  import sched_pkg::*;

  localparam int NEVER = 32'h3fffffff;
  localparam int REPORTED = 20;

  localparam int FLAG_CREDIT = 1;
  localparam int FLAG_LATENCY = 2;
  localparam int FLAG_SAME_PRODUCER = 4;
  localparam int FLAG_SAME_CONSUMER = 8;
  localparam int FLAG_CROSS_PRODUCER = 16;
  localparam int FLAG_CROSS_CONSUMER = 32;

  // Ports
  logic clk;
  logic scan_clk;
  logic rst_n;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [SLOTS-1:0] disp_valid;
  logic [SLOTS*OP_W-1:0] disp_op;
  logic [PORTS-1:0] crd_return;
  logic [PORTS-1:0] iss_valid;
  logic [PORTS*WORD_W-1:0] iss_op;
  logic [CPL-1:0] cpl_valid;
  logic [CPL*TAG_W-1:0] cpl_tag;

  sched_top dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid(disp_valid),
    .disp_op(disp_op),
    .crd_return(crd_return),
    .iss_valid(iss_valid),
    .iss_op(iss_op),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag)
  );

  // Vectors
  int record_cycle[$];
  byte record_kind[$];
  int record_first[$];
  int record_second[$];
  logic [OP_W-1:0] op_word[$];
  int op_flags[$];
  int op_sent[$];
  int op_issued[$];
  bit op_lost[$];
  int compare_from;
  int total_cycles;
  int window_start;
  int window_end;
  int end_ports;

  // Independent state
  int by_payload[logic [PAYLOAD_W-1:0]];
  int credits[PORTS];
  int outstanding;
  int generation[TAGS];
  int ready_at[TAGS][2];
  int zero_at[PORTS];
  int reset_flush;
  logic [PORTS-1:0] enables;
  int peak_issued;
  int errors;
  string first_error;

  // Clock
  real period_ns;
  int wait_limit;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= REPORTED) begin
      $display("ERROR %s", text);
    end
  endfunction

  function automatic int half(int port);
    return port < HALF ? 0 : 1;
  endfunction

  // Read the run's vectors
  task automatic load(string path, output string problem);
    int fd;
    int count;
    int cycle;
    int first;
    int second;
    int flags;
    byte kind;
    logic [OP_W-1:0] word;

    problem = "";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      problem = $sformatf("cannot open %s", path);
      return;
    end
    cycle = 0;
    end_ports = -1;
    total_cycles = 0;
    while (!$feof(fd)) begin
      count = $fscanf(fd, " %c", kind);
      if (count != 1) begin
        break;
      end
      case (kind)
        "h": count = $fscanf(fd, "%d %d %d %d", compare_from, total_cycles, window_start,
                             window_end) - 3;
        "@": count = $fscanf(fd, "%d", cycle);
        "r": begin
          count = $fscanf(fd, "%d", first);
          record_cycle.push_back(cycle);
          record_kind.push_back(kind);
          record_first.push_back(first);
          record_second.push_back(0);
        end
        "d": begin
          count = $fscanf(fd, "%d %h %h", first, flags, word) - 2;
          record_cycle.push_back(cycle);
          record_kind.push_back(kind);
          record_first.push_back(first);
          record_second.push_back(op_word.size());
          op_word.push_back(word);
          op_flags.push_back(flags);
          op_sent.push_back(cycle);
          op_issued.push_back(-1);
          op_lost.push_back(1'b0);
        end
        "c", "i": begin
          if (kind == "c") begin
            count = $fscanf(fd, "%d %h", first, second) - 1;
          end else begin
            count = $fscanf(fd, "%d %d", first, second) - 1;
          end
          record_cycle.push_back(cycle);
          record_kind.push_back(kind);
          record_first.push_back(first);
          record_second.push_back(second);
        end
        "k": begin
          count = $fscanf(fd, "%h", first);
          record_cycle.push_back(cycle);
          record_kind.push_back(kind);
          record_first.push_back(first);
          record_second.push_back(0);
        end
        "e": count = $fscanf(fd, "%h", end_ports);
        default: count = 0;
      endcase
      if (count != 1) begin
        problem = $sformatf("unreadable vector record '%c' near cycle %0d", kind, cycle);
        $fclose(fd);
        return;
      end
    end
    $fclose(fd);
    if (total_cycles == 0 || end_ports < 0) begin
      problem = $sformatf("%s lacks its header or its end record", path);
      return;
    end
    $display("loaded %s: %0d cycles, %0d operations, %0d records", path, total_cycles,
             op_word.size(), record_kind.size());
  endtask

  // Forget everything in flight after a core reset
  task automatic core_reset(int cycle);
    for (int index = 0; index < op_word.size(); index++) begin
      if (op_sent[index] < cycle && op_issued[index] < 0 && (op_flags[index] & FLAG_CREDIT) != 0) begin
        op_lost[index] = 1'b1;
      end
    end
    outstanding = 0;
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 0;
      zero_at[p] = -1;
    end
    for (int t = 0; t < TAGS; t++) begin
      generation[t] = -1;
      ready_at[t][0] = 0;
      ready_at[t][1] = 0;
    end
    enables = 8'h0f;
  endtask

  // Check one issued operation against its producers
  task automatic check_issue(int cycle, int port, logic [WORD_W-1:0] word);
    logic [PAYLOAD_W-1:0] payload;
    int index;
    logic [OP_W-1:0] op;
    int tag;

    payload = word[PAYLOAD_W-1:0];
    if (!by_payload.exists(payload)) begin
      fail($sformatf("cycle %0d port %0d issued payload %h that no accepted operation carries",
                     cycle, port, payload));
      return;
    end
    index = by_payload[payload];
    op = op_word[index];
    if (op[OP_PORT_LSB +: 3] != 3'(port)) begin
      fail($sformatf("cycle %0d operation %0d issued on port %0d, sent to port %0d", cycle, index,
                     port, op[OP_PORT_LSB +: 3]));
    end
    if (op[WORD_W-1:0] != word) begin
      fail($sformatf("cycle %0d operation %0d issue word %h, sent %h", cycle, index, word,
                     op[WORD_W-1:0]));
    end
    if (op_lost[index]) begin
      fail($sformatf("cycle %0d operation %0d issued after a core reset", cycle, index));
    end
    if (op_issued[index] >= 0) begin
      fail($sformatf("cycle %0d operation %0d issued again (first in cycle %0d)", cycle, index,
                     op_issued[index]));
      return;
    end
    if (cycle < op_sent[index] + 6) begin
      fail($sformatf("cycle %0d operation %0d issued %0d cycles after dispatch", cycle, index,
                     cycle - op_sent[index]));
    end
    for (int s = 0; s < 2; s++) begin
      if (op[OP_SRC0_VALID + s]) begin
        tag = int'(op[OP_SRC0_LSB + 8 * s +: TAG_W]);
        if (cycle < ready_at[tag][half(port)]) begin
          fail($sformatf("cycle %0d operation %0d issued before its source %0d (tag %02h) allows it",
                         cycle, index, s, tag));
        end
      end
    end
  endtask

  // Mark an issued operation and wake the readers of a single-cycle result
  task automatic retire(int cycle, int port, logic [WORD_W-1:0] word);
    int index;
    logic [OP_W-1:0] op;
    int tag;

    if (!by_payload.exists(word[PAYLOAD_W-1:0])) begin
      return;
    end
    index = by_payload[word[PAYLOAD_W-1:0]];
    if (op_issued[index] >= 0) begin
      return;
    end
    op_issued[index] = cycle;
    if (!op_lost[index]) begin
      outstanding--;
    end
    op = op_word[index];
    tag = int'(op[OP_DST_LSB +: TAG_W]);
    if (op[OP_SINGLE] && op[OP_DST_VALID] && generation[tag] == op_sent[index]) begin
      ready_at[tag][half(port)] = ready_at[tag][half(port)] < cycle + 1 ?
                                  ready_at[tag][half(port)] : cycle + 1;
      ready_at[tag][1 - half(port)] = ready_at[tag][1 - half(port)] < cycle + 2 ?
                                      ready_at[tag][1 - half(port)] : cycle + 2;
    end
  endtask

  initial begin
    replay();
    $finish;
  end

  // Replay a run and judge it
  task automatic replay();
    string test;
    string path;
    string problem;
    int seed;
    int pointer;
    int reset_low;
    logic [PORTS-1:0] expect_crd;
    logic [PORTS-1:0] expect_valid;
    int expect_op[PORTS];
    logic [WORD_W-1:0] word;
    logic [WORD_W-1:0] expect_word;
    logic [OP_W-1:0] op;
    int index;
    int tag;
    int issued;
    int dispatched;
    int latency;
    int same_gap;
    int cross_gap;
    int producer[4];
    int pairs[4];
    int oldest;

    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    disp_valid = '0;
    disp_op = '0;
    cpl_valid = '0;
    cpl_tag = '0;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      return;
    end
    wait_limit = 1500;
    void'($value$plusargs("wait_limit=%d", wait_limit));
    if ($value$plusargs("vectors=%s", path)) begin
      // A copy of a run's vectors with a planted error
    end else if ($value$plusargs("seed=%d", seed)) begin
      path = $sformatf("tests/cases/%s_%0d.vec", test, seed);
    end else begin
      path = $sformatf("tests/cases/%s.vec", test);
    end
    load(path, problem);
    if (problem != "") begin
      $display("BENCH FAIL %s", problem);
      return;
    end
    $display("run %s, clock period %0.3f ns", test, period_ns);

    // Stop a run that outlives its vectors
    fork
      begin
        #((total_cycles + 200) * period_ns);
        $display("BENCH FAIL watchdog: the run did not end after %0d cycles", total_cycles + 200);
        $finish;
      end
    join_none

    core_reset(0);
    reset_flush = -1;
    reset_low = 0;
    dispatched = 0;
    peak_issued = 0;
    latency = -1;
    same_gap = -1;
    cross_gap = -1;
    for (int k = 0; k < 4; k++) begin
      producer[k] = -1;
      pairs[k] = 0;
    end
    pointer = 0;
    oldest = 0;

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      if (cycle % 500 == 0) begin
        $display("cycle %0d of %0d, %0d in flight", cycle, total_cycles, outstanding);
      end

      // Gather this cycle's records
      expect_crd = '0;
      expect_valid = '0;
      disp_valid = '0;
      disp_op = '0;
      cpl_valid = '0;
      cpl_tag = '0;
      while (pointer < record_kind.size() && record_cycle[pointer] == cycle) begin
        case (record_kind[pointer])
          "r": rst_n = record_first[pointer][0];
          "d": begin
            disp_valid[record_first[pointer]] = 1'b1;
            disp_op[record_first[pointer] * OP_W +: OP_W] = op_word[record_second[pointer]];
          end
          "c": begin
            cpl_valid[record_first[pointer]] = 1'b1;
            cpl_tag[record_first[pointer] * TAG_W +: TAG_W] = TAG_W'(record_second[pointer]);
          end
          "k": expect_crd = PORTS'(record_first[pointer]);
          "i": begin
            expect_valid[record_first[pointer]] = 1'b1;
            expect_op[record_first[pointer]] = record_second[pointer];
          end
          default: ;
        endcase
        pointer++;
      end

      // Compare every output bit with the model
      if (cycle >= compare_from) begin
        if (crd_return !== expect_crd) begin
          fail($sformatf("cycle %0d crd_return %b, model %b", cycle, crd_return, expect_crd));
        end
        if (iss_valid !== expect_valid) begin
          fail($sformatf("cycle %0d iss_valid %b, model %b", cycle, iss_valid, expect_valid));
        end
        for (int p = 0; p < PORTS; p++) begin
          expect_word = expect_valid[p] ? op_word[expect_op[p]][WORD_W-1:0] : '0;
          if (iss_op[p * WORD_W +: WORD_W] !== expect_word) begin
            fail($sformatf("cycle %0d iss_op port %0d %h, model %h", cycle, p,
                           iss_op[p * WORD_W +: WORD_W], expect_word));
          end
        end
      end

      // Check the ports on their own
      if (cycle >= compare_from) begin
        issued = 0;
        for (int p = 0; p < PORTS; p++) begin
          word = iss_op[p * WORD_W +: WORD_W];
          if (!iss_valid[p] && word != '0) begin
            fail($sformatf("cycle %0d iss_op port %0d is %h while iss_valid is 0", cycle, p,
                           word));
          end
          if (iss_valid[p]) begin
            issued++;
            check_issue(cycle, p, word);
          end
        end
        for (int p = 0; p < PORTS; p++) begin
          if (iss_valid[p]) begin
            retire(cycle, p, iss_op[p * WORD_W +: WORD_W]);
          end
        end
        if (issued > peak_issued) begin
          peak_issued = issued;
        end
        for (int p = 0; p < PORTS; p++) begin
          if (crd_return[p]) begin
            credits[p]++;
            if (credits[p] > ENTRIES) begin
              fail($sformatf("cycle %0d port %0d returned more credits than it has entries",
                             cycle, p));
            end
          end
        end
      end

      // Stop when an accepted operation has waited far longer than any run needs
      while (oldest < op_word.size() && op_sent[oldest] < cycle
             && ((op_flags[oldest] & FLAG_CREDIT) == 0 || op_lost[oldest]
                 || op_issued[oldest] >= 0)) begin
        oldest++;
      end
      if (oldest < op_word.size() && op_sent[oldest] < cycle - wait_limit) begin
        $display("ERROR cycle %0d operation %0d sent in cycle %0d has not issued", cycle, oldest,
                 op_sent[oldest]);
        if (errors > 0) begin
          $display("BENCH FAIL watchdog: operation %0d waited %0d cycles, after %s", oldest,
                   wait_limit, first_error);
        end else begin
          $display("BENCH FAIL watchdog: operation %0d waited %0d cycles", oldest, wait_limit);
        end
        return;
      end

      // Apply the sender's own count resets
      if (cycle == reset_flush) begin
        core_reset(cycle);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (zero_at[p] == cycle) begin
          credits[p] = 0;
          zero_at[p] = -1;
        end
      end
      if (!rst_n && !reset_low) begin
        reset_flush = cycle + 3;
      end
      reset_low = !rst_n;

      // Completions of this cycle
      for (int lane = 0; lane < CPL; lane++) begin
        if (cpl_valid[lane]) begin
          tag = int'(cpl_tag[lane * TAG_W +: TAG_W]);
          for (int h = 0; h < 2; h++) begin
            ready_at[tag][h] = ready_at[tag][h] < cycle + 4 ? ready_at[tag][h] : cycle + 4;
          end
        end
      end

      // Dispatch of this cycle
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!disp_valid[slot]) begin
          continue;
        end
        op = disp_op[slot * OP_W +: OP_W];
        if (slot == CONFIG_SLOT && op[OP_CONFIG]) begin
          for (int p = 0; p < PORTS; p++) begin
            if (enables[p] && !op[p]) begin
              zero_at[p] = cycle + 3;
            end
          end
          enables = op[PORTS-1:0];
          continue;
        end
        index = -1;
        for (int r = pointer - 1; r >= 0 && record_cycle[r] == cycle; r--) begin
          if (record_kind[r] == "d" && record_first[r] == slot) begin
            index = record_second[r];
          end
        end
        if (op[OP_DST_VALID]) begin
          tag = int'(op[OP_DST_LSB +: TAG_W]);
          generation[tag] = cycle;
          ready_at[tag][0] = NEVER;
          ready_at[tag][1] = NEVER;
        end
        if ((op_flags[index] & FLAG_CREDIT) != 0) begin
          if (credits[op[OP_PORT_LSB +: 3]] <= 0) begin
            fail($sformatf("cycle %0d operation %0d spends a credit that port %0d never returned",
                           cycle, index, op[OP_PORT_LSB +: 3]));
          end
          credits[op[OP_PORT_LSB +: 3]]--;
          by_payload[op[PAYLOAD_W-1:0]] = index;
          outstanding++;
          if (cycle >= window_start && cycle < window_end) begin
            dispatched++;
          end
        end
      end
    end

    // Every accepted operation issued, every credit came home
    for (int index = 0; index < op_word.size(); index++) begin
      if ((op_flags[index] & FLAG_CREDIT) != 0 && !op_lost[index] && op_issued[index] < 0) begin
        fail($sformatf("operation %0d sent in cycle %0d never issued", index, op_sent[index]));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (end_ports[p] && credits[p] != ENTRIES) begin
        fail($sformatf("port %0d holds %0d credits at the end, not %0d", p, credits[p], ENTRIES));
      end
    end

    // Figures
    for (int index = 0; index < op_word.size(); index++) begin
      if ((op_flags[index] & FLAG_LATENCY) != 0 && op_issued[index] >= 0) begin
        if (op_issued[index] - op_sent[index] > latency) begin
          latency = op_issued[index] - op_sent[index];
        end
      end
      for (int k = 0; k < 2; k++) begin
        if ((op_flags[index] & (k == 0 ? FLAG_SAME_PRODUCER : FLAG_CROSS_PRODUCER)) != 0) begin
          producer[k] = op_issued[index];
        end
        if ((op_flags[index] & (k == 0 ? FLAG_SAME_CONSUMER : FLAG_CROSS_CONSUMER)) != 0) begin
          if (producer[k] < 0 || op_issued[index] < 0) begin
            fail($sformatf("wakeup probe %0d did not issue", index));
          end else if (k == 0) begin
            same_gap = op_issued[index] - producer[k] > same_gap ?
                       op_issued[index] - producer[k] : same_gap;
          end else begin
            cross_gap = op_issued[index] - producer[k] > cross_gap ?
                        op_issued[index] - producer[k] : cross_gap;
          end
        end
      end
    end
    if (window_end > window_start) begin
      $display("FIGURE dispatched_per_cycle %0.2f",
               real'(dispatched) / real'(window_end - window_start));
      $display("FIGURE peak_issued_per_cycle %0d", peak_issued);
    end
    if (latency >= 0) begin
      $display("FIGURE dispatch_to_issue_cycles %0d", latency);
    end
    if (same_gap >= 0) begin
      $display("FIGURE wakeup_gap_same_half %0d", same_gap);
    end
    if (cross_gap >= 0) begin
      $display("FIGURE wakeup_gap_cross_half %0d", cross_gap);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL %s", first_error);
    end
  endtask

endmodule

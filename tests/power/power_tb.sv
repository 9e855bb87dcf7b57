// Vector power-down testbench

`timescale 1ns/1ps

module power_tb;

  import sched_pkg::*;

  localparam int REPORTED = 20;
  localparam logic [CHAINS-1:0] VECTOR_CHAINS = {HALF * TILE_CHAINS{1'b1}} << (HALF * TILE_CHAINS);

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

  // Flop lists written from the elaborated design, or from the netlists
  power_flops flops ();

  // Vectors
  int record_cycle[$];
  byte record_kind[$];
  int record_first[$];
  int record_second[$];
  logic [OP_W-1:0] op_word[$];
  int compare_from;
  int total_cycles;
  int errors;
  string first_error;

  // Clock
  real period_ns;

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

  // Read a run's vectors
  task automatic load(string path, output string problem);
    int fd;
    int count;
    int cycle;
    int first;
    int second;
    int unused;
    byte kind;
    logic [OP_W-1:0] word;

    problem = "";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      problem = $sformatf("cannot open %s", path);
      return;
    end
    cycle = 0;
    total_cycles = 0;
    while (!$feof(fd)) begin
      count = $fscanf(fd, " %c", kind);
      if (count != 1) begin
        break;
      end
      first = 0;
      second = 0;
      case (kind)
        "h": count = $fscanf(fd, "%d %d %d %d", compare_from, total_cycles, unused, unused) - 3;
        "@": count = $fscanf(fd, "%d", cycle);
        "r", "p": count = $fscanf(fd, "%d", first);
        "k", "e": count = $fscanf(fd, "%h", first);
        "c": count = $fscanf(fd, "%d %h", first, second) - 1;
        "i": count = $fscanf(fd, "%d %d", first, second) - 1;
        "d": begin
          count = $fscanf(fd, "%d %h %h", first, unused, word) - 2;
          second = op_word.size();
          op_word.push_back(word);
        end
        default: count = 0;
      endcase
      if (count != 1) begin
        problem = $sformatf("unreadable vector record '%c' near cycle %0d", kind, cycle);
        $fclose(fd);
        return;
      end
      if (kind != "h" && kind != "@") begin
        record_cycle.push_back(cycle);
        record_kind.push_back(kind);
        record_first.push_back(first);
        record_second.push_back(second);
      end
    end
    $fclose(fd);
    if (total_cycles == 0) begin
      problem = $sformatf("%s lacks its header", path);
      return;
    end
    $display("loaded %s: %0d cycles, %0d operations, %0d records", path, total_cycles, op_word.size(),
             record_kind.size());
  endtask

  initial begin
    run();
    $finish;
  end

  // Replay a run and judge it
  task automatic run();
    string mode;
    string fault;
    string path;
    string problem;
    string name;
    int pointer;
    int released;
    int rail_off;
    int rail_on;
    int filled;
    int unknown_cycles;
    int vector_issues;
    int left_unknown;
    int woken;
    int first_credit;
    int first_sent;
    int first_issue;
    logic [OP_W-1:0] word;
    logic [PORTS-1:0] expect_crd;
    logic [PORTS-1:0] expect_valid;
    logic [WORD_W-1:0] expect_word[PORTS];
    logic [CHAINS-1:0] scan_seen;
    logic [CHAINS-1:0] scan_passed;

    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    disp_valid = '0;
    disp_op = '0;
    cpl_valid = '0;
    cpl_tag = '0;

    // The design's assertions see the unknown reset of the first cycles, so they start only
    // once the core reset has been taken.
    $assertoff(0, dut);

    mode = "power";
    void'($value$plusargs("mode=%s", mode));
    fault = "";
    void'($value$plusargs("fault=%s", fault));
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("POWER FAIL no +vectors given");
      return;
    end
    if (mode != "power" && mode != "reset_x") begin
      $display("POWER FAIL unknown mode %s", mode);
      return;
    end
    load(path, problem);
    if (problem != "") begin
      $display("POWER FAIL %s", problem);
      return;
    end
    $display("mode %s%s, %0d vector tile variables (%0d bits), %0d always-on (%0d bits), %0d on a reset", mode,
             fault == "" ? "" : {", fault ", fault}, flops.VECTOR_VARIABLES, flops.VECTOR_BITS,
             flops.ALWAYS_ON_VARIABLES, flops.ALWAYS_ON_BITS, flops.CONTROL_VARIABLES);
`ifdef POWER_NETLIST
    $display("netlist: %0d flops and %0d clock gate latches of tiles 4-7 to force, %0d always-on, %0d clamps",
             flops.VECTOR_VARIABLES - flops.VECTOR_LATCHES, flops.VECTOR_LATCHES, flops.ALWAYS_ON_VARIABLES,
             flops.CLAMPS);
`endif

    // Stop a run that outlives its vectors
    fork
      begin
        #((total_cycles + 100) * period_ns);
        $display("POWER FAIL watchdog: the run did not end after %0d cycles", total_cycles + 100);
        $finish;
      end
    join_none

    pointer = 0;
    released = -1;
    rail_off = -1;
    rail_on = -1;
    filled = 0;
    unknown_cycles = 0;
    vector_issues = 0;
    woken = -1;
    first_credit = -1;
    first_sent = -1;
    first_issue = -1;

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      if (cycle % 200 == 0) begin
        $display("cycle %0d of %0d, %0d errors", cycle, total_cycles, errors);
      end
      if (cycle == 0) begin
        $display("cycle 0: %0d of %0d always-on variables unknown", flops.always_on_unknown_count(),
                 flops.ALWAYS_ON_VARIABLES);
      end

      // Apply this cycle's records
      expect_crd = '0;
      expect_valid = '0;
      disp_valid = '0;
      disp_op = '0;
      cpl_valid = '0;
      cpl_tag = '0;
      while (pointer < record_kind.size() && record_cycle[pointer] == cycle) begin
        case (record_kind[pointer])
          "r": begin
            rst_n = record_first[pointer][0];
            if (rst_n && released < 0) begin
              released = cycle;
            end
          end
          "d": begin
            disp_valid[record_first[pointer]] = 1'b1;
            disp_op[record_first[pointer] * OP_W +: OP_W] = op_word[record_second[pointer]];
            word = op_word[record_second[pointer]];
            if (record_first[pointer] == CONFIG_SLOT && word[OP_CONFIG]) begin
              if (rail_on >= 0 && woken < 0) begin
                woken = cycle;
              end
            end else if (woken >= 0 && first_sent < 0 && word[OP_PORT_LSB +: $clog2(PORTS)] >= HALF) begin
              first_sent = cycle;
            end
          end
          "c": begin
            cpl_valid[record_first[pointer]] = 1'b1;
            cpl_tag[record_first[pointer] * TAG_W +: TAG_W] = TAG_W'(record_second[pointer]);
          end
          "k": expect_crd = PORTS'(record_first[pointer]);
          "i": begin
            expect_valid[record_first[pointer]] = 1'b1;
            expect_word[record_first[pointer]] = op_word[record_second[pointer]][WORD_W-1:0];
          end
          "p": begin
            if (record_first[pointer] == 0) begin
              rail_off = cycle;
            end else begin
              rail_on = cycle;
            end
          end
          default: ;
        endcase
        pointer++;
      end

      // Note when the woken ports get credits and traffic
      if (woken >= 0 && first_credit < 0 && expect_crd[PORTS-1:HALF] != '0) begin
        first_credit = cycle;
      end
      if (cycle == woken) begin
        $display("cycle %0d: packet that wakes ports 4-7", cycle);
      end
      if (cycle == first_credit) begin
        $display("cycle %0d: first credit of ports 4-7 expected (packet + %0d)", cycle, cycle - woken);
      end
      if (cycle == first_sent) begin
        $display("cycle %0d: first operation sent to ports 4-7 (packet + %0d)", cycle, cycle - woken);
      end

      // Switch the vector rail: every flop and output of tiles 4-7 unknown while it is off
      if (rail_off == cycle) begin
        flops.vector_unknown();
        if (fault == "open_clamps") begin
`ifdef POWER_NETLIST
          flops.clamps_open();
`else
          force dut.clamp_enable = 1'b1;
`endif
        end
        $display("cycle %0d: vector rail off, %0d of %0d vector tile variables and all %0d tile outputs unknown",
                 cycle, flops.vector_unknown_count(), flops.VECTOR_VARIABLES, flops.VECTOR_OUTPUTS);
      end
      if (rail_on == cycle) begin
        flops.vector_release();
        if (fault == "open_clamps") begin
`ifdef POWER_NETLIST
          flops.clamps_release();
`else
          release dut.clamp_enable;
`endif
        end
        $display("cycle %0d: vector rail on, %0d vector tile variables unknown until reset or written", cycle,
                 flops.vector_unknown_count());
      end

      // Let the forced values settle before the checks
      #(period_ns / 4.0);

      // Start the flops that no reset reaches from 0, as silicon starts them from some value, so
      // that an unknown seen later can only come from the vector tiles.
      if (cycle == released) begin
        if (mode == "power") begin
          flops.always_on_fill(filled);
          $display("cycle %0d: core reset released, %0d always-on bits without a reset set to 0", cycle, filled);
        end else begin
          $display("cycle %0d: core reset released", cycle);
        end
        $asserton(0, dut);
      end

      // Outputs are never unknown and always as the model
      scan_seen = scan_out;
`ifdef POWER_NETLIST
      // In the netlist each scan output shows the last flop of its chain, which can be a flop without a reset
      // that stays unknown after power-up until written. Such a bit is passed while its tile is powered, and
      // the bits of tiles 4-7 are checked in full while the rail is off.
      scan_passed = CHAINS'(flops.scan_last_unknown());
      if (rail_off >= 0 && rail_on < 0) begin
        scan_passed &= ~VECTOR_CHAINS;
      end
      scan_seen = scan_out | scan_passed;
`endif
      if (cycle >= compare_from) begin
        if ($isunknown(crd_return) || $isunknown(iss_valid) || $isunknown(iss_op) || $isunknown(scan_seen)) begin
          fail($sformatf("cycle %0d an output is unknown: crd_return %b iss_valid %b scan_out %b", cycle,
                         crd_return, iss_valid, scan_out));
        end
        if (crd_return !== expect_crd) begin
          fail($sformatf("cycle %0d crd_return %b, model %b", cycle, crd_return, expect_crd));
        end
        if (iss_valid !== expect_valid) begin
          fail($sformatf("cycle %0d iss_valid %b, model %b", cycle, iss_valid, expect_valid));
        end
        for (int p = 0; p < PORTS; p++) begin
          if (iss_op[p * WORD_W +: WORD_W] !== (expect_valid[p] ? expect_word[p] : '0)) begin
            fail($sformatf("cycle %0d iss_op port %0d %h, model %h", cycle, p, iss_op[p * WORD_W +: WORD_W],
                           expect_valid[p] ? expect_word[p] : '0));
          end
          if (p >= HALF && rail_on >= 0 && iss_valid[p] === 1'b1) begin
            vector_issues++;
            if (first_issue < 0) begin
              first_issue = cycle;
            end
          end
        end
      end

      // Always-on flops are never unknown once the core reset is released
      if (released >= 0) begin
        name = mode == "power" ? flops.always_on_unknown() : flops.control_unknown();
        if (name != "") begin
          fail($sformatf("cycle %0d always-on flop %s is unknown", cycle, name));
        end
      end

      // See that the forced unknowns reach the clamps
      if (rail_off >= 0 && rail_on < 0) begin
`ifdef POWER_NETLIST
        if (flops.vector_outputs_unknown()) begin
`else
        if ($isunknown(dut.tile_issue_valid[PORTS-1:HALF]) && $isunknown(dut.tile_bus_valid[PORTS-1:HALF])) begin
`endif
          unknown_cycles++;
        end
      end

      // Every control flop of tiles 4-7 has been reset four cycles after the rail is on
      if (rail_on >= 0 && cycle == rail_on + 4) begin
        name = flops.vector_control_unknown();
        if (name != "") begin
          fail($sformatf("cycle %0d vector tile flop %s is still unknown four cycles after the rail is on",
                         cycle, name));
        end else begin
          $display("cycle %0d: all %0d control variables of tiles 4-7 are known", cycle,
                   flops.VECTOR_CONTROL_VARIABLES);
        end
      end
    end

    // Judge the run
    if (released < 0) begin
      fail("the core reset was never released");
    end
    if (mode == "power") begin
      if (rail_off < 0 || rail_on < rail_off) begin
        fail("the vectors switch the vector rail neither off nor on");
      end else if (unknown_cycles == 0) begin
        fail("the unknowns forced into tiles 4-7 never reached their outputs");
      end
      if (vector_issues == 0) begin
        fail("nothing issued on ports 4-7 after the rail came back");
      end
      left_unknown = flops.vector_unknown_count();
      $display("FIGURE rail_off_cycles %0d", rail_on - rail_off);
      $display("FIGURE unknown_tile_output_cycles %0d", unknown_cycles);
      $display("FIGURE vector_issues_after_power_up %0d", vector_issues);
      $display("FIGURE vector_variables_unknown_at_end %0d", left_unknown);
      $display("FIGURE wake_packet_cycle %0d", woken);
      $display("FIGURE first_vector_credit_cycle %0d", first_credit);
      $display("FIGURE first_vector_send_cycle %0d", first_sent);
      $display("FIGURE first_vector_issue_cycle %0d", first_issue);
    end
    if (errors == 0) begin
      $display("POWER PASS");
    end else begin
      $display("%0d errors", errors);
      $display("POWER FAIL %s", first_error);
      $error("the run failed with %0d errors", errors);
    end
  endtask

endmodule

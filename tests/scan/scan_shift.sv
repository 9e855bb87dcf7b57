// Scan shift driver and checker

`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 2,
  parameter int FLOPS = 1
) (
  output logic clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  logic [FLOPS-1:0] state
);

  localparam int REPORTED = 20;

  int length[CHAINS];
  int offset[CHAINS];
  bit inverted[CHAINS];
  bit stream[CHAINS][$];
  int errors[CHAINS];
  int first_error[CHAINS];
  int misplaced[CHAINS];
  real period_ns;

  // Read the chain list that the flow's own list was turned into
  task automatic load(string path, output string problem);
    int fd;
    int chain;
    int count;
    int flops;
    int invert;
    bit listed[CHAINS];

    problem = "";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      problem = $sformatf("cannot open %s", path);
      return;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%d %d %d\n", chain, flops, invert);
      if (count <= 0) begin
        break;
      end
      if (count != 3 || chain < 0 || chain >= CHAINS || flops <= 0) begin
        problem = $sformatf("unreadable line in %s near chain %0d", path, chain);
        break;
      end
      length[chain] = flops;
      inverted[chain] = invert[0];
      listed[chain] = 1'b1;
    end
    $fclose(fd);
    for (int c = 0; c < CHAINS && problem == ""; c++) begin
      if (!listed[c]) begin
        problem = $sformatf("%s lacks chain %0d", path, c);
      end
      offset[c] = c == 0 ? 0 : offset[c - 1] + length[c - 1];
    end
    if (problem == "" && offset[CHAINS - 1] + length[CHAINS - 1] != FLOPS) begin
      problem = $sformatf("%s lists %0d flops, the taps %0d", path, offset[CHAINS - 1] + length[CHAINS - 1], FLOPS);
    end
  endtask

  // Once a chain is full, each flop must hold its own bit of the stream
  function automatic void check_order(int chain, int shift);
    logic expected;

    for (int position = 1; position <= length[chain]; position++) begin
      expected = stream[chain][shift - position] ^ position[0];
      if (state[offset[chain] + position - 1] !== expected) begin
        misplaced[chain]++;
        if (misplaced[chain] <= 3) begin
          $display("ERROR chain %0d shift %0d: flop %0d of the list holds %b, expected %b", chain, shift,
                   position, state[offset[chain] + position - 1], expected);
        end
      end
    end
  endfunction

  // Build each chain's stream: a 0011 flush, then a second pattern from a shift register
  function automatic void patterns(int chain);
    logic [31:0] state;

    state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
    stream[chain] = {};
    for (int k = 0; k < length[chain]; k++) begin
      stream[chain].push_back(k[1]);
    end
    for (int k = 0; k < length[chain]; k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      stream[chain].push_back(state[0]);
    end
  endfunction

  initial begin
    string path;
    string problem;
    int longest;
    logic expected;
    int failed;

    clock = 1'b0;
    scan_in = '0;
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains given");
      $finish;
    end
    load(path, problem);
    if (problem != "") begin
      $display("SCAN FAIL %s", problem);
      $finish;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      patterns(c);
      errors[c] = 0;
      first_error[c] = -1;
      misplaced[c] = 0;
      longest = length[c] > longest ? length[c] : longest;
      $display("scan: chain %0d has %0d flops%s", c, length[c], inverted[c] ? ", inverting" : "");
    end

    // Shift three lengths of the longest chain, compare once a chain has filled
    #(period_ns / 2.0);
    for (int shift = 1; shift <= 3 * longest; shift++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = shift <= 2 * length[c] ? stream[c][shift - 1] : 1'b0;
      end
      #(period_ns / 2.0) clock = 1'b1;
      #(period_ns / 2.0) clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        // Check the places in two neighbouring shifts of the flush, since a pair of neighbours that changed
        // places holds the right values whenever its two bits differ, and once more in the second pattern
        if (shift == length[c] || shift == length[c] + 1 || shift == 2 * length[c]) begin
          check_order(c, shift);
        end
        if (shift >= length[c] && shift < 3 * length[c]) begin
          expected = stream[c][shift - length[c]] ^ inverted[c];
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (first_error[c] < 0) begin
              first_error[c] = shift;
            end
            if (errors[c] <= REPORTED) begin
              $display("ERROR chain %0d shift %0d: scan_out %b, expected %b (bit %0d of the %s)", c, shift,
                       scan_out[c], expected, (shift - length[c]) % length[c],
                       shift < 2 * length[c] ? "flush" : "second pattern");
            end
          end
        end
      end
      if (shift % 1000 == 0) begin
        $display("scan: %0d of %0d shifts", shift, 3 * longest);
      end
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0 && misplaced[c] == 0) begin
        $display("scan: chain %0d passed, %0d bits of flush and %0d of the second pattern after %0d shifts, every flop in its place",
                 c, length[c], length[c], length[c]);
      end else begin
        $display("scan: chain %0d failed, %0d of %0d bits wrong at scan_out%s, %0d flop checks out of place", c,
                 errors[c], 2 * length[c], errors[c] > 0 ? $sformatf(" from shift %0d", first_error[c]) : "",
                 misplaced[c]);
        failed++;
      end
    end
    $display("FIGURE scan_chains_flushed %0d", CHAINS - failed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

// Credit counters

module sched_credits
  import sched_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic [PORTS-1:0]         enable_eff,
  input  logic                     vreset_eff,

  // operations accepted in this beat, 0 to 2 a port
  input  logic [PORTS*2-1:0]       accepted,

  // entries freed by the tiles after the clamps
  input  logic [PORTS-1:0]         freed,

  // operations the dispatch stage may accept, 0 to 2 a port
  output logic [PORTS*2-1:0]       allowance,

  output logic                     vector_empty,
  output logic [PORTS-1:0]         crd_return
);

  logic [PORTS-1:0][COUNT_W-1:0] owed;
  logic [PORTS-1:0][COUNT_W-1:0] balance;
  logic [PORTS-1:0][COUNT_W-1:0] occupancy;
  logic [PORTS-1:0][COUNT_W-1:0] owed_next;
  logic [PORTS-1:0][COUNT_W-1:0] balance_next;
  logic [PORTS-1:0][COUNT_W-1:0] occupancy_next;
  logic [PORTS-1:0]              can_q;
  logic                          core_reset_late;
  logic                          vector_reset_late;
  logic [PORTS-1:0]              tile_reset;
  logic [PORTS-1:0]              tile_reset_late;
  logic [PORTS-1:0]              can;
  logic [PORTS-1:0]              rise;
  logic [PORTS-1:0]              returned;

  for (genvar p = 0; p < PORTS; p++) begin : port

    logic [COUNT_W-1:0] taken;
    logic [COUNT_W-1:0] back;
    logic [COUNT_W-1:0] given;
    logic [COUNT_W-1:0] sum;
    logic [COUNT_W-1:0] rise_owed;

    assign taken = COUNT_W'(accepted[2*p +: 2]);
    assign back = COUNT_W'(freed[p]);
    assign given = COUNT_W'(returned[p]);

    // Reset the vector tiles also by the vector-domain reset
    if (p < HALF) begin : core
      assign tile_reset[p] = rst;
      assign tile_reset_late[p] = core_reset_late;
    end else begin : vector
      assign tile_reset[p] = rst || vreset_eff;
      assign tile_reset_late[p] = vector_reset_late;
    end

    assign can[p] = enable_eff[p] && !tile_reset[p];
    assign rise[p] = can[p] && !can_q[p];
    assign returned[p] = can[p] && (owed[p] != '0);

    // Clear the occupancy until the tile has taken its reset, because the tile registers its
    // reset pin and may still free an entry in the cycle after the top's reset.
    assign sum = occupancy[p] + taken - back;
    assign occupancy_next[p] = (tile_reset[p] || tile_reset_late[p]) ? '0 : sum;

    // Load the owed credits from the sum, since a port that can accept is out of reset
    // The reset then reaches the counter only through can, and not through the subtraction.
    assign rise_owed = tile_reset_late[p] ? COUNT_W'(ENTRIES) : COUNT_W'(ENTRIES) - sum;

    always_comb begin
      if (!can[p]) begin
        owed_next[p] = '0;
      end else if (rise[p]) begin
        owed_next[p] = rise_owed;
      end else begin
        owed_next[p] = owed[p] - given + back;
      end
    end

    assign balance_next[p] = can[p] ? balance[p] + given - taken : '0;

    // Offer at most two operations a beat
    always_comb begin
      if (!can[p]) begin
        allowance[2*p +: 2] = 2'd0;
      end else if (balance[p] >= COUNT_W'(2)) begin
        allowance[2*p +: 2] = 2'd2;
      end else begin
        allowance[2*p +: 2] = balance[p][1:0];
      end
    end

  end

  always_ff @(posedge clk) begin
    owed <= owed_next;
    balance <= balance_next;
    occupancy <= occupancy_next;
    can_q <= can;
    core_reset_late <= rst;
    vector_reset_late <= rst || vreset_eff;
    crd_return <= returned;
  end

  // Report empty vector tiles
  always_comb begin
    vector_empty = 1'b1;
    for (int p = HALF; p < PORTS; p++) begin
      if (occupancy[p] != '0) begin
        vector_empty = 1'b0;
      end
    end
  end

endmodule

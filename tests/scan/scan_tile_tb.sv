// Tile scan shift testbench

`timescale 1ns/1ps

module scan_tile_tb;

  import sched_pkg::*;
  import scan_order_pkg::*;

  logic clock;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;
  logic [FLOPS-1:0] state;

  scan_order u_order (
    .state(state)
  );

  scan_shift #(.CHAINS(TILE_CHAINS), .FLOPS(FLOPS)) u_shift (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .state(state)
  );

  // Hold every functional input at 0 and shift on the tile's clock
  sched_tile dut (
    .clk(clock),
    .rst(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .policy(1'b0),
    .wr_valid('0),
    .wr_payload('0),
    .wr_dst('0),
    .wr_src0('0),
    .wr_src1('0),
    .wr_bcast('0),
    .wr_ready('0),
    .wr_mask('0),
    .peer_valid('0),
    .peer_tag('0),
    .peer_final('0),
    .peer_cancel('0),
    .far_valid('0),
    .far_tag('0),
    .far_final('0),
    .far_cancel('0),
    .cpl_valid('0),
    .cpl_tag('0),
    .bus_valid(),
    .bus_tag(),
    .bus_final(),
    .bus_cancel(),
    .issue_valid(),
    .issue_word()
  );

endmodule

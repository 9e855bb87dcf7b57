// Top scan shift testbench

`timescale 1ns/1ps

module scan_top_tb;

  import sched_pkg::*;
  import scan_order_pkg::*;

  logic clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [FLOPS-1:0] state;

  scan_order u_order (
    .state(state)
  );

  scan_shift #(.CHAINS(CHAINS), .FLOPS(FLOPS)) u_shift (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .state(state)
  );

  // Shift on scan_clk through the clock mux, with the core clock still
  sched_top dut (
    .clk(1'b0),
    .scan_clk(clock),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .disp_valid('0),
    .disp_op('0),
    .crd_return(),
    .iss_valid(),
    .iss_op(),
    .cpl_valid('0),
    .cpl_tag('0)
  );

endmodule

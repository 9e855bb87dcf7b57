// Clamp check case with the enable shared out through pairs of inverters

module sched_tile (clk, rst, peer_valid, bus_valid, bus_tag, scan_out);
  input clk;
  input rst;
  input peer_valid;
  output bus_valid;
  output [1:0] bus_tag;
  output scan_out;
endmodule

module clamp_group (enable, tile_bus_valid, tile_bus_tag, tile_scan_out, bus_valid, bus_tag, scan_out);
  input enable;
  input tile_bus_valid;
  input [1:0] tile_bus_tag;
  input tile_scan_out;
  output bus_valid;
  output [1:0] bus_tag;
  output scan_out;
  AND2x2_ASAP7_75t_R \u_tile_clamp.gate[0].u_and  (.A(tile_bus_valid), .B(enable), .Y(bus_valid));
  AND2x2_ASAP7_75t_R \u_tile_clamp.gate[1].u_and  (.A(tile_bus_tag[0]), .B(enable), .Y(bus_tag[0]));
  AND2x2_ASAP7_75t_R \u_tile_clamp.gate[2].u_and  (.A(tile_bus_tag[1]), .B(enable), .Y(bus_tag[1]));
  AND2x4_ASAP7_75t_R \u_tile_clamp.gate[3].u_and  (.A(tile_scan_out), .B(enable), .Y(scan_out));
endmodule

module sched_top (clk, rst_n, scan_mode, iss_valid, tag_any, scan_out);
  input clk;
  input rst_n;
  input scan_mode;
  output [4:0] iss_valid;
  output [3:0] tag_any;
  output [4:0] scan_out;
  wire isolate_next;
  wire isolate_n;
  wire clamp_enable;
  wire clamp_enable_n;
  wire clamp_enable_east;
  wire clamp_enable_west;
  wire [7:3] raw_valid;
  wire [15:6] raw_tag;
  wire [7:3] raw_scan;
  wire [7:4] valid;
  wire [15:8] tag;
  wire [7:4] chain;

  // Enable from the isolation flop, opened in scan mode
  INVx1_ASAP7_75t_R u_isolate_next (.A(rst_n), .Y(isolate_next));
  DFFHQNx1_ASAP7_75t_R \u_config.isolate_eff_reg  (.CLK(clk), .D(isolate_next), .QN(isolate_n));
  OR2x2_ASAP7_75t_R u_enable (.A(isolate_n), .B(scan_mode), .Y(clamp_enable));
  INVx2_ASAP7_75t_R u_enable_n (.A(clamp_enable), .Y(clamp_enable_n));
  INVx4_ASAP7_75t_L u_enable_east (.A(clamp_enable_n), .Y(clamp_enable_east));
  INVx11_ASAP7_75t_SL u_enable_west (.A(clamp_enable_n), .Y(clamp_enable_west));

  // Always-on tile
  sched_tile u_tile_3 (.clk(clk), .rst(isolate_next), .peer_valid(valid[4]), .bus_valid(raw_valid[3]),
    .bus_tag(raw_tag[7:6]), .scan_out(raw_scan[3]));
  assign iss_valid[0] = raw_valid[3];
  assign scan_out[0] = raw_scan[3];

  // Vector tiles and their clamps
  sched_tile u_tile_4 (.clk(clk), .rst(isolate_next), .peer_valid(raw_valid[3]), .bus_valid(raw_valid[4]),
    .bus_tag(raw_tag[9:8]), .scan_out(raw_scan[4]));
  clamp_group u_clamp_4 (.enable(clamp_enable), .tile_bus_valid(raw_valid[4]), .tile_bus_tag(raw_tag[9:8]),
    .tile_scan_out(raw_scan[4]), .bus_valid(valid[4]), .bus_tag(tag[9:8]), .scan_out(chain[4]));
  sched_tile u_tile_5 (.clk(clk), .rst(isolate_next), .peer_valid(raw_valid[3]), .bus_valid(raw_valid[5]),
    .bus_tag(raw_tag[11:10]), .scan_out(raw_scan[5]));
  clamp_group u_clamp_5 (.enable(clamp_enable_east), .tile_bus_valid(raw_valid[5]), .tile_bus_tag(raw_tag[11:10]),
    .tile_scan_out(raw_scan[5]), .bus_valid(valid[5]), .bus_tag(tag[11:10]), .scan_out(chain[5]));
  sched_tile u_tile_6 (.clk(clk), .rst(isolate_next), .peer_valid(raw_valid[3]), .bus_valid(raw_valid[6]),
    .bus_tag(raw_tag[13:12]), .scan_out(raw_scan[6]));
  clamp_group u_clamp_6 (.enable(clamp_enable_west), .tile_bus_valid(raw_valid[6]), .tile_bus_tag(raw_tag[13:12]),
    .tile_scan_out(raw_scan[6]), .bus_valid(valid[6]), .bus_tag(tag[13:12]), .scan_out(chain[6]));
  sched_tile u_tile_7 (.clk(clk), .rst(isolate_next), .peer_valid(raw_valid[3]), .bus_valid(raw_valid[7]),
    .bus_tag(raw_tag[15:14]), .scan_out(raw_scan[7]));
  clamp_group u_clamp_7 (.enable(clamp_enable_west), .tile_bus_valid(raw_valid[7]), .tile_bus_tag(raw_tag[15:14]),
    .tile_scan_out(raw_scan[7]), .bus_valid(valid[7]), .bus_tag(tag[15:14]), .scan_out(chain[7]));

  // Clamped outputs to the ports
  assign iss_valid[4:1] = valid;
  assign scan_out[4:1] = chain;
  OR2x2_ASAP7_75t_R u_tag_4 (.A(tag[8]), .B(tag[9]), .Y(tag_any[0]));
  OR2x2_ASAP7_75t_R u_tag_5 (.A(tag[10]), .B(tag[11]), .Y(tag_any[1]));
  OR2x2_ASAP7_75t_R u_tag_6 (.A(tag[12]), .B(tag[13]), .Y(tag_any[2]));
  OR2x2_ASAP7_75t_R u_tag_7 (.A(tag[14]), .B(tag[15]), .Y(tag_any[3]));
endmodule

// Scheduler top

module sched_top
  import sched_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  // The top's own chains [19:16] are read only once they are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0]       scan_out,

  input  logic [SLOTS-1:0]        disp_valid,
  input  logic [SLOTS*OP_W-1:0]   disp_op,
  output logic [PORTS-1:0]        crd_return,

  output logic [PORTS-1:0]        iss_valid,
  output logic [PORTS*WORD_W-1:0] iss_op,

  input  logic [CPL-1:0]          cpl_valid,
  input  logic [CPL*TAG_W-1:0]    cpl_tag
);

  localparam int PEERS = HALF - 1;

  logic clk_core;
  logic rst;

  // tile outputs as driven
  logic [PORTS-1:0]                   tile_bus_valid;
  logic [PORTS-1:0][TAG_W-1:0]        tile_bus_tag;
  logic [PORTS-1:0]                   tile_bus_final;
  logic [PORTS-1:0]                   tile_bus_cancel;
  logic [PORTS-1:0]                   tile_issue_valid;
  logic [PORTS-1:0][WORD_W-1:0]       tile_issue_word;
  logic [PORTS-1:0][TILE_CHAINS-1:0]  tile_scan_out;

  // tile outputs after the clamps
  logic [PORTS-1:0]                   bus_valid;
  logic [PORTS-1:0][TAG_W-1:0]        bus_tag;
  logic [PORTS-1:0]                   bus_final;
  logic [PORTS-1:0]                   bus_cancel;
  logic [PORTS-1:0]                   issue_valid;
  logic [PORTS-1:0][WORD_W-1:0]       issue_word;
  logic [PORTS-1:0][TILE_CHAINS-1:0]  chain_out;

  // tile inputs
  logic [PORTS-1:0]                                 tile_rst;
  logic [PORTS-1:0][WRITE_PORTS-1:0]                wr_valid;
  logic [PORTS-1:0][WRITE_PORTS*PAYLOAD_W-1:0]      wr_payload;
  logic [PORTS-1:0][WRITE_PORTS*TAG_W-1:0]          wr_dst;
  logic [PORTS-1:0][WRITE_PORTS*TAG_W-1:0]          wr_src0;
  logic [PORTS-1:0][WRITE_PORTS*TAG_W-1:0]          wr_src1;
  logic [PORTS-1:0][WRITE_PORTS-1:0]                wr_bcast;
  logic [PORTS-1:0][WRITE_PORTS*2-1:0]              wr_ready;
  logic [PORTS-1:0][WRITE_PORTS*2*NEAR_BUSES-1:0]   wr_mask;
  logic [PORTS-1:0][PEERS-1:0]                      peer_valid;
  logic [PORTS-1:0][PEERS*TAG_W-1:0]                peer_tag;
  logic [PORTS-1:0][PEERS-1:0]                      peer_final;
  logic [PORTS-1:0][PEERS-1:0]                      peer_cancel;
  logic [PORTS-1:0][HALF-1:0]                       far_valid;
  logic [PORTS-1:0][HALF*TAG_W-1:0]                 far_tag;
  logic [PORTS-1:0][HALF-1:0]                       far_final;
  logic [PORTS-1:0][HALF-1:0]                       far_cancel;
  logic [CPL-1:0]                                   completion_valid;
  logic [CPL*TAG_W-1:0]                             completion_tag;
  logic [2*CPL-1:0]                                 half_completion_valid;
  logic [2*CPL*TAG_W-1:0]                           half_completion_tag;

  // dispatch, scoreboard and credits
  logic [2*SLOTS*TAG_W-1:0]       next_read_tag;
  logic [2*SLOTS*TAG_W-1:0]       read_tag;
  logic [2*SLOTS-1:0]             read_ready;
  logic [SLOTS-1:0]               clear_valid;
  logic [SLOTS*TAG_W-1:0]         clear_tag;
  logic [PORTS-1:0]               confirm_valid;
  logic [PORTS*TAG_W-1:0]         confirm_tag;
  logic [PORTS*2-1:0]             allowance;
  logic [PORTS*2-1:0]             accepted;
  logic [SLOTS-1:0]               slot_accept;
  logic [SLOTS-1:0]               slot_second;
  logic [SLOTS*PORTS-1:0]         slot_target;
  logic [SLOTS*WORD_W-1:0]        slot_word;
  logic [SLOTS-1:0]               slot_bcast;
  logic [2*SLOTS-1:0]             slot_ready;
  logic [2*SLOTS-1:0]             slot_blocked;

  // write lanes
  logic [PORTS*WRITE_PORTS-1:0]          steer_valid;
  logic [PORTS*WRITE_PORTS*WORD_W-1:0]   steer_word;
  logic [PORTS*WRITE_PORTS-1:0]          steer_bcast;
  logic [PORTS*WRITE_PORTS*2-1:0]        steer_ready;
  logic [PORTS*WRITE_PORTS*2-1:0]        steer_blocked;
  logic [PORTS*WRITE_PORTS*SLOTS-1:0]    steer_slot;
  logic [2*SLOTS-1:0]                    slot_hit;

  // configuration
  logic                           config_write;
  logic [CFG_VRESET:0]            config_data;
  logic [PORTS-1:0]               enable_eff;
  logic                           policy;
  logic                           vreset_eff;
  logic                           clamp_enable;
  logic                           vector_reset;
  logic                           vector_empty;

  // Clock and reset
  sched_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  sched_reset_sync u_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Dispatch stage
  sched_dispatch u_dispatch (
    .clk          (clk_core),
    .rst          (rst),
    .disp_valid   (disp_valid),
    .disp_op      (disp_op),
    .next_read_tag (next_read_tag),
    .read_tag     (read_tag),
    .read_ready   (read_ready),
    .clear_valid  (clear_valid),
    .clear_tag    (clear_tag),
    .allowance    (allowance),
    .accepted     (accepted),
    .config_write (config_write),
    .config_data  (config_data),
    .slot_accept  (slot_accept),
    .slot_second  (slot_second),
    .slot_target  (slot_target),
    .slot_word    (slot_word),
    .slot_bcast   (slot_bcast),
    .slot_ready   (slot_ready),
    .slot_blocked (slot_blocked)
  );

  sched_scoreboard u_scoreboard (
    .clk              (clk_core),
    .rst              (rst),
    .next_read_tag    (next_read_tag),
    .read_tag         (read_tag),
    .read_ready       (read_ready),
    .confirm_valid    (confirm_valid),
    .confirm_tag      (confirm_tag),
    .completion_valid (completion_valid),
    .completion_tag   (completion_tag),
    .clear_valid      (clear_valid),
    .clear_tag        (clear_tag)
  );

  sched_steer u_steer (
    .slot_accept   (slot_accept),
    .slot_second   (slot_second),
    .slot_target   (slot_target),
    .slot_word     (slot_word),
    .slot_bcast    (slot_bcast),
    .slot_ready    (slot_ready),
    .slot_blocked  (slot_blocked),
    .steer_valid   (steer_valid),
    .steer_word    (steer_word),
    .steer_bcast   (steer_bcast),
    .steer_ready   (steer_ready),
    .steer_blocked (steer_blocked),
    .steer_slot    (steer_slot)
  );

  // Wakeup matches of the write lanes
  sched_lane_match u_lane_match (
    .clk              (clk_core),
    .read_tag         (read_tag),
    .confirm_valid    (confirm_valid),
    .confirm_tag      (confirm_tag),
    .completion_valid (completion_valid),
    .completion_tag   (completion_tag),
    .slot_hit         (slot_hit)
  );

  // Write lanes, one instance above each tile
  for (genvar p = 0; p < PORTS; p++) begin : lane

    localparam int FIRST = p * WRITE_PORTS;

    sched_lane #(
      .TILE (p)
    ) u_lane (
      .clk              (clk_core),
      .rst              (rst),
      .steer_valid      (steer_valid[FIRST +: WRITE_PORTS]),
      .steer_word       (steer_word[FIRST*WORD_W +: WRITE_PORTS*WORD_W]),
      .steer_bcast      (steer_bcast[FIRST +: WRITE_PORTS]),
      .steer_ready      (steer_ready[2*FIRST +: 2*WRITE_PORTS]),
      .steer_blocked    (steer_blocked[2*FIRST +: 2*WRITE_PORTS]),
      .steer_slot       (steer_slot[FIRST*SLOTS +: WRITE_PORTS*SLOTS]),
      .bus_valid        (bus_valid),
      .bus_tag          (bus_tag),
      .bus_final        (bus_final),
      .slot_hit         (slot_hit),
      .wr_valid         (wr_valid[p]),
      .wr_payload       (wr_payload[p]),
      .wr_dst           (wr_dst[p]),
      .wr_src0          (wr_src0[p]),
      .wr_src1          (wr_src1[p]),
      .wr_bcast         (wr_bcast[p]),
      .wr_ready         (wr_ready[p]),
      .wr_mask          (wr_mask[p])
    );

  end

  // Buses, completions and confirmations
  sched_broadcast u_broadcast (
    .clk              (clk_core),
    .rst              (rst),
    .bus_valid        (bus_valid),
    .bus_tag          (bus_tag),
    .bus_final        (bus_final),
    .bus_cancel       (bus_cancel),
    .cpl_valid        (cpl_valid),
    .cpl_tag          (cpl_tag),
    .peer_valid       (peer_valid),
    .peer_tag         (peer_tag),
    .peer_final       (peer_final),
    .peer_cancel      (peer_cancel),
    .far_valid        (far_valid),
    .far_tag          (far_tag),
    .far_final        (far_final),
    .far_cancel       (far_cancel),
    .confirm_valid    (confirm_valid),
    .confirm_tag      (confirm_tag),
    .completion_valid (completion_valid),
    .completion_tag   (completion_tag),
    .half_completion_valid (half_completion_valid),
    .half_completion_tag   (half_completion_tag)
  );

  // Credits and configuration
  sched_credits u_credits (
    .clk          (clk_core),
    .rst          (rst),
    .enable_eff   (enable_eff),
    .vreset_eff   (vreset_eff),
    .accepted     (accepted),
    .freed        (issue_valid),
    .allowance    (allowance),
    .vector_empty (vector_empty),
    .crd_return   (crd_return)
  );

  sched_config u_config (
    .clk          (clk_core),
    .rst          (rst),
    .scan_mode    (scan_mode),
    .write        (config_write),
    .data         (config_data),
    .vector_empty (vector_empty),
    .enable_eff   (enable_eff),
    .policy       (policy),
    .vreset_eff   (vreset_eff),
    .clamp_enable (clamp_enable),
    .vector_reset (vector_reset)
  );

  // Issue ports
  sched_issue_out u_issue_out (
    .clk         (clk_core),
    .rst         (rst),
    .issue_valid (issue_valid),
    .issue_word  (issue_word),
    .iss_valid   (iss_valid),
    .iss_op      (iss_op)
  );

  // Reset the vector tiles also by the vector-domain reset
  assign tile_rst = {{HALF{rst || vector_reset}}, {HALF{rst}}};

  // Pass the core tiles' outputs unclamped
  assign bus_valid[HALF-1:0] = tile_bus_valid[HALF-1:0];
  assign bus_tag[HALF-1:0] = tile_bus_tag[HALF-1:0];
  assign bus_final[HALF-1:0] = tile_bus_final[HALF-1:0];
  assign bus_cancel[HALF-1:0] = tile_bus_cancel[HALF-1:0];
  assign issue_valid[HALF-1:0] = tile_issue_valid[HALF-1:0];
  assign issue_word[HALF-1:0] = tile_issue_word[HALF-1:0];
  assign chain_out[HALF-1:0] = tile_scan_out[HALF-1:0];

  // Scan chains
  // The top's own four chains are tied low here and stitched after synthesis.
  assign scan_out = {{TOP_CHAINS{1'b0}}, chain_out};

  // East half

  sched_tile u_tile_0 (
    .clk         (clk_core),
    .rst         (tile_rst[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[0]),
    .policy      (policy),
    .wr_valid    (wr_valid[0]),
    .wr_payload  (wr_payload[0]),
    .wr_dst      (wr_dst[0]),
    .wr_src0     (wr_src0[0]),
    .wr_src1     (wr_src1[0]),
    .wr_bcast    (wr_bcast[0]),
    .wr_ready    (wr_ready[0]),
    .wr_mask     (wr_mask[0]),
    .peer_valid  (peer_valid[0]),
    .peer_tag    (peer_tag[0]),
    .peer_final  (peer_final[0]),
    .peer_cancel (peer_cancel[0]),
    .far_valid   (far_valid[0]),
    .far_tag     (far_tag[0]),
    .far_final   (far_final[0]),
    .far_cancel  (far_cancel[0]),
    .cpl_valid   (half_completion_valid[0*CPL +: CPL]),
    .cpl_tag     (half_completion_tag[0*CPL*TAG_W +: CPL*TAG_W]),
    .bus_valid   (tile_bus_valid[0]),
    .bus_tag     (tile_bus_tag[0]),
    .bus_final   (tile_bus_final[0]),
    .bus_cancel  (tile_bus_cancel[0]),
    .issue_valid (tile_issue_valid[0]),
    .issue_word  (tile_issue_word[0])
  );

  sched_tile u_tile_1 (
    .clk         (clk_core),
    .rst         (tile_rst[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[1]),
    .policy      (policy),
    .wr_valid    (wr_valid[1]),
    .wr_payload  (wr_payload[1]),
    .wr_dst      (wr_dst[1]),
    .wr_src0     (wr_src0[1]),
    .wr_src1     (wr_src1[1]),
    .wr_bcast    (wr_bcast[1]),
    .wr_ready    (wr_ready[1]),
    .wr_mask     (wr_mask[1]),
    .peer_valid  (peer_valid[1]),
    .peer_tag    (peer_tag[1]),
    .peer_final  (peer_final[1]),
    .peer_cancel (peer_cancel[1]),
    .far_valid   (far_valid[1]),
    .far_tag     (far_tag[1]),
    .far_final   (far_final[1]),
    .far_cancel  (far_cancel[1]),
    .cpl_valid   (half_completion_valid[0*CPL +: CPL]),
    .cpl_tag     (half_completion_tag[0*CPL*TAG_W +: CPL*TAG_W]),
    .bus_valid   (tile_bus_valid[1]),
    .bus_tag     (tile_bus_tag[1]),
    .bus_final   (tile_bus_final[1]),
    .bus_cancel  (tile_bus_cancel[1]),
    .issue_valid (tile_issue_valid[1]),
    .issue_word  (tile_issue_word[1])
  );

  sched_tile u_tile_2 (
    .clk         (clk_core),
    .rst         (tile_rst[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[2]),
    .policy      (policy),
    .wr_valid    (wr_valid[2]),
    .wr_payload  (wr_payload[2]),
    .wr_dst      (wr_dst[2]),
    .wr_src0     (wr_src0[2]),
    .wr_src1     (wr_src1[2]),
    .wr_bcast    (wr_bcast[2]),
    .wr_ready    (wr_ready[2]),
    .wr_mask     (wr_mask[2]),
    .peer_valid  (peer_valid[2]),
    .peer_tag    (peer_tag[2]),
    .peer_final  (peer_final[2]),
    .peer_cancel (peer_cancel[2]),
    .far_valid   (far_valid[2]),
    .far_tag     (far_tag[2]),
    .far_final   (far_final[2]),
    .far_cancel  (far_cancel[2]),
    .cpl_valid   (half_completion_valid[0*CPL +: CPL]),
    .cpl_tag     (half_completion_tag[0*CPL*TAG_W +: CPL*TAG_W]),
    .bus_valid   (tile_bus_valid[2]),
    .bus_tag     (tile_bus_tag[2]),
    .bus_final   (tile_bus_final[2]),
    .bus_cancel  (tile_bus_cancel[2]),
    .issue_valid (tile_issue_valid[2]),
    .issue_word  (tile_issue_word[2])
  );

  sched_tile u_tile_3 (
    .clk         (clk_core),
    .rst         (tile_rst[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[3]),
    .policy      (policy),
    .wr_valid    (wr_valid[3]),
    .wr_payload  (wr_payload[3]),
    .wr_dst      (wr_dst[3]),
    .wr_src0     (wr_src0[3]),
    .wr_src1     (wr_src1[3]),
    .wr_bcast    (wr_bcast[3]),
    .wr_ready    (wr_ready[3]),
    .wr_mask     (wr_mask[3]),
    .peer_valid  (peer_valid[3]),
    .peer_tag    (peer_tag[3]),
    .peer_final  (peer_final[3]),
    .peer_cancel (peer_cancel[3]),
    .far_valid   (far_valid[3]),
    .far_tag     (far_tag[3]),
    .far_final   (far_final[3]),
    .far_cancel  (far_cancel[3]),
    .cpl_valid   (half_completion_valid[0*CPL +: CPL]),
    .cpl_tag     (half_completion_tag[0*CPL*TAG_W +: CPL*TAG_W]),
    .bus_valid   (tile_bus_valid[3]),
    .bus_tag     (tile_bus_tag[3]),
    .bus_final   (tile_bus_final[3]),
    .bus_cancel  (tile_bus_cancel[3]),
    .issue_valid (tile_issue_valid[3]),
    .issue_word  (tile_issue_word[3])
  );

  // West half, behind the clamps

  sched_tile u_tile_4 (
    .clk         (clk_core),
    .rst         (tile_rst[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[4]),
    .policy      (policy),
    .wr_valid    (wr_valid[4]),
    .wr_payload  (wr_payload[4]),
    .wr_dst      (wr_dst[4]),
    .wr_src0     (wr_src0[4]),
    .wr_src1     (wr_src1[4]),
    .wr_bcast    (wr_bcast[4]),
    .wr_ready    (wr_ready[4]),
    .wr_mask     (wr_mask[4]),
    .peer_valid  (peer_valid[4]),
    .peer_tag    (peer_tag[4]),
    .peer_final  (peer_final[4]),
    .peer_cancel (peer_cancel[4]),
    .far_valid   (far_valid[4]),
    .far_tag     (far_tag[4]),
    .far_final   (far_final[4]),
    .far_cancel  (far_cancel[4]),
    .cpl_valid   (half_completion_valid[1*CPL +: CPL]),
    .cpl_tag     (half_completion_tag[1*CPL*TAG_W +: CPL*TAG_W]),
    .bus_valid   (tile_bus_valid[4]),
    .bus_tag     (tile_bus_tag[4]),
    .bus_final   (tile_bus_final[4]),
    .bus_cancel  (tile_bus_cancel[4]),
    .issue_valid (tile_issue_valid[4]),
    .issue_word  (tile_issue_word[4])
  );

  sched_clamp #(.TILE(4)) u_clamp_4 (
    .enable           (clamp_enable),
    .tile_bus_valid   (tile_bus_valid[4]),
    .tile_bus_tag     (tile_bus_tag[4]),
    .tile_bus_final   (tile_bus_final[4]),
    .tile_bus_cancel  (tile_bus_cancel[4]),
    .tile_issue_valid (tile_issue_valid[4]),
    .tile_issue_word  (tile_issue_word[4]),
    .tile_scan_out    (tile_scan_out[4]),
    .bus_valid        (bus_valid[4]),
    .bus_tag          (bus_tag[4]),
    .bus_final        (bus_final[4]),
    .bus_cancel       (bus_cancel[4]),
    .issue_valid      (issue_valid[4]),
    .issue_word       (issue_word[4]),
    .scan_out         (chain_out[4])
  );

  sched_tile u_tile_5 (
    .clk         (clk_core),
    .rst         (tile_rst[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[5]),
    .policy      (policy),
    .wr_valid    (wr_valid[5]),
    .wr_payload  (wr_payload[5]),
    .wr_dst      (wr_dst[5]),
    .wr_src0     (wr_src0[5]),
    .wr_src1     (wr_src1[5]),
    .wr_bcast    (wr_bcast[5]),
    .wr_ready    (wr_ready[5]),
    .wr_mask     (wr_mask[5]),
    .peer_valid  (peer_valid[5]),
    .peer_tag    (peer_tag[5]),
    .peer_final  (peer_final[5]),
    .peer_cancel (peer_cancel[5]),
    .far_valid   (far_valid[5]),
    .far_tag     (far_tag[5]),
    .far_final   (far_final[5]),
    .far_cancel  (far_cancel[5]),
    .cpl_valid   (half_completion_valid[1*CPL +: CPL]),
    .cpl_tag     (half_completion_tag[1*CPL*TAG_W +: CPL*TAG_W]),
    .bus_valid   (tile_bus_valid[5]),
    .bus_tag     (tile_bus_tag[5]),
    .bus_final   (tile_bus_final[5]),
    .bus_cancel  (tile_bus_cancel[5]),
    .issue_valid (tile_issue_valid[5]),
    .issue_word  (tile_issue_word[5])
  );

  sched_clamp #(.TILE(5)) u_clamp_5 (
    .enable           (clamp_enable),
    .tile_bus_valid   (tile_bus_valid[5]),
    .tile_bus_tag     (tile_bus_tag[5]),
    .tile_bus_final   (tile_bus_final[5]),
    .tile_bus_cancel  (tile_bus_cancel[5]),
    .tile_issue_valid (tile_issue_valid[5]),
    .tile_issue_word  (tile_issue_word[5]),
    .tile_scan_out    (tile_scan_out[5]),
    .bus_valid        (bus_valid[5]),
    .bus_tag          (bus_tag[5]),
    .bus_final        (bus_final[5]),
    .bus_cancel       (bus_cancel[5]),
    .issue_valid      (issue_valid[5]),
    .issue_word       (issue_word[5]),
    .scan_out         (chain_out[5])
  );

  sched_tile u_tile_6 (
    .clk         (clk_core),
    .rst         (tile_rst[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[6]),
    .policy      (policy),
    .wr_valid    (wr_valid[6]),
    .wr_payload  (wr_payload[6]),
    .wr_dst      (wr_dst[6]),
    .wr_src0     (wr_src0[6]),
    .wr_src1     (wr_src1[6]),
    .wr_bcast    (wr_bcast[6]),
    .wr_ready    (wr_ready[6]),
    .wr_mask     (wr_mask[6]),
    .peer_valid  (peer_valid[6]),
    .peer_tag    (peer_tag[6]),
    .peer_final  (peer_final[6]),
    .peer_cancel (peer_cancel[6]),
    .far_valid   (far_valid[6]),
    .far_tag     (far_tag[6]),
    .far_final   (far_final[6]),
    .far_cancel  (far_cancel[6]),
    .cpl_valid   (half_completion_valid[1*CPL +: CPL]),
    .cpl_tag     (half_completion_tag[1*CPL*TAG_W +: CPL*TAG_W]),
    .bus_valid   (tile_bus_valid[6]),
    .bus_tag     (tile_bus_tag[6]),
    .bus_final   (tile_bus_final[6]),
    .bus_cancel  (tile_bus_cancel[6]),
    .issue_valid (tile_issue_valid[6]),
    .issue_word  (tile_issue_word[6])
  );

  sched_clamp #(.TILE(6)) u_clamp_6 (
    .enable           (clamp_enable),
    .tile_bus_valid   (tile_bus_valid[6]),
    .tile_bus_tag     (tile_bus_tag[6]),
    .tile_bus_final   (tile_bus_final[6]),
    .tile_bus_cancel  (tile_bus_cancel[6]),
    .tile_issue_valid (tile_issue_valid[6]),
    .tile_issue_word  (tile_issue_word[6]),
    .tile_scan_out    (tile_scan_out[6]),
    .bus_valid        (bus_valid[6]),
    .bus_tag          (bus_tag[6]),
    .bus_final        (bus_final[6]),
    .bus_cancel       (bus_cancel[6]),
    .issue_valid      (issue_valid[6]),
    .issue_word       (issue_word[6]),
    .scan_out         (chain_out[6])
  );

  sched_tile u_tile_7 (
    .clk         (clk_core),
    .rst         (tile_rst[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (tile_scan_out[7]),
    .policy      (policy),
    .wr_valid    (wr_valid[7]),
    .wr_payload  (wr_payload[7]),
    .wr_dst      (wr_dst[7]),
    .wr_src0     (wr_src0[7]),
    .wr_src1     (wr_src1[7]),
    .wr_bcast    (wr_bcast[7]),
    .wr_ready    (wr_ready[7]),
    .wr_mask     (wr_mask[7]),
    .peer_valid  (peer_valid[7]),
    .peer_tag    (peer_tag[7]),
    .peer_final  (peer_final[7]),
    .peer_cancel (peer_cancel[7]),
    .far_valid   (far_valid[7]),
    .far_tag     (far_tag[7]),
    .far_final   (far_final[7]),
    .far_cancel  (far_cancel[7]),
    .cpl_valid   (half_completion_valid[1*CPL +: CPL]),
    .cpl_tag     (half_completion_tag[1*CPL*TAG_W +: CPL*TAG_W]),
    .bus_valid   (tile_bus_valid[7]),
    .bus_tag     (tile_bus_tag[7]),
    .bus_final   (tile_bus_final[7]),
    .bus_cancel  (tile_bus_cancel[7]),
    .issue_valid (tile_issue_valid[7]),
    .issue_word  (tile_issue_word[7])
  );

  sched_clamp #(.TILE(7)) u_clamp_7 (
    .enable           (clamp_enable),
    .tile_bus_valid   (tile_bus_valid[7]),
    .tile_bus_tag     (tile_bus_tag[7]),
    .tile_bus_final   (tile_bus_final[7]),
    .tile_bus_cancel  (tile_bus_cancel[7]),
    .tile_issue_valid (tile_issue_valid[7]),
    .tile_issue_word  (tile_issue_word[7]),
    .tile_scan_out    (tile_scan_out[7]),
    .bus_valid        (bus_valid[7]),
    .bus_tag          (bus_tag[7]),
    .bus_final        (bus_final[7]),
    .bus_cancel       (bus_cancel[7]),
    .issue_valid      (issue_valid[7]),
    .issue_word       (issue_word[7]),
    .scan_out         (chain_out[7])
  );

endmodule

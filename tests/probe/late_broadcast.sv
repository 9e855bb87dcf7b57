// Broadcast unit with late far buses

module sched_broadcast
  import sched_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [PORTS-1:0]                  bus_valid,
  input  logic [PORTS*TAG_W-1:0]            bus_tag,
  input  logic [PORTS-1:0]                  bus_final,
  input  logic [PORTS-1:0]                  bus_cancel,
  input  logic [CPL-1:0]                    cpl_valid,
  input  logic [CPL*TAG_W-1:0]              cpl_tag,
  output logic [PORTS*(HALF-1)-1:0]         peer_valid,
  output logic [PORTS*(HALF-1)*TAG_W-1:0]   peer_tag,
  output logic [PORTS*(HALF-1)-1:0]         peer_final,
  output logic [PORTS*(HALF-1)-1:0]         peer_cancel,
  output logic [PORTS*HALF-1:0]             far_valid,
  output logic [PORTS*HALF*TAG_W-1:0]       far_tag,
  output logic [PORTS*HALF-1:0]             far_final,
  output logic [PORTS*HALF-1:0]             far_cancel,
  output logic [PORTS-1:0]                  confirm_valid,
  output logic [PORTS*TAG_W-1:0]            confirm_tag,
  output logic [CPL-1:0]                    completion_valid,
  output logic [CPL*TAG_W-1:0]              completion_tag
);

  logic [PORTS*HALF-1:0] early_valid;
  logic [PORTS*HALF*TAG_W-1:0] early_tag;
  logic [PORTS*HALF-1:0] early_final;
  logic [PORTS*HALF-1:0] early_cancel;

  sched_broadcast_core u_core (
    .clk(clk),
    .rst(rst),
    .bus_valid(bus_valid),
    .bus_tag(bus_tag),
    .bus_final(bus_final),
    .bus_cancel(bus_cancel),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .peer_valid(peer_valid),
    .peer_tag(peer_tag),
    .peer_final(peer_final),
    .peer_cancel(peer_cancel),
    .far_valid(early_valid),
    .far_tag(early_tag),
    .far_final(early_final),
    .far_cancel(early_cancel),
    .confirm_valid(confirm_valid),
    .confirm_tag(confirm_tag),
    .completion_valid(completion_valid),
    .completion_tag(completion_tag)
  );

  // Add a second register on the other half's buses, a stage that the loop must never have
  always_ff @(posedge clk) begin
    if (rst) begin
      far_valid <= '0;
      far_tag <= '0;
      far_final <= '0;
      far_cancel <= '0;
    end else begin
      far_valid <= early_valid;
      far_tag <= early_tag;
      far_final <= early_final;
      far_cancel <= early_cancel;
    end
  end

endmodule

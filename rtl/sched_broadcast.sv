// Wakeup bus fan-out

module sched_broadcast
  import sched_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // raw buses of this cycle after the clamps
  input  logic [PORTS-1:0]                  bus_valid,
  input  logic [PORTS*TAG_W-1:0]            bus_tag,
  input  logic [PORTS-1:0]                  bus_final,
  input  logic [PORTS-1:0]                  bus_cancel,

  // completion ports
  input  logic [CPL-1:0]                    cpl_valid,
  input  logic [CPL*TAG_W-1:0]              cpl_tag,

  // peers of each tile, raw
  output logic [PORTS*(HALF-1)-1:0]         peer_valid,
  output logic [PORTS*(HALF-1)*TAG_W-1:0]   peer_tag,
  output logic [PORTS*(HALF-1)-1:0]         peer_final,
  output logic [PORTS*(HALF-1)-1:0]         peer_cancel,

  // far buses of each tile, registered
  output logic [PORTS*HALF-1:0]             far_valid,
  output logic [PORTS*HALF*TAG_W-1:0]       far_tag,
  output logic [PORTS*HALF-1:0]             far_final,
  output logic [PORTS*HALF-1:0]             far_cancel,

  // confirmations of last cycle's broadcasts
  output logic [PORTS-1:0]                  confirm_valid,
  output logic [PORTS*TAG_W-1:0]            confirm_tag,

  // completion register, and its copies for each half's tiles
  output logic [CPL-1:0]                    completion_valid,
  output logic [CPL*TAG_W-1:0]              completion_tag,
  output logic [2*CPL-1:0]                  half_completion_valid,
  output logic [2*CPL*TAG_W-1:0]            half_completion_tag
);

  localparam int PEERS = HALF - 1;

  logic [PORTS-1:0]             copy_valid;
  logic [PORTS-1:0][TAG_W-1:0]  copy_tag;
  logic [PORTS-1:0]             copy_final;
  logic [PORTS-1:0]             far_copy_valid;
  logic [PORTS-1:0][TAG_W-1:0]  far_copy_tag;
  logic [PORTS-1:0]             far_copy_final;
  logic [PORTS-1:0]             far_copy_cancel;

  // Register every bus for the confirmations
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= '0;
      copy_tag <= '0;
      copy_final <= '0;
    end else begin
      copy_valid <= bus_valid;
      copy_tag <= bus_tag;
      copy_final <= bus_final;
    end
  end

  // Register every bus again for the other half's tiles
  // These copies are placed in the inner channel of the half that reads them, and the first set
  // stays in the middle for the confirmations. One set in the middle reached the far tiles of each
  // half 55 to 83 ps late in flat timing.
  always_ff @(posedge clk) begin
    if (rst) begin
      far_copy_valid <= '0;
      far_copy_tag <= '0;
      far_copy_final <= '0;
      far_copy_cancel <= '0;
    end else begin
      far_copy_valid <= bus_valid;
      far_copy_tag <= bus_tag;
      far_copy_final <= bus_final;
      far_copy_cancel <= bus_cancel;
    end
  end

  // Register the completions
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= '0;
    end else begin
      completion_valid <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    completion_tag <= cpl_tag;
  end

  // Register the completions again for each half's tiles, in the half's inner channel
  // The register in the middle reached the completion pins of tile 0 at the east end 49 ps late.
  always_ff @(posedge clk) begin
    if (rst) begin
      half_completion_valid <= '0;
    end else begin
      half_completion_valid <= {2{cpl_valid}};
    end
  end

  always_ff @(posedge clk) begin
    half_completion_tag <= {2{cpl_tag}};
  end

  // Confirm a broadcast that was final or is not cancelled now
  assign confirm_valid = copy_valid & (copy_final | ~bus_cancel);
  assign confirm_tag = copy_tag;

  for (genvar t = 0; t < PORTS; t++) begin : tile

    localparam int BASE = (t / HALF) * HALF;
    localparam int POSITION = t % HALF;
    localparam int OTHER = HALF - BASE;

    // Wire the other three tiles of the half in increasing order
    for (genvar k = 0; k < PEERS; k++) begin : peer
      localparam int SOURCE = BASE + ((k < POSITION) ? k : k + 1);
      assign peer_valid[t*PEERS+k] = bus_valid[SOURCE];
      assign peer_tag[(t*PEERS+k)*TAG_W +: TAG_W] = bus_tag[SOURCE*TAG_W +: TAG_W];
      assign peer_final[t*PEERS+k] = bus_final[SOURCE];
      assign peer_cancel[t*PEERS+k] = bus_cancel[SOURCE];
    end

    // Wire the registered copies of the other half in increasing order
    for (genvar k = 0; k < HALF; k++) begin : far
      assign far_valid[t*HALF+k] = far_copy_valid[OTHER+k];
      assign far_tag[(t*HALF+k)*TAG_W +: TAG_W] = far_copy_tag[OTHER+k];
      assign far_final[t*HALF+k] = far_copy_final[OTHER+k];
      assign far_cancel[t*HALF+k] = far_copy_cancel[OTHER+k];
    end

  end

endmodule

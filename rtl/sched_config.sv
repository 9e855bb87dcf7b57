// Configuration register

module sched_config
  import sched_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_mode,

  // packet from the configuration slot
  input  logic             write,
  input  logic [CFG_VRESET:0] data,

  // tiles 4-7 hold no operation
  input  logic             vector_empty,

  output logic [PORTS-1:0] enable_eff,
  output logic             policy,
  output logic             vreset_eff,
  output logic             clamp_enable,
  output logic             vector_reset
);

  logic [PORTS-1:0] enable;
  logic             isolate_req;
  logic             vreset_req;
  logic             isolate_eff;
  logic             drained;
  logic             vreset_next;
  logic             isolate_next;

  // Store the requested setting
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= PORTS'(8'h0F);
      policy <= 1'b0;
      isolate_req <= 1'b1;
      vreset_req <= 1'b1;
    end else if (write) begin
      enable <= data[PORTS-1:0];
      policy <= data[CFG_POLICY];
      isolate_req <= data[CFG_ISOLATE];
      vreset_req <= data[CFG_VRESET];
    end
  end

  // Force the vector enables off while isolated
  assign enable_eff = enable & ~{{HALF{isolate_eff}}, {HALF{1'b0}}};

  // Let the effective bits follow once the vector ports are idle
  assign drained = (enable_eff[PORTS-1:HALF] == '0) && vector_empty;
  assign vreset_next = vreset_req ? (vreset_eff || drained) : 1'b0;
  assign isolate_next = isolate_req ? (isolate_eff || drained) : (isolate_eff && vreset_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      vreset_eff <= 1'b1;
      isolate_eff <= 1'b1;
    end else begin
      vreset_eff <= vreset_next;
      isolate_eff <= isolate_next;
    end
  end

  // Open the clamps and release the vector reset in scan mode
  assign clamp_enable = !isolate_eff || scan_mode;
  assign vector_reset = vreset_eff && !scan_mode;

endmodule

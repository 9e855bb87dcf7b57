// Port faults around the scheduler top

module sched_top
  import sched_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [CHAINS-1:0]       scan_in,
  output logic [CHAINS-1:0]       scan_out,
  input  logic [SLOTS-1:0]        disp_valid,
  input  logic [SLOTS*OP_W-1:0]   disp_op,
  output logic [PORTS-1:0]        crd_return,
  output logic [PORTS-1:0]        iss_valid,
  output logic [PORTS*WORD_W-1:0] iss_op,
  input  logic [CPL-1:0]          cpl_valid,
  input  logic [CPL*TAG_W-1:0]    cpl_tag
);

  logic [PORTS-1:0] core_valid;
  logic [PORTS*WORD_W-1:0] core_op;
  logic [PORTS-1:0] last_valid;
  logic [PORTS*WORD_W-1:0] last_op;
  logic [WORD_W-1:0] kept_word;
  logic kept;
  logic done;
  logic [1:0] low;
  int cycle;
  string fault;

  sched_top_core core (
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
    .iss_valid(core_valid),
    .iss_op(core_op),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag)
  );

  initial begin
    fault = "";
    void'($value$plusargs("fault=%s", fault));
    cycle = 0;
    done = 1'b0;
    kept = 1'b0;
    low = '0;
  end

  // Count cycles and keep the last outputs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_valid <= iss_valid;
    last_op <= iss_op;
    low <= {low[0], !rst_n};
    if (cycle >= 60 && !kept && !low[0] && !rst_n && disp_valid[0]) begin
      kept_word <= disp_op[WORD_W-1:0];
    end
    if (cycle >= 60 && low[1]) begin
      kept <= 1'b1;
    end
  end

  // Corrupt one issue after the first sixty cycles
  always_comb begin
    iss_valid = core_valid;
    iss_op = core_op;
    if (cycle >= 60 && !done) begin
      case (fault)
        "idle_word": if (!core_valid[1]) iss_op[WORD_W] = 1'b1;
        "port_swap": if (core_valid[0] && !core_valid[1]) begin
          iss_valid[1:0] = 2'b10;
          iss_op[2*WORD_W-1:0] = {core_op[WORD_W-1:0], {WORD_W{1'b0}}};
        end
        "word": if (core_valid[0]) iss_op[60] = !core_op[60];
        "repeat": if (last_valid[0] && !core_valid[0]) begin
          iss_valid[0] = 1'b1;
          iss_op[WORD_W-1:0] = last_op[WORD_W-1:0];
        end
        "after_reset": if (kept && low == 2'b00 && !core_valid[0]) begin
          iss_valid[0] = 1'b1;
          iss_op[WORD_W-1:0] = kept_word;
        end
        default: ;
      endcase
    end
  end

  // Plant the fault once
  always @(posedge clk) begin
    if (iss_valid != core_valid || iss_op != core_op) begin
      done <= 1'b1;
    end
  end

endmodule

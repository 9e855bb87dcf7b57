// Issue output registers

module sched_issue_out
  import sched_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // tile issue ports after the clamps
  input  logic [PORTS-1:0]        issue_valid,
  input  logic [PORTS*WORD_W-1:0] issue_word,

  output logic [PORTS-1:0]        iss_valid,
  output logic [PORTS*WORD_W-1:0] iss_op
);

  logic reset_late;

  // Hold the outputs at 0 one cycle longer, because a tile registers its reset pin and may
  // still issue in the cycle after the top's reset.
  always_ff @(posedge clk) begin
    reset_late <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst || reset_late) begin
      iss_valid <= '0;
      iss_op <= '0;
    end else begin
      iss_valid <= issue_valid;
      iss_op <= issue_word;
    end
  end

endmodule

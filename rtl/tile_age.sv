// Tile age matrix

module tile_age
  import sched_pkg::*;
(
  input  logic clk,
  input  logic [ENTRIES-1:0] allocate,
  output logic [ENTRIES*(ENTRIES-1)/2-1:0] first_older
);

  // Keep one bit per pair of entries, set when the lower entry is older
  for (genvar i = 0; i < ENTRIES - 1; i++) begin : g_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_column
      logic older_q;

      // Make a new entry younger than every other. When both are new, the
      // lower one came from port 0 and stays older.
      always_ff @(posedge clk) begin
        if (allocate[i] | allocate[j])
          older_q <= allocate[j];
      end

      assign first_older[i*(2*ENTRIES-i-1)/2 + j-i-1] = older_q;
    end
  end

endmodule

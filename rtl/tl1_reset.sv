// Reset synchronizer and the staggered resets of the two copies

module tl1_reset (
  input  logic clk,
  input  logic rst_n,
  output logic main_rst,
  output logic stage_rst,
  output logic checker_rst
);

  logic rst_n_sync;

  tl1_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign main_rst = ~rst_n_sync;

  // Checker reset follows the main one by two stages, like every checker input
  always_ff @(posedge clk) begin
    stage_rst <= main_rst;
    checker_rst <= stage_rst;
  end

endmodule

// Wrapper for one 64x64 two-port tag register file, with a gate on its write clock

module tl1_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_clock_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  // Write clock gate
  logic write_clk;

  tl1_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    assert (write_enable !== 1'b1 || write_clock_enable === 1'b1) else $error("tl1_rf_64x64: write enable high with the clock gate shut");
  end

  // Whole words only, so every mask bit is held high. The read clock stays
  // free, since a lookup reads in every cycle.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule

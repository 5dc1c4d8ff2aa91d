// Wrapper for one 256x32 single-port check-bit macro, with its clock gate

module tl1_sram_256x32 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  // The gate samples its enable ahead of the macro's clock pin, so the
  // enable must come from registers and cover every cycle with ce high.
  logic macro_clk;

  tl1_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge clk) begin
    assert (ce !== 1'b1 || clock_enable === 1'b1) else $error("tl1_sram_256x32: ce high with the clock gate shut");
  end

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

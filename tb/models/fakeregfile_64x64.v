// Simulation model of the 64x64 two-port register file

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  integer i;

  // Read port, which sees the old word when a write to the same row shares its edge
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 64'bx;
  end

  // Write port, masked per bit
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in === 1'bx) begin
      for (i = 0; i < 64; i = i + 1)
        mem[i] <= 64'bx;
    end
    else if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      mem[waddr_in] <= 64'bx;
    end
  end

endmodule

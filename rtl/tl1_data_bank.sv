// One data bank: two 256x128 data macros and one 256x32 check-bit macro, a row per {set, way}.
// The port goes to a fill first, then a read, then the scrubber, whose read also waits for a
// cycle without a read in the other bank because both banks share one corrector. Read data is
// registered in a gated register the cycle after the macro read.

module tl1_data_bank (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             clock_enable,

  input  logic             init_active,
  input  logic [7:0]       init_row,

  input  logic             fill_write,
  input  logic [7:0]       fill_row,
  input  logic [287:0]     fill_codeword,

  input  logic             read_valid,
  input  logic             read_any,
  input  logic [7:0]       read_row,

  input  logic             scrub_request,
  input  logic             scrub_write,
  input  logic [7:0]       scrub_row,
  input  logic [3:0][71:0] scrub_words,
  output logic             scrub_free,

  output logic             loaded,
  output logic [3:0][71:0] read_words
);

  // Port arbitration
  logic         scrub_grant;
  logic         enable;
  logic         write;
  logic [7:0]   row;
  logic [287:0] write_codeword;

  always_comb begin
    scrub_free = !init_active && !fill_write && !read_any;
    scrub_grant = scrub_request && scrub_free;
    enable = init_active || fill_write || read_valid || scrub_grant;
    write = init_active || fill_write || (scrub_grant && scrub_write);
    if (init_active) begin
      row = init_row;
    end else if (fill_write) begin
      row = fill_row;
    end else if (read_valid) begin
      row = read_row;
    end else begin
      row = scrub_row;
    end
    if (init_active) begin
      write_codeword = '0;
    end else if (fill_write) begin
      write_codeword = fill_codeword;
    end else begin
      for (int k = 0; k < 4; k++) begin
        write_codeword[64 * k +: 64] = scrub_words[k][63:0];
        write_codeword[256 + 8 * k +: 8] = scrub_words[k][71:64];
      end
    end
  end

  // Macros, behind clock gates that reset holds open
  logic [287:0] macro_data;
  logic         macro_clock_enable;

  assign macro_clock_enable = clock_enable || rst;

  tl1_sram_256x128 u_data_low (
    .clk          (clk),
    .clock_enable (macro_clock_enable),
    .scan_en      (scan_en),
    .ce           (enable),
    .we           (write),
    .addr         (row),
    .wdata        (write_codeword[127:0]),
    .rdata        (macro_data[127:0])
  );

  tl1_sram_256x128 u_data_high (
    .clk          (clk),
    .clock_enable (macro_clock_enable),
    .scan_en      (scan_en),
    .ce           (enable),
    .we           (write),
    .addr         (row),
    .wdata        (write_codeword[255:128]),
    .rdata        (macro_data[255:128])
  );

  tl1_sram_256x32 u_check (
    .clk          (clk),
    .clock_enable (macro_clock_enable),
    .scan_en      (scan_en),
    .ce           (enable),
    .we           (write),
    .addr         (row),
    .wdata        (write_codeword[287:256]),
    .rdata        (macro_data[287:256])
  );

  // Read register, one clock gate per word
  logic       reading;
  logic [3:0] word_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      loaded <= 1'b0;
    end else begin
      reading <= enable && !write;
      loaded <= reading;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_word
    logic [71:0] word;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (reading || rst),
      .test_enable (scan_en),
      .gated_clk   (word_clock[k])
    );

    always_ff @(posedge word_clock[k]) begin
      word <= {macro_data[256 + 8 * k +: 8], macro_data[64 * k +: 64]};
    end

    assign read_words[k] = word;
  end

endmodule

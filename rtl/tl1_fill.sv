// Fill path of one copy: the fill port register, (72,64) encoding and the write of beat b into
// bank b at the row of the waiting miss entry, in the cycle after the beat arrives.

module tl1_fill
  import tl1_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [4:0]   fill_id,
  input  logic         fill_beat,

  output logic         beat_valid,
  output logic [4:0]   beat_id,
  output logic         beat_number,
  input  logic         beat_waiting,
  input  logic [5:0]   beat_set,
  input  logic [1:0]   beat_way,

  input  logic         inject_armed,
  input  logic [1:0]   inject_word,
  input  logic [71:0]  inject_mask,
  output logic         inject_used,

  output logic [1:0]   bank_write,
  output logic [7:0]   bank_row,
  output logic [287:0] bank_codeword
);

  // Port registers
  logic         valid_in;
  logic         ready_seen;
  logic [255:0] data_in;

  // The valid flop needs no reset, because the ready flop beside it qualifies it.
  always_ff @(posedge clk) begin
    valid_in <= fill_valid;
    data_in <= fill_data;
    beat_id <= fill_id;
    beat_number <= fill_beat;
    if (rst) begin
      ready_seen <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      ready_seen <= fill_ready;
      fill_ready <= 1'b1;
    end
  end

  assign beat_valid = valid_in && ready_seen;

  // Encode, with the armed injection on one word
  logic write;

  always_comb begin
    write = beat_valid && beat_waiting;
    for (int k = 0; k < 4; k++) begin
      bank_codeword[64 * k +: 64] = data_in[64 * k +: 64];
      bank_codeword[256 + 8 * k +: 8] = data_check(data_in[64 * k +: 64]);
      if (inject_armed && inject_word == 2'(k)) begin
        bank_codeword[64 * k +: 64] = bank_codeword[64 * k +: 64] ^ inject_mask[63:0];
        bank_codeword[256 + 8 * k +: 8] = bank_codeword[256 + 8 * k +: 8] ^ inject_mask[71:64];
      end
    end
    bank_write = {write && beat_number, write && !beat_number};
    bank_row = {beat_set, beat_way};
    inject_used = write && inject_armed;
  end

endmodule

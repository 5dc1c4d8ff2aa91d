// Copy of the response path without the reset of resp_valid, the bad case of make four-state-bad
// Response path of one copy. An issued request passes the bank read and the correction stage
// and enters a four-entry response FIFO whose head is the port register. The issue is held to
// the FIFO's free credits, counting reads still in flight, so a stalled response never leaves
// data in a macro. Both banks use the one corrector here, which also serves the scrubber.

module tl1_response
  import tl1_pkg::*;
#(
  parameter int MISS_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [1:0]   issue_type,
  input  logic [5:0]   issue_id,
  input  logic [5:0]   issue_set,
  input  logic [1:0]   issue_way,
  input  logic         issue_inject,
  output logic         credit,

  input  logic [1:0]   bank_loaded,
  input  logic [3:0][71:0] bank0_words,
  input  logic [3:0][71:0] bank1_words,
  output logic [3:0][71:0] corrected_words,
  output logic         data_error,
  output logic         data_event_valid,
  output logic         data_event_uncorrectable,
  output logic         data_event_bank,
  output logic [1:0]   data_event_word,

  input  logic [SNAPSHOT_BITS-1:0] snapshot,
  output logic         snapshot_pop,
  input  logic [71:0]  error_counts,

  output logic         invalidate_valid,
  output logic [5:0]   invalidate_set,
  output logic [1:0]   invalidate_way,

  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [255:0] resp_data,
  output logic [5:0]   resp_id,
  output logic         resp_status,
  output logic         resp_cmp_inject
);

  // Bank read and correction stages
  logic       read_valid;
  logic [1:0] read_type;
  logic [5:0] read_id;
  logic [5:0] read_set;
  logic [1:0] read_way;
  logic       read_inject;
  logic       correct_valid;
  logic [1:0] correct_type;
  logic [5:0] correct_id;
  logic [5:0] correct_set;
  logic [1:0] correct_way;
  logic       correct_inject;

  always_ff @(posedge clk) begin
    read_type <= issue_type;
    read_id <= issue_id;
    read_set <= issue_set;
    read_way <= issue_way;
    read_inject <= issue_inject;
    correct_type <= read_type;
    correct_id <= read_id;
    correct_set <= read_set;
    correct_way <= read_way;
    correct_inject <= read_inject;
    if (rst) begin
      read_valid <= 1'b0;
      correct_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      correct_valid <= read_valid;
    end
  end

  // Correction of the bank register loaded in this cycle; at most one is
  data_result_t [3:0] results;
  logic [3:0]         word_corrected;
  logic [3:0]         word_uncorrectable;
  logic [3:0]         word_error;
  logic               uncorrectable;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      results[k] = data_correct(bank_loaded[1] ? bank1_words[k] : bank0_words[k]);
      corrected_words[k] = results[k].codeword;
      word_error[k] = results[k].detected;
      word_corrected[k] = results[k].corrected;
      word_uncorrectable[k] = results[k].uncorrectable;
    end
    uncorrectable = |word_uncorrectable;
    data_error = (|bank_loaded) && (|word_error);
    data_event_valid = data_error;
    data_event_uncorrectable = uncorrectable;
    data_event_bank = bank_loaded[1];
    data_event_word = uncorrectable ? lowest_of_four(word_uncorrectable) : lowest_of_four(word_corrected);
  end

  // Response word
  logic         incoming_valid;
  logic [255:0] incoming_data;
  logic [255:0] status_word;

  always_comb begin
    status_word = '0;
    status_word[15:0] = snapshot[15:0];
    status_word[17:16] = snapshot[17:16];
    status_word[31:24] = 8'(MISS_ENTRIES);
    status_word[47:32] = snapshot[33:18];
    status_word[199:128] = error_counts;

    incoming_valid = correct_valid;
    if (correct_type == TYPE_READ) begin
      for (int k = 0; k < 4; k++) begin
        incoming_data[64 * k +: 64] = corrected_words[k][63:0];
      end
    end else if (correct_type == TYPE_STATUS) begin
      incoming_data = status_word;
    end else begin
      incoming_data = '0;
    end
    snapshot_pop = correct_valid && correct_type == TYPE_STATUS;

    // An uncorrectable word invalidates the line it came from
    invalidate_valid = correct_valid && correct_type == TYPE_READ && uncorrectable;
    invalidate_set = correct_set;
    invalidate_way = correct_way;
  end

  // Credits: port register, three storage entries and two stages in flight
  logic [2:0] reserved;
  logic       transfer;

  always_comb begin
    transfer = resp_valid && resp_ready;
    credit = reserved < 3'd4;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(issue_valid) - 3'(transfer);
    end
  end

  // Storage entries behind the port register
  logic [1:0]          store_head;
  logic [1:0]          store_tail;
  logic [1:0]          store_count;
  logic                port_free;
  logic                take_stored;
  logic                take_direct;
  logic                store;
  logic [2:0]          entry_write;
  logic [2:0][3:0]     entry_clock;
  logic [2:0][255:0]   entry_data;
  logic [2:0][5:0]     entry_id;
  logic [2:0]          entry_status;
  logic [2:0]          entry_inject;

  always_comb begin
    port_free = !resp_valid || transfer;
    take_stored = port_free && store_count != '0;
    take_direct = port_free && store_count == '0 && incoming_valid;
    store = incoming_valid && !take_direct;
    for (int i = 0; i < 3; i++) begin
      entry_write[i] = store && store_tail == 2'(i);
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_entry
    for (genvar k = 0; k < 4; k++) begin : g_word
      tl1_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[i] || rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[i][k])
      );

      logic [63:0] word;

      always_ff @(posedge entry_clock[i][k]) begin
        word <= incoming_data[64 * k +: 64];
      end

      assign entry_data[i][64 * k +: 64] = word;
    end

    always_ff @(posedge clk) begin
      if (entry_write[i]) begin
        entry_id[i] <= correct_id;
        entry_status[i] <= correct_type == TYPE_STATUS;
        entry_inject[i] <= correct_inject;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_head <= '0;
      store_tail <= '0;
      store_count <= '0;
    end else begin
      if (store) begin
        store_tail <= (store_tail == 2'd2) ? 2'd0 : store_tail + 2'd1;
      end
      if (take_stored) begin
        store_head <= (store_head == 2'd2) ? 2'd0 : store_head + 2'd1;
      end
      store_count <= store_count + 2'(store) - 2'(take_stored);
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (take_stored) begin
      resp_data <= entry_data[store_head];
      resp_id <= entry_id[store_head];
    end else if (take_direct) begin
      resp_data <= incoming_data;
      resp_id <= correct_id;
    end
    if (rst) begin
      resp_status <= 1'b0;
      resp_cmp_inject <= 1'b0;
    end else if (take_stored) begin
      resp_valid <= 1'b1;
      resp_status <= entry_status[store_head];
      resp_cmp_inject <= entry_inject[store_head];
    end else if (take_direct) begin
      resp_valid <= 1'b1;
      resp_status <= correct_type == TYPE_STATUS;
      resp_cmp_inject <= correct_inject;
    end else if (port_free) begin
      resp_valid <= 1'b0;
      resp_status <= 1'b0;
      resp_cmp_inject <= 1'b0;
    end
  end

endmodule

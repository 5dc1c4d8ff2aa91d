// One cache copy of Tegmine-TL1. Requests pass the intake, the tag lookup and the order queue,
// read their bank and leave through the response FIFO in request order; misses go out through
// the miss tracker and come back as fill beats written straight into the banks. The copy depends
// on its inputs alone, apart from the checker pin, which selects injections and names the copy
// in its error events.

module tl1_copy
  import tl1_pkg::*;
#(
  parameter int MISS_ENTRIES = 22
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         is_checker,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [36:0]  req_addr,
  input  logic [5:0]   req_id,
  input  logic [1:0]   req_type,

  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [255:0] resp_data,
  output logic [5:0]   resp_id,
  output logic         resp_status,
  output logic         resp_cmp_inject,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [30:0]  miss_addr,
  output logic [4:0]   miss_id,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [4:0]   fill_id,
  input  logic         fill_beat,

  output logic         event_valid,
  input  logic         event_ready,
  output logic [1:0]   event_level,
  output logic [7:0]   event_syndrome
);

  localparam int QUEUE_DEPTH = 2 * MISS_ENTRIES;
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1);

  // Initialization and scrubber
  logic        init_active;
  logic        init_tags;
  logic [7:0]  init_row;
  logic        scrub_tag_request;
  logic [5:0]  scrub_tag_set;
  logic [1:0]  scrub_bank_request;
  logic [1:0]  scrub_bank_clock_enable;
  logic        scrub_bank_write;
  logic [7:0]  scrub_bank_row;
  logic [1:0]  bank_free;
  logic        scrub_tag_force;
  logic        scrub_bank_hold;
  logic        data_error;
  logic [15:0] scrub_interval;
  logic        scrub_active;

  // Intake to tag lookup
  logic        request_valid;
  logic [36:0] request_addr;
  logic [5:0]  request_id;
  logic [1:0]  request_type;
  logic        request_take;
  logic        retire;
  logic        s3_read;
  logic        replay;
  logic [36:0] s3_addr;
  logic [5:0]  s3_id;
  logic [1:0]  s3_type;
  logic [5:0]  s3_set;
  logic        status_room;

  // Tag lookup to tracker and queue
  logic [30:0] s2_line;
  logic        match_found;
  logic [4:0]  match_entry;
  logic [1:0]  match_way;
  logic [1:0]  match_beats;
  logic [3:0]  tracker_pins;
  logic [3:0]  queue_pins;
  logic        entry_free;
  logic [4:0]  free_entry;
  logic [FREE_BITS-1:0] queue_free;
  logic        push_ready;
  logic        push_wait;
  logic [4:0]  push_entry;
  logic [1:0]  push_way;
  logic        allocate;
  logic        complete_valid;
  logic [4:0]  complete_entry;
  logic [30:0] complete_line;
  logic [1:0]  complete_way;
  logic        complete_poison;
  logic        complete_done;
  logic        complete_retry;
  logic [4:0]  done_entry;
  logic        poison;
  logic [1:0]  poison_way;
  logic        slot_free;
  logic        scrub_done;
  logic        scrub_dropped;

  // Injection and events
  logic        tag_inject_armed;
  logic [31:0] tag_inject_mask;
  logic        tag_inject_used;
  logic        data_inject_armed;
  logic [1:0]  data_inject_word;
  logic [71:0] data_inject_mask;
  logic        data_inject_used;
  logic        tag_event_valid;
  logic        tag_event_uncorrectable;
  logic [1:0]  tag_event_way;
  logic        data_event_valid;
  logic        data_event_uncorrectable;
  logic        data_event_bank;
  logic [1:0]  data_event_word;
  logic [71:0] error_counts;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic        snapshot_pop;

  // Fill
  logic         beat_valid;
  logic [4:0]   beat_id;
  logic         beat_number;
  logic         beat_waiting;
  logic [5:0]   beat_set;
  logic [1:0]   beat_way;
  logic [1:0]   fill_write;
  logic [7:0]   fill_row;
  logic [287:0] fill_codeword;

  // Issue and response
  logic         credit;
  logic         issue_allowed;
  logic         issue_valid;
  logic [1:0]   issue_type;
  logic [5:0]   issue_id;
  logic         issue_bank;
  logic [5:0]   issue_set;
  logic [1:0]   issue_way;
  logic         issue_inject;
  logic [1:0]   bank_read;
  logic [1:0]   queue_bank_clock_enable;
  logic [1:0]   bank_clock_enable;
  logic [1:0]   bank_loaded;
  logic [1:0][3:0][71:0] bank_words;
  logic [3:0][71:0] corrected_words;
  logic         invalidate_valid;
  logic [5:0]   invalidate_set;
  logic [1:0]   invalidate_way;

  tl1_intake u_intake (
    .clk                      (clk),
    .rst                      (rst),
    .is_checker                (is_checker),
    .req_valid                (req_valid),
    .req_ready                (req_ready),
    .req_addr                 (req_addr),
    .req_id                   (req_id),
    .req_type                 (req_type),
    .init_active              (init_active),
    .request_valid            (request_valid),
    .request_addr             (request_addr),
    .request_id               (request_id),
    .request_type             (request_type),
    .request_take             (request_take),
    .retire                   (retire),
    .replay                   (replay),
    .s3_addr                  (s3_addr),
    .s3_type                  (s3_type),
    .status_room              (status_room),
    .snapshot                 (snapshot),
    .snapshot_pop             (snapshot_pop),
    .scrub_interval           (scrub_interval),
    .scrub_active             (scrub_active),
    .data_inject_armed        (data_inject_armed),
    .data_inject_word         (data_inject_word),
    .data_inject_mask         (data_inject_mask),
    .data_inject_used         (data_inject_used),
    .tag_inject_armed         (tag_inject_armed),
    .tag_inject_mask          (tag_inject_mask),
    .tag_inject_used          (tag_inject_used),
    .tag_event_valid          (tag_event_valid),
    .tag_event_uncorrectable  (tag_event_uncorrectable),
    .tag_event_way            (tag_event_way),
    .data_event_valid         (data_event_valid),
    .data_event_uncorrectable (data_event_uncorrectable),
    .data_event_bank          (data_event_bank),
    .data_event_word          (data_event_word),
    .error_counts             (error_counts),
    .event_valid              (event_valid),
    .event_ready              (event_ready),
    .event_level              (event_level),
    .event_syndrome           (event_syndrome)
  );

  tl1_tag_lookup #(
    .MISS_ENTRIES (MISS_ENTRIES),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_tag_lookup (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .init_tags               (init_tags),
    .init_set                (init_row[5:0]),
    .request_valid           (request_valid),
    .request_addr            (request_addr),
    .request_id              (request_id),
    .request_type            (request_type),
    .request_take            (request_take),
    .queue_free              (queue_free),
    .complete_valid          (complete_valid),
    .complete_entry          (complete_entry),
    .complete_line           (complete_line),
    .complete_way            (complete_way),
    .complete_poison         (complete_poison),
    .invalidate_valid        (invalidate_valid),
    .invalidate_set          (invalidate_set),
    .invalidate_way          (invalidate_way),
    .scrub_valid             (scrub_tag_request),
    .scrub_force             (scrub_tag_force),
    .scrub_set               (scrub_tag_set),
    .slot_free               (slot_free),
    .scrub_done              (scrub_done),
    .scrub_dropped           (scrub_dropped),
    .s2_line                 (s2_line),
    .s3_set                  (s3_set),
    .match_found             (match_found),
    .match_entry             (match_entry),
    .match_way               (match_way),
    .match_beats             (match_beats),
    .tracker_pins            (tracker_pins),
    .queue_pins              (queue_pins),
    .entry_free              (entry_free),
    .free_entry              (free_entry),
    .retire                  (retire),
    .s3_read                 (s3_read),
    .replay                  (replay),
    .s3_addr                 (s3_addr),
    .s3_id                   (s3_id),
    .s3_type                 (s3_type),
    .status_room             (status_room),
    .push_ready              (push_ready),
    .push_wait               (push_wait),
    .push_entry              (push_entry),
    .push_way                (push_way),
    .allocate                (allocate),
    .complete_done           (complete_done),
    .complete_retry          (complete_retry),
    .done_entry              (done_entry),
    .poison                  (poison),
    .poison_way              (poison_way),
    .tag_inject_armed        (tag_inject_armed),
    .tag_inject_mask         (tag_inject_mask),
    .tag_inject_used         (tag_inject_used),
    .tag_event_valid         (tag_event_valid),
    .tag_event_uncorrectable (tag_event_uncorrectable),
    .tag_event_way           (tag_event_way)
  );

  tl1_miss_tracker #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_tracker (
    .clk             (clk),
    .rst             (rst),
    .s2_line         (s2_line),
    .match_found     (match_found),
    .match_entry     (match_entry),
    .match_way       (match_way),
    .match_beats     (match_beats),
    .pins            (tracker_pins),
    .entry_free      (entry_free),
    .free_entry      (free_entry),
    .allocate        (allocate),
    .allocate_line   (s3_addr[36:6]),
    .allocate_way    (push_way),
    .complete_valid  (complete_valid),
    .complete_entry  (complete_entry),
    .complete_line   (complete_line),
    .complete_way    (complete_way),
    .complete_poison (complete_poison),
    .complete_done   (complete_done),
    .complete_retry  (complete_retry),
    .done_entry      (done_entry),
    .poison          (poison),
    .poison_set      (s3_set),
    .poison_way      (poison_way),
    .beat_valid      (beat_valid),
    .beat_id         (beat_id),
    .beat_number     (beat_number),
    .beat_waiting    (beat_waiting),
    .beat_set        (beat_set),
    .beat_way        (beat_way),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_addr       (miss_addr),
    .miss_id         (miss_id)
  );

  // A forced bank scrub holds every read in its read and rewrite cycles
  assign issue_allowed = credit && !scrub_bank_hold;

  tl1_order_queue #(
    .MISS_ENTRIES (MISS_ENTRIES),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_order_queue (
    .clk               (clk),
    .rst               (rst),
    .push_valid        (retire),
    .push_ready        (push_ready),
    .push_wait         (push_wait),
    .push_type         (s3_type),
    .push_id           (s3_id),
    .push_set          (s3_set),
    .push_way          (push_way),
    .push_bank         (s3_addr[5]),
    .push_entry        (push_entry),
    .push_inject       (s3_type == TYPE_CONFIG && s3_addr[36:32] == 5'd4),
    .s2_set            (s2_line[5:0]),
    .s3_set            (s3_set),
    .pins              (queue_pins),
    .free              (queue_free),
    .beat_write        (|fill_write),
    .beat_id           (beat_id),
    .beat_number       (beat_number),
    .credit            (issue_allowed),
    .push_read         (s3_read),
    .bank_clock_enable (queue_bank_clock_enable),
    .issue_valid       (issue_valid),
    .issue_type        (issue_type),
    .issue_id          (issue_id),
    .issue_bank        (issue_bank),
    .issue_set         (issue_set),
    .issue_way         (issue_way),
    .issue_inject      (issue_inject)
  );

  tl1_fill u_fill (
    .clk           (clk),
    .rst           (rst),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_id       (fill_id),
    .fill_beat     (fill_beat),
    .beat_valid    (beat_valid),
    .beat_id       (beat_id),
    .beat_number   (beat_number),
    .beat_waiting  (beat_waiting),
    .beat_set      (beat_set),
    .beat_way      (beat_way),
    .inject_armed  (data_inject_armed),
    .inject_word   (data_inject_word),
    .inject_mask   (data_inject_mask),
    .inject_used   (data_inject_used),
    .bank_write    (fill_write),
    .bank_row      (fill_row),
    .bank_codeword (fill_codeword)
  );

  // Data banks, beat b in bank b. A bank's macro clocks run in every cycle in which one of
  // initialization, the fill port register, the issue or the scrubber may use the bank, which
  // registers tell one cycle ahead of the macros' own enable.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = issue_valid && issue_type == TYPE_READ && issue_bank == b[0];
    assign bank_clock_enable[b] = init_active
                               || (beat_valid && beat_number == b[0])
                               || queue_bank_clock_enable[b]
                               || scrub_bank_clock_enable[b];

    tl1_data_bank u_bank (
      .clk                 (clk),
      .rst                 (rst),
      .scan_en             (scan_en),
      .clock_enable        (bank_clock_enable[b]),
      .init_active         (init_active),
      .init_row            (init_row),
      .fill_write          (fill_write[b]),
      .fill_row            (fill_row),
      .fill_codeword       (fill_codeword),
      .read_valid          (bank_read[b]),
      .read_any            (|bank_read),
      .read_row            ({issue_set, issue_way}),
      .scrub_request       (scrub_bank_request[b]),
      .scrub_write         (scrub_bank_write),
      .scrub_row           (scrub_bank_row),
      .scrub_words         (corrected_words),
      .scrub_free          (bank_free[b]),
      .loaded              (bank_loaded[b]),
      .read_words          (bank_words[b])
    );
  end

  tl1_scrubber u_scrubber (
    .clk               (clk),
    .rst               (rst),
    .interval          (scrub_interval),
    .active            (scrub_active),
    .init_active       (init_active),
    .init_tags         (init_tags),
    .init_row          (init_row),
    .tag_request       (scrub_tag_request),
    .tag_set           (scrub_tag_set),
    .tag_slot_free     (slot_free),
    .tag_done          (scrub_done),
    .tag_dropped       (scrub_dropped),
    .tag_force         (scrub_tag_force),
    .bank_request      (scrub_bank_request),
    .bank_clock_enable (scrub_bank_clock_enable),
    .bank_write        (scrub_bank_write),
    .bank_row          (scrub_bank_row),
    .bank_free         (bank_free),
    .bank_hold         (scrub_bank_hold),
    .data_error        (data_error),
    .fill_write        (fill_write),
    .fill_row          (fill_row)
  );

  tl1_response #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_response (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .issue_valid              (issue_valid),
    .issue_type               (issue_type),
    .issue_id                 (issue_id),
    .issue_set                (issue_set),
    .issue_way                (issue_way),
    .issue_inject             (issue_inject),
    .credit                   (credit),
    .bank_loaded              (bank_loaded),
    .bank0_words              (bank_words[0]),
    .bank1_words              (bank_words[1]),
    .corrected_words          (corrected_words),
    .data_error               (data_error),
    .data_event_valid         (data_event_valid),
    .data_event_uncorrectable (data_event_uncorrectable),
    .data_event_bank          (data_event_bank),
    .data_event_word          (data_event_word),
    .snapshot                 (snapshot),
    .snapshot_pop             (snapshot_pop),
    .error_counts             (error_counts),
    .invalidate_valid         (invalidate_valid),
    .invalidate_set           (invalidate_set),
    .invalidate_way           (invalidate_way),
    .resp_valid               (resp_valid),
    .resp_ready               (resp_ready),
    .resp_data                (resp_data),
    .resp_id                  (resp_id),
    .resp_status              (resp_status),
    .resp_cmp_inject          (resp_cmp_inject)
  );

endmodule

// Tag lookup of one copy. Requests, fill completions, invalidations and tag scrubs share one
// pipeline: index, tag read, correction of all four ways, then compare, where the operation acts
// and where every tag write is decided. An operation that a tag write to its set reached between
// its read and its compare is replayed (or dropped, for a scrub), so no decision uses a stale read.

module tl1_tag_lookup
  import tl1_pkg::*;
#(
  parameter int MISS_ENTRIES = 16,
  parameter int QUEUE_DEPTH = 2 * MISS_ENTRIES,
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 init_tags,
  input  logic [5:0]           init_set,

  input  logic                 request_valid,
  input  logic [36:0]          request_addr,
  input  logic [5:0]           request_id,
  input  logic [1:0]           request_type,
  output logic                 request_take,
  input  logic [FREE_BITS-1:0] queue_free,

  input  logic                 complete_valid,
  input  logic [4:0]           complete_entry,
  input  logic [30:0]          complete_line,
  input  logic [1:0]           complete_way,
  input  logic                 complete_poison,

  input  logic                 invalidate_valid,
  input  logic [5:0]           invalidate_set,
  input  logic [1:0]           invalidate_way,

  input  logic                 scrub_valid,
  input  logic                 scrub_force,
  input  logic [5:0]           scrub_set,
  output logic                 slot_free,
  output logic                 scrub_done,
  output logic                 scrub_dropped,

  output logic [30:0]          s2_line,
  output logic [5:0]           s3_set,
  input  logic                 match_found,
  input  logic [4:0]           match_entry,
  input  logic [1:0]           match_way,
  input  logic [1:0]           match_beats,
  input  logic [3:0]           tracker_pins,
  input  logic [3:0]           queue_pins,
  input  logic                 entry_free,
  input  logic [4:0]           free_entry,

  output logic                 retire,
  output logic                 s3_read,
  output logic                 replay,
  output logic [36:0]          s3_addr,
  output logic [5:0]           s3_id,
  output logic [1:0]           s3_type,
  input  logic                 status_room,

  output logic                 push_ready,
  output logic                 push_wait,
  output logic [4:0]           push_entry,
  output logic [1:0]           push_way,
  output logic                 allocate,

  output logic                 complete_done,
  output logic                 complete_retry,
  output logic [4:0]           done_entry,
  output logic                 poison,
  output logic [1:0]           poison_way,

  input  logic                 tag_inject_armed,
  input  logic [31:0]          tag_inject_mask,
  output logic                 tag_inject_used,

  output logic                 tag_event_valid,
  output logic                 tag_event_uncorrectable,
  output logic [1:0]           tag_event_way
);

  // Pipeline registers
  lookup_op_t s0_op;
  logic       s0_valid;
  lookup_op_t s1_op;
  logic       s1_valid;
  logic       s1_stale;
  lookup_op_t s2_op;
  logic       s2_valid;
  logic       s2_stale;
  logic [1:0][63:0] s2_raw;
  lookup_op_t s3_op;
  logic       s3_valid;
  logic       s3_stale;
  tag_result_t [3:0] s3_ways;
  logic [31:0] s3_new_codeword;

  // Pending tag write, lands in the register files at the next edge
  logic [1:0]       write_valid;
  logic             write_visible;
  logic [5:0]       write_set;
  logic [1:0][63:0] write_data;

  logic [2:0] lru [64];

  logic invalidate_pending;
  logic invalidate_in_flight;
  lookup_op_t invalidate_op;

  // Tag register files. Their write enables come from registers, so each
  // also serves as its write clock's gate enable.
  logic [1:0][63:0] read_data;
  logic [1:0]       macro_write;
  logic [1:0]       write_clock_enable;
  logic [5:0]       macro_write_set;
  logic [1:0][63:0] macro_write_data;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_write[m] = init_tags || write_valid[m];
      write_clock_enable[m] = macro_write[m] || rst;
      macro_write_data[m] = init_tags ? '0 : write_data[m];
    end
    macro_write_set = init_tags ? init_set : write_set;
  end

  tl1_rf_64x64 u_ways01 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (s0_valid),
    .read_addr          (s0_op.addr[11:6]),
    .read_data          (read_data[0]),
    .write_clock_enable (write_clock_enable[0]),
    .write_enable       (macro_write[0]),
    .write_addr         (macro_write_set),
    .write_data         (macro_write_data[0])
  );

  tl1_rf_64x64 u_ways23 (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_enable        (s0_valid),
    .read_addr          (s0_op.addr[11:6]),
    .read_data          (read_data[1]),
    .write_clock_enable (write_clock_enable[1]),
    .write_enable       (macro_write[1]),
    .write_addr         (macro_write_set),
    .write_data         (macro_write_data[1])
  );

  // Index stage, in priority order. An overdue scrub goes ahead of requests and replays.
  logic [1:0] requests_in_flight;
  logic       request_allowed;
  logic       invalidate_ready;

  always_comb begin
    requests_in_flight = 2'(s1_valid && s1_op.kind == OP_REQUEST)
                       + 2'(s2_valid && s2_op.kind == OP_REQUEST)
                       + 2'(s3_valid && s3_op.kind == OP_REQUEST);
    request_allowed = request_valid && (queue_free > FREE_BITS'(requests_in_flight));
    invalidate_ready = invalidate_pending && !invalidate_in_flight;

    request_take = !complete_valid && !invalidate_ready && request_allowed && !scrub_force;
    slot_free = !complete_valid && !invalidate_ready && (!request_allowed || scrub_force);
    s0_valid = complete_valid || invalidate_ready || request_allowed || scrub_valid;

    s0_op = '0;
    if (complete_valid) begin
      s0_op.kind = OP_COMPLETE;
      s0_op.addr = {complete_line, 6'd0};
      s0_op.entry = complete_entry;
      s0_op.way = complete_way;
      s0_op.poison = complete_poison;
    end else if (invalidate_ready) begin
      s0_op = invalidate_op;
    end else if (request_allowed && !scrub_force) begin
      s0_op.kind = OP_REQUEST;
      s0_op.req_type = request_type;
      s0_op.addr = request_addr;
      s0_op.id = request_id;
    end else begin
      s0_op.kind = OP_SCRUB;
      s0_op.addr[11:6] = scrub_set;
    end
  end

  // A visible write to the set of an operation in flight makes its read stale
  logic reach_s0;
  logic reach_s1;
  logic reach_s2;
  logic reach_s3;

  always_comb begin
    reach_s0 = write_visible && write_set == s0_op.addr[11:6];
    reach_s1 = write_visible && write_set == s1_op.addr[11:6];
    reach_s2 = write_visible && write_set == s2_op.addr[11:6];
    reach_s3 = write_visible && write_set == s3_op.addr[11:6];
  end

  // Correct stage
  tag_result_t [3:0] s2_ways;
  logic [31:0]       s2_new_codeword;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      s2_ways[w] = tag_correct(s2_raw[w / 2][32 * (w % 2) +: 32]);
    end
    s2_new_codeword = tag_encode(s2_op.addr[36:12], s2_op.kind == OP_COMPLETE && !s2_op.poison);
    s2_line = s2_op.addr[36:6];
  end

  // Compare stage
  logic [24:0] s3_tag;
  logic        s3_bank;
  logic        stale;
  logic        is_request;
  logic        read_request;
  logic [3:0]  way_valid;
  logic [3:0]  way_bad;
  logic [3:0]  way_corrected;
  logic [3:0]  hit_vector;
  logic        hit;
  logic [1:0]  hit_way;
  logic [2:0]  lru_bits;
  logic [1:0]  lru_way;
  logic [1:0]  used_way;
  logic [3:0]  unpinned;
  logic [3:0]  free_ways;
  logic [1:0]  victim_way;
  logic        need_allocate;
  logic        hold;
  logic        invalidate_done;
  logic        write_target;
  logic [1:0]  target_way;
  logic [31:0] target_codeword;
  logic        scrub_write;
  logic        event_allowed;
  logic [1:0]  write_valid_next;
  logic [1:0][63:0] write_data_next;

  assign s3_set = s3_op.addr[11:6];
  assign s3_tag = s3_op.addr[36:12];
  assign s3_bank = s3_op.addr[5];
  assign s3_addr = s3_op.addr;
  assign s3_id = s3_op.id;
  assign s3_type = s3_op.req_type;
  assign s3_read = s3_valid && s3_op.kind == OP_REQUEST && s3_op.req_type == TYPE_READ;

  always_comb begin
    stale = s3_stale || reach_s3;
    is_request = s3_op.kind == OP_REQUEST;
    read_request = s3_valid && is_request && s3_op.req_type == TYPE_READ;

    // Hit
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = s3_ways[w].codeword[25];
      way_bad[w] = s3_ways[w].uncorrectable;
      way_corrected[w] = s3_ways[w].corrected;
      hit_vector[w] = way_valid[w] && !way_bad[w] && s3_ways[w].codeword[24:0] == s3_tag;
    end
    hit = |hit_vector;
    hit_way = lowest_of_four(hit_vector);

    // Victim
    lru_bits = lru[s3_set];
    lru_way = lru_bits[0] ? {1'b1, lru_bits[2]} : {1'b0, lru_bits[1]};
    unpinned = ~(tracker_pins | queue_pins);
    free_ways = unpinned & (~way_valid | way_bad);
    if (|free_ways) begin
      victim_way = lowest_of_four(free_ways);
    end else if (unpinned[lru_way]) begin
      victim_way = lru_way;
    end else begin
      victim_way = lowest_of_four(unpinned);
    end

    used_way = hit ? hit_way : victim_way;

    // Act or replay
    need_allocate = !hit && !match_found;
    if (read_request) begin
      hold = stale || (need_allocate && !(entry_free && (|unpinned)));
    end else begin
      hold = s3_op.req_type == TYPE_STATUS && !status_room;
    end
    retire = s3_valid && is_request && !hold;
    replay = s3_valid && is_request && hold;
    allocate = retire && read_request && need_allocate;

    push_ready = retire && (!read_request || hit);
    push_wait = read_request && !hit && (need_allocate || !match_beats[s3_bank]);
    push_entry = match_found ? match_entry : free_entry;
    if (hit) begin
      push_way = hit_way;
    end else if (match_found) begin
      push_way = match_way;
    end else begin
      push_way = victim_way;
    end

    complete_done = s3_valid && s3_op.kind == OP_COMPLETE && !stale;
    complete_retry = s3_valid && s3_op.kind == OP_COMPLETE && stale;
    done_entry = s3_op.entry;
    invalidate_done = s3_valid && s3_op.kind == OP_INVALIDATE && !stale;
    poison = invalidate_done;
    poison_way = s3_op.way;
    scrub_done = s3_valid && s3_op.kind == OP_SCRUB;
    scrub_dropped = scrub_done && stale;

    // Tag write of the acting operation
    write_target = allocate || complete_done || invalidate_done;
    target_way = allocate ? victim_way : s3_op.way;
    tag_inject_used = tag_inject_armed && (allocate || complete_done);
    if (s3_op.kind == OP_INVALIDATE) begin
      target_codeword = s3_ways[target_way].codeword;
      if (s3_ways[target_way].codeword[25]) begin
        target_codeword = target_codeword ^ TAG_VALID_FLIP;
      end
    end else begin
      target_codeword = s3_new_codeword ^ (tag_inject_armed ? tag_inject_mask : 32'd0);
    end

    // A scrub rewrite changes no tag value, so it does not make other reads stale.
    scrub_write = scrub_done && !stale;
    for (int m = 0; m < 2; m++) begin
      for (int p = 0; p < 2; p++) begin
        if (write_target && target_way == 2'(2 * m + p)) begin
          write_data_next[m][32 * p +: 32] = target_codeword;
        end else begin
          write_data_next[m][32 * p +: 32] = s3_ways[2 * m + p].codeword;
        end
      end
      write_valid_next[m] = (write_target && target_way[1] == m[0])
                         || (scrub_write && (way_corrected[2 * m] || way_corrected[2 * m + 1]));
    end

    // Error event of an operation that acts
    event_allowed = s3_valid && (is_request ? retire && read_request : !stale);
    tag_event_valid = event_allowed && (|(way_bad | way_corrected));
    tag_event_uncorrectable = |way_bad;
    tag_event_way = (|way_bad) ? lowest_of_four(way_bad) : lowest_of_four(way_corrected);
  end

  // Pipeline advance
  always_ff @(posedge clk) begin
    s1_op <= s0_op;
    s2_op <= s1_op;
    s3_op <= s2_op;
    s2_raw <= read_data;
    for (int w = 0; w < 4; w++) begin
      s3_ways[w] <= s2_ways[w];
    end
    s3_new_codeword <= s2_new_codeword;
    s1_stale <= reach_s0;
    s2_stale <= s1_stale || reach_s1;
    s3_stale <= s2_stale || reach_s2;

    // The pending write's set and words load only with a write, so the tag
    // files' write inputs hold still between writes.
    if (write_target || scrub_write) begin
      write_set <= s3_set;
      write_data <= write_data_next;
    end

    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      write_valid <= '0;
      write_visible <= 1'b0;
    end else begin
      // A replay also flushes every request behind it, to keep request order
      s1_valid <= s0_valid && !(replay && s0_op.kind == OP_REQUEST);
      s2_valid <= s1_valid && !(replay && s1_op.kind == OP_REQUEST);
      s3_valid <= s2_valid && !(replay && s2_op.kind == OP_REQUEST);
      write_valid <= write_valid_next;
      write_visible <= write_target;
    end
  end

  // Pseudo-LRU, three bits a set
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < 64; set++) begin
        lru[set] <= 3'd0;
      end
    end else if (retire && read_request && (hit || allocate)) begin
      // Point away from the way just used
      lru[s3_set][0] <= !used_way[1];
      if (used_way[1]) begin
        lru[s3_set][2] <= !used_way[0];
      end else begin
        lru[s3_set][1] <= !used_way[0];
      end
    end
  end

  // Invalidation waiting for its slot
  always_ff @(posedge clk) begin
    if (!invalidate_pending) begin
      invalidate_op.kind <= OP_INVALIDATE;
      invalidate_op.req_type <= TYPE_READ;
      invalidate_op.addr <= {25'd0, invalidate_set, 6'd0};
      invalidate_op.id <= '0;
      invalidate_op.entry <= '0;
      invalidate_op.way <= invalidate_way;
      invalidate_op.poison <= 1'b0;
    end
    if (rst) begin
      invalidate_pending <= 1'b0;
      invalidate_in_flight <= 1'b0;
    end else begin
      if (invalidate_done) begin
        invalidate_pending <= 1'b0;
      end else if (invalidate_valid) begin
        invalidate_pending <= 1'b1;
      end
      if (s3_valid && s3_op.kind == OP_INVALIDATE) begin
        invalidate_in_flight <= 1'b0;
      end else if (!complete_valid && invalidate_ready) begin
        invalidate_in_flight <= 1'b1;
      end
    end
  end

endmodule

// Miss tracker of one copy. Each entry holds a line being fetched, its way and the beats
// written so far; its miss request leaves through a FIFO in allocation order. After both beats
// the entry asks the tag pipeline for the completion write, and it is freed a fixed three
// cycles after that write lands.

module tl1_miss_tracker
  import tl1_pkg::*;
#(
  parameter int MISS_ENTRIES = 16,
  localparam int POINTER_BITS = $clog2(MISS_ENTRIES),
  localparam int COUNT_BITS = $clog2(MISS_ENTRIES + 1)
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [30:0] s2_line,
  output logic        match_found,
  output logic [4:0]  match_entry,
  output logic [1:0]  match_way,
  output logic [1:0]  match_beats,
  output logic [3:0]  pins,
  output logic        entry_free,
  output logic [4:0]  free_entry,

  input  logic        allocate,
  input  logic [30:0] allocate_line,
  input  logic [1:0]  allocate_way,

  output logic        complete_valid,
  output logic [4:0]  complete_entry,
  output logic [30:0] complete_line,
  output logic [1:0]  complete_way,
  output logic        complete_poison,
  input  logic        complete_done,
  input  logic        complete_retry,
  input  logic [4:0]  done_entry,

  input  logic        poison,
  input  logic [5:0]  poison_set,
  input  logic [1:0]  poison_way,

  input  logic        beat_valid,
  input  logic [4:0]  beat_id,
  input  logic        beat_number,
  output logic        beat_waiting,
  output logic [5:0]  beat_set,
  output logic [1:0]  beat_way,

  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [30:0] miss_addr,
  output logic [4:0]  miss_id
);

  // Entries
  logic [30:0] lines [MISS_ENTRIES];
  logic [1:0]  ways [MISS_ENTRIES];
  logic [1:0]  states [MISS_ENTRIES];
  logic [1:0]  beats [MISS_ENTRIES];
  logic [1:0]  retire_count [MISS_ENTRIES];
  logic        poisoned [MISS_ENTRIES];
  logic        in_flight [MISS_ENTRIES];

  // Request FIFO of entry numbers
  logic [4:0]              request_ids [MISS_ENTRIES];
  logic [POINTER_BITS-1:0] request_head;
  logic [POINTER_BITS-1:0] request_tail;
  logic [COUNT_BITS-1:0]   request_count;

  // Fill beat lookup
  logic beat_in_range;

  always_comb begin
    beat_in_range = 32'(beat_id) < MISS_ENTRIES;
    beat_waiting = 1'b0;
    beat_set = '0;
    beat_way = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (beat_id == 5'(e)) begin
        beat_waiting = states[e] == ENTRY_FILL && !beats[e][beat_number];
        beat_set = lines[e][5:0];
        beat_way = ways[e];
      end
    end
    beat_waiting = beat_valid && beat_in_range && beat_waiting;
  end

  // Match and pins for the correct stage
  logic       s2_found;
  logic [4:0] s2_entry;
  logic [3:0] s2_pins;

  always_comb begin
    s2_found = 1'b0;
    s2_entry = '0;
    s2_pins = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if ((states[e] == ENTRY_FILL || states[e] == ENTRY_DONE) && lines[e] == s2_line) begin
        s2_found = 1'b1;
        s2_entry = s2_entry | 5'(e);
      end
      // An entry that frees at this edge no longer pins in the compare cycle
      if (states[e] != ENTRY_FREE && !(states[e] == ENTRY_RETIRE && retire_count[e] == '0)
          && lines[e][5:0] == s2_line[5:0]) begin
        s2_pins[ways[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    match_found <= s2_found;
    match_entry <= s2_entry;
    pins <= s2_pins;
  end

  // Matched entry as seen in the compare cycle, with a beat written at this edge
  always_comb begin
    match_way = '0;
    match_beats = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (match_entry == 5'(e)) begin
        match_way = ways[e];
        match_beats = beats[e];
      end
    end
    if (beat_waiting && beat_id == match_entry) begin
      match_beats[beat_number] = 1'b1;
    end
  end

  // Free entry and completion candidate, lowest number first. An entry can be taken again
  // at the edge that ends its retirement.
  always_comb begin
    entry_free = 1'b0;
    free_entry = '0;
    complete_valid = 1'b0;
    complete_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (states[e] == ENTRY_FREE || (states[e] == ENTRY_RETIRE && retire_count[e] == '0)) begin
        entry_free = 1'b1;
        free_entry = 5'(e);
      end
      if (states[e] == ENTRY_DONE && !in_flight[e]) begin
        complete_valid = 1'b1;
        complete_entry = 5'(e);
      end
    end
    complete_line = '0;
    complete_way = '0;
    complete_poison = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (complete_entry == 5'(e)) begin
        complete_line = lines[e];
        complete_way = ways[e];
        complete_poison = poisoned[e];
      end
    end
  end

  // Entry updates
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (allocate && free_entry == 5'(e)) begin
        lines[e] <= allocate_line;
        ways[e] <= allocate_way;
      end

      if (rst) begin
        states[e] <= ENTRY_FREE;
        in_flight[e] <= 1'b0;
      end else begin
        if (states[e] == ENTRY_FILL) begin
          if (beat_waiting && beat_id == 5'(e)) begin
            beats[e][beat_number] <= 1'b1;
            if (beats[e][!beat_number]) begin
              states[e] <= ENTRY_DONE;
            end
          end
        end else if (states[e] == ENTRY_DONE) begin
          if (complete_done && done_entry == 5'(e)) begin
            states[e] <= ENTRY_RETIRE;
            retire_count[e] <= 2'd3;
          end
        end else if (states[e] == ENTRY_RETIRE) begin
          if (retire_count[e] == '0) begin
            states[e] <= ENTRY_FREE;
          end
          retire_count[e] <= retire_count[e] - 2'd1;
        end

        if (allocate && free_entry == 5'(e)) begin
          states[e] <= ENTRY_FILL;
          beats[e] <= 2'b00;
          poisoned[e] <= 1'b0;
        end

        if (poison && (states[e] == ENTRY_FILL || states[e] == ENTRY_DONE)
            && lines[e][5:0] == poison_set && ways[e] == poison_way) begin
          poisoned[e] <= 1'b1;
        end

        // The tag pipeline takes a completion in the cycle it is offered
        if ((complete_done || complete_retry) && done_entry == 5'(e)) begin
          in_flight[e] <= 1'b0;
        end else if (complete_valid && complete_entry == 5'(e)) begin
          in_flight[e] <= 1'b1;
        end
      end
    end
  end

  // Miss requests, in allocation order
  logic        port_free;
  logic        request_load;
  logic        direct;
  logic        request_push;
  logic [4:0]  next_id;
  logic [30:0] next_line;

  always_comb begin
    port_free = !miss_valid || miss_ready;
    request_load = port_free && request_count != '0;
    direct = port_free && request_count == '0 && allocate;
    request_push = allocate && !direct;
    next_id = request_ids[request_head];
    next_line = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (next_id == 5'(e)) begin
        next_line = lines[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_ids[request_tail] <= free_entry;
    end
    if (request_load) begin
      miss_id <= next_id;
      miss_addr <= next_line;
    end else if (direct) begin
      miss_id <= free_entry;
      miss_addr <= allocate_line;
    end

    if (rst) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
      miss_valid <= 1'b0;
    end else begin
      if (request_push) begin
        request_tail <= wrap(request_tail);
      end
      if (request_load) begin
        request_head <= wrap(request_head);
      end
      request_count <= request_count + COUNT_BITS'(request_push) - COUNT_BITS'(request_load);
      if (port_free) begin
        miss_valid <= request_load || direct;
      end
    end
  end

  function automatic logic [POINTER_BITS-1:0] wrap(input logic [POINTER_BITS-1:0] pointer);
    wrap = (32'(pointer) == MISS_ENTRIES - 1) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

endmodule

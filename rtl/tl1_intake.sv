// Request intake of one copy, with the configuration and status registers and the error event
// queue. Accepted requests stay in an eight-entry window until they leave the compare stage, so
// a replay can issue them again in order; the port register feeds the tag pipeline directly
// when the window holds nothing older. Configuration writes act in the compare stage.

module tl1_intake
  import tl1_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         is_checker,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [36:0]  req_addr,
  input  logic [5:0]   req_id,
  input  logic [1:0]   req_type,

  input  logic         init_active,

  output logic         request_valid,
  output logic [36:0]  request_addr,
  output logic [5:0]   request_id,
  output logic [1:0]   request_type,
  input  logic         request_take,

  input  logic         retire,
  input  logic         replay,
  input  logic [36:0]  s3_addr,
  input  logic [1:0]   s3_type,
  output logic         status_room,

  output logic [SNAPSHOT_BITS-1:0] snapshot,
  input  logic         snapshot_pop,

  output logic [15:0]  scrub_interval,
  output logic         scrub_active,
  output logic         data_inject_armed,
  output logic [1:0]   data_inject_word,
  output logic [71:0]  data_inject_mask,
  input  logic         data_inject_used,
  output logic         tag_inject_armed,
  output logic [31:0]  tag_inject_mask,
  input  logic         tag_inject_used,

  input  logic         tag_event_valid,
  input  logic         tag_event_uncorrectable,
  input  logic [1:0]   tag_event_way,
  input  logic         data_event_valid,
  input  logic         data_event_uncorrectable,
  input  logic         data_event_bank,
  input  logic [1:0]   data_event_word,
  output logic [71:0]  error_counts,

  output logic         event_valid,
  input  logic         event_ready,
  output logic [1:0]   event_level,
  output logic [7:0]   event_syndrome
);

  // Port register
  logic        in_valid;
  logic        in_ready;
  logic [36:0] in_addr;
  logic [5:0]  in_id;
  logic [1:0]  in_type;
  logic        accepted;

  // The valid flop needs no reset, because the ready flop beside it qualifies it.
  always_ff @(posedge clk) begin
    in_valid <= req_valid;
    in_addr <= req_addr;
    in_id <= req_id;
    in_type <= req_type;
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= req_ready;
    end
  end

  assign accepted = in_valid && in_ready;

  // Window of requests not yet past the compare stage
  logic [36:0] window_addr [8];
  logic [5:0]  window_id [8];
  logic [1:0]  window_type [8];
  logic [3:0]  head;
  logic [3:0]  issue;
  logic [3:0]  tail;
  logic [3:0]  held;
  logic        from_window;

  always_comb begin
    from_window = issue != tail;
    request_valid = from_window || accepted;
    if (from_window) begin
      request_addr = window_addr[issue[2:0]];
      request_id = window_id[issue[2:0]];
      request_type = window_type[issue[2:0]];
    end else begin
      request_addr = in_addr;
      request_id = in_id;
      request_type = in_type;
    end
    held = tail - head;
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      window_addr[tail[2:0]] <= in_addr;
      window_id[tail[2:0]] <= in_id;
      window_type[tail[2:0]] <= in_type;
    end

    if (rst) begin
      head <= '0;
      issue <= '0;
      tail <= '0;
      req_ready <= 1'b0;
    end else begin
      if (accepted) begin
        tail <= tail + 4'd1;
      end
      if (retire) begin
        head <= head + 4'd1;
      end
      if (replay) begin
        issue <= head;
      end else if (request_take) begin
        issue <= issue + 4'd1;
      end
      // Room for a request taken at the next edge while this one still shows ready
      req_ready <= !init_active && 5'(held) + 5'(accepted) + 5'(req_ready) + 5'd1 <= 5'd8;
    end
  end

  // Configuration writes and counted requests, in request order
  logic [4:0]  register_number;
  logic [31:0] register_value;
  logic        configure;
  logic        selected;
  logic [1:0]  fault_mask;
  logic [15:0] reserved_count;
  logic [6:0]  data_first;
  logic        data_second;
  logic [6:0]  data_second_bit;
  logic [4:0]  tag_first;
  logic        tag_second;
  logic [4:0]  tag_second_bit;

  always_comb begin
    register_number = s3_addr[36:32];
    register_value = s3_addr[31:0];
    configure = retire && s3_type == TYPE_CONFIG;
    selected = register_value[31] && (is_checker ? register_value[29] : register_value[28]);
  end

  always_ff @(posedge clk) begin
    if (configure && register_number == 5'd2) begin
      data_inject_word <= register_value[25:24];
      data_second <= register_value[15];
      data_second_bit <= register_value[14:8];
      data_first <= register_value[6:0];
    end
    if (configure && register_number == 5'd3) begin
      tag_second <= register_value[15];
      tag_second_bit <= register_value[12:8];
      tag_first <= register_value[4:0];
    end

    if (rst) begin
      scrub_interval <= 16'd256;
      scrub_active <= 1'b1;
      fault_mask <= '0;
      data_inject_armed <= 1'b0;
      tag_inject_armed <= 1'b0;
      reserved_count <= '0;
    end else begin
      if (configure && register_number == 5'd0) begin
        scrub_interval <= register_value[15:0];
        scrub_active <= register_value[15:0] != '0;
      end
      if (configure && register_number == 5'd1) begin
        fault_mask <= register_value[1:0];
      end
      if (configure && register_number == 5'd2) begin
        data_inject_armed <= selected;
      end else if (data_inject_used) begin
        data_inject_armed <= 1'b0;
      end
      if (configure && register_number == 5'd3) begin
        tag_inject_armed <= selected;
      end else if (tag_inject_used) begin
        tag_inject_armed <= 1'b0;
      end
      if (retire && s3_type == TYPE_RESERVED && reserved_count != '1) begin
        reserved_count <= reserved_count + 16'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 72; i++) begin
      data_inject_mask[i] = data_first == 7'(i) || (data_second && data_second_bit == 7'(i));
    end
    for (int i = 0; i < 32; i++) begin
      tag_inject_mask[i] = tag_first == 5'(i) || (tag_second && tag_second_bit == 5'(i));
    end
  end

  // Status snapshots, taken when a status read leaves the compare stage
  logic [SNAPSHOT_BITS-1:0] snapshots [2];
  logic                     snapshot_head;
  logic                     snapshot_tail;
  logic [1:0]               snapshot_count;
  logic                     snapshot_push;

  always_comb begin
    snapshot_push = retire && s3_type == TYPE_STATUS;
    status_room = snapshot_count != 2'd2;
    snapshot = snapshots[snapshot_head];
  end

  always_ff @(posedge clk) begin
    if (snapshot_push) begin
      snapshots[snapshot_tail] <= {reserved_count, fault_mask, scrub_interval};
    end
    if (rst) begin
      snapshot_head <= 1'b0;
      snapshot_tail <= 1'b0;
      snapshot_count <= '0;
    end else begin
      if (snapshot_push) begin
        snapshot_tail <= !snapshot_tail;
      end
      if (snapshot_pop) begin
        snapshot_head <= !snapshot_head;
      end
      snapshot_count <= snapshot_count + 2'(snapshot_push) - 2'(snapshot_pop);
    end
  end

  // Error events, registered from their two sources: data reads and tag reads
  logic [1:0]      source_valid;
  logic [1:0]      source_uncorrectable;
  logic [1:0][3:0] source_syndrome;

  always_ff @(posedge clk) begin
    source_uncorrectable <= {tag_event_uncorrectable, data_event_uncorrectable};
    source_syndrome[0] <= {1'b0, data_event_bank, data_event_word};
    source_syndrome[1] <= {1'b1, tag_event_way[1], tag_event_way};
    if (rst) begin
      source_valid <= '0;
    end else begin
      source_valid <= {tag_event_valid, data_event_valid};
    end
  end

  // Counters, saturating; masked events are counted too
  logic [15:0] corrected_data;
  logic [15:0] uncorrectable_data;
  logic [15:0] corrected_tags;
  logic [15:0] uncorrectable_tags;
  logic [7:0]  lost;

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic step);
    saturate = (step && count != '1) ? count + 16'd1 : count;
  endfunction

  assign error_counts = {lost, uncorrectable_tags, corrected_tags, uncorrectable_data, corrected_data};

  // Waiting events behind the port register, oldest first
  logic [2:0]      waiting_valid;
  logic [2:0]      waiting_uncorrectable;
  logic [2:0]      waiting_loss;
  logic [2:0][3:0] waiting_syndrome;

  // The island never reads the lost count, so an uncorrectable event lost behind a queue of level
  // 2 entries sets this flag, and the flag queues one loss report at the next free place.
  logic            loss_pending;
  logic            report_loss;
  logic            dropped;

  logic [1:0]      arriving;
  logic [1:0]      arriving_count;
  logic [1:0]      ordered_uncorrectable;
  logic [1:0][3:0] ordered_syndrome;
  logic [1:0]      room;
  logic [1:0]      spare;
  logic [1:0]      kept;
  logic [1:0]      arriving_uncorrectable;
  logic [1:0]      overflow;
  logic            port_free;
  logic            present;
  logic [1:0]      pick;
  logic [2:0]      next_valid;
  logic [2:0]      next_uncorrectable;
  logic [2:0]      next_loss;
  logic [2:0][3:0] next_syndrome;

  // Next state with the presented event left in place (0) or taken out (1)
  logic [1:0][2:0]      option_valid;
  logic [1:0][2:0]      option_uncorrectable;
  logic [1:0][2:0]      option_loss;
  logic [1:0][2:0][3:0] option_syndrome;
  logic [1:0]           option_dropped;
  logic [2:0]           leaving;
  logic [1:0]           admitted;
  logic                 displace;
  logic [1:0]           victim;
  logic [1:0]           fill_index;

  always_comb begin
    // Unmasked arrivals, uncorrectable ones first
    for (int s = 0; s < 2; s++) begin
      arriving[s] = source_valid[s] && !(source_uncorrectable[s] ? fault_mask[1] : fault_mask[0]);
    end
    arriving_count = '0;
    ordered_uncorrectable = '0;
    ordered_syndrome = '0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 2; s++) begin
        if (arriving[s] && source_uncorrectable[s] == (pass == 0)) begin
          ordered_uncorrectable[arriving_count[0]] = source_uncorrectable[s];
          ordered_syndrome[arriving_count[0]] = source_syndrome[s];
          arriving_count = arriving_count + 2'd1;
        end
      end
    end

    // Free places (the valid bits always form a prefix)
    if (waiting_valid[2]) begin
      room = 2'd0;
    end else if (waiting_valid[1]) begin
      room = 2'd1;
    end else if (waiting_valid[0]) begin
      room = 2'd2;
    end else begin
      room = 2'd3;
    end

    // The loss report goes ahead of the arrivals
    report_loss = loss_pending && room != 2'd0;
    spare = room - 2'(report_loss);
    kept = (arriving_count < spare) ? arriving_count : spare;
    arriving_uncorrectable = 2'(ordered_uncorrectable[0]) + 2'(ordered_uncorrectable[1]);
    overflow = (arriving_uncorrectable > spare) ? arriving_uncorrectable - spare : 2'd0;

    // Next report: the oldest level 2 entry, else the oldest
    if (waiting_valid[0] && waiting_uncorrectable[0]) begin
      pick = 2'd0;
    end else if (waiting_valid[1] && waiting_uncorrectable[1]) begin
      pick = 2'd1;
    end else if (waiting_valid[2] && waiting_uncorrectable[2]) begin
      pick = 2'd2;
    end else begin
      pick = 2'd0;
    end

    // Both outcomes are worked out ahead, because event_ready arrives late from the fault
    // reporter and should only choose between them.
    displace = 1'b0;
    victim = '0;
    for (int taken = 0; taken < 2; taken++) begin
      // Entries that leave: the presented one, and the newest corrected ones for the
      // uncorrectable arrivals without a free place
      leaving = '0;
      if (taken == 1) begin
        leaving[pick] = 1'b1;
      end
      admitted = kept;
      option_dropped[taken] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (2'(k) < overflow) begin
          displace = 1'b0;
          victim = '0;
          for (int i = 0; i < 3; i++) begin
            if (waiting_valid[i] && !waiting_uncorrectable[i] && !leaving[i]) begin
              displace = 1'b1;
              victim = 2'(i);
            end
          end
          if (displace) begin
            leaving[victim] = 1'b1;
            admitted = admitted + 2'd1;
          end else begin
            option_dropped[taken] = 1'b1;
          end
        end
      end

      // Entries that stay, then the loss report and the admitted arrivals
      option_valid[taken] = '0;
      option_uncorrectable[taken] = '0;
      option_loss[taken] = '0;
      option_syndrome[taken] = '0;
      fill_index = '0;
      for (int i = 0; i < 3; i++) begin
        if (waiting_valid[i] && !leaving[i]) begin
          option_valid[taken][fill_index] = 1'b1;
          option_uncorrectable[taken][fill_index] = waiting_uncorrectable[i];
          option_loss[taken][fill_index] = waiting_loss[i];
          option_syndrome[taken][fill_index] = waiting_syndrome[i];
          fill_index = fill_index + 2'd1;
        end
      end
      if (report_loss) begin
        option_valid[taken][fill_index] = 1'b1;
        option_uncorrectable[taken][fill_index] = 1'b1;
        option_loss[taken][fill_index] = 1'b1;
        fill_index = fill_index + 2'd1;
      end
      for (int j = 0; j < 2; j++) begin
        if (2'(j) < admitted) begin
          option_valid[taken][fill_index] = 1'b1;
          option_uncorrectable[taken][fill_index] = ordered_uncorrectable[j];
          option_syndrome[taken][fill_index] = ordered_syndrome[j];
          fill_index = fill_index + 2'd1;
        end
      end
    end

    port_free = !event_valid || event_ready;
    present = port_free && waiting_valid[0];
    next_valid = option_valid[present];
    next_uncorrectable = option_uncorrectable[present];
    next_loss = option_loss[present];
    next_syndrome = option_syndrome[present];
    dropped = option_dropped[present];
  end

  always_ff @(posedge clk) begin
    waiting_syndrome <= next_syndrome;
    if (present) begin
      event_level <= waiting_uncorrectable[pick] ? 2'd2 : 2'd1;
      if (waiting_loss[pick]) begin
        event_syndrome <= {is_checker, 6'd0, 1'b1};
      end else begin
        event_syndrome <= {is_checker, waiting_syndrome[pick], 3'd0};
      end
    end

    if (rst) begin
      waiting_valid <= '0;
      waiting_uncorrectable <= '0;
      waiting_loss <= '0;
      loss_pending <= 1'b0;
      event_valid <= 1'b0;
      corrected_data <= '0;
      uncorrectable_data <= '0;
      corrected_tags <= '0;
      uncorrectable_tags <= '0;
      lost <= '0;
    end else begin
      waiting_valid <= next_valid;
      waiting_uncorrectable <= next_uncorrectable;
      waiting_loss <= next_loss;
      loss_pending <= dropped || (loss_pending && !report_loss);
      if (port_free) begin
        event_valid <= present;
      end
      corrected_data <= saturate(corrected_data, source_valid[0] && !source_uncorrectable[0]);
      uncorrectable_data <= saturate(uncorrectable_data, source_valid[0] && source_uncorrectable[0]);
      corrected_tags <= saturate(corrected_tags, source_valid[1] && !source_uncorrectable[1]);
      uncorrectable_tags <= saturate(uncorrectable_tags, source_valid[1] && source_uncorrectable[1]);
      // An arrival without a free place loses one event, itself or the corrected one it displaces
      if (32'(lost) + 32'(arriving_count - kept) > 255) begin
        lost <= '1;
      end else begin
        lost <= lost + 8'(arriving_count - kept);
      end
    end
  end

endmodule

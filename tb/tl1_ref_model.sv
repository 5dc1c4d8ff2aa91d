// Transaction-level reference model of Tegmine-TL1 for the testbench scoreboard

package tl1_ref_model_pkg;

  localparam int SETS = 64;
  localparam int WAYS = 4;

  // More candidate states than this for one set and the set stops being checked for hits.
  localparam int CANDIDATE_LIMIT = 64;

  // A miss entry retires a few cycles after its last beat; the model allows this many.
  localparam int RETIRE_SLACK = 16;

  localparam bit [1:0] KIND_READ = 2'd0;
  localparam bit [1:0] KIND_CONFIG = 2'd1;
  localparam bit [1:0] KIND_STATUS = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  localparam int REG_SCRUB = 0;
  localparam int REG_MASK = 1;
  localparam int REG_DATA_INJECT = 2;
  localparam int REG_TAG_INJECT = 3;
  localparam int REG_COMPARE_INJECT = 4;

  localparam int COPY_MAIN = 0;
  localparam int COPY_CHECKER = 1;

  // status counter kinds
  localparam int COUNT_DATA_CORRECTED = 0;
  localparam int COUNT_DATA_UNCORRECTABLE = 1;
  localparam int COUNT_TAG_CORRECTED = 2;
  localparam int COUNT_TAG_UNCORRECTABLE = 3;
  localparam int COUNT_LOST = 4;

  // xorshift64*, so that every simulator draws the same stimulus
  class tl1_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next64());
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      if (limit == 0)
        return 0;
      value = (next64() >> 11) % longint'(limit);
      return int'(value);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // L2 line image
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] l2_beat(int unsigned seed, logic [30:0] line, bit beat);
    logic [255:0] data;
    logic [63:0] key;
    key = {seed, line, beat};
    for (int word = 0; word < 4; word++)
      data[64*word +: 64] = mix64(key ^ (64'(word + 1) * 64'hD6E8_FEB8_6659_FD93));
    return data;
  endfunction

  function automatic logic [30:0] line_of(logic [36:0] address);
    return address[36:6];
  endfunction

  function automatic int set_of(logic [36:0] address);
    return int'(address[11:6]);
  endfunction

  function automatic logic [24:0] tag_of(logic [36:0] address);
    return address[36:12];
  endfunction

  function automatic int plru_way(bit [2:0] bits);
    if (bits[0] == 1'b0)
      return bits[1] ? 1 : 0;
    return bits[2] ? 3 : 2;
  endfunction

  function automatic bit [2:0] plru_touch(bit [2:0] bits, int way);
    bit [2:0] next;
    next = bits;
    if (way < 2) begin
      next[0] = 1'b1;
      next[1] = (way == 0);
    end else begin
      next[0] = 1'b0;
      next[2] = (way == 2);
    end
    return next;
  endfunction

  // victim rule: lowest free invalid way, else the pseudo-LRU way if free, else lowest free way
  function automatic int choose_victim(bit [3:0] resident, bit [3:0] pinned, bit [2:0] bits);
    bit [3:0] free;
    bit [3:0] invalid;
    int way;
    free = ~pinned;
    if (free == 4'b0000)
      return -1;
    invalid = free & ~resident;
    for (int w = 0; w < WAYS; w++)
      if (invalid[w])
        return w;
    way = plru_way(bits);
    if (free[way])
      return way;
    for (int w = 0; w < WAYS; w++)
      if (free[w])
        return w;
    return -1;
  endfunction

  // fault syndrome of an ECC event
  function automatic logic [7:0] ecc_syndrome(int copy, bit tag_source, int macro, int word);
    return {1'(copy), tag_source, 1'(macro), 2'(word), 3'b000};
  endfunction

  // Scrub walk: the tag sets, then row 4 * set + way of bank 0 and of bank 1 in turn
  localparam int SCRUB_POSITIONS = SETS + 2 * SETS * WAYS;

  // clock cycles after the last scrub read at which the next target is overdue
  localparam int SCRUB_TAG_FORCE = 1024;
  localparam int SCRUB_BANK_FORCE = 2048;

  // The read itself, its correction and its rewrite, beyond the force period.
  localparam int SCRUB_READ_CYCLES = 8;

  // A fill beat delays a forced bank read by a cycle, or takes its rewrite cycle so that the row
  // is read again (three cycles).  Each completion, at most one a beat, takes an index slot.
  localparam int SCRUB_BANK_BEAT_CYCLES = 3;
  localparam int SCRUB_TAG_BEAT_CYCLES = 1;

  typedef struct {
    bit tag;
    int set;
    int way;
    bit bank;
  } scrub_target_t;

  function automatic scrub_target_t scrub_target(int position);
    scrub_target_t target;
    int row;
    position = position % SCRUB_POSITIONS;
    target.tag = position < SETS;
    if (target.tag) begin
      target.set = position;
      target.way = -1;
      target.bank = 0;
      return target;
    end
    row = (position - SETS) / 2;
    target.bank = 1'((position - SETS) % 2);
    target.set = row / WAYS;
    target.way = row % WAYS;
    return target;
  endfunction

  function automatic int scrub_tag_position(int set);
    return set;
  endfunction

  function automatic int scrub_row_position(int set, int way, bit bank);
    return SETS + 2 * (WAYS * set + way) + int'(bank);
  endfunction

  function automatic int scrub_force_cycles(int position);
    scrub_target_t target;
    target = scrub_target(position);
    return target.tag ? SCRUB_TAG_FORCE : SCRUB_BANK_FORCE;
  endfunction

  // Longest time under full load from the scrub read of one walk position to that of a later
  // one, with the given number of fill beats landing in between.
  function automatic int scrub_walk_bound(int from, int to, int beats);
    scrub_target_t target;
    int total;
    int beat_cycles;
    if (to <= from)
      to = to + SCRUB_POSITIONS;
    total = 0;
    beat_cycles = SCRUB_TAG_BEAT_CYCLES;
    for (int position = from + 1; position <= to; position++) begin
      target = scrub_target(position);
      total = total + scrub_force_cycles(position) + SCRUB_READ_CYCLES;
      if (!target.tag)
        beat_cycles = SCRUB_BANK_BEAT_CYCLES;
    end
    return total + beats * beat_cycles;
  endfunction

  // one possible state of a set
  class tl1_candidate;
    logic [24:0] tag [WAYS];
    bit [3:0] resident;
    bit [2:0] plru;
    int queue_pin [WAYS];
    int miss_pin [WAYS];
    int owed_miss;
    logic [24:0] owed_tag;

    function new();
      resident = 4'b0000;
      plru = 3'b000;
      owed_miss = -1;
      owed_tag = '0;
      for (int w = 0; w < WAYS; w++) begin
        tag[w] = '0;
        queue_pin[w] = -1;
        miss_pin[w] = -1;
      end
    endfunction

    function tl1_candidate copy();
      tl1_candidate other;
      other = new();
      other.resident = resident;
      other.plru = plru;
      other.owed_miss = owed_miss;
      other.owed_tag = owed_tag;
      for (int w = 0; w < WAYS; w++) begin
        other.tag[w] = tag[w];
        other.queue_pin[w] = queue_pin[w];
        other.miss_pin[w] = miss_pin[w];
      end
      return other;
    endfunction

    function bit same(tl1_candidate other);
      if (other.resident != resident || other.plru != plru || other.owed_miss != owed_miss)
        return 0;
      if (owed_miss >= 0 && other.owed_tag != owed_tag)
        return 0;
      for (int w = 0; w < WAYS; w++) begin
        if (resident[w] && other.tag[w] != tag[w])
          return 0;
        if (other.queue_pin[w] != queue_pin[w] || other.miss_pin[w] != miss_pin[w])
          return 0;
      end
      return 1;
    endfunction

    function int find(logic [24:0] wanted);
      for (int w = 0; w < WAYS; w++)
        if (resident[w] && tag[w] == wanted)
          return w;
      return -1;
    endfunction
  endclass

  class tl1_set_model;
    tl1_candidate candidates[$];
    bit unknown;

    function new();
      clear();
    endfunction

    function void clear();
      tl1_candidate first;
      candidates.delete();
      first = new();
      candidates.push_back(first);
      unknown = 0;
    endfunction

    function void add(tl1_candidate state);
      foreach (candidates[i])
        if (candidates[i].same(state))
          return;
      candidates.push_back(state);
    endfunction
  endclass

  typedef struct {
    bit [1:0] kind;
    logic [36:0] address;
    logic [5:0] id;
    longint accepted;
    longint response_first;
    longint compare_low;
    logic [15:0] scrub;
    logic [1:0] mask;
    int reserved_before;
  } request_t;

  typedef struct {
    logic [30:0] line;
    logic [4:0] id;
    longint first_valid;
    longint beat0;
    longint beat1;
  } miss_t;

  typedef struct {
    bit [1:0] level;
    logic [7:0] syndrome;
    logic [7:0] care;
    int copy;
    string what;
  } fault_t;

  typedef struct {
    int kind;
    longint low;
    longint high;
  } event_t;

  typedef struct {
    bit armed;
    logic [1:0] word;
    logic [71:0] mask;
  } data_arm_t;

  typedef struct {
    bit armed;
    logic [31:0] mask;
  } tag_arm_t;

  typedef struct {
    bit active;
    int way;
    logic [31:0] mask;
  } tag_error_t;

  typedef struct {
    logic [30:0] line;
    int copy;
    logic [31:0] mask;
  } tag_pending_t;

  // One copy's error event queue: its event port register and three waiting places, oldest
  // first, with the loss flag and the lost count.
  class tl1_event_queue;
    int copy;
    bit port_valid;
    fault_t port;
    longint port_since;
    fault_t waiting[$];
    bit loss_flag;
    int lost;

    function new(int copy_number);
      copy = copy_number;
      port_valid = 0;
      port_since = 0;
      loss_flag = 0;
      lost = 0;
    endfunction

    function void queue_loss_report();
      fault_t report;
      if (!loss_flag || waiting.size() >= 3)
        return;
      report.level = 2'd2;
      report.syndrome = {1'(copy), 6'd0, 1'b1};
      report.care = 8'hFF;
      report.copy = copy;
      report.what = $sformatf("loss report of copy %0d", copy);
      waiting.push_back(report);
      loss_flag = 0;
    endfunction

    // An unmasked event arrives, after a loss report that a free place lets in.
    function void arrive(fault_t event_in);
      int newest_corrected;
      queue_loss_report();
      if (waiting.size() < 3) begin
        waiting.push_back(event_in);
        return;
      end
      lost++;
      if (event_in.level != 2)
        return;
      newest_corrected = -1;
      for (int i = 0; i < waiting.size(); i++)
        if (waiting[i].level == 1)
          newest_corrected = i;
      if (newest_corrected < 0) begin
        loss_flag = 1;
        return;
      end
      waiting.delete(newest_corrected);
      waiting.push_back(event_in);
    endfunction

    // The port register takes the oldest uncorrectable entry, else the oldest.
    function void present(longint stamp);
      int pick;
      if (port_valid || waiting.size() == 0)
        return;
      pick = 0;
      for (int i = waiting.size() - 1; i >= 0; i--)
        if (waiting[i].level == 2)
          pick = i;
      port = waiting[pick];
      waiting.delete(pick);
      port_valid = 1;
      port_since = stamp;
      queue_loss_report();
    endfunction
  endclass

  // The way to the island while fault_ready is held low: both copies' queues, the fault
  // reporter's output register, and the report that a mismatch pushed aside.  Taken in order,
  // one call at a time, which is exact when the events arrive in separate cycles.
  class tl1_fault_path;
    tl1_event_queue queues [2];
    bit report_valid;
    fault_t report;
    bit aside_valid;
    fault_t aside;
    bit mismatch_armed;
    longint stamp;
    fault_t taken[$];

    function new(bit armed);
      queues[0] = new(0);
      queues[1] = new(1);
      report_valid = 0;
      aside_valid = 0;
      mismatch_armed = armed;
      stamp = 0;
    endfunction

    // Entries move forward as far as the registers ahead of them are empty.
    function void settle();
      int from;
      for (int c = 0; c < 2; c++) begin
        queues[c].present(stamp);
        stamp++;
      end
      if (report_valid || aside_valid)
        return;
      from = -1;
      for (int c = 0; c < 2; c++)
        if (queues[c].port_valid
            && (from < 0 || queues[c].port.level > queues[from].port.level
                || (queues[c].port.level == queues[from].port.level && queues[c].port_since < queues[from].port_since)))
          from = c;
      if (from < 0)
        return;
      report = queues[from].port;
      report_valid = 1;
      queues[from].port_valid = 0;
      queues[from].present(stamp);
      stamp++;
    endfunction

    function void raise(int copy, fault_t event_in);
      queues[copy].arrive(event_in);
      settle();
    endfunction

    // The first mismatch takes the output register and pushes a waiting report aside.
    function void mismatch(fault_t event_in);
      if (!mismatch_armed)
        return;
      mismatch_armed = 0;
      if (report_valid) begin
        aside = report;
        aside_valid = 1;
      end
      report = event_in;
      report_valid = 1;
    endfunction

    // fault_ready rises and stays high
    function void drain();
      while (report_valid) begin
        taken.push_back(report);
        report_valid = 0;
        if (aside_valid) begin
          report = aside;
          report_valid = 1;
          aside_valid = 0;
        end
        settle();
      end
    endfunction
  endclass

  // Which ways a lookup finds pinned depends on timing that the ports do not show, so each set
  // keeps every state that some legal timing could have led to, and the miss requests seen at the
  // port prune them.  Data and order are checked exactly; hits and misses whenever the states agree.
  class tl1_ref_model;
    int unsigned seed;
    int miss_entries;

    request_t requests[$];
    miss_t misses[$];
    int next_response;
    int next_miss;
    longint last_compare_low;
    int owed_set;

    tl1_set_model sets[SETS];

    logic [15:0] scrub_interval;
    logic [1:0] fault_mask;
    int reserved_count;
    longint reserved_times[$];

    data_arm_t data_arm [2];
    tag_arm_t tag_arm [2];
    logic [287:0] data_errors [logic [32:0]];
    tag_error_t tag_errors [2][SETS];
    tag_pending_t tag_pending[$];

    event_t events[$];
    fault_t faults[$];
    string errors[$];

    bit loss_possible;
    bit verbose;

    // while the test holds fault_ready low
    bit port_held;
    tl1_fault_path held_path;
    fault_t predicted[$];

    int lookups;
    int lookups_exact;
    int lookups_decided;
    int early_answers;
    int lookups_unknown;
    int sets_lost;

    function new(int unsigned image_seed);
      seed = image_seed;
      miss_entries = 0;
      for (int s = 0; s < SETS; s++)
        sets[s] = new();
      reset();
    endfunction

    function void fail(string text);
      errors.push_back(text);
    endfunction

    // Every register and table goes back to its reset value, and work in flight is dropped.
    function void reset();
      requests.delete();
      misses.delete();
      next_response = 0;
      next_miss = 0;
      last_compare_low = -1000;
      owed_set = -1;
      for (int s = 0; s < SETS; s++)
        sets[s].clear();
      scrub_interval = 16'd256;
      fault_mask = 2'b00;
      reserved_count = 0;
      reserved_times.delete();
      for (int c = 0; c < 2; c++) begin
        data_arm[c] = '{armed: 0, word: 0, mask: '0};
        tag_arm[c] = '{armed: 0, mask: '0};
        for (int s = 0; s < SETS; s++)
          tag_errors[c][s] = '{active: 0, way: 0, mask: '0};
      end
      data_errors.delete();
      tag_pending.delete();
      events.delete();
      loss_possible = 0;
      port_held = 0;
      predicted.delete();
    endfunction

    // requests in transfer order
    function int accept(bit [1:0] kind, logic [36:0] address, logic [5:0] id, longint now);
      request_t entry;
      entry.kind = kind;
      entry.address = address;
      entry.id = id;
      entry.accepted = now;
      entry.response_first = -1;
      entry.compare_low = now + 2;
      entry.scrub = scrub_interval;
      entry.mask = fault_mask;
      entry.reserved_before = reserved_count;
      requests.push_back(entry);
      if (kind == KIND_CONFIG)
        write_register(int'(address[36:32]), address[31:0]);
      if (kind == KIND_RESERVED) begin
        reserved_count++;
        reserved_times.push_back(now);
      end
      return requests.size() - 1;
    endfunction

    function void write_register(int number, logic [31:0] value);
      logic [71:0] data_mask;
      logic [31:0] tag_mask;
      case (number)
        REG_SCRUB: scrub_interval = value[15:0];
        REG_MASK: fault_mask = value[1:0];
        REG_DATA_INJECT: begin
          data_mask = 72'd1 << value[6:0];
          if (value[15])
            data_mask = data_mask ^ (72'd1 << value[14:8]);
          for (int c = 0; c < 2; c++)
            data_arm[c] = '{armed: value[31] && value[28 + c], word: value[25:24], mask: data_mask};
        end
        REG_TAG_INJECT: begin
          tag_mask = 32'd1 << value[4:0];
          if (value[15])
            tag_mask = tag_mask ^ (32'd1 << value[12:8]);
          for (int c = 0; c < 2; c++)
            tag_arm[c] = '{armed: value[31] && value[28 + c], mask: tag_mask};
        end
        default: ;
      endcase
    endfunction

    function void miss_seen(logic [30:0] line, logic [4:0] id, longint first_valid);
      miss_t entry;
      entry.line = line;
      entry.id = id;
      entry.first_valid = first_valid;
      entry.beat0 = -1;
      entry.beat1 = -1;
      misses.push_back(entry);
    endfunction

    // A beat for a waiting miss entry is written, and takes an armed injection with it.
    function void beat_delivered(int miss, bit beat, longint now);
      logic [32:0] key;
      logic [287:0] errors_of_row;
      logic [30:0] line;
      line = misses[miss].line;
      if (beat)
        misses[miss].beat1 = now;
      else
        misses[miss].beat0 = now;
      for (int c = 0; c < 2; c++) begin
        key = {1'(c), line, beat};
        if (data_errors.exists(key))
          data_errors.delete(key);
        if (data_arm[c].armed) begin
          errors_of_row = '0;
          errors_of_row[72*data_arm[c].word +: 72] = data_arm[c].mask;
          data_errors[key] = errors_of_row;
          data_arm[c].armed = 0;
        end
      end
      if (misses[miss].beat0 >= 0 && misses[miss].beat1 >= 0)
        for (int c = 0; c < 2; c++)
          if (tag_arm[c].armed) begin
            tag_pending.push_back('{line: line, copy: c, mask: tag_arm[c].mask});
            tag_arm[c].armed = 0;
          end
    endfunction

    function bit injection_armed();
      return data_arm[0].armed || data_arm[1].armed || tag_arm[0].armed || tag_arm[1].armed;
    endfunction

    function void add_event(int kind, longint low, longint high);
      events.push_back('{kind: kind, low: low, high: high});
    endfunction

    function void expect_fault(bit [1:0] level, logic [7:0] syndrome, logic [7:0] care, int copy, string what);
      faults.push_back('{level: level, syndrome: syndrome, care: care, copy: copy, what: what});
    endfunction

    // From here on events pass the queue model until the release, with the mismatch flag as given.
    function void hold_fault_port(bit mismatch_armed = 1);
      held_path = new(mismatch_armed);
      port_held = 1;
      predicted.delete();
    endfunction

    // The island takes every waiting report, in the order kept in predicted.
    function void release_fault_port();
      if (!port_held)
        return;
      held_path.drain();
      predicted = held_path.taken;
      foreach (predicted[i])
        faults.push_back(predicted[i]);
      port_held = 0;
    endfunction

    function void raise_fault(bit [1:0] level, logic [7:0] syndrome, int copy, string what, longint low, longint high);
      int lost_before;
      if (!port_held) begin
        expect_fault(level, syndrome, 8'hFF, copy, what);
        return;
      end
      lost_before = held_path.queues[COPY_MAIN].lost;
      held_path.raise(copy, '{level: level, syndrome: syndrome, care: 8'hFF, copy: copy, what: what});
      for (int i = lost_before; i < held_path.queues[COPY_MAIN].lost; i++)
        add_event(COUNT_LOST, low, high);
    endfunction

    function void raise_mismatch(logic [7:0] syndrome, logic [7:0] care, string what);
      if (port_held)
        held_path.mismatch('{level: 2'd3, syndrome: syndrome, care: care, copy: -1, what: what});
      else
        expect_fault(2'd3, syndrome, care, -1, what);
    endfunction

    function void clear_data_error(int copy, logic [30:0] line, bit bank);
      logic [32:0] key;
      key = {1'(copy), line, bank};
      if (data_errors.exists(key))
        data_errors.delete(key);
    endfunction

    function void clear_tag_error(int copy, int set);
      tag_errors[copy][set].active = 0;
    endfunction

    // The response at the head of the port has been seen valid for the first time.
    function void response_valid(longint now);
      if (next_response < requests.size() && requests[next_response].response_first < 0)
        requests[next_response].response_first = now;
    endfunction

    function int pending_responses();
      return requests.size() - next_response;
    endfunction

    // Checks the response of the oldest request and settles its lookup.
    function void respond(logic [255:0] data, logic [5:0] id, longint now);
      request_t entry;
      int index;
      if (next_response >= requests.size()) begin
        fail($sformatf("response ID %0d with no request outstanding", id));
        return;
      end
      index = next_response;
      next_response++;
      if (requests[index].response_first < 0)
        requests[index].response_first = now;
      entry = requests[index];
      if (id !== entry.id)
        fail($sformatf("request %0d: response ID %0d, expected %0d", index, id, entry.id));
      case (entry.kind)
        KIND_READ: settle_read(index, data);
        KIND_STATUS: check_status(index, data, now);
        default:
          if (data !== '0)
            fail($sformatf("request %0d (type %0d): response data %h, expected zero", index, entry.kind, data));
      endcase
    endfunction

    function void check_status(int index, logic [255:0] data, longint now);
      request_t entry;
      int low;
      int high;
      int value;
      entry = requests[index];
      if (data[15:0] !== entry.scrub)
        fail($sformatf("status %0d: scrub interval %0d, expected %0d", index, data[15:0], entry.scrub));
      if (data[17:16] !== entry.mask)
        fail($sformatf("status %0d: fault mask %0d, expected %0d", index, data[17:16], entry.mask));
      if (data[23:18] !== '0)
        fail($sformatf("status %0d: bits 23 to 18 are %h, expected zero", index, data[23:18]));
      if ($isunknown(data[31:24]) || data[31:24] < 8 || data[31:24] > 24)
        fail($sformatf("status %0d: miss entries %0d outside 8 to 24", index, data[31:24]));
      else if (miss_entries == 0)
        miss_entries = int'(data[31:24]);
      else if (int'(data[31:24]) != miss_entries)
        fail($sformatf("status %0d: miss entries %0d, earlier %0d", index, data[31:24], miss_entries));
      low = entry.reserved_before;
      high = low;
      foreach (reserved_times[i])
        if (reserved_times[i] > entry.accepted && reserved_times[i] <= now)
          high++;
      value = int'(data[47:32]);
      if (high > 65535)
        high = 65535;
      if (low > 65535)
        low = 65535;
      if ($isunknown(data[47:32]) || value < low || value > high)
        fail($sformatf("status %0d: reserved requests %0d, expected %0d to %0d", index, data[47:32], low, high));
      if (data[127:48] !== '0)
        fail($sformatf("status %0d: bits 127 to 48 are %h, expected zero", index, data[127:48]));
      if (data[255:200] !== '0)
        fail($sformatf("status %0d: bits 255 to 200 are %h, expected zero", index, data[255:200]));
      for (int kind = 0; kind < 5; kind++) begin
        low = 0;
        high = 0;
        foreach (events[i])
          if (events[i].kind == kind) begin
            if (events[i].high < entry.accepted)
              low++;
            if (events[i].low <= now)
              high++;
          end
        if (kind == COUNT_LOST) begin
          value = int'(data[199:192]);
          if (loss_possible || high > 255)
            high = 255;
          if (low > 255)
            low = 255;
        end else begin
          value = int'(data[128 + 16*kind +: 16]);
          if (high > 65535)
            high = 65535;
          if (low > 65535)
            low = 65535;
        end
        if ($isunknown(data[128 + 16*kind +: 16]) || value < low || value > high)
          fail($sformatf("status %0d: counter %0d is %0d, expected %0d to %0d", index, kind, value, low, high));
      end
    endfunction

    // release of a way held by a queued read: between its compare and the cycle before its response
    function void queue_release(int holder, output longint low, output longint high);
      low = requests[holder].compare_low + 1;
      high = requests[holder].response_first - 1;
    endfunction

    // release of a way held by a miss entry: a few cycles after its last beat
    function void miss_release(int holder, longint now, output longint low, output longint high);
      longint last;
      if (misses[holder].beat0 < 0 || misses[holder].beat1 < 0) begin
        low = now + 1;
        high = 64'h7FFF_FFFF_FFFF;
        return;
      end
      last = misses[holder].beat0 > misses[holder].beat1 ? misses[holder].beat0 : misses[holder].beat1;
      low = last + 1;
      high = last + RETIRE_SLACK;
    endfunction

    // 0 free, 1 maybe held, 2 surely held, over a compare somewhere in [low, high]
    function int hold_state(longint release_low, longint release_high, longint low, longint high);
      if (release_high < low - 1)
        return 0;
      if (release_low > high + 1)
        return 2;
      return 1;
    endfunction

    function void drop_dead_pins(tl1_candidate state, longint low, longint now);
      longint release_low;
      longint release_high;
      for (int w = 0; w < WAYS; w++) begin
        if (state.queue_pin[w] >= 0) begin
          queue_release(state.queue_pin[w], release_low, release_high);
          if (requests[state.queue_pin[w]].response_first >= 0 && release_high < low - 1)
            state.queue_pin[w] = -1;
        end
        if (state.miss_pin[w] >= 0) begin
          miss_release(state.miss_pin[w], now, release_low, release_high);
          if (release_high < low - 1)
            state.miss_pin[w] = -1;
        end
      end
    endfunction

    // possible victims of a candidate for a compare somewhere in [low, high]
    function void victims(tl1_candidate state, longint low, longint high, longint now, output bit [3:0] choices);
      bit [3:0] sure;
      bit [3:0] maybe;
      bit [3:0] pinned;
      longint release_low;
      longint release_high;
      int held;
      int way;
      int maybe_ways [$];
      sure = '0;
      maybe = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (state.queue_pin[w] >= 0) begin
          queue_release(state.queue_pin[w], release_low, release_high);
          held = hold_state(release_low, release_high, low, high);
          if (held == 2)
            sure[w] = 1;
          else if (held == 1)
            maybe[w] = 1;
        end
        if (state.miss_pin[w] >= 0) begin
          miss_release(state.miss_pin[w], now, release_low, release_high);
          held = hold_state(release_low, release_high, low, high);
          if (held == 2)
            sure[w] = 1;
          else if (held == 1)
            maybe[w] = 1;
        end
      end
      maybe = maybe & ~sure;
      for (int w = 0; w < WAYS; w++)
        if (maybe[w])
          maybe_ways.push_back(w);
      choices = '0;
      for (int combination = 0; combination < (1 << maybe_ways.size()); combination++) begin
        pinned = sure;
        foreach (maybe_ways[i])
          if (combination[i])
            pinned[maybe_ways[i]] = 1;
        way = choose_victim(state.resident, pinned, state.plru);
        if (way >= 0)
          choices[way] = 1;
      end
    endfunction

    function bit pending_fill(tl1_candidate state, int way, longint low, longint now);
      longint release_low;
      longint release_high;
      if (state.miss_pin[way] < 0)
        return 0;
      miss_release(state.miss_pin[way], now, release_low, release_high);
      return release_high >= low - 1;
    endfunction

    // Does the oldest unclaimed miss request belong to this read?  1 yes, 0 no, -1 cannot tell.
    function int miss_owner(int index, logic [30:0] line);
      miss_t head;
      if (next_miss >= misses.size())
        return 0;
      head = misses[next_miss];
      if (head.line != line || head.first_valid <= requests[index].accepted)
        return 0;
      // a read that missed is answered only after the beat of its own half
      if (requests[index].address[5] ? (head.beat1 < 0 || head.beat1 >= requests[index].response_first)
                                     : (head.beat0 < 0 || head.beat0 >= requests[index].response_first))
        return 0;
      // a later read of the line cannot show its miss request within three cycles of its transfer
      for (int later = index + 1; later < requests.size(); later++)
        if (requests[later].kind == KIND_READ) begin
          if (requests[later].accepted + 3 > head.first_valid)
            break;
          if (line_of(requests[later].address) == line) begin
            if (verbose)
              $display("model: read %0d (accepted %0d, answered %0d) or read %0d (accepted %0d) owns miss %0d (valid %0d, beats %0d %0d)",
                       index, requests[index].accepted, requests[index].response_first, later, requests[later].accepted,
                       next_miss, head.first_valid, head.beat0, head.beat1);
            return -1;
          end
        end
      return 1;
    endfunction

    // One state of a set takes a lookup: a hit, or a miss with the given miss request.
    function void grow(tl1_candidate state, int index, logic [24:0] tag, int miss, longint low, longint high, longint now,
                       ref tl1_candidate next_states [$]);
      tl1_candidate grown;
      bit [3:0] choices;
      int hits_way;
      hits_way = state.find(tag);
      if (miss >= 0) begin
        if (hits_way >= 0)
          return;
        if (misses[miss].first_valid - 1 < high)
          high = misses[miss].first_valid - 1;
        victims(state, low, high, now, choices);
        for (int w = 0; w < WAYS; w++)
          if (choices[w]) begin
            grown = state.copy();
            grown.tag[w] = tag;
            grown.resident[w] = 1;
            grown.plru = plru_touch(state.plru, w);
            grown.miss_pin[w] = miss;
            grown.queue_pin[w] = index;
            next_states.push_back(grown);
          end
      end else begin
        if (hits_way < 0)
          return;
        grown = state.copy();
        grown.plru = plru_touch(state.plru, hits_way);
        grown.queue_pin[hits_way] = index;
        next_states.push_back(grown);
        // a merge with a line still being filled may leave the pseudo-LRU bits alone
        if (pending_fill(state, hits_way, low, now)) begin
          grown = state.copy();
          grown.queue_pin[hits_way] = index;
          next_states.push_back(grown);
        end
      end
    endfunction

    // A read elsewhere took the next miss request, so no later read of the owed line can own an earlier one.
    function void drop_owed();
      tl1_candidate kept [$];
      if (owed_set < 0)
        return;
      foreach (sets[owed_set].candidates[i])
        if (sets[owed_set].candidates[i].owed_miss < 0)
          kept.push_back(sets[owed_set].candidates[i]);
      if (kept.size() == 0) begin
        fail($sformatf("set %0d: a miss request was owed to a later read, but a read elsewhere took the next one", owed_set));
        lose_set(owed_set, "after a failed check");
      end else
        sets[owed_set].candidates = kept;
      owed_set = -1;
    endfunction

    function void settle_read(int index, logic [255:0] data);
      request_t entry;
      logic [30:0] line;
      logic [24:0] tag;
      int set;
      bit bank;
      logic [255:0] expected;
      int owner;
      int claimed;
      bit split;
      bit any_hit;
      bit any_miss;
      bit any_owed;
      longint low;
      longint high;
      longint now;
      tl1_candidate next_states [$];
      tl1_candidate state;
      int way;

      entry = requests[index];
      line = line_of(entry.address);
      tag = tag_of(entry.address);
      set = set_of(entry.address);
      bank = entry.address[5];
      now = entry.response_first + 2;
      lookups++;

      // data, with the main copy's uncorrectable words as read
      expected = l2_beat(seed, line, bank);
      expected = expected ^ read_errors(index, line, bank);
      if (data !== expected)
        fail($sformatf("request %0d read %h: data %h, expected %h", index, entry.address, data, expected));

      // lookup window
      low = entry.compare_low;
      if (low <= last_compare_low)
        low = last_compare_low + 1;
      requests[index].compare_low = low;
      last_compare_low = low;
      high = entry.response_first - 2;

      owner = miss_owner(index, line);
      if (sets[set].unknown) begin
        if (owner != 0) begin
          if (owed_set >= 0 && owed_set != set)
            drop_owed();
          claim_miss(index);
        end
        lookups_unknown++;
        settle_tag_errors(index, set);
        return;
      end

      any_hit = 0;
      any_miss = 0;
      any_owed = 0;
      foreach (sets[set].candidates[i]) begin
        state = sets[set].candidates[i];
        if (state.owed_miss >= 0)
          any_owed = 1;
        else if (state.find(tag) >= 0)
          any_hit = 1;
        else
          any_miss = 1;
      end

      // Whose is the next miss request?  When the states disagree, both answers are kept.
      split = 0;
      if (owner == -1) begin
        if (any_hit && any_miss && owed_set < 0)
          split = 1;
        else if (any_hit && any_miss) begin
          lose_set(set, $sformatf("request %0d: cannot tell whose miss request %0d is", index, next_miss));
          claim_miss(index);
          lookups_unknown++;
          settle_tag_errors(index, set);
          return;
        end else
          owner = any_miss ? 1 : 0;
      end
      if (owner == 1 && owed_set >= 0) begin
        if (owed_set != set)
          drop_owed();
        else begin
          foreach (sets[set].candidates[i])
            if (sets[set].candidates[i].owed_miss >= 0 && sets[set].candidates[i].owed_tag == tag) begin
              lose_set(set, $sformatf("request %0d: two miss requests for one line in question", index));
              owed_set = -1;
              claim_miss(index);
              lookups_unknown++;
              settle_tag_errors(index, set);
              return;
            end
          drop_owed();
        end
      end
      claimed = (owner == 1 || split) ? next_miss : -1;
      if (!split && !(any_hit && any_miss))
        lookups_decided++;

      foreach (sets[set].candidates[i]) begin
        state = sets[set].candidates[i];
        drop_dead_pins(state, low, now);
        if (state.owed_miss >= 0) begin
          // this state owes its miss request to a read of the owed line
          if (state.owed_tag == tag) begin
            if (misses[state.owed_miss].first_valid <= entry.accepted)
              continue;
            state = state.copy();
            way = state.owed_miss;
            state.owed_miss = -1;
            grow(state, index, tag, way, low, high, now, next_states);
          end else
            grow(state, index, tag, -1, low, high, now, next_states);
        end else if (split) begin
          if (state.find(tag) >= 0) begin
            state = state.copy();
            state.owed_miss = claimed;
            state.owed_tag = tag;
            grow(state, index, tag, -1, low, high, now, next_states);
          end else
            grow(state, index, tag, claimed, low, high, now, next_states);
        end else
          grow(state, index, tag, claimed, low, high, now, next_states);
      end

      if (next_states.size() == 0) begin
        if (claimed >= 0)
          fail($sformatf("request %0d read %h (set %0d): miss request seen, but the line is present and no legal victim explains it",
                         index, entry.address, set));
        else
          fail($sformatf("request %0d read %h (set %0d): no miss request seen, but the line cannot be present",
                         index, entry.address, set));
        lose_set(set, "after a failed check");
        if (claimed >= 0)
          claim_miss(index);
        return;
      end
      if (claimed >= 0)
        claim_miss(index);

      sets[set].candidates.delete();
      foreach (next_states[i])
        sets[set].add(next_states[i]);
      if (split)
        owed_set = set;
      else if (owed_set == set) begin
        owed_set = -1;
        foreach (sets[set].candidates[i])
          if (sets[set].candidates[i].owed_miss >= 0)
            owed_set = set;
      end
      if (sets[set].candidates.size() > CANDIDATE_LIMIT)
        lose_set(set, $sformatf("request %0d: %0d candidate states", index, sets[set].candidates.size()));
      else if (sets[set].candidates.size() == 1)
        lookups_exact++;

      way = -1;
      if (!sets[set].unknown && sets[set].candidates.size() == 1)
        way = sets[set].candidates[0].find(tag);
      settle_tag_errors(index, set);
      resolve_tag_pending(line, set, way);
      invalidate_after_read(line, bank, set);
    endfunction

    function void claim_miss(int index);
      longint last_beat;
      if (next_miss < misses.size()) begin
        last_beat = misses[next_miss].beat0 > misses[next_miss].beat1 ? misses[next_miss].beat0 : misses[next_miss].beat1;
        if (misses[next_miss].beat0 < 0 || misses[next_miss].beat1 < 0 || last_beat >= requests[index].response_first)
          early_answers++;
        next_miss++;
      end
    endfunction

    function void lose_set(int set, string reason);
      if (!sets[set].unknown) begin
        sets_lost++;
        if (verbose)
          $display("model: set %0d no longer checked for hits: %s", set, reason);
      end
      sets[set].unknown = 1;
      sets[set].candidates.delete();
      if (owed_set == set)
        owed_set = -1;
    endfunction

    // Every miss request seen before this cycle must have been claimed by a read accepted before it.
    function void check_unclaimed(longint now);
      longint next_read;
      next_read = 64'h7FFF_FFFF_FFFF;
      for (int later = next_response; later < requests.size(); later++)
        if (requests[later].kind == KIND_READ) begin
          next_read = requests[later].accepted;
          break;
        end
      while (next_miss < misses.size() && misses[next_miss].first_valid <= next_read
             && misses[next_miss].first_valid < now) begin
        if (!sets[int'(misses[next_miss].line[5:0])].unknown)
          fail($sformatf("miss request for line %h (ID %0d, first valid at %0d) answers no read that could miss",
                         misses[next_miss].line, misses[next_miss].id, misses[next_miss].first_valid));
        next_miss++;
      end
    endfunction

    // data as read, and the ECC events of a read
    function logic [255:0] read_errors(int index, logic [30:0] line, bit bank);
      logic [255:0] flips [2];
      logic [32:0] key;
      logic [71:0] mask;
      int ones;
      request_t entry;
      entry = requests[index];
      for (int c = 0; c < 2; c++) begin
        flips[c] = '0;
        key = {1'(c), line, bank};
        if (data_errors.exists(key))
          for (int word = 0; word < 4; word++) begin
            mask = data_errors[key][72*word +: 72];
            ones = $countones(mask);
            if (ones == 1) begin
              if (!entry.mask[0])
                raise_fault(2'd1, ecc_syndrome(c, 0, bank, word), c, $sformatf("corrected data error, request %0d", index),
                            entry.accepted, entry.response_first + 2);
              if (c == COPY_MAIN)
                add_event(COUNT_DATA_CORRECTED, entry.accepted, entry.response_first + 2);
            end else if (ones == 2) begin
              if (!entry.mask[1])
                raise_fault(2'd2, ecc_syndrome(c, 0, bank, word), c, $sformatf("uncorrectable data error, request %0d", index),
                            entry.accepted, entry.response_first + 2);
              if (c == COPY_MAIN)
                add_event(COUNT_DATA_UNCORRECTABLE, entry.accepted, entry.response_first + 2);
              flips[c][64*word +: 64] = mask[63:0];
            end
          end
      end
      if (flips[0] != flips[1])
        raise_mismatch(8'h08, 8'hFF, $sformatf("copies differ in response data, request %0d", index));
      return flips[0];
    endfunction

    function void invalidate_after_read(logic [30:0] line, bit bank, int set);
      logic [32:0] key;
      logic [71:0] mask;
      int way;
      key = {1'(COPY_MAIN), line, bank};
      if (!data_errors.exists(key))
        return;
      for (int word = 0; word < 4; word++) begin
        mask = data_errors[key][72*word +: 72];
        if ($countones(mask) == 2) begin
          foreach (sets[set].candidates[i]) begin
            way = sets[set].candidates[i].find(tag_of({line, 6'd0}));
            if (way >= 0)
              sets[set].candidates[i].resident[way] = 0;
          end
          return;
        end
      end
    endfunction

    // A tag injection taken by a completion write lands in the way that the line was given.
    function void resolve_tag_pending(logic [30:0] line, int set, int way);
      for (int i = tag_pending.size() - 1; i >= 0; i--)
        if (tag_pending[i].line == line) begin
          if (way < 0) begin
            fail($sformatf("tag injection on line %h: the model cannot tell which way holds it", line));
            tag_pending.delete(i);
            continue;
          end
          tag_errors[tag_pending[i].copy][set] = '{active: 1, way: way, mask: tag_pending[i].mask};
          if ($countones(tag_pending[i].mask) == 2 && tag_pending[i].copy == COPY_MAIN)
            sets[set].candidates[0].resident[way] = 0;
          tag_pending.delete(i);
        end
    endfunction

    // ECC events of the tag read of a lookup
    function void settle_tag_errors(int index, int set);
      request_t entry;
      tag_error_t error;
      int ones;
      bit uncorrectable [2];
      entry = requests[index];
      for (int c = 0; c < 2; c++) begin
        uncorrectable[c] = 0;
        error = tag_errors[c][set];
        if (!error.active)
          continue;
        ones = $countones(error.mask);
        if (ones == 1) begin
          if (!entry.mask[0])
            raise_fault(2'd1, ecc_syndrome(c, 1, error.way / 2, error.way), c,
                        $sformatf("corrected tag error, request %0d", index), entry.accepted, entry.response_first + 2);
          if (c == COPY_MAIN)
            add_event(COUNT_TAG_CORRECTED, entry.accepted, entry.response_first + 2);
        end else if (ones == 2) begin
          if (!entry.mask[1])
            raise_fault(2'd2, ecc_syndrome(c, 1, error.way / 2, error.way), c,
                        $sformatf("uncorrectable tag error, request %0d", index), entry.accepted, entry.response_first + 2);
          if (c == COPY_MAIN)
            add_event(COUNT_TAG_UNCORRECTABLE, entry.accepted, entry.response_first + 2);
          // A hit on another way leaves the word as it is and the copies alike.  A lookup of the
          // line in the bad way misses in that copy, and the miss that follows rewrites the way.
          if (looks_up_way(index, set, error.way)) begin
            uncorrectable[c] = 1;
            tag_errors[c][set].active = 0;
          end
        end
      end
      if (uncorrectable[0] != uncorrectable[1])
        raise_mismatch(8'h00, 8'h00, $sformatf("copies differ after a tag error, request %0d", index));
    endfunction

    // Is the read's line the one in that way?  Where the model has lost the set, assume so.
    function bit looks_up_way(int index, int set, int way);
      if (sets[set].unknown || sets[set].candidates.size() != 1)
        return 1;
      return sets[set].candidates[0].tag[way] == tag_of(requests[index].address);
    endfunction

    function string coverage();
      string text;
      text = $sformatf("%0d lookups, %0d with hit or miss known beforehand, %0d with one state after", lookups,
                       lookups_decided, lookups_exact);
      text = {text, $sformatf(", %0d in sets no longer followed (%0d sets)", lookups_unknown, sets_lost)};
      return {text, $sformatf(", %0d misses answered before their other half arrived", early_answers)};
    endfunction
  endclass

endpackage

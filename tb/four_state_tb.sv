// Unknown values at the control outputs of tegmine_tl1 from power-up, through reset and a short workload

module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ports of the block
  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [36:0]  req_addr;
  logic [5:0]   req_id;
  logic [1:0]   req_type;
  logic         resp_valid;
  logic         resp_ready;
  logic [255:0] resp_data;
  logic [5:0]   resp_id;
  logic         miss_valid;
  logic         miss_ready;
  logic [30:0]  miss_addr;
  logic [4:0]   miss_id;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic [4:0]   fill_id;
  logic         fill_beat;
  logic         fault_valid;
  logic         fault_ready;
  logic [1:0]   fault_level;
  logic [7:0]   fault_syndrome;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tegmine_tl1 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_id         (req_id),
    .req_type       (req_type),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_data      (resp_data),
    .resp_id        (resp_id),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_addr      (miss_addr),
    .miss_id        (miss_id),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_id        (fill_id),
    .fill_beat      (fill_beat),
    .fault_valid    (fault_valid),
    .fault_ready    (fault_ready),
    .fault_level    (fault_level),
    .fault_syndrome (fault_syndrome),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  int hold_cycles;
  int drain_cycles;
  bit scan_stitched;

  // clock, 1 ns
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Rising edges since power-up. The bench samples and drives at the falling edge, so a cell
  // netlist without delays sees no race between its flops and the bench.
  longint edges;
  longint low_edges;
  longint release_edge;
  longint ready_edge;

  always @(posedge clk) begin
    edges++;
    if (rst_n === 1'b0 && release_edge < 0)
      low_edges++;
    if (rst_n === 1'b1 && release_edge < 0)
      release_edge = edges;
  end

  // Unknown bits, by output
  string names[$];
  longint unknown_cycles[string];
  longint first_unknown[string];
  longint checked_cycles[string];
  longint reset_unknowns;
  longint run_unknowns;
  int reports;
  bit checking;
  longint first_checked_edge;

  initial begin
    names = '{"req_ready", "resp_valid", "miss_valid", "fill_ready", "fault_valid", "fault_level", "scan_out",
              "resp_data", "resp_id", "miss_addr", "miss_id", "fault_syndrome"};
    foreach (names[i]) begin
      unknown_cycles[names[i]] = 0;
      checked_cycles[names[i]] = 0;
      first_unknown[names[i]] = -1;
    end
  end

  function automatic void note(string name, logic [255:0] value, int width);
    logic [255:0] mask;
    mask = (width == 256) ? '1 : ((256'd1 << width) - 256'd1);
    checked_cycles[name]++;
    if (^(value & mask) !== 1'bx)
      return;
    unknown_cycles[name]++;
    if (first_unknown[name] < 0)
      first_unknown[name] = edges + 1;
    if (release_edge < 0)
      reset_unknowns++;
    else
      run_unknowns++;
    reports++;
    if (reports <= 20)
      $display("UNKNOWN %s = 'h%0h at edge %0d (%s)", name, value & mask, edges + 1,
               (release_edge < 0) ? "in reset" : $sformatf("%0d after release", edges + 1 - release_edge));
  endfunction

  // Outputs present from this falling edge to the next rising edge
  always @(negedge clk) begin
    if (checking) begin
      note("req_ready", req_ready, 1);
      note("resp_valid", resp_valid, 1);
      note("miss_valid", miss_valid, 1);
      note("fill_ready", fill_ready, 1);
      note("fault_valid", fault_valid, 1);
      note("fault_level", fault_level, 2);
      if (!scan_stitched)
        note("scan_out", scan_out, 16);
      if (resp_valid === 1'b1) begin
        note("resp_data", resp_data, 256);
        note("resp_id", resp_id, 6);
      end
      if (miss_valid === 1'b1) begin
        note("miss_addr", miss_addr, 31);
        note("miss_id", miss_id, 5);
      end
      if (fault_valid === 1'b1)
        note("fault_syndrome", fault_syndrome, 8);
    end
  end

  // Requests after reset
  typedef struct {
    logic [1:0]  kind;
    logic [36:0] address;
  } request_t;

  request_t requests[$];
  int sent;
  int answered;
  bit request_taken;

  function automatic logic [36:0] read_address(logic [24:0] tag, logic [5:0] set, logic bank);
    return {tag, set, bank, 5'd0};
  endfunction

  function automatic void add_request(logic [1:0] kind, logic [36:0] address);
    request_t item;
    item.kind = kind;
    item.address = address;
    requests.push_back(item);
  endfunction

  // L2, answering every miss with both beats, beat 1 first
  typedef struct {
    logic [4:0]  id;
    logic        beat;
    logic [30:0] line;
    longint      due;
  } beat_t;

  beat_t beats[$];
  int misses;
  int fills;
  int faults;
  int corrected_faults;
  int mismatch_faults;
  bit fill_taken;

  function automatic logic [255:0] line_data(logic [30:0] line, logic beat);
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32 * w +: 32] = {line[27:0], beat, 3'(w)};
    return data;
  endfunction

  // Handshakes. A transfer seen at a falling edge happens at the next rising edge, so a payload
  // that the bench drives is changed only at the falling edge after it.
  bit running;

  always @(negedge clk) begin
    if (running) begin
      if (request_taken) begin
        sent++;
        req_valid = 1'b0;
      end
      if (!req_valid && requests.size() > 0) begin
        req_valid = 1'b1;
        req_type = requests[0].kind;
        req_addr = requests[0].address;
        req_id = 6'(sent + 1);
        void'(requests.pop_front());
      end
      request_taken = req_valid && req_ready === 1'b1;

      // Back-pressure on one cycle in four, and on misses one in three
      resp_ready = (edges % 4) != 0;
      if (resp_valid === 1'b1 && resp_ready)
        answered++;

      miss_ready = (edges % 3) != 0;
      if (miss_valid === 1'b1 && miss_ready) begin
        misses++;
        beats.push_back('{id: miss_id, beat: 1'b1, line: miss_addr, due: edges + 12});
        beats.push_back('{id: miss_id, beat: 1'b0, line: miss_addr, due: edges + 17});
      end

      if (fill_taken) begin
        fills++;
        fill_valid = 1'b0;
        void'(beats.pop_front());
      end
      if (!fill_valid && beats.size() > 0 && beats[0].due <= edges) begin
        fill_valid = 1'b1;
        fill_id = beats[0].id;
        fill_beat = beats[0].beat;
        fill_data = line_data(beats[0].line, beats[0].beat);
      end
      fill_taken = fill_valid && fill_ready === 1'b1;

      fault_ready = (edges % 2) != 0;
      if (fault_valid === 1'b1 && fault_ready) begin
        faults++;
        if (fault_level === 2'd1)
          corrected_faults++;
        if (fault_level === 2'd3)
          mismatch_faults++;
      end
    end
  end

  task automatic wait_for_answers(int count);
    int cycles;
    cycles = 0;
    while (answered < count && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  function automatic string padded(string text);
    string result;
    result = text;
    while (result.len() < 16)
      result = {result, " "};
    return result;
  endfunction

  int errors;

  function automatic void fail(string text);
    errors++;
    $display("FOUR-STATE ERROR: %s", text);
  endfunction

  // Sequence
  int power_up_unknown;
  int wait_cycles;
  int expected;

  initial begin
    hold_cycles = 16;
    drain_cycles = 3000;
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("drain=%d", drain_cycles));
    scan_stitched = $test$plusargs("scan_stitched");
    edges = 0;
    low_edges = 0;
    release_edge = -1;
    ready_edge = -1;
    first_checked_edge = -1;

    // Idle inputs, reset asserted from power-up
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    req_id = '0;
    req_type = '0;
    resp_ready = 1'b1;
    miss_ready = 1'b1;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_id = '0;
    fill_beat = 1'b0;
    fault_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Every flop and macro starts unknown, so the outputs must be unknown before the first edge.
    #0.25;
    power_up_unknown = int'(req_ready === 1'bx) + int'(resp_valid === 1'bx) + int'(miss_valid === 1'bx)
                     + int'(fill_ready === 1'bx) + int'(fault_valid === 1'bx) + int'(^fault_level === 1'bx);
    $display("power-up: %0d of 6 control outputs unknown before the first edge", power_up_unknown);
    if (power_up_unknown != 6)
      fail("the design did not start from unknown values");

    // Reset reaches the outputs through the two synchronizer flops at the third rising edge
    // with rst_n low, so checks start with the values presented at the fourth.
    if (hold_cycles < 4) begin
      fail($sformatf("rst_n must be held low for at least 4 cycles, not %0d", hold_cycles));
      hold_cycles = 4;
    end
    wait (edges == 3);
    checking = 1;
    first_checked_edge = 4;
    wait (edges == hold_cycles);
    @(negedge clk);
    rst_n = 1'b1;

    // Tag and bank initialization, then the first request
    @(posedge clk);
    wait_cycles = 0;
    while (req_ready !== 1'b1 && wait_cycles < 300) begin
      @(negedge clk);
      wait_cycles++;
    end
    ready_edge = edges + 1;
    if (req_ready !== 1'b1)
      fail($sformatf("req_ready did not rise within %0d cycles of the release", wait_cycles));
    $display("req_ready high at edge %0d, %0d after release", ready_edge, ready_edge - release_edge);

    // Misses, a merge, configuration and status, then hits on the filled lines. A flipped bit
    // in the main copy's first fill beat and a comparator injection raise a level 1 and a
    // level 3 report. The scrub interval is set to 1 so that the scrubber reads every tag set
    // and bank row in the drain.
    add_request(2'd1, {5'd2, 32'h9000_0003});
    add_request(2'd0, read_address(25'h0_1234, 6'd5, 1'b0));
    add_request(2'd0, read_address(25'h0_1234, 6'd5, 1'b1));
    add_request(2'd1, {5'd0, 32'd1});
    add_request(2'd0, read_address(25'h1_5678, 6'd9, 1'b0));
    add_request(2'd2, '0);
    add_request(2'd3, '0);
    add_request(2'd1, {5'd4, 32'h0000_0305});
    add_request(2'd0, read_address(25'h0_0777, 6'd5, 1'b1));
    expected = requests.size();
    running = 1;
    wait_for_answers(expected);

    add_request(2'd0, read_address(25'h0_1234, 6'd5, 1'b0));
    add_request(2'd0, read_address(25'h1_5678, 6'd9, 1'b1));
    add_request(2'd0, read_address(25'h0_0777, 6'd5, 1'b0));
    add_request(2'd0, read_address(25'h0_1234, 6'd5, 1'b1));
    expected += requests.size();
    wait_for_answers(expected);
    if (answered != expected)
      fail($sformatf("%0d of %0d requests answered", answered, expected));
    if (misses != 3 || fills != 6)
      fail($sformatf("%0d miss requests and %0d fill beats, expected 3 and 6", misses, fills));
    if (corrected_faults == 0 || mismatch_faults == 0)
      fail($sformatf("%0d level 1 and %0d level 3 fault reports, expected one of each at least", corrected_faults,
                     mismatch_faults));

    // Idle drain
    repeat (drain_cycles) @(negedge clk);
    checking = 0;

    $display("edges: rst_n low %0d, released at %0d, checked from %0d to %0d", low_edges, release_edge,
             first_checked_edge, edges);
    $display("traffic: %0d requests sent, %0d answered, %0d misses, %0d fill beats", sent, answered, misses, fills);
    $display("faults: %0d reports, %0d at level 1, %0d at level 3", faults, corrected_faults, mismatch_faults);
    $display("%s %10s %10s %10s", padded("output"), "checked", "unknown", "first");
    foreach (names[i])
      $display("%s %10d %10d %10s", padded(names[i]), checked_cycles[names[i]], unknown_cycles[names[i]],
               (first_unknown[names[i]] < 0) ? "-" : $sformatf("%0d", first_unknown[names[i]]));
    if (scan_stitched)
      $display("scan_out not checked: the scan chains drive it");
    if (reset_unknowns + run_unknowns > 0)
      fail($sformatf("%0d unknown output values, %0d before the release and %0d after it",
                     reset_unknowns + run_unknowns, reset_unknowns, run_unknowns));
    if (errors > 0)
      $error("FOUR-STATE FAIL: %0d errors", errors);
    else
      $display("FOUR-STATE PASS");
    $finish;
  end

endmodule

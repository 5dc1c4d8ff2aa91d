// Probe task of the run record "Hits in either bank behind a forced scrub read". It is not part
// of the bench. It is the task of the run record "Hits behind a forced scrub read" with three
// changes: +bank_mode=N sends the hits of each bank row case to the due row's bank (0, as
// before), the first hit to the other bank and the rest to the due row's bank (1), or every hit
// to the other bank (2); each PROBE line names the due row's bank and each hit's half (the half
// selects the bank); and a case with hits at n + 1 to n + 3 is added at the end. +no_tags leaves
// out the tag set cases. It was put into a copy of the testbench made by 'make sources', ahead of
// test_latency, with a case "probe" that calls test_probe in the test list, and run as
// +test=probe.
  // Probe: hits behind a first hit once a target is overdue and its interval has not run out.
  task automatic probe_bank_rows();
    logic [36:0] lines [$];
    logic [36:0] value;
    logic [7:0] row_syndromes [16];
    int row_words [16];
    int row_banks [16];
    int hit_halves [$];
    logic [36:0] hit_line;
    int way;
    int index;
    int seen;
    int patterns [$][$];
    longint trigger;
    longint taken;
    longint base;
    longint first;
    longint planned [$];
    string text;
    int bank_mode;

    if (!$value$plusargs("bank_mode=%d", bank_mode)) bank_mode = 0;
    $display("PROBE bank mode %0d", bank_mode);
    start();
    l2_timing(10, 30);
    for (int s = 8; s < 16; s++)
      lines.push_back(address(s, 1500, 0));
    foreach (lines[i])
      read(lines[i]);
    wait_idle();
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 4; t++) begin
        value = address(s, 1400 + t, 0);
        inject_both_halves(value, t, 5 + 16 * t + 2 * s);
        way = way_of(value);
        for (int b = 0; b < 2; b++) begin
          index = scrub_row_position(s, way, b) - SETS;
          row_syndromes[index] = ecc_syndrome(COPY_MAIN, 0, b, t);
          row_words[index] = t;
          row_banks[index] = b;
        end
      end
    for (int k = 0; k < 256; k++) expect_fault(2'd1, k[7:0], 8'hFF, 0, 1000, "probe");
    seen = fault_log.size();
    configure(REG_SCRUB, 40);
    wait_main_report(row_syndromes[0], seen, trigger, SETS * 300);
    configure(REG_SCRUB, 2000);
    patterns = '{'{1}, '{2}, '{3}, '{4}, '{5}, '{6}, '{1, 3}, '{1, 2, 3, 4, 5}, '{1, 2, 3, 4, 5, 6, 7, 8}, '{2, 3}, '{3, 4, 5}, '{1, 2, 3}};
    foreach (patterns[p]) begin
      base = trigger + 1200 + 25 * p;
      first = next_request();
      planned.delete();
      planned.push_back(base);
      foreach (patterns[p][j])
        planned.push_back(base + patterns[p][j]);
      hit_halves.delete();
      foreach (planned[j]) begin
        hit_line = (((p + 1) % 2) ^ ((bank_mode == 2) || (bank_mode == 1 && j == 0))) ? other_half(lines[j % lines.size()]) : lines[j % lines.size()];
        hit_halves.push_back(hit_line[5]);
        read(hit_line, planned[j]);
      end
      wait_main_report(row_syndromes[p + 1], seen, taken, 4000);
      wait_request(first + planned.size() - 1);
      wait_responses();
      text = "";
      foreach (planned[j]) begin
        if (accept_cycles[first + j] != planned[j])
          text = {text, $sformatf(" [taken at %0d, planned %0d]", accept_cycles[first + j], planned[j])};
        text = {text, $sformatf(" n+%0d:%0d(half %0d)", planned[j] - base, response_cycles[first + j] - accept_cycles[first + j], hit_halves[j])};
      end
      text = {$sformatf(" due row's bank %0d:", row_banks[p + 1]), text};
      $display("PROBE bank row %0d, hit n %0d cycles after the report, report of the forced read %0d after n:%s",
               p + 1, base - trigger, taken - base, text);
      trigger = taken;
    end
  endtask

  // The same for a tag set at interval 600, each pattern from its own reset.
  task automatic probe_tag_sets();
    logic [36:0] line;
    longint base;
    longint first;
    longint planned [$];
    int patterns [$][$];
    string text;

    patterns = '{'{1}, '{2}, '{3}, '{4}, '{1, 3}, '{1, 2, 3, 4, 5}};
    l2_pair_delay = 3;
    foreach (patterns[p]) begin
      apply_reset(8);
      configure(REG_SCRUB, 600);
      line = address(5, 700 + p, 0);
      read(line);
      wait_ready();
      base = first_ready_cycle + SCRUB_TAG_FORCE + 20;
      wait_responses();
      first = next_request();
      planned.delete();
      planned.push_back(base);
      foreach (patterns[p][j])
        planned.push_back(base + patterns[p][j]);
      foreach (planned[j])
        read(j % 2 ? line : other_half(line), planned[j]);
      wait_request(first + planned.size() - 1);
      wait_responses();
      text = "";
      foreach (planned[j]) begin
        if (accept_cycles[first + j] != planned[j])
          text = {text, $sformatf(" [taken at %0d, planned %0d]", accept_cycles[first + j], planned[j])};
        text = {text, $sformatf(" n+%0d:%0d", planned[j] - base, response_cycles[first + j] - accept_cycles[first + j])};
      end
      $display("PROBE tag set, hit n %0d cycles after the first req_ready:%s", base - first_ready_cycle, text);
    end
    l2_pair_delay = 0;
  endtask

  task automatic test_probe();
    probe_bank_rows();
    if (!$test$plusargs("no_tags")) probe_tag_sets();
  endtask


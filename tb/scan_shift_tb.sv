// Scan shift through every chain of the routed netlist

module scan_shift_tb;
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

  localparam int CHAINS = $bits(scan_in);

  // Bits checked beyond the longest chain
  localparam int EXTRA_BITS = 400;

  localparam int REPORTED_MISMATCHES = 4;

  // 100 MHz shift clock
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // quiet functional inputs
  initial begin
    rst_n       = 1'b0;
    req_valid   = 1'b0;
    req_addr    = '0;
    req_id      = '0;
    req_type    = '0;
    resp_ready  = 1'b0;
    miss_ready  = 1'b0;
    fill_valid  = 1'b0;
    fill_data   = '0;
    fill_id     = '0;
    fill_beat   = 1'b0;
    fault_ready = 1'b0;
    scan_en     = 1'b1;
  end

  // chain record
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  task automatic read_chains();
    string polarity;
    int extra;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan shift: no length given for chain %0d", chain);
      if (!$value$plusargs($sformatf("scan_polarity_%0d=%%s", chain), polarity))
        $fatal(1, "scan shift: no polarity given for chain %0d", chain);
      if (polarity == "same")
        inverted[chain] = 1'b0;
      else if (polarity == "inverted")
        inverted[chain] = 1'b1;
      else
        $fatal(1, "scan shift: chain %0d has polarity '%s'", chain, polarity);
      if (length[chain] > longest)
        longest = length[chain];
    end
    if ($value$plusargs($sformatf("scan_length_%0d=%%d", CHAINS), extra))
      $fatal(1, "scan shift: the record has more chains than the %0d scan ports", CHAINS);
  endtask

  // Shift and check
  // A new pattern word is driven on each falling edge, and scan_out is
  // sampled just before it, so the word sampled in cycle c must equal the
  // word driven in cycle c - length, inverted where the record says so.
  logic [CHAINS-1:0] pattern [];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  initial begin
    int cycles;
    int failed_chains;
    int seed;
    logic expected;

    read_chains();
    cycles = 2 * longest + EXTRA_BITS;
    pattern = new[cycles];
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("scan shift: %0d chains, longest %0d, %0d shift cycles at 10 ns, seed %0d",
      CHAINS, longest, cycles, seed);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain])
          continue;
        checked[chain]++;
        expected = pattern[cycle - length[chain]][chain] ^ inverted[chain];
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
          if (unknowns[chain] + mismatches[chain] <= REPORTED_MISMATCHES)
            $display("scan shift: chain %0d cycle %0d: scan_out is %b, expected %b",
              chain, cycle, scan_out[chain], expected);
        end
        else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (unknowns[chain] + mismatches[chain] <= REPORTED_MISMATCHES)
            $display("scan shift: chain %0d cycle %0d: scan_out is %b, expected %b",
              chain, cycle, scan_out[chain], expected);
        end
      end

      pattern[cycle] = CHAINS'($urandom());
      scan_in = pattern[cycle];
      @(negedge clk);
    end

    // Results
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %2d: length %4d %8s, %4d bits checked, %4d mismatches, %4d unknown: %s",
        chain, length[chain], inverted[chain] ? "inverted" : "same", checked[chain],
        mismatches[chain], unknowns[chain],
        mismatches[chain] + unknowns[chain] == 0 ? "PASS" : "FAIL");
      if (mismatches[chain] + unknowns[chain] != 0)
        failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("scan shift: PASS");
      $finish;
    end
    $display("scan shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    $fatal(1, "scan shift: FAIL");
  end

endmodule

// Handshake and reset rules at the ports of tegmine_tl1

module tl1_port_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic         resp_valid,
  input  logic         resp_ready,
  input  logic [255:0] resp_data,
  input  logic [5:0]   resp_id,
  input  logic         miss_valid,
  input  logic         miss_ready,
  input  logic [30:0]  miss_addr,
  input  logic [4:0]   miss_id,
  input  logic         fill_valid,
  input  logic         fill_ready,
  input  logic         fault_valid,
  input  logic         fault_ready,
  input  logic [1:0]   fault_level,
  input  logic [7:0]   fault_syndrome,
  output int           errors
);

  timeunit 1ns;
  timeprecision 1ps;

  // rst_n as sampled at the last few edges, newest in bit 0
  logic [7:0] reset_history;
  bit reset_applied;

  logic         last_resp_valid;
  logic         last_resp_ready;
  logic [255:0] last_resp_data;
  logic [5:0]   last_resp_id;
  logic         last_miss_valid;
  logic         last_miss_ready;
  logic [30:0]  last_miss_addr;
  logic [4:0]   last_miss_id;
  logic         last_fault_valid;
  logic         last_fault_ready;
  logic [1:0]   last_fault_level;
  logic [7:0]   last_fault_syndrome;

  initial begin
    errors = 0;
    reset_history = '1;
    reset_applied = 0;
    last_resp_valid = 0;
    last_miss_valid = 0;
    last_fault_valid = 0;
  end

  function void report(string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL port rule at %0.1f ns: %s", $realtime, text);
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    bit out_of_reset;
    bit reset_near;

    reset_history = {reset_history[6:0], rst_n === 1'b1};

    // The synchronizer and the output flops take three edges.
    in_reset = !reset_history[3] && !reset_history[4];
    out_of_reset = reset_history[3] && reset_history[4];
    reset_near = reset_history[5:0] != 6'b111111;
    if (in_reset)
      reset_applied = 1;

    if (reset_applied) begin
      // no unknown control outputs once the reset has acted
      if ($isunknown({req_ready, resp_valid, miss_valid, fill_ready, fault_valid}))
        report($sformatf("unknown control output: req_ready %b resp_valid %b miss_valid %b fill_ready %b fault_valid %b",
                         req_ready, resp_valid, miss_valid, fill_ready, fault_valid));
      if (resp_valid === 1'b1 && $isunknown({resp_data, resp_id}))
        report("unknown response payload while resp_valid is high");
      if (miss_valid === 1'b1 && $isunknown({miss_addr, miss_id}))
        report("unknown miss payload while miss_valid is high");
      if (fault_valid === 1'b1 && $isunknown({fault_level, fault_syndrome}))
        report("unknown fault payload while fault_valid is high");

      // no transfer while in reset
      if (in_reset && (req_ready !== 1'b0 || fill_ready !== 1'b0 || resp_valid !== 1'b0
                       || miss_valid !== 1'b0 || fault_valid !== 1'b0))
        report($sformatf("port active in reset: req_ready %b fill_ready %b resp_valid %b miss_valid %b fault_valid %b",
                         req_ready, fill_ready, resp_valid, miss_valid, fault_valid));

      // fill_ready from the end of reset on, initialization included
      if (out_of_reset && fill_ready !== 1'b1)
        report("fill_ready low while the block is out of reset");

      // valid and payload held until the transfer
      if (!reset_near) begin
        if (last_resp_valid && !last_resp_ready) begin
          if (resp_valid !== 1'b1)
            report("resp_valid withdrawn before resp_ready");
          else if (resp_data !== last_resp_data || resp_id !== last_resp_id)
            report("response payload changed before resp_ready");
        end
        if (last_miss_valid && !last_miss_ready) begin
          if (miss_valid !== 1'b1)
            report("miss_valid withdrawn before miss_ready");
          else if (miss_addr !== last_miss_addr || miss_id !== last_miss_id)
            report("miss payload changed before miss_ready");
        end
        if (last_fault_valid && !last_fault_ready) begin
          if (fault_valid !== 1'b1)
            report("fault_valid withdrawn before fault_ready");
          else if (fault_level !== last_fault_level || fault_syndrome !== last_fault_syndrome) begin
            // a waiting report may only be raised to a lockstep mismatch
            if (!(fault_level === 2'd3 && last_fault_level !== 2'd3))
              report($sformatf("fault payload changed before fault_ready: level %0d syndrome %h, was level %0d syndrome %h",
                               fault_level, fault_syndrome, last_fault_level, last_fault_syndrome));
          end
        end
      end

      if (fault_valid === 1'b1 && fault_level === 2'd0)
        report("fault report at level 0");
    end

    last_resp_valid = resp_valid === 1'b1;
    last_resp_ready = resp_ready;
    last_resp_data = resp_data;
    last_resp_id = resp_id;
    last_miss_valid = miss_valid === 1'b1;
    last_miss_ready = miss_ready;
    last_miss_addr = miss_addr;
    last_miss_id = miss_id;
    last_fault_valid = fault_valid === 1'b1;
    last_fault_ready = fault_ready;
    last_fault_level = fault_level;
    last_fault_syndrome = fault_syndrome;
  end

endmodule

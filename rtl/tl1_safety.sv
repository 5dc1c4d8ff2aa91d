// The fault reporter takes the error events of both copies and the comparator's mismatch
// vector, and presents one report at a time to the safety island from its own output register.
// A lockstep mismatch goes first, then uncorrectable and then corrected events, with the
// longer-waiting copy first within a level. The first mismatch is latched and reported once,
// and a report still waiting for the island is pushed aside for it and shown next.

module tl1_safety (
  input  logic       clk,
  input  logic       rst,

  input  logic       main_event_valid,
  output logic       main_event_ready,
  input  logic [1:0] main_event_level,
  input  logic [7:0] main_event_syndrome,

  input  logic       checker_event_valid,
  output logic       checker_event_ready,
  input  logic [1:0] checker_event_level,
  input  logic [7:0] checker_event_syndrome,

  input  logic [6:0] mismatch,
  input  logic       rearm,

  output logic       fault_valid,
  input  logic       fault_ready,
  output logic [1:0] fault_level,
  output logic [7:0] fault_syndrome
);

  localparam logic [1:0] LEVEL_MISMATCH = 2'd3;

  // Mismatch flag
  logic armed;
  logic injected_report;
  logic mismatch_pending;
  logic mismatch_taken;
  logic armed_now;
  logic report_mismatch;

  assign mismatch_pending = fault_valid & (fault_level == LEVEL_MISMATCH);
  assign mismatch_taken = mismatch_pending & fault_ready;
  assign armed_now = armed | (rearm & ~mismatch_pending);
  assign report_mismatch = armed_now & (|mismatch);

  // A report caused by a comparator injection arms the flag again once it is accepted, so a
  // real mismatch after the test is still flagged.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
      injected_report <= 1'b0;
    end
    else begin
      armed <= (armed_now & ~report_mismatch) | (injected_report & mismatch_taken);
      if (report_mismatch) begin
        injected_report <= rearm;
      end
      else if (mismatch_taken) begin
        injected_report <= 1'b0;
      end
    end
  end

  // Choice between the copies' events
  logic report_free;
  logic checker_first;
  logic checker_older;
  logic main_waits;
  logic checker_waits;

  logic       displaced_valid;
  logic [1:0] displaced_level;
  logic [7:0] displaced_syndrome;

  assign report_free = ~fault_valid & ~displaced_valid & ~report_mismatch;
  assign checker_first = checker_event_valid & (~main_event_valid | (checker_event_level > main_event_level) | ((checker_event_level == main_event_level) & checker_older));
  assign main_event_ready = report_free & ~checker_first;
  assign checker_event_ready = report_free & checker_first;

  assign main_waits = main_event_valid & ~main_event_ready;
  assign checker_waits = checker_event_valid & ~checker_event_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      checker_older <= 1'b0;
    end
    else begin
      checker_older <= checker_waits & (~main_waits | checker_older);
    end
  end

  // Report register
  logic fault_taken;

  assign fault_taken = fault_valid & fault_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid <= 1'b0;
      fault_level <= 2'd0;
      fault_syndrome <= 8'd0;
    end
    else if (report_mismatch) begin
      fault_valid <= 1'b1;
      fault_level <= LEVEL_MISMATCH;
      fault_syndrome <= {1'b0, mismatch};
    end
    else if (fault_valid & ~fault_ready) begin
      fault_valid <= 1'b1;
    end
    else if (displaced_valid) begin
      fault_valid <= 1'b1;
      fault_level <= displaced_level;
      fault_syndrome <= displaced_syndrome;
    end
    else if (main_event_valid & main_event_ready) begin
      fault_valid <= 1'b1;
      fault_level <= main_event_level;
      fault_syndrome <= main_event_syndrome;
    end
    else if (checker_event_valid & checker_event_ready) begin
      fault_valid <= 1'b1;
      fault_level <= checker_event_level;
      fault_syndrome <= checker_event_syndrome;
    end
    else begin
      fault_valid <= 1'b0;
    end
  end

  // Report displaced by a mismatch
  always_ff @(posedge clk) begin
    if (rst) begin
      displaced_valid <= 1'b0;
    end
    else if (report_mismatch & fault_valid & ~fault_ready) begin
      displaced_valid <= 1'b1;
      displaced_level <= fault_level;
      displaced_syndrome <= fault_syndrome;
    end
    else if (~fault_valid | fault_taken) begin
      displaced_valid <= 1'b0;
    end
  end

endmodule

// Order queue of one copy. Every request leaves the compare stage into this queue in request
// order, or straight to the issue when the queue is empty and it is ready. The head issues when
// its line is in the bank, the response FIFO has a credit and no fill takes its bank; entries
// that read a way pin it against victim choice until they issue.

module tl1_order_queue
  import tl1_pkg::*;
#(
  parameter int MISS_ENTRIES = 16,
  parameter int QUEUE_DEPTH = 2 * MISS_ENTRIES,
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH),
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 push_valid,
  input  logic                 push_ready,
  input  logic                 push_wait,
  input  logic [1:0]           push_type,
  input  logic [5:0]           push_id,
  input  logic [5:0]           push_set,
  input  logic [1:0]           push_way,
  input  logic                 push_bank,
  input  logic [4:0]           push_entry,
  input  logic                 push_inject,

  input  logic [5:0]           s2_set,
  input  logic [5:0]           s3_set,
  output logic [3:0]           pins,
  output logic [FREE_BITS-1:0] free,

  input  logic                 beat_write,
  input  logic [4:0]           beat_id,
  input  logic                 beat_number,

  input  logic                 credit,
  input  logic                 push_read,
  output logic [1:0]           bank_clock_enable,

  output logic                 issue_valid,
  output logic [1:0]           issue_type,
  output logic [5:0]           issue_id,
  output logic                 issue_bank,
  output logic [5:0]           issue_set,
  output logic [1:0]           issue_way,
  output logic                 issue_inject
);

  typedef struct packed {
    logic [1:0] req_type;
    logic [5:0] id;
    logic [5:0] set;
    logic [1:0] way;
    logic       bank;
    logic       wait_fill;
    logic [4:0] entry;
    logic       inject;
  } queue_entry_t;

  queue_entry_t            entries [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  occupied;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;

  logic         last_push_pins;
  logic [5:0]   last_push_set;
  logic [1:0]   last_push_way;

  // Issue from the head, or from the compare stage when the queue is empty
  queue_entry_t head_entry;
  logic         empty;
  logic [1:0]   bank_busy;
  logic         head_issue;
  logic         bypass;
  logic         push;

  always_comb begin
    head_entry = entries[head];
    empty = !occupied[head];
    bank_busy = {beat_write && beat_number, beat_write && !beat_number};
    head_issue = !empty && credit
              && (head_entry.req_type != TYPE_READ || (!head_entry.wait_fill && !bank_busy[head_entry.bank]));
    bypass = empty && credit && push_valid && push_ready
          && (push_type != TYPE_READ || !bank_busy[push_bank]);
    push = push_valid && !bypass;

    issue_valid = head_issue || bypass;
    if (bypass) begin
      issue_type = push_type;
      issue_id = push_id;
      issue_bank = push_bank;
      issue_set = push_set;
      issue_way = push_way;
      issue_inject = push_inject;
    end else begin
      issue_type = head_entry.req_type;
      issue_id = head_entry.id;
      issue_bank = head_entry.bank;
      issue_set = head_entry.set;
      issue_way = head_entry.way;
      issue_inject = head_entry.inject;
    end
  end

  // Banks that the issue may read in this cycle, from registers alone, for the macros' clock
  // gates: the head's bank, or with the queue empty the bank of a read in the compare stage
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (empty) begin
        bank_clock_enable[b] = push_read && push_bank == b[0];
      end else begin
        bank_clock_enable[b] = head_entry.req_type == TYPE_READ && !head_entry.wait_fill && head_entry.bank == b[0];
      end
    end
  end

  // Pins for the correct stage. The head that issues at this edge no longer pins in the
  // compare cycle, so it is left out.
  logic [3:0] s2_pins;

  always_comb begin
    s2_pins = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (occupied[i] && entries[i].req_type == TYPE_READ && entries[i].set == s2_set
          && !(head_issue && head == POINTER_BITS'(i))) begin
        s2_pins[entries[i].way] = 1'b1;
      end
    end
  end

  // The entry pushed at the edge before the compare cycle is added there
  logic [3:0] s3_pins;

  always_ff @(posedge clk) begin
    s3_pins <= s2_pins;
  end

  always_comb begin
    pins = s3_pins;
    if (last_push_pins && last_push_set == s3_set) begin
      pins[last_push_way] = 1'b1;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && tail == POINTER_BITS'(i)) begin
        entries[i].req_type <= push_type;
        entries[i].id <= push_id;
        entries[i].set <= push_set;
        entries[i].way <= push_way;
        entries[i].bank <= push_bank;
        entries[i].wait_fill <= push_wait;
        entries[i].entry <= push_entry;
        entries[i].inject <= push_inject;
      end else if (beat_write && entries[i].entry == beat_id && entries[i].bank == beat_number) begin
        entries[i].wait_fill <= 1'b0;
      end
    end
    last_push_set <= push_set;
    last_push_way <= push_way;

    if (rst) begin
      occupied <= '0;
      head <= '0;
      tail <= '0;
      free <= FREE_BITS'(QUEUE_DEPTH);
      last_push_pins <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && tail == POINTER_BITS'(i)) begin
          occupied[i] <= 1'b1;
        end else if (head_issue && head == POINTER_BITS'(i)) begin
          occupied[i] <= 1'b0;
        end
      end
      if (push) begin
        tail <= wrap(tail);
      end
      if (head_issue) begin
        head <= wrap(head);
      end
      free <= free - FREE_BITS'(push) + FREE_BITS'(head_issue);
      last_push_pins <= push && push_type == TYPE_READ;
    end
  end

  function automatic logic [POINTER_BITS-1:0] wrap(input logic [POINTER_BITS-1:0] pointer);
    wrap = (32'(pointer) == QUEUE_DEPTH - 1) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

endmodule

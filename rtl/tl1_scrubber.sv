// Initialization and scrubber of one copy. After reset it writes all 256 bank rows, and the
// 64 tag sets in the first 64 cycles, with correctly coded zeros. It then walks the 64 tag sets
// and the 512 bank rows, one read each time the scrub interval's count of idle cycles is reached,
// and has a row rewritten when its read found an error and no fill has written it since.

module tl1_scrubber (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] interval,

  output logic        init_active,
  output logic        init_tags,
  output logic [7:0]  init_row,

  output logic        tag_request,
  output logic [5:0]  tag_set,
  input  logic        tag_slot_free,
  input  logic        tag_done,

  output logic [1:0]  bank_request,
  output logic        bank_write,
  output logic [7:0]  bank_row,
  input  logic [1:0]  bank_free,
  input  logic        data_error,

  input  logic [1:0]  fill_write,
  input  logic [7:0]  fill_row
);

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_TAG,
    STATE_READ,
    STATE_CHECK,
    STATE_NEXT
  } state_t;

  state_t      state;
  logic [9:0]  position;
  logic [15:0] idle_count;
  logic        fill_hit_row;
  logic        idle_seen;
  logic        advance;

  // Walk over the tag sets, then over the bank rows with the banks alternating
  logic       target_tag;
  logic [8:0] bank_position;
  logic       target_bank;
  logic       target_free;
  logic       due;
  logic       rewrite;
  logic       last_position;

  always_comb begin
    init_active = state == STATE_INIT;
    init_tags = init_active && init_row < 8'd64;
    target_tag = position < 10'd64;
    bank_position = 9'(position - 10'd64);
    target_bank = bank_position[0];
    tag_set = position[5:0];
    bank_row = bank_position[8:1];
    target_free = target_tag ? tag_slot_free : bank_free[target_bank];
    due = state == STATE_IDLE && interval != '0 && idle_count >= interval - 16'd1;
    rewrite = state == STATE_CHECK && data_error && !fill_hit_row;
    tag_request = due && target_tag;
    bank_request[0] = ((due && !target_tag) || rewrite) && !target_bank;
    bank_request[1] = ((due && !target_tag) || rewrite) && target_bank;
    bank_write = state == STATE_CHECK;
    last_position = position == 10'd575;
  end

  always_ff @(posedge clk) begin
    // A fill that lands on the row between the scrub read and the rewrite wins
    fill_hit_row <= fill_write[target_bank] && fill_row == bank_row;

    // Idle cycles are counted one cycle late, off the issue path
    idle_seen <= target_free;

    if (rst) begin
      state <= STATE_INIT;
      init_row <= '0;
      position <= '0;
      idle_count <= '0;
    end else begin
      case (state)
        STATE_INIT: begin
          init_row <= init_row + 8'd1;
          if (init_row == 8'd255) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (due && target_free) begin
            state <= target_tag ? STATE_TAG : STATE_READ;
          end else if (idle_seen && !due && interval != '0) begin
            idle_count <= idle_count + 16'd1;
          end
        end
        STATE_TAG: begin
          idle_count <= '0;
          if (tag_done) begin
            position <= last_position ? '0 : position + 10'd1;
            state <= STATE_IDLE;
          end
        end
        STATE_READ: begin
          idle_count <= '0;
          state <= STATE_CHECK;
        end
        STATE_CHECK: begin
          // A rewrite that finds the bank taken is retried from a fresh read. The step is
          // taken a cycle later, off the issue path.
          advance <= !rewrite || bank_free[target_bank];
          state <= STATE_NEXT;
        end
        default: begin
          if (advance) begin
            position <= last_position ? '0 : position + 10'd1;
          end
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule

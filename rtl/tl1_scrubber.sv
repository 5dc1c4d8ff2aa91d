// Initialization and scrubber of one copy. After reset it writes all 256 bank rows, and the
// 64 tag sets in the first 64 cycles, with correctly coded zeros. It then walks the 64 tag sets
// and the 512 bank rows, one read each time the scrub interval's count of idle cycles is reached,
// and has a row rewritten when its read found an error and no fill has written it since. A read
// falls overdue 1,024 cycles after the last one for a tag set, or 2,048 for a bank row, and is
// then forced: it takes the index slot ahead of requests, or holds every bank read in its read
// and rewrite cycles. Only state that both copies share moves the walk, never an ECC result.

module tl1_scrubber (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] interval,
  input  logic        active,

  output logic        init_active,
  output logic        init_tags,
  output logic [7:0]  init_row,

  output logic        tag_request,
  output logic [5:0]  tag_set,
  input  logic        tag_slot_free,
  input  logic        tag_done,
  input  logic        tag_dropped,
  output logic        tag_force,

  output logic [1:0]  bank_request,
  output logic [1:0]  bank_clock_enable,
  output logic        bank_write,
  output logic [7:0]  bank_row,
  input  logic [1:0]  bank_free,
  output logic        bank_hold,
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
  logic [10:0] force_count;
  logic        overdue;

  // Walk over the tag sets, then over the bank rows with the banks alternating
  logic       target_tag;
  logic [8:0] bank_position;
  logic       target_bank;
  logic       target_free;
  logic       due;
  logic       rewrite;
  logic       last_position;
  logic       forced;
  logic       period_end;

  always_comb begin
    init_active = state == STATE_INIT;
    init_tags = init_active && init_row < 8'd64;
    target_tag = position < 10'd64;
    bank_position = 9'(position - 10'd64);
    target_bank = bank_position[0];
    tag_set = position[5:0];
    bank_row = bank_position[8:1];
    target_free = target_tag ? tag_slot_free : bank_free[target_bank];
    forced = overdue && active;
    due = state == STATE_IDLE && active && (forced || idle_count >= interval - 16'd1);
    period_end = force_count == (target_tag ? 11'd1019 : 11'd2043);
    tag_force = state == STATE_IDLE && forced && target_tag;
    bank_hold = forced && ((state == STATE_IDLE && !target_tag) || state == STATE_CHECK);
    rewrite = state == STATE_CHECK && data_error && !fill_hit_row;
    tag_request = due && target_tag;
    bank_request[0] = ((due && !target_tag) || rewrite) && !target_bank;
    bank_request[1] = ((due && !target_tag) || rewrite) && target_bank;
    bank_write = state == STATE_CHECK;
    // Rows that a bank request may name, without the ECC result, for the macros' clock gates
    bank_clock_enable[0] = ((due && !target_tag) || state == STATE_CHECK) && !target_bank;
    bank_clock_enable[1] = ((due && !target_tag) || state == STATE_CHECK) && target_bank;
    last_position = position == 10'd575;
  end

  always_ff @(posedge clk) begin
    // A fill that lands on the row between the scrub read and the rewrite wins
    fill_hit_row <= fill_write[target_bank] && fill_row == bank_row;

    // Idle cycles are counted one cycle late, off the issue path
    idle_seen <= target_free;

    // Idle cycles since the last read, counted from the state rather than the read itself to
    // keep the bank's free test off this path. The count starts four cycles after a read, so
    // the end counts are 1,019 and 2,043 for a forced read 1,024 or 2,048 cycles after the last
    // one. The overdue flag stays set until the walk steps, so a read or rewrite that a fill or
    // a tag write turned away is forced again at once.
    if (rst || !active) begin
      force_count <= '0;
      overdue <= 1'b0;
    end else if (state != STATE_IDLE) begin
      force_count <= '0;
    end else if (!overdue) begin
      if (period_end) begin
        overdue <= 1'b1;
      end else begin
        force_count <= force_count + 11'd1;
      end
    end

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
            if (!tag_dropped) begin
              position <= last_position ? '0 : position + 10'd1;
              overdue <= 1'b0;
            end
            state <= STATE_IDLE;
          end
        end
        STATE_READ: begin
          idle_count <= '0;
          state <= STATE_CHECK;
        end
        STATE_CHECK: begin
          // A row whose rewrite cycle found the bank taken is read again, whether or not it
          // needs the rewrite, so that both copies step together. The step is taken a cycle
          // later, off the issue path.
          advance <= bank_free[target_bank];
          state <= STATE_NEXT;
        end
        default: begin
          if (advance) begin
            position <= last_position ? '0 : position + 10'd1;
            overdue <= 1'b0;
          end
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule

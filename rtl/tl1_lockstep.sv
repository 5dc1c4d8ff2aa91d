// Delay stages and comparator between the main and checker copies.
// Every block input reaches the checker through two flop stages, and the main copy's
// compared outputs pass two stages of their own, so both arrive in step with the checker's
// outputs. Each compared group is XORed, reduced and registered, giving the fault reporter
// its mismatch vector one cycle after the checker's output. A comparator injection write
// inverts one chosen bit in the cycle the checker first presents that write's response.

module tl1_lockstep (
  input  logic         clk,
  input  logic         main_rst,
  input  logic         stage_rst,
  input  logic         checker_rst,

  input  logic         req_valid,
  input  logic [36:0]  req_addr,
  input  logic [5:0]   req_id,
  input  logic [1:0]   req_type,
  input  logic         resp_ready,
  input  logic         miss_ready,
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic [4:0]   fill_id,
  input  logic         fill_beat,

  output logic         checker_req_valid,
  output logic [36:0]  checker_req_addr,
  output logic [5:0]   checker_req_id,
  output logic [1:0]   checker_req_type,
  output logic         checker_resp_ready,
  output logic         checker_miss_ready,
  output logic         checker_fill_valid,
  output logic [255:0] checker_fill_data,
  output logic [4:0]   checker_fill_id,
  output logic         checker_fill_beat,

  input  logic         main_req_ready,
  input  logic         main_resp_valid,
  input  logic [255:0] main_resp_data,
  input  logic [5:0]   main_resp_id,
  input  logic         main_resp_status,
  input  logic         main_resp_cmp_inject,
  input  logic         main_miss_valid,
  input  logic [30:0]  main_miss_addr,
  input  logic [4:0]   main_miss_id,
  input  logic         main_fill_ready,

  input  logic         checker_req_ready,
  input  logic         checker_resp_valid,
  input  logic [255:0] checker_resp_data,
  input  logic [5:0]   checker_resp_id,
  input  logic         checker_resp_status,
  input  logic         checker_resp_cmp_inject,
  input  logic         checker_miss_valid,
  input  logic [30:0]  checker_miss_addr,
  input  logic [4:0]   checker_miss_id,
  input  logic         checker_fill_ready,

  output logic [6:0]   mismatch,
  output logic         rearm
);

  localparam logic [4:0] INJECT_REGISTER = 5'd4;

  localparam int GROUP_REQ_READY = 0;
  localparam int GROUP_RESP_VALID = 1;
  localparam int GROUP_RESP_TAG = 2;
  localparam int GROUP_RESP_DATA = 3;
  localparam int GROUP_MISS_VALID = 4;
  localparam int GROUP_MISS_REQUEST = 5;
  localparam int GROUP_FILL_READY = 6;

  // Input stages, handshake bits
  logic req_valid_d1;
  logic resp_ready_d1;
  logic miss_ready_d1;
  logic fill_valid_d1;
  logic req_valid_d2;
  logic resp_ready_d2;
  logic miss_ready_d2;
  logic fill_valid_d2;

  always_ff @(posedge clk) begin
    if (main_rst) begin
      req_valid_d1 <= 1'b0;
      resp_ready_d1 <= 1'b0;
      miss_ready_d1 <= 1'b0;
      fill_valid_d1 <= 1'b0;
    end
    else begin
      req_valid_d1 <= req_valid;
      resp_ready_d1 <= resp_ready;
      miss_ready_d1 <= miss_ready;
      fill_valid_d1 <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_rst) begin
      req_valid_d2 <= 1'b0;
      resp_ready_d2 <= 1'b0;
      miss_ready_d2 <= 1'b0;
      fill_valid_d2 <= 1'b0;
    end
    else begin
      req_valid_d2 <= req_valid_d1;
      resp_ready_d2 <= resp_ready_d1;
      miss_ready_d2 <= miss_ready_d1;
      fill_valid_d2 <= fill_valid_d1;
    end
  end

  // Input stages, payload
  logic [36:0]  req_addr_d1;
  logic [5:0]   req_id_d1;
  logic [1:0]   req_type_d1;
  logic [255:0] fill_data_d1;
  logic [4:0]   fill_id_d1;
  logic         fill_beat_d1;
  logic [36:0]  req_addr_d2;
  logic [5:0]   req_id_d2;
  logic [1:0]   req_type_d2;
  logic [255:0] fill_data_d2;
  logic [4:0]   fill_id_d2;
  logic         fill_beat_d2;

  always_ff @(posedge clk) begin
    req_addr_d1 <= req_addr;
    req_id_d1 <= req_id;
    req_type_d1 <= req_type;
    fill_data_d1 <= fill_data;
    fill_id_d1 <= fill_id;
    fill_beat_d1 <= fill_beat;
    req_addr_d2 <= req_addr_d1;
    req_id_d2 <= req_id_d1;
    req_type_d2 <= req_type_d1;
    fill_data_d2 <= fill_data_d1;
    fill_id_d2 <= fill_id_d1;
    fill_beat_d2 <= fill_beat_d1;
  end

  assign checker_req_valid = req_valid_d2;
  assign checker_req_addr = req_addr_d2;
  assign checker_req_id = req_id_d2;
  assign checker_req_type = req_type_d2;
  assign checker_resp_ready = resp_ready_d2;
  assign checker_miss_ready = miss_ready_d2;
  assign checker_fill_valid = fill_valid_d2;
  assign checker_fill_data = fill_data_d2;
  assign checker_fill_id = fill_id_d2;
  assign checker_fill_beat = fill_beat_d2;

  // Main output stages, handshake bits
  logic main_req_ready_d1;
  logic main_resp_valid_d1;
  logic main_miss_valid_d1;
  logic main_fill_ready_d1;
  logic main_req_ready_d2;
  logic main_resp_valid_d2;
  logic main_miss_valid_d2;
  logic main_fill_ready_d2;

  always_ff @(posedge clk) begin
    if (stage_rst) begin
      main_req_ready_d1 <= 1'b0;
      main_resp_valid_d1 <= 1'b0;
      main_miss_valid_d1 <= 1'b0;
      main_fill_ready_d1 <= 1'b0;
    end
    else begin
      main_req_ready_d1 <= main_req_ready;
      main_resp_valid_d1 <= main_resp_valid;
      main_miss_valid_d1 <= main_miss_valid;
      main_fill_ready_d1 <= main_fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (checker_rst) begin
      main_req_ready_d2 <= 1'b0;
      main_resp_valid_d2 <= 1'b0;
      main_miss_valid_d2 <= 1'b0;
      main_fill_ready_d2 <= 1'b0;
    end
    else begin
      main_req_ready_d2 <= main_req_ready_d1;
      main_resp_valid_d2 <= main_resp_valid_d1;
      main_miss_valid_d2 <= main_miss_valid_d1;
      main_fill_ready_d2 <= main_fill_ready_d1;
    end
  end

  // Main output stages, payload
  logic [255:0] main_resp_data_d1;
  logic [5:0]   main_resp_id_d1;
  logic         main_resp_status_d1;
  logic         main_resp_cmp_inject_d1;
  logic [30:0]  main_miss_addr_d1;
  logic [4:0]   main_miss_id_d1;
  logic [255:0] main_resp_data_d2;
  logic [5:0]   main_resp_id_d2;
  logic         main_resp_status_d2;
  logic         main_resp_cmp_inject_d2;
  logic [30:0]  main_miss_addr_d2;
  logic [4:0]   main_miss_id_d2;

  always_ff @(posedge clk) begin
    main_resp_data_d1 <= main_resp_data;
    main_resp_id_d1 <= main_resp_id;
    main_resp_status_d1 <= main_resp_status;
    main_resp_cmp_inject_d1 <= main_resp_cmp_inject;
    main_miss_addr_d1 <= main_miss_addr;
    main_miss_id_d1 <= main_miss_id;
    main_resp_data_d2 <= main_resp_data_d1;
    main_resp_id_d2 <= main_resp_id_d1;
    main_resp_status_d2 <= main_resp_status_d1;
    main_resp_cmp_inject_d2 <= main_resp_cmp_inject_d1;
    main_miss_addr_d2 <= main_miss_addr_d1;
    main_miss_id_d2 <= main_miss_id_d1;
  end

  // Injection write seen at the block's request port
  logic       injection_write;
  logic [2:0] requested_group;
  logic [7:0] requested_bit;
  logic [2:0] inject_group;
  logic [7:0] inject_bit;

  assign injection_write = req_valid_d1 & main_req_ready_d1 & (req_type_d1 == 2'd1) & (req_addr_d1[36:32] == INJECT_REGISTER);
  assign requested_group = req_addr_d1[10:8];

  always_comb begin
    case (requested_group)
      3'(GROUP_RESP_TAG): requested_bit = {5'd0, req_addr_d1[2:0]};
      3'(GROUP_RESP_DATA): requested_bit = req_addr_d1[7:0];
      3'(GROUP_MISS_REQUEST): requested_bit = req_addr_d1[7:0] % 8'd36;
      default: requested_bit = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (injection_write) begin
      inject_group <= requested_group;
      inject_bit <= requested_bit;
    end
  end

  // Injection timing from the checker's response
  logic         inject_response;
  logic         inject_response_held;
  logic         inject;
  logic [255:0] inject_onehot;
  logic [6:0]   inject_in_group;

  assign inject_response = checker_resp_valid & checker_resp_cmp_inject;

  always_ff @(posedge clk) begin
    if (checker_rst) begin
      inject_response_held <= 1'b0;
    end
    else begin
      inject_response_held <= inject_response & ~resp_ready_d2;
    end
  end

  assign inject = inject_response & ~inject_response_held;
  assign inject_onehot = 256'd1 << inject_bit;

  always_comb begin
    for (int g = 0; g < 7; g++) begin
      inject_in_group[g] = inject & (inject_group == 3'(g));
    end
  end

  // Compared groups
  logic [7:0]   main_resp_tag;
  logic [7:0]   checker_resp_tag;
  logic [35:0]  main_miss_request;
  logic [35:0]  checker_miss_request;
  logic [255:0] data_compared;
  logic [7:0]   resp_tag_diff;
  logic [255:0] resp_data_diff;
  logic [35:0]  miss_request_diff;
  logic [6:0]   group_diff;

  assign main_resp_tag = {main_resp_cmp_inject_d2, main_resp_status_d2, main_resp_id_d2};
  assign checker_resp_tag = {checker_resp_cmp_inject, checker_resp_status, checker_resp_id};
  assign main_miss_request = {main_miss_id_d2, main_miss_addr_d2};
  assign checker_miss_request = {checker_miss_id, checker_miss_addr};

  // The upper half of a status word holds each copy's own error counters, which may differ.
  assign data_compared = main_resp_status_d2 ? {128'd0, {128{1'b1}}} : {256{1'b1}};

  // Injected bit is inverted after the payload qualification, so it shows even when that
  // payload is not compared in the cycle.
  assign resp_tag_diff = ((main_resp_tag ^ checker_resp_tag) & {8{main_resp_valid_d2}}) ^ (inject_onehot[7:0] & {8{inject_in_group[GROUP_RESP_TAG]}});
  assign resp_data_diff = ((main_resp_data_d2 ^ checker_resp_data) & data_compared & {256{main_resp_valid_d2}}) ^ (inject_onehot & {256{inject_in_group[GROUP_RESP_DATA]}});
  assign miss_request_diff = ((main_miss_request ^ checker_miss_request) & {36{main_miss_valid_d2}}) ^ (inject_onehot[35:0] & {36{inject_in_group[GROUP_MISS_REQUEST]}});

  assign group_diff[GROUP_REQ_READY] = main_req_ready_d2 ^ checker_req_ready ^ inject_in_group[GROUP_REQ_READY];
  assign group_diff[GROUP_RESP_VALID] = main_resp_valid_d2 ^ checker_resp_valid ^ inject_in_group[GROUP_RESP_VALID];
  assign group_diff[GROUP_RESP_TAG] = |resp_tag_diff;
  assign group_diff[GROUP_RESP_DATA] = |resp_data_diff;
  assign group_diff[GROUP_MISS_VALID] = main_miss_valid_d2 ^ checker_miss_valid ^ inject_in_group[GROUP_MISS_VALID];
  assign group_diff[GROUP_MISS_REQUEST] = |miss_request_diff;
  assign group_diff[GROUP_FILL_READY] = main_fill_ready_d2 ^ checker_fill_ready ^ inject_in_group[GROUP_FILL_READY];

  // Comparator enable, two cycles after both copies leave reset
  logic both_running;
  logic compare_enable;

  always_ff @(posedge clk) begin
    if (main_rst | checker_rst) begin
      both_running <= 1'b0;
      compare_enable <= 1'b0;
    end
    else begin
      both_running <= 1'b1;
      compare_enable <= both_running;
    end
  end

  // Registered mismatch vector
  always_ff @(posedge clk) begin
    if (main_rst) begin
      mismatch <= 7'd0;
      rearm <= 1'b0;
    end
    else begin
      mismatch <= group_diff & {7{compare_enable}};
      rearm <= inject & compare_enable;
    end
  end

endmodule

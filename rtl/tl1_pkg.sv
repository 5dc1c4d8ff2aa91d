// Widths, encodings and the SEC-DED codes used throughout one cache copy

package tl1_pkg;

  // Request types
  localparam logic [1:0] TYPE_READ = 2'd0;
  localparam logic [1:0] TYPE_CONFIG = 2'd1;
  localparam logic [1:0] TYPE_STATUS = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // Operations in the tag pipeline
  localparam logic [1:0] OP_REQUEST = 2'd0;
  localparam logic [1:0] OP_COMPLETE = 2'd1;
  localparam logic [1:0] OP_INVALIDATE = 2'd2;
  localparam logic [1:0] OP_SCRUB = 2'd3;

  // Miss entry states
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_FILL = 2'd1;
  localparam logic [1:0] ENTRY_DONE = 2'd2;
  localparam logic [1:0] ENTRY_RETIRE = 2'd3;

  // Status snapshot: reserved count, fault mask, scrub interval
  localparam int SNAPSHOT_BITS = 34;

  // One operation in the tag pipeline. Internal operations carry their line in addr[36:6].
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] req_type;
    logic [36:0] addr;
    logic [5:0] id;
    logic [4:0] entry;
    logic [1:0] way;
    logic poison;
  } lookup_op_t;

  function automatic int ones(input logic [7:0] value);
    ones = 0;
    for (int i = 0; i < 8; i++) begin
      ones += int'(value[i]);
    end
  endfunction

  // Hsiao columns: every weight-3 value in increasing order, then weight-5 values
  function automatic logic [26*6-1:0] tag_columns();
    int count;
    tag_columns = '0;
    count = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int code = 0; code < 64; code++) begin
        if (ones(8'(code)) == weight && count < 26) begin
          tag_columns[6*count +: 6] = 6'(code);
          count++;
        end
      end
    end
  endfunction

  function automatic logic [64*8-1:0] data_columns();
    int count;
    data_columns = '0;
    count = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int code = 0; code < 256; code++) begin
        if (ones(8'(code)) == weight && count < 64) begin
          data_columns[8*count +: 8] = 8'(code);
          count++;
        end
      end
    end
  endfunction

  localparam logic [26*6-1:0] TAG_COLUMNS = tag_columns();
  localparam logic [64*8-1:0] DATA_COLUMNS = data_columns();

  // Tag way codeword: [24:0] tag, [25] valid, [31:26] check bits
  function automatic logic [5:0] tag_check(input logic [25:0] payload);
    tag_check = '0;
    for (int i = 0; i < 26; i++) begin
      if (payload[i]) begin
        tag_check ^= TAG_COLUMNS[6*i +: 6];
      end
    end
  endfunction

  function automatic logic [31:0] tag_encode(input logic [24:0] tag, input logic valid);
    tag_encode = {tag_check({valid, tag}), valid, tag};
  endfunction

  // Clearing the valid bit of a codeword also flips the check bits of its column.
  localparam logic [31:0] TAG_VALID_FLIP = {TAG_COLUMNS[6*25 +: 6], 1'b1, 25'd0};

  typedef struct packed {
    logic [31:0] codeword;
    logic corrected;
    logic uncorrectable;
  } tag_result_t;

  function automatic tag_result_t tag_correct(input logic [31:0] codeword);
    logic [5:0] syndrome;
    logic [31:0] flip;
    syndrome = tag_check(codeword[25:0]) ^ codeword[31:26];
    flip = '0;
    for (int i = 0; i < 26; i++) begin
      flip[i] = (syndrome == TAG_COLUMNS[6*i +: 6]);
    end
    for (int i = 0; i < 6; i++) begin
      flip[26+i] = (syndrome == 6'(1 << i));
    end
    tag_correct.codeword = codeword ^ flip;
    tag_correct.corrected = |flip;
    tag_correct.uncorrectable = (syndrome != '0) && !(|flip);
  endfunction

  // Data word codeword: [63:0] data, [71:64] check bits
  function automatic logic [7:0] data_check(input logic [63:0] data);
    data_check = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) begin
        data_check ^= DATA_COLUMNS[8*i +: 8];
      end
    end
  endfunction

  typedef struct packed {
    logic [71:0] codeword;
    logic detected;
    logic corrected;
    logic uncorrectable;
  } data_result_t;

  function automatic data_result_t data_correct(input logic [71:0] codeword);
    logic [7:0] syndrome;
    logic [71:0] flip;
    syndrome = data_check(codeword[63:0]) ^ codeword[71:64];
    flip = '0;
    for (int i = 0; i < 64; i++) begin
      flip[i] = (syndrome == DATA_COLUMNS[8*i +: 8]);
    end
    for (int i = 0; i < 8; i++) begin
      flip[64+i] = (syndrome == 8'(1 << i));
    end
    data_correct.codeword = codeword ^ flip;
    data_correct.detected = syndrome != '0;
    data_correct.corrected = |flip;
    data_correct.uncorrectable = (syndrome != '0) && !(|flip);
  endfunction

  // Lowest set bit of a four-bit vector
  function automatic logic [1:0] lowest_of_four(input logic [3:0] vector);
    if (vector[0]) begin
      lowest_of_four = 2'd0;
    end else if (vector[1]) begin
      lowest_of_four = 2'd1;
    end else if (vector[2]) begin
      lowest_of_four = 2'd2;
    end else begin
      lowest_of_four = 2'd3;
    end
  endfunction

endpackage

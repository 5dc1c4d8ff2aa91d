// Tegmine-TL1 texture L1 cache, two copies in delayed lockstep.
// The main copy serves the ports. The checker copy runs two cycles behind it on delayed
// inputs, and its outputs are compared with the main copy's delayed outputs. Mismatches and
// both copies' error events go to the fault reporter on the east edge.

module tegmine_tl1 #(
  parameter int MISS_ENTRIES = 22
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [36:0]  req_addr,
  input  logic [5:0]   req_id,
  input  logic [1:0]   req_type,

  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [255:0] resp_data,
  output logic [5:0]   resp_id,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [30:0]  miss_addr,
  output logic [4:0]   miss_id,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [4:0]   fill_id,
  input  logic         fill_beat,

  output logic         fault_valid,
  input  logic         fault_ready,
  output logic [1:0]   fault_level,
  output logic [7:0]   fault_syndrome,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic main_rst;
  logic stage_rst;
  logic checker_rst;

  tl1_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .main_rst    (main_rst),
    .stage_rst   (stage_rst),
    .checker_rst (checker_rst)
  );

  // Main copy
  logic       main_resp_status;
  logic       main_resp_cmp_inject;
  logic       main_event_valid;
  logic       main_event_ready;
  logic [1:0] main_event_level;
  logic [7:0] main_event_syndrome;

  tl1_copy #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_main (
    .clk             (clk),
    .rst             (main_rst),
    .is_checker       (1'b0),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_addr        (req_addr),
    .req_id          (req_id),
    .req_type        (req_type),
    .resp_valid      (resp_valid),
    .resp_ready      (resp_ready),
    .resp_data       (resp_data),
    .resp_id         (resp_id),
    .resp_status     (main_resp_status),
    .resp_cmp_inject (main_resp_cmp_inject),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_addr       (miss_addr),
    .miss_id         (miss_id),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_id         (fill_id),
    .fill_beat       (fill_beat),
    .event_valid     (main_event_valid),
    .event_ready     (main_event_ready),
    .event_level     (main_event_level),
    .event_syndrome  (main_event_syndrome)
  );

  // Checker copy
  logic         checker_req_valid;
  logic         checker_req_ready;
  logic [36:0]  checker_req_addr;
  logic [5:0]   checker_req_id;
  logic [1:0]   checker_req_type;
  logic         checker_resp_valid;
  logic         checker_resp_ready;
  logic [255:0] checker_resp_data;
  logic [5:0]   checker_resp_id;
  logic         checker_resp_status;
  logic         checker_resp_cmp_inject;
  logic         checker_miss_valid;
  logic         checker_miss_ready;
  logic [30:0]  checker_miss_addr;
  logic [4:0]   checker_miss_id;
  logic         checker_fill_valid;
  logic         checker_fill_ready;
  logic [255:0] checker_fill_data;
  logic [4:0]   checker_fill_id;
  logic         checker_fill_beat;
  logic         checker_event_valid;
  logic         checker_event_ready;
  logic [1:0]   checker_event_level;
  logic [7:0]   checker_event_syndrome;

  tl1_copy #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_checker (
    .clk             (clk),
    .rst             (checker_rst),
    .is_checker       (1'b1),
    .scan_en         (scan_en),
    .req_valid       (checker_req_valid),
    .req_ready       (checker_req_ready),
    .req_addr        (checker_req_addr),
    .req_id          (checker_req_id),
    .req_type        (checker_req_type),
    .resp_valid      (checker_resp_valid),
    .resp_ready      (checker_resp_ready),
    .resp_data       (checker_resp_data),
    .resp_id         (checker_resp_id),
    .resp_status     (checker_resp_status),
    .resp_cmp_inject (checker_resp_cmp_inject),
    .miss_valid      (checker_miss_valid),
    .miss_ready      (checker_miss_ready),
    .miss_addr       (checker_miss_addr),
    .miss_id         (checker_miss_id),
    .fill_valid      (checker_fill_valid),
    .fill_ready      (checker_fill_ready),
    .fill_data       (checker_fill_data),
    .fill_id         (checker_fill_id),
    .fill_beat       (checker_fill_beat),
    .event_valid     (checker_event_valid),
    .event_ready     (checker_event_ready),
    .event_level     (checker_event_level),
    .event_syndrome  (checker_event_syndrome)
  );

  // Delay stages and comparator
  logic [6:0] mismatch;
  logic       rearm;

  tl1_lockstep u_lockstep (
    .clk                     (clk),
    .main_rst                (main_rst),
    .stage_rst               (stage_rst),
    .checker_rst             (checker_rst),
    .req_valid               (req_valid),
    .req_addr                (req_addr),
    .req_id                  (req_id),
    .req_type                (req_type),
    .resp_ready              (resp_ready),
    .miss_ready              (miss_ready),
    .fill_valid              (fill_valid),
    .fill_data               (fill_data),
    .fill_id                 (fill_id),
    .fill_beat               (fill_beat),
    .checker_req_valid       (checker_req_valid),
    .checker_req_addr        (checker_req_addr),
    .checker_req_id          (checker_req_id),
    .checker_req_type        (checker_req_type),
    .checker_resp_ready      (checker_resp_ready),
    .checker_miss_ready      (checker_miss_ready),
    .checker_fill_valid      (checker_fill_valid),
    .checker_fill_data       (checker_fill_data),
    .checker_fill_id         (checker_fill_id),
    .checker_fill_beat       (checker_fill_beat),
    .main_req_ready          (req_ready),
    .main_resp_valid         (resp_valid),
    .main_resp_data          (resp_data),
    .main_resp_id            (resp_id),
    .main_resp_status        (main_resp_status),
    .main_resp_cmp_inject    (main_resp_cmp_inject),
    .main_miss_valid         (miss_valid),
    .main_miss_addr          (miss_addr),
    .main_miss_id            (miss_id),
    .main_fill_ready         (fill_ready),
    .checker_req_ready       (checker_req_ready),
    .checker_resp_valid      (checker_resp_valid),
    .checker_resp_data       (checker_resp_data),
    .checker_resp_id         (checker_resp_id),
    .checker_resp_status     (checker_resp_status),
    .checker_resp_cmp_inject (checker_resp_cmp_inject),
    .checker_miss_valid      (checker_miss_valid),
    .checker_miss_addr       (checker_miss_addr),
    .checker_miss_id         (checker_miss_id),
    .checker_fill_ready      (checker_fill_ready),
    .mismatch                (mismatch),
    .rearm                   (rearm)
  );

  // Fault reporter
  tl1_safety u_safety (
    .clk                    (clk),
    .rst                    (main_rst),
    .main_event_valid       (main_event_valid),
    .main_event_ready       (main_event_ready),
    .main_event_level       (main_event_level),
    .main_event_syndrome    (main_event_syndrome),
    .checker_event_valid    (checker_event_valid),
    .checker_event_ready    (checker_event_ready),
    .checker_event_level    (checker_event_level),
    .checker_event_syndrome (checker_event_syndrome),
    .mismatch               (mismatch),
    .rearm                  (rearm),
    .fault_valid            (fault_valid),
    .fault_ready            (fault_ready),
    .fault_level            (fault_level),
    .fault_syndrome         (fault_syndrome)
  );

  // Scan chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = 16'd0;

endmodule

// Port partition of the Coho-SCH scheduler

module coho_port
  import coho_port_pkg::*;
#(
  parameter int CACHE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enq_valid,
  input  logic [63:0] enq_data,
  output logic        enq_ready,
  output logic        gnt_valid,
  output logic [31:0] gnt_data,
  input  logic        gnt_ready,
  input  logic        crd_valid,
  input  logic [15:0] crd_bytes,
  input  logic [19:0] vtime,
  input  logic        reg_req_valid,
  input  logic [15:0] reg_req_data,
  output logic        reg_rsp_valid,
  output logic [15:0] reg_rsp_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Pin registers
  logic        reset_n_pin;
  logic        reset;
  logic        enq_valid_pin;
  logic [63:0] enq_data_pin;
  logic        gnt_ready_pin;
  logic        crd_valid_pin;
  logic [15:0] crd_bytes_pin;
  logic [19:0] vtime_pin;
  logic        reg_req_valid_pin;
  logic [15:0] reg_req_data_pin;
  logic        enq_ready_next;

  always_ff @(posedge clk) begin
    reset_n_pin <= rst_n;
  end

  assign reset = !reset_n_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      enq_valid_pin <= 1'b0;
      gnt_ready_pin <= 1'b0;
      crd_valid_pin <= 1'b0;
      reg_req_valid_pin <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      enq_valid_pin <= enq_valid;
      gnt_ready_pin <= gnt_ready;
      crd_valid_pin <= crd_valid;
      reg_req_valid_pin <= reg_req_valid;
      enq_ready <= enq_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    enq_data_pin <= enq_data;
    crd_bytes_pin <= crd_bytes;
    vtime_pin <= vtime;
    reg_req_data_pin <= reg_req_data;
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Unit connections
  logic             clear_busy;
  logic [6:0]       clear_row;
  logic [19:0]      base;
  logic [19:0]      local_tag;
  logic             crossing;
  logic [7:0][13:0] quantum;
  logic             quantum_write;
  logic [31:0]      seed0;
  logic [31:0]      seed1;

  logic        access_valid;
  logic [1:0]  access_kind;
  logic [8:0]  access_bucket;
  logic [7:0]  access_weight;
  logic [17:0] access_quantum_weight;
  logic        access_taken;
  logic        access_done;
  logic [31:0] access_data;

  logic        e1_read_valid;
  logic        e1_candidate;
  logic [8:0]  e1_bucket;
  logic        e2_valid;
  logic [8:0]  e2_bucket;
  logic        e2_active;
  logic        e2_owned;
  logic [1:0]  e2_age;
  logic [41:0] e2_word;
  logic [31:0] e2_backlog;
  logic        p0_read_valid;
  logic [8:0]  p0_bucket;
  logic [41:0] p1_word;
  logic [31:0] p1_backlog;
  logic [4:0]  flow_free;
  logic [4:0]  backlog_free;

  logic        activate_valid;
  lane_input_t activate_record;
  owner_op_t   owner_op;
  owner_view_t cache_view;
  owner_view_t lane_view;
  owner_view_t prefetch_view;
  logic        update_valid;
  deferred_backlog_t update_backlog;
  logic        flow_update_valid;
  logic [41:0] flow_update_word;
  logic        return_valid;
  logic [13:0] return_length;

  logic        fetched_valid;
  lane_input_t fetched_record;
  logic        fetched_taken;
  logic        restart_valid;
  lane_input_t restart_record;
  entry_t      insert;
  logic        insert_match;
  logic [2:0]  lane_count;
  next_request_t next_request;
  next_result_t  next_result;

  logic        head_valid;
  logic        head_settled;
  logic [8:0]  head_bucket;
  logic [13:0] head_size;
  logic [19:0] head_tag;
  logic        head_empty;
  logic        head_held;
  logic        pop;
  logic [5:0]  cache_count;
  logic        flow_writeback_valid;
  logic        backlog_writeback_valid;
  logic        writeback_emptied;
  logic [8:0]  writeback_bucket;
  logic [19:0] writeback_tag;
  logic [41:0] writeback_word;
  logic [31:0] writeback_backlog;
  logic [23:0] allowance;

  port_regs u_regs (
    .clk                  (clk),
    .reset                (reset),
    .clear_busy           (clear_busy),
    .req_valid            (reg_req_valid_pin),
    .req_data             (reg_req_data_pin),
    .rsp_valid            (reg_rsp_valid),
    .rsp_data             (reg_rsp_data),
    .vtime                (vtime_pin),
    .pop                  (pop),
    .popped_tag           (head_tag),
    .allowance            (allowance),
    .quantum              (quantum),
    .quantum_write        (quantum_write),
    .seed0                (seed0),
    .seed1                (seed1),
    .base                 (base),
    .local_tag            (local_tag),
    .crossing             (crossing),
    .access_valid         (access_valid),
    .access_kind          (access_kind),
    .access_bucket        (access_bucket),
    .access_weight        (access_weight),
    .access_quantum_weight(access_quantum_weight),
    .access_taken         (access_taken),
    .access_done          (access_done),
    .access_data          (access_data)
  );

  enq_path u_enq (
    .clk                  (clk),
    .reset                (reset),
    .clear_busy           (clear_busy),
    .base                 (base),
    .event_valid          (enq_valid_pin),
    .event_data           (enq_data_pin),
    .port_data            (enq_data),
    .ready_next           (enq_ready_next),
    .seed0                (seed0),
    .seed1                (seed1),
    .quantum              (quantum),
    .flow_free            (flow_free),
    .backlog_free         (backlog_free),
    .access_valid         (access_valid),
    .access_kind          (access_kind),
    .access_bucket        (access_bucket),
    .access_weight        (access_weight),
    .access_quantum_weight(access_quantum_weight),
    .access_taken         (access_taken),
    .access_done          (access_done),
    .access_data          (access_data),
    .e1_read_valid        (e1_read_valid),
    .e1_candidate         (e1_candidate),
    .e1_bucket            (e1_bucket),
    .e2_valid             (e2_valid),
    .e2_bucket            (e2_bucket),
    .e2_active            (e2_active),
    .e2_owned             (e2_owned),
    .e2_age               (e2_age),
    .e2_word              (e2_word),
    .e2_backlog           (e2_backlog),
    .activate_valid       (activate_valid),
    .activate_record      (activate_record),
    .owner_op             (owner_op),
    .cache_view           (cache_view),
    .lane_view            (lane_view),
    .prefetch_view        (prefetch_view),
    .update_valid         (update_valid),
    .update_backlog       (update_backlog),
    .flow_update_valid    (flow_update_valid),
    .flow_update_word     (flow_update_word),
    .return_valid         (return_valid),
    .return_length        (return_length),
    .writeback_valid      (flow_writeback_valid),
    .writeback_emptied    (writeback_emptied),
    .writeback_bucket     (writeback_bucket),
    .writeback_tag        (writeback_tag),
    .writeback_word       (writeback_word),
    .writeback_backlog    (writeback_backlog)
  );

  flow_table u_flow (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clear_busy      (clear_busy),
    .clear_row       (clear_row),
    .e1_read_valid   (e1_read_valid),
    .e1_candidate    (e1_candidate),
    .e1_bucket       (e1_bucket),
    .p0_read_valid   (p0_read_valid),
    .p0_bucket       (p0_bucket),
    .e2_word         (e2_word),
    .p1_word         (p1_word),
    .writeback_valid (flow_writeback_valid),
    .writeback_bucket(writeback_bucket),
    .writeback_word  (writeback_word),
    .update_valid    (flow_update_valid),
    .update_bucket   (e2_bucket),
    .update_word     (flow_update_word),
    .free_count      (flow_free)
  );

  backlog_table u_backlog (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .clear_busy       (clear_busy),
    .clear_row        (clear_row),
    .e1_read_valid    (e1_read_valid),
    .e1_candidate     (e1_candidate),
    .e1_bucket        (e1_bucket),
    .p0_read_valid    (p0_read_valid),
    .p0_bucket        (p0_bucket),
    .e2_backlog       (e2_backlog),
    .p1_backlog       (p1_backlog),
    .writeback_valid  (backlog_writeback_valid),
    .writeback_bucket (writeback_bucket),
    .writeback_backlog(writeback_backlog),
    .update_valid     (update_valid),
    .update_bucket    (e2_bucket),
    .update_backlog   (update_backlog),
    .free_count       (backlog_free)
  );

  prefetch #(
    .CACHE_DEPTH(CACHE_DEPTH)
  ) u_prefetch (
    .clk              (clk),
    .reset            (reset),
    .clear_busy       (clear_busy),
    .crossing         (crossing),
    .base             (base),
    .e1_read_valid    (e1_read_valid),
    .e1_candidate     (e1_candidate),
    .e1_bucket        (e1_bucket),
    .e2_valid         (e2_valid),
    .e2_bucket        (e2_bucket),
    .e2_active        (e2_active),
    .e2_owned         (e2_owned),
    .e2_age           (e2_age),
    .activate_valid   (activate_valid),
    .activate_bucket  (e2_bucket),
    .writeback_valid  (flow_writeback_valid),
    .writeback_emptied(writeback_emptied),
    .writeback_bucket (writeback_bucket),
    .pause            (flow_free < 5'd8 || backlog_free < 5'd8),
    .cache_count      (cache_count),
    .lane_count       (lane_count),
    .p0_read_valid    (p0_read_valid),
    .p0_bucket        (p0_bucket),
    .p1_word          (p1_word),
    .p1_backlog       (p1_backlog),
    .record_valid     (fetched_valid),
    .record           (fetched_record),
    .record_taken     (fetched_taken),
    .owner_op         (owner_op),
    .owner_view       (prefetch_view)
  );

  tag_update u_tag (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .crossing       (crossing),
    .local_tag      (local_tag),
    .quantum        (quantum),
    .quantum_write  (quantum_write),
    .activate_valid (activate_valid),
    .activate_record(activate_record),
    .restart_valid  (restart_valid),
    .restart_record (restart_record),
    .fetched_valid  (fetched_valid),
    .fetched_record (fetched_record),
    .fetched_taken  (fetched_taken),
    .owner_op       (owner_op),
    .owner_view     (lane_view),
    .lookup_valid   (e1_read_valid),
    .lookup_bucket  (e1_bucket),
    .insert         (insert),
    .insert_match   (insert_match),
    .lane_count     (lane_count),
    .next_request   (next_request),
    .next_result    (next_result)
  );

  cand_cache #(
    .DEPTH(CACHE_DEPTH)
  ) u_cache (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .crossing               (crossing),
    .base                   (base),
    .quantum                (quantum),
    .quantum_write          (quantum_write),
    .insert                 (insert),
    .insert_match           (insert_match),
    .next_result            (next_result),
    .lookup_valid           (e1_read_valid),
    .lookup_bucket          (e1_bucket),
    .next_request           (next_request),
    .owner_op               (owner_op),
    .owner_view             (cache_view),
    .head_valid             (head_valid),
    .head_settled           (head_settled),
    .head_bucket            (head_bucket),
    .head_size              (head_size),
    .head_tag               (head_tag),
    .head_empty             (head_empty),
    .head_held              (head_held),
    .pop                    (pop),
    .count                  (cache_count),
    .flow_writeback_valid   (flow_writeback_valid),
    .backlog_writeback_valid(backlog_writeback_valid),
    .writeback_emptied      (writeback_emptied),
    .writeback_bucket       (writeback_bucket),
    .writeback_tag          (writeback_tag),
    .writeback_word         (writeback_word),
    .writeback_backlog      (writeback_backlog),
    .restart_valid          (restart_valid),
    .restart_record         (restart_record)
  );

  grant_stage u_grant (
    .clk          (clk),
    .reset        (reset),
    .clear_busy   (clear_busy),
    .credit_valid (crd_valid_pin),
    .credit_bytes (crd_bytes_pin),
    .return_valid (return_valid),
    .return_length(return_length),
    .grant_open   (gnt_ready_pin),
    .head_valid   (head_valid),
    .head_settled (head_settled),
    .head_bucket  (head_bucket),
    .head_size    (head_size),
    .head_empty   (head_empty),
    .head_held    (head_held),
    .pop          (pop),
    .allowance    (allowance),
    .gnt_valid    (gnt_valid),
    .gnt_data     (gnt_data)
  );

endmodule

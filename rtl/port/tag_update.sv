// Tag computation in two three-stage lanes.
// Lane A takes activations, restarts and fetched records and hands each
// to the cache with its current grant and the next one settled. Lane B
// computes the next grant of a cached bucket and returns it by bucket
// number straight from its last stage. Stage one sizes the grants, stage
// two multiplies by the weight and stage three saturates the products and
// adds them to the tag with the clamp.

module tag_update
  import coho_port_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             crossing,
  input  logic [19:0]      local_tag,
  input  logic [7:0][13:0] quantum,
  input  logic             quantum_write,

  input  logic             activate_valid,
  input  lane_input_t      activate_record,
  input  logic             restart_valid,
  input  lane_input_t      restart_record,
  input  logic             fetched_valid,
  input  lane_input_t      fetched_record,
  output logic             fetched_taken,

  input  owner_op_t        owner_op,
  output owner_view_t      owner_view,
  input  logic             lookup_valid,
  input  logic [8:0]       lookup_bucket,

  output entry_t           insert,
  output logic             insert_match,
  output logic [2:0]       lane_count,

  input  next_request_t    next_request,
  output next_result_t     next_result
);

  // Lane A, stage one
  logic        a1_valid;
  logic        a1_stale;
  lane_input_t a1;
  lane_input_t a1_source;
  logic        a1_load;
  logic        a1_clk;

  assign fetched_taken = fetched_valid && !activate_valid && !restart_valid;
  assign a1_load = activate_valid || restart_valid || fetched_valid;

  always_comb begin
    if (activate_valid)
      a1_source = activate_record;
    else if (restart_valid)
      a1_source = restart_record;
    else
      a1_source = fetched_record;
    if (crossing)
      a1_source.rec.tag = floor_tag(a1_source.rec.tag);
  end

  clk_gate u_gate_a1 (
    .clk        (clk),
    .enable     (a1_load || reset),
    .test_enable(scan_en),
    .gated_clk  (a1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      a1_valid <= 1'b0;
    else
      a1_valid <= a1_load;
  end

  always_ff @(posedge a1_clk) begin
    a1 <= a1_source;
    a1_stale <= quantum_write;
  end

  logic        a1_hit;
  logic [13:0] a1_quantum;
  logic [13:0] a1_size;
  logic [13:0] a1_next_size;
  logic [19:0] a1_base_tag;

  assign a1_hit = owner_op.valid && a1_valid && a1.rec.bucket == owner_op.bucket;
  assign a1_quantum = quantum[a1.rec.bucket[8:6]];

  // Grant sizes. A fresh record takes min(B, Q) and then min(B - Q, Q),
  // both found from compares of B with Q and 2Q side by side.
  logic        over_quantum;
  logic        over_two_quanta;
  logic [31:0] beyond_quantum;
  logic [31:0] beyond_size;

  assign over_quantum = !wide_at_least(32'(a1_quantum), a1.rec.backlog);
  assign over_two_quanta = !wide_at_least(32'({a1_quantum, 1'b0}), a1.rec.backlog);
  assign beyond_quantum = wide_subtract(a1.rec.backlog, 32'(a1_quantum));
  assign beyond_size = wide_subtract(a1.rec.backlog, 32'(a1.rec.size));

  always_comb begin
    if (!a1.fresh) begin
      a1_size = a1.rec.size;
      a1_next_size = min_size(beyond_size, a1_quantum);
    end else if (over_two_quanta) begin
      a1_size = a1_quantum;
      a1_next_size = a1_quantum;
    end else if (over_quantum) begin
      a1_size = a1_quantum;
      a1_next_size = beyond_quantum[13:0];
    end else begin
      a1_size = a1.rec.backlog[13:0];
      a1_next_size = 14'd0;
    end
  end
  assign a1_base_tag = (a1.fresh && a1.use_local && local_tag > a1.rec.tag) ? local_tag : a1.rec.tag;

  // Lane A, stage two
  logic        a2_valid;
  logic        a2_clk;
  logic [8:0]  a2_bucket;
  logic [19:0] a2_base_tag;
  logic [13:0] a2_size;
  logic [13:0] a2_next_size;
  logic [7:0]  a2_weight;
  logic [31:0] a2_backlog;
  logic [13:0] a2_quantum;
  logic [13:0] a2_extra;
  logic        a2_fresh;
  logic        a2_stale;
  logic        a2_held;

  clk_gate u_gate_a2 (
    .clk        (clk),
    .enable     (a1_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (a2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      a2_valid <= 1'b0;
    else
      a2_valid <= a1_valid;
  end

  always_ff @(posedge a2_clk) begin
    a2_bucket <= a1.rec.bucket;
    a2_base_tag <= crossing ? floor_tag(a1_base_tag) : a1_base_tag;
    a2_size <= a1_size;
    a2_next_size <= a1_next_size;
    a2_weight <= (a1_hit && owner_op.set_weight) ? owner_op.weight : a1.rec.weight;
    a2_backlog <= (a1_hit && owner_op.add) ? wide_add(a1.rec.backlog, 32'(owner_op.length)) : a1.rec.backlog;
    a2_quantum <= a1_quantum;
    a2_extra <= (a1_hit && owner_op.grow) ? owner_op.length : 14'd0;
    a2_fresh <= a1.fresh;
    a2_held <= a1.rec.held && !(a1_hit && owner_op.grow);
    a2_stale <= a1_stale || quantum_write;
  end

  // Grant products here, their saturation in the next stage
  logic        a2_hit;
  logic [13:0] a2_grow;
  logic [21:0] a2_size_product;
  logic [21:0] a2_next_product;

  assign a2_hit = owner_op.valid && a2_valid && a2_bucket == owner_op.bucket;
  assign a2_grow = (a2_hit && owner_op.grow) ? saturated_sum(a2_extra, owner_op.length) : a2_extra;
  assign a2_size_product = fast_product(a2_size, a2_weight);
  assign a2_next_product = fast_product(a2_next_size, a2_weight);

  // Lane A, stage three
  logic        a3_valid;
  logic        a3_clk;
  logic [8:0]  a3_bucket;
  logic [19:0] a3_base_tag;
  logic [13:0] a3_size;
  logic [13:0] a3_next_size;
  logic [7:0]  a3_weight;
  logic [31:0] a3_backlog;
  logic [21:0] a3_size_product;
  logic [21:0] a3_next_product;
  logic        a3_fresh;
  logic [13:0] a3_quantum;
  logic [13:0] a3_extra;
  logic [23:0] a3_size_extra;
  logic        a3_stale;
  logic        a3_held;

  clk_gate u_gate_a3 (
    .clk        (clk),
    .enable     (a2_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (a3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      a3_valid <= 1'b0;
    else
      a3_valid <= a2_valid;
  end

  // A weight written during the multiply keeps the products of the old
  // weight, but the quantum product for later grants takes the new one.
  // That product is formed in stage three, beside the tag sums.
  always_ff @(posedge a3_clk) begin
    a3_bucket <= a2_bucket;
    a3_base_tag <= crossing ? floor_tag(a2_base_tag) : a2_base_tag;
    a3_size <= a2_size;
    a3_extra <= a2_grow;
    a3_size_extra <= fast_add(24'(a2_size), 24'(a2_grow));
    a3_next_size <= a2_next_size;
    a3_weight <= (a2_hit && owner_op.set_weight) ? owner_op.weight : a2_weight;
    a3_backlog <= (a2_hit && owner_op.add) ? wide_add(a2_backlog, 32'(owner_op.length)) : a2_backlog;
    a3_size_product <= a2_size_product;
    a3_next_product <= a2_next_product;
    a3_fresh <= a2_fresh;
    a3_held <= a2_held && !(a2_hit && owner_op.grow);
    a3_quantum <= a2_quantum;
    a3_stale <= a2_stale || quantum_write;
  end

  logic        a3_hit;
  logic [17:0] a3_size_weight;
  logic [17:0] a3_next_weight;
  logic [17:0] a3_quantum_weight;
  logic [19:0] a3_tag;
  logic [19:0] a3_next_tag;

  assign a3_hit = owner_op.valid && a3_valid && a3_bucket == owner_op.bucket;
  assign a3_size_weight = a3_fresh ? saturate_product(a3_size_product) : 18'd0;
  assign a3_next_weight = saturate_product(a3_next_product);
  assign a3_quantum_weight = saturate_product(fast_product(a3_quantum, a3_weight));

  // Returned bytes join the grant after its product, because they were
  // charged to the tag when they were first granted. The size and the
  // bytes returned earlier are summed a stage ahead, so a return in this
  // stage adds one term.
  logic [23:0] a3_hit_total;
  logic        a3_hit_capped;
  logic        a3_capped;
  logic [13:0] a3_grown;

  assign a3_hit_total = fast_add(a3_size_extra, 24'(owner_op.length));
  assign a3_hit_capped = owner_op.room[14] || !fast_at_least(24'(owner_op.room[13:0]), a3_size_extra);
  assign a3_capped = fast_at_least(a3_size_extra, 24'(a3_quantum));

  always_comb begin
    if (a3_hit && owner_op.grow)
      a3_grown = a3_hit_capped ? owner_op.quantum : a3_hit_total[13:0];
    else if (a3_extra != 14'd0)
      a3_grown = a3_capped ? a3_quantum : a3_size_extra[13:0];
    else
      a3_grown = a3_size;
  end
  assign a3_tag = clamp_sum2(a3_base_tag, a3_size_weight);
  assign a3_next_tag = clamp_sum3(a3_base_tag, a3_size_weight, a3_next_weight);

  // Output register to the cache
  logic   insert_clk;

  clk_gate u_gate_insert (
    .clk        (clk),
    .enable     (a3_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (insert_clk)
  );

  logic   insert_valid;
  entry_t insert_body;

  always_ff @(posedge clk) begin
    if (reset)
      insert_valid <= 1'b0;
    else
      insert_valid <= a3_valid;
  end

  // The record going to the cache is compared with the enqueue's bucket a
  // cycle ahead, for the cache's owner lookup
  always_ff @(posedge clk) begin
    if (lookup_valid)
      insert_match <= a3_valid && a3_bucket == lookup_bucket;
  end

  always_ff @(posedge insert_clk) begin
    insert_body.settled <= 1'b1;
    insert_body.busy <= 1'b0;
    insert_body.stale <= a3_stale || quantum_write;
    insert_body.rec.bucket <= a3_bucket;
    insert_body.rec.tag <= crossing ? floor_tag(a3_tag) : a3_tag;
    insert_body.rec.size <= a3_grown;
    insert_body.rec.weight <= (a3_hit && owner_op.set_weight) ? owner_op.weight : a3_weight;
    insert_body.rec.backlog <= (a3_hit && owner_op.add) ? wide_add(a3_backlog, 32'(owner_op.length)) : a3_backlog;
    insert_body.rec.held <= a3_held && !(a3_hit && owner_op.grow);
    insert_body.next_size <= a3_next_size;
    insert_body.next_tag <= crossing ? floor_tag(a3_next_tag) : a3_next_tag;
    insert_body.quantum_weight <= (a3_hit && owner_op.set_weight) ? owner_op.quantum_weight : a3_quantum_weight;
  end

  always_comb begin
    insert = insert_body;
    insert.valid = insert_valid;
  end

  assign lane_count = 3'(a1_valid) + 3'(a2_valid) + 3'(a3_valid) + 3'(insert_valid);

  always_comb begin
    owner_view = '0;
    if (a1_hit) begin
      owner_view.hit = 1'b1;
      owner_view.tag = a1.rec.tag;
      owner_view.weight = a1.rec.weight;
      owner_view.backlog = a1.rec.backlog;
    end
    if (a2_hit) begin
      owner_view.hit = 1'b1;
      owner_view.tag = a2_base_tag;
      owner_view.weight = a2_weight;
      owner_view.backlog = a2_backlog;
    end
    if (a3_hit) begin
      owner_view.hit = 1'b1;
      owner_view.tag = a3_tag;
      owner_view.weight = a3_weight;
      owner_view.backlog = a3_backlog;
    end
  end

  // Lane B, stage one
  logic          b1_valid;
  next_request_t b1;
  logic          b1_stale;
  logic          b1_clk;

  clk_gate u_gate_b1 (
    .clk        (clk),
    .enable     (next_request.valid || reset),
    .test_enable(scan_en),
    .gated_clk  (b1_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      b1_valid <= 1'b0;
    else
      b1_valid <= next_request.valid;
  end

  always_ff @(posedge b1_clk) begin
    b1.bucket <= next_request.bucket;
    b1.tag <= crossing ? floor_tag(next_request.tag) : next_request.tag;
    b1.size <= next_request.size;
    b1.weight <= next_request.weight;
    b1.backlog <= next_request.backlog;
    b1_stale <= quantum_write;
  end

  logic [13:0] b1_quantum;
  logic [13:0] b1_next_size;

  assign b1_quantum = quantum[b1.bucket[8:6]];
  assign b1_next_size = min_size(wide_subtract(b1.backlog, 32'(b1.size)), b1_quantum);

  // Lane B, stage two
  logic        b2_valid;
  logic        b2_clk;
  logic [8:0]  b2_bucket;
  logic [19:0] b2_tag;
  logic [13:0] b2_next_size;
  logic [7:0]  b2_weight;
  logic [13:0] b2_quantum;
  logic        b2_stale;

  clk_gate u_gate_b2 (
    .clk        (clk),
    .enable     (b1_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (b2_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      b2_valid <= 1'b0;
    else
      b2_valid <= b1_valid;
  end

  always_ff @(posedge b2_clk) begin
    b2_bucket <= b1.bucket;
    b2_tag <= crossing ? floor_tag(b1.tag) : b1.tag;
    b2_next_size <= b1_next_size;
    b2_weight <= b1.weight;
    b2_quantum <= b1_quantum;
    b2_stale <= b1_stale || quantum_write;
  end

  // Lane B, stage three. The tag sum goes straight to the cache, which
  // takes the floor of a crossing on its entries, so the result arrives a
  // cycle earlier than through a register. The quantum product is formed
  // a stage ahead to keep it off that path.
  logic        b3_valid;
  logic        b3_clk;
  logic [8:0]  b3_bucket;
  logic [19:0] b3_tag;
  logic [13:0] b3_next_size;
  logic [21:0] b3_next_product;
  logic [17:0] b3_quantum_weight;
  logic        b3_stale;

  clk_gate u_gate_b3 (
    .clk        (clk),
    .enable     (b2_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (b3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      b3_valid <= 1'b0;
    else
      b3_valid <= b2_valid;
  end

  always_ff @(posedge b3_clk) begin
    b3_bucket <= b2_bucket;
    b3_tag <= crossing ? floor_tag(b2_tag) : b2_tag;
    b3_next_size <= b2_next_size;
    b3_next_product <= fast_product(b2_next_size, b2_weight);
    b3_quantum_weight <= saturate_product(fast_product(b2_quantum, b2_weight));
    b3_stale <= b2_stale || quantum_write;
  end

  always_comb begin
    next_result.valid = b3_valid;
    next_result.bucket = b3_bucket;
    next_result.next_size = b3_next_size;
    next_result.next_tag = clamp_sum2(b3_tag, saturate_product(b3_next_product));
    next_result.quantum_weight = b3_quantum_weight;
    next_result.stale = b3_stale || quantum_write;
  end

  // The checks start at the first reset, because every flop is random
  // before it. Simulation only: nothing else reads this flag.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && !reset)
      assert (!(activate_valid && restart_valid)) else $error("tag_update: activation and restart in one cycle");
  end

endmodule

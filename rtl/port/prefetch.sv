// Bucket state bitmaps and the prefetch of table-resident buckets.
// The active, owned and age bits of all 512 buckets live here. Each cycle
// the picker offers one unowned active bucket of each parity, found
// round-robin, and the read goes out on the parity that the enqueue in
// the same cycle does not use. Fetched records wait in a short queue until
// tag_update has a free slot.

module prefetch
  import coho_port_pkg::*;
#(
  parameter int CACHE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear_busy,
  input  logic        crossing,
  input  logic [19:0] base,

  input  logic        e1_read_valid,
  input  logic        e1_candidate,
  input  logic [8:0]  e1_bucket,

  input  logic        e2_valid,
  input  logic [8:0]  e2_bucket,
  output logic        e2_active,
  output logic        e2_owned,
  output logic [1:0]  e2_age,

  input  logic        activate_valid,
  input  logic [8:0]  activate_bucket,

  input  logic        writeback_valid,
  input  logic        writeback_emptied,
  input  logic [8:0]  writeback_bucket,

  input  logic        pause,
  input  logic [5:0]  cache_count,
  input  logic [2:0]  lane_count,

  output logic        p0_read_valid,
  output logic [8:0]  p0_bucket,
  input  logic [41:0] p1_word,
  input  logic [31:0] p1_backlog,

  output logic        record_valid,
  output lane_input_t record,
  input  logic        record_taken,

  input  owner_op_t   owner_op,
  output owner_view_t owner_view
);

  localparam int QUEUE_DEPTH = 3;

  logic [511:0]      active;
  logic [511:0]      owned;
  logic [1:0]        age [512];

  // Bucket state for the enqueue, looked up a cycle ahead with the bucket
  // of the lookup stage and corrected for the writes on the edge between
  // the stages. The prefetch read on that edge has the other parity, so it
  // never meets the enqueue's bucket.
  logic       lookup_activated;
  logic       lookup_written;

  assign lookup_activated = activate_valid && activate_bucket == e1_bucket;
  assign lookup_written = writeback_valid && writeback_bucket == e1_bucket;

  // The class bits of the bucket come straight from the event, while the
  // low six come out of the hash, so the class is selected first.
  logic [63:0]      class_active;
  logic [63:0]      class_owned;
  logic [63:0][1:0] class_age;
  logic             lookup_active;
  logic             lookup_owned;
  logic [1:0]       lookup_age;

  always_comb begin
    class_active = active[64 * e1_bucket[8:6] +: 64];
    class_owned = owned[64 * e1_bucket[8:6] +: 64];
    for (int i = 0; i < 64; i++)
      class_age[i] = age[{e1_bucket[8:6], 6'(i)}];
    lookup_active = class_active[e1_bucket[5:0]];
    lookup_owned = class_owned[e1_bucket[5:0]];
    lookup_age = class_age[e1_bucket[5:0]];
  end

  always_ff @(posedge clk) begin
    if (e1_read_valid) begin
      e2_active <= lookup_activated || (lookup_active && !(lookup_written && writeback_emptied));
      e2_owned <= lookup_activated || (lookup_owned && !lookup_written);
      if (lookup_written)
        e2_age <= {1'b0, crossing};
      else if (crossing)
        e2_age <= advance_age(lookup_age);
      else
        e2_age <= lookup_age;
    end
  end

  // Picker, one bucket of each parity. Each parity's 256 buckets form 16
  // groups, visited round-robin, and a group offers its lowest candidate.
  logic [1:0]       pick_valid;
  logic [1:0][7:0]  pick_index;
  logic [1:0][3:0]  group_pointer;
  logic [511:0]     candidate;

  assign candidate = active & ~owned;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= '0;
      pick_index <= '0;
      group_pointer <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        logic [255:0] pool;
        logic [15:0]  group_any;
        logic         found_upper;
        logic         found_any;
        logic [3:0]   group_upper;
        logic [3:0]   group_first;
        logic [3:0]   group;
        logic [15:0]  members;
        logic [3:0]   member;

        for (int i = 0; i < 256; i++)
          pool[i] = candidate[2 * i + parity] && !(pick_valid[parity] && pick_index[parity] == 8'(i));
        for (int g = 0; g < 16; g++)
          group_any[g] = |pool[16 * g +: 16];

        found_upper = 1'b0;
        found_any = 1'b0;
        group_upper = '0;
        group_first = '0;
        for (int g = 15; g >= 0; g--) begin
          if (group_any[g] && 4'(g) >= group_pointer[parity]) begin
            found_upper = 1'b1;
            group_upper = 4'(g);
          end
          if (group_any[g]) begin
            found_any = 1'b1;
            group_first = 4'(g);
          end
        end
        group = found_upper ? group_upper : group_first;

        members = '0;
        for (int g = 0; g < 16; g++) begin
          if (group == 4'(g))
            members = members | pool[16 * g +: 16];
        end
        member = '0;
        for (int m = 15; m >= 0; m--) begin
          if (members[m])
            member = 4'(m);
        end

        pick_valid[parity] <= found_any;
        if (found_any) begin
          pick_index[parity] <= {group, member};
          group_pointer[parity] <= group + 4'd1;
        end
      end
    end
  end

  // Issue
  logic [1:0] pick_ready;
  logic [1:0][8:0] pick_bucket;
  logic       parity;
  logic       room;
  logic       issue;
  logic       p1_valid;
  logic [8:0] p1_bucket;
  logic [1:0] queue_count;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pick_bucket[p] = {pick_index[p], 1'(p)};
      pick_ready[p] = pick_valid[p] && !(e2_valid && e2_bucket == pick_bucket[p]);
    end
  end

  assign parity = e1_candidate ? !e1_bucket[0] : !pick_ready[0];
  assign room = 7'(cache_count) + 7'(lane_count) + 7'(p1_valid) + 7'(queue_count) < 7'(CACHE_DEPTH)
                && 3'(queue_count) + 3'(p1_valid) < 3'(QUEUE_DEPTH);
  assign issue = pick_ready[parity] && room && !pause && !clear_busy;
  assign p0_read_valid = issue;
  assign p0_bucket = pick_bucket[parity];

  // Bitmaps and age counts
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
      owned <= '0;
    end else begin
      if (writeback_valid) begin
        owned[writeback_bucket] <= 1'b0;
        if (writeback_emptied)
          active[writeback_bucket] <= 1'b0;
      end
      if (activate_valid) begin
        active[activate_bucket] <= 1'b1;
        owned[activate_bucket] <= 1'b1;
      end
      if (issue)
        owned[p0_bucket] <= 1'b1;
    end
  end

  // A crossing counts 0, 1, 2, 3 and stays at 3. A write-back restarts the
  // count, at 1 when a crossing falls on the same edge.
  logic [511:0] restart_age;

  always_comb begin
    restart_age = '0;
    restart_age[writeback_bucket] = writeback_valid;
  end

  function automatic logic [1:0] advance_age(input logic [1:0] count);
    advance_age = {count[1] || count[0], count[1] || !count[0]};
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < 512; b++) begin
      if (reset || restart_age[b])
        age[b] <= {1'b0, crossing && !reset};
      else if (crossing)
        age[b] <= advance_age(age[b]);
    end
  end

  // Read data stage. The age goes along with the read, counted on if a
  // crossing falls on the issue edge. The bucket is owned from that edge,
  // so no write-back meets it.
  logic [1:0] p1_age;
  logic [1:0] p0_age;

  assign p0_age = parity ? age[pick_bucket[1]] : age[pick_bucket[0]];

  always_ff @(posedge clk) begin
    if (reset)
      p1_valid <= 1'b0;
    else
      p1_valid <= issue;
    if (issue) begin
      p1_bucket <= p0_bucket;
      p1_age <= crossing ? advance_age(p0_age) : p0_age;
    end
  end

  lane_input_t fetched;

  always_comb begin
    fetched.rec.bucket = p1_bucket;
    fetched.rec.tag = window_tag(p1_word[19:0], base, p1_age);
    fetched.rec.size = p1_word[33:20];
    fetched.rec.weight = p1_word[41:34];
    fetched.rec.backlog = p1_backlog;
    fetched.rec.held = 1'b0;
    fetched.fresh = 1'b0;
    fetched.use_local = 1'b0;
  end

  // Queue to tag_update, with the owner's updates applied in place
  lane_input_t                   queue [QUEUE_DEPTH];
  lane_input_t                   queue_updated [QUEUE_DEPTH];
  lane_input_t                   fetched_updated;
  logic [QUEUE_DEPTH-1:0]        queue_hit;
  logic                          fetched_hit;

  function automatic lane_input_t apply_op(input lane_input_t in, input logic hit, input owner_op_t op);
    apply_op = in;
    if (hit && op.add)
      apply_op.rec.backlog = wide_add(in.rec.backlog, 32'(op.length));
    if (hit && op.grow)
      apply_op.rec.size = grown_in_room(in.rec.size, op.length, op.quantum, op.room);
    if (hit && op.set_weight)
      apply_op.rec.weight = op.weight;
  endfunction

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      lane_input_t item;
      item = queue[i];
      queue_hit[i] = owner_op.valid && 2'(i) < queue_count && item.rec.bucket == owner_op.bucket;
      queue_updated[i] = apply_op(item, queue_hit[i], owner_op);
    end
    fetched_hit = owner_op.valid && p1_valid && p1_bucket == owner_op.bucket;
    fetched_updated = apply_op(fetched, fetched_hit, owner_op);
  end

  assign record_valid = queue_count != 2'd0;
  assign record = queue_updated[0];

  always_ff @(posedge clk) begin
    if (reset)
      queue_count <= '0;
    else
      queue_count <= queue_count - 2'(record_taken) + 2'(p1_valid);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      lane_input_t source;
      if (record_taken)
        source = (i + 1 < QUEUE_DEPTH) ? queue_updated[(i + 1) % QUEUE_DEPTH] : queue_updated[i];
      else
        source = queue_updated[i];
      if (p1_valid && 2'(i) == queue_count - 2'(record_taken))
        source = fetched_updated;
      if (crossing)
        source.rec.tag = floor_tag(source.rec.tag);
      queue[i] <= source;
    end
  end

  // Owner's copy for enqueues and register reads
  always_comb begin
    owner_view = '0;
    if (fetched_hit) begin
      owner_view.hit = 1'b1;
      owner_view.tag = fetched.rec.tag;
      owner_view.weight = fetched.rec.weight;
      owner_view.backlog = fetched.rec.backlog;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      lane_input_t item;
      item = queue[i];
      if (queue_hit[i]) begin
        owner_view.hit = 1'b1;
        owner_view.tag = item.rec.tag;
        owner_view.weight = item.rec.weight;
        owner_view.backlog = item.rec.backlog;
      end
    end
  end

  // The checks start at the first reset, because every flop is random
  // before it. Simulation only: nothing else reads this flag.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      if (activate_valid && !(writeback_valid && writeback_emptied && writeback_bucket == activate_bucket))
        assert (!active[activate_bucket] && !owned[activate_bucket]) else $error("prefetch: activation of active bucket %0d", activate_bucket);
      if (issue)
        assert (!owned[p0_bucket] && active[p0_bucket]) else $error("prefetch: fetch of owned or idle bucket %0d", p0_bucket);
      if (p1_valid && writeback_valid)
        assert (p1_bucket != writeback_bucket) else $error("prefetch: read of bucket %0d in write-back", p1_bucket);
      if (writeback_valid)
        assert (owned[writeback_bucket]) else $error("prefetch: write-back of unowned bucket %0d", writeback_bucket);
      if (issue && e1_read_valid)
        assert (p0_bucket[0] != e1_bucket[0]) else $error("prefetch: read on the enqueue's macro");
      if (e2_valid)
        assert (e2_active == active[e2_bucket] && e2_owned == owned[e2_bucket] && e2_age == age[e2_bucket])
          else $error("prefetch: early lookup of bucket %0d differs from the bitmaps", e2_bucket);
      assert (!(record_taken && !record_valid)) else $error("prefetch: queue underflow");
    end
  end

endmodule

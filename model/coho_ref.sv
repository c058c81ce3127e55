// Reference model of the Coho-SCH scheduling rules for one port.
// It abstracts the timing and the cache window: an event takes effect in the
// call that delivers it, next grants are settled at once, and the cache holds
// every active bucket, so there is no tag-update pipeline, prefetch,
// displacement or pending-write buffer. Window, floor, clamp, age counts,
// local time, grant sizes, frozen next grants, the hold of returned pieces
// and credit follow the specification. The hold has no clock here: a held
// head is not popped until a return joins it or end_hold() is called.

package coho_ref;

  localparam int BUCKETS = 512;
  localparam int CLASSES = 8;
  localparam int TAG_BITS = 20;
  localparam int unsigned TAG_MASK = (1 << TAG_BITS) - 1;
  localparam int unsigned QUARTER = 1 << 18;
  localparam int unsigned ADVANCE_MAX = QUARTER - 1;
  localparam int unsigned WINDOW_TOP = 3 * QUARTER - 1;
  localparam int unsigned QUANTUM_RESET = 'h2400;
  localparam int unsigned SEED0_RESET = 32'h0;
  localparam int unsigned SEED1_RESET = 32'h9E3779B9;

  // Flow hash shared with the buffer manager
  localparam bit [3:0] SUBSTITUTION [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                            4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};

  function automatic bit [5:0] flow_hash(bit [31:0] key, bit [31:0] seed);
    bit [31:0] x;
    bit [31:0] y;
    for (int i = 0; i < 8; i++)
      x[4 * i +: 4] = SUBSTITUTION[key[4 * i +: 4] ^ seed[4 * i +: 4]];
    y = x ^ {x[24:0], x[31:25]} ^ {x[12:0], x[31:13]};
    return y[5:0] ^ y[11:6] ^ y[17:12] ^ y[23:18] ^ y[29:24] ^ {4'b0, y[31:30]};
  endfunction

  function automatic bit [8:0] flow_bucket(bit [31:0] key, bit [2:0] class_id, bit [31:0] seed);
    return {class_id, flow_hash(key, seed)};
  endfunction

  // Tag advance of a grant, saturated
  function automatic int unsigned tag_advance(int unsigned bytes, int unsigned weight);
    longint unsigned product;
    product = longint'(bytes) * longint'(weight);
    if (product > ADVANCE_MAX)
      return ADVANCE_MAX;
    return int'(product);
  endfunction

  function automatic int unsigned min_bytes(int unsigned a, int unsigned b);
    return a < b ? a : b;
  endfunction

  typedef struct {
    int bucket;
    int unsigned bytes;
    bit empty;
    int unsigned tag;
  } grant_t;

  class port_model;

    // port state
    int unsigned vtime;
    int unsigned offset;
    int unsigned quarter;
    int unsigned credit;
    int unsigned quantum[CLASSES];

    // bucket records
    int unsigned tag[BUCKETS];
    int unsigned weight[BUCKETS];
    int unsigned backlog[BUCKETS];
    int unsigned size[BUCKETS];
    int unsigned next_size[BUCKETS];
    int unsigned next_tag[BUCKETS];
    int unsigned age[BUCKETS];
    bit active[BUCKETS];
    bit held[BUCKETS];
    int active_list[$];

    function new();
      reset();
    endfunction

    function void reset();
      vtime = 0;
      offset = 0;
      quarter = 0;
      credit = 0;
      foreach (quantum[c])
        quantum[c] = QUANTUM_RESET;
      for (int b = 0; b < BUCKETS; b++) begin
        tag[b] = 0;
        weight[b] = 1;
        backlog[b] = 0;
        size[b] = 0;
        next_size[b] = 0;
        next_tag[b] = 0;
        age[b] = 0;
        active[b] = 0;
        held[b] = 0;
      end
      active_list.delete();
    endfunction

    // window arithmetic
    function int unsigned local_time();
      return (vtime + offset) & TAG_MASK;
    endfunction

    function int unsigned window_base();
      return ((quarter << 18) - QUARTER) & TAG_MASK;
    endfunction

    function int unsigned relative(int unsigned t);
      return (t - window_base()) & TAG_MASK;
    endfunction

    function bit below_base(int unsigned t);
      int unsigned distance;
      distance = (t - window_base()) & TAG_MASK;
      return distance[TAG_BITS-1];
    endfunction

    // Computed tags are built on relative values so that a sum past the
    // window's top is clamped instead of wrapping.
    function int unsigned place(longint unsigned rel);
      if (rel > WINDOW_TOP)
        rel = WINDOW_TOP;
      return (window_base() + int'(rel)) & TAG_MASK;
    endfunction

    function int unsigned floored_record(int b);
      if (age[b] == 3 || (age[b] != 0 && below_base(tag[b])))
        return window_base();
      return tag[b];
    endfunction

    function int unsigned class_quantum(int b);
      return quantum[b >> 6];
    endfunction

    // configuration
    function void set_quantum(int class_id, int unsigned bytes);
      quantum[class_id] = bytes & 'h3FFF;
    endfunction

    function void set_weight(int b, int unsigned w);
      weight[b] = (w & 'hFF) == 0 ? 1 : (w & 'hFF);
    endfunction

    function void add_credit(int unsigned bytes);
      credit += bytes;
    endfunction

    // next grant of a bucket whose current grant is settled
    function void settle_next(int b);
      int unsigned beyond;
      beyond = backlog[b] - size[b];
      next_size[b] = min_bytes(beyond, class_quantum(b));
      next_tag[b] = place(longint'(relative(tag[b])) + tag_advance(next_size[b], weight[b]));
    endfunction

    function void activate(int b, int unsigned bytes);
      int unsigned start;
      int unsigned stored;
      stored = floored_record(b);
      start = relative(stored) > relative(local_time()) ? stored : local_time();
      backlog[b] = bytes;
      size[b] = min_bytes(bytes, class_quantum(b));
      tag[b] = place(longint'(relative(start)) + tag_advance(size[b], weight[b]));
      active[b] = 1;
      active_list.push_back(b);
      settle_next(b);
    endfunction

    // enqueue event, or a return event of unspent grant bytes
    virtual function void enqueue(int b, int unsigned bytes, bit is_return);
      if (is_return)
        credit += bytes;
      if (bytes == 0)
        return;
      if (!active[b]) begin
        activate(b, bytes);
        held[b] = is_return;
        return;
      end
      // Returned bytes join the pending grant up to the quantum, and its tag
      // stays, because they were charged when first granted.
      if (is_return) begin
        size[b] = min_bytes(size[b] + bytes, class_quantum(b));
        held[b] = 0;
      end
      backlog[b] += bytes;
      if (next_size[b] == 0)
        settle_next(b);
    endfunction

    // Global virtual time for this cycle. The quarter register steps at most
    // once per call, as in the partition.
    function void set_vtime(int unsigned v);
      vtime = v & TAG_MASK;
      if (quarter != (local_time() >> 18)) begin
        quarter = (quarter + 1) & 3;
        foreach (active_list[i]) begin
          int b;
          b = active_list[i];
          if (below_base(tag[b]))
            tag[b] = window_base();
          if (below_base(next_tag[b]))
            next_tag[b] = window_base();
        end
        for (int b = 0; b < BUCKETS; b++)
          if (!active[b] && age[b] < 3)
            age[b]++;
      end
    endfunction

    virtual function int head();
      int best;
      best = -1;
      foreach (active_list[i]) begin
        int b;
        b = active_list[i];
        if (best < 0 || relative(tag[b]) < relative(tag[best]) ||
            (relative(tag[b]) == relative(tag[best]) && b < best))
          best = b;
      end
      return best;
    endfunction

    // The hold of the head ran out (32 cycles at the head in the partition)
    function void end_hold();
      int b;
      b = head();
      if (b >= 0)
        held[b] = 0;
    endfunction

    // Pop the head if its grant is covered by the allowance and not held.
    function bit pop(output grant_t grant);
      int b;
      b = head();
      grant = '{bucket: -1, bytes: 0, empty: 0, tag: 0};
      if (b < 0 || held[b] || credit < size[b])
        return 0;
      credit -= size[b];
      grant.bucket = b;
      grant.bytes = size[b];
      grant.tag = tag[b];
      if (relative(tag[b]) > relative(local_time()))
        offset = (offset + tag[b] - local_time()) & TAG_MASK;
      backlog[b] -= size[b];
      if (backlog[b] == 0) begin
        grant.empty = 1;
        active[b] = 0;
        age[b] = 0;
        foreach (active_list[i])
          if (active_list[i] == b) begin
            active_list.delete(i);
            break;
          end
        return 1;
      end
      size[b] = next_size[b];
      tag[b] = next_tag[b];
      settle_next(b);
      return 1;
    endfunction

  endclass

endpackage

// Shared types and tag arithmetic of the port partition

package coho_port_pkg;

  // Highest relative tag, 3 x 2^18 - 1
  localparam logic [19:0] TAG_LIMIT = 20'hBFFFF;

  // Reset record of a flow-state row (F = 0, C = 0, W = 1)
  localparam logic [63:0] FLOW_RESET_WORD = 64'h0000_0004_0000_0000;

  typedef struct packed {
    logic [8:0]  bucket;
    logic [19:0] tag;
    logic [13:0] size;
    logic [7:0]  weight;
    logic [31:0] backlog;
    logic        held;
  } record_t;

  // Record entering tag_update: fresh records get a new grant size
  typedef struct packed {
    record_t     rec;
    logic        fresh;
    logic        use_local;
  } lane_input_t;

  typedef struct packed {
    logic        valid;
    logic        settled;
    logic        busy;
    logic        stale;
    record_t     rec;
    logic [13:0] next_size;
    logic [19:0] next_tag;
    logic [17:0] quantum_weight;
  } entry_t;

  // Enqueue or register access acting on the owner's copy of a record
  typedef struct packed {
    logic        valid;
    logic [8:0]  bucket;
    logic        add;
    logic        grow;
    logic [13:0] length;
    logic [13:0] quantum;
    logic [14:0] room;
    logic        set_weight;
    logic [7:0]  weight;
    logic [17:0] quantum_weight;
  } owner_op_t;

  typedef struct packed {
    logic        hit;
    logic [19:0] tag;
    logic [7:0]  weight;
    logic [31:0] backlog;
  } owner_view_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  bucket;
    logic [19:0] tag;
    logic [13:0] size;
    logic [7:0]  weight;
    logic [31:0] backlog;
  } next_request_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  bucket;
    logic [13:0] next_size;
    logic [19:0] next_tag;
    logic [17:0] quantum_weight;
    logic        stale;
  } next_result_t;

  // Arithmetic in the one-cycle loops uses a Kogge-Stone carry tree, so a
  // 24-bit carry takes five levels. Synthesis maps a plain + to a ripple
  // chain here, which alone takes most of a cycle at the slow corner.
  function automatic logic [24:0] fast_sum(input logic [23:0] a,
                                           input logic [23:0] b,
                                           input logic        carry_in);
    logic [23:0] generate_bits;
    logic [23:0] propagate_bits;
    logic [23:0] group_generate;
    logic [23:0] group_propagate;
    logic [23:0] next_generate;
    logic [23:0] next_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 24; span = span * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = span; i < 24; i++) begin
        next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        next_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    fast_sum[0] = propagate_bits[0] ^ carry_in;
    for (int i = 1; i < 24; i++)
      fast_sum[i] = propagate_bits[i] ^ group_generate[i - 1];
    fast_sum[24] = group_generate[23];
  endfunction

  function automatic logic [23:0] fast_add(input logic [23:0] a, input logic [23:0] b);
    logic [24:0] total;
    total = fast_sum(a, b, 1'b0);
    fast_add = total[23:0];
  endfunction

  function automatic logic [23:0] fast_subtract(input logic [23:0] a, input logic [23:0] b);
    logic [24:0] total;
    total = fast_sum(a, ~b, 1'b1);
    fast_subtract = total[23:0];
  endfunction

  // a >= b, unsigned
  function automatic logic fast_at_least(input logic [23:0] a, input logic [23:0] b);
    logic [24:0] total;
    total = fast_sum(a, ~b, 1'b1);
    fast_at_least = total[24];
  endfunction

  // 32 bits as a carry select at bit 14. The backlog's operands are sizes
  // and lengths of 14 bits, so the upper 18 bits are an increment or a
  // decrement formed beside the low sum, and only a select waits on its carry.
  function automatic logic [32:0] wide_sum(input logic [31:0] a,
                                           input logic [31:0] b,
                                           input logic        carry_in);
    logic [24:0] low;
    logic [24:0] high_without;
    logic [24:0] high_with;
    low = fast_sum(24'(a[13:0]), 24'(b[13:0]), carry_in);
    high_without = fast_sum(24'(a[31:14]), 24'(b[31:14]), 1'b0);
    high_with = fast_sum(24'(a[31:14]), 24'(b[31:14]), 1'b1);
    wide_sum = low[14] ? {high_with[18:0], low[13:0]} : {high_without[18:0], low[13:0]};
  endfunction

  // A backlog whose carry into bit 14 is not added yet. The backlog table's
  // read, add and pending write then needs only a 14-bit carry in the cycle
  // of the macro read, and the increment of the upper bits waits for the
  // drain or a forward.
  typedef struct packed {
    logic [17:0] high;
    logic        carry;
    logic [13:0] low;
  } deferred_backlog_t;

  function automatic deferred_backlog_t add_deferred(input logic [31:0] backlog, input logic [13:0] length);
    logic [24:0] low;
    low = fast_sum(24'(backlog[13:0]), 24'(length), 1'b0);
    add_deferred.high = backlog[31:14];
    add_deferred.carry = low[14];
    add_deferred.low = low[13:0];
  endfunction

  function automatic deferred_backlog_t defer(input logic [31:0] backlog);
    defer.high = backlog[31:14];
    defer.carry = 1'b0;
    defer.low = backlog[13:0];
  endfunction

  function automatic logic [31:0] settle(input deferred_backlog_t value);
    logic [24:0] high;
    high = fast_sum(24'(value.high), 24'd0, value.carry);
    settle = {high[17:0], value.low};
  endfunction

  // Backlog arithmetic
  function automatic logic [31:0] wide_add(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] total;
    total = wide_sum(a, b, 1'b0);
    wide_add = total[31:0];
  endfunction

  function automatic logic [31:0] wide_subtract(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] total;
    total = wide_sum(a, ~b, 1'b1);
    wide_subtract = total[31:0];
  endfunction

  function automatic logic wide_at_least(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] total;
    total = wide_sum(a, ~b, 1'b1);
    wide_at_least = total[32];
  endfunction

  // 14 x 8 product: eight partial products reduced by two ranks of 4:2
  // compressors, then one fast carry
  function automatic logic [21:0] fast_product(input logic [13:0] a, input logic [7:0] b);
    logic [21:0] rows [8];
    logic [43:0] low_pair;
    logic [43:0] high_pair;
    logic [43:0] final_pair;
    logic [23:0] total;
    for (int r = 0; r < 8; r++)
      rows[r] = b[r] ? (22'(a) << r) : 22'd0;
    low_pair = compress_four(rows[0], rows[1], rows[2], rows[3]);
    high_pair = compress_four(rows[4], rows[5], rows[6], rows[7]);
    final_pair = compress_four(low_pair[43:22], low_pair[21:0], high_pair[43:22], high_pair[21:0]);
    total = fast_add(24'(final_pair[43:22]), 24'(final_pair[21:0]));
    fast_product = total[21:0];
  endfunction

  // Four rows to two in three XOR delays. The carry into each column comes
  // from the majority of the column below, which does not wait on its own
  // carry in, so nothing ripples.
  function automatic logic [43:0] compress_four(input logic [21:0] w, input logic [21:0] x,
                                                input logic [21:0] y, input logic [21:0] z);
    logic [21:0] first_parity;
    logic [21:0] across;
    logic [21:0] carry_in;
    logic [21:0] parity;
    logic [21:0] sum;
    logic [21:0] carry;
    first_parity = w ^ x ^ y;
    across = (w & x) | (w & y) | (x & y);
    carry_in = across << 1;
    parity = first_parity ^ z;
    sum = parity ^ carry_in;
    carry = ((parity & carry_in) | (~parity & z)) << 1;
    compress_four = {sum, carry};
  endfunction

  // Three rows to two: sum and carry, the carry already shifted
  function automatic logic [43:0] carry_save(input logic [21:0] x, input logic [21:0] y, input logic [21:0] z);
    logic [21:0] sum;
    logic [21:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    carry_save = {sum, carry};
  endfunction

  // Quarter crossing: the base moves up 2^18 and lower tags rise to it
  function automatic logic [19:0] floor_tag(input logic [19:0] tag);
    if (tag[19:18] != 2'd0)
      floor_tag = {tag[19:18] - 2'd1, tag[17:0]};
    else
      floor_tag = 20'd0;
  endfunction

  function automatic logic [19:0] clamp_tag(input logic [20:0] sum);
    if (sum[20] || sum[19:18] == 2'd3)
      clamp_tag = TAG_LIMIT;
    else
      clamp_tag = sum[19:0];
  endfunction

  // Three tag terms added with the clamp
  function automatic logic [19:0] clamp_sum3(input logic [19:0] tag, input logic [17:0] first_term,
                                             input logic [17:0] second_term);
    logic [21:0] sum;
    logic [21:0] carry;
    logic [23:0] total;
    {sum, carry} = carry_save(22'(tag), 22'(first_term), 22'(second_term));
    total = fast_add(24'(sum), 24'(carry));
    clamp_sum3 = clamp_tag(total[20:0]);
  endfunction

  function automatic logic [19:0] clamp_sum2(input logic [19:0] tag, input logic [17:0] term);
    logic [23:0] total;
    total = fast_add(24'(tag), 24'(term));
    clamp_sum2 = clamp_tag(total[20:0]);
  endfunction

  function automatic logic [17:0] saturate_product(input logic [21:0] product);
    if (product[21:18] != 4'd0)
      saturate_product = 18'h3FFFF;
    else
      saturate_product = product[17:0];
  endfunction

  // Absolute table tag to the window, floored by the bucket's age count.
  // An age of 3 means three crossings since the write, so the tag is
  // below the base whatever its bits say. The base has zeros below bit
  // 18, so only the top two bits take part in the subtraction.
  // A record written since the last crossing (age 0) lies anywhere in the
  // window, up to 3 x 2^18 above the base, so its distance is never read
  // as negative. The sign test applies only at ages 1 and 2.
  function automatic logic [19:0] window_tag(input logic [19:0] absolute,
                                             input logic [19:0] base,
                                             input logic [1:0]  age);
    logic [1:0] distance_high;
    distance_high = absolute[19:18] - base[19:18];
    if (age == 2'd3 || (age != 2'd0 && distance_high[1]))
      window_tag = 20'd0;
    else
      window_tag = {distance_high, absolute[17:0]};
  endfunction

  // Relative tag back to an absolute one for the table
  function automatic logic [19:0] absolute_tag(input logic [19:0] relative,
                                               input logic [19:0] base);
    absolute_tag = {relative[19:18] + base[19:18], relative[17:0]};
  endfunction

  // A return event's bytes go into the pending grant, up to the quantum.
  // The room under the quantum, negative when the bytes alone exceed it,
  // is registered ahead with the event, so the compare runs beside the add.
  function automatic logic [13:0] grown_in_room(input logic [13:0] size, input logic [13:0] bytes,
                                                input logic [13:0] quantum, input logic [14:0] room);
    logic [23:0] total;
    total = fast_add(24'(size), 24'(bytes));
    if (room[14] || !fast_at_least(24'(room[13:0]), 24'(size)))
      grown_in_room = quantum;
    else
      grown_in_room = total[13:0];
  endfunction

  function automatic logic [14:0] quantum_room(input logic [13:0] quantum, input logic [13:0] bytes);
    logic [23:0] difference;
    difference = fast_subtract(24'(quantum), 24'(bytes));
    quantum_room = {difference[23], difference[13:0]};
  endfunction

  function automatic logic [13:0] saturated_sum(input logic [13:0] a, input logic [13:0] b);
    logic [23:0] total;
    total = fast_add(24'(a), 24'(b));
    saturated_sum = total[14] ? 14'h3FFF : total[13:0];
  endfunction

  function automatic logic [13:0] min_size(input logic [31:0] bytes, input logic [13:0] quantum);
    if (!wide_at_least(32'(quantum), bytes))
      min_size = quantum;
    else
      min_size = bytes[13:0];
  endfunction

endpackage

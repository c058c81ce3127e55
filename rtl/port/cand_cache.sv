// Sorted candidate cache, head first by relative tag.
// In one cycle the head can leave, come straight back with its next grant
// and a new record from tag_update can go in. Every entry compares its tag
// with both incoming tags, and each slot then takes one of its neighbours
// or an incoming record, so the shift needs no priority chain. A record
// pushed past the last slot, whether the tail or an incoming one, goes
// back to the tables through a write-back register.

module cand_cache
  import coho_port_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             crossing,
  input  logic [19:0]      base,
  input  logic [7:0][13:0] quantum,
  input  logic             quantum_write,

  input  entry_t           insert,
  input  logic             insert_match,
  input  next_result_t     next_result,
  output next_request_t    next_request,

  input  logic             lookup_valid,
  input  logic [8:0]       lookup_bucket,
  input  owner_op_t        owner_op,
  output owner_view_t      owner_view,

  output logic             head_valid,
  output logic             head_settled,
  output logic [8:0]       head_bucket,
  output logic [13:0]      head_size,
  output logic [19:0]      head_tag,
  output logic             head_empty,
  output logic             head_held,
  input  logic             pop,

  output logic [5:0]       count,

  output logic             flow_writeback_valid,
  output logic             backlog_writeback_valid,
  output logic             writeback_emptied,
  output logic [8:0]       writeback_bucket,
  output logic [19:0]      writeback_tag,
  output logic [41:0]      writeback_word,
  output logic [31:0]      writeback_backlog,

  output logic             restart_valid,
  output lane_input_t      restart_record
);

  entry_t entry [DEPTH];

  // Owner lookup, one shared adder for the matching backlog. The entries
  // are compared with the bucket of the lookup stage a cycle ahead, and the
  // match bits move with the shift as the entries do.
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] owner_match;
  logic [DEPTH:0]   owner_match_next;
  logic             insert_hit;
  logic [31:0]      added_backlog;

  always_comb begin
    owner_view = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_t item;
      item = entry[i];
      hit[i] = owner_op.valid && owner_match[i];
      if (hit[i]) begin
        owner_view.hit = 1'b1;
        owner_view.tag = owner_view.tag | item.rec.tag;
        owner_view.weight = owner_view.weight | item.rec.weight;
        owner_view.backlog = owner_view.backlog | item.rec.backlog;
      end
    end
    insert_hit = owner_op.valid && insert.valid && insert_match;
    if (insert_hit) begin
      owner_view.hit = 1'b1;
      owner_view.tag = owner_view.tag | insert.rec.tag;
      owner_view.weight = owner_view.weight | insert.rec.weight;
      owner_view.backlog = owner_view.backlog | insert.rec.backlog;
    end
  end

  // The sum is formed from the match bits alone and used only where a hit
  // lands, so the valid of the enqueue stage stays off the adder.
  logic [31:0] matched_backlog;

  always_comb begin
    matched_backlog = (insert_match && insert.valid) ? insert.rec.backlog : 32'd0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_t item;
      item = entry[i];
      if (owner_match[i])
        matched_backlog = matched_backlog | item.rec.backlog;
    end
  end

  assign added_backlog = wide_add(matched_backlog, 32'(owner_op.length));

  // Returned bytes grow the pending grant of the matched record up to the
  // quantum. The room under the quantum comes registered with the event,
  // so the compare runs beside the add.
  logic [13:0] matched_size;
  logic [23:0] grow_total;
  logic        grow_capped;
  logic [13:0] grown_matched;

  always_comb begin
    matched_size = (insert_match && insert.valid) ? insert.rec.size : 14'd0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_t item;
      item = entry[i];
      if (owner_match[i])
        matched_size = matched_size | item.rec.size;
    end
  end

  assign grow_total = fast_add(24'(matched_size), 24'(owner_op.length));
  assign grow_capped = owner_op.room[14] || !fast_at_least(24'(owner_op.room[13:0]), 24'(matched_size));
  assign grown_matched = grow_capped ? owner_op.quantum : grow_total[13:0];

  // Next-grant request, nearest the head first
  logic [DEPTH-1:0] request_select;

  always_comb begin
    logic found;
    found = 1'b0;
    request_select = '0;
    next_request = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_t item;
      item = entry[i];
      if (!found && item.valid && !item.settled && !item.busy) begin
        found = 1'b1;
        request_select[i] = 1'b1;
        next_request.valid = 1'b1;
        next_request.bucket = item.rec.bucket;
        next_request.tag = item.rec.tag;
        next_request.size = item.rec.size;
        next_request.weight = item.rec.weight;
        next_request.backlog = item.rec.backlog;
      end
    end
  end

  // Updates in place, before the shift
  logic [DEPTH-1:0] result_hit;
  entry_t updated [DEPTH];
  entry_t             incoming;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_t item;
      item = entry[i];
      result_hit[i] = next_result.valid && item.valid && item.busy && item.rec.bucket == next_result.bucket;
      if (result_hit[i]) begin
        item.next_size = next_result.next_size;
        item.next_tag = next_result.next_tag;
        item.quantum_weight = next_result.quantum_weight;
        item.stale = next_result.stale;
        item.busy = 1'b0;
        item.settled = !(next_result.next_size == 14'd0 && item.rec.backlog != 32'(item.rec.size));
      end
      if (hit[i] && owner_op.set_weight) begin
        item.rec.weight = owner_op.weight;
        item.quantum_weight = owner_op.quantum_weight;
      end
      if (request_select[i])
        item.busy = 1'b1;
      if (quantum_write)
        item.stale = 1'b1;
      updated[i] = item;
    end

    incoming = insert;
    if (insert_hit && owner_op.set_weight) begin
      incoming.rec.weight = owner_op.weight;
      incoming.quantum_weight = owner_op.quantum_weight;
    end
    incoming.settled = !(insert.next_size == 14'd0 && incoming.rec.backlog != 32'(insert.rec.size));
    if (quantum_write)
      incoming.stale = 1'b1;
  end

  // Head and its return with the next grant. When the bytes beyond the
  // next grant fill a quantum, the grant after it is known here too. The
  // tests on those bytes compare the backlog with sums of sizes, so no
  // subtraction sits in front of them. A popped head is settled and so has
  // no result arriving, which lets them start from the registered entry.
  entry_t      head;
  logic [31:0] head_remaining;
  logic [15:0] next_total;
  logic [21:0] quantum_sum;
  logic [21:0] quantum_carry;
  logic [23:0] quantum_total;
  logic        beyond_zero;
  logic        beyond_quantum;
  logic [13:0] head_quantum;
  logic        has_next;
  entry_t      returning;
  logic        returning_valid;
  logic        emptied;
  logic        head_added;
  logic [31:0] added_remaining;

  entry_t first;

  assign first = entry[0];
  assign head = updated[0];
  assign head_valid = first.valid;

  // A return that meets the head holds its pop for a cycle, so the grant
  // leaves with the returned bytes in it
  assign head_settled = first.settled && !(owner_op.grow && owner_match[0]);
  assign head_bucket = first.rec.bucket;
  assign head_size = first.rec.size;
  assign head_tag = first.rec.tag;
  assign head_held = first.rec.held;
  assign head_remaining = wide_subtract(first.rec.backlog, 32'(first.rec.size));
  assign head_added = hit[0] && owner_op.add;
  assign added_remaining = wide_add(head_remaining, 32'(owner_op.length));
  assign head_empty = first.rec.backlog == 32'(first.rec.size) && !head_added;
  assign has_next = first.next_size != 14'd0;
  assign head_quantum = quantum[first.rec.bucket[8:6]];
  assign next_total = 16'(first.rec.size) + 16'(first.next_size);
  assign {quantum_sum, quantum_carry} = carry_save(22'(first.rec.size), 22'(first.next_size), 22'(head_quantum));
  assign quantum_total = fast_add(24'(quantum_sum), 24'(quantum_carry));
  assign beyond_zero = first.rec.backlog == 32'(next_total);
  assign beyond_quantum = wide_at_least(first.rec.backlog, 32'(quantum_total));

  assign returning_valid = pop && has_next;
  assign emptied = pop && !has_next && head_empty;
  assign restart_valid = pop && !has_next && !head_empty;

  always_comb begin
    returning = head;
    returning.rec.tag = head.next_tag;
    returning.rec.size = head.next_size;
    returning.rec.backlog = head_remaining;
    returning.rec.held = 1'b0;
    returning.busy = 1'b0;
    if (head.stale) begin
      returning.settled = 1'b0;
    end else if (beyond_zero) begin
      returning.settled = 1'b1;
      returning.next_size = 14'd0;
    end else if (beyond_quantum) begin
      returning.settled = 1'b1;
      returning.next_size = head_quantum;
      returning.next_tag = clamp_sum2(first.next_tag, first.quantum_weight);
    end else begin
      returning.settled = 1'b0;
    end
  end

  // A bucket whose last bytes left while an enqueue reached it gets a new
  // grant from tag_update, counted on from the tag it just left with.
  always_comb begin
    restart_record.rec = head.rec;
    restart_record.rec.backlog = head_added ? added_remaining : head_remaining;
    restart_record.rec.held = head_added && owner_op.grow;
    restart_record.fresh = 1'b1;
    restart_record.use_local = 1'b0;
  end

  // Insert positions over the list after the pop
  logic [DEPTH-1:0]  returning_after;
  logic [DEPTH-1:0]  incoming_after;
  logic [DEPTH+1:0]  shifted_returning_after;
  logic [DEPTH+1:0]  shifted_incoming_after;
  logic              both;
  logic              incoming_first;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_t item;
      item = entry[i];
      returning_after[i] = item.valid && fast_at_least(24'(first.next_tag), 24'(item.rec.tag));
      incoming_after[i] = item.valid && fast_at_least(24'(insert.rec.tag), 24'(item.rec.tag));
    end
    shifted_returning_after = '0;
    shifted_incoming_after = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (pop) begin
        if (j + 1 < DEPTH) begin
          shifted_returning_after[j] = returning_after[(j + 1) % DEPTH];
          shifted_incoming_after[j] = incoming_after[(j + 1) % DEPTH];
        end
      end else begin
        shifted_returning_after[j] = returning_after[j];
        shifted_incoming_after[j] = incoming_after[j];
      end
    end
  end

  assign both = returning_valid && insert.valid;
  assign incoming_first = !fast_at_least(24'(insert.rec.tag), 24'(first.next_tag));

  // "pos < k" for a record that lands after every list entry at or below
  // its tag, plus one when the other incoming record goes first
  function automatic logic lands_before(input logic [DEPTH+1:0] after, input logic extra, input int k);
    if (extra)
      lands_before = k >= 2 && !after[k - 2];
    else
      lands_before = k >= 1 && !after[k - 1];
  endfunction

  // Each slot takes its lower neighbour, itself or its upper neighbour
  entry_t neighbour [DEPTH+3];
  logic [DEPTH:0]     returning_here;
  logic [DEPTH:0]     incoming_here;
  logic [DEPTH:0]     from_upper;
  logic [DEPTH:0]     from_same;
  logic [DEPTH:0]     from_lower;
  entry_t shifted_slot [DEPTH+1];
  entry_t slot [DEPTH+1];
  logic   [DEPTH:0]   slot_changes;
  logic   [DEPTH:0]   slot_added;

  // The floor of a crossing goes on every source ahead of the slot
  // selects, since it keeps the order that the compares found.
  function automatic entry_t floored(input entry_t item, input logic step);
    floored = item;
    if (step) begin
      floored.rec.tag = floor_tag(item.rec.tag);
      floored.next_tag = floor_tag(item.next_tag);
    end
  endfunction

  entry_t returning_source;
  entry_t incoming_source;

  assign returning_source = floored(returning, crossing);
  assign incoming_source = floored(incoming, crossing);

  always_comb begin
    for (int i = 0; i < DEPTH + 3; i++)
      neighbour[i] = '0;
    for (int i = 0; i < DEPTH; i++)
      neighbour[i + 1] = floored(updated[i], crossing);
  end

  always_comb begin
    for (int k = 0; k <= DEPTH; k++) begin
      logic returning_below;
      logic returning_below_next;
      logic incoming_below;
      logic incoming_below_next;
      logic [1:0] below;
      logic       shifted;

      returning_below = returning_valid && lands_before(shifted_returning_after, both && incoming_first, k);
      returning_below_next = returning_valid && lands_before(shifted_returning_after, both && incoming_first, k + 1);
      incoming_below = insert.valid && lands_before(shifted_incoming_after, both && !incoming_first, k);
      incoming_below_next = insert.valid && lands_before(shifted_incoming_after, both && !incoming_first, k + 1);
      returning_here[k] = returning_below_next && !returning_below;
      incoming_here[k] = incoming_below_next && !incoming_below;
      below = 2'(returning_below) + 2'(incoming_below);
      from_upper[k] = pop && below == 2'd0;
      from_same[k] = pop ? below == 2'd1 : below == 2'd0;
      from_lower[k] = pop ? below == 2'd2 : below == 2'd1;

      // The five selects are exclusive, so the slot is a plain AND-OR
      shifted = !returning_here[k] && !incoming_here[k];
      shifted_slot[k] = ({$bits(entry_t){returning_here[k]}} & returning_source)
              | ({$bits(entry_t){incoming_here[k]}} & incoming_source)
              | ({$bits(entry_t){shifted && from_upper[k]}} & neighbour[k + 2])
              | ({$bits(entry_t){shifted && from_same[k]}} & neighbour[k + 1])
              | ({$bits(entry_t){shifted && from_lower[k]}} & neighbour[k]);
      slot_changes[k] = returning_here[k] || incoming_here[k] || !from_same[k];
    end
  end

  // An enqueue's bytes land after the shift, on whichever slot its record
  // takes. Keeping the adder off the sort and settle logic is what lets the
  // pop, the return and the add share one cycle. A zero next grant that
  // gets bytes is computed again, as for any cached entry. Returned bytes
  // also go into the grant, and they leave B - C unchanged unless the
  // grant reached the quantum, so only then is a zero next grant redone.
  always_comb begin
    logic [DEPTH+2:0] added_neighbour;
    added_neighbour = {2'b00, hit & {DEPTH{owner_op.add}}, 1'b0};
    for (int k = 0; k <= DEPTH; k++) begin
      if (returning_here[k])
        slot_added[k] = head_added;
      else if (incoming_here[k])
        slot_added[k] = insert_hit && owner_op.add;
      else if (from_upper[k])
        slot_added[k] = added_neighbour[k + 2];
      else if (from_same[k])
        slot_added[k] = added_neighbour[k + 1];
      else
        slot_added[k] = added_neighbour[k];
      slot[k] = shifted_slot[k];
      if (slot_added[k]) begin
        slot[k].rec.backlog = returning_here[k] ? added_remaining : added_backlog;
        if (owner_op.grow) begin
          slot[k].rec.size = grown_matched;
          slot[k].rec.held = 1'b0;
        end
        if (shifted_slot[k].settled && shifted_slot[k].next_size == 14'd0 && !(owner_op.grow && !grow_capped))
          slot[k].settled = 1'b0;
      end
    end
  end

  always_comb begin
    logic [DEPTH-1:0] early;
    logic [DEPTH+2:0] early_neighbour;
    logic             early_insert;
    for (int i = 0; i < DEPTH; i++) begin
      entry_t item;
      item = entry[i];
      early[i] = item.valid && item.rec.bucket == lookup_bucket;
    end
    early_insert = insert.valid && insert.rec.bucket == lookup_bucket;
    early_neighbour = {2'b00, early, 1'b0};
    for (int k = 0; k <= DEPTH; k++) begin
      if (returning_here[k])
        owner_match_next[k] = early[0];
      else if (incoming_here[k])
        owner_match_next[k] = early_insert;
      else if (from_upper[k])
        owner_match_next[k] = early_neighbour[k + 2];
      else if (from_same[k])
        owner_match_next[k] = early_neighbour[k + 1];
      else
        owner_match_next[k] = early_neighbour[k];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid)
      owner_match <= owner_match_next[DEPTH-1:0];
  end

  // Write-back of an emptied head or of the record pushed out
  entry_t leaving;
  logic   displaced;
  logic   leaving_valid;

  entry_t overflow;

  // A full cache that takes a record without losing its head gives one
  // back, whichever record sorts last, so this needs no compare.
  assign overflow = slot[DEPTH];
  assign displaced = 32'(count) == DEPTH && insert.valid && !(pop && !has_next);
  assign leaving = emptied ? head : overflow;

  assign leaving_valid = emptied || displaced;

  // The record leaves through a register, so the pending-write buffers and
  // the bitmaps see it one cycle later. It stays owned meanwhile, and the
  // enqueue path reads it from here. Its tag stays relative and takes the
  // floor of a crossing like every other tag.
  logic        writeback_clk;
  logic [13:0] writeback_size;
  logic [7:0]  writeback_weight;

  clk_gate u_gate_writeback (
    .clk        (clk),
    .enable     (leaving_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (writeback_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      flow_writeback_valid <= 1'b0;
      backlog_writeback_valid <= 1'b0;
      writeback_emptied <= 1'b0;
    end else begin
      flow_writeback_valid <= leaving_valid;
      backlog_writeback_valid <= displaced;
      writeback_emptied <= emptied;
    end
  end

  always_ff @(posedge writeback_clk) begin
    writeback_bucket <= leaving.rec.bucket;
    writeback_tag <= (emptied && crossing) ? floor_tag(leaving.rec.tag) : leaving.rec.tag;
    writeback_size <= emptied ? 14'd0 : leaving.rec.size;
    writeback_weight <= leaving.rec.weight;
    writeback_backlog <= leaving.rec.backlog;
  end

  assign writeback_word = {writeback_weight, writeback_size, absolute_tag(writeback_tag, base)};

  // Entries, each behind its own clock gate
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic load;

    assign load = reset || slot_changes[k] || crossing || quantum_write || hit[k] || result_hit[k] || request_select[k];

    clk_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    entry_t value;
    entry_t next_value;

    assign next_value = slot[k];

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        value.valid <= 1'b0;
        value.settled <= 1'b0;
        value.busy <= 1'b0;
        value.stale <= 1'b0;
      end else begin
        value <= next_value;
      end
    end

    assign entry[k] = value;
  end

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else
      count <= count - 6'(pop) + 6'(returning_valid) + 6'(insert.valid) - 6'(displaced);
  end

  // Order check: a pop never goes below the last tag popped, unless the
  // record came in below that tag from the tables or a restart.
  logic [DEPTH-1:0] late;
  logic [19:0]      order_tag;
  logic [DEPTH:0]   late_slot;
  logic             incoming_late;

  assign incoming_late = (pop && !late[0]) ? insert.rec.tag < first.rec.tag : insert.rec.tag < order_tag;

  always_comb begin
    logic [DEPTH+2:0] late_neighbour;
    late_neighbour = {2'b00, late, 1'b0};
    for (int k = 0; k <= DEPTH; k++) begin
      if (returning_here[k])
        late_slot[k] = late[0];
      else if (incoming_here[k])
        late_slot[k] = incoming_late;
      else if (from_upper[k])
        late_slot[k] = late_neighbour[k + 2];
      else if (from_same[k])
        late_slot[k] = late_neighbour[k + 1];
      else
        late_slot[k] = late_neighbour[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      late <= '0;
      order_tag <= '0;
    end else begin
      late <= late_slot[DEPTH-1:0];
      if (pop && !late[0])
        order_tag <= crossing ? floor_tag(first.rec.tag) : first.rec.tag;
      else if (crossing)
        order_tag <= floor_tag(order_tag);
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
      if (pop) begin
        assert (first.valid && first.settled) else $error("cand_cache: pop of an unsettled head");
        if (!late[0])
          assert (first.rec.tag >= order_tag)
            else $error("cand_cache: bucket %0d popped at tag %0h below %0h", first.rec.bucket, first.rec.tag, order_tag);
      end
      assert (!(emptied && displaced)) else $error("cand_cache: emptied and displaced in one cycle");
      assert (!(pop && hit[0] && owner_op.grow)) else $error("cand_cache: return met the head being popped");
      assert (!(pop && result_hit[0])) else $error("cand_cache: result for the head being popped");
      if (owner_op.valid && insert.valid)
        assert (insert_match == (insert.rec.bucket == owner_op.bucket)) else $error("cand_cache: early insert match is wrong");
      if (owner_op.valid)
        for (int i = 0; i < DEPTH; i++)
          assert (owner_match[i] == (entry[i].valid && entry[i].rec.bucket == owner_op.bucket))
            else $error("cand_cache: early owner match of entry %0d is wrong", i);
      assert (displaced == overflow.valid) else $error("cand_cache: write-back count mismatch");
      assert (32'(count) <= DEPTH) else $error("cand_cache: count %0d above depth", count);
      for (int i = 1; i < DEPTH; i++) begin
        entry_t lower;
        entry_t upper;
        lower = entry[i - 1];
        upper = entry[i];
        if (upper.valid)
          assert (lower.valid && lower.rec.tag <= upper.rec.tag)
            else $error("cand_cache: entries %0d and %0d out of order", i - 1, i);
      end
    end
  end

endmodule

// Sorted candidate cache, head first by relative tag.
// In one cycle the head can leave, come straight back with its next grant
// and a new record from tag_update can go in. Every entry compares its tag
// with both incoming tags, and each slot then takes one of its neighbours
// or an incoming record, so the shift needs no priority chain. A record
// pushed past the last slot, whether the tail or an incoming one, goes
// back to the tables.

module cand_cache
  import coho_port_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             crossing,
  input  logic [19:0]      base,
  input  logic [7:0][13:0] quantum,
  input  logic             quantum_write,

  input  entry_t           insert,
  input  next_result_t     next_result,
  output next_request_t    next_request,

  input  owner_op_t        owner_op,
  output owner_view_t      owner_view,

  output logic             head_valid,
  output logic             head_settled,
  output logic [8:0]       head_bucket,
  output logic [13:0]      head_size,
  output logic [19:0]      head_tag,
  output logic             head_empty,
  input  logic             pop,

  output logic [5:0]       count,

  output logic             flow_writeback_valid,
  output logic             backlog_writeback_valid,
  output logic             writeback_emptied,
  output logic [8:0]       writeback_bucket,
  output logic [41:0]      writeback_word,
  output logic [23:0]      writeback_backlog,

  output logic             restart_valid,
  output lane_input_t      restart_record
);

  entry_t entry [DEPTH];

  // Owner lookup, one shared adder for the matching backlog
  logic [DEPTH-1:0] hit;
  logic             insert_hit;
  logic [23:0]      added_backlog;

  always_comb begin
    owner_view = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_t item;
      item = entry[i];
      hit[i] = owner_op.valid && item.valid && item.rec.bucket == owner_op.bucket;
      if (hit[i]) begin
        owner_view.hit = 1'b1;
        owner_view.tag = owner_view.tag | item.rec.tag;
        owner_view.weight = owner_view.weight | item.rec.weight;
        owner_view.backlog = owner_view.backlog | item.rec.backlog;
      end
    end
    insert_hit = owner_op.valid && insert.valid && insert.rec.bucket == owner_op.bucket;
    if (insert_hit) begin
      owner_view.hit = 1'b1;
      owner_view.tag = owner_view.tag | insert.rec.tag;
      owner_view.weight = owner_view.weight | insert.rec.weight;
      owner_view.backlog = owner_view.backlog | insert.rec.backlog;
    end
  end

  assign added_backlog = owner_view.backlog + 24'(owner_op.length);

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
      if (hit[i] && owner_op.add) begin
        item.rec.backlog = added_backlog;
        if (item.settled && item.next_size == 14'd0)
          item.settled = 1'b0;
      end
      if (result_hit[i]) begin
        item.next_size = next_result.next_size;
        item.next_tag = next_result.next_tag;
        item.quantum_weight = next_result.quantum_weight;
        item.stale = next_result.stale;
        item.busy = 1'b0;
        item.settled = !(next_result.next_size == 14'd0 && item.rec.backlog != 24'(item.rec.size));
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
    if (insert_hit && owner_op.add)
      incoming.rec.backlog = added_backlog;
    if (insert_hit && owner_op.set_weight) begin
      incoming.rec.weight = owner_op.weight;
      incoming.quantum_weight = owner_op.quantum_weight;
    end
    incoming.settled = !(insert.next_size == 14'd0 && incoming.rec.backlog != 24'(insert.rec.size));
    if (quantum_write)
      incoming.stale = 1'b1;
  end

  // Head and its return with the next grant. When the bytes beyond the
  // next grant fill a quantum, the grant after it is known here too.
  entry_t      head;
  logic [23:0] head_remaining;
  logic [23:0] beyond_next;
  logic [13:0] head_quantum;
  logic        has_next;
  entry_t      returning;
  logic        returning_valid;
  logic        emptied;

  entry_t first;

  assign first = entry[0];
  assign head = updated[0];
  assign head_valid = first.valid;
  assign head_settled = first.settled;
  assign head_bucket = first.rec.bucket;
  assign head_size = first.rec.size;
  assign head_tag = first.rec.tag;
  assign head_remaining = head.rec.backlog - 24'(head.rec.size);
  assign head_empty = head_remaining == 24'd0;
  assign has_next = head.next_size != 14'd0;
  assign beyond_next = head_remaining - 24'(head.next_size);
  assign head_quantum = quantum[head.rec.bucket[8:6]];

  assign returning_valid = pop && has_next;
  assign emptied = pop && !has_next && head_empty;
  assign restart_valid = pop && !has_next && !head_empty;

  always_comb begin
    returning = head;
    returning.rec.tag = head.next_tag;
    returning.rec.size = head.next_size;
    returning.rec.backlog = head_remaining;
    returning.busy = 1'b0;
    if (head.stale) begin
      returning.settled = 1'b0;
    end else if (beyond_next == 24'd0) begin
      returning.settled = 1'b1;
      returning.next_size = 14'd0;
    end else if (beyond_next >= 24'(head_quantum)) begin
      returning.settled = 1'b1;
      returning.next_size = head_quantum;
      returning.next_tag = clamp_tag(21'(head.next_tag) + 21'(head.quantum_weight));
    end else begin
      returning.settled = 1'b0;
    end
  end

  // A bucket whose last bytes left while an enqueue reached it gets a new
  // grant from tag_update, counted on from the tag it just left with.
  always_comb begin
    restart_record.rec = head.rec;
    restart_record.rec.backlog = head_remaining;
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
      returning_after[i] = item.valid && item.rec.tag <= first.next_tag;
      incoming_after[i] = item.valid && item.rec.tag <= insert.rec.tag;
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
  assign incoming_first = insert.rec.tag < first.next_tag;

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
  entry_t slot [DEPTH+1];
  logic   [DEPTH:0]   slot_changes;

  always_comb begin
    for (int i = 0; i < DEPTH + 3; i++)
      neighbour[i] = '0;
    for (int i = 0; i < DEPTH; i++)
      neighbour[i + 1] = updated[i];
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
      slot[k] = ({$bits(entry_t){returning_here[k]}} & returning)
              | ({$bits(entry_t){incoming_here[k]}} & incoming)
              | ({$bits(entry_t){shifted && from_upper[k]}} & neighbour[k + 2])
              | ({$bits(entry_t){shifted && from_same[k]}} & neighbour[k + 1])
              | ({$bits(entry_t){shifted && from_lower[k]}} & neighbour[k]);
      slot_changes[k] = returning_here[k] || incoming_here[k] || !from_same[k];
    end
  end

  // Write-back of an emptied head or of the record pushed out
  entry_t leaving;
  logic   displaced;

  entry_t overflow;

  // A full cache that takes a record without losing its head gives one
  // back, whichever record sorts last, so this needs no compare.
  assign overflow = slot[DEPTH];
  assign displaced = 32'(count) == DEPTH && insert.valid && !(pop && !has_next);
  assign leaving = emptied ? head : overflow;

  assign flow_writeback_valid = emptied || displaced;
  assign backlog_writeback_valid = displaced;
  assign writeback_emptied = emptied;
  assign writeback_bucket = leaving.rec.bucket;
  assign writeback_word = {leaving.rec.weight, emptied ? 14'd0 : leaving.rec.size, leaving.rec.tag + base};
  assign writeback_backlog = leaving.rec.backlog;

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
        if (crossing) begin
          value.rec.tag <= floor_tag(next_value.rec.tag);
          value.next_tag <= floor_tag(next_value.next_tag);
        end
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

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (pop) begin
        assert (first.valid && first.settled) else $error("cand_cache: pop of an unsettled head");
        if (!late[0])
          assert (first.rec.tag >= order_tag)
            else $error("cand_cache: bucket %0d popped at tag %0h below %0h", first.rec.bucket, first.rec.tag, order_tag);
      end
      assert (!(emptied && displaced)) else $error("cand_cache: emptied and displaced in one cycle");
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

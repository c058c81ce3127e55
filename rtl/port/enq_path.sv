// Enqueue path: hash, ownership lookup, activation and backlog update.
// Events are hashed as they leave the pin register, from a substitution
// of key and seed registered beside it. Events and register
// record accesses then share two stages. The first reads both tables for
// the bucket whatever its state, and the second decides from the bitmaps:
// an idle bucket is activated from the flow-state read, an owned one is
// updated wherever its record is, and a table-resident one gets a read,
// add and write of its backlog.

module enq_path
  import coho_port_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        clear_busy,
  input  logic [19:0] base,

  input  logic        event_valid,
  input  logic [63:0] event_data,
  input  logic [63:0] port_data,
  output logic        ready_next,

  input  logic [31:0] seed0,
  input  logic [31:0] seed1,
  input  logic [7:0][13:0] quantum,
  input  logic [4:0]  flow_free,
  input  logic [4:0]  backlog_free,

  input  logic        access_valid,
  input  logic [1:0]  access_kind,
  input  logic [8:0]  access_bucket,
  input  logic [7:0]  access_weight,
  input  logic [17:0] access_quantum_weight,
  output logic        access_taken,
  output logic        access_done,
  output logic [31:0] access_data,

  output logic        e1_read_valid,
  output logic        e1_candidate,
  output logic [8:0]  e1_bucket,
  output logic        e2_valid,
  output logic [8:0]  e2_bucket,
  input  logic        e2_active,
  input  logic        e2_owned,
  input  logic [1:0]  e2_age,
  input  logic [41:0] e2_word,
  input  logic [31:0] e2_backlog,

  output logic        activate_valid,
  output lane_input_t activate_record,
  output owner_op_t   owner_op,
  input  owner_view_t cache_view,
  input  owner_view_t lane_view,
  input  owner_view_t prefetch_view,

  output logic        update_valid,
  output deferred_backlog_t update_backlog,
  output logic        flow_update_valid,
  output logic [41:0] flow_update_word,

  output logic        return_valid,
  output logic [13:0] return_length,

  input  logic        writeback_valid,
  input  logic        writeback_emptied,
  input  logic [8:0]  writeback_bucket,
  input  logic [19:0] writeback_tag,
  input  logic [41:0] writeback_word,
  input  logic [31:0] writeback_backlog
);

  localparam int SKID_DEPTH = 8;

  localparam logic [1:0] ACCESS_WEIGHT_WRITE = 2'd0;
  localparam logic [1:0] ACCESS_WEIGHT_READ = 2'd1;
  localparam logic [1:0] ACCESS_BACKLOG_READ = 2'd2;

  typedef struct packed {
    logic [31:0] key;
    logic [13:0] length;
    logic [2:0]  class_id;
    logic        epoch;
    logic        ret;
  } event_t;

  function automatic event_t unpack_event(input logic [63:0] data);
    unpack_event.key = data[31:0];
    unpack_event.length = data[45:32];
    unpack_event.class_id = data[48:46];
    unpack_event.epoch = data[52];
    unpack_event.ret = data[53];
  endfunction

  // Keyed flow hash. The seed enters ahead of the substitution step, so a
  // new seed parts keys that shared a bucket under the old one. The
  // substitution is done at the partition pins and registered beside the
  // pin register, and the linear fold follows the register, so neither the
  // port path nor the lookup stage carries the whole hash.
  function automatic logic [3:0] substitute(input logic [3:0] nibble);
    case (nibble)
      4'h0: substitute = 4'hC;
      4'h1: substitute = 4'h5;
      4'h2: substitute = 4'h6;
      4'h3: substitute = 4'hB;
      4'h4: substitute = 4'h9;
      4'h5: substitute = 4'h0;
      4'h6: substitute = 4'hA;
      4'h7: substitute = 4'hD;
      4'h8: substitute = 4'h3;
      4'h9: substitute = 4'hE;
      4'hA: substitute = 4'hF;
      4'hB: substitute = 4'h8;
      4'hC: substitute = 4'h4;
      4'hD: substitute = 4'h7;
      4'hE: substitute = 4'h1;
      default: substitute = 4'h2;
    endcase
  endfunction

  function automatic logic [5:0] fold(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ {x[24:0], x[31:25]} ^ {x[12:0], x[31:13]};
    fold = y[5:0] ^ y[11:6] ^ y[17:12] ^ y[23:18] ^ y[29:24] ^ {4'd0, y[31:30]};
  endfunction

  // Skid buffer behind the pin register. Events are hashed as they leave
  // the pin register, so the lookup stage only selects a bucket number.
  event_t                  skid [SKID_DEPTH];
  logic [8:0]              skid_bucket [SKID_DEPTH];
  logic [3:0]              skid_count;
  event_t                  pin_event;
  logic [8:0]              pin_bucket;
  logic                    stall;
  logic                    take_access;
  logic                    take_skid;
  logic                    take_pin;
  logic                    push;
  logic [3:0]              skid_count_next;

  assign pin_event = unpack_event(event_data);

  // Substitution at the pins
  event_t      port_event;
  logic [31:0] port_seed;
  logic [31:0] pin_mixed;

  assign port_event = unpack_event(port_data);
  assign port_seed = port_event.epoch ? seed1 : seed0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      pin_mixed[4 * i +: 4] <= substitute(port_event.key[4 * i +: 4] ^ port_seed[4 * i +: 4]);
  end

  always_comb begin
    if (pin_event.ret)
      pin_bucket = pin_event.key[8:0];
    else
      pin_bucket = {pin_event.class_id, fold(pin_mixed)};
  end

  assign stall = clear_busy || flow_free < 5'd6 || backlog_free < 5'd6;
  assign take_access = !stall && access_valid;
  assign take_skid = !stall && !access_valid && skid_count != 4'd0;
  assign take_pin = !stall && !access_valid && skid_count == 4'd0 && event_valid;
  assign push = event_valid && !take_pin;
  assign skid_count_next = skid_count + 4'(push) - 4'(take_skid);
  assign access_taken = take_access;

  always_ff @(posedge clk) begin
    if (reset)
      skid_count <= '0;
    else
      skid_count <= skid_count_next;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (push && 4'(i) == skid_count - 4'(take_skid)) begin
        skid[i] <= pin_event;
        skid_bucket[i] <= pin_bucket;
      end else if (take_skid) begin
        skid[i] <= (i + 1 < SKID_DEPTH) ? skid[(i + 1) % SKID_DEPTH] : skid[i];
        skid_bucket[i] <= (i + 1 < SKID_DEPTH) ? skid_bucket[(i + 1) % SKID_DEPTH] : skid_bucket[i];
      end
    end
  end

  // The partition must take four more events after enq_ready falls
  assign ready_next = !clear_busy && skid_count_next <= 4'd2 && flow_free >= 5'd8 && backlog_free >= 5'd8;

  // Lookup stage
  event_t     chosen;
  logic [8:0] chosen_bucket;

  assign chosen = take_skid ? skid[0] : pin_event;

  always_comb begin
    if (take_access)
      chosen_bucket = access_bucket;
    else if (take_skid)
      chosen_bucket = skid_bucket[0];
    else
      chosen_bucket = pin_bucket;
  end

  // Length 0 is accepted and dropped here
  assign e1_read_valid = take_access || ((take_skid || take_pin) && chosen.length != 14'd0);

  // A request waits in the lookup stage, taken or not. Its bucket steers
  // the prefetch and the drains without waiting for the stall decision.
  assign e1_candidate = access_valid || skid_count != 4'd0 || event_valid;
  assign e1_bucket = chosen_bucket;

  logic        e2_access;
  logic        e2_return;
  logic        e2_grow;
  logic [13:0] e2_length;
  logic [13:0] e2_quantum;
  logic [14:0] e2_room;
  logic [1:0]  e2_kind;
  logic [7:0]  e2_weight;
  logic [17:0] e2_quantum_weight;

  // The quantum of the event's class and its room above the length are
  // registered with the event, for the grant growth of a return. An event
  // comes from the skid whenever the skid holds one, so the source is
  // known without the stall decision.
  logic [8:0]  event_bucket;
  logic [13:0] event_length;
  logic [13:0] e1_quantum;

  assign event_bucket = (skid_count != 4'd0) ? skid_bucket[0] : pin_bucket;
  assign event_length = (skid_count != 4'd0) ? skid[0].length : pin_event.length;
  assign e1_quantum = quantum[event_bucket[8:6]];

  always_ff @(posedge clk) begin
    if (reset)
      e2_valid <= 1'b0;
    else
      e2_valid <= e1_read_valid;
  end

  always_ff @(posedge clk) begin
    if (reset)
      e2_grow <= 1'b0;
    else
      e2_grow <= e1_read_valid && !take_access && chosen.ret;
  end

  always_ff @(posedge clk) begin
    if (e1_read_valid) begin
      e2_bucket <= chosen_bucket;
      e2_access <= take_access;
      e2_return <= !take_access && chosen.ret;
      e2_length <= chosen.length;
      e2_quantum <= e1_quantum;
      e2_room <= quantum_room(e1_quantum, event_length);
      e2_kind <= access_kind;
      e2_weight <= access_weight;
      e2_quantum_weight <= access_quantum_weight;
    end
  end

  // Decision stage. A record in the cache's write-back register has left
  // its owner but is not in a pending-write buffer yet, and the bitmaps
  // still show it owned. It is taken from there as a table record: an
  // emptied one is idle, a displaced one is active and unowned.
  logic        e2_event;
  logic        writeback_hit;
  logic        owned_now;
  logic        active_now;
  logic [41:0] word_now;
  logic [31:0] backlog_now;

  assign e2_event = e2_valid && !e2_access;
  assign writeback_hit = writeback_valid && writeback_bucket == e2_bucket;
  assign owned_now = e2_owned && !writeback_hit;
  assign active_now = e2_active && !(writeback_hit && writeback_emptied);
  assign word_now = writeback_hit ? writeback_word : e2_word;
  assign backlog_now = writeback_hit ? writeback_backlog : e2_backlog;

  assign activate_valid = e2_event && !active_now;
  always_comb begin
    activate_record.rec.bucket = e2_bucket;
    activate_record.rec.tag = writeback_hit ? writeback_tag : window_tag(e2_word[19:0], base, e2_age);
    activate_record.rec.size = word_now[33:20];
    activate_record.rec.weight = word_now[41:34];
    activate_record.rec.backlog = 32'(e2_length);
    activate_record.rec.held = e2_return;
    activate_record.fresh = 1'b1;
    activate_record.use_local = 1'b1;
  end

  always_comb begin
    owner_op.valid = e2_valid;
    owner_op.bucket = e2_bucket;
    owner_op.add = e2_event;
    owner_op.grow = e2_grow;
    owner_op.length = e2_length;
    owner_op.quantum = e2_quantum;
    owner_op.room = e2_room;
    owner_op.set_weight = e2_access && e2_kind == ACCESS_WEIGHT_WRITE;
    owner_op.weight = e2_weight;
    owner_op.quantum_weight = e2_quantum_weight;
  end

  assign update_valid = e2_event && active_now && !owned_now;
  // Both sums are formed while the write-back compare settles
  deferred_backlog_t table_sum;
  deferred_backlog_t writeback_sum;

  assign table_sum = add_deferred(e2_backlog, e2_length);
  assign writeback_sum = add_deferred(writeback_backlog, e2_length);
  assign update_backlog = writeback_hit ? writeback_sum : table_sum;

  // A weight write or a return to a record in the tables rewrites its
  // flow-state word. The return grows the stored grant size.
  logic        weight_write;
  logic        return_write;
  logic [13:0] returned_size;
  logic [13:0] table_returned_size;
  logic [13:0] writeback_returned_size;

  assign weight_write = e2_valid && e2_access && e2_kind == ACCESS_WEIGHT_WRITE && !owned_now;
  assign return_write = update_valid && e2_grow;
  assign table_returned_size = grown_in_room(e2_word[33:20], e2_length, e2_quantum, e2_room);
  assign writeback_returned_size = grown_in_room(writeback_word[33:20], e2_length, e2_quantum, e2_room);
  assign returned_size = writeback_hit ? writeback_returned_size : table_returned_size;
  assign flow_update_valid = weight_write || return_write;
  assign flow_update_word = {e2_return ? word_now[41:34] : e2_weight, e2_return ? returned_size : word_now[33:20], word_now[19:0]};

  assign return_valid = e2_valid && e2_return;
  assign return_length = e2_length;

  // Register access result
  owner_view_t view;

  assign view = cache_view | lane_view | prefetch_view;

  always_comb begin
    access_done = e2_valid && e2_access;
    access_data = '0;
    if (e2_kind == ACCESS_WEIGHT_WRITE) begin
      access_data = 32'(e2_weight);
    end else if (owned_now) begin
      if (e2_kind == ACCESS_WEIGHT_READ)
        access_data = 32'(view.weight);
      else if (e2_kind == ACCESS_BACKLOG_READ)
        access_data = 32'(view.backlog);
      else
        access_data = 32'(absolute_tag(view.tag, base));
    end else begin
      if (e2_kind == ACCESS_WEIGHT_READ)
        access_data = 32'(word_now[41:34]);
      else if (e2_kind == ACCESS_BACKLOG_READ)
        access_data = active_now ? 32'(backlog_now) : 32'd0;
      else
        access_data = 32'(word_now[19:0]);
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
      assert (!(push && skid_count == 4'(SKID_DEPTH) && !take_skid)) else $error("enq_path: skid buffer overflow");
      if (e2_valid) begin
        assert (int'(cache_view.hit) + int'(lane_view.hit) + int'(prefetch_view.hit) == (owned_now ? 1 : 0))
          else $error("enq_path: bucket %0d owned=%0b but found in %0d places", e2_bucket, owned_now,
                      int'(cache_view.hit) + int'(lane_view.hit) + int'(prefetch_view.hit));
        assert (!(e2_owned && !e2_active)) else $error("enq_path: bucket %0d owned while idle", e2_bucket);
        assert (!writeback_hit || e2_owned) else $error("enq_path: bucket %0d in write-back but not owned", e2_bucket);
      end
    end
  end

endmodule

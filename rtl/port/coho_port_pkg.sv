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
    logic [23:0] backlog;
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
    logic [13:0] length;
    logic        set_weight;
    logic [7:0]  weight;
    logic [17:0] quantum_weight;
  } owner_op_t;

  typedef struct packed {
    logic        hit;
    logic [19:0] tag;
    logic [7:0]  weight;
    logic [23:0] backlog;
  } owner_view_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  bucket;
    logic [19:0] tag;
    logic [13:0] size;
    logic [7:0]  weight;
    logic [23:0] backlog;
  } next_request_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  bucket;
    logic [13:0] next_size;
    logic [19:0] next_tag;
    logic [17:0] quantum_weight;
    logic        stale;
  } next_result_t;

  // Quarter crossing: the base moves up 2^18 and lower tags rise to it
  function automatic logic [19:0] floor_tag(input logic [19:0] tag);
    if (tag[19:18] != 2'd0)
      floor_tag = {tag[19:18] - 2'd1, tag[17:0]};
    else
      floor_tag = 20'd0;
  endfunction

  function automatic logic [19:0] clamp_tag(input logic [20:0] sum);
    if (sum > {1'b0, TAG_LIMIT})
      clamp_tag = TAG_LIMIT;
    else
      clamp_tag = sum[19:0];
  endfunction

  function automatic logic [17:0] saturate_product(input logic [21:0] product);
    if (product[21:18] != 4'd0)
      saturate_product = 18'h3FFFF;
    else
      saturate_product = product[17:0];
  endfunction

  // Absolute table tag to the window, floored by the bucket's age count.
  // An age of 3 means three crossings since the write, so the tag is
  // below the base whatever its bits say.
  function automatic logic [19:0] window_tag(input logic [19:0] absolute,
                                             input logic [19:0] base,
                                             input logic [1:0]  age);
    logic [19:0] distance;
    distance = absolute - base;
    if (age == 2'd3 || distance[19])
      window_tag = 20'd0;
    else
      window_tag = distance;
  endfunction

  function automatic logic [13:0] min_size(input logic [23:0] bytes, input logic [13:0] quantum);
    if (bytes > {10'd0, quantum})
      min_size = quantum;
    else
      min_size = bytes[13:0];
  endfunction

endpackage

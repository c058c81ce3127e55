// Pending-write buffer of one table, coalesced by bucket

module write_buffer #(
  parameter int CHANNEL_BITS = 0,
  parameter int DATA_WIDTH = 42,
  parameter int DEPTH = 16
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  input  logic [1:0]                       insert_valid,
  input  logic [1:0][8:0]                  insert_bucket,
  input  logic [1:0][DATA_WIDTH-1:0]       insert_data,

  input  logic [1:0]                       lookup_load,
  input  logic [1:0][8:0]                  lookup_next_bucket,
  input  logic [1:0][8:0]                  lookup_bucket,
  output logic [1:0]                       lookup_hit,
  output logic [1:0][DATA_WIDTH-1:0]       lookup_data,

  input  logic                             drain_enable,
  output logic [(1<<CHANNEL_BITS)-1:0]       drain_valid,
  output logic [(1<<CHANNEL_BITS)-1:0][8:0]  drain_bucket,
  output logic [(1<<CHANNEL_BITS)-1:0][DATA_WIDTH-1:0] drain_data,
  input  logic [(1<<CHANNEL_BITS)-1:0]       drain_written,

  output logic [4:0]                       free_count
);

  localparam int CHANNELS = 1 << CHANNEL_BITS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]                  valid;
  logic [8:0]                        bucket [DEPTH];
  logic [DATA_WIDTH-1:0]             data [DEPTH];

  logic [CHANNELS-1:0]                 current_valid;
  logic [CHANNELS-1:0][INDEX_BITS-1:0] current_index;
  logic [CHANNELS-1:0][8:0]            current_bucket;

  // Coalesce onto a live entry of the same bucket
  logic [DEPTH-1:0]      match [2];
  logic [1:0]            merge;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < DEPTH; i++)
        match[port][i] = insert_valid[port] && valid[i] && bucket[i] == insert_bucket[port];
      merge[port] = |match[port];
    end
  end

  // Free slots: the first port takes the lowest, the second the highest,
  // so neither waits for the other. Two are always free, because the
  // enqueue path stops well before the buffer fills.
  logic [DEPTH-1:0]      free_low;
  logic [DEPTH-1:0]      free_high;
  logic [DEPTH-1:0]      allocate [2];

  always_comb begin
    logic found_low;
    logic found_high;
    free_low = '0;
    free_high = '0;
    found_low = 1'b0;
    found_high = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (!valid[i] && !found_low) begin
        free_low[i] = 1'b1;
        found_low = 1'b1;
      end
      if (!valid[DEPTH - 1 - i] && !found_high) begin
        free_high[DEPTH - 1 - i] = 1'b1;
        found_high = 1'b1;
      end
    end
    allocate[0] = (insert_valid[0] && !merge[0]) ? free_low : '0;
    allocate[1] = (insert_valid[1] && !merge[1]) ? free_high : '0;
  end

  // Drain outcome, registered. A written entry is freed one cycle after
  // its write, so the macro's write enable, which waits on the reads of
  // the same edge, does not reach the entry flags. Until then it forwards
  // the data the macro already holds. An entry that took new data on
  // either edge stays and drains again.
  logic [DEPTH-1:0] drained;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0] refreshed;

  always_comb begin
    drained = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (current_valid[c] && drain_written[c])
        drained[current_index[c]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
      refreshed <= '0;
    end else begin
      written <= drained;
      refreshed <= match[0] | match[1];
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate[0][i] || allocate[1][i])
          valid[i] <= 1'b1;
        else if (written[i] && !refreshed[i] && !match[0][i] && !match[1][i])
          valid[i] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic first_port;

    assign first_port = allocate[0][i] || match[0][i];

    clk_gate u_gate (
      .clk        (clk),
      .enable     (first_port || allocate[1][i] || match[1][i] || reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [8:0]            entry_bucket;
    logic [DATA_WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_bucket <= first_port ? insert_bucket[0] : insert_bucket[1];
      entry_data <= first_port ? insert_data[0] : insert_data[1];
    end

    assign bucket[i] = entry_bucket;
    assign data[i] = entry_data;
  end

  // Drain choice, one entry per channel, registered a cycle ahead. The
  // entry in flight is skipped, so a write held back by a read of its row
  // does not block the others.
  function automatic logic on_channel(input logic [8:0] entry_bucket, input int channel);
    if (CHANNEL_BITS == 0)
      on_channel = 1'b1;
    else
      on_channel = entry_bucket[0] == 1'(channel);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= '0;
      current_index <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic found;
        found = 1'b0;
        current_valid[c] <= 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
          if (!found && valid[i] && on_channel(bucket[i], c) && !(written[i] && !refreshed[i])
              && !(current_valid[c] && current_index[c] == INDEX_BITS'(i))) begin
            found = 1'b1;
            current_valid[c] <= drain_enable;
            current_index[c] <= INDEX_BITS'(i);
            current_bucket[c] <= bucket[i];
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      drain_valid[c] = current_valid[c] && valid[current_index[c]] && drain_enable;
      drain_bucket[c] = current_bucket[c];
      drain_data[c] = data[current_index[c]];
    end
  end

  // Forwarding to reads in flight, at most one entry per bucket. Each read
  // is compared with the entries as they will stand after this edge, while
  // its address goes to the macro, so the data stage only selects.
  logic [DEPTH-1:0] lookup_match [2];
  logic [1:0]       lookup_active;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (reset) begin
        lookup_match[port] <= '0;
        lookup_active[port] <= 1'b0;
      end else begin
        lookup_active[port] <= lookup_load[port];
      end
      if (!reset && lookup_load[port]) begin
        for (int i = 0; i < DEPTH; i++) begin
          logic stays;
          logic same;
          stays = !(written[i] && !refreshed[i] && !match[0][i] && !match[1][i]);
          if (allocate[0][i])
            same = lookup_next_bucket[port] == insert_bucket[0];
          else if (allocate[1][i])
            same = lookup_next_bucket[port] == insert_bucket[1];
          else
            same = valid[i] && stays && lookup_next_bucket[port] == bucket[i];
          lookup_match[port][i] <= same;
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      lookup_hit[port] = |lookup_match[port];
      lookup_data[port] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (lookup_match[port][i])
          lookup_data[port] = lookup_data[port] | data[i];
      end
    end
  end

  // Free count, one cycle late
  logic [4:0] free_now;

  always_comb begin
    free_now = '0;
    for (int i = 0; i < DEPTH; i++)
      free_now = free_now + 5'(!valid[i]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      free_count <= 5'(DEPTH);
    else
      free_count <= free_now;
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
      for (int port = 0; port < 2; port++) begin
        if (insert_valid[port] && !merge[port])
          assert (|allocate[port]) else $error("write_buffer: insert %0d finds no free entry", port);
      end
      assert ((allocate[0] & allocate[1]) == '0) else $error("write_buffer: both inserts take one entry");
      for (int c = 0; c < CHANNELS; c++)
        if (drain_valid[c])
          assert (current_bucket[c] == bucket[current_index[c]]) else $error("write_buffer: drain bucket copy is stale");
      for (int port = 0; port < 2; port++)
        for (int i = 0; i < DEPTH; i++)
          assert (!lookup_active[port] || lookup_match[port][i] == (valid[i] && bucket[i] == lookup_bucket[port]))
            else $error("write_buffer: early compare of port %0d disagrees at entry %0d", port, i);
      if (insert_valid[0] && insert_valid[1])
        assert (insert_bucket[0] != insert_bucket[1]) else $error("write_buffer: two inserts of bucket %0d", insert_bucket[0]);
    end
  end

endmodule

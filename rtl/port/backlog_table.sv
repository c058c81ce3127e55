// Backlog table on two macros, two buckets per word

module backlog_table
  import coho_port_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        clear_busy,
  input  logic [6:0]  clear_row,

  input  logic        e1_read_valid,
  input  logic        e1_candidate,
  input  logic [8:0]  e1_bucket,
  input  logic        p0_read_valid,
  input  logic [8:0]  p0_bucket,

  output logic [31:0] e2_backlog,
  output logic [31:0] p1_backlog,

  input  logic        writeback_valid,
  input  logic [8:0]  writeback_bucket,
  input  logic [31:0] writeback_backlog,
  input  logic        update_valid,
  input  logic [8:0]  update_bucket,
  input  deferred_backlog_t update_backlog,

  output logic [4:0]  free_count
);

  // The checks start at the first reset, because every flop is random
  // before it. Simulation only: nothing else reads this flag.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checking <= 1'b1;
  end

  logic [1:0]       drain_valid;
  logic [1:0][8:0]  drain_bucket;
  deferred_backlog_t [1:0] drain_data;
  logic [1:0]       drain_written;
  logic [1:0]       lookup_hit;
  deferred_backlog_t [1:0] lookup_data;
  logic [8:0]       e2_bucket;
  logic [8:0]       p1_bucket;

  // An update of the record in the write-back register carries its data
  // forward, so the older write-back is dropped.
  logic writeback_replaced;

  assign writeback_replaced = update_valid && update_bucket == writeback_bucket;

  write_buffer #(
    .CHANNEL_BITS(1),
    .DATA_WIDTH(33),
    .DEPTH(16)
  ) u_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .insert_valid ({update_valid, writeback_valid && !writeback_replaced}),
    .insert_bucket({update_bucket, writeback_bucket}),
    .insert_data  ({update_backlog, defer(writeback_backlog)}),
    .lookup_load  ({p0_read_valid, e1_read_valid}),
    .lookup_next_bucket({p0_bucket, e1_bucket}),
    .lookup_bucket({p1_bucket, e2_bucket}),
    .lookup_hit   (lookup_hit),
    .lookup_data  (lookup_data),
    .drain_enable (!clear_busy),
    .drain_valid  (drain_valid),
    .drain_bucket (drain_bucket),
    .drain_data   (drain_data),
    .drain_written(drain_written),
    .free_count   (free_count)
  );

  // Macros. Bucket bit 1 picks the half-word, so a drain also waits for a
  // read of the other bucket in its row.
  logic [1:0]       read_enable;
  logic [1:0][6:0]  read_address;
  logic [63:0]      read_data [2];
  logic [1:0]       write_enable;
  logic [1:0][6:0]  write_address;
  logic [1:0][63:0] write_data;
  logic [1:0][63:0] write_mask;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic enqueue_read;
    logic prefetch_read;

    logic enqueue_here;

    assign enqueue_here = e1_candidate && e1_bucket[0] == 1'(macro);
    assign enqueue_read = e1_read_valid && e1_bucket[0] == 1'(macro);
    assign prefetch_read = p0_read_valid && p0_bucket[0] == 1'(macro);
    assign read_enable[macro] = enqueue_read || prefetch_read;
    assign read_address[macro] = enqueue_here ? e1_bucket[8:2] : p0_bucket[8:2];

    assign drain_written[macro] = drain_valid[macro]
                                  && !((enqueue_here || prefetch_read) && read_address[macro] == drain_bucket[macro][8:2]);

    always_comb begin
      if (clear_busy) begin
        write_enable[macro] = 1'b1;
        write_address[macro] = clear_row;
        write_data[macro] = '0;
        write_mask[macro] = {64{1'b1}};
      end else begin
        write_enable[macro] = drain_written[macro];
        write_address[macro] = drain_bucket[macro][8:2];
        if (drain_bucket[macro][1]) begin
          write_data[macro] = {settle(drain_data[macro]), 32'd0};
          write_mask[macro] = {{32{1'b1}}, 32'd0};
        end else begin
          write_data[macro] = {32'd0, settle(drain_data[macro])};
          write_mask[macro] = {32'd0, {32{1'b1}}};
        end
      end
    end

    sram_2p_128x64 u_macro (
      .clk          (clk),
      .read_enable  (read_enable[macro]),
      .read_address (read_address[macro]),
      .read_data    (read_data[macro]),
      .write_enable (write_enable[macro]),
      .write_address(write_address[macro]),
      .write_data   (write_data[macro]),
      .write_mask   (write_mask[macro])
    );

    always_ff @(posedge clk) begin
      if (checking && !reset)
        assert (!(enqueue_read && prefetch_read)) else $error("backlog_table: two reads on macro %0d", macro);
    end
  end

  // The read buckets load every cycle, unlike the enqueue path's and the
  // prefetch's copies, so synthesis keeps this table's own copy to drive
  // the read muxes. Only the cycle after a read uses them.
  always_ff @(posedge clk) begin
    e2_bucket <= e1_bucket;
    p1_bucket <= p0_bucket;
  end

  logic [63:0] e2_row;
  logic [63:0] p1_row;

  assign e2_row = read_data[e2_bucket[0]];
  assign p1_row = read_data[p1_bucket[0]];

  assign e2_backlog = lookup_hit[0] ? settle(lookup_data[0]) : (e2_bucket[1] ? e2_row[63:32] : e2_row[31:0]);
  assign p1_backlog = lookup_hit[1] ? settle(lookup_data[1]) : (p1_bucket[1] ? p1_row[63:32] : p1_row[31:0]);

endmodule

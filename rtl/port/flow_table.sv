// Flow-state table on four banks, with its pending writes and the macro clear

module flow_table
  import coho_port_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  output logic        clear_busy,
  output logic [6:0]  clear_row,

  input  logic        e1_read_valid,
  input  logic        e1_candidate,
  input  logic [8:0]  e1_bucket,
  input  logic        p0_read_valid,
  input  logic [8:0]  p0_bucket,

  output logic [41:0] e2_word,
  output logic [41:0] p1_word,

  input  logic        writeback_valid,
  input  logic [8:0]  writeback_bucket,
  input  logic [41:0] writeback_word,
  input  logic        update_valid,
  input  logic [8:0]  update_bucket,
  input  logic [41:0] update_word,

  output logic [4:0]  free_count
);

  // The checks start at the first reset, because every flop is random
  // before it. Simulation only: nothing else reads this flag.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checking <= 1'b1;
  end

  // Macro clear after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b1;
      clear_row <= '0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127)
        clear_busy <= 1'b0;
    end
  end

  // Pending writes
  logic             drain_valid;
  logic [8:0]       drain_bucket;
  logic [41:0]      drain_data;
  logic [3:0]       drain_written;
  logic [1:0]       lookup_hit;
  logic [1:0][41:0] lookup_data;
  logic [8:0]       e2_bucket;
  logic [8:0]       p1_bucket;

  // An update of the record in the write-back register carries its data
  // forward, so the older write-back is dropped.
  logic writeback_replaced;

  assign writeback_replaced = update_valid && update_bucket == writeback_bucket;

  write_buffer #(
    .CHANNEL_BITS(0),
    .DATA_WIDTH(42),
    .DEPTH(16)
  ) u_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .insert_valid ({update_valid, writeback_valid && !writeback_replaced}),
    .insert_bucket({update_bucket, writeback_bucket}),
    .insert_data  ({update_word, writeback_word}),
    .lookup_load  ({p0_read_valid, e1_read_valid}),
    .lookup_next_bucket({p0_bucket, e1_bucket}),
    .lookup_bucket({p1_bucket, e2_bucket}),
    .lookup_hit   (lookup_hit),
    .lookup_data  (lookup_data),
    .drain_enable (!clear_busy),
    .drain_valid  (drain_valid),
    .drain_bucket (drain_bucket),
    .drain_data   (drain_data),
    .drain_written(|drain_written),
    .free_count   (free_count)
  );

  // Banks. The prefetch never reads the bank of the enqueue in the same
  // cycle, so each read port has one user. One write drains per cycle, and
  // a drain that meets a read of its own row waits, so no macro sees a
  // read and a write of one row on one edge.
  logic [3:0]       read_enable;
  logic [3:0][6:0]  read_address;
  logic [63:0]      read_data [4];
  logic [3:0]       write_enable;
  logic [3:0][6:0]  write_address;
  logic [3:0][63:0] write_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic enqueue_read;
    logic prefetch_read;

    logic enqueue_here;

    assign enqueue_here = e1_candidate && e1_bucket[1:0] == 2'(bank);
    assign enqueue_read = e1_read_valid && e1_bucket[1:0] == 2'(bank);
    assign prefetch_read = p0_read_valid && p0_bucket[1:0] == 2'(bank);
    assign read_enable[bank] = enqueue_read || prefetch_read;
    assign read_address[bank] = enqueue_here ? e1_bucket[8:2] : p0_bucket[8:2];

    assign drain_written[bank] = drain_valid && drain_bucket[1:0] == 2'(bank)
                                 && !((enqueue_here || prefetch_read) && read_address[bank] == drain_bucket[8:2]);

    always_comb begin
      if (clear_busy) begin
        write_enable[bank] = 1'b1;
        write_address[bank] = clear_row;
        write_data[bank] = FLOW_RESET_WORD;
      end else begin
        write_enable[bank] = drain_written[bank];
        write_address[bank] = drain_bucket[8:2];
        write_data[bank] = {22'd0, drain_data};
      end
    end

    sram_2p_128x64 u_bank (
      .clk          (clk),
      .read_enable  (read_enable[bank]),
      .read_address (read_address[bank]),
      .read_data    (read_data[bank]),
      .write_enable (write_enable[bank]),
      .write_address(write_address[bank]),
      .write_data   (write_data[bank]),
      .write_mask   ({64{1'b1}})
    );

    always_ff @(posedge clk) begin
      if (checking && !reset)
        assert (!(enqueue_read && prefetch_read)) else $error("flow_table: two reads on bank %0d", bank);
    end
  end

  // Read data with forwarding from pending writes
  // The read buckets load every cycle, unlike the enqueue path's and the
  // prefetch's copies, so synthesis keeps this table's own copy to drive
  // the read muxes. Only the cycle after a read uses them.
  always_ff @(posedge clk) begin
    e2_bucket <= e1_bucket;
    p1_bucket <= p0_bucket;
  end

  assign e2_word = lookup_hit[0] ? lookup_data[0] : read_data[e2_bucket[1:0]][41:0];
  assign p1_word = lookup_hit[1] ? lookup_data[1] : read_data[p1_bucket[1:0]][41:0];

  always_ff @(posedge clk) begin
    if (checking && !reset)
      assert (!(clear_busy && (e1_read_valid || p0_read_valid))) else $error("flow_table: read during the macro clear");
  end

endmodule

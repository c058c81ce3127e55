// Grant collection, skid buffer and output register of one port

module grant_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_gnt_valid,
  input  logic [23:0] port_gnt_data,
  output logic        port_gnt_ready,
  output logic        gnt_valid,
  output logic [23:0] gnt_data,
  input  logic        gnt_ready,
  output logic [32:0] grant_count
);

  // Ready is decided a cycle ahead, so one more grant can land before it
  // falls and six after (the one in the partition output register, then one
  // in the cycle the partition pin sees the fall and in each of the four
  // after it), so ready stays high only while seven entries are free beyond
  // the level and the collect register.
  localparam int DEPTH = 8;
  localparam int IN_FLIGHT = 6;

  // Collect register
  logic        collect_valid;
  logic [23:0] collect_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= port_gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    collect_data <= port_gnt_data;
  end

  // Skid buffer
  wire  [DEPTH-1:0][23:0] skid_data;
  logic [2:0]             write_index;
  logic [2:0]             read_index;
  logic [3:0]             level;
  logic                   skid_empty;
  logic                   output_load;
  logic                   push;
  logic                   pop;

  assign skid_empty = level == 4'd0;

  // gnt_ready drives the output register enable directly, because with a
  // registered ready the held grant would be taken twice.
  assign output_load = !gnt_valid || gnt_ready;
  assign pop = output_load && !skid_empty;
  assign push = collect_valid && !(output_load && skid_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      level <= '0;
    end else begin
      write_index <= write_index + {2'b0, push};
      read_index <= read_index + {2'b0, pop};
      level <= level + {3'b0, push} - {3'b0, pop};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic        entry_clk;
    logic [23:0] stored_data;

    clk_gate u_gate (
      .clk        (clk),
      .enable     ((push && write_index == 3'(entry)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= collect_data;
    end

    assign skid_data[entry] = stored_data;
  end

  // Backpressure to the partition, counting the collect register as pushed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_gnt_ready <= 1'b0;
    end else begin
      port_gnt_ready <= (level + {3'b0, collect_valid}) < 4'(DEPTH - IN_FLIGHT);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
    end else if (output_load) begin
      gnt_valid <= !skid_empty || collect_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      gnt_data <= skid_empty ? collect_data : skid_data[read_index];
    end
  end

  // Grants taken by the buffer manager, counted in two 16-bit halves with
  // the carry a cycle behind, which the register read adds
  logic        taken;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        count_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      count_low <= '0;
      count_high <= '0;
      count_carry <= 1'b0;
    end else begin
      taken <= gnt_valid && gnt_ready;
      {count_carry, count_low} <= {1'b0, count_low} + {16'b0, taken};
      count_high <= count_high + {15'b0, count_carry};
    end
  end

  assign grant_count = {count_carry, count_high, count_low};

  // The checks start at the first reset, because every flop is random
  // before it. Simulation only: nothing else reads this flag.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n)
      assert (!(push && !pop && level == 4'(DEPTH))) else $error("grant_skid: grant pushed into a full skid");
  end

endmodule

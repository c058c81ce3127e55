// Two-entry slot FIFO of one lane and port, on gated clocks

module enq_slot (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [50:0]      write_event,
  input  logic             pop,
  output logic             valid,
  output logic [1:0]       head_select,
  output wire  [1:0][50:0] entry_event
);

  logic [1:0]  entry_valid;
  logic        write_index;
  logic        read_index;
  logic [1:0]  entry_load;
  logic [1:0]  entry_clk;

  // Entry registers
  assign entry_load[0] = write && !write_index;
  assign entry_load[1] = write && write_index;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    clk_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[entry] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[entry])
    );

    logic [50:0] stored_event;

    always_ff @(posedge entry_clk[entry]) begin
      stored_event <= write_event;
    end

    assign entry_event[entry] = stored_event;
  end

  // Pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
    end else begin
      write_index <= write_index ^ write;
      read_index <= read_index ^ pop;
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_load[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (pop && (read_index == entry[0])) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // The arbiter selects an entry directly, which saves a head multiplexer
  assign valid = entry_valid[read_index];
  assign head_select = {read_index, !read_index};

  // The checks start at the first reset, because every flop is random
  // before it. Simulation only: nothing else reads this flag.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n)
      assert (!(write && entry_valid[write_index])) else $error("enq_slot: event written over a waiting one");
  end

endmodule

// Enqueue event distributor. Each of the eight lanes accepts one event a
// cycle and writes it into its own two-entry slot for the event's port, and
// each port takes one event a cycle from its eight lane slots in
// round-robin order. A lane therefore waits only when its own slot for the
// head event's port is full, and an accepted event is in the register at
// the partition pins three cycles later.

module event_dist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       pool_written,
  input  logic [7:0]       enq_valid,
  input  logic [7:0][63:0] enq_data,
  output logic [7:0]       enq_ready,
  input  logic [7:0]       port_enq_ready,
  output logic [7:0]       port_enq_valid,
  output logic [7:0][50:0] port_enq_event,
  output logic [7:0]       clear_done
);

  // Lanes accept nothing until every partition has cleared its macros and
  // every credit pool has been written.
  logic [7:0] port_ready;
  logic       accept_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= '0;
      accept_enable <= 1'b0;
    end else begin
      clear_done <= clear_done | port_ready;
      accept_enable <= (&clear_done) && (&pool_written);
    end
  end

  // Lanes
  logic [7:0][7:0]  lane_write;
  logic [7:0][50:0] lane_event;
  wire  [7:0][7:0]  lane_release;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    enq_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .accept_enable(accept_enable),
      .enq_valid    (enq_valid[lane]),
      .enq_data     (enq_data[lane]),
      .enq_ready    (enq_ready[lane]),
      .slot_release (lane_release[lane]),
      .slot_write   (lane_write[lane]),
      .slot_event   (lane_event[lane])
    );
  end

  // Slots, indexed by port and lane
  logic [7:0][7:0]            slot_valid;
  logic [7:0][7:0][1:0]       slot_head;
  logic [7:0][7:0][1:0][50:0] slot_entry;
  logic [7:0][7:0]            slot_pop;

  for (genvar port = 0; port < 8; port++) begin : gen_port
    for (genvar lane = 0; lane < 8; lane++) begin : gen_slot
      enq_slot u_slot (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (lane_write[lane][port]),
        .write_event(lane_event[lane]),
        .pop        (slot_pop[port][lane]),
        .valid      (slot_valid[port][lane]),
        .head_select(slot_head[port][lane]),
        .entry_event(slot_entry[port][lane])
      );

      assign lane_release[lane][port] = slot_pop[port][lane];
    end

    port_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .port_enq_ready(port_enq_ready[port]),
      .slot_valid    (slot_valid[port]),
      .slot_head     (slot_head[port]),
      .slot_entry    (slot_entry[port]),
      .slot_pop      (slot_pop[port]),
      .port_ready    (port_ready[port]),
      .port_enq_valid(port_enq_valid[port]),
      .port_enq_event(port_enq_event[port])
    );
  end

endmodule

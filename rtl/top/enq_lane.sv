// One enqueue lane: input register, skid buffer and the free-slot counts
// for every port. The lane head goes straight to the slot of its port when
// the lane holds a free-slot count for that port, otherwise it waits in the
// skid and the lane keeps its order. A slot release from a port arbiter
// comes back through a register and counts as free in the cycle it arrives.

module enq_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept_enable,
  input  logic             enq_valid,
  input  logic [63:0]      enq_data,
  output logic             enq_ready,
  input  logic [7:0]       slot_release,
  output logic [7:0]       slot_write,
  output logic [50:0]      slot_event
);

  localparam int SKID_DEPTH = 2;

  // Input register
  logic        in_valid;
  logic [50:0] in_event;
  logic [2:0]  in_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= enq_valid && enq_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_event <= {enq_data[53:52], enq_data[48:0]};
    in_port <= enq_data[51:49];
  end

  // Skid buffer
  wire  [SKID_DEPTH-1:0][50:0] skid_event;
  wire  [SKID_DEPTH-1:0][2:0]  skid_port;
  logic                        skid_write_index;
  logic                        skid_read_index;
  logic [1:0]                  skid_count;
  logic [1:0]                  skid_count_next;
  logic                        skid_empty;
  logic                        skid_push;
  logic                        skid_pop;

  assign skid_empty = skid_count == 2'd0;

  // Lane head
  logic        head_valid;
  logic [50:0] head_event;
  logic [2:0]  head_port;
  logic        head_send;

  assign head_valid = !skid_empty || in_valid;
  assign head_event = skid_empty ? in_event : skid_event[skid_read_index];
  assign head_port = skid_empty ? in_port : skid_port[skid_read_index];

  // Free slots per port
  logic [7:0][1:0] free_count;
  logic [7:0]      release_q;
  logic [7:0]      slot_available;

  for (genvar port = 0; port < 8; port++) begin : gen_port
    assign slot_available[port] = (free_count[port] != 2'd0) || release_q[port];
    assign slot_write[port] = head_send && (head_port == 3'(port));
  end

  assign head_send = head_valid && slot_available[head_port];

  assign slot_event = head_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= slot_release;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (!rst_n) begin
        free_count[port] <= 2'd2;
      end else begin
        free_count[port] <= free_count[port] + {1'b0, release_q[port]} - {1'b0, slot_write[port]};
      end
    end
  end

  // Skid update
  assign skid_pop = head_send && !skid_empty;
  assign skid_push = in_valid && !(skid_empty && head_send);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_index <= '0;
      skid_read_index <= '0;
      skid_count <= '0;
    end else begin
      skid_write_index <= skid_write_index ^ skid_push;
      skid_read_index <= skid_read_index ^ skid_pop;
      skid_count <= skid_count_next;
    end
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : gen_skid
    logic        entry_clk;
    logic [50:0] stored_event;
    logic [2:0]  stored_port;

    clk_gate u_gate (
      .clk        (clk),
      .enable     ((skid_push && skid_write_index == 1'(entry)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_event <= in_event;
      stored_port <= in_port;
    end

    assign skid_event[entry] = stored_event;
    assign skid_port[entry] = stored_port;
  end

  // Ready is registered, so two more events can arrive after the skid
  // reaches its mark: the one in the input register and the one accepted
  // in the cycle ready falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= accept_enable && (skid_count_next <= 2'(SKID_DEPTH - 2));
    end
  end

endmodule

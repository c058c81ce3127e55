// Round-robin arbiter of one port over its eight lane slots

module port_arbiter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_enq_ready,
  input  logic [7:0]            slot_valid,
  input  logic [7:0][1:0]       slot_head,
  input  logic [7:0][1:0][50:0] slot_entry,
  output logic [7:0]            slot_pop,
  output logic                  port_ready,
  output logic                  port_enq_valid,
  output logic [50:0]           port_enq_event
);

  // Partition ready, registered at the top side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= port_enq_ready;
    end
  end

  // Lane choice, first valid lane above the last winner
  logic [7:0] above_last;
  logic [7:0] masked_valid;
  logic [7:0] pick;
  logic       take;

  assign masked_valid = slot_valid & above_last;

  always_comb begin
    if (masked_valid != 8'd0) begin
      pick = masked_valid & (~masked_valid + 8'd1);
    end else begin
      pick = slot_valid & (~slot_valid + 8'd1);
    end
  end

  assign take = port_ready && (slot_valid != 8'd0);
  assign slot_pop = take ? pick : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= 8'hff;
    end else if (take) begin
      above_last <= ~((pick - 8'd1) | pick);
    end
  end

  // Output register at the partition pins
  wire  [15:0][50:0] masked_entry;
  logic [50:0]       selected_event;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
      assign masked_entry[2*lane+entry] = (pick[lane] && slot_head[lane][entry]) ? slot_entry[lane][entry] : 51'd0;
    end
  end

  always_comb begin
    selected_event = '0;
    for (int index = 0; index < 16; index++) begin
      selected_event = selected_event | masked_entry[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enq_valid <= 1'b0;
    end else begin
      port_enq_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    port_enq_event <= selected_event;
  end

endmodule

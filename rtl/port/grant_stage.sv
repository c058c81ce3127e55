// Credit check, pop and the grant register at the pins

module grant_stage
  import coho_port_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        clear_busy,

  input  logic        credit_valid,
  input  logic [15:0] credit_bytes,
  input  logic        return_valid,
  input  logic [13:0] return_length,
  input  logic        grant_open,

  input  logic        head_valid,
  input  logic        head_settled,
  input  logic [8:0]  head_bucket,
  input  logic [13:0] head_size,
  input  logic        head_empty,
  input  logic        head_held,
  output logic        pop,

  output logic [23:0] allowance,
  output logic        gnt_valid,
  output logic [31:0] gnt_data
);

  // A head activated by returned bytes waits up to 32 cycles for the
  // return of the bucket's other outstanding grant, so that the two pieces
  // of a packet that did not fit meet in one grant. A return that joins it
  // ends the wait.
  logic [5:0] hold_count;
  logic       hold_done;

  assign hold_done = hold_count[5];

  always_ff @(posedge clk) begin
    if (reset || !(head_valid && head_held) || pop)
      hold_count <= '0;
    else if (!hold_done)
      hold_count <= hold_count + 6'd1;
  end

  assign pop = head_valid && head_settled && (!head_held || hold_done) && grant_open && !clear_busy
               && fast_at_least(allowance, 24'(head_size));

  // Credit and returned bytes are summed into a register and added a cycle
  // later, after the check of that cycle. Both outcomes of the pop are
  // summed ahead of it, so the pop only selects.
  logic [16:0] income;
  logic [24:0] gained;
  logic [24:0] spent;
  logic [24:0] allowance_sum;

  always_ff @(posedge clk) begin
    if (reset)
      income <= '0;
    else
      income <= 17'(credit_valid ? credit_bytes : 16'd0) + 17'(return_valid ? return_length : 14'd0);
  end

  assign gained = fast_sum(allowance, 24'(income), 1'b0);
  assign spent = fast_sum(gained[23:0], ~24'(head_size), 1'b1);
  assign allowance_sum = pop ? {gained[24] && spent[24], spent[23:0]} : gained;

  always_ff @(posedge clk) begin
    if (reset)
      allowance <= '0;
    else if (allowance_sum[24])
      allowance <= {24{1'b1}};
    else
      allowance <= allowance_sum[23:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gnt_valid <= 1'b0;
      gnt_data <= '0;
    end else begin
      gnt_valid <= pop;
      if (pop)
        gnt_data <= {8'd0, head_empty, head_size, head_bucket};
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
    if (checking && !reset && pop)
      assert (allowance >= 24'(head_size) && head_size != 14'd0)
        else $error("grant_stage: bucket %0d granted %0d bytes against %0d", head_bucket, head_size, allowance);
  end

endmodule

// Ring reset split at the register bus's flops, RTL only
`timescale 1ns/1ps

// The signal that reg_bus's state and ack flops read as the ring reset
`ifndef REG_BUS_RING_RESET
`define REG_BUS_RING_RESET dut.u_reg_bus.ring_rst_n
`endif

module reset_split_tb;

  localparam real CLK_NS = 1.176;
  localparam real RESET_NS = 60.0;
  localparam int READ_BOUND = 40;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ACKNOWLEDGE = 3'd5;

  logic clk = 0;
  logic ring_clk = 0;

  initial forever #(CLK_NS / 2.0) clk = ~clk;
  initial forever #5.0 ring_clk = ~ring_clk;

  logic         rst_n = 1;
  logic         ring_rst_n = 1;
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data = 0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [7:0]   enq_ready;
  logic [7:0]   gnt_valid;
  logic [255:0] gnt_data;
  logic [75:0]  scan_out;

  coho_sch dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .enq_valid     (8'b0),
    .enq_ready     (enq_ready),
    .enq_data      (512'b0),
    .crd_valid     (8'b0),
    .crd_data      (128'b0),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (8'hFF),
    .gnt_data      (gnt_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (76'b0),
    .scan_out      (scan_out)
  );

  int errors;
  int pool_writes;
  bit [7:0] tag;

  function automatic void fail(string text);
    errors++;
    $display("SPLIT FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  always @(posedge clk)
    if (dut.u_reg_bus.pool_write[0])
      pool_writes++;

  // Response frames from the node
  bit [15:0] beats[4];
  int beat_count;
  bit answered;
  bit [31:0] answer;

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid) begin
      beats[beat_count] = ring_out_data;
      beat_count++;
      if (beat_count == 4) begin
        answered = 1;
        answer = {beats[2], beats[3]};
        beat_count = 0;
      end
    end else
      beat_count = 0;
  end

  task automatic send(bit read, bit [15:0] address, bit [31:0] data);
    bit [15:0] frame[4];
    frame = '{{1'b0, read, 6'd0, tag}, address, data[31:16], data[15:0]};
    tag++;
    foreach (frame[i]) begin
      @(negedge ring_clk);
      ring_in_valid = ring_rst_n;
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
  endtask

  // Read the block ID and wait for the answer, in ring cycles
  task automatic read_id(string when);
    int waited;
    answered = 0;
    send(1, 16'h0000, 0);
    waited = 0;
    while (!answered && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!answered)
      fail($sformatf("no answer to a read of ID %s", when));
    else if (answer != 32'h434F4853)
      fail($sformatf("read of ID %s returned %08h", when, answer));
    else if (waited > READ_BOUND)
      fail($sformatf("read of ID %s answered after %0d ring cycles (bound %0d)", when, waited, READ_BOUND));
  endtask

  task automatic pulse_core_reset();
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    repeat (4) @(negedge ring_clk);
  endtask

  // A CREDIT_POOL write held in ACKNOWLEDGE, a ring reset phase ns after a
  // clk edge, and the outcome of one split at the next edge. The flops that
  // miss the reset keep their values, because in ACKNOWLEDGE with the
  // request still seen nothing else changes them. Split 1 keeps ack, split 2
  // keeps state bit 0 and split 3 keeps state bit 2.
  task automatic round(int split, real phase);
    string name;
    string reading;
    bit asynchronous;
    realtime fall;
    name = $sformatf("split %0d at %0.2f ns", split, phase);
    pool_writes = 0;
    fork
      send(0, 16'h0010, 32'd1000);
    join_none
    wait (dut.u_reg_bus.state == ACKNOWLEDGE && dut.u_reg_bus.ack);
    @(posedge clk);
    #(phase);
    ring_rst_n = 0;
    fall = $realtime;
    #0.05;

    // A copy synchronous to clk is still high here, and no flop of the bus can split
    asynchronous = !`REG_BUS_RING_RESET;
    if (asynchronous && split != 0) begin
      @(posedge clk);
      #0.01;
      case (split)
        1: force dut.u_reg_bus.ack = 1'b1;
        2: force dut.u_reg_bus.state = 3'b001;
        default: force dut.u_reg_bus.state = 3'b100;
      endcase
      @(negedge clk);
      release dut.u_reg_bus.ack;
      release dut.u_reg_bus.state;
    end
    #(fall + RESET_NS - $realtime);
    ring_rst_n = 1;
    repeat (4) @(negedge ring_clk);

    reading = asynchronous ? "asynchronously" : "synchronously";
    $display("round %s: reg_bus reads the ring reset %s, bus in state %0d with ack %0b, %0d CREDIT_POOL writes",
             name, reading, dut.u_reg_bus.state, dut.u_reg_bus.ack, pool_writes);
    if (dut.u_reg_bus.state != IDLE || dut.u_reg_bus.ack)
      fail($sformatf("%s: register bus left in state %0d with ack %0b after the ring reset",
                     name, dut.u_reg_bus.state, dut.u_reg_bus.ack));
    if (pool_writes != 1)
      fail($sformatf("%s: the CREDIT_POOL write was applied %0d times", name, pool_writes));
    read_id($sformatf("after %s", name));

    // only a core reset clears a bus that hung
    if (dut.u_reg_bus.state != IDLE || dut.u_reg_bus.ack) begin
      pulse_core_reset();
      read_id($sformatf("after the core reset that follows %s", name));
    end
  endtask

  initial begin
    errors = 0;
    tag = 0;
    beat_count = 0;
    #3.3;
    rst_n = 0;
    ring_rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (4) @(negedge ring_clk);
    read_id("after both resets");

    for (int split = 0; split < 4; split++)
      for (int i = 0; i < 2; i++)
        round(split, i == 0 ? 0.2 : 0.9);

    if (errors == 0)
      $display("SPLIT PASS");
    else
      $display("SPLIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("SPLIT FAIL watchdog");
    $finish;
  end

endmodule

// Four-state reset check: no control output is unknown once reset has acted
`timescale 1ns/1ps

module xprop_tb;

  // Clocks at their specified periods
  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  // The specification's minimum reset length, with both clocks running
  localparam real RESET_NS = 60.0;
  localparam CYCLES_AFTER = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Inputs: every valid low, every data bus unknown, grants accepted
  logic [7:0]   top_enq_ready;
  logic [255:0] top_gnt_data;
  logic [7:0]   top_gnt_valid;
  logic         top_ring_out_valid;
  logic [15:0]  top_ring_out_data;
  logic [75:0]  top_scan_out;

  coho_sch top (
    .clk           (clk),
    .rst_n         (rst_n),
    .enq_valid     (8'h00),
    .enq_ready     (top_enq_ready),
    .enq_data      ({512{1'bx}}),
    .crd_valid     (8'h00),
    .crd_data      ({128{1'bx}}),
    .gnt_valid     (top_gnt_valid),
    .gnt_ready     (8'hff),
    .gnt_data      (top_gnt_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_data  ({16{1'bx}}),
    .ring_out_valid(top_ring_out_valid),
    .ring_out_data (top_ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({76{1'bx}}),
    .scan_out      (top_scan_out)
  );

  // The partition alone, with virtual time at 0
  logic        port_enq_ready;
  logic        port_gnt_valid;
  logic [31:0] port_gnt_data;
  logic        port_rsp_valid;
  logic [15:0] port_rsp_data;
  logic [7:0]  port_scan_out;

  coho_port port (
    .clk          (clk),
    .rst_n        (rst_n),
    .enq_valid    (1'b0),
    .enq_data     ({64{1'bx}}),
    .enq_ready    (port_enq_ready),
    .gnt_valid    (port_gnt_valid),
    .gnt_data     (port_gnt_data),
    .gnt_ready    (1'b1),
    .crd_valid    (1'b0),
    .crd_bytes    ({16{1'bx}}),
    .vtime        (20'd0),
    .reg_req_valid(1'b0),
    .reg_req_data ({16{1'bx}}),
    .reg_rsp_valid(port_rsp_valid),
    .reg_rsp_data (port_rsp_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ({8{1'bx}}),
    .scan_out     (port_scan_out)
  );

  // Control signals: the top's outputs, the valid and ready at every partition's
  // pins in the top, and the standalone partition's outputs
  localparam SIGNALS = 4 + 8 * 9;
  logic [SIGNALS-1:0] control;
  string names [SIGNALS];
  integer first_unknown [SIGNALS];

  always_comb begin
    control[0] = top_ring_out_valid;
    control[1] = port_enq_ready;
    control[2] = port_gnt_valid;
    control[3] = port_rsp_valid;
    control[4 +: 8] = top_enq_ready;
    control[12 +: 8] = top_gnt_valid;
    control[20 +: 8] = top.port_enq_valid;
    control[28 +: 8] = top.port_enq_ready;
    control[36 +: 8] = top.port_gnt_valid;
    control[44 +: 8] = top.port_gnt_ready;
    control[52 +: 8] = top.port_crd_valid;
    control[60 +: 8] = top.port_req_valid;
    control[68 +: 8] = top.port_rsp_valid;
  end

  integer index;
  integer cycle;
  integer unknown_signals;
  integer unknown_at_start;
  integer samples;

  initial begin
    names[0] = "ring_out_valid";
    names[1] = "coho_port enq_ready";
    names[2] = "coho_port gnt_valid";
    names[3] = "coho_port reg_rsp_valid";
    for (index = 0; index < 8; index = index + 1) begin
      names[4 + index] = $sformatf("enq_ready[%0d]", index);
      names[12 + index] = $sformatf("gnt_valid[%0d]", index);
      names[20 + index] = $sformatf("u_port%0d enq_valid", index);
      names[28 + index] = $sformatf("u_port%0d enq_ready", index);
      names[36 + index] = $sformatf("u_port%0d gnt_valid", index);
      names[44 + index] = $sformatf("u_port%0d gnt_ready", index);
      names[52 + index] = $sformatf("u_port%0d crd_valid", index);
      names[60 + index] = $sformatf("u_port%0d reg_req_valid", index);
      names[68 + index] = $sformatf("u_port%0d reg_rsp_valid", index);
    end
    for (index = 0; index < SIGNALS; index = index + 1)
      first_unknown[index] = -1;

    // The start must be unknown, or the check shows nothing
    #(CORE_PERIOD / 4);
    unknown_at_start = 0;
    for (index = 0; index < SIGNALS; index = index + 1)
      if ($isunknown(control[index]))
        unknown_at_start = unknown_at_start + 1;
    $display("start: %0d of %0d control signals unknown before the first clock edge", unknown_at_start, SIGNALS);

    // Both resets from time 0 for the minimum length, then released together
    #(RESET_NS - CORE_PERIOD / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Sample between edges in every core cycle after the release
    samples = 0;
    for (cycle = 0; cycle < CYCLES_AFTER; cycle = cycle + 1) begin
      @(negedge clk);
      samples = samples + 1;
      for (index = 0; index < SIGNALS; index = index + 1)
        if ($isunknown(control[index]) && first_unknown[index] < 0)
          first_unknown[index] = cycle;
    end

    unknown_signals = 0;
    for (index = 0; index < SIGNALS; index = index + 1)
      if (first_unknown[index] >= 0) begin
        unknown_signals = unknown_signals + 1;
        $display("unknown: %s, first %0d cycles after reset", names[index], first_unknown[index]);
      end
    if (unknown_at_start == 0)
      $display("XPROP FAIL: no control signal was unknown at the start");
    else if (unknown_signals)
      $display("XPROP FAIL: %0d of %0d control signals unknown after reset", unknown_signals, SIGNALS);
    else
      $display("XPROP PASS: %0d control signals known in each of %0d cycles after a %0.0f ns reset", SIGNALS, samples, RESET_NS);
    $finish;
  end

endmodule

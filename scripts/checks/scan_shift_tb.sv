// Shifts random data through every traced scan chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_setup.svh"

  localparam CYCLES = LONGEST + 256;
  localparam WINDOW = 64;
  localparam STRIDE = CYCLES + 1;

  reg tester_clock = 1'b0;
  reg [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  integer chain_in [0:CHAINS-1];
  integer chain_out [0:CHAINS-1];
  integer chain_length [0:CHAINS-1];
  integer chain_invert [0:CHAINS-1];

  // Bits driven before each rising edge, and seen after it
  reg driven [0:SCAN_WIDTH*STRIDE-1];
  reg seen [0:SCAN_WIDTH*STRIDE-1];

  `include "scan_dut.svh"

  // 100 MHz shift clock
  always #5 tester_clock = ~tester_clock;

  integer cycle;
  integer bit_index;
  integer chain;
  integer errors;
  integer unknown;
  integer failed;
  integer first_error;
  integer delay;
  integer invert;
  integer found_delay;
  integer found_invert;
  integer agreeing;
  integer out_bit;
  reg expected;
  string polarity;
  string observed;

  initial begin
    `include "scan_chains.svh"
    failed = 0;

    // Shift
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (bit_index = 0; bit_index < SCAN_WIDTH; bit_index = bit_index + 1) begin
        scan_in[bit_index] = $random;
        driven[bit_index*STRIDE + cycle] = scan_in[bit_index];
      end
      @(posedge tester_clock);
      @(negedge tester_clock);
      for (bit_index = 0; bit_index < SCAN_WIDTH; bit_index = bit_index + 1)
        seen[bit_index*STRIDE + cycle + 1] = scan_out[bit_index];
    end

    // Compare each chain's output with its input, delayed by its length
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = 0;
      unknown = 0;
      first_error = -1;
      out_bit = chain_out[chain];
      if (chain_invert[chain] != 0)
        polarity = "inverted";
      else
        polarity = "not inverted";
      if (out_bit < 0) begin
        $display("chain %0d: scan_in[%0d] reaches no scan output", chain, chain_in[chain]);
        failed = failed + 1;
      end else begin
        for (cycle = chain_length[chain]; cycle <= CYCLES; cycle = cycle + 1) begin
          expected = driven[chain_in[chain]*STRIDE + cycle - chain_length[chain]] ^ (chain_invert[chain] != 0);
          if (seen[out_bit*STRIDE + cycle] !== expected) begin
            errors = errors + 1;
            if (seen[out_bit*STRIDE + cycle] !== 1'b0 && seen[out_bit*STRIDE + cycle] !== 1'b1)
              unknown = unknown + 1;
            if (first_error < 0)
              first_error = cycle;
          end
        end
        if (errors == 0) begin
          $display("chain %0d: scan_in[%0d] -> scan_out[%0d] %0d flops, %s, %0d bits checked",
                   chain, chain_in[chain], out_bit, chain_length[chain], polarity,
                   CYCLES + 1 - chain_length[chain]);
        end else begin
          failed = failed + 1;

          // Look for the delay and polarity that the netlist really shifts with
          found_delay = -1;
          found_invert = 0;
          for (delay = 0; delay <= CYCLES - WINDOW && found_delay < 0; delay = delay + 1)
            for (invert = 0; invert < 2 && found_delay < 0; invert = invert + 1) begin
              agreeing = 0;
              for (cycle = CYCLES + 1 - WINDOW; cycle <= CYCLES; cycle = cycle + 1)
                if (seen[out_bit*STRIDE + cycle] === (driven[chain_in[chain]*STRIDE + cycle - delay] ^ (invert != 0)))
                  agreeing = agreeing + 1;
              if (agreeing == WINDOW) begin
                found_delay = delay;
                found_invert = invert;
              end
            end
          if (found_delay >= 0) begin
            if (found_invert != 0)
              observed = "inverted";
            else
              observed = "not inverted";
            $display("chain %0d: scan_in[%0d] -> scan_out[%0d] expected %0d flops, %s, but shifts in %0d cycles, %s (%0d of %0d bits wrong, first after %0d cycles)",
                     chain, chain_in[chain], out_bit, chain_length[chain], polarity,
                     found_delay, observed, errors, CYCLES + 1 - chain_length[chain], first_error);
          end else begin
            $display("chain %0d: scan_in[%0d] -> scan_out[%0d] expected %0d flops, %s, but no delay fits (%0d of %0d bits wrong, %0d unknown, first after %0d cycles)",
                     chain, chain_in[chain], out_bit, chain_length[chain], polarity,
                     errors, CYCLES + 1 - chain_length[chain], unknown, first_error);
          end
        end
      end
    end

    if (CHAINS == 0) begin
      $display("SHIFT FAIL: no chain to shift");
    end else if (failed) begin
      $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SHIFT PASS: %0d chains, longest %0d flops", CHAINS, LONGEST);
    end
    $finish;
  end
endmodule

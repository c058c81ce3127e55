// Scan faults for the project's scan checks. Chain 0 has a flop whose scan
// enable is tied low, chain 1 crosses from clk to ring_clk, and most cells are SLVT.
module scan_faults (
  input        clk,
  input        ring_clk,
  input        rst_n,
  input        scan_en,
  input        test_mode,
  input  [1:0] scan_in,
  output [1:0] scan_out
);

  wire low;
  wire chain0_stage0;
  wire chain0_stage1;
  wire chain0_stage2;
  wire chain1_stage0;
  wire chain1_stage1;
  wire ring_clk_buffered;

  TIELOx1_ASAP7_75t_SL u_tie (.L(low));

  // Chain 0: the middle flop takes D while shifting
  SDFHx1_ASAP7_75t_SL u_chain0_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_stage0));
  SDFHx1_ASAP7_75t_SL u_chain0_flop1 (.CLK(clk), .D(low), .SE(low), .SI(chain0_stage0), .QN(chain0_stage1));
  SDFHx1_ASAP7_75t_SL u_chain0_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_stage1), .QN(chain0_stage2));
  BUFx2_ASAP7_75t_SL u_chain0_out (.A(chain0_stage2), .Y(scan_out[0]));

  // Chain 1: one flop on each clock
  BUFx2_ASAP7_75t_L u_ring_buffer (.A(ring_clk), .Y(ring_clk_buffered));
  SDFHx1_ASAP7_75t_L u_chain1_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_stage0));
  SDFHx1_ASAP7_75t_SL u_chain1_flop1 (.CLK(ring_clk_buffered), .D(low), .SE(scan_en), .SI(chain1_stage0), .QN(chain1_stage1));
  INVx1_ASAP7_75t_SL u_chain1_out (.A(chain1_stage1), .Y(scan_out[1]));

endmodule

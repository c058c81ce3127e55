// Bad input for the port buffer check: valid_in reaches an AND2 with no buffer,
// and far_in has its buffer 28 um from the pin.
module bare_input_port (clk, data_in, valid_in, far_in, data_out, far_out);
  input clk;
  input data_in;
  input valid_in;
  input far_in;
  output data_out;
  output far_out;
  wire data_buffered;
  wire far_buffered;
  wire gated;
  BUFx4_ASAP7_75t_L port_buffer_data_in (.A(data_in), .Y(data_buffered));
  BUFx4_ASAP7_75t_L port_buffer_far_in (.A(far_in), .Y(far_buffered));
  AND2x2_ASAP7_75t_R u_gate (.A(data_buffered), .B(valid_in), .Y(gated));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(gated), .QN(data_out));
  DFFHQNx1_ASAP7_75t_L u_far_flop (.CLK(clk), .D(far_buffered), .QN(far_out));
endmodule

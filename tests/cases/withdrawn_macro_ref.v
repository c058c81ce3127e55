// Flow-state table of the withdrawn architecture: one 256x128 macro, two buckets a word
module flow_table_withdrawn (
  input  logic         clk,
  input  logic [7:0]   read_address,
  input  logic [7:0]   write_address,
  input  logic         write_enable,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk(clk),
    .rd_out(read_data),
    .addr_in(write_enable ? write_address : read_address),
    .we_in(write_enable),
    .wd_in(write_data),
    .ce_in(1'b1)
  );

endmodule

// Credit accounting for the eight ports

module credit_acct (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       crd_valid,
  input  logic [7:0][15:0] crd_data,
  input  logic [7:0]       pool_write,
  input  logic [23:0]      pool_value,
  output logic [7:0]       port_crd_valid,
  output logic [7:0][15:0] port_crd_bytes,
  output logic [7:0]       pool_written,
  output logic [7:0][23:0] pool_total,
  output logic [7:0][32:0] credit_returned
);

  for (genvar port = 0; port < 8; port++) begin : gen_port
    credit_port u_credit (
      .clk            (clk),
      .rst_n          (rst_n),
      .crd_valid      (crd_valid[port]),
      .crd_data       (crd_data[port]),
      .pool_write     (pool_write[port]),
      .pool_value     (pool_value),
      .port_crd_valid (port_crd_valid[port]),
      .port_crd_bytes (port_crd_bytes[port]),
      .pool_written   (pool_written[port]),
      .pool_total     (pool_total[port]),
      .credit_returned(credit_returned[port])
    );
  end

endmodule

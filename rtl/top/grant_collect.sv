// Grant collection for the eight ports

module grant_collect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       port_gnt_valid,
  input  logic [7:0][23:0] port_gnt_data,
  output logic [7:0]       port_gnt_ready,
  output logic [7:0]       gnt_valid,
  output logic [7:0][23:0] gnt_data,
  input  logic [7:0]       gnt_ready,
  output logic [7:0][32:0] grant_count
);

  for (genvar port = 0; port < 8; port++) begin : gen_port
    grant_skid u_skid (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .port_gnt_valid(port_gnt_valid[port]),
      .port_gnt_data (port_gnt_data[port]),
      .port_gnt_ready(port_gnt_ready[port]),
      .gnt_valid     (gnt_valid[port]),
      .gnt_data      (gnt_data[port]),
      .gnt_ready     (gnt_ready[port]),
      .grant_count   (grant_count[port])
    );
  end

endmodule

// Global virtual time and its rate register

module vtime_gen (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rate_write,
  input  logic [8:0]       rate_value,
  output logic [8:0]       rate,
  output logic [19:0]      vtime,
  output logic [19:0]      port_vtime,
  output logic [19:0]      upper_vtime
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate <= 9'd16;
      vtime <= '0;
    end else begin
      if (rate_write) begin
        rate <= rate_value;
      end
      vtime <= vtime + {11'b0, rate};
    end
  end

  // Register to the partitions, and a second one between the rows for the
  // upper row, which therefore sees V a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_vtime <= '0;
      upper_vtime <= '0;
    end else begin
      port_vtime <= vtime;
      upper_vtime <= port_vtime;
    end
  end

endmodule

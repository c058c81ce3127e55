// Credit accounting of one port: MAC returns, pool loading and statistics

module credit_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crd_valid,
  input  logic [15:0] crd_data,
  input  logic        pool_write,
  input  logic [23:0] pool_value,
  output logic        port_crd_valid,
  output logic [15:0] port_crd_bytes,
  output logic        pool_written,
  output logic [23:0] pool_total,
  output logic [31:0] credit_returned
);

  // Input register
  logic        return_valid;
  logic [15:0] return_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= crd_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_bytes <= crd_data;
  end

  // Returns count only once the pool has been written
  logic return_accept;

  assign return_accept = return_valid && pool_written;

  // Pool in 16-bit parts. The pending amount fits 24 bits because software
  // keeps a port's credit within the partition's 24-bit allowance.
  logic [23:0] pool_pending;
  logic        part_send;
  logic [15:0] part_bytes;

  assign part_send = !return_accept && (pool_pending != 24'd0);
  assign part_bytes = (pool_pending[23:16] != 8'd0) ? 16'hffff : pool_pending[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_pending <= '0;
      pool_written <= 1'b0;
      pool_total <= '0;
      credit_returned <= '0;
    end else begin
      pool_pending <= pool_pending - (part_send ? {8'b0, part_bytes} : 24'd0) + (pool_write ? pool_value : 24'd0);
      pool_written <= pool_written || pool_write;
      pool_total <= pool_total + (pool_write ? pool_value : 24'd0);
      credit_returned <= credit_returned + (return_accept ? {16'b0, return_bytes} : 32'd0);
    end
  end

  // Register at the partition pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_crd_valid <= 1'b0;
    end else begin
      port_crd_valid <= return_accept || part_send;
    end
  end

  always_ff @(posedge clk) begin
    port_crd_bytes <= return_accept ? return_bytes : part_bytes;
  end

endmodule

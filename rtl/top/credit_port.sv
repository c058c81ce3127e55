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
  output logic [32:0] credit_returned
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

  // Pool writes are registered here, next to the port, because the write
  // value comes from the register bus at the west end of the strip
  logic        pool_load;
  logic [23:0] pool_load_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_load <= 1'b0;
    end else begin
      pool_load <= pool_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pool_write) begin
      pool_load_value <= pool_value;
    end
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
    end else begin
      pool_pending <= pool_pending - (part_send ? {8'b0, part_bytes} : 24'd0) + (pool_load ? pool_load_value : 24'd0);
      pool_written <= pool_written || pool_load;
      pool_total <= pool_total + (pool_load ? pool_load_value : 24'd0);
    end
  end

  // Returned bytes in two 16-bit halves. The carry out of the low half
  // reaches the high half a cycle later. It goes out with the halves, and
  // the register read adds it, so a read never sees the halves apart.
  logic [15:0] returned_low;
  logic [15:0] returned_high;
  logic        returned_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_low <= '0;
      returned_high <= '0;
      returned_carry <= 1'b0;
    end else begin
      {returned_carry, returned_low} <= {1'b0, returned_low} + (return_accept ? {1'b0, return_bytes} : 17'd0);
      returned_high <= returned_high + {15'b0, returned_carry};
    end
  end

  assign credit_returned = {returned_carry, returned_high, returned_low};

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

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

  // Credit on its way to the partition. Pool writes and accepted returns
  // join one count, which sends up to 65,535 bytes a cycle with the older
  // bytes first, so returns in every cycle cannot hold a pool write back.
  // The count saturates at 24 bits like the partition's allowance.
  logic [23:0] credit_pending;
  logic [15:0] return_add;
  logic [23:0] pool_add;
  logic        low_carry;
  logic [15:0] low_sum;
  logic        credit_over;
  logic [15:0] credit_send;
  logic [24:0] credit_left;
  logic [23:0] credit_next;

  assign return_add = return_accept ? return_bytes : 16'd0;
  assign pool_add = pool_load ? pool_load_value : 24'd0;

  // Sent this cycle
  assign {low_carry, low_sum} = {1'b0, credit_pending[15:0]} + {1'b0, return_add};
  assign credit_over = low_carry || credit_pending[23:16] != 8'd0;
  assign credit_send = credit_over ? 16'hffff : low_sum;

  // Left in the count, computed beside the send decision. It is used only
  // when 65,535 bytes are sent, so it is never negative.
  assign credit_left = {1'b0, credit_pending} + {9'b0, return_add} + {1'b0, pool_add} - 25'd65535;
  assign credit_next = !credit_over ? pool_add : credit_left[24] ? 24'hffffff : credit_left[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= '0;
      pool_written <= 1'b0;
      pool_total <= '0;
    end else begin
      credit_pending <= credit_next;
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
      port_crd_valid <= return_accept || credit_pending != 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    port_crd_bytes <= credit_send;
  end

endmodule

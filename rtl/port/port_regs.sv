// Partition registers, local virtual time and record access requests

module port_regs
  import coho_port_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             clear_busy,

  input  logic             req_valid,
  input  logic [15:0]      req_data,
  output logic             rsp_valid,
  output logic [15:0]      rsp_data,

  input  logic [19:0]      vtime,
  input  logic             pop,
  input  logic [19:0]      popped_tag,
  input  logic [23:0]      allowance,

  output logic [7:0][13:0] quantum,
  output logic             quantum_write,
  output logic [31:0]      seed0,
  output logic [31:0]      seed1,

  output logic [19:0]      base,
  output logic [19:0]      local_tag,
  output logic             crossing,

  output logic             access_valid,
  output logic [1:0]       access_kind,
  output logic [8:0]       access_bucket,
  output logic [7:0]       access_weight,
  output logic [17:0]      access_quantum_weight,
  input  logic             access_taken,
  input  logic             access_done,
  input  logic [31:0]      access_data
);

  // Local time follows V and jumps up to every granted tag ahead of it
  logic [19:0] vtime_last;
  logic [19:0] local_time;
  logic [1:0]  quarter;
  logic [19:0] vtime_step;
  logic [19:0] local_distance;

  assign vtime_step = vtime - vtime_last;
  assign base = {quarter - 2'd1, 18'd0};
  assign crossing = local_time[19:18] != quarter;
  assign local_distance = local_time - base;
  assign local_tag = (local_distance > TAG_LIMIT) ? TAG_LIMIT : local_distance;

  always_ff @(posedge clk) begin
    vtime_last <= vtime;
    if (reset) begin
      local_time <= vtime;
      quarter <= vtime[19:18];
    end else begin
      if (pop && popped_tag > local_tag)
        local_time <= popped_tag + base + vtime_step;
      else
        local_time <= local_time + vtime_step;
      if (crossing)
        quarter <= quarter + 2'd1;
    end
  end

  // Request beats: operation and offset, data high, data low
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  typedef enum logic [2:0] {
    COLLECT,
    PRODUCT,
    ACCESS,
    WAIT,
    RESPOND_HIGH,
    RESPOND_LOW
  } state_t;

  state_t      state;
  logic [1:0]  beat;
  logic [1:0]  operation;
  logic [11:0] offset;
  logic [15:0] data_high;
  logic [31:0] request_data;
  logic [31:0] response;
  logic        executing;

  assign request_data = {data_high, req_data};
  assign executing = state == COLLECT && req_valid && beat == 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '0;
    end else if (req_valid && state == COLLECT) begin
      beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
      if (beat == 2'd0) begin
        operation <= req_data[15:14];
        offset <= req_data[11:0];
      end
      if (beat == 2'd1)
        data_high <= req_data;
    end
  end

  // Offsets 0x200 to 0x7FF reach bucket records
  logic       record_access;
  logic [1:0] record_kind;
  logic [7:0] written_weight;

  always_comb begin
    record_access = 1'b0;
    record_kind = 2'd0;
    case (offset[11:9])
      3'd1: begin
        record_access = operation == OP_WRITE || operation == OP_READ;
        record_kind = (operation == OP_WRITE) ? 2'd0 : 2'd1;
      end
      3'd2: begin
        record_access = operation == OP_READ;
        record_kind = 2'd2;
      end
      3'd3: begin
        record_access = operation == OP_READ;
        record_kind = 2'd3;
      end
      default: begin
        record_access = 1'b0;
      end
    endcase
  end

  assign written_weight = (request_data[7:0] == 8'd0) ? 8'd1 : request_data[7:0];

  // Plain registers
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (offset[11:4] == 8'd0) begin
      if (offset[3] == 1'b0)
        register_value = 32'(quantum[offset[2:0]]);
      else if (offset[3:0] == 4'h8)
        register_value = seed0;
      else if (offset[3:0] == 4'h9)
        register_value = seed1;
      else if (offset[3:0] == 4'hA)
        register_value = 32'(allowance);
      else if (offset[3:0] == 4'hB)
        register_value = 32'(local_time);
      else if (offset[3:0] == 4'hC)
        register_value = 32'(clear_busy);
    end
  end

  assign quantum_write = executing && operation == OP_WRITE && offset[11:3] == 9'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < 8; c++)
        quantum[c] <= 14'd9216;
      seed0 <= 32'h0000_0000;
      seed1 <= 32'h9E37_79B9;
    end else if (executing && operation == OP_WRITE) begin
      if (offset[11:3] == 9'd0)
        quantum[offset[2:0]] <= request_data[13:0];
      if (offset == 12'h008)
        seed0 <= request_data;
      if (offset == 12'h009)
        seed1 <= request_data;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= COLLECT;
    end else begin
      case (state)
        COLLECT: begin
          if (executing && record_access)
            state <= PRODUCT;
          else if (executing)
            state <= RESPOND_HIGH;
        end
        PRODUCT: begin
          state <= ACCESS;
        end
        ACCESS: begin
          if (access_taken)
            state <= WAIT;
        end
        WAIT: begin
          if (access_done)
            state <= RESPOND_HIGH;
        end
        RESPOND_HIGH: begin
          state <= RESPOND_LOW;
        end
        default: begin
          state <= COLLECT;
        end
      endcase
    end
  end

  logic [13:0] access_quantum;

  always_ff @(posedge clk) begin
    if (executing) begin
      access_quantum <= quantum[offset[8:6]];
      access_kind <= record_kind;
      access_bucket <= offset[8:0];
      access_weight <= written_weight;
      if (operation == OP_READ)
        response <= register_value;
      else
        response <= request_data;
    end
    if (state == PRODUCT)
      access_quantum_weight <= saturate_product(fast_product(access_quantum, access_weight));
    if (state == WAIT && access_done && access_kind != 2'd0)
      response <= access_data;
  end

  assign access_valid = state == ACCESS;

  // Response beats at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
    end else begin
      rsp_valid <= state == RESPOND_HIGH || state == RESPOND_LOW;
      if (state == RESPOND_HIGH)
        rsp_data <= response[31:16];
      else if (state == RESPOND_LOW)
        rsp_data <= response[15:0];
      else
        rsp_data <= '0;
    end
  end

endmodule

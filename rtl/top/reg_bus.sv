// Core side of the register ring handshake. A request is taken once its req
// is seen through the synchronizer, served from the top registers or sent to
// a partition as three request beats, and answered by holding the read data
// and raising ack until req falls. An access cut off by a ring reset still
// runs to its end inside the core, but its ack is never raised.

module reg_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_rst_n,
  input  logic             request,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_data,
  output logic             ack,
  output logic [31:0]      read_data,
  input  logic [8:0]       vtime_rate,
  input  logic [19:0]      vtime,
  input  logic [7:0]       pool_written,
  input  logic [7:0]       clear_done,
  input  logic [7:0][23:0] pool_total,
  input  logic [7:0][32:0] credit_returned,
  input  logic [7:0][32:0] grant_count,
  output logic             rate_write,
  output logic [7:0]       pool_write,
  output logic [23:0]      write_value,
  output logic [7:0]       port_req_valid,
  output logic [1:0][15:0] port_req_data,
  input  logic [7:0]       port_rsp_valid,
  input  logic [7:0][15:0] port_rsp_data
);

  localparam logic [31:0] BLOCK_ID = 32'h434f4853;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TOP_ACCESS,
    PORT_REQUEST,
    PORT_RESPONSE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        cancelled;
  logic [1:0]  beat;

  // Request from the ring node
  logic request_seen;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_seen)
  );

  // Partition responses, registered at the top side
  logic [7:0]       response_valid;
  logic [7:0][15:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= port_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= port_rsp_data;
  end

  // Address decode
  logic [2:0]  access_port;
  logic [2:0]  register_index;
  logic        response_beat;
  logic [15:0] response_word;

  assign access_port = access_address[14:12];
  assign register_index = access_address[2:0];
  assign response_beat = response_valid[access_port];
  assign response_word = response_data[access_port];

  // The read selects are decoded in DECODE, a cycle ahead of their use,
  // so the read in TOP_ACCESS is a plain AND-OR of the sources.
  typedef enum int {
    READ_ID,
    READ_RATE,
    READ_VTIME,
    READ_STATUS,
    READ_POOL,
    READ_RETURNED,
    READ_COUNT,
    READ_SOURCES
  } read_source_t;

  logic [READ_SOURCES-1:0] read_select;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      read_select[READ_ID] <= access_address == 16'h0000;
      read_select[READ_RATE] <= access_address == 16'h0001;
      read_select[READ_VTIME] <= access_address == 16'h0002;
      read_select[READ_STATUS] <= access_address == 16'h0003;
      read_select[READ_POOL] <= access_address[15:3] == 13'h0002;
      read_select[READ_RETURNED] <= access_address[15:3] == 13'h0004;
      read_select[READ_COUNT] <= access_address[15:3] == 13'h0006;
    end
  end

  // A statistic comes as its two halves and the carry between them
  logic [32:0] statistic;
  logic [31:0] statistic_value;

  assign statistic = ({33{read_select[READ_RETURNED]}} & credit_returned[register_index])
                     | ({33{read_select[READ_COUNT]}} & grant_count[register_index]);
  assign statistic_value = {statistic[31:16] + {15'b0, statistic[32]}, statistic[15:0]};

  logic [31:0] top_read;

  assign top_read = ({32{read_select[READ_ID]}} & BLOCK_ID)
                    | ({32{read_select[READ_RATE]}} & {23'b0, vtime_rate})
                    | ({32{read_select[READ_VTIME]}} & {12'b0, vtime})
                    | ({32{read_select[READ_STATUS]}} & {16'b0, clear_done, pool_written})
                    | ({32{read_select[READ_POOL]}} & {8'b0, pool_total[register_index]})
                    | statistic_value;

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      cancelled <= 1'b0;
      beat <= '0;
    end else begin
      if (!ring_rst_n && state != IDLE) begin
        cancelled <= 1'b1;
      end
      case (state)
        IDLE: begin
          cancelled <= 1'b0;
          beat <= '0;
          if (request_seen && ring_rst_n) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (access_address[15]) begin
            state <= PORT_REQUEST;
          end else begin
            state <= TOP_ACCESS;
          end
        end
        TOP_ACCESS: begin
          state <= ACKNOWLEDGE;
          ack <= ring_rst_n && !cancelled;
        end
        PORT_REQUEST: begin
          beat <= beat + 2'd1;
          if (beat == 2'd2) begin
            state <= PORT_RESPONSE;
            beat <= '0;
          end
        end
        PORT_RESPONSE: begin
          if (response_beat) begin
            beat <= beat + 2'd1;
            if (beat == 2'd1) begin
              state <= ACKNOWLEDGE;
              ack <= ring_rst_n && !cancelled;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (!ack || !request_seen || !ring_rst_n) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          ack <= 1'b0;
        end
      endcase
    end
  end

  // The ring side holds its request fields while req is high, so they are
  // taken once, in the cycle the access starts.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (state == TOP_ACCESS) begin
      read_data <= top_read;
    end else if (state == PORT_RESPONSE && response_beat && beat == 2'd0) begin
      read_data[31:16] <= response_word;
    end else if (state == PORT_RESPONSE && response_beat) begin
      read_data[15:0] <= response_word;
    end
  end

  // Top register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_write <= 1'b0;
      pool_write <= '0;
    end else begin
      rate_write <= state == TOP_ACCESS && access_write && access_address == 16'h0001;
      for (int port = 0; port < 8; port++) begin
        pool_write[port] <= state == TOP_ACCESS && access_write && access_address == 16'h0010 + 16'(port);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_value <= access_data[23:0];
  end

  // Request beats to the partition
  logic [15:0] request_beat;

  always_comb begin
    case (beat)
      2'd0: request_beat = {access_write ? 2'b01 : 2'b10, 2'b00, access_address[11:0]};
      2'd1: request_beat = access_data[31:16];
      default: request_beat = access_data[15:0];
    endcase
  end

  // The upper row (odd ports) takes the beats through a second register,
  // which stands between the rows, so the far partitions are reached in two
  // short hops.
  logic [7:0]  request_valid;
  logic [15:0] request_word;
  logic [3:0]  upper_valid;
  logic [15:0] upper_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      upper_valid <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        request_valid[port] <= state == PORT_REQUEST && access_port == port[2:0];
      end
      for (int column = 0; column < 4; column++) begin
        upper_valid[column] <= request_valid[2 * column + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    request_word <= request_beat;
    upper_word <= request_word;
  end

  for (genvar column = 0; column < 4; column++) begin : gen_column
    assign port_req_valid[2 * column] = request_valid[2 * column];
    assign port_req_valid[2 * column + 1] = upper_valid[column];
  end

  assign port_req_data[0] = request_word;
  assign port_req_data[1] = upper_word;

endmodule

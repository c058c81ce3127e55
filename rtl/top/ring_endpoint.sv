// Register ring node on ring_clk. Every beat that is not for this node is
// passed on one ring_clk cycle after it arrives, with the hop count of a
// request lowered by one. A request with hop count 0 is captured, handed to
// the core through a request and acknowledge handshake, and answered with a
// response frame. The node starts no core request while the previous
// acknowledge is still high or the core is in reset.

module ring_endpoint (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        ack,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;

  // Acknowledge from the core
  logic ack_seen;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk     (ring_clk),
    .data_in (ack),
    .data_out(ack_seen)
  );

  // Frame position at the input
  logic [1:0] in_beat;
  logic       forward_frame;
  logic       first_beat;
  logic       is_request;
  logic       addressed;
  logic       forward_now;
  logic [5:0] hop_count;

  assign first_beat = ring_in_valid && in_beat == 2'd0;
  assign is_request = !ring_in_data[15];
  assign hop_count = ring_in_data[13:8];
  assign addressed = first_beat && is_request && hop_count == 6'd0;
  assign forward_now = ring_in_valid && (first_beat ? !addressed : forward_frame);

  // The decoder has no reset because it follows ring_in_valid, which is low
  // while the ring is in reset. It therefore runs while the reset
  // synchronizer releases, and a frame that starts in the first ring_clk
  // cycle after ring_rst_n rises is still seen.
  always_ff @(posedge ring_clk) begin
    in_beat <= ring_in_valid ? in_beat + 2'd1 : 2'd0;
    if (first_beat) begin
      forward_frame <= !addressed;
    end
  end

  // Request capture and handshake
  logic [7:0]  request_tag;
  logic [31:0] response_data;
  logic [1:0]  out_beat;
  logic        respond_now;

  assign respond_now = state == RESPOND && !forward_now;

  // A ring reset cancels the core request and the response. Capture goes on
  // through the reset, but a frame that completes before the reset ends is
  // dropped in REQUEST.
  always_ff @(posedge ring_clk) begin
    case (state)
      IDLE: begin
        if (addressed) begin
          state <= CAPTURE;
        end
      end
      CAPTURE: begin
        if (!ring_in_valid) begin
          state <= IDLE;
        end else if (in_beat == 2'd3) begin
          state <= REQUEST;
        end
      end
      REQUEST: begin
        if (!ring_rst_n || !core_rst_n) begin
          state <= IDLE;
        end else if (request && ack_seen) begin
          state <= RESPOND;
          out_beat <= '0;
        end
      end
      RESPOND: begin
        if (!ring_rst_n) begin
          state <= IDLE;
        end else if (respond_now) begin
          out_beat <= out_beat + 2'd1;
          if (out_beat == 2'd3) begin
            state <= IDLE;
          end
        end
      end
      default: begin
        state <= IDLE;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_rst_n || state != REQUEST) begin
      request <= 1'b0;
    end else if (!request) begin
      request <= !ack_seen;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  // Request fields, held while req is high
  always_ff @(posedge ring_clk) begin
    if (state == IDLE && addressed) begin
      request_write <= !ring_in_data[14];
      request_tag <= ring_in_data[7:0];
    end
    if (state == CAPTURE && in_beat == 2'd1) begin
      request_address <= ring_in_data;
    end
    if (state == CAPTURE && in_beat == 2'd2) begin
      request_data[31:16] <= ring_in_data;
    end
    if (state == CAPTURE && in_beat == 2'd3) begin
      request_data[15:0] <= ring_in_data;
    end
  end

  // The core holds read_data while ack is high, so it is taken here once.
  always_ff @(posedge ring_clk) begin
    if (state == REQUEST && request && ack_seen) begin
      response_data <= request_write ? request_data : read_data;
    end
  end

  // Output register, forwarding first
  logic [15:0] forward_data;
  logic [15:0] response_beat;

  assign forward_data = (first_beat && is_request) ? {ring_in_data[15:14], hop_count - 6'd1, ring_in_data[7:0]} : ring_in_data;

  always_comb begin
    case (out_beat)
      2'd0: response_beat = {1'b1, !request_write, 6'd0, request_tag};
      2'd1: response_beat = request_address;
      2'd2: response_beat = response_data[31:16];
      default: response_beat = response_data[15:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= forward_now || respond_now;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= forward_now ? forward_data : response_beat;
  end

endmodule

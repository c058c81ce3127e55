// Coho-SCH top level: eight port partitions and the shared units around them

module coho_sch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   enq_valid,
  output logic [7:0]   enq_ready,
  input  logic [511:0] enq_data,
  input  logic [7:0]   crd_valid,
  input  logic [127:0] crd_data,
  output logic [7:0]   gnt_valid,
  input  logic [7:0]   gnt_ready,
  output logic [255:0] gnt_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [75:0]  scan_in,
  output logic [75:0]  scan_out
);

  // Resets, each synchronized into both domains
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic core_rst_ring_sync_n;
  logic ring_rst_core_sync_n;

  rst_sync u_core_rst (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  rst_sync u_ring_rst (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  rst_sync u_core_rst_ring (
    .clk      (ring_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_ring_sync_n)
  );

  rst_sync u_ring_rst_core (
    .clk      (clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_core_sync_n)
  );

  // Reset registers. A synchronizer output falls with its pin, and flops
  // that took it as data could see it on different edges, so the logic of
  // each domain takes every reset from a register behind its synchronizer.
  // The core reset register also stages the partitions' reset.
  logic core_rst_n;
  logic ring_rst_core_n;
  logic ring_rst_ring_n;
  logic core_rst_ring_n;

  always_ff @(posedge clk) begin
    core_rst_n <= core_rst_sync_n;
    ring_rst_core_n <= ring_rst_core_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_ring_n <= ring_rst_sync_n;
    core_rst_ring_n <= core_rst_ring_sync_n;
  end

  // Enqueue distribution
  logic [7:0]       port_enq_valid;
  logic [7:0][50:0] port_enq_event;
  logic [7:0]       port_enq_ready;
  logic [7:0][63:0] port_enq_data;
  logic [7:0]       pool_written;
  logic [7:0]       clear_done;

  event_dist u_event_dist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pool_written  (pool_written),
    .enq_valid     (enq_valid),
    .enq_data      (enq_data),
    .enq_ready     (enq_ready),
    .port_enq_ready(port_enq_ready),
    .port_enq_valid(port_enq_valid),
    .port_enq_event(port_enq_event),
    .clear_done    (clear_done)
  );

  // The slots drop the port field, so each partition gets its own number back.
  for (genvar port = 0; port < 8; port++) begin : gen_enq_word
    assign port_enq_data[port] = {10'b0, port_enq_event[port][50:49], 3'(port), port_enq_event[port][48:0]};
  end

  // Virtual time
  logic        rate_write;
  logic [8:0]  vtime_rate;
  logic [19:0] vtime;
  logic [19:0] port_vtime;
  logic [19:0] upper_vtime;
  logic [23:0] write_value;

  vtime_gen u_vtime_gen (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rate_write (rate_write),
    .rate_value (write_value[8:0]),
    .rate       (vtime_rate),
    .vtime      (vtime),
    .port_vtime (port_vtime),
    .upper_vtime(upper_vtime)
  );

  // Credit accounting
  logic [7:0]       pool_write;
  logic [7:0]       port_crd_valid;
  logic [7:0][15:0] port_crd_bytes;
  logic [7:0][23:0] pool_total;
  logic [7:0][32:0] credit_returned;

  credit_acct u_credit_acct (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .crd_valid      (crd_valid),
    .crd_data       (crd_data),
    .pool_write     (pool_write),
    .pool_value     (write_value[23:0]),
    .port_crd_valid (port_crd_valid),
    .port_crd_bytes (port_crd_bytes),
    .pool_written   (pool_written),
    .pool_total     (pool_total),
    .credit_returned(credit_returned)
  );

  // Grant collection
  logic [7:0]       port_gnt_valid;
  logic [7:0][31:0] port_gnt_word;
  logic [7:0][23:0] port_gnt_data;
  logic [7:0]       port_gnt_ready;
  logic [7:0][23:0] grant_data;
  logic [7:0][32:0] grant_count;

  for (genvar port = 0; port < 8; port++) begin : gen_gnt_word
    assign port_gnt_data[port] = port_gnt_word[port][23:0];
    assign gnt_data[32*port +: 32] = {8'b0, grant_data[port]};
  end

  grant_collect u_grant_collect (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port_gnt_valid(port_gnt_valid),
    .port_gnt_data (port_gnt_data),
    .port_gnt_ready(port_gnt_ready),
    .gnt_valid     (gnt_valid),
    .gnt_data      (grant_data),
    .gnt_ready     (gnt_ready),
    .grant_count   (grant_count)
  );

  // Register ring
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        ack;
  logic [31:0] read_data;

  ring_endpoint u_ring_endpoint (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_ring_n),
    .core_rst_n     (core_rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .ack            (ack),
    .read_data      (read_data)
  );

  logic [7:0]       port_req_valid;
  logic [1:0][15:0] port_req_data;
  logic [7:0]       port_rsp_valid;
  logic [7:0][15:0] port_rsp_data;

  reg_bus u_reg_bus (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_rst_core_n),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .ack            (ack),
    .read_data      (read_data),
    .vtime_rate     (vtime_rate),
    .vtime          (vtime),
    .pool_written   (pool_written),
    .clear_done     (clear_done),
    .pool_total     (pool_total),
    .credit_returned(credit_returned),
    .grant_count    (grant_count),
    .rate_write     (rate_write),
    .pool_write     (pool_write),
    .write_value    (write_value),
    .port_req_valid (port_req_valid),
    .port_req_data  (port_req_data),
    .port_rsp_valid (port_rsp_valid),
    .port_rsp_data  (port_rsp_data)
  );

  // Top scan chains are stitched after synthesis.
  assign scan_out[11:0] = 12'b0;

  // Port partitions
  coho_port u_port0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enq_valid    (port_enq_valid[0]),
    .enq_data     (port_enq_data[0]),
    .enq_ready    (port_enq_ready[0]),
    .gnt_valid    (port_gnt_valid[0]),
    .gnt_data     (port_gnt_word[0]),
    .gnt_ready    (port_gnt_ready[0]),
    .crd_valid    (port_crd_valid[0]),
    .crd_bytes    (port_crd_bytes[0]),
    .vtime        (port_vtime),
    .reg_req_valid(port_req_valid[0]),
    .reg_req_data (port_req_data[0]),
    .reg_rsp_valid(port_rsp_valid[0]),
    .reg_rsp_data (port_rsp_data[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:12]),
    .scan_out     (scan_out[19:12])
  );

  coho_port u_port1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enq_valid    (port_enq_valid[1]),
    .enq_data     (port_enq_data[1]),
    .enq_ready    (port_enq_ready[1]),
    .gnt_valid    (port_gnt_valid[1]),
    .gnt_data     (port_gnt_word[1]),
    .gnt_ready    (port_gnt_ready[1]),
    .crd_valid    (port_crd_valid[1]),
    .crd_bytes    (port_crd_bytes[1]),
    .vtime        (upper_vtime),
    .reg_req_valid(port_req_valid[1]),
    .reg_req_data (port_req_data[1]),
    .reg_rsp_valid(port_rsp_valid[1]),
    .reg_rsp_data (port_rsp_data[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[27:20]),
    .scan_out     (scan_out[27:20])
  );

  coho_port u_port2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enq_valid    (port_enq_valid[2]),
    .enq_data     (port_enq_data[2]),
    .enq_ready    (port_enq_ready[2]),
    .gnt_valid    (port_gnt_valid[2]),
    .gnt_data     (port_gnt_word[2]),
    .gnt_ready    (port_gnt_ready[2]),
    .crd_valid    (port_crd_valid[2]),
    .crd_bytes    (port_crd_bytes[2]),
    .vtime        (port_vtime),
    .reg_req_valid(port_req_valid[2]),
    .reg_req_data (port_req_data[0]),
    .reg_rsp_valid(port_rsp_valid[2]),
    .reg_rsp_data (port_rsp_data[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[35:28]),
    .scan_out     (scan_out[35:28])
  );

  coho_port u_port3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enq_valid    (port_enq_valid[3]),
    .enq_data     (port_enq_data[3]),
    .enq_ready    (port_enq_ready[3]),
    .gnt_valid    (port_gnt_valid[3]),
    .gnt_data     (port_gnt_word[3]),
    .gnt_ready    (port_gnt_ready[3]),
    .crd_valid    (port_crd_valid[3]),
    .crd_bytes    (port_crd_bytes[3]),
    .vtime        (upper_vtime),
    .reg_req_valid(port_req_valid[3]),
    .reg_req_data (port_req_data[1]),
    .reg_rsp_valid(port_rsp_valid[3]),
    .reg_rsp_data (port_rsp_data[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[43:36]),
    .scan_out     (scan_out[43:36])
  );

  coho_port u_port4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enq_valid    (port_enq_valid[4]),
    .enq_data     (port_enq_data[4]),
    .enq_ready    (port_enq_ready[4]),
    .gnt_valid    (port_gnt_valid[4]),
    .gnt_data     (port_gnt_word[4]),
    .gnt_ready    (port_gnt_ready[4]),
    .crd_valid    (port_crd_valid[4]),
    .crd_bytes    (port_crd_bytes[4]),
    .vtime        (port_vtime),
    .reg_req_valid(port_req_valid[4]),
    .reg_req_data (port_req_data[0]),
    .reg_rsp_valid(port_rsp_valid[4]),
    .reg_rsp_data (port_rsp_data[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[51:44]),
    .scan_out     (scan_out[51:44])
  );

  coho_port u_port5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enq_valid    (port_enq_valid[5]),
    .enq_data     (port_enq_data[5]),
    .enq_ready    (port_enq_ready[5]),
    .gnt_valid    (port_gnt_valid[5]),
    .gnt_data     (port_gnt_word[5]),
    .gnt_ready    (port_gnt_ready[5]),
    .crd_valid    (port_crd_valid[5]),
    .crd_bytes    (port_crd_bytes[5]),
    .vtime        (upper_vtime),
    .reg_req_valid(port_req_valid[5]),
    .reg_req_data (port_req_data[1]),
    .reg_rsp_valid(port_rsp_valid[5]),
    .reg_rsp_data (port_rsp_data[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[59:52]),
    .scan_out     (scan_out[59:52])
  );

  coho_port u_port6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enq_valid    (port_enq_valid[6]),
    .enq_data     (port_enq_data[6]),
    .enq_ready    (port_enq_ready[6]),
    .gnt_valid    (port_gnt_valid[6]),
    .gnt_data     (port_gnt_word[6]),
    .gnt_ready    (port_gnt_ready[6]),
    .crd_valid    (port_crd_valid[6]),
    .crd_bytes    (port_crd_bytes[6]),
    .vtime        (port_vtime),
    .reg_req_valid(port_req_valid[6]),
    .reg_req_data (port_req_data[0]),
    .reg_rsp_valid(port_rsp_valid[6]),
    .reg_rsp_data (port_rsp_data[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[67:60]),
    .scan_out     (scan_out[67:60])
  );

  coho_port u_port7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enq_valid    (port_enq_valid[7]),
    .enq_data     (port_enq_data[7]),
    .enq_ready    (port_enq_ready[7]),
    .gnt_valid    (port_gnt_valid[7]),
    .gnt_data     (port_gnt_word[7]),
    .gnt_ready    (port_gnt_ready[7]),
    .crd_valid    (port_crd_valid[7]),
    .crd_bytes    (port_crd_bytes[7]),
    .vtime        (upper_vtime),
    .reg_req_valid(port_req_valid[7]),
    .reg_req_data (port_req_data[1]),
    .reg_rsp_valid(port_rsp_valid[7]),
    .reg_rsp_data (port_rsp_data[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[75:68]),
    .scan_out     (scan_out[75:68])
  );

endmodule

// Self-checking top-level testbench of coho_sch
`timescale 1ns/1ps

module coho_sch_tb;
  import coho_ref::*;
  import coho_order::*;

  localparam int PORTS = 8;
  localparam int LANES = 8;
  localparam int LATENCY_LIMIT = 14;
  localparam int CACHE_MIN = 16;
  localparam int CLEAR_CYCLES = 128;
  localparam real RESET_NS = 60.0;
  localparam int READ_BOUND = 40;
  localparam int RING_TIMEOUT = 200;
  localparam int MAX_ERRORS = 20;

  // Grants the design may hold between its pop and the top output register
  // beyond the two-cycle path. We only lean on it to date a pop from the
  // cycle its grant showed at the top.
  localparam int GRANT_QUEUE = 8;

  // Packet sizes that divide the reset quantum (9,216 bytes), the odd ones
  // for carries in the byte sums. A bucket holds packets of one size and its
  // quantum is a multiple of it, so grants leave no unspent bytes, except in
  // the runs that are about remainders.
  localparam int unsigned PACKET_SIZES[8] = '{64, 64, 64, 576, 1152, 4608, 9, 3};

  // clocks
  real clk_period;
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    clk_period = 1.176;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial forever #5.0 ring_clk = ~ring_clk;

  // design under test
  logic         rst_n = 1;
  logic         ring_rst_n = 1;
  logic [7:0]   enq_valid = 0;
  logic [7:0]   enq_ready;
  logic [511:0] enq_data = 0;
  logic [7:0]   crd_valid = 0;
  logic [127:0] crd_data = 0;
  logic [7:0]   gnt_valid;
  logic [7:0]   gnt_ready = 0;
  logic [255:0] gnt_data;
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data = 0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [75:0]  scan_in = 0;
  logic [75:0]  scan_out;

  coho_sch dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_data      (enq_data),
    .crd_valid     (crd_valid),
    .crd_data      (crd_data),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_data      (gnt_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Run state

  string test_name;
  string then_name;
  int seed;
  int errors;
  longint cycle;
  longint ring_cycle;
  bit running;

  // core reset as the bench sees it
  bit core_reset_seen;
  longint reset_assert_cycle;
  longint release_cycle;
  longint pools_started;
  longint pool_start_cycle[PORTS];
  bit pool_started[PORTS];

  // Cycles an accepted event may take to reach its partition's lookup, the
  // same bound for the empty-flag check, and for a return event the bound
  // after which it must have grown the bucket's grant. A run that changes
  // them says why.
  int in_lag[PORTS];
  int empty_lag[PORTS];
  int return_lag[PORTS];
  bit order_on[PORTS];

  // ------------------------------------------------------------------
  // Buffer manager, MAC and accounting

  typedef struct {
    bit [31:0] key;
    bit [2:0] class_id;
    int unsigned size;
    int bucket;
  } flow_t;

  typedef struct {
    bit [63:0] word;
    int port;
    int bucket;
  } event_t;

  flow_t flows[PORTS][$];
  event_t lane_q[LANES][$];
  int lane_of_port[PORTS];
  bit [31:0] seed_reg[PORTS][2];
  bit epoch[PORTS];

  int unsigned packets[PORTS][BUCKETS][$];
  longint enq_total[PORTS][BUCKETS];
  longint gnt_total[PORTS][BUCKETS];
  longint hist_t[PORTS][BUCKETS][$];
  longint hist_e[PORTS][BUCKETS][$];
  longint hist_r[PORTS][BUCKETS][$];
  longint hist_base[PORTS][BUCKETS];
  longint hist_r_base[PORTS][BUCKETS];
  longint ret_total[PORTS][BUCKETS];
  bit last_capped[PORTS][BUCKETS];

  // per-bucket grant history
  int seg_grants[PORTS][BUCKETS];
  longint vis_last[PORTS][BUCKETS];
  longint lb_last[PORTS][BUCKETS];
  longint lb_prev[PORTS][BUCKETS];
  longint act_lb[PORTS][BUCKETS];
  longint act_accept[PORTS][BUCKETS];
  longint empty_vis[PORTS][BUCKETS];
  bit ever_active[PORTS][BUCKETS];
  int weight_unsettled[PORTS][BUCKETS];
  longint bucket_grants[PORTS][BUCKETS];
  int empty_handed[PORTS][BUCKETS];

  int unsigned quantum[PORTS][8];
  int unsigned weight[PORTS][BUCKETS];
  int unsigned weight_old[PORTS][BUCKETS];

  longint port_backlog[PORTS];
  int active_count[PORTS];
  longint over_time[PORTS];
  longint lane_last_accept[LANES];
  int returns_queued[PORTS];

  // returns that the buffer manager keeps back for a while
  bit return_hold[PORTS];
  event_t held_returns[PORTS][$];

  // credit
  longint credit_in[PORTS];
  longint credit_out[PORTS];
  longint credit_in_hist[PORTS][64];
  longint pool_sum[PORTS];
  longint injected_sum[PORTS];
  longint mac_due[PORTS][1024];
  longint mac_pending[PORTS];
  longint mac_sent[PORTS];
  bit mac_hold[PORTS];
  int mac_delay[PORTS];

  // A MAC that holds crd_valid high in every cycle, with 0 to steady_most
  // bytes while it has nothing of its own to return
  bit steady_return[PORTS];
  int unsigned steady_most[PORTS];

  // grant path
  int unsigned stall_bits[PORTS][64];
  int stall64[PORTS];
  longint stall_total[PORTS];
  longint stall_cum[PORTS][4096];
  bit held[PORTS];
  bit [31:0] held_word[PORTS];
  longint held_vis[PORTS];
  longint grants_taken[PORTS];
  longint pops_at[PORTS][1024];
  longint lb_of_pop[PORTS][256];
  longint no_packet_grants;
  int stall_permille[PORTS];
  longint last_grant_cycle[PORTS];
  longint last_vis[PORTS];
  bit gap_watch;
  bit log_grants[PORTS];
  int watch_port;
  int watch_bucket;
  longint watch_vis[$];
  longint watch_left[$];
  bit [23:0] grant_log[PORTS][$];
  int gaps_shown[PORTS];
  bit trace_on[PORTS];
  longint trace_vis[PORTS][$];
  int trace_bucket[PORTS][$];
  longint trace_left[PORTS][$];

  // latency probes
  bit probe_open[PORTS];
  int probe_bucket[PORTS];
  int probe_lane[PORTS];
  longint probe_start[PORTS];
  int worst_latency;
  longint latency_count[LATENCY_LIMIT + 2];
  int probes_dropped;
  int latency_samples;

  // traffic generator
  bit gen_on[PORTS];
  int gen_permille[PORTS];
  int burst_max[PORTS];
  int lane_depth;
  longint accepted_events;
  longint offered_cycles;
  bit count_accepts;

  order_check orders[PORTS];
  port_model shadow;

  // register ring
  typedef struct {
    bit [1:0] kind;
    bit [5:0] hop;
    bit [7:0] tag;
    bit [15:0] addr;
    bit [31:0] data;
  } frame_t;

  frame_t ring_tx_q[$];
  frame_t ring_rx_q[$];
  longint ring_rx_at[$];
  frame_t tx_frame;
  int tx_beat;
  bit tx_busy;
  longint tx_done_at;
  bit [15:0] rx_beat[4];
  int rx_count;
  bit [7:0] next_tag;
  bit ring_checks_on;
  int ring_abandon;
  bit ring_busy;
  bit first_done;
  realtime frame_start;
  int unsigned register_value;
  int unsigned vtime_rate;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string text);
    if (errors >= MAX_ERRORS)
      return;
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // ------------------------------------------------------------------
  // Keys for chosen buckets. The hash depends only on key ^ seed, so 64
  // keys per hash value under seed 0, XORed with the seed, serve any seed.

  bit [31:0] key_of_hash[64][64];

  function automatic void build_key_tables();
    int found[64];
    int total;
    foreach (found[h])
      found[h] = 0;
    total = 0;
    for (bit [31:0] k = 0; total < 64 * 64; k++) begin
      bit [5:0] h;
      h = flow_hash(k, 0);
      if (found[h] < 64) begin
        key_of_hash[h][found[h]] = k;
        found[h]++;
        total++;
      end
    end
  endfunction

  function automatic bit [31:0] key_for(int p, int b, int variant);
    bit [31:0] key;
    key = key_of_hash[b[5:0]][variant % 64] ^ seed_reg[p][epoch[p]];
    if (bucket_of_key(p, key, 3'(b >> 6)) != b)
      fail($sformatf("bench: key %08h for port %0d bucket %0d hashes to bucket %0d", key, p, b, bucket_of_key(p, key, 3'(b >> 6))));
    return key;
  endfunction

  function automatic int bucket_of_key(int p, bit [31:0] key, bit [2:0] class_id);
    return flow_bucket(key, class_id, seed_reg[p][epoch[p]]);
  endfunction

  function automatic int lane_for(int p, int b);
    if (lane_of_port[p] >= 0)
      return lane_of_port[p];
    return (b + 3 * p) % LANES;
  endfunction

  // ------------------------------------------------------------------
  // Bench state

  function automatic void clear_traffic_state();
    for (int i = 0; i < LANES; i++) begin
      lane_q[i].delete();
      lane_last_accept[i] = -1000;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        packets[p][b].delete();
        hist_t[p][b].delete();
        hist_e[p][b].delete();
        hist_r[p][b].delete();
        hist_base[p][b] = 0;
        hist_r_base[p][b] = 0;
        enq_total[p][b] = 0;
        ret_total[p][b] = 0;
        last_capped[p][b] = 0;
        gnt_total[p][b] = 0;
        seg_grants[p][b] = 0;
        vis_last[p][b] = -1;
        lb_last[p][b] = -1;
        lb_prev[p][b] = -1;
        act_lb[p][b] = 0;
        act_accept[p][b] = -1;
        empty_vis[p][b] = -1;
        ever_active[p][b] = 0;
        weight_unsettled[p][b] = 0;
        bucket_grants[p][b] = 0;
        empty_handed[p][b] = 0;
      end
      port_backlog[p] = 0;
      active_count[p] = 0;
      over_time[p] = -1000;
      returns_queued[p] = 0;
      held_returns[p].delete();
      credit_in[p] = 0;
      credit_out[p] = 0;
      for (int i = 0; i < 64; i++) begin
        credit_in_hist[p][i] = 0;
        stall_bits[p][i] = 0;
      end
      for (int i = 0; i < 1024; i++) begin
        mac_due[p][i] = 0;
        pops_at[p][i] = 0;
      end
      for (int i = 0; i < 256; i++)
        lb_of_pop[p][i] = 0;
      mac_pending[p] = 0;
      mac_sent[p] = 0;
      pool_sum[p] = 0;
      injected_sum[p] = 0;
      stall64[p] = 0;
      stall_total[p] = 0;
      for (int i = 0; i < 4096; i++)
        stall_cum[p][i] = 0;
      held[p] = 0;
      grants_taken[p] = 0;
      probe_open[p] = 0;
      pool_started[p] = 0;
      last_grant_cycle[p] = cycle;
      last_vis[p] = cycle;
      gaps_shown[p] = 0;
      orders[p] = new(p);
    end
    pools_started = 0;
  endfunction

  // A core reset returns every register to its reset value.
  function automatic void reset_config();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 8; c++)
        quantum[p][c] = QUANTUM_RESET;
      for (int b = 0; b < BUCKETS; b++) begin
        weight[p][b] = 1;
        weight_old[p][b] = 1;
      end
      seed_reg[p][0] = SEED0_RESET;
      seed_reg[p][1] = SEED1_RESET;
      epoch[p] = 0;
      foreach (flows[p][i])
        flows[p][i].bucket = bucket_of_key(p, flows[p][i].key, flows[p][i].class_id);
    end
    vtime_rate = 'h10;
  endfunction

  // ------------------------------------------------------------------
  // Byte history of a bucket: cumulative enqueued bytes (packets and
  // returns) against the cycle they were accepted.

  function automatic longint e_at(int p, int b, longint t);
    longint value;
    value = hist_base[p][b];
    foreach (hist_t[p][b][i]) begin
      if (hist_t[p][b][i] > t)
        break;
      value = hist_e[p][b][i];
    end
    return value;
  endfunction

  // the returned part of the same history
  function automatic longint r_at(int p, int b, longint t);
    longint value;
    value = hist_r_base[p][b];
    foreach (hist_t[p][b][i]) begin
      if (hist_t[p][b][i] > t)
        break;
      value = hist_r[p][b][i];
    end
    return value;
  endfunction

  // A grant below the quantum was sized at some cycle t1 in [lo, hi] from
  // the whole backlog then, and every return that reached the bucket after
  // t1 and before its pop at t2 has grown it (return rule). So the total
  // granted after it is E(t1) - R(t1) + R(t2), where E counts all bytes and
  // R the returned ones, with t2 in [max(t1, r_lo), r_hi]. When the grant
  // ahead was capped at the quantum, returns that met it may have gone in
  // part to the grant after this one, and only the range is checked. Events
  // accepted in one cycle reach the bucket one after another, so the points
  // are taken event by event.
  function automatic bit size_explained(int p, int b, longint lo, longint hi, longint r_lo, longint r_hi,
                                        longint value, bit after_cap);
    longint at[$];
    longint total[$];
    longint returned[$];
    int settled;
    at.push_back(lo);
    total.push_back(e_at(p, b, lo));
    returned.push_back(r_at(p, b, lo));
    foreach (hist_t[p][b][i])
      if (hist_t[p][b][i] > lo && hist_t[p][b][i] <= r_hi) begin
        at.push_back(hist_t[p][b][i]);
        total.push_back(hist_e[p][b][i]);
        returned.push_back(hist_r[p][b][i]);
      end
    // returns accepted up to r_lo are in, so t2 is at this point or later
    settled = 0;
    while (settled + 1 < at.size() && at[settled + 1] <= r_lo)
      settled++;
    for (int first = 0; first < at.size() && at[first] <= hi; first++) begin
      longint packets_part;
      longint wanted;
      packets_part = total[first] - returned[first];
      if (after_cap) begin
        if (value >= total[first] && value <= packets_part + returned[at.size() - 1])
          return 1;
        continue;
      end
      wanted = value - packets_part;
      if (returned[at.size() - 1] < wanted)
        continue;
      for (int last = first > settled ? first : settled; last < at.size() && returned[last] <= wanted; last++)
        if (returned[last] == wanted)
          return 1;
    end
    return 0;
  endfunction

  function automatic void prune_history(int p, int b, longint cutoff);
    while (hist_t[p][b].size() > 0 && hist_t[p][b][0] <= cutoff) begin
      hist_base[p][b] = hist_e[p][b][0];
      hist_r_base[p][b] = hist_r[p][b][0];
      void'(hist_t[p][b].pop_front());
      void'(hist_e[p][b].pop_front());
      void'(hist_r[p][b].pop_front());
    end
  endfunction

  // ------------------------------------------------------------------
  // Accepted events

  function automatic void accept_event(int lane, event_t ev);
    bit [63:0] w;
    int p;
    int b;
    int unsigned length;
    bit is_return;
    w = ev.word;
    p = w[51:49];
    length = w[45:32];
    is_return = w[53];
    b = is_return ? int'(w[8:0]) : bucket_of_key(p, w[31:0], w[48:46]);
    if (p != ev.port || b != ev.bucket)
      fail($sformatf("bench: event decoded to port %0d bucket %0d, meant %0d/%0d", p, b, ev.port, ev.bucket));
    lane_last_accept[lane] = cycle;
    if (count_accepts)
      accepted_events++;
    if (is_return)
      returns_queued[p]--;

    // Latency of uncontended events. Another event of the port in the
    // same cycle meets this one at the port's arbiter, and a later one to
    // the same bucket changes the record its grant is sized from.
    if (probe_open[p] && (probe_start[p] == cycle || probe_bucket[p] == b)) begin
      probe_open[p] = 0;
      probes_dropped++;
    end else if (!is_return && length > 0)
      try_probe(p, b, lane);

    if (length == 0)
      return;
    if (!is_return)
      packets[p][b].push_back(length);
    else
      credit_in[p] += length;

    if (enq_total[p][b] == gnt_total[p][b]) begin
      active_count[p]++;
      if (!ever_active[p][b]) begin
        ever_active[p][b] = 1;
        act_lb[p][b] = cycle + 4;
        act_accept[p][b] = cycle;
      end
    end
    if (act_accept[p][b] < 0 && empty_vis[p][b] >= 0 && cycle >= empty_vis[p][b] - 2)
      act_accept[p][b] = cycle;
    enq_total[p][b] += length;
    if (is_return)
      ret_total[p][b] += length;
    port_backlog[p] += length;
    hist_t[p][b].push_back(cycle);
    hist_e[p][b].push_back(enq_total[p][b]);
    hist_r[p][b].push_back(ret_total[p][b]);
  endfunction

  // ------------------------------------------------------------------
  // Latency without contention (the specification, Throughput and
  // latency). Every packet event of every run is timed from its acceptance
  // to its bucket's grant when nothing else can delay it:
  // - the port is idle: every byte sent to it has been granted and taken,
  //   and no return event of it waits;
  // - no other event of the port is accepted in the same cycle, and none
  //   to the same bucket before the grant;
  // - the lane passes it straight to its slot, which shows as the lane's
  //   enq_ready still high two cycles after the acceptance;
  // - the port holds credit for the largest grant, given at least 64
  //   cycles earlier, and its pool was written at least 300 cycles earlier;
  // - gnt_ready is high from the acceptance to the grant, and no grant of
  //   the port was held in the 64 cycles before;
  // - no register access is in progress.
  // Events accepted while the port is busy are not timed: they wait behind
  // other buckets' grants, as the order rules require.

  function automatic void try_probe(int p, int b, int lane);
    longint settled;
    settled = credit_in_hist[p][(cycle + 1) % 64];
    if (probe_open[p] || port_backlog[p] != 0 || returns_queued[p] != 0)
      return;
    if (!gnt_ready[p] || stall64[p] != 0 || ring_busy || !pool_started[p] || cycle < pool_start_cycle[p] + 300)
      return;
    if (settled - credit_out[p] < 16384)
      return;
    probe_open[p] = 1;
    probe_bucket[p] = b;
    probe_start[p] = cycle;
    probe_lane[p] = lane;
  endfunction

  function automatic void check_probes();
    for (int p = 0; p < PORTS; p++) begin
      if (!probe_open[p])
        continue;
      if (!gnt_ready[p] || ring_busy || cycle == probe_start[p] + 2 && !enq_ready[probe_lane[p]]) begin
        probe_open[p] = 0;
        probes_dropped++;
        continue;
      end
      if (cycle - probe_start[p] > LATENCY_LIMIT) begin
        fail($sformatf("latency: port %0d bucket %0d enqueued at cycle %0d without contention, no grant after %0d cycles (limit %0d)",
                       p, probe_bucket[p], probe_start[p], cycle - probe_start[p], LATENCY_LIMIT));
        probe_open[p] = 0;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Grants taken by the buffer manager

  function automatic void take_grant(int p, bit [31:0] word, longint vis);
    int b;
    int unsigned bytes;
    bit empty;
    int unsigned q;
    longint backlog;
    longint pop_lb;
    longint g_after;
    int k;
    bit settled;
    bit grown;
    longint increment;
    int unsigned remaining;
    int unsigned sent;

    b = word[8:0];
    bytes = word[22:9];
    empty = word[23];
    q = quantum[p][b >> 6];
    backlog = enq_total[p][b] - gnt_total[p][b];
    pop_lb = pop_bound(p, vis);
    g_after = gnt_total[p][b] + bytes;
    k = seg_grants[p][b] + 1;

    // word format and size rules
    if (word[31:24] != 0)
      fail($sformatf("grant word: port %0d bits [31:24] = %0h, must be 0", p, word[31:24]));
    if (bytes == 0 || bytes > q)
      fail($sformatf("grant size: port %0d bucket %0d granted %0d bytes, quantum %0d (sizes are 1 to Q)", p, b, bytes, q));
    if (bytes > backlog)
      fail($sformatf("conservation: port %0d bucket %0d granted %0d bytes with at most %0d queued", p, b, bytes, backlog));

    // A grant below the quantum takes the whole backlog seen when its size
    // was settled, and that size is frozen once its computation starts,
    // except that returns grow it up to the quantum.
    if (bytes < q && bytes <= backlog) begin
      longint sized_from;
      longint hi;
      longint returns_from;
      sized_from = (k <= 2 ? act_lb[p][b] : lb_prev[p][b]) - in_lag[p];
      hi = (k == 1 ? vis : vis_last[p][b]) - 2;
      returns_from = pop_lb - return_lag[p];
      if (!size_explained(p, b, sized_from, hi, returns_from, vis - 2, g_after, k > 1 && last_capped[p][b]))
        fail($sformatf("grant size: port %0d bucket %0d grant %0d of its run is %0d bytes, which no backlog between cycles %0d and %0d explains with the returns up to its pop (frozen next grant and return rules)",
                       p, b, k, bytes, sized_from, hi));
    end

    // empty flag
    if (!empty && enq_total[p][b] <= g_after)
      fail($sformatf("empty flag: port %0d bucket %0d granted %0d bytes with empty=0 but no bytes remain", p, b, bytes));
    if (empty && e_at(p, b, pop_lb - empty_lag[p]) > g_after)
      fail($sformatf("empty flag: port %0d bucket %0d empty=1 but %0d bytes accepted by cycle %0d are not granted",
                     p, b, e_at(p, b, pop_lb - empty_lag[p]) - g_after, pop_lb - empty_lag[p]));

    // credit
    if (credit_out[p] + bytes > credit_in[p])
      fail($sformatf("credit: port %0d bucket %0d granted %0d bytes with %0d of credit given", p, b, bytes, credit_in[p] - credit_out[p]));

    // Order. A grant that returns may have grown keeps the tag of its
    // original size, which the bench does not know, so its tag starts a
    // fresh chain: at least the previous one, or local time at activation.
    settled = weight_unsettled[p][b] == 0;
    grown = r_at(p, b, vis - 2) != r_at(p, b, (k == 1 ? act_lb[p][b] : lb_last[p][b]) - in_lag[p] - 2);
    if (!settled) begin
      orders[p].restart_bucket(b);
      weight_unsettled[p][b] = weight_unsettled[p][b] > 0 ? weight_unsettled[p][b] - 1 : weight_unsettled[p][b];
    end
    if (grown && k > 1)
      orders[p].restart_bucket(b);
    increment = settled ? tag_advance(bytes, weight[p][b])
                        : min_bytes(tag_advance(bytes, weight[p][b]), tag_advance(bytes, weight_old[p][b]));
    if (grown && k == 1)
      increment = 0;
    if (order_on[p]) begin
      bit window_ok;
      longint first_from;
      longint anchor;
      longint late_from;
      window_ok = k > 1 ? over_time[p] < vis_last[p][b] - 64 : over_time[p] < act_accept_bound(p, b) - 64;
      first_from = k == 1 ? pops_from(p, act_accept_bound(p, b) + in_lag[p] + 10) : -1;
      anchor = act_lb[p][b] - 2 >= cycle - 1000 ? pops_at[p][(act_lb[p][b] - 2) % 1024] : 0;
      // bytes of this grant that came after the last pop's size was settled
      late_from = -1;
      if (k > 1 && e_at(p, b, lb_last[p][b] - in_lag[p]) < g_after)
        late_from = pops_from(p, max_time(vis_last[p][b], first_accept_since_value(p, b, g_after)) + in_lag[p] + 10);
      if (orders[p].grant(b, increment, empty, window_ok, first_from, anchor, late_from))
        fail({"order: ", orders[p].message});
    end else begin
      // keep pop indices in step with grants_taken
      orders[p].clear();
      orders[p].pops++;
    end

    // latency probe
    if (probe_open[p] && probe_bucket[p] == b) begin
      int latency;
      latency = int'(vis - probe_start[p]);
      probe_open[p] = 0;
      latency_samples++;
      latency_count[latency > LATENCY_LIMIT ? LATENCY_LIMIT + 1 : latency]++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency: port %0d bucket %0d enqueued at cycle %0d without contention, granted after %0d cycles (limit %0d)",
                       p, b, probe_start[p], latency, LATENCY_LIMIT));
    end

    // the first gaps of a saturated window, for diagnosis
    if (gap_watch && vis - last_vis[p] > 1 && gaps_shown[p] < 4) begin
      note($sformatf("gap: port %0d no grant for %0d cycles before bucket %0d (%0d bytes, grant %0d of its run, %0d bytes queued)",
                     p, vis - last_vis[p] - 1, b, bytes, k, backlog));
      gaps_shown[p]++;
    end
    last_vis[p] = vis;

    if (log_grants[p])
      grant_log[p].push_back({empty, bytes[13:0], b[8:0]});
    if (trace_on[p]) begin
      trace_vis[p].push_back(vis);
      trace_bucket[p].push_back(b);
      trace_left[p].push_back(enq_total[p][b] - g_after);
    end
    if (p == watch_port && b == watch_bucket) begin
      watch_vis.push_back(vis);
      watch_left.push_back(enq_total[p][b] - g_after);
    end

    // accounting
    gnt_total[p][b] = g_after;
    port_backlog[p] -= bytes;
    credit_out[p] += bytes;
    if (enq_total[p][b] == g_after)
      active_count[p]--;
    bucket_grants[p][b]++;
    grants_taken[p]++;
    lb_of_pop[p][(grants_taken[p] - 1) % 256] = pop_lb;
    last_grant_cycle[p] = cycle;

    lb_prev[p][b] = lb_last[p][b];
    lb_last[p][b] = pop_lb;
    last_capped[p][b] = bytes == q;
    vis_last[p][b] = vis;
    if (empty) begin
      seg_grants[p][b] = 0;
      empty_vis[p][b] = vis;
      act_lb[p][b] = pop_lb;
      act_accept[p][b] = -1;
      if (enq_total[p][b] > g_after)
        act_accept[p][b] = first_accept_since(p, b, vis - 2);
      prune_history(p, b, pop_lb - in_lag[p] - 2);
    end else begin
      seg_grants[p][b] = k;
      if (lb_prev[p][b] >= 0)
        prune_history(p, b, lb_prev[p][b] - in_lag[p] - 2);
    end

    // buffer manager sends whole packets, returns the rest
    remaining = bytes;
    sent = 0;
    while (packets[p][b].size() > 0 && packets[p][b][0] <= remaining) begin
      remaining -= packets[p][b][0];
      sent += packets[p][b][0];
      void'(packets[p][b].pop_front());
    end
    if (sent == 0) begin
      no_packet_grants++;
      empty_handed[p][b]++;
      if (empty_handed[p][b] == 64)
        fail($sformatf("liveness: port %0d bucket %0d: 64 grants in a row sent no packet (last %0d bytes, head packet %0d bytes, %0d bytes queued)",
                       p, b, bytes, packets[p][b].size() > 0 ? packets[p][b][0] : 0, enq_total[p][b] - gnt_total[p][b]));
    end else
      empty_handed[p][b] = 0;
    if (remaining > 0)
      push_return(p, b, remaining);
    if (sent > 0) begin
      int due;
      due = int'((cycle + mac_delay[p] + $urandom_range(0, 7)) % 1024);
      mac_due[p][due] += sent;
    end
  endfunction

  // Earliest cycle in which a grant first shown in cycle vis can have left
  // the cache: every cycle it waited beyond the path and the queue ahead of
  // it was a cycle in which the top output was stalled.
  function automatic longint pop_bound(int p, longint vis);
    longint target;
    longint t;
    target = vis - 2 - GRANT_QUEUE;
    t = target;
    while (t > vis - 4000 && t > 0 && t + (stall_cum[p][vis % 4096] - stall_cum[p][t % 4096]) > target)
      t--;
    return t;
  endfunction

  // first event accepted at or after t, or t when the activating event
  // was already in flight
  function automatic longint first_accept_since(int p, int b, longint t);
    foreach (hist_t[p][b][i])
      if (hist_t[p][b][i] >= t)
        return hist_t[p][b][i];
    return t;
  endfunction

  function automatic longint max_time(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // cycle in which the bucket's enqueued total first reached value
  function automatic longint first_accept_since_value(int p, int b, longint value);
    foreach (hist_t[p][b][i])
      if (hist_e[p][b][i] >= value)
        return hist_t[p][b][i];
    return cycle;
  endfunction

  function automatic longint act_accept_bound(int p, int b);
    if (act_accept[p][b] >= 0)
      return act_accept[p][b];
    return empty_vis[p][b] >= 0 ? empty_vis[p][b] - 2 : cycle;
  endfunction

  // first pop index from which every pop happened at or after cycle t
  function automatic longint pops_from(int p, longint t);
    longint i;
    i = grants_taken[p];
    while (i > 0 && i > grants_taken[p] - 255 && lb_of_pop[p][(i - 1) % 256] >= t)
      i--;
    return i;
  endfunction

  function automatic void push_return(int p, int b, int unsigned bytes);
    event_t ev;
    ev.word = {$urandom_range(0, 1023), 1'b1, 1'($urandom), 3'(p), 3'($urandom), 14'(bytes), 23'($urandom), 9'(b)};
    ev.port = p;
    ev.bucket = b;
    if (return_hold[p])
      held_returns[p].push_back(ev);
    else
      lane_q[lane_for(p, b)].push_back(ev);
    returns_queued[p]++;
  endfunction

  function automatic void release_returns(int p);
    return_hold[p] = 0;
    while (held_returns[p].size() > 0) begin
      event_t ev;
      ev = held_returns[p].pop_front();
      lane_q[lane_for(p, ev.bucket)].push_back(ev);
    end
  endfunction

  function automatic event_t make_event(int p, bit [31:0] key, bit [2:0] class_id, int unsigned bytes);
    event_t ev;
    ev.word = {$urandom_range(0, 1023), 1'b0, epoch[p], 3'(p), class_id, 14'(bytes), key};
    ev.port = p;
    ev.bucket = bucket_of_key(p, key, class_id);
    return ev;
  endfunction

  // directed packet to a chosen bucket
  function automatic void push_packet(int p, int b, int unsigned bytes, int variant = 0);
    event_t ev;
    ev = make_event(p, key_for(p, b, variant), b >> 6, bytes);
    lane_q[lane_for(p, b)].push_back(ev);
  endfunction

  function automatic int unsigned flow_size(int p, flow_t f);
    int unsigned q;
    q = quantum[p][f.class_id];
    return f.size > q ? q : f.size;
  endfunction

  function automatic int unsigned pick_size();
    return PACKET_SIZES[$urandom_range(0, 7)];
  endfunction

  function automatic void generate_traffic();
    for (int p = 0; p < PORTS; p++) begin
      flow_t f;
      event_t ev;
      int lane;
      if (!gen_on[p] || flows[p].size() == 0 || $urandom_range(0, 999) >= gen_permille[p])
        continue;
      f = flows[p][$urandom_range(0, flows[p].size() - 1)];
      lane = lane_for(p, f.bucket);
      if (lane_q[lane].size() >= lane_depth)
        continue;
      ev = make_event(p, f.key, f.class_id, flow_size(p, f));
      repeat (1 + $urandom_range(0, burst_max[p] - 1))
        lane_q[lane].push_back(ev);
    end
  endfunction

  // ------------------------------------------------------------------
  // Core clock cycle. On the falling edge the outputs already hold their
  // values for the next rising edge, so the bench drives its inputs first and
  // then settles the handshakes that this rising edge will complete.


  always @(negedge clk) begin
    if (running)
      core_cycle();
  end

  task automatic core_cycle();
    bit judge;
    bit ready_allowed;

    judge = rst_n && core_reset_seen == 0 && cycle > release_cycle + 3;

    // core reset seen by the bench
    if (!rst_n && !core_reset_seen) begin
      core_reset_seen = 1;
      reset_assert_cycle = cycle;
      clear_traffic_state();
      reset_config();
    end
    if (rst_n && core_reset_seen) begin
      core_reset_seen = 0;
      release_cycle = cycle;
    end

    // no transfer while the logic behind a port is in reset or clearing
    ready_allowed = rst_n && !core_reset_seen && cycle >= release_cycle + CLEAR_CYCLES && pools_started == PORTS;
    if (cycle > reset_assert_cycle + 3 && !ready_allowed && enq_ready != 0)
      fail($sformatf("reset: enq_ready = %02h while the core is in reset, clearing or without credit pools (release at cycle %0d, %0d pools written)",
                     enq_ready, release_cycle, pools_started));
    for (int p = 0; p < PORTS; p++)
      if (cycle > reset_assert_cycle + 3 && gnt_valid[p] && (!rst_n || core_reset_seen || !pool_started[p]))
        fail($sformatf("reset: gnt_valid[%0d] before port %0d's credit pool is written", p, p));

    // grants
    for (int p = 0; p < PORTS; p++)
      gnt_ready[p] = $urandom_range(0, 999) >= stall_permille[p];
    for (int p = 0; p < PORTS; p++) begin
      bit [31:0] word;
      bit stalled;
      word = gnt_data[32 * p +: 32];
      stalled = judge && gnt_valid[p] && !gnt_ready[p];
      stall_total[p] += stalled;
      stall_cum[p][cycle % 4096] = stall_total[p];
      stall64[p] -= stall_bits[p][cycle % 64];
      stall_bits[p][cycle % 64] = stalled;
      stall64[p] += stalled;
      if (!judge)
        held[p] = 0;
      else begin
        if (held[p] && (!gnt_valid[p] || word != held_word[p]))
          fail($sformatf("grant hold: port %0d grant %08h changed to valid=%0b %08h while gnt_ready was low", p, held_word[p], gnt_valid[p], word));
        if (gnt_valid[p]) begin
          longint vis;
          vis = held[p] ? held_vis[p] : cycle;
          if (gnt_ready[p]) begin
            held[p] = 0;
            take_grant(p, word, vis);
          end else begin
            held[p] = 1;
            held_word[p] = word;
            held_vis[p] = vis;
          end
        end else
          held[p] = 0;
      end
      pops_at[p][cycle % 1024] = grants_taken[p];
      if (active_count[p] > CACHE_MIN)
        over_time[p] = cycle;
    end
    check_probes();

    // MAC credit returns
    for (int p = 0; p < PORTS; p++) begin
      mac_pending[p] += mac_due[p][cycle % 1024];
      mac_due[p][cycle % 1024] = 0;
      crd_valid[p] = 0;
      crd_data[16 * p +: 16] = 16'($urandom);
      if (injected_credit[p] != 0) begin
        crd_valid[p] = 1;
        crd_data[16 * p +: 16] = 16'(injected_credit[p]);
      end
      if (!mac_hold[p] && mac_pending[p] > 0) begin
        longint amount;
        amount = mac_pending[p] > 65535 ? 65535 : mac_pending[p];
        crd_valid[p] = 1;
        crd_data[16 * p +: 16] = 16'(amount);
        mac_pending[p] -= amount;
        mac_sent[p] += amount;
        credit_in[p] += amount;
      end
      if (steady_return[p] && !crd_valid[p]) begin
        int unsigned bytes;
        bytes = $urandom_range(0, steady_most[p]);
        crd_valid[p] = 1;
        crd_data[16 * p +: 16] = 16'(bytes);
        // a return before the pool is written is dropped
        if (pool_started[p]) begin
          credit_in[p] += bytes;
          injected_sum[p] += bytes;
        end
      end
      credit_in_hist[p][cycle % 64] = credit_in[p];
    end

    // enqueues, held until taken
    generate_traffic();
    for (int i = 0; i < LANES; i++) begin
      if (lane_q[i].size() > 0) begin
        enq_valid[i] = 1;
        enq_data[64 * i +: 64] = lane_q[i][0].word;
        if (enq_ready[i] && ready_allowed) begin
          event_t ev;
          ev = lane_q[i].pop_front();
          accept_event(i, ev);
        end
      end else begin
        enq_valid[i] = 0;
        enq_data[64 * i +: 64] = {$urandom, $urandom};
      end
    end
    if (count_accepts)
      offered_cycles++;
    cycle++;
  endtask

  // ------------------------------------------------------------------
  // Register ring master. The node is the only one on the bench's ring,
  // and its ring_out comes back here.

  always @(negedge ring_clk) begin
    if (running)
      ring_step();
  end

  task automatic ring_step();
    ring_cycle++;

    // receive
    if (!ring_rst_n) begin
      rx_count = 0;
    end else if (ring_out_valid) begin
      rx_beat[rx_count] = ring_out_data;
      rx_count++;
      if (rx_count == 4) begin
        frame_t f;
        f.kind = rx_beat[0][15:14];
        f.hop = rx_beat[0][13:8];
        f.tag = rx_beat[0][7:0];
        f.addr = rx_beat[1];
        f.data = {rx_beat[2], rx_beat[3]};
        ring_rx_q.push_back(f);
        ring_rx_at.push_back(ring_cycle);
        rx_count = 0;
      end
    end else if (rx_count != 0) begin
      if (ring_checks_on)
        fail($sformatf("ring: frame of %0d beats on ring_out, frames are 4 consecutive beats", rx_count));
      rx_count = 0;
    end

    // Transmit. The upstream node sends nothing while the ring is in reset,
    // and its first beat may come in the first ring cycle after the release.
    if (!ring_rst_n) begin
      tx_busy = 0;
      ring_in_valid = 0;
      ring_in_data = 16'($urandom);
      return;
    end
    if (!tx_busy && ring_tx_q.size() > 0) begin
      tx_frame = ring_tx_q.pop_front();
      tx_busy = 1;
      tx_beat = 0;
    end
    if (tx_busy) begin
      ring_in_valid = 1;
      case (tx_beat)
        0: begin
          ring_in_data = {tx_frame.kind, tx_frame.hop, tx_frame.tag};
          frame_start = $realtime;
        end
        1: ring_in_data = tx_frame.addr;
        2: ring_in_data = tx_frame.data[31:16];
        default: ring_in_data = tx_frame.data[15:0];
      endcase
      tx_beat++;
      if (tx_beat == 4) begin
        tx_busy = 0;
        tx_done_at = ring_cycle;
      end
    end else begin
      ring_in_valid = 0;
      ring_in_data = 16'($urandom);
    end
  endtask

  function automatic bit [15:0] part_addr(int p, int offset);
    return 16'h8000 | 16'(p << 12) | 16'(offset);
  endfunction

  // One request and its response. ok is 0 when no response came.
  // The master has one request outstanding, so concurrent callers queue.
  task automatic ring_access(input bit is_read, input bit [15:0] addr, input bit [31:0] data,
                             output bit [31:0] rdata, output bit ok, output int wait_cycles,
                             input int timeout = RING_TIMEOUT);
    int generation;
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1;
    generation = ring_abandon;
    ring_exchange(is_read, addr, data, rdata, ok, wait_cycles, timeout);
    if (generation == ring_abandon)
      ring_busy = 0;
  endtask

  // A reset ends the access in progress, and the next one may start at once.
  function automatic void abandon_ring();
    ring_abandon++;
    ring_busy = 0;
    ring_tx_q.delete();
    ring_rx_q.delete();
    ring_rx_at.delete();
  endfunction

  task automatic ring_exchange(input bit is_read, input bit [15:0] addr, input bit [31:0] data,
                               output bit [31:0] rdata, output bit ok, output int wait_cycles,
                               input int timeout);
    frame_t f;
    longint sent_at;
    int abandon;
    abandon = ring_abandon;
    f.kind = is_read ? 2'd1 : 2'd0;
    f.hop = 0;
    f.tag = next_tag;
    next_tag++;
    f.addr = addr;
    f.data = data;
    ok = 0;
    rdata = 0;
    wait_cycles = 0;
    tx_done_at = -1;
    while (ring_rx_q.size() > 0) begin
      frame_t stray;
      stray = ring_rx_q.pop_front();
      void'(ring_rx_at.pop_front());
      if (ring_checks_on)
        fail($sformatf("ring: frame kind %0d tag %0d addr %04h arrived with no request outstanding", stray.kind, stray.tag, stray.addr));
    end
    ring_tx_q.push_back(f);
    while (tx_done_at < 0) begin
      @(negedge ring_clk);
      if (!ring_rst_n || abandon != ring_abandon)
        return;
    end
    sent_at = tx_done_at;
    while (ring_cycle - sent_at <= timeout) begin
      @(negedge ring_clk);
      if (abandon != ring_abandon)
        return;
      while (ring_rx_q.size() > 0) begin
        frame_t r;
        longint at;
        r = ring_rx_q.pop_front();
        at = ring_rx_at.pop_front();
        if (r.tag != f.tag || r.kind != f.kind + 2) begin
          if (ring_checks_on)
            fail($sformatf("ring: unexpected frame kind %0d tag %0d addr %04h while waiting for tag %0d", r.kind, r.tag, r.addr, f.tag));
          continue;
        end
        if (r.hop != 0 || r.addr != f.addr)
          fail($sformatf("ring: response to tag %0d has hop %0d addr %04h, sent addr %04h", f.tag, r.hop, r.addr, f.addr));
        if (!is_read && r.data != data)
          fail($sformatf("ring: write response to %04h carries %08h, written %08h", addr, r.data, data));
        ok = 1;
        rdata = r.data;
        // counted from the request's last beat to the response's first
        wait_cycles = int'(at - sent_at) - 3;
        return;
      end
    end
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit ok;
    int waited;
    ring_access(0, addr, data, rdata, ok, waited);
    if (!ok)
      fail($sformatf("ring: no response to a write of %08h to %04h", data, addr));
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    bit ok;
    int waited;
    ring_access(1, addr, 0, data, ok, waited);
    if (!ok)
      fail($sformatf("ring: no response to a read of %04h", addr));
    else if (ring_checks_on && waited > READ_BOUND)
      fail($sformatf("ring: read of %04h answered after %0d ring cycles (bound %0d)", addr, waited, READ_BOUND));
  endtask

  task automatic expect_reg(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value != expected)
      fail($sformatf("register: %s at %04h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  // configuration writes keep the bench's copies
  task automatic set_quantum(int p, int class_id, int unsigned bytes);
    reg_write(part_addr(p, class_id), bytes);
    quantum[p][class_id] = bytes;
  endtask

  task automatic set_weight(int p, int b, int unsigned w);
    weight_old[p][b] = weight[p][b];
    weight_unsettled[p][b] = -1;
    reg_write(part_addr(p, 'h200 + b), w);
    weight[p][b] = w == 0 ? 1 : w;
    // computations already in flight keep the old weight
    weight_unsettled[p][b] = 3;
  endtask

  task automatic set_rate(int unsigned rate);
    reg_write(16'h0001, rate);
    vtime_rate = rate;
  endtask

  task automatic set_seed(int p, int which, bit [31:0] value);
    reg_write(part_addr(p, 'h8 + which), value);
    seed_reg[p][which] = value;
  endtask

  task automatic write_pool(int p, int unsigned bytes);
    pool_sum[p] += bytes;
    credit_in[p] += bytes;
    if (!pool_started[p]) begin
      pool_started[p] = 1;
      pool_start_cycle[p] = cycle;
      pools_started++;
    end
    reg_write(16'h0010 + 16'(p), bytes);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Resets, asserted between clock edges with both clocks running

  task automatic pulse_resets(bit core, bit ring, real length_ns);
    if (core)
      rst_n = 0;
    if (ring)
      ring_rst_n = 0;
    #(length_ns);
    if (core)
      rst_n = 1;
    if (ring)
      ring_rst_n = 1;
  endtask

  task automatic wait_release();
    wait_cycles(4);
    while (cycle < release_cycle + 8)
      wait_cycles(1);
  endtask

  // Registers after a core reset, then the pools that open the block.
  // A negative rate keeps the reset value. Two ports may get pools of
  // their own.
  task automatic bring_up(int unsigned pool, int rate, int own_port = -1, int unsigned own_pool = 0,
                          int other_port = -1, int unsigned other_pool = 0);
    wait_release();
    if (rate >= 0)
      set_rate(rate);
    for (int p = 0; p < PORTS; p++)
      write_pool(p, p == own_port ? own_pool : p == other_port ? other_pool : pool);
  endtask

  // ------------------------------------------------------------------
  // Flows

  function automatic void add_flow(int p, bit [31:0] key, bit [2:0] class_id, int unsigned size);
    flow_t f;
    f.key = key;
    f.class_id = class_id;
    f.size = size;
    f.bucket = bucket_of_key(p, key, class_id);
    flows[p].push_back(f);
  endfunction

  // Flows spread over the given buckets, several per bucket. A size of 0
  // picks one packet size per bucket.
  function automatic void flows_on_buckets(int p, int buckets[$], int per_bucket, int unsigned size);
    foreach (buckets[i]) begin
      int unsigned bucket_size;
      bucket_size = size == 0 ? pick_size() : size;
      for (int v = 0; v < per_bucket; v++)
        add_flow(p, key_for(p, buckets[i], v + 1), buckets[i] >> 6, bucket_size);
    end
  endfunction

  function automatic void random_buckets(output int buckets[$], input int count, input int stride, input int avoid);
    buckets.delete();
    while (buckets.size() < count) begin
      int b;
      bit seen;
      b = $urandom_range(0, BUCKETS / stride - 1) * stride;
      seen = b == avoid;
      foreach (buckets[i])
        if (buckets[i] == b)
          seen = 1;
      if (!seen)
        buckets.push_back(b);
    end
  endfunction

  function automatic bit lanes_busy();
    for (int i = 0; i < LANES; i++)
      if (lane_q[i].size() > 0)
        return 1;
    return 0;
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = 0;
  endfunction

  function automatic void start_traffic(int permille);
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p] = 1;
      gen_permille[p] = permille;
    end
  endfunction

  function automatic void set_stalls(int permille);
    for (int p = 0; p < PORTS; p++)
      stall_permille[p] = permille;
  endfunction

  // ------------------------------------------------------------------
  // End of run: every byte granted, every credit back

  task automatic drain(int limit);
    longint start;
    bit busy;
    stop_traffic();
    set_stalls(0);
    for (int p = 0; p < PORTS; p++)
      mac_hold[p] = 0;
    start = cycle;
    do begin
      wait_cycles(16);
      busy = 0;
      for (int i = 0; i < LANES; i++)
        busy |= lane_q[i].size() > 0;
      for (int p = 0; p < PORTS; p++)
        busy |= port_backlog[p] != 0 || returns_queued[p] != 0 || mac_in_flight(p) != 0;
    end while (busy && cycle - start < limit);
    wait_cycles(64);
    if (busy) begin
      string text;
      text = "";
      for (int i = 0; i < LANES; i++)
        text = {text, $sformatf(" lane%0d:%0d", i, lane_q[i].size())};
      for (int p = 0; p < PORTS; p++)
        text = {text, $sformatf(" port%0d:%0d/%0d/%0d", p, port_backlog[p], returns_queued[p], mac_in_flight(p))};
      fail({"drain: not done after the limit:", text});
    end
    for (int p = 0; p < PORTS; p++) begin
      int shown;
      shown = 0;
      for (int b = 0; b < BUCKETS; b++)
        if (enq_total[p][b] != gnt_total[p][b] && shown < 4) begin
          fail($sformatf("conservation: port %0d bucket %0d keeps %0d of %0d enqueued bytes after the drain",
                         p, b, enq_total[p][b] - gnt_total[p][b], enq_total[p][b]));
          shown++;
        end
      for (int b = 0; b < BUCKETS; b++)
        if (packets[p][b].size() != 0 && enq_total[p][b] == gnt_total[p][b])
          fail($sformatf("bench: port %0d bucket %0d has %0d packets unsent with no backlog", p, b, packets[p][b].size()));
    end
  endtask

  function automatic longint mac_in_flight(int p);
    longint total;
    total = mac_pending[p];
    for (int i = 0; i < 1024; i++)
      total += mac_due[p][i];
    return total;
  endfunction

  // Registers that must match the bench's books once everything is back,
  // two reads per run on ports that the runs spread around: the credit, and
  // the grant count or the credit returned.
  task automatic final_registers(int p);
    int q;
    q = (p + 3) % PORTS;
    expect_reg(part_addr(p, 'hA), 32'(pool_sum[p] + injected_sum[p]), $sformatf("CREDIT of port %0d after the drain", p));
    if (p % 2 == 1)
      expect_reg(16'h0030 + 16'(q), 32'(grants_taken[q]), $sformatf("GRANT_COUNT of port %0d", q));
    else
      expect_reg(16'h0020 + 16'(p), 32'(mac_sent[p] + injected_sum[p]), $sformatf("CREDIT_RETURNED of port %0d", p));
  endtask

  // ------------------------------------------------------------------
  // Runs. The design simulates at about 1,200 cycles per second, and all
  // runs together must stay under 40 seconds, so each run keeps to a few
  // thousand cycles. A ring access costs about 120 core cycles.

  function automatic void grant_window_start(output longint taken[PORTS], output longint at);
    foreach (taken[p])
      taken[p] = grants_taken[p];
    at = cycle;
  endfunction

  // Sustained workload. The saturated phase carries 64-byte packets, one
  // to a grant, on four buckets of class 0 per port with a quantum of 64.
  // Packets of 4,608 and 9,216 bytes join for the phases after it, where
  // each grant carries one or two packets. The 64-byte buckets of a port
  // are distinct, so that each takes its share of the events and keeps a
  // deep backlog through the window. A 64-byte head with a shallow backlog
  // may wait for its next grant's computation (the specification, Grants
  // and credit), and large buckets that take events but few grants drain
  // the 64-byte ones, so either would leave gaps that are not the
  // scheduler's rate.
  task automatic run_workload();
    int buckets[$];
    longint taken[PORTS];
    longint window_at;
    longint total;
    longint traffic_samples;
    int window;
    int permille;

    bring_up(32'h100000, -1);
    for (int p = 0; p < PORTS; p++)
      set_quantum(p, 0, 64);
    for (int p = 0; p < PORTS; p++) begin
      random_buckets(buckets, 4, 8, -1);
      foreach (buckets[i])
        buckets[i] = buckets[i] / 8;
      flows_on_buckets(p, buckets, 6, 64);
    end

    // ramp
    start_traffic(600);
    set_stalls(50);
    wait_cycles(300);

    // Grant path stalled while every port fills. Each port gets a lane of
    // its own here, since lanes shared by bucket would cap some ports below
    // one event per cycle. The ramp has let the shared lanes drain first.
    start_traffic(0);
    while (lanes_busy())
      wait_cycles(1);
    for (int p = 0; p < PORTS; p++)
      lane_of_port[p] = p;
    start_traffic(1000);
    set_stalls(1000);
    wait_cycles(600);

    // saturated phase
    set_stalls(0);
    wait_cycles(40);
    grant_window_start(taken, window_at);
    window = 800;
    gap_watch = 1;
    wait_cycles(window);
    gap_watch = 0;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += grants_taken[p] - taken[p];
      if (grants_taken[p] - taken[p] < window)
        note($sformatf("workload: port %0d granted %0d times in the %0d-cycle saturated window", p, grants_taken[p] - taken[p], window));
      if (port_backlog[p] < 16 * 1024)
        note($sformatf("workload: port %0d backlog fell to %0d bytes in the saturated phase", p, port_backlog[p]));
    end
    permille = int'(total * 1000 / (PORTS * window));
    $display("FIGURE grant_rate_permille %0d", permille);
    if (permille < 1000)
      fail($sformatf("grant rate: %0d grants per 1000 port cycles in the saturated window, one grant per port per cycle is 1000", permille));

    // tail with stalls, on shared lanes again, and the large packets
    for (int p = 0; p < PORTS; p++) begin
      random_buckets(buckets, 2, 8, -1);
      foreach (buckets[i])
        buckets[i] = 384 + buckets[i] / 8;
      flows_on_buckets(p, buckets, 1, 9216);
      random_buckets(buckets, 2, 8, -1);
      foreach (buckets[i])
        buckets[i] = 128 + buckets[i] / 8;
      flows_on_buckets(p, buckets, 1, 4608);
    end
    start_traffic(0);
    while (lanes_busy())
      wait_cycles(1);
    for (int p = 0; p < PORTS; p++)
      lane_of_port[p] = -1;
    start_traffic(500);
    set_stalls(100);
    wait_cycles(200);
    drain(4000);

    // Light load: a port is often idle when its next event comes, so many
    // events of the mixed traffic are timed for the latency figure
    start_traffic(25);
    set_stalls(10);
    wait_cycles(800);
    drain(2000);

    // the buffer manager changes epoch once the old epoch's buckets are empty
    for (int p = 0; p < 4; p++) begin
      epoch[p] = 1;
      foreach (flows[p][i])
        flows[p][i].bucket = bucket_of_key(p, flows[p][i].key, flows[p][i].class_id);
    end

    set_seed(4, 0, 32'h5EED_0004);
    foreach (flows[4][i])
      flows[4][i].bucket = bucket_of_key(4, flows[4][i].key, flows[4][i].class_id);
    set_seed(5, 1, 32'h5EED_0015);
    epoch[5] = 1;
    foreach (flows[5][i])
      flows[5][i].bucket = bucket_of_key(5, flows[5][i].key, flows[5][i].class_id);

    // Idle rounds: one packet per port and round, each on its own lane.
    // The figure is the worst over every uncontended event of the run,
    // these and those of the phases above.
    traffic_samples = latency_samples;
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        flow_t f;
        f = flows[p][$urandom_range(0, flows[p].size() - 1)];
        lane_q[(p + round) % LANES].push_back(make_event(p, f.key, f.class_id, flow_size(p, f)));
      end
      wait_cycles(24);
    end
    $display("FIGURE idle_latency_cycles %0d", worst_latency);
    note($sformatf("workload: %0d uncontended events timed, %0d of them in the loaded phases, worst %0d cycles",
                   latency_samples, traffic_samples, worst_latency));
    if (latency_samples < 32)
      fail($sformatf("latency: only %0d uncontended events were timed", latency_samples));
    drain(2000);
    final_registers(0);
  endtask

  // Line rate: 64-byte packets with uniform random ports on every lane
  task automatic run_line_rate();
    int gaps;
    int lane;
    int p;
    int buckets[$];
    longint first;
    int permille;

    bring_up(32'h100000, -1);
    for (int q = 0; q < PORTS; q++)
      for (int i = 0; i < 64; i++)
        add_flow(q, $urandom, 3'($urandom), 64);

    // every lane offered an event every cycle
    lane_depth = 4;
    fill_lanes_until(cycle + 100);
    accepted_events = 0;
    offered_cycles = 0;
    count_accepts = 1;
    fill_lanes_until(cycle + 600);
    count_accepts = 0;
    permille = int'(accepted_events * 1000 / (LANES * offered_cycles));
    $display("FIGURE accepted_events_permille %0d", permille);
    if (permille < 700)
      fail($sformatf("line rate: %0d events accepted per 1000 lane-cycles, 64-byte line rate needs 700", permille));
    drain(3000);

    // one lane alone feeding one port must be taken every cycle
    lane = $urandom_range(0, LANES - 1);
    p = $urandom_range(0, PORTS - 1);
    lane_of_port[p] = lane;
    random_buckets(buckets, 8, 1, -1);
    for (int i = 0; i < 200; i++)
      push_packet(p, buckets[i % 8], 64, i);
    first = -1;
    gaps = 0;
    while (lane_q[lane].size() > 0) begin
      wait_cycles(1);
      if (first < 0 && lane_last_accept[lane] == cycle - 1)
        first = cycle;
      else if (first >= 0 && lane_q[lane].size() > 0 && lane_last_accept[lane] != cycle - 1)
        gaps++;
    end
    if (gaps != 0)
      fail($sformatf("line rate: lane %0d alone feeding port %0d missed %0d cycles of 200 events", lane, p, gaps));
    lane_of_port[p] = -1;
    drain(2000);
    final_registers(1);
  endtask

  task automatic fill_lanes_until(longint end_cycle);
    while (cycle < end_cycle) begin
      for (int i = 0; i < LANES; i++)
        while (lane_q[i].size() < lane_depth) begin
          int p;
          flow_t f;
          p = $urandom_range(0, PORTS - 1);
          f = flows[p][$urandom_range(0, flows[p].size() - 1)];
          lane_of_port[p] = i;
          lane_q[i].push_back(make_event(p, f.key, f.class_id, 64));
          lane_of_port[p] = -1;
        end
      wait_cycles(1);
    end
  endtask

  // Traffic on every port, at the given load
  task automatic background_traffic(int buckets_per_port, int permille, int avoid_port, int avoid_bucket);
    int buckets[$];
    for (int p = 0; p < PORTS; p++) begin
      random_buckets(buckets, buckets_per_port, 1, p == avoid_port ? avoid_bucket : -1);
      flows_on_buckets(p, buckets, 2, 0);
    end
    start_traffic(permille);
  endtask

  // A ring access whose reset may cancel it
  task automatic loose_access(bit is_read, bit [15:0] addr, bit [31:0] data, int timeout);
    bit [31:0] rdata;
    bit ok;
    int waited;
    ring_access(is_read, addr, data, rdata, ok, waited, timeout);
  endtask

  // first access after a reset ends, sent in the first ring cycle allowed
  task automatic first_access(bit [15:0] addr, bit [31:0] expected, string what, int bound);
    bit [31:0] rdata;
    bit ok;
    int waited;
    ring_access(1, addr, 0, rdata, ok, waited, 400);
    if (!ok)
      fail($sformatf("reset: no response to the first access after reset (%s)", what));
    else begin
      if (rdata != expected)
        fail($sformatf("reset: first access after reset reads %s = %08h, expected %08h", what, rdata, expected));
      if (waited > bound)
        fail($sformatf("reset: first access after reset answered after %0d ring cycles (bound %0d)", waited, bound));
      note($sformatf("first access after reset (%s) answered in %0d ring cycles", what, waited));
    end
    first_done = 1;
  endtask

  // A core reset pulse while a register request waits for the core, then a
  // register access and enqueues in the first cycle after it ends.
  task automatic core_reset_round(int offset_tenths, bit both);
    ring_checks_on = 0;
    fork
      loose_access(1, 16'h0031, 0, 60);
    join_none
    while (!tx_busy)
      @(negedge ring_clk);
    #(offset_tenths / 10.0);
    pulse_resets(1, both, RESET_NS);
    abandon_ring();
    first_done = 0;
    fork
      first_access(both ? 16'h0000 : 16'h0001, both ? 32'h434F4853 : 32'h10, both ? "ID" : "VTIME_RATE", 60);
    join_none
    start_traffic(1000);
    wait (first_done);
    ring_checks_on = 1;
  endtask

  // Core reset alone at the minimum length, in mid-traffic and then in each
  // cycle of a ring-to-core write
  task automatic run_reset_core();
    // the sweep first, with events waiting at the lanes and no pool written
    background_traffic(10, 600, -1, -1);
    set_stalls(50);
    wait_release();
    reset_sweep(1, 0, 1, 16'h0001, 'h100);

    for (int p = 0; p < PORTS; p++)
      write_pool(p, 32'h40000);
    wait_cycles(300);
    core_reset_round(25, 0);
    expect_reg(part_addr(3, 0), QUANTUM_RESET, "QUANTUM after a core reset");
    expect_reg(part_addr(6, 'h200 + 77), 1, "WEIGHT after a core reset");
    expect_reg(16'h0003, 32'h0000FF00, "STATUS before the pools are written");
    // a credit return before the pool is written is dropped
    inject_credit(7, 1000);
    for (int p = 0; p < PORTS; p++)
      write_pool(p, 32'h40000);
    start_traffic(600);
    wait_cycles(300);
    drain(3000);
    final_registers(7);
  endtask

  int unsigned injected_credit[PORTS];

  task automatic inject_credit(int p, int unsigned bytes);
    // a return before the pool is written is dropped
    if (pool_started[p])
      injected_sum[p] += bytes;
    @(negedge clk);
    injected_credit[p] = bytes;
    @(negedge clk);
    injected_credit[p] = 0;
  endtask

  // Ring reset alone at the minimum length in each cycle of a ring-to-core
  // write, traffic running
  task automatic run_reset_ring();
    longint taken[PORTS];
    longint at;

    bring_up(32'h100000, -1);
    background_traffic(12, 700, 7, 511);
    set_stalls(50);
    wait_cycles(200);
    grant_window_start(taken, at);

    // WEIGHT of a bucket that carries no traffic
    reset_sweep(0, 1, 1, part_addr(7, 'h200 + 511), 2);

    // traffic went on through every reset
    for (int p = 0; p < PORTS; p++)
      if (grants_taken[p] - taken[p] < (cycle - at) / 8)
        fail($sformatf("reset: port %0d granted %0d times in %0d cycles of ring resets", p, grants_taken[p] - taken[p], cycle - at));

    forward_checks();
    drain(3000);
    final_registers(3);
  endtask

  // Resets at their minimum length in each cycle of a ring-to-core write,
  // each followed by a read in the first ring cycle after it. Steps are one
  // ring cycle from the write's first beat to its response, and with fine
  // set also one core cycle over the crossing into the core, from the ring
  // edge that raises the request until a top register has acknowledged.
  // A core reset alone also starts two and three ring cycles ahead of the
  // write, so that its frame completes in the two ring cycles in which the
  // ring side still holds its copy of the reset, and the write is dropped.
  task automatic reset_sweep(bit core, bit ring, bit fine, bit [15:0] addr, int unsigned base_value);
    bit [31:0] value;
    bit ok;
    int response_wait;
    real steps[$];

    // the undisturbed write sets the span
    ring_access(0, addr, base_value, value, ok, response_wait);
    if (!ok)
      fail($sformatf("reset sweep: no response to the undisturbed write of %04h", addr));
    if (addr == 16'h0001)
      vtime_rate = base_value;
    else
      register_value = base_value;
    for (real t = 2.0; t < 10.0 * (4 + response_wait) + 5.0; t += 10.37)
      steps.push_back(t);
    if (fine)
      for (int j = 0; j < 8; j++)
        steps.push_back(43.5 + j * clk_period);
    if (core && !ring) begin
      steps.push_back(-19.0);
      steps.push_back(-29.0);
    end
    foreach (steps[i])
      sweep_step(core, ring, steps[i], addr, base_value + 1 + i);
    note($sformatf("reset sweep: %s reset in %0d steps over a write of %04h answered after %0d ring cycles",
                   reset_name(core, ring), steps.size(), addr, response_wait));
  endtask

  // One write, a reset that starts offset ns after the write's first beat
  // (before it when negative), and a read in the first ring cycle after the
  // reset. A core reset returns the register to its reset value, and a
  // write that it cancelled must not land after it. A ring reset keeps the
  // old value or lets the write complete, and one that cuts the frame short
  // drops it.
  task automatic sweep_step(bit core, bit ring, real offset, bit [15:0] addr, int unsigned written);
    string name;
    int unsigned old_value;
    int unsigned reset_value;
    bit [31:0] value;
    bit ok;
    int waited;

    name = addr == 16'h0001 ? "VTIME_RATE" : "WEIGHT";
    old_value = addr == 16'h0001 ? vtime_rate : register_value;
    reset_value = addr == 16'h0001 ? 'h10 : 1;
    ring_checks_on = 0;
    frame_start = -1.0;
    if (offset >= 0.0) begin
      fork
        loose_access(0, addr, written, 40);
      join_none
      wait (frame_start >= 0.0);
      #(offset);
      pulse_resets(core, ring, RESET_NS);
      abandon_ring();
    end else begin
      // The reset leads the write's first beat, which goes out on a falling
      // ring edge, by -offset ns. The frame ends after the reset, so the
      // read below waits until the write is answered or times out.
      int edges;
      real after_edge;
      real reset_start;
      edges = int'($floor(-offset / 10.0)) + 1;
      after_edge = 10.0 * edges + offset;
      @(negedge ring_clk);
      #(after_edge);
      reset_start = $realtime;
      fork
        pulse_resets(core, ring, RESET_NS);
      join_none
      #(10.0 * (edges - 1) + 5.0 - after_edge);
      fork
        loose_access(0, addr, written, 40);
      join_none
      #(reset_start + RESET_NS - $realtime);
    end

    ring_access(1, addr, 0, value, ok, waited, 100);
    ring_checks_on = 1;
    if (!ok) begin
      fail($sformatf("reset: no response to the first access after a %s reset %0.2f ns into a write of %s",
                     reset_name(core, ring), offset, name));
      return;
    end
    if (waited > (core ? 60 : READ_BOUND))
      fail($sformatf("reset: first access after a %s reset %0.2f ns into a write of %s answered after %0d ring cycles",
                     reset_name(core, ring), offset, name, waited));
    if (core && value != reset_value)
      fail($sformatf("reset: %s reads %0h after a %s reset %0.2f ns into its write of %0h, reset value %0h",
                     name, value, reset_name(core, ring), offset, written, reset_value));
    if (!core && value != old_value && (value != written || offset < 34.0))
      fail($sformatf("reset: %s reads %0h after a ring reset %0.2f ns into its write of %0h (was %0h%s)",
                     name, value, offset, written, old_value, offset < 34.0 ? ", and the reset cut the frame short" : ""));
    if (addr == 16'h0001)
      vtime_rate = value;
    else
      register_value = value;
  endtask

  function automatic string reset_name(bit core, bit ring);
    return core && ring ? "core and ring" : core ? "core" : "ring";
  endfunction

  // Requests for other nodes leave with the hop count one lower, a ring
  // cycle after each beat, and responses pass unchanged.
  task automatic forward_checks();
    frame_t f;
    frame_t r;
    longint sent;
    f = '{kind: 1, hop: 3, tag: 8'h5A, addr: 16'h1234, data: 32'hCAFE_F00D};
    for (int n = 0; n < 2; n++) begin
      ring_rx_q.delete();
      ring_rx_at.delete();
      tx_done_at = -1;
      ring_tx_q.push_back(f);
      while (tx_done_at < 0)
        @(negedge ring_clk);
      sent = tx_done_at;
      repeat (4) @(negedge ring_clk);
      if (ring_rx_q.size() != 1)
        fail($sformatf("ring: %0d frames came back for a frame passing through", ring_rx_q.size()));
      else begin
        r = ring_rx_q.pop_front();
        if (r.kind != f.kind || r.hop != (f.kind < 2 ? f.hop - 1 : f.hop) || r.tag != f.tag || r.addr != f.addr || r.data != f.data)
          fail($sformatf("ring: frame kind %0d hop %0d passed as kind %0d hop %0d tag %0h addr %04h data %08h",
                         f.kind, f.hop, r.kind, r.hop, r.tag, r.addr, r.data));
        if (ring_rx_at[0] != sent + 1)
          fail($sformatf("ring: forwarded frame ended %0d ring cycles after the incoming one, expected 1", ring_rx_at[0] - sent));
      end
      f = '{kind: 3, hop: 0, tag: 8'hA5, addr: 16'h8001, data: 32'h1357_9BDF};
    end
    ring_rx_q.delete();
    ring_rx_at.delete();
  endtask

  // Both resets together at the minimum length, in random traffic and in
  // each ring cycle of a ring-to-core write. The list runs this from a
  // random start of every flop and memory.
  task automatic run_reset_both();
    background_traffic(6 + $urandom_range(0, 20), $urandom_range(200, 1000), -1, -1);
    set_stalls($urandom_range(0, 300));
    wait_release();
    reset_sweep(1, 1, 0, 16'h0001, 'h100);

    for (int p = 0; p < PORTS; p++)
      write_pool(p, 32'h20000 + 4096 * $urandom_range(0, 64));
    wait_cycles($urandom_range(200, 600));
    core_reset_round($urandom_range(0, 400), 1);
    set_stalls($urandom_range(0, 300));
    start_traffic($urandom_range(300, 1000));
    for (int p = 0; p < PORTS; p++)
      write_pool(p, 32'h20000 + 4096 * $urandom_range(0, 64));
    wait_cycles(400);
    drain(3000);
    final_registers($urandom_range(0, PORTS - 1));
  endtask

  // Credit held at zero for 2^20/R + 1,000 cycles with full caches
  task automatic run_credit_stall();
    int old_buckets[$];
    int full_buckets[$];
    int late0;
    int late1;
    longint stall_start;
    longint stall_grants[2];
    bit since_release[BUCKETS];
    int stall_cycles;
    int granted_first;

    bring_up(0, -1);
    write_pool(0, 65536);
    write_pool(1, 65536);
    random_buckets(old_buckets, 12, 1, -1);
    random_buckets(full_buckets, 48, 1, -1);
    late0 = 0;
    foreach (old_buckets[i])
      if (old_buckets[i] == late0 || old_buckets[i] == late0 + 1)
        late0 += 2;
    late1 = 0;
    foreach (full_buckets[i])
      if (full_buckets[i] == late1 || full_buckets[i] == late1 + 1)
        late1 += 2;
    flows_on_buckets(0, old_buckets, 1, 1152);
    flows_on_buckets(1, full_buckets, 1, 1152);

    // deep backlogs while the grant path is stalled
    gen_on[0] = 1;
    gen_on[1] = 1;
    gen_permille[0] = 1000;
    gen_permille[1] = 1000;
    stall_permille[0] = 1000;
    stall_permille[1] = 1000;
    wait_cycles(300);
    stop_traffic();

    // the MACs keep their credit, so the pools run dry
    mac_hold[0] = 1;
    mac_hold[1] = 1;
    stall_permille[0] = 0;
    stall_permille[1] = 0;
    while (cycle - last_grant_cycle[0] < 60 || cycle - last_grant_cycle[1] < 60)
      wait_cycles(10);

    // fast virtual time, so that the stall spans 2^20 of it
    set_rate(511);
    stall_start = cycle;
    stall_grants[0] = grants_taken[0];
    stall_grants[1] = grants_taken[1];
    stall_cycles = (1 << 20) / 511 + 1000;

    // One packet of a full quantum, which the credit left cannot cover. The
    // first arrives when the stalled tags would be 3 x 2^18 behind without
    // the floor, and the second so late that its tag stays above every
    // floored one.
    wait_cycles(3 * (1 << 18) / 511);
    push_packet(0, late0 + 1, 9216);
    push_packet(1, late1 + 1, 9216);
    while (cycle < stall_start + stall_cycles - 150)
      wait_cycles(10);
    push_packet(0, late0, 9216);
    push_packet(1, late1, 9216);
    while (cycle < stall_start + stall_cycles - 100)
      wait_cycles(10);
    if (grants_taken[0] != stall_grants[0] || grants_taken[1] != stall_grants[1])
      fail("credit stall: grants left while the credit was zero");

    // release: the stall floored the cached tags
    set_rate(1);
    orders[0].restart_all();
    orders[1].restart_all();
    foreach (since_release[b])
      since_release[b] = 0;
    mac_hold[0] = 0;
    mac_hold[1] = 0;

    // every floored bucket on port 0 goes before the late one
    granted_first = 0;
    while (bucket_grants[0][late0] == 0 && cycle < stall_start + stall_cycles + 3000) begin
      longint earlier[BUCKETS];
      foreach (old_buckets[i])
        earlier[old_buckets[i]] = bucket_grants[0][old_buckets[i]];
      wait_cycles(1);
      foreach (old_buckets[i])
        if (bucket_grants[0][old_buckets[i]] != earlier[old_buckets[i]])
          since_release[old_buckets[i]] = 1;
    end
    foreach (old_buckets[i])
      if (since_release[old_buckets[i]])
        granted_first++;
      else if (enq_total[0][old_buckets[i]] != gnt_total[0][old_buckets[i]])
        fail($sformatf("credit stall: port 0 bucket %0d activated late in the stall was granted before floored bucket %0d",
                       late0, old_buckets[i]));
    note($sformatf("credit stall: %0d floored buckets granted before the late one", granted_first));
    drain(4000);
    current_window_readback(2);

    // V runs again, so that a later activation gets a larger tag
    set_rate(16);
    fork
      held_wait(1);
      held_wait(2);
      held_wait(3);
      held_wait(4);
      held_wait(5);
      held_wait(6);
      held_wait(7);
    join
    drain(2000);

    // Every port has seen four crossings since the reset. V stops, because
    // the sweep's grants carry local time ahead of it.
    set_rate(0);
    fork
      age_sweep(0, 0);
      age_sweep(1, 128);
      age_sweep(2, 256);
      age_sweep(3, 384);
      age_sweep(4, 0);
      age_sweep(5, 128);
      age_sweep(6, 256);
      age_sweep(7, 384);
    join
    drain(2000);
    final_registers(0);
  endtask

  // A return to an idle bucket marks its record held, and a held record at
  // the cache head waits 32 cycles for another return. With the port's
  // credit spent, fifteen 64-byte buckets wait in the cache and a return of
  // 60 bytes activates one more behind them. Credit for the fifteen then
  // lets them leave, so the held record passes every slot up to the head.
  // It must wait there for 32 cycles, and its grant then takes exactly the
  // credit left.
  task automatic held_wait(int p);
    localparam int FILLERS = 15;
    localparam int unsigned HELD_BYTES = 60;
    int buckets[$];
    int held;
    longint credit;
    longint start;
    longint earlier;
    longint fillers_done;
    longint held_done;
    longint held_before;

    lane_of_port[p] = p;
    spend_credit(p, 1, "held wait");

    random_buckets(buckets, FILLERS + 1, 1, 1);
    held = buckets.pop_back();
    // An earlier test of the run may have granted the same bucket
    held_before = bucket_grants[p][held];
    foreach (buckets[i])
      push_packet(p, buckets[i], 64);
    while (lane_q[p].size() > 0)
      wait_cycles(1);
    wait_cycles(16);
    earlier = grants_taken[p];
    packets[p][held].push_back(HELD_BYTES);
    push_return(p, held, HELD_BYTES);
    while (lane_q[p].size() > 0)
      wait_cycles(1);
    wait_cycles(16);

    age_credit(p, 64 * FILLERS);
    fillers_done = -1;
    held_done = -1;
    start = cycle;
    while (held_done < 0 && cycle - start < 300) begin
      wait_cycles(1);
      if (fillers_done < 0 && grants_taken[p] - earlier >= FILLERS)
        fillers_done = cycle;
      if (bucket_grants[p][held] != held_before)
        held_done = cycle;
    end
    if (held_done < 0)
      fail($sformatf("held wait: port %0d bucket %0d, activated by a return of %0d bytes, not granted with its bytes of credit left",
                     p, held, HELD_BYTES));
    else if (fillers_done < 0 || held_done - fillers_done < 32)
      fail($sformatf("held wait: port %0d bucket %0d, activated by a return, granted %0d cycles after the grant ahead of it, a held head waits 32",
                     p, held, fillers_done < 0 ? 0 : held_done - fillers_done));
    mac_hold[p] = 0;
    lane_of_port[p] = -1;
  endtask

  // A record written back since the last quarter crossing (age 0) can lie
  // up to 3 x 2^18 above the base, and its tag must stand when it is read
  // back. V is stopped, so no crossing comes between the write-back and the
  // read. The probe is displaced from the cache by 32 smaller tags, which
  // covers any cache depth, and comes back through the prefetch once the
  // fillers leave.
  task automatic current_window_readback(int p);
    localparam int unsigned PROBE_BYTES = 9216;
    localparam int unsigned PROBE_WEIGHT = 28;
    int fillers[$];
    int probe;
    bit [31:0] value;
    int unsigned local_time;
    int unsigned position;
    int unsigned probe_tag;
    int unsigned base;
    longint start;
    longint taken;

    // stop V inside a quarter, so that the probe's tag lands more than
    // 2^19 above the base and below the clamp
    set_rate(0);
    reg_read(part_addr(p, 'hB), value);
    for (int i = 0; i < 3; i++) begin
      position = value[17:0];
      if (position >= 16384 && position < (1 << 18) - 16384)
        break;
      set_rate(511);
      set_rate(0);
      reg_read(part_addr(p, 'hB), value);
    end
    local_time = value[19:0];
    position = value[17:0];
    if (position < 16384 || position >= (1 << 18) - 16384) begin
      fail($sformatf("window readback: local time %05h stopped too near a quarter crossing", local_time));
      return;
    end
    base = ((local_time & 32'hC0000) - (1 << 18)) & 32'hFFFFF;

    // Every bucket of the port is three crossings old, so activation starts
    // from local time. Q x W stays below 2^18 at the reset quantum.
    random_buckets(fillers, 33, 1, -1);
    probe = fillers.pop_back();
    probe_tag = (local_time + PROBE_BYTES * PROBE_WEIGHT) & 32'hFFFFF;
    mac_hold[p] = 1;
    set_weight(p, probe, PROBE_WEIGHT);
    push_packet(p, probe, PROBE_BYTES);
    while (lanes_busy())
      wait_cycles(1);
    wait_cycles(16);
    foreach (fillers[i])
      push_packet(p, fillers[i], 64);
    while (lanes_busy())
      wait_cycles(1);
    wait_cycles(16);
    reg_read(part_addr(p, 'h600 + probe), value);
    note($sformatf("window readback: local time %05h, base %05h, probe bucket %0d written back with tag %05h, distance %05h",
                   local_time, base, probe, value[19:0], (value[19:0] - base) & 32'hFFFFF));
    if (value[19:0] != probe_tag)
      fail($sformatf("window readback: TAG of displaced bucket %0d reads %05h, expected local time %05h + %0d x %0d = %05h",
                     probe, value[19:0], local_time, PROBE_BYTES, PROBE_WEIGHT, probe_tag));

    // Credit for the fillers alone. Their tags are smaller, so all of them
    // leave and the probe, read back meanwhile, waits at the head.
    age_credit(p, 64 * fillers.size());
    taken = grants_taken[p];
    start = cycle;
    while (grants_taken[p] - taken < fillers.size() && cycle - start < 400)
      wait_cycles(1);
    if (bucket_grants[p][probe] != 0 || grants_taken[p] - taken != fillers.size())
      fail($sformatf("window readback: %0d of %0d filler buckets granted and the probe %0d times, expected every filler and not the probe",
                     grants_taken[p] - taken - bucket_grants[p][probe], fillers.size(), bucket_grants[p][probe]));
    reg_read(part_addr(p, 'h600 + probe), value);
    if (value[19:0] != probe_tag)
      fail($sformatf("window readback: TAG of bucket %0d read back at age 0 reads %05h, expected %05h as written (base %05h)",
                     probe, value[19:0], probe_tag, base));

    age_credit(p, PROBE_BYTES);
    start = cycle;
    while (bucket_grants[p][probe] == 0 && cycle - start < 200)
      wait_cycles(1);
    if (bucket_grants[p][probe] == 0)
      fail($sformatf("window readback: probe bucket %0d not granted after its credit", probe));
    drain(1000);

    // later tests of the port take every bucket at weight 1
    set_weight(p, probe, 1);
  endtask

  // A record written back since the last crossing has age 0, so its tag
  // stands when the prefetch reads it back. With the port's credit spent,
  // sixteen 64-byte fillers fill the cache and twelve probes of a full
  // quantum behind them are not admitted, so they go to the tables. Credit
  // for one filler at a time then lets the fillers leave one every other
  // cycle, and the prefetch reads each probe back while fillers with
  // smaller tags still wait. A probe read back with its tag floored would
  // stand at the head, where the credit cannot cover it, and the fillers
  // would stop. The probes then get their credit and leave. Rounds move on
  // through 128 buckets of the port, each round's fillers being buckets
  // that earlier rounds have checked.
  task automatic age_sweep(int p, int first);
    localparam int RANGE = 128;
    localparam int FILLERS = 16;
    localparam int PROBES = 12;
    localparam int unsigned PROBE_BYTES = 9216;
    int fillers[$];
    int probes[$];
    longint start;
    longint granted_fillers;
    longint granted_probes;

    lane_of_port[p] = p;
    spend_credit(p, first + RANGE - 1, "age sweep");
    for (int round = 0; round * PROBES < RANGE; round++) begin
      fillers.delete();
      probes.delete();
      for (int i = 0; i < FILLERS; i++)
        fillers.push_back(first + (round * PROBES - FILLERS + i + RANGE) % RANGE);
      for (int i = 0; i < PROBES; i++)
        probes.push_back(first + (round * PROBES + i) % RANGE);
      foreach (fillers[i])
        push_packet(p, fillers[i], 64, round);
      foreach (probes[i])
        push_packet(p, probes[i], PROBE_BYTES, round);
      while (lane_q[p].size() > 0)
        wait_cycles(1);
      wait_cycles(16);

      granted_fillers = 0;
      granted_probes = 0;
      foreach (fillers[i])
        granted_fillers -= bucket_grants[p][fillers[i]];
      foreach (probes[i])
        granted_probes -= bucket_grants[p][probes[i]];
      foreach (fillers[i])
        age_credit(p, 64);
      wait_cycles(24);
      foreach (fillers[i])
        granted_fillers += bucket_grants[p][fillers[i]];
      foreach (probes[i])
        granted_probes += bucket_grants[p][probes[i]];
      if (granted_fillers != FILLERS || granted_probes != 0) begin
        fail($sformatf("age sweep: port %0d round %0d (buckets %0d to %0d): %0d of %0d fillers and %0d probes granted, expected every filler and no probe (a probe read back at age 0 keeps its tag)",
                       p, round, probes[0], probes[PROBES - 1], granted_fillers, FILLERS, granted_probes));
        break;
      end

      foreach (probes[i])
        age_credit(p, PROBE_BYTES);
      start = cycle;
      while (port_backlog[p] != 0 && cycle - start < 200)
        wait_cycles(1);
      if (port_backlog[p] != 0) begin
        fail($sformatf("age sweep: port %0d round %0d: probes not granted with their credit", p, round));
        break;
      end
    end
    mac_hold[p] = 0;
    lane_of_port[p] = -1;
  endtask

  // Shares of two backlogged buckets with weights 1 and 4
  task automatic share_check(int p, int heavy, int light, longint count_heavy, longint count_light, string what);
    real ratio;
    ratio = count_light == 0 ? 0.0 : real'(count_heavy) / real'(count_light);
    $display("weights: %s port %0d buckets %0d:%0d granted %0d:%0d (%0.3f)", what, p, heavy, light, count_heavy, count_light, ratio);
    if (ratio < 3.8 || ratio > 4.2)
      fail($sformatf("weights: %s port %0d shares %0d:%0d = %0.3f, expected 4:1 within 5%%", what, p, count_heavy, count_light, ratio));
  endtask

  // The reference model's share for the same backlog
  function automatic real model_share(int unsigned bytes, int unsigned q, int packets_each, int grants);
    grant_t g;
    int count_a;
    int count_b;
    shadow.reset();
    shadow.set_quantum(1, q);
    shadow.set_weight(64 + 1, 1);
    shadow.set_weight(64 + 2, 4);
    shadow.add_credit(32'h7FFF_FFFF);
    for (int i = 0; i < packets_each; i++) begin
      shadow.enqueue(64 + 1, bytes, 0);
      shadow.enqueue(64 + 2, bytes, 0);
    end
    count_a = 0;
    count_b = 0;
    for (int i = 0; i < grants; i++) begin
      shadow.set_vtime(0);
      if (shadow.pop(g))
        if (g.bucket == 64 + 1)
          count_a++;
        else
          count_b++;
    end
    return count_b == 0 ? 0.0 : real'(count_a) / real'(count_b);
  endfunction

  task automatic preload_pair(int p, int a, int b, int unsigned bytes, int count_a, int count_b);
    stall_permille[p] = 1000;
    // interleaved, so that both buckets start together
    for (int i = 0, j = 0; i < count_a || j < count_b; ) begin
      if (i < count_a) begin
        push_packet(p, a, bytes, i);
        i++;
      end
      if (j < count_b && j * count_a <= i * count_b) begin
        push_packet(p, b, bytes, j);
        j++;
      end
    end
    while (lane_q[lane_for(p, a)].size() > 0 || lane_q[lane_for(p, b)].size() > 0)
      wait_cycles(10);
  endtask

  // grants of a and b among the next n grants of port p
  task automatic count_grants(int p, int a, int b, int n, output longint count_a, output longint count_b);
    longint start_a;
    longint start_b;
    longint start;
    longint begun;
    start_a = bucket_grants[p][a];
    start_b = bucket_grants[p][b];
    start = grants_taken[p];
    begun = cycle;
    while (grants_taken[p] - start < n && cycle - max_time(last_grant_cycle[p], begun) < 200)
      wait_cycles(1);
    if (grants_taken[p] - start < n)
      fail($sformatf("weights: port %0d stopped granting after %0d of %0d grants", p, grants_taken[p] - start, n));
    count_a = bucket_grants[p][a] - start_a;
    count_b = bucket_grants[p][b] - start_b;
  endtask

  task automatic run_weights();
    longint count_a;
    longint count_b;
    real model;
    int busy_bucket[2];

    bring_up(32'h100000, 0);
    for (int p = 0; p < 3; p++)
      set_quantum(p, 1, 1500);
    set_quantum(2, 2, 64);
    set_weight(0, 64 + 2, 4);
    set_weight(2, 128 + 2, 4);
    lane_of_port[0] = 0;
    lane_of_port[1] = 1;
    lane_of_port[2] = 2;

    // background traffic on ports 3 and 4, with weight writes to busy buckets
    for (int p = 3; p < 5; p++) begin
      int buckets[$];
      random_buckets(buckets, 10, 1, -1);
      flows_on_buckets(p, buckets, 2, 0);
      gen_on[p] = 1;
      gen_permille[p] = 500;
      stall_permille[p] = 100;
      busy_bucket[p - 3] = buckets[0];
    end

    // virtual time far too slow: local time must follow the served tags
    model = model_share(1500, 1500, 500, 500);
    $display("weights: reference model share %0.3f", model);
    if (model < 3.8 || model > 4.2)
      fail($sformatf("weights: reference model gives %0.3f for weights 1 and 4", model));
    fork
      preload_pair(0, 64 + 1, 64 + 2, 1500, 450, 130);
      preload_pair(1, 64 + 1, 64 + 2, 1500, 500, 260);
    join
    stall_permille[0] = 0;
    stall_permille[1] = 0;
    fork
      begin
        count_grants(0, 64 + 1, 64 + 2, 400, count_a, count_b);
        share_check(0, 64 + 1, 64 + 2, count_a, count_b, "VTIME_RATE 0");
      end
      begin
        // R7: a weight write to a cached bucket during traffic
        longint c_a;
        longint c_b;
        wait_cycles(100);
        set_weight(1, 64 + 2, 4);
        expect_reg(part_addr(1, 'h200 + 64 + 2), 4, "WEIGHT of a cached bucket");
        count_grants(1, 64 + 1, 64 + 2, 200, c_a, c_b);
        $display("weights: port 1 after the write granted %0d:%0d", c_a, c_b);
        if (c_b == 0 || real'(c_a) / real'(c_b) < 3.6 || real'(c_a) / real'(c_b) > 4.4)
          fail($sformatf("weights: port 1 shares %0d:%0d after W=4 was written to a cached bucket", c_a, c_b));
      end
      begin
        wait_cycles(200);
        set_weight(3, busy_bucket[0], 5);
        set_weight(4, busy_bucket[1], 6);
      end
    join
    drain(3000);
    expect_reg(part_addr(1, 'h200 + 64 + 2), 4, "WEIGHT after the bucket's record went back to the table");
    expect_reg(part_addr(3, 'h200 + busy_bucket[0]), 5, "WEIGHT written during traffic");

    // Virtual time far too fast, with large and with small packets. The
    // floors act at every quarter on port 2, so its order check is off.
    set_rate(511);
    order_on[2] = 0;
    fork
      preload_pair(0, 64 + 1, 64 + 2, 1500, 360, 100);
      preload_pair(2, 128 + 1, 128 + 2, 64, 370, 105);
    join
    stall_permille[0] = 0;
    stall_permille[2] = 0;
    fork
      begin
        count_grants(0, 64 + 1, 64 + 2, 400, count_a, count_b);
        share_check(0, 64 + 1, 64 + 2, count_a, count_b, "VTIME_RATE 511, 1500-byte packets");
      end
      begin
        longint c_a;
        longint c_b;
        count_grants(2, 128 + 1, 128 + 2, 400, c_a, c_b);
        share_check(2, 128 + 1, 128 + 2, c_a, c_b, "VTIME_RATE 511, 64-byte packets");
      end
    join
    drain(3000);
    tag_readback();
    age_floors(0);
    age_floors(5);
    final_registers(4);
  endtask

  // V stopped in the upper half of its range, the local time of a port that
  // never granted, then finish tags read back from another idle port. One
  // packet at a time empties its bucket, so its tag is local time plus
  // C x W, and local time then follows it. Runs at VTIME_RATE 511.
  task automatic tag_readback();
    bit [31:0] value;
    int unsigned local_time;
    int buckets[4];
    int unsigned sizes[4];
    int unsigned weights[4];
    int unsigned tags[4];

    // V runs at 511 here and moves about 90,000 between a read and the
    // write that stops it
    reg_read(16'h0002, value);
    if (value[19:0] < 20'h80000 || value[19:0] > 20'hD8000)
      wait_cycles(int'(((32'h80000 - value[19:0]) & 32'hFFFFF) / vtime_rate));
    set_rate(0);
    reg_read(16'h0002, value);
    local_time = value[19:0];
    if (!value[19])
      note($sformatf("tag readback: V stopped at %05h, below the upper half", local_time));
    expect_reg(part_addr(5, 'hB), local_time, "LOCAL_TIME of a port that never granted, at VTIME_RATE 0");

    // One bucket on each flow-state bank, odd sizes, and a first tag with
    // bit 17 set. A WEIGHT write to that bucket's record in the table must
    // then leave its tag alone.
    sizes = '{9216, 4999, 777, 1499};
    weights = '{1, 1, 1, 37};
    while (((local_time + 9216 * weights[0]) & 32'h20000) == 0)
      weights[0]++;
    for (int i = 0; i < 4; i++) begin
      buckets[i] = 4 * $urandom_range(0, 127) + i;
      if (weights[i] != 1)
        set_weight(7, buckets[i], weights[i]);
    end
    for (int i = 0; i < 4; i++) begin
      longint earlier;
      earlier = bucket_grants[7][buckets[i]];
      push_packet(7, buckets[i], sizes[i]);
      while (bucket_grants[7][buckets[i]] == earlier)
        wait_cycles(4);
      local_time = (local_time + sizes[i] * weights[i]) & 32'hFFFFF;
      tags[i] = local_time;
    end
    set_weight(7, buckets[0], 2);
    for (int i = 0; i < 4; i++)
      expect_reg(part_addr(7, 'h600 + buckets[i]), tags[i], $sformatf("TAG of bucket %0d after %0d bytes at weight %0d", buckets[i], sizes[i], weights[i]));
  endtask

  // Records held in one port's tables over quarter crossings. The port's
  // credit is spent first and the MAC held, so records wait in the cache
  // and the tables until the bench gives credit. V then runs at 511, and
  // the bench dates local time by its own cycle count. That count starts
  // when the rate write's response arrives, about 35,000 late, so every
  // position below keeps a margin of 40,000 or more.
  //
  // Two late buckets empty one quarter after their tags and then wait
  // through three more crossings. Their age counts say 3, so the next
  // activation starts from local time. Read without the age, the tag would
  // look ahead of local time, because the 20-bit distance wraps after
  // three quarters. Two probe buckets (class 1, C x W = 261,000) are not
  // admitted to a full cache and are fetched after two crossings, with
  // tags more than a quarter ahead of the base at their write, so the tags
  // must stand.
  int unsigned age_start_time;
  longint age_start_cycle;

  function automatic int unsigned age_local_time();
    return int'((age_start_time + 511 * (cycle - age_start_cycle)) & 32'hFFFFF);
  endfunction

  // wait until local time reaches a position in quarter q, counted from
  // the start
  task automatic age_wait_for(int unsigned q, int unsigned position);
    longint target;
    target = age_start_cycle + (longint'(q) * (1 << 18) + position - (age_start_time & 32'h3FFFF)) / 511;
    while (cycle < target)
      wait_cycles(1);
  endtask

  task automatic age_credit(int p, int unsigned bytes);
    credit_in[p] += bytes;
    inject_credit(p, bytes);
  endtask

  // Spend a port's credit with the MAC stopped
  task automatic spend_credit(int p, int bucket, string test);
    longint credit;
    longint start;

    mac_hold[p] = 1;
    credit = credit_in[p] - credit_out[p];
    while (credit > 0) begin
      push_packet(p, bucket, credit > 9216 ? 9216 : int'(credit));
      credit -= 9216;
    end
    start = cycle;
    while ((port_backlog[p] != 0 || lane_q[lane_for(p, bucket)].size() > 0) && cycle - start < 1000)
      wait_cycles(4);
    if (credit_in[p] != credit_out[p] || port_backlog[p] != 0)
      fail($sformatf("%s: port %0d still holds %0d bytes of credit and %0d of backlog", test, p, credit_in[p] - credit_out[p], port_backlog[p]));
  endtask

  task automatic age_floors(int p);
    localparam int BURNER = 1;
    int late[2];
    int probe[2];
    int unsigned returned_sizes[3][2];
    int unsigned pair_sizes[5][2];
    bit [31:0] value;
    longint credit;
    longint start;
    int unsigned late_position;
    int unsigned probe_tag[2];
    int unsigned stop_time;
    int unsigned first_quarter;
    int unsigned first;

    // Stored grants that returns grow across long carries, and the sum of
    // the returns stays below one filler's grant
    returned_sizes = '{'{8191, 1}, '{5461, 2731}, '{6143, 2049}};
    pair_sizes = '{'{8191, 8191}, '{4095, 1}, '{5461, 2731}, '{3, 1}, '{1023, 1025}};
    late = '{448 + 51, 448 + 49};
    probe = '{64, 64 + 12};
    order_on[p] = 0;

    spend_credit(p, BURNER, "age floors");
    reg_read(part_addr(p, 'hB), value);
    age_start_time = value[19:0];
    set_rate(511);
    age_start_cycle = cycle;

    // late buckets with their tags late in a quarter
    late_position = age_start_time & 32'h3FFFF;
    first = 0;
    if (late_position < 150000 || late_position > 230000) begin
      first = late_position > 230000 ? 1 : 0;
      age_wait_for(first, 190000);
      late_position = age_local_time() & 32'h3FFFF;
    end
    first_quarter = age_local_time() >> 18;
    foreach (late[i])
      push_packet(p, late[i], 64);

    // one crossing later they empty
    age_wait_for(first + 1, 60000);
    note($sformatf("age floors: late bucket at %05h, its grant at %05h", late_position, age_local_time()));
    age_credit(p, 2 * 64);
    foreach (probe[i])
      set_weight(p, probe[i], 174);

    // one more: a full cache, the probes and three buckets that get returns
    age_wait_for(first + 2, 60000);
    for (int b = 3; b < 19; b++)
      push_packet(p, b, 9216);
    foreach (probe[i])
      push_packet(p, probe[i], 1500);
    wait_cycles(10);
    for (int i = 0; i < 3; i++)
      push_packet(p, 19 + i, returned_sizes[i][0]);
    while (lane_q[lane_for(p, BURNER)].size() > 0)
      wait_cycles(1);
    wait_cycles(12);
    foreach (probe[i]) begin
      reg_read(part_addr(p, 'h600 + probe[i]), value);
      probe_tag[i] = value[19:0];
    end
    note($sformatf("age floors: cache filled at %05h, probe tags %05h %05h", age_local_time(), probe_tag[0], probe_tag[1]));
    for (int i = 0; i < 3; i++) begin
      push_return(p, 19 + i, returned_sizes[i][1]);
      packets[p][19 + i].push_back(returned_sizes[i][1]);
      // back-to-back adds to a backlog in the table, each read behind the
      // pending write of the one before
      if (i == 0)
        for (int k = 0; k < 4; k++)
          push_packet(p, 19, 64 + 9 * k, k);
    end

    // pairs to idle buckets in consecutive cycles: the second adds to the
    // record in the first stage of tag_update
    foreach (pair_sizes[i]) begin
      push_packet(p, 22 + i, pair_sizes[i][0], 0);
      push_packet(p, 22 + i, pair_sizes[i][1], 1);
    end

    // two more crossings, then V stops
    age_wait_for(first + 4, 0);
    set_rate(0);
    reg_read(part_addr(p, 'hB), value);
    stop_time = value[19:0];
    if ((stop_time >> 18) != first_quarter || (stop_time & 32'h3FFFF) + 40000 > late_position) begin
      fail($sformatf("age floors: local time %05h stopped outside the planned quarter (start %05h, late bucket at %05h)",
                     stop_time, age_start_time, late_position));
      drain(3000);
      return;
    end

    // credit back: everything leaves, and local time stays put because no
    // tag is ahead of it
    mac_hold[p] = 0;
    start = cycle;
    while ((port_backlog[p] != 0 || returns_queued[p] != 0 || lane_q[lane_for(p, BURNER)].size() > 0) && cycle - start < 1000)
      wait_cycles(4);
    note($sformatf("age floors: V stopped with local time %05h, late buckets at %05h", stop_time, late_position));
    foreach (probe[i]) begin
      reg_read(part_addr(p, 'h600 + probe[i]), value);
      if (value[19:0] != probe_tag[i])
        fail($sformatf("age floors: TAG of bucket %0d fetched two crossings after its write reads %05h, written %05h",
                       probe[i], value[19:0], probe_tag[i]));
    end
    credit = bucket_grants[p][late[0]] + bucket_grants[p][late[1]];
    start = cycle;
    foreach (late[i])
      push_packet(p, late[i], 64);
    while (bucket_grants[p][late[0]] + bucket_grants[p][late[1]] < credit + 2 && cycle - start < 200)
      wait_cycles(2);
    foreach (late[i]) begin
      reg_read(part_addr(p, 'h600 + late[i]), value);
      if (value[19:0] != ((stop_time + 64) & 32'hFFFFF))
        fail($sformatf("age floors: TAG of bucket %0d activated three crossings after it emptied reads %05h, expected %05h",
                       late[i], value[19:0], (stop_time + 64) & 32'hFFFFF));
    end
    drain(3000);
  endtask

  // Register reads complete in bounded time under saturated traffic
  task automatic run_reg_saturation();
    int buckets[PORTS][$];
    bit [31:0] value;

    bring_up(32'h100000, -1);
    for (int p = 0; p < PORTS; p++) begin
      random_buckets(buckets[p], 64, 1, 511);
      flows_on_buckets(p, buckets[p], 1, 64);
    end
    set_weight(5, buckets[5][0], 7);
    start_traffic(1000);
    set_stalls(1000);
    wait_cycles(300);
    set_stalls(0);
    wait_cycles(60);

    for (int i = 0; i < 12; i++) begin
      int p;
      int b;
      longint earlier;
      p = i == 0 ? 5 : $urandom_range(0, PORTS - 1);
      b = i == 0 ? buckets[5][0] : buckets[p][$urandom_range(0, 63)];
      case (i)
        0, 6: expect_reg(part_addr(p, 'h200 + b), weight[p][b], "WEIGHT under load");
        1, 7: begin
          earlier = gnt_total[p][b];
          reg_read(part_addr(p, 'h400 + b), value);
          if (value > enq_total[p][b] - earlier)
            fail($sformatf("register: BACKLOG of port %0d bucket %0d reads %0d, at most %0d were queued", p, b, value, enq_total[p][b] - earlier));
        end
        2: expect_reg(part_addr(p, 'h600 + 511), 0, "TAG of a bucket that never held bytes");
        3: begin
          earlier = grants_taken[p];
          reg_read(16'h0030 + 16'(p), value);
          if (value < earlier || value > grants_taken[p])
            fail($sformatf("register: GRANT_COUNT of port %0d reads %0d, bench counts %0d to %0d", p, value, earlier, grants_taken[p]));
        end
        4: begin
          earlier = mac_sent[p];
          reg_read(16'h0020 + 16'(p), value);
          if (value + 4 * 65535 < earlier || value > mac_sent[p])
            fail($sformatf("register: CREDIT_RETURNED of port %0d reads %0d, bench sent %0d to %0d", p, value, earlier, mac_sent[p]));
        end
        5: expect_reg(16'h0003, 32'h0000FFFF, "STATUS");
        8: expect_reg(16'h0010 + 16'(p), 32'(pool_sum[p]), "CREDIT_POOL");
        9: expect_reg(part_addr(p, 'h9), seed_reg[p][1], "SEED1");
        10: expect_reg(part_addr(p, 'hC), 0, "partition STATUS after the clear");
        default: begin
          reg_read(part_addr(p, 'hB), value);
          if (value[31:20] != 0)
            fail($sformatf("register: LOCAL_TIME of port %0d reads %08h, bits [31:20] must be 0", p, value));
        end
      endcase
    end
    drain(3000);
    final_registers(5);
  endtask

  // All traffic on even buckets, most of it on flow-state bank 0 and
  // backlog macro 0
  task automatic run_even_buckets();
    bring_up(32'h100000, -1);
    for (int p = 0; p < PORTS; p++) begin
      int buckets[$];
      random_buckets(buckets, 32, 4, -1);
      flows_on_buckets(p, buckets, 1, 64);
      random_buckets(buckets, 16, 4, -1);
      foreach (buckets[i])
        buckets[i] += 2;
      flows_on_buckets(p, buckets, 1, p % 2 == 0 ? 9 : 576);
    end
    // Pending-write buffers fill here and hold events at the top for many
    // cycles, so the timing bounds of the size and empty checks are widened.
    for (int p = 0; p < PORTS; p++) begin
      in_lag[p] = 512;
      empty_lag[p] = 512;
      return_lag[p] = 512;
    end
    // bursts of up to four events to one bucket meet its pending writes
    for (int p = 0; p < PORTS; p++)
      burst_max[p] = 4;
    start_traffic(1000);
    set_stalls(200);
    wait_cycles(1000);
    set_stalls(600);
    wait_cycles(400);
    drain(4000);
    write_pressure(0);
    drain(2000);
    final_registers(6);
  endtask

  // Write pressure on backlog macro 0 of one port. With the port's grants
  // held, 40 buckets of class 4 fill its cache and twelve even buckets of
  // class 0 go to the tables as active buckets. The events below then
  // arrive one a cycle, all on even buckets of class 0: activations that the
  // full cache does not admit, whose write-backs land while updates of
  // table-resident buckets wait, and zero-length events (the negative
  // entries), which write nothing but hold back the drains of their row.
  // We chose the order on a cycle model of the buffer so that it fills past
  // 8 entries and its upper half takes writes that later events read back.
  localparam int PRESSURE_EVENTS[120] = '{
    40, 42, 50, 20, 28, -44, 50, 8, 24, 40, 14, 44, 42, 36, 24, 18, 16, 44, 24,
    34, 30, 8, 40, 48, 22, 38, 40, 50, 44, 6, 18, 50, 4, 34, 10, 6, 20, 24, 20,
    44, 26, 20, 20, 14, 42, 42, 42, 14, 4, 40, 12, 28, 42, 28, 40, -20, 4, 6,
    32, 24, -30, 44, 46, 40, 28, 48, 44, -24, 50, 6, 10, 34, 44, 40, 40, 30,
    14, 42, 34, -8, 24, 32, 24, 20, 12, 8, 22, 18, 16, 12, 34, 42, 18, 24, 48,
    42, 6, 36, 44, 20, 38, 48, 18, 40, 12, 22, 20, 24, 4, 22, -36, 4, 30, 44,
    18, 42, -28, 20, 24, 4
  };

  task automatic write_pressure(int p);
    int checked[$];

    stall_permille[p] = 1000;
    lane_of_port[p] = p;
    for (int i = 0; i < 40; i++)
      push_packet(p, 257 + 2 * i, 64);
    for (int b = 4; b < 28; b += 2)
      push_packet(p, b, 64);
    while (lane_q[p].size() > 0)
      wait_cycles(1);
    wait_cycles(40);

    foreach (PRESSURE_EVENTS[i]) begin
      int b;
      b = PRESSURE_EVENTS[i] < 0 ? -PRESSURE_EVENTS[i] : PRESSURE_EVENTS[i];
      lane_q[p].push_back(make_event(p, key_for(p, b, i % 8), 0, PRESSURE_EVENTS[i] < 0 ? 0 : 64));
    end
    while (lane_q[p].size() > 0)
      wait_cycles(1);
    wait_cycles(20);

    // No bucket of class 0 can have been granted while the cache held the
    // class 4 ones, so every backlog write must show in a register read
    checked = '{40, 24, 20};
    foreach (checked[i])
      expect_reg(part_addr(p, 'h400 + checked[i]), 32'(enq_total[p][checked[i]] - gnt_total[p][checked[i]]),
                 $sformatf("BACKLOG of port %0d bucket %0d after write pressure", p, checked[i]));
    stall_permille[p] = 0;
    lane_of_port[p] = -1;
  endtask

  // Backlog write bursts on one macro of a port whose grants are held. 40
  // buckets of classes 4 and 5 fill its cache and twelve buckets of class 0
  // go to the tables as active buckets, all of the macro's parity. One lane
  // alone then feeds the port, and every event must be taken in the cycle
  // after the one before it. In simulation of the partition the bursts take
  // the pending-write buffer to 8 writes and no further, so 8 entries stay
  // free and enq_ready stays high. A pending write that drains late, or not
  // at all while its macro is idle, shows as a missed cycle.
  task automatic backlog_burst(int p, int parity, int events[$], bit full_check = 1);
    int lane;
    int gaps;
    longint first;
    int checked[$];

    lane = p;
    stall_permille[p] = 1000;
    lane_of_port[p] = lane;
    for (int i = 0; i < 40; i++)
      push_packet(p, 256 + parity + 2 * i, 64);
    for (int i = 0; i < 12; i++)
      push_packet(p, 2 - parity + 2 * i, 64);
    while (lane_q[lane].size() > 0)
      wait_cycles(1);
    wait_cycles(40);

    foreach (events[i]) begin
      int b;
      b = events[i] < 0 ? -events[i] : events[i];
      push_packet(p, b, events[i] < 0 ? 0 : 64, i % 16);
    end
    first = -1;
    gaps = 0;
    while (lane_q[lane].size() > 0) begin
      wait_cycles(1);
      if (first < 0 && lane_last_accept[lane] == cycle - 1)
        first = cycle;
      else if (first >= 0 && lane_q[lane].size() > 0 && lane_last_accept[lane] != cycle - 1)
        gaps++;
    end
    if (gaps != 0)
      fail($sformatf("backlog burst: lane %0d alone feeding port %0d missed %0d cycles of %0d events",
                     lane, p, gaps, events.size()));
    wait_cycles(20);

    // Nothing of these classes was granted, so a bucket's backlog is all
    // that it was sent
    if (full_check)
      checked = '{2 - parity, events[0], events[events.size() - 1]};
    else
      checked = '{events[events.size() - 1]};
    foreach (checked[i])
      expect_reg(part_addr(p, 'h400 + checked[i]), 32'(enq_total[p][checked[i]] - gnt_total[p][checked[i]]),
                 $sformatf("BACKLOG of port %0d bucket %0d after the burst", p, checked[i]));
    stall_permille[p] = 0;
    lane_of_port[p] = -1;
  endtask

  // Flow-state write bursts on a port whose grants are held. 40 even
  // buckets of class 4 fill its cache and the tables, and bucket 21, which
  // the full cache does not admit, is the one odd bucket in the tables, so
  // the picker's odd offer rests on row 5 while even events pass the
  // lookup. One lane alone then sends one 64-byte packet a cycle to fresh
  // even buckets: bucket 20 (bank 0, row 5) first, then buckets of bank 2.
  // None is admitted, so each writes one flow-state word, and nothing reads
  // the tables while the cache is full. A drain waits only for a read of
  // its own row, so bucket 20 drains at once, the buffer drains one write
  // a cycle and stays far from its mark, and every event must be taken in
  // the cycle after the one before it.
  task automatic flow_burst(int p);
    int lane;
    int gaps;
    longint first;
    int sent;

    lane = p;
    stall_permille[p] = 1000;
    lane_of_port[p] = lane;
    for (int i = 0; i < 40; i++)
      push_packet(p, 256 + 2 * i, 64);
    push_packet(p, 21, 64);
    while (lane_q[lane].size() > 0)
      wait_cycles(1);
    wait_cycles(40);

    push_packet(p, 20, 64);
    sent = 1;
    for (int k = 12; sent < 32; k = (k + 7) % 64) begin
      push_packet(p, 4 * k + 2, 64, sent % 16);
      sent++;
    end
    first = -1;
    gaps = 0;
    while (lane_q[lane].size() > 0) begin
      wait_cycles(1);
      if (first < 0 && lane_last_accept[lane] == cycle - 1)
        first = cycle;
      else if (first >= 0 && lane_q[lane].size() > 0 && lane_last_accept[lane] != cycle - 1)
        gaps++;
    end
    if (gaps != 0)
      fail($sformatf("flow burst: lane %0d alone feeding port %0d missed %0d cycles of %0d events",
                     lane, p, gaps, sent));
    wait_cycles(20);
    stall_permille[p] = 0;
    lane_of_port[p] = -1;
  endtask

  // Mixed events on even buckets of macro 0: chained activations whose
  // lookups hold back the drains of their partners' rows, then updates,
  // activations and zero-length events (the negative entries). We took the
  // order from random ones simulated on the partition, as one that reaches
  // 8 pending writes, with the lower half of the buffer freed and refilled,
  // without a missed cycle.
  localparam int MIXED_EVENTS[51] = '{
    64, 68, 72, 76, 80, 84, 88, 92, 66, 70, 74, 78, 82, 86, 90, 94, 96, -6,
    86, -4, 24, 84, 94, 6, 158, 82, 8, 16, 170, 72, 94, -74, -86, 92, 74, 222,
    78, 236, 234, -68, 146, -24, 64, 228, 86, -12, 182, 246, 92, -86, 82
  };

  // Rounds on odd buckets of macro 1: twelve activations of fresh buckets,
  // which the full cache does not admit, then twelve updates of
  // table-resident buckets (the class 0 ones, then the previous round's). A
  // refused activation writes its backlog word five cycles later than an
  // update would, so each round has five cycles of two writes against one
  // drain. The buffer's upper half fills, and one update lands in the lower
  // half on a bucket that is not written again. Every port runs one of the
  // two sequences on a lane of its own, and two ports read back all three
  // buckets.
  task automatic run_backlog_burst();
    int rounds[$];
    int mixed[$];

    bring_up(32'h100000, -1);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 12; i++)
        rounds.push_back(65 + 2 * (12 * round + i));
      for (int i = 0; i < 12; i++)
        rounds.push_back(round == 0 ? 1 + 2 * i : 65 + 2 * (12 * (round - 1) + i));
    end
    foreach (MIXED_EVENTS[i])
      mixed.push_back(MIXED_EVENTS[i]);
    fork
      backlog_burst(0, 1, rounds);
      backlog_burst(2, 0, mixed);
      backlog_burst(1, 0, mixed, 0);
      backlog_burst(3, 1, rounds, 0);
      backlog_burst(4, 1, rounds, 0);
      backlog_burst(5, 0, mixed, 0);
      backlog_burst(6, 1, rounds, 0);
      backlog_burst(7, 0, mixed, 0);
    join
    drain(3000);
    fork
      flow_burst(0);
      flow_burst(1);
      flow_burst(2);
      flow_burst(3);
      flow_burst(4);
      flow_burst(5);
      flow_burst(6);
      flow_burst(7);
    join
    drain(3000);
    fork
      carry_sweep(1);
      carry_sweep(2);
      carry_sweep(3);
      carry_sweep(4);
      carry_sweep(5);
      carry_sweep(6);
      carry_sweep(7);
    join
    drain(3000);
    final_registers(0);
  endtask

  // Long carries in the backlog sums of tag_update. With the port's credit
  // spent, 16 buckets of 64 bytes fill the cache. Each phase then builds a
  // backlog of 0x1E800 bytes (bits 13 to 16 set) in the tables on a new
  // bucket, which the full cache does not admit, gives credit for one grant
  // so that the prefetch reads the bucket back, and sends it 9,216 bytes d
  // cycles later. The phases step the add through the prefetch queue and
  // each stage of tag_update, and every such sum carries out of bit 16. The
  // drain then checks every byte.
  task automatic carry_sweep(int p);
    localparam int FILLERS = 16;
    int buckets[$];
    int fillers[$];
    longint credit;
    longint start;

    lane_of_port[p] = p;
    spend_credit(p, 1, "carry sweep");

    random_buckets(buckets, 2 * FILLERS, 1, 1);
    for (int i = 0; i < FILLERS; i++)
      fillers.push_back(buckets.pop_front());
    foreach (fillers[i])
      push_packet(p, fillers[i], 64);
    while (lane_q[p].size() > 0)
      wait_cycles(1);
    wait_cycles(16);

    for (int d = 0; d < FILLERS; d++) begin
      for (int i = 0; i < 13; i++)
        push_packet(p, buckets[d], 9216, i);
      push_packet(p, buckets[d], 5120, 13);
      while (lane_q[p].size() > 0)
        wait_cycles(1);
      wait_cycles(12);
      age_credit(p, 64);
      wait_cycles(d);
      push_packet(p, buckets[d], 9216, 14);
      wait_cycles(40 - d);
    end
    mac_hold[p] = 0;
    lane_of_port[p] = -1;
  endtask

  // Meeting requests: R3 row collisions, R4 enqueue on the emptying head,
  // the head's grant rate under line-rate enqueues, the return rule and the
  // remainder case
  task automatic run_collisions();
    longint start;

    bring_up(32'h100000, -1, 2, 65536, 3, 9216);
    set_quantum(6, 0, 256);
    set_weight(6, 1, 8);
    for (int p = 0; p < PORTS; p++)
      lane_of_port[p] = p;

    // R3: buckets in pairs that share a backlog word, ports 0 and 1, in
    // bursts of up to three events to one bucket
    for (int p = 0; p < 2; p++) begin
      int buckets[$];
      random_buckets(buckets, 20, 4, -1);
      for (int i = 0; i < 20; i++)
        buckets.push_back(buckets[i] ^ 2);
      flows_on_buckets(p, buckets, 1, 64);
      gen_on[p] = 1;
      gen_permille[p] = 1000;
      burst_max[p] = 3;
      stall_permille[p] = 300;
    end

    // as in even_buckets, the collision ports back up at the top
    for (int p = 0; p < 3; p++) begin
      in_lag[p] = 512;
      empty_lag[p] = 512;
      return_lag[p] = 512;
    end

    // Ports 2 and 3 have lanes of their own and light traffic, so a return
    // reaches its bucket within a few cycles, and one accepted 32 cycles
    // before a grant's pop must have grown it.
    return_lag[2] = 32;
    return_lag[3] = 32;

    // remainder: 5,000-byte packets (or +remainder_bytes), Q = 9,216 and a
    // 65,536-byte pool on port 2
    begin
      int buckets[$];
      int unsigned packet_bytes;
      packet_bytes = 5000;
      void'($value$plusargs("remainder_bytes=%d", packet_bytes));
      random_buckets(buckets, 24, 1, -1);
      foreach (buckets[i])
        buckets[i] = buckets[i] % 64;
      flows_on_buckets(2, buckets, 1, packet_bytes);
      gen_on[2] = 1;
      gen_permille[2] = 300;
    end

    fork
      // R4 sweep on ports 4, 5 and 7: the second packet meets the first one's pop
      begin
        // Nothing else feeds these ports or their lanes, so an event is at
        // the lookup within a few cycles and the empty flag is held tight.
        for (int p = 4; p < PORTS; p++)
          if (p != 6)
            empty_lag[p] = 8;
        for (int d = 0; d < 16; d++) begin
          for (int p = 4; p < PORTS; p++)
            if (p != 6)
              push_packet(p, 16 * d + p, 64);
          wait_cycles(d);
          for (int p = 4; p < PORTS; p++)
            if (p != 6)
              push_packet(p, 16 * d + p, 64 + d);
          wait_cycles(40 - d);
        end
      end

      // Head rate on port 6. Its only bucket has Q = 256 and takes one
      // 64-byte enqueue per cycle, first over a backlog built while the grant
      // path was stalled, so that it is granted every cycle while a quantum
      // waits beyond its next grant, and at least once in every 5 cycles
      // once the backlog has run down.
      begin
        stall_permille[6] = 1000;
        for (int i = 0; i < 600; i++)
          push_packet(6, 1, 64, i);
        while (lane_q[6].size() > 0)
          wait_cycles(10);
        watch_port = 6;
        watch_bucket = 1;
        watch_vis.delete();
        watch_left.delete();
        stall_permille[6] = 0;
        start = cycle;
        for (int i = 0; i < 600; i++) begin
          push_packet(6, 1, 64, i);
          wait_cycles(1);
        end
        watch_port = -1;
        // the grants held in the skid and the restart of the pops come first
        head_rate_check(6, 1, start + 20, cycle, quantum[6][0]);
      end

      // Return rule on port 3, whose pool is one quantum
      begin
        int buckets[$];
        for (int b = 0; b < 64; b++)
          buckets.push_back(b);
        buckets.shuffle();
        log_grants[3] = 1;
        // a frozen 784 grows to 5,000
        return_case(3, buckets[0], 3, '{5000, 9216, 5000});
        // 5,784 grows to the quantum, and the 784 beyond then to 5,000
        return_case(3, buckets[1], 4, '{5000, 9216, 9216, 5000});
        log_grants[3] = 0;
      end

      // the remainder case must keep granting
      begin
        wait_cycles(400);
        for (int w = 0; w < 6; w++) begin
          longint earlier;
          earlier = grants_taken[2];
          wait_cycles(250);
          if (grants_taken[2] == earlier && port_backlog[2] > 0)
            fail($sformatf("remainder: port 2 made no grant in 250 cycles with %0d bytes queued", port_backlog[2]));
        end
        gen_on[2] = 0;
      end
    join
    $display("collisions: %0d grants sent no packet", no_packet_grants);
    drain(4000);
    final_registers(2);
  endtask

  // Gaps between the grants of the watched head bucket while it was fed.
  // The bench's backlog after a grant counts up to ten events that may not
  // have reached the partition when it popped, so a grant is held to the
  // next cycle only when the backlog is 2Q and ten packets beyond it.
  task automatic head_rate_check(int p, int b, longint window_start, longint window_end, int unsigned q);
    int busy_pairs;
    int short_pairs;
    longint longest;
    busy_pairs = 0;
    short_pairs = 0;
    longest = 0;
    for (int i = 0; i + 1 < watch_vis.size() && watch_vis[i + 1] <= window_end; i++) begin
      longint gap;
      if (watch_vis[i] < window_start)
        continue;
      gap = watch_vis[i + 1] - watch_vis[i];
      if (gap > longest)
        longest = gap;
      if (watch_left[i] >= 2 * q + 640) begin
        busy_pairs++;
        if (gap != 1)
          fail($sformatf("head rate: port %0d bucket %0d waited %0d cycles after a grant with %0d bytes queued (Q = %0d), expected the next cycle",
                         p, b, gap, watch_left[i], q));
      end else begin
        short_pairs++;
        if (gap > 5)
          fail($sformatf("head rate: port %0d bucket %0d waited %0d cycles after a grant with %0d bytes queued, at most 5",
                         p, b, gap, watch_left[i]));
      end
    end
    $display("collisions: head fed at line rate, %0d gaps in %0d cycles, %0d with a quantum beyond and %0d without, longest %0d",
             busy_pairs + short_pairs, window_end - window_start, busy_pairs, short_pairs, longest);
    if (busy_pairs < 50 || short_pairs < 50)
      fail($sformatf("head rate: the window held %0d grants with a quantum beyond and %0d without, 50 of each needed",
                     busy_pairs, short_pairs));
  endtask

  // Packets of 5,000 bytes to one bucket and the grant sizes that the
  // return rule gives. While the grant path is stalled, 48 one-packet
  // buckets of class 1 fill the cache, so the bucket's first packet finds it
  // full and the others add to its backlog in the tables. When the bucket
  // is read back its next grant is a quantum, and the remainders follow. The
  // pool is one quantum and the MAC returns credit 50 cycles after a grant,
  // so a grant after a quantum waits for it and every return reaches the
  // bucket while the grant that it grows still waits.
  task automatic return_case(int p, int b, int count, int unsigned expected[$]);
    int fillers[$];
    longint start;

    for (int i = 64; i < 128; i++)
      fillers.push_back(i);
    fillers.shuffle();
    stall_permille[p] = 1000;
    for (int i = 0; i < 48; i++)
      push_packet(p, fillers[i], 64);
    for (int i = 0; i < count; i++)
      push_packet(p, b, 5000, i);
    while (lane_q[lane_for(p, b)].size() > 0)
      wait_cycles(4);
    wait_cycles(30);
    grant_log[p].delete();
    stall_permille[p] = 0;

    start = cycle;
    while (cycle - start < 1500 && (port_backlog[p] != 0 || returns_queued[p] != 0))
      wait_cycles(8);
    wait_cycles(100);
    for (int i = grant_log[p].size() - 1; i >= 0; i--)
      if (grant_log[p][i][8:0] != 9'(b))
        grant_log[p].delete(i);
    if (grant_log[p].size() != expected.size())
      fail($sformatf("return rule: port %0d bucket %0d made %0d grants for %0d packets of 5000 bytes, expected %0d",
                     p, b, grant_log[p].size(), count, expected.size()));
    foreach (grant_log[p][i]) begin
      bit [23:0] entry;
      entry = grant_log[p][i];
      if (i >= expected.size())
        break;
      if (entry[22:9] != 14'(expected[i]) || entry[23] != (i == expected.size() - 1))
        fail($sformatf("return rule: port %0d bucket %0d grant %0d is %0d bytes with empty=%0b, expected %0d bytes with empty=%0b",
                       p, b, i + 1, entry[22:9], entry[23], expected[i], i == expected.size() - 1));
    end
  endtask

  // A next grant is frozen when its computation starts, and a cache that
  // pops nothing starts one computation a cycle, nearest the head first. So
  // in a full cache every entry's next grant is settled within a few cycles
  // of the bytes that change it, wherever the entry stands. With the port's
  // credit spent, sixteen buckets of one 64-byte packet fill the cache, each
  // with a next grant of 0. A second packet to each sets its next grant, and
  // a third one 60 cycles later must count towards the grant after it.
  task automatic frozen_next(int p);
    localparam int ENTRIES = 16;
    int buckets[$];
    int burner;
    int unsigned first_size;
    int unsigned late_size;
    longint start;

    lane_of_port[p] = p;
    random_buckets(buckets, ENTRIES + 1, 1, -1);
    burner = buckets.pop_back();
    spend_credit(p, burner, "frozen next grant");
    foreach (buckets[i])
      push_packet(p, buckets[i], 64, 0);
    while (lane_q[p].size() > 0)
      wait_cycles(1);
    wait_cycles(20);
    foreach (buckets[i])
      push_packet(p, buckets[i], 100 + i, 1);
    while (lane_q[p].size() > 0)
      wait_cycles(1);
    wait_cycles(60);
    foreach (buckets[i])
      push_packet(p, buckets[i], 200 + i, 2);
    while (lane_q[p].size() > 0)
      wait_cycles(1);
    wait_cycles(20);

    grant_log[p].delete();
    log_grants[p] = 1;
    foreach (buckets[i])
      age_credit(p, 64 + 100 + i + 200 + i);
    start = cycle;
    while (port_backlog[p] != 0 && cycle - start < 400)
      wait_cycles(4);
    log_grants[p] = 0;
    foreach (buckets[i]) begin
      int unsigned sizes[$];
      foreach (grant_log[p][k])
        if (grant_log[p][k][8:0] == 9'(buckets[i]))
          sizes.push_back(grant_log[p][k][22:9]);
      if (sizes.size() != 3 || sizes[0] != 64 || sizes[1] != 100 + i || sizes[2] != 200 + i)
        fail($sformatf("frozen next grant: port %0d bucket %0d granted %p, expected 64, %0d and %0d (the next grant frozen before the third packet came)",
                       p, buckets[i], sizes, 100 + i, 200 + i));
    end
    mac_hold[p] = 0;
    lane_of_port[p] = -1;
  endtask

  // A head that keeps bytes queued beyond its next grant is granted at
  // least once in every 5 cycles. With the port's credit spent, three
  // buckets of one packet and then bucket 0 enter the cache, and bucket 0
  // takes a 64-byte packet every cycle from then on. Credit for all of them
  // lets the three leave in three cycles, each emptying its entry, and
  // bucket 0 follows as the head with bytes queued beyond its next grant.
  // Bucket 0 is the head because a vacated cache entry reads as bucket 0.
  task automatic head_after_emptied(int p);
    localparam int EMPTIED = 3;
    localparam int FEED = 120;
    int buckets[$];
    int burner;
    int pairs;
    longint longest;

    lane_of_port[p] = p;
    random_buckets(buckets, EMPTIED + 1, 1, 0);
    burner = buckets.pop_back();
    spend_credit(p, burner, "head after emptied entries");
    foreach (buckets[i])
      push_packet(p, buckets[i], 64);
    while (lane_q[p].size() > 0)
      wait_cycles(1);
    wait_cycles(4);

    trace_vis[p].delete();
    trace_bucket[p].delete();
    trace_left[p].delete();
    trace_on[p] = 1;
    for (int i = 0; i < FEED; i++) begin
      push_packet(p, 0, 64, i);
      if (i == 24)
        age_credit(p, 64 * (EMPTIED + FEED));
      else
        wait_cycles(1);
    end
    wait_cycles(20);
    trace_on[p] = 0;

    // The three go first, then pairs of grants of the head with four
    // packets still queued after the first, so that bytes beyond its next
    // grant had reached the partition at the pop
    for (int i = 0; i < EMPTIED && i < trace_vis[p].size(); i++)
      if (trace_bucket[p][i] == 0)
        fail($sformatf("head after emptied entries: port %0d granted bucket 0 before the three smaller tags", p));
    pairs = 0;
    longest = 0;
    for (int i = EMPTIED; i + 1 < trace_vis[p].size(); i++) begin
      longint gap;
      if (trace_bucket[p][i] != 0 || trace_bucket[p][i + 1] != 0) begin
        fail($sformatf("head after emptied entries: port %0d granted bucket %0d after the head had taken over",
                       p, trace_bucket[p][i] != 0 ? trace_bucket[p][i] : trace_bucket[p][i + 1]));
        break;
      end
      if (trace_left[p][i] < 256)
        continue;
      gap = trace_vis[p][i + 1] - trace_vis[p][i];
      pairs++;
      if (gap > longest)
        longest = gap;
      if (gap > 5)
        fail($sformatf("head after emptied entries: port %0d bucket 0 waited %0d cycles after its grant %0d with %0d bytes queued, at most 5",
                       p, gap, i - EMPTIED + 1, trace_left[p][i]));
    end
    if (p == 0)
      note($sformatf("head after emptied entries: port 0, %0d gaps of the head checked, longest %0d", pairs, longest));
    if (pairs < 12)
      fail($sformatf("head after emptied entries: port %0d gave %0d gaps of the head to check, 12 needed", p, pairs));
    mac_hold[p] = 0;
    lane_of_port[p] = -1;
  endtask

  // One bucket alone per port at line rate with a deep backlog. 9,216-byte
  // packets with the reset quantum give one packet per grant.
  task automatic run_one_bucket();
    int bucket[PORTS];
    longint misses[PORTS];
    bring_up(32'h400000, -1);
    for (int p = 0; p < PORTS; p++) begin
      bucket[p] = $urandom_range(0, BUCKETS - 1);
      add_flow(p, key_for(p, bucket[p], 1), bucket[p] >> 6, 9216);
      lane_of_port[p] = p;
    end
    start_traffic(1000);
    set_stalls(1000);
    wait_cycles(320);
    set_stalls(0);
    start_traffic(700);
    wait_cycles(40);
    foreach (misses[p])
      misses[p] = 0;
    for (int i = 0; i < 600; i++) begin
      wait_cycles(1);
      for (int p = 0; p < PORTS; p++)
        if (!gnt_valid[p])
          misses[p]++;
    end
    for (int p = 0; p < PORTS; p++)
      if (misses[p] != 0)
        fail($sformatf("one bucket: port %0d bucket %0d had no grant in %0d of 600 cycles with a deep backlog", p, bucket[p], misses[p]));
    drain(3000);
    for (int p = 0; p < PORTS; p++)
      lane_of_port[p] = -1;
    fork
      head_after_emptied(0);
      head_after_emptied(1);
      head_after_emptied(2);
      head_after_emptied(3);
      head_after_emptied(4);
      head_after_emptied(5);
      head_after_emptied(6);
      head_after_emptied(7);
    join
    drain(2000);
    fork
      frozen_next(0);
      frozen_next(1);
      frozen_next(2);
      frozen_next(3);
      frozen_next(4);
      frozen_next(5);
      frozen_next(6);
      frozen_next(7);
    join
    drain(2000);
    quantum_below_packet(0, 1000, 1500);
    quantum_below_packet(0, 700, 1400);
    drain(2000);
    final_registers(1);
  endtask

  // A record enters tag_update with more than a quantum queued only when a
  // packet is longer than its class's quantum, which the interface rules
  // out. Here the quantum is lowered below one packet of Q < L <= 2Q, so
  // the packet is granted as Q and then L - Q. The buffer manager sends
  // nothing for either grant and keeps both returns back until the quantum
  // is restored, and they then join into one grant of L.
  task automatic quantum_below_packet(int p, int unsigned low, int unsigned bytes);
    int class_id;
    int b;
    int unsigned normal;
    int unsigned sizes[$];
    bit empties[$];
    int unsigned expected[3];
    longint start;

    class_id = $urandom_range(0, 7);
    b = 64 * class_id + $urandom_range(0, 63);
    normal = quantum[p][class_id];
    expected = '{low, bytes - low, bytes};
    set_quantum(p, class_id, low);
    grant_log[p].delete();
    log_grants[p] = 1;
    return_hold[p] = 1;
    push_packet(p, b, bytes);
    start = cycle;
    while (held_returns[p].size() < 2 && cycle - start < 400)
      wait_cycles(4);
    wait_cycles(8);
    set_quantum(p, class_id, normal);
    release_returns(p);
    start = cycle;
    while ((port_backlog[p] != 0 || returns_queued[p] != 0) && cycle - start < 600)
      wait_cycles(4);
    log_grants[p] = 0;

    foreach (grant_log[p][i])
      if (grant_log[p][i][8:0] == 9'(b)) begin
        sizes.push_back(grant_log[p][i][22:9]);
        empties.push_back(grant_log[p][i][23]);
      end
    if (sizes.size() != 3 || sizes[0] != expected[0] || sizes[1] != expected[1] || sizes[2] != expected[2]
        || empties[0] != 0 || empties[1] != 1 || empties[2] != 1)
      fail($sformatf("quantum below packet: port %0d bucket %0d with Q = %0d and one %0d-byte packet granted %p with empty flags %p, expected %p with 0, 1, 1",
                     p, b, low, bytes, sizes, empties, expected));
  endtask

  // Seed rotation on port 0. Sixteen pairs of keys of class 5 share a
  // bucket under the SEED1 in force after reset. Each of eight rounds
  // writes a random SEED1 while no epoch-1 packet is queued, then sends each
  // pair's two 100-byte packets, the second after the first one's grant,
  // and reads the pair's buckets from the grants. A seed that enters the
  // hash non-linearly parts a pair with probability 63/64, so about 2 of the
  // 128 pair-rounds share a bucket. We allow 12, which a hash whose buckets
  // under independent seeds are independent exceeds with a chance near
  // 1e-7, and no pair may share its bucket under all eight seeds. A hash
  // that is linear over XOR keeps all 128 together.
  localparam int SEED_PAIRS = 16;
  localparam int SEED_ROUNDS = 8;
  localparam int SHARED_MOST = 12;
  localparam int SEED_PORT = 0;
  localparam bit [2:0] SEED_CLASS = 5;

  task automatic seed_grant(int p, bit [31:0] key, bit [2:0] class_id, output int bucket);
    int expected;
    longint taken;
    longint start;
    bit [23:0] last;
    expected = flow_bucket(key, class_id, seed_reg[p][1]);
    taken = grants_taken[p];
    lane_q[p].push_back(make_event(p, key, class_id, 100));
    start = cycle;
    while (grants_taken[p] == taken && cycle - start < 200)
      wait_cycles(1);
    bucket = -1;
    if (grants_taken[p] == taken) begin
      fail($sformatf("seed rotation: no grant for key %08h on port %0d in 200 cycles", key, p));
      return;
    end
    last = grant_log[p][$];
    bucket = last[8:0];
    if (bucket != expected)
      fail($sformatf("seed rotation: key %08h of class %0d under SEED1 %08h was granted as bucket %0d, the interface hash gives %0d",
                     key, class_id, seed_reg[p][1], bucket, expected));
  endtask

  task automatic run_seed_rotation();
    bit [31:0] key_a[SEED_PAIRS];
    bit [31:0] key_b[SEED_PAIRS];
    int rounds_shared[SEED_PAIRS];
    int shared_total;
    int always_shared;

    bring_up(32'h100000, -1);
    lane_of_port[SEED_PORT] = SEED_PORT;
    epoch[SEED_PORT] = 1;
    log_grants[SEED_PORT] = 1;

    // pairs that collide under the seed in force
    for (int i = 0; i < SEED_PAIRS; i++) begin
      key_a[i] = $urandom;
      do
        key_b[i] = $urandom;
      while (key_b[i] == key_a[i] || flow_hash(key_b[i], seed_reg[SEED_PORT][1]) != flow_hash(key_a[i], seed_reg[SEED_PORT][1]));
      rounds_shared[i] = 0;
    end

    // round 0 keeps the seed, later rounds write a new one
    shared_total = 0;
    for (int round = 0; round <= SEED_ROUNDS; round++) begin
      int shared;
      if (round > 0)
        set_seed(SEED_PORT, 1, $urandom);
      shared = 0;
      for (int i = 0; i < SEED_PAIRS; i++) begin
        int bucket_a;
        int bucket_b;
        seed_grant(SEED_PORT, key_a[i], SEED_CLASS, bucket_a);
        seed_grant(SEED_PORT, key_b[i], SEED_CLASS, bucket_b);
        if (bucket_a < 0 || bucket_b < 0 || bucket_a != bucket_b)
          continue;
        shared++;
        if (round > 0)
          rounds_shared[i]++;
      end
      note($sformatf("seed rotation: SEED1 %08h, %0d of %0d pairs share a bucket", seed_reg[SEED_PORT][1], shared, SEED_PAIRS));
      if (round == 0 && shared != SEED_PAIRS)
        fail($sformatf("seed rotation: %0d of %0d pairs chosen to collide under SEED1 %08h share a bucket", shared, SEED_PAIRS, seed_reg[SEED_PORT][1]));
      if (round > 0)
        shared_total += shared;
    end

    always_shared = 0;
    foreach (rounds_shared[i])
      always_shared += rounds_shared[i] == SEED_ROUNDS;
    if (shared_total > SHARED_MOST)
      fail($sformatf("seed rotation: %0d of %0d pairs kept a shared bucket under new seeds, at most %0d allowed (about 2 expected)",
                     shared_total, SEED_PAIRS * SEED_ROUNDS, SHARED_MOST));
    if (always_shared > 0)
      fail($sformatf("seed rotation: %0d of %0d pairs shared a bucket under all %0d new seeds", always_shared, SEED_PAIRS, SEED_ROUNDS));
    log_grants[SEED_PORT] = 0;
    drain(1000);
    final_registers(SEED_PORT);
  endtask

  // CREDIT_POOL under a MAC that returns in every cycle. From the reset on,
  // every port's MAC holds crd_valid high, with 0 bytes while it has
  // nothing to return. After pools of 100,000 bytes every port must grant
  // its one 1,000-byte packet within 200 cycles of taking it, and CREDIT
  // must read the pool once the MAC has returned the grant. The MACs then
  // return 0 to 7 bytes in every cycle, and a second pool of 100,000 bytes
  // written to each port in turn must be in CREDIT 200 cycles after the
  // write.
  localparam int POOL_CYCLES = 200;
  localparam int unsigned STEADY_POOL = 100000;

  task automatic steady_first_grant(int p, output bit granted);
    longint start;
    push_packet(p, $urandom_range(0, BUCKETS - 1), 1000);
    while (lane_q[p].size() > 0)
      wait_cycles(1);
    start = cycle;
    while (grants_taken[p] == 0 && cycle - start < POOL_CYCLES)
      wait_cycles(1);
    granted = grants_taken[p] != 0;
  endtask

  // CREDIT is read while returns go on, so it lies between the books at
  // the request, less the returns still on their way, and at the response.
  task automatic pool_under_returns(int p);
    bit [31:0] value;
    longint low;
    longint high;
    write_pool(p, STEADY_POOL);
    wait_cycles(POOL_CYCLES);
    low = credit_in[p] - credit_out[p] - 32 * steady_most[p];
    reg_read(part_addr(p, 'hA), value);
    high = credit_in[p] - credit_out[p];
    if (value < low || value > high)
      fail($sformatf("credit pool: CREDIT of port %0d reads %0d, %0d cycles after a pool write of %0d under returns in every cycle, expected %0d to %0d",
                     p, value, POOL_CYCLES, STEADY_POOL, low, high));
  endtask

  task automatic run_pool_with_returns();
    bit granted[PORTS];
    string missed;
    longint start;

    for (int p = 0; p < PORTS; p++) begin
      steady_return[p] = 1;
      lane_of_port[p] = p;
    end
    bring_up(STEADY_POOL, -1);
    fork
      steady_first_grant(0, granted[0]);
      steady_first_grant(1, granted[1]);
      steady_first_grant(2, granted[2]);
      steady_first_grant(3, granted[3]);
      steady_first_grant(4, granted[4]);
      steady_first_grant(5, granted[5]);
      steady_first_grant(6, granted[6]);
      steady_first_grant(7, granted[7]);
    join
    missed = "";
    foreach (granted[p])
      if (!granted[p])
        missed = {missed, $sformatf(" %0d", p)};
    if (missed != "")
      fail($sformatf("credit pool: ports%s made no grant in %0d cycles after taking a 1,000-byte packet, with pools of %0d written and crd_valid held high",
                     missed, POOL_CYCLES, STEADY_POOL));

    start = cycle;
    for (int p = 0; p < PORTS; p++)
      while ((port_backlog[p] != 0 || mac_in_flight(p) != 0) && cycle - start < 400)
        wait_cycles(4);
    wait_cycles(16);
    missed = "";
    for (int p = 0; p < PORTS; p++) begin
      bit [31:0] value;
      reg_read(part_addr(p, 'hA), value);
      if (value != credit_in[p] - credit_out[p])
        missed = {missed, $sformatf(" port %0d reads %0d of %0d,", p, value, credit_in[p] - credit_out[p])};
    end
    if (missed != "")
      fail({"credit pool: CREDIT with crd_valid held high:", missed.substr(0, missed.len() - 2)});

    for (int p = 0; p < PORTS; p++)
      steady_most[p] = 7;
    for (int p = 0; p < PORTS; p++)
      pool_under_returns(p);

    for (int p = 0; p < PORTS; p++)
      steady_return[p] = 0;
    drain(2000);
    final_registers(5);
  endtask

  // A bucket's backlog beyond 2^24 bytes. Port 0 takes 1,100 packets of
  // 16,383 bytes for one bucket with Q = 16,383 while gnt_ready is low, and
  // then the buffer manager takes the grants with a pool of 16,000,000 and
  // the MAC returning each grant's bytes 10 to 17 cycles later. Port 3
  // takes the same packets with a pool of 0 and its MAC stopped, and then
  // gets its credit in CREDIT_POOL writes of at most 8,000,000 bytes, each
  // once the last is spent, so that its allowance stays within 24 bits.
  // Each port must grant all 18,021,300 bytes, and only its last grant may
  // carry empty = 1.
  localparam int DEEP_PACKETS = 1100;
  localparam int unsigned DEEP_BYTES = 16383;
  localparam int unsigned DEEP_PART = 8000000;
  localparam longint DEEP_TOTAL = longint'(DEEP_PACKETS) * DEEP_BYTES;

  task automatic deep_fill(int p, int b);
    lane_of_port[p] = p;
    for (int i = 0; i < DEEP_PACKETS; i++)
      push_packet(p, b, DEEP_BYTES);
    while (lane_q[p].size() > 0)
      wait_cycles(8);
    wait_cycles(16);
  endtask

  // Bytes granted and not given back by return events, which count the
  // bytes that went out in packets
  function automatic longint deep_sent(int p, int b);
    return gnt_total[p][b] - ret_total[p][b];
  endfunction

  // until every byte is sent or sending stops
  task automatic deep_wait(int p, int b, int quiet);
    longint last;
    longint since;
    last = deep_sent(p, b);
    since = cycle;
    while (deep_sent(p, b) < DEEP_TOTAL && cycle - since < quiet) begin
      wait_cycles(4);
      if (deep_sent(p, b) != last) begin
        last = deep_sent(p, b);
        since = cycle;
      end
    end
  endtask

  task automatic deep_check(int p, int b);
    int grants;
    int empties;
    int first_empty;
    grants = 0;
    empties = 0;
    first_empty = -1;
    foreach (grant_log[p][i])
      if (grant_log[p][i][8:0] == 9'(b)) begin
        grants++;
        if (grant_log[p][i][23]) begin
          empties++;
          if (first_empty < 0)
            first_empty = grants;
        end
      end
    if (deep_sent(p, b) != DEEP_TOTAL || packets[p][b].size() != 0)
      fail($sformatf("deep backlog: port %0d bucket %0d sent %0d of %0d bytes in %0d grants, %0d of %0d packets left",
                     p, b, deep_sent(p, b), DEEP_TOTAL, grants, packets[p][b].size(), DEEP_PACKETS));
    if (empties != 1 || first_empty != grants)
      fail($sformatf("deep backlog: port %0d bucket %0d carried empty = 1 on %0d of its %0d grants, first on grant %0d, only on the last expected",
                     p, b, empties, grants, first_empty));
  endtask

  task automatic deep_stalled(int p, int b);
    log_grants[p] = 1;
    mac_delay[p] = 10;
    stall_permille[p] = 1000;
    deep_fill(p, b);
    stall_permille[p] = 0;
    deep_wait(p, b, 100);
    deep_check(p, b);
    log_grants[p] = 0;
  endtask

  task automatic deep_parted(int p, int b);
    longint given;
    bit stopped;
    log_grants[p] = 1;
    mac_hold[p] = 1;
    deep_fill(p, b);
    // The next part goes in once less than a grant is left, and none
    // while sending has stopped with credit left.
    given = 0;
    stopped = 0;
    while (given < DEEP_TOTAL && !stopped) begin
      int unsigned part;
      part = DEEP_TOTAL - given > DEEP_PART ? DEEP_PART : int'(DEEP_TOTAL - given);
      write_pool(p, part);
      given += part;
      while (credit_in[p] - credit_out[p] >= DEEP_BYTES && !stopped) begin
        longint earlier;
        earlier = deep_sent(p, b);
        wait_cycles(100);
        stopped = deep_sent(p, b) == earlier;
      end
    end
    deep_wait(p, b, 100);
    deep_check(p, b);
    log_grants[p] = 0;

    // The MAC keeps the granted bytes, so the allowance ends at what is left.
    mac_pending[p] = 0;
    for (int i = 0; i < 1024; i++)
      mac_due[p][i] = 0;
    mac_hold[p] = 0;
  endtask

  task automatic run_deep_backlog();
    int bucket_stalled;
    int bucket_parted;

    bring_up(32'h100000, -1, 0, 16000000, 3, 0);
    bucket_stalled = $urandom_range(0, BUCKETS - 1);
    bucket_parted = $urandom_range(0, BUCKETS - 1);
    set_quantum(0, bucket_stalled >> 6, DEEP_BYTES);
    set_quantum(3, bucket_parted >> 6, DEEP_BYTES);
    fork
      deep_stalled(0, bucket_stalled);
      deep_parted(3, bucket_parted);
    join
    drain(2000);
    expect_reg(part_addr(3, 'hA), 32'(credit_in[3] - credit_out[3]), "CREDIT of port 3 after its pool was spent");
    final_registers(0);
  endtask

  // A long carry in the upper part of a table-resident backlog. Each port
  // fills a bucket of its own with 13,312 packets of 16,383 bytes while its
  // pool is 0, so nothing is granted and the backlog stands at 0x0CFFCC00,
  // with bits 14 to 23, 26 and 27 set. Virtual time stands still, and 20
  // buckets of other classes then take a 64-byte packet each, so that their
  // smaller tags fill the cache and the large bucket goes back to the
  // tables. Its next packets come one at a time, far enough apart that each
  // read, add and write ends before the next, and the first of them carries
  // from bit 14 into bit 24. Bucket bits 1 and 0 are 3 x p modulo 4 at port
  // p, so ports 0 to 3, and again 4 to 7, use both half-words of both
  // backlog macros. A core reset then clears the backlog, since granting it
  // would take far too long.
  localparam int CARRY_PACKETS = 13312;
  localparam int CARRY_SMALL_BUCKETS = CACHE_MIN + 4;
  localparam int CARRY_STEPS = 3;

  task automatic run_backlog_carry();
    int bucket[PORTS];
    int small_buckets[PORTS][$];
    longint expected;

    bring_up(0, 0);
    for (int p = 0; p < PORTS; p++) begin
      bucket[p] = 4 * $urandom_range(0, BUCKETS / 4 - 1) + 3 * p % 4;
      set_quantum(p, bucket[p] >> 6, DEEP_BYTES);
      lane_of_port[p] = p;
      for (int i = 0; i < CARRY_PACKETS; i++)
        push_packet(p, bucket[p], DEEP_BYTES);
    end
    while (lanes_busy())
      wait_cycles(8);
    wait_cycles(32);

    for (int p = 0; p < PORTS; p++) begin
      while (small_buckets[p].size() < CARRY_SMALL_BUCKETS) begin
        int b;
        bit seen;
        b = $urandom_range(0, BUCKETS - 1);
        seen = b >> 6 == bucket[p] >> 6;
        foreach (small_buckets[p][i])
          seen |= small_buckets[p][i] == b;
        if (!seen)
          small_buckets[p].push_back(b);
      end
      foreach (small_buckets[p][i])
        push_packet(p, small_buckets[p][i], 64);
    end
    while (lanes_busy())
      wait_cycles(8);
    wait_cycles(32);

    for (int step = 0; step < CARRY_STEPS; step++) begin
      for (int p = 0; p < PORTS; p++)
        push_packet(p, bucket[p], DEEP_BYTES);
      wait_cycles(32);
    end
    expected = longint'(CARRY_PACKETS + CARRY_STEPS) * DEEP_BYTES;
    for (int p = 0; p < PORTS; p++) begin
      if (enq_total[p][bucket[p]] != expected)
        fail($sformatf("bench: port %0d bucket %0d took %0d bytes, %0d meant", p, bucket[p], enq_total[p][bucket[p]], expected));
      expect_reg(part_addr(p, 'h400 + bucket[p]), 32'(expected),
                 $sformatf("BACKLOG of port %0d bucket %0d after a carry into bit 24", p, bucket[p]));
    end

    for (int p = 0; p < PORTS; p++)
      lane_of_port[p] = -1;
    pulse_resets(1, 0, RESET_NS);
    bring_up(32'h100000, -1);
  endtask

  // One 64-byte packet to every idle port that holds credit, each round on
  // other lanes, and more rounds until four probes were timed, so that
  // every run checks the idle latency
  task automatic idle_probes(int rounds);
    for (int round = 0; round < rounds || latency_samples < 4 && round < 4; round++) begin
      for (int p = 0; p < PORTS; p++)
        if (pool_started[p] && credit_in[p] - credit_out[p] >= 16384) begin
          int b;
          b = $urandom_range(0, BUCKETS - 1);
          lane_q[(p + round) % LANES].push_back(make_event(p, key_for(p, b, 0), b >> 6, 64));
        end
      wait_cycles(32);
    end
    drain(1000);
  endtask

  task automatic run_test(string name);
    note($sformatf("run %s, seed %0d, clock %0.3f ns", name, seed, clk_period));
    case (name)
      "workload": run_workload();
      "line_rate": run_line_rate();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "credit_stall": run_credit_stall();
      "weights": run_weights();
      "reg_saturation": run_reg_saturation();
      "even_buckets": run_even_buckets();
      "collisions": run_collisions();
      "one_bucket": run_one_bucket();
      "backlog_burst": run_backlog_burst();
      "seed_rotation": run_seed_rotation();
      "pool_with_returns": run_pool_with_returns();
      "deep_backlog": run_deep_backlog();
      "backlog_carry": run_backlog_carry();
      default: fail($sformatf("unknown run %s", name));
    endcase
    idle_probes(1);
    if (latency_samples < 4)
      fail($sformatf("latency: only %0d uncontended events were timed in this run", latency_samples));
    note($sformatf("%0d cycles, %0d uncontended latency samples (%0d dropped for contention), worst %0d, order constraints %0d, order checker cleared %0d times",
                   cycle, latency_samples, probes_dropped, worst_latency, order_constraints(), order_clears()));
    begin
      string text;
      text = "latency samples by cycles:";
      for (int i = 0; i <= LATENCY_LIMIT + 1; i++)
        if (latency_count[i] != 0)
          text = {text, $sformatf(" %0d:%0d", i, latency_count[i])};
      note(text);
    end
  endtask

  // Per-port settings that runs change
  function automatic void default_settings();
    gap_watch = 0;
    count_accepts = 0;
    lane_depth = 8;
    ring_checks_on = 1;
    watch_port = -1;
    watch_bucket = -1;
    for (int p = 0; p < PORTS; p++) begin
      order_on[p] = 1;
      gen_on[p] = 0;
      gen_permille[p] = 0;
      burst_max[p] = 1;
      mac_hold[p] = 0;
      log_grants[p] = 0;
      mac_delay[p] = 40 + 4 * p;
      stall_permille[p] = 0;
      lane_of_port[p] = -1;
      injected_credit[p] = 0;
      return_hold[p] = 0;
      steady_return[p] = 0;
      steady_most[p] = 0;
      in_lag[p] = 64;
      empty_lag[p] = 64;
      return_lag[p] = 64;
      trace_on[p] = 0;
      flows[p].delete();
    end
  endfunction

  function automatic longint order_clears();
    longint total;
    total = 0;
    foreach (orders[p])
      total += orders[p].clears;
    return total;
  endfunction

  function automatic longint order_constraints();
    longint total;
    total = 0;
    foreach (orders[p])
      total += orders[p].constraints;
    return total;
  endfunction

  // watchdog
  longint watchdog_limit;

  initial begin
    watchdog_limit = 16000;
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    wait (running);
    while (cycle < watchdog_limit)
      #1000;
    $display("BENCH FAIL watchdog: run %s%s still going at cycle %0d", test_name, then_name == "" ? "" : {" then ", then_name}, cycle);
    $finish;
  end

  initial begin
    running = 0;
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    release_cycle = 1 << 30;
    reset_assert_cycle = 0;
    core_reset_seen = 0;
    no_packet_grants = 0;
    accepted_events = 0;
    offered_cycles = 0;
    worst_latency = 0;
    latency_samples = 0;
    probes_dropped = 0;
    foreach (latency_count[i])
      latency_count[i] = 0;
    next_tag = 0;
    tx_busy = 0;
    rx_count = 0;
    ring_abandon = 0;
    ring_busy = 0;
    first_done = 0;
    vtime_rate = 'h10;
    default_settings();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    build_key_tables();
    clear_traffic_state();
    reset_config();
    shadow = new();

    // both resets at the minimum length from whatever state the design starts in
    #(3.3);
    running = 1;
    core_reset_seen = 0;
    pulse_resets(1, 1, RESET_NS);
    wait_cycles(2);

    run_test(test_name);

    // A second run after both resets, with the bench's settings back at
    // their defaults and the watchdog counting from here
    if ($value$plusargs("then=%s", then_name)) begin
      default_settings();
      watchdog_limit += cycle;
      pulse_resets(1, 1, RESET_NS);
      wait_cycles(2);
      run_test(then_name);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

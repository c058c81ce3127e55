// Finish-tag order check for one port's grant stream

package coho_order;

  localparam int SLOTS = 24;
  localparam int BUCKETS = 512;
  localparam longint UNBOUNDED = 64'sh3FFF_FFFF_FFFF_FFFF;

  // We never see a tag, only grant sizes and weights. Each segment of a
  // bucket (activation to emptying grant) gets an unknown base x, and its
  // k-th grant has tag x + S(k), with S the running sum of the tag advances.
  // Every ordering fact we can prove from the documents becomes a difference
  // constraint between two bases, and a negative cycle among them is a grant
  // that left ahead of a smaller tag held in the cache.
  class order_check;

    int port;
    longint bound[SLOTS][SLOTS];
    bit used[SLOTS];
    bit live[SLOTS];
    int bucket_of[SLOTS];
    longint last_sum[SLOTS];
    longint last_index[SLOTS];
    longint prev_sum[SLOTS];
    longint prev_index[SLOTS];
    int slot_of[BUCKETS];
    int restart_pending[BUCKETS];
    longint restart_from[BUCKETS];
    longint pops;
    longint constraints;
    longint clears;
    string message;

    function new(int port_number);
      port = port_number;
      pops = 0;
      constraints = 0;
      clears = 0;
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < SLOTS; i++) begin
        used[i] = 0;
        live[i] = 0;
        bucket_of[i] = -1;
        for (int j = 0; j < SLOTS; j++)
          bound[i][j] = (i == j) ? 0 : UNBOUNDED;
      end
      for (int b = 0; b < BUCKETS; b++) begin
        slot_of[b] = -1;
        restart_pending[b] = 0;
      end
    endfunction

    function void drop_slot(int s);
      for (int i = 0; i < SLOTS; i++) begin
        bound[i][s] = (i == s) ? 0 : UNBOUNDED;
        bound[s][i] = (i == s) ? 0 : UNBOUNDED;
      end
      if (bucket_of[s] >= 0 && slot_of[bucket_of[s]] == s)
        slot_of[bucket_of[s]] = -1;
      used[s] = 0;
      live[s] = 0;
      bucket_of[s] = -1;
    endfunction

    // A free slot, else the dead segment that granted longest ago.
    function int allocate(int keep);
      int pick;
      pick = -1;
      for (int s = 0; s < SLOTS; s++)
        if (!used[s])
          return s;
      for (int s = 0; s < SLOTS; s++)
        if (!live[s] && s != keep && (pick < 0 || last_index[s] < last_index[pick]))
          pick = s;
      if (pick >= 0)
        drop_slot(pick);
      return pick;
    endfunction

    // x[a] - x[b] <= limit, closed over all pairs
    function bit add(int a, int b, longint limit);
      constraints++;
      if (limit >= bound[a][b])
        return 0;
      if (bound[b][a] != UNBOUNDED && bound[b][a] + limit < 0)
        return 1;
      for (int i = 0; i < SLOTS; i++) begin
        if (!used[i] || bound[i][a] == UNBOUNDED)
          continue;
        for (int j = 0; j < SLOTS; j++) begin
          longint through;
          if (!used[j] || bound[b][j] == UNBOUNDED)
            continue;
          through = bound[i][a] + limit + bound[b][j];
          if (through < bound[i][j])
            bound[i][j] = through;
        end
      end
      return 0;
    endfunction

    // The bucket's tags may have been raised (floor) or recomputed with a
    // changed weight, so its next grants open segments with fresh bases. A
    // floor raises both the tag and the frozen next tag of a cache entry, so
    // it takes two grants to be back on a chain.
    function void restart_bucket(int b, int grants = 1);
      if (slot_of[b] >= 0 && live[slot_of[b]]) begin
        if (restart_pending[b] == 0)
          restart_from[b] = pops;
        if (grants > restart_pending[b])
          restart_pending[b] = grants;
      end
    endfunction

    function void restart_all();
      for (int b = 0; b < BUCKETS; b++)
        restart_bucket(b, 2);
    endfunction

    // One grant as seen at the top. increment is the tag advance C x W of
    // this grant. A grant after an emptying grant is an activation, whose
    // base is at least every tag popped before pop index anchor_before
    // (local time follows served tags), and whose tag sits in the cache for
    // every pop from index first_from on. window_ok says that no bucket can
    // have been displaced from the cache over the grant's window. A returning
    // head whose next grant was settled only after its pop (bytes that came
    // late) may have been away from the cache, and late_from then gives the
    // first pop at which it was surely back.
    function bit grant(int b, longint increment, bit empty, bit window_ok,
                       longint first_from, longint anchor_before, longint late_from = -1);
      int s;
      int old;
      longint sum;
      bit fail;
      fail = 0;
      old = slot_of[b];

      // new segment
      if (old < 0 || !live[old] || restart_pending[b] > 0) begin
        bit restarted;
        restarted = old >= 0 && live[old] && restart_pending[b] > 0;
        if (restarted && last_index[old] + 1 > restart_from[b])
          restart_from[b] = last_index[old] + 1;
        s = allocate(old);
        if (s < 0) begin
          clears++;
          clear();
          old = -1;
          restarted = 0;
          s = 0;
        end
        used[s] = 1;
        live[s] = 1;
        bucket_of[s] = b;
        slot_of[b] = s;
        if (restart_pending[b] > 0)
          restart_pending[b]--;
        last_index[s] = -1;
        prev_index[s] = -1;
        last_sum[s] = 0;
        prev_sum[s] = 0;
        sum = restarted ? 0 : increment;

        // a tag never drops below the bucket's previous one
        if (old >= 0 && used[old] && bucket_of[old] == b)
          fail |= check(old, s, sum - (restarted ? 0 : increment) - last_sum[old], b, "its own previous tag");

        // activation starts at or above local time
        if (!restarted)
          for (int g = 0; g < SLOTS; g++) begin
            if (g == s || !used[g])
              continue;
            if (last_index[g] >= 0 && last_index[g] < anchor_before)
              fail |= check(g, s, -last_sum[g], bucket_of[g], "local time at activation");
            else if (prev_index[g] >= 0 && prev_index[g] < anchor_before)
              fail |= check(g, s, -prev_sum[g], bucket_of[g], "local time at activation");
          end

        // pops that happened while the new tag was in the cache
        if (restarted)
          first_from = restart_from[b];
        if (window_ok && first_from >= 0)
          for (int g = 0; g < SLOTS; g++)
            if (g != s && used[g] && last_index[g] >= first_from)
              fail |= check(g, s, sum - last_sum[g], bucket_of[g], "a pop after its insertion");
      end else begin
        // returning head: its tag was in the cache since its last pop
        longint from_index;
        s = old;
        sum = last_sum[s] + increment;
        from_index = late_from >= 0 ? late_from : last_index[s] + 1;
        if (window_ok)
          for (int g = 0; g < SLOTS; g++)
            if (g != s && used[g] && last_index[g] >= from_index)
              fail |= check(g, s, sum - last_sum[g], bucket_of[g], "a pop since its last grant");
      end

      prev_sum[s] = last_sum[s];
      prev_index[s] = last_index[s];
      last_sum[s] = sum;
      last_index[s] = pops;
      pops++;
      if (empty)
        live[s] = 0;
      return fail;
    endfunction

    function bit check(int g, int s, longint limit, int other, string reason);
      if (add(g, s, limit)) begin
        message = $sformatf("port %0d: grant %0d of bucket %0d leaves ahead of a smaller tag of bucket %0d (%s)",
                            port, pops, bucket_of[s], other, reason);
        // forget the pair so that one fault is reported once
        drop_slot(g);
        return 1;
      end
      return 0;
    endfunction

  endclass

endpackage

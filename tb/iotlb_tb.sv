// ----------------------------------------------------------------------------
// iotlb_tb.sv   self-checking top-level testbench of the I/O TLB
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module iotlb_tb;

  import iotlb_model_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name;
  string  next_name;
  int     seed;
  bit     verbose;
  real    core_period;
  real    ring_period;
  real    watchdog_ns;

  // Watchdog of every wait in a scenario. No single wait has a stated bound
  // (a walk request has no latency limit), so this only catches a hang.
  localparam int PATIENCE = 20000;

  // reqP_ready low time while the port's credits cannot bind
  localparam int READY_LOW_LIMIT    = 10;
  localparam int READY_FREE_PENDING = 5;

  // Answers of a fill leave within this many cycles of its transfer
  localparam int FILL_ANSWER_LIMIT = 147;

  // Request flags
  localparam int F_HIT   = 1;    // no walk for its page between acceptance and response
  localparam int F_WALK  = 2;    // answered after a walk for its page
  localparam int F_EXACT = 4;    // carries exactly the given answer
  localparam int F_LAT5  = 8;    // rspP_valid rises right after edge n + 5
  localparam int F_ORDER = 16;   // leaves after every earlier flagged request of its page and port

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [1:0]        req_valid;
  logic [1:0]        req_ready;
  logic [1:0][47:0]  req_va;
  logic [1:0][19:0]  req_pasid;
  logic [1:0][2:0]   req_type;
  logic [1:0][8:0]   req_tag;
  logic [1:0]        rsp_valid;
  logic [1:0]        rsp_ready;
  logic [1:0][51:0]  rsp_pa;
  logic [1:0][2:0]   rsp_perm;
  logic [1:0][7:0]   rsp_fault;
  logic [1:0][8:0]   rsp_tag;
  logic              miss_valid;
  logic              miss_ready;
  logic [79:0]       miss_data;
  logic              fill_valid;
  logic              fill_ready;
  logic [127:0]      fill_data;
  logic              inv_valid;
  logic              inv_ready;
  logic [63:0]       inv_data;
  logic [33:0]       ring_in;
  logic [33:0]       ring_out;
  logic [15:0]       scan_out;

  iotlb dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .req0_valid (req_valid[0]),
    .req0_ready (req_ready[0]),
    .req0_va    (req_va[0]),
    .req0_pasid (req_pasid[0]),
    .req0_type  (req_type[0]),
    .req0_tag   (req_tag[0]),
    .req1_valid (req_valid[1]),
    .req1_ready (req_ready[1]),
    .req1_va    (req_va[1]),
    .req1_pasid (req_pasid[1]),
    .req1_type  (req_type[1]),
    .req1_tag   (req_tag[1]),
    .rsp0_valid (rsp_valid[0]),
    .rsp0_ready (rsp_ready[0]),
    .rsp0_pa    (rsp_pa[0]),
    .rsp0_perm  (rsp_perm[0]),
    .rsp0_fault (rsp_fault[0]),
    .rsp0_tag   (rsp_tag[0]),
    .rsp1_valid (rsp_valid[1]),
    .rsp1_ready (rsp_ready[1]),
    .rsp1_pa    (rsp_pa[1]),
    .rsp1_perm  (rsp_perm[1]),
    .rsp1_fault (rsp_fault[1]),
    .rsp1_tag   (rsp_tag[1]),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_data  (miss_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .inv_valid  (inv_valid),
    .inv_ready  (inv_ready),
    .inv_data   (inv_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Common state
  // ==========================================================================

  iotlb_model  model;
  logic [63:0] rng_state;
  longint      cyc;
  int          errors;
  bit          finished;

  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int urand(int n);
    if (n <= 1) begin
      return 0;
    end
    return int'(rnd() % n);
  endfunction

  function automatic int urange(int low, int high);
    return low + urand(high - low + 1);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d (%0.3f ns): %s", test_name, cyc, $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endfunction

  function automatic logic [55:0] key_of(logic [19:0] pasid, logic [35:0] vpn);
    return {pasid, vpn};
  endfunction

  // ==========================================================================
  // Request hosts
  // ==========================================================================

  typedef struct {
    logic [47:0] va;
    logic [19:0] pasid;
    logic [2:0]  kind;
    int          flags;
    answer_t     want;
    int          tag;
  } request_t;

  typedef struct {
    bit          live;
    logic [47:0] va;
    logic [19:0] pasid;
    logic [2:0]  kind;
    int          flags;
    answer_t     want;
    longint      cyc;
    longint      t;
    longint      seen;
    logic [3:0]  configs;
    longint      seq;
    int          ahead;
  } pending_t;

  typedef struct {
    logic [35:0] vpn;
    logic [35:0] vary;
    logic [19:0] pasid;
    logic [2:0]  perm;
  } target_t;

  request_t  host_q[2][$];
  request_t  host_cur[2];
  bit        host_valid[2];
  logic [8:0] host_tag[2];
  int        host_gap[2];
  int        free_tags[2][$];
  pending_t  pend[2][512];
  int        pend_count[2];
  longint    seq_next;
  bit        accepted_now[2];
  longint    acc_count[2];
  longint    rsp_count[2];

  target_t   pool[2][$];
  bit        stream_on[2];
  int        stream_flags[2];
  int        stream_bad_pct;

  int        rsp_ready_pct[2];
  bit        rsp_hold_low[2];
  bit        rsp_ready_q[2];
  longint    rsp_low_cyc[2];
  bit        rsp_was_held[2];
  logic [71:0] rsp_held_word[2];
  longint    max_hit_latency;
  longint    first_accept_after_reset;

  function automatic logic [2:0] pick_type(logic [2:0] perm);
    int roll;
    logic [2:0] kind;
    roll = urand(100);
    if (roll < 8) begin
      return 3'b000;
    end
    if (roll < 8 + stream_bad_pct || perm == 3'b000) begin
      return 3'(urange(1, 7));
    end
    kind = 3'(urange(1, 7)) & perm;
    while (kind == 3'b000) begin
      kind = 3'(urange(1, 7)) & perm;
    end
    return kind;
  endfunction

  function automatic request_t stream_request(int p);
    request_t r;
    target_t  t;
    logic [35:0] vary;
    t = pool[p][urand(pool[p].size())];
    vary = {4'h0, rnd()} ^ {rnd(), 4'h0};
    r.va    = {t.vpn | (vary & t.vary), 12'(rnd())};
    r.pasid = t.pasid;
    r.kind  = pick_type(t.perm);
    r.flags = stream_flags[p];
    r.want  = '0;
    r.tag   = -1;
    return r;
  endfunction

  // ==========================================================================
  // Walker
  // ==========================================================================

  typedef struct {
    bit          live;
    bit          queued;
    logic [35:0] vpn;
    logic [19:0] pasid;
    logic [2:0]  kind;
    fill_t       fill;
    longint      issued;
    longint      issued_cyc;
    longint      due;
  } walk_t;

  walk_t   walks[8];
  int      fill_q[$];
  fill_t   stray_q[$];
  bit      fill_valid_q;
  bit      fill_done_now;
  fill_t   fill_cur;
  int      fill_cur_id;
  longint  fill_rise_cyc;
  int      fill_gap_pct;
  int      fill_wait_limit;
  longint  fill_wait_max;
  bit      fill_bound_on;
  bit      fill_bound_rsp_low;
  bit      walker_hold;
  int      walk_delay_min;
  int      walk_delay_max;
  int      miss_ready_pct;
  bit      miss_hold_low;
  bit      miss_ready_q;
  bit      miss_was_held;
  logic [79:0] miss_held_word;
  longint  walks_issued;
  longint  fills_done;
  longint  fill_taken_cyc;

  // One page that must get no second walk
  bit          watch_on;
  string       watch_case;
  logic [35:0] watch_vpn;
  logic [19:0] watch_pasid;
  longint      watch_accept_cyc;
  longint      watch_fill_cyc;
  int          watch_walks;
  bit          watch_single;

  // ==========================================================================
  // Invalidation sender
  // ==========================================================================

  typedef struct {
    inv_t   inv;
    longint raised;
    longint done;
  } inv_record_t;

  inv_t        inv_q[$];
  bit          inv_valid_q;
  bit          inv_done_now;
  inv_t        inv_cur;
  longint      inv_raise_t;
  longint      inv_raise_cyc;
  int          inv_log_index;
  inv_record_t inv_log[$];
  int          inv_limit;
  bit          inv_bound_on;
  longint      inv_cycles_max;
  longint      inv_cycles_min;
  longint      invs_done;
  longint      last_inv_cycles;

  // ==========================================================================
  // Core domain state
  // ==========================================================================

  bit     core_up;
  bit     core_up_once;
  longint core_up_t;
  longint core_up_cyc;
  longint core_down_t;
  longint core_release_cyc;
  longint core_reset_edges;
  longint core_wake_max;
  bit     req_up_seen;
  longint req_up_cyc;
  bit     req_rose;
  longint req_rise_t;
  int     range_entries;
  longint ready_low_run[2];
  longint ready_low_max;
  longint credit_busy_cyc[2];
  longint ready_free_max;

  // ==========================================================================
  // Pin drive
  // ==========================================================================

  logic [47:0] junk_va[2];
  logic [127:0] junk_fill;
  logic [63:0] junk_inv;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = host_valid[p];
      req_va[p]    = host_valid[p] ? host_cur[p].va : junk_va[p];
      req_pasid[p] = host_valid[p] ? host_cur[p].pasid : junk_va[p][19:0];
      req_type[p]  = host_valid[p] ? host_cur[p].kind : junk_va[p][22:20];
      req_tag[p]   = host_valid[p] ? host_tag[p] : junk_va[p][31:23];
      rsp_ready[p] = rsp_ready_q[p];
    end
    miss_ready = miss_ready_q;
    fill_valid = fill_valid_q;
    fill_data  = fill_valid_q ? fill_t'(fill_cur) : junk_fill;
    inv_valid  = inv_valid_q;
    inv_data   = inv_valid_q ? inv_t'(inv_cur) : junk_inv;
  end

  // ==========================================================================
  // Core edge: sample
  // ==========================================================================

  function automatic void accept(int p, longint now);
    pending_t r;
    logic [8:0] tag;
    tag = host_tag[p];
    if (pend[p][tag].live) begin
      fail($sformatf("bench reused tag %0d of port %0d", tag, p));
    end
    r.live    = 1;
    r.va      = host_cur[p].va;
    r.pasid   = host_cur[p].pasid;
    r.kind    = host_cur[p].kind;
    r.flags   = host_cur[p].flags;
    r.want    = host_cur[p].want;
    r.cyc     = cyc;
    r.t       = now;
    r.seen    = -1;
    r.configs = model.configs_at(now, core_up_t);
    r.seq     = seq_next;
    r.ahead   = 0;
    seq_next++;
    pend[p][tag] = r;
    pend_count[p]++;
    acc_count[p]++;
    accepted_now[p] = 1;
    if (first_accept_after_reset < 0) begin
      first_accept_after_reset = cyc;
    end
  endfunction

  // Earlier requests of the port that may hold a response at the acceptance
  // edge. A request expected to miss counts only once a walk of its page has
  // been answered since it was accepted.
  function automatic void count_ahead(int p, longint now);
    logic [8:0] tag;
    int n;
    tag = host_tag[p];
    n = 0;
    for (int t = 0; t < 512; t++) begin
      if (!pend[p][t].live || pend[p][t].seq >= pend[p][tag].seq) begin
        continue;
      end
      if ((pend[p][t].flags & F_WALK) == 0
          || model.walk_filled_between(key_of(pend[p][t].pasid, pend[p][t].va[47:12]),
                                       pend[p][t].t, now)) begin
        n++;
      end
    end
    pend[p][tag].ahead = n;
  endfunction

  function automatic string describe(int p, logic [8:0] tag);
    return $sformatf("port %0d tag %0d va %012h pasid %05h type %0d accepted at cycle %0d",
                     p, tag, pend[p][tag].va, pend[p][tag].pasid, pend[p][tag].kind,
                     pend[p][tag].cyc);
  endfunction

  // First edge at which the response shows: latency and the hit bound
  function automatic void response_seen(int p, longint now);
    logic [8:0] tag;
    longint latency;
    logic [55:0] key;
    tag = rsp_tag[p];
    if (!pend[p][tag].live) begin
      fail($sformatf("port %0d shows a response with tag %0d that no waiting request has", p, tag));
      return;
    end
    if (pend[p][tag].seen >= 0) begin
      return;
    end
    pend[p][tag].seen = cyc;
    latency = cyc - pend[p][tag].cyc - 1;
    key = key_of(pend[p][tag].pasid, pend[p][tag].va[47:12]);
    if (latency < 5) begin
      fail($sformatf("%s: rspP_valid rose after edge n+%0d, earlier than n+5",
                     describe(p, tag), latency));
    end
    if ((pend[p][tag].flags & F_LAT5) != 0 && latency != 5) begin
      fail($sformatf("%s: unloaded hit rose after edge n+%0d, not n+5", describe(p, tag), latency));
    end
    if (rsp_low_cyc[p] < pend[p][tag].cyc) begin
      int limit;
      limit = (rsp_low_cyc[p] < pend[p][tag].cyc - 12) ? 7 : 7 + pend[p][tag].ahead;
      if (latency > longint'(limit)) begin
        if ((pend[p][tag].flags & F_HIT) != 0) begin
          fail($sformatf("%s: hit rose after edge n+%0d with rsp%0d_ready high, limit n+%0d",
                         describe(p, tag), latency, p, limit));
        end else if (!model.walk_explains(key, pend[p][tag].t, now, pend[p][tag].cyc, cyc)) begin
          fail($sformatf("%s: response after edge n+%0d with rsp%0d_ready high and no walk for its page, limit n+%0d",
                         describe(p, tag), latency, p, limit));
        end
      end
      if (rsp_low_cyc[p] < pend[p][tag].cyc - 12
          && !model.walk_explains(key, pend[p][tag].t, now, pend[p][tag].cyc, cyc)
          && latency > max_hit_latency) begin
        max_hit_latency = latency;
      end
    end
  endfunction

  function automatic void response_taken(int p, longint now);
    logic [8:0] tag;
    answer_t seen;
    string options;
    logic [55:0] key;
    tag = rsp_tag[p];
    if (!pend[p][tag].live) begin
      return;
    end
    seen.pa    = rsp_pa[p];
    seen.perm  = rsp_perm[p];
    seen.fault = rsp_fault[p];
    key = key_of(pend[p][tag].pasid, pend[p][tag].va[47:12]);
    if (!model.legal(pend[p][tag].pasid, pend[p][tag].va, pend[p][tag].kind, seen, now,
                     pend[p][tag].configs, options)) begin
      fail($sformatf("%s: seen %s, legal:%s", describe(p, tag), show(seen), options));
    end
    if ((pend[p][tag].flags & F_EXACT) != 0 && seen != pend[p][tag].want) begin
      fail($sformatf("%s: seen %s, expected %s", describe(p, tag), show(seen),
                     show(pend[p][tag].want)));
    end
    if ((pend[p][tag].flags & F_HIT) != 0
        && model.walk_issued_between(key, pend[p][tag].t, now)) begin
      fail($sformatf("%s: expected a hit, but a walk was sent for its page", describe(p, tag)));
    end
    if ((pend[p][tag].flags & F_WALK) != 0
        && !model.walk_explains(key, pend[p][tag].t, now, pend[p][tag].cyc, cyc)) begin
      fail($sformatf("%s: expected a miss, but no walk was sent for its page", describe(p, tag)));
    end
    if ((pend[p][tag].flags & F_ORDER) != 0) begin
      for (int t = 0; t < 512; t++) begin
        if (pend[p][t].live && (pend[p][t].flags & F_ORDER) != 0
            && pend[p][t].seq < pend[p][tag].seq
            && key_of(pend[p][t].pasid, pend[p][t].va[47:12]) == key) begin
          fail($sformatf("%s: left before tag %0d of the same page, accepted earlier",
                         describe(p, tag), t));
        end
      end
    end
    if (verbose) begin
      $display("INFO %s: seen %s", describe(p, tag), show(seen));
    end
    pend[p][tag].live = 0;
    pend_count[p]--;
    rsp_count[p]++;
    free_tags[p].push_back(int'(tag));
  endfunction

  function automatic bit walk_may_be_stale(int id, longint now);
    foreach (inv_log[k]) begin
      if (inv_log[k].raised > now || inv_log[k].done < walks[id].issued) begin
        continue;
      end
      if (model.inv_matches_walk(inv_log[k].inv, walks[id].pasid, walks[id].vpn)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void walk_sent(longint now);
    miss_t m;
    int id;
    bit found;
    bit kind_ok;
    m = miss_t'(miss_data);
    id = int'(m.walk);
    if (m.reserved != '0) begin
      fail($sformatf("miss_data reserved bits %05h are not 0", m.reserved));
    end
    if (walks[id].live) begin
      fail($sformatf("walk %0d sent again while it waits for its fill", id));
    end
    found = 0;
    kind_ok = 0;
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 512; t++) begin
        if (pend[p][t].live && pend[p][t].cyc < cyc && pend[p][t].va[47:12] == m.vpn
            && pend[p][t].pasid == m.pasid && (pend[p][t].configs[1] || pend[p][t].configs[3])) begin
          found = 1;
          if (pend[p][t].kind == m.kind) begin
            kind_ok = 1;
          end
        end
      end
    end
    if (!found) begin
      fail($sformatf("walk %0d for page %09h pasid %05h, which no waiting request missed",
                     id, m.vpn, m.pasid));
    end else if (!kind_ok) begin
      fail($sformatf("walk %0d for page %09h carries type %0d, which no waiting request has",
                     id, m.vpn, m.kind));
    end
    if (watch_on && m.vpn == watch_vpn && m.pasid == watch_pasid) begin
      watch_walks++;
      if (watch_single && watch_walks == 2) begin
        fail($sformatf("%s: second walk request (walk %0d) for page %09h pasid %05h; exactly one is expected, because every request for the page missed while its walk waited",
                       watch_case, id, m.vpn, m.pasid));
      end
    end
    for (int j = 0; j < 8; j++) begin
      if (j != id && walks[j].live && walks[j].vpn == m.vpn && walks[j].pasid == m.pasid
          && !walk_may_be_stale(j, now)) begin
        fail($sformatf("walk %0d for page %09h pasid %05h while walk %0d for it waits and no invalidation matched it",
                       id, m.vpn, m.pasid, j));
      end
    end
    // a second walk before the first one's fill is caught above
    if (watch_on && watch_fill_cyc >= 0 && m.vpn == watch_vpn && m.pasid == watch_pasid) begin
      fail($sformatf("%s: second walk %0d for page %09h pasid %05h, %0d cycles after the first walk's fill at cycle %0d; the request accepted at cycle %0d missed while that walk waited and must merge into it",
                     watch_case, id, m.vpn, m.pasid, cyc - watch_fill_cyc, watch_fill_cyc,
                     watch_accept_cyc));
    end
    walks[id].live       = 1;
    walks[id].queued     = 0;
    walks[id].vpn        = m.vpn;
    walks[id].pasid      = m.pasid;
    walks[id].kind       = m.kind;
    walks[id].fill       = model.walk_fill(m.pasid, m.vpn, m.walk);

    // bits below a 2 MB or 1 GB page carry junk, which the block ignores
    if (walks[id].fill.size == 2'd1 && urand(4) != 0) begin
      walks[id].fill.vpn[8:0] = 9'(rnd());
      walks[id].fill.ppn[8:0] = 9'(rnd());
    end else if (walks[id].fill.size == 2'd2 && urand(4) != 0) begin
      walks[id].fill.vpn[17:0] = 18'(rnd());
      walks[id].fill.ppn[17:0] = 18'(rnd());
    end
    walks[id].issued     = now;
    walks[id].issued_cyc = cyc;
    walks[id].due    = cyc + urange(walk_delay_min, walk_delay_max);
    model.walk_issued(key_of(m.pasid, m.vpn), now);
    walks_issued++;
  endfunction

  function automatic void fill_taken(longint now);
    longint waited;
    if (fill_cur_id >= 0) begin
      model.walk_filled(key_of(walks[fill_cur_id].pasid, walks[fill_cur_id].vpn),
                        walks[fill_cur_id].issued, now, cyc);
      walks[fill_cur_id].live = 0;
    end
    waited = cyc - fill_rise_cyc;
    if (waited > fill_wait_max) begin
      fill_wait_max = waited;
    end
    if (fill_bound_on && waited > fill_wait_limit) begin
      fail($sformatf("fill for page %09h waited %0d cycles for fill_ready, limit %0d",
                     fill_cur.vpn, waited, fill_wait_limit));
    end
    fill_done_now = 1;
    fills_done++;
    fill_taken_cyc = cyc;
  endfunction

  function automatic void inv_taken(longint now);
    longint took;

    // every request accepted before inv_valid rose has left
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 512; t++) begin
        if (pend[p][t].live && pend[p][t].cyc <= inv_raise_cyc) begin
          fail($sformatf("inv_ready rose while %s still waits for its response", describe(p, 9'(t))));
        end
      end
    end

    // every walk that was marked stale has been answered
    for (int id = 0; id < 8; id++) begin
      if (walks[id].live && walks[id].issued < inv_raise_t
          && model.inv_matches_walk(inv_cur, walks[id].pasid, walks[id].vpn)) begin
        fail($sformatf("inv_ready rose before the fill of matching walk %0d for page %09h",
                       id, walks[id].vpn));
      end
    end

    model.inv_done(inv_cur, inv_raise_t, now, cyc);
    inv_log[inv_log_index].done = now;
    took = cyc - inv_raise_cyc;
    last_inv_cycles = took;
    if (took > inv_cycles_max) begin
      inv_cycles_max = took;
    end
    if (took < inv_cycles_min) begin
      inv_cycles_min = took;
    end
    if (inv_bound_on && took > inv_limit) begin
      fail($sformatf("invalidation of %09h size %0d took %0d cycles, limit %0d",
                     inv_cur.vpn, inv_cur.size, took, inv_limit));
    end
    inv_done_now = 1;
    invs_done++;
  endfunction

  task automatic core_sample();
    longint now;
    now = now_ps();
    cyc++;
    accepted_now[0] = 0;
    accepted_now[1] = 0;
    fill_done_now = 0;
    inv_done_now = 0;

    // reset and wake-up
    if (!core_rst_n) begin
      core_reset_edges++;
      if (|req_ready || fill_ready || inv_ready) begin
        fail($sformatf("ready high during core reset (req %b fill %b inv %b)",
                       req_ready, fill_ready, inv_ready));
      end
    end
    if (!core_up && core_reset_edges >= 1 && (|rsp_valid || miss_valid)) begin
      fail($sformatf("rsp_valid %b or miss_valid %b high before the core is up", rsp_valid, miss_valid));
    end
    if (core_rst_n && !core_up && (|req_ready || fill_ready || inv_ready)) begin
      core_up     = 1;
      core_up_once = 1;
      core_up_t   = now;
      core_up_cyc = cyc;
      if (cyc - core_release_cyc < 256) begin
        fail($sformatf("readys rose %0d cycles after core_rst_n rose, before the tag clearing",
                       cyc - core_release_cyc));
      end
      if (cyc - core_release_cyc > core_wake_max) begin
        core_wake_max = cyc - core_release_cyc;
      end
    end
    if (core_rst_n && core_up && !req_up_seen && |req_ready) begin
      req_up_seen = 1;
      req_up_cyc  = cyc;
    end
    if (core_up_once && core_rst_n) begin
      if ($isunknown({req_ready, rsp_valid, miss_valid, fill_ready, inv_ready})) begin
        fail("control output unknown after reset");
      end
    end

    // requests
    for (int p = 0; p < 2; p++) begin
      if (host_valid[p] && req_ready[p]) begin
        accept(p, now);
      end
      if (core_up && !req_ready[p]) begin
        ready_low_run[p]++;
        if (ready_low_run[p] > ready_low_max) begin
          ready_low_max = ready_low_run[p];
        end
      end else begin
        ready_low_run[p] = 0;
      end

      // The bound holds only with at most five responses outstanding, from
      // three cycles before the ready fell, so that no credit or answer wait
      // is part of the run.
      if (pend_count[p] > READY_FREE_PENDING) begin
        credit_busy_cyc[p] = cyc;
      end
      if (ready_low_run[p] > 0 && credit_busy_cyc[p] < cyc - ready_low_run[p] - 2) begin
        if (ready_low_run[p] > ready_free_max) begin
          ready_free_max = ready_low_run[p];
        end
        if (ready_low_run[p] == READY_LOW_LIMIT + 1) begin
          fail($sformatf("req%0d_ready low for more than %0d cycles with at most %0d responses outstanding",
                         p, READY_LOW_LIMIT, READY_FREE_PENDING));
        end
      end
    end

    // responses
    for (int p = 0; p < 2; p++) begin
      if (rsp_was_held[p] && core_rst_n && core_up) begin
        if (!rsp_valid[p] || {rsp_pa[p], rsp_perm[p], rsp_fault[p], rsp_tag[p]} != rsp_held_word[p]) begin
          fail($sformatf("port %0d dropped or changed a response before rsp%0d_ready", p, p));
        end
      end
      if (rsp_valid[p] && core_up) begin
        response_seen(p, now);
        if (rsp_ready_q[p]) begin
          response_taken(p, now);
        end
      end
      rsp_was_held[p]  = rsp_valid[p] && !rsp_ready_q[p] && core_up;
      rsp_held_word[p] = {rsp_pa[p], rsp_perm[p], rsp_fault[p], rsp_tag[p]};
      if (!rsp_ready_q[p]) begin
        rsp_low_cyc[p] = cyc;
      end
    end

    // walker links
    if (miss_was_held && core_rst_n && core_up) begin
      if (!miss_valid || miss_data != miss_held_word) begin
        fail("miss_data dropped or changed before miss_ready");
      end
    end
    if (miss_valid && miss_ready_q && core_up) begin
      walk_sent(now);
    end
    miss_was_held  = miss_valid && !miss_ready_q && core_up;
    miss_held_word = miss_data;
    if (fill_valid_q && !miss_ready_q) begin
      fill_bound_on = 0;
    end
    if (fill_valid_q && !fill_bound_rsp_low && !(rsp_ready_q[0] && rsp_ready_q[1])) begin
      fill_bound_on = 0;
    end
    if (fill_valid_q && fill_ready) begin
      fill_taken(now);
    end

    // invalidation
    if (inv_valid_q && !(rsp_ready_q[0] && rsp_ready_q[1] && miss_ready_q && !walker_hold
                         && walk_delay_max <= 200)) begin
      inv_bound_on = 0;
    end
    if (inv_valid_q && inv_ready) begin
      inv_taken(now);
    end

    // responses ahead of the requests accepted at this edge
    for (int p = 0; p < 2; p++) begin
      if (accepted_now[p]) begin
        count_ahead(p, now);
      end
    end
  endtask

  // ==========================================================================
  // Core edge: drive
  // ==========================================================================

  task automatic core_drive();
    longint now;
    now = now_ps();

    // hosts
    for (int p = 0; p < 2; p++) begin
      junk_va[p] = {rnd(), rnd()};
      if (accepted_now[p]) begin
        host_valid[p] = 0;
      end
      if (!host_valid[p] && free_tags[p].size() > 0 && urand(100) >= host_gap[p]) begin
        if (host_q[p].size() > 0) begin
          host_cur[p] = host_q[p].pop_front();
          host_valid[p] = 1;
        end else if (stream_on[p] && pool[p].size() > 0) begin
          host_cur[p] = stream_request(p);
          host_valid[p] = 1;
        end
        if (host_valid[p] && host_cur[p].tag >= 0) begin
          int at;
          at = -1;
          foreach (free_tags[p][i]) begin
            if (free_tags[p][i] == host_cur[p].tag) begin
              at = i;
            end
          end
          if (at < 0) begin
            fail($sformatf("bench tag %0d of port %0d is not free", host_cur[p].tag, p));
            at = 0;
          end
          host_tag[p] = 9'(free_tags[p][at]);
          free_tags[p].delete(at);
        end else if (host_valid[p]) begin
          host_tag[p] = 9'(free_tags[p].pop_front());
        end
      end
      rsp_ready_q[p] = !rsp_hold_low[p] && urand(100) < rsp_ready_pct[p];
    end

    // walker
    miss_ready_q = !miss_hold_low && urand(100) < miss_ready_pct;
    if (!walker_hold) begin
      for (int id = 0; id < 8; id++) begin
        if (walks[id].live && !walks[id].queued && walks[id].due <= cyc) begin
          fill_q.push_back(id);
          walks[id].queued = 1;
        end
      end
    end
    junk_fill = {rnd(), rnd(), rnd(), rnd()};
    if (fill_done_now) begin
      fill_valid_q = 0;
    end
    if (!fill_valid_q && core_rst_n && urand(100) >= fill_gap_pct) begin
      if (stray_q.size() > 0) begin
        fill_cur      = stray_q.pop_front();
        fill_cur_id   = -1;
        fill_valid_q  = 1;
        fill_rise_cyc = cyc;
        fill_bound_on = fill_wait_limit > 0;
      end else if (fill_q.size() > 0) begin
        fill_cur_id   = fill_q.pop_front();
        fill_cur      = walks[fill_cur_id].fill;
        fill_valid_q  = 1;
        fill_rise_cyc = cyc;
        fill_bound_on = fill_wait_limit > 0;
      end
    end

    // invalidation sender
    junk_inv = {rnd(), rnd()};
    if (inv_done_now) begin
      inv_valid_q = 0;
    end
    if (!inv_valid_q && inv_q.size() > 0) begin
      inv_record_t r;
      inv_cur       = inv_q.pop_front();
      inv_valid_q   = 1;
      inv_raise_t   = now;
      inv_raise_cyc = cyc;
      inv_bound_on  = inv_limit > 0;
      r.inv    = inv_cur;
      r.raised = now;
      r.done   = NEVER;
      inv_log.push_back(r);
      inv_log_index = inv_log.size() - 1;
      model.inv_started(cyc + 1);
    end
  endtask

  always @(posedge core_clk) begin
    if (!finished) begin
      core_sample();
      #(core_period * 0.25);
      core_drive();
    end
  end

  // ==========================================================================
  // Register ring master
  // ==========================================================================

  localparam logic [23:0] ID_FIXED = 24'h7B0100;

  flit_t       ring_tx_q[$];
  flit_t       ring_first_q[$];
  flit_t       ring_in_q;
  flit_t       ring_input_reg;
  bit          ring_input_ok;
  flit_t       ring_expect;
  flit_t       ring_mask;
  bit          ring_started;
  int          ring_released;
  bit          ring_just_out;
  bit          ring_junk;
  logic [1:0]  ring_control;
  longint      ring_served;
  longint      ring_checked;
  bit          ring_id_capture;

  assign ring_in = ring_in_q;

  always @(req_ready) begin
    if (core_rst_n && !req_rose && |req_ready) begin
      req_rose   = 1;
      req_rise_t = now_ps();
    end
  end

  function automatic logic [23:0] status_value(output bit known);
    longint now;
    longint span;
    now = now_ps();
    span = longint'(ring_period * 1000.0);
    known = 0;
    if (!req_rose && now - core_down_t > 10 * span) begin
      known = 1;
      return 24'h000000;
    end
    if (req_rose && now - req_rise_t > 12 * span) begin
      known = 1;
      return 24'h000001;
    end
    return 24'h000000;
  endfunction

  // What the node sends for a flit held in its input register
  function automatic void ring_node(flit_t f);
    bit known;
    ring_expect = f;
    ring_mask   = '1;
    if (!f.valid || f.done) begin
      return;
    end
    if (f.hops != 4'd0) begin
      ring_expect.hops = f.hops - 4'd1;
      return;
    end
    ring_expect.done = 1'b1;
    ring_served++;
    if (f.write) begin
      if (f.index == 3'd0) begin
        ring_control = f.data[1:0];
        model.config_set(f.data[1:0], now_ps());
      end
      return;
    end
    case (f.index)
      3'd0: ring_expect.data = {22'b0, ring_control};
      3'd1: begin
        ring_expect.data = ID_FIXED | 24'(range_entries);
        if (range_entries == 0) begin
          ring_mask.data[4:0] = 5'b00000;
          ring_id_capture = 1;
        end
      end
      3'd2: begin
        ring_expect.data = status_value(known);
        if (!known) begin
          ring_mask.data[0] = 1'b0;
        end
      end
      default: ring_expect.data = 24'h000000;
    endcase
  endfunction

  task automatic ring_sample();
    bit reset_edge;
    reset_edge = !ring_rst_n || ring_released < 2;
    ring_just_out = 0;
    if (!ring_rst_n) begin
      ring_released = 0;
      ring_started  = 1;
    end else if (ring_released < 2) begin
      ring_released++;
      if (ring_released == 2) begin
        ring_just_out = 1;
        model.config_set(2'b11, now_ps());
      end
    end

    // output register loaded at the previous edge
    if (ring_started) begin
      if ((ring_out & ring_mask) !== (ring_expect & ring_mask)) begin
        fail($sformatf("ring_out %09h, expected %09h under mask %09h", ring_out, ring_expect, ring_mask));
      end
      ring_checked++;
      if (ring_id_capture) begin
        ring_id_capture = 0;
        range_entries = int'(ring_out[4:0]);
        if (range_entries < 8 || range_entries > 20) begin
          fail($sformatf("ID reports %0d range entries, expected 8 to 20", range_entries));
        end
      end
    end

    // loads at this edge
    if (reset_edge) begin
      ring_id_capture = 0;
      ring_control  = 2'b11;
      ring_expect   = '0;
      ring_mask     = '0;
      ring_mask.valid = 1'b1;
      ring_input_ok = 0;
    end else begin
      if (ring_input_ok) begin
        ring_node(ring_input_reg);
      end else begin
        ring_expect = '0;
        ring_mask   = '0;
        ring_mask.valid = 1'b1;
      end
      ring_input_reg = ring_in_q;
      ring_input_ok  = 1;
    end
  endtask

  task automatic ring_drive();
    flit_t idle;
    idle = '0;
    if (ring_junk) begin
      idle = flit_t'({rnd(), 2'b00});
      idle.valid = 1'b0;
    end
    if (ring_just_out && ring_first_q.size() > 0) begin
      ring_in_q = ring_first_q.pop_front();
    end else if (ring_tx_q.size() > 0) begin
      ring_in_q = ring_tx_q.pop_front();
    end else begin
      ring_in_q = idle;
    end
  endtask

  always @(posedge ring_clk) begin
    if (!finished) begin
      ring_sample();
      #(1.0);
      ring_drive();
    end
  end

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(negedge ring_clk);
  endtask

  function automatic flit_t flit(bit write, logic [2:0] index, logic [23:0] data);
    flit_t f;
    f = '0;
    f.valid = 1'b1;
    f.write = write;
    f.index = index;
    f.data  = data;
    return f;
  endfunction

  task automatic ring_idle();
    while (ring_tx_q.size() > 0 || ring_first_q.size() > 0) begin
      ring_cycles(1);
    end
    ring_cycles(4);
  endtask

  task automatic ring_write(logic [2:0] index, logic [23:0] data);
    ring_tx_q.push_back(flit(1'b1, index, data));
    ring_idle();
  endtask

  task automatic ring_read(logic [2:0] index);
    ring_tx_q.push_back(flit(1'b0, index, 24'h0));
    ring_idle();
  endtask

  // CONTROL write, then long enough for the core copy to follow
  task automatic set_control(logic [1:0] value);
    ring_write(3'd0, {22'b0, value});
    cycles(60);
  endtask

  function automatic bit idle_all();
    if (host_q[0].size() > 0 || host_q[1].size() > 0 || host_valid[0] || host_valid[1]) begin
      return 0;
    end
    if (pend_count[0] != 0 || pend_count[1] != 0) begin
      return 0;
    end
    for (int id = 0; id < 8; id++) begin
      if (walks[id].live) begin
        return 0;
      end
    end
    if (fill_q.size() > 0 || stray_q.size() > 0 || fill_valid_q) begin
      return 0;
    end
    return inv_q.size() == 0 && !inv_valid_q;
  endfunction

  function automatic string outstanding();
    string s;
    int shown;
    s = "";
    shown = 0;
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 512; t++) begin
        if (pend[p][t].live && shown < 4) begin
          s = {s, "; ", describe(p, 9'(t))};
          shown++;
        end
      end
    end
    s = {s, $sformatf("; %0d and %0d requests wait, %0d and %0d queued", pend_count[0], pend_count[1],
                      host_q[0].size() + int'(host_valid[0]), host_q[1].size() + int'(host_valid[1]))};
    for (int id = 0; id < 8; id++) begin
      if (walks[id].live) begin
        s = {s, $sformatf("; walk %0d page %09h", id, walks[id].vpn)};
      end
    end
    if (inv_valid_q || inv_q.size() > 0) begin
      s = {s, "; invalidation"};
    end
    return s;
  endfunction

  // Streams stop, then every request, walk and invalidation finishes
  task automatic quiet();
    int waited;
    stream_on[0] = 0;
    stream_on[1] = 0;
    waited = 0;
    while (!idle_all()) begin
      cycles(1);
      waited++;
      if (waited > PATIENCE) begin
        fail($sformatf("not idle after %0d cycles:%s", PATIENCE, outstanding()));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic send(int p, logic [35:0] vpn, logic [19:0] pasid, logic [2:0] kind, int flags);
    request_t r;
    r.va    = {vpn, 12'(rnd())};
    r.pasid = pasid;
    r.kind  = kind;
    r.flags = flags;
    r.want  = '0;
    r.tag   = -1;
    host_q[p].push_back(r);
  endtask

  // Request whose answer is given by one table entry
  task automatic send_exact(int p, logic [35:0] vpn, logic [19:0] pasid, logic [2:0] kind,
                            int flags, int id);
    request_t r;
    r.va    = {vpn, 12'(rnd())};
    r.pasid = pasid;
    r.kind  = kind;
    r.flags = flags | F_EXACT;
    r.want  = model.translate(id, r.va, kind);
    r.tag   = -1;
    host_q[p].push_back(r);
  endtask

  task automatic send_bypass(int p, logic [35:0] vpn, logic [19:0] pasid, logic [2:0] kind, int flags);
    request_t r;
    r.va    = {vpn, 12'(rnd())};
    r.pasid = pasid;
    r.kind  = kind;
    r.flags = flags | F_EXACT;
    r.want  = bypass_answer(r.va);
    r.tag   = -1;
    host_q[p].push_back(r);
  endtask

  // Request at a given address and tag, exact when an entry is named
  task automatic send_va(int p, logic [47:0] va, logic [19:0] pasid, logic [2:0] kind, int flags,
                         int tag, int id);
    request_t r;
    r.va    = va;
    r.pasid = pasid;
    r.kind  = kind;
    r.flags = flags;
    r.want  = '0;
    r.tag   = tag;
    if (id >= 0) begin
      r.flags = flags | F_EXACT;
      r.want  = model.translate(id, va, kind);
    end
    host_q[p].push_back(r);
  endtask

  task automatic wait_walks(longint count);
    int waited;
    waited = 0;
    while (walks_issued < count) begin
      cycles(1);
      waited++;
      if (waited > PATIENCE) begin
        fail($sformatf("%0d walks sent, expected %0d", walks_issued, count));
        return;
      end
    end
  endtask

  // Until the port has taken nothing for 1000 cycles
  task automatic settle(int p);
    longint last;
    int still;
    last = acc_count[p];
    still = 0;
    while (still < 1000) begin
      cycles(1);
      still++;
      if (acc_count[p] != last) begin
        last = acc_count[p];
        still = 0;
      end
    end
  endtask

  task automatic wait_invs(longint count);
    int waited;
    waited = 0;
    while (invs_done < count) begin
      cycles(1);
      waited++;
      if (waited > PATIENCE) begin
        fail($sformatf("invalidation not complete after %0d cycles", PATIENCE));
        return;
      end
    end
  endtask

  // Queued walks go to the fill queue: 0 in sending order, 1 ascending page, 2 descending
  task automatic walker_release(int order);
    int ids[$];
    for (int id = 0; id < 8; id++) begin
      if (walks[id].live && !walks[id].queued) begin
        ids.push_back(id);
      end
    end
    for (int i = 0; i < ids.size(); i++) begin
      for (int j = i + 1; j < ids.size(); j++) begin
        bit swap;
        case (order)
          1: swap = walks[ids[j]].vpn < walks[ids[i]].vpn;
          2: swap = walks[ids[j]].vpn > walks[ids[i]].vpn;
          default: swap = walks[ids[j]].issued < walks[ids[i]].issued;
        endcase
        if (swap) begin
          int keep;
          keep = ids[i];
          ids[i] = ids[j];
          ids[j] = keep;
        end
      end
    end
    foreach (ids[i]) begin
      fill_q.push_back(ids[i]);
      walks[ids[i]].queued = 1;
    end
    walker_hold = 0;
  endtask

  // One held walk, found by its page, goes to the fill queue
  task automatic walker_release_range(logic [35:0] first, logic [35:0] last);
    for (int id = 0; id < 8; id++) begin
      if (walks[id].live && !walks[id].queued && walks[id].vpn >= first && walks[id].vpn <= last) begin
        fill_q.push_back(id);
        walks[id].queued = 1;
      end
    end
  endtask

  function automatic int live_walks();
    int n;
    n = 0;
    for (int id = 0; id < 8; id++) begin
      n += int'(walks[id].live);
    end
    return n;
  endfunction

  // ==========================================================================
  // Page table helpers
  // ==========================================================================

  // Random physical pages, so that every bit of the data words toggles
  function automatic logic [39:0] fresh_ppn(int align);
    logic [39:0] ppn;
    ppn = {8'(rnd()), rnd()};
    ppn = (ppn >> align) << align;
    return ppn;
  endfunction

  // Regions are scattered over the VA space, and block bit 0 is the bank
  function automatic logic [35:0] vpn_of(int region, int block, int page);
    logic [17:0] code;
    code = 18'(region) * 18'h2F3B5 + 18'h15A5A;
    return {code, 9'(block), 9'(page)};
  endfunction

  function automatic mapping_t entry(kind_t kind, logic [19:0] pasid, bit is_global,
                                     logic [35:0] first, int pages, logic [2:0] perm);
    mapping_t m;
    m.kind   = kind;
    m.pasid  = is_global ? 20'd0 : pasid;
    m.is_global = is_global;
    m.first  = first;
    m.perm   = perm;
    m.attr   = 4'(rnd());
    m.status = 4'h0;
    m.born   = 0;
    m.retired = NEVER;
    m.gone   = NEVER;
    case (kind)
      KIND_2M: begin
        m.first = {first[35:9], 9'h000};
        m.last  = m.first + 36'h1FF;
        m.ppn   = fresh_ppn(9);
      end
      KIND_1G: begin
        m.first = {first[35:18], 18'h00000};
        m.last  = m.first + 36'h3FFFF;
        m.ppn   = fresh_ppn(18);
      end
      KIND_RUN: begin
        m.last = first + 36'(pages - 1);
        m.ppn  = fresh_ppn(4);
      end
      KIND_FAULT: begin
        m.last   = first + 36'(pages - 1);
        m.ppn    = '0;
        m.perm   = 3'b000;
        m.attr   = 4'h0;
        m.status = 4'(urange(1, 15));
      end
      default: begin
        m.last = first;
        m.ppn  = fresh_ppn(0);
      end
    endcase
    return m;
  endfunction

  function automatic int add_entry(mapping_t m);
    return model.add(m, now_ps());
  endfunction

  function automatic int map_exact(kind_t kind, logic [19:0] pasid, bit is_global, logic [35:0] first,
                                   int pages, logic [39:0] ppn, logic [2:0] perm);
    mapping_t m;
    m = entry(kind, pasid, is_global, first, pages, perm);
    m.ppn  = ppn;
    m.attr = 4'h1;
    return add_entry(m);
  endfunction

  // Every mapping removed from the table and invalidated
  task automatic clear_tables();
    foreach (model.maps[id]) begin
      model.retire(id, now_ps());
    end
    inv_q.push_back(inv_page('0, 63, 20'd0, 1));
    quiet();
  endtask

  function automatic int map_page(kind_t kind, logic [19:0] pasid, bit is_global,
                                  logic [35:0] first, int pages, logic [2:0] perm);
    return add_entry(entry(kind, pasid, is_global, first, pages, perm));
  endfunction

  // Same place, new physical page and permissions
  function automatic int remap(int id, logic [2:0] perm);
    mapping_t m;
    m = model.maps[id];
    case (m.kind)
      KIND_2M: m.ppn = fresh_ppn(9);
      KIND_1G: m.ppn = fresh_ppn(18);
      KIND_RUN: m.ppn = fresh_ppn(4);
      KIND_FAULT: m.status = 4'(urange(1, 15));
      default: m.ppn = fresh_ppn(0);
    endcase
    m.perm = (m.kind == KIND_FAULT) ? 3'b000 : perm;
    return model.replace(id, m, now_ps());
  endfunction

  function automatic inv_t inv_for(int id, bit all);
    inv_t inv;
    int size;
    logic [35:0] span;
    inv = '0;
    span = model.maps[id].last - model.maps[id].first + 36'd1;
    size = 0;
    while ((36'd1 << size) < span || (model.maps[id].first & ((36'd1 << size) - 36'd1)) != 0) begin
      size++;
    end
    while (((model.maps[id].first >> size) << size) + (36'd1 << size) <= model.maps[id].last) begin
      size++;
    end
    inv.vpn   = (model.maps[id].first >> size) << size;
    inv.size  = 6'(size);
    inv.pasid = model.maps[id].is_global ? 20'd0 : model.maps[id].pasid;
    inv.all   = all;
    return inv;
  endfunction

  function automatic inv_t inv_page(logic [35:0] vpn, int size, logic [19:0] pasid, bit all);
    inv_t inv;
    inv = '0;
    inv.vpn   = (vpn >> size) << size;
    inv.size  = 6'(size);
    inv.pasid = pasid;
    inv.all   = all;
    return inv;
  endfunction

  function automatic void add_target(int p, logic [35:0] vpn, logic [35:0] vary,
                                     logic [19:0] pasid, logic [2:0] perm);
    target_t t;
    t.vpn   = vpn;
    t.vary  = vary;
    t.pasid = pasid;
    t.perm  = perm;
    pool[p].push_back(t);
  endfunction

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================

  function automatic void drop_core_state();
    longint now;
    now = now_ps();
    core_up = 0;
    core_down_t = now;
    core_reset_edges = 0;
    model.core_reset(now);
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 512; t++) begin
        if (pend[p][t].live) begin
          pend[p][t].live = 0;
          free_tags[p].push_back(t);
        end
      end
      pend_count[p] = 0;
      rsp_was_held[p] = 0;
    end
    for (int id = 0; id < 8; id++) begin
      walks[id].live = 0;
    end
    fill_q.delete();
    stray_q.delete();
    fill_valid_q = 0;
    miss_was_held = 0;
    first_accept_after_reset = -1;
    req_up_seen = 0;
    req_rose = 0;
  endfunction

  task automatic wait_core_up();
    int waited;
    waited = 0;
    while (!core_up) begin
      cycles(1);
      waited++;
      if (waited > PATIENCE) begin
        fail($sformatf("core not up %0d cycles after reset", PATIENCE));
        return;
      end
    end
  endtask

  // Reset of the core alone, asserted and released between clock edges
  task automatic core_reset(int hold);
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b0;
    drop_core_state();
    #(0.001);
    if (|req_ready || fill_ready || inv_ready) begin
      fail($sformatf("ready still high after core_rst_n fell (req %b fill %b inv %b)",
                     req_ready, fill_ready, inv_ready));
    end
    if (|rsp_valid || miss_valid) begin
      fail($sformatf("valid still high after core_rst_n fell (rsp %b miss %b)", rsp_valid, miss_valid));
    end
    repeat (hold) @(posedge core_clk);
    #(core_period * 0.6);
    core_rst_n = 1'b1;
    core_release_cyc = cyc;
  endtask

  // Reset of the ring alone, asserted and released between clock edges
  task automatic ring_reset(int hold);
    @(posedge ring_clk);
    #(ring_period * 0.45);
    ring_rst_n = 1'b0;
    #(0.001);
    if (ring_out[33]) begin
      fail("ring_out still valid after ring_rst_n fell");
    end
    repeat (hold) @(posedge ring_clk);
    #(ring_period * 0.55);
    ring_rst_n = 1'b1;
  endtask

  task automatic start();
    #(0.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    drop_core_state();
    #(0.001);
    if (|req_ready || fill_ready || inv_ready) begin
      fail("ready high after the first reset fell");
    end
    if (|rsp_valid || miss_valid || ring_out[33]) begin
      fail("valid high after the first reset fell");
    end
    ring_cycles(4);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    cycles(3);
    #(core_period * 0.1);
    core_rst_n = 1'b1;
    core_release_cyc = cyc;
    wait_core_up();
    model.table_start = now_ps();
    ring_read(3'd1);
    if (range_entries == 0) begin
      fail("ID not read");
      range_entries = 8;
    end
    $display("INFO %0d range entries", range_entries);
  endtask

  task automatic finish_run();
    quiet();
    ring_idle();
    figure("cycles", real'(cyc));
    figure("hit_latency_max", real'(max_hit_latency));
    figure("fill_wait_max", real'(fill_wait_max));
    if (invs_done > 0) begin
      figure("inv_cycles_min", real'(inv_cycles_min));
      figure("inv_cycles_max", real'(inv_cycles_max));
    end
    figure("core_wake_cycles", real'(core_wake_max));
    figure("ready_low_free_max", real'(ready_free_max));
    $display("INFO %s: %0d+%0d responses, %0d walks, %0d fills, %0d invalidations, %0d ring flits served, %0d checked",
             test_name, rsp_count[0], rsp_count[1], walks_issued, fills_done, invs_done, ring_served, ring_checked);
    if (rsp_count[0] + rsp_count[1] == 0) begin
      fail("no response at all");
    end
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Shared tables
  // ==========================================================================

  // Drawn per run, so that every PASID bit is seen at both values
  logic [19:0] PASID_A;
  logic [19:0] PASID_B;
  logic [19:0] PASID_C;

  // Pages hit by one port in its bank: 4 KB, 2 MB, runs, 1 GB and global
  task automatic build_hot_set(int p, int bank);
    int id;
    for (int i = 0; i < 16; i++) begin
      logic [35:0] v;
      v = vpn_of(1, 2 * (i % 4) + bank, (i * 7 + 3) % 256);
      id = map_page(KIND_4K, PASID_A, 0, v, 1, 3'(urange(1, 7)));
      add_target(p, v, 36'h0, PASID_A, model.maps[id].perm);
    end
    for (int i = 0; i < 8; i++) begin
      logic [35:0] v;
      v = vpn_of(1, 8 + 2 * (i % 4) + bank, 128 + i * 5);
      id = map_page(KIND_4K, PASID_B, 0, v, 1, 3'b011);
      add_target(p, v, 36'h0, PASID_B, 3'b011);
    end
    for (int i = 0; i < 4; i++) begin
      logic [35:0] v;
      v = vpn_of(20, 2 * i + bank, 200 + i);
      id = map_page(KIND_4K, PASID_A, 1, v, 1, 3'b101);
      add_target(p, v, 36'h0, (i % 2 == 0) ? PASID_A : PASID_B, 3'b101);
    end
    for (int i = 0; i < 4; i++) begin
      logic [35:0] v;
      v = vpn_of(2, 2 * i + bank, 0);
      id = map_page(KIND_2M, PASID_A, 0, v, 512, 3'b111);
      add_target(p, v, 36'h1FF, PASID_A, 3'b111);
    end
    for (int i = 0; i < 2; i++) begin
      logic [35:0] v;
      v = vpn_of(3, 2 * i + bank, 64);
      id = map_page(KIND_RUN, PASID_A, 0, v, 16, 3'b011);
      add_target(p, v, 36'hF, PASID_A, 3'b011);
    end
    begin
      logic [35:0] v;
      v = vpn_of(8 + bank, 0, 0);
      id = map_page(KIND_1G, PASID_A, 0, v, 0, 3'b111);
      add_target(p, {v[35:10], bank[0], 9'h0}, 36'h3FDFF, PASID_A, 3'b111);
    end
  endtask

  // One request to every target, then every target again as a hit
  task automatic warm(int p);
    foreach (pool[p][i]) begin
      send(p, pool[p][i].vpn, pool[p][i].pasid, 3'b001, 0);
    end
    quiet();
    foreach (pool[p][i]) begin
      send(p, pool[p][i].vpn, pool[p][i].pasid, 3'b000, F_HIT);
    end
    quiet();
  endtask

  task automatic measure(int window, output real rate);
    longint prior;
    prior = rsp_count[0] + rsp_count[1];
    figure("window_start_ns", $realtime);
    cycles(window);
    figure("window_end_ns", $realtime);
    rate = real'(rsp_count[0] + rsp_count[1] - prior) / real'(window);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained hits of both ports in different banks
  task automatic test_workload();
    real rate;
    build_hot_set(0, 0);
    build_hot_set(1, 1);
    warm(0);
    warm(1);
    stream_flags[0] = F_HIT;
    stream_flags[1] = F_HIT;
    stream_on[0] = 1;
    stream_on[1] = 1;
    cycles(100);
    measure(2000, rate);
    figure("dual_bank_per_cycle", rate);
    if (rate < 2.0) begin
      fail($sformatf("%0.4f responses per cycle with both ports in different banks, expected 2", rate));
    end
    quiet();
  endtask

  // Hits of both ports in one bank, then writes that must finish under them
  task automatic test_same_bank();
    same_bank(0);
    same_bank(1);
  endtask

  task automatic same_bank(int bank);
    real rate;
    int extra;
    int fresh[$];
    longint prior;
    string suffix;
    suffix = (bank == 0) ? "" : "_bank1";
    pool[0].delete();
    pool[1].delete();
    build_hot_set(0, bank);
    foreach (pool[0][i]) begin
      pool[1].push_back(pool[0][i]);
    end
    warm(0);
    extra = map_page(KIND_4K, PASID_A, 0, vpn_of(1, bank, 250), 1, 3'b011);
    send(0, vpn_of(1, bank, 250), PASID_A, 3'b001, 0);
    quiet();
    stream_flags[0] = F_HIT;
    stream_flags[1] = F_HIT;
    stream_on[0] = 1;
    stream_on[1] = 1;
    cycles(100);
    measure(2000, rate);
    figure({"same_bank_per_cycle", suffix}, rate);
    if (rate < 1.0) begin
      fail($sformatf("%0.4f responses per cycle with both ports in one bank, expected 1", rate));
    end

    // invalidation under both ports
    extra = remap(extra, 3'b001);
    prior = invs_done;
    inv_q.push_back(inv_page(vpn_of(1, bank, 250), 0, PASID_A, 0));
    wait_invs(prior + 1);
    figure({"inv_under_load_cycles", suffix}, real'(last_inv_cycles));
    send(0, vpn_of(1, bank, 250), PASID_A, 3'b001, F_WALK);

    // fills into the same bank under both ports
    prior = fills_done;
    for (int i = 0; i < 6; i++) begin
      logic [35:0] v;
      v = vpn_of(1, 2 * i + bank, 60 + i);
      fresh.push_back(map_page(KIND_4K, PASID_A, 0, v, 1, 3'b111));
      send(i % 2, v, PASID_A, 3'b010, F_WALK);
    end
    fresh.push_back(map_page(KIND_2M, PASID_A, 0, vpn_of(2, 20 + bank, 0), 512, 3'b111));
    send(0, vpn_of(2, 20 + bank, 7), PASID_A, 3'b010, F_WALK);
    while (fills_done < prior + 7) begin
      cycles(1);
    end
    cycles(300);
    foreach (fresh[i]) begin
      send(i % 2, model.maps[fresh[i]].first + ((model.maps[fresh[i]].kind == KIND_2M) ? 36'd5 : 36'd0),
           PASID_A, 3'b100, F_HIT);
    end
    cycles(300);
    quiet();
  endtask

  // Misses with duplicates and a slow walker while the other port hits
  task automatic test_miss_dup();
    logic [35:0] pages[8];
    int order[12] = '{0, 1, 0, 2, 3, 1, 4, 5, 0, 6, 7, 2};
    longint base_acc;
    longint base_walks;
    longint base_rsp;
    longint base_fills;
    real rate;
    build_hot_set(0, 0);
    build_hot_set(1, 1);
    warm(0);
    warm(1);

    // eight pages, twelve misses, slots full, walker slow
    for (int i = 0; i < 8; i++) begin
      pages[i] = vpn_of(4, 2 * i, 10 + 3 * i);
      void'(map_page(KIND_4K, PASID_A, 0, pages[i], 1, 3'b011));
    end
    stream_flags[1] = F_HIT;
    stream_on[1] = 1;
    cycles(20);
    walker_hold = 1;
    base_acc = acc_count[0];
    base_walks = walks_issued;
    for (int i = 0; i < 12; i++) begin
      send(0, pages[order[i]], PASID_A, 3'(1 + i % 2), F_ORDER | F_WALK);
    end
    settle(0);
    if (acc_count[0] - base_acc != 12) begin
      fail($sformatf("port 0 accepted %0d of 12 misses with the walker busy, expected all 12",
                     acc_count[0] - base_acc));
    end
    send(0, pages[3], PASID_A, 3'b001, 0);
    base_rsp = rsp_count[1];
    cycles(300);
    rate = real'(rsp_count[1] - base_rsp) / 300.0;
    figure("other_port_per_cycle", rate);
    if (rate < 1.0) begin
      fail($sformatf("port 1 hits at %0.3f per cycle while port 0 waits on misses", rate));
    end
    if (acc_count[0] - base_acc != 12) begin
      fail($sformatf("port 0 accepted a thirteenth request with every miss slot taken"));
    end
    if (walks_issued - base_walks != 8) begin
      fail($sformatf("%0d walks for 8 pages", walks_issued - base_walks));
    end
    walker_release(0);
    quiet();

    // twelve misses and no more while miss_ready is low
    miss_hold_low = 1;
    base_acc = acc_count[1];
    for (int i = 0; i < 13; i++) begin
      logic [35:0] v;
      v = vpn_of(9, 2 * (i % 6) + 1, 20 + i);
      void'(map_page(KIND_4K, PASID_B, 0, v, 1, 3'b011));
      send(1, v, PASID_B, 3'(1 + i % 7), F_WALK);
    end
    settle(1);
    if (acc_count[1] - base_acc != 12) begin
      fail($sformatf("port 1 accepted %0d misses with miss_ready low, expected 12", acc_count[1] - base_acc));
    end
    miss_hold_low = 0;
    quiet();

    // six misses of each port wait while both ports stream hits
    walker_hold = 1;
    base_walks = walks_issued;
    for (int i = 0; i < 6; i++) begin
      logic [35:0] v;
      v = vpn_of(10, 2 * i, 30 + i);
      void'(map_page(KIND_4K, PASID_A, 0, v, 1, 3'b011));
      send(0, v, PASID_A, 3'b001, F_WALK);
      if (i < 3) begin
        send(1, v, PASID_A, 3'b010, F_WALK);
      end else begin
        v = vpn_of(11, 2 * i + 1, 40 + i);
        void'(map_page(KIND_4K, PASID_B, 0, v, 1, 3'b011));
        send(1, v, PASID_B, 3'b010, F_WALK);
      end
    end
    wait_walks(base_walks + 8);
    stream_flags[0] = F_HIT;
    stream_flags[1] = F_HIT;
    stream_on[0] = 1;
    stream_on[1] = 1;
    cycles(50);
    base_rsp = rsp_count[0];
    base_acc = rsp_count[1];
    cycles(300);
    figure("hits_per_cycle_six_misses_port0", real'(rsp_count[0] - base_rsp) / 300.0);
    figure("hits_per_cycle_six_misses_port1", real'(rsp_count[1] - base_acc) / 300.0);
    if (rsp_count[0] - base_rsp != 300 || rsp_count[1] - base_acc != 300) begin
      fail($sformatf("%0d and %0d hits in 300 cycles with six misses of each port waiting, expected one per cycle",
                     rsp_count[0] - base_rsp, rsp_count[1] - base_acc));
    end
    walker_release(0);
    quiet();

    // misses waiting and rsp0_ready low: still eight response words
    for (int round = 0; round < 2; round++) begin
      int held;
      held = (round == 0) ? 6 : 11;
      walker_hold = 1;
      rsp_hold_low[0] = 1;
      for (int i = 0; i < held; i++) begin
        logic [35:0] v;
        v = vpn_of(12 + round, 2 * i, 50 + i);
        void'(map_page(KIND_4K, PASID_C, 0, v, 1, 3'b011));
        send(0, v, PASID_C, 3'b001, F_WALK);
      end
      settle(0);
      base_acc = acc_count[0];
      for (int i = 0; i < 10; i++) begin
        send(0, pool[0][i].vpn, pool[0][i].pasid, 3'b000, F_HIT);
      end
      settle(0);
      if (acc_count[0] - base_acc != 8) begin
        fail($sformatf("port 0 accepted %0d hits with %0d misses waiting and rsp0_ready low, expected 8",
                       acc_count[0] - base_acc, held));
      end
      walker_release(0);
      cycles(100);
      rsp_hold_low[0] = 0;
      quiet();
    end

    // every request of a walk is checked against its own type
    walker_hold = 1;
    base_walks = walks_issued;
    for (int i = 0; i < 8; i++) begin
      logic [35:0] v;
      logic [2:0] only;
      v = vpn_of(15, 2 * i + i % 2, 70 + i);
      only = 3'b001 << (i % 3);
      void'(map_page(KIND_4K, PASID_C, 0, v, 1, only));
      send(i % 2, v, PASID_C, only, F_WALK);
      send(1 - i % 2, v, PASID_C, 3'b111 ^ only, F_WALK);
      send(i % 2, v, PASID_C, 3'b000, F_WALK);
    end
    wait_walks(base_walks + 8);
    cycles(20);
    walker_release(2);
    quiet();

    // one walk answers eight misses while both ports hit (7-cycle bound)
    for (int round = 0; round < 2; round++) begin
      logic [35:0] q;
      logic [35:0] r;
      q = vpn_of(4, 20 + 2 * round, 100 + round);
      r = vpn_of(4, 40 + 2 * round + 1, 110 + round);
      void'(map_page(KIND_4K, PASID_A, 0, q, 1, 3'b111));
      void'(map_page(KIND_4K, PASID_B, 0, r, 1, 3'b111));
      walker_hold = 1;
      for (int i = 0; i < 8; i++) begin
        send(0, q, PASID_A, 3'b001, F_ORDER | F_WALK);
      end
      if (round == 1) begin
        for (int i = 0; i < 4; i++) begin
          send(1, r, PASID_B, 3'b010, F_ORDER | F_WALK);
        end
      end
      cycles(40);
      stream_flags[0] = F_HIT;
      stream_flags[1] = F_HIT;
      stream_on[0] = 1;
      stream_on[1] = 1;
      cycles(100);
      walker_release(1);
      cycles(200);
      quiet();
    end

    // both ports miss one page in the same cycle
    base_walks = walks_issued;
    walk_delay_min = 30;
    walk_delay_max = 60;
    for (int i = 0; i < 4; i++) begin
      logic [35:0] v;
      v = vpn_of(5, i, 30 + i);
      void'(map_page(KIND_4K, PASID_C, 0, v, 1, 3'b001));
      send(0, v, PASID_C, 3'b001, F_WALK);
      send(1, v, PASID_C, 3'b001, F_WALK);
    end
    quiet();
    if (walks_issued - base_walks != 4) begin
      fail($sformatf("%0d walks for 4 pages missed by both ports at once", walks_issued - base_walks));
    end

    // misses merge into a walk that waits for miss_ready
    base_walks = walks_issued;
    miss_hold_low = 1;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 3; i++) begin
        logic [35:0] v;
        v = vpn_of(7, 2 * i + 1, 50 + i);
        if (round == 0) begin
          void'(map_page(KIND_4K, PASID_B, 0, v, 1, 3'b111));
        end
        send(0, v, PASID_B, 3'(1 + i), F_WALK);
        send(1, v, PASID_B, 3'(1 + i), F_WALK);
      end
      cycles(30);
    end
    miss_hold_low = 0;
    quiet();
    if (walks_issued - base_walks != 3) begin
      fail($sformatf("%0d walks for 3 pages missed while miss_ready was low", walks_issued - base_walks));
    end

    // fills are taken while no response can leave
    walk_delay_min = 5;
    walk_delay_max = 20;
    fill_bound_rsp_low = 1;
    rsp_hold_low[0] = 1;
    rsp_hold_low[1] = 1;
    base_fills = fills_done;
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < 2; p++) begin
        logic [35:0] v;
        v = vpn_of(6, 2 * i + p, 40 + i);
        void'(map_page(KIND_4K, PASID_A, 0, v, 1, 3'b011));
        send(p, v, PASID_A, 3'b001, F_WALK);
      end
    end
    for (int waited = 0; waited < 6000 && fills_done - base_fills < 12; waited++) begin
      cycles(1);
    end
    if (fills_done - base_fills != 12) begin
      fail($sformatf("%0d of 12 fills taken while rspP_ready is low", fills_done - base_fills));
    end
    rsp_hold_low[0] = 0;
    rsp_hold_low[1] = 0;
    quiet();
    fill_bound_rsp_low = 0;

    // eight response words
    rsp_hold_low[0] = 1;
    base_acc = acc_count[0];
    for (int i = 0; i < 10; i++) begin
      send(0, pool[0][i].vpn, pool[0][i].pasid, 3'b000, F_HIT);
    end
    settle(0);
    figure("response_words_port0", real'(acc_count[0] - base_acc));
    if (acc_count[0] - base_acc != 8) begin
      fail($sformatf("port 0 accepted %0d hits with rsp0_ready low, expected 8", acc_count[0] - base_acc));
    end

    // new hits behind the eight waiting responses
    for (int i = 10; i < 30; i++) begin
      send(0, pool[0][i].vpn, pool[0][i].pasid, 3'b001, F_HIT);
    end
    rsp_hold_low[0] = 0;
    quiet();

    // one fill answers in arrival order, whichever slots its requests reuse
    for (int p = 0; p < 2; p++) begin
      for (int held = 1; held <= 10; held++) begin
        for (int freed = 0; freed < held && freed < 8; freed++) begin
          logic [35:0] filler[$];
          logic [35:0] x;
          int region;
          region = 600 + 100 * p + 10 * held + freed;
          walker_hold = 1;
          base_walks = walks_issued;
          for (int i = 0; i < held; i++) begin
            filler.push_back(vpn_of(region, 2 * i + p, i));
            void'(map_page(KIND_4K, PASID_A, 0, filler[i], 1, 3'b011));
            send(p, filler[i], PASID_A, 3'b001, F_WALK);
          end
          x = vpn_of(region, 40 + p, 99);
          void'(map_page(KIND_4K, PASID_A, 0, x, 1, 3'b111));
          send(p, x, PASID_A, 3'b001, F_WALK | F_ORDER);
          wait_walks(base_walks + ((held + 1 < 8) ? held + 1 : 8));
          walker_release_range(filler[freed], filler[freed]);
          cycles(30);
          send(p, x, PASID_A, 3'b010, F_WALK | F_ORDER);
          if (freed + 1 < held) begin
            cycles(10);
            walker_release_range(filler[freed + 1], filler[freed + 1]);
            cycles(30);
            send(p, x, PASID_A, 3'b100, F_WALK | F_ORDER);
          end
          cycles(20);
          walker_release(0);
          quiet();
        end
      end
    end
  endtask

  // Eight abutting runs of one buffer, walked together and filled back to back
  task automatic merge_buffer(int region, int order);
    logic [39:0] pa;
    longint base;
    pa = fresh_ppn(12);
    walker_hold = 1;
    base = walks_issued;
    for (int r = 0; r < 8; r++) begin
      mapping_t m;
      m = entry(KIND_RUN, PASID_A, 0, vpn_of(region, 0, 16 * r), 16, 3'b011);
      m.ppn  = pa + 40'(16 * r);
      m.attr = 4'h3;
      void'(add_entry(m));
      send(r % 2, vpn_of(region, 0, 16 * r + urand(16)), PASID_A, 3'b001, F_WALK);
    end
    wait_walks(base + 8);
    cycles(10);
    walker_release(order);
    quiet();
  endtask

  // Every kind of fill, range merges and replacement
  task automatic test_fills();
    int id;
    int k4;
    int k2;
    int krun;
    int k1g;
    int kfault;
    int kglobal;
    int ids[$];
    longint base;
    logic [35:0] v;

    // one of each kind, then as a hit
    k4      = map_page(KIND_4K, PASID_A, 0, vpn_of(30, 0, 5), 1, 3'b011);
    k2      = map_page(KIND_2M, PASID_A, 0, vpn_of(30, 3, 0), 512, 3'b101);
    krun    = map_page(KIND_RUN, PASID_A, 0, vpn_of(30, 4, 32), 8, 3'b111);
    k1g     = map_page(KIND_1G, PASID_A, 0, vpn_of(31, 0, 0), 0, 3'b001);
    kfault  = map_page(KIND_FAULT, PASID_A, 0, vpn_of(30, 6, 0), 4, 3'b000);
    kglobal = map_page(KIND_4K, PASID_A, 1, vpn_of(32, 1, 9), 1, 3'b111);
    ids.push_back(k4);
    ids.push_back(k2);
    ids.push_back(krun);
    ids.push_back(k1g);
    ids.push_back(kglobal);
    foreach (ids[i]) begin
      v = model.maps[ids[i]].first + 36'(i) % (model.maps[ids[i]].last - model.maps[ids[i]].first + 36'd1);
      send(i % 2, v, PASID_A, 3'b001, F_WALK);
      quiet();
      for (int t = 0; t < 8; t++) begin
        send(i % 2, v, PASID_A, 3'(t), F_HIT | F_LAT5);
        quiet();
      end
    end
    begin
      int longest;
      int zero;
      longest = map_page(KIND_RUN, PASID_B, 0, vpn_of(35, 6, 0), 256, 3'b110);
      send(0, model.maps[longest].first + 36'd200, PASID_B, 3'b010, F_WALK);
      quiet();
      send(1, model.maps[longest].first + 36'd255, PASID_B, 3'b100, F_HIT | F_LAT5);
      quiet();
      send(0, model.maps[longest].first, PASID_B, 3'b001, F_HIT | F_LAT5);
      quiet();
      zero = map_page(KIND_4K, 20'd0, 0, vpn_of(36, 1, 4), 1, 3'b011);
      send(1, model.maps[zero].first, 20'd0, 3'b001, F_WALK);
      quiet();
      send(0, model.maps[zero].first, PASID_C, 3'b010, F_HIT | F_LAT5);
      quiet();
    end
    send(1, model.maps[kglobal].first, PASID_B, 3'b010, F_HIT);
    send(0, model.maps[kglobal].first, PASID_C, 3'b100, F_HIT);
    quiet();
    for (int t = 0; t < 2; t++) begin
      send(t, model.maps[kfault].first + 36'(t), PASID_A, 3'b001, F_WALK);
      quiet();
      send(t, model.maps[kfault].first + 36'(t), PASID_A, 3'b000, F_WALK);
      quiet();
    end
    send(0, vpn_of(33, 0, 1), PASID_A, 3'b001, F_WALK);
    send(1, model.maps[k4].first, PASID_B, 3'b001, F_WALK);
    quiet();

    // SIZE 3 answers its requests and installs nothing
    begin
      int uncached;
      uncached = map_page(KIND_UNCACHED, PASID_A, 0, vpn_of(30, 9, 77), 1, 3'b011);
      for (int t = 0; t < 3; t++) begin
        send_exact(t % 2, model.maps[uncached].first, PASID_A, 3'(t + 1), F_WALK, uncached);
        quiet();
      end
      walker_hold = 1;
      base = walks_issued;
      send_exact(0, model.maps[uncached].first, PASID_A, 3'b001, F_WALK | F_ORDER, uncached);
      send_exact(1, model.maps[uncached].first, PASID_A, 3'b010, F_WALK | F_ORDER, uncached);
      send_exact(0, model.maps[uncached].first, PASID_A, 3'b100, F_WALK | F_ORDER, uncached);
      wait_walks(base + 1);
      cycles(20);
      walker_release(0);
      quiet();
      if (walks_issued - base != 1) begin
        fail($sformatf("%0d walks for three misses of one page", walks_issued - base));
      end
      send_exact(1, model.maps[uncached].first, PASID_A, 3'b001, F_WALK, uncached);
      quiet();
    end

    // a fill that names no waiting walk is dropped
    begin
      fill_t stray;
      int sid;
      sid = map_page(KIND_4K, PASID_A, 0, vpn_of(34, 0, 3), 1, 3'b011);
      stray = model.walk_fill(PASID_A, model.maps[sid].first, 3'd5);
      stray.ppn = fresh_ppn(0);
      base = fills_done;
      stray_q.push_back(stray);
      while (fills_done == base) begin
        cycles(1);
      end
      cycles(20);
      send(0, model.maps[sid].first, PASID_A, 3'b001, F_WALK);
      quiet();
    end

    // back-to-back downward merges keep every translation
    inv_q.push_back(inv_page('0, 36, 20'd0, 1));
    quiet();
    merge_buffer(41, 2);
    for (int r = 0; r < 8; r++) begin
      send(r % 2, vpn_of(41, 0, 16 * r + urand(16)), PASID_A, 3'b010, F_HIT);
    end
    quiet();
    for (int g = 0; g < range_entries - 1; g++) begin
      void'(map_page(KIND_1G, PASID_A, 0, vpn_of(700 + g, 0, 0), 0, 3'b011));
      send(g % 2, vpn_of(700 + g, g, 3 * g), PASID_A, 3'b001, F_WALK);
      quiet();
    end
    for (int r = 0; r < 8; r++) begin
      send(r % 2, vpn_of(41, 0, 16 * r + urand(16)), PASID_A, 3'b001, F_HIT);
    end
    for (int g = 0; g < range_entries - 1; g++) begin
      send(g % 2, vpn_of(700 + g, 2 * g, g), PASID_A, 3'b010, F_HIT);
      send(1 - g % 2, vpn_of(700 + g, 0, g % 16), PASID_A, 3'b001, F_HIT);
    end
    quiet();

    // downward merges while the merged entry is hit on both ports
    begin
      logic [39:0] pa;
      longint base_walks;
      pa = fresh_ppn(12);
      pool[0].delete();
      pool[1].delete();
      for (int r = 0; r < 8; r++) begin
        mapping_t m;
        m = entry(KIND_RUN, PASID_B, 0, vpn_of(44, 0, 16 * r), 16, 3'b111);
        m.ppn  = pa + 40'(16 * r);
        m.attr = 4'h9;
        void'(add_entry(m));
      end
      send(0, vpn_of(44, 0, 16 * 7 + 3), PASID_B, 3'b001, F_WALK);
      quiet();
      add_target(0, vpn_of(44, 0, 16 * 7), 36'hF, PASID_B, 3'b111);
      add_target(1, vpn_of(44, 0, 16 * 7), 36'hF, PASID_B, 3'b111);
      walker_hold = 1;
      base_walks = walks_issued;
      for (int r = 0; r < 7; r++) begin
        send(r % 2, vpn_of(44, 0, 16 * r + 5), PASID_B, 3'b001, F_WALK);
      end
      wait_walks(base_walks + 7);
      stream_on[0] = 1;
      stream_on[1] = 1;
      cycles(20);
      walker_release(2);
      for (int r = 6; r >= 0; r--) begin
        cycles(3);
        add_target(r % 2, vpn_of(44, 0, 16 * r), 36'hF, PASID_B, 3'b111);
      end
      cycles(200);
      quiet();
      for (int r = 0; r < 8; r++) begin
        send(r % 2, vpn_of(44, 0, 16 * r + 9), PASID_B, 3'b010, F_HIT);
      end
      quiet();
    end

    // every range entry merges down and up while it is hit, then is replaced while it is hit
    inv_q.push_back(inv_page('0, 36, 20'd0, 1));
    quiet();
    for (int k = 0; k < range_entries + 6; k++) begin
      logic [39:0] pa;
      pa = fresh_ppn(12);
      for (int r = 0; r < 3; r++) begin
        mapping_t m;
        m = entry(KIND_RUN, PASID_A, 0, vpn_of(300 + k, 1, 16 + 16 * r), 16, 3'b011);
        m.ppn  = pa + 40'(16 * r);
        m.attr = 4'(k);
        void'(add_entry(m));
      end
      pool[0].delete();
      pool[1].delete();
      if (k >= range_entries) begin
        add_target(0, vpn_of(300 + k - range_entries, 1, 16), 36'h1F, PASID_A, 3'b011);
        add_target(1, vpn_of(300 + k - range_entries, 1, 32), 36'h1F, PASID_A, 3'b011);
        stream_on[0] = 1;
        stream_on[1] = 1;
        cycles(10);
      end
      send(k % 2, vpn_of(300 + k, 1, 32 + k % 16), PASID_A, 3'b001, F_WALK);
      cycles(40);
      quiet();
      pool[0].delete();
      pool[1].delete();
      add_target(0, vpn_of(300 + k, 1, 32), 36'hF, PASID_A, 3'b011);
      add_target(1, vpn_of(300 + k, 1, 32), 36'hF, PASID_A, 3'b011);
      stream_on[0] = 1;
      stream_on[1] = 1;
      cycles(10);
      if (k % 3 == 0) begin
        send(1 - k % 2, vpn_of(300 + k, 1, 16 + k % 16), PASID_A, 3'b010, F_WALK);
        cycles(40);
        send(k % 2, vpn_of(300 + k, 1, 48 + k % 16), PASID_A, 3'b010, F_WALK);
        cycles(40);
      end else begin
        walker_hold = 1;
        base = walks_issued;
        send(1 - k % 2, vpn_of(300 + k, 1, 16 + k % 16), PASID_A, 3'b010, F_WALK);
        send(k % 2, vpn_of(300 + k, 1, 48 + k % 16), PASID_A, 3'b010, F_WALK);
        wait_walks(base + 2);
        walker_release(k % 3);
        cycles(40);
      end
      quiet();
      if (k < range_entries) begin
        for (int r = 0; r < 3; r++) begin
          send(r % 2, vpn_of(300 + k, 1, 16 + 16 * r + urand(16)), PASID_A, 3'b011, F_HIT);
        end
        quiet();
      end

      // every merge merged, so the table holds exactly one entry per region
      if (k == range_entries - 1) begin
        for (int j = 0; j < range_entries; j++) begin
          for (int r = 0; r < 3; r++) begin
            send((j + r) % 2, vpn_of(300 + j, 1, 16 + 16 * r + urand(16)), PASID_A, 3'b001, F_HIT);
          end
        end
        quiet();
      end
    end

    // downward merges one at a time leave one entry, then the rest of the table fills
    inv_q.push_back(inv_page('0, 36, 20'd0, 1));
    quiet();
    begin
      logic [39:0] pa;
      longint base_walks;
      pa = fresh_ppn(12);
      walker_hold = 1;
      base_walks = walks_issued;
      for (int r = 0; r < 6; r++) begin
        mapping_t m;
        m = entry(KIND_RUN, PASID_C, 0, vpn_of(45, 3, 16 * r), 16, 3'b101);
        m.ppn  = pa + 40'(16 * r);
        m.attr = 4'hC;
        void'(add_entry(m));
        send(r % 2, vpn_of(45, 3, 16 * r + 4), PASID_C, 3'b001, F_WALK);
      end
      wait_walks(base_walks + 6);
      for (int r = 5; r >= 0; r--) begin
        walker_release_range(vpn_of(45, 3, 16 * r), vpn_of(45, 3, 16 * r + 15));
        cycles(30);
      end
      walker_hold = 0;
      quiet();
      for (int g = 0; g < range_entries - 1; g++) begin
        void'(map_page(KIND_1G, PASID_C, 0, vpn_of(460 + g, 0, 0), 0, 3'b111));
        send(g % 2, vpn_of(460 + g, g, g), PASID_C, 3'b001, F_WALK);
        quiet();
      end
      for (int r = 0; r < 6; r++) begin
        send(r % 2, vpn_of(45, 3, 16 * r + 9), PASID_C, 3'b100, F_HIT);
      end
      for (int g = 0; g < range_entries - 1; g++) begin
        send(g % 2, vpn_of(460 + g, 2 * g, g), PASID_C, 3'b001, F_HIT);
        send(1 - g % 2, vpn_of(460 + g, 0, 15 - g % 16), PASID_C, 3'b100, F_HIT);
      end
      quiet();
    end

    // upward merges, a gap filled and a fill inside an entry: four entries, then the table fills
    inv_q.push_back(inv_page('0, 36, 20'd0, 1));
    quiet();
    merge_buffer(40, 1);
    begin
      logic [39:0] pa;
      pa = fresh_ppn(12);
      for (int r = 0; r < 3; r++) begin
        mapping_t m;
        m = entry(KIND_RUN, PASID_A, 0, vpn_of(42, 0, 32 * r), 32, 3'b111);
        m.ppn  = pa + 40'(32 * r);
        m.attr = 4'h5;
        void'(add_entry(m));
      end
      send(0, vpn_of(42, 0, 3), PASID_A, 3'b001, F_WALK);
      send(1, vpn_of(42, 0, 70), PASID_A, 3'b001, F_WALK);
      quiet();
      send(0, vpn_of(42, 0, 40), PASID_A, 3'b001, F_WALK);
      quiet();
    end
    begin
      void'(map_page(KIND_1G, PASID_A, 0, vpn_of(43, 0, 0), 0, 3'b011));
      walker_hold = 1;
      base = walks_issued;
      send(0, vpn_of(43, 5, 6), PASID_A, 3'b001, F_WALK);
      send(1, vpn_of(43, 100, 7), PASID_A, 3'b001, F_WALK);
      wait_walks(base + 2);
      walker_release(0);
      quiet();
    end
    for (int g = 0; g < range_entries - 4; g++) begin
      void'(map_page(KIND_1G, PASID_A, 0, vpn_of(50 + g, 0, 0), 0, 3'b111));
      send(g % 2, vpn_of(50 + g, g, g), PASID_A, 3'b001, F_WALK);
      quiet();
    end
    for (int r = 0; r < 8; r++) begin
      send(r % 2, vpn_of(40, 0, 16 * r + urand(16)), PASID_A, 3'b001, F_HIT);
    end
    for (int r = 0; r < 96; r += 8) begin
      send(r % 2, vpn_of(42, 0, r), PASID_A, 3'b100, F_HIT);
    end
    send(0, vpn_of(43, 300, 1), PASID_A, 3'b001, F_HIT);
    for (int g = 0; g < range_entries - 4; g++) begin
      send(g % 2, vpn_of(50 + g, 511 - g, g), PASID_A, 3'b001, F_HIT);
    end
    quiet();

    // abutting fills that differ must not merge: a full table, then one more replaces exactly one
    inv_q.push_back(inv_page('0, 36, 20'd0, 1));
    quiet();
    begin
      int pair_ids[8];
      logic [19:0] pair_pasid[8];
      for (int pair = 0; pair < 4; pair++) begin
        mapping_t low;
        mapping_t high;
        low = entry(KIND_RUN, PASID_A, 0, vpn_of(70 + pair, 0, 0), 16, 3'b011);
        low.attr = 4'h2;
        high = low;
        high.first = low.first + 36'd16;
        high.last  = low.last + 36'd16;
        high.ppn   = low.ppn + 40'd16;
        case (pair)
          0: high.pasid = PASID_B;
          1: high.perm  = 3'b001;
          2: high.attr  = 4'h7;
          default: begin
            high.pasid  = 20'd0;
            high.is_global = 1'b1;
          end
        endcase
        pair_ids[2 * pair]     = add_entry(low);
        pair_ids[2 * pair + 1] = add_entry(high);
        pair_pasid[2 * pair]     = PASID_A;
        pair_pasid[2 * pair + 1] = (pair == 0) ? PASID_B : PASID_A;
      end
      for (int i = 0; i < 8; i++) begin
        send(i % 2, model.maps[pair_ids[i]].first + 36'(i), pair_pasid[i], 3'b001, F_WALK);
        quiet();
      end
      for (int g = 0; g < range_entries - 8; g++) begin
        void'(map_page(KIND_1G, PASID_A, 0, vpn_of(80 + g, 0, 0), 0, 3'b011));
        send(g % 2, vpn_of(80 + g, 2 * g, g), PASID_A, 3'b001, F_WALK);
        quiet();
      end
      for (int i = 0; i < 8; i++) begin
        send(i % 2, model.maps[pair_ids[i]].first + 36'(15 - i), pair_pasid[i], 3'b011, F_HIT);
      end
      for (int g = 0; g < range_entries - 8; g++) begin
        send(g % 2, vpn_of(80 + g, 3 * g, g), PASID_A, 3'b001, F_HIT);
      end
      quiet();
      void'(map_page(KIND_1G, PASID_A, 0, vpn_of(80 + range_entries - 8, 0, 0), 0, 3'b011));
      send(0, vpn_of(80 + range_entries - 8, 1, 1), PASID_A, 3'b001, F_WALK);
      quiet();

      // the walker holds any walk, so probing replaces nothing
      walker_hold = 1;
      base = walks_issued;
      for (int i = 0; i < 8; i++) begin
        send(i % 2, model.maps[pair_ids[i]].first + 36'(i), pair_pasid[i], 3'b001, 0);
      end
      for (int g = 0; g <= range_entries - 8; g++) begin
        send(g % 2, vpn_of(80 + g, 4 * g, g), PASID_A, 3'b001, 0);
      end
      cycles(200);
      if (walks_issued - base != 1) begin
        fail($sformatf("%0d of %0d range entries replaced by one allocation into a full table, expected 1",
                       walks_issued - base, range_entries));
      end
      walker_release(0);
      quiet();
      send(1, model.maps[pair_ids[6]].first + 36'd3, PASID_B, 3'b001, 0);
      quiet();
    end

    // replacement: an invalid entry first, else the entry after the one allocated last
    inv_q.push_back(inv_page('0, 36, 20'd0, 1));
    quiet();
    begin
      int second[$];
      int middle;

      // the second pass replaces every entry, in index order from the pointer
      for (int g = 0; g < 2 * range_entries; g++) begin
        int id;
        id = map_page(KIND_1G, PASID_B, 0, vpn_of(500 + g, 0, 0), 0, 3'b011);
        if (g >= range_entries) begin
          second.push_back(id);
        end
        send(g % 2, vpn_of(500 + g, g, g), PASID_B, 3'b001, F_WALK);
        quiet();
      end
      foreach (second[i]) begin
        send(i % 2, model.maps[second[i]].first + 36'(17 * i), PASID_B, 3'b010, F_HIT);
        send(1 - i % 2, model.maps[second[i]].first + 36'(i % 16), PASID_B, 3'b001, F_HIT);
      end
      quiet();

      // one entry invalidated and taken again, so the pointer moves past it
      middle = range_entries / 2;
      inv_q.push_back(inv_page(model.maps[second[middle]].first, 18, PASID_B, 0));
      quiet();
      void'(map_page(KIND_1G, PASID_B, 0, vpn_of(560, 0, 0), 0, 3'b011));
      send(0, vpn_of(560, 1, 2), PASID_B, 3'b001, F_WALK);
      quiet();
      foreach (second[i]) begin
        if (i != middle) begin
          send(i % 2, model.maps[second[i]].first + 36'(5 * i), PASID_B, 3'b001, F_HIT);
        end
      end
      quiet();
      void'(map_page(KIND_1G, PASID_B, 0, vpn_of(561, 0, 0), 0, 3'b011));
      send(1, vpn_of(561, 3, 4), PASID_B, 3'b001, F_WALK);
      quiet();
      foreach (second[i]) begin
        if (i != middle && i != middle + 1) begin
          send(i % 2, model.maps[second[i]].first + 36'(9 * i), PASID_B, 3'b001, F_HIT);
        end
      end
      send(0, vpn_of(560, 5, 6), PASID_B, 3'b011, F_HIT);
      send(1, vpn_of(561, 7, 8), PASID_B, 3'b011, F_HIT);
      quiet();
      send(0, model.maps[second[middle + 1]].first + 36'd3, PASID_B, 3'b001, F_WALK);
      quiet();
    end

    // lookups at and beyond both ends of every range entry, where only faults are walked
    clear_tables();
    begin
      int runs[$];
      for (int e = 0; e < range_entries; e++) begin
        logic [35:0] first;
        int pages;
        pages = urange(2, 256);
        first = vpn_of(800 + e, 0, 0) + 36'(urand(32'h3FE00));
        runs.push_back(map_page(KIND_RUN, PASID_A, 0, first, pages, 3'b011));
        send(e % 2, first + 36'(urand(pages)), PASID_A, 3'b001, F_WALK);
        quiet();
      end
      foreach (runs[e]) begin
        logic [35:0] first;
        logic [35:0] last;
        first = model.maps[runs[e]].first;
        last  = model.maps[runs[e]].last;
        for (int p = 0; p < 2; p++) begin
          send(p, first, PASID_A, 3'b001, F_HIT);
          send(p, last, PASID_A, 3'b010, F_HIT);
          send(p, first + 36'(urand(int'(last - first) + 1)), PASID_C, 3'b001, F_WALK);
          for (int b = 0; b < 36; b++) begin
            send(p, first - (36'd1 << b), PASID_A, 3'b001, 0);
            send(p, last + (36'd1 << b), PASID_A, 3'b001, 0);
          end
        end
        quiet();
      end
    end

    // fills that overlap an entry and reach past one of its ends are installed
    clear_tables();
    for (int j = 0; j < 14 * range_entries; j++) begin
      int combo;
      int span;
      int first_id;
      logic [35:0] low_end;
      logic [35:0] fill_first;
      logic [39:0] pa;
      mapping_t m;
      combo = j / range_entries;
      span = 1 << (1 + combo % 7);
      low_end = vpn_of(900 + j, 0, 0) + 36'(2 * span * urange(1, 60));
      pa = fresh_ppn(8);
      m = entry(KIND_RUN, PASID_B, 0, low_end + ((combo < 7) ? 36'd0 : 36'(span)), span, 3'b011);
      m.ppn  = pa + ((combo < 7) ? 40'd0 : 40'(span));
      m.attr = 4'h4;
      first_id = add_entry(m);
      send(j % 2, m.first, PASID_B, 3'b001, F_WALK);
      quiet();
      model.retire(first_id, now_ps());
      fill_first = low_end + 36'(span / 2);
      m = entry(KIND_RUN, PASID_B, 0, fill_first, span, 3'b011);
      m.ppn  = pa + 40'(span / 2);
      m.attr = 4'h4;
      void'(add_entry(m));
      if (combo < 7) begin
        send(1 - j % 2, m.last, PASID_B, 3'b001, F_WALK);
        quiet();
        send(j % 2, low_end + 36'(span), PASID_B, 3'b010, F_HIT);
      end else begin
        send(1 - j % 2, m.first, PASID_B, 3'b001, F_WALK);
        quiet();
        send(j % 2, low_end + 36'(span - 1), PASID_B, 3'b010, F_HIT);
      end
      void'(map_page(KIND_1G, PASID_B, 0, vpn_of(1100 + j, 0, 0), 0, 3'b011));
      send(1 - j % 2, vpn_of(1100 + j, 1, j), PASID_B, 3'b001, F_WALK);
      quiet();
    end

    // a fill inside an entry installs nothing, so a full table keeps every entry
    for (int round = 0; round < 14; round++) begin
      int outer[$];
      longint base_walks;
      clear_tables();
      for (int e = 0; e < range_entries; e++) begin
        int combo;
        int span;
        logic [35:0] low_end;
        logic [39:0] pa;
        mapping_t m;
        combo = (e + round) % 14;
        span = 1 << (1 + combo % 7);
        low_end = vpn_of(1300 + 16 * round + e, 0, 0) + 36'(4 * span * urange(1, 30))
                  + ((combo < 7) ? 36'd0 : 36'(span));
        pa = fresh_ppn(9);
        m = entry(KIND_RUN, PASID_B, 0, low_end, 2 * span, 3'b101);
        m.ppn  = pa;
        m.attr = 4'h6;
        outer.push_back(add_entry(m));
        walker_hold = 1;
        base_walks = walks_issued;
        send(e % 2, low_end, PASID_B, 3'b001, F_WALK);
        wait_walks(base_walks + 1);
        model.retire(outer[e], now_ps());
        m = entry(KIND_RUN, PASID_B, 0, low_end + ((combo < 7) ? 36'(span) : 36'd0), span, 3'b101);
        m.ppn  = pa + ((combo < 7) ? 40'(span) : 40'd0);
        m.attr = 4'h6;
        void'(add_entry(m));
        send(1 - e % 2, m.first + 36'd1, PASID_B, 3'b100, F_WALK);
        wait_walks(base_walks + 2);
        walker_release(0);
        quiet();
      end
      walker_hold = 1;
      base_walks = walks_issued;
      foreach (outer[e]) begin
        send(e % 2, model.maps[outer[e]].first, PASID_B, 3'b001, 0);
        send(1 - e % 2, model.maps[outer[e]].last, PASID_B, 3'b001, 0);
      end
      cycles(100);
      if (walks_issued != base_walks) begin
        fail($sformatf("%0d entries lost after fills inside %0d entries", walks_issued - base_walks,
                       range_entries));
      end
      walker_release(0);
      quiet();
    end

    // Entries straddle a power-of-two page boundary, so that their ends differ
    // from the pages inside in every bit position. Above bit 17 the boundary
    // is also a 1 GB boundary.
    for (int round = 0; round < range_entries; round++) begin
      clear_tables();
      for (int i = 0; i < 31; i++) begin
        int b;
        logic [35:0] edge_page;
        logic [39:0] pa;
        mapping_t m;
        longint base_walks;
        b = 5 + (round + i) % 31;
        edge_page = ({4'(rnd()), rnd()} | 36'd1) << b;
        pa = fresh_ppn(4) + 40'h10;
        m = entry(KIND_RUN, PASID_A, 0, edge_page - 36'd16, 16, 3'b011);
        m.ppn  = pa - 40'h10;
        m.attr = 4'hA;
        void'(add_entry(m));
        m = entry(KIND_RUN, PASID_A, 0, edge_page, 16, 3'b011);
        m.ppn  = pa;
        m.attr = 4'hA;
        void'(add_entry(m));
        walker_hold = 1;
        base_walks = walks_issued;
        send(i % 2, edge_page - 36'd9, PASID_A, 3'b001, F_WALK);
        send(1 - i % 2, edge_page + 36'd7, PASID_A, 3'b010, F_WALK);
        wait_walks(base_walks + 2);
        walker_release(1 + i % 2);
        quiet();
        for (int p = 0; p < 2; p++) begin
          send(p, edge_page - 36'd16, PASID_A, 3'b001, F_HIT);
          send(p, edge_page - 36'd1, PASID_A, 3'b010, F_HIT);
          send(p, edge_page, PASID_A, 3'b001, F_HIT);
          send(p, edge_page + 36'd15, PASID_A, 3'b010, F_HIT);
          send(p, edge_page - 36'd32, PASID_A, 3'b001, 0);
          send(p, edge_page - 36'd17, PASID_A, 3'b001, 0);
          send(p, edge_page + 36'd16, PASID_A, 3'b001, 0);
        end
        quiet();
      end
    end

    // two range entries for one page after a remap without invalidation
    inv_q.push_back(inv_page('0, 36, 20'd0, 1));
    quiet();
    begin
      int run;
      run = map_page(KIND_RUN, PASID_A, 0, vpn_of(95, 0, 0), 16, 3'b011);
      send(0, vpn_of(95, 0, 2), PASID_A, 3'b001, F_WALK);
      quiet();
      run = remap(run, 3'b011);
      set_control(2'b01);
      send(1, vpn_of(95, 0, 3), PASID_A, 3'b001, F_WALK);
      quiet();
      set_control(2'b11);
      for (int i = 0; i < 16; i++) begin
        send(i % 2, vpn_of(95, 0, i), PASID_A, 3'(i % 4), F_HIT);
      end
      quiet();
      inv_q.push_back(inv_page(vpn_of(95, 0, 0), 4, PASID_A, 0));
      quiet();
      send_exact(0, vpn_of(95, 0, 7), PASID_A, 3'b001, F_WALK, run);
      quiet();
    end

    // the way used last is never the one replaced
    for (int set = 0; set < 4; set++) begin
      logic [35:0] first;
      logic [35:0] second;
      logic [35:0] third;
      first  = vpn_of(96, 2 * set + set % 2, 40 + set);
      second = vpn_of(97, 4 * set + set % 2, 40 + set);
      third  = vpn_of(98, 6 * set + set % 2, 40 + set);
      void'(map_page(KIND_4K, PASID_C, 0, first, 1, 3'b011));
      void'(map_page(KIND_4K, PASID_C, 0, second, 1, 3'b011));
      void'(map_page(KIND_4K, PASID_C, 0, third, 1, 3'b011));
      send(0, first, PASID_C, 3'b001, F_WALK);
      quiet();
      send(1, second, PASID_C, 3'b001, F_WALK);
      quiet();
      send(0, first, PASID_C, 3'b001, F_HIT);
      quiet();
      send(1, third, PASID_C, 3'b001, F_WALK);
      quiet();
      send(0, first, PASID_C, 3'b010, F_HIT);
      send(1, third, PASID_C, 3'b010, F_HIT);
      quiet();
    end

    // a page in a 4 KB way and in the 2 MB way: the 4 KB way wins
    begin
      int page_way;
      int block_way;
      v = vpn_of(190, 6, 17);
      page_way = map_page(KIND_4K, PASID_A, 0, v, 1, 3'b011);
      send(0, v, PASID_A, 3'b001, F_WALK);
      quiet();
      send(0, v, PASID_A, 3'b001, F_HIT);
      quiet();
      model.retire(page_way, now_ps());
      block_way = map_page(KIND_2M, PASID_A, 0, v, 512, 3'b101);
      send(1, v + 36'd1, PASID_A, 3'b001, F_WALK);
      quiet();
      send(1, v + 36'd2, PASID_A, 3'b001, F_HIT);
      for (int i = 0; i < 4; i++) begin
        send_exact(i % 2, v, PASID_A, 3'(i), F_HIT, page_way);
      end
      quiet();
      inv_q.push_back(inv_page(v, 9, PASID_A, 0));
      quiet();
      send_exact(0, v, PASID_A, 3'b001, F_WALK, block_way);
      quiet();
      send_exact(0, v, PASID_A, 3'b010, F_HIT, block_way);
      quiet();
    end

    // a page in a 4 KB way and in a range entry: the range entry wins unless RANGE_EN is 0
    begin
      int page_way;
      int run;
      v = vpn_of(191, 8, 35);
      page_way = map_page(KIND_4K, PASID_A, 0, v, 1, 3'b011);
      send(0, v, PASID_A, 3'b001, F_WALK);
      quiet();
      model.retire(page_way, now_ps());
      run = map_page(KIND_RUN, PASID_A, 0, {v[35:4], 4'h0}, 16, 3'b111);
      send(1, {v[35:4], 4'h9}, PASID_A, 3'b001, F_WALK);
      quiet();
      send_exact(0, v, PASID_A, 3'b110, F_HIT, run);
      quiet();
      set_control(2'b01);
      send_exact(1, v, PASID_A, 3'b110, F_HIT, page_way);
      quiet();
      set_control(2'b11);
      send_exact(0, v, PASID_A, 3'b010, F_HIT, run);
      quiet();
    end
  endtask

  // Every entry walked once and then hit, except one that must walk again
  task automatic check_entries(int ids[$], logic [19:0] pasids[$], int gone, int offset);
    foreach (ids[i]) begin
      logic [35:0] v;
      v = model.maps[ids[i]].first + 36'(offset) % (model.maps[ids[i]].last - model.maps[ids[i]].first + 36'd1);
      if (i == gone) begin
        send(i % 2, v, pasids[i], 3'b001, F_WALK);
      end else if (gone == -2) begin
        send(i % 2, v, pasids[i], 3'b001, 0);
      end else begin
        send(i % 2, v, pasids[i], 3'b001, F_HIT);
      end
    end
    quiet();
  endtask

  // An invalidation without a table change, then which entries remain
  task automatic check_inv(inv_t inv, int ids[$], logic [19:0] pasids[$], int gone);
    inv_q.push_back(inv);
    quiet();
    check_entries(ids, pasids, gone, 1);
    if (gone >= 0) begin
      check_entries(ids, pasids, -1, 2);
    end
  endtask

  // Replacement in every set of both banks: the page filled last survives the next fill
  task automatic test_ways();
    walk_delay_min = 1;
    walk_delay_max = 4;
    for (int round = 0; round < 6; round++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int set = 0; set < 256; set++) begin
          logic [35:0] v;
          v = vpn_of(400 + round, bank + 2 * (set % 5), set);
          if (round < 5) begin
            void'(map_page(KIND_4K, PASID_C, 0, v, 1, 3'(1 + (set + round) % 7)));
            send(bank, v, PASID_C, 3'b001, F_WALK);
          end else begin
            v = vpn_of(403, bank + 2 * (set % 5), set);
            send(1 - bank, v, PASID_C, 3'(set % 8), F_HIT);
          end
        end
      end
      quiet();
      if (round == 4) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int set = 0; set < 256; set++) begin
            send(bank, vpn_of(404, bank + 2 * (set % 5), set), PASID_C, 3'b000, F_HIT);
          end
        end
        quiet();
      end
    end

    // a hit makes its way the most recently used one
    inv_q.push_back(inv_page('0, 36, 20'd0, 1));
    quiet();
    for (int round = 0; round < 5; round++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int set = 0; set < 256; set++) begin
          logic [35:0] v;
          int page;
          page = (round < 2) ? round : (round == 3) ? 2 : 0;
          v = vpn_of(410 + page, bank + 2 * (set % 3), set);
          if (round < 2 || round == 3) begin
            void'(map_page(KIND_4K, PASID_B, 0, v, 1, 3'b011));
          end
          send(bank, v, PASID_B, 3'b001, (round == 2 || round == 4) ? F_HIT : F_WALK);
        end
      end
      quiet();
    end

    ways_in_turn();
  endtask

  // Three pages of one set, used in turn, fit the three 4 KB ways. Each page
  // goes to six sets of each bank at once, and the next page waits for every
  // response. The first round walks; the second may still walk, because the
  // replacement bits start from whatever the set last held.
  task automatic ways_in_turn();
    int ids[2][6][3];
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 6; k++) begin
        for (int page = 0; page < 3; page++) begin
          ids[bank][k][page] = map_page(KIND_4K, PASID_A, 0, vpn_of(420 + page, bank + 2 * k, 9 + 41 * k),
                                        1, 3'b011);
        end
      end
    end

    for (int round = 0; round < 6; round++) begin
      int flags;
      flags = (round == 0) ? F_WALK : (round == 1) ? 0 : F_HIT | F_LAT5;
      for (int page = 0; page < 3; page++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int k = 0; k < 6; k++) begin
            send_exact(bank, model.maps[ids[bank][k][page]].first, PASID_A, 3'b001, flags,
                       ids[bank][k][page]);
          end
        end
        quiet();
      end
    end
  endtask

  // Invalidations against walks, held fills, pending merges and waiting responses
  task automatic test_inval();
    int offsets[10] = '{-4, -2, 0, 1, 2, 3, 5, 8, 60, 300};
    longint base;
    rsp_ready_pct[0] = 70;
    rsp_ready_pct[1] = 70;
    miss_ready_pct = 70;
    walk_delay_min = 5;
    walk_delay_max = 40;

    // invalidations remove the entries they match and keep the others
    begin
      int kept[$];
      logic [19:0] kept_pasid[$];
      int a4;
      int b4;
      int n4;
      int g4;
      int a2;
      int ar;
      int a1g;
      a4  = map_page(KIND_4K, PASID_A, 0, vpn_of(160, 0, 10), 1, 3'b011);
      b4  = map_page(KIND_4K, PASID_B, 0, vpn_of(160, 0, 10), 1, 3'b001);
      n4  = map_page(KIND_4K, PASID_A, 0, vpn_of(160, 0, 11), 1, 3'b011);
      g4  = map_page(KIND_4K, PASID_A, 1, vpn_of(161, 1, 12), 1, 3'b111);
      a2  = map_page(KIND_2M, PASID_A, 0, vpn_of(160, 2, 0), 512, 3'b011);
      ar  = map_page(KIND_RUN, PASID_A, 0, vpn_of(160, 4, 32), 16, 3'b011);
      a1g = map_page(KIND_1G, PASID_B, 0, vpn_of(162, 0, 0), 0, 3'b011);
      kept = '{a4, b4, n4, g4, a2, ar, a1g};
      kept_pasid = '{PASID_A, PASID_B, PASID_A, PASID_C, PASID_A, PASID_A, PASID_B};
      check_entries(kept, kept_pasid, -2, 0);
      check_entries(kept, kept_pasid, -1, 0);
      check_inv(inv_page(vpn_of(160, 0, 10), 0, PASID_A, 0), kept, kept_pasid, 0);
      check_inv(inv_page(vpn_of(160, 2, 100), 0, PASID_A, 0), kept, kept_pasid, 4);
      check_inv(inv_page(vpn_of(160, 4, 37), 0, PASID_A, 0), kept, kept_pasid, 5);
      check_inv(inv_page(vpn_of(160, 0, 0), 18, 20'd0, 0), kept, kept_pasid, -1);
      check_inv(inv_page(vpn_of(161, 0, 0), 18, 20'd0, 0), kept, kept_pasid, 3);
      check_inv(inv_page(vpn_of(162, 0, 0), 18, PASID_A, 0), kept, kept_pasid, -1);
      check_inv(inv_page(vpn_of(162, 0, 0), 18, PASID_B, 0), kept, kept_pasid, 6);
      check_inv(inv_page(vpn_of(160, 0, 11), 0, PASID_B, 1), kept, kept_pasid, 2);
      check_inv(inv_page(vpn_of(160, 0, 8), 2, PASID_B, 0), kept, kept_pasid, 1);
    end

    // an invalidation over four 1 GB regions
    begin
      int wide[$];
      logic [19:0] wide_pasid[$];
      logic [17:0] group;
      group = 18'(rnd()) & 18'h3FFFC;
      for (int r = 0; r < 6; r++) begin
        wide.push_back(map_page(r % 2 == 0 ? KIND_4K : KIND_2M, PASID_B, 0,
                                {group - 18'd1 + 18'(r), 9'(2 * r), 9'(r + 7)}, 512, 3'b011));
        wide_pasid.push_back(PASID_B);
      end
      check_entries(wide, wide_pasid, -2, 0);
      check_entries(wide, wide_pasid, -1, 0);
      inv_q.push_back(inv_page({group, 18'h0}, 20, PASID_B, 0));
      quiet();
      for (int r = 0; r < 6; r++) begin
        send(r % 2, model.maps[wide[r]].first, PASID_B, 3'b001, (r >= 1 && r <= 4) ? F_WALK : F_HIT);
      end
      quiet();
    end

    // a walk returns a 1 GB page after the first page of its region was invalidated
    for (int i = 0; i < 10; i++) begin
      int big;
      logic [35:0] v;
      logic [35:0] base_page;
      base_page = vpn_of(100 + i, 0, 0);
      v = vpn_of(100 + i, 3 + 2 * i, 7);
      big = map_page(KIND_1G, PASID_A, 0, base_page, 0, 3'b011);
      walker_hold = 1;
      base = walks_issued;
      send(i % 2, v, PASID_A, 3'b001, F_WALK);
      wait_walks(base + 1);
      big = remap(big, 3'b111);
      if (offsets[i] < 0) begin
        walker_release(0);
        cycles(-offsets[i]);
        inv_q.push_back(inv_page(base_page, 0, PASID_A, 0));
      end else begin
        inv_q.push_back(inv_page(base_page, 0, PASID_A, 0));
        cycles(offsets[i] + 1);
        walker_release(0);
      end
      quiet();
      send(0, base_page, PASID_A, 3'b001, 0);
      send(1, base_page + 36'd1, PASID_A, 3'b001, 0);
      send(0, v, PASID_A, 3'b001, 0);
      quiet();
    end

    // a walk still waiting for miss_ready holds up a matching invalidation
    for (int i = 0; i < 2; i++) begin
      logic [35:0] v;
      longint done_before;
      int page;
      v = vpn_of(170 + i, 4 + i, 90);
      page = map_page(KIND_4K, PASID_B, 0, v, 1, 3'b011);
      miss_hold_low = 1;
      send(i, v, PASID_B, 3'b001, F_WALK);
      cycles(20);
      page = remap(page, 3'b001);
      done_before = invs_done;
      inv_q.push_back(inv_page(v, i == 0 ? 0 : 18, i == 0 ? PASID_B : 20'd0, 0));
      cycles(700);
      if (invs_done != done_before) begin
        fail("invalidation completed while a matching walk still waited for miss_ready");
      end
      miss_hold_low = 0;
      quiet();
      send(1 - i, v, PASID_B, 3'b001, 0);
      quiet();
    end

    // a walk of another PASID in the invalidated region is installed
    for (int i = 0; i < 2; i++) begin
      logic [35:0] v;
      v = vpn_of(172 + i, 6, 33);
      void'(map_page(i == 0 ? KIND_4K : KIND_RUN, PASID_B, 0, v, 16, 3'b011));
      walker_hold = 1;
      base = walks_issued;
      send(i, v, PASID_B, 3'b001, F_WALK);
      wait_walks(base + 1);
      inv_q.push_back(inv_page(v, 18, PASID_A, 0));
      cycles(20);
      walker_release(0);
      quiet();
      send(1 - i, v, PASID_B, 3'b010, F_HIT);
      quiet();
    end

    // page writes waiting for their bank against an invalidation of their page
    rsp_ready_pct[0] = 100;
    rsp_ready_pct[1] = 100;
    pool[0].delete();
    pool[1].delete();
    for (int i = 0; i < 8; i++) begin
      logic [35:0] v;
      v = vpn_of(175, 2 * i, 100 + i);
      void'(map_page(KIND_4K, PASID_C, 0, v, 1, 3'b011));
      add_target(0, v, 36'h0, PASID_C, 3'b011);
      add_target(1, v, 36'h0, PASID_C, 3'b011);
    end
    warm(0);
    for (int i = 0; i < 16; i++) begin
      logic [35:0] v;
      int page;
      v = vpn_of(176 + i, 2 * (i % 3), i % 4);
      page = map_page(i % 4 == 3 ? KIND_2M : KIND_4K, PASID_A, 0, v, 512, 3'b011);
      walker_hold = 1;
      base = walks_issued;
      send(i % 2, v, PASID_A, 3'b001, F_WALK);
      wait_walks(base + 1);
      page = remap(page, 3'b101);
      stream_on[0] = 1;
      stream_on[1] = 1;
      cycles(5);
      walker_release(0);
      cycles(i % 8);
      inv_q.push_back(inv_page(v, i % 4 == 3 ? 9 : 0, PASID_A, 0));
      cycles(40);
      quiet();
      send(0, v, PASID_A, 3'b001, 0);
      send(1, v, PASID_A, 3'b010, 0);
      quiet();
    end
    rsp_ready_pct[0] = 70;
    rsp_ready_pct[1] = 70;

    // a pending downward merge against an invalidation of the entry it extends
    for (int i = 0; i < 12; i++) begin
      int low;
      int high;
      logic [39:0] pa;
      logic [35:0] region;
      mapping_t m;
      region = vpn_of(120 + i, 0, 0);
      pa = fresh_ppn(8);
      m = entry(KIND_RUN, PASID_A, 0, region + 36'h110, 16, 3'b011);
      m.ppn = pa + 40'h10;
      m.attr = 4'h1;
      high = add_entry(m);
      m.first = region + 36'h100;
      m.last  = region + 36'h10F;
      m.ppn   = pa;
      low = add_entry(m);
      send(0, region + 36'h118, PASID_A, 3'b001, F_WALK);
      quiet();
      walker_hold = 1;
      base = walks_issued;
      send(1, region + 36'h105, PASID_A, 3'b001, F_WALK);
      wait_walks(base + 1);
      high = remap(high, 3'b011);
      if (i < 4) begin
        walker_release(0);
        cycles(i);
        inv_q.push_back(inv_page(region + 36'h118, 0, PASID_A, 0));
      end else begin
        inv_q.push_back(inv_page(region + 36'h118, 0, PASID_A, 0));
        cycles(i - 4);
        walker_release(0);
      end
      quiet();
      send(0, region + 36'h118, PASID_A, 3'b001, 0);
      send(1, region + 36'h11F, PASID_A, 3'b001, 0);
      send(0, region + 36'h105, PASID_A, 3'b001, 0);
      quiet();
    end

    // a walk sent after the invalidation started, whose fill abuts the entry being cleared
    walk_delay_min = 1;
    walk_delay_max = 2;
    for (int i = 0; i < 8; i++) begin
      int low;
      int high;
      logic [39:0] pa;
      logic [35:0] region;
      mapping_t m;
      region = vpn_of(132 + i, 0, 0);
      pa = fresh_ppn(8);
      m = entry(KIND_RUN, PASID_A, 0, region + 36'h110, 16, 3'b011);
      m.ppn = pa + 40'h10;
      m.attr = 4'h6;
      high = add_entry(m);
      m.first = region + 36'h100;
      m.last  = region + 36'h10F;
      m.ppn   = pa;
      low = add_entry(m);
      send(0, region + 36'h118, PASID_A, 3'b001, F_WALK);
      quiet();
      high = remap(high, 3'b011);
      inv_q.push_back(inv_page(region + 36'h118, 0, PASID_A, 0));
      cycles(i);
      send(1, region + 36'h105, PASID_A, 3'b001, F_WALK);
      quiet();
      send(0, region + 36'h118, PASID_A, 3'b001, 0);
      send(1, region + 36'h110, PASID_A, 3'b001, 0);
      quiet();
    end
    walk_delay_min = 5;
    walk_delay_max = 40;

    // a walk that returns a global page against an invalidation of global entries
    for (int i = 0; i < 3; i++) begin
      int page;
      logic [35:0] v;
      v = vpn_of(140 + i, 2 * i + 1, 77);
      page = map_page(KIND_4K, PASID_A, 1, v, 1, 3'b011);
      walker_hold = 1;
      base = walks_issued;
      send(i % 2, v, PASID_B, 3'b001, F_WALK);
      wait_walks(base + 1);
      page = remap(page, 3'b001);
      inv_q.push_back(inv_page(v, 0, 20'd0, 0));
      cycles(100 + 200 * i);
      walker_release(0);
      quiet();
      send(0, v, PASID_A, 3'b001, 0);
      send(1, v, PASID_B, 3'b001, 0);
      send(0, v, PASID_C, 3'b001, 0);
      quiet();
    end

    // invalidations while responses wait under back-pressure
    for (int round = 0; round < 4; round++) begin
      int ids[$];
      logic [35:0] first;
      first = vpn_of(150 + round, 2 * round, 16 * round);
      pool[0].delete();
      pool[1].delete();
      for (int i = 0; i < 16; i++) begin
        ids.push_back(map_page(KIND_4K, PASID_A, 0, first + 36'(i), 1, 3'b011));
        add_target(i % 2, first + 36'(i), 36'h0, PASID_A, 3'b011);
      end
      ids.push_back(map_page(KIND_2M, PASID_A, 0, vpn_of(150 + round, 40, 0), 512, 3'b111));
      add_target(0, vpn_of(150 + round, 40, 0), 36'h1FF, PASID_A, 3'b111);
      ids.push_back(map_page(KIND_RUN, PASID_B, 0, vpn_of(150 + round, 41, 64), 16, 3'b111));
      add_target(1, vpn_of(150 + round, 41, 64), 36'hF, PASID_B, 3'b111);
      warm(0);
      warm(1);
      rsp_ready_pct[0] = 25;
      rsp_ready_pct[1] = 25;
      stream_flags[0] = 0;
      stream_flags[1] = 0;
      stream_on[0] = 1;
      stream_on[1] = 1;
      cycles(100);
      foreach (ids[i]) begin
        ids[i] = remap(ids[i], 3'(urange(1, 7)));
      end
      base = invs_done;
      if (round % 2 == 0) begin
        inv_q.push_back(inv_page(first, 4, PASID_A, 0));
        inv_q.push_back(inv_page(vpn_of(150 + round, 40, 0), 9, PASID_A, 0));
        inv_q.push_back(inv_page(vpn_of(150 + round, 41, 64), 4, PASID_B, 0));
        wait_invs(base + 3);
      end else begin
        inv_q.push_back(inv_page(vpn_of(150 + round, 0, 0), 18, 20'd0, 1));
        wait_invs(base + 1);
      end
      cycles(300);
      quiet();
      rsp_ready_pct[0] = 70;
      rsp_ready_pct[1] = 70;
    end
  endtask

  // ==========================================================================
  // Invalidations that keep global entries
  // ==========================================================================

  typedef struct {
    int          id;
    logic [35:0] vpn;
    logic [19:0] pasid;
    brought_t    brought;
  } probe_t;

  // Four 1 GB regions aligned as a group, so that one invalidation covers them
  logic [17:0] keep_group;

  function automatic logic [35:0] group_page(int region, int block, int page);
    return {keep_group + 18'(region), 9'(block), 9'(page)};
  endfunction

  function automatic probe_t probe(int id, logic [19:0] pasid, brought_t brought, int pick);
    probe_t r;
    logic [35:0] span;
    span = model.maps[id].last - model.maps[id].first + 36'd1;
    r.id      = id;
    r.vpn     = model.maps[id].first + 36'(pick) % span;
    r.pasid   = pasid;
    r.brought = brought;
    return r;
  endfunction

  task automatic probe_all(probe_t probes[$], int flags);
    foreach (probes[i]) begin
      send_exact(i % 2, probes[i].vpn, probes[i].pasid, 3'b001, flags, probes[i].id);
    end
    quiet();
  endtask

  // Each probe must miss, hit, or may do either, as the model says
  task automatic check_after(inv_t inv, probe_t probes[$]);
    foreach (probes[i]) begin
      found_t found;
      int flags;
      found = model.inv_after(inv, probes[i].id, probes[i].pasid, probes[i].vpn, probes[i].brought);
      flags = (found == FOUND_MISS) ? F_WALK : (found == FOUND_HIT) ? F_HIT : 0;
      if (verbose) begin
        $display("INFO probe %0d page %09h pasid %05h: %s", i, probes[i].vpn, probes[i].pasid, found.name());
      end
      send_exact(i % 2, probes[i].vpn, probes[i].pasid, 3'b001, flags, probes[i].id);
    end
    quiet();
  endtask

  // From the group's first page: 18 covers region 0, 20 the group, 36 or more every VA
  function automatic inv_t inv_keep(bit all, bit keep_global, logic [19:0] pasid, int size);
    inv_t inv;
    inv = inv_page({keep_group, 18'h0}, size, pasid, all);
    inv.keep_global = keep_global;
    return inv;
  endfunction

  // Every ALL, KEEP_GLOBAL and PASID field against entries of both kinds, a
  // pending range write, page fills and walks, under traffic; then a core reset
  task automatic test_keep_global();
    probe_t fixed[$];
    int held[3];
    int near[3];
    int near_2m[3];
    int late[3];
    int late_2m[3];
    int late_run[3];
    logic [19:0] kind_pasid[3];
    logic [19:0] lookup_pasid[3];
    longint base;
    longint done_before;

    clear_tables();
    pool[0].delete();
    pool[1].delete();
    rsp_ready_pct[0] = 85;
    rsp_ready_pct[1] = 85;
    miss_ready_pct = 90;
    walk_delay_min = 5;
    walk_delay_max = 30;
    stream_flags[0] = 0;
    stream_flags[1] = 0;
    keep_group = (18'(rnd()) & 18'h3FFFC) | 18'h20000;

    // entries present before each invalidation
    fixed.push_back(probe(map_page(KIND_4K, PASID_A, 0, group_page(0, 0, 10), 1, 3'b011), PASID_A, BROUGHT_BEFORE, 0));
    fixed.push_back(probe(map_page(KIND_4K, PASID_B, 0, group_page(0, 0, 11), 1, 3'b011), PASID_B, BROUGHT_BEFORE, 0));
    fixed.push_back(probe(map_page(KIND_4K, PASID_A, 1, group_page(0, 1, 12), 1, 3'b111), PASID_A, BROUGHT_BEFORE, 0));
    fixed.push_back(probe(map_page(KIND_2M, PASID_A, 0, group_page(0, 2, 0), 512, 3'b011), PASID_A, BROUGHT_BEFORE, 77));
    fixed.push_back(probe(map_page(KIND_2M, PASID_A, 1, group_page(0, 5, 0), 512, 3'b101), PASID_B, BROUGHT_BEFORE, 300));
    fixed.push_back(probe(map_page(KIND_RUN, PASID_A, 0, group_page(0, 6, 32), 16, 3'b011), PASID_A, BROUGHT_BEFORE, 5));
    fixed.push_back(probe(map_page(KIND_RUN, PASID_A, 1, group_page(0, 7, 64), 16, 3'b011), PASID_C, BROUGHT_BEFORE, 9));
    fixed.push_back(probe(map_page(KIND_1G, PASID_B, 0, group_page(1, 0, 0), 0, 3'b011), PASID_B, BROUGHT_BEFORE, 70000));
    fixed.push_back(probe(map_page(KIND_1G, PASID_A, 1, group_page(2, 0, 0), 0, 3'b111), PASID_A, BROUGHT_BEFORE, 123456));
    fixed.push_back(probe(map_page(KIND_4K, PASID_A, 0, group_page(4, 0, 13), 1, 3'b011), PASID_A, BROUGHT_BEFORE, 0));
    fixed.push_back(probe(map_page(KIND_4K, PASID_A, 1, group_page(4, 1, 14), 1, 3'b011), PASID_C, BROUGHT_BEFORE, 0));
    fixed.push_back(probe(map_page(KIND_RUN, PASID_A, 1, group_page(4, 8, 96), 16, 3'b011), PASID_B, BROUGHT_BEFORE, 3));

    // pages filled around the invalidation: private A, private B, global
    kind_pasid   = '{PASID_A, PASID_B, 20'd0};
    lookup_pasid = '{PASID_A, PASID_B, PASID_B};
    for (int k = 0; k < 3; k++) begin
      held[k]    = map_page(KIND_4K, kind_pasid[k], k == 2, group_page(0, k % 2, 20 + k), 1, 3'b011);
      near[k]    = map_page(KIND_4K, kind_pasid[k], k == 2, group_page(0, (k + 1) % 2, 40 + k), 1, 3'b011);
      near_2m[k] = map_page(KIND_2M, kind_pasid[k], k == 2, group_page(3, 8 + 2 * k, 0), 512, 3'b011);
      late[k]     = map_page(KIND_4K, kind_pasid[k], k == 2, group_page(0, k % 2, 60 + k), 1, 3'b011);
      late_2m[k]  = map_page(KIND_2M, kind_pasid[k], k == 2, group_page(3, 14 + 2 * k, 0), 512, 3'b011);
      late_run[k] = map_page(KIND_RUN, kind_pasid[k], k == 2, group_page(3, 3, 32 * k), 16, 3'b011);
    end

    // traffic outside the group, in both banks
    for (int i = 0; i < 16; i++) begin
      logic [35:0] v;
      v = group_page(5, 2 * (i % 4) + i / 8, 200 + i);
      void'(map_page(KIND_4K, PASID_C, 0, v, 1, 3'b011));
      add_target(i % 2, v, 36'h0, PASID_C, 3'b011);
    end

    for (int round = 0; round < 24; round++) begin
      bit all;
      bit keep_global;
      logic [19:0] field;
      int k;
      int lead;
      int size;
      int high;
      int low;
      mapping_t m;
      inv_t inv;
      probe_t probes[$];

      all         = round[2];
      keep_global = round[1];
      field       = round[0] ? PASID_A : 20'd0;
      k           = round % 3;
      lead        = 1 + (5 * round) % 12;
      size        = (round < 8) ? 20 : (round < 16) ? 18 : 36 + 3 * (round % 8);
      inv         = inv_keep(all, keep_global, field, size);

      // a run that a later fill extends downward
      m = entry(KIND_RUN, kind_pasid[k], k == 2, group_page(3, 1, 16'h110), 16, 3'b011);
      m.ppn  = fresh_ppn(8) + 40'h10;
      m.attr = 4'h3;
      high = add_entry(m);
      m.first = group_page(3, 1, 16'h100);
      m.last  = group_page(3, 1, 16'h10F);
      m.ppn   = m.ppn - 40'h10;
      low = add_entry(m);

      probes = fixed;
      probes.push_back(probe(high, lookup_pasid[k], BROUGHT_BEFORE, round));
      probe_all(probes, F_WALK);
      probe_all(probes, F_HIT);
      warm(0);
      warm(1);

      // walks held until they straddle the invalidation
      walker_hold = 1;
      base = walks_issued;
      for (int j = 0; j < 3; j++) begin
        send(j % 2, model.maps[held[j]].first, lookup_pasid[j], 3'b001, F_WALK);
        send((j + 1) % 2, model.maps[near[j]].first, lookup_pasid[j], 3'b001, F_WALK);
      end
      send(0, model.maps[near_2m[k]].first + 36'(round), lookup_pasid[k], 3'b001, F_WALK);
      send(1, model.maps[low].first + 36'd4, lookup_pasid[k], 3'b001, F_WALK);
      wait_walks(base + 8);
      stream_on[0] = 1;
      stream_on[1] = 1;
      cycles(30);

      // fills just ahead of the raise, then walks answered after the start
      for (int j = 0; j < 3; j++) begin
        walker_release_range(model.maps[near[j]].first, model.maps[near[j]].first);
      end
      walker_release_range(model.maps[near_2m[k]].first, model.maps[near_2m[k]].last);
      walker_release_range(model.maps[low].first, model.maps[low].last);
      cycles(lead);
      done_before = invs_done;
      inv_q.push_back(inv);
      cycles(25);
      walker_release(0);

      // walks sent after the start, filled while the sweep runs
      cycles(5);
      for (int j = 0; j < 3; j++) begin
        send(j % 2, model.maps[late[j]].first, lookup_pasid[j], 3'b001, F_WALK);
      end
      send(0, model.maps[late_2m[k]].first + 36'(3 * round), lookup_pasid[k], 3'b001, F_WALK);
      send(1, model.maps[late_run[k]].first + 36'(round % 16), lookup_pasid[k], 3'b001, F_WALK);
      wait_invs(done_before + 1);
      quiet();

      for (int j = 0; j < 3; j++) begin
        probes.push_back(probe(held[j], lookup_pasid[j], BROUGHT_AFTER, 0));
        probes.push_back(probe(near[j], lookup_pasid[j], BROUGHT_AROUND, 0));
      end
      probes.push_back(probe(near_2m[k], lookup_pasid[k], BROUGHT_AROUND, round));
      probes.push_back(probe(low, lookup_pasid[k], BROUGHT_AROUND, round));
      for (int j = 0; j < 3; j++) begin
        probes.push_back(probe(late[j], lookup_pasid[j], BROUGHT_DURING, 0));
      end
      probes.push_back(probe(late_2m[k], lookup_pasid[k], BROUGHT_DURING, 5 * round));
      probes.push_back(probe(late_run[k], lookup_pasid[k], BROUGHT_DURING, round + 7));
      check_after(inv, probes);
      probe_all(probes, F_HIT);

      // everything gone again for the next round
      model.retire(high, now_ps());
      model.retire(low, now_ps());
      inv_q.push_back(inv_page('0, 36, 20'd0, 1));
      quiet();
    end

    // core reset while an invalidation that keeps global entries runs
    begin
      inv_t inv;
      probe_all(fixed, F_WALK);
      probe_all(fixed, F_HIT);
      warm(0);
      warm(1);
      stream_on[0] = 1;
      stream_on[1] = 1;
      cycles(50);
      inv = inv_keep(1, 1, PASID_B, 20);
      done_before = invs_done;
      inv_q.push_back(inv);
      cycles(40);
      if (invs_done != done_before) begin
        fail("invalidation complete before the core reset, so the reset did not meet it");
      end
      core_reset(12);
      wait_core_up();
      if (first_accept_after_reset != req_up_cyc) begin
        fail($sformatf("first request after the core reset accepted at cycle %0d, reqP_ready rose at %0d",
                       first_accept_after_reset, req_up_cyc));
      end
      wait_invs(done_before + 1);
      quiet();

      // tables empty after the reset, then the same invalidation on full tables
      probe_all(fixed, F_WALK);
      probe_all(fixed, F_HIT);
      stream_on[0] = 1;
      stream_on[1] = 1;
      cycles(50);
      done_before = invs_done;
      inv_q.push_back(inv);
      wait_invs(done_before + 1);
      quiet();
      check_after(inv, fixed);
    end
    pool[0].delete();
    pool[1].delete();
  endtask

  // Random traffic over more pages than the tables hold
  task automatic test_random(bit stress);
    int ids[$];
    logic [19:0] pasids[4];
    pasids = '{PASID_A, PASID_B, PASID_C, PASID_A ^ PASID_B ^ 20'hABCDE};
    rsp_ready_pct[0] = stress ? 50 : 80;
    rsp_ready_pct[1] = stress ? 60 : 85;
    miss_ready_pct = stress ? 40 : 60;
    walk_delay_min = 1;
    walk_delay_max = stress ? 200 : 80;
    host_gap[0] = stress ? 5 : 20;
    host_gap[1] = stress ? 10 : 30;
    fill_gap_pct = 20;
    stream_bad_pct = 15;
    for (int i = 0; i < 160; i++) begin
      logic [35:0] v;
      logic [19:0] pasid;
      pasid = pasids[urand(4)];
      v = vpn_of(200 + urand(2), urand(16), urand(512));
      if (model.current(pasid, v) >= 0) begin
        continue;
      end
      ids.push_back(map_page(KIND_4K, pasid, 0, v, 1, 3'(urange(0, 7))));
      add_target(urand(2), v, 36'h0, pasid, model.maps[ids[ids.size() - 1]].perm);
    end
    for (int i = 0; i < 12; i++) begin
      logic [35:0] v;
      logic [19:0] pasid;
      pasid = pasids[urand(4)];
      v = vpn_of(202, 2 * i + urand(2), 0);
      ids.push_back(map_page(KIND_2M, pasid, 0, v, 512, 3'(urange(1, 7))));
      add_target(urand(2), v, 36'h1FF, pasid, model.maps[ids[ids.size() - 1]].perm);
    end
    for (int i = 0; i < 24; i++) begin
      logic [35:0] v;
      logic [19:0] pasid;
      pasid = pasids[i % 4];
      v = vpn_of(203 + i % 2, i, 16 * urand(32));
      ids.push_back(map_page(KIND_RUN, pasid, 0, v, 16, 3'(urange(1, 7))));
      add_target(urand(2), v, 36'hF, pasid, model.maps[ids[ids.size() - 1]].perm);
    end
    for (int i = 0; i < 6; i++) begin
      ids.push_back(map_page(KIND_1G, pasids[i % 4], 0, vpn_of(210 + i, 0, 0), 0, 3'(urange(1, 7))));
      add_target(i % 2, vpn_of(210 + i, 0, 0), 36'h3FFFF, pasids[i % 4],
                 model.maps[ids[ids.size() - 1]].perm);
    end
    for (int i = 0; i < 16; i++) begin
      logic [35:0] v;
      v = vpn_of(220, urand(8), urand(512));
      if (model.current(PASID_A, v) >= 0) begin
        continue;
      end
      ids.push_back(map_page(KIND_4K, PASID_A, 1, v, 1, 3'b111));
      add_target(urand(2), v, 36'h0, pasids[urand(4)], 3'b111);
    end
    for (int i = 0; i < 8; i++) begin
      logic [35:0] v;
      v = vpn_of(221, i, 16 * i);
      ids.push_back(map_page(KIND_FAULT, pasids[i % 4], 0, v, 16, 3'b000));
      add_target(i % 2, v, 36'hF, pasids[i % 4], 3'b111);
    end
    stream_on[0] = 1;
    stream_on[1] = 1;
    for (int step = 0; step < 14; step++) begin
      cycles(300 + urand(200));
      if (stress && step % 3 == 1) begin
        rsp_hold_low[urand(2)] = 1;
        miss_hold_low = 1;
        cycles(urange(20, 120));
        rsp_hold_low[0] = 0;
        rsp_hold_low[1] = 0;
        miss_hold_low = 0;
      end
      for (int c = 0; c < 1 + urand(3); c++) begin
        int k;
        k = urand(ids.size());
        ids[k] = remap(ids[k], 3'(urange(1, 7)));
        inv_q.push_back(inv_for(ids[k], urand(5) == 0));
      end
    end
    quiet();
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int run;
    longint base;
    rsp_ready_pct[0] = 85;
    rsp_ready_pct[1] = 85;
    miss_ready_pct = 80;
    walk_delay_min = 10;
    walk_delay_max = 100;
    build_hot_set(0, 0);
    build_hot_set(1, 1);
    for (int i = 0; i < 24; i++) begin
      logic [35:0] v;
      v = vpn_of(230, i, 3 * i);
      void'(map_page(KIND_4K, PASID_A, 0, v, 1, 3'b011));
      add_target(i % 2, v, 36'h0, PASID_A, 3'b011);
    end
    run = map_page(KIND_RUN, PASID_A, 0, vpn_of(231, 0, 32), 16, 3'b111);

    // walks, fills and an invalidation in flight, CONTROL written during the reset
    stream_on[0] = 1;
    stream_on[1] = 1;
    cycles(400);
    inv_q.push_back(inv_page(vpn_of(230, 0, 0), 12, PASID_A, 0));
    cycles(30);
    fork
      core_reset(20);
      begin
        ring_cycles(3);
        ring_write(3'd0, 24'h000002);
      end
    join
    wait_core_up();
    if (first_accept_after_reset != req_up_cyc) begin
      fail($sformatf("first request after the core reset accepted at cycle %0d, reqP_ready rose at %0d",
                     first_accept_after_reset, req_up_cyc));
    end
    cycles(300);

    // configuration programmed before the reset still applies after it
    cycles(37);
    core_reset(9);
    wait_core_up();
    if (first_accept_after_reset != req_up_cyc) begin
      fail("first bypass request after the second core reset not taken in the first ready cycle");
    end
    cycles(200);
    quiet();

    // RANGE_EN 0 kept through a reset
    set_control(2'b01);
    stream_on[0] = 1;
    stream_on[1] = 1;
    cycles(200);
    core_reset(15);
    wait_core_up();
    quiet();
    send(0, model.maps[run].first + 36'd3, PASID_A, 3'b001, F_WALK);
    quiet();
    send(1, model.maps[run].first + 36'd4, PASID_A, 3'b001, F_WALK);
    quiet();
    set_control(2'b11);
    send(0, model.maps[run].first + 36'd5, PASID_A, 3'b001, F_HIT);
    quiet();

    // reset with walks held and a fill waiting
    walker_hold = 1;
    base = walks_issued;
    stream_on[0] = 1;
    stream_on[1] = 1;
    cycles(150);
    core_reset(3);
    walker_hold = 0;
    wait_core_up();
    cycles(300);
    quiet();
  endtask

  // Ring reset alone in mid-traffic
  task automatic test_ring_reset();
    longint base;
    longint base_cyc;
    real rate;
    build_hot_set(0, 0);
    build_hot_set(1, 1);
    warm(0);
    warm(1);

    // bypass set, then a ring reset brings translation back without a stall
    set_control(2'b10);
    stream_on[0] = 1;
    stream_on[1] = 1;
    cycles(50);
    for (int i = 0; i < 6; i++) begin
      ring_tx_q.push_back(flit(1'b0, 3'(i % 3), 24'h0));
    end
    ring_first_q.push_back(flit(1'b0, 3'd0, 24'h0));
    base = acc_count[0] + acc_count[1];
    base_cyc = cyc;
    fork
      ring_reset(12);
      begin
        ring_cycles(2);
        ring_tx_q.push_back(flit(1'b1, 3'd0, 24'h000000));
      end
    join
    rate = real'(acc_count[0] + acc_count[1] - base) / real'(cyc - base_cyc);
    figure("accepted_per_cycle_in_ring_reset", rate);
    if (rate < 2.0) begin
      fail($sformatf("requests accepted at %0.3f per cycle during a ring reset", rate));
    end
    ring_idle();
    cycles(100);
    quiet();

    // translation again: hits with the default CONTROL
    foreach (pool[0][i]) begin
      send(0, pool[0][i].vpn, pool[0][i].pasid, 3'b000, F_HIT);
    end
    quiet();
    ring_read(3'd2);
    ring_read(3'd1);

    // a write in the first cycle after reset: RANGE_EN 0 reaches the core
    ring_first_q.push_back(flit(1'b1, 3'd0, 24'h000001));
    stream_on[0] = 1;
    stream_on[1] = 1;
    ring_reset(5);
    ring_idle();
    cycles(60);
    quiet();
    send(0, pool[0][32].vpn, PASID_A, 3'b001, F_WALK);
    quiet();
    ring_read(3'd0);

    // a flit sent during the reset is dropped
    fork
      ring_reset(6);
      begin
        ring_cycles(3);
        ring_tx_q.push_back(flit(1'b1, 3'd0, 24'h000002));
      end
    join
    ring_idle();
    ring_read(3'd0);
    cycles(60);
    send(1, pool[1][0].vpn, pool[1][0].pasid, 3'b000, F_HIT);
    quiet();

    // the core leaves reset while the ring is held in reset: no ready before the configuration
    set_control(2'b10);
    stream_on[0] = 1;
    stream_on[1] = 1;
    fork
      ring_reset(150);
      begin
        ring_cycles(3);
        core_reset(10);
        while (!ring_rst_n && !core_up) begin
          cycles(1);
        end
        if (!ring_rst_n) begin
          fail("readys rose while the ring domain was still in reset");
        end
      end
    join
    wait_core_up();
    cycles(200);
    quiet();
  endtask

  // Register access, forwarding, bypass and RANGE_EN, also during a core reset
  task automatic test_ring_regs();
    int run;
    int page;
    flit_t f;
    for (int i = 0; i < 8; i++) begin
      ring_read(3'(i));
    end
    ring_write(3'd1, 24'hFFFFFF);
    ring_write(3'd2, 24'hFFFFFF);
    ring_write(3'd5, 24'h123456);
    ring_read(3'd1);
    ring_read(3'd2);
    ring_read(3'd5);
    ring_write(3'd0, 24'hFFFFFC);
    ring_read(3'd0);
    ring_write(3'd0, 24'hABCDE3);
    ring_read(3'd0);

    // forwarding of flits for other nodes, served flits and idle junk
    ring_junk = 1;
    for (int i = 0; i < 60; i++) begin
      f = flit_t'({rnd(), 2'b00});
      f.valid = 1'b1;
      if (i % 4 == 0) begin
        f.done = 1'b1;
      end else if (i % 4 == 1) begin
        f.done = 1'b0;
        f.hops = 4'(urange(1, 15));
      end else if (i % 4 == 2) begin
        f.valid = 1'b0;
      end else begin
        f.done  = 1'b0;
        f.hops  = 4'h0;
        f.write = 1'b0;
      end
      ring_tx_q.push_back(f);
    end
    ring_idle();
    ring_junk = 0;

    // bypass
    page = map_page(KIND_4K, PASID_A, 0, vpn_of(240, 1, 1), 1, 3'b001);
    run  = map_page(KIND_RUN, PASID_A, 0, vpn_of(240, 2, 16), 16, 3'b011);
    send(0, model.maps[page].first, PASID_A, 3'b001, F_WALK);
    send(1, model.maps[run].first, PASID_A, 3'b001, F_WALK);
    quiet();
    set_control(2'b10);
    for (int i = 0; i < 8; i++) begin
      send_bypass(i % 2, model.maps[page].first + 36'(i * 1000), PASID_C, 3'(i), F_LAT5);
      quiet();
    end
    send_bypass(0, model.maps[run].first, PASID_A, 3'b111, F_LAT5);
    quiet();
    set_control(2'b11);
    send_exact(0, model.maps[page].first, PASID_A, 3'b011, F_HIT | F_LAT5, page);
    quiet();

    // RANGE_EN
    send(0, model.maps[run].first + 36'd2, PASID_A, 3'b001, F_HIT | F_LAT5);
    quiet();
    set_control(2'b01);
    send(1, model.maps[run].first + 36'd2, PASID_A, 3'b001, F_WALK);
    quiet();
    send(0, model.maps[run].first + 36'd7, PASID_A, 3'b010, F_WALK);
    quiet();
    set_control(2'b11);
    send(1, model.maps[run].first + 36'd7, PASID_A, 3'b010, F_HIT);
    quiet();

    // ring access during a core reset, CONTROL taken when the core leaves it
    fork
      core_reset(300);
      begin
        ring_cycles(12);
        ring_read(3'd2);
        ring_read(3'd1);
        ring_write(3'd0, 24'h000002);
        ring_read(3'd0);
        ring_read(3'd2);
        send_bypass(0, vpn_of(240, 9, 9), PASID_A, 3'b001, 0);
      end
    join
    wait_core_up();
    ring_cycles(20);
    ring_read(3'd2);
    quiet();
    send_bypass(1, vpn_of(240, 9, 10), PASID_A, 3'b001, F_LAT5);
    quiet();
    set_control(2'b11);
    send_exact(0, model.maps[page].first, PASID_A, 3'b001, F_WALK, page);
    quiet();
  endtask


  // ==========================================================================
  // Directed cases of the protocol models
  // ==========================================================================

  localparam logic [19:0] CASE_PASID = 20'd5;
  localparam logic [19:0] CASE_OTHER = 20'd9;

  // Fill answers on a port in arrival order after slot reuse
  task automatic case_fill_answer_order();
    int first;
    int second;
    int waited;
    longint base;
    first  = map_exact(KIND_4K, CASE_PASID, 0, 36'h200, 1, 40'h9200, 3'b011);
    second = map_exact(KIND_4K, CASE_PASID, 0, 36'h201, 1, 40'h9201, 3'b011);
    walker_hold = 1;
    base = walks_issued;
    send_va(0, {36'h200, 12'h010}, CASE_PASID, 3'b001, F_WALK | F_ORDER, 1, first);
    send_va(0, {36'h201, 12'h020}, CASE_PASID, 3'b001, F_WALK | F_ORDER, 2, second);
    wait_walks(base + 2);
    walker_release_range(36'h200, 36'h200);
    waited = 0;
    while (pend[0][1].live || host_q[0].size() > 0 || host_valid[0]) begin
      cycles(1);
      waited++;
      if (waited > 1000) begin
        fail("tag 1 not answered");
        break;
      end
    end
    send_va(0, {36'h201, 12'h030}, CASE_PASID, 3'b001, F_WALK | F_ORDER, 3, second);
    cycles(30);
    walker_release(0);
    quiet();
    if (walks_issued - base != 2) begin
      fail($sformatf("%0d walks for two pages, tag 3 not merged", walks_issued - base));
    end
    clear_tables();
  endtask

  // Walk of a non-zero PASID that returns a global page
  task automatic case_stale_global_walk();
    for (int size = 0; size < 3; size++) begin
      for (int d = 0; d <= 12; d++) begin
        int old;
        int fresh;
        kind_t kind;
        logic [35:0] first;
        logic [39:0] old_ppn;
        logic [39:0] new_ppn;
        mapping_t m;
        longint base;
        kind    = (size == 0) ? KIND_4K : (size == 1) ? KIND_2M : KIND_1G;
        first   = (size == 0) ? 36'h300 : (size == 1) ? 36'h200 : 36'h0;
        old_ppn = (size == 0) ? 40'h6300 : (size == 1) ? 40'h6200 : 40'h2C0000;
        new_ppn = (size == 0) ? 40'h8300 : (size == 1) ? 40'h8200 : 40'h300000;
        old = map_exact(kind, CASE_PASID, 1, first, 1, old_ppn, 3'b011);
        walker_hold = 1;
        base = walks_issued;
        send_va(1, {36'h300, 12'h0AB}, CASE_PASID, 3'b001, F_WALK, -1, old);
        wait_walks(base + 1);
        m = model.maps[old];
        m.ppn = new_ppn;
        fresh = model.replace(old, m, now_ps());
        inv_q.push_back(inv_page(36'h300, 0, 20'd0, 0));
        cycles(d);
        walker_release(0);
        quiet();
        send_va(0, {36'h300, 12'h0CD}, CASE_OTHER, 3'b001, F_WALK, -1, fresh);
        send_va(1, {36'h300, 12'h0EF}, CASE_PASID, 3'b001, F_WALK, -1, fresh);
        quiet();
        clear_tables();
      end
    end
  endtask

  // Downward range merge decided while an invalidation runs
  task automatic case_merge_during_invalidation();
    int delays[16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 40, 200, 600};
    foreach (delays[i]) begin
      int high;
      int low;
      int moved;
      logic [35:0] probes[6] = '{36'h100, 36'h10F, 36'h110, 36'h117, 36'h119, 36'h11F};
      mapping_t m;
      longint base;
      high = map_exact(KIND_RUN, CASE_PASID, 0, 36'h110, 16, 40'h5110, 3'b011);
      low  = map_exact(KIND_RUN, CASE_PASID, 0, 36'h100, 16, 40'h5100, 3'b011);
      send_va(0, {36'h110, 12'h111}, CASE_PASID, 3'b001, F_WALK, -1, high);
      quiet();
      walker_hold = 1;
      base = walks_issued;
      send_va(0, {36'h10F, 12'h222}, CASE_PASID, 3'b001, F_WALK, -1, low);
      wait_walks(base + 1);

      // page 0x118 moves; the rest of the run stays where it was
      model.retire(high, now_ps());
      void'(map_exact(KIND_RUN, CASE_PASID, 0, 36'h110, 8, 40'h5110, 3'b011));
      moved = map_exact(KIND_4K, CASE_PASID, 0, 36'h118, 1, 40'h7118, 3'b011);
      m = entry(KIND_RUN, CASE_PASID, 0, 36'h119, 7, 3'b011);
      m.ppn  = 40'h5119;
      m.attr = 4'h1;
      void'(add_entry(m));
      inv_q.push_back(inv_page(36'h118, 0, CASE_PASID, 0));
      cycles(delays[i]);
      walker_release(0);
      quiet();
      send_va(0, {36'h118, 12'h333}, CASE_PASID, 3'b001, F_WALK, -1, moved);
      foreach (probes[j]) begin
        send_va(j % 2, {probes[j], 12'(rnd())}, CASE_PASID, 3'b001, 0, -1, -1);
      end
      quiet();
      clear_tables();
    end
  endtask

  // Range lookup in the cycle of a downward merge decision
  task automatic case_range_squash();
    int high;
    int low;
    high = map_exact(KIND_RUN, CASE_PASID, 0, 36'h110, 16, 40'h5110, 3'b011);
    low  = map_exact(KIND_RUN, CASE_PASID, 0, 36'h100, 16, 40'h5100, 3'b011);
    for (int k = -4; k <= 6; k++) begin
      longint base;
      send_va(0, {36'h110, 12'h444}, CASE_PASID, 3'b001, F_WALK, -1, high);
      quiet();
      walker_hold = 1;
      base = walks_issued;
      send_va(0, {36'h10F, 12'h555}, CASE_PASID, 3'b001, F_WALK, -1, low);
      wait_walks(base + 1);
      cycles(5);
      if (k < 0) begin
        send_va(0, {36'h115, 12'h234}, CASE_PASID, 3'b001, 0, -1, high);
        cycles(-k);
        walker_release(0);
      end else begin
        walker_release(0);
        cycles(k);
        send_va(0, {36'h115, 12'h234}, CASE_PASID, 3'b001, 0, -1, high);
      end
      quiet();
      inv_q.push_back(inv_page('0, 36, 20'd0, 1));
      quiet();
    end
    clear_tables();
  endtask

  // Clearing write behind two full streams on one bank
  task automatic case_clearing_write();
    int target;
    int moved;
    longint base;
    for (int i = 0; i < 16; i++) begin
      int id;
      id = map_exact(KIND_4K, CASE_PASID, 0, 36'h400 + 36'(i), 1, 40'h1400 + 40'(i), 3'b011);
      if (i == 5) begin
        target = id;
      end else begin
        add_target(0, 36'h400 + 36'(i), 36'h0, CASE_PASID, 3'b011);
        add_target(1, 36'h400 + 36'(i), 36'h0, CASE_PASID, 3'b011);
      end
    end
    for (int i = 0; i < 16; i++) begin
      send(i % 2, 36'h400 + 36'(i), CASE_PASID, 3'b001, F_WALK);
    end
    quiet();
    for (int i = 0; i < 16; i++) begin
      send(i % 2, 36'h400 + 36'(i), CASE_PASID, 3'b001, F_HIT);
    end
    quiet();
    moved = remap(target, 3'b011);
    stream_flags[0] = F_HIT;
    stream_flags[1] = F_HIT;
    ready_low_max = 0;
    base = invs_done;
    inv_q.push_back(inv_page(36'h405, 0, CASE_PASID, 0));
    stream_on[1] = 1;
    cycles(1);
    stream_on[0] = 1;
    cycles(40);
    wait_invs(base + 1);
    figure("clearing_inv_cycles", real'(last_inv_cycles));
    figure("clearing_ready_low_max", real'(ready_low_max));
    quiet();
    send_va(0, {36'h405, 12'h666}, CASE_PASID, 3'b001, F_WALK, -1, moved);
    quiet();
    pool[0].delete();
    pool[1].delete();
    clear_tables();
  endtask

  // Range entry write behind two full streams of range hits on one bank
  task automatic case_range_write();
    void'(map_exact(KIND_RUN, CASE_PASID, 0, 36'h800, 16, 40'h9800, 3'b011));
    send(0, 36'h800, CASE_PASID, 3'b001, F_WALK);
    quiet();
    add_target(0, 36'h800, 36'hF, CASE_PASID, 3'b011);
    add_target(1, 36'h800, 36'hF, CASE_PASID, 3'b011);
    stream_flags[0] = F_HIT;
    stream_flags[1] = F_HIT;
    ready_low_max = 0;

    // the invalidation lies in another 1 GB region, so the walk stays live
    for (int d = 0; d <= 20; d++) begin
      int fresh;
      longint base;
      fresh = map_exact(KIND_RUN, CASE_PASID, 0, 36'h1000, 8, 40'h3000, 3'b011);
      walker_hold = 1;
      base = walks_issued;
      send(0, 36'h1000, CASE_PASID, 3'b001, F_WALK);
      wait_walks(base + 1);
      stream_on[0] = 1;
      stream_on[1] = 1;
      cycles(20);
      walker_release(0);
      cycles(d);
      inv_q.push_back(inv_page(36'h4_0000, 0, CASE_PASID, 0));
      cycles(40);
      quiet();
      send(1, 36'h1003, CASE_PASID, 3'b001, F_HIT);
      quiet();
      model.retire(fresh, now_ps());
      inv_q.push_back(inv_page(36'h1000, 3, CASE_PASID, 0));
      quiet();
    end
    figure("range_write_ready_low_max", real'(ready_low_max));
    pool[0].delete();
    pool[1].delete();
    clear_tables();
  endtask

  // Hit on the victim way around a fill of its set
  task automatic case_hit_then_fill();

    // The replacement bits are cleared only by a core reset, so the case
    // starts from one and uses every set once: the first fill of a set then
    // goes to way 0, the second to way 2.
    core_reset(4);
    wait_core_up();

    for (int delay = -1; delay <= 2; delay++) begin
      for (int p = 0; p < 2; p++) begin
        int          older;
        int          used;
        int          fresh;
        int          set;
        int          tag;
        int          flags;
        bit          kept;
        longint      base;
        longint      distance;
        logic [35:0] pages[3];
        set = 100 + 4 * delay + p;
        for (int i = 0; i < 3; i++) begin
          pages[i] = vpn_of(430 + i, p, set);
        end
        older = map_page(KIND_4K, CASE_PASID, 0, pages[0], 1, 3'b011);
        used  = map_page(KIND_4K, CASE_PASID, 0, pages[1], 1, 3'b011);
        fresh = map_page(KIND_4K, CASE_PASID, 0, pages[2], 1, 3'b011);

        // way 0, way 2, then a hit in way 0 names way 2
        send_exact(p, pages[0], CASE_PASID, 3'b001, F_WALK, older);
        quiet();
        send_exact(p, pages[1], CASE_PASID, 3'b001, F_WALK, used);
        quiet();
        send_exact(p, pages[0], CASE_PASID, 3'b001, F_HIT | F_LAT5, older);
        quiet();

        // third page missed, its walk held
        walker_hold = 1;
        base = walks_issued;
        send_exact(1 - p, pages[2], CASE_PASID, 3'b001, F_WALK, fresh);
        wait_walks(base + 1);
        cycles(10);

        // request accepted at edge n, fill at edge n + delay
        tag = 421;
        flags = (delay > 0) ? F_HIT | F_LAT5 : 0;
        if (delay < 0) begin
          walker_release_range(pages[2], pages[2]);
          cycles(-delay);
        end
        send_va(p, {pages[1], 12'(rnd())}, CASE_PASID, 3'b001, flags, tag, used);
        if (delay >= 0) begin
          cycles(delay);
          walker_release_range(pages[2], pages[2]);
        end
        walker_hold = 0;
        quiet();
        distance = fill_taken_cyc - pend[p][tag].cyc;
        if (int'(distance) != delay) begin
          fail($sformatf("fill of page %09h accepted %0d edges after the request, not %0d",
                         pages[2], distance, delay));
        end

        // A fill accepted by edge n may be written before the lookup reads
        // the set, and the request then misses. Only a hit obliges the page
        // to stay, because its way was then used last.
        kept = delay > 0
               || !model.walk_issued_between(key_of(CASE_PASID, pages[1]), pend[p][tag].t, now_ps());

        // both pages held
        send_exact(p, pages[1], CASE_PASID, 3'b001, kept ? F_HIT | F_LAT5 : 0, used);
        send_exact(p, pages[2], CASE_PASID, 3'b001, F_HIT | F_LAT5, fresh);
        quiet();
      end
    end
    clear_tables();
  endtask

  // Fill into the set that the sweep has just read, outside the invalidation
  task automatic sweep_fill(bit is_2m, int set, int offset);
    logic [35:0] region;
    logic [35:0] page;
    int          older[$];
    int          fresh;
    longint      base;
    longint      distance;
    region = {18'h2C3A0, 18'h00000};

    // entries the invalidation matches
    if (is_2m) begin
      older.push_back(map_page(KIND_2M, CASE_PASID, 1, region | {18'h0, 8'(set), 10'h000}, 1, 3'b011));
      page  = {18'h2C3A1, 8'(set), 10'h0A5};
      fresh = map_page(KIND_2M, CASE_PASID, 0, page, 1, 3'b011);
    end else begin

      // Four fills take all three 4 KB ways whatever the replacement bits,
      // so the fill below always replaces an entry that matches.
      for (int k = 1; k <= 4; k++) begin
        older.push_back(map_page(KIND_4K, CASE_PASID, 0, region | {18'h0, 8'(k), 2'b00, 8'(set)}, 1,
                                 3'b011));
      end
      page  = {18'h2C3A1, 8'h01, 2'b00, 8'(set)};
      fresh = map_page(KIND_4K, CASE_PASID, 0, page, 1, 3'b011);
    end
    foreach (older[k]) begin
      send_exact(0, model.maps[older[k]].first, CASE_PASID, 3'b001, F_WALK, older[k]);
      quiet();
    end

    // walk of the next region held
    walker_hold = 1;
    base = walks_issued;
    send_exact(0, page, CASE_PASID, 3'b001, F_WALK, fresh);
    wait_walks(base + 1);
    cycles(10);

    // Edge s is the first edge at which the block samples inv_valid high.
    // The sweep reads one set per cycle from the cycle after inv_start, so
    // a fill accepted at edge s + set meets the read of its own set.
    inv_q.push_back(inv_page(region, 18, is_2m ? 20'd0 : CASE_PASID, 0));
    cycles(set + offset);
    walker_release_range(page, page);
    walker_hold = 0;
    quiet();
    distance = fill_taken_cyc - inv_raise_cyc - 1;
    if (int'(distance) != set + offset) begin
      fail($sformatf("fill of page %09h accepted at edge s+%0d, not s+%0d", page, distance, set + offset));
    end

    // the fill kept, the older entries gone
    send_exact(0, page, CASE_PASID, 3'b001, F_HIT | F_LAT5, fresh);
    quiet();
    foreach (older[k]) begin
      send_exact(0, model.maps[older[k]].first, CASE_PASID, 3'b001, F_WALK, older[k]);
    end
    quiet();
    clear_tables();
  endtask

  // Sweep against a fill that the invalidation does not match: a global
  // 2 MB page and 4 KB pages of one PASID in the region below the fill's
  task automatic case_fill_during_sweep();
    int sets_2m[4] = '{1, 2, 10, 33};
    int sets_4k[3] = '{1, 2, 5};

    // fill at edge s + set and one edge either side
    for (int offset = -1; offset <= 1; offset++) begin
      foreach (sets_2m[i]) begin
        sweep_fill(1, sets_2m[i], offset);
      end
      foreach (sets_4k[i]) begin
        sweep_fill(0, sets_4k[i], offset);
      end
    end
  endtask

  task automatic test_model_cases();
    case_fill_answer_order();
    case_stale_global_walk();
    case_merge_during_invalidation();
    case_range_squash();
    case_clearing_write();
    case_range_write();
    case_hit_then_fill();
    case_fill_during_sweep();
  endtask

  // ==========================================================================
  // Merging behind other misses
  // ==========================================================================

  // Until the port's queued requests have been accepted
  task automatic wait_accepted(int p);
    int waited;
    waited = 0;
    while (host_q[p].size() > 0 || host_valid[p]) begin
      cycles(1);
      waited++;
      if (waited > PATIENCE) begin
        fail($sformatf("port %0d took no request for %0d cycles", p, PATIENCE));
        return;
      end
    end
  endtask

  // Later walks for the page fail the round
  function automatic void watch_page(string label, logic [35:0] vpn, logic [19:0] pasid);
    watch_on         = 1;
    watch_case       = label;
    watch_vpn        = vpn;
    watch_pasid      = pasid;
    watch_accept_cyc = -1;
    watch_fill_cyc   = -1;
    watch_walks      = 0;
    watch_single     = 0;
  endfunction

  // Misses of fresh pages from the given page on, tags from the given one
  task automatic send_fresh(int p, int count, logic [35:0] first, int tag);
    for (int i = 0; i < count; i++) begin
      logic [35:0] v;
      v = first + 36'(i);
      send_va(p, {v, 12'h030}, CASE_PASID, 3'b001, F_WALK, (tag < 0) ? -1 : tag + i,
              map_exact(KIND_4K, CASE_PASID, 0, v, 1, {4'h9, v}, 3'b011));
    end
  endtask

  // The held walk of the page is released alone, and its fill taken
  task automatic release_page_fill(string label, logic [35:0] page, output bit taken);
    longint base_fills;
    int waited;
    base_fills = fills_done;
    walker_release_range(page, page);
    waited = 0;
    while (fills_done == base_fills && waited < 1000) begin
      cycles(1);
      waited++;
    end
    taken = fills_done != base_fills;
    if (!taken) begin
      fail($sformatf("%s: fill for page %09h not taken", label, page));
      return;
    end
    watch_fill_cyc = fill_taken_cyc;
  endtask

  // The held walk of the page is released alone. Its fill must answer the
  // request within the response bound of the fill's transfer.
  task automatic fill_answers(string label, logic [35:0] page, int p, int tag);
    bit taken;
    release_page_fill(label, page, taken);
    if (!taken) begin
      return;
    end
    while (pend[p][tag].live && cyc < watch_fill_cyc + longint'(FILL_ANSWER_LIMIT)) begin
      cycles(1);
    end
    if (pend[p][tag].live) begin
      fail($sformatf("%s: %s not answered within %0d cycles of its page's fill at cycle %0d; it missed while that walk waited, so it must merge into the walk and leave with its fill",
                     label, describe(p, 9'(tag)), FILL_ANSWER_LIMIT, watch_fill_cyc));
    end
  endtask

  // Port 0 misses page P while P's walk and seven others hold every walk
  // record. With behind set, misses of fresh pages wait for a record on
  // both ports first, port 1's offset cycles after port 0's, and the P
  // miss comes gap cycles after them.
  task automatic merge_wait_round(bit behind, int older0, int older1, int offset, int gap,
                                  logic [35:0] base);
    string label;
    string place;
    logic [35:0] held_page;
    int held;
    longint first_walks;
    bit found;
    place = "ahead of";
    if (behind) begin
      place = "behind";
    end
    label = $sformatf("P %s %0d misses waiting on port 0 and %0d on port 1 (port 1 offset %0d, gap %0d)",
                      place, older0, older1, offset, gap);
    held_page = base;
    held = map_exact(KIND_4K, CASE_PASID, 0, held_page, 1, {4'h9, base}, 3'b011);

    // eight walks held, P among them
    walker_hold = 1;
    first_walks = walks_issued;
    send_va(0, {held_page, 12'h010}, CASE_PASID, 3'b001, F_WALK | F_ORDER, 1, held);
    send_fresh(1, 7, base + 36'h10, -1);
    wait_walks(first_walks + 8);
    found = 0;
    for (int id = 0; id < 8; id++) begin
      found |= walks[id].live && walks[id].vpn == held_page && walks[id].pasid == CASE_PASID;
    end
    if (!found) begin
      fail($sformatf("%s: no walk for page %09h among the eight held", label, held_page));
    end
    watch_page(label, held_page, CASE_PASID);

    // fresh pages find no free walk record; P misses behind them, or ahead
    if (!behind) begin
      send_va(0, {held_page, 12'h040}, CASE_PASID, 3'b010, F_WALK | F_ORDER, 3, held);
    end
    if (offset < 0) begin
      send_fresh(1, older1, base + 36'h230, -1);
      cycles(-offset);
      send_fresh(0, older0, base + 36'h20, 16);
    end else begin
      send_fresh(0, older0, base + 36'h20, 16);
      cycles(offset);
      send_fresh(1, older1, base + 36'h230, -1);
    end
    wait_accepted(0);
    wait_accepted(1);
    cycles(gap);
    if (walks_issued != first_walks + 8) begin
      fail($sformatf("%s: %0d walks started with every walk record held", label,
                     walks_issued - first_walks - 8));
    end
    if (behind) begin
      send_va(0, {held_page, 12'h040}, CASE_PASID, 3'b010, F_WALK | F_ORDER, 3, held);
    end
    wait_accepted(0);
    watch_accept_cyc = pend[0][3].cyc;
    cycles(40);

    // P's fill alone; every other walk, and any second walk for P, stays held
    fill_answers(label, held_page, 0, 3);
    walker_release(0);
    quiet();
    watch_on = 0;
  endtask

  task automatic test_merge_wait(bit behind);
    int round;
    round = 1;
    // waiting misses on one or both ports, in both phases of the request for P
    if (behind) begin
      for (int gap = 20; gap <= 21; gap++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          merge_wait_round(1, 1, 1, offset, gap, 36'h1000 * 36'(round));
          round++;
        end
        merge_wait_round(1, 2, 0, 0, gap, 36'h1000 * 36'(round));
        round++;
        merge_wait_round(1, 0, 2, 0, gap, 36'h1000 * 36'(round));
        round++;
        merge_wait_round(1, 2, 2, 0, gap, 36'h1000 * 36'(round));
        round++;
      end
    end

    // one older miss on port 0 up to ten, which with tags 1 and 3 takes all twelve slots
    for (int older = 1; older <= 10; older++) begin
      merge_wait_round(behind, older, 0, 0, 20, 36'h1000 * 36'(round));
      round++;
    end
  endtask

  // P's walk is held with seven walk records free. Five cycles after it is
  // sent, misses of fresh pages arrive on both ports on consecutive cycles
  // (port 0 in bank 0, port 1 in bank 1), then P on port 0 at edge n, and
  // P's fill transfers at edge n + delay.
  task automatic merge_burst_round(int ahead, int delay, logic [35:0] base, inout int on_plan);
    string label;
    logic [35:0] page;
    int held;
    int waited;
    longint first_walks;
    longint accept_cyc;
    label = $sformatf("P behind %0d misses, fill at n+%0d", ahead, delay);
    page = base;
    held = map_exact(KIND_4K, CASE_PASID, 0, page, 1, {4'h9, base}, 3'b011);

    // P's walk sent and held
    walker_hold = 1;
    first_walks = walks_issued;
    send_va(0, {page, 12'h010}, CASE_PASID, 3'b001, F_WALK | F_ORDER, 1, held);
    wait_walks(first_walks + 1);
    watch_page(label, page, CASE_PASID);

    // burst from five edges after the walk request, then P
    cycles(3);
    send_fresh(0, (ahead + 1) / 2, base + 36'h20, 16);
    send_fresh(1, ahead / 2, base + 36'h220, -1);
    send_va(0, {page, 12'h040}, CASE_PASID, 3'b010, F_WALK | F_ORDER, 3, held);
    waited = 0;
    while (!pend[0][3].live) begin
      cycles(1);
      waited++;
      if (waited > PATIENCE) begin
        fail($sformatf("%s: request for page %09h not accepted", label, page));
        return;
      end
    end
    accept_cyc = pend[0][3].cyc;
    watch_accept_cyc = accept_cyc;

    // The fill is queued two edges ahead, because the walker raises
    // fill_valid after the next edge and the transfer is the one after.
    cycles(int'(accept_cyc + longint'(delay) - 2 - cyc));
    fill_answers(label, page, 0, 3);
    if (watch_fill_cyc == accept_cyc + longint'(delay)) begin
      on_plan++;
    end else begin
      $display("INFO %s: fill transferred at n+%0d", label, watch_fill_cyc - accept_cyc);
    end
    walker_release(0);
    quiet();
    watch_on = 0;
  endtask

  task automatic test_merge_burst();
    int round;
    int on_plan;
    round = 1;
    on_plan = 0;
    merge_burst_round(4, 9, 36'h1000 * 36'(round), on_plan);
    round++;
    merge_burst_round(6, 11, 36'h1000 * 36'(round), on_plan);
    round++;
    for (int ahead = 0; ahead <= 6; ahead++) begin
      for (int delay = 7; delay <= 20; delay++) begin
        merge_burst_round(ahead, delay, 36'h1000 * 36'(round), on_plan);
        round++;
      end
    end
    $display("INFO %0d of %0d fills transferred at their planned edge", on_plan, round - 1);
    if (on_plan == 0) begin
      fail("no fill transferred at its planned edge");
    end
  endtask

  // ==========================================================================
  // Merging into a walk whose request waits on the pins
  // ==========================================================================

  function automatic int page_waiting(logic [35:0] vpn, logic [19:0] pasid);
    int n;
    n = 0;
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 512; t++) begin
        n += int'(pend[p][t].live && pend[p][t].va[47:12] == vpn && pend[p][t].pasid == pasid);
      end
    end
    return n;
  endfunction

  // Port 0 misses page P with miss_ready held low, and P's walk request
  // waits on miss_data. From the edge at which it shows, request k for P
  // goes gaps[0] + ... + gaps[k] edges later on port ports[k] (2 is both
  // ports in one cycle), and a miss of a fresh page goes halfway through
  // every gap of two or more, on the other port. miss_ready rises hold
  // edges after the walk request showed. Every walk is held until all have
  // been sent, then P's fill goes alone.
  // P misses on port 0 and its walk request shows on the pins; ok is clear
  // when it never shows
  task automatic hold_page_request(string label, logic [35:0] page, int held,
                                   output miss_t shown, output bit ok);
    int waited;
    ok = 1;
    watch_page(label, page, CASE_PASID);
    watch_single = 1;
    send_va(0, {page, 12'h010}, CASE_PASID, 3'b001, F_WALK | F_ORDER, -1, held);
    waited = 0;
    shown = miss_t'(miss_data);
    while (!(miss_valid && shown.vpn == page && shown.pasid == CASE_PASID)) begin
      cycles(1);
      shown = miss_t'(miss_data);
      waited++;
      if (waited > PATIENCE) begin
        fail($sformatf("%s: no walk request for the page on miss_data", label));
        miss_hold_low = 0;
        walker_release(0);
        quiet();
        watch_on = 0;
        ok = 0;
        return;
      end
    end
  endtask

  // Every walk sent, and time for a second walk for P to show
  task automatic check_single_walk(string label, logic [35:0] page, longint first_walks, int pages);
    wait_walks(first_walks + longint'(pages));
    cycles(30);
    if (watch_walks != 1) begin
      fail($sformatf("%s: %0d walk requests for page %09h pasid %05h, expected exactly one; later requests for the page missed while its walk waited and must merge into it",
                     label, watch_walks, page, CASE_PASID));
    end
    if (walks_issued - first_walks != longint'(pages)) begin
      fail($sformatf("%s: %0d walks sent for %0d pages", label, walks_issued - first_walks, pages));
    end
  endtask

  // Request k for P on port 0, port 1 or both (ports 2)
  task automatic send_page_request(int k, int ports, logic [35:0] page, int held);
    for (int p = 0; p < 2; p++) begin
      if (ports == 2 || ports == p) begin
        send_va(p, {page, 12'(rnd())}, CASE_PASID, (k % 2 == 0) ? 3'b010 : 3'b001,
                F_WALK | F_ORDER, -1, held);
      end
    end
  endtask

  // P's fill alone answers every request for P, then the round ends
  task automatic answer_from_fill(string label, logic [35:0] page, string note);
    bit taken;
    release_page_fill(label, page, taken);
    if (taken) begin
      while (page_waiting(page, CASE_PASID) > 0 && cyc < watch_fill_cyc + longint'(FILL_ANSWER_LIMIT)) begin
        cycles(1);
      end
      if (page_waiting(page, CASE_PASID) > 0) begin
        fail($sformatf("%s: %0d requests for the page not answered within %0d cycles of its fill at cycle %0d%s",
                       label, page_waiting(page, CASE_PASID), FILL_ANSWER_LIMIT, watch_fill_cyc, note));
      end
    end
    walker_release(0);
    quiet();
    if (watch_walks != 1) begin
      fail($sformatf("%s: %0d walk requests for page %09h pasid %05h by the end of the round, expected exactly one",
                     label, watch_walks, page, CASE_PASID));
    end
    watch_on = 0;
  endtask

  task automatic queued_merge_round(int round, int hold, int gaps[6], int ports[6],
                                    logic [35:0] base);
    string label;
    logic [35:0] page;
    int held;
    int fresh;
    int at[6];
    int fresh_at[6];
    int fresh_port[6];
    int last;
    bit ok;
    longint first_walks;
    longint shown_cyc;
    miss_t shown;
    page = base;
    label = $sformatf("merge_while_queued round %0d (page %09h, hold %0d)", round, page, hold);
    held = map_exact(KIND_4K, CASE_PASID, 0, page, 1, {4'h9, page}, 3'b011);

    // edges of the requests for P and of the fresh misses
    last = hold;
    fresh = 0;
    for (int k = 0; k < 6; k++) begin
      at[k] = ((k == 0) ? 0 : at[k - 1]) + gaps[k];
      if (gaps[k] >= 2) begin
        fresh_at[fresh]   = at[k] - gaps[k] + gaps[k] / 2;
        fresh_port[fresh] = (ports[k] == 2) ? k % 2 : 1 - ports[k];
        fresh++;
      end
      if (at[k] > last) begin
        last = at[k];
      end
    end

    // P's walk request held on the pins
    miss_ready_pct = 100;
    miss_hold_low  = 1;
    walker_hold    = 1;
    first_walks    = walks_issued;
    hold_page_request(label, page, held, shown, ok);
    if (!ok) begin
      return;
    end
    shown_cyc = cyc;

    // more requests for P and fresh misses, then miss_ready
    for (int t = 1; t <= last; t++) begin
      cycles(1);
      if (t == hold) begin
        miss_hold_low = 0;
      end
      for (int k = 0; k < 6; k++) begin
        if (at[k] != t) begin
          continue;
        end
        send_page_request(k, ports[k], page, held);
      end
      for (int i = 0; i < fresh; i++) begin
        if (fresh_at[i] == t) begin
          send_fresh(fresh_port[i], 1, base + 36'h20 + 36'(i) + ((i % 2 == 1) ? 36'h200 : 36'h0), -1);
        end
      end
    end
    miss_hold_low = 0;
    wait_accepted(0);
    wait_accepted(1);

    check_single_walk(label, page, first_walks, 1 + fresh);
    answer_from_fill(label, page, $sformatf(" (walk request shown at cycle %0d)", shown_cyc));
  endtask

  task automatic test_merge_queued();
    int holds[8] = '{30, 12, 5, 20, 8, 26, 16, 3};
    int gaps[8][6] = '{'{1, 3, 5, 2, 12, 6},
                       '{2, 1, 2, 1, 3, 8},
                       '{1, 1, 1, 2, 4, 6},
                       '{3, 7, 1, 11, 2, 1},
                       '{1, 2, 3, 1, 1, 1},
                       '{5, 12, 1, 4, 2, 1},
                       '{1, 6, 6, 1, 1, 9},
                       '{1, 1, 1, 1, 1, 1}};
    int ports[8][6] = '{'{1, 0, 2, 1, 0, 2},
                        '{0, 1, 2, 0, 1, 0},
                        '{2, 0, 1, 0, 1, 2},
                        '{1, 2, 0, 1, 0, 1},
                        '{0, 1, 0, 2, 1, 0},
                        '{1, 0, 1, 2, 0, 0},
                        '{2, 1, 0, 1, 2, 0},
                        '{0, 1, 2, 0, 1, 2}};

    // P in bank 0 in odd rounds and in bank 1 in even ones
    for (int r = 0; r < 8; r++) begin
      queued_merge_round(r + 1, holds[r], gaps[r], ports[r],
                         36'h7_4000_0000 + 36'h1000 * 36'(r) + ((r % 2 == 1) ? 36'h200 : 36'h0));
    end
    test_merge_last_record();
  endtask

  // P's walk takes the last walk record. Seven walks of fresh pages are sent
  // and held first, then P misses with miss_ready low. The fills of the walks
  // in freed go through while P's walk request waits on the pins, and once
  // their answers have left, request k for P goes gaps[0] + ... + gaps[k]
  // edges later on port ports[k] (2 is both ports in one cycle). A free
  // record is then there for a second walk for P, which must not start.
  // miss_ready rises hold edges after the last request for P was accepted,
  // together with a miss of a fresh page whose walk must take a freed record.
  // An entry of -1 in freed is unused.
  task automatic last_record_round(int round, int freed[2], int hold, int gaps[5], int ports[5],
                                   logic [35:0] base);
    string label;
    string freed_text;
    logic [35:0] page;
    logic [35:0] probe_page;
    logic [35:0] held_pages[7];
    int held;
    int waited;
    int at[5];
    int probe_walk;
    int freed_count;
    bit freed_waiting;
    bit probe_freed;
    bit ok;
    longint first_walks;
    longint base_fills;
    miss_t shown;

    page = base;
    probe_page = base + 36'h40;
    freed_text = "";
    freed_count = 0;
    foreach (freed[i]) begin
      if (freed[i] >= 0) begin
        freed_text = {freed_text, $sformatf(" %0d", freed[i])};
        freed_count++;
      end
    end
    label = $sformatf("merge_while_queued last record round %0d (page %09h, records%s freed, hold %0d)",
                      round, page, freed_text, hold);
    held = map_exact(KIND_4K, CASE_PASID, 0, page, 1, {4'h9, page}, 3'b011);
    for (int k = 0; k < 5; k++) begin
      at[k] = ((k == 0) ? 0 : at[k - 1]) + gaps[k];
    end

    // records 0 to 6 held by walks of fresh pages
    miss_ready_pct = 100;
    miss_hold_low  = 0;
    walker_hold    = 1;
    first_walks    = walks_issued;
    send_fresh(0, 3, base + 36'h20, -1);
    send_fresh(1, 4, base + 36'h220, -1);
    wait_walks(first_walks + 7);
    for (int id = 0; id < 8; id++) begin
      if (walks[id].live != (id < 7)) begin
        fail($sformatf("%s: walk records 0 to 6 were to hold the seven walks sent, but record %0d is %s",
                       label, id, walks[id].live ? "taken" : "free"));
      end
      if (id < 7) begin
        held_pages[id] = walks[id].vpn;
      end
    end

    // P's walk request held on the pins
    miss_hold_low = 1;
    hold_page_request(label, page, held, shown, ok);
    if (!ok) begin
      return;
    end
    if (shown.walk != 3'd7) begin
      fail($sformatf("%s: the walk request for the page carries walk identifier %0d, not 7, so the round does not reach a merge into the last walk record while its request waits",
                     label, shown.walk));
    end

    // freed walks answered, their records free
    base_fills = fills_done;
    foreach (freed[i]) begin
      if (freed[i] >= 0) begin
        walker_release_range(held_pages[freed[i]], held_pages[freed[i]]);
      end
    end
    waited = 0;
    freed_waiting = 1;
    while (freed_waiting) begin
      cycles(1);
      waited++;
      freed_waiting = fills_done < base_fills + longint'(freed_count);
      foreach (freed[i]) begin
        if (freed[i] >= 0) begin
          freed_waiting |= page_waiting(held_pages[freed[i]], CASE_PASID) > 0;
        end
      end
      if (waited > PATIENCE) begin
        fail($sformatf("%s: the freed walks' requests not answered after %0d cycles", label, PATIENCE));
        break;
      end
    end
    cycles(4);
    if (!(miss_valid && miss_data == 80'(shown)) || walks_issued != first_walks + 7) begin
      fail($sformatf("%s: the page's walk request no longer waits on miss_data with miss_ready low",
                     label));
    end

    // more requests for P, then miss_ready and the fresh miss
    for (int t = 1; t <= at[4]; t++) begin
      cycles(1);
      for (int k = 0; k < 5; k++) begin
        if (at[k] != t) begin
          continue;
        end
        send_page_request(k, ports[k], page, held);
      end
    end
    wait_accepted(0);
    wait_accepted(1);
    cycles(hold);
    send_fresh(1, 1, probe_page, -1);
    miss_hold_low = 0;

    check_single_walk(label, page, first_walks, 9);
    probe_walk = -1;
    for (int id = 0; id < 8; id++) begin
      if (walks[id].live && walks[id].vpn == probe_page && walks[id].pasid == CASE_PASID) begin
        probe_walk = id;
      end
    end
    probe_freed = 0;
    foreach (freed[i]) begin
      probe_freed |= probe_walk >= 0 && probe_walk == freed[i];
    end
    if (!probe_freed) begin
      fail($sformatf("%s: the fresh miss after the requests for the page got walk record %0d, not a freed one, so no record was shown free while they arrived",
                     label, probe_walk));
    end

    answer_from_fill(label, page, "");
  endtask

  task automatic test_merge_last_record();
    int holds[6] = '{10, 25, 14, 8, 30, 18};
    int gaps[6][5] = '{'{1, 2, 1, 4, 3},
                       '{3, 1, 6, 1, 2},
                       '{1, 1, 1, 1, 1},
                       '{2, 5, 1, 3, 1},
                       '{1, 4, 2, 1, 8},
                       '{6, 1, 1, 2, 4}};
    int ports[6][5] = '{'{2, 1, 0, 2, 1},
                        '{0, 2, 1, 0, 2},
                        '{1, 0, 2, 1, 0},
                        '{2, 0, 1, 2, 0},
                        '{1, 2, 0, 1, 2},
                        '{0, 1, 2, 0, 1}};
    int freed[6][2] = '{'{3, -1}, '{0, -1}, '{6, -1}, '{1, 5}, '{2, 4}, '{0, 6}};

    // P in bank 0 in odd rounds and in bank 1 in even ones
    for (int r = 0; r < 6; r++) begin
      last_record_round(r + 1, freed[r], holds[r], gaps[r], ports[r],
                        36'h7_8000_0000 + 36'h1000 * 36'(r) + ((r % 2 == 1) ? 36'h200 : 36'h0));
    end
  endtask

  // Case A and case B reuse pages, so the tables are cleared between them
  task automatic test_merging();
    test_merge_wait(1);
    clear_tables();
    test_merge_burst();
    test_merge_queued();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":            test_workload();
      "same_bank":           test_same_bank();
      "miss_dup":            test_miss_dup();
      "fills":               test_fills();
      "inval":               test_inval();
      "keep_global":         test_keep_global();
      "ways":                test_ways();
      "random":              test_random(0);
      "stress":              test_random(1);
      "core_reset":          test_core_reset();
      "ring_reset":          test_ring_reset();
      "ring_regs":           test_ring_regs();
      "model_cases":         test_model_cases();
      "merge_behind_wait":   test_merge_wait(1);
      "merge_ahead_of_wait": test_merge_wait(0);
      "merge_behind_burst":  test_merge_burst();
      "merge_while_queued":  test_merge_queued();
      "merging":             test_merging();
      default:               fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.909;
    end
    ring_period = 4.0;
    watchdog_ns = 200000.0;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    for (int i = 0; i < test_name.len(); i++) begin
      rng_state = (rng_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    end
    if (rng_state == 0) begin
      rng_state = 64'h1;
    end
    model = new();
    model.cfg_window = longint'((4.0 * ring_period + 8.0 * core_period) * 1000.0);
    PASID_A = 20'(rnd()) | 20'h00001;
    PASID_B = PASID_A ^ (20'(rnd()) | 20'h00100);
    PASID_C = PASID_B ^ (20'(rnd()) | 20'h10000);
    while (PASID_C == PASID_A || PASID_C == 20'd0 || PASID_B == 20'd0) begin
      PASID_B = PASID_B + 20'd3;
      PASID_C = PASID_C + 20'd5;
    end
    cyc = 0;
    errors = 0;
    finished = 0;
    seq_next = 0;
    for (int p = 0; p < 2; p++) begin
      host_valid[p]    = 0;
      host_gap[p]      = 0;
      host_tag[p]      = '0;
      host_cur[p]      = '{default: '0};
      pend_count[p]    = 0;
      acc_count[p]     = 0;
      rsp_count[p]     = 0;
      stream_on[p]     = 0;
      stream_flags[p]  = 0;
      rsp_ready_pct[p] = 100;
      rsp_hold_low[p]  = 0;
      rsp_ready_q[p]   = 1;
      rsp_low_cyc[p]   = -1000;
      rsp_was_held[p]  = 0;
      rsp_held_word[p] = '0;
      junk_va[p]       = '0;
      for (int t = 0; t < 512; t++) begin
        pend[p][t] = '{default: '0};
        free_tags[p].push_back((t * 37 + p * 101) % 512);
      end
    end
    stream_bad_pct = 5;
    max_hit_latency = 0;
    first_accept_after_reset = -1;
    for (int id = 0; id < 8; id++) begin
      walks[id] = '{default: '0};
    end
    fill_valid_q    = 0;
    fill_done_now   = 0;
    inv_done_now    = 0;
    fill_cur        = '0;
    fill_cur_id     = -1;
    fill_rise_cyc   = 0;
    fill_gap_pct    = 0;
    fill_wait_limit = 500;
    fill_wait_max   = 0;
    walker_hold     = 0;
    walk_delay_min  = 2;
    walk_delay_max  = 12;
    miss_ready_pct  = 100;
    miss_hold_low   = 0;
    miss_ready_q    = 1;
    miss_was_held   = 0;
    miss_held_word  = '0;
    walks_issued    = 0;
    fills_done      = 0;
    fill_taken_cyc  = -1;
    watch_on        = 0;
    watch_case      = "";
    watch_vpn       = '0;
    watch_pasid     = '0;
    watch_accept_cyc = -1;
    watch_fill_cyc  = -1;
    watch_walks     = 0;
    watch_single    = 0;
    junk_fill       = '0;
    junk_inv        = '0;
    inv_valid_q     = 0;
    inv_cur         = '0;
    inv_raise_t     = 0;
    inv_raise_cyc   = 0;
    inv_log_index   = 0;
    inv_limit       = 3000;
    inv_cycles_max  = 0;
    inv_cycles_min  = 64'sh7fff_ffff;
    invs_done       = 0;
    last_inv_cycles = 0;
    core_up         = 0;
    core_up_once    = 0;
    core_up_t       = 0;
    core_up_cyc     = 0;
    core_down_t     = 0;
    core_release_cyc = 0;
    core_reset_edges = 0;
    core_wake_max   = 0;
    req_up_seen     = 0;
    req_up_cyc      = 0;
    req_rose        = 0;
    req_rise_t      = 0;
    range_entries   = 0;
    ready_low_run[0] = 0;
    ready_low_run[1] = 0;
    ready_low_max   = 0;
    credit_busy_cyc[0] = 0;
    credit_busy_cyc[1] = 0;
    ready_free_max  = 0;
    ring_id_capture = 0;
    fill_bound_on   = 0;
    fill_bound_rsp_low = 0;
    inv_bound_on    = 0;
    ring_in_q       = '0;
    ring_input_reg  = '0;
    ring_input_ok   = 0;
    ring_expect     = '0;
    ring_mask       = '0;
    ring_started    = 0;
    ring_released   = 2;
    ring_just_out   = 0;
    ring_junk       = 0;
    ring_control    = 2'b11;
    ring_served     = 0;
    ring_checked    = 0;

    $display("INFO test %s seed %0d core period %0.3f ns, PASIDs %05h %05h %05h", test_name, seed,
             core_period, PASID_A, PASID_B, PASID_C);
    start();
    run_test(test_name);

    // A second test in the same run, because sign-off takes twelve runs at most
    if ($value$plusargs("then=%s", next_name)) begin
      test_name = next_name;
      $display("INFO test %s follows", test_name);
      run_test(test_name);
    end
    finish_run();
  end

  // Clocks
  initial begin
    real high;
    real low;
    #(0.001);
    high = real'(longint'(core_period * 500.0)) / 1000.0;
    low  = core_period - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(ring_period / 2.0) ring_clk = 1'b1;
      #(ring_period / 2.0) ring_clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #(1.0);
    #(watchdog_ns);
    if (!finished) begin
      fail($sformatf("watchdog: run not finished after %0.0f ns:%s", watchdog_ns, outstanding()));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  end

endmodule

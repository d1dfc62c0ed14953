// ----------------------------------------------------------------------------
// iotlb_model.sv   reference model of page tables and legal answers
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package iotlb_model_pkg;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Fault status the walker returns for a page with no mapping
  localparam logic [3:0] STATUS_ABSENT = 4'hD;

  // Core cycles after a fill's transfer in which its walk still takes merges
  localparam longint FILL_MERGE_CYCLES     = 25;
  localparam longint FILL_MERGE_CYCLES_INV = 50;

  typedef enum int {
    KIND_4K,
    KIND_2M,
    KIND_1G,
    KIND_RUN,
    KIND_FAULT,
    KIND_UNCACHED
  } kind_t;

  // --------------------------------------------------------------------------
  // Link layouts
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [6:0]  reserved;
    logic [3:0]  fault;
    logic        is_global;
    logic [3:0]  attr;
    logic [2:0]  perm;
    logic [7:0]  run;
    logic [1:0]  size;
    logic [19:0] pasid;
    logic [39:0] ppn;
    logic [35:0] vpn;
    logic [2:0]  walk;
  } fill_t;

  typedef struct packed {
    logic [17:0] reserved;
    logic [2:0]  kind;
    logic [2:0]  walk;
    logic [19:0] pasid;
    logic [35:0] vpn;
  } miss_t;

  typedef struct packed {
    logic        keep_global;
    logic        all;
    logic [5:0]  size;
    logic [19:0] pasid;
    logic [35:0] vpn;
  } inv_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        done;
    logic [3:0]  hops;
    logic [2:0]  index;
    logic [23:0] data;
  } flit_t;

  typedef struct packed {
    logic [51:0] pa;
    logic [2:0]  perm;
    logic [7:0]  fault;
  } answer_t;

  // --------------------------------------------------------------------------
  // Page table entries and their lifetimes
  // --------------------------------------------------------------------------

  // One version of a translation, from the time software wrote it into the
  // table until it was removed, and then until an invalidation ended it.
  typedef struct {
    logic [19:0] pasid;
    logic        is_global;
    kind_t       kind;
    logic [35:0] first;
    logic [35:0] last;
    logic [39:0] ppn;
    logic [2:0]  perm;
    logic [3:0]  attr;
    logic [3:0]  status;
    longint      born;
    longint      retired;
    longint      gone;
  } mapping_t;

  typedef struct {
    int          id;
    logic [35:0] first;
    logic [35:0] last;
    longint      at;
  } ending_t;

  typedef struct {
    longint issued;
    longint filled;
    longint fill_cycle;
  } walk_span_t;

  typedef struct {
    longint first;
    longint last;
  } cycle_span_t;

  // How a translation was brought in, relative to an invalidation
  typedef enum int {
    BROUGHT_BEFORE,     // installed before the invalidation was raised
    BROUGHT_AROUND,     // fill taken a few cycles before or after the raise
    BROUGHT_AFTER,      // walk sent before the raise, fill taken after the start
    BROUGHT_DURING      // walk sent after the start, fill taken during the sweep
  } brought_t;

  // What a lookup finds once the invalidation has completed
  typedef enum int {
    FOUND_MISS,
    FOUND_HIT,
    FOUND_EITHER
  } found_t;

  function automatic answer_t bypass_answer(logic [47:0] va);
    answer_t a;
    a.pa    = {4'b0, va};
    a.perm  = 3'b111;
    a.fault = 8'h00;
    return a;
  endfunction

  function automatic answer_t fault_answer(logic [3:0] status);
    answer_t a;
    a.pa    = '0;
    a.perm  = 3'b000;
    a.fault = {2'b00, status, 1'b1, 1'b0};
    return a;
  endfunction

  function automatic string show(answer_t a);
    return $sformatf("pa=%013h perm=%0d fault=%02h", a.pa, a.perm, a.fault);
  endfunction

  function automatic logic [35:0] range_last(inv_t inv);
    logic [36:0] span;
    if (inv.size >= 6'd36) begin
      return {36{1'b1}};
    end
    span = 37'd1 << inv.size;
    return inv.vpn + span[35:0] - 36'd1;
  endfunction

  function automatic logic [35:0] range_first(inv_t inv);
    if (inv.size >= 6'd36) begin
      return '0;
    end
    return inv.vpn;
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class iotlb_model;

    mapping_t    maps[$];
    int          region_maps[logic [17:0]][$];
    ending_t     endings[$];
    walk_span_t  walk_log[logic [55:0]][$];
    cycle_span_t inv_spans[$];
    longint      cfg_time[$];
    logic [1:0]  cfg_value[$];
    longint      cfg_window;
    longint      table_start;

    function new();
      cfg_time.push_back(0);
      cfg_value.push_back(2'b11);
      cfg_window  = 40000;
      table_start = 0;
    endfunction

    // Table edits

    function int add(mapping_t m, longint now);
      int id;
      id = maps.size();
      m.born = now;
      m.retired = NEVER;
      m.gone = NEVER;
      if (m.first[35:18] != m.last[35:18]) begin
        $display("BENCH FAIL model: mapping %0d crosses a 1 GB boundary", id);
      end
      maps.push_back(m);
      region_maps[m.first[35:18]].push_back(id);
      return id;
    endfunction

    function void retire(int id, longint now);
      if (maps[id].retired == NEVER) begin
        maps[id].retired = now;
      end
    endfunction

    function int replace(int id, mapping_t m, longint now);
      retire(id, now);
      return add(m, now);
    endfunction

    function bit visible(int id, logic [19:0] pasid);
      return maps[id].is_global || maps[id].pasid == pasid || maps[id].pasid == 20'd0;
    endfunction

    function bit covers(int id, logic [35:0] vpn);
      return vpn >= maps[id].first && vpn <= maps[id].last;
    endfunction

    // Current mapping of a page, a mapping of the PASID before a global one
    function int current(logic [19:0] pasid, logic [35:0] vpn);
      int found;
      found = -1;
      if (!region_maps.exists(vpn[35:18])) begin
        return -1;
      end
      foreach (region_maps[vpn[35:18]][k]) begin
        int id;
        id = region_maps[vpn[35:18]][k];
        if (maps[id].retired != NEVER || !covers(id, vpn) || !visible(id, pasid)) begin
          continue;
        end
        if (!maps[id].is_global) begin
          return id;
        end
        found = id;
      end
      return found;
    endfunction

    // Walker

    function fill_t walk_fill(logic [19:0] pasid, logic [35:0] vpn, logic [2:0] walk);
      fill_t f;
      int id;
      f = '0;
      f.walk  = walk;
      f.pasid = pasid;
      id = current(pasid, vpn);
      if (id < 0 || maps[id].kind == KIND_FAULT) begin
        f.vpn   = vpn;
        f.fault = (id < 0) ? STATUS_ABSENT : maps[id].status;
        return f;
      end
      f.vpn    = maps[id].first;
      f.ppn    = maps[id].ppn;
      f.perm   = maps[id].perm;
      f.attr   = maps[id].attr;
      f.is_global = maps[id].is_global;
      case (maps[id].kind)
        KIND_2M: f.size = 2'd1;
        KIND_1G: f.size = 2'd2;
        KIND_RUN: f.run = 8'(maps[id].last - maps[id].first);
        KIND_UNCACHED: f.size = 2'd3;
        default: f.size = 2'd0;
      endcase
      return f;
    endfunction

    function void walk_issued(logic [55:0] key, longint now);
      walk_span_t w;
      w.issued = now;
      w.filled = NEVER;
      w.fill_cycle = NEVER;
      walk_log[key].push_back(w);
    endfunction

    function void walk_filled(logic [55:0] key, longint issued, longint now, longint cycle);
      if (!walk_log.exists(key)) begin
        return;
      end
      foreach (walk_log[key][k]) begin
        if (walk_log[key][k].issued == issued) begin
          walk_log[key][k].filled = now;
          walk_log[key][k].fill_cycle = cycle;
        end
      end
    endfunction

    // A walk for the page was issued after acceptance, was outstanding at it,
    // or had its fill transferred shortly before it.
    // The window after the transfer is counted in core cycles, because times
    // in ps come from $realtime, which Verilator truncates to whole ns in an
    // expression, and that can put two edges in the same ns.
    function bit walk_explains(logic [55:0] key, longint accepted, longint answered,
                               longint accepted_cycle, longint answered_cycle);
      if (!walk_log.exists(key)) begin
        return 0;
      end
      foreach (walk_log[key][k]) begin
        longint fill_cycle;
        longint till;
        longint window;
        if (walk_log[key][k].issued >= accepted && walk_log[key][k].issued <= answered) begin
          return 1;
        end
        if (walk_log[key][k].issued < accepted && walk_log[key][k].filled >= accepted) begin
          return 1;
        end

        // merged after the transfer, before the fill is installed or dropped
        fill_cycle = walk_log[key][k].fill_cycle;
        if (fill_cycle == NEVER || fill_cycle > accepted_cycle) begin
          continue;
        end
        till = fill_cycle + FILL_MERGE_CYCLES_INV;
        if (answered_cycle < till) begin
          till = answered_cycle;
        end
        window = inv_busy_between(fill_cycle, till) ? FILL_MERGE_CYCLES_INV : FILL_MERGE_CYCLES;
        if (accepted_cycle - fill_cycle <= window) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A walk for the page was answered between the two times
    function bit walk_filled_between(logic [55:0] key, longint from, longint till);
      if (!walk_log.exists(key)) begin
        return 0;
      end
      foreach (walk_log[key][k]) begin
        if (walk_log[key][k].filled >= from && walk_log[key][k].filled <= till) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit walk_issued_between(logic [55:0] key, longint from, longint till);
      if (!walk_log.exists(key)) begin
        return 0;
      end
      foreach (walk_log[key][k]) begin
        if (walk_log[key][k].issued >= from && walk_log[key][k].issued <= till) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Translation and permission rules

    function answer_t translate(int id, logic [47:0] va, logic [2:0] kind);
      answer_t a;
      logic [35:0] vpn;
      logic [39:0] ppn;
      vpn = va[47:12];
      if (maps[id].kind == KIND_FAULT) begin
        return fault_answer(maps[id].status);
      end
      case (maps[id].kind)
        KIND_2M: ppn = {maps[id].ppn[39:9], vpn[8:0]};
        KIND_1G: ppn = {maps[id].ppn[39:18], vpn[17:0]};
        KIND_RUN: ppn = maps[id].ppn + 40'(vpn - maps[id].first);
        default: ppn = maps[id].ppn;
      endcase
      a.pa    = {ppn, va[11:0]};
      a.perm  = maps[id].perm;
      a.fault = {7'b0, |(kind & ~maps[id].perm)};
      return a;
    endfunction

    function longint ended_at(int id, logic [35:0] vpn);
      longint at;
      at = maps[id].gone;
      foreach (endings[k]) begin
        if (endings[k].id == id && vpn >= endings[k].first && vpn <= endings[k].last
            && endings[k].at < at) begin
          at = endings[k].at;
        end
      end
      return at;
    endfunction

    // Some time up to now with no mapping at all for the page
    function bit unmapped_once(logic [19:0] pasid, logic [35:0] vpn, longint now);
      longint points[$];
      points.push_back(table_start);
      points.push_back(now);
      if (region_maps.exists(vpn[35:18])) begin
        foreach (region_maps[vpn[35:18]][k]) begin
          int id;
          id = region_maps[vpn[35:18]][k];
          if (covers(id, vpn) && visible(id, pasid) && maps[id].retired <= now) begin
            points.push_back(maps[id].retired);
          end
        end
      end
      foreach (points[i]) begin
        bit held;
        held = 0;
        if (region_maps.exists(vpn[35:18])) begin
          foreach (region_maps[vpn[35:18]][k]) begin
            int id;
            id = region_maps[vpn[35:18]][k];
            if (covers(id, vpn) && visible(id, pasid)
                && maps[id].born <= points[i] && maps[id].retired > points[i]) begin
              held = 1;
            end
          end
        end
        if (!held) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A response is legal when it carries the bypass answer of a configuration
    // the request may have seen, or a translation that was in the table by the
    // time it left and that no completed invalidation had removed before then.
    function bit legal(logic [19:0] pasid, logic [47:0] va, logic [2:0] kind, answer_t seen,
                       longint left, logic [3:0] configs, output string options);
      answer_t a;
      logic [35:0] vpn;
      vpn = va[47:12];
      options = "";
      if (configs[0] || configs[2]) begin
        a = bypass_answer(va);
        if (a == seen) begin
          return 1;
        end
        options = {options, " | bypass ", show(a)};
      end
      if (configs[1] || configs[3]) begin
        if (region_maps.exists(vpn[35:18])) begin
          foreach (region_maps[vpn[35:18]][k]) begin
            int id;
            longint end_time;
            id = region_maps[vpn[35:18]][k];
            if (!covers(id, vpn) || !visible(id, pasid) || maps[id].born > left) begin
              continue;
            end
            if (maps[id].gone <= left) begin
              continue;
            end
            a = translate(id, va, kind);
            end_time = ended_at(id, vpn);
            if (end_time <= left) begin
              options = {options, $sformatf(" | removed at %0d ps: %s", end_time, show(a))};
              continue;
            end
            if (a == seen) begin
              return 1;
            end
            options = {options, " | ", show(a)};
          end
        end
        if (unmapped_once(pasid, vpn, left)) begin
          a = fault_answer(STATUS_ABSENT);
          if (a == seen) begin
            return 1;
          end
          options = {options, " | absent ", show(a)};
        end
      end
      return 0;
    endfunction

    // Invalidations

    // PASID test of a stored entry, for range and page entries alike
    function bit inv_pasid_test(inv_t inv, logic [19:0] stored);
      if (inv.all) begin
        return !(inv.keep_global && stored == 20'd0);
      end
      return stored == inv.pasid;
    endfunction

    function bit inv_matches_mapping(inv_t inv, int id);
      logic [35:0] first;
      logic [35:0] last;
      first = range_first(inv);
      last  = range_last(inv);
      if (maps[id].last < first || maps[id].first > last) begin
        return 0;
      end
      return inv_pasid_test(inv, maps[id].is_global ? 20'd0 : maps[id].pasid);
    endfunction

    // A walk matches when its 1 GB region overlaps the range and the PASID matches
    function bit inv_matches_walk(inv_t inv, logic [19:0] pasid, logic [35:0] vpn);
      logic [35:0] first;
      logic [35:0] last;
      first = range_first(inv);
      last  = range_last(inv);
      if (vpn[35:18] < first[35:18] || vpn[35:18] > last[35:18]) begin
        return 0;
      end
      return inv.all || inv.pasid == 20'd0 || inv.pasid == pasid;
    endfunction

    // A matching entry is gone whenever it came in before the start: cleared
    // by the range clearing or the sweep, its pending range write cancelled,
    // its page write dropped, or its walk stale. One whose walk was sent after
    // the start may be installed or dropped. Any other entry stays, unless its
    // walk was still open when the invalidation started and matched it. For a
    // fill taken close to the raise that is not known, so either is legal.
    function found_t inv_after(inv_t inv, int id, logic [19:0] walk_pasid, logic [35:0] walk_vpn,
                               brought_t brought);
      bit stale;
      if (inv_matches_mapping(inv, id)) begin
        return (brought == BROUGHT_DURING) ? FOUND_EITHER : FOUND_MISS;
      end
      stale = inv_matches_walk(inv, walk_pasid, walk_vpn);
      case (brought)
        BROUGHT_AFTER: return stale ? FOUND_MISS : FOUND_HIT;
        BROUGHT_AROUND: return stale ? FOUND_EITHER : FOUND_HIT;
        default: return FOUND_HIT;
      endcase
    endfunction

    // The block takes an invalidation at an edge the pins do not show, so its
    // span starts at the first edge that sees inv_valid high.
    function void inv_started(longint cycle);
      cycle_span_t span;
      span.first = cycle;
      span.last  = NEVER;
      inv_spans.push_back(span);
    endfunction

    // Some invalidation was in progress between the two core cycles
    function bit inv_busy_between(longint from, longint till);
      foreach (inv_spans[k]) begin
        if (inv_spans[k].first <= till && inv_spans[k].last >= from) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Completion ends every removed translation that the invalidation matches
    function void inv_done(inv_t inv, longint raised, longint now, longint cycle);
      logic [35:0] first;
      logic [35:0] last;
      foreach (inv_spans[k]) begin
        if (inv_spans[k].last == NEVER) begin
          inv_spans[k].last = cycle;
        end
      end
      first = range_first(inv);
      last  = range_last(inv);
      foreach (maps[id]) begin
        ending_t e;
        if (maps[id].gone != NEVER || maps[id].retired > raised || !inv_matches_mapping(inv, id)) begin
          continue;
        end
        e.id    = id;
        e.first = (maps[id].first > first) ? maps[id].first : first;
        e.last  = (maps[id].last < last) ? maps[id].last : last;
        e.at    = now;
        if (e.first == maps[id].first && e.last == maps[id].last) begin
          maps[id].gone = now;
        end else begin
          endings.push_back(e);
        end
      end
    endfunction

    // A core reset empties both TLBs and drops every walk
    function void core_reset(longint now);
      foreach (maps[id]) begin
        if (maps[id].retired != NEVER && maps[id].gone == NEVER) begin
          maps[id].gone = now;
        end
      end
      foreach (walk_log[key]) begin
        foreach (walk_log[key][k]) begin
          if (walk_log[key][k].filled == NEVER) begin
            walk_log[key][k].filled = now;
          end
        end
      end
    endfunction

    // Configuration as the core may see it

    function void config_set(logic [1:0] value, longint now);
      cfg_time.push_back(now);
      cfg_value.push_back(value);
    endfunction

    function logic [1:0] config_now();
      return cfg_value[cfg_value.size() - 1];
    endfunction

    // Values of CONTROL that the ring held within the crossing time before now.
    // The core takes every register again when it leaves reset, so no value
    // replaced before the core came up is seen.
    function logic [3:0] configs_at(longint now, longint since);
      logic [3:0] mask;
      mask = '0;
      for (int i = cfg_time.size() - 1; i >= 0; i--) begin
        if (cfg_time[i] > now) begin
          continue;
        end
        mask[cfg_value[i]] = 1'b1;
        if (cfg_time[i] <= now - cfg_window || cfg_time[i] <= since) begin
          break;
        end
      end
      return mask;
    endfunction

  endclass

endpackage

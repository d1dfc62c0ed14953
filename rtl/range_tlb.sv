// ----------------------------------------------------------------------------
// range_tlb.sv   range entries, per-port lookup and fill merge
// ----------------------------------------------------------------------------

module range_tlb #(
  parameter int ENTRIES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // lookup
  input  logic [1:0]       lk_go,
  // one copy of the request VPN and PASID for each half of the entries
  input  logic [1:0][1:0][35:0] lk_vpn,
  input  logic [1:0][1:0][19:0] lk_pasid,
  input  logic [1:0]       lk_range_en,
  output logic [1:0]       rt_hit,
  output logic [1:0][39:0] rt_ppn,
  output logic [1:0][2:0]  rt_perm,
  output logic [1:0][3:0]  rt_attr,
  output logic             rt_hold,

  // range fill
  input  logic             rf_valid,
  output logic             rf_ready,
  input  logic [35:0]      rf_first,
  input  logic [35:0]      rf_last,
  input  logic [36:0]      rf_before,
  input  logic [36:0]      rf_after,
  input  logic [39:0]      rf_offset,
  input  logic [19:0]      rf_pasid,
  input  logic [2:0]       rf_perm,
  input  logic [3:0]       rf_attr,

  // invalidation
  input  logic             inv_start,
  input  logic [35:0]      inv_vpn,
  input  logic [35:0]      inv_mask,
  input  logic [19:0]      inv_pasid,
  input  logic             inv_all,
  input  logic             inv_keep_global
);

  localparam int INDEX_BITS = 5;

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_valid;
  logic [35:0]        entry_base   [ENTRIES];
  logic [35:0]        entry_limit  [ENTRIES];
  logic [19:0]        entry_pasid  [ENTRIES];
  logic [2:0]         entry_perm   [ENTRIES];
  logic [3:0]         entry_attr   [ENTRIES];
  logic [39:0]        entry_offset [ENTRIES];
  logic [ENTRIES-1:0] entry_global;

  logic                  pending_valid;
  logic [INDEX_BITS-1:0] pending_index;
  logic [39:0]           pending_offset;
  logic [3:0]            pending_attr;
  logic [1:0]            pending_wait;
  logic [ENTRIES-1:0]    pending_select;

  logic                  kill_valid;
  logic [INDEX_BITS-1:0] kill_index;
  logic [ENTRIES-1:0]    kill_mask;

  logic [INDEX_BITS-1:0] alloc_pointer;

  logic [1:0]            read_any;
  logic                  write_now;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_select
    assign entry_global[e]   = (entry_pasid[e] == 20'd0);
    assign pending_select[e] = pending_valid & (pending_index == INDEX_BITS'(e));
    assign kill_mask[e]      = kill_valid & (kill_index == INDEX_BITS'(e));
  end

  // --------------------------------------------------------------------------
  // Merge decision
  // --------------------------------------------------------------------------

  logic                  decide;
  logic [ENTRIES-1:0]    contains;
  logic [ENTRIES-1:0]    above;
  logic [ENTRIES-1:0]    below;
  logic [ENTRIES-1:0]    empty;
  logic [ENTRIES-1:0]    above_grant;
  logic [ENTRIES-1:0]    below_grant;
  logic [ENTRIES-1:0]    empty_grant;
  logic [INDEX_BITS-1:0] above_index;
  logic [INDEX_BITS-1:0] below_index;
  logic [INDEX_BITS-1:0] empty_index;
  logic                  above_any;
  logic                  below_any;
  logic                  empty_any;
  logic                  inside_any;
  logic                  merge_up;
  logic                  merge_down;
  logic                  allocate;
  logic                  rewrite;
  logic [INDEX_BITS-1:0] victim_index;
  logic [INDEX_BITS-1:0] rewrite_index;
  logic [ENTRIES-1:0]    up_write;
  logic [ENTRIES-1:0]    rewrite_write;

  logic [35:0]           inv_high;
  logic [35:0]           inv_low;
  logic [ENTRIES-1:0]    pasid_equal;
  logic [ENTRIES-1:0]    inv_pasid_equal;
  logic [ENTRIES-1:0]    key_equal;
  logic [ENTRIES-1:0]    base_above;
  logic [ENTRIES-1:0]    limit_below;
  logic [ENTRIES-1:0]    inv_base_above;
  logic [ENTRIES-1:0]    inv_limit_below;
  logic [ENTRIES-1:0]    span_next;
  logic [ENTRIES-1:0]    above_next;
  logic [ENTRIES-1:0]    below_next;
  logic [ENTRIES-1:0]    span_q;
  logic [ENTRIES-1:0]    above_q;
  logic [ENTRIES-1:0]    below_q;
  logic                  inv_start_q;

  // The compares are registered, so a decision uses those of the cycle
  // before. The fill unit offers a fill only after it has been held for a
  // cycle, and a decision consumes the held fill, so entries and fill are
  // unchanged since the compare. The cycle after inv_start is left out
  // because the registers then hold the invalidation compare.
  assign rf_ready = ~pending_valid & ~inv_start & ~inv_start_q;
  assign decide   = rf_valid & rf_ready;

  assign inv_high = inv_vpn | inv_mask;
  assign inv_low  = inv_vpn & ~inv_mask;

  // A fill lies inside an entry when base <= first and last <= limit, and
  // an invalidation overlaps it when base <= its highest page and its lowest
  // page <= limit. The two compares have their own comparators, so the
  // widely loaded inv_start picks between them only in the last gate.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_compare_fill
    less_than #(
      .WIDTH (36)
    ) u_base (
      .a    (rf_first),
      .b    (entry_base[e]),
      .less (base_above[e])
    );

    less_than #(
      .WIDTH (36)
    ) u_limit (
      .a    (entry_limit[e]),
      .b    (rf_last),
      .less (limit_below[e])
    );

    less_than #(
      .WIDTH (36)
    ) u_inv_base (
      .a    (inv_high),
      .b    (entry_base[e]),
      .less (inv_base_above[e])
    );

    less_than #(
      .WIDTH (36)
    ) u_inv_limit (
      .a    (entry_limit[e]),
      .b    (inv_low),
      .less (inv_limit_below[e])
    );

    assign pasid_equal[e]     = (entry_pasid[e] == rf_pasid);
    assign inv_pasid_equal[e] = (entry_pasid[e] == inv_pasid);
    assign key_equal[e]       = pasid_equal[e]
                              & (entry_perm[e] == rf_perm)
                              & (entry_attr[e] == rf_attr)
                              & (entry_offset[e] == rf_offset);
    assign span_next[e]       = inv_start
                              ? (~inv_base_above[e] & ~inv_limit_below[e]
                                 & (inv_all ? ~(inv_keep_global & (entry_pasid[e] == 20'd0))
                                            : inv_pasid_equal[e]))
                              : (~base_above[e] & ~limit_below[e] & key_equal[e]);
    assign above_next[e]      = key_equal[e] & ({1'b0, entry_limit[e]} == rf_before);
    assign below_next[e]      = key_equal[e] & ({1'b0, entry_base[e]} == rf_after);
  end

  always_ff @(posedge clk) begin
    span_q  <= span_next;
    above_q <= above_next;
    below_q <= below_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_start_q <= 1'b0;
    end else begin
      inv_start_q <= inv_start;
    end
  end

  assign contains = entry_valid & span_q;
  assign above    = entry_valid & above_q;
  assign below    = entry_valid & below_q;
  assign empty    = ~entry_valid;

  lowest_one #(
    .WIDTH      (ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_above (
    .request (above),
    .grant   (above_grant),
    .index   (above_index),
    .any     (above_any)
  );

  lowest_one #(
    .WIDTH      (ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_below (
    .request (below),
    .grant   (below_grant),
    .index   (below_index),
    .any     (below_any)
  );

  lowest_one #(
    .WIDTH      (ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_empty (
    .request (empty),
    .grant   (empty_grant),
    .index   (empty_index),
    .any     (empty_any)
  );

  assign inside_any = |contains;
  assign merge_up   = decide & ~inside_any & above_any;
  assign merge_down = decide & ~inside_any & ~above_any & below_any;
  assign allocate   = decide & ~inside_any & ~above_any & ~below_any;
  assign rewrite    = merge_down | allocate;

  assign victim_index  = empty_any ? empty_index : alloc_pointer;
  assign rewrite_index = merge_down ? below_index : victim_index;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_write_select
    logic victim;

    assign victim           = empty_any ? empty_grant[e] : (alloc_pointer == INDEX_BITS'(e));
    assign up_write[e]      = merge_up & above_grant[e];
    assign rewrite_write[e] = (merge_down & below_grant[e]) | (allocate & victim);
  end

  // --------------------------------------------------------------------------
  // Invalidation compare
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] inv_clear;
  logic               inv_cancel;

  // Entries are cleared in the cycle after inv_start, from the registered
  // compare. No decision and no range write is made in either cycle, so
  // the entries are the ones compared. A pending entry already holds its
  // new range in the flops, so a match cancels the write.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_compare_inv
    assign inv_clear[e] = inv_start_q
                        & (entry_valid[e] | pending_select[e])
                        & span_q[e];
  end

  assign inv_cancel = |(inv_clear & pending_select);

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [35:0] base;
    logic [35:0] limit;
    logic [19:0] pasid;
    logic [2:0]  perm;
    logic [3:0]  attr;
    logic [39:0] offset;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (up_write[e] | rewrite_write[e]),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    // An upward merge keeps the base and a downward merge keeps the limit.
    // The key fields are equal in both merges, so they load unconditionally.
    always_ff @(posedge entry_clk) begin
      if (!up_write[e]) begin
        base <= rf_first;
      end
      if (!(merge_down & below_grant[e])) begin
        limit <= rf_last;
      end
      pasid  <= rf_pasid;
      perm   <= rf_perm;
      attr   <= rf_attr;
      offset <= rf_offset;
    end

    assign entry_base[e]   = base;
    assign entry_limit[e]  = limit;
    assign entry_pasid[e]  = pasid;
    assign entry_perm[e]   = perm;
    assign entry_attr[e]   = attr;
    assign entry_offset[e] = offset;
  end

  // valid bits
  logic [ENTRIES-1:0] written;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_written
    assign written[e] = write_now & pending_select[e];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid | written) & ~rewrite_write & ~inv_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Pending write
  // --------------------------------------------------------------------------

  logic pending_clk;

  // Both SRAM copies are written together in a cycle in which neither port
  // reads, so accepted lookups are never delayed by the write.
  assign write_now = pending_valid & ~inv_start & ~inv_start_q & ~read_any[0] & ~read_any[1];
  assign rt_hold   = pending_valid & (pending_wait == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_wait  <= 2'd0;
      kill_valid    <= 1'b0;
      alloc_pointer <= '0;
    end else begin
      if (rewrite) begin
        pending_valid <= 1'b1;
      end else if (write_now | inv_cancel) begin
        pending_valid <= 1'b0;
      end

      if (!pending_valid | write_now) begin
        pending_wait <= 2'd0;
      end else if (pending_wait != 2'd2) begin
        pending_wait <= pending_wait + 2'd1;
      end

      kill_valid <= rewrite;

      if (allocate) begin
        if (victim_index == INDEX_BITS'(ENTRIES - 1)) begin
          alloc_pointer <= '0;
        end else begin
          alloc_pointer <= victim_index + 1'b1;
        end
      end
    end
  end

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (rewrite),
    .test_en   (test_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_index  <= rewrite_index;
    pending_offset <= rf_offset;
    pending_attr   <= rf_attr;
    kill_index     <= rewrite_index;
  end

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [ENTRIES-1:0]    compare_hit;
    logic                  go_r2;
    logic [ENTRIES-1:0]    hit_r2;
    logic [35:0]           vpn_r2;
    logic [ENTRIES-1:0]    request_r2;
    logic [ENTRIES-1:0]    grant_r2;
    logic [INDEX_BITS-1:0] index_r2;
    logic [2:0]            perm_r2;
    logic                  hit_r3;
    logic [INDEX_BITS-1:0] index_r3;
    logic [35:0]           vpn_r3;
    logic [2:0]            perm_r3;
    logic                  squash_r3;
    logic [45:0]           sram_word;
    logic                  vpn_clk;
    logic                  r3_clk;
    logic                  r4_clk;
    logic [39:0]           ppn_r4;
    logic [2:0]            perm_r4;
    logic [3:0]            attr_r4;

    // compare, cycle c
    for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
      localparam int G = (2 * e) / ENTRIES;
      logic vpn_below_base;
      logic limit_below_vpn;

      less_than #(
        .WIDTH (36)
      ) u_base (
        .a    (lk_vpn[p][G]),
        .b    (entry_base[e]),
        .less (vpn_below_base)
      );

      less_than #(
        .WIDTH (36)
      ) u_limit (
        .a    (entry_limit[e]),
        .b    (lk_vpn[p][G]),
        .less (limit_below_vpn)
      );

      assign compare_hit[e] = entry_valid[e]
                            & (entry_global[e] | (entry_pasid[e] == lk_pasid[p][G]))
                            & ~vpn_below_base
                            & ~limit_below_vpn;
    end

    // The grant is registered on its own and applied in R2, so it stays off
    // the compare path.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        go_r2 <= 1'b0;
      end else begin
        go_r2 <= lk_go[p] & lk_range_en[p];
      end
    end

    clock_gate u_vpn_gate (
      .clk       (clk),
      .enable    (lk_go[p]),
      .test_en   (test_en),
      .gated_clk (vpn_clk)
    );

    always_ff @(posedge vpn_clk) begin
      hit_r2 <= compare_hit;
      vpn_r2 <= lk_vpn[p][0];
    end

    // R2: lowest entry and SRAM address
    assign request_r2 = hit_r2 & ~kill_mask & {ENTRIES{go_r2}};

    lowest_one #(
      .WIDTH      (ENTRIES),
      .INDEX_BITS (INDEX_BITS)
    ) u_lowest (
      .request (request_r2),
      .grant   (grant_r2),
      .index   (index_r2),
      .any     (read_any[p])
    );

    always_comb begin
      perm_r2 = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        perm_r2 = perm_r2 | ({3{grant_r2[e]}} & entry_perm[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_r3 <= 1'b0;
      end else begin
        hit_r3 <= read_any[p];
      end
    end

    clock_gate u_r3_gate (
      .clk       (clk),
      .enable    (read_any[p]),
      .test_en   (test_en),
      .gated_clk (r3_clk)
    );

    always_ff @(posedge r3_clk) begin
      index_r3 <= index_r2;
      vpn_r3   <= vpn_r2;
      perm_r3  <= perm_r2;
    end

    // The SRAM word holds the entry's PA page minus its VA page, so R3 adds
    // the request's VA page and R2 needs no base multiplexer.
    sram_32x46 u_base_sram (
      .clk        (clk),
      .enable     (read_any[p] | write_now),
      .write      (write_now),
      .address    (write_now ? pending_index : index_r2),
      .write_data ({2'b00, pending_attr, pending_offset}),
      .read_data  (sram_word)
    );

    // A lookup in R3 whose entry had its base changed in the last cycle is
    // answered as a miss.
    assign squash_r3 = kill_valid & (index_r3 == kill_index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rt_hit[p] <= 1'b0;
      end else begin
        rt_hit[p] <= hit_r3 & ~squash_r3;
      end
    end

    clock_gate u_r4_gate (
      .clk       (clk),
      .enable    (hit_r3),
      .test_en   (test_en),
      .gated_clk (r4_clk)
    );

    always_ff @(posedge r4_clk) begin
      ppn_r4  <= sram_word[39:0] + {4'b0, vpn_r3};
      perm_r4 <= perm_r3;
      attr_r4 <= sram_word[43:40];
    end

    assign rt_ppn[p]  = ppn_r4;
    assign rt_perm[p] = perm_r4;
    assign rt_attr[p] = attr_r4;
  end

endmodule

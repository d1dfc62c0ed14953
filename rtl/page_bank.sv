// ----------------------------------------------------------------------------
// page_bank.sv   one page TLB bank of four ways
// ----------------------------------------------------------------------------

module page_bank (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // lookup issued in R1
  input  logic                  lk_go,
  input  logic                  lk_port,
  input  logic [1:0][35:0]      lk_vpn,
  input  logic [1:0][19:0]      lk_pasid,
  input  logic [1:0]            lk_bypass,

  // bank result, valid in R3
  output logic                  res_valid,
  output logic                  res_port,
  output logic                  res_hit,
  output logic                  res_way3,
  output logic [39:0]           res_ppn,
  output logic [2:0]            res_perm,

  // page write from the fill unit
  input  logic                  pw_valid,
  input  logic                  pw_way3,
  input  logic [7:0]            pw_set,
  input  logic [63:0]           pw_tag,
  input  logic [63:0]           pw_data,
  output logic                  pw_ready,

  // invalidation
  input  logic                  inv_start,
  input  logic [35:0]           inv_vpn,
  input  logic [35:0]           inv_keep,
  input  logic [19:0]           inv_pasid,
  input  logic                  inv_all,
  input  logic                  inv_keep_global,
  output logic                  sweep_done,

  output logic                  clear_done,
  output logic                  hold
);

  // --------------------------------------------------------------------------
  // Tag word fields
  // --------------------------------------------------------------------------

  localparam int TAG_PASID = 36;
  localparam int TAG_SIZE  = 56;
  localparam int TAG_VALID = 58;

  // inv_keep marks the page number bits at or above the invalidation size,
  // which must match; the miss queue decodes it as the invalidation is held.
  // The PASID test is the specification's one term for every user: with
  // every (ALL) set, all entries but the global ones (stored PASID 0) under
  // keep_global (KEEP_GLOBAL); with it clear, the entries of the PASID.

  function automatic logic inv_match(input logic [63:0] tag, input logic [35:0] keep,
                                     input logic [35:0] vpn, input logic [19:0] pasid,
                                     input logic every, input logic keep_global);
    logic [35:0] compared;
    compared = keep & (tag[TAG_SIZE] ? {27'h7ffffff, 9'h000} : {36{1'b1}});
    return tag[TAG_VALID]
         & (((tag[35:0] ^ vpn) & compared) == 36'd0)
         & (every ? ~(keep_global & (tag[TAG_PASID +: 20] == 20'd0))
                  : (tag[TAG_PASID +: 20] == pasid));
  endfunction

  // --------------------------------------------------------------------------
  // State declarations
  // --------------------------------------------------------------------------

  logic [3:0][63:0] tag_read;
  logic [3:0][63:0] data_read;

  logic             key_valid;
  logic             key_port;
  logic [35:0]      key_vpn;
  logic [19:0]      key_pasid;

  logic [1:0]       res_way;
  logic [7:0]       res_set;

  logic             wr_checked;
  logic             wr_match;
  logic             wr_wait;
  logic [1:0]       wr_way;
  logic [3:0]       wr_way_sel;

  logic             clearing;
  logic [7:0]       clear_set;

  logic             inv_active;
  logic             sweep_reads_done;
  logic [7:0]       sweep_set;
  logic             sweep_inflight;
  logic [7:0]       sweep_inflight_set;
  logic [1:0]       pend_valid;
  logic [1:0][7:0]  pend_set;
  logic [1:0][3:0]  pend_ways;

  logic [255:0][1:0] plru;

  // --------------------------------------------------------------------------
  // Bank slot arbitration
  // --------------------------------------------------------------------------

  logic       lookup_read;
  logic       bank_free;
  logic       inv_check;
  logic       wr_slot;
  logic       pend_count_two;
  logic [1:0] pend_count;
  logic       sweep_write_want;
  logic       sweep_read_want;
  logic       wr_want;
  logic       sweep_write_go;
  logic       wr_go;
  logic       sweep_read_go;
  logic       pend_head;
  logic [1:0] victim;
  logic [1:0] wr_plru;

  assign lookup_read = lk_go & ~lk_bypass[lk_port];
  assign bank_free   = ~lk_go;
  assign inv_check   = inv_active | inv_start;

  assign pend_count       = 2'(pend_valid[0]) + 2'(pend_valid[1]);
  assign pend_count_two   = (pend_count == 2'd2);
  assign pend_head        = pend_valid[0] ? 1'b0 : 1'b1;
  assign sweep_write_want = |pend_valid;
  assign sweep_read_want  = inv_active & ~sweep_reads_done & ~pend_count_two
                          & ~(pend_count == 2'd1 & sweep_inflight);
  assign wr_want          = wr_checked & ~wr_match;

  // clearing first, then invalidation writes, page writes and sweep reads.
  // A page write waits while a sweep read is compared, because a clearing
  // write queued from that read must not reach a way written after it.
  assign sweep_write_go = bank_free & ~clearing & sweep_write_want;
  assign wr_slot        = bank_free & ~clearing & ~sweep_write_want & ~sweep_inflight & ~wr_wait;
  assign wr_go          = wr_slot & wr_want & ~inv_start;
  assign sweep_read_go  = bank_free & ~clearing & ~sweep_write_want & ~wr_want & sweep_read_want;

  assign victim = wr_plru[1] ? 2'd2 : {1'b0, wr_plru[0]};

  // --------------------------------------------------------------------------
  // SRAM macros
  // --------------------------------------------------------------------------

  logic [35:0] lk_vpn_sel;
  logic [7:0]  op_set;
  logic [3:0]  pend_ways_sel;

  assign lk_vpn_sel    = lk_vpn[lk_port];
  assign pend_ways_sel = pend_ways[pend_head];

  always_comb begin
    op_set = sweep_set;
    if (clearing) begin
      op_set = clear_set;
    end else if (sweep_write_want) begin
      op_set = pend_set[pend_head];
    end else if (wr_want) begin
      op_set = pw_set;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [7:0]  index;
    logic        tag_write;
    logic        data_write;
    logic        tag_enable;
    logic        data_enable;
    logic [63:0] tag_word;

    if (w == 3) begin : g_large
      assign index = lk_go ? lk_vpn_sel[17:10] : op_set;
    end else begin : g_small
      assign index = lk_go ? lk_vpn_sel[7:0] : op_set;
    end

    assign tag_write   = ~lk_go & (clearing | (sweep_write_go & pend_ways_sel[w]) | (wr_go & wr_way_sel[w]));
    assign data_write  = wr_go & wr_way_sel[w];
    assign tag_enable  = lookup_read | tag_write | sweep_read_go;
    assign data_enable = lookup_read | data_write;
    assign tag_word    = (clearing | sweep_write_go) ? 64'd0 : pw_tag;

    sram_256x64 u_tag (
      .clk        (clk),
      .enable     (tag_enable),
      .write      (tag_write),
      .address    (index),
      .write_data (tag_word),
      .read_data  (tag_read[w])
    );

    sram_256x64 u_data (
      .clk        (clk),
      .enable     (data_enable),
      .write      (data_write),
      .address    (index),
      .write_data (pw_data),
      .read_data  (data_read[w])
    );
  end

  // --------------------------------------------------------------------------
  // R2 key register
  // --------------------------------------------------------------------------

  logic key_clk;

  clock_gate u_key_gate (
    .clk       (clk),
    .enable    (lookup_read),
    .test_en   (test_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_port  <= lk_port;
    key_vpn   <= lk_vpn_sel;
    key_pasid <= lk_pasid[lk_port];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= lookup_read;
    end
  end

  // --------------------------------------------------------------------------
  // R2 tag compare and way select
  // --------------------------------------------------------------------------

  logic [3:0]  way_hit;
  logic [3:0]  way_sel;
  logic [39:0] sel_ppn;
  logic [2:0]  sel_perm;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    logic [63:0] tag;
    logic        pasid_ok;
    logic        vpn_ok;

    assign tag      = tag_read[w];
    assign pasid_ok = (tag[TAG_PASID +: 20] == key_pasid) | (tag[TAG_PASID +: 20] == 20'd0);

    if (w == 3) begin : g_large
      assign vpn_ok = (tag[35:9] == key_vpn[35:9]);
    end else begin : g_small
      assign vpn_ok = (tag[35:0] == key_vpn);
    end

    assign way_hit[w] = tag[TAG_VALID] & pasid_ok & vpn_ok;
  end

  // lowest way first
  assign way_sel[0] = way_hit[0];
  assign way_sel[1] = way_hit[1] & ~way_hit[0];
  assign way_sel[2] = way_hit[2] & ~way_hit[1] & ~way_hit[0];
  assign way_sel[3] = way_hit[3] & ~way_hit[2] & ~way_hit[1] & ~way_hit[0];

  assign sel_ppn  = ({40{way_sel[0]}} & data_read[0][39:0])
                  | ({40{way_sel[1]}} & data_read[1][39:0])
                  | ({40{way_sel[2]}} & data_read[2][39:0])
                  | ({40{way_sel[3]}} & data_read[3][39:0]);
  assign sel_perm = ({3{way_sel[0]}} & data_read[0][42:40])
                  | ({3{way_sel[1]}} & data_read[1][42:40])
                  | ({3{way_sel[2]}} & data_read[2][42:40])
                  | ({3{way_sel[3]}} & data_read[3][42:40]);

  // --------------------------------------------------------------------------
  // Bank result register
  // --------------------------------------------------------------------------

  logic res_clk;

  clock_gate u_res_gate (
    .clk       (clk),
    .enable    (key_valid),
    .test_en   (test_en),
    .gated_clk (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_port <= key_port;
    res_hit  <= |way_hit;
    res_way3 <= way_sel[3];
    res_ppn  <= sel_ppn;
    res_perm <= sel_perm;
    res_way  <= way_sel[1] ? 2'd1 : (way_sel[2] ? 2'd2 : (way_sel[3] ? 2'd3 : 2'd0));
    res_set  <= key_vpn[7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= key_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Replacement state
  // --------------------------------------------------------------------------

  // Bit 1 set points at way 2, else bit 0 picks way 1 over way 0. A touch
  // of way 2 leaves the choice between ways 0 and 1 as it was.
  function automatic logic [1:0] plru_touch(input logic [1:0] bits, input logic [1:0] way);
    case (way)
      2'd0:    return 2'b11;
      2'd1:    return 2'b10;
      default: return {1'b0, bits[0]};
    endcase
  endfunction

  // Hits and page writes update the bits one cycle after they happen, from
  // registers, so the set decode starts from flops. The victim of a new
  // write looks through both registers and through the hit in R3, so it
  // sees the same bits as if every lookup that has left R2 had updated them
  // at once. Lookups still in R1 or R2 hold the write back (wr_wait).
  logic       hit_touch;
  logic       fill_touch;
  logic       hit_update;
  logic [7:0] hit_set;
  logic [1:0] hit_way;
  logic       fill_update;
  logic [7:0] fill_set;
  logic [1:0] fill_way;
  logic [1:0] set_plru;
  logic       touch_hit;
  logic       touch_res;
  logic       touch_fill;
  logic       pick_hit;
  logic       pick_res;
  logic       pick_fill;
  logic       last_high;
  logic       last_low;

  assign hit_touch  = res_valid & res_hit & ~res_way3;
  assign fill_touch = wr_go & ~pw_way3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_update  <= 1'b0;
      fill_update <= 1'b0;
    end else begin
      hit_update  <= hit_touch;
      fill_update <= fill_touch;
    end
  end

  always_ff @(posedge clk) begin
    hit_set  <= res_set;
    hit_way  <= res_way;
    fill_set <= pw_set;
    fill_way <= wr_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plru <= '0;
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (fill_update & (fill_set == 8'(s))) begin
          plru[s] <= plru_touch(plru[s], fill_way);
        end else if (hit_update & (hit_set == 8'(s))) begin
          plru[s] <= plru_touch(plru[s], hit_way);
        end
      end
    end
  end

  // The pending hit, the hit in R3 and the pending page write touch the set
  // in that order. Bit 1 comes from the latest touch and bit 0 from the
  // latest touch of way 0 or 1, both decided from registers, so the set's
  // own bits pass one multiplexer after their 256-way select.
  assign set_plru   = plru[pw_set];
  assign touch_hit  = hit_update & (hit_set == pw_set);
  assign touch_res  = hit_touch & (res_set == pw_set);
  assign touch_fill = fill_update & (fill_set == pw_set);
  assign pick_hit   = touch_hit & (hit_way < 2'd2);
  assign pick_res   = touch_res & (res_way < 2'd2);
  assign pick_fill  = touch_fill & (fill_way < 2'd2);

  assign last_high = touch_fill ? (fill_way < 2'd2) : (touch_res ? (res_way < 2'd2) : (hit_way < 2'd2));
  assign last_low  = pick_fill ? (fill_way == 2'd0) : (pick_res ? (res_way == 2'd0) : (hit_way == 2'd0));

  assign wr_plru[1] = (touch_fill | touch_res | touch_hit) ? last_high : set_plru[1];
  assign wr_plru[0] = (pick_fill | pick_res | pick_hit) ? last_low : set_plru[0];

  // --------------------------------------------------------------------------
  // Page writes
  // --------------------------------------------------------------------------

  // The fill unit holds an offered write stable until it is taken. The way
  // and the invalidation check are registered while the offer waits, so a
  // write is made from its second cycle on, and pw_ready comes from flops
  // alone. A write that matches the invalidation in progress is taken and
  // dropped.
  assign pw_ready = wr_checked & (wr_match | wr_slot);

  // The SRAM enables do not wait for pw_valid, which settles late. An offer
  // that was checked in the previous cycle is withdrawn only in the cycle in
  // which an invalidation starts, so inv_start stands in for it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_offered : assert (!wr_go || pw_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_checked <= 1'b0;
    end else begin
      wr_checked <= clear_done & pw_valid & ~(pw_valid & pw_ready);
    end
  end

  // A 4 KB write waits while a lookup of its set is in R1 or R2, since that
  // lookup's hit cannot reach the victim in time.
  always_ff @(posedge clk) begin
    wr_match <= inv_check & inv_match(pw_tag, inv_keep, inv_vpn, inv_pasid, inv_all, inv_keep_global);
    wr_way   <= pw_way3 ? 2'd3 : victim;
    wr_wait  <= ~pw_way3 & ((lookup_read & (lk_vpn_sel[7:0] == pw_set)) | (key_valid & (key_vpn[7:0] == pw_set)));
  end

  // a one-hot copy drives the SRAM enables, away from the replacement fan-out
  always_ff @(posedge clk) begin
    wr_way_sel[0] <= ~pw_way3 & (victim == 2'd0);
    wr_way_sel[1] <= ~pw_way3 & (victim == 2'd1);
    wr_way_sel[2] <= ~pw_way3 & (victim == 2'd2);
    wr_way_sel[3] <= pw_way3;
  end

  // --------------------------------------------------------------------------
  // Reset clearing sweep
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_set  <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'd255) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Invalidation sweep
  // --------------------------------------------------------------------------

  // A read of every set is compared in the next cycle, and each set with a
  // matching way joins a queue of two clearing writes. Reads stop while that
  // queue could overflow, so a sweep without matches reads one set per cycle.
  logic [3:0] sweep_hit;
  logic       pend_push;
  logic       pend_slot;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sweep_hit[w] = inv_match(tag_read[w], inv_keep, inv_vpn, inv_pasid, inv_all, inv_keep_global);
    end
  end

  assign pend_push = sweep_inflight & (|sweep_hit);
  assign pend_slot = (pend_valid[0] & ~(sweep_write_go & ~pend_head)) ? 1'b1 : 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_active       <= 1'b0;
      sweep_reads_done <= 1'b0;
      sweep_set        <= '0;
      sweep_inflight   <= 1'b0;
      pend_valid       <= '0;
    end else begin
      sweep_inflight <= sweep_read_go;

      if (sweep_read_go) begin
        sweep_inflight_set <= sweep_set;
        sweep_set          <= sweep_set + 8'd1;
        if (sweep_set == 8'd255) begin
          sweep_reads_done <= 1'b1;
        end
      end

      if (sweep_write_go) begin
        pend_valid[pend_head] <= 1'b0;
      end

      if (pend_push) begin
        pend_valid[pend_slot] <= 1'b1;
        pend_set[pend_slot]   <= sweep_inflight_set;
        pend_ways[pend_slot]  <= sweep_hit;
      end

      if (inv_start) begin
        inv_active       <= 1'b1;
        sweep_reads_done <= 1'b0;
        sweep_set        <= '0;
      end else if (inv_active & sweep_reads_done & ~sweep_inflight & ~|pend_valid) begin
        inv_active <= 1'b0;
      end
    end
  end

  assign sweep_done = ~inv_active;

  // --------------------------------------------------------------------------
  // Hold
  // --------------------------------------------------------------------------

  // An operation that has found the bank taken for two cycles lowers both
  // request readys until the lookups already accepted have drained. A free
  // cycle in which a page write waits for a lookup of its set keeps the
  // count, and with it the hold, so that lookups of one set cannot hold the
  // write back for ever.
  logic [1:0] wait_count;
  logic       op_blocked;
  logic       op_held;

  assign op_blocked = lk_go & ~clearing & (sweep_write_want | wr_want | sweep_read_want);
  assign op_held    = ~lk_go & wr_want & wr_wait & ~sweep_write_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (op_blocked) begin
      if (wait_count != 2'd2) begin
        wait_count <= wait_count + 2'd1;
      end
    end else if (!op_held) begin
      wait_count <= '0;
    end
  end

  assign hold = (wait_count == 2'd2);

endmodule

// ----------------------------------------------------------------------------
// iotlb.sv   range-and-page I/O TLB top level
// ----------------------------------------------------------------------------

module iotlb #(
  parameter int RANGE_ENTRIES = 10
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // request port 0
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [47:0]  req0_va,
  input  logic [19:0]  req0_pasid,
  input  logic [2:0]   req0_type,
  input  logic [8:0]   req0_tag,

  // request port 1
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [47:0]  req1_va,
  input  logic [19:0]  req1_pasid,
  input  logic [2:0]   req1_type,
  input  logic [8:0]   req1_tag,

  // response port 0
  output logic         rsp0_valid,
  input  logic         rsp0_ready,
  output logic [51:0]  rsp0_pa,
  output logic [2:0]   rsp0_perm,
  output logic [7:0]   rsp0_fault,
  output logic [8:0]   rsp0_tag,

  // response port 1
  output logic         rsp1_valid,
  input  logic         rsp1_ready,
  output logic [51:0]  rsp1_pa,
  output logic [2:0]   rsp1_perm,
  output logic [7:0]   rsp1_fault,
  output logic [8:0]   rsp1_tag,

  // walker
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [79:0]  miss_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  // invalidation
  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic [63:0]  inv_data,

  // register ring
  input  logic [33:0]  ring_in,
  output logic [33:0]  ring_out,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // scan_in is connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic core_ready_gate_n;
  logic ring_ready_gate_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n  (core_rst_sync_n),
    .gate_out_n (core_ready_gate_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n  (ring_rst_sync_n),
    .gate_out_n (ring_ready_gate_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------

  // configuration
  logic             cfg_request;
  logic [1:0]       cfg_hold;
  logic             cfg_ack;
  logic             cfg_enable;
  logic             cfg_range_en;
  logic             core_up;
  logic             tables_clear;

  // lookup
  logic [1:0]       req_ready_q;
  logic [1:0]       lk_go;
  logic [1:0][47:0] lk_va;
  logic [1:0][19:0] lk_pasid;
  logic [1:0][2:0]  lk_type;
  logic [1:0][8:0]  lk_tag;
  logic [1:0]       lk_epoch;
  logic [1:0]       lk_bypass;
  logic [1:0]       lk_range_en;
  logic [1:0][35:0] lk_vpn;
  logic [1:0][1:0][35:0] rl_vpn;
  logic [1:0][1:0][19:0] rl_pasid;
  logic [1:0]       range_go;
  logic [1:0]       bank_go;
  logic [1:0]       bank_port;
  logic             write_hold;

  // bank results
  logic [1:0]       bank_valid;
  logic [1:0]       bank_result_port;
  logic [1:0]       bank_hit;
  logic [1:0]       bank_way3;
  logic [1:0][39:0] bank_ppn;
  logic [1:0][2:0]  bank_perm;
  logic [1:0]       bank_hold;
  logic [1:0]       clear_done;

  // range results
  logic [1:0]       rt_hit;
  logic [1:0][39:0] rt_ppn;
  logic [1:0][2:0]  rt_perm;
  // attributes of a range hit are not part of the response
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][3:0]  rt_attr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             rt_hold;

  // misses and answers
  logic [1:0]       mq_valid;
  logic [1:0][35:0] mq_vpn;
  logic [1:0][19:0] mq_pasid;
  logic [1:0][11:0] mq_offset;
  logic [1:0][2:0]  mq_type;
  logic [1:0][8:0]  mq_tag;
  logic [1:0]       mq_epoch;
  logic [1:0]       ans_valid;
  logic [1:0][51:0] ans_pa;
  logic [1:0][2:0]  ans_perm;
  logic [1:0][7:0]  ans_fault;
  logic [1:0][8:0]  ans_tag;
  logic [1:0]       ans_epoch;
  logic [1:0]       ans_ready;
  logic [1:0]       ans_take;
  logic             epoch;
  logic             old_epoch_empty;

  // credit returns
  logic [1:0]       ret_slot;
  logic [1:0]       ret_word;
  logic [1:0]       xfer;
  logic [1:0]       xfer_epoch;

  // response pins
  logic [1:0]       rsp_valid;
  logic [1:0][51:0] rsp_pa;
  logic [1:0][2:0]  rsp_perm;
  logic [1:0][7:0]  rsp_fault;
  logic [1:0][8:0]  rsp_tag;

  // invalidation
  logic             inv_start;
  logic [35:0]      inv_vpn;
  logic [35:0]      inv_mask;
  logic [1:0][35:0] inv_keep;
  logic [19:0]      inv_pasid;
  logic             inv_all;
  logic             inv_keep_global;
  logic [1:0]       sweep_done;

  // page writes
  logic [1:0]       pw_valid;
  logic [1:0]       pw_way3;
  logic [1:0][7:0]  pw_set;
  logic [1:0][63:0] pw_tag;
  logic [1:0][63:0] pw_data;
  logic [1:0]       pw_ready;

  // range fill
  logic             rf_valid;
  logic             rf_ready;
  logic [35:0]      rf_first;
  logic [35:0]      rf_last;
  logic [36:0]      rf_before;
  logic [36:0]      rf_after;
  logic [39:0]      rf_offset;
  logic [19:0]      rf_pasid;
  logic [2:0]       rf_perm;
  logic [3:0]       rf_attr;

  // walk records
  logic [7:0]       walk_waiting;
  logic [7:0]       walk_stale;
  logic [2:0]       fq_walk;
  logic [17:0]      fq_walk_vpn;
  logic             fa_valid;
  logic [2:0]       fa_walk;
  logic [2:0]       fa_merge_walk;
  logic [35:0]      fa_vpn;
  logic [39:0]      fa_ppn;
  logic [2:0]       fa_perm;
  logic [3:0]       fa_status;

  logic             fill_ready_q;
  logic             inv_ready_q;
  logic             miss_valid_q;

  // --------------------------------------------------------------------------
  // Outgoing readys and valids
  // --------------------------------------------------------------------------

  // forced low without a clock from the moment core_rst_n falls
  assign miss_valid = miss_valid_q & core_ready_gate_n;
  assign req0_ready = req_ready_q[0] & core_ready_gate_n;
  assign req1_ready = req_ready_q[1] & core_ready_gate_n;
  assign fill_ready = fill_ready_q & core_ready_gate_n;
  assign inv_ready  = inv_ready_q & core_ready_gate_n;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  cfg_ring #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_cfg_ring (
    .clk           (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .gate_n        (ring_ready_gate_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .cfg_request   (cfg_request),
    .cfg_hold      (cfg_hold),
    .cfg_ack_async (cfg_ack),
    .core_up_async (core_up)
  );

  cfg_core u_cfg_core (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .cfg_request_async (cfg_request),
    .cfg_hold_async    (cfg_hold),
    .cfg_ack           (cfg_ack),
    .tables_clear      (tables_clear),
    .cfg_enable        (cfg_enable),
    .cfg_range_en      (cfg_range_en),
    .core_up           (core_up)
  );

  assign tables_clear = &clear_done;

  // --------------------------------------------------------------------------
  // Request front
  // --------------------------------------------------------------------------

  assign write_hold = rt_hold | (|bank_hold);
  assign ans_take   = ans_valid & ans_ready;

  req_front u_req_front (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_en         (scan_en),
    .req_valid       ({req1_valid, req0_valid}),
    .req_va          ({req1_va, req0_va}),
    .req_pasid       ({req1_pasid, req0_pasid}),
    .req_type        ({req1_type, req0_type}),
    .req_tag         ({req1_tag, req0_tag}),
    .req_ready_q     (req_ready_q),
    .cfg_enable      (cfg_enable),
    .cfg_range_en    (cfg_range_en),
    .core_up         (core_up),
    .write_hold      (write_hold),
    .epoch           (epoch),
    .old_epoch_empty (old_epoch_empty),
    .ret_slot        (ret_slot),
    .ret_word        (ret_word),
    .xfer            (xfer),
    .xfer_epoch      (xfer_epoch),
    .ans_valid       (ans_valid),
    .ans_ready       (ans_ready),
    .lk_go           (lk_go),
    .lk_va           (lk_va),
    .lk_pasid        (lk_pasid),
    .lk_type         (lk_type),
    .lk_tag          (lk_tag),
    .lk_epoch        (lk_epoch),
    .lk_bypass       (lk_bypass),
    .lk_range_en     (lk_range_en),
    .rl_vpn          (rl_vpn),
    .rl_pasid        (rl_pasid),
    .bank_go         (bank_go),
    .bank_port       (bank_port)
  );

  assign lk_vpn[0] = lk_va[0][47:12];
  assign lk_vpn[1] = lk_va[1][47:12];

  // --------------------------------------------------------------------------
  // Page TLB banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_bank
    page_bank u_page_bank (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .test_en    (scan_en),
      .lk_go      (bank_go[b]),
      .lk_port    (bank_port[b]),
      .lk_vpn     (lk_vpn),
      .lk_pasid   (lk_pasid),
      .lk_bypass  (lk_bypass),
      .res_valid  (bank_valid[b]),
      .res_port   (bank_result_port[b]),
      .res_hit    (bank_hit[b]),
      .res_way3   (bank_way3[b]),
      .res_ppn    (bank_ppn[b]),
      .res_perm   (bank_perm[b]),
      .pw_valid   (pw_valid[b]),
      .pw_way3    (pw_way3[b]),
      .pw_set     (pw_set[b]),
      .pw_tag     (pw_tag[b]),
      .pw_data    (pw_data[b]),
      .pw_ready   (pw_ready[b]),
      .inv_start  (inv_start),
      .inv_vpn    (inv_vpn),
      .inv_keep   (inv_keep[b]),
      .inv_pasid  (inv_pasid),
      .inv_all    (inv_all),
      .inv_keep_global (inv_keep_global),
      .sweep_done (sweep_done[b]),
      .clear_done (clear_done[b]),
      .hold       (bank_hold[b])
    );
  end

  // --------------------------------------------------------------------------
  // Range TLB
  // --------------------------------------------------------------------------

  assign range_go = lk_go & ~lk_bypass;

  range_tlb #(
    .ENTRIES (RANGE_ENTRIES)
  ) u_range_tlb (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_en     (scan_en),
    .lk_go       (range_go),
    .lk_vpn      (rl_vpn),
    .lk_pasid    (rl_pasid),
    .lk_range_en (lk_range_en),
    .rt_hit      (rt_hit),
    .rt_ppn      (rt_ppn),
    .rt_perm     (rt_perm),
    .rt_attr     (rt_attr),
    .rt_hold     (rt_hold),
    .rf_valid    (rf_valid),
    .rf_ready    (rf_ready),
    .rf_first    (rf_first),
    .rf_last     (rf_last),
    .rf_before   (rf_before),
    .rf_after    (rf_after),
    .rf_offset   (rf_offset),
    .rf_pasid    (rf_pasid),
    .rf_perm     (rf_perm),
    .rf_attr     (rf_attr),
    .inv_start   (inv_start),
    .inv_vpn     (inv_vpn),
    .inv_mask    (inv_mask),
    .inv_pasid   (inv_pasid),
    .inv_all     (inv_all),
    .inv_keep_global (inv_keep_global)
  );

  // --------------------------------------------------------------------------
  // Response path
  // --------------------------------------------------------------------------

  rsp_path u_rsp_path (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_en    (scan_en),
    .lk_go      (lk_go),
    .lk_va      (lk_va),
    .lk_pasid   (lk_pasid),
    .lk_type    (lk_type),
    .lk_tag     (lk_tag),
    .lk_epoch   (lk_epoch),
    .lk_bypass  (lk_bypass),
    .bank_valid (bank_valid),
    .bank_port  (bank_result_port),
    .bank_hit   (bank_hit),
    .bank_way3  (bank_way3),
    .bank_ppn   (bank_ppn),
    .bank_perm  (bank_perm),
    .rt_hit     (rt_hit),
    .rt_ppn     (rt_ppn),
    .rt_perm    (rt_perm),
    .mq_valid   (mq_valid),
    .mq_vpn     (mq_vpn),
    .mq_pasid   (mq_pasid),
    .mq_offset  (mq_offset),
    .mq_type    (mq_type),
    .mq_tag     (mq_tag),
    .mq_epoch   (mq_epoch),
    .ans_take   (ans_take),
    .ans_pa     (ans_pa),
    .ans_perm   (ans_perm),
    .ans_fault  (ans_fault),
    .ans_tag    (ans_tag),
    .ans_epoch  (ans_epoch),
    .ret_slot   (ret_slot),
    .ret_word   (ret_word),
    .xfer       (xfer),
    .xfer_epoch (xfer_epoch),
    .rsp_valid  (rsp_valid),
    .rsp_ready  ({rsp1_ready, rsp0_ready}),
    .rsp_pa     (rsp_pa),
    .rsp_perm   (rsp_perm),
    .rsp_fault  (rsp_fault),
    .rsp_tag    (rsp_tag)
  );

  assign rsp0_valid = rsp_valid[0] & core_ready_gate_n;
  assign rsp0_pa    = rsp_pa[0];
  assign rsp0_perm  = rsp_perm[0];
  assign rsp0_fault = rsp_fault[0];
  assign rsp0_tag   = rsp_tag[0];
  assign rsp1_valid = rsp_valid[1] & core_ready_gate_n;
  assign rsp1_pa    = rsp_pa[1];
  assign rsp1_perm  = rsp_perm[1];
  assign rsp1_fault = rsp_fault[1];
  assign rsp1_tag   = rsp_tag[1];

  // --------------------------------------------------------------------------
  // Fill unit
  // --------------------------------------------------------------------------

  fill_unit u_fill_unit (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_en      (scan_en),
    .core_up      (core_up),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready_q),
    .fill_data    (fill_data),
    .pw_valid     (pw_valid),
    .pw_way3      (pw_way3),
    .pw_set       (pw_set),
    .pw_tag       (pw_tag),
    .pw_data      (pw_data),
    .pw_ready     (pw_ready),
    .rf_valid     (rf_valid),
    .rf_ready     (rf_ready),
    .rf_first     (rf_first),
    .rf_last      (rf_last),
    .rf_before    (rf_before),
    .rf_after     (rf_after),
    .rf_offset    (rf_offset),
    .rf_pasid     (rf_pasid),
    .rf_perm      (rf_perm),
    .rf_attr      (rf_attr),
    .walk_waiting (walk_waiting),
    .walk_stale   (walk_stale),
    .inv_start    (inv_start),
    .fq_walk      (fq_walk),
    .fq_walk_vpn  (fq_walk_vpn),
    .fa_valid     (fa_valid),
    .fa_walk      (fa_walk),
    .fa_merge_walk (fa_merge_walk),
    .fa_vpn       (fa_vpn),
    .fa_ppn       (fa_ppn),
    .fa_perm      (fa_perm),
    .fa_status    (fa_status)
  );

  // --------------------------------------------------------------------------
  // Miss queue and invalidation engine
  // --------------------------------------------------------------------------

  miss_queue u_miss_queue (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_en         (scan_en),
    .core_up         (core_up),
    .mq_valid        (mq_valid),
    .mq_vpn          (mq_vpn),
    .mq_pasid        (mq_pasid),
    .mq_offset       (mq_offset),
    .mq_type         (mq_type),
    .mq_tag          (mq_tag),
    .mq_epoch        (mq_epoch),
    .ans_valid       (ans_valid),
    .ans_pa          (ans_pa),
    .ans_perm        (ans_perm),
    .ans_fault       (ans_fault),
    .ans_tag         (ans_tag),
    .ans_epoch       (ans_epoch),
    .ans_ready       (ans_ready),
    .epoch           (epoch),
    .old_epoch_empty (old_epoch_empty),
    .inv_start       (inv_start),
    .inv_vpn         (inv_vpn),
    .inv_mask        (inv_mask),
    .inv_keep        (inv_keep),
    .inv_pasid       (inv_pasid),
    .inv_all         (inv_all),
    .inv_keep_global (inv_keep_global),
    .sweep_done      (sweep_done),
    .walk_waiting    (walk_waiting),
    .walk_stale      (walk_stale),
    .fq_walk         (fq_walk),
    .fq_walk_vpn     (fq_walk_vpn),
    .fa_valid        (fa_valid),
    .fa_walk         (fa_walk),
    .fa_merge_walk   (fa_merge_walk),
    .fa_vpn          (fa_vpn),
    .fa_ppn          (fa_ppn),
    .fa_perm         (fa_perm),
    .fa_status       (fa_status),
    .miss_valid      (miss_valid_q),
    .miss_ready      (miss_ready),
    .miss_data       (miss_data),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready_q),
    .inv_data        (inv_data)
  );

endmodule

// ----------------------------------------------------------------------------
// miss_queue.sv   miss slots, walk records and invalidation engine
// ----------------------------------------------------------------------------

module miss_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              core_up,

  // misses from R4
  input  logic [1:0]        mq_valid,
  input  logic [1:0][35:0]  mq_vpn,
  input  logic [1:0][19:0]  mq_pasid,
  input  logic [1:0][11:0]  mq_offset,
  input  logic [1:0][2:0]   mq_type,
  input  logic [1:0][8:0]   mq_tag,
  input  logic [1:0]        mq_epoch,

  // answers to the response path
  output logic [1:0]        ans_valid,
  output logic [1:0][51:0]  ans_pa,
  output logic [1:0][2:0]   ans_perm,
  output logic [1:0][7:0]   ans_fault,
  output logic [1:0][8:0]   ans_tag,
  output logic [1:0]        ans_epoch,
  input  logic [1:0]        ans_ready,

  // invalidation to the tables
  output logic              epoch,
  input  logic              old_epoch_empty,
  output logic              inv_start,
  output logic [35:0]       inv_vpn,
  output logic [35:0]       inv_mask,
  output logic [1:0][35:0]  inv_keep,
  output logic [19:0]       inv_pasid,
  output logic              inv_all,
  output logic              inv_keep_global,
  input  logic [1:0]        sweep_done,

  // walker pins
  output logic              miss_valid,
  input  logic              miss_ready,
  output logic [79:0]       miss_data,

  // invalidation pins
  input  logic              inv_valid,
  output logic              inv_ready,
  input  logic [63:0]       inv_data,

  // fill unit
  output logic [7:0]        walk_waiting,
  output logic [7:0]        walk_stale,
  input  logic [2:0]        fq_walk,
  output logic [17:0]       fq_walk_vpn,
  input  logic              fa_valid,
  input  logic [2:0]        fa_walk,
  input  logic [2:0]        fa_merge_walk,
  input  logic [35:0]       fa_vpn,
  input  logic [39:0]       fa_ppn,
  input  logic [2:0]        fa_perm,
  input  logic [3:0]        fa_status
);

  localparam int SLOTS = 12;

  localparam logic [1:0] WALK_FREE      = 2'd0;
  localparam logic [1:0] WALK_QUEUED    = 2'd1;
  localparam logic [1:0] WALK_SENT      = 2'd2;
  localparam logic [1:0] WALK_ANSWERING = 2'd3;

  // --------------------------------------------------------------------------
  // Miss slots
  // --------------------------------------------------------------------------

  logic [1:0]       candidate_valid;
  logic [1:0][SLOTS-1:0] candidate_grant;
  logic [1:0][35:0] claim_vpn;
  logic [1:0][19:0] claim_pasid;
  logic [1:0][2:0]  claim_type;
  logic [1:0][7:0]  walk_referenced;
  logic [1:0][2:0]  answer_walk;
  logic [1:0][11:0] answer_offset;
  logic [1:0][2:0]  answer_type;

  logic             attach_q;
  logic             attach_port_q;
  logic [1:0][SLOTS-1:0] attach_select_q;
  logic [35:0]      attach_vpn;
  logic [19:0]      attach_pasid;
  logic [2:0]       attach_type;
  logic             attach_done;
  logic [2:0]       attach_walk;
  logic [1:0]       claim_attached;

  logic             fill_merge;
  logic [35:0]      fill_vpn;
  logic [19:0]      fill_pasid;

  logic [7:0]       walk_answering;

  for (genvar p = 0; p < 2; p++) begin : g_port
    miss_slots #(
      .SLOTS (SLOTS)
    ) u_slots (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_en         (test_en),
      .enter_valid     (mq_valid[p]),
      .enter_vpn       (mq_vpn[p]),
      .enter_pasid     (mq_pasid[p]),
      .enter_offset    (mq_offset[p]),
      .enter_type      (mq_type[p]),
      .enter_tag       (mq_tag[p]),
      .enter_epoch     (mq_epoch[p]),
      .candidate_valid (candidate_valid[p]),
      .candidate_grant (candidate_grant[p]),
      .claim_select    (attach_select_q[p]),
      .claim_vpn       (claim_vpn[p]),
      .claim_pasid     (claim_pasid[p]),
      .claim_type      (claim_type[p]),
      .attach_valid    (attach_done & (attach_port_q == p[0])),
      .attach_walk     (attach_walk),
      .claim_attached  (claim_attached[p]),
      .fill_valid      (fill_merge),
      .fill_walk       (fa_merge_walk),
      .fill_vpn        (fill_vpn),
      .fill_pasid      (fill_pasid),
      .walk_answering  (walk_answering),
      .walk_referenced (walk_referenced[p]),
      .answer_valid    (ans_valid[p]),
      .answer_walk     (answer_walk[p]),
      .answer_offset   (answer_offset[p]),
      .answer_type     (answer_type[p]),
      .answer_tag      (ans_tag[p]),
      .answer_epoch    (ans_epoch[p]),
      .answer_ready    (ans_ready[p])
    );
  end

  // --------------------------------------------------------------------------
  // Attach register
  // --------------------------------------------------------------------------

  // A slot spends two cycles in the attach register: the first compares its
  // key with the walk records into a registered match vector, the second
  // merges or allocates. The next slot is compared only after the decision,
  // so a walk allocated for one slot is seen by the next, and two misses of
  // one page never start two walks that are not stale.
  logic       attach_turn;
  logic       attach_pick;
  logic       attach_phase_q;
  logic       attach_load;
  logic [7:0] match_q;

  assign attach_pick = candidate_valid[attach_turn] ? attach_turn : ~attach_turn;
  assign attach_load = ~attach_q | (attach_phase_q & ~inv_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attach_q       <= 1'b0;
      attach_phase_q <= 1'b0;
      attach_turn    <= 1'b0;
    end else if (attach_load) begin
      attach_q       <= |candidate_valid;
      attach_phase_q <= 1'b0;
      if (|candidate_valid) begin
        attach_turn <= ~attach_pick;
      end
    end else begin
      attach_phase_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (attach_load & (|candidate_valid)) begin
      attach_port_q <= attach_pick;
    end
  end

  // one-hot slot select per port, all zero when the register is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attach_select_q <= '0;
    end else if (attach_load) begin
      attach_select_q[0] <= (|candidate_valid & ~attach_pick) ? candidate_grant[0] : '0;
      attach_select_q[1] <= (|candidate_valid &  attach_pick) ? candidate_grant[1] : '0;
    end
  end

  assign attach_vpn   = claim_vpn[0] | claim_vpn[1];
  assign attach_pasid = claim_pasid[0] | claim_pasid[1];
  assign attach_type  = claim_type[0] | claim_type[1];

  // --------------------------------------------------------------------------
  // Walk match and allocation
  // --------------------------------------------------------------------------

  logic [1:0]  walk_state [8];
  logic [39:0] walk_page  [8];
  logic [19:0] walk_pasid [8];
  logic [2:0]  walk_type  [8];
  logic [2:0]  walk_perm  [8];
  logic [3:0]  walk_status [8];
  logic [7:0]  walk_free;
  logic [7:0]  walk_open;
  logic [7:0]  walk_match;
  logic [7:0]  match_live;
  logic [7:0]  match_grant;
  logic [7:0]  free_grant;
  logic [2:0]  match_index;
  logic [2:0]  free_index;
  logic        match_any;
  logic        free_any;
  logic        attach_go;
  logic        allocate;
  logic        merge;

  for (genvar w = 0; w < 8; w++) begin : g_walk_match
    assign walk_free[w]      = (walk_state[w] == WALK_FREE);
    assign walk_open[w]      = (walk_state[w] == WALK_QUEUED) | (walk_state[w] == WALK_SENT);
    assign walk_waiting[w]   = (walk_state[w] == WALK_SENT);
    assign walk_answering[w] = (walk_state[w] == WALK_ANSWERING);
    assign walk_match[w]     = walk_open[w] & ~walk_stale[w]
                             & (walk_page[w][35:0] == attach_vpn)
                             & (walk_pasid[w] == attach_pasid);
  end

  // A walk handed its fill or marked stale since the compare takes no merge
  always_ff @(posedge clk) begin
    match_q <= walk_match;
  end

  assign match_live = match_q & walk_open & ~walk_stale;

  lowest_one #(
    .WIDTH      (8),
    .INDEX_BITS (3)
  ) u_match (
    .request (match_live),
    .grant   (match_grant),
    .index   (match_index),
    .any     (match_any)
  );

  lowest_one #(
    .WIDTH      (8),
    .INDEX_BITS (3)
  ) u_free (
    .request (walk_free),
    .grant   (free_grant),
    .index   (free_index),
    .any     (free_any)
  );

  // Nothing is attached in the cycle in which an invalidation marks walks.
  // A slot merged by a fill since its compare is left as it is.
  assign attach_go   = attach_q & attach_phase_q & ~inv_start
                     & ~claim_attached[0] & ~claim_attached[1];
  assign merge       = attach_go & match_any;
  assign allocate    = attach_go & ~match_any & free_any;
  assign attach_done = merge | allocate;
  assign attach_walk = match_any ? match_index : free_index;

  // --------------------------------------------------------------------------
  // Walk request queue and pins
  // --------------------------------------------------------------------------

  logic [2:0] send_queue [8];
  logic [2:0] send_head;
  logic [2:0] send_tail;
  logic [3:0] send_count;
  logic [2:0] send_walk;
  logic       send_clk;
  logic       miss_load;
  logic       miss_sent;
  logic       miss_q;
  logic [61:0] miss_word;
  logic       miss_clk;

  assign send_walk = send_queue[send_head];
  assign miss_sent = miss_q & miss_ready;
  assign miss_load = (send_count != 4'd0) & (~miss_q | miss_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_head  <= '0;
      send_tail  <= '0;
      send_count <= '0;
      miss_q     <= 1'b0;
    end else begin
      if (allocate) begin
        send_tail <= send_tail + 3'd1;
      end
      if (miss_load) begin
        send_head <= send_head + 3'd1;
      end
      send_count <= send_count + 4'(allocate) - 4'(miss_load);

      if (miss_load) begin
        miss_q <= 1'b1;
      end else if (miss_ready) begin
        miss_q <= 1'b0;
      end
    end
  end

  clock_gate u_send_gate (
    .clk       (clk),
    .enable    (allocate),
    .test_en   (test_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_queue[send_tail] <= free_index;
  end

  clock_gate u_miss_gate (
    .clk       (clk),
    .enable    (miss_load),
    .test_en   (test_en),
    .gated_clk (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_word <= {walk_type[send_walk], send_walk, walk_pasid[send_walk], walk_page[send_walk][35:0]};
  end

  assign miss_valid = miss_q;
  assign miss_data  = {18'd0, miss_word};

  // --------------------------------------------------------------------------
  // Invalidation pins and engine
  // --------------------------------------------------------------------------

  localparam logic [1:0] INV_IDLE  = 2'd0;
  localparam logic [1:0] INV_SWEEP = 2'd1;
  localparam logic [1:0] INV_DRAIN = 2'd2;
  localparam logic [1:0] INV_DONE  = 2'd3;

  logic [1:0]  inv_state;
  logic        inv_held;
  logic [63:0] inv_word;
  logic [5:0]  inv_size;
  logic        inv_load;
  logic        inv_clk;
  logic        inv_ready_q;
  logic        epoch_q;
  logic [7:0]  stale_live;

  // The pin register holds the invalidation until it completes
  assign inv_load = (inv_state == INV_IDLE) & ~inv_held;

  clock_gate u_inv_gate (
    .clk       (clk),
    .enable    (inv_load),
    .test_en   (test_en),
    .gated_clk (inv_clk)
  );

  // Bit 63 is KEEP_GLOBAL, behind the same clock gate as the other bits
  always_ff @(posedge inv_clk) begin
    inv_word <= inv_data;
  end

  // The size is decoded into page-number masks as the invalidation is held,
  // in one copy for the range TLB and one for each page bank, so that no
  // size bit drives the compares of all three tables (third full pass,
  // detailed route R12: every failing endpoint started at one size bit).
  // keep stops synthesis from merging the copies.
  (* keep *) logic [35:0]      inv_mask_q;
  (* keep *) logic [1:0][35:0] inv_keep_q;

  always_ff @(posedge inv_clk) begin
    for (int i = 0; i < 36; i++) begin
      inv_mask_q[i]    <= (inv_data[61:56] > 6'(i));
      inv_keep_q[0][i] <= (inv_data[61:56] <= 6'(i));
      inv_keep_q[1][i] <= (inv_data[61:56] <= 6'(i));
    end
  end

  assign inv_mask = inv_mask_q;
  assign inv_keep = inv_keep_q;

  assign inv_vpn   = inv_word[35:0];
  assign inv_pasid = inv_word[55:36];
  assign inv_size  = inv_word[61:56];
  assign inv_all   = inv_word[62];
  assign inv_keep_global = inv_word[63];

  // inv_start fans out to the range TLB, both page banks and the fill unit,
  // so it comes straight from a flop set one cycle ahead. An invalidation
  // held before core_up therefore starts one cycle after core_up rises.
  logic inv_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_start_q <= 1'b0;
    end else begin
      inv_start_q <= (inv_state == INV_IDLE) & ~inv_start_q & core_up
                   & (inv_held | inv_valid);
    end
  end

  assign inv_start = inv_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_state   <= INV_IDLE;
      inv_held    <= 1'b0;
      inv_ready_q <= 1'b0;
      epoch_q     <= 1'b0;
    end else begin
      inv_ready_q <= 1'b0;
      case (inv_state)
        INV_IDLE: begin
          if (inv_load) begin
            inv_held <= inv_valid;
          end
          if (inv_start) begin
            inv_state <= INV_SWEEP;
          end
        end
        INV_SWEEP: begin
          if (&sweep_done) begin
            epoch_q   <= ~epoch_q;
            inv_state <= INV_DRAIN;
          end
        end
        INV_DRAIN: begin
          if (old_epoch_empty & ~|stale_live) begin
            inv_ready_q <= 1'b1;
            inv_state   <= INV_DONE;
          end
        end
        default: begin
          inv_held  <= 1'b0;
          inv_state <= INV_IDLE;
        end
      endcase
    end
  end

  assign epoch     = epoch_q;
  assign inv_ready = inv_ready_q;

  // walk compare on 1 GB regions
  logic [35:18] region_mask;
  logic [7:0]   walk_inv_match;

  for (genvar i = 18; i < 36; i++) begin : g_region_mask
    assign region_mask[i] = (inv_size > 6'(i));
  end

  for (genvar w = 0; w < 8; w++) begin : g_walk_inv
    assign walk_inv_match[w] = walk_open[w]
                             & ~|((walk_page[w][35:18] ^ inv_vpn[35:18]) & ~region_mask)
                             & (inv_all | (inv_pasid == 20'd0) | (walk_pasid[w] == inv_pasid));
    assign stale_live[w]     = walk_stale[w] & ~walk_free[w];
  end

  // --------------------------------------------------------------------------
  // Walk records
  // --------------------------------------------------------------------------

  for (genvar w = 0; w < 8; w++) begin : g_walk
    logic        walk_clk;
    logic        allocate_here;
    logic        fill_here;
    logic [1:0]  state;
    logic        stale;
    logic [39:0] page;
    logic [19:0] pasid;
    logic [2:0]  access;
    logic [2:0]  perm;
    logic [3:0]  status;

    assign allocate_here = allocate & free_grant[w];
    assign fill_here     = fa_valid & (fa_walk == 3'(w));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= WALK_FREE;
        stale <= 1'b0;
      end else begin
        case (state)
          WALK_FREE: begin
            if (allocate_here) begin
              state <= WALK_QUEUED;
            end
          end
          WALK_QUEUED: begin
            if (miss_sent & (miss_word[58:56] == 3'(w))) begin
              state <= WALK_SENT;
            end
          end
          WALK_SENT: begin
            if (fill_here) begin
              state <= WALK_ANSWERING;
            end
          end
          default: begin
            if (~walk_referenced[0][w] & ~walk_referenced[1][w]) begin
              state <= WALK_FREE;
            end
          end
        endcase

        if (allocate_here) begin
          stale <= 1'b0;
        end else if (inv_start & walk_inv_match[w]) begin
          stale <= 1'b1;
        end
      end
    end

    clock_gate u_walk_gate (
      .clk       (clk),
      .enable    (allocate_here | fill_here),
      .test_en   (test_en),
      .gated_clk (walk_clk)
    );

    // The page field holds the VA page until the fill and the PA page of the
    // answer after it, because the VA page is no longer needed then.
    always_ff @(posedge walk_clk) begin
      if (allocate_here) begin
        page   <= {4'h0, attach_vpn};
        pasid  <= attach_pasid;
        access <= attach_type;
      end else begin
        page   <= fa_ppn;
        perm   <= fa_perm;
        status <= fa_status;
      end
    end

    assign walk_state[w]  = state;
    assign walk_stale[w]  = stale;
    assign walk_page[w]   = page;
    assign walk_pasid[w]  = pasid;
    assign walk_type[w]   = access;
    assign walk_perm[w]   = perm;
    assign walk_status[w] = status;
  end

  assign fq_walk_vpn = walk_page[fq_walk][17:0];

  // Key of the walk handed its fill. The VA page comes from the fill unit's
  // registers, because a select of the walk records' page fields missed
  // setup by 107 ps at global route (run N8). A stale walk, or one marked
  // stale at this edge, takes no merges.
  assign fill_vpn   = fa_vpn;
  assign fill_pasid = walk_pasid[fa_merge_walk];
  assign fill_merge = fa_valid & ~walk_stale[fa_merge_walk]
                    & ~(inv_start & walk_inv_match[fa_merge_walk]);

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : g_answer
    logic [39:0] page;
    logic [2:0]  perm;
    logic [3:0]  status;
    logic        translation_fault;
    logic        permission_fault;

    assign page   = walk_page[answer_walk[p]];
    assign perm   = walk_perm[answer_walk[p]];
    assign status = walk_status[answer_walk[p]];

    // A translation fault gives no address and no permission fault
    assign translation_fault = (status != 4'd0);
    assign permission_fault  = ~translation_fault & |(answer_type[p] & ~perm);

    assign ans_pa[p]    = translation_fault ? 52'd0 : {page, answer_offset[p]};
    assign ans_perm[p]  = translation_fault ? 3'd0 : perm;
    assign ans_fault[p] = {2'b00, status, translation_fault, permission_fault};
  end

endmodule

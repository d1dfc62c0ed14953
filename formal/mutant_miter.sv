// ----------------------------------------------------------------------------
// mutant_miter.sv   miss queue and fill unit against a mutated copy
// ----------------------------------------------------------------------------

bind miss_queue walk_facts u_walk_facts (.*);

module mutant_miter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_up,

  input  logic [1:0]        mq_valid,
  input  logic [1:0][35:0]  mq_vpn,
  input  logic [1:0][19:0]  mq_pasid,
  input  logic [1:0][11:0]  mq_offset,
  input  logic [1:0][2:0]   mq_type,
  input  logic [1:0][8:0]   mq_tag,
  input  logic [1:0]        mq_epoch,
  input  logic [1:0]        ans_ready,
  input  logic              old_epoch_empty,
  input  logic [1:0]        sweep_done,
  input  logic              miss_ready,
  input  logic              inv_valid,
  input  logic [63:0]       inv_data,

  input  logic              fill_valid,
  input  logic [127:0]      fill_data,
  input  logic [1:0]        pw_ready,
  input  logic              rf_ready
);

  localparam logic [1:0] WALK_QUEUED = 2'd1;

  // Functional mode. Scan enable opens every clock gate, which the RTL
  // leaves to the scan chains inserted later.
  logic test_en;

  assign test_en = 1'b0;

  queue_fill #(.MUTANT(1'b0)) gold (.*);
  queue_fill #(.MUTANT(1'b1)) mutant (.*);

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    if (!first) begin
      answer_out : assert ({gold.ans_valid, gold.ans_pa, gold.ans_perm, gold.ans_fault, gold.ans_tag, gold.ans_epoch}
                          == {mutant.ans_valid, mutant.ans_pa, mutant.ans_perm, mutant.ans_fault, mutant.ans_tag, mutant.ans_epoch});
      table_clear_out : assert ({gold.epoch, gold.inv_start, gold.inv_vpn, gold.inv_mask, gold.inv_keep, gold.inv_pasid, gold.inv_all, gold.inv_keep_global}
                               == {mutant.epoch, mutant.inv_start, mutant.inv_vpn, mutant.inv_mask, mutant.inv_keep, mutant.inv_pasid, mutant.inv_all, mutant.inv_keep_global});
      miss_out : assert ({gold.miss_valid, gold.miss_data} == {mutant.miss_valid, mutant.miss_data});
      inv_ready_out : assert (gold.inv_ready == mutant.inv_ready);
      walk_out : assert ({gold.walk_waiting, gold.walk_stale, gold.fq_walk_vpn}
                        == {mutant.walk_waiting, mutant.walk_stale, mutant.fq_walk_vpn});
      fill_ready_out : assert (gold.fill_ready == mutant.fill_ready);
      page_write_out : assert ({gold.pw_valid, gold.pw_way3, gold.pw_set, gold.pw_tag, gold.pw_data}
                              == {mutant.pw_valid, mutant.pw_way3, mutant.pw_set, mutant.pw_tag, mutant.pw_data});
      range_fill_out : assert ({gold.rf_valid, gold.rf_first, gold.rf_last, gold.rf_before, gold.rf_after,
                                  gold.rf_offset, gold.rf_pasid, gold.rf_perm, gold.rf_attr}
                              == {mutant.rf_valid, mutant.rf_first, mutant.rf_last, mutant.rf_before, mutant.rf_after,
                                  mutant.rf_offset, mutant.rf_pasid, mutant.rf_perm, mutant.rf_attr});
      fill_answer_out : assert ({gold.fq_walk, gold.fa_valid, gold.fa_walk, gold.fa_merge_walk, gold.fa_vpn, gold.fa_ppn, gold.fa_perm, gold.fa_status}
                               == {mutant.fq_walk, mutant.fa_valid, mutant.fa_walk, mutant.fa_merge_walk, mutant.fa_vpn, mutant.fa_ppn, mutant.fa_perm, mutant.fa_status});
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Both copies start from one arbitrary state, and every register except
  // the mutated field stays equal. The mutated field is equal while its
  // record is queued, which is when the walk request register reads it.
  logic [7:0]  record_equal;
  logic [1:0]  slots_equal;
  logic        queue_equal;
  logic        fill_equal;
  logic        state_equal;

  for (genvar w = 0; w < 8; w++) begin : g_walk
    logic access_equal;

    assign access_equal = gold.g_queue.u_miss_queue.g_walk[w].access
                       == mutant.g_queue.u_miss_queue.g_walk[w].access;

    assign record_equal[w] = (gold.g_queue.u_miss_queue.g_walk[w].state  == mutant.g_queue.u_miss_queue.g_walk[w].state)
                         & (gold.g_queue.u_miss_queue.g_walk[w].stale  == mutant.g_queue.u_miss_queue.g_walk[w].stale)
                         & (gold.g_queue.u_miss_queue.g_walk[w].page   == mutant.g_queue.u_miss_queue.g_walk[w].page)
                         & (gold.g_queue.u_miss_queue.g_walk[w].pasid  == mutant.g_queue.u_miss_queue.g_walk[w].pasid)
                         & (gold.g_queue.u_miss_queue.g_walk[w].perm   == mutant.g_queue.u_miss_queue.g_walk[w].perm)
                         & (gold.g_queue.u_miss_queue.g_walk[w].status == mutant.g_queue.u_miss_queue.g_walk[w].status)
                         & ((w == 1) ? (access_equal | (gold.g_queue.u_miss_queue.g_walk[w].state != WALK_QUEUED))
                                     : access_equal);

    always_comb begin
      if (first) begin
        assume (access_equal);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [11:0] slot_equal;
    logic [65:0] order_equal;
    logic        answer_equal;

    for (genvar s = 0; s < 12; s++) begin : g_slot
      assign slot_equal[s] = (gold.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].valid    == mutant.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].valid)
                           & (gold.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].attached == mutant.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].attached)
                           & (gold.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].walk     == mutant.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].walk)
                           & (gold.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].vpn      == mutant.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].vpn)
                           & (gold.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].pasid    == mutant.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].pasid)
                           & (gold.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].offset   == mutant.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].offset)
                           & (gold.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].access   == mutant.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].access)
                           & (gold.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].tag      == mutant.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].tag)
                           & (gold.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].epoch    == mutant.g_queue.u_miss_queue.g_port[p].u_slots.g_slot[s].epoch);
    end

    for (genvar i = 0; i < 12; i++) begin : g_row
      for (genvar j = i + 1; j < 12; j++) begin : g_pair
        localparam int PAIR = i * 12 - (i * (i + 1)) / 2 + (j - i - 1);

        assign order_equal[PAIR] = gold.g_queue.u_miss_queue.g_port[p].u_slots.u_age.g_row[i].g_pair[j].earlier
                                == mutant.g_queue.u_miss_queue.g_port[p].u_slots.u_age.g_row[i].g_pair[j].earlier;
      end
    end

    assign answer_equal = (gold.g_queue.u_miss_queue.g_port[p].u_slots.answer_q      == mutant.g_queue.u_miss_queue.g_port[p].u_slots.answer_q)
                        & (gold.g_queue.u_miss_queue.g_port[p].u_slots.answer_slot_q == mutant.g_queue.u_miss_queue.g_port[p].u_slots.answer_slot_q)
                        & (gold.g_queue.u_miss_queue.g_port[p].u_slots.answer_walk_q == mutant.g_queue.u_miss_queue.g_port[p].u_slots.answer_walk_q);

    assign slots_equal[p] = (&slot_equal) & (&order_equal) & answer_equal;

    // The answer register names one of the 12 slots
    always_comb begin
      if (!first) begin
        answer_slot_range : assert (gold.g_queue.u_miss_queue.g_port[p].u_slots.answer_slot_q < 4'd12);
      end
    end
  end

  logic [7:0] send_entry_equal;

  for (genvar i = 0; i < 8; i++) begin : g_send
    assign send_entry_equal[i] = gold.g_queue.u_miss_queue.send_queue[i] == mutant.g_queue.u_miss_queue.send_queue[i];
  end

  assign queue_equal = (gold.g_queue.u_miss_queue.attach_q        == mutant.g_queue.u_miss_queue.attach_q)
                     & (gold.g_queue.u_miss_queue.attach_phase_q  == mutant.g_queue.u_miss_queue.attach_phase_q)
                     & (gold.g_queue.u_miss_queue.attach_turn     == mutant.g_queue.u_miss_queue.attach_turn)
                     & (gold.g_queue.u_miss_queue.attach_port_q   == mutant.g_queue.u_miss_queue.attach_port_q)
                     & (gold.g_queue.u_miss_queue.attach_select_q == mutant.g_queue.u_miss_queue.attach_select_q)
                     & (gold.g_queue.u_miss_queue.match_q         == mutant.g_queue.u_miss_queue.match_q)
                     & (gold.g_queue.u_miss_queue.send_head       == mutant.g_queue.u_miss_queue.send_head)
                     & (gold.g_queue.u_miss_queue.send_tail       == mutant.g_queue.u_miss_queue.send_tail)
                     & (gold.g_queue.u_miss_queue.send_count      == mutant.g_queue.u_miss_queue.send_count)
                     & (&send_entry_equal)
                     & (gold.g_queue.u_miss_queue.miss_q          == mutant.g_queue.u_miss_queue.miss_q)
                     & (gold.g_queue.u_miss_queue.miss_word       == mutant.g_queue.u_miss_queue.miss_word)
                     & (gold.g_queue.u_miss_queue.inv_state       == mutant.g_queue.u_miss_queue.inv_state)
                     & (gold.g_queue.u_miss_queue.inv_held        == mutant.g_queue.u_miss_queue.inv_held)
                     & (gold.g_queue.u_miss_queue.inv_word        == mutant.g_queue.u_miss_queue.inv_word)
                     & (gold.g_queue.u_miss_queue.inv_mask_q      == mutant.g_queue.u_miss_queue.inv_mask_q)
                     & (gold.g_queue.u_miss_queue.inv_keep_q      == mutant.g_queue.u_miss_queue.inv_keep_q)
                     & (gold.g_queue.u_miss_queue.inv_ready_q     == mutant.g_queue.u_miss_queue.inv_ready_q)
                     & (gold.g_queue.u_miss_queue.inv_start_q     == mutant.g_queue.u_miss_queue.inv_start_q)
                     & (gold.g_queue.u_miss_queue.epoch_q         == mutant.g_queue.u_miss_queue.epoch_q);

  assign fill_equal = (gold.u_fill_unit.in_valid      == mutant.u_fill_unit.in_valid)
                    & (gold.u_fill_unit.in_word       == mutant.u_fill_unit.in_word)
                    & (gold.u_fill_unit.ready_q       == mutant.u_fill_unit.ready_q)
                    & (gold.u_fill_unit.held_valid    == mutant.u_fill_unit.held_valid)
                    & (gold.u_fill_unit.held_page4k   == mutant.u_fill_unit.held_page4k)
                    & (gold.u_fill_unit.held_page2m   == mutant.u_fill_unit.held_page2m)
                    & (gold.u_fill_unit.held_range    == mutant.u_fill_unit.held_range)
                    & (gold.u_fill_unit.held_walk     == mutant.u_fill_unit.held_walk)
                    & (gold.u_fill_unit.held_merge_walk == mutant.u_fill_unit.held_merge_walk)
                    & (gold.u_fill_unit.held_first    == mutant.u_fill_unit.held_first)
                    & (gold.u_fill_unit.held_last     == mutant.u_fill_unit.held_last)
                    & (gold.u_fill_unit.held_before   == mutant.u_fill_unit.held_before)
                    & (gold.u_fill_unit.held_after    == mutant.u_fill_unit.held_after)
                    & (gold.u_fill_unit.held_ppn      == mutant.u_fill_unit.held_ppn)
                    & (gold.u_fill_unit.held_offset   == mutant.u_fill_unit.held_offset)
                    & (gold.u_fill_unit.held_pasid    == mutant.u_fill_unit.held_pasid)
                    & (gold.u_fill_unit.held_perm     == mutant.u_fill_unit.held_perm)
                    & (gold.u_fill_unit.held_attr     == mutant.u_fill_unit.held_attr)
                    & (gold.u_fill_unit.held_status   == mutant.u_fill_unit.held_status)
                    & (gold.u_fill_unit.held_walk_vpn == mutant.u_fill_unit.held_walk_vpn)
                    & (gold.u_fill_unit.held_way3     == mutant.u_fill_unit.held_way3)
                    & (gold.u_fill_unit.held_set      == mutant.u_fill_unit.held_set)
                    & (gold.u_fill_unit.held_settled  == mutant.u_fill_unit.held_settled);

  assign state_equal = (&record_equal) & (&slots_equal) & queue_equal & fill_equal;

  always_comb begin
    if (first) begin
      assume (state_equal);
    end
    registers_equal : assert (state_equal);
    if (!first) begin
      facts_checked : assert (gold.g_queue.u_miss_queue.u_walk_facts.checking);
    end
  end

endmodule

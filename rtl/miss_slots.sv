// ----------------------------------------------------------------------------
// miss_slots.sv   miss slots of one request port
// ----------------------------------------------------------------------------

module miss_slots #(
  parameter int SLOTS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // miss from R4
  input  logic        enter_valid,
  input  logic [35:0] enter_vpn,
  input  logic [19:0] enter_pasid,
  input  logic [11:0] enter_offset,
  input  logic [2:0]  enter_type,
  input  logic [8:0]  enter_tag,
  input  logic        enter_epoch,

  // oldest slot without a walk, and the slot in the attach register
  output logic             candidate_valid,
  output logic [SLOTS-1:0] candidate_grant,
  input  logic [SLOTS-1:0] claim_select,
  output logic [35:0]      claim_vpn,
  output logic [19:0]      claim_pasid,
  output logic [2:0]       claim_type,

  // walk taken by the claimed slot
  input  logic             attach_valid,
  input  logic [2:0]       attach_walk,
  output logic             claim_attached,

  // fill of a walk that takes merges
  input  logic             fill_valid,
  input  logic [2:0]       fill_walk,
  input  logic [35:0]      fill_vpn,
  input  logic [19:0]      fill_pasid,

  input  logic [7:0]  walk_answering,
  output logic [7:0]  walk_referenced,

  // answer
  output logic        answer_valid,
  output logic [2:0]  answer_walk,
  output logic [11:0] answer_offset,
  output logic [2:0]  answer_type,
  output logic [8:0]  answer_tag,
  output logic        answer_epoch,
  input  logic        answer_ready
);

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_attached;
  logic [2:0]       slot_walk   [SLOTS];
  logic [35:0]      slot_vpn    [SLOTS];
  logic [19:0]      slot_pasid  [SLOTS];
  logic [11:0]      slot_offset [SLOTS];
  logic [2:0]       slot_type   [SLOTS];
  logic [8:0]       slot_tag    [SLOTS];
  logic [SLOTS-1:0] slot_epoch;

  logic [SLOTS-1:0] free_grant;
  logic [SLOTS-1:0] enter_select;
  logic             answer_q;
  logic [3:0]       answer_slot_q;
  logic             answer_take;

  // Credits upstream guarantee a free slot for every miss
  lowest_one #(
    .WIDTH      (SLOTS),
    .INDEX_BITS (4)
  ) u_free (
    .request (~slot_valid),
    .grant   (free_grant),
    .index   (),
    .any     ()
  );

  assign enter_select = free_grant & {SLOTS{enter_valid}};
  assign answer_take  = answer_q & answer_ready;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic        valid;
    logic        attached;
    logic [2:0]  walk;
    logic [35:0] vpn;
    logic [19:0] pasid;
    logic [11:0] offset;
    logic [2:0]  access;
    logic [8:0]  tag;
    logic        epoch;
    logic        attach_here;
    logic        merge_here;

    // Every slot still without a walk is compared with a walk's key when the
    // walk is handed its fill, so a miss that waits behind other misses for
    // its compare is still merged.
    assign attach_here = attach_valid & claim_select[s];
    assign merge_here   = fill_valid & valid & ~attached
                       & (vpn == fill_vpn) & (pasid == fill_pasid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid    <= 1'b0;
        attached <= 1'b0;
      end else begin
        if (enter_select[s]) begin
          valid    <= 1'b1;
          attached <= 1'b0;
        end else begin
          if (answer_take & (answer_slot_q == 4'(s))) begin
            valid <= 1'b0;
          end
          if (attach_here | merge_here) begin
            attached <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (attach_here) begin
        walk <= attach_walk;
      end else if (merge_here) begin
        walk <= fill_walk;
      end
    end

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (enter_select[s]),
      .test_en   (test_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      vpn    <= enter_vpn;
      pasid  <= enter_pasid;
      offset <= enter_offset;
      access <= enter_type;
      tag    <= enter_tag;
      epoch  <= enter_epoch;
    end

    assign slot_valid[s]    = valid;
    assign slot_attached[s] = attached;
    assign slot_walk[s]     = walk;
    assign slot_vpn[s]      = vpn;
    assign slot_pasid[s]    = pasid;
    assign slot_offset[s]   = offset;
    assign slot_type[s]     = access;
    assign slot_tag[s]      = tag;
    assign slot_epoch[s]    = epoch;
  end

  // --------------------------------------------------------------------------
  // Arrival order
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0] attach_request;
  logic [SLOTS-1:0] attach_grant;
  logic [SLOTS-1:0] answer_request;
  logic [SLOTS-1:0] answer_grant;

  // The slot in the attach register and the slot in the answer register are
  // left out, so neither is served twice.
  for (genvar s = 0; s < SLOTS; s++) begin : g_request
    assign attach_request[s] = slot_valid[s] & ~slot_attached[s]
                             & ~claim_select[s];
    assign answer_request[s] = slot_valid[s] & slot_attached[s]
                             & walk_answering[slot_walk[s]]
                             & ~(answer_q & (answer_slot_q == 4'(s)));
  end

  age_matrix #(
    .SLOTS (SLOTS)
  ) u_age (
    .clk            (clk),
    .test_en        (test_en),
    .enter          (enter_select),
    .first_request  (attach_request),
    .first_grant    (attach_grant),
    .second_request (answer_request),
    .second_grant   (answer_grant)
  );

  // --------------------------------------------------------------------------
  // Attach candidate
  // --------------------------------------------------------------------------

  assign candidate_valid = |attach_request;
  assign candidate_grant = attach_grant;
  assign claim_attached  = |(claim_select & slot_attached);

  // The claim select is one-hot from flops and is all zero on the port that
  // holds no claim, so the key is an AND-OR of the slots with no decoder.
  always_comb begin
    claim_vpn   = '0;
    claim_pasid = '0;
    claim_type  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      claim_vpn   = claim_vpn   | ({36{claim_select[s]}} & slot_vpn[s]);
      claim_pasid = claim_pasid | ({20{claim_select[s]}} & slot_pasid[s]);
      claim_type  = claim_type  | ({3{claim_select[s]}}  & slot_type[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Walk references
  // --------------------------------------------------------------------------

  for (genvar w = 0; w < 8; w++) begin : g_walk
    logic [SLOTS-1:0] uses;

    for (genvar s = 0; s < SLOTS; s++) begin : g_use
      assign uses[s] = slot_valid[s] & slot_attached[s] & (slot_walk[s] == 3'(w));
    end

    assign walk_referenced[w] = |uses;
  end

  // --------------------------------------------------------------------------
  // Answer register
  // --------------------------------------------------------------------------

  logic [3:0] answer_pick;
  logic [2:0] answer_pick_walk;
  logic [2:0] answer_walk_q;

  always_comb begin
    answer_pick      = '0;
    answer_pick_walk = '0;
    for (int s = 0; s < SLOTS; s++) begin
      answer_pick      = answer_pick | ({4{answer_grant[s]}} & 4'(s));
      answer_pick_walk = answer_pick_walk | ({3{answer_grant[s]}} & slot_walk[s]);
    end
  end

  // The register takes the oldest answerable slot whenever it is empty or
  // its answer leaves, so answers of one walk keep arrival order. The
  // slot's walk is copied, so the answer reads the walk record directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q      <= 1'b0;
      answer_slot_q <= '0;
      answer_walk_q <= '0;
    end else if (!answer_q | answer_ready) begin
      answer_q      <= |answer_request;
      answer_slot_q <= answer_pick;
      answer_walk_q <= answer_pick_walk;
    end
  end

  assign answer_valid  = answer_q;
  assign answer_walk   = answer_walk_q;
  assign answer_offset = slot_offset[answer_slot_q];
  assign answer_type   = slot_type[answer_slot_q];
  assign answer_tag    = slot_tag[answer_slot_q];
  assign answer_epoch  = slot_epoch[answer_slot_q];

endmodule

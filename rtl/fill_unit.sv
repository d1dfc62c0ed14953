// ----------------------------------------------------------------------------
// fill_unit.sv   fill pins, classification and table writes
// ----------------------------------------------------------------------------

module fill_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             core_up,

  // fill pins
  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [127:0]     fill_data,

  // page TLB writes
  output logic [1:0]       pw_valid,
  output logic [1:0]       pw_way3,
  output logic [1:0][7:0]  pw_set,
  output logic [1:0][63:0] pw_tag,
  output logic [1:0][63:0] pw_data,
  input  logic [1:0]       pw_ready,

  // range fill
  output logic             rf_valid,
  input  logic             rf_ready,
  output logic [35:0]      rf_first,
  output logic [35:0]      rf_last,
  output logic [36:0]      rf_before,
  output logic [36:0]      rf_after,
  output logic [39:0]      rf_offset,
  output logic [19:0]      rf_pasid,
  output logic [2:0]       rf_perm,
  output logic [3:0]       rf_attr,

  // walk records
  input  logic [7:0]       walk_waiting,
  input  logic [7:0]       walk_stale,
  input  logic             inv_start,
  output logic [2:0]       fq_walk,
  input  logic [17:0]      fq_walk_vpn,

  // answer hand-off
  output logic             fa_valid,
  output logic [2:0]       fa_walk,
  output logic [2:0]       fa_merge_walk,
  output logic [35:0]      fa_vpn,
  output logic [39:0]      fa_ppn,
  output logic [2:0]       fa_perm,
  output logic [3:0]       fa_status
);

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  logic         in_valid;
  logic [120:0] in_word;
  logic         in_clk;
  logic         ready_q;

  logic         held_valid;
  logic         move;
  logic         consume;
  logic         in_next;
  logic         held_next;

  assign fill_ready = ready_q;

  clock_gate u_in_gate (
    .clk       (clk),
    .enable    (ready_q),
    .test_en   (test_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_word <= fill_data[120:0];
  end

  // ready_q high promises that the pin register is free or moves on at the
  // next edge
  assign move      = in_valid & (~held_valid | consume);
  assign in_next   = ready_q ? fill_valid : (in_valid & ~move);
  assign held_next = move | (held_valid & ~consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      held_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      in_valid   <= in_next;
      held_valid <= held_next;
      ready_q    <= core_up & ~(in_next & held_next);
    end
  end

  // --------------------------------------------------------------------------
  // Classification
  // --------------------------------------------------------------------------

  logic [2:0]  in_walk;
  logic [35:0] in_vpn;
  logic [39:0] in_ppn;
  logic [19:0] in_pasid;
  logic [1:0]  in_size;
  logic [7:0]  in_run;
  logic [2:0]  in_perm;
  logic [3:0]  in_attr;
  logic        in_global;
  logic [3:0]  in_fault;

  assign in_walk   = in_word[2:0];
  assign in_vpn    = in_word[38:3];
  assign in_ppn    = in_word[78:39];
  assign in_pasid  = in_word[98:79];
  assign in_size   = in_word[100:99];
  assign in_run    = in_word[108:101];
  assign in_perm   = in_word[111:109];
  assign in_attr   = in_word[115:112];
  assign in_global = in_word[116];
  assign in_fault  = in_word[120:117];

  assign fq_walk = in_walk;

  logic        is_page4k;
  logic        is_page2m;
  logic        is_range;
  logic [35:0] align_mask;
  logic [35:0] first;
  logic [39:0] first_ppn;
  logic [17:0] span;
  logic [19:0] stored_pasid;

  assign is_page4k = (in_size == 2'd0) & (in_run == 8'd0);
  assign is_page2m = (in_size == 2'd1);
  assign is_range  = ((in_size == 2'd0) & (in_run != 8'd0)) | (in_size == 2'd2);

  assign align_mask = (in_size == 2'd2) ? 36'h3_FFFF
                    : (in_size == 2'd1) ? 36'h1FF
                    : 36'h0;

  assign first        = in_vpn & ~align_mask;
  assign first_ppn    = in_ppn & ~{4'h0, align_mask};
  assign span         = (in_size == 2'd2) ? 18'h3_FFFF : {10'd0, in_run};
  assign stored_pasid = in_global ? 20'd0 : in_pasid;

  // --------------------------------------------------------------------------
  // Held fill
  // --------------------------------------------------------------------------

  logic        held_clk;
  logic        held_page4k;
  logic        held_page2m;
  logic        held_range;
  (* keep *) logic [2:0] held_walk;
  logic [35:0] held_first;
  logic [35:0] held_last;
  logic [36:0] held_before;
  logic [36:0] held_after;
  logic [39:0] held_ppn;
  logic [39:0] held_offset;
  logic [19:0] held_pasid;
  logic [2:0]  held_perm;
  logic [3:0]  held_attr;
  logic [3:0]  held_status;
  logic [17:0] held_walk_vpn;
  logic        held_settled;

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (move),
    .test_en   (test_en),
    .gated_clk (held_clk)
  );

  // The sums and differences that the merge decision compares are formed
  // here, so the decision cycle holds only comparators.
  always_ff @(posedge held_clk) begin
    held_page4k        <= is_page4k;
    held_page2m        <= is_page2m;
    held_range         <= is_range;
    held_walk          <= in_walk;
    held_first         <= first;
    held_last          <= first + {18'd0, span};
    held_before        <= {1'b0, first} - 37'd1;
    held_after         <= {1'b0, first} + {19'd0, span} + 37'd1;
    held_ppn           <= first_ppn;
    held_offset        <= first_ppn - {4'h0, first};
    held_pasid         <= stored_pasid;
    held_perm          <= in_perm;
    held_attr          <= in_attr;
    held_status        <= in_fault;
    held_walk_vpn      <= fq_walk_vpn;
  end

  // Each bank reads its own copy of the page size and the set index, both
  // decided here, so that no register drives the write index and victim
  // selects of both banks (run S11, way select and SRAM address paths).
  // keep stops synthesis from merging the copies.
  (* keep *) logic [1:0]      held_way3;
  (* keep *) logic [1:0][7:0] held_set;

  always_ff @(posedge held_clk) begin
    for (int b = 0; b < 2; b++) begin
      held_way3[b] <= is_page2m;
      held_set[b]  <= is_page2m ? first[17:10] : first[7:0];
    end
  end

  // The miss queue selects the PASID of the fill's walk with its own copy of
  // the walk number, placed beside the walk records. From the fill unit's
  // register the select crossed the core through 15 buffers and missed setup
  // by 92 ps (run N6, clock tree database). Both copies carry keep, because
  // synthesis otherwise folds held_walk into this one.
  (* keep *) logic [2:0] held_merge_walk;

  always_ff @(posedge held_clk) begin
    held_merge_walk <= in_walk;
  end

  // The range TLB registers its compares with the held fill, so a range fill
  // is offered from the second cycle in which it is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_settled <= 1'b0;
    end else begin
      held_settled <= ~move;
    end
  end

  // --------------------------------------------------------------------------
  // Install or answer
  // --------------------------------------------------------------------------

  logic active;
  logic waiting;
  logic install;
  logic bank;
  logic page_offer;
  logic page_taken;
  logic range_taken;
  logic skip;

  assign active  = held_valid & ~inv_start;
  assign waiting = walk_waiting[held_walk];
  assign install = waiting & ~walk_stale[held_walk] & (held_status == 4'd0);
  assign bank    = held_first[9];

  assign page_offer  = active & install & (held_page4k | held_page2m);
  assign rf_valid    = active & install & held_range & held_settled;
  assign page_taken  = |(pw_valid & pw_ready);
  assign range_taken = rf_valid & rf_ready;
  assign skip        = active & ~(install & (held_page4k | held_page2m | held_range));
  assign consume     = skip | page_taken | range_taken;

  // page TLB write words
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign pw_valid[b] = page_offer & (bank == b[0]);
    assign pw_way3[b]  = held_way3[b];
    assign pw_set[b]   = held_set[b];
    assign pw_tag[b]   = {5'd0, 1'b1, (held_pasid == 20'd0), held_page2m, held_pasid, held_first};
    assign pw_data[b]  = {17'd0, held_attr, held_perm, held_ppn};
  end

  // range fill
  assign rf_first  = held_first;
  assign rf_last   = held_last;
  assign rf_before = held_before;
  assign rf_after  = held_after;
  assign rf_offset = held_offset;
  assign rf_pasid  = held_pasid;
  assign rf_perm   = held_perm;
  assign rf_attr   = held_attr;

  // A fill for no waiting walk is dropped without an answer
  assign fa_valid  = consume & waiting;
  assign fa_walk   = held_walk;
  assign fa_merge_walk = held_merge_walk;
  assign fa_vpn        = {held_first[35:18], held_walk_vpn};
  // The walk's page lies in the fill's 1 GB region, so its VA page is the
  // upper bits of the fill with the walk's own lower bits, and its PA page
  // is the fill's offset plus that VA page.
  assign fa_ppn    = held_offset + {4'h0, fa_vpn};
  assign fa_perm   = held_perm;
  assign fa_status = held_status;

endmodule

// ----------------------------------------------------------------------------
// queue_fill.sv   miss queue and fill unit wired as in iotlb
// ----------------------------------------------------------------------------

module queue_fill #(
  parameter bit MUTANT = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              core_up,

  // miss queue inputs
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

  // fill unit inputs
  input  logic              fill_valid,
  input  logic [127:0]      fill_data,
  input  logic [1:0]        pw_ready,
  input  logic              rf_ready
);

  // miss queue outputs
  logic [1:0]        ans_valid;
  logic [1:0][51:0]  ans_pa;
  logic [1:0][2:0]   ans_perm;
  logic [1:0][7:0]   ans_fault;
  logic [1:0][8:0]   ans_tag;
  logic [1:0]        ans_epoch;
  logic              epoch;
  logic              inv_start;
  logic [35:0]       inv_vpn;
  logic [35:0]       inv_mask;
  logic [1:0][35:0]  inv_keep;
  logic [19:0]       inv_pasid;
  logic              inv_all;
  logic              inv_keep_global;
  logic              miss_valid;
  logic [79:0]       miss_data;
  logic              inv_ready;
  logic [7:0]        walk_waiting;
  logic [7:0]        walk_stale;
  logic [17:0]       fq_walk_vpn;

  // fill unit outputs
  logic              fill_ready;
  logic [1:0]        pw_valid;
  logic [1:0]        pw_way3;
  logic [1:0][7:0]   pw_set;
  logic [1:0][63:0]  pw_tag;
  logic [1:0][63:0]  pw_data;
  logic              rf_valid;
  logic [35:0]       rf_first;
  logic [35:0]       rf_last;
  logic [36:0]       rf_before;
  logic [36:0]       rf_after;
  logic [39:0]       rf_offset;
  logic [19:0]       rf_pasid;
  logic [2:0]        rf_perm;
  logic [3:0]        rf_attr;
  logic [2:0]        fq_walk;
  logic              fa_valid;
  logic [2:0]        fa_walk;
  logic [2:0]        fa_merge_walk;
  logic [35:0]       fa_vpn;
  logic [39:0]       fa_ppn;
  logic [2:0]        fa_perm;
  logic [3:0]        fa_status;

  // Both units share clock, reset, scan enable and core_up, and the nets
  // between them carry the names of their ports, as in iotlb.
  if (MUTANT) begin : g_queue
    miss_queue_mutant u_miss_queue (.*);
  end else begin : g_queue
    miss_queue u_miss_queue (.*);
  end

  fill_unit u_fill_unit (.*);

endmodule

// ----------------------------------------------------------------------------
// walk_proof.sv   walk record facts on the miss queue and fill unit
// ----------------------------------------------------------------------------

bind miss_queue walk_facts u_walk_facts (.*);

module walk_proof (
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

  // functional mode
  logic test_en;

  assign test_en = 1'b0;

  queue_fill #(.MUTANT(1'b0)) u_queue_fill (.*);

endmodule

// ----------------------------------------------------------------------------
// walk_facts.sv   walk record and send queue invariants
// ----------------------------------------------------------------------------

module walk_facts (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  walk_state [8],
  input logic [2:0]  send_queue [8],
  input logic [2:0]  send_head,
  input logic [2:0]  send_tail,
  input logic [3:0]  send_count,
  input logic [2:0]  send_walk,
  input logic        miss_load,
  input logic        miss_q,
  input logic [61:0] miss_word,
  input logic        fa_valid,
  input logic [2:0]  fa_walk
);

  localparam logic [1:0] WALK_QUEUED = 2'd1;
  localparam logic [1:0] WALK_SENT   = 2'd2;

  // Nothing holds before the first reset
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  logic [2:0] word_walk;

  assign word_walk = miss_word[58:56];

  // fill and walk request
  always_comb begin
    if (checking) begin
      fill_only_sent : assert (!fa_valid || (walk_state[fa_walk] == WALK_SENT));
      read_only_queued : assert (!miss_load || (walk_state[send_walk] == WALK_QUEUED));
    end
  end

  // send queue
  always_comb begin
    if (checking) begin
      count_bound : assert (send_count <= 4'd8);
      tail_position : assert (send_tail == send_head + send_count[2:0]);
      word_queued : assert (!miss_q || (walk_state[word_walk] == WALK_QUEUED));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [2:0] walk;

    assign walk = send_queue[3'(send_head + 3'(i))];

    always_comb begin
      if (checking && (4'(i) < send_count)) begin
        entry_queued : assert (walk_state[walk] == WALK_QUEUED);
        entry_not_word : assert (!miss_q || (walk != word_walk));
      end
    end

    for (genvar j = i + 1; j < 8; j++) begin : g_later
      always_comb begin
        if (checking && (4'(j) < send_count)) begin
          entry_distinct : assert (walk != send_queue[3'(send_head + 3'(j))]);
        end
      end
    end
  end

endmodule

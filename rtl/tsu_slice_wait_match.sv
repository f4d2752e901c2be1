// Wait entries of one consumer port
//
// A posted wait empties its entry at once and passes three stages before it
// is compared with the token table, so it sees every line counted up to the
// edge before its own wake. A wait whose lines are there wakes at once, and
// any other is stored and compared with every count event and grant of its
// slot. A newer post to the same entry cancels an older one in the stages.
module tsu_slice_wait_match (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        port_enable,

  input  logic        wait_valid,
  input  logic [3:0]  wait_id,
  input  logic [2:0]  wait_ring,
  input  logic [3:0]  wait_slot,
  input  logic [4:0]  wait_lines,
  output logic        wait_ready,

  output logic [6:0]  lookup_slot,
  input  logic        lookup_taken,
  input  logic [4:0]  lookup_count,

  input  logic [3:0]  count_event_valid,
  input  logic [27:0] count_event_slot,
  input  logic [19:0] count_event_count,
  input  logic [3:0]  claim_event_valid,
  input  logic [27:0] claim_event_slot,

  output logic [15:0] wake
);

  // Post stages
  logic        ready_q;
  logic [3:0]  post_valid_q;
  logic [3:0]  post_id_q [4];
  logic [6:0]  post_slot_q [4];
  logic [4:0]  post_lines_q [4];
  logic [3:0]  cancel;
  logic [15:0] post_hot;

  always_comb begin
    post_hot = post_valid_q[0] ? (16'd1 << post_id_q[0]) : 16'd0;
    cancel[0] = 1'b0;
    for (int k = 1; k < 4; k++) begin
      cancel[k] = post_valid_q[0] & (post_id_q[k] == post_id_q[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      post_valid_q <= '0;
      ready_q <= 1'b0;
    end else begin
      post_valid_q[0] <= wait_valid & ready_q;
      for (int k = 1; k < 4; k++) begin
        post_valid_q[k] <= post_valid_q[k-1] & ~cancel[k-1];
      end
      ready_q <= port_enable;
    end
    post_id_q[0] <= wait_id;
    post_slot_q[0] <= {wait_ring, wait_slot};
    post_lines_q[0] <= wait_lines;
    post_id_q[1] <= post_id_q[0];
    post_slot_q[1] <= post_slot_q[0];
    post_lines_q[1] <= (post_lines_q[0] > 5'd16) ? 5'd16 : post_lines_q[0];
    for (int k = 2; k < 4; k++) begin
      post_id_q[k] <= post_id_q[k-1];
      post_slot_q[k] <= post_slot_q[k-1];
      post_lines_q[k] <= post_lines_q[k-1];
    end
  end

  assign wait_ready = ready_q;
  assign lookup_slot = post_slot_q[3];

  // Insertion
  logic        insert;
  logic        insert_hit;
  logic [15:0] insert_hot;
  logic [15:0] store;

  assign insert = post_valid_q[3] & ~cancel[3];
  assign insert_hit = lookup_taken & (lookup_count >= post_lines_q[3]);
  assign insert_hot = insert ? (16'd1 << post_id_q[3]) : 16'd0;
  assign store = insert_hot & {16{~insert_hit}};

  // Entries
  logic [15:0]  entry_valid_q;
  logic [111:0] entry_slot;
  logic [79:0]  entry_lines;
  logic [15:0]  hit;
  logic [15:0]  wake_q;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic       entry_clk;
    logic [6:0] slot_q;
    logic [4:0] lines_q;

    tsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_q <= post_slot_q[3];
      lines_q <= post_lines_q[3];
    end

    assign entry_slot[e*7 +: 7] = slot_q;
    assign entry_lines[e*5 +: 5] = lines_q;
  end

  // Compare with count events and grants
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      logic found;
      found = 1'b0;
      for (int p = 0; p < 4; p++) begin
        found = found | (count_event_valid[p] & (count_event_slot[p*7 +: 7] == entry_slot[e*7 +: 7])
                         & (count_event_count[p*5 +: 5] >= entry_lines[e*5 +: 5]));
        found = found | (claim_event_valid[p] & (claim_event_slot[p*7 +: 7] == entry_slot[e*7 +: 7])
                         & (entry_lines[e*5 +: 5] == 5'd0));
      end
      hit[e] = entry_valid_q[e] & found;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid_q <= '0;
      wake_q <= '0;
    end else begin
      entry_valid_q <= ~post_hot & ((entry_valid_q & ~hit) | store);
      wake_q <= (hit & ~post_hot) | (insert_hot & {16{insert_hit}});
    end
  end

  assign wake = wake_q;

endmodule

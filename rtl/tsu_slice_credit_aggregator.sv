// Credit batching per ring
//
// Every tail advance adds a credit to its ring. A ring is due at four credits
// or after 16 cycles with credits, and due rings are offered one at a time in
// round-robin order. An offered message keeps its ring until the crossbar
// takes it, and its count follows the ring's count meanwhile.
module tsu_slice_credit_aggregator (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [15:0] tail_advance,
  output logic [15:0] credit_room,
  input  logic [7:0]  ring_reset,
  input  logic [23:0] ring_cluster,

  output logic        crd_out_valid,
  output logic [2:0]  crd_out_dest,
  output logic [2:0]  crd_out_ring,
  output logic [4:0]  crd_out_count,
  input  logic        crd_out_ready
);

  // Bit l is set when ring j is served before ring i after ring l
  function automatic logic [7:0] ahead_after(input int i, input int j);
    logic [7:0] result;
    for (int l = 0; l < 8; l++) begin
      result[l] = (j != i) && (((j - l + 7) % 8) < ((i - l + 7) % 8));
    end
    return result;
  endfunction

  logic [4:0] count_q [8];
  logic [3:0] age_q [8];
  logic [7:0] last_q;
  logic       out_valid_q;
  logic [2:0] out_ring_q;
  logic [2:0] out_dest_q;
  logic [4:0] out_count_q;

  logic [4:0] grown [8];
  logic [7:0] held;
  logic [7:0] due;
  logic [7:0] candidate;
  logic [7:0] select;
  logic [2:0] select_ring;
  logic [2:0] select_dest;
  logic [4:0] select_count;
  logic [4:0] held_count;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      grown[r] = count_q[r] + {3'd0, tail_advance[r*2 +: 2]};
      held[r] = out_valid_q & (out_ring_q == 3'(r));
      due[r] = (count_q[r] >= 5'd4) | ((count_q[r] != 5'd0) & (age_q[r] == 4'd15));
      // A message carries at most 16 credits, so the tail of a ring near 16
      // waits until the message is taken
      credit_room[r*2] = count_q[r] <= 5'd15;
      credit_room[r*2 + 1] = count_q[r] <= 5'd14;
    end
    candidate = due & ~held & ~ring_reset;
    for (int i = 0; i < 8; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < 8; j++) begin
        blocked = blocked | (candidate[j] & |(last_q & ahead_after(i, j)));
      end
      select[i] = candidate[i] & ~blocked;
    end
    select_ring = 3'd0;
    select_dest = 3'd0;
    select_count = 5'd0;
    held_count = 5'd0;
    for (int r = 0; r < 8; r++) begin
      select_ring = select_ring | ({3{select[r]}} & 3'(r));
      select_dest = select_dest | ({3{select[r]}} & ring_cluster[r*3 +: 3]);
      select_count = select_count | ({5{select[r]}} & grown[r]);
      held_count = held_count | ({5{held[r]}} & grown[r]);
    end
  end

  // Ring counts
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (!reset_n || ring_reset[r]) begin
        count_q[r] <= 5'd0;
        age_q[r] <= 4'd0;
      end else if (held[r] && crd_out_ready) begin
        count_q[r] <= {3'd0, tail_advance[r*2 +: 2]};
        age_q[r] <= 4'd0;
      end else begin
        count_q[r] <= grown[r];
        if (grown[r] == 5'd0) begin
          age_q[r] <= 4'd0;
        end else if (count_q[r] != 5'd0 && age_q[r] != 4'd15) begin
          age_q[r] <= age_q[r] + 4'd1;
        end
      end
    end
  end

  // Message register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      last_q <= 8'b1000_0000;
    end else if (out_valid_q && !crd_out_ready) begin
      out_valid_q <= ~ring_reset[out_ring_q];
    end else begin
      out_valid_q <= |candidate;
      if (|candidate) begin
        last_q <= select;
      end
    end
    if (out_valid_q && !crd_out_ready) begin
      out_count_q <= held_count;
    end else begin
      out_ring_q <= select_ring;
      out_dest_q <= select_dest;
      out_count_q <= select_count;
    end
  end

  assign crd_out_valid = out_valid_q;
  assign crd_out_dest = out_dest_q;
  assign crd_out_ring = out_ring_q;
  assign crd_out_count = out_count_q;

endmodule

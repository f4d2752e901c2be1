// Reserve counters and the one-cycle grant loop
//
// Each producer port queues up to two requests and offers the oldest one.
// Every ring ranks the ports that ask for it, starting after the port it
// granted last, grants as many as it has free slots, and writes back head,
// reserved count and pointer in the same cycle. The token table marks the
// slots taken as the grants leave the port. A tail walker steps over up to two
// freed slots per ring and cycle, and each step is a credit.
module tsu_slice_reservation #(
  parameter int SLOTS_PER_RING = 8
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        port_enable,

  input  logic [3:0]                  request_valid,
  input  logic [11:0]                 request_ring,
  output logic [3:0]                  request_ready,

  output logic [3:0]                  grant_valid,
  output logic [11:0]                 grant_ring,
  output logic [15:0]                 grant_slot,
  output logic [3:0]                  grant_error,

  input  logic [7:0]                  ring_usable,
  input  logic [39:0]                 ring_size,
  input  logic [7:0]                  ring_reset,
  input  logic [8*SLOTS_PER_RING-1:0] slot_taken,
  input  logic [15:0]                 credit_room,

  output logic [3:0]                  claim_valid,
  output logic [27:0]                 claim_slot,
  output logic [3:0]                  claimed_valid,
  output logic [27:0]                 claimed_slot,
  output logic [15:0]                 tail_advance
);

  // Bit l is set when port q ranks ahead of port p after a grant to port l
  function automatic logic [3:0] ahead_after(input int p, input int q);
    logic [3:0] result;
    for (int l = 0; l < 4; l++) begin
      result[l] = (q != p) && (((q - l + 3) % 4) < ((p - l + 3) % 4));
    end
    return result;
  endfunction

  // Request queues
  logic [3:0] head_valid_q;
  logic [7:0] head_ring_q [4];
  logic [3:0] next_valid_q;
  logic [7:0] next_ring_q [4];
  logic [3:0] ready_q;

  // Reserve counters
  logic [3:0] head_q [8];
  logic [3:0] tail_q [8];
  logic [4:0] reserved_q [8];
  logic [3:0] last_q [8];
  logic [2:0] staged_q [8];

  // Grant stage and grant port
  logic [3:0] stage_valid_q;
  logic [3:0] stage_error_q;
  logic [2:0] stage_ring_q [4];
  logic [3:0] stage_slot_q [4];
  logic [3:0] grant_valid_q;
  logic [3:0] grant_error_q;
  logic [2:0] grant_ring_q [4];
  logic [3:0] grant_slot_q [4];

  // Counter steps, from registers only
  logic [3:0] head_step [8][5];
  logic [4:0] reserved_step [8][5];
  logic [3:0] tail_step [8][2];
  logic [3:0] room [8];
  logic [1:0] advance [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      logic [4:0]  size;
      logic [4:0]  head_sum;
      logic [4:0]  tail_sum;
      logic [15:0] taken_row;
      logic        first;
      logic        second;
      size = ring_size[r*5 +: 5];
      taken_row = '0;
      taken_row[SLOTS_PER_RING-1:0] = slot_taken[r*SLOTS_PER_RING +: SLOTS_PER_RING];
      for (int k = 0; k < 2; k++) begin
        tail_sum = {1'b0, tail_q[r]} + 5'(k + 1);
        tail_step[r][k] = (tail_sum >= size) ? 4'(tail_sum - size) : tail_sum[3:0];
      end
      // Slots granted on the last edge are not marked taken yet, so the walker
      // stays behind them
      first = (reserved_q[r] > {2'd0, staged_q[r]}) & ~taken_row[tail_q[r]] & credit_room[r*2] & ~ring_reset[r];
      second = first & (reserved_q[r] > {2'd0, staged_q[r]} + 5'd1) & ~taken_row[tail_step[r][0]] & credit_room[r*2 + 1];
      advance[r] = {1'b0, first} + {1'b0, second};
      for (int k = 0; k < 5; k++) begin
        head_sum = {1'b0, head_q[r]} + 5'(k);
        head_step[r][k] = (head_sum >= size) ? 4'(head_sum - size) : head_sum[3:0];
        reserved_step[r][k] = reserved_q[r] + 5'(k) - {3'd0, advance[r]};
      end
      for (int k = 0; k < 4; k++) begin
        room[r][k] = ({1'b0, reserved_q[r]} + 6'(k + 1)) <= {1'b0, size};
      end
    end
  end

  // Ranking and grants per ring
  logic [3:0] ring_request [8];
  logic [3:0] ahead [8][4];
  logic [1:0] rank [8][4];
  logic [3:0] ring_grant [8];
  logic [2:0] grant_count [8];
  logic [3:0] last_grant [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int p = 0; p < 4; p++) begin
        ring_request[r][p] = head_valid_q[p] & head_ring_q[p][r] & ring_usable[r] & ~ring_reset[r];
        for (int q = 0; q < 4; q++) begin
          ahead[r][p][q] = |(last_q[r] & ahead_after(p, q));
        end
      end
      for (int p = 0; p < 4; p++) begin
        rank[r][p] = 2'd0;
        for (int q = 0; q < 4; q++) begin
          rank[r][p] = rank[r][p] + {1'b0, ahead[r][p][q] & ring_request[r][q]};
        end
        ring_grant[r][p] = ring_request[r][p] & room[r][rank[r][p]];
      end
      grant_count[r] = 3'd0;
      for (int p = 0; p < 4; p++) begin
        grant_count[r] = grant_count[r] + {2'd0, ring_grant[r][p]};
      end
      for (int p = 0; p < 4; p++) begin
        logic later;
        later = 1'b0;
        for (int q = 0; q < 4; q++) begin
          later = later | (ring_grant[r][q] & ahead[r][q][p]);
        end
        last_grant[r][p] = ring_grant[r][p] & ~later;
      end
    end
  end

  // Per port outcome
  logic [3:0] port_grant;
  logic [3:0] port_error;
  logic [2:0] port_ring [4];
  logic [3:0] port_slot [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_grant[p] = 1'b0;
      port_ring[p] = 3'd0;
      port_slot[p] = 4'd0;
      for (int r = 0; r < 8; r++) begin
        port_grant[p] = port_grant[p] | ring_grant[r][p];
        port_ring[p] = port_ring[p] | ({3{head_ring_q[p][r]}} & 3'(r));
        port_slot[p] = port_slot[p] | ({4{head_ring_q[p][r]}} & head_step[r][{1'b0, rank[r][p]}]);
      end
      port_error[p] = head_valid_q[p] & ~|(head_ring_q[p] & ring_usable);
    end
  end

  // Counter write-back
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (!reset_n || ring_reset[r]) begin
        head_q[r] <= 4'd0;
        tail_q[r] <= 4'd0;
        reserved_q[r] <= 5'd0;
      end else begin
        head_q[r] <= head_step[r][grant_count[r]];
        reserved_q[r] <= reserved_step[r][grant_count[r]];
        if (advance[r] != 2'd0) begin
          tail_q[r] <= tail_step[r][advance[r][1]];
        end
      end
      if (!reset_n) begin
        last_q[r] <= 4'b1000;
        staged_q[r] <= 3'd0;
      end else begin
        staged_q[r] <= grant_count[r];
        if (|ring_grant[r]) begin
          last_q[r] <= last_grant[r];
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      tail_advance[r*2 +: 2] = advance[r];
    end
  end

  // Request queues and ready
  logic [3:0] pop;
  logic [3:0] push;
  logic [7:0] incoming [4];
  logic [1:0] remaining [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pop[p] = port_grant[p] | port_error[p];
      push[p] = request_valid[p] & ready_q[p];
      incoming[p] = 8'b1 << request_ring[p*3 +: 3];
      remaining[p] = {1'b0, head_valid_q[p]} + {1'b0, next_valid_q[p]} - {1'b0, pop[p]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!reset_n) begin
        head_valid_q[p] <= 1'b0;
        next_valid_q[p] <= 1'b0;
        ready_q[p] <= 1'b0;
      end else begin
        if (!head_valid_q[p] || pop[p]) begin
          head_valid_q[p] <= next_valid_q[p] | push[p];
          next_valid_q[p] <= next_valid_q[p] & push[p];
        end else if (!next_valid_q[p]) begin
          next_valid_q[p] <= push[p];
        end
        ready_q[p] <= port_enable & (push[p] ? (remaining[p] == 2'd0) : (remaining[p] <= 2'd1));
      end
      if (!head_valid_q[p] || pop[p]) begin
        head_ring_q[p] <= next_valid_q[p] ? next_ring_q[p] : incoming[p];
        next_ring_q[p] <= incoming[p];
      end else if (!next_valid_q[p]) begin
        next_ring_q[p] <= incoming[p];
      end
    end
  end

  assign request_ready = ready_q;

  // Grant stage, then the grant port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= '0;
      stage_error_q <= '0;
      grant_valid_q <= '0;
      grant_error_q <= '0;
    end else begin
      stage_valid_q <= port_grant | port_error;
      stage_error_q <= port_error;
      grant_valid_q <= stage_valid_q;
      grant_error_q <= stage_error_q;
    end
    for (int p = 0; p < 4; p++) begin
      stage_ring_q[p] <= port_ring[p];
      stage_slot_q[p] <= port_slot[p];
      grant_ring_q[p] <= stage_ring_q[p];
      grant_slot_q[p] <= stage_error_q[p] ? 4'd0 : stage_slot_q[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      claim_valid[p] = stage_valid_q[p] & ~stage_error_q[p];
      claim_slot[p*7 +: 7] = {stage_ring_q[p], stage_slot_q[p]};
      claimed_valid[p] = grant_valid_q[p] & ~grant_error_q[p];
      claimed_slot[p*7 +: 7] = {grant_ring_q[p], grant_slot_q[p]};
      grant_ring[p*3 +: 3] = grant_ring_q[p];
      grant_slot[p*4 +: 4] = grant_slot_q[p];
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_error = grant_error_q;

endmodule

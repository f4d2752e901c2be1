// Slot tokens: taken bit and written line count
//
// Every slot of every ring has a taken bit and a count of lines in the SRAM.
// A grant sets the slot taken with a count of 0, a free clears taken, and a
// line commit adds to the count on the edge that writes the SRAM. Each commit
// leaves a count event with the slot's new count for the wait match, and the
// wait match looks up the table when it inserts a wait.
module tsu_slice_token_table #(
  parameter int SLOTS_PER_RING = 8
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        port_enable,

  input  logic [1:0]                  free_valid,
  input  logic [5:0]                  free_ring,
  input  logic [7:0]                  free_slot,
  output logic [1:0]                  free_ready,
  output logic [1:0]                  free_errors,

  input  logic [3:0]                  claim_valid,
  input  logic [27:0]                 claim_slot,
  input  logic [3:0]                  commit_valid,
  input  logic [27:0]                 commit_slot,
  input  logic [7:0]                  ring_reset,

  input  logic [13:0]                 lookup_slot,
  output logic [1:0]                  lookup_taken,
  output logic [9:0]                  lookup_count,

  output logic [8*SLOTS_PER_RING-1:0] slot_taken,
  output logic [8*SLOTS_PER_RING-1:0] slot_cleared,
  output logic [1:0]                  free_pending,
  output logic [13:0]                 free_pending_slot,
  output logic [3:0]                  count_event_valid,
  output logic [27:0]                 count_event_slot,
  output logic [19:0]                 count_event_count
);

  localparam int SLOTS = 8 * SLOTS_PER_RING;

  function automatic logic [SLOTS-1:0] decode(input logic valid, input logic [6:0] slot);
    logic [7:0]       ring_hot;
    logic [15:0]      slot_hot;
    logic [SLOTS-1:0] result;
    ring_hot = 8'b1 << slot[6:4];
    slot_hot = 16'b1 << slot[3:0];
    for (int r = 0; r < 8; r++) begin
      for (int s = 0; s < SLOTS_PER_RING; s++) begin
        result[r*SLOTS_PER_RING + s] = valid & ring_hot[r] & slot_hot[s];
      end
    end
    return result;
  endfunction

  // Counts are stored as bit planes so that every read is a balanced OR
  logic [SLOTS-1:0] taken_q;
  logic [SLOTS-1:0] count_q [5];

  // Each free passes two more registers and clears its slot on the third edge
  // after it was accepted. A wait accepted in the same cycle is compared with
  // the table after that edge, so a wait and a free of one port act in order.
  logic [1:0] free_ready_q;
  logic [1:0] free_stage_valid_q [3];
  logic [6:0] free_stage_slot_q [3][2];
  logic [1:0] freeing_valid;
  logic [6:0] freeing_slot [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_ready_q <= '0;
      for (int k = 0; k < 3; k++) begin
        free_stage_valid_q[k] <= '0;
      end
    end else begin
      free_ready_q <= {2{port_enable}};
      free_stage_valid_q[0] <= free_valid & free_ready_q;
      free_stage_valid_q[1] <= free_stage_valid_q[0];
      free_stage_valid_q[2] <= free_stage_valid_q[1];
    end
    for (int c = 0; c < 2; c++) begin
      free_stage_slot_q[0][c] <= {free_ring[c*3 +: 3], free_slot[c*4 +: 4]};
      free_stage_slot_q[1][c] <= free_stage_slot_q[0][c];
      free_stage_slot_q[2][c] <= free_stage_slot_q[1][c];
    end
  end

  always_comb begin
    freeing_valid = free_stage_valid_q[2];
    for (int c = 0; c < 2; c++) begin
      freeing_slot[c] = free_stage_slot_q[2][c];
    end
  end

  assign free_ready = free_ready_q;
  assign free_pending = freeing_valid;
  assign free_pending_slot = {freeing_slot[1], freeing_slot[0]};

  // Commits, one per producer port, on the edge that loads the bank register
  logic [3:0] commit_valid_q;
  logic [6:0] commit_slot_q [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_valid_q <= '0;
    end else begin
      commit_valid_q <= commit_valid;
    end
    for (int p = 0; p < 4; p++) begin
      commit_slot_q[p] <= commit_slot[p*7 +: 7];
    end
  end

  // Decoded requests
  logic [SLOTS-1:0] claim_any;
  logic [SLOTS-1:0] commit_hot [4];
  logic [SLOTS-1:0] free_hot [2];
  logic [SLOTS-1:0] lookup_hot [2];
  logic [SLOTS-1:0] free_any;
  logic [SLOTS-1:0] ring_clear;

  always_comb begin
    claim_any = '0;
    for (int p = 0; p < 4; p++) begin
      claim_any = claim_any | decode(claim_valid[p], claim_slot[p*7 +: 7]);
      commit_hot[p] = decode(commit_valid_q[p], commit_slot_q[p]);
    end
    for (int c = 0; c < 2; c++) begin
      free_hot[c] = decode(freeing_valid[c], freeing_slot[c]);
      lookup_hot[c] = decode(1'b1, lookup_slot[c*7 +: 7]);
    end
    free_any = free_hot[0] | free_hot[1];
    for (int r = 0; r < 8; r++) begin
      ring_clear[r*SLOTS_PER_RING +: SLOTS_PER_RING] = {SLOTS_PER_RING{ring_reset[r]}};
    end
  end

  // Slot update
  always_ff @(posedge clk) begin
    for (int n = 0; n < SLOTS; n++) begin
      logic [4:0] value;
      logic [2:0] added;
      added = {2'd0, commit_hot[0][n]} + {2'd0, commit_hot[1][n]} + {2'd0, commit_hot[2][n]} + {2'd0, commit_hot[3][n]};
      value = {count_q[4][n], count_q[3][n], count_q[2][n], count_q[1][n], count_q[0][n]} + {2'd0, added};
      for (int i = 0; i < 5; i++) begin
        if (!reset_n || ring_clear[n] || claim_any[n]) begin
          count_q[i][n] <= 1'b0;
        end else if (taken_q[n]) begin
          count_q[i][n] <= value[i];
        end
      end
      if (!reset_n || ring_clear[n]) begin
        taken_q[n] <= 1'b0;
      end else if (claim_any[n]) begin
        taken_q[n] <= 1'b1;
      end else if (free_any[n]) begin
        taken_q[n] <= 1'b0;
      end
    end
  end

  assign slot_taken = taken_q;
  assign slot_cleared = ring_clear | claim_any;

  // Free check and errors
  logic [1:0] free_found;
  logic       free_same;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      free_found[c] = |(free_hot[c] & taken_q);
    end
    free_same = &freeing_valid & (freeing_slot[0] == freeing_slot[1]);
    free_errors = {1'b0, freeing_valid[0] & ~free_found[0]} + {1'b0, freeing_valid[1] & ~free_found[1]}
                  + {1'b0, free_same & free_found[0]};
  end

  // Lookups for wait insertion
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      lookup_taken[c] = |(lookup_hot[c] & taken_q);
      for (int i = 0; i < 5; i++) begin
        lookup_count[c*5 + i] = |(lookup_hot[c] & count_q[i]);
      end
    end
  end

  // Count events, carrying the count after the edge
  logic [3:0] event_valid_q;
  logic [6:0] event_slot_q [4];
  logic [4:0] event_count_q [4];
  logic [2:0] same [4];
  logic [4:0] current [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      same[p] = 3'd0;
      for (int q = 0; q < 4; q++) begin
        same[p] = same[p] + {2'd0, commit_valid_q[q] & (commit_slot_q[q] == commit_slot_q[p])};
      end
      for (int i = 0; i < 5; i++) begin
        current[p][i] = |(commit_hot[p] & count_q[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!reset_n) begin
        event_valid_q[p] <= 1'b0;
      end else begin
        event_valid_q[p] <= |(commit_hot[p] & taken_q & ~ring_clear);
      end
      event_slot_q[p] <= commit_slot_q[p];
      event_count_q[p] <= current[p] + {2'd0, same[p]};
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      count_event_valid[p] = event_valid_q[p];
      count_event_slot[p*7 +: 7] = event_slot_q[p];
      count_event_count[p*5 +: 5] = event_count_q[p];
    end
  end

endmodule

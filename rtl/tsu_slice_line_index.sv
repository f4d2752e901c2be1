// Next line index of every slot
//
// A completed line takes its slot's next index, and lines of one slot that
// complete in the same cycle take consecutive indexes in port order. A line is
// refused when its ring or slot is not usable, its slot is not taken, or the
// slot has had 16 lines. Grants and ring resets clear the index.
module tsu_slice_line_index #(
  parameter int SLOTS_PER_RING = 8
) (
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic [7:0]                  ring_reset,
  input  logic [8*SLOTS_PER_RING-1:0] slot_taken,
  input  logic [8*SLOTS_PER_RING-1:0] slot_cleared,
  input  logic [1:0]                  free_valid,
  input  logic [13:0]                 free_slot,

  input  logic [3:0]                  first_valid,
  input  logic [27:0]                 first_slot,

  input  logic [3:0]                  line_valid,
  input  logic [27:0]                 line_slot,
  input  logic [3:0]                  line_ring_ok,
  output logic [3:0]                  line_accept,
  output logic [15:0]                 line_index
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

  // Table, stored as one bit plane per index bit
  logic [SLOTS-1:0] next_q [5];

  // The table is read when a line's first beat arrives, because a 128-way
  // read does not fit in front of the bank request. Each port then keeps its
  // copy current by counting the lines accepted for its slot and by watching
  // frees and ring resets.
  logic [4:0] track_next_q [4];
  logic [3:0] track_taken_q;

  // Same-slot matches between ports, from registers
  logic [3:0] same_line [4];
  logic [3:0] same_first [4];
  logic [1:0] free_line [4];
  logic [1:0] free_first [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        same_line[p][q] = line_slot[q*7 +: 7] == line_slot[p*7 +: 7];
        same_first[p][q] = line_slot[q*7 +: 7] == first_slot[p*7 +: 7];
      end
      for (int c = 0; c < 2; c++) begin
        free_line[p][c] = free_valid[c] & (free_slot[c*7 +: 7] == line_slot[p*7 +: 7]);
        free_first[p][c] = free_valid[c] & (free_slot[c*7 +: 7] == first_slot[p*7 +: 7]);
      end
    end
  end

  // Index and acceptance of completed lines
  logic [4:0] index [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      index[p] = track_next_q[p];
      for (int q = 0; q < 4; q++) begin
        index[p] = index[p] + {4'd0, (q < p) & line_valid[q] & same_line[p][q]};
      end
      line_accept[p] = line_valid[p] & line_ring_ok[p] & track_taken_q[p] & (index[p] < 5'd16);
      line_index[p*4 +: 4] = index[p][3:0];
    end
  end

  // Port copies
  logic [SLOTS-1:0] first_hot [4];
  logic [4:0]       read_next [4];
  logic [3:0]       read_taken;
  logic [2:0]       added [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      first_hot[p] = decode(1'b1, first_slot[p*7 +: 7]);
      for (int i = 0; i < 5; i++) begin
        read_next[p][i] = |(first_hot[p] & next_q[i]);
      end
      read_taken[p] = |(first_hot[p] & slot_taken);
      added[p] = 3'd0;
      for (int q = 0; q < 4; q++) begin
        added[p] = added[p] + {2'd0, line_accept[q] & (first_valid[p] ? same_first[p][q] : same_line[p][q])};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (first_valid[p]) begin
        track_next_q[p] <= read_next[p] + {2'd0, added[p]};
        track_taken_q[p] <= read_taken[p] & ~|free_first[p] & ~ring_reset[first_slot[p*7 + 4 +: 3]];
      end else begin
        track_next_q[p] <= track_next_q[p] + {2'd0, added[p]};
        track_taken_q[p] <= track_taken_q[p] & ~|free_line[p] & ~ring_reset[line_slot[p*7 + 4 +: 3]];
      end
    end
  end

  // Lines of one slot accepted together have consecutive indexes, so the
  // highest port among them writes the next index for all of them
  logic [3:0]       last;
  logic [4:0]       following [4];
  logic [SLOTS-1:0] write_hot [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic later;
      later = 1'b0;
      for (int q = 0; q < 4; q++) begin
        later = later | ((q > p) & line_accept[q] & same_line[p][q]);
      end
      last[p] = line_accept[p] & ~later;
      following[p] = index[p] + 5'd1;
      write_hot[p] = decode(last[p], line_slot[p*7 +: 7]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SLOTS; n++) begin
      for (int i = 0; i < 5; i++) begin
        if (!reset_n || slot_cleared[n]) begin
          next_q[i][n] <= 1'b0;
        end else if (write_hot[0][n] || write_hot[1][n] || write_hot[2][n] || write_hot[3][n]) begin
          next_q[i][n] <= (write_hot[0][n] & following[0][i]) | (write_hot[1][n] & following[1][i])
                          | (write_hot[2][n] & following[2][i]) | (write_hot[3][n] & following[3][i]);
        end
      end
    end
  end

endmodule

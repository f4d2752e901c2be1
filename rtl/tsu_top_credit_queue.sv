// Credit crossbar output for one destination slice
//
// A round-robin arbiter picks one of the source buffers whose head is bound
// for this slice, starting after the source it picked last, and writes the
// message into a 16-entry queue with the source number beside ring and count.
// The queue drains one message per cycle through a spine register and an
// output register into the slice's crd_in port.
module tsu_top_credit_queue (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [7:0]      request,
  input  logic [7:0][2:0] head_ring,
  input  logic [7:0][4:0] head_count,
  output logic [7:0]      grant,
  output logic            in_valid,
  output logic [2:0]      in_src,
  output logic [2:0]      in_ring,
  output logic [4:0]      in_count
);

  localparam int DEPTH = 16;

  logic [7:0]  priority_q;
  logic [7:0]  masked;
  logic [7:0]  candidates;
  logic [7:0]  winner;
  logic [2:0]  winner_index;
  logic [2:0]  winner_ring;
  logic [4:0]  winner_count;
  logic        push;
  logic        pop;

  logic [10:0] entry_q [DEPTH];
  logic [3:0]  write_index_q;
  logic [3:0]  read_index_q;
  logic [4:0]  fill_q;

  logic        spine_valid_q;
  logic [10:0] spine_message_q;
  logic        out_valid_q;
  logic [10:0] out_message_q;

  // Round-robin arbiter
  // priority_q marks the sources above the last winner. Without a request
  // among them the lowest requesting source wins.
  assign masked     = request & priority_q;
  assign candidates = (masked != 8'd0) ? masked : request;
  assign winner     = candidates & (~candidates + 8'd1);
  assign push       = request != 8'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_q <= 8'hff;
    end else if (push) begin
      priority_q <= ~(winner | (winner - 8'd1));
    end
  end

  always_comb begin
    winner_index = 3'd0;
    winner_ring  = 3'd0;
    winner_count = 5'd0;
    for (int source = 0; source < 8; source++) begin
      if (winner[source]) begin
        winner_index = 3'(source);
      end
      winner_ring  = winner_ring | (head_ring[source] & {3{winner[source]}});
      winner_count = winner_count | (head_count[source] & {5{winner[source]}});
    end
  end

  // Queue
  // The queue drains every cycle and takes at most one message per cycle, so
  // it never holds more than one message and needs no full check.
  assign pop = fill_q != 5'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_index_q] <= {winner_index, winner_ring, winner_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index_q <= 4'd0;
      read_index_q  <= 4'd0;
      fill_q        <= 5'd0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 4'd1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 4'd1;
      end
      fill_q <= fill_q + {4'd0, push} - {4'd0, pop};
    end
  end

  // Spine and output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_valid_q <= 1'b0;
      out_valid_q   <= 1'b0;
    end else begin
      spine_valid_q <= pop;
      out_valid_q   <= spine_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    spine_message_q <= pop ? entry_q[read_index_q] : '0;
    out_message_q   <= spine_message_q;
  end

  assign grant    = winner;
  assign in_valid = out_valid_q;
  assign in_src   = out_message_q[10:8];
  assign in_ring  = out_message_q[7:5];
  assign in_count = out_message_q[4:0];

endmodule

// Credit crossbar queue for one destination slice
//
// A round-robin arbiter picks one of the source buffers whose head is bound
// for this slice, starting after the source it picked last, and writes the
// message into a 16-entry queue with the source number beside ring and count.
// The queue sends a message through a spine register only while it holds a
// credit for a place in the output buffer beside the slice. A full queue
// grants only in a cycle in which it sends, which holds the sources back.
module tsu_top_credit_queue #(
  parameter int PLACES = 5
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [7:0]      request,
  input  logic [7:0][2:0] head_ring,
  input  logic [7:0][4:0] head_count,
  output logic [7:0]      grant,
  output logic            spine_valid,
  output logic [10:0]     spine_message,
  input  logic            place_freed
);

  localparam int DEPTH       = 16;
  localparam int CREDIT_BITS = $clog2(PLACES + 1);

  logic [7:0]  priority_q;
  logic [7:0]  masked;
  logic [7:0]  candidates;
  logic [7:0]  winner;
  logic [2:0]  winner_index;
  logic [2:0]  winner_ring;
  logic [4:0]  winner_count;
  logic        room;
  logic        push;
  logic        pop;

  logic [10:0] entry_q [DEPTH];
  logic [3:0]  write_index_q;
  logic [3:0]  read_index_q;
  logic [4:0]  fill_q;
  logic        full;

  logic [CREDIT_BITS-1:0] credit_q;
  logic [CREDIT_BITS-1:0] credit_next;
  logic                   send_ready_q;
  logic                   freed_spine_q;

  logic        spine_valid_q;
  logic [10:0] spine_message_q;

  // Round-robin arbiter
  // priority_q marks the sources above the last winner. Without a request
  // among them the lowest requesting source wins.
  assign masked     = request & priority_q;
  assign candidates = (masked != 8'd0) ? masked : request;
  assign winner     = candidates & (~candidates + 8'd1);
  assign push       = (request != 8'd0) & room;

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
  // A full queue still takes a message in a cycle in which it sends one. The
  // write and the read then hit the same entry, and the read gets the old
  // message.
  assign full = fill_q[4];
  assign pop  = (fill_q != 5'd0) & send_ready_q;
  assign room = !full | send_ready_q;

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

  // Credits for the output buffer
  // A place returns through two registers after the slice takes its message,
  // so each place is out for five cycles and five places keep one message per
  // cycle going.
  assign credit_next = credit_q - CREDIT_BITS'(pop) + CREDIT_BITS'(freed_spine_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q      <= CREDIT_BITS'(PLACES);
      send_ready_q  <= 1'b0;
      freed_spine_q <= 1'b0;
    end else begin
      credit_q      <= credit_next;
      send_ready_q  <= credit_next != '0;
      freed_spine_q <= place_freed;
    end
  end

  // Spine register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spine_valid_q <= 1'b0;
    end else begin
      spine_valid_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    spine_message_q <= pop ? entry_q[read_index_q] : '0;
  end

  assign grant         = winner & {8{room}};
  assign spine_valid   = spine_valid_q;
  assign spine_message = spine_message_q;

endmodule

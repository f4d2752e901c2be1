// Credit crossbar input for one source slice
//
// crd_out_ready comes from a register, so we count the places in this
// source's buffer that no message in flight has claimed yet. An accepted
// message crosses the spine in two registers and waits for its destination's
// arbiter in six places, a head register holding the destination one-hot and
// five behind it. A freed place takes two more registers back to the counter,
// so the round trip is six cycles and a source can send every cycle to an
// idle destination.
module tsu_top_credit_ingress (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        out_valid,
  input  logic [2:0]  out_dest,
  input  logic [2:0]  out_ring,
  input  logic [4:0]  out_count,
  output logic        out_ready,
  output logic [7:0]  head_request,
  output logic [2:0]  head_ring,
  output logic [4:0]  head_count,
  input  logic        head_pop
);

  localparam int         DEPTH      = 6;
  localparam int         BEHIND     = DEPTH - 1;
  localparam logic [2:0] DEPTH_BITS = 3'(DEPTH);
  localparam logic [2:0] LAST_INDEX = 3'(BEHIND - 1);

  logic [2:0]  credit_q;
  logic [2:0]  credit_next;
  logic        ready_q;
  logic        take;

  logic        capture_valid_q;
  logic [10:0] capture_message_q;
  logic        spine_valid_q;
  logic [10:0] spine_message_q;

  logic [10:0] buffer_q [BEHIND];
  logic [2:0]  write_index_q;
  logic [2:0]  read_index_q;
  logic [2:0]  fill_q;
  logic        buffer_empty;
  logic        head_free;
  logic        buffer_push;
  logic        buffer_pop;

  logic        next_valid;
  logic [10:0] next_message;
  logic [15:0] head_q;

  logic        return_q;
  logic        return_spine_q;

  // Places not yet claimed
  assign take        = out_valid & ready_q;
  assign credit_next = credit_q - {2'b00, take} + {2'b00, return_spine_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= DEPTH_BITS;
      ready_q  <= 1'b0;
    end else begin
      credit_q <= credit_next;
      ready_q  <= credit_next != 3'd0;
    end
  end

  // Capture beside the slice, then the spine stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid_q <= 1'b0;
      spine_valid_q   <= 1'b0;
    end else begin
      capture_valid_q <= take;
      spine_valid_q   <= capture_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_message_q <= take ? {out_dest, out_ring, out_count} : '0;
    spine_message_q   <= capture_message_q;
  end

  // Buffer behind the head
  assign buffer_empty = fill_q == 3'd0;
  assign head_free    = (head_q[15:8] == 8'd0) | head_pop;
  assign buffer_pop   = head_free & !buffer_empty;
  assign buffer_push  = spine_valid_q & !(head_free & buffer_empty);

  // The free place at write_index_q is written whenever a message arrives,
  // even when the message goes straight to the head. This keeps the wide
  // write enable off the arbiters' grant path, and only the index waits for
  // the pop.
  always_ff @(posedge clk) begin
    if (spine_valid_q) begin
      buffer_q[write_index_q] <= spine_message_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index_q <= 3'd0;
      read_index_q  <= 3'd0;
      fill_q        <= 3'd0;
    end else begin
      if (buffer_push) begin
        write_index_q <= (write_index_q == LAST_INDEX) ? 3'd0 : write_index_q + 3'd1;
      end
      if (buffer_pop) begin
        read_index_q <= (read_index_q == LAST_INDEX) ? 3'd0 : read_index_q + 3'd1;
      end
      fill_q <= fill_q + {2'b00, buffer_push} - {2'b00, buffer_pop};
    end
  end

  // Head register, destination one-hot
  assign next_valid   = !buffer_empty | spine_valid_q;
  assign next_message = buffer_empty ? spine_message_q : buffer_q[read_index_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q <= '0;
    end else if (head_free) begin
      head_q <= {8'(next_valid) << next_message[10:8], next_message[7:0]};
    end
  end

  assign head_request = head_q[15:8];
  assign head_ring    = head_q[7:5];
  assign head_count   = head_q[4:0];

  // Freed places back to the counter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_q       <= 1'b0;
      return_spine_q <= 1'b0;
    end else begin
      return_q       <= head_pop;
      return_spine_q <= return_q;
    end
  end

  assign out_ready = ready_q;

endmodule

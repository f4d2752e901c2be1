// Credit crossbar output buffer beside one destination slice
//
// Messages from the destination's queue land here after one spine register.
// The head register drives crd_in and holds its message until the slice takes
// it. The queue sends only against a credit for a place here, and every place
// the slice frees goes back to the queue's credit counter.
module tsu_top_credit_egress #(
  parameter int DEPTH = 5
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        spine_valid,
  input  logic [10:0] spine_message,
  output logic        in_valid,
  output logic [2:0]  in_src,
  output logic [2:0]  in_ring,
  output logic [4:0]  in_count,
  input  logic        in_ready,
  output logic        place_freed
);

  localparam int                    BEHIND     = DEPTH - 1;
  localparam int                    INDEX_BITS = $clog2(BEHIND);
  localparam int                    FILL_BITS  = $clog2(DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(BEHIND - 1);

  logic [10:0]           buffer_q [BEHIND];
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [FILL_BITS-1:0]  fill_q;
  logic                  buffer_empty;
  logic                  buffer_push;
  logic                  buffer_pop;

  logic                  head_valid_q;
  logic [10:0]           head_message_q;
  logic                  head_free;
  logic                  take;
  logic                  freed_q;

  // Buffer behind the head
  assign take         = head_valid_q & in_ready;
  assign head_free    = !head_valid_q | in_ready;
  assign buffer_empty = fill_q == '0;
  assign buffer_pop   = head_free & !buffer_empty;
  assign buffer_push  = spine_valid & !(head_free & buffer_empty);

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_q[write_index_q] <= spine_message;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      fill_q        <= '0;
    end else begin
      if (buffer_push) begin
        write_index_q <= (write_index_q == LAST_INDEX) ? '0 : write_index_q + 1'b1;
      end
      if (buffer_pop) begin
        read_index_q <= (read_index_q == LAST_INDEX) ? '0 : read_index_q + 1'b1;
      end
      fill_q <= fill_q + FILL_BITS'(buffer_push) - FILL_BITS'(buffer_pop);
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= !buffer_empty | spine_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_message_q <= buffer_empty ? spine_message : buffer_q[read_index_q];
    end
  end

  // Freed place toward the queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      freed_q <= 1'b0;
    end else begin
      freed_q <= take;
    end
  end

  assign in_valid    = head_valid_q;
  assign in_src      = head_message_q[10:8];
  assign in_ring     = head_message_q[7:5];
  assign in_count    = head_message_q[4:0];
  assign place_freed = freed_q;

endmodule

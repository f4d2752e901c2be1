// Credit return buffer at the prod_credit_ pins, a head and one spare
module tsu_slice_credit_return (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       crd_in_valid,
  input  logic [2:0] crd_in_src,
  input  logic [2:0] crd_in_ring,
  input  logic [4:0] crd_in_count,
  output logic       crd_in_ready,

  output logic       credit_valid,
  output logic [2:0] credit_src,
  output logic [2:0] credit_ring,
  output logic [4:0] credit_count,
  input  logic       credit_ready
);

  logic       in_ready_q;
  logic       head_valid_q;
  logic [2:0] head_src_q;
  logic [2:0] head_ring_q;
  logic [4:0] head_count_q;
  logic       spare_valid_q;
  logic [2:0] spare_src_q;
  logic [2:0] spare_ring_q;
  logic [4:0] spare_count_q;
  logic       accept;
  logic       head_open;
  logic [1:0] remaining;

  assign accept = crd_in_valid & in_ready_q;
  assign head_open = ~head_valid_q | credit_ready;
  assign remaining = {1'b0, head_valid_q} + {1'b0, spare_valid_q} - {1'b0, head_valid_q & credit_ready};

  // Occupancy and ready
  // crd_in_ready is registered and means the spare is free, so taking a
  // message from the crossbar never depends on credit_ready.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      if (head_open) begin
        head_valid_q <= spare_valid_q | accept;
        spare_valid_q <= spare_valid_q & accept;
      end else begin
        spare_valid_q <= spare_valid_q | accept;
      end
      in_ready_q <= accept ? (remaining == 2'd0) : (remaining <= 2'd1);
    end
  end

  // Head and spare messages
  always_ff @(posedge clk) begin
    if (head_open) begin
      if (spare_valid_q) begin
        head_src_q <= spare_src_q;
        head_ring_q <= spare_ring_q;
        head_count_q <= spare_count_q;
      end else begin
        head_src_q <= crd_in_src;
        head_ring_q <= crd_in_ring;
        head_count_q <= crd_in_count;
      end
    end
    if (accept) begin
      spare_src_q <= crd_in_src;
      spare_ring_q <= crd_in_ring;
      spare_count_q <= crd_in_count;
    end
  end

  assign crd_in_ready = in_ready_q;
  assign credit_valid = head_valid_q;
  assign credit_src = head_src_q;
  assign credit_ring = head_ring_q;
  assign credit_count = head_count_q;

endmodule

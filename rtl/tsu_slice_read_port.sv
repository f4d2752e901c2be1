// Consumer read request port with a one-entry spare
module tsu_slice_read_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_enable,

  input  logic        read_valid,
  input  logic [2:0]  read_ring,
  input  logic [3:0]  read_slot,
  input  logic [3:0]  read_line,
  output logic        read_ready,

  input  logic [55:0] ring_base,

  output logic        request_valid,
  output logic [7:0]  request_bank,
  output logic [7:0]  request_word,
  input  logic        request_grant
);

  logic       ready_q;
  logic       head_valid_q;
  logic [2:0] head_ring_q;
  logic [3:0] head_slot_q;
  logic [3:0] head_line_q;
  logic       spare_valid_q;
  logic [2:0] spare_ring_q;
  logic [3:0] spare_slot_q;
  logic [3:0] spare_line_q;
  logic       accept;
  logic       head_open;
  logic [1:0] remaining;

  assign accept = read_valid & ready_q;
  assign head_open = ~head_valid_q | request_grant;
  assign remaining = {1'b0, head_valid_q} + {1'b0, spare_valid_q} - {1'b0, head_valid_q & request_grant};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_open) begin
        head_valid_q <= spare_valid_q | accept;
        spare_valid_q <= spare_valid_q & accept;
      end else begin
        spare_valid_q <= spare_valid_q | accept;
      end
      ready_q <= port_enable & (accept ? (remaining == 2'd0) : (remaining <= 2'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (head_open) begin
      if (spare_valid_q) begin
        head_ring_q <= spare_ring_q;
        head_slot_q <= spare_slot_q;
        head_line_q <= spare_line_q;
      end else begin
        head_ring_q <= read_ring;
        head_slot_q <= read_slot;
        head_line_q <= read_line;
      end
    end
    if (accept) begin
      spare_ring_q <= read_ring;
      spare_slot_q <= read_slot;
      spare_line_q <= read_line;
    end
  end

  // Bank and word of the head request
  logic [6:0] base_select;
  logic [2:0] bank;

  assign base_select = ring_base[head_ring_q*7 +: 7];
  assign bank = head_line_q[2:0] + head_slot_q[2:0] + head_ring_q;

  assign read_ready = ready_q;
  assign request_valid = head_valid_q;
  assign request_word = {base_select + {3'd0, head_slot_q}, head_line_q[3]};
  assign request_bank = 8'b1 << bank;

endmodule

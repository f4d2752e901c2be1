// Producer data port: beat pairing and the line queue
//
// Beats are registered at the port and paired in arrival order into 128-bit
// lines. A completed line takes its index from the line index table and waits
// in a two-line queue, whose head asks its bank for a write. The ready
// register counts the lines that may still arrive, so it never has to drop
// below a beat already on its way.
module tsu_slice_producer_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         port_enable,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [2:0]   beat_ring,
  input  logic [3:0]   beat_slot,
  output logic         beat_ready,

  input  logic [55:0]  ring_base,
  input  logic [39:0]  ring_size,
  input  logic [7:0]   ring_usable,

  output logic         first_valid,
  output logic [6:0]   first_slot,
  output logic         line_valid,
  output logic [6:0]   line_slot,
  output logic         line_ring_ok,
  input  logic         line_accept,
  input  logic [3:0]   line_index,
  output logic         line_dropped,

  output logic         request_valid,
  output logic [7:0]   request_bank,
  output logic [7:0]   request_word,
  output logic [127:0] request_data,
  output logic [6:0]   request_slot,
  input  logic         request_grant
);

  // Beat register
  logic        ready_q;
  logic        phase_q;
  logic        beat_valid_q;
  logic        beat_second_q;
  logic [2:0]  beat_ring_q;
  logic [3:0]  beat_slot_q;
  logic [63:0] beat_data_q;
  logic        beat_accept;
  logic        beat_clk;

  assign beat_accept = beat_valid & ready_q;

  tsu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid_q <= 1'b0;
      beat_second_q <= 1'b0;
      phase_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_accept;
      beat_second_q <= phase_q;
      phase_q <= phase_q ^ beat_accept;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_ring_q <= beat_ring;
    beat_slot_q <= beat_slot;
    beat_data_q <= beat_data;
  end

  // First beat of a line, with its address terms
  logic        first_load;
  logic        first_clk;
  logic [63:0] first_data_q;
  logic [6:0]  first_slot_q;
  logic [6:0]  first_word_q;
  logic [2:0]  first_bank_q;
  logic        first_ring_ok_q;
  logic [6:0]  base_select;
  logic [4:0]  size_select;

  assign first_load = beat_valid_q & ~beat_second_q;
  assign base_select = ring_base[beat_ring_q*7 +: 7];
  assign size_select = ring_size[beat_ring_q*5 +: 5];

  tsu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data_q <= beat_data_q;
    first_slot_q <= {beat_ring_q, beat_slot_q};
    first_word_q <= base_select + {3'd0, beat_slot_q};
    first_bank_q <= beat_slot_q[2:0] + beat_ring_q;
    first_ring_ok_q <= ring_usable[beat_ring_q] & ({1'b0, beat_slot_q} < size_select);
  end

  // Line completion
  logic         forming;
  logic         new_valid;
  logic [127:0] new_data;
  logic [7:0]   new_word;
  logic [7:0]   new_bank;

  assign forming = beat_valid_q & beat_second_q;
  assign new_valid = forming & line_accept;
  assign new_data = {beat_data_q, first_data_q};
  assign new_word = {first_word_q, line_index[3]};
  assign new_bank = 8'b1 << (first_bank_q + line_index[2:0]);

  assign first_valid = first_load;
  assign first_slot = {beat_ring_q, beat_slot_q};
  assign line_valid = forming;
  assign line_slot = first_slot_q;
  assign line_ring_ok = first_ring_ok_q;
  assign line_dropped = forming & ~line_accept;

  // Line queue, head and one spare
  logic         head_valid_q;
  logic [127:0] head_data_q;
  logic [7:0]   head_word_q;
  logic [7:0]   head_bank_q;
  logic [6:0]   head_slot_q;
  logic         spare_valid_q;
  logic [127:0] spare_data_q;
  logic [7:0]   spare_word_q;
  logic [7:0]   spare_bank_q;
  logic [6:0]   spare_slot_q;
  logic         head_open;
  logic         head_load;
  logic         spare_load;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic         head_clk;
  logic         spare_clk;

  assign head_open = ~head_valid_q | request_grant;
  assign head_load = head_open & (spare_valid_q | new_valid);
  assign spare_load = new_valid & (head_open ? spare_valid_q : ~spare_valid_q);
  assign head_valid_next = head_open ? (spare_valid_q | new_valid) : 1'b1;
  assign spare_valid_next = head_open ? (spare_valid_q & new_valid) : (spare_valid_q | new_valid);

  tsu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  tsu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid_q) begin
      head_data_q <= spare_data_q;
      head_word_q <= spare_word_q;
      head_bank_q <= spare_bank_q;
      head_slot_q <= spare_slot_q;
    end else begin
      head_data_q <= new_data;
      head_word_q <= new_word;
      head_bank_q <= new_bank;
      head_slot_q <= first_slot_q;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data_q <= new_data;
    spare_word_q <= new_word;
    spare_bank_q <= new_bank;
    spare_slot_q <= first_slot_q;
  end

  // Ready counts queued lines and the second beats that are registered or may
  // come next. A refused line counts as queued for one cycle, which keeps the
  // line index lookup out of the ready path.
  logic [1:0] lines_bound;

  assign lines_bound = {1'b0, head_open ? (spare_valid_q | forming) : 1'b1}
                       + {1'b0, head_open ? (spare_valid_q & forming) : (spare_valid_q | forming)};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      ready_q <= port_enable & (beat_accept ? (lines_bound <= 2'd1) : ({1'b0, lines_bound} + {2'd0, phase_q} <= 3'd2));
    end
  end

  assign beat_ready = ready_q;
  assign request_valid = head_valid_q;
  assign request_bank = head_bank_q;
  assign request_word = head_word_q;
  assign request_data = head_data_q;
  assign request_slot = head_slot_q;

endmodule

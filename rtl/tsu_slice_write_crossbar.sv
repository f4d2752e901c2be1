// Bank arbitration and the 4-to-8 write crossbar
//
// Each bank has a round-robin arbiter over six requesters, the four producer
// line queues (0 to 3) and the two consumer read ports (4 and 5). The grant
// drives AND-OR selects of address and write data into the bank registers,
// and nothing is granted while MBIST owns the banks.
module tsu_slice_write_crossbar (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          mbist_active,

  input  logic [3:0]    line_valid,
  input  logic [31:0]   line_bank,
  input  logic [31:0]   line_word,
  input  logic [511:0]  line_data,
  output logic [3:0]    line_grant,

  input  logic [1:0]    read_valid,
  input  logic [15:0]   read_bank,
  input  logic [15:0]   read_word,
  output logic [1:0]    read_grant,

  output logic [7:0]    bank_valid,
  output logic [7:0]    bank_write,
  output logic [63:0]   bank_word,
  output logic [1023:0] bank_data,
  output logic [7:0]    bank_reader
);

  // Bit l is set when requester j is served before requester i after a grant
  // to requester l
  function automatic logic [5:0] ahead_after(input int i, input int j);
    logic [5:0] result;
    for (int l = 0; l < 6; l++) begin
      result[l] = (j != i) && (((j - l + 5) % 6) < ((i - l + 5) % 6));
    end
    return result;
  endfunction

  logic [5:0] last_q [8];
  logic [5:0] request [8];
  logic [5:0] grant [8];
  logic [3:0] writer [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        request[b][p] = line_valid[p] & line_bank[p*8 + b] & ~mbist_active;
      end
      for (int c = 0; c < 2; c++) begin
        request[b][4 + c] = read_valid[c] & read_bank[c*8 + b] & ~mbist_active;
      end
      for (int i = 0; i < 6; i++) begin
        logic blocked;
        blocked = 1'b0;
        for (int j = 0; j < 6; j++) begin
          blocked = blocked | (request[b][j] & |(last_q[b] & ahead_after(i, j)));
        end
        grant[b][i] = request[b][i] & ~blocked;
      end
      // A winning producer is always the first requesting producer after the
      // pointer, so the data select is taken from producer requests alone to
      // keep the read ports' bank decode off the 128-bit path
      for (int i = 0; i < 4; i++) begin
        logic blocked;
        blocked = 1'b0;
        for (int j = 0; j < 4; j++) begin
          blocked = blocked | (line_valid[j] & line_bank[j*8 + b] & |(last_q[b] & ahead_after(i, j)));
        end
        writer[b][i] = line_valid[i] & line_bank[i*8 + b] & ~blocked;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!reset_n) begin
        last_q[b] <= 6'b100000;
      end else if (|grant[b]) begin
        last_q[b] <= grant[b];
      end
    end
  end

  // Grants back to the requesters
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      line_grant[p] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        line_grant[p] = line_grant[p] | grant[b][p];
      end
    end
    for (int c = 0; c < 2; c++) begin
      read_grant[c] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        read_grant[c] = read_grant[c] | grant[b][4 + c];
      end
    end
  end

  // Crossbar
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0]   word;
      logic [127:0] data;
      word = 8'd0;
      data = 128'd0;
      for (int p = 0; p < 4; p++) begin
        word = word | ({8{grant[b][p]}} & line_word[p*8 +: 8]);
        data = data | ({128{writer[b][p]}} & line_data[p*128 +: 128]);
      end
      for (int c = 0; c < 2; c++) begin
        word = word | ({8{grant[b][4 + c]}} & read_word[c*8 +: 8]);
      end
      bank_valid[b] = |grant[b];
      bank_write[b] = |grant[b][3:0];
      bank_reader[b] = grant[b][5];
      bank_word[b*8 +: 8] = word;
      bank_data[b*128 +: 128] = data;
    end
  end

endmodule

// Simulation model of fakeram_256x128
//
// The platform's model ORs each write into the old word, so every
// simulation of this project uses this one. A write replaces the word and a
// read returns the word one edge later; with ce_in low the output holds.
// +sram_fault=S +sram_fault_bank=B makes bit 0 of every word of bank B in slice S read as
// stuck at 1, for the MBIST fault run. The instance is found from its path,
// the first digit after "u_slice_" and the first digit after "g_bank", so
// that it works on the RTL and on flattened netlists alike.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  logic         stuck;
  logic [8*256-1:0] path;
  int           fault_slice;
  int           fault_bank;

  // Digit that follows the first "u_slice_" (which 0) or "g_bank" (which 1)
  function int digit_after(input logic [8*256-1:0] text, input int which);
    int found;
    int result;
    found = 0;
    result = -1;
    for (int i = 255; i >= 0; i--) begin
      if (found == 0 && which == 0 && i >= 7 && text[8*i +: 8] == "u" && text[8*(i-1) +: 8] == "_" && text[8*(i-2) +: 8] == "s"
          && text[8*(i-7) +: 8] == "_") begin
        found = i - 7;
      end
      if (found == 0 && which == 1 && i >= 5 && text[8*i +: 8] == "g" && text[8*(i-1) +: 8] == "_" && text[8*(i-2) +: 8] == "b"
          && text[8*(i-5) +: 8] == "k") begin
        found = i - 5;
      end
    end
    for (int j = found - 1; j >= 0 && found > 0 && result < 0; j--) begin
      if (text[8*j +: 8] >= "0" && text[8*j +: 8] <= "9") begin
        result = text[8*j +: 8] - "0";
      end
    end
    return result;
  endfunction

  initial begin
    stuck = 1'b0;
    $sformat(path, "%m");
    if ($value$plusargs("sram_fault=%d", fault_slice) && $value$plusargs("sram_fault_bank=%d", fault_bank)) begin
      if (digit_after(path, 0) == fault_slice && digit_after(path, 1) == fault_bank) begin
        stuck = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | {127'b0, stuck};
      end
    end
  end

endmodule

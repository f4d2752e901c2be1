// Register ring tail stage on ring_clk
module tsu_top_ring_tail (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        stage_valid,
  input  logic [15:0] stage_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  logic        valid_q;
  logic [15:0] data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= stage_valid;
    end
  end

  // Idle words read as zero so the port never shows a stale or unknown word
  always_ff @(posedge ring_clk) begin
    data_q <= stage_valid ? stage_data : '0;
  end

  assign ring_out_valid = valid_q;
  assign ring_out_data  = data_q;

endmodule

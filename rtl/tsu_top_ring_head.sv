// Register ring head stage on ring_clk
//
// The host's word enters the ring here, one ring_clk register ahead of slice 0.
// Each slice releases its own ring stage through its own reset synchronizer, so
// a slice can come out of reset a cycle or two after this stage. We therefore
// hold ring_in_ready low for four more cycles after our own release.
module tsu_top_ring_head (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        stage_valid,
  output logic [15:0] stage_data
);

  logic [3:0]  release_q;
  logic        ready_q;
  logic        take;
  logic        valid_q;
  logic [15:0] data_q;

  // Ready after release
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      release_q <= '0;
      ready_q   <= 1'b0;
    end else begin
      release_q <= {release_q[2:0], 1'b1};
      ready_q   <= release_q[3];
    end
  end

  assign take = ring_in_valid & ready_q;

  // Head stage
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= take;
    end
  end

  always_ff @(posedge ring_clk) begin
    data_q <= take ? ring_in_data : '0;
  end

  assign ring_in_ready = ready_q;
  assign stage_valid   = valid_q;
  assign stage_data    = data_q;

endmodule

// Reset synchronizer with a timed assertion stage
//
// The first two registers clear asynchronously and release on the clock.
// Two plain registers follow, so that assertion reaches the synchronous
// resets on a clock edge too and a reset arriving next to an edge cannot
// split a register's capture. In test mode the pin drives the resets
// directly, so the tester controls them.
module tsu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] sync_q;
  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], sync_q[1]};
  end

  assign reset_n_out = test_mode ? reset_n_in : stage_q[1];

endmodule

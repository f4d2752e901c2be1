// clk side of the ring configuration, and the error count
//
// The clk copy is loaded from the ring_clk side's copy register, which holds
// still while the copy is pending, when the synchronized publish flag rises. The taken
// flag then releases the ring_clk side. After a reset the copy is empty and
// the ports stay closed until the clk side has asked for a copy and received
// it. Rings that an update changes or disables are reset.
module tsu_slice_config #(
  parameter int SLOTS_PER_RING = 8
) (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [127:0] copy_data,
  input  logic         copy_publish,
  output logic         copy_taken,
  output logic         copy_request,

  output logic [55:0]  ring_base,
  output logic [39:0]  ring_size,
  output logic [7:0]   ring_usable,
  output logic [23:0]  ring_cluster,
  output logic [7:0]   ring_reset,
  output logic         config_valid,

  input  logic [3:0]   error_lines,
  input  logic [1:0]   error_frees,
  output logic         error_request,
  output logic [5:0]   error_sample,
  input  logic         error_acknowledge
);

  // Crossings from ring_clk
  logic publish_sync;
  logic acknowledge_sync;

  tsu_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .async_in ({copy_publish, error_acknowledge}),
    .sync_out ({publish_sync, acknowledge_sync})
  );

  // Copy into clk
  logic       taken_q;
  logic       valid_q;
  logic       request_q;
  logic       load;
  logic [6:0] base_q [8];
  logic [4:0] size_q [8];
  logic [3:0] control_q [8];
  logic [7:0] usable_q;
  logic [7:0] reset_q;

  assign load = publish_sync & ~taken_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken_q <= 1'b0;
      valid_q <= 1'b0;
      request_q <= 1'b0;
      reset_q <= '0;
      usable_q <= '0;
      for (int r = 0; r < 8; r++) begin
        base_q[r] <= 7'd0;
        size_q[r] <= 5'd0;
        control_q[r] <= 4'd0;
      end
    end else begin
      taken_q <= publish_sync;
      valid_q <= valid_q | load;
      request_q <= ~(valid_q | load);
      for (int r = 0; r < 8; r++) begin
        logic [15:0] incoming;
        logic        usable;
        incoming = copy_data[r*16 +: 16];
        usable = incoming[15] & (incoming[11:7] != 5'd0) & (incoming[11:7] <= 5'(SLOTS_PER_RING));
        // The first copy after a clk reset resets no ring, since every ring is empty
        reset_q[r] <= load & valid_q & ((incoming != {control_q[r], size_q[r], base_q[r]}) | ~usable);
        if (load) begin
          base_q[r] <= incoming[6:0];
          size_q[r] <= incoming[11:7];
          control_q[r] <= incoming[15:12];
          usable_q[r] <= usable;
        end
      end
    end
  end

  assign copy_taken = taken_q;
  assign copy_request = request_q;
  assign config_valid = valid_q;
  assign ring_reset = reset_q;
  assign ring_usable = usable_q;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      ring_base[r*7 +: 7] = base_q[r];
      ring_size[r*5 +: 5] = size_q[r];
      ring_cluster[r*3 +: 3] = control_q[r][2:0];
    end
  end

  // Error count, saturating, and its copy to ring_clk
  logic [2:0] increment_q;
  logic [5:0] count_q;
  logic       error_request_q;
  logic [5:0] sample_q;
  logic [6:0] sum;

  assign sum = {1'b0, count_q} + {4'd0, increment_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      increment_q <= 3'd0;
      count_q <= 6'd0;
      error_request_q <= 1'b0;
      sample_q <= 6'd0;
    end else begin
      increment_q <= 3'(error_lines[0]) + 3'(error_lines[1]) + 3'(error_lines[2]) + 3'(error_lines[3])
                     + {1'b0, error_frees};
      count_q <= sum[6] ? 6'd63 : sum[5:0];
      if (!error_request_q && !acknowledge_sync) begin
        error_request_q <= 1'b1;
        sample_q <= count_q;
      end else if (error_request_q && acknowledge_sync) begin
        error_request_q <= 1'b0;
      end
    end
  end

  assign error_request = error_request_q;
  assign error_sample = sample_q;

endmodule

// Register ring stage and the ring_clk side of the configuration
//
// Each word is registered once on its way through the slice, and a write
// addressed to this slice lands in the ring's registers on the same edge, so
// a read right behind it sees the new value. An update, or a request from the
// clk side after its reset, starts a copy: the ring registers are loaded into
// a copy register that holds still until the clk side has acknowledged it,
// so writes are taken at any time and reach clk with the next copy.
module tsu_slice_ring_stage (
  input  logic         ring_clk,
  input  logic         transport_reset_n,
  input  logic         config_reset_n,
  input  logic [2:0]   slice_id,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  output logic [127:0] copy_data,
  output logic         copy_publish,
  input  logic         copy_taken,
  input  logic         copy_request,

  input  logic         error_request,
  input  logic [5:0]   error_sample,
  output logic         error_acknowledge
);

  // Crossings from clk
  logic taken_sync;
  logic request_sync;
  logic error_request_sync;

  tsu_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (ring_clk),
    .async_in ({copy_taken, copy_request, error_request}),
    .sync_out ({taken_sync, request_sync, error_request_sync})
  );

  // Word decode
  logic       addressed;
  logic       write;
  logic       update;
  logic [2:0] ring;
  logic [1:0] register_index;
  logic [6:0] value;

  assign addressed = ring_in_valid & transport_reset_n & (ring_in_data[15:13] == slice_id);
  assign write = addressed & ~ring_in_data[12];
  assign ring = ring_in_data[11:9];
  assign register_index = ring_in_data[8:7];
  assign value = ring_in_data[6:0];
  assign update = write & (register_index == 2'd3) & value[0];

  // Ring registers
  logic       publish_q;
  logic [6:0] base_q [8];
  logic [4:0] size_q [8];
  logic [3:0] control_q [8];

  always_ff @(posedge ring_clk) begin
    if (!config_reset_n) begin
      for (int r = 0; r < 8; r++) begin
        base_q[r] <= 7'd0;
        size_q[r] <= 5'd0;
        control_q[r] <= 4'd0;
      end
    end else if (write) begin
      case (register_index)
        2'd0: base_q[ring] <= value;
        2'd1: size_q[ring] <= value[4:0];
        2'd2: control_q[ring] <= value[3:0];
        default: ;
      endcase
    end
  end

  // Copy handshake. An update that comes before the last acknowledge has
  // fallen waits and then starts a copy of its own.
  logic queued_q;
  logic start;

  assign start = ~publish_q & ~taken_sync & (queued_q | update | request_sync);

  always_ff @(posedge ring_clk) begin
    if (!config_reset_n) begin
      publish_q <= 1'b0;
      queued_q <= 1'b0;
    end else begin
      if (start) begin
        publish_q <= 1'b1;
      end else if (taken_sync) begin
        publish_q <= 1'b0;
      end
      queued_q <= (queued_q | update) & ~start;
    end
  end

  // Copy register, loaded as the copy starts
  logic [127:0] copy_q;

  always_ff @(posedge ring_clk) begin
    if (start) begin
      for (int r = 0; r < 8; r++) begin
        copy_q[r*16 +: 16] <= {control_q[r], size_q[r], base_q[r]};
      end
    end
  end

  assign copy_data = copy_q;

  assign copy_publish = publish_q;

  // Error count from clk
  logic       acknowledge_q;
  logic [5:0] error_q;

  always_ff @(posedge ring_clk) begin
    if (!config_reset_n) begin
      acknowledge_q <= 1'b0;
      error_q <= 6'd0;
    end else begin
      acknowledge_q <= error_request_sync;
      if (error_request_sync && !acknowledge_q) begin
        error_q <= error_sample;
      end
    end
  end

  assign error_acknowledge = acknowledge_q;

  // Read data and the stage register
  logic [6:0]  read_value;
  logic        out_valid_q;
  logic [15:0] out_data_q;

  always_comb begin
    case (register_index)
      2'd0: read_value = base_q[ring];
      2'd1: read_value = {2'd0, size_q[ring]};
      2'd2: read_value = {3'd0, control_q[ring]};
      default: read_value = {publish_q | queued_q, error_q};
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!transport_reset_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= 16'd0;
    end else begin
      out_valid_q <= ring_in_valid;
      if (!ring_in_valid) begin
        out_data_q <= 16'd0;
      end else if (addressed && ring_in_data[12]) begin
        out_data_q <= {ring_in_data[15:7], read_value};
      end else begin
        out_data_q <= ring_in_data;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

endmodule

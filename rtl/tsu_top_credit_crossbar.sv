// 8x8 credit crossbar between the slices
//
// Each source slice feeds its own input buffer, and each destination has an
// arbiter, a 16-entry queue and an output buffer beside the slice. A buffer
// head is offered to the one arbiter its destination names, so a source is
// popped by at most one arbiter per cycle and its messages leave in the order
// they came, which keeps the order from every source to every destination.
module tsu_top_credit_crossbar (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [7:0]      crd_out_valid,
  input  logic [7:0][2:0] crd_out_dest,
  input  logic [7:0][2:0] crd_out_ring,
  input  logic [7:0][4:0] crd_out_count,
  output logic [7:0]      crd_out_ready,
  output logic [7:0]      crd_in_valid,
  output logic [7:0][2:0] crd_in_src,
  output logic [7:0][2:0] crd_in_ring,
  output logic [7:0][4:0] crd_in_count,
  input  logic [7:0]      crd_in_ready
);

  localparam int OUTPUT_PLACES = 5;

  logic [7:0][7:0]  head_request;
  logic [7:0][2:0]  head_ring;
  logic [7:0][4:0]  head_count;
  logic [7:0]       head_pop;
  logic [7:0][7:0]  request;
  logic [7:0][7:0]  grant;
  logic [7:0][7:0]  grant_by_source;
  logic [7:0]       spine_valid;
  logic [7:0][10:0] spine_message;
  logic [7:0]       place_freed;

  // Source buffers
  for (genvar source = 0; source < 8; source++) begin : g_source
    tsu_top_credit_ingress u_ingress (
      .clk          (clk),
      .reset_n      (reset_n),
      .out_valid    (crd_out_valid[source]),
      .out_dest     (crd_out_dest[source]),
      .out_ring     (crd_out_ring[source]),
      .out_count    (crd_out_count[source]),
      .out_ready    (crd_out_ready[source]),
      .head_request (head_request[source]),
      .head_ring    (head_ring[source]),
      .head_count   (head_count[source]),
      .head_pop     (head_pop[source])
    );
  end

  // Requests by destination, pops by source
  for (genvar destination = 0; destination < 8; destination++) begin : g_request
    for (genvar source = 0; source < 8; source++) begin : g_source
      assign request[destination][source]         = head_request[source][destination];
      assign grant_by_source[source][destination] = grant[destination][source];
    end
  end

  for (genvar source = 0; source < 8; source++) begin : g_pop
    assign head_pop[source] = |grant_by_source[source];
  end

  // Destination queues and output buffers
  for (genvar destination = 0; destination < 8; destination++) begin : g_destination
    tsu_top_credit_queue #(
      .PLACES (OUTPUT_PLACES)
    ) u_queue (
      .clk           (clk),
      .reset_n       (reset_n),
      .request       (request[destination]),
      .head_ring     (head_ring),
      .head_count    (head_count),
      .grant         (grant[destination]),
      .spine_valid   (spine_valid[destination]),
      .spine_message (spine_message[destination]),
      .place_freed   (place_freed[destination])
    );

    tsu_top_credit_egress #(
      .DEPTH (OUTPUT_PLACES)
    ) u_egress (
      .clk           (clk),
      .reset_n       (reset_n),
      .spine_valid   (spine_valid[destination]),
      .spine_message (spine_message[destination]),
      .in_valid      (crd_in_valid[destination]),
      .in_src        (crd_in_src[destination]),
      .in_ring       (crd_in_ring[destination]),
      .in_count      (crd_in_count[destination]),
      .in_ready      (crd_in_ready[destination]),
      .place_freed   (place_freed[destination])
    );
  end

endmodule

// 8-to-2 read crossbar and the consumer data registers
module tsu_slice_read_crossbar (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_mode,

  input  logic [7:0]    return_valid,
  input  logic [7:0]    return_reader,
  input  logic [1023:0] bank_read_data,

  output logic [1:0]    data_valid,
  output logic [255:0]  data
);

  logic [7:0]   select [2];
  logic [127:0] selected [2];
  logic [1:0]        cross_valid_q;
  logic [1:0]        port_valid_q;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      selected[c] = 128'd0;
      for (int b = 0; b < 8; b++) begin
        select[c][b] = return_valid[b] & (return_reader[b] == 1'(c));
        selected[c] = selected[c] | ({128{select[c][b]}} & bank_read_data[b*128 +: 128]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cross_valid_q <= '0;
      port_valid_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        cross_valid_q[c] <= |select[c];
      end
      port_valid_q <= cross_valid_q;
    end
  end

  // Data registers, clocked only when a line passes
  for (genvar c = 0; c < 2; c++) begin : g_port
    logic         cross_clk;
    logic         port_clk;
    logic [127:0] cross_data_q;
    logic [127:0] port_data_q;

    tsu_clock_gate u_cross_gate (
      .clk         (clk),
      .enable      (|select[c]),
      .test_enable (test_mode),
      .gated_clk   (cross_clk)
    );

    tsu_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (cross_valid_q[c]),
      .test_enable (test_mode),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge cross_clk) begin
      cross_data_q <= selected[c];
    end

    always_ff @(posedge port_clk) begin
      port_data_q <= cross_data_q;
    end

    assign data_valid[c] = port_valid_q[c];
    assign data[c*128 +: 128] = port_data_q;
  end

endmodule

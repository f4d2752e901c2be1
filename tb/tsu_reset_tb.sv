`timescale 1ns / 1ps

// Four-state power-up of tsu_top with TCK held still
module tsu_reset_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real RING_HALF = 5.0;
  localparam real RESET_HOLD = 100.0;
  localparam real TRST_DELAY = 100.0;
  localparam real RUN_AFTER = 3000.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic jtag_trst_n;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;

  // Unit ports, inputs idle and known
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_in_ready;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic [31:0]   prod_rsv_valid = '0;
  logic [95:0]   prod_rsv_ring = '0;
  logic [31:0]   prod_rsv_ready;
  logic [31:0]   prod_grant_valid;
  logic [95:0]   prod_grant_ring;
  logic [127:0]  prod_grant_slot;
  logic [31:0]   prod_grant_error;
  logic [31:0]   prod_valid = '0;
  logic [2047:0] prod_data = '0;
  logic [95:0]   prod_ring = '0;
  logic [127:0]  prod_slot = '0;
  logic [31:0]   prod_ready;
  logic [7:0]    prod_credit_valid;
  logic [23:0]   prod_credit_src;
  logic [23:0]   prod_credit_ring;
  logic [39:0]   prod_credit_count;
  logic [7:0]    prod_credit_ready = '1;
  logic [15:0]   cons_wait_valid = '0;
  logic [63:0]   cons_wait_id = '0;
  logic [47:0]   cons_wait_ring = '0;
  logic [63:0]   cons_wait_slot = '0;
  logic [79:0]   cons_wait_lines = '0;
  logic [15:0]   cons_wait_ready;
  logic [255:0]  cons_wake;
  logic [15:0]   cons_rd_valid = '0;
  logic [47:0]   cons_rd_ring = '0;
  logic [63:0]   cons_rd_slot = '0;
  logic [63:0]   cons_rd_line = '0;
  logic [15:0]   cons_rd_ready;
  logic [15:0]   cons_rd_data_valid;
  logic [2047:0] cons_rd_data;
  logic [15:0]   cons_free_valid = '0;
  logic [47:0]   cons_free_ring = '0;
  logic [63:0]   cons_free_slot = '0;
  logic [15:0]   cons_free_ready;

  tsu_top u_top (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .jtag_tck           (jtag_tck),
    .jtag_trst_n        (jtag_trst_n),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_in_ready      (ring_in_ready),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .prod_rsv_valid     (prod_rsv_valid),
    .prod_rsv_ring      (prod_rsv_ring),
    .prod_rsv_ready     (prod_rsv_ready),
    .prod_grant_valid   (prod_grant_valid),
    .prod_grant_ring    (prod_grant_ring),
    .prod_grant_slot    (prod_grant_slot),
    .prod_grant_error   (prod_grant_error),
    .prod_valid         (prod_valid),
    .prod_data          (prod_data),
    .prod_ring          (prod_ring),
    .prod_slot          (prod_slot),
    .prod_ready         (prod_ready),
    .prod_credit_valid  (prod_credit_valid),
    .prod_credit_src    (prod_credit_src),
    .prod_credit_ring   (prod_credit_ring),
    .prod_credit_count  (prod_credit_count),
    .prod_credit_ready  (prod_credit_ready),
    .cons_wait_valid    (cons_wait_valid),
    .cons_wait_id       (cons_wait_id),
    .cons_wait_ring     (cons_wait_ring),
    .cons_wait_slot     (cons_wait_slot),
    .cons_wait_lines    (cons_wait_lines),
    .cons_wait_ready    (cons_wait_ready),
    .cons_wake          (cons_wake),
    .cons_rd_valid      (cons_rd_valid),
    .cons_rd_ring       (cons_rd_ring),
    .cons_rd_slot       (cons_rd_slot),
    .cons_rd_line       (cons_rd_line),
    .cons_rd_ready      (cons_rd_ready),
    .cons_rd_data_valid (cons_rd_data_valid),
    .cons_rd_data       (cons_rd_data),
    .cons_free_valid    (cons_free_valid),
    .cons_free_ring     (cons_free_ring),
    .cons_free_slot     (cons_free_slot),
    .cons_free_ready    (cons_free_ready)
  );

  // Clocks, ring_clk at an odd phase since it is asynchronous to clk
  initial begin : clk_source
    forever begin
      #(CLK_HALF) clk = ~clk;
    end
  end

  initial begin : ring_clk_source
    #(3.7);
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  int clk_edges = 0;
  int release_edge = -1;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  // Control outputs
  // Every output except the buses that a valid qualifies and scan_out, which
  // has a check of its own below.
  localparam int SIGNALS = 13;

  int errors = 0;
  int checks = 0;
  int control_bits = 0;
  bit check_on = 1'b0;
  bit in_reset = 1'b1;
  bit unknown_seen [SIGNALS][256];
  bit high_seen [SIGNALS][256];
  bit rtl_level = 1'b0;
  bit scan_out_seen [16];

  function automatic string when();
    if (release_edge < 0) begin
      return $sformatf("%0.3f ns, clk edge %0d after reset was asserted", $realtime, clk_edges);
    end
    return $sformatf("%0.3f ns, clk edge %0d after reset was released", $realtime, clk_edges - release_edge);
  endfunction

  // Each bit is reported once, at its first fault
  function automatic void check_bits(int signal, string name, logic [255:0] value, int width, bit must_be_zero);
    if (checks == 1) begin
      control_bits += width;
    end
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        if (!unknown_seen[signal][bit_index]) begin
          unknown_seen[signal][bit_index] = 1'b1;
          errors++;
          $display("ERROR: %s[%0d] is %b at %s", name, bit_index, value[bit_index], when());
        end
      end else if (must_be_zero && value[bit_index] !== 1'b0 && !high_seen[signal][bit_index]) begin
        high_seen[signal][bit_index] = 1'b1;
        errors++;
        $display("ERROR: %s[%0d] is 1 in reset at %s", name, bit_index, when());
      end
    end
  endfunction

  // scan_out is 0 in the RTL. In a netlist it carries test data, and unreset
  // scan flops may hold anything there, but a floating bit is wrong at either
  // level.
  function automatic void check_scan_out();
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (scan_out[bit_index] === 1'bz || (rtl_level && scan_out[bit_index] !== 1'b0)) begin
        if (!scan_out_seen[bit_index]) begin
          scan_out_seen[bit_index] = 1'b1;
          errors++;
          $display("ERROR: scan_out[%0d] is %b at %s", bit_index, scan_out[bit_index], when());
        end
      end
    end
  endfunction

  function automatic void check_controls();
    bit readies_zero;
    readies_zero = in_reset;
    checks++;
    check_scan_out();
    check_bits(0, "prod_rsv_ready", prod_rsv_ready, 32, readies_zero);
    check_bits(1, "prod_grant_valid", prod_grant_valid, 32, 1'b0);
    check_bits(2, "prod_grant_error", prod_grant_error, 32, 1'b0);
    check_bits(3, "prod_ready", prod_ready, 32, readies_zero);
    check_bits(4, "prod_credit_valid", prod_credit_valid, 8, 1'b0);
    check_bits(5, "cons_wait_ready", cons_wait_ready, 16, readies_zero);
    check_bits(6, "cons_wake", cons_wake, 256, 1'b0);
    check_bits(7, "cons_rd_ready", cons_rd_ready, 16, readies_zero);
    check_bits(8, "cons_rd_data_valid", cons_rd_data_valid, 16, 1'b0);
    check_bits(9, "cons_free_ready", cons_free_ready, 16, readies_zero);
    check_bits(10, "ring_in_ready", ring_in_ready, 1, readies_zero);
    check_bits(11, "ring_out_valid", ring_out_valid, 1, 1'b0);
    check_bits(12, "jtag_tdo", jtag_tdo, 1, 1'b0);
  endfunction

  // Outputs are sampled half a period after each edge of either clock
  always @(negedge clk) begin
    if (check_on) begin
      check_controls();
    end
  end

  always @(negedge ring_clk) begin
    if (check_on) begin
      check_controls();
    end
  end

  // Unknown bits of a data bus, for the log only
  function automatic int unknown_bits(logic [2047:0] value, int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  string label;
  string scan_out_rule;

  initial begin
    if (!$value$plusargs("label=%s", label)) begin
      label = "tsu_top";
    end
    rtl_level = label == "rtl";

    // The resets come up unknown and fall at 1 ns, so that the asynchronous
    // clears see an edge as they would at power-up.
    #(1.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;

    // Reset held for the shortest legal time, then checked
    #(RESET_HOLD - 0.3);
    check_on = 1'b1;
    check_controls();
    in_reset = 1'b0;
    #(0.3);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_edge = clk_edges;
    #(TRST_DELAY);
    jtag_trst_n = 1'b1;
    #(RUN_AFTER - TRST_DELAY);
    check_on = 1'b0;

    $display("data buses, unknown bits at the end: prod_grant_ring %0d, prod_grant_slot %0d, prod_credit_src %0d,",
             unknown_bits(prod_grant_ring, 96), unknown_bits(prod_grant_slot, 128), unknown_bits(prod_credit_src, 24));
    $display("  prod_credit_ring %0d, prod_credit_count %0d, cons_rd_data %0d, ring_out_data %0d, scan_out %0d",
             unknown_bits(prod_credit_ring, 24), unknown_bits(prod_credit_count, 40), unknown_bits(cons_rd_data, 2048),
             unknown_bits(ring_out_data, 16), unknown_bits(scan_out, 16));
    if (errors == 0 && checks > 1000) begin
      scan_out_rule = rtl_level ? "at 0" : "driven";
      $display("RESET SIM PASS: %s, %0d control bits known and scan_out %s at %0d samples from the end of the reset hold to %0.0f ns after release",
               label, control_bits, scan_out_rule, checks, RUN_AFTER);
      $finish;
    end else begin
      $display("RESET SIM FAIL: %s, %0d unknown or wrong control bits, %0d samples", label, errors, checks);
      $fatal(1, "reset simulation failed");
    end
  end

endmodule

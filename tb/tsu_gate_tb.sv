`timescale 1ns / 1ps

// Scan shift and MBIST on the unit's netlists, driven from the pins
module tsu_gate_tb;

  localparam int CHAINS = 16;
  localparam int SLICES = 8;
  localparam int BANKS = 8;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real CLK_HALF = 0.5555;
  localparam real RING_HALF = 5.0;
  localparam real TCK_HALF = 10.0;
  localparam int EXTRA_SHIFTS = 256;
  localparam int MBIST_LIMIT = 3000;
  localparam int MBIST_GIVE_UP = 8000;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_SCAN_CFG = 4'b1010;
  localparam bit [31:0] IDCODE_VALUE = 32'h1075_1001;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;

  // Unit ports, held idle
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

  // Results
  int errors = 0;
  string label = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: %s", message);
    end
  endfunction

  // Free-running clocks for MBIST; shift drives its own edges
  bit clocks_free = 1'b0;
  longint clk_edges = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  initial begin : clk_source
    forever begin
      wait (clocks_free);
      #(CLK_HALF) clk = ~clk;
    end
  end

  // ring_clk starts at an odd phase, since it is asynchronous to clk
  initial begin : ring_clk_source
    wait (clocks_free);
    #(3.7);
    forever begin
      wait (clocks_free);
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  // JTAG driver
  // TCK runs only inside these tasks. TMS and TDI are set in the low half and
  // TDO is taken just before the rising edge, which launches the next bit.
  longint tck_edge_clk = 0;

  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF - 1.0);
    tdo = jtag_tdo;
    #(1.0);
    jtag_tck = 1'b1;
    tck_edge_clk = clk_edges;
    #(TCK_HALF);
    jtag_tck = 1'b0;
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5) begin
      tap_cycle(1'b1, 1'b0, tdo);
    end
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // Instruction scan, from Run-Test/Idle back to it
  task automatic tap_instruction(bit [3:0] code);
    bit tdo;
    bit [3:0] captured;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_cycle(index == 3, code[index], tdo);
      captured[index] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    if (captured != 4'b0101) begin
      fail($sformatf("instruction register captured %04b, expected 0101", captured));
    end
  endtask

  // Data scan, least significant bit first; update_clk is the clk count at
  // the TCK edge that leaves Update-DR
  longint update_clk = 0;

  task automatic tap_data(int length, bit [127:0] data_in, output bit [127:0] data_out);
    bit tdo;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    update_clk = tck_edge_clk;
  endtask

  // Power-up with the JTAG reset, as the interface asks
  task automatic power_up();
    clocks_free = 1'b1;
    #(100.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(100.0);
    jtag_trst_n = 1'b1;
    #(100.0);
  endtask

  task automatic check_idcode();
    bit [127:0] data_out;
    tap_instruction(IR_IDCODE);
    tap_data(32, '0, data_out);
    if (data_out[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %08h, expected %08h", data_out[31:0], IDCODE_VALUE));
    end
  endtask

  // Scan shift

  int chain_count = 0;
  int in_bit [CHAINS];
  int out_bit [CHAINS];
  int chain_length [CHAINS];
  int chain_parity [CHAINS];

  task automatic read_chain_table();
    string path;
    int handle;
    int fields;
    int values [4];
    if (!$value$plusargs("chain_table=%s", path)) begin
      fail("no +chain_table given");
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open chain table %s", path));
      return;
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d %d\n", values[0], values[1], values[2], values[3]);
      if (fields <= 0) begin
        break;
      end
      if (fields != 4 || chain_count >= CHAINS) begin
        fail($sformatf("chain table %s: line %0d cannot be read", path, chain_count + 1));
        break;
      end
      in_bit[chain_count] = values[0];
      out_bit[chain_count] = values[1];
      chain_length[chain_count] = values[2];
      chain_parity[chain_count] = values[3];
      chain_count++;
    end
    $fclose(handle);
    if (chain_count != CHAINS) begin
      fail($sformatf("chain table %s holds %0d chains, the unit has %0d", path, chain_count, CHAINS));
    end
  endtask

  // Delay and parity at which a chain's output matches its input over the
  // whole window, or -1
  function automatic int measured_delay(int chain, int shifts, ref bit pattern [CHAINS][], ref bit observed [CHAINS][],
                                        output int parity);
    for (int delay = 1; delay < shifts - 64; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit matched;
        matched = 1'b1;
        for (int shift = delay; shift < shifts && matched; shift++) begin
          matched = observed[chain][shift] == (pattern[chain][shift - delay] ^ invert[0]);
        end
        if (matched) begin
          parity = invert;
          return delay;
        end
      end
    end
    parity = 0;
    return -1;
  endfunction

  task automatic run_scan();
    bit [127:0] data_out;
    bit pattern [CHAINS][];
    bit observed [CHAINS][];
    int longest;
    int shifts;
    int bad_chains;
    int unsigned state [CHAINS];

    read_chain_table();
    if (errors > 0) begin
      return;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    shifts = longest + EXTRA_SHIFTS;

    // test_mode through SCAN_CFG, with the functional clocks stopped
    #(100.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    tap_reset();
    check_idcode();
    tap_instruction(IR_SCAN_CFG);
    tap_data(1, 128'b1, data_out);
    tap_data(1, 128'b1, data_out);
    if (data_out[0] != 1'b1) begin
      fail("SCAN_CFG did not keep test_mode");
      return;
    end

    // clk and ring_clk share every edge; scan_in changes 2 ns after the
    // rising edge and scan_out is taken 1 ns before the next one
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
      observed[chain] = new[shifts];
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    for (int shift = 0; shift < shifts; shift++) begin
      #(2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[chain][shift] = state[chain][7];
        scan_in[in_bit[chain]] = pattern[chain][shift];
      end
      #(SHIFT_PERIOD / 2.0 - 2.0);
      clk = 1'b0;
      ring_clk = 1'b0;
      #(SHIFT_PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[out_bit[chain]];
      end
      #(1.0);
      clk = 1'b1;
      ring_clk = 1'b1;
    end
    scan_en = 1'b0;

    // After n edges, scan_out shows the bit shifted in length edges earlier
    bad_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int delay;
      int parity;
      mismatches = 0;
      for (int shift = chain_length[chain]; shift < shifts; shift++) begin
        if (observed[chain][shift] != (pattern[chain][shift - chain_length[chain]] ^ chain_parity[chain][0])) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("chain %2d: scan_in[%0d] to scan_out[%0d], length %0d, parity %0d, %0d bits checked", chain, in_bit[chain],
                 out_bit[chain], chain_length[chain], chain_parity[chain], shifts - chain_length[chain]);
      end else begin
        bad_chains++;
        delay = measured_delay(chain, shifts, pattern, observed, parity);
        if (delay < 0) begin
          fail($sformatf("chain %0d: %0d of %0d bits wrong for length %0d parity %0d, and no length matches", chain, mismatches,
                         shifts - chain_length[chain], chain_length[chain], chain_parity[chain]));
        end else begin
          fail($sformatf("chain %0d: expected length %0d parity %0d, shifts as length %0d parity %0d", chain,
                         chain_length[chain], chain_parity[chain], delay, parity));
        end
      end
    end
    label = $sformatf("%0d chains, %0d shifts", CHAINS, shifts);
  endtask

  // MBIST

  task automatic run_mbist();
    bit [127:0] data_out;
    bit tdo;
    bit done;
    bit running;
    bit running_seen;
    longint start_clk;
    longint done_clk;
    longint last_busy_clk;
    int expect_slice;
    int expect_bank;
    int expected_macro;

    // The fault run names the one macro that must fail
    expected_macro = -1;
    if ($value$plusargs("expect_fail_slice=%d", expect_slice) && $value$plusargs("expect_fail_bank=%d", expect_bank)) begin
      expected_macro = expect_slice * BANKS + expect_bank;
    end

    power_up();
    tap_reset();
    check_idcode();

    tap_instruction(IR_MBIST_CTRL);
    tap_data(2, 128'b11, data_out);
    if (data_out[1:0] != 2'b00) begin
      fail($sformatf("MBIST_CTRL captured %02b after reset, expected 00", data_out[1:0]));
    end
    start_clk = update_clk;

    // Poll done and running, one capture each pass
    tap_instruction(IR_MBIST_STATUS);
    done = 1'b0;
    running_seen = 1'b0;
    last_busy_clk = start_clk;
    done_clk = start_clk;
    while (!done && clk_edges - start_clk < MBIST_GIVE_UP) begin
      tap_cycle(1'b1, 1'b0, tdo);
      tap_cycle(1'b0, 1'b0, tdo);
      tap_cycle(1'b0, 1'b0, tdo);
      done_clk = tck_edge_clk;
      tap_cycle(1'b0, 1'b0, done);
      tap_cycle(1'b1, 1'b0, running);
      tap_cycle(1'b1, 1'b0, tdo);
      tap_cycle(1'b0, 1'b0, tdo);
      running_seen |= running;
      if (done && running) begin
        fail("MBIST_STATUS shows done and running together");
      end
      if (!done) begin
        last_busy_clk = done_clk;
      end
    end
    if (!done) begin
      fail($sformatf("MBIST not done %0d clk cycles after start", MBIST_GIVE_UP));
      return;
    end
    if (!running_seen) begin
      fail("MBIST_STATUS never showed running");
    end
    $display("MBIST done between clk cycle %0d and %0d after start, as seen at the TAP", last_busy_clk - start_clk,
             done_clk - start_clk);
    if (done_clk - start_clk > MBIST_LIMIT) begin
      fail($sformatf("MBIST took up to %0d clk cycles, limit %0d", done_clk - start_clk, MBIST_LIMIT));
    end

    // Full status
    tap_data(66, '0, data_out);
    if (data_out[0] != 1'b1 || data_out[1] != 1'b0) begin
      fail($sformatf("MBIST_STATUS done %0d running %0d after the test", data_out[0], data_out[1]));
    end
    for (int macro = 0; macro < SLICES * BANKS; macro++) begin
      bit expected;
      expected = macro == expected_macro;
      if (data_out[2 + macro] != expected) begin
        fail($sformatf("fail bit of slice %0d bank %0d is %0d, expected %0d", macro / BANKS, macro % BANKS,
                       data_out[2 + macro], expected));
      end
    end
    $display("fail bits: %016h", data_out[65:2]);
    label = expected_macro < 0 ? "no macro fails" : $sformatf("slice %0d bank %0d alone fails", expect_slice, expect_bank);
    label = $sformatf("%s, done by clk cycle %0d", label, done_clk - start_clk);
  endtask

  // Main
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    case (test_name)
      "scan": begin
        run_scan();
      end
      "mbist": begin
        run_mbist();
      end
      default: begin
        fail($sformatf("unknown test '%s', give +test=scan or +test=mbist", test_name));
      end
    endcase
    if (errors == 0) begin
      $display("%s SIM PASS: %s", test_name.toupper(), label);
      $finish;
    end else begin
      $display("%s SIM FAIL: %0d errors", test_name.toupper(), errors);
      $fatal(1, "%s failed", test_name);
    end
  end

endmodule

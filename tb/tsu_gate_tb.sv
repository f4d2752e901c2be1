// Scan shift and MBIST on the unit's netlists, driven from the pins
`timescale 1ns / 1ps

// Probes into the netlist, written by the gate build
`include "tsu_gate_probes.svh"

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
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;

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
  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF - 1.0);
    tdo = jtag_tdo;
    #(1.0);
    jtag_tck = 1'b1;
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

  // Data scan, least significant bit first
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

  // TAP sequence files
  // One step a line, as the test procedures define them: reset, ir CODE,
  // dr LENGTH VALUE [expect VALUE], idle COUNT and clk COUNT. Codes are
  // binary, register values hex with bit 0 shifted first.
  bit [3:0] current_instruction = IR_IDCODE;
  bit [127:0] status_faults = '0;
  int sequence_steps = 0;
  int status_reads = 0;

  // clk COUNT: with the clocks stopped, pulses of clk and ring_clk together
  // at the shift period; with them running, COUNT clk edges
  task automatic clock_pulses(int count);
    if (clocks_free) begin
      repeat (count) @(posedge clk);
      return;
    end
    repeat (count) begin
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // Captured value against the step's expected value. On MBIST_STATUS the
  // fail bits of the injected faults are expected set.
  task automatic check_capture(string where, int length, bit [127:0] captured, bit [127:0] expected);
    bit [127:0] mask;
    mask = (128'b1 << length) - 1;
    if (current_instruction == IR_MBIST_STATUS) begin
      status_reads++;
      expected ^= status_faults;
      if (captured[1:0] != expected[1:0]) begin
        fail($sformatf("%s: MBIST_STATUS done %0d running %0d, expected done %0d running %0d", where, captured[0],
                       captured[1], expected[0], expected[1]));
      end
      for (int macro = 0; macro < SLICES * BANKS; macro++) begin
        if (captured[2 + macro] != expected[2 + macro]) begin
          fail($sformatf("%s: fail bit of slice %0d bank %0d is %0d, expected %0d", where, macro / BANKS, macro % BANKS,
                         captured[2 + macro], expected[2 + macro]));
        end
      end
      $display("fail bits: %016h", captured[65:2]);
    end else if ((captured & mask) != (expected & mask)) begin
      fail($sformatf("%s: captured %0h, expected %0h", where, captured & mask, expected & mask));
    end
  endtask

  function automatic bit binary_code(string text, output bit [3:0] code);
    code = '0;
    if (text.len() != 4) begin
      return 1'b0;
    end
    for (int index = 0; index < 4; index++) begin
      if (text[index] != "0" && text[index] != "1") begin
        return 1'b0;
      end
      code[3 - index] = text[index] == "1";
    end
    return 1'b1;
  endfunction

  task automatic run_sequence(string path);
    int handle;
    int number;
    int words;
    string line;
    string step;
    string first;
    string second;
    string keyword;
    string third;
    string extra;
    string where;
    int count;
    bit [3:0] code;
    bit [127:0] value;
    bit [127:0] expected;
    bit [127:0] data_out;
    bit tdo;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open TAP sequence %s", path));
      return;
    end
    number = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      for (int index = 0; index < line.len(); index++) begin
        if (line[index] == "#") begin
          line = line.substr(0, index - 1);
          break;
        end
      end
      step = "";
      first = "";
      second = "";
      keyword = "";
      third = "";
      extra = "";
      // $sscanf returns -1 here when the line ends before the last field, so
      // we count the words ourselves.
      void'($sscanf(line, "%s %s %s %s %s %s", step, first, second, keyword, third, extra));
      words = int'(step != "") + int'(first != "") + int'(second != "") + int'(keyword != "") + int'(third != "")
              + int'(extra != "");
      if (words == 0) begin
        continue;
      end
      where = $sformatf("%s line %0d", path, number);
      sequence_steps++;
      if (step == "reset" && words == 1) begin
        tap_reset();
        current_instruction = IR_IDCODE;
      end else if (step == "ir" && words == 2 && binary_code(first, code)) begin
        tap_instruction(code);
        current_instruction = code;
      end else if (step == "dr" && (words == 3 || (words == 5 && keyword == "expect")) && $sscanf(first, "%d", count) == 1
                   && count >= 1 && count <= 128 && $sscanf(second, "%h", value) == 1) begin
        tap_data(count, value, data_out);
        if (words == 5) begin
          if ($sscanf(third, "%h", expected) != 1) begin
            fail($sformatf("%s: cannot read the expected value '%s'", where, third));
          end else begin
            check_capture(where, count, data_out, expected);
          end
        end
      end else if (step == "idle" && words == 2 && $sscanf(first, "%d", count) == 1 && count >= 0) begin
        repeat (count) begin
          tap_cycle(1'b0, 1'b0, tdo);
        end
      end else if (step == "clk" && words == 2 && $sscanf(first, "%d", count) == 1 && count >= 0) begin
        clock_pulses(count);
      end else begin
        fail($sformatf("%s: cannot read the step", where));
        break;
      end
    end
    $fclose(handle);
    if (sequence_steps == 0) begin
      fail($sformatf("TAP sequence %s holds no step", path));
    end
  endtask

  task automatic sequence_from_plusargs();
    string path;
    if (!$value$plusargs("tap_sequence=%s", path)) begin
      fail("no +tap_sequence given");
      return;
    end
    run_sequence(path);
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

    // Scan set-up from its sequence file, with the functional clocks stopped
    #(100.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    sequence_from_plusargs();
    if (errors > 0) begin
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
  // The sequencer's running and done flops are watched at every clk edge.
  // Running rises at the edge that takes start and done at the edge that ends
  // the test, so the cycle count does not depend on how the TAP is driven.
  bit probes_on = 1'b0;
  int launches = 0;
  int done_rises = 0;
  longint start_edge = -1;
  longint done_edge = -1;

`ifdef MBIST_DONE_PROBE
  bit running_before = 1'b0;
  bit done_before = 1'b0;

  always @(posedge clk) begin
    #(0.1);
    if (probes_on && `MBIST_RUNNING_PROBE && !running_before) begin
      launches++;
      start_edge = clk_edges;
    end
    if (probes_on && `MBIST_DONE_PROBE && !done_before) begin
      done_rises++;
      done_edge = clk_edges;
    end
    running_before = `MBIST_RUNNING_PROBE;
    done_before = `MBIST_DONE_PROBE;
  end
`endif

  task automatic run_mbist();
    int expect_slice;
    int expect_bank;
    int expected_macro;
    longint cycles;

`ifndef MBIST_DONE_PROBE
    fail("the netlist gave no probe for the sequencer's running and done flops");
    return;
`endif

    // The fault run names the one macro that must fail
    expected_macro = -1;
    if ($value$plusargs("expect_fail_slice=%d", expect_slice) && $value$plusargs("expect_fail_bank=%d", expect_bank)) begin
      expected_macro = expect_slice * BANKS + expect_bank;
      status_faults[2 + expected_macro] = 1'b1;
    end

    power_up();
    probes_on = 1'b1;
    sequence_from_plusargs();
    probes_on = 1'b0;
    if (status_reads == 0) begin
      fail("the sequence reads no MBIST_STATUS with an expected value");
    end
    if (launches != 1 || done_rises != 1) begin
      fail($sformatf("the sequencer took start %0d times and raised done %0d times, once each expected", launches,
                     done_rises));
      return;
    end
    cycles = done_edge - start_edge;
    $display("MBIST done %0d clk cycles after start, from the edge that takes start (%0d) to the one where done rises (%0d)",
             cycles, start_edge, done_edge);
    if (cycles > MBIST_LIMIT) begin
      fail($sformatf("MBIST took %0d clk cycles, limit %0d", cycles, MBIST_LIMIT));
    end
    label = expected_macro < 0 ? "no macro fails" : $sformatf("slice %0d bank %0d alone fails", expect_slice, expect_bank);
    label = $sformatf("%s, done %0d clk cycles after start", label, cycles);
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

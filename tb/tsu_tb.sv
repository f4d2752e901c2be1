`timescale 1ns / 1ps

// Self-checking testbench of tsu_top
module tsu_tb;
  import tsu_model_pkg::*;

  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int RING_LATENCY = 9;
  localparam int RESET_EDGES = 4;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_SCAN_CFG = 4'b1010;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [3:0] IR_CAPTURE = 4'b0101;
  localparam int REG_BASE = 0;
  localparam int REG_SIZE = 1;
  localparam int REG_CONTROL = 2;
  localparam int REG_COMMAND = 3;
  localparam real WATCHDOG_NS = 100000.0;

  // Loop bounds
  // These are variables, not parameters, so that Verilator keeps the loops
  // rolled. Unrolled inside the timed tasks, they made the bench's C++ ten
  // times larger and its compile take half an hour.
  int slice_count = SLICES;
  int ring_count = RINGS;
  int producers_per_slice = PRODUCERS;
  int consumers_per_slice = CONSUMERS;
  int producer_port_count = PRODUCER_PORTS;
  int consumer_port_count = CONSUMER_PORTS;
  int wait_count = WAITS;
  int bank_count = BANKS;
  int line_count_per_slot = LINES;
  int slot_limit = MAX_SLOTS;
  int status_attempts = 10;

  // Run options
  string       test_name = "";
  int unsigned seed = 1;
  real         clk_period = 1.111;
  int          slots = 8;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;

  // Unit ports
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
  logic [7:0]    prod_credit_ready;
  logic [7:0]    credit_hold = '0;

  assign prod_credit_ready = ~credit_hold;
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
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_in_ready;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic          jtag_tms = 1'b1;
  logic          jtag_tdi = 1'b0;
  logic          jtag_tdo;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  tsu_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .jtag_tck          (jtag_tck),
    .jtag_trst_n       (jtag_trst_n),
    .jtag_tms          (jtag_tms),
    .jtag_tdi          (jtag_tdi),
    .jtag_tdo          (jtag_tdo),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_in_ready     (ring_in_ready),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .prod_rsv_valid    (prod_rsv_valid),
    .prod_rsv_ring     (prod_rsv_ring),
    .prod_rsv_ready    (prod_rsv_ready),
    .prod_grant_valid  (prod_grant_valid),
    .prod_grant_ring   (prod_grant_ring),
    .prod_grant_slot   (prod_grant_slot),
    .prod_grant_error  (prod_grant_error),
    .prod_valid        (prod_valid),
    .prod_data         (prod_data),
    .prod_ring         (prod_ring),
    .prod_slot         (prod_slot),
    .prod_ready        (prod_ready),
    .prod_credit_valid (prod_credit_valid),
    .prod_credit_src   (prod_credit_src),
    .prod_credit_ring  (prod_credit_ring),
    .prod_credit_count (prod_credit_count),
    .prod_credit_ready (prod_credit_ready),
    .cons_wait_valid   (cons_wait_valid),
    .cons_wait_id      (cons_wait_id),
    .cons_wait_ring    (cons_wait_ring),
    .cons_wait_slot    (cons_wait_slot),
    .cons_wait_lines   (cons_wait_lines),
    .cons_wait_ready   (cons_wait_ready),
    .cons_wake         (cons_wake),
    .cons_rd_valid     (cons_rd_valid),
    .cons_rd_ring      (cons_rd_ring),
    .cons_rd_slot      (cons_rd_slot),
    .cons_rd_line      (cons_rd_line),
    .cons_rd_ready     (cons_rd_ready),
    .cons_rd_data_valid(cons_rd_data_valid),
    .cons_rd_data      (cons_rd_data),
    .cons_free_valid   (cons_free_valid),
    .cons_free_ring    (cons_free_ring),
    .cons_free_slot    (cons_free_slot),
    .cons_free_ready   (cons_free_ready)
  );

  // Clock generation
  initial begin : clk_source
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.111;
    end
    high = $itor($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    low = clk_period - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // ring_clk and jtag_tck start at odd phases, since they are asynchronous to clk
  initial begin : ring_clk_source
    #(3.7);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  initial begin : tck_source
    #(6.3);
    forever begin
      #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
    end
  end

  // Seeded generator, so that every run repeats exactly
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int count);
    if (count <= 1) begin
      return 0;
    end
    return int'(random32() % count);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  tsu_model model;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // Port queues

  typedef struct {
    int     ring;
    longint at;
  } request_item;

  typedef struct {
    bit [63:0] data;
    int        ring;
    int        slot;
    int        bank;
    bit        second;
    longint    at;
  } beat_item;

  typedef struct {
    int     entry;
    int     ring;
    int     slot;
    int     lines;
    int     tag;
    longint at;
  } wait_item;

  typedef struct {
    int     ring;
    int     slot;
    int     line;
    longint at;
  } read_item;

  typedef struct {
    int     ring;
    int     slot;
    longint at;
  } free_item;

  typedef struct {
    int     ring;
    int     slot;
    bit     error;
    longint stamp;
  } grant_event;

  typedef struct {
    int     entry;
    longint stamp;
  } wake_event;

  request_item request_queue [PRODUCER_PORTS][$];
  beat_item    beat_queue [PRODUCER_PORTS][$];
  wait_item    wait_queue [CONSUMER_PORTS][$];
  read_item    read_queue [CONSUMER_PORTS][$];
  free_item    free_queue [CONSUMER_PORTS][$];
  grant_event  grant_log [PRODUCER_PORTS][$];
  wake_event   wake_log [CONSUMER_PORTS][$];
  longint      accepted_at [int];
  int          tag_count = 0;

  function automatic int new_tag();
    tag_count++;
    return tag_count;
  endfunction

  // Tile traffic agents

  class tile;
    int        slice;
    int        ring;
    int        slot;
    int        lines;
    int        consumer;
    int        wait_field;
    int        wait_lines;
    int        readable;
    int        requested;
    bit [15:0] issued;
    int        returned;
    bit        listed;
    longint    post_after;
  endclass

  bit     producer_reserving [PRODUCER_PORTS];
  int     producer_ring [PRODUCER_PORTS];
  int     outstanding [PRODUCER_PORTS];
  tile    owned [PRODUCER_PORTS][$];
  bit     consumer_on [CONSUMER_PORTS];
  tile    post_queue [CONSUMER_PORTS][$];
  tile    entry_owner [CONSUMER_PORTS][WAITS];
  tile    read_list [CONSUMER_PORTS][$];
  tile    read_tiles [CONSUMER_PORTS][$];
  tile    read_owner [CONSUMER_PORTS][$];
  tile    free_list [CONSUMER_PORTS][$];
  tile    pool [SLICES][$];
  int     next_consumer [SLICES];
  int     ring_choice [SLICES][$];

  int     ahead = 2;
  int     lines_low = 1;
  int     lines_high = 16;
  bit     stream_go = 1'b0;
  bit     workload_mode = 1'b0;
  bit     pool_reads = 1'b0;
  bit     random_mode = 1'b0;
  bit     read_on_wake = 1'b0;
  int     idle_percent = 0;
  int     interleave_percent = 0;
  int     late_wait_percent = 0;
  int     partial_wait_percent = 0;

  // Banks of lines completed recently, for conflict-free reads
  longint recent_edge [SLICES][$];
  int     recent_bank [SLICES][$];
  int     predicted_bank [SLICES][$];

  // Throughput counters
  bit     counting = 1'b0;
  int     line_count [SLICES];
  int     read_count [SLICES];
  int     grant_count [SLICES];
  longint first_grant [SLICES];
  longint last_grant [SLICES];

  // Engine state
  longint cycle = 0;
  longint posedge_count = 0;
  bit     engine_on = 1'b0;
  bit     engine_drive = 1'b0;
  bit     clk_reset_watch = 1'b0;
  longint clk_reset_edge = 0;
  bit     reset_leak_reported = 1'b0;
  longint closed_from = -1;
  longint closed_to = -1;
  bit     closed_reported = 1'b0;
  int     credit_messages [SLICES];
  event   engine_done;

  // Credit and read logs for directed checks
  typedef struct {
    int source;
    int ring;
    int count;
  } credit_item;

  credit_item credit_log [SLICES][$];
  bit         capture_reads = 1'b0;
  bit [127:0] read_capture [CONSUMER_PORTS][$];
  bit         stamp_reads = 1'b0;
  longint     read_stamps [CONSUMER_PORTS][$];

  // Engines that reserve against their credits
  bit         credit_watch = 1'b0;
  bit         engines_reserving = 1'b0;
  bit [7:0]   ready_stall = '0;
  bit [7:0]   ready_toggle = '0;
  int         free_gap_low = 0;
  int         free_gap_high = 0;
  int         pair_percent = 0;
  int         engine_credits [SLICES][RINGS];
  int         engine_requests [SLICES][RINGS];
  int         held_slots [SLICES][RINGS][$];
  longint     next_free [SLICES][RINGS];

  // Tail advances per edge and the credits that came back against them
  int         advance_base [SLICES][RINGS];
  int         advance_last [SLICES][RINGS];
  longint     advance_edge [SLICES][RINGS][$];
  int         advance_total [SLICES][RINGS][$];
  int         advance_cursor [SLICES][RINGS];
  int         credit_received [SLICES][RINGS];
  longint     order_mark [SLICES][SLICES];
  bit         offer_waiting [SLICES];
  credit_item offer [SLICES];
  bit [7:0]   merged_source = '0;
  int         return_messages = 0;
  int         refused_offers = 0;

  always @(posedge clk) begin
    posedge_count <= posedge_count + 1;
  end

  // Credit handshake at the rising edge
  // The bench drives prod_credit_ready itself and changes it between the
  // edge and the sample at the falling edge, so the transfer is taken from
  // what stood at the rising edge.
  logic [7:0]  edge_credit_valid = '0;
  logic [7:0]  edge_credit_ready = '0;
  logic [23:0] edge_credit_src;
  logic [23:0] edge_credit_ring;
  logic [39:0] edge_credit_count;

  always @(posedge clk) begin
    edge_credit_valid <= prod_credit_valid;
    edge_credit_ready <= prod_credit_ready;
    edge_credit_src <= prod_credit_src;
    edge_credit_ring <= prod_credit_ring;
    edge_credit_count <= prod_credit_count;
  end

  function automatic void reset_agents();
    for (int port = 0; port < producer_port_count; port++) begin
      request_queue[port].delete();
      beat_queue[port].delete();
      grant_log[port].delete();
      owned[port].delete();
      outstanding[port] = 0;
    end
    for (int port = 0; port < consumer_port_count; port++) begin
      wait_queue[port].delete();
      read_queue[port].delete();
      free_queue[port].delete();
      wake_log[port].delete();
      post_queue[port].delete();
      read_list[port].delete();
      read_tiles[port].delete();
      read_owner[port].delete();
      free_list[port].delete();
      for (int entry = 0; entry < wait_count; entry++) begin
        entry_owner[port][entry] = null;
      end
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      pool[slice].delete();
      recent_edge[slice].delete();
      recent_bank[slice].delete();
      predicted_bank[slice].delete();
    end
  endfunction

  function automatic bit agents_idle();
    for (int port = 0; port < producer_port_count; port++) begin
      if (request_queue[port].size() != 0 || beat_queue[port].size() != 0 || owned[port].size() != 0 || outstanding[port] != 0) begin
        return 1'b0;
      end
    end
    for (int port = 0; port < consumer_port_count; port++) begin
      if (wait_queue[port].size() != 0 || read_queue[port].size() != 0 || free_queue[port].size() != 0
          || post_queue[port].size() != 0 || read_list[port].size() != 0 || read_owner[port].size() != 0
          || free_list[port].size() != 0) begin
        return 1'b0;
      end
      for (int entry = 0; entry < wait_count; entry++) begin
        if (entry_owner[port][entry] != null) begin
          return 1'b0;
        end
      end
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      if (pool[slice].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void set_producers(bit on);
    for (int port = 0; port < producer_port_count; port++) begin
      producer_reserving[port] = on;
    end
  endfunction

  function automatic void set_consumers(bit on);
    for (int port = 0; port < consumer_port_count; port++) begin
      consumer_on[port] = on;
    end
  endfunction

  function automatic int line_bank(int ring, int slot, int line);
    return ((line % 8) + slot + ring) % BANKS;
  endfunction

  function automatic void push_line(int port, int ring, int slot, int line);
    beat_queue[port].push_back('{data: random64(), ring: ring, slot: slot, bank: line_bank(ring, slot, line),
                                 second: 1'b0, at: 0});
    beat_queue[port].push_back('{data: random64(), ring: ring, slot: slot, bank: line_bank(ring, slot, line),
                                 second: 1'b1, at: 0});
  endfunction

  function automatic void producer_plan(int port);
    int slice;
    slice = port / PRODUCERS;
    if (producer_reserving[port] && request_queue[port].size() == 0 && outstanding[port] + owned[port].size() < ahead) begin
      int ring;
      ring = producer_ring[port];
      if (ring < 0) begin
        ring = ring_choice[slice][pick(ring_choice[slice].size())];
      end
      request_queue[port].push_back('{ring: ring, at: 0});
      outstanding[port]++;
    end
    if (stream_go && beat_queue[port].size() < 4 && owned[port].size() != 0) begin
      tile first;
      first = owned[port].pop_front();
      if (random_mode && owned[port].size() != 0 && chance(interleave_percent)) begin
        tile second;
        second = owned[port].pop_front();
        for (int line = 0; line < line_count_per_slot; line++) begin
          if (line < first.lines) begin
            push_line(port, first.ring, first.slot, line);
          end
          if (line < second.lines) begin
            push_line(port, second.ring, second.slot, line);
          end
        end
      end else begin
        for (int line = 0; line < first.lines; line++) begin
          push_line(port, first.ring, first.slot, line);
        end
      end
    end
  endfunction

  function automatic void agent_grant(int port, int ring, int slot, bit error);
    tile job;
    int slice;
    int consumer;
    if (outstanding[port] == 0) begin
      return;
    end
    outstanding[port]--;
    if (error) begin
      return;
    end
    slice = port / PRODUCERS;
    consumer = slice * CONSUMERS + next_consumer[slice];
    next_consumer[slice] = (next_consumer[slice] + 1) % CONSUMERS;
    job = new();
    job.slice = slice;
    job.ring = ring;
    job.slot = slot;
    job.lines = lines_low + pick(lines_high - lines_low + 1);
    job.consumer = consumer;
    job.wait_lines = job.lines;
    job.wait_field = job.lines;
    if (random_mode && job.lines > 1 && chance(partial_wait_percent)) begin
      job.wait_lines = 1 + pick(job.lines - 1);
      job.wait_field = job.wait_lines;
    end else if (random_mode && job.lines == LINES && chance(30)) begin
      job.wait_field = LINES + 1 + pick(15);
    end
    job.post_after = cycle;
    if (random_mode && chance(late_wait_percent)) begin
      job.post_after = cycle + 20 + pick(40);
    end
    owned[port].push_back(job);
    post_queue[consumer].push_back(job);
  endfunction

  function automatic void agent_wake(int port, int entry);
    tile job;
    job = entry_owner[port][entry];
    if (job == null) begin
      return;
    end
    entry_owner[port][entry] = null;
    job.readable = job.wait_lines;
    if (job.wait_lines < job.lines) begin
      job.wait_lines = job.lines;
      job.wait_field = job.lines;
      post_queue[port].push_front(job);
    end
    if (workload_mode) begin
      if (!job.listed) begin
        job.listed = 1'b1;
        pool[job.slice].push_back(job);
      end
    end else if (!job.listed) begin
      job.listed = 1'b1;
      read_list[port].push_back(job);
    end
  endfunction

  function automatic void agent_read_data(int port);
    tile job;
    if (read_owner[port].size() == 0) begin
      return;
    end
    job = read_owner[port].pop_front();
    if (job == null) begin
      return;
    end
    job.returned++;
    if (job.returned == job.lines) begin
      free_list[job.consumer].push_back(job);
    end
  endfunction

  function automatic void consumer_plan(int port);
    if (!consumer_on[port]) begin
      return;
    end

    // Post the next wait
    if (wait_queue[port].size() == 0 && post_queue[port].size() != 0 && post_queue[port][0].post_after <= cycle) begin
      int start;
      int entry;
      start = pick(WAITS);
      entry = -1;
      for (int step = 0; step < WAITS && entry < 0; step++) begin
        if (entry_owner[port][(start + step) % WAITS] == null) begin
          entry = (start + step) % WAITS;
        end
      end
      if (entry >= 0) begin
        tile job;
        job = post_queue[port].pop_front();
        entry_owner[port][entry] = job;
        wait_queue[port].push_back('{entry: entry, ring: job.ring, slot: job.slot, lines: job.wait_field, tag: 0, at: 0});
      end
    end

    // Read lines that a wake has reported
    if (!workload_mode && read_queue[port].size() < 2 && read_list[port].size() != 0) begin
      tile job;
      int line;
      job = read_list[port][0];
      line = pick(job.readable);
      for (int step = 0; step < line_count_per_slot; step++) begin
        if (job.issued[line]) begin
          line = (line + 1) % job.readable;
        end
      end
      job.issued[line] = 1'b1;
      job.requested++;
      read_queue[port].push_back('{ring: job.ring, slot: job.slot, line: line, at: 0});
      read_tiles[port].push_back(job);
      if (job.requested == job.readable) begin
        void'(read_list[port].pop_front());
        job.listed = 1'b0;
      end
    end

    // Free finished tiles, out of order when random
    if (free_queue[port].size() == 0 && free_list[port].size() != 0) begin
      tile job;
      int index;
      index = random_mode ? pick(free_list[port].size()) : 0;
      job = free_list[port][index];
      free_list[port].delete(index);
      free_queue[port].push_back('{ring: job.ring, slot: job.slot, at: 0});
    end
  endfunction

  // Reads that keep clear of every bank a line write may hold in the same cycle
  function automatic void choose_reads(longint stamp);
    for (int slice = 0; slice < slice_count; slice++) begin
      bit [7:0] busy;
      busy = '0;
      while (recent_edge[slice].size() != 0 && recent_edge[slice][0] < stamp - 3) begin
        void'(recent_edge[slice].pop_front());
        void'(recent_bank[slice].pop_front());
      end
      foreach (recent_bank[slice][index]) begin
        busy[recent_bank[slice][index]] = 1'b1;
      end
      foreach (predicted_bank[slice][index]) begin
        busy[predicted_bank[slice][index]] = 1'b1;
      end
      for (int local_port = 0; local_port < consumers_per_slice; local_port++) begin
        int port;
        bit found;
        port = slice * CONSUMERS + local_port;
        if (!consumer_on[port] || read_queue[port].size() != 0) begin
          continue;
        end
        found = 1'b0;
        foreach (pool[slice][index]) begin
          tile job;
          job = pool[slice][index];
          for (int line = 0; line < job.readable && !found; line++) begin
            int bank;
            bank = line_bank(job.ring, job.slot, line);
            if (!job.issued[line] && !busy[bank]) begin
              found = 1'b1;
              busy[bank] = 1'b1;
              job.issued[line] = 1'b1;
              job.requested++;
              read_queue[port].push_back('{ring: job.ring, slot: job.slot, line: line, at: 0});
              read_tiles[port].push_back(job);
            end
          end
          if (found) begin
            if (job.requested == job.lines) begin
              pool[slice].delete(index);
            end
            break;
          end
        end
      end
    end
  endfunction

  // Sampling of the responses launched by the last edge

  function automatic void check_closed(string reason);
    if (closed_reported) begin
      return;
    end
    if (prod_rsv_ready != 0 || prod_ready != 0 || cons_wait_ready != 0 || cons_rd_ready != 0 || cons_free_ready != 0) begin
      fail($sformatf("a producer or consumer ready is 1 %s", reason));
      closed_reported = 1'b1;
    end
  endfunction

  function automatic void sample();
    if (clk_reset_watch && cycle < clk_reset_edge + RESET_EDGES) begin
      return;
    end
    if (clk_reset_watch && !rst_n) begin
      check_closed("while rst_n is asserted");
      if (!reset_leak_reported && (prod_grant_valid != 0 || cons_wake != 0 || cons_rd_data_valid != 0 || prod_credit_valid != 0)) begin
        fail("a grant, wake, read data or credit is valid while rst_n is asserted");
        reset_leak_reported = 1'b1;
      end
      return;
    end
    if (closed_from >= 0 && cycle >= closed_from && (closed_to < 0 || cycle < closed_to)) begin
      check_closed("while mbist_en is set");
    end

    for (int port = 0; port < producer_port_count; port++) begin
      if (prod_grant_valid[port]) begin
        int ring;
        int slot;
        bit error;
        int slice;
        ring = int'(prod_grant_ring[port*3 +: 3]);
        slot = int'(prod_grant_slot[port*4 +: 4]);
        error = prod_grant_error[port];
        slice = port / PRODUCERS;
        model.grant(port, ring, slot, error);
        grant_log[port].push_back('{ring: ring, slot: slot, error: error, stamp: cycle});
        agent_grant(port, ring, slot, error);
        if (grant_count[slice] == 0) begin
          first_grant[slice] = cycle;
        end
        grant_count[slice]++;
        last_grant[slice] = cycle;
      end
    end
    model.end_grants(cycle);

    for (int port = 0; port < consumer_port_count; port++) begin
      logic [15:0] bits;
      bits = cons_wake[port*16 +: 16];
      if (bits != 0) begin
        for (int entry = 0; entry < wait_count; entry++) begin
          if (bits[entry]) begin
            tile job;
            job = entry_owner[port][entry];
            model.wake(port, entry, cycle);
            wake_log[port].push_back('{entry: entry, stamp: cycle});
            if (read_on_wake && job != null) begin
              entry_owner[port][entry] = null;
              for (int line = 0; line < job.wait_lines; line++) begin
                read_queue[port].push_back('{ring: job.ring, slot: job.slot, line: line, at: 0});
                read_tiles[port].push_back(null);
              end
            end else begin
              agent_wake(port, entry);
            end
          end
        end
      end
      if (cons_rd_data_valid[port]) begin
        model.read_data(port, cons_rd_data[port*128 +: 128], cycle);
        if (capture_reads) begin
          read_capture[port].push_back(cons_rd_data[port*128 +: 128]);
        end
        if (stamp_reads) begin
          read_stamps[port].push_back(cycle);
        end
        agent_read_data(port);
      end
    end

    if (credit_watch) begin
      credit_return_edge();
    end
    for (int target = 0; target < slice_count; target++) begin
      if (edge_credit_valid[target] && edge_credit_ready[target]) begin
        model.credit(target, int'(edge_credit_src[target*3 +: 3]), int'(edge_credit_ring[target*3 +: 3]),
                     int'(edge_credit_count[target*5 +: 5]), cycle);
        if (credit_watch) begin
          credit_return_take(target, int'(edge_credit_src[target*3 +: 3]), int'(edge_credit_ring[target*3 +: 3]),
                             int'(edge_credit_count[target*5 +: 5]));
        end
        credit_messages[target]++;
        credit_log[target].push_back('{source: int'(edge_credit_src[target*3 +: 3]), ring: int'(edge_credit_ring[target*3 +: 3]),
                                       count: int'(edge_credit_count[target*5 +: 5])});
      end
    end
    model.tick(cycle);
  endfunction

  // Driving of the transfers for the next edge

  function automatic void drive_producer(int port, longint stamp);
    int slice;
    bit idle;
    slice = port / PRODUCERS;
    idle = random_mode && chance(idle_percent);
    prod_rsv_valid[port] = 1'b0;
    if (!idle && request_queue[port].size() != 0 && request_queue[port][0].at <= stamp) begin
      request_item item;
      item = request_queue[port][0];
      prod_rsv_valid[port] = 1'b1;
      prod_rsv_ring[port*3 +: 3] = item.ring[2:0];
      if (prod_rsv_ready[port]) begin
        void'(request_queue[port].pop_front());
        model.reserve(port, item.ring, stamp);
      end
    end else if (random_mode) begin
      prod_rsv_ring[port*3 +: 3] = random32();
    end

    idle = random_mode && chance(idle_percent);
    prod_valid[port] = 1'b0;
    if (!idle && beat_queue[port].size() != 0 && beat_queue[port][0].at <= stamp) begin
      beat_item item;
      item = beat_queue[port][0];
      prod_valid[port] = 1'b1;
      prod_data[port*64 +: 64] = item.data;
      prod_ring[port*3 +: 3] = item.ring[2:0];
      prod_slot[port*4 +: 4] = item.slot[3:0];
      if (prod_ready[port]) begin
        void'(beat_queue[port].pop_front());
        model.beat(port, stamp, item.data, item.ring, item.slot);
        if (item.second) begin
          if (counting) begin
            line_count[slice]++;
          end
          recent_edge[slice].push_back(stamp);
          recent_bank[slice].push_back(item.bank);
        end else begin
          predicted_bank[slice].push_back(item.bank);
        end
      end
    end else if (random_mode) begin
      prod_data[port*64 +: 64] = random64();
      prod_ring[port*3 +: 3] = random32();
      prod_slot[port*4 +: 4] = random32();
    end
  endfunction

  function automatic void drive_consumer(int port, longint stamp);
    int slice;
    bit idle;
    slice = port / CONSUMERS;

    idle = random_mode && chance(idle_percent);
    cons_wait_valid[port] = 1'b0;
    if (!idle && wait_queue[port].size() != 0 && wait_queue[port][0].at <= stamp) begin
      wait_item item;
      item = wait_queue[port][0];
      cons_wait_valid[port] = 1'b1;
      cons_wait_id[port*4 +: 4] = item.entry[3:0];
      cons_wait_ring[port*3 +: 3] = item.ring[2:0];
      cons_wait_slot[port*4 +: 4] = item.slot[3:0];
      cons_wait_lines[port*5 +: 5] = item.lines[4:0];
      if (cons_wait_ready[port]) begin
        void'(wait_queue[port].pop_front());
        model.post_wait(port, item.entry, item.ring, item.slot, item.lines, stamp);
        if (item.tag != 0) begin
          accepted_at[item.tag] = stamp;
        end
      end
    end

    idle = random_mode && chance(idle_percent);
    cons_rd_valid[port] = 1'b0;
    if (!idle && read_queue[port].size() != 0 && read_queue[port][0].at <= stamp) begin
      read_item item;
      item = read_queue[port][0];
      cons_rd_valid[port] = 1'b1;
      cons_rd_ring[port*3 +: 3] = item.ring[2:0];
      cons_rd_slot[port*4 +: 4] = item.slot[3:0];
      cons_rd_line[port*4 +: 4] = item.line[3:0];
      if (cons_rd_ready[port]) begin
        tile job;
        void'(read_queue[port].pop_front());
        job = read_tiles[port].size() != 0 ? read_tiles[port].pop_front() : null;
        model.read(port, item.ring, item.slot, item.line, stamp);
        read_owner[port].push_back(job);
        if (counting) begin
          read_count[slice]++;
        end
      end
    end

    idle = random_mode && chance(idle_percent);
    cons_free_valid[port] = 1'b0;
    if (!idle && free_queue[port].size() != 0 && free_queue[port][0].at <= stamp) begin
      free_item item;
      item = free_queue[port][0];
      cons_free_valid[port] = 1'b1;
      cons_free_ring[port*3 +: 3] = item.ring[2:0];
      cons_free_slot[port*4 +: 4] = item.slot[3:0];
      if (cons_free_ready[port]) begin
        void'(free_queue[port].pop_front());
        model.free(port, item.ring, item.slot, stamp);
      end
    end
  endfunction

  function automatic void drive_idle();
    prod_rsv_valid = '0;
    prod_valid = '0;
    cons_wait_valid = '0;
    cons_rd_valid = '0;
    cons_free_valid = '0;
  endfunction

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (engine_on) begin
      sample();
      if (engine_drive) begin
        for (int slice = 0; slice < slice_count; slice++) begin
          predicted_bank[slice].delete();
        end
        for (int port = 0; port < producer_port_count; port++) begin
          producer_plan(port);
          drive_producer(port, cycle + 1);
        end
        for (int port = 0; port < consumer_port_count; port++) begin
          consumer_plan(port);
        end
        if (pool_reads) begin
          choose_reads(cycle + 1);
        end
        for (int port = 0; port < consumer_port_count; port++) begin
          drive_consumer(port, cycle + 1);
        end
      end else begin
        drive_idle();
      end
      if (model.failures > 20) begin
        $display("BENCH FAIL too many failures, run stopped");
        $finish;
      end
    end
    -> engine_done;
  end

  // Register ring driver and monitor

  typedef struct {
    bit [15:0] word;
    int        tag;
    bit        own_check;
  } ring_item;

  typedef struct {
    bit [15:0] word;
    longint    due;
    bit        status;
    bit        optional;
    int        tag;
  } ring_expectation;

  ring_item        ring_queue[$];
  ring_expectation ring_expected[$];
  int              ring_value [int];
  longint          ring_cycle = 0;
  bit              ring_on = 1'b0;
  bit              ring_drive = 1'b0;
  bit              ring_reset_watch = 1'b0;
  longint          ring_reset_edge = 0;
  bit              ring_leak_reported = 1'b0;
  longint          ring_posedge_count = 0;
  event            ring_done;

  always @(posedge ring_clk) begin
    ring_posedge_count <= ring_posedge_count + 1;
  end

  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_on) begin
      ring_monitor();
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom());
      if (ring_drive && ring_queue.size() != 0) begin
        ring_item item;
        item = ring_queue[0];
        ring_in_valid = 1'b1;
        ring_in_data = item.word;
        if (ring_in_ready) begin
          bit status;
          bit update;
          bit [15:0] expected;
          void'(ring_queue.pop_front());
          expected = model.ring_word(item.word, status, update);
          ring_expected.push_back('{word: expected, due: ring_cycle + 1 + RING_LATENCY, status: status || item.own_check,
                                    optional: 1'b0, tag: item.tag});
        end
      end
    end
    -> ring_done;
  end

  function automatic void ring_monitor();
    if (ring_reset_watch && ring_cycle < ring_reset_edge + RESET_EDGES) begin
      while (ring_expected.size() != 0 && ring_expected[0].due <= ring_cycle) begin
        void'(ring_expected.pop_front());
      end
      return;
    end
    if (ring_reset_watch && !ring_rst_n) begin
      if (!ring_leak_reported && (ring_in_ready || ring_out_valid)) begin
        fail($sformatf("ring_in_ready %0d or ring_out_valid %0d while ring_rst_n is asserted", ring_in_ready, ring_out_valid));
        ring_leak_reported = 1'b1;
      end
      return;
    end
    if (ring_expected.size() != 0 && ring_expected[0].due < ring_cycle) begin
      fail($sformatf("ring word %04h due at ring edge %0d did not appear", ring_expected[0].word, ring_expected[0].due));
      void'(ring_expected.pop_front());
    end
    if (ring_expected.size() != 0 && ring_expected[0].due == ring_cycle) begin
      ring_expectation item;
      item = ring_expected.pop_front();
      if (!ring_out_valid) begin
        fail($sformatf("ring word %04h missing at ring edge %0d", item.word, ring_cycle));
      end else if (ring_out_data[15:7] != item.word[15:7] || (!item.status && ring_out_data[6:0] != item.word[6:0])) begin
        fail($sformatf("ring word %04h came back as %04h", item.word, ring_out_data));
      end
      if (item.tag != 0) begin
        ring_value[item.tag] = int'(ring_out_data[6:0]);
      end
    end else if (ring_out_valid) begin
      fail($sformatf("unexpected ring word %04h at ring edge %0d", ring_out_data, ring_cycle));
    end else if (ring_out_data != '0) begin
      fail($sformatf("ring_out_data %04h without ring_out_valid at ring edge %0d", ring_out_data, ring_cycle));
    end
  endfunction

  // Test sequencing helpers

  task automatic step(int count = 1);
    repeat (count) @(engine_done);
  endtask

  task automatic ring_step(int count = 1);
    repeat (count) @(ring_done);
  endtask

  function automatic bit [15:0] ring_encode(int slice, bit read, int ring, int register, int value);
    return {slice[2:0], read, ring[2:0], register[1:0], value[6:0]};
  endfunction

  task automatic ring_write(int slice, int ring, int register, int value);
    ring_queue.push_back('{word: ring_encode(slice, 1'b0, ring, register, value), tag: 0, own_check: 1'b0});
  endtask

  // With own_check set the monitor compares only the address bits, and the
  // caller checks the value
  function automatic int ring_read_start(int slice, int ring, int register, bit own_check = 1'b0);
    int tag;
    tag = new_tag();
    ring_queue.push_back('{word: ring_encode(slice, 1'b1, ring, register, 0), tag: tag, own_check: own_check});
    return tag;
  endfunction

  task automatic ring_wait_tag(int tag, output int value);
    int waited;
    waited = 0;
    while (!ring_value.exists(tag) && waited < 400) begin
      ring_step();
      waited++;
    end
    if (!ring_value.exists(tag)) begin
      fail("register ring read did not return");
      value = -1;
    end else begin
      value = ring_value[tag];
    end
  endtask

  task automatic ring_read(int slice, int ring, int register, output int value);
    int tag;
    tag = ring_read_start(slice, ring, register);
    ring_wait_tag(tag, value);
  endtask

  task automatic ring_flush();
    int waited;
    waited = 0;
    while ((ring_queue.size() != 0 || ring_expected.size() != 0) && waited < 2000) begin
      ring_step();
      waited++;
    end
    if (waited >= 2000) begin
      fail("register ring did not drain");
    end
  endtask

  task automatic read_status(bit [7:0] slices, output int value [SLICES]);
    int tags [SLICES];
    for (int slice = 0; slice < slice_count; slice++) begin
      if (slices[slice]) begin
        tags[slice] = ring_read_start(slice, pick(RINGS), REG_COMMAND);
      end
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      value[slice] = 0;
      if (slices[slice]) begin
        ring_wait_tag(tags[slice], value[slice]);
      end
    end
  endtask

  // Error counts and copy flags. The count crosses into ring_clk with no stated
  // latency, so the status is read again until it matches or 2 us have passed.
  task automatic check_status(bit [7:0] slices);
    int value [SLICES];
    bit [7:0] open;
    open = slices;
    for (int attempt = 0; attempt < status_attempts && open != 0; attempt++) begin
      if (attempt != 0) begin
        ring_step(10);
      end
      read_status(open, value);
      for (int slice = 0; slice < slice_count; slice++) begin
        if (open[slice] && value[slice] == model.errors[slice]) begin
          open[slice] = 1'b0;
        end
      end
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      if (open[slice]) begin
        fail($sformatf("slice %0d status %02h, expected copy pending 0 and error count %0d", slice, value[slice],
                       model.errors[slice]));
      end
    end
  endtask

  task automatic wait_copies(bit [7:0] slices);
    bit [7:0] open;
    int rounds;
    open = slices;
    rounds = 0;
    ring_flush();
    while (open != 0 && rounds < 40) begin
      int value [SLICES];
      read_status(open, value);
      for (int slice = 0; slice < slice_count; slice++) begin
        if (open[slice] && !value[slice][6]) begin
          model.apply_copy(slice);
          open[slice] = 1'b0;
        end
      end
      rounds++;
    end
    if (open != 0) begin
      fail($sformatf("configuration copy still pending on slices %08b", open));
    end
  endtask

  int plan_base [SLICES][RINGS];
  int plan_size [SLICES][RINGS];
  int plan_control [SLICES][RINGS];

  function automatic void plan_ring(int slice, int ring, int base, int size, bit enable, int cluster);
    plan_base[slice][ring] = base;
    plan_size[slice][ring] = size;
    plan_control[slice][ring] = {enable, cluster[2:0]};
  endfunction

  // Writes what differs from the ring's registers, then updates every slice named
  task automatic apply_plan(bit [7:0] slices);
    for (int slice = 0; slice < slice_count; slice++) begin
      if (!slices[slice]) begin
        continue;
      end
      for (int ring = 0; ring < ring_count; ring++) begin
        if (int'(model.reg_base[slice][ring]) != plan_base[slice][ring]) begin
          ring_write(slice, ring, REG_BASE, plan_base[slice][ring]);
        end
        if (int'(model.reg_size[slice][ring]) != plan_size[slice][ring]) begin
          ring_write(slice, ring, REG_SIZE, plan_size[slice][ring]);
        end
        if (int'(model.reg_control[slice][ring]) != plan_control[slice][ring]) begin
          ring_write(slice, ring, REG_CONTROL, plan_control[slice][ring]);
        end
      end
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      if (slices[slice]) begin
        ring_write(slice, pick(RINGS), REG_COMMAND, 1);
      end
    end
    wait_copies(slices);
  endtask

  // Every ring of every slice at base 16 r, full size, credits to cluster (slice + ring)
  task automatic configure_all(int size);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        plan_ring(slice, ring, 16 * ring, size, 1'b1, (slice + ring) % SLICES);
      end
    end
    apply_plan(8'hff);
  endtask

  function automatic bit ports_open();
    return &{prod_rsv_ready, prod_ready, cons_wait_ready, cons_rd_ready, cons_free_ready};
  endfunction

  task automatic wait_ports_open(string reason);
    int waited;
    waited = 0;
    while (!ports_open() && waited < 3000) begin
      step();
      waited++;
    end
    if (!ports_open()) begin
      fail($sformatf("producer and consumer ports still not ready %s", reason));
    end
  endtask

  task automatic settle(int limit = 3000);
    int waited;
    waited = 0;
    while ((!agents_idle() || model.pending() != 0) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not settle: %0d requests, reads or woken waits open, agents idle %0d:%s", model.pending(),
                     agents_idle(), model.describe_pending()));
    end
  endtask

  task automatic drain_credits(int limit = 3000);
    int waited;
    waited = 0;
    while (!model.credits_settled() && waited < limit) begin
      step();
      waited++;
    end
    step(40);
    model.check_credits();
  endtask

  task automatic next_grant(int port, output grant_event event_out);
    int waited;
    waited = 0;
    while (grant_log[port].size() == 0 && waited < 400) begin
      step();
      waited++;
    end
    if (grant_log[port].size() == 0) begin
      fail($sformatf("producer %0d got no grant", port));
      event_out = '{ring: 0, slot: 0, error: 1'b1, stamp: 0};
    end else begin
      event_out = grant_log[port].pop_front();
    end
  endtask

  task automatic reserve(int port, int ring, output int slot);
    grant_event granted;
    request_queue[port].push_back('{ring: ring, at: 0});
    next_grant(port, granted);
    if (granted.error) begin
      fail($sformatf("producer %0d reservation on ring %0d refused", port, ring));
    end
    slot = granted.slot;
  endtask

  task automatic write_lines(int port, int ring, int slot, int count);
    for (int line = 0; line < count; line++) begin
      push_line(port, ring, slot, 0);
    end
  endtask

  function automatic void post(int port, int entry, int ring, int slot, int lines, longint at = 0, int tag = 0);
    wait_queue[port].push_back('{entry: entry, ring: ring, slot: slot, lines: lines, tag: tag, at: at});
  endfunction

  function automatic void read_line(int port, int ring, int slot, int line, longint at = 0);
    read_queue[port].push_back('{ring: ring, slot: slot, line: line, at: at});
    read_tiles[port].push_back(null);
  endfunction

  function automatic void free_slot(int port, int ring, int slot, longint at = 0);
    free_queue[port].push_back('{ring: ring, slot: slot, at: at});
  endfunction

  task automatic expect_wake(int port, int entry, output longint stamp);
    int waited;
    int found;
    waited = 0;
    found = -1;
    stamp = 0;
    while (found < 0 && waited < 400) begin
      foreach (wake_log[port][index]) begin
        if (found < 0 && wake_log[port][index].entry == entry) begin
          found = index;
        end
      end
      if (found < 0) begin
        step();
        waited++;
      end
    end
    if (found < 0) begin
      fail($sformatf("consumer %0d entry %0d did not wake", port, entry));
    end else begin
      stamp = wake_log[port][found].stamp;
      wake_log[port].delete(found);
    end
  endtask

  task automatic wait_queues_empty(int limit = 2000);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int port = 0; port < producer_port_count; port++) begin
        busy |= request_queue[port].size() != 0 || beat_queue[port].size() != 0;
      end
      for (int port = 0; port < consumer_port_count; port++) begin
        busy |= wait_queue[port].size() != 0 || read_queue[port].size() != 0 || free_queue[port].size() != 0;
      end
      if (busy) begin
        step();
        waited++;
      end
    end while (busy && waited < limit);
    if (busy) begin
      fail("port queues did not drain");
    end
  endtask

  // Frees every slot that the model holds taken
  task automatic free_everything(bit [7:0] slices);
    for (int slice = 0; slice < slice_count; slice++) begin
      int count;
      if (!slices[slice]) begin
        continue;
      end
      count = 0;
      for (int ring = 0; ring < ring_count; ring++) begin
        for (int slot = 0; slot < slot_limit; slot++) begin
          if (model.taken[slice][ring][slot]) begin
            free_slot(slice * CONSUMERS + count % CONSUMERS, ring, slot);
            count++;
          end
        end
      end
    end
    wait_queues_empty();
  endtask

  // Resets

  task automatic assert_clk_reset();
    engine_drive = 1'b0;
    #(0.05 + $itor(pick(900)) / 1000.0 * clk_period);
    rst_n = 1'b0;
    clk_reset_edge = posedge_count;
    clk_reset_watch = 1'b1;
    reset_leak_reported = 1'b0;
    closed_reported = 1'b0;
    model.clk_reset();
    reset_agents();
  endtask

  task automatic release_clk_reset();
    #(0.05 + $itor(pick(900)) / 1000.0 * clk_period);
    rst_n = 1'b1;
    @(engine_done);
    clk_reset_watch = 1'b0;
    engine_drive = 1'b1;
  endtask

  task automatic assert_ring_reset();
    ring_drive = 1'b0;
    #(0.3 + $itor(pick(900)) / 100.0);
    ring_rst_n = 1'b0;
    ring_reset_edge = ring_posedge_count;
    ring_reset_watch = 1'b1;
    ring_leak_reported = 1'b0;
    ring_queue.delete();
    for (int index = ring_expected.size() - 1; index >= 0; index--) begin
      if (ring_expected[index].due >= ring_reset_edge + RESET_EDGES) begin
        ring_expected.delete(index);
      end
    end
  endtask

  task automatic release_ring_reset();
    #(0.3 + $itor(pick(900)) / 100.0);
    ring_rst_n = 1'b1;
    @(ring_done);
    ring_reset_watch = 1'b0;
    ring_drive = 1'b1;
  endtask

  // rst_n and ring_rst_n asserted together, which also disables every ring
  task automatic assert_clk_and_ring_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_reset_edge = posedge_count;
    ring_reset_edge = ring_posedge_count;
    clk_reset_watch = 1'b1;
    ring_reset_watch = 1'b1;
    reset_leak_reported = 1'b0;
    ring_leak_reported = 1'b0;
    closed_reported = 1'b0;
    ring_queue.delete();
    ring_expected.delete();
    model.power_up();
    reset_agents();
  endtask

  task automatic reset_clk_and_ring();
    engine_drive = 1'b0;
    ring_drive = 1'b0;
    #(0.7 + $itor(pick(900)) / 1000.0 * clk_period);
    assert_clk_and_ring_reset();
    #(100.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(engine_done);
    clk_reset_watch = 1'b0;
    @(ring_done);
    ring_reset_watch = 1'b0;
    engine_drive = 1'b1;
    ring_drive = 1'b1;
    wait_ports_open("after rst_n and ring_rst_n");
    for (int waited = 0; waited < 100 && !ring_in_ready; waited++) begin
      ring_step();
    end
  endtask

  task automatic power_up();
    #(2.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    clk_reset_edge = posedge_count;
    ring_reset_edge = ring_posedge_count;
    clk_reset_watch = 1'b1;
    ring_reset_watch = 1'b1;
    engine_on = 1'b1;
    ring_on = 1'b1;
    #(100.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(engine_done);
    clk_reset_watch = 1'b0;
    @(ring_done);
    ring_reset_watch = 1'b0;
    #(100.0);
    jtag_trst_n = 1'b1;
    engine_drive = 1'b1;
    ring_drive = 1'b1;
    wait_ports_open("after power-up");
    for (int waited = 0; waited < 100 && !ring_in_ready; waited++) begin
      ring_step();
    end
    if (!ring_in_ready) begin
      fail("ring_in_ready still 0 after power-up");
    end
  endtask

  // JTAG driver: TMS and TDI change at the falling edge, TDO is taken just before the rising edge
  real tap_edge_time = 0.0;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2.0 - 1.0);
    tdo = jtag_tdo;
    tap_edge_time = $realtime + 1.0;
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Instruction scan from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(bit [3:0] code);
    bit tdo;
    bit [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], tdo);
      captured[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured != IR_CAPTURE) begin
      fail($sformatf("instruction register captured %04b, expected 0101", captured));
    end
  endtask

  // Data scan, least significant bit first; update_time is the edge that leaves Update-DR
  real update_time = 0.0;

  task automatic tap_dr(int length, bit [127:0] data_in, output bit [127:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    update_time = tap_edge_time;
  endtask

  // Scan from Run-Test/Idle back to Run-Test/Idle that leaves Shift after
  // split bits, waits in Pause for pause more cycles and then shifts the rest.
  // With split 0 it goes from Capture straight to Exit1, and with split equal
  // to length from Exit2 straight to Update.
  task automatic tap_scan_paused(bit instruction, int length, int split, int pause, bit [127:0] data_in,
                                 output bit [127:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(split == 0, 1'b0, tdo);
    for (int index = 0; index < split; index++) begin
      tap_step(index == split - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end

    // Exit1, Pause and Exit2
    tap_step(1'b0, 1'b0, tdo);
    repeat (pause) begin
      tap_step(1'b0, 1'b0, tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(split == length, 1'b0, tdo);

    for (int index = split; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    if (split < length) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
    update_time = tap_edge_time;
  endtask

  task automatic tap_expect(bit [3:0] code, int length, bit [127:0] data_in, bit [127:0] expected, string what);
    bit [127:0] data_out;
    bit [127:0] mask;
    tap_ir(code);
    tap_dr(length, data_in, data_out);
    mask = (128'd1 << length) - 1;
    if ((data_out & mask) != (expected & mask)) begin
      fail($sformatf("%s: TAP read %0h, expected %0h", what, data_out & mask, expected & mask));
    end
  endtask

  function automatic longint clk_cycles_between(real start, real stop);
    return longint'($ceil((stop - start) / clk_period));
  endfunction

  // Polls done and running of MBIST_STATUS, which must already be the instruction
  task automatic mbist_poll(input int limit_ns, output bit done, output real done_time, output bit running_seen);
    bit tdo;
    bit running;
    real start;
    start = $realtime;
    done = 1'b0;
    running_seen = 1'b0;
    tap_step(1'b1, 1'b0, tdo);
    while (!done && $realtime - start < limit_ns) begin
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      done_time = tap_edge_time;
      tap_step(1'b0, 1'b0, done);
      tap_step(1'b1, 1'b0, running);
      tap_step(1'b1, 1'b0, tdo);
      running_seen |= running;
      if (done && running) begin
        fail("MBIST reports done and running together");
      end
      tap_step(!done, 1'b0, tdo);
    end
    if (!done) begin
      tap_reset();
    end
  endtask

  // Results and end of run

  function automatic int lowest(int values [SLICES]);
    int result;
    result = values[0];
    for (int slice = 1; slice < slice_count; slice++) begin
      if (values[slice] < result) begin
        result = values[slice];
      end
    end
    return result;
  endfunction

  task automatic final_checks();
    settle();
    drain_credits();
    check_status(8'hff);
  endtask

  task automatic verdict();
    if (model.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", model.failures, test_name);
    end
    $finish;
  endtask

  task automatic finish_run();
    final_checks();
    verdict();
  endtask

  // Sustained workload on distinct banks

  task automatic test_workload();
    int writes [SLICES];
    int reads [SLICES];
    int waited;
    bit ready;
    configure_all(slots);
    workload_mode = 1'b1;
    lines_low = 9;
    lines_high = 9;
    ahead = 2;
    for (int port = 0; port < producer_port_count; port++) begin
      producer_ring[port] = port % PRODUCERS;
    end
    set_consumers(1'b1);
    set_producers(1'b1);

    // Wait until every producer holds two slots, then start all streams together
    waited = 0;
    do begin
      step();
      waited++;
      ready = 1'b1;
      for (int port = 0; port < producer_port_count; port++) begin
        ready &= owned[port].size() == ahead;
      end
    end while (!ready && waited < 200);
    if (!ready) begin
      fail("producers did not get their first slots");
    end
    stream_go = 1'b1;
    step(80);
    pool_reads = 1'b1;
    step(40);

    for (int slice = 0; slice < slice_count; slice++) begin
      line_count[slice] = 0;
      read_count[slice] = 0;
    end
    counting = 1'b1;
    step(200);
    counting = 1'b0;
    for (int slice = 0; slice < slice_count; slice++) begin
      writes[slice] = line_count[slice] / 2;
      reads[slice] = read_count[slice] / 2;
    end
    $display("FIGURE line_writes_per_100_cycles %0d", lowest(writes));
    $display("FIGURE line_reads_per_100_cycles %0d", lowest(reads));

    set_producers(1'b0);
    settle();
    finish_run();
  endtask

  // Reservation burst from empty rings

  task automatic test_burst();
    int rate [SLICES];
    configure_all(slots);
    for (int slice = 0; slice < slice_count; slice++) begin
      grant_count[slice] = 0;
    end
    for (int port = 0; port < producer_port_count; port++) begin
      for (int index = 0; index < RINGS * slots / PRODUCERS; index++) begin
        request_queue[port].push_back('{ring: index % RINGS, at: 0});
      end
    end
    wait_queues_empty();
    step(20);
    for (int slice = 0; slice < slice_count; slice++) begin
      rate[slice] = grant_count[slice] * 100 / int'(last_grant[slice] - first_grant[slice] + 1);
      if (grant_count[slice] != RINGS * slots) begin
        fail($sformatf("slice %0d granted %0d of %0d slots", slice, grant_count[slice], RINGS * slots));
      end
    end
    $display("FIGURE reservations_per_100_cycles %0d", lowest(rate));

    // Full rings hold further requests until slots come back
    for (int port = 0; port < producer_port_count; port += 3) begin
      request_queue[port].push_back('{ring: port % RINGS, at: 0});
    end
    step(40);
    for (int port = 0; port < producer_port_count; port++) begin
      grant_log[port].delete();
    end
    free_everything(8'hff);
    settle();
    free_everything(8'hff);
    finish_run();
  endtask

  // Directed latency without bank conflicts

  task automatic test_latency();
    int slot [PRODUCER_PORTS];
    int late_slot [SLICES];
    configure_all(slots);
    model.wake_slack = 0;
    model.read_slack = 0;
    model.worst_wake = 0;
    model.worst_read = 0;

    // Four producers per slice on rings 0 to 3, so that lines of one edge use four banks
    for (int port = 0; port < producer_port_count; port++) begin
      request_queue[port].push_back('{ring: port % PRODUCERS, at: 0});
    end
    for (int port = 0; port < producer_port_count; port++) begin
      grant_event granted;
      next_grant(port, granted);
      slot[port] = granted.slot;
    end
    for (int port = 0; port < producer_port_count; port++) begin
      int slice;
      int local_port;
      slice = port / PRODUCERS;
      local_port = port % PRODUCERS;
      post(slice * CONSUMERS + local_port % 2, local_port, local_port, slot[port], 16);
      post(slice * CONSUMERS + (local_port + 1) % 2, 4 + local_port, local_port, slot[port], 1);
      post(slice * CONSUMERS + local_port % 2, 8 + local_port, local_port, slot[port], 8);
    end
    wait_queues_empty();
    step(8);
    for (int port = 0; port < producer_port_count; port++) begin
      write_lines(port, port % PRODUCERS, slot[port], 16);
    end
    wait_queues_empty();
    step(10);
    if (model.pending() != 0) begin
      fail("waits of the latency run still open");
    end

    // Two consumers read whole tiles on distinct banks
    for (int port = 0; port < consumer_port_count; port++) begin
      for (int line = 0; line < line_count_per_slot; line++) begin
        read_line(port, port % CONSUMERS, slot[(port / CONSUMERS) * PRODUCERS + port % CONSUMERS], line);
      end
    end
    wait_queues_empty();
    step(10);

    // A read issued in the cycle after a wake returns the new line
    read_on_wake = 1'b1;
    for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
      for (int slice = 0; slice < slice_count; slice++) begin
        int port;
        port = slice * PRODUCERS + local_port;
        request_queue[port].push_back('{ring: 4 + local_port, at: 0});
      end
      for (int slice = 0; slice < slice_count; slice++) begin
        int port;
        int consumer;
        grant_event granted;
        tile job;
        port = slice * PRODUCERS + local_port;
        consumer = slice * CONSUMERS + local_port % 2;
        next_grant(port, granted);
        late_slot[slice] = granted.slot;
        job = new();
        job.ring = 4 + local_port;
        job.slot = granted.slot;
        job.lines = 1;
        job.wait_lines = 1;
        job.consumer = consumer;
        entry_owner[consumer][12] = job;
        post(consumer, 12, job.ring, job.slot, 1);
      end
      wait_queues_empty();
      step(6);
      for (int slice = 0; slice < slice_count; slice++) begin
        write_lines(slice * PRODUCERS + local_port, 4 + local_port, late_slot[slice], 1);
      end
      wait_queues_empty();
      step(12);
    end
    read_on_wake = 1'b0;
    for (int port = 0; port < consumer_port_count; port++) begin
      wake_log[port].delete();
    end
    settle();
    $display("FIGURE wake_latency_cycles %0d", model.worst_wake);
    $display("FIGURE read_latency_cycles %0d", model.worst_read);
    if (model.wakes_measured == 0 || model.reads_measured == 0) begin
      fail("latency run measured nothing");
    end
    model.wake_slack = 64;
    model.read_slack = 64;
    free_everything(8'hff);
    finish_run();
  endtask

  // MBIST through the TAP

  task automatic run_mbist(bit expect_fault, int fault_bit, bit print_figure);
    bit [127:0] data_out;
    bit done;
    bit running_seen;
    real start_time;
    real done_time;
    longint cycles;

    tap_reset();
    tap_ir(IR_MBIST_CTRL);
    tap_dr(2, 128'b11, data_out);
    if (data_out[1:0] != 2'b00) begin
      fail($sformatf("MBIST_CTRL captured %02b before the first test", data_out[1:0]));
    end
    start_time = update_time;
    closed_from = cycle + 40;
    closed_to = -1;
    closed_reported = 1'b0;
    tap_ir(IR_MBIST_STATUS);
    mbist_poll(20000, done, done_time, running_seen);
    if (!done) begin
      fail("MBIST did not finish");
    end
    if (!running_seen) begin
      fail("MBIST never reported running");
    end
    cycles = clk_cycles_between(start_time, done_time);
    if (print_figure) begin
      $display("FIGURE mbist_cycles %0d", cycles);
    end

    tap_dr(66, '0, data_out);
    if (!data_out[0] || data_out[1]) begin
      fail($sformatf("MBIST_STATUS done %0d running %0d after the test", data_out[0], data_out[1]));
    end
    for (int macro = 0; macro < slice_count * bank_count; macro++) begin
      bit expected;
      expected = expect_fault && macro == fault_bit;
      if (data_out[2 + macro] != expected) begin
        fail($sformatf("MBIST fail bit of slice %0d bank %0d is %0d, expected %0d", macro / BANKS, macro % BANKS,
                       data_out[2 + macro], expected));
      end
    end
    model.memory_fill('0);
  endtask

  task automatic clear_mbist();
    bit [127:0] data_out;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(2, 128'b00, data_out);
    closed_to = cycle;
    wait_ports_open("after mbist_en was cleared");
  endtask

  // Second test stopped before its first read
  task automatic mbist_cleared_by_start();
    bit [127:0] data_out;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(2, 128'b11, data_out);
    closed_from = cycle + 40;
    closed_to = -1;
    closed_reported = 1'b0;
    tap_dr(2, 128'b00, data_out);
    closed_to = cycle;
    step(40);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(66, '0, data_out);
    if (data_out[65:0] != '0) begin
      fail($sformatf("MBIST_STATUS %017h after a test stopped before its first read, expected all 0", data_out[65:0]));
    end
    wait_ports_open("after the second test was stopped");
  endtask

  // Every element of March C- writes in address order, so a stopped test
  // leaves each macro with one run of each background.
  task automatic check_stopped_march();
    bit [255:0] ones [SLICES][BANKS];
    int boundary;
    for (int half = 0; half < 2; half++) begin
      int bank_of [CONSUMER_PORTS][$];
      int word_of [CONSUMER_PORTS][$];
      // The cluster moves as well, so that the first update changes ring 0 too
      for (int slice = 0; slice < slice_count; slice++) begin
        for (int ring = 0; ring < ring_count; ring++) begin
          plan_ring(slice, ring, 64 * half + 8 * ring, 8, 1'b1, (slice + ring + 1) % SLICES);
        end
      end
      apply_plan(8'hff);
      for (int port = 0; port < consumer_port_count; port++) begin
        read_capture[port].delete();
      end
      capture_reads = 1'b1;
      for (int word = 128 * half; word < 128 * half + 128; word++) begin
        for (int bank = 0; bank < bank_count; bank++) begin
          int position;
          int ring;
          int slot;
          int line;
          position = word / 2 - 64 * half;
          ring = position / 8;
          slot = position % 8;
          line = 8 * (word % 2) + (bank - slot - ring + 2 * BANKS) % BANKS;
          for (int slice = 0; slice < slice_count; slice++) begin
            int port;
            port = slice * CONSUMERS + bank % 2;
            read_line(port, ring, slot, line);
            bank_of[port].push_back(bank);
            word_of[port].push_back(word);
          end
        end
      end
      wait_queues_empty(4000);
      settle();
      capture_reads = 1'b0;
      for (int port = 0; port < consumer_port_count; port++) begin
        if (read_capture[port].size() != bank_of[port].size()) begin
          fail($sformatf("consumer %0d returned %0d of %0d reads after the stopped test", port, read_capture[port].size(),
                         bank_of[port].size()));
          continue;
        end
        foreach (read_capture[port][index]) begin
          bit [127:0] data;
          data = read_capture[port][index];
          if (data != '0 && data != '1) begin
            fail($sformatf("slice %0d bank %0d word %0d holds %032h after a stopped test, not a background", port / CONSUMERS,
                           bank_of[port][index], word_of[port][index], data));
          end
          ones[port / CONSUMERS][bank_of[port][index]][word_of[port][index]] = data[0];
        end
      end
    end
    boundary = -1;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int bank = 0; bank < bank_count; bank++) begin
        int changes;
        changes = 0;
        for (int word = 1; word < 256; word++) begin
          if (ones[slice][bank][word] != ones[slice][bank][word - 1]) begin
            changes++;
            if (boundary < 0) begin
              boundary = word;
            end
          end
        end
        if (changes > 1) begin
          fail($sformatf("slice %0d bank %0d changes background %0d times across its words after a stopped test", slice,
                         bank, changes));
        end
      end
    end
    $display("stopped March C- left its boundary at word %0d", boundary);
  endtask

  task automatic test_mbist();
    int fault_slice;
    int fault_bank;
    bit faulty;
    faulty = test_name == "mbist_fault";
    if (faulty && !($value$plusargs("sram_fault=%d", fault_slice) && $value$plusargs("sram_fault_bank=%d", fault_bank))) begin
      fail("mbist_fault needs +sram_fault and +sram_fault_bank");
      fault_slice = 0;
      fault_bank = 0;
    end
    run_mbist(faulty, fault_slice * BANKS + fault_bank, !faulty);
    clear_mbist();
    if (faulty) begin
      mbist_cleared_by_start();
      model.memory_unknown();
      finish_run();
    end

    // Every ring changed by an update, then the last background reads back
    configure_all(slots);
    for (int port = 0; port < consumer_port_count; port++) begin
      int ring;
      ring = port % CONSUMERS == 0 ? 0 : RINGS - 1;
      for (int line = 0; line < line_count_per_slot; line++) begin
        read_line(port, ring, port % CONSUMERS == 0 ? 0 : slots - 1, line);
      end
    end
    wait_queues_empty();
    finish_run();
  endtask

  // Random traffic used by the reset runs and the random run

  task automatic start_traffic(int idle);
    random_mode = 1'b1;
    workload_mode = 1'b0;
    idle_percent = idle;
    interleave_percent = 30;
    late_wait_percent = 15;
    partial_wait_percent = 25;
    lines_low = 1;
    lines_high = 16;
    ahead = 2;
    stream_go = 1'b1;
    for (int port = 0; port < producer_port_count; port++) begin
      producer_ring[port] = -1;
    end
    set_consumers(1'b1);
    set_producers(1'b1);
  endtask

  task automatic stop_traffic();
    set_producers(1'b0);
    settle();
  endtask

  task automatic random_configuration(bit [7:0] slices);
    for (int slice = 0; slice < slice_count; slice++) begin
      int base;
      if (!slices[slice]) begin
        continue;
      end
      base = 0;
      ring_choice[slice].delete();
      for (int ring = 0; ring < ring_count; ring++) begin
        int size;
        size = 1 + pick(slots);
        if (ring == RINGS - 1 && slice % 2 == 1) begin
          plan_ring(slice, ring, base, 0, 1'b0, 0);
          ring_choice[slice].push_back(ring);
          continue;
        end
        plan_ring(slice, ring, base, size, 1'b1, pick(SLICES));
        base += size;
        ring_choice[slice].push_back(ring);
        ring_choice[slice].push_back(ring);
      end
    end
    apply_plan(slices);
  endtask

  // Writes a short confirmed tile into ring 7 slot 0 of every slice
  task automatic confirmed_lines();
    int slot [SLICES];
    longint stamp;
    for (int slice = 0; slice < slice_count; slice++) begin
      reserve(slice * PRODUCERS, RINGS - 1, slot[slice]);
      post(slice * CONSUMERS, WAITS - 1, RINGS - 1, slot[slice], 2);
    end
    wait_queues_empty();
    for (int slice = 0; slice < slice_count; slice++) begin
      write_lines(slice * PRODUCERS, RINGS - 1, slot[slice], 2);
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      expect_wake(slice * CONSUMERS, WAITS - 1, stamp);
    end
  endtask

  task automatic test_reset_clk();
    int value;
    bit [127:0] data_out;
    bit done;
    bit running_seen;
    real done_time;

    configure_all(8);
    for (int slice = 0; slice < slice_count; slice++) begin
      ring_choice[slice].delete();
      for (int ring = 0; ring < ring_count - 1; ring++) begin
        ring_choice[slice].push_back(ring);
      end
    end
    confirmed_lines();
    tap_reset();
    tap_ir(IR_BYPASS);

    // Errors before the reset, which the reset must clear
    for (int index = 0; index < 3; index++) begin
      free_slot(2 * CONSUMERS, 6, 7);
    end
    start_traffic(20);
    step(300);
    check_status(8'b0000_0100);

    // Register ring words in flight across the clk reset
    for (int index = 0; index < 30; index++) begin
      void'(ring_read_start(3, index % RINGS, index % 3));
    end
    ring_write(2, 6, REG_SIZE, 3);
    step(50);
    set_producers(1'b0);
    set_consumers(1'b0);
    assert_clk_reset();
    step(12);

    // First transfers wait on ready when the reset ends
    release_clk_reset();
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
        int port;
        port = slice * PRODUCERS + local_port;
        request_queue[port].push_back('{ring: local_port, at: 0});
        beat_queue[port].push_back('{data: random64(), ring: 3, slot: 5, bank: 0, second: 1'b0, at: 0});
        beat_queue[port].push_back('{data: random64(), ring: 3, slot: 5, bank: 0, second: 1'b1, at: 0});
      end
      for (int local_port = 0; local_port < consumers_per_slice; local_port++) begin
        int port;
        port = slice * CONSUMERS + local_port;
        post(port, 0, local_port, 0, 1);
        read_line(port, RINGS - 1, 0, local_port);
        free_slot(port, 6, 3);
      end
    end
    wait_queues_empty();
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
        grant_event granted;
        next_grant(slice * PRODUCERS + local_port, granted);
        if (granted.slot != 0) begin
          fail($sformatf("slice %0d ring %0d: first grant after rst_n is slot %0d", slice, local_port, granted.slot));
        end
      end
      for (int local_port = 0; local_port < consumers_per_slice; local_port++) begin
        write_lines(slice * PRODUCERS + local_port, local_port, 0, 1);
      end
    end
    wait_queues_empty();
    settle();
    check_status(8'hff);
    free_everything(8'hff);

    // The TAP kept BYPASS and the ring kept its configuration
    tap_dr(4, 128'b1011, data_out);
    if (data_out[3:0] != 4'b0110) begin
      fail($sformatf("TAP lost BYPASS across rst_n, scan returned %04b", data_out[3:0]));
    end
    for (int ring = 0; ring < ring_count; ring++) begin
      ring_read(5, ring, REG_BASE, value);
      ring_read(5, ring, REG_SIZE, value);
      ring_read(5, ring, REG_CONTROL, value);
    end

    start_traffic(20);
    step(300);
    stop_traffic();
    free_everything(8'hff);
    drain_credits();

    // clk reset after an MBIST run, with start still 1
    tap_reset();
    run_mbist(1'b0, 0, 1'b0);
    assert_clk_reset();
    step(12);
    release_clk_reset();
    step(100);
    tap_ir(IR_MBIST_STATUS);
    for (int poll = 0; poll < 3; poll++) begin
      tap_dr(66, '0, data_out);
      if (data_out[65:0] != '0) begin
        fail($sformatf("MBIST_STATUS %017h after rst_n with start held, expected all 0", data_out[65:0]));
      end
      step(150);
    end
    tap_ir(IR_MBIST_CTRL);
    tap_dr(2, 128'b01, data_out);
    if (data_out[1:0] != 2'b11) begin
      fail($sformatf("MBIST_CTRL captured %02b, expected 11", data_out[1:0]));
    end
    tap_dr(2, 128'b11, data_out);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(66, '0, data_out);
    if (data_out[65:0] != 66'b10) begin
      fail($sformatf("MBIST restart: status %017h, expected running alone", data_out[65:0]));
    end
    tap_ir(IR_MBIST_CTRL);
    tap_dr(2, 128'b00, data_out);
    closed_to = cycle;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(2, '0, data_out);
    if (data_out[1:0] != 2'b00) begin
      fail($sformatf("MBIST stopped by mbist_en: done %0d running %0d, expected 0 0", data_out[0], data_out[1]));
    end
    model.memory_unknown();
    wait_ports_open("after mbist_en was cleared");
    check_reset_write();
    finish_run();
  endtask

  task automatic test_reset_ring();
    int value;
    int tag;
    configure_all(8);
    for (int slice = 0; slice < slice_count; slice++) begin
      ring_choice[slice].delete();
      for (int ring = 0; ring < ring_count; ring++) begin
        ring_choice[slice].push_back(ring);
      end
    end
    free_slot(4 * CONSUMERS, 2, 9);
    free_slot(4 * CONSUMERS + 1, 2, 10);
    tap_reset();
    tap_ir(IR_BYPASS);

    // A size written without an update shows up in the clk domain only if the ring reset raised one
    ring_write(3, 7, REG_SIZE, 2);
    ring_flush();
    start_traffic(20);
    step(100);

    // Reads stream through the ring while its reset is asserted
    for (int index = 0; index < 40; index++) begin
      void'(ring_read_start(index % SLICES, index % RINGS, index % 4));
    end
    ring_step(14);
    assert_ring_reset();
    ring_step(10);
    release_ring_reset();
    tag = ring_read_start(6, 1, REG_SIZE);
    ring_wait_tag(tag, value);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        ring_read(slice, ring, REG_BASE + pick(3), value);
      end
    end
    begin
      bit [127:0] data_out;
      tap_dr(4, 128'b1011, data_out);
      if (data_out[3:0] != 4'b0110) begin
        fail($sformatf("TAP lost BYPASS across ring_rst_n, scan returned %04b", data_out[3:0]));
      end
    end
    step(200);
    stop_traffic();
    check_status(8'hff);
    free_everything(8'hff);
    finish_run();
  endtask

  task automatic pulse_trst();
    #(3.1 + $itor(pick(150)) / 10.0);
    jtag_trst_n = 1'b0;
    #(TCK_PERIOD * 10 + 7.7);
    jtag_trst_n = 1'b1;
  endtask

  task automatic test_reset_tck();
    bit [127:0] data_out;
    bit tdo;

    // Nothing is promised of the unit's state while test_mode is 1, so it is set
    // while the unit is idle, and both resets restore the state afterwards.
    tap_reset();
    tap_ir(IR_SCAN_CFG);
    tap_dr(1, 128'b1, data_out);
    tap_dr(1, 128'b1, data_out);
    if (data_out[0] != 1'b1) begin
      fail("SCAN_CFG did not keep test_mode");
    end
    pulse_trst();
    tap_step(1'b0, 1'b0, tdo);
    tap_expect(IR_SCAN_CFG, 1, '0, '0, "SCAN_CFG after jtag_trst_n");
    reset_clk_and_ring();

    configure_all(8);
    for (int slice = 0; slice < slice_count; slice++) begin
      ring_choice[slice].delete();
      for (int ring = 0; ring < ring_count; ring++) begin
        ring_choice[slice].push_back(ring);
      end
    end
    start_traffic(20);

    // A start without mbist_en runs nothing, and jtag_trst_n must clear it
    tap_ir(IR_MBIST_CTRL);
    tap_dr(2, 128'b10, data_out);
    tap_dr(2, 128'b10, data_out);
    if (data_out[1:0] != 2'b10) begin
      fail($sformatf("MBIST_CTRL captured %02b, expected 10", data_out[1:0]));
    end
    tap_expect(IR_MBIST_STATUS, 2, '0, '0, "MBIST_STATUS after a start without mbist_en");

    // jtag_trst_n in the middle of an IDCODE scan, with ring words in flight
    for (int index = 0; index < 30; index++) begin
      void'(ring_read_start(index % SLICES, index % RINGS, index % 3));
    end
    tap_ir(IR_IDCODE);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 12; index++) begin
      tap_step(1'b0, 1'b1, tdo);
    end
    pulse_trst();

    // The first TCK edge after the reset leaves Test-Logic-Reset
    tap_step(1'b0, 1'b0, tdo);
    tap_dr(32, '0, data_out);
    if (data_out[31:0] != IDCODE) begin
      fail($sformatf("IDCODE %08h after jtag_trst_n", data_out[31:0]));
    end
    tap_expect(IR_SCAN_CFG, 1, '0, '0, "SCAN_CFG after jtag_trst_n");
    tap_expect(IR_MBIST_CTRL, 2, '0, '0, "MBIST_CTRL after jtag_trst_n");
    step(200);
    stop_traffic();
    free_everything(8'hff);
    drain_credits();

    // jtag_trst_n stops a running MBIST test
    tap_ir(IR_MBIST_CTRL);
    tap_dr(2, 128'b11, data_out);
    closed_from = cycle + 40;
    closed_to = -1;
    closed_reported = 1'b0;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(2, '0, data_out);
    if (data_out[1:0] != 2'b10) begin
      fail($sformatf("MBIST not running: done %0d running %0d", data_out[0], data_out[1]));
    end
    step(300);
    closed_to = cycle;
    pulse_trst();
    model.memory_unknown();
    tap_step(1'b0, 1'b0, tdo);
    step(100);
    tap_expect(IR_MBIST_STATUS, 2, '0, '0, "MBIST_STATUS after jtag_trst_n stopped the test");
    wait_ports_open("after jtag_trst_n cleared mbist_en");
    check_stopped_march();
    finish_run();
  endtask

  // Bank conflicts, same-address races and the review cases on slice 0

  task automatic test_conflict();
    int slice;
    int producer;
    int consumer;
    int bank_slot [PRODUCERS];
    int slot [4];
    int spare;
    int grants_of [PRODUCERS];
    int last_of [PRODUCERS];
    longint stamp;
    longint edges [$];
    longint start;
    int tags [2];
    grant_event granted;

    slice = 0;
    producer = slice * PRODUCERS;
    consumer = slice * CONSUMERS;
    for (int ring = 0; ring < 5; ring++) begin
      plan_ring(slice, ring, 16 * ring, slots, 1'b1, ring);
    end
    plan_ring(slice, 5, 0, 0, 1'b0, 0);
    plan_ring(slice, 6, 80, 4, 1'b1, 6);
    plan_ring(slice, 7, 84, 4, 1'b1, 7);
    apply_plan(8'b0000_0001);

    // Four producers write one bank at once while both consumers read it
    for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
      for (int index = 0; index < PRODUCERS - local_port; index++) begin
        reserve(producer + local_port, local_port, bank_slot[local_port]);
      end
      if ((bank_slot[local_port] + local_port) % BANKS != 3) begin
        fail("conflict setup did not reach bank offset 3");
      end
      post(consumer + local_port % 2, local_port, local_port, bank_slot[local_port], 16);
    end
    wait_queues_empty();
    step(4);
    start = cycle + 2;
    for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
      write_lines(producer + local_port, local_port, bank_slot[local_port], 16);
      beat_queue[producer + local_port][0].at = start;
    end
    for (int line = 0; line < 2 * line_count_per_slot; line++) begin
      read_line(consumer, 0, 0, line % LINES, start);
      read_line(consumer + 1, 0, 0, (line + 8) % LINES, start);
    end
    for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
      expect_wake(consumer + local_port % 2, local_port, stamp);
    end
    for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
      for (int line = 0; line < line_count_per_slot; line++) begin
        read_line(consumer + line % 2, local_port, bank_slot[local_port], line);
      end
    end
    wait_queues_empty();
    settle();

    // Two consumers reading one bank in every cycle are served in turn
    for (int port = 0; port < CONSUMERS; port++) begin
      read_stamps[consumer + port].delete();
    end
    stamp_reads = 1'b1;
    start = cycle + 2;
    for (int index = 0; index < 8; index++) begin
      read_line(consumer, 0, 0, 0, start);
      read_line(consumer + 1, 0, 0, 8, start);
    end
    wait_queues_empty();
    step(12);
    stamp_reads = 1'b0;
    for (int port = 0; port < CONSUMERS; port++) begin
      if (read_stamps[consumer + port].size() != 8) begin
        fail($sformatf("consumer %0d returned %0d of 8 reads of a shared bank", port, read_stamps[consumer + port].size()));
        continue;
      end
      for (int index = 1; index < 8; index++) begin
        longint gap;
        gap = read_stamps[consumer + port][index] - read_stamps[consumer + port][index - 1];
        if (gap != 2) begin
          fail($sformatf("consumer %0d read %0d of a shared bank came %0d edges after the one before, expected 2", port, index, gap));
          break;
        end
      end
    end
    if (read_stamps[consumer].size() == 8 && read_stamps[consumer + 1].size() == 8) begin
      longint apart;
      apart = read_stamps[consumer][0] - read_stamps[consumer + 1][0];
      if (apart != 1 && apart != -1) begin
        fail($sformatf("the first reads of a shared bank returned %0d edges apart, expected 1", apart));
      end
    end
    settle();

    // Same-cycle reservations on one ring are ranked from the last port granted
    start = cycle + 3;
    for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
      request_queue[producer + local_port].push_back('{ring: 4, at: start});
    end
    for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
      next_grant(producer + local_port, granted);
    end
    start = cycle + 3;
    request_queue[producer + 1].push_back('{ring: 4, at: start});
    request_queue[producer + 3].push_back('{ring: 4, at: start});
    next_grant(producer + 1, granted);
    next_grant(producer + 3, granted);
    settle();

    // Lines of two slots interleaved on one port
    reserve(producer, 4, slot[0]);
    reserve(producer, 3, slot[1]);
    post(consumer, 4, 4, slot[0], 3);
    post(consumer + 1, 4, 3, slot[1], 3);
    wait_queues_empty();
    for (int line = 0; line < 3; line++) begin
      push_line(producer, 4, slot[0], line);
      push_line(producer, 3, slot[1], line);
    end
    expect_wake(consumer, 4, stamp);
    expect_wake(consumer + 1, 4, stamp);
    for (int line = 0; line < 3; line++) begin
      read_line(consumer, 4, slot[0], line);
      read_line(consumer + 1, 3, slot[1], line);
    end

    // Three waits satisfied by one line write wake in one cycle
    reserve(producer + 1, 4, slot[2]);
    post(consumer, 1, 4, slot[2], 4);
    post(consumer, 2, 4, slot[2], 4);
    post(consumer + 1, 1, 4, slot[2], 4);
    wait_queues_empty();
    write_lines(producer + 1, 4, slot[2], 4);
    expect_wake(consumer, 1, stamp);
    edges.push_back(stamp);
    expect_wake(consumer, 2, stamp);
    edges.push_back(stamp);
    expect_wake(consumer + 1, 1, stamp);
    edges.push_back(stamp);
    if (edges[0] != edges[1] || edges[0] != edges[2]) begin
      fail($sformatf("waits matched by one line woke at edges %0d, %0d and %0d", edges[0], edges[1], edges[2]));
    end

    // Waits posted after the tile is complete, for zero lines, and above 16 lines
    step(10);
    tags[0] = new_tag();
    tags[1] = new_tag();
    post(consumer, 3, 4, slot[2], 4, 0, tags[0]);
    post(consumer + 1, 3, 4, slot[2], 0, 0, tags[1]);
    expect_wake(consumer, 3, stamp);
    if (stamp != accepted_at[tags[0]] + 4) begin
      fail($sformatf("wait for a complete tile woke %0d edges after it was accepted", stamp - accepted_at[tags[0]]));
    end
    expect_wake(consumer + 1, 3, stamp);
    if (stamp != accepted_at[tags[1]] + 4) begin
      fail($sformatf("wait for 0 lines on a taken slot woke %0d edges after it was accepted", stamp - accepted_at[tags[1]]));
    end
    reserve(producer + 2, 3, slot[3]);
    post(consumer, 5, 3, slot[3], 20);
    wait_queues_empty();
    write_lines(producer + 2, 3, slot[3], 15);
    wait_queues_empty();
    step(20);
    if (!model.wait_open(consumer, 5)) begin
      fail("wait for 20 lines woke before the 16th line");
    end
    write_lines(producer + 2, 3, slot[3], 1);
    expect_wake(consumer, 5, stamp);

    // Waits posted from the first beat of the last line to five edges after it
    reserve(producer + 3, 2, slot[0]);
    wait_queues_empty();
    write_lines(producer + 3, 2, slot[0], 2);
    wait_queues_empty();
    step(10);
    start = cycle + 4;
    push_line(producer + 3, 2, slot[0], 2);
    beat_queue[producer + 3][0].at = start;
    for (int offset = 0; offset < 7; offset++) begin
      post(consumer + offset % 2, 8 + offset / 2, 2, slot[0], 3, start + offset);
    end
    for (int offset = 0; offset < 7; offset++) begin
      expect_wake(consumer + offset % 2, 8 + offset / 2, stamp);
    end

    // Waits on slots that are not taken yet, for two lines and for zero lines
    post(consumer, 6, 2, model.head[slice][2], 2);
    post(consumer + 1, 6, 2, (model.head[slice][2] + 1) % slots, 0);
    wait_queues_empty();
    step(10);
    if (!model.wait_open(consumer, 6) || !model.wait_open(consumer + 1, 6)) begin
      fail("a wait on a free slot woke");
    end
    request_queue[producer + 1].push_back('{ring: 2, at: 0});
    request_queue[producer + 1].push_back('{ring: 2, at: 0});
    next_grant(producer + 1, granted);
    slot[1] = granted.slot;
    next_grant(producer + 1, granted);
    slot[2] = granted.slot;
    expect_wake(consumer + 1, 6, stamp);
    if (stamp != granted.stamp + 1) begin
      fail($sformatf("wait for 0 lines woke %0d edges after the grant of its slot", stamp - granted.stamp));
    end
    write_lines(producer + 1, 2, slot[1], 2);
    expect_wake(consumer, 6, stamp);

    // Two ports complete lines of one slot in the same cycles
    reserve(producer + 1, 2, slot[3]);
    post(consumer, 7, 2, slot[3], 6);
    wait_queues_empty();
    step(4);
    start = cycle + 2;
    for (int local_port = 1; local_port < 3; local_port++) begin
      write_lines(producer + local_port, 2, slot[3], 3);
      beat_queue[producer + local_port][0].at = start;
    end
    expect_wake(consumer, 7, stamp);
    for (int line = 0; line < 6; line++) begin
      read_line(consumer + line % 2, 2, slot[3], line);
    end

    // A wake launched by the edge that accepts a new post belongs to the wait it replaces
    reserve(producer, 0, slot[0]);
    post(consumer, 0, 0, slot[0], 1);
    wait_queues_empty();
    step(4);
    start = cycle + 2;
    push_line(producer, 0, slot[0], 0);
    beat_queue[producer][0].at = start;
    post(consumer, 0, 0, (slot[0] + 1) % slots, 1, start + 5);
    expect_wake(consumer, 0, stamp);
    if (stamp != start + 5) begin
      fail($sformatf("replaced wait woke at edge %0d, expected %0d", stamp, start + 5));
    end
    step(10);
    if (!model.wait_open(consumer, 0)) begin
      fail("the wait posted at the wake edge was taken as woken");
    end
    post(consumer, 0, 0, slot[0], 0);
    expect_wake(consumer, 0, stamp);

    // A replaced wait never wakes
    reserve(producer + 2, 1, slot[3]);
    post(consumer + 1, 7, 1, slot[3], 16);
    post(consumer + 1, 7, 1, slot[3], 2);
    wait_queues_empty();
    write_lines(producer + 2, 1, slot[3], 2);
    expect_wake(consumer + 1, 7, stamp);
    write_lines(producer + 2, 1, slot[3], 14);
    wait_queues_empty();
    step(20);
    post(consumer + 1, 7, 1, slot[3], 16);
    expect_wake(consumer + 1, 7, stamp);
    settle();

    // Frees out of order return credits only as the tail moves
    for (int index = 0; index < 4; index++) begin
      reserve(producer, 6, slot[index]);
    end
    request_queue[producer + 1].push_back('{ring: 6, at: 0});
    free_slot(consumer, 6, 2);
    free_slot(consumer + 1, 6, 1);
    step(60);
    if (grant_log[producer + 1].size() != 0) begin
      fail("ring 6 granted a slot before its oldest slot was freed");
    end
    if (model.seen[6][slice][6] != 0) begin
      fail("credit sent for frees behind the tail");
    end
    free_slot(consumer, 6, 0);
    next_grant(producer + 1, granted);
    if (granted.slot != 0) begin
      fail($sformatf("ring 6 granted slot %0d after the tail moved, expected 0", granted.slot));
    end
    drain_credits();
    if (model.seen[6][slice][6] != 3) begin
      fail($sformatf("ring 6 returned %0d credits for three tail advances", model.seen[6][slice][6]));
    end

    // A reused slot starts from zero lines, and a read races the write of its first line
    free_slot(consumer, 6, 3);
    free_slot(consumer + 1, 6, 0);
    wait_queues_empty();
    step(4);
    for (int index = 0; index < 4; index++) begin
      reserve(producer + 2, 6, spare);
      post(consumer, 13, 6, spare, 1);
      wait_queues_empty();
      write_lines(producer + 2, 6, spare, 1);
      expect_wake(consumer, 13, stamp);
      free_slot(consumer, 6, spare);
      wait_queues_empty();
    end
    reserve(producer + 2, 6, spare);
    post(consumer, 14, 6, spare, 1);
    wait_queues_empty();
    step(10);
    if (!model.wait_open(consumer, 14)) begin
      fail("a reused slot woke a wait on the line count of its last use");
    end
    start = cycle + 4;
    push_line(producer + 2, 6, spare, 0);
    beat_queue[producer + 2][0].at = start;
    for (int offset = 0; offset < 8; offset++) begin
      read_line(consumer + 1, 6, spare, 0, start + offset);
    end
    expect_wake(consumer, 14, stamp);
    read_line(consumer, 6, spare, 0);
    wait_queues_empty();
    settle();

    // A full ring freed one slot at a time serves every port within four slots
    for (int index = 0; index < 4; index++) begin
      reserve(producer, 7, slot[index]);
    end
    for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
      for (int index = 0; index < 3; index++) begin
        request_queue[producer + local_port].push_back('{ring: 7, at: 0});
      end
      grants_of[local_port] = 0;
      last_of[local_port] = -1;
    end
    step(20);
    for (int index = 0; index < 3 * producers_per_slice; index++) begin
      int winner;
      free_slot(consumer + index % 2, 7, index % 4);
      winner = -1;
      for (int waited = 0; waited < 60 && winner < 0; waited++) begin
        step();
        for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
          if (winner < 0 && grant_log[producer + local_port].size() != 0) begin
            winner = local_port;
            void'(grant_log[producer + local_port].pop_front());
          end
        end
      end
      if (winner < 0) begin
        fail("full ring did not grant a freed slot");
        break;
      end
      grants_of[winner]++;
      last_of[winner] = index;
      for (int local_port = 0; local_port < producers_per_slice; local_port++) begin
        if (grants_of[local_port] < 3 && index - last_of[local_port] >= PRODUCERS) begin
          fail($sformatf("producer %0d waited more than four freed slots on a full ring", local_port));
          last_of[local_port] = index;
        end
      end
      step(10);
    end
    settle();

    // Dropped lines, refused frees and a double free count as errors
    push_line(producer, 1, 6, 0);
    push_line(producer + 1, 5, 0, 0);
    push_line(producer + 2, 6, 9, 0);
    push_line(producer + 3, 0, bank_slot[0], 0);
    free_slot(consumer, 1, 7);
    wait_queues_empty();
    step(10);
    reserve(producer, 3, spare);
    free_slot(consumer, 3, spare, cycle + 4);
    free_slot(consumer + 1, 3, spare, cycle + 4);
    free_slot(consumer, 1, 5, cycle + 8);
    free_slot(consumer + 1, 1, 5, cycle + 8);
    request_queue[producer + 1].push_back('{ring: 5, at: 0});
    next_grant(producer + 1, granted);
    if (!granted.error || granted.slot != 0) begin
      fail("reservation on a disabled ring was not refused");
    end
    wait_queues_empty();
    step(30);
    check_status(8'b0000_0001);
    for (int index = 0; index < 70; index++) begin
      free_slot(consumer + index % 2, 5, index % 16);
    end
    wait_queues_empty();
    step(30);
    if (model.errors[slice] != ERROR_LIMIT) begin
      fail("model error count did not saturate");
    end
    check_status(8'b0000_0001);

    free_everything(8'b0000_0001);
    finish_run();
  endtask

  // Credit helpers

  typedef int count_list[$];

  function automatic void clear_credit_log();
    for (int target = 0; target < slice_count; target++) begin
      credit_log[target].delete();
    end
  endfunction

  function automatic count_list credits_from(int target, int source, int ring);
    count_list counts;
    foreach (credit_log[target][index]) begin
      if (credit_log[target][index].source == source && credit_log[target][index].ring == ring) begin
        counts.push_back(credit_log[target][index].count);
      end
    end
    return counts;
  endfunction

  function automatic string count_text(count_list counts);
    string text;
    text = "";
    foreach (counts[index]) begin
      text = {text, index == 0 ? "" : ", ", $sformatf("%0d", counts[index])};
    end
    return text.len() == 0 ? "none" : text;
  endfunction

  // Reservations on the rings and slices named
  task automatic reserve_rings(bit [7:0] slices, bit [7:0] rings, int count);
    for (int slice = 0; slice < slice_count; slice++) begin
      int next;
      if (!slices[slice]) begin
        continue;
      end
      next = 0;
      for (int ring = 0; ring < ring_count; ring++) begin
        if (!rings[ring]) begin
          continue;
        end
        for (int index = 0; index < count; index++) begin
          request_queue[slice * PRODUCERS + next % PRODUCERS].push_back('{ring: ring, at: 0});
          next++;
        end
      end
    end
    wait_queues_empty();
    settle();
    for (int port = 0; port < producer_port_count; port++) begin
      grant_log[port].delete();
    end
  endtask

  // Withdrawal of a held message. Slices 1 to 7 fill the queue of slice 3 first,
  // so that slice 0 ring 2 ends up with a message waiting at crd_out when the
  // update resets that ring alone.
  task automatic credit_withdraw();
    credit_hold[3] = 1'b1;
    reserve_rings(8'b1111_1110, 8'b1111_0000, slots);
    free_everything(8'b1111_1110);
    step(100);
    for (int round = 0; round < 2; round++) begin
      int first;
      longint start;
      reserve_rings(8'b0000_0001, 8'b0000_0100, slots);
      first = model.tail[0][2];
      start = cycle + 4;
      for (int index = 0; index < slots; index++) begin
        free_slot(0, 2, (first + index) % slots, start + 24 * index);
      end
      wait_queues_empty();
      step(40);
    end
    plan_ring(0, 2, 40, slots, 1'b1, 3);
    apply_plan(8'b0000_0001);
    step(20);
    credit_hold[3] = 1'b0;
    drain_credits(6000);
  endtask

  // Batch timeout on every ring. Two tail advances 16 cycles apart leave in one
  // message, because the message that the first one starts takes the count of
  // the edge that launches it, and advances 17 cycles apart leave in two. Rings
  // start 3 cycles apart so that no two rings of a slice fall due together.
  task automatic credit_timeout_edge();
    int offset [4];
    int first [SLICES][RINGS];
    longint start;
    offset = '{0, 16, 40, 57};
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        plan_ring(slice, ring, 16 * ring, slots, 1'b1, slice);
      end
    end
    apply_plan(8'hff);
    reserve_rings(8'hff, 8'hff, 4);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        first[slice][ring] = model.tail[slice][ring];
      end
    end
    clear_credit_log();
    start = cycle + 10;
    for (int time_step = 0; time_step <= 3 * (RINGS - 1) + offset[3]; time_step++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        for (int index = 0; index < 4; index++) begin
          if (3 * ring + offset[index] == time_step) begin
            for (int slice = 0; slice < slice_count; slice++) begin
              free_slot(slice * CONSUMERS, ring, (first[slice][ring] + index) % slots, start + time_step);
            end
          end
        end
      end
    end
    wait_queues_empty();
    step(60);
    drain_credits();
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        count_list counts;
        counts = credits_from(slice, slice, ring);
        if (counts.size() != 3 || counts[0] != 2 || counts[1] != 1 || counts[2] != 1) begin
          fail($sformatf("slice %0d ring %0d sent counts %s for advances 16 and 17 cycles apart, expected 2, 1, 1", slice,
                         ring, count_text(counts)));
        end
      end
    end
  endtask

  // Batch timeout across a reset of the neighbouring rings. A credit every 17
  // cycles leaves alone, and any restart of its timeout merges two of them.
  // Each parity runs twice with the update 8 cycles apart, because a reset on
  // the edge that starts a fresh batch changes nothing.
  task automatic credit_age_reset();
    for (int parity = 0; parity < 2; parity++) begin
      for (int shift = 0; shift < 2; shift++) begin
        int first [SLICES][RINGS];
        longint start;
        for (int slice = 0; slice < slice_count; slice++) begin
          for (int ring = 1 - parity; ring < ring_count; ring += 2) begin
            ring_write(slice, ring, REG_BASE, model.reg_base[slice][ring] % 16 == 0 ? 16 * ring + 8 : 16 * ring);
          end
        end
        ring_flush();
        reserve_rings(8'hff, parity ? 8'b1010_1010 : 8'b0101_0101, slots);
        for (int slice = 0; slice < slice_count; slice++) begin
          for (int ring = 0; ring < ring_count; ring++) begin
            first[slice][ring] = model.tail[slice][ring];
          end
        end
        clear_credit_log();
        start = cycle + 20;
        for (int index = 0; index < 2 * slots; index++) begin
          for (int train = 0; train < 4; train++) begin
            int ring;
            longint at;
            ring = parity + 2 * train;
            at = start + 4 * train + 17 * index;
            for (int slice = 0; slice < slice_count; slice++) begin
              free_slot(slice * CONSUMERS + train / 2, ring, (first[slice][ring] + index) % slots, at);
              if (index < slots) begin
                request_queue[slice * PRODUCERS + train].push_back('{ring: ring, at: at + 4});
              end
            end
          end
        end
        step(20 + 8 * shift);
        for (int slice = 0; slice < slice_count; slice++) begin
          ring_write(slice, pick(RINGS), REG_COMMAND, 1);
        end
        wait_queues_empty();
        step(60);
        wait_copies(8'hff);
        drain_credits();
        for (int slice = 0; slice < slice_count; slice++) begin
          for (int ring = parity; ring < ring_count; ring += 2) begin
            count_list counts;
            int total;
            bit single;
            counts = credits_from(slice, slice, ring);
            total = 0;
            single = 1'b1;
            foreach (counts[index]) begin
              total += counts[index];
              single &= counts[index] == 1;
            end
            if (!single || total != 2 * slots) begin
              fail($sformatf("slice %0d ring %0d sent counts %s for one advance every 17 cycles across a reset of ring %0d",
                             slice, ring, count_text(counts), ring ^ 1));
            end
          end
        end
      end
    end
  endtask

  // Round-robin order into slice 4. Slices 6 and 7 fill its queue while its
  // engines stall, then slices 0 and 5 fill their crossbar buffers, so after the
  // stall the two must alternate until one of them runs dry.
  task automatic credit_round_robin();
    int order [$];
    for (int slice = 0; slice < slice_count; slice++) begin
      if (slice == 0 || slice >= 5) begin
        for (int ring = 0; ring < ring_count; ring++) begin
          plan_ring(slice, ring, 16 * ring, slots, 1'b1, 4);
        end
      end
    end
    apply_plan(8'b1110_0001);
    clear_credit_log();
    credit_hold[4] = 1'b1;
    reserve_rings(8'b1100_0000, 8'hff, slots);
    free_everything(8'b1100_0000);
    step(150);
    reserve_rings(8'b0010_0001, 8'hff, slots);
    free_everything(8'b0010_0001);
    step(150);
    credit_hold[4] = 1'b0;
    drain_credits(6000);
    foreach (credit_log[4][index]) begin
      if (credit_log[4][index].source == 0 || credit_log[4][index].source == 5) begin
        order.push_back(credit_log[4][index].source);
      end
    end
    if (order.size() < 8) begin
      fail($sformatf("slices 0 and 5 sent only %0d messages into slice 4", order.size()));
    end
    for (int index = 0; index + 1 < order.size(); index++) begin
      bit other_later;
      if (order[index] != order[index + 1]) begin
        continue;
      end
      other_later = 1'b0;
      for (int later = index + 2; later < order.size(); later++) begin
        other_later |= order[later] != order[index];
      end
      if (other_later) begin
        fail($sformatf("slice 4 took messages %0d and %0d both from slice %0d while slice %0d waited", index, index + 1,
                       order[index], 5 - order[index]));
        break;
      end
    end
  endtask

  // Credit return checks

  // Tail advances of the last edge, and refused offers that must still stand
  function automatic void credit_return_edge();
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        int total;
        total = 0;
        for (int target = 0; target < slice_count; target++) begin
          total += model.owed[target][slice][ring];
        end
        if (total != advance_last[slice][ring]) begin
          advance_last[slice][ring] = total;
          advance_edge[slice][ring].push_back(cycle);
          advance_total[slice][ring].push_back(total - advance_base[slice][ring]);
        end
      end
    end

    for (int target = 0; target < slice_count; target++) begin
      credit_item current;
      current.source = int'(edge_credit_src[target*3 +: 3]);
      current.ring = int'(edge_credit_ring[target*3 +: 3]);
      current.count = int'(edge_credit_count[target*5 +: 5]);
      if (offer_waiting[target] && (!edge_credit_valid[target] || current.source != offer[target].source
                                    || current.ring != offer[target].ring || current.count != offer[target].count)) begin
        fail($sformatf("slice %0d credit return changed while not ready: slice %0d ring %0d count %0d became %s", target,
                       offer[target].source, offer[target].ring, offer[target].count,
                       edge_credit_valid[target] ? $sformatf("slice %0d ring %0d count %0d", current.source, current.ring,
                                                             current.count) : "no message"));
      end
      offer_waiting[target] = edge_credit_valid[target] && !edge_credit_ready[target];
      offer[target] = current;
      if (offer_waiting[target]) begin
        refused_offers++;
      end
    end
  endfunction

  // A message carries its ring's whole count at the edge it leaves, so its
  // running total must end on an edge of tail advances. The engines free in
  // ring order and at most two slots of a ring per edge, which keeps these
  // edges the slice's own, a fixed delay later. The next advance then bounds
  // when the message left, and no earlier message of its source may have left
  // after that.
  function automatic void credit_return_take(int target, int source, int ring, int count);
    int index;
    int total;
    int size;
    credit_received[source][ring] += count;
    engine_credits[source][ring] += count;
    return_messages++;
    if (count > 1) begin
      merged_source[source] = 1'b1;
    end

    total = credit_received[source][ring];
    size = advance_total[source][ring].size();
    index = advance_cursor[source][ring];
    while (index < size && advance_total[source][ring][index] < total) begin
      index++;
    end
    advance_cursor[source][ring] = index;
    if (index == size || advance_total[source][ring][index] != total) begin
      fail($sformatf("credit to slice %0d from slice %0d ring %0d with count %0d brings it to %0d, which no edge of tail advances ends on",
                     target, source, ring, count, total));
      return;
    end
    if (index + 1 < size && advance_edge[source][ring][index + 1] <= order_mark[target][source]) begin
      fail($sformatf("credit to slice %0d from slice %0d ring %0d with count %0d left before edge %0d, after a message of the same source that left at edge %0d or later",
                     target, source, ring, count, advance_edge[source][ring][index + 1], order_mark[target][source]));
    end
    if (advance_edge[source][ring][index] > order_mark[target][source]) begin
      order_mark[target][source] = advance_edge[source][ring][index];
    end
  endfunction

  // Grants, reservations against credits, and frees in ring order
  function automatic void credit_engines_step();
    for (int port = 0; port < producer_port_count; port++) begin
      while (grant_log[port].size() != 0) begin
        grant_event granted;
        int slice;
        granted = grant_log[port].pop_front();
        slice = port / PRODUCERS;
        engine_requests[slice][granted.ring]--;
        if (granted.error) begin
          fail($sformatf("producer %0d reservation on ring %0d refused", port, granted.ring));
        end else begin
          held_slots[slice][granted.ring].push_back(granted.slot);
        end
      end
    end

    // Port p serves rings p and p + 4
    if (engines_reserving) begin
      for (int port = 0; port < producer_port_count; port++) begin
        if (request_queue[port].size() != 0) begin
          continue;
        end
        for (int choice = 0; choice < 2; choice++) begin
          int slice;
          int ring;
          slice = port / PRODUCERS;
          ring = port % PRODUCERS + PRODUCERS * int'((cycle + choice) % 2);
          if (engine_credits[slice][ring] > 0) begin
            request_queue[port].push_back('{ring: ring, at: 0});
            engine_credits[slice][ring]--;
            engine_requests[slice][ring]++;
            break;
          end
        end
      end
    end

    // Both ports of a slice free together, one ring each or two slots of one ring
    for (int slice = 0; slice < slice_count; slice++) begin
      int ready_rings [$];
      int first;
      int ring;
      int port;
      port = slice * CONSUMERS;
      if (free_queue[port].size() != 0 || free_queue[port + 1].size() != 0) begin
        continue;
      end
      for (int candidate = 0; candidate < ring_count; candidate++) begin
        if (held_slots[slice][candidate].size() != 0 && next_free[slice][candidate] <= cycle) begin
          ready_rings.push_back(candidate);
        end
      end
      if (ready_rings.size() == 0) begin
        continue;
      end
      first = pick(ready_rings.size());
      ring = ready_rings[first];
      port += pick(CONSUMERS);
      free_slot(port, ring, held_slots[slice][ring].pop_front());
      port = slice * CONSUMERS + (port + 1) % CONSUMERS;
      if (held_slots[slice][ring].size() != 0 && chance(pair_percent)) begin
        free_slot(port, ring, held_slots[slice][ring].pop_front());
      end else if (ready_rings.size() > 1) begin
        int second;
        second = ready_rings[(first + 1 + pick(ready_rings.size() - 1)) % ready_rings.size()];
        free_slot(port, second, held_slots[slice][second].pop_front());
        next_free[slice][second] = cycle + free_gap_low + pick(free_gap_high - free_gap_low + 1);
      end
      next_free[slice][ring] = cycle + free_gap_low + pick(free_gap_high - free_gap_low + 1);
    end

    credit_hold = ready_stall | (ready_toggle & (cycle % 2 == 0 ? 8'b0101_0101 : 8'b1010_1010));
  endfunction

  task automatic credit_run(int count);
    repeat (count) begin
      step();
      credit_engines_step();
    end
  endtask

  function automatic bit credit_engines_idle();
    for (int port = 0; port < producer_port_count; port++) begin
      if (request_queue[port].size() != 0) begin
        return 1'b0;
      end
    end
    for (int port = 0; port < consumer_port_count; port++) begin
      if (free_queue[port].size() != 0) begin
        return 1'b0;
      end
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        if (engine_requests[slice][ring] != 0 || held_slots[slice][ring].size() != 0) begin
          return 1'b0;
        end
      end
    end
    return model.credits_settled();
  endfunction

  // Every ring empty, with all its credits at its engines
  task automatic credit_engines_start();
    free_everything(8'hff);
    settle();
    drain_credits();
    for (int port = 0; port < producer_port_count; port++) begin
      grant_log[port].delete();
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        int total;
        total = 0;
        for (int target = 0; target < slice_count; target++) begin
          total += model.owed[target][slice][ring];
        end
        engine_credits[slice][ring] = int'(model.size[slice][ring]);
        engine_requests[slice][ring] = 0;
        held_slots[slice][ring].delete();
        next_free[slice][ring] = 0;
        advance_base[slice][ring] = total;
        advance_last[slice][ring] = total;
        advance_edge[slice][ring].delete();
        advance_total[slice][ring].delete();
        advance_cursor[slice][ring] = 0;
        credit_received[slice][ring] = 0;
      end
      for (int source = 0; source < slice_count; source++) begin
        order_mark[slice][source] = -1;
      end
      offer_waiting[slice] = 1'b0;
    end
    return_messages = 0;
    refused_offers = 0;
    ready_stall = '0;
    ready_toggle = '0;
    credit_watch = 1'b1;
    engines_reserving = 1'b1;
  endtask

  // Frees what the engines hold, then every ring's credits must be back
  task automatic credit_engines_finish();
    int waited;
    engines_reserving = 1'b0;
    free_gap_low = 0;
    free_gap_high = 0;
    waited = 0;
    while (!credit_engines_idle() && waited < 4000) begin
      credit_run(1);
      waited++;
    end
    if (!credit_engines_idle()) begin
      fail("credit traffic of the engines did not settle");
    end
    credit_run(40);
    credit_watch = 1'b0;
    ready_toggle = '0;
    credit_hold = '0;
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        if (engine_credits[slice][ring] != int'(model.size[slice][ring])) begin
          fail($sformatf("engines of cluster %0d hold %0d credits for slice %0d ring %0d, expected %0d",
                         model.destination(slice, ring), engine_credits[slice][ring], slice, ring, model.size[slice][ring]));
        end
      end
    end
  endtask

  // Ready toggling every cycle, with even and odd destinations in opposite
  // phases, under credit messages of one and two slots per cycle
  task automatic credit_ready_toggle();
    credit_engines_start();
    free_gap_low = 0;
    free_gap_high = 12;
    pair_percent = 50;
    ready_toggle = 8'hff;
    credit_run(1200);
    credit_engines_finish();
    if (return_messages == 0 || refused_offers == 0) begin
      fail($sformatf("ready toggling met %0d messages and refused %0d", return_messages, refused_offers));
    end
    $display("credit ready toggling: %0d messages, %0d offers refused", return_messages, refused_offers);
  endtask

  // Engine stalls long enough to fill the slice's buffer, the top's output
  // buffer and queue, and then the source buffers. Frees of a ring are at
  // least 28 cycles apart, more than the 16-cycle batch timeout and seven
  // rings of round robin, so a source that is never held back sends every
  // credit alone. A message of 2 or more means crd_out_ready held it back.
  task automatic credit_ready_stall();
    bit [7:0] single_stall;
    credit_engines_start();
    free_gap_low = 28;
    free_gap_high = 36;
    pair_percent = 0;
    credit_run(100);

    // One destination
    merged_source = '0;
    ready_stall = 8'b0000_0100;
    credit_run(500);
    ready_stall = '0;
    credit_run(200);
    single_stall = merged_source;
    if (single_stall == 0) begin
      fail("no source was held back while the engines of slice 2 stalled");
    end

    // Two destinations, overlapping
    ready_stall = 8'b0010_0000;
    credit_run(150);
    ready_stall = 8'b0110_0000;
    credit_run(250);
    ready_stall = 8'b0100_0000;
    credit_run(150);
    ready_stall = '0;
    credit_run(200);

    // Every destination, released together
    merged_source = '0;
    ready_stall = 8'hff;
    credit_run(400);
    ready_stall = '0;
    credit_run(200);
    if (merged_source != 8'hff) begin
      fail($sformatf("only slices %08b were held back while every engine stalled", merged_source));
    end
    credit_engines_finish();
    $display("credit ready stalls: %0d messages, sources held back %08b by slice 2 and %08b by all slices", return_messages,
             single_stall, merged_source);
  endtask

  // Credits of two slices with equal ring numbers, then a storm into one destination

  task automatic test_credit();
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        plan_ring(slice, ring, 16 * ring, slots, 1'b1, 3);
      end
    end
    plan_ring(1, 2, 32, slots, 1'b1, 0);
    plan_ring(5, 2, 32, slots, 1'b1, 0);
    apply_plan(8'hff);

    for (int index = 0; index < 5; index++) begin
      request_queue[1 * PRODUCERS].push_back('{ring: 2, at: 0});
    end
    for (int index = 0; index < 7; index++) begin
      request_queue[5 * PRODUCERS + 2].push_back('{ring: 2, at: 0});
    end
    wait_queues_empty();
    step(10);
    free_everything(8'b0010_0010);
    drain_credits();
    if (model.seen[0][1][2] != 5 || model.seen[0][5][2] != 7) begin
      fail($sformatf("slice 0 received %0d credits from slice 1 ring 2 and %0d from slice 5 ring 2, expected 5 and 7",
                     model.seen[0][1][2], model.seen[0][5][2]));
    end

    for (int port = 0; port < producer_port_count; port++) begin
      for (int index = 0; index < RINGS * slots / PRODUCERS; index++) begin
        request_queue[port].push_back('{ring: index % RINGS, at: 0});
      end
      grant_log[port].delete();
    end
    wait_queues_empty();
    step(10);
    for (int target = 0; target < slice_count; target++) begin
      credit_messages[target] = 0;
    end
    // Slice 3's engines stall for a while, so its queue in the top fills and
    // the sources are held back before anything drains.
    credit_hold[3] = 1'b1;
    free_everything(8'hff);
    step(600);
    if (prod_credit_valid[3] !== 1'b1) begin
      fail("slice 3 shows no credit while its engines stall");
    end
    credit_hold[3] = 1'b0;
    drain_credits(6000);
    if (model.credits_received(3) != SLICES * RINGS * slots - 2 * slots) begin
      fail($sformatf("slice 3 received %0d credits in the storm, expected %0d", model.credits_received(3),
                     SLICES * RINGS * slots - 2 * slots));
    end
    $display("credit storm: %0d messages into slice 3", credit_messages[3]);

    credit_withdraw();
    credit_timeout_edge();
    credit_age_reset();
    credit_round_robin();
    configure_all(slots);
    credit_ready_toggle();
    credit_ready_stall();
    free_everything(8'hff);
    finish_run();
  endtask

  // TAP scans through Pause-IR and Pause-DR. A paused scan must read and load
  // the whole register, as one without a pause would.
  task automatic check_tap_pause();
    bit [127:0] data_out;

    // Paused part way, then before the first shift
    tap_ir(IR_BYPASS);
    tap_scan_paused(1'b1, 4, 2, 3, 128'(IR_IDCODE), data_out);
    if (data_out[3:0] != IR_CAPTURE) begin
      fail($sformatf("instruction scan paused after 2 bits captured %04b, expected 0101", data_out[3:0]));
    end
    tap_scan_paused(1'b0, 32, 13, 4, 128'h5a3c_96f0, data_out);
    if (data_out[31:0] != IDCODE) begin
      fail($sformatf("IDCODE paused after 13 bits read %08h", data_out[31:0]));
    end
    tap_scan_paused(1'b0, 32, 0, 2, '0, data_out);
    if (data_out[31:0] != IDCODE) begin
      fail($sformatf("IDCODE paused before its first shift read %08h", data_out[31:0]));
    end

    // Exit2-DR to Update-DR on MBIST_CTRL. Start alone runs nothing, which
    // lets the write be read back while the unit runs.
    tap_scan_paused(1'b1, 4, 0, 1, 128'(IR_MBIST_CTRL), data_out);
    if (data_out[3:0] != IR_CAPTURE) begin
      fail($sformatf("instruction scan paused before its first shift captured %04b, expected 0101", data_out[3:0]));
    end
    tap_scan_paused(1'b0, 2, 2, 2, 128'b10, data_out);
    if (data_out[1:0] != 2'b00) begin
      fail($sformatf("MBIST_CTRL captured %02b before the paused write, expected 00", data_out[1:0]));
    end
    tap_scan_paused(1'b0, 2, 1, 1, 128'b00, data_out);
    if (data_out[1:0] != 2'b10) begin
      fail($sformatf("MBIST_CTRL written 10 through Pause-DR captured %02b", data_out[1:0]));
    end
    tap_dr(2, 128'b00, data_out);
    if (data_out[1:0] != 2'b00) begin
      fail($sformatf("MBIST_CTRL written 00 across Pause-DR captured %02b", data_out[1:0]));
    end

    // Exit2-IR to Update-IR. An instruction scan that shifts nothing loads
    // the captured 0101, which selects BYPASS.
    tap_scan_paused(1'b1, 4, 4, 2, 128'(IR_IDCODE), data_out);
    if (data_out[3:0] != IR_CAPTURE) begin
      fail($sformatf("instruction scan paused after its last bit captured %04b, expected 0101", data_out[3:0]));
    end
    tap_dr(32, '0, data_out);
    if (data_out[31:0] != IDCODE) begin
      fail($sformatf("IDCODE loaded from Exit2-IR read %08h", data_out[31:0]));
    end
    tap_scan_paused(1'b1, 0, 0, 2, '0, data_out);
    tap_dr(5, 128'b10110, data_out);
    if (data_out[4:0] != 5'b01100) begin
      fail($sformatf("instruction scan without a shift left %05b on a 5-bit scan, expected BYPASS's 01100", data_out[4:0]));
    end
  endtask

  // Register ring words and the TAP

  task automatic test_ring_tap();
    int value;
    int slot;
    bit [127:0] data_out;

    // Reset values, then writes read back through every slice position
    for (int slice = 0; slice < slice_count; slice++) begin
      ring_read(slice, slice, REG_BASE, value);
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        ring_write(slice, ring, REG_BASE, random32() % 128);
        ring_write(slice, ring, REG_SIZE, random32() % 128);
        ring_write(slice, ring, REG_CONTROL, random32() % 128);
        void'(ring_read_start(slice, ring, REG_BASE + pick(3)));
      end
    end
    ring_flush();
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        for (int register = 0; register < 3; register++) begin
          void'(ring_read_start(slice, ring, register));
        end
      end
    end
    ring_flush();

    // An update on one slice puts its rings to work
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        plan_ring(slice, ring, 16 * ring, ring == 3 ? 3 : slots, 1'b1, (slice + 5) % SLICES);
      end
    end
    apply_plan(8'b0000_0100);
    for (int index = 0; index < 3; index++) begin
      reserve(2 * PRODUCERS + 1, 3, slot);
    end
    request_queue[2 * PRODUCERS + 2].push_back('{ring: 3, at: 0});
    step(30);
    if (grant_log[2 * PRODUCERS + 2].size() != 0) begin
      fail("slice 2 ring 3 granted a fourth slot with size 3");
    end
    free_slot(2 * CONSUMERS, 3, 0);
    begin
      grant_event granted;
      next_grant(2 * PRODUCERS + 2, granted);
      if (granted.slot != 0) begin
        fail($sformatf("slice 2 ring 3 granted slot %0d after slot 0 was freed", granted.slot));
      end
    end
    apply_plan(8'b1111_1011);

    // A ring enabled with size 0 is disabled, and a new size alone resets it
    for (int slice = 0; slice < 3; slice += 2) begin
      plan_ring(slice, 6, 96, 0, 1'b1, 2);
      apply_plan(8'b0000_0001 << slice);
      request_queue[slice * PRODUCERS + 3].push_back('{ring: 6, at: 0});
      begin
        grant_event granted;
        next_grant(slice * PRODUCERS + 3, granted);
        if (!granted.error) begin
          fail($sformatf("slice %0d ring 6 granted a slot with size 0", slice));
        end
      end
      plan_ring(slice, 6, 96, slots, 1'b1, 2);
      apply_plan(8'b0000_0001 << slice);
      reserve(slice * PRODUCERS + 3, 6, slot);
      if (slot != 0) begin
        fail($sformatf("slice %0d ring 6 granted slot %0d first after its size was set", slice, slot));
      end
      free_slot(slice * CONSUMERS, 6, slot);
    end

    // A write right behind an update is applied
    ring_write(4, 0, REG_COMMAND, 1);
    ring_write(4, 0, REG_BASE, 99);
    wait_copies(8'b0001_0000);
    ring_read(4, 0, REG_BASE, value);

    // Update that changes no ring, sizes 1 to 7
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        plan_ring(slice, ring, 8 * ring, (slice + ring) % 7 + 1, 1'b1, (slice + ring + 1) % SLICES);
      end
    end
    apply_plan(8'hff);
    reserve_rings(8'hff, 8'hff, 1);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        ring_write(slice, ring, REG_SIZE, plan_size[slice][ring]);
      end
      ring_write(slice, pick(RINGS), REG_COMMAND, 1);
    end
    wait_copies(8'hff);
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        if (plan_size[slice][ring] > 1) begin
          request_queue[slice * PRODUCERS + ring % PRODUCERS].push_back('{ring: ring, at: 0});
        end
      end
    end
    wait_queues_empty();
    settle();
    free_everything(8'hff);
    check_status(8'hff);
    drain_credits();

    // Error count through the status word
    for (int index = 0; index < 3; index++) begin
      free_slot(6 * CONSUMERS + index % 2, 0, 5 + index);
    end
    push_line(6 * PRODUCERS + 3, 1, 2, 0);
    wait_queues_empty();
    step(30);
    check_status(8'hff);
    for (int index = 0; index < 70; index++) begin
      free_slot(1 * CONSUMERS + index % 2, 4, index % 16);
    end
    wait_queues_empty();
    step(30);
    check_status(8'b0000_0010);

    // TAP: IDCODE after reset, every instruction, and a reset through TMS
    begin
      bit tdo;
      tap_step(1'b0, 1'b0, tdo);
      tap_dr(32, '0, data_out);
      if (data_out[31:0] != IDCODE) begin
        fail($sformatf("IDCODE after jtag_trst_n read %08h", data_out[31:0]));
      end
    end
    tap_expect(IR_IDCODE, 32, '0, IDCODE, "IDCODE");
    tap_expect(IR_BYPASS, 5, 128'b10110, 128'b01100, "BYPASS 1111");
    tap_expect(4'b0000, 5, 128'b10011, 128'b00110, "BYPASS 0000");
    tap_expect(4'b0111, 5, 128'b11101, 128'b11010, "BYPASS 0111");
    tap_expect(4'b1011, 5, 128'b00001, 128'b00010, "BYPASS 1011");
    tap_expect(4'b0101, 5, 128'b10110, 128'b01100, "BYPASS 0101");
    tap_expect(4'b1100, 5, 128'b10011, 128'b00110, "BYPASS 1100");
    tap_expect(4'b1101, 5, 128'b11101, 128'b11010, "BYPASS 1101");
    tap_expect(4'b1110, 5, 128'b00001, 128'b00010, "BYPASS 1110");
    tap_expect(IR_MBIST_STATUS, 66, '0, '0, "MBIST_STATUS after power-up");
    tap_expect(IR_MBIST_CTRL, 2, 128'b01, 128'b00, "MBIST_CTRL write");
    closed_from = cycle + 40;
    closed_to = -1;
    closed_reported = 1'b0;
    step(80);
    tap_expect(IR_MBIST_CTRL, 2, 128'b00, 128'b01, "MBIST_CTRL read back");
    closed_to = cycle;
    wait_ports_open("after mbist_en was cleared");
    tap_expect(IR_MBIST_STATUS, 2, '0, '0, "MBIST_STATUS without start");
    tap_ir(IR_BYPASS);
    tap_reset();
    tap_dr(32, '0, data_out);
    if (data_out[31:0] != IDCODE) begin
      fail($sformatf("IDCODE after a reset through TMS read %08h", data_out[31:0]));
    end
    check_tap_pause();
    check_ring_idle();
    free_everything(8'hff);
    check_copy_queue();
    free_everything(8'hff);
    final_checks();

    // Nothing is promised of the unit's state while test_mode is 1, so SCAN_CFG
    // is exercised after the last functional check.
    tap_expect(IR_SCAN_CFG, 1, 128'b1, 128'b0, "SCAN_CFG write");
    tap_expect(IR_SCAN_CFG, 1, 128'b1, 128'b1, "SCAN_CFG read back");
    tap_expect(IR_MBIST_CTRL, 2, 128'b10, 128'b00, "MBIST_CTRL start without mbist_en");
    tap_reset();
    tap_expect(IR_SCAN_CFG, 1, 128'b0, 128'b0, "SCAN_CFG after Test-Logic-Reset through TMS");
    tap_expect(IR_MBIST_CTRL, 2, 128'b00, 128'b00, "MBIST_CTRL after Test-Logic-Reset through TMS");
    verdict();
  endtask

  // Configuration writes across the end of a clk reset

  // The status read finds no copy pending while rst_n is low. The control
  // write enters the ring 35 ns after that read returns, and rst_n rises
  // offset ring_clk cycles from the edge that takes the write.
  task automatic reset_write_case(int slice, int ring, real offset, output bit lost);
    int value [SLICES];
    int control;
    int tag;
    int readback;
    control = 8 + (int'(model.reg_control[slice][ring][2:0]) + 1) % SLICES;
    assert_clk_reset();
    step(12);
    read_status(8'b1 << slice, value);
    if (value[slice][6]) begin
      fail($sformatf("slice %0d status %02h with rst_n asserted, expected copy pending 0", slice, value[slice]));
    end

    fork
      begin
        ring_step(2);
        ring_write(slice, ring, REG_CONTROL, control);
      end
      begin
        #((3.5 + offset) * RING_PERIOD);
        rst_n = 1'b1;
      end
    join
    @(engine_done);
    clk_reset_watch = 1'b0;
    engine_drive = 1'b1;

    wait_copies(8'b1 << slice);
    wait_ports_open("after rst_n");
    tag = ring_read_start(slice, ring, REG_CONTROL, 1'b1);
    ring_wait_tag(tag, readback);
    lost = readback != control;
    if (lost) begin
      $display("rst_n released %0.2f ring_clk cycles from a control write: slice %0d ring %0d control reads %0h, written %0h",
               offset, slice, ring, readback, control);
    end
  endtask

  // Power-up with rst_n released four ring_clk cycles after ring_in_ready.
  // The status read and the writes to the slice go out back to back, so the
  // writes meet the copy that the clk side starts after its reset.
  task automatic power_up_writes(int slice);
    int status_tag;
    int tags [RINGS][3];
    int value;
    int base;

    engine_drive = 1'b0;
    ring_drive = 1'b0;
    #(0.7);
    jtag_trst_n = 1'b0;
    assert_clk_and_ring_reset();
    #(12 * RING_PERIOD);
    ring_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    @(ring_done);
    ring_reset_watch = 1'b0;
    ring_drive = 1'b1;
    for (int waited = 0; waited < 100 && !ring_in_ready; waited++) begin
      ring_step();
    end
    if (!ring_in_ready) begin
      fail("ring_in_ready still 0 after ring_rst_n");
    end
    ring_step(4);
    rst_n = 1'b1;

    status_tag = ring_read_start(slice, 0, REG_COMMAND);
    base = 40;
    for (int ring = 0; ring < ring_count; ring++) begin
      int size;
      size = 1 + (5 * ring + 2) % slots;
      plan_ring(slice, ring, base, size, 1'b1, (3 * ring + 1) % SLICES);
      ring_write(slice, ring, REG_BASE, plan_base[slice][ring]);
      ring_write(slice, ring, REG_SIZE, plan_size[slice][ring]);
      ring_write(slice, ring, REG_CONTROL, plan_control[slice][ring]);
      base += size;
    end
    for (int ring = 0; ring < ring_count; ring++) begin
      for (int register = 0; register < 3; register++) begin
        tags[ring][register] = ring_read_start(slice, ring, register, 1'b1);
      end
    end
    @(engine_done);
    clk_reset_watch = 1'b0;
    engine_drive = 1'b1;

    ring_wait_tag(status_tag, value);
    if (value[6]) begin
      fail($sformatf("slice %0d status %02h right after power-up, expected copy pending 0", slice, value));
    end
    for (int ring = 0; ring < ring_count; ring++) begin
      int written [3];
      written = '{plan_base[slice][ring], plan_size[slice][ring], plan_control[slice][ring]};
      for (int register = 0; register < 3; register++) begin
        ring_wait_tag(tags[ring][register], value);
        if (value != written[register]) begin
          fail($sformatf("power-up: slice %0d ring %0d register %0d reads %0d, written %0d", slice, ring, register, value,
                         written[register]));
        end
      end
    end

    // The update puts the rings to work with what was written
    ring_write(slice, 0, REG_COMMAND, 1);
    wait_copies(8'b1 << slice);
    wait_ports_open("after power-up");
    start_traffic(20);
    for (int port = 0; port < producer_port_count; port++) begin
      producer_reserving[port] = port / PRODUCERS == slice;
    end
    step(400);
    stop_traffic();
    free_everything(8'b1 << slice);
  endtask

  task automatic check_reset_write();
    int lost_count;

    configure_all(slots);
    start_traffic(20);
    step(300);
    stop_traffic();
    free_everything(8'hff);
    drain_credits();

    // Release offsets from -3 to +3.25 ring_clk cycles in quarter steps, each
    // on two slices four ring positions apart. Every lost write is listed
    // before the one failure, since the bench stops after 20.
    lost_count = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 26; index++) begin
        bit lost;
        reset_write_case((index + 4 * pass) % SLICES, (3 * index + 4 * pass + 1) % RINGS, -3.0 + 0.25 * index, lost);
        lost_count += lost;
      end
    end
    if (lost_count != 0) begin
      fail($sformatf("%0d of 52 control writes lost across the release of rst_n", lost_count));
    end

    // Every control is written again before the update, so that a lost write
    // is reported by the sweep alone and not again by the traffic's credits
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        ring_write(slice, ring, REG_CONTROL, model.reg_control[slice][ring]);
      end
      ring_write(slice, pick(RINGS), REG_COMMAND, 1);
    end
    wait_copies(8'hff);
    start_traffic(20);
    step(300);
    stop_traffic();
    free_everything(8'hff);
    drain_credits();

    power_up_writes(0);
  endtask

  // Base writes around a queued update

  // Two updates, 0 to 13 status reads, a base write and a status read go out
  // on consecutive ring_clk cycles, so the write meets the first copy, the gap
  // between the copies, or the queued copy. The base alternates between two
  // values whose SRAM words hold known lines, and a read of line 0 of slot 0
  // shows which base the clk side uses.
  task automatic check_copy_queue();
    int slice;
    int ring;
    int producer;
    int consumer;
    int bases [2];
    longint stamp;

    slice = 5;
    ring = 2;
    producer = slice * PRODUCERS;
    consumer = slice * CONSUMERS;
    bases = '{16 * ring, 16 * ring + 8};
    configure_all(slots);
    plan_ring(slice, ring, bases[1], slots, 1'b0, plan_control[slice][ring][2:0]);
    apply_plan(8'b1 << slice);
    grant_log[producer].delete();

    // A confirmed line at each base
    for (int index = 0; index < 2; index++) begin
      int slot;
      plan_ring(slice, ring, bases[index], slots, 1'b1, plan_control[slice][ring][2:0]);
      apply_plan(8'b1 << slice);
      reserve(producer, ring, slot);
      if (slot != 0) begin
        fail($sformatf("slice %0d ring %0d granted slot %0d first after a reset", slice, ring, slot));
      end
      post(consumer, 0, ring, slot, 1);
      write_lines(producer, ring, slot, 1);
      expect_wake(consumer, 0, stamp);
      free_slot(consumer, ring, slot);
      wait_queues_empty();
    end
    drain_credits();

    for (int reads = 0; reads < 14; reads++) begin
      int old_base;
      int new_base;
      int tag;
      int value;
      new_base = bases[reads % 2];
      old_base = bases[1 - reads % 2];

      // A run that lost the last write starts again from the old base
      ring_write(slice, ring, REG_BASE, old_base);
      ring_flush();

      ring_write(slice, pick(RINGS), REG_COMMAND, 1);
      ring_write(slice, pick(RINGS), REG_COMMAND, 1);
      for (int index = 0; index < reads; index++) begin
        void'(ring_read_start(slice, pick(RINGS), REG_COMMAND));
      end
      ring_write(slice, ring, REG_BASE, new_base);
      void'(ring_read_start(slice, pick(RINGS), REG_COMMAND));
      ring_flush();
      tag = ring_read_start(slice, ring, REG_BASE, 1'b1);
      ring_wait_tag(tag, value);
      if (value != new_base) begin
        fail($sformatf("base written behind two updates and %0d status reads: slice %0d ring %0d reads %0d, written %0d", reads,
                       slice, ring, value, new_base));
      end

      // After one more update the clk side must read at the new base
      wait_copies(8'b1 << slice);
      ring_write(slice, pick(RINGS), REG_COMMAND, 1);
      wait_copies(8'b1 << slice);
      read_line(consumer, ring, 0, 0);
      wait_queues_empty();
      settle();
    end
  endtask

  // A slice of its own on the register ring
  // Inside the unit the stage in front of every slice sends 0 between
  // words, so only a slice that the bench drives directly shows what its
  // stage does with idle data. It shares the unit's clocks and resets, and
  // its other inputs stay 0. Words addressed to slice 7 pass it unchanged.
  logic        lone_in_valid = 1'b0;
  logic [15:0] lone_in_data = '0;
  logic        lone_out_valid;
  logic [15:0] lone_out_data;
  bit          lone_on = 1'b0;
  bit          lone_sent = 1'b0;
  logic [15:0] lone_word = '0;
  int          lone_words = 0;
  int          lone_idle = 0;
  int          lone_wrong = 0;
  string       lone_first = "";
  int unsigned lone_state = 32'h2545_f491;

  tsu_slice lone_slice (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .slice_id           (3'd0),
    .test_mode          (1'b0),
    .mbist_en           (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (),
    .prod_rsv_valid     ('0),
    .prod_rsv_ring      ('0),
    .prod_rsv_ready     (),
    .prod_grant_valid   (),
    .prod_grant_ring    (),
    .prod_grant_slot    (),
    .prod_grant_error   (),
    .prod_valid         ('0),
    .prod_data          ('0),
    .prod_ring          ('0),
    .prod_slot          ('0),
    .prod_ready         (),
    .prod_credit_valid  (),
    .prod_credit_src    (),
    .prod_credit_ring   (),
    .prod_credit_count  (),
    .prod_credit_ready  (1'b0),
    .cons_wait_valid    ('0),
    .cons_wait_id       ('0),
    .cons_wait_ring     ('0),
    .cons_wait_slot     ('0),
    .cons_wait_lines    ('0),
    .cons_wait_ready    (),
    .cons_wake          (),
    .cons_rd_valid      ('0),
    .cons_rd_ring       ('0),
    .cons_rd_slot       ('0),
    .cons_rd_line       ('0),
    .cons_rd_ready      (),
    .cons_rd_data_valid (),
    .cons_rd_data       (),
    .cons_free_valid    ('0),
    .cons_free_ring     ('0),
    .cons_free_slot     ('0),
    .cons_free_ready    (),
    .crd_out_valid      (),
    .crd_out_dest       (),
    .crd_out_ring       (),
    .crd_out_count      (),
    .crd_out_ready      (1'b0),
    .crd_in_valid       (1'b0),
    .crd_in_src         ('0),
    .crd_in_ring        ('0),
    .crd_in_count       ('0),
    .crd_in_ready       (),
    .mbist_cmd_valid    (1'b0),
    .mbist_cmd_write    (1'b0),
    .mbist_cmd_addr     ('0),
    .mbist_cmd_data     (1'b0),
    .mbist_cmd_clear    (1'b0),
    .mbist_fail         (),
    .ring_in_valid      (lone_in_valid),
    .ring_in_data       (lone_in_data),
    .ring_out_valid     (lone_out_valid),
    .ring_out_data      (lone_out_data)
  );

  always @(negedge ring_clk) begin
    if (lone_on) begin
      if (lone_sent) begin
        if (!lone_out_valid || lone_out_data != lone_word) begin
          lone_wrong++;
          if (lone_first == "") begin
            lone_first = $sformatf("word %04h came out as valid %0d data %04h", lone_word, lone_out_valid, lone_out_data);
          end
        end
        lone_words++;
      end else begin
        if (lone_out_valid || lone_out_data != '0) begin
          lone_wrong++;
          if (lone_first == "") begin
            lone_first = $sformatf("ring_out_valid %0d ring_out_data %04h after ring_in_valid 0 with data %04h", lone_out_valid,
                                   lone_out_data, lone_in_data);
          end
        end
        lone_idle++;
      end
    end
    lone_state ^= lone_state << 13;
    lone_state ^= lone_state >> 17;
    lone_state ^= lone_state << 5;
    lone_sent = lone_on && lone_state[1:0] == 2'd0;
    lone_word = {3'd7, lone_state[20:8]};
    lone_in_valid = lone_sent;
    lone_in_data = lone_sent ? lone_word : lone_state[31:16] | 16'h0001;
  end

  task automatic check_ring_idle();
    lone_on = 1'b1;
    ring_step(200);
    lone_on = 1'b0;
    ring_step();
    if (lone_words == 0 || lone_idle == 0) begin
      fail($sformatf("lone slice saw %0d words and %0d idle cycles", lone_words, lone_idle));
    end
    if (lone_wrong != 0) begin
      fail($sformatf("lone slice: %0d of %0d ring cycles wrong, first: %s", lone_wrong, lone_words + lone_idle, lone_first));
    end
  endtask

  // Seeded random traffic against the model

  task automatic test_random();
    random_configuration(8'hff);
    start_traffic(10 + pick(30));
    ahead = 1 + pick(3);
    step(1500);

    // An update that changes no ring leaves traffic running
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        ring_write(slice, ring, REG_SIZE, int'(model.reg_size[slice][ring]));
      end
      ring_write(slice, 0, REG_COMMAND, 1);
    end
    wait_copies(8'hff);
    step(1000);
    stop_traffic();
    free_everything(8'hff);
    finish_run();
  endtask

  // Run selection

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slots_per_ring=%d", slots));
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) begin
      random_state = 1;
    end
    model = new(slots);
    for (int port = 0; port < producer_port_count; port++) begin
      producer_reserving[port] = 1'b0;
      producer_ring[port] = port % PRODUCERS;
      outstanding[port] = 0;
    end
    for (int port = 0; port < consumer_port_count; port++) begin
      consumer_on[port] = 1'b0;
      for (int entry = 0; entry < wait_count; entry++) begin
        entry_owner[port][entry] = null;
      end
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int ring = 0; ring < ring_count; ring++) begin
        plan_base[slice][ring] = 0;
        plan_size[slice][ring] = 0;
        plan_control[slice][ring] = 0;
      end
      next_consumer[slice] = 0;
      line_count[slice] = 0;
      read_count[slice] = 0;
      grant_count[slice] = 0;
      first_grant[slice] = 0;
      last_grant[slice] = 0;
      credit_messages[slice] = 0;
      for (int ring = 0; ring < ring_count; ring++) begin
        ring_choice[slice].push_back(ring);
      end
    end

    power_up();
    case (test_name)
      "workload":    test_workload();
      "burst":       test_burst();
      "latency":     test_latency();
      "mbist":       test_mbist();
      "mbist_fault": test_mbist();
      "reset_clk":   test_reset_clk();
      "reset_ring":  test_reset_ring();
      "reset_tck":   test_reset_tck();
      "conflict":    test_conflict();
      "credit":      test_credit();
      "ring_tap":    test_ring_tap();
      "random":      test_random();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog expired in test %s at cycle %0d", test_name, cycle);
    $finish;
  end

endmodule

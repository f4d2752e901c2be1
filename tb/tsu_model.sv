// Transaction-level reference model of the tensor sync unit
package tsu_model_pkg;

  localparam int SLICES = 8;
  localparam int PRODUCERS = 4;
  localparam int CONSUMERS = 2;
  localparam int RINGS = 8;
  localparam int MAX_SLOTS = 16;
  localparam int LINES = 16;
  localparam int BANKS = 8;
  localparam int WORDS = 256;
  localparam int WAITS = 16;
  localparam int PRODUCER_PORTS = SLICES * PRODUCERS;
  localparam int CONSUMER_PORTS = SLICES * CONSUMERS;
  localparam int MEMORY_WORDS = SLICES * BANKS * WORDS;
  localparam int PIPELINE_EDGES = 4;
  localparam int ERROR_LIMIT = 63;
  localparam bit [31:0] IDCODE = 32'h1075_1001;

  // One accepted read and every value that it may return
  class read_record;
    longint     accepted;
    int         location;
    bit         any;
    bit [127:0] values[$];
  endclass

  class tsu_model;

    int     slots_per_ring;
    int     failures;
    int     wake_slack;
    int     read_slack;
    longint now;
    longint worst_wake;
    longint worst_read;
    int     wakes_measured;
    int     reads_measured;

    // Register ring side of the configuration
    bit [6:0] reg_base [SLICES][RINGS];
    bit [4:0] reg_size [SLICES][RINGS];
    bit [3:0] reg_control [SLICES][RINGS];
    bit       copy_requested [SLICES];
    bit       copy_queued [SLICES];

    // Configuration that the pending copy carries
    bit [6:0] copy_base [SLICES][RINGS];
    bit [4:0] copy_size [SLICES][RINGS];
    bit [3:0] copy_control [SLICES][RINGS];

    // clk copy of the configuration
    bit [6:0] base [SLICES][RINGS];
    bit [4:0] size [SLICES][RINGS];
    bit [3:0] control [SLICES][RINGS];

    // Reserve counters
    int head [SLICES][RINGS];
    int tail [SLICES][RINGS];
    int free_slots [SLICES][RINGS];
    int last_port [SLICES][RINGS];

    // Token table and line history of the current grant of each slot
    bit     taken [SLICES][RINGS][MAX_SLOTS];
    int     written [SLICES][RINGS][MAX_SLOTS];
    longint granted_at [SLICES][RINGS][MAX_SLOTS];
    longint line_at [SLICES][RINGS][MAX_SLOTS][LINES];
    int     line_version [SLICES][RINGS][MAX_SLOTS][LINES];
    int     errors [SLICES];

    // Memory image, oldest possible value first
    bit [127:0] memory_value [MEMORY_WORDS][$];
    int         memory_version [MEMORY_WORDS][$];
    bit         memory_any [MEMORY_WORDS];
    int         version_count;

    // Producer ports
    int        request_ring [PRODUCER_PORTS][$];
    longint    request_at [PRODUCER_PORTS][$];
    bit        first_held [PRODUCER_PORTS];
    bit [63:0] first_data [PRODUCER_PORTS];
    int        first_ring [PRODUCER_PORTS];
    int        first_slot [PRODUCER_PORTS];

    // Grants seen at the current edge
    int grant_port[$];
    int grant_ring[$];
    int grant_slot[$];
    bit grant_error[$];

    // Wait entries
    bit     wait_valid [CONSUMER_PORTS][WAITS];
    int     wait_ring [CONSUMER_PORTS][WAITS];
    int     wait_slot [CONSUMER_PORTS][WAITS];
    int     wait_lines [CONSUMER_PORTS][WAITS];
    longint wait_at [CONSUMER_PORTS][WAITS];

    // A wait replaced by a post, which still owns a wake launched by the posting edge
    bit     replaced_valid [CONSUMER_PORTS][WAITS];
    int     replaced_ring [CONSUMER_PORTS][WAITS];
    int     replaced_slot [CONSUMER_PORTS][WAITS];
    int     replaced_lines [CONSUMER_PORTS][WAITS];
    longint replaced_at [CONSUMER_PORTS][WAITS];
    longint replaced_by [CONSUMER_PORTS][WAITS];

    read_record reads [CONSUMER_PORTS][$];

    // Credits, indexed by destination, source slice and ring
    int owed [SLICES][SLICES][RINGS];
    int seen [SLICES][SLICES][RINGS];
    int dropped [SLICES][SLICES][RINGS];

    function new(int slots);
      slots_per_ring = slots;
      failures = 0;
      wake_slack = 64;
      read_slack = 64;
      now = 0;
      worst_wake = 0;
      worst_read = 0;
      wakes_measured = 0;
      reads_measured = 0;
      version_count = 0;
      power_up();
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= 20) begin
        $display("BENCH FAIL cycle %0d: %s", now, message);
      end
    endfunction

    // Address map

    function int bank_of(int ring, int slot, int line);
      return ((line % 8) + slot + ring) % BANKS;
    endfunction

    function int word_of(int slice, int ring, int slot, int line);
      return (2 * (int'(base[slice][ring]) + slot) + line / 8) % WORDS;
    endfunction

    function int location_of(int slice, int ring, int slot, int line);
      return (slice * BANKS + bank_of(ring, slot, line)) * WORDS + word_of(slice, ring, slot, line);
    endfunction

    function bit ring_enabled(int slice, int ring);
      return control[slice][ring][3] && size[slice][ring] != 0 && int'(size[slice][ring]) <= slots_per_ring;
    endfunction

    function int destination(int slice, int ring);
      return int'(control[slice][ring][2:0]);
    endfunction

    // Resets

    function void reset_ring(int slice, int ring, bit drop_credits);
      head[slice][ring] = 0;
      tail[slice][ring] = 0;
      free_slots[slice][ring] = ring_enabled(slice, ring) ? int'(size[slice][ring]) : 0;
      last_port[slice][ring] = -1;
      for (int slot = 0; slot < MAX_SLOTS; slot++) begin
        taken[slice][ring][slot] = 1'b0;
        written[slice][ring][slot] = 0;
        granted_at[slice][ring][slot] = 0;
      end
      if (drop_credits) begin
        for (int target = 0; target < SLICES; target++) begin
          dropped[target][slice][ring] = owed[target][slice][ring] - seen[target][slice][ring];
        end
      end
    endfunction

    function void power_up();
      for (int slice = 0; slice < SLICES; slice++) begin
        copy_requested[slice] = 1'b0;
        copy_queued[slice] = 1'b0;
        for (int ring = 0; ring < RINGS; ring++) begin
          reg_base[slice][ring] = '0;
          reg_size[slice][ring] = '0;
          reg_control[slice][ring] = '0;
        end
      end
      for (int location = 0; location < MEMORY_WORDS; location++) begin
        memory_value[location].delete();
        memory_version[location].delete();
        memory_any[location] = 1'b1;
      end
      clk_reset();
    endfunction

    // A clk reset empties every ring and takes a fresh copy of the configuration
    function void clk_reset();
      for (int slice = 0; slice < SLICES; slice++) begin
        errors[slice] = 0;
        for (int ring = 0; ring < RINGS; ring++) begin
          base[slice][ring] = reg_base[slice][ring];
          size[slice][ring] = reg_size[slice][ring];
          control[slice][ring] = reg_control[slice][ring];
          reset_ring(slice, ring, 1'b0);
        end
        for (int source = 0; source < SLICES; source++) begin
          for (int ring = 0; ring < RINGS; ring++) begin
            owed[slice][source][ring] = 0;
            seen[slice][source][ring] = 0;
            dropped[slice][source][ring] = 0;
          end
        end
      end
      for (int port = 0; port < PRODUCER_PORTS; port++) begin
        request_ring[port].delete();
        request_at[port].delete();
        first_held[port] = 1'b0;
      end
      for (int port = 0; port < CONSUMER_PORTS; port++) begin
        reads[port].delete();
        for (int entry = 0; entry < WAITS; entry++) begin
          wait_valid[port][entry] = 1'b0;
          replaced_valid[port][entry] = 1'b0;
        end
      end
      grant_port.delete();
      grant_ring.delete();
      grant_slot.delete();
      grant_error.delete();
    endfunction

    function void add_error(int slice);
      if (errors[slice] < ERROR_LIMIT) begin
        errors[slice]++;
      end
    endfunction

    // Register ring

    // Returns the word expected at ring_out; status reads leave bits [6:0] open.
    // Every write is applied. The bench clears copy_requested only after the
    // slice reports no copy pending, so an update seen while it is set may
    // wait behind the copy in progress.
    function bit [15:0] ring_word(bit [15:0] word, output bit status_read, output bit update);
      int slice;
      int ring;
      bit [15:0] result;
      slice = int'(word[15:13]);
      ring = int'(word[11:9]);
      result = word;
      status_read = 1'b0;
      update = 1'b0;
      if (!word[12]) begin
        case (word[8:7])
          2'd0: reg_base[slice][ring] = word[6:0];
          2'd1: reg_size[slice][ring] = word[4:0];
          2'd2: reg_control[slice][ring] = word[3:0];
          default: update = word[0];
        endcase
        if (update && copy_requested[slice]) begin
          copy_queued[slice] = 1'b1;
        end else if (update) begin
          copy_requested[slice] = 1'b1;
          take_copy(slice);
        end
      end else begin
        case (word[8:7])
          2'd0: result[6:0] = reg_base[slice][ring];
          2'd1: result[6:0] = {2'b00, reg_size[slice][ring]};
          2'd2: result[6:0] = {3'b000, reg_control[slice][ring]};
          default: status_read = 1'b1;
        endcase
      end
      return result;
    endfunction

    // A copy carries the registers as they stand when it starts
    function void take_copy(int slice);
      for (int ring = 0; ring < RINGS; ring++) begin
        copy_base[slice][ring] = reg_base[slice][ring];
        copy_size[slice][ring] = reg_size[slice][ring];
        copy_control[slice][ring] = reg_control[slice][ring];
      end
    endfunction

    // The slice reports no copy pending. A copy queued behind another starts
    // when that one is done, at an edge the bench does not see, so we take the
    // registers as they stand now. A run that writes to the slice between a
    // queued update and this call must not depend on whether the last copy
    // carried that write.
    function void apply_copy(int slice);
      if (!copy_requested[slice]) begin
        return;
      end
      if (copy_queued[slice]) begin
        take_copy(slice);
      end
      copy_requested[slice] = 1'b0;
      copy_queued[slice] = 1'b0;
      for (int ring = 0; ring < RINGS; ring++) begin
        if (base[slice][ring] != copy_base[slice][ring] || size[slice][ring] != copy_size[slice][ring]
            || control[slice][ring] != copy_control[slice][ring]) begin
          base[slice][ring] = copy_base[slice][ring];
          size[slice][ring] = copy_size[slice][ring];
          control[slice][ring] = copy_control[slice][ring];
          reset_ring(slice, ring, 1'b1);
        end
      end
    endfunction

    // Reservations

    function void reserve(int port, int ring, longint stamp);
      request_ring[port].push_back(ring);
      request_at[port].push_back(stamp);
    endfunction

    function void grant(int port, int ring, int slot, bit error);
      grant_port.push_back(port);
      grant_ring.push_back(ring);
      grant_slot.push_back(slot);
      grant_error.push_back(error);
    endfunction

    // Checks every grant of one edge, ring by ring
    function void end_grants(longint stamp);
      bit checked [$];
      now = stamp;
      foreach (grant_port[index]) begin
        int port;
        int slice;
        int ring;
        longint accepted;
        port = grant_port[index];
        slice = port / PRODUCERS;
        checked.push_back(1'b1);
        if (request_ring[port].size() == 0) begin
          fail($sformatf("producer %0d granted without a request", port));
          continue;
        end
        ring = request_ring[port].pop_front();
        accepted = request_at[port].pop_front();
        if (grant_ring[index] != ring) begin
          fail($sformatf("producer %0d grant names ring %0d, request was for ring %0d", port, grant_ring[index], ring));
        end
        if (stamp - accepted < 2) begin
          fail($sformatf("producer %0d granted %0d edges after the request", port, stamp - accepted));
        end
        if (!ring_enabled(slice, ring)) begin
          if (!grant_error[index] || grant_slot[index] != 0) begin
            fail($sformatf("producer %0d: ring %0d of slice %0d is disabled, grant error %0d slot %0d", port, ring, slice,
                           grant_error[index], grant_slot[index]));
          end
          continue;
        end
        if (grant_error[index]) begin
          fail($sformatf("producer %0d: grant error on enabled ring %0d", port, ring));
          continue;
        end
        checked[index] = 1'b0;
        grant_ring[index] = ring;
      end

      // Slots of one ring go out from head in rank order
      foreach (grant_port[index]) begin
        int slice;
        int ring;
        int slots;
        int count;
        int start;
        int position;
        int owner [PRODUCERS];
        if (checked[index]) begin
          continue;
        end
        slice = grant_port[index] / PRODUCERS;
        ring = grant_ring[index];
        slots = int'(size[slice][ring]);
        count = 0;
        for (int local_port = 0; local_port < PRODUCERS; local_port++) begin
          owner[local_port] = -1;
        end
        foreach (grant_port[other]) begin
          if (!checked[other] && grant_port[other] / PRODUCERS == slice && grant_ring[other] == ring) begin
            owner[grant_port[other] % PRODUCERS] = other;
            checked[other] = 1'b1;
            count++;
          end
        end
        if (count > free_slots[slice][ring]) begin
          fail($sformatf("slice %0d ring %0d granted %0d slots with %0d free", slice, ring, count, free_slots[slice][ring]));
        end
        start = -1;
        if (last_port[slice][ring] >= 0) begin
          start = (last_port[slice][ring] + 1) % PRODUCERS;
        end else begin
          for (int local_port = 0; local_port < PRODUCERS; local_port++) begin
            if (owner[local_port] >= 0 && grant_slot[owner[local_port]] == head[slice][ring]) begin
              start = local_port;
            end
          end
          if (start < 0) begin
            fail($sformatf("slice %0d ring %0d: no grant carries the head slot %0d", slice, ring, head[slice][ring]));
            start = 0;
          end
        end
        position = 0;
        for (int step = 0; step < PRODUCERS; step++) begin
          int local_port;
          int slot;
          int expected;
          local_port = (start + step) % PRODUCERS;
          if (owner[local_port] < 0) begin
            continue;
          end
          slot = grant_slot[owner[local_port]];
          expected = (head[slice][ring] + position) % slots;
          if (slot != expected) begin
            fail($sformatf("slice %0d ring %0d port %0d granted slot %0d, expected %0d", slice, ring, local_port, slot, expected));
          end
          if (taken[slice][ring][slot]) begin
            fail($sformatf("slice %0d ring %0d slot %0d granted while taken", slice, ring, slot));
          end
          taken[slice][ring][slot] = 1'b1;
          written[slice][ring][slot] = 0;
          granted_at[slice][ring][slot] = stamp;
          last_port[slice][ring] = local_port;
          position++;
        end
        head[slice][ring] = (head[slice][ring] + count) % slots;
        free_slots[slice][ring] = free_slots[slice][ring] > count ? free_slots[slice][ring] - count : 0;
      end
      grant_port.delete();
      grant_ring.delete();
      grant_slot.delete();
      grant_error.delete();
    endfunction

    // Line writes

    function void write_memory(int location, bit [127:0] data, output int version);
      version_count++;
      version = version_count;
      memory_value[location].push_back(data);
      memory_version[location].push_back(version);
    endfunction

    function void beat(int port, longint stamp, bit [63:0] data, int ring, int slot);
      int slice;
      int line;
      int line_ring;
      int line_slot;
      int version;
      if (!first_held[port]) begin
        first_held[port] = 1'b1;
        first_data[port] = data;
        first_ring[port] = ring;
        first_slot[port] = slot;
        return;
      end
      first_held[port] = 1'b0;
      slice = port / PRODUCERS;
      line_ring = first_ring[port];
      line_slot = first_slot[port];
      if (!ring_enabled(slice, line_ring) || line_slot >= int'(size[slice][line_ring])
          || !taken[slice][line_ring][line_slot] || written[slice][line_ring][line_slot] >= LINES) begin
        add_error(slice);
        return;
      end
      line = written[slice][line_ring][line_slot];
      written[slice][line_ring][line_slot]++;
      line_at[slice][line_ring][line_slot][line] = stamp;
      write_memory(location_of(slice, line_ring, line_slot, line), {data, first_data[port]}, version);
      line_version[slice][line_ring][line_slot][line] = version;
    endfunction

    // A wake proves that the line is in the SRAM, so older values are gone
    function void confirm(int location, int version);
      int position;
      position = -1;
      foreach (memory_version[location][index]) begin
        if (memory_version[location][index] == version) begin
          position = index;
        end
      end
      if (position < 0) begin
        return;
      end
      repeat (position) begin
        void'(memory_value[location].pop_front());
        void'(memory_version[location].pop_front());
      end
      memory_any[location] = 1'b0;
    endfunction

    // Waits

    function void post_wait(int port, int entry, int ring, int slot, int lines, longint stamp);
      replaced_valid[port][entry] = wait_valid[port][entry];
      replaced_ring[port][entry] = wait_ring[port][entry];
      replaced_slot[port][entry] = wait_slot[port][entry];
      replaced_lines[port][entry] = wait_lines[port][entry];
      replaced_at[port][entry] = wait_at[port][entry];
      replaced_by[port][entry] = stamp;
      wait_valid[port][entry] = 1'b1;
      wait_ring[port][entry] = ring;
      wait_slot[port][entry] = slot;
      wait_lines[port][entry] = lines > LINES ? LINES : lines;
      wait_at[port][entry] = stamp;
    endfunction

    // Earliest legal wake edge of a wait, or 0 while its lines are missing.
    // A grant counts as an update of the slot's count to 0 at the edge that launches it.
    function longint satisfied_at(int slice, int ring, int slot, int lines, longint posted);
      longint earliest;
      if (!taken[slice][ring][slot]) begin
        return 0;
      end
      earliest = posted + PIPELINE_EDGES;
      if (lines == 0) begin
        if (granted_at[slice][ring][slot] + 1 > earliest) begin
          earliest = granted_at[slice][ring][slot] + 1;
        end
        return earliest;
      end
      if (written[slice][ring][slot] < lines) begin
        return 0;
      end
      if (line_at[slice][ring][slot][lines - 1] + PIPELINE_EDGES > earliest) begin
        earliest = line_at[slice][ring][slot][lines - 1] + PIPELINE_EDGES;
      end
      return earliest;
    endfunction

    function longint wake_edge(int port, int entry);
      return satisfied_at(port / CONSUMERS, wait_ring[port][entry], wait_slot[port][entry], wait_lines[port][entry],
                          wait_at[port][entry]);
    endfunction

    function void wake(int port, int entry, longint stamp);
      int slice;
      int ring;
      int slot;
      int lines;
      longint earliest;
      longint posted;
      now = stamp;
      slice = port / CONSUMERS;
      if (replaced_valid[port][entry] && replaced_by[port][entry] == stamp) begin
        replaced_valid[port][entry] = 1'b0;
        ring = replaced_ring[port][entry];
        slot = replaced_slot[port][entry];
        lines = replaced_lines[port][entry];
        posted = replaced_at[port][entry];
      end else if (wait_valid[port][entry]) begin
        wait_valid[port][entry] = 1'b0;
        ring = wait_ring[port][entry];
        slot = wait_slot[port][entry];
        lines = wait_lines[port][entry];
        posted = wait_at[port][entry];
      end else begin
        fail($sformatf("consumer %0d wake of empty entry %0d", port, entry));
        return;
      end
      earliest = satisfied_at(slice, ring, slot, lines, posted);
      if (earliest == 0) begin
        fail($sformatf("consumer %0d entry %0d woke with %0d of %0d lines of ring %0d slot %0d written (taken %0d)", port,
                       entry, written[slice][ring][slot], lines, ring, slot, taken[slice][ring][slot]));
        return;
      end
      if (stamp < earliest) begin
        fail($sformatf("consumer %0d entry %0d woke at %0d, earliest legal %0d", port, entry, stamp, earliest));
      end
      if (lines > 0 && line_at[slice][ring][slot][lines - 1] >= posted) begin
        if (stamp - line_at[slice][ring][slot][lines - 1] > worst_wake) begin
          worst_wake = stamp - line_at[slice][ring][slot][lines - 1];
        end
        wakes_measured++;
      end
      for (int line = 0; line < lines; line++) begin
        confirm(location_of(slice, ring, slot, line), line_version[slice][ring][slot][line]);
      end
    endfunction

    // Reads

    function void read(int port, int ring, int slot, int line, longint stamp);
      read_record record;
      int location;
      record = new();
      location = location_of(port / CONSUMERS, ring, slot, line);
      record.accepted = stamp;
      record.location = location;
      record.any = memory_any[location];
      foreach (memory_value[location][index]) begin
        record.values.push_back(memory_value[location][index]);
      end
      reads[port].push_back(record);
    endfunction

    function void read_data(int port, bit [127:0] data, longint stamp);
      read_record record;
      bit match;
      now = stamp;
      if (reads[port].size() == 0) begin
        fail($sformatf("consumer %0d read data without a read", port));
        return;
      end
      record = reads[port].pop_front();
      if (stamp - record.accepted < PIPELINE_EDGES) begin
        fail($sformatf("consumer %0d read data %0d edges after the read", port, stamp - record.accepted));
      end
      if (stamp - record.accepted > worst_read) begin
        worst_read = stamp - record.accepted;
      end
      reads_measured++;
      match = record.any || memory_any[record.location];
      foreach (record.values[index]) begin
        match |= record.values[index] == data;
      end
      foreach (memory_value[record.location][index]) begin
        match |= memory_value[record.location][index] == data;
      end
      if (!match) begin
        fail($sformatf("consumer %0d read of slice %0d bank %0d word %0d returned %032h, expected %032h", port,
                       record.location / (BANKS * WORDS), (record.location / WORDS) % BANKS, record.location % WORDS, data,
                       record.values.size() > 0 ? record.values[record.values.size() - 1] : 128'h0));
      end
    endfunction

    // Frees and credits

    function void advance_tail(int slice, int ring);
      int slots;
      slots = int'(size[slice][ring]);
      while (free_slots[slice][ring] < slots && !taken[slice][ring][tail[slice][ring]]) begin
        tail[slice][ring] = (tail[slice][ring] + 1) % slots;
        free_slots[slice][ring]++;
        owed[destination(slice, ring)][slice][ring]++;
      end
    endfunction

    function void free(int port, int ring, int slot, longint stamp);
      int slice;
      slice = port / CONSUMERS;
      now = stamp;
      if (!ring_enabled(slice, ring) || slot >= int'(size[slice][ring]) || !taken[slice][ring][slot]) begin
        add_error(slice);
        return;
      end
      taken[slice][ring][slot] = 1'b0;
      advance_tail(slice, ring);
    endfunction

    function void credit(int target, int source, int ring, int count, longint stamp);
      now = stamp;
      if (count < 1 || count > MAX_SLOTS) begin
        fail($sformatf("credit to slice %0d from slice %0d ring %0d has count %0d", target, source, ring, count));
      end
      seen[target][source][ring] += count;
      if (seen[target][source][ring] > owed[target][source][ring]) begin
        fail($sformatf("credit to slice %0d from slice %0d ring %0d: %0d received, %0d slots returned", target, source,
                       ring, seen[target][source][ring], owed[target][source][ring]));
        seen[target][source][ring] = owed[target][source][ring];
      end
    endfunction

    function bit credits_settled();
      for (int target = 0; target < SLICES; target++) begin
        for (int source = 0; source < SLICES; source++) begin
          for (int ring = 0; ring < RINGS; ring++) begin
            if (seen[target][source][ring] < owed[target][source][ring] - dropped[target][source][ring]) begin
              return 1'b0;
            end
          end
        end
      end
      return 1'b1;
    endfunction

    function void check_credits();
      for (int target = 0; target < SLICES; target++) begin
        for (int source = 0; source < SLICES; source++) begin
          for (int ring = 0; ring < RINGS; ring++) begin
            if (seen[target][source][ring] < owed[target][source][ring] - dropped[target][source][ring]) begin
              fail($sformatf("credit lost: slice %0d ring %0d returned %0d slots, slice %0d received %0d", source, ring,
                             owed[target][source][ring], target, seen[target][source][ring]));
            end
          end
        end
      end
    endfunction

    function int credits_received(int target);
      int total;
      total = 0;
      for (int source = 0; source < SLICES; source++) begin
        for (int ring = 0; ring < RINGS; ring++) begin
          total += seen[target][source][ring];
        end
      end
      return total;
    endfunction

    // Deadlines, once per edge

    function void tick(longint stamp);
      now = stamp;
      for (int port = 0; port < CONSUMER_PORTS; port++) begin
        for (int entry = 0; entry < WAITS; entry++) begin
          longint earliest;
          if (!wait_valid[port][entry]) begin
            continue;
          end
          earliest = wake_edge(port, entry);
          if (earliest != 0 && stamp > earliest + wake_slack) begin
            fail($sformatf("consumer %0d entry %0d (ring %0d slot %0d, %0d lines) not woken by edge %0d", port, entry,
                           wait_ring[port][entry], wait_slot[port][entry], wait_lines[port][entry], earliest + wake_slack));
            wait_valid[port][entry] = 1'b0;
          end
        end
        if (reads[port].size() > 0 && stamp > reads[port][0].accepted + PIPELINE_EDGES + read_slack) begin
          fail($sformatf("consumer %0d read accepted at %0d not returned", port, reads[port][0].accepted));
          void'(reads[port].pop_front());
        end
      end
    endfunction

    // Requests, reads and satisfied waits still open
    function int pending();
      int count;
      count = 0;
      for (int port = 0; port < PRODUCER_PORTS; port++) begin
        count += request_ring[port].size();
      end
      for (int port = 0; port < CONSUMER_PORTS; port++) begin
        count += reads[port].size();
        for (int entry = 0; entry < WAITS; entry++) begin
          if (wait_valid[port][entry] && wake_edge(port, entry) != 0) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // First few open items, for a failure message
    function string describe_pending();
      string text;
      int shown;
      text = "";
      shown = 0;
      for (int port = 0; port < PRODUCER_PORTS && shown < 6; port++) begin
        if (request_ring[port].size() != 0) begin
          text = {text, $sformatf(" producer %0d request for ring %0d since %0d;", port, request_ring[port][0],
                                  request_at[port][0])};
          shown++;
        end
      end
      for (int port = 0; port < CONSUMER_PORTS && shown < 12; port++) begin
        if (reads[port].size() != 0) begin
          text = {text, $sformatf(" consumer %0d read since %0d;", port, reads[port][0].accepted)};
          shown++;
        end
        for (int entry = 0; entry < WAITS; entry++) begin
          if (wait_valid[port][entry] && wake_edge(port, entry) != 0 && shown < 12) begin
            text = {text, $sformatf(" consumer %0d entry %0d due at %0d;", port, entry, wake_edge(port, entry))};
            shown++;
          end
        end
      end
      return text;
    endfunction

    function bit wait_open(int port, int entry);
      return wait_valid[port][entry];
    endfunction

    // MBIST leaves its last background in every word
    function void memory_fill(bit [127:0] value);
      int version;
      for (int location = 0; location < MEMORY_WORDS; location++) begin
        memory_value[location].delete();
        memory_version[location].delete();
        write_memory(location, value, version);
        memory_any[location] = 1'b0;
      end
    endfunction

    function void memory_unknown();
      for (int location = 0; location < MEMORY_WORDS; location++) begin
        memory_value[location].delete();
        memory_version[location].delete();
        memory_any[location] = 1'b1;
      end
    endfunction

  endclass

endpackage

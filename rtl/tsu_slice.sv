// Tensor sync unit slice
//
// Four producer ports reserve slots and write lines into eight SRAM banks,
// two consumer ports wait on slot line counts, read lines and free slots, and
// freed slots go back as credit messages. The configuration arrives over the
// register ring on ring_clk and is copied into clk by an update.
module tsu_slice #(
  parameter int SLOTS_PER_RING = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic [2:0]     slice_id,
  input  logic           test_mode,
  input  logic           mbist_en,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,

  input  logic [3:0]     prod_rsv_valid,
  input  logic [11:0]    prod_rsv_ring,
  output logic [3:0]     prod_rsv_ready,
  output logic [3:0]     prod_grant_valid,
  output logic [11:0]    prod_grant_ring,
  output logic [15:0]    prod_grant_slot,
  output logic [3:0]     prod_grant_error,
  input  logic [3:0]     prod_valid,
  input  logic [255:0]   prod_data,
  input  logic [11:0]    prod_ring,
  input  logic [15:0]    prod_slot,
  output logic [3:0]     prod_ready,

  output logic           prod_credit_valid,
  output logic [2:0]     prod_credit_src,
  output logic [2:0]     prod_credit_ring,
  output logic [4:0]     prod_credit_count,
  input  logic           prod_credit_ready,

  input  logic [1:0]     cons_wait_valid,
  input  logic [7:0]     cons_wait_id,
  input  logic [5:0]     cons_wait_ring,
  input  logic [7:0]     cons_wait_slot,
  input  logic [9:0]     cons_wait_lines,
  output logic [1:0]     cons_wait_ready,
  output logic [31:0]    cons_wake,
  input  logic [1:0]     cons_rd_valid,
  input  logic [5:0]     cons_rd_ring,
  input  logic [7:0]     cons_rd_slot,
  input  logic [7:0]     cons_rd_line,
  output logic [1:0]     cons_rd_ready,
  output logic [1:0]     cons_rd_data_valid,
  output logic [255:0]   cons_rd_data,
  input  logic [1:0]     cons_free_valid,
  input  logic [5:0]     cons_free_ring,
  input  logic [7:0]     cons_free_slot,
  output logic [1:0]     cons_free_ready,

  output logic           crd_out_valid,
  output logic [2:0]     crd_out_dest,
  output logic [2:0]     crd_out_ring,
  output logic [4:0]     crd_out_count,
  input  logic           crd_out_ready,
  input  logic           crd_in_valid,
  input  logic [2:0]     crd_in_src,
  input  logic [2:0]     crd_in_ring,
  input  logic [4:0]     crd_in_count,
  output logic           crd_in_ready,

  input  logic           mbist_cmd_valid,
  input  logic           mbist_cmd_write,
  input  logic [7:0]     mbist_cmd_addr,
  input  logic           mbist_cmd_data,
  input  logic           mbist_cmd_clear,
  output logic [7:0]     mbist_fail,

  input  logic           ring_in_valid,
  input  logic [15:0]    ring_in_data,
  output logic           ring_out_valid,
  output logic [15:0]    ring_out_data
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Test mode
  // test_mode arrives from SCAN_CFG on tck, so only this clk copy drives the
  // clk clock gates and reset multiplexer. The synchronizer has no reset,
  // because a reset pulse in a shift cycle would drop test mode and corrupt
  // the loaded chains.
  logic test_mode_synced;

  tsu_sync #(
    .WIDTH (1)
  ) u_test_mode_sync (
    .clk      (clk),
    .async_in (test_mode),
    .sync_out (test_mode_synced)
  );

  // Resets
  logic reset_n;
  logic ring_transport_reset_n;
  logic ring_main_reset_n;
  logic ring_config_reset_n;

  tsu_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode_synced),
    .reset_n_out (reset_n)
  );

  // The ring_clk synchronizers take the test_mode pin as a static level,
  // since the clk copy would add a crossing into ring_clk.
  tsu_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_transport_reset_n)
  );

  tsu_reset_sync u_ring_main_reset_sync (
    .clk         (ring_clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_main_reset_n)
  );

  // Clear the ring configuration only when both domains are in reset, so
  // that a ring_clk reset alone keeps every ring configured
  assign ring_config_reset_n = ring_transport_reset_n | ring_main_reset_n;

  // MBIST enable and command
  logic       mbist_active;
  logic       port_enable;
  logic       config_valid;
  logic       mbist_valid_q;
  logic       mbist_write_q;
  logic [7:0] mbist_address_q;
  logic       mbist_data_q;
  logic       mbist_clear_q;

  tsu_sync #(
    .WIDTH (1)
  ) u_mbist_sync (
    .clk      (clk),
    .async_in (mbist_en),
    .sync_out (mbist_active)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_valid_q <= 1'b0;
      mbist_clear_q <= 1'b0;
    end else begin
      mbist_valid_q <= mbist_cmd_valid;
      mbist_clear_q <= mbist_cmd_clear;
    end
    mbist_write_q <= mbist_cmd_write;
    mbist_address_q <= mbist_cmd_addr;
    mbist_data_q <= mbist_cmd_data;
  end

  // Every producer and consumer port opens once the configuration has arrived
  // and stays closed while MBIST owns the banks
  assign port_enable = config_valid & ~mbist_active;

  // Register ring and configuration
  logic [127:0] copy_data;
  logic         copy_publish;
  logic         copy_taken;
  logic         copy_request;
  logic         error_request;
  logic [5:0]   error_sample;
  logic         error_acknowledge;
  logic [55:0]  ring_base;
  logic [39:0]  ring_size;
  logic [7:0]   ring_usable;
  logic [23:0]  ring_cluster;
  logic [7:0]   ring_reset;
  logic [3:0]   line_dropped;
  logic [1:0]   free_errors;

  tsu_slice_ring_stage u_ring_stage (
    .ring_clk          (ring_clk),
    .transport_reset_n (ring_transport_reset_n),
    .config_reset_n    (ring_config_reset_n),
    .slice_id          (slice_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .copy_data         (copy_data),
    .copy_publish      (copy_publish),
    .copy_taken        (copy_taken),
    .copy_request      (copy_request),
    .error_request     (error_request),
    .error_sample      (error_sample),
    .error_acknowledge (error_acknowledge)
  );

  tsu_slice_config #(
    .SLOTS_PER_RING (SLOTS_PER_RING)
  ) u_config (
    .clk               (clk),
    .reset_n           (reset_n),
    .copy_data         (copy_data),
    .copy_publish      (copy_publish),
    .copy_taken        (copy_taken),
    .copy_request      (copy_request),
    .ring_base         (ring_base),
    .ring_size         (ring_size),
    .ring_usable       (ring_usable),
    .ring_cluster      (ring_cluster),
    .ring_reset        (ring_reset),
    .config_valid      (config_valid),
    .error_lines       (line_dropped),
    .error_frees       (free_errors),
    .error_request     (error_request),
    .error_sample      (error_sample),
    .error_acknowledge (error_acknowledge)
  );

  // Reservation
  logic [8*SLOTS_PER_RING-1:0] slot_taken;
  logic [8*SLOTS_PER_RING-1:0] slot_cleared;
  logic [3:0]                  claim_valid;
  logic [27:0]                 claim_slot;
  logic [3:0]                  claimed_valid;
  logic [27:0]                 claimed_slot;
  logic [15:0]                 tail_advance;
  logic [15:0]                 credit_room;

  tsu_slice_reservation #(
    .SLOTS_PER_RING (SLOTS_PER_RING)
  ) u_reservation (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_enable   (port_enable),
    .request_valid (prod_rsv_valid),
    .request_ring  (prod_rsv_ring),
    .request_ready (prod_rsv_ready),
    .grant_valid   (prod_grant_valid),
    .grant_ring    (prod_grant_ring),
    .grant_slot    (prod_grant_slot),
    .grant_error   (prod_grant_error),
    .ring_usable   (ring_usable),
    .ring_size     (ring_size),
    .ring_reset    (ring_reset),
    .slot_taken    (slot_taken),
    .credit_room   (credit_room),
    .claim_valid   (claim_valid),
    .claim_slot    (claim_slot),
    .claimed_valid (claimed_valid),
    .claimed_slot  (claimed_slot),
    .tail_advance  (tail_advance)
  );

  // Token table
  logic [3:0]  commit_valid;
  logic [27:0] commit_slot;
  logic [13:0] lookup_slot;
  logic [1:0]  lookup_taken;
  logic [9:0]  lookup_count;
  logic [3:0]  count_event_valid;
  logic [27:0] count_event_slot;
  logic [19:0] count_event_count;
  logic [1:0]  free_pending;
  logic [13:0] free_pending_slot;

  tsu_slice_token_table #(
    .SLOTS_PER_RING (SLOTS_PER_RING)
  ) u_token_table (
    .clk               (clk),
    .reset_n           (reset_n),
    .port_enable       (port_enable),
    .free_valid        (cons_free_valid),
    .free_ring         (cons_free_ring),
    .free_slot         (cons_free_slot),
    .free_ready        (cons_free_ready),
    .free_errors       (free_errors),
    .claim_valid       (claim_valid),
    .claim_slot        (claim_slot),
    .commit_valid      (commit_valid),
    .commit_slot       (commit_slot),
    .ring_reset        (ring_reset),
    .lookup_slot       (lookup_slot),
    .lookup_taken      (lookup_taken),
    .lookup_count      (lookup_count),
    .slot_taken        (slot_taken),
    .slot_cleared      (slot_cleared),
    .free_pending      (free_pending),
    .free_pending_slot (free_pending_slot),
    .count_event_valid (count_event_valid),
    .count_event_slot  (count_event_slot),
    .count_event_count (count_event_count)
  );

  // Producer data ports and line indexes
  logic [3:0]   first_valid;
  logic [27:0]  first_slot;
  logic [3:0]   line_valid;
  logic [27:0]  line_slot;
  logic [3:0]   line_ring_ok;
  logic [3:0]   line_accept;
  logic [15:0]  line_index;
  logic [3:0]   line_request_valid;
  logic [31:0]  line_request_bank;
  logic [31:0]  line_request_word;
  logic [511:0] line_request_data;
  logic [27:0]  line_request_slot;
  logic [3:0]   line_grant;

  tsu_slice_line_index #(
    .SLOTS_PER_RING (SLOTS_PER_RING)
  ) u_line_index (
    .clk          (clk),
    .reset_n      (reset_n),
    .ring_reset   (ring_reset),
    .slot_taken   (slot_taken),
    .slot_cleared (slot_cleared),
    .free_valid   (free_pending),
    .free_slot    (free_pending_slot),
    .first_valid  (first_valid),
    .first_slot   (first_slot),
    .line_valid   (line_valid),
    .line_slot    (line_slot),
    .line_ring_ok (line_ring_ok),
    .line_accept  (line_accept),
    .line_index   (line_index)
  );

  for (genvar p = 0; p < 4; p++) begin : g_producer
    tsu_slice_producer_port u_port (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_mode     (test_mode_synced),
      .port_enable   (port_enable),
      .beat_valid    (prod_valid[p]),
      .beat_data     (prod_data[p*64 +: 64]),
      .beat_ring     (prod_ring[p*3 +: 3]),
      .beat_slot     (prod_slot[p*4 +: 4]),
      .beat_ready    (prod_ready[p]),
      .ring_base     (ring_base),
      .ring_size     (ring_size),
      .ring_usable   (ring_usable),
      .first_valid   (first_valid[p]),
      .first_slot    (first_slot[p*7 +: 7]),
      .line_valid    (line_valid[p]),
      .line_slot     (line_slot[p*7 +: 7]),
      .line_ring_ok  (line_ring_ok[p]),
      .line_accept   (line_accept[p]),
      .line_index    (line_index[p*4 +: 4]),
      .line_dropped  (line_dropped[p]),
      .request_valid (line_request_valid[p]),
      .request_bank  (line_request_bank[p*8 +: 8]),
      .request_word  (line_request_word[p*8 +: 8]),
      .request_data  (line_request_data[p*128 +: 128]),
      .request_slot  (line_request_slot[p*7 +: 7]),
      .request_grant (line_grant[p])
    );
  end

  // A line commits to the token table on the edge that loads its bank register
  assign commit_valid = line_grant;
  assign commit_slot = line_request_slot;

  // Consumer read ports
  logic [1:0]  read_request_valid;
  logic [15:0] read_request_bank;
  logic [15:0] read_request_word;
  logic [1:0]  read_grant;

  for (genvar c = 0; c < 2; c++) begin : g_reader
    tsu_slice_read_port u_port (
      .clk           (clk),
      .reset_n       (reset_n),
      .port_enable   (port_enable),
      .read_valid    (cons_rd_valid[c]),
      .read_ring     (cons_rd_ring[c*3 +: 3]),
      .read_slot     (cons_rd_slot[c*4 +: 4]),
      .read_line     (cons_rd_line[c*4 +: 4]),
      .read_ready    (cons_rd_ready[c]),
      .ring_base     (ring_base),
      .request_valid (read_request_valid[c]),
      .request_bank  (read_request_bank[c*8 +: 8]),
      .request_word  (read_request_word[c*8 +: 8]),
      .request_grant (read_grant[c])
    );
  end

  // Write crossbar and banks
  logic [7:0]    bank_valid;
  logic [7:0]    bank_write;
  logic [63:0]   bank_word;
  logic [1023:0] bank_data;
  logic [7:0]    bank_reader;
  logic [7:0]    return_valid;
  logic [7:0]    return_reader;
  logic [1023:0] bank_read_data;

  tsu_slice_write_crossbar u_write_crossbar (
    .clk          (clk),
    .reset_n      (reset_n),
    .mbist_active (mbist_active),
    .line_valid   (line_request_valid),
    .line_bank    (line_request_bank),
    .line_word    (line_request_word),
    .line_data    (line_request_data),
    .line_grant   (line_grant),
    .read_valid   (read_request_valid),
    .read_bank    (read_request_bank),
    .read_word    (read_request_word),
    .read_grant   (read_grant),
    .bank_valid   (bank_valid),
    .bank_write   (bank_write),
    .bank_word    (bank_word),
    .bank_data    (bank_data),
    .bank_reader  (bank_reader)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         sram_enable;
    logic         sram_write;
    logic [7:0]   sram_address;
    logic [127:0] sram_write_data;
    logic [127:0] sram_read_data;

    tsu_slice_bank u_collar (
      .clk             (clk),
      .reset_n         (reset_n),
      .test_mode       (test_mode_synced),
      .mbist_active    (mbist_active),
      .request_valid   (bank_valid[b]),
      .request_write   (bank_write[b]),
      .request_word    (bank_word[b*8 +: 8]),
      .request_data    (bank_data[b*128 +: 128]),
      .request_reader  (bank_reader[b]),
      .mbist_valid     (mbist_valid_q),
      .mbist_write     (mbist_write_q),
      .mbist_address   (mbist_address_q),
      .mbist_data      (mbist_data_q),
      .mbist_clear     (mbist_clear_q),
      .sram_enable     (sram_enable),
      .sram_write      (sram_write),
      .sram_address    (sram_address),
      .sram_write_data (sram_write_data),
      .sram_read_data  (sram_read_data),
      .return_valid    (return_valid[b]),
      .return_reader   (return_reader[b]),
      .mbist_fail      (mbist_fail[b])
    );

    tsu_sram u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (sram_read_data)
    );

    assign bank_read_data[b*128 +: 128] = sram_read_data;
  end

  // Read crossbar
  tsu_slice_read_crossbar u_read_crossbar (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode_synced),
    .return_valid   (return_valid),
    .return_reader  (return_reader),
    .bank_read_data (bank_read_data),
    .data_valid     (cons_rd_data_valid),
    .data           (cons_rd_data)
  );

  // Wait match
  for (genvar c = 0; c < 2; c++) begin : g_waiter
    tsu_slice_wait_match u_match (
      .clk               (clk),
      .reset_n           (reset_n),
      .test_mode         (test_mode_synced),
      .port_enable       (port_enable),
      .wait_valid        (cons_wait_valid[c]),
      .wait_id           (cons_wait_id[c*4 +: 4]),
      .wait_ring         (cons_wait_ring[c*3 +: 3]),
      .wait_slot         (cons_wait_slot[c*4 +: 4]),
      .wait_lines        (cons_wait_lines[c*5 +: 5]),
      .wait_ready        (cons_wait_ready[c]),
      .lookup_slot       (lookup_slot[c*7 +: 7]),
      .lookup_taken      (lookup_taken[c]),
      .lookup_count      (lookup_count[c*5 +: 5]),
      .count_event_valid (count_event_valid),
      .count_event_slot  (count_event_slot),
      .count_event_count (count_event_count),
      .claim_event_valid (claimed_valid),
      .claim_event_slot  (claimed_slot),
      .wake              (cons_wake[c*16 +: 16])
    );
  end

  // Credit batching
  tsu_slice_credit_aggregator u_credit (
    .clk           (clk),
    .reset_n       (reset_n),
    .tail_advance  (tail_advance),
    .credit_room   (credit_room),
    .ring_reset    (ring_reset),
    .ring_cluster  (ring_cluster),
    .crd_out_valid (crd_out_valid),
    .crd_out_dest  (crd_out_dest),
    .crd_out_ring  (crd_out_ring),
    .crd_out_count (crd_out_count),
    .crd_out_ready (crd_out_ready)
  );

  // Credit return to the engines
  // The floorplan places this instance by name beside the prod_credit_ pins,
  // so that prod_credit_ready only crosses a short wire to its registers.
  tsu_slice_credit_return u_credit_return (
    .clk          (clk),
    .reset_n      (reset_n),
    .crd_in_valid (crd_in_valid),
    .crd_in_src   (crd_in_src),
    .crd_in_ring  (crd_in_ring),
    .crd_in_count (crd_in_count),
    .crd_in_ready (crd_in_ready),
    .credit_valid (prod_credit_valid),
    .credit_src   (prod_credit_src),
    .credit_ring  (prod_credit_ring),
    .credit_count (prod_credit_count),
    .credit_ready (prod_credit_ready)
  );

endmodule

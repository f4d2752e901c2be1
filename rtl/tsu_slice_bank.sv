// Bank register and MBIST collar in front of one SRAM
//
// Address, data and enables are registered in front of the macro. While MBIST
// is active the collar loads the broadcast command instead of the crossbar,
// and compares the read data with the background one cycle after the read.
// A miscompare sets a sticky fail bit that only a clear command removes.
module tsu_slice_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         mbist_active,

  input  logic         request_valid,
  input  logic         request_write,
  input  logic [7:0]   request_word,
  input  logic [127:0] request_data,
  input  logic         request_reader,

  input  logic         mbist_valid,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_address,
  input  logic         mbist_data,
  input  logic         mbist_clear,

  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data,
  input  logic [127:0] sram_read_data,

  output logic         return_valid,
  output logic         return_reader,
  output logic         mbist_fail
);

  logic         enable_d;
  logic         write_d;
  logic         data_clk;
  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] data_q;

  assign enable_d = mbist_active ? mbist_valid : request_valid;
  assign write_d = mbist_active ? mbist_write : request_write;

  tsu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (enable_d & write_d),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  // Bank register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= enable_d;
      write_q <= write_d;
    end
    address_q <= mbist_active ? mbist_address : request_word;
  end

  always_ff @(posedge data_clk) begin
    data_q <= mbist_active ? {128{mbist_data}} : request_data;
  end

  assign sram_enable = enable_q;
  assign sram_write = write_q;
  assign sram_address = address_q;
  assign sram_write_data = data_q;

  // Read return tag
  logic read_pending_q;
  logic reader_q;
  logic return_valid_q;
  logic return_reader_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending_q <= 1'b0;
      return_valid_q <= 1'b0;
    end else begin
      read_pending_q <= ~mbist_active & request_valid & ~request_write;
      return_valid_q <= read_pending_q;
    end
    reader_q <= request_reader;
    return_reader_q <= reader_q;
  end

  assign return_valid = return_valid_q;
  assign return_reader = return_reader_q;

  // Collar compare
  logic check_q;
  logic expect_q;
  logic compare_q;
  logic background_q;
  logic fail_q;
  logic miscompare;

  assign miscompare = compare_q & |(sram_read_data ^ {128{background_q}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_q <= 1'b0;
      compare_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      check_q <= mbist_active & mbist_valid & ~mbist_write;
      compare_q <= check_q;
      fail_q <= ~mbist_clear & (fail_q | miscompare);
    end
    expect_q <= mbist_data;
    background_q <= expect_q;
  end

  assign mbist_fail = fail_q;

endmodule

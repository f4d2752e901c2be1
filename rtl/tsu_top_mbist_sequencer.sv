// March C- sequencer for all 64 SRAMs
//
// A rising edge of start, seen in clk with mbist_en set, runs the six March C-
// elements over words 0 to 255 and issues one command per cycle. One command
// register drives all eight slices, so the 64 macros step together. After the
// last command we wait out the slices' compare pipeline before setting done,
// so the fail bits are final whenever done or running is read.
module tsu_top_mbist_sequencer (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            control_enable,
  input  logic            control_start,
  output logic            cmd_valid,
  output logic            cmd_write,
  output logic [7:0]      cmd_addr,
  output logic            cmd_data,
  output logic            cmd_clear,
  output logic            done,
  output logic            running
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } sequencer_state_t;

  // Covers the command register, the slice's command register, bank
  // register, SRAM read and compare, with room for a deeper collar and two
  // cycles for the status crossing into tck.
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                   enable_sync;
  logic                   start_sync;
  logic [1:0]             start_delay_q;
  logic                   acknowledge_q;
  logic                   launch;

  sequencer_state_t       state_q;
  logic [2:0]             element_q;
  logic [7:0]             address_q;
  logic                   phase_q;
  logic                   first_q;
  logic [4:0]             drain_q;
  logic                   stopped_q;
  logic                   done_q;
  logic                   running_q;

  logic                   single_operation;
  logic                   descending;
  logic                   next_descending;
  logic                   last_address;
  logic                   issue;
  logic                   write;
  logic                   data;

  logic                   command_valid_q;
  logic                   command_write_q;
  logic [7:0]             command_addr_q;
  logic                   command_data_q;
  logic                   command_clear_q;

  // Start and enable from MBIST_CTRL
  tsu_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk      (clk),
    .async_in ({control_enable, control_start}),
    .sync_out ({enable_sync, start_sync})
  );

  // Start and enable are written together but cross in separate flops, so we
  // look at start two cycles late to be sure the enable beside it has arrived.
  // The delay has no reset, which lets a start already high at the end of a
  // clk reset meet the preset acknowledge and run nothing.
  always_ff @(posedge clk) begin
    start_delay_q <= {start_delay_q[0], start_sync};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge_q <= 1'b1;
    end else begin
      acknowledge_q <= start_delay_q[1];
    end
  end

  assign launch = start_delay_q[1] & !acknowledge_q & enable_sync & (state_q == IDLE);

  // March C- elements
  //   0 up (w0), 1 up (r0, w1), 2 up (r1, w0),
  //   3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  assign single_operation = (element_q == 3'd0) | (element_q == LAST_ELEMENT);
  assign descending       = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_descending  = (element_q == 3'd2) | (element_q == 3'd3);
  assign last_address     = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  assign write            = (element_q == 3'd0) | (!single_operation & phase_q);
  assign data             = phase_q ^ ((element_q == 3'd2) | (element_q == 3'd4));
  assign issue            = (state_q == RUN) & enable_sync;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q   <= IDLE;
      element_q <= 3'd0;
      address_q <= 8'd0;
      phase_q   <= 1'b0;
      first_q   <= 1'b0;
      drain_q   <= 5'd0;
      stopped_q <= 1'b0;
      done_q    <= 1'b0;
      running_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (launch) begin
            state_q   <= RUN;
            element_q <= 3'd0;
            address_q <= 8'd0;
            phase_q   <= 1'b0;
            first_q   <= 1'b1;
            stopped_q <= 1'b0;
            done_q    <= 1'b0;
            running_q <= 1'b1;
          end
        end

        RUN: begin
          first_q <= 1'b0;
          if (!enable_sync) begin
            state_q   <= DRAIN;
            drain_q   <= DRAIN_CYCLES;
            stopped_q <= 1'b1;
          end else if (!single_operation && !phase_q) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            if (!last_address) begin
              address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
            end else if (element_q == LAST_ELEMENT) begin
              state_q <= DRAIN;
              drain_q <= DRAIN_CYCLES;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= next_descending ? 8'd255 : 8'd0;
            end
          end
        end

        default: begin
          if (!enable_sync) begin
            stopped_q <= 1'b1;
          end
          if (drain_q != 5'd0) begin
            drain_q <= drain_q - 5'd1;
          end else begin
            state_q   <= IDLE;
            done_q    <= !stopped_q & enable_sync;
            running_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Command register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid_q <= 1'b0;
      command_clear_q <= 1'b0;
    end else begin
      command_valid_q <= issue;
      command_clear_q <= issue & first_q;
    end
  end

  always_ff @(posedge clk) begin
    command_write_q <= write;
    command_addr_q  <= address_q;
    command_data_q  <= data;
  end

  assign cmd_valid = command_valid_q;
  assign cmd_write = command_write_q;
  assign cmd_addr  = command_addr_q;
  assign cmd_data  = command_data_q;
  assign cmd_clear = command_clear_q;
  assign done      = done_q;
  assign running   = running_q;

endmodule

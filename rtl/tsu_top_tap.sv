// JTAG test access port
//
// An IEEE 1149.1 controller with a 4-bit instruction register and one shared
// 66-bit shift register, which serves the instruction scan and every data
// register. TDI enters the shift register at the last bit of the selected
// register, and TDO is its bit 0, so TDO comes straight from a rising-edge flop
// and holds each bit from one rising edge to the next. Apart from the status
// synchronizer, every register clears asynchronously on jtag_trst_n, so
// mbist_en and test_mode are 0 from power-up even while TCK is stopped.
module tsu_top_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_en,
  output logic        mbist_start,
  output logic        test_mode,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [63:0] mbist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hf;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hc;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'he;
  localparam logic [3:0] SHIFT_IR         = 4'ha;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hb;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hd;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  SCAN_CFG     = 4'b1010;
  localparam logic [31:0] IDCODE_VALUE = 32'h1075_1001;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  instruction_q;
  logic [65:0] shift_q;
  logic [65:0] shifted;
  logic [65:0] captured;
  logic [1:0]  control_q;
  logic        scan_config_q;
  logic [65:0] status_sync;
  logic        status_done;
  logic        status_running;
  logic [63:0] status_fail;

  logic select_idcode;
  logic select_control;
  logic select_status;
  logic select_scan_config;
  logic select_bypass;
  logic last_bit_0;
  logic last_bit_1;
  logic last_bit_3;
  logic last_bit_31;

  // Controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction decode
  assign select_idcode      = instruction_q == IDCODE;
  assign select_control     = instruction_q == MBIST_CTRL;
  assign select_status      = instruction_q == MBIST_STATUS;
  assign select_scan_config = instruction_q == SCAN_CFG;
  assign select_bypass      = !(select_idcode | select_control | select_status | select_scan_config);

  // MBIST status from clk
  tsu_sync #(
    .WIDTH (66)
  ) u_status_sync (
    .clk      (tck),
    .async_in ({mbist_fail, mbist_running, mbist_done}),
    .sync_out (status_sync)
  );

  assign status_done    = status_sync[0];
  assign status_running = status_sync[1];

  // The fail bits change only while running is set, and never within two clk
  // cycles of its rise or fall. We read them as 0 while running is set, so a
  // capture never mixes old and new bits.
  assign status_fail = status_running ? '0 : status_sync[65:2];

  // Capture values
  always_comb begin
    captured = '0;
    if (state_q == CAPTURE_IR) begin
      captured[3:0] = 4'b0101;
    end else if (select_idcode) begin
      captured[31:0] = IDCODE_VALUE;
    end else if (select_control) begin
      captured[1:0] = control_q;
    end else if (select_status) begin
      captured = {status_fail, status_running, status_done};
    end else if (select_scan_config) begin
      captured[0] = scan_config_q;
    end
  end

  // Shift with TDI entering at the last bit of the selected register
  assign last_bit_0  = (state_q == SHIFT_DR) & (select_bypass | select_scan_config);
  assign last_bit_1  = (state_q == SHIFT_DR) & select_control;
  assign last_bit_3  = state_q == SHIFT_IR;
  assign last_bit_31 = (state_q == SHIFT_DR) & select_idcode;

  assign shifted = {
    tdi,
    shift_q[65:33],
    last_bit_31 ? tdi : shift_q[32],
    shift_q[31:5],
    last_bit_3 ? tdi : shift_q[4],
    shift_q[3],
    last_bit_1 ? tdi : shift_q[2],
    last_bit_0 ? tdi : shift_q[1]
  };

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shift_q <= '0;
    end else if (state_q == CAPTURE_IR || state_q == CAPTURE_DR) begin
      shift_q <= captured;
    end else if (state_q == SHIFT_IR || state_q == SHIFT_DR) begin
      shift_q <= shifted;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= shift_q[3:0];
    end
  end

  // MBIST_CTRL and SCAN_CFG
  // Test-Logic-Reset reached through TMS clears them as TRST does, so five
  // TCK cycles with TMS high always return the unit to functional operation.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control_q     <= 2'b00;
      scan_config_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      control_q     <= 2'b00;
      scan_config_q <= 1'b0;
    end else if (state_q == UPDATE_DR) begin
      if (select_control) begin
        control_q <= shift_q[1:0];
      end
      if (select_scan_config) begin
        scan_config_q <= shift_q[0];
      end
    end
  end

  assign tdo         = shift_q[0];
  assign mbist_en    = control_q[0];
  assign mbist_start = control_q[1];
  assign test_mode   = scan_config_q;

endmodule

// JTAG master

module jtag_master (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import bench_pkg::*;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  bit launched_shift = 1'b0;
  bit shifted [$];
  logic tdo_s = 1'b0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t current, logic select);
    case (current)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return select ? UPDATE_IR : SHIFT_IR;
      default: return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Track the controller
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state(state, tms);
    end
  end

  // Sample tdo before each rising edge
  always @(negedge tck) begin
    #(tck_period_ns / 2.0 - SAMPLE_NS);
    tdo_s = tdo;
  end

  // Collect shifted bits and check tdo outside shift
  // The block launches tdo on the rising edge, so the bit of a shift state
  // arrives at the second rising edge after that state began.
  always @(posedge tck) begin
    if (launched_shift) begin
      shifted.push_back(tdo_s);
    end else if (tdo_s !== 1'b0) begin
      fail($sformatf("tdo is %b outside Shift-IR and Shift-DR", tdo_s));
    end
    launched_shift <= trst_n && (state == SHIFT_DR || state == SHIFT_IR);
  end

  // Drive tms and tdi for the next rising edge
  task automatic clock(input logic select, input logic data);
    @(negedge tck);
    tms = select;
    tdi = data;
  endtask

  // Let the last driven edge and the tdo sample after it pass
  task automatic settle();
    @(negedge tck);
    tms = (state == TEST_LOGIC_RESET);
    @(negedge tck);
    @(negedge tck);
  endtask

  task automatic reset_by_tms();
    for (int i = 0; i < 5; i++) begin
      clock(1'b1, 1'b0);
    end
    clock(1'b0, 1'b0);
    settle();
  endtask

  // Leave Test-Logic-Reset for Run-Test/Idle
  task automatic idle();
    if (state == TEST_LOGIC_RESET) begin
      clock(1'b0, 1'b0);
      settle();
    end
  endtask

  // Shift a register from Run-Test/Idle and return to it
  task automatic scan(input bit instruction, input int length, input logic [31:0] data_in,
                      output logic [31:0] data_out);
    idle();
    if (state != RUN_TEST_IDLE) begin
      fail($sformatf("TAP controller in state %s before a scan", state.name()));
    end
    shifted.delete();
    clock(1'b1, 1'b0);
    if (instruction) begin
      clock(1'b1, 1'b0);
    end
    clock(1'b0, 1'b0);
    clock(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i]);
    end
    clock(1'b1, 1'b0);
    clock(1'b0, 1'b0);
    settle();

    data_out = '0;
    if (shifted.size() != length) begin
      fail($sformatf("%0d bits came out of a %0d-bit scan", shifted.size(), length));
    end
    for (int i = 0; i < length && i < shifted.size(); i++) begin
      data_out[i] = shifted[i];
    end
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [31:0] data_out;
    scan(1'b1, 4, {28'b0, instruction}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

endmodule

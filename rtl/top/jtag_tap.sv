// JTAG TAP

module jtag_tap (
  input  logic       tck,
  input  logic       rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  input  logic       core_rst_n,
  input  logic       bist_ack,
  input  logic       bist_busy,
  input  logic       bist_done,
  input  logic [9:0] bist_result,
  output logic       bist_request
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h0D45A001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        bypass_bit;
  logic        ack_sync;
  logic        busy_sync;
  logic        done_sync;
  logic        core_ready;
  logic        done_seen;
  logic        done_shown;
  logic [9:0]  result_held;
  logic [15:0] bist_capture;
  logic        data_out;

  // follow the state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // bring the core's BIST state over to tck
  synchronizer u_ack_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_ack),
    .q     (ack_sync)
  );

  synchronizer u_busy_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_busy),
    .q     (busy_sync)
  );

  synchronizer u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  synchronizer u_core_reset_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // The core keeps the result bits of the last march through a start and a
  // core reset, so they are stable when copied on the edge after the
  // synchronized done rises. Done is shown only from that copy on, so that it
  // never appears with the bits of an earlier march.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      done_seen   <= 1'b0;
      result_held <= '0;
    end else begin
      done_seen <= done_sync;
      if (done_sync && !done_seen) begin
        result_held <= bist_result;
      end
    end
  end

  assign done_shown   = done_sync && done_seen;
  assign bist_capture = {done_shown ? {result_held, result_held != 10'd0} : 11'd0, done_shown, busy_sync,
                         bist_request && !core_ready, ack_sync, bist_request};

  // instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction       <= IDCODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // data registers
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      data_shift   <= '0;
      bypass_bit   <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: bist_request <= 1'b0;
        CAPTURE_DR: begin
          bypass_bit <= 1'b0;
          if (instruction == IDCODE) begin
            data_shift <= IDCODE_VALUE;
          end else begin
            data_shift <= {16'd0, bist_capture};
          end
        end
        SHIFT_DR: begin
          bypass_bit <= tdi;
          if (instruction == IDCODE) begin
            data_shift <= {tdi, data_shift[31:1]};
          end else begin
            data_shift[15:0] <= {tdi, data_shift[15:1]};
          end
        end
        UPDATE_DR: begin
          if (instruction == BIST) begin
            bist_request <= data_shift[0];
          end
        end
        default: ;
      endcase
    end
  end

  // launch tdo on the rising edge
  assign data_out = instruction == IDCODE || instruction == BIST ? data_shift[0] : bypass_bit;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

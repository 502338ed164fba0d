// Tap store, LMS update and tap products

module dfse_taps (
  input  logic               clk,
  input  logic               scan_enable,
  input  logic [4:0]         work_step,
  input  logic               work_bank,
  input  logic               work_commit,
  input  logic [2:0]         offset,
  input  logic               backward,
  input  logic [5:0]         outside,
  input  logic [3:0]         lms_step,
  input  logic [3:0][8:0]    decided_error,
  input  logic [2:0]         decided_label,
  input  logic [4:0][2:0]    decided_path,
  input  logic               fitting,
  input  logic               fit_write,
  input  logic [1:0][15:0]   fit_tap,
  input  logic [1:0]         fit_round,
  output logic               entry_write,
  output logic [2:0]         entry_position,
  output logic               entry_antenna,
  output logic [3:0][10:0]   entry
);

  localparam int ERROR_STEP = 1;
  localparam int FIRST_LMS_STEP = 3;
  localparam int LAST_LMS_STEP = FIRST_LMS_STEP + 11;

  typedef struct packed {
    logic       update;
    logic [2:0] conjugate;
    logic [2:0] position;
    logic       position_valid;
  } plan_t;

  logic            rotating_error;
  logic            lms_active;
  logic            antenna;
  logic [5:0][2:0] decided;
  logic [2:0]      next_tap;
  logic [2:0]      next_position;
  plan_t           plan;

  // Decode the error rotation a step ahead
  logic error_antenna;

  always_ff @(posedge clk) begin
    rotating_error <= work_step == 5'(ERROR_STEP - 1) || work_step == 5'(ERROR_STEP);
    error_antenna <= work_step == 5'(ERROR_STEP);
  end

  assign lms_active = work_step >= 5'(FIRST_LMS_STEP) && work_step <= 5'(LAST_LMS_STEP);
  assign antenna = !work_step[0];
  assign decided = {decided_path, decided_label};

  // Plan the next cycle's tap from the decided path, which holds still during the work
  assign next_tap = 3'((work_step + 5'd1 - 5'(FIRST_LMS_STEP)) >> 1);
  assign next_position = backward ? offset - next_tap : next_tap - offset;

  always_ff @(posedge clk) begin
    plan.position <= next_position;
    plan.position_valid <= backward ? next_tap <= offset : next_tap >= offset;
    plan.conjugate <= 3'd0 - decided[next_position];
    plan.update <= work_commit && (backward ? next_tap <= offset : next_tap >= offset)
                && !outside[next_position] && lms_step != 4'd0;
  end

  // Decided error of each antenna in two's complement
  logic [1:0][1:0][9:0] error;

  for (genvar component = 0; component < 4; component++) begin : g_error
    assign error[component/2][component%2] = decided_error[component][8]
                                           ? 10'd0 - 10'(decided_error[component][7:0])
                                           : 10'(decided_error[component][7:0]);
  end

  // One rotator serves the errors, then the rounded taps
  logic [1:0][15:0] round_tap;
  logic [1:0][10:0] rounded_tap;
  logic [11:0]      rotate_real_in;
  logic [11:0]      rotate_imag_in;
  logic [10:0]      rotated_real;
  logic [10:0]      rotated_imag;
  logic [1:0][1:0][9:0] rotated_error;

  logic [1:0][9:0] error_in;

  assign error_in = error_antenna ? error[1] : error[0];
  assign rotate_real_in = rotating_error ? 12'($signed(error_in[0])) : 12'($signed(rounded_tap[0]));
  assign rotate_imag_in = rotating_error ? 12'($signed(error_in[1])) : 12'($signed(rounded_tap[1]));

  dfse_rotate u_rotate (
    .real_in  (rotate_real_in),
    .imag_in  (rotate_imag_in),
    .real_out (rotated_real),
    .imag_out (rotated_imag)
  );

  logic error_clock;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (rotating_error),
    .test_enable (scan_enable),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge error_clock) rotated_error <= {{rotated_imag[9:0], rotated_real[9:0]}, rotated_error[1]};

  // Rotate each bank through the LMS stage, one tap and antenna a cycle
  logic [1:0][15:0] head_tap;
  logic [1:0][15:0] written_tap;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                   bank_clock;
    logic [11:0][1:0][15:0] ring;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fit_write || (lms_active && work_bank == 1'(bank))),
      .test_enable (scan_enable),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) ring <= {written_tap, ring[11:1]};
  end

  assign head_tap = work_bank ? g_bank[1].ring[0] : g_bank[0].ring[0];

  // Error times the conjugate decided symbol, scaled by the step size
  logic [1:0][9:0] lms_error;
  logic [1:0][9:0] lms_rotated_error;
  logic [1:0][9:0] base;
  logic [1:0]      negate;
  logic            update;

  // The plan register runs freely, so the fit must not see it
  assign update = plan.update && !fitting;

  assign lms_error = antenna ? error[1] : error[0];
  assign lms_rotated_error = antenna ? rotated_error[1] : rotated_error[0];

  always_comb begin
    case (plan.conjugate[1:0])
      2'd0: base = lms_error;
      2'd1: base = lms_rotated_error;
      2'd2: base = {lms_error[0], lms_error[1]};
      default: base = {lms_rotated_error[0], lms_rotated_error[1]};
    endcase
  end

  assign negate[0] = plan.conjugate[2] ^ plan.conjugate[1];
  assign negate[1] = plan.conjugate[2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [14:0] shifted;
    logic               sticky;
    logic signed [14:0] step_value;
    logic               carry;
    logic signed [16:0] total;

    // Shift 64 * u right by the step. A negated product rounds the other way, so
    // its carry is dropped when the shift loses bits.
    assign shifted = $signed({base[part], 5'd0}) >>> (lms_step - 4'd1);
    assign sticky = ({base[part], 5'd0} & ((15'd1 << (lms_step - 4'd1)) - 15'd1)) != 15'd0;
    assign step_value = update ? (negate[part] ? ~shifted : shifted) : 15'sd0;
    assign carry = fitting ? fit_round[part] : (update && negate[part] && !sticky);

    assign total = 17'($signed(fitting ? fit_tap[part] : head_tap[part])) + 17'(step_value) + 17'(carry);

    always_comb begin
      if (total > 17'sd32767)
        written_tap[part] = 16'h7fff;
      else if (total < -17'sd32768)
        written_tap[part] = 16'h8000;
      else
        written_tap[part] = total[15:0];
    end
  end

  // Round to the integer tap, then rotate it for the table
  logic       round_active;
  logic       round_antenna;
  logic [2:0] round_position;
  logic       round_position_valid;
  logic       rotate_active;
  logic       rotate_antenna;
  logic [2:0] rotate_position;
  logic       rotate_position_valid;

  always_ff @(posedge clk) begin
    round_active <= lms_active;
    round_antenna <= antenna;
    round_position <= plan.position;
    round_position_valid <= plan.position_valid;
    round_tap <= written_tap;
  end

  always_ff @(posedge clk) begin
    rotate_active <= round_active;
    rotate_antenna <= round_antenna;
    rotate_position <= round_position;
    rotate_position_valid <= round_position_valid;
    for (int part = 0; part < 2; part++)
      rounded_tap[part] <= 11'(($signed(round_tap[part]) + 17'sd32) >>> 6);
  end

  assign entry_write = rotate_active && rotate_position_valid;
  assign entry_position = rotate_position;
  assign entry_antenna = rotate_antenna;
  assign entry = {rotated_imag, rotated_real, rounded_tap[1], rounded_tap[0]};

endmodule

// Burst, slot and pass sequencing

module dfse_sequencer #(
  parameter int LANES = 4,
  parameter int ISSUE = 16,
  parameter int SLOT = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,
  input  logic       start,
  input  logic       start_half,
  input  logic [2:0] start_tsc,
  input  logic [3:0] start_lms_step,
  input  logic [3:0] start_llr_scale,
  input  logic       stall,
  output logic       busy,
  output logic       done,
  output logic       freeze,
  output logic       half,
  output logic [2:0] tsc,
  output logic [3:0] lms_step,
  output logic [3:0] llr_scale,
  output logic       fit_start,
  input  logic       fit_done,
  input  logic [2:0] forward_offset,
  input  logic [2:0] backward_offset,
  output logic       issue_valid,
  output logic [6:0] transition,
  output logic       issue_bank,
  output logic       feedback_antenna,
  output logic       feedback_capture,
  output logic       feedback_shift,
  output logic       feedback_load,
  output logic [2:0] feedback_state,
  output logic [2:0] chase_state,
  output logic       chase_bank,
  output logic [5:1] feedback_position_active,
  output logic       publish_feedback,
  output logic       publish_newest,
  output logic       sample_read,
  output logic [8:0] sample_address,
  output logic       sample_load,
  output logic [4:0] work_step,
  output logic       work_bank,
  output logic       work_commit,
  output logic [1:0] work_pass,
  output logic [7:0] work_symbol,
  output logic [2:0] work_offset,
  output logic       work_backward,
  output logic [5:0] work_outside
);

  localparam int PAIR_ITEMS = 118;
  localparam int LAST_ITEM = 2 * PAIR_ITEMS - 1;
  localparam int COMMIT = ISSUE + 2;
  localparam int LAUNCH_CYCLE = (COMMIT - 1) % SLOT;
  localparam bit LAUNCH_LATE = COMMIT - 1 >= SLOT;
  localparam int LAST_STEP = 16;
  localparam logic [4:0] IDLE_STEP = 5'h1f;
  localparam bit HALF = LANES <= 4;
  localparam int PRELOAD = HALF ? 4 : 2;
  localparam int PUBLISH = SLOT - PRELOAD - 1;
  localparam int PUBLISH_NEWEST = (PUBLISH >= ISSUE) ? PUBLISH : SLOT - 1;

  typedef enum logic [1:0] {
    IDLE,
    FIT,
    RUN
  } phase_t;

  typedef struct packed {
    logic       exists;
    logic       last;
    logic       prologue;
    logic       bank;
    logic [1:0] pass;
    logic [7:0] symbol;
    logic [2:0] offset;
    logic       backward;
    logic [5:0] outside;
    logic [5:1] feedback_active;
    logic [7:0] sample_index;
  } item_t;

  // Decode an item number, two pass starts and then the symbols of both passes in turn
  function automatic item_t decode(input logic [7:0] number);
    item_t      result;
    logic       pair;
    logic [6:0] order;
    logic [5:0] index;
    logic [5:0] outside;
    logic [5:1] active;
    pair = number >= 8'(PAIR_ITEMS);
    order = 7'(pair ? number - 8'(PAIR_ITEMS) : number);
    index = 6'((order - 7'd2) >> 1);
    result.exists = number <= 8'(LAST_ITEM);
    result.last = number == 8'(LAST_ITEM);
    result.prologue = order < 7'd2;
    result.bank = order[0];
    result.pass = {result.bank, pair};
    result.backward = result.bank == pair;
    case (result.pass)
      2'd0: result.symbol = 8'd60 - 8'(index);
      2'd1: result.symbol = 8'd3 + 8'(index);
      2'd2: result.symbol = 8'd87 + 8'(index);
      default: result.symbol = 8'd144 - 8'(index);
    endcase
    result.offset = result.backward ? backward_offset : forward_offset;
    result.sample_index = result.symbol + 8'(result.offset);

    // The inward passes start next to the burst ends, beyond which there are no symbols
    for (int position = 0; position < 6; position++)
      outside[position] = pair && index < 6'd2 && position >= 4 + int'(index);

    // Taps that exist in this pass and meet a symbol of the burst
    for (int position = 1; position <= 5; position++)
      active[position] = !outside[position]
        && (result.backward ? 3'(position) <= result.offset : 3'(position) <= 3'd5 - result.offset);

    result.outside = outside;
    result.feedback_active = active;
    return result;
  endfunction

  phase_t     phase;
  logic [5:0] slot_cycle;
  logic [7:0] item;
  item_t      previous;
  item_t      current;
  item_t      following;
  item_t      working;
  logic       previous_exists;
  logic       slot_end;
  logic       launch;
  item_t      launched;

  // Hold the whole core at a slot boundary while the output is stalled
  assign freeze = phase == RUN && slot_cycle == 6'd0 && stall;

  assign slot_end = slot_cycle == 6'(SLOT - 1);
  assign launched = LAUNCH_LATE ? previous : current;
  assign launch = phase == RUN && slot_cycle == 6'(LAUNCH_CYCLE) && launched.exists
               && (!LAUNCH_LATE || previous_exists);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      slot_cycle <= '0;
      item <= '0;
      previous_exists <= 1'b0;
      work_step <= IDLE_STEP;
    end else begin
      done <= 1'b0;
      if (done)
        busy <= 1'b0;

      case (phase)
        IDLE: begin
          if (start) begin
            phase <= FIT;
            busy <= 1'b1;
          end
        end
        FIT: begin
          if (fit_done) begin
            phase <= RUN;
            slot_cycle <= '0;
            item <= '0;
            previous_exists <= 1'b0;
          end
        end
        default: begin
          if (slot_end) begin
            slot_cycle <= '0;
            item <= item + 8'd1;
            previous_exists <= 1'b1;
          end else begin
            slot_cycle <= slot_cycle + 6'd1;
          end
        end
      endcase

      // Run the work after each item, and finish after the last soft output
      if (launch) begin
        work_step <= '0;
      end else if (work_step == 5'(LAST_STEP)) begin
        work_step <= IDLE_STEP;
        if (working.last) begin
          phase <= IDLE;
          done <= 1'b1;
        end
      end else if (work_step != IDLE_STEP) begin
        work_step <= work_step + 5'd1;
      end
    end
  end

  // Keep the items around the current slot decoded
  logic item_clock;
  logic work_clock;

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (phase == FIT || slot_end),
    .test_enable (scan_enable),
    .gated_clk   (item_clock)
  );

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_enable),
    .gated_clk   (work_clock)
  );

  always_ff @(posedge item_clock) begin
    previous <= current;
    current <= (phase == FIT) ? decode(8'd0) : following;
    following <= (phase == FIT) ? decode(8'd1) : decode(item + 8'd2);
  end

  always_ff @(posedge work_clock) working <= launched;

  assign fit_start = phase == IDLE && start;

  always_ff @(posedge clk) begin
    if (fit_start) begin
      half <= start_half;
      tsc <= start_tsc;
      lms_step <= start_lms_step;
      llr_scale <= start_llr_scale;
    end
  end

  // Issue the transitions of a symbol, LANES per cycle
  assign issue_valid = phase == RUN && current.exists && !current.prologue && slot_cycle < 6'(ISSUE);
  assign transition = 7'(slot_cycle * LANES);
  assign issue_bank = current.bank;

  // Compute each state's feedback term a cycle or more before its first use,
  // and the next item's first two at the end of the slot
  typedef struct packed {
    logic       compute;
    logic       antenna;
    logic       load;
    logic       shift;
    logic [2:0] state;
    logic       next_item;
  } feedback_t;

  function automatic logic advances(input int cycle);
    return cycle < ISSUE - 1 && ((cycle + 1) * LANES) / 8 != (cycle * LANES) / 8;
  endfunction

  function automatic feedback_t schedule(input logic [5:0] slot_position);
    feedback_t result;
    int        cycle;
    int        ahead;
    cycle = int'(slot_position);
    ahead = cycle - (SLOT - PRELOAD);
    result = '0;
    if (ahead >= 0) begin
      result.compute = 1'b1;
      result.next_item = 1'b1;
      result.antenna = HALF && ahead[0];
      result.load = !HALF || ahead[0];
      result.shift = cycle == SLOT - 1;
      result.state = 3'(HALF ? ahead / 2 : ahead);
    end else if (advances(cycle)) begin
      result.compute = 1'b1;
      result.antenna = HALF;
      result.load = 1'b1;
      result.shift = 1'b1;
      result.state = 3'(((cycle + 1) * LANES) / 8 + 1);
    end else if (HALF && advances(cycle + 1)) begin
      result.compute = 1'b1;
      result.state = 3'(((cycle + 2) * LANES) / 8 + 1);
    end
    return result;
  endfunction

  feedback_t  feedback_now;
  feedback_t  feedback_next;
  item_t      feedback_next_item;

  // Register the controls a cycle ahead; at the slot end the next cycle's item is the following one
  assign feedback_next = schedule(slot_end ? 6'd0 : slot_cycle + 6'd1);
  assign feedback_next_item = (slot_end || feedback_next.next_item) ? following : current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_now <= '0;
      feedback_position_active <= '0;
    end else begin
      feedback_now <= feedback_next;
      feedback_position_active <= feedback_next_item.feedback_active;
    end
  end

  assign feedback_antenna = feedback_now.antenna;
  assign feedback_capture = feedback_now.compute && !feedback_now.load;
  assign feedback_load = feedback_now.load;
  assign feedback_shift = feedback_now.shift;
  assign feedback_state = feedback_now.state;

  // Look up the survivor labels of the state fed back in the next cycle
  assign chase_state = feedback_next.state;
  assign chase_bank = feedback_next_item.bank;

  assign publish_feedback = phase == RUN && slot_cycle == 6'(PUBLISH);
  assign publish_newest = phase == RUN && slot_cycle == 6'(PUBLISH_NEWEST);

  // Fetch the next item's sample through the registered read port
  assign sample_read = phase == RUN && slot_cycle == 6'(PUBLISH - 3) && following.exists && !following.prologue;
  assign sample_address = {half, following.sample_index};
  assign sample_load = phase == RUN && slot_cycle == 6'(PUBLISH);

  // Work of the item in progress
  assign work_bank = working.bank;
  assign work_commit = !working.prologue;
  assign work_pass = working.pass;
  assign work_symbol = working.symbol;
  assign work_offset = working.offset;
  assign work_backward = working.backward;
  assign work_outside = working.outside;

endmodule

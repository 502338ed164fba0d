// Equalization core

module dfse_core #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        start,
  input  logic        start_half,
  input  logic [2:0]  start_tsc,
  input  logic [3:0]  start_lms_step,
  input  logic [3:0]  start_llr_scale,
  output logic        busy,
  output logic        done,
  input  logic        stall,
  output logic        sbuf_read_enable,
  output logic [8:0]  sbuf_read_address,
  input  logic [31:0] sbuf_read_data,
  output logic        llr_valid,
  output logic [1:0]  llr_pass,
  output logic [7:0]  llr_symbol,
  output logic [23:0] llr_value
);

  // Two passes take turns at the lanes, a slot each. A slot covers the issue,
  // the 17 steps of the work after an item, and the table build that must end
  // before the same pass's next slot.
  localparam int ISSUE = (64 + LANES - 1) / LANES;
  localparam bit HALF = LANES <= 4;
  localparam int BUILD = HALF ? (ISSUE + 25) / 2 : (ISSUE + 23) / 2;
  localparam int SLOT = (ISSUE > BUILD) ? ISSUE : (BUILD > 17) ? BUILD : 17;

  logic core_clock;
  logic freeze;

  // Stop the whole core while it waits at a stalled slot boundary
  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (!freeze),
    .test_enable (scan_enable),
    .gated_clk   (core_clock)
  );

  // Sequencing
  logic       half;
  logic [2:0] tsc;
  logic [3:0] lms_step;
  logic [3:0] llr_scale;
  logic       fit_start;
  logic       fit_done;
  logic [2:0] forward_offset;
  logic [2:0] backward_offset;
  logic       issue_valid;
  logic [6:0] transition;
  logic       issue_bank;
  logic       feedback_antenna;
  logic       feedback_capture;
  logic       feedback_shift;
  logic       feedback_load;
  logic [2:0] feedback_state;
  logic [2:0] chase_state;
  logic       chase_bank;
  logic [5:1] feedback_position_active;
  logic       publish_feedback;
  logic       publish_newest;
  logic       sample_read;
  logic [8:0] sample_address;
  logic       sample_load;
  logic [4:0] work_step;
  logic       work_bank;
  logic       work_commit;
  logic [1:0] work_pass;
  logic [7:0] work_symbol;
  logic [2:0] work_offset;
  logic       work_backward;
  logic [5:0] work_outside;

  dfse_sequencer #(
    .LANES (LANES),
    .ISSUE (ISSUE),
    .SLOT  (SLOT)
  ) u_sequencer (
    .clk                     (core_clock),
    .rst_n                   (rst_n),
    .scan_enable             (scan_enable),
    .start                   (start),
    .start_half              (start_half),
    .start_tsc               (start_tsc),
    .start_lms_step          (start_lms_step),
    .start_llr_scale         (start_llr_scale),
    .stall                   (stall),
    .busy                    (busy),
    .done                    (done),
    .freeze                  (freeze),
    .half                    (half),
    .tsc                     (tsc),
    .lms_step                (lms_step),
    .llr_scale               (llr_scale),
    .fit_start               (fit_start),
    .fit_done                (fit_done),
    .forward_offset          (forward_offset),
    .backward_offset         (backward_offset),
    .issue_valid             (issue_valid),
    .transition              (transition),
    .issue_bank              (issue_bank),
    .feedback_antenna        (feedback_antenna),
    .feedback_capture        (feedback_capture),
    .feedback_shift          (feedback_shift),
    .feedback_load           (feedback_load),
    .feedback_state          (feedback_state),
    .chase_state             (chase_state),
    .chase_bank              (chase_bank),
    .feedback_position_active(feedback_position_active),
    .publish_feedback        (publish_feedback),
    .publish_newest          (publish_newest),
    .sample_read             (sample_read),
    .sample_address          (sample_address),
    .sample_load             (sample_load),
    .work_step               (work_step),
    .work_bank               (work_bank),
    .work_commit             (work_commit),
    .work_pass               (work_pass),
    .work_symbol             (work_symbol),
    .work_offset             (work_offset),
    .work_backward           (work_backward),
    .work_outside            (work_outside)
  );

  // Steps of the work that follows each item. Step 0 commits a symbol or starts
  // a pass, steps 1 to 8 scan the metrics, 9 to 11 convert the soft output,
  // and the taps are updated and tabled from step 1 to 16.
  logic       commit;
  logic       initialize;
  logic       path_shift;
  logic       path_initialize;
  logic       scan;
  logic       scan_first;
  logic [2:0] scan_label;
  logic       convert;
  logic [1:0] convert_bit;
  logic       finish;

  assign commit = work_step == 5'd0 && work_commit;
  assign initialize = work_step == 5'd0 && !work_commit;
  assign path_initialize = work_step <= 5'd4 && !work_commit;
  assign path_shift = commit || path_initialize;
  assign scan = work_step >= 5'd1 && work_step <= 5'd8;
  assign scan_first = work_step == 5'd1;
  assign scan_label = 3'(work_step - 5'd1);
  assign convert = work_step >= 5'd9 && work_step <= 5'd11 && work_commit;
  assign convert_bit = 2'(work_step - 5'd9);
  assign finish = work_step == 5'd11 && work_commit;

  // Channel fit
  logic                 fitting;
  logic                 fit_read_enable;
  logic [8:0]           fit_read_address;
  logic                 fit_write;
  logic [1:0][15:0]     fit_tap;
  logic [1:0]           fit_round;

  dfse_fit u_fit (
    .clk             (core_clock),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .start           (fit_start),
    .half            (half),
    .tsc             (tsc),
    .read_enable     (fit_read_enable),
    .read_address    (fit_read_address),
    .read_data       (sbuf_read_data),
    .fitting         (fitting),
    .tap_write       (fit_write),
    .tap             (fit_tap),
    .tap_round       (fit_round),
    .done            (fit_done),
    .forward_offset  (forward_offset),
    .backward_offset (backward_offset)
  );

  // Sample buffer reads and the sample of the next symbol
  logic [3:0][7:0] sample;

  always_ff @(posedge core_clock or negedge rst_n) begin
    if (!rst_n)
      sbuf_read_enable <= 1'b0;
    else
      sbuf_read_enable <= fitting ? fit_read_enable : sample_read;
  end

  always_ff @(posedge core_clock) begin
    if (fit_read_enable || sample_read)
      sbuf_read_address <= fitting ? fit_read_address : sample_address;
  end

  always_ff @(posedge core_clock) begin
    if (sample_load)
      sample <= sbuf_read_data;
  end

  // Decision, path metrics and survivors
  logic [7:0][17:0]     best_metric;
  logic [7:0][2:0]      best_state;
  logic [7:0][3:0][8:0] best_error;
  logic [17:0]          minimum;
  logic [17:0]          decided_minimum;
  logic [2:0]           decided_label;
  logic [3:0][8:0]      decided_error;
  logic [4:0][2:0]      decided_path;
  logic [2:0]           start_label;
  logic [4:0][2:0]      known;
  logic [3:0][2:0]      feedback_labels;
  logic [2:0]           known_label;
  logic [17:0]          low_metric;
  logic [17:0]          high_metric;
  logic [17:0]          scan_metric;

  dfse_decision u_decision (
    .clk             (core_clock),
    .scan_enable     (scan_enable),
    .commit          (commit),
    .metric          (best_metric),
    .error           (best_error),
    .minimum         (minimum),
    .decided_minimum (decided_minimum),
    .decided_label   (decided_label),
    .decided_error   (decided_error)
  );

  dfse_known u_known (
    .tsc         (tsc),
    .pass        (work_pass),
    .start_label (start_label),
    .known       (known)
  );

  // A new pass shifts its known symbols into the paths, farthest first
  assign known_label = known[3'd4 - 3'(work_step)];

  dfse_survivors u_survivors (
    .clk             (core_clock),
    .scan_enable     (scan_enable),
    .shift           (path_shift),
    .initialize      (path_initialize),
    .work_bank       (work_bank),
    .predecessor     (best_state),
    .known           (known_label),
    .decided_label   (decided_label),
    .decided_path    (decided_path),
    .feedback_bank   (chase_bank),
    .feedback_state  (chase_state),
    .feedback_labels (feedback_labels)
  );

  dfse_metrics #(
    .SPLIT (8 % LANES != 0)
  ) u_metrics (
    .clk         (core_clock),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .commit      (commit),
    .initialize  (initialize),
    .work_bank   (work_bank),
    .new_metric  (best_metric),
    .new_minimum (minimum),
    .start_label (start_label),
    .issue_bank  (issue_bank),
    .low_state   (transition[5:3]),
    .high_state  (transition[5:3] + 3'd1),
    .low_metric  (low_metric),
    .high_metric (high_metric),
    .scan_label  (scan_label),
    .scan_metric (scan_metric)
  );

  dfse_llr u_llr (
    .clk           (core_clock),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .llr_scale     (llr_scale),
    .scan          (scan),
    .scan_first    (scan_first),
    .scan_label    (scan_label),
    .scan_metric   (scan_metric),
    .decided_label (decided_label),
    .minimum       (decided_minimum),
    .convert       (convert),
    .convert_bit   (convert_bit),
    .finish        (finish),
    .pass          (work_pass),
    .symbol        (work_symbol),
    .llr_valid     (llr_valid),
    .llr_pass      (llr_pass),
    .llr_symbol    (llr_symbol),
    .llr_value     (llr_value)
  );

  // Taps and their product tables
  logic                       entry_write;
  logic [2:0]                 entry_position;
  logic                       entry_antenna;
  logic [3:0][10:0]           entry;
  logic [5:1][1:0][3:0][10:0] feedback_taps;
  logic [1:0][3:0][10:0]      newest_tap;

  dfse_taps u_taps (
    .clk            (core_clock),
    .scan_enable    (scan_enable),
    .work_step      (work_step),
    .work_bank      (work_bank),
    .work_commit    (work_commit),
    .offset         (work_offset),
    .backward       (work_backward),
    .outside        (work_outside),
    .lms_step       (lms_step),
    .decided_error  (decided_error),
    .decided_label  (decided_label),
    .decided_path   (decided_path),
    .fitting        (fitting),
    .fit_write      (fit_write),
    .fit_tap        (fit_tap),
    .fit_round      (fit_round),
    .entry_write    (entry_write),
    .entry_position (entry_position),
    .entry_antenna  (entry_antenna),
    .entry          (entry)
  );

  dfse_table u_table (
    .clk              (core_clock),
    .scan_enable      (scan_enable),
    .entry_write      (entry_write),
    .entry_position   (entry_position),
    .entry_antenna    (entry_antenna),
    .entry            (entry),
    .publish_feedback (publish_feedback),
    .publish_newest   (publish_newest),
    .feedback_taps    (feedback_taps),
    .newest_tap       (newest_tap)
  );

  // Feedback terms of the states in issue order
  logic [3:0][12:0] feedback_current;
  logic [3:0][12:0] feedback_following;

  dfse_feedback #(
    .HALF (HALF)
  ) u_feedback (
    .clk             (core_clock),
    .scan_enable     (scan_enable),
    .antenna         (feedback_antenna),
    .capture         (feedback_capture),
    .shift           (feedback_shift),
    .load            (feedback_load),
    .state           (feedback_state),
    .survivor        (feedback_labels),
    .position_active (feedback_position_active),
    .taps            (feedback_taps),
    .sample          (sample),
    .current         (feedback_current),
    .following       (feedback_following)
  );

  // Normalized path metrics of the states in issue, registered beside the lanes
  logic [17:0] lane_low_metric;
  logic [17:0] lane_high_metric;

  always_ff @(posedge core_clock) begin
    lane_low_metric <= low_metric;
    lane_high_metric <= high_metric;
  end

  // Branch metric lanes, transition t = 8 * predecessor + new state
  logic [LANES-1:0]           cost_valid;
  logic [LANES-1:0][2:0]      cost_state;
  logic [LANES-1:0][2:0]      cost_label;
  logic [LANES-1:0][18:0]     cost;
  logic [LANES-1:0][3:0][8:0] cost_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0] lane_transition;
    logic       low;
    logic       low_delayed;

    // With a lane count that divides 8, every lane works on the same predecessor
    assign lane_transition = transition + 7'(lane);
    assign low = (8 % LANES == 0) || lane_transition[5:3] == transition[5:3];

    always_ff @(posedge core_clock) low_delayed <= low;

    dfse_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_lane (
      .clk         (core_clock),
      .issue_valid (issue_valid && lane_transition < 7'd64),
      .issue_state (lane_transition[5:3]),
      .issue_label (lane_transition[2:0]),
      .feedback    (low ? feedback_current : feedback_following),
      .newest_tap  (newest_tap),
      .metric      (low_delayed ? lane_low_metric : lane_high_metric),
      .cost_valid  (cost_valid[lane]),
      .cost_state  (cost_state[lane]),
      .cost_label  (cost_label[lane]),
      .cost        (cost[lane]),
      .cost_error  (cost_error[lane])
    );
  end

  // Route each lane to the state it extends
  for (genvar state = 0; state < 8; state++) begin : g_acs
    logic            acs_valid;
    logic [2:0]      acs_state;
    logic [18:0]     acs_cost;
    logic [3:0][8:0] acs_error;

    if (8 % LANES == 0) begin : g_fixed
      // State q is only ever fed by lane q mod LANES
      localparam int LANE = state % LANES;

      assign acs_valid = cost_valid[LANE] && cost_label[LANE] == 3'(state);
      assign acs_state = cost_state[LANE];
      assign acs_cost = cost[LANE];
      assign acs_error = cost_error[LANE];
    end else begin : g_routed
      always_comb begin
        acs_valid = 1'b0;
        acs_state = '0;
        acs_cost = '0;
        acs_error = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (cost_valid[lane] && cost_label[lane] == 3'(state)) begin
            acs_valid = 1'b1;
            acs_state = acs_state | cost_state[lane];
            acs_cost = acs_cost | cost[lane];
            acs_error = acs_error | cost_error[lane];
          end
        end
      end
    end

    dfse_acs u_acs (
      .clk         (core_clock),
      .scan_enable (scan_enable),
      .cost_valid  (acs_valid),
      .cost_state  (acs_state),
      .cost        (acs_cost),
      .cost_error  (acs_error),
      .best_metric (best_metric[state]),
      .best_state  (best_state[state]),
      .best_error  (best_error[state])
    );
  end

endmodule

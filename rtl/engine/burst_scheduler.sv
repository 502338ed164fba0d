// Burst scheduler

module burst_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_begin,
  input  logic        loaded,
  input  logic        aborted,
  input  logic        load_half,
  input  logic [11:0] load_tag,
  input  logic [3:0]  lms_step,
  input  logic [3:0]  llr_scale,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        burst_finished,
  output logic        free_half,
  output logic        start,
  output logic        start_half,
  output logic [2:0]  start_tsc,
  output logic [3:0]  start_lms_step,
  output logic [3:0]  start_llr_scale,
  output logic [8:0]  burst_tag,
  output logic        sample_credit
);

  typedef enum logic [1:0] {
    FREE,
    LOADING,
    QUEUED,
    EQUALIZING
  } half_state_t;

  half_state_t half_state [2];
  logic [11:0] half_tag [2];
  logic        first_queued;
  logic        running;
  logic [1:0]  queued;
  logic        next_half;
  logic        launch;
  logic        abort_free;
  logic        done_free;
  logic [1:0]  credits;
  logic [1:0]  credit_total;

  // Choose halves for loading and equalization
  assign free_half = half_state[0] != FREE;
  assign queued[0] = half_state[0] == QUEUED;
  assign queued[1] = half_state[1] == QUEUED;
  assign next_half = queued == 2'b11 ? first_queued : queued[1];
  assign launch    = queued != 2'b00 && !running && !core_busy;

  assign abort_free = aborted && half_state[load_half] == LOADING;
  assign done_free  = core_done && half_state[start_half] == EQUALIZING;

  // Track each half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state[0] <= FREE;
      half_state[1] <= FREE;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (load_begin && free_half == 1'(index)) begin
          half_state[index] <= LOADING;
        end
        if (aborted && load_half == 1'(index) && half_state[index] == LOADING) begin
          half_state[index] <= FREE;
        end
        if (loaded && load_half == 1'(index) && half_state[index] == LOADING) begin
          half_state[index] <= QUEUED;
        end
        if (launch && next_half == 1'(index)) begin
          half_state[index] <= EQUALIZING;
        end
        if (done_free && start_half == 1'(index)) begin
          half_state[index] <= FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loaded) begin
      half_tag[load_half] <= load_tag;
    end
  end

  // Remember which queued half completed first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_queued <= 1'b0;
    end else if (loaded) begin
      first_queued <= queued[!load_half] ? !load_half : load_half;
    end
  end

  // Start the core and latch the burst's settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start   <= 1'b0;
      running <= 1'b0;
    end else begin
      start <= launch;
      if (launch) begin
        running <= 1'b1;
      end else if (burst_finished) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      start_half      <= next_half;
      start_tsc       <= half_tag[next_half][11:9];
      start_lms_step  <= lms_step;
      start_llr_scale <= llr_scale;
      burst_tag       <= half_tag[next_half][8:0];
    end
  end

  // Return one credit per cycle, holding any second one
  assign credit_total = credits + {1'b0, abort_free} + {1'b0, done_free};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits       <= '0;
      sample_credit <= 1'b0;
    end else begin
      sample_credit <= credit_total != 2'd0;
      credits       <= credit_total - {1'b0, credit_total != 2'd0};
    end
  end

endmodule

// Engine BIST port

module engine_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_run,
  input  logic       mbist_start,
  output logic       mbist_done,
  output logic [1:0] mbist_fail,
  output logic       bist_run,
  output logic       bist_start,
  output logic       memory_clock_open,
  input  logic       sample_done,
  input  logic       sample_fail,
  input  logic       llr_done,
  input  logic       llr_fail
);

  logic [2:0] run_delay;
  logic       start_pending;

  // Register the controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_run   <= 1'b0;
      bist_start <= 1'b0;
      run_delay  <= '0;
    end else begin
      bist_run   <= mbist_run;
      bist_start <= mbist_start;
      run_delay  <= {run_delay[1:0], bist_run};
    end
  end

  // Keep the memory clocks open for three cycles after bist_run falls,
  // because the collars need three edges to hand the macros back.
  assign memory_clock_open = bist_run || run_delay != '0;

  // Hide the old result until both collars have restarted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (mbist_start) begin
      start_pending <= 1'b1;
    end else if (!sample_done && !llr_done) begin
      start_pending <= 1'b0;
    end
  end

  // Register the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else if (mbist_start || start_pending) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= sample_done && llr_done;
      mbist_fail <= {llr_fail, sample_fail};
    end
  end

endmodule

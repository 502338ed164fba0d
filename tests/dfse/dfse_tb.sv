// DFSE core unit testbench
`timescale 1ns/1ps

module dfse_tb;

  parameter int LANES = 4;

  localparam int BEATS = 150;
  localparam int TRIPLES = 232;
  localparam int RECORD = 1 + BEATS + TRIPLES;
  localparam int MAXIMUM_BURSTS = 1024;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.2735 clk = ~clk;

  logic        start = 1'b0;
  logic        start_half = 1'b0;
  logic [2:0]  start_tsc = '0;
  logic [3:0]  start_lms_step = '0;
  logic [3:0]  start_llr_scale = '0;
  logic        busy;
  logic        done;
  logic        stall = 1'b0;
  logic        sbuf_read_enable;
  logic [8:0]  sbuf_read_address;
  logic [31:0] sbuf_read_data;
  logic        llr_valid;
  logic [1:0]  llr_pass;
  logic [7:0]  llr_symbol;
  logic [23:0] llr_value;

  dfse_core #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (1'b0),
    .start             (start),
    .start_half        (start_half),
    .start_tsc         (start_tsc),
    .start_lms_step    (start_lms_step),
    .start_llr_scale   (start_llr_scale),
    .busy              (busy),
    .done              (done),
    .stall             (stall),
    .sbuf_read_enable  (sbuf_read_enable),
    .sbuf_read_address (sbuf_read_address),
    .sbuf_read_data    (sbuf_read_data),
    .llr_valid         (llr_valid),
    .llr_pass          (llr_pass),
    .llr_symbol        (llr_symbol),
    .llr_value         (llr_value)
  );

  // Model the sample buffer: data two cycles after the read, held until the next
  logic [31:0] memory [512];
  logic        read_pending = 1'b0;
  logic [31:0] read_stage;

  always_ff @(posedge clk) begin
    read_pending <= sbuf_read_enable;
    if (sbuf_read_enable)
      read_stage <= memory[sbuf_read_address];
    if (read_pending)
      sbuf_read_data <= read_stage;
  end

  logic [39:0] vectors [RECORD * MAXIMUM_BURSTS];
  logic [23:0] expected [4][BEATS];
  bit          seen [4][BEATS];
  int          inward_last = 2;
  int          errors = 0;
  int          received = 0;
  int          stall_percent = 0;
  int          pulses_in_stall = 0;
  int          cycle = 0;
  int          last_pulse = -100;
  int          start_cycle = 0;
  int          done_cycle = 0;
  bit          checking = 1'b0;

  task automatic report(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("dfse_tb: cycle %0d ERROR %s", cycle, message);
  endtask

  // Count cycles and time the burst from start to done
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (start)
      start_cycle <= cycle;
    if (done)
      done_cycle <= cycle;
  end

  // Stall at random when asked to, and count the pulses that follow its rise
  always_ff @(posedge clk) begin
    if (stall_percent != 0)
      stall <= ($urandom % 100) < stall_percent;
    if (!stall)
      pulses_in_stall <= 0;
    else if (llr_valid)
      pulses_in_stall <= pulses_in_stall + 1;
  end

  // Keep the reads in the burst's half and inside the burst
  always_ff @(posedge clk) begin
    if (checking && sbuf_read_enable
        && (sbuf_read_address[8] != start_half || sbuf_read_address[7:0] >= 8'(BEATS)))
      report($sformatf("read of word %0d outside the burst", sbuf_read_address));
  end

  // Compare each triple with the model's
  always_ff @(posedge clk) begin
    if (checking && llr_valid) begin
      received <= received + 1;
      last_pulse <= cycle;
      if (cycle - last_pulse < 4)
        report($sformatf("llr_valid pulses %0d cycles apart", cycle - last_pulse));
      if (stall && pulses_in_stall >= 1)
        report("second llr_valid pulse after stall rose");

      // Pass 2 must come in burst order, after all of pass 1, and pass 4 after all of pass 3
      if (llr_pass == 2'd1) begin
        if (int'(llr_symbol) != inward_last + 1)
          report($sformatf("pass 2 symbol %0d after symbol %0d", llr_symbol, inward_last));
        inward_last = llr_symbol;
      end
      if (llr_pass == 2'd1 || llr_pass == 2'd3) begin
        for (int symbol = 3; symbol < BEATS - 5; symbol++) begin
          if ((symbol <= 60 || symbol >= 87) && symbol <= 144
              && !seen[llr_pass - 2'd1][symbol] && ((llr_pass == 2'd1) == (symbol <= 60)))
            report($sformatf("pass %0d symbol %0d before pass %0d symbol %0d", llr_pass + 1, llr_symbol,
                             llr_pass, symbol));
        end
      end
      if (llr_symbol >= 8'(BEATS))
        report($sformatf("pass %0d symbol %0d out of range", llr_pass + 1, llr_symbol));
      else if (seen[llr_pass][llr_symbol])
        report($sformatf("pass %0d symbol %0d given twice", llr_pass + 1, llr_symbol));
      else if (llr_value !== expected[llr_pass][llr_symbol])
        report($sformatf("pass %0d symbol %0d gave %06h, model %06h", llr_pass + 1, llr_symbol, llr_value,
                         expected[llr_pass][llr_symbol]));
      if (llr_symbol < 8'(BEATS))
        seen[llr_pass][llr_symbol] = 1'b1;
    end
  end

  initial begin
    string      path;
    int         count;
    int         base;
    int         first_cycles;
    int         burst_errors;
    logic [39:0] header;

    if (!$value$plusargs("vectors=%s", path))
      path = "bursts.hex";
    if (!$value$plusargs("count=%d", count))
      count = 1;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (count > MAXIMUM_BURSTS)
      count = MAXIMUM_BURSTS;
    $readmemh(path, vectors, 0, RECORD * count - 1);
    $display("dfse_tb: %0d lanes, %0d bursts from %s, stall %0d%%", LANES, count, path, stall_percent);

    // Release reset
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    checking = 1'b1;
    first_cycles = 0;

    for (int burst = 0; burst < count; burst++) begin
      base = burst * RECORD;
      header = vectors[base];
      burst_errors = errors;

      // Load the burst into its half and random words elsewhere
      for (int word = 0; word < 512; word++)
        memory[word] = $urandom;
      for (int beat = 0; beat < BEATS; beat++)
        memory[256 * header[12] + beat] = vectors[base + 1 + beat][31:0];
      foreach (seen[pass, symbol])
        seen[pass][symbol] = 1'b0;
      inward_last = 2;
      for (int entry = 0; entry < TRIPLES; entry++)
        expected[vectors[base + 1 + BEATS + entry][33:32]][vectors[base + 1 + BEATS + entry][31:24]]
          = vectors[base + 1 + BEATS + entry][23:0];
      received = 0;

      // Start the core with the burst's settings, then scramble them
      start <= 1'b1;
      start_half <= header[12];
      start_tsc <= header[2:0];
      start_lms_step <= header[7:4];
      start_llr_scale <= header[11:8];
      @(posedge clk);
      start <= 1'b0;
      start_tsc <= 3'($urandom);
      start_lms_step <= 4'($urandom);
      start_llr_scale <= 4'($urandom);

      // Check the offsets when the fit ends
      do @(posedge clk); while (!dut.fit_done);
      @(posedge clk);
      if (dut.forward_offset !== header[18:16] || dut.backward_offset !== header[22:20])
        report($sformatf("offsets %0d and %0d, model %0d and %0d", dut.forward_offset, dut.backward_offset,
                         header[18:16], header[22:20]));

      // Wait for done and check the burst
      do @(posedge clk); while (!done);
      @(posedge clk);
      if (busy)
        report("busy after done");
      if (received != TRIPLES)
        report($sformatf("%0d triples instead of %0d", received, TRIPLES));
      if (stall_percent == 0) begin
        if (burst == 0)
          first_cycles = done_cycle - start_cycle;
        else if (done_cycle - start_cycle != first_cycles)
          report($sformatf("burst took %0d cycles, the first %0d", done_cycle - start_cycle, first_cycles));
      end
      $display("dfse_tb: burst %0d, tsc %0d, step %0d, scale %0d, half %0d, %0d cycles, %0d errors", burst,
               header[2:0], header[7:4], header[11:8], header[12], done_cycle - start_cycle, errors - burst_errors);
      repeat ($urandom % 4) @(posedge clk);
    end

    if (errors == 0)
      $display("dfse_tb: PASS");
    else
      $display("dfse_tb: FAIL, %0d errors", errors);
    $finish;
  end

  // End a run that hangs
  initial begin
    #1s;
    $display("dfse_tb: FAIL, timeout");
    $finish;
  end

endmodule

// Sample stream source

module stream_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic        tvalid,
  input  logic        tready,
  output logic [31:0] tdata,
  output logic        tlast,
  output logic [8:0]  tuser
);

  import bench_pkg::*;

  // A test sets closed while the block must take no beat, and checks on
  // reopening that the first beat taken meanwhile came late enough.
  bit closed = 1'b0;
  longint unsigned early_beat = 0;
  longint unsigned closed_at = 0;

  longint unsigned accepted_beats = 0;
  longint unsigned last_accept = 0;
  logic tready_s = 1'b0;
  int waiting = 0;
  int longest_wait = 0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = '0;
  end

  // Sample before each rising edge
  always @(negedge clk) begin
    #(clk_period_ns / 2.0 - SAMPLE_NS);
    tready_s = tready;
    if (tvalid && !tready) begin
      waiting++;
      if (waiting > longest_wait) begin
        longest_wait = waiting;
      end
    end else begin
      waiting = 0;
    end

    if (tvalid && tready) begin
      accepted_beats++;
      last_accept = cycle + 1;
      if (closed && early_beat == 0) begin
        early_beat = cycle + 1;
      end
    end
  end

  function automatic void close();
    closed = 1'b1;
    closed_at = cycle;
    early_beat = 0;
  endfunction

  function automatic void reopen(input longint unsigned earliest, input string cause);
    if (closed && early_beat != 0 && early_beat < earliest) begin
      fail($sformatf("s_axis took a beat in cycle %0d, before %s in cycle %0d", early_beat, cause, earliest));
    end
    closed = 1'b0;
  endfunction

  task automatic step(inout bit aborted);
    if (!aborted) begin
      @(posedge clk or negedge rst_n);
      if (rst_n) begin
        #(DRIVE_NS);
      end
      if (!rst_n) begin
        aborted = 1'b1;
        tvalid = 1'b0;
      end
    end
  endtask

  // Send one burst of the loaded case
  // A burst that follows another in the same process starts on the edge that took the last beat.
  task automatic send_burst(input int id, input int gap_mode, input bit aligned, output bit aborted);
    int first = burst_first[id];
    int length = burst_length[id];
    int idle;
    logic [63:0] beat;
    aborted = 1'b0;

    if (!aligned) begin
      step(aborted);
    end
    for (int i = 0; i < length && !aborted; i++) begin
      beat = case_in[first + i];
      idle = 0;
      if (gap_mode == GAP_CASE) begin
        idle = int'(beat[63:48]);
      end else if (gap_mode == GAP_RANDOM && random_range(0, 15) == 0) begin
        idle = random_range(1, 4);
      end

      if (idle > 0) begin
        tvalid = 1'b0;
        repeat (idle) begin
          step(aborted);
        end
        if (aborted) break;
      end

      tvalid = 1'b1;
      tdata = beat[31:0];
      tlast = beat[41];
      tuser = beat[40:32];
      do begin
        step(aborted);
      end while (!aborted && !tready_s);
      if (aborted) break;

      if (beat[41] && burst_good[id]) begin
        pending.push_back('{id: id, last_in: cycle});
      end
    end
  endtask

  task automatic send(input int id, input int gap_mode, output bit aborted);
    send_burst(id, gap_mode, 1'b0, aborted);
    if (!aborted) begin
      tvalid = 1'b0;
    end
  endtask

  // Send a list of bursts, each starting right after the previous
  task automatic send_list(input int ids [$], input int gap_mode, output bit aborted);
    aborted = 1'b0;
    foreach (ids[i]) begin
      send_burst(ids[i], gap_mode, i > 0, aborted);
      if (aborted) break;
    end
    if (!aborted) begin
      tvalid = 1'b0;
    end
  endtask

endmodule

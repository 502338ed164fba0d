// LLR stream sink and scoreboard

module stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tvalid,
  output logic        tready,
  input  logic [31:0] tdata,
  input  logic        tlast,
  input  logic [8:0]  tuser
);

  import bench_pkg::*;

  int ready_mode = READY_HIGH;
  int word = 0;
  int wrong_words = 0;
  longint unsigned taken_beats = 0;
  int stall = 0;
  bit waiting = 1'b0;
  logic [41:0] offered = '0;

  initial begin
    tready = 1'b1;
  end

  always @(negedge rst_n) begin
    waiting = 1'b0;
  end

  // Sample before each rising edge
  always @(negedge clk) begin
    #(clk_period_ns / 2.0 - SAMPLE_NS);
    if (rst_n) begin
      if (waiting && (!tvalid || {tlast, tuser, tdata} !== offered)) begin
        fail($sformatf("m_axis dropped or changed a beat before it was taken (was 0x%011h)", offered));
      end
      waiting = tvalid && !tready;
      offered = {tlast, tuser, tdata};
      if (tvalid && tready) begin
        take();
      end
    end
  end

  // Choose the next ready after each rising edge
  always @(posedge clk) begin
    #(DRIVE_NS);
    case (ready_mode)
      READY_HIGH: tready = 1'b1;
      READY_LOW: tready = 1'b0;
      default: begin
        if (stall > 0) begin
          stall--;
          tready = 1'b0;
        end else if (random_range(0, 999) == 0) begin
          stall = random_range(500, 3000);
          tready = 1'b0;
        end else if (random_range(0, 99) == 0) begin
          stall = random_range(10, 200);
          tready = 1'b0;
        end else begin
          tready = random_range(0, 2) != 0;
        end
      end
    endcase
  end

  // Compare a beat with the model's word for the oldest burst pending
  function automatic void take();
    logic [63:0] expected;
    taken_beats++;
    if (pending.size() == 0) begin
      fail($sformatf("m_axis beat 0x%08h tuser 0x%03h tlast %b with no burst pending", tdata, tuser, tlast));
      return;
    end

    expected = case_out[burst_output[pending[0].id] + word];
    if (tdata !== expected[31:0] || tuser !== expected[40:32] || tlast !== expected[41]) begin
      if (wrong_words == 0) begin
        note($sformatf("burst %0d word %0d: tdata 0x%08h tuser 0x%03h tlast %b, model 0x%08h 0x%03h %b",
                       pending[0].id, word, tdata, tuser, tlast, expected[31:0], expected[40:32], expected[41]));
      end
      wrong_words++;
    end

    if (word == BURST_WORDS - 1 || tlast) begin
      if (wrong_words > 0) begin
        fail($sformatf("burst %0d: %0d of its words differ from the model", pending[0].id, wrong_words));
      end
      finished.push_back('{id: pending[0].id, last_in: pending[0].last_in, last_out: cycle + 1});
      void'(pending.pop_front());
      word = 0;
      wrong_words = 0;
    end else begin
      word++;
    end
  endfunction

  // Forget the bursts that a core reset lost
  // A burst cut by the reset still reports the wrong words taken before it.
  function automatic void flush();
    if (wrong_words > 0) begin
      fail($sformatf("burst %0d: %0d of its first %0d words differ from the model before a reset",
                     pending[0].id, wrong_words, word));
    end
    pending.delete();
    word = 0;
    wrong_words = 0;
  endfunction

endmodule

// LLR collector

module llr_collector (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       word_valid,
  input  logic [3:0][31:0] word_data,
  input  logic [3:0]       word_last,
  input  logic [3:0][8:0]  word_tag,
  output logic [3:0]       word_ready,

  input  logic             burst_accepted,

  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [31:0]      m_axis_tdata,
  output logic             m_axis_tlast,
  output logic [8:0]       m_axis_tuser,

  output logic             quiet,
  output logic             bursts_pending,

  input  logic             bist_run,
  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail
);

  localparam int QUEUE_DEPTH = 4;
  localparam int OUTPUT_DEPTH = 3;
  localparam logic [6:0] REGION_WORDS = 7'd64;
  localparam logic [6:0] LAST_WORD = 7'd69;

  // engine lanes
  logic [3:0][31:0]     queue_head;
  logic [3:0][2:0]      queue_count;
  logic [3:0]           queue_pop;
  logic [3:0]           first_word;
  logic [3:0][1:0][8:0] tag_store;
  logic [3:0]           tag_write_pointer;
  logic [3:0]           tag_read_pointer;
  logic [3:0][5:0]      region_write_pointer;
  logic [3:0][5:0]      region_read_pointer;
  logic [3:0][6:0]      region_count;
  logic [3:0]           region_empty;
  logic [3:0]           region_full;
  logic [3:0]           region_write;
  logic [3:0]           region_read;
  logic [3:0][2:0]      ready_history;
  logic [3:0]           ready_next;
  logic [3:0]           ready_if_pop;
  logic [3:0]           ready_if_hold;

  // order and output
  logic [1:0]  head;
  logic [6:0]  head_words;
  logic [1:0]  priority_engine;
  logic [1:0]  read_pipe;
  logic [1:0]  read_last_pipe;
  logic [1:0][8:0] read_tag_pipe;
  logic [31:0] buffer_read_data;
  logic [4:0]  bursts_held;

  logic [2:0]  output_count;
  logic [41:0] output_head;
  logic [41:0] output_push_data;
  logic        output_push;
  logic        output_pop;
  logic [2:0]  output_reserved;
  logic        output_room;

  logic        head_direct;
  logic        bypass;
  logic        bypass_pipe;
  logic [41:0] bypass_data_pipe;
  logic        read_issue;
  logic        issue;
  logic        issue_last;
  logic [8:0]  head_tag;
  logic [3:0]  candidate;
  logic        grant;
  logic [1:0]  grant_engine;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [31:0] write_data;
  logic        burst_delivered;

  // queue each engine's words
  for (genvar e = 0; e < 4; e++) begin : lane
    word_queue #(
      .WIDTH (32),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (word_valid[e]),
      .push_data (word_data[e]),
      .pop       (queue_pop[e]),
      .head_data (queue_head[e]),
      .count     (queue_count[e])
    );
  end

  // keep the tag of each burst from its first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word        <= '1;
      tag_store         <= '0;
      tag_write_pointer <= '0;
      tag_read_pointer  <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (word_valid[e]) begin
          first_word[e] <= word_last[e];
        end
        if (word_valid[e] && first_word[e]) begin
          tag_store[e][tag_write_pointer[e]] <= word_tag[e];
          tag_write_pointer[e]               <= !tag_write_pointer[e];
        end
        if (issue && issue_last && head == e[1:0]) begin
          tag_read_pointer[e] <= !tag_read_pointer[e];
        end
      end
    end
  end

  assign head_tag = tag_store[head][tag_read_pointer[head]];

  // choose where the head engine's next word comes from
  assign output_reserved = output_count + {2'b00, read_pipe[0]} + {2'b00, read_pipe[1]} + {2'b00, bypass_pipe};
  assign output_room     = output_reserved < 3'(OUTPUT_DEPTH);
  assign head_direct     = region_empty[head] && read_pipe == 2'b00;
  assign bypass          = queue_count[head] != 3'd0 && head_direct && output_room;
  assign read_issue      = !region_empty[head] && output_room;
  assign issue           = bypass || read_issue;
  assign issue_last      = head_words == LAST_WORD;

  // Store one word per cycle, in turn. The head engine's words wait in
  // their queue while they can go straight out, which keeps the output
  // room out of the arbitration path.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      candidate[e] = queue_count[e] != 3'd0 && !region_full[e] && !(head_direct && head == e[1:0]);
    end
    grant        = 1'b0;
    grant_engine = priority_engine;
    for (int i = 3; i >= 0; i--) begin
      if (candidate[priority_engine + i[1:0]]) begin
        grant        = 1'b1;
        grant_engine = priority_engine + i[1:0];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      queue_pop[e] = (bypass && head == e[1:0]) || (grant && grant_engine == e[1:0]);
    end
  end

  assign write_address = {grant_engine, region_write_pointer[grant_engine]};
  assign write_data    = queue_head[grant_engine];
  assign read_address  = {head, region_read_pointer[head]};

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      region_write[e] = grant && grant_engine == e[1:0];
      region_read[e]  = read_issue && head == e[1:0];
    end
  end

  // keep the region flags as registers to shorten the arbitration path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_write_pointer <= '0;
      region_read_pointer  <= '0;
      region_count         <= '0;
      region_empty         <= '1;
      region_full          <= '0;
      priority_engine      <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (region_write[e]) begin
          region_write_pointer[e] <= region_write_pointer[e] + 6'd1;
        end
        if (region_read[e]) begin
          region_read_pointer[e] <= region_read_pointer[e] + 6'd1;
        end
        if (region_write[e] && !region_read[e]) begin
          region_count[e] <= region_count[e] + 7'd1;
          region_empty[e] <= 1'b0;
          region_full[e]  <= region_count[e] == REGION_WORDS - 7'd1;
        end else if (region_read[e] && !region_write[e]) begin
          region_count[e] <= region_count[e] - 7'd1;
          region_empty[e] <= region_count[e] == 7'd1;
          region_full[e]  <= 1'b0;
        end
      end
      if (grant) begin
        priority_engine <= grant_engine + 2'd1;
      end
    end
  end

  sram_2p_256x32 u_reorder (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (grant),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_issue),
    .read_address  (read_address),
    .read_data     (buffer_read_data),
    .bist_run      (bist_run),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // advance the head after its 70th word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head           <= '0;
      head_words     <= '0;
      read_pipe      <= '0;
      read_last_pipe <= '0;
      read_tag_pipe  <= '0;
    end else begin
      if (issue) begin
        head_words <= issue_last ? 7'd0 : head_words + 7'd1;
        if (issue_last) begin
          head <= head + 2'd1;
        end
      end
      read_pipe        <= {read_pipe[0], read_issue};
      read_last_pipe   <= {read_last_pipe[0], read_issue && issue_last};
      read_tag_pipe[0] <= head_tag;
      read_tag_pipe[1] <= read_tag_pipe[0];
    end
  end

  // Register a bypassed word before the output queue. The head engine's
  // selection and the queue's write decode together missed the clock by
  // 2.3 ns at the top, and a bypass needs no read in flight, so the
  // registered word never meets a buffer read at the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_pipe      <= 1'b0;
      bypass_data_pipe <= '0;
    end else begin
      bypass_pipe <= bypass;
      if (bypass) begin
        bypass_data_pipe <= {issue_last, head_tag, queue_head[head]};
      end
    end
  end

  // queue words for the port
  assign output_push      = bypass_pipe || read_pipe[1];
  assign output_push_data = bypass_pipe ? bypass_data_pipe
                                        : {read_last_pipe[1], read_tag_pipe[1], buffer_read_data};
  assign output_pop       = output_count != 3'd0 && (!m_axis_tvalid || m_axis_tready);

  word_queue #(
    .WIDTH (42),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (output_push),
    .push_data (output_push_data),
    .pop       (output_pop),
    .head_data (output_head),
    .count     (output_count)
  );

  // output port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= '0;
      m_axis_tdata  <= '0;
    end else if (output_pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast  <= output_head[41];
      m_axis_tuser  <= output_head[40:32];
      m_axis_tdata  <= output_head[31:0];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // Lower ready early enough that every word still on its way finds room:
  // a word reaches the queue four cycles after ready was seen high.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      ready_if_hold[e] = {1'b0, queue_count[e]} + {3'd0, word_valid[e]}
                         + {3'd0, word_ready[e]} + {3'd0, ready_history[e][0]}
                         + {3'd0, ready_history[e][1]} + {3'd0, ready_history[e][2]}
                         < 4'(QUEUE_DEPTH);
      ready_if_pop[e]  = {1'b0, queue_count[e]} + {3'd0, word_valid[e]}
                         + {3'd0, word_ready[e]} + {3'd0, ready_history[e][0]}
                         + {3'd0, ready_history[e][1]} + {3'd0, ready_history[e][2]}
                         < 4'(QUEUE_DEPTH + 1);
      ready_next[e]    = queue_pop[e] ? ready_if_pop[e] : ready_if_hold[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ready    <= '0;
      ready_history <= '0;
    end else begin
      word_ready <= ready_next;
      for (int e = 0; e < 4; e++) begin
        ready_history[e] <= {ready_history[e][1:0], word_ready[e]};
      end
    end
  end

  // count accepted bursts not yet delivered
  assign burst_delivered = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_held <= '0;
    end else begin
      bursts_held <= bursts_held + {4'd0, burst_accepted} - {4'd0, burst_delivered};
    end
  end

  assign bursts_pending = bursts_held != 5'd0;
  assign quiet = queue_count == '0 && region_empty == 4'b1111 && output_count == 3'd0
                 && read_pipe == 2'b00 && !bypass_pipe && !m_axis_tvalid;

endmodule

// Sample dispatcher

module sample_dispatcher (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [31:0]      s_axis_tdata,
  input  logic             s_axis_tlast,
  input  logic [8:0]       s_axis_tuser,

  input  logic             enable,
  input  logic             hold,
  input  logic [39:0][2:0] tsc_table,

  output logic [3:0]       bus_valid,
  output logic [3:0]       bus_abort,
  output logic [31:0]      bus_data,
  output logic             bus_last,
  output logic [11:0]      bus_tag,
  input  logic [3:0]       sample_credit,

  output logic             burst_accepted,
  output logic [15:0]      dropped_count,
  output logic [31:0]      accepted_count,
  output logic             input_open,
  output logic             quiet,

  input  logic             bist_run,
  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail
);

  localparam logic [7:0] LAST_INDEX = 8'd149;
  localparam logic [5:0] CARRIERS = 6'd40;
  localparam logic [1:0] SLOTS = 2'd3;

  // port registers
  logic        ready_q;
  logic        port_in_burst;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic [8:0]  beat_user;

  // burst being processed
  logic        in_burst;
  logic [7:0]  beat_index;
  logic        cut_mode;
  logic        staged_mode;
  logic [1:0]  burst_engine;
  logic        burst_bad;
  logic [1:0]  next_engine;

  // staging slots
  logic [1:0]       slots_reserved;
  logic [1:0]       slots_committed;
  logic [1:0]       write_slot;
  logic [1:0]       head_slot;
  logic [2:0][1:0]  slot_engine;
  logic [2:0][11:0] slot_tag;
  logic [11:0]      burst_tag;

  // staging writes
  logic        stage_write;
  logic [8:0]  stage_write_address;
  logic [31:0] stage_write_data;

  // drain
  logic        draining;
  logic [7:0]  drain_index;
  logic [1:0]  drain_engine;
  logic [11:0] drain_tag;
  logic [1:0]  read_pipe;
  logic [1:0]  read_last_pipe;
  logic [31:0] stage_read_data;

  // credits
  logic [3:0][1:0] credit;

  logic        port_take;
  logic        port_first;
  logic        port_in_burst_next;
  logic [1:0]  slot_release;
  logic [2:0]  reserved_next;
  logic        ready_next;

  logic        first_beat;
  logic [7:0]  index_now;
  logic        carrier_bad;
  logic [2:0]  tsc;
  logic [1:0]  target;
  logic        staging_quiet;
  logic        target_has_credit;
  logic        start_cut;
  logic        start_staged;
  logic        start_dropped;
  logic        mode_cut;
  logic        mode_staged;
  logic        mode_bad;
  logic        early_last;
  logic        late_last;
  logic        burst_end;
  logic        well_formed;
  logic        send_beat;
  logic        send_abort;
  logic        release_at_start;
  logic        release_at_end;
  logic        commit;

  logic        drain_start;
  logic        drain_finish;
  logic [1:0]  head_engine;

  logic [3:0]  credit_spend;
  logic        spend_now;
  logic [1:0]  spend_engine;

  logic [8:0]  write_base;
  logic [8:0]  read_base;

  // accept beats at the port
  assign port_take          = s_axis_tvalid && ready_q;
  assign port_first         = port_take && !port_in_burst;
  assign port_in_burst_next = port_take ? !s_axis_tlast : port_in_burst;
  assign reserved_next      = {1'b0, slots_reserved} + {2'b00, port_first} - {1'b0, slot_release};

  // Close only between bursts, and open only with a slot free for a burst that must wait.
  assign ready_next    = port_in_burst_next || (enable && !hold && reserved_next < {1'b0, SLOTS});
  assign s_axis_tready = ready_q;
  assign input_open    = enable && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      port_in_burst  <= 1'b0;
      beat_valid     <= 1'b0;
      slots_reserved <= '0;
    end else begin
      ready_q        <= ready_next;
      port_in_burst  <= port_in_burst_next;
      beat_valid     <= port_take;
      slots_reserved <= reserved_next[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
      beat_user <= s_axis_tuser;
    end
  end

  // classify the first beat
  assign first_beat        = !in_burst;
  assign index_now         = first_beat ? 8'd0 : beat_index;
  assign carrier_bad       = beat_user[5:0] >= CARRIERS;
  assign tsc               = carrier_bad ? 3'd0 : tsc_table[beat_user[5:0]];
  assign target            = next_engine;
  assign staging_quiet     = slots_committed == 2'd0 && !draining && read_pipe == 2'b00;
  assign target_has_credit = credit[target] != 2'd0;
  assign start_dropped     = carrier_bad || beat_last;
  assign start_cut         = !start_dropped && staging_quiet && target_has_credit;
  assign start_staged      = !start_dropped && !start_cut;

  assign mode_cut    = first_beat ? start_cut : cut_mode;
  assign mode_staged = first_beat ? start_staged : staged_mode;
  assign mode_bad    = first_beat ? start_dropped : burst_bad;

  // check the length
  assign early_last  = beat_last && index_now != LAST_INDEX;
  assign late_last   = !beat_last && index_now == LAST_INDEX;
  assign burst_end   = beat_valid && beat_last;
  assign well_formed = burst_end && !mode_bad && index_now == LAST_INDEX;

  // forward through, or abort what was forwarded
  assign send_beat  = beat_valid && mode_cut && !mode_bad && !early_last && !late_last;
  assign send_abort = beat_valid && mode_cut && !mode_bad && !first_beat && (early_last || late_last);

  assign release_at_start = beat_valid && first_beat && !start_staged;
  assign release_at_end   = burst_end && mode_staged && !well_formed;
  assign commit           = well_formed && mode_staged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst     <= 1'b0;
      beat_index   <= '0;
      cut_mode     <= 1'b0;
      staged_mode  <= 1'b0;
      burst_bad    <= 1'b0;
      burst_engine <= '0;
      burst_tag    <= '0;
      next_engine  <= '0;
    end else if (beat_valid) begin
      in_burst    <= !beat_last;
      beat_index  <= index_now == LAST_INDEX + 8'd1 ? index_now : index_now + 8'd1;
      cut_mode    <= mode_cut;
      staged_mode <= mode_staged;
      burst_bad   <= mode_bad || early_last || late_last;
      if (first_beat) begin
        burst_engine <= target;
        burst_tag    <= {tsc, beat_user};
      end
      if (well_formed) begin
        next_engine <= next_engine + 2'd1;
      end
    end
  end

  // count bursts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_accepted <= 1'b0;
      accepted_count <= '0;
      dropped_count  <= '0;
    end else begin
      burst_accepted <= well_formed;
      if (well_formed) begin
        accepted_count <= accepted_count + 32'd1;
      end
      if (burst_end && !well_formed && dropped_count != 16'hffff) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  // write waiting bursts to their slot
  always_comb begin
    case (write_slot)
      2'd1:    write_base = 9'd150;
      2'd2:    write_base = 9'd300;
      default: write_base = 9'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
    end else begin
      stage_write <= beat_valid && mode_staged && !mode_bad && !early_last && index_now <= LAST_INDEX;
    end
  end

  always_ff @(posedge clk) begin
    stage_write_address <= write_base + {1'b0, index_now};
    stage_write_data    <= beat_data;
  end

  // keep the slot order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot      <= '0;
      head_slot       <= '0;
      slots_committed <= '0;
      slot_engine     <= '0;
      slot_tag        <= '0;
    end else begin
      if (commit) begin
        slot_engine[write_slot] <= burst_engine;
        slot_tag[write_slot]    <= burst_tag;
        write_slot              <= write_slot == SLOTS - 2'd1 ? 2'd0 : write_slot + 2'd1;
      end
      if (drain_finish) begin
        head_slot <= head_slot == SLOTS - 2'd1 ? 2'd0 : head_slot + 2'd1;
      end
      slots_committed <= slots_committed + {1'b0, commit} - {1'b0, drain_finish};
    end
  end

  assign slot_release = {1'b0, release_at_start || release_at_end} + {1'b0, drain_finish};

  // drain the head slot to its engine
  assign head_engine  = slot_engine[head_slot];
  assign drain_start  = !draining && read_pipe == 2'b00 && slots_committed != 2'd0 && credit[head_engine] != 2'd0;
  assign drain_finish = draining && drain_index == LAST_INDEX;

  always_comb begin
    case (head_slot)
      2'd1:    read_base = 9'd150;
      2'd2:    read_base = 9'd300;
      default: read_base = 9'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining       <= 1'b0;
      drain_index    <= '0;
      drain_engine   <= '0;
      drain_tag      <= '0;
      read_pipe      <= '0;
      read_last_pipe <= '0;
    end else begin
      if (drain_start) begin
        draining     <= 1'b1;
        drain_index  <= '0;
        drain_engine <= head_engine;
        drain_tag    <= slot_tag[head_slot];
      end else if (drain_finish) begin
        draining <= 1'b0;
      end else if (draining) begin
        drain_index <= drain_index + 8'd1;
      end
      read_pipe      <= {read_pipe[0], draining};
      read_last_pipe <= {read_last_pipe[0], drain_finish};
    end
  end

  sram_2p_512x32 u_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (stage_write),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .read_enable   (draining),
    .read_address  (read_base + {1'b0, drain_index}),
    .read_data     (stage_read_data),
    .bist_run      (bist_run),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Count credits per engine. An aborted burst's credit comes back from
  // the engine as a sample_credit pulse like any other.
  assign spend_now    = drain_start || (send_beat && first_beat);
  assign spend_engine = drain_start ? head_engine : target;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      credit_spend[e] = spend_now && spend_engine == e[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= {4{2'd2}};
    end else begin
      for (int e = 0; e < 4; e++) begin
        credit[e] <= credit[e] + {1'b0, sample_credit[e]} - {1'b0, credit_spend[e]};
      end
    end
  end

  // drive the sample bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= '0;
      bus_abort <= '0;
      bus_last  <= 1'b0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        bus_valid[e] <= (send_beat && (first_beat ? target : burst_engine) == e[1:0])
                        || (read_pipe[1] && drain_engine == e[1:0]);
        bus_abort[e] <= send_abort && burst_engine == e[1:0];
      end
      bus_last <= read_pipe[1] ? read_last_pipe[1] : send_beat && beat_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_data <= '0;
      bus_tag  <= '0;
    end else if (read_pipe[1]) begin
      bus_data <= stage_read_data;
      bus_tag  <= drain_tag;
    end else if (send_beat) begin
      bus_data <= beat_data;
      bus_tag  <= first_beat ? {tsc, beat_user} : burst_tag;
    end
  end

  assign quiet = !port_in_burst && !beat_valid && !in_burst && slots_reserved == 2'd0
                 && staging_quiet && credit == {4{2'd2}};

endmodule

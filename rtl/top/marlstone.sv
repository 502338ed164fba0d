// Marlstone-EQ top level

module marlstone (
  input  logic        clk,
  input  logic        rst_n,
  output logic        axil_clk_out,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic [8:0]  s_axis_tuser,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [8:0]  m_axis_tuser,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic axil_clk;
  logic core_rst_n;
  logic axil_rst_n;
  logic tap_rst_n;

  // settings
  logic             enable;
  logic             register_bist_start;
  logic [3:0]       lms_step;
  logic [3:0]       llr_scale;
  logic [39:0][2:0] tsc_table;

  // sample bus
  logic [3:0]  bus_valid;
  logic [3:0]  bus_abort;
  logic [31:0] bus_data;
  logic        bus_last;
  logic [11:0] bus_tag;
  logic [3:0]  bus_credit;

  // dispatcher and collector status
  logic        burst_accepted;
  logic [15:0] dropped_count;
  logic [31:0] accepted_count;
  logic        input_open;
  logic        dispatcher_quiet;
  logic        collector_quiet;
  logic        bursts_pending;
  logic        datapath_quiet;
  logic        idle;

  // LLR words after the east stages
  logic [3:0]       word_valid;
  logic [3:0][31:0] word_data;
  logic [3:0]       word_last;
  logic [3:0][8:0]  word_tag;
  logic [3:0]       word_ready;

  // memory BIST
  logic            input_hold;
  logic            mbist_run;
  logic            mbist_start;
  logic [1:0]      local_done;
  logic [1:0]      local_fail;
  logic [3:0]      engine_done;
  logic [3:0][1:0] engine_fail;
  logic            bist_busy;
  logic            bist_done;
  logic            bist_fail;
  logic [9:0]      bist_result;
  logic [9:0]      bist_last_result;
  logic            tap_request;
  logic            tap_ack;

  // engine ports
  logic [3:0]       sample_valid;
  logic [3:0]       sample_abort;
  logic [3:0][31:0] sample_data;
  logic [3:0]       sample_last;
  logic [3:0][11:0] sample_tag;
  logic [3:0]       sample_credit;
  logic [3:0][3:0]  cfg_lms_step;
  logic [3:0][3:0]  cfg_llr_scale;
  logic [3:0]       engine_mbist_run;
  logic [3:0]       engine_mbist_start;
  logic [3:0]       engine_mbist_done;
  logic [3:0][1:0]  engine_mbist_fail;
  logic [3:0]       llr_valid;
  logic [3:0][31:0] llr_data;
  logic [3:0]       llr_last;
  logic [3:0][8:0]  llr_tag;
  logic [3:0]       llr_ready;
  logic [4:0][7:0]  scan_chain;

  // generate the AXI4-Lite clock
  clock_divider u_clock_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .axil_clk     (axil_clk),
    .axil_clk_out (axil_clk_out)
  );

  // synchronize the resets
  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_axil_reset (
    .clk       (axil_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (axil_rst_n)
  );

  reset_synchronizer u_tap_reset (
    .clk       (tck),
    .rst_n     (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // registers
  register_file u_register_file (
    .clk            (axil_clk),
    .rst_n          (axil_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .input_open     (input_open),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .idle           (idle),
    .dropped_count  (dropped_count),
    .accepted_count (accepted_count),
    .bist_result    (bist_result),
    .enable         (enable),
    .bist_start     (register_bist_start),
    .lms_step       (lms_step),
    .llr_scale      (llr_scale),
    .tsc_table      (tsc_table)
  );

  // split bursts over the engines
  sample_dispatcher u_dispatcher (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .enable         (enable),
    .hold           (input_hold),
    .tsc_table      (tsc_table),
    .bus_valid      (bus_valid),
    .bus_abort      (bus_abort),
    .bus_data       (bus_data),
    .bus_last       (bus_last),
    .bus_tag        (bus_tag),
    .sample_credit  (bus_credit),
    .burst_accepted (burst_accepted),
    .dropped_count  (dropped_count),
    .accepted_count (accepted_count),
    .input_open     (input_open),
    .quiet          (dispatcher_quiet),
    .bist_run       (mbist_run),
    .bist_start     (mbist_start),
    .bist_done      (local_done[0]),
    .bist_fail      (local_fail[0])
  );

  // engine 0
  engine_west_stage u_west_stage0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .bus_valid          (bus_valid[0]),
    .bus_abort          (bus_abort[0]),
    .bus_data           (bus_data),
    .bus_last           (bus_last),
    .bus_tag            (bus_tag),
    .bus_credit         (bus_credit[0]),
    .lms_step           (lms_step),
    .llr_scale          (llr_scale),
    .mbist_run          (mbist_run),
    .mbist_start        (mbist_start),
    .mbist_done         (engine_done[0]),
    .mbist_fail         (engine_fail[0]),
    .sample_valid       (sample_valid[0]),
    .sample_abort       (sample_abort[0]),
    .sample_data        (sample_data[0]),
    .sample_last        (sample_last[0]),
    .sample_tag         (sample_tag[0]),
    .sample_credit      (sample_credit[0]),
    .cfg_lms_step       (cfg_lms_step[0]),
    .cfg_llr_scale      (cfg_llr_scale[0]),
    .engine_mbist_run   (engine_mbist_run[0]),
    .engine_mbist_start (engine_mbist_start[0]),
    .engine_mbist_done  (engine_mbist_done[0]),
    .engine_mbist_fail  (engine_mbist_fail[0])
  );

  engine u_engine0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sample_valid  (sample_valid[0]),
    .sample_data   (sample_data[0]),
    .sample_last   (sample_last[0]),
    .sample_abort  (sample_abort[0]),
    .sample_tag    (sample_tag[0]),
    .sample_credit (sample_credit[0]),
    .cfg_lms_step  (cfg_lms_step[0]),
    .cfg_llr_scale (cfg_llr_scale[0]),
    .mbist_run     (engine_mbist_run[0]),
    .mbist_start   (engine_mbist_start[0]),
    .mbist_done    (engine_mbist_done[0]),
    .mbist_fail    (engine_mbist_fail[0]),
    .llr_valid     (llr_valid[0]),
    .llr_data      (llr_data[0]),
    .llr_last      (llr_last[0]),
    .llr_tag       (llr_tag[0]),
    .llr_ready     (llr_ready[0]),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  engine_east_stage u_east_stage0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_enable (scan_enable),
    .llr_valid   (llr_valid[0]),
    .llr_data    (llr_data[0]),
    .llr_last    (llr_last[0]),
    .llr_tag     (llr_tag[0]),
    .llr_ready   (llr_ready[0]),
    .word_valid  (word_valid[0]),
    .word_data   (word_data[0]),
    .word_last   (word_last[0]),
    .word_tag    (word_tag[0]),
    .word_ready  (word_ready[0])
  );

  // engine 1
  engine_west_stage u_west_stage1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .bus_valid          (bus_valid[1]),
    .bus_abort          (bus_abort[1]),
    .bus_data           (bus_data),
    .bus_last           (bus_last),
    .bus_tag            (bus_tag),
    .bus_credit         (bus_credit[1]),
    .lms_step           (lms_step),
    .llr_scale          (llr_scale),
    .mbist_run          (mbist_run),
    .mbist_start        (mbist_start),
    .mbist_done         (engine_done[1]),
    .mbist_fail         (engine_fail[1]),
    .sample_valid       (sample_valid[1]),
    .sample_abort       (sample_abort[1]),
    .sample_data        (sample_data[1]),
    .sample_last        (sample_last[1]),
    .sample_tag         (sample_tag[1]),
    .sample_credit      (sample_credit[1]),
    .cfg_lms_step       (cfg_lms_step[1]),
    .cfg_llr_scale      (cfg_llr_scale[1]),
    .engine_mbist_run   (engine_mbist_run[1]),
    .engine_mbist_start (engine_mbist_start[1]),
    .engine_mbist_done  (engine_mbist_done[1]),
    .engine_mbist_fail  (engine_mbist_fail[1])
  );

  engine u_engine1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sample_valid  (sample_valid[1]),
    .sample_data   (sample_data[1]),
    .sample_last   (sample_last[1]),
    .sample_abort  (sample_abort[1]),
    .sample_tag    (sample_tag[1]),
    .sample_credit (sample_credit[1]),
    .cfg_lms_step  (cfg_lms_step[1]),
    .cfg_llr_scale (cfg_llr_scale[1]),
    .mbist_run     (engine_mbist_run[1]),
    .mbist_start   (engine_mbist_start[1]),
    .mbist_done    (engine_mbist_done[1]),
    .mbist_fail    (engine_mbist_fail[1]),
    .llr_valid     (llr_valid[1]),
    .llr_data      (llr_data[1]),
    .llr_last      (llr_last[1]),
    .llr_tag       (llr_tag[1]),
    .llr_ready     (llr_ready[1]),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  engine_east_stage u_east_stage1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_enable (scan_enable),
    .llr_valid   (llr_valid[1]),
    .llr_data    (llr_data[1]),
    .llr_last    (llr_last[1]),
    .llr_tag     (llr_tag[1]),
    .llr_ready   (llr_ready[1]),
    .word_valid  (word_valid[1]),
    .word_data   (word_data[1]),
    .word_last   (word_last[1]),
    .word_tag    (word_tag[1]),
    .word_ready  (word_ready[1])
  );

  // engine 2
  engine_west_stage u_west_stage2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .bus_valid          (bus_valid[2]),
    .bus_abort          (bus_abort[2]),
    .bus_data           (bus_data),
    .bus_last           (bus_last),
    .bus_tag            (bus_tag),
    .bus_credit         (bus_credit[2]),
    .lms_step           (lms_step),
    .llr_scale          (llr_scale),
    .mbist_run          (mbist_run),
    .mbist_start        (mbist_start),
    .mbist_done         (engine_done[2]),
    .mbist_fail         (engine_fail[2]),
    .sample_valid       (sample_valid[2]),
    .sample_abort       (sample_abort[2]),
    .sample_data        (sample_data[2]),
    .sample_last        (sample_last[2]),
    .sample_tag         (sample_tag[2]),
    .sample_credit      (sample_credit[2]),
    .cfg_lms_step       (cfg_lms_step[2]),
    .cfg_llr_scale      (cfg_llr_scale[2]),
    .engine_mbist_run   (engine_mbist_run[2]),
    .engine_mbist_start (engine_mbist_start[2]),
    .engine_mbist_done  (engine_mbist_done[2]),
    .engine_mbist_fail  (engine_mbist_fail[2])
  );

  engine u_engine2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sample_valid  (sample_valid[2]),
    .sample_data   (sample_data[2]),
    .sample_last   (sample_last[2]),
    .sample_abort  (sample_abort[2]),
    .sample_tag    (sample_tag[2]),
    .sample_credit (sample_credit[2]),
    .cfg_lms_step  (cfg_lms_step[2]),
    .cfg_llr_scale (cfg_llr_scale[2]),
    .mbist_run     (engine_mbist_run[2]),
    .mbist_start   (engine_mbist_start[2]),
    .mbist_done    (engine_mbist_done[2]),
    .mbist_fail    (engine_mbist_fail[2]),
    .llr_valid     (llr_valid[2]),
    .llr_data      (llr_data[2]),
    .llr_last      (llr_last[2]),
    .llr_tag       (llr_tag[2]),
    .llr_ready     (llr_ready[2]),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  engine_east_stage u_east_stage2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_enable (scan_enable),
    .llr_valid   (llr_valid[2]),
    .llr_data    (llr_data[2]),
    .llr_last    (llr_last[2]),
    .llr_tag     (llr_tag[2]),
    .llr_ready   (llr_ready[2]),
    .word_valid  (word_valid[2]),
    .word_data   (word_data[2]),
    .word_last   (word_last[2]),
    .word_tag    (word_tag[2]),
    .word_ready  (word_ready[2])
  );

  // engine 3
  engine_west_stage u_west_stage3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .bus_valid          (bus_valid[3]),
    .bus_abort          (bus_abort[3]),
    .bus_data           (bus_data),
    .bus_last           (bus_last),
    .bus_tag            (bus_tag),
    .bus_credit         (bus_credit[3]),
    .lms_step           (lms_step),
    .llr_scale          (llr_scale),
    .mbist_run          (mbist_run),
    .mbist_start        (mbist_start),
    .mbist_done         (engine_done[3]),
    .mbist_fail         (engine_fail[3]),
    .sample_valid       (sample_valid[3]),
    .sample_abort       (sample_abort[3]),
    .sample_data        (sample_data[3]),
    .sample_last        (sample_last[3]),
    .sample_tag         (sample_tag[3]),
    .sample_credit      (sample_credit[3]),
    .cfg_lms_step       (cfg_lms_step[3]),
    .cfg_llr_scale      (cfg_llr_scale[3]),
    .engine_mbist_run   (engine_mbist_run[3]),
    .engine_mbist_start (engine_mbist_start[3]),
    .engine_mbist_done  (engine_mbist_done[3]),
    .engine_mbist_fail  (engine_mbist_fail[3])
  );

  engine u_engine3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sample_valid  (sample_valid[3]),
    .sample_data   (sample_data[3]),
    .sample_last   (sample_last[3]),
    .sample_abort  (sample_abort[3]),
    .sample_tag    (sample_tag[3]),
    .sample_credit (sample_credit[3]),
    .cfg_lms_step  (cfg_lms_step[3]),
    .cfg_llr_scale (cfg_llr_scale[3]),
    .mbist_run     (engine_mbist_run[3]),
    .mbist_start   (engine_mbist_start[3]),
    .mbist_done    (engine_mbist_done[3]),
    .mbist_fail    (engine_mbist_fail[3]),
    .llr_valid     (llr_valid[3]),
    .llr_data      (llr_data[3]),
    .llr_last      (llr_last[3]),
    .llr_tag       (llr_tag[3]),
    .llr_ready     (llr_ready[3]),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4])
  );

  engine_east_stage u_east_stage3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_enable (scan_enable),
    .llr_valid   (llr_valid[3]),
    .llr_data    (llr_data[3]),
    .llr_last    (llr_last[3]),
    .llr_tag     (llr_tag[3]),
    .llr_ready   (llr_ready[3]),
    .word_valid  (word_valid[3]),
    .word_data   (word_data[3]),
    .word_last   (word_last[3]),
    .word_tag    (word_tag[3]),
    .word_ready  (word_ready[3])
  );

  // restore the burst order
  llr_collector u_collector (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_tag       (word_tag),
    .word_ready     (word_ready),
    .burst_accepted (burst_accepted),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .quiet          (collector_quiet),
    .bursts_pending (bursts_pending),
    .bist_run       (mbist_run),
    .bist_start     (mbist_start),
    .bist_done      (local_done[1]),
    .bist_fail      (local_fail[1])
  );

  assign datapath_quiet = dispatcher_quiet && collector_quiet && !bursts_pending;
  assign idle           = datapath_quiet;

  // memory BIST
  bist_controller u_bist_controller (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .register_start (register_bist_start),
    .tap_request    (tap_request),
    .tap_ack        (tap_ack),
    .datapath_quiet (datapath_quiet),
    .input_hold     (input_hold),
    .mbist_run      (mbist_run),
    .mbist_start    (mbist_start),
    .local_done     (local_done),
    .local_fail     (local_fail),
    .engine_done    (engine_done),
    .engine_fail    (engine_fail),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .result         (bist_result),
    .last_result    (bist_last_result)
  );

  jtag_tap u_tap (
    .tck          (tck),
    .rst_n        (tap_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .core_rst_n   (core_rst_n),
    .bist_ack     (tap_ack),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_result  (bist_last_result),
    .bist_request (tap_request)
  );

  // thread the scan chains through the engines
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[4];

endmodule

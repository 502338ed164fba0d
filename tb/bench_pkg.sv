// Bench shared state

package bench_pkg;

  localparam int BURST_BEATS = 150;
  localparam int BURST_WORDS = 70;
  localparam int CARRIERS = 40;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_BURSTS = 64;
  localparam int MAX_ERRORS = 10;

  // register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_SETTINGS = 8'h0C;
  localparam logic [7:0] REG_DROPPED = 8'h10;
  localparam logic [7:0] REG_ACCEPTED = 8'h14;
  localparam logic [7:0] REG_BIST_RESULT = 8'h18;
  localparam logic [7:0] REG_TSC0 = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h4D45_5131;
  localparam logic [31:0] IDCODE_VALUE = 32'h0D45_A001;
  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_BIST_START = 32'h2;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // gaps between beats at s_axis
  localparam int GAP_NONE = 0;
  localparam int GAP_CASE = 1;
  localparam int GAP_RANDOM = 2;

  // m_axis_tready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // STATUS bits
  localparam int STATUS_OPEN = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_FAIL = 3;
  localparam int STATUS_IDLE = 4;

  // settings of the generated cases, A being the reset value
  localparam logic [31:0] SETTINGS_A = 32'h0000_0503;
  localparam logic [31:0] SETTINGS_B = 32'h0000_0205;
  localparam logic [31:0] SETTINGS_RESET = SETTINGS_A;

  typedef struct {
    int id;
    longint unsigned last_in;
  } pending_t;

  typedef struct {
    int id;
    longint unsigned last_in;
    longint unsigned last_out;
  } finished_t;

  // The bench drives just after a rising edge and samples just before the
  // next, because the block's clocks pass through cells and a sample on the
  // edge itself can see the new values.
  localparam real DRIVE_NS = 0.2;
  localparam real SAMPLE_NS = 0.2;

  real clk_period_ns = 8.547;
  real tck_period_ns = 50.0;

  // low phase of axil_clk_out, half as long in test mode
  real axil_low_ns = 8.547;

  // clk rising edges since time 0
  longint unsigned cycle = 0;

  int errors = 0;
  string test_name = "";

  // Memory whose read bit 13 the SRAM model holds at 1, numbered as in
  // BIST_RESULT, or -1 for none (tb/sram_2p_512x32_model.sv)
  int stuck_memory = -1;

  // case data
  logic [63:0] case_in [MAX_BEATS];
  logic [63:0] case_out [MAX_WORDS];
  logic [2:0] tsc_table [CARRIERS];
  int in_beats = 0;
  int out_words = 0;
  int bursts = 0;
  int good_bursts = 0;
  int burst_first [MAX_BURSTS];
  int burst_length [MAX_BURSTS];
  bit burst_good [MAX_BURSTS];
  int burst_output [MAX_BURSTS];

  // scoreboard queues
  pending_t pending [$];
  finished_t finished [$];

  // generator state for +seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void stop(string verdict);
    $display("[%0d] %s: %0d errors", cycle, test_name, errors);
    $display("BENCH %s", verdict);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("[%0d] %s: ERROR %s", cycle, test_name, text);
    if (errors >= MAX_ERRORS) begin
      stop("FAIL");
    end
  endfunction

  function automatic void check_equal(string what, logic [31:0] got, logic [31:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, got, expected));
    end
  endfunction

  function automatic void seed_random(longint unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  // xorshift64*, so that runs repeat on any simulator
  function automatic longint unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span = longint'(high - low + 1);
    return low + int'((random_word() >> 16) % span);
  endfunction

  function automatic void clear_cases();
    for (int i = 0; i < MAX_BEATS; i++) begin
      case_in[i] = '1;
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      case_out[i] = '1;
    end
    $readmemh("tests/cases/tsc_table.hex", tsc_table);
    in_beats = 0;
    out_words = 0;
    bursts = 0;
    good_bursts = 0;
  endfunction

  // Append a case and cut its stream into bursts at every tlast
  // Lines have bits 47 to 42 clear, so a set bit 47 marks the end of a file.
  function automatic int add_case(string name);
    int first_burst = bursts;
    int first_beat = in_beats;
    int first_word = out_words;
    int start;
    int words;
    int carrier;

    $readmemh({"tests/cases/", name, ".in.hex"}, case_in, in_beats);
    $readmemh({"tests/cases/", name, ".out.hex"}, case_out, out_words);
    while (in_beats < MAX_BEATS && !case_in[in_beats][47]) begin
      in_beats++;
    end
    while (out_words < MAX_WORDS && !case_out[out_words][47]) begin
      out_words++;
    end

    start = first_beat;
    words = first_word;
    for (int i = first_beat; i < in_beats; i++) begin
      if (case_in[i][41] || i == in_beats - 1) begin
        carrier = int'(case_in[start][37:32]);
        burst_first[bursts] = start;
        burst_length[bursts] = i - start + 1;
        burst_good[bursts] = case_in[i][41] && burst_length[bursts] == BURST_BEATS && carrier < CARRIERS;
        burst_output[bursts] = burst_good[bursts] ? words : -1;
        if (burst_good[bursts]) begin
          words += BURST_WORDS;
          good_bursts++;
        end
        bursts++;
        start = i + 1;
      end
    end

    if (in_beats == first_beat || words != out_words) begin
      fail($sformatf("case %s has %0d input beats and %0d output words for %0d well-formed bursts",
                     name, in_beats - first_beat, out_words - first_word, (words - first_word) / BURST_WORDS));
    end
    note($sformatf("case %s: bursts %0d to %0d, %0d well-formed", name, first_burst, bursts - 1,
                   (words - first_word) / BURST_WORDS));
    return first_burst;
  endfunction

  // Replace the expected words of a case by another output file
  function automatic void replace_output(int first_burst, string file);
    $readmemh({"tests/cases/", file}, case_out, burst_output[first_burst]);
    note($sformatf("expecting %s", file));
  endfunction

  function automatic int dropped_between(int first_burst, int last_burst);
    int count = 0;
    for (int i = first_burst; i <= last_burst; i++) begin
      count += burst_good[i] ? 0 : 1;
    end
    return count;
  endfunction

  function automatic logic [31:0] tsc_register(int index);
    logic [31:0] value = '0;
    for (int c = 0; c < 8; c++) begin
      value[4 * c +: 3] = tsc_table[8 * index + c];
    end
    return value;
  endfunction

endpackage

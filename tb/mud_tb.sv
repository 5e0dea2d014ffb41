module mud_tb;

  localparam int MAX_CASES = 48;
  localparam int MAX_LTF = 1024;
  localparam int MAX_EST = 968;
  localparam int MAX_RPT = 13;
  localparam int MAX_REGS = 16;

  localparam int LATENCY_BOUND = 2400;
  localparam int WORKLOAD_PERIOD = 3515;
  localparam int ABORT_SETTLE = 64;
  localparam int RUN_LIMIT = 300000;
  localparam int WAIT_LIMIT = 30000;
  localparam int APB_WAIT_LIMIT = 120;
  localparam int APB_CLEAR_EDGES = 4;
  localparam int APB_WAIT_STATES = 3;
  localparam int APB_HANDSHAKE_EDGES = 6;
  localparam int GATE_SETTLE = 8;
  localparam int MEET_ERRORS = 3;
  localparam int END_COUNT_LAG = 1;

  // a period below three clk periods, whose rising edges stay on odd picoseconds and so never meet a clk edge
  localparam real PCLK_SHORT_NS = 1.842;

  localparam logic [31:0] ID_VALUE = 32'h4D55_4402;
  localparam logic [31:0] NOISE_MARK = 32'hA0A0_0000;
  localparam logic [31:0] CFG_RESET = 32'h1040_FF11;
  localparam logic [31:0] CFG_WRITABLE = 32'hFFF1_FF77;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_ABORTED = 4'd1;
  localparam logic [3:0] STATUS_REFUSED = 4'd2;
  localparam logic [3:0] STATUS_FRAMING = 4'd3;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;

  localparam logic [267:0] ABORT_MARK = 268'b1 << 266;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         ltf_tvalid = 1'b0;
  logic         ltf_tready;
  logic [255:0] ltf_tdata = '0;
  logic         ltf_tlast = 1'b0;
  logic         est_tvalid;
  logic         est_tready = 1'b1;
  logic [255:0] est_tdata;
  logic         est_tlast;
  logic [9:0]   est_tuser;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         trig_start = 1'b0;
  logic [2:0]   trig_profile = 3'd0;
  logic         trig_abort = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  mud dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .ltf_tvalid   (ltf_tvalid),
    .ltf_tready   (ltf_tready),
    .ltf_tdata    (ltf_tdata),
    .ltf_tlast    (ltf_tlast),
    .est_tvalid   (est_tvalid),
    .est_tready   (est_tready),
    .est_tdata    (est_tdata),
    .est_tlast    (est_tlast),
    .est_tuser    (est_tuser),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last),
    .trig_start   (trig_start),
    .trig_profile (trig_profile),
    .trig_abort   (trig_abort),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 1.0;
  real   pclk_phase_ns = 0.137;
  real   pclk_half_ns = 4.0;
  int    failures = 0;
  bit    latency_figure = 1'b0;
  int    random_state = 32'h2545_F491;

  longint clock_edge = 0;
  longint pclk_edge = 0;

  // case storage
  string       case_name [MAX_CASES];
  logic [31:0] case_info [MAX_CASES][16];
  logic [259:0] case_ltf [MAX_CASES][MAX_LTF];
  logic [267:0] case_est [MAX_CASES][MAX_EST];
  logic [67:0] case_rpt [MAX_CASES][MAX_RPT];
  logic [31:0] case_cfg [MAX_CASES];
  logic [31:0] case_noise [MAX_CASES];
  logic [31:0] case_sign [MAX_CASES][8];
  int          case_profile [MAX_CASES];
  int          case_count = 0;

  logic [31:0]  file_info [16];
  logic [47:0]  file_regs [MAX_REGS];
  logic [259:0] file_ltf [MAX_LTF];
  logic [267:0] file_est [MAX_EST];
  logic [67:0]  file_rpt [MAX_RPT];

  // register model
  logic [31:0] model_cfg [8];
  logic [31:0] model_noise [8];
  logic [31:0] model_sign [8];
  logic [15:0] count_ok = '0;
  logic [7:0]  count_framing = '0;
  logic [7:0]  count_refused = '0;
  logic [7:0]  count_trigger = '0;
  logic [7:0]  count_abort = '0;
  logic [3:0]  last_status = '0;
  logic [2:0]  last_profile = '0;
  logic [7:0]  last_sequence = '0;
  logic [7:0]  sequence_next = '0;

  // response in progress
  bit           response_open = 1'b0;
  logic [2:0]   response_profile = '0;
  logic [31:0]  response_cfg = '0;
  logic [7:0]   response_sequence = '0;
  logic [3:0]   response_status = '0;
  bit           response_aborted = 1'b0;
  bit           response_either = 1'b0;
  logic [31:0]  response_either_cfg = '0;
  bit           response_stalled = 1'b0;
  bit           response_framing = 1'b0;
  longint       response_trigger_edge = -1;
  longint       response_last_ltf_edge = -1;
  longint       response_first_est_edge = -1;
  longint       response_last_est_edge = -1;
  longint       response_report_edge = -1;
  int           response_ltf_accepted = 0;
  bit           report_begun = 1'b0;
  bit           header_seen = 1'b0;
  int           est_seen = 0;
  int           rpt_seen = 0;
  bit           est_tlast_seen = 1'b0;
  bit           mark_seen = 1'b0;
  int           settle_count = 0;
  logic [267:0] est_expect [$];
  logic [64:0]  rpt_expect [$];
  int           responses_accepted = 0;
  int           responses_completed = 0;
  longint       completion_edge = -1;
  logic [3:0]   completed_status = '0;
  int           completed_est_beats = 0;
  bit           completed_mark = 1'b0;
  int           worst_latency = -1;

  // capture rules
  bit     capture_open = 1'b0;
  bit     capture_rule = 1'b1;
  longint ready_free_until = -1;
  longint ready_low_edge = -1;

  // next response
  int          next_slot = -1;
  bit          next_send_ltf = 1'b1;
  int          next_ltf_beats = -1;
  int          next_framing_beat = -1;
  bit          next_framing_set = 1'b0;
  bit          next_either = 1'b0;
  logic [31:0] next_either_cfg = '0;
  bit          armed = 1'b0;
  logic [2:0]  armed_profile = '0;

  // scheduled sideband pulses
  longint     trigger_at_edge = -1;
  int         trigger_length = 1;
  logic [2:0] trigger_profile_value = '0;
  longint     abort_at_edge = -1;
  int         abort_on_beat = -1;
  int         abort_delay = 1;

  // sources and sinks
  logic [258:0] ltf_queue [$];
  int           ltf_gap_percent = 0;
  longint       ltf_start_edge = 0;
  int           est_ready_mode = READY_HIGH;
  int           rpt_ready_mode = READY_HIGH;
  int           ready_percent = 50;

  // core reset tracking
  bit     rst_previous = 1'b1;
  longint quiet_from = -1;
  longint quiet_until = -1;
  bit     core_quiet = 1'b0;
  longint release_edge = -1;
  event   core_released;
  bit     core_entering = 1'b0;
  bit     core_ready = 1'b0;
  bit     checks_on = 1'b0;
  int     core_resets = 0;

  // previous samples
  bit           previous_checked = 1'b0;
  logic         previous_est_valid = 1'b0;
  logic         previous_est_ready = 1'b0;
  logic [266:0] previous_est_beat = '0;
  logic         previous_rpt_valid = 1'b0;
  logic         previous_rpt_ready = 1'b0;
  logic [64:0]  previous_rpt_beat = '0;

  // idle run
  bit           frozen = 1'b0;
  logic [368:0] frozen_outputs = '0;

  // apb reset tracking
  bit     presetn_previous = 1'b1;
  longint apb_quiet_from = -1;
  longint apb_quiet_until = -1;
  bit     apb_checks_on = 1'b0;
  logic        sampled_ready = 1'b0;
  logic        sampled_error = 1'b0;
  logic [31:0] sampled_data = '0;
  logic        sampled_presetn = 1'b0;
  logic [31:0] held_data = '0;
  longint      apb_disturbed_edge = 0;
  bit          access_open = 1'b0;
  bit          access_following = 1'b0;
  longint      access_setup_edge = -1;
  longint      access_end_edge = -10;
  bit          access_end_clean = 1'b0;
  bit          access_after_reset = 1'b0;
  int          access_extra = 0;
  int          access_waits = -1;
  bit          reset_since_setup = 1'b0;
  bit          rdata_cleared = 1'b0;
  logic [1:0]  presetn_history = 2'b00;
  real         pclk_rise_time = -1.0;
  longint      apb_fast_edge = -100;

  // bridge request model, kept from the APB inputs alone
  longint request_edge = -100;
  longint request_before = -100;
  longint request_due = -1;
  bit     request_known = 1'b1;
  bit     request_pending = 1'b0;
  longint request_settled = -100;

  // clock gates
  string  gate_name [$];
  real    gate_rise [$];
  bit     gate_on_pclk [$];
  bit     gate_branch [$];
  int     gate_antenna [$];
  int     gate_symbol [$];
  int     gate_stream [$];
  bit     gate_clears [$];
  int     gate_passes [$];
  longint trigger_seen_edge = -10;

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17 & 32'h0000_7FFF);
    random_state = random_state ^ (random_state << 5);
    return random_state & 32'h7FFF_FFFF;
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : next_random() % limit;
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= 25) $display("BENCH FAIL at %0.3f ns, clk edge %0d: %s", $realtime, clock_edge, message);
    if (failures == 25) begin
      $display("BENCH FAIL too many failures, run stopped");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (latency_figure && worst_latency >= 0) $display("FIGURE latency_cycles %0d", worst_latency);
    $display("run %s ended after %0d clk cycles, %0d responses", test_name, clock_edge, responses_completed);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // case files

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int find_case(input string name);
    for (int i = 0; i < case_count; i++)
      if (case_name[i] == name) return i;
    return -1;
  endfunction

  function automatic void load_case(input string name, output int slot);
    string folder;
    int    address;
    slot = find_case(name);
    if (slot >= 0) return;
    folder = {"tests/cases/", name, "/"};
    if (case_count == MAX_CASES) begin
      fail($sformatf("too many cases for one run at %s", name));
      return;
    end
    if (!readable({folder, "info.hex"}) || !readable({folder, "regs.hex"}) || !readable({folder, "ltf.hex"}) ||
        !readable({folder, "est.hex"}) || !readable({folder, "rpt.hex"})) begin
      fail($sformatf("case %s is missing from tests/cases", name));
      return;
    end

    foreach (file_info[i]) file_info[i] = '0;
    foreach (file_regs[i]) file_regs[i] = '0;
    foreach (file_ltf[i]) file_ltf[i] = '0;
    foreach (file_est[i]) file_est[i] = '0;
    foreach (file_rpt[i]) file_rpt[i] = '0;
    $readmemh({folder, "info.hex"}, file_info);
    if (file_info[0] > MAX_LTF || file_info[1] > MAX_EST || file_info[2] > MAX_RPT || file_info[2] == 0 ||
        file_info[3] > MAX_REGS || file_info[4] > 7) begin
      fail($sformatf("case %s has counts beyond the bench's arrays", name));
      return;
    end
    if (file_info[3] > 0) $readmemh({folder, "regs.hex"}, file_regs);
    if (file_info[0] > 0) $readmemh({folder, "ltf.hex"}, file_ltf);
    if (file_info[1] > 0) $readmemh({folder, "est.hex"}, file_est);
    $readmemh({folder, "rpt.hex"}, file_rpt);

    slot = case_count;
    case_count++;
    case_name[slot] = name;
    case_profile[slot] = int'(file_info[4]);
    case_cfg[slot] = CFG_RESET;
    case_noise[slot] = '0;
    for (int w = 0; w < 8; w++) case_sign[slot][w] = '0;
    for (int i = 0; i < 16; i++) case_info[slot][i] = file_info[i];
    for (int i = 0; i < MAX_REGS; i++) begin
      if (i < int'(file_info[3])) begin
        address = int'(file_regs[i][47:32]);
        if (address == 'h100 + 8 * case_profile[slot]) case_cfg[slot] = file_regs[i][31:0];
        else if (address == 'h104 + 8 * case_profile[slot]) case_noise[slot] = file_regs[i][31:0];
        else if (address >= 'h20 && address <= 'h3C && address % 4 == 0) case_sign[slot][(address - 'h20) / 4] = file_regs[i][31:0];
        else fail($sformatf("case %s writes 0x%03h, which is not its profile or the sign table", name, address));
      end
    end
    for (int i = 0; i < MAX_LTF; i++) case_ltf[slot][i] = file_ltf[i];
    for (int i = 0; i < MAX_EST; i++) case_est[slot][i] = file_est[i];
    for (int i = 0; i < MAX_RPT; i++) case_rpt[slot][i] = file_rpt[i];
    if (file_info[0] != 256 * file_info[6] && file_info[7] == 0)
      fail($sformatf("case %s has %0d LTF beats for N_LTF %0d", name, file_info[0], file_info[6]));
  endfunction

  function automatic int use_case(input string name);
    int slot;
    load_case(name, slot);
    return slot;
  endfunction

  // a response to all-zero LTF beats, whose every estimate, sum and angle is zero and whose streams are absent
  function automatic int silent_case(input string name, input int profile, input logic [31:0] cfg, input logic [31:0] noise);
    int          slot;
    int          streams;
    int          symbols;
    int          beat;
    logic [7:0]  bin;
    logic [63:0] word;
    slot = find_case(name);
    if (slot >= 0) return slot;
    if (case_count == MAX_CASES) begin
      fail($sformatf("too many cases for one run at %s", name));
      return -1;
    end
    slot = case_count;
    case_count++;
    streams = int'(cfg[2:0]);
    symbols = int'(cfg[6:4]);
    case_name[slot] = name;
    case_profile[slot] = profile;
    case_cfg[slot] = cfg;
    case_noise[slot] = noise;
    for (int w = 0; w < 8; w++) case_sign[slot][w] = '0;
    for (int i = 0; i < 16; i++) case_info[slot][i] = '0;
    case_info[slot][0] = 256 * symbols;
    case_info[slot][1] = 242 * streams;
    case_info[slot][2] = 1 + 3 * streams;
    case_info[slot][4] = profile;
    case_info[slot][5] = streams;
    case_info[slot][6] = symbols;

    for (int i = 0; i < MAX_LTF; i++) case_ltf[slot][i] = {3'b0, i % 256 == 255, 256'd0};

    // occupied tones in ascending order of k
    beat = 0;
    for (int k = -122; k <= 122; k++) begin
      if (k > -2 && k < 2) continue;
      bin = 8'(k);
      for (int u = 0; u < streams; u++) begin
        case_est[slot][beat] = {1'b0, k == 122 && u == streams - 1, 2'(u), bin, 256'd0};
        beat++;
      end
    end

    word = header(STATUS_OK, 3'(profile), cfg, 8'd0);
    word[63:32] = noise;
    case_rpt[slot][0] = {4'd0, word};
    for (int i = 1; i <= 3 * streams; i++) case_rpt[slot][i] = {3'b0, i == 3 * streams, 64'd0};
    return slot;
  endfunction

  // rules of the specification

  function automatic bit refused(input logic [31:0] cfg);
    int streams;
    int symbols;
    streams = int'(cfg[2:0]);
    symbols = int'(cfg[6:4]);
    if (streams < 1 || streams > 4) return 1'b1;
    if (symbols != 1 && symbols != 2 && symbols != 4) return 1'b1;
    if (symbols < streams) return 1'b1;
    if (cfg[16] && symbols <= streams) return 1'b1;
    if (cfg[15:8] == 8'd0) return 1'b1;
    if (cfg[23:20] > 4'd8) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [63:0] header(input logic [3:0] status, input logic [2:0] profile, input logic [31:0] cfg,
                                          input logic [7:0] sequence_number);
    logic [63:0] word;
    word = '0;
    word[3:0] = status;
    word[6:4] = profile;
    word[10:8] = cfg[2:0];
    word[14:12] = cfg[6:4];
    word[31:24] = sequence_number;
    return word;
  endfunction

  function automatic logic [31:0] status_word(input bit busy, input logic [1:0] phase);
    return {8'd0, last_sequence, 4'd0, last_status, 1'b0, last_profile, 1'b0, phase, busy};
  endfunction

  function automatic bit expected_register(input logic [11:0] address, output logic [31:0] value);
    value = '0;
    if (address[1:0] != 2'd0) return 1'b0;
    if (address == 12'h000) value = ID_VALUE;
    else if (address == 12'h004) value = status_word(1'b0, 2'd0);
    else if (address == 12'h008) value = {16'd0, count_ok};
    else if (address == 12'h00C) value = {count_abort, count_trigger, count_refused, count_framing};
    else if (address >= 12'h020 && address <= 12'h03C) value = model_sign[address[4:2]];
    else if (address >= 12'h100 && address <= 12'h13C) value = address[2] ? model_noise[address[5:3]] : model_cfg[address[5:3]];
    else return 1'b0;
    return 1'b1;
  endfunction

  task automatic model_reset();
    for (int p = 0; p < 8; p++) begin
      model_cfg[p] = CFG_RESET;
      model_noise[p] = '0;
      model_sign[p] = '0;
    end
    count_ok = '0;
    count_framing = '0;
    count_refused = '0;
    count_trigger = '0;
    count_abort = '0;
    last_status = '0;
    last_profile = '0;
    last_sequence = '0;
    sequence_next = '0;
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    if (address == 12'h008) count_ok = '0;
    else if (address == 12'h00C) begin
      if (data[7:0] != 8'd0) count_framing = '0;
      if (data[15:8] != 8'd0) count_refused = '0;
      if (data[23:16] != 8'd0) count_trigger = '0;
      if (data[31:24] != 8'd0) count_abort = '0;
    end
    else if (address >= 12'h020 && address <= 12'h03C && address[1:0] == 2'd0) model_sign[address[4:2]] = data;
    else if (address >= 12'h100 && address <= 12'h13C && address[1:0] == 2'd0) begin
      if (address[2]) model_noise[address[5:3]] = data;
      else model_cfg[address[5:3]] = data & CFG_WRITABLE;
    end
  endtask

  // response bookkeeping

  task automatic accept_trigger(input logic [2:0] profile);
    logic [31:0]  cfg;
    logic [64:0]  word;
    logic [258:0] beat;
    int           count;

    response_open = 1'b1;
    response_trigger_edge = clock_edge;
    response_profile = profile;
    response_sequence = sequence_next;
    sequence_next = sequence_next + 8'd1;
    response_either = next_either;
    response_either_cfg = next_either_cfg;
    response_aborted = 1'b0;
    response_stalled = 1'b0;
    response_framing = 1'b0;
    response_last_ltf_edge = -1;
    response_first_est_edge = -1;
    response_last_est_edge = -1;
    response_report_edge = -1;
    response_ltf_accepted = 0;
    report_begun = 1'b0;
    header_seen = 1'b0;
    est_seen = 0;
    rpt_seen = 0;
    est_tlast_seen = 1'b0;
    mark_seen = 1'b0;
    settle_count = 0;
    est_expect.delete();
    rpt_expect.delete();
    foreach (gate_passes[g]) gate_passes[g] = 0;
    responses_accepted++;
    capture_rule = !next_either;

    cfg = model_cfg[profile];
    if (next_either) cfg = case_cfg[next_slot];
    else if (next_slot >= 0 && case_cfg[next_slot] != cfg && !(refused(cfg) && case_info[next_slot][7] != STATUS_REFUSED))
      fail($sformatf("bench: profile %0d holds 0x%08h, case %s needs 0x%08h", profile, cfg, case_name[next_slot], case_cfg[next_slot]));
    response_cfg = cfg;

    if (refused(cfg)) begin
      response_status = STATUS_REFUSED;
      word = {1'b1, header(STATUS_REFUSED, profile, cfg, response_sequence)};
      rpt_expect.push_back(word);
      capture_open = 1'b0;
      if (next_slot >= 0 && case_info[next_slot][7] == STATUS_REFUSED) begin
        logic [64:0] written;
        written = case_rpt[next_slot][0][64:0];
        written[31:24] = response_sequence;
        written[6:4] = profile;
        if (written != word) fail($sformatf("bench: refused header 0x%016h differs from case %s, 0x%016h", word[63:0], case_name[next_slot], written[63:0]));
      end
    end else begin
      capture_open = 1'b1;
      if (next_framing_beat >= 0) begin
        response_status = STATUS_FRAMING;
        response_framing = 1'b1;
        rpt_expect.push_back({1'b1, header(STATUS_FRAMING, profile, cfg, response_sequence)});
      end else if (next_slot >= 0) begin
        response_status = case_info[next_slot][7][3:0];
        for (int i = 0; i < int'(case_info[next_slot][1]); i++) est_expect.push_back(case_est[next_slot][i]);
        for (int i = 0; i < int'(case_info[next_slot][2]); i++) begin
          word = case_rpt[next_slot][i][64:0];
          if (i == 0) begin
            word[31:24] = response_sequence;
            word[6:4] = profile;
          end
          rpt_expect.push_back(word);
        end
      end else begin
        response_status = STATUS_OK;
      end
    end

    if (next_send_ltf && next_slot >= 0) begin
      count = (next_ltf_beats >= 0) ? next_ltf_beats : int'(case_info[next_slot][0]);
      for (int i = 0; i < count; i++) begin
        beat = {2'b00, case_ltf[next_slot][i][256:0]};
        if (i == int'(case_info[next_slot][0]) - 1) beat[257] = 1'b1;
        if (i == next_framing_beat) begin
          beat[256] = next_framing_set;
          beat[258] = 1'b1;
          beat[257] = 1'b0;
        end
        ltf_queue.push_back(beat);
      end
    end
    ltf_start_edge = clock_edge + 1;
  endtask

  task automatic enqueue_case_ltf(input int slot);
    logic [258:0] beat;
    for (int i = 0; i < int'(case_info[slot][0]); i++) begin
      beat = {2'b00, case_ltf[slot][i][256:0]};
      if (i == int'(case_info[slot][0]) - 1) beat[257] = 1'b1;
      ltf_queue.push_back(beat);
    end
  endtask

  task automatic act_abort();
    response_aborted = 1'b1;
    response_status = STATUS_ABORTED;
    rpt_expect.delete();
    rpt_expect.push_back({1'b1, header(STATUS_ABORTED, response_profile, response_cfg, response_sequence)});
    if (capture_open) ready_free_until = clock_edge + 2;
    capture_open = 1'b0;
  endtask

  task automatic close_response();
    int latency;
    response_open = 1'b0;
    completion_edge = clock_edge;
    completed_status = response_status;
    completed_est_beats = est_seen;
    completed_mark = mark_seen;
    responses_completed++;
    case (response_status)
      STATUS_OK: count_ok = count_ok + 16'd1;
      STATUS_ABORTED: count_abort = count_abort + 8'd1;
      STATUS_REFUSED: count_refused = count_refused + 8'd1;
      STATUS_FRAMING: count_framing = count_framing + 8'd1;
      default: ;
    endcase
    last_status = response_status;
    last_profile = response_profile;
    last_sequence = response_sequence;
    if (response_status == STATUS_OK && !response_stalled && response_last_ltf_edge >= 0) begin
      latency = int'(clock_edge - response_last_ltf_edge);
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LATENCY_BOUND) fail($sformatf("response %0d took %0d cycles after its last LTF beat, over %0d", response_sequence, latency, LATENCY_BOUND));
    end
    if (armed) begin
      armed = 1'b0;
      trigger_at_edge = clock_edge + 1;
      trigger_length = 1;
      trigger_profile_value = armed_profile;
    end
  endtask

  task automatic flush_for_reset();
    response_open = 1'b0;
    est_expect.delete();
    rpt_expect.delete();
    capture_open = 1'b0;
    armed = 1'b0;
    abort_on_beat = -1;
    model_reset();
    core_resets++;
  endtask

  function automatic string beat_text(input logic [266:0] beat);
    return $sformatf("stream %0d bin %0d last %0d", beat[265:264], beat[263:256], beat[266]);
  endfunction

  task automatic estimate_mismatch(input logic [266:0] expected, input logic [266:0] actual);
    string detail;
    detail = "";
    for (int a = 0; a < 8; a++)
      if (expected[32 * a +: 32] != actual[32 * a +: 32]) begin
        detail = $sformatf("antenna %0d I %0d Q %0d, expected I %0d Q %0d", a, $signed(actual[32 * a +: 16]),
                           $signed(actual[32 * a + 16 +: 16]), $signed(expected[32 * a +: 16]), $signed(expected[32 * a + 16 +: 16]));
        break;
      end
    fail($sformatf("estimate beat %0d of response %0d: got %s, expected %s %s", est_seen, response_sequence,
                   beat_text(actual), beat_text(expected), detail));
  endtask

  // core clock monitor and drivers
  always @(posedge clk) begin
    logic [266:0] est_beat;
    logic [64:0]  rpt_beat;
    logic [258:0] ltf_beat;
    bit           accepted_now;
    bit           est_done;
    bit           was_quiet;

    // reset windows
    was_quiet = core_quiet;
    if (!rst_n && rst_previous) begin
      if (!core_quiet) quiet_from = clock_edge + 3;
      quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    if (rst_n && !rst_previous) begin
      quiet_until = clock_edge + 33;
      release_edge = clock_edge;
    end
    rst_previous = rst_n;
    core_quiet = quiet_from >= 0 && clock_edge >= quiet_from && clock_edge <= quiet_until;
    core_entering = !core_quiet && quiet_from >= 0 && clock_edge < quiet_from && clock_edge >= quiet_from - 2;
    if (core_quiet && !was_quiet) begin
      checks_on = 1'b1;
      flush_for_reset();
    end
    core_ready = checks_on && !core_quiet && !core_entering;
    if (clock_edge == quiet_until) -> core_released;

    if (clock_edge > RUN_LIMIT) begin
      fail("watchdog: the run went past its cycle limit");
      finish_run();
    end

    if (checks_on) begin
      if (core_quiet && (est_tvalid || rpt_valid || ltf_tready))
        fail($sformatf("core in reset but est_tvalid %0d rpt_valid %0d ltf_tready %0d", est_tvalid, rpt_valid, ltf_tready));

      // ltf_tready rules
      if (core_ready && !capture_open && clock_edge > ready_free_until && !ltf_tready)
        fail("ltf_tready low outside a capture");
      if (core_ready && capture_open && capture_rule && clock_edge == ready_low_edge && ltf_tready)
        fail("ltf_tready high in the cycle after an accepted beat");

      // handshake rules
      if (previous_checked && !core_quiet) begin
        if (previous_est_valid && !previous_est_ready &&
            (!est_tvalid || {est_tlast, est_tuser, est_tdata} != previous_est_beat))
          fail($sformatf("estimate beat changed or withdrawn before it was accepted (%s)", beat_text(previous_est_beat)));
        if (previous_rpt_valid && !previous_rpt_ready && (!rpt_valid || {rpt_last, rpt_data} != previous_rpt_beat))
          fail("report beat changed or withdrawn before it was accepted");
      end

      if (frozen && !core_quiet &&
          {ltf_tready, est_tvalid, est_tdata, est_tlast, est_tuser, rpt_valid, rpt_data, rpt_last} != frozen_outputs[334:0])
        fail("an output moved in the idle run");

      if (response_open && ((est_tvalid && !est_tready) || (rpt_valid && !rpt_ready))) response_stalled = 1'b1;
      if (response_open && rpt_valid && !report_begun) begin
        report_begun = 1'b1;
        response_report_edge = clock_edge;
      end

      // sideband
      accepted_now = 1'b0;
      if (trig_start) trigger_seen_edge = clock_edge;
      if (trig_start && core_ready) begin
        if (response_open) count_trigger = count_trigger + 8'd1;
        else begin
          accept_trigger(trig_profile);
          accepted_now = 1'b1;
        end
      end
      if (trig_abort && core_ready && response_open && !accepted_now && !report_begun && !response_aborted &&
          response_status != STATUS_REFUSED && !response_framing && clock_edge > response_trigger_edge)
        act_abort();

      // ltf beats
      if (ltf_tvalid && ltf_tready) begin
        ltf_beat = ltf_queue.pop_front();
        if (response_open && capture_open && !accepted_now) begin
          response_ltf_accepted++;
          if (ltf_beat[257]) begin
            capture_open = 1'b0;
            response_last_ltf_edge = clock_edge;
            ready_free_until = clock_edge + 1;
          end else if (ltf_beat[258]) begin
            capture_open = 1'b0;
            ready_free_until = clock_edge + 2;
          end else begin
            ready_low_edge = clock_edge + 1;
          end
          if (response_ltf_accepted == abort_on_beat) begin
            abort_at_edge = clock_edge + abort_delay;
            abort_on_beat = -1;
          end
        end
      end

      // estimate beats
      if (est_tvalid && est_tready && !core_quiet) begin
        est_beat = {est_tlast, est_tuser, est_tdata};
        if (!response_open) fail($sformatf("estimate beat outside a response (%s)", beat_text(est_beat)));
        else if (response_aborted && est_beat == ABORT_MARK[266:0]) begin
          if (est_seen == 0 || est_tlast_seen || mark_seen) fail("abort marker where no estimate packet was open");
          mark_seen = 1'b1;
          response_last_est_edge = clock_edge;
        end else if (mark_seen || est_tlast_seen) fail($sformatf("estimate beat after the end of the packet (%s)", beat_text(est_beat)));
        else if (est_expect.size() == 0) fail($sformatf("estimate beat beyond the expected packet (%s)", beat_text(est_beat)));
        else begin
          if (est_beat != est_expect[0][266:0]) estimate_mismatch(est_expect[0][266:0], est_beat);
          void'(est_expect.pop_front());
          est_seen++;
          if (est_seen == 1) response_first_est_edge = clock_edge;
          response_last_est_edge = clock_edge;
          if (est_tlast) est_tlast_seen = 1'b1;
        end
      end

      // report beats
      if (rpt_valid && rpt_ready && !core_quiet) begin
        rpt_beat = {rpt_last, rpt_data};
        if (!response_open) fail($sformatf("report beat outside a response: 0x%016h", rpt_data));
        else if (rpt_expect.size() == 0) fail($sformatf("report beat beyond the expected report: 0x%016h", rpt_data));
        else begin
          if (rpt_seen == 0 && response_either && est_seen == 0 &&
              rpt_beat == {1'b1, header(STATUS_REFUSED, response_profile, response_either_cfg, response_sequence)}) begin
            response_status = STATUS_REFUSED;
            est_expect.delete();
            rpt_expect.delete();
            rpt_expect.push_back(rpt_beat);
            capture_open = 1'b0;
            ready_free_until = clock_edge + 2;
          end
          if (rpt_beat != rpt_expect[0])
            fail($sformatf("report beat %0d of response %0d: got 0x%016h last %0d, expected 0x%016h last %0d", rpt_seen, response_sequence,
                           rpt_data, rpt_last, rpt_expect[0][63:0], rpt_expect[0][64]));
          void'(rpt_expect.pop_front());
          rpt_seen++;
          if (rpt_seen == 1) begin
            header_seen = 1'b1;
          end
        end
      end

      // completion
      if (response_open) begin
        if (response_aborted) begin
          if (header_seen && est_seen == 0 && !est_tvalid && est_tready) settle_count++;
          est_done = est_tlast_seen || mark_seen || (est_seen == 0 && settle_count >= ABORT_SETTLE);
        end else begin
          est_done = est_expect.size() == 0;
        end
        if (est_done && header_seen && rpt_expect.size() == 0) close_response();
      end
    end

    // scheduled pulses
    if (trigger_at_edge >= 0 && clock_edge + 1 == trigger_at_edge) begin
      trig_start <= 1'b1;
      trig_profile <= trigger_profile_value;
    end
    if (trigger_at_edge >= 0 && clock_edge + 1 == trigger_at_edge + trigger_length) begin
      trig_start <= 1'b0;
      trigger_at_edge = -1;
    end
    if (abort_at_edge >= 0 && clock_edge + 1 == abort_at_edge) trig_abort <= 1'b1;
    if (abort_at_edge >= 0 && clock_edge == abort_at_edge) begin
      trig_abort <= 1'b0;
      abort_at_edge = -1;
    end

    // ltf source
    if (!(ltf_tvalid && !ltf_tready)) begin
      if (ltf_queue.size() > 0 && clock_edge >= ltf_start_edge && random_below(100) >= ltf_gap_percent) begin
        ltf_tvalid <= 1'b1;
        ltf_tdata <= ltf_queue[0][255:0];
        ltf_tlast <= ltf_queue[0][256];
      end else begin
        ltf_tvalid <= 1'b0;
      end
    end

    // sinks
    case (est_ready_mode)
      READY_LOW: est_tready <= 1'b0;
      READY_TOGGLE: est_tready <= !est_tready;
      READY_RANDOM: est_tready <= random_below(100) < ready_percent;
      default: est_tready <= 1'b1;
    endcase
    case (rpt_ready_mode)
      READY_LOW: rpt_ready <= 1'b0;
      READY_TOGGLE: rpt_ready <= !rpt_ready;
      READY_RANDOM: rpt_ready <= random_below(100) < ready_percent;
      default: rpt_ready <= 1'b1;
    endcase

    previous_checked = checks_on;
    previous_est_valid = est_tvalid;
    previous_est_ready = est_tready;
    previous_est_beat = {est_tlast, est_tuser, est_tdata};
    previous_rpt_valid = rpt_valid;
    previous_rpt_ready = rpt_ready;
    previous_rpt_beat = {rpt_last, rpt_data};
    clock_edge <= clock_edge + 1;
  end

  // the bridge raises a request at the setup phase, or APB_HANDSHAKE_EDGES edges after the last one at 8 ns, since an
  // APB reset leaves a request up until it is answered. after a shorter pclk period only a bound on that edge is kept.
  function automatic void raise_request();
    request_before = request_edge;
    request_edge = pclk_edge;
    request_due = -1;
  endfunction

  function automatic void request_step(input bit fast, input bit core_disturbed);
    if (fast) begin
      if (request_due >= 0) request_pending = 1'b1;
      request_due = -1;
      request_known = 1'b0;
      request_settled = pclk_edge + APB_HANDSHAKE_EDGES;
    end
    if (core_disturbed) begin
      request_edge = -100;
      request_before = -100;
      request_due = -1;
      request_known = 1'b1;
      request_pending = 1'b0;
    end

    // the bridge reset acts two edges after presetn, and a waiting access may raise its request until then
    if (!presetn_history[1]) begin
      request_due = -1;
      if (request_pending && request_settled < pclk_edge - 1 + APB_HANDSHAKE_EDGES)
        request_settled = pclk_edge - 1 + APB_HANDSHAKE_EDGES;
      request_pending = 1'b0;
    end
    if (request_due == pclk_edge) raise_request();
  endfunction

  // wait states beyond APB_WAIT_STATES for an access set up at this edge, or -1 when not known
  function automatic int request_setup();
    if (!presetn_history[1]) return -1;
    if (request_known) begin
      if (request_edge + APB_HANDSHAKE_EDGES <= pclk_edge) begin
        raise_request();
        return 0;
      end
      request_due = request_edge + APB_HANDSHAKE_EDGES;
      return int'(request_due - pclk_edge);
    end
    if (!request_pending && pclk_edge >= request_settled) begin
      request_known = 1'b1;
      request_edge = -100;
      raise_request();
      return 0;
    end
    request_pending = 1'b1;
    return -1;
  endfunction

  function automatic void request_end(input int waits);
    request_due = -1;

    // an access that ends an edge after its request was due was refused without one
    if (request_edge == pclk_edge - 1) begin
      request_edge = request_before;
    end else if (waits >= APB_WAIT_STATES && apb_fast_edge < pclk_edge) begin
      request_known = 1'b1;
      request_pending = 1'b0;
      request_edge = pclk_edge - APB_WAIT_STATES - 1;
    end else if (request_pending) begin
      request_pending = 1'b0;
      if (request_settled < pclk_edge - 1 + APB_HANDSHAKE_EDGES) request_settled = pclk_edge - 1 + APB_HANDSHAKE_EDGES;
    end
  endfunction

  // apb clock monitor
  always @(posedge pclk) begin
    bit fast;
    int extra;
    if (!presetn && presetn_previous) begin
      apb_quiet_from = pclk_edge + 2;
      apb_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    if (presetn && !presetn_previous) begin
      apb_quiet_until = pclk_edge + 1;
    end
    presetn_previous = presetn;
    if (!presetn) reset_since_setup = 1'b1;
    if (!presetn || !rst_n || core_quiet || core_entering) apb_disturbed_edge = pclk_edge;

    // exact wait states need a pclk period of more than three clk periods
    fast = pclk_rise_time >= 0.0 && $realtime - pclk_rise_time <= 3.0 * period_ns;
    pclk_rise_time = $realtime;
    if (fast) apb_fast_edge = pclk_edge;
    request_step(fast, !rst_n || core_quiet || core_entering);

    // apb_rdata changes only in the cycle that ends an access, or in an APB reset
    if (apb_checks_on && apb_rdata != held_data && !apb_ready &&
        !(pclk_edge >= apb_quiet_from && pclk_edge - 2 <= apb_quiet_until))
      fail($sformatf("apb_rdata moved from 0x%08h to 0x%08h at pclk edge %0d, outside the end of an access", held_data, apb_rdata,
                     pclk_edge));
    held_data = apb_rdata;

    // zero from edge 2 of an APB reset until the next access ends
    if (pclk_edge == apb_quiet_from + 1) rdata_cleared = 1'b1;
    if (apb_ready) rdata_cleared = 1'b0;
    if (apb_checks_on && rdata_cleared && apb_rdata != 32'd0)
      fail($sformatf("apb_rdata 0x%08h at pclk edge %0d, expected zero from edge 2 of the APB reset until an access ends", apb_rdata,
                     pclk_edge));

    // wait states of each access that no reset came near, and of the first access after an APB reset
    if (!presetn) access_open = 1'b0;
    if (access_open && apb_sel && apb_enable && apb_ready) begin
      int    waits;
      int    expected;
      string note;
      waits = int'(pclk_edge - access_setup_edge) - 1;
      access_waits = waits;
      expected = APB_WAIT_STATES + int'(access_following);
      if (access_after_reset) expected = (access_extra < 0) ? -1 : APB_WAIT_STATES + access_extra;
      if (apb_slverr && apb_rdata != 32'd0)
        fail($sformatf("APB access to 0x%03h ended with apb_slverr and apb_rdata 0x%08h", apb_addr, apb_rdata));
      if (access_setup_edge >= apb_disturbed_edge + APB_CLEAR_EDGES && access_setup_edge >= apb_fast_edge + APB_CLEAR_EDGES &&
          expected >= 0 && (!access_following || access_end_clean)) begin
        note = "";
        if (access_following) note = " right after the previous access";
        else if (access_after_reset) note = " after an APB reset";
        if (waits != expected)
          fail($sformatf("APB access to 0x%03h took %0d wait states, expected %0d%s", apb_addr, waits, expected, note));
        access_end_clean = 1'b1;
      end else begin
        access_end_clean = 1'b0;
      end
      request_end(waits);
      access_open = 1'b0;
      access_end_edge = pclk_edge;
    end
    extra = (apb_sel && !apb_enable) ? request_setup() : 0;
    if (presetn && apb_sel && !apb_enable) begin
      access_open = 1'b1;
      access_setup_edge = pclk_edge;
      access_following = pclk_edge == access_end_edge + 1;
      access_after_reset = reset_since_setup;
      access_extra = extra;
      reset_since_setup = 1'b0;
    end
    presetn_history = {presetn_history[0], presetn};

    sampled_ready = apb_ready;
    sampled_error = apb_slverr;
    sampled_data = apb_rdata;
    sampled_presetn = presetn;
    if (apb_quiet_from >= 0 && pclk_edge >= apb_quiet_from) apb_checks_on = 1'b1;
    if (apb_checks_on && pclk_edge >= apb_quiet_from && pclk_edge <= apb_quiet_until && (apb_ready || apb_slverr))
      fail($sformatf("APB bridge in reset but apb_ready %0d apb_slverr %0d", apb_ready, apb_slverr));
    if (frozen && apb_checks_on && {apb_rdata, apb_ready, apb_slverr} != frozen_outputs[368:335])
      fail("an APB output moved in the idle run");
    pclk_edge <= pclk_edge + 1;
  end

  // clock gates

  function automatic int index_after(input string name, input string key);
    int value;
    int start;
    value = -1;
    for (int i = 0; i + key.len() <= name.len(); i++) begin
      if (name.substr(i, i + key.len() - 1) == key) begin
        start = i + key.len();
        value = 0;
        while (start < name.len() && name[start] >= "0" && name[start] <= "9") begin
          value = value * 10 + (name[start] - "0");
          start++;
        end
        return value;
      end
    end
    return value;
  endfunction

  // a bound watcher enrols each gate cell by its place under dut
  function automatic int enrol_gate(input string path);
    string name;
    string leaf;
    int    start;
    int    stream;
    name = "";
    foreach (path[i]) if (path[i] != "\\" && path[i] != " ") name = {name, string'(path[i])};
    start = -1;
    for (int i = 0; i + 3 < name.len(); i++)
      if (name.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    if (start >= 0) name = name.substr(start, name.len() - 1);

    // drop the watcher and the cell, which leaves the clock_gate instance
    repeat (2)
      for (int i = name.len() - 1; i >= 0; i--)
        if (name[i] == ".") begin
          name = name.substr(0, i - 1);
          break;
        end
    leaf = name;
    for (int i = name.len() - 1; i >= 0; i--)
      if (name[i] == ".") begin
        leaf = name.substr(i + 1, name.len() - 1);
        break;
      end
    gate_name.push_back(name);
    gate_rise.push_back(-1.0);
    gate_on_pclk.push_back(name.len() > 7 && name.substr(0, 6) == "bridge.");
    gate_branch.push_back(name == "north_gate" || name == "east_gate" || name == "datapath_gate");
    gate_antenna.push_back(index_after(name, "antenna["));
    gate_symbol.push_back(index_after(name, "symbol["));
    stream = index_after(name, "stream[");
    gate_stream.push_back(stream < 4 ? stream : -1);
    gate_clears.push_back(leaf == "operand_gate" || leaf == "low_gate" || leaf == "high_gate");
    gate_passes.push_back(0);
    return gate_name.size() - 1;
  endfunction

  function automatic void note_gate_rise(input int index);
    gate_rise[index] = $realtime;
  endfunction

  // each gate is judged just after the edge, once the monitors have seen it
  task automatic judge_core_gates(input real edge_time, input longint edge_number);
    bit passed;
    bit idle_branch;
    bit leaves;
    int symbols;
    int streams;
    idle_branch = core_ready && !response_open && edge_number > completion_edge + GATE_SETTLE &&
                  edge_number > trigger_seen_edge + 2 && edge_number > quiet_until + GATE_SETTLE;
    leaves = core_ready && response_open && !response_either && response_status != STATUS_REFUSED &&
             edge_number > response_trigger_edge;
    symbols = int'(response_cfg[6:4]);
    streams = int'(response_cfg[2:0]);
    foreach (gate_name[g]) begin
      if (gate_on_pclk[g]) continue;
      passed = gate_rise[g] > edge_time - 0.01;
      if (checks_on && core_quiet && !passed)
        fail($sformatf("clock gate %s held the clock in a core reset", gate_name[g]));
      if (!passed) continue;
      if (gate_branch[g] && idle_branch)
        fail($sformatf("branch gate %s passed an edge while the core was idle", gate_name[g]));
      if (leaves && ((gate_antenna[g] >= 0 && !response_cfg[8 + gate_antenna[g]]) ||
                     (gate_symbol[g] >= 0 && gate_symbol[g] >= symbols) ||
                     (gate_stream[g] >= 0 && gate_stream[g] >= streams))) begin
        gate_passes[g]++;
        if (!gate_clears[g] || gate_passes[g] > 1)
          fail($sformatf("clock gate %s passed an edge for an unused %s", gate_name[g],
                         (gate_antenna[g] >= 0 && !response_cfg[8 + gate_antenna[g]]) ? "antenna" :
                         (gate_symbol[g] >= symbols && gate_symbol[g] >= 0) ? "symbol" : "stream"));
      end
    end
  endtask

  task automatic judge_apb_gates(input real edge_time, input longint edge_number);
    foreach (gate_name[g])
      if (gate_on_pclk[g] && apb_checks_on && edge_number >= apb_quiet_from && edge_number <= apb_quiet_until &&
          gate_rise[g] <= edge_time - 0.01)
        fail($sformatf("clock gate %s held the clock in an APB reset", gate_name[g]));
  endtask

`ifdef GATE_RULES
  always @(posedge clk) begin
    real edge_time;
    edge_time = $realtime;
    #(0.05);
    judge_core_gates(edge_time, clock_edge - 1);
  end

  always @(posedge pclk) begin
    real edge_time;
    edge_time = $realtime;
    #(0.05);
    judge_apb_gates(edge_time, pclk_edge - 1);
  end
`endif

  task automatic check_gates_found();
    int groups [5];
    if (gate_name.size() == 0) begin
      $display("clock gates: none watched, so the gating rules are not judged in this run");
      return;
    end
    foreach (gate_name[g]) begin
      if (gate_branch[g]) groups[0]++;
      if (gate_on_pclk[g]) groups[1]++;
      if (gate_antenna[g] >= 0 && gate_symbol[g] >= 0) groups[2]++;
      if (gate_stream[g] >= 0) groups[3]++;
      if (gate_antenna[g] >= 0 && gate_symbol[g] < 0 && gate_stream[g] < 0) groups[4]++;
    end
    if (groups[0] != 3 || groups[1] != 2 || groups[2] != 32 || groups[3] == 0 || groups[4] == 0)
      fail($sformatf("clock gates: %0d watched, but %0d branch, %0d bridge, %0d slot, %0d stream and %0d antenna gates found",
                     gate_name.size(), groups[0], groups[1], groups[2], groups[3], groups[4]));
    else $display("clock gates: %0d watched", gate_name.size());
  endtask

  // waits

  // drivers wake a tenth of a nanosecond after an edge, so they see every register settled and drive the next edge
  task automatic sync_clk();
    @(posedge clk);
    #(0.1);
  endtask

  task automatic sync_pclk();
    @(posedge pclk);
    #(0.1);
  endtask

  // the half period in progress keeps its length, so no pulse is shorter than the shorter period's
  task automatic set_pclk_period(input real period);
    @(negedge pclk);
    #(0.05);
    pclk_half_ns = period / 2.0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) sync_clk();
  endtask

  task automatic wait_accepted(input int count);
    int waited;
    waited = 0;
    while (responses_accepted < count) begin
      sync_clk();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("no trigger accepted for response %0d", count));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (response_open || ltf_queue.size() > 0 || trigger_at_edge >= 0 || abort_at_edge >= 0) begin
      sync_clk();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("response %0d did not end: %0d estimate and %0d report beats outstanding, %0d LTF beats unsent",
                       response_sequence, est_expect.size(), rpt_expect.size(), ltf_queue.size()));
        finish_run();
      end
    end
    sync_clk();
  endtask

  task automatic wait_capture_done();
    int waited;
    waited = 0;
    while (response_open && capture_open) begin
      sync_clk();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("capture did not end");
        finish_run();
      end
    end
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    sync_clk();
    while (!core_ready || !rst_n) begin
      sync_clk();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("core did not leave reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_apb_clear();
    wait_core_ready();
    repeat (APB_CLEAR_EDGES) sync_pclk();
  endtask

  // apb master

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit ended);
    apb_addr <= address;
    apb_write <= write;
    apb_wdata <= data;
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    sync_pclk();
    apb_enable <= 1'b1;
    ended = 1'b0;
    error = 1'b0;
    read_data = '0;
    for (int i = 0; i < APB_WAIT_LIMIT; i++) begin
      sync_pclk();
      if (sampled_ready) begin
        ended = 1'b1;
        error = sampled_error;
        read_data = sampled_data;
        break;
      end
      if (!sampled_presetn) break;
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    if (!ended && presetn) fail($sformatf("APB %s of 0x%03h never completed", access_name(write), address));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit          ended;
    sync_pclk();
    apb_transfer(address, 1'b1, data, unused, error, ended);
    if (ended && !error) model_write(address, data);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit ended;
    sync_pclk();
    apb_transfer(address, 1'b0, '0, data, error, ended);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    register_write(address, data, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h ended with apb_slverr", data, address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit          error;
    register_read(address, data, error);
    if (error) fail($sformatf("read of 0x%03h ended with apb_slverr", address));
    else if (data != expected) fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic read_model(input logic [11:0] address);
    logic [31:0] expected;
    if (!expected_register(address, expected)) fail($sformatf("bench: 0x%03h is not mapped", address));
    read_expect(address, expected);
  endtask

  task automatic check_idle_registers();
    read_model(12'h004);
    read_model(12'h008);
    read_model(12'h00C);
  endtask

  task automatic check_all_registers();
    for (int a = 'h000; a <= 'h00C; a += 4) read_model(a[11:0]);
    for (int a = 'h020; a <= 'h03C; a += 4) read_model(a[11:0]);
    for (int a = 'h100; a <= 'h13C; a += 4) read_model(a[11:0]);
  endtask

  // responses

  function automatic logic [11:0] cfg_address(input int profile);
    return 12'(('h100 + 8 * profile));
  endfunction

  task automatic program_profile(input int slot, input int profile);
    if (model_cfg[profile] != case_cfg[slot]) write_ok(cfg_address(profile), case_cfg[slot]);
    if (model_noise[profile] != case_noise[slot]) write_ok(cfg_address(profile) + 12'd4, case_noise[slot]);
  endtask

  task automatic program_sign(input int slot);
    for (int w = 0; w < 8; w++)
      if (model_sign[w] != case_sign[slot][w]) write_ok(12'(('h20 + 4 * w)), case_sign[slot][w]);
  endtask

  task automatic describe(input int slot);
    next_slot = slot;
    next_send_ltf = 1'b1;
    next_ltf_beats = -1;
    next_framing_beat = -1;
    next_framing_set = 1'b0;
    next_either = 1'b0;
  endtask

  task automatic trigger_in(input int delay, input int profile);
    sync_clk();
    trigger_profile_value = 3'(profile);
    trigger_length = 1;
    trigger_at_edge = clock_edge + 1 + delay;
  endtask

  task automatic respond_as(input int slot, input int profile);
    int count;
    count = responses_accepted;
    program_profile(slot, profile);
    program_sign(slot);
    describe(slot);
    trigger_in(1, profile);
    wait_accepted(count + 1);
    wait_idle();
  endtask

  task automatic respond(input int slot);
    respond_as(slot, case_profile[slot]);
  endtask

  task automatic expect_status(input logic [3:0] status);
    if (completed_status != status) fail($sformatf("response %0d ended with status %0d, expected %0d", last_sequence, completed_status, status));
  endtask

  task automatic startup();
    rst_n = 1'b0;
    presetn = 1'b0;
    model_reset();
    repeat (6) sync_pclk();
    presetn <= 1'b1;
    sync_clk();
    rst_n <= 1'b1;
    wait_apb_clear();
  endtask

  task automatic core_reset_pulse(input int width);
    sync_clk();
    rst_n <= 1'b0;
    repeat (width) sync_clk();
    rst_n <= 1'b1;
  endtask

  // runs

  task automatic run_workload();
    int slots [4];
    int count;
    longint first_trigger;
    for (int i = 0; i < 4; i++) slots[i] = use_case($sformatf("workload_%0d", i));
    startup();
    for (int i = 0; i < 4; i++) program_profile(slots[i], case_profile[slots[i]]);
    program_sign(slots[0]);
    describe(slots[0]);
    trigger_in(1, case_profile[slots[0]]);
    wait_accepted(1);
    first_trigger = response_trigger_edge;

    // each later trigger comes in the cycle after the previous response ends
    for (int i = 1; i < 4; i++) begin
      count = responses_accepted;
      describe(slots[i]);
      armed_profile = 3'(case_profile[slots[i]]);
      armed = 1'b1;
      wait_accepted(count + 1);
      program_sign(slots[i]);
    end
    wait_idle();
    $display("workload: %0d responses, %0d cycles from the first trigger to the last beat, period %0d cycles",
             responses_completed, completion_edge - first_trigger, (completion_edge + 1 - first_trigger) / 4);
    check_idle_registers();
  endtask

  task automatic run_idle();
    startup();
    wait_cycles(8);
    sync_clk();
    frozen_outputs = {apb_rdata, apb_ready, apb_slverr, ltf_tready, est_tvalid, est_tdata, est_tlast, est_tuser, rpt_valid, rpt_data, rpt_last};
    if (!ltf_tready || est_tvalid || rpt_valid) fail("outputs not idle after reset");
    frozen = 1'b1;
    wait_cycles(4 * WORKLOAD_PERIOD + 400);
    frozen = 1'b0;
  endtask

  task automatic run_two_stream();
    int slots [4];
    longint first_trigger;
    for (int i = 0; i < 4; i++) slots[i] = use_case($sformatf("two_stream_%0d", i));
    startup();
    for (int i = 0; i < 4; i++) program_profile(slots[i], case_profile[slots[i]]);
    program_sign(slots[0]);
    describe(slots[0]);
    trigger_in(1, case_profile[slots[0]]);
    wait_accepted(1);
    first_trigger = response_trigger_edge;
    for (int i = 1; i < 4; i++) begin
      wait_idle();
      describe(slots[i]);
      if (first_trigger + i * WORKLOAD_PERIOD <= clock_edge + 2) fail("two-stream response longer than the workload period");
      trigger_profile_value = 3'(case_profile[slots[i]]);
      trigger_length = 1;
      trigger_at_edge = first_trigger + i * WORKLOAD_PERIOD;
      wait_accepted(i + 1);
      program_sign(slots[i]);
    end
    wait_idle();
    check_idle_registers();
  endtask

  task automatic backpressure_response(input int slot, input int index);
    int count;
    int held;
    int report_hold;
    count = responses_accepted;
    program_profile(slot, case_profile[slot]);
    program_sign(slot);
    describe(slot);
    est_ready_mode = READY_TOGGLE;
    rpt_ready_mode = READY_TOGGLE;
    trigger_in(1, case_profile[slot]);
    wait_accepted(count + 1);
    wait_capture_done();

    // long holds start one cycle later for each case, so that they meet every row phase
    wait_cycles(40 + index);
    est_ready_mode = READY_LOW;
    wait_cycles(450 + index);
    est_ready_mode = READY_RANDOM;
    ready_percent = 30 + 10 * index;
    wait_cycles(300);
    est_ready_mode = READY_TOGGLE;
    while (response_open && est_expect.size() > 3) sync_clk();

    // hold the last beats while the pilot pass, angles and report go on
    est_ready_mode = READY_LOW;
    rpt_ready_mode = (index % 2 == 0) ? READY_HIGH : READY_RANDOM;
    held = 0;
    report_hold = -1;
    while (held < 460 || (response_open && rpt_expect.size() > 0)) begin
      sync_clk();
      held++;
      if (index % 2 == 0 && report_begun && report_hold < 0) begin
        rpt_ready_mode = READY_LOW;
        report_hold = held;
      end
      if (report_hold >= 0 && held == report_hold + 420) rpt_ready_mode = READY_TOGGLE;
      if (held > 4000) begin
        fail("the report did not end while the last estimate beats were held");
        break;
      end
    end
    est_ready_mode = READY_RANDOM;
    wait_idle();
    est_ready_mode = READY_HIGH;
    rpt_ready_mode = READY_HIGH;
  endtask

  task automatic run_backpressure();
    string names [6] = '{"single_1x1", "spare_1x2", "spare_2x4", "three_0", "spare_3x4", "workload_0"};
    int    slots [6];
    foreach (names[i]) slots[i] = use_case(names[i]);
    startup();
    foreach (slots[i]) backpressure_response(slots[i], i);
    check_idle_registers();
  endtask

  task automatic run_cases(input string names [$]);
    int slots [$];
    foreach (names[i]) slots.push_back(use_case(names[i]));
    startup();
    foreach (slots[i]) begin
      if (slots[i] < 0) continue;
      respond(slots[i]);
      expect_status(case_info[slots[i]][7][3:0]);
    end
    check_idle_registers();
  endtask

  task automatic check_reset_values();
    for (int p = 0; p < 8; p++) begin
      read_expect(cfg_address(p), CFG_RESET);
      read_expect(cfg_address(p) + 12'd4, 32'd0);
    end
    for (int w = 0; w < 8; w++) read_expect(12'(('h20 + 4 * w)), 32'd0);
    read_expect(12'h004, 32'd0);
    read_expect(12'h008, 32'd0);
    read_expect(12'h00C, 32'd0);
    read_expect(12'h000, ID_VALUE);
  endtask

  task automatic core_reset_apb_sweep();
    logic [31:0] data;
    logic [31:0] follow;
    bit          error;
    bit          ended;
    bit          write;
    int          offset;
    int          width;
    bit          follow_error;
    for (int i = 0; i < 48; i++) begin
      write = (i % 2) == 1;
      offset = 2 * (i / 2) + (i / 24);
      width = 1 + i % 5;
      write_ok(12'h10C, 32'h5A5A_0000 + i);
      sync_pclk();
      fork
        apb_transfer(12'h10C, write, 32'hC3C3_0000 + i, data, error, ended);
        begin
          sync_clk();
          wait_cycles(offset);
          rst_n <= 1'b0;
          wait_cycles(width);
          rst_n <= 1'b1;
        end
      join
      if (!ended) fail($sformatf("APB %s cut by a %0d-cycle core reset at offset %0d never completed", access_name(write), width, offset));
      else if (!write && !error && data != 32'h5A5A_0000 + i)
        fail($sformatf("read cut by a core reset returned 0x%08h without apb_slverr", data));
      wait_apb_clear();
      register_read(12'h10C, follow, follow_error);
      if (follow_error || follow != 32'd0)
        fail($sformatf("access after a %0d-cycle core reset at offset %0d of a %s: 0x%08h, slverr %0d, expected the reset value",
                       width, offset, access_name(write), follow, follow_error));
    end
  endtask

  task automatic run_core_reset();
    int          clean;
    int          other;
    int          heavy;
    int          count;
    longint      released;
    logic [31:0] data;
    bit          error;
    bit          ended;
    clean = use_case("two_stream_0");
    other = use_case("two_stream_1");
    heavy = use_case("workload_0");
    startup();
    respond(clean);

    // core reset during capture
    count = responses_accepted;
    program_profile(other, case_profile[other]);
    program_sign(other);
    describe(other);
    trigger_in(1, case_profile[other]);
    wait_accepted(count + 1);
    while (response_ltf_accepted < 300) sync_clk();
    core_reset_pulse(3);
    wait_apb_clear();
    while (ltf_queue.size() > 0) sync_clk();
    check_reset_values();
    respond(other);

    // core reset with est_tvalid held
    count = responses_accepted;
    program_profile(heavy, case_profile[heavy]);
    program_sign(heavy);
    describe(heavy);
    est_ready_mode = READY_LOW;
    trigger_in(1, case_profile[heavy]);
    wait_accepted(count + 1);
    wait_capture_done();
    wait_cycles(120);
    if (!est_tvalid) fail("est_tvalid not high while estimates are held");
    core_reset_pulse(2);
    wait_cycles(4);
    est_ready_mode = READY_HIGH;
    wait_apb_clear();
    respond(heavy);

    // core reset after writes
    write_ok(12'h130, 32'h2281_0F42);
    write_ok(12'h134, 32'h0000_1234);
    write_ok(12'h028, 32'hFFFF_0000);
    read_model(12'h130);
    core_reset_pulse(1);
    wait_apb_clear();
    check_reset_values();

    core_reset_apb_sweep();

    // trigger at release edges 33 and 34
    core_reset_pulse(6);
    wait_cycles(4);
    released = release_edge;
    describe(-1);
    next_send_ltf = 1'b0;
    count = responses_accepted;
    trigger_profile_value = 3'd6;
    trigger_length = 2;
    trigger_at_edge = released + 33;
    @(core_released);
    repeat (APB_CLEAR_EDGES - 1) sync_pclk();
    apb_transfer(12'h000, 1'b0, '0, data, error, ended);
    if (error || data != ID_VALUE) fail($sformatf("first access after the core reset: 0x%08h, slverr %0d", data, error));
    sync_pclk();
    apb_transfer(12'h134, 1'b1, 32'h0000_00A5, data, error, ended);
    if (error) fail("first write after the core reset ended with apb_slverr");
    else model_write(12'h134, 32'h0000_00A5);
    wait_accepted(count + 1);
    if (response_trigger_edge != released + 34) fail($sformatf("trigger taken at release edge %0d, expected 34", response_trigger_edge - released));
    abort_at_edge = clock_edge + 30;
    wait_idle();
    expect_status(STATUS_ABORTED);
    read_model(12'h134);
    check_idle_registers();
    respond(heavy);
    respond(clean);
    check_idle_registers();
  endtask

  task automatic apb_reset_pulse(input int length);
    sync_pclk();
    presetn <= 1'b0;
    repeat (length) sync_pclk();
    presetn <= 1'b1;
  endtask

  task automatic run_apb_reset();
    int          slot;
    int          heavy;
    int          count;
    logic [31:0] data;
    logic [31:0] old_value;
    bit          error;
    bit          ended;
    longint      released;
    slot = use_case("two_stream_2");
    heavy = use_case("workload_2");
    startup();
    respond(slot);

    // apb reset across an access
    for (int k = 0; k < 12; k++) begin
      old_value = model_noise[5];
      sync_pclk();
      fork
        apb_transfer(12'h12C, k % 2 == 0, 32'h0BAD_0000 + k, data, error, ended);
        begin
          repeat (k / 2) sync_pclk();
          presetn <= 1'b0;
          repeat (3) sync_pclk();
          presetn <= 1'b1;
          released = pclk_edge;
        end
      join
      if (ended && !error && k % 2 != 0 && data != old_value) fail($sformatf("read cut by an APB reset returned 0x%08h", data));
      while (pclk_edge < released + 2) sync_pclk();
      apb_transfer(12'h12C, 1'b0, '0, data, error, ended);
      if (!ended || error) fail("access at release edge 2 of the APB reset failed");
      else if (data != old_value && !(k % 2 == 0 && data == 32'h0BAD_0000 + k))
        fail($sformatf("%s cut by an APB reset left 0x%08h, expected 0x%08h", access_name(k % 2 == 0), data, old_value));
      model_noise[5] = data;
    end

    // apb reset during a response
    count = responses_accepted;
    program_profile(heavy, case_profile[heavy]);
    program_sign(heavy);
    describe(heavy);
    trigger_in(1, case_profile[heavy]);
    wait_accepted(count + 1);
    wait_cycles(300);
    apb_reset_pulse(4);
    wait_capture_done();
    wait_cycles(400);
    apb_reset_pulse(2);
    while (response_open && est_expect.size() > 0) sync_clk();
    apb_reset_pulse(40);
    wait_idle();
    expect_status(STATUS_OK);
    sync_pclk();
    check_all_registers();

    // accesses after an abandoned one, at 8 ns and below three clk periods
    abandon_sweep(1'b1, APB_HANDSHAKE_EDGES);
    set_pclk_period(PCLK_SHORT_NS);
    abandon_sweep(1'b0, APB_HANDSHAKE_EDGES + 2);
    set_pclk_period(8.0);
    repeat (APB_CLEAR_EDGES) sync_pclk();
    check_all_registers();

    read_data_after_reset();
    check_all_registers();
    respond(slot);
    check_idle_registers();
  endtask

  // the setup phase is sampled together with a one-edge APB reset, and the master abandons the access
  task automatic abandoned_access(input logic [11:0] address, input bit write, input logic [31:0] data);
    apb_addr <= address;
    apb_write <= write;
    apb_wdata <= data;
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    presetn <= 1'b0;
    sync_pclk();
    apb_sel <= 1'b0;
    presetn <= 1'b1;
  endtask

  // an access to PROFILE1_NOISE set up gap edges after an abandoned access to PROFILE0_NOISE must be served by its
  // own handshake. a write is followed at once by a second write, so that a late repeat of the first would show.
  task automatic access_after_abandon(input bit following, input bit abandon_write, input int gap, input bit write,
                                      input bit exact);
    logic [31:0] data;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] abandoned_value;
    logic [31:0] old_value;
    bit          error;
    bit          ended;
    int          expected;
    string       abandoned;
    string       name;
    abandoned = access_name(abandon_write);
    if (following) abandoned = {"write and a ", abandoned};
    name = $sformatf("%s after a %s abandoned in an APB reset, %0d edges apart", access_name(write), abandoned, gap);
    first_value = NOISE_MARK + 32'h0000_1000 + (gap << 4) + (following << 2) + (abandon_write << 1) + write;
    second_value = first_value ^ 32'h0F0F_0000;
    abandoned_value = first_value ^ 32'h00F0_0000;
    old_value = model_noise[0];

    sync_pclk();
    if (following) apb_transfer(12'h13C, 1'b1, model_noise[7], data, error, ended);
    else sync_pclk();
    abandoned_access(12'h104, abandon_write, abandoned_value);
    repeat (gap - 1) sync_pclk();
    access_waits = -1;
    apb_transfer(12'h10C, write, first_value, data, error, ended);

    // at 8 ns the request waits until the abandoned one has settled, and an abandoned access right after a write
    // raised its own request an edge late
    expected = APB_WAIT_STATES + APB_HANDSHAKE_EDGES - gap + int'(following);
    if (expected < APB_WAIT_STATES) expected = APB_WAIT_STATES;
    if (!ended || error) fail($sformatf("%s: ended %0d, slverr %0d", name, ended, error));
    else if (!write && data != model_noise[1]) fail($sformatf("%s: read 0x%08h, expected 0x%08h", name, data, model_noise[1]));
    else if (exact && access_waits != expected) fail($sformatf("%s: %0d wait states, expected %0d", name, access_waits, expected));
    if (write) begin
      model_write(12'h10C, first_value);
      apb_transfer(12'h10C, 1'b1, second_value, data, error, ended);
      if (!ended || error) fail($sformatf("second write of the %s: ended %0d, slverr %0d", name, ended, error));
      else model_write(12'h10C, second_value);
    end
    read_model(12'h10C);

    // an abandoned write takes effect whole or not at all
    register_read(12'h104, data, error);
    if (error || (data != old_value && !(abandon_write && data == abandoned_value)))
      fail($sformatf("%s: PROFILE0_NOISE 0x%08h, slverr %0d, expected 0x%08h", name, data, error, old_value));
    model_noise[0] = data;
  endtask

  task automatic abandon_sweep(input bit exact, input int last_gap);
    for (int p = 0; p < 8; p++)
      if (model_noise[p] != NOISE_MARK + p) write_ok(12'(('h104 + 8 * p)), NOISE_MARK + p);
    for (int gap = 3; gap <= last_gap; gap++)
      for (int kind = 0; kind < 8; kind++) access_after_abandon(kind[2], kind[1], gap, kind[0], exact);
  endtask

  // a write cut at the edge after its setup phase, so that the bridge is still waiting for the acknowledge at edge 2
  task automatic read_data_after_reset();
    logic [31:0] data;
    bit          error;
    bit          ended;
    write_ok(12'h12C, 32'h0000_1001);
    sync_pclk();
    fork
      apb_transfer(12'h12C, 1'b1, 32'h0000_2002, data, error, ended);
      begin
        sync_pclk();
        presetn <= 1'b0;
        sync_pclk();
        presetn <= 1'b1;
      end
    join
    repeat (6) sync_pclk();
    register_read(12'h12C, data, error);
    if (error || (data != 32'h0000_1001 && data != 32'h0000_2002))
      fail($sformatf("write of 0x00002002 over 0x00001001 cut by an APB reset left 0x%08h, slverr %0d", data, error));
    model_noise[5] = data;
  endtask

  task automatic abort_response(input int slot, input int on_beat, input longint after_capture, output bit ok);
    int count;
    count = responses_accepted;
    program_profile(slot, case_profile[slot]);
    program_sign(slot);
    describe(slot);
    abort_on_beat = on_beat;
    abort_delay = 1;
    trigger_in(1, case_profile[slot]);
    wait_accepted(count + 1);
    if (after_capture >= 0) begin
      wait_capture_done();
      abort_at_edge = response_last_ltf_edge + after_capture;
    end
    wait_idle();
    ok = completed_status == STATUS_ABORTED;
  endtask

  task automatic run_abort();
    int     heavy;
    int     light;
    int     count;
    longint first_est;
    longint last_est;
    longint report_start;
    longint length;
    bit     ok;
    string  refusals [$] = '{"refused_spare_1x1", "refused_spare_2x2", "refused_spare_4x4", "refused_ltf_below_sts",
                             "refused_sts_0", "refused_sts_5", "refused_ltf_3", "refused_mask_0", "refused_shift_9"};
    int     refusal_slots [$];
    logic [31:0] cfg;
    heavy = use_case("workload_0");
    light = use_case("two_stream_0");
    foreach (refusals[i]) refusal_slots.push_back(use_case(refusals[i]));
    startup();

    // reference timing
    respond(heavy);
    first_est = response_first_est_edge - response_last_ltf_edge;
    last_est = response_last_est_edge - response_last_ltf_edge;
    report_start = response_report_edge - response_last_ltf_edge;
    length = completion_edge - response_trigger_edge;
    $display("abort: reference response first estimate %0d, last estimate %0d, report %0d cycles after the last LTF beat",
             first_est, last_est, report_start);

    // abort in capture
    abort_response(light, 100, -1, ok);
    if (!ok || completed_est_beats != 0) fail("abort in capture: expected a header with status 1 and no estimate");
    respond(light);
    for (int b = 255; b <= 257; b++) begin
      abort_response(light, b, -1, ok);
      if (!ok || completed_est_beats != 0) fail($sformatf("abort after LTF beat %0d: expected a header with status 1 and no estimate", b));
      respond(light);
    end

    // abort in a stalled decode
    count = responses_accepted;
    program_profile(heavy, case_profile[heavy]);
    program_sign(heavy);
    describe(heavy);
    est_ready_mode = READY_LOW;
    trigger_in(1, case_profile[heavy]);
    wait_accepted(count + 1);
    wait_capture_done();
    abort_at_edge = response_last_ltf_edge + 200;
    while (response_open && !header_seen && clock_edge < response_last_ltf_edge + 3000) sync_clk();
    if (est_seen != 0) fail("bench: estimate beats accepted while est_tready was low");
    wait_cycles(20);
    est_ready_mode = READY_HIGH;
    wait_idle();
    ok = completed_status == STATUS_ABORTED;
    if (!ok || completed_est_beats != 8 || !completed_mark)
      fail($sformatf("abort in a stalled decode: %0d beats and marker %0d, expected 8 and the marker", completed_est_beats, completed_mark));
    respond(light);

    // abort in later phases
    abort_response(heavy, -1, first_est + 400, ok);
    if (!ok || completed_est_beats == 0 || !completed_mark) fail("abort in decode: expected part of the packet and the marker");
    abort_response(heavy, -1, last_est + 40, ok);
    if (!ok || completed_est_beats != 968) fail("abort in the pilot pass: expected the whole packet and status 1");
    if (report_start - 40 <= last_est + 170) $display("abort: the angles end too early to aim at, %0d cycles", report_start - last_est);
    abort_response(heavy, -1, report_start - 40, ok);
    if (!ok || completed_est_beats != 968) fail("abort in the angles: expected the whole packet and status 1");
    abort_response(heavy, -1, report_start + 1, ok);
    if (ok) fail("abort after the report began was taken");
    respond(light);

    // abort while idle or with a trigger
    abort_at_edge = clock_edge + 5;
    wait_cycles(10);
    count = responses_accepted;
    describe(light);
    trigger_in(1, case_profile[light]);
    abort_at_edge = trigger_at_edge;
    wait_accepted(count + 1);
    wait_idle();
    expect_status(STATUS_OK);

    // trigger and abort while busy
    count = responses_accepted;
    describe(light);
    trigger_in(1, case_profile[light]);
    wait_accepted(count + 1);
    while (response_ltf_accepted < 200) sync_clk();
    sync_clk();
    trigger_at_edge = clock_edge + 2;
    abort_at_edge = clock_edge + 2;
    wait_idle();
    expect_status(STATUS_ABORTED);
    respond(light);

    // refused profiles
    foreach (refusal_slots[i]) begin
      respond(refusal_slots[i]);
      expect_status(STATUS_REFUSED);
    end
    for (int streams = 0; streams < 8; streams++)
      for (int symbols = 0; symbols < 8; symbols++)
        for (int spare = 0; spare < 2; spare++) begin
          cfg = 32'h1040_FF00 | streams | (symbols << 4) | (spare << 16);
          if (!refused(cfg)) continue;
          write_ok(12'h118, cfg);
          count = responses_accepted;
          describe(-1);
          next_send_ltf = 1'b0;
          trigger_in(1, 3);
          wait_accepted(count + 1);
          wait_idle();
          expect_status(STATUS_REFUSED);
        end
    for (int shift = 9; shift < 16; shift++) begin
      write_ok(12'h118, 32'h1000_FF44 | (shift << 20));
      count = responses_accepted;
      describe(-1);
      trigger_in(1, 3);
      wait_accepted(count + 1);
      wait_idle();
      expect_status(STATUS_REFUSED);
    end
    check_idle_registers();

    // refused trigger with beats
    count = responses_accepted;
    write_ok(12'h118, 32'h1040_0044);
    describe(light);
    trigger_in(1, 3);
    wait_accepted(count + 1);
    wait_idle();
    expect_status(STATUS_REFUSED);
    respond(light);

    // framing errors
    for (int f = 0; f < 3; f++) begin
      count = responses_accepted;
      describe(light);
      next_framing_beat = (f == 0) ? 100 : (f == 1) ? 256 + 255 : 256;
      next_framing_set = (f != 1);
      trigger_in(1, case_profile[light]);
      wait_accepted(count + 1);
      wait_idle();
      expect_status(STATUS_FRAMING);
      respond(light);
    end

    // triggers while busy
    count = responses_accepted;
    describe(light);
    trigger_in(1, case_profile[light]);
    wait_accepted(count + 1);
    wait_cycles(50);
    trigger_at_edge = clock_edge + 2;
    wait_capture_done();
    wait_cycles(100);
    trigger_at_edge = clock_edge + 2;
    while (response_open && !report_begun) sync_clk();
    trigger_at_edge = clock_edge + 2;
    wait_idle();
    if (count_trigger == 0) fail("bench: no trigger error counted");
    check_idle_registers();

    // a trigger in the cycle that takes the last beat is an error, and the next cycle starts a response
    respond(light);
    length = completion_edge - response_trigger_edge;
    count = responses_accepted;
    describe(light);
    trigger_in(1, case_profile[light]);
    wait_accepted(count + 1);
    trigger_profile_value = 3'(case_profile[light]);
    trigger_length = 1;
    trigger_at_edge = response_trigger_edge + length;
    describe(light);
    armed_profile = 3'(case_profile[light]);
    armed = 1'b1;
    wait_accepted(count + 2);
    wait_idle();
    check_idle_registers();
  endtask

  task automatic sweep_trigger(input int slot, input int profile, input logic [31:0] new_cfg, input int offset, input bit whole,
                              output bit refused_outcome);
    int count;
    count = responses_accepted;
    describe(slot);
    next_send_ltf = 1'b0;
    next_either = 1'b1;
    next_either_cfg = new_cfg;
    sync_pclk();
    fork
      write_ok(cfg_address(profile), new_cfg);
      begin
        sync_clk();
        trigger_profile_value = 3'(profile);
        trigger_length = 1;
        trigger_at_edge = clock_edge + 2 + offset;
      end
    join
    wait_accepted(count + 1);
    while (response_open && !header_seen && clock_edge < response_trigger_edge + 40) sync_clk();
    refused_outcome = header_seen && response_status == STATUS_REFUSED;
    if (!refused_outcome) begin
      if (whole) enqueue_case_ltf(slot);
      else abort_at_edge = clock_edge + 2;
    end
    wait_idle();
    program_profile(slot, profile);
  endtask

  // STATUS read across a trigger on profile 1 after a response refused on profile 2. the bench cannot see the clk edge
  // of the read, so the trigger is moved a cycle at a time against a read started at a fixed pclk edge.
  task automatic status_across_trigger();
    logic [31:0] data;
    logic [31:0] idle_state;
    logic [31:0] busy_state;
    bit          error;
    int          count;
    int          first_busy;
    bit          seen_idle;
    write_ok(cfg_address(2), 32'h1040_0011);
    write_ok(cfg_address(1), CFG_RESET);
    first_busy = -1;
    seen_idle = 1'b0;
    for (int offset = 30; offset >= 6; offset--) begin
      count = responses_accepted;
      describe(-1);
      next_send_ltf = 1'b0;
      trigger_in(1, 2);
      wait_accepted(count + 1);
      wait_idle();
      expect_status(STATUS_REFUSED);
      idle_state = status_word(1'b0, 2'd0);
      busy_state = status_word(1'b1, 2'd1);
      busy_state[6:4] = 3'd1;

      count = responses_accepted;
      describe(-1);
      next_send_ltf = 1'b0;
      sync_pclk();
      fork
        register_read(12'h004, data, error);
        begin
          sync_clk();
          trigger_profile_value = 3'd1;
          trigger_length = 1;
          trigger_at_edge = clock_edge + offset;
        end
      join
      wait_accepted(count + 1);
      abort_at_edge = clock_edge + 2;
      wait_idle();
      expect_status(STATUS_ABORTED);

      if (error || (data != idle_state && data != busy_state))
        fail($sformatf("STATUS 0x%08h with trig_start at offset %0d, expected 0x%08h before the trigger or 0x%08h after it",
                       data, offset, idle_state, busy_state));
      if (data == idle_state) seen_idle = 1'b1;
      if (data == busy_state && first_busy < 0) first_busy = offset;
    end
    if (!seen_idle || first_busy < 0) fail("the STATUS read never met the trigger in the sweep");
    else $display("registers: STATUS shows the trigger from offset %0d", first_busy);
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [$] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h022, 12'h040,
                                  12'h080, 12'h0FC, 12'h101, 12'h107, 12'h13E, 12'h140, 12'h144, 12'h200, 12'h800, 12'hFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    logic [31:0] data;
    bit          error;
    int          single;
    int          busy_case;
    int          count;
    int          profile;
    logic [31:0] old_cfg;
    logic [31:0] new_cfg;
    int          switched;
    bit          refused_outcome;
    single = use_case("single_1x1");
    busy_case = use_case("workload_1");
    startup();

    // reset values and patterns
    check_reset_values();
    foreach (patterns[j]) begin
      for (int a = 'h020; a <= 'h03C; a += 4) write_ok(a[11:0], patterns[j] ^ a);
      for (int a = 'h100; a <= 'h13C; a += 4) write_ok(a[11:0], patterns[j] ^ (a << 8));
      check_all_registers();
    end

    // back-to-back accesses, each setup phase in the cycle after the previous access ends
    sync_pclk();
    for (int a = 'h100; a <= 'h13C; a += 4) begin
      logic [31:0] expected;
      bit          ended;
      void'(expected_register(a[11:0], expected));
      apb_transfer(a[11:0], 1'b0, '0, data, error, ended);
      if (error || data != expected) fail($sformatf("back-to-back read of 0x%03h gave 0x%08h, slverr %0d, expected 0x%08h", a, data, error, expected));
      apb_transfer(a[11:0], 1'b1, ~expected, data, error, ended);
      if (error) fail($sformatf("back-to-back write of 0x%03h ended with apb_slverr", a));
      else model_write(a[11:0], ~expected);
    end
    check_all_registers();

    // read-only registers ignore writes
    write_ok(12'h000, 32'h1234_5678);
    write_ok(12'h004, 32'hFFFF_FFFF);
    read_model(12'h000);
    read_model(12'h004);

    // unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      register_read(unmapped[i], data, error);
      if (!error || data != 32'd0) fail($sformatf("read of 0x%03h: 0x%08h, slverr %0d, expected zero with apb_slverr", unmapped[i], data, error));
      register_write(unmapped[i], 32'hFFFF_FFFF, error);
      if (!error) fail($sformatf("write of 0x%03h completed without apb_slverr", unmapped[i]));
    end
    check_all_registers();

    // one event of each counter
    respond(single);
    write_ok(12'h118, 32'h1040_0044);
    describe(-1);
    next_send_ltf = 1'b0;
    count = responses_accepted;
    trigger_in(1, 3);
    wait_accepted(count + 1);
    wait_idle();
    count = responses_accepted;
    describe(single);
    next_framing_beat = 30;
    next_framing_set = 1'b1;
    trigger_in(1, case_profile[single]);
    wait_accepted(count + 1);
    wait_idle();
    count = responses_accepted;
    describe(single);
    abort_on_beat = 40;
    trigger_in(1, case_profile[single]);
    wait_accepted(count + 1);
    wait_idle();

    // trig_start held high while busy for 260 cycles, so the trigger count wraps
    count = responses_accepted;
    describe(single);
    trigger_in(1, case_profile[single]);
    wait_accepted(count + 1);
    trigger_length = 260;
    trigger_at_edge = clock_edge + 3;
    wait_idle();
    check_idle_registers();
    write_ok(12'h008, 32'h0000_0000);
    write_ok(12'h00C, 32'h0000_0001);
    check_idle_registers();

    // writes during a response
    program_profile(busy_case, case_profile[busy_case]);
    program_sign(busy_case);
    profile = case_profile[busy_case];
    count = responses_accepted;
    describe(busy_case);
    trigger_in(1, profile);
    wait_accepted(count + 1);
    wait_cycles(200);
    register_read(12'h004, data, error);
    if (error || data[0] != 1'b1 || data[2:1] != 2'd1 || data[6:4] != 3'(profile))
      fail($sformatf("STATUS in capture 0x%08h, expected busy, phase 1, profile %0d", data, profile));
    write_ok(cfg_address(profile), 32'h2083_0F44);
    write_ok(cfg_address(profile) + 12'd4, 32'h0000_0001);
    wait_capture_done();
    wait_cycles(300);
    register_read(12'h004, data, error);
    if (error || data[0] != 1'b1 || data[2:1] != 2'd2 || data[6:4] != 3'(profile))
      fail($sformatf("STATUS in decode 0x%08h, expected busy, phase 2, profile %0d", data, profile));
    write_ok(cfg_address(profile), 32'h1040_FF11);
    wait_idle();
    expect_status(STATUS_OK);
    read_model(cfg_address(profile));
    read_model(cfg_address(profile) + 12'd4);
    check_idle_registers();

    // profile write swept across trig_start
    profile = case_profile[single];
    old_cfg = case_cfg[single];
    new_cfg = {old_cfg[31:24], 4'd9, old_cfg[19:0]};
    program_sign(single);
    program_profile(single, profile);
    switched = -1;
    for (int offset = 0; offset < 48 && switched < 0; offset++) begin
      sweep_trigger(single, profile, new_cfg, offset, 1'b0, refused_outcome);
      if (refused_outcome) switched = offset;
    end
    if (switched < 0) fail("the profile write never reached a trigger in the sweep");
    else begin
      $display("registers: a profile write lands between trigger offsets %0d and %0d", switched - 1, switched);

      // whole responses where the write lands
      for (int offset = switched - 2; offset <= switched; offset++) begin
        sweep_trigger(single, profile, new_cfg, offset, 1'b1, refused_outcome);
        if (refused_outcome != (offset >= switched))
          fail($sformatf("trigger at offset %0d took the %s profile, unlike the sweep", offset, refused_outcome ? "new" : "old"));
      end
    end
    check_all_registers();

    status_across_trigger();
    check_all_registers();
  endtask

  // error fields

  function automatic logic [31:0] errors_value();
    return {count_abort, count_trigger, count_refused, count_framing};
  endfunction

  function automatic void take_errors(input logic [31:0] value);
    count_framing = value[7:0];
    count_refused = value[15:8];
    count_trigger = value[23:16];
    count_abort = value[31:24];
  endfunction

  task automatic read_errors(input string after);
    logic [31:0] data;
    bit          error;
    register_read(12'h00C, data, error);
    if (error || data != errors_value())
      fail($sformatf("ERRORS after %s: 0x%08h, slverr %0d, expected 0x%08h", after, data, error, errors_value()));
  endtask

  // profile 3 is refused, and its header waits on rpt_ready until the run lets it go
  task automatic start_refusal();
    int count;
    count = responses_accepted;
    describe(-1);
    next_send_ltf = 1'b0;
    rpt_ready_mode = READY_LOW;
    trigger_in(1, 3);
    wait_accepted(count + 1);
    while (!rpt_valid) sync_clk();
  endtask

  // an abort in capture and a framing error also end with a header alone, held the same way
  task automatic start_abort();
    int count;
    count = responses_accepted;
    describe(-1);
    next_send_ltf = 1'b0;
    rpt_ready_mode = READY_LOW;
    trigger_in(1, 0);
    wait_accepted(count + 1);
    abort_at_edge = clock_edge + 4;
    while (!rpt_valid) sync_clk();
  endtask

  // no beat follows the framing error, so that the trigger errors may come as soon as the header is up
  task automatic start_framing(input int slot);
    int count;
    count = responses_accepted;
    describe(slot);
    next_ltf_beats = 31;
    next_framing_beat = 30;
    next_framing_set = 1'b1;
    rpt_ready_mode = READY_LOW;
    trigger_in(1, case_profile[slot]);
    wait_accepted(count + 1);
    while (!rpt_valid || ltf_queue.size() > 0) sync_clk();
  endtask

  task automatic held_refusal(input int errors, input bit write, input logic [31:0] data);
    start_refusal();
    if (errors > 0) begin
      trigger_length = errors;
      trigger_at_edge = clock_edge + 1;
    end
    if (write) write_ok(12'h00C, data);
    while (trigger_at_edge >= 0) sync_clk();
    rpt_ready_mode = READY_HIGH;
    wait_idle();
    expect_status(STATUS_REFUSED);
  endtask

  task automatic aborted_response();
    int count;
    count = responses_accepted;
    describe(-1);
    next_send_ltf = 1'b0;
    trigger_in(1, 0);
    wait_accepted(count + 1);
    abort_at_edge = clock_edge + 4;
    wait_idle();
    expect_status(STATUS_ABORTED);
  endtask

  task automatic framing_response(input int slot);
    int count;
    count = responses_accepted;
    describe(slot);
    next_framing_beat = 30;
    next_framing_set = 1'b1;
    trigger_in(1, case_profile[slot]);
    wait_accepted(count + 1);
    wait_idle();
    expect_status(STATUS_FRAMING);
  endtask

  // every field is made nonzero before a clear, so that a field cleared by mistake shows
  task automatic fill_errors(input int slot);
    if (count_framing == 8'd0) framing_response(slot);
    if (count_refused == 8'd0 || count_trigger == 8'd0) held_refusal(3, 1'b0, '0);
    if (count_abort == 8'd0) aborted_response();
  endtask

  task automatic clear_fields(input int slot, input logic [31:0] data);
    fill_errors(slot);
    write_ok(12'h00C, data);
    read_errors($sformatf("a write of 0x%08h", data));
  endtask

  // the bench cannot see the cycle of the clear, so the end of a held response and its last trigger error,
  // both at the edge that takes the header, are moved a cycle at a time against a write started at a fixed pclk edge
  task automatic clear_across_events(input int slot, input logic [3:0] status, input logic [31:0] data, input int offset,
                                     output logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    bit          ended;
    longint      last_edge;
    if (status == STATUS_ABORTED) start_abort();
    else if (status == STATUS_FRAMING) start_framing(slot);
    else start_refusal();
    sync_pclk();
    fork
      apb_transfer(12'h00C, 1'b1, data, unused, error, ended);
      begin
        sync_clk();
        trigger_length = MEET_ERRORS;
        trigger_at_edge = clock_edge + 1 + offset;
        last_edge = trigger_at_edge + MEET_ERRORS - 1;

        // rpt_ready is set one edge ahead, so the header is taken at the edge of the last trigger error
        while (clock_edge < last_edge - 1) sync_clk();
        rpt_ready_mode = READY_HIGH;
      end
    join
    if (!ended || error) fail($sformatf("write of 0x%08h to ERRORS at offset %0d failed", data, offset));
    wait_idle();
    expect_status(status);
    register_read(12'h00C, value, error);
    if (error) fail("read of ERRORS ended with apb_slverr");
  endtask

  // the cleared field must step from 0 (clear after its events) up to its full count, one event at a time,
  // while every other field counts every event
  task automatic sweep_clear(input int slot, input int field, input int full);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    int          previous;
    int          reading;
    int          met;
    data = 32'h0000_00FF << (8 * field);
    previous = -1;
    met = -1;
    fill_errors(slot);
    for (int offset = 0; offset < 64 && previous < full; offset++) begin
      clear_across_events(slot, STATUS_REFUSED, data, offset, value);
      expected = errors_value();
      reading = int'(value[8 * field +: 8]);
      if ((value & ~data) != (expected & ~data))
        fail($sformatf("ERRORS 0x%08h after a write of 0x%08h at offset %0d, expected 0x%08h outside field %0d",
                       value, data, offset, expected, field));
      if (reading > full || (previous < 0 && reading != 0) || (previous >= 0 && reading != previous && reading != previous + 1))
        fail($sformatf("field %0d read %0d after a clear at offset %0d, and %0d at the offset before", field, reading, offset, previous));
      if (reading == 1 && met < 0) met = offset;
      take_errors((value & data) | (expected & ~data));
      previous = reading;
    end
    if (previous != full || met < 0) fail($sformatf("the clear of field %0d never landed before its events in the sweep", field));
    else $display("error_fields: field %0d reads 1 after a clear at offset %0d, where it meets its last event", field, met);
  endtask

  function automatic string field_name(input int field);
    string names [4] = '{"framing", "refused", "trigger error", "abort"};
    return names[field];
  endfunction

  // one write clears the trigger errors and the field of the response's end. the end reaches the counters
  // END_COUNT_LAG edges after the last trigger error, never at the same edge, so the end's field must rise
  // exactly that many offsets before the trigger errors do; a field that drops the event of its own cycle rises late
  task automatic sweep_pair(input int slot, input logic [3:0] status, input int field);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    int          ending [64];
    int          errors;
    int          previous;
    int          met;
    data = (32'h0000_00FF << (8 * field)) | 32'h00FF_0000;
    previous = -1;
    met = -1;
    fill_errors(slot);
    for (int offset = 0; offset < 64 && previous < MEET_ERRORS; offset++) begin
      clear_across_events(slot, status, data, offset, value);
      expected = errors_value();
      ending[offset] = int'(value[8 * field +: 8]);
      errors = int'(value[23:16]);
      if ((value & ~data) != (expected & ~data))
        fail($sformatf("ERRORS 0x%08h after a write of 0x%08h at offset %0d, expected 0x%08h outside fields %0d and 2",
                       value, data, offset, expected, field));

      // each field alone
      if (ending[offset] > 1 || (offset == 0 && ending[offset] != 0) || (offset > 0 && ending[offset] < ending[offset - 1]))
        fail($sformatf("%s field read %0d after a clear at offset %0d, and %0d at the offset before", field_name(field),
                       ending[offset], offset, (offset > 0) ? ending[offset - 1] : -1));
      if (errors > MEET_ERRORS || (previous < 0 && errors != 0) || (previous >= 0 && errors != previous && errors != previous + 1))
        fail($sformatf("trigger error field read %0d after a clear at offset %0d, and %0d at the offset before", errors, offset,
                       previous));

      // the two fields against each other
      if (offset >= END_COUNT_LAG && (ending[offset - END_COUNT_LAG] == 1) != (errors > 0))
        fail($sformatf("%s field read %0d after a clear at offset %0d and trigger error field %0d at offset %0d, one write of 0x%08h clearing both",
                       field_name(field), ending[offset - END_COUNT_LAG], offset - END_COUNT_LAG, errors, offset, data));
      if (errors > 0 && met < 0) met = offset;
      take_errors((value & data) | (expected & ~data));
      previous = errors;
    end
    if (previous != MEET_ERRORS || met < END_COUNT_LAG)
      fail($sformatf("the clear of the %s and trigger error fields never landed before their events in the sweep", field_name(field)));
    else $display("error_fields: one clear of fields %0d and 2 meets the end at offset %0d and the last trigger error at offset %0d",
                  field, met - END_COUNT_LAG, met);
  endtask

  // either the whole write takes effect or none of it, and the APB reset itself keeps the counts
  task automatic clear_across_apb_reset();
    logic [31:0] data;
    logic [31:0] kept;
    logic [31:0] cleared;
    bit          error;
    bit          ended;
    longint      released;
    int          whole;
    int          untouched;
    whole = 0;
    untouched = 0;
    for (int k = 0; k < 12; k++) begin
      if (count_refused == 8'd0 || count_trigger == 8'd0) held_refusal(2 + k % 3, 1'b0, '0);
      kept = errors_value();
      cleared = kept & 32'hFF00_00FF;
      sync_pclk();
      fork
        begin
          repeat (4) sync_pclk();
          apb_transfer(12'h00C, 1'b1, 32'h0001_8000, data, error, ended);
        end
        begin
          repeat (k) sync_pclk();
          presetn <= 1'b0;
          repeat (3) sync_pclk();
          presetn <= 1'b1;
          released = pclk_edge;
        end
      join
      while (pclk_edge < released + 2) sync_pclk();
      register_read(12'h00C, data, error);
      if (error) fail("read of ERRORS after an APB reset ended with apb_slverr");
      else if (data == cleared) begin
        whole++;
        take_errors(cleared);
      end
      else if (data == kept) untouched++;
      else fail($sformatf("ERRORS 0x%08h after a write of 0x00018000 cut by an APB reset at offset %0d, expected 0x%08h or 0x%08h",
                          data, k - 4, cleared, kept));
    end
    if (whole == 0 || untouched == 0)
      fail($sformatf("the APB reset sweep left the clear whole %0d times and undone %0d times, expected both", whole, untouched));
    else $display("error_fields: a clear cut by an APB reset took effect %0d times and none %0d times", whole, untouched);
  endtask

  task automatic run_error_fields();
    logic [31:0] single_fields [8] = '{32'h0000_0080, 32'h0000_8000, 32'h0080_0000, 32'h8000_0000,
                                       32'h0000_0001, 32'h0000_0100, 32'h0001_0000, 32'h0100_0000};
    logic [31:0] combinations [5] = '{32'h00FF_0000, 32'h0100_0100, 32'h0042_0024, 32'hFF00_00FF, 32'h1020_4080};
    logic [31:0] data;
    bit          error;
    bit          stretch_error;
    bit          ended;
    int          single;
    int          count;
    longint      released;
    single = use_case("single_1x1");
    startup();
    read_expect(12'h000, ID_VALUE);

    // profile 3 has a zero antenna mask, so its triggers are refused
    write_ok(12'h118, 32'h1040_0044);
    program_profile(single, case_profile[single]);
    program_sign(single);

    // RESPONSES clears whatever the data
    respond(single);
    write_ok(12'h008, 32'hFFFF_0000);
    read_model(12'h008);

    // a write of zero clears nothing, even in the middle of a run of trigger errors
    fill_errors(single);
    write_ok(12'h00C, 32'h0000_0000);
    read_errors("a write of zero");
    held_refusal(120, 1'b1, 32'h0000_0000);
    read_errors("a write of zero during trigger errors");

    // one field at a time, by its top bit and by its bottom bit, then several
    foreach (single_fields[i]) clear_fields(single, single_fields[i]);
    foreach (combinations[i]) clear_fields(single, combinations[i]);
    clear_fields(single, 32'hFFFF_FFFF);

    // a clear that meets its own field's event and another field's
    sweep_clear(single, 2, MEET_ERRORS);
    sweep_clear(single, 1, 1);

    // one clear of two fields whose events are an edge apart
    sweep_pair(single, STATUS_FRAMING, 0);
    sweep_pair(single, STATUS_REFUSED, 1);
    sweep_pair(single, STATUS_ABORTED, 3);

    clear_across_apb_reset();
    read_errors("the APB reset sweep");

    // writes in a core reset, in the first cycle after rst_n rises, and at the first access served after it
    fill_errors(single);
    sync_clk();
    rst_n <= 1'b0;
    wait_cycles(6);
    register_write(12'h00C, 32'hFFFF_FFFF, error);
    if (!error) fail("write of ERRORS in a core reset completed without apb_slverr");
    sync_clk();
    rst_n <= 1'b1;
    released = clock_edge;

    // trig_start from release edge 34 starts a response and then counts 11 trigger errors before the first served write
    describe(-1);
    next_send_ltf = 1'b0;
    count = responses_accepted;
    trigger_profile_value = 3'd0;
    trigger_length = 12;
    trigger_at_edge = released + 34;
    fork
      begin
        apb_transfer(12'h00C, 1'b1, 32'hFFFF_FFFF, data, stretch_error, ended);
        if (!stretch_error) fail("write of ERRORS in the first cycle after rst_n rose completed without apb_slverr");
      end
      begin
        @(core_released);
        repeat (APB_CLEAR_EDGES - 1) sync_pclk();
      end
    join
    apb_transfer(12'h00C, 1'b1, 32'h00FF_0000, data, error, ended);
    if (!ended || error) fail("first write of ERRORS after the core reset failed");
    else model_write(12'h00C, 32'h00FF_0000);
    wait_accepted(count + 1);
    trigger_length = 5;
    trigger_at_edge = clock_edge + 1;
    while (trigger_at_edge >= 0) sync_clk();
    abort_at_edge = clock_edge + 2;
    wait_idle();
    expect_status(STATUS_ABORTED);
    read_errors("the core reset and the first write after it");
  endtask

  // a silent response has zero sums, so its angles take two cycles each and end before the presence test,
  // and it follows a present stream so that a flag left from that response would show
  task automatic run_silent();
    int present;
    int silent;
    present = use_case("single_1x1");
    silent = silent_case("silent_1x1", 2, 32'h1040_FF11, 32'h0000_0400);
    respond(present);
    respond(silent);
    expect_status(STATUS_OK);
    check_idle_registers();
  endtask

  task automatic run_random();
    string pool [$] = '{"single_1x1", "single_1x2", "single_1x4", "two_stream_1", "two_stream_3", "spare_1x2", "spare_1x4",
                        "spare_2x4", "masked_01", "masked_a5", "shift_0", "shift_1", "sat16_1x1", "sat8_2x2", "sign_flat_1x1",
                        "three_1", "presence_absent", "cfo_n2", "refused_mask_0", "refused_spare_2x2"};
    int     slots [$];
    int     slot;
    int     profile;
    int     count;
    int     choice;
    int     responses;
    foreach (pool[i]) slots.push_back(use_case(pool[i]));
    startup();
    responses = 0;
    while (clock_edge < 30000 && responses < 14) begin
      slot = slots[random_below(slots.size())];
      profile = random_below(8);
      if (case_info[slot][7] != 0) profile = case_profile[slot];
      program_profile(slot, profile);
      program_sign(slot);
      ltf_gap_percent = random_below(3) * 25;
      est_ready_mode = random_below(4);
      rpt_ready_mode = random_below(4);
      ready_percent = 20 + random_below(70);
      count = responses_accepted;
      describe(slot);
      choice = random_below(10);
      if (choice == 0 && case_info[slot][0] > 0) abort_on_beat = 1 + random_below(int'(case_info[slot][0]) - 1);
      trigger_in(random_below(30), profile);
      wait_accepted(count + 1);
      if (choice == 1 && case_info[slot][0] > 0) begin
        wait_capture_done();
        abort_at_edge = clock_edge + 2 + random_below(600);
      end
      if (choice == 2) begin
        wait_cycles(random_below(400));
        if (response_open) trigger_at_edge = clock_edge + 2;
      end
      if (est_ready_mode == READY_LOW) begin
        wait_cycles(400 + random_below(200));
        est_ready_mode = READY_RANDOM;
      end
      if (rpt_ready_mode == READY_LOW) begin
        wait_cycles(400 + random_below(200));
        rpt_ready_mode = READY_RANDOM;
      end
      wait_idle();
      responses++;
      if (random_below(4) == 0) begin
        est_ready_mode = READY_HIGH;
        rpt_ready_mode = READY_HIGH;
        check_idle_registers();
      end
    end
    est_ready_mode = READY_HIGH;
    rpt_ready_mode = READY_HIGH;
    ltf_gap_percent = 0;
    check_idle_registers();
  endtask

  task automatic watchdog();
    #(1ms);
    fail("watchdog: simulated time ran out");
    finish_run();
  endtask

  initial begin
    int index;
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    index = 0;
    foreach (test_name[i]) index = index * 7 + int'(test_name[i]);
    random_state = random_state ^ (seed * 32'h9E37_79B9) ^ index;
    if (random_state == 0) random_state = 1;

    // pclk's phase moves with the run and never meets a clk edge
    pclk_phase_ns = 0.137 + ((index + 3 * seed) % 8) + 0.25 * (index % 2);
    model_reset();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever #(pclk_half_ns) pclk = ~pclk;
      end
      watchdog();
    join_none

    latency_figure = test_name == "workload" || test_name == "two_stream" || test_name == "cfo" ||
                     test_name == "registers" || test_name == "apb_reset" || test_name == "cases";
    if (test_name == "workload") run_workload();
    else if (test_name == "idle") run_idle();
    else if (test_name == "two_stream") run_two_stream();
    else if (test_name == "backpressure") run_backpressure();
    else if (test_name == "core_reset") run_core_reset();
    else if (test_name == "apb_reset") run_apb_reset();
    else if (test_name == "abort") run_abort();
    else if (test_name == "registers") begin
      run_registers();
      run_error_fields();
    end
    else if (test_name == "cfo") begin
      names = '{"cfo_n2", "cfo_n4", "cfo_10db", "cfo_20db", "cfo_correlated", "sign_flat_1x1", "sign_flat_4x4"};
      run_cases(names);
    end
    else if (test_name == "cases") begin
      names = '{"single_1x1", "single_1x2", "single_1x4", "three_0", "three_1", "spare_1x2", "spare_1x4", "spare_2x4",
                "spare_3x4", "masked_01", "masked_0f", "masked_a5", "presence_absent", "presence_spare", "shift_0", "shift_1",
                "shift_8", "sat16_1x1", "sat16_4x4", "sat8_2x2"};
      run_cases(names);
      run_silent();
    end
    else if (test_name == "random") run_random();
    else fail($sformatf("no run named %s", test_name));
    wait_cycles(20);
    check_gates_found();
    finish_run();
  end

endmodule

module gate_watch (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  int index = -1;

  initial index = mud_tb.enrol_gate($sformatf("%m"));

  always @(posedge GCLK) if (index >= 0) mud_tb.note_gate_rise(index);

endmodule

`ifdef GATE_RULES
bind ICGx1_ASAP7_75t_R gate_watch watch (.*);
`endif

// pnc top-level testbench
`timescale 1ns/1ps

module pnc_tb;

  // block figures
  localparam int TABLE_DEPTH = 256;
  localparam int DELAY_SAMPLES = 5480;
  localparam int LATENCY_LIMIT = 24;
  localparam int DRAIN_CYCLES = 8000;
  localparam int MIN_VALID_PER_KCYCLE = 925;
  localparam logic [31:0] ID_VALUE = 32'h504E_4301;

  // table sizes
  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int SEGMENT_DEPTH = 256;
  localparam int EVENT_DEPTH = 4096;
  localparam int RING_DEPTH = 8192;
  localparam int RESET_DEPTH = 256;

  // AXI4-Lite bounds
  localparam int REGISTER_READ_ACLK = 8;
  localparam int HISTORY_READ_CLK = 400;
  localparam int ACCESS_TIMEOUT_CLK = 2048;
  localparam int CORE_ACCESS_GAP_CLK = 8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // History reads after the end checks, at these clk edges from the release of a core reset
  localparam int CLOSING_ROUNDS = 11;
  localparam int CLOSING_OFFSETS [CLOSING_ROUNDS] = '{-7, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7};

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_WINDOW_ADVANCE = 12'h004;
  localparam logic [11:0] ADDRESS_TAG_OFFSET = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_LATE_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_DUPLICATE_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_MISSING_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_LOW_QUALITY_COUNT = 12'h01C;
  localparam logic [11:0] ADDRESS_SLOPE_QUALITY = 12'h020;
  localparam logic [11:0] ADDRESS_HISTORY = 12'h400;

  // event kinds
  localparam int KIND_OWN = 0;
  localparam int KIND_CORE_RESET = 1;
  localparam int KIND_AXI_RESET = 2;
  localparam int KIND_WRITE = 3;
  localparam int KIND_READ = 4;
  localparam int KIND_WRITE_ERROR = 5;
  localparam int KIND_READ_ERROR = 6;
  localparam int KIND_END_READ = 7;
  localparam int KIND_END = 255;

  // timing classes of an access
  localparam int CLASS_NORMAL = 0;
  localparam int CLASS_ERROR = 1;
  localparam int CLASS_EITHER = 2;

  typedef enum int {
    PHASE_SETUP,
    PHASE_RESET,
    PHASE_DIRECTED,
    PHASE_STREAM,
    PHASE_END_READS,
    PHASE_CLOSING,
    PHASE_DONE
  } phase_t;

  typedef enum int {
    CHANNEL_IDLE,
    CHANNEL_REQUEST,
    CHANNEL_RESPONSE
  } channel_t;

  typedef struct {
    int          event_index;
    int          kind;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          check_data;
    bit          capture;
    int          start_edge;
    bit          exact;
    bit          optional;
    bit          after_core_reset;
    bit          has_other;
    logic [31:0] other_data;
    int          data_lead;
    int          ready_delay;
    string       label;
  } access_t;

  // ports
  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         aresetn = 1'b1;
  logic         s_axis_tvalid = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  logic [79:0]  s_axis_tdata = '0;
  logic         m_axis_tvalid;
  logic [1:0]   m_axis_tuser;
  logic [95:0]  m_axis_tdata;
  logic         ptrs_valid = 1'b0;
  logic [15:0]  ptrs_phase = '0;
  logic         ptrs_quality = 1'b0;
  logic [1:0]   ptrs_subarray = '0;
  logic [383:0] host_in = '0;
  logic [383:0] host_out;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  pnc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tdata   (s_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .ptrs_valid     (ptrs_valid),
    .ptrs_phase     (ptrs_phase),
    .ptrs_quality   (ptrs_quality),
    .ptrs_subarray  (ptrs_subarray),
    .host_in        (host_in),
    .host_out       (host_out),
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run files
  string        test_name = "";
  string        case_folder = "";
  real          period_ns = 0.94118;
  logic [31:0]  meta [0:7];
  logic [103:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [99:0]  expected [0:EXPECTED_DEPTH-1];
  logic [31:0]  segment_words [0:SEGMENT_DEPTH];
  logic [95:0]  event_words [0:EVENT_DEPTH-1];
  int           stimulus_lines = 0;
  int           expected_beats = 0;
  int           segment_count = 0;
  int           segment_length [0:SEGMENT_DEPTH-1];
  int           event_count = 0;
  int           core_reset_events = 0;
  int           end_read_events = 0;
  bit           workload = 1'b0;
  int           input_valid_per_kcycle_x100 = 0;
  int           watchdog_edges = 0;

  // bench state
  phase_t       phase = PHASE_SETUP;
  bit           finished = 1'b0;
  int           edge_count = 0;
  bit           aclk_edge = 1'b0;
  bit           driving = 1'b0;
  int           stream_start_edge = 0;
  int           event_next = 0;
  int           directed_step = 0;
  int           directed_accesses = 0;
  logic [31:0]  captured_word = '0;

  // closing reads around a core reset
  int           closing_step = 0;
  int           closing_round = 0;
  int           closing_word = 0;
  logic [31:0]  closing_value = '0;
  int           closing_reset_edge = -1;
  int           closing_reset_length = 0;

  // core reset record
  int           reset_assert_edge [0:RESET_DEPTH-1];
  int           reset_release_edge [0:RESET_DEPTH-1];
  int           reset_count = 0;
  int           core_release_due = -1;
  int           first_accesses_made = 0;
  int           first_accesses_skipped = 0;

  // AXI reset record
  bit           axi_reset_pending = 1'b0;
  int           axi_reset_pending_length = 0;
  int           axi_release_due = -1;
  int           axi_recovery_edge = -1;
  int           axi_resets = 0;
  int           axi_low_edges = 0;
  int           axi_high_edges = 0;
  int           directed_axi_reset_edge = -1;

  // input tracking
  bit           rst_n_last = 1'b1;
  int           core_high_edges = 0;
  bit           input_started = 1'b0;
  int           input_count = 0;
  int           input_edge [0:RING_DEPTH-1];

  // output tracking
  int           segment_index = 0;
  int           segment_base = 0;
  int           segment_beats = 0;
  int           beats_checked = 0;
  bit           latency_known = 1'b0;
  int           latency = 0;
  int           first_output_edge = -1;
  int           last_start_edge = -1;
  int           last_start_beat = 0;
  logic [383:0] host_sampled [0:3];

  // AXI master
  access_t      write_queue [$];
  access_t      read_queue [$];
  access_t      write_access;
  access_t      read_access;
  channel_t     write_state = CHANNEL_IDLE;
  channel_t     read_state = CHANNEL_IDLE;
  bit           aw_presented = 1'b0;
  bit           w_presented = 1'b0;
  bit           aw_done = 1'b0;
  bit           w_done = 1'b0;
  bit           aw_held = 1'b0;
  bit           w_held = 1'b0;
  bit           ar_held = 1'b0;
  int           write_present_edge = 0;
  int           read_present_edge = 0;
  int           write_lead_count = 0;
  int           write_issue_edge = 0;
  int           read_issue_edge = 0;
  int           write_ready_count = 0;
  int           read_ready_count = 0;
  bit           write_response_seen = 1'b0;
  bit           read_response_seen = 1'b0;
  int           write_response_edge = 0;
  int           read_response_edge = 0;
  logic [1:0]   write_response = '0;
  logic [1:0]   read_response = '0;
  logic [31:0]  read_data = '0;
  int           last_write_issue_edge = -1;
  int           last_write_response_edge = -1;
  int           accesses_done = 0;
  int           accesses_dropped = 0;
  int           end_reads_done = 0;
  int           vector_notes = 0;

  // report helpers
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      phase = PHASE_DONE;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  task automatic note(input string text);
    if (!finished)
      $display("%s", text);
  endtask

  // Sampled values belong to the cycle that ends at this edge, driven values to the one that starts.
  function automatic string where_now();
    int cycle;
    cycle = edge_count - stream_start_edge - (driving ? 0 : 1);
    if (phase >= PHASE_STREAM && cycle >= 0)
      return $sformatf("cycle %0d", cycle);
    return $sformatf("edge %0d", edge_count);
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // load the run's vectors
  task automatic load_case();
    string names [5];
    int base;
    int first_start;
    int valid_lines;

    names = '{"meta.hex", "segments.hex", "events.hex", "stimulus.hex", "expected.hex"};
    foreach (names[i])
      if (!file_exists({case_folder, names[i]}))
        fail({"missing vector file ", case_folder, names[i]});
    if (finished)
      return;

    for (int i = 0; i < 8; i++)
      meta[i] = '1;
    $readmemh({case_folder, "meta.hex"}, meta);
    if (meta[5] === '1)
      fail("meta.hex holds fewer than six words");
    if (meta[2] != TABLE_DEPTH)
      fail($sformatf("vectors are for TABLE_DEPTH %0d, the bench is built for %0d", meta[2], TABLE_DEPTH));
    stimulus_lines = meta[0];
    expected_beats = meta[1];
    workload = (meta[3] == 1);
    if (stimulus_lines < 1 || stimulus_lines > STIMULUS_DEPTH)
      fail($sformatf("stimulus of %0d lines does not fit the bench's %0d", stimulus_lines, STIMULUS_DEPTH));
    if (expected_beats < 0 || expected_beats > EXPECTED_DEPTH)
      fail($sformatf("%0d expected beats do not fit the bench's %0d", expected_beats, EXPECTED_DEPTH));
    if (finished)
      return;

    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '1;
    $readmemh({case_folder, "stimulus.hex"}, stimulus);
    for (int i = 0; i < stimulus_lines; i++)
      if (stimulus[i][103] !== 1'b0) begin
        fail($sformatf("stimulus.hex line %0d is missing or has bit 103 set", i));
        return;
      end

    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected[i] = '1;
    $readmemh({case_folder, "expected.hex"}, expected);
    for (int i = 0; i < expected_beats; i++)
      if (expected[i][99:98] !== 2'b00) begin
        fail($sformatf("expected.hex beat %0d is missing or has bits 99:98 set", i));
        return;
      end

    for (int i = 0; i <= SEGMENT_DEPTH; i++)
      segment_words[i] = '1;
    $readmemh({case_folder, "segments.hex"}, segment_words);
    segment_count = segment_words[0];
    if (segment_count < 1 || segment_count > SEGMENT_DEPTH) begin
      fail($sformatf("segments.hex gives %0d segments", segment_count));
      return;
    end
    base = 0;
    for (int i = 0; i < segment_count; i++) begin
      segment_length[i] = segment_words[i + 1];
      base += segment_length[i];
    end
    if (base != expected_beats) begin
      fail($sformatf("segments add up to %0d beats, meta.hex gives %0d", base, expected_beats));
      return;
    end

    for (int i = 0; i < EVENT_DEPTH; i++)
      event_words[i] = {8'hFF, 88'h0};
    $readmemh({case_folder, "events.hex"}, event_words);
    event_count = -1;
    for (int i = 0; i < EVENT_DEPTH && event_count < 0; i++)
      if (int'(event_words[i][95:88]) == KIND_END)
        event_count = i;
    if (event_count < 0) begin
      fail("events.hex has no end mark");
      return;
    end
    for (int i = 0; i < event_count; i++) begin
      case (int'(event_words[i][95:88]))
        KIND_CORE_RESET: core_reset_events++;
        KIND_END_READ: end_read_events++;
        KIND_AXI_RESET, KIND_WRITE, KIND_READ, KIND_WRITE_ERROR, KIND_READ_ERROR: ;
        default: fail($sformatf("event %0d has unknown kind %02h", i, event_words[i][95:88]));
      endcase
      if (i > 0 && event_words[i][87:64] < event_words[i - 1][87:64])
        fail($sformatf("event %0d is out of cycle order", i));
    end
    if (core_reset_events != segment_count - 1)
      fail($sformatf("%0d core resets need %0d segments, segments.hex gives %0d",
                     core_reset_events, core_reset_events + 1, segment_count));

    // measure the input valid rate from the first symbol start
    first_start = -1;
    valid_lines = 0;
    for (int i = 0; i < stimulus_lines; i++) begin
      if (first_start < 0 && stimulus[i][82] && stimulus[i][80])
        first_start = i;
      if (first_start >= 0 && stimulus[i][82])
        valid_lines++;
    end
    if (first_start >= 0 && stimulus_lines > first_start)
      input_valid_per_kcycle_x100 = int'((longint'(valid_lines) * 100000) / (stimulus_lines - first_start));
  endtask

  // set up the run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    case_folder = {"tests/cases/", test_name, "/"};
    load_case();
    if (!finished) begin
      watchdog_edges = 4000 + stimulus_lines + DRAIN_CYCLES + 1200 * (event_count + 64) + 20000;
      note($sformatf("run %s: %0d stimulus lines, %0d expected beats in %0d segments, %0d events, clk %.4f ns, aclk %.4f ns",
                     test_name, stimulus_lines, expected_beats, segment_count, event_count, period_ns, 2.0 * period_ns));
      note($sformatf("input valid per 1000 cycles from the first symbol start: %0d.%02d (pattern %0d/%0d)",
                     input_valid_per_kcycle_x100 / 100, input_valid_per_kcycle_x100 % 100, meta[4], meta[5]));
      phase = PHASE_RESET;
    end
  end

  // Drive both clocks by nonblocking assignment in one process, so that flops on clk and aclk see
  // one common edge and neither domain samples the other's new values.
  initial begin
    #(period_ns / 2.0 * 1ns);
    forever begin
      clk <= 1'b1;
      aclk <= !aclk;
      #(period_ns / 2.0 * 1ns);
      clk <= 1'b0;
      #(period_ns / 2.0 * 1ns);
    end
  end

  // assert both resets before the first edge
  initial begin
    #(period_ns / 4.0 * 1ns);
    rst_n = 1'b0;
    aresetn = 1'b0;
  end

  // time watchdog in case the clock edges stop
  initial begin
    #1ns;
    wait (watchdog_edges > 0);
    #(2.0 * period_ns * watchdog_edges * 1ns);
    fail("watchdog: simulation time ran out");
  end

  // An access issued while rst_n is low must fail. One that meets a reset after its issue, or is issued
  // less than four aclk cycles after rst_n rises, may complete either way.
  function automatic int timing_class(input int issue_edge, input int response_edge);
    bit normal;
    normal = 1'b1;
    for (int i = 0; i < reset_count; i++) begin
      if (reset_assert_edge[i] < issue_edge && (reset_release_edge[i] < 0 || reset_release_edge[i] >= issue_edge))
        return CLASS_ERROR;
      if (!(reset_assert_edge[i] >= response_edge ||
            (reset_release_edge[i] >= 0 && issue_edge >= reset_release_edge[i] + CORE_ACCESS_GAP_CLK)))
        normal = 1'b0;
    end
    return normal ? CLASS_NORMAL : CLASS_EITHER;
  endfunction

  function automatic string describe(input access_t access);
    string text;
    if (access.event_index >= 0)
      text = $sformatf("event %0d (kind %02h) ", access.event_index, access.kind);
    else
      text = {access.label, ": "};
    if (access.write)
      return {text, $sformatf("write 0x%03h = 0x%08h strobe %04b", access.address, access.data, access.strobe)};
    return {text, $sformatf("read 0x%03h", access.address)};
  endfunction

  function automatic string response_name(input logic [1:0] response);
    return (response == OKAY) ? "OKAY" : "SLVERR";
  endfunction

  function automatic bit is_history(input logic [11:0] address);
    return address[11:10] == 2'b01;
  endfunction

  // judge one completed access
  task automatic judge(input access_t access, input int issue_edge, input int response_edge,
                       input logic [1:0] response, input logic [31:0] data);
    int access_class;
    int start;
    string text;

    access_class = timing_class(issue_edge, response_edge);
    text = describe(access);
    if (response != OKAY && response != SLVERR)
      fail($sformatf("%s: %s answered with response code %02b", where_now(), text, response));
    if ((access.kind == KIND_READ || access.kind == KIND_END_READ) && access_class == CLASS_ERROR) begin
      vector_notes++;
      note($sformatf("%s: note: %s expects OKAY, but was issued while the core was in reset", where_now(), text));
    end
    if ((access.kind == KIND_WRITE_ERROR || access.kind == KIND_READ_ERROR) && access_class == CLASS_NORMAL) begin
      vector_notes++;
      note($sformatf("%s: note: %s expects SLVERR, but was issued with the core out of reset", where_now(), text));
    end
    if (access_class == CLASS_NORMAL && response != OKAY)
      fail($sformatf("%s: %s answered SLVERR with the core out of reset", where_now(), text));
    if (access_class == CLASS_ERROR && response != SLVERR)
      fail($sformatf("%s: %s answered OKAY while the core was in reset", where_now(), text));
    if (!access.write && response == SLVERR && data != 32'h0)
      fail($sformatf("%s: %s answered SLVERR with rdata 0x%08h instead of 0", where_now(), text, data));
    if (!access.write && response == OKAY && access.check_data && data != access.data &&
        !(access.has_other && data == access.other_data))
      fail($sformatf("%s: %s returned 0x%08h, expected 0x%08h", where_now(), text, data, access.data));

    // check the read latency bounds
    if (!access.write && access_class == CLASS_NORMAL && response == OKAY) begin
      if (is_history(access.address)) begin
        if (response_edge - issue_edge > HISTORY_READ_CLK)
          fail($sformatf("%s: %s answered %0d clk cycles after issue, limit %0d",
                         where_now(), text, response_edge - issue_edge, HISTORY_READ_CLK));
      end else begin
        start = issue_edge;
        if (last_write_issue_edge >= 0 && last_write_issue_edge <= issue_edge &&
            last_write_response_edge > issue_edge && last_write_response_edge <= response_edge)
          start = last_write_response_edge;
        if ((response_edge - start) / 2 > REGISTER_READ_ACLK)
          fail($sformatf("%s: %s answered %0d aclk cycles after issue, limit %0d",
                         where_now(), text, (response_edge - start) / 2, REGISTER_READ_ACLK));
      end
    end

    if (access.capture)
      captured_word = data;
    accesses_done++;
    if (access.kind == KIND_END_READ)
      end_reads_done++;
    else if (access.write)
      note($sformatf("%s: %s -> %s", where_now(), text, response_name(response)));
    else
      note($sformatf("%s: %s -> 0x%08h %s", where_now(), text, data, response_name(response)));
  endtask

  // queue helpers
  task automatic queue_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit check_data, input int start_edge,
                              input bit exact, input int data_lead, input int ready_delay, input string label);
    access_t access;
    access.event_index = -1;
    access.kind = KIND_OWN;
    access.write = write;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    access.check_data = check_data;
    access.capture = 1'b0;
    access.start_edge = start_edge;
    access.exact = exact;
    access.optional = 1'b0;
    access.after_core_reset = 1'b0;
    access.has_other = 1'b0;
    access.other_data = '0;
    access.data_lead = data_lead;
    access.ready_delay = ready_delay;
    access.label = label;
    if (write)
      write_queue.push_back(access);
    else
      read_queue.push_back(access);
    directed_accesses++;
  endtask

  task automatic queue_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input string label);
    queue_access(1'b1, address, data, strobe, 1'b0, edge_count, 1'b0, 0, -1, label);
  endtask

  task automatic queue_read(input logic [11:0] address, input logic [31:0] value, input bit check_data,
                            input string label);
    queue_access(1'b0, address, value, 4'h0, check_data, edge_count, 1'b0, 0, -1, label);
  endtask

  function automatic int next_aclk_edge();
    return edge_count + (aclk_edge ? 2 : 1);
  endfunction

  // first access after a reset, both channels at one edge
  task automatic queue_first_access(input int present_edge, input bit after_core_reset, input bit optional,
                                    input string label);
    access_t access;
    access.event_index = -1;
    access.kind = KIND_OWN;
    access.address = ADDRESS_ID;
    access.strobe = 4'hF;
    access.capture = 1'b0;
    access.start_edge = present_edge;
    access.exact = 1'b1;
    access.optional = optional;
    access.after_core_reset = after_core_reset;
    access.has_other = 1'b0;
    access.other_data = '0;
    access.data_lead = 0;
    access.ready_delay = -1;
    access.label = label;
    access.write = 1'b0;
    access.data = ID_VALUE;
    access.check_data = 1'b1;
    read_queue.push_front(access);
    access.write = 1'b1;
    access.data = 32'h0;
    access.check_data = 1'b0;
    write_queue.push_front(access);
  endtask

  task automatic drop_core_first_access();
    while (write_queue.size() > 0 && write_queue[0].after_core_reset) begin
      note($sformatf("%s: %s replaced by the first access after the AXI4-Lite reset", where_now(), write_queue[0].label));
      void'(write_queue.pop_front());
    end
    while (read_queue.size() > 0 && read_queue[0].after_core_reset)
      void'(read_queue.pop_front());
  endtask

  function automatic string channel_name(input bit write);
    return write ? "write" : "read";
  endfunction

  task automatic exact_missed(input access_t access);
    if (access.optional) begin
      first_accesses_skipped++;
      note($sformatf("%s: %s skipped on the %s channel, which was busy", where_now(), access.label,
                     channel_name(access.write)));
    end else
      fail($sformatf("%s: %s could not be presented at its edge", where_now(), describe(access)));
  endtask

  // directed AXI4-Lite checks ahead of the stream
  task automatic directed_checks(input int step, output bit queued);
    int edge_next;
    edge_next = next_aclk_edge();
    queued = 1'b1;
    case (step)
      0: begin
        queue_read(12'h003, ID_VALUE, 1'b1, "ID with address bits 1:0 set");
        queue_read(ADDRESS_WINDOW_ADVANCE, 32'h0, 1'b1, "WINDOW_ADVANCE reset value");
        queue_read(ADDRESS_TAG_OFFSET, 32'h0, 1'b1, "TAG_OFFSET reset value");
        queue_read(ADDRESS_STATUS, 32'h0, 1'b1, "STATUS reset value");
        queue_read(ADDRESS_LATE_COUNT, 32'h0, 1'b1, "LATE_COUNT reset value");
        queue_read(ADDRESS_DUPLICATE_COUNT, 32'h0, 1'b1, "DUPLICATE_COUNT reset value");
        queue_read(ADDRESS_MISSING_COUNT, 32'h0, 1'b1, "MISSING_COUNT reset value");
        queue_read(ADDRESS_LOW_QUALITY_COUNT, 32'h0, 1'b1, "LOW_QUALITY_COUNT reset value");
        queue_read(ADDRESS_SLOPE_QUALITY, 32'h0, 1'b1, "SLOPE_QUALITY reset value");
        queue_read(12'h024, 32'h0, 1'b1, "unmapped read");
        queue_read(12'h3FC, 32'h0, 1'b1, "unmapped read");
        queue_read(12'h800, 32'h0, 1'b1, "unmapped read");
        queue_read(12'hFFE, 32'h0, 1'b1, "unmapped read");
      end
      1: begin
        queue_write(12'h024, 32'hFFFF_FFFF, 4'hF, "unmapped write");
        queue_write(ADDRESS_ID, 32'h0, 4'hF, "read-only write");
        queue_write(ADDRESS_LATE_COUNT, 32'h0000_FFFF, 4'hF, "read-only write");
        queue_write(ADDRESS_MISSING_COUNT, 32'h0000_1234, 4'hF, "read-only write");
        queue_write(ADDRESS_SLOPE_QUALITY, 32'h0000_01FF, 4'hF, "read-only write");
        queue_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, "clear of clear flags");
      end
      2: begin
        queue_read(12'h024, 32'h0, 1'b1, "unmapped read after write");
        queue_read(ADDRESS_ID, ID_VALUE, 1'b1, "ID after write");
        queue_read(ADDRESS_LATE_COUNT, 32'h0, 1'b1, "LATE_COUNT after write");
        queue_read(ADDRESS_MISSING_COUNT, 32'h0, 1'b1, "MISSING_COUNT after write");
        queue_read(ADDRESS_SLOPE_QUALITY, 32'h0, 1'b1, "SLOPE_QUALITY after write");
        queue_read(ADDRESS_STATUS, 32'h0, 1'b1, "STATUS after write");
      end
      3: queue_write(ADDRESS_TAG_OFFSET, 32'h0000_03FF, 4'hF, "full write");
      4: queue_read(ADDRESS_TAG_OFFSET, 32'h0000_03FF, 1'b1, "full write read back");
      5: queue_write(ADDRESS_TAG_OFFSET, 32'h0000_0000, 4'b0001, "byte 0 write");
      6: queue_read(ADDRESS_TAG_OFFSET, 32'h0000_0300, 1'b1, "byte 0 write read back");
      7: queue_write(ADDRESS_TAG_OFFSET, 32'hFFFF_FFFF, 4'b1100, "bytes 2 and 3 write");
      8: queue_read(ADDRESS_TAG_OFFSET, 32'h0000_0300, 1'b1, "bytes 2 and 3 write read back");
      9: queue_write(ADDRESS_TAG_OFFSET, 32'h0000_0100, 4'b0010, "byte 1 write");
      10: queue_read(ADDRESS_TAG_OFFSET, 32'h0000_0100, 1'b1, "byte 1 write read back");
      11: queue_write(ADDRESS_TAG_OFFSET, 32'h1234_5678, 4'b0000, "write with no strobe");
      12: queue_read(ADDRESS_TAG_OFFSET, 32'h0000_0100, 1'b1, "no strobe read back");
      13: queue_write(ADDRESS_WINDOW_ADVANCE, 32'd100, 4'hF, "window advance of 100");
      14: queue_read(ADDRESS_WINDOW_ADVANCE, 32'd72, 1'b1, "window advance of 100 stored as 72");
      15: queue_write(ADDRESS_WINDOW_ADVANCE, 32'd73, 4'hF, "window advance of 73");
      16: queue_read(ADDRESS_WINDOW_ADVANCE, 32'd72, 1'b1, "window advance of 73 stored as 72");
      17: queue_write(ADDRESS_WINDOW_ADVANCE, 32'hABCD_EF2A, 4'b0001, "window advance byte 0");
      18: queue_read(ADDRESS_WINDOW_ADVANCE, 32'd42, 1'b1, "window advance byte 0 read back");
      19: queue_write(ADDRESS_WINDOW_ADVANCE, 32'hFFFF_FF00, 4'b1110, "window advance upper bytes");
      20: queue_read(ADDRESS_WINDOW_ADVANCE, 32'd42, 1'b1, "window advance upper bytes read back");
      21: queue_write(ADDRESS_WINDOW_ADVANCE, 32'd72, 4'hF, "window advance of 72");
      22: queue_read(ADDRESS_WINDOW_ADVANCE, 32'd72, 1'b1, "window advance of 72 read back");
      23: begin
        queue_access(1'b1, ADDRESS_TAG_OFFSET, 32'h0000_02A5, 4'hF, 1'b0, edge_next, 1'b1, 0, -1,
                     "write and read of TAG_OFFSET in one cycle");
        queue_access(1'b0, ADDRESS_TAG_OFFSET, 32'h0000_02A5, 4'h0, 1'b1, edge_next, 1'b1, 0, -1,
                     "write and read of TAG_OFFSET in one cycle");
      end
      24: begin
        queue_access(1'b1, ADDRESS_WINDOW_ADVANCE, 32'h0000_0011, 4'hF, 1'b0, edge_next, 1'b1, 0, -1,
                     "write and read of WINDOW_ADVANCE in one cycle");
        queue_access(1'b0, ADDRESS_WINDOW_ADVANCE, 32'h0000_0011, 4'h0, 1'b1, edge_next, 1'b1, 0, -1,
                     "write and read of WINDOW_ADVANCE in one cycle");
      end
      25: queue_access(1'b1, ADDRESS_TAG_OFFSET, 32'h0000_00F0, 4'hF, 1'b0, edge_next, 1'b0, 3, -1,
                       "write data three cycles ahead of its address");
      26: queue_read(ADDRESS_TAG_OFFSET, 32'h0000_00F0, 1'b1, "data ahead read back");
      27: queue_access(1'b1, ADDRESS_TAG_OFFSET, 32'h0000_000F, 4'hF, 1'b0, edge_next, 1'b0, -3, -1,
                       "write address three cycles ahead of its data");
      28: queue_read(ADDRESS_TAG_OFFSET, 32'h0000_000F, 1'b1, "address ahead read back");
      29: begin
        queue_access(1'b1, ADDRESS_WINDOW_ADVANCE, 32'h0000_0005, 4'hF, 1'b0, edge_next, 1'b0, 0, 5,
                     "bready held low for five cycles");
      end
      30: queue_access(1'b0, ADDRESS_WINDOW_ADVANCE, 32'h0000_0005, 4'h0, 1'b1, edge_next, 1'b0, 0, 5,
                       "rready held low for five cycles");
      31: begin
        queue_read(ADDRESS_HISTORY + 12'h004, 32'h0, 1'b0, "history read");
        queue_read(ADDRESS_HISTORY + 12'h3F8, 32'h0, 1'b0, "history read");
        queue_read(ADDRESS_HISTORY + 12'h3FF, 32'h0, 1'b0, "history read with address bits 1:0 set");
        queue_read(ADDRESS_HISTORY, 32'h0, 1'b0, "history read");
        read_queue[read_queue.size() - 1].capture = 1'b1;
      end
      32: queue_write(ADDRESS_HISTORY, ~captured_word, 4'hF, "read-only history write");
      33: queue_read(ADDRESS_HISTORY, captured_word, 1'b1, "history word after write");
      34: begin
        queue_write(ADDRESS_TAG_OFFSET, 32'h0, 4'hF, "restore TAG_OFFSET");
        queue_write(ADDRESS_WINDOW_ADVANCE, 32'h0, 4'hF, "restore WINDOW_ADVANCE");
      end
      35: begin
        queue_read(ADDRESS_TAG_OFFSET, 32'h0, 1'b1, "TAG_OFFSET restored");
        queue_read(ADDRESS_WINDOW_ADVANCE, 32'h0, 1'b1, "WINDOW_ADVANCE restored");
      end

      // core reset long enough for accesses inside it to finish there
      36: begin
        assert_core_reset(40);
        queue_access(1'b1, ADDRESS_TAG_OFFSET, 32'h0000_0155, 4'hF, 1'b0, edge_count + 8, 1'b0, 0, -1,
                     "write during a core reset");
        queue_access(1'b0, ADDRESS_ID, 32'h0, 4'h0, 1'b0, edge_count + 8, 1'b0, 0, -1,
                     "read during a core reset");
      end
      37: queue_read(ADDRESS_TAG_OFFSET, 32'h0, 1'b1, "TAG_OFFSET after a write during reset");

      // core reset of the minimum length
      38: assert_core_reset(8);
      39: queue_read(ADDRESS_TAG_OFFSET, 32'h0, 1'b1, "TAG_OFFSET after a minimum core reset");

      // AXI4-Lite reset with a write and a history read in flight
      40: begin
        queue_access(1'b1, ADDRESS_TAG_OFFSET, 32'h0000_03C3, 4'hF, 1'b0, edge_next, 1'b0, 0, 12,
                     "write cut by aresetn");
        queue_access(1'b0, ADDRESS_HISTORY + 12'h010, 32'h0, 4'h0, 1'b0, edge_next, 1'b0, 0, 12,
                     "history read cut by aresetn");
        directed_axi_reset_edge = edge_next + 6;
      end
      41: begin
        queue_read(ADDRESS_TAG_OFFSET, 32'h0, 1'b1, "TAG_OFFSET after a write cut by aresetn");
        read_queue[read_queue.size() - 1].has_other = 1'b1;
        read_queue[read_queue.size() - 1].other_data = 32'h0000_03C3;
      end
      42: queue_write(ADDRESS_TAG_OFFSET, 32'h0, 4'hF, "restore TAG_OFFSET");
      43: queue_read(ADDRESS_TAG_OFFSET, 32'h0, 1'b1, "TAG_OFFSET restored");
      default: queued = 1'b0;
    endcase
  endtask

  // host bus stages
  task automatic check_host();
    host_sampled[edge_count % 4] = host_in;
    if (edge_count >= 3 && host_out !== host_sampled[(edge_count + 2) % 4])
      fail($sformatf("%s: host_out differs from host_in two cycles earlier", where_now()));
  endtask

  // output beats
  task automatic check_output();
    logic [97:0] seen;
    logic [97:0] want;
    int sample;
    int delay;
    string lanes;

    if (edge_count < 2 || !m_axis_tvalid)
      return;
    if (!rst_n_last)
      fail($sformatf("%s: m_axis_tvalid high during a core reset", where_now()));
    if (phase < PHASE_STREAM)
      fail($sformatf("%s: m_axis_tvalid high before any input", where_now()));
    if (finished)
      return;
    if (segment_beats >= segment_length[segment_index]) begin
      fail($sformatf("%s: output beat beyond the %0d beats of segment %0d", where_now(),
                     segment_length[segment_index], segment_index));
      return;
    end

    // compare the beat
    seen = {m_axis_tuser, m_axis_tdata};
    want = expected[segment_base + segment_beats][97:0];
    if (seen !== want) begin
      lanes = "";
      for (int lane = 0; lane < 4; lane++)
        if (seen[24 * lane +: 24] !== want[24 * lane +: 24])
          lanes = {lanes, $sformatf(" lane %0d", lane)};
      if (seen[97:96] !== want[97:96])
        lanes = {lanes, " tuser"};
      fail($sformatf("%s: segment %0d beat %0d differs in%s: got %025h, expected %025h", where_now(),
                     segment_index, segment_beats, lanes, seen, want));
      return;
    end

    // check the constant delay
    sample = segment_beats + DELAY_SAMPLES;
    if (sample >= input_count) begin
      fail($sformatf("%s: output of sample %0d came before input sample %0d", where_now(), segment_beats, sample));
      return;
    end
    delay = edge_count - input_edge[sample % RING_DEPTH];
    if (!latency_known) begin
      latency_known = 1'b1;
      latency = delay;
      note($sformatf("%s: first output beat, D = %0d cycles", where_now(), delay));
      if (delay < 0 || delay > LATENCY_LIMIT)
        fail($sformatf("%s: D = %0d cycles is outside 0 to %0d", where_now(), delay, LATENCY_LIMIT));
    end else if (delay != latency) begin
      fail($sformatf("%s: output of sample %0d came %0d cycles after input sample %0d, D was %0d", where_now(),
                     segment_beats, delay, sample, latency));
    end

    // record symbol starts for the throughput figure
    if (segment_index == 0) begin
      if (first_output_edge < 0)
        first_output_edge = edge_count;
      if (m_axis_tuser[0]) begin
        last_start_edge = edge_count;
        last_start_beat = segment_beats;
      end
    end
    segment_beats++;
    beats_checked++;
  endtask

  // segment ended by a core reset
  task automatic close_segment();
    int sample;
    sample = segment_beats + DELAY_SAMPLES;
    if (segment_beats < segment_length[segment_index] && latency_known && sample < input_count &&
        input_edge[sample % RING_DEPTH] + latency <= edge_count)
      fail($sformatf("%s: output of sample %0d was due before the core reset but did not appear", where_now(),
                     segment_beats));
    note($sformatf("%s: core reset closes segment %0d after %0d of its %0d beats", where_now(), segment_index,
                   segment_beats, segment_length[segment_index]));
    segment_base += segment_length[segment_index];
    segment_index++;
    segment_beats = 0;
    if (segment_index >= segment_count)
      fail($sformatf("%s: more core resets than segments", where_now()));
  endtask

  // input beats as the core accepts them
  task automatic track_inputs();
    if (!rst_n) begin
      if (core_high_edges > 0 && (phase == PHASE_STREAM || phase == PHASE_END_READS))
        close_segment();
      core_high_edges = 0;
      input_started = 1'b0;
      input_count = 0;
    end else begin
      if (core_high_edges < 1000)
        core_high_edges++;
      if (s_axis_tvalid && !input_started && s_axis_tuser[0]) begin
        if (core_high_edges >= 4)
          input_started = 1'b1;
        else if (core_high_edges >= 2)
          fail($sformatf("%s: symbol start sampled at edge %0d after the core reset, where acceptance is not defined",
                         where_now(), core_high_edges));
      end
      if (s_axis_tvalid && input_started) begin
        input_edge[input_count % RING_DEPTH] = edge_count;
        input_count++;
      end
    end
    rst_n_last = rst_n;
  endtask

  function automatic string fullness(input bit held);
    return held ? "full" : "empty";
  endfunction

  // AXI4-Lite levels at an aclk edge
  task automatic check_axi_levels();
    if (!aresetn) begin
      axi_high_edges = 0;
      if (axi_low_edges < 1000)
        axi_low_edges++;
    end else begin
      axi_low_edges = 0;
      if (axi_high_edges < 1000)
        axi_high_edges++;
    end

    if (axi_low_edges >= 2 && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail($sformatf("%s: AXI4-Lite ready or response valid high during aresetn", where_now()));
    if (axi_high_edges >= 4) begin
      if (s_axil_awready !== !aw_held)
        fail($sformatf("%s: awready is %b with the write address register %s", where_now(), s_axil_awready,
                       fullness(aw_held)));
      if (s_axil_wready !== !w_held)
        fail($sformatf("%s: wready is %b with the write data register %s", where_now(), s_axil_wready,
                       fullness(w_held)));
      if (s_axil_arready !== !ar_held)
        fail($sformatf("%s: arready is %b with the read address register %s", where_now(), s_axil_arready,
                       fullness(ar_held)));
    end
    if (aresetn && s_axil_bvalid && write_state != CHANNEL_RESPONSE)
      fail($sformatf("%s: bvalid with no write issued", where_now()));
    if (aresetn && s_axil_rvalid && read_state != CHANNEL_RESPONSE)
      fail($sformatf("%s: rvalid with no read issued", where_now()));
  endtask

  // write channel handshakes
  task automatic update_write_channel();
    if (write_state == CHANNEL_REQUEST) begin
      if (write_access.exact && edge_count == write_present_edge + 2 &&
          !(s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready))
        fail($sformatf("%s: %s did not complete its handshake at the first edge", where_now(), describe(write_access)));
      if (s_axil_awvalid && s_axil_awready) begin
        aw_done = 1'b1;
        aw_held = 1'b1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_done = 1'b1;
        w_held = 1'b1;
        s_axil_wvalid <= 1'b0;
      end

      // present the lagging half of a staggered write
      if (!aw_presented || !w_presented) begin
        write_lead_count--;
        if (write_lead_count <= 0) begin
          if (!aw_presented)
            s_axil_awvalid <= 1'b1;
          else
            s_axil_wvalid <= 1'b1;
          aw_presented = 1'b1;
          w_presented = 1'b1;
        end
      end

      if (aw_done && w_done) begin
        write_state = CHANNEL_RESPONSE;
        write_issue_edge = edge_count;
        last_write_issue_edge = edge_count;
        last_write_response_edge = -1;
        write_response_seen = 1'b0;
        write_ready_count = (write_access.ready_delay < 0) ? $urandom_range(2, 0) : write_access.ready_delay;
        s_axil_bready <= (write_ready_count == 0);
      end
    end else if (write_state == CHANNEL_RESPONSE) begin
      if (s_axil_bvalid) begin
        if (!write_response_seen) begin
          write_response_seen = 1'b1;
          write_response = s_axil_bresp;
          write_response_edge = edge_count;
          last_write_response_edge = edge_count;
        end else if (s_axil_bresp !== write_response) begin
          fail($sformatf("%s: bresp changed while bvalid waited for bready", where_now()));
        end
        if (s_axil_bready) begin
          aw_held = 1'b0;
          w_held = 1'b0;
          s_axil_bready <= 1'b0;
          write_state = CHANNEL_IDLE;
          judge(write_access, write_issue_edge, write_response_edge, write_response, 32'h0);
        end else begin
          write_ready_count--;
          if (write_ready_count <= 0)
            s_axil_bready <= 1'b1;
        end
      end else if (write_response_seen) begin
        fail($sformatf("%s: bvalid fell before bready", where_now()));
      end
    end
    if (write_state != CHANNEL_IDLE && edge_count - write_present_edge > ACCESS_TIMEOUT_CLK)
      fail($sformatf("%s: %s not answered within %0d clk cycles", where_now(), describe(write_access),
                     ACCESS_TIMEOUT_CLK));
  endtask

  // read channel handshakes
  task automatic update_read_channel();
    if (read_state == CHANNEL_REQUEST) begin
      if (read_access.exact && edge_count == read_present_edge + 2 && !(s_axil_arvalid && s_axil_arready))
        fail($sformatf("%s: %s did not complete its handshake at the first edge", where_now(), describe(read_access)));
      if (s_axil_arvalid && s_axil_arready) begin
        ar_held = 1'b1;
        s_axil_arvalid <= 1'b0;
        read_state = CHANNEL_RESPONSE;
        read_issue_edge = edge_count;
        read_response_seen = 1'b0;
        read_ready_count = (read_access.ready_delay < 0) ? $urandom_range(2, 0) : read_access.ready_delay;
        s_axil_rready <= (read_ready_count == 0);
      end
    end else if (read_state == CHANNEL_RESPONSE) begin
      if (s_axil_rvalid) begin
        if (!read_response_seen) begin
          read_response_seen = 1'b1;
          read_response = s_axil_rresp;
          read_data = s_axil_rdata;
          read_response_edge = edge_count;
        end else if (s_axil_rresp !== read_response || s_axil_rdata !== read_data) begin
          fail($sformatf("%s: rdata or rresp changed while rvalid waited for rready", where_now()));
        end
        if (s_axil_rready) begin
          ar_held = 1'b0;
          s_axil_rready <= 1'b0;
          read_state = CHANNEL_IDLE;
          judge(read_access, read_issue_edge, read_response_edge, read_response, read_data);
        end else begin
          read_ready_count--;
          if (read_ready_count <= 0)
            s_axil_rready <= 1'b1;
        end
      end else if (read_response_seen) begin
        fail($sformatf("%s: rvalid fell before rready", where_now()));
      end
    end
    if (read_state != CHANNEL_IDLE && edge_count - read_present_edge > ACCESS_TIMEOUT_CLK)
      fail($sformatf("%s: %s not answered within %0d clk cycles", where_now(), describe(read_access),
                     ACCESS_TIMEOUT_CLK));
  endtask

  // start queued accesses at an aclk edge
  task automatic start_write_channel();
    access_t access;
    while (write_queue.size() > 0 && write_queue[0].exact && edge_count >= write_queue[0].start_edge &&
           (write_state != CHANNEL_IDLE || edge_count > write_queue[0].start_edge)) begin
      access = write_queue.pop_front();
      exact_missed(access);
    end
    if (write_state != CHANNEL_IDLE || write_queue.size() == 0 || write_queue[0].start_edge > edge_count)
      return;
    write_access = write_queue.pop_front();
    if (write_access.exact && write_access.after_core_reset)
      first_accesses_made++;
    write_state = CHANNEL_REQUEST;
    write_present_edge = edge_count;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_presented = (write_access.data_lead <= 0);
    w_presented = (write_access.data_lead >= 0);
    write_lead_count = (write_access.data_lead < 0) ? -write_access.data_lead : write_access.data_lead;
    s_axil_awaddr <= write_access.address;
    s_axil_wdata <= write_access.data;
    s_axil_wstrb <= write_access.strobe;
    s_axil_awvalid <= aw_presented;
    s_axil_wvalid <= w_presented;
  endtask

  task automatic start_read_channel();
    access_t access;
    while (read_queue.size() > 0 && read_queue[0].exact && edge_count >= read_queue[0].start_edge &&
           (read_state != CHANNEL_IDLE || edge_count > read_queue[0].start_edge)) begin
      access = read_queue.pop_front();
      exact_missed(access);
    end
    if (read_state != CHANNEL_IDLE || read_queue.size() == 0 || read_queue[0].start_edge > edge_count)
      return;
    read_access = read_queue.pop_front();
    if (read_access.exact && read_access.after_core_reset)
      first_accesses_made++;
    read_state = CHANNEL_REQUEST;
    read_present_edge = edge_count;
    s_axil_araddr <= read_access.address;
    s_axil_arvalid <= 1'b1;
  endtask

  function automatic bit axi_idle();
    return write_state == CHANNEL_IDLE && read_state == CHANNEL_IDLE &&
           write_queue.size() == 0 && read_queue.size() == 0;
  endfunction

  // AXI4-Lite reset from an event
  task automatic assert_axi_reset();
    aresetn <= 1'b0;
    axi_reset_pending = 1'b0;
    axi_release_due = edge_count + 2 * axi_reset_pending_length;
    axi_recovery_edge = axi_release_due + 8;
    axi_resets++;
    note($sformatf("%s: aresetn low for %0d aclk cycles", where_now(), axi_reset_pending_length));

    // drop what the reset clears
    if (write_state != CHANNEL_IDLE) begin
      note($sformatf("%s: %s dropped by the AXI4-Lite reset", where_now(), describe(write_access)));
      accesses_dropped++;
    end
    if (read_state != CHANNEL_IDLE) begin
      note($sformatf("%s: %s dropped by the AXI4-Lite reset", where_now(), describe(read_access)));
      accesses_dropped++;
    end
    write_state = CHANNEL_IDLE;
    read_state = CHANNEL_IDLE;
    aw_held = 1'b0;
    w_held = 1'b0;
    ar_held = 1'b0;
    last_write_issue_edge = -1;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    drop_core_first_access();
    queue_first_access(axi_recovery_edge - 2, 1'b0, 1'b0, "first access after the AXI4-Lite reset");
  endtask

  // core reset from an event
  task automatic assert_core_reset(input int length);
    if (reset_count >= RESET_DEPTH) begin
      fail("too many core resets");
      return;
    end
    rst_n <= 1'b0;
    reset_assert_edge[reset_count] = edge_count;
    reset_release_edge[reset_count] = -1;
    reset_count++;
    core_release_due = edge_count + length;
    note($sformatf("%s: rst_n low for %0d clk cycles", where_now(), length));
  endtask

  task automatic release_core_reset();
    int handshake_edge;
    rst_n <= 1'b1;
    reset_release_edge[reset_count - 1] = edge_count;
    core_release_due = -1;

    // Schedule the first access that must be served normally. It is skipped on a channel that an event
    // still holds, because the events around a reset must keep their own timing.
    handshake_edge = edge_count + CORE_ACCESS_GAP_CLK;
    if (handshake_edge % 2 == 0)
      handshake_edge++;
    if (axi_release_due >= 0 || axi_low_edges > 0 || edge_count + CORE_ACCESS_GAP_CLK <= axi_recovery_edge) begin
      note($sformatf("%s: core reset ends inside the AXI4-Lite reset, whose first access covers it", where_now()));
    end else if (phase == PHASE_CLOSING) begin
      note($sformatf("%s: core reset released, the closing read holds the read channel", where_now()));
    end else begin
      queue_first_access(handshake_edge - 2, 1'b1, phase >= PHASE_STREAM, "first access after the core reset");
    end
  endtask

  // dispatch the events of this cycle
  task automatic dispatch_events(input int cycle);
    logic [95:0] word;
    access_t access;
    int kind;
    while (event_next < event_count && (int'(event_words[event_next][87:64]) <= cycle ||
                                        int'(event_words[event_next][95:88]) == KIND_END_READ)) begin
      word = event_words[event_next];
      kind = int'(word[95:88]);
      case (kind)
        KIND_CORE_RESET: begin
          if (core_release_due >= 0)
            fail($sformatf("%s: core reset event %0d overlaps the previous one", where_now(), event_next));
          else
            assert_core_reset(word[63:32]);
        end
        KIND_AXI_RESET: begin
          axi_reset_pending = 1'b1;
          axi_reset_pending_length = word[63:32];
        end
        KIND_WRITE, KIND_READ, KIND_WRITE_ERROR, KIND_READ_ERROR: begin
          access.event_index = event_next;
          access.kind = kind;
          access.write = (kind == KIND_WRITE || kind == KIND_WRITE_ERROR);
          access.address = word[43:32];
          access.data = word[31:0];
          access.strobe = 4'hF;
          access.check_data = (kind == KIND_READ);
          access.capture = 1'b0;
          access.start_edge = edge_count;
          access.exact = 1'b0;
          access.optional = 1'b0;
          access.after_core_reset = 1'b0;
          access.has_other = 1'b0;
          access.other_data = '0;
          access.data_lead = 0;
          access.ready_delay = -1;
          access.label = "";
          if (access.write)
            write_queue.push_back(access);
          else
            read_queue.push_back(access);
        end
        default: ;
      endcase
      event_next++;
    end
  endtask

  task automatic queue_end_reads();
    access_t access;
    for (int i = 0; i < event_count; i++)
      if (int'(event_words[i][95:88]) == KIND_END_READ) begin
        access.event_index = i;
        access.kind = KIND_END_READ;
        access.write = 1'b0;
        access.address = event_words[i][43:32];
        access.data = event_words[i][31:0];
        access.strobe = 4'h0;
        access.check_data = 1'b1;
        access.capture = 1'b0;
        access.start_edge = edge_count;
        access.exact = 1'b0;
        access.optional = 1'b0;
        access.after_core_reset = 1'b0;
        access.has_other = 1'b0;
        access.other_data = '0;
        access.data_lead = 0;
        access.ready_delay = -1;
        access.label = "";
        read_queue.push_back(access);
      end
  endtask

  // drive one stimulus line
  task automatic drive_line(input logic [103:0] line);
    s_axis_tdata <= line[79:0];
    s_axis_tuser <= line[81:80];
    s_axis_tvalid <= line[82];
    ptrs_phase <= line[98:83];
    ptrs_quality <= line[99];
    ptrs_subarray <= line[101:100];
    ptrs_valid <= line[102];
  endtask

  // check the stream and events once the end checks are done
  task automatic check_stream_end();
    if (segment_index != segment_count - 1)
      fail($sformatf("run ended in segment %0d of %0d", segment_index, segment_count));
    else if (segment_beats != segment_length[segment_index])
      fail($sformatf("final segment %0d delivered %0d of its %0d beats", segment_index, segment_beats,
                     segment_length[segment_index]));
    if (event_next != event_count)
      fail($sformatf("events from %0d on lie after the end of the run", event_next));
    if (end_reads_done != end_read_events)
      fail($sformatf("%0d of %0d end checks completed", end_reads_done, end_read_events));
  endtask

  function automatic logic [11:0] history_word_address(input int word);
    return ADDRESS_HISTORY + 12'(8 * word);
  endfunction

  // A core reset leaves the history macro as it was, so a read of a word right after the release
  // must answer SLVERR or the word's value, never that of the word read before the reset.
  task automatic closing_checks(output bit done);
    int offset;
    int length;
    int release_edge;
    done = 1'b0;
    case (closing_step)
      0: begin
        queue_read(ADDRESS_HISTORY, 32'h0, 1'b0, "history word 0 before the closing resets");
        read_queue[read_queue.size() - 1].capture = 1'b1;
        closing_step = 1;
      end

      // find a word whose low half differs from word 0
      1, 2: begin
        if (closing_step == 1) begin
          closing_value = captured_word;
          closing_word = 0;
        end
        if (closing_step == 2 && captured_word != closing_value) begin
          note($sformatf("%s: history word %0d differs from word 0, %0d closing rounds follow", where_now(),
                         closing_word, CLOSING_ROUNDS));
          closing_step = 3;
        end else if (closing_word == 127) begin
          note($sformatf("%s: every history word reads 0x%08h, closing reads skipped", where_now(), closing_value));
          done = 1'b1;
        end else begin
          closing_word++;
          queue_read(history_word_address(closing_word), 32'h0, 1'b0, "history word scan");
          read_queue[read_queue.size() - 1].capture = 1'b1;
          closing_step = 2;
        end
      end

      // leave the other word in the read path, then reset and read word 0 at the round's edge
      3: begin
        queue_read(history_word_address(closing_word), 32'h0, 1'b0, "other history word");
        closing_step = 4;
      end
      4: begin
        if (aclk_edge) begin
          offset = CLOSING_OFFSETS[closing_round];
          length = (offset % 2 == 0) ? 9 : 8;
          closing_reset_edge = edge_count + 1;
          closing_reset_length = length;
          release_edge = closing_reset_edge + length;
          queue_access(1'b0, ADDRESS_HISTORY, closing_value, 4'h0, 1'b1, release_edge + offset - 2, 1'b1, 0, -1,
                       $sformatf("history read %0d clk edges from the release of rst_n", offset));
          closing_step = 5;
        end
      end
      default: begin
        closing_round++;
        if (closing_round == CLOSING_ROUNDS)
          done = 1'b1;
        else
          closing_step = 3;
      end
    endcase
  endtask

  // close the run
  task automatic finish_run();
    int samples;
    int cycles;
    int rate_x100;

    note($sformatf("checked %0d output beats in %0d segments and %0d AXI4-Lite accesses (%0d more dropped by aresetn)",
                   beats_checked, segment_count, accesses_done, accesses_dropped));
    note($sformatf("applied %0d core resets and %0d AXI4-Lite resets after the initial one, the bench's own included",
                   reset_count - 1, axi_resets));
    note($sformatf("first accesses after core resets: %0d presented at their edge, %0d skipped on a busy channel",
                   first_accesses_made, first_accesses_skipped));
    if (vector_notes > 0)
      note($sformatf("%0d events expected a response that their issue time does not allow, judged by issue time",
                     vector_notes));
    if (latency_known)
      note($sformatf("D = %0d cycles", latency));

    // throughput and latency figures
    if (workload) begin
      if (!latency_known || last_start_edge <= first_output_edge) begin
        fail("workload run saw fewer than two output symbol starts");
        return;
      end
      if (input_valid_per_kcycle_x100 < MIN_VALID_PER_KCYCLE * 100) begin
        fail($sformatf("workload input has only %0d.%02d valid per 1000 cycles", input_valid_per_kcycle_x100 / 100,
                       input_valid_per_kcycle_x100 % 100));
        return;
      end
      samples = last_start_beat;
      cycles = last_start_edge - first_output_edge;
      rate_x100 = int'((longint'(samples) * 100000 + cycles / 2) / cycles);
      note($sformatf("throughput over %0d output samples in %0d cycles", samples, cycles));
      note($sformatf("FIGURE samples_per_kcycle %0d.%02d", rate_x100 / 100, rate_x100 % 100));
      note($sformatf("FIGURE latency_extra_cycles %0d", latency));
    end

    phase = PHASE_DONE;
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // sequence of the run
  task automatic advance();
    int cycle;
    bit queued;
    bit closing_done;

    // release resets that are due
    if (edge_count == core_release_due)
      release_core_reset();
    if (edge_count == axi_release_due) begin
      aresetn <= 1'b1;
      axi_release_due = -1;
    end
    if (edge_count == closing_reset_edge)
      assert_core_reset(closing_reset_length);

    case (phase)
      PHASE_RESET: begin
        if (edge_count >= 15 && aclk_edge) begin
          rst_n <= 1'b1;
          aresetn <= 1'b1;
          reset_assert_edge[0] = 0;
          reset_release_edge[0] = edge_count;
          reset_count = 1;
          axi_recovery_edge = edge_count + 8;
          queue_first_access(edge_count + 6, 1'b0, 1'b0, "first access after the initial reset");
          note($sformatf("edge %0d: both resets released", edge_count));
          phase = PHASE_DIRECTED;
        end
      end

      PHASE_DIRECTED: begin
        if (edge_count == directed_axi_reset_edge) begin
          axi_reset_pending = 1'b1;
          axi_reset_pending_length = 4;
        end
        if (axi_idle() && core_release_due < 0 && axi_release_due < 0 && !axi_reset_pending &&
            edge_count > directed_axi_reset_edge) begin
          directed_checks(directed_step, queued);
          if (queued) begin
            directed_step++;
          end else if (aclk_edge) begin
            note($sformatf("edge %0d: %0d directed AXI4-Lite checks passed, stream starts", edge_count,
                           directed_accesses));
            phase = PHASE_STREAM;
            stream_start_edge = edge_count;
          end
        end
      end

      PHASE_END_READS: begin
        if (axi_idle() && core_release_due < 0 && axi_release_due < 0) begin
          check_stream_end();
          if (!finished) begin
            note($sformatf("%s: end checks done, history reads around core resets follow", where_now()));
            phase = PHASE_CLOSING;
          end
        end
      end

      PHASE_CLOSING: begin
        if (axi_idle() && core_release_due < 0 && axi_release_due < 0 && edge_count > closing_reset_edge) begin
          closing_checks(closing_done);
          if (closing_done)
            finish_run();
        end
      end

      default: ;
    endcase

    if (phase == PHASE_STREAM) begin
      cycle = edge_count - stream_start_edge;
      dispatch_events(cycle);
      if (cycle < stimulus_lines)
        drive_line(stimulus[cycle]);
      else if (cycle == stimulus_lines)
        drive_line('0);
      if (cycle > 0 && cycle % 5000 == 0)
        note($sformatf("cycle %0d: segment %0d, %0d beats checked, %0d accesses", cycle, segment_index,
                       beats_checked, accesses_done));
      if (cycle == stimulus_lines + DRAIN_CYCLES) begin
        note($sformatf("cycle %0d: stimulus and drain done, %0d end checks", cycle, end_read_events));
        queue_end_reads();
        phase = PHASE_END_READS;
      end
    end

    if (axi_reset_pending && aclk_edge)
      assert_axi_reset();
  endtask

  // one clk edge of the bench
  always @(posedge clk) begin
    if (phase != PHASE_SETUP && !finished) begin
      edge_count = edge_count + 1;
      aclk_edge = edge_count[0];

      // sample and check
      driving = 1'b0;
      check_host();
      check_output();
      track_inputs();
      if (aclk_edge) begin
        check_axi_levels();
        update_write_channel();
        update_read_channel();
      end

      // drive
      driving = 1'b1;
      host_in <= {12{$urandom}};
      scan_in <= 8'($urandom);
      advance();
      if (aclk_edge && !finished) begin
        start_write_channel();
        start_read_channel();
      end

      if (edge_count > watchdog_edges)
        fail($sformatf("watchdog: %0d clk cycles without an end", edge_count));
    end
  end

endmodule

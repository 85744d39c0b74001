// Top-level testbench of clic

module clic_tb;

  // Timing rules
  localparam int LATENCY = 71;
  // A beat is called missing only a few cycles after it was due, so a design with a different
  // fixed latency still reports its true latency instead of a run of missing beats.
  localparam int LATENCY_SLACK = 8;
  // A reset edge takes up to four cycles to act through the synchronizer, and rx TREADY may then
  // stay low for four more, so we require it high from the eighth cycle after rst_n rises.
  localparam int SYNC_CYCLES = 4;
  localparam int READY_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 12;
  localparam int RING_SETTLE_CYCLES = 4;
  localparam int RING_RETURN_CYCLES = 2;
  localparam int DRAIN_CYCLES = 2 * LATENCY;
  localparam int SETUP_LIMIT_CYCLES = 100000;
  localparam int WATCHDOG_MARGIN_CYCLES = 4000;
  localparam int RING_FRAME_CYCLES = 40;
  localparam int COMMIT_POLL_LIMIT = 500;
  localparam int ERROR_LIMIT = 20;

  // Workload symbol
  localparam int SYMBOL_BEATS = 16 * 1536;
  localparam int SYMBOL_ANTENNAS = 32;
  localparam int SYMBOL_CYCLES_LIMIT = 24576;

  // Case sizes
  localparam int RX_LIMIT = 1 << 18;
  localparam int XCH_LIMIT = 1 << 16;
  localparam int EXPECT_LIMIT = 1 << 18;
  localparam int EVENT_LIMIT = 1 << 12;

  // Ring registers
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] COMMIT_ADDRESS = 8'h04;
  localparam logic [7:0] COMMIT_STATUS_ADDRESS = 8'h06;
  localparam logic [15:0] ID_VALUE = 16'hC11C;
  localparam logic [6:0] RETURN_HOPS = 7'd127;

  // Event kinds
  localparam logic [3:0] CORE_RESET_EVENT = 4'd1;
  localparam logic [3:0] RING_RESET_EVENT = 4'd2;
  localparam logic [3:0] RING_WRITE_EVENT = 4'd3;
  localparam logic [3:0] COMMIT_EVENT = 4'd4;
  localparam logic [3:0] READ_CHECK_EVENT = 4'd5;
  localparam logic [3:0] END_EVENT = 4'd6;
  localparam logic [3:0] PASS_WRITE_EVENT = 4'd7;
  localparam logic [3:0] PAUSE_EVENT = 4'd8;

  // Clocks
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // We start ring_clk 3.3 ns late so that its edges never meet a clk edge.
  initial begin
    #3.3ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  // Ports
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        xch_tvalid = 1'b0;
  wire         xch_tready;
  logic [63:0] xch_tdata = '0;
  logic        xch_tlast = 1'b0;

  logic        rx0_tvalid = 1'b0;
  wire         rx0_tready;
  logic [31:0] rx0_tdata = '0;
  logic [12:0] rx0_tuser = '0;
  logic        rx0_tlast = 1'b0;

  logic        rx1_tvalid = 1'b0;
  wire         rx1_tready;
  logic [31:0] rx1_tdata = '0;
  logic [12:0] rx1_tuser = '0;
  logic        rx1_tlast = 1'b0;

  wire         cx0_tvalid;
  wire  [31:0] cx0_tdata;
  wire  [16:0] cx0_tuser;
  wire         cx0_tlast;

  wire         cx1_tvalid;
  wire  [31:0] cx1_tdata;
  wire  [16:0] cx1_tuser;
  wire         cx1_tlast;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  wire  [7:0]  scan_out;

  clic dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .xch_tvalid     (xch_tvalid),
    .xch_tready     (xch_tready),
    .xch_tdata      (xch_tdata),
    .xch_tlast      (xch_tlast),
    .rx0_tvalid     (rx0_tvalid),
    .rx0_tready     (rx0_tready),
    .rx0_tdata      (rx0_tdata),
    .rx0_tuser      (rx0_tuser),
    .rx0_tlast      (rx0_tlast),
    .cx0_tvalid     (cx0_tvalid),
    .cx0_tdata      (cx0_tdata),
    .cx0_tuser      (cx0_tuser),
    .cx0_tlast      (cx0_tlast),
    .rx1_tvalid     (rx1_tvalid),
    .rx1_tready     (rx1_tready),
    .rx1_tdata      (rx1_tdata),
    .rx1_tuser      (rx1_tuser),
    .rx1_tlast      (rx1_tlast),
    .cx1_tvalid     (cx1_tvalid),
    .cx1_tdata      (cx1_tdata),
    .cx1_tuser      (cx1_tuser),
    .cx1_tlast      (cx1_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Lanes as arrays
  wire        rx_valid [2];
  wire        rx_ready [2];
  wire        cx_valid [2];
  wire [49:0] cx_beat [2];

  assign rx_valid[0] = rx0_tvalid;
  assign rx_valid[1] = rx1_tvalid;
  assign rx_ready[0] = rx0_tready;
  assign rx_ready[1] = rx1_tready;
  assign cx_valid[0] = cx0_tvalid;
  assign cx_valid[1] = cx1_tvalid;
  assign cx_beat[0] = {cx0_tlast, cx0_tuser, cx0_tdata};
  assign cx_beat[1] = {cx1_tlast, cx1_tuser, cx1_tdata};

  // Case data
  string       test_name = "";
  string       case_root = "tests/cases";
  int          rx_count;
  int          xch_count;
  int          expect_count [2];
  int          event_count;
  logic [95:0] rx_words [RX_LIMIT];
  logic [99:0] xch_words [XCH_LIMIT];
  logic [51:0] expect0_words [EXPECT_LIMIT];
  logic [51:0] expect1_words [EXPECT_LIMIT];
  logic [63:0] event_words [EVENT_LIMIT];

  // Run state
  int   error_count = 0;
  bit   setup_done = 1'b0;
  bit   traffic_on = 1'b0;
  bit   draining = 1'b0;
  int   now = 0;
  int   traffic_start = 0;
  int   drain_until = 0;
  int   watchdog_cycle = 0;
  int   end_cycle = -1;
  int   event_index = 0;

  // Pauses
  // A pause event holds the case's cycle count for its length in clk cycles, with the lanes and
  // the exchange idle and no ring frame issued, so that case cycle c runs in clk cycle
  // traffic_start + c + held.
  int   held = 0;
  int   hold_end = 0;
  bit   holding = 1'b0;
  int   hold_begins [$];
  int   hold_lengths [$];

  // Power-up sequence
  // With +power_up=minimum both resets start high and the case's own resets at its cycle 0 are
  // the first. There is no setup, and checks start once those resets have acted.
  bit   power_up_minimum = 1'b0;
  int   power_up_cycles = 0;
  int   check_from = SYNC_CYCLES;
  int   ring_check_from = SYNC_CYCLES;

  // Core reset window, in absolute clk cycles
  int   reset_begin = 0;
  int   reset_end = CORE_RESET_CYCLES;
  int   core_reset_requests [$];

  // Scoreboard
  int   accepted [2][$];
  int   expect_index [2] = '{0, 0};
  int   latency = -1;
  int   xch_index = 0;

  // Second symbol of the workload
  int          symbol_number [2] = '{0, 0};
  logic [7:0]  symbol_tag [2];
  int          symbol_beats [2] = '{0, 0};
  int          symbol_first = -1;
  int          symbol_last = -1;
  logic [31:0] symbol_antennas = '0;

  // Next drive values, applied on the falling edge
  logic        core_reset_next = 1'b0;
  logic [95:0] rx_next = '0;
  logic        xch_valid_next = 1'b0;
  logic [63:0] xch_data_next = '0;
  logic        xch_last_next = 1'b0;

  // Ring frames
  typedef struct {
    bit          write;
    logic [6:0]  hops;
    logic [7:0]  address;
    logic [15:0] data;
    bit          check;
    int          sent;
    bit          exposed;
  } ring_frame_t;

  ring_frame_t ring_queue [$];
  ring_frame_t ring_flight [$];
  int          ring_reset_requests [$];
  int          ring_issued = 0;
  int          ring_finished = 0;
  logic [15:0] ring_read_data = '0;
  bit          ring_frame_lost = 1'b0;
  int          ring_now = 0;
  int          ring_reset_begin = 0;
  int          ring_reset_end = RING_RESET_CYCLES;
  int          ring_phase = 0;
  int          ring_out_phase = 0;
  logic [15:0] ring_data_word = '0;
  logic        ring_reset_next = 1'b0;
  logic        ring_valid_next = 1'b0;
  logic [15:0] ring_word_next = '0;

  // Reporting
  function automatic string cycle_text(int cycle);
    int held_before;
    if (!(traffic_on && cycle >= traffic_start))
      return $sformatf("setup cycle %0d", cycle);
    held_before = 0;
    foreach (hold_begins[i]) begin
      if (cycle < hold_begins[i])
        break;
      if (cycle < hold_begins[i] + hold_lengths[i])
        return $sformatf("cycle %0d of the pause at cycle %0d", cycle - hold_begins[i],
                         hold_begins[i] - traffic_start - held_before);
      held_before += hold_lengths[i];
    end
    return $sformatf("cycle %0d", cycle - traffic_start - held_before);
  endfunction

  function automatic string beat_text(logic [49:0] beat);
    return $sformatf("data %08h user %05h last %0d", beat[31:0], beat[48:32], beat[49]);
  endfunction

  task automatic finish_fail();
    $display("BENCH FAIL");
    $finish;
  endtask

  // We print errors and count them rather than call $error, because Verilator stops at the first
  // $error and the run would then end without its figures and its BENCH FAIL line.
  task automatic report_error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %s: %s", test_name, text);
    if (error_count == ERROR_LIMIT) begin
      $display("stopping after %0d errors", ERROR_LIMIT);
      finish_fail();
    end
  endtask

  task automatic case_error(string text);
    report_error($sformatf("case %s/%s: %s", case_root, test_name, text));
    finish_fail();
  endtask

  // Case loading
  function automatic int count_lines(string path);
    int    file;
    int    lines;
    string text;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while ($fgets(text, file) > 0) begin
      if (text.len() > 1 || text != "\n")
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic check_file(string name, int words, int limit);
    int lines;
    lines = count_lines({case_root, "/", test_name, "/", name});
    if (lines < 0)
      case_error($sformatf("%s is missing", name));
    if (words > limit)
      case_error($sformatf("%s has %0d words, the bench holds %0d", name, words, limit));
    if (lines != (words == 0 ? 1 : words))
      case_error($sformatf("%s has %0d lines, count.hex says %0d", name, lines, words));
  endtask

  task automatic load_case();
    string       folder;
    logic [31:0] counts [5];
    int          previous;
    folder = {case_root, "/", test_name};

    check_file("count.hex", 5, 5);
    $readmemh({folder, "/count.hex"}, counts);
    rx_count = counts[0];
    xch_count = counts[1];
    expect_count[0] = counts[2];
    expect_count[1] = counts[3];
    event_count = counts[4];

    check_file("rx.hex", rx_count, RX_LIMIT);
    check_file("xch.hex", xch_count, XCH_LIMIT);
    check_file("expect0.hex", expect_count[0], EXPECT_LIMIT);
    check_file("expect1.hex", expect_count[1], EXPECT_LIMIT);
    check_file("events.hex", event_count, EVENT_LIMIT);

    if (rx_count > 0)
      $readmemh({folder, "/rx.hex"}, rx_words, 0, rx_count - 1);
    if (xch_count > 0)
      $readmemh({folder, "/xch.hex"}, xch_words, 0, xch_count - 1);
    if (expect_count[0] > 0)
      $readmemh({folder, "/expect0.hex"}, expect0_words, 0, expect_count[0] - 1);
    if (expect_count[1] > 0)
      $readmemh({folder, "/expect1.hex"}, expect1_words, 0, expect_count[1] - 1);
    if (event_count > 0)
      $readmemh({folder, "/events.hex"}, event_words, 0, event_count - 1);

    // Reserved bits and order
    for (int i = 0; i < rx_count; i++)
      if (rx_words[i][95:94] != 2'b00)
        case_error($sformatf("rx.hex line %0d has reserved bits set", i + 1));
    for (int i = 0; i < xch_count; i++)
      if (xch_words[i][67:65] != 3'b000)
        case_error($sformatf("xch.hex line %0d has reserved bits set", i + 1));
    for (int i = 0; i < expect_count[0]; i++)
      if (expect0_words[i][51:50] != 2'b00)
        case_error($sformatf("expect0.hex line %0d has reserved bits set", i + 1));
    for (int i = 0; i < expect_count[1]; i++)
      if (expect1_words[i][51:50] != 2'b00)
        case_error($sformatf("expect1.hex line %0d has reserved bits set", i + 1));
    previous = 0;
    for (int i = 0; i < event_count; i++) begin
      if (int'(event_words[i][63:32]) < previous)
        case_error($sformatf("events.hex line %0d is out of order", i + 1));
      if (event_words[i][31:28] < CORE_RESET_EVENT || event_words[i][31:28] > PAUSE_EVENT)
        case_error($sformatf("events.hex line %0d has unknown kind %0d", i + 1, event_words[i][31:28]));
      if (event_words[i][31:28] == PAUSE_EVENT && (event_words[i][63:32] == 0 || event_words[i][27:0] == 0))
        case_error($sformatf("events.hex line %0d: a pause needs a traffic cycle and a length", i + 1));
      previous = int'(event_words[i][63:32]);
    end

    $display("case %s: %0d rx lines, %0d exchange beats, %0d and %0d expected beats, %0d events",
             folder, rx_count, xch_count, expect_count[0], expect_count[1], event_count);
  endtask

  function automatic logic [51:0] expected_word(int lane, int index);
    return lane == 0 ? expect0_words[index] : expect1_words[index];
  endfunction

  // Ring requests
  function automatic int ring_request(bit write, logic [7:0] address, logic [15:0] data, bit check,
                                      logic [6:0] hops = 7'd0);
    ring_frame_t frame;
    frame.write = write;
    frame.hops = hops;
    frame.address = address;
    frame.data = data;
    frame.check = check;
    frame.sent = 0;
    frame.exposed = 1'b0;
    ring_queue.push_back(frame);
    ring_issued++;
    return ring_issued;
  endfunction

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             input bit check, output logic [15:0] result);
    int number;
    number = ring_request(write, address, data, check);
    wait (ring_finished >= number);
    if (ring_frame_lost)
      report_error($sformatf("setup: ring frame to register %02h did not return", address));
    result = ring_read_data;
  endtask

  task automatic wait_commit_idle();
    logic [15:0] status;
    int          polls;
    polls = 0;
    do begin
      ring_access(1'b0, COMMIT_STATUS_ADDRESS, 16'h0000, 1'b0, status);
      polls++;
    end while (status[0] && polls < COMMIT_POLL_LIMIT);
    if (status[0])
      report_error($sformatf("setup: commit_status still set after %0d reads", polls));
  endtask

  // Setup
  task automatic run_setup_event(logic [63:0] word);
    logic [15:0] result;
    case (word[31:28])
      CORE_RESET_EVENT: begin
        core_reset_requests.push_back(int'(word[27:0]));
        wait (!rst_n);
        wait (rst_n);
        repeat (READY_CYCLES) @(posedge clk);
      end
      RING_RESET_EVENT: begin
        ring_reset_requests.push_back(int'(word[27:0]));
        wait (!ring_rst_n);
        wait (ring_rst_n);
        repeat (RING_SETTLE_CYCLES) @(posedge ring_clk);
      end
      RING_WRITE_EVENT:
        ring_access(1'b1, word[23:16], word[15:0], 1'b0, result);
      PASS_WRITE_EVENT:
        void'(ring_request(1'b1, word[23:16], word[15:0], 1'b0, 7'(word[27:24])));
      COMMIT_EVENT: begin
        ring_access(1'b1, COMMIT_ADDRESS, 16'h0001, 1'b0, result);
        wait_commit_idle();
      end
      READ_CHECK_EVENT:
        ring_access(1'b0, word[23:16], word[15:0], 1'b1, result);
      END_EVENT:
        end_cycle = 0;
      default:
        ;
    endcase
  endtask

  initial begin : control
    logic [15:0] result;
    int          last_cycle;
    string       mode;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      finish_fail();
    end
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("power_up=%s", mode)) begin
      if (mode != "minimum") begin
        $display("ERROR: unknown +power_up=%s", mode);
        finish_fail();
      end
      power_up_minimum = 1'b1;
      if (!$value$plusargs("power_up_cycles=%d", power_up_cycles))
        power_up_cycles = $urandom_range(21, 2);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      reset_end = 0;
      ring_reset_end = 0;
      check_from = 1 << 30;
      ring_check_from = 1 << 30;
      $display("power-up: both resets high for %0d clk cycles", power_up_cycles);
    end
    load_case();

    last_cycle = rx_count;
    if (event_count > 0 && int'(event_words[event_count - 1][63:32]) + 1 > last_cycle)
      last_cycle = int'(event_words[event_count - 1][63:32]) + 1;
    if (xch_count > 0 && int'(xch_words[xch_count - 1][99:68]) + xch_count > last_cycle)
      last_cycle = int'(xch_words[xch_count - 1][99:68]) + xch_count;
    watchdog_cycle = last_cycle + LATENCY + DRAIN_CYCLES + WATCHDOG_MARGIN_CYCLES
                     + RING_FRAME_CYCLES * event_count;

    if (power_up_minimum) begin
      if (event_count < 2 || event_words[0][63:32] != 0 || event_words[1][63:32] != 0
          || {event_words[0][31:28], event_words[1][31:28]} != {CORE_RESET_EVENT, RING_RESET_EVENT})
        case_error("a power-up run begins with a core reset and a ring reset at cycle 0");
    end else begin
      wait (rst_n && ring_rst_n);
      repeat (RING_SETTLE_CYCLES) @(posedge ring_clk);
      ring_access(1'b0, ID_ADDRESS, ID_VALUE, 1'b1, result);

      while (event_index < event_count && event_words[event_index][63:32] == 0) begin
        run_setup_event(event_words[event_index]);
        event_index++;
      end
      while (ring_queue.size() > 0 || ring_flight.size() > 0)
        @(posedge ring_clk);
      wait_commit_idle();
    end
    setup_done = 1'b1;
  end

  // Traffic events
  task automatic start_core_reset(int cycle, int length);
    reset_begin = cycle;
    reset_end = cycle + length;
    if (power_up_minimum && check_from > cycle + SYNC_CYCLES)
      check_from = cycle + SYNC_CYCLES;
    for (int lane = 0; lane < 2; lane++)
      while (accepted[lane].size() > 0 && accepted[lane][$] + LATENCY >= cycle)
        void'(accepted[lane].pop_back());
  endtask

  // An exchange beat offered before the pause must have been taken, because its TVALID would fall.
  task automatic start_pause(int cycle, int length);
    if (xch_index < xch_count && int'(xch_words[xch_index][99:68]) < cycle)
      case_error($sformatf("exchange beat %0d still waits at the pause of cycle %0d", xch_index, cycle));
    hold_begins.push_back(now);
    hold_lengths.push_back(length);
    hold_end = now + length;
    held += length;
    $display("pause at cycle %0d: %0d clk cycles", cycle, length);
  endtask

  task automatic run_traffic_event(logic [63:0] word, int cycle);
    case (word[31:28])
      CORE_RESET_EVENT:
        start_core_reset(now, int'(word[27:0]));
      RING_RESET_EVENT:
        ring_reset_requests.push_back(int'(word[27:0]));
      RING_WRITE_EVENT:
        void'(ring_request(1'b1, word[23:16], word[15:0], 1'b0));
      COMMIT_EVENT:
        void'(ring_request(1'b1, COMMIT_ADDRESS, 16'h0001, 1'b0));
      READ_CHECK_EVENT:
        void'(ring_request(1'b0, word[23:16], word[15:0], 1'b1));
      PASS_WRITE_EVENT:
        void'(ring_request(1'b1, word[23:16], word[15:0], 1'b0, 7'(word[27:24])));
      END_EVENT:
        end_cycle = cycle;
      PAUSE_EVENT:
        start_pause(cycle, int'(word[27:0]));
      default:
        ;
    endcase
  endtask

  // Output beats
  task automatic check_beat(int lane, int cycle);
    logic [51:0] want;
    logic [49:0] got;
    int          delay;
    got = cx_beat[lane];

    if (expect_index[lane] >= expect_count[lane]) begin
      report_error($sformatf("%s lane %0d: extra beat %s", cycle_text(cycle), lane, beat_text(got)));
    end else begin
      want = expected_word(lane, expect_index[lane]);
      if (got !== want[49:0])
        report_error($sformatf("%s lane %0d beat %0d: expected %s, got %s", cycle_text(cycle), lane,
                               expect_index[lane], beat_text(want[49:0]), beat_text(got)));
      expect_index[lane]++;
    end

    if (accepted[lane].size() == 0) begin
      report_error($sformatf("%s lane %0d: beat left with no accepted beat waiting", cycle_text(cycle), lane));
    end else begin
      delay = cycle - accepted[lane].pop_front();
      if (latency < 0) begin
        latency = delay;
        assert (latency == LATENCY)
        else report_error($sformatf("%s lane %0d: latency %0d, the interface gives %0d",
                                    cycle_text(cycle), lane, latency, LATENCY));
      end
      assert (delay == latency)
      else report_error($sformatf("%s lane %0d: latency %0d, earlier beats took %0d",
                                  cycle_text(cycle), lane, delay, latency));
    end

    if (symbol_number[lane] == 0 || got[44:37] != symbol_tag[lane]) begin
      symbol_number[lane]++;
      symbol_tag[lane] = got[44:37];
    end
    if (symbol_number[lane] == 2) begin
      if (symbol_first < 0 || cycle < symbol_first)
        symbol_first = cycle;
      if (cycle > symbol_last)
        symbol_last = cycle;
      symbol_beats[lane]++;
      symbol_antennas[got[36:32]] = 1'b1;
    end
  endtask

  // Checks of one ended clk cycle
  task automatic check_cycle(int cycle);
    bit holding;
    bit quiet;
    bit ready_due;
    if (cycle < check_from)
      return;

    holding = cycle >= reset_begin + SYNC_CYCLES && cycle < reset_end;
    quiet = cycle >= reset_begin && cycle < reset_end + SYNC_CYCLES;
    ready_due = !(cycle >= reset_begin && cycle < reset_end + READY_CYCLES);

    // Protocol
    assert (!$isunknown({xch_tready, rx0_tready, rx1_tready, cx0_tvalid, cx1_tvalid,
                         cx0_tlast, cx1_tlast, cx0_tuser[16:13], cx1_tuser[16:13]}))
    else report_error($sformatf("%s: X or Z on a control output", cycle_text(cycle)));
    assert (rx0_tready == rx1_tready)
    else report_error($sformatf("%s: rx0_tready and rx1_tready differ", cycle_text(cycle)));
    if (holding) begin
      assert (!rx0_tready && !rx1_tready && !xch_tready)
      else report_error($sformatf("%s: TREADY high during core reset", cycle_text(cycle)));
    end
    if (ready_due) begin
      assert (rx0_tready)
      else report_error($sformatf("%s: rx TREADY low outside core reset", cycle_text(cycle)));
    end

    // Cancelled lanes
    for (int lane = 0; lane < 2; lane++) begin
      if (cx_valid[lane]) begin
        if (quiet)
          report_error($sformatf("%s lane %0d: TVALID during core reset", cycle_text(cycle), lane));
        else
          check_beat(lane, cycle);
      end
      if (accepted[lane].size() > 0 && accepted[lane][0] + LATENCY + LATENCY_SLACK < cycle) begin
        report_error($sformatf("%s lane %0d: beat accepted in %s never left", cycle_text(cycle), lane,
                               cycle_text(accepted[lane][0])));
        void'(accepted[lane].pop_front());
      end
    end

    // A beat taken in the first cycles of a core reset, before the synchronizer acts, can never leave.
    if (traffic_on) begin
      for (int lane = 0; lane < 2; lane++)
        if (rx_valid[lane] && rx_ready[lane] && !(cycle >= reset_begin && cycle < reset_begin + SYNC_CYCLES))
          accepted[lane].push_back(cycle);
      if (xch_tvalid && xch_tready)
        xch_index++;
    end
  endtask

  // End of run
  task automatic finish_run();
    int          antennas;
    logic [51:0] want;
    for (int lane = 0; lane < 2; lane++) begin
      if (expect_index[lane] < expect_count[lane]) begin
        want = expected_word(lane, expect_index[lane]);
        report_error($sformatf("lane %0d: %0d of %0d expected beats never left, the first %s", lane,
                               expect_count[lane] - expect_index[lane], expect_count[lane], beat_text(want[49:0])));
      end
    end
    if (xch_index < xch_count)
      report_error($sformatf("exchange: %0d of %0d beats were never accepted", xch_count - xch_index, xch_count));

    if (latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);

    if (test_name == "workload") begin
      antennas = $countones(symbol_antennas);
      if (symbol_beats[0] != SYMBOL_BEATS || symbol_beats[1] != SYMBOL_BEATS || antennas != SYMBOL_ANTENNAS) begin
        report_error($sformatf("second symbol: %0d and %0d beats over %0d antennas, a full symbol has %0d per lane over %0d",
                               symbol_beats[0], symbol_beats[1], antennas, SYMBOL_BEATS, SYMBOL_ANTENNAS));
      end else begin
        $display("FIGURE symbol_cycles %0d", symbol_last - symbol_first + 1);
        assert (symbol_last - symbol_first + 1 <= SYMBOL_CYCLES_LIMIT)
        else report_error($sformatf("second symbol took %0d cycles, the limit is %0d",
                                    symbol_last - symbol_first + 1, SYMBOL_CYCLES_LIMIT));
      end
    end

    $display("%s: %0d and %0d beats checked, %0d exchange beats, %0d ring frames, %0d errors",
             test_name, expect_index[0], expect_index[1], xch_index, ring_issued, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Core clock domain
  always @(posedge clk) begin
    int          cycle;
    logic [99:0] beat;

    check_cycle(now);
    now++;

    if (setup_done && !traffic_on && now >= power_up_cycles) begin
      traffic_on = 1'b1;
      traffic_start = now;
      $display("traffic starts at %0t", $time);
    end
    if (core_reset_requests.size() > 0)
      start_core_reset(now, core_reset_requests.pop_front());

    if (traffic_on) begin
      cycle = now - traffic_start - held;
      holding = now < hold_end;
      while (!holding && event_index < event_count && int'(event_words[event_index][63:32]) <= cycle) begin
        run_traffic_event(event_words[event_index], cycle);
        event_index++;
        holding = now < hold_end;
      end

      rx_next = !holding && cycle < rx_count ? rx_words[cycle] : '0;

      xch_valid_next = 1'b0;
      xch_data_next = '0;
      xch_last_next = 1'b0;
      if (!holding && xch_index < xch_count) begin
        beat = xch_words[xch_index];
        if (cycle >= int'(beat[99:68])) begin
          xch_valid_next = 1'b1;
          xch_data_next = beat[63:0];
          xch_last_next = beat[64];
        end
      end

      // Completion and watchdog
      if (!holding && !draining && cycle >= rx_count && cycle > end_cycle && event_index >= event_count
          && accepted[0].size() == 0 && accepted[1].size() == 0
          && ring_queue.size() == 0 && ring_flight.size() == 0 && ring_reset_requests.size() == 0) begin
        draining = 1'b1;
        drain_until = now + DRAIN_CYCLES;
      end
      if (draining && now >= drain_until)
        finish_run();
      if (cycle > watchdog_cycle) begin
        report_error($sformatf("watchdog: the run did not finish by cycle %0d", watchdog_cycle));
        finish_fail();
      end
    end else if (now > SETUP_LIMIT_CYCLES) begin
      report_error($sformatf("watchdog: setup did not finish in %0d cycles", SETUP_LIMIT_CYCLES));
      finish_fail();
    end

    core_reset_next = !(now >= reset_begin && now < reset_end);
  end

  // Inputs change on the falling edge, clear of every rising edge the design samples.
  always @(negedge clk) begin
    rst_n <= core_reset_next;
    {rx1_tvalid, rx1_tlast, rx1_tuser, rx1_tdata} <= rx_next[93:47];
    {rx0_tvalid, rx0_tlast, rx0_tuser, rx0_tdata} <= rx_next[46:0];
    xch_tvalid <= xch_valid_next;
    xch_tdata <= xch_data_next;
    xch_tlast <= xch_last_next;
  end

  // Ring returns
  task automatic ring_complete(logic [15:0] data, bit lost);
    ring_read_data = data;
    ring_frame_lost = lost;
    ring_finished++;
  endtask

  task automatic watch_ring(int cycle);
    ring_frame_t head;
    int          deadline;
    logic [6:0]  hops_back;
    if (cycle < ring_check_from)
      return;

    assert (!$isunknown(ring_out_valid))
    else report_error($sformatf("ring cycle %0d: X or Z on ring_out_valid", cycle));

    if (ring_out_valid) begin
      case (ring_out_phase)
        0: begin
          if (ring_flight.size() == 0) begin
            report_error($sformatf("ring cycle %0d: frame %04h returned, none was sent", cycle, ring_out_data));
            ring_out_phase = 3;
          end else begin
            head = ring_flight[0];
            hops_back = head.hops == 7'd0 ? RETURN_HOPS : head.hops - 7'd1;
            if (ring_out_data !== {head.write, hops_back, head.address})
              report_error($sformatf("ring cycle %0d: header %04h returned for %04h sent",
                                     cycle, ring_out_data, {head.write, head.hops, head.address}));
            if (!head.exposed && cycle != head.sent + RING_RETURN_CYCLES)
              report_error($sformatf("ring cycle %0d: frame returned %0d ring cycles after it was sent, expected %0d",
                                     cycle, cycle - head.sent, RING_RETURN_CYCLES));
            ring_out_phase = 1;
          end
        end
        1: begin
          head = ring_flight.pop_front();
          if (head.write && ring_out_data !== head.data)
            report_error($sformatf("ring cycle %0d: write to %02h returned data %04h, sent %04h",
                                   cycle, head.address, ring_out_data, head.data));
          if (!head.write && head.check && ring_out_data !== head.data)
            report_error($sformatf("ring cycle %0d: register %02h read %04h, expected %04h",
                                   cycle, head.address, ring_out_data, head.data));
          ring_complete(ring_out_data, 1'b0);
          ring_out_phase = 2;
        end
        3:
          ring_out_phase = 2;
        default:
          report_error($sformatf("ring cycle %0d: ring_out_valid high for a third word", cycle));
      endcase
    end else begin
      if (ring_out_phase == 1) begin
        head = ring_flight.pop_front();
        report_error($sformatf("ring cycle %0d: frame to %02h returned its header only", cycle, head.address));
        ring_complete(16'h0000, 1'b1);
      end
      ring_out_phase = 0;
    end

    // A frame caught by a ring reset may be lost, so we give it a few more cycles and then drop it quietly.
    if (ring_out_phase == 0 && ring_flight.size() > 0) begin
      head = ring_flight[0];
      deadline = head.sent + RING_RETURN_CYCLES + (head.exposed ? RING_SETTLE_CYCLES : 0);
      if (cycle >= deadline) begin
        void'(ring_flight.pop_front());
        if (!head.exposed)
          report_error($sformatf("ring cycle %0d: frame to %02h sent in ring cycle %0d did not return",
                                 cycle, head.address, head.sent));
        else
          $display("ring frame to %02h lost to a ring reset", head.address);
        ring_complete(16'h0000, 1'b1);
      end
    end
  endtask

  // Ring clock domain
  task automatic start_ring_reset();
    ring_reset_begin = ring_now;
    ring_reset_end = ring_now + ring_reset_requests.pop_front();
    if (power_up_minimum && ring_check_from > ring_now + SYNC_CYCLES)
      ring_check_from = ring_now + SYNC_CYCLES;
    foreach (ring_flight[i])
      ring_flight[i].exposed = 1'b1;
  endtask

  always @(posedge ring_clk) begin
    ring_frame_t frame;

    watch_ring(ring_now);
    ring_now++;

    if (ring_reset_requests.size() > 0 && ring_now >= ring_reset_end)
      start_ring_reset();
    ring_reset_next = !(ring_now >= ring_reset_begin && ring_now < ring_reset_end);

    // Frames go out with one idle word between them, which the node needs to delimit frames.
    ring_valid_next = 1'b0;
    ring_word_next = '0;
    case (ring_phase)
      1: begin
        ring_valid_next = 1'b1;
        ring_word_next = ring_data_word;
        ring_phase = 2;
      end
      2:
        ring_phase = 0;
      default:
        if (ring_queue.size() > 0 && !holding && ring_now >= ring_reset_end + RING_SETTLE_CYCLES) begin
          frame = ring_queue.pop_front();
          frame.sent = ring_now;
          ring_flight.push_back(frame);
          ring_valid_next = 1'b1;
          ring_word_next = {frame.write, frame.hops, frame.address};
          ring_data_word = frame.write ? frame.data : 16'h0000;
          ring_phase = 1;
        end
    endcase
  end

  always @(negedge ring_clk) begin
    // A power-up ring reset may start here, so that ring_rst_n falls on the first ring_clk edge
    // after rst_n when that edge is a falling one.
    if (power_up_minimum && !rst_n && ring_reset_requests.size() > 0 && ring_now >= ring_reset_end) begin
      start_ring_reset();
      ring_reset_next = 1'b0;
    end
    ring_rst_n <= ring_reset_next;
    ring_in_valid <= ring_valid_next;
    ring_in_data <= ring_word_next;
  end

endmodule

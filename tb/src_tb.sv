// Self-checking testbench of src_top, driven by the programs in tests/cases
module src_tb;

  localparam int TRACKS = 32;
  localparam int BEATS = 256;
  localparam int MAX_SEGMENTS = 32;
  localparam int MAX_FRAMES = 96;
  localparam int MAX_PROFILES = 128;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_ERRORS = 40;
  localparam int CAPTURE_BOUND = 300;
  localparam int WAIT_LIMIT = 50000;
  localparam int REG_WAIT_LIMIT = 400;
  localparam int FB_READY_LOW_LIMIT = 24;
  localparam realtime REG_PERIOD_NS = 10.0;
  localparam int FIELD_BUDGET_PS = 5000;
  localparam int RACE_EDGES = 4;

  // program opcodes, as written by model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_CAPTURE = 8'h04;
  localparam logic [7:0] OP_CAPTURE_WAIT = 8'h05;
  localparam logic [7:0] OP_CAPTURE_DONE = 8'h06;
  localparam logic [7:0] OP_CLOSE_MARK = 8'h07;
  localparam logic [7:0] OP_EXPECT = 8'h08;
  localparam logic [7:0] OP_WAIT_FRAME = 8'h09;
  localparam logic [7:0] OP_WAIT_BEAT = 8'h0A;
  localparam logic [7:0] OP_READY = 8'h0B;
  localparam logic [7:0] OP_FEEDBACK = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET = 8'h0D;
  localparam logic [7:0] OP_REG_RESET = 8'h0E;
  localparam logic [7:0] OP_DELAY = 8'h0F;
  localparam logic [7:0] OP_LATENCY_ARM = 8'h10;
  localparam logic [7:0] OP_LATENCY_CHECK = 8'h11;
  localparam logic [7:0] OP_FIGURE = 8'h12;
  localparam logic [7:0] OP_RESET_WRITE = 8'h13;
  localparam logic [7:0] OP_STEP = 8'h14;
  localparam logic [7:0] OP_IN_FRAME = 8'h15;
  localparam logic [7:0] OP_PASSES = 8'h16;
  localparam logic [7:0] OP_RACE = 8'h17;
  localparam logic [7:0] OP_PORT_RESET_WRITE = 8'h18;
  localparam logic [7:0] OP_READ_EITHER = 8'h19;
  localparam logic [7:0] OP_BOTH_RESETS = 8'h1A;
  localparam logic [7:0] OP_PORT_RESET_HELD = 8'h1B;
  localparam logic [7:0] OP_PORT_RESET_ACKED = 8'h1C;
  localparam logic [7:0] OP_EXPECT_EITHER = 8'h1D;
  localparam logic [7:0] OP_PORT_RESET_RACE = 8'h1E;
  localparam logic [7:0] OP_LATE_FIELDS = 8'h1F;
  localparam logic [7:0] OP_CORE_RESET_RACE = 8'h20;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_HOLD = 3;
  localparam int READY_BURSTS = 4;
  localparam int READY_LOW = 5;

  // where OP_PORT_RESET_WRITE places the register-port reset
  localparam int PORT_AT_REQUEST = 1;
  localparam int PORT_AT_ACK = 2;
  localparam int PORT_AT_RELEASE = 3;
  localparam int PORT_AFTER = 4;
  localparam int PORT_BEFORE_ACK = 5;

  // release orders of OP_BOTH_RESETS
  localparam int RELEASE_TOGETHER = 0;
  localparam int RELEASE_PORT_FIRST = 1;
  localparam int RELEASE_CORE_FIRST = 2;

  localparam logic [31:0] NO_CLOSE = 32'hFFFF_FFFF;
  localparam logic [9:0] STATUS_ADDR = 10'h004;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [31:0]  det_valid = '0;
  logic [511:0] det_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_last;
  logic [511:0] out_data;
  logic         fb_valid = 1'b0;
  logic         fb_ready;
  logic [15:0]  fb_data = '0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  src_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .det_valid(det_valid),
    .det_data(det_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .out_data(out_data),
    .fb_valid(fb_valid),
    .fb_ready(fb_ready),
    .fb_data(fb_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [511:0] segments [MAX_SEGMENTS * BEATS];
  logic [511:0] frames [MAX_FRAMES * BEATS];
  logic [31:0]  profiles [MAX_PROFILES * 2 * TRACKS];
  logic [31:0]  program_words [MAX_WORDS];

  // run state
  string   test_name;
  real     period_ns = 0.8888;
  int      errors = 0;
  int      step = 0;
  int      pc = 0;
  longint  cycle = 0;
  realtime clk_edge_ns = 0.0;
  realtime clk_period_seen_ns = 0.0;
  bit      checking = 1'b0;

  // clocks, with reg_clk at an odd phase so that no edge meets a clk edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    real phase_ns;
    if (!$value$plusargs("reg_phase_ns=%f", phase_ns)) phase_ns = 3.217;
    #(phase_ns);
    forever #5.0 reg_clk = ~reg_clk;
  end

  // errors
  task automatic fail(input string text);
    errors++;
    $display("ERROR [%s step %0d, cycle %0d] %s", test_name, step, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic abort(input string text);
    errors++;
    $display("ERROR [%s step %0d, cycle %0d] %s", test_name, step, cycle, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // expected frames
  // alt is a second frame that the replay may send instead, or -1
  typedef struct {
    int frame;
    bit cut;
    int alt;
  } expect_t;

  expect_t expected[$];
  int      head_beats = 0;
  longint  head_first = 0;
  bit      head_stalled = 1'b0;
  int      frames_done = 0;
  int      replay_cycles_max = 0;

  // latency of a commanded replay
  bit      latency_armed = 1'b0;
  bit      latency_req_seen = 1'b0;
  bit      latency_done = 1'b0;
  longint  latency_req_cycle = 0;
  int      latency_result = 0;

  // out_ready modes
  int      ready_mode = READY_ALWAYS;
  int      ready_param = 0;
  bit      hold_armed = 1'b0;
  int      hold_left = 0;

  // core domain monitor
  int           rst_low = 0;
  bit           rst_n_seen = 1'b0;
  bit           stall_seen = 1'b0;
  logic         last_seen;
  logic [511:0] data_seen;

  task automatic compare_beat(input int frame, input int beat);
    logic [511:0] want;
    int           shown;
    want = frames[frame * BEATS + beat];
    if (out_data !== want) begin
      shown = 0;
      for (int s = 0; s < 2 * TRACKS; s++) begin
        if (out_data[8*s +: 8] !== want[8*s +: 8] && shown < 4) begin
          fail($sformatf("frame %0d beat %0d track %0d position %0d: got %02h, expected %02h",
                         frame, beat, s / 2, 2 * beat + s % 2, out_data[8*s +: 8], want[8*s +: 8]));
          shown++;
        end
      end
    end
    if (out_last !== (beat == BEATS - 1)) begin
      fail($sformatf("frame %0d beat %0d: out_last %0b", frame, beat, out_last));
    end
  endtask

  // A replay that may send either of two frames. Every beat must belong to
  // the frame that all earlier beats matched, so a frame that changes weight
  // set part way fails at the beat where it changes.
  bit either_first = 1'b1;
  bit either_second = 1'b1;
  bit either_failed = 1'b0;

  task automatic compare_either(input int first, input int second, input int beat);
    logic [511:0] want_first;
    logic [511:0] want_second;
    bit           now_first;
    bit           now_second;
    int           shown;
    want_first = frames[first * BEATS + beat];
    want_second = frames[second * BEATS + beat];
    now_first = out_data === want_first;
    now_second = out_data === want_second;
    if (beat == 0) begin
      either_first = 1'b1;
      either_second = 1'b1;
      either_failed = 1'b0;
    end
    if (!either_failed && !(either_first && now_first) && !(either_second && now_second)) begin
      either_failed = 1'b1;
      if (now_first || now_second) begin
        fail($sformatf("frame %0d or %0d beat %0d: a mix, this beat is of frame %0d and an earlier one is not",
                       first, second, beat, now_first ? first : second));
      end else begin
        fail($sformatf("frame %0d or %0d beat %0d: of neither frame", first, second, beat));
        shown = 0;
        for (int s = 0; s < 2 * TRACKS && shown < 4; s++) begin
          if (out_data[8*s +: 8] !== want_first[8*s +: 8] && out_data[8*s +: 8] !== want_second[8*s +: 8]) begin
            $display("  track %0d position %0d: got %02h, expected %02h or %02h", s / 2, 2 * beat + s % 2,
                     out_data[8*s +: 8], want_first[8*s +: 8], want_second[8*s +: 8]);
            shown++;
          end
        end
      end
    end
    either_first &= now_first;
    either_second &= now_second;
    if (out_last !== (beat == BEATS - 1)) begin
      fail($sformatf("frame %0d or %0d beat %0d: out_last %0b", first, second, beat, out_last));
    end
    if (beat == BEATS - 1 && !either_failed) begin
      $display("frame %0d of %0d or %0d", either_first ? first : second, first, second);
    end
  endtask

  // placement of a race between a register write and a feedback beat
  bit      race_armed = 1'b0;
  longint  race_request_edge = 0;
  longint  race_beat_edge = 0;

  always @(posedge clk) begin
    cycle++;
    clk_period_seen_ns = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;

    if (race_armed) begin
      if (reg_req && race_request_edge == 0) race_request_edge = cycle;
      if (fb_valid && fb_ready === 1'b1 && race_beat_edge == 0) race_beat_edge = cycle;
    end

    if (!rst_n) begin
      rst_low++;
    end else begin
      rst_low = 0;
    end

    if (checking) begin
      // a request's first edge, for the replay latency
      if (latency_armed && !latency_req_seen && reg_req) begin
        latency_req_seen = 1'b1;
        latency_req_cycle = cycle;
      end

      // no transfer while the core is in reset
      if (rst_low >= 4) begin
        if (out_valid !== 1'b0) fail("out_valid during core reset");
        if (fb_ready !== 1'b0) fail("fb_ready during core reset");
      end

      // a stalled beat holds
      if (stall_seen && rst_n && rst_n_seen) begin
        if (out_valid !== 1'b1) begin
          fail("out_valid fell while out_ready was low");
        end else if (out_data !== data_seen || out_last !== last_seen) begin
          fail("out_data or out_last changed while out_ready was low");
        end
      end

      if (expected.size() > 0 && head_beats > 0 && !out_ready) begin
        head_stalled = 1'b1;
      end

      // beats that move
      if (out_valid === 1'b1 && out_ready) begin
        if (expected.size() == 0) begin
          fail("a beat with no replay expected");
        end else begin
          if (expected[0].alt < 0) begin
            compare_beat(expected[0].frame, head_beats);
          end else begin
            compare_either(expected[0].frame, expected[0].alt, head_beats);
          end
          if (head_beats == 0) begin
            head_first = cycle;
            head_stalled = 1'b0;
            if (latency_armed && latency_req_seen) begin
              latency_result = int'(cycle - latency_req_cycle);
              latency_armed = 1'b0;
              latency_done = 1'b1;
            end
          end
          if (hold_armed && head_beats == ready_param[31:16]) begin
            hold_armed = 1'b0;
            hold_left = ready_param[15:0];
          end
          head_beats++;
          if (head_beats == BEATS) begin
            if (!head_stalled) begin
              if (cycle - head_first + 1 != BEATS) begin
                fail($sformatf("replay took %0d cycles with out_ready held at 1",
                               cycle - head_first + 1));
              end
              if (int'(cycle - head_first + 1) > replay_cycles_max) begin
                replay_cycles_max = int'(cycle - head_first + 1);
              end
            end
            void'(expected.pop_front());
            head_beats = 0;
            frames_done++;
          end
        end
      end

      // a core reset ends every replay in flight
      if (rst_n && !rst_n_seen) begin
        foreach (expected[i]) begin
          if (!expected[i].cut) fail($sformatf("frame %0d cut by a core reset", expected[i].frame));
        end
        expected.delete();
        head_beats = 0;
      end
    end

    stall_seen = out_valid === 1'b1 && !out_ready;
    data_seen = out_data;
    last_seen = out_last;
    rst_n_seen = rst_n;
  end

  // out_ready
  always @(posedge clk) begin
    #0.1;
    case (ready_mode)
      READY_RANDOM: out_ready <= $urandom_range(99) < ready_param;
      READY_TOGGLE: out_ready <= !out_ready;
      READY_HOLD: begin
        if (hold_left > 0) begin
          out_ready <= 1'b0;
          hold_left--;
        end else begin
          out_ready <= 1'b1;
        end
      end
      READY_BURSTS: begin
        if (hold_left > 0) begin
          out_ready <= 1'b0;
          hold_left--;
        end else if ($urandom_range(99) < 4) begin
          out_ready <= 1'b0;
          hold_left = $urandom_range(ready_param, 1);
        end else begin
          out_ready <= 1'b1;
        end
      end
      READY_LOW: out_ready <= 1'b0;
      default: out_ready <= 1'b1;
    endcase
  end

  // register port checks
  int   reg_rst_low = 0;
  logic ack_seen = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rst_low++;
    end else begin
      reg_rst_low = 0;
    end
    if (checking) begin
      if (reg_rst_low >= 4 && reg_ack !== 1'b0) fail("reg_ack during register-port reset");
      if (reg_ack === 1'b1 && !ack_seen && !reg_req && reg_rst_n) fail("reg_ack rose with no request");
    end
    ack_seen = reg_ack === 1'b1;
  end

  // reg_ack against reg_rst_n at every change of either, while a step asks
  // for it. The check waits one time step, so that a reg_ack that falls
  // with the reset through gates has settled.
  bit    port_reset_strict = 1'b0;
  string port_reset_case = "";

  always @(reg_ack or reg_rst_n) begin
    if (port_reset_strict) begin
      #0.001;
      if (checking && reg_rst_n === 1'b0 && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack %b while reg_rst_n is low, %s", reg_ack, port_reset_case));
      end
    end
  end

  // register master
  bit      start_now = 1'b0;
  longint  last_ack_cycle = 0;
  longint  last_req_cycle = 0;

  task automatic scramble();
    reg_we = 1'($urandom);
    reg_addr = 10'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic raise_request(input logic we, input logic [9:0] addr, input logic [31:0] wdata);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    last_req_cycle = cycle;
  endtask

  task automatic wait_ack(input logic level, output logic [31:0] rdata);
    int count;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
      if (count > REG_WAIT_LIMIT) abort($sformatf("reg_ack stuck at %0b", !level));
    end while (reg_ack !== level);
    rdata = reg_rdata;
    if (level) last_ack_cycle = cycle;
  endtask

  task automatic release_request(input logic [31:0] rdata, input logic check_read);
    logic [31:0] ignored;
    int          count;
    #0.2;
    reg_req = 1'b0;
    scramble();
    count = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b1) break;
      if (check_read && reg_rdata !== rdata) fail("reg_rdata changed while reg_ack was high");
      count++;
      if (count > REG_WAIT_LIMIT) abort("reg_ack stuck at 1");
    end
  endtask

  task automatic reg_access(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    if (start_now) begin
      start_now = 1'b0;
    end else begin
      @(posedge reg_clk);
      #0.2;
    end
    raise_request(we, addr, wdata);
    wait_ack(1'b1, rdata);
    release_request(rdata, !we);
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, addr, wdata, ignored);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata);
  endtask

  // detector driver
  bit      det_busy = 1'b0;
  longint  close_cycle = 0;
  bit      close_known = 1'b0;

  task automatic junk_detectors();
    for (int k = 0; k < 16; k++) det_data[32*k +: 32] = $urandom;
  endtask

  task automatic run_stimulus(input int segment, input int profile, input logic [31:0] close_rel);
    int     start [TRACKS];
    int     count [TRACKS];
    int     pause_at [TRACKS];
    int     pause_len [TRACKS];
    int     next [TRACKS];
    int     arrival [TRACKS];
    int     span;
    int     r;
    longint origin;
    logic [31:0] valid;
    logic [511:0] data;
    logic [511:0] word;

    span = -1;
    for (int t = 0; t < TRACKS; t++) begin
      start[t] = int'(profiles[profile * 2 * TRACKS + 2 * t][31:16]);
      count[t] = int'(profiles[profile * 2 * TRACKS + 2 * t][15:0]);
      pause_at[t] = int'(profiles[profile * 2 * TRACKS + 2 * t + 1][31:16]);
      pause_len[t] = int'(profiles[profile * 2 * TRACKS + 2 * t + 1][15:0]);
      next[t] = 0;
      arrival[t] = start[t];
      if (count[t] > 0) begin
        r = start[t] + count[t] - 1 + (count[t] - 1 >= pause_at[t] ? pause_len[t] : 0);
        if (r > span) span = r;
      end
    end

    @(posedge clk);
    origin = cycle + 1;
    if (close_rel != NO_CLOSE) begin
      close_cycle = origin + longint'(close_rel);
      close_known = 1'b1;
    end

    for (r = 0; r <= span; r++) begin
      #0.1;
      valid = '0;
      data = det_data;
      for (int t = 0; t < TRACKS; t++) begin
        if (next[t] < count[t] && arrival[t] == r) begin
          word = segments[segment * BEATS + (next[t] % BEATS)];
          valid[t] = 1'b1;
          data[16*t +: 16] = next[t] < BEATS ? word[16*t +: 16] : ~word[16*t +: 16];
          next[t]++;
          arrival[t] = start[t] + next[t] + (next[t] >= pause_at[t] ? pause_len[t] : 0);
        end else begin
          data[16*t +: 16] = 16'($urandom);
        end
      end
      det_valid = valid;
      det_data = data;
      @(posedge clk);
    end
    #0.1;
    det_valid = '0;
    junk_detectors();
    det_busy = 1'b0;
  endtask

  // program access
  function automatic logic [31:0] word_at(input int index);
    if (index >= MAX_WORDS) return 32'h0;
    return program_words[index];
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // reset helpers
  task automatic hold_core_reset(input int count, input bit junk);
    for (int k = 0; k < count; k++) begin
      @(posedge clk);
      #0.15;
      if (junk && k >= 3 && k < count - 1) begin
        fb_valid = 1'b1;
        fb_data = 16'($urandom);
        if (!det_busy) begin
          det_valid = $urandom;
          junk_detectors();
        end
      end else if (junk) begin
        fb_valid = 1'b0;
        if (!det_busy) det_valid = '0;
      end
    end
    fb_valid = 1'b0;
    if (!det_busy) det_valid = '0;
  endtask

  task automatic core_reset(input int count, input bit with_access);
    @(posedge clk);
    #0.15;
    rst_n = 1'b0;
    hold_core_reset(count, 1'b1);
    if (with_access) begin
      @(posedge reg_clk);
      #0.2;
      rst_n = 1'b1;
      start_now = 1'b1;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  task automatic reg_reset(input int count, input bit with_access, input bit inflight,
                           input logic [9:0] addr, input logic [31:0] wdata);
    @(posedge reg_clk);
    #0.2;
    if (inflight) begin
      raise_request(1'b1, addr, wdata);
      @(posedge reg_clk);
      #0.2;
    end
    reg_rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    #0.2;
    reg_req = 1'b0;
    scramble();
    repeat (count) @(posedge reg_clk);
    #0.2;
    reg_rst_n = 1'b1;
    if (with_access) begin
      start_now = 1'b1;
    end else begin
      repeat (2) @(posedge reg_clk);
      #0.2;
    end
  endtask

  // a write with a core reset in one phase of its handshake
  task automatic reset_write(input int phase, input logic [9:0] addr, input logic [31:0] wdata,
                             input int count);
    logic [31:0] ignored;
    @(posedge reg_clk);
    #0.2;
    case (phase)
      1: begin
        rst_n = 1'b0;
        raise_request(1'b1, addr, wdata);
        fork
          begin
            hold_core_reset(count, 1'b1);
            rst_n = 1'b1;
          end
        join_none
        do begin
          @(posedge reg_clk);
          if (reg_ack === 1'b1 && !rst_n) fail("reg_ack rose while the core was in reset");
        end while (reg_ack !== 1'b1);
        last_ack_cycle = cycle;
        release_request(ignored, 1'b0);
      end
      2: begin
        raise_request(1'b1, addr, wdata);
        wait_ack(1'b1, ignored);
        #0.2;
        rst_n = 1'b0;
        fork
          begin
            hold_core_reset(count, 1'b0);
            rst_n = 1'b1;
          end
        join_none
        // keep the request up past the reset, as a slow master may
        wait (rst_n === 1'b1);
        repeat (3) @(posedge reg_clk);
        release_request(ignored, 1'b0);
      end
      3: begin
        raise_request(1'b1, addr, wdata);
        wait_ack(1'b1, ignored);
        #0.2;
        reg_req = 1'b0;
        scramble();
        @(posedge reg_clk);
        if (reg_ack !== 1'b1) $display("note: reg_ack fell one edge after reg_req in phase 3");
        #0.2;
        rst_n = 1'b0;
        fork
          begin
            hold_core_reset(count, 1'b0);
            rst_n = 1'b1;
          end
        join_none
        wait_ack(1'b0, ignored);
      end
      default: begin
        raise_request(1'b1, addr, wdata);
        wait_ack(1'b1, ignored);
        release_request(ignored, 1'b0);
        @(posedge reg_clk);
        #0.2;
        rst_n = 1'b0;
        hold_core_reset(count, 1'b1);
        @(posedge reg_clk);
        #0.2;
        rst_n = 1'b1;
        start_now = 1'b1;
      end
    endcase
    wait (rst_n === 1'b1);
  endtask

  // a write with a register-port reset in one phase of its handshake
  task automatic port_reset_write(input int phase, input logic [9:0] addr, input logic [31:0] wdata,
                                  input int count);
    logic [31:0] ignored;
    @(posedge reg_clk);
    #0.2;
    case (phase)
      PORT_AT_REQUEST: begin
        reg_rst_n = 1'b0;
        raise_request(1'b1, addr, wdata);
      end
      PORT_AT_ACK: begin
        raise_request(1'b1, addr, wdata);
        wait_ack(1'b1, ignored);
        #0.2;
        reg_rst_n = 1'b0;
      end
      PORT_AT_RELEASE: begin
        raise_request(1'b1, addr, wdata);
        wait_ack(1'b1, ignored);
        #0.2;
        reg_req = 1'b0;
        scramble();
        @(posedge reg_clk);
        if (reg_ack !== 1'b1) $display("note: reg_ack fell one edge after reg_req in phase 3");
        #0.2;
        reg_rst_n = 1'b0;
      end
      PORT_AFTER: begin
        raise_request(1'b1, addr, wdata);
        wait_ack(1'b1, ignored);
        release_request(ignored, 1'b0);
        @(posedge reg_clk);
        #0.2;
        reg_rst_n = 1'b0;
      end
      PORT_BEFORE_ACK: begin
        // The reset falls half a reg_clk period after the request, before reg_ack can rise.
        raise_request(1'b1, addr, wdata);
        #(REG_PERIOD_NS / 2.0);
        reg_rst_n = 1'b0;
      end
      default: abort($sformatf("unknown register-port reset phase %0d", phase));
    endcase

    // the master abandons the request
    repeat (2) @(posedge reg_clk);
    #0.2;
    reg_req = 1'b0;
    scramble();
    repeat (count) @(posedge reg_clk);
    #0.2;
    reg_rst_n = 1'b1;
    start_now = 1'b1;
  endtask

  // A request raised raise_edge reg_clk edges after the register-port reset
  // falls and kept high as the reset ends. The port must take it as new and
  // acknowledge it after the reset, never during it.
  task automatic port_reset_held(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                                 input int raise_edge, input int count, output logic [31:0] rdata);
    if (count < 4 || raise_edge >= count) abort("held request: the register-port reset is too short");
    @(posedge reg_clk);
    #0.2;
    reg_rst_n = 1'b0;
    if (raise_edge == 0) raise_request(we, addr, wdata);
    for (int edge_count = 1; edge_count <= count; edge_count++) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack rose during the register-port reset");
      #0.2;
      if (edge_count == raise_edge) raise_request(we, addr, wdata);
    end
    reg_rst_n = 1'b1;
    wait_ack(1'b1, rdata);
    release_request(rdata, !we);
  endtask

  // A request that reg_ack has answered as the register-port reset falls,
  // kept high as the reset ends. The port must drop reg_ack during the reset
  // and take the request as new after it. The feedback beats go out while
  // the reset is low, so that a second access shows in FB_DROP_COUNT.
  task automatic port_reset_acked(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                                  input int count, input int first_beat, input int beats,
                                  output logic [31:0] first_rdata, output logic [31:0] rdata);
    bit held;
    bit ack_fell;
    if (count < 4) abort("acknowledged request: the register-port reset is too short");
    @(posedge reg_clk);
    #0.2;
    raise_request(we, addr, wdata);
    wait_ack(1'b1, first_rdata);
    #0.2;
    reg_rst_n = 1'b0;

    held = 1'b0;
    ack_fell = 1'b0;
    fork
      begin
        repeat (count) begin
          @(posedge reg_clk);
          if (reg_ack !== 1'b1) ack_fell = 1'b1;
          else if (ack_fell) fail("reg_ack rose again during the register-port reset");
        end
        held = 1'b1;
      end
      begin
        if (beats > 0) send_feedback(first_beat, beats);
        if (held) abort("acknowledged request: the beats outlasted the register-port reset");
      end
    join
    if (reg_ack !== 1'b0) fail("reg_ack still high at the end of the register-port reset");
    #0.2;
    reg_rst_n = 1'b1;

    wait_ack(1'b1, rdata);
    release_request(rdata, !we);
  endtask

  // A request with the register-port reset falling delay_ps after it, held
  // for count reg_clk edges. The master keeps the request up until the reset
  // and lowers it during the reset, and the next access starts as the reset
  // ends. answered tells whether reg_ack was high as the reset fell, and
  // rdata is the read data it showed then.
  task automatic port_reset_race(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                                 input int delay_ps, input int count,
                                 output bit answered, output logic [31:0] rdata);
    if (count < 4) abort("register-port reset race: the reset is too short");
    start_now = 1'b0;
    @(posedge reg_clk);
    #0.2;
    raise_request(we, addr, wdata);
    port_reset_case = $sformatf("reset %0d ps after the request of a %0s", delay_ps, we ? "write" : "read");
    #(delay_ps / 1000.0);
    answered = reg_ack === 1'b1;
    rdata = reg_rdata;
    port_reset_strict = 1'b1;
    reg_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= count; edge_count++) begin
      @(posedge reg_clk);
      #0.2;
      if (edge_count == 2) begin
        reg_req = 1'b0;
        scramble();
      end
    end
    reg_rst_n = 1'b1;
    port_reset_strict = 1'b0;
    start_now = 1'b1;
  endtask

  // reg_req launched at a reg_clk edge and the other three fields lag_ps
  // later, within the port's input budget. Until then the pins carry the
  // decoy fields, as a master would leave them from its last access.
  task automatic late_fields(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                             input int lag_ps, input int idle, input logic decoy_we,
                             input logic [9:0] decoy_addr, input logic [31:0] decoy_wdata,
                             output logic [31:0] rdata);
    if (lag_ps < 0 || lag_ps >= FIELD_BUDGET_PS) abort($sformatf("late fields: lag of %0d ps", lag_ps));
    start_now = 1'b0;
    @(posedge reg_clk);
    #0.2;
    reg_we = decoy_we;
    reg_addr = decoy_addr;
    reg_wdata = decoy_wdata;
    repeat (idle + 1) @(posedge reg_clk);
    // One time step after the launch edge, so that a reg_clk register cannot
    // take the request at the edge that launches it.
    #0.001;
    reg_req = 1'b1;
    last_req_cycle = cycle;
    if (lag_ps > 1) #((lag_ps - 1) / 1000.0);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    wait_ack(1'b1, rdata);
    release_request(rdata, !we);
  endtask

  // A write with the core reset falling edges clk cycles after the first clk
  // edge at which its request is high, held for count cycles. The master
  // runs the handshake as usual, and reg_ack may rise during the reset.
  // Returns the times at which reg_ack rose and rst_n fell.
  task automatic core_reset_race(input logic [9:0] addr, input logic [31:0] wdata, input int edges,
                                 input int count, output realtime ack_ns, output realtime fall_ns);
    logic [31:0] ignored;
    realtime     rise_ns;
    realtime     low_ns;
    start_now = 1'b0;
    @(posedge reg_clk);
    #0.2;
    raise_request(1'b1, addr, wdata);
    fork
      begin
        wait_ack(1'b1, ignored);
        release_request(ignored, 1'b0);
      end
      begin
        @(posedge reg_ack);
        rise_ns = $realtime;
      end
      begin
        @(posedge clk);
        repeat (edges) @(posedge clk);
        #0.15;
        rst_n = 1'b0;
        low_ns = $realtime;
        hold_core_reset(count, 1'b1);
        rst_n = 1'b1;
      end
    join
    ack_ns = rise_ns;
    fall_ns = low_ns;
  endtask

  // detector and feedback junk while the core is in reset
  bit junk_on = 1'b0;

  task automatic junk_while_on();
    repeat (3) @(posedge clk);
    while (junk_on) begin
      #0.15;
      fb_valid = 1'b1;
      fb_data = 16'($urandom);
      if (!det_busy) begin
        det_valid = $urandom;
        junk_detectors();
      end
      @(posedge clk);
    end
    #0.15;
    fb_valid = 1'b0;
    if (!det_busy) det_valid = '0;
  endtask

  // Both resets fall as a write is raised. The master drops the request two
  // reg_clk edges before the port reset ends, so with the core released
  // first the core runs for a while with the request high and the port in
  // reset. The access of the next instruction starts at the later release.
  task automatic both_resets(input int order, input int count, input logic [9:0] addr,
                             input logic [31:0] wdata);
    int core_release;
    int port_release;
    port_release = count;
    case (order)
      RELEASE_TOGETHER: core_release = count;
      RELEASE_PORT_FIRST: core_release = count + 3;
      RELEASE_CORE_FIRST: core_release = 2;
      default: abort($sformatf("unknown release order %0d", order));
    endcase
    if (count < 5) abort("both resets: the port reset is too short");

    @(posedge reg_clk);
    #0.2;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    raise_request(1'b1, addr, wdata);
    junk_on = 1'b1;
    fork
      junk_while_on();
    join_none

    for (int edge_count = 1; rst_n === 1'b0 || reg_rst_n === 1'b0; edge_count++) begin
      @(posedge reg_clk);
      #0.2;
      if (edge_count == core_release - 1) junk_on = 1'b0;
      if (edge_count == port_release - 2) begin
        reg_req = 1'b0;
        scramble();
      end
      if (edge_count == core_release) rst_n = 1'b1;
      if (edge_count == port_release) reg_rst_n = 1'b1;
    end
    start_now = 1'b1;
  endtask

  // feedback link
  task automatic send_feedback(input int first, input int count);
    int gap;
    int waited;
    for (int k = 0; k < count; k++) begin
      gap = int'(word_at(first + k)[23:16]);
      if (k == 0 && gap < 4) gap = 4;
      repeat (gap) @(posedge clk);
      #0.1;
      fb_valid = 1'b1;
      fb_data = word_at(first + k)[15:0];
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited == FB_READY_LOW_LIMIT + 1) fail("fb_ready low for more than 24 cycles");
        if (waited > 1000) abort("fb_ready stuck at 0");
      end while (fb_ready !== 1'b1);
      #0.1;
      fb_valid = 1'b0;
      fb_data = 16'($urandom);
    end
  endtask

  // The write's request rises at the RACE_EDGES-th reg_clk edge from now, so
  // the clk edge that first samples it is known in advance and the beat can
  // be placed before it as well as after it.
  task automatic race(input int lead, input logic [9:0] addr, input logic [31:0] wdata,
                      input logic [15:0] beat);
    realtime request_ns;
    longint  request_edge;
    longint  beat_edge;

    @(posedge reg_clk);
    #0.2;
    request_ns = $realtime + RACE_EDGES * REG_PERIOD_NS;
    request_edge = cycle + longint'($floor((request_ns - clk_edge_ns) / clk_period_seen_ns)) + 1;
    beat_edge = request_edge - lead;
    if (beat_edge <= cycle + 1) abort($sformatf("race lead %0d is too long", lead));
    race_request_edge = 0;
    race_beat_edge = 0;
    race_armed = 1'b1;

    fork
      begin
        repeat (RACE_EDGES - 1) @(posedge reg_clk);
        reg_write(addr, wdata);
      end
      begin
        do begin
          @(posedge clk);
          #0.1;
        end while (cycle < beat_edge - 1);
        fb_valid = 1'b1;
        fb_data = beat;
        @(posedge clk);
        #0.1;
        fb_valid = 1'b0;
        fb_data = 16'($urandom);
      end
    join
    race_armed = 1'b0;

    $display("race lead %0d: beat taken at cycle %0d", lead, race_beat_edge);
    if (race_beat_edge != beat_edge || race_request_edge != request_edge) begin
      fail($sformatf("race lead %0d: beat taken at edge %0d and request seen at %0d, planned %0d and %0d",
                     lead, race_beat_edge, race_request_edge, beat_edge, request_edge));
    end
  endtask

  // capture completion, polled through STATUS
  task automatic capture_done(input int reads);
    logic [31:0] status;
    longint      started;
    for (int k = 0; k < reads; k++) begin
      started = cycle;
      reg_read(STATUS_ADDR, status);
      if (!status[8]) begin
        close_known = 1'b0;
        return;
      end
      if (close_known && started >= close_cycle + CAPTURE_BOUND) begin
        fail($sformatf("capture still open %0d cycles after it closed", started - close_cycle));
        close_known = 1'b0;
      end
    end
    abort("capture never completed");
  endtask

  task automatic wait_frames();
    int count;
    count = 0;
    while (expected.size() > 0) begin
      @(posedge clk);
      count++;
      if (count > WAIT_LIMIT) abort($sformatf("replay stuck after beat %0d", head_beats));
    end
  endtask

  task automatic wait_beat(input int beat);
    int count;
    count = 0;
    forever begin
      @(posedge clk);
      #0.05;
      if (expected.size() == 0) begin
        fail($sformatf("the replay ended before beat %0d was seen", beat));
        break;
      end
      if (head_beats > beat) break;
      count++;
      if (count > WAIT_LIMIT) abort($sformatf("beat %0d never came", beat));
    end
  endtask

  // program interpreter
  task automatic run_program();
    logic [31:0] word;
    logic [7:0]  op;
    logic [23:0] operand;
    logic [31:0] value;
    logic [31:0] first_value;
    int          count;
    bit          matched;
    bit          answered;
    logic [31:0] mask;
    logic [31:0] want;
    realtime     ack_ns;
    realtime     fall_ns;
    real         ack_lead;

    forever begin
      word = word_at(pc);
      op = word[31:24];
      operand = word[23:0];
      case (op)
        OP_END: return;
        OP_STEP: begin
          step = int'(operand);
          pc += 1;
        end
        OP_PASSES: begin
          if (int'(operand) != src_pkg::PASSES) begin
            abort($sformatf("the cases are for PASSES = %0d and src_pkg has %0d; run make cases",
                            operand, src_pkg::PASSES));
          end
          pc += 1;
        end
        OP_RACE: begin
          race(int'($signed(operand[7:0])), word_at(pc + 1)[9:0], word_at(pc + 2), word_at(pc + 3)[15:0]);
          pc += 4;
        end
        OP_WRITE: begin
          reg_write(operand[9:0], word_at(pc + 1));
          pc += 2;
        end
        OP_READ: begin
          reg_read(operand[9:0], value);
          if ((value & word_at(pc + 2)) !== word_at(pc + 1)) begin
            fail($sformatf("read 0x%03h: got %08h, expected %08h under mask %08h",
                           operand[9:0], value, word_at(pc + 1), word_at(pc + 2)));
          end
          pc += 3;
        end
        OP_READ_EITHER: begin
          reg_read(operand[9:0], value);
          if ((value & word_at(pc + 3)) !== word_at(pc + 1) && (value & word_at(pc + 3)) !== word_at(pc + 2)) begin
            fail($sformatf("read 0x%03h: got %08h, expected %08h or %08h under mask %08h",
                           operand[9:0], value, word_at(pc + 1), word_at(pc + 2), word_at(pc + 3)));
          end else begin
            $display("read 0x%03h: %08h, of %08h or %08h", operand[9:0], value,
                     word_at(pc + 1), word_at(pc + 2));
          end
          pc += 4;
        end
        OP_POLL: begin
          matched = 1'b0;
          for (int k = 0; k < int'(word_at(pc + 3)) && !matched; k++) begin
            reg_read(operand[9:0], value);
            matched = (value & word_at(pc + 1)) == word_at(pc + 2);
          end
          if (!matched) begin
            fail($sformatf("poll 0x%03h: still %08h", operand[9:0], value));
          end
          pc += 4;
        end
        OP_CAPTURE: begin
          if (det_busy) abort("a stimulus started while another runs");
          det_busy = 1'b1;
          begin
            // the forked call reads its arguments later, so they are copied here
            automatic int segment = int'(word_at(pc + 1));
            automatic int profile = int'(word_at(pc + 2));
            automatic logic [31:0] close_rel = word_at(pc + 3);
            fork
              run_stimulus(segment, profile, close_rel);
            join_none
          end
          pc += 4;
        end
        OP_CAPTURE_WAIT: begin
          wait (det_busy == 1'b0);
          pc += 1;
        end
        OP_CAPTURE_DONE: begin
          capture_done(int'(operand));
          pc += 1;
        end
        OP_CLOSE_MARK: begin
          close_cycle = last_ack_cycle;
          close_known = 1'b1;
          pc += 1;
        end
        OP_EXPECT: begin
          expected.push_back('{frame: int'(operand), cut: word_at(pc + 1)[0], alt: -1});
          pc += 2;
        end
        OP_EXPECT_EITHER: begin
          expected.push_back('{frame: int'(operand), cut: 1'b0, alt: int'(word_at(pc + 1))});
          pc += 2;
        end
        OP_WAIT_FRAME: begin
          wait_frames();
          pc += 1;
        end
        OP_WAIT_BEAT: begin
          wait_beat(int'(operand));
          pc += 1;
        end
        OP_IN_FRAME: begin
          if (expected.size() == 0) fail("the replay ended before this point");
          pc += 1;
        end
        OP_READY: begin
          ready_param = int'(word_at(pc + 1));
          hold_left = 0;
          hold_armed = int'(operand) == READY_HOLD;
          ready_mode = int'(operand);
          pc += 2;
        end
        OP_FEEDBACK: begin
          send_feedback(pc + 1, int'(operand));
          pc += 1 + int'(operand);
        end
        OP_CORE_RESET: begin
          core_reset(int'(operand[15:0]), operand[23]);
          pc += 1;
        end
        OP_REG_RESET: begin
          if (operand[22]) begin
            reg_reset(int'(operand[15:0]), operand[23], 1'b1, word_at(pc + 1)[9:0], word_at(pc + 2));
            pc += 3;
          end else begin
            reg_reset(int'(operand[15:0]), operand[23], 1'b0, 10'h0, 32'h0);
            pc += 1;
          end
        end
        OP_RESET_WRITE: begin
          reset_write(int'(operand[23:20]), operand[9:0], word_at(pc + 1), int'(word_at(pc + 2)));
          pc += 3;
        end
        OP_PORT_RESET_WRITE: begin
          port_reset_write(int'(operand[23:20]), operand[9:0], word_at(pc + 1), int'(word_at(pc + 2)));
          pc += 3;
        end
        OP_BOTH_RESETS: begin
          both_resets(int'(operand[21:20]), int'(operand[15:0]), word_at(pc + 1)[9:0], word_at(pc + 2));
          pc += 3;
        end
        OP_PORT_RESET_HELD: begin
          port_reset_held(operand[20], operand[9:0], word_at(pc + 1), int'(word_at(pc + 2)),
                          int'(word_at(pc + 3)), value);
          if (!operand[20] && value !== word_at(pc + 1)) begin
            fail($sformatf("read 0x%03h held across the register-port reset: got %08h, expected %08h",
                           operand[9:0], value, word_at(pc + 1)));
          end
          pc += 4;
        end
        OP_PORT_RESET_ACKED: begin
          port_reset_acked(operand[20], operand[9:0], word_at(pc + 1), int'(word_at(pc + 3)),
                           pc + 5, int'(word_at(pc + 4)), first_value, value);
          if (!operand[20] && first_value !== word_at(pc + 1)) begin
            fail($sformatf("read 0x%03h before the register-port reset: got %08h, expected %08h",
                           operand[9:0], first_value, word_at(pc + 1)));
          end
          if (!operand[20] && value !== word_at(pc + 2)) begin
            fail($sformatf("read 0x%03h taken again after the register-port reset: got %08h, expected %08h",
                           operand[9:0], value, word_at(pc + 2)));
          end
          pc += 5 + int'(word_at(pc + 4));
        end
        OP_PORT_RESET_RACE: begin
          port_reset_race(operand[20], operand[9:0], word_at(pc + 1), int'(word_at(pc + 5)),
                          int'(word_at(pc + 6)), answered, first_value);
          mask = word_at(pc + 4);
          if (!operand[20] && answered && (first_value & mask) !== (word_at(pc + 2) & mask)) begin
            fail($sformatf("read 0x%03h answered before the register-port reset: got %08h, expected %08h under mask %08h",
                           operand[9:0], first_value, word_at(pc + 2), mask));
          end
          reg_read(operand[9:0], value);
          if (!operand[20]) begin
            want = word_at(pc + 2);
          end else if (answered) begin
            want = word_at(pc + 3);
          end else begin
            want = (value & mask) === (word_at(pc + 3) & mask) ? word_at(pc + 3) : word_at(pc + 2);
          end
          if ((value & mask) !== (want & mask)) begin
            fail($sformatf("read 0x%03h after a register-port reset %0d ps into the %0s: got %08h, expected %08h under mask %08h",
                           operand[9:0], word_at(pc + 5), operand[20] ? "write" : "read", value, want, mask));
          end
          pc += 7;
        end
        OP_LATE_FIELDS: begin
          late_fields(operand[20], operand[9:0], word_at(pc + 1), int'(word_at(pc + 4)), int'(word_at(pc + 5)),
                      word_at(pc + 6)[20], word_at(pc + 6)[9:0], word_at(pc + 7), value);
          if (operand[20]) reg_read(operand[9:0], value);
          mask = word_at(pc + 3);
          if ((value & mask) !== (word_at(pc + 2) & mask)) begin
            fail($sformatf("%0s 0x%03h with the fields %0d ps after reg_req: read %08h, expected %08h under mask %08h",
                           operand[20] ? "write" : "read", operand[9:0], word_at(pc + 4), value,
                           word_at(pc + 2), mask));
          end
          pc += 8;
        end
        OP_CORE_RESET_RACE: begin
          core_reset_race(operand[9:0], word_at(pc + 1), int'(word_at(pc + 4)), int'(word_at(pc + 5)),
                          ack_ns, fall_ns);
          reg_read(operand[9:0], value);
          ack_lead = (ack_ns - fall_ns) / period_ns;
          if (ack_lead < -1.0) begin
            want = word_at(pc + 2);
          end else if (ack_lead > 2.0) begin
            want = word_at(pc + 3);
          end else begin
            want = value === word_at(pc + 3) ? word_at(pc + 3) : word_at(pc + 2);
          end
          $display("core reset %0d cycles after the request: reg_ack %.2f cycles after the fall, read %08h",
                   word_at(pc + 4), ack_lead, value);
          if (value !== want) begin
            fail($sformatf("read 0x%03h after a core reset %0d cycles into the write, reg_ack %.2f cycles after the fall: got %08h, expected %08h",
                           operand[9:0], word_at(pc + 4), ack_lead, value, want));
          end
          pc += 6;
        end
        OP_DELAY: begin
          wait_cycles(int'(operand));
          pc += 1;
        end
        OP_LATENCY_ARM: begin
          latency_done = 1'b0;
          latency_req_seen = 1'b0;
          latency_armed = 1'b1;
          pc += 1;
        end
        OP_LATENCY_CHECK: begin
          if (!latency_done) begin
            fail("no replay latency measured");
          end else begin
            $display("replay latency %0d cycles", latency_result);
            if (latency_result > int'(operand)) begin
              fail($sformatf("replay latency %0d cycles, limit %0d", latency_result, operand));
            end
          end
          pc += 1;
        end
        OP_FIGURE: begin
          $display("FIGURE replay_cycles %0d", replay_cycles_max);
          pc += 1;
        end
        default: abort($sformatf("unknown opcode %02h at word %0d", op, pc));
      endcase
    end
  endtask

  // run
  initial begin
    string path;
    longint limit;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cycles=%d", limit)) limit = 1000000;
    $readmemh("tests/cases/segments.hex", segments);
    $readmemh("tests/cases/frames.hex", frames);
    $readmemh("tests/cases/profiles.hex", profiles);
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, program_words);
    $display("test %s", test_name);

    fork
      begin
        wait (cycle >= limit);
        abort("watchdog: the run did not finish");
      end
    join_none

    // both resets at the start
    junk_detectors();
    repeat (6) @(posedge reg_clk);
    #0.2;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.15;
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    #0.2;
    checking = 1'b1;

    run_program();

    wait_cycles(50);
    if (expected.size() != 0) fail("frames still expected at the end");
    $display("%0d frames checked, %0d cycles", frames_done, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

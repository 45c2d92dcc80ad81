// Carpinus-NMS top-level testbench
`timescale 1ns/1ps

module carpinus_nms_tb;

  localparam int IN_DEPTH = 65536;
  localparam int OUT_DEPTH = 16384;
  localparam int RESET_EDGES = 4;
  localparam int READY_LIMIT = 300;
  localparam int IDLE_LIMIT = 100000;
  localparam int FRAME_BOUND = 36000;
  localparam int DRAIN_CYCLES = 1000;
  localparam int CYCLE_FIELD_MAX = 131071;
  localparam int LAST_TRACK = 31;
  localparam int DEFAULT_PERIOD_PS = 727;
  localparam logic [67:0] EMPTY_ENTRY = {68{1'b1}};

  // device ports
  logic         core_clk;
  logic         core_rst_n;
  logic         box_in_valid;
  logic         box_in_ready;
  logic [63:0]  box_in_data;
  logic         box_in_cmd;
  logic         obj_out_valid;
  logic         obj_out_ready;
  logic [63:0]  obj_out_data;
  logic         obj_out_status;
  logic [511:0] fbus_in_data;
  logic [31:0]  fbus_in_side;
  logic [511:0] fbus_out_data;
  logic [31:0]  fbus_out_side;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  carpinus_nms dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .box_in_valid   (box_in_valid),
    .box_in_ready   (box_in_ready),
    .box_in_data    (box_in_data),
    .box_in_cmd     (box_in_cmd),
    .obj_out_valid  (obj_out_valid),
    .obj_out_ready  (obj_out_ready),
    .obj_out_data   (obj_out_data),
    .obj_out_status (obj_out_status),
    .fbus_in_data   (fbus_in_data),
    .fbus_in_side   (fbus_in_side),
    .fbus_out_data  (fbus_out_data),
    .fbus_out_side  (fbus_out_side),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  string case_name;
  int seed;
  int stall;
  int reset_takes;
  real period_ns;
  int period_ps;

  // vectors
  logic [67:0] in_words [IN_DEPTH];
  logic [67:0] out_words [OUT_DEPTH];
  int in_count;
  int out_count;
  int frame_count;
  int reset_count;
  int cycle_bound;

  // stimulus state
  logic [63:0] random_state;
  int cycle;
  int in_ptr;
  int out_ptr;
  bit offering;
  int gap;
  int ready_burst;
  int last_take;
  bit in_reset;
  bit power_on;
  bit fall_pending;
  bit case_marker;
  bit take_at_reset;
  bit early_take;
  int reset_edges;
  bit waiting_ready;
  int release_cycle;
  int last_progress;
  int drain_left;

  // frame and east-port state
  bit in_frame;
  bit awaiting_status;
  int frame_start_cycle;
  int frame_end_cycle;
  int status_present_cycle;
  int word_waits;
  int last_track;
  int last_waits;
  int stall_cycles;
  bit hold_valid;
  logic [63:0] hold_data;
  logic hold_status;
  int frames_closed;
  int words_checked;
  int frame_cycles_max;

  // reset tallies
  bit east_meet;
  bit west_meet;
  int east_at_reset;
  int west_at_reset;
  int resets_done;
  int east_edge_words [1:2];
  int west_edge_words [1:2];
  int east_meets;
  int west_meets;
  realtime last_rise = 0;
  bit rise_seen = 0;

  // feature bus history, one and two edges back
  logic [543:0] bus_history_1;
  logic [543:0] bus_history_2;

  function automatic logic [63:0] next_random();
    logic [63:0] z;
    random_state = random_state + 64'h9e37_79b9_7f4a_7c15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  task automatic fail(input string message);
    $display("cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  function automatic string word_text(input logic [67:0] entry);
    return $sformatf("%0h_%016h", entry[67:64], entry[63:0]);
  endfunction

  function automatic int draw_gap();
    logic [63:0] r;
    r = next_random();
    if (r[5:0] == 0)
      return 20 + int'(r[13:8]);
    if (r[6])
      return 0;
    return 1 + int'(r[18:16]);
  endfunction

  // Wait in steps of constant length. After a delay computed at run time the
  // simulator computes the next value of every register in an extra step of
  // each cycle, which slows the runs by about a fifth.
  task automatic wait_ps(input int ps);
    repeat (ps >> 12)
      #4096ps;
    if (ps[11])
      #2048ps;
    if (ps[10])
      #1024ps;
    if (ps[9])
      #512ps;
    if (ps[8])
      #256ps;
    if (ps[7])
      #128ps;
    if (ps[6])
      #64ps;
    if (ps[5])
      #32ps;
    if (ps[4])
      #16ps;
    if (ps[3])
      #8ps;
    if (ps[2])
      #4ps;
    if (ps[1])
      #2ps;
    if (ps[0])
      #1ps;
  endtask

  // read and check the case files
  task automatic load_case();
    string in_path;
    string out_path;
    logic [3:0] kind;
    for (int i = 0; i < IN_DEPTH; i++)
      in_words[i] = EMPTY_ENTRY;
    for (int i = 0; i < OUT_DEPTH; i++)
      out_words[i] = EMPTY_ENTRY;
    in_path = {"tests/cases/", case_name, ".in.hex"};
    out_path = {"tests/cases/", case_name, ".out.hex"};
    $readmemh(in_path, in_words);
    $readmemh(out_path, out_words);

    in_count = -1;
    frame_count = 0;
    reset_count = 0;
    for (int i = 0; i < IN_DEPTH; i++) begin
      kind = in_words[i][67:64];
      if (kind == 4'h2) begin
        in_count = i;
        break;
      end
      if (kind == 4'h3)
        reset_count++;
      else if (kind == 4'h1 && in_words[i][63:60] == 4'h1)
        frame_count++;
      else if (kind != 4'h0 && kind != 4'h1)
        fail($sformatf("%s line %0d is not a vector word: %s", in_path, i + 1, word_text(in_words[i])));
    end
    if (in_words[0] === EMPTY_ENTRY)
      fail($sformatf("%s cannot be read", in_path));
    if (in_count < 0)
      fail($sformatf("%s has no end line", in_path));

    out_count = -1;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      kind = out_words[i][67:64];
      if (kind == 4'h2) begin
        out_count = i;
        break;
      end
      if (kind == 4'h3)
        reset_count--;
      else if (kind != 4'h0 && kind != 4'h1)
        fail($sformatf("%s line %0d is not a vector word: %s", out_path, i + 1, word_text(out_words[i])));
    end
    if (out_count < 0)
      fail($sformatf("%s has no end line", out_path));
    if (reset_count != 0)
      fail("the input and output files disagree on the number of resets");

    for (int i = 0; i < in_count; i++)
      if (in_words[i][67:64] == 4'h3)
        reset_count++;
    cycle_bound = 64 * in_count + 50000 * (frame_count + 1) + 1000 * reset_count + DRAIN_CYCLES;
    $display("case %s: %0d input lines, %0d expected output lines, %0d frame starts, %0d resets, cycle bound %0d",
             case_name, in_count, out_count, frame_count, reset_count, cycle_bound);
  endtask

  // Count the cycles by which an object word's waits hold up the track walk.
  // The walk needs two cycles a track, so a wait is free while the next word's
  // track is still being reached.
  function automatic int walk_stall(input int waits, input int track_gap);
    return waits > 2 * track_gap ? waits - 2 * track_gap : 0;
  endfunction

  // check one word taken on the east port
  task automatic check_east_word(input logic [63:0] data, input logic status);
    logic [67:0] expected;
    int expected_cycles;
    int counted;
    int taken_cycles;
    expected = out_words[out_ptr];
    if (expected[67:64] == 4'h2)
      fail($sformatf("extra east word after the last expected one: status %0b data %016h", status, data));
    if (expected[67:64] == 4'h3)
      fail($sformatf("extra east word before a reset: status %0b data %016h", status, data));

    // Complete the expected cycle field from the ingest and the waits seen on this port
    if (status === 1'b1 && expected[64]) begin
      if (frame_start_cycle < 0 || frame_end_cycle < 0)
        fail("status word without a frame start and end");
      if (last_track >= 0)
        stall_cycles += walk_stall(last_waits - 1, LAST_TRACK - last_track);
      expected_cycles = int'(expected[16:0]) + frame_end_cycle - frame_start_cycle + stall_cycles;
      if (expected_cycles > CYCLE_FIELD_MAX)
        expected_cycles = CYCLE_FIELD_MAX;
      expected[16:0] = 17'(expected_cycles);
    end
    if (status !== expected[64] || data !== expected[63:0])
      fail($sformatf("east word %0d: expected status %0b data %016h, received status %0b data %016h",
                     out_ptr, expected[64], expected[63:0], status, data));
    out_ptr++;
    words_checked++;
    if (!status) begin
      if (last_track >= 0)
        stall_cycles += walk_stall(last_waits, int'(data[7:3]) - last_track - 1);
      last_track = int'(data[7:3]);
      last_waits = word_waits;
      word_waits = 0;
      return;
    end

    counted = status_present_cycle - frame_start_cycle;
    if (counted > CYCLE_FIELD_MAX)
      counted = CYCLE_FIELD_MAX;
    if (int'(data[16:0]) != counted)
      fail($sformatf("status cycle field %0d, the bench counted %0d edges", data[16:0], counted));
    taken_cycles = cycle - frame_start_cycle;
    if (taken_cycles > frame_cycles_max)
      frame_cycles_max = taken_cycles;
    frames_closed++;
    $display("cycle %0d: frame %0d camera %0d closed, survivors %0d matches %0d new %0d dropped %0d rejected %0d, cycle field %0d, %0d cycles to status taken, %0d words checked",
             cycle, data[63:52], data[51:49], data[48:43], data[42:37], data[36:31], data[30:21], data[20:17],
             data[16:0], taken_cycles, words_checked);
    frame_start_cycle = -1;
    status_present_cycle = -1;
    awaiting_status = 0;
  endtask

  // sample every port at a rising edge
  task automatic sample_edge();
    logic [67:0] word;

    // check the bus two edges on
    if (cycle > 2 && {fbus_out_side, fbus_out_data} !== bus_history_2)
      fail($sformatf("feature bus out differs from the input two edges earlier: side %08h expected %08h, data[63:0] %016h expected %016h",
                     fbus_out_side, bus_history_2[543:512], fbus_out_data[63:0], bus_history_2[63:0]));
    bus_history_2 = bus_history_1;
    bus_history_1 = {fbus_in_side, fbus_in_data};

    // Count the edges of a reset. The engine is in reset from edge 3 to the
    // second edge after the release, and both ports must be closed there.
    if (in_reset) begin
      reset_edges++;
      if (reset_edges > 2) begin
        if (box_in_ready !== 1'b0)
          fail($sformatf("box_in_ready is %b at edge %0d of the reset", box_in_ready, reset_edges));
        if (obj_out_valid !== 1'b0)
          fail($sformatf("obj_out_valid is %b at edge %0d of the reset", obj_out_valid, reset_edges));
        if (reset_edges == RESET_EDGES + 2)
          leave_reset();
        return;
      end

      // The engine state before the power-on reset is unknown, so edges 1 and 2 go unchecked.
      if (power_on)
        return;
    end

    // check the box port
    if (box_in_ready !== 1'b0 && box_in_ready !== 1'b1)
      fail($sformatf("box_in_ready is %b", box_in_ready));
    if (awaiting_status && box_in_ready)
      fail("box_in_ready is high between a frame end and the frame's status word");
    if (waiting_ready) begin
      if (box_in_ready)
        waiting_ready = 0;
      else if (cycle - release_cycle >= READY_LIMIT)
        fail($sformatf("box_in_ready still low %0d cycles after the release of core_rst_n", cycle - release_cycle));
    end
    if (box_in_valid && box_in_ready && in_reset) begin
      west_at_reset++;
      west_edge_words[reset_edges]++;
      if (reset_edges == 1 && west_meet)
        west_meets++;
      last_progress = cycle;
      $display("cycle %0d: edge %0d of the reset, west word %0h_%016h taken and lost", cycle, reset_edges,
               box_in_cmd, box_in_data);
    end else if (box_in_valid && box_in_ready) begin
      word = in_words[in_ptr];
      if (word[64] && word[63:60] == 4'h1 && !in_frame) begin
        in_frame = 1;
        frame_start_cycle = cycle;
        frame_end_cycle = -1;
        word_waits = 0;
        last_track = -1;
        stall_cycles = 0;
        $display("cycle %0d: frame start taken, camera %0d frame %0d", cycle, word[2:0], word[27:16]);
      end else if (word[64] && word[63:60] == 4'h2 && in_frame) begin
        in_frame = 0;
        awaiting_status = 1;
        frame_end_cycle = cycle;
      end
      in_ptr++;
      offering = 0;
      last_take = cycle;
      last_progress = cycle;
      gap = stall ? draw_gap() : 0;
    end

    // check the east port
    if (obj_out_valid !== 1'b0 && obj_out_valid !== 1'b1)
      fail($sformatf("obj_out_valid is %b", obj_out_valid));
    if (obj_out_valid) begin
      if (hold_valid && (obj_out_data !== hold_data || obj_out_status !== hold_status))
        fail($sformatf("east word changed before it was taken: status %0b data %016h became status %0b data %016h",
                       hold_status, hold_data, obj_out_status, obj_out_data));
      if (out_words[out_ptr][67:64] == 4'h2)
        fail($sformatf("extra east word after the last expected one: status %0b data %016h", obj_out_status, obj_out_data));
      if (obj_out_status === 1'b1 && status_present_cycle < 0)
        status_present_cycle = cycle - 1;
      if (obj_out_ready) begin
        hold_valid = 0;
        last_progress = cycle;
        check_east_word(obj_out_data, obj_out_status);
        if (in_reset) begin
          east_at_reset++;
          east_edge_words[reset_edges]++;
          if (reset_edges == 1 && east_meet)
            east_meets++;
          $display("cycle %0d: edge %0d of the reset, east word %0d taken as expected", cycle, reset_edges,
                   out_ptr - 1);
        end
      end else begin
        hold_valid = 1;
        hold_data = obj_out_data;
        hold_status = obj_out_status;
        word_waits++;
      end
    end else if (hold_valid) begin
      fail("obj_out_valid fell before the offered word was taken");
    end

    if (in_reset && reset_edges == 2)
      cut_frame();
  endtask

  // Forget the frame that the reset cuts, once edge 2 has passed
  task automatic cut_frame();
    if (case_marker) begin
      while (out_words[out_ptr][67:64] != 4'h3) begin
        if (out_words[out_ptr][67:64] == 4'h2)
          fail("the output file has fewer resets than the input file");
        out_ptr++;
      end
      out_ptr++;
      case_marker = 0;
    end
    in_frame = 0;
    awaiting_status = 0;
    frame_start_cycle = -1;
    frame_end_cycle = -1;
    status_present_cycle = -1;
    hold_valid = 0;
    word_waits = 0;
    last_track = -1;
    $display("cycle %0d: engine in reset after edge 2, %0d east words taken and %0d west words lost at edges 1 and 2",
             cycle, east_at_reset, west_at_reset);
  endtask

  task automatic leave_reset();
    in_reset = 0;
    waiting_ready = 1;
    if (!power_on)
      resets_done++;
    power_on = 0;
    $display("cycle %0d: reset over, both ports closed from edge 3 to edge %0d", cycle, reset_edges);
  endtask

  // draw a time inside the cycle, away from both clock edges
  function automatic int draw_offset();
    logic [63:0] r;
    int offset;
    r = next_random();
    offset = 2 + int'(r[15:0]) % (period_ps - 3);
    if (offset == period_ps / 2)
      offset++;
    return offset;
  endfunction

  // offer the next box word, or random data with valid low
  task automatic offer_next_word();
    logic [63:0] r;
    logic [67:0] word;
    if (!offering) begin
      word = in_words[in_ptr];
      if (word[67:64] != 4'h2 && word[67:64] != 4'h3) begin
        if (gap > 0) begin
          gap--;
        end else begin
          offering = 1;
          box_in_data = word[63:0];
          box_in_cmd = word[64];
        end
      end
    end
    box_in_valid = offering;
    if (!offering) begin
      r = next_random();
      box_in_data = r;
      box_in_cmd = r[1];
    end
  endtask

  // offer a random word on both ports before core_rst_n falls
  task automatic prepare_fall();
    logic [63:0] r;
    r = next_random();
    take_at_reset = !stall || early_take || r[0];
    obj_out_ready = take_at_reset;
    r = next_random();
    box_in_valid = 1;
    box_in_data = r;
    box_in_cmd = r[0];
  endtask

  task automatic apply_fall(input int offset_ps);
    east_meet = obj_out_valid === 1'b1 && obj_out_ready === 1'b1;
    west_meet = box_in_valid === 1'b1 && box_in_ready === 1'b1;
    east_at_reset = 0;
    west_at_reset = 0;
    core_rst_n = 0;
    fall_pending = 0;
    early_take = 0;
    in_reset = 1;
    reset_edges = 0;
    waiting_ready = 0;
    if (power_on)
      $display("power-on: core_rst_n falls at %0d ps, before the first edge", offset_ps);
    else
      $display("cycle %0d: core_rst_n falls %0d ps after the edge, east valid %b ready %b, west valid %b ready %b, %0d words checked so far",
               cycle, offset_ps, obj_out_valid, obj_out_ready, box_in_valid, box_in_ready, words_checked);
  endtask

  task automatic apply_rise(input int offset_ps);
    core_rst_n = 1;
    release_cycle = cycle;
    last_take = cycle;
    gap = 0;
    offering = 0;
    offer_next_word();
    $display("cycle %0d: core_rst_n rises %0d ps after edge %0d of the reset", cycle, offset_ps, reset_edges);
  endtask

  // Decide at a rising edge whether core_rst_n falls or rises before the next one
  task automatic plan_reset(output int kind, output int offset_ps);
    logic [63:0] r;
    logic [67:0] word;
    kind = 0;
    offset_ps = 0;
    if (in_reset) begin
      if (reset_edges == RESET_EDGES)
        kind = 2;
    end else if (!offering) begin
      word = in_words[in_ptr];
      if (word[67:64] == 4'h3 && cycle - last_take >= int'(word[15:0])) begin
        r = next_random();

        // In a quarter of the stall resets, take the held east word one edge
        // early, so that the next word is offered at edge 1 and taken at edge 2.
        if (stall && !early_take && r[1:0] == 2'b00) begin
          early_take = 1;
        end else begin
          kind = 1;
          in_ptr++;
          case_marker = 1;
          fall_pending = 1;
        end
      end
    end
    if (kind != 0)
      offset_ps = draw_offset();
  endtask

  // drive every input after a falling edge
  task automatic drive_inputs();
    logic [63:0] r;

    // drive random bus and scan data
    for (int i = 0; i < 8; i++)
      fbus_in_data[64*i +: 64] = next_random();
    r = next_random();
    fbus_in_side = r[31:0];
    scan_in = r[47:32];
    scan_en = 0;

    // drive east-port backpressure
    if (fall_pending || (in_reset && reset_edges < 2)) begin
      obj_out_ready = take_at_reset;
    end else if (early_take) begin
      obj_out_ready = 1;
    end else if (!stall || drain_left >= 0) begin
      obj_out_ready = 1;
    end else if (!offering && in_words[in_ptr][67:64] == 4'h3) begin
      // Hold every east word while a reset is due, so that the reset meets a word on offer.
      obj_out_ready = 0;
    end else if (ready_burst > 0) begin
      ready_burst--;
      obj_out_ready = 0;
    end else begin
      r = next_random();
      if (r[7:0] < 3)
        ready_burst = 10 + int'(r[13:8]);
      obj_out_ready = r[17:16] != 2'b00;
    end

    // offer random words while core_rst_n is low or about to fall
    if (fall_pending || !core_rst_n) begin
      r = next_random();
      box_in_valid = 1;
      box_in_data = r;
      box_in_cmd = r[0];
      return;
    end
    offer_next_word();
  endtask

  // clock and run
  initial begin
    int event_kind;
    int event_ps;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("reset_takes=%d", reset_takes))
      reset_takes = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.727;
    period_ps = int'(period_ns * 1000.0);
    random_state = 64'h5eed_0000_0000_0000 ^ 64'(seed);
    $display("run: case %s seed %0d stall %0d reset_takes %0d period %0d ps", case_name, seed, stall, reset_takes,
             period_ps);

    cycle = 0;
    in_ptr = 0;
    out_ptr = 0;
    offering = 0;
    gap = 0;
    ready_burst = 0;
    last_take = 0;
    in_reset = 0;
    power_on = 1;
    fall_pending = 1;
    case_marker = 0;
    take_at_reset = 1;
    early_take = 0;
    reset_edges = 0;
    waiting_ready = 0;
    release_cycle = 0;
    last_progress = 0;
    drain_left = -1;
    in_frame = 0;
    awaiting_status = 0;
    frame_start_cycle = -1;
    frame_end_cycle = -1;
    status_present_cycle = -1;
    word_waits = 0;
    last_track = -1;
    last_waits = 0;
    stall_cycles = 0;
    hold_valid = 0;
    hold_data = '0;
    hold_status = 0;
    frames_closed = 0;
    words_checked = 0;
    frame_cycles_max = 0;
    resets_done = 0;
    east_edge_words = '{0, 0};
    west_edge_words = '{0, 0};
    east_meets = 0;
    west_meets = 0;
    bus_history_1 = '0;
    bus_history_2 = '0;

    core_clk = 0;
    core_rst_n = 1;
    box_in_valid = 0;
    box_in_data = '0;
    box_in_cmd = 0;
    obj_out_ready = 1;
    scan_en = 0;
    scan_in = '0;
    fbus_in_data = '0;
    fbus_in_side = '0;
    load_case();
    drive_inputs();

    // run the clock, on two constant delays at the default period
    fork
      if (period_ps == DEFAULT_PERIOD_PS)
        forever begin
          #((DEFAULT_PERIOD_PS - DEFAULT_PERIOD_PS / 2) * 1ps) core_clk = 1;
          #((DEFAULT_PERIOD_PS / 2) * 1ps) core_clk = 0;
        end
      else
        forever begin
          wait_ps(period_ps - period_ps / 2);
          core_clk = 1;
          wait_ps(period_ps / 2);
          core_clk = 0;
        end
    join_none

    // assert the power-on reset before the first edge
    event_ps = 1 + draw_offset() % (period_ps - period_ps / 2 - 1);
    wait_ps(event_ps);
    apply_fall(event_ps);

    forever begin
      @(posedge core_clk);
      cycle++;
      sample_edge();
      if (cycle - last_progress > IDLE_LIMIT)
        fail($sformatf("watchdog: no transfer on either port for %0d cycles", IDLE_LIMIT));
      if (cycle > cycle_bound)
        fail($sformatf("watchdog: run exceeds its bound of %0d cycles", cycle_bound));
      if (drain_left < 0 && !in_reset && in_words[in_ptr][67:64] == 4'h2 && out_words[out_ptr][67:64] == 4'h2) begin
        drain_left = DRAIN_CYCLES;
        $display("cycle %0d: every word sent and %0d words checked, draining", cycle, words_checked);
      end
      if (drain_left == 0)
        break;
      if (drain_left > 0)
        drain_left--;

      // Drive the inputs at the falling edge, and move core_rst_n at its own time inside the cycle.
      plan_reset(event_kind, event_ps);
      if (event_kind == 0) begin
        @(negedge core_clk);
        drive_inputs();
      end else begin
        fork
          begin
            @(negedge core_clk);
            drive_inputs();
          end
          begin
            if (event_kind == 1) begin
              #(1ps);
              prepare_fall();
              wait_ps(event_ps - 1);
              apply_fall(event_ps);
            end else begin
              wait_ps(event_ps);
              apply_rise(event_ps);
            end
          end
        join
      end
    end

    $display("%0d frames closed, %0d east words checked over %0d cycles", frames_closed, words_checked, cycle);
    $display("%0d resets: east words taken at edges 1 and 2: %0d and %0d, west words lost: %0d and %0d, resets that met a word being taken: %0d east and %0d west",
             resets_done, east_edge_words[1], east_edge_words[2], west_edge_words[1], west_edge_words[2],
             east_meets, west_meets);
    if (reset_takes) begin
      if (east_meets == 0)
        fail("no reset met an east word being taken");
      if (west_meets == 0)
        fail("no reset met a west word being taken");
      if (east_edge_words[2] == 0)
        fail("no east word was taken at edge 2 of a reset");
      if (west_edge_words[2] == 0)
        fail("no west word was taken at edge 2 of a reset");
    end
    if (case_name == "workload" && !stall) begin
      if (frames_closed == 0)
        fail("no frame closed, so the throughput figure cannot be measured");
      $display("FIGURE frame_cycles %0d", frame_cycles_max);
      if (frame_cycles_max > FRAME_BOUND)
        fail($sformatf("frame_cycles %0d exceeds the bound of %0d", frame_cycles_max, FRAME_BOUND));
    end
    $display("BENCH PASS");
    $finish;
  end

  // Check that the handshake outputs move only in the time step of a rising edge
  always @(posedge core_clk) begin
    last_rise = $realtime;
    rise_seen = 1;
  end

  function automatic string edge_text();
    if (!rise_seen)
      return $sformatf("at %0.3f ns, before the first rising edge", $realtime);
    return $sformatf("%0.3f ns after the rising edge at %0.3f ns", $realtime - last_rise, last_rise);
  endfunction

  always @(box_in_ready)
    if ($realtime != last_rise)
      fail($sformatf("box_in_ready became %b %s, between edges", box_in_ready, edge_text()));

  always @(obj_out_valid)
    if ($realtime != last_rise)
      fail($sformatf("obj_out_valid became %b %s, between edges", obj_out_valid, edge_text()));

endmodule

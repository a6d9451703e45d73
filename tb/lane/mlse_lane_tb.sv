module mlse_lane_tb;

`ifdef LANE_ENGINES
  localparam int NUM_ENGINES = `LANE_ENGINES;
`else
  localparam int NUM_ENGINES = 4;
`endif

  localparam int SEGMENT_BEATS = 16;
  localparam int SEGMENT_EVENTS = 64;
  localparam int MAX_SEGMENTS = 320;
  localparam int MAX_BEATS = MAX_SEGMENTS * SEGMENT_BEATS;
  localparam int MAX_EVENTS = MAX_SEGMENTS * SEGMENT_EVENTS;
  localparam int COUNTERS = 256;
  localparam int WORDS = 128;
  localparam int READ_LATENCY = 4;
  localparam longint CLEAR_MIN = 64;
  localparam longint CLEAR_MAX = 70;
  localparam longint SETTLE_CYCLES = 300;
  localparam longint FIRST_WRITE = 32;
  localparam longint IDLE_AFTER_FIRST = 96;
  localparam int IDLE_TIMEOUT = 4000;
  localparam int READY_TIMEOUT = 200;
  localparam longint DRAIN_BOUND = 16 * NUM_ENGINES + 64;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int NO_LIMIT = 32'h7fff_ffff;

  typedef enum int {FEED_OFF, FEED_FULL, FEED_GAPS} feed_mode_t;

  real period_ns = 1.25;
  logic clk = 1'b0;

  logic         rst_n = 1'b0;
  logic [23:0]  smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [111:0] cfg_ref = '0;
  logic [2:0]   cfg_bin_shift = '0;
  logic         cap_clear = 1'b0;
  logic         cap_enable = 1'b0;
  logic         cap_stop = 1'b0;
  logic         cap_idle;
  logic         rd_req = 1'b0;
  logic [6:0]   rd_addr = '0;
  logic         rd_valid;
  logic [67:0]  rd_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

`ifdef LANE_ENGINES
  mlse_lane #(.NUM_ENGINES(NUM_ENGINES)) dut (.*);
`else
  mlse_lane dut (.*);
`endif

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // case data
  string       case_name = "";
  logic [7:0]  case_refs [0:15];
  logic [24:0] case_beats [0:MAX_BEATS-1];
  logic [12:0] case_events [0:MAX_EVENTS-1];
  int          beat_count = 0;
  int          event_segments = 0;

  // bench state shared by the monitor, the feeder and the test
  int          errors = 0;
  longint      cycle = 0;
  feed_mode_t  feed_mode = FEED_OFF;
  int          feed_limit = NO_LIMIT;
  int          burst_left = 0;
  int          gap_left = 0;
  longint      throttled_cycles = 0;
  int          ready_low_run = 0;
  int          accepted = 0;
  bit          offer_taken = 1'b0;
  int          capture_epoch = 0;
  bit          capture_open = 1'b0;
  int          capture_shift = 0;
  int          beat13_epoch [0:MAX_SEGMENTS-1];
  longint      segment_first [0:MAX_SEGMENTS-1];
  int          segment_beats [0:MAX_SEGMENTS-1];
  int          counted_segments [$];
  longint      predicted [0:COUNTERS-1];
  longint      last_accept = 0;
  longint      window_cycles = 0;
  longint      window_beats = 0;
  int          last_segment = 0;
  logic [67:0] read_words [0:WORDS-1];
  bit          read_seen [0:WORDS-1];
  bit          full_rate = 1'b0;
  longint      design_total = 0;
  longint      dropped = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  task automatic load_case(input string name);
    foreach (case_beats[i]) case_beats[i] = 25'h100_0000;
    foreach (case_events[i]) case_events[i] = 13'h1000;
    foreach (case_refs[i]) case_refs[i] = 8'hff;
    $readmemh($sformatf("tests/cases/%s/refs.hex", name), case_refs);
    $readmemh($sformatf("tests/cases/%s/beats.hex", name), case_beats);
    $readmemh($sformatf("tests/cases/%s/events.hex", name), case_events);
    beat_count = 0;
    while (beat_count < MAX_BEATS && !case_beats[beat_count][24]) beat_count++;
    event_segments = 0;
    while (event_segments < MAX_SEGMENTS && !case_events[SEGMENT_EVENTS * event_segments][12]) begin
      event_segments++;
    end
    if (case_refs[15][7] || beat_count < 2 * SEGMENT_BEATS || event_segments == 0) begin
      fail($sformatf("case %s did not load", name));
      finish_bench();
    end
    case_name = name;
    $display("case %s: %0d beats, %0d segments with events", name, beat_count, event_segments);
  endtask

  function automatic logic [111:0] case_ref_vector();
    logic [111:0] vector;
    for (int pair = 0; pair < 16; pair++) begin
      vector[7 * pair +: 7] = case_refs[pair][6:0];
    end
    return vector;
  endfunction

  // ports are sampled at the rising edge and driven at the falling edge
  logic        idle_before = 1'b1;
  bit          idle_known = 1'b0;
  bit          reset_before = 1'b1;
  bit          reset_before_two = 1'b1;
  bit          reset_acted = 1'b0;
  bit          clear_running = 1'b0;
  longint      clear_cycle = 0;
  bit          clear_edge_before = 1'b0;
  bit          counted_edge_before = 1'b0;
  bit          segment_pending = 1'b0;
  longint      pending_from = 0;
  longint      pending_until = NEVER;
  int          pending_release = 0;
  bit          drain_pending = 1'b0;
  longint      drain_from = 0;
  bit          stop_pending = 1'b0;
  longint      stop_deadline = 0;
  longint      idle_from = 0;
  longint      idle_due = NEVER;
  bit          read_request [0:READ_LATENCY-1];
  logic [6:0]  read_address [0:READ_LATENCY-1];
  int          read_history = 0;

  task automatic restart_phase();
    accepted = 0;
    offer_taken = 1'b1;
    foreach (beat13_epoch[i]) beat13_epoch[i] = -1;
    foreach (segment_beats[i]) segment_beats[i] = 0;
    idle_due = NEVER;
  endtask

  function automatic void add_events(input int segment, input int count);
    int event_word;
    int bin;
    for (int step = 0; step < count; step++) begin
      event_word = int'(case_events[SEGMENT_EVENTS * segment + step][11:0]);
      bin = (event_word % 256) >> capture_shift;
      if (bin > 15) bin = 15;
      predicted[16 * (event_word >> 8) + bin]++;
    end
  endfunction

  // a stop keeps the counter writes up to its own edge. in full traffic the
  // event of step n is written in cycle 32 + n of its segment. once the lane
  // has settled, every segment has written what its beats allow: all 64
  // events once the next segment has three beats, the 54 before the drain
  // otherwise, and the events of steps 0 to 4b - 11 of a segment with b beats.
  function automatic int events_kept(input int segment, input bit full);
    int beats;
    longint written;
    if (full) begin
      written = cycle - segment_first[segment] - FIRST_WRITE + 1;
      return written < 0 ? 0 : written > SEGMENT_EVENTS ? SEGMENT_EVENTS : int'(written);
    end
    beats = segment_beats[segment];
    if (beats == SEGMENT_BEATS) begin
      return segment_beats[segment + 1] >= 3 ? SEGMENT_EVENTS : SEGMENT_EVENTS - 10;
    end
    return beats >= 3 ? 4 * beats - 10 : 0;
  endfunction

  task automatic predict_stop();
    bit full;
    bit settled;
    full = full_rate && NUM_ENGINES == 4;
    settled = cycle - last_accept >= SETTLE_CYCLES;
    if (counted_segments.size() > 0 && !full && !settled) begin
      fail("a stop with counted segments neither in full traffic nor after the lane settled");
    end
    foreach (predicted[i]) predicted[i] = 0;
    foreach (counted_segments[i]) begin
      add_events(counted_segments[i], events_kept(counted_segments[i], full));
    end
  endtask

  task automatic count_segment(input int segment);
    if (segment >= event_segments) begin
      fail($sformatf("counted segment %0d has no events in case %s", segment, case_name));
      return;
    end
    counted_segments.push_back(segment);
    add_events(segment, SEGMENT_EVENTS);
  endtask

  always @(posedge clk) begin
    bit taken;
    bit counted_now;
    int position;
    int segment;

    cycle++;
    taken = 1'b0;
    counted_now = 1'b0;

    if (!rst_n) begin
      if (reset_acted && smp_ready !== 1'b0) begin
        fail("smp_ready is high in reset");
      end
      reset_acted = 1'b1;
      restart_phase();
      capture_epoch++;
      capture_open = 1'b0;
      clear_running = 1'b0;
      segment_pending = 1'b0;
      drain_pending = 1'b0;
      stop_pending = 1'b0;
      read_history = 0;
      idle_known = 1'b0;
    end else begin
      reset_acted = 1'b0;

      // ports after a reset: ready is registered, so it rises a cycle later
      if (reset_before) begin
        if (smp_ready !== 1'b0) fail("smp_ready is high in the first cycle after reset");
        if (cap_idle !== 1'b1) fail("cap_idle is low in the first cycle after reset");
      end else if (reset_before_two) begin
        if (smp_ready !== 1'b1) fail("smp_ready is low in the second cycle after reset");
      end

      if (full_rate && NUM_ENGINES >= 4 && !reset_before && smp_ready !== 1'b1) begin
        fail("smp_ready fell with valid high in every cycle");
      end
      if (smp_valid && smp_ready !== 1'b1) begin
        throttled_cycles++;
        if (++ready_low_run == READY_TIMEOUT) fail("smp_ready stays low under an offered beat");
      end else begin
        ready_low_run = 0;
      end

      // idle may fall only after a clear or a counted first beat
      if (idle_known && idle_before === 1'b1 && cap_idle === 1'b0
          && !clear_edge_before && !counted_edge_before) begin
        fail("cap_idle fell with no clear and no counted segment");
      end

      if (cap_idle !== 1'b0 && cap_idle !== 1'b1) begin
        fail("cap_idle is unknown");
      end

      // clear length
      if (clear_running) begin
        if (cap_idle === 1'b1) begin
          if (cycle - clear_cycle - 1 < CLEAR_MIN || cycle - clear_cycle - 1 > CLEAR_MAX) begin
            fail($sformatf("clear held cap_idle low for %0d cycles", cycle - clear_cycle - 1));
          end
          clear_running = 1'b0;
        end else if (cycle - clear_cycle - 1 > CLEAR_MAX) begin
          fail("clear longer than 70 cycles");
          clear_running = 1'b0;
        end
      end

      // counted segments in flight
      if (segment_pending && cycle >= pending_from && cycle <= pending_until && cap_idle !== 1'b0) begin
        fail("cap_idle is high while a counted segment waits for its look-ahead");
      end
      if (segment_pending && cycle > pending_until) begin
        segment_pending = 1'b0;
        drain_pending = 1'b1;
        drain_from = pending_until;
      end

      // a loose bound on the drain at full rate, for every engine count
      if (drain_pending) begin
        if (cap_idle === 1'b1) begin
          drain_pending = 1'b0;
        end else if (full_rate && cycle - drain_from > DRAIN_BOUND) begin
          fail($sformatf("cap_idle is still low %0d cycles after the last look-ahead beat", cycle - drain_from));
          drain_pending = 1'b0;
        end
      end

      if (stop_pending && cycle == stop_deadline) begin
        if (cap_idle !== 1'b1) fail("cap_idle is low in the cycle after cap_stop");
        stop_pending = 1'b0;
      end

      // at full rate cap_idle rises in cycle 96 of the last counted segment
      if (!full_rate || NUM_ENGINES != 4) begin
        idle_due = NEVER;
      end else if (idle_due != NEVER) begin
        if (cycle >= idle_from && cycle < idle_due && cap_idle !== 1'b0) begin
          fail($sformatf("cap_idle is high %0d cycles before the last counter write is due", idle_due - 1 - cycle));
          idle_due = NEVER;
        end else if (cycle == idle_due) begin
          if (cap_idle !== 1'b1) fail("cap_idle is low in cycle 96 of the last counted segment at full rate");
          idle_due = NEVER;
        end
      end

      // read port
      if (read_history >= READ_LATENCY) begin
        if (rd_valid !== read_request[READ_LATENCY-1]) begin
          fail($sformatf("rd_valid is %b, expected %b", rd_valid, read_request[READ_LATENCY-1]));
        end else if (rd_valid) begin
          read_words[read_address[READ_LATENCY-1]] = rd_data;
          read_seen[read_address[READ_LATENCY-1]] = 1'b1;
        end
      end
      for (int index = READ_LATENCY - 1; index > 0; index--) begin
        read_request[index] = read_request[index-1];
        read_address[index] = read_address[index-1];
      end
      read_request[0] = rd_req;
      read_address[0] = rd_addr;
      read_history++;

      // beat accepted, except on a stop's edge, which discards it
      if (smp_valid && smp_ready === 1'b1 && !cap_stop) begin
        taken = 1'b1;
        position = accepted;
        segment = position / SEGMENT_BEATS;
        if (segment + 1 >= MAX_SEGMENTS) begin
          fail("more segments than the bench tracks");
          finish_bench();
        end
        segment_beats[segment]++;
        last_accept = cycle;
        case (position % SEGMENT_BEATS)
          0: begin
            last_segment = segment;
            segment_first[segment] = cycle;
            if (cap_enable && segment >= 1 && beat13_epoch[segment-1] == capture_epoch && capture_open) begin
              count_segment(segment);
              counted_now = 1'b1;
              if (full_rate) begin
                idle_from = cycle + 1;
                idle_due = cycle + IDLE_AFTER_FIRST;
              end
              if (!segment_pending) begin
                pending_from = cycle + 1;
              end
              segment_pending = 1'b1;
              drain_pending = 1'b0;
              pending_until = NEVER;
              pending_release = position + SEGMENT_BEATS + 2;
            end
          end
          13: beat13_epoch[segment] = capture_epoch;
          default: ;
        endcase
        if (segment_pending && position == pending_release) begin
          pending_until = cycle + 1;
        end
        if (cap_enable) window_beats++;
        accepted++;
      end

      if (cap_enable) window_cycles++;

      if (cap_stop) begin
        if (capture_open && (cap_idle !== 1'b1 || cap_enable)) predict_stop();
        restart_phase();
        capture_open = 1'b0;
        segment_pending = 1'b0;
        drain_pending = 1'b0;
        stop_pending = 1'b1;
        stop_deadline = cycle + 1;
      end

      if (cap_clear) begin
        capture_epoch++;
        capture_open = 1'b1;
        capture_shift = int'(cfg_bin_shift);
        counted_segments.delete();
        foreach (predicted[i]) predicted[i] = 0;
        idle_due = NEVER;
        clear_running = 1'b1;
        clear_cycle = cycle;
      end

      idle_known = 1'b1;
    end

    offer_taken = offer_taken | taken;
    idle_before = cap_idle;
    reset_before_two = reset_before;
    reset_before = !rst_n;
    clear_edge_before = rst_n && cap_clear;
    counted_edge_before = counted_now;
  end

  // beats go out in phase order, and an offer stays until it is taken
  always @(negedge clk) begin
    bit offer;
    if (smp_valid && !offer_taken && rst_n && !cap_stop) begin
      offer = 1'b1;
    end else if (feed_mode == FEED_OFF || accepted >= feed_limit) begin
      offer = 1'b0;
    end else if (feed_mode == FEED_FULL) begin
      offer = 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
      offer = 1'b0;
    end else if (burst_left > 0) begin
      burst_left--;
      offer = 1'b1;
    end else begin
      // bursts at full rate let an engine that waited fall behind, and
      // some end just before the look-ahead beats of the next segment
      case ($urandom_range(3))
        0: burst_left = SEGMENT_BEATS - accepted % SEGMENT_BEATS + int'($urandom_range(2));
        1: burst_left = int'($urandom_range(96, 32));
        default: burst_left = int'($urandom_range(12, 1));
      endcase
      gap_left = ($urandom_range(4) == 0) ? int'($urandom_range(100, 20)) : int'($urandom_range(3));
      offer = 1'b0;
    end
    if (offer && beat_count > 0) begin
      smp_data = case_beats[accepted % beat_count][23:0];
    end
    smp_valid = offer;
    offer_taken = 1'b0;
    full_rate = full_rate && offer && feed_mode == FEED_FULL;
  end

  // update latency at the ports. At full rate the last event of a capture
  // leaves the survivor in cycle 91 of the last counted segment, and cap_idle
  // is high from the cycle after its counter write.
  localparam longint LAST_EXIT = 91;
  localparam longint LATENCY_LIMIT = 6;
  longint latency_exit = NEVER;
  longint latency_worst = -1;
  int     latency_epoch = -1;
  int     latency_segment = -1;

  always @(negedge clk) begin
    if (counted_segments.size() > 0
        && (counted_segments[$] != latency_segment || capture_epoch != latency_epoch)) begin
      latency_segment = counted_segments[$];
      latency_epoch = capture_epoch;
      latency_exit = (full_rate && NUM_ENGINES == 4) ? segment_first[latency_segment] + LAST_EXIT : NEVER;
    end
    if (latency_exit != NEVER && cap_idle === 1'b1) begin
      if (cycle - latency_exit > latency_worst) latency_worst = cycle - latency_exit;
      latency_exit = NEVER;
    end
  end

  // test steps
  task automatic tick(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    cap_enable = 1'b0;
    cap_clear = 1'b0;
    cap_stop = 1'b0;
    rd_req = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
    full_rate = feed_mode == FEED_FULL;
  endtask

  task automatic start_capture(input int bin_shift);
    cfg_ref = case_ref_vector();
    cfg_bin_shift = 3'(bin_shift);
    cap_clear = 1'b1;
    tick();
    cap_clear = 1'b0;

    // the partition must use its own copy from here on
    cfg_ref = {$urandom, $urandom, $urandom, 16'($urandom)};
    cfg_bin_shift = 3'(bin_shift + 3);
  endtask

  task automatic wait_idle(input string step);
    int waited = 0;
    tick();
    while (cap_idle !== 1'b1) begin
      if (waited++ > IDLE_TIMEOUT) begin
        fail($sformatf("cap_idle stays low after %s", step));
        finish_bench();
      end
      tick();
    end
  endtask

  task automatic run_window(input int cycles);
    cap_enable = 1'b1;
    tick(cycles);
    cap_enable = 1'b0;
  endtask

  task automatic read_counters();
    foreach (read_seen[i]) read_seen[i] = 1'b0;
    for (int address = 0; address < WORDS; address++) begin
      rd_req = 1'b1;
      rd_addr = 7'(address);
      tick();
    end
    rd_req = 1'b0;
    tick(READ_LATENCY + 2);
    foreach (read_seen[i]) begin
      if (!read_seen[i]) begin
        fail($sformatf("no rd_valid for word %0d", i));
        break;
      end
    end
  endtask

  function automatic longint design_count(input int counter);
    logic [67:0] word = read_words[counter / 2];
    return (counter % 2 == 1) ? longint'(word[67:34]) : longint'(word[33:0]);
  endfunction

  task automatic check_counters(input string label);
    longint count;
    longint model_total = 0;
    int mismatches = 0;
    design_total = 0;
    dropped = 0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      count = design_count(counter);
      design_total += count;
      model_total += predicted[counter];
      if (count < predicted[counter]) dropped += predicted[counter] - count;
      if (count != predicted[counter]) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("%s: counter %0d (pair %0d bin %0d) reads %0d, expected %0d", label, counter,
                       counter / 16, counter % 16, count, predicted[counter]));
        end
      end
    end
    $display("%s: %0d segments counted, design %0d updates, model %0d, %0d counters differ",
             label, counted_segments.size(), design_total, model_total, mismatches);
  endtask

  task automatic capture(input string label, input int bin_shift, input int window, input int lead_in = 5);
    start_capture(bin_shift);
    wait_idle("the clear");
    tick(lead_in);
    run_window(window);
    wait_idle("the window");
    read_counters();
    check_counters(label);
  endtask

  // runs
  task automatic test_workload();
    load_case("noisy0");
    feed_mode = FEED_FULL;
    apply_reset(8);
    tick(20);
    start_capture(1);
    wait_idle("the clear");
    tick(7);
    window_cycles = 0;
    window_beats = 0;
    run_window(200 * SEGMENT_BEATS);
    wait_idle("the window");
    read_counters();
    check_counters("workload");
    $display("FIGURE updates_per_cycle %0.3f", real'(design_total) / real'(window_cycles));
    $display("FIGURE dropped_updates %0d", dropped);
    $display("FIGURE beats_per_cycle %0.3f", real'(window_beats) / real'(window_cycles));
    // the exit time is predicted for the design's four engines only; at
    // other counts tests/lane_engines.sh measures it with the latency bench
    if (NUM_ENGINES == 4) begin
      $display("FIGURE update_latency_max %0d", latency_worst);
    end else begin
      $display("update latency not measured by this bench at %0d engines", NUM_ENGINES);
    end
    if (NUM_ENGINES == 4 && latency_worst < 0) begin
      fail("no update latency measured in the workload");
    end else if (latency_worst > LATENCY_LIMIT) begin
      fail($sformatf("update latency of %0d cycles", latency_worst));
    end
  endtask

  task automatic test_gaps();
    load_case("noisy1");
    feed_mode = FEED_GAPS;
    apply_reset(8);
    tick(10);
    capture("gaps", 2, 200 * SEGMENT_BEATS);
    $display("gaps: smp_ready low under an offered beat in %0d cycles", throttled_cycles);

    // beats 13 and 14 before the clear and beat 15 after it, so the next
    // segment is not counted although the window is open at its first beat
    apply_reset(4);
    tick(5 * SEGMENT_BEATS);
    feed_limit = (accepted / SEGMENT_BEATS + 1) * SEGMENT_BEATS - 1;
    while (accepted < feed_limit) tick();
    tick(4);
    start_capture(6);
    wait_idle("the clear");
    cap_enable = 1'b1;
    tick(3);
    feed_limit = NO_LIMIT;
    tick(40 * SEGMENT_BEATS);
    cap_enable = 1'b0;
    wait_idle("the window");
    read_counters();
    check_counters("gaps across the clear");
  endtask

  task automatic test_forward();
    load_case("forward");
    feed_mode = FEED_FULL;
    apply_reset(8);
    tick(12);
    capture("forward", 0, 60 * SEGMENT_BEATS);

    // every update of every engine on one even and then one odd counter,
    // so that both sums pass 2^14
    load_case("constant");
    apply_reset(4);
    tick(3);
    capture("one even counter", 3, 260 * SEGMENT_BEATS);
    apply_reset(4);
    capture("one odd counter", 4, 260 * SEGMENT_BEATS);
  endtask

  task automatic test_clean();
    int lowest;
    load_case("clean");
    feed_mode = FEED_FULL;
    apply_reset(8);
    tick(16);
    capture("clean", 1, 120 * SEGMENT_BEATS);

    // the steady-state gap of this lane is 18, so every pair's lowest bin is 9
    for (int pair = 0; pair < 16; pair++) begin
      lowest = -1;
      for (int bin = 15; bin >= 0; bin--) begin
        if (design_count(16 * pair + bin) != 0) lowest = bin;
      end
      if (lowest != 9) fail($sformatf("clean: lowest occupied bin of pair %0d is %0d, expected 9", pair, lowest));
    end

    // the end of every segment rests on the look-ahead
    load_case("lookahead");
    apply_reset(4);
    tick(9);
    capture("look-ahead", 0, 110 * SEGMENT_BEATS);

    // samples far beyond the levels take the look-ahead costs past 128
    load_case("overdriven");
    apply_reset(4);
    tick(6);
    capture("overdriven", 3, 140 * SEGMENT_BEATS);
  endtask

  task automatic test_reset();
    load_case("noisy2");
    feed_mode = FEED_FULL;
    apply_reset(8);
    tick(10);

    // core reset in the window, in mid-segment, with valid held high
    start_capture(1);
    wait_idle("the clear");
    cap_enable = 1'b1;
    while (accepted % SEGMENT_BEATS != 7 || accepted < 20 * SEGMENT_BEATS) tick();
    apply_reset(5);

    // the first cycle after the reset offers beat 0 and starts a capture
    capture("after a reset in the window", 5, 25 * SEGMENT_BEATS, 0);

    // core reset in the middle of a clear
    start_capture(3);
    tick(30);
    apply_reset(3);
    capture("after a reset in a clear", 7, 20 * SEGMENT_BEATS, 0);

    // core reset while the last counted segments drain, then reads from the
    // first cycle after it, whose data is undefined until the next clear
    start_capture(0);
    wait_idle("the clear");
    run_window(10 * SEGMENT_BEATS);
    tick(20);
    apply_reset(4);
    for (int address = 0; address < 6; address++) begin
      rd_req = 1'b1;
      rd_addr = 7'(address * 21);
      tick();
    end
    rd_req = 1'b0;
    tick(READ_LATENCY + 2);
    capture("after a reset in the drain", 2, 20 * SEGMENT_BEATS);

    // core resets at eight beats of four segments in full traffic, each
    // followed by a capture from the first cycle
    for (int position = 3; position < NUM_ENGINES * SEGMENT_BEATS; position += 8) begin
      start_capture(position % 8);
      wait_idle("the clear");
      cap_enable = 1'b1;
      while (counted_segments.size() < 5 || accepted % (NUM_ENGINES * SEGMENT_BEATS) != position) tick();
      apply_reset(1 + position % 3);
      capture($sformatf("after a reset at beat %0d", position), position % 8, 12 * SEGMENT_BEATS, 0);
    end
  endtask

  task automatic stop_capture();
    cap_stop = 1'b1;
    cap_enable = 1'b0;
    tick();
    cap_stop = 1'b0;
  endtask

  task automatic test_stop();
    int segment;

    load_case("noisy3");
    feed_mode = FEED_FULL;
    apply_reset(8);
    tick(10);

    // a stop with no capture running
    feed_mode = FEED_OFF;
    tick(3);
    stop_capture();
    tick(4);
    feed_mode = FEED_FULL;
    tick(24);

    // valid held low in mid-segment, then a stop once the lane has settled
    start_capture(2);
    wait_idle("the clear");
    cap_enable = 1'b1;
    feed_limit = (accepted / SEGMENT_BEATS + 20) * SEGMENT_BEATS + 7;
    while (accepted < feed_limit) tick();
    tick(int'(SETTLE_CYCLES));
    stop_capture();
    feed_limit = NO_LIMIT;
    feed_mode = FEED_OFF;
    tick(4);
    read_counters();
    check_counters("stopped capture");

    // segment 0 of the new phase starts in an open window and is not counted
    start_capture(1);
    wait_idle("the clear");
    cap_enable = 1'b1;
    tick(2);
    feed_mode = FEED_FULL;
    tick(25 * SEGMENT_BEATS);
    cap_enable = 1'b0;
    wait_idle("the window");
    read_counters();
    check_counters("capture after the stop");

    // the stream halts after a segment of each engine with 0 to 3 beats of
    // the next, so that its drain waits for the look-ahead or has just got it.
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      for (int beats = 0; beats < 4; beats++) begin
        start_capture((engine + beats) % 8);
        wait_idle("the clear");
        cap_enable = 1'b1;
        segment = accepted / SEGMENT_BEATS + 6;
        while ((segment - 1) % NUM_ENGINES != engine) segment++;
        feed_limit = segment * SEGMENT_BEATS + beats;
        while (accepted < feed_limit) tick();
        tick(int'(SETTLE_CYCLES));
        stop_capture();
        feed_limit = NO_LIMIT;
        tick(4);
        read_counters();
        check_counters($sformatf("halt after engine %0d with %0d beats of the next segment", engine, beats));
      end
    end

    // stops in full traffic at every fifth beat of four segments, then in
    // the drain after the window, where four engines fix the timing
    if (NUM_ENGINES == 4) begin
      apply_reset(4);
      for (int position = 0; position < NUM_ENGINES * SEGMENT_BEATS; position += 5) begin
        start_capture(position % 8);
        wait_idle("the clear");
        cap_enable = 1'b1;
        while (counted_segments.size() < 6 || accepted % (NUM_ENGINES * SEGMENT_BEATS) != position) tick();
        stop_capture();
        tick(4);
        read_counters();
        check_counters($sformatf("stop in full traffic at beat %0d", position));
      end
      for (int delay = 4; delay < 100; delay += 23) begin
        start_capture(delay % 8);
        wait_idle("the clear");
        run_window(7 * SEGMENT_BEATS + delay % SEGMENT_BEATS);
        tick(delay);
        stop_capture();
        tick(4);
        read_counters();
        check_counters($sformatf("stop %0d cycles after the window", delay));
      end
    end

    // the beat after that stop was beat 0 of a new phase
    capture("capture after the last stop", 3, 25 * SEGMENT_BEATS, 0);
  endtask

  string test_name;

  initial begin
    foreach (beat13_epoch[i]) beat13_epoch[i] = -1;
    foreach (predicted[i]) predicted[i] = 0;
    foreach (read_request[i]) read_request[i] = 1'b0;
    foreach (read_address[i]) read_address[i] = '0;
    foreach (read_words[i]) read_words[i] = '0;
    foreach (read_seen[i]) read_seen[i] = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, %0d engines, clock %0.3f ns", test_name, NUM_ENGINES, period_ns);
    tick();
    case (test_name)
      "workload": test_workload();
      "gaps":     test_gaps();
      "forward":  test_forward();
      "reset":    test_reset();
      "stop":     test_stop();
      "clean":    test_clean();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    tick(4);
    finish_bench();
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: %0d cycles", WATCHDOG_CYCLES));
    finish_bench();
  end

endmodule

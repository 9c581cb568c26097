// Fit tile testbench

`timescale 1ns / 1ps

module vtx_tile_tb;

  // sizes and limits
  localparam int PAIR_WORDS = 30;
  localparam int MAX_PAIRS = 2048;
  localparam int MAX_WORDS = 3 + PAIR_WORDS * MAX_PAIRS;
  localparam int RESET_CYCLES = 64;
  localparam int ERROR_LIMIT = 10;
  localparam int STALL_LIMIT = 8000;
  localparam int FIGURE_LIMIT = 600;
  localparam int FIGURE_FIRST = 4;

  // The tile registers rst_n once more inside, so outputs are judged only
  // from this many cycles after rst_n falls. Gate-level runs start from a
  // random state, which gives no meaning to outputs before that.
  localparam int RESET_SETTLE = 8;

  // res_busy may rise this late after the first beat of a pair, and must be
  // low this long after the last result beat while nothing is fed.
  localparam int BUSY_RISE = 2;
  localparam int BUSY_FALL = 8;

  // binary32 infinities
  localparam logic [31:0] PLUS_INFINITY = 32'h7F80_0000;
  localparam logic [31:0] MINUS_INFINITY = 32'hFF80_0000;

  // ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_PATTERN = 2;

  typedef struct packed {
    logic [23:0][31:0] track;
    logic [31:0] tag;
    logic pass;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] chi2;
  } pair_t;

  typedef struct packed {
    logic [31:0] tag;
    logic [31:0] index;
    logic pass;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] chi2;
  } expect_t;

  // tile ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic feed_valid = 1'b0;
  logic feed_cfg = 1'b0;
  logic feed_last = 1'b0;
  logic [127:0] feed_data = '0;
  logic [31:0] feed_tag = '0;
  logic feed_credit;
  logic [31:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_pass;
  logic res_ready = 1'b1;
  logic res_busy;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  vtx_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .feed_valid(feed_valid),
    .feed_cfg(feed_cfg),
    .feed_last(feed_last),
    .feed_data(feed_data),
    .feed_tag(feed_tag),
    .feed_credit(feed_credit),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_pass(res_pass),
    .res_ready(res_ready),
    .res_busy(res_busy),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  real period_ns = 1.111;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 200000;

  // case file contents
  pair_t pairs[$];
  logic [31:0] file_chi2_cut = '0;
  logic [31:0] file_r2_cut = '0;
  logic [31:0] case_words[MAX_WORDS];
  logic [31:0] case_check[MAX_WORDS];

  // scoreboard
  expect_t outstanding[$];
  logic [31:0] stale_tags[$];
  logic [33:0] beats[$];
  longint done_cycles[$];
  int credits = 1;
  int held = 0;
  int feed_beat = 0;
  int results_done = 0;
  int results_pass = 0;
  int credits_seen = 0;
  longint held_since = 0;
  longint idle_since = 0;
  longint last_feed = 0;
  longint last_progress = 0;
  bit reset_acted = 1'b0;
  int reset_low = 0;
  bit stalled = 1'b0;
  int stall_run = 0;
  int longest_stall = 0;
  logic [33:0] stalled_beat = '0;
  int ready_mode = READY_HIGH;
  int ready_phase = 5;
  int ready_left = 0;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // report and stop
  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s), first: %s", errors, first_error);
    $finish;
  endtask

  task automatic error(string message);
    string line;
    if (finished) return;
    line = $sformatf("%s at %0.1f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    $display("ERROR %s", line);
    if (errors == 0) first_error = line;
    errors++;
    if (errors >= ERROR_LIMIT) finish_bench();
  endtask

  task automatic abort(string message);
    error(message);
    finish_bench();
  endtask

  task automatic progress(string message);
    if (!finished) $display("tile_tb %s: %s", test_name, message);
  endtask

  // binary32 helpers
  function automatic bit fp_is_nan(logic [31:0] w);
    return w[30:23] == 8'hFF && w[22:0] != 0;
  endfunction

  function automatic real fp_value(logic [31:0] w);
    real magnitude;
    real scale;
    int exponent;
    exponent = (w[30:23] == 0) ? -126 : int'(w[30:23]) - 127;
    scale = 1.0;
    for (int k = 0; k < exponent; k++) scale = scale * 2.0;
    for (int k = 0; k > exponent; k--) scale = scale / 2.0;
    if (w[30:23] == 8'hFF) magnitude = 1.0e300 * 1.0e300;
    else if (w[30:23] == 0) magnitude = (w[22:0] / 8388608.0) * scale;
    else magnitude = (1.0 + w[22:0] / 8388608.0) * scale;
    return w[31] ? -magnitude : magnitude;
  endfunction

  // Ordered a <= b, false with a NaN, and -0 equal to +0.
  function automatic bit fp_le(logic [31:0] a, logic [31:0] b);
    if (fp_is_nan(a) || fp_is_nan(b)) return 1'b0;
    return fp_value(a) <= fp_value(b);
  endfunction

  // Positive normal values only; the mantissa is truncated.
  function automatic logic [31:0] fp_bits(real value);
    real mantissa = value;
    int exponent = 0;
    while (mantissa >= 2.0) begin
      mantissa = mantissa / 2.0;
      exponent++;
    end
    while (mantissa < 1.0) begin
      mantissa = mantissa * 2.0;
      exponent--;
    end
    return {1'b0, 8'(exponent + 127), 23'($rtoi((mantissa - 1.0) * 8388608.0))};
  endfunction

  function automatic string fp_text(logic [31:0] w);
    return $sformatf("%08h (%g)", w, fp_value(w));
  endfunction

  // load a case file
  task automatic load_pairs(string name, int limit);
    string path;
    int handle;
    int count;
    int words;
    path = {"tests/cases/tile_pairs_", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);

    // Load twice over different fills so that a short file shows as words
    // that kept their fill.
    foreach (case_words[k]) begin
      case_words[k] = 32'h0000_0000;
      case_check[k] = 32'hFFFF_FFFF;
    end
    $readmemh(path, case_words);
    $readmemh(path, case_check);
    count = int'(case_words[0]);
    if (case_words[0] != case_check[0] || count == 0) begin
      abort($sformatf("case file %s is empty", path));
      return;
    end
    if (count > MAX_PAIRS) begin
      abort($sformatf("case file %s holds %0d pairs, the testbench takes %0d", path, count, MAX_PAIRS));
      return;
    end
    words = 3 + PAIR_WORDS * count;
    for (int k = 0; k < words; k++) begin
      if (case_words[k] != case_check[k]) begin
        abort($sformatf("case file %s ends at word %0d of %0d", path, k, words));
        return;
      end
    end

    // unpack pairs
    file_chi2_cut = case_words[1];
    file_r2_cut = case_words[2];
    if (limit > 0 && limit < count) count = limit;
    pairs.delete();
    for (int p = 0; p < count; p++) begin
      automatic pair_t pair;
      automatic int base = 3 + PAIR_WORDS * p;
      for (int k = 0; k < 24; k++) pair.track[k] = case_words[base + k];
      pair.tag = case_words[base + 24];
      if (case_words[base + 25] > 1) begin
        abort($sformatf("case file %s: pair %0d has pass word %08h", path, p, case_words[base + 25]));
        return;
      end
      pair.pass = case_words[base + 25][0];
      pair.x = case_words[base + 26];
      pair.y = case_words[base + 27];
      pair.z = case_words[base + 28];
      pair.chi2 = case_words[base + 29];
      pairs.push_back(pair);
    end
    cycle_limit = cycle + 60000 + 4000 * longint'(count);
    progress($sformatf("%0d pairs from %s, chi2 cut %s, min r2 cut %s", count, path,
                       fp_text(file_chi2_cut), fp_text(file_r2_cut)));
  endtask

  // result checks
  task automatic finish_result();
    logic [31:0] tag;
    logic pass;
    int found;
    int size;
    expect_t expected;
    size = beats.size();
    tag = beats[size - 1][33:2];
    pass = beats[size - 1][1];
    if (size == 1 && pass) error($sformatf("tag %08h: one-beat result with res_pass 1", tag));
    if (size == 5 && !pass) error($sformatf("tag %08h: five-beat result with res_pass 0", tag));
    if (size != 1 && size != 5) error($sformatf("tag %08h: result of %0d beats", tag, size));

    found = -1;
    foreach (outstanding[k]) begin
      if (found < 0 && outstanding[k].tag == tag) found = k;
    end
    if (found < 0) begin
      automatic bit stale = 1'b0;
      foreach (stale_tags[k]) begin
        if (stale_tags[k] == tag) stale = 1'b1;
      end
      if (stale) error($sformatf("stale result, tag %08h was sent before the last reset", tag));
      else error($sformatf("result with tag %08h, which no pair in the tile carries", tag));
      beats.delete();
      return;
    end

    expected = outstanding[found];
    outstanding.delete(found);
    if (pass != expected.pass) begin
      error($sformatf("pair %0d tag %08h: res_pass %0d, expected %0d (chi2 %s, x %s, y %s)",
                      expected.index, tag, pass, expected.pass, fp_text(expected.chi2),
                      fp_text(expected.x), fp_text(expected.y)));
    end else if (pass && size == 5) begin
      if (beats[0][33:2] != expected.x) error($sformatf("pair %0d x: %08h, expected %08h", expected.index, beats[0][33:2], expected.x));
      if (beats[1][33:2] != expected.y) error($sformatf("pair %0d y: %08h, expected %08h", expected.index, beats[1][33:2], expected.y));
      if (beats[2][33:2] != expected.z) error($sformatf("pair %0d z: %08h, expected %08h", expected.index, beats[2][33:2], expected.z));
      if (beats[3][33:2] != expected.chi2) error($sformatf("pair %0d chi2: %08h, expected %08h", expected.index, beats[3][33:2], expected.chi2));
    end
    beats.delete();

    results_done++;
    if (pass) results_pass++;
    done_cycles.push_back(cycle);
    if (held > 0) held--;
    if (held == 0) idle_since = cycle;
    if (results_done % 16 == 0) progress($sformatf("%0d results, %0d passing, cycle %0d", results_done, results_pass, cycle));
  endtask

  // output monitor
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_low++;
      if (reset_low >= RESET_SETTLE) reset_acted = 1'b1;
      beats.delete();
      stalled = 1'b0;
      held = 0;
      feed_beat = 0;
      idle_since = cycle;
      last_progress = cycle;
    end else begin
      reset_low = 0;
    end

    if (!finished && cycle > cycle_limit) abort($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    if (!finished && held > 0 && cycle - last_progress > longint'(STALL_LIMIT)) begin
      abort($sformatf("watchdog: no progress for %0d cycles with %0d pair(s) in the tile", STALL_LIMIT, held));
    end

    if (reset_acted && (rst_n || reset_low >= RESET_SETTLE)) begin
      // unknown outputs
      if ($isunknown({res_valid, res_last, res_pass, res_busy, feed_credit})) begin
        error($sformatf("unknown control output: res_valid %b res_last %b res_pass %b res_busy %b feed_credit %b",
                        res_valid, res_last, res_pass, res_busy, feed_credit));
      end else if (res_valid && $isunknown(res_data)) begin
        error($sformatf("unknown res_data %h in a valid beat", res_data));
      end

      if (!rst_n) begin
        if (res_valid) error("res_valid high while rst_n is low");
        if (feed_credit) error("feed_credit high while rst_n is low");
      end else begin
        // busy
        if (held > 0 && cycle >= held_since + longint'(BUSY_RISE) && res_busy !== 1'b1) begin
          error($sformatf("res_busy low with %0d pair(s) in the tile", held));
        end
        if (held == 0 && cycle >= idle_since + longint'(BUSY_FALL) && cycle >= last_feed + longint'(BUSY_FALL) && res_busy !== 1'b0) begin
          error("res_busy high while the tile holds nothing");
        end

        // credits
        if (feed_credit) begin
          credits++;
          credits_seen++;
          last_progress = cycle;
          if (credits > 1) error($sformatf("feed_credit gives %0d credits, the tile has one landing slot", credits));
        end

        // held beats
        if (stalled) begin
          if (!res_valid) error("res_valid fell before its beat was accepted");
          else if ({res_data, res_pass, res_last} != stalled_beat) begin
            error($sformatf("held beat changed from %h to %h while res_ready was low",
                            stalled_beat, {res_data, res_pass, res_last}));
          end
        end
        stalled = res_valid && !res_ready;
        stall_run = stalled ? stall_run + 1 : 0;
        if (stall_run > longest_stall) longest_stall = stall_run;
        stalled_beat = {res_data, res_pass, res_last};

        // result beats
        if (res_valid && res_ready) begin
          last_progress = cycle;
          if (held == 0 && beats.size() == 0) error($sformatf("result beat %08h while no pair is in the tile", res_data));
          beats.push_back({res_data, res_pass, res_last});
          if (res_last) finish_result();
          else if (beats.size() >= 5) begin
            error($sformatf("result runs past 5 beats without res_last, beat %08h", res_data));
            beats.delete();
          end
        end

        // feed beats
        if (feed_valid) last_feed = cycle;
        if (feed_valid && !feed_cfg) begin
          if (feed_beat == 0) begin
            if (held == 0) held_since = cycle;
            held++;
            last_progress = cycle;
          end
          feed_beat = (feed_beat + 1) % 6;
        end
      end
    end
  end

  // result ready
  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_LOW: res_ready = 1'b0;
      default: begin
        // Cycle through random, long low, toggling and sparse phases.
        if (ready_left == 0) begin
          ready_phase = (ready_phase + 1) % 6;
          case (ready_phase)
            0: ready_left = 2000;
            1: ready_left = 3000;
            2: ready_left = 1000;
            3: ready_left = 2000;
            4: ready_left = 1500;
            default: ready_left = 2500;
          endcase
        end
        ready_left--;
        case (ready_phase)
          0: res_ready = ($urandom % 100) < 50;
          1: res_ready = 1'b0;
          2: res_ready = ~res_ready;
          3: res_ready = ($urandom % 100) < 15;
          4: res_ready = ($urandom % 100) < 85;
          default: res_ready = 1'b0;
        endcase
      end
    endcase
  end

  // feed bus
  // Every driver task starts just after a falling edge, drives the bus for
  // the coming rising edge and returns after the next falling edge.
  task automatic idle(int count);
    repeat (count) begin
      feed_valid = 1'b0;
      feed_cfg = 1'b0;
      feed_last = 1'($urandom);
      feed_data = {$urandom, $urandom, $urandom, $urandom};
      feed_tag = $urandom;
      @(negedge clk);
    end
  endtask

  task automatic send_config(logic [31:0] chi2_cut, logic [31:0] r2_cut);
    feed_valid = 1'b1;
    feed_cfg = 1'b1;
    feed_last = 1'b1;
    feed_data = {64'h0, r2_cut, chi2_cut};
    feed_tag = $urandom;
    @(negedge clk);
    progress($sformatf("config beat, chi2 cut %s, min r2 cut %s", fp_text(chi2_cut), fp_text(r2_cut)));
  endtask

  task automatic wait_credit();
    while (credits < 1 && !finished) idle(1);
  endtask

  function automatic bit tag_in_use(logic [31:0] tag);
    foreach (outstanding[k]) begin
      if (outstanding[k].tag == tag) return 1'b1;
    end
    foreach (stale_tags[k]) begin
      if (stale_tags[k] == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Scramble each tag so that every tag bit toggles and the tags in the
  // tile, and those sent before a reset, stay unique.
  task automatic send_pair(int index, logic pass);
    pair_t pair;
    expect_t expected;
    logic [31:0] tag;
    pair = pairs[index];
    wait_credit();
    if (finished) return;
    do tag = pair.tag ^ $urandom; while (tag_in_use(tag));
    expected.tag = tag;
    expected.index = index;
    expected.pass = pass;
    expected.x = pair.x;
    expected.y = pair.y;
    expected.z = pair.z;
    expected.chi2 = pair.chi2;
    outstanding.push_back(expected);
    credits--;
    for (int b = 0; b < 6; b++) begin
      feed_valid = 1'b1;
      feed_cfg = 1'b0;
      feed_last = (b == 5);
      feed_data = {pair.track[4 * b + 3], pair.track[4 * b + 2], pair.track[4 * b + 1], pair.track[4 * b]};
      feed_tag = (b == 0) ? tag : $urandom;
      @(negedge clk);
    end
  endtask

  task automatic wait_results();
    while (outstanding.size() > 0 && !finished) idle(1);
  endtask

  task automatic wait_idle();
    wait_results();
    idle(BUSY_FALL + 4);
  endtask

  // Hold rst_n low, then return in the first cycle after the rising edge
  // that samples it high.
  task automatic apply_reset(int length);
    rst_n = 1'b0;
    foreach (outstanding[k]) stale_tags.push_back(outstanding[k].tag);
    outstanding.delete();
    credits = 1;
    idle(length);
    rst_n = 1'b1;
    idle(1);
    progress($sformatf("reset released after %0d cycles, %0d stale tag(s)", length, stale_tags.size()));
  endtask

  // test sequences
  task automatic run_stream(bit gaps);
    int gap;
    for (int p = 0; p < pairs.size() && !finished; p++) begin
      if (gaps) begin
        wait_credit();
        case ($urandom % 8)
          0, 1: gap = 0;
          2: gap = 1;
          3: gap = 3;
          4, 5: gap = $urandom % 200;
          6: gap = 700 + $urandom % 300;
          default: gap = 1500;
        endcase
        idle(gap);
      end
      send_pair(p, pairs[p].pass);
    end
    wait_idle();
  endtask

  task automatic test_workload();
    real figure;
    int count;
    run_stream(1'b0);
    count = done_cycles.size();
    if (count <= FIGURE_FIRST) begin
      error($sformatf("%0d results are too few to measure cycles per pair", count));
      return;
    end

    // Measure from the result that completes the pipeline fill to the last
    // one, so that the cycles in which the contexts start empty are left out.
    figure = real'(done_cycles[count - 1] - done_cycles[FIGURE_FIRST - 1]) / real'(count - FIGURE_FIRST);
    $display("FIGURE cycles_per_pair %0.1f", figure);
    if (figure > FIGURE_LIMIT) error($sformatf("%0.1f cycles per pair, the limit is %0d", figure, FIGURE_LIMIT));
  endtask

  // Open the cuts so that every result without a NaN in chi2, x or y leaves
  // in full, and its x, y, z and chi2 are checked too.
  task automatic run_open_cuts();
    int full = 0;
    send_config(PLUS_INFINITY, MINUS_INFINITY);
    foreach (pairs[p]) begin
      automatic logic open_pass = !fp_is_nan(pairs[p].chi2) && !fp_is_nan(pairs[p].x) && !fp_is_nan(pairs[p].y);
      if (open_pass) full++;
      send_pair(p, open_pass);
    end
    wait_idle();
    progress($sformatf("open cuts: %0d of %0d results in full", full, pairs.size()));
  endtask

  task automatic test_special();
    int nan_results = 0;
    foreach (pairs[p]) begin
      if (fp_is_nan(pairs[p].chi2) || fp_is_nan(pairs[p].x) || fp_is_nan(pairs[p].y)) begin
        nan_results++;
        if (pairs[p].pass) error($sformatf("case pair %0d has a NaN result and expects a pass", p));
      end
    end
    if (nan_results == 0) error("special cases hold no NaN result");
    progress($sformatf("%0d pairs with a NaN result", nan_results));
    run_stream(1'b0);
    run_open_cuts();
  endtask

  // Run the tie pairs under the file cuts, then under open cuts so that every
  // result is checked in full.
  task automatic test_rounding();
    run_stream(1'b0);
    run_open_cuts();
  endtask

  task automatic test_backpressure();
    ready_mode = READY_PATTERN;
    for (int p = 0; p < pairs.size() && !finished; p++) send_pair(p, pairs[p].pass);
    wait_results();
    ready_mode = READY_HIGH;
    wait_idle();
    progress($sformatf("longest wait of a result beat for res_ready: %0d cycles", longest_stall));
    if (longest_stall < 2000) error("no result beat waited 2000 cycles for res_ready");
  endtask

  task automatic test_feedgaps();
    idle(2000);
    progress("first pair after 2000 idle cycles");
    run_stream(1'b1);
  endtask

  task automatic first_pass(output int index);
    index = -1;
    foreach (pairs[p]) begin
      if (index < 0 && pairs[p].pass) index = p;
    end
  endtask

  // Restart after a reset: config beat in the first cycle, then pairs as
  // soon as the credits allow, a passing pair first.
  task automatic restart(int first);
    send_config(file_chi2_cut, file_r2_cut);
    send_pair(first, 1'b1);
    for (int k = 1; k < 4; k++) send_pair((first + k * 7) % pairs.size(), pairs[(first + k * 7) % pairs.size()].pass);
    wait_idle();
  endtask

  task automatic test_reset();
    int first;
    first_pass(first);
    if (first < 0) begin
      error("reset test needs a passing pair");
      return;
    end
    send_config(file_chi2_cut, file_r2_cut);

    // reset in mid-pair, the feed going on in reset
    progress("reset in mid-pair");
    send_pair(0, pairs[0].pass);
    send_pair(1, pairs[1].pass);
    wait_credit();
    for (int b = 0; b < 6; b++) begin
      feed_valid = 1'b1;
      feed_cfg = 1'b0;
      feed_last = (b == 5);
      feed_data = {pairs[2].track[4 * b + 3], pairs[2].track[4 * b + 2], pairs[2].track[4 * b + 1], pairs[2].track[4 * b]};
      feed_tag = $urandom;
      if (b == 3) rst_n = 1'b0;
      @(negedge clk);
    end
    apply_reset(RESET_CYCLES - 3);
    restart(first);

    // reset with both contexts fitting
    progress("reset while fitting");
    for (int k = 0; k < 3; k++) send_pair(k + 3, pairs[k + 3].pass);
    idle(400);
    apply_reset(RESET_CYCLES);
    restart(first);

    // reset in mid-result
    progress("reset in mid-result");
    for (int k = 0; k < 3; k++) send_pair(first, 1'b1);
    while (beats.size() != 2 && !finished) idle(1);
    apply_reset(100);
    restart(first);

    // reset while a result waits for res_ready
    progress("reset with a result held");
    ready_mode = READY_LOW;
    for (int k = 0; k < 3; k++) send_pair((first + k) % pairs.size(), pairs[(first + k) % pairs.size()].pass);
    while (!res_valid && !finished) idle(1);
    idle(20);
    apply_reset(RESET_CYCLES);
    ready_mode = READY_HIGH;
    restart(first);

    // reset in the cycle of a credit pulse
    progress("reset on a credit pulse");
    send_pair(first, 1'b1);
    while (!feed_credit && !finished) idle(1);
    apply_reset(RESET_CYCLES);
    restart(first);

    // reset right after a config beat
    progress("reset after a config beat");
    send_config(file_chi2_cut, file_r2_cut);
    apply_reset(RESET_CYCLES);
    restart(first);

    // full pass after the resets
    progress("all pairs after the resets");
    run_stream(1'b0);
  endtask

  task automatic test_config();
    real r2[$];
    real sorted[$];
    real low;
    real high;
    logic [31:0] chi2_values[$];
    logic [31:0] chi2_cut;
    logic [31:0] r2_cut;
    logic predicted[$];
    int changed = 0;
    int gained = 0;

    // Pick a chi2 cut equal to the median chi2 of the passing pairs, so that
    // one pair lies on the cut.
    foreach (pairs[p]) begin
      if (pairs[p].pass) chi2_values.push_back(pairs[p].chi2);
    end
    if (chi2_values.size() < 2) begin
      error("config test needs two passing pairs");
      return;
    end
    chi2_values.sort() with (fp_value(item));
    chi2_cut = chi2_values[chi2_values.size() / 2];

    // Pick a min r2 cut in a gap of at least 0.1% between the pairs' x*x + y*y,
    // so that rounding inside the tile can't move a pair across it. Take it
    // below the first cut where pairs lie there, so that some pairs fail
    // the first cuts and pass the second.
    foreach (pairs[p]) begin
      automatic real value = fp_value(pairs[p].x) * fp_value(pairs[p].x) + fp_value(pairs[p].y) * fp_value(pairs[p].y);
      r2.push_back(value);
      if (!fp_is_nan(pairs[p].x) && !fp_is_nan(pairs[p].y) && value > 1.0e-30 && value < 1.0e30) sorted.push_back(value);
    end
    sorted.sort();
    low = fp_value(file_r2_cut);
    if (sorted.size() > 4 && sorted[1] < low) begin
      while (sorted[sorted.size() - 1] >= low) sorted.pop_back();
    end
    r2_cut = '0;
    for (int k = sorted.size() / 3; k + 1 < sorted.size() && r2_cut == 0; k++) begin
      low = sorted[k];
      high = sorted[k + 1];
      if (high > low * 1.002) r2_cut = fp_bits($sqrt(low * high));
    end
    if (r2_cut == 0) begin
      error("config test finds no gap in x*x + y*y for a min r2 cut");
      return;
    end

    // predicted decisions
    foreach (pairs[p]) begin
      automatic logic decision;
      decision = fp_le(pairs[p].chi2, chi2_cut) && !fp_is_nan(pairs[p].x) && !fp_is_nan(pairs[p].y)
                 && fp_value(r2_cut) <= r2[p];
      predicted.push_back(decision);
      if (decision != pairs[p].pass) changed++;
      if (decision && !pairs[p].pass) gained++;
    end
    progress($sformatf("second cuts change %0d decision(s), %0d from fail to pass", changed, gained));
    if (gained == 0 || changed == gained) error("second cuts must turn a pass into a fail and a fail into a pass");

    // first cuts
    send_config(file_chi2_cut, file_r2_cut);
    foreach (pairs[p]) send_pair(p, pairs[p].pass);
    wait_results();

    // second cuts, sent as soon as the last result has left
    send_config(chi2_cut, r2_cut);
    foreach (pairs[p]) send_pair(p, predicted[p]);
    wait_results();

    // open cuts
    run_open_cuts();

    // first cuts again
    send_config(file_chi2_cut, file_r2_cut);
    foreach (pairs[p]) send_pair(p, pairs[p].pass);
    wait_idle();
  endtask

  // main sequence
  initial begin
    int seed;
    int limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("pairs=%d", limit)) limit = 0;
    void'($urandom(seed));

    // reset
    idle(1);
    rst_n = 1'b0;
    idle(RESET_CYCLES + 16);
    rst_n = 1'b1;
    idle(1);
    progress($sformatf("reset released, clock period %0.3f ns", period_ns));

    case (test_name)
      "workload": load_pairs("workload", limit);
      "special": load_pairs("special", limit);
      "rounding": load_pairs("rounding", limit);
      "normal", "backpressure", "feedgaps", "reset", "config": load_pairs("normal", limit);
      default: abort($sformatf("unknown test '%s'", test_name));
    endcase

    if (!finished) begin
      if (test_name != "reset" && test_name != "config") send_config(file_chi2_cut, file_r2_cut);
      case (test_name)
        "workload": test_workload();
        "normal": run_stream(1'b0);
        "special": test_special();
        "rounding": test_rounding();
        "backpressure": test_backpressure();
        "feedgaps": test_feedgaps();
        "reset": test_reset();
        "config": test_config();
        default: ;
      endcase
    end

    // final checks
    if (outstanding.size() > 0) error($sformatf("%0d pair(s) gave no result", outstanding.size()));
    if (results_done == 0) error("no result was checked");
    progress($sformatf("%0d results, %0d passing, %0d credits, %0d cycles", results_done, results_pass, credits_seen, cycle));
    finish_bench();
  end

endmodule

// COULEE-VTX top testbench

`timescale 1ns/1ps

module coulee_vtx_tb;

  import vtx_pkg::*;

  // reset lengths
  localparam int RESET_CYCLES = 64;
  localparam int CSR_RESET_CYCLES = 4;

  // Stream ports fall within 4 clk cycles of rst_n and the AXI4-Lite readies within
  // 4 csr_clk cycles, and the AXI4-Lite side reopens within 54 clk cycles of its release.
  localparam int RESET_REACH_CYCLES = 4;
  localparam int READY_REACH_EDGES = 4;
  localparam int REOPEN_CYCLES = 54;
  // csr_rst_n passes a two-flop synchronizer and a register before the responses fall.
  localparam int CSR_REACH_EDGES = 3;

  // clocks
  localparam real CSR_PERIOD_NS = 2.222;
  localparam real CSR_PHASE_NS = 0.317;

  // limits and run lengths
  localparam real CYCLES_PER_PAIR_LIMIT = 75.0;
  localparam int IDLE_CYCLES = 6000;
  localparam int DRAIN_CYCLES = 120000;
  localparam int CASE_WORDS = 1 << 18;

  // register map
  localparam logic [7:0] A_CONTROL = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h04;
  localparam logic [7:0] A_IP_CUT = 8'h08;
  localparam logic [7:0] A_VTX_CUT = 8'h0C;
  localparam logic [7:0] A_R2_CUT = 8'h10;
  localparam logic [7:0] A_CONFIG = 8'h14;
  localparam logic [7:0] A_COUNTERS = 8'h20;
  localparam logic [31:0] CONFIG_VALUE = {16'h5654, 8'(FIT_CONTEXTS), 8'(TILES)};
  localparam logic [31:0] VTX_CUT_RESET = 32'h7F80_0000;
  localparam logic [31:0] FP_MINUS_INF = 32'hFF80_0000;
  localparam logic [31:0] FP_PLUS_INF = 32'h7F80_0000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // counter numbers
  localparam int C_EVENTS = 0;
  localparam int C_TRACKS = 1;
  localparam int C_DROPPED = 2;
  localparam int C_MALFORMED = 3;
  localparam int C_RESYNC = 4;
  localparam int C_ISSUED = 5;
  localparam int C_RETIRED = 6;
  localparam int C_VERTICES = 7;

  // ports
  logic clk = 1'b0;
  logic csr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  logic [127:0] trk_tdata = '0;
  logic trk_tvalid = 1'b0;
  logic trk_tlast = 1'b0;
  logic trk_tready;
  logic [127:0] vtx_tdata;
  logic vtx_tvalid;
  logic vtx_tlast;
  logic vtx_tready = 1'b0;
  logic [7:0] csr_awaddr = '0;
  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready = 1'b0;
  logic [7:0] csr_araddr = '0;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  coulee_vtx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .csr_clk     (csr_clk),
    .csr_rst_n   (csr_rst_n),
    .trk_tdata   (trk_tdata),
    .trk_tvalid  (trk_tvalid),
    .trk_tlast   (trk_tlast),
    .trk_tready  (trk_tready),
    .vtx_tdata   (vtx_tdata),
    .vtx_tvalid  (vtx_tvalid),
    .vtx_tlast   (vtx_tlast),
    .vtx_tready  (vtx_tready),
    .csr_awaddr  (csr_awaddr),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_araddr  (csr_araddr),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string test_name = "";
  bit failed = 1'b0;
  real clk_period_ns = 1.111;
  longint clk_cycle = 0;

  // report a failure and stop
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0.3f ns] ERROR %s", $realtime, reason);
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // core clock from +period_ns
  initial begin : core_clock
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.111;
    end
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // AXI4-Lite clock, asynchronous phase
  initial begin : register_clock
    #(CSR_PHASE_NS);
    forever begin
      csr_clk = 1'b1;
      #(CSR_PERIOD_NS / 2.0);
      csr_clk = 1'b0;
      #(CSR_PERIOD_NS / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Case files

  typedef struct {
    string name;
    logic [31:0] ip_cut;
    logic [31:0] vtx_cut;
    logic [31:0] r2_cut;
    int first_event;
    int events;
    int pairs;
  } case_t;

  typedef struct {
    int case_index;
    int first_beat;
    int beats;
    int first_vertex;
    int vertices;
    int pairs;
    logic [127:0] end_record;
  } event_t;

  typedef struct {
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] chi2;
    logic [31:0] tag;
  } vertex_t;

  logic [32:0] case_image [CASE_WORDS];
  case_t cases[$];
  event_t case_events[$];
  logic [128:0] case_beats[$];
  vertex_t case_vertices[$];

  // read tests/cases/top_<name>.hex; bit 32 of each image word marks a word the file left unset
  function automatic int load_case(string name);
    string path;
    int handle;
    int beats;
    int records;
    int total;
    int word;
    int event_index;
    int event_vertices;
    int event_first_beat;
    int event_first_vertex;
    case_t entry;
    event_t event_entry;
    vertex_t vertex;
    logic [127:0] data;

    path = {"tests/cases/top_", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return -1;
    end
    $fclose(handle);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_image[i] = {1'b1, 32'h0};
    end
    $readmemh(path, case_image);

    // check the header and the length
    for (int i = 0; i < 5; i++) begin
      if (case_image[i][32]) begin
        fail($sformatf("case file %s is empty or its header is short", path));
        return -1;
      end
    end
    beats = int'(case_image[3][31:0]);
    records = int'(case_image[4][31:0]);
    if (beats <= 0 || records <= 0) begin
      fail($sformatf("case file %s holds no beats or no records", path));
      return -1;
    end
    total = 5 + 5 * beats + 6 * records;
    if (total > CASE_WORDS) begin
      fail($sformatf("case file %s is longer than the bench reads", path));
      return -1;
    end
    for (int i = 0; i < total; i++) begin
      if (case_image[i][32]) begin
        fail($sformatf("case file %s ends at word %0d of %0d", path, i, total));
        return -1;
      end
    end
    if (total < CASE_WORDS && !case_image[total][32]) begin
      fail($sformatf("case file %s holds words beyond its %0d records", path, records));
      return -1;
    end

    entry.name = name;
    entry.ip_cut = case_image[0][31:0];
    entry.vtx_cut = case_image[1][31:0];
    entry.r2_cut = case_image[2][31:0];
    entry.first_event = case_events.size();
    entry.events = 0;
    entry.pairs = 0;

    // split the beats into events at TLAST
    event_first_beat = case_beats.size();
    for (int b = 0; b < beats; b++) begin
      word = 5 + 5 * b;
      if (case_image[word][31:1] != 0) begin
        fail($sformatf("case file %s: beat %0d has TLAST word %h", path, b, case_image[word][31:0]));
        return -1;
      end
      data = {case_image[word + 4][31:0], case_image[word + 3][31:0], case_image[word + 2][31:0], case_image[word + 1][31:0]};
      case_beats.push_back({case_image[word][0], data});
      if (case_image[word][0]) begin
        event_entry.case_index = cases.size();
        event_entry.first_beat = event_first_beat;
        event_entry.beats = case_beats.size() - event_first_beat;
        event_entry.first_vertex = 0;
        event_entry.vertices = 0;
        event_entry.pairs = 0;
        event_entry.end_record = '0;
        case_events.push_back(event_entry);
        event_first_beat = case_beats.size();
      end
    end
    if (event_first_beat != case_beats.size()) begin
      fail($sformatf("case file %s: the last beat has no TLAST", path));
      return -1;
    end
    entry.events = case_events.size() - entry.first_event;

    // attach vertex and end-of-event records to their events
    event_index = 0;
    event_vertices = 0;
    event_first_vertex = case_vertices.size();
    for (int r = 0; r < records; r++) begin
      word = 5 + 5 * beats + 6 * r;
      if (event_index >= entry.events) begin
        fail($sformatf("case file %s: record %0d follows the last event", path, r));
        return -1;
      end
      if (case_image[word][31:0] == 32'd1) begin
        vertex.x = case_image[word + 1][31:0];
        vertex.y = case_image[word + 2][31:0];
        vertex.z = case_image[word + 3][31:0];
        vertex.chi2 = case_image[word + 4][31:0];
        vertex.tag = case_image[word + 5][31:0];
        if (vertex.tag[31:16] != 16'(event_index)) begin
          fail($sformatf("case file %s: vertex tag %h is not of event %0d", path, vertex.tag, event_index));
          return -1;
        end
        case_vertices.push_back(vertex);
        event_vertices++;
      end else if (case_image[word][31:0] == 32'd2) begin
        data = {case_image[word + 4][31:0], case_image[word + 3][31:0], case_image[word + 2][31:0], case_image[word + 1][31:0]};
        if (data[127:124] != REC_END_OF_EVENT || data[15:0] != 16'(event_index) || int'(data[47:32]) != event_vertices) begin
          fail($sformatf("case file %s: end-of-event record %032h does not close event %0d with %0d vertices", path, data, event_index, event_vertices));
          return -1;
        end
        event_entry = case_events[entry.first_event + event_index];
        event_entry.first_vertex = event_first_vertex;
        event_entry.vertices = event_vertices;
        event_entry.pairs = int'(data[31:16]);
        event_entry.end_record = data;
        case_events[entry.first_event + event_index] = event_entry;
        entry.pairs += event_entry.pairs;
        event_index++;
        event_vertices = 0;
        event_first_vertex = case_vertices.size();
      end else begin
        fail($sformatf("case file %s: record %0d has kind %0d", path, r, case_image[word][31:0]));
        return -1;
      end
    end
    if (event_index != entry.events || event_vertices != 0) begin
      fail($sformatf("case file %s: %0d end-of-event records for %0d events", path, event_index, entry.events));
      return -1;
    end
    for (int e = entry.first_event; e < case_events.size(); e++) begin
      if (event_pairs(e, entry.ip_cut) != case_events[e].pairs) begin
        fail($sformatf("case file %s: event %0d lists %0d pairs, its tracks give %0d", path, e - entry.first_event,
                       case_events[e].pairs, event_pairs(e, entry.ip_cut)));
        return -1;
      end
    end

    cases.push_back(entry);
    note($sformatf("case %s: %0d events, %0d beats, %0d pairs, %0d vertices, cuts %h %h %h",
                   name, entry.events, beats, entry.pairs, case_vertices.size() - case_events[entry.first_event].first_vertex,
                   entry.ip_cut, entry.vtx_cut, entry.r2_cut));
    return cases.size() - 1;
  endfunction

  function automatic int event_tracks(int event_index);
    return case_events[event_index].beats / 3;
  endfunction

  function automatic bit is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  // ordered binary32 a <= b: false with a NaN, and -0 equals +0
  function automatic bit float_le(logic [31:0] a, logic [31:0] b);
    logic [31:0] key_a;
    logic [31:0] key_b;
    if (is_nan(a) || is_nan(b)) begin
      return 1'b0;
    end
    if (a[30:0] == 0 && b[30:0] == 0) begin
      return 1'b1;
    end
    key_a = a[31] ? ~a : {1'b1, a[30:0]};
    key_b = b[31] ? ~b : {1'b1, b[30:0]};
    return key_a <= key_b;
  endfunction

  // pairs of an event under an IP cut, from the ipchi2 word of each stored track
  function automatic int event_pairs(int event_index, logic [31:0] ip_cut);
    int passing;
    logic [127:0] beat;
    passing = 0;
    for (int t = 0; t < event_tracks(event_index) && t < 256; t++) begin
      beat = case_beats[case_events[event_index].first_beat + 3 * t + 2][127:0];
      passing += int'(float_le(ip_cut, beat[127:96]));
    end
    return passing * (passing - 1) / 2;
  endfunction

  // every stored track of an event meets two IP cuts alike
  function automatic bit same_passing_tracks(int event_index, logic [31:0] cut_a, logic [31:0] cut_b);
    logic [127:0] beat;
    for (int t = 0; t < event_tracks(event_index) && t < 256; t++) begin
      beat = case_beats[case_events[event_index].first_beat + 3 * t + 2][127:0];
      if (float_le(cut_a, beat[127:96]) != float_le(cut_b, beat[127:96])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected results

  typedef struct {
    int event_index;
    logic [15:0] number;
    int seen_base;
    int vertices_left;
    int pairs;
    bit no_vertices;
    bit open_vertices;
    int extra_vertices;
    logic [31:0] vertex_cut;
    int vertices_expected;
  } open_event_t;

  bit extra_seen [logic [31:0]];

  open_event_t open_events[$];
  bit seen_pool[$];
  int event_number = 0;
  int events_opened = 0;
  int events_closed = 0;

  // register contents as the bench expects them
  bit shadow_enable = 1'b0;
  logic [31:0] shadow_ip_cut = '0;
  logic [31:0] shadow_vtx_cut = VTX_CUT_RESET;
  logic [31:0] shadow_r2_cut = '0;

  // cuts held by the tiles, sent when the engine is enabled
  logic [31:0] tile_ip_cut = '0;
  logic [31:0] tile_vtx_cut = VTX_CUT_RESET;
  logic [31:0] tile_r2_cut = '0;

  // counters as the bench expects them
  longint expected_counter [8];

  // high words latched by low-word reads
  logic [31:0] expected_latch [8] = '{default: '0};

  function automatic void clear_expected_counters();
    for (int k = 0; k < 8; k++) begin
      expected_counter[k] = 0;
    end
  endfunction

  // latch the high word on a low-word read
  function automatic void latch_high_word(int k);
    expected_latch[k] = 32'(64'(expected_counter[k]) >> 32);
  endfunction

  function automatic void open_event(int event_index);
    open_event_t entry;
    case_t source_case;
    source_case = cases[case_events[event_index].case_index];
    entry.event_index = event_index;
    entry.number = 16'(event_number);
    entry.seen_base = seen_pool.size();
    entry.vertices_left = case_events[event_index].vertices;
    entry.pairs = case_events[event_index].pairs;
    entry.no_vertices = 1'b0;
    entry.open_vertices = 1'b0;
    entry.extra_vertices = 0;
    entry.vertex_cut = source_case.vtx_cut;

    // With a vertex chi2 cut of -inf no pair passes, so any IP cut gives a known record.
    // With the reset vertex cuts every case vertex passes, and other vertices are
    // checked for their tag alone. The IP cut may differ from the case's if it passes
    // the same tracks.
    if (tile_vtx_cut == FP_MINUS_INF) begin
      entry.no_vertices = 1'b1;
      entry.vertices_left = 0;
      entry.pairs = event_pairs(event_index, tile_ip_cut);
    end else if (tile_vtx_cut == VTX_CUT_RESET && tile_r2_cut == 32'h0
                 && same_passing_tracks(event_index, tile_ip_cut, source_case.ip_cut)) begin
      entry.open_vertices = 1'b1;
    end else if (tile_ip_cut == source_case.ip_cut && tile_r2_cut == source_case.r2_cut
                 && float_le(tile_vtx_cut, source_case.vtx_cut)) begin
      // A vertex chi2 cut at or below the case's passes exactly the case vertices within it.
      entry.vertex_cut = tile_vtx_cut;
      entry.vertices_left = 0;
      for (int v = 0; v < case_events[event_index].vertices; v++) begin
        if (float_le(case_vertices[case_events[event_index].first_vertex + v].chi2, tile_vtx_cut)) begin
          entry.vertices_left++;
        end
      end
    end else begin
      fail($sformatf("event of case %s sent while the tiles hold other cuts", source_case.name));
    end
    entry.vertices_expected = entry.vertices_left;
    for (int v = 0; v < case_events[event_index].vertices; v++) begin
      seen_pool.push_back(1'b0);
    end
    open_events.push_back(entry);
    event_number++;
    events_opened++;
  endfunction

  // a vertex outside the case list, under the reset vertex cuts: a new pair i < j of stored tracks
  function automatic bit open_vertices_allowed(int slot, logic [31:0] tag);
    int stored;
    if (!open_events[slot].open_vertices) begin
      return 1'b0;
    end
    stored = int'(case_events[open_events[slot].event_index].end_record[63:48]);
    if (tag[15:8] >= tag[7:0] || int'(tag[7:0]) >= stored || extra_seen.exists(tag)) begin
      fail($sformatf("vertex with tag %h is no new pair of event %0d", tag, tag[31:16]));
      return 1'b0;
    end
    extra_seen[tag] = 1'b1;
    return 1'b1;
  endfunction

  function automatic void check_vertex(logic [127:0] first, logic [31:0] tag);
    int slot;
    int found;
    event_t event_entry;
    vertex_t want;
    slot = -1;
    for (int i = 0; i < open_events.size(); i++) begin
      if (open_events[i].number == tag[31:16]) begin
        slot = i;
      end
    end
    if (slot < 0) begin
      fail($sformatf("vertex with tag %h belongs to no open event", tag));
      return;
    end
    if (open_events[slot].no_vertices) begin
      fail($sformatf("vertex with tag %h although the vertex chi2 cut passes none", tag));
      return;
    end
    event_entry = case_events[open_events[slot].event_index];
    found = -1;
    for (int v = 0; v < event_entry.vertices; v++) begin
      if (case_vertices[event_entry.first_vertex + v].tag[15:0] == tag[15:0]) begin
        found = v;
      end
    end
    if (is_nan(first[127:96]) || is_nan(first[31:0]) || is_nan(first[63:32])) begin
      fail($sformatf("vertex with tag %h carries a NaN: x %h y %h chi2 %h", tag, first[31:0], first[63:32], first[127:96]));
      return;
    end
    if (found < 0 && open_vertices_allowed(slot, tag)) begin
      open_events[slot].extra_vertices++;
      return;
    end
    if (found < 0) begin
      fail($sformatf("vertex with tag %h is not expected in event %0d", tag, tag[31:16]));
      return;
    end
    want = case_vertices[event_entry.first_vertex + found];
    if (!float_le(want.chi2, open_events[slot].vertex_cut)) begin
      fail($sformatf("vertex %h with chi2 %h passed the vertex chi2 cut %h", tag, want.chi2, open_events[slot].vertex_cut));
      return;
    end
    if (seen_pool[open_events[slot].seen_base + found]) begin
      fail($sformatf("vertex with tag %h arrived twice", tag));
      return;
    end
    if (first !== {want.chi2, want.z, want.y, want.x}) begin
      fail($sformatf("vertex %h: expected x %h y %h z %h chi2 %h, seen x %h y %h z %h chi2 %h", tag,
                     want.x, want.y, want.z, want.chi2, first[31:0], first[63:32], first[95:64], first[127:96]));
      return;
    end
    seen_pool[open_events[slot].seen_base + found] = 1'b1;
    open_events[slot].vertices_left--;
  endfunction

  longint end_record_cycle[$];

  function automatic void check_end_of_event(logic [127:0] record);
    open_event_t entry;
    event_t event_entry;
    logic [127:0] want;
    if (open_events.size() == 0) begin
      fail($sformatf("end-of-event record %032h with no event open", record));
      return;
    end
    entry = open_events[0];
    event_entry = case_events[entry.event_index];
    want = event_entry.end_record;
    want[15:0] = entry.number;
    want[31:16] = 16'(entry.pairs);
    want[47:32] = 16'(entry.vertices_expected);
    if (entry.open_vertices) begin
      want[47:32] = 16'(event_entry.vertices + entry.extra_vertices);
    end
    if (record !== want) begin
      fail($sformatf("end-of-event record: expected %032h, seen %032h", want, record));
      return;
    end
    if (entry.vertices_left != 0) begin
      fail($sformatf("end-of-event record of event %0d before %0d of its vertices", entry.number, entry.vertices_left));
      return;
    end
    void'(open_events.pop_front());
    events_closed++;
    end_record_cycle.push_back(clk_cycle);
    expected_counter[C_EVENTS]++;
    expected_counter[C_TRACKS] += longint'(record[63:48]);
    expected_counter[C_DROPPED] += longint'(record[79:64]);
    expected_counter[C_MALFORMED] += longint'(record[81]);
    expected_counter[C_ISSUED] += longint'(record[31:16]);
    expected_counter[C_RETIRED] += longint'(record[31:16]);
    expected_counter[C_VERTICES] += longint'(record[47:32]);
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain monitors, track source and record sink

  int reset_low_cycles = 0;
  int core_resets = 0;
  realtime reset_released_at = 0.0;
  bit streams_armed = 1'b0;

  // input model
  bit input_open = 1'b0;
  bit input_closing = 1'b0;
  bit input_mid_event = 1'b0;
  bit input_resync = 1'b1;
  int input_closed_cycles = 0;
  int beats_accepted = 0;
  bit ready_check_off = 1'b0;

  // track source
  int source_queue[$];
  bit source_active = 1'b0;
  int source_event = 0;
  int source_beat = 0;
  int source_budget = -1;
  int source_gap_percent = 0;
  int source_stall_cycles = 0;
  int source_longest_stall = 0;

  // stream of zero beats for resync to discard, sent when no event waits
  int blank_beats = 0;
  bit blank_last = 1'b0;
  bit source_blank = 1'b0;

  // record sink
  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  bit vertex_half = 1'b0;
  bit vertex_half_reset = 1'b0;
  logic [127:0] vertex_first = '0;
  bit expect_reset_record = 1'b0;
  int reset_records = 0;
  int vertices_received = 0;
  bit output_waiting = 1'b0;
  logic [128:0] output_held = '0;
  int output_beats = 0;

  // reset triggers inside the stream
  bit reset_on_track_beat = 1'b0;
  int reset_track = 0;
  int reset_beat = 0;
  bit reset_on_vertex_half = 1'b0;
  bit reset_fired = 1'b0;

  function automatic void take_output_beat(logic [127:0] data, logic last);
    output_beats++;
    if (reset_low_cycles > RESET_REACH_CYCLES) begin
      fail("vertex stream beat during the core reset");
      return;
    end
    if (last) begin
      if (vertex_half) begin
        if (!vertex_half_reset) begin
          fail($sformatf("vertex record cut short by a TLAST beat %032h", data));
          return;
        end
        vertex_half = 1'b0;
      end
      case (data[127:124])
        REC_RESET: begin
          if (data[123:0] != '0) begin
            fail($sformatf("reset record %032h has bits set", data));
          end
          if (!expect_reset_record) begin
            fail("reset record without a core reset");
          end
          expect_reset_record = 1'b0;
          reset_records++;
        end
        REC_END_OF_EVENT: begin
          if (expect_reset_record) begin
            fail($sformatf("end-of-event record %032h before the reset record", data));
          end
          check_end_of_event(data);
        end
        default: begin
          fail($sformatf("TLAST beat %032h is neither a reset nor an end-of-event record", data));
        end
      endcase
    end else begin
      if (expect_reset_record) begin
        fail($sformatf("vertex beat %032h before the reset record", data));
        return;
      end
      if (!vertex_half) begin
        vertex_first = data;
        vertex_half = 1'b1;
        vertex_half_reset = 1'b0;
      end else begin
        vertex_half = 1'b0;
        if (data[127:124] != REC_VERTEX || data[123:32] != '0) begin
          fail($sformatf("second vertex beat %032h is not a tag beat", data));
          return;
        end
        check_vertex(vertex_first, data[31:0]);
        vertices_received++;
      end
    end
  endfunction

  // A pending disable closes the input at the TLAST of a discarded stream as well as of an
  // event. The function returns 1 for a beat that belongs to an event.
  function automatic bit take_beat(string kind, logic last);
    beats_accepted++;
    if (reset_low_cycles > 0) begin
      if (reset_low_cycles > RESET_REACH_CYCLES) begin
        fail($sformatf("%s accepted during the core reset", kind));
      end
      return 1'b0;
    end
    if (!input_open && !input_closing) begin
      fail($sformatf("%s accepted while the engine is disabled", kind));
      return 1'b0;
    end
    input_mid_event = !last;
    if (last && input_closing) begin
      input_closing = 1'b0;
      input_open = 1'b0;
      input_closed_cycles = 0;
    end
    if (input_resync) begin
      expected_counter[C_RESYNC]++;
      if (last) begin
        input_resync = 1'b0;
      end
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void take_track_beat(int event_index, int beat, logic last);
    if (take_beat("track beat", last) && beat == 0) begin
      open_event(event_index);
    end
  endfunction

  // a zero beat, which only resync may take
  function automatic void take_blank_beat(logic last);
    if (take_beat("blank beat", last)) begin
      fail("blank beat accepted while resync is clear");
    end
  endfunction

  // forget the cut epoch when rst_n is released
  function automatic void end_core_reset();
    core_resets++;
    open_events.delete();
    seen_pool.delete();
    extra_seen.delete();
    event_number = 0;
    expect_reset_record = 1'b1;
    input_open = 1'b0;
    input_closing = 1'b0;
    input_mid_event = 1'b0;
    input_resync = 1'b1;
    input_closed_cycles = 0;
    tile_ip_cut = '0;
    tile_vtx_cut = VTX_CUT_RESET;
    tile_r2_cut = '0;
    clear_expected_counters();
    expected_latch = '{default: '0};
    shadow_enable = 1'b0;
    shadow_ip_cut = '0;
    shadow_vtx_cut = VTX_CUT_RESET;
    shadow_r2_cut = '0;
  endfunction

  always @(posedge clk) begin : core_side
    logic [127:0] beat_data;
    logic beat_last;
    int track;
    clk_cycle++;

    // core reset
    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles == 1) begin
        vertex_half_reset = 1'b1;
      end
      if (reset_low_cycles > RESET_REACH_CYCLES) begin
        streams_armed = 1'b1;
        if (trk_tready) begin
          fail("trk_tready high during the core reset");
        end
        if (vtx_tvalid) begin
          fail("vtx_tvalid high during the core reset");
        end
      end
    end else if (reset_low_cycles > 0) begin
      reset_low_cycles = 0;
      end_core_reset();
    end

    // vertex stream: hold rule, then the beat
    if (streams_armed && rst_n && reset_low_cycles == 0) begin
      if (output_waiting && !(vtx_tvalid && {vtx_tlast, vtx_tdata} === output_held)) begin
        fail($sformatf("vtx_tvalid or the beat changed before vtx_tready (held %033h)", output_held));
      end
    end
    output_waiting = vtx_tvalid && !vtx_tready && rst_n;
    output_held = {vtx_tlast, vtx_tdata};
    if (streams_armed && vtx_tvalid && vtx_tready) begin
      take_output_beat(vtx_tdata, vtx_tlast);
      if (reset_on_vertex_half && vertex_half) begin
        reset_on_vertex_half = 1'b0;
        reset_fired = 1'b1;
        sink_hold = 1'b1;
        rst_n <= 1'b0;
      end
    end

    // track stream: level rule while disabled
    if (input_open || input_closing) begin
      input_closed_cycles = 0;
    end else if (rst_n && reset_low_cycles == 0) begin
      input_closed_cycles++;
      if (streams_armed && !ready_check_off && input_closed_cycles > 2 && trk_tready) begin
        fail("trk_tready high while the engine is disabled");
      end
    end

    // track stream: accepted beat
    if (trk_tvalid && trk_tready && streams_armed && source_blank) begin
      take_blank_beat(trk_tlast);
    end else if (trk_tvalid && trk_tready && streams_armed) begin
      take_track_beat(source_event, source_beat, trk_tlast);
      track = source_beat / 3;
      if (reset_on_track_beat && !input_resync && event_number >= 2 && event_tracks(source_event) >= 3
          && track == reset_track && source_beat % 3 == reset_beat) begin
        reset_on_track_beat = 1'b0;
        reset_fired = 1'b1;
        rst_n <= 1'b0;
      end
      source_beat++;
      if (source_beat == case_events[source_event].beats) begin
        source_active = 1'b0;
      end
      if (source_budget > 0) begin
        source_budget--;
      end
    end
    if (trk_tvalid && !trk_tready) begin
      source_stall_cycles++;
      if (source_stall_cycles > source_longest_stall) begin
        source_longest_stall = source_stall_cycles;
      end
    end else begin
      source_stall_cycles = 0;
    end

    // track stream: next beat
    if (!trk_tvalid || trk_tready) begin
      source_blank = 1'b0;
      if (!source_active && source_queue.size() > 0) begin
        source_event = source_queue.pop_front();
        source_beat = 0;
        source_active = 1'b1;
      end
      if (source_active && source_budget != 0 && $urandom_range(99) >= source_gap_percent) begin
        {beat_last, beat_data} = case_beats[case_events[source_event].first_beat + source_beat];
        trk_tvalid <= 1'b1;
        trk_tlast <= beat_last;
        trk_tdata <= beat_data;
      end else if (!source_active && blank_beats > 0) begin
        trk_tvalid <= 1'b1;
        trk_tlast <= blank_last && blank_beats == 1;
        trk_tdata <= '0;
        source_blank = 1'b1;
        blank_beats--;
      end else begin
        trk_tvalid <= 1'b0;
        trk_tlast <= 1'b0;
      end
    end

    // vertex stream: ready
    if (sink_hold) begin
      vtx_tready <= 1'b0;
    end else begin
      vtx_tready <= ($urandom_range(99) < sink_ready_percent);
    end
  end

  function automatic bit source_idle();
    return source_queue.size() == 0 && !source_active && blank_beats == 0 && !trk_tvalid;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite monitor

  int reset_low_edges = 0;
  int csr_reset_low_edges = 0;
  bit csr_armed = 1'b0;
  int writes_pending = 0;
  int data_pending = 0;
  int reads_pending = 0;
  bit write_answer_held = 1'b0;
  bit read_answer_held = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [33:0] held_read = '0;

  always @(posedge csr_clk) begin : register_side
    bit address_taken;
    bit data_taken;
    bit read_taken;
    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    csr_reset_low_edges = csr_rst_n ? 0 : csr_reset_low_edges + 1;
    address_taken = csr_awvalid && csr_awready;
    data_taken = csr_wvalid && csr_wready;
    read_taken = csr_arvalid && csr_arready;

    // AXI4-Lite reset: transfers are abandoned and the responses fall
    if (!csr_rst_n) begin
      writes_pending = 0;
      data_pending = 0;
      reads_pending = 0;
      write_answer_held = 1'b0;
      read_answer_held = 1'b0;
      if (csr_reset_low_edges >= CSR_REACH_EDGES) begin
        csr_armed = 1'b1;
      end
      if (csr_reset_low_edges > CSR_REACH_EDGES) begin
        if (csr_bvalid || csr_rvalid) begin
          fail("BVALID or RVALID high during the AXI4-Lite reset");
        end
      end
    end else if (csr_armed) begin
      if (csr_awready !== csr_wready) begin
        fail("AWREADY and WREADY differ");
      end
      if ((address_taken || data_taken || read_taken) && reset_low_edges > READY_REACH_EDGES) begin
        fail("AXI4-Lite handshake while the register block is in reset");
      end

      // responses only for accepted transfers, held until taken
      if (write_answer_held && !(csr_bvalid && csr_bresp === held_bresp)) begin
        fail("BVALID fell or BRESP changed before BREADY");
      end
      if (read_answer_held && !(csr_rvalid && {csr_rresp, csr_rdata} === held_read)) begin
        fail("RVALID fell or the read data changed before RREADY");
      end
      if (csr_bvalid && (writes_pending == 0 || data_pending == 0)) begin
        fail("write response with no write accepted");
      end
      if (csr_rvalid && reads_pending == 0) begin
        fail("read response with no read accepted");
      end
      if (csr_bvalid && csr_bresp != OKAY && csr_bresp != SLVERR) begin
        fail($sformatf("write response %b", csr_bresp));
      end
      if (csr_rvalid && csr_rresp != OKAY && csr_rresp != SLVERR) begin
        fail($sformatf("read response %b", csr_rresp));
      end
      write_answer_held = csr_bvalid && !csr_bready;
      held_bresp = csr_bresp;
      read_answer_held = csr_rvalid && !csr_rready;
      held_read = {csr_rresp, csr_rdata};
      if (csr_bvalid && csr_bready) begin
        writes_pending--;
        data_pending--;
      end
      if (csr_rvalid && csr_rready) begin
        reads_pending--;
      end
      if (address_taken) begin
        writes_pending++;
      end
      if (data_taken) begin
        data_pending++;
      end
      if (read_taken) begin
        reads_pending++;
      end
      if (writes_pending > 1 || reads_pending > 1) begin
        fail("more than one transfer of a kind outstanding");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  typedef struct {
    bit done;
    logic [1:0] resp;
    logic [31:0] data;
    realtime accepted_at;
    realtime answered_at;
  } transfer_t;

  localparam int TRANSFER_TIMEOUT = 4000;
  // The master samples at a csr_clk edge and drives this long after it, so the DUT and the
  // monitor never see a request change at the edge that samples it.
  localparam real DRIVE_NS = 0.4;

  // clear the result and wait for the drive point
  task automatic open_transfer(input bit write, input bit align, output transfer_t result, output bit open);
    result.done = 1'b0;
    result.resp = 'x;
    result.data = write ? '0 : 'x;
    result.accepted_at = 0.0;
    result.answered_at = 0.0;
    if (align) begin
      @(posedge csr_clk);
      #(DRIVE_NS);
    end
    open = csr_rst_n;
  endtask

  function automatic void drive_response_ready(bit write, bit ready);
    if (write) begin
      csr_bready = ready;
    end else begin
      csr_rready = ready;
    end
  endfunction

  // take the write or read response
  task automatic take_response(input bit write, input logic [7:0] address, input int answer_lag,
                               inout transfer_t result);
    bit answered;
    realtime edge_time;
    int cycles;
    cycles = 0;
    drive_response_ready(write, answer_lag == 0);
    forever begin
      @(posedge csr_clk);
      edge_time = $realtime;
      if (write) begin
        answered = csr_bvalid && csr_bready;
        result.resp = csr_bresp;
      end else begin
        answered = csr_rvalid && csr_rready;
        result.resp = csr_rresp;
        result.data = csr_rdata;
      end
      cycles++;
      #(DRIVE_NS);
      if (!csr_rst_n) begin
        drive_response_ready(write, 1'b0);
        return;
      end
      if (answered) begin
        result.answered_at = edge_time;
        result.done = 1'b1;
        drive_response_ready(write, 1'b0);
        return;
      end
      if (cycles >= answer_lag) begin
        drive_response_ready(write, 1'b1);
      end
      if (cycles > TRANSFER_TIMEOUT) begin
        fail($sformatf("%s %h not answered", write ? "write to" : "read of", address));
        return;
      end
    end
  endtask

  // Every task returns DRIVE_NS after a csr_clk edge, so a following transfer can start
  // in the next cycle with align = 0.
  task automatic csr_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output transfer_t result, input bit align = 1'b1, input int data_lag = 0,
                           input int answer_lag = 0);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit open;
    realtime edge_time;
    int cycles;
    open_transfer(1'b1, align, result, open);
    if (!open) begin
      return;
    end
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobe;
    csr_awvalid = 1'b1;
    csr_wvalid = (data_lag == 0);
    csr_bready = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      @(posedge csr_clk);
      edge_time = $realtime;
      address_taken = csr_awvalid && csr_awready;
      data_taken = csr_wvalid && csr_wready;
      cycles++;
      #(DRIVE_NS);
      if (!csr_rst_n) begin
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        csr_awvalid = 1'b0;
        result.accepted_at = edge_time;
      end
      if (data_taken) begin
        data_done = 1'b1;
        csr_wvalid = 1'b0;
      end
      if (!data_done && cycles >= data_lag) begin
        csr_wvalid = 1'b1;
      end
      if (cycles > TRANSFER_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
        return;
      end
    end
    take_response(1'b1, address, answer_lag, result);
  endtask

  task automatic csr_read(input logic [7:0] address, output transfer_t result, input bit align = 1'b1,
                          input int answer_lag = 0);
    bit address_taken;
    bit open;
    realtime edge_time;
    int cycles;
    open_transfer(1'b0, align, result, open);
    if (!open) begin
      return;
    end
    csr_araddr = address;
    csr_arvalid = 1'b1;
    csr_rready = 1'b0;
    cycles = 0;
    forever begin
      @(posedge csr_clk);
      edge_time = $realtime;
      address_taken = csr_arvalid && csr_arready;
      cycles++;
      #(DRIVE_NS);
      if (!csr_rst_n) begin
        csr_arvalid = 1'b0;
        return;
      end
      if (address_taken) begin
        csr_arvalid = 1'b0;
        result.accepted_at = edge_time;
        break;
      end
      if (cycles > TRANSFER_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        return;
      end
    end
    take_response(1'b0, address, answer_lag, result);
  endtask

  // ---------------------------------------------------------------------------
  // Registers

  function automatic string register_name(logic [7:0] address);
    case (address)
      A_CONTROL: return "control";
      A_STATUS: return "status";
      A_IP_CUT: return "ip_chi2_cut";
      A_VTX_CUT: return "vtx_chi2_cut";
      A_R2_CUT: return "min_r2_cut";
      A_CONFIG: return "config";
      default: begin
        if (address >= A_COUNTERS && address < A_COUNTERS + 8'h40) begin
          return $sformatf("counter %0d %s", (address - A_COUNTERS) / 8, address[2] ? "high" : "low");
        end
        return $sformatf("address %h", address);
      end
    endcase
  endfunction

  function automatic void update_shadow(logic [7:0] address, logic [31:0] data);
    case (address)
      A_IP_CUT: shadow_ip_cut = data;
      A_VTX_CUT: shadow_vtx_cut = data;
      A_R2_CUT: shadow_r2_cut = data;
      default: ;
    endcase
  endfunction

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [1:0] resp,
                              input logic [3:0] strobe = 4'hF);
    transfer_t result;
    csr_write(address, data, strobe, result);
    if (!result.done) begin
      fail($sformatf("write to %s was cut by a reset", register_name(address)));
    end
    if (result.resp !== resp) begin
      fail($sformatf("write %h to %s with strobe %h: expected response %b, seen %b", data, register_name(address),
                     strobe, resp, result.resp));
    end
    if (result.resp == OKAY) begin
      update_shadow(address, data);
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] data, input logic [1:0] resp = OKAY);
    transfer_t result;
    csr_read(address, result);
    if (!result.done) begin
      fail($sformatf("read of %s was cut by a reset", register_name(address)));
    end
    if (result.resp !== resp || result.data !== data) begin
      fail($sformatf("read of %s: expected %h response %b, seen %h response %b", register_name(address), data, resp,
                     result.data, result.resp));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    transfer_t result;
    csr_read(address, result);
    if (!result.done || result.resp !== OKAY) begin
      fail($sformatf("read of %s: response %b", register_name(address), result.resp));
    end
    data = result.data;
  endtask

  function automatic logic [31:0] control_value();
    return {30'b0, input_resync, shadow_enable};
  endfunction

  // check every register that holds its value against the bench
  task automatic check_registers();
    read_expect(A_CONTROL, control_value());
    read_expect(A_IP_CUT, shadow_ip_cut);
    read_expect(A_VTX_CUT, shadow_vtx_cut);
    read_expect(A_R2_CUT, shadow_r2_cut);
    read_expect(A_CONFIG, CONFIG_VALUE);
  endtask

  // read each counter's low word, then the high word that the read latched
  task automatic check_counters();
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] want;
    for (int k = 0; k < 8; k++) begin
      want = 64'(expected_counter[k]);
      read_register(A_COUNTERS + 8'(8 * k), low);
      latch_high_word(k);
      read_register(A_COUNTERS + 8'(8 * k + 4), high);
      if ({high, low} !== want) begin
        fail($sformatf("counter %0d: expected %016h, seen %016h", k, want, {high, low}));
      end
    end
    note($sformatf("counters: events %0d, tracks %0d, dropped %0d, malformed %0d, resync beats %0d, pairs %0d/%0d, vertices %0d",
                   expected_counter[0], expected_counter[1], expected_counter[2], expected_counter[3],
                   expected_counter[4], expected_counter[5], expected_counter[6], expected_counter[7]));
  endtask

  // read the high words alone
  task automatic check_latched_high_words();
    for (int k = 0; k < 8; k++) begin
      read_expect(A_COUNTERS + 8'(8 * k + 4), expected_latch[k]);
    end
    note("high words read back from their latches");
  endtask

  // status when drained: idle only while disabled
  task automatic check_status_drained();
    logic [31:0] want;
    want = {16'h0, 8'h00, 5'b0, input_resync, shadow_enable, !shadow_enable};
    read_expect(A_STATUS, want);
  endtask

  // read a register first after a reset
  task automatic read_first(logic [7:0] address, logic [31:0] value, string after, output transfer_t result);
    csr_read(address, result);
    if (!result.done || result.resp !== OKAY || result.data !== value) begin
      fail($sformatf("first access after %s: %s %h response %b", after, register_name(address), result.data,
                     result.resp));
    end
  endtask

  // time a cut write for the reset sweeps
  task automatic measure_write(bit core_cycles, output int length);
    @(posedge csr_clk);
    length = 0;
    fork
      write_expect(A_IP_CUT, 32'h3F80_0000, OKAY);
      begin
        @(posedge csr_clk);
        while (!(csr_bvalid && csr_bready)) begin
          if (core_cycles) begin
            @(posedge clk);
          end else begin
            @(posedge csr_clk);
          end
          length++;
        end
      end
    join
    note($sformatf("a write takes %0d %s cycles", length, core_cycles ? "clk" : "csr_clk"));
  endtask

  // ---------------------------------------------------------------------------
  // Scenario steps

  // check that trk_tready stays low
  task automatic expect_input_closed(string reason);
    repeat (100) begin
      @(posedge clk);
      if (trk_tready) begin
        fail(reason);
      end
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_reset_record();
    int cycles;
    cycles = 0;
    while (expect_reset_record || reset_low_cycles > 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2000) begin
        fail("no reset record after the core reset");
      end
    end
  endtask

  // release rst_n after a number of cycles
  task automatic release_core_reset(int cycles = RESET_CYCLES);
    repeat (cycles) @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    reset_released_at = $realtime;
  endtask

  // assert rst_n now for a number of clk cycles
  task automatic core_reset(int cycles = RESET_CYCLES);
    rst_n = 1'b0;
    release_core_reset(cycles);
  endtask

  // assert csr_rst_n after the next csr_clk edge; the master drops its requests with it
  task automatic csr_reset(int edges = CSR_RESET_CYCLES);
    @(posedge csr_clk);
    #(DRIVE_NS);
    csr_rst_n = 1'b0;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready = 1'b0;
    csr_rready = 1'b0;
    repeat (edges) @(posedge csr_clk);
    #(DRIVE_NS);
    csr_rst_n = 1'b1;
  endtask

  // both resets from the random start state, each at its minimum length
  task automatic first_reset();
    transfer_t result;
    fork
      begin
        repeat (CSR_RESET_CYCLES) @(posedge csr_clk);
        #(DRIVE_NS);
        csr_rst_n = 1'b1;
      end
      release_core_reset();
    join
    read_first(A_CONFIG, CONFIG_VALUE, "reset", result);
    check_reopen(result);
    wait_reset_record();
    note("out of reset");
  endtask

  task automatic write_cuts(logic [31:0] ip_cut, logic [31:0] vtx_cut, logic [31:0] r2_cut);
    write_expect(A_IP_CUT, ip_cut, OKAY);
    write_expect(A_VTX_CUT, vtx_cut, OKAY);
    write_expect(A_R2_CUT, r2_cut, OKAY);
  endtask

  task automatic program_cuts(int case_index);
    write_cuts(cases[case_index].ip_cut, cases[case_index].vtx_cut, cases[case_index].r2_cut);
  endtask

  // enable; resync is cleared unless kept
  task automatic enable_engine(bit keep_resync = 1'b0);
    if (!shadow_enable) begin
      tile_ip_cut = shadow_ip_cut;
      tile_vtx_cut = shadow_vtx_cut;
      tile_r2_cut = shadow_r2_cut;
    end
    if (!keep_resync) begin
      input_resync = 1'b0;
    end
    input_open = 1'b1;
    input_closing = 1'b0;
    shadow_enable = 1'b1;
    write_expect(A_CONTROL, {30'b0, keep_resync, 1'b1}, OKAY);
  endtask

  // clear enable; the event being received completes first
  task automatic disable_engine(logic [31:0] value = 32'h0);
    write_expect(A_CONTROL, value, OKAY);
    shadow_enable = 1'b0;
    if (input_mid_event && input_open) begin
      input_closing = 1'b1;
    end else begin
      input_closing = 1'b0;
    end
    input_open = 1'b0;
  endtask

  task automatic send_events(int case_index, int first = 0, int count = -1);
    if (count < 0) begin
      count = cases[case_index].events - first;
    end
    for (int e = 0; e < count; e++) begin
      source_queue.push_back(cases[case_index].first_event + first + e);
    end
  endtask

  task automatic wait_source_done(int limit = DRAIN_CYCLES);
    int cycles;
    cycles = 0;
    while (!source_idle()) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("track source still has %0d events after %0d cycles (beat %0d of case event %0d waits, trk_tready %b)",
                       source_queue.size(), limit, source_beat, source_event, trk_tready));
      end
    end
  endtask

  // wait until every event sent has its end-of-event record, then watch for strays
  task automatic wait_drained(int limit = DRAIN_CYCLES);
    int cycles;
    wait_source_done(limit);
    cycles = 0;
    while (open_events.size() > 0 || vertex_half) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%0d events not retired after %0d cycles (oldest %0d with %0d vertices missing)",
                       open_events.size(), limit, open_events[0].number, open_events[0].vertices_left));
      end
    end
    repeat (100) @(posedge clk);
    if (vtx_tvalid) begin
      fail("record after the last expected one");
    end
  endtask

  // disable after the queued events and drain
  task automatic drain_disabled();
    wait_source_done();
    disable_engine();
    wait_drained();
  endtask

  // send zero beats for resync to discard, the last with TLAST if asked, and let the counts settle
  task automatic send_blank_beats(int count, bit last, int limit = DRAIN_CYCLES);
    blank_last = last;
    blank_beats = count;
    wait_source_done(limit);
    wait_clk(20);
  endtask

  // let a number of beats through the source
  task automatic pass_beats(int beats);
    source_budget = beats;
    while (source_budget != 0 || trk_tvalid) begin
      @(posedge clk);
    end
  endtask

  task automatic start_case(int case_index, bit keep_resync = 1'b0);
    program_cuts(case_index);
    enable_engine(keep_resync);
  endtask

  // disable, drain and program the next case's cuts
  task automatic switch_case(int case_index);
    drain_disabled();
    check_status_drained();
    start_case(case_index);
  endtask

  task automatic run_case(int case_index);
    send_events(case_index);
    wait_drained();
    note($sformatf("case %s retired: %0d events, %0d vertices so far", cases[case_index].name, events_closed, vertices_received));
  endtask

  // first event of a case with at least the given tracks and vertices
  function automatic int find_event(int case_index, int tracks, int vertices, int pairs = 0);
    for (int e = 0; e < cases[case_index].events; e++) begin
      if (event_tracks(cases[case_index].first_event + e) >= tracks
          && case_events[cases[case_index].first_event + e].vertices >= vertices
          && case_events[cases[case_index].first_event + e].pairs >= pairs) begin
        return e;
      end
    end
    fail($sformatf("case %s has no event of %0d tracks, %0d vertices and %0d pairs", cases[case_index].name, tracks, vertices, pairs));
    return 0;
  endfunction

  // Build a three-track event from the first three tracks of a case event. Track 0 gets an
  // ipchi2 of +inf, which passes every cut but a NaN, and tracks 1 and 2 get the probe value,
  // so the pair count shows the probe's outcome in both entries of the input buffer.
  function automatic int add_probe_event(int source_event, logic [31:0] probe);
    event_t entry;
    logic [128:0] beat;
    if (event_tracks(source_event) < 3) begin
      fail($sformatf("case event %0d has fewer than three tracks to probe with", source_event));
    end
    entry = case_events[source_event];
    entry.first_beat = case_beats.size();
    entry.beats = 9;
    entry.first_vertex = case_vertices.size();
    entry.vertices = 0;
    entry.pairs = 0;
    entry.end_record = {REC_END_OF_EVENT, 60'h0, 16'd3, 48'h0};
    for (int b = 0; b < 9; b++) begin
      beat = case_beats[case_events[source_event].first_beat + b];
      beat[128] = (b == 8);
      if (b == 2) begin
        beat[127:96] = FP_PLUS_INF;
      end else if (b % 3 == 2) begin
        beat[127:96] = probe;
      end
      case_beats.push_back(beat);
    end
    case_events.push_back(entry);
    return case_events.size() - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Root clock gates

  // A root gate closes at most 12 cycles after its tile's last wake and 1 cycle after res_busy falls.
  localparam int GATE_CLOSE_CYCLES = 16;

  // The gate checks of tb/coulee_vtx_checker.sv count themselves and the cycles they watch.
  int gate_checks = 0;
  longint gate_cycles_watched = 0;
  bit tiles_stopped = 1'b0;

  // Wait while every tile is empty and no pair, enable or reset comes. After the close delay
  // the gate checks fail on any edge of a tile clock.
  task automatic wait_tiles_empty(int cycles);
    longint watched_before;
    longint watched;
    wait_clk(GATE_CLOSE_CYCLES);
    watched_before = gate_cycles_watched;
    tiles_stopped = 1'b1;
    wait_clk(cycles - GATE_CLOSE_CYCLES);
    tiles_stopped = 1'b0;
    watched = gate_cycles_watched - watched_before;
    if (gate_checks == 0) begin
      note("tile clock check not run: no gate check is bound in this build");
    end else if (gate_checks != TILES) begin
      fail($sformatf("%0d clock gate cells checked, the engine has %0d root gates", gate_checks, TILES));
    end else if (watched < longint'(TILES) * longint'(cycles - GATE_CLOSE_CYCLES - 1)) begin
      fail($sformatf("the gate checks watched %0d gate cycles of %0d", watched, TILES * (cycles - GATE_CLOSE_CYCLES)));
    end else begin
      note($sformatf("every tile clock stood still for %0d cycles", cycles - GATE_CLOSE_CYCLES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Throughput

  longint retired_sample_cycle[$];
  longint retired_sample_count[$];
  realtime retired_sample_time[$];
  bit poll_retired = 1'b0;
  bit poll_stopped = 1'b1;

  task automatic poll_retired_pairs();
    transfer_t result;
    poll_stopped = 1'b0;
    while (poll_retired) begin
      csr_read(A_COUNTERS + 8'(8 * C_RETIRED), result);
      latch_high_word(C_RETIRED);
      if (!result.done || result.resp !== OKAY) begin
        fail("pairs retired counter read failed");
      end
      retired_sample_cycle.push_back(clk_cycle);
      retired_sample_count.push_back(longint'(result.data));
      retired_sample_time.push_back($realtime);
    end
    poll_stopped = 1'b1;
  endtask

  // The steady window runs from the poll that first sees 10% of the stream's pairs
  // retired to the one that first sees 90%, which leaves out the fill and the tail.
  task automatic measure_stream(int case_index, string figure, output real cycles_per_pair, output realtime start_ns,
                                output realtime end_ns);
    longint base;
    longint total;
    longint low_mark;
    longint high_mark;
    int first;
    int last;
    base = expected_counter[C_RETIRED];
    total = cases[case_index].pairs;
    if (total < 40) begin
      fail($sformatf("case %s has %0d pairs, too few to measure", cases[case_index].name, total));
    end
    retired_sample_cycle.delete();
    retired_sample_count.delete();
    retired_sample_time.delete();
    poll_retired = 1'b1;
    poll_stopped = 1'b0;
    fork
      poll_retired_pairs();
    join_none
    send_events(case_index);
    wait_source_done();
    while (open_events.size() > 0) begin
      @(posedge clk);
    end
    poll_retired = 1'b0;
    while (!poll_stopped) begin
      @(posedge clk);
    end
    low_mark = base + total / 10;
    high_mark = base + total - total / 10;
    first = -1;
    last = -1;
    for (int i = 0; i < retired_sample_count.size(); i++) begin
      if (first < 0 && retired_sample_count[i] >= low_mark) begin
        first = i;
      end
      if (last < 0 && retired_sample_count[i] >= high_mark) begin
        last = i;
      end
    end
    if (first < 0 || last <= first || retired_sample_count[last] == retired_sample_count[first]) begin
      fail($sformatf("no steady window in the %s stream", cases[case_index].name));
      return;
    end
    cycles_per_pair = real'(retired_sample_cycle[last] - retired_sample_cycle[first])
                      / real'(retired_sample_count[last] - retired_sample_count[first]);
    start_ns = retired_sample_time[first];
    end_ns = retired_sample_time[last];
    note($sformatf("%s window: pairs retired %0d to %0d of %0d, clk cycles %0d to %0d",
                   cases[case_index].name, retired_sample_count[first] - base, retired_sample_count[last] - base, total,
                   retired_sample_cycle[first], retired_sample_cycle[last]));
    $display("FIGURE %s %0.2f", figure, cycles_per_pair);
    if (cycles_per_pair > CYCLES_PER_PAIR_LIMIT) begin
      fail($sformatf("%s: %0.2f cycles a pair, limit %0.0f", cases[case_index].name, cycles_per_pair, CYCLES_PER_PAIR_LIMIT));
    end
    wait_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int mixed;
    real cycles_per_pair;
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;
    int records_before;
    mixed = load_case("mixed");
    start_case(mixed);
    measure_stream(mixed, "cycles_per_pair", cycles_per_pair, busy_start, busy_end);
    check_counters();

    // idle interval, enabled and without traffic
    wait_clk(200);
    records_before = output_beats;
    idle_start = $realtime;
    wait_tiles_empty(IDLE_CYCLES);
    idle_end = $realtime;
    if (output_beats != records_before || !source_idle()) begin
      fail("traffic in the idle interval");
    end
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", busy_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    check_status_drained();
  endtask

  task automatic test_throughput();
    string names[3];
    int case_index;
    real cycles_per_pair;
    realtime start_ns;
    realtime end_ns;
    names = '{"pairs3", "pairs1", "alternate"};
    for (int n = 0; n < 3; n++) begin
      case_index = load_case(names[n]);
      if (n == 0) begin
        start_case(case_index);
      end else begin
        switch_case(case_index);
      end
      measure_stream(case_index, {"cycles_per_pair_", names[n]}, cycles_per_pair, start_ns, end_ns);
    end
    check_counters();
  endtask

  task automatic test_sizes();
    int sizes;
    int want[6];
    want = '{780, 3, 0, 0, 3, 0};
    sizes = load_case("sizes");
    if (cases[sizes].events < 7) begin
      fail("case sizes has fewer than seven events");
    end
    for (int e = 0; e < 6; e++) begin
      if (case_events[cases[sizes].first_event + e].pairs != want[e]) begin
        fail($sformatf("case sizes: event %0d has %0d pairs, the test needs %0d", e,
                       case_events[cases[sizes].first_event + e].pairs, want[e]));
      end
    end
    if (case_events[cases[sizes].first_event + 5].beats != 1) begin
      fail("case sizes: event 5 is not a single TLAST beat");
    end
    start_case(sizes);
    run_case(sizes);
    check_counters();
  endtask

  task automatic test_errors();
    int errors;
    int short_case;
    logic [31:0] ip_cuts [7];
    errors = load_case("errors");
    short_case = load_case("short");
    start_case(errors);
    run_case(errors);
    check_counters();
    if (expected_counter[C_DROPPED] == 0 || expected_counter[C_MALFORMED] == 0) begin
      fail("case errors drops no track");
    end

    // IP cuts of every sign and class, with no vertex passing
    ip_cuts = '{32'h0000_0000, 32'h8000_0000, 32'hBF80_0000, 32'hFF80_0000, 32'h7F80_0000, 32'h7FC0_0000, 32'h3F80_0000};
    drain_disabled();
    write_expect(A_VTX_CUT, FP_MINUS_INF, OKAY);
    for (int c = 0; c < 7; c++) begin
      write_expect(A_IP_CUT, ip_cuts[c], OKAY);
      enable_engine();
      for (int e = 0; e < cases[errors].events; e++) begin
        if (event_pairs(cases[errors].first_event + e, ip_cuts[c]) <= 400) begin
          send_events(errors, e, 1);
        end
      end
      send_events(short_case);
      drain_disabled();
      note($sformatf("IP cut %h: %0d events retired", ip_cuts[c], events_closed));
    end
    check_counters();

    test_ip_cut_boundaries(short_case);
    check_counters();
    test_vertex_cut_boundaries();
    check_counters();
  endtask

  // Each cut meets probes one unit away in the low and the high half of the word, probes
  // that differ from it in sign or in a whole half, and zeros and the smallest subnormals.
  task automatic test_ip_cut_boundaries(int probe_case);
    logic [31:0] cuts [6];
    logic [31:0] probes [12];
    logic [31:0] cut;
    int source_event;
    int passed;
    cuts = '{32'h3F80_8000, 32'hBF80_8000, 32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8000_0001};
    source_event = cases[probe_case].first_event + find_event(probe_case, 3, 0);
    write_expect(A_VTX_CUT, FP_MINUS_INF, OKAY);
    for (int c = 0; c < 6; c++) begin
      cut = cuts[c];
      probes = '{cut, cut + 32'd1, cut - 32'd1, cut + 32'h0001_0000, cut - 32'h0001_0000,
                 {cut[31:16], 16'h0000}, {cut[31:16], 16'hFFFF}, cut ^ 32'h8000_0000,
                 32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8000_0001};
      write_expect(A_IP_CUT, cut, OKAY);
      enable_engine();
      passed = 0;
      for (int p = 0; p < 12; p++) begin
        source_queue.push_back(add_probe_event(source_event, probes[p]));
        passed += int'(float_le(cut, probes[p]));
      end
      drain_disabled();
      note($sformatf("IP cut %h: %0d of 12 probes pass", cut, passed));
    end
  endtask

  // A vertex chi2 cut equal to a vertex's chi2 must pass it, and one unit lower must fail it, in
  // every tile. Vertices are picked so that each bit below the sign is 1 in some cut of the first
  // kind and 0 in some cut of the second, so each of those bits of the tiles' copies decides once.
  task automatic test_vertex_cut_boundaries();
    int boundary_case;
    int chosen_events [$];
    logic [31:0] chosen_cuts [$];
    logic [30:0] ones_covered;
    logic [30:0] zeros_covered;
    logic [31:0] chi2;
    int best_gain;
    int best_event;
    logic [31:0] best_chi2;
    int gain;
    int event_index;
    boundary_case = load_case("pairs3");
    ones_covered = '0;
    zeros_covered = '0;

    // choose vertices of three-pair events, so eight sends of one event visit all eight tiles
    for (int round = 0; round < 3; round++) begin
      best_gain = 0;
      best_event = -1;
      best_chi2 = '0;
      for (int e = 0; e < cases[boundary_case].events; e++) begin
        event_index = cases[boundary_case].first_event + e;
        if (case_events[event_index].pairs != 3) begin
          continue;
        end
        for (int v = 0; v < case_events[event_index].vertices; v++) begin
          chi2 = case_vertices[case_events[event_index].first_vertex + v].chi2;
          if (chi2[31] || chi2[30:23] == 8'h00 || chi2[30:23] == 8'hFF || chi2[22:0] == 0) begin
            continue;
          end
          gain = $countones(chi2[30:0] & ~ones_covered) + $countones(~(chi2[30:0] - 31'd1) & ~zeros_covered);
          if (gain > best_gain) begin
            best_gain = gain;
            best_event = event_index;
            best_chi2 = chi2;
          end
        end
      end
      if (best_event < 0) begin
        break;
      end
      ones_covered |= best_chi2[30:0];
      zeros_covered |= ~(best_chi2[30:0] - 31'd1);
      chosen_events.push_back(best_event);
      chosen_cuts.push_back(best_chi2);
    end
    if (chosen_events.size() == 0) begin
      fail("case pairs3 has no vertex to set a cut at");
      return;
    end
    note($sformatf("vertex chi2 cut boundaries at %0d vertices, bits set %h and clear %h covered",
                   chosen_events.size(), ones_covered, zeros_covered));

    for (int c = 0; c < 2 * chosen_events.size(); c++) begin
      write_cuts(cases[boundary_case].ip_cut, chosen_cuts[c / 2] - 32'(c % 2), cases[boundary_case].r2_cut);
      enable_engine();
      for (int r = 0; r < TILES; r++) begin
        source_queue.push_back(chosen_events[c / 2]);
      end
      drain_disabled();
      note($sformatf("vertex chi2 cut %h: %0d vertices so far", chosen_cuts[c / 2] - 32'(c % 2), vertices_received));
    end
  endtask

  task automatic test_backpressure();
    int short_case;
    int fill_case;
    int sizes_case;
    int target;
    int limit;
    int held_events;
    logic [31:0] count;
    logic [31:0] last_count;
    short_case = load_case("short");
    fill_case = load_case("pairs1");
    start_case(short_case);

    // random vtx_tready
    note("random vtx_tready");
    sink_ready_percent = 40;
    run_case(short_case);
    sink_ready_percent = 100;

    // vtx_tready low for 3,000 cycles around the retirement of a vertex event
    target = find_event(short_case, 3, 3);
    note($sformatf("vtx_tready low around the retirement of event %0d", target));
    send_events(short_case, target, 1);
    wait_source_done();
    wait_clk(300);
    sink_hold = 1'b1;
    wait_clk(3000);
    sink_hold = 1'b0;
    wait_drained();

    // a stalled output must stop the input, and everything drains afterwards
    switch_case(fill_case);
    note("vtx_tready held low under a sustained stream");
    sink_hold = 1'b1;
    source_longest_stall = 0;
    while (source_queue.size() < 2 * EVENT_SLOTS + 8) begin
      send_events(fill_case);
    end
    limit = 0;
    while (source_longest_stall < 2000) begin
      @(posedge clk);
      limit++;
      if (limit > 60000) begin
        fail("trk_tready never fell while vtx_tready was low");
      end
    end
    // The event table, both banks, the input register and the output register can each hold an event.
    held_events = events_opened - events_closed;
    note($sformatf("input stopped with %0d events held", held_events));
    read_expect(A_STATUS, {16'h0, 8'(EVENT_SLOTS), 5'b0, 1'b0, 1'b1, 1'b0});
    if (held_events > EVENT_SLOTS + 4) begin
      fail($sformatf("%0d events accepted while the output was stalled, at most %0d fit", held_events, EVENT_SLOTS + 4));
    end
    sink_hold = 1'b0;
    wait_drained();
    check_counters();

    // a full output queue stops the collector, and nothing is lost
    sizes_case = load_case("sizes");
    target = find_event(sizes_case, 40, 0, 500);
    drain_disabled();
    write_cuts(cases[sizes_case].ip_cut, VTX_CUT_RESET, 32'h0);
    enable_engine();
    note("vtx_tready held low under an event of passing vertices");
    sink_hold = 1'b1;
    send_events(sizes_case, target, 1);
    limit = 0;
    last_count = 0;
    forever begin
      wait_clk(1500);
      limit++;
      read_register(A_COUNTERS + 8'(8 * C_VERTICES), count);
      latch_high_word(C_VERTICES);
      count -= 32'(expected_counter[C_VERTICES]);
      if (count >= QUEUE_DEPTH && count == last_count) begin
        break;
      end
      if (limit > 60) begin
        fail($sformatf("the collector still takes vertices (%0d) while vtx_tready is low", count));
      end
      last_count = count;
    end
    // The queue, the two-entry prefetch and the output register hold the vertices taken.
    note($sformatf("collector stopped after %0d vertices", count));
    if (count > QUEUE_DEPTH + 3) begin
      fail($sformatf("the collector took %0d vertices with vtx_tready low, more than it can hold", count));
    end
    sink_hold = 1'b0;
    wait_drained();
    check_counters();
  endtask

  task automatic test_idle_gap();
    int short_case;
    int sent;
    short_case = load_case("short");
    start_case(short_case);
    sent = 0;
    for (int e = 0; sent < TILES + 1; e = (e + 1) % cases[short_case].events) begin
      if (case_events[cases[short_case].first_event + e].pairs > 0) begin
        wait_tiles_empty(2000);
        send_events(short_case, e, 1);
        wait_drained();
        sent++;
      end
    end
    note($sformatf("%0d events fitted after idle gaps", sent));
    check_counters();

    test_short_gaps();
    check_counters();
  endtask

  // Batches of single-pair events give each tile one pair. Batch k sends its events 20 + k
  // cycles apart and starts an offset after batch k - 1, so tile t meets its next pair at that
  // offset plus t. Offsets 4 cycles apart, from just below the turnaround of one pair, bring
  // pairs to the tiles at every gap from 0 to over 30 cycles after their last result left.
  task automatic test_short_gaps();
    localparam int BATCHES = 13;
    int single_case;
    int next_event;
    longint start_cycle;
    longint turnaround;
    longint batch_start;
    longint send_at;
    single_case = load_case("pairs1");

    // Hold one event for each tile at the input across a core reset, and enable the engine with
    // the reset cuts and a single write, so that the first pairs reach the tiles soon after the
    // clocks that the reset forced on are released.
    core_reset();

    // let the monitor take the release before the engine is enabled
    wait_clk(2);
    send_events(single_case, 0, TILES);
    enable_engine();
    wait_drained();
    note($sformatf("%0d events fitted right after a core reset", TILES));
    switch_case(single_case);

    // measure the turnaround of one pair at the ports
    next_event = 0;
    start_cycle = clk_cycle;
    send_events(single_case, next_event, 1);
    next_event++;
    wait_drained();
    turnaround = end_record_cycle[end_record_cycle.size() - 1] - start_cycle;
    note($sformatf("one pair takes %0d cycles from its first beat to its end-of-event record", turnaround));

    start_cycle = clk_cycle;
    batch_start = 0;
    for (int batch = 0; batch < BATCHES; batch++) begin
      if (batch > 0) begin
        batch_start += turnaround - 45 + 4 * (batch - 1);
      end
      for (int t = 0; t < TILES; t++) begin
        send_at = batch_start + (20 + batch) * t;
        while (clk_cycle - start_cycle < send_at) begin
          @(posedge clk);
        end
        send_events(single_case, next_event % cases[single_case].events, 1);
        next_event++;
      end
    end
    wait_drained();
    note($sformatf("%0d batches at short gaps: %0d events retired", BATCHES, events_closed));
  endtask

  // a transfer waiting at the release of rst_n is taken once the AXI4-Lite side reopens
  function automatic void check_reopen(transfer_t result);
    realtime limit;
    limit = reset_released_at + REOPEN_CYCLES * clk_period_ns + 2.0 * CSR_PERIOD_NS;
    if (result.accepted_at > limit) begin
      fail($sformatf("AXI4-Lite side reopened %0.3f ns after rst_n rose, later than %0d clk cycles",
                     result.accepted_at - reset_released_at, REOPEN_CYCLES));
    end
  endfunction

  // release rst_n and bring the engine back with resync kept
  task automatic recover_core_reset(int case_index);
    transfer_t result;
    read_first(A_CONTROL, 32'h2, "the core reset", result);
    check_reopen(result);
    wait_reset_record();
    start_case(case_index, 1'b1);
  endtask

  // release the reset that the stream trigger asserts
  task automatic release_fired_reset(string missing);
    int cycles;
    cycles = 0;
    while (!reset_fired) begin
      @(posedge clk);
      cycles++;
      if (cycles > DRAIN_CYCLES) begin
        fail(missing);
      end
    end
    release_core_reset();
  endtask

  task automatic test_core_reset();
    int short_case;
    short_case = load_case("short");
    void'(find_event(short_case, 3, 0));
    start_case(short_case);

    // reset at each beat of a mid-event track, source running
    for (int position = 0; position < 3; position++) begin
      note($sformatf("core reset after beat %0d of track 1", position));
      for (int pass = 0; pass < 3; pass++) begin
        send_events(short_case);
      end
      reset_track = 1;
      reset_beat = position;
      reset_fired = 1'b0;
      reset_on_track_beat = 1'b1;
      release_fired_reset("no mid-event track to cut");
      recover_core_reset(short_case);
      wait_drained();
      check_counters();
    end

    // reset between the two beats of a vertex record
    note("core reset inside a vertex record");
    for (int pass = 0; pass < 2; pass++) begin
      send_events(short_case);
    end
    reset_fired = 1'b0;
    reset_on_vertex_half = 1'b1;
    release_fired_reset("no vertex record to cut");
    sink_hold = 1'b0;
    recover_core_reset(short_case);

    // the source stands at an event boundary, so resync discards one whole event
    send_events(short_case);
    send_events(short_case);
    wait_drained();
    check_counters();
    check_registers();

    // Carry counter 4 out of its low 16 bits twice, and clear the counters when those bits
    // hold 0xFFFE, one count short of a carry, so that the first count after the clear is exact.
    note("resync beats across the low 16 bits of counter 4");
    core_reset();
    recover_core_reset(short_case);
    send_blank_beats(32'hFFFF, 1'b0);
    check_counters();
    send_blank_beats(1, 1'b0);
    check_counters();
    send_blank_beats(32'hFFFE, 1'b0);
    check_counters();
    write_expect(A_CONTROL, 32'h7, OKAY);
    clear_expected_counters();
    check_counters();
    send_blank_beats(1, 1'b1);
    check_counters();
    check_registers();

    test_resync_disable(short_case);
  endtask

  // A discarded stream ends at its TLAST like an event. The disables write control as 0x2,
  // which leaves resync set.
  task automatic test_resync_disable(int case_index);
    note("disable while resync discards");
    core_reset();
    recover_core_reset(case_index);
    read_expect(A_STATUS, 32'h6);

    // disable before any beat, which closes the input at once
    disable_engine(32'h2);
    read_expect(A_CONTROL, 32'h2);
    read_expect(A_STATUS, 32'h5);
    wait_clk(50);

    // disable in mid-stream and discard through the TLAST
    enable_engine(1'b1);
    send_blank_beats(5, 1'b0);
    disable_engine(32'h2);
    read_expect(A_CONTROL, 32'h2);
    read_expect(A_STATUS, 32'h6);
    send_blank_beats(3, 1'b1, 200);
    read_expect(A_CONTROL, 32'h0);
    check_status_drained();
    check_counters();
    wait_clk(50);

    // start event 0 with the next beat
    enable_engine(1'b1);
    send_events(case_index, 0, 2);
    wait_drained();
    check_counters();
    check_registers();
    note("disable during resync took effect at the TLAST");
  endtask

  // compare every register with the bench after an AXI4-Lite reset
  task automatic check_after_csr_reset(logic [7:0] address, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] seen;
    read_register(address, seen);
    if (seen !== old_value && seen !== new_value) begin
      fail($sformatf("%s holds %h after a write cut by the AXI4-Lite reset (old %h, written %h)",
                     register_name(address), seen, old_value, new_value));
    end
    update_shadow(address, seen);
    check_registers();
    check_status_drained();
  endtask

  task automatic test_csr_reset();
    int short_case;
    int beats_before;
    int outputs_before;
    int length;
    transfer_t result;
    logic [31:0] value;
    short_case = load_case("short");
    start_case(short_case);

    // AXI4-Lite reset alone as a drained engine starts an event: the input keeps taking beats
    for (int shot = 0; shot < 3; shot++) begin
      beats_before = beats_accepted;
      for (int pass = 0; pass < 4; pass++) begin
        send_events(short_case);
      end
      while (beats_accepted < beats_before + 1) begin
        @(posedge clk);
      end
      beats_before = beats_accepted;
      csr_reset();
      if (beats_accepted == beats_before) begin
        fail("the track stream stopped during the AXI4-Lite reset");
      end
      read_first(A_CONFIG, CONFIG_VALUE, "the AXI4-Lite reset", result);

      // again while results leave
      outputs_before = output_beats;
      while (output_beats < outputs_before + 2 + shot) begin
        @(posedge clk);
      end
      beats_before = beats_accepted;
      outputs_before = output_beats;
      csr_reset();
      read_expect(A_CONFIG, CONFIG_VALUE);
      note($sformatf("AXI4-Lite reset in traffic: %0d track beats and %0d record beats meanwhile",
                     beats_accepted - beats_before, output_beats - outputs_before));
      wait_drained();
    end
    check_counters();
    check_registers();

    // time a write in csr_clk cycles
    drain_disabled();
    measure_write(1'b0, length);

    // AXI4-Lite reset at each cycle of a write
    for (int phase = 0; phase <= length + 2; phase++) begin
      value = 32'h4000_0000 + 32'(phase << 8);
      fork
        csr_write(A_IP_CUT, value, 4'hF, result);
        begin
          @(posedge csr_clk);
          repeat (phase) @(posedge csr_clk);
          csr_reset();
        end
      join
      check_after_csr_reset(A_IP_CUT, shadow_ip_cut, value);
    end
    note("AXI4-Lite reset swept over a write");

    // AXI4-Lite reset at each cycle of a read; the next read must not see the old answer
    for (int phase = 0; phase <= length + 2; phase++) begin
      fork
        csr_read(A_VTX_CUT, result);
        begin
          @(posedge csr_clk);
          repeat (phase) @(posedge csr_clk);
          csr_reset();
        end
      join
      if (result.done && (result.resp !== OKAY || result.data !== shadow_vtx_cut)) begin
        fail($sformatf("read finished before the AXI4-Lite reset: %h response %b", result.data, result.resp));
      end
      read_expect(A_IP_CUT, shadow_ip_cut);
      check_registers();
    end
    note("AXI4-Lite reset swept over a read");

    // traffic again after the sweeps
    start_case(short_case);
    run_case(short_case);
    check_counters();
  endtask

  // assert rst_n at a clk edge of a transfer
  task automatic reset_during_transfer(int offset, bit write, logic [7:0] address, logic [31:0] value,
                                       output transfer_t result);
    fork
      if (write) begin
        csr_write(address, value, 4'hF, result);
      end else begin
        csr_read(address, result);
      end
      begin
        @(posedge csr_clk);
        repeat (offset) @(posedge clk);
        #(clk_period_ns * 0.3);
        core_reset();
      end
    join
  endtask

  // a transfer accepted before the reset took hold leaves the register at its reset value;
  // one accepted after rst_n rose must act normally
  task automatic judge_swept_write(logic [7:0] address, logic [31:0] value, logic [31:0] reset_value, transfer_t result);
    bit after;
    after = result.accepted_at > reset_released_at;
    if (!result.done) begin
      fail($sformatf("write to %s lost across the core reset", register_name(address)));
    end
    if (after && result.resp !== OKAY) begin
      fail($sformatf("write to %s after the core reset answered %b", register_name(address), result.resp));
    end
    if (after) begin
      check_reopen(result);
    end
    wait_reset_record();
    if (after) begin
      read_expect(address, address == A_CONTROL ? (value & 32'h3) : value);
    end else begin
      read_expect(address, reset_value);
      read_expect(A_STATUS, 32'h5);
      expect_input_closed($sformatf("engine enabled after a core reset that caught the write to %s",
                                    register_name(address)));
    end
    if (address == A_CONTROL && after) begin
      write_expect(A_CONTROL, 32'h0, OKAY);
    end
  endtask

  task automatic test_reset_sweep();
    int short_case;
    int length;
    transfer_t result;
    logic [31:0] value;
    short_case = load_case("short");

    // time a write in clk cycles
    measure_write(1'b1, length);

    // rst_n at every clk edge of a write enabling the engine; trk_tready is judged by the sweep
    ready_check_off = 1'b1;
    for (int offset = 0; offset <= length + 4; offset++) begin
      reset_during_transfer(offset, 1'b1, A_CONTROL, 32'h1, result);
      judge_swept_write(A_CONTROL, 32'h1, 32'h2, result);
    end
    ready_check_off = 1'b0;
    note("core reset swept over a write to control");

    // rst_n at every clk edge of a cut write
    for (int offset = 0; offset <= length + 4; offset++) begin
      value = 32'h4100_0000 + 32'(offset);
      reset_during_transfer(offset, 1'b1, A_IP_CUT, value, result);
      judge_swept_write(A_IP_CUT, value, 32'h0, result);
    end
    note("core reset swept over a write to ip_chi2_cut");

    // rst_n at every clk edge of a read
    for (int offset = 0; offset <= length + 4; offset++) begin
      write_expect(A_VTX_CUT, 32'h4200_0000, OKAY);
      reset_during_transfer(offset, 1'b0, A_VTX_CUT, 32'h0, result);
      if (!result.done) begin
        fail("read lost across the core reset");
      end
      if (result.accepted_at > reset_released_at) begin
        check_reopen(result);
        if (result.resp !== OKAY || result.data !== VTX_CUT_RESET) begin
          fail($sformatf("read after the core reset: %h response %b", result.data, result.resp));
        end
      end else if (result.resp === OKAY && result.data !== 32'h4200_0000 && result.data !== VTX_CUT_RESET) begin
        fail($sformatf("read caught by the core reset: %h", result.data));
      end
      wait_reset_record();
      read_expect(A_VTX_CUT, VTX_CUT_RESET);
    end
    note("core reset swept over a read");

    // both resets in every order of assertion and release, traffic in between
    for (int order = 0; order < 4; order++) begin
      case (order)
        0: begin
          fork
            core_reset();
            csr_reset(31);
          join
        end
        1: begin
          fork
            core_reset();
            csr_reset(48);
          join
        end
        2: begin
          fork
            core_reset();
            csr_reset(4);
          join
        end
        default: begin
          fork
            csr_reset(40);
            begin
              repeat (8) @(posedge csr_clk);
              core_reset();
            end
          join
        end
      endcase
      read_first(A_CONFIG, CONFIG_VALUE, "both resets", result);
      wait_reset_record();
      check_registers();
      check_status_drained();
      check_counters();
      start_case(short_case);
      send_events(short_case, 0, 2);
      wait_drained();
      disable_engine();
      note($sformatf("both resets, order %0d", order));
    end

    // a core reset, then an AXI4-Lite reset before it takes hold, with an enabling write in flight;
    // the write may act before the core reset, so trk_tready is judged after it
    ready_check_off = 1'b1;
    for (int offset = 0; offset < 8; offset++) begin
      fork
        csr_write(A_CONTROL, 32'h1, 4'hF, result);
        begin
          @(posedge csr_clk);
          repeat (offset) @(posedge csr_clk);
          #(CSR_PERIOD_NS * 0.3);
          fork
            core_reset();
            begin
              repeat (2) @(posedge csr_clk);
              csr_reset();
            end
          join
        end
      join
      wait_reset_record();
      read_expect(A_CONTROL, 32'h2);
      read_expect(A_STATUS, 32'h5);
      expect_input_closed("engine enabled by a write abandoned across both resets");
    end
    ready_check_off = 1'b0;
    note("AXI4-Lite reset inside the core reset's delay");
  endtask

  task automatic test_registers();
    int short_case;
    int target;
    int tracks;
    logic [7:0] unmapped [6];
    logic [31:0] status;
    transfer_t result;
    transfer_t read_result;
    short_case = load_case("short");
    unmapped = '{8'h18, 8'h1C, 8'h60, 8'h64, 8'h80, 8'hFC};

    // reset values
    check_registers();
    read_expect(A_STATUS, 32'h5);
    for (int k = 0; k < 16; k++) begin
      read_expect(A_COUNTERS + 8'(4 * k), 32'h0);
    end

    // unmapped and read-only addresses, partial strobes
    for (int i = 0; i < 6; i++) begin
      read_expect(unmapped[i], 32'h0, SLVERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    for (int s = 0; s < 15; s++) begin
      write_expect(A_IP_CUT, 32'h1234_5678 + 32'(s), SLVERR, 4'(s));
      write_expect(A_CONTROL, 32'h1, SLVERR, 4'(s));
    end
    write_expect(A_STATUS, 32'hFFFF_FFFF, SLVERR);
    write_expect(A_CONFIG, 32'h0, SLVERR);
    for (int k = 0; k < 16; k++) begin
      write_expect(A_COUNTERS + 8'(4 * k), 32'hFFFF_FFFF, SLVERR);
    end
    check_registers();
    read_expect(A_STATUS, 32'h5);

    // cut registers while idle
    write_cuts(32'h3F00_0001, 32'hC000_0002, 32'h0080_0003);
    check_registers();

    // late write data and late ready on both responses
    csr_write(A_R2_CUT, 32'h0000_0004, 4'hF, result, 1'b1, 3, 5);
    if (!result.done || result.resp !== OKAY) begin
      fail("write with late data and a late BREADY failed");
    end
    update_shadow(A_R2_CUT, 32'h0000_0004);
    csr_read(A_R2_CUT, result, 1'b1, 6);
    if (!result.done || result.resp !== OKAY || result.data !== 32'h0000_0004) begin
      fail($sformatf("read with a late RREADY: %h response %b", result.data, result.resp));
    end

    // a write and a read pending together: the write goes first
    fork
      csr_write(A_IP_CUT, 32'h3F00_0005, 4'hF, result);
      csr_read(A_IP_CUT, read_result);
    join
    if (result.resp !== OKAY || read_result.resp !== OKAY || read_result.data !== 32'h3F00_0005
        || read_result.accepted_at < result.accepted_at) begin
      fail($sformatf("write and read together: read %h, write accepted at %0.3f ns, read at %0.3f ns",
                     read_result.data, result.accepted_at, read_result.accepted_at));
    end
    update_shadow(A_IP_CUT, 32'h3F00_0005);

    // a write with only its address valid is not pending, so the read goes first
    fork
      csr_write(A_IP_CUT, 32'h3F00_0006, 4'hF, result, 1'b1, 8);
      csr_read(A_CONFIG, read_result);
    join
    if (result.resp !== OKAY || read_result.resp !== OKAY || read_result.data !== CONFIG_VALUE
        || read_result.accepted_at >= result.accepted_at) begin
      fail($sformatf("address alone and a read: write accepted at %0.3f ns, read at %0.3f ns",
                     result.accepted_at, read_result.accepted_at));
    end
    update_shadow(A_IP_CUT, 32'h3F00_0006);

    // the next transfer waits until the last response is taken
    fork
      csr_write(A_R2_CUT, 32'h0000_0007, 4'hF, result, 1'b1, 0, 12);
      begin
        repeat (3) @(posedge csr_clk);
        csr_read(A_R2_CUT, read_result);
      end
    join
    if (result.resp !== OKAY || read_result.data !== 32'h0000_0007 || read_result.accepted_at <= result.answered_at) begin
      fail($sformatf("read accepted at %0.3f ns before the write response was taken at %0.3f ns",
                     read_result.accepted_at, result.answered_at));
    end
    update_shadow(A_R2_CUT, 32'h0000_0007);

    // address bits 1:0 are ignored
    read_expect(A_CONFIG | 8'h3, CONFIG_VALUE);
    write_expect(A_VTX_CUT | 8'h2, 32'h4080_0008, OKAY);
    read_expect(A_VTX_CUT | 8'h1, 32'h4080_0008);
    update_shadow(A_VTX_CUT, 32'h4080_0008);
    read_expect(8'h1B, 32'h0, SLVERR);
    check_registers();

    // control.resync: writing 1 leaves it, writing 0 clears it
    write_expect(A_CONTROL, 32'h2, OKAY);
    read_expect(A_CONTROL, 32'h2);
    write_expect(A_CONTROL, 32'h0, OKAY);
    input_resync = 1'b0;
    read_expect(A_CONTROL, 32'h0);
    write_expect(A_CONTROL, 32'hFFFF_FFFA, OKAY);
    read_expect(A_CONTROL, 32'h0);
    read_expect(A_STATUS, 32'h1);

    // traffic with the case's cuts, then the counters and their clear
    start_case(short_case);
    run_case(short_case);
    check_counters();
    read_expect(A_STATUS, 32'h2);

    // Clear the counters between the low-word and the high-word reads, with counts after the
    // clear. The high words stay 0 below 2^32 counts, so a latch kept across the clear reads
    // the same as a cleared one.
    note("counter clear between the low-word and the high-word reads");
    write_expect(A_CONTROL, 32'h5, OKAY);
    clear_expected_counters();
    send_events(short_case, 0, 2);
    wait_drained();
    check_latched_high_words();
    check_counters();

    disable_engine(32'h4);
    clear_expected_counters();
    wait_drained();
    check_counters();
    read_expect(A_CONTROL, 32'h0);

    // cut writes refused at every track boundary while an event is received, and until it has left
    target = find_event(short_case, 3, 1);
    tracks = event_tracks(cases[short_case].first_event + target);
    note($sformatf("cut writes at the track boundaries of event %0d (%0d tracks)", target, tracks));
    enable_engine();
    source_budget = 0;
    send_events(short_case, target, 1);
    for (int t = 0; t < tracks; t++) begin
      pass_beats(3);
      if (t == 0) begin
        disable_engine();
      end
      write_expect(A_IP_CUT, 32'h3F80_0000 + 32'(t), SLVERR);
      read_register(A_STATUS, status);
      if (status[7:0] !== {5'b0, 1'b0, input_closing, 1'b0}) begin
        fail($sformatf("status %h after track %0d of an event received while disabling", status, t));
      end
    end
    source_budget = -1;
    while (open_events.size() > 0) begin
      csr_write(A_VTX_CUT, 32'h4000_0000, 4'hF, result);
      if (result.resp === OKAY && open_events.size() > 0) begin
        fail("cut write accepted before the end-of-event record left");
      end
    end
    wait_drained();
    write_expect(A_VTX_CUT, shadow_vtx_cut, OKAY);
    check_registers();
    check_status_drained();

    // disable with resync=1 written in mid-event: the event completes and the engine idles
    target = find_event(short_case, 3, 0);
    enable_engine();
    send_events(short_case, target, 1);
    pass_beats(4);
    disable_engine(32'h2);
    source_budget = -1;
    wait_drained();
    read_expect(A_CONTROL, 32'h0);
    check_status_drained();

    // enabling again while a disable is pending keeps the input open for the next event
    enable_engine();
    send_events(short_case, target, 1);
    send_events(short_case, 0, 1);
    pass_beats(4);
    disable_engine();
    enable_engine();
    source_budget = -1;
    wait_drained();
    drain_disabled();

    // new cuts change later results
    write_expect(A_VTX_CUT, FP_MINUS_INF, OKAY);
    enable_engine();
    run_case(short_case);
    drain_disabled();
    program_cuts(short_case);
    enable_engine();
    run_case(short_case);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  task automatic run_test();
    first_reset();
    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "sizes": test_sizes();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "idle_gap": test_idle_gap();
      "core_reset": test_core_reset();
      "csr_reset": test_csr_reset();
      "reset_sweep": test_reset_sweep();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // watchdog
  localparam real WATCHDOG_US = 400.0;

  initial begin : watchdog
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: the test did not end within %0.0f us", WATCHDOG_US));
  end

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    note("start");
    run_test();
    if (!failed) begin
      note($sformatf("%0d events retired, %0d vertices, %0d core resets, %0d reset records, %0d clk cycles",
                     events_closed, vertices_received, core_resets, reset_records, clk_cycle));
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

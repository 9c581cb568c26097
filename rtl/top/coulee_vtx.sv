// COULEE-VTX engine top

module coulee_vtx
  import vtx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_clk,
  input  logic         csr_rst_n,

  input  logic [127:0] trk_tdata,
  input  logic         trk_tvalid,
  input  logic         trk_tlast,
  output logic         trk_tready,

  output logic [127:0] vtx_tdata,
  output logic         vtx_tvalid,
  output logic         vtx_tlast,
  input  logic         vtx_tready,

  input  logic [7:0]   csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [7:0]   csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Reset and clock control, with a copy of the core reset for each group of units
  localparam int RESET_COPIES = 6;
  localparam int RST_REGISTERS = 0;
  localparam int RST_INPUT = 1;
  localparam int RST_BUILDER = 2;
  localparam int RST_TABLE = 3;
  localparam int RST_OUTPUT = 4;
  localparam int RST_SPINES = 5;

  // Stream holds, one for each stream port
  localparam int HOLD_COPIES = 2;
  localparam int HOLD_INPUT = 0;
  localparam int HOLD_OUTPUT = 1;

  logic [RESET_COPIES-1:0] core_rst;
  logic [HOLD_COPIES-1:0] stream_hold;
  logic tile_reset_stage;
  logic tile_clock_force;
  logic core_ready;

  // Register interface
  logic request;
  logic request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic request_strobe_full;
  logic acknowledge;
  logic response_error;
  logic [31:0] response_data;
  logic access_valid;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_data;
  logic access_strobe_full;
  logic access_done;
  logic access_error;
  logic [31:0] access_read_data;
  logic enable;
  logic resync;
  logic [31:0] ip_chi2_cut;
  logic [31:0] vtx_chi2_cut;
  logic [31:0] min_r2_cut;

  // Track input and event store
  logic resync_done;
  logic accepting;
  logic input_idle;
  logic claim;
  logic claim_bank;
  logic write_valid;
  logic write_bank;
  logic [1:0] write_beat;
  logic [7:0] write_address;
  logic [127:0] write_data;
  logic mask_write;
  logic mask_bank;
  logic mask_value;
  logic event_done;
  logic event_bank;
  logic [8:0] event_tracks;
  logic [14:0] event_pairs;
  logic event_no_pairs;
  logic [15:0] event_dropped;
  logic event_malformed;
  logic [1:0] bank_free;
  logic [1:0] bank_full;
  logic [17:0] bank_tracks;
  logic [15:0] bank_start;
  logic [29:0] bank_pairs;
  logic [1:0] bank_no_pairs;
  logic [31:0] bank_dropped;
  logic [1:0] bank_malformed;
  logic store_empty;

  // Pair builder and event table
  logic chunk_bank;
  logic [3:0] chunk_index;
  logic [15:0] chunk_mask;
  logic read_valid;
  logic read_bank;
  logic [7:0] read_address;
  logic [383:0] read_data;
  logic release_valid;
  logic release_bank;
  logic table_full;
  logic open_valid;
  logic [15:0] open_event;
  logic [8:0] open_tracks;
  logic [14:0] open_pairs;
  logic [15:0] open_dropped;
  logic open_malformed;
  logic pair_valid;
  logic [31:0] pair_tag;
  logic [383:0] track_i;
  logic [383:0] track_j;
  logic pair_take;
  logic builder_idle;
  logic record_valid;
  logic [81:0] record_fields;
  logic record_pop;
  logic [6:0] events_in_table;
  logic table_empty;

  // Feed bus
  logic [TILES-1:0] credit_return;
  logic [TILES-1:0] fork_select;
  logic fork_cfg;
  logic fork_last;
  logic [127:0] fork_data;
  logic [31:0] fork_tag;
  logic [TILES-1:0] tile_wake;
  logic feeder_idle;

  // Tile ports
  logic [TILES-1:0] tile_clk;
  logic [TILES-1:0] tile_rst_n;
  logic [TILES-1:0] tile_feed_valid;
  logic [TILES-1:0] tile_feed_cfg;
  logic [TILES-1:0] tile_feed_last;
  logic [127:0] tile_feed_data [TILES];
  logic [31:0] tile_feed_tag [TILES];
  logic [TILES-1:0] tile_feed_credit;
  logic [31:0] tile_res_data [TILES];
  logic [TILES-1:0] tile_res_valid;
  logic [TILES-1:0] tile_res_last;
  logic [TILES-1:0] tile_res_pass;
  logic [TILES-1:0] tile_res_ready;
  logic [TILES-1:0] tile_res_busy;
  logic [TILE_CHAINS-1:0] tile_scan_out [TILES];

  // Collector and output
  logic [TILES-1:0] collect_valid;
  logic [TILES-1:0] collect_ready;
  logic [34*TILES-1:0] collect_payload;
  logic retire_valid;
  logic [15:0] retire_event;
  logic retire_pass;
  logic [9:0] queue_written;
  logic vertex_valid;
  logic [159:0] vertex_data;
  logic vertex_pop;
  logic queue_empty;

  // Counters
  logic count_event;
  logic count_track;
  logic count_dropped;
  logic count_malformed;
  logic count_resync;
  logic count_pair;
  logic count_retire;
  logic count_vertex;

  // Leave the scan chains to the flow
  assign scan_out = '0;

  vtx_reset_control #(
    .COPIES      (RESET_COPIES),
    .HOLD_COPIES (HOLD_COPIES)
  ) u_reset_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst         (core_rst),
    .stream_hold      (stream_hold),
    .tile_reset_stage (tile_reset_stage),
    .tile_clock_force (tile_clock_force),
    .core_ready       (core_ready)
  );

  vtx_csr_slave u_csr_slave (
    .csr_clk             (csr_clk),
    .csr_rst_n           (csr_rst_n),
    .rst_n               (rst_n),
    .csr_awaddr          (csr_awaddr),
    .csr_awvalid         (csr_awvalid),
    .csr_awready         (csr_awready),
    .csr_wdata           (csr_wdata),
    .csr_wstrb           (csr_wstrb),
    .csr_wvalid          (csr_wvalid),
    .csr_wready          (csr_wready),
    .csr_bresp           (csr_bresp),
    .csr_bvalid          (csr_bvalid),
    .csr_bready          (csr_bready),
    .csr_araddr          (csr_araddr),
    .csr_arvalid         (csr_arvalid),
    .csr_arready         (csr_arready),
    .csr_rdata           (csr_rdata),
    .csr_rresp           (csr_rresp),
    .csr_rvalid          (csr_rvalid),
    .csr_rready          (csr_rready),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_data       (response_data),
    .core_ready          (core_ready)
  );

  vtx_csr_bridge_core u_csr_bridge_core (
    .clk                 (clk),
    .core_rst            (core_rst[RST_REGISTERS]),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_data       (response_data),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_data         (access_data),
    .access_strobe_full  (access_strobe_full),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_read_data    (access_read_data)
  );

  vtx_register_block u_register_block (
    .clk                (clk),
    .core_rst           (core_rst[RST_REGISTERS]),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_strobe_full (access_strobe_full),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .enable             (enable),
    .resync             (resync),
    .ip_chi2_cut        (ip_chi2_cut),
    .vtx_chi2_cut       (vtx_chi2_cut),
    .min_r2_cut         (min_r2_cut),
    .resync_done        (resync_done),
    .accepting          (accepting),
    .input_idle         (input_idle),
    .store_empty        (store_empty),
    .builder_idle       (builder_idle & feeder_idle),
    .table_empty        (table_empty),
    .queue_empty        (queue_empty),
    .events_in_table    (events_in_table),
    .count_pulse        ({count_vertex, count_retire, count_pair, count_resync,
                          count_malformed, count_dropped, count_track, count_event})
  );

  vtx_track_input u_track_input (
    .clk             (clk),
    .core_rst        (core_rst[RST_INPUT]),
    .stream_hold     (stream_hold[HOLD_INPUT]),
    .trk_tdata       (trk_tdata),
    .trk_tvalid      (trk_tvalid),
    .trk_tlast       (trk_tlast),
    .trk_tready      (trk_tready),
    .enable          (enable),
    .resync          (resync),
    .ip_chi2_cut     (ip_chi2_cut),
    .resync_done     (resync_done),
    .accepting       (accepting),
    .input_idle      (input_idle),
    .bank_free       (bank_free),
    .claim           (claim),
    .claim_bank      (claim_bank),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_beat      (write_beat),
    .write_address   (write_address),
    .write_data      (write_data),
    .mask_write      (mask_write),
    .mask_bank       (mask_bank),
    .mask_value      (mask_value),
    .event_done      (event_done),
    .event_bank      (event_bank),
    .event_tracks    (event_tracks),
    .event_pairs     (event_pairs),
    .event_no_pairs  (event_no_pairs),
    .event_dropped   (event_dropped),
    .event_malformed (event_malformed),
    .count_event     (count_event),
    .count_track     (count_track),
    .count_dropped   (count_dropped),
    .count_malformed (count_malformed),
    .count_resync    (count_resync)
  );

  vtx_event_store u_event_store (
    .clk             (clk),
    .core_rst        (core_rst[RST_INPUT]),
    .claim           (claim),
    .claim_bank      (claim_bank),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_beat      (write_beat),
    .write_address   (write_address),
    .write_data      (write_data),
    .mask_write      (mask_write),
    .mask_bank       (mask_bank),
    .mask_value      (mask_value),
    .event_done      (event_done),
    .event_bank      (event_bank),
    .event_tracks    (event_tracks),
    .event_pairs     (event_pairs),
    .event_no_pairs  (event_no_pairs),
    .event_dropped   (event_dropped),
    .event_malformed (event_malformed),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_data       (read_data),
    .chunk_bank      (chunk_bank),
    .chunk_index     (chunk_index),
    .chunk_mask      (chunk_mask),
    .release_valid   (release_valid),
    .release_bank    (release_bank),
    .bank_free       (bank_free),
    .bank_full       (bank_full),
    .bank_tracks     (bank_tracks),
    .bank_start      (bank_start),
    .bank_pairs      (bank_pairs),
    .bank_no_pairs   (bank_no_pairs),
    .bank_dropped    (bank_dropped),
    .bank_malformed  (bank_malformed),
    .store_empty     (store_empty)
  );

  vtx_pair_builder u_pair_builder (
    .clk            (clk),
    .core_rst       (core_rst[RST_BUILDER]),
    .bank_full      (bank_full),
    .bank_tracks    (bank_tracks),
    .bank_start     (bank_start),
    .bank_pairs     (bank_pairs),
    .bank_no_pairs  (bank_no_pairs),
    .bank_dropped   (bank_dropped),
    .bank_malformed (bank_malformed),
    .chunk_bank     (chunk_bank),
    .chunk_index    (chunk_index),
    .chunk_mask     (chunk_mask),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_data      (read_data),
    .release_valid  (release_valid),
    .release_bank   (release_bank),
    .table_full     (table_full),
    .open_valid     (open_valid),
    .open_event     (open_event),
    .open_tracks    (open_tracks),
    .open_pairs     (open_pairs),
    .open_dropped   (open_dropped),
    .open_malformed (open_malformed),
    .pair_valid     (pair_valid),
    .pair_tag       (pair_tag),
    .track_i        (track_i),
    .track_j        (track_j),
    .pair_take      (pair_take),
    .builder_idle   (builder_idle)
  );

  vtx_event_table u_event_table (
    .clk             (clk),
    .core_rst        (core_rst[RST_TABLE]),
    .open_valid      (open_valid),
    .open_event      (open_event),
    .open_tracks     (open_tracks),
    .open_pairs      (open_pairs),
    .open_dropped    (open_dropped),
    .open_malformed  (open_malformed),
    .table_full      (table_full),
    .retire_valid    (retire_valid),
    .retire_event    (retire_event),
    .retire_pass     (retire_pass),
    .queue_written   (queue_written),
    .vertex_sent     (vertex_pop),
    .record_valid    (record_valid),
    .record_fields   (record_fields),
    .record_pop      (record_pop),
    .events_in_table (events_in_table),
    .table_empty     (table_empty)
  );

  vtx_feeder u_feeder (
    .clk           (clk),
    .core_rst      (core_rst[RST_BUILDER]),
    .enable        (enable),
    .vtx_chi2_cut  (vtx_chi2_cut),
    .min_r2_cut    (min_r2_cut),
    .pair_valid    (pair_valid),
    .pair_tag      (pair_tag),
    .track_i       (track_i),
    .track_j       (track_j),
    .pair_take     (pair_take),
    .credit_return (credit_return),
    .feed_select   (fork_select),
    .feed_cfg      (fork_cfg),
    .feed_last     (fork_last),
    .feed_data     (fork_data),
    .feed_tag      (fork_tag),
    .tile_wake     (tile_wake),
    .count_pair    (count_pair),
    .feeder_idle   (feeder_idle)
  );

  // Spines: tiles 4s and 4s+1 form the west column, 4s+2 and 4s+3 the east column
  for (genvar s = 0; s < 2; s++) begin : g_spine
    localparam int WEST = 4 * s;
    localparam int EAST = 4 * s + 2;

    logic [1:0] east_select;
    logic east_cfg;
    logic east_last;
    logic [127:0] east_data;
    logic [31:0] east_tag;
    logic spine_tile_rst_n;

    assign tile_rst_n[4*s +: 4] = {4{spine_tile_rst_n}};

    vtx_feed_spine u_spine (
      .clk               (clk),
      .core_rst          (core_rst[RST_SPINES]),
      .tile_reset_stage  (tile_reset_stage),
      .tile_rst_n        (spine_tile_rst_n),
      .fork_select       (fork_select[EAST +: 2]),
      .fork_cfg          (fork_cfg),
      .fork_last         (fork_last),
      .fork_data         (fork_data),
      .fork_tag          (fork_tag),
      .east_select       (east_select),
      .east_cfg          (east_cfg),
      .east_last         (east_last),
      .east_data         (east_data),
      .east_tag          (east_tag),
      .east_credit       (tile_feed_credit[EAST +: 2]),
      .east_credit_stage (credit_return[EAST +: 2]),
      .west_res_valid    (tile_res_valid[WEST +: 2]),
      .west_res_ready    (tile_res_ready[WEST +: 2]),
      .west_res_payload  ({tile_res_pass[WEST + 1], tile_res_last[WEST + 1], tile_res_data[WEST + 1],
                           tile_res_pass[WEST], tile_res_last[WEST], tile_res_data[WEST]}),
      .stage_res_valid   (collect_valid[WEST +: 2]),
      .stage_res_ready   (collect_ready[WEST +: 2]),
      .stage_res_payload (collect_payload[34*WEST +: 68])
    );

    // West column: fed from the fork stage, results through the spine stage
    for (genvar w = WEST; w < WEST + 2; w++) begin : g_west
      assign tile_feed_valid[w] = fork_select[w];
      assign tile_feed_cfg[w] = fork_cfg;
      assign tile_feed_last[w] = fork_last;
      assign tile_feed_data[w] = fork_data;
      assign tile_feed_tag[w] = fork_tag;
      assign credit_return[w] = tile_feed_credit[w];
    end

    // East column: fed from the spine stage, results through a stage beside the tile
    for (genvar e = EAST; e < EAST + 2; e++) begin : g_east
      assign tile_feed_valid[e] = east_select[e - EAST];
      assign tile_feed_cfg[e] = east_cfg;
      assign tile_feed_last[e] = east_last;
      assign tile_feed_data[e] = east_data;
      assign tile_feed_tag[e] = east_tag;

      vtx_result_skid #(
        .WIDTH (34)
      ) u_result_stage (
        .clk         (clk),
        .core_rst    (core_rst[RST_SPINES]),
        .in_valid    (tile_res_valid[e]),
        .in_ready    (tile_res_ready[e]),
        .in_payload  ({tile_res_pass[e], tile_res_last[e], tile_res_data[e]}),
        .out_valid   (collect_valid[e]),
        .out_ready   (collect_ready[e]),
        .out_payload (collect_payload[34*e +: 34])
      );
    end
  end

  // Fit tiles, each behind its root clock gate
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    vtx_tile_clock_gate u_clock_gate (
      .clk         (clk),
      .clock_force (tile_clock_force),
      .wake        (tile_wake[k]),
      .res_busy    (tile_res_busy[k]),
      .test_mode   (test_mode),
      .tile_clk    (tile_clk[k])
    );

    vtx_tile u_tile (
      .clk         (tile_clk[k]),
      .rst_n       (tile_rst_n[k]),
      .feed_valid  (tile_feed_valid[k]),
      .feed_cfg    (tile_feed_cfg[k]),
      .feed_last   (tile_feed_last[k]),
      .feed_data   (tile_feed_data[k]),
      .feed_tag    (tile_feed_tag[k]),
      .feed_credit (tile_feed_credit[k]),
      .res_data    (tile_res_data[k]),
      .res_valid   (tile_res_valid[k]),
      .res_last    (tile_res_last[k]),
      .res_pass    (tile_res_pass[k]),
      .res_ready   (tile_res_ready[k]),
      .res_busy    (tile_res_busy[k]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     ('0),
      .scan_out    (tile_scan_out[k])
    );
  end

  vtx_collector u_collector (
    .clk           (clk),
    .core_rst      (core_rst[RST_OUTPUT]),
    .res_valid     (collect_valid),
    .res_ready     (collect_ready),
    .res_payload   (collect_payload),
    .retire_valid  (retire_valid),
    .retire_event  (retire_event),
    .retire_pass   (retire_pass),
    .queue_written (queue_written),
    .vertex_valid  (vertex_valid),
    .vertex_data   (vertex_data),
    .vertex_pop    (vertex_pop),
    .count_retire  (count_retire),
    .count_vertex  (count_vertex),
    .queue_empty   (queue_empty)
  );

  vtx_output u_output (
    .clk           (clk),
    .core_rst      (core_rst[RST_OUTPUT]),
    .stream_hold   (stream_hold[HOLD_OUTPUT]),
    .record_valid  (record_valid),
    .record_fields (record_fields),
    .record_pop    (record_pop),
    .vertex_valid  (vertex_valid),
    .vertex_data   (vertex_data),
    .vertex_pop    (vertex_pop),
    .vtx_tdata     (vtx_tdata),
    .vtx_tvalid    (vtx_tvalid),
    .vtx_tlast     (vtx_tlast),
    .vtx_tready    (vtx_tready)
  );

endmodule

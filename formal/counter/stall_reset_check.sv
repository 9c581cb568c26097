// Counter 8 start after a core reset

module stall_reset_check #(
  parameter int FIRST_COUNTED = 0
) (
  input  logic         clk,
  input  logic         stream_hold,
  input  logic [127:0] trk_tdata,
  input  logic         trk_tvalid,
  input  logic         trk_tlast,
  input  logic         enable,
  input  logic         resync,
  input  logic [31:0]  ip_chi2_cut,
  input  logic [1:0]   bank_free
);

  localparam int RESET_CYCLES = 4;
  localparam int STALL_COUNTER = 8;
  localparam int LAST_CHECKED = 20;

  // Hold the core reset for the first cycles, then release it
  logic [4:0] age = 5'd0;
  logic       core_rst;

  always_ff @(posedge clk) begin
    if (age != 5'd31) begin
      age <= age + 5'd1;
    end
  end

  assign core_rst = age < 5'(RESET_CYCLES);

  logic       trk_tready;
  logic [8:0] count_pulse;

  vtx_track_input u_input (
    .clk             (clk),
    .core_rst        (core_rst),
    .stream_hold     (stream_hold),
    .trk_tdata       (trk_tdata),
    .trk_tvalid      (trk_tvalid),
    .trk_tlast       (trk_tlast),
    .trk_tready      (trk_tready),
    .enable          (enable),
    .resync          (resync),
    .ip_chi2_cut     (ip_chi2_cut),
    .resync_done     (),
    .accepting       (),
    .input_idle      (),
    .bank_free       (bank_free),
    .claim           (),
    .claim_bank      (),
    .write_valid     (),
    .write_bank      (),
    .write_beat      (),
    .write_address   (),
    .write_data      (),
    .mask_write      (),
    .mask_bank       (),
    .mask_value      (),
    .event_done      (),
    .event_bank      (),
    .event_tracks    (),
    .event_pairs     (),
    .event_no_pairs  (),
    .event_dropped   (),
    .event_malformed (),
    .count_event     (count_pulse[0]),
    .count_track     (count_pulse[1]),
    .count_dropped   (count_pulse[2]),
    .count_malformed (count_pulse[3]),
    .count_resync    (count_pulse[4]),
    .count_stall     (count_pulse[8])
  );

  assign count_pulse[7:5] = 3'd0;

  vtx_register_block u_block (
    .clk                (clk),
    .core_rst           (core_rst),
    .access_valid       (1'b0),
    .access_write       (1'b0),
    .access_address     (8'd0),
    .access_data        (32'd0),
    .access_strobe_full (1'b0),
    .access_done        (),
    .access_error       (),
    .access_read_data   (),
    .enable             (),
    .resync             (),
    .ip_chi2_cut        (),
    .vtx_chi2_cut       (),
    .min_r2_cut         (),
    .resync_done        (1'b0),
    .accepting          (1'b0),
    .input_idle         (1'b0),
    .store_empty        (1'b0),
    .builder_idle       (1'b0),
    .table_empty        (1'b0),
    .queue_empty        (1'b0),
    .events_in_table    (7'd0),
    .count_pulse        (count_pulse)
  );

  // Count the stall cycles at the pins from the chosen cycle
  // FIRST_COUNTED 0 is the last cycle of the core reset. A stall cycle is in the counter from
  // the third cycle after it.
  logic [63:0] stall_count = 64'd0;
  logic [1:0]  stall_line = 2'd0;
  logic        counted;

  assign counted = trk_tvalid & ~trk_tready & (int'(age) >= RESET_CYCLES - 1 + FIRST_COUNTED);

  always_ff @(posedge clk) begin
    stall_line <= {stall_line[0], counted};
    stall_count <= stall_count + 64'(stall_line[1]);
  end

  // Compare the counter with the stall cycles
  always_comb begin
    if (int'(age) >= RESET_CYCLES + 3 && int'(age) <= LAST_CHECKED) begin
      stall_count_exact: assert (u_block.counter[STALL_COUNTER] == stall_count);
    end
  end

  // Reach a stall in the last cycle of the reset
  logic stalled_in_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (int'(age) == RESET_CYCLES - 1 && trk_tvalid && !trk_tready) begin
      stalled_in_reset <= 1'b1;
    end
  end

  always_comb begin
    if (int'(age) == RESET_CYCLES + 3) begin
      count_from_last_reset_cycle: cover (stalled_in_reset && u_block.counter[STALL_COUNTER] == 64'd1);
    end
  end

endmodule

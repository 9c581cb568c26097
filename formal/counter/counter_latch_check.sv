// Counter 8 high-word latch properties

module counter_latch_check (
  input  logic        clk,
  input  logic        core_rst,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  input  logic        access_strobe_full,

  input  logic        resync_done,
  input  logic        accepting,
  input  logic        input_idle,
  input  logic        store_empty,
  input  logic        builder_idle,
  input  logic        table_empty,
  input  logic        queue_empty,
  input  logic [6:0]  events_in_table,
  input  logic [8:0]  count_pulse
);

  localparam int STALL_COUNTER = 8;
  localparam logic [5:0] LOW_WORD = 6'h18;
  localparam logic [5:0] HIGH_WORD = 6'h19;
  localparam logic [5:0] CONTROL_WORD = 6'h00;
  localparam int CLEAR_BIT = 2;
  localparam logic [2:0] RESET_WINDOW = 3'd4;

  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  vtx_register_block u_block (
    .clk                (clk),
    .core_rst           (core_rst),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_strobe_full (access_strobe_full),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .enable             (),
    .resync             (),
    .ip_chi2_cut        (),
    .vtx_chi2_cut       (),
    .min_r2_cut         (),
    .resync_done        (resync_done),
    .accepting          (accepting),
    .input_idle         (input_idle),
    .store_empty        (store_empty),
    .builder_idle       (builder_idle),
    .table_empty        (table_empty),
    .queue_empty        (queue_empty),
    .events_in_table    (events_in_table),
    .count_pulse        (count_pulse)
  );

  // Decode the requests at the block
  logic read_low;
  logic read_high;
  logic write_counter;
  logic clear;
  logic stall;

  assign read_low = access_valid & ~access_write & (access_address[7:2] == LOW_WORD);
  assign read_high = access_valid & ~access_write & (access_address[7:2] == HIGH_WORD);
  assign write_counter = access_valid & access_write & (access_address[7:3] == LOW_WORD[5:1]);
  assign clear = access_valid & access_write & (access_address[7:2] == CONTROL_WORD)
    & access_strobe_full & access_data[CLEAR_BIT];
  assign stall = count_pulse[STALL_COUNTER] & ~core_rst;

  // Keep the previous cycle
  logic       first_cycle = 1'b1;
  logic       access_before = 1'b0;
  logic [7:0] address_before;
  logic       reset_before = 1'b0;
  logic       clear_before = 1'b0;
  logic       read_low_before = 1'b0;
  logic       read_high_before = 1'b0;
  logic       write_before = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    access_before <= access_valid;
    address_before <= access_address;
    reset_before <= core_rst;
    clear_before <= clear & ~core_rst;
    read_low_before <= read_low;
    read_high_before <= read_high;
    write_before <= write_counter;
  end

  // Bound the count
  // A stall pulse must be in the count from the third cycle after it, because the copy of
  // the pins ahead of the block takes the first of the four cycles that the interface
  // allows. Pulses near a clear or in the first four cycles after a reset may or may not
  // be counted, so the count lies between sure_count and sure_count plus unsure.
  logic [63:0] sure_count;
  logic [7:0]  unsure = 8'd0;
  logic [1:0]  sure_line = 2'd0;
  logic [1:0]  pulse_line = 2'd0;
  logic [2:0]  reset_window = 3'd0;
  logic [7:0]  counted_unsure = 8'd0;
  logic        in_window;
  logic        sure_stall;

  assign in_window = (reset_window != 3'd0) | clear_before;
  assign sure_stall = stall & ~in_window & ~clear;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sure_count <= 64'd0;
      unsure <= 8'd0;
      sure_line <= 2'd0;
      pulse_line <= 2'd0;
      counted_unsure <= 8'd0;
    end else if (clear) begin
      sure_count <= 64'd0;
      unsure <= 8'(pulse_line[1]) + 8'(pulse_line[0]) + 8'(stall);
      sure_line <= 2'd0;
      pulse_line <= {pulse_line[0], stall};
      counted_unsure <= 8'd0;
    end else begin
      sure_count <= sure_count + 64'(sure_line[1]);
      unsure <= unsure + 8'(stall) - 8'(sure_line[1]);
      sure_line <= {sure_line[0], sure_stall};
      pulse_line <= {pulse_line[0], stall};
      counted_unsure <= counted_unsure + 8'(stall & in_window);
    end
  end

  // Open the window after a reset
  always_ff @(posedge clk) begin
    if (core_rst) begin
      reset_window <= RESET_WINDOW;
    end else if (reset_window != 3'd0) begin
      reset_window <= reset_window - 3'd1;
    end
  end

  // Capture the bounds at a low-word read and the latch at a high-word read
  logic [63:0] read_base;
  logic [7:0]  read_span;
  logic [31:0] latched_word;
  logic [31:0] expected_high;

  always_ff @(posedge clk) begin
    if (read_low) begin
      read_base <= sure_count;
      read_span <= unsure + 8'(stall);
    end
    if (read_high) begin
      expected_high <= latched_word;
    end
  end

  // Rebuild the value whose low word the read returned
  logic [31:0] read_offset;
  logic [63:0] read_value;
  logic        offset_in_bounds;

  assign read_offset = access_read_data - read_base[31:0];
  assign read_value = read_base + {32'd0, read_offset};
  assign offset_in_bounds = {32'd0, read_offset} <= {56'd0, read_span};

  // Load the expected latch
  // Only a core reset clears it and only a low-word read loads it, with the high word of the
  // value whose low word that read returned.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      latched_word <= 32'd0;
    end else if (read_low_before) begin
      latched_word <= read_value[63:32];
    end
  end

  // Start from any counter value and any latched word
  // The start is a state that a reset and some count lead to, with carry flags that agree
  // with the counter and no clear, reset, increment or access under way.
  always_comb begin
    if (first_cycle) begin
      assume (!access_valid);
      assume (u_block.counter_clear[STALL_COUNTER] == 1'b0);
      assume (u_block.latch_clear[STALL_COUNTER] == 1'b0);
      assume (u_block.increment[STALL_COUNTER] == 1'b0);
      assume (sure_count == u_block.counter[STALL_COUNTER]);
      assume (latched_word == u_block.high_latch[STALL_COUNTER]);
      for (int s = 0; s < 3; s++) begin
        assume (u_block.segment_full[STALL_COUNTER][s]
          == (&u_block.counter[STALL_COUNTER][16*s +: 16]));
      end
    end
  end

  // Order the accesses as the register handshake does
  // The handshake makes one access at a time, none during a core reset or in the cycle after
  // it, and holds the address from the cycle before the access.
  always_comb begin
    assume (!(access_valid && (core_rst || reset_before)));
    assume (!(access_valid && access_before));
    assume (!(access_valid && access_address != address_before));
  end

  // Check the low word against the bounds
  always_comb begin
    if (read_low_before) begin
      low_read_done: assert (access_done);
      low_read_okay: assert (!access_error);
      low_read_value: assert (offset_in_bounds);
    end
  end

  // Check the high word against the latch
  always_comb begin
    if (read_high_before) begin
      high_read_done: assert (access_done);
      high_read_okay: assert (!access_error);
      high_read_returns_latch: assert (access_read_data == expected_high);
    end
  end

  // Refuse writes to the counter words
  always_comb begin
    if (write_before) begin
      counter_write_refused: assert (access_done && access_error);
    end
  end

`ifdef INDUCTION_INVARIANTS
  // Tie the block's state to the bounds
  // These hold in every state after a reset. Without them the induction step starts from
  // states that no reset leads to, in which the counter or the latch disagrees with the bounds.
  logic [63:0] pending_count;

  assign pending_count = u_block.counter[STALL_COUNTER] + 64'(u_block.increment[STALL_COUNTER]);

  always_comb begin
    clear_copy: assert (u_block.counter_clear[STALL_COUNTER] == (reset_before | clear_before));
    latch_clear_copy: assert (u_block.latch_clear[STALL_COUNTER] == reset_before);
    increment_copy: assert (u_block.increment[STALL_COUNTER] == pulse_line[0]);
    for (int s = 0; s < 3; s++) begin
      assert (u_block.segment_full[STALL_COUNTER][s]
        == (&u_block.counter[STALL_COUNTER][16*s +: 16]));
    end
    unsure_window: assert ((reset_window <= RESET_WINDOW)
      && (counted_unsure <= 8'(RESET_WINDOW - reset_window)));
    unsure_bound: assert ((unsure >= 8'(sure_line[0]) + 8'(sure_line[1]) + counted_unsure)
      && (unsure <= 8'(sure_line[0]) + 8'(sure_line[1]) + counted_unsure + 8'd3));
    if (!reset_before && !clear_before) begin
      count_exact: assert (pending_count
        == sure_count + 64'(sure_line[0]) + 64'(sure_line[1]) + 64'(counted_unsure));
    end
    if (!reset_before && !read_low_before) begin
      latch_exact: assert (u_block.high_latch[STALL_COUNTER] == latched_word);
    end
  end
`endif

  // Track the cases to reach
  logic latch_loaded = 1'b0;
  logic latch_carry = 1'b0;
  logic cleared_since_load = 1'b0;
  logic reset_since_load = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      latch_loaded <= 1'b0;
      latch_carry <= 1'b0;
      reset_since_load <= 1'b1;
    end else if (read_low_before) begin
      latch_loaded <= 1'b1;
      latch_carry <= (access_read_data == 32'hFFFF_FFFF)
        && ({32'd0, read_offset} < {56'd0, read_span});
      reset_since_load <= 1'b0;
    end
    if (read_low_before) begin
      cleared_since_load <= 1'b0;
    end else if (clear) begin
      cleared_since_load <= 1'b1;
    end
  end

  // Reach each case
  always_comb begin
    if (read_high_before) begin
      high_word_nonzero: cover (latch_loaded && access_read_data != 32'd0);
      high_word_at_carry: cover (latch_loaded && latch_carry && access_read_data != 32'd0);
      high_word_after_clear: cover (latch_loaded && cleared_since_load
        && access_read_data != 32'd0);
      high_word_after_reset: cover (reset_since_load);
    end
    if (read_low_before) begin
      low_word_after_clear: cover (cleared_since_load && read_base == 64'd0);
      low_word_after_reset: cover (reset_since_load);
    end
  end

endmodule

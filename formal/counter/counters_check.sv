// Counters 0 to 7 properties

module counters_check (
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
  input  logic [8:0]  count_pulse,

  input  logic [2:0]  chosen
);

  localparam logic [5:0] FIRST_COUNTER_WORD = 6'h08;
  localparam logic [5:0] CONTROL_WORD = 6'h00;
  localparam int CLEAR_BIT = 2;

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

  // Decode the requests for the chosen counter
  // The solver picks the counter once, so the properties hold for each of counters 0 to 7.
  logic [5:0] low_word;
  logic       read_low;
  logic       read_high;
  logic       write_counter;
  logic       clear;
  logic       pulse;

  assign low_word = FIRST_COUNTER_WORD + {2'd0, chosen, 1'b0};
  assign read_low = access_valid & ~access_write & (access_address[7:2] == low_word);
  assign read_high = access_valid & ~access_write & (access_address[7:2] == (low_word | 6'd1));
  assign write_counter = access_valid & access_write & (access_address[7:3] == low_word[5:1]);
  assign clear = access_valid & access_write & (access_address[7:2] == CONTROL_WORD)
    & access_strobe_full & access_data[CLEAR_BIT];
  assign pulse = count_pulse[chosen] & ~core_rst;

  // Keep the previous cycle
  logic       first_cycle = 1'b1;
  logic [2:0] chosen_before;
  logic       access_before = 1'b0;
  logic [7:0] address_before;
  logic       reset_before = 1'b0;
  logic       clear_before = 1'b0;
  logic       read_low_before = 1'b0;
  logic       read_high_before = 1'b0;
  logic       write_before = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    chosen_before <= chosen;
    access_before <= access_valid;
    address_before <= access_address;
    reset_before <= core_rst;
    clear_before <= clear & ~core_rst;
    read_low_before <= read_low;
    read_high_before <= read_high;
    write_before <= write_counter;
  end

  // Count the pulses
  // A read returns the value before an increment in its own cycle, so a pulse in the cycle of
  // a read is left out. The pulse of the cycle before a read may or may not be in it, and every
  // earlier pulse must be. A clear or a core reset sets the count to 0 and wins over a pulse
  // in its own cycle, and a pulse after it is counted.
  logic [63:0] sure_count;
  logic        pulse_line;

  always_ff @(posedge clk) begin
    if (core_rst || clear) begin
      sure_count <= 64'd0;
      pulse_line <= 1'b0;
    end else begin
      sure_count <= sure_count + 64'(pulse_line);
      pulse_line <= pulse;
    end
  end

  // Capture the bounds at a low-word read and the latch at a high-word read
  logic [63:0] read_base;
  logic        read_span;
  logic [31:0] latched_word;
  logic [31:0] expected_high;

  always_ff @(posedge clk) begin
    if (read_low) begin
      read_base <= sure_count;
      read_span <= pulse_line;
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
  assign offset_in_bounds = read_offset <= {31'd0, read_span};

  // Load the expected latch
  // Only a core reset clears it and only a low-word read of the same counter loads it, with
  // the high word of the value whose low word that read returned.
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
      assume (u_block.counter_clear[chosen] == 1'b0);
      assume (u_block.latch_clear[chosen] == 1'b0);
      assume (u_block.increment[chosen] == 1'b0);
      assume (sure_count == u_block.counter[chosen]);
      assume (pulse_line == 1'b0);
      assume (latched_word == u_block.high_latch[chosen]);
      for (int s = 0; s < 3; s++) begin
        assume (u_block.segment_full[chosen][s] == (&u_block.counter[chosen][16*s +: 16]));
      end
    end else begin
      assume (chosen == chosen_before);
    end
  end

  // Order the accesses as the register handshake does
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
  // Tie the block's state to the count
  // These hold in every state after a reset. Without them the induction step starts from
  // states that no reset leads to, in which the counter, a carry flag or the latch disagrees
  // with the count.
  always_comb begin
    clear_copy: assert (u_block.counter_clear[chosen] == (reset_before | clear_before));
    latch_clear_copy: assert (u_block.latch_clear[chosen] == reset_before);
    for (int s = 0; s < 3; s++) begin
      assert (u_block.segment_full[chosen][s]
        == (&u_block.counter[chosen][16*s +: 16]));
    end
    if (!reset_before && !clear_before) begin
      count_exact: assert (u_block.counter[chosen] == sure_count);
      increment_copy: assert (u_block.increment[chosen] == pulse_line);
    end
    if (!reset_before && !read_low_before) begin
      latch_exact: assert (u_block.high_latch[chosen] == latched_word);
    end
  end
`endif

  // Note each carry of the count
  // Boundary b is bit 16b, and boundary 4 is the wrap of the 64-bit count.
  logic [4:1] carried = 4'd0;
  logic [4:1] latched_carry = 4'd0;
  logic       cleared = 1'b0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      carried <= 4'd0;
      cleared <= 1'b0;
      reset_seen <= 1'b1;
    end else if (clear) begin
      carried <= 4'd0;
      cleared <= 1'b1;
    end else if (pulse_line) begin
      for (int b = 1; b <= 4; b++) begin
        if ((sure_count | (~64'd0 << (16*b))) == ~64'd0) begin
          carried[b] <= 1'b1;
        end
      end
    end
    if (read_low_before) begin
      latched_carry <= carried;
    end
  end

  // Reach each carry and each clear at a read
  always_comb begin
    if (read_low_before) begin
      low_word_after_carry_16: cover (carried[1] && access_read_data[31:16] != 16'd0);
      low_word_after_carry_16_counter_7: cover (carried[1] && chosen == 3'd7);
      low_word_after_wrap: cover (carried[4] && access_read_data != 32'd0);
      low_word_after_clear: cover (cleared && access_read_data != 32'd0);
      low_word_after_reset: cover (reset_seen && read_base != 64'd0);
    end
    if (read_high_before) begin
      high_word_after_carry_32: cover (latched_carry[2] && access_read_data != 32'd0);
      high_word_after_carry_48: cover (latched_carry[3] && access_read_data[31:16] != 16'd0);
    end
  end

endmodule

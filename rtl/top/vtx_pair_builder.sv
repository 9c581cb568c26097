// Pair builder

module vtx_pair_builder (
  input  logic         clk,
  input  logic         core_rst,

  input  logic [1:0]   bank_full,
  input  logic [17:0]  bank_tracks,
  input  logic [15:0]  bank_start,
  input  logic [29:0]  bank_pairs,
  input  logic [1:0]   bank_no_pairs,
  input  logic [31:0]  bank_dropped,
  input  logic [1:0]   bank_malformed,
  output logic         chunk_bank,
  output logic [3:0]   chunk_index,
  input  logic [15:0]  chunk_mask,
  output logic         read_valid,
  output logic         read_bank,
  output logic [7:0]   read_address,
  input  logic [383:0] read_data,
  output logic         release_valid,
  output logic         release_bank,

  input  logic         table_full,
  output logic         open_valid,
  output logic [15:0]  open_event,
  output logic [8:0]   open_tracks,
  output logic [14:0]  open_pairs,
  output logic [15:0]  open_dropped,
  output logic         open_malformed,

  output logic         pair_valid,
  output logic [31:0]  pair_tag,
  output logic [383:0] track_i,
  output logic [383:0] track_j,
  input  logic         pair_take,
  output logic         builder_idle
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_SCAN_I,
    S_LOAD_I,
    S_SCAN_J,
    S_LOAD_J,
    S_FINISH
  } state_t;

  state_t state;
  logic walk_bank;
  logic mask_bank;
  logic [15:0] event_number;
  logic [7:0] walk_offset;
  logic [8:0] scan_position;
  logic [7:0] index_i;
  logic [7:0] index_j;
  logic [7:0] read_index_i;
  logic [7:0] address_i;
  logic [7:0] address_j;
  logic settled;
  logic [7:0] next_i;
  logic next_i_valid;
  logic [1:0] hold_j;
  logic read_target_j;
  logic capture_valid;
  logic capture_target_j;
  logic capture_i;
  logic capture_j;
  logic j_in_flight;
  logic i_free;
  logic j_free;
  logic issue_i;
  logic issue_j;

  logic [15:0] chunk;
  logic chunk_ready;
  logic scanning;
  logic [8:0] chunk_end;
  logic [15:0] above;
  logic [15:0] candidates;
  logic found;
  logic [3:0] found_offset;
  logic [7:0] found_index;
  logic exhausted;
  logic [14:0] walk_pairs;
  logic walk_no_pairs;

  // Scan one 16-bit chunk of the pass mask, whose top n bits hold the n tracks of the event
  assign chunk_bank = mask_bank;
  assign chunk_index = scan_position[7:4];
  assign chunk_end = {scan_position[8:4], 4'd0} + 9'd16;
  assign above = 16'hFFFF << scan_position[3:0];
  assign candidates = scan_position[8] ? 16'd0 : (chunk & above);
  assign found = chunk_ready & (|candidates);
  assign exhausted = chunk_ready & chunk_end[8];

  // Register the chunk, so that a scan step takes two cycles
  assign scanning = (state == S_SCAN_I) | (state == S_SCAN_J);

  always_ff @(posedge clk) begin
    if (scanning) begin
      chunk <= chunk_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      chunk_ready <= 1'b0;
    end else begin
      chunk_ready <= scanning & ~chunk_ready;
    end
  end

  always_comb begin
    found_offset = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (candidates[k]) begin
        found_offset = 4'(k);
      end
    end
  end

  assign found_index = {scan_position[7:4], found_offset};

  // Free the track registers only after the feeder has sent them
  assign j_in_flight = (read_valid & read_target_j) | (capture_valid & capture_target_j);
  assign i_free = ~pair_valid & ~j_in_flight;
  assign j_free = ~pair_valid & ~j_in_flight & (hold_j == 2'd0);
  assign issue_i = (state == S_LOAD_I) & settled & i_free;
  assign issue_j = (state == S_LOAD_J) & settled & j_free;

  // Turn mask positions into track addresses one cycle ahead of the read
  always_ff @(posedge clk) begin
    if (state == S_LOAD_I) begin
      address_i <= index_i + walk_offset;
    end
    if (state == S_LOAD_J) begin
      address_j <= index_j + walk_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      settled <= 1'b0;
    end else begin
      settled <= ((state == S_LOAD_I) | (state == S_LOAD_J)) & ~issue_i & ~issue_j;
    end
  end

  // Open the event and walk its bank
  assign walk_pairs = bank_pairs[15*walk_bank +: 15];
  assign walk_no_pairs = bank_no_pairs[walk_bank];
  assign open_valid = (state == S_IDLE) & bank_full[walk_bank] & ~table_full;
  assign open_event = event_number;
  assign open_tracks = bank_tracks[9*walk_bank +: 9];
  assign open_pairs = walk_pairs;
  assign open_dropped = bank_dropped[16*walk_bank +: 16];
  assign open_malformed = bank_malformed[walk_bank];

  assign release_valid = (open_valid & walk_no_pairs) | ((state == S_FINISH) & ~j_in_flight);
  assign release_bank = walk_bank;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= S_IDLE;
      walk_bank <= 1'b0;
      event_number <= 16'd0;
      next_i_valid <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (open_valid) begin
            if (walk_no_pairs) begin
              walk_bank <= ~walk_bank;
              event_number <= event_number + 16'd1;
            end else begin
              state <= S_SCAN_I;
            end
          end
        end
        S_SCAN_I: begin
          if (found) begin
            index_i <= found_index;
            state <= S_LOAD_I;
          end else if (exhausted) begin
            state <= S_FINISH;
          end
        end
        S_LOAD_I: begin
          if (issue_i) begin
            next_i_valid <= 1'b0;
            state <= S_SCAN_J;
          end
        end
        S_SCAN_J: begin
          if (found) begin
            index_j <= found_index;
            if (!next_i_valid) begin
              next_i <= found_index;
              next_i_valid <= 1'b1;
            end
            state <= S_LOAD_J;
          end else if (exhausted) begin
            if (next_i_valid) begin
              index_i <= next_i;
              state <= S_LOAD_I;
            end else begin
              state <= S_FINISH;
            end
          end
        end
        S_LOAD_J: begin
          if (issue_j) begin
            state <= S_SCAN_J;
          end
        end
        S_FINISH: begin
          if (!j_in_flight) begin
            walk_bank <= ~walk_bank;
            event_number <= event_number + 16'd1;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Keep a copy of the walk bank for the wide mask select
  always_ff @(posedge clk) begin
    if (core_rst) begin
      mask_bank <= 1'b0;
    end else if (release_valid) begin
      mask_bank <= ~walk_bank;
    end
  end

  // Move the scan position
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      scan_position <= {1'b0, bank_start[8*walk_bank +: 8]};
      walk_offset <= bank_tracks[9*walk_bank +: 8];
    end else if (issue_i) begin
      scan_position <= {1'b0, index_i} + 9'd1;
    end else if (issue_j) begin
      scan_position <= {1'b0, index_j} + 9'd1;
    end else if (scanning && chunk_ready && !found) begin
      scan_position <= chunk_end;
    end
  end

  // Issue SRAM reads; data returns two cycles later
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid <= issue_i | issue_j;
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_i || issue_j) begin
      read_bank <= walk_bank;
      read_address <= issue_j ? address_j : address_i;
      read_target_j <= issue_j;
      read_index_i <= address_i;
    end
    if (read_valid) begin
      capture_target_j <= read_target_j;
    end
  end

  // Enable the wide track registers from flops of their own
  always_ff @(posedge clk) begin
    if (core_rst) begin
      capture_i <= 1'b0;
      capture_j <= 1'b0;
    end else begin
      capture_i <= read_valid & ~read_target_j;
      capture_j <= read_valid & read_target_j;
    end
  end

  // Capture the tracks and offer the pair
  always_ff @(posedge clk) begin
    if (capture_i) begin
      track_i <= read_data;
    end
    if (capture_j) begin
      track_j <= read_data;
      pair_tag <= {event_number, read_index_i, read_address};
    end
  end

  // Keep track j until the feeder has sent its beats
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pair_valid <= 1'b0;
      hold_j <= 2'd0;
    end else begin
      if (capture_valid && capture_target_j) begin
        pair_valid <= 1'b1;
      end else if (pair_take) begin
        pair_valid <= 1'b0;
      end
      if (pair_take) begin
        hold_j <= 2'd3;
      end else if (hold_j != 2'd0) begin
        hold_j <= hold_j - 2'd1;
      end
    end
  end

  assign builder_idle = (state == S_IDLE);

endmodule

// Result collector and vertex queue

module vtx_collector
  import vtx_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,

  input  logic [TILES-1:0]   res_valid,
  output logic [TILES-1:0]   res_ready,
  input  logic [34*TILES-1:0] res_payload,

  output logic               retire_valid,
  output logic [15:0]        retire_event,
  output logic               retire_pass,
  output logic [9:0]         queue_written,

  output logic               vertex_valid,
  output logic [159:0]       vertex_data,
  input  logic               vertex_pop,

  output logic               count_retire,
  output logic               count_vertex,
  output logic               queue_empty
);

  localparam logic [8:0] QUEUE_ENTRIES = 9'(QUEUE_DEPTH);

  logic lock_active;
  logic [2:0] lock_tile;
  logic [2:0] lock_beat;
  logic [2:0] lock_beat_next;
  logic arrival;
  logic [33:0] arrival_payload;
  logic release_lock;
  logic candidate_found;
  logic [2:0] candidate;
  logic [TILES-1:0] last_beats;
  logic [TILES-1:0] after_lock;
  logic [TILES-1:0] ahead;
  logic space_ok;

  logic in_valid;
  logic [31:0] in_data;
  logic in_last;
  logic in_pass;
  logic [2:0] in_index;
  logic [127:0] assembly;

  logic write_now;
  logic read_now;
  logic read_inflight;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] unread;
  logic [8:0] unread_next;
  logic [127:0] queue_read_data;
  logic [31:0] queue_read_tag;

  logic [159:0] prefetch [2];
  logic [1:0] prefetch_count;
  logic prefetch_write;
  logic prefetch_read;

  // Take beats from the locked tile
  assign arrival = |(res_valid & res_ready);
  assign arrival_payload = res_payload[34*lock_tile +: 34];
  for (genvar k = 0; k < TILES; k++) begin : g_last
    assign last_beats[k] = res_payload[34*k + 32];
  end

  assign after_lock = ~((TILES'(2) << lock_tile) - TILES'(1));

  assign release_lock = |(res_valid & res_ready & last_beats);
  assign lock_beat_next = lock_beat + {2'd0, arrival};

  // Choose the next tile with a result, round robin, in the cycle after a release
  assign candidate_found = |res_valid;

  assign ahead = res_valid & after_lock;

  always_comb begin
    candidate = lock_tile;
    for (int k = TILES - 1; k >= 0; k--) begin
      if (res_valid[k]) begin
        candidate = 3'(k);
      end
    end
    for (int k = TILES - 1; k >= 0; k--) begin
      if (ahead[k]) begin
        candidate = 3'(k);
      end
    end
  end

  // Take a vertex tag beat only when the queue has room. No write can be pending then,
  // because the beat ahead of a tag is never a tag.
  assign space_ok = unread != QUEUE_ENTRIES;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lock_active <= 1'b0;
      lock_tile <= 3'd0;
      lock_beat <= 3'd0;
      res_ready <= '0;
    end else if (!lock_active) begin
      lock_active <= candidate_found;
      lock_beat <= 3'd0;
      if (candidate_found) begin
        lock_tile <= candidate;
        res_ready <= TILES'(1) << candidate;
      end
    end else if (release_lock) begin
      lock_active <= 1'b0;
      res_ready <= '0;
    end else begin
      lock_beat <= lock_beat_next;
      res_ready <= (lock_beat_next != 3'd4 || space_ok) ? (TILES'(1) << lock_tile) : '0;
    end
  end

  // Register the beat
  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      in_data <= arrival_payload[31:0];
      in_last <= arrival_payload[32];
      in_pass <= arrival_payload[33];
      in_index <= lock_beat;
    end
  end

  // Assemble x, y, z and chi2
  // Each word has its own enable: a variable part-select on the left is
  // read differently by the mutation tools and broke their baseline run.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (in_valid && !in_last && in_index[1:0] == 2'(w)) begin
        assembly[32*w +: 32] <= in_data;
      end
    end
  end

  // Check the beat order of a result
  always_ff @(posedge clk) begin
    if (!core_rst && in_valid) begin
      assert (in_last || in_index < 3'd4);
      assert (!in_last || (in_pass ? in_index == 3'd4 : in_index == 3'd0));
    end
  end

  // Retire the pair against its event
  assign retire_valid = in_valid & in_last;
  assign retire_event = in_data[31:16];
  assign retire_pass = in_pass;
  assign count_retire = retire_valid;
  assign count_vertex = write_now;

  // Queue the vertex ahead of any prefetch read
  assign write_now = in_valid & in_last & in_pass;
  assign read_now = ~write_now & (unread != 9'd0) & ({1'b0, prefetch_count} + {2'd0, read_inflight} < 3'd2);
  always_comb begin
    case ({write_now, read_now})
      2'b10: unread_next = unread + 9'd1;
      2'b01: unread_next = unread - 9'd1;
      default: unread_next = unread;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      unread <= 9'd0;
      queue_written <= 10'd0;
      read_inflight <= 1'b0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
        queue_written <= queue_written + 10'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      unread <= unread_next;
      read_inflight <= read_now;
    end
  end

  vtx_sram_256x128 u_queue_data (
    .clk        (clk),
    .enable     (write_now | read_now),
    .write      (write_now),
    .address    (write_now ? write_pointer : read_pointer),
    .write_data (assembly),
    .read_data  (queue_read_data)
  );

  vtx_sram_256x32 u_queue_tag (
    .clk        (clk),
    .enable     (write_now | read_now),
    .write      (write_now),
    .address    (write_now ? write_pointer : read_pointer),
    .write_data (in_data),
    .read_data  (queue_read_tag)
  );

  // Two-entry prefetch at the read side
  assign prefetch_write = read_inflight;
  assign prefetch_read = vertex_pop;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, prefetch_write} - {1'b0, prefetch_read};
    end
  end

  // Keep the head in entry 0 so that the output reads it from flops. Entry 0 takes entry 1
  // when both are full and the SRAM word otherwise, so that the pop from the output only
  // enables the load and selects none of its 160 bits.
  always_ff @(posedge clk) begin
    if (prefetch_read || (prefetch_write && prefetch_count == 2'd0)) begin
      prefetch[0] <= (prefetch_count == 2'd2) ? prefetch[1] : {queue_read_tag, queue_read_data};
    end
    if (prefetch_write && (prefetch_count - {1'b0, prefetch_read}) == 2'd1) begin
      prefetch[1] <= {queue_read_tag, queue_read_data};
    end
  end

  assign vertex_valid = prefetch_count != 2'd0;
  assign vertex_data = prefetch[0];

  // Register the empty flag for the register block at the far corner of the die. It may
  // lag by a cycle, because a vertex in the queue always keeps its event in the table.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_empty <= 1'b1;
    end else begin
      queue_empty <= (unread == 9'd0) & (prefetch_count == 2'd0) & ~read_inflight & ~in_valid;
    end
  end

endmodule

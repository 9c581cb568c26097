// Event table

module vtx_event_table
  import vtx_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,

  input  logic        open_valid,
  input  logic [15:0] open_event,
  input  logic [8:0]  open_tracks,
  input  logic [14:0] open_pairs,
  input  logic [15:0] open_dropped,
  input  logic        open_malformed,
  output logic        table_full,

  input  logic        retire_valid,
  input  logic [15:0] retire_event,
  input  logic        retire_pass,

  input  logic [9:0]  queue_written,
  input  logic        vertex_sent,

  output logic        record_valid,
  output logic [81:0] record_fields,
  input  logic        record_pop,

  output logic [6:0]  events_in_table,
  output logic        table_empty
);

  localparam int SLOTS = EVENT_SLOTS;
  localparam int INDEX_BITS = $clog2(SLOTS);

  typedef enum logic [1:0] {
    S_WAIT,
    S_COUNT,
    S_DRAIN,
    S_READY
  } state_t;

  logic [14:0] remaining [SLOTS];
  logic [14:0] vertices [SLOTS];
  logic [14:0] pairs [SLOTS];
  logic [8:0] tracks [SLOTS];
  logic [15:0] dropped [SLOTS];
  logic [SLOTS-1:0] malformed;
  logic [SLOTS-1:0] done;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [6:0] count;
  logic [15:0] head_event;
  state_t state;
  logic complete;
  logic [9:0] snapshot;
  logic [9:0] sent;
  logic [9:0] sent_distance;

  logic read_valid;
  logic read_pass;
  logic [INDEX_BITS-1:0] read_index;
  logic update_valid;
  logic [INDEX_BITS-1:0] update_index;
  logic [14:0] update_remaining;
  logic [14:0] update_vertices;
  logic update_done;
  logic [14:0] read_remaining;
  logic [14:0] read_vertices;
  logic compute_valid;
  logic compute_pass;
  logic [INDEX_BITS-1:0] compute_index;
  logic [14:0] compute_remaining;
  logic [14:0] compute_vertices;
  logic bypass;
  logic write_valid;
  logic [15:0] write_event;
  logic [8:0] write_tracks;
  logic [14:0] write_pairs;
  logic write_done;
  logic [15:0] write_dropped;
  logic write_malformed;

  // Register the open request, then write and count the entry
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= open_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (open_valid) begin
      write_event <= open_event;
      write_tracks <= open_tracks;
      write_pairs <= open_pairs;
      write_done <= open_pairs == 15'd0;
      write_dropped <= open_dropped;
      write_malformed <= open_malformed;
    end
  end

  assign table_full = (count == 7'(SLOTS)) | ((count == 7'(SLOTS - 1)) & write_valid);
  assign table_empty = (count == 7'd0) & ~write_valid;
  assign events_in_table = count;

  // Open entries at the tail and close them at the head
  always_ff @(posedge clk) begin
    if (core_rst) begin
      head <= '0;
      tail <= '0;
      count <= 7'd0;
      head_event <= 17'd0;
    end else begin
      if (write_valid) begin
        tail <= tail + 1'b1;
      end
      if (record_pop) begin
        head <= head + 1'b1;
        head_event <= head_event + 17'd1;
      end
      case ({write_valid, record_pop})
        2'b10: count <= count + 7'd1;
        2'b01: count <= count - 7'd1;
        default: count <= count;
      endcase
    end
  end

  // Retire in four steps: register the request, read the entry, update it, write it back
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      compute_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid <= retire_valid;
      compute_valid <= read_valid;
      update_valid <= compute_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      read_index <= retire_event[INDEX_BITS-1:0];
      read_pass <= retire_pass;
    end
  end

  // Forward the value being written when the same entry is read again. The collector
  // never retires in two consecutive cycles, so only the update stage needs forwarding.
  assign bypass = update_valid & (update_index == read_index);
  assign read_remaining = bypass ? update_remaining : remaining[read_index];
  assign read_vertices = bypass ? update_vertices : vertices[read_index];

  always_ff @(posedge clk) begin
    if (read_valid) begin
      compute_index <= read_index;
      compute_pass <= read_pass;
      compute_remaining <= read_remaining;
      compute_vertices <= read_vertices;
    end
    if (compute_valid) begin
      update_index <= compute_index;
      update_remaining <= compute_remaining - 15'd1;
      update_done <= compute_remaining == 15'd1;
      update_vertices <= compute_vertices + {14'd0, compute_pass};
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_valid && tail == INDEX_BITS'(k)) begin
        remaining[k] <= write_pairs;
        vertices[k] <= 15'd0;
        pairs[k] <= write_pairs;
        tracks[k] <= write_tracks;
        dropped[k] <= write_dropped;
        malformed[k] <= write_malformed;
        done[k] <= write_done;
      end else if (update_valid && update_index == INDEX_BITS'(k)) begin
        remaining[k] <= update_remaining;
        done[k] <= update_done;
        vertices[k] <= update_vertices;
      end
    end
  end

  // Check that events open in order and retire only while in the table
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      if (write_valid) begin
        assert (write_event == head_event + 16'(count));
        assert (count != 7'(SLOTS) || record_pop);
      end
      if (retire_valid) begin
        assert (retire_event - head_event < 16'(count));
      end
      assert (!(retire_valid && read_valid));
      if (compute_valid) begin
        assert (compute_remaining != 15'd0);
      end
    end
  end

  // Count vertices moved to the output
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sent <= 10'd0;
    end else if (vertex_sent) begin
      sent <= sent + 10'd1;
    end
  end

  // Release the head record once every pair has retired and the queue has passed its vertices.
  // Up to 259 vertices can lie between the queue input and the output, so the counts are 10 bits wide.
  assign sent_distance = sent - snapshot;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      complete <= 1'b0;
    end else begin
      complete <= (state == S_WAIT) & ~record_pop & (count != 7'd0) & done[head];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= S_WAIT;
      record_valid <= 1'b0;
    end else begin
      case (state)
        S_WAIT: begin
          if (complete) begin
            state <= S_COUNT;
          end
        end
        S_COUNT: begin
          state <= S_DRAIN;
        end
        S_DRAIN: begin
          if (!sent_distance[9]) begin
            record_valid <= 1'b1;
            state <= S_READY;
          end
        end
        S_READY: begin
          if (record_pop) begin
            record_valid <= 1'b0;
            state <= S_WAIT;
          end
        end
        default: begin
          state <= S_WAIT;
        end
      endcase
    end
  end

  // Snapshot the queue position when the head completes
  always_ff @(posedge clk) begin
    if (state == S_WAIT && complete) begin
      snapshot <= queue_written;
    end
  end

  // Form the record fields over two cycles
  always_ff @(posedge clk) begin
    if (state == S_COUNT) begin
      record_fields[15:0] <= head_event;
      record_fields[31:16] <= {1'b0, pairs[head]};
      record_fields[47:32] <= {1'b0, vertices[head]};
      record_fields[63:48] <= {7'd0, tracks[head]};
      record_fields[79:64] <= dropped[head];
      record_fields[81] <= malformed[head];
    end
    if (state == S_DRAIN) begin
      record_fields[80] <= record_fields[79:64] != 17'd0;
    end
  end

endmodule

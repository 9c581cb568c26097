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

  // Entry fields. Tracks are dropped only once 256 are stored, so an entry keeps the
  // dropped count in place of the track count when it is full.
  logic [14:0] remaining [SLOTS];
  logic [14:0] vertices [SLOTS];
  logic [SLOTS-1:0] done;
  logic [14:0] pairs [SLOTS];
  logic [SLOTS-1:0] track_full;
  logic [15:0] track_word [SLOTS];
  logic [SLOTS-1:0] malformed;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [6:0] count;
  logic [15:0] head_event;
  state_t state;
  logic complete;
  logic [9:0] snapshot;
  logic [9:0] sent;
  logic [9:0] sent_distance;

  logic write_valid;
  logic [15:0] write_event;
  logic [14:0] write_pairs;
  logic write_done;
  logic write_full;
  logic [15:0] write_word;
  logic write_malformed;
  logic init_request;
  logic init_pending;
  logic opening;

  logic read_valid;
  logic read_pass;
  logic [INDEX_BITS-1:0] read_index;
  logic [14:0] read_remaining;
  logic [14:0] read_vertices;
  logic bypass;
  logic compute_valid;
  logic compute_pass;
  logic [INDEX_BITS-1:0] compute_index;
  logic [14:0] compute_remaining;
  logic [14:0] compute_vertices;
  logic port_valid;
  logic port_init;
  logic [INDEX_BITS-1:0] port_index;
  logic [14:0] port_remaining;
  logic [14:0] port_vertices;
  logic port_done;

  // Register the open request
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
      write_pairs <= open_pairs;
      write_done <= open_pairs == 15'd0;
      write_full <= open_tracks[8];
      write_word <= open_tracks[8] ? open_dropped : {8'd0, open_tracks[7:0]};
      write_malformed <= open_malformed;
    end
  end

  // Take no open while the last one still waits for the entry port, so that at most one
  // is pending and the open registers hold until it is written
  assign table_full = (count == 7'(SLOTS)) | write_valid | init_pending;
  assign table_empty = (count == 7'd0) & ~write_valid;
  assign events_in_table = count;

  // Open entries at the tail and close them at the head
  always_ff @(posedge clk) begin
    if (core_rst) begin
      head <= '0;
      tail <= '0;
      count <= 7'd0;
      head_event <= 16'd0;
    end else begin
      if (write_valid) begin
        tail <= tail + 1'b1;
      end
      if (record_pop) begin
        head <= head + 1'b1;
        head_event <= head_event + 16'd1;
      end
      case ({write_valid, record_pop})
        2'b10: count <= count + 7'd1;
        2'b01: count <= count - 7'd1;
        default: count <= count;
      endcase
    end
  end

  // Write the fixed fields of a new entry at once
  for (genvar k = 0; k < SLOTS; k++) begin : g_fixed
    always_ff @(posedge clk) begin
      if (write_valid && tail == INDEX_BITS'(k)) begin
        pairs[k] <= write_pairs;
        track_full[k] <= write_full;
        track_word[k] <= write_word;
        malformed[k] <= write_malformed;
      end
    end
  end

  // Retire in four steps: register the request, read the entry, update it, write it back
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      compute_valid <= 1'b0;
    end else begin
      read_valid <= retire_valid;
      compute_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      read_index <= retire_event[INDEX_BITS-1:0];
      read_pass <= retire_pass;
    end
  end

  // Forward the value being written when the same entry is read again. The collector
  // never retires in two consecutive cycles, so only the port stage needs forwarding.
  assign bypass = port_valid & (port_index == read_index);
  assign read_remaining = bypass ? port_remaining : remaining[read_index];
  assign read_vertices = bypass ? port_vertices : vertices[read_index];

  always_ff @(posedge clk) begin
    if (read_valid) begin
      compute_index <= read_index;
      compute_pass <= read_pass;
      compute_remaining <= read_remaining;
      compute_vertices <= read_vertices;
    end
  end

  // Share one write port for the counts between retires and new entries. A retire never
  // waits, because its pipeline cannot stop, and retires never come in consecutive
  // cycles, so a new entry waits for the port one cycle at most.
  assign init_request = write_valid | init_pending;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_valid <= 1'b0;
      port_init <= 1'b0;
      init_pending <= 1'b0;
    end else begin
      port_valid <= compute_valid | init_request;
      port_init <= ~compute_valid & init_request;
      init_pending <= compute_valid & init_request;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_valid) begin
      port_index <= compute_index;
      port_remaining <= compute_remaining - 15'd1;
      port_done <= compute_remaining == 15'd1;
      port_vertices <= compute_vertices + {14'd0, compute_pass};
    end else if (init_request) begin
      port_index <= write_event[INDEX_BITS-1:0];
      port_remaining <= write_pairs;
      port_done <= write_done;
      port_vertices <= 15'd0;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_count
    always_ff @(posedge clk) begin
      if (port_valid && port_index == INDEX_BITS'(k)) begin
        remaining[k] <= port_remaining;
        vertices[k] <= port_vertices;
        done[k] <= port_done;
      end
    end
  end

  // Check that events open in order, retire only while in the table, and that an entry
  // is full whenever it holds dropped tracks
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      if (write_valid) begin
        assert (write_event == head_event + 16'(count));
        assert (write_event[INDEX_BITS-1:0] == tail);
        assert (count != 7'(SLOTS) || record_pop);
      end
      if (open_valid) begin
        assert (open_tracks[8] || open_dropped == 16'd0);
        assert (open_tracks <= 9'd256);
      end
      if (retire_valid) begin
        assert (retire_event - head_event < 16'(count));
      end
      assert (!(retire_valid && read_valid));
      assert (!(init_pending && write_valid));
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
  // The counts of an entry still waiting for the port are not yet valid, so no entry
  // completes in that window.
  assign sent_distance = sent - snapshot;
  assign opening = init_pending | port_init;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      complete <= 1'b0;
    end else begin
      complete <= (state == S_WAIT) & ~record_pop & (count != 7'd0) & ~opening & done[head];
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

  // Form the record fields over two cycles, reading the entry in the first and splitting
  // its track word into the track and dropped counts in the second
  always_ff @(posedge clk) begin
    if (state == S_COUNT) begin
      record_fields[15:0] <= head_event;
      record_fields[31:16] <= {1'b0, pairs[head]};
      record_fields[47:32] <= {1'b0, vertices[head]};
      record_fields[63:48] <= {7'd0, track_full[head], track_word[head][7:0]};
      record_fields[79:64] <= track_word[head];
      record_fields[81] <= malformed[head];
    end
    if (state == S_DRAIN) begin
      if (record_fields[56]) begin
        record_fields[55:48] <= 8'd0;
      end else begin
        record_fields[79:64] <= 16'd0;
      end
      record_fields[80] <= record_fields[56] & (record_fields[79:64] != 16'd0);
    end
  end

endmodule

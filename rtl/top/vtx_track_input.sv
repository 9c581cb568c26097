// Track stream input

module vtx_track_input (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         stream_hold,

  input  logic [127:0] trk_tdata,
  input  logic         trk_tvalid,
  input  logic         trk_tlast,
  output logic         trk_tready,

  input  logic         enable,
  input  logic         resync,
  input  logic [31:0]  ip_chi2_cut,
  output logic         resync_done,
  output logic         accepting,
  output logic         input_idle,

  input  logic [1:0]   bank_free,
  output logic         claim,
  output logic         claim_bank,
  output logic         write_valid,
  output logic         write_bank,
  output logic [1:0]   write_beat,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         mask_write,
  output logic         mask_bank,
  output logic         mask_value,
  output logic         event_done,
  output logic         event_bank,
  output logic [8:0]   event_tracks,
  output logic [14:0]  event_pairs,
  output logic         event_no_pairs,
  output logic [15:0]  event_dropped,
  output logic         event_malformed,

  output logic         count_event,
  output logic         count_track,
  output logic         count_dropped,
  output logic         count_malformed,
  output logic         count_resync
);

  logic [127:0] entry_data [2];
  logic [1:0] entry_last;
  logic write_pointer;
  logic read_pointer;
  logic [3:0] data_pointer;
  logic [1:0] entry_count;
  logic [1:0] entry_count_next;
  logic push;
  logic pop;
  logic pin_partial;
  logic pin_partial_next;
  logic accepting_next;

  logic head_valid;
  logic [127:0] head_data;
  logic head_last;
  logic event_open;
  logic fill_bank;
  logic [1:0] beat;
  logic [8:0] track;
  logic [15:0] dropped;
  logic resync_seen;
  logic discard;
  logic track_complete;
  logic track_stored;
  logic track_dropped;
  logic partial_end;
  logic [8:0] track_increment;
  logic [15:0] dropped_increment;
  logic [8:0] tracks_after;
  logic [15:0] dropped_after;

  logic [1:0] entry_sign;
  logic [1:0] entry_nan;
  logic [1:0] entry_zero;
  logic [1:0] entry_high_less;
  logic [1:0] entry_high_equal;
  logic [1:0] entry_low_less_equal;
  logic [1:0] entry_low_greater_equal;
  logic stage_track;
  logic stage_end;
  logic stage_bank;
  logic stage_sign;
  logic stage_nan;
  logic stage_zero;
  logic stage_high_less;
  logic stage_high_equal;
  logic stage_low_less_equal;
  logic stage_low_greater_equal;
  logic [8:0] stage_tracks;
  logic [15:0] stage_dropped;
  logic stage_malformed;
  logic cut_track;
  logic cut_pass;
  logic cut_end;
  logic cut_bank;
  logic [8:0] cut_tracks;
  logic [15:0] cut_dropped;
  logic cut_malformed;
  logic cut_nan;
  logic cut_zero;
  logic magnitude_less_equal;
  logic magnitude_greater_equal;
  logic pass_ordered;
  logic pass_now;
  logic [8:0] passing;
  logic [14:0] pairs;

  // Accept beats into a two-entry skid buffer straight from the pins
  assign push = trk_tvalid & trk_tready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= trk_tdata;
      entry_last[write_pointer] <= trk_tlast;
    end
  end

  assign entry_count_next = entry_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      data_pointer <= 4'd0;
      entry_count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
        data_pointer <= ~data_pointer;
      end
      entry_count <= entry_count_next;
    end
  end

  // Follow event boundaries at the pins so that disabling stops at the next TLAST
  assign pin_partial_next = push ? ~trk_tlast : pin_partial;
  assign accepting_next = enable | (accepting & pin_partial_next);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pin_partial <= 1'b0;
      accepting <= 1'b0;
      trk_tready <= 1'b0;
    end else begin
      pin_partial <= pin_partial_next;
      accepting <= accepting_next;
      trk_tready <= ~stream_hold & accepting_next & (entry_count_next != 2'd2);
    end
  end

  // Select the head beat, each word of the wide data through a copy of the read pointer
  assign head_valid = entry_count != 2'd0;
  assign head_last = entry_last[read_pointer];

  for (genvar w = 0; w < 4; w++) begin : g_head
    assign head_data[32*w +: 32] = entry_data[data_pointer[w]][32*w +: 32];
  end

  // Discard through the next TLAST while resync is set
  assign discard = resync & ~resync_seen & ~event_open;
  assign pop = head_valid & (discard | event_open | bank_free[fill_bank]);
  assign resync_done = pop & discard & head_last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      resync_seen <= 1'b0;
    end else if (resync_done) begin
      resync_seen <= 1'b1;
    end else if (!resync) begin
      resync_seen <= 1'b0;
    end
  end

  // Frame beats into tracks, with the counters back at 0 after every event end
  assign track_complete = pop & ~discard & (beat == 2'd2);
  assign track_stored = track_complete & ~track[8];
  assign track_dropped = track_complete & track[8];
  assign partial_end = pop & ~discard & head_last & (beat != 2'd2);

  // Increment from the counters alone, so that the late pop only selects the result
  assign track_increment = track + 9'd1;
  assign dropped_increment = (dropped == 16'hFFFF) ? dropped : dropped + 16'd1;
  assign tracks_after = track_stored ? track_increment : track;
  assign dropped_after = track_dropped ? dropped_increment : dropped;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      event_open <= 1'b0;
      fill_bank <= 1'b0;
      beat <= 2'd0;
      track <= 9'd0;
      dropped <= 16'd0;
    end else if (pop && !discard) begin
      if (head_last) begin
        event_open <= 1'b0;
        fill_bank <= ~fill_bank;
        beat <= 2'd0;
        track <= 9'd0;
        dropped <= 16'd0;
      end else begin
        event_open <= 1'b1;
        beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
        track <= tracks_after;
        dropped <= dropped_after;
      end
    end
  end

  // Write the beat to its SRAM of the filling bank
  assign claim = pop & ~discard & ~event_open;
  assign claim_bank = fill_bank;
  assign write_valid = pop & ~discard & ~track[8];
  assign write_bank = fill_bank;
  assign write_beat = beat;
  assign write_address = track[7:0];
  assign write_data = head_data;

  // Pass completed tracks and event ends to the cut stage
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_track <= 1'b0;
      stage_end <= 1'b0;
    end else begin
      stage_track <= track_stored;
      stage_end <= pop & ~discard & head_last;
    end
  end

  // Compare the IP cut with the ipchi2 word of each buffered beat, in two 16-bit halves
  // of the magnitude, so that the head only selects the flags and the cut stage combines them
  for (genvar e = 0; e < 2; e++) begin : g_compare
    logic [31:0] ip_chi2;

    assign ip_chi2 = entry_data[e][127:96];
    assign entry_sign[e] = ip_chi2[31];
    assign entry_nan[e] = (&ip_chi2[30:23]) & (|ip_chi2[22:0]);
    assign entry_zero[e] = ip_chi2[30:0] == 31'd0;
    assign entry_high_less[e] = ip_chi2_cut[30:16] < ip_chi2[30:16];
    assign entry_high_equal[e] = ip_chi2_cut[30:16] == ip_chi2[30:16];
    assign entry_low_less_equal[e] = ip_chi2_cut[15:0] <= ip_chi2[15:0];
    assign entry_low_greater_equal[e] = ip_chi2_cut[15:0] >= ip_chi2[15:0];
  end

  always_ff @(posedge clk) begin
    if (pop && !discard) begin
      stage_bank <= fill_bank;
      stage_sign <= entry_sign[read_pointer];
      stage_nan <= entry_nan[read_pointer];
      stage_zero <= entry_zero[read_pointer];
      stage_high_less <= entry_high_less[read_pointer];
      stage_high_equal <= entry_high_equal[read_pointer];
      stage_low_less_equal <= entry_low_less_equal[read_pointer];
      stage_low_greater_equal <= entry_low_greater_equal[read_pointer];
      stage_tracks <= tracks_after;
      stage_dropped <= dropped_after;
      stage_malformed <= partial_end;
    end
  end

  // Apply the IP cut as an ordered compare, false on NaN and with -0 equal to +0
  assign cut_nan = (&ip_chi2_cut[30:23]) & (|ip_chi2_cut[22:0]);
  assign cut_zero = ip_chi2_cut[30:0] == 31'd0;
  assign magnitude_less_equal = stage_high_less | (stage_high_equal & stage_low_less_equal);
  assign magnitude_greater_equal = ~stage_high_less & (~stage_high_equal | stage_low_greater_equal);

  always_comb begin
    case ({ip_chi2_cut[31], stage_sign})
      2'b00: pass_ordered = magnitude_less_equal;
      2'b10: pass_ordered = 1'b1;
      2'b01: pass_ordered = 1'b0;
      default: pass_ordered = magnitude_greater_equal;
    endcase
  end

  assign pass_now = stage_track & ~cut_nan & ~stage_nan & ((cut_zero & stage_zero) | pass_ordered);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cut_track <= 1'b0;
      cut_end <= 1'b0;
    end else begin
      cut_track <= stage_track;
      cut_end <= stage_end;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_track || stage_end) begin
      cut_pass <= pass_now;
      cut_bank <= stage_bank;
      cut_tracks <= stage_tracks;
      cut_dropped <= stage_dropped;
      cut_malformed <= stage_malformed;
    end
  end

  // Count passing tracks and pairs alongside the cut, so that the event summary leaves
  // from flops. The last track of an event is counted in the cycle that its end reaches
  // the cut stage, and the next event's first track comes at least two cycles later.
  always_ff @(posedge clk) begin
    if (core_rst || cut_end) begin
      passing <= 9'd0;
      pairs <= 15'd0;
    end else if (pass_now) begin
      passing <= passing + 9'd1;
      pairs <= pairs + {6'd0, passing};
    end
  end

  // Check that the clear at an event end never meets a track to count
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(cut_end && stage_track));
    end
  end

  assign mask_write = cut_track;
  assign mask_bank = cut_bank;
  assign mask_value = cut_pass;

  assign event_done = cut_end;
  assign event_bank = cut_bank;
  assign event_tracks = cut_tracks;
  assign event_pairs = pairs;
  assign event_no_pairs = passing[8:1] == 8'd0;
  assign event_dropped = cut_dropped;
  assign event_malformed = cut_malformed;

  // Report counts
  assign count_event = pop & ~discard & head_last;
  assign count_track = track_stored;
  assign count_dropped = track_dropped;
  assign count_malformed = partial_end;
  assign count_resync = pop & discard;

  assign input_idle = ~pin_partial & (entry_count == 2'd0) & ~event_open & ~stage_track & ~stage_end & ~cut_track & ~cut_end;

endmodule

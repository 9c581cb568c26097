// Double-banked event store

module vtx_event_store (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         claim,
  input  logic         claim_bank,
  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [1:0]   write_beat,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         mask_write,
  input  logic         mask_bank,
  input  logic         mask_value,
  input  logic         event_done,
  input  logic         event_bank,
  input  logic [8:0]   event_tracks,
  input  logic [14:0]  event_pairs,
  input  logic         event_no_pairs,
  input  logic [15:0]  event_dropped,
  input  logic         event_malformed,

  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [7:0]   read_address,
  output logic [383:0] read_data,
  input  logic         chunk_bank,
  input  logic [3:0]   chunk_index,
  output logic [15:0]  chunk_mask,
  input  logic         release_valid,
  input  logic         release_bank,

  output logic [1:0]   bank_free,
  output logic [1:0]   bank_full,
  output logic [17:0]  bank_tracks,
  output logic [15:0]  bank_start,
  output logic [29:0]  bank_pairs,
  output logic [1:0]   bank_no_pairs,
  output logic [31:0]  bank_dropped,
  output logic [1:0]   bank_malformed,
  output logic         store_empty
);

  logic [255:0] pass_mask [2];
  logic [127:0] sram_read_data [2][3];
  logic [2:0] read_bank_data;

  // Bank states
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bank_free <= 2'b11;
      bank_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (claim && claim_bank == 1'(b)) begin
          bank_free[b] <= 1'b0;
        end
        if (event_done && event_bank == 1'(b)) begin
          bank_full[b] <= 1'b1;
        end
        if (release_valid && release_bank == 1'(b)) begin
          bank_full[b] <= 1'b0;
          bank_free[b] <= 1'b1;
        end
      end
    end
  end

  assign store_empty = (bank_free == 2'b11);

  // Check that the input and the builder never share a bank
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(write_valid && read_valid && write_bank == read_bank));
      assert (!claim || bank_free[claim_bank]);
      assert (!release_valid || bank_full[release_bank]);
    end
  end

  // Event summary of each full bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (event_done && event_bank == 1'(b)) begin
        bank_tracks[9*b +: 9] <= event_tracks;
        bank_start[8*b +: 8] <= 8'd0 - event_tracks[7:0];
        bank_pairs[15*b +: 15] <= event_pairs;
        bank_no_pairs[b] <= event_no_pairs;
        bank_dropped[16*b +: 16] <= event_dropped;
        bank_malformed[b] <= event_malformed;
      end
    end
  end

  // Shift each pass bit in from the top, so track t of n sits at bit 256 - n + t
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (mask_write && mask_bank == 1'(b)) begin
        pass_mask[b] <= {mask_value, pass_mask[b][255:1]};
      end
    end
  end

  assign chunk_mask = pass_mask[chunk_bank][16*chunk_index +: 16];

  // SRAMs: beat b of track t at address t of SRAM b
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 3; s++) begin : g_sram
      logic hit_write;
      logic hit_read;

      assign hit_write = write_valid && write_bank == 1'(b) && write_beat == 2'(s);
      assign hit_read = read_valid && read_bank == 1'(b);

      vtx_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (hit_write | hit_read),
        .write      (hit_write),
        .address    (hit_write ? write_address : read_address),
        .write_data (write_data),
        .read_data  (sram_read_data[b][s])
      );
    end
  end

  // Select the bank that was read, with a copy of the select for each beat, because each
  // copy drives 128 multiplexers into both track registers of the builder
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank_data <= {3{read_bank}};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_read
    assign read_data[128*s +: 128] = sram_read_data[read_bank_data[s]][s];
  end

endmodule

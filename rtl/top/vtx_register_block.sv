// Control, status and counter registers

module vtx_register_block
  import vtx_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  input  logic        access_strobe_full,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_read_data,

  output logic        enable,
  output logic        resync,
  output logic [31:0] ip_chi2_cut,
  output logic [31:0] vtx_chi2_cut,
  output logic [31:0] min_r2_cut,

  input  logic        resync_done,
  input  logic        accepting,
  input  logic        input_idle,
  input  logic        store_empty,
  input  logic        builder_idle,
  input  logic        table_empty,
  input  logic        queue_empty,
  input  logic [6:0]  events_in_table,
  input  logic [7:0]  count_pulse
);

  localparam int COUNTERS = 8;
  localparam logic [31:0] CONFIG_VALUE = {16'h5654, 8'(FIT_CONTEXTS), 8'(TILES)};

  localparam int SEGMENTS = 4;

  logic [63:0] counter [COUNTERS];
  logic [SEGMENTS-2:0] segment_full [COUNTERS];
  logic [31:0] high_latch [COUNTERS];
  logic [COUNTERS-1:0] increment;
  logic idle;
  logic [5:0] word;
  logic counter_word;
  logic [2:0] counter_index;
  logic write_access;
  logic read_access;
  logic write_legal;
  logic clear_write;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] latch_clear;
  logic [2:0] cut_rst;

  // Decode the word address in the cycle before the access
  always_ff @(posedge clk) begin
    word <= access_address[7:2];
    counter_word <= (access_address[7:2] >= 6'd8) && (access_address[7:2] < 6'd24);
    counter_index <= 3'((access_address[7:2] - 6'd8) >> 1);
  end

  assign write_access = access_valid & access_write;
  assign read_access = access_valid & ~access_write;

  // Accept writes to control always and to the cuts only while idle
  always_comb begin
    case (word)
      6'd0: write_legal = access_strobe_full;
      6'd2, 6'd3, 6'd4: write_legal = access_strobe_full & idle;
      default: write_legal = 1'b0;
    endcase
  end

  // Register the status inputs
  always_ff @(posedge clk) begin
    if (core_rst) begin
      idle <= 1'b0;
    end else begin
      idle <= ~accepting & input_idle & store_empty & builder_idle & table_empty & queue_empty;
    end
  end

  // Control register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      enable <= 1'b0;
      resync <= 1'b1;
    end else begin
      if (write_access && write_legal && word == 6'd0) begin
        enable <= access_data[0];
      end
      if (resync_done || (write_access && write_legal && word == 6'd0 && !access_data[1])) begin
        resync <= 1'b0;
      end
    end
  end

  // Copy the reset, and the clear with it, once for each counter and cut register, so that
  // no single flop reaches hundreds of them. These resets arrive one cycle late, which
  // nothing can see while the core reset lasts.
  assign clear_write = write_access & write_legal & (word == 6'd0) & access_data[2];

  always_ff @(posedge clk) begin
    counter_clear <= {COUNTERS{core_rst | clear_write}};
    latch_clear <= {COUNTERS{core_rst}};
    cut_rst <= {3{core_rst}};
  end

  // Cut registers
  always_ff @(posedge clk) begin
    if (cut_rst[0]) begin
      ip_chi2_cut <= 32'h0000_0000;
    end else if (write_access && write_legal && word == 6'd2) begin
      ip_chi2_cut <= access_data;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_rst[1]) begin
      vtx_chi2_cut <= FP_PINF;
    end else if (write_access && write_legal && word == 6'd3) begin
      vtx_chi2_cut <= access_data;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_rst[2]) begin
      min_r2_cut <= 32'h0000_0000;
    end else if (write_access && write_legal && word == 6'd4) begin
      min_r2_cut <= access_data;
    end
  end

  // Register the count pulses
  always_ff @(posedge clk) begin
    if (core_rst) begin
      increment <= '0;
    end else begin
      increment <= count_pulse;
    end
  end

  // Count in 16-bit segments. A flag marks each full segment, so every carry starts from flops.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
      logic carry_in;

      if (s == 0) begin : g_first
        assign carry_in = increment[k];
      end else begin : g_upper
        assign carry_in = increment[k] & (&segment_full[k][s-1:0]);
      end

      always_ff @(posedge clk) begin
        if (counter_clear[k]) begin
          counter[k][16*s +: 16] <= 16'd0;
        end else if (carry_in) begin
          counter[k][16*s +: 16] <= counter[k][16*s +: 16] + 16'd1;
        end
      end

      if (s < SEGMENTS - 1) begin : g_flag
        always_ff @(posedge clk) begin
          if (counter_clear[k]) begin
            segment_full[k][s] <= 1'b0;
          end else if (carry_in) begin
            segment_full[k][s] <= counter[k][16*s +: 16] == 16'hFFFE;
          end
        end
      end
    end

    // Latch the high word on a low-word read, kept across a clear
    always_ff @(posedge clk) begin
      if (latch_clear[k]) begin
        high_latch[k] <= 32'd0;
      end else if (read_access && counter_word && !word[0] && counter_index == 3'(k)) begin
        high_latch[k] <= counter[k][63:32];
      end
    end
  end

  // Answer one cycle after the access
  always_ff @(posedge clk) begin
    if (core_rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_error <= 1'b0;
      access_read_data <= 32'd0;
      if (access_write) begin
        access_error <= ~write_legal;
      end else if (counter_word) begin
        access_read_data <= word[0] ? high_latch[counter_index] : counter[counter_index][31:0];
      end else begin
        case (word)
          6'd0: access_read_data <= {30'd0, resync, enable};
          6'd1: access_read_data <= {16'd0, 1'd0, events_in_table, 5'd0, resync, accepting, idle};
          6'd2: access_read_data <= ip_chi2_cut;
          6'd3: access_read_data <= vtx_chi2_cut;
          6'd4: access_read_data <= min_r2_cut;
          6'd5: access_read_data <= CONFIG_VALUE;
          default: access_error <= 1'b1;
        endcase
      end
    end
  end

endmodule

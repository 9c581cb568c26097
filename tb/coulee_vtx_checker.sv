// Engine checks bound into the design

// These checks reach inside the design, which the sign-off's bench must not do, so only
// the project's own runs (make sim-top) compile this file.
bind ICGx2_ASAP7_75t_R coulee_vtx_gate_check u_gate_check (.*);
bind vtx_tile_clock_gate coulee_vtx_root_gate_check u_root_gate_check (.*);
bind vtx_feeder coulee_vtx_feeder_check u_feeder_check (.*);
bind vtx_track_input coulee_vtx_input_check u_input_check (.*);

module coulee_vtx_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  // register with the bench
  initial begin
    coulee_vtx_tb.gate_checks++;
  end

  // count the cycles watched while every tile is empty
  always @(posedge CLK) begin
    if (coulee_vtx_tb.tiles_stopped && !SE) begin
      coulee_vtx_tb.gate_cycles_watched++;
    end
  end

  // fail on a tile clock edge while every tile is empty
  always @(posedge GCLK) begin
    if (coulee_vtx_tb.tiles_stopped && !SE) begin
      coulee_vtx_tb.fail($sformatf("root clock gate %m passed a clock edge while every tile was empty"));
    end
  end

endmodule

module coulee_vtx_root_gate_check (
  input logic clk,
  input logic clock_force,
  input logic wake,
  input logic res_busy,
  input logic enable
);

  localparam int WAKE_CYCLES = 10;

  logic armed = 1'b0;
  logic open_previous = 1'b0;
  logic stretch_previous = 1'b0;
  int since_wake = WAKE_CYCLES;
  int since_force = WAKE_CYCLES;

  // Arm once the stretched core reset has been seen, because the flops start unknown.
  always @(posedge clk) begin
    if (clock_force === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // Compare the enable with the terms of the cycle before. A wake is stretched over the 10
  // cycles after it, unless the stretched core reset has come since.
  always @(posedge clk) begin
    if (armed && enable !== (open_previous | stretch_previous)) begin
      coulee_vtx_tb.fail($sformatf("%m: enable %b, the terms of the cycle before give %b (last wake %0d cycles back)",
                                   enable, open_previous | stretch_previous, since_wake + 1));
    end
  end

  // follow the terms
  always @(posedge clk) begin
    open_previous <= (clock_force | wake | res_busy) === 1'b1;
    stretch_previous <= since_wake < WAKE_CYCLES && since_force > since_wake;
    since_wake <= (wake === 1'b1) ? 0 : (since_wake < WAKE_CYCLES ? since_wake + 1 : since_wake);
    since_force <= (clock_force === 1'b1) ? 0 : (since_force < WAKE_CYCLES ? since_force + 1 : since_force);
  end

endmodule

module coulee_vtx_feeder_check (
  input logic       clk,
  input logic       core_rst,
  input logic       pair_take,
  input logic [5:0] beat_select [4]
);

  logic armed = 1'b0;
  logic [5:0] expected = '0;

  // Follow every copy of the beat select through the six beats after a take.
  always @(posedge clk) begin
    if (core_rst !== 1'b0) begin
      armed <= armed | (core_rst === 1'b1);
      expected <= '0;
    end else if (armed) begin
      for (int g = 0; g < 4; g++) begin
        if (beat_select[g] !== expected) begin
          coulee_vtx_tb.fail($sformatf("%m: beat select copy %0d is %b, the beat order needs %b", g, beat_select[g],
                                       expected));
        end
      end
      expected <= (pair_take === 1'b1) ? 6'b000001 : {expected[4:0], 1'b0};
    end
  end

endmodule

module coulee_vtx_input_check (
  input logic         clk,
  input logic         core_rst,
  input logic         pop,
  input logic         discard,
  input logic         read_pointer,
  input logic [127:0] entry_data [2],
  input logic [31:0]  ip_chi2_cut,
  input logic         stage_track,
  input logic         stage_sign,
  input logic         stage_nan,
  input logic         stage_zero,
  input logic         stage_high_less,
  input logic         stage_high_equal,
  input logic         stage_low_less_equal,
  input logic         stage_low_greater_equal
);

  logic armed = 1'b0;
  logic [31:0] staged = '0;
  logic [31:0] cut = '0;
  logic [6:0] want;
  logic [6:0] seen;

  // keep the ipchi2 word and the cut of the beat that the compare stage takes
  always @(posedge clk) begin
    armed <= armed | (core_rst === 1'b1);
    if (pop === 1'b1 && discard === 1'b0) begin
      staged <= entry_data[read_pointer][127:96];
      cut <= ip_chi2_cut;
    end
  end

  // Check the flags while stage_track is high, the cycles in which the cut stage reads them.
  always @(posedge clk) begin
    if (armed && core_rst === 1'b0 && stage_track === 1'b1) begin
      want = {staged[31], (&staged[30:23]) & (|staged[22:0]), staged[30:0] == 31'd0,
              cut[30:16] < staged[30:16], cut[30:16] == staged[30:16],
              cut[15:0] <= staged[15:0], cut[15:0] >= staged[15:0]};
      seen = {stage_sign, stage_nan, stage_zero, stage_high_less, stage_high_equal,
              stage_low_less_equal, stage_low_greater_equal};
      if (seen !== want) begin
        coulee_vtx_tb.fail($sformatf("%m: compare flags %b for ipchi2 %h and cut %h, expected %b", seen, staged, cut,
                                     want));
      end
    end
  end

endmodule

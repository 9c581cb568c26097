// ROM check of tile mutant 22

module rom_mutant_check
  import vtx_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input logic       clk,
  input logic       reset,
  input logic [9:0] pc,
  input ucode_t     word
);

  ucode_t     mutated_word;
  logic [2:0] age = 3'd0;

  // Read the mutated ROM at the fetch pc
  vtx_ucode_rom_mutated u_rom_mutated (
    .pc   (pc),
    .word (mutated_word)
  );

  // Count the reset cycles
  always_ff @(posedge clk) begin
    if (age != 3'(RESET_CYCLES)) begin
      age <= age + 3'd1;
    end
  end

  // Hold the reset, then compare the words
  // Inputs and registers without a reset stay free, so the proof covers every power-up state.
  always_comb begin
    if (age != 3'(RESET_CYCLES)) begin
      assume (reset);
    end else begin
      assert (mutated_word == word);
    end
  end

endmodule

// Attach the check to the sequencer's ROM port
bind vtx_sequencer rom_mutant_check #(
  .RESET_CYCLES (`RESET_CYCLES)
) u_rom_mutant_check (
  .clk   (clk),
  .reset (reset),
  .pc    (pc_ring[0]),
  .word  (fetch_word)
);

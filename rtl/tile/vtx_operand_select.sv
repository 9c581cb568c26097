// Operand selection

module vtx_operand_select
  import vtx_pkg::*;
#(
  localparam int CONTEXTS = FIT_CONTEXTS,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  localparam int SLOTS = CONTEXTS + 1,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                         clk,

  // decode stage
  input  logic [CONTEXT_BITS-1:0]      decode_context,
  input  logic [SLOT_BITS-1:0]         decode_slot,
  input  logic [2:0][6:0]              decode_source,
  input  logic [31:0]                  vtx_chi2_cut,
  input  logic [31:0]                  min_r2_cut,

  // read addresses for the issue stage
  output logic [2:0][CONTEXT_BITS-1:0] register_context,
  output logic [2:0][4:0]              register_word,
  output logic [2:0][SLOTS-1:0]        pair_slot,
  output logic [2:0][4:0]              pair_word,

  // issue stage
  input  logic [2:0][31:0]             register_data,
  input  logic [2:0][31:0]             pair_data,
  input  logic                         load,
  output logic [2:0][31:0]             operand
);

  // one-hot source groups
  localparam int SELECT_REGISTER = 0;
  localparam int SELECT_PAIR = 1;
  localparam int SELECT_ONE = 2;
  localparam int SELECT_TWO = 3;
  localparam int SELECT_HALF = 4;
  localparam int SELECT_VTX_CHI2_CUT = 5;
  localparam int SELECT_MIN_R2 = 6;

  localparam logic [31:0] FP_TWO = 32'h4000_0000;
  localparam logic [31:0] FP_HALF = 32'h3F00_0000;

  logic [SLOTS-1:0] decode_slot_select;
  logic [2:0][6:0]  decode_select;
  logic [2:0][6:0]  select;
  logic [2:0][31:0] cut_word;
  logic [2:0][31:0] selected;

  // decode source groups
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      decode_select[p] = '0;
      decode_select[p][SELECT_REGISTER] = ~decode_source[p][6];
      decode_select[p][SELECT_PAIR] = decode_source[p] >= OPND_TRACK_A && decode_source[p] < OPND_ZERO;
      decode_select[p][SELECT_ONE] = decode_source[p] == OPND_ONE;
      decode_select[p][SELECT_TWO] = decode_source[p] == OPND_TWO;
      decode_select[p][SELECT_HALF] = decode_source[p] == OPND_HALF;
      decode_select[p][SELECT_VTX_CHI2_CUT] = decode_source[p] == OPND_VTX_CHI2_CUT;
      decode_select[p][SELECT_MIN_R2] = decode_source[p] == OPND_MIN_R2;
    end
  end

  // decode the pair slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      decode_slot_select[s] = decode_slot == SLOT_BITS'(s);
    end
  end

  // register read addresses
  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      register_context[p] <= decode_context;
      register_word[p] <= decode_source[p][4:0];
      pair_slot[p] <= decode_slot_select;
      pair_word[p] <= decode_source[p][4:0];
      select[p] <= decode_select[p];
    end
  end

  // select operands
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      cut_word[p] = ({32{select[p][SELECT_VTX_CHI2_CUT]}} & vtx_chi2_cut)
                  | ({32{select[p][SELECT_MIN_R2]}} & min_r2_cut);
      selected[p] = ({32{select[p][SELECT_REGISTER]}} & register_data[p])
                  | ({32{select[p][SELECT_PAIR]}} & pair_data[p])
                  | ({32{select[p][SELECT_ONE]}} & FP_ONE)
                  | ({32{select[p][SELECT_TWO]}} & FP_TWO)
                  | ({32{select[p][SELECT_HALF]}} & FP_HALF)
                  | cut_word[p];
    end
  end

  // register operands
  always_ff @(posedge clk) begin
    if (load) begin
      operand <= selected;
    end
  end

endmodule

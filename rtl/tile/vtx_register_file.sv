// Context register file

module vtx_register_file
  import vtx_pkg::*;
#(
  localparam int CONTEXTS = FIT_CONTEXTS,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                         clk,

  // write port
  input  logic [CONTEXTS-1:0][REGISTERS-1:0] write_enable,
  input  logic [31:0]                  write_data,

  // read ports
  input  logic [2:0][CONTEXT_BITS-1:0] read_context,
  input  logic [2:0][4:0]              read_word,
  output logic [2:0][31:0]             read_data
);

  logic [31:0] words [CONTEXTS][REGISTERS];

  // write back
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int w = 0; w < REGISTERS; w++) begin
        if (write_enable[c][w]) begin
          words[c][w] <= write_data;
        end
      end
    end
  end

  // read operands
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      read_data[p] = words[read_context[p]][read_word[p]];
    end
  end

endmodule

// Sequencer invariants

module vtx_tile_sequencer_check
  import vtx_pkg::*;
#(
  localparam int CONTEXTS = FIT_CONTEXTS,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic [CONTEXTS-1:0]               loaded,
  input  logic                              issue_valid,
  input  logic [CONTEXT_BITS-1:0]           issue_context,
  input  logic                              claim,
  input  logic                              compare_valid,
  input  logic [CONTEXT_BITS-1:0]           compare_context,
  input  logic [CONTEXTS-1:0][REGISTERS-1:0] write_enable
);

  logic armed;

  vtx_tile_reset_check u_reset_check (
    .clk   (clk),
    .reset (reset),
    .armed (armed)
  );

  issue_only_when_loaded: assert property (@(posedge clk) disable iff (reset || !armed)
    issue_valid |-> loaded[issue_context]);

  single_register_write: assert property (@(posedge clk) disable iff (reset || !armed)
    $onehot0(write_enable));

  compare_not_at_claim: assert property (@(posedge clk) disable iff (reset || !armed)
    claim |-> ~(compare_valid & (compare_context == issue_context)));

endmodule

// Fit sequencer

module vtx_sequencer
  import vtx_pkg::*;
#(
  localparam int CONTEXTS = FIT_CONTEXTS,
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  localparam int SLOT_BITS = $clog2(CONTEXTS + 1)
) (
  input  logic                      clk,
  input  logic                      reset,

  // landing slot
  input  logic                      landing_full,
  output logic                      claim,
  output logic [SLOT_BITS-1:0]      landing_slot,

  // decode stage
  output logic [CONTEXT_BITS-1:0]   decode_context,
  output logic [SLOT_BITS-1:0]      decode_slot,
  output logic [2:0][6:0]           decode_source,

  // issue stage
  output logic                      issue_load,
  output logic                      fma_neg_prod,
  output logic                      fma_neg_addend,
  output logic                      fma_rcp,

  // execute stage
  input  logic [31:0]               operand_a,
  input  logic [31:0]               operand_b,
  input  logic [31:0]               operand_c,

  // write-back
  output logic [CONTEXTS-1:0][REGISTERS-1:0] write_enable,

  // results
  output logic [SLOT_BITS-1:0]      tag_slot,
  input  logic [31:0]               tag,
  input  logic                      result_room,
  output logic                      push,
  output logic [31:0]               push_x,
  output logic [31:0]               push_y,
  output logic [31:0]               push_z,
  output logic [31:0]               push_chi2,
  output logic [31:0]               push_tag,
  output logic                      push_pass,

  output logic                      active
);

  // The pc of context fetch_context + k sits at ring position k, so the ROM address comes straight from a flop.
  localparam int ISSUE_POSITION = (CONTEXTS > 1) ? CONTEXTS - 2 : 0;

  // context state
  logic [CONTEXTS-1:0][9:0]           pc_ring;
  logic [CONTEXTS-1:0][9:0]           pc_update;
  logic [CONTEXTS-1:0]                loaded;
  logic [CONTEXTS-1:0]                pass;
  logic [CONTEXTS-1:0][SLOT_BITS-1:0] slot_pointer;
  logic [31:0]                        result_x [CONTEXTS];
  logic [31:0]                        result_y [CONTEXTS];
  logic [31:0]                        result_z [CONTEXTS];
  logic [31:0]                        result_chi2 [CONTEXTS];

  // fetch stage
  logic [CONTEXT_BITS-1:0] fetch_context;
  ucode_t                  fetch_word;
  logic                    fetch_go;
  logic                    kill_fetch;

  // decode stage
  logic                    fetched_valid;
  ucode_t                  fetched_word;
  logic [9:0]              fetched_pc;
  logic [CONTEXT_BITS-1:0] fetched_context;
  logic                    kill_decode;

  // issue stage
  logic                    issue_valid;
  logic                    issue_end;
  op_t                     issue_op;
  logic [5:0]              issue_dst;
  logic                    issue_neg_prod;
  logic                    issue_neg_addend;
  logic [9:0]              issue_pc;
  logic [CONTEXT_BITS-1:0] issue_context;
  logic                    issue_loaded;
  logic                    proceed;
  logic                    idle_claim;
  logic                    pc_write;
  logic [9:0]              pc_write_value;

  // execute stage
  logic                    execute_valid;
  op_t                     execute_op;
  logic [5:0]              execute_dst;
  logic [CONTEXT_BITS-1:0] execute_context;
  logic                    compare_le;
  logic                    out_write;

  // compare stage
  logic                    compare_valid;
  logic                    compare_result;
  logic [CONTEXT_BITS-1:0] compare_context;

  // write-back pipe, index k is valid in cycle issue + k
  logic [5:2]                   writeback_valid;
  logic [5:2][CONTEXT_BITS-1:0] writeback_context;
  logic [5:2][5:0]              writeback_dst;
  logic                         write_valid;

  // ordered binary32 compare, a <= b
  function automatic logic float_le(input logic [31:0] a, input logic [31:0] b);
    logic a_nan;
    logic b_nan;
    logic both_zero;
    a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
    b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
    both_zero = (a[30:0] == 31'd0) && (b[30:0] == 31'd0);
    if (a_nan || b_nan) begin
      return 1'b0;
    end
    if (both_zero) begin
      return 1'b1;
    end
    if (a[31] != b[31]) begin
      return a[31];
    end
    if (!a[31]) begin
      return a[30:0] <= b[30:0];
    end
    return a[30:0] >= b[30:0];
  endfunction

  // rotate fetch slots
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_context <= '0;
    end else if (fetch_context == CONTEXT_BITS'(CONTEXTS - 1)) begin
      fetch_context <= '0;
    end else begin
      fetch_context <= fetch_context + 1'b1;
    end
  end

  // fetch
  assign fetch_go = loaded[fetch_context];

  vtx_ucode_rom u_rom (
    .pc   (pc_ring[0]),
    .word (fetch_word)
  );

  assign proceed = issue_end & result_room;
  assign issue_loaded = loaded[issue_context];
  assign idle_claim = ~issue_loaded & landing_full;
  assign claim = (proceed & landing_full) | idle_claim;

  // An END restarts or repeats its context, so drop the younger fetches of that context.
  assign kill_fetch = issue_end & (fetch_context == issue_context);
  assign kill_decode = issue_end & (fetched_context == issue_context);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetched_valid <= 1'b0;
      fetched_context <= '0;
    end else begin
      fetched_valid <= fetch_go & ~kill_fetch;
      fetched_context <= fetch_context;
    end
  end

  always_ff @(posedge clk) begin
    fetched_word <= fetch_word;
    fetched_pc <= pc_ring[0];
  end

  // decode
  assign decode_context = fetched_context;
  assign decode_slot = slot_pointer[fetched_context];
  assign decode_source[0] = fetched_word.src_a;
  assign decode_source[1] = fetched_word.src_b;
  assign decode_source[2] = fetched_word.src_c;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_end <= 1'b0;
      issue_context <= '0;
    end else begin
      issue_valid <= fetched_valid & ~kill_decode;
      issue_end <= fetched_valid & ~kill_decode & (fetched_word.op == OP_END);
      issue_context <= fetched_context;
    end
  end

  always_ff @(posedge clk) begin
    issue_op <= fetched_word.op;
    issue_dst <= fetched_word.dst;
    issue_neg_prod <= fetched_word.neg_prod;
    issue_neg_addend <= fetched_word.neg_addend;
    issue_pc <= fetched_pc;
  end

  // A held END is fetched again from its own pc.
  assign pc_write = issue_end | idle_claim;
  assign pc_write_value = proceed ? 10'd0 : issue_pc;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      pc_update[k] = pc_ring[k];
    end
    if (fetch_go) begin
      pc_update[0] = pc_ring[0] + 10'd1;
    end
    if (pc_write) begin
      pc_update[ISSUE_POSITION] = pc_write_value;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (reset) begin
        pc_ring[k] <= '0;
      end else begin
        pc_ring[k] <= pc_update[(k + 1) % CONTEXTS];
      end
    end
  end

  // update context state
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        loaded[c] <= 1'b0;
        slot_pointer[c] <= SLOT_BITS'(c);
      end else if (issue_context == CONTEXT_BITS'(c) && claim) begin
        loaded[c] <= 1'b1;
        slot_pointer[c] <= landing_slot;
      end else if (issue_context == CONTEXT_BITS'(c) && proceed) begin
        loaded[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landing_slot <= SLOT_BITS'(CONTEXTS);
    end else if (claim) begin
      landing_slot <= slot_pointer[issue_context];
    end
  end

  // hand over the result
  assign tag_slot = slot_pointer[issue_context];
  assign push = proceed;
  assign push_x = result_x[issue_context];
  assign push_y = result_y[issue_context];
  assign push_z = result_z[issue_context];
  assign push_chi2 = result_chi2[issue_context];
  assign push_tag = tag;
  assign push_pass = pass[issue_context];

  // register the issued instruction
  always_ff @(posedge clk) begin
    if (reset) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    execute_op <= issue_op;
    execute_dst <= issue_dst;
    execute_context <= issue_context;
    fma_neg_prod <= issue_neg_prod;
    fma_neg_addend <= issue_neg_addend;
    fma_rcp <= issue_op == OP_RCP;
  end

  assign issue_load = issue_valid;

  // compare and output words
  assign compare_le = float_le(operand_a, operand_b);
  assign out_write = execute_valid & (execute_op == OP_OUT);

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= execute_valid & (execute_op == OP_CMPLE);
    end
  end

  always_ff @(posedge clk) begin
    compare_result <= compare_le;
    compare_context <= execute_context;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        pass[c] <= 1'b0;
      end else if (issue_context == CONTEXT_BITS'(c) && claim) begin
        pass[c] <= 1'b1;
      end else if (compare_valid && compare_context == CONTEXT_BITS'(c)) begin
        pass[c] <= pass[c] & compare_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (out_write && execute_context == CONTEXT_BITS'(c) && !execute_dst[0]) begin
        result_x[c] <= operand_a;
        result_y[c] <= operand_b;
        result_z[c] <= operand_c;
      end
      if (out_write && execute_context == CONTEXT_BITS'(c) && execute_dst[0]) begin
        result_chi2[c] <= operand_a;
      end
    end
  end

  // carry the destination to write-back
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= '0;
      write_valid <= 1'b0;
    end else begin
      writeback_valid[2] <= execute_valid & ((execute_op == OP_FMA) | (execute_op == OP_RCP));
      writeback_valid[5:3] <= writeback_valid[4:2];
      write_valid <= writeback_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    writeback_context[2] <= execute_context;
    writeback_dst[2] <= execute_dst;
    writeback_context[5:3] <= writeback_context[4:2];
    writeback_dst[5:3] <= writeback_dst[4:2];
  end

  // decode the write enable one cycle ahead
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int w = 0; w < REGISTERS; w++) begin
        write_enable[c][w] <= writeback_valid[5]
                            & (writeback_context[5] == CONTEXT_BITS'(c))
                            & (writeback_dst[5] == 6'(w));
      end
    end
  end

  assign active = (|loaded) | fetched_valid | issue_valid | execute_valid | compare_valid | (|writeback_valid) | write_valid;

endmodule

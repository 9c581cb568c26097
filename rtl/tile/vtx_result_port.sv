// Tile result port

module vtx_result_port
  import vtx_pkg::*;
#(
  localparam int DEPTH = FIT_CONTEXTS,
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic        clk,
  input  logic        reset,

  // results from the sequencer
  input  logic        push,
  input  logic [31:0] push_x,
  input  logic [31:0] push_y,
  input  logic [31:0] push_z,
  input  logic [31:0] push_chi2,
  input  logic [31:0] push_tag,
  input  logic        push_pass,
  output logic        room,

  // result pins
  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  output logic        res_pass,
  input  logic        res_ready,

  output logic        active
);

  logic [31:0] queue_x [DEPTH];
  logic [31:0] queue_y [DEPTH];
  logic [31:0] queue_z [DEPTH];
  logic [31:0] queue_chi2 [DEPTH];
  logic [31:0] queue_tag [DEPTH];
  logic        queue_pass [DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [2:0]              beat;
  logic                    holding;
  logic                    advance;
  logic                    head_pass;
  logic                    head_last;
  logic                    pop;
  logic [31:0]             head_word;

  assign room = count != COUNT_BITS'(DEPTH);
  assign holding = count != '0;

  // store results
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && write_pointer == POINTER_BITS'(e)) begin
        queue_x[e] <= push_x;
        queue_y[e] <= push_y;
        queue_z[e] <= push_z;
        queue_chi2[e] <= push_chi2;
        queue_tag[e] <= push_tag;
        queue_pass[e] <= push_pass;
      end
    end
  end

  // pick the next beat
  assign advance = ~res_valid | res_ready;
  assign head_pass = queue_pass[read_pointer];
  assign head_last = ~head_pass | (beat == 3'd4);
  assign pop = advance & holding & head_last;

  always_comb begin
    if (!head_pass) begin
      head_word = queue_tag[read_pointer];
    end else begin
      case (beat)
        3'd0: head_word = queue_x[read_pointer];
        3'd1: head_word = queue_y[read_pointer];
        3'd2: head_word = queue_z[read_pointer];
        3'd3: head_word = queue_chi2[read_pointer];
        default: head_word = queue_tag[read_pointer];
      endcase
    end
  end

  // move queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // drive output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_pass <= 1'b0;
      beat <= 3'd0;
    end else if (advance) begin
      res_valid <= holding;
      res_last <= holding & head_last;
      res_pass <= holding & head_last & head_pass;
      if (holding) begin
        beat <= head_last ? 3'd0 : beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & holding) begin
      res_data <= head_word;
    end
  end

  assign active = holding | res_valid;

endmodule

// Vertex stream output

module vtx_output
  import vtx_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  input  logic         stream_hold,

  input  logic         record_valid,
  input  logic [81:0]  record_fields,
  output logic         record_pop,

  input  logic         vertex_valid,
  input  logic [159:0] vertex_data,
  output logic         vertex_pop,

  output logic [127:0] vtx_tdata,
  output logic         vtx_tvalid,
  output logic         vtx_tlast,
  input  logic         vtx_tready
);

  logic reset_pending;
  logic second_beat;
  logic [127:0] fifo_data [2];
  logic [1:0] fifo_last;
  logic fifo_write_pointer;
  logic fifo_read_pointer;
  logic [1:0] fifo_count;
  logic push;
  logic pop;
  logic load;
  logic [127:0] push_data;
  logic push_last;

  // Choose the next beat, finishing a started vertex before any other record
  always_comb begin
    push = 1'b0;
    push_data = vertex_data[127:0];
    push_last = 1'b0;
    record_pop = 1'b0;
    vertex_pop = 1'b0;
    if (fifo_count != 2'd2) begin
      if (second_beat) begin
        push = 1'b1;
        push_data = {REC_VERTEX, 92'd0, vertex_data[159:128]};
        vertex_pop = 1'b1;
      end else if (reset_pending) begin
        push = 1'b1;
        push_data = {REC_RESET, 124'd0};
        push_last = 1'b1;
      end else if (record_valid) begin
        push = 1'b1;
        push_data = {REC_END_OF_EVENT, 42'd0, record_fields};
        push_last = 1'b1;
        record_pop = 1'b1;
      end else if (vertex_valid) begin
        push = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reset_pending <= 1'b1;
      second_beat <= 1'b0;
    end else if (push) begin
      if (!second_beat && reset_pending) begin
        reset_pending <= 1'b0;
      end
      second_beat <= ~second_beat & ~reset_pending & ~record_valid & vertex_valid;
    end
  end

  // Two-beat buffer ahead of the port register
  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_write_pointer] <= push_data;
      fifo_last[fifo_write_pointer] <= push_last;
    end
  end

  // Use vtx_tready only as the enable of the port register and the buffer pointer
  assign load = ~vtx_tvalid | vtx_tready;
  assign pop = load & (fifo_count != 2'd0) & ~stream_hold;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (push) begin
        fifo_write_pointer <= ~fifo_write_pointer;
      end
      if (pop) begin
        fifo_read_pointer <= ~fifo_read_pointer;
      end
      fifo_count <= fifo_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || stream_hold) begin
      vtx_tvalid <= 1'b0;
      vtx_tlast <= 1'b0;
    end else if (load) begin
      vtx_tvalid <= pop;
      vtx_tlast <= fifo_last[fifo_read_pointer] & pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      vtx_tdata <= fifo_data[fifo_read_pointer];
    end
  end

endmodule

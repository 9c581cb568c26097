// FMA leading zero count merge level

module vtx_fma_lzc_merge #(
  parameter int NODES = 32,
  parameter int BITS = 1
) (
  input logic [2*NODES-1:0] found_in,
  input logic [2*NODES-1:0][BITS-1:0] count_in,
  output logic [NODES-1:0] found_out,
  output logic [NODES-1:0][BITS:0] count_out
);

  // Merge each pair of halves
  genvar node;
  generate
    for (node = 0; node < NODES; node++) begin : gen_node
      assign found_out[node] = found_in[2*node+1] | found_in[2*node];
      assign count_out[node] = found_in[2*node+1] ? {1'b0, count_in[2*node+1]} : {1'b1, count_in[2*node]};
    end
  endgenerate

endmodule

// FMA leading zero count

module vtx_fma_lzc (
  input logic [73:0] value,
  output logic [6:0] count,
  output logic zero
);

  logic [127:0] padded;
  logic [63:0] found1;
  logic [63:0][0:0] count1;
  logic [31:0] found2;
  logic [31:0][1:0] count2;
  logic [15:0] found3;
  logic [15:0][2:0] count3;
  logic [7:0] found4;
  logic [7:0][3:0] count4;
  logic [3:0] found5;
  logic [3:0][4:0] count5;
  logic [1:0] found6;
  logic [1:0][5:0] count6;
  logic [0:0] found7;
  logic [0:0][6:0] count7;

  assign padded = {value, 54'b0};

  // Count within bit pairs
  genvar node;
  generate
    for (node = 0; node < 64; node++) begin : gen_pair
      assign found1[node] = padded[2*node+1] | padded[2*node];
      assign count1[node] = ~padded[2*node+1];
    end
  endgenerate

  // Merge up to the full width
  vtx_fma_lzc_merge #(.NODES(32), .BITS(1)) u_level2 (
    .found_in(found1),
    .count_in(count1),
    .found_out(found2),
    .count_out(count2)
  );

  vtx_fma_lzc_merge #(.NODES(16), .BITS(2)) u_level3 (
    .found_in(found2),
    .count_in(count2),
    .found_out(found3),
    .count_out(count3)
  );

  vtx_fma_lzc_merge #(.NODES(8), .BITS(3)) u_level4 (
    .found_in(found3),
    .count_in(count3),
    .found_out(found4),
    .count_out(count4)
  );

  vtx_fma_lzc_merge #(.NODES(4), .BITS(4)) u_level5 (
    .found_in(found4),
    .count_in(count4),
    .found_out(found5),
    .count_out(count5)
  );

  vtx_fma_lzc_merge #(.NODES(2), .BITS(5)) u_level6 (
    .found_in(found5),
    .count_in(count5),
    .found_out(found6),
    .count_out(count6)
  );

  vtx_fma_lzc_merge #(.NODES(1), .BITS(6)) u_level7 (
    .found_in(found6),
    .count_in(count6),
    .found_out(found7),
    .count_out(count7)
  );

  assign count = count7[0];
  assign zero = ~found7[0];

endmodule

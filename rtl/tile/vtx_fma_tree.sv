// FMA partial product tree

module vtx_fma_tree (
  input logic [13:0][48:0] rows,
  output logic [4:0][48:0] vectors
);

  logic [7:0][48:0] level1;
  logic [5:0][48:0] level2;

  // Reduce the Booth rows
  genvar i;
  generate
    for (i = 0; i < 4; i++) begin : gen_level1
      vtx_fma_csa #(.WIDTH(49)) u_csa (
        .first(rows[3*i]),
        .second(rows[3*i+1]),
        .third(rows[3*i+2]),
        .sum(level1[2*i]),
        .carry(level1[2*i+1])
      );
    end
  endgenerate

  // Reduce the first sums
  generate
    for (i = 0; i < 2; i++) begin : gen_level2
      vtx_fma_csa #(.WIDTH(49)) u_csa (
        .first(level1[3*i]),
        .second(level1[3*i+1]),
        .third(level1[3*i+2]),
        .sum(level2[2*i]),
        .carry(level2[2*i+1])
      );
    end
  endgenerate

  // Fold in the top digit
  vtx_fma_csa #(.WIDTH(49)) u_level2_last (
    .first(level1[6]),
    .second(level1[7]),
    .third(rows[12]),
    .sum(level2[4]),
    .carry(level2[5])
  );

  // Reduce to five vectors
  vtx_fma_csa #(.WIDTH(49)) u_level3_first (
    .first(level2[0]),
    .second(level2[1]),
    .third(level2[2]),
    .sum(vectors[0]),
    .carry(vectors[1])
  );

  vtx_fma_csa #(.WIDTH(49)) u_level3_second (
    .first(level2[3]),
    .second(level2[4]),
    .third(level2[5]),
    .sum(vectors[2]),
    .carry(vectors[3])
  );

  // Pass increments and offset on
  assign vectors[4] = rows[13];

endmodule

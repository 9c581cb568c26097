// Result port register stage with skid

module vtx_result_skid #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_payload,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_payload
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_payload;
  logic accept;
  logic advance;

  assign accept = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // Control
  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (advance) begin
      if (skid_valid) begin
        out_payload <= skid_payload;
      end else if (accept) begin
        out_payload <= in_payload;
      end
    end
    if (!advance && accept) begin
      skid_payload <= in_payload;
    end
  end

endmodule

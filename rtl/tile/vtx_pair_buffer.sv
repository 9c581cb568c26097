// Pair buffer

module vtx_pair_buffer
  import vtx_pkg::*;
#(
  localparam int SLOTS = FIT_CONTEXTS + 1,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                      clk,

  // landing write
  input  logic                      write_enable,
  input  logic [SLOT_BITS-1:0]      write_slot,
  input  logic [2:0]                write_beat,
  input  logic [127:0]              write_data,
  input  logic [31:0]               write_tag,

  // operand reads
  input  logic [2:0][SLOTS-1:0]     read_slot,
  input  logic [2:0][4:0]           read_word,
  output logic [2:0][31:0]          read_data,

  // tag read
  input  logic [SLOT_BITS-1:0]      tag_slot,
  output logic [31:0]               tag
);

  logic [31:0] words [SLOTS][24];
  logic [31:0] tags [SLOTS];
  logic [SLOTS-1:0][5:0] load;

  // decode beat strobes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 6; b++) begin
        load[s][b] = write_enable & (write_slot == SLOT_BITS'(s)) & (write_beat == 3'(b));
      end
    end
  end

  // store beats
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 6; b++) begin
        if (load[s][b]) begin
          for (int k = 0; k < 4; k++) begin
            words[s][4 * b + k] <= write_data[32 * k +: 32];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (load[s][0]) begin
        tags[s] <= write_tag;
      end
    end
  end

  // read operands by one-hot slot and decoded word
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      read_data[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int w = 0; w < 24; w++) begin
          read_data[p] = read_data[p] | ({32{read_slot[p][s] && read_word[p] == 5'(w)}} & words[s][w]);
        end
      end
    end
  end

  // read the tag
  always_comb begin
    tag = '0;
    for (int s = 0; s < SLOTS; s++) begin
      tag = tag | ({32{tag_slot == SLOT_BITS'(s)}} & tags[s]);
    end
  end

endmodule

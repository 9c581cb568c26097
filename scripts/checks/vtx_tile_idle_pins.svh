// Fit tile pins held idle by the check benches

  // Inputs
  logic feed_valid = 1'b0;
  logic feed_cfg = 1'b0;
  logic feed_last = 1'b0;
  logic [127:0] feed_data = '0;
  logic [31:0] feed_tag = '0;
  logic res_ready = 1'b0;

  // Outputs
  logic feed_credit;
  logic [31:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_pass;
  logic res_busy;

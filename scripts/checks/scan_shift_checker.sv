// Scan shift pattern and compare

module scan_shift_checker #(
  parameter int CHAINS = 1,
  parameter string LEVEL = ""
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  initial begin : run
    int longest;
    int cycles;
    int errors;
    int checked;
    int value;

    // read the chains' structure
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", k), value) || length[k] < 1) begin
        $display("scan-shift: FAIL %s no length or parity for chain %0d", LEVEL, k);
        $finish;
      end
      inverted[k] = value[0];
      lfsr[k] = 32'hACE1_0000 + 32'(k * 7919 + 1);
      if (length[k] > longest) longest = length[k];
    end
    cycles = 2 * longest + 16;
    $display("scan-shift: %s, %0d chains, shifting %0d cycles with scan_en and test_mode high", LEVEL, CHAINS, cycles);

    // shift and compare each bit one chain length later
    errors = 0;
    checked = 0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          if (scan_out[k] !== (sent[k][cycle - length[k]] ^ inverted[k])) begin
            if (errors < 10) begin
              $display("scan-shift: chain %0d cycle %0d: out %b, expected %b", k, cycle, scan_out[k],
                       sent[k][cycle - length[k]] ^ inverted[k]);
            end
            errors++;
          end
          checked++;
        end
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        scan_in[k] = lfsr[k][0];
        sent[k].push_back(lfsr[k][0]);
      end
      if (cycle % 1000 == 999) $display("scan-shift: %0d cycles shifted, %0d bits compared", cycle + 1, checked);
    end

    // report
    if (errors == 0 && checked > 0) begin
      $display("scan-shift: PASS %s %0d chains, lengths%s, %0d bits compared", LEVEL, CHAINS, lengths(), checked);
    end else begin
      $display("scan-shift: FAIL %s %0d wrong bits of %0d compared, lengths%s", LEVEL, errors, checked, lengths());
    end
    $finish;
  end

  function automatic string lengths();
    string text = "";
    for (int k = 0; k < CHAINS; k++) text = {text, $sformatf(" %0d", length[k])};
    return text;
  endfunction

endmodule

// FMA pipe testbench

`timescale 1ns / 1ps

module vtx_fma_tb;

  localparam int VECTOR_WORDS = 5;
  localparam int MAX_VECTORS = 16384;
  localparam int MAX_WORDS = 1 + VECTOR_WORDS * MAX_VECTORS;
  localparam int LATENCY = 5;
  localparam int ERROR_LIMIT = 10;
  localparam int CYCLE_LIMIT = 8 * MAX_VECTORS;

  typedef struct packed {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [2:0] flags;
    logic [31:0] expected;
    logic [31:0] index;
  } vector_t;

  logic clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic neg_prod = 1'b0;
  logic neg_addend = 1'b0;
  logic rcp = 1'b0;
  logic [31:0] result;

  vtx_fma dut (
    .clk(clk),
    .a(a),
    .b(b),
    .c(c),
    .neg_prod(neg_prod),
    .neg_addend(neg_addend),
    .rcp(rcp),
    .result(result)
  );

  real period_ns = 1.111;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;
  longint cycle = 0;
  int checked = 0;
  vector_t vectors[$];
  logic [31:0] case_words[MAX_WORDS];
  logic [31:0] case_check[MAX_WORDS];

  // The entry at the back is the vector presented in the current cycle. An
  // entry with index all ones marks a cycle without a vector.
  vector_t pipe[$];
  vector_t presented = '1;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s), first: %s", errors, first_error);
    $finish;
  endtask

  task automatic error(string message);
    string line;
    if (finished) return;
    line = $sformatf("at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("ERROR %s", line);
    if (errors == 0) first_error = line;
    errors++;
    if (errors >= ERROR_LIMIT) finish_bench();
  endtask

  function automatic string flag_text(logic [2:0] flags);
    string text = "";
    if (flags[0]) text = {text, " neg_prod"};
    if (flags[1]) text = {text, " neg_addend"};
    if (flags[2]) text = {text, " rcp"};
    return text;
  endfunction

  // result check
  // Inputs sampled at one rising edge must show as the result in the cycle
  // that ends LATENCY edges later.
  always @(posedge clk) begin
    vector_t due;
    cycle++;
    if (cycle > longint'(CYCLE_LIMIT)) begin
      error($sformatf("watchdog: run passed %0d cycles", CYCLE_LIMIT));
      finish_bench();
    end
    pipe.push_back(presented);
    if (pipe.size() > LATENCY + 1) void'(pipe.pop_front());
    if (pipe.size() == LATENCY + 1) begin
      due = pipe[0];
      if (due.index != '1) begin
        checked++;
        if ($isunknown(result) || result !== due.expected) begin
          automatic string hint = "";
          if (pipe[1].index != '1 && pipe[1].expected !== due.expected && result === pipe[1].expected) hint = ", which is the next vector's result";
          error($sformatf("vector %0d: a %08h b %08h c %08h%s gives %08h, expected %08h%s", due.index,
                          due.a, due.b, due.c, flag_text(due.flags), result, due.expected, hint));
        end
      end
    end
  end

  // Drive one vector a cycle from the falling edge, as the operand
  // registers of the tile would.
  task automatic present(vector_t vector);
    a = vector.a;
    b = vector.b;
    c = vector.c;
    neg_prod = vector.flags[0];
    neg_addend = vector.flags[1];
    rcp = vector.flags[2];
    presented = vector;
    @(negedge clk);
  endtask

  task automatic gap(int count);
    vector_t none = '1;
    repeat (count) begin
      a = $urandom;
      b = $urandom;
      c = $urandom;
      {rcp, neg_addend, neg_prod} = 3'($urandom);
      presented = none;
      @(negedge clk);
    end
  endtask

  initial begin
    string path;
    int handle;
    int count;
    path = "tests/cases/fma_vectors.hex";

    // load vectors
    handle = $fopen(path, "r");
    if (handle == 0) begin
      error($sformatf("vector file %s is missing", path));
      finish_bench();
    end
    $fclose(handle);
    foreach (case_words[k]) begin
      case_words[k] = 32'h0000_0000;
      case_check[k] = 32'hFFFF_FFFF;
    end
    $readmemh(path, case_words);
    $readmemh(path, case_check);
    count = int'(case_words[0]);
    if (case_words[0] != case_check[0] || count == 0) begin
      error($sformatf("vector file %s is empty", path));
      finish_bench();
    end
    if (count > MAX_VECTORS) begin
      error($sformatf("vector file %s holds %0d vectors, the testbench takes %0d", path, count, MAX_VECTORS));
      finish_bench();
    end
    for (int k = 0; k < 1 + VECTOR_WORDS * count && !finished; k++) begin
      if (case_words[k] != case_check[k]) begin
        error($sformatf("vector file %s ends at word %0d", path, k));
        finish_bench();
      end
    end
    for (int k = 0; k < count; k++) begin
      automatic vector_t vector;
      automatic int base = 1 + VECTOR_WORDS * k;
      vector.a = case_words[base];
      vector.b = case_words[base + 1];
      vector.c = case_words[base + 2];
      vector.flags = case_words[base + 3][2:0];
      vector.expected = case_words[base + 4];
      vector.index = k;
      if (case_words[base + 3][31:3] != 0) begin
        error($sformatf("vector %0d has flags %08h", k, case_words[base + 3]));
        finish_bench();
      end
      vectors.push_back(vector);
    end
    $display("fma_tb: %0d vectors from %s, clock period %0.3f ns", count, path, period_ns);

    // back to back in file order
    gap(LATENCY + 2);
    foreach (vectors[k]) present(vectors[k]);
    gap(LATENCY + 2);
    $display("fma_tb: %0d results checked in file order", checked);

    // back to back in reverse order
    for (int k = count - 1; k >= 0; k--) present(vectors[k]);
    gap(LATENCY + 2);
    $display("fma_tb: %0d results checked in reverse order", checked);

    // with random gaps
    foreach (vectors[k]) begin
      present(vectors[k]);
      if ($urandom % 4 == 0) gap(1 + $urandom % 6);
    end
    gap(LATENCY + 2);
    $display("fma_tb: %0d results checked with gaps", checked);

    if (checked != 3 * count) error($sformatf("%0d results checked, expected %0d", checked, 3 * count));
    finish_bench();
  end

endmodule

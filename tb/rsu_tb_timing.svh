// Clocks, run options and failure reporting

  // Reset timing of the core domain, in clk cycles
  // The pin is driven at a falling clk edge. The reset holds the ports from the fifth cycle after the fall,
  // which allows three cycles of synchronizer and one reset register, and releases them four cycles after
  // the rise, when the first transfer can take place.
  localparam int CORE_RESET_MIN_CYCLES = 24;
  localparam int CORE_RESET_ENTRY_CYCLES = 5;
  localparam int CORE_RESET_EXIT_CYCLES = 4;

  // Reset timing of the ring domain, in ring_clk cycles
  // The first frame after a ring reset is driven so that its hop symbol reaches the node at the fourth
  // ring_clk edge after the rise.
  localparam int RING_RESET_MIN_CYCLES = 4;
  localparam int RING_RESET_ENTRY_CYCLES = 4;
  localparam int RING_RESET_EXIT_CYCLES = 3;

  // Age bounds of ring reads in simulation, without metastability
  localparam int SNAPSHOT_RING_CYCLES = 9;
  localparam int SNAPSHOT_CLK_CYCLES = 7;
  localparam int CORE_STATUS_RING_CYCLES = 3;
  localparam int CORE_STATUS_CLK_CYCLES = 2;

  // MODE and clear schedule in clk edges after the ring edge of the write
  localparam int MODE_SEEN_EDGE = 2;
  localparam int HOLD_LAST_TRANSFER_EDGE = 3;
  localparam int CLEAR_DONE_EDGE = 4;

  // A fill accepted this many working cycles after the spill or flush of its entry is never held
  localparam int FILL_HOLD_DISTANCE = 22;

  // Longest wait of a fill for its transfer without stalls
  localparam int FILL_HOLD_LONGEST = 24;

  // Transfer edge of a fill held behind a lone spill of its entry, counted from the spill's transfer edge
  localparam int FILL_RELEASE_EDGE = 24;

  // Stated latency from the operand transfer cycle to the first result_valid cycle
  localparam int STATED_LATENCY = 24;

  localparam real RING_PERIOD_NS = 4.0;
  localparam int ERROR_LIMIT = 8;

  string test_name = "ops";
  int unsigned run_seed = 1;
  real clk_period_ns = 0.889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;
  int error_count = 0;
  bit run_finished = 1'b0;

  // Read run options
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("cases=%s", case_dir));
    $timeformat(-9, 1, " ns", 10);
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
  end

  // Generate the core clock
  initial begin
    #0.001;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Generate the ring clock
  // The ring clock starts 1.3 ns late so that its edges do not line up with the core clock.
  initial begin
    #1.3;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // Report a failed check
  task automatic fail(input string message);
    error_count++;
    $display("[%0t] ERROR %s: %s", $time, test_name, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  // End the run with its verdict
  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d check(s) failed in run %s", error_count, test_name);
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // Generate random numbers
  // The bench keeps its own generator so that a run repeats whatever the simulator does with $urandom.
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(input int unsigned seed, input string salt);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    for (int i = 0; i < salt.len(); i++)
      random_state = (random_state ^ salt[i]) * 32'h0100_0193;
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    int unsigned bound;
    bound = limit;
    return int'(random_word() % bound);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

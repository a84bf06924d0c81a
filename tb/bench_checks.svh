  // PLANE TIME
  localparam int PLANE_CYCLES_BOUND = 2084;                    // within the view limit, any stop pattern
  localparam int PLANE_CYCLES_LIMIT = 2500;

  // A run may lower the bound with +plane_cycles_bound=N to see its check fail, but never raise it.
  function automatic int plane_cycles_bound();
    int bound;
    if ($value$plusargs("plane_cycles_bound=%d", bound) && bound < PLANE_CYCLES_BOUND) begin
      return bound;
    end
    return PLANE_CYCLES_BOUND;
  endfunction

  // SLAB READ TIME
  localparam int SLAB_READ_CYCLES_LIMIT = 5;

  // Lowered with +slab_read_limit=N in the same way.
  function automatic int slab_read_limit();
    int limit;
    if ($value$plusargs("slab_read_limit=%d", limit) && limit > 0 && limit < SLAB_READ_CYCLES_LIMIT) begin
      return limit;
    end
    return SLAB_READ_CYCLES_LIMIT;
  endfunction

  // ERRORS
  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      report_error(message);
    end
  endfunction

  // The message is printed even past the first 30 errors, because it says why the run stopped.
  task automatic fail_now(input string message);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_watchdog(input real timeout_ns, input string test);
    #(timeout_ns);
    fail_now($sformatf("watchdog, test %s did not finish", test));
  endtask

  function automatic void print_verdict();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
  endfunction

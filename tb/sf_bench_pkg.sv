package sf_bench_pkg;

  int unsigned failures = 0;
  string first_failure = "";
  longint unsigned cycle = 0;
  bit stop_requested = 0;
  bit tracing = 0;
  logic [32:0] traced_line = '1;

  localparam int unsigned FAILURE_LIMIT = 12;

  function automatic void fail(string check, string detail);
    if (failures == 0) begin
      first_failure = check;
    end
    failures++;
    $display("CHECK FAIL %s cycle %0d time %0t: %s", check, cycle, $realtime, detail);
    if (failures >= FAILURE_LIMIT) begin
      stop_requested = 1;
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  function automatic void trace(logic [32:0] line, string text);
    if (tracing && (traced_line == '1 || traced_line == line)) begin
      $display("TRACE cycle %0d line %09h: %s", cycle, line, text);
    end
  endfunction

  class sf_random;
    local longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
      repeat (4) void'(next());
    endfunction

    function automatic longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function automatic int unsigned below(int unsigned limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function automatic int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function automatic bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function automatic logic [3:0] sectors();
      return 4'(range(1, 15));
    endfunction
  endclass

endpackage

package ccp_bench_pkg;

  int unsigned error_count = 0;
  int unsigned check_count = 0;
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  // xorshift64*, so that a run repeats exactly from its seed
  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low) return low;
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned per_mille);
    return (random32() % 1000) < per_mille;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[i*32 +: 32] = random32();
    return value;
  endfunction

  function automatic logic [63:0] random_mask();
    logic [63:0] mask = {random32(), random32()};
    if (mask == '0) mask[0] = 1'b1;
    return mask;
  endfunction

  // what the fabric side shows the mesh side's checks: sets with a fabric request open or orphaned, and lines of
  // which the port may record a fabric copy
  bit fabric_set_busy [256];
  bit fabric_copy_possible [logic [37:0]];
  logic [37:0] reads_accepted [$];

  bit trace_on = 0;
  logic [37:0] trace_line = '0;

  function automatic void trace(logic [37:0] line, string message);
    if (trace_on && line == trace_line) $display("TRACE %0.3f ns line %h: %s", $realtime, line, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == 40) $display("BENCH ERROR: further errors are counted only");
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition) fail(message);
  endfunction

endpackage

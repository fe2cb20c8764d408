// ---------------------------------------------------------------
// llr_credit_pool_tb.sv  Unit testbench of the shared credit pool
// ---------------------------------------------------------------
`timescale 1ns/1ps

module llr_credit_pool_tb;

  localparam PORTS          = 8;
  localparam LANES          = 4;
  localparam GRANT_MAX      = 16;
  localparam LATENCY_MAX    = 4;
  localparam SETTLE_CYCLES  = 40;
  localparam RESET_CYCLES   = 8;
  localparam WATCHDOG_NS    = 400000;
  localparam CAP_DEFAULT    = 1024;
  localparam RESERVE_DEFAULT = 32;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [159:0] crd_req = 160'd0;
  reg  [31:0]  xbc_ret = 32'd0;
  reg  [43:0]  pool_cap;
  reg  [7:0]   pool_reserve;
  wire [159:0] crd_gnt;
  wire [43:0]  pool_free;

  llr_credit_pool dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .crd_req      (crd_req),
    .crd_gnt      (crd_gnt),
    .xbc_ret      (xbc_ret),
    .pool_cap     (pool_cap),
    .pool_reserve (pool_reserve),
    .pool_free    (pool_free)
  );

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------
  // model: totals per port and VL
  // ---------------------------------------------------------------

  int requested [PORTS][LANES];
  int granted   [PORTS][LANES];
  int returned  [PORTS][LANES];
  int capacity  [LANES];
  int reserve;
  int errors;
  int cycle;
  int baseline  [PORTS][LANES];
  int last_grant_cycle [PORTS][LANES];
  int first_request_cycle [PORTS][LANES];
  int worst_latency;

  function automatic int outstanding(int port, int lane);
    return granted[port][lane] - returned[port][lane];
  endfunction

  function automatic int shared_size(int lane);
    int size;
    size = capacity[lane] - PORTS * reserve;
    return (size < 0) ? 0 : size;
  endfunction

  function automatic int shared_in_use(int lane);
    int sum;
    sum = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (outstanding(port, lane) > reserve) begin
        sum += outstanding(port, lane) - reserve;
      end
    end
    return sum;
  endfunction

  function automatic int free_reported(int lane);
    return int'(pool_free[11 * lane +: 11]);
  endfunction

  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic clear_model();
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        requested[port][lane]           = 0;
        granted[port][lane]             = 0;
        returned[port][lane]            = 0;
        baseline[port][lane]            = 0;
        last_grant_cycle[port][lane]    = -1;
        first_request_cycle[port][lane] = -1;
      end
    end
  endtask

  // ---------------------------------------------------------------
  // monitor: grants and invariants, once per cycle
  // ---------------------------------------------------------------

  always @(negedge clk) begin
    int amount;
    cycle++;
    if (rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          amount = int'(crd_gnt[20 * port + 5 * lane +: 5]);
          if (amount > GRANT_MAX) begin
            fail($sformatf("port %0d VL %0d granted %0d in one cycle", port, lane, amount));
          end
          if (amount > 0) begin
            granted[port][lane] += amount;
            last_grant_cycle[port][lane] = cycle;
            if (first_request_cycle[port][lane] >= 0) begin
              if (cycle - first_request_cycle[port][lane] > worst_latency) begin
                worst_latency = cycle - first_request_cycle[port][lane];
              end
              first_request_cycle[port][lane] = -1;
            end
          end
          if (granted[port][lane] > requested[port][lane]) begin
            fail($sformatf("port %0d VL %0d granted %0d of %0d requested", port, lane, granted[port][lane], requested[port][lane]));
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (shared_in_use(lane) > shared_size(lane)) begin
          fail($sformatf("VL %0d holds %0d shared entries of %0d", lane, shared_in_use(lane), shared_size(lane)));
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // stimulus, driven on the falling edge
  // ---------------------------------------------------------------

  task automatic set_config(input int cap0, input int cap1, input int cap2, input int cap3, input int reserve_value);
    capacity[0] = cap0;
    capacity[1] = cap1;
    capacity[2] = cap2;
    capacity[3] = cap3;
    reserve     = reserve_value;
    pool_cap     = {11'(cap3), 11'(cap2), 11'(cap1), 11'(cap0)};
    pool_reserve = 8'(reserve_value);
  endtask

  // one cycle of demand and returns; returns are counted by the model here
  task automatic drive(input int demand [PORTS][LANES], input bit give_back [PORTS][LANES]);
    @(negedge clk);
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        crd_req[20 * port + 5 * lane +: 5] = 5'(demand[port][lane]);
        xbc_ret[4 * port + lane]           = give_back[port][lane];
        requested[port][lane] += demand[port][lane];
        if (give_back[port][lane]) begin
          returned[port][lane]++;
        end
        if (demand[port][lane] > 0 && first_request_cycle[port][lane] < 0) begin
          first_request_cycle[port][lane] = cycle + 1;
        end
      end
    end
  endtask

  task automatic idle(input int cycles);
    int  demand    [PORTS][LANES];
    bit  give_back [PORTS][LANES];
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        demand[port][lane]    = 0;
        give_back[port][lane] = 1'b0;
      end
    end
    repeat (cycles) begin
      drive(demand, give_back);
    end
  endtask

  // request an amount for one port and VL, at most 16 a cycle
  task automatic request(input int port, input int lane, input int amount);
    int  demand    [PORTS][LANES];
    bit  give_back [PORTS][LANES];
    int  left;
    for (int other = 0; other < PORTS; other++) begin
      for (int vl = 0; vl < LANES; vl++) begin
        demand[other][vl]    = 0;
        give_back[other][vl] = 1'b0;
      end
    end
    left = amount;
    while (left > 0) begin
      demand[port][lane] = (left > GRANT_MAX) ? GRANT_MAX : left;
      left -= demand[port][lane];
      drive(demand, give_back);
    end
    demand[port][lane] = 0;
    drive(demand, give_back);
  endtask

  // return entries of one port and VL, one a cycle
  task automatic give_back_entries(input int port, input int lane, input int amount);
    int  demand    [PORTS][LANES];
    bit  give_back [PORTS][LANES];
    for (int other = 0; other < PORTS; other++) begin
      for (int vl = 0; vl < LANES; vl++) begin
        demand[other][vl]    = 0;
        give_back[other][vl] = 1'b0;
      end
    end
    repeat (amount) begin
      give_back[port][lane] = 1'b1;
      drive(demand, give_back);
    end
    give_back[port][lane] = 1'b0;
    drive(demand, give_back);
  endtask

  // return everything outstanding, every port and VL in parallel
  task automatic give_back_all();
    int  demand    [PORTS][LANES];
    bit  give_back [PORTS][LANES];
    bit  busy;
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        demand[port][lane] = 0;
      end
    end
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          give_back[port][lane] = outstanding(port, lane) > 0;
          busy |= give_back[port][lane];
        end
      end
      drive(demand, give_back);
    end
  endtask

  // grants since the case began
  function automatic int granted_in_case(int port, int lane);
    return granted[port][lane] - baseline[port][lane];
  endfunction

  task automatic begin_case();
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        baseline[port][lane] = granted[port][lane];
      end
    end
  endtask

  task automatic expect_granted(input int port, input int lane, input int amount, input string step);
    if (granted_in_case(port, lane) != amount) begin
      fail($sformatf("%s: port %0d VL %0d granted %0d, expected %0d", step, port, lane, granted_in_case(port, lane), amount));
    end
  endtask

  // return until every demand is granted and every entry is back
  task automatic drain(input string step);
    bit open;
    open = 1'b1;
    for (int round = 0; round < 60 && open; round++) begin
      give_back_all();
      idle(SETTLE_CYCLES);
      open = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (granted[port][lane] != requested[port][lane] || outstanding(port, lane) != 0) begin
            open = 1'b1;
          end
        end
      end
    end
    if (open) begin
      fail($sformatf("%s: demand left ungranted or entries outstanding after the drain", step));
    end
  endtask

  task automatic expect_free(input int lane, input int amount, input string step);
    if (free_reported(lane) != amount) begin
      fail($sformatf("%s: VL %0d shared free %0d, expected %0d", step, lane, free_reported(lane), amount));
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n   = 1'b0;
    crd_req = 160'd0;
    xbc_ret = 32'd0;
    repeat (RESET_CYCLES) @(negedge clk);
    clear_model();
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // cases
  // ---------------------------------------------------------------

  // Shared part empty: every port gets exactly its reserve, and a return
  // lets only that port take one more.
  task automatic case_reserve();
    set_config(8 * RESERVE_DEFAULT, CAP_DEFAULT, CAP_DEFAULT, CAP_DEFAULT, RESERVE_DEFAULT);
    idle(4);
    begin_case();
    for (int port = 0; port < PORTS; port++) begin
      request(port, 0, RESERVE_DEFAULT + 8);
    end
    idle(SETTLE_CYCLES);
    for (int port = 0; port < PORTS; port++) begin
      expect_granted(port, 0, RESERVE_DEFAULT, "reserve");
    end
    expect_free(0, 0, "reserve");
    give_back_entries(3, 0, 5);
    idle(SETTLE_CYCLES);
    for (int port = 0; port < PORTS; port++) begin
      expect_granted(port, 0, (port == 3) ? RESERVE_DEFAULT + 5 : RESERVE_DEFAULT, "reserve after return");
    end
    drain("reserve");
  endtask

  // One port takes its reserve and the whole shared part; the others then
  // get only their reserve until the first port returns entries, which
  // go round-robin to the ports still short.
  task automatic case_shared();
    int reserve_small;
    int spread_low;
    int spread_high;
    reserve_small = 4;
    set_config(CAP_DEFAULT, 100, CAP_DEFAULT, CAP_DEFAULT, reserve_small);
    idle(4);
    begin_case();
    request(0, 1, reserve_small + 100 - PORTS * reserve_small);
    idle(SETTLE_CYCLES);
    expect_granted(0, 1, reserve_small + 100 - PORTS * reserve_small, "shared, one port");
    expect_free(1, 0, "shared, one port");
    for (int port = 1; port < PORTS; port++) begin
      request(port, 1, 10);
    end
    idle(SETTLE_CYCLES);
    for (int port = 1; port < PORTS; port++) begin
      expect_granted(port, 1, reserve_small, "reserve beside a full shared part");
    end

    // round-robin: the ports still short differ by at most one turn
    for (int step = 0; step < 20; step++) begin
      give_back_entries(0, 1, 1);
      spread_low  = 1000;
      spread_high = 0;
      for (int port = 1; port < PORTS; port++) begin
        if (granted_in_case(port, 1) < spread_low) begin
          spread_low = granted_in_case(port, 1);
        end
        if (granted_in_case(port, 1) > spread_high) begin
          spread_high = granted_in_case(port, 1);
        end
      end
      if (spread_high - spread_low > 3) begin
        fail($sformatf("round-robin: grants of short ports range from %0d to %0d", spread_low, spread_high));
      end
    end
    give_back_entries(0, 1, 30);
    idle(SETTLE_CYCLES);
    for (int port = 1; port < PORTS; port++) begin
      expect_granted(port, 1, 10, "shortfall made up");
    end
    drain("shared");
  endtask

  // Every port asks at once with the pool covering all: one grant cycle for
  // all ports, full amounts, within the latency bound.
  task automatic case_same_cycle();
    int  demand    [PORTS][LANES];
    bit  give_back [PORTS][LANES];
    int  grant_cycle;
    set_config(CAP_DEFAULT, CAP_DEFAULT, CAP_DEFAULT, CAP_DEFAULT, RESERVE_DEFAULT);
    idle(4);
    begin_case();
    for (int port = 0; port < PORTS; port++) begin
      request(port, 3, RESERVE_DEFAULT);
    end
    idle(SETTLE_CYCLES);
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        demand[port][lane]    = (lane == 3) ? GRANT_MAX : 0;
        give_back[port][lane] = 1'b0;
      end
    end
    worst_latency = 0;
    drive(demand, give_back);
    for (int port = 0; port < PORTS; port++) begin
      demand[port][3] = 0;
    end
    drive(demand, give_back);
    idle(SETTLE_CYCLES);
    grant_cycle = last_grant_cycle[0][3];
    for (int port = 0; port < PORTS; port++) begin
      expect_granted(port, 3, RESERVE_DEFAULT + GRANT_MAX, "same cycle");
      if (last_grant_cycle[port][3] != grant_cycle) begin
        fail($sformatf("same cycle: port %0d granted in cycle %0d, port 0 in %0d", port, last_grant_cycle[port][3], grant_cycle));
      end
    end
    $display("worst grant latency %0d cycles", worst_latency);
    if (worst_latency > LATENCY_MAX) begin
      fail($sformatf("grant %0d cycles after demand", worst_latency));
    end
    expect_free(3, CAP_DEFAULT - PORTS * RESERVE_DEFAULT - PORTS * GRANT_MAX, "same cycle");

    // a full grant every cycle while the demand lasts
    request(2, 3, 8 * GRANT_MAX);
    idle(LATENCY_MAX);
    expect_granted(2, 3, RESERVE_DEFAULT + 9 * GRANT_MAX, "a grant every cycle");
    drain("same cycle");
  endtask

  // Random demand and returns on every VL, then a drain: every demand is
  // granted in the end and the pool is back at its capacity.
  task automatic case_random(input int cycles);
    int  demand    [PORTS][LANES];
    bit  give_back [PORTS][LANES];
    set_config(300, 400, CAP_DEFAULT, 2047, 20);
    idle(4);
    for (int step = 0; step < cycles; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          demand[port][lane]    = ($urandom_range(0, 5) == 0) ? $urandom_range(0, GRANT_MAX) : 0;
          give_back[port][lane] = (outstanding(port, lane) > 0) && ($urandom_range(0, 2) == 0);
        end
      end
      drive(demand, give_back);
    end
    drain("random");
    expect_free(0, 300 - PORTS * 20, "random, drained");
    expect_free(1, 400 - PORTS * 20, "random, drained");
    expect_free(2, CAP_DEFAULT - PORTS * 20, "random, drained");
    expect_free(3, 2047 - PORTS * 20, "random, drained");
  endtask

  // After every return the whole capacity can be granted again, no more.
  task automatic case_capacity(input string step);
    set_config(CAP_DEFAULT, CAP_DEFAULT, CAP_DEFAULT, CAP_DEFAULT, RESERVE_DEFAULT);
    idle(4);
    begin_case();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_free(lane, CAP_DEFAULT - PORTS * RESERVE_DEFAULT, step);
    end
    for (int port = 0; port < PORTS; port++) begin
      request(port, 2, CAP_DEFAULT / PORTS);
    end
    idle(SETTLE_CYCLES);
    for (int port = 0; port < PORTS; port++) begin
      expect_granted(port, 2, CAP_DEFAULT / PORTS, step);
    end
    expect_free(2, 0, step);
    request(5, 2, 1);
    idle(SETTLE_CYCLES);
    expect_granted(5, 2, CAP_DEFAULT / PORTS, {step, ", pool empty"});
    give_back_entries(1, 2, 1);
    idle(SETTLE_CYCLES);
    expect_granted(5, 2, CAP_DEFAULT / PORTS + 1, {step, ", after one return"});
    drain(step);
  endtask

  // A core reset in mid-traffic: the pool restarts at its capacity.
  task automatic case_reset();
    int  demand    [PORTS][LANES];
    bit  give_back [PORTS][LANES];
    for (int step = 0; step < 60; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          demand[port][lane]    = $urandom_range(0, GRANT_MAX);
          give_back[port][lane] = (outstanding(port, lane) > 0) && ($urandom_range(0, 3) == 0);
        end
      end
      drive(demand, give_back);
    end
    apply_reset();
    begin_case();
    idle(1);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (crd_gnt[20 * port + 5 * lane +: 5] != 5'd0) begin
          fail("grant in the first cycle after reset");
        end
      end
    end
    idle(SETTLE_CYCLES);
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (granted_in_case(port, lane) != 0) begin
          fail($sformatf("reset: port %0d VL %0d granted %0d for demand from before the reset", port, lane, granted_in_case(port, lane)));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // sequence
  // ---------------------------------------------------------------

  initial begin
    errors = 0;
    cycle  = 0;
    clear_model();
    set_config(CAP_DEFAULT, CAP_DEFAULT, CAP_DEFAULT, CAP_DEFAULT, RESERVE_DEFAULT);
    apply_reset();

    case_reserve();
    $display("case reserve done, errors %0d", errors);
    case_shared();
    $display("case shared done, errors %0d", errors);
    case_same_cycle();
    $display("case same cycle done, errors %0d", errors);
    case_random(3000);
    $display("case random done, errors %0d", errors);
    case_capacity("capacity after returns");
    $display("case capacity after returns done, errors %0d", errors);
    case_reset();
    case_capacity("capacity after reset");
    $display("case reset done, errors %0d", errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("credit pool bench failed");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog");
    $error("credit pool bench timed out");
    $finish;
  end

endmodule

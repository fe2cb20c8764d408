// ---------------------------------------------------------------
// llr_credit_pool_rules_tb.sv  Credit pool accounting under size writes
// ---------------------------------------------------------------
`timescale 1ns/1ps

module llr_credit_pool_rules_tb;

  localparam PORTS           = 8;
  localparam LANES           = 4;
  localparam GRANT_MAX       = 16;
  localparam RING            = 1024;
  localparam HISTORY         = 16;
  localparam QUIET_CYCLES    = 24;
  localparam RESET_CYCLES    = 8;
  localparam REPORT_LIMIT    = 8;
  localparam CAP_DEFAULT     = 1024;
  localparam RESERVE_DEFAULT = 32;
  localparam WINDOW_DEFAULT  = 128;
  localparam WATCHDOG_NS     = 2000000;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [159:0] crd_req = 160'd0;
  reg  [31:0]  xbc_ret = 32'd0;
  reg  [43:0]  pool_cap = {4{11'd1024}};
  reg  [7:0]   pool_reserve = 8'd32;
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
  // random numbers
  // ---------------------------------------------------------------

  int unsigned random_state = 32'h1234_5678;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------
  // model: credits out per port and VL, sizes in force
  // ---------------------------------------------------------------

  int requested [PORTS][LANES];
  int granted   [PORTS][LANES];
  int returned  [PORTS][LANES];
  int capacity  [LANES];
  int reserve;
  int capacity_history [HISTORY][LANES];
  int reserve_history  [HISTORY];
  int cycle;
  int latency;
  int quiet;
  int errors;
  int case_errors;
  string case_name;

  function automatic int outstanding(int port, int lane);
    return granted[port][lane] - returned[port][lane];
  endfunction

  function automatic int above(int amount, int limit);
    return (amount > limit) ? amount - limit : 0;
  endfunction

  function automatic int total_out(int lane);
    int sum = 0;
    for (int port = 0; port < PORTS; port++) sum += outstanding(port, lane);
    return sum;
  endfunction

  function automatic int shared_out(int lane, int reserve_value);
    int sum = 0;
    for (int port = 0; port < PORTS; port++) sum += above(outstanding(port, lane), reserve_value);
    return sum;
  endfunction

  // POOL_FREE as the interface gives it, before the clamp at 0
  function automatic int free_figure(int lane);
    return capacity[lane] - PORTS * reserve - shared_out(lane, reserve);
  endfunction

  // credits the rules still allow on a VL under the sizes in force
  function automatic int grant_allowance(int lane);
    int sum = 0;
    for (int port = 0; port < PORTS; port++) sum += above(reserve, outstanding(port, lane));
    sum += above(free_figure(lane), 0);
    return (sum < above(capacity[lane], total_out(lane))) ? sum : above(capacity[lane], total_out(lane));
  endfunction

  function automatic int free_reported(int lane);
    return int'(pool_free[11 * lane +: 11]);
  endfunction

  task automatic fail(input string text);
    case_errors++;
    errors++;
    if (case_errors <= REPORT_LIMIT) begin
      $display("ERROR case %s cycle %0d: %s", case_name, cycle, text);
    end
  endtask

  // ---------------------------------------------------------------
  // traffic: peers spend granted credits, ports refill, crossbar returns
  // ---------------------------------------------------------------

  bit active        [PORTS][LANES];
  bit held          [PORTS];
  int peer_credit   [PORTS][LANES];
  int demand_queue  [PORTS][LANES];
  int return_queue  [PORTS][LANES];
  int demand_ring   [PORTS][LANES][RING];
  int return_ring   [PORTS][LANES][RING];
  int scheduled;
  bit sending;
  bit returning;
  int send_percent;
  int last_percent;
  int loop_min;
  int loop_max;
  int demand_delay;
  int return_min;
  int return_max;
  int peak_total    [LANES];
  int peak_shared   [LANES];

  task automatic clear_model();
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        requested[port][lane]    = 0;
        granted[port][lane]      = 0;
        returned[port][lane]     = 0;
        active[port][lane]       = 1'b0;
        peer_credit[port][lane]  = 0;
        demand_queue[port][lane] = 0;
        return_queue[port][lane] = 0;
        for (int slot = 0; slot < RING; slot++) begin
          demand_ring[port][lane][slot] = 0;
          return_ring[port][lane][slot] = 0;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      peak_total[lane]  = 0;
      peak_shared[lane] = 0;
    end
    for (int port = 0; port < PORTS; port++) held[port] = 1'b0;
    scheduled = 0;
    sending   = 1'b0;
    returning = 1'b1;
  endtask

  task automatic set_traffic(input int percent, input int loop_low, input int loop_high,
                             input int return_low, input int return_high);
    send_percent = percent;
    last_percent = percent;
    loop_min     = loop_low;
    loop_max     = loop_high;
    demand_delay = 2;
    return_min   = return_low;
    return_max   = return_high;
  endtask

  // a link comes up and asks for its window
  task automatic open_window(input int port, input int lane, input int window);
    active[port][lane]        = 1'b1;
    demand_queue[port][lane] += window;
  endtask

  // ---------------------------------------------------------------
  // monitor: grants against the rules, once per cycle
  // ---------------------------------------------------------------

  // A size write reaches the arbiter's rounds in flight, so a grant up to the
  // measured latency after a write may follow either the old or the new sizes.
  // POOL_CAP and POOL_RESERVE are registers of their own, written in
  // separate accesses, and the bench writes them in one cycle: any
  // POOL_CAP and any POOL_RESERVE of that span may then go together.
  function automatic bit grants_legal(int lane, int cap_value, int reserve_value,
                                      int prior [PORTS], int after [PORTS]);
    int shared_before = 0;
    int shared_after  = 0;
    int total_before  = 0;
    int total_after   = 0;
    for (int port = 0; port < PORTS; port++) begin
      shared_before += above(prior[port], reserve_value);
      shared_after  += above(after[port], reserve_value);
      total_before  += prior[port];
      total_after   += after[port];
    end
    if (shared_after > shared_before && shared_after > cap_value - PORTS * reserve_value) return 1'b0;
    if (total_after > total_before && total_after > cap_value) return 1'b0;
    return 1'b1;
  endfunction

  task automatic monitor();
    int  amount [PORTS];
    int  prior [PORTS];
    int  after  [PORTS];
    bit  any;
    bit  legal;
    int  slot;
    int  reserve_slot;
    int  window;
    string note;
    window = (latency > HISTORY - 2) ? HISTORY - 2 : latency;
    for (int lane = 0; lane < LANES; lane++) begin
      any = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        amount[port] = int'(crd_gnt[20 * port + 5 * lane +: 5]);
        prior[port] = outstanding(port, lane);
        after[port]  = prior[port] + amount[port];
        if (amount[port] > GRANT_MAX) begin
          fail($sformatf("port %0d VL %0d granted %0d in one cycle", port, lane, amount[port]));
        end
        if (granted[port][lane] + amount[port] > requested[port][lane]) begin
          fail($sformatf("port %0d VL %0d granted %0d of %0d requested", port, lane,
                         granted[port][lane] + amount[port], requested[port][lane]));
        end
        any |= amount[port] > 0;
      end
      if (any) begin
        legal = 1'b0;
        for (int age = 0; age <= window; age++) begin
          slot = (cycle - 1 - age + HISTORY) % HISTORY;
          for (int reserve_age = 0; reserve_age <= window; reserve_age++) begin
            reserve_slot = (cycle - 1 - reserve_age + HISTORY) % HISTORY;
            legal |= grants_legal(lane, capacity_history[slot][lane], reserve_history[reserve_slot], prior, after);
          end
        end
        if (!legal) begin
          note = (capacity[lane] < PORTS * reserve) ? ", POOL_CAP under 8 x POOL_RESERVE" : "";
          fail($sformatf("VL %0d grant %0p takes credits out %0d -> %0d, shared %0d -> %0d of %0d (POOL_CAP %0d, POOL_RESERVE %0d%s)",
                         lane, amount, total_out(lane), total_out(lane) + amount.sum(),
                         shared_out(lane, reserve), shared_out_after(after, reserve),
                         capacity[lane] - PORTS * reserve, capacity[lane], reserve, note));
        end
        for (int port = 0; port < PORTS; port++) begin
          granted[port][lane]     += amount[port];
          peer_credit[port][lane] += amount[port];
        end
        quiet = 0;
      end
      if (total_out(lane) > peak_total[lane]) peak_total[lane] = total_out(lane);
      if (shared_out(lane, reserve) > peak_shared[lane]) peak_shared[lane] = shared_out(lane, reserve);
    end
  endtask

  function automatic int shared_out_after(int after [PORTS], int reserve_value);
    int sum = 0;
    for (int port = 0; port < PORTS; port++) sum += above(after[port], reserve_value);
    return sum;
  endfunction

  // ---------------------------------------------------------------
  // stimulus, driven on the falling edge
  // ---------------------------------------------------------------

  task automatic drive();
    int  now;
    int  loop_delay;
    int  return_delay;
    int  amount;
    bit  send;
    bit  give;
    bit  busy;
    now  = cycle % RING;
    busy = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) begin

        // events due
        demand_queue[port][lane] += demand_ring[port][lane][now];
        return_queue[port][lane] += return_ring[port][lane][now];
        scheduled -= demand_ring[port][lane][now] + return_ring[port][lane][now];
        demand_ring[port][lane][now] = 0;
        return_ring[port][lane][now] = 0;

        // peer sends a flit on a credit it holds
        send = 1'b0;
        if (sending && active[port][lane] && !held[port] && peer_credit[port][lane] > 0) begin
          send = random_range(0, 99) < ((port == PORTS - 1) ? last_percent : send_percent);
        end
        if (send) begin
          peer_credit[port][lane]--;
          loop_delay   = random_range(loop_min, loop_max);
          return_delay = random_range(return_min, return_max);
          demand_ring[port][lane][(cycle + loop_delay + demand_delay) % RING]++;
          return_ring[port][lane][(cycle + loop_delay + demand_delay + return_delay) % RING]++;
          scheduled += 2;
        end

        // refill request, at most 16 a cycle
        amount = (demand_queue[port][lane] > GRANT_MAX) ? GRANT_MAX : demand_queue[port][lane];
        demand_queue[port][lane] -= amount;
        requested[port][lane]    += amount;
        crd_req[20 * port + 5 * lane +: 5] = 5'(amount);

        // One return a cycle per port and VL. It counts from the cycle it is
        // driven, before the pool can see it, which only makes the grant
        // checks stricter on the bench's side.
        give = returning && !held[port] && return_queue[port][lane] > 0;
        if (give) begin
          return_queue[port][lane]--;
          returned[port][lane]++;
        end
        xbc_ret[4 * port + lane] = give;
        busy |= (amount > 0) || give;
      end
    end
    quiet = busy ? 0 : quiet + 1;
    capacity_history[cycle % HISTORY] = capacity;
    reserve_history[cycle % HISTORY]  = reserve;
  endtask

  // The model runs in this one process on the falling edge. Stimulus tasks
  // wait for its event and change only what the next cycle uses.
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    if (rst_n) monitor();
    drive();
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run(input int cycles);
    repeat (cycles) tick();
  endtask

  // values in force at the unit's inputs from the next rising edge
  task automatic write_sizes(input int cap0, input int cap1, input int cap2, input int cap3,
                             input int reserve_value);
    capacity[0]  = cap0;
    capacity[1]  = cap1;
    capacity[2]  = cap2;
    capacity[3]  = cap3;
    reserve      = reserve_value;
    pool_cap     = {11'(cap3), 11'(cap2), 11'(cap1), 11'(cap0)};
    pool_reserve = 8'(reserve_value);
    capacity_history[cycle % HISTORY] = capacity;
    reserve_history[cycle % HISTORY]  = reserve;
    quiet = 0;
  endtask

  task automatic write_reserve(input int reserve_value);
    write_sizes(capacity[0], capacity[1], capacity[2], capacity[3], reserve_value);
  endtask

  task automatic apply_reset(input int cap_value, input int reserve_value);
    tick();
    rst_n = 1'b0;
    clear_model();
    write_sizes(cap_value, cap_value, cap_value, cap_value, reserve_value);
    for (int age = 0; age < HISTORY; age++) begin
      capacity_history[age] = capacity;
      reserve_history[age]  = reserve;
    end
    run(RESET_CYCLES);
    rst_n = 1'b1;
    run(4);
  endtask

  // ---------------------------------------------------------------
  // rest: no request waiting in the ports or in flight, no event due
  // ---------------------------------------------------------------

  task automatic wait_rest(input int limit, input string step);
    int waited = 0;
    while ((quiet < QUIET_CYCLES || scheduled > 0 || (returning && pending_returns() > 0)) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s: no rest within %0d cycles", step, limit));
  endtask

  function automatic int pending_returns();
    int sum = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) sum += held[port] ? 0 : return_queue[port][lane];
    end
    return sum;
  endfunction

  // POOL_FREE and waiting demand at rest, against the credits out
  task automatic check_rest(input string step);
    int figure;
    int expected;
    for (int lane = 0; lane < LANES; lane++) begin
      figure   = free_figure(lane);
      expected = (figure < 0) ? 0 : figure;
      if (free_reported(lane) != expected) begin
        fail($sformatf("%s: VL %0d POOL_FREE %0d, expected %0d (out %0d, shared out %0d, POOL_CAP %0d, POOL_RESERVE %0d)",
                       step, lane, free_reported(lane), expected, total_out(lane), shared_out(lane, reserve),
                       capacity[lane], reserve));
      end
      for (int port = 0; port < PORTS; port++) begin
        if (requested[port][lane] > granted[port][lane]) begin
          if (outstanding(port, lane) < reserve && total_out(lane) < capacity[lane]) begin
            fail($sformatf("%s: port %0d VL %0d waits for %0d with %0d out, under its reserve of %0d, VL out %0d of %0d",
                           step, port, lane, requested[port][lane] - granted[port][lane],
                           outstanding(port, lane), reserve, total_out(lane), capacity[lane]));
          end else if (figure > 0) begin
            fail($sformatf("%s: port %0d VL %0d waits for %0d while %0d shared entries are free",
                           step, port, lane, requested[port][lane] - granted[port][lane], figure));
          end
        end
      end
    end
  endtask

  task automatic begin_case(input string name);
    case_name   = name;
    case_errors = 0;
  endtask

  task automatic end_case(input string figures);
    $display("CASE %s: %s, %0d errors, %s", case_name, (case_errors == 0) ? "PASS" : "FAIL", case_errors, figures);
  endtask

  // ---------------------------------------------------------------
  // latency: one credit with the pool empty
  // ---------------------------------------------------------------

  task automatic measure_latency();
    int start;
    begin_case("latency");
    apply_reset(CAP_DEFAULT, RESERVE_DEFAULT);
    latency = HISTORY - 2;
    demand_queue[0][0] = 1;
    tick();
    start = cycle;
    while (granted[0][0] == 0 && cycle - start < 64) tick();
    latency = cycle - start;
    if (granted[0][0] != 1) fail("no grant of one credit within 64 cycles");
    if (latency > HISTORY - 2) fail($sformatf("latency %0d over the size history", latency));
    wait_rest(200, "latency");
    check_rest("latency");
    end_case($sformatf("grant %0d cycles after the request", latency));
  endtask

  // ---------------------------------------------------------------
  // cases
  // ---------------------------------------------------------------

  // every port on every VL, window 128, returns 100 to 400 cycles late
  task automatic start_full_traffic(input int window);
    set_traffic(62, 30, 60, 100, 400);
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++) open_window(port, lane, window);
    end
    sending = 1'b1;
  endtask

  // run until every VL has its pool nearly taken and every port below
  // the given one waits
  task automatic run_until_dry(input int limit, input int ports);
    bit dry = 1'b0;
    int waited = 0;
    while (!dry && waited < limit) begin
      run(10);
      waited += 10;
      dry = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (total_out(lane) < capacity[lane] - 24) dry = 1'b0;
        for (int port = 0; port < ports; port++) begin
          if (requested[port][lane] + demand_queue[port][lane] <= granted[port][lane]) dry = 1'b0;
        end
      end
    end
    if (!dry) fail($sformatf("pool not dry after %0d cycles", limit));
  endtask

  function automatic string out_list();
    string text = "";
    for (int lane = 0; lane < LANES; lane++) text = {text, $sformatf(" %0d", total_out(lane))};
    return text;
  endfunction

  // Returns stop with the pool dry, then POOL_RESERVE or POOL_CAP changes.
  // The grants after the write must stay within what the new sizes leave,
  // and the credits out within the larger of POOL_CAP and their count once
  // the write has reached the rounds. Traffic can run on at the dry pool
  // first, which spreads the holdings unevenly. Port 7 can get a smaller
  // window and a peer that sends rarely. With idle holders, the
  // ports that hold more than the new reserve then keep their credits and
  // their returns, while the others get their returns back and go on
  // sending, so only they can bring the credits out below POOL_CAP.
  task automatic size_write_case(input string name, input int reserve_first, input int reserve_next,
                                 input int cap_next, input int window, input int window_last,
                                 input int settle, input bit idle_holders);
    int base      [LANES];
    int allowance [LANES];
    int extra     [LANES];
    int out_write [LANES];
    int out_taken [LANES];
    int limit     [LANES];
    int held_ports;
    string figures;
    begin_case(name);
    apply_reset(CAP_DEFAULT, reserve_first);
    start_full_traffic(window);
    for (int lane = 0; lane < LANES; lane++) demand_queue[PORTS - 1][lane] += window_last - window;
    last_percent = (window_last < window) ? 5 : send_percent;
    run_until_dry(6000, (window_last < window) ? PORTS - 1 : PORTS);
    run(settle + random_range(0, 20));
    returning = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      out_write[lane]  = total_out(lane);
      peak_total[lane] = 0;
    end
    figures = "VL0 held";
    for (int port = 0; port < PORTS; port++) figures = {figures, $sformatf(" %0d", outstanding(port, 0))};
    figures = {figures, "; "};
    write_sizes(cap_next, cap_next, cap_next, cap_next, reserve_next);
    run(latency + 1);
    for (int lane = 0; lane < LANES; lane++) begin
      allowance[lane]  = grant_allowance(lane);
      out_taken[lane]  = total_out(lane);
      peak_total[lane] = 0;
      base[lane]       = 0;
      for (int port = 0; port < PORTS; port++) base[lane] += granted[port][lane];
    end
    run(1000);
    wait_rest(3000, "after the write");
    for (int lane = 0; lane < LANES; lane++) begin
      extra[lane] = -base[lane];
      for (int port = 0; port < PORTS; port++) extra[lane] += granted[port][lane];
      limit[lane] = (out_taken[lane] > cap_next) ? out_taken[lane] : cap_next;
      if (extra[lane] > allowance[lane]) begin
        fail($sformatf("VL %0d granted %0d after the write, the new sizes leave %0d", lane, extra[lane], allowance[lane]));
      end
      if (peak_total[lane] > limit[lane]) begin
        fail($sformatf("VL %0d credits out reached %0d, over %0d", lane, peak_total[lane], limit[lane]));
      end
      figures = {figures, $sformatf("VL%0d out %0d at the write, +%0d granted (allowed %0d), peak %0d; ",
                                    lane, out_write[lane], extra[lane], allowance[lane], peak_total[lane])};
    end
    check_rest("rest after the write");

    // returns come back, to the ports under the new reserve only with idle holders
    held_ports = 0;
    for (int port = 0; port < PORTS; port++) begin
      held[port] = idle_holders && outstanding(port, 0) > reserve_next;
      held_ports += held[port];
    end
    returning = 1'b1;
    if (idle_holders) begin
      run(1500);
      sending = 1'b0;
      wait_rest(3000, "returns to the ports under the reserve");
      check_rest("rest with idle holders");
      figures = {figures, $sformatf("%0d idle holders, out then%s; ", held_ports, out_list())};
      for (int port = 0; port < PORTS; port++) held[port] = 1'b0;
    end
    sending = 1'b0;
    wait_rest(3000, "returns after the write");
    check_rest("rest after the returns");
    end_case(figures);
  endtask

  // POOL_RESERVE raised under traffic, then set back to 32
  task automatic raise_lower_case();
    int raised;
    bit above_all = 1'b1;
    string figures;
    begin_case("raise-lower");
    apply_reset(CAP_DEFAULT, RESERVE_DEFAULT);
    start_full_traffic(WINDOW_DEFAULT);
    run_until_dry(6000, PORTS);
    raised = random_range(60, 99);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < PORTS; port++) above_all &= outstanding(port, lane) >= raised;
    end
    write_reserve(raised);
    run(1500);
    write_reserve(RESERVE_DEFAULT);
    run(latency + 1);
    for (int lane = 0; lane < LANES; lane++) peak_shared[lane] = shared_out(lane, reserve);
    run(2500);
    sending = 1'b0;
    wait_rest(3000, "raise-lower");
    figures = $sformatf("raised to %0d, every port at or above it at the raise %0d;", raised, above_all);
    for (int lane = 0; lane < LANES; lane++) begin
      if (above_all && peak_shared[lane] > CAP_DEFAULT - PORTS * RESERVE_DEFAULT) begin
        fail($sformatf("VL %0d shared out reached %0d after the lowering, over %0d", lane, peak_shared[lane],
                       CAP_DEFAULT - PORTS * RESERVE_DEFAULT));
      end
      figures = {figures, $sformatf(" VL%0d peak shared %0d, POOL_FREE %0d at rest;", lane, peak_shared[lane], free_reported(lane))};
    end
    check_rest("rest after raise and lowering");
    end_case(figures);
  endtask

  // Defaults, traffic with returns and no size write, then rest
  task automatic steady_case();
    string figures;
    begin_case("steady");
    apply_reset(CAP_DEFAULT, RESERVE_DEFAULT);
    start_full_traffic(WINDOW_DEFAULT);
    run_until_dry(6000, PORTS);
    run(3000);
    figures = $sformatf("out under traffic%s;", out_list());
    sending = 1'b0;
    wait_rest(3000, "steady");
    check_rest("steady rest");
    end_case({figures, $sformatf(" at rest%s", out_list())});
  endtask

  // One port bursts on VL 0 holding its reserve and no more at rest, with
  // each return 0 to 4 cycles after the refill request of its flit, so it
  // lands inside the arbiter's latency or just after the grant. Other ports
  // hold their windows.
  int race_rests [5];
  int race_wrong [5];

  task automatic race_runs(input string step, input int cap_value, input int reserve_value,
                           input int window_other, input int others, input int rests);
    int errors_before;
    string label;
    apply_reset(CAP_DEFAULT, reserve_value);
    write_sizes(cap_value, CAP_DEFAULT, CAP_DEFAULT, CAP_DEFAULT, reserve_value);
    run(2);
    open_window(0, 0, reserve_value);
    for (int port = 1; port <= others; port++) open_window(port, 0, window_other);
    wait_rest(400, step);
    for (int rest = 0; rest < rests; rest++) begin
      errors_before = case_errors;
      set_traffic(random_range(40, 100), 10, 30, 0, 0);
      return_min = random_range(0, 4);
      return_max = return_min;
      sending = 1'b1;
      run(random_range(120, 240));
      sending = 1'b0;
      run(300);
      wait_rest(400, step);
      label = $sformatf("%s rest %0d, returns +%0d", step, rest, return_min);
      check_rest(label);
      if (outstanding(0, 0) != reserve_value) begin
        fail($sformatf("%s: port 0 holds %0d, its window is %0d", label, outstanding(0, 0), reserve_value));
      end
      for (int port = 1; port <= others; port++) begin
        if (outstanding(port, 0) != window_other) begin
          fail($sformatf("%s: port %0d holds %0d of its window %0d", label, port, outstanding(port, 0), window_other));
        end
      end
      race_rests[return_min]++;
      if (case_errors != errors_before) race_wrong[return_min]++;
    end
  endtask

  task automatic race_case(input int part);
    race_rests = '{0, 0, 0, 0, 0};
    race_wrong = '{0, 0, 0, 0, 0};
    if (part == 0) begin
      begin_case("race, reserve 32");
      race_runs("reserve 32", CAP_DEFAULT, RESERVE_DEFAULT, 0, 0, 80);
    end else if (part == 1) begin
      begin_case("race, shared part 2 to 7");
      for (int surplus = 2; surplus <= 7; surplus++) begin
        race_runs($sformatf("POOL_CAP %0d", PORTS * RESERVE_DEFAULT + surplus), PORTS * RESERVE_DEFAULT + surplus,
                  RESERVE_DEFAULT, RESERVE_DEFAULT + surplus, 1, 12);
      end
    end else begin
      begin_case("race, reserve 255");
      race_runs("POOL_CAP 2047", 2047, 255, 255, PORTS - 1, 20);
    end
    end_case($sformatf("wrong rests by return delay +0 to +4: %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                       race_wrong[0], race_rests[0], race_wrong[1], race_rests[1], race_wrong[2], race_rests[2],
                       race_wrong[3], race_rests[3], race_wrong[4], race_rests[4]));
  endtask

  // Random windows, traffic and size writes. With writes at reset the sizes
  // never change with credits out, and with no reserve every return frees a
  // shared entry.
  task automatic random_case(input string name, input int phases, input bit writes_at_reset,
                             input bit no_reserve);
    int choice;
    int rests = 0;
    int writes = 0;
    begin_case(name);
    for (int phase = 0; phase < phases; phase++) begin
      if (phase == 0 || (writes_at_reset && phase % 6 == 0)) begin
        apply_reset(CAP_DEFAULT, RESERVE_DEFAULT);
        random_sizes();
        if (no_reserve) write_reserve(0);
        writes++;
        for (int port = 0; port < PORTS; port++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (random_range(0, 3) != 0) open_window(port, lane, random_range(1, 255));
          end
        end
      end
      set_traffic(random_range(10, 100), 1, 20, 0, 0);
      loop_min   = random_range(1, 20);
      loop_max   = random_range(20, 80);
      return_min = random_range(0, 50);
      return_max = return_min + random_range(0, 300);
      sending    = 1'b1;
      returning  = random_range(0, 4) != 0;
      choice     = random_range(200, 900);
      for (int step = 0; step < choice; step++) begin
        tick();
        if (!writes_at_reset && random_range(0, 299) == 0) begin
          random_sizes();
          writes++;
        end
      end
      if (random_range(0, 2) == 0) begin
        sending   = 1'b0;
        returning = 1'b1;
        wait_rest(3000, "random");
        check_rest($sformatf("random rest %0d", rests));
        rests++;
      end
    end
    sending   = 1'b0;
    returning = 1'b1;
    wait_rest(3000, "random");
    check_rest("random, last rest");
    end_case($sformatf("%0d size writes, %0d rests checked", writes, rests + 1));
  endtask

  task automatic random_sizes();
    int caps [LANES];
    int reserve_value;
    int pick;
    // edges and legal sizes mostly, POOL_CAP under 8 x POOL_RESERVE at times
    pick = random_range(0, 9);
    if (pick == 0)     reserve_value = 0;
    else if (pick == 1) reserve_value = 255;
    else if (pick < 6) reserve_value = random_range(0, 64);
    else               reserve_value = random_range(0, 255);
    for (int lane = 0; lane < LANES; lane++) begin
      pick = random_range(0, 19);
      if (pick == 0)      caps[lane] = 2047;
      else if (pick == 1) caps[lane] = PORTS * reserve_value;
      else if (pick == 2) caps[lane] = 0;
      else if (pick == 3) caps[lane] = random_range(0, 2047);
      else                caps[lane] = PORTS * reserve_value + random_range(0, 2047 - PORTS * reserve_value);
    end
    write_sizes(caps[0], caps[1], caps[2], caps[3], reserve_value);
  endtask

  // ---------------------------------------------------------------
  // sequence
  // ---------------------------------------------------------------

  function automatic bit selected(string list, string name);
    string item = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (item == name || item == "all") return 1'b1;
        item = "";
      end else begin
        item = {item, list.substr(index, index)};
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string       cases;
    int unsigned seed;
    errors = 0;
    cycle  = 0;
    quiet  = 0;
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("CASES=%s", cases)) cases = "all";

    measure_latency();
    if (selected(cases, "steady"))      steady_case();
    if (selected(cases, "raise"))       size_write_case("A, reserve raised", RESERVE_DEFAULT, 100, CAP_DEFAULT,
                                                        WINDOW_DEFAULT, WINDOW_DEFAULT, 0, 1'b0);
    if (selected(cases, "lower"))       size_write_case("B, reserve lowered", 100, RESERVE_DEFAULT, CAP_DEFAULT,
                                                        WINDOW_DEFAULT, WINDOW_DEFAULT, 0, 1'b0);
    if (selected(cases, "raise-full"))  size_write_case("C, reserve raised to POOL_CAP / 8, uneven holdings",
                                                        RESERVE_DEFAULT, CAP_DEFAULT / PORTS, CAP_DEFAULT,
                                                        255, 255, 2000, 1'b0);
    if (selected(cases, "cap-cut"))     size_write_case("D, POOL_CAP cut, port 7 under its reserve",
                                                        RESERVE_DEFAULT, RESERVE_DEFAULT, 900, 255, 8, 2000, 1'b0);
    if (selected(cases, "idle"))        size_write_case("E, reserve raised, idle holders of shared entries",
                                                        RESERVE_DEFAULT, CAP_DEFAULT / PORTS, CAP_DEFAULT,
                                                        255, 255, 2000, 1'b1);
    if (selected(cases, "raise-lower")) raise_lower_case();
    if (selected(cases, "race"))        race_case(0);
    if (selected(cases, "race"))        race_case(1);
    if (selected(cases, "race"))        race_case(2);
    if (selected(cases, "random-clean")) random_case("random, no reserve, writes at reset", 36, 1'b1, 1'b1);
    if (selected(cases, "random-reset")) random_case("random, writes at reset", 36, 1'b1, 1'b0);
    if (selected(cases, "random"))       random_case("random", 60, 1'b0, 1'b0);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "credit pool rules bench failed");
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog");
    $fatal(1, "credit pool rules bench timed out");
  end

endmodule

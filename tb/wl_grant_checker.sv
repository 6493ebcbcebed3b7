`timescale 1ns/1ps

module wl_grant_checker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         link_up,
    input  logic         abort,
    input  logic [9:0]   request,
    input  logic [69:0]  request_credits,
    input  logic         grant,
    input  logic [3:0]   grant_class,
    input  logic         tx_valid,
    input  logic         tx_ready,
    input  logic [127:0] tx_data,
    input  logic         tx_eop
);

  localparam int HIGH = 0;
  localparam int LOW = 1;
  localparam int UNKNOWN = -1;
  localparam int MAX_STATES = 64;
  // a table or limit write takes effect a few cycles after the command word is taken
  localparam int SETTLE_CYCLES = 24;
  // the walk may act on a request up to this many cycles old
  localparam int WALK_MARGIN_CYCLES = 10;
  // a class that asked in every one of these cycles, and was not granted in them, was available
  localparam int STEADY_CYCLES = 6;

  // settings, written by the testbench
  real period_ns = 0.941;
  real lane_period_ns = 1.241;

  // results
  int error_count = 0;
  int data_grants = 0;
  int walk_grants = 0;
  int walk_checked = 0;
  int round_robin_grants = 0;
  int limit_decisions = 0;
  int deadline_grants = 0;
  int fc_packets = 0;
  int fc_ignored = 0;
  int resyncs = 0;
  int settle_grants = 0;

  // core cycles, counted on the same edge as the testbench's count
  int cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("%t ns  BENCH ERROR: grant checker, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // tables as decoded from the configuration commands on the transmit stream

  logic [27:0] rows [2][32];
  logic [1:0] rows_bad [2][32];
  bit table_valid [2];
  int end_row [2];
  int high_limit = 0;
  int entry_count [2];
  int entry_vl [2][64];
  int entry_weight [2][64];
  bit entry_ok [2][64];
  bit in_table [2][8];
  real settle_until = 0.0;
  // VLs that the tables named before the writes of the settling time, or every VL while the walk
  // was still in round robin
  bit settle_vls [8];

  function automatic void build_entries(int t);
    entry_count[t] = 0;
    for (int v = 0; v < 8; v++) in_table[t][v] = 1'b0;
    if (!table_valid[t]) return;
    for (int r = 0; r <= end_row[t]; r++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [13:0] entry;
        int index;
        entry = slot == 0 ? rows[t][r][13:0] : rows[t][r][27:14];
        if (slot == 1 && rows[t][r][12]) continue;
        index = entry_count[t];
        entry_vl[t][index] = entry[11:8];
        entry_weight[t][index] = entry[7:0];
        entry_ok[t][index] = entry[7:0] != 0 && entry[11:8] <= 7 && !rows_bad[t][r][slot];
        if (entry_ok[t][index]) in_table[t][entry[11:8]] = 1'b1;
        entry_count[t]++;
      end
    end
  endfunction

  function automatic void settle_start();
    if ($realtime >= settle_until) for (int v = 0; v < 8; v++) settle_vls[v] = 1'b0;
    for (int v = 0; v < 8; v++) settle_vls[v] |= !table_valid[LOW] || in_table[HIGH][v] || in_table[LOW][v];
    settle_until = $realtime + SETTLE_CYCLES * period_ns;
  endfunction

  function automatic void decode_command(logic [127:0] word);
    int command;
    int address;
    command = word[127:124];
    address = word[123:112];
    if (command == 1 && address == 12'h002) begin
      settle_start();
      high_limit = word[7:0];
    end else if ((command == 2 || command == 3) && address < 32) begin
      int t;
      t = command == 2 ? HIGH : LOW;
      settle_start();
      rows[t][address] = word[27:0];
      rows_bad[t][address] = word[29:28];
      if (word[12] || word[26]) begin
        table_valid[t] = 1'b1;
        end_row[t] = address;
      end
      build_entries(t);
    end
  endfunction

  // credit view: every flow-control packet that reached the receive pins, in order

  typedef struct {
    real arrival;
    real deadline;
    int fccl;
    bit certain;
    bit changes;
  } fc_record_t;

  fc_record_t fc_records [8][$];
  int granted [8];
  real link_up_time = 0.0;
  real last_rise = 0.0;

  always @(posedge clk) last_rise = $realtime;

  // the last sampling edge at which the grant may still come from the old limit. The lane word
  // driven on a falling lane clock edge is in the deskew FIFO with its write pointer 2.5 lane
  // cycles later. The first rising core edge after that takes the pointer into the synchronizer,
  // and the pop is two edges later (cycle 1 of the specification's 8). The eligibility register
  // is loaded by cycle 8, the grant register one edge later, and the testbench samples half a
  // cycle after that. An edge within 3 ps of the pointer write counts as missing it.
  function automatic real fc_deadline(real arrival);
    longint write_ps;
    longint period_ps;
    longint rise_ps;
    longint capture_ps;
    write_ps = longint'((arrival + 2.5 * lane_period_ns) * 1000.0);
    period_ps = longint'(period_ns * 1000.0);
    rise_ps = longint'(last_rise * 1000.0) - 100 * period_ps;
    capture_ps = rise_ps + ((write_ps + 3 - rise_ps) / period_ps + 1) * period_ps;
    return capture_ps / 1000.0 + 10.5 * period_ns;
  endfunction

  function automatic void fc_arrived(int vl, int op, int fccl, bit good, real arrival);
    fc_record_t record;
    if (!good || op > 1 || vl > 7) begin
      fc_ignored++;
      return;
    end
    fc_packets++;
    record.arrival = arrival;
    record.deadline = fc_deadline(arrival);
    record.fccl = fccl;
    record.certain = link_up && arrival >= link_up_time + 2.0;
    record.changes = fc_records[vl].size() == 0 || fc_records[vl][fc_records[vl].size() - 1].fccl != fccl;
    fc_records[vl].push_back(record);
  endfunction

  function automatic bit credit_ok(int limit, int used, int credits);
    return ((limit - (used + credits)) & 12'hFFF) <= 2048;
  endfunction

  // the limits the arbiter may be using at time now are those of the last packet past its bound,
  // or none before it, and of every later packet that has reached the pins
  function automatic void credit_view(int vl, int credits, real now, output bit sure, output bit maybe);
    int base;
    base = -1;
    foreach (fc_records[vl][i]) if (fc_records[vl][i].certain && fc_records[vl][i].deadline <= now) base = i;
    while (base > 0) begin
      void'(fc_records[vl].pop_front());
      base--;
    end
    sure = base == 0;
    maybe = 1'b0;
    foreach (fc_records[vl][i]) begin
      if (i == base || fc_records[vl][i].arrival < now) begin
        bit ok;
        ok = credit_ok(fc_records[vl][i].fccl, granted[vl], credits);
        sure = sure && ok;
        maybe = maybe || ok;
      end
    end
  endfunction

  function automatic bit credit_sure(int vl, int credits, real now);
    bit sure;
    bit maybe;
    credit_view(vl, credits, now, sure, maybe);
    return sure;
  endfunction

  function automatic bit credit_maybe(int vl, int credits, real now);
    bit sure;
    bit maybe;
    credit_view(vl, credits, now, sure, maybe);
    return maybe;
  endfunction

  // a packet that changed the VL's limit reached its bound in the last three cycles
  function automatic bit near_deadline(int vl, real now);
    foreach (fc_records[vl][i]) begin
      real deadline;
      deadline = fc_records[vl][i].deadline;
      if (fc_records[vl][i].changes && deadline <= now && deadline > now - 3.0 * period_ns) return 1'b1;
    end
    return 1'b0;
  endfunction

  // request history

  real last_low [10];
  real last_grant [10];
  real last_absent [8];
  real last_high_idle = 0.0;
  real last_data_grant = 0.0;
  real link_steady_from = 0.0;
  int round_robin_last = 7;

  function automatic bit steady(int c, real now);
    real window;
    window = now - STEADY_CYCLES * period_ns - 0.1;
    return last_low[c] < window && last_grant[c] < window && (c == 9 || link_steady_from < window);
  endfunction

  // a data VL that the arbiter must have seen as available
  function automatic bit available(int vl, int credits, real now);
    return steady(vl, now) && credit_sure(vl, credits, now);
  endfunction

  function automatic bit absent_since(int vl, real from);
    return last_absent[vl] >= from;
  endfunction

  // walk hypotheses

  typedef struct {
    int position [2];
    int remaining [2];
    int count;
    real since [2];
  } walk_state_t;

  walk_state_t states [$];
  walk_state_t next_states [$];

  function automatic walk_state_t start_state(real now);
    walk_state_t state;
    for (int t = 0; t < 2; t++) begin
      state.position[t] = 0;
      state.remaining[t] = 0;
      state.since[t] = now;
    end
    state.count = 0;
    return state;
  endfunction

  function automatic walk_state_t unknown_state(real now);
    walk_state_t state;
    for (int t = 0; t < 2; t++) begin
      state.position[t] = UNKNOWN;
      state.remaining[t] = UNKNOWN;
      state.since[t] = now;
    end
    state.count = UNKNOWN;
    return state;
  endfunction

  function automatic void add_state(walk_state_t state);
    foreach (next_states[i]) begin
      if (next_states[i].position == state.position && next_states[i].remaining == state.remaining && next_states[i].count == state.count) begin
        for (int t = 0; t < 2; t++) if (state.since[t] < next_states[i].since[t]) next_states[i].since[t] = state.since[t];
        return;
      end
    end
    next_states.push_back(state);
  endfunction

  // a grant from entry k of table t; remaining 0 means the entry's weight is still to be loaded
  function automatic walk_state_t take_entry(walk_state_t state, int t, int k, int credits, bit fresh, real now);
    walk_state_t result;
    int left;
    result = state;
    result.since[t] = now;
    if (state.position[t] == UNKNOWN || (state.remaining[t] == UNKNOWN && !fresh && state.position[t] == k)) begin
      result.position[t] = k;
      result.remaining[t] = UNKNOWN;
      return result;
    end
    left = (fresh || state.remaining[t] == 0) ? entry_weight[t][k] : state.remaining[t];
    left -= credits;
    if (left <= 0) begin
      result.position[t] = (k + 1) % entry_count[t];
      result.remaining[t] = 0;
    end else begin
      result.position[t] = k;
      result.remaining[t] = left;
    end
    return result;
  endfunction

  // every way the walk of table t can reach a grant of vl, skipping only entries whose VL was
  // missing at some time since the table's last grant
  function automatic void walk_options(walk_state_t state, int t, int vl, int credits, real now);
    int count;
    int start;
    real from;
    bit leave;
    int k;
    count = entry_count[t];
    if (count == 0) return;
    start = state.position[t];
    from = state.since[t] - WALK_MARGIN_CYCLES * period_ns;

    if (start == UNKNOWN) begin
      for (int i = 0; i < count; i++) if (entry_ok[t][i] && entry_vl[t][i] == vl) add_state(take_entry(state, t, i, credits, 1'b1, now));
      return;
    end

    if (entry_ok[t][start] && entry_vl[t][start] == vl) begin
      add_state(take_entry(state, t, start, credits, 1'b0, now));
      if (absent_since(vl, from)) add_state(take_entry(state, t, start, credits, 1'b1, now));
    end

    leave = !entry_ok[t][start] || state.remaining[t] == UNKNOWN || absent_since(entry_vl[t][start], from);
    if (!leave) return;
    k = start;
    for (int step = 0; step < count; step++) begin
      k = (k + 1) % count;
      if (entry_ok[t][k] && entry_vl[t][k] == vl) begin
        walk_state_t fresh_state;
        fresh_state = state;
        fresh_state.remaining[t] = 0;
        add_state(take_entry(fresh_state, t, k, credits, 1'b1, now));
        if (!absent_since(vl, from)) break;
      end else if (entry_ok[t][k] && !absent_since(entry_vl[t][k], from)) begin
        break;
      end
    end
  endfunction

  function automatic string describe_states();
    string text;
    text = "";
    foreach (states[i]) begin
      if (i == 4) begin
        text = {text, " ..."};
        break;
      end
      text = {text, $sformatf(" [high %0d/%0d low %0d/%0d count %0d]", states[i].position[HIGH], states[i].remaining[HIGH],
                              states[i].position[LOW], states[i].remaining[LOW], states[i].count)};
    end
    return text;
  endfunction

  // every walk state that a grant of vl leaves, into next_states
  function automatic bit walk_successors(int vl, int credits, real now);
    bit both;
    bit low_available;
    bit high_idle;
    bit count_cleared;
    bit limited_seen;
    both = table_valid[HIGH] && table_valid[LOW];
    low_available = 1'b0;
    high_idle = 1'b1;
    for (int u = 0; u < 8; u++) begin
      if (in_table[LOW][u] && available(u, request_credits[7 * u +: 7], now)) low_available = 1'b1;
      if (in_table[HIGH][u] && !absent_since(u, now - STEADY_CYCLES * period_ns)) high_idle = 1'b0;
    end
    count_cleared = last_high_idle >= last_data_grant - WALK_MARGIN_CYCLES * period_ns;
    limited_seen = 1'b0;

    next_states.delete();
    foreach (states[i]) begin
      walk_state_t state;
      state = states[i];
      if (!both) begin
        walk_options(state, LOW, vl, credits, now);
        continue;
      end
      for (int clear = 0; clear < 2; clear++) begin
        int count;
        bit limited;
        bit limit_known;
        if (clear == 1 && !count_cleared) continue;
        count = clear == 1 ? 0 : state.count;
        limit_known = count != UNKNOWN;
        limited = limit_known && high_limit != 255 && count > 0 && count >= 64 * high_limit;
        if (limited) limited_seen = 1'b1;
        if (in_table[HIGH][vl] && !(limited && low_available)) begin
          walk_state_t high_state;
          high_state = state;
          high_state.count = limit_known ? count + credits : UNKNOWN;
          walk_options(high_state, HIGH, vl, credits, now);
        end
        if (in_table[LOW][vl] && (!limit_known || limited || high_idle)) begin
          walk_state_t low_state;
          low_state = state;
          low_state.count = 0;
          walk_options(low_state, LOW, vl, credits, now);
        end
      end
    end
    return limited_seen;
  endfunction

  // the VLs whose grant would have fitted a walk state, for the report of a grant that fits none
  function automatic string allowed_vls(real now);
    string text;
    text = "";
    for (int u = 0; u < 8; u++) begin
      if (!in_table[HIGH][u] && !in_table[LOW][u]) continue;
      void'(walk_successors(u, request_credits[7 * u +: 7], now));
      if (next_states.size() > 0) text = {text, $sformatf(" %0d", u)};
    end
    return text == "" ? " none" : text;
  endfunction

  function automatic void check_walk(int vl, int credits, real now);
    bit limited_seen;
    limited_seen = walk_successors(vl, credits, now);
    if (limited_seen) limit_decisions++;
    if (next_states.size() == 0) begin
      string walks;
      walks = describe_states();
      fail($sformatf("grant of VL %0d (%0d credits) fits no walk of the tables, which allow VL%s here, from%s", vl, credits,
                     allowed_vls(now), walks));
      states.delete();
      states.push_back(unknown_state(now));
      resyncs++;
    end else if (next_states.size() > MAX_STATES) begin
      states.delete();
      states.push_back(unknown_state(now));
      resyncs++;
    end else begin
      states = next_states;
    end
  endfunction

  function automatic bit walk_known();
    foreach (states[i]) begin
      if (states[i].position[LOW] == UNKNOWN) return 1'b0;
      if (table_valid[HIGH] && states[i].position[HIGH] == UNKNOWN) return 1'b0;
    end
    return 1'b1;
  endfunction

  // order of the data grants given by the reference model for a case

  int order_vl [$];
  int order_credits [$];
  int order_checked = 0;

  function automatic void expect_grant(int vl, int credits);
    order_vl.push_back(vl);
    order_credits.push_back(credits);
  endfunction

  function automatic void check_order(int vl, int credits);
    int expected_vl;
    int expected_credits;
    if (order_vl.size() == 0) return;
    expected_vl = order_vl.pop_front();
    expected_credits = order_credits.pop_front();
    order_checked++;
    if (vl != expected_vl || credits != expected_credits)
      fail($sformatf("grant %0d of the reference case is VL %0d (%0d credits), the model gives VL %0d (%0d credits)",
                     order_checked, vl, credits, expected_vl, expected_credits));
  endfunction

  // grants in order and the transmit stream they take

  int outstanding [$];
  bit ready_last = 1'b0;
  bit grant_last = 1'b0;
  bit link_last = 1'b0;
  bit settle_seen = 1'b0;

  function automatic void reset_all(real now);
    for (int t = 0; t < 2; t++) begin
      table_valid[t] = 1'b0;
      end_row[t] = 0;
      entry_count[t] = 0;
      for (int v = 0; v < 8; v++) in_table[t][v] = 1'b0;
    end
    high_limit = 0;
    round_robin_last = 7;
    order_vl.delete();
    order_credits.delete();
    states.delete();
    states.push_back(start_state(now));
    outstanding.delete();
    for (int v = 0; v < 8; v++) begin
      granted[v] = 0;
      fc_records[v].delete();
      last_absent[v] = now;
    end
    for (int c = 0; c < 10; c++) begin
      last_low[c] = now;
      last_grant[c] = -1000.0;
    end
    link_steady_from = now;
  endfunction

  initial reset_all(0.0);

  always @(negedge clk) begin
    real now;
    now = $realtime;
    cycle++;

    if (!rst_n) begin
      reset_all(now);
      ready_last = 1'b0;
      grant_last = 1'b0;
      link_last = 1'b0;
    end else begin
      // the word taken at the last rising edge, which belongs to a grant given before the cycle in
      // which it was taken, not to one given in that cycle
      if (tx_valid && ready_last && outstanding.size() > (grant_last ? 1 : 0)) begin
        if (outstanding[0] == 9) decode_command(tx_data);
        if (tx_eop) void'(outstanding.pop_front());
      end
      if (abort) outstanding.delete();

      // a grant is judged on the link state it was given in
      if (grant) begin
        judge_grant(grant_class, now);
        outstanding.push_back(grant_class);
        last_grant[grant_class] = now;
      end

      // link state
      if (link_up && !link_last) begin
        link_up_time = now;
        for (int v = 0; v < 8; v++) begin
          while (fc_records[v].size() > 0 && fc_records[v][0].deadline < now - period_ns) void'(fc_records[v].pop_front());
        end
      end
      // packets that arrive while the link is down count only if they reach the arbiter after it
      // comes up, so they are kept until then
      if (!link_up && link_last) begin
        for (int v = 0; v < 8; v++) begin
          granted[v] = 0;
          fc_records[v].delete();
        end
      end
      if (!link_up) link_steady_from = now;
      link_last = link_up;

      // availability of every class in this cycle
      for (int c = 0; c < 10; c++) if (!request[c]) last_low[c] = now;
      begin
        bit high_idle;
        high_idle = 1'b1;
        for (int v = 0; v < 8; v++) begin
          if (!request[v] || !link_up || !credit_sure(v, request_credits[7 * v +: 7], now)) last_absent[v] = now;
          if (in_table[HIGH][v] && last_absent[v] != now) high_idle = 1'b0;
        end
        if (high_idle) last_high_idle = now;
      end

      if (now < settle_until) begin
        if (!settle_seen) begin
          states.delete();
          states.push_back(unknown_state(now));
        end
        settle_seen = 1'b1;
      end else begin
        settle_seen = 1'b0;
      end
    end
    ready_last = tx_ready;
    grant_last = rst_n && grant;
  end

  function automatic void judge_grant(int cls, real now);
    int credits;
    if (cls > 9) return;
    if (cls != 8 && steady(8, now)) fail($sformatf("class %0d granted while VL15 asked", cls));
    if (cls <= 7 && steady(9, now)) fail($sformatf("VL %0d granted while configuration asked", cls));
    if (cls > 7) return;

    credits = request_credits[7 * cls +: 7];
    data_grants++;
    check_order(cls, credits);
    if (!credit_maybe(cls, credits, now))
      fail($sformatf("VL %0d granted %0d credits that no flow-control packet on the pins allows (granted %0d)", cls, credits, granted[cls]));

    if (!table_valid[LOW] && now < settle_until) round_robin_last = cls;
    if (table_valid[LOW] && now < settle_until) begin
      settle_grants++;
      if (!settle_vls[cls] && !in_table[HIGH][cls] && !in_table[LOW][cls])
        fail($sformatf("VL %0d granted while a table write settles, although neither the tables before it nor after it name the VL", cls));
    end
    if (now >= settle_until) begin
      if (!table_valid[LOW]) begin
        bit near;
        round_robin_grants++;
        near = near_deadline(cls, now);
        for (int step = 1; step < 8; step++) begin
          int v;
          v = (round_robin_last + step) % 8;
          if (v == cls) break;
          if (near_deadline(v, now)) near = 1'b1;
          if (available(v, request_credits[7 * v +: 7], now))
            fail($sformatf("round robin from VL %0d granted VL %0d past VL %0d, which asked with credit", round_robin_last, cls, v));
        end
        if (near) deadline_grants++;
        round_robin_last = cls;
      end else begin
        walk_grants++;
        if (walk_known()) walk_checked++;
        if (near_deadline(cls, now)) deadline_grants++;
        check_walk(cls, credits, now);
      end
    end
    granted[cls] = (granted[cls] + credits) % 4096;
    last_data_grant = now;
  endfunction

endmodule

`timescale 1ns/1ps

package wl_partner_pkg;

  // what the far end sends
  localparam int ITEM_DATA = 1;
  localparam int ITEM_FC = 2;
  localparam int ITEM_DWORDS = 3;
  localparam int ITEM_STRIPES = 4;

  // what it reports, with the time the last lane word of the frame was driven
  localparam int EVENT_FC = 1;
  localparam int EVENT_DATA = 2;
  localparam int EVENT_ABANDONED = 3;

  class partner_item;
    int kind;
    int vl;
    int id;
    int credits;
    int lead_idles;
    bit align;
    bit skip_credit;
    int op;
    int fctbs;
    int fccl;
    bit lpcrc_good;
    logic [31:0] dwords [$];
  endclass

  class partner_event;
    int kind;
    int id;
    int vl;
    int op;
    int fctbs;
    int fccl;
    bit good;
    real time_ns;
  endclass

  class received_packet;
    int vl;
    bit vcrc_good;
    bit length_good;
    real time_ns;
    logic [31:0] dwords [$];
  endclass

endpackage

module wl_link_partner
  import wl_partner_pkg::*;
(
    input  logic        tx_clk,
    input  logic [31:0] tx_data [4],
    input  logic [3:0]  tx_valid,
    output logic [3:0]  rx_clk,
    output logic [31:0] rx_data [4],
    output logic [3:0]  rx_valid
);

  localparam logic [31:0] MARKER = 32'hC3A5_5A3C;
  localparam logic [31:0] IDLE = 32'h0707_0707;
  localparam int MARKER_INTERVAL = 1024;
  localparam int GEARBOX_RUN = 32;
  localparam int DESKEW_LIMIT = 30;
  // the far end's own flow-control period, 2048 cycles of its core clock
  localparam real FC_PERIOD_NS = 2048 * 0.941;

  typedef struct {
    logic [31:0] word;
    bit valid;
    int seq;
  } lane_word_t;

  class lane_queue;
    lane_word_t items [$];
  endclass

  // settings, written by the testbench
  bit active = 1'b0;
  real period_ns = 1.241;
  int lane_phase_ps [4] = '{150, 400, 700, 950};
  int lane_delay [4] = '{3, 3, 3, 3};
  int lane_stop [4] = '{0, 0, 0, 0};
  int training_lane [4] = '{0, 1, 2, 3};
  int ts1_after_ts2 = 0;
  bit hold_training = 1'b0;
  int skip_marker_lane = -1;
  int partition [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int fc_threshold = 8;
  bit ample_credit = 1'b0;
  bit manual_fc = 1'b0;
  real read_delay_ns = 20.0;
  bit hold_reads = 1'b0;
  bit judge = 1'b0;
  int dut_partition [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // results
  int error_count = 0;
  int link_ups = 0;
  int frame_errors = 0;
  int lane_errors = 0;
  int fc_received = 0;
  int fc_sent = 0;
  int data_sent = 0;
  int data_received = 0;
  partner_event events [$];
  received_packet received [$];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("%t ns  BENCH ERROR: link partner: %s", $realtime, message);
  endfunction

  // faults of the block count only while the testbench expects a stable link
  int notes = 0;

  function automatic void complain(string message);
    if (judge) fail(message);
    else if (notes++ < 20) $display("%t ns  link partner: %s", $realtime, message);
  endfunction

  // formats

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      logic feedback;
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0};
      if (feedback) value = value ^ 16'h100B;
    end
    return value;
  endfunction

  function automatic logic [15:0] crc16_dword(logic [15:0] crc, logic [31:0] data);
    logic [15:0] value;
    value = crc;
    for (int b = 3; b >= 0; b--) value = crc16_byte(value, data[8 * b +: 8]);
    return value;
  endfunction

  function automatic logic [31:0] start_dword(int kind, int length);
    logic [7:0] middle;
    middle = {4'(kind), 4'(length >> 8)};
    return {8'hFB, middle, 8'(length), 8'hFB ^ middle ^ 8'(length) ^ 8'h5A};
  endfunction

  function automatic logic [31:0] training_word(int kind, int lane);
    return {8'hBC, 8'(kind), 8'(lane), 8'h4A};
  endfunction

  function automatic logic [31:0] lpcrc_dword(logic [31:0] body);
    return {~crc16_dword(16'hFFFF, body), 16'h0};
  endfunction

  function automatic bit credit_ok(int limit, int used, int credits);
    return ((limit - (used + credits)) & 12'hFFF) <= 2048;
  endfunction

  // link state
  bit link_up = 1'b0;
  bit rx_aligned = 1'b0;
  int ts2_received = 0;
  bit ts2_enough = 1'b0;
  int ts2_sent = 0;
  bit ts2_seen = 1'b0;

  // transmit credits, per data VL
  int tx_fctbs [8];
  int tx_fccl [8];
  bit tx_init [8];

  // receive buffer, per data VL
  int rx_abr [8];
  int rx_occupied [8];
  int rx_freed [8];
  int rx_frames [8];
  bit settle_armed [8];
  real release_time [$];
  int release_vl [$];
  int release_credits [$];

  // flow-control generator
  bit fc_pending [8];
  int fc_pending_op [8];
  real fc_period_start = 0.0;

  // transmit queues
  partner_item data_queue [16][$];
  partner_item inject_queue [$];
  partner_item current;
  int current_index = 0;
  int current_lead = 0;
  bit current_started = 1'b0;
  int next_data_vl = 0;

  initial begin
    for (int v = 0; v < 8; v++) begin
      tx_fctbs[v] = 0;
      tx_fccl[v] = 0;
      tx_init[v] = 1'b0;
      rx_abr[v] = 0;
      rx_occupied[v] = 0;
      rx_freed[v] = 0;
      rx_frames[v] = 0;
      settle_armed[v] = 1'b0;
      fc_pending[v] = 1'b0;
      fc_pending_op[v] = 0;
    end
    current = null;
  end

  // testbench interface

  // modes of a data frame: 0 as it is, 1 a bad VCRC, 2 the LRH packet length one more than the
  // frame carries, 3 one dword more than the LRH packet length; the VCRC is good in modes 2 and 3
  function automatic void send_packet(int vl, int id, logic [31:0] dwords [$], int mode, bit skip_credit);
    partner_item item;
    logic [31:0] body [$];
    logic [15:0] crc;
    body = dwords;
    if (mode == 2) body[1][26:16] = body[1][26:16] + 11'd1;
    if (mode == 3) body.push_back(32'h5A5A_0F0F);
    item = new();
    item.kind = ITEM_DATA;
    item.vl = vl;
    item.id = id;
    item.credits = (body.size() + 15) / 16;
    item.skip_credit = skip_credit;
    crc = 16'hFFFF;
    foreach (body[d]) crc = crc16_dword(crc, body[d]);
    if (mode == 1) crc = crc ^ 16'h0400;
    item.dwords.push_back(start_dword(1, body.size() + 1));
    foreach (body[d]) item.dwords.push_back(body[d]);
    item.dwords.push_back({~crc, 16'h0});
    data_queue[vl].push_back(item);
  endfunction

  function automatic void send_fc(int op, int fctbs, int vl, int fccl, bit good, int lead_idles);
    partner_item item;
    item = build_fc(op, fctbs, vl, fccl, good);
    item.lead_idles = lead_idles;
    inject_queue.push_back(item);
  endfunction

  // dwords placed in the stream as they are, from dword 0 of a stripe, with no frame rules
  function automatic void send_dwords(logic [31:0] dwords [$]);
    partner_item item;
    item = new();
    item.kind = ITEM_DWORDS;
    item.align = 1'b1;
    item.dwords = dwords;
    inject_queue.push_back(item);
  endfunction

  // whole stripes of lane words, lane 0 first, sent between frames
  function automatic void send_stripes(logic [31:0] words [$]);
    partner_item item;
    item = new();
    item.kind = ITEM_STRIPES;
    item.dwords = words;
    inject_queue.push_back(item);
  endfunction

  function automatic int queued_packets(int vl);
    return data_queue[vl].size();
  endfunction

  function automatic int injected_items();
    return inject_queue.size();
  endfunction

  function automatic int queued_items();
    int count;
    count = inject_queue.size() + (current != null ? 1 : 0);
    for (int v = 0; v < 16; v++) count += data_queue[v].size();
    return count;
  endfunction

  function automatic int fctbs_of(int vl);
    return tx_fctbs[vl];
  endfunction

  // a flow-control packet of every VL, as at link-up
  function automatic void request_fc();
    for (int v = 0; v < 8; v++) if (link_up && (partition[v] != 0 || ample_credit)) fc_pending[v] = 1'b1;
  endfunction

  // the block's next flow-control packet of every VL with a partition must offer the whole partition
  function automatic void arm_settled_check();
    for (int v = 0; v < 8; v++) settle_armed[v] = dut_partition[v] != 0;
  endfunction

  function automatic bit settled_check_done();
    for (int v = 0; v < 8; v++) if (settle_armed[v]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report(int kind, partner_item item);
    partner_event entry;
    entry = new();
    entry.kind = kind;
    entry.id = item.id;
    entry.vl = item.vl;
    entry.op = item.op;
    entry.fctbs = item.fctbs;
    entry.fccl = item.fccl;
    entry.good = item.lpcrc_good;
    entry.time_ns = $realtime;
    events.push_back(entry);
  endfunction

  // lane clocks, all at period_ns; the stripes are made on lane 0's clock

  logic [3:0] lane_clock = 4'h0;
  assign rx_clk = lane_clock;

  for (genvar lane = 0; lane < 4; lane++) begin : g_clock
    initial begin
      real edge_ps;
      longint last_ps;
      longint next_ps;
      wait (active);
      #0.001;
      #((lane_phase_ps[lane] - 1) / 1000.0);
      edge_ps = 0.0;
      last_ps = 0;
      forever begin
        edge_ps = edge_ps + period_ns * 500.0;
        next_ps = longint'(edge_ps);
        #((next_ps - last_ps) / 1000.0);
        last_ps = next_ps;
        lane_clock[lane] = ~lane_clock[lane];
      end
    end
  end

  // link state changes

  function automatic void go_down(string reason);
    if (link_up) $display("%t ns  link partner: link down (%s)", $realtime, reason);
    link_up = 1'b0;
    ts2_received = 0;
    ts2_enough = 1'b0;
    ts2_sent = 0;
    ts2_seen = 1'b0;

    // the frame in progress is abandoned
    if (current != null) begin
      if (current.kind == ITEM_DATA) report(EVENT_ABANDONED, current);
      current = null;
    end
    for (int v = 0; v < 8; v++) begin
      tx_fctbs[v] = 0;
      tx_fccl[v] = 0;
      tx_init[v] = 1'b0;
      rx_abr[v] = 0;
      rx_freed[v] = 0;
      fc_pending[v] = 1'b0;
    end
  endfunction

  function automatic void come_up();
    link_up = 1'b1;
    link_ups++;
    $display("%t ns  link partner: link up", $realtime);
    for (int v = 0; v < 8; v++) begin
      fc_pending[v] = !manual_fc && (partition[v] != 0 || ample_credit);
      fc_pending_op[v] = 1;
    end
    fc_period_start = $realtime;
  endfunction

  // transmit: flow control first, then VL15, then the data VLs with credit in round robin

  function automatic int advertised(int vl);
    if (ample_credit) return (rx_abr[vl] + 2048) % 4096;
    return (rx_abr[vl] + partition[vl] - rx_occupied[vl]) % 4096;
  endfunction

  function automatic partner_item build_fc(int op, int fctbs, int vl, int fccl, bit good);
    partner_item item;
    logic [31:0] body;
    item = new();
    item.kind = ITEM_FC;
    item.op = op;
    item.vl = vl;
    item.fctbs = fctbs;
    item.fccl = fccl;
    item.lpcrc_good = good;
    body = {4'(op), 12'(fctbs), 4'(vl), 12'(fccl)};
    item.dwords.push_back(start_dword(2, 2));
    item.dwords.push_back(body);
    item.dwords.push_back(good ? lpcrc_dword(body) : lpcrc_dword(body) ^ 32'h0100_0000);
    return item;
  endfunction

  function automatic partner_item pick_item();
    if (inject_queue.size() > 0) begin
      if (inject_queue[0].kind == ITEM_STRIPES) return null;
      return inject_queue.pop_front();
    end

    for (int v = 0; v < 8; v++) begin
      if (fc_pending[v]) begin
        int op;
        op = fc_pending_op[v];
        fc_pending[v] = 1'b0;
        fc_pending_op[v] = 0;
        rx_freed[v] = 0;
        return build_fc(op, tx_fctbs[v], v, advertised(v), 1'b1);
      end
    end

    if (data_queue[15].size() > 0) return frame_data(data_queue[15].pop_front());
    for (int step = 0; step < 8; step++) begin
      int v;
      v = (next_data_vl + step) % 8;
      if (data_queue[v].size() > 0) begin
        partner_item head;
        head = data_queue[v][0];
        if (head.skip_credit || (tx_init[v] && credit_ok(tx_fccl[v], tx_fctbs[v], head.credits))) begin
          next_data_vl = (v + 1) % 8;
          return frame_data(data_queue[v].pop_front());
        end
      end
    end
    return null;
  endfunction

  // FCTBS counts the packet at its frame start
  function automatic partner_item frame_data(partner_item item);
    if (item.vl < 8) tx_fctbs[item.vl] = (tx_fctbs[item.vl] + item.credits) % 4096;
    data_sent++;
    return item;
  endfunction

  // four stream dwords under the framing rules: at most one frame start per stripe, frames packed
  // behind each other, idles elsewhere
  function automatic void frame_stripe(output logic [31:0] dwords [4], ref partner_item tags [$]);
    bit started_here;
    started_here = 1'b0;
    for (int j = 0; j < 4; j++) begin
      dwords[j] = IDLE;
      if (current == null) begin
        if (started_here) continue;
        current = pick_item();
        if (current == null) continue;
        current_index = 0;
        current_lead = current.lead_idles;
        current_started = 1'b0;
      end
      if (!current_started) begin
        if (current_lead > 0) begin
          current_lead--;
          continue;
        end
        if (current.align && j != 0) continue;
        if (!current.align && started_here) continue;
        current_started = 1'b1;
        started_here = 1'b1;
      end
      dwords[j] = current.dwords[current_index];
      current_index++;
      if (current_index == current.dwords.size()) begin
        tags.push_back(current);
        current = null;
      end
    end
  endfunction

  lane_queue lane_words [4];
  int stripe_seq = 0;
  int gearbox_count = 0;
  int marker_count = 0;
  int ts2_run_sent = 0;
  partner_item stripe_tags [int][$];
  int stripe_pops [int];

  initial for (int l = 0; l < 4; l++) lane_words[l] = new();

  function automatic void push_stripe(logic [31:0] words [4], bit valid, partner_item tags [$]);
    for (int l = 0; l < 4; l++) begin
      lane_word_t entry;
      entry.word = words[l];
      entry.valid = valid;
      entry.seq = stripe_seq;
      lane_words[l].items.push_back(entry);
    end
    if (tags.size() > 0) stripe_tags[stripe_seq] = tags;
    stripe_seq++;
  endfunction

  always @(negedge lane_clock[0]) begin
    logic [31:0] words [4];
    logic [31:0] dwords [4];
    partner_item tags [$];
    bit valid;
    real now;
    now = $realtime;
    tags.delete();

    // buffer reads, freed credits and the flow-control period
    while (release_time.size() > 0 && !hold_reads && release_time[0] <= now) begin
      int v;
      v = release_vl.pop_front();
      rx_occupied[v] -= release_credits[0];
      rx_freed[v] += release_credits.pop_front();
      void'(release_time.pop_front());
      if (link_up && !manual_fc && rx_freed[v] >= fc_threshold) fc_pending[v] = 1'b1;
    end
    if (link_up && !manual_fc && now - fc_period_start >= FC_PERIOD_NS) begin
      fc_period_start = now;
      for (int v = 0; v < 8; v++) if (partition[v] != 0 || ample_credit) fc_pending[v] = 1'b1;
    end
    if (!link_up && rx_aligned && ts2_enough && ts2_sent >= 16 && !hold_training) come_up();

    // one gap in 33 cycles, a marker stripe in every 1024th stripe slot
    for (int l = 0; l < 4; l++) words[l] = 32'h0;
    valid = gearbox_count != GEARBOX_RUN;
    gearbox_count = valid ? gearbox_count + 1 : 0;
    if (valid) begin
      marker_count++;
      if (marker_count == MARKER_INTERVAL) begin
        marker_count = 0;
        for (int l = 0; l < 4; l++) words[l] = l == skip_marker_lane ? IDLE : MARKER;
        skip_marker_lane = -1;
      end else if (!link_up) begin
        int kind;
        kind = rx_aligned ? 2 : 1;
        if (kind == 2 && ts1_after_ts2 > 0 && ts2_run_sent >= ts1_after_ts2) kind = 1;
        ts2_run_sent = kind == 2 ? ts2_run_sent + 1 : 0;
        // the far end must see 16 TS2 stripes in a row, so a TS1 stripe restarts the count
        if (kind == 2 && ts2_seen) ts2_sent++;
        if (kind == 1) ts2_sent = 0;
        for (int l = 0; l < 4; l++) words[l] = training_word(kind, training_lane[l]);
      end else if (current == null && inject_queue.size() > 0 && inject_queue[0].kind == ITEM_STRIPES) begin
        partner_item item;
        item = inject_queue[0];
        for (int l = 0; l < 4; l++) words[l] = item.dwords.pop_front();
        if (item.dwords.size() == 0) void'(inject_queue.pop_front());
      end else begin
        frame_stripe(dwords, tags);
        for (int l = 0; l < 4; l++) begin
          for (int j = 0; j < 4; j++) words[l][31 - 8 * j -: 8] = dwords[j][31 - 8 * l -: 8];
        end
      end
    end
    push_stripe(words, valid, tags);
  end

  // lane outputs, each on its own clock

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] word = 32'h0;
    logic valid = 1'b0;
    bit started = 1'b0;

    assign rx_data[lane] = word;
    assign rx_valid[lane] = valid;

    always @(negedge lane_clock[lane]) begin
      lane_word_t entry;
      bit have;
      have = 1'b0;
      if (!started && lane_words[lane].items.size() >= lane_delay[lane]) started = 1'b1;
      if (started && lane_words[lane].items.size() > 0) begin
        entry = lane_words[lane].items.pop_front();
        count_pop(entry.seq);
        if (lane_stop[lane] > 0) lane_stop[lane]--;
        else have = 1'b1;
      end
      if (have) begin
        word <= entry.word;
        valid <= entry.valid;
      end else begin
        valid <= 1'b0;
      end
    end
  end

  // a stripe is on the pins once its last lane has driven it
  function automatic void count_pop(int seq);
    if (!stripe_tags.exists(seq)) return;
    if (stripe_pops.exists(seq)) stripe_pops[seq]++;
    else stripe_pops[seq] = 1;
    if (stripe_pops[seq] == 4) begin
      partner_item tags [$];
      tags = stripe_tags[seq];
      foreach (tags[t]) begin
        if (tags[t].kind == ITEM_DATA) report(EVENT_DATA, tags[t]);
        if (tags[t].kind == ITEM_FC) begin
          fc_sent++;
          report(EVENT_FC, tags[t]);
        end
      end
      stripe_tags.delete(seq);
      stripe_pops.delete(seq);
    end
  endfunction

  // receive: lane lock, deskew and framing of the block's transmit lanes

  localparam int HUNT = 0;
  localparam int WAIT_MARKER = 1;
  localparam int RUN = 2;

  int lock_state [4] = '{HUNT, HUNT, HUNT, HUNT};
  int lock_count [4] = '{0, 0, 0, 0};
  int word_count [4] = '{0, 0, 0, 0};
  int idle_count [4] = '{0, 0, 0, 0};
  logic [32:0] deskew [4][$];

  bit in_frame = 1'b0;
  bit frame_live = 1'b0;
  int frame_type = 0;
  int frame_length = 0;
  logic [31:0] frame_dwords [$];

  function automatic void lane_error(int lane, string reason);
    lane_errors++;
    if (lock_state[lane] == RUN) complain($sformatf("transmit lane %0d: %s", lane, reason));
    lock_state[lane] = HUNT;
    lock_count[lane] = 0;
    deskew[lane].delete();
    rx_aligned = 1'b0;
    go_down($sformatf("lane %0d lost", lane));
  endfunction

  function automatic void frame_error(string reason);
    frame_errors++;
    in_frame = 1'b0;
    if (link_up) begin
      complain($sformatf("frame error on the transmit lanes: %s", reason));
      go_down("frame error");
    end
  endfunction

  always @(negedge tx_clk) if (active) begin
    // lane aligners
    for (int l = 0; l < 4; l++) begin
      logic [31:0] word;
      word = tx_data[l];
      if (!tx_valid[l]) begin
        idle_count[l]++;
        if (idle_count[l] == 64 && lock_state[l] != HUNT) lane_error(l, "valid low for 64 cycles");
        continue;
      end
      idle_count[l] = 0;
      case (lock_state[l])
        HUNT: begin
          if (word[31:24] == 8'hBC && word[23:16] inside {8'h01, 8'h02} && word[15:8] == 8'(l) && word[7:0] == 8'h4A) begin
            lock_count[l]++;
            if (lock_count[l] == 8) lock_state[l] = WAIT_MARKER;
          end else begin
            lock_count[l] = 0;
          end
        end
        WAIT_MARKER: begin
          if (word == MARKER) begin
            lock_state[l] = RUN;
            word_count[l] = 1;
            deskew[l].push_back({1'b1, word});
          end
        end
        default: begin
          if (word_count[l] == 0 && word != MARKER) begin
            lane_error(l, "alignment marker missing");
          end else begin
            deskew[l].push_back({word_count[l] == 0, word});
            word_count[l] = (word_count[l] + 1) % MARKER_INTERVAL;
            if (deskew[l].size() > DESKEW_LIMIT) begin
              complain($sformatf("transmit lane %0d skew beyond %0d words", l, DESKEW_LIMIT));
              deskew[l].delete();
              rx_aligned = 1'b0;
              go_down("skew");
            end
          end
        end
      endcase
    end

    // deskew, then one stripe at a time
    if (!rx_aligned) begin
      bit all_markers;
      all_markers = 1'b1;
      for (int l = 0; l < 4; l++) begin
        while (deskew[l].size() > 0 && !deskew[l][0][32]) void'(deskew[l].pop_front());
        if (deskew[l].size() == 0 || lock_state[l] != RUN) all_markers = 1'b0;
      end
      if (all_markers) begin
        for (int l = 0; l < 4; l++) void'(deskew[l].pop_front());
        rx_aligned = 1'b1;
        in_frame = 1'b0;
      end
    end else begin
      while (deskew[0].size() > 0 && deskew[1].size() > 0 && deskew[2].size() > 0 && deskew[3].size() > 0) begin
        logic [32:0] heads [4];
        int markers;
        markers = 0;
        for (int l = 0; l < 4; l++) begin
          heads[l] = deskew[l].pop_front();
          if (heads[l][32]) markers++;
        end
        if (markers == 4) continue;
        if (markers != 0) begin
          complain("markers of the transmit lanes in different stripes");
          rx_aligned = 1'b0;
          go_down("skew");
          break;
        end
        receive_stripe('{heads[0][31:0], heads[1][31:0], heads[2][31:0], heads[3][31:0]});
      end
    end
  end

  function automatic void receive_stripe(logic [31:0] lanes [4]);
    bit is_ts1;
    bit is_ts2;
    bit started_here;
    is_ts1 = 1'b1;
    is_ts2 = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if (lanes[l] != training_word(1, l)) is_ts1 = 1'b0;
      if (lanes[l] != training_word(2, l)) is_ts2 = 1'b0;
    end

    // training; a TS1 stripe restarts the count of TS2 stripes, which must reach 8 in a row
    if (!link_up) begin
      if (is_ts1 || is_ts2) begin
        in_frame = 1'b0;
        for (int v = 0; v < 8; v++) rx_frames[v] = 0;
        if (is_ts1) begin
          ts2_received = 0;
          ts2_enough = 1'b0;
        end
        if (is_ts2) begin
          ts2_received++;
          ts2_seen = 1'b1;
          if (ts2_received >= 8) ts2_enough = 1'b1;
        end
        return;
      end
      ts2_received = 0;
    end else if (is_ts2 && !in_frame) begin
      return;
    end

    // frames, delineated without delivery while the link is down
    started_here = 1'b0;
    for (int j = 0; j < 4; j++) begin
      logic [31:0] dword;
      dword = {lanes[0][31 - 8 * j -: 8], lanes[1][31 - 8 * j -: 8], lanes[2][31 - 8 * j -: 8], lanes[3][31 - 8 * j -: 8]};
      if (in_frame) begin
        frame_dwords.push_back(dword);
        if (frame_type == 1 && frame_dwords.size() == 1 && dword[31:28] <= 7)
          rx_frames[dword[31:28]] = (rx_frames[dword[31:28]] + (frame_length - 1 + 15) / 16) % 4096;
        if (frame_dwords.size() == frame_length) begin
          in_frame = 1'b0;
          if (frame_live && link_up) finish_frame();
        end
      end else if (dword != IDLE) begin
        int kind;
        int length;
        kind = dword[23:20];
        length = dword[19:8];
        if (started_here) begin
          frame_error($sformatf("dword %h after a frame that started in the same stripe", dword));
          return;
        end
        if (dword[31:24] != 8'hFB || dword[7:0] != (8'hFB ^ dword[23:16] ^ dword[15:8] ^ 8'h5A)
            || !((kind == 1 && length >= 7 && length <= 1057) || (kind == 2 && length == 2))) begin
          frame_error($sformatf("dword %h where a frame start or idle belongs", dword));
          return;
        end
        started_here = 1'b1;
        in_frame = 1'b1;
        frame_live = link_up;
        frame_type = kind;
        frame_length = length;
        frame_dwords.delete();
      end
    end
  endfunction

  function automatic void finish_frame();
    if (frame_type == 2) begin
      logic [31:0] body;
      int op;
      int vl;
      int offered;
      body = frame_dwords[0];
      op = body[31:28];
      vl = body[15:12];
      if (frame_dwords[1] != lpcrc_dword(body)) begin
        complain($sformatf("flow-control frame %h with LPCRC %h", body, frame_dwords[1]));
        return;
      end
      fc_received++;
      if (op > 1 || vl > 7) begin
        complain($sformatf("flow-control packet with op %0d for VL %0d", op, vl));
        return;
      end
      if (body[27:16] != 12'(rx_frames[vl]))
        complain($sformatf("FC packet for VL %0d carries FCTBS %0d, the lanes carried %0d credits", vl, body[27:16], rx_frames[vl]));

      // the limit never runs more than the partition ahead of the packets sent
      offered = (body[11:0] - tx_fctbs[vl]) & 12'hFFF;
      if (dut_partition[vl] != 0 && offered > dut_partition[vl] && offered <= 2048)
        complain($sformatf("FC packet for VL %0d offers %0d credits beyond the packets sent, the partition holds %0d",
                           vl, offered, dut_partition[vl]));
      else if (settle_armed[vl] && offered != dut_partition[vl])
        fail($sformatf("FC packet for VL %0d with every packet delivered carries FCCL %0d, expected FCTBS %0d plus %0d credits",
                       vl, body[11:0], tx_fctbs[vl], dut_partition[vl]));
      settle_armed[vl] = 1'b0;
      tx_fccl[vl] = body[11:0];
      tx_init[vl] = 1'b1;
      rx_abr[vl] = body[27:16];
    end else begin
      received_packet packet;
      int length;
      int vl;
      int credits;
      logic [15:0] crc;
      length = frame_length - 1;
      crc = 16'hFFFF;
      for (int d = 0; d < length; d++) crc = crc16_dword(crc, frame_dwords[d]);
      packet = new();
      vl = frame_dwords[0][31:28];
      packet.vl = vl;
      packet.vcrc_good = frame_dwords[length] == {~crc, 16'h0};
      packet.length_good = frame_dwords[1][26:16] == 11'(length);
      packet.time_ns = $realtime;
      for (int d = 0; d < length; d++) packet.dwords.push_back(frame_dwords[d]);
      received.push_back(packet);
      data_received++;

      // the block must stay within the limits this end offered
      credits = (length + 15) / 16;
      if (vl <= 7 && packet.length_good) begin
        int size;
        size = ample_credit ? 2048 : partition[vl];
        if (rx_occupied[vl] + credits > size) begin
          complain($sformatf("data frame of %0d credits on VL %0d finds %0d of %0d credits free", credits, vl, size - rx_occupied[vl], size));
          return;
        end
        rx_abr[vl] = (rx_abr[vl] + credits) % 4096;
        if (packet.vcrc_good) begin
          rx_occupied[vl] += credits;
          release_time.push_back($realtime + read_delay_ns);
          release_vl.push_back(vl);
          release_credits.push_back(credits);
        end else begin
          rx_freed[vl] += credits;
        end
      end
    end
  endfunction

endmodule

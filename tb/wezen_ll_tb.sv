`timescale 1ns/1ps

module wezen_ll_tb;

  localparam int MAX_PKT = 65536;
  localparam logic [31:0] MARKER = 32'hC3A5_5A3C;
  localparam logic [31:0] IDLE = 32'h0707_0707;

  // register map
  localparam int REG_LINK_CTRL = 12'h000;
  localparam int REG_MTU = 12'h001;
  localparam int REG_HIGH_LIMIT = 12'h002;
  localparam int REG_FC_THRESHOLD = 12'h003;
  localparam int REG_ERR_THRESHOLD = 12'h004;
  localparam int REG_PARTITION = 12'h010;
  localparam int REG_PARTITION_VL15 = 12'h01F;
  localparam int CNT_VCRC = 12'h100;
  localparam int CNT_LPCRC = 12'h101;
  localparam int CNT_FRAME = 12'h102;
  localparam int CNT_VL15_DROPS = 12'h103;
  localparam int CNT_OVERFLOW = 12'h104;
  localparam int CNT_XBAR_GAP = 12'h105;
  localparam int CNT_REFUSED = 12'h106;
  localparam int CNT_LINK_DOWNS = 12'h107;
  localparam int CNT_PARITY = 12'h108;
  localparam int REG_STATUS = 12'h110;

  // flow-control bound at the ports, from the falling lane clock edge that drives the last of the
  // four lane words of the stripe holding the LPCRC dword: 2.5 lane cycles for the input register,
  // the deskew write and the pointer source register, at most 3 core cycles through the
  // synchronizer to the pop, which the specification counts as cycle 1 of its 8, 7 more to the
  // eligibility register, the grant register, and half a cycle to the bench's sampling edge
  localparam real FC_BOUND_LANE_CYCLES = 2.5;
  localparam real FC_BOUND_CORE_CYCLES = 3.0 + 7.0 + 1.0 + 0.5;
  // a valid table adds the read of the row that the walk picks
  localparam real FC_BOUND_TABLE_CYCLES = 2.0;
  // skew tolerated at the default depth of 32: 27 entries, 33.5 ns
  localparam int SKEW_TOLERANCE_WORDS = 27;
  localparam int SKEW_BEYOND_WORDS = 8;
  // a grant in cycle g is refreshed on the pins from cycle g+2 on
  localparam int REFRESH_CYCLES = 2;
  // a word of drift takes 12.4 us at 100 ppm, so each lane of the ppm run slips about twice
  localparam real PPM_RUN_NS = 30000.0;
  localparam real FC_BURST_NS = 4000.0;
  // walker prefetch sequence: VL1's discard after the grant of the row rewrite, and the sweep of
  // the rewrite's hold after its grant
  localparam int WALKER_ROW0_WEIGHT = 16;
  localparam int WALKER_DISCARD_CYCLES = 10;
  localparam int WALKER_HOLD_FIRST = 4;
  localparam int WALKER_HOLD_LAST = 20;

  // clocks, resets and test pins
  real core_period_ns = 0.941;
  real tx_period_ns = 1.241;
  real rx_lane_period_ns [4] = '{1.241, 1.241, 1.241, 1.241};

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  wire [31:0] tx_data [4];
  wire [3:0] tx_valid;

  // crossbar receive stream
  wire xbar_rx_valid;
  logic xbar_rx_ready = 1'b0;
  wire [127:0] xbar_rx_data;
  wire [3:0] xbar_rx_vl;
  wire xbar_rx_sop;
  wire xbar_rx_eop;
  wire [1:0] xbar_rx_dwords;
  wire xbar_rx_idle;

  // crossbar transmit stream
  logic [9:0] xbar_tx_req = 10'h000;
  logic [69:0] xbar_tx_req_credits = 70'h0;
  wire xbar_tx_grant;
  wire [3:0] xbar_tx_grant_class;
  wire xbar_tx_abort;
  logic xbar_tx_valid = 1'b0;
  wire xbar_tx_ready;
  logic [127:0] xbar_tx_data = 128'h0;
  logic [3:0] xbar_tx_vl = 4'h0;
  logic xbar_tx_sop = 1'b0;
  logic xbar_tx_eop = 1'b0;
  logic [1:0] xbar_tx_dwords = 2'd3;
  wire xbar_link_up;

  // lane model outputs
  wire [3:0] rx_clk;
  wire [31:0] rx_data [4];
  wire [3:0] rx_valid;

  wezen_ll dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_data0(rx_data[0]),
    .rx_valid0(rx_valid[0]),
    .rx_data1(rx_data[1]),
    .rx_valid1(rx_valid[1]),
    .rx_data2(rx_data[2]),
    .rx_valid2(rx_valid[2]),
    .rx_data3(rx_data[3]),
    .rx_valid3(rx_valid[3]),
    .tx_data0(tx_data[0]),
    .tx_valid0(tx_valid[0]),
    .tx_data1(tx_data[1]),
    .tx_valid1(tx_valid[1]),
    .tx_data2(tx_data[2]),
    .tx_valid2(tx_valid[2]),
    .tx_data3(tx_data[3]),
    .tx_valid3(tx_valid[3]),
    .xbar_rx_valid(xbar_rx_valid),
    .xbar_rx_ready(xbar_rx_ready),
    .xbar_rx_data(xbar_rx_data),
    .xbar_rx_vl(xbar_rx_vl),
    .xbar_rx_sop(xbar_rx_sop),
    .xbar_rx_eop(xbar_rx_eop),
    .xbar_rx_dwords(xbar_rx_dwords),
    .xbar_rx_idle(xbar_rx_idle),
    .xbar_tx_req(xbar_tx_req),
    .xbar_tx_req_credits(xbar_tx_req_credits),
    .xbar_tx_grant(xbar_tx_grant),
    .xbar_tx_grant_class(xbar_tx_grant_class),
    .xbar_tx_abort(xbar_tx_abort),
    .xbar_tx_valid(xbar_tx_valid),
    .xbar_tx_ready(xbar_tx_ready),
    .xbar_tx_data(xbar_tx_data),
    .xbar_tx_vl(xbar_tx_vl),
    .xbar_tx_sop(xbar_tx_sop),
    .xbar_tx_eop(xbar_tx_eop),
    .xbar_tx_dwords(xbar_tx_dwords),
    .xbar_link_up(xbar_link_up)
  );

  // far end of the link, used instead of the loopback in some runs
  bit partner_active = 1'b0;
  wire [3:0] partner_clk;
  wire [31:0] partner_data [4];
  wire [3:0] partner_valid;

  wl_link_partner partner (
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .rx_clk(partner_clk),
    .rx_data(partner_data),
    .rx_valid(partner_valid)
  );

  wl_grant_checker grant_checker (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .link_up(xbar_link_up),
    .abort(xbar_tx_abort),
    .request(xbar_tx_req),
    .request_credits(xbar_tx_req_credits),
    .grant(xbar_tx_grant),
    .grant_class(xbar_tx_grant_class),
    .tx_valid(xbar_tx_valid),
    .tx_ready(xbar_tx_ready),
    .tx_data(xbar_tx_data),
    .tx_eop(xbar_tx_eop)
  );

  // errors and reporting

  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("%t ns  BENCH ERROR: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%t ns  %s", $realtime, message);
  endfunction

  // clock generators

  function automatic longint to_ps(real ns);
    return longint'(ns * 1000.0);
  endfunction

  initial begin
    longint period_ps;
    longint high_ps;
    forever begin
      period_ps = to_ps(core_period_ns);
      high_ps = period_ps / 2;
      #((period_ps - high_ps) / 1000.0) core_clk = 1'b1;
      #(high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    longint period_ps;
    longint high_ps;
    forever begin
      period_ps = to_ps(tx_period_ns);
      high_ps = period_ps / 2;
      #((period_ps - high_ps) / 1000.0) tx_clk = 1'b1;
      #(high_ps / 1000.0) tx_clk = 1'b0;
    end
  end

  // test_clk is held low in every functional run, as the chip holds it in the functional mode

  // packet store

  int pk_count = 0;
  int pk_class [MAX_PKT];
  int pk_len [MAX_PKT];
  bit pk_grh [MAX_PKT];
  logic [127:0] pk_cfg [MAX_PKT];
  int pk_state [MAX_PKT];
  bit pk_may_drop [MAX_PKT];
  bit pk_must_drop [MAX_PKT];
  bit pk_gap [MAX_PKT];
  bit pk_lookalike [MAX_PKT];
  real pk_rx_done [MAX_PKT];
  real pk_grant_time [MAX_PKT];
  int pk_base [MAX_PKT];
  int pk_word_count [MAX_PKT];
  int pk_hold [MAX_PKT];
  logic [127:0] case_words [$];

  localparam int ST_QUEUED = 0;
  localparam int ST_GRANTED = 1;
  localparam int ST_SENT = 2;
  localparam int ST_DELIVERED = 3;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int pk_vl(int id);
    return pk_class[id] == 8 ? 15 : pk_class[id];
  endfunction

  function automatic int pk_credits(int id);
    return (pk_len[id] + 15) / 16;
  endfunction

  function automatic int pk_words(int id);
    if (pk_base[id] >= 0) return pk_word_count[id];
    return pk_class[id] == 9 ? 1 : (pk_len[id] + 3) / 4;
  endfunction

  // payload that looks like control words, with frame starts that pass the check byte, an idle
  // dword and marker-valued dwords. The four dwords that put the marker on every lane are repeated
  // at each dword offset, so that one group fills a whole stripe wherever the frame starts.
  function automatic logic [31:0] lookalike_dword(int id, int index);
    if (index >= 3 && index < 7) return fsd_word(index == 4 ? 2 : 1, index == 4 ? 2 : index == 5 ? 1057 : 71 + index);
    if (index == 7) return IDLE;
    if (index >= 8 && index < 28 && (index - 8) % 5 != 4) begin
      case ((index - 8) % 5)
        0: return 32'hC3C3_C3C3;
        1: return 32'hA5A5_A5A5;
        2: return 32'h5A5A_5A5A;
        default: return 32'h3C3C_3C3C;
      endcase
    end
    if (index >= 28 && index < 35) return MARKER;
    if (index >= 35 && index < 39) return fsd_word(index == 36 ? 2 : 1, index == 36 ? 2 : 7 + index);
    return mix32(32'(id) * 32'd1000003 + 32'(index));
  endfunction

  // LRH: VL in byte 0, LNH in byte 1, DLID, packet length in bytes 4-5, SLID; the packet number rides in dword 2
  function automatic logic [31:0] pk_dword(int id, int index);
    logic [3:0] vl;
    vl = 4'(pk_vl(id));
    if (index == 0) return {vl, 4'h0, 4'h0, 2'b00, pk_grh[id] ? 2'b11 : 2'b10, 16'h0001};
    if (index == 1) return {5'b0, 11'(pk_len[id]), 16'h0002};
    if (pk_lookalike[id] && index >= 3) return lookalike_dword(id, index);
    // marker-valued bytes in the payload of every fourth packet, so that some stripes equal a marker stripe
    if (id % 4 == 1 && index >= 8 && index < 24) begin
      case (index % 4)
        0: return 32'hC3C3_C3C3;
        1: return 32'hA5A5_A5A5;
        2: return 32'h5A5A_5A5A;
        default: return 32'h3C3C_3C3C;
      endcase
    end
    if (index == 2) return 32'(id);
    return mix32(32'(id) * 32'd1000003 + 32'(index));
  endfunction

  function automatic logic [127:0] pk_word(int id, int index);
    logic [127:0] word;
    if (pk_base[id] >= 0) return case_words[pk_base[id] + index];
    if (pk_class[id] == 9) return pk_cfg[id];
    word = '0;
    for (int j = 0; j < 4; j++) begin
      if (4 * index + j < pk_len[id]) word[127 - 32 * j -: 32] = pk_dword(id, 4 * index + j);
    end
    return word;
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] c;
    logic feedback;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = c[15] ^ data[i];
      c = {c[14:0], 1'b0};
      if (feedback) c = c ^ 16'h100B;
    end
    return c;
  endfunction

  function automatic logic [15:0] crc16_dword(logic [15:0] crc, logic [31:0] data);
    logic [15:0] c;
    c = crc;
    for (int b = 0; b < 4; b++) c = crc16_byte(c, data[31 - 8 * b -: 8]);
    return c;
  endfunction

  function automatic logic [15:0] pk_vcrc(int id);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int d = 0; d < pk_len[id]; d++) c = crc16_dword(c, pk_dword(id, d));
    return ~c;
  endfunction

  // queues shared between processes

  class int_queue;
    int items [$];
  endclass

  // a stripe ends at most two frames: one at dword 0 and a flow-control frame in dwords 1 to 3
  typedef struct {
    logic [31:0] word;
    bit valid;
    int tag_kind [2];
    int tag_id [2];
    int seq;
  } lane_entry_t;

  class lane_queue;
    lane_entry_t items [$];
  endclass

  typedef struct {
    int kind;
    int id;
    real time_ns;
  } lane_event_t;

  class event_queue;
    lane_event_t items [$];
    int pops [int];
  endclass

  int_queue class_queue [10];
  int_queue delivered_order [16];
  lane_queue lane_fifo [4];
  event_queue lane_events;

  initial begin
    for (int c = 0; c < 10; c++) class_queue[c] = new();
    for (int v = 0; v < 16; v++) delivered_order[v] = new();
    for (int l = 0; l < 4; l++) lane_fifo[l] = new();
    lane_events = new();
  end

  // queue access through a local handle (element methods on an array of handles do not persist in the simulator)
  function automatic void cq_push_back(int c, int id);
    int_queue q;
    q = class_queue[c];
    q.items.push_back(id);
  endfunction

  function automatic void cq_push_front(int c, int id);
    int_queue q;
    q = class_queue[c];
    q.items.push_front(id);
  endfunction

  function automatic int cq_pop_front(int c);
    int_queue q;
    q = class_queue[c];
    return q.items.pop_front();
  endfunction

  function automatic void dq_push_back(int v, int id);
    int_queue q;
    q = delivered_order[v];
    q.items.push_back(id);
  endfunction

  function automatic int dq_pop_front(int v);
    int_queue q;
    q = delivered_order[v];
    return q.items.pop_front();
  endfunction

  function automatic void dq_delete(int v);
    int_queue q;
    q = delivered_order[v];
    q.items.delete();
  endfunction

  function automatic void q_push(int_queue q, int value);
    q.items.push_back(value);
  endfunction

  function automatic int q_pop(int_queue q);
    return q.items.pop_front();
  endfunction

  function automatic void lq_push_back(int l, lane_entry_t entry);
    lane_queue q;
    q = lane_fifo[l];
    q.items.push_back(entry);
  endfunction

  function automatic lane_entry_t lq_pop_front(int l);
    lane_queue q;
    q = lane_fifo[l];
    return q.items.pop_front();
  endfunction

  // reset tracking

  real last_reset_ns = 0.0;
  bit any_reset;
  assign any_reset = !core_rst_n || !tx_rst_n || (rx_rst_n != 4'hF);

  always @(negedge core_clk) if (any_reset) last_reset_ns = $realtime;
  always @(negedge tx_clk) if (any_reset) last_reset_ns = $realtime;

  // reference cases: crossbar traffic, expected receive stream and expected lane frames

  localparam int CASE_RECORDS = 4096;
  logic [143:0] case_tx [CASE_RECORDS];
  logic [135:0] case_rx [CASE_RECORDS];
  logic [31:0] case_frames [4 * CASE_RECORDS];
  logic [31:0] case_grants [CASE_RECORDS];
  bit case_mode = 1'b0;
  int_queue case_rx_expected [16];
  // with the far end in place, the packets it receives are checked against the receive file, and
  // with case_mirror set it also sends every packet of the case to the block
  int_queue case_far_expected [16];
  bit case_mirror = 1'b0;
  bit case_far = 1'b0;
  int_queue case_frame_expected [16];
  int case_rx_left = 0;
  int case_frames_left = 0;
  int case_fc_corrupt = 0;
  int case_fc_count = 0;
  int case_offsets [9];

  initial begin
    for (int v = 0; v < 16; v++) begin
      case_rx_expected[v] = new();
      case_far_expected[v] = new();
      case_frame_expected[v] = new();
    end
    for (int i = 0; i < 9; i++) case_offsets[i] = 0;
  end

  // a lane frame against the model's frame: tag, frame start, packet dwords, VCRC
  function automatic void case_check_frame(logic [31:0] start, int vl);
    int index;
    int length;
    int_queue q;
    q = case_frame_expected[vl];
    if (q.items.size() == 0) begin
      fail($sformatf("data frame on VL %0d that the reference case does not hold", vl));
      return;
    end
    index = q_pop(q);
    case_frames_left--;
    length = fr_length;
    if (case_frames[index + 1] != start) begin
      fail($sformatf("frame start %h on the lanes, the reference case has %h", start, case_frames[index + 1]));
      return;
    end
    for (int d = 0; d < length; d++) begin
      if (fr_dwords[d] != case_frames[index + 2 + d]) begin
        fail($sformatf("VL %0d frame of case packet %0d: dword %0d is %h on the lanes, %h in the reference case", vl,
                       case_frames[index][15:0], d, fr_dwords[d], case_frames[index + 2 + d]));
        return;
      end
    end
  endfunction

  function automatic bit case_frame_corrupted(int vl);
    int_queue q;
    q = case_frame_expected[vl];
    if (q.items.size() == 0) return 1'b0;
    return case_frames[q.items[0]][23:16] == 8'd1;
  endfunction

  // transmit lane decoder and channel model

  // channel settings
  int lane_delay [4] = '{3, 3, 3, 3};
  int lane_phase_ps [4] = '{150, 400, 700, 950};
  int lane_hold [4] = '{0, 0, 0, 0};
  int lane_drop [4] = '{0, 0, 0, 0};
  bit lane_elastic = 1'b0;
  int elastic_adds [4] = '{0, 0, 0, 0};
  int elastic_drops [4] = '{0, 0, 0, 0};

  // armed corruption of the next matching frame
  localparam int MUT_NONE = 0;
  localparam int MUT_FC_LIMIT = 1;
  int mut_kind = MUT_NONE;
  int mut_vl = -1;
  int mut_done = 0;
  // FCCL that the next FC frame of mut_vl carries instead of its own, under a good LPCRC
  int mut_fccl = 0;
  logic [31:0] mut_body;
  bit mut_rewrite = 1'b0;

  // TS2 stripes sent since the last TS1 stripe, and their least and greatest count before a link-up
  int ts2_run = 0;
  int ts2_total = 0;
  int ts2_least = 1000000;
  int ts2_most = 0;

  // control-word lookalikes seen inside data frames on the transmit lanes
  int marker_lookalikes = 0;
  int fsd_lookalikes = 0;

  // decoder state
  int tx_stripe_seq = 0;
  int tx_run = 0;
  int tx_gap = 0;
  bit tx_run_clean = 1'b0;
  int tx_marker_slot = -1;
  bit tx_training = 1'b1;
  bit fr_active = 1'b0;
  int fr_type = 0;
  int fr_length = 0;
  int fr_mutate = 0;
  bit fr_corrupted = 1'b0;
  logic [31:0] fr_dwords [$];
  real fr_start_ns = 0.0;
  logic [31:0] fr_start_dword;
  int fctbs_model [8];
  int fc_seen_count = 0;
  int fc_after_training = 0;
  int core_reset_tx_cycles = 0;
  int ts1_in_lane_reset = 0;
  int data_frames_seen = 0;
  int bad_vcrc_frames = 0;
  longint lane_count [5];

  // flow-control frames seen on the lanes
  int fc_vl [$];
  int fc_op [$];
  real fc_time [$];
  int fc_fccl [$];
  int fc_fctbs [$];
  bit fc_corrupt [$];

  // lane-side data-packet log for the rate figure
  real lane_log_time [$];
  int lane_log_bytes [$];

  function automatic logic [31:0] ts_word(int kind, int lane);
    return {8'hBC, 8'(kind), 8'(lane), 8'h4A};
  endfunction

  function automatic logic [31:0] fsd_word(int kind, int length);
    logic [7:0] second;
    second = {4'(kind), 4'(length >> 8)};
    return {8'hFB, second, 8'(length), 8'hFB ^ second ^ 8'(length) ^ 8'h5A};
  endfunction

  function automatic bit fsd_ok(logic [31:0] d);
    return d[31:24] == 8'hFB && d[7:0] == (8'hFB ^ d[23:16] ^ d[15:8] ^ 8'h5A);
  endfunction

  function automatic void finish_data_frame(output int tag_id);
    int id;
    int length;
    int vl;
    logic [15:0] crc;
    bit content_ok;
    length = fr_length - 1;
    vl = fr_dwords[0][31:28];
    id = fr_dwords[2];
    tag_id = -1;
    if (case_mode) begin
      vl = fr_dwords[0][31:28];
      case_check_frame(fr_start_dword, vl);
      data_frames_seen++;
      if (vl <= 7) begin
        lane_log_time.push_back(fr_start_ns);
        lane_log_bytes.push_back(4 * length + 2);
      end
      return;
    end
    crc = 16'hFFFF;
    for (int d = 0; d < length; d++) crc = crc16_dword(crc, fr_dwords[d]);
    crc = ~crc;
    data_frames_seen++;
    if (fr_dwords[1][26:16] != 11'(length)) fail($sformatf("lane frame length %0d but LRH packet length %0d", length, fr_dwords[1][26:16]));
    if (id < 0 || id >= pk_count || pk_class[id] == 9) begin
      fail($sformatf("lane frame carries unknown packet number %0d", id));
      return;
    end
    tag_id = id;
    if (pk_vl(id) != vl) fail($sformatf("packet %0d sent on VL %0d, LRH says %0d", id, pk_vl(id), vl));
    if (pk_gap[id]) begin
      if (fr_dwords[length] != {~crc, 16'h0}) fail($sformatf("packet %0d: frame after a crossbar gap lacks the inverted VCRC", id));
      bad_vcrc_frames++;
      return;
    end
    if (fr_dwords[length] != {crc, 16'h0}) begin
      fail($sformatf("packet %0d: VCRC on the lanes %h, expected %h", id, fr_dwords[length], {crc, 16'h0}));
      bad_vcrc_frames++;
    end
    content_ok = (length == pk_len[id]);
    for (int d = 0; d < length && content_ok; d++) content_ok = (fr_dwords[d] == pk_dword(id, d));
    if (!content_ok) fail($sformatf("packet %0d differs on the lanes from what the crossbar sent", id));
    if (vl <= 7) begin
      lane_log_time.push_back(fr_start_ns);
      lane_log_bytes.push_back(4 * length + 2);
    end
  endfunction

  function automatic void finish_fc_frame(output int tag_id);
    logic [31:0] body;
    logic [15:0] crc;
    int vl;
    body = fr_dwords[0];
    crc = ~crc16_dword(16'hFFFF, body);
    vl = body[15:12];
    fc_seen_count++;
    if (fr_dwords[1] != {crc, 16'h0}) fail($sformatf("FC frame LPCRC %h, expected %h", fr_dwords[1], {crc, 16'h0}));
    if (vl > 7) fail($sformatf("FC frame for VL %0d", vl));
    if (body[31:28] > 1) fail($sformatf("FC frame op %0d", body[31:28]));
    if (fc_after_training == 0 && body[31:28] != 1) fail("first FC frame after training is not an initialization");
    fc_after_training++;
    if (vl <= 7 && body[27:16] != 12'(fctbs_model[vl]))
      fail($sformatf("FC frame VL %0d carries FCTBS %0d, the lanes carried %0d credits", vl, body[27:16], fctbs_model[vl] % 4096));
    fc_vl.push_back(vl);
    fc_op.push_back(body[31:28]);
    fc_time.push_back($realtime);
    fc_fccl.push_back(body[11:0]);
    fc_fctbs.push_back(body[27:16]);
    fc_corrupt.push_back(fr_corrupted);
    tag_id = fc_vl.size() - 1;
  endfunction

  logic [31:0] stripe_in [4];
  logic [31:0] stripe_out [4];

  always @(negedge tx_clk) begin
    bit all_valid;
    bit none_valid;
    int tag_kind [2];
    int tag_id [2];
    int tags;
    int frame_id;
    all_valid = (tx_valid == 4'hF);
    none_valid = (tx_valid == 4'h0);
    tag_kind = '{0, 0};
    tag_id = '{-1, -1};
    tags = 0;
    for (int l = 0; l < 4; l++) begin
      stripe_in[l] = tx_data[l];
      stripe_out[l] = tx_data[l];
    end

    if (!all_valid && !none_valid) fail($sformatf("tx_valid differs between lanes (%b)", tx_valid));
    if (!tx_rst_n && !none_valid) fail("tx_valid high during transmit reset");
    // the transmit FIFOs are held once the core reset has crossed the synchronizer
    core_reset_tx_cycles = core_rst_n ? 0 : core_reset_tx_cycles + 1;
    if (core_reset_tx_cycles > 4 && !none_valid) fail("tx_valid high during core reset");

    // gearbox gap pattern
    if (!all_valid) lane_count[4]++;
    if (all_valid) begin
      if (tx_gap > 0) begin
        if (tx_gap > 1 && ($realtime - last_reset_ns) > 500.0) fail($sformatf("tx_valid low for %0d cycles", tx_gap));
        tx_run_clean = (tx_gap == 1);
        tx_gap = 0;
        tx_run = 0;
      end
      tx_run++;
      if (tx_run > 32 && ($realtime - last_reset_ns) > 500.0) fail("tx_valid high for more than 32 cycles");
    end else begin
      if (tx_gap == 0 && tx_run_clean && tx_run != 32 && ($realtime - last_reset_ns) > 500.0)
        fail($sformatf("tx_valid run of %0d cycles between gaps", tx_run));
      tx_gap++;
    end

    // the marker phase restarts with a reset of either side of the transmit FIFOs
    if (any_reset) tx_marker_slot = -1;
    if (!tx_rst_n) begin
      tx_marker_slot = -1;
      tx_training = 1'b1;
      fr_active = 1'b0;
    end else if (all_valid) begin
      bit is_marker;
      bit is_ts1;
      bit is_ts2;
      bit any_ts;
      is_marker = 1'b1;
      is_ts1 = 1'b1;
      is_ts2 = 1'b1;
      any_ts = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (stripe_in[l] != MARKER) is_marker = 1'b0;
        if (tx_marker_slot >= 0 && tx_marker_slot != 1023) is_marker = 1'b0;
        if (stripe_in[l] != ts_word(1, l)) is_ts1 = 1'b0;
        if (stripe_in[l] != ts_word(2, l)) is_ts2 = 1'b0;
        if (stripe_in[l][31:24] == 8'hBC && stripe_in[l][7:0] == 8'h4A && stripe_in[l][23:16] inside {8'h01, 8'h02}) any_ts = 1'b1;
      end
      if (!is_marker && fr_active && stripe_in[0] == MARKER && stripe_in[1] == MARKER && stripe_in[2] == MARKER && stripe_in[3] == MARKER)
        marker_lookalikes++;
      if (tx_marker_slot >= 0) tx_marker_slot++;

      if (is_marker) begin
        lane_count[3] += 4;
        if (tx_marker_slot >= 0 && tx_marker_slot != 1024) fail($sformatf("alignment marker after %0d stripes", tx_marker_slot));
        tx_marker_slot = 0;
      end else begin
        if (tx_marker_slot == 1024) fail("alignment marker missing on the transmit lanes");
        if (is_ts1 && rx_rst_n != 4'hF) ts1_in_lane_reset++;
        if (is_ts1) ts2_run = 0;
        if (is_ts2) begin
          ts2_run++;
          ts2_total++;
        end
        if (is_ts1 || is_ts2) begin
          fr_active = 1'b0;
          tx_training = 1'b1;
          fc_after_training = 0;
          for (int v = 0; v < 8; v++) fctbs_model[v] = 0;
        end else if (any_ts && tx_training) begin
          fail("training stripe with mixed or wrong lane words");
        end else begin
          bit frame_ended;
          bit fsd_seen;
          logic [31:0] flip [4];
          frame_ended = 1'b0;
          fsd_seen = 1'b0;
          if (tx_training) begin
            // at least 16 TS2 stripes go out before the first frame
            if (ts2_run < 16) fail($sformatf("link up after %0d TS2 stripes", ts2_run));
            if (ts2_run < ts2_least) ts2_least = ts2_run;
            if (ts2_run > ts2_most) ts2_most = ts2_run;
            ts2_run = 0;
          end
          tx_training = 1'b0;
          for (int j = 0; j < 4; j++) begin
            logic [31:0] d;
            flip[j] = 32'h0;
            d = {stripe_in[0][31 - 8 * j -: 8], stripe_in[1][31 - 8 * j -: 8], stripe_in[2][31 - 8 * j -: 8], stripe_in[3][31 - 8 * j -: 8]};
            if (fr_active) lane_count[fr_type == 1 ? 1 : 2]++;
            else if (d == IDLE) lane_count[0]++;
            else lane_count[fr_type == 1 ? 1 : 2]++;
            if (!fr_active) begin
              if (d == IDLE) begin
              end else if (fsd_ok(d)) begin
                int length;
                int kind;
                kind = d[23:20];
                length = d[19:8];
                if (fsd_seen) fail("two frame starts in one stripe");
                fsd_seen = 1'b1;
                if (kind == 1 && (length < 7 || length > 1057)) fail($sformatf("data frame length %0d", length));
                else if (kind == 2 && length != 2) fail($sformatf("FC frame length %0d", length));
                else if (kind != 1 && kind != 2) fail($sformatf("frame type %0d", kind));
                else begin
                  fr_active = 1'b1;
                  fr_type = kind;
                  fr_length = length;
                  fr_dwords.delete();
                  fr_start_ns = $realtime;
                  fr_start_dword = d;
                  fr_corrupted = 1'b0;
                end
              end else begin
                fail($sformatf("dword %h where a frame start or idle belongs", d));
              end
            end else begin
              fr_dwords.push_back(d);
              if (fr_type == 1 && fsd_ok(d)) fsd_lookalikes++;
              // corrupt a payload dword or the FCCL field of a chosen frame
              if (case_mode && fr_type == 1 && fr_dwords.size() == 4 && case_frame_corrupted(fr_dwords[0][31:28])) begin
                flip[j] = 32'h0001_0000;
                fr_corrupted = 1'b1;
              end
              if (case_mode && fr_type == 2 && fr_dwords.size() == 1) begin
                case_fc_count++;
                if (case_fc_count == case_fc_corrupt) begin
                  flip[j] = 32'h0000_0400;
                  fr_corrupted = 1'b1;
                end
              end
              if (fr_type == 2 && fr_dwords.size() == 1 && mut_kind == MUT_FC_LIMIT && mut_vl == d[15:12]) begin
                mut_body = {d[31:12], 12'(mut_fccl)};
                flip[j] = d ^ mut_body;
                fr_dwords[0] = mut_body;
                mut_rewrite = 1'b1;
              end
              if (fr_type == 2 && fr_dwords.size() == 2 && mut_kind == MUT_FC_LIMIT && mut_rewrite) begin
                flip[j] = d ^ {~crc16_dword(16'hFFFF, mut_body), 16'h0};
                fr_dwords[1] = {~crc16_dword(16'hFFFF, mut_body), 16'h0};
                mut_rewrite = 1'b0;
                mut_kind = MUT_NONE;
                mut_done++;
              end
              if (fr_type == 1 && fr_dwords.size() == 1 && d[31:28] <= 7) begin
                fctbs_model[d[31:28]] = (fctbs_model[d[31:28]] + (fr_length - 1 + 15) / 16) % 4096;
              end
              if (fr_dwords.size() == fr_length) begin
                fr_active = 1'b0;
                frame_ended = 1'b1;
                if (fr_type == 1) begin
                  finish_data_frame(frame_id);
                  if (fr_corrupted && frame_id >= 0 && !case_mode) pk_must_drop[frame_id] = 1'b1;
                end else begin
                  finish_fc_frame(frame_id);
                end
                if (tags < 2) begin
                  tag_kind[tags] = fr_type == 1 ? 2 : 1;
                  tag_id[tags] = frame_id;
                end
                tags++;
              end
            end
          end
          if (tags > 2) fail("more than two frames end in one stripe");
          for (int j = 0; j < 4; j++) begin
            for (int l = 0; l < 4; l++) stripe_out[l][31 - 8 * j -: 8] = stripe_out[l][31 - 8 * j -: 8] ^ flip[j][31 - 8 * l -: 8];
          end
        end
      end
    end

    // into the lane queues
    for (int l = 0; l < 4; l++) begin
      lane_entry_t entry;
      entry.word = stripe_out[l];
      entry.valid = tx_valid[l];
      entry.tag_kind = tag_kind;
      entry.tag_id = tag_id;
      entry.seq = tx_stripe_seq;
      if (!partner_active) lq_push_back(l, entry);
    end
    tx_stripe_seq++;
  end

  // receive lanes: each clock is the transmit clock delayed by its phase, or off by a ppm figure
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic clock = 1'b0;
    logic [31:0] word = 32'h0;
    logic valid = 1'b0;
    bit started = 1'b0;

    assign rx_clk[lane] = partner_active ? partner_clk[lane] : clock;
    assign rx_data[lane] = partner_active ? partner_data[lane] : word;
    assign rx_valid[lane] = partner_active ? partner_valid[lane] : valid;

    initial begin
      real edge_ps;
      longint last_ps;
      longint next_ps;
      // the runs set the phases at time 0
      #0.001;
      #((lane_phase_ps[lane] - 1) / 1000.0);
      edge_ps = 0.0;
      last_ps = 0;
      // the loopback stops for good once the far end drives the lanes
      while (!partner_active) begin
        edge_ps = edge_ps + rx_lane_period_ns[lane] * 500.0;
        next_ps = longint'(edge_ps);
        #((next_ps - last_ps) / 1000.0);
        last_ps = next_ps;
        clock = ~clock;
      end
    end

    always @(negedge clock) begin
      lane_entry_t entry;
      bit have;
      have = 1'b0;
      if (!started && lane_fifo[lane].items.size() >= lane_delay[lane]) started = 1'b1;
      if (started) begin
        if (lane_drop[lane] > 0) begin
          while (lane_drop[lane] > 0 && lane_fifo[lane].items.size() > 0) begin
            void'(lq_pop_front(lane));
            lane_drop[lane]--;
          end
          lane_drop[lane] = 0;
        end
        if (lane_hold[lane] > 0) begin
          lane_hold[lane]--;
        end else if (lane_elastic && lane_fifo[lane].items.size() < lane_delay[lane]) begin
          // clock faster than the far end: add a gap
          elastic_adds[lane]++;
        end else begin
          if (lane_elastic && lane_fifo[lane].items.size() > lane_delay[lane] && !lane_fifo[lane].items[0].valid) begin
            void'(lq_pop_front(lane));
            elastic_drops[lane]++;
          end
          if (lane_fifo[lane].items.size() > 0) begin
            entry = lq_pop_front(lane);
            have = 1'b1;
          end
        end
      end
      if (have) begin
        word <= entry.word;
        valid <= entry.valid;
        if (entry.valid && entry.tag_kind[0] != 0) begin
          if (lane_events.pops.exists(entry.seq)) lane_events.pops[entry.seq]++;
          else lane_events.pops[entry.seq] = 1;
          if (lane_events.pops[entry.seq] == 4) begin
            lane_event_t event_item;
            for (int t = 0; t < 2; t++) begin
              if (entry.tag_kind[t] != 0) begin
                event_item.kind = entry.tag_kind[t];
                event_item.id = entry.tag_id[t];
                event_item.time_ns = $realtime;
                lane_events.items.push_back(event_item);
              end
            end
            lane_events.pops.delete(entry.seq);
          end
        end
      end else begin
        valid <= 1'b0;
      end
    end
  end

  // crossbar transmit model

  int cycle = 0;
  int pins_head [10];
  int refresh_wait [10];
  int refill_wait [10];
  int granted_list [$];
  real granted_ready_ns [$];
  int send_id = -1;
  int send_word = 0;
  int hold_min = 0;
  int hold_max = 0;
  int refresh_cycles = REFRESH_CYCLES;
  bit single_queue = 1'b0;
  int refill_max = 4;
  int gap_target = -1;
  int gap_after_word = 3;
  int gap_cycles = 40;
  int gap_left = 0;
  int grants_total = 0;
  int grants_class [10];
  int credits_class [10];
  int abort_run = 0;
  // the crossbar transmit port is driven by a directed check, and the crossbar model leaves it alone
  bit xbar_direct = 1'b0;
  int abort_cycles_after_reset = 0;
  bit core_reset_seen = 1'b0;
  int since_core_release = -1;
  int discard_class = -1;
  real discard_at_ns = 0.0;
  int discards = 0;

  // credit view built from the lanes
  int granted_credits [8];
  int fccl_view [8];
  bit fccl_known [8];
  // the limit before the last FC packet, which the arbiter may still use within the FC bound
  int fccl_previous [8];
  real fccl_previous_until [8] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0, -1.0};
  int fc_checks = 0;
  int fc_armed_vl = -1;
  real fc_armed_time = 0.0;
  real fc_bound_ns;
  bit table_in_use = 1'b0;
  real fc_worst_ns = 0.0;

  // traffic generation
  int gen_depth [10];
  int gen_min_len [10];
  int gen_max_len [10];
  bit gen_vl15_sparse = 1'b0;
  real gen_vl15_interval_ns = 4000.0;
  real gen_vl15_last_ns = 0.0;
  int vl15_in_flight = 0;
  bit gen_vl15_droppable = 1'b0;
  bit gen_grh = 1'b0;

  function automatic int new_packet(int cls, int length, bit grh);
    int id;
    id = pk_count;
    if (pk_count >= MAX_PKT - 1) begin
      fail("packet store full");
      return 0;
    end
    pk_count++;
    pk_class[id] = cls;
    pk_len[id] = length;
    pk_grh[id] = grh;
    pk_cfg[id] = '0;
    pk_state[id] = ST_QUEUED;
    pk_may_drop[id] = 1'b0;
    pk_must_drop[id] = 1'b0;
    pk_gap[id] = 1'b0;
    pk_rx_done[id] = -1.0;
    pk_grant_time[id] = -1.0;
    pk_base[id] = -1;
    pk_word_count[id] = 0;
    pk_hold[id] = -1;
    pk_lookalike[id] = 1'b0;
    if (cls == 8) vl15_in_flight++;
    if (cls == 8 && gen_vl15_droppable) pk_may_drop[id] = 1'b1;
    cq_push_back(cls, id);
    return id;
  endfunction

  // packet lengths from a payload of 256 bytes to the MTU, with and without a GRH
  function automatic int random_length(int cls);
    int payload;
    bit grh;
    gen_grh = 1'b0;
    if (gen_min_len[cls] > 0) return $urandom_range(gen_max_len[cls], gen_min_len[cls]);
    payload = 256 + 4 * $urandom_range(64, 0);
    grh = ($urandom_range(3, 0) == 0);
    gen_grh = grh;
    return (8 + (grh ? 40 : 0) + 12 + payload + 4) / 4;
  endfunction

  function automatic int new_config(int command, int address, logic [31:0] data);
    int id;
    id = new_packet(9, 4, 1'b0);
    pk_cfg[id] = {4'(command), 12'(address), 80'h0, data};
    return id;
  endfunction

  function automatic void requeue_granted();
    int id;
    for (int i = granted_list.size() - 1; i >= 0; i--) begin
      id = granted_list[i];
      pk_state[id] = ST_QUEUED;
      pk_may_drop[id] = 1'b0;
      cq_push_front(pk_class[id], id);
    end
    granted_list.delete();
    granted_ready_ns.delete();
    send_id = -1;
    send_word = 0;
  endfunction

  function automatic int outstanding_grants();
    return granted_list.size();
  endfunction

  function automatic bit eligible_view(int vl, int credits);
    if (!fccl_known[vl]) return 1'b0;
    return ((fccl_view[vl] - (granted_credits[vl] + credits)) & 12'hFFF) <= 2048;
  endfunction

  // an FC packet sent while a frame of its VL is still arriving can lower the limit, because the
  // open write already counts as occupied and ABR counts the frame only at its end
  function automatic bit grant_allowed(int vl, int credits);
    if (eligible_view(vl, credits)) return 1'b1;
    if ($realtime > fccl_previous_until[vl]) return 1'b0;
    return ((fccl_previous[vl] - (granted_credits[vl] + credits)) & 12'hFFF) <= 2048;
  endfunction

  // crossbar receive model and scoreboard

  int rx_ready_mode = 0;
  int rx_ready_percent = 100;
  int rx_collect_id = -1;
  int rx_collect_vl = 0;
  logic [31:0] rx_collect_dwords [$];
  bit rx_prev_stall = 1'b0;
  logic [135:0] rx_prev_beat;
  int delivered_total = 0;
  int delivered_vl [16];
  int credits_delivered [16];
  real xbar_log_time [$];
  int xbar_log_bytes [$];
  real rx_packet_start = 0.0;
  int resp_address [$];
  logic [31:0] resp_value [$];

  function automatic void case_deliver(int vl, logic [31:0] dwords [$], bit far = 1'b0);
    int_queue q;
    int record;
    int total;
    q = far ? case_far_expected[vl] : case_rx_expected[vl];
    if (vl == 15 && vl15_in_flight > 0) vl15_in_flight--;
    if (q.items.size() == 0) begin
      fail($sformatf("packet on VL %0d that the reference case does not expect%s", vl, far ? " at the far end" : ""));
      return;
    end
    record = q_pop(q);
    case_rx_left--;
    total = 0;
    for (int r = record; r < CASE_RECORDS; r++) begin
      for (int j = 0; j <= (case_rx[r][130] ? int'(case_rx[r][129:128]) : 3); j++) begin
        if (total >= dwords.size() || dwords[total] != case_rx[r][127 - 32 * j -: 32]) begin
          fail($sformatf("VL %0d packet differs from the reference case at dword %0d%s", vl, total, far ? " at the far end" : ""));
          return;
        end
        total++;
      end
      if (case_rx[r][130]) break;
    end
    if (total != dwords.size()) fail($sformatf("VL %0d packet of %0d dwords, the reference case has %0d%s", vl, dwords.size(), total, far ? " at the far end" : ""));
  endfunction

  function automatic void deliver(int vl, logic [31:0] dwords [$], int count_dwords);
    int id;
    int expected;
    bit found;
    if (case_mode) begin
      case_deliver(vl, dwords);
      if (vl <= 7) begin
        xbar_log_time.push_back(rx_packet_start);
        xbar_log_bytes.push_back(4 * count_dwords + 2);
      end
      return;
    end
    if (count_dwords < 6) begin
      fail($sformatf("packet of %0d dwords delivered on VL %0d", count_dwords, vl));
      return;
    end
    id = dwords[2];
    if (id < 0 || id >= pk_count || pk_class[id] == 9) begin
      fail($sformatf("delivered packet with unknown number %0d on VL %0d", id, vl));
      return;
    end
    if (pk_vl(id) != vl) fail($sformatf("packet %0d delivered on VL %0d, sent on %0d", id, vl, pk_vl(id)));
    if (count_dwords != pk_len[id]) fail($sformatf("packet %0d delivered with %0d dwords, sent with %0d", id, count_dwords, pk_len[id]));
    else begin
      for (int d = 0; d < count_dwords; d++) begin
        if (dwords[d] != pk_dword(id, d)) begin
          fail($sformatf("packet %0d corrupted at dword %0d: %h, expected %h", id, d, dwords[d], pk_dword(id, d)));
          break;
        end
      end
    end
    if (pk_must_drop[id]) fail($sformatf("packet %0d was corrupted on the lanes and still delivered", id));
    if (pk_gap[id]) fail($sformatf("packet %0d had a crossbar gap and still delivered", id));
    // order per VL, with losses only where the bench allows them
    found = 1'b0;
    while (delivered_order[pk_vl(id)].items.size() > 0) begin
      expected = dq_pop_front(pk_vl(id));
      if (expected == id) begin
        found = 1'b1;
        break;
      end
      if (!pk_may_drop[expected] && !pk_must_drop[expected] && !pk_gap[expected])
        fail($sformatf("packet %0d on VL %0d lost (packet %0d delivered after it)", expected, pk_vl(expected), id));
    end
    if (!found) fail($sformatf("packet %0d delivered out of order, twice or before it was sent", id));
    pk_state[id] = ST_DELIVERED;
    delivered_total++;
    delivered_vl[vl]++;
    credits_delivered[vl] += pk_credits(id);
    if (pk_class[id] == 8 && vl15_in_flight > 0) vl15_in_flight--;
    if (vl <= 7) begin
      xbar_log_time.push_back(rx_packet_start);
      xbar_log_bytes.push_back(4 * count_dwords + 2);
    end
  endfunction

  // read order of the receive buffer: VL15 first, then the data VLs in round robin. A packet is
  // taken as committed a fixed time after its last lane word, and the read of the next packet as
  // decided no earlier than the word READ_AHEAD_WORDS before its first word left on the receive
  // stream, because the reads in flight and the output stage hold fewer words than that.
  localparam int READ_AHEAD_WORDS = 12;
  localparam real COMMIT_CORE_CYCLES = 16.0;
  real read_word_times [$];
  int read_round_robin = 7;
  int read_order_checks = 0;

  function automatic int waiting_head(int vl);
    int_queue q;
    int id;
    q = delivered_order[vl];
    if (q.items.size() == 0) return -1;
    id = q.items[0];
    if (pk_may_drop[id] || pk_must_drop[id] || pk_gap[id] || pk_rx_done[id] < 0.0) return -1;
    return id;
  endfunction

  function automatic bit committed_before(int id, real decided);
    return id >= 0 && pk_rx_done[id] + FC_BOUND_LANE_CYCLES * tx_period_ns + COMMIT_CORE_CYCLES * core_period_ns <= decided;
  endfunction

  function automatic void check_read_order(int vl);
    real decided;
    decided = read_word_times.size() == READ_AHEAD_WORDS ? read_word_times[0] : 0.0;
    if (vl > 7) return;
    read_order_checks++;
    if (committed_before(waiting_head(15), decided))
      fail($sformatf("VL %0d read while VL15 packet %0d waited in the receive buffer", vl, waiting_head(15)));
    for (int step = 1; step < 8; step++) begin
      int u;
      u = (read_round_robin + step) % 8;
      if (u == vl) break;
      if (committed_before(waiting_head(u), decided))
        fail($sformatf("receive stream went from VL %0d to VL %0d past VL %0d, whose packet %0d waited", read_round_robin, vl, u, waiting_head(u)));
    end
    read_round_robin = vl;
  endfunction

  // link state tracking

  bit link_prev = 1'b0;
  bit link_stable = 1'b0;
  real risk_from_ns = -1.0;
  real link_down_ns = -1.0;
  int link_down_cycles = 0;

  // every packet on its way that could not have reached the far buffer before the disruption
  function automatic void mark_at_risk(real from_ns);
    for (int id = 0; id < pk_count; id++) begin
      if (pk_class[id] <= 8 && (pk_state[id] == ST_GRANTED || pk_state[id] == ST_SENT)) begin
        if (pk_rx_done[id] < 0.0 || pk_rx_done[id] > from_ns) pk_may_drop[id] = 1'b1;
      end
    end
  endfunction

  function automatic void fc_view_update(int vl, int fccl, real arrival);
    int head;
    bit was_eligible;
    head = pins_head[vl];
    was_eligible = head >= 0 && eligible_view(vl, pk_credits(head));
    if (fccl_known[vl]) begin
      fccl_previous[vl] = fccl_view[vl];
      fccl_previous_until[vl] = arrival + fc_bound_ns + (table_in_use ? FC_BOUND_TABLE_CYCLES * core_period_ns : 0.0);
    end
    fccl_view[vl] = fccl;
    fccl_known[vl] = 1'b1;
    // a credit-blocked VL freed by this FC packet, with nothing else asking
    if (head >= 0 && !was_eligible && eligible_view(vl, pk_credits(head)) && refresh_wait[vl] == 0
        && (xbar_tx_req & ~(10'(1) << vl)) == 10'h0 && outstanding_grants() < 2 && fc_armed_vl < 0) begin
      fc_armed_vl = vl;
      fc_armed_time = arrival;
    end
  endfunction

  // far end: its frames on the receive pins and the packets it took from the transmit lanes

  int_queue partner_order [16];
  int partner_depth [16];

  initial for (int v = 0; v < 16; v++) begin
    partner_order[v] = new();
    partner_depth[v] = 0;
  end

  function automatic void partner_events();
    while (partner.events.size() > 0) begin
      wl_partner_pkg::partner_event event_item;
      event_item = partner.events.pop_front();
      case (event_item.kind)
        wl_partner_pkg::EVENT_FC: begin
          grant_checker.fc_arrived(event_item.vl, event_item.op, event_item.fccl, event_item.good, event_item.time_ns);
          if (event_item.good && event_item.op <= 1 && event_item.vl <= 7 && xbar_link_up === 1'b1)
            fc_view_update(event_item.vl, event_item.fccl, event_item.time_ns);
        end
        wl_partner_pkg::EVENT_DATA: if (event_item.id >= 0) pk_rx_done[event_item.id] = event_item.time_ns;
        wl_partner_pkg::EVENT_ABANDONED: if (event_item.id >= 0) pk_may_drop[event_item.id] = 1'b1;
        default: begin
        end
      endcase
    end
  endfunction

  // a packet for the far end to send, delivered on the receive stream
  function automatic int new_partner_packet(int vl, int length, int mode, bit skip_credit, bit lookalike);
    int id;
    logic [31:0] dwords [$];
    id = pk_count;
    if (pk_count >= MAX_PKT - 1) begin
      fail("packet store full");
      return 0;
    end
    pk_count++;
    pk_class[id] = vl == 15 ? 8 : vl;
    pk_len[id] = length;
    pk_grh[id] = 1'b0;
    pk_cfg[id] = '0;
    pk_state[id] = ST_SENT;
    pk_may_drop[id] = 1'b0;
    pk_must_drop[id] = mode != 0;
    pk_gap[id] = 1'b0;
    pk_rx_done[id] = -1.0;
    pk_grant_time[id] = -1.0;
    pk_base[id] = -1;
    pk_word_count[id] = 0;
    pk_hold[id] = -1;
    pk_lookalike[id] = lookalike;
    for (int d = 0; d < length; d++) dwords.push_back(pk_dword(id, d));
    partner.send_packet(vl, id, dwords, mode, skip_credit);
    dq_push_back(vl, id);
    if (vl == 15) vl15_in_flight++;
    return id;
  endfunction

  function automatic void partner_traffic();
    for (int v = 0; v < 16; v++) begin
      while (partner_depth[v] > partner.queued_packets(v)) void'(new_partner_packet(v, random_length(v == 15 ? 8 : v), 0, 1'b0, 1'b0));
    end
  endfunction

  // a crossbar packet as the far end received it
  function automatic void partner_deliver(int vl, logic [31:0] dwords [$], bit vcrc_good, bit length_good);
    int id;
    int expected;
    bit found;
    int_queue q;
    if (case_mode && case_far) begin
      if (!vcrc_good || !length_good) fail($sformatf("case packet reached the far end on VL %0d with a bad %s", vl, vcrc_good ? "length" : "VCRC"));
      else case_deliver(vl, dwords, 1'b1);
      return;
    end
    if (dwords.size() < 6) begin
      if (link_stable) fail($sformatf("far end received a packet of %0d dwords on VL %0d", dwords.size(), vl));
      return;
    end
    id = dwords[2];
    if (id < 0 || id >= pk_count || pk_class[id] == 9 || pk_base[id] >= 0) begin
      if (link_stable) fail($sformatf("far end received unknown packet number %0d on VL %0d", id, vl));
      return;
    end
    if (!vcrc_good || !length_good) begin
      if (pk_gap[id]) return;
      if (link_stable && !pk_may_drop[id]) fail($sformatf("packet %0d reached the far end with a bad %s", id, vcrc_good ? "length" : "VCRC"));
      return;
    end
    if (pk_gap[id]) fail($sformatf("packet %0d had a crossbar gap and reached the far end with a good VCRC", id));
    if (pk_vl(id) != vl) fail($sformatf("packet %0d reached the far end on VL %0d, sent on %0d", id, vl, pk_vl(id)));
    if (dwords.size() != pk_len[id]) fail($sformatf("packet %0d reached the far end with %0d dwords, sent with %0d", id, dwords.size(), pk_len[id]));
    else begin
      for (int d = 0; d < dwords.size(); d++) begin
        if (dwords[d] != pk_dword(id, d)) begin
          fail($sformatf("packet %0d reached the far end corrupted at dword %0d", id, d));
          break;
        end
      end
    end
    q = partner_order[pk_vl(id)];
    found = 1'b0;
    while (q.items.size() > 0) begin
      expected = q.items.pop_front();
      if (expected == id) begin
        found = 1'b1;
        break;
      end
      if (!pk_may_drop[expected] && !pk_must_drop[expected] && !pk_gap[expected])
        fail($sformatf("packet %0d on VL %0d lost on the way to the far end (packet %0d arrived after it)", expected, pk_vl(expected), id));
    end
    if (!found) fail($sformatf("packet %0d reached the far end out of order, twice or before it was sent", id));
    pk_rx_done[id] = $realtime;
    pk_state[id] = ST_DELIVERED;
    if (pk_class[id] == 8 && vl15_in_flight > 0) vl15_in_flight--;
  endfunction

  function automatic int partner_undelivered();
    int count;
    count = 0;
    for (int v = 0; v < 16; v++) begin
      int_queue q;
      q = partner_order[v];
      foreach (q.items[i]) if (!pk_may_drop[q.items[i]] && !pk_must_drop[q.items[i]] && !pk_gap[q.items[i]]) count++;
    end
    return count;
  endfunction

  // the core-clock process: crossbar model, monitors and checks

  always @(negedge core_clk) begin
    bit grant;
    int grant_class;
    cycle++;
    grant = xbar_tx_grant === 1'b1;
    grant_class = xbar_tx_grant_class;

    // core reset and abort
    if (!core_rst_n) begin
      if (!core_reset_seen) begin
        // the receive buffer is cleared, so nothing sent before can be counted on
        for (int v = 0; v < 16; v++) begin
          int_queue q;
          q = delivered_order[v];
          for (int i = 0; i < q.items.size(); i++) pk_may_drop[q.items[i]] = 1'b1;
        end
      end
      core_reset_seen = 1'b1;
      since_core_release = 0;
      read_round_robin = 7;
      read_word_times.delete();
      for (int i = 0; i < 9; i++) case_offsets[i] = 0;
      table_in_use = 1'b0;
      if (xbar_tx_ready !== 1'b0) fail("xbar_tx_ready high during core reset");
      if (xbar_rx_valid !== 1'b0) fail("xbar_rx_valid high during core reset");
      if (xbar_tx_grant !== 1'b0) fail("xbar_tx_grant high during core reset");
      if (xbar_tx_abort !== 1'b1) fail("xbar_tx_abort low during core reset");
      if (xbar_rx_idle !== 1'b0) fail("xbar_rx_idle high during core reset");
      if (xbar_link_up !== 1'b0) fail("xbar_link_up high during core reset");
    end else if (core_reset_seen) begin
      since_core_release++;
      if (xbar_tx_abort === 1'b1) begin
        if (since_core_release > 12) fail("xbar_tx_abort still high 12 cycles after core reset");
      end else begin
        if (since_core_release < 3) fail($sformatf("xbar_tx_abort low %0d cycles after core reset ends", since_core_release));
        abort_cycles_after_reset = since_core_release;
        core_reset_seen = 1'b0;
      end
    end
    if (xbar_tx_abort === 1'b1) begin
      abort_run++;
      if (grant) fail("grant while xbar_tx_abort is high");
      grant = 1'b0;
      if (granted_list.size() > 0) requeue_granted();
    end else begin
      abort_run = 0;
    end

    // lane events: frames that reached the receive pins
    while (lane_events.items.size() > 0) begin
      lane_event_t event_item;
      event_item = lane_events.items.pop_front();
      if (event_item.kind == 2 && event_item.id >= 0) begin
        pk_rx_done[event_item.id] = event_item.time_ns;
      end else if (event_item.kind == 1 && event_item.id >= 0) begin
        grant_checker.fc_arrived(fc_vl[event_item.id], fc_op[event_item.id], fc_fccl[event_item.id], !fc_corrupt[event_item.id], event_item.time_ns);
        if (!fc_corrupt[event_item.id] && xbar_link_up === 1'b1) fc_view_update(fc_vl[event_item.id], fc_fccl[event_item.id], event_item.time_ns);
      end
    end
    partner_events();

    if (fc_armed_vl >= 0) begin
      if ((xbar_tx_req & ~(10'(1) << fc_armed_vl)) != 10'h0 || outstanding_grants() >= 2) fc_armed_vl = -1;
      else if ($realtime - fc_armed_time > fc_bound_ns + (table_in_use ? FC_BOUND_TABLE_CYCLES * core_period_ns : 0.0)) begin
        fail($sformatf("VL %0d freed by an FC packet at %.3f ns and not granted within %.3f ns", fc_armed_vl, fc_armed_time,
                       fc_bound_ns + (table_in_use ? FC_BOUND_TABLE_CYCLES * core_period_ns : 0.0)));
        fc_armed_vl = -1;
      end
    end

    // grants; with the port driven by a directed check, that check judges them
    if (grant && xbar_direct) begin
      grants_total++;
    end else if (grant) begin
      int id;
      grants_total++;
      if (grant_class > 9) begin
        fail($sformatf("grant of class %0d", grant_class));
      end else if (refresh_wait[grant_class] > 0) begin
        fail($sformatf("class %0d granted again before its request was refreshed", grant_class));
      end else if (class_queue[grant_class].items.size() == 0 || pins_head[grant_class] < 0) begin
        fail($sformatf("class %0d granted with no packet requested", grant_class));
      end else begin
        id = cq_pop_front(grant_class);
        if (id != pins_head[grant_class]) fail("grant taken on a head that the request did not show");
        if (grant_class <= 8 && xbar_link_up !== 1'b1 && link_down_cycles > 2) fail($sformatf("class %0d granted while the link is down", grant_class));
        if (grant_class <= 7) begin
          if (!partner_active && !grant_allowed(grant_class, pk_credits(id)))
            fail($sformatf("VL %0d granted %0d credits beyond its limit (granted %0d, FCCL %0d, known %0d)", grant_class,
                           pk_credits(id), granted_credits[grant_class], fccl_view[grant_class], fccl_known[grant_class]));
          granted_credits[grant_class] = (granted_credits[grant_class] + pk_credits(id)) % 4096;
          if (fc_armed_vl == grant_class) begin
            fc_checks++;
            if ($realtime - fc_armed_time > fc_worst_ns) fc_worst_ns = $realtime - fc_armed_time;
            fc_armed_vl = -1;
          end
        end
        grants_class[grant_class]++;
        credits_class[grant_class] += pk_credits(id);
        pk_state[id] = ST_GRANTED;
        pk_grant_time[id] = $realtime;
        granted_list.push_back(id);
        granted_ready_ns.push_back($realtime + core_period_ns * (pk_hold[id] >= 0 ? pk_hold[id] : hold_min + $urandom_range(hold_max - hold_min, 0)) + 0.1);
        if (granted_list.size() > 2) fail($sformatf("%0d grants outstanding", granted_list.size()));
        // the head stays on the pins through cycle g + refresh_cycles - 1
        refresh_wait[grant_class] = refresh_cycles + 1;
        if (single_queue) refill_wait[grant_class] = refresh_cycles + 1 + $urandom_range(refill_max, 0);
      end
    end

    // link state, after the grants of this cycle were judged on the old state
    if (xbar_link_up !== link_prev) begin
      if (xbar_link_up === 1'b1) begin
        for (int v = 0; v < 8; v++) begin
          granted_credits[v] = 0;
          fccl_known[v] = 1'b0;
          fccl_previous_until[v] = -1.0;
        end
        if (risk_from_ns >= 0.0) mark_at_risk(risk_from_ns);
        risk_from_ns = -1.0;
        note("link up");
      end else begin
        if (link_stable) fail("link went down unexpectedly");
        if (risk_from_ns < 0.0) risk_from_ns = $realtime - 60.0;
        link_down_ns = $realtime;
        for (int v = 0; v < 8; v++) begin
          fccl_known[v] = 1'b0;
          fccl_previous_until[v] = -1.0;
        end
        fc_armed_vl = -1;
        note("link down");
      end
      link_prev = xbar_link_up;
    end

    // transmit stream: the current word, held until taken
    if (xbar_direct) begin
      send_id = -1;
    end else if (xbar_tx_abort === 1'b1 || !core_rst_n) begin
      xbar_tx_valid <= 1'b0;
      send_id = -1;
      gap_left = 0;
    end else begin
      if (send_id < 0 && granted_list.size() > 0 && $realtime >= granted_ready_ns[0] && (pk_grant_time[granted_list[0]] < $realtime - 0.2)) begin
        send_id = granted_list[0];
        send_word = 0;
      end
      if (send_id >= 0 && gap_left == 0 && send_id == gap_target && send_word == gap_after_word) begin
        gap_left = gap_cycles;
        gap_target = -1;
        pk_gap[send_id] = 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
        xbar_tx_valid <= 1'b0;
      end else if (send_id >= 0) begin
        xbar_tx_valid <= 1'b1;
        xbar_tx_data <= pk_word(send_id, send_word);
        xbar_tx_vl <= pk_class[send_id] == 9 ? 4'h0 : 4'(pk_vl(send_id));
        xbar_tx_sop <= send_word == 0;
        xbar_tx_eop <= send_word == pk_words(send_id) - 1;
        xbar_tx_dwords <= (send_word == pk_words(send_id) - 1 && pk_class[send_id] != 9) ? 2'((pk_len[send_id] - 1) % 4) : 2'd3;
        if (xbar_tx_ready === 1'b1) begin
          if (pk_class[send_id] == 9) begin
            logic [127:0] command;
            command = pk_word(send_id, send_word);
            if (command[127:124] inside {4'd2, 4'd3} && command[123:112] < 32 && (command[12] || command[26])) table_in_use = 1'b1;
          end
          send_word++;
          if (send_word == pk_words(send_id)) begin
            pk_state[send_id] = ST_SENT;
            if (pk_class[send_id] <= 8 && pk_base[send_id] < 0) begin
              if (partner_active) q_push(partner_order[pk_vl(send_id)], send_id);
              else dq_push_back(pk_vl(send_id), send_id);
            end
            void'(granted_list.pop_front());
            void'(granted_ready_ns.pop_front());
            send_id = -1;
          end
        end
      end else begin
        xbar_tx_valid <= 1'b0;
      end
    end

    // head-of-queue discard: the packets still waiting for a class are dropped, so its request
    // is low for one cycle until the generator queues new ones
    if (discard_class >= 0 && $realtime >= discard_at_ns - 0.1) begin
      int_queue q;
      q = class_queue[discard_class];
      if (refresh_wait[discard_class] == 0 && q.items.size() > 0) begin
        q.items.delete();
        discards++;
      end
      discard_class = -1;
    end

    // requests, refreshed a fixed time after each grant
    for (int c = 0; c < 10; c++) begin
      if (refresh_wait[c] > 0) refresh_wait[c]--;
      if (refill_wait[c] > 0) refill_wait[c]--;
      if (refresh_wait[c] == 0) pins_head[c] = class_queue[c].items.size() > 0 ? class_queue[c].items[0] : -1;
      if (xbar_tx_abort === 1'b1 || !core_rst_n) pins_head[c] = -1;
    end
    for (int c = 0; c < 10 && !xbar_direct; c++) begin
      xbar_tx_req[c] <= pins_head[c] >= 0;
      xbar_tx_req_credits[7 * c +: 7] <= pins_head[c] >= 0 ? 7'(pk_class[pins_head[c]] == 9 ? 1 : pk_credits(pins_head[c])) : 7'd0;
    end

    // far end
    while (partner.received.size() > 0) begin
      wl_partner_pkg::received_packet packet;
      packet = partner.received.pop_front();
      partner_deliver(packet.vl, packet.dwords, packet.vcrc_good, packet.length_good);
    end
    if (partner_active) partner_traffic();

    // traffic generation
    for (int c = 0; c <= 8; c++) begin
      while (class_queue[c].items.size() < gen_depth[c] && !(single_queue && (refill_wait[c] > 0 || refresh_wait[c] > 0))) begin
        int length;
        length = random_length(c);
        void'(new_packet(c, length, gen_grh));
        if (single_queue) break;
      end
    end
    if (gen_vl15_sparse && vl15_in_flight == 0 && class_queue[8].items.size() == 0 && $realtime - gen_vl15_last_ns > gen_vl15_interval_ns) begin
      bit grh;
      grh = $urandom_range(1, 0);
      void'(new_packet(8, grh ? 80 : 70, grh));
      gen_vl15_last_ns = $realtime;
    end

    // receive stream
    begin
      bit ready;
      logic [135:0] beat;
      case (rx_ready_mode)
        0: ready = 1'b1;
        1: ready = $urandom_range(99, 0) < rx_ready_percent;
        default: ready = 1'b0;
      endcase
      xbar_rx_ready <= ready;
      beat = {xbar_rx_data, xbar_rx_vl, xbar_rx_sop, xbar_rx_eop, xbar_rx_dwords};
      if (core_rst_n && rx_prev_stall) begin
        if (xbar_rx_valid !== 1'b1) fail("xbar_rx_valid dropped before the word was taken");
        else if (beat !== rx_prev_beat) fail("receive word changed before it was taken");
      end
      if (core_rst_n && xbar_rx_valid === 1'b1 && xbar_rx_vl != 4'hE && xbar_rx_eop !== 1'b1 && xbar_rx_idle !== 1'b0)
        fail("xbar_rx_idle high while a packet is read from the receive buffer");
      rx_prev_stall = core_rst_n && xbar_rx_valid === 1'b1 && !ready;
      rx_prev_beat = beat;
      if (!core_rst_n) begin
        rx_collect_id = -1;
      end else if (xbar_rx_valid === 1'b1 && ready) begin
        if (xbar_rx_vl == 4'hE) begin
          if (!(xbar_rx_sop && xbar_rx_eop)) fail("register read response is not a one-word packet");
          if (xbar_rx_data[127:112] != 16'hC5E0 || xbar_rx_data[111:108] != 4'h0 || xbar_rx_data[95:32] != 64'h0)
            fail($sformatf("register read response %h", xbar_rx_data));
          if (rx_collect_id >= 0) fail("register read response inside a packet");
          resp_address.push_back(xbar_rx_data[107:96]);
          resp_value.push_back(xbar_rx_data[31:0]);
        end else begin
          if (xbar_rx_sop) begin
            if (rx_collect_id >= 0) fail("start of packet inside a packet on the receive stream");
            rx_collect_id = 1;
            rx_collect_vl = xbar_rx_vl;
            rx_collect_dwords.delete();
            rx_packet_start = $realtime;
            if (!case_mode) check_read_order(xbar_rx_vl);
          end
          read_word_times.push_back($realtime);
          if (read_word_times.size() > READ_AHEAD_WORDS) void'(read_word_times.pop_front());
          if (rx_collect_id < 0) begin
            fail("receive word outside a packet");
          end else begin
            if (xbar_rx_vl != 4'(rx_collect_vl)) fail("xbar_rx_vl changed inside a packet");
            if (!xbar_rx_eop && xbar_rx_dwords != 2'd3) fail("xbar_rx_dwords below 3 before the end of a packet");
            for (int j = 0; j <= (xbar_rx_eop ? int'(xbar_rx_dwords) : 3); j++) rx_collect_dwords.push_back(xbar_rx_data[127 - 32 * j -: 32]);
            if (xbar_rx_eop) begin
              deliver(rx_collect_vl, rx_collect_dwords, rx_collect_dwords.size());
              rx_collect_id = -1;
            end
          end
        end
      end
    end

    partner.judge = link_stable;
    if (xbar_link_up === 1'b1) link_down_cycles = 0;
    else link_down_cycles++;
  end

  // support tasks

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ns(real duration);
    real deadline;
    deadline = $realtime + duration;
    while ($realtime < deadline) @(negedge core_clk);
  endtask

  task automatic wait_link(bit up, real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (xbar_link_up !== up && $realtime < deadline) @(negedge core_clk);
    if (xbar_link_up !== up) fail($sformatf("link not %s within %.0f ns (%s)", up ? "up" : "down", timeout_ns, what));
    if (up) cycles(4);
  endtask

  function automatic logic [13:0] table_entry(bit last, int vl, int weight);
    return {1'b0, last, 4'(vl), 8'(weight)};
  endfunction

  function automatic void stop_traffic();
    for (int c = 0; c < 10; c++) gen_depth[c] = 0;
    gen_vl15_sparse = 1'b0;
  endfunction

  function automatic void start_traffic(int vl_mask, bit vl15_sparse, int depth);
    for (int c = 0; c < 8; c++) gen_depth[c] = vl_mask[c] ? depth : 0;
    gen_vl15_sparse = vl15_sparse;
  endfunction

  function automatic bit all_queues_empty();
    for (int c = 0; c < 10; c++) if (class_queue[c].items.size() > 0) return 1'b0;
    return granted_list.size() == 0;
  endfunction

  function automatic int undelivered(bit show);
    int count;
    int_queue q;
    count = 0;
    for (int v = 0; v < 16; v++) begin
      q = delivered_order[v];
      for (int i = 0; i < q.items.size(); i++) begin
        int id;
        id = q.items[i];
        if (!pk_may_drop[id] && !pk_must_drop[id] && !pk_gap[id]) begin
          count++;
          if (show && count <= 6) note($sformatf("  missing packet %0d VL %0d length %0d, through the lanes at %.1f ns", id, v, pk_len[id], pk_rx_done[id]));
        end
      end
    end
    return count;
  endfunction

  function automatic void clear_queues();
    if (undelivered(1'b1) > 0) fail("packets never delivered");
    for (int v = 0; v < 16; v++) dq_delete(v);
  endfunction

  // data-packet rate in Gb/s over the packets that start inside a window
  function automatic real log_rate(ref real times [$], ref int bytes [$], input real from_ns, input real to_ns);
    int first;
    int last;
    longint total;
    first = -1;
    last = -1;
    total = 0;
    for (int i = 0; i < times.size(); i++) begin
      if (times[i] >= from_ns && times[i] < to_ns) begin
        if (first < 0) first = i;
        else total += bytes[last];
        last = i;
      end
    end
    if (first < 0 || last <= first) return 0.0;
    return 8.0 * total / (times[last] - times[first]);
  endfunction

  // a disruption of the link: packets not yet through the lanes may be lost
  // a window still open from an earlier disruption is kept, because its packets stay at risk
  // until the link is up again
  function automatic void disrupt();
    if (risk_from_ns < 0.0) risk_from_ns = $realtime - 60.0;
    link_stable = 1'b0;
  endfunction

  // service process: register access, draining and partition changes run here once,
  // so that the runs stay small after the simulator inlines them
  localparam int OP_COMMAND = 1;
  localparam int OP_READ = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_AT_LEAST = 4;
  localparam int OP_DRAIN = 5;
  localparam int OP_PARTITIONS = 6;
  localparam int OP_COUNTERS = 7;
  localparam int OP_CASE = 8;
  localparam int OP_WRITE_READ = 9;

  int svc_op = 0;
  int svc_arg [3];
  string svc_name;
  bit svc_busy = 1'b0;
  logic [31:0] svc_result;
  int part_base [9];
  int part_size [9];
  int dut_partition_size [9] = '{122, 0, 0, 0, 0, 0, 0, 0, 6};
  int counter_expect [7];
  string names_of_case [3] = '{".tx.hex", ".rx.hex", ".frames.hex"};

  task automatic svc(int op, int arg0, int arg1, int arg2, string name);
    svc_op = op;
    svc_arg[0] = arg0;
    svc_arg[1] = arg1;
    svc_arg[2] = arg2;
    svc_name = name;
    svc_busy = 1'b1;
    while (svc_busy) @(negedge core_clk);
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    svc(OP_COMMAND, 1, address, data, "");
  endtask

  task automatic table_write(bit high, int row, logic [13:0] entry0, logic [13:0] entry1);
    svc(OP_COMMAND, high ? 2 : 3, row, {4'h0, entry1, entry0}, "");
  endtask

  // the same write with the test bits that store an entry's parity inverted
  task automatic table_write_bad(bit high, int row, logic [13:0] entry0, logic [13:0] entry1, logic [1:0] invert);
    svc(OP_COMMAND, high ? 2 : 3, row, {2'b00, invert, entry1, entry0}, "");
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    svc(OP_READ, 0, address, 0, "");
    value = svc_result;
  endtask

  task automatic expect_reg(int address, logic [31:0] expected, string name);
    svc(OP_EXPECT, 0, address, expected, name);
  endtask

  task automatic expect_reg_at_least(int address, int minimum, string name);
    svc(OP_AT_LEAST, 0, address, minimum, name);
  endtask

  task automatic play_case(string name);
    svc(OP_CASE, 0, 0, 0, name);
  endtask

  task automatic drain(real timeout_ns, string what);
    svc(OP_DRAIN, int'(timeout_ns), 0, 0, what);
  endtask

  task automatic set_partitions(int base [9], int size [9]);
    part_base = base;
    part_size = size;
    svc(OP_PARTITIONS, 0, 0, 0, "");
  endtask

  task automatic equal_partitions(int count, int size);
    for (int v = 0; v < 8; v++) begin
      part_base[v] = v < count ? v * size : 0;
      part_size[v] = v < count ? size : 0;
    end
    part_base[8] = 122;
    part_size[8] = 6;
    svc(OP_PARTITIONS, 0, 0, 0, "");
  endtask

  // counters in address order from VCRC_ERRORS; a negative value is not checked
  task automatic check_counters(int vcrc, int lpcrc, int frame, int vl15, int overflow, int gap, int refused);
    counter_expect = '{vcrc, lpcrc, frame, vl15, overflow, gap, refused};
    svc(OP_COUNTERS, 0, 0, 0, "");
  endtask

  task automatic do_command(int command, int address, logic [31:0] data);
    int id;
    real deadline;
    id = new_config(command, address, data);
    deadline = $realtime + 3000.0;
    while (pk_state[id] < ST_SENT && $realtime < deadline) @(negedge core_clk);
    if (pk_state[id] < ST_SENT) fail($sformatf("configuration command %0d to %h not taken", command, address));
    cycles(6);
  endtask

  task automatic do_read(int address);
    resp_address.delete();
    resp_value.delete();
    void'(new_config(4, address, 32'h0));
    do_response(address);
  endtask

  // a write and a read of the same register in one configuration packet
  task automatic do_write_read(int address, logic [31:0] data);
    int base;
    resp_address.delete();
    resp_value.delete();
    base = case_words.size();
    case_words.push_back({4'd1, 12'(address), 80'h0, data});
    case_words.push_back({4'd4, 12'(address), 80'h0, 32'h0});
    cq_push_back(9, new_case_packet(9, base, 2, 8, -1));
    do_response(address);
  endtask

  task automatic do_response(int address);
    real deadline;
    bit found;
    svc_result = 32'hDEAD_BEEF;
    deadline = $realtime + 4000.0;
    found = 1'b0;
    while (!found && $realtime < deadline) begin
      @(negedge core_clk);
      while (resp_address.size() > 0) begin
        int response_address;
        logic [31:0] response_value;
        response_address = resp_address.pop_front();
        response_value = resp_value.pop_front();
        if (response_address == address) begin
          svc_result = response_value;
          found = 1'b1;
        end else begin
          fail($sformatf("read response for address %h while reading %h", response_address, address));
        end
      end
    end
    if (!found) fail($sformatf("no response to the read of address %h", address));
  endtask

  task automatic do_expect(int address, logic [31:0] expected_value, bit at_least, string name);
    logic [31:0] expected;
    expected = expected_value;
    if (address >= CNT_VCRC && address <= CNT_PARITY) expected += case_offsets[address - CNT_VCRC];
    do_read(address);
    if (at_least ? int'(svc_result) < int'(expected) : svc_result !== expected)
      fail($sformatf("%s reads %0d (%h), expected %s%0d", name, svc_result, svc_result, at_least ? "at least " : "", expected));
    else note($sformatf("%s = %0d", name, svc_result));
  endtask

  task automatic do_drain(real timeout_ns, string what);
    real deadline;
    stop_traffic();
    deadline = $realtime + timeout_ns;
    for (int v = 0; v < 16; v++) partner_depth[v] = 0;
    while ((!all_queues_empty() || undelivered(1'b0) > 0 || partner_undelivered() > 0 || partner.queued_items() > 0) && $realtime < deadline) @(negedge core_clk);
    if (partner_undelivered() > 0) fail($sformatf("%0d packets never reached the far end (%s)", partner_undelivered(), what));
    if (partner.queued_items() > 0) fail($sformatf("%0d items still queued at the far end (%s)", partner.queued_items(), what));
    if (!all_queues_empty()) fail($sformatf("crossbar queues not empty after %.0f ns (%s)", timeout_ns, what));
    if (undelivered(1'b1) > 0) fail($sformatf("%0d packets not delivered (%s)", undelivered(1'b0), what));
    cycles(20);
  endtask

  // partitions change only with the link held down and the receive buffer idle
  task automatic do_partitions();
    real deadline;
    do_command(1, REG_LINK_CTRL, 32'h1);
    deadline = $realtime + 2000.0;
    while (xbar_link_up !== 1'b0 && $realtime < deadline) @(negedge core_clk);
    if (xbar_link_up !== 1'b0) fail("link still up after link disable");
    deadline = $realtime + 5000.0;
    while (xbar_rx_idle !== 1'b1 && $realtime < deadline) @(negedge core_clk);
    if (xbar_rx_idle !== 1'b1) fail("receive buffer not idle after link disable");
    // every data partition is emptied first, so that no write overlaps a partition still in force
    for (int v = 0; v < 8; v++) do_command(1, REG_PARTITION + v, 32'h0);
    for (int v = 0; v < 9; v++) begin
      if (part_size[v] != 0) do_command(1, v == 8 ? REG_PARTITION_VL15 : REG_PARTITION + v, {16'h0, 8'(part_size[v]), 1'b0, 7'(part_base[v])});
    end
    dut_partition_size = part_size;
    for (int v = 0; v < 8; v++) begin
      partner.partition[v] = part_size[v];
      partner.dut_partition[v] = part_size[v];
    end
    for (int v = 0; v < 9; v++) begin
      do_expect(v == 8 ? REG_PARTITION_VL15 : REG_PARTITION + v, {16'h0, 8'(part_size[v]), 1'b0, 7'(part_base[v])}, 1'b0,
                $sformatf("PARTITION %0d", v == 8 ? 15 : v));
    end
    do_command(1, REG_LINK_CTRL, 32'h0);
  endtask

  function automatic int new_case_packet(int cls, int base, int words, int length, int hold);
    int id;
    id = pk_count;
    pk_count++;
    pk_class[id] = cls;
    pk_len[id] = length;
    pk_grh[id] = 1'b0;
    pk_cfg[id] = '0;
    pk_state[id] = ST_QUEUED;
    pk_may_drop[id] = 1'b0;
    pk_must_drop[id] = 1'b0;
    pk_gap[id] = 1'b0;
    pk_rx_done[id] = -1.0;
    pk_grant_time[id] = -1.0;
    pk_base[id] = base;
    pk_word_count[id] = words;
    pk_hold[id] = hold;
    pk_lookalike[id] = 1'b0;
    return id;
  endfunction

  // the far end's copy of a case packet
  function automatic void case_mirror_packet(int id);
    logic [31:0] dwords [$];
    for (int d = 0; d < pk_len[id]; d++) dwords.push_back(pk_word(id, d / 4)[127 - 32 * (d % 4) -: 32]);
    partner.send_packet(pk_vl(id), -1, dwords, 0, 1'b0);
  endfunction

  task automatic do_case(string name);
    string path;
    int fd;
    int count;
    int index;
    int vcrc_errors;
    int gap_errors;
    int config_ids [$];
    int data_ids [$];
    int vl15_ids [$];
    int gap_id;
    int gap_word;
    bit retrain;
    int mirror_vl15 [$];
    int counts_before [7];
    int increments [7];
    real deadline;
    path = {"tests/cases/", name};
    foreach (names_of_case[i]) begin
      fd = $fopen({path, names_of_case[i]}, "r");
      if (fd == 0) begin
        fail($sformatf("reference file %s%s missing", path, names_of_case[i]));
        return;
      end
      $fclose(fd);
    end
    for (int i = 0; i < CASE_RECORDS; i++) begin
      case_tx[i] = '0;
      case_rx[i] = '0;
    end
    $readmemh({path, ".tx.hex"}, case_tx);
    $readmemh({path, ".rx.hex"}, case_rx);
    $readmemh({path, ".frames.hex"}, case_frames);
    // a case may also give the order of its data grants
    fd = $fopen({path, ".grants.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh({path, ".grants.hex"}, case_grants);
    end else begin
      case_grants[0] = 0;
    end

    // expected lane frames, per VL in case order
    count = case_frames[0][15:0];
    case_fc_corrupt = case_frames[0][31:16];
    case_fc_count = 0;
    case_frames_left = count;
    vcrc_errors = 0;
    gap_errors = 0;
    index = 1;
    for (int k = 0; k < count; k++) begin
      q_push(case_frame_expected[case_frames[index + 2][31:28]], index);
      if (case_frames[index][23:16] != 0) vcrc_errors++;
      if (case_frames[index][23:16] == 2) gap_errors++;
      index += 2 + case_frames[index + 1][19:8];
    end

    // expected receive packets, per VL, at the crossbar and at the far end
    case_rx_left = 0;
    case_far = partner_active;
    for (int r = 1; r <= case_rx[0]; r++) begin
      if (case_rx[r][131]) begin
        if (!case_far || case_mirror) begin
          q_push(case_rx_expected[case_rx[r][135:132]], r);
          case_rx_left++;
        end
        if (case_far) begin
          q_push(case_far_expected[case_rx[r][135:132]], r);
          case_rx_left++;
        end
      end
    end

    // crossbar packets, with their holds and gaps
    gap_id = -1;
    gap_word = 0;
    count = case_tx[0];
    index = 1;
    while (index <= count) begin
      int first;
      int words;
      int id;
      first = index;
      while (index <= count && !case_tx[index][130]) index++;
      words = index - first + 1;
      for (int r = first; r <= index; r++) case_words.push_back(case_tx[r][127:0]);
      id = new_case_packet(case_tx[first][135:132], case_words.size() - words, words,
                           4 * (words - 1) + case_tx[index][129:128] + 1,
                           case_tx[first][143:136] == 8'hFF ? 0 : case_tx[first][143:136]);
      for (int r = first + 1; r <= index; r++) begin
        if (case_tx[r][143:136] == 8'hFF) begin
          gap_id = id;
          gap_word = r - first;
        end
      end
      if (pk_class[id] == 9) config_ids.push_back(id);
      else if (pk_class[id] == 8) vl15_ids.push_back(id);
      else data_ids.push_back(id);
      index++;
    end
    for (int i = 0; i < 7; i++) begin
      do_read(CNT_VCRC + i);
      counts_before[i] = svc_result;
    end
    note($sformatf("case %s: %0d configuration, %0d data and %0d VL15 packets, %0d delivered, %0d frames expected",
                   name, config_ids.size(), data_ids.size(), vl15_ids.size(), case_rx_left, case_frames_left));

    // settings first, with the link held down while they change; a case that changes no partition
    // writes its settings with the link up
    retrain = 1'b0;
    foreach (config_ids[i]) begin
      for (int w = 0; w < pk_word_count[config_ids[i]]; w++) begin
        logic [127:0] command;
        command = pk_word(config_ids[i], w);
        if (command[127:112] == {4'd1, 12'(REG_LINK_CTRL)} && command[0]) retrain = 1'b1;
      end
    end
    if (config_ids.size() > 0 && !retrain) begin
      foreach (config_ids[i]) cq_push_back(9, config_ids[i]);
      deadline = $realtime + 5000.0;
      while (pk_state[config_ids[config_ids.size() - 1]] < ST_SENT && $realtime < deadline) @(negedge core_clk);
      if (pk_state[config_ids[config_ids.size() - 1]] < ST_SENT) fail($sformatf("case %s: configuration not taken", name));
      cycles(30);
    end
    if (retrain) begin
      link_stable = 1'b0;
      foreach (config_ids[i]) cq_push_back(9, config_ids[i]);
      deadline = $realtime + 5000.0;
      while (pk_state[config_ids[config_ids.size() - 1]] < ST_SENT && $realtime < deadline) @(negedge core_clk);
      deadline = $realtime + 2000.0;
      while (xbar_link_up === 1'b1 && $realtime < deadline) @(negedge core_clk);
      if (xbar_link_up === 1'b1) fail("link stayed up through the case's configuration");
      else case_offsets[CNT_LINK_DOWNS - CNT_VCRC]++;
      deadline = $realtime + 15000.0;
      while (xbar_link_up !== 1'b1 && $realtime < deadline) @(negedge core_clk);
      if (xbar_link_up !== 1'b1) fail("link not up after the case's configuration");
      cycles(4);
      link_stable = 1'b1;
    end

    // an order of grants holds only once every VL of the case has credit in the arbiter
    if (case_grants[0] > 0) begin
      bit known;
      deadline = $realtime + 3000.0;
      known = 1'b0;
      while (!known && $realtime < deadline) begin
        @(negedge core_clk);
        known = 1'b1;
        foreach (data_ids[i]) if (!fccl_known[pk_class[data_ids[i]]]) known = 1'b0;
      end
      if (!known) fail($sformatf("case %s: a VL has no flow-control packet after the link came up", name));
      wait_ns(fc_bound_ns);
      for (int r = 1; r <= case_grants[0]; r++) grant_checker.expect_grant(case_grants[r][27:24], case_grants[r][22:16]);
    end

    case_mode = 1'b1;
    foreach (data_ids[i]) cq_push_back(pk_class[data_ids[i]], data_ids[i]);
    if (case_far && case_mirror) begin
      foreach (data_ids[i]) case_mirror_packet(data_ids[i]);
      mirror_vl15 = vl15_ids;
    end
    if (gap_id >= 0) begin
      gap_target = gap_id;
      gap_after_word = gap_word;
      gap_cycles = 40;
    end
    deadline = $realtime + 30000.0;
    while ((case_rx_left > 0 || case_frames_left > 0 || vl15_ids.size() > 0) && $realtime < deadline) begin
      // one VL15 packet in flight at a time
      if (vl15_ids.size() > 0 && vl15_in_flight == 0) begin
        vl15_in_flight++;
        cq_push_back(8, vl15_ids.pop_front());
      end
      if (mirror_vl15.size() > 0 && case_rx_expected[15].items.size() == mirror_vl15.size()) case_mirror_packet(mirror_vl15.pop_front());
      @(negedge core_clk);
    end
    if (case_rx_left > 0) fail($sformatf("case %s: %0d packets not delivered", name, case_rx_left));
    for (int c = 0; c < 9; c++) begin
      if (class_queue[c].items.size() > 0)
        note($sformatf("  class %0d: %0d packets never granted, head %0d credits, granted %0d, FCCL %0d, known %0d", c,
                       class_queue[c].items.size(), pk_credits(class_queue[c].items[0]), c < 8 ? granted_credits[c] : 0,
                       c < 8 ? fccl_view[c] : 0, c < 8 ? fccl_known[c] : 0));
    end
    if (case_frames_left > 0) fail($sformatf("case %s: %0d data frames not seen on the lanes", name, case_frames_left));
    if (grant_checker.order_vl.size() > 0) fail($sformatf("case %s: %0d grants of the model's order not given", name, grant_checker.order_vl.size()));
    cycles(20);
    case_mode = 1'b0;
    vl15_in_flight = 0;
    for (int v = 0; v < 16; v++) begin
      int_queue q;
      q = case_rx_expected[v];
      q.items.delete();
      q = case_far_expected[v];
      q.items.delete();
      q = case_frame_expected[v];
      q.items.delete();
    end

    // counters against their values before the case
    case_offsets[0] += vcrc_errors;
    case_offsets[CNT_XBAR_GAP - CNT_VCRC] += gap_errors;
    if (case_fc_corrupt != 0) case_offsets[1]++;
    increments = '{vcrc_errors, case_fc_corrupt != 0, 0, 0, 0, gap_errors, 0};
    for (int i = 0; i < 7; i++) begin
      do_read(CNT_VCRC + i);
      if (svc_result != counts_before[i] + increments[i])
        fail($sformatf("counter %h moved from %0d to %0d in case %s, expected %0d more", CNT_VCRC + i, counts_before[i], svc_result, name, increments[i]));
    end
    note($sformatf("case %s done", name));
  endtask

  initial begin
    string names [7];
    names = '{"VCRC_ERRORS", "LPCRC_ERRORS", "FRAME_ERRORS", "VL15_DROPS", "OVERFLOW_DROPS", "XBAR_GAP_ERRORS", "CONFIG_REFUSED"};
    forever begin
      @(negedge core_clk);
      if (svc_busy) begin
        case (svc_op)
          OP_COMMAND: do_command(svc_arg[0], svc_arg[1], svc_arg[2]);
          OP_READ: do_read(svc_arg[1]);
          OP_EXPECT: do_expect(svc_arg[1], svc_arg[2], 1'b0, svc_name);
          OP_AT_LEAST: do_expect(svc_arg[1], svc_arg[2], 1'b1, svc_name);
          OP_DRAIN: do_drain(svc_arg[0], svc_name);
          OP_PARTITIONS: do_partitions();
          OP_CASE: do_case(svc_name);
          OP_WRITE_READ: do_write_read(svc_arg[1], svc_arg[2]);
          OP_COUNTERS: begin
            for (int i = 0; i < 7; i++) if (counter_expect[i] >= 0) do_expect(CNT_VCRC + i, counter_expect[i], 1'b0, names[i]);
          end
          default: fail("unknown service request");
        endcase
        svc_busy = 1'b0;
      end
    end
  end

  task automatic reset_pulse(int which, real duration_ns);
    // which: 0 core, 1 transmit, 2 to 5 receive lane 0 to 3
    #(0.37);
    case (which)
      0: core_rst_n = 1'b0;
      1: tx_rst_n = 1'b0;
      default: rx_rst_n[which - 2] = 1'b0;
    endcase
    #(duration_ns);
    case (which)
      0: core_rst_n = 1'b1;
      1: tx_rst_n = 1'b1;
      default: rx_rst_n[which - 2] = 1'b1;
    endcase
  endtask

  task automatic bring_up();
    #(3.1);
    rx_rst_n = 4'hF;
    #(2.3);
    tx_rst_n = 1'b1;
    #(1.7);
    core_rst_n = 1'b1;
    wait_link(1'b1, 12000.0, "first training");
    link_stable = 1'b1;
  endtask

  // runs

  real figure_gbps = 1000.0;

  task automatic measure(string phase, real warmup_ns, real window_ns);
    real start;
    real lane_rate;
    real xbar_rate;
    longint counts_start [5];
    longint counts [5];
    wait_ns(warmup_ns);
    start = $realtime;
    counts_start = lane_count;
    wait_ns(window_ns);
    for (int i = 0; i < 5; i++) counts[i] = lane_count[i] - counts_start[i];
    note($sformatf("%s: lane dwords %0d idle, %0d data frames, %0d FC frames, %0d markers; %0d gap cycles", phase,
                   counts[0], counts[1], counts[2], counts[3], counts[4]));
    lane_rate = log_rate(lane_log_time, lane_log_bytes, start, $realtime);
    xbar_rate = log_rate(xbar_log_time, xbar_log_bytes, start, $realtime);
    note($sformatf("%s: lanes %.2f Gb/s, crossbar %.2f Gb/s", phase, lane_rate, xbar_rate));
    if (lane_rate < figure_gbps) figure_gbps = lane_rate;
    if (xbar_rate < figure_gbps) figure_gbps = xbar_rate;
  endtask

  // cases at the full MTU of 4096 bytes

  localparam int FULL_MTU_CODE = 5;
  localparam int FULL_MTU_DWORDS = 1056;
  localparam int FULL_MTU_PARTITION = 122;
  // the striper chooses the frame behind a data frame about a transmit FIFO's depth of stripes
  // before that frame's end reaches the pins
  localparam real FC_DUE_MARGIN_NS = 50.0;
  localparam real AT_ONCE_NS = 400.0;
  localparam int AT_ONCE_GRANT_CYCLES = 8;

  int counts_start [8];

  task automatic counters_start();
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      reg_read(CNT_VCRC + i, value);
      counts_start[i] = value;
    end
  endtask

  // increments from VCRC_ERRORS to LINK_DOWNS since counters_start; a negative value is not checked
  task automatic check_increments(int expected [8], string what);
    string names [8];
    logic [31:0] value;
    names = '{"VCRC_ERRORS", "LPCRC_ERRORS", "FRAME_ERRORS", "VL15_DROPS", "OVERFLOW_DROPS", "XBAR_GAP_ERRORS", "CONFIG_REFUSED", "LINK_DOWNS"};
    for (int i = 0; i < 8; i++) begin
      reg_read(CNT_VCRC + i, value);
      if (expected[i] >= 0 && int'(value) != counts_start[i] + expected[i])
        fail($sformatf("%s moved from %0d to %0d in %s, expected %0d more", names[i], counts_start[i], value, what, expected[i]));
      else
        note($sformatf("%s moved from %0d to %0d in %s", names[i], counts_start[i], value, what));
    end
  endtask

  // MTU 4096 and VL0 on 122 credits, written with the link disabled and the receive buffer idle
  task automatic set_full_mtu(string what);
    real deadline;
    disrupt();
    reg_write(REG_LINK_CTRL, 1);
    wait_link(1'b0, 2000.0, what);
    deadline = $realtime + 5000.0;
    while (xbar_rx_idle !== 1'b1 && $realtime < deadline) @(negedge core_clk);
    if (xbar_rx_idle !== 1'b1) fail($sformatf("receive buffer not idle after link disable (%s)", what));
    for (int v = 0; v < 8; v++) if (dut_partition_size[v] != 0) reg_write(REG_PARTITION + v, 32'h0);
    reg_write(REG_MTU, FULL_MTU_CODE);
    reg_write(REG_PARTITION, {16'h0, 8'(FULL_MTU_PARTITION), 8'h0});
    expect_reg(REG_MTU, FULL_MTU_CODE, "MTU");
    expect_reg(REG_PARTITION, {16'h0, 8'(FULL_MTU_PARTITION), 8'h0}, "PARTITION 0");
    dut_partition_size = '{FULL_MTU_PARTITION, 0, 0, 0, 0, 0, 0, 0, 6};
    for (int v = 0; v < 8; v++) begin
      partner.partition[v] = dut_partition_size[v];
      partner.dut_partition[v] = dut_partition_size[v];
    end
    gen_min_len[0] = FULL_MTU_DWORDS - 26;
    gen_max_len[0] = FULL_MTU_DWORDS;
    reg_write(REG_LINK_CTRL, 0);
    wait_link(1'b1, 15000.0, what);
    link_stable = 1'b1;
  endtask

  function automatic bit large_frame_at(int dwords);
    return fr_active && fr_type == 1 && fr_length > FULL_MTU_DWORDS - 32 && fr_dwords.size() >= dwords;
  endfunction

  task automatic wait_large_frame(string what);
    real deadline;
    deadline = $realtime + 3000.0;
    while (!large_frame_at(FULL_MTU_DWORDS / 2) && $realtime < deadline) @(negedge core_clk);
    if (!large_frame_at(FULL_MTU_DWORDS / 2)) fail($sformatf("no 4 KB frame on the transmit lanes (%s)", what));
  endtask

  // the far end half way through a data frame of the given packet
  task automatic wait_partner_frame(int id, string what);
    real deadline;
    deadline = $realtime + 3000.0;
    while (!(partner.current != null && partner.current.kind == wl_partner_pkg::ITEM_DATA && partner.current.id == id
             && partner.current_index >= FULL_MTU_DWORDS / 2) && $realtime < deadline) @(negedge core_clk);
    if ($realtime >= deadline) fail($sformatf("far end not inside the frame of packet %0d (%s)", id, what));
  endtask

  task automatic wait_delivered(int id, real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (pk_state[id] != ST_DELIVERED && $realtime < deadline) @(negedge core_clk);
    if (pk_state[id] != ST_DELIVERED) fail($sformatf("packet %0d not delivered within %.0f ns (%s)", id, timeout_ns, what));
  endtask

  // a far-end packet with one bit of a dword flipped after its VCRC was computed
  function automatic int partner_flipped(int length, int index, logic [31:0] mask);
    int id;
    wl_partner_pkg::partner_item item;
    id = new_partner_packet(0, length, 0, 1'b0, 1'b0);
    item = partner.data_queue[0][partner.data_queue[0].size() - 1];
    item.dwords[1 + index] = item.dwords[1 + index] ^ mask;
    pk_must_drop[id] = 1'b1;
    return id;
  endfunction

  // a far-end packet sent at once whose LRH packet length lacks bit 10, under a VCRC computed over it
  function automatic int partner_short_length(int length);
    int id;
    logic [15:0] crc;
    wl_partner_pkg::partner_item item;
    id = new_partner_packet(0, length, 0, 1'b1, 1'b0);
    item = partner.data_queue[0][partner.data_queue[0].size() - 1];
    item.dwords[2][26] = 1'b0;
    crc = 16'hFFFF;
    for (int d = 1; d <= length; d++) crc = crc16_dword(crc, item.dwords[d]);
    item.dwords[length + 1] = {~crc, 16'h0};
    pk_must_drop[id] = 1'b1;
    return id;
  endfunction

  // a far-end flow-control packet with one bit of its body flipped after its LPCRC was computed
  function automatic void partner_fc_flipped(int fccl, logic [31:0] mask);
    wl_partner_pkg::partner_item item;
    partner.send_fc(0, partner.fctbs_of(0), 0, fccl, 1'b1, 0);
    item = partner.inject_queue[partner.inject_queue.size() - 1];
    item.dwords[1] = item.dwords[1] ^ mask;
    item.lpcrc_good = 1'b0;
  endfunction

  // reads of large VL0 packets and frames on the transmit lanes. A read frees enough credits for a
  // flow-control packet, so one that falls inside a data frame must put a flow-control frame of
  // VL0 right behind that frame. The decoder runs on the falling edge of tx_clk and is sampled on
  // the rising edge.
  bit fc_order_watch = 1'b0;
  int fc_order_checks = 0;
  int large_read_count = 0;
  real large_reads [$];
  int watched_credits = 0;
  int watched_data = 0;
  int watched_fc = 0;
  real data_frame_start = 0.0;
  bit fc_expected = 1'b0;
  real fc_expected_read = 0.0;
  longint watched_markers = 0;
  int markers_in_large_frames = 0;

  // the time a crossbar packet's last word was taken
  int sent_watch_id = -1;
  real sent_watch_ns = -1.0;

  always @(negedge core_clk) if (sent_watch_id >= 0 && sent_watch_ns < 0.0 && pk_state[sent_watch_id] >= ST_SENT) sent_watch_ns = $realtime;

  always @(posedge core_clk) begin
    if (fc_order_watch && credits_delivered[0] - watched_credits >= 16) begin
      large_reads.push_back($realtime);
      large_read_count++;
    end
    watched_credits = credits_delivered[0];
  end

  always @(posedge tx_clk) begin
    if (lane_count[3] != watched_markers && fr_active && fr_type == 1 && fr_length > FULL_MTU_DWORDS - 32) markers_in_large_frames++;
    watched_markers = lane_count[3];
    if (data_frames_seen != watched_data) begin
      if (fc_order_watch) begin
        if (fc_expected)
          fail($sformatf("flow-control packet due from the read at %.3f ns went behind the next data frame", fc_expected_read));
        fc_expected = 1'b0;
        foreach (large_reads[i]) begin
          if (large_reads[i] > data_frame_start && large_reads[i] < $realtime - FC_DUE_MARGIN_NS) begin
            fc_expected = 1'b1;
            fc_expected_read = large_reads[i];
          end
        end
        if (fc_expected) fc_order_checks++;
        large_reads.delete();
      end
      watched_data = data_frames_seen;
    end
    if (fc_seen_count != watched_fc) begin
      for (int i = watched_fc; i < fc_seen_count; i++) if (fc_vl[i] == 0) fc_expected = 1'b0;
      watched_fc = fc_seen_count;
    end
    if (fr_active && fr_type == 1) data_frame_start = fr_start_ns;
  end

  // lane_errors: flow-control frames around 4 KB frames, and a lane lost inside one
  task automatic full_mtu_flow_control();
    real deadline;
    int cut;
    int at_once;
    int grants_before;
    int frames_before;
    real partner_up_ns;
    counters_start();
    set_full_mtu("MTU 4096 with the far end");

    // VL0 waits for the far end's credit, which comes with a flow-control frame right behind a 4 KB
    // frame of the far end
    note("far-end flow-control packets behind 4 KB frames");
    partner.hold_reads = 1'b1;
    start_traffic(8'h01, 1'b0, 1);
    for (int i = 0; i < 3; i++) begin
      int carrier;
      int checks;
      deadline = $realtime + 3000.0;
      while (!(pins_head[0] >= 0 && partner.rx_occupied[0] > 0 && !grant_checker.credit_maybe(0, pk_credits(pins_head[0]), $realtime))
             && $realtime < deadline) @(negedge core_clk);
      if ($realtime >= deadline) begin
        fail("VL0 not blocked for credit with the far end's reads held");
        break;
      end
      carrier = new_partner_packet(0, FULL_MTU_DWORDS, 0, 1'b0, 1'b0);
      wait_partner_frame(carrier, "flow control behind a 4 KB frame");
      checks = fc_checks;
      partner.hold_reads = 1'b0;
      deadline = $realtime + 1500.0;
      while (fc_checks == checks && $realtime < deadline) @(negedge core_clk);
      partner.hold_reads = 1'b1;
      if (fc_checks == checks) fail("VL0 not freed by the far end's flow-control packet behind a 4 KB frame");
      else if (pk_rx_done[carrier] < 0.0 || fc_armed_time - pk_rx_done[carrier] > 2.0 * tx_period_ns)
        fail($sformatf("far end's flow-control packet at %.3f ns not right behind its 4 KB frame, which ended at %.3f ns",
                       fc_armed_time, pk_rx_done[carrier]));
      else note($sformatf("VL0 freed %.3f ns after the far end's 4 KB frame ended", $realtime - pk_rx_done[carrier]));
    end
    partner.hold_reads = 1'b0;

    // a lane of the far end stops inside a 4 KB frame, and the far end sends its next 4 KB packet
    // as soon as it is up again, without waiting for the block's credit
    note("lane loss inside a 4 KB frame from the far end");
    cut = new_partner_packet(0, FULL_MTU_DWORDS, 0, 1'b0, 1'b0);
    wait_partner_frame(cut, "lane loss");
    disrupt();
    partner.lane_stop[1] = 120;
    grants_before = grants_class[0];
    wait_link(1'b0, 1000.0, "lane loss inside a 4 KB frame");
    deadline = $realtime + 2000.0;
    while (partner.link_up && $realtime < deadline) @(negedge core_clk);
    if (partner.link_up) fail("far end still up 2000 ns after the block's link went down");
    at_once = new_partner_packet(0, FULL_MTU_DWORDS, 0, 1'b1, 1'b0);
    deadline = $realtime + 15000.0;
    while (!partner.link_up && $realtime < deadline) @(negedge core_clk);
    partner_up_ns = $realtime;
    wait_link(1'b1, 15000.0, "after lane loss inside a 4 KB frame");
    link_stable = 1'b1;
    wait_ns(AT_ONCE_NS);
    if (grants_class[0] == grants_before) fail($sformatf("no VL0 grant within %.0f ns of the link coming back", AT_ONCE_NS));
    wait_delivered(at_once, 1500.0, "sent by the far end as it came up");
    note($sformatf("far end up at %.3f ns, its 4 KB frame through the lanes at %.3f ns", partner_up_ns, pk_rx_done[at_once]));

    // with the far end's credit open the block sends 4 KB frames back to back, and its reads of
    // the far end's packets of 17 credits fall due inside them
    note("flow-control packets due inside 4 KB frames");
    partner.ample_credit = 1'b1;
    partner.request_fc();
    large_reads.delete();
    fc_expected = 1'b0;
    fc_order_checks = 0;
    large_read_count = 0;
    frames_before = data_frames_seen;
    fc_order_watch = 1'b1;
    start_traffic(8'h01, 1'b0, 2);
    deadline = $realtime + 2500.0;
    while ($realtime < deadline) begin
      if (partner.queued_packets(0) < 2) void'(new_partner_packet(0, FULL_MTU_DWORDS / 4, 0, 1'b0, 1'b0));
      @(negedge core_clk);
    end
    fc_order_watch = 1'b0;
    note($sformatf("%0d data frames sent and %0d packets read, %0d flow-control packets due inside a 4 KB frame",
                   data_frames_seen - frames_before, large_read_count, fc_order_checks));
    if (fc_order_checks < 4) fail($sformatf("only %0d flow-control packets fell due inside a 4 KB frame, expected 4", fc_order_checks));
    drain(8000.0, "4 KB frames");
    partner.ample_credit = 1'b0;
    check_increments('{0, 0, 0, 0, 0, 0, 0, 2}, "flow control at 4 KB");
  endtask

  // crc_errors: link CRCs of 4 KB frames from the far end
  task automatic full_mtu_crc();
    int good [$];
    int bad [$];
    int carrier;
    int held;
    int short_length;
    logic [31:0] vcrc_before;
    logic [31:0] vcrc_after;
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    int granted_before;
    real deadline;
    bit done;
    counters_start();
    set_full_mtu("MTU 4096 with the far end");

    note("4 KB frames with a bit flipped in the first, a middle and the last dword, and in the VCRC");
    good.push_back(new_partner_packet(0, FULL_MTU_DWORDS, 0, 1'b0, 1'b0));
    bad.push_back(partner_flipped(FULL_MTU_DWORDS, 0, 32'h0000_0001));
    bad.push_back(partner_flipped(FULL_MTU_DWORDS, FULL_MTU_DWORDS / 2, 32'h0000_2000));
    bad.push_back(partner_flipped(FULL_MTU_DWORDS, FULL_MTU_DWORDS - 1, 32'h8000_0000));
    bad.push_back(new_partner_packet(0, FULL_MTU_DWORDS, 1, 1'b0, 1'b0));
    good.push_back(new_partner_packet(0, FULL_MTU_DWORDS - 16, 0, 1'b0, 1'b0));
    deadline = $realtime + 8000.0;
    done = 1'b0;
    while (!done && $realtime < deadline) begin
      @(negedge core_clk);
      done = 1'b1;
      foreach (good[i]) if (pk_state[good[i]] != ST_DELIVERED) done = 1'b0;
      foreach (bad[i]) if (pk_rx_done[bad[i]] < 0.0) done = 1'b0;
    end
    if (!done) fail("4 KB frames with bad VCRCs not all through the lanes, or a good one behind them not delivered");

    // a 4 KB frame with a good VCRC whose LRH gives 32 dwords, which the block admits as 2 credits
    // and must drop, behind a 4 KB packet held in the receive buffer
    note("4 KB frame whose LRH packet length lacks bit 10, behind a held 4 KB packet");
    reg_read(CNT_VCRC, vcrc_before);
    reg_read(CNT_OVERFLOW, overflow_before);
    rx_ready_mode = 2;
    held = new_partner_packet(0, FULL_MTU_DWORDS, 0, 1'b0, 1'b0);
    deadline = $realtime + 3000.0;
    while (pk_rx_done[held] < 0.0 && $realtime < deadline) @(negedge core_clk);
    short_length = partner_short_length(FULL_MTU_DWORDS);
    deadline = $realtime + 3000.0;
    while (pk_rx_done[short_length] < 0.0 && $realtime < deadline) @(negedge core_clk);
    if (pk_rx_done[short_length] < 0.0) fail("far end did not send the frame with the short LRH packet length");
    wait_ns(100.0);
    rx_ready_mode = 0;
    wait_delivered(held, 1000.0, "held while a longer frame than its LRH arrived");
    partner.request_fc();
    reg_read(CNT_VCRC, vcrc_after);
    reg_read(CNT_OVERFLOW, overflow_after);
    if (vcrc_after != vcrc_before + 1)
      fail($sformatf("frame longer than its LRH packet length moved VCRC_ERRORS from %0d to %0d, expected 1 more", vcrc_before, vcrc_after));
    if (overflow_after != overflow_before)
      fail($sformatf("frame longer than its LRH packet length, which gives 2 credits, moved OVERFLOW_DROPS from %0d to %0d",
                     overflow_before, overflow_after));

    // VL0 blocked for credit, and bad flow-control packets behind a 4 KB frame that would free it
    note("bad LPCRCs behind a 4 KB frame while VL0 waits for credit");
    partner.hold_reads = 1'b1;
    start_traffic(8'h01, 1'b0, 1);
    deadline = $realtime + 3000.0;
    while (!(pins_head[0] >= 0 && partner.rx_occupied[0] > 0 && !grant_checker.credit_maybe(0, pk_credits(pins_head[0]), $realtime))
           && $realtime < deadline) @(negedge core_clk);
    if ($realtime >= deadline) fail("VL0 not blocked for credit with the far end's reads held");
    granted_before = grant_checker.granted[0];
    carrier = new_partner_packet(0, FULL_MTU_DWORDS, 0, 1'b0, 1'b0);
    wait_partner_frame(carrier, "bad LPCRCs");
    partner_fc_flipped((granted_before + 600) % 4096, 32'h0010_0000);
    partner_fc_flipped((granted_before + 600) % 4096, 32'h0000_0800);
    partner.send_fc(0, partner.fctbs_of(0), 0, (granted_before + 600) % 4096, 1'b0, 0);
    deadline = $realtime + 1000.0;
    while ((partner.injected_items() > 0 || pk_rx_done[carrier] < 0.0) && $realtime < deadline) @(negedge core_clk);
    wait_ns(2.0 * fc_bound_ns);
    if (grant_checker.granted[0] != granted_before) fail("VL0 granted after flow-control packets with a bad LPCRC");
    partner.hold_reads = 1'b0;
    deadline = $realtime + 1500.0;
    while (grant_checker.granted[0] == granted_before && $realtime < deadline) @(negedge core_clk);
    if (grant_checker.granted[0] == granted_before) fail("VL0 not granted once the far end read its buffer");
    drain(8000.0, "4 KB frames with bad CRCs");

    // every credit of the dropped frames comes back with the far end's next FCTBS
    partner.request_fc();
    wait_ns(200.0);
    partner.arm_settled_check();
    deadline = $realtime + 2200.0;
    while (!partner.settled_check_done() && $realtime < deadline) @(negedge core_clk);
    if (!partner.settled_check_done()) fail("no flow-control packet of VL0 within an FC period (4 KB frames with bad CRCs)");
    check_increments('{5, 3, 0, 0, 0, 0, 0, 1}, "4 KB frames with bad CRCs");
  endtask

  // resets: each reset but the core's in the middle of a 4 KB frame, with a committed packet held
  // in the receive buffer and the next 4 KB packet waiting at the crossbar
  task automatic full_mtu_resets();
    string names [6];
    int discard_checks;
    names = '{"core", "transmit", "receive lane 0", "receive lane 1", "receive lane 2", "receive lane 3"};
    counters_start();
    set_full_mtu("MTU 4096");
    discard_checks = 0;
    for (int which = 1; which < 6; which++) begin
      int held;
      int cut;
      int next;
      int words_left;
      int grants_before;
      real deadline;
      logic [31:0] status;
      note($sformatf("%s reset inside a 4 KB frame", names[which]));
      rx_ready_mode = 2;
      held = new_packet(0, 200, 1'b0);
      cut = new_packet(0, FULL_MTU_DWORDS, 1'b0);
      next = new_packet(0, FULL_MTU_DWORDS, 1'b0);
      wait_large_frame(names[which]);
      words_left = send_id == cut ? pk_words(cut) - send_word : 0;
      sent_watch_id = cut;
      sent_watch_ns = -1.0;
      grants_before = grants_class[0];
      disrupt();
      reset_pulse(which, which >= 2 ? 88.0 + which : 30.0);

      // the crossbar takes the held packet, and asks for a register, from the first cycle after the reset
      rx_ready_mode = 0;
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b0) fail($sformatf("STATUS shows the link up right after the %s reset", names[which]));
      wait_delivered(held, 600.0, {"committed before the ", names[which], " reset"});

      // the rest of the cut packet is taken at the crossbar's pace once the link is down
      if (words_left > 0) begin
        discard_checks++;
        deadline = link_down_ns + (words_left + 20) * core_period_ns;
        if (sent_watch_ns < 0.0 || sent_watch_ns > deadline)
          fail($sformatf("%0d words of packet %0d left at the %s reset not taken within %0d cycles of the link-down",
                         words_left, cut, names[which], words_left + 20));
      end
      wait_link(1'b1, 15000.0, names[which]);
      link_stable = 1'b1;
      wait_ns(AT_ONCE_NS);
      if (grants_class[0] == grants_before) fail($sformatf("no VL0 grant within %.0f ns of the link coming back after the %s reset", AT_ONCE_NS, names[which]));
      wait_delivered(next, 1500.0, {"waiting at the ", names[which], " reset"});
    end
    note($sformatf("%0d resets with words of the cut packet still at the crossbar", discard_checks));
    if (discard_checks == 0) fail("no reset found the crossbar inside the cut packet");
    drain(6000.0, "resets inside 4 KB frames");
    check_increments('{0, 0, 0, 0, 0, 0, 0, 6}, "resets inside 4 KB frames");
  endtask

  // abort: a core reset inside a 4 KB frame, with the MTU written again by configuration packets
  // that the crossbar asks for in the first cycle after abort falls
  task automatic full_mtu_core_reset();
    int commands [3];
    real deadline;
    real abort_low_ns;
    int grants_before;
    set_full_mtu("MTU 4096");
    start_traffic(8'h01, 1'b0, 2);
    wait_large_frame("core reset");
    note($sformatf("core reset inside a 4 KB frame with %0d grants outstanding", granted_list.size()));
    disrupt();
    #(0.37);
    core_rst_n = 1'b0;
    commands[0] = new_config(1, REG_LINK_CTRL, 32'h1);
    commands[1] = new_config(1, REG_MTU, FULL_MTU_CODE);
    commands[2] = new_config(1, REG_LINK_CTRL, 32'h0);
    #(20.0);
    core_rst_n = 1'b1;
    deadline = $realtime + 200.0;
    while (xbar_tx_abort !== 1'b0 && $realtime < deadline) @(negedge core_clk);
    abort_low_ns = $realtime;
    cycles(AT_ONCE_GRANT_CYCLES);
    if (pk_grant_time[commands[0]] < 0.0) fail($sformatf("configuration packet asked for as abort fell not granted within %0d cycles", AT_ONCE_GRANT_CYCLES));
    else note($sformatf("configuration packet granted %0d cycles after abort fell", int'((pk_grant_time[commands[0]] - abort_low_ns) / core_period_ns)));
    deadline = $realtime + 3000.0;
    while (pk_state[commands[2]] < ST_SENT && $realtime < deadline) @(negedge core_clk);
    grants_before = grants_class[0];
    wait_link(1'b1, 15000.0, "after a core reset inside a 4 KB frame");
    link_stable = 1'b1;
    wait_ns(AT_ONCE_NS);
    if (grants_class[0] == grants_before) fail($sformatf("no VL0 grant within %.0f ns of the link coming back after the core reset", AT_ONCE_NS));
    expect_reg(REG_MTU, FULL_MTU_CODE, "MTU");
    wait_ns(1500.0);
    drain(6000.0, "core reset inside a 4 KB frame");
    check_counters(0, 0, 0, 0, 0, 0, 0);
    expect_reg(CNT_LINK_DOWNS, 0, "LINK_DOWNS");
  endtask

  // skew: lane 3 back 27 words behind lane 0, then the model's 4 KB case
  task automatic full_mtu_skew();
    int markers_before;
    note("lane 3 27 words behind lane 0 again");
    disrupt();
    reg_write(REG_LINK_CTRL, 1);
    wait_link(1'b0, 2000.0, "link disable for the skew");
    lane_hold[3] = 2 * SKEW_TOLERANCE_WORDS;
    lane_hold[1] = SKEW_TOLERANCE_WORDS;
    wait_ns(150.0);
    reg_write(REG_LINK_CTRL, 0);
    wait_link(1'b1, 15000.0, "skew of 27 words");
    link_stable = 1'b1;
    markers_before = markers_in_large_frames;
    play_case("mtu_4096");
    note($sformatf("%0d alignment markers inside 4 KB frames", markers_in_large_frames - markers_before));
    if (markers_in_large_frames == markers_before) fail("no alignment marker fell inside a 4 KB frame at the largest skew");
  endtask

  task automatic test_workload();
    bring_up();
    play_case("single_vl");
    start_traffic(8'h01, 1'b1, 4);
    measure("VL0 alone", 2000.0, 8000.0);
    drain(6000.0, "VL0 phase");
    link_stable = 1'b0;
    equal_partitions(8, 15);
    reg_write(REG_FC_THRESHOLD, 6);
    wait_link(1'b1, 12000.0, "eight partitions");
    link_stable = 1'b1;
    start_traffic(8'hFF, 1'b1, 3);
    measure("eight VLs", 2000.0, 8000.0);
    drain(6000.0, "eight-VL phase");
    check_counters(0, 0, 0, 0, 0, 0, 0);
    expect_reg(CNT_LINK_DOWNS, 1, "LINK_DOWNS");
    if (delivered_vl[15] == 0) fail("no VL15 packet delivered");
    $display("FIGURE gbps %.1f", figure_gbps);
  endtask

  task automatic test_resets();
    string names [6];
    int grants_before;
    int ts_before;
    names = '{"core", "transmit", "receive lane 0", "receive lane 1", "receive lane 2", "receive lane 3"};
    bring_up();
    start_traffic(8'h01, 1'b1, 3);
    wait_ns(1500.0);
    for (int which = 0; which < 6; which++) begin
      logic [31:0] status;
      note($sformatf("%s reset", names[which]));
      disrupt();
      ts_before = ts1_in_lane_reset;
      reset_pulse(which, which >= 2 ? 80.0 + which : 25.0 + which);
      if (which >= 2 && ts1_in_lane_reset == ts_before) fail($sformatf("no TS1 stripe on the transmit lanes during the %s reset", names[which]));
      // a register read right after the reset, requested as soon as abort is low
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b0) fail($sformatf("STATUS shows the link up right after the %s reset", names[which]));
      wait_link(1'b0, 2000.0, names[which]);
      grants_before = grants_class[0];
      wait_link(1'b1, 15000.0, names[which]);
      link_stable = 1'b1;
      wait_ns(400.0);
      if (grants_class[0] == grants_before) fail($sformatf("no VL0 grant within 400 ns of the link coming back after the %s reset", names[which]));
      wait_ns(1200.0);
    end
    drain(6000.0, "resets");
    check_counters(-1, -1, -1, 0, 0, 0, 0);
    expect_reg_at_least(CNT_LINK_DOWNS, 5, "LINK_DOWNS");
  endtask

  // far end in place of the loopback, with buffers that mirror the block's partitions. The block
  // sees the change as lane or frame errors, which later counter checks leave out.
  task automatic use_partner();
    int counts_before [4];
    bit was_up;
    int counters [4];
    counters = '{CNT_VCRC, CNT_LPCRC, CNT_FRAME, CNT_LINK_DOWNS};
    was_up = xbar_link_up === 1'b1;
    for (int i = 0; i < 4; i++) begin
      reg_read(counters[i], counts_before[i]);
    end
    disrupt();
    partner_active = 1'b1;
    partner.active = 1'b1;
    partner.fc_threshold = 6;
    for (int v = 0; v < 8; v++) begin
      partner.partition[v] = dut_partition_size[v];
      partner.dut_partition[v] = dut_partition_size[v];
    end
    if (was_up) wait_link(1'b0, 2000.0, "change to the far end");
    wait_link(1'b1, 15000.0, "far end");
    link_stable = 1'b1;
    for (int i = 0; i < 4; i++) begin
      logic [31:0] counts_after;
      reg_read(counters[i], counts_after);
      case_offsets[counters[i] - CNT_VCRC] += counts_after - counts_before[i];
    end
  endtask

  // a link-down that the far end causes on purpose, counted by the block as FRAME_ERRORS
  task automatic partner_fault(string what, int frame_errors, int link_downs);
    wait_link(1'b0, 3000.0, what);
    wait_ns(100.0);
    expect_reg(CNT_FRAME, frame_errors, "FRAME_ERRORS");
    expect_reg(CNT_LINK_DOWNS, link_downs, "LINK_DOWNS");
    wait_link(1'b1, 15000.0, {"after ", what});
    link_stable = 1'b1;
    wait_ns(300.0);
  endtask

  function automatic logic [31:0] lpcrc_of(logic [31:0] body);
    return {~crc16_dword(16'hFFFF, body), 16'h0};
  endfunction

  // dwords that break the framing rules where a frame start or an idle dword belongs
  function automatic void partner_bad_start(int kind);
    logic [31:0] body;
    logic [31:0] dwords [$];
    // a flow-control packet that the block ignores, op 2 for VL 9
    body = {4'd2, 12'd0, 4'd9, 12'd0};
    case (kind)
      0: dwords = '{32'hFA10_47F6};
      1: dwords = '{32'hFB10_47F7};
      2: dwords = '{fsd_word(3, 2)};
      3: dwords = '{fsd_word(1, 6)};
      4: dwords = '{fsd_word(1, 1058)};
      5: dwords = '{fsd_word(2, 3)};
      6: dwords = '{fsd_word(2, 2), body, lpcrc_of(body), fsd_word(2, 2), body, lpcrc_of(body)};
      default: dwords = '{fsd_word(2, 2), body, lpcrc_of(body), 32'h1234_5678};
    endcase
    partner.send_dwords(dwords);
  endfunction

  task automatic test_lane_errors();
    int lookalike_ids [$];
    real deadline;
    int frame_errors;
    int link_downs;
    string starts [8];
    logic [31:0] value;
    starts = '{"first byte not FB", "bad check byte", "frame type 3", "data length 6", "data length 1058",
               "flow-control length 3", "second frame start in a stripe", "dword after a frame that ended in its stripe"};
    partner_active = 1'b1;
    partner.active = 1'b1;
    partner.fc_threshold = 6;
    partner.partition[0] = 122;
    partner.dut_partition[0] = 122;
    bring_up();

    note("payload that looks like markers and frame starts, both ways");
    for (int i = 0; i < 8; i++) begin
      int id;
      id = new_packet(0, 60 + i, 1'b0);
      pk_lookalike[id] = 1'b1;
      lookalike_ids.push_back(id);
      lookalike_ids.push_back(new_partner_packet(0, 60 + i, 0, 1'b0, 1'b1));
    end
    deadline = $realtime + 5000.0;
    while ($realtime < deadline && (pk_state[lookalike_ids[14]] != ST_DELIVERED || pk_state[lookalike_ids[15]] != ST_DELIVERED)) @(negedge core_clk);
    foreach (lookalike_ids[i]) begin
      if (pk_state[lookalike_ids[i]] != ST_DELIVERED) fail($sformatf("packet %0d with lookalike payload not delivered", lookalike_ids[i]));
    end
    note($sformatf("%0d marker stripes and %0d frame start dwords inside data frames", marker_lookalikes, fsd_lookalikes));
    if (marker_lookalikes < 8) fail($sformatf("%0d marker-valued stripes inside frames, expected 8", marker_lookalikes));
    if (fsd_lookalikes < 64) fail($sformatf("%0d frame start dwords inside frames, expected 64", fsd_lookalikes));
    check_counters(0, 0, 0, 0, 0, 0, 0);
    expect_reg(CNT_LINK_DOWNS, 0, "LINK_DOWNS");

    start_traffic(8'h01, 1'b1, 3);
    partner_depth[0] = 3;
    wait_ns(1500.0);

    note("TS2 stripes between frames");
    partner.send_stripes('{ts_word(2, 0), ts_word(2, 1), ts_word(2, 2), ts_word(2, 3), ts_word(2, 0), ts_word(2, 1), ts_word(2, 2), ts_word(2, 3)});
    wait_ns(800.0);
    expect_reg(CNT_FRAME, 0, "FRAME_ERRORS");
    expect_reg(CNT_LINK_DOWNS, 0, "LINK_DOWNS");

    note("lane 2 stops");
    disrupt();
    partner.lane_stop[2] = 120;
    wait_link(1'b0, 1000.0, "lane loss");
    wait_link(1'b1, 15000.0, "after lane loss");
    link_stable = 1'b1;
    wait_ns(600.0);
    expect_reg(CNT_FRAME, 0, "FRAME_ERRORS");
    expect_reg(CNT_LINK_DOWNS, 1, "LINK_DOWNS");

    note("marker missing on lane 1");
    disrupt();
    partner.skip_marker_lane = 1;
    wait_link(1'b0, 3000.0, "missing marker");
    wait_link(1'b1, 15000.0, "after missing marker");
    link_stable = 1'b1;
    wait_ns(600.0);
    expect_reg(CNT_FRAME, 0, "FRAME_ERRORS");
    expect_reg(CNT_LINK_DOWNS, 2, "LINK_DOWNS");

    // every kind of bad frame start, each a frame error that takes the link down
    frame_errors = 0;
    link_downs = 2;
    for (int kind = 0; kind < 8; kind++) begin
      note($sformatf("bad frame start: %s", starts[kind]));
      disrupt();
      partner_bad_start(kind);
      frame_errors++;
      link_downs++;
      partner_fault(starts[kind], frame_errors, link_downs);
    end

    note("TS1 stripe while the link is up");
    disrupt();
    partner.send_stripes('{ts_word(1, 0), ts_word(1, 1), ts_word(1, 2), ts_word(1, 3)});
    frame_errors++;
    link_downs++;
    partner_fault("TS1 stripe", frame_errors, link_downs);

    note("TS2 stripe with lanes 0 and 1 swapped while the link is up");
    disrupt();
    partner.send_stripes('{ts_word(2, 1), ts_word(2, 0), ts_word(2, 2), ts_word(2, 3)});
    frame_errors++;
    link_downs++;
    partner_fault("TS2 stripe with swapped lanes", frame_errors, link_downs);

    // training words with the wrong lane numbers never lock lanes 0 and 1
    note("training with lanes 0 and 1 swapped");
    disrupt();
    stop_traffic();
    for (int v = 0; v < 16; v++) partner_depth[v] = 0;
    reg_write(REG_LINK_CTRL, 1);
    wait_link(1'b0, 2000.0, "link disable");
    link_downs++;
    partner.training_lane = '{1, 0, 2, 3};
    partner.lane_stop = '{80, 80, 80, 80};
    wait_ns(200.0);
    reg_write(REG_LINK_CTRL, 0);
    wait_ns(500.0);
    ts2_total = 0;
    wait_ns(3000.0);
    if (xbar_link_up === 1'b1) fail("link up with the training words of lanes 0 and 1 swapped");
    if (ts2_total != 0) fail($sformatf("%0d TS2 stripes sent with lanes 0 and 1 unlocked", ts2_total));
    reg_read(REG_STATUS, value);
    if (value[4] !== 1'b0) fail($sformatf("STATUS %h shows the receiver aligned with lanes 0 and 1 swapped", value));

    // a TS1 stripe after every seventh TS2 stripe restarts the count each time
    note("TS1 stripe after every seventh TS2 stripe");
    partner.training_lane = '{0, 1, 2, 3};
    partner.ts1_after_ts2 = 7;
    partner.hold_training = 1'b1;
    wait_ns(1500.0);
    ts2_total = 0;
    wait_ns(2500.0);
    if (xbar_link_up === 1'b1) fail("link up with a TS1 stripe after every seventh TS2 stripe");
    if (ts2_total == 0) fail("no TS2 stripe sent while the far end trained");
    reg_read(REG_STATUS, value);
    if (value[4] !== 1'b1) fail($sformatf("STATUS %h shows the receiver not aligned during training", value));
    partner.ts1_after_ts2 = 0;
    partner.hold_training = 1'b0;
    wait_link(1'b1, 15000.0, "training restored");
    link_stable = 1'b1;
    start_traffic(8'h01, 1'b1, 3);
    partner_depth[0] = 3;
    wait_ns(1500.0);
    drain(6000.0, "lane errors");
    check_counters(0, 0, frame_errors, 0, 0, 0, 0);
    expect_reg(CNT_LINK_DOWNS, link_downs, "LINK_DOWNS");
  endtask

  // each packet waits for credit at the far end, so the next goes only once it is on the pins
  task automatic partner_send_bad(int vl, int mode, int count);
    for (int i = 0; i < count; i++) begin
      int id;
      real deadline;
      id = new_partner_packet(vl, 70, mode, 1'b0, 1'b0);
      deadline = $realtime + 3000.0;
      while (pk_rx_done[id] < 0.0 && $realtime < deadline) @(negedge core_clk);
      if (pk_rx_done[id] < 0.0) fail($sformatf("far end did not send packet %0d within 3000 ns", id));
      wait_ns(100.0);
    end
  endtask

  // the far end's next FCTBS of every VL, then a flow-control packet of every VL from the block
  task automatic settled_limits(string what);
    partner.request_fc();
    wait_ns(200.0);
    partner.arm_settled_check();
    wait_ns(2200.0);
    if (!partner.settled_check_done()) fail($sformatf("no flow-control packet of every VL within an FC period (%s)", what));
  endtask

  task automatic test_crc_errors();
    int vcrc_errors;
    int lpcrc_errors;
    int granted_before;
    bring_up();
    play_case("bad_vcrc");
    link_stable = 1'b0;
    equal_partitions(8, 15);
    reg_write(REG_FC_THRESHOLD, 6);
    wait_link(1'b1, 12000.0, "eight partitions");

    note("far end in place of the loopback");
    use_partner();
    start_traffic(8'h0F, 1'b1, 3);
    for (int v = 0; v < 2; v++) partner_depth[v] = 2;
    wait_ns(500.0);

    // the leaky count restarts at the link-up, so three errors in a row reach a threshold of 3
    note("error threshold of 3");
    disrupt();
    reg_write(REG_ERR_THRESHOLD, 3);
    expect_reg(REG_ERR_THRESHOLD, 3, "ERR_THRESHOLD");
    partner_send_bad(2, 1, 3);
    wait_link(1'b0, 1000.0, "error threshold");
    wait_link(1'b1, 15000.0, "after error threshold");
    link_stable = 1'b1;
    wait_ns(500.0);

    // the count leaks one every 4096 cycles, so a third error after such a wait stays below 3
    note("errors spread over a leak period");
    partner_send_bad(2, 1, 2);
    wait_ns(4200.0 * core_period_ns);
    partner_send_bad(2, 1, 1);
    wait_ns(500.0);
    reg_write(REG_ERR_THRESHOLD, 16);
    expect_reg(CNT_LINK_DOWNS, 2, "LINK_DOWNS");
    vcrc_errors = 6;

    note("bad VCRC, LRH packet length one more, one dword more");
    partner_send_bad(1, 1, 3);
    partner_send_bad(2, 2, 1);
    partner_send_bad(3, 3, 1);
    vcrc_errors += 5;

    note("flow-control packets with a bad LPCRC");
    for (int i = 0; i < 2; i++) begin
      partner.send_fc(0, (partner.fctbs_of(i) + 300) % 4096, i, (grant_checker.granted[i] + 600) % 4096, 1'b0, 0);
      wait_ns(300.0);
    end
    lpcrc_errors = 2;
    wait_ns(1000.0);
    check_counters(vcrc_errors, lpcrc_errors, 0, 0, 0, 0, 0);

    // VL0 blocked for credit, then sent packets that would free it if the block took them
    note("VL0 blocked while ignored flow-control packets arrive");
    partner.hold_reads = 1'b1;
    wait_ns(2000.0);
    granted_before = grant_checker.granted[0];
    if (pins_head[0] < 0 || grant_checker.credit_maybe(0, pk_credits(pins_head[0]), $realtime)) fail("VL0 not blocked with the far end's buffer full");
    partner.send_fc(0, partner.fctbs_of(0), 0, (granted_before + 600) % 4096, 1'b0, 0);
    partner.send_fc(2, partner.fctbs_of(0), 0, (granted_before + 600) % 4096, 1'b1, 0);
    partner.send_fc(0, partner.fctbs_of(0), 8, (granted_before + 600) % 4096, 1'b1, 0);
    lpcrc_errors++;
    wait_ns(500.0);
    if (grant_checker.granted[0] != granted_before) fail("VL0 granted after flow-control packets that the block must ignore");
    partner.hold_reads = 1'b0;
    wait_ns(1000.0);
    if (grant_checker.granted[0] == granted_before) fail("VL0 not granted once the far end read its buffer");

    // more than the partition holds, sent past the block's limit; the fourth packet finds no room
    note("far end sends beyond the credit of VL 5");
    rx_ready_mode = 2;
    wait_ns(300.0);
    for (int i = 0; i < 4; i++) begin
      int id;
      id = new_partner_packet(5, 70, 0, 1'b1, 1'b0);
      if (i == 3) pk_must_drop[id] = 1'b1;
    end
    wait_ns(800.0);
    rx_ready_mode = 0;
    drain(6000.0, "crc errors");
    check_counters(vcrc_errors, lpcrc_errors, 0, 0, 1, 0, 0);
    expect_reg(CNT_LINK_DOWNS, 2, "LINK_DOWNS");

    // every credit lost with a dropped frame comes back with the far end's next FCTBS
    note("limits with every packet delivered");
    settled_limits("dropped frames");

    // the FCTBS of these packets lies 300 credits ahead, so the block's next limit shows whether
    // its receive side took them
    note("flow-control packets for VL 8 to 15");
    for (int vl = 8; vl < 16; vl++) partner.send_fc(vl % 2, (partner.fctbs_of(vl - 8) + 300) % 4096, vl, (grant_checker.granted[vl - 8] + 600) % 4096, 1'b1, 0);
    wait_ns(300.0);
    partner.arm_settled_check();
    wait_ns(2200.0);
    if (!partner.settled_check_done()) fail("no flow-control packet of every VL within an FC period (VL above 7)");
    note("flow-control packets with op 2 to 15");
    for (int op = 2; op < 16; op++) partner.send_fc(op, (partner.fctbs_of(op % 8) + 300) % 4096, op % 8, (grant_checker.granted[op % 8] + 600) % 4096, 1'b1, 0);
    wait_ns(300.0);
    partner.arm_settled_check();
    wait_ns(2200.0);
    if (!partner.settled_check_done()) fail("no flow-control packet of every VL within an FC period (op above 1)");
    check_counters(vcrc_errors, lpcrc_errors, 0, 0, 1, 0, 0);
    expect_reg(CNT_LINK_DOWNS, 2, "LINK_DOWNS");

    abr_length_mismatch();
    vcrc_errors++;
    check_counters(vcrc_errors, lpcrc_errors, 0, 0, 1, 0, 0);
  endtask

  // lanes 0 and 1 run fast and slip by added gaps, lanes 2 and 3 run slow and lose gaps
  task automatic test_ppm();
    real fast;
    real slow;
    lane_elastic = 1'b1;
    fast = tx_period_ns / 1.0001;
    slow = tx_period_ns / 0.9999;
    rx_lane_period_ns = '{fast, fast, slow, slow};
    bring_up();
    start_traffic(8'h01, 1'b1, 3);
    wait_ns(PPM_RUN_NS);
    for (int l = 0; l < 4; l++) begin
      note($sformatf("lane %0d, 100 ppm %s: %0d gaps added, %0d taken out", l, l < 2 ? "fast" : "slow", elastic_adds[l], elastic_drops[l]));
      if (l < 2 ? elastic_adds[l] < 2 || elastic_drops[l] > 0 : elastic_drops[l] < 2 || elastic_adds[l] > 0)
        fail($sformatf("lane %0d slipped %0d and %0d times", l, elastic_adds[l], elastic_drops[l]));
    end
    drain(6000.0, "ppm");
    check_counters(0, 0, 0, 0, 0, 0, 0);
    expect_reg(CNT_LINK_DOWNS, 0, "LINK_DOWNS");
  endtask

  // flow-control packets from the far end back to back while all eight data VLs ask. A VL is opened
  // or closed only when its last change is past its bound, so that no later packet of the VL hides
  // a late arbiter, and the other packets repeat a VL's limit.
  task automatic fc_burst(real duration_ns);
    real deadline;
    real changed [8];
    int limit [8];
    int changes;
    int repeats;
    changes = 0;
    repeats = 0;
    for (int v = 0; v < 8; v++) begin
      changed[v] = 0.0;
      limit[v] = (grant_checker.granted[v] + 4095) % 4096;
    end
    partner.manual_fc = 1'b1;
    deadline = $realtime + duration_ns;
    while ($realtime < deadline) begin
      int vl;
      while (partner.injected_items() >= 2) @(negedge core_clk);
      vl = $urandom_range(7, 0);
      if ($realtime - changed[vl] > 1.2 * fc_bound_ns) begin
        if (((limit[vl] - grant_checker.granted[vl]) & 12'hFFF) > 2048) limit[vl] = (grant_checker.granted[vl] + 8 + $urandom_range(24, 0)) % 4096;
        else limit[vl] = (grant_checker.granted[vl] + 4096 - $urandom_range(2, 0)) % 4096;
        changed[vl] = $realtime;
        changes++;
      end else begin
        repeats++;
      end
      partner.send_fc(0, partner.fctbs_of(vl), vl, limit[vl], 1'b1, $urandom_range(3, 0) == 0 ? $urandom_range(3, 1) : 0);
    end
    partner.manual_fc = 1'b0;
    partner.request_fc();
    note($sformatf("%0d flow-control packets back to back in %.0f ns, %0d of them opening or closing a VL", changes + repeats, duration_ns, changes));
  endtask

  task automatic test_skew();
    // lane 3 arrives 27 words less 0.3 ns after lane 0, 33.2 ns, inside the 33.5 ns tolerated
    lane_phase_ps = '{600, 100, 900, 300};
    lane_delay = '{3, 3 + SKEW_TOLERANCE_WORDS / 2, 3, 3 + SKEW_TOLERANCE_WORDS};
    bring_up();
    start_traffic(8'h01, 1'b1, 3);
    wait_ns(4000.0);
    expect_reg(CNT_LINK_DOWNS, 0, "LINK_DOWNS");

    note($sformatf("lane 3 delayed by %0d more words", SKEW_BEYOND_WORDS));
    disrupt();
    lane_hold[3] = SKEW_BEYOND_WORDS;
    wait_link(1'b0, 1000.0, "skew beyond the deskew depth");
    wait_ns(4000.0);
    if (xbar_link_up === 1'b1) fail("link came up with skew beyond the deskew depth");
    expect_reg(CNT_LINK_DOWNS, 1, "LINK_DOWNS");

    note("lane 3 back in line");
    disrupt();
    lane_drop[3] = SKEW_BEYOND_WORDS;
    wait_ns(500.0);
    wait_link(1'b1, 15000.0, "skew restored");
    link_stable = 1'b1;
    wait_ns(2000.0);

    // the others fall behind in steps until lane 3 leads by the same skew, so that its FIFO holds the most
    note("lane 3 ahead of the others");
    begin
      int left [3];
      left = '{2 * SKEW_TOLERANCE_WORDS, SKEW_TOLERANCE_WORDS, 2 * SKEW_TOLERANCE_WORDS};
      while (left[0] > 0 || left[1] > 0) begin
        for (int l = 0; l < 3; l++) begin
          lane_hold[l] = left[l] < 7 ? left[l] : 7;
          left[l] -= lane_hold[l];
        end
        wait_ns(300.0);
      end
    end
    wait_ns(2000.0);
    drain(6000.0, "skew");
    check_counters(0, 0, -1, 0, 0, 0, 0);
  endtask

  task automatic test_config();
    logic [31:0] value;
    int refused;
    real deadline;
    int held [$];
    int disable_id;
    int partition_id;
    int base [9];
    int size [9];
    bring_up();
    start_traffic(8'h01, 1'b0, 2);
    expect_reg(REG_LINK_CTRL, 0, "LINK_CTRL");
    expect_reg(REG_MTU, 2, "MTU");
    expect_reg(REG_HIGH_LIMIT, 0, "HIGH_LIMIT");
    expect_reg(REG_FC_THRESHOLD, 8, "FC_THRESHOLD");
    expect_reg(REG_ERR_THRESHOLD, 16, "ERR_THRESHOLD");
    expect_reg(REG_PARTITION, {16'h0, 8'd122, 8'd0}, "PARTITION 0");
    expect_reg(REG_PARTITION + 1, 0, "PARTITION 1");
    expect_reg(REG_PARTITION_VL15, {16'h0, 8'd6, 8'd122}, "PARTITION 15");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[4] !== 1'b1 || value[3:2] !== 2'b00) fail($sformatf("STATUS %h with the link up and no table", value));

    // refused while the link is up or out of range
    refused = 0;
    reg_write(REG_PARTITION, {16'h0, 8'd60, 8'd0});
    refused++;
    reg_write(REG_FC_THRESHOLD, 0);
    refused++;
    reg_write(REG_ERR_THRESHOLD, 0);
    refused++;
    reg_write(12'h050, 1);
    refused++;
    reg_write(REG_MTU, 0);
    refused++;
    reg_write(REG_MTU, 6);
    refused++;
    table_write(1'b0, 32, table_entry(1'b1, 0, 10), table_entry(1'b1, 0, 10));
    refused++;
    svc(OP_COMMAND, 5, REG_FC_THRESHOLD, 3, "");
    refused++;
    // a no-op carrying a link disable must leave the link up
    svc(OP_COMMAND, 0, REG_LINK_CTRL, 1, "");
    reg_read(12'h050, value);
    refused++;
    if (value !== 32'h0) fail($sformatf("read outside the register map returns %h", value));
    expect_reg(CNT_REFUSED, refused, "CONFIG_REFUSED");
    // three reads in one packet with the receive stream stalled, so the third waits for the first response
    begin
      int base;
      int id;
      resp_address.delete();
      resp_value.delete();
      base = case_words.size();
      case_words.push_back({4'd4, 12'(REG_MTU), 80'h0, 32'h0});
      case_words.push_back({4'd4, 12'(REG_FC_THRESHOLD), 80'h0, 32'h0});
      case_words.push_back({4'd4, 12'(REG_ERR_THRESHOLD), 80'h0, 32'h0});
      rx_ready_mode = 2;
      id = new_case_packet(9, base, 3, 12, -1);
      cq_push_back(9, id);
      deadline = $realtime + 2000.0;
      while (pk_state[id] < ST_SENT && $realtime < deadline) @(negedge core_clk);
      cycles(30);
      rx_ready_mode = 0;
      deadline = $realtime + 2000.0;
      while (resp_address.size() < 3 && $realtime < deadline) @(negedge core_clk);
      if (resp_address.size() != 3) fail($sformatf("%0d responses to a packet of three reads", resp_address.size()));
      else if (resp_address[0] != REG_MTU || resp_value[0] != 2 || resp_address[1] != REG_FC_THRESHOLD || resp_value[1] != 8
               || resp_address[2] != REG_ERR_THRESHOLD || resp_value[2] != 16)
        fail($sformatf("three reads in one packet return %h = %0d, %h = %0d and %h = %0d", resp_address[0], resp_value[0],
                       resp_address[1], resp_value[1], resp_address[2], resp_value[2]));
      resp_address.delete();
      resp_value.delete();
    end
    svc(OP_WRITE_READ, 0, REG_ERR_THRESHOLD, 12, "");
    if (svc_result !== 32'd12) fail($sformatf("read after a write in one packet returns %0d, expected 12", svc_result));
    reg_write(REG_ERR_THRESHOLD, 16);
    expect_reg(REG_PARTITION, {16'h0, 8'd122, 8'd0}, "PARTITION 0");
    expect_reg(REG_FC_THRESHOLD, 8, "FC_THRESHOLD");
    expect_reg(REG_MTU, 2, "MTU");
    reg_write(REG_FC_THRESHOLD, 6);
    expect_reg(REG_FC_THRESHOLD, 6, "FC_THRESHOLD");
    reg_write(REG_HIGH_LIMIT, 1);
    expect_reg(REG_HIGH_LIMIT, 1, "HIGH_LIMIT");

    // packets held in the receive buffer while the link goes down
    rx_ready_mode = 2;
    wait_ns(800.0);
    disrupt();
    reg_write(REG_LINK_CTRL, 1);
    wait_link(1'b0, 2000.0, "link disable");
    cycles(1);
    if (xbar_rx_idle !== 1'b0) fail("receive buffer idle although the crossbar took nothing");
    if (xbar_rx_valid !== 1'b1) fail("no packet offered on the receive stream with the crossbar stalled");
    held.delete();
    for (int id = 0; id < pk_count; id++) begin
      if (pk_class[id] <= 7 && pk_state[id] == ST_SENT && pk_rx_done[id] >= 0.0 && pk_rx_done[id] < link_down_ns - 100.0) held.push_back(id);
    end
    note($sformatf("%0d packets held in the receive buffer", held.size()));
    if (held.size() == 0) fail("no committed packet held in the receive buffer at the partition write");
    reg_write(REG_PARTITION, {16'h0, 8'd60, 8'd0});
    refused++;
    rx_ready_mode = 0;
    deadline = $realtime + 5000.0;
    while (xbar_rx_idle !== 1'b1 && $realtime < deadline) @(negedge core_clk);
    if (xbar_rx_idle !== 1'b1) fail("receive buffer not idle");
    foreach (held[i]) begin
      if (pk_state[held[i]] != ST_DELIVERED) fail($sformatf("packet %0d held at the refused partition write never delivered", held[i]));
    end
    expect_reg(CNT_REFUSED, refused, "CONFIG_REFUSED");
    expect_reg(REG_PARTITION, {16'h0, 8'd122, 8'd0}, "PARTITION 0");
    expect_reg(REG_LINK_CTRL, 1, "LINK_CTRL");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[1] !== 1'b1) fail($sformatf("STATUS %h with the link disabled", value));

    // partition rules with the link down
    reg_write(REG_PARTITION, {16'h0, 8'd9, 8'd0});
    refused++;
    reg_write(REG_PARTITION, {16'h0, 8'd60, 8'd0});
    reg_write(REG_PARTITION + 1, {16'h0, 8'd70, 8'd60});
    refused++;
    reg_write(REG_PARTITION + 1, {16'h0, 8'd30, 8'd50});
    refused++;
    reg_write(REG_PARTITION + 1, {16'h0, 8'd40, 8'd60});
    reg_write(REG_PARTITION_VL15, {16'h0, 8'd5, 8'd122});
    refused++;
    reg_write(REG_MTU, 5);
    refused++;
    reg_write(REG_MTU, 4);
    expect_reg(REG_MTU, 4, "MTU");
    reg_write(REG_PARTITION + 2, {16'h0, 8'd20, 8'd100});
    refused++;
    reg_write(REG_MTU, 2);
    reg_write(REG_PARTITION + 2, {16'h0, 8'd20, 8'd100});
    expect_reg(REG_PARTITION, {16'h0, 8'd60, 8'd0}, "PARTITION 0");
    expect_reg(REG_PARTITION + 1, {16'h0, 8'd40, 8'd60}, "PARTITION 1");
    expect_reg(REG_PARTITION + 2, {16'h0, 8'd20, 8'd100}, "PARTITION 2");
    expect_reg(REG_PARTITION_VL15, {16'h0, 8'd6, 8'd122}, "PARTITION 15");
    expect_reg(CNT_REFUSED, refused, "CONFIG_REFUSED");
    reg_write(REG_LINK_CTRL, 0);
    wait_link(1'b1, 15000.0, "link enable");
    link_stable = 1'b1;

    // traffic on the new partitions, then both tables and the limit of high priority
    start_traffic(8'h07, 1'b0, 3);
    wait_ns(2500.0);
    if (delivered_vl[1] == 0 || delivered_vl[2] == 0) fail("no traffic on the new partitions");
    table_write(1'b1, 0, table_entry(1'b0, 0, 64), table_entry(1'b1, 0, 64));
    table_write(1'b0, 0, table_entry(1'b0, 1, 16), table_entry(1'b1, 2, 16));
    reg_read(REG_STATUS, value);
    if (value[3:2] !== 2'b11) fail($sformatf("STATUS %h after both tables were written", value));
    begin
      int credits_start [3];
      int total;
      real share;
      for (int v = 0; v < 3; v++) credits_start[v] = credits_class[v];
      wait_ns(5000.0);
      total = 0;
      for (int v = 0; v < 3; v++) total += credits_class[v] - credits_start[v];
      share = 100.0 * (total - (credits_class[0] - credits_start[0])) / total;
      note($sformatf("low-table share with a limit of 64 credits: %.1f%%", share));
      if (share < 5.0 || share > 20.0) fail($sformatf("low-table share %.1f%% with a limit of 64 credits", share));
    end

    // with the low-table VLs idle, the limit must not hold back the high table
    drain(6000.0, "both tables");
    start_traffic(8'h01, 1'b0, 3);
    wait_ns(300.0);
    begin
      int credits_start;
      credits_start = credits_class[0];
      wait_ns(1500.0);
      note($sformatf("VL0 alone from the high table: %0d credits in 1500 ns", credits_class[0] - credits_start));
      if (credits_class[0] - credits_start < 150) fail($sformatf("VL0 alone from the high table granted only %0d credits in 1500 ns", credits_class[0] - credits_start));
    end
    drain(6000.0, "config");
    expect_reg(CNT_REFUSED, refused, "CONFIG_REFUSED");
    check_counters(0, 0, 0, 0, 0, 0, -1);

    // a partition write granted together with the link disable that precedes it
    note("link disable and a partition write in two packets granted together");
    deadline = $realtime + 5000.0;
    while (xbar_rx_idle !== 1'b1 && $realtime < deadline) @(negedge core_clk);
    disrupt();
    disable_id = new_config(1, REG_LINK_CTRL, 32'h1);
    partition_id = new_config(1, REG_PARTITION + 2, {16'h0, 8'd12, 8'd100});
    deadline = $realtime + 3000.0;
    while (pk_state[partition_id] < ST_SENT && $realtime < deadline) @(negedge core_clk);
    wait_link(1'b0, 2000.0, "link disable with a partition write behind it");
    cycles(1);
    note($sformatf("grants at %.3f and %.3f ns, link down at %.3f ns", pk_grant_time[disable_id], pk_grant_time[partition_id], link_down_ns));
    if (pk_grant_time[partition_id] < 0.0 || pk_grant_time[partition_id] >= link_down_ns)
      fail("the partition write was not granted before the link disable took the link down");
    expect_reg(REG_PARTITION + 2, {16'h0, 8'd12, 8'd100}, "PARTITION 2");
    expect_reg(CNT_REFUSED, refused, "CONFIG_REFUSED");
    reg_write(REG_PARTITION + 2, {16'h0, 8'd20, 8'd100});
    reg_write(REG_LINK_CTRL, 0);
    wait_link(1'b1, 15000.0, "link enable after the paired packets");
    link_stable = 1'b1;
    play_case("multi_vl");
    play_case("high_limit_zero");
  endtask

  task automatic test_vl15();
    int sent;
    int delivered;
    bring_up();
    play_case("vl15");
    start_traffic(8'h01, 1'b0, 2);
    wait_ns(800.0);
    for (int pass = 0; pass < 2; pass++) begin
      // the crossbar stops reading in the first pass, so the VL15 partition fills at once
      rx_ready_mode = pass == 0 ? 2 : 0;
      gen_vl15_droppable = 1'b1;
      gen_depth[8] = 3;
      wait_ns(1500.0);
      gen_depth[8] = 0;
      wait_ns(300.0);
      if (class_queue[8].items.size() > 0) fail("VL15 packets still queued at the crossbar");
      rx_ready_mode = 0;
      wait_ns(1500.0);
    end
    sent = 0;
    delivered = 0;
    for (int id = 0; id < pk_count; id++) begin
      if (pk_class[id] == 8 && pk_base[id] < 0 && pk_state[id] >= ST_SENT) sent++;
      if (pk_class[id] == 8 && pk_base[id] < 0 && pk_state[id] == ST_DELIVERED) delivered++;
    end
    note($sformatf("VL15: %0d sent, %0d delivered", sent, delivered));
    if (delivered == 0 || delivered == sent) fail("VL15 run without both deliveries and drops");
    drain(6000.0, "vl15");
    expect_reg(CNT_VL15_DROPS, sent - delivered, "VL15_DROPS");
    check_counters(0, 0, 0, -1, 0, 0, 0);
  endtask

  task automatic test_xbar_gap();
    int target;
    bring_up();
    start_traffic(8'h01, 1'b1, 3);
    wait_ns(1500.0);
    for (int i = 0; i < 2; i++) begin
      while (class_queue[0].items.size() < 2) @(negedge core_clk);
      target = class_queue[0].items[1];
      gap_after_word = 3 + 5 * i;
      gap_cycles = i == 0 ? 40 : 12;
      gap_target = target;
      note($sformatf("crossbar gap of %0d cycles inside packet %0d", gap_cycles, target));
      while (pk_state[target] < ST_SENT) @(negedge core_clk);
      wait_ns(1500.0);
    end
    drain(6000.0, "xbar gap");
    if (bad_vcrc_frames != 2) fail($sformatf("%0d frames with a bad VCRC on the lanes, expected 2", bad_vcrc_frames));
    check_counters(2, 0, 0, 0, 0, 2, 0);

    // with no traffic only the FC period sends, for VL0 alone since it holds the only data partition
    begin
      real start;
      int count [8];
      int seen;
      real deadline;
      // the window starts half a period after an FC frame, clear of the jitter of the frames at its edges
      wait_ns(500.0);
      seen = fc_vl.size();
      deadline = $realtime + 2500.0;
      while ((fc_vl.size() == seen || fc_vl[fc_vl.size() - 1] != 0) && $realtime < deadline) @(negedge core_clk);
      wait_ns(1024.0 * core_period_ns);
      start = $realtime;
      wait_ns(3.0 * 2048.0 * core_period_ns);
      count = '{0, 0, 0, 0, 0, 0, 0, 0};
      for (int i = 0; i < fc_vl.size(); i++) if (fc_time[i] >= start && fc_vl[i] < 8) count[fc_vl[i]]++;
      note($sformatf("FC frames for VL0 in three FC periods without traffic: %0d", count[0]));
      if (count[0] != 3) fail($sformatf("%0d FC frames for VL0 in three FC periods without traffic", count[0]));
      for (int v = 1; v < 8; v++) if (count[v] != 0) fail($sformatf("%0d FC frames for VL %0d, which has no partition", count[v], v));
    end
  endtask

  task automatic test_grants();
    bring_up();
    play_case("credit_wait");
    link_stable = 1'b0;
    equal_partitions(8, 15);
    reg_write(REG_FC_THRESHOLD, 6);
    wait_link(1'b1, 12000.0, "eight partitions");
    link_stable = 1'b1;

    // single-packet queues, lengths of 1 to 9 credits, data held after the grant
    single_queue = 1'b1;
    for (int c = 0; c < 8; c++) begin
      gen_min_len[c] = 6;
      gen_max_len[c] = 144;
    end
    hold_min = 0;
    hold_max = 40;
    start_traffic(8'hFF, 1'b1, 1);
    wait_ns(8000.0);
    drain(6000.0, "single-packet queues");
    single_queue = 1'b0;
    hold_max = 0;

    // one VL alone in a 15-credit partition, held back by the credit round trip of about 226 ns, so
    // about 34 Gb/s. The bound is half of that, to leave room for the random packet lengths.
    for (int c = 0; c < 8; c++) gen_min_len[c] = 0;
    start_traffic(8'h02, 1'b0, 3);
    begin
      real saved_figure;
      saved_figure = figure_gbps;
      figure_gbps = 1000.0;
      measure("VL1 alone in 15 credits", 800.0, 3000.0);
      if (figure_gbps < 0.5 * 15.0 * 512.0 / 226.0) fail($sformatf("VL1 alone in a 15-credit partition reaches only %.1f Gb/s", figure_gbps));
      figure_gbps = saved_figure;
    end
    drain(6000.0, "one VL");

    // a crossbar that takes a quarter of the words, so that packets queue up and wrap in every partition
    rx_ready_mode = 1;
    rx_ready_percent = 25;
    start_traffic(8'hFF, 1'b1, 2);
    wait_ns(4000.0);
    drain(8000.0, "slow crossbar");
    rx_ready_mode = 0;

    // a VL blocked for credit and freed by an FC packet
    for (int i = 0; i < 3; i++) begin
      rx_ready_mode = 2;
      gen_depth[3] = 3;
      gen_depth[0] = i == 0 ? 3 : 0;
      wait_ns(1200.0);
      // the first time, VL0 receives an FC packet whose limit lies 2112 credits behind its head
      // packet, which must keep it blocked (the margin is at most 2048 for a grant)
      if (i == 0 && pins_head[0] >= 0 && !eligible_view(0, pk_credits(pins_head[0]))) begin
        int done;
        int granted_before;
        real deadline;
        done = mut_done;
        granted_before = granted_credits[0];
        mut_fccl = (granted_credits[0] + pk_credits(pins_head[0]) + 12'h840) % 4096;
        mut_vl = 0;
        mut_kind = MUT_FC_LIMIT;
        deadline = $realtime + 2500.0;
        while (mut_done == done && $realtime < deadline) @(negedge core_clk);
        if (mut_done == done) fail("no FC frame for VL 0 within an FC period");
        mut_kind = MUT_NONE;
        wait_ns(300.0);
        note($sformatf("FC packet with FCCL %0d for VL 0, granted %0d", mut_fccl, granted_credits[0]));
        if (granted_credits[0] != granted_before) fail("VL 0 granted with its limit 2112 credits behind");
      end else if (i == 0) begin
        fail("VL 0 not blocked for credit with the crossbar stalled");
      end
      gen_depth[0] = 0;
      rx_ready_mode = 0;
      wait_ns(1500.0);
    end
    drain(6000.0, "credit block");
    if (fc_checks == 0) fail("no FC packet freed a blocked VL, so the FC bound went unchecked");
    check_counters(0, 0, 0, 0, 0, 0, 0);

    note("far end in place of the loopback");
    use_partner();
    for (int c = 0; c < 8; c++) begin
      gen_min_len[c] = 6;
      gen_max_len[c] = 12;
    end
    start_traffic(8'hFF, 1'b0, 3);
    begin
      int checked;
      int grants;
      checked = grant_checker.deadline_grants;
      grants = grant_checker.data_grants;
      fc_burst(FC_BURST_NS);
      note($sformatf("%0d data grants during the burst, %0d of them within 3 cycles of a deadline of the VLs they passed over",
                     grant_checker.data_grants - grants, grant_checker.deadline_grants - checked));
      if (grant_checker.deadline_grants - checked < 100) fail("fewer than 100 grants near an FC deadline, so the bound went unchecked under load");
    end
    drain(6000.0, "flow-control burst");
    check_counters(0, 0, 0, 0, 0, 0, 0);
  endtask

  // credit shares of the data VLs since a start, against the shares that the weights give
  function automatic void check_shares(int credits_start [8], real expected [8], string what);
    int total;
    real share;
    total = 0;
    for (int v = 0; v < 8; v++) total += credits_class[v] - credits_start[v];
    for (int v = 0; v < 8; v++) begin
      share = total > 0 ? 100.0 * (credits_class[v] - credits_start[v]) / total : 0.0;
      if (expected[v] > 0.0 || share > 0.0) note($sformatf("%s: VL %0d share %.1f%%, expected %.1f%%", what, v, share, expected[v]));
      if (share < expected[v] - 6.0 || share > expected[v] + 6.0) fail($sformatf("%s: VL %0d share %.1f%% against %.1f%%", what, v, share, expected[v]));
    end
  endfunction

  task automatic test_tables();
    int base [9];
    int size [9];
    int credits_start [4];
    int shares_start [8];
    int total;
    int weights [4];
    int grants_before;
    int first_word;
    int id;
    logic [31:0] value;
    real deadline;
    bring_up();
    link_stable = 1'b0;
    base = '{0, 62, 82, 102, 0, 0, 0, 0, 122};
    size = '{62, 20, 20, 20, 0, 0, 0, 0, 6};
    set_partitions(base, size);
    wait_link(1'b1, 12000.0, "four partitions");
    link_stable = 1'b1;
    for (int c = 0; c < 4; c++) begin
      gen_min_len[c] = 80;
      gen_max_len[c] = 80;
    end

    // round robin before any table is written
    start_traffic(8'h0F, 1'b0, 3);
    wait_ns(1500.0);
    for (int v = 0; v < 4; v++) credits_start[v] = credits_class[v];
    wait_ns(4000.0);
    total = 0;
    for (int v = 0; v < 4; v++) total += credits_class[v] - credits_start[v];
    for (int v = 0; v < 4; v++) begin
      real share;
      share = 100.0 * (credits_class[v] - credits_start[v]) / total;
      note($sformatf("no table: VL %0d share %.1f%%", v, share));
      // equal packets in round robin, each VL with room for four of them
      if (share < 22.0 || share > 28.0) fail($sformatf("VL %0d share %.1f%% without a table", v, share));
    end

    // weights 32, 16, 8, 8 in 5-credit packets give 7, 4, 2 and 2 packets a turn
    weights = '{32, 16, 8, 8};
    table_write(1'b0, 0, table_entry(1'b0, 0, weights[0]), table_entry(1'b0, 1, weights[1]));
    table_write(1'b0, 1, table_entry(1'b0, 2, weights[2]), table_entry(1'b1, 3, weights[3]));
    wait_ns(1000.0);
    for (int v = 0; v < 4; v++) credits_start[v] = credits_class[v];
    wait_ns(5000.0);
    total = 0;
    for (int v = 0; v < 4; v++) total += credits_class[v] - credits_start[v];
    for (int v = 0; v < 4; v++) begin
      real share;
      real expected;
      share = 100.0 * (credits_class[v] - credits_start[v]) / total;
      expected = 100.0 * ((weights[v] + 4) / 5) / 15.0;
      note($sformatf("low table: VL %0d share %.1f%%, expected %.1f%%", v, share, expected));
      if (share < expected - 6.0 || share > expected + 6.0) fail($sformatf("VL %0d share %.1f%% against %.1f%% from the weights", v, share, expected));
    end
    drain(6000.0, "weights");

    // a full table that names VL0 once, with only VL0 busy
    for (int row = 0; row < 32; row++) begin
      if (row == 0) table_write(1'b0, row, table_entry(1'b0, 0, 1), table_entry(1'b0, 1, 255));
      else table_write(1'b0, row, table_entry(1'b0, 1 + row % 3, 255), table_entry(row == 31, 1 + (row + 1) % 3, 255));
    end
    gen_min_len[0] = 0;
    start_traffic(8'h01, 1'b0, 4);
    begin
      real saved_figure;
      saved_figure = figure_gbps;
      figure_gbps = 1000.0;
      measure("VL0 through a 32-row table", 1500.0, 5000.0);
      if (figure_gbps < 90.0) fail($sformatf("VL0 alone through a 32-row table reaches only %.1f Gb/s", figure_gbps));
      figure_gbps = saved_figure;
    end
    drain(6000.0, "32-row table");
    check_counters(0, 0, 0, 0, 0, 0, 0);
    expect_reg(CNT_PARITY, 0, "TABLE_PARITY_ERRORS");
    reg_read(REG_STATUS, value);
    if (value[12:5] !== 8'h00) fail($sformatf("STATUS %h shows a bad table entry before any", value));

    // bad entries in mid-traffic, with VL4 given a partition: the high table names VL0 in row 4
    // and VL4 in row 27, the low table VL1 and VL2 twice each, and the limit of high priority
    // stays at 0
    note("bad table entries in mid-traffic");
    link_stable = 1'b0;
    base = '{0, 42, 62, 82, 102, 0, 0, 0, 122};
    size = '{42, 20, 20, 20, 20, 0, 0, 0, 6};
    set_partitions(base, size);
    wait_link(1'b1, 12000.0, "five partitions");
    link_stable = 1'b1;
    for (int c = 0; c < 5; c++) begin
      gen_min_len[c] = 80;
      gen_max_len[c] = 80;
    end
    table_write(1'b0, 0, table_entry(1'b0, 1, 8), table_entry(1'b0, 2, 8));
    table_write(1'b0, 1, table_entry(1'b0, 2, 8), table_entry(1'b1, 1, 8));
    table_write(1'b1, 4, table_entry(1'b0, 0, 8), table_entry(1'b0, 0, 0));
    table_write(1'b1, 27, table_entry(1'b1, 4, 8), table_entry(1'b0, 0, 0));
    start_traffic(8'h07, 1'b0, 3);
    wait_ns(1500.0);
    grants_before = grants_class[0];
    wait_ns(1000.0);
    if (grants_class[0] == grants_before) fail("VL 0 not granted from the high table");

    // VL0's only entry goes bad, so the high table has nothing left to grant while VL4 is idle
    table_write_bad(1'b1, 4, table_entry(1'b0, 0, 8), table_entry(1'b0, 0, 0), 2'b01);
    wait_ns(500.0);
    grants_before = grants_class[0];
    for (int v = 0; v < 8; v++) shares_start[v] = credits_class[v];
    wait_ns(3000.0);
    if (grants_class[0] != grants_before) fail($sformatf("VL 0 granted %0d times from a bad entry", grants_class[0] - grants_before));
    check_shares(shares_start, '{0.0, 50.0, 50.0, 0.0, 0.0, 0.0, 0.0, 0.0}, "bad high-table entry");
    expect_reg(CNT_PARITY, 1, "TABLE_PARITY_ERRORS");
    reg_read(REG_STATUS, value);
    if (value[12:5] !== 8'h11) fail($sformatf("STATUS %h after the bad high-table entry 0 of row 4", value));

    // VL4 from row 27 of the high table, and a bad low-table entry that carries the end flag
    table_write_bad(1'b0, 1, table_entry(1'b0, 2, 8), table_entry(1'b1, 1, 8), 2'b10);
    start_traffic(8'h17, 1'b0, 3);
    wait_ns(1000.0);
    grants_before = grants_class[0];
    for (int v = 0; v < 8; v++) shares_start[v] = credits_class[v];
    wait_ns(4000.0);
    if (grants_class[0] != grants_before) fail($sformatf("VL 0 granted %0d times from a bad entry", grants_class[0] - grants_before));
    check_shares(shares_start, '{0.0, 16.7, 33.3, 0.0, 50.0, 0.0, 0.0, 0.0}, "bad entries in both tables");
    expect_reg(CNT_PARITY, 2, "TABLE_PARITY_ERRORS");
    reg_read(REG_STATUS, value);
    if (value[12:5] !== 8'h11) fail($sformatf("STATUS %h no longer shows the first bad entry", value));

    // rewritten rows are used again
    table_write(1'b1, 4, table_entry(1'b0, 0, 8), table_entry(1'b0, 0, 0));
    table_write(1'b0, 1, table_entry(1'b0, 2, 8), table_entry(1'b1, 1, 8));
    grants_before = grants_class[0];
    wait_ns(1000.0);
    if (grants_class[0] == grants_before) fail("VL 0 not granted again after its row was rewritten");
    drain(6000.0, "bad table entries");
    expect_reg(CNT_PARITY, 2, "TABLE_PARITY_ERRORS");

    // VL1 named only in row 27 of a 28-row low table, beside VL0 in the high table with a
    // limit of 0, so that the two alternate. The rows go in one configuration packet, and a
    // read follows, so that the last command no longer names VL1.
    note("VL 1 only in row 27, VL 0 in the high table");
    table_write(1'b1, 27, table_entry(1'b1, 0, 8), table_entry(1'b0, 0, 0));
    first_word = case_words.size();
    for (int row = 0; row < 28; row++) begin
      case_words.push_back({4'd3, 12'(row), 80'h0, 4'h0, table_entry(row == 27, 3, 8), table_entry(1'b0, row == 27 ? 1 : 2, 8)});
    end
    id = new_case_packet(9, first_word, 28, 112, -1);
    cq_push_back(9, id);
    deadline = $realtime + 3000.0;
    while (pk_state[id] < ST_SENT && $realtime < deadline) @(negedge core_clk);
    if (pk_state[id] < ST_SENT) fail("low-table rows not taken");
    reg_read(REG_STATUS, value);
    if (value[12:5] !== 8'h11) fail($sformatf("STATUS %h no longer shows the first bad entry", value));
    start_traffic(8'h03, 1'b0, 3);
    wait_ns(1000.0);
    for (int v = 0; v < 8; v++) shares_start[v] = credits_class[v];
    wait_ns(3000.0);
    check_shares(shares_start, '{50.0, 50.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0}, "high limit 0");
    drain(6000.0, "VL 1 only in row 27");
    check_counters(0, 0, 0, 0, 0, 0, 0);
    expect_reg(CNT_PARITY, 2, "TABLE_PARITY_ERRORS");

    // the prefetch sequence needs the high table out of the walk, and only a core reset clears
    // its valid flag. It runs here because the loopback cannot come back after the far end.
    note("walker prefetch after a core reset");
    disrupt();
    reset_pulse(0, 20.0);
    wait_link(1'b1, 15000.0, "after core reset");
    link_stable = 1'b1;
    walker_prefetch_turns();

    // with credit always open every grant follows from the requests alone
    note("both tables with the far end's credit open");
    partner.ample_credit = 1'b1;
    use_partner();
    table_write(1'b1, 0, table_entry(1'b0, 0, 12), table_entry(1'b0, 1, 6));
    table_write(1'b1, 1, table_entry(1'b0, 2, 6), table_entry(1'b1, 0, 4));
    table_write(1'b0, 0, table_entry(1'b0, 3, 20), table_entry(1'b0, 4, 8));
    table_write(1'b0, 1, table_entry(1'b0, 0, 8), table_entry(1'b1, 5, 12));
    reg_write(REG_HIGH_LIMIT, 1);
    for (int c = 0; c < 6; c++) begin
      gen_min_len[c] = 6;
      gen_max_len[c] = 160;
    end
    start_traffic(8'h3F, 1'b1, 3);
    wait_ns(2500.0);
    reg_write(REG_HIGH_LIMIT, 0);
    wait_ns(1000.0);
    drain(6000.0, "both tables");
    check_counters(0, 0, 0, 0, 0, 0, 0);
  endtask

  // the low table names VL0 in row 0, VL1 in row 1 and VL2 in row 2. While row 0 is granted and
  // row 1 is prefetched, VL1's request drops for one cycle, so the walk turns to row 2 for a
  // moment, and a rewrite of row 2 with its own contents is swept across that read. After row 0
  // the walk must come back to VL1.
  task automatic walker_prefetch_turns();
    int attempts;
    link_stable = 1'b0;
    equal_partitions(3, 40);
    wait_link(1'b1, 12000.0, "three partitions");
    link_stable = 1'b1;
    for (int c = 0; c < 3; c++) begin
      gen_min_len[c] = 8;
      gen_max_len[c] = 8;
    end
    table_write(1'b0, 0, table_entry(1'b0, 0, WALKER_ROW0_WEIGHT), table_entry(1'b0, 0, WALKER_ROW0_WEIGHT));
    table_write(1'b0, 1, table_entry(1'b0, 1, 4), table_entry(1'b0, 1, 4));
    table_write(1'b0, 2, table_entry(1'b0, 2, 4), table_entry(1'b1, 2, 4));
    start_traffic(8'h07, 1'b0, 3);
    wait_ns(1000.0);

    attempts = 0;
    for (int hold = WALKER_HOLD_FIRST; hold <= WALKER_HOLD_LAST; hold++) begin
      int id;
      int last_class;
      real deadline;

      // the first VL0 grant after VL2 starts a turn at row 0
      last_class = -1;
      deadline = $realtime + 3000.0;
      while ($realtime < deadline) begin
        @(negedge core_clk);
        if (xbar_tx_grant === 1'b1 && xbar_tx_grant_class <= 7) begin
          if (xbar_tx_grant_class == 0 && last_class == 2) break;
          last_class = xbar_tx_grant_class;
        end
      end
      if ($realtime >= deadline) begin
        fail("no turn of the low table starts at row 0");
        break;
      end

      id = new_config(3, 2, {4'h0, table_entry(1'b1, 2, 4), table_entry(1'b0, 2, 4)});
      pk_hold[id] = hold;
      deadline = $realtime + 500.0;
      while (pk_state[id] == ST_QUEUED && $realtime < deadline) @(negedge core_clk);
      if (pk_state[id] == ST_QUEUED) begin
        fail("rewrite of row 2 not granted");
        break;
      end
      // the crossbar may drop VL1's packets here because the walk is on row 0 and cannot grant VL1
      discard_class = 1;
      discard_at_ns = pk_grant_time[id] + WALKER_DISCARD_CYCLES * core_period_ns;
      note($sformatf("rewrite of row 2 held %0d cycles after its grant, VL1 discarded %0d cycles after it", hold, WALKER_DISCARD_CYCLES));
      attempts++;
      while (pk_state[id] < ST_SENT || discard_class >= 0) @(negedge core_clk);
    end
    note($sformatf("%0d rewrites of row 2, %0d discards of VL1", attempts, discards));
    drain(6000.0, "walker prefetch");
    check_counters(0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic test_walker_prefetch();
    bring_up();
    walker_prefetch_turns();
  endtask

  task automatic test_abort();
    bring_up();
    start_traffic(8'h01, 1'b1, 3);
    wait_ns(1500.0);
    for (int i = 0; i < 3; i++) begin
      logic [31:0] status;
      wait_ns(200.0 + 150.0 * i);
      note($sformatf("core reset with %0d grants outstanding", granted_list.size()));
      disrupt();
      reset_pulse(0, 12.0 + 7.0 * i);
      reg_read(REG_STATUS, status);
      note($sformatf("abort held %0d cycles after the core reset pin", abort_cycles_after_reset));
      wait_link(1'b1, 15000.0, "after core reset");
      link_stable = 1'b1;
      wait_ns(1500.0);
    end
    drain(6000.0, "abort");
    check_counters(0, 0, 0, 0, 0, 0, 0);
  endtask

  // cases at full MTU

  // the far end's buffer and its check of the block's limits follow the partitions of the next case
  function automatic void far_partitions(int size [8]);
    for (int v = 0; v < 8; v++) begin
      dut_partition_size[v] = size[v];
      partner.partition[v] = size[v];
      partner.dut_partition[v] = size[v];
    end
  endfunction

  // Both receivers stop reading once a case's packets are queued, so that each VL with a size here
  // fills its partition. The block must then have granted exactly the partition, and with the far
  // end's copy the far end must have sent exactly the partition, while the next packet of the VL
  // waits for credit on both sides. Reading resumes after the check.
  task automatic hold_until_full(int size [8]);
    real deadline;
    bit full;
    bit mirrored;
    int frames_start;
    int grants_start;
    deadline = $realtime + 30000.0;
    while (!case_mode && $realtime < deadline) @(negedge core_clk);
    if (!case_mode) begin
      fail("case data not started within 30000 ns, so no partition was filled");
      return;
    end
    mirrored = case_far && case_mirror;
    frames_start = case_frames_left;
    grants_start = 0;
    for (int c = 0; c <= 8; c++) grants_start += grants_class[c];
    rx_ready_mode = 2;
    partner.hold_reads = case_far;
    deadline = $realtime + 8000.0;
    full = 1'b0;
    while (!full && $realtime < deadline) begin
      @(negedge core_clk);
      full = granted_list.size() == 0;
      for (int v = 0; v < 8; v++) begin
        if (size[v] > 0 && granted_credits[v] < size[v]) full = 1'b0;
        if (size[v] > 0 && mirrored && partner.fctbs_of(v) < size[v]) full = 1'b0;
      end
    end
    if (!full) fail("partitions not filled within 8000 ns with the receive stream stalled");

    // every granted frame crosses the lanes, and the far end's last frame leaves it
    deadline = $realtime + 2000.0;
    while ($realtime < deadline) begin
      int granted;
      granted = 0;
      for (int c = 0; c <= 8; c++) granted += grants_class[c];
      if (frames_start - case_frames_left == granted - grants_start && (!mirrored || partner.current == null)) break;
      @(negedge core_clk);
    end
    wait_ns(60.0);
    for (int v = 0; v < 8; v++) begin
      if (size[v] == 0) continue;
      if (granted_credits[v] != size[v])
        fail($sformatf("VL %0d granted %0d credits into a partition of %0d with the far buffer stalled", v, granted_credits[v], size[v]));
      if (class_queue[v].items.size() == 0) fail($sformatf("no VL %0d packet left waiting for credit at a full partition", v));
      if (mirrored && partner.fctbs_of(v) != size[v])
        fail($sformatf("far end sent %0d credits on VL %0d into a partition of %0d with the crossbar stalled", partner.fctbs_of(v), v, size[v]));
      if (mirrored && partner.queued_packets(v) == 0) fail($sformatf("no VL %0d packet left at the far end waiting for credit", v));
    end
    if (xbar_rx_idle !== 1'b0) fail("receive buffer idle with every partition full");
    note("partitions full to the last credit, next packets held for credit");
    rx_ready_mode = 0;
    partner.hold_reads = 1'b0;
  endtask

  // a case at full MTU against the far end, which sends the same packets back
  task automatic play_full(string name, int size [8]);
    far_partitions(size);
    case_mirror = 1'b1;
    fork
      play_case(name);
      hold_until_full(size);
    join
    case_mirror = 1'b0;
  endtask

  task automatic full_mtu_config();
    note("far end in place of the loopback");
    use_partner();
    partner.fc_threshold = 1;
    note("MTU 1024 on six VLs of 18 credits");
    play_full("mtu1024", '{18, 18, 18, 18, 18, 18, 0, 0});
    expect_reg(REG_MTU, 3, "MTU");
    expect_reg(REG_FC_THRESHOLD, 1, "FC_THRESHOLD");
    expect_reg(REG_PARTITION + 5, {16'h0, 8'd18, 8'd90}, "PARTITION 5");
  endtask

  task automatic full_mtu_vl15();
    // the dropped VL15 packets of the run never left the bench's count of packets in flight
    vl15_in_flight = 0;
    note("far end in place of the loopback");
    use_partner();
    partner.fc_threshold = 1;
    note("MTU 2048 on VL6 and VL7, VL15 at credit 0");
    play_full("mtu2048", '{0, 0, 0, 0, 0, 0, 34, 68});
    expect_reg(REG_MTU, 4, "MTU");
    expect_reg(REG_PARTITION_VL15, {16'h0, 8'd6, 8'd0}, "PARTITION 15");
  endtask

  // MTU 4096 on each data VL in turn, since only one data VL can hold a 66-credit packet, with the
  // far end sending every packet back. FC_THRESHOLD 1 on both ends keeps the single packet of a
  // partition from waiting for the flow-control period.
  task automatic full_mtu_grants();
    int first;
    int second;
    int third;
    int fourth;
    logic [31:0] drops;
    partner.fc_threshold = 1;
    for (int vl = 0; vl < 8; vl++) begin
      int size [8];
      for (int v = 0; v < 8; v++) size[v] = v != vl ? 0 : vl == 7 ? 122 : 66;
      note($sformatf("MTU 4096 on VL %0d alone in %0d credits", vl, size[vl]));
      play_full($sformatf("mtu4096_vl%0d", vl), size);
    end
    expect_reg(REG_MTU, 5, "MTU");
    expect_reg(REG_PARTITION + 7, {16'h0, 8'd122, 8'd0}, "PARTITION 7");

    // past the limit: a 66-credit packet behind one that holds 66 of VL7's 122 credits, and a packet
    // for VL3, which has no partition, are dropped and counted; the next flow-control packet from the
    // far end returns the dropped credits through its FCTBS, so a third 66-credit packet follows
    note("far end past the block's limit at MTU 4096");
    reg_read(CNT_OVERFLOW, drops);
    rx_ready_mode = 2;
    first = new_partner_packet(7, 1056, 0, 1'b0, 1'b0);
    second = new_partner_packet(7, 1056, 0, 1'b1, 1'b0);
    third = new_partner_packet(3, 20, 0, 1'b1, 1'b0);
    pk_must_drop[second] = 1'b1;
    pk_must_drop[third] = 1'b1;
    begin
      real deadline;
      deadline = $realtime + 3000.0;
      while (pk_rx_done[third] < 0.0 && $realtime < deadline) @(negedge core_clk);
      if (pk_rx_done[third] < 0.0) fail("far end did not send the packets past the limit within 3000 ns");
    end
    wait_ns(100.0);
    partner.request_fc();
    wait_ns(100.0);
    rx_ready_mode = 0;
    fourth = new_partner_packet(7, 1056, 0, 1'b0, 1'b0);
    drain(6000.0, "past the limit at MTU 4096");
    if (pk_state[first] != ST_DELIVERED || pk_state[fourth] != ST_DELIVERED) fail("66-credit packets within the limit not delivered");
    expect_reg(CNT_OVERFLOW, drops + 2, "OVERFLOW_DROPS");
    check_counters(0, 0, 0, 0, -1, 0, 0);
  endtask

  // the limit of high priority with 4 KB packets, against the model's order of grants, with the far
  // end's credit open as the tables run leaves it
  task automatic full_mtu_tables();
    int size [8];
    size = '{122, 0, 0, 0, 0, 0, 0, 0};
    far_partitions(size);
    note("limit of high priority 1 with 4 KB packets");
    play_case("high_limit_one");
    note("limit of high priority 2 with 4 KB packets");
    play_case("high_limit_two");
    expect_reg(REG_HIGH_LIMIT, 2, "HIGH_LIMIT");
    check_counters(0, 0, 0, 0, 0, 0, 0);
  endtask

  // VL0 alone on its 122 credits at MTU 4096, both directions at once against the far end, with
  // packets from a 2 KB payload and the least headers to a 4 KB payload and 128 bytes of headers
  task automatic mtu4096_workload();
    real saved_figure;
    reg_write(REG_MTU, 5);
    expect_reg(REG_MTU, 5, "MTU");
    note("far end in place of the loopback");
    use_partner();
    gen_min_len[0] = 518;
    gen_max_len[0] = 1056;
    partner_depth[0] = 2;
    start_traffic(8'h01, 1'b1, 2);
    saved_figure = figure_gbps;
    figure_gbps = 1000.0;
    measure("MTU 4096, both directions", 1000.0, 5000.0);
    $display("FIGURE gbps_mtu4096 %.1f", figure_gbps);
    figure_gbps = saved_figure;
    drain(8000.0, "MTU 4096 workload");
    check_counters(2, 0, 0, 0, 0, 2, 0);
  endtask

  // Directed checks of the crossbar transmit port (interface, sections Requests and grants, Packets,
  // Reset of one domain). The crossbar model leaves the port while one runs; each cycle starts 0.2 ns
  // after a falling edge, where what is driven is sampled at the rising edge that ends the cycle and
  // the block's registered outputs are those of the cycle.
  task automatic direct_cycle();
    @(negedge core_clk);
    #0.2;
  endtask

  task automatic direct_begin();
    xbar_direct = 1'b1;
    direct_cycle();
    xbar_tx_req = 10'h000;
    xbar_tx_req_credits = 70'h0;
    xbar_tx_valid = 1'b0;
    xbar_tx_sop = 1'b0;
    xbar_tx_eop = 1'b0;
  endtask

  task automatic direct_end();
    xbar_tx_req = 10'h000;
    xbar_tx_req_credits = 70'h0;
    xbar_tx_valid = 1'b0;
    direct_cycle();
    xbar_direct = 1'b0;
  endtask

  // A core reset released 0.2 ns after a falling edge. The configuration request is driven in the
  // cycles first to last of those with xbar_tx_abort high after the release, and no grant may follow
  // in the 16 cycles after abort falls. Returns the count of those abort-high cycles.
  task automatic abort_request_trial(int first, int last, output int high_cycles);
    core_rst_n = 1'b0;
    repeat (4) direct_cycle();
    core_rst_n = 1'b1;
    high_cycles = 0;
    forever begin
      direct_cycle();
      if (xbar_tx_abort !== 1'b1) break;
      high_cycles++;
      xbar_tx_req = (high_cycles >= first && high_cycles <= last) ? 10'h200 : 10'h000;
      xbar_tx_req_credits = (high_cycles >= first && high_cycles <= last) ? {7'd1, 63'h0} : 70'h0;
      if (high_cycles > 12) begin
        fail("xbar_tx_abort high 12 cycles after a core reset");
        break;
      end
    end
    xbar_tx_req = 10'h000;
    xbar_tx_req_credits = 70'h0;
    for (int c = 0; c < 16; c++) begin
      if (xbar_tx_grant === 1'b1)
        fail($sformatf("grant of class %0d in cycle %0d after abort fell, for a request seen while abort was high (cycles %0d to %0d of %0d)",
                       xbar_tx_grant_class, c, first, last, high_cycles));
      direct_cycle();
    end
  endtask

  // the first configuration request after abort falls is granted; a request of cycle n takes part in
  // the choice of cycle n+2, whose grant is asserted in cycle n+3
  task automatic abort_first_request();
    int since;
    core_rst_n = 1'b0;
    repeat (4) direct_cycle();
    core_rst_n = 1'b1;
    do direct_cycle(); while (xbar_tx_abort === 1'b1);
    since = 0;
    xbar_tx_req = 10'h200;
    xbar_tx_req_credits = {7'd1, 63'h0};
    while (xbar_tx_grant !== 1'b1 && since < 12) begin
      direct_cycle();
      since++;
    end
    if (xbar_tx_grant !== 1'b1 || xbar_tx_grant_class !== 4'd9) begin
      fail("configuration request of the first cycle after abort fell not granted");
      return;
    end
    if (since != 3) fail($sformatf("configuration request granted %0d cycles after it was first seen, expected 3", since));
    else note("configuration request of the first cycle after abort fell granted 3 cycles later");
    // its packet: a read of the link control register, whose response must come back
    resp_address.delete();
    resp_value.delete();
    direct_cycle();
    xbar_tx_req = 10'h000;
    xbar_tx_req_credits = 70'h0;
    xbar_tx_valid = 1'b1;
    xbar_tx_data = {4'd4, 12'(REG_LINK_CTRL), 80'h0, 32'h0};
    xbar_tx_sop = 1'b1;
    xbar_tx_eop = 1'b1;
    xbar_tx_dwords = 2'd3;
    xbar_tx_vl = 4'h0;
    while (xbar_tx_ready !== 1'b1) direct_cycle();
    direct_cycle();
    xbar_tx_valid = 1'b0;
    for (int c = 0; c < 200 && resp_address.size() == 0; c++) direct_cycle();
    if (resp_address.size() != 1 || resp_address[0] != REG_LINK_CTRL)
      fail($sformatf("%0d read responses to the configuration packet of the first grant after abort", resp_address.size()));
    resp_address.delete();
    resp_value.delete();
  endtask

  task automatic abort_requests();
    int cycles_all;
    int cycles_one;
    note("configuration requests while xbar_tx_abort is high after a core reset");
    disrupt();
    direct_begin();
    abort_request_trial(1, 99, cycles_all);
    note($sformatf("xbar_tx_abort high for %0d cycles after the core reset's release", cycles_all));
    if (cycles_all < 2) fail($sformatf("xbar_tx_abort high for %0d cycles after a core reset", cycles_all));
    abort_request_trial(cycles_all, cycles_all, cycles_one);
    if (cycles_one != cycles_all) fail("xbar_tx_abort high for another count of cycles after the same core reset");
    abort_request_trial(cycles_all - 1, cycles_all - 1, cycles_one);
    if (cycles_one != cycles_all) fail("xbar_tx_abort high for another count of cycles after the same core reset");
    abort_first_request();
    direct_end();
    wait_link(1'b1, 15000.0, "after the core resets of the abort requests");
    link_stable = 1'b1;
    wait_ns(500.0);
  endtask

  // A word of no grant accepted in cycle offset from the grant cycle g (-1 or 0), with its eop, and a
  // VL0 packet of 34 dwords from cycle g+1 on. The stray word must be discarded and the packet sent
  // as its frame and delivered back through the loopback.
  task automatic stray_word_trial(int offset);
    int id;
    int since;
    int word;
    logic [127:0] stray;
    id = new_packet(0, 34, 1'b0);
    if (cq_pop_front(0) != id) fail("directed packet not at the head of its class");
    stray = {32'hFB16_D562, 32'h1000_007A, 32'h0, 32'h0};
    direct_cycle();
    xbar_tx_req = 10'h001;
    xbar_tx_req_credits = 70'(pk_credits(id));
    since = 0;
    while (since < 3 + offset) begin
      direct_cycle();
      since++;
      if (xbar_tx_grant === 1'b1) break;
    end
    // cycle g + offset: the stray word
    if (xbar_tx_ready !== 1'b1) fail($sformatf("xbar_tx_ready low in the cycle of the stray word (offset %0d)", offset));
    xbar_tx_valid = 1'b1;
    xbar_tx_data = stray;
    xbar_tx_sop = 1'b1;
    xbar_tx_eop = 1'b1;
    xbar_tx_dwords = 2'd3;
    xbar_tx_vl = 4'h0;
    if (offset < 0) begin
      direct_cycle();
      since++;
      xbar_tx_valid = 1'b0;
    end
    if (since != 3 || xbar_tx_grant !== 1'b1 || xbar_tx_grant_class !== 4'd0) begin
      fail($sformatf("VL0 request not granted 3 cycles after it was first seen (offset %0d)", offset));
      xbar_tx_valid = 1'b0;
      return;
    end
    granted_credits[0] = (granted_credits[0] + pk_credits(id)) % 4096;
    pk_state[id] = ST_GRANTED;
    pk_grant_time[id] = $realtime;
    direct_cycle();
    xbar_tx_req = 10'h000;
    xbar_tx_req_credits = 70'h0;
    // the packet from cycle g+1 on, every word taken as offered
    word = 0;
    while (word < pk_words(id)) begin
      xbar_tx_valid = 1'b1;
      xbar_tx_data = pk_word(id, word);
      xbar_tx_sop = word == 0;
      xbar_tx_eop = word == pk_words(id) - 1;
      xbar_tx_dwords = word == pk_words(id) - 1 ? 2'((pk_len[id] - 1) % 4) : 2'd3;
      if (xbar_tx_ready === 1'b1) word++;
      direct_cycle();
    end
    xbar_tx_valid = 1'b0;
    xbar_tx_eop = 1'b0;
    pk_state[id] = ST_SENT;
    dq_push_back(0, id);
    wait_delivered(id, 3000.0, $sformatf("VL0 packet after a stray word at offset %0d from its grant", offset));
    repeat (8) direct_cycle();
  endtask

  task automatic stray_words();
    note("words of no grant accepted in the cycle before a grant and in the grant cycle");
    direct_begin();
    stray_word_trial(-1);
    stray_word_trial(0);
    direct_end();
  endtask

  // ABR adds nothing for an admitted frame whose length is longer than its LRH says: after the far
  // end's flow-control packet sets ABR of VL0, one such frame, and the block's next flow-control
  // packet for VL0 with its buffer idle offers ABR plus the partition
  task automatic abr_length_mismatch();
    int id;
    int abr;
    int seen;
    real deadline;
    note("ABR and a frame three dwords longer than its LRH, on VL0");
    partner.manual_fc = 1'b1;
    wait_ns(500.0);
    abr = partner.fctbs_of(0);
    partner.send_fc(0, abr, 0, (grant_checker.granted[0] + 600) % 4096, 1'b1, 0);
    wait_ns(300.0);
    id = new_partner_packet(0, 70, 0, 1'b1, 1'b0);
    begin
      wl_partner_pkg::partner_item item;
      logic [15:0] crc;
      item = partner.data_queue[0][partner.data_queue[0].size() - 1];
      // three dwords more than the LRH packet length, under a VCRC computed over them
      for (int d = 0; d < 3; d++) item.dwords.insert(item.dwords.size() - 1, 32'h5A5A_0F0F + 32'(d));
      item.dwords[0] = partner.start_dword(1, item.dwords.size() - 1);
      crc = 16'hFFFF;
      for (int d = 1; d < item.dwords.size() - 1; d++) crc = crc16_dword(crc, item.dwords[d]);
      item.dwords[item.dwords.size() - 1] = {~crc, 16'h0};
      item.credits = (item.dwords.size() - 2 + 15) / 16;
    end
    pk_must_drop[id] = 1'b1;
    deadline = $realtime + 3000.0;
    while (pk_rx_done[id] < 0.0 && $realtime < deadline) @(negedge core_clk);
    if (pk_rx_done[id] < 0.0) fail("far end did not send the frame longer than its LRH");
    wait_ns(100.0);
    seen = fc_vl.size();
    deadline = $realtime + 6000.0;
    while ($realtime < deadline) begin
      @(negedge core_clk);
      if (fc_vl.size() > seen && fc_vl[fc_vl.size() - 1] != 0) seen = fc_vl.size();
      if (fc_vl.size() > seen) break;
    end
    if (fc_vl.size() <= seen) fail("no flow-control packet for VL0 after the frame longer than its LRH");
    else if (fc_fccl[seen] != (abr + dut_partition_size[0]) % 4096)
      fail($sformatf("FC packet for VL0 after a frame longer than its LRH carries FCCL %0d, expected ABR %0d plus %0d credits",
                     fc_fccl[seen], abr, dut_partition_size[0]));
    else note($sformatf("FCCL %0d after the frame longer than its LRH: ABR %0d plus the partition", fc_fccl[seen], abr));
    partner.manual_fc = 1'b0;
    partner.request_fc();
    wait_ns(500.0);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "resets": begin
        test_resets();
        full_mtu_resets();
      end
      "lane_errors": begin
        test_lane_errors();
        full_mtu_flow_control();
      end
      "crc_errors": begin
        test_crc_errors();
        full_mtu_crc();
      end
      "skew": begin
        test_skew();
        full_mtu_skew();
      end
      "ppm": test_ppm();
      "config": begin
        test_config();
        full_mtu_config();
      end
      "vl15": begin
        test_vl15();
        full_mtu_vl15();
      end
      "xbar_gap": begin
        test_xbar_gap();
        stray_words();
        mtu4096_workload();
      end
      "grants": begin
        test_grants();
        full_mtu_grants();
      end
      "tables": begin
        test_tables();
        full_mtu_tables();
      end
      "abort": begin
        test_abort();
        abort_requests();
        full_mtu_core_reset();
      end
      "walker_prefetch": test_walker_prefetch();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // main

  real watchdog_ns = 150000.0;

  initial begin
    real period;
    int seed;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    fc_bound_ns = FC_BOUND_LANE_CYCLES * tx_period_ns + FC_BOUND_CORE_CYCLES * core_period_ns;
    for (int c = 0; c < 10; c++) begin
      pins_head[c] = -1;
      refresh_wait[c] = 0;
      refill_wait[c] = 0;
      gen_depth[c] = 0;
      gen_min_len[c] = 0;
      gen_max_len[c] = 0;
      grants_class[c] = 0;
      credits_class[c] = 0;
    end
    for (int v = 0; v < 16; v++) begin
      delivered_vl[v] = 0;
      credits_delivered[v] = 0;
    end
    for (int v = 0; v < 8; v++) begin
      granted_credits[v] = 0;
      fccl_known[v] = 1'b0;
      fctbs_model[v] = 0;
    end
    $timeformat(-9, 3, "", 12);
    note($sformatf("test %s, core clock %.3f ns", test_name, core_period_ns));

    // the bench's own formats against the specification's examples
    begin
      logic [15:0] crc;
      string digits;
      digits = "123456789";
      crc = 16'hFFFF;
      for (int i = 0; i < 9; i++) crc = crc16_byte(crc, digits[i]);
      if (~crc != 16'h4591) fail($sformatf("bench CRC of 123456789 is %h", ~crc));
      if (~crc16_dword(16'hFFFF, 32'h1000_007A) != 16'hA1EE) fail("bench LPCRC example differs");
      if (fsd_word(1, 71) != 32'hFB10_47F6 || fsd_word(2, 2) != 32'hFB20_0283) fail("bench frame start examples differ");
    end
    grant_checker.period_ns = core_period_ns;
    grant_checker.lane_period_ns = tx_period_ns;
    run_test();
    clear_queues();
    note($sformatf("grant checker: %0d data grants, %0d in round robin, %0d by the tables (%0d from a known walk, %0d resyncs), %0d at the limit of high priority, %0d within 3 cycles of an FC deadline",
                   grant_checker.data_grants, grant_checker.round_robin_grants, grant_checker.walk_grants, grant_checker.walk_checked,
                   grant_checker.resyncs, grant_checker.limit_decisions, grant_checker.deadline_grants));
    note($sformatf("grant checker: %0d FC packets applied, %0d ignored", grant_checker.fc_packets, grant_checker.fc_ignored));
    note($sformatf("grant checker: %0d grants while a table write settled, %0d against a reference case's order",
                   grant_checker.settle_grants, grant_checker.order_checked));
    if (partner_active || partner.link_ups > 0)
      note($sformatf("far end: %0d link-ups, %0d data frames sent, %0d received, %0d FC frames sent, %0d received, %0d frame errors, %0d lane errors",
                     partner.link_ups, partner.data_sent, partner.data_received, partner.fc_sent, partner.fc_received, partner.frame_errors, partner.lane_errors));
    error_count += partner.error_count + grant_checker.error_count;
    note($sformatf("packets created %0d, delivered %0d, grants %0d, FC frames %0d, FC bound checks %0d (worst %.2f ns of %.2f)",
                   pk_count, delivered_total, grants_total, fc_seen_count, fc_checks, fc_worst_ns, fc_bound_ns));
    note($sformatf("TS2 stripes before a link-up: %0d to %0d", ts2_least, ts2_most));
    note($sformatf("receive read order checked at %0d packet starts", read_order_checks));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule

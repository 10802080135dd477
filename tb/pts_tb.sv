`timescale 1ns/1ps

`include "pts_tb_model.svh"

module pts_tb;
  import pts_tb_model::*;

  localparam int MAX_PACKETS = 512;
  localparam int DROP_WINDOW = 64;
  localparam int FREE_LEAD = 64;
  localparam int RESET_ACT = 9;
  localparam int RESET_HOLD = 7;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONFIG = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_PKT_COUNT = 8'h03;
  localparam bit [7:0] ADDR_DROP_COUNT = 8'h04;
  localparam bit [7:0] ADDR_TIMEOUT_COUNT = 8'h05;
  localparam bit [7:0] ADDR_MARKER_ERRORS = 8'h06;
  localparam bit [7:0] ADDR_RESULT_COUNT = 8'h07;
  localparam bit [7:0] ADDR_LAST_RESULT = 8'h08;
  localparam bit [7:0] ADDR_OCCURRENCES = 8'h09;
  localparam bit [7:0] ADDR_REVISION = 8'h0a;
  localparam bit [31:0] REVISION = 32'h0000_0102;
  localparam int COUNT_MAX = 255;
  localparam int ERROR_COUNT_MAX = 65535;

  // design ports
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic mrk_valid = 1'b0;
  logic mrk_gb = 1'b0;
  logic mrk_neg = 1'b0;
  logic mrk_odd = 1'b0;
  logic mrk_last = 1'b0;
  wire res_valid;
  wire [3:0] res_hyp;
  wire [18:0] res_metric;
  wire [7:0] res_pkt;
  wire res_drop;
  wire [7:0] res_drop_pkt;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;

  pts_top dut (
    .clk(clk),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .rst_cfg_n(rst_cfg_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .mrk_valid(mrk_valid),
    .mrk_gb(mrk_gb),
    .mrk_neg(mrk_neg),
    .mrk_odd(mrk_odd),
    .mrk_last(mrk_last),
    .res_valid(res_valid),
    .res_hyp(res_hyp),
    .res_metric(res_metric),
    .res_pkt(res_pkt),
    .res_drop(res_drop),
    .res_drop_pkt(res_drop_pkt),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "directed";
  string cases_dir = "tests/cases/";
  int seed = 1;
  real period_ns = 1.0;
  real cfg_period_ns = 4.0;
  real cfg_phase_ns = 0.37;
  real watchdog_us = 1000.0;
  real cfg_stretch_ns = 0.0;
  int cfg_stretches = 0;
  real clk_rise = 0.0;
  real cfg_phase = 0.0;

  always @(posedge clk)
    clk_rise = $realtime;

  always @(posedge clk_cfg)
    cfg_phase = $realtime - clk_rise;
  random_source rng;
  random_source idle_rng;
  random_source cfg_rng;
  random_source watch_rng;

  int errors = 0;
  bit verbose = 1'b0;
  int lanes = 16;
  int search_length = 4096;

  longint cycle = 0;
  always @(posedge clk)
    cycle++;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void stimulus_error(string message);
    fail({"stimulus rule broken by the test: ", message});
  endfunction

  // packet records, in the order in which packets open
  int rec_count = 0;
  int rec_num [MAX_PACKETS];
  int rec_epoch [MAX_PACKETS];
  int rec_occurrences [MAX_PACKETS];
  int rec_ga [MAX_PACKETS];
  int rec_gb [MAX_PACKETS];
  int rec_expect_shift [MAX_PACKETS];
  int rec_known_hyp [MAX_PACKETS];
  int rec_known_metric [MAX_PACKETS];
  bit rec_timeout [MAX_PACKETS];
  longint rec_first [MAX_PACKETS];
  longint rec_close [MAX_PACKETS];
  longint rec_drop [MAX_PACKETS];
  longint rec_result [MAX_PACKETS];
  longint rec_cancel [MAX_PACKETS];
  int rec_span_i [MAX_PACKETS][2][SPAN];
  int rec_span_q [MAX_PACKETS][2][SPAN];

  initial
    for (int r = 0; r < MAX_PACKETS; r++) begin
      rec_expect_shift[r] = -1;
      rec_known_hyp[r] = -1;
      rec_known_metric[r] = -1;
    end

  // core model state
  int epoch = 0;
  longint valid_words = 0;
  bit open_packet = 1'b0;
  int open_rec = 0;
  longint previous_start = 0;
  bit last_seen = 1'b0;
  bit occ_on [2] = '{1'b0, 1'b0};
  bit occ_gb [2] = '{1'b0, 1'b0};
  bit occ_neg [2] = '{1'b0, 1'b0};
  bit occ_last [2] = '{1'b0, 1'b0};
  longint occ_start [2] = '{0, 0};
  bit timer_on = 1'b0;
  int timer_words = 0;

  int pkt_number = 0;
  int pkt_count = 0;
  int drop_count = 0;
  int timeout_count = 0;
  int marker_errors = 0;
  int result_count = 0;
  bit [31:0] last_result = '0;
  bit [31:0] occurrences = '0;

  // register CONFIG history: value took effect somewhere in [low, high] (clk cycles)
  longint config_low [$];
  longint config_high [$];
  int config_value [$];
  int config_now = 4;

  function automatic void config_event(longint low, longint high, int value);
    config_low.push_back(low);
    config_high.push_back(high);
    config_value.push_back(value);
    config_now = value;
  endfunction

  function automatic void config_candidates(longint window_start, longint window_end, ref int list [$]);
    int base;
    list.delete();
    base = 4;
    foreach (config_value[e])
      if (config_high[e] <= window_start)
        base = config_value[e];
    list.push_back(base);
    foreach (config_value[e])
      if (config_high[e] > window_start && config_low[e] <= window_end) begin
        bit known;
        known = 1'b0;
        foreach (list[c])
          if (list[c] == config_value[e])
            known = 1'b1;
        if (!known)
          list.push_back(config_value[e]);
      end
  endfunction

  function automatic int signed8(logic [7:0] x);
    return int'($signed(x));
  endfunction

  function automatic void close_packet(longint at, bit by_timeout);
    rec_close[open_rec] = at;
    rec_timeout[open_rec] = by_timeout;
    if (by_timeout)
      timeout_count++;
    open_packet = 1'b0;
    occ_on[0] = 1'b0;
    occ_on[1] = 1'b0;
    timer_on = 1'b0;
  endfunction

  function automatic void model_marker(longint start, bit gb, bit neg, bit last, longint at);
    int slot;
    if (!open_packet) begin
      if (rec_count == MAX_PACKETS) begin
        fail("too many packets for the bench");
        return;
      end
      open_rec = rec_count;
      rec_count++;
      rec_num[open_rec] = pkt_number;
      pkt_number = (pkt_number + 1) % 256;
      pkt_count++;
      rec_epoch[open_rec] = epoch;
      rec_first[open_rec] = at;
      rec_close[open_rec] = -1;
      rec_drop[open_rec] = -1;
      rec_result[open_rec] = -1;
      rec_cancel[open_rec] = -1;
      rec_timeout[open_rec] = 1'b0;
      rec_occurrences[open_rec] = 0;
      rec_ga[open_rec] = 0;
      rec_gb[open_rec] = 0;
      for (int w = 0; w < 2; w++)
        for (int s = 0; s < SPAN; s++) begin
          rec_span_i[open_rec][w][s] = 0;
          rec_span_q[open_rec][w][s] = 0;
        end
      open_packet = 1'b1;
      last_seen = 1'b0;
    end else begin
      if (last_seen || start < previous_start + 128) begin
        marker_errors++;
        return;
      end
    end
    slot = occ_on[0] ? 1 : 0;
    if (occ_on[slot])
      stimulus_error("three occurrences overlap");
    occ_on[slot] = 1'b1;
    occ_gb[slot] = gb;
    occ_neg[slot] = neg;
    occ_last[slot] = last;
    occ_start[slot] = start;
    previous_start = start;
    timer_on = 1'b0;
    if (last)
      last_seen = 1'b1;
    rec_occurrences[open_rec]++;
    if (gb && rec_gb[open_rec] < COUNT_MAX)
      rec_gb[open_rec]++;
    if (!gb && rec_ga[open_rec] < COUNT_MAX)
      rec_ga[open_rec]++;
  endfunction

  function automatic void model_sample(longint s, int sample_i, int sample_q, longint at);
    for (int o = 0; o < 2; o++) begin
      longint j;
      int w;
      if (!open_packet || !occ_on[o])
        continue;
      j = s - occ_start[o];
      if (j < 0 || j >= SPAN)
        continue;
      w = occ_gb[o];
      rec_span_i[open_rec][w][j] = saturate16(rec_span_i[open_rec][w][j] + (occ_neg[o] ? -sample_i : sample_i));
      rec_span_q[open_rec][w][j] = saturate16(rec_span_q[open_rec][w][j] + (occ_neg[o] ? -sample_q : sample_q));
      if (j == SPAN - 1) begin
        occ_on[o] = 1'b0;
        if (occ_last[o]) begin
          close_packet(at, 1'b0);
        end else if (!occ_on[1 - o]) begin
          timer_on = 1'b1;
          timer_words = 0;
        end
      end
    end
  endfunction

  typedef struct packed {
    logic valid;
    logic [31:0] data;
    logic marker;
    logic gb;
    logic neg;
    logic odd;
    logic last;
  } word_t;

  // one word as the design takes it in at clk edge `at`
  function automatic void model_word(word_t w, longint at);
    longint base;
    if (w.valid !== 1'b1)
      return;
    if (open_packet && timer_on) begin
      timer_words++;
      if (timer_words == 256 && w.marker !== 1'b1)
        close_packet(at, 1'b1);
    end
    base = 2 * valid_words;
    if (w.marker === 1'b1)
      model_marker(base + w.odd, w.gb, w.neg, w.last, at);
    model_sample(base, signed8(w.data[7:0]), signed8(w.data[15:8]), at);
    model_sample(base + 1, signed8(w.data[23:16]), signed8(w.data[31:24]), at);
    valid_words++;
  endfunction

  function automatic void model_core_reset(longint at);
    epoch++;
    for (int r = 0; r < rec_count; r++)
      if (rec_result[r] < 0 && rec_drop[r] < 0 && rec_cancel[r] < 0)
        rec_cancel[r] = at;
    open_packet = 1'b0;
    occ_on[0] = 1'b0;
    occ_on[1] = 1'b0;
    timer_on = 1'b0;
    pkt_number = 0;
    pkt_count = 0;
    drop_count = 0;
    timeout_count = 0;
    marker_errors = 0;
    result_count = 0;
    last_result = '0;
    occurrences = '0;
    config_event(at, at + RESET_ACT, 4);
  endfunction

  // sample driver
  word_t word_queue [$];
  longint traffic_from = 64'h7fff_ffff_ffff;
  bit junk_idle = 1'b0;

  function automatic word_t idle_word();
    word_t w;
    w = '0;
    if (junk_idle) begin
      w.data = idle_rng.next();
      w.marker = idle_rng.below(4) == 0;
      w.gb = idle_rng.below(2);
      w.neg = idle_rng.below(2);
      w.odd = idle_rng.below(2);
      w.last = idle_rng.below(2);
    end
    return w;
  endfunction

  // markers in the first two cycles after rst_n rises, which the design must ignore
  bit poke_armed = 1'b0;
  longint poke_from = 0;

  always @(negedge clk) begin
    word_t w;
    bit taken;
    taken = 1'b0;
    w = idle_word();
    if (poke_armed && rst_n === 1'b1 && cycle >= poke_from && cycle <= poke_from + 1) begin
      w = '0;
      w.valid = 1'b1;
      w.data = idle_rng.next();
      w.marker = 1'b1;
      w.gb = idle_rng.below(2);
      w.last = 1'b1;
    end else if ((rst_n === 1'b0 || cycle >= traffic_from) && word_queue.size() != 0) begin
      w = word_queue.pop_front();
      taken = 1'b1;
    end
    smp_valid <= w.valid;
    smp_data <= w.data;
    mrk_valid <= w.marker;
    mrk_gb <= w.gb;
    mrk_neg <= w.neg;
    mrk_odd <= w.odd;
    mrk_last <= w.last;
    if (taken && rst_n === 1'b1 && cycle >= traffic_from)
      model_word(w, cycle + 1);
  end

  // results and drops
  bit outputs_judged = 1'b0;
  bit held_known = 1'b0;
  logic [30:0] held_result = '0;
  logic previous_res_valid = 1'b0;
  longint rst_fall_cycle = -1000;
  int metric_cache_rec = -1;
  int metric_cache_shift = -1;
  int metric_cache [HYPOTHESES];

  function automatic void expected_result(int r, int shift, output int hyp, output int value);
    int span_i [2][SPAN];
    int span_q [2][SPAN];
    if (metric_cache_rec != r || metric_cache_shift != shift) begin
      for (int w = 0; w < 2; w++)
        for (int s = 0; s < SPAN; s++) begin
          span_i[w][s] = rec_span_i[r][w][s];
          span_q[w][s] = rec_span_q[r][w][s];
        end
      search(span_i, span_q, shift, metric_cache);
      metric_cache_rec = r;
      metric_cache_shift = shift;
    end
    best_of(metric_cache, hyp, value);
  endfunction

  function automatic int previous_result_cycle(int r);
    for (int q = r - 1; q >= 0; q--)
      if (rec_epoch[q] == rec_epoch[r] && rec_drop[q] < 0 && rec_cancel[q] < 0 && rec_result[q] >= 0)
        return int'(rec_result[q]);
    return -1;
  endfunction

  int observed_pkt [$];
  int observed_hyp [$];
  int observed_metric [$];
  int observed_drop [$];
  longint observed_occ [$];

  // OCCURRENCES read after each result: result index, and the reset epoch it belongs to
  bit occ_watch = 1'b0;
  bit occ_busy = 1'b0;
  int occ_queue [$];
  int occ_queue_epoch [$];
  int occ_checked = 0;
  int occ_skipped = 0;

  function automatic bit [31:0] occurrences_of(int r);
    return {8'h00, rec_num[r][7:0], rec_gb[r][7:0], rec_ga[r][7:0]};
  endfunction

  function automatic void check_result();
    int r;
    int candidates [$];
    longint window_start;
    bit matched;
    int hyp;
    int value;
    int first_hyp;
    int first_value;
    observed_pkt.push_back(res_pkt);
    observed_hyp.push_back(res_hyp);
    observed_metric.push_back(res_metric);
    observed_occ.push_back(-1);
    r = -1;
    for (int q = 0; q < rec_count; q++)
      if (rec_close[q] >= 0 && rec_drop[q] < 0 && rec_result[q] < 0 &&
          (rec_cancel[q] < 0 || cycle <= rec_cancel[q] + RESET_ACT)) begin
        r = q;
        break;
      end
    if (r < 0) begin
      fail($sformatf("result with no closed packet waiting: pkt %0d hyp %0d metric %0d", res_pkt, res_hyp, res_metric));
      return;
    end
    rec_result[r] = cycle;
    if (res_pkt !== rec_num[r][7:0])
      fail($sformatf("res_pkt %0d, expected packet %0d", res_pkt, rec_num[r]));
    window_start = rec_close[r];
    if (previous_result_cycle(r) - FREE_LEAD > window_start)
      window_start = previous_result_cycle(r) - FREE_LEAD;
    if (rec_expect_shift[r] >= 0) begin
      candidates.delete();
      candidates.push_back(rec_expect_shift[r]);
    end else begin
      config_candidates(window_start, cycle - search_length, candidates);
    end
    matched = 1'b0;
    first_hyp = -1;
    first_value = -1;
    foreach (candidates[c]) begin
      expected_result(r, candidates[c], hyp, value);
      if (c == 0) begin
        first_hyp = hyp;
        first_value = value;
      end
      if (res_hyp === hyp[3:0] && res_metric === value[18:0]) begin
        matched = 1'b1;
        first_hyp = hyp;
        first_value = value;
      end
    end
    if (!matched)
      fail($sformatf("packet %0d: result hyp %0d metric %0d, expected hyp %0d metric %0d (round_shift %0d of %0d candidates)",
                     rec_num[r], res_hyp, res_metric, first_hyp, first_value, candidates[0], candidates.size()));
    if (rec_known_hyp[r] >= 0 && (first_hyp != rec_known_hyp[r] || first_value != rec_known_metric[r]))
      fail($sformatf("packet %0d: bench model gives hyp %0d metric %0d, hand-computed hyp %0d metric %0d",
                     rec_num[r], first_hyp, first_value, rec_known_hyp[r], rec_known_metric[r]));
    if (rec_cancel[r] < 0) begin
      result_count++;
      last_result = {1'b0, rec_num[r][7:0], first_hyp[3:0], first_value[18:0]};
      occurrences = occurrences_of(r);
      if (occ_watch) begin
        occ_queue.push_back(observed_pkt.size() - 1);
        occ_queue_epoch.push_back(epoch);
      end
    end
  endfunction

  function automatic void check_drop();
    int r;
    observed_drop.push_back(res_drop_pkt);
    r = -1;
    for (int q = rec_count - 1; q >= 0; q--)
      if (rec_num[q] == int'(res_drop_pkt) && rec_drop[q] < 0 && rec_result[q] < 0 && rec_cancel[q] < 0 &&
          cycle - rec_first[q] <= DROP_WINDOW && cycle >= rec_first[q]) begin
        r = q;
        break;
      end
    if (r < 0) begin
      fail($sformatf("res_drop for packet %0d, which did not just open", res_drop_pkt));
      return;
    end
    rec_drop[r] = cycle;
    drop_count++;
    if (cycle != rec_first[r] + 1)
      fail($sformatf("res_drop for packet %0d %0d cycles after the first marker was at the pins, expected 2",
                     res_drop_pkt, cycle - rec_first[r] + 1));
  endfunction

  bit drop_known = 1'b0;
  logic [7:0] held_drop_pkt = '0;

  always @(negedge clk) begin
    if (outputs_judged) begin
      if ($isunknown(res_valid) || $isunknown(res_drop)) begin
        fail("res_valid or res_drop unknown");
      end else if (rst_n !== 1'b1 && cycle - rst_fall_cycle > RESET_ACT) begin
        if (res_valid || res_drop)
          fail("res_valid or res_drop high while rst_n is asserted");
        if ({res_pkt, res_hyp, res_metric, res_drop_pkt} !== '0)
          fail("result outputs not 0 during rst_n");
        held_result = '0;
        held_known = 1'b1;
        held_drop_pkt = '0;
        drop_known = 1'b1;
      end else begin
        if (res_valid) begin
          if ($isunknown({res_hyp, res_metric, res_pkt}))
            fail("result outputs unknown with res_valid");
          if (previous_res_valid === 1'b1)
            fail("res_valid high for two cycles");
          check_result();
          held_result = {res_pkt, res_hyp, res_metric};
          held_known = rst_n === 1'b1;
        end else if (held_known && {res_pkt, res_hyp, res_metric} !== held_result) begin
          fail("res_hyp, res_metric or res_pkt changed without res_valid");
          held_known = 1'b0;
        end
        if (res_drop) begin
          if ($isunknown(res_drop_pkt))
            fail("res_drop_pkt unknown with res_drop");
          check_drop();
          held_drop_pkt = res_drop_pkt;
          drop_known = rst_n === 1'b1;
        end else if (drop_known && res_drop_pkt !== held_drop_pkt) begin
          fail("res_drop_pkt changed without res_drop");
          drop_known = 1'b0;
        end
        if (rst_n !== 1'b1) begin
          held_known = 1'b0;
          drop_known = 1'b0;
        end
      end
    end
    previous_res_valid = res_valid;
  end

  // a packet takes a free bank; it is dropped when both hold earlier packets
  function automatic void check_bank_rule();
    for (int p = 0; p < rec_count; p++) begin
      int sure_busy;
      int maybe_busy;
      if (rec_cancel[p] >= 0 && rec_cancel[p] < rec_first[p] + DROP_WINDOW)
        continue;
      sure_busy = 0;
      maybe_busy = 0;
      for (int q = 0; q < p; q++) begin
        longint done;
        if (rec_epoch[q] != rec_epoch[p] || rec_drop[q] >= 0)
          continue;
        done = 64'h7fff_ffff_ffff;
        if (rec_result[q] >= 0)
          done = rec_result[q];
        else if (rec_cancel[q] >= 0)
          done = rec_cancel[q];
        if (done > rec_first[p])
          maybe_busy++;
        if (done - FREE_LEAD > rec_first[p] + 8)
          sure_busy++;
      end
      if (rec_drop[p] >= 0 && maybe_busy < 2)
        fail($sformatf("packet %0d dropped while a bank was free", rec_num[p]));
      if (rec_drop[p] < 0 && sure_busy >= 2)
        fail($sformatf("packet %0d accepted while both banks held earlier packets", rec_num[p]));
    end
  endfunction

  function automatic int pending_results();
    int n;
    n = 0;
    for (int r = 0; r < rec_count; r++)
      if (rec_drop[r] < 0 && rec_result[r] < 0 && rec_cancel[r] < 0 &&
          (rec_close[r] >= 0 || cycle - rec_first[r] > DROP_WINDOW))
        n++;
    return n;
  endfunction

  function automatic int busy_banks();
    int n;
    n = 0;
    for (int r = 0; r < rec_count; r++)
      if (rec_drop[r] < 0 && rec_result[r] < 0 && rec_cancel[r] < 0)
        n++;
    return n;
  endfunction

  // register port master and monitor
  bit cfg_master_reset = 1'b1;
  bit cfg_abort = 1'b0;
  bit cfg_open = 1'b0;
  int cfg_acks = 0;
  bit cfg_judged = 1'b0;
  bit cfg_expect_idle = 1'b0;
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;
  longint cfg_raise_cycle = 0;
  longint cfg_ack_cycle = 0;
  int cfg_wait_limit = 400;

  always @(negedge clk_cfg) begin
    if (cfg_judged && rst_cfg_n === 1'b1) begin
      if (cfg_expect_idle && (cfg_ack !== 1'b0 || cfg_rdata !== '0))
        fail("cfg_ack or cfg_rdata not 0 in the first clk_cfg cycle after rst_cfg_n");
      cfg_expect_idle = 1'b0;
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack unknown");
      end else begin
        if (cfg_ack && previous_ack === 1'b1 && cfg_rdata !== previous_rdata)
          fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack high", previous_rdata, cfg_rdata));
        if (cfg_ack && previous_ack !== 1'b1) begin
          if (!cfg_open)
            fail("cfg_ack rose with no request open");
          else if (cfg_acks != 0)
            fail("second acknowledge for one request");
          cfg_acks++;
          if ($isunknown(cfg_rdata))
            fail("cfg_rdata unknown while cfg_ack high");
        end
        if (!cfg_ack && previous_ack === 1'b1 && cfg_req === 1'b1)
          fail("cfg_ack fell while cfg_req high");
      end
    end
    previous_ack = cfg_ack;
    previous_rdata = cfg_rdata;
  end

  bit cfg_busy = 1'b0;

  task automatic cfg_transfer(input bit we, input bit [7:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit done);
    while (cfg_busy)
      @(negedge clk_cfg);
    cfg_busy = 1'b1;
    cfg_handshake(we, addr, wdata, rdata, done);
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_handshake(input bit we, input bit [7:0] addr, input bit [31:0] wdata,
                               output bit [31:0] rdata, output bit done);
    int n;
    done = 1'b0;
    rdata = '0;
    @(negedge clk_cfg);
    n = 0;
    while (cfg_master_reset || cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      n++;
      if (n > cfg_wait_limit) begin
        fail("register port: cfg_ack does not fall");
        return;
      end
    end
    cfg_abort = 1'b0;
    cfg_req <= 1'b1;
    cfg_we <= we;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    cfg_open = 1'b1;
    cfg_acks = 0;
    cfg_raise_cycle = cycle;
    n = 0;
    do begin
      @(negedge clk_cfg);
      if (cfg_abort)
        return;
      n++;
      if (n > cfg_wait_limit) begin
        fail($sformatf("register port: no acknowledge for address %h", addr));
        cfg_req <= 1'b0;
        cfg_open = 1'b0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_ack_cycle = cycle;
    done = 1'b1;
    cfg_req <= 1'b0;
    cfg_we <= cfg_rng.below(2);
    cfg_addr <= cfg_rng.next();
    cfg_wdata <= cfg_rng.next();
    n = 0;
    do begin
      @(negedge clk_cfg);
      if (cfg_abort)
        return;
      n++;
      if (n > cfg_wait_limit) begin
        fail("register port: cfg_ack stays high after the request fell");
        break;
      end
    end while (cfg_ack !== 1'b0);
    cfg_open = 1'b0;
  endtask

  function automatic int config_stored(bit [31:0] data);
    return data[3:0] > 10 ? 10 : int'(data[3:0]);
  endfunction

  // a write returns the register's value from before it; counters are compared only when the test says so
  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data, input bit check_before = 1'b0);
    bit [31:0] previous;
    bit [31:0] expected;
    bit done;
    expected = expected_register(addr);
    cfg_transfer(1'b1, addr, data, previous, done);
    if (!done)
      fail($sformatf("write to %h not completed", addr));
    else if ((check_before || addr == ADDR_CONFIG || addr == ADDR_ID || addr >= ADDR_REVISION) && previous !== expected)
      fail($sformatf("write to %h returns %h on cfg_rdata, expected the previous value %h", addr, previous, expected));
    if (done && addr == ADDR_CONFIG)
      config_event(cfg_raise_cycle, cfg_ack_cycle, config_stored(data));
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    bit done;
    cfg_transfer(1'b0, addr, cfg_rng.next(), data, done);
    if (!done)
      fail($sformatf("read of %h not completed", addr));
  endtask

  function automatic int error_count(int count);
    return count > ERROR_COUNT_MAX ? ERROR_COUNT_MAX : count;
  endfunction

  function automatic bit [31:0] expected_register(bit [7:0] addr);
    case (addr)
      ADDR_ID: return 32'h5054_5300 + lanes;
      ADDR_CONFIG: return config_now;
      ADDR_STATUS: return 0;
      ADDR_PKT_COUNT: return pkt_count % 65536;
      ADDR_DROP_COUNT: return error_count(drop_count);
      ADDR_TIMEOUT_COUNT: return error_count(timeout_count);
      ADDR_MARKER_ERRORS: return error_count(marker_errors);
      ADDR_RESULT_COUNT: return result_count % 65536;
      ADDR_LAST_RESULT: return last_result;
      ADDR_OCCURRENCES: return occurrences;
      ADDR_REVISION: return REVISION;
      default: return 0;
    endcase
  endfunction

  task automatic reg_check(input bit [7:0] addr, input bit [31:0] expected);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  // OCCURRENCES [23:16] names the packet of LAST_RESULT [30:23]
  function automatic void check_pair(bit [31:0] result, bit [31:0] counts);
    if (counts[23:16] !== result[30:23])
      fail($sformatf("OCCURRENCES %h names packet %0d, LAST_RESULT %h packet %0d", counts, counts[23:16], result,
                     result[30:23]));
  endfunction

  task automatic check_registers();
    bit [31:0] data [ADDR_REVISION + 1];
    int results;
    results = observed_pkt.size();
    for (int a = 0; a <= ADDR_REVISION; a++) begin
      reg_read(a, data[a]);
      if (data[a] !== expected_register(a))
        fail($sformatf("register %h reads %h, expected %h", a, data[a], expected_register(a)));
    end
    if (observed_pkt.size() == results)
      check_pair(data[ADDR_LAST_RESULT], data[ADDR_OCCURRENCES]);
  endtask

  // LAST_RESULT and OCCURRENCES in either order, some time after a result, while no other result comes
  task automatic read_occurrences(int k, int k_epoch);
    bit [31:0] result;
    bit [31:0] counts;
    bit [31:0] expected_result;
    bit [31:0] expected_counts;
    int delay;
    int pick;
    pick = watch_rng.below(20);
    delay = pick < 14 ? watch_rng.below(40) : pick < 19 ? watch_rng.range(40, 600) : watch_rng.range(2000, 3400);
    wait_cycles(delay);
    if (k != observed_pkt.size() - 1 || k_epoch != epoch) begin
      occ_skipped++;
      return;
    end
    expected_result = last_result;
    expected_counts = occurrences;
    if (watch_rng.below(2)) begin
      reg_read(ADDR_OCCURRENCES, counts);
      reg_read(ADDR_LAST_RESULT, result);
    end else begin
      reg_read(ADDR_LAST_RESULT, result);
      reg_read(ADDR_OCCURRENCES, counts);
    end
    if (k != observed_pkt.size() - 1 || k_epoch != epoch) begin
      occ_skipped++;
      return;
    end
    occ_checked++;
    observed_occ[k] = counts;
    check_pair(result, counts);
    if (counts !== expected_counts)
      fail($sformatf("OCCURRENCES after the result of packet %0d reads %h (Ga %0d Gb %0d), expected %h (Ga %0d Gb %0d)",
                     expected_counts[23:16], counts, counts[7:0], counts[15:8], expected_counts, expected_counts[7:0],
                     expected_counts[15:8]));
    if (result !== expected_result)
      fail($sformatf("LAST_RESULT after the result of packet %0d reads %h, expected %h", expected_result[30:23], result,
                     expected_result));
  endtask

  initial begin : occurrences_reader
    forever begin
      @(negedge clk);
      if (occ_queue.size() != 0) begin
        int k;
        int k_epoch;
        occ_busy = 1'b1;
        k = occ_queue.pop_front();
        k_epoch = occ_queue_epoch.pop_front();
        read_occurrences(k, k_epoch);
        occ_busy = 1'b0;
      end
    end
  end

  task automatic wait_reader();
    int n;
    n = 0;
    while (occ_busy || occ_queue.size() != 0) begin
      @(negedge clk);
      n++;
      if (n > 20000) begin
        fail("OCCURRENCES reader does not finish");
        return;
      end
    end
  endtask

  task automatic read_id();
    bit [31:0] data;
    reg_read(ADDR_ID, data);
    if (data[31:8] !== 24'h50_5453 || data[7:0] < 12 || data[7:0] > 16) begin
      fail($sformatf("ID reads %h", data));
    end else begin
      lanes = data[7:0];
      search_length = lanes == 16 ? 4096 : 8192;
    end
  endtask

  // resets
  task automatic core_reset(real length_cycles = 16.0, bit poke = 1'b0);
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    model_core_reset(cycle);
    #(length_cycles * period_ns);
    poke_armed = poke;
    poke_from = cycle;
    traffic_from = cycle + RESET_HOLD;
    rst_n = 1'b1;
  endtask

  task automatic cfg_side_reset(real length_cycles = 8.0);
    rst_cfg_n = 1'b0;
    cfg_master_reset = 1'b1;
    cfg_abort = 1'b1;
    cfg_open = 1'b0;
    cfg_req = 1'b0;
    #(length_cycles * cfg_period_ns);
    rst_cfg_n = 1'b1;
    cfg_master_reset = 1'b0;
    cfg_expect_idle = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset();
      cfg_side_reset();
    join
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    model_core_reset(0);
    config_low.delete();
    config_high.delete();
    config_value.delete();
    config_event(0, 0, 4);
    fork
      begin
        repeat (RESET_ACT + 2)
          @(negedge clk);
        outputs_judged = 1'b1;
      end
      begin
        #(16.0 * period_ns);
        rst_n = 1'b1;
        traffic_from = cycle + RESET_HOLD;
      end
      begin
        #(8.0 * cfg_period_ns);
        rst_cfg_n = 1'b1;
        cfg_master_reset = 1'b0;
        cfg_judged = 1'b1;
        cfg_expect_idle = 1'b1;
      end
    join
  endtask

  // waiting
  task automatic wait_cycles(int n);
    repeat (n)
      @(negedge clk);
  endtask

  task automatic wait_drained();
    while (word_queue.size() != 0)
      @(negedge clk);
    wait_cycles(2);
  endtask

  task automatic wait_results(int limit = 0);
    int n;
    if (limit == 0)
      limit = 3 * search_length + 2000;
    wait_drained();
    n = 0;
    while (pending_results() != 0) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("%0d results missing", pending_results()));
        for (int r = 0; r < rec_count; r++)
          if (rec_drop[r] < 0 && rec_result[r] < 0 && rec_cancel[r] < 0)
            rec_cancel[r] = cycle;
        return;
      end
    end
    wait_cycles(4);
    wait_reader();
  endtask

  // wait until at most `banks` accepted packets still hold a bank
  task automatic wait_banks(int banks);
    int n;
    n = 0;
    while (busy_banks() > banks) begin
      @(negedge clk);
      n++;
      if (n > 3 * search_length + 2000) begin
        fail("bank never freed");
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_open_count(int count);
    int n;
    n = 0;
    while (rec_count < count) begin
      @(negedge clk);
      n++;
      if (n > 100000) begin
        fail("packet never opened");
        return;
      end
    end
  endtask

  task automatic wait_result_of(int r);
    int n;
    n = 0;
    while (rec_result[r] < 0) begin
      @(negedge clk);
      n++;
      if (n > 3 * search_length + 2000) begin
        fail($sformatf("no result for packet %0d", rec_num[r]));
        return;
      end
    end
  endtask

  task automatic wait_close(int r);
    int n;
    n = 0;
    while (r >= rec_count || rec_close[r] < 0) begin
      @(negedge clk);
      n++;
      if (n > 100000) begin
        fail("packet never closed");
        return;
      end
    end
  endtask

  // sample stream builder: samples at positions, markers on samples
  int build_i [$];
  int build_q [$];
  int build_m [$];
  bit filler_noise = 1'b1;

  localparam int MARK = 1;
  localparam int MARK_GB = 2;
  localparam int MARK_NEG = 4;
  localparam int MARK_LAST = 8;
  localparam int JUNK_BEFORE = 16;

  function automatic void build_extend(int length);
    while (build_i.size() < length) begin
      build_i.push_back(filler_noise ? rng.range(-128, 127) : 0);
      build_q.push_back(filler_noise ? rng.range(-128, 127) : 0);
      build_m.push_back(0);
    end
  endfunction

  function automatic int build_length();
    return build_i.size();
  endfunction

  function automatic void build_sample(int pos, int sample_i, int sample_q);
    build_extend(pos + 1);
    build_i[pos] = sample_i;
    build_q[pos] = sample_q;
  endfunction

  function automatic void build_marker(int pos, bit gb, bit neg, bit last);
    build_extend(pos + 1);
    build_m[pos] = (build_m[pos] & JUNK_BEFORE) | MARK | (gb ? MARK_GB : 0) | (neg ? MARK_NEG : 0) | (last ? MARK_LAST : 0);
  endfunction

  function automatic void build_junk_marker(int pos);
    build_extend(pos + 1);
    build_m[pos] = build_m[pos] | JUNK_BEFORE;
  endfunction

  function automatic void build_occurrence(int pos, bit gb, bit neg, bit last);
    build_extend(pos + 128);
    for (int s = 0; s < 128; s++)
      build_sample(pos + s, rng.range(-128, 127), rng.range(-128, 127));
    build_marker(pos, gb, neg, last);
  endfunction

  function automatic void build_constant(int pos, int length, int sample_i, int sample_q);
    for (int s = 0; s < length; s++)
      build_sample(pos + s, sample_i, sample_q);
  endfunction

  function automatic word_t junk_word(bit with_marker);
    word_t w;
    w = '0;
    w.data = rng.next();
    w.marker = with_marker;
    w.gb = rng.below(2);
    w.neg = rng.below(2);
    w.odd = rng.below(2);
    w.last = with_marker ? 1'b1 : rng.below(2);
    if (junk_idle && !with_marker)
      w.marker = rng.below(2);
    return w;
  endfunction

  task automatic build_send(int bubble_percent = 0);
    if (build_i.size() % 2 != 0)
      build_extend(build_i.size() + 1);
    for (int n = 0; n < build_i.size() / 2; n++) begin
      word_t w;
      int code;
      if (((build_m[2 * n] | build_m[2 * n + 1]) & JUNK_BEFORE) != 0)
        word_queue.push_back(junk_word(1'b1));
      if (bubble_percent > 0 && rng.below(100) < bubble_percent)
        repeat (rng.range(1, 3))
          word_queue.push_back(junk_word(1'b0));
      w = '0;
      w.valid = 1'b1;
      w.data = {build_q[2 * n + 1][7:0], build_i[2 * n + 1][7:0], build_q[2 * n][7:0], build_i[2 * n][7:0]};
      if ((build_m[2 * n] & MARK) != 0 && (build_m[2 * n + 1] & MARK) != 0)
        stimulus_error("two markers in one word");
      code = build_m[2 * n] & 15;
      w.odd = 1'b0;
      if ((build_m[2 * n + 1] & MARK) != 0) begin
        code = build_m[2 * n + 1] & 15;
        w.odd = 1'b1;
      end
      w.marker = (code & MARK) != 0;
      w.gb = (code & MARK_GB) != 0;
      w.neg = (code & MARK_NEG) != 0;
      w.last = (code & MARK_LAST) != 0;
      word_queue.push_back(w);
    end
    build_i.delete();
    build_q.delete();
    build_m.delete();
  endtask

  task automatic idle_words(int count);
    for (int n = 0; n < count; n++)
      word_queue.push_back(junk_word(1'b0));
  endtask

  // a packet of random occurrences, back to back unless spread
  task automatic build_packet(int ga, int gb, bit odd, bit with_last, int tail, bit spread = 1'b0,
                              bit gb_first = 1'b0);
    int pos;
    int total;
    bit kinds [$];
    pos = build_length() + (odd ? 1 : 0);
    for (int n = 0; n < ga; n++)
      kinds.push_back(1'b0);
    for (int n = 0; n < gb; n++)
      if (gb_first)
        kinds.push_front(1'b1);
      else
        kinds.push_back(1'b1);
    if (spread)
      for (int n = kinds.size() - 1; n > 0; n--) begin
        int other;
        bit kind;
        other = rng.below(n + 1);
        kind = kinds[n];
        kinds[n] = kinds[other];
        kinds[other] = kind;
      end
    total = kinds.size();
    foreach (kinds[n]) begin
      build_occurrence(pos, kinds[n], rng.below(2), with_last && n == total - 1);
      if (n != total - 1)
        pos += 128 + (spread && rng.below(3) == 0 ? rng.range(1, 60) : 0);
    end
    build_extend(pos + SPAN + tail);
  endtask

  // finishing
  task automatic finish_test();
    wait_results();
    wait_cycles(DROP_WINDOW + 8);
    check_bank_rule();
    if (open_packet)
      fail("a packet is still open at the end of the test");
    if (verbose)
      for (int r = 0; r < rec_count; r++)
        $display("packet %0d: first marker %0d, close %0d, drop %0d, result %0d, reset %0d, occurrences %0d (Ga %0d Gb %0d)",
                 rec_num[r], rec_first[r], rec_close[r], rec_drop[r], rec_result[r], rec_cancel[r], rec_occurrences[r],
                 rec_ga[r], rec_gb[r]);
    wait_reader();
    if (occ_watch && observed_pkt.size() != 0 && occ_checked == 0)
      fail("OCCURRENCES not read after any result");
    $display("summary: %0d packets, %0d results, %0d drops, %0d cycles", rec_count, observed_pkt.size(),
             observed_drop.size(), cycle);
    if (occ_watch)
      $display("OCCURRENCES read after %0d results, %0d reads left out across a reset or a later result", occ_checked,
               occ_skipped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // cases written by the reference model
  localparam int CASE_LINES = 20000;
  localparam int CASE_RECORD = 5 + HYPOTHESES;
  localparam bit [31:0] CASE_EMPTY = 32'hdead_beef;
  logic [39:0] case_stream [CASE_LINES];
  logic [31:0] case_exp [512];
  logic [31:0] case_span [4096];
  string case_names [$] = '{"r1_distance_1", "r1_distance_15", "r1_distance_16", "r1_distance_17",
                            "r1_distance_63", "r1_distance_64", "r1_distance_127", "all_minus_32",
                            "constant_negative", "constant_positive", "full_scale_shift_0", "tie",
                            "feeder_ties", "gb_only", "random_1", "random_2", "random_3", "drop",
                            "marker_errors", "timeout", "occurrence_counts", "saturate_shift_10"};

  function automatic int case_results();
    return int'(case_exp[6]);
  endfunction

  task automatic load_case(string name);
    foreach (case_exp[n])
      case_exp[n] = CASE_EMPTY;
    $readmemh({cases_dir, name, ".exp"}, case_exp);
    $readmemh({cases_dir, name, ".stream"}, case_stream);
    $readmemh({cases_dir, name, ".span"}, case_span);
    if (case_exp[1] === CASE_EMPTY || $isunknown(case_exp[1]) || case_exp[1] > CASE_LINES) begin
      fail({"case ", name, " cannot be read"});
      case_exp[1] = 0;
      case_exp[6] = 0;
      case_exp[3] = 0;
    end
  endtask

  function automatic word_t case_word(logic [39:0] line);
    word_t w;
    w.data = line[31:0];
    w.valid = line[32];
    w.marker = line[33];
    w.gb = line[34];
    w.neg = line[35];
    w.odd = line[36];
    w.last = line[37];
    return w;
  endfunction

  // the bench model alone against the reference model's expected outcome
  task automatic offline_case(string name);
    int k;
    int results;
    int shift;
    int metric [HYPOTHESES];
    int hyp;
    int value;
    int base;
    int span_i [2][SPAN];
    int span_q [2][SPAN];
    load_case(name);
    rec_count = 0;
    model_core_reset(0);
    valid_words = 0;
    for (int n = 0; n < int'(case_exp[1]); n++)
      model_word(case_word(case_stream[n]), n);
    results = case_results();
    shift = int'(case_exp[0]);
    for (int d = 0; d < int'(case_exp[3]); d++)
      for (int r = 0; r < rec_count; r++)
        if (rec_num[r] == int'(case_exp[7 + CASE_RECORD * results + d]) && rec_drop[r] < 0) begin
          rec_drop[r] = 0;
          drop_count++;
          break;
        end
    k = 0;
    for (int r = 0; r < rec_count; r++) begin
      if (rec_drop[r] >= 0)
        continue;
      if (rec_close[r] < 0) begin
        fail($sformatf("case %s: packet %0d does not close in the bench model", name, rec_num[r]));
        continue;
      end
      if (k >= results) begin
        fail($sformatf("case %s: bench model has more results than the reference", name));
        break;
      end
      for (int w = 0; w < 2; w++)
        for (int s = 0; s < SPAN; s++) begin
          logic [31:0] word;
          word = case_span[288 * k + SPAN * w + s];
          span_i[w][s] = rec_span_i[r][w][s];
          span_q[w][s] = rec_span_q[r][w][s];
          if (int'($signed(word[15:0])) != span_i[w][s] || int'($signed(word[31:16])) != span_q[w][s])
            fail($sformatf("case %s result %0d: span %0d sample %0d is %0d,%0d in the bench model, %0d,%0d in the reference",
                           name, k, w, s, span_i[w][s], span_q[w][s], $signed(word[15:0]), $signed(word[31:16])));
        end
      search(span_i, span_q, shift, metric);
      best_of(metric, hyp, value);
      base = 7 + CASE_RECORD * k;
      if (rec_num[r] != int'(case_exp[base]) || hyp != int'(case_exp[base + 1]) || value != int'(case_exp[base + 2]))
        fail($sformatf("case %s result %0d: bench model pkt %0d hyp %0d metric %0d, reference pkt %0d hyp %0d metric %0d",
                       name, k, rec_num[r], hyp, value, case_exp[base], case_exp[base + 1], case_exp[base + 2]));
      if (rec_ga[r] != int'(case_exp[base + 3]) || rec_gb[r] != int'(case_exp[base + 4]))
        fail($sformatf("case %s result %0d: bench model Ga %0d Gb %0d occurrences, reference Ga %0d Gb %0d",
                       name, k, rec_ga[r], rec_gb[r], case_exp[base + 3], case_exp[base + 4]));
      for (int h = 0; h < HYPOTHESES; h++)
        if (metric[h] != int'(case_exp[base + 5 + h]))
          fail($sformatf("case %s result %0d: hypothesis %0d metric %0d in the bench model, %0d in the reference",
                         name, k, h, metric[h], case_exp[base + 5 + h]));
      k++;
    end
    if (k != results)
      fail($sformatf("case %s: %0d results in the bench model, %0d in the reference", name, k, results));
    if (pkt_count != int'(case_exp[2]) || timeout_count != int'(case_exp[4]) || marker_errors != int'(case_exp[5]))
      fail($sformatf("case %s: counters %0d %0d %0d in the bench model, %0d %0d %0d in the reference",
                     name, pkt_count, timeout_count, marker_errors, case_exp[2], case_exp[4], case_exp[5]));
    rec_count = 0;
    model_core_reset(0);
  endtask

  task automatic offline_all_cases();
    foreach (case_names[c])
      offline_case(case_names[c]);
    $display("bench model agrees with the reference model on %0d cases (%0d errors)", case_names.size(), errors);
  endtask

  int case_first_result = 0;
  int case_first_drop = 0;

  // a case through the design, from rst_n, with its round_shift
  task automatic replay_case(string name);
    load_case(name);
    core_reset();
    wait_cycles(RESET_HOLD + 1);
    reg_write(ADDR_CONFIG, case_exp[0]);
    case_first_result = observed_pkt.size();
    case_first_drop = observed_drop.size();
    for (int n = 0; n < int'(case_exp[1]); n++)
      word_queue.push_back(case_word(case_stream[n]));
    wait_drained();
  endtask

  task automatic finish_case(string name, bit counters = 1'b1);
    int results;
    wait_results();
    results = case_results();
    for (int k = 0; k < results; k++) begin
      int base;
      bit [31:0] counts;
      base = 7 + CASE_RECORD * k;
      counts = {8'h00, case_exp[base][7:0], case_exp[base + 4][7:0], case_exp[base + 3][7:0]};
      if (case_first_result + k < observed_pkt.size() && occ_watch &&
          observed_occ[case_first_result + k] != longint'(counts))
        fail($sformatf("case %s result %0d: OCCURRENCES %s after it, reference %h", name, k,
                       observed_occ[case_first_result + k] < 0 ? "not read" :
                       $sformatf("reads %h", observed_occ[case_first_result + k][31:0]), counts));
      if (case_first_result + k >= observed_pkt.size())
        fail($sformatf("case %s: result %0d missing", name, k));
      else if (observed_pkt[case_first_result + k] != int'(case_exp[base]) ||
               observed_hyp[case_first_result + k] != int'(case_exp[base + 1]) ||
               observed_metric[case_first_result + k] != int'(case_exp[base + 2]))
        fail($sformatf("case %s result %0d: design pkt %0d hyp %0d metric %0d, reference pkt %0d hyp %0d metric %0d",
                       name, k, observed_pkt[case_first_result + k], observed_hyp[case_first_result + k],
                       observed_metric[case_first_result + k], case_exp[base], case_exp[base + 1], case_exp[base + 2]));
    end
    for (int d = 0; d < int'(case_exp[3]); d++)
      if (case_first_drop + d >= observed_drop.size() ||
          observed_drop[case_first_drop + d] != int'(case_exp[7 + CASE_RECORD * results + d]))
        fail($sformatf("case %s: drop %0d missing or with another number", name, d));
    if (counters) begin
      reg_check(ADDR_PKT_COUNT, case_exp[2]);
      reg_check(ADDR_DROP_COUNT, case_exp[3]);
      reg_check(ADDR_TIMEOUT_COUNT, case_exp[4]);
      reg_check(ADDR_MARKER_ERRORS, case_exp[5]);
      reg_check(ADDR_RESULT_COUNT, case_exp[6]);
      check_registers();
    end
    $display("case %s: %0d results checked", name, results);
  endtask

  task automatic setup(int shift);
    read_id();
    if (shift != 4)
      reg_write(ADDR_CONFIG, shift);
    wait_cycles(RESET_HOLD + 1);
  endtask

  // per-position pattern, so that occurrences add up instead of averaging out
  int pattern_i [SPAN];
  int pattern_q [SPAN];

  function automatic void new_pattern(int low, int high);
    for (int s = 0; s < SPAN; s++) begin
      pattern_i[s] = rng.range(low, high) * (rng.below(2) ? 1 : -1);
      pattern_q[s] = rng.range(low, high) * (rng.below(2) ? 1 : -1);
    end
  endfunction

  function automatic void build_pattern_occurrence(int pos, bit gb, bit neg, bit last);
    for (int s = 0; s < 128; s++)
      build_sample(pos + s, neg ? -pattern_i[s] : pattern_i[s], neg ? -pattern_q[s] : pattern_q[s]);
    build_marker(pos, gb, neg, last);
  endfunction

  // R1: two impulses at each distance, constant full-scale spans
  task automatic test_directed();
    int first;
    offline_all_cases();
    read_id();
    for (int c = 0; c < 9; c++) begin
      replay_case(case_names[c]);
      first = rec_count - 1;
      rec_known_hyp[first] = c == 6 ? 0 : 6;
      rec_known_metric[first] = 0;
      if (c >= 7) begin
        rec_known_hyp[first] = 0;
        rec_known_metric[first] = 130048;
      end
      finish_case(case_names[c]);
    end
  endtask

  task automatic test_cases();
    string only;
    only = "";
    void'($value$plusargs("case=%s", only));
    read_id();
    for (int c = 9; c < 21; c++) begin
      int first;
      if (only != "" && only != case_names[c])
        continue;
      replay_case(case_names[c]);
      if (case_names[c] == "constant_positive") begin
        first = rec_count - 1;
        rec_known_hyp[first] = 0;
        rec_known_metric[first] = 122048;
      end
      finish_case(case_names[c]);
    end
  endtask

  // register map, R2
  task automatic test_regmap();
    bit [7:0] unmapped [$] = '{8'h0b, 8'h0c, 8'h0f, 8'h10, 8'h1f, 8'h20, 8'h41, 8'h7f, 8'h80, 8'h81, 8'hc8, 8'hfe, 8'hff};
    bit [31:0] config_writes [$] = '{0, 1, 10, 11, 12, 15, 32'hffff_fff3, 32'h0000_0017, 32'h1234_567b, 32'h8000_0009};
    read_id();
    check_registers();
    foreach (unmapped[a])
      reg_check(unmapped[a], 0);
    foreach (config_writes[n]) begin
      reg_write(ADDR_CONFIG, config_writes[n]);
      reg_check(ADDR_CONFIG, config_stored(config_writes[n]));
    end
    reg_write(ADDR_CONFIG, 6);
    for (int a = 0; a <= ADDR_REVISION; a++)
      if (a != ADDR_CONFIG)
        reg_write(a, rng.next(), 1'b1);
    foreach (unmapped[a])
      reg_write(unmapped[a], rng.next() | 1, 1'b1);
    check_registers();
    foreach (unmapped[a])
      reg_check(unmapped[a], 0);

    // R2: the reset value comes back, the first result after it is right
    reg_write(ADDR_CONFIG, 7);
    reg_check(ADDR_CONFIG, 7);
    core_reset();
    reg_check(ADDR_CONFIG, 4);
    check_registers();
    build_packet(2, 2, 1'b1, 1'b1, 40, 1'b1);
    build_send(5);
    wait_drained();
    reg_check(ADDR_PKT_COUNT, 1);
    wait_results();
    check_registers();

    // writes to the read-only registers of release 1.1 return their value and change nothing
    if (occurrences == 0)
      fail("no result to hold in OCCURRENCES");
    reg_write(ADDR_OCCURRENCES, ~occurrences, 1'b1);
    reg_write(ADDR_OCCURRENCES, 0, 1'b1);
    reg_write(ADDR_REVISION, 0, 1'b1);
    reg_write(ADDR_REVISION, ~REVISION, 1'b1);
    reg_check(ADDR_OCCURRENCES, occurrences);
    reg_check(ADDR_REVISION, REVISION);

    // rst_cfg_n keeps the registers
    reg_write(ADDR_CONFIG, 9);
    cfg_side_reset();
    reg_check(ADDR_CONFIG, 9);
    check_registers();

    // both resets clear them
    both_resets();
    reg_check(ADDR_CONFIG, 4);
    check_registers();
    build_packet(1, 2, 1'b0, 1'b1, 40, 1'b1);
    build_send(0);
    wait_results();
    check_registers();
    reg_write(ADDR_CONFIG, 32'hffff_ffff);
    reg_check(ADDR_CONFIG, 10);
  endtask

  // R3, S3: each reset at every point of a transfer
  task automatic test_cfg_reset();
    bit [31:0] rdata;
    bit [31:0] after;
    bit done;
    real raise_time;
    real ack_time;
    real reset_time;
    real offset;
    int old_value;
    int new_value;
    int reset_value;
    int outcomes [3][2][2][2];
    bit performed;
    int stretches;
    real phases [$];
    real widest;
    foreach (outcomes[a, b, c, d])
      outcomes[a][b][c][d] = 0;
    read_id();
    old_value = 5;
    new_value = 10;
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int step = 0; step < 34; step++) begin
          // one longer clk_cfg half period moves the phase between the clocks for the next transfer
          cfg_stretch_ns = 0.29;
          stretches = cfg_stretches;
          reg_write(ADDR_CONFIG, old_value);
          if (cfg_stretches != stretches + 1)
            fail("clk_cfg stretch not applied");
          offset = -4.0 + 1.93 * step;
          @(negedge clk_cfg);
          raise_time = $realtime + cfg_period_ns;
          phases.push_back(cfg_phase);
          ack_time = 1.0e9;
          reset_time = raise_time + offset;
          fork
            begin
              cfg_transfer(write[0], ADDR_CONFIG, new_value, rdata, done);
              if (done)
                ack_time = $realtime;
            end
            begin
              #(cfg_period_ns + offset);
              if (kind == 0)
                core_reset();
              else if (kind == 1)
                cfg_side_reset();
              else
                both_resets();
            end
          join
          if (!done && kind != 0) begin
            wait_cycles(2);
          end
          if (!done && kind == 0)
            fail($sformatf("transfer lost across rst_n at %0.2f ns from the request", offset));
          reg_read(ADDR_CONFIG, after);
          reset_value = kind == 1 ? old_value : 4;
          // two clk_cfg edges to the request level, the synchronizer and the access register in the core
          performed = reset_time >= raise_time + 2.0 * cfg_period_ns + 3.0 * period_ns ||
                      reset_time > ack_time - cfg_period_ns;
          if (write == 0) begin
            if (done) begin
              if (rdata != old_value && rdata != reset_value)
                fail($sformatf("read across reset %0d at %0.2f ns gives %h", kind, offset, rdata));
              else if (kind != 1 && reset_time <= raise_time && rdata != reset_value)
                fail($sformatf("read requested after reset %0d gives %h, not the reset value", kind, rdata));
              else if (performed && rdata != old_value)
                fail($sformatf("read acknowledged before reset %0d gives %h", kind, rdata));
            end
            if (after != reset_value)
              fail($sformatf("CONFIG reads %h after a read and reset %0d at %0.2f ns", after, kind, offset));
          end else begin
            if (after != new_value && after != reset_value)
              fail($sformatf("CONFIG reads %h after a write and reset %0d at %0.2f ns", after, kind, offset));
            else if (reset_time <= raise_time && after != new_value)
              fail($sformatf("write requested during reset %0d lost (CONFIG %h)", kind, after));
            else if (kind != 1 && performed && after != reset_value)
              fail($sformatf("write performed before rst_n survives it (CONFIG %h, reset %0.2f ns from the request)",
                             after, offset));
            else if (kind == 1 && (done || performed) && after != new_value)
              fail($sformatf("write performed before rst_cfg_n lost (CONFIG %h)", after));
          end
          // the access comes within one clk_cfg cycle of the request level and rst_n takes more than two clk
          // cycles to reach the port, so a transfer whose reset falls later was performed before it
          if (kind != 1 && done && reset_time + 2.0 * period_ns >= raise_time + 1.5 * cfg_period_ns &&
              rdata != old_value)
            fail($sformatf("%s before reset %0d at %0.2f ns returns %h, not the value from before it",
                           write ? "write" : "read", kind, offset, rdata));
          // a write that returns the value from before rst_n was performed before it, and one that returns the
          // reset value after it
          if (kind == 0 && write && rdata == old_value && after != reset_value)
            fail($sformatf("write performed before rst_n survives it (returns %h, CONFIG %h)", rdata, after));
          if (kind == 0 && write && rdata == reset_value && after != new_value)
            fail($sformatf("write performed after rst_n lost (returns %h, CONFIG %h)", rdata, after));
          config_event(cycle, cycle, int'(after));
          if (done || write)
            outcomes[kind][write][0][write ? after == new_value : rdata == old_value]++;
          outcomes[kind][write][1][done]++;
          if (verbose)
            $display("reset %0d write %0d at %0.2f ns: done %0d ack %0.2f ns rdata %h CONFIG %h", kind, write, offset,
                     done, ack_time - raise_time, rdata, after);
        end
    // the phase moves must spread the clk_cfg rises over the clk cycle
    phases.sort();
    widest = phases[0] + period_ns - phases[phases.size() - 1];
    for (int n = 1; n < phases.size(); n++)
      if (phases[n] - phases[n - 1] > widest)
        widest = phases[n] - phases[n - 1];
    $display("clk_cfg rises at %0d phases from %0.3f to %0.3f ns after clk, widest gap %0.3f ns", phases.size(),
             phases[0], phases[phases.size() - 1], widest);
    if (widest > period_ns / 8.0)
      fail($sformatf("clk_cfg phase leaves a gap of %0.3f ns in the clk cycle", widest));
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        $display("%s %s: %0d cut, %0d completed; %s %0d, %s %0d", kind == 0 ? "rst_n" :
                 kind == 1 ? "rst_cfg_n" : "both", write ? "write" : "read",
                 outcomes[kind][write][1][0], outcomes[kind][write][1][1],
                 write ? "CONFIG new" : "read the value from before the reset", outcomes[kind][write][0][1],
                 write ? "old or reset value" : "the reset value", outcomes[kind][write][0][0]);
    check_registers();
    build_packet(2, 1, 1'b1, 1'b1, 40, 1'b1);
    build_send(0);
    wait_results();
    check_registers();

    // after that result, OCCURRENCES read as each reset ends: rst_cfg_n keeps it, both together clear it
    if (occurrences == 0)
      fail("no result to hold in OCCURRENCES");
    fork
      cfg_side_reset();
      begin
        #(1.0 * cfg_period_ns);
        reg_check(ADDR_OCCURRENCES, occurrences);
      end
    join
    fork
      both_resets();
      begin
        #(1.0 * cfg_period_ns);
        reg_check(ADDR_OCCURRENCES, 0);
        reg_check(ADDR_REVISION, REVISION);
      end
    join
  endtask

  // R6: a packet without mrk_last closes by the time-out
  task automatic test_timeout();
    int base;
    setup(3);
    junk_idle = 1'b1;
    base = rec_count;
    build_occurrence(0, 1'b0, 1'b0, 1'b0);
    build_occurrence(128, 1'b1, 1'b1, 1'b0);
    // span sample 143 of the Gb occurrence is sample 271, word 135: a marker in word 391 still counts
    build_occurrence(783, 1'b0, 1'b1, 1'b0);
    build_extend(1000);
    build_send(8);
    // idle words do not advance the time-out
    idle_words(600);
    // span sample 143 at sample 926, word 463: the packet closes after word 719, the next marker opens a packet
    build_extend(440);
    build_occurrence(440, 1'b0, 1'b0, 1'b0);
    build_occurrence(568, 1'b1, 1'b0, 1'b1);
    build_extend(568 + SPAN + 40);
    build_send(8);
    wait_drained();
    wait_results();
    if (rec_count != base + 2 || !rec_timeout[base] || rec_occurrences[base] != 3 || rec_timeout[base + 1] ||
        rec_ga[base] != 2 || rec_gb[base] != 1)
      fail("time-out stimulus did not frame as intended");
    check_registers();
    reg_check(ADDR_TIMEOUT_COUNT, 1);
  endtask

  // R9, S1: queueing, drops, packet numbers, bank states
  task automatic test_backtoback();
    int base;
    longint first_result;
    setup(4);
    junk_idle = 1'b1;
    base = rec_count;
    build_packet(1, 1, 1'b0, 1'b1, 40);
    build_packet(3, 3, 1'b1, 1'b1, 40);
    build_send(5);
    wait_open_count(base + 2);
    wait_cycles(30);
    reg_check(ADDR_STATUS, 32'h37);
    wait_close(base + 1);
    wait_cycles(20);
    reg_check(ADDR_STATUS, 32'h2b);
    build_packet(2, 0, 1'b0, 1'b1, 40);
    build_send(5);
    wait_open_count(base + 3);
    wait_cycles(20);
    reg_check(ADDR_STATUS, 32'h3b);
    build_packet(0, 1, 1'b1, 1'b1, 40);
    build_send(5);
    wait_drained();
    reg_check(ADDR_STATUS, 32'h2b);
    wait_banks(1);
    first_result = rec_result[base];
    build_packet(2, 2, 1'b1, 1'b1, 40);
    build_send(5);
    wait_open_count(base + 5);
    wait_cycles(20);
    reg_check(ADDR_STATUS, 32'h3d);
    wait_close(base + 4);
    build_packet(1, 1, 1'b0, 1'b1, 40);
    build_send(0);
    wait_drained();
    wait_results();
    if (rec_drop[base + 2] < 0 || rec_drop[base + 3] < 0 || rec_drop[base + 5] < 0 ||
        rec_drop[base] >= 0 || rec_drop[base + 1] >= 0 || rec_drop[base + 4] >= 0)
      fail("drops are not the ones expected with both banks busy");
    if (rec_result[base + 1] - first_result < search_length ||
        rec_result[base + 1] - first_result > search_length + 100)
      fail($sformatf("queued packet's result %0d cycles after the previous one", rec_result[base + 1] - first_result));
    check_registers();

    // a packet of one type on a bank that holds another packet's spans, then a drop of two occurrences of the
    // other type while it waits: neither the drop's first marker nor its later one may mark that type present.
    // Then a packet of both types and a drop that starts with each type, and an accepted packet after the drop.
    for (int variant = 0; variant < 4; variant++) begin
      base = rec_count;
      build_packet(1, 1, 1'b0, 1'b1, 40);
      case (variant)
        0: begin
          build_packet(0, 2, 1'b1, 1'b1, 40);
          build_packet(2, 0, 1'b0, 1'b1, 40);
        end
        1: begin
          build_packet(2, 0, 1'b1, 1'b1, 40);
          build_packet(0, 2, 1'b0, 1'b1, 40);
        end
        2: begin
          build_packet(3, 2, 1'b1, 1'b1, 40);
          build_packet(1, 1, 1'b0, 1'b1, 40);
        end
        default: begin
          build_packet(3, 2, 1'b1, 1'b1, 40, 1'b0, 1'b1);
          build_packet(1, 1, 1'b0, 1'b1, 40, 1'b0, 1'b1);
        end
      endcase
      build_send(0);
      wait_close(base + 2);
      wait_banks(1);
      build_packet(2, 1, 1'b1, 1'b1, 40, 1'b1);
      build_send(0);
      wait_results();
      if (rec_count != base + 4 || rec_drop[base + 2] < 0 || rec_drop[base + 3] >= 0)
        fail("drop between two accepted packets did not happen as intended");
    end
    check_registers();

    retake_sweep();
    check_registers();
    $display("backtoback: retake sweep done at cycle %0d", cycle);

    // a flood of one-occurrence packets: packet numbers wrap, most are dropped
    base = rec_count;
    for (int p = 0; p < 250; p++)
      build_packet(p % 2 == 0 ? 1 : 0, p % 2, p % 3 == 0, 1'b1, 4);
    build_send(2);
    wait_results();
    if (pkt_count < 256 || drop_count < 200)
      fail("flood did not wrap the packet number");
    check_registers();
  endtask

  // counts of the bank retaking sweep, so that neighbouring packets differ
  task automatic build_sweep_packet(int n);
    case (n % 5)
      0: build_packet(1, 0, 1'b0, 1'b1, 40);
      1: build_packet(2, 3, 1'b1, 1'b1, 40, 1'b0, 1'b1);
      2: build_packet(0, 2, 1'b0, 1'b1, 40);
      3: build_packet(3, 1, 1'b1, 1'b1, 40, 1'b0, 1'b1);
      default: build_packet(1, 2, 1'b0, 1'b1, 40);
    endcase
    build_send(0);
  endtask

  // While one bank is searched and the other holds a closed packet, a new packet's first marker is swept over
  // 30 cycles either side of the searched bank's release. The new packet is dropped or takes the bank, maybe
  // before the searched packet's result is out, and every result must still carry its own packet's counts.
  localparam int RELEASE_TO_RESULT = 24;

  task automatic retake_sweep();
    int sent;
    int last;
    int searched;
    int waiting;
    int taker;
    int dropped;
    int early;
    longint target;
    wait_results();
    sent = 0;
    last = rec_count;
    build_sweep_packet(sent++);
    wait_close(last);
    searched = rec_count;
    build_sweep_packet(sent++);
    wait_close(searched);
    wait_result_of(last);
    waiting = rec_count;
    build_sweep_packet(sent++);
    wait_close(waiting);
    dropped = 0;
    early = 0;
    for (int offset = -30; offset <= 30; offset++) begin
      wait_result_of(last);
      if (rec_result[last] < 0)
        return;
      target = rec_result[last] + search_length + 1 - RELEASE_TO_RESULT + offset;
      while (cycle < target - 1)
        @(negedge clk);
      taker = rec_count;
      build_sweep_packet(sent++);
      wait_close(taker);
      if (rec_drop[taker] >= 0) begin
        dropped++;
        taker = rec_count;
        build_sweep_packet(sent++);
        wait_close(taker);
      end else if (rec_result[searched] < 0 || rec_first[taker] < rec_result[searched]) begin
        early++;
      end
      last = searched;
      searched = waiting;
      waiting = taker;
    end
    wait_results();
    $display("retake sweep: %0d packets, %0d dropped, %0d took the bank before the result of its previous packet",
             sent, dropped, early);
    if (dropped == 0 || early == 0)
      fail("retake sweep did not straddle the release of the bank");
  endtask

  // S2: CONFIG written during a search applies from the next search
  task automatic test_shift();
    int base;
    setup(3);
    base = rec_count;
    rec_expect_shift[base] = 3;
    rec_expect_shift[base + 1] = 6;
    rec_expect_shift[base + 2] = 0;
    rec_expect_shift[base + 3] = 10;
    build_packet(2, 2, 1'b0, 1'b1, 40, 1'b1);
    build_packet(2, 1, 1'b1, 1'b1, 40, 1'b1);
    build_send(5);
    wait_close(base + 1);
    wait_cycles(500);
    reg_write(ADDR_CONFIG, 6);
    reg_check(ADDR_CONFIG, 6);
    wait_banks(1);
    wait_cycles(800);
    reg_write(ADDR_CONFIG, 0);
    build_packet(1, 3, 1'b1, 1'b1, 40, 1'b1);
    build_send(5);
    wait_close(base + 2);
    wait_banks(1);
    wait_cycles(800);
    reg_write(ADDR_CONFIG, 15);
    reg_check(ADDR_CONFIG, 10);
    new_pattern(80, 127);
    for (int n = 0; n < 12; n++)
      build_pattern_occurrence(128 * n + 1, n >= 6, rng.below(2), n == 11);
    build_extend(128 * 11 + 1 + SPAN + 40);
    build_send(5);
    wait_drained();
    wait_results();
    check_registers();
  endtask

  // marker rules
  task automatic test_markers();
    int base;
    setup(3);
    junk_idle = 1'b1;
    base = rec_count;
    build_occurrence(1, 1'b0, 1'b1, 1'b0);
    build_occurrence(129, 1'b0, 1'b0, 1'b0);
    build_marker(255, 1'b1, 1'b0, 1'b1);
    build_occurrence(257, 1'b1, 1'b0, 1'b0);
    build_junk_marker(290);
    build_marker(307, 1'b0, 1'b1, 1'b0);
    build_occurrence(386, 1'b0, 1'b1, 1'b0);
    build_occurrence(514, 1'b1, 1'b1, 1'b1);
    build_marker(644, 1'b0, 1'b0, 1'b1);
    // span sample 143 of the last occurrence is sample 657, so this marker is in the word that closes the packet
    build_marker(656, 1'b1, 1'b0, 1'b0);
    build_extend(514 + SPAN + 60);
    build_send(10);
    build_packet(2, 3, 1'b1, 1'b1, 40, 1'b1);
    build_send(10);
    wait_drained();
    wait_results();
    if (rec_count != base + 2 || rec_occurrences[base] != 5 || marker_errors != 4 || rec_ga[base] != 3 ||
        rec_gb[base] != 2)
      fail("marker stimulus did not frame as intended");
    check_registers();

    // one occurrence of each type, mrk_last on the first marker
    for (int gb = 0; gb < 2; gb++) begin
      base = rec_count;
      build_packet(1 - gb, gb, gb[0], 1'b1, 40);
      build_send(10);
      wait_results();
      if (rec_count != base + 1 || rec_ga[base] != 1 - gb || rec_gb[base] != gb)
        fail("one-occurrence packet did not frame as intended");
      check_registers();
    end

    marker_errors_limit();
  endtask

  function automatic word_t stream_word(bit marker, bit last, bit odd = 1'b0);
    word_t w;
    w = '0;
    w.valid = 1'b1;
    w.data = rng.next();
    w.marker = marker;
    w.gb = rng.below(2);
    w.neg = rng.below(2);
    w.odd = odd;
    w.last = last;
    return w;
  endfunction

  // an occurrence with mrk_last, then a marker error in each of the next `errors` words
  task automatic error_packet(int errors);
    word_queue.push_back(stream_word(1'b1, 1'b1));
    for (int n = 0; n < errors; n++)
      word_queue.push_back(stream_word(1'b1, rng.below(2), rng.below(2)));
    for (int n = errors; n < SPAN; n++)
      word_queue.push_back(stream_word(1'b0, 1'b0));
  endtask

  // MARKER_ERRORS to 0xFFFF in one packet: an occurrence every 64 words and a marker error in each word
  // between, so that errors come in every cycle around the limit; the limit is reached at the 32nd error
  // of an interval, and `after` intervals follow it
  task automatic marker_errors_limit(int after = 4);
    int base;
    int needed;
    int first;
    int intervals;
    base = rec_count;
    needed = ERROR_COUNT_MAX - marker_errors;
    first = (needed - 32) % 63;
    intervals = (needed - 32) / 63 + 1 + after;
    for (int k = 0; k <= intervals; k++) begin
      word_queue.push_back(stream_word(1'b1, k == intervals));
      for (int n = 1; n < 64; n++)
        word_queue.push_back(stream_word(k != intervals && (k != 0 || n <= first), rng.below(2), rng.below(2)));
    end
    for (int n = 0; n < 40; n++)
      word_queue.push_back(stream_word(1'b0, 1'b0));

    // read while the errors go on
    while (marker_errors < ERROR_COUNT_MAX + 8)
      @(negedge clk);
    reg_check(ADDR_MARKER_ERRORS, ERROR_COUNT_MAX);
    if (marker_errors >= ERROR_COUNT_MAX + 63 * after - 32)
      fail("MARKER_ERRORS read after the marker errors ended");
    wait_drained();
    wait_results();
    if (rec_count != base + 1 || rec_occurrences[base] != intervals + 1 ||
        marker_errors != ERROR_COUNT_MAX + 63 * after - 32)
      fail($sformatf("marker error stimulus did not frame as intended: %0d packets, %0d occurrences, %0d errors",
                     rec_count - base, rec_occurrences[base], marker_errors));
    check_registers();

    // rst_cfg_n alone keeps the count while errors go on
    error_packet(40);
    wait_open_count(base + 2);
    wait_cycles(8);
    fork
      cfg_side_reset();
      begin
        #(1.0 * cfg_period_ns);
        reg_check(ADDR_MARKER_ERRORS, ERROR_COUNT_MAX);
      end
    join
    wait_results();
    check_registers();

    // rst_n with errors in the cycles before and during it clears the count; a read raised during the
    // reset is served in the first cycle after it
    error_packet(20);
    wait_open_count(base + 3);
    wait_cycles(8);
    fork
      core_reset();
      begin
        #(2.0 * cfg_period_ns);
        reg_check(ADDR_MARKER_ERRORS, 0);
      end
    join
    wait_drained();
    wait_results();
    if (marker_errors != 0)
      fail("marker errors after rst_n in the reset stimulus");
    check_registers();
  endtask

  // saturating spans at round_shift 10, full scale at round_shift 0, square root digit boundaries
  task automatic test_saturate();
    read_id();
    replay_case("saturate_shift_10");
    wait_cycles(400);
    reg_write(ADDR_CONFIG, 0);
    for (int n = 0; n < 4; n++) begin
      for (int s = 0; s < 128; s++)
        build_sample(128 * n + s, rng.below(2) ? 127 : -128, rng.below(2) ? 127 : -128);
      build_marker(128 * n, n == 3, n == 3, n == 3);
    end
    build_extend(128 * 3 + SPAN + 40);
    build_send(0);
    finish_case("saturate_shift_10", 1'b0);
    check_registers();

    // constant and quarter-turn spans: lag k gets |round12| = (2(128-k)E + 128) / 256 for E = a^2 + b^2,
    // so the lanes' magnitudes cross the square root's digit boundaries (lag 41 at 850 for E = 1250)
    reg_write(ADDR_CONFIG, 2);
    root_packet(25, 25, 1'b0);
    root_packet(31, -20, 1'b1);
    root_packet(-22, -22, 1'b0);
    root_packet(30, 30, 1'b1);
    check_registers();

    // Gb count held at 255 after 257 Gb occurrences, Ga count 1
    build_packet(1, 257, 1'b1, 1'b1, 40, 1'b0, 1'b1);
    build_send(0);
    wait_results();
    if (rec_gb[rec_count - 1] != COUNT_MAX || rec_ga[rec_count - 1] != 1 || rec_occurrences[rec_count - 1] != 258)
      fail("saturating Gb packet did not frame as intended");
    check_registers();
  endtask

  function automatic int constant_metric(int energy);
    int sum;
    sum = 0;
    for (int m = 1; m < WINDOW; m++)
      sum += (2 * m * energy + 128) / 256;
    return sum;
  endfunction

  // Ga at sample 0 and Gb at 128 of operand (a, b) at round_shift 2, turned by a quarter each sample if asked
  task automatic root_packet(int a, int b, bit turn);
    int base;
    base = rec_count;
    for (int s = 0; s < 128 + SPAN; s++) begin
      int phase;
      phase = turn ? s % 4 : 0;
      case (phase)
        0: build_sample(s, 4 * a, 4 * b);
        1: build_sample(s, -4 * b, 4 * a);
        2: build_sample(s, -4 * a, -4 * b);
        default: build_sample(s, 4 * b, -4 * a);
      endcase
    end
    build_marker(0, 1'b0, 1'b0, 1'b0);
    build_marker(128, 1'b1, 1'b0, 1'b1);
    build_extend(128 + SPAN + 40);
    build_send(0);
    wait_open_count(base + 1);
    rec_expect_shift[base] = 2;
    rec_known_hyp[base] = 0;
    rec_known_metric[base] = constant_metric(a * a + b * b);
    wait_results();
  endtask

  // each reset alone and together in mid-traffic, and an access in the first cycle after it
  task automatic test_reset_traffic();
    int base;
    bit [31:0] data;
    bit done;
    setup(6);

    // OCCURRENCES and REVISION while the next packet averages, then read through rst_n: a request raised
    // during the reset is served in the first cycle after it and finds OCCURRENCES cleared
    base = rec_count;
    build_packet(3, 1, 1'b0, 1'b1, 40);
    build_send(5);
    wait_results();
    build_packet(1, 2, 1'b1, 1'b1, 40, 1'b0, 1'b1);
    build_send(5);
    wait_open_count(base + 2);
    wait_cycles(100);
    if (occurrences != occurrences_of(base))
      fail("first result of the run not taken");
    reg_check(ADDR_OCCURRENCES, occurrences);
    reg_check(ADDR_REVISION, REVISION);
    wait_results();
    reg_check(ADDR_OCCURRENCES, occurrences_of(base + 1));
    fork
      core_reset();
      begin
        #(2.0 * cfg_period_ns);
        reg_check(ADDR_OCCURRENCES, 0);
        reg_check(ADDR_REVISION, REVISION);
      end
    join
    fork
      core_reset();
      begin
        #(2.0 * cfg_period_ns);
        reg_check(ADDR_REVISION, REVISION);
      end
    join
    check_registers();

    // rst_cfg_n keeps OCCURRENCES: a request raised as it ends reads the held counts
    base = rec_count;
    build_packet(2, 3, 1'b0, 1'b1, 40, 1'b1);
    build_send(5);
    wait_results();
    fork
      cfg_side_reset();
      begin
        #(1.0 * cfg_period_ns);
        reg_check(ADDR_OCCURRENCES, occurrences_of(base));
      end
    join
    fork
      cfg_side_reset();
      begin
        #(1.0 * cfg_period_ns);
        reg_check(ADDR_REVISION, REVISION);
      end
    join
    check_registers();

    // rst_n while a packet averages: the rest of the stream frames a new packet 0
    base = rec_count;
    build_occurrence(0, 1'b0, 1'b0, 1'b0);
    build_occurrence(128, 1'b0, 1'b1, 1'b0);
    build_occurrence(256, 1'b1, 1'b0, 1'b0);
    build_occurrence(384, 1'b1, 1'b1, 1'b0);
    build_occurrence(512, 1'b0, 1'b0, 1'b1);
    build_extend(512 + SPAN + 40);
    build_send(5);
    wait_open_count(base + 1);
    wait_cycles(150);
    core_reset();
    reg_check(ADDR_CONFIG, 4);
    wait_drained();
    wait_results();
    check_registers();

    // rst_n while one bank is searched and the other is full: no result at all
    base = rec_count;
    build_packet(1, 1, 1'b0, 1'b1, 40);
    build_packet(1, 1, 1'b1, 1'b1, 40);
    build_send(0);
    wait_close(base + 1);
    wait_drained();
    wait_cycles(1500);
    core_reset();
    reg_check(ADDR_RESULT_COUNT, 0);
    wait_cycles(2 * search_length);
    check_registers();

    // rst_cfg_n while a packet averages and while a write waits during the search
    reg_write(ADDR_CONFIG, 3);
    base = rec_count;
    build_packet(2, 2, 1'b1, 1'b1, 40, 1'b1);
    build_send(5);
    wait_open_count(base + 1);
    wait_cycles(60);
    cfg_side_reset();
    reg_check(ADDR_CONFIG, 3);
    wait_close(base);
    wait_cycles(300);
    fork
      cfg_transfer(1'b1, ADDR_CONFIG, 5, data, done);
      begin
        #(2.5 * cfg_period_ns);
        cfg_side_reset();
      end
    join
    reg_read(ADDR_CONFIG, data);
    if (data != 3 && data != 5)
      fail($sformatf("write cut by rst_cfg_n leaves CONFIG at %h", data));
    config_event(cycle, cycle, int'(data));
    rec_expect_shift[base] = 3;
    wait_results();
    check_registers();

    // both resets during a search
    build_packet(2, 1, 1'b0, 1'b1, 40);
    build_send(0);
    wait_drained();
    wait_cycles(1000);
    both_resets();
    reg_check(ADDR_CONFIG, 4);
    wait_cycles(search_length);
    check_registers();

    // markers in the first cycles after rst_n are ignored; from the eighth cycle words are taken
    core_reset(16.0, 1'b1);
    base = rec_count;
    build_packet(1, 1, 1'b0, 1'b1, 40);
    build_send(0);
    reg_check(ADDR_CONFIG, 4);
    wait_drained();
    poke_armed = 1'b0;
    wait_results();
    if (rec_count != base + 1 || rec_first[base] != traffic_from + 1)
      fail("packet after rst_n did not open on the eighth cycle");
    check_registers();

    // rst_n and rst_cfg_n for longer than the minimum, in another phase
    #(0.3 * period_ns);
    fork
      core_reset(23.0);
      cfg_side_reset(11.0);
    join
    check_registers();
  endtask

  // sustained stream: preambles of 16 Ga and 9 Gb occurrences every spacing cycles
  task automatic test_workload();
    int packets;
    int spacing;
    int base;
    int measured;
    int worst;
    int idle_count;
    longint start;
    setup(4);
    junk_idle = 1'b1;
    packets = 6;
    spacing = lanes == 16 ? 4160 : 8256;
    base = rec_count;
    start = cycle + 2;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    for (int p = 0; p < packets; p++) begin
      while (cycle < start + p * spacing)
        @(negedge clk);
      build_packet(16, 9, p % 2, 1'b1, 40, p >= 3);
      build_send(12);
    end
    wait_drained();
    wait_results();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    worst = 0;
    idle_count = 0;
    for (int r = base; r < rec_count; r++) begin
      bit feeder_idle;
      feeder_idle = 1'b1;
      for (int q = base; q < r; q++)
        if (rec_drop[q] < 0 && rec_result[q] > rec_close[r])
          feeder_idle = 1'b0;
      measured = rec_result[r] >= 0 ? int'(rec_result[r] - rec_close[r] + 1) : -1;
      $display("workload packet %0d: first marker %0d, length %0d, %s, search_cycles %0d, feeder %s at the close",
               rec_num[r], rec_first[r], rec_close[r] - rec_first[r], rec_drop[r] >= 0 ? "dropped" : "searched",
               measured, feeder_idle ? "idle" : "busy");
      if (rec_drop[r] < 0 && rec_result[r] >= 0 && feeder_idle) begin
        idle_count++;
        if (measured > worst)
          worst = measured;
      end
    end
    $display("workload: %0d packets, spacing %0d cycles, %0d drops, %0d results", rec_count - base, spacing,
             drop_count, result_count);
    if (drop_count != 0)
      fail("packets dropped at the specified spacing");
    if (idle_count == 0)
      fail("no packet closed with the feeder idle");
    else
      $display("FIGURE search_cycles %0d", worst);
    check_registers();
  endtask

  // random packets, spacing, round_shift and bubbles
  task automatic test_random();
    int packets;
    setup(rng.range(0, 10));
    junk_idle = rng.below(2);
    packets = 7;
    for (int p = 0; p < packets; p++) begin
      int ga;
      int gb;
      bit with_last;
      int mode;
      ga = rng.range(0, 3);
      gb = rng.range(ga == 0 ? 1 : 0, 3);
      with_last = rng.below(6) != 0;
      mode = rng.below(3);
      if (mode == 1)
        wait_banks(1);
      if (mode == 2)
        wait_results();
      if (rng.below(3) == 0)
        reg_write(ADDR_CONFIG, rng.below(16));
      build_packet(ga, gb, rng.below(2), with_last, with_last ? rng.range(2, 60) : 580, 1'b1);
      build_send(rng.range(0, 20));
      wait_drained();
    end
    wait_results();
    check_registers();
  endtask

  task automatic run_test();
    // these runs time their own transfers against the resets, so OCCURRENCES is read only where they check
    occ_watch = test_name != "regmap" && test_name != "cfg_reset" && test_name != "reset_traffic";
    case (test_name)
      "directed": test_directed();
      "cases": test_cases();
      "regmap": test_regmap();
      "cfg_reset": test_cfg_reset();
      "timeout": test_timeout();
      "backtoback": test_backtoback();
      "shift": test_shift();
      "markers": test_markers();
      "saturate": test_saturate();
      "reset_traffic": test_reset_traffic();
      "workload": test_workload();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
  endtask


  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("cases=%s", cases_dir));
    verbose = $test$plusargs("verbose");
    rng = new(seed);
    idle_rng = new(seed + 1000);
    cfg_rng = new(seed + 2000);
    watch_rng = new(seed + 3000);
    $display("test %s seed %0d clk %0.3f ns clk_cfg %0.3f ns", test_name, seed, period_ns, cfg_period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        // the stretch is taken as a half period starts, so that one set during a half period is not lost
        forever begin
          real half;
          half = cfg_period_ns / 2.0 + cfg_stretch_ns;
          if (cfg_stretch_ns != 0.0)
            cfg_stretches++;
          cfg_stretch_ns = 0.0;
          #(half);
          clk_cfg = ~clk_cfg;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog: the test did not finish");
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none
    initial_reset();
    run_test();
    finish_test();
  end

endmodule

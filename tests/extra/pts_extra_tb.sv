`timescale 1ns/1ps

module pts_extra_tb;

  localparam bit [7:0] ADDR_CONFIG = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_REVISION = 8'h0a;
  localparam bit [31:0] CONFIG_RESET = 32'd4;
  localparam bit [31:0] REVISION = 32'h0000_0101;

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
  string test_name = "pending_request";
  real period_ns = 1.0;
  real cfg_period_ns = 4.0;
  real cfg_phase_ns = 0.37;
  real cfg_stretch_ns = 0.0;
  real watchdog_us = 200.0;
  bit verbose = 1'b0;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t: %s", $time, message);
  endfunction

  // handshake monitor
  bit cfg_judged = 1'b0;
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;

  always @(negedge clk_cfg) begin
    if (cfg_judged && rst_cfg_n === 1'b1) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (cfg_ack === 1'b1 && previous_ack === 1'b1 && cfg_rdata !== previous_rdata)
        fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack high", previous_rdata, cfg_rdata));
      if (cfg_ack === 1'b0 && previous_ack === 1'b1 && cfg_req === 1'b1)
        fail("cfg_ack fell while cfg_req high");
    end
    previous_ack = cfg_ack;
    previous_rdata = cfg_rdata;
  end

  // register master, driven at the falling edge of clk_cfg
  task automatic raise_request(input bit we, input bit [7:0] addr, input bit [31:0] data);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
  endtask

  task automatic free_pins();
    cfg_we = 1'b0;
    cfg_addr = 8'hff;
    cfg_wdata = '1;
  endtask

  task automatic complete_request(output bit [31:0] rdata, output bit done);
    int n;
    done = 1'b0;
    rdata = '0;
    n = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      n++;
      if (n > 100) begin
        fail("no acknowledge");
        cfg_req = 1'b0;
        return;
      end
    end
    rdata = cfg_rdata;
    done = 1'b1;
    cfg_req = 1'b0;
    free_pins();
    n = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      n++;
      if (n > 100) begin
        fail("cfg_ack stays high after the request fell");
        return;
      end
    end
  endtask

  task automatic transfer(input bit we, input bit [7:0] addr, input bit [31:0] data, output bit [31:0] rdata);
    bit done;
    @(negedge clk_cfg);
    raise_request(we, addr, data);
    @(negedge clk_cfg);
    complete_request(rdata, done);
  endtask

  task automatic check_read(input bit [7:0] addr, input bit [31:0] expected);
    bit [31:0] data;
    transfer(1'b0, addr, '1, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  // one longer clk_cfg half period moves the phase between the clocks; two edges let it pass
  task automatic move_phase(real stretch_ns);
    cfg_stretch_ns = stretch_ns;
    repeat (2)
      @(negedge clk_cfg);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      begin
        #(20.0 * period_ns);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(10.0 * cfg_period_ns);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    repeat (2)
      @(negedge clk_cfg);
    cfg_judged = 1'b1;
    check_read(ADDR_REVISION, REVISION);
    check_read(ADDR_CONFIG, CONFIG_RESET);
  endtask

  // a request raised during rst_n finds the request synchronizer held clear, so after the release it waits
  // for the reset synchronizer (2 clk edges), the region's reset registers (2), the request synchronizer (2)
  // and the acknowledge level (1), then for the acknowledge synchronizer and cfg_ack (3 clk_cfg edges);
  // a reset register added for fan-out only makes it later
  task automatic test_pending_request();
    int trials;
    int phases;
    trials = 16;
    phases = 0;
    for (int trial = 0; trial < trials; trial++) begin
      bit we;
      bit [7:0] addr;
      bit [31:0] value;
      bit [31:0] expected;
      bit [31:0] rdata;
      bit done;
      real fifth;
      real seventh;
      real ack_time;
      real cfg_edges [$];
      int after;
      bit early_edge;

      we = trial % 2 == 0;
      addr = trial % 4 == 3 ? ADDR_REVISION : ADDR_CONFIG;
      value = 5 + trial % 6;
      expected = addr == ADDR_REVISION ? REVISION : CONFIG_RESET;
      move_phase(0.3);

      @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk_cfg);
      raise_request(we, addr, value);
      for (int n = 0; n < 24 + trial % 4; n++) begin
        @(negedge clk);
        if (cfg_ack !== 1'b0)
          fail("cfg_ack rose while the core is in reset");
      end
      rst_n = 1'b1;

      fifth = 0.0;
      seventh = 0.0;
      ack_time = -1.0;
      cfg_edges.delete();
      fork
        begin
          repeat (5)
            @(posedge clk);
          fifth = $realtime;
          repeat (2)
            @(posedge clk);
          seventh = $realtime;
        end
        begin
          for (int n = 0; n < 40 && ack_time < 0.0; n++) begin
            @(posedge clk_cfg);
            cfg_edges.push_back($realtime);
            #0.01;
            if (cfg_ack === 1'b1)
              ack_time = cfg_edges[$];
          end
        end
      join

      after = 0;
      early_edge = 1'b0;
      foreach (cfg_edges[e]) begin
        if (cfg_edges[e] >= seventh - 0.001 && cfg_edges[e] <= ack_time + 0.001)
          after++;
        if (cfg_edges[e] > fifth + 0.001 && cfg_edges[e] < seventh - 0.001)
          early_edge = 1'b1;
      end
      if (early_edge)
        phases++;
      if (verbose)
        $display("trial %0d: fifth clk edge at %0.3f ns, seventh at %0.3f ns, cfg_ack at %0.3f ns, %0d clk_cfg edges from the seventh",
                 trial, fifth, seventh, ack_time, after);
      if (ack_time < 0.0) begin
        fail($sformatf("trial %0d: request pending across rst_n not acknowledged", trial));
      end else if (after < 3) begin
        fail($sformatf("trial %0d: cfg_ack rose at %0.3f ns, %0d clk_cfg edges after the seventh clk edge since rst_n rose (%0.3f ns), not 3",
                       trial, ack_time, after, seventh));
      end

      complete_request(rdata, done);
      if (done && rdata !== expected)
        fail($sformatf("trial %0d: %s of %h pending across rst_n returns %h, expected the reset value %h", trial,
                       we ? "write" : "read", addr, rdata, expected));
      if (we)
        check_read(ADDR_CONFIG, value);
    end
    $display("pending_request: %0d trials, %0d with a clk_cfg edge between the fifth and seventh clk edge", trials,
             phases);
    if (phases == 0)
      fail("no trial put a clk_cfg edge where an early acknowledge would show");
  endtask

  // a write waiting on rst_n is cancelled by rst_cfg_n, and the master drops cfg_req with other data on the
  // pins; rst_n rises at a range of times around the fall of the request level, so the core takes the write
  // in some steps and not in others, and it must carry the original data when it does
  task automatic test_cancelled_write();
    int steps;
    int performed;
    int skipped;
    bit [31:0] original;
    bit [31:0] other;
    steps = 33;
    performed = 0;
    skipped = 0;
    original = 32'd7;
    other = 32'd9;
    for (int step = 0; step < steps; step++) begin
      real lead;
      bit [31:0] data;
      lead = 1.0 + 0.25 * step;
      move_phase(0.3);

      @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk_cfg);
      raise_request(1'b1, ADDR_CONFIG, original);
      fork
        begin
          // the request level falls at the rising edge after the seventh falling edge from here
          #(7.5 * cfg_period_ns - lead);
          rst_n = 1'b1;
        end
        begin
          repeat (7)
            @(negedge clk_cfg);
          rst_cfg_n = 1'b0;
          cfg_req = 1'b0;
          cfg_wdata = other;
          if (step % 2 == 1)
            cfg_addr = ADDR_STATUS;
          repeat (8)
            @(negedge clk_cfg);
          rst_cfg_n = 1'b1;
          @(negedge clk_cfg);
          if (cfg_ack !== 1'b0 || cfg_rdata !== '0)
            fail("cfg_ack or cfg_rdata not 0 in the first clk_cfg cycle after rst_cfg_n");
        end
      join
      free_pins();

      transfer(1'b0, ADDR_CONFIG, '1, data);
      if (verbose)
        $display("step %0d: rst_n rises %0.2f ns before the request level falls, CONFIG %0d", step, lead, data);
      if (data == original)
        performed++;
      else if (data == CONFIG_RESET)
        skipped++;
      else
        fail($sformatf("step %0d: cancelled write of %0d leaves CONFIG at %0d (rst_n %0.2f ns before the request fell)",
                       step, original, data, lead));
    end
    $display("cancelled_write: %0d steps, write performed in %0d, not performed in %0d", steps, performed, skipped);
    if (performed == 0 || skipped == 0)
      fail("the sweep did not reach both outcomes of the cancelled write");
  endtask

  // cases written by model/make_extra_cases.py, replayed from rst_n and judged at the result pins and registers
  localparam int CASE_LINES = 16384;
  localparam int CASE_RECORD = 21;
  localparam bit [7:0] ADDR_PKT_COUNT = 8'h03;
  localparam bit [7:0] ADDR_LAST_RESULT = 8'h08;
  localparam bit [7:0] ADDR_OCCURRENCES = 8'h09;

  logic [39:0] case_stream [CASE_LINES];
  logic [31:0] case_exp [256];
  bit collecting = 1'b0;
  int result_pkt [$];
  int result_hyp [$];
  int result_metric [$];
  int drop_pkt [$];

  always @(negedge clk) begin
    if (collecting) begin
      if ($isunknown({res_valid, res_drop}))
        fail("res_valid or res_drop unknown");
      if (res_valid === 1'b1) begin
        result_pkt.push_back(int'(res_pkt));
        result_hyp.push_back(int'(res_hyp));
        result_metric.push_back(int'(res_metric));
      end
      if (res_drop === 1'b1)
        drop_pkt.push_back(int'(res_drop_pkt));
    end
  end

  task automatic drive_line(logic [39:0] line);
    smp_data = line[31:0];
    smp_valid = line[32];
    mrk_valid = line[33];
    mrk_gb = line[34];
    mrk_neg = line[35];
    mrk_odd = line[36];
    mrk_last = line[37];
  endtask

  task automatic replay_case(string name);
    int lines;
    int results;
    int drops;
    int waited;
    bit [31:0] data;
    string summary;
    foreach (case_exp[n])
      case_exp[n] = 32'hdead_beef;
    $readmemh({"tests/cases/", name, ".exp"}, case_exp);
    $readmemh({"tests/cases/", name, ".stream"}, case_stream);
    lines = int'(case_exp[1]);
    results = int'(case_exp[6]);
    drops = int'(case_exp[3]);
    if ($isunknown(case_exp[1]) || lines <= 0 || lines > CASE_LINES) begin
      fail({"case ", name, " cannot be read"});
      return;
    end

    transfer(1'b1, ADDR_CONFIG, case_exp[0], data);
    check_read(ADDR_CONFIG, case_exp[0]);
    result_pkt.delete();
    result_hyp.delete();
    result_metric.delete();
    drop_pkt.delete();
    collecting = 1'b1;
    for (int n = 0; n < lines; n++) begin
      @(negedge clk);
      drive_line(case_stream[n]);
    end
    @(negedge clk);
    drive_line('0);

    // two searches' length is enough for the last result, and a while longer shows any extra one
    waited = 0;
    while (result_pkt.size() < results && waited < 2 * 4400) begin
      @(negedge clk);
      waited++;
    end
    repeat (400)
      @(negedge clk);
    collecting = 1'b0;

    if (result_pkt.size() != results)
      fail($sformatf("case %s: %0d results, expected %0d", name, result_pkt.size(), results));
    for (int k = 0; k < results && k < result_pkt.size(); k++) begin
      int base;
      base = 7 + CASE_RECORD * k;
      if (result_pkt[k] != int'(case_exp[base]) || result_hyp[k] != int'(case_exp[base + 1]) ||
          result_metric[k] != int'(case_exp[base + 2]))
        fail($sformatf("case %s result %0d: pkt %0d hyp %0d metric %0d, expected pkt %0d hyp %0d metric %0d", name, k,
                       result_pkt[k], result_hyp[k], result_metric[k], case_exp[base], case_exp[base + 1],
                       case_exp[base + 2]));
    end
    if (drop_pkt.size() != drops)
      fail($sformatf("case %s: %0d drops, expected %0d", name, drop_pkt.size(), drops));
    for (int d = 0; d < drops && d < drop_pkt.size(); d++)
      if (drop_pkt[d] != int'(case_exp[7 + CASE_RECORD * results + d]))
        fail($sformatf("case %s: drop %0d of packet %0d, expected %0d", name, d, drop_pkt[d],
                       case_exp[7 + CASE_RECORD * results + d]));

    // counters, and the last result in LAST_RESULT and OCCURRENCES
    for (int a = 0; a < 5; a++)
      check_read(ADDR_PKT_COUNT + 8'(a), case_exp[2 + a]);
    if (results > 0) begin
      int base;
      base = 7 + CASE_RECORD * (results - 1);
      check_read(ADDR_LAST_RESULT, {1'b0, case_exp[base][7:0], case_exp[base + 1][3:0], case_exp[base + 2][18:0]});
      check_read(ADDR_OCCURRENCES, {8'h00, case_exp[base][7:0], case_exp[base + 4][7:0], case_exp[base + 3][7:0]});
    end
    summary = "";
    foreach (result_metric[k])
      summary = {summary, $sformatf(" %0d", result_metric[k])};
    $display("%s: %0d results of %0d, metrics%s", test_name, result_pkt.size(), results, summary);
  endtask

  task automatic run_test();
    case (test_name)
      "pending_request": test_pending_request();
      "cancelled_write": test_cancelled_write();
      "tree_carry": replay_case("extra_tree_carry");
      "turning_spans": replay_case("extra_turning_spans");
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    verbose = $test$plusargs("verbose");
    $display("test %s clk %0.3f ns clk_cfg %0.3f ns", test_name, period_ns, cfg_period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever begin
          real half;
          half = cfg_period_ns / 2.0 + cfg_stretch_ns;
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
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module pts_extra_tb;

  localparam bit [7:0] ADDR_CONFIG = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_REVISION = 8'h0a;
  localparam bit [31:0] CONFIG_RESET = 32'd4;
  localparam bit [31:0] REVISION = 32'h0000_0102;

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
  bit request_open = 1'b0;
  int request_acks = 0;
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;

  always @(negedge clk_cfg) begin
    if (cfg_judged && rst_cfg_n === 1'b1) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (cfg_ack === 1'b1 && previous_ack === 1'b0) begin
        if (!request_open)
          fail("cfg_ack rose with no request open");
        else if (request_acks != 0)
          fail("second acknowledge for one request");
        request_acks++;
      end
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
    request_open = 1'b1;
    request_acks = 0;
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
    request_open = 1'b0;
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
          request_open = 1'b0;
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

  // clock rises, for the phase between the clocks
  longint clk_rises = 0;
  real clk_rise = 0.0;
  real clk_period_seen = 0.0;
  real cfg_rise = 0.0;

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise;
    clk_rise = $realtime;
    clk_rises++;
  end

  always @(posedge clk_cfg)
    cfg_rise = $realtime;

  function automatic real wrap(real value, real range);
    return value - range * $floor(value / range);
  endfunction

  function automatic bit near_phase(real time_ns, real phase_ns);
    real error;
    error = wrap(time_ns - clk_rise - phase_ns + clk_period_seen / 2.0, clk_period_seen) - clk_period_seen / 2.0;
    return error > -0.002 && error < 0.002;
  endfunction

  // rst_n, rst_cfg_n and both at their minimum length against a read and a write of CONFIG. clk_cfg is
  // stretched so that the edge which registers the request level comes at four points of the clk cycle, and
  // the next one by a further quarter or three quarters of a clk cycle, so that the acknowledge crosses at a
  // phase of its own. The reset falls in every clk cycle (rst_cfg_n alone: every clk_cfg cycle) from two
  // clk_cfg cycles before the request level to the end of the transfer. The access comes at the third clk rise after the request level
  // is registered, and the core reset acts at the port from the third to the fifth clk rise after the pin
  // falls, so the outcome is fixed where these cannot meet and free in the two clk cycles between.
  localparam int PHASE_STEPS = 4;
  localparam int LEAD_CYCLES = 3;

  task automatic test_cfg_reset_phase();
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] other_value;
    bit [31:0] config_value;
    int outcomes [3][2][4];
    int trials;
    int moves;
    string kind_name [3];
    string access_name [2];
    old_value = 32'd5;
    new_value = 32'd10;
    other_value = 32'd9;
    config_value = CONFIG_RESET;
    kind_name = '{"rst_n", "rst_cfg_n", "both resets"};
    access_name = '{"read", "write"};
    foreach (outcomes[k, w, o])
      outcomes[k][w][o] = 0;
    trials = 0;
    moves = 0;

    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int phase = 0; phase < 2 * PHASE_STEPS; phase++) begin
          int steps;
          steps = kind == 1 ? 10 : int'($ceil(10.0 * cfg_period_ns / period_ns));
          for (int step = 0; step < steps; step++) begin
            bit [31:0] data;
            bit [31:0] rdata;
            bit [31:0] after;
            bit [31:0] reset_value;
            real start;
            real target;
            real stretch;
            real drift;
            real level_time;
            real reset_time;
            longint level_rises;
            longint reset_rises;
            bit held;
            bit done;
            bit cut;
            bit access_first;
            bit reset_first;
            string name;

            if (config_value != old_value)
              transfer(1'b1, ADDR_CONFIG, old_value, data);

            // the rise LEAD_CYCLES clk_cfg cycles from here registers the request level
            @(posedge clk_cfg);
            start = $realtime;
            target = (phase % PHASE_STEPS + 0.5) * clk_period_seen / PHASE_STEPS;
            drift = (phase / PHASE_STEPS == 0 ? 0.25 : 0.75) * clk_period_seen;
            stretch = wrap(target - (start + LEAD_CYCLES * cfg_period_ns - clk_rise), clk_period_seen);
            cfg_stretch_ns = stretch;
            level_time = start + LEAD_CYCLES * cfg_period_ns + stretch;
            if (kind == 1)
              reset_time = level_time + (step - 1) * cfg_period_ns - cfg_period_ns / 4.0;
            else
              reset_time = level_time - 2.0 * cfg_period_ns + step * clk_period_seen;
            level_rises = 0;
            reset_rises = 0;
            held = 1'b0;
            done = 1'b0;
            cut = 1'b0;
            rdata = '0;

            fork
              begin
                repeat (LEAD_CYCLES - 1)
                  @(posedge clk_cfg);
                @(negedge clk_cfg);
                while (kind != 0 && rst_cfg_n !== 1'b1) begin
                  held = 1'b1;
                  @(negedge clk_cfg);
                end
                if (cfg_ack !== 1'b0)
                  fail("cfg_ack high before the request");
                raise_request(write[0], ADDR_CONFIG, new_value);
                for (int n = 0; !cut && cfg_ack !== 1'b1; n++) begin
                  @(negedge clk_cfg);
                  if (n > 100) begin
                    fail("no acknowledge");
                    break;
                  end
                end
                if (!cut && cfg_ack === 1'b1) begin
                  done = 1'b1;
                  rdata = cfg_rdata;
                  cfg_req = 1'b0;
                  free_pins();
                  for (int n = 0; !cut && cfg_ack !== 1'b0; n++) begin
                    @(negedge clk_cfg);
                    if (n > 100) begin
                      fail("cfg_ack stays high after the request fell");
                      break;
                    end
                  end
                  request_open = 1'b0;
                end
              end

              begin
                real level_seen;
                repeat (LEAD_CYCLES)
                  @(posedge clk_cfg);
                level_rises = clk_rises;
                level_seen = $realtime;
                cfg_stretch_ns = drift;
                @(posedge clk_cfg);
                if (level_seen < level_time - 0.002 || level_seen > level_time + 0.002 ||
                    $realtime < level_time + cfg_period_ns + drift - 0.002 ||
                    $realtime > level_time + cfg_period_ns + drift + 0.002)
                  fail($sformatf("clk_cfg rose at %0.3f and %0.3f ns, expected %0.3f and %0.3f ns", level_seen, $realtime,
                                 level_time, level_time + cfg_period_ns + drift));
                else if (!near_phase($realtime, wrap(target + cfg_period_ns + drift, clk_period_seen)))
                  fail($sformatf("clk_cfg rose %0.3f ns after clk", $realtime - clk_rise));
                else
                  moves++;
              end

              begin
                real into;
                #(reset_time - $realtime);
                if (kind != 1)
                  @(negedge clk);
                reset_time = $realtime;
                reset_rises = clk_rises;
                into = $realtime - cfg_rise;
                if (kind != 1)
                  rst_n = 1'b0;
                if (kind != 0) begin
                  rst_cfg_n = 1'b0;
                  if (request_open) begin
                    cut = !done;
                    cfg_req = 1'b0;
                    cfg_wdata = other_value;
                    request_open = 1'b0;
                  end
                end
                fork
                  if (kind != 1) begin
                    #(16.0 * clk_period_seen);
                    rst_n = 1'b1;
                  end
                  // eight whole clk_cfg cycles, one of which may be stretched
                  if (kind != 0) begin
                    repeat (8)
                      @(posedge clk_cfg);
                    #(into);
                    rst_cfg_n = 1'b1;
                    @(negedge clk_cfg);
                    if (cfg_ack !== 1'b0 || cfg_rdata !== '0)
                      fail("cfg_ack or cfg_rdata not 0 in the first clk_cfg cycle after rst_cfg_n");
                  end
                join
              end
            join
            free_pins();
            repeat (2)
              @(negedge clk_cfg);
            transfer(1'b0, ADDR_CONFIG, '1, after);
            config_value = after;
            trials++;

            // outcome against the request's own timing
            access_first = reset_rises >= level_rises;
            reset_first = reset_rises + 3 <= level_rises;
            reset_value = kind == 1 ? old_value : CONFIG_RESET;
            name = $sformatf("%s, %s, clk_cfg %0.3f ns after clk, then %0.3f ns later, reset %0.3f ns from the request level",
                             kind_name[kind], access_name[write], target, drift, reset_time - level_time);
            if (verbose)
              $display("%s: held %0d done %0d cut %0d rdata %0h CONFIG %0h", name, held, done, cut, rdata, after);
            if (kind == 0) begin
              if (!done)
                fail({name, ": transfer lost"});
              else if (rdata != old_value && rdata != CONFIG_RESET)
                fail($sformatf("%s: cfg_rdata %0h", name, rdata));
              else if (access_first && rdata != old_value)
                fail($sformatf("%s: access before the reset gives %0h, not the value before it", name, rdata));
              else if (reset_first && rdata != CONFIG_RESET)
                fail($sformatf("%s: access after the reset gives %0h, not the reset value", name, rdata));
              else if (!write && after != CONFIG_RESET)
                fail($sformatf("%s: CONFIG %0h after the reset", name, after));
              else if (write && rdata == old_value && after != CONFIG_RESET)
                fail($sformatf("%s: write performed before the reset survives it (CONFIG %0h)", name, after));
              else if (write && rdata == CONFIG_RESET && after != new_value)
                fail($sformatf("%s: write performed after the reset lost (CONFIG %0h)", name, after));
              outcomes[kind][write][rdata == old_value ? 0 : 1]++;
            end else if (held) begin
              if (!done)
                fail({name, ": request raised after the reset not served"});
              else if (rdata != reset_value)
                fail($sformatf("%s, request raised after the reset: cfg_rdata %0h", name, rdata));
              else if (after != (write ? new_value : reset_value))
                fail($sformatf("%s, request raised after the reset: CONFIG %0h", name, after));
              outcomes[kind][write][3]++;
            end else if (done) begin
              if (rdata != old_value)
                fail($sformatf("%s, acknowledged before the reset: cfg_rdata %0h", name, rdata));
              else if (after != (write && kind == 1 ? new_value : reset_value))
                fail($sformatf("%s, acknowledged before the reset: CONFIG %0h", name, after));
              outcomes[kind][write][2]++;
            end else begin
              if (!cut)
                fail({name, ": request neither acknowledged nor cut"});
              else if (!write && after != reset_value)
                fail($sformatf("%s, cut: CONFIG %0h", name, after));
              else if (write && after != new_value && after != reset_value)
                fail($sformatf("%s, cut: CONFIG %0h, neither the written nor the reset value", name, after));
              else if (write && reset_time < level_time && after != reset_value)
                fail($sformatf("%s, cut before the request level rose: write performed (CONFIG %0h)", name, after));
              else if (write && kind == 1 && reset_time >= level_time && after != new_value)
                fail($sformatf("%s, cut after the request level rose: write lost (CONFIG %0h)", name, after));
              else if (write && kind == 2 && access_first && after != reset_value)
                fail($sformatf("%s, cut after the access: write performed again after rst_n (CONFIG %0h)", name, after));
              outcomes[kind][write][after == new_value ? 1 : 0]++;
            end
          end
        end

    $display("cfg_reset_phase: %0d trials, clk_cfg moved to the chosen phases in %0d, %0.1f us", trials, moves,
             $realtime / 1000.0);
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        if (kind == 0)
          $display("%s %s: performed before the reset %0d, after it %0d", kind_name[kind], access_name[write],
                   outcomes[kind][write][0], outcomes[kind][write][1]);
        else
          $display("%s %s: cut %0d (CONFIG new %0d), acknowledged before %0d, raised after %0d", kind_name[kind],
                   access_name[write], outcomes[kind][write][0] + outcomes[kind][write][1], outcomes[kind][write][1],
                   outcomes[kind][write][2], outcomes[kind][write][3]);
    if (moves != trials)
      fail("clk_cfg phase not moved in every trial");
    for (int write = 0; write < 2; write++)
      if (outcomes[0][write][0] == 0 || outcomes[0][write][1] == 0)
        fail("rst_n sweep did not reach both sides of the access");
    if (outcomes[1][1][0] == 0 || outcomes[1][1][1] == 0)
      fail("rst_cfg_n sweep did not reach both outcomes of a cut write");
  endtask

  // cases written by model/make_extra_cases.py, replayed from rst_n and judged at the result pins and registers
  localparam int CASE_LINES = 65536;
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
      "cfg_reset_phase": test_cfg_reset_phase();
      "tree_carry": replay_case("extra_tree_carry");
      "turning_spans": replay_case("extra_turning_spans");
      "negative_saturation": replay_case("extra_negative_saturation");
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name == "cfg_reset_phase")
      watchdog_us = 1500.0;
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

module tile_tb #(
  parameter int LANES = 16
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 1 << 18;
  localparam int PASSES = (LANES < 16) ? 2 : 1;

  typedef struct packed {
    logic        valid;
    logic [1:0]  tag;
    logic [11:0] data;
  } operand_t;

  // clock, reset and stimulus
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] bc_data = '0;
  logic [1:0]  bc_tag = '0;
  logic        bc_valid = 1'b0;
  logic        bc_first = 1'b0;
  logic        bc_last = 1'b0;
  logic        bc_pass = 1'b0;
  operand_t    head = '0;

  always #0.5 clk = ~clk;

  int position = 0;
  int seed = 1;
  int unsigned random_state;

  // two tiles in chain order
  logic [2:0]  index_a;
  logic [2:0]  index_b;
  logic [3:0]  scan_out_a;
  logic [3:0]  scan_out_b;
  logic [11:0] link_data;
  logic [1:0]  link_tag;
  logic        link_valid;
  logic [11:0] tail_data;
  logic [1:0]  tail_tag;
  logic        tail_valid;
  logic        psum_valid [2];
  logic [15:0] psum_data [2];

  assign index_a = position[2:0];
  assign index_b = index_a + 3'd1;

  pts_tile #(
    .LANES (LANES)
  ) u_tile_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_index      (index_a),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out_a),
    .bc_data         (bc_data),
    .bc_tag          (bc_tag),
    .bc_valid        (bc_valid),
    .bc_first        (bc_first),
    .bc_last         (bc_last),
    .bc_pass         (bc_pass),
    .chain_in_data   (head.data),
    .chain_in_tag    (head.tag),
    .chain_in_valid  (head.valid),
    .chain_out_data  (link_data),
    .chain_out_tag   (link_tag),
    .chain_out_valid (link_valid),
    .psum_valid      (psum_valid[0]),
    .psum_data       (psum_data[0])
  );

  pts_tile #(
    .LANES (LANES)
  ) u_tile_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_index      (index_b),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out_b),
    .bc_data         (bc_data),
    .bc_tag          (bc_tag),
    .bc_valid        (bc_valid),
    .bc_first        (bc_first),
    .bc_last         (bc_last),
    .bc_pass         (bc_pass),
    .chain_in_data   (link_data),
    .chain_in_tag    (link_tag),
    .chain_in_valid  (link_valid),
    .chain_out_data  (tail_data),
    .chain_out_tag   (tail_tag),
    .chain_out_valid (tail_valid),
    .psum_valid      (psum_valid[1]),
    .psum_data       (psum_data[1])
  );

  // lane probes
  logic [19:0] probe_acc_i [2][LANES];
  logic [19:0] probe_acc_q [2][LANES];
  logic [11:0] probe_magnitude [2][LANES];

  for (genvar j = 0; j < LANES; j++) begin : probe
    assign probe_acc_i[0][j] = u_tile_a.lane[j].u_lane.accumulator_i;
    assign probe_acc_q[0][j] = u_tile_a.lane[j].u_lane.accumulator_q;
    assign probe_magnitude[0][j] = u_tile_a.lane[j].u_lane.magnitude;
    assign probe_acc_i[1][j] = u_tile_b.lane[j].u_lane.accumulator_i;
    assign probe_acc_q[1][j] = u_tile_b.lane[j].u_lane.accumulator_q;
    assign probe_magnitude[1][j] = u_tile_b.lane[j].u_lane.magnitude;
  end

  // spans of the current case, operands in -32..31
  int span_i [2][144];
  int span_q [2][144];

  // expected results of the pass in flight
  int       cycle = 0;
  int       history_start = 0;
  operand_t history [DEPTH];
  int       run_start [DEPTH];
  bit       checking = 1'b0;
  bit       pending = 1'b0;
  int       pending_cycle = 0;
  int       pending_hypothesis = 0;
  int       pending_pass = 0;
  int       expect_acc_i [2][LANES];
  int       expect_acc_q [2][LANES];
  bit       expect_summed [2][LANES];
  int       expect_magnitude [2][LANES];
  int       expect_psum [2];
  int       checks = 0;
  int       errors = 0;
  int       results = 0;
  int       nonzero = 0;
  bit       ends [DEPTH];
  int       last_reset = 0;
  int       gated [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_operand();
    return int'(next_random() % 64) - 32;
  endfunction

  function automatic operand_t idle_word();
    operand_t word;
    word.valid = 1'b0;
    word.tag = 2'(next_random());
    word.data = 12'(next_random());
    return word;
  endfunction

  function automatic operand_t stream_word(int hypothesis, int pass, int t);
    operand_t word;
    int       window;
    int       sample;
    window = t / 128;
    sample = hypothesis + t % 128;
    word.valid = 1'b1;
    word.tag = {pass[0], window[0]};
    word.data = {6'(span_q[window][sample]), 6'(span_i[window][sample])};
    return word;
  endfunction

  function automatic operand_t delayed_word(int at);
    if (at < history_start)
      return '0;
    return history[at % DEPTH];
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  // reference arithmetic
  function automatic int sign_extend20(int value);
    logic [19:0] bits;
    bits = value[19:0];
    return int'(signed'(bits));
  endfunction

  function automatic int round12(int sum);
    int size;
    int rounded;
    size = (sum < 0) ? -sum : sum;
    rounded = (size + 128) / 256;
    if (sum < 0)
      rounded = -rounded;
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return rounded;
  endfunction

  function automatic int integer_root(int value);
    int root;
    root = 0;
    for (int b = 11; b >= 0; b--) begin
      if ((root + (1 << b)) * (root + (1 << b)) <= value)
        root = root + (1 << b);
    end
    return root;
  endfunction

  function automatic void expect_pass(int hypothesis, int pass);
    for (int tile = 0; tile < 2; tile++) begin
      expect_psum[tile] = 0;
      for (int j = 0; j < LANES; j++) begin
        int lag;
        int sum_i;
        int sum_q;
        int x_i;
        int x_q;
        bit masked;
        lag = pass * 8 * LANES + (position + tile) * LANES + j;
        sum_i = 0;
        sum_q = 0;
        for (int window = 0; window < 2; window++) begin
          for (int t = lag; t < 128; t++) begin
            int b_i;
            int b_q;
            int c_i;
            int c_q;
            b_i = span_i[window][hypothesis + t];
            b_q = span_q[window][hypothesis + t];
            c_i = span_i[window][hypothesis + t - lag];
            c_q = span_q[window][hypothesis + t - lag];
            sum_i = sum_i + b_i * c_i + b_q * c_q;
            sum_q = sum_q + b_q * c_i - b_i * c_q;
          end
        end
        expect_acc_i[tile][j] = sign_extend20(sum_i);
        expect_acc_q[tile][j] = sign_extend20(sum_q);
        x_i = round12(expect_acc_i[tile][j]);
        x_q = round12(expect_acc_q[tile][j]);
        masked = (pass == 0 && lag == 0) || (pass == 1 && lag > 127);
        // at 16 lanes the lag-0 lane is masked in every hypothesis, and its accumulator stays unclocked
        expect_summed[tile][j] = !(LANES == 16 && lag == 0);
        expect_magnitude[tile][j] = masked ? 0 : integer_root(x_i * x_i + x_q * x_q);
        expect_psum[tile] = expect_psum[tile] + expect_magnitude[tile][j];
      end
    end
  endfunction

  // one cycle of stimulus, changed just after the edge: broadcast word, chain head word of this cycle, reset level
  task automatic drive(operand_t word, bit first, bit last, bit pass, operand_t chain_word, bit reset_level);
    int now;
    @(posedge clk);
    #100ps;
    now = cycle;
    rst_n = ~reset_level;
    bc_data = word.data;
    bc_tag = word.tag;
    bc_valid = word.valid;
    bc_first = first;
    bc_last = last;
    bc_pass = pass;
    history[now % DEPTH] = chain_word;
    ends[now % DEPTH] = word.valid && last && !reset_level;
    if (reset_level)
      last_reset = now;
    if (!word.valid || reset_level)
      run_start[now % DEPTH] = -1;
    else if (run_start[(now - 1) % DEPTH] < 0)
      run_start[now % DEPTH] = now;
    else
      run_start[now % DEPTH] = run_start[(now - 1) % DEPTH];
    head = delayed_word(now - 1 - position * LANES);
  endtask

  task automatic idle(int cycles);
    for (int n = 0; n < cycles; n++)
      drive(idle_word(), 1'b0, 1'b0, 1'b0, idle_word(), 1'b0);
  endtask

  task automatic reset_tiles(int cycles);
    for (int n = 0; n < cycles; n++)
      drive(idle_word(), 1'b0, 1'b0, 1'b0, idle_word(), 1'b1);
    history_start = cycle + 1;
  endtask

  task automatic send_pass(int hypothesis, int pass);
    for (int t = 0; t < 256; t++) begin
      operand_t chain_word;
      if (pass == 0)
        chain_word = stream_word(hypothesis, 0, t);
      else if (t >= 8 * LANES)
        chain_word = stream_word(hypothesis, 1, t - 8 * LANES);
      else
        chain_word = idle_word();
      drive(stream_word(hypothesis, pass, t), t == 0, t == 255, pass[0], chain_word, 1'b0);
    end
    if (pending)
      fail("pass ended while another was still in flight");
    expect_pass(hypothesis, pass);
    pending = 1'b1;
    pending_cycle = cycle;
    pending_hypothesis = hypothesis;
    pending_pass = pass;
  endtask

  task automatic search(int first_hypothesis, int last_hypothesis, int step);
    for (int h = first_hypothesis; h <= last_hypothesis; h += step) begin
      for (int p = 0; p < PASSES; p++)
        send_pass(h, p);
    end
  endtask

  // cases
  task automatic clear_spans();
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 144; s++) begin
        span_i[w][s] = 0;
        span_q[w][s] = 0;
      end
    end
  endtask

  task automatic load_impulses(int distance);
    clear_spans();
    span_i[0][5] = 31;
    span_q[0][5] = -17;
    span_i[0][5 + distance] = -32;
    span_q[0][5 + distance] = 23;
    span_i[1][9] = -25;
    span_q[1][9] = 31;
    span_i[1][9 + distance] = 30;
    span_q[1][9 + distance] = -32;
  endtask

  task automatic load_constant(int value_i, int value_q);
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 144; s++) begin
        span_i[w][s] = value_i;
        span_q[w][s] = value_q;
      end
    end
  endtask

  task automatic load_random();
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 144; s++) begin
        span_i[w][s] = random_operand();
        span_q[w][s] = random_operand();
      end
    end
  endtask

  // checks at fixed distances from the last operand at the ports
  always @(negedge clk) begin
    if (checking) begin
      if (pending && cycle == pending_cycle + 4) begin
        for (int tile = 0; tile < 2; tile++) begin
          for (int j = 0; j < LANES; j++) begin
            checks++;
            if (expect_summed[tile][j]
                && (probe_acc_i[tile][j] !== 20'(expect_acc_i[tile][j]) || probe_acc_q[tile][j] !== 20'(expect_acc_q[tile][j])))
              fail($sformatf("h %0d pass %0d tile %0d lane %0d: sum (%0d, %0d), expected (%0d, %0d)", pending_hypothesis, pending_pass, position + tile, j, $signed(probe_acc_i[tile][j]), $signed(probe_acc_q[tile][j]), expect_acc_i[tile][j], expect_acc_q[tile][j]));
          end
        end
      end
      if (pending && cycle == pending_cycle + 11) begin
        for (int tile = 0; tile < 2; tile++) begin
          for (int j = 0; j < LANES; j++) begin
            checks++;
            if (expect_magnitude[tile][j] != 0)
              nonzero++;
            if (probe_magnitude[tile][j] !== 12'(expect_magnitude[tile][j]))
              fail($sformatf("h %0d pass %0d tile %0d lane %0d: magnitude %0d, expected %0d", pending_hypothesis, pending_pass, position + tile, j, probe_magnitude[tile][j], expect_magnitude[tile][j]));
          end
        end
      end
      for (int tile = 0; tile < 2; tile++) begin
        if (pending && cycle == pending_cycle + 15) begin
          checks++;
          if (psum_valid[tile] !== 1'b1 || psum_data[tile] !== 16'(expect_psum[tile]))
            fail($sformatf("h %0d pass %0d tile %0d: psum %b %0d, expected 1 %0d", pending_hypothesis, pending_pass, position + tile, psum_valid[tile], psum_data[tile], expect_psum[tile]));
        end else if (psum_valid[tile] !== 1'b0) begin
          fail($sformatf("tile %0d: psum_valid %b outside a result", position + tile, psum_valid[tile]));
        end
      end
      if (pending && cycle == pending_cycle + 15) begin
        pending = 1'b0;
        results++;
      end
      // the chain only moves while operands stream, so compare words that entered during the current run
      if (delayed_word(cycle - 1 - (position + 2) * LANES).valid && run_start[(cycle - 2) % DEPTH] >= 0 && cycle - 1 - (position + 2) * LANES >= run_start[(cycle - 2) % DEPTH]) begin
        checks++;
        if ({tail_valid, tail_tag, tail_data} !== delayed_word(cycle - 1 - (position + 2) * LANES))
          fail("chain output out of step");
      end
    end
  end

  int distances [7];

  // each group's matches and sum start just before a clock edge, and the matches of the last mac edge
  logic [3:0] group_match_a;
  logic [3:0] group_match_b;
  logic [3:0] group_start_a;
  logic [3:0] group_start_b;
  logic [3:0] group_live_a = '0;
  logic [3:0] group_live_b = '0;

  always @(negedge clk) begin
    group_match_a = '0;
    group_match_b = '0;
    for (int j = 0; j < LANES; j++) begin
      group_match_a[j / 4] = group_match_a[j / 4] | u_tile_a.lane_match[j];
      group_match_b[j / 4] = group_match_b[j / 4] | u_tile_b.lane_match[j];
    end
    group_start_a = 4'(u_tile_a.sum_first);
    group_start_b = 4'(u_tile_b.sum_first);
  end

  // clock gates: the MAC clock runs for three cycles after each operand, post-processing from 4 to 14 cycles after a last one
  always @(posedge clk) begin
    bit mac_expected;
    bit post_expected;
    #250ps;
    if (checking && cycle > last_reset + 16) begin
      mac_expected = 1'b0;
      post_expected = 1'b0;
      for (int k = 2; k <= 4; k++)
        mac_expected = mac_expected | (run_start[(cycle - k) % DEPTH] >= 0);
      for (int k = 5; k <= 15; k++)
        post_expected = post_expected | ends[(cycle - k) % DEPTH];
      checks++;
      if (u_tile_a.mac_clock[0] !== mac_expected || u_tile_b.mac_clock[LANES / 4 - 1] !== mac_expected)
        fail($sformatf("MAC clock %b, expected %b", u_tile_a.mac_clock[0], mac_expected));
      if (u_tile_a.post_clock[0] !== post_expected || u_tile_b.tree_clock !== post_expected)
        fail($sformatf("post-processing clock %b, expected %b", u_tile_a.post_clock[0], post_expected));
      if (!mac_expected)
        gated[0]++;
      if (!post_expected)
        gated[1]++;
      // a group's sum clock runs only within its mac clock, and there exactly while a lane of the group
      // matches, for one cycle after, and when a sum starts
      for (int g = 0; g < LANES / 4; g++) begin
        if ((u_tile_a.sum_clock[g] & ~u_tile_a.mac_clock[g]) !== 1'b0 || (u_tile_b.sum_clock[g] & ~u_tile_b.mac_clock[g]) !== 1'b0)
          fail($sformatf("sum clock of group %0d runs while its mac clock is stopped", g));
        if (u_tile_a.sum_clock[g] !== (u_tile_a.mac_clock[g] & (group_match_a[g] | group_live_a[g] | group_start_a[g]))
            || u_tile_b.sum_clock[g] !== (u_tile_b.mac_clock[g] & (group_match_b[g] | group_live_b[g] | group_start_b[g])))
          fail($sformatf("sum clock of group %0d, expected from its lanes' matches", g));
      end
      // at 16 lanes tile 0's lag-0 lane, masked in every hypothesis, is never clocked out of reset
      if (LANES == 16 && position == 0 && u_tile_a.lane_zero_clock !== 1'b0)
        fail("lane 0 of tile 0 clocked");
    end
    for (int g = 0; g < LANES / 4; g++) begin
      if (u_tile_a.mac_clock[g] === 1'b1)
        group_live_a[g] = group_match_a[g];
      if (u_tile_b.mac_clock[g] === 1'b1)
        group_live_b[g] = group_match_b[g];
    end
  end

  initial begin
    if ($value$plusargs("tile=%d", position) == 0)
      position = 0;
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    random_state = 32'h9e3779b9 ^ seed;
    if (position < 0 || position > 6) begin
      $display("BENCH FAIL: tile position %0d out of 0..6", position);
      $finish;
    end
    foreach (run_start[n])
      run_start[n] = -1;
    $display("tile bench: LANES %0d, tiles %0d and %0d, seed %0d", LANES, position, position + 1, seed);

    // power-on reset at the minimum length
    reset_tiles(16);
    idle(1);
    checking = 1'b1;
    for (int tile = 0; tile < 2; tile++) begin
      if ($isunknown({psum_valid[tile], psum_data[tile]}) || psum_valid[tile] || psum_data[tile] != 16'd0)
        fail($sformatf("tile %0d: psum outputs %b %h after reset", position + tile, psum_valid[tile], psum_data[tile]));
    end
    if ($isunknown({link_valid, tail_valid, scan_out_a, scan_out_b}) || link_valid || tail_valid)
      fail("chain or scan outputs unknown or valid after reset");

    // first search starts in the first cycle the tiles accept
    load_random();
    search(0, 15, 1);
    idle(20);

    // two impulses at the listed distances
    distances = '{1, 15, 16, 17, 63, 64, 127};
    foreach (distances[n]) begin
      load_impulses(distances[n]);
      search(0, 15, 5);
      idle(16 + n);
    end

    // full scale
    load_constant(31, -32);
    search(0, 15, 3);
    idle(17);
    load_constant(-32, -32);
    search(0, 15, 5);
    idle(30);

    // reset in mid-search: operands during reset are ignored, and the search after it starts clean
    load_random();
    send_pass(3, 0);
    for (int t = 0; t < 100; t++)
      drive(stream_word(4, 0, t), t == 0, 1'b0, 1'b0, stream_word(4, 0, t), 1'b0);
    for (int t = 0; t < 16; t++)
      drive(stream_word(4, 0, 100 + t), 1'b0, t == 8, 1'b0, stream_word(4, 0, 100 + t), 1'b1);
    history_start = cycle + 1;
    idle(1);
    load_random();
    search(0, 15, 1);
    idle(40);

    // back-to-back searches without a gap
    load_random();
    search(2, 6, 1);
    load_random();
    search(9, 12, 1);
    idle(20);

    $display("tile bench: %0d checks, %0d results, %0d nonzero magnitudes, %0d errors", checks, results, nonzero, errors);
    $display("tile bench: MAC clock stopped in %0d cycles, post-processing clock in %0d", gated[0], gated[1]);
    if (errors == 0 && results > 0 && gated[0] > 0 && gated[1] > 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("tile bench failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

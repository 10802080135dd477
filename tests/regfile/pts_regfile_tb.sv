`timescale 1ns/1ps

module pts_regfile_tb;

  localparam int COUNTERS = 5;
  localparam int CYCLE_LIMIT = 90000;
  localparam int HELD_CYCLES = 300;
  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_CONFIG = 8'h01;
  localparam bit [7:0] ADDRESS_PKT_COUNT = 8'h03;
  localparam bit [7:0] ADDRESS_REVISION = 8'h0a;
  localparam bit [31:0] ID = 32'h5054_5310;
  localparam bit [31:0] REVISION = 32'h0000_0102;

  // PKT_COUNT, DROP_COUNT, TIMEOUT_COUNT, MARKER_ERRORS, RESULT_COUNT
  localparam bit HOLDS [COUNTERS] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
  localparam string NAMES [COUNTERS] = '{"PKT_COUNT", "DROP_COUNT", "TIMEOUT_COUNT", "MARKER_ERRORS",
                                         "RESULT_COUNT"};

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        access = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [3:0]  write_data = '0;
  logic [31:0] read_data;
  logic        events [COUNTERS];
  logic [3:0]  round_shift;
  logic [7:0]  packet_number;

  pts_register_file dut (
    .clk                (clk),
    .scan_en            (1'b0),
    .reset              (reset),
    .access             (access),
    .write              (write),
    .address            (address),
    .write_data         (write_data),
    .read_data          (read_data),
    .packet_event       (events[0]),
    .drop_event         (events[1]),
    .timeout_event      (events[2]),
    .marker_error_event (events[3]),
    .result_event       (events[4]),
    .bank_state_a       (2'd0),
    .bank_state_b       (2'd0),
    .packet_open        (1'b0),
    .feeder_busy        (1'b0),
    .last_packet        (8'd0),
    .last_hypothesis    (4'd0),
    .last_metric        (19'd0),
    .last_occurrences   (16'd0),
    .round_shift        (round_shift),
    .packet_number      (packet_number)
  );

  always #1 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  bit [31:0] state = 32'h2545_f491;
  int expected [COUNTERS];
  int wrong [COUNTERS];
  int held [COUNTERS];
  bit wrapped [COUNTERS];
  bit [3:0] config_expected = 4'd4;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // xorshift, so that every simulator sees the same stimulus
  function automatic bit [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic check_read(bit [7:0] at, bit [31:0] value, string name);
    address = at;
    #0.05;
    if (read_data !== value)
      fail($sformatf("%s reads %h, expected %h", name, read_data, value));
  endtask

  // after a rising edge: every counter and CONFIG through read_data
  task automatic check_all();
    for (int c = 0; c < COUNTERS; c++) begin
      address = ADDRESS_PKT_COUNT + 8'(c);
      #0.05;
      if (read_data !== 32'(expected[c])) begin
        wrong[c]++;
        fail($sformatf("%s reads %h, expected %h", NAMES[c], read_data, 32'(expected[c])));
      end
    end
    check_read(ADDRESS_CONFIG, {28'd0, config_expected}, "CONFIG");
    if (packet_number !== 8'(expected[0]))
      fail($sformatf("packet_number %h, expected %h", packet_number, 8'(expected[0])));
  endtask

  // inputs for the next rising edge, and the model's value after it
  task automatic drive(bit reset_now, bit all_events);
    bit [31:0] draw;
    draw = next_random();
    reset = reset_now;
    for (int c = 0; c < COUNTERS; c++) begin
      bit near;
      near = expected[c] >= 16'hfff0 && held[c] < 32 || wrapped[c] && expected[c] < 16;
      events[c] = all_events || near || draw[4 * c +: 4] != 4'd0;
      if (reset_now) begin
        expected[c] = 0;
        held[c] = 0;
        wrapped[c] = 1'b0;
      end else if (events[c]) begin
        if (expected[c] == 16'hffff && HOLDS[c]) begin
          held[c]++;
        end else if (expected[c] == 16'hffff) begin
          expected[c] = 0;
          wrapped[c] = 1'b1;
        end else begin
          expected[c]++;
        end
      end
    end

    // register traffic, with writes to every address
    access = draw[20 +: 3] == 3'd0;
    write = draw[23];
    address = draw[24] ? 8'(draw[25 +: 4]) : 8'(next_random());
    write_data = 4'(next_random());
    if (reset_now)
      config_expected = 4'd4;
    else if (access && write && address == ADDRESS_CONFIG)
      config_expected = write_data > 4'd10 ? 4'd10 : write_data;
  endtask

  function automatic bit limits_passed();
    for (int c = 0; c < COUNTERS; c++)
      if (HOLDS[c] ? held[c] < HELD_CYCLES : !wrapped[c] || expected[c] < 64)
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    for (int c = 0; c < COUNTERS; c++) begin
      events[c] = 1'b0;
      expected[c] = 0;
      wrong[c] = 0;
      held[c] = 0;
      wrapped[c] = 1'b0;
    end

    // reset
    repeat (3)
      @(negedge clk);
    drive(1'b1, 1'b0);
    @(negedge clk);
    check_all();
    check_read(ADDRESS_ID, ID, "ID");
    check_read(ADDRESS_REVISION, REVISION, "REVISION");

    // every counter through 0xFFFF, with events in each cycle around it
    while (!limits_passed() && cycle < CYCLE_LIMIT) begin
      drive(1'b0, 1'b0);
      @(negedge clk);
      cycle++;
      check_all();
    end
    if (!limits_passed())
      fail("counters did not pass their limits");
    for (int c = 0; c < COUNTERS; c++)
      $display("%s: %0d, %0d events at 0xFFFF, %0d wrong reads", NAMES[c], expected[c], held[c], wrong[c]);

    // reset with events in the same cycle, then counting from 0
    drive(1'b1, 1'b1);
    @(negedge clk);
    cycle++;
    check_all();
    repeat (8) begin
      drive(1'b0, 1'b1);
      @(negedge clk);
      cycle++;
      check_all();
    end
    check_read(ADDRESS_REVISION, REVISION, "REVISION");

    $display("%0d cycles", cycle);
    if (errors == 0) begin
      $display("REGFILE PASS");
    end else begin
      $display("REGFILE FAIL (%0d errors)", errors);
      $error("register file bench failed");
    end
    $finish;
  end

endmodule

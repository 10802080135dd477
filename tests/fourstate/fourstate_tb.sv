`timescale 1ns/1ps
module fourstate_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam bit [31:0] CONFIG_RESET = 32'h0000_0004;

  logic        clk = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        mrk_valid = 1'b0;
  logic        mrk_gb = 1'b0;
  logic        mrk_neg = 1'b0;
  logic        mrk_odd = 1'b0;
  logic        mrk_last = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [4:0]  scan_in = '0;

  logic        res_valid;
  logic [3:0]  res_hyp;
  logic [18:0] res_metric;
  logic [7:0]  res_pkt;
  logic        res_drop;
  logic [7:0]  res_drop_pkt;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [4:0]  scan_out;

  pts_top dut (.*);

  // 1 GHz core clock, 250 MHz register clock at an unrelated phase
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #2 clk_cfg = ~clk_cfg;
  end

  int errors = 0;
  bit core_checking = 1'b0;
  bit cfg_checking = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("fourstate: FAIL at %0t: %s", $time, message);
  endtask

  // no control output may be unknown once the resets have ended
  always @(negedge clk) begin
    if (core_checking) begin
      if ($isunknown(res_valid))
        fail("res_valid is unknown");
      if ($isunknown(res_drop))
        fail("res_drop is unknown");
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (res_valid === 1'b1 && $isunknown({res_hyp, res_metric, res_pkt}))
        fail("result is unknown while res_valid is high");
      if (res_drop === 1'b1 && $isunknown(res_drop_pkt))
        fail("res_drop_pkt is unknown while res_drop is high");
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_checking) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack is unknown");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail("cfg_rdata is unknown while cfg_ack is high");
    end
  end

  // four-phase handshake on clk_cfg
  task automatic cfg_transfer(input bit write, input bit [7:0] address, input bit [31:0] data,
                              output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && waited < 64) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %0h", address));
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 64) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0)
      fail($sformatf("acknowledge for address %0h never fell", address));
  endtask

  logic [39:0] stream [$];
  logic [23:0] expected [0:255];
  string case_name = "random_1";
  string case_dir = "tests/cases";
  int stream_file;
  int stream_count;
  int lines;

  initial begin
    logic [31:0] read_data;
    logic [39:0] word;
    string line;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    $readmemh({case_dir, "/", case_name, ".exp"}, expected);
    stream_file = $fopen({case_dir, "/", case_name, ".stream"}, "r");
    if (stream_file == 0) begin
      $display("fourstate: FAIL no stream for case %s", case_name);
      $fatal(1);
    end
    while ($fgets(line, stream_file)) begin
      if (line.len() > 2 && line.substr(0, 1) != "//") begin
        void'($sscanf(line, "%h", word));
        stream.push_back(word);
      end
    end
    $fclose(stream_file);
    if (stream.size() != expected[1]) begin
      $display("fourstate: FAIL case %s has %0d stream lines, its outcome names %0d", case_name,
               stream.size(), expected[1]);
      $fatal(1);
    end

    // both resets at their minimum lengths, from a design that is unknown throughout
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1 rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        @(posedge clk_cfg);
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        #0.1 rst_cfg_n = 1'b1;
        cfg_checking = 1'b1;
      end
    join

    // register port: reset value back, then the case's round_shift
    cfg_transfer(1'b0, 8'h01, 32'h0, read_data);
    if (read_data !== CONFIG_RESET)
      fail($sformatf("CONFIG reads %h after reset, expected %h", read_data, CONFIG_RESET));
    if (expected[0] != CONFIG_RESET) begin
      cfg_transfer(1'b1, 8'h01, 32'(expected[0]), read_data);
    end

    // the case's stream, one word a clk cycle
    repeat (8) @(negedge clk);
    foreach (stream[index]) begin
      {mrk_last, mrk_odd, mrk_neg, mrk_gb, mrk_valid, smp_valid, smp_data} = stream[index][37:0];
      @(negedge clk);
    end
    {mrk_last, mrk_odd, mrk_neg, mrk_gb, mrk_valid, smp_valid, smp_data} = '0;

    // the first search gives the case's first result
    lines = 0;
    while (res_valid !== 1'b1 && lines < WATCHDOG_CYCLES) begin
      @(negedge clk);
      lines++;
    end
    if (res_valid !== 1'b1)
      fail($sformatf("no result within %0d cycles of the stream", WATCHDOG_CYCLES));
    else if (res_pkt !== expected[7][7:0] || res_hyp !== expected[8][3:0] || res_metric !== expected[9][18:0])
      fail($sformatf("first result packet %0d hypothesis %0d metric %0d, expected %0d %0d %0d", res_pkt, res_hyp,
                     res_metric, expected[7], expected[8], expected[9]));
    else
      $display("fourstate: case %s result packet %0d hypothesis %0d metric %0d after %0d idle cycles", case_name,
               res_pkt, res_hyp, res_metric, lines);

    repeat (64) @(negedge clk_cfg);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule

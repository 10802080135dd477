module pts_register_file_proof (
  input logic       access_next,
  input logic       write_next,
  input logic [7:0] address_next,
  input logic [3:0] write_data_next,
  input logic [4:0] events_next,
  input logic       reset_next,
  input logic       scan_next
);

  // PKT_COUNT, DROP_COUNT, TIMEOUT_COUNT, MARKER_ERRORS, RESULT_COUNT at 0x03 to 0x07
  localparam logic [4:0] HOLDS = 5'b01110;
  localparam logic [7:0] FIRST_COUNTER = 8'h03;

  logic        clk = 1'b0;
  logic        access;
  logic        write;
  logic [7:0]  address;
  logic [3:0]  write_data;
  logic [4:0]  events;
  logic        reset;
  logic        scan_en;
  logic [31:0] read_data;
  logic [3:0]  round_shift;
  logic [7:0]  packet_number;

  // the inputs come from flops on clk, so they change only with its rising edge
  always @($global_clock) begin
    clk <= !clk;
    if (!clk) begin
      access <= access_next;
      write <= write_next;
      address <= address_next;
      write_data <= write_data_next;
      events <= events_next;
      reset <= reset_next;
      scan_en <= scan_next;
    end
  end

  pts_register_file dut (
    .clk                (clk),
    .scan_en            (scan_en),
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

  // the previous step
  logic        started = 1'b0;
  logic        clk_before;
  logic [7:0]  address_before;
  logic [4:0]  events_before;
  logic        reset_before;
  logic        scan_before;
  logic [31:0] read_before;

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    address_before <= address;
    events_before <= events;
    reset_before <= reset;
    scan_before <= scan_en;
    read_before <= read_data;
  end

  logic rise;
  assign rise = clk && !clk_before;

  // each counter through read_data, while the address stays on it
  for (genvar c = 0; c < 5; c++) begin : counter
    logic        watched;
    logic        counting;
    logic [15:0] count;
    logic [15:0] count_before;

    assign watched = started && address == FIRST_COUNTER + c && address_before == FIRST_COUNTER + c;
    assign counting = rise && !reset_before && !scan_before;
    assign count = read_data[15:0];
    assign count_before = read_before[15:0];

    always @* begin
      if (watched)
        assert (read_data[31:16] == 16'd0);
      if (watched && !rise)
        assert (count == count_before);
      if (watched && rise && reset_before)
        assert (count == 16'd0);
      if (watched && counting && !events_before[c])
        assert (count == count_before);
      if (watched && counting && events_before[c] && count_before != 16'hffff)
        assert (count == count_before + 16'd1);
      if (HOLDS[c] && watched && counting && count_before == 16'hffff)
        assert (count == 16'hffff);
      if (!HOLDS[c] && watched && counting && events_before[c] && count_before == 16'hffff)
        assert (count == 16'd0);
    end

    always @* begin
      if (watched && counting)
        cover (events_before[c] && count_before == 16'hffff);
      if (watched && rise)
        cover (reset_before && events_before[c] && count_before == 16'hffff);
    end
  end

endmodule

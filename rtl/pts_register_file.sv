module pts_register_file #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [3:0]  write_data,
  output logic [31:0] read_data,
  input  logic        packet_event,
  input  logic        drop_event,
  input  logic        timeout_event,
  input  logic        marker_error_event,
  input  logic        result_event,
  input  logic [1:0]  bank_state_a,
  input  logic [1:0]  bank_state_b,
  input  logic        packet_open,
  input  logic        feeder_busy,
  input  logic [7:0]  last_packet,
  input  logic [3:0]  last_hypothesis,
  input  logic [18:0] last_metric,
  input  logic [15:0] last_occurrences,
  output logic [3:0]  round_shift,
  output logic [7:0]  packet_number
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_PKT_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_TIMEOUT_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_MARKER_ERRORS = 8'h06;
  localparam logic [7:0] ADDRESS_RESULT_COUNT = 8'h07;
  localparam logic [7:0] ADDRESS_LAST_RESULT = 8'h08;
  localparam logic [7:0] ADDRESS_OCCURRENCES = 8'h09;
  localparam logic [7:0] ADDRESS_REVISION = 8'h0A;
  localparam logic [31:0] ID = 32'h5054_5300 + LANES;
  localparam logic [31:0] REVISION = 32'h0000_0102;
  localparam logic [3:0] ROUND_SHIFT_RESET = 4'd4;
  localparam logic [3:0] ROUND_SHIFT_MAX = 4'd10;

  logic        config_write;
  logic        config_clock;
  logic [15:0] packet_count;
  logic [15:0] drop_count;
  logic [15:0] timeout_count;
  logic [15:0] marker_errors;
  logic [15:0] result_count;

  // CONFIG
  assign config_write = access & write & (address == ADDRESS_CONFIG);

  pts_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (reset)
      round_shift <= ROUND_SHIFT_RESET;
    else if (write_data[3:0] > ROUND_SHIFT_MAX)
      round_shift <= ROUND_SHIFT_MAX;
    else
      round_shift <= write_data[3:0];
  end

  // counters
  pts_event_counter u_packet_count (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .event_pulse (packet_event),
    .count       (packet_count)
  );

  pts_event_counter #(.HOLD(1'b1)) u_drop_count (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .event_pulse (drop_event),
    .count       (drop_count)
  );

  pts_event_counter #(.HOLD(1'b1)) u_timeout_count (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .event_pulse (timeout_event),
    .count       (timeout_count)
  );

  pts_event_counter #(.HOLD(1'b1)) u_marker_errors (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .event_pulse (marker_error_event),
    .count       (marker_errors)
  );

  pts_event_counter u_result_count (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .event_pulse (result_event),
    .count       (result_count)
  );

  assign packet_number = packet_count[7:0];

  // read
  always_comb begin
    case (address)
      ADDRESS_ID:
        read_data = ID;
      ADDRESS_CONFIG:
        read_data = {28'd0, round_shift};
      ADDRESS_STATUS:
        read_data = {26'd0, feeder_busy, packet_open, bank_state_b, bank_state_a};
      ADDRESS_PKT_COUNT:
        read_data = {16'd0, packet_count};
      ADDRESS_DROP_COUNT:
        read_data = {16'd0, drop_count};
      ADDRESS_TIMEOUT_COUNT:
        read_data = {16'd0, timeout_count};
      ADDRESS_MARKER_ERRORS:
        read_data = {16'd0, marker_errors};
      ADDRESS_RESULT_COUNT:
        read_data = {16'd0, result_count};
      ADDRESS_LAST_RESULT:
        read_data = {1'b0, last_packet, last_hypothesis, last_metric};
      ADDRESS_OCCURRENCES:
        read_data = {8'd0, last_packet, last_occurrences};
      ADDRESS_REVISION:
        read_data = REVISION;
      default:
        read_data = 32'd0;
    endcase
  end

endmodule

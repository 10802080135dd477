module pts_counter_proof #(
  parameter bit HOLD = 1'b1
) (
  input logic event_next,
  input logic reset_next,
  input logic scan_next
);

  logic        clk = 1'b0;
  logic        event_pulse;
  logic        reset;
  logic        scan_en;
  logic [15:0] count;

  // the inputs come from flops on clk, so they change only with its rising edge
  always @($global_clock) begin
    clk <= !clk;
    if (!clk) begin
      event_pulse <= event_next;
      reset <= reset_next;
      scan_en <= scan_next;
    end
  end

`ifdef COUNTER_WITHOUT_HOLD
  pts_event_counter dut (
`else
  pts_event_counter #(.HOLD(HOLD)) dut (
`endif
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .event_pulse (event_pulse),
    .count       (count)
  );

  // the previous step
  logic        started = 1'b0;
  logic        clk_before;
  logic        event_before;
  logic        reset_before;
  logic        scan_before;
  logic [15:0] count_before;

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    event_before <= event_pulse;
    reset_before <= reset;
    scan_before <= scan_en;
    count_before <= count;
  end

  logic rise;
  assign rise = clk && !clk_before;

  // no reset is assumed, so these hold from any count; scan_en is low before the edge
  always @* begin
    if (started && !rise)
      no_edge: assert (count == count_before);
    if (started && rise && reset_before)
      reset_clears: assert (count == 16'd0);
    if (started && rise && !reset_before && !scan_before && !event_before)
      no_event: assert (count == count_before);
    if (started && rise && !reset_before && !scan_before && event_before && count_before != 16'hffff)
      counts_up: assert (count == count_before + 16'd1);
    if (HOLD && started && rise && !reset_before && !scan_before && count_before == 16'hffff)
      holds: assert (count == 16'hffff);
    if (!HOLD && started && rise && !reset_before && !scan_before && event_before && count_before == 16'hffff)
      wraps: assert (count == 16'd0);
  end

  // the cases above are reachable
  always @* begin
    if (started && rise && !reset_before && !scan_before)
      event_at_fffe: cover (event_before && count_before == 16'hfffe);
    if (started && rise && !reset_before && !scan_before)
      event_at_ffff: cover (event_before && count_before == 16'hffff);
    if (started && rise)
      reset_at_ffff: cover (reset_before && event_before && count_before == 16'hffff);
  end

endmodule

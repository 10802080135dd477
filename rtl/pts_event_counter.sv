module pts_event_counter #(
  parameter bit HOLD = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        event_pulse,
  output logic [15:0] count
);

  logic counter_clock;
  logic full;

  // an error counter holds at its limit; reset still clears it
  assign full = HOLD & (&count);

  pts_clock_gate u_gate (
    .clk         (clk),
    .enable      ((event_pulse & ~full) | reset),
    .test_enable (scan_en),
    .gated_clk   (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (reset)
      count <= 16'd0;
    else
      count <= count + 16'd1;
  end

endmodule

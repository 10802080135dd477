module pts_event_counter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        event_pulse,
  output logic [15:0] count
);

  logic counter_clock;

  pts_clock_gate u_gate (
    .clk         (clk),
    .enable      (event_pulse | reset),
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

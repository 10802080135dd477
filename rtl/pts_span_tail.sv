module pts_span_tail (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        update,
  input  logic        first,
  input  logic [35:0] sample,
  input  logic        rotate,
  output logic [63:0] head_word
);

  logic        tail_clock;
  logic [63:0] word [8];
  logic [63:0] next_word;

  // word[0] is always the next tail word to add or write, so neither side needs a word select.
  // A write-out step comes with a zero sample and first low, which passes word[0] on unchanged.
  pts_clock_gate u_gate (
    .clk         (clk),
    .enable      (update | rotate | reset),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  for (genvar part = 0; part < 4; part++) begin : g_part
    pts_span_adder u_adder (
      .span   (word[0][16*part +: 16]),
      .sample (sample[9*part +: 9]),
      .first  (first),
      .sum    (next_word[16*part +: 16])
    );
  end

  always_ff @(posedge tail_clock) begin
    for (int slot = 0; slot < 7; slot++)
      word[slot] <= word[slot+1];
    word[7] <= next_word;
  end

  assign head_word = word[0];

endmodule

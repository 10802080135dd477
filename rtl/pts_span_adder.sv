module pts_span_adder (
  input  logic [15:0] span,
  input  logic [8:0]  sample,
  input  logic        first,
  output logic [15:0] sum
);

  logic [16:0] wide;
  logic        overflow;

  pts_prefix_adder #(
    .WIDTH (17)
  ) u_adder (
    .a        ({span[15], span}),
    .b        ({{8{sample[8]}}, sample}),
    .carry_in (1'b0),
    .sum      (wide)
  );

  assign overflow = wide[16] ^ wide[15];

  always_comb begin
    if (first)
      sum = {{7{sample[8]}}, sample};
    else if (overflow)
      sum = wide[16] ? 16'h8000 : 16'h7fff;
    else
      sum = wide[15:0];
  end

endmodule

module pts_lane (
  input  logic        clk_sum,
  input  logic        clk_post,
  input  logic [11:0] broadcast_data,
  input  logic [1:0]  broadcast_tag,
  input  logic        broadcast_valid,
  input  logic        sum_first,
  input  logic [11:0] chain_data,
  input  logic [1:0]  chain_tag,
  input  logic        chain_valid,
  input  logic        mask,
  output logic        match,
  output logic [11:0] magnitude
);

  // |x / 256| rounded half away from zero, limited to the 12-bit signed range
  function automatic logic [11:0] round_magnitude(input logic [19:0] sum);
    logic        negative;
    logic [19:0] folded;
    logic        carry;
    logic [11:0] carry_run;
    logic [11:0] scaled;
    logic        limit;
    negative = sum[19];
    folded = sum ^ {20{negative}};
    // 128 + negative added to the low byte carries into bit 8 exactly when the byte reaches 128
    carry = folded[7] | (negative & (&folded[6:0]));
    // increment of the upper bits, where bit k flips when the carry and every bit below k are set
    carry_run = {folded[18:8], carry};
    for (int span = 1; span < 12; span = span * 2)
      carry_run = carry_run & ((carry_run << span) | ~(12'hfff << span));
    scaled = folded[19:8] ^ carry_run;
    // scaled never exceeds 2048, so bit 11 alone marks the one value that is out of range when positive
    limit = scaled[11] & ~negative;
    return {scaled[11] & negative, scaled[10:0] | {11{limit}}};
  endfunction

  // one radix-4 root digit: the largest d with (4q + d)^2 within the radicand
  function automatic logic [24:0] root_step(
    input logic [9:0]  root,
    input logic [10:0] remainder,
    input logic [3:0]  bits
  );
    logic [16:0] partial;
    logic [16:0] less_one;
    logic [16:0] less_two;
    logic [16:0] less_three;
    logic [1:0]  digit;
    logic [12:0] rest;
    partial = {2'b00, remainder, bits};
    less_one = partial - {4'b0000, root, 3'b001};
    less_two = partial - {3'b000, root, 4'b0100};
    less_three = partial - ({3'b000, root, 4'b0000} + {4'b0000, root, 3'b000} + 17'd9);
    if (!less_three[16]) begin
      digit = 2'd3;
      rest = less_three[12:0];
    end else if (!less_two[16]) begin
      digit = 2'd2;
      rest = less_two[12:0];
    end else if (!less_one[16]) begin
      digit = 2'd1;
      rest = less_one[12:0];
    end else begin
      digit = 2'd0;
      rest = partial[12:0];
    end
    return {root, digit, rest};
  endfunction

  // partial products of b * conj(c)
  logic signed [5:0]  broadcast_i;
  logic signed [5:0]  broadcast_q;
  logic signed [5:0]  chain_i;
  logic signed [5:0]  chain_q;
  logic signed [11:0] product_ii_next;
  logic signed [11:0] product_qq_next;
  logic signed [11:0] product_qi_next;
  logic signed [11:0] product_iq_next;

  assign broadcast_i = broadcast_data[5:0];
  assign broadcast_q = broadcast_data[11:6];
  assign chain_i = chain_data[5:0];
  assign chain_q = chain_data[11:6];
  assign match = broadcast_valid & chain_valid & (broadcast_tag == chain_tag);
  assign product_ii_next = broadcast_i * chain_i;
  assign product_qq_next = broadcast_q * chain_q;
  assign product_qi_next = broadcast_q * chain_i;
  assign product_iq_next = broadcast_i * chain_q;

  // real and imaginary parts of the product, the sums of the partial products
  logic signed [12:0] product_real_next;
  logic signed [12:0] product_imag_next;
  logic signed [12:0] product_real;
  logic signed [12:0] product_imag;

  assign product_real_next = 13'(product_ii_next) + 13'(product_qq_next);
  assign product_imag_next = 13'(product_qi_next) - 13'(product_iq_next);

  always_ff @(posedge clk_sum) begin
    product_real <= match ? product_real_next : 13'sd0;
    product_imag <= match ? product_imag_next : 13'sd0;
  end

  // accumulate, one product a cycle
  logic [19:0] accumulator_i;
  logic [19:0] accumulator_q;
  logic [19:0] start_i;
  logic [19:0] start_q;
  logic [19:0] accumulator_i_next;
  logic [19:0] accumulator_q_next;

  assign start_i = sum_first ? 20'd0 : accumulator_i;
  assign start_q = sum_first ? 20'd0 : accumulator_q;

  pts_prefix_adder #(
    .WIDTH (20)
  ) u_accumulate_i (
    .a        (start_i),
    .b        ({{7{product_real[12]}}, product_real}),
    .carry_in (1'b0),
    .sum      (accumulator_i_next)
  );

  pts_prefix_adder #(
    .WIDTH (20)
  ) u_accumulate_q (
    .a        (start_q),
    .b        ({{7{product_imag[12]}}, product_imag}),
    .carry_in (1'b0),
    .sum      (accumulator_q_next)
  );

  always_ff @(posedge clk_sum) begin
    accumulator_i <= accumulator_i_next;
    accumulator_q <= accumulator_q_next;
  end

  // post-processing runs on its own clock, which only ticks while a sum travels down this pipeline
  logic [11:0] round_i;
  logic [11:0] round_q;

  always_ff @(posedge clk_post) begin
    round_i <= mask ? 12'd0 : round_magnitude(accumulator_i);
    round_q <= mask ? 12'd0 : round_magnitude(accumulator_q);
  end

  // squares, at most 2048^2
  // bit 1 of a square is always 0, so the registers hold bits 22 to 2 and bit 0 alone
  logic [22:0] square_i_next;
  logic [22:0] square_q_next;
  logic [21:0] square_i;
  logic [21:0] square_q;

  assign square_i_next = round_i * round_i;
  assign square_q_next = round_q * round_q;

  always_ff @(posedge clk_post) begin
    square_i <= {square_i_next[22:2], square_i_next[0]};
    square_q <= {square_q_next[22:2], square_q_next[0]};
  end

  // sum of squares, then root digits 1 and 2
  logic [23:0] sum_squares;
  logic [24:0] step_a;
  logic [24:0] step_b;
  logic [3:0]  root_2;
  logic [4:0]  remainder_2;
  logic [15:0] radicand_2;

  pts_prefix_adder #(
    .WIDTH (24)
  ) u_sum_squares (
    .a        ({1'b0, square_i[21:1], 1'b0, square_i[0]}),
    .b        ({1'b0, square_q[21:1], 1'b0, square_q[0]}),
    .carry_in (1'b0),
    .sum      (sum_squares)
  );

  assign step_a = root_step(10'd0, 11'd0, sum_squares[23:20]);
  assign step_b = root_step({8'd0, step_a[14:13]}, {8'd0, step_a[2:0]}, sum_squares[19:16]);

  always_ff @(posedge clk_post) begin
    root_2 <= step_b[16:13];
    remainder_2 <= step_b[4:0];
    radicand_2 <= sum_squares[15:0];
  end

  // root, digit 3
  logic [24:0] step_c;
  logic [5:0]  root_3;
  logic [6:0]  remainder_3;
  logic [11:0] radicand_3;

  assign step_c = root_step({6'd0, root_2}, {6'd0, remainder_2}, radicand_2[15:12]);

  always_ff @(posedge clk_post) begin
    root_3 <= step_c[18:13];
    remainder_3 <= step_c[6:0];
    radicand_3 <= radicand_2[11:0];
  end

  // root, digit 4
  logic [24:0] step_d;
  logic [7:0]  root_4;
  logic [8:0]  remainder_4;
  logic [7:0]  radicand_4;

  assign step_d = root_step({4'd0, root_3}, {4'd0, remainder_3}, radicand_3[11:8]);

  always_ff @(posedge clk_post) begin
    root_4 <= step_d[20:13];
    remainder_4 <= step_d[8:0];
    radicand_4 <= radicand_3[7:0];
  end

  // root, digit 5
  logic [24:0] step_e;
  logic [9:0]  root_5;
  logic [10:0] remainder_5;
  logic [3:0]  radicand_5;

  assign step_e = root_step({2'd0, root_4}, {2'd0, remainder_4}, radicand_4[7:4]);

  always_ff @(posedge clk_post) begin
    root_5 <= step_e[22:13];
    remainder_5 <= step_e[10:0];
    radicand_5 <= radicand_4[3:0];
  end

  // root, last digit
  logic [24:0] step_f;

  assign step_f = root_step(root_5, remainder_5, radicand_5);

  always_ff @(posedge clk_post) begin
    magnitude <= step_f[24:13];
  end

endmodule

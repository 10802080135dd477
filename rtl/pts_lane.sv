module pts_lane (
  input  logic        clk_mac,
  input  logic        clk_post,
  input  logic [11:0] broadcast_data,
  input  logic [1:0]  broadcast_tag,
  input  logic        broadcast_valid,
  input  logic        broadcast_first,
  input  logic [11:0] chain_data,
  input  logic [1:0]  chain_tag,
  input  logic        chain_valid,
  input  logic        mask,
  output logic [11:0] magnitude
);

  // |x / 256| rounded half away from zero, limited to the 12-bit signed range
  function automatic logic [11:0] round_magnitude(input logic [19:0] sum);
    logic        negative;
    logic [19:0] folded;
    logic [19:0] biased;
    logic [11:0] scaled;
    logic        limit;
    negative = sum[19];
    folded = sum ^ {20{negative}};
    biased = folded + 20'd128 + {19'd0, negative};
    scaled = biased[19:8];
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

  // complex product b * conj(c), operands sign-extended to the product width
  logic signed [12:0] broadcast_i;
  logic signed [12:0] broadcast_q;
  logic signed [12:0] chain_i;
  logic signed [12:0] chain_q;
  logic               match;
  logic signed [12:0] product_i_next;
  logic signed [12:0] product_q_next;

  assign broadcast_i = {{7{broadcast_data[5]}}, broadcast_data[5:0]};
  assign broadcast_q = {{7{broadcast_data[11]}}, broadcast_data[11:6]};
  assign chain_i = {{7{chain_data[5]}}, chain_data[5:0]};
  assign chain_q = {{7{chain_data[11]}}, chain_data[11:6]};
  assign match = broadcast_valid & chain_valid & (broadcast_tag == chain_tag);
  assign product_i_next = broadcast_i * chain_i + broadcast_q * chain_q;
  assign product_q_next = broadcast_q * chain_i - broadcast_i * chain_q;

  logic signed [12:0] product_i;
  logic signed [12:0] product_q;
  logic               product_first;

  always_ff @(posedge clk_mac) begin
    product_i <= match ? product_i_next : 13'sd0;
    product_q <= match ? product_q_next : 13'sd0;
    product_first <= broadcast_first;
  end

  // accumulate, one product a cycle
  logic [19:0] accumulator_i;
  logic [19:0] accumulator_q;

  always_ff @(posedge clk_mac) begin
    accumulator_i <= (product_first ? 20'd0 : accumulator_i) + {{7{product_i[12]}}, product_i};
    accumulator_q <= (product_first ? 20'd0 : accumulator_q) + {{7{product_q[12]}}, product_q};
  end

  // post-processing runs on its own clock, which only ticks while a sum travels down this pipeline
  logic [11:0] round_i;
  logic [11:0] round_q;

  always_ff @(posedge clk_post) begin
    round_i <= mask ? 12'd0 : round_magnitude(accumulator_i);
    round_q <= mask ? 12'd0 : round_magnitude(accumulator_q);
  end

  // squares
  logic [23:0] square_i;
  logic [23:0] square_q;
  logic [23:0] sum_squares;

  assign square_i = round_i * round_i;
  assign square_q = round_q * round_q;

  always_ff @(posedge clk_post) begin
    sum_squares <= square_i + square_q;
  end

  // root, first three digits
  logic [24:0] step_a;
  logic [24:0] step_b;
  logic [24:0] step_c;
  logic [5:0]  root_1;
  logic [6:0]  remainder_1;
  logic [11:0] radicand_1;

  assign step_a = root_step(10'd0, 11'd0, sum_squares[23:20]);
  assign step_b = root_step({8'd0, step_a[14:13]}, {8'd0, step_a[2:0]}, sum_squares[19:16]);
  assign step_c = root_step({6'd0, step_b[16:13]}, {6'd0, step_b[4:0]}, sum_squares[15:12]);

  always_ff @(posedge clk_post) begin
    root_1 <= step_c[18:13];
    remainder_1 <= step_c[6:0];
    radicand_1 <= sum_squares[11:0];
  end

  // root, two more digits
  logic [24:0] step_d;
  logic [24:0] step_e;
  logic [9:0]  root_2;
  logic [10:0] remainder_2;
  logic [3:0]  radicand_2;

  assign step_d = root_step({4'd0, root_1}, {4'd0, remainder_1}, radicand_1[11:8]);
  assign step_e = root_step({2'd0, step_d[20:13]}, {2'd0, step_d[8:0]}, radicand_1[7:4]);

  always_ff @(posedge clk_post) begin
    root_2 <= step_e[22:13];
    remainder_2 <= step_e[10:0];
    radicand_2 <= radicand_1[3:0];
  end

  // root, last digit
  logic [24:0] step_f;

  assign step_f = root_step(root_2, remainder_2, radicand_2);

  always_ff @(posedge clk_post) begin
    magnitude <= step_f[24:13];
  end

endmodule

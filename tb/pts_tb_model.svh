`timescale 1ns/1ps

package pts_tb_model;

  localparam int SPAN = 144;
  localparam int WINDOW = 128;
  localparam int HYPOTHESES = 16;

  typedef int span_t [2][SPAN];

  function automatic int saturate(int x, int low, int high);
    if (x < low)
      return low;
    if (x > high)
      return high;
    return x;
  endfunction

  // half away from zero: (|x| + 2^(s-1)) >> s, sign put back
  function automatic int round_away(int x, int shift);
    int magnitude;
    if (shift == 0)
      return x;
    magnitude = (x < 0) ? -x : x;
    magnitude = (magnitude + (1 << (shift - 1))) >>> shift;
    return (x < 0) ? -magnitude : magnitude;
  endfunction

  function automatic int operand(int span_value, int round_shift);
    return saturate(round_away(span_value, round_shift), -32, 31);
  endfunction

  function automatic int wrap20(int x);
    int low;
    low = x & 32'h000f_ffff;
    if (low >= 32'h0008_0000)
      low = low - 32'h0010_0000;
    return low;
  endfunction

  function automatic int isqrt(int n);
    int root;
    int bit_value;
    int rest;
    root = 0;
    rest = n;
    bit_value = 1 << 30;
    while (bit_value > rest)
      bit_value = bit_value >> 2;
    while (bit_value != 0) begin
      if (rest >= root + bit_value) begin
        rest = rest - (root + bit_value);
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return root;
  endfunction

  function automatic int saturate16(int x);
    return saturate(x, -32768, 32767);
  endfunction

  function automatic int lag_magnitude(int acc_i, int acc_q);
    int x_i;
    int x_q;
    x_i = saturate(round_away(wrap20(acc_i), 8), -2048, 2047);
    x_q = saturate(round_away(wrap20(acc_q), 8), -2048, 2047);
    return isqrt(x_i * x_i + x_q * x_q);
  endfunction

  // metric of every hypothesis: span index 0 is Ga, 1 is Gb
  function automatic void search(input span_t span_i, input span_t span_q, input int round_shift,
                                 output int metric [HYPOTHESES]);
    int op_i [2][SPAN];
    int op_q [2][SPAN];
    int acc_i;
    int acc_q;
    int sum;
    for (int w = 0; w < 2; w++)
      for (int s = 0; s < SPAN; s++) begin
        op_i[w][s] = operand(span_i[w][s], round_shift);
        op_q[w][s] = operand(span_q[w][s], round_shift);
      end
    for (int h = 0; h < HYPOTHESES; h++) begin
      sum = 0;
      for (int k = 1; k < WINDOW; k++) begin
        acc_i = 0;
        acc_q = 0;
        for (int w = 0; w < 2; w++)
          for (int t = h + k; t < h + WINDOW; t++) begin
            int b_i;
            int b_q;
            int c_i;
            int c_q;
            b_i = op_i[w][t];
            b_q = op_q[w][t];
            if (b_i == 0 && b_q == 0)
              continue;
            c_i = op_i[w][t - k];
            c_q = op_q[w][t - k];
            acc_i += b_i * c_i + b_q * c_q;
            acc_q += b_q * c_i - b_i * c_q;
          end
        sum += lag_magnitude(acc_i, acc_q);
      end
      metric[h] = sum;
    end
  endfunction

  function automatic void best_of(input int metric [HYPOTHESES], output int hypothesis, output int value);
    hypothesis = 0;
    value = metric[0];
    for (int h = 1; h < HYPOTHESES; h++)
      if (metric[h] < value) begin
        hypothesis = h;
        value = metric[h];
      end
  endfunction

  // 32-bit xorshift, so that every simulator draws the same stimulus
  class random_source;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9e37_79b9 ^ seed;
      if (state == 0)
        state = 32'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

endpackage

module pts_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  assign half_sum = a ^ b;

  // kogge-stone tree
  // the carry-in joins the generate of bit 0, so the zeros shifted in below a span only meet groups that
  // already reach bit 0
  always_comb begin
    group_generate = a & b;
    group_generate[0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
    group_propagate = half_sum;
    for (int level = 0; level < LEVELS; level++) begin
      group_generate = group_generate | (group_propagate & (group_generate << (1 << level)));
      group_propagate = group_propagate & (group_propagate << (1 << level));
    end
  end

  assign sum = half_sum ^ {group_generate[WIDTH-2:0], carry_in};

endmodule

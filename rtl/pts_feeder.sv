module pts_feeder #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             search_start,
  input  logic             search_bank,
  input  logic [7:0]       search_packet,
  input  logic             search_has_ga,
  input  logic             search_has_gb,
  input  logic [7:0]       search_ga_count,
  input  logic [7:0]       search_gb_count,
  input  logic [3:0]       round_shift,
  input  logic [3:0][63:0] ram_read_data,
  output logic [3:0]       feed_read_enable,
  output logic [6:0]       feed_read_address,
  output logic             feeder_busy,
  output logic             search_done,
  output logic             search_done_bank,
  output logic [7:0]       search_packet_active,
  output logic [15:0]      search_occurrences_active,
  output logic             operand_valid,
  output logic [11:0]      operand_data,
  output logic [1:0]       operand_tag,
  output logic             operand_first,
  output logic             operand_last,
  output logic             operand_pass
);

  localparam int PASSES = (LANES < 16) ? 2 : 1;
  localparam int POSITION_BITS = (PASSES == 2) ? 13 : 12;

  // control carried beside the operand: valid, first, last, pass, window
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic pass;
    logic window;
  } control_t;

  logic                     active;
  logic                     bank;
  logic                     has_ga;
  logic                     has_gb;
  logic [3:0]               shift;
  logic [POSITION_BITS-1:0] position;

  logic [6:0]               offset;
  logic                     window;
  logic                     pass;
  logic [3:0]               hypothesis;
  logic [7:0]               sample_index;
  logic                     present;
  logic                     read_next;
  control_t                 control_0;

  control_t                 control_1;
  logic [1:0]               ram_1;
  logic                     half_1;
  logic                     zero_1;
  logic [3:0]               shift_1;
  control_t                 control_2;
  logic [1:0]               ram_2;
  logic                     half_2;
  logic                     zero_2;
  logic [3:0]               shift_2;
  control_t                 control_3;
  logic [3:0]               shift_3;
  logic [63:0]              word_2;
  logic [31:0]              pair_2;
  logic [15:0]              sample_i;
  logic [15:0]              sample_q;
  control_t                 control_4;
  logic [3:0]               shift_4;
  logic [10:0]              half_unit;
  logic [16:0]              bias_i;
  logic [16:0]              bias_q;
  logic [16:0]              biased_i;
  logic [16:0]              biased_q;
  control_t                 control_5;
  logic [16:0]              shifted_i;
  logic [16:0]              shifted_q;
  logic [1:0]               shift_5;
  logic [16:0]              scaled_i;
  logic [16:0]              scaled_q;
  logic [5:0]               operand_i;
  logic [5:0]               operand_q;

  // search sequencer: hypothesis, pass, window, offset
  assign offset = position[6:0];
  assign window = position[7];
  assign hypothesis = position[POSITION_BITS-1 -: 4];
  if (PASSES == 2) begin : g_two_pass
    assign pass = position[8];
  end else begin : g_one_pass
    assign pass = 1'b0;
  end

  assign search_done = active & (&position);
  assign search_done_bank = bank;
  assign feeder_busy = active;

  always_ff @(posedge clk) begin
    if (reset)
      active <= 1'b0;
    else if (search_start)
      active <= 1'b1;
    else if (search_done)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      position <= '0;
      bank <= search_bank;
      has_ga <= search_has_ga;
      has_gb <= search_has_gb;
      shift <= round_shift;
      search_packet_active <= search_packet;
    end else if (active) begin
      position <= position + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start)
      search_occurrences_active <= {search_gb_count, search_ga_count};
  end

  // one read per span word, and one at each window start
  assign sample_index = {4'd0, hypothesis} + {1'b0, offset};
  assign present = window ? has_gb : has_ga;
  assign read_next = active & present & ((offset == 7'd0) | ~sample_index[0]);

  assign control_0.valid = active;
  assign control_0.first = active & ~window & (offset == 7'd0);
  assign control_0.last = active & window & (&offset);
  assign control_0.pass = active & pass;
  assign control_0.window = window;

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_read_enable <= 4'b0000;
      control_1 <= '0;
      control_2 <= '0;
      control_3 <= '0;
      control_4 <= '0;
      control_5 <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_pass <= 1'b0;
    end else begin
      feed_read_enable <= {4{read_next}} & (4'b0001 << {bank, window});
      control_1 <= control_0;
      control_2 <= control_1;
      control_3 <= control_2;
      control_4 <= control_3;
      control_5 <= control_4;
      operand_valid <= control_5.valid;
      operand_first <= control_5.first;
      operand_last <= control_5.last;
      operand_pass <= control_5.pass;
    end
  end

  always_ff @(posedge clk) begin
    feed_read_address <= sample_index[7:1];
    ram_1 <= {bank, window};
    half_1 <= sample_index[0];
    zero_1 <= ~present;
    shift_1 <= shift;
    ram_2 <= ram_1;
    half_2 <= half_1;
    zero_2 <= zero_1;
    shift_2 <= shift_1;
  end

  // span sample from the word that the macro holds
  assign word_2 = ram_read_data[ram_2];
  assign pair_2 = half_2 ? word_2[63:32] : word_2[31:0];

  always_ff @(posedge clk) begin
    sample_i <= zero_2 ? 16'd0 : pair_2[15:0];
    sample_q <= zero_2 ? 16'd0 : pair_2[31:16];
    shift_3 <= shift_2;
  end

  // round half away from zero: add 2^(s-1), or 2^(s-1)-1 below zero, then shift arithmetically
  assign half_unit = (11'd1 << shift_3) >> 1;
  assign bias_i = {6'd0, half_unit} - {16'd0, sample_i[15] & (shift_3 != 4'd0)};
  assign bias_q = {6'd0, half_unit} - {16'd0, sample_q[15] & (shift_3 != 4'd0)};

  always_ff @(posedge clk) begin
    biased_i <= {sample_i[15], sample_i} + bias_i;
    biased_q <= {sample_q[15], sample_q} + bias_q;
    shift_4 <= shift_3;
  end

  // shift in two steps, by multiples of four and then by the rest
  always_ff @(posedge clk) begin
    shifted_i <= $signed(biased_i) >>> {shift_4[3:2], 2'b00};
    shifted_q <= $signed(biased_q) >>> {shift_4[3:2], 2'b00};
    shift_5 <= shift_4[1:0];
  end

  assign scaled_i = $signed(shifted_i) >>> shift_5;
  assign scaled_q = $signed(shifted_q) >>> shift_5;

  // saturate to six bits
  always_comb begin
    if (~scaled_i[16] & (|scaled_i[15:5]))
      operand_i = 6'sd31;
    else if (scaled_i[16] & ~(&scaled_i[15:5]))
      operand_i = -6'sd32;
    else
      operand_i = scaled_i[5:0];
  end

  always_comb begin
    if (~scaled_q[16] & (|scaled_q[15:5]))
      operand_q = 6'sd31;
    else if (scaled_q[16] & ~(&scaled_q[15:5]))
      operand_q = -6'sd32;
    else
      operand_q = scaled_q[5:0];
  end

  always_ff @(posedge clk) begin
    operand_data <= {operand_q, operand_i};
    operand_tag <= {control_5.pass, control_5.window};
  end

endmodule

module pts_tile #(
  parameter int LANES = pts_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_index,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [11:0] bc_data,
  input  logic [1:0]  bc_tag,
  input  logic        bc_valid,
  input  logic        bc_first,
  input  logic        bc_last,
  input  logic        bc_pass,
  input  logic [11:0] chain_in_data,
  input  logic [1:0]  chain_in_tag,
  input  logic        chain_in_valid,
  output logic [11:0] chain_out_data,
  output logic [1:0]  chain_out_tag,
  output logic        chain_out_valid,
  output logic        psum_valid,
  output logic [15:0] psum_data
);

  localparam int GROUPS = (LANES + 3) / 4;

  // scan chains are stitched after placement
  assign scan_out = 4'd0;

  // reset and position
  logic       reset;
  logic [2:0] position;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    position <= tile_index;
  end

  // broadcast input register
  logic [11:0] bc_data_q;
  logic [1:0]  bc_tag_q;
  logic        bc_valid_q;
  logic        bc_first_q;
  logic        bc_last_q;
  logic        bc_pass_q;

  always_ff @(posedge clk) begin
    if (reset)
      bc_valid_q <= 1'b0;
    else
      bc_valid_q <= bc_valid;
    bc_data_q <= bc_data;
    bc_tag_q <= bc_tag;
    bc_first_q <= bc_first;
    bc_last_q <= bc_last;
    bc_pass_q <= bc_pass;
  end

  // operand and result tracking, indexed by cycle
  logic [3:2]  valid_at;
  logic [14:2] last_at;
  logic [4:2]  pass_at;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_at <= '0;
      last_at <= '0;
      psum_valid <= 1'b0;
    end else begin
      valid_at <= {valid_at[2], bc_valid_q};
      last_at <= {last_at[13:2], bc_valid_q & bc_last_q};
      psum_valid <= last_at[14];
    end
    pass_at <= {pass_at[3:2], bc_pass_q};
  end

  // clock enables, all forced on during reset so that every register sees it
  logic mac_enable;
  logic post_enable;

  assign mac_enable = reset | bc_valid_q | (|valid_at);
  assign post_enable = reset | (|last_at[14:4]);

  // lane groups: clock gates and a copy of the broadcast register
  logic [GROUPS-1:0] mac_clock;
  logic [GROUPS-1:0] post_clock;
  logic [GROUPS-1:0] sum_clock;
  logic [GROUPS-1:0] sum_enable;
  logic [GROUPS-1:0] sum_active;
  logic [GROUPS-1:0] sum_first;
  logic [11:0]       group_data [GROUPS];
  logic [1:0]        group_tag [GROUPS];
  logic [GROUPS-1:0] group_valid;
  logic [LANES-1:0]  lane_match;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    pts_clock_gate u_gate_mac (
      .clk         (clk),
      .enable      (mac_enable),
      .test_enable (scan_en),
      .gated_clk   (mac_clock[g])
    );

    pts_clock_gate u_gate_post (
      .clk         (clk),
      .enable      (post_enable),
      .test_enable (scan_en),
      .gated_clk   (post_clock[g])
    );

    logic [11:0] data;
    logic [1:0]  tag;
    logic        valid;
    logic        first;

    always_ff @(posedge mac_clock[g]) begin
      if (reset)
        valid <= 1'b0;
      else
        valid <= bc_valid_q;
      data <= bc_data_q;
      tag <= bc_tag_q;
      first <= bc_first_q;
    end

    assign group_data[g] = data;
    assign group_tag[g] = tag;
    assign group_valid[g] = valid;

    // sum gate of the group's products and accumulators
    // It opens while a lane of the group loads a product, for one cycle after, when the products
    // return to zero, and when a sum starts. When it is closed every product of the group is zero
    // and the accumulators would add zero. It opens during reset and in shift.
    logic any_match;
    logic live;
    logic start;

    always_comb begin
      any_match = 1'b0;
      for (int j = 4 * g; j < 4 * g + 4; j++)
        if (j < LANES)
          any_match = any_match | lane_match[j];
    end

    always_ff @(posedge mac_clock[g]) begin
      live <= any_match;
      start <= first;
    end

    assign sum_first[g] = start;
    assign sum_active[g] = mac_enable & (any_match | live | start);
    assign sum_enable[g] = reset | sum_active[g];

    pts_clock_gate u_gate_sum (
      .clk         (clk),
      .enable      (sum_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (sum_clock[g])
    );
  end

  // lane 0 of tile 0 computes lag 0, whose sum the post stage masks in every hypothesis at 16 lanes,
  // so there its products and accumulator have a gate of their own that stays closed
  logic lane_zero_masked;
  logic lane_zero_enable;
  logic lane_zero_clock;

  assign lane_zero_masked = (LANES == 16) && (position == 3'd0);
  assign lane_zero_enable = reset | (sum_active[0] & ~lane_zero_masked);

  pts_clock_gate u_gate_lane_zero (
    .clk         (clk),
    .enable      (lane_zero_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_zero_clock)
  );

  // chain and lanes
  logic [11:0]      chain_data [LANES];
  logic [1:0]       chain_tag [LANES];
  logic [LANES-1:0] chain_valid;
  logic [LANES-1:0] lane_mask;
  logic [11:0]      magnitude [16];

  for (genvar j = 0; j < LANES; j++) begin : lane
    logic [11:0] previous_data;
    logic [1:0]  previous_tag;
    logic        previous_valid;
    logic [11:0] data;
    logic [1:0]  tag;
    logic        valid;
    logic        energy;
    logic        beyond;

    if (j == 0) begin : head
      assign previous_data = chain_in_data;
      assign previous_tag = chain_in_tag;
      assign previous_valid = chain_in_valid;
    end else begin : link
      assign previous_data = chain_data[j - 1];
      assign previous_tag = chain_tag[j - 1];
      assign previous_valid = chain_valid[j - 1];
    end

    always_ff @(posedge mac_clock[j / 4]) begin
      if (reset)
        valid <= 1'b0;
      else
        valid <= previous_valid;
      data <= previous_data;
      tag <= previous_tag;
    end

    assign chain_data[j] = data;
    assign chain_tag[j] = tag;
    assign chain_valid[j] = valid;

    // lag 0 in the first pass, lags past 127 in the second
    assign energy = (j == 0) && (position == 3'd0);
    assign beyond = 32'(position) * LANES + 8 * LANES + j > 127;
    assign lane_mask[j] = pass_at[4] ? beyond : energy;

    pts_lane u_lane (
      .clk_sum         (j == 0 ? lane_zero_clock : sum_clock[j / 4]),
      .clk_post        (post_clock[j / 4]),
      .broadcast_data  (group_data[j / 4]),
      .broadcast_tag   (group_tag[j / 4]),
      .broadcast_valid (group_valid[j / 4]),
      .sum_first       (sum_first[j / 4]),
      .chain_data      (chain_data[j]),
      .chain_tag       (chain_tag[j]),
      .chain_valid     (chain_valid[j]),
      .mask            (lane_mask[j]),
      .match           (lane_match[j]),
      .magnitude       (magnitude[j])
    );
  end

`ifndef SYNTHESIS
  // gate checks start once a reset of two cycles or more has cleared the products
  /* verilator lint_off PROCASSINIT */
  logic gate_check = 1'b0;
  int reset_cycles = 0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset_cycles >= 2)
      gate_check <= 1'b1;
  end

  // a closed sum gate holds exactly what the lane's registers would load: zero products, and a sum to
  // which only zero products would be added
  for (genvar j = 0; j < LANES; j++) begin : sum_gate_check
    always_ff @(posedge clk)
      if (gate_check & mac_enable & !scan_en & !sum_enable[j / 4])
        assert ({lane[j].u_lane.product_real, lane[j].u_lane.product_imag} == 26'd0
                && !lane_match[j] && !sum_first[j / 4])
          else $error("sum gate of lane %0d closed while its registers would change", j);
  end

  // lane 0's own gate closes only on a sum that the post stage masks
  always_ff @(posedge clk)
    if (gate_check & !scan_en & sum_enable[0] & !lane_zero_enable)
      assert (lane_mask[0])
        else $error("lane 0's gate closed on a sum that the post stage reads");
`endif

  for (genvar j = LANES; j < 16; j++) begin : absent
    assign magnitude[j] = 12'd0;
  end

  assign chain_out_data = chain_data[LANES - 1];
  assign chain_out_tag = chain_tag[LANES - 1];
  assign chain_out_valid = chain_valid[LANES - 1];

  // adder tree
  logic        tree_clock;
  logic [13:0] quarter_next [4];
  logic [13:0] quarter [4];
  logic [14:0] west_half_next;
  logic [14:0] east_half_next;
  logic [14:0] west_half;
  logic [14:0] east_half;
  logic [15:0] total_next;
  logic [15:0] total;

  pts_clock_gate u_gate_tree (
    .clk         (clk),
    .enable      (post_enable),
    .test_enable (scan_en),
    .gated_clk   (tree_clock)
  );

  // quarters of four lanes, two carry-save steps and one carry-propagate add
  for (genvar k = 0; k < 4; k++) begin : tree_quarter
    logic [13:0] first_sum;
    logic [13:0] first_carry;
    logic [13:0] second_sum;
    logic [13:0] second_carry;
    logic [13:0] term [4];

    for (genvar m = 0; m < 4; m++) begin : term_extend
      assign term[m] = {2'b00, magnitude[4 * k + m]};
    end

    assign first_sum = term[0] ^ term[1] ^ term[2];
    assign first_carry = {(term[0][12:0] & term[1][12:0]) | (term[0][12:0] & term[2][12:0]) | (term[1][12:0] & term[2][12:0]), 1'b0};
    assign second_sum = first_sum ^ first_carry ^ term[3];
    assign second_carry = {(first_sum[12:0] & first_carry[12:0]) | (first_sum[12:0] & term[3][12:0]) | (first_carry[12:0] & term[3][12:0]), 1'b0};

    pts_prefix_adder #(
      .WIDTH (14)
    ) u_adder (
      .a        (second_sum),
      .b        (second_carry),
      .carry_in (1'b0),
      .sum      (quarter_next[k])
    );
  end

  // halves and total
  pts_prefix_adder #(
    .WIDTH (15)
  ) u_west_half (
    .a        ({1'b0, quarter[0]}),
    .b        ({1'b0, quarter[1]}),
    .carry_in (1'b0),
    .sum      (west_half_next)
  );

  pts_prefix_adder #(
    .WIDTH (15)
  ) u_east_half (
    .a        ({1'b0, quarter[2]}),
    .b        ({1'b0, quarter[3]}),
    .carry_in (1'b0),
    .sum      (east_half_next)
  );

  pts_prefix_adder #(
    .WIDTH (16)
  ) u_total (
    .a        ({1'b0, west_half}),
    .b        ({1'b0, east_half}),
    .carry_in (1'b0),
    .sum      (total_next)
  );

  always_ff @(posedge tree_clock) begin
    for (int k = 0; k < 4; k++)
      quarter[k] <= quarter_next[k];
    west_half <= west_half_next;
    east_half <= east_half_next;
    total <= total_next;
    if (reset)
      psum_data <= 16'd0;
    else if (last_at[14])
      psum_data <= total;
  end

endmodule

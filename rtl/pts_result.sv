module pts_result #(
  parameter int LANES = 16
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [7:0]      psum_valid,
  input  logic [7:0][15:0] psum_data,
  input  logic [7:0]      search_packet,
  input  logic [15:0]     search_occurrences,
  output logic            res_valid,
  output logic [3:0]      res_hyp,
  output logic [18:0]     res_metric,
  output logic [7:0]      res_pkt,
  output logic [15:0]     res_occurrences,
  output logic            result_event
);

  localparam int PASSES = (LANES < 16) ? 2 : 1;
  localparam int POSITION_BITS = (PASSES == 2) ? 5 : 4;

  logic                     capture_valid;
  logic [7:0][15:0]         capture;
  logic                     level1_valid;
  logic [3:0][16:0]         level1_next;
  logic [3:0][16:0]         level1;
  logic                     level2_valid;
  logic [1:0][17:0]         level2_next;
  logic [1:0][17:0]         level2;
  logic [POSITION_BITS-1:0] position;
  logic                     position_final;
  logic [3:0]               position_hypothesis;
  logic [18:0]              earlier_pass;
  logic                     total_valid;
  logic [18:0]              total;
  logic [3:0]               total_hypothesis;
  logic [7:0]               packet;
  logic [15:0]              occurrences;
  logic [18:0]              best_metric;
  logic [3:0]               best_hypothesis;
  logic                     better;
  logic                     capture_clock;
  logic                     level1_clock;
  logic                     level2_clock;
  logic                     total_clock;

  // capture under each tile column
  always_ff @(posedge clk) begin
    if (reset)
      capture_valid <= 1'b0;
    else
      capture_valid <= psum_valid[0];
  end

  // The capture and the tree's registers load only the partial sums of a result, the cycle that each
  // stage's valid bit gets, so that they stay still between results. Every reader of them waits for the
  // same valid bit.
  pts_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (psum_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= psum_data;
  end

  // adder tree
  always_ff @(posedge clk) begin
    if (reset) begin
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
    end else begin
      level1_valid <= capture_valid;
      level2_valid <= level1_valid;
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_level1
    pts_prefix_adder #(
      .WIDTH (17)
    ) u_adder (
      .a        ({1'b0, capture[2*pair]}),
      .b        ({1'b0, capture[2*pair+1]}),
      .carry_in (1'b0),
      .sum      (level1_next[pair])
    );
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_level2
    pts_prefix_adder #(
      .WIDTH (18)
    ) u_adder (
      .a        ({1'b0, level1[2*pair]}),
      .b        ({1'b0, level1[2*pair+1]}),
      .carry_in (1'b0),
      .sum      (level2_next[pair])
    );
  end

  pts_clock_gate u_gate_level1 (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (level1_clock)
  );

  pts_clock_gate u_gate_level2 (
    .clk         (clk),
    .enable      (level1_valid),
    .test_enable (scan_en),
    .gated_clk   (level2_clock)
  );

  always_ff @(posedge level1_clock) begin
    level1 <= level1_next;
  end

  always_ff @(posedge level2_clock) begin
    level2 <= level2_next;
  end

  // position in the search, pass in the low bit
  always_ff @(posedge clk) begin
    if (reset)
      position <= '0;
    else if (level2_valid)
      position <= position + 1'b1;
  end

  assign position_hypothesis = position[POSITION_BITS-1 -: 4];
  if (PASSES == 2) begin : g_two_pass
    assign position_final = position[0];
    assign earlier_pass = position[0] ? total : 19'd0;
  end else begin : g_one_pass
    assign position_final = 1'b1;
    assign earlier_pass = 19'd0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      total_valid <= 1'b0;
    else
      total_valid <= level2_valid & position_final;
  end

  // the sum's own enable, as a clock gate
  pts_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (level2_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total <= {1'b0, level2[0]} + {1'b0, level2[1]} + earlier_pass;
    total_hypothesis <= position_hypothesis;
  end

  always_ff @(posedge clk) begin
    if (level2_valid & (position == '0))
      packet <= search_packet;
  end

  always_ff @(posedge clk) begin
    if (level2_valid & (position == '0))
      occurrences <= search_occurrences;
  end

  // compare, the earlier hypothesis kept on a tie
  assign better = (total_hypothesis == 4'd0) | (total < best_metric);

  // RESULT_COUNT steps at the edge that raises res_valid and loads LAST_RESULT
  assign result_event = total_valid & (total_hypothesis == 4'd15);

  always_ff @(posedge clk) begin
    if (total_valid & better) begin
      best_metric <= total;
      best_hypothesis <= total_hypothesis;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_hyp <= 4'd0;
      res_metric <= 19'd0;
      res_pkt <= 8'd0;
    end else begin
      res_valid <= result_event;
      if (result_event) begin
        res_hyp <= better ? total_hypothesis : best_hypothesis;
        res_metric <= better ? total : best_metric;
        res_pkt <= packet;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      res_occurrences <= 16'd0;
    else if (result_event)
      res_occurrences <= occurrences;
  end

`ifndef SYNTHESIS
  // checks start after a reset of 8 cycles or more, because the state before the first reset,
  // the reset pipeline included, is arbitrary
  logic reset_seen = 1'b0;
  int reset_cycles = 0;

  always_ff @(posedge clk) begin
    reset_cycles <= reset ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen & !reset) begin
      assert ((psum_valid == 8'h00) | (psum_valid == 8'hff))
        else $error("tiles disagree on psum_valid");
    end
  end

  // each gated stage, when its valid bit lets it be read, holds what an ungated copy holds
  logic [7:0][15:0] capture_ungated;
  logic [3:0][16:0] level1_ungated;
  logic [1:0][17:0] level2_ungated;

  always_ff @(posedge clk) begin
    capture_ungated <= psum_data;
    level1_ungated <= level1_next;
    level2_ungated <= level2_next;
    if (reset_seen & !reset & !scan_en) begin
      assert (!capture_valid | (capture === capture_ungated))
        else $error("gated capture read while it differs from its ungated copy");
      assert (!level1_valid | (level1 === level1_ungated))
        else $error("gated level 1 read while it differs from its ungated copy");
      assert (!level2_valid | (level2 === level2_ungated))
        else $error("gated level 2 read while it differs from its ungated copy");
    end
  end
`endif

endmodule

module pts_averaging_lane (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             word_valid,
  input  logic [31:0]      word_data,
  input  logic             head_valid,
  input  logic             head_bank,
  input  logic             head_gb,
  input  logic [5:0]       head_index,
  input  logic             head_first,
  input  logic             head_neg,
  input  logic             head_odd,
  input  logic [3:0]       head_read_enable,
  input  logic             tail_valid,
  input  logic             tail_gb,
  input  logic             tail_first,
  input  logic             tail_neg,
  input  logic             tail_odd,
  input  logic             tail_write_active,
  input  logic             tail_write_bank,
  input  logic [2:0]       tail_write_index,
  input  logic             tail_write_ga,
  input  logic             tail_write_gb,
  input  logic [3:0]       feed_read_enable,
  input  logic [6:0]       feed_read_address,
  input  logic [3:0][63:0] ram_read_data,
  output logic [3:0]       ram_read_enable,
  output logic [3:0][6:0]  ram_read_address,
  output logic [3:0]       ram_write_enable,
  output logic [3:0][6:0]  ram_write_address,
  output logic [3:0][63:0] ram_write_data
);

  logic [15:0]      last_high;
  logic [31:0]      current_word;
  logic [15:0]      previous_high;
  logic [31:0]      head_aligned;
  logic [31:0]      tail_aligned;
  logic [35:0]      head_corrected;
  logic [35:0]      tail_corrected;

  logic             head_valid_2;
  logic [1:0]       head_ram_2;
  logic [5:0]       head_index_2;
  logic             head_first_2;
  logic [35:0]      head_sample_2;
  logic             tail_update_ga;
  logic             tail_update_gb;
  logic             tail_first_2;
  logic [35:0]      tail_sample_2;

  logic             head_valid_3;
  logic [1:0]       head_ram_3;
  logic [5:0]       head_index_3;
  logic             head_first_3;
  logic [35:0]      head_sample_3;
  logic [63:0]      head_span_3;
  logic [63:0]      head_sum;
  logic             head_clock_2;
  logic             head_clock_3;
  logic             head_clock_write;

  logic [3:0]       head_write_enable;
  logic [5:0]       head_write_address;
  logic [63:0]      head_write_data;
  logic [1:0][63:0] tail_word;
  logic [3:0]       tail_write;

  // input word with the high sample of the word before
  always_ff @(posedge clk) begin
    if (word_valid)
      last_high <= word_data[31:16];
    current_word <= word_data;
    previous_high <= last_high;
  end

  // realign odd starts, then sign-correct
  assign head_aligned = head_odd ? {current_word[15:0], previous_high} : current_word;
  assign tail_aligned = tail_odd ? {current_word[15:0], previous_high} : current_word;

  for (genvar part = 0; part < 4; part++) begin : g_correct
    logic [8:0] head_part;
    logic [8:0] tail_part;
    assign head_part = {head_aligned[8*part+7], head_aligned[8*part +: 8]};
    assign tail_part = {tail_aligned[8*part+7], tail_aligned[8*part +: 8]};
    assign head_corrected[9*part +: 9] = head_neg ? -head_part : head_part;
    assign tail_corrected[9*part +: 9] = tail_neg ? -tail_part : tail_part;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_2 <= 1'b0;
      tail_update_ga <= 1'b0;
      tail_update_gb <= 1'b0;
    end else begin
      head_valid_2 <= head_valid;
      tail_update_ga <= tail_valid & ~tail_gb;
      tail_update_gb <= tail_valid & tail_gb;
    end
  end

  // The head's stages load only a valid word, so that they stay still between words and on idle
  // input. Each stage is read only with the next valid bit, which follows its own.
  pts_clock_gate u_gate_head_2 (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clock_2)
  );

  pts_clock_gate u_gate_head_3 (
    .clk         (clk),
    .enable      (head_valid_2),
    .test_enable (scan_en),
    .gated_clk   (head_clock_3)
  );

  pts_clock_gate u_gate_head_write (
    .clk         (clk),
    .enable      (head_valid_3),
    .test_enable (scan_en),
    .gated_clk   (head_clock_write)
  );

  always_ff @(posedge head_clock_2) begin
    head_ram_2 <= {head_bank, head_gb};
    head_index_2 <= head_index;
    head_first_2 <= head_first;
    head_sample_2 <= head_corrected;
  end

  always_ff @(posedge clk) begin
    tail_first_2 <= tail_valid & tail_first;
    tail_sample_2 <= tail_valid ? tail_corrected : 36'd0;
  end

  // span word read back from the macro
  always_ff @(posedge clk) begin
    if (reset)
      head_valid_3 <= 1'b0;
    else
      head_valid_3 <= head_valid_2;
  end

  always_ff @(posedge head_clock_3) begin
    head_ram_3 <= head_ram_2;
    head_index_3 <= head_index_2;
    head_first_3 <= head_first_2;
    head_sample_3 <= head_sample_2;
    head_span_3 <= ram_read_data[head_ram_2];
  end

  // saturating add, written back
  for (genvar part = 0; part < 4; part++) begin : g_add
    pts_span_adder u_adder (
      .span   (head_span_3[16*part +: 16]),
      .sample (head_sample_3[9*part +: 9]),
      .first  (head_first_3),
      .sum    (head_sum[16*part +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (reset)
      head_write_enable <= 4'b0000;
    else
      head_write_enable <= {4{head_valid_3}} & (4'b0001 << head_ram_3);
  end

  always_ff @(posedge head_clock_write) begin
    head_write_address <= head_index_3;
    head_write_data <= head_sum;
  end

  // tail words 64 to 71
  pts_span_tail u_tail_ga (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset),
    .update    (tail_update_ga),
    .first     (tail_first_2),
    .sample    (tail_sample_2),
    .rotate    (tail_write_active),
    .head_word (tail_word[0])
  );

  pts_span_tail u_tail_gb (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset),
    .update    (tail_update_gb),
    .first     (tail_first_2),
    .sample    (tail_sample_2),
    .rotate    (tail_write_active),
    .head_word (tail_word[1])
  );

  // macro ports: ram index is {bank, gb}
  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    assign tail_write[ram] = (tail_write_bank == ram[1]) & (ram[0] ? tail_write_gb : tail_write_ga);
    assign ram_write_enable[ram] = head_write_enable[ram] | tail_write[ram];
    assign ram_write_address[ram] = tail_write[ram] ? {4'b1000, tail_write_index} : {1'b0, head_write_address};
    assign ram_write_data[ram] = tail_write[ram] ? tail_word[ram % 2] : head_write_data;
    assign ram_read_enable[ram] = head_read_enable[ram] | feed_read_enable[ram];
    assign ram_read_address[ram] = feed_read_enable[ram] ? feed_read_address : {1'b0, head_index};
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
      assert ((head_write_enable & tail_write) == 4'b0000)
        else $error("head and tail write meet on one macro");
      assert ((head_read_enable & feed_read_enable) == 4'b0000)
        else $error("averaging and feeder read meet on one macro");
    end
  end

  // each gated head stage, when the next stage or the macro reads it, holds what an ungated copy holds,
  // unknown bits included, since the read data of a word not yet written is unknown
  logic [44:0]  head_stage_2_ungated;
  logic [108:0] head_stage_3_ungated;
  logic [69:0]  head_write_ungated;

  always_ff @(posedge clk) begin
    head_stage_2_ungated <= {{head_bank, head_gb}, head_index, head_first, head_corrected};
    head_stage_3_ungated <= {head_ram_2, head_index_2, head_first_2, head_sample_2, ram_read_data[head_ram_2]};
    head_write_ungated <= {head_index_3, head_sum};
    if (reset_seen & !reset & !scan_en) begin
      assert (!head_valid_2 | ({head_ram_2, head_index_2, head_first_2, head_sample_2} === head_stage_2_ungated))
        else $error("gated head stage 2 read while it differs from its ungated copy");
      assert (!head_valid_3
              | ({head_ram_3, head_index_3, head_first_3, head_sample_3, head_span_3} === head_stage_3_ungated))
        else $error("gated head stage 3 read while it differs from its ungated copy");
      assert ((head_write_enable == 4'b0000) | ({head_write_address, head_write_data} === head_write_ungated))
        else $error("gated head write word read while it differs from its ungated copy");
    end
  end
`endif

endmodule

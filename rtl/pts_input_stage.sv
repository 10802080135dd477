module pts_input_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        mrk_valid,
  input  logic        mrk_gb,
  input  logic        mrk_neg,
  input  logic        mrk_odd,
  input  logic        mrk_last,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        marker_valid,
  output logic        marker_gb,
  output logic        marker_neg,
  output logic        marker_odd,
  output logic        marker_last
);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      marker_valid <= 1'b0;
    end else begin
      word_valid <= smp_valid;
      marker_valid <= mrk_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= smp_data;
    marker_gb <= mrk_gb;
    marker_neg <= mrk_neg;
    marker_odd <= mrk_odd;
    marker_last <= mrk_last;
  end

endmodule

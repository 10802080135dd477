module pts_broadcast #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             operand_valid,
  input  logic [11:0]      operand_data,
  input  logic [1:0]       operand_tag,
  input  logic             operand_first,
  input  logic             operand_last,
  input  logic             operand_pass,
  output logic [3:0]       bc_valid,
  output logic [3:0][11:0] bc_data,
  output logic [3:0][1:0]  bc_tag,
  output logic [3:0]       bc_first,
  output logic [3:0]       bc_last,
  output logic [3:0]       bc_pass,
  output logic             chain_valid,
  output logic [11:0]      chain_data,
  output logic [1:0]       chain_tag
);

  // one repeater per tile column
  always_ff @(posedge clk) begin
    if (reset) begin
      bc_valid <= 4'b0000;
      bc_first <= 4'b0000;
      bc_last <= 4'b0000;
      bc_pass <= 4'b0000;
    end else begin
      bc_valid <= {4{operand_valid}};
      bc_first <= {4{operand_first}};
      bc_last <= {4{operand_last}};
      bc_pass <= {4{operand_pass}};
    end
  end

  always_ff @(posedge clk) begin
    bc_data <= {4{operand_data}};
    bc_tag <= {4{operand_tag}};
  end

  // chain head, one cycle behind the broadcast ports
  if (LANES < 16) begin : g_two_pass
    localparam int DELAY = 8 * LANES;

    // second pass: the chain gets the stream 8*LANES operands late; first-pass entries enter invalid
    logic [11:0] delay_data [DELAY];
    logic        delay_window [DELAY];
    logic        delay_valid [DELAY];

    always_ff @(posedge clk) begin
      delay_data[0] <= bc_data[0];
      delay_window[0] <= bc_tag[0][0];
      delay_valid[0] <= bc_valid[0] & bc_pass[0];
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_data[stage] <= delay_data[stage-1];
        delay_window[stage] <= delay_window[stage-1];
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      if (reset)
        chain_valid <= 1'b0;
      else
        chain_valid <= bc_pass[0] ? delay_valid[DELAY-1] : bc_valid[0];
    end

    always_ff @(posedge clk) begin
      chain_data <= bc_pass[0] ? delay_data[DELAY-1] : bc_data[0];
      chain_tag <= bc_pass[0] ? {1'b1, delay_window[DELAY-1]} : bc_tag[0];
    end
  end else begin : g_one_pass
    always_ff @(posedge clk) begin
      if (reset)
        chain_valid <= 1'b0;
      else
        chain_valid <= bc_valid[0];
    end

    always_ff @(posedge clk) begin
      chain_data <= bc_data[0];
      chain_tag <= bc_tag[0];
    end
  end

endmodule

module pts_span_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_active,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clock;
  logic write_clock;

  pts_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | rst_active),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  pts_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | rst_active),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (read_clock),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wclk      (write_clock),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule

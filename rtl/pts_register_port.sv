module pts_register_port (
  input  logic        clk,
  input  logic        clk_cfg,
  input  logic        reset,
  input  logic        reset_config,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [3:0]  cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        access,
  output logic        write,
  output logic [7:0]  address,
  output logic [3:0]  write_data,
  input  logic [31:0] read_data
);

  logic        request_level;
  logic        request_sync;
  logic        request_clear_n;
  logic        ack_level;
  logic [31:0] read_hold;
  logic        ack_sync;

  // register clock side: the holding registers keep their value through rst_cfg_n
  // only CONFIG[3:0] is writable, so only those data bits are held
  always_ff @(posedge clk_cfg) begin
    if (reset_config)
      request_level <= 1'b0;
    else
      request_level <= cfg_req;
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_req & ~request_level & ~reset_config) begin
      write <= cfg_we;
      address <= cfg_addr;
      write_data <= cfg_wdata;
    end
  end

  // core side: an acknowledged transfer survives rst_n, an open one waits for its end
  assign request_clear_n = ~(reset & ~request_sync);

  pts_sync u_sync_request (
    .clk        (clk),
    .rst_n_sync (request_clear_n),
    .d          (request_level),
    .q          (request_sync)
  );

  assign access = request_sync & ~ack_level & ~reset;

  always_ff @(posedge clk) begin
    if (~request_sync)
      ack_level <= 1'b0;
    else if (access)
      ack_level <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset & ~request_sync)
      read_hold <= 32'd0;
    else if (access)
      read_hold <= read_data;
  end

  // acknowledge back, read data loaded as it rises
  pts_sync u_sync_ack (
    .clk        (clk_cfg),
    .rst_n_sync (~reset_config),
    .d          (ack_level),
    .q          (ack_sync)
  );

  always_ff @(posedge clk_cfg) begin
    if (reset_config) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= ack_sync;
      if (ack_sync & ~cfg_ack)
        cfg_rdata <= read_hold;
    end
  end

endmodule

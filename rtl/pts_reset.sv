module pts_reset (
  input  logic       clk,
  input  logic       clk_cfg,
  input  logic       rst_n,
  input  logic       rst_cfg_n,
  input  logic       test_mode,
  output logic       reset_average,
  output logic       reset_feed,
  output logic       reset_result,
  output logic       reset_register,
  output logic [3:0] tile_rst_n,
  output logic       reset_config
);

  logic core_sync_n;
  logic core_n;
  logic core_reset;
  logic config_sync_n;
  logic config_n;

  // core domain
  pts_sync u_sync_rst_n (
    .clk        (clk),
    .rst_n_sync (1'b1),
    .d          (rst_n),
    .q          (core_sync_n)
  );

  assign core_n = test_mode ? rst_n : core_sync_n;

  always_ff @(posedge clk) begin
    core_reset <= ~core_n;
  end

  // one copy per region
  always_ff @(posedge clk) begin
    reset_average <= core_reset;
    reset_feed <= core_reset;
    reset_result <= core_reset;
    reset_register <= core_reset;
    tile_rst_n <= {4{~core_reset}};
  end

  // register clock domain
  pts_sync u_sync_rst_cfg_n (
    .clk        (clk_cfg),
    .rst_n_sync (1'b1),
    .d          (rst_cfg_n),
    .q          (config_sync_n)
  );

  assign config_n = test_mode ? rst_cfg_n : config_sync_n;

  always_ff @(posedge clk_cfg) begin
    reset_config <= ~config_n;
  end

endmodule

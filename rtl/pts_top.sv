module pts_top #(
  parameter int LANES = pts_pkg::LANES
) (
  input  logic        clk,
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        rst_cfg_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        mrk_valid,
  input  logic        mrk_gb,
  input  logic        mrk_neg,
  input  logic        mrk_odd,
  input  logic        mrk_last,
  output logic        res_valid,
  output logic [3:0]  res_hyp,
  output logic [18:0] res_metric,
  output logic [7:0]  res_pkt,
  output logic        res_drop,
  output logic [7:0]  res_drop_pkt,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out
);

  logic             reset_average;
  logic             reset_feed;
  logic             reset_result;
  logic             reset_register;
  logic [3:0]       tile_rst_n;
  logic             reset_config;

  logic             word_valid;
  logic [31:0]      word_data;
  logic             marker_valid;
  logic             marker_gb;
  logic             marker_neg;
  logic             marker_odd;
  logic             marker_last;

  logic             head_valid;
  logic             head_bank;
  logic             head_gb;
  logic [5:0]       head_index;
  logic             head_first;
  logic             head_neg;
  logic             head_odd;
  logic [3:0]       head_read_enable;
  logic             tail_valid;
  logic             tail_gb;
  logic             tail_first;
  logic             tail_neg;
  logic             tail_odd;
  logic             tail_write_active;
  logic             tail_write_bank;
  logic [2:0]       tail_write_index;
  logic             tail_write_ga;
  logic             tail_write_gb;
  logic [1:0]       bank_state_a;
  logic [1:0]       bank_state_b;
  logic             packet_open;
  logic             search_start;
  logic             search_bank;
  logic [7:0]       search_packet;
  logic             search_has_ga;
  logic             search_has_gb;
  logic [7:0]       search_ga_count;
  logic [7:0]       search_gb_count;
  logic             packet_event;
  logic             timeout_event;
  logic             marker_error_event;

  logic [3:0]       ram_read_enable;
  logic [3:0][6:0]  ram_read_address;
  logic [3:0][63:0] ram_read_data;
  logic [3:0]       ram_write_enable;
  logic [3:0][6:0]  ram_write_address;
  logic [3:0][63:0] ram_write_data;

  logic [3:0]       feed_read_enable;
  logic [6:0]       feed_read_address;
  logic             feeder_busy;
  logic             search_done;
  logic             search_done_bank;
  logic [7:0]       search_packet_active;
  logic [15:0]      search_occurrences_active;
  logic             operand_valid;
  logic [11:0]      operand_data;
  logic [1:0]       operand_tag;
  logic             operand_first;
  logic             operand_last;
  logic             operand_pass;

  logic [3:0]       bc_valid;
  logic [3:0][11:0] bc_data;
  logic [3:0][1:0]  bc_tag;
  logic [3:0]       bc_first;
  logic [3:0]       bc_last;
  logic [3:0]       bc_pass;
  logic             chain_valid;
  logic [11:0]      chain_data;
  logic [1:0]       chain_tag;
  // the east end of tile 7 stays open until scan stitching
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]       link_valid;
  logic [8:0][11:0] link_data;
  logic [8:0][1:0]  link_tag;
  logic [8:0][3:0]  link_scan;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       psum_valid;
  logic [7:0][15:0] psum_data;

  logic             access;
  logic             write;
  logic [7:0]       address;
  logic [3:0]       write_data;
  logic [31:0]      read_data;
  logic [3:0]       round_shift;
  logic [7:0]       packet_number;
  logic             result_event;
  logic [15:0]      res_occurrences;

  pts_reset u_reset (
    .clk            (clk),
    .clk_cfg        (clk_cfg),
    .rst_n          (rst_n),
    .rst_cfg_n      (rst_cfg_n),
    .test_mode      (test_mode),
    .reset_average  (reset_average),
    .reset_feed     (reset_feed),
    .reset_result   (reset_result),
    .reset_register (reset_register),
    .tile_rst_n     (tile_rst_n),
    .reset_config   (reset_config)
  );

  pts_input_stage u_input (
    .clk          (clk),
    .reset        (reset_average),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .mrk_valid    (mrk_valid),
    .mrk_gb       (mrk_gb),
    .mrk_neg      (mrk_neg),
    .mrk_odd      (mrk_odd),
    .mrk_last     (mrk_last),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .marker_valid (marker_valid),
    .marker_gb    (marker_gb),
    .marker_neg   (marker_neg),
    .marker_odd   (marker_odd),
    .marker_last  (marker_last)
  );

  pts_packet_control u_packet (
    .clk                (clk),
    .reset              (reset_average),
    .word_valid         (word_valid),
    .marker_valid       (marker_valid),
    .marker_gb          (marker_gb),
    .marker_neg         (marker_neg),
    .marker_odd         (marker_odd),
    .marker_last        (marker_last),
    .packet_number      (packet_number),
    .feeder_busy        (feeder_busy),
    .search_done        (search_done),
    .search_done_bank   (search_done_bank),
    .head_valid         (head_valid),
    .head_bank          (head_bank),
    .head_gb            (head_gb),
    .head_index         (head_index),
    .head_first         (head_first),
    .head_neg           (head_neg),
    .head_odd           (head_odd),
    .head_read_enable   (head_read_enable),
    .tail_valid         (tail_valid),
    .tail_gb            (tail_gb),
    .tail_first         (tail_first),
    .tail_neg           (tail_neg),
    .tail_odd           (tail_odd),
    .tail_write_active  (tail_write_active),
    .tail_write_bank    (tail_write_bank),
    .tail_write_index   (tail_write_index),
    .tail_write_ga      (tail_write_ga),
    .tail_write_gb      (tail_write_gb),
    .bank_state_a       (bank_state_a),
    .bank_state_b       (bank_state_b),
    .packet_open        (packet_open),
    .search_start       (search_start),
    .search_bank        (search_bank),
    .search_packet      (search_packet),
    .search_has_ga      (search_has_ga),
    .search_has_gb      (search_has_gb),
    .search_ga_count    (search_ga_count),
    .search_gb_count    (search_gb_count),
    .packet_event       (packet_event),
    .timeout_event      (timeout_event),
    .marker_error_event (marker_error_event),
    .res_drop           (res_drop),
    .res_drop_pkt       (res_drop_pkt)
  );

  pts_averaging_lane u_average (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (reset_average),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .head_valid        (head_valid),
    .head_bank         (head_bank),
    .head_gb           (head_gb),
    .head_index        (head_index),
    .head_first        (head_first),
    .head_neg          (head_neg),
    .head_odd          (head_odd),
    .head_read_enable  (head_read_enable),
    .tail_valid        (tail_valid),
    .tail_gb           (tail_gb),
    .tail_first        (tail_first),
    .tail_neg          (tail_neg),
    .tail_odd          (tail_odd),
    .tail_write_active (tail_write_active),
    .tail_write_bank   (tail_write_bank),
    .tail_write_index  (tail_write_index),
    .tail_write_ga     (tail_write_ga),
    .tail_write_gb     (tail_write_gb),
    .feed_read_enable  (feed_read_enable),
    .feed_read_address (feed_read_address),
    .ram_read_data     (ram_read_data),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data)
  );

  // span memory: bank A Ga, bank A Gb, bank B Ga, bank B Gb
  pts_span_ram u_ram_a_ga (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_active    (reset_average),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (ram_read_data[0]),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[0]),
    .write_data    (ram_write_data[0])
  );

  pts_span_ram u_ram_a_gb (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_active    (reset_average),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (ram_read_data[1]),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[1]),
    .write_data    (ram_write_data[1])
  );

  pts_span_ram u_ram_b_ga (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_active    (reset_average),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[2]),
    .read_data     (ram_read_data[2]),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[2]),
    .write_data    (ram_write_data[2])
  );

  pts_span_ram u_ram_b_gb (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_active    (reset_average),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[3]),
    .read_data     (ram_read_data[3]),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[3]),
    .write_data    (ram_write_data[3])
  );

  pts_feeder #(
    .LANES (LANES)
  ) u_feeder (
    .clk                       (clk),
    .reset                     (reset_feed),
    .search_start              (search_start),
    .search_bank               (search_bank),
    .search_packet             (search_packet),
    .search_has_ga             (search_has_ga),
    .search_has_gb             (search_has_gb),
    .search_ga_count           (search_ga_count),
    .search_gb_count           (search_gb_count),
    .round_shift               (round_shift),
    .ram_read_data             (ram_read_data),
    .feed_read_enable          (feed_read_enable),
    .feed_read_address         (feed_read_address),
    .feeder_busy               (feeder_busy),
    .search_done               (search_done),
    .search_done_bank          (search_done_bank),
    .search_packet_active      (search_packet_active),
    .search_occurrences_active (search_occurrences_active),
    .operand_valid             (operand_valid),
    .operand_data              (operand_data),
    .operand_tag               (operand_tag),
    .operand_first             (operand_first),
    .operand_last              (operand_last),
    .operand_pass              (operand_pass)
  );

  pts_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk           (clk),
    .reset         (reset_feed),
    .operand_valid (operand_valid),
    .operand_data  (operand_data),
    .operand_tag   (operand_tag),
    .operand_first (operand_first),
    .operand_last  (operand_last),
    .operand_pass  (operand_pass),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .bc_tag        (bc_tag),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_pass       (bc_pass),
    .chain_valid   (chain_valid),
    .chain_data    (chain_data),
    .chain_tag     (chain_tag)
  );

  // tiles: column c holds tile c in the north row and tile 7-c in the south row
  assign link_valid[0] = chain_valid;
  assign link_data[0] = chain_data;
  assign link_tag[0] = chain_tag;
  assign link_scan[0] = scan_in[3:0];

  pts_tile u_tile_0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .tile_index      (3'd0),
    .scan_en         (scan_en),
    .scan_in         (link_scan[0]),
    .scan_out        (link_scan[1]),
    .bc_data         (bc_data[0]),
    .bc_tag          (bc_tag[0]),
    .bc_valid        (bc_valid[0]),
    .bc_first        (bc_first[0]),
    .bc_last         (bc_last[0]),
    .bc_pass         (bc_pass[0]),
    .chain_in_data   (link_data[0]),
    .chain_in_tag    (link_tag[0]),
    .chain_in_valid  (link_valid[0]),
    .chain_out_data  (link_data[1]),
    .chain_out_tag   (link_tag[1]),
    .chain_out_valid (link_valid[1]),
    .psum_valid      (psum_valid[0]),
    .psum_data       (psum_data[0])
  );

  pts_tile u_tile_1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .tile_index      (3'd1),
    .scan_en         (scan_en),
    .scan_in         (link_scan[1]),
    .scan_out        (link_scan[2]),
    .bc_data         (bc_data[1]),
    .bc_tag          (bc_tag[1]),
    .bc_valid        (bc_valid[1]),
    .bc_first        (bc_first[1]),
    .bc_last         (bc_last[1]),
    .bc_pass         (bc_pass[1]),
    .chain_in_data   (link_data[1]),
    .chain_in_tag    (link_tag[1]),
    .chain_in_valid  (link_valid[1]),
    .chain_out_data  (link_data[2]),
    .chain_out_tag   (link_tag[2]),
    .chain_out_valid (link_valid[2]),
    .psum_valid      (psum_valid[1]),
    .psum_data       (psum_data[1])
  );

  pts_tile u_tile_2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .tile_index      (3'd2),
    .scan_en         (scan_en),
    .scan_in         (link_scan[2]),
    .scan_out        (link_scan[3]),
    .bc_data         (bc_data[2]),
    .bc_tag          (bc_tag[2]),
    .bc_valid        (bc_valid[2]),
    .bc_first        (bc_first[2]),
    .bc_last         (bc_last[2]),
    .bc_pass         (bc_pass[2]),
    .chain_in_data   (link_data[2]),
    .chain_in_tag    (link_tag[2]),
    .chain_in_valid  (link_valid[2]),
    .chain_out_data  (link_data[3]),
    .chain_out_tag   (link_tag[3]),
    .chain_out_valid (link_valid[3]),
    .psum_valid      (psum_valid[2]),
    .psum_data       (psum_data[2])
  );

  pts_tile u_tile_3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .tile_index      (3'd3),
    .scan_en         (scan_en),
    .scan_in         (link_scan[3]),
    .scan_out        (link_scan[4]),
    .bc_data         (bc_data[3]),
    .bc_tag          (bc_tag[3]),
    .bc_valid        (bc_valid[3]),
    .bc_first        (bc_first[3]),
    .bc_last         (bc_last[3]),
    .bc_pass         (bc_pass[3]),
    .chain_in_data   (link_data[3]),
    .chain_in_tag    (link_tag[3]),
    .chain_in_valid  (link_valid[3]),
    .chain_out_data  (link_data[4]),
    .chain_out_tag   (link_tag[4]),
    .chain_out_valid (link_valid[4]),
    .psum_valid      (psum_valid[3]),
    .psum_data       (psum_data[3])
  );

  pts_tile u_tile_4 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .tile_index      (3'd4),
    .scan_en         (scan_en),
    .scan_in         (link_scan[4]),
    .scan_out        (link_scan[5]),
    .bc_data         (bc_data[3]),
    .bc_tag          (bc_tag[3]),
    .bc_valid        (bc_valid[3]),
    .bc_first        (bc_first[3]),
    .bc_last         (bc_last[3]),
    .bc_pass         (bc_pass[3]),
    .chain_in_data   (link_data[4]),
    .chain_in_tag    (link_tag[4]),
    .chain_in_valid  (link_valid[4]),
    .chain_out_data  (link_data[5]),
    .chain_out_tag   (link_tag[5]),
    .chain_out_valid (link_valid[5]),
    .psum_valid      (psum_valid[4]),
    .psum_data       (psum_data[4])
  );

  pts_tile u_tile_5 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .tile_index      (3'd5),
    .scan_en         (scan_en),
    .scan_in         (link_scan[5]),
    .scan_out        (link_scan[6]),
    .bc_data         (bc_data[2]),
    .bc_tag          (bc_tag[2]),
    .bc_valid        (bc_valid[2]),
    .bc_first        (bc_first[2]),
    .bc_last         (bc_last[2]),
    .bc_pass         (bc_pass[2]),
    .chain_in_data   (link_data[5]),
    .chain_in_tag    (link_tag[5]),
    .chain_in_valid  (link_valid[5]),
    .chain_out_data  (link_data[6]),
    .chain_out_tag   (link_tag[6]),
    .chain_out_valid (link_valid[6]),
    .psum_valid      (psum_valid[5]),
    .psum_data       (psum_data[5])
  );

  pts_tile u_tile_6 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .tile_index      (3'd6),
    .scan_en         (scan_en),
    .scan_in         (link_scan[6]),
    .scan_out        (link_scan[7]),
    .bc_data         (bc_data[1]),
    .bc_tag          (bc_tag[1]),
    .bc_valid        (bc_valid[1]),
    .bc_first        (bc_first[1]),
    .bc_last         (bc_last[1]),
    .bc_pass         (bc_pass[1]),
    .chain_in_data   (link_data[6]),
    .chain_in_tag    (link_tag[6]),
    .chain_in_valid  (link_valid[6]),
    .chain_out_data  (link_data[7]),
    .chain_out_tag   (link_tag[7]),
    .chain_out_valid (link_valid[7]),
    .psum_valid      (psum_valid[6]),
    .psum_data       (psum_data[6])
  );

  pts_tile u_tile_7 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .tile_index      (3'd7),
    .scan_en         (scan_en),
    .scan_in         (link_scan[7]),
    .scan_out        (link_scan[8]),
    .bc_data         (bc_data[0]),
    .bc_tag          (bc_tag[0]),
    .bc_valid        (bc_valid[0]),
    .bc_first        (bc_first[0]),
    .bc_last         (bc_last[0]),
    .bc_pass         (bc_pass[0]),
    .chain_in_data   (link_data[7]),
    .chain_in_tag    (link_tag[7]),
    .chain_in_valid  (link_valid[7]),
    .chain_out_data  (link_data[8]),
    .chain_out_tag   (link_tag[8]),
    .chain_out_valid (link_valid[8]),
    .psum_valid      (psum_valid[7]),
    .psum_data       (psum_data[7])
  );

  pts_result #(
    .LANES (LANES)
  ) u_result (
    .clk                (clk),
    .reset              (reset_result),
    .scan_en            (scan_en),
    .psum_valid         (psum_valid),
    .psum_data          (psum_data),
    .search_packet      (search_packet_active),
    .search_occurrences (search_occurrences_active),
    .res_valid          (res_valid),
    .res_hyp            (res_hyp),
    .res_metric         (res_metric),
    .res_pkt            (res_pkt),
    .res_occurrences    (res_occurrences),
    .result_event       (result_event)
  );

  pts_register_port u_register_port (
    .clk          (clk),
    .clk_cfg      (clk_cfg),
    .reset        (reset_register),
    .reset_config (reset_config),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata[3:0]),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .access       (access),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  pts_register_file #(
    .LANES (LANES)
  ) u_registers (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (reset_register),
    .access             (access),
    .write              (write),
    .address            (address),
    .write_data         (write_data),
    .read_data          (read_data),
    .packet_event       (packet_event),
    .drop_event         (res_drop),
    .timeout_event      (timeout_event),
    .marker_error_event (marker_error_event),
    .result_event       (result_event),
    .bank_state_a       (bank_state_a),
    .bank_state_b       (bank_state_b),
    .packet_open        (packet_open),
    .feeder_busy        (feeder_busy),
    .last_packet        (res_pkt),
    .last_hypothesis    (res_hyp),
    .last_metric        (res_metric),
    .last_occurrences   (res_occurrences),
    .round_shift        (round_shift),
    .packet_number      (packet_number)
  );

  // scan chains are stitched after placement
  assign scan_out = 5'b00000;

`ifndef SYNTHESIS
  // result latency: res_valid at most 40 cycles after the last operand of hypothesis 15 is at the tiles
  localparam int PASSES = (LANES < 16) ? 2 : 1;
  localparam int RESULT_LATENCY_MAX = 40;

  int final_count;
  int latency;
  logic reset_seen = 1'b0;
  int reset_cycles = 0;

  // checks start after a reset of 8 cycles or more, because the state before the first reset is arbitrary
  always_ff @(posedge clk) begin
    reset_cycles <= reset_result ? reset_cycles + 1 : 0;
    if (reset_cycles >= 8)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_result) begin
      final_count <= 0;
      latency <= -1;
    end else begin
      if (bc_valid[0] & bc_last[0] & (bc_pass[0] == 1'(PASSES - 1))) begin
        if (final_count == 15) begin
          final_count <= 0;
          latency <= 0;
        end else begin
          final_count <= final_count + 1;
        end
      end
      if (res_valid)
        latency <= -1;
      else if (latency >= 0)
        latency <= latency + 1;
      assert (!reset_seen | (latency < RESULT_LATENCY_MAX))
        else $error("result later than %0d cycles after the last operand", RESULT_LATENCY_MAX);
    end
  end
`endif

endmodule

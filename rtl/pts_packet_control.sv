module pts_packet_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       word_valid,
  input  logic       marker_valid,
  input  logic       marker_gb,
  input  logic       marker_neg,
  input  logic       marker_odd,
  input  logic       marker_last,
  input  logic [7:0] packet_number,
  input  logic       feeder_busy,
  input  logic       search_done,
  input  logic       search_done_bank,
  output logic       head_valid,
  output logic       head_bank,
  output logic       head_gb,
  output logic [5:0] head_index,
  output logic       head_first,
  output logic       head_neg,
  output logic       head_odd,
  output logic [3:0] head_read_enable,
  output logic       tail_valid,
  output logic       tail_gb,
  output logic       tail_first,
  output logic       tail_neg,
  output logic       tail_odd,
  output logic       tail_write_active,
  output logic       tail_write_bank,
  output logic [2:0] tail_write_index,
  output logic       tail_write_ga,
  output logic       tail_write_gb,
  output logic [1:0] bank_state_a,
  output logic [1:0] bank_state_b,
  output logic       packet_open,
  output logic       search_start,
  output logic       search_bank,
  output logic [7:0] search_packet,
  output logic       search_has_ga,
  output logic       search_has_gb,
  output logic [7:0] search_ga_count,
  output logic [7:0] search_gb_count,
  output logic       packet_event,
  output logic       timeout_event,
  output logic       marker_error_event,
  output logic       res_drop,
  output logic [7:0] res_drop_pkt
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] AVERAGING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] SEARCHING = 2'd3;

  // span_index is the span word that the latest occurrence gives with the next valid word. It stops at 384,
  // past the time-out, so that the stop test is two bits rather than a compare.
  localparam logic [8:0] INDEX_NONE = 9'd384;
  localparam logic [8:0] INDEX_HEAD_END = 9'd63;
  localparam logic [8:0] INDEX_SPACING = 9'd64;
  localparam logic [8:0] INDEX_SPAN_END = 9'd71;
  localparam logic [8:0] INDEX_TIMEOUT = 9'd327;

  logic       last_seen;
  logic       dropped;
  logic       packet_bank;
  logic       seen_ga;
  logic       seen_gb;
  logic [8:0] span_index;
  logic       latest_gb;
  logic       latest_neg;
  logic       latest_odd;
  logic       latest_first;
  logic       tracked_active;
  logic [2:0] tracked_count;
  logic       tracked_gb;
  logic       tracked_neg;
  logic       tracked_odd;
  logic       tracked_first;
  logic [1:0] bank_state [2];
  logic [7:0] bank_packet [2];
  logic [1:0] bank_has_ga;
  logic [1:0] bank_has_gb;
  logic [7:0] bank_ga_count [2];
  logic [7:0] bank_gb_count [2];
  logic       close_pending;
  logic       close_bank;
  logic       write_start;
  logic       write_start_bank;

  logic       index_stopped;
  logic       marker;
  logic       open_new;
  logic       spacing_ok;
  logic       accept;
  logic       marker_error;
  logic       free_a;
  logic       free_b;
  logic       drop_new;
  logic       bank_new;
  logic       occurrence_bank;
  logic       occurrence_write;
  logic       occurrence_first;
  logic       head_from_marker;
  logic       head_from_latest;
  logic       head_next_valid;
  logic       head_next_bank;
  logic       head_next_gb;
  logic       head_next_first;
  logic       tracked_load;
  logic       tracked_produce;
  logic       close_last;
  logic       timeout;
  logic       close_write;
  logic       write_done;
  logic       full_a;
  logic       full_b;
  logic [1:0] take;
  logic [1:0] step_ga;
  logic [1:0] step_gb;

  // marker rules
  assign index_stopped = span_index[8] & span_index[7];
  assign marker = word_valid & marker_valid;
  assign open_new = marker & ~packet_open;
  assign spacing_ok = (span_index >= INDEX_SPACING) | ((span_index == INDEX_HEAD_END) & latest_odd & marker_odd);
  assign accept = open_new | (marker & packet_open & ~last_seen & spacing_ok);
  assign marker_error = marker & packet_open & ~accept;

  // bank choice at the first marker
  assign free_a = bank_state[0] == FREE;
  assign free_b = bank_state[1] == FREE;
  assign drop_new = ~free_a & ~free_b;
  assign bank_new = ~free_a;

  assign occurrence_bank = open_new ? bank_new : packet_bank;
  assign occurrence_write = open_new ? ~drop_new : ~dropped;
  assign occurrence_first = open_new | (marker_gb ? ~seen_gb : ~seen_ga);

  // head word of this input word
  assign head_from_marker = accept & ~marker_odd;
  assign head_from_latest = word_valid & (span_index <= INDEX_HEAD_END);
  assign head_next_valid = head_from_marker ? occurrence_write : (head_from_latest & ~dropped);
  assign head_next_bank = head_from_marker ? occurrence_bank : packet_bank;
  assign head_next_gb = head_from_marker ? marker_gb : latest_gb;
  assign head_next_first = head_from_marker ? occurrence_first : latest_first;

  // tail words follow head word 63
  assign tracked_load = word_valid & (span_index == INDEX_HEAD_END);
  assign tracked_produce = word_valid & tracked_active;

  // close and time-out
  assign close_last = word_valid & packet_open & last_seen & (span_index == INDEX_SPAN_END);
  assign timeout = word_valid & packet_open & ~last_seen & (span_index == INDEX_TIMEOUT) & ~accept;
  assign close_write = (close_last | timeout) & ~dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_read_enable <= 4'b0000;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_next_valid;
      head_read_enable <= {4{head_next_valid & ~head_next_first}} & (4'b0001 << {head_next_bank, head_next_gb});
      tail_valid <= tracked_produce & ~dropped;
    end
  end

  always_ff @(posedge clk) begin
    head_bank <= head_next_bank;
    head_gb <= head_next_gb;
    head_index <= head_from_marker ? 6'd0 : span_index[5:0];
    head_first <= head_next_first;
    head_neg <= head_from_marker ? marker_neg : latest_neg;
    head_odd <= head_from_marker ? 1'b0 : latest_odd;
    tail_gb <= tracked_gb;
    tail_first <= tracked_first;
    tail_neg <= tracked_neg;
    tail_odd <= tracked_odd;
  end

  // latest occurrence
  always_ff @(posedge clk) begin
    if (reset)
      span_index <= INDEX_NONE;
    else if (accept)
      span_index <= marker_odd ? 9'd0 : 9'd1;
    else if (word_valid & ~index_stopped)
      span_index <= span_index + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      latest_gb <= marker_gb;
      latest_neg <= marker_neg;
      latest_odd <= marker_odd;
      latest_first <= occurrence_first;
    end
  end

  // occurrence in its tail words
  always_ff @(posedge clk) begin
    if (reset) begin
      tracked_active <= 1'b0;
    end else if (tracked_load) begin
      tracked_active <= 1'b1;
    end else if (tracked_produce & (tracked_count == 3'd7)) begin
      tracked_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tracked_load) begin
      tracked_count <= 3'd0;
      tracked_gb <= latest_gb;
      tracked_neg <= latest_neg;
      tracked_odd <= latest_odd;
      tracked_first <= latest_first;
    end else if (tracked_produce) begin
      tracked_count <= tracked_count + 3'd1;
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (reset)
      packet_open <= 1'b0;
    else if (open_new)
      packet_open <= 1'b1;
    else if (close_last | timeout)
      packet_open <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (open_new) begin
      last_seen <= marker_last;
      dropped <= drop_new;
      packet_bank <= bank_new;
      seen_ga <= ~marker_gb;
      seen_gb <= marker_gb;
    end else if (accept) begin
      last_seen <= marker_last;
      seen_ga <= seen_ga | ~marker_gb;
      seen_gb <= seen_gb | marker_gb;
    end
  end

  always_ff @(posedge clk) begin
    if (open_new & ~drop_new) begin
      bank_packet[bank_new] <= packet_number;
      bank_has_ga[bank_new] <= ~marker_gb;
      bank_has_gb[bank_new] <= marker_gb;
    end else if (accept & ~open_new & ~dropped) begin
      bank_has_ga[packet_bank] <= bank_has_ga[packet_bank] | ~marker_gb;
      bank_has_gb[packet_bank] <= bank_has_gb[packet_bank] | marker_gb;
    end
  end

  // occurrence counts, each bank with its own incrementers
  // the hold at 255 is taken in the data rather than the enable, so that it stays off the late accept path
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      take[bank] = open_new & ~drop_new & (bank_new == bank[0]);
      step_ga[bank] = accept & ~open_new & ~dropped & (packet_bank == bank[0]) & ~marker_gb;
      step_gb[bank] = accept & ~open_new & ~dropped & (packet_bank == bank[0]) & marker_gb;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (take[bank])
        bank_ga_count[bank] <= {7'd0, ~marker_gb};
      else if (step_ga[bank])
        bank_ga_count[bank] <= bank_ga_count[bank] + {7'd0, ~(&bank_ga_count[bank])};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (take[bank])
        bank_gb_count[bank] <= {7'd0, marker_gb};
      else if (step_gb[bank])
        bank_gb_count[bank] <= bank_gb_count[bank] + {7'd0, ~(&bank_gb_count[bank])};
    end
  end

  // tail write-out, started once the last tail word is in the tail registers
  always_ff @(posedge clk) begin
    if (reset) begin
      close_pending <= 1'b0;
      write_start <= 1'b0;
    end else begin
      close_pending <= close_write;
      write_start <= close_pending;
    end
  end

  always_ff @(posedge clk) begin
    close_bank <= packet_bank;
    write_start_bank <= close_bank;
  end

  assign write_done = tail_write_active & (tail_write_index == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_write_active <= 1'b0;
      tail_write_ga <= 1'b0;
      tail_write_gb <= 1'b0;
    end else if (write_start) begin
      tail_write_active <= 1'b1;
      tail_write_ga <= bank_has_ga[write_start_bank];
      tail_write_gb <= bank_has_gb[write_start_bank];
    end else if (write_done) begin
      tail_write_active <= 1'b0;
      tail_write_ga <= 1'b0;
      tail_write_gb <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      tail_write_bank <= write_start_bank;
      tail_write_index <= 3'd0;
    end else if (tail_write_active) begin
      tail_write_index <= tail_write_index + 3'd1;
    end
  end

  // bank states
  assign full_a = bank_state[0] == FULL;
  assign full_b = bank_state[1] == FULL;
  assign search_start = ~feeder_busy & (full_a | full_b);
  assign search_bank = ~full_a;
  assign search_packet = bank_packet[search_bank];
  assign search_has_ga = bank_has_ga[search_bank];
  assign search_has_gb = bank_has_gb[search_bank];
  assign search_ga_count = bank_ga_count[search_bank];
  assign search_gb_count = bank_gb_count[search_bank];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (reset)
        bank_state[bank] <= FREE;
      else if (open_new & ~drop_new & (bank_new == bank[0]))
        bank_state[bank] <= AVERAGING;
      else if (write_done & (tail_write_bank == bank[0]))
        bank_state[bank] <= FULL;
      else if (search_start & (search_bank == bank[0]))
        bank_state[bank] <= SEARCHING;
      else if (search_done & (search_done_bank == bank[0]))
        bank_state[bank] <= FREE;
    end
  end

  assign bank_state_a = bank_state[0];
  assign bank_state_b = bank_state[1];

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_event <= 1'b0;
      timeout_event <= 1'b0;
      marker_error_event <= 1'b0;
      res_drop <= 1'b0;
      res_drop_pkt <= 8'd0;
    end else begin
      packet_event <= open_new;
      timeout_event <= timeout;
      marker_error_event <= marker_error;
      res_drop <= open_new & drop_new;
      if (open_new & drop_new)
        res_drop_pkt <= packet_number;
    end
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
      assert (!(head_from_marker & head_from_latest))
        else $error("two head words in one input word");
      assert (!(tracked_load & tracked_active))
        else $error("tail tracker loaded while busy");
      assert (!(write_start & tail_write_active))
        else $error("tail write-out started while busy");
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_state[bank] != FREE) begin
          assert ((bank_ga_count[bank] != 8'd0) == bank_has_ga[bank])
            else $error("bank %0d Ga count disagrees with its type flag", bank);
          assert ((bank_gb_count[bank] != 8'd0) == bank_has_gb[bank])
            else $error("bank %0d Gb count disagrees with its type flag", bank);
        end
      end
    end
  end
`endif

endmodule

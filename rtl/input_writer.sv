// ============================================================================
// input_writer.sv  Regionizer stream framing and buffer writes
// ============================================================================

module input_writer #(
  parameter int CHARGED_PER_TILE = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_n_pin,
  input  logic         test_se,

  input  logic         port_open,
  input  logic         cfg_enable,

  input  logic [127:0] rgn_chg_data,
  input  logic         rgn_chg_valid,
  input  logic         rgn_chg_first,
  input  logic         rgn_chg_last,
  output logic         rgn_chg_ready,
  input  logic [127:0] rgn_neu_data,
  input  logic         rgn_neu_valid,
  input  logic         rgn_neu_first,
  input  logic         rgn_neu_last,
  output logic         rgn_neu_ready,

  output logic         stat_draining,
  output logic         stat_aligning,
  output logic         writer_stopped,
  output logic         drop_chg,
  output logic         drop_neu,

  output logic [1:0]   neu_bank_full,
  output logic [15:0]  neu_bank_event,
  output logic [59:0]  neu_region_count,
  input  logic [1:0]   neu_release,
  output logic [1:0]   chg_bank_full,
  output logic [15:0]  chg_bank_event,
  output logic [59:0]  chg_region_count,
  input  logic [1:0]   chg_release,

  output logic         neu_wr_en,
  output logic         neu_wr_bank,
  output logic [7:0]   neu_wr_addr,
  output logic [63:0]  neu_wr_word0,
  output logic [63:0]  neu_wr_word1,
  output logic         chg_wr_en,
  output logic         chg_wr_bank,
  output logic [7:0]   chg_wr_addr,
  output logic [34:0]  chg_wr_word0,
  output logic [34:0]  chg_wr_word1
);

  localparam int CHG = 0;
  localparam int NEU = 1;

  typedef enum logic [1:0] {
    MODE_STOPPED = 2'd0,
    MODE_ALIGN   = 2'd1,
    MODE_RUN     = 2'd2,
    MODE_DRAIN   = 2'd3
  } mode_t;

  // ==========================================================================
  // Check enable
  // ==========================================================================

  // rst comes from tree registers that can hold any value at power-up, so
  // the checks also wait for the reset pin. The pin stays low for longer
  // than the tree is deep, so rst is high whenever the pin rises, and a low
  // rst with the pin high means that this block has been reset.
  logic checking;

  assign checking = reset_n_pin & ~rst;

  // ==========================================================================
  // Stream views
  // ==========================================================================

  logic [1:0]       port_valid;
  logic [1:0]       port_first;
  logic [1:0]       port_last;
  logic [1:0]       ready_q;
  logic [1:0]       handshake;
  logic [1:0][1:0]  release_pulse;

  assign port_valid    = {rgn_neu_valid, rgn_chg_valid};
  assign port_first    = {rgn_neu_first, rgn_chg_first};
  assign port_last     = {rgn_neu_last, rgn_chg_last};
  assign release_pulse = {neu_release, chg_release};
  assign handshake     = port_valid & ready_q;

  assign rgn_chg_ready = ready_q[CHG];
  assign rgn_neu_ready = ready_q[NEU];

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        chg_port_clk;
  logic        neu_port_clk;

  logic        chg_beat_first;
  logic        chg_beat_last;
  logic [7:0]  chg_beat_event;
  logic [34:0] chg_beat_word0;
  logic [34:0] chg_beat_word1;

  logic        neu_beat_first;
  logic        neu_beat_last;
  logic [63:0] neu_beat_word0;
  logic [63:0] neu_beat_word1;

  clock_gate u_chg_port_gate (
    .clk       (clk),
    .enable    (handshake[CHG]),
    .test_se   (test_se),
    .gated_clk (chg_port_clk)
  );

  clock_gate u_neu_port_gate (
    .clk       (clk),
    .enable    (handshake[NEU]),
    .test_se   (test_se),
    .gated_clk (neu_port_clk)
  );

  always_ff @(posedge chg_port_clk) begin
    chg_beat_first <= rgn_chg_first;
    chg_beat_last  <= rgn_chg_last;
    chg_beat_event <= rgn_chg_data[63:56];
    chg_beat_word0 <= rgn_chg_data[34:0];
    chg_beat_word1 <= rgn_chg_data[98:64];
  end

  always_ff @(posedge neu_port_clk) begin
    neu_beat_first <= rgn_neu_first;
    neu_beat_last  <= rgn_neu_last;
    neu_beat_word0 <= rgn_neu_data[63:0];
    neu_beat_word1 <= rgn_neu_data[127:64];
  end

  logic [1:0]      beat_first;
  logic [1:0]      beat_last;
  logic [1:0][7:0] beat_event;

  assign beat_first = {neu_beat_first, chg_beat_first};
  assign beat_last  = {neu_beat_last, chg_beat_last};
  assign beat_event = {neu_beat_word0[63:56], chg_beat_event};

  // ==========================================================================
  // Mode, alignment and drain
  // ==========================================================================

  mode_t             mode_q;
  mode_t             mode_d;
  logic signed [2:0] lead_q;
  logic signed [3:0] lead_sum;
  logic [1:0]        behind;
  logic [1:0]        owed_in;
  logic [1:0]        beat_valid;
  logic [1:0]        beat_parked;
  logic [1:0]        done;
  logic [1:0]        pipe_busy;

  logic              both_parked;
  logic [7:0]        event_gap;
  logic              match;
  logic [1:0]        align_drop;

  // Events begun on the charged stream minus those begun on the neutral one
  assign behind[CHG] = lead_q[2];
  assign behind[NEU] = ~lead_q[2] & (lead_q != 3'sd0);

  // First beats accepted while running, or by the lagging stream in a drain
  assign owed_in[CHG] = port_first[CHG] & ((mode_q == MODE_RUN & cfg_enable) | (mode_q == MODE_DRAIN & behind[CHG]));
  assign owed_in[NEU] = port_first[NEU] & ((mode_q == MODE_RUN & cfg_enable) | (mode_q == MODE_DRAIN & behind[NEU]));

  assign lead_sum = 4'(lead_q) + 4'(handshake[CHG] & owed_in[CHG]) - 4'(handshake[NEU] & owed_in[NEU]);

  // Event number compare
  assign both_parked = &(beat_valid & beat_parked);
  assign event_gap   = beat_event[NEU] - beat_event[CHG];
  assign match       = (mode_q == MODE_ALIGN) & cfg_enable & both_parked & (event_gap == 8'd0);

  // A gap of exactly 128 has no older side, and the charged beat is dropped.
  assign align_drop[CHG] = (mode_q == MODE_ALIGN) & both_parked & (event_gap != 8'd0) & (~event_gap[7] | (event_gap == 8'h80));
  assign align_drop[NEU] = (mode_q == MODE_ALIGN) & both_parked & event_gap[7] & (event_gap != 8'h80);

  always_comb begin
    mode_d = mode_q;
    case (mode_q)
      MODE_STOPPED: begin
        if (cfg_enable) begin
          mode_d = MODE_ALIGN;
        end
      end
      MODE_ALIGN: begin
        if (!cfg_enable) begin
          mode_d = MODE_STOPPED;
        end else if (match) begin
          mode_d = MODE_RUN;
        end
      end
      MODE_RUN: begin
        if (!cfg_enable) begin
          mode_d = MODE_DRAIN;
        end
      end
      default: begin
        if (&done && cfg_enable) begin
          mode_d = MODE_ALIGN;
        end else if (&done) begin
          mode_d = MODE_STOPPED;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= MODE_STOPPED;
      lead_q <= 3'sd0;
    end else begin
      mode_q <= mode_d;
      lead_q <= lead_sum[2:0];
    end
  end

  assign stat_draining  = mode_q == MODE_DRAIN;
  assign stat_aligning  = mode_q == MODE_ALIGN;
  assign writer_stopped = (mode_q == MODE_STOPPED) & ~|pipe_busy;

  // ==========================================================================
  // Framing, bank halves and ready, per stream
  // ==========================================================================

  logic [1:0]       write;
  logic [1:0]       write_bank;
  logic [1:0][7:0]  write_addr;
  logic [1:0]       drop_q;
  logic [1:0][1:0]  bank_full;
  logic [1:0][15:0] bank_event;
  logic [1:0][59:0] region_count;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    localparam int LIMIT = (s == CHG) ? 4 * CHARGED_PER_TILE : 24;
    localparam int DELAY = (s == CHG) ? 2 : 1;

    logic             accepted;
    logic             accepted_owed;
    logic             dropped;
    logic             first_here;

    logic             valid_q;
    logic             parked_q;
    logic             owed_q;
    logic             valid_d;
    logic             parked_d;
    logic             owed_d;

    logic             open_q;
    logic             current_q;
    logic             next_q;
    logic [2:0]       region_q;
    logic [4:0]       beats_q;
    logic [1:0]       busy_q;
    logic [1:0]       full_q;
    logic [DELAY-1:0] done_pipe;
    logic [DELAY-1:0] done_bank_pipe;

    logic             frame;
    logic             half_ready;
    logic             half_freeing;
    logic             start;
    logic             park;
    logic             take;
    logic             close_first;
    logic             body;
    logic             body_write;
    logic             close_body;
    logic             complete;
    logic             consumed;
    logic [4:0]       close_count;

    logic             incoming_first;
    logic             incoming_mark;
    logic             held_mark;
    logic             parked_next;
    logic             finished;
    logic             want;

    assign beat_valid[s]  = valid_q;
    assign beat_parked[s] = parked_q;
    assign accepted       = handshake[s];
    assign accepted_owed  = owed_in[s];
    assign dropped        = align_drop[s];
    assign first_here     = beat_first[s];

    // Beat in the port register
    assign frame        = valid_q & ~parked_q;
    assign half_ready   = ~busy_q[next_q];
    assign half_freeing = release_pulse[s][next_q];
    assign start        = frame & beat_first[s] & owed_q & half_ready;
    assign close_first  = frame & beat_first[s] & open_q;
    assign body         = frame & ~beat_first[s];
    assign body_write   = body & open_q & (beats_q < 5'(LIMIT));
    assign close_body   = body & open_q & beat_last[s];
    assign complete     = close_first | (close_body & (region_q == 3'd5));
    assign consumed     = body | start;

    // A first beat that waits for its half is parked, unless the half is
    // released in this cycle, in which case it starts in the next one.
    assign park = frame & beat_first[s] & (~owed_q | (~half_ready & ~half_freeing));
    assign take = valid_q & parked_q & owed_q & (half_ready | half_freeing);

    assign close_count = beats_q + 5'(body_write);

    assign write[s]      = start | body_write;
    assign write_bank[s] = start ? next_q : current_q;
    assign write_addr[s] = start ? 8'd0 : 8'(region_q) * 8'd24 + 8'(beats_q);

    // Port register state
    always_comb begin
      valid_d  = valid_q;
      parked_d = parked_q;
      owed_d   = owed_q;
      if (accepted) begin
        valid_d  = 1'b1;
        parked_d = 1'b0;
        owed_d   = accepted_owed;
      end else if (consumed | dropped) begin
        valid_d = 1'b0;
      end else if (park) begin
        parked_d = 1'b1;
      end else if (take) begin
        parked_d = 1'b0;
      end
      if (match) begin
        owed_d = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q  <= 1'b0;
        parked_q <= 1'b0;
        owed_q   <= 1'b0;
      end else begin
        valid_q  <= valid_d;
        parked_q <= parked_d;
        owed_q   <= owed_d;
      end
    end

    // Event position
    always_ff @(posedge clk) begin
      if (rst) begin
        open_q    <= 1'b0;
        current_q <= 1'b0;
        next_q    <= 1'b0;
        region_q  <= 3'd0;
        beats_q   <= 5'd0;
      end else if (start) begin
        open_q    <= 1'b1;
        current_q <= next_q;
        next_q    <= ~next_q;
        region_q  <= beat_last[s] ? 3'd1 : 3'd0;
        beats_q   <= beat_last[s] ? 5'd0 : 5'd1;
      end else if (close_first) begin
        open_q <= 1'b0;
      end else if (close_body) begin
        open_q   <= region_q != 3'd5;
        region_q <= region_q + 3'd1;
        beats_q  <= 5'd0;
      end else if (body_write) begin
        beats_q <= beats_q + 5'd1;
      end
    end

    // The full flag rises in the cycle after the last write reaches the
    // macros, so the first read follows that write without a gap.
    always_ff @(posedge clk) begin
      if (rst) begin
        done_pipe <= '0;
      end else begin
        done_pipe <= DELAY'({done_pipe, complete});
      end
    end

    always_ff @(posedge clk) begin
      done_bank_pipe <= DELAY'({done_bank_pipe, current_q});
    end

    assign pipe_busy[s] = |done_pipe;

    // Bank halves
    always_ff @(posedge clk) begin
      if (rst) begin
        busy_q <= 2'b00;
        full_q <= 2'b00;
      end else begin
        for (int bank = 0; bank < 2; bank++) begin
          busy_q[bank] <= (busy_q[bank] & ~release_pulse[s][bank]) | (start & (next_q == 1'(bank)));
          full_q[bank] <= (full_q[bank] & ~release_pulse[s][bank]) | (done_pipe[DELAY-1] & (done_bank_pipe[DELAY-1] == 1'(bank)));
        end
      end
    end

    assign bank_full[s] = full_q;

    // Beat counts and event numbers
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic            start_here;
      logic            close_here;
      logic            count_clk;
      logic [5:0][4:0] count_q;
      logic [7:0]      event_q;

      assign start_here = start & (next_q == 1'(bank));
      assign close_here = (close_first | close_body) & (current_q == 1'(bank));

      clock_gate u_count_gate (
        .clk       (clk),
        .enable    (start_here | close_here),
        .test_se   (test_se),
        .gated_clk (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (start_here) begin
          event_q <= beat_event[s];
        end
        for (int region = 0; region < 6; region++) begin
          if (start_here) begin
            count_q[region] <= (region == 0 && beat_last[s]) ? 5'd1 : 5'd0;
          end else if (region_q == 3'(region)) begin
            count_q[region] <= close_count;
          end
        end
      end

      assign bank_event[s][8*bank +: 8]    = event_q;
      assign region_count[s][30*bank +: 30] = count_q;
    end

    // Drop pulse
    always_ff @(posedge clk) begin
      if (rst) begin
        drop_q[s] <= 1'b0;
      end else begin
        drop_q[s] <= body & ~body_write & ((mode_q == MODE_RUN) | (mode_q == MODE_DRAIN));
      end
    end

    // Ready for the next cycle
    assign incoming_first = handshake[s] & port_first[s];
    assign incoming_mark  = handshake[s] & (port_first[s] | port_last[s]);
    assign held_mark      = valid_q & (beat_first[s] | beat_last[s]);
    assign parked_next    = valid_d & parked_d;
    assign finished       = ~open_q & ~behind[s] & ~(valid_q & owed_q);
    assign done[s]        = finished & ~frame;

    // During a drain ready is withheld around every first and last beat, so
    // that no beat is taken once the stream's last event is complete.
    always_comb begin
      case (mode_d)
        MODE_RUN:   want = ~parked_next & ~(incoming_first & ((frame & first_here) | ~(half_ready | half_freeing)));
        MODE_ALIGN: want = ~parked_next & ~incoming_first;
        MODE_DRAIN: want = ~finished & ~held_mark & ~incoming_mark & ~parked_next;
        default:    want = 1'b0;
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        ready_q[s] <= 1'b0;
      end else begin
        ready_q[s] <= port_open & want;
      end
    end

    // Protocol checks
    always_ff @(posedge clk) begin
      if (checking) begin
        assert (!handshake[s] || !valid_q || consumed);
        assert ((release_pulse[s] & ~full_q) == 2'b00);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (lead_sum[3] == lead_sum[2]);
    end
  end

  assign drop_chg = drop_q[CHG];
  assign drop_neu = drop_q[NEU];

  assign chg_bank_full    = bank_full[CHG];
  assign chg_bank_event   = bank_event[CHG];
  assign chg_region_count = region_count[CHG];
  assign neu_bank_full    = bank_full[NEU];
  assign neu_bank_event   = bank_event[NEU];
  assign neu_region_count = region_count[NEU];

  // ==========================================================================
  // Neutral write stage
  // ==========================================================================

  logic neu_write_clk;

  clock_gate u_neu_write_gate (
    .clk       (clk),
    .enable    (write[NEU]),
    .test_se   (test_se),
    .gated_clk (neu_write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      neu_wr_en <= 1'b0;
    end else begin
      neu_wr_en <= write[NEU];
    end
  end

  always_ff @(posedge neu_write_clk) begin
    neu_wr_bank  <= write_bank[NEU];
    neu_wr_addr  <= write_addr[NEU];
    neu_wr_word0 <= neu_beat_word0;
    neu_wr_word1 <= neu_beat_word1;
  end

  // ==========================================================================
  // Charged conversion and write stage
  // ==========================================================================

  logic        chg_convert_clk;
  logic        chg_write_clk;
  logic        chg_convert_valid;
  logic        chg_convert_bank;
  logic [7:0]  chg_convert_addr;
  logic [34:0] chg_convert_word0;
  logic [34:0] chg_convert_word1;
  logic [12:0] lane0_log;
  logic [12:0] lane1_log;
  logic        lane0_zero;
  logic        lane1_zero;

  clock_gate u_chg_convert_gate (
    .clk       (clk),
    .enable    (write[CHG]),
    .test_se   (test_se),
    .gated_clk (chg_convert_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      chg_convert_valid <= 1'b0;
    end else begin
      chg_convert_valid <= write[CHG];
    end
  end

  always_ff @(posedge chg_convert_clk) begin
    chg_convert_bank  <= write_bank[CHG];
    chg_convert_addr  <= write_addr[CHG];
    chg_convert_word0 <= chg_beat_word0;
    chg_convert_word1 <= chg_beat_word1;
  end

  range_log2 #(
    .WIDTH (14)
  ) u_lane0_log (
    .value    (chg_convert_word0[13:0]),
    .log_code (lane0_log),
    .zero     (lane0_zero)
  );

  range_log2 #(
    .WIDTH (14)
  ) u_lane1_log (
    .value    (chg_convert_word1[13:0]),
    .log_code (lane1_log),
    .zero     (lane1_zero)
  );

  clock_gate u_chg_write_gate (
    .clk       (clk),
    .enable    (chg_convert_valid),
    .test_se   (test_se),
    .gated_clk (chg_write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      chg_wr_en <= 1'b0;
    end else begin
      chg_wr_en <= chg_convert_valid;
    end
  end

  // pT becomes log2(pT²) = 2 LOG(pT), with the filled flag above the vertex flag
  always_ff @(posedge chg_write_clk) begin
    chg_wr_bank  <= chg_convert_bank;
    chg_wr_addr  <= chg_convert_addr;
    chg_wr_word0 <= {~lane0_zero, chg_convert_word0[34:14], lane0_log << 1};
    chg_wr_word1 <= {~lane1_zero, chg_convert_word1[34:14], lane1_log << 1};
  end

endmodule

// ============================================================================
// idle_status.sv  Idle status of the neutral feeder against its mutant
// ============================================================================

// The mutant feeder gets every input of the design's own feeder, and the
// miter compares the two stat_idle registers. Neither feeder reads its
// stat_idle, so while the two agree both designs keep one state, and one
// copy of the writer and the charged feeder serves both. The APB block,
// event buffer and completion buffer are cut out, which leaves the
// configuration, buffer words and credit returns free.
module idle_status (
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_n_pin,
  input  logic         port_open,
  input  logic         cfg_enable,
  input  logic [11:0]  cfg_eta_bands,
  input  logic [127:0] rgn_chg_data,
  input  logic         rgn_chg_valid,
  input  logic         rgn_chg_first,
  input  logic         rgn_chg_last,
  input  logic [127:0] rgn_neu_data,
  input  logic         rgn_neu_valid,
  input  logic         rgn_neu_first,
  input  logic         rgn_neu_last,
  input  logic [63:0]  neu_rd_word0,
  input  logic [63:0]  neu_rd_word1,
  input  logic [34:0]  chg_rd_word0,
  input  logic [34:0]  chg_rd_word1,
  input  logic         credit_return
);

  // ==========================================================================
  // Reset at start
  // ==========================================================================

  // rst stands for the west reset of the tree and is free after the second
  // clock edge, so a reset can fall in any cycle of any transfer.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges < 2'd2) begin
      assume (rst);
    end
  end

  // ==========================================================================
  // Writer and feeders
  // ==========================================================================

  logic        test_se;
  logic [1:0]  neu_bank_full;
  logic [15:0] neu_bank_event;
  logic [59:0] neu_region_count;
  logic [1:0]  neu_release;
  logic [1:0]  chg_bank_full;
  logic [59:0] chg_region_count;
  logic [1:0]  chg_release;
  logic        writer_stopped;
  logic        load_ready;
  logic        charged_busy;
  logic        region_start;
  logic        stat_idle;
  logic        mutant_idle;

  assign test_se = 1'b0;

  input_writer u_input_writer (
    .clk              (clk),
    .rst              (rst),
    .reset_n_pin      (reset_n_pin),
    .test_se          (test_se),
    .port_open        (port_open),
    .cfg_enable       (cfg_enable),
    .rgn_chg_data     (rgn_chg_data),
    .rgn_chg_valid    (rgn_chg_valid),
    .rgn_chg_first    (rgn_chg_first),
    .rgn_chg_last     (rgn_chg_last),
    .rgn_chg_ready    (),
    .rgn_neu_data     (rgn_neu_data),
    .rgn_neu_valid    (rgn_neu_valid),
    .rgn_neu_first    (rgn_neu_first),
    .rgn_neu_last     (rgn_neu_last),
    .rgn_neu_ready    (),
    .stat_draining    (),
    .stat_aligning    (),
    .writer_stopped   (writer_stopped),
    .drop_chg         (),
    .drop_neu         (),
    .neu_bank_full    (neu_bank_full),
    .neu_bank_event   (neu_bank_event),
    .neu_region_count (neu_region_count),
    .neu_release      (neu_release),
    .chg_bank_full    (chg_bank_full),
    .chg_bank_event   (),
    .chg_region_count (chg_region_count),
    .chg_release      (chg_release),
    .neu_wr_en        (),
    .neu_wr_bank      (),
    .neu_wr_addr      (),
    .neu_wr_word0     (),
    .neu_wr_word1     (),
    .chg_wr_en        (),
    .chg_wr_bank      (),
    .chg_wr_addr      (),
    .chg_wr_word0     (),
    .chg_wr_word1     ()
  );

  charged_feeder u_charged_feeder (
    .clk              (clk),
    .rst              (rst),
    .test_se          (test_se),
    .chg_bank_full    (chg_bank_full),
    .chg_region_count (chg_region_count),
    .chg_release      (chg_release),
    .chg_rd_en        (),
    .chg_rd_bank      (),
    .chg_rd_addr      (),
    .chg_rd_word0     (chg_rd_word0),
    .chg_rd_word1     (chg_rd_word1),
    .region_start     (region_start),
    .load_ready       (load_ready),
    .charged_busy     (charged_busy),
    .load_enable      (),
    .load_slot0       (),
    .load_slot1       (),
    .load_data0       (),
    .load_data1       ()
  );

  neutral_feeder u_neutral_feeder (
    .clk              (clk),
    .rst              (rst),
    .test_se          (test_se),
    .neu_bank_full    (neu_bank_full),
    .neu_bank_event   (neu_bank_event),
    .neu_region_count (neu_region_count),
    .neu_release      (neu_release),
    .neu_rd_en        (),
    .neu_rd_bank      (),
    .neu_rd_addr      (),
    .neu_rd_word0     (neu_rd_word0),
    .neu_rd_word1     (neu_rd_word1),
    .cfg_enable       (cfg_enable),
    .cfg_eta_bands    (cfg_eta_bands),
    .load_ready       (load_ready),
    .charged_busy     (charged_busy),
    .chg_bank_full    (chg_bank_full),
    .region_start     (region_start),
    .credit_return    (credit_return),
    .issue_valid      (),
    .issue_start      (),
    .issue_first      (),
    .issue_event      (),
    .issue_pt0        (),
    .issue_eta0       (),
    .issue_phi0       (),
    .issue_pid0       (),
    .issue_pt1        (),
    .issue_eta1       (),
    .issue_phi1       (),
    .issue_pid1       (),
    .issue_eta_band   (),
    .writer_stopped   (writer_stopped),
    .stat_idle        (stat_idle)
  );

  neutral_feeder_mutant u_mutant_feeder (
    .clk              (clk),
    .rst              (rst),
    .test_se          (test_se),
    .neu_bank_full    (neu_bank_full),
    .neu_bank_event   (neu_bank_event),
    .neu_region_count (neu_region_count),
    .neu_release      (),
    .neu_rd_en        (),
    .neu_rd_bank      (),
    .neu_rd_addr      (),
    .neu_rd_word0     (neu_rd_word0),
    .neu_rd_word1     (neu_rd_word1),
    .cfg_enable       (cfg_enable),
    .cfg_eta_bands    (cfg_eta_bands),
    .load_ready       (load_ready),
    .charged_busy     (charged_busy),
    .chg_bank_full    (chg_bank_full),
    .region_start     (),
    .credit_return    (credit_return),
    .issue_valid      (),
    .issue_start      (),
    .issue_first      (),
    .issue_event      (),
    .issue_pt0        (),
    .issue_eta0       (),
    .issue_phi0       (),
    .issue_pid0       (),
    .issue_pt1        (),
    .issue_eta1       (),
    .issue_phi1       (),
    .issue_pid1       (),
    .issue_eta_band   (),
    .writer_stopped   (writer_stopped),
    .stat_idle        (mutant_idle)
  );

  // ==========================================================================
  // Helper invariants
  // ==========================================================================

  logic       loading;
  logic       awaiting;
  logic       load_ready_q;
  logic [2:0] charged_region;
  logic [4:0] charged_step;
  logic       charged_bank;
  logic [1:0] charged_release;
  logic       active;
  logic       released;
  logic [2:0] neutral_region;
  logic [4:0] neutral_beat;
  logic       neutral_bank;
  logic [1:0] neutral_release;

  assign loading         = u_charged_feeder.loading;
  assign awaiting        = u_charged_feeder.awaiting_start;
  assign load_ready_q    = u_charged_feeder.load_ready;
  assign charged_region  = u_charged_feeder.region;
  assign charged_step    = u_charged_feeder.step;
  assign charged_bank    = u_charged_feeder.bank;
  assign charged_release = u_charged_feeder.chg_release;
  assign active          = u_neutral_feeder.active;
  assign released        = u_neutral_feeder.released;
  assign neutral_region  = u_neutral_feeder.region;
  assign neutral_beat    = u_neutral_feeder.beat;
  assign neutral_bank    = u_neutral_feeder.bank;
  assign neutral_release = u_neutral_feeder.neu_release;

  // load_region is the region of the load begun and not yet handed over.
  // Once its last step has passed, the charged region counter already names
  // the region after it.
  logic [2:0] load_region;
  logic [2:0] previous_region;
  logic [2:0] next_start;
  logic       charged_released;

  assign load_region      = loading ? charged_region : (charged_region == 3'd0 ? 3'd5 : charged_region - 3'd1);
  assign previous_region  = load_region == 3'd0 ? 3'd5 : load_region - 3'd1;
  assign next_start       = charged_region == 3'd0 ? 3'd5 : charged_region - 3'd1;
  assign charged_released = loading & (charged_region == 3'd5) & (charged_step >= 5'd22);

  always_comb begin
    if (edges >= 2'd2) begin
      // ranges
      assert (charged_region <= 3'd5);
      assert (charged_step <= 5'd23);
      assert (neutral_region <= 3'd5);
      assert (neutral_beat <= 5'd23);
      assert (loading || charged_step == 5'd0);
      assert (active || neutral_beat == 5'd0);

      // charged hand-over
      assert (!loading || (awaiting && !load_ready_q));
      assert (!load_ready_q || (awaiting && !loading));

      // bank halves held while in use
      assert (!((loading || charged_region != 3'd0) && !charged_released) || chg_bank_full[charged_bank]);
      assert (charged_release == ((loading && charged_region == 3'd5 && charged_step == 5'd21) ? (charged_bank ? 2'b10 : 2'b01) : 2'b00));
      assert (!released || (active && neutral_region == 3'd5 && neutral_beat >= 5'd22));
      assert (!neutral_release[neutral_bank] || released);
      assert (!neutral_release[!neutral_bank] || (!active && neutral_region == 3'd0));
      assert (!((active || neutral_region != 3'd0) && !released) || neu_bank_full[neutral_bank]);

      // mutant feeder in step
      assert (u_mutant_feeder.active == active);
      assert (u_mutant_feeder.bank == neutral_bank);
      assert (u_mutant_feeder.beat == neutral_beat);
      assert (u_mutant_feeder.region == neutral_region);
      assert (u_mutant_feeder.credits == u_neutral_feeder.credits);
      assert (u_mutant_feeder.credit_return_q == u_neutral_feeder.credit_return_q);

      // feeders one region apart
      if (awaiting) begin
        assert (neutral_region == (active ? previous_region : load_region));
      end else begin
        assert (!loading);
        assert (neutral_region == (active ? next_start : charged_region));
      end
    end
  end

  // ==========================================================================
  // Miter
  // ==========================================================================

  always_comb begin
    if (edges >= 2'd2) begin
      miter_idle : assert (mutant_idle == stat_idle);
    end
  end

endmodule

// ============================================================================
// puppi_top.sv  Kiwano-PUPPI engine top level
// ============================================================================

module puppi_top #(
  parameter int CHARGED_PER_TILE = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  // Regionizer streams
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

  // Jet stage stream
  output logic [127:0] jet_data,
  output logic         jet_valid,
  output logic         jet_first,
  output logic         jet_last,
  input  logic         jet_ready,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         test_se,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic reset_n_sync;
  logic tree_reset;
  logic port_open;

  reset_sync u_reset_sync (
    .clk          (clk),
    .reset_n_pin  (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (reset_n_sync)
  );

  port_gate #(
    .TREE_STAGES (3)
  ) u_port_gate (
    .clk          (clk),
    .reset_n_sync (reset_n_sync),
    .tree_reset   (tree_reset),
    .port_open    (port_open)
  );

  // Reset tree: spine centre, row halves and spine leaves, tiles
  logic       reset_spine;
  logic       reset_upper;
  logic       reset_lower;
  logic       reset_west;
  logic       reset_centre;
  logic       reset_east;
  logic [7:0] reset_tile;

  // The tree registers have common inputs and are kept apart, so each
  // drives its own branch of the spine.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_spine  <= tree_reset;
    reset_upper  <= reset_spine;
    reset_lower  <= reset_spine;
    reset_west   <= reset_spine;
    reset_centre <= reset_spine;
    reset_east   <= reset_spine;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      reset_tile[i]     <= reset_upper;
      reset_tile[i + 4] <= reset_lower;
    end
  end

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  logic         cfg_enable;
  logic [16:0]  cfg_dr2_min;
  logic [16:0]  cfg_dr2_max;
  logic [13:0]  cfg_pt_band0;
  logic [13:0]  cfg_pt_band1;
  logic [13:0]  cfg_pt_band2;
  logic [11:0]  cfg_eta_bands;
  logic [207:0] cfg_median;
  logic [159:0] cfg_rms_inv;

  logic         stat_idle;
  logic         stat_draining;
  logic         stat_aligning;
  logic         writer_stopped;
  logic         drop_chg;
  logic         drop_neu;

  logic         wm_req;
  logic         wm_write;
  logic         wm_lane;
  logic [7:0]   wm_addr;
  logic [31:0]  wm_wdata;
  logic         wm_done;
  logic [31:0]  wm_rdata;

  apb_config u_apb_config (
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst           (reset_centre),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .test_se       (test_se),
    .cfg_enable    (cfg_enable),
    .cfg_dr2_min   (cfg_dr2_min),
    .cfg_dr2_max   (cfg_dr2_max),
    .cfg_pt_band0  (cfg_pt_band0),
    .cfg_pt_band1  (cfg_pt_band1),
    .cfg_pt_band2  (cfg_pt_band2),
    .cfg_eta_bands (cfg_eta_bands),
    .cfg_median    (cfg_median),
    .cfg_rms_inv   (cfg_rms_inv),
    .stat_idle     (stat_idle),
    .stat_draining (stat_draining),
    .stat_aligning (stat_aligning),
    .drop_chg      (drop_chg),
    .drop_neu      (drop_neu),
    .wm_req        (wm_req),
    .wm_write      (wm_write),
    .wm_lane       (wm_lane),
    .wm_addr       (wm_addr),
    .wm_wdata      (wm_wdata),
    .wm_done       (wm_done),
    .wm_rdata      (wm_rdata)
  );

  // ==========================================================================
  // Input writer and event buffer
  // ==========================================================================

  logic [1:0]  neu_bank_full;
  logic [15:0] neu_bank_event;
  logic [59:0] neu_region_count;
  logic [1:0]  neu_release;
  logic        neu_rd_en;
  logic        neu_rd_bank;
  logic [7:0]  neu_rd_addr;
  logic [63:0] neu_rd_word0;
  logic [63:0] neu_rd_word1;

  logic [1:0]  chg_bank_full;
  logic [59:0] chg_region_count;
  logic [1:0]  chg_release;
  logic        chg_rd_en;
  logic        chg_rd_bank;
  logic [7:0]  chg_rd_addr;
  logic [34:0] chg_rd_word0;
  logic [34:0] chg_rd_word1;

  logic        buffer_write_neu;
  logic        buffer_write_chg;
  logic        buffer_write_bank_neu;
  logic        buffer_write_bank_chg;
  logic [7:0]  buffer_write_addr_neu;
  logic [7:0]  buffer_write_addr_chg;
  logic [63:0] buffer_write_neu0;
  logic [63:0] buffer_write_neu1;
  logic [34:0] buffer_write_chg0;
  logic [34:0] buffer_write_chg1;

  input_writer #(
    .CHARGED_PER_TILE (CHARGED_PER_TILE)
  ) u_input_writer (
    .clk              (clk),
    .rst              (reset_west),
    .reset_n_pin      (rst_n),
    .test_se          (test_se),
    .port_open        (port_open),
    .cfg_enable       (cfg_enable),
    .rgn_chg_data     (rgn_chg_data),
    .rgn_chg_valid    (rgn_chg_valid),
    .rgn_chg_first    (rgn_chg_first),
    .rgn_chg_last     (rgn_chg_last),
    .rgn_chg_ready    (rgn_chg_ready),
    .rgn_neu_data     (rgn_neu_data),
    .rgn_neu_valid    (rgn_neu_valid),
    .rgn_neu_first    (rgn_neu_first),
    .rgn_neu_last     (rgn_neu_last),
    .rgn_neu_ready    (rgn_neu_ready),
    .stat_draining    (stat_draining),
    .stat_aligning    (stat_aligning),
    .writer_stopped   (writer_stopped),
    .drop_chg         (drop_chg),
    .drop_neu         (drop_neu),
    .neu_bank_full    (neu_bank_full),
    .neu_bank_event   (neu_bank_event),
    .neu_region_count (neu_region_count),
    .neu_release      (neu_release),
    .chg_bank_full    (chg_bank_full),
    .chg_bank_event   (),
    .chg_region_count (chg_region_count),
    .chg_release      (chg_release),
    .neu_wr_en        (buffer_write_neu),
    .neu_wr_bank      (buffer_write_bank_neu),
    .neu_wr_addr      (buffer_write_addr_neu),
    .neu_wr_word0     (buffer_write_neu0),
    .neu_wr_word1     (buffer_write_neu1),
    .chg_wr_en        (buffer_write_chg),
    .chg_wr_bank      (buffer_write_bank_chg),
    .chg_wr_addr      (buffer_write_addr_chg),
    .chg_wr_word0     (buffer_write_chg0),
    .chg_wr_word1     (buffer_write_chg1)
  );

  event_buffer u_event_buffer (
    .clk          (clk),
    .rst          (reset_west),
    .reset_n_pin  (rst_n),
    .test_se      (test_se),
    .neu_wr_en    (buffer_write_neu),
    .neu_wr_bank  (buffer_write_bank_neu),
    .neu_wr_addr  (buffer_write_addr_neu),
    .neu_wr_word0 (buffer_write_neu0),
    .neu_wr_word1 (buffer_write_neu1),
    .chg_wr_en    (buffer_write_chg),
    .chg_wr_bank  (buffer_write_bank_chg),
    .chg_wr_addr  (buffer_write_addr_chg),
    .chg_wr_word0 (buffer_write_chg0),
    .chg_wr_word1 (buffer_write_chg1),
    .neu_rd_en    (neu_rd_en),
    .neu_rd_bank  (neu_rd_bank),
    .neu_rd_addr  (neu_rd_addr),
    .neu_rd_word0 (neu_rd_word0),
    .neu_rd_word1 (neu_rd_word1),
    .chg_rd_en    (chg_rd_en),
    .chg_rd_bank  (chg_rd_bank),
    .chg_rd_addr  (chg_rd_addr),
    .chg_rd_word0 (chg_rd_word0),
    .chg_rd_word1 (chg_rd_word1)
  );


  // ==========================================================================
  // Feeders
  // ==========================================================================

  logic        load_ready;
  logic        charged_busy;
  logic        region_start;
  logic        credit_return;

  logic [15:0] load_enable;
  logic [2:0]  load_slot0;
  logic [2:0]  load_slot1;
  logic [34:0] load_data0;
  logic [34:0] load_data1;

  logic        issue_valid;
  logic        issue_start;
  logic        issue_first;
  logic [4:0]  issue_event;
  logic [13:0] issue_pt0;
  logic [9:0]  issue_eta0;
  logic [9:0]  issue_phi0;
  logic [2:0]  issue_pid0;
  logic [13:0] issue_pt1;
  logic [9:0]  issue_eta1;
  logic [9:0]  issue_phi1;
  logic [2:0]  issue_pid1;
  logic [1:0]  issue_eta_band;

  charged_feeder #(
    .CHARGED_PER_TILE (CHARGED_PER_TILE)
  ) u_charged_feeder (
    .clk              (clk),
    .rst              (reset_west),
    .test_se          (test_se),
    .chg_bank_full    (chg_bank_full),
    .chg_region_count (chg_region_count),
    .chg_release      (chg_release),
    .chg_rd_en        (chg_rd_en),
    .chg_rd_bank      (chg_rd_bank),
    .chg_rd_addr      (chg_rd_addr),
    .chg_rd_word0     (chg_rd_word0),
    .chg_rd_word1     (chg_rd_word1),
    .region_start     (region_start),
    .load_ready       (load_ready),
    .charged_busy     (charged_busy),
    .load_enable      (load_enable),
    .load_slot0       (load_slot0),
    .load_slot1       (load_slot1),
    .load_data0       (load_data0),
    .load_data1       (load_data1)
  );

  neutral_feeder u_neutral_feeder (
    .clk              (clk),
    .rst              (reset_west),
    .test_se          (test_se),
    .neu_bank_full    (neu_bank_full),
    .neu_bank_event   (neu_bank_event),
    .neu_region_count (neu_region_count),
    .neu_release      (neu_release),
    .neu_rd_en        (neu_rd_en),
    .neu_rd_bank      (neu_rd_bank),
    .neu_rd_addr      (neu_rd_addr),
    .neu_rd_word0     (neu_rd_word0),
    .neu_rd_word1     (neu_rd_word1),
    .cfg_enable       (cfg_enable),
    .cfg_eta_bands    (cfg_eta_bands),
    .load_ready       (load_ready),
    .charged_busy     (charged_busy),
    .chg_bank_full    (chg_bank_full),
    .region_start     (region_start),
    .credit_return    (credit_return),
    .issue_valid      (issue_valid),
    .issue_start      (issue_start),
    .issue_first      (issue_first),
    .issue_event      (issue_event),
    .issue_pt0        (issue_pt0),
    .issue_eta0       (issue_eta0),
    .issue_phi0       (issue_phi0),
    .issue_pid0       (issue_pid0),
    .issue_pt1        (issue_pt1),
    .issue_eta1       (issue_eta1),
    .issue_phi1       (issue_phi1),
    .issue_pid1       (issue_pid1),
    .issue_eta_band   (issue_eta_band),
    .writer_stopped   (writer_stopped),
    .stat_idle        (stat_idle)
  );

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  logic        tag_valid;
  logic [13:0] tag_pt0;
  logic [13:0] tag_pt1;
  logic [1:0]  tag_eta_band;

  logic        upper_west_neu_valid;
  logic        upper_west_neu_start;
  logic [9:0]  upper_west_neu_eta0;
  logic [9:0]  upper_west_neu_phi0;
  logic [9:0]  upper_west_neu_eta1;
  logic [9:0]  upper_west_neu_phi1;
  logic [3:0]  upper_west_chg_we;
  logic [2:0]  upper_west_chg_slot0;
  logic [2:0]  upper_west_chg_slot1;
  logic [34:0] upper_west_chg_data0;
  logic [34:0] upper_west_chg_data1;
  logic [16:0] upper_west_dr2_min;
  logic [16:0] upper_west_dr2_max;

  logic        upper_east_neu_valid;
  logic        upper_east_neu_start;
  logic [9:0]  upper_east_neu_eta0;
  logic [9:0]  upper_east_neu_phi0;
  logic [9:0]  upper_east_neu_eta1;
  logic [9:0]  upper_east_neu_phi1;
  logic [3:0]  upper_east_chg_we;
  logic [2:0]  upper_east_chg_slot0;
  logic [2:0]  upper_east_chg_slot1;
  logic [34:0] upper_east_chg_data0;
  logic [34:0] upper_east_chg_data1;
  logic [16:0] upper_east_dr2_min;
  logic [16:0] upper_east_dr2_max;

  logic        lower_west_neu_valid;
  logic        lower_west_neu_start;
  logic [9:0]  lower_west_neu_eta0;
  logic [9:0]  lower_west_neu_phi0;
  logic [9:0]  lower_west_neu_eta1;
  logic [9:0]  lower_west_neu_phi1;
  logic [3:0]  lower_west_chg_we;
  logic [2:0]  lower_west_chg_slot0;
  logic [2:0]  lower_west_chg_slot1;
  logic [34:0] lower_west_chg_data0;
  logic [34:0] lower_west_chg_data1;
  logic [16:0] lower_west_dr2_min;
  logic [16:0] lower_west_dr2_max;

  logic        lower_east_neu_valid;
  logic        lower_east_neu_start;
  logic [9:0]  lower_east_neu_eta0;
  logic [9:0]  lower_east_neu_phi0;
  logic [9:0]  lower_east_neu_eta1;
  logic [9:0]  lower_east_neu_phi1;
  logic [3:0]  lower_east_chg_we;
  logic [2:0]  lower_east_chg_slot0;
  logic [2:0]  lower_east_chg_slot1;
  logic [34:0] lower_east_chg_data0;
  logic [34:0] lower_east_chg_data1;
  logic [16:0] lower_east_dr2_min;
  logic [16:0] lower_east_dr2_max;

  broadcast #(
    .SLOT1_ODD (CHARGED_PER_TILE % 2 == 0)
  ) u_broadcast (
    .clk                  (clk),
    .rst                  (reset_centre),
    .test_se              (test_se),
    .issue_valid          (issue_valid),
    .issue_start          (issue_start),
    .issue_eta0           (issue_eta0),
    .issue_phi0           (issue_phi0),
    .issue_eta1           (issue_eta1),
    .issue_phi1           (issue_phi1),
    .issue_pt0            (issue_pt0),
    .issue_pt1            (issue_pt1),
    .issue_eta_band       (issue_eta_band),
    .load_enable          (load_enable),
    .load_slot0           (load_slot0),
    .load_slot1           (load_slot1),
    .load_data0           (load_data0),
    .load_data1           (load_data1),
    .cfg_dr2_min          (cfg_dr2_min),
    .cfg_dr2_max          (cfg_dr2_max),
    .tag_valid            (tag_valid),
    .tag_pt0              (tag_pt0),
    .tag_pt1              (tag_pt1),
    .tag_eta_band         (tag_eta_band),
    .upper_west_neu_valid (upper_west_neu_valid),
    .upper_west_neu_start (upper_west_neu_start),
    .upper_west_neu_eta0  (upper_west_neu_eta0),
    .upper_west_neu_phi0  (upper_west_neu_phi0),
    .upper_west_neu_eta1  (upper_west_neu_eta1),
    .upper_west_neu_phi1  (upper_west_neu_phi1),
    .upper_west_chg_we    (upper_west_chg_we),
    .upper_west_chg_slot0 (upper_west_chg_slot0),
    .upper_west_chg_slot1 (upper_west_chg_slot1),
    .upper_west_chg_data0 (upper_west_chg_data0),
    .upper_west_chg_data1 (upper_west_chg_data1),
    .upper_west_dr2_min   (upper_west_dr2_min),
    .upper_west_dr2_max   (upper_west_dr2_max),
    .upper_east_neu_valid (upper_east_neu_valid),
    .upper_east_neu_start (upper_east_neu_start),
    .upper_east_neu_eta0  (upper_east_neu_eta0),
    .upper_east_neu_phi0  (upper_east_neu_phi0),
    .upper_east_neu_eta1  (upper_east_neu_eta1),
    .upper_east_neu_phi1  (upper_east_neu_phi1),
    .upper_east_chg_we    (upper_east_chg_we),
    .upper_east_chg_slot0 (upper_east_chg_slot0),
    .upper_east_chg_slot1 (upper_east_chg_slot1),
    .upper_east_chg_data0 (upper_east_chg_data0),
    .upper_east_chg_data1 (upper_east_chg_data1),
    .upper_east_dr2_min   (upper_east_dr2_min),
    .upper_east_dr2_max   (upper_east_dr2_max),
    .lower_west_neu_valid (lower_west_neu_valid),
    .lower_west_neu_start (lower_west_neu_start),
    .lower_west_neu_eta0  (lower_west_neu_eta0),
    .lower_west_neu_phi0  (lower_west_neu_phi0),
    .lower_west_neu_eta1  (lower_west_neu_eta1),
    .lower_west_neu_phi1  (lower_west_neu_phi1),
    .lower_west_chg_we    (lower_west_chg_we),
    .lower_west_chg_slot0 (lower_west_chg_slot0),
    .lower_west_chg_slot1 (lower_west_chg_slot1),
    .lower_west_chg_data0 (lower_west_chg_data0),
    .lower_west_chg_data1 (lower_west_chg_data1),
    .lower_west_dr2_min   (lower_west_dr2_min),
    .lower_west_dr2_max   (lower_west_dr2_max),
    .lower_east_neu_valid (lower_east_neu_valid),
    .lower_east_neu_start (lower_east_neu_start),
    .lower_east_neu_eta0  (lower_east_neu_eta0),
    .lower_east_neu_phi0  (lower_east_neu_phi0),
    .lower_east_neu_eta1  (lower_east_neu_eta1),
    .lower_east_neu_phi1  (lower_east_neu_phi1),
    .lower_east_chg_we    (lower_east_chg_we),
    .lower_east_chg_slot0 (lower_east_chg_slot0),
    .lower_east_chg_slot1 (lower_east_chg_slot1),
    .lower_east_chg_data0 (lower_east_chg_data0),
    .lower_east_chg_data1 (lower_east_chg_data1),
    .lower_east_dr2_min   (lower_east_dr2_min),
    .lower_east_dr2_max   (lower_east_dr2_max)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Tiles 0 to 3 form the upper row and 4 to 7 the lower row, west to east.
  // Tiles 0 and 1, 2 and 3, 4 and 5, and 6 and 7 share a half-row group of
  // the broadcast. Tile i brings its chain j to scan port 4i+j.
  // The tile is hardened with its default CHARGED_PER_TILE, and its netlist
  // has no parameters, so the value is not passed down. The top's value must
  // equal the tile's.
  logic [223:0] tile_sum0;
  logic [223:0] tile_sum1;

  puppi_tile u_tile_0 (
    .clk         (clk),
    .rst         (reset_tile[0]),
    .neu_valid   (upper_west_neu_valid),
    .neu_start   (upper_west_neu_start),
    .neu_eta0    (upper_west_neu_eta0),
    .neu_phi0    (upper_west_neu_phi0),
    .neu_eta1    (upper_west_neu_eta1),
    .neu_phi1    (upper_west_neu_phi1),
    .chg_we      (upper_west_chg_we[1:0]),
    .chg_slot0   (upper_west_chg_slot0),
    .chg_slot1   (upper_west_chg_slot1),
    .chg_data0   (upper_west_chg_data0),
    .chg_data1   (upper_west_chg_data1),
    .cfg_dr2_min (upper_west_dr2_min),
    .cfg_dr2_max (upper_west_dr2_max),
    .sum_lane0   (tile_sum0[27:0]),
    .sum_lane1   (tile_sum1[27:0]),
    .test_se     (test_se),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  puppi_tile u_tile_1 (
    .clk         (clk),
    .rst         (reset_tile[1]),
    .neu_valid   (upper_west_neu_valid),
    .neu_start   (upper_west_neu_start),
    .neu_eta0    (upper_west_neu_eta0),
    .neu_phi0    (upper_west_neu_phi0),
    .neu_eta1    (upper_west_neu_eta1),
    .neu_phi1    (upper_west_neu_phi1),
    .chg_we      (upper_west_chg_we[3:2]),
    .chg_slot0   (upper_west_chg_slot0),
    .chg_slot1   (upper_west_chg_slot1),
    .chg_data0   (upper_west_chg_data0),
    .chg_data1   (upper_west_chg_data1),
    .cfg_dr2_min (upper_west_dr2_min),
    .cfg_dr2_max (upper_west_dr2_max),
    .sum_lane0   (tile_sum0[55:28]),
    .sum_lane1   (tile_sum1[55:28]),
    .test_se     (test_se),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  puppi_tile u_tile_2 (
    .clk         (clk),
    .rst         (reset_tile[2]),
    .neu_valid   (upper_east_neu_valid),
    .neu_start   (upper_east_neu_start),
    .neu_eta0    (upper_east_neu_eta0),
    .neu_phi0    (upper_east_neu_phi0),
    .neu_eta1    (upper_east_neu_eta1),
    .neu_phi1    (upper_east_neu_phi1),
    .chg_we      (upper_east_chg_we[1:0]),
    .chg_slot0   (upper_east_chg_slot0),
    .chg_slot1   (upper_east_chg_slot1),
    .chg_data0   (upper_east_chg_data0),
    .chg_data1   (upper_east_chg_data1),
    .cfg_dr2_min (upper_east_dr2_min),
    .cfg_dr2_max (upper_east_dr2_max),
    .sum_lane0   (tile_sum0[83:56]),
    .sum_lane1   (tile_sum1[83:56]),
    .test_se     (test_se),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  puppi_tile u_tile_3 (
    .clk         (clk),
    .rst         (reset_tile[3]),
    .neu_valid   (upper_east_neu_valid),
    .neu_start   (upper_east_neu_start),
    .neu_eta0    (upper_east_neu_eta0),
    .neu_phi0    (upper_east_neu_phi0),
    .neu_eta1    (upper_east_neu_eta1),
    .neu_phi1    (upper_east_neu_phi1),
    .chg_we      (upper_east_chg_we[3:2]),
    .chg_slot0   (upper_east_chg_slot0),
    .chg_slot1   (upper_east_chg_slot1),
    .chg_data0   (upper_east_chg_data0),
    .chg_data1   (upper_east_chg_data1),
    .cfg_dr2_min (upper_east_dr2_min),
    .cfg_dr2_max (upper_east_dr2_max),
    .sum_lane0   (tile_sum0[111:84]),
    .sum_lane1   (tile_sum1[111:84]),
    .test_se     (test_se),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  puppi_tile u_tile_4 (
    .clk         (clk),
    .rst         (reset_tile[4]),
    .neu_valid   (lower_west_neu_valid),
    .neu_start   (lower_west_neu_start),
    .neu_eta0    (lower_west_neu_eta0),
    .neu_phi0    (lower_west_neu_phi0),
    .neu_eta1    (lower_west_neu_eta1),
    .neu_phi1    (lower_west_neu_phi1),
    .chg_we      (lower_west_chg_we[1:0]),
    .chg_slot0   (lower_west_chg_slot0),
    .chg_slot1   (lower_west_chg_slot1),
    .chg_data0   (lower_west_chg_data0),
    .chg_data1   (lower_west_chg_data1),
    .cfg_dr2_min (lower_west_dr2_min),
    .cfg_dr2_max (lower_west_dr2_max),
    .sum_lane0   (tile_sum0[139:112]),
    .sum_lane1   (tile_sum1[139:112]),
    .test_se     (test_se),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  puppi_tile u_tile_5 (
    .clk         (clk),
    .rst         (reset_tile[5]),
    .neu_valid   (lower_west_neu_valid),
    .neu_start   (lower_west_neu_start),
    .neu_eta0    (lower_west_neu_eta0),
    .neu_phi0    (lower_west_neu_phi0),
    .neu_eta1    (lower_west_neu_eta1),
    .neu_phi1    (lower_west_neu_phi1),
    .chg_we      (lower_west_chg_we[3:2]),
    .chg_slot0   (lower_west_chg_slot0),
    .chg_slot1   (lower_west_chg_slot1),
    .chg_data0   (lower_west_chg_data0),
    .chg_data1   (lower_west_chg_data1),
    .cfg_dr2_min (lower_west_dr2_min),
    .cfg_dr2_max (lower_west_dr2_max),
    .sum_lane0   (tile_sum0[167:140]),
    .sum_lane1   (tile_sum1[167:140]),
    .test_se     (test_se),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  puppi_tile u_tile_6 (
    .clk         (clk),
    .rst         (reset_tile[6]),
    .neu_valid   (lower_east_neu_valid),
    .neu_start   (lower_east_neu_start),
    .neu_eta0    (lower_east_neu_eta0),
    .neu_phi0    (lower_east_neu_phi0),
    .neu_eta1    (lower_east_neu_eta1),
    .neu_phi1    (lower_east_neu_phi1),
    .chg_we      (lower_east_chg_we[1:0]),
    .chg_slot0   (lower_east_chg_slot0),
    .chg_slot1   (lower_east_chg_slot1),
    .chg_data0   (lower_east_chg_data0),
    .chg_data1   (lower_east_chg_data1),
    .cfg_dr2_min (lower_east_dr2_min),
    .cfg_dr2_max (lower_east_dr2_max),
    .sum_lane0   (tile_sum0[195:168]),
    .sum_lane1   (tile_sum1[195:168]),
    .test_se     (test_se),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  puppi_tile u_tile_7 (
    .clk         (clk),
    .rst         (reset_tile[7]),
    .neu_valid   (lower_east_neu_valid),
    .neu_start   (lower_east_neu_start),
    .neu_eta0    (lower_east_neu_eta0),
    .neu_phi0    (lower_east_neu_phi0),
    .neu_eta1    (lower_east_neu_eta1),
    .neu_phi1    (lower_east_neu_phi1),
    .chg_we      (lower_east_chg_we[3:2]),
    .chg_slot0   (lower_east_chg_slot0),
    .chg_slot1   (lower_east_chg_slot1),
    .chg_data0   (lower_east_chg_data0),
    .chg_data1   (lower_east_chg_data1),
    .cfg_dr2_min (lower_east_dr2_min),
    .cfg_dr2_max (lower_east_dr2_max),
    .sum_lane0   (tile_sum0[223:196]),
    .sum_lane1   (tile_sum1[223:196]),
    .test_se     (test_se),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

  // ==========================================================================
  // Reduction, standardization and weight lookup
  // ==========================================================================

  logic        sum_valid;
  logic [27:0] sum0;
  logic [27:0] sum1;
  logic [1:0]  sum_eta_band;
  logic [1:0]  sum_pt_band0;
  logic [1:0]  sum_pt_band1;
  logic [1:0]  sum_filled;

  central_reduction u_central_reduction (
    .clk          (clk),
    .rst          (reset_centre),
    .test_se      (test_se),
    .cfg_pt_band0 (cfg_pt_band0),
    .cfg_pt_band1 (cfg_pt_band1),
    .cfg_pt_band2 (cfg_pt_band2),
    .tag_valid    (tag_valid),
    .tag_pt0      (tag_pt0),
    .tag_pt1      (tag_pt1),
    .tag_eta_band (tag_eta_band),
    .tile_sum0    (tile_sum0),
    .tile_sum1    (tile_sum1),
    .sum_valid    (sum_valid),
    .sum0         (sum0),
    .sum1         (sum1),
    .sum_eta_band (sum_eta_band),
    .sum_pt_band0 (sum_pt_band0),
    .sum_pt_band1 (sum_pt_band1),
    .sum_filled   (sum_filled)
  );

  logic        scaled_valid;
  logic [7:0]  scaled_address0;
  logic [7:0]  scaled_address1;
  logic [1:0]  scaled_eta_band;
  logic [1:0]  scaled_filled;
  logic [12:0] scaled_alpha0;
  logic [12:0] scaled_alpha1;

  standardizer u_standardizer (
    .clk             (clk),
    .rst             (reset_east),
    .test_se         (test_se),
    .cfg_median      (cfg_median),
    .cfg_rms_inv     (cfg_rms_inv),
    .sum_valid       (sum_valid),
    .sum0            (sum0),
    .sum1            (sum1),
    .sum_eta_band    (sum_eta_band),
    .sum_pt_band0    (sum_pt_band0),
    .sum_pt_band1    (sum_pt_band1),
    .sum_filled      (sum_filled),
    .scaled_valid    (scaled_valid),
    .scaled_address0 (scaled_address0),
    .scaled_address1 (scaled_address1),
    .scaled_eta_band (scaled_eta_band),
    .scaled_filled   (scaled_filled),
    .scaled_alpha0   (scaled_alpha0),
    .scaled_alpha1   (scaled_alpha1)
  );

  logic        join_valid;
  logic [7:0]  join_weight0;
  logic [7:0]  join_weight1;
  logic [12:0] join_alpha0;
  logic [12:0] join_alpha1;

  weight_lookup u_weight_lookup (
    .clk             (clk),
    .rst             (reset_east),
    .reset_n_pin     (rst_n),
    .test_se         (test_se),
    .scaled_valid    (scaled_valid),
    .scaled_address0 (scaled_address0),
    .scaled_address1 (scaled_address1),
    .scaled_eta_band (scaled_eta_band),
    .scaled_filled   (scaled_filled),
    .scaled_alpha0   (scaled_alpha0),
    .scaled_alpha1   (scaled_alpha1),
    .wm_req          (wm_req),
    .wm_write        (wm_write),
    .wm_lane         (wm_lane),
    .wm_addr         (wm_addr),
    .wm_wdata        (wm_wdata),
    .wm_done         (wm_done),
    .wm_rdata        (wm_rdata),
    .join_valid      (join_valid),
    .join_weight0    (join_weight0),
    .join_weight1    (join_weight1),
    .join_alpha0     (join_alpha0),
    .join_alpha1     (join_alpha1)
  );


  // ==========================================================================
  // Completion buffer and output stream
  // ==========================================================================

  completion_buffer u_completion_buffer (
    .clk           (clk),
    .rst           (reset_east),
    .reset_n_pin   (rst_n),
    .test_se       (test_se),
    .port_open     (port_open),
    .issue_valid   (issue_valid),
    .issue_first   (issue_first),
    .issue_event   (issue_event),
    .issue_pt0     (issue_pt0),
    .issue_eta0    (issue_eta0),
    .issue_phi0    (issue_phi0),
    .issue_pid0    (issue_pid0),
    .issue_pt1     (issue_pt1),
    .issue_eta1    (issue_eta1),
    .issue_phi1    (issue_phi1),
    .issue_pid1    (issue_pid1),
    .join_valid    (join_valid),
    .join_weight0  (join_weight0),
    .join_weight1  (join_weight1),
    .join_alpha0   (join_alpha0),
    .join_alpha1   (join_alpha1),
    .jet_data      (jet_data),
    .jet_valid     (jet_valid),
    .jet_first     (jet_first),
    .jet_last      (jet_last),
    .jet_ready     (jet_ready),
    .credit_return (credit_return)
  );

endmodule

// ============================================================================
// broadcast.sv  Registered fan-out of operands and loads
// ============================================================================

module broadcast #(
  // Slot 1 carries the odd word of each pair; with an even number of
  // charged slots per tile its lowest bit is always 1
  parameter bit SLOT1_ODD = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_se,

  // Neutral beat, t+2
  input  logic        issue_valid,
  input  logic        issue_start,
  input  logic [9:0]  issue_eta0,
  input  logic [9:0]  issue_phi0,
  input  logic [9:0]  issue_eta1,
  input  logic [9:0]  issue_phi1,
  input  logic [13:0] issue_pt0,
  input  logic [13:0] issue_pt1,
  input  logic [1:0]  issue_eta_band,

  // Load bus, t+2
  input  logic [15:0] load_enable,
  input  logic [2:0]  load_slot0,
  input  logic [2:0]  load_slot1,
  input  logic [34:0] load_data0,
  input  logic [34:0] load_data1,

  // Window
  input  logic [16:0] cfg_dr2_min,
  input  logic [16:0] cfg_dr2_max,

  // Beat tag at the spine centre, t+3
  output logic        tag_valid,
  output logic [13:0] tag_pt0,
  output logic [13:0] tag_pt1,
  output logic [1:0]  tag_eta_band,

  // Upper row west pair, t+4
  output logic        upper_west_neu_valid,
  output logic        upper_west_neu_start,
  output logic [9:0]  upper_west_neu_eta0,
  output logic [9:0]  upper_west_neu_phi0,
  output logic [9:0]  upper_west_neu_eta1,
  output logic [9:0]  upper_west_neu_phi1,
  output logic [3:0]  upper_west_chg_we,
  output logic [2:0]  upper_west_chg_slot0,
  output logic [2:0]  upper_west_chg_slot1,
  output logic [34:0] upper_west_chg_data0,
  output logic [34:0] upper_west_chg_data1,
  output logic [16:0] upper_west_dr2_min,
  output logic [16:0] upper_west_dr2_max,

  // Upper row east pair, t+4
  output logic        upper_east_neu_valid,
  output logic        upper_east_neu_start,
  output logic [9:0]  upper_east_neu_eta0,
  output logic [9:0]  upper_east_neu_phi0,
  output logic [9:0]  upper_east_neu_eta1,
  output logic [9:0]  upper_east_neu_phi1,
  output logic [3:0]  upper_east_chg_we,
  output logic [2:0]  upper_east_chg_slot0,
  output logic [2:0]  upper_east_chg_slot1,
  output logic [34:0] upper_east_chg_data0,
  output logic [34:0] upper_east_chg_data1,
  output logic [16:0] upper_east_dr2_min,
  output logic [16:0] upper_east_dr2_max,

  // Lower row west pair, t+4
  output logic        lower_west_neu_valid,
  output logic        lower_west_neu_start,
  output logic [9:0]  lower_west_neu_eta0,
  output logic [9:0]  lower_west_neu_phi0,
  output logic [9:0]  lower_west_neu_eta1,
  output logic [9:0]  lower_west_neu_phi1,
  output logic [3:0]  lower_west_chg_we,
  output logic [2:0]  lower_west_chg_slot0,
  output logic [2:0]  lower_west_chg_slot1,
  output logic [34:0] lower_west_chg_data0,
  output logic [34:0] lower_west_chg_data1,
  output logic [16:0] lower_west_dr2_min,
  output logic [16:0] lower_west_dr2_max,

  // Lower row east pair, t+4
  output logic        lower_east_neu_valid,
  output logic        lower_east_neu_start,
  output logic [9:0]  lower_east_neu_eta0,
  output logic [9:0]  lower_east_neu_phi0,
  output logic [9:0]  lower_east_neu_eta1,
  output logic [9:0]  lower_east_neu_phi1,
  output logic [3:0]  lower_east_chg_we,
  output logic [2:0]  lower_east_chg_slot0,
  output logic [2:0]  lower_east_chg_slot1,
  output logic [34:0] lower_east_chg_data0,
  output logic [34:0] lower_east_chg_data1,
  output logic [16:0] lower_east_dr2_min,
  output logic [16:0] lower_east_dr2_max
);

  // ==========================================================================
  // Spine centre, t+3
  // ==========================================================================

  logic        centre_valid;
  logic        centre_start;
  logic [9:0]  centre_eta0;
  logic [9:0]  centre_phi0;
  logic [9:0]  centre_eta1;
  logic [9:0]  centre_phi1;
  logic [15:0] centre_we;
  logic [2:0]  centre_slot0;
  // With SLOT1_ODD only slot 1's upper bits are registered, so that no
  // register holds a constant
  localparam int SLOT1_LOW = SLOT1_ODD ? 1 : 0;

  logic [2:SLOT1_LOW] centre_slot1;
  logic [2:SLOT1_LOW] upper_west_slot1_q;
  logic [2:SLOT1_LOW] upper_east_slot1_q;
  logic [2:SLOT1_LOW] lower_west_slot1_q;
  logic [2:SLOT1_LOW] lower_east_slot1_q;
  logic [34:0] centre_data0;
  logic [34:0] centre_data1;
  logic        centre_neutral_clk;
  logic        centre_load_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
      centre_start <= 1'b0;
      centre_we    <= 16'd0;
    end else begin
      centre_valid <= issue_valid;
      centre_start <= issue_valid & issue_start;
      centre_we    <= load_enable;
    end
  end

  clock_gate u_centre_neutral_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .test_se   (test_se),
    .gated_clk (centre_neutral_clk)
  );

  always_ff @(posedge centre_neutral_clk) begin
    centre_eta0  <= issue_eta0;
    centre_phi0  <= issue_phi0;
    centre_eta1  <= issue_eta1;
    centre_phi1  <= issue_phi1;
    tag_pt0      <= issue_pt0;
    tag_pt1      <= issue_pt1;
    tag_eta_band <= issue_eta_band;
  end

  clock_gate u_centre_load_gate (
    .clk       (clk),
    .enable    (|load_enable),
    .test_se   (test_se),
    .gated_clk (centre_load_clk)
  );

  always_ff @(posedge centre_load_clk) begin
    centre_slot0 <= load_slot0;
    centre_slot1 <= load_slot1[2:SLOT1_LOW];
    centre_data0 <= load_data0;
    centre_data1 <= load_data1;
  end

  assign tag_valid = centre_valid;

  // ==========================================================================
  // Upper row, west half, t+4
  // ==========================================================================

  // Each half-row group drives the two tiles of its half of a row, because
  // one driver for a whole row of four tiles breaks the slew limit. The four
  // groups hold identical registers and are kept apart so that synthesis
  // does not merge them.

  logic upper_west_neutral_clk;
  logic upper_west_load_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_west_neu_valid <= 1'b0;
      upper_west_neu_start <= 1'b0;
      upper_west_chg_we    <= 4'd0;
    end else begin
      upper_west_neu_valid <= centre_valid;
      upper_west_neu_start <= centre_start;
      upper_west_chg_we    <= centre_we[3:0];
    end
  end

  clock_gate u_upper_west_neutral_gate (
    .clk       (clk),
    .enable    (centre_valid),
    .test_se   (test_se),
    .gated_clk (upper_west_neutral_clk)
  );

  (* keep *)
  always_ff @(posedge upper_west_neutral_clk) begin
    upper_west_neu_eta0 <= centre_eta0;
    upper_west_neu_phi0 <= centre_phi0;
    upper_west_neu_eta1 <= centre_eta1;
    upper_west_neu_phi1 <= centre_phi1;
  end

  clock_gate u_upper_west_load_gate (
    .clk       (clk),
    .enable    (|centre_we[3:0]),
    .test_se   (test_se),
    .gated_clk (upper_west_load_clk)
  );

  (* keep *)
  always_ff @(posedge upper_west_load_clk) begin
    upper_west_chg_slot0 <= centre_slot0;
    upper_west_slot1_q   <= centre_slot1;
    upper_west_chg_data0 <= centre_data0;
    upper_west_chg_data1 <= centre_data1;
  end

  // Window bounds change only while the engine is idle
  (* keep *)
  always_ff @(posedge clk) begin
    upper_west_dr2_min <= cfg_dr2_min;
    upper_west_dr2_max <= cfg_dr2_max;
  end

  // ==========================================================================
  // Upper row, east half, t+4
  // ==========================================================================

  logic upper_east_neutral_clk;
  logic upper_east_load_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_east_neu_valid <= 1'b0;
      upper_east_neu_start <= 1'b0;
      upper_east_chg_we    <= 4'd0;
    end else begin
      upper_east_neu_valid <= centre_valid;
      upper_east_neu_start <= centre_start;
      upper_east_chg_we    <= centre_we[7:4];
    end
  end

  clock_gate u_upper_east_neutral_gate (
    .clk       (clk),
    .enable    (centre_valid),
    .test_se   (test_se),
    .gated_clk (upper_east_neutral_clk)
  );

  (* keep *)
  always_ff @(posedge upper_east_neutral_clk) begin
    upper_east_neu_eta0 <= centre_eta0;
    upper_east_neu_phi0 <= centre_phi0;
    upper_east_neu_eta1 <= centre_eta1;
    upper_east_neu_phi1 <= centre_phi1;
  end

  clock_gate u_upper_east_load_gate (
    .clk       (clk),
    .enable    (|centre_we[7:4]),
    .test_se   (test_se),
    .gated_clk (upper_east_load_clk)
  );

  (* keep *)
  always_ff @(posedge upper_east_load_clk) begin
    upper_east_chg_slot0 <= centre_slot0;
    upper_east_slot1_q   <= centre_slot1;
    upper_east_chg_data0 <= centre_data0;
    upper_east_chg_data1 <= centre_data1;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    upper_east_dr2_min <= cfg_dr2_min;
    upper_east_dr2_max <= cfg_dr2_max;
  end

  // ==========================================================================
  // Lower row, west half, t+4
  // ==========================================================================

  logic lower_west_neutral_clk;
  logic lower_west_load_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      lower_west_neu_valid <= 1'b0;
      lower_west_neu_start <= 1'b0;
      lower_west_chg_we    <= 4'd0;
    end else begin
      lower_west_neu_valid <= centre_valid;
      lower_west_neu_start <= centre_start;
      lower_west_chg_we    <= centre_we[11:8];
    end
  end

  clock_gate u_lower_west_neutral_gate (
    .clk       (clk),
    .enable    (centre_valid),
    .test_se   (test_se),
    .gated_clk (lower_west_neutral_clk)
  );

  (* keep *)
  always_ff @(posedge lower_west_neutral_clk) begin
    lower_west_neu_eta0 <= centre_eta0;
    lower_west_neu_phi0 <= centre_phi0;
    lower_west_neu_eta1 <= centre_eta1;
    lower_west_neu_phi1 <= centre_phi1;
  end

  clock_gate u_lower_west_load_gate (
    .clk       (clk),
    .enable    (|centre_we[11:8]),
    .test_se   (test_se),
    .gated_clk (lower_west_load_clk)
  );

  (* keep *)
  always_ff @(posedge lower_west_load_clk) begin
    lower_west_chg_slot0 <= centre_slot0;
    lower_west_slot1_q   <= centre_slot1;
    lower_west_chg_data0 <= centre_data0;
    lower_west_chg_data1 <= centre_data1;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lower_west_dr2_min <= cfg_dr2_min;
    lower_west_dr2_max <= cfg_dr2_max;
  end

  // ==========================================================================
  // Lower row, east half, t+4
  // ==========================================================================

  logic lower_east_neutral_clk;
  logic lower_east_load_clk;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      lower_east_neu_valid <= 1'b0;
      lower_east_neu_start <= 1'b0;
      lower_east_chg_we    <= 4'd0;
    end else begin
      lower_east_neu_valid <= centre_valid;
      lower_east_neu_start <= centre_start;
      lower_east_chg_we    <= centre_we[15:12];
    end
  end

  clock_gate u_lower_east_neutral_gate (
    .clk       (clk),
    .enable    (centre_valid),
    .test_se   (test_se),
    .gated_clk (lower_east_neutral_clk)
  );

  (* keep *)
  always_ff @(posedge lower_east_neutral_clk) begin
    lower_east_neu_eta0 <= centre_eta0;
    lower_east_neu_phi0 <= centre_phi0;
    lower_east_neu_eta1 <= centre_eta1;
    lower_east_neu_phi1 <= centre_phi1;
  end

  clock_gate u_lower_east_load_gate (
    .clk       (clk),
    .enable    (|centre_we[15:12]),
    .test_se   (test_se),
    .gated_clk (lower_east_load_clk)
  );

  (* keep *)
  always_ff @(posedge lower_east_load_clk) begin
    lower_east_chg_slot0 <= centre_slot0;
    lower_east_slot1_q   <= centre_slot1;
    lower_east_chg_data0 <= centre_data0;
    lower_east_chg_data1 <= centre_data1;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lower_east_dr2_min <= cfg_dr2_min;
    lower_east_dr2_max <= cfg_dr2_max;
  end

  // ==========================================================================
  // Slot 1 outputs
  // ==========================================================================

  if (SLOT1_ODD) begin : g_slot1_odd
    assign upper_west_chg_slot1 = {upper_west_slot1_q, 1'b1};
    assign upper_east_chg_slot1 = {upper_east_slot1_q, 1'b1};
    assign lower_west_chg_slot1 = {lower_west_slot1_q, 1'b1};
    assign lower_east_chg_slot1 = {lower_east_slot1_q, 1'b1};
  end else begin : g_slot1_any
    assign upper_west_chg_slot1 = upper_west_slot1_q;
    assign upper_east_chg_slot1 = upper_east_slot1_q;
    assign lower_west_chg_slot1 = lower_west_slot1_q;
    assign lower_east_chg_slot1 = lower_east_slot1_q;
  end

endmodule

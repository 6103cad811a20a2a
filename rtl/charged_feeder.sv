// ============================================================================
// charged_feeder.sv  Charged reads and tile store loads
// ============================================================================

module charged_feeder #(
  parameter int CHARGED_PER_TILE = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_se,

  // Charged bank halves
  input  logic [1:0]  chg_bank_full,
  input  logic [59:0] chg_region_count,
  output logic [1:0]  chg_release,

  // Buffer read, cycle t
  output logic        chg_rd_en,
  output logic        chg_rd_bank,
  output logic [7:0]  chg_rd_addr,
  input  logic [34:0] chg_rd_word0,
  input  logic [34:0] chg_rd_word1,

  // Neutral feeder
  input  logic        region_start,
  output logic        load_ready,
  output logic        charged_busy,

  // Load bus, cycle t+2
  output logic [15:0] load_enable,
  output logic [2:0]  load_slot0,
  output logic [2:0]  load_slot1,
  output logic [34:0] load_data0,
  output logic [34:0] load_data1
);

  localparam logic [4:0] LAST_STEP   = 5'd23;
  localparam logic [2:0] LAST_REGION = 3'd5;
  localparam logic [4:0] READ_STEPS  = 5'(4 * CHARGED_PER_TILE);

  // Slot 1 takes the odd word of each pair. With an even number of charged
  // slots per tile its lowest bit is always 1, and only the upper bits are
  // registered, so that no register holds a constant.
  localparam bit SLOT1_ODD = (CHARGED_PER_TILE % 2 == 0);
  localparam int SLOT1_LOW = SLOT1_ODD ? 1 : 0;

  // ==========================================================================
  // Load sequence
  // ==========================================================================

  logic       bank;
  logic       loading;
  logic [4:0] step;
  logic [2:0] region;
  logic [7:0] address;
  logic       awaiting_start;

  logic       load_begin;
  logic       load_step;
  logic       step_last;
  logic       event_done;
  logic       release_early;
  logic       reading;
  logic       sequence_clk;

  // A load may begin in the cycle that starts the region loaded before it,
  // since that start swaps the tile stores.
  assign load_begin = ~loading & chg_bank_full[bank] & (~awaiting_start | region_start);
  assign load_step  = load_begin | loading;
  assign step_last  = load_step & (step == LAST_STEP);
  assign event_done = step_last & (region == LAST_REGION);
  assign reading    = load_step & (step < READ_STEPS);

  // A load never stalls, so the bank half is released three cycles before
  // its last read. The writer's first word of the next event then reaches
  // the macros in the cycle after that read.
  assign release_early = load_step & (step == READ_STEPS - 5'd4) & (region == LAST_REGION);

  clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (load_step | rst),
    .test_se   (test_se),
    .gated_clk (sequence_clk)
  );

  // The address steps through all 24 cycles of a load, so it stays at
  // 24 r + beat whatever the number of read cycles.
  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      bank    <= 1'b0;
      loading <= 1'b0;
      step    <= 5'd0;
      region  <= 3'd0;
      address <= 8'd0;
    end else begin
      loading <= ~step_last;
      if (step_last) begin
        step <= 5'd0;
      end else begin
        step <= step + 5'd1;
      end
      if (event_done) begin
        region  <= 3'd0;
        address <= 8'd0;
        bank    <= ~bank;
      end else begin
        if (step_last) begin
          region <= region + 3'd1;
        end
        address <= address + 8'd1;
      end
    end
  end

  assign chg_rd_en   = reading;
  assign chg_rd_bank = bank;
  assign chg_rd_addr = address;

  // Region hand-over
  always_ff @(posedge clk) begin
    if (rst) begin
      awaiting_start <= 1'b0;
      load_ready     <= 1'b0;
      chg_release    <= 2'b00;
    end else begin
      awaiting_start <= load_begin | (awaiting_start & ~region_start);
      load_ready     <= step_last | (load_ready & ~region_start);
      chg_release[0] <= release_early & ~bank;
      chg_release[1] <= release_early & bank;
    end
  end

  assign charged_busy = awaiting_start;

  // ==========================================================================
  // Word placement at the read
  // ==========================================================================

  logic [4:0] region_count;
  logic [4:0] counts [2][6];
  logic [5:0] word0;
  logic [5:0] word1;
  logic [2:0] tile0;
  logic [2:0] tile1;
  logic [2:0] slot0;
  logic [2:0] slot1;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 6; r++) begin
        counts[b][r] = chg_region_count[30*b + 5*r +: 5];
      end
    end
  end

  assign region_count = counts[bank][region];

  // The count is held from the first step, since the writer may start the
  // next event in this bank half before the last read.
  logic [4:0] load_count_q;
  logic [4:0] load_count;

  always_ff @(posedge sequence_clk) begin
    if (load_begin) begin
      load_count_q <= region_count;
    end
  end

  assign load_count = load_begin ? region_count : load_count_q;

  // Word w of the region goes to tile w / C, slot w mod C
  assign word0 = {step, 1'b0};
  assign word1 = {step, 1'b1};
  assign tile0 = 3'(word0 / 6'(CHARGED_PER_TILE));
  assign tile1 = 3'(word1 / 6'(CHARGED_PER_TILE));
  assign slot0 = 3'(word0 % 6'(CHARGED_PER_TILE));
  assign slot1 = 3'(word1 % 6'(CHARGED_PER_TILE));

  // ==========================================================================
  // Read pipeline, t+1 and t+2
  // ==========================================================================

  logic       read_valid_1;
  logic       read_empty_1;
  logic [2:0] read_tile0_1;
  logic [2:0] read_tile1_1;
  logic [2:0] read_slot0_1;
  logic [2:SLOT1_LOW] read_slot1_1;
  logic [2:SLOT1_LOW] load_slot1_q;
  logic       read_clk_1;

  logic       read_valid_2;
  logic       read_empty_2;
  logic [2:0] read_tile0_2;
  logic [2:0] read_tile1_2;
  logic       read_clk_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= reading;
      read_valid_2 <= read_valid_1;
    end
  end

  clock_gate u_read_gate_1 (
    .clk       (clk),
    .enable    (reading),
    .test_se   (test_se),
    .gated_clk (read_clk_1)
  );

  always_ff @(posedge read_clk_1) begin
    read_empty_1 <= (step >= load_count);
    read_tile0_1 <= tile0;
    read_tile1_1 <= tile1;
    read_slot0_1 <= slot0;
    read_slot1_1 <= slot1[2:SLOT1_LOW];
  end

  clock_gate u_read_gate_2 (
    .clk       (clk),
    .enable    (read_valid_1),
    .test_se   (test_se),
    .gated_clk (read_clk_2)
  );

  always_ff @(posedge read_clk_2) begin
    read_empty_2 <= read_empty_1;
    read_tile0_2 <= read_tile0_1;
    read_tile1_2 <= read_tile1_1;
    load_slot0   <= read_slot0_1;
    load_slot1_q <= read_slot1_1;
  end

  // ==========================================================================
  // Load bus, t+2
  // ==========================================================================

  if (SLOT1_ODD) begin : g_slot1_odd
    assign load_slot1 = {load_slot1_q, 1'b1};
  end else begin : g_slot1_any
    assign load_slot1 = load_slot1_q;
  end

  // Beats past the region's count hold stale words, so their filled bit is
  // cleared and the slots stay empty.
  assign load_data0 = {chg_rd_word0[34] & ~read_empty_2, chg_rd_word0[33:0]};
  assign load_data1 = {chg_rd_word1[34] & ~read_empty_2, chg_rd_word1[33:0]};

  // Write enables per tile
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      load_enable[2*i]   = read_valid_2 & (read_tile0_2 == 3'(i));
      load_enable[2*i+1] = read_valid_2 & (read_tile1_2 == 3'(i));
    end
  end

endmodule

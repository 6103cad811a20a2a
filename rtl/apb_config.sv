// ============================================================================
// apb_config.sv  APB slave, clock crossing and configuration registers
// ============================================================================

module apb_config (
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

  // Core clock, resets and test
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         test_se,

  // Configuration
  output logic         cfg_enable,
  output logic [16:0]  cfg_dr2_min,
  output logic [16:0]  cfg_dr2_max,
  output logic [13:0]  cfg_pt_band0,
  output logic [13:0]  cfg_pt_band1,
  output logic [13:0]  cfg_pt_band2,
  output logic [11:0]  cfg_eta_bands,
  output logic [207:0] cfg_median,
  output logic [159:0] cfg_rms_inv,

  // Status
  input  logic         stat_idle,
  input  logic         stat_draining,
  input  logic         stat_aligning,
  input  logic         drop_chg,
  input  logic         drop_neu,

  // Weight-map access
  output logic         wm_req,
  output logic         wm_write,
  output logic         wm_lane,
  output logic [7:0]   wm_addr,
  output logic [31:0]  wm_wdata,
  input  logic         wm_done,
  input  logic [31:0]  wm_rdata
);

  localparam logic [31:0] ENGINE_ID = 32'h4B50_5031;

  // Word indices (byte offset / 4)
  localparam logic [9:0] INDEX_ID        = 10'd0;
  localparam logic [9:0] INDEX_RSTAT     = 10'd1;
  localparam logic [9:0] INDEX_CTRL      = 10'd4;
  localparam logic [9:0] INDEX_STATUS    = 10'd5;
  localparam logic [9:0] INDEX_DROPS     = 10'd6;
  localparam logic [9:0] INDEX_DR2_MIN   = 10'd8;
  localparam logic [9:0] INDEX_DR2_MAX   = 10'd9;
  localparam logic [9:0] INDEX_PT_BAND0  = 10'd10;
  localparam logic [9:0] INDEX_PT_BAND1  = 10'd11;
  localparam logic [9:0] INDEX_PT_BAND2  = 10'd12;
  localparam logic [9:0] INDEX_ETA_BANDS = 10'd13;

  // Crossing signals
  logic        request;
  logic        request_seen;
  logic        request_write;
  logic [9:0]  request_index;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        response_error;
  logic [31:0] response_rdata;

  // ==========================================================================
  // APB side (pclk)
  // ==========================================================================

  logic apb_reset_n;
  logic core_reset_n_pclk;
  logic core_in_reset;

  reset_sync u_apb_reset_sync (
    .clk          (pclk),
    .reset_n_pin  (presetn),
    .test_mode    (test_mode),
    .reset_n_sync (apb_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clk          (pclk),
    .reset_n_pin  (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (core_reset_n_pclk)
  );

  assign core_in_reset = ~core_reset_n_pclk;

  sync_2ff u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Address decode
  logic [9:0] apb_index;
  logic       select_id;
  logic       select_rstat;
  logic       select_status;
  logic       select_core_register;
  logic       select_weight_map;
  logic       select_core;
  logic       read_only;

  assign apb_index = apb_paddr[11:2];

  assign select_id     = apb_index == INDEX_ID;
  assign select_rstat  = apb_index == INDEX_RSTAT;
  assign select_status = apb_index == INDEX_STATUS;

  always_comb begin
    select_core_register = 1'b0;
    if (apb_index == INDEX_CTRL || apb_index == INDEX_STATUS || apb_index == INDEX_DROPS) begin
      select_core_register = 1'b1;
    end
    if (apb_index >= INDEX_DR2_MIN && apb_index <= INDEX_ETA_BANDS) begin
      select_core_register = 1'b1;
    end
    if (apb_index >= 10'd16 && apb_index <= 10'd47) begin
      select_core_register = 1'b1;
    end
  end

  assign select_weight_map = apb_index[9] ^ apb_index[8];
  assign select_core       = select_core_register | select_weight_map;
  assign read_only         = select_id | select_rstat | select_status;

  // Local answers
  logic        pready_q;
  logic        pslverr_q;
  logic        access;
  logic        local_answer;
  logic        local_error;
  logic [31:0] local_rdata;
  logic        request_start;

  assign access = apb_psel & apb_penable & ~pready_q;

  assign local_error = ~(select_id | select_rstat | select_core)
                     | (apb_pwrite & read_only)
                     | (select_core & core_in_reset);

  assign local_answer = local_error | select_id | select_rstat;

  always_comb begin
    local_rdata = 32'd0;
    if (select_id) begin
      local_rdata = ENGINE_ID;
    end
    if (select_rstat) begin
      local_rdata[0] = core_in_reset;
    end
  end

  // A new request waits for the acknowledge of the previous one to fall,
  // which may still be high after an APB reset or an aborted access
  assign request_start = access & ~request & ~local_answer & ~acknowledge_seen;

  // Transfer control
  // A transfer abandoned by an APB reset completes only into an access
  // phase, so the reset master never sees a late pready.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      request     <= 1'b0;
      pready_q    <= 1'b0;
      pslverr_q   <= 1'b0;
      apb_prdata  <= 32'd0;
    end else if (request) begin
      pready_q    <= access & (core_in_reset | acknowledge_seen);
      pslverr_q   <= access & (core_in_reset | (acknowledge_seen & response_error));
      apb_prdata  <= 32'd0;
      if (core_in_reset) begin
        request <= 1'b0;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
        if (access) begin
          apb_prdata <= response_rdata;
        end
      end
    end else begin
      request     <= request_start;
      pready_q    <= access & local_answer;
      pslverr_q   <= access & local_error;
      apb_prdata  <= 32'd0;
      if (access & ~local_error) begin
        apb_prdata <= local_rdata;
      end
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

  // Request hold registers
  logic request_clk;

  clock_gate u_request_gate (
    .clk       (pclk),
    .enable    (request_start),
    .test_se   (test_se),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_index <= apb_index;
    request_wdata <= apb_pwdata;
  end

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_MAP,
    CORE_RELEASE
  } core_state_t;

  core_state_t core_state;

  logic        capture;
  logic        access_write;
  logic [9:0]  access_index;
  logic [31:0] access_wdata;

  assign capture = (core_state == CORE_IDLE) & request_seen;

  // Request capture
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .test_se   (test_se),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= request_write;
    access_index <= request_index;
    access_wdata <= request_wdata;
  end

  assign wm_write = access_write;
  assign wm_lane  = access_index[9];
  assign wm_addr  = access_index[7:0];
  assign wm_wdata = access_wdata;

  // Register decode
  logic [15:0] drops_charged;
  logic [15:0] drops_neutral;
  logic        execute;
  logic        idle;
  logic        select_ctrl;
  logic        select_drops;
  logic        select_dr2_min;
  logic        select_dr2_max;
  logic        select_pt_band0;
  logic        select_pt_band1;
  logic        select_pt_band2;
  logic        select_eta_bands;
  logic        select_median;
  logic        select_rms_inv;
  logic        select_map;
  logic        idle_register;
  logic        refused;
  logic        write_allowed;
  logic        map_access;
  logic [3:0]  table_class;
  logic [15:0] median_write;
  logic [15:0] rms_inv_write;

  assign execute = core_state == CORE_EXECUTE;
  assign idle    = ~cfg_enable & stat_idle;

  assign select_ctrl      = access_index == INDEX_CTRL;
  assign select_drops     = access_index == INDEX_DROPS;
  assign select_dr2_min   = access_index == INDEX_DR2_MIN;
  assign select_dr2_max   = access_index == INDEX_DR2_MAX;
  assign select_pt_band0  = access_index == INDEX_PT_BAND0;
  assign select_pt_band1  = access_index == INDEX_PT_BAND1;
  assign select_pt_band2  = access_index == INDEX_PT_BAND2;
  assign select_eta_bands = access_index == INDEX_ETA_BANDS;
  assign select_median    = access_index[9:4] == 6'd1;
  assign select_rms_inv   = access_index[9:4] == 6'd2;
  assign select_map       = access_index[9] | access_index[8];
  assign table_class      = access_index[3:0];

  assign idle_register = select_dr2_min | select_dr2_max | select_pt_band0 | select_pt_band1
                       | select_pt_band2 | select_eta_bands | select_median | select_rms_inv;

  // Weight-map reads are refused as well as writes while running, because
  // the macros are single-port and read every cycle in operation
  assign refused       = ~idle & ((access_write & idle_register) | select_map);
  assign write_allowed = execute & access_write & ~refused;
  assign map_access    = select_map & ~refused;

  always_comb begin
    median_write  = 16'd0;
    rms_inv_write = 16'd0;
    median_write[table_class]  = write_allowed & select_median;
    rms_inv_write[table_class] = write_allowed & select_rms_inv;
  end

  // Core handshake. Reset leaves the handshake in CORE_RELEASE, so a request
  // still up from before the reset is ignored until it has been seen low.
  // The acknowledge has its own flop to reach the synchronizer glitch-free.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state  <= CORE_RELEASE;
      acknowledge <= 1'b0;
      wm_req      <= 1'b0;
    end else begin
      wm_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (map_access) begin
            core_state <= CORE_MAP;
            wm_req     <= 1'b1;
          end else begin
            core_state  <= CORE_RELEASE;
            acknowledge <= 1'b1;
          end
        end
        CORE_MAP: begin
          if (wm_done) begin
            core_state  <= CORE_RELEASE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            core_state  <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (access_index)
      INDEX_CTRL:      read_value = {31'd0, cfg_enable};
      INDEX_STATUS:    read_value = {29'd0, stat_aligning, stat_draining, stat_idle};
      INDEX_DROPS:     read_value = {drops_neutral, drops_charged};
      INDEX_DR2_MIN:   read_value = {15'd0, cfg_dr2_min};
      INDEX_DR2_MAX:   read_value = {15'd0, cfg_dr2_max};
      INDEX_PT_BAND0:  read_value = {18'd0, cfg_pt_band0};
      INDEX_PT_BAND1:  read_value = {18'd0, cfg_pt_band1};
      INDEX_PT_BAND2:  read_value = {18'd0, cfg_pt_band2};
      INDEX_ETA_BANDS: read_value = {20'd0, cfg_eta_bands};
      default: begin
        read_value = 32'd0;
        if (select_median) begin
          read_value = {19'd0, cfg_median[13*table_class +: 13]};
        end
        if (select_rms_inv) begin
          read_value = {22'd0, cfg_rms_inv[10*table_class +: 10]};
        end
        if (select_map) begin
          read_value = wm_rdata;
        end
      end
    endcase
  end

  // Response registers, held while the acknowledge is high
  logic respond;
  logic response_clk;

  assign respond = (execute & ~map_access) | ((core_state == CORE_MAP) & wm_done);

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (respond),
    .test_se   (test_se),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= execute & refused;
    if (access_write || (execute && refused)) begin
      response_rdata <= 32'd0;
    end else begin
      response_rdata <= read_value;
    end
  end

  // ==========================================================================
  // Configuration registers (clk)
  // ==========================================================================

  // Control
  logic ctrl_clk;

  clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (rst | (write_allowed & select_ctrl)),
    .test_se   (test_se),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
    end else begin
      cfg_enable <= access_wdata[0];
    end
  end

  // Window and thresholds
  logic dr2_min_clk;
  logic dr2_max_clk;
  logic pt_band0_clk;
  logic pt_band1_clk;
  logic pt_band2_clk;
  logic eta_bands_clk;

  clock_gate u_dr2_min_gate (
    .clk       (clk),
    .enable    (rst | (write_allowed & select_dr2_min)),
    .test_se   (test_se),
    .gated_clk (dr2_min_clk)
  );

  clock_gate u_dr2_max_gate (
    .clk       (clk),
    .enable    (rst | (write_allowed & select_dr2_max)),
    .test_se   (test_se),
    .gated_clk (dr2_max_clk)
  );

  clock_gate u_pt_band0_gate (
    .clk       (clk),
    .enable    (rst | (write_allowed & select_pt_band0)),
    .test_se   (test_se),
    .gated_clk (pt_band0_clk)
  );

  clock_gate u_pt_band1_gate (
    .clk       (clk),
    .enable    (rst | (write_allowed & select_pt_band1)),
    .test_se   (test_se),
    .gated_clk (pt_band1_clk)
  );

  clock_gate u_pt_band2_gate (
    .clk       (clk),
    .enable    (rst | (write_allowed & select_pt_band2)),
    .test_se   (test_se),
    .gated_clk (pt_band2_clk)
  );

  clock_gate u_eta_bands_gate (
    .clk       (clk),
    .enable    (rst | (write_allowed & select_eta_bands)),
    .test_se   (test_se),
    .gated_clk (eta_bands_clk)
  );

  always_ff @(posedge dr2_min_clk) begin
    if (rst) begin
      cfg_dr2_min <= 17'd5;
    end else begin
      cfg_dr2_min <= access_wdata[16:0];
    end
  end

  always_ff @(posedge dr2_max_clk) begin
    if (rst) begin
      cfg_dr2_max <= 17'd4727;
    end else begin
      cfg_dr2_max <= access_wdata[16:0];
    end
  end

  always_ff @(posedge pt_band0_clk) begin
    if (rst) begin
      cfg_pt_band0 <= 14'd8;
    end else begin
      cfg_pt_band0 <= access_wdata[13:0];
    end
  end

  always_ff @(posedge pt_band1_clk) begin
    if (rst) begin
      cfg_pt_band1 <= 14'd20;
    end else begin
      cfg_pt_band1 <= access_wdata[13:0];
    end
  end

  always_ff @(posedge pt_band2_clk) begin
    if (rst) begin
      cfg_pt_band2 <= 14'd40;
    end else begin
      cfg_pt_band2 <= access_wdata[13:0];
    end
  end

  always_ff @(posedge eta_bands_clk) begin
    if (rst) begin
      cfg_eta_bands <= 12'd0;
    end else begin
      cfg_eta_bands <= access_wdata[11:0];
    end
  end

  // Median and RMS tables
  for (genvar k = 0; k < 16; k++) begin : class_entry
    logic        median_clk;
    logic        rms_inv_clk;
    logic [12:0] median;
    logic [9:0]  rms_inv;

    clock_gate u_median_gate (
      .clk       (clk),
      .enable    (rst | median_write[k]),
      .test_se   (test_se),
      .gated_clk (median_clk)
    );

    clock_gate u_rms_inv_gate (
      .clk       (clk),
      .enable    (rst | rms_inv_write[k]),
      .test_se   (test_se),
      .gated_clk (rms_inv_clk)
    );

    always_ff @(posedge median_clk) begin
      if (rst) begin
        median <= 13'd0;
      end else begin
        median <= access_wdata[12:0];
      end
    end

    always_ff @(posedge rms_inv_clk) begin
      if (rst) begin
        rms_inv <= 10'd64;
      end else begin
        rms_inv <= access_wdata[9:0];
      end
    end

    assign cfg_median[13*k +: 13]  = median;
    assign cfg_rms_inv[10*k +: 10] = rms_inv;
  end

  // ==========================================================================
  // Drop counters (clk)
  // ==========================================================================

  // A write to DROPS in the cycle of a drop clears the counter and the drop
  // is lost. A saturated counter keeps its clock gated.
  logic drops_clear;
  logic drops_charged_count;
  logic drops_neutral_count;
  logic drops_charged_clk;
  logic drops_neutral_clk;

  assign drops_clear         = rst | (write_allowed & select_drops);
  assign drops_charged_count = drop_chg & (drops_charged != 16'hFFFF);
  assign drops_neutral_count = drop_neu & (drops_neutral != 16'hFFFF);

  clock_gate u_drops_charged_gate (
    .clk       (clk),
    .enable    (drops_clear | drops_charged_count),
    .test_se   (test_se),
    .gated_clk (drops_charged_clk)
  );

  clock_gate u_drops_neutral_gate (
    .clk       (clk),
    .enable    (drops_clear | drops_neutral_count),
    .test_se   (test_se),
    .gated_clk (drops_neutral_clk)
  );

  always_ff @(posedge drops_charged_clk) begin
    if (drops_clear) begin
      drops_charged <= 16'd0;
    end else begin
      drops_charged <= drops_charged + 16'd1;
    end
  end

  always_ff @(posedge drops_neutral_clk) begin
    if (drops_clear) begin
      drops_neutral <= 16'd0;
    end else begin
      drops_neutral <= drops_neutral + 16'd1;
    end
  end

endmodule

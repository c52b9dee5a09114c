// Lane engine: sequencer, lanes, crossbar, banks, coefficient store and normalizer

module ptx_engine #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        engine_clear,
  input  logic        scan_en,

  input  logic [3:0]  cov_shift,
  input  logic [3:0]  mean_shift,
  input  logic [3:0]  phase_shift,
  input  logic [2:0]  hist_gain,
  input  logic [2:0]  power_shift,
  input  logic [15:0] polarity_window,
  input  logic [15:0] trig_threshold,
  input  logic [15:0] trig_refractory,
  input  logic [15:0] gate_lo,
  input  logic [15:0] gate_hi,
  input  logic        coef_set,

  input  logic        coef_wr_req,
  input  logic [7:0]  coef_wr_addr,
  input  logic [31:0] coef_wr_data,
  output logic        coef_wr_ack,
  input  logic        coef_rd_req,
  input  logic [7:0]  coef_rd_addr,
  output logic        coef_rd_ack,
  output logic [31:0] coef_rd_data,

  input  logic        snap_close,
  input  logic [15:0] snap_number,
  input  logic [12:0] snap_window,
  input  logic        snap_valid_a,
  input  logic        snap_valid_b,
  input  logic        snap_overrun,
  input  logic        snap_slip,
  output logic        engine_busy,

  output logic        acc_rd_req,
  output logic [6:0]  acc_rd_addr,
  input  logic        acc_rd_grant,
  input  logic        acc_rd_valid,
  input  logic [31:0] acc_rd_data,

  output logic        sample_valid,
  output logic [63:0] sample_bytes,
  input  logic        tx_busy,

  output logic        event_saturation,
  output logic        event_trigger
);

  localparam int SEQ  = LANES;
  localparam int NORM = LANES + 1;

  // Requester ports of the crossbar
  logic [LANES+1:0] req_valid;
  logic [LANES+1:0] req_write;
  logic [2:0]       req_bank  [LANES+2];
  logic [7:0]       lane_select [LANES];
  logic [8:0]       req_addr  [LANES+2];
  logic [63:0]      req_wdata [LANES+2];
  logic [LANES+1:0] req_ready;
  logic [LANES+1:0] rsp_valid;
  logic [63:0]      rsp_data  [LANES+2];

  // Lane broadcast
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_pow_sat;
  logic             bc_req_read;
  logic             bc_req_write;
  logic [1:0]       bc_req_mode;
  logic             bc_req_upper;
  logic [2:0]       bc_req_kind;
  logic             bc_req_band;
  logic [5:0]       bc_req_base;
  logic [5:0]       bc_req_index;
  logic [2:0]       bc_op_sel;
  logic             bc_op_coef;
  logic             bc_op_b0_low;
  logic             bc_op_b1_low;
  logic             bc_op_conj;
  logic [5:0]       bc_op_base;
  logic [4:0]       bc_op_col;
  logic [31:0]      rf_word;
  logic [31:0]      tap_word;
  logic             bc_acc_en;
  logic             bc_acc_pair;
  logic             bc_acc_load;
  logic             bc_acc_bias;
  logic             bc_comb_pair;
  logic             bc_comb_sub;
  logic             bc_dith_band;
  logic             bc_dith_comp;
  logic [4:0]       bc_dith_base;
  logic [4:0]       bc_dith_col;
  logic             bc_cova_low;
  logic             bc_covb_en;
  logic             bc_covb_low;
  logic             bc_pow_en;
  logic             bc_pow_low;
  logic             bc_filt_en;
  logic             bc_filt_pair;
  logic [31:0]      seed;
  logic [3:0]       lane_cov_shift;
  logic [2:0]       lane_power_shift;

  // Sequencer to coefficient store, crossbar and normalizer
  logic        tap_read;
  logic [7:0]  tap_addr;
  logic        clear;
  logic [8:0]  clear_addr;
  logic        seq_busy;
  logic        norm_start;
  logic        norm_band;
  logic        norm_parity;
  logic        norm_done;
  logic [3:0]  norm_phase_shift;
  logic [15:0] norm_polarity_window;
  logic [15:0] norm_trig_threshold;
  logic [15:0] norm_trig_refractory;
  logic [15:0] norm_gate_lo;
  logic [15:0] norm_gate_hi;
  logic [15:0] norm_snap_number;
  logic [15:0] norm_status;

  assign engine_busy = seq_busy || tx_busy;

  ptx_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .core_rst_n           (core_rst_n),
    .engine_clear         (engine_clear),
    .cov_shift            (cov_shift),
    .mean_shift           (mean_shift),
    .phase_shift          (phase_shift),
    .hist_gain            (hist_gain),
    .power_shift          (power_shift),
    .polarity_window      (polarity_window),
    .trig_threshold       (trig_threshold),
    .trig_refractory      (trig_refractory),
    .gate_lo              (gate_lo),
    .gate_hi              (gate_hi),
    .coef_set             (coef_set),
    .snap_close           (snap_close),
    .snap_number          (snap_number),
    .snap_window          (snap_window),
    .snap_valid_a         (snap_valid_a),
    .snap_valid_b         (snap_valid_b),
    .snap_overrun         (snap_overrun),
    .snap_slip            (snap_slip),
    .busy                 (seq_busy),
    .event_saturation     (event_saturation),
    .acc_rd_req           (acc_rd_req),
    .acc_rd_addr          (acc_rd_addr),
    .acc_rd_grant         (acc_rd_grant),
    .acc_rd_valid         (acc_rd_valid),
    .acc_rd_data          (acc_rd_data),
    .tap_read             (tap_read),
    .tap_addr             (tap_addr),
    .lane_enable          (lane_enable),
    .bc_req_read          (bc_req_read),
    .bc_req_write         (bc_req_write),
    .bc_req_mode          (bc_req_mode),
    .bc_req_upper         (bc_req_upper),
    .bc_req_kind          (bc_req_kind),
    .bc_req_band          (bc_req_band),
    .bc_req_base          (bc_req_base),
    .bc_req_index         (bc_req_index),
    .bc_op_sel            (bc_op_sel),
    .bc_op_coef           (bc_op_coef),
    .bc_op_b0_low         (bc_op_b0_low),
    .bc_op_b1_low         (bc_op_b1_low),
    .bc_op_conj           (bc_op_conj),
    .bc_op_base           (bc_op_base),
    .bc_op_col            (bc_op_col),
    .rf_word              (rf_word),
    .bc_acc_en            (bc_acc_en),
    .bc_acc_pair          (bc_acc_pair),
    .bc_acc_load          (bc_acc_load),
    .bc_acc_bias          (bc_acc_bias),
    .bc_comb_pair         (bc_comb_pair),
    .bc_comb_sub          (bc_comb_sub),
    .bc_dith_band         (bc_dith_band),
    .bc_dith_comp         (bc_dith_comp),
    .bc_dith_base         (bc_dith_base),
    .bc_dith_col          (bc_dith_col),
    .bc_cova_low          (bc_cova_low),
    .bc_covb_en           (bc_covb_en),
    .bc_covb_low          (bc_covb_low),
    .bc_pow_en            (bc_pow_en),
    .bc_pow_low           (bc_pow_low),
    .bc_filt_en           (bc_filt_en),
    .bc_filt_pair         (bc_filt_pair),
    .seed                 (seed),
    .lane_cov_shift       (lane_cov_shift),
    .lane_power_shift     (lane_power_shift),
    .lane_pow_sat         (lane_pow_sat),
    .req_valid            (req_valid[SEQ]),
    .req_write            (req_write[SEQ]),
    .req_bank             (req_bank[SEQ]),
    .req_addr             (req_addr[SEQ]),
    .req_wdata            (req_wdata[SEQ]),
    .req_ready            (req_ready[SEQ]),
    .rsp_valid            (rsp_valid[SEQ]),
    .rsp_data             (rsp_data[SEQ]),
    .clear                (clear),
    .clear_addr           (clear_addr),
    .norm_start           (norm_start),
    .norm_band            (norm_band),
    .norm_parity          (norm_parity),
    .norm_done            (norm_done),
    .norm_sample_valid    (sample_valid),
    .norm_phase_shift     (norm_phase_shift),
    .norm_polarity_window (norm_polarity_window),
    .norm_trig_threshold  (norm_trig_threshold),
    .norm_trig_refractory (norm_trig_refractory),
    .norm_gate_lo         (norm_gate_lo),
    .norm_gate_hi         (norm_gate_hi),
    .norm_snap_number     (norm_snap_number),
    .norm_status          (norm_status)
  );

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    ptx_lane #(
      .INDEX (l)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .lane_enable  (lane_enable[l]),
      .bc_req_read  (bc_req_read),
      .bc_req_write (bc_req_write),
      .bc_req_mode  (bc_req_mode),
      .bc_req_upper (bc_req_upper),
      .bc_req_kind  (bc_req_kind),
      .bc_req_band  (bc_req_band),
      .bc_req_base  (bc_req_base),
      .bc_req_index (bc_req_index),
      .bc_op_sel    (bc_op_sel),
      .bc_op_coef   (bc_op_coef),
      .bc_op_b0_low (bc_op_b0_low),
      .bc_op_b1_low (bc_op_b1_low),
      .bc_op_conj   (bc_op_conj),
      .bc_op_base   (bc_op_base),
      .bc_op_col    (bc_op_col),
      .coef_word    (tap_word),
      .rf_word      (rf_word),
      .bc_acc_en    (bc_acc_en),
      .bc_acc_pair  (bc_acc_pair),
      .bc_acc_load  (bc_acc_load),
      .bc_acc_bias  (bc_acc_bias),
      .bc_comb_pair (bc_comb_pair),
      .bc_comb_sub  (bc_comb_sub),
      .bc_dith_band (bc_dith_band),
      .bc_dith_comp (bc_dith_comp),
      .bc_dith_base (bc_dith_base),
      .bc_dith_col  (bc_dith_col),
      .bc_cova_low  (bc_cova_low),
      .bc_covb_en   (bc_covb_en),
      .bc_covb_low  (bc_covb_low),
      .bc_pow_en    (bc_pow_en),
      .bc_pow_low   (bc_pow_low),
      .bc_filt_en   (bc_filt_en),
      .bc_filt_pair (bc_filt_pair),
      .seed         (seed),
      .cov_shift    (lane_cov_shift),
      .power_shift  (lane_power_shift),
      .req_valid    (req_valid[l]),
      .req_write    (req_write[l]),
      .req_bank     (req_bank[l]),
      .req_select   (lane_select[l]),
      .req_addr     (req_addr[l]),
      .req_wdata    (req_wdata[l]),
      .req_ready    (req_ready[l]),
      .rsp_valid    (rsp_valid[l]),
      .rsp_data     (rsp_data[l]),
      .pow_sat      (lane_pow_sat[l])
    );
  end

  // Crossbar and banks
  logic [7:0]  bank_valid;
  logic [7:0]  bank_write;
  logic [8:0]  bank_addr  [8];
  logic [63:0] bank_wdata [8];
  logic [63:0] bank_rdata [8];

  ptx_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_bank    (req_bank),
    .lane_select (lane_select),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_ready   (req_ready),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .clear       (clear),
    .clear_addr  (clear_addr),
    .bank_valid  (bank_valid),
    .bank_write  (bank_write),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata)
  );

  ptx_bank u_bank_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (bank_valid[0]),
    .req_write (bank_write[0]),
    .req_addr  (bank_addr[0]),
    .req_wdata (bank_wdata[0]),
    .rdata     (bank_rdata[0])
  );

  ptx_bank u_bank_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (bank_valid[1]),
    .req_write (bank_write[1]),
    .req_addr  (bank_addr[1]),
    .req_wdata (bank_wdata[1]),
    .rdata     (bank_rdata[1])
  );

  ptx_bank u_bank_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (bank_valid[2]),
    .req_write (bank_write[2]),
    .req_addr  (bank_addr[2]),
    .req_wdata (bank_wdata[2]),
    .rdata     (bank_rdata[2])
  );

  ptx_bank u_bank_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (bank_valid[3]),
    .req_write (bank_write[3]),
    .req_addr  (bank_addr[3]),
    .req_wdata (bank_wdata[3]),
    .rdata     (bank_rdata[3])
  );

  ptx_bank u_bank_4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (bank_valid[4]),
    .req_write (bank_write[4]),
    .req_addr  (bank_addr[4]),
    .req_wdata (bank_wdata[4]),
    .rdata     (bank_rdata[4])
  );

  ptx_bank u_bank_5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (bank_valid[5]),
    .req_write (bank_write[5]),
    .req_addr  (bank_addr[5]),
    .req_wdata (bank_wdata[5]),
    .rdata     (bank_rdata[5])
  );

  ptx_bank u_bank_6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (bank_valid[6]),
    .req_write (bank_write[6]),
    .req_addr  (bank_addr[6]),
    .req_wdata (bank_wdata[6]),
    .rdata     (bank_rdata[6])
  );

  ptx_bank u_bank_7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (bank_valid[7]),
    .req_write (bank_write[7]),
    .req_addr  (bank_addr[7]),
    .req_wdata (bank_wdata[7]),
    .rdata     (bank_rdata[7])
  );

  // Coefficients
  ptx_coef u_coef (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (engine_clear),
    .tap_read     (tap_read),
    .tap_addr     (tap_addr),
    .tap_word     (tap_word),
    .coef_wr_req  (coef_wr_req),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data),
    .coef_wr_ack  (coef_wr_ack),
    .coef_rd_req  (coef_rd_req),
    .coef_rd_addr (coef_rd_addr),
    .coef_rd_ack  (coef_rd_ack),
    .coef_rd_data (coef_rd_data)
  );

  // Normalizer
  ptx_normalizer u_normalizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .engine_clear    (engine_clear),
    .scan_en         (scan_en),
    .start           (norm_start),
    .band            (norm_band),
    .parity          (norm_parity),
    .done            (norm_done),
    .phase_shift     (norm_phase_shift),
    .polarity_window (norm_polarity_window),
    .trig_threshold  (norm_trig_threshold),
    .trig_refractory (norm_trig_refractory),
    .gate_lo         (norm_gate_lo),
    .gate_hi         (norm_gate_hi),
    .snap_number     (norm_snap_number),
    .status_in       (norm_status),
    .req_valid       (req_valid[NORM]),
    .req_write       (req_write[NORM]),
    .req_bank        (req_bank[NORM]),
    .req_addr        (req_addr[NORM]),
    .req_wdata       (req_wdata[NORM]),
    .req_ready       (req_ready[NORM]),
    .rsp_valid       (rsp_valid[NORM]),
    .rsp_data        (rsp_data[NORM]),
    .sample_valid    (sample_valid),
    .sample_bytes    (sample_bytes),
    .event_trigger   (event_trigger)
  );

endmodule

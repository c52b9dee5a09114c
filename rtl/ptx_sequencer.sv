// Snapshot sequencer of the engine. It loads the closed accumulator halves into the history,
// runs the filter, covariance and power-step phases on the lanes, and hands each band to the
// normalizer. A token generator describes the lane schedule one cycle at a time, and every lane
// control is broadcast from a delayed copy of that token, so each stage sees its own step. The
// sequencer's own bank accesses (history writes, mean pass, register-file loads, clear pass) use
// cycles in which no lane touches a bank.

module ptx_sequencer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_rst_n,
  input  logic               engine_clear,

  // configuration
  input  logic [3:0]         cov_shift,
  input  logic [3:0]         mean_shift,
  input  logic [3:0]         phase_shift,
  input  logic [2:0]         hist_gain,
  input  logic [2:0]         power_shift,
  input  logic [15:0]        polarity_window,
  input  logic [15:0]        trig_threshold,
  input  logic [15:0]        trig_refractory,
  input  logic [15:0]        gate_lo,
  input  logic [15:0]        gate_hi,
  input  logic               coef_set,

  // snapshot close
  input  logic               snap_close,
  input  logic [15:0]        snap_number,
  input  logic [12:0]        snap_window,
  input  logic               snap_valid_a,
  input  logic               snap_valid_b,
  input  logic               snap_overrun,
  input  logic               snap_slip,
  output logic               busy,
  output logic               event_saturation,

  // accumulator read port
  output logic               acc_rd_req,
  output logic [6:0]         acc_rd_addr,
  input  logic               acc_rd_grant,
  input  logic               acc_rd_valid,
  input  logic [31:0]        acc_rd_data,

  // coefficient reads
  output logic               tap_read,
  output logic [7:0]         tap_addr,

  // lane broadcast
  output logic [LANES-1:0]   lane_enable,
  output logic               bc_req_read,
  output logic               bc_req_write,
  output logic [1:0]         bc_req_mode,
  output logic               bc_req_upper,
  output logic [2:0]         bc_req_kind,
  output logic               bc_req_band,
  output logic [5:0]         bc_req_base,
  output logic [5:0]         bc_req_index,
  output logic [2:0]         bc_op_sel,
  output logic               bc_op_coef,
  output logic               bc_op_b0_low,
  output logic               bc_op_b1_low,
  output logic               bc_op_conj,
  output logic [5:0]         bc_op_base,
  output logic [4:0]         bc_op_col,
  output logic [31:0]        rf_word,
  output logic               bc_acc_en,
  output logic               bc_acc_pair,
  output logic               bc_acc_load,
  output logic               bc_acc_bias,
  output logic               bc_comb_pair,
  output logic               bc_comb_sub,
  output logic               bc_dith_band,
  output logic               bc_dith_comp,
  output logic [4:0]         bc_dith_base,
  output logic [4:0]         bc_dith_col,
  output logic               bc_cova_low,
  output logic               bc_covb_en,
  output logic               bc_covb_low,
  output logic               bc_pow_en,
  output logic               bc_pow_low,
  output logic               bc_filt_en,
  output logic               bc_filt_pair,
  output logic [31:0]        seed,
  output logic [3:0]         lane_cov_shift,
  output logic [2:0]         lane_power_shift,
  input  logic [LANES-1:0]   lane_pow_sat,

  // own bank port
  output logic               req_valid,
  output logic               req_write,
  output logic [2:0]         req_bank,
  output logic [8:0]         req_addr,
  output logic [63:0]        req_wdata,
  input  logic               req_ready,
  input  logic               rsp_valid,
  input  logic [63:0]        rsp_data,

  // clear pass
  output logic               clear,
  output logic [8:0]         clear_addr,

  // normalizer
  output logic               norm_start,
  output logic               norm_band,
  output logic               norm_parity,
  input  logic               norm_done,
  input  logic               norm_sample_valid,
  output logic [3:0]         norm_phase_shift,
  output logic [15:0]        norm_polarity_window,
  output logic [15:0]        norm_trig_threshold,
  output logic [15:0]        norm_trig_refractory,
  output logic [15:0]        norm_gate_lo,
  output logic [15:0]        norm_gate_hi,
  output logic [15:0]        norm_snap_number,
  output logic [15:0]        norm_status
);

  localparam logic [5:0] LANE_COUNT = 6'(LANES);
  localparam int         DEPTH      = 16;
  localparam int         DRAIN      = 18;

  localparam logic [31:0] SEED_RESET = 32'hACE12468;
  localparam logic [31:0] SEED_TAPS  = 32'h80200003;

  localparam logic [1:0] PH_FILT = 2'd0;
  localparam logic [1:0] PH_COV  = 2'd1;
  localparam logic [1:0] PH_POW  = 2'd2;

  localparam logic [1:0] MODE_HIST = 2'd0;
  localparam logic [1:0] MODE_COV  = 2'd1;
  localparam logic [1:0] MODE_VEC  = 2'd2;

  localparam logic [2:0] OP_FILT_EVEN = 3'd0;
  localparam logic [2:0] OP_FILT_ODD  = 3'd1;
  localparam logic [2:0] OP_COV_RE    = 3'd2;
  localparam logic [2:0] OP_COV_IM    = 3'd3;
  localparam logic [2:0] OP_POW       = 3'd4;

  localparam logic [2:0] KIND_Y    = 3'd0;
  localparam logic [2:0] KIND_W    = 3'd3;
  localparam logic [2:0] KIND_MEAN = 3'd4;

  localparam logic signed [15:0] SAT16_MAX = 16'sh7fff;
  localparam logic signed [15:0] SAT16_MIN = -16'sh7fff;

  typedef enum logic [3:0] {
    S_CLEAR,
    S_INIT,
    S_IDLE,
    S_FILTER,
    S_MEAN,
    S_LOAD_RF,
    S_COV,
    S_POW,
    S_NORM,
    S_FINISH
  } state_t;

  typedef enum logic [4:0] {
    P_IDLE,
    P_INIT,
    P_HIST_READ,
    P_HIST_WAIT,
    P_HIST_WRITE,
    P_MEAN_READ_Y,
    P_MEAN_READ_M,
    P_MEAN_WAIT,
    P_MEAN_DIFF,
    P_MEAN_SHIFT,
    P_MEAN_UPDATE,
    P_MEAN_ROUND,
    P_MEAN_OUT,
    P_MEAN_WRITE_M,
    P_MEAN_WRITE_Y,
    P_RF_READ,
    P_RF_WAIT
  } port_state_t;

  typedef enum logic [2:0] {
    A_IDLE,
    A_START,
    A_READ_I,
    A_READ_Q,
    A_WAIT,
    A_ROUND,
    A_SATURATE,
    A_HOLD
  } acc_state_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] phase;
    logic       band;
    logic [5:0] base;
    logic [5:0] col;
    logic [1:0] sub;
    logic       first;
    logic       last;
  } token_t;

  state_t      state;
  port_state_t port_state;
  acc_state_t  acc_state;

  // Snapshot context, taken at snap_close
  logic [3:0]  mean_shift_q;
  logic [4:0]  hist_shift;
  logic        coef_set_q;
  logic        valid_a_q;
  logic        valid_b_q;
  logic        overrun_q;
  logic        slip_q;
  logic        hist_sat;
  logic        pow_sat;
  logic [6:0]  hist_ptr;
  logic        parity;

  function automatic logic [4:0] window_shift(input logic [12:0] window, input logic [2:0] gain);
    logic [12:0] span;
    logic [4:0]  length;
    span   = window - 13'd1;
    length = '0;
    for (int b = 0; b < 13; b++) begin
      if (span[b]) begin
        length = 5'(b + 1);
      end
    end
    return length + 5'd4 - 5'(gain);
  endfunction

  logic snapshot_start;

  assign snapshot_start = state == S_IDLE && snap_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_cov_shift       <= '0;
      mean_shift_q         <= '0;
      lane_power_shift     <= '0;
      hist_shift           <= '0;
      coef_set_q           <= 1'b0;
      valid_a_q            <= 1'b0;
      valid_b_q            <= 1'b0;
      overrun_q            <= 1'b0;
      slip_q               <= 1'b0;
      norm_phase_shift     <= '0;
      norm_polarity_window <= '0;
      norm_trig_threshold  <= '0;
      norm_trig_refractory <= '0;
      norm_gate_lo         <= '0;
      norm_gate_hi         <= '0;
      norm_snap_number     <= '0;
    end else if (snapshot_start) begin
      lane_cov_shift       <= cov_shift;
      mean_shift_q         <= mean_shift;
      lane_power_shift     <= power_shift;
      hist_shift           <= window_shift(snap_window, hist_gain);
      coef_set_q           <= coef_set;
      valid_a_q            <= snap_valid_a;
      valid_b_q            <= snap_valid_b;
      overrun_q            <= snap_overrun;
      slip_q               <= snap_slip;
      norm_phase_shift     <= phase_shift;
      norm_polarity_window <= polarity_window;
      norm_trig_threshold  <= trig_threshold;
      norm_trig_refractory <= trig_refractory;
      norm_gate_lo         <= gate_lo;
      norm_gate_hi         <= gate_hi;
      norm_snap_number     <= snap_number;
    end
  end

  assign norm_status = {valid_a_q, valid_b_q, 5'd0, overrun_q, hist_sat, pow_sat, slip_q, 5'd0};
  assign norm_parity = parity;

  // Token generator
  token_t     tok;
  token_t     tok_d [DEPTH];
  logic       issue_done;
  logic [4:0] drain_count;
  logic       drained;
  logic [5:0] coils_loaded;
  logic [5:0] coils_done;
  logic       phase_band;
  logic [1:0] rf_phase;

  function automatic logic [5:0] group_end(input logic [5:0] base);
    logic [6:0] limit;
    limit = 7'(base) + 7'(LANE_COUNT);
    return (limit > 7'd32) ? 6'd32 : limit[5:0];
  endfunction

  logic [5:0] filter_next_base;
  logic [5:0] lane_next_base;
  logic       lane_phase_start;

  assign tok_d[0]         = tok;
  assign filter_next_base = tok.valid ? tok.base + LANE_COUNT : tok.base;
  assign lane_next_base   = tok.base + LANE_COUNT;
  assign drained          = issue_done && drain_count == 5'(DRAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok         <= '0;
      issue_done  <= 1'b0;
      drain_count <= '0;
    end else begin
      if (issue_done && !drained) begin
        drain_count <= drain_count + 5'd1;
      end

      // Rearm at the end of a snapshot rather than at snap_close, which keeps the token logic off
      // the wide snapshot_start fanout. The token is idle in between, so nothing sees the change.
      if (state == S_FINISH) begin
        tok         <= '0;
        tok.phase   <= PH_FILT;
        issue_done  <= 1'b0;
        drain_count <= '0;
      end else if (lane_phase_start) begin
        tok         <= '0;
        tok.valid   <= 1'b1;
        tok.phase   <= rf_phase;
        tok.band    <= phase_band;
        tok.first   <= 1'b1;
        issue_done  <= 1'b0;
        drain_count <= '0;
      end else if (state == S_FILTER && !issue_done) begin
        tok.sub <= tok.sub + 2'd1;
        if (tok.sub == 2'd3) begin
          if (tok.valid && !tok.last) begin
            tok.col   <= tok.col + 6'd1;
            tok.first <= 1'b0;
            tok.last  <= tok.col == 6'd62;
          end else begin
            tok.base  <= filter_next_base;
            tok.col   <= '0;
            tok.first <= 1'b1;
            tok.last  <= 1'b0;
            tok.valid <= !filter_next_base[5] && coils_loaded >= group_end(filter_next_base);
            if (filter_next_base[5]) begin
              issue_done <= 1'b1;
            end
          end
        end
      end else if ((state == S_COV || state == S_POW) && tok.valid) begin
        tok.sub <= {1'b0, !tok.sub[0]};
        if (tok.sub[0]) begin
          tok.first <= 1'b0;
          if (tok.last && lane_next_base[5]) begin
            tok.valid  <= 1'b0;
            issue_done <= 1'b1;
          end else if (tok.last) begin
            tok.base  <= lane_next_base;
            tok.col   <= (tok.phase == PH_COV) ? lane_next_base : 6'd0;
            tok.first <= 1'b1;
            tok.last  <= tok.phase == PH_COV && lane_next_base == 6'd31;
          end else begin
            tok.col  <= tok.col + 6'd1;
            tok.last <= tok.col == 6'd30;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < DEPTH; k++) begin
        tok_d[k] <= '0;
      end
    end else begin
      for (int k = 1; k < DEPTH; k++) begin
        tok_d[k] <= tok_d[k-1];
      end
    end
  end

  // Lane clock enables: a lane runs while any token in flight gives it a row
  logic [LANES-1:0] next_lane_enable;

  always_comb begin
    next_lane_enable = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (tok_d[k].valid && 7'(tok_d[k].base) + 7'(l) < 7'd32) begin
          next_lane_enable[l] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= next_lane_enable;
    end
  end

  // Broadcast register file
  logic [31:0] rf [32];
  logic [5:0]  rf_fill;
  logic        rf_fill_last;
  logic        rf_filling;

  always_ff @(posedge clk) begin
    if (rf_filling && rsp_valid) begin
      rf[rf_fill[4:0]] <= {rsp_data[47:32], rsp_data[15:0]};
    end
  end

  // Lane broadcast, stage by stage. A request control that the lanes use D cycles after its token
  // comes from tok_d[D-1], so a read token reaches the lane request register two cycles after tok.
  // From the operand stage on, every lane registers its own copy of each control, so those come
  // from tok_d[D-2]. The accumulate controls pass two lane flops and come from tok_d[D-3].
  function automatic logic at(input logic [3:0] k, input logic [1:0] phase);
    return tok_d[k].valid && tok_d[k].phase == phase;
  endfunction

  // A lane product takes three cycles after its operand registers. The covariance phase takes its
  // operands from the register file rather than from the banks, so its bank reads are issued two
  // taps late and the old C(i, j) still meets the combined product in the lane.
  logic       read_cov;
  logic       read_go;
  logic [1:0] read_phase;
  logic       read_band;
  logic [5:0] read_base;
  logic [5:0] read_col;

  assign read_cov   = tok_d[0].phase == PH_COV;
  assign read_go    = read_cov ? tok_d[2].valid && tok_d[2].sub == 2'd0
                               : tok_d[0].valid && tok_d[0].sub == 2'd0;
  assign read_phase = read_cov ? tok_d[2].phase : tok_d[0].phase;
  assign read_band  = read_cov ? tok_d[2].band : tok_d[0].band;
  assign read_base  = read_cov ? tok_d[2].base : tok_d[0].base;
  assign read_col   = read_cov ? tok_d[2].col : tok_d[0].col;

  logic [6:0] tap_slot;
  logic [6:0] tap_index;

  assign tap_slot  = {tok_d[3].col, tok_d[3].sub[1]};
  assign tap_index = hist_ptr - tap_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_req_read  <= 1'b0;
      bc_req_write <= 1'b0;
      bc_req_mode  <= MODE_HIST;
      bc_req_upper <= 1'b0;
      bc_req_kind  <= KIND_Y;
      bc_req_band  <= 1'b0;
      bc_req_base  <= '0;
      bc_req_index <= '0;
      bc_op_sel    <= OP_FILT_EVEN;
      bc_op_coef   <= 1'b0;
      bc_op_b0_low <= 1'b0;
      bc_op_b1_low <= 1'b0;
      bc_op_conj   <= 1'b0;
      bc_op_base   <= '0;
      bc_op_col    <= '0;
      bc_acc_en    <= 1'b0;
      bc_acc_pair  <= 1'b0;
      bc_acc_load  <= 1'b0;
      bc_acc_bias  <= 1'b0;
      bc_comb_pair <= 1'b0;
      bc_comb_sub  <= 1'b0;
      bc_dith_band <= 1'b0;
      bc_dith_comp <= 1'b0;
      bc_dith_base <= '0;
      bc_dith_col  <= '0;
      bc_cova_low  <= 1'b0;
      bc_covb_en   <= 1'b0;
      bc_covb_low  <= 1'b0;
      bc_pow_en    <= 1'b0;
      bc_pow_low   <= 1'b0;
      bc_filt_en   <= 1'b0;
      bc_filt_pair <= 1'b0;
      tap_read     <= 1'b0;
      tap_addr     <= '0;
    end else begin
      // request stage: reads from tok_d[0] (tok_d[2] in the covariance phase), write-backs from
      // later taps
      bc_req_read  <= read_go;
      bc_req_write <= 1'b0;
      bc_req_mode  <= (read_phase == PH_FILT) ? MODE_HIST : MODE_COV;
      bc_req_upper <= read_phase == PH_COV;
      bc_req_kind  <= KIND_Y;
      bc_req_band  <= read_band;
      bc_req_base  <= read_base;
      bc_req_index <= read_col;
      if (at(13, PH_COV) && tok_d[13].sub == 2'd0) begin
        bc_req_write <= 1'b1;
        bc_req_mode  <= MODE_COV;
        bc_req_upper <= 1'b1;
        bc_req_band  <= tok_d[13].band;
        bc_req_base  <= tok_d[13].base;
        bc_req_index <= tok_d[13].col;
      end
      if (at(12, PH_FILT) && tok_d[12].last && tok_d[12].sub == 2'd3) begin
        bc_req_write <= 1'b1;
        bc_req_mode  <= MODE_VEC;
        bc_req_kind  <= KIND_Y;
        bc_req_band  <= 1'b0;
        bc_req_base  <= tok_d[12].base;
      end
      if (at(14, PH_FILT) && tok_d[14].last && tok_d[14].sub == 2'd3) begin
        bc_req_write <= 1'b1;
        bc_req_mode  <= MODE_VEC;
        bc_req_kind  <= KIND_Y;
        bc_req_band  <= 1'b1;
        bc_req_base  <= tok_d[14].base;
      end
      if (at(15, PH_POW) && tok_d[15].last && tok_d[15].sub == 2'd0) begin
        bc_req_write <= 1'b1;
        bc_req_mode  <= MODE_VEC;
        bc_req_kind  <= KIND_W;
        bc_req_band  <= tok_d[15].band;
        bc_req_base  <= tok_d[15].base;
      end

      // coefficient reads for the even and the odd slot of each history word
      tap_read <= at(3, PH_FILT) && !tok_d[3].sub[0];
      tap_addr <= {coef_set_q, tap_index};

      // operand stage
      if (at(1, PH_COV)) begin
        bc_op_sel    <= tok_d[1].sub[0] ? OP_COV_IM : OP_COV_RE;
        bc_op_coef   <= 1'b0;
        bc_op_b0_low <= 1'b0;
        bc_op_b1_low <= 1'b1;
        bc_op_conj   <= 1'b0;
        bc_op_base   <= tok_d[1].base;
        bc_op_col    <= tok_d[1].col[4:0];
      end else if (at(5, PH_POW)) begin
        bc_op_sel    <= OP_POW;
        bc_op_coef   <= 1'b0;
        bc_op_b0_low <= tok_d[5].sub[0];
        bc_op_b1_low <= !tok_d[5].sub[0];
        bc_op_conj   <= 1'b1;
        bc_op_base   <= tok_d[5].base;
        bc_op_col    <= tok_d[5].col[4:0];
      end else begin
        bc_op_sel    <= tok_d[5].sub[1] ? OP_FILT_ODD : OP_FILT_EVEN;
        bc_op_coef   <= 1'b1;
        bc_op_b0_low <= tok_d[5].sub[0];
        bc_op_b1_low <= tok_d[5].sub[0];
        bc_op_conj   <= 1'b0;
        bc_op_base   <= tok_d[5].base;
        bc_op_col    <= tok_d[5].col[4:0];
      end

      // accumulate stage, a cycle ahead of the others because the lane selects its base early
      bc_acc_en   <= 1'b0;
      bc_acc_pair <= 1'b0;
      bc_acc_load <= 1'b0;
      bc_acc_bias <= 1'b0;
      if (at(4, PH_COV)) begin
        bc_acc_en   <= 1'b1;
        bc_acc_pair <= tok_d[4].sub[0];
        bc_acc_load <= 1'b1;
      end else if (at(8, PH_POW)) begin
        bc_acc_en   <= 1'b1;
        bc_acc_pair <= tok_d[8].sub[0];
        bc_acc_load <= tok_d[8].first;
      end else if (at(8, PH_FILT)) begin
        bc_acc_en   <= 1'b1;
        bc_acc_pair <= tok_d[8].sub[0];
        bc_acc_load <= tok_d[8].first && !tok_d[8].sub[1];
        bc_acc_bias <= 1'b1;
      end

      // combine and dither
      if (at(6, PH_COV)) begin
        bc_comb_pair <= tok_d[6].sub[0];
        bc_comb_sub  <= tok_d[6].sub[0];
      end else begin
        bc_comb_pair <= tok_d[10].sub[0];
        bc_comb_sub  <= !tok_d[10].sub[0];
      end
      bc_dith_band <= tok_d[8].band;
      bc_dith_comp <= tok_d[8].sub[0];
      bc_dith_base <= tok_d[8].base[4:0];
      bc_dith_col  <= tok_d[8].col[4:0];

      // covariance update, first and last of its four stages
      bc_cova_low <= tok_d[7].sub[0];
      bc_covb_en  <= at(10, PH_COV);
      bc_covb_low <= tok_d[10].sub[0];

      // power-step result
      bc_pow_en  <= at(11, PH_POW) && tok_d[11].last;
      bc_pow_low <= tok_d[11].sub[0];

      // filter results, cardiac then respiratory
      bc_filt_en   <= 1'b0;
      bc_filt_pair <= 1'b0;
      if (at(10, PH_FILT) && tok_d[10].last && tok_d[10].sub == 2'd3) begin
        bc_filt_en <= 1'b1;
      end
      if (at(11, PH_FILT) && tok_d[11].last && tok_d[11].sub == 2'd3) begin
        bc_filt_en   <= 1'b1;
        bc_filt_pair <= 1'b1;
      end
    end
  end

  // The read index is registered a cycle ahead to keep the phase select off the wide read mux.
  logic [4:0] rf_index;

  always_ff @(posedge clk) begin
    rf_index <= at(1, PH_COV) ? tok_d[1].col[4:0] : tok_d[5].col[4:0];
    rf_word  <= rf[rf_index];
  end

  // Accumulator reads and history samples
  logic [5:0]         acc_coil;
  logic               acc_second;
  logic signed [31:0] acc_x_i;
  logic signed [31:0] acc_x_q;
  logic signed [32:0] acc_r_i;
  logic signed [32:0] acc_r_q;
  logic signed [15:0] acc_h_i;
  logic signed [15:0] acc_h_q;
  logic               acc_clip;
  logic               acc_port_valid;
  logic [32:0]        round_const;
  logic               hbuf_valid;
  logic [4:0]         hbuf_coil;
  logic [31:0]        hbuf_word;
  logic               hbuf_take;

  assign acc_port_valid = acc_coil[4] ? valid_b_q : valid_a_q;
  assign round_const    = (hist_shift == 5'd0) ? 33'd0 : 33'd1 << (hist_shift - 5'd1);

  function automatic logic signed [15:0] sat16(input logic signed [32:0] value);
    if (value > 33'(SAT16_MAX)) begin
      return SAT16_MAX;
    end else if (value < 33'(SAT16_MIN)) begin
      return SAT16_MIN;
    end
    return value[15:0];
  endfunction

  logic signed [32:0] acc_s_i;
  logic signed [32:0] acc_s_q;

  assign acc_s_i = acc_r_i >>> hist_shift;
  assign acc_s_q = acc_r_q >>> hist_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_state   <= A_IDLE;
      acc_coil    <= '0;
      acc_second  <= 1'b0;
      acc_rd_req  <= 1'b0;
      acc_rd_addr <= '0;
      acc_clip    <= 1'b0;
      hbuf_valid  <= 1'b0;
      hbuf_coil   <= '0;
    end else begin
      if (hbuf_take) begin
        hbuf_valid <= 1'b0;
      end
      if (acc_rd_valid) begin
        acc_second <= !acc_second;
      end
      acc_clip <= 1'b0;

      case (acc_state)
        A_START: begin
          if (acc_coil[5]) begin
            acc_state <= A_IDLE;
          end else if (acc_port_valid) begin
            acc_rd_req  <= 1'b1;
            acc_rd_addr <= {1'b0, acc_coil[4:0], 1'b0};
            acc_second  <= 1'b0;
            acc_state   <= A_READ_I;
          end else begin
            acc_state <= A_ROUND;
          end
        end
        A_READ_I: begin
          if (acc_rd_grant) begin
            acc_rd_addr <= {1'b0, acc_coil[4:0], 1'b1};
            acc_state   <= A_READ_Q;
          end
        end
        A_READ_Q: begin
          if (acc_rd_grant) begin
            acc_rd_req <= 1'b0;
            acc_state  <= A_WAIT;
          end
        end
        A_WAIT: begin
          if (acc_rd_valid && acc_second) begin
            acc_state <= A_ROUND;
          end
        end
        A_ROUND: begin
          acc_state <= A_SATURATE;
        end
        A_SATURATE: begin
          acc_clip  <= acc_s_i != 33'(sat16(acc_s_i)) || acc_s_q != 33'(sat16(acc_s_q));
          acc_state <= A_HOLD;
        end
        A_HOLD: begin
          if (!hbuf_valid || hbuf_take) begin
            hbuf_valid <= 1'b1;
            hbuf_coil  <= acc_coil[4:0];
            acc_coil   <= acc_coil + 6'd1;
            acc_state  <= A_START;
          end
        end
        default: begin
          if (snapshot_start) begin
            acc_coil  <= '0;
            acc_state <= A_START;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (acc_state == A_START) begin
      acc_x_i <= '0;
      acc_x_q <= '0;
    end else if (acc_rd_valid && !acc_second) begin
      acc_x_i <= acc_rd_data;
    end else if (acc_rd_valid) begin
      acc_x_q <= acc_rd_data;
    end
    acc_r_i <= 33'(acc_x_i) + round_const;
    acc_r_q <= 33'(acc_x_q) + round_const;
    acc_h_i <= sat16(acc_s_i);
    acc_h_q <= sat16(acc_s_q);
    if (acc_state == A_HOLD && (!hbuf_valid || hbuf_take)) begin
      hbuf_word <= {acc_h_i, acc_h_q};
    end
  end

  // Own bank port
  logic        port_slot;
  logic        port_go;
  logic [4:0]  job_coil;
  logic [31:0] job_sample;
  logic [2:0]  init_count;
  logic [5:0]  mean_coil;
  logic [1:0]  rsp_count;
  logic [31:0] rsp_first;
  logic [63:0] rsp_second;
  logic [5:0]  rf_issue;
  logic [2:0]  rf_kind;
  logic        rf_done;
  logic        rf_loaded;

  // During the filter the lanes read on cycles 0 mod 4 and write on odd cycles, so the
  // sequencer takes only the cycles 2 mod 4 of the filter grid. Outside the filter no lane
  // touches a bank while the port is busy. Every request is therefore taken at once, and the
  // port issues without looking at req_ready, which keeps the crossbar out of the paths into
  // the request registers. The check at the end catches a request that is not taken.
  assign port_slot = (state == S_FILTER) ? tok.sub == 2'd3 : 1'b1;
  assign port_go   = port_slot;
  assign hbuf_take = port_state == P_IDLE && hbuf_valid && (state == S_FILTER || state == S_MEAN);
  assign rf_filling = port_state == P_RF_READ || port_state == P_RF_WAIT;
  assign rf_done    = rf_filling && rsp_valid && rf_fill_last;

  // Mean pass arithmetic, I and Q side by side, one adder or shifter per state
  logic signed [15:0] mean_y_i;
  logic signed [15:0] mean_y_q;
  logic signed [31:0] mean_m_i;
  logic signed [31:0] mean_m_q;
  logic signed [32:0] mean_diff_i;
  logic signed [32:0] mean_diff_q;
  logic signed [31:0] mean_new_i;
  logic signed [31:0] mean_new_q;
  logic signed [16:0] mean_round_i;
  logic signed [16:0] mean_round_q;
  logic signed [15:0] mean_out_i;
  logic signed [15:0] mean_out_q;
  logic signed [31:0] mean_step_i;
  logic signed [31:0] mean_step_q;

  assign mean_y_i    = rsp_first[31:16];
  assign mean_y_q    = rsp_first[15:0];
  assign mean_m_i    = rsp_second[63:32];
  assign mean_m_q    = rsp_second[31:0];
  assign mean_step_i = 32'(33'(mean_m_i) + mean_diff_i);
  assign mean_step_q = 32'(33'(mean_m_q) + mean_diff_q);

  always_ff @(posedge clk) begin
    if (port_state == P_MEAN_DIFF) begin
      mean_diff_i <= 33'(signed'({mean_y_i, 16'h0000})) - 33'(mean_m_i);
      mean_diff_q <= 33'(signed'({mean_y_q, 16'h0000})) - 33'(mean_m_q);
    end
    if (port_state == P_MEAN_SHIFT) begin
      mean_diff_i <= mean_diff_i >>> mean_shift_q;
      mean_diff_q <= mean_diff_q >>> mean_shift_q;
    end
    if (port_state == P_MEAN_UPDATE) begin
      mean_new_i <= mean_step_i;
      mean_new_q <= mean_step_q;
    end
    if (port_state == P_MEAN_ROUND) begin
      mean_round_i <= 17'((33'(mean_new_i) + 33'sd32768) >>> 16);
      mean_round_q <= 17'((33'(mean_new_q) + 33'sd32768) >>> 16);
    end
    if (port_state == P_MEAN_OUT) begin
      mean_out_i <= sat16(33'(mean_y_i) - 33'(mean_round_i));
      mean_out_q <= sat16(33'(mean_y_q) - 33'(mean_round_q));
    end
    if (rsp_valid && rsp_count == 2'd0) begin
      rsp_first <= {rsp_data[47:32], rsp_data[15:0]};
    end
    if (rsp_valid) begin
      rsp_second <= rsp_data;
    end
    if (hbuf_take) begin
      job_coil   <= hbuf_coil;
      job_sample <= hbuf_word;
    end
  end

  logic [63:0] hist_merged;

  assign hist_merged = hist_ptr[0] ? {rsp_second[63:32], job_sample} : {job_sample, rsp_second[31:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state   <= P_IDLE;
      req_valid    <= 1'b0;
      req_write    <= 1'b0;
      req_bank     <= '0;
      req_addr     <= '0;
      req_wdata    <= '0;
      init_count   <= '0;
      mean_coil    <= '0;
      coils_loaded <= '0;
      rsp_count    <= '0;
      rf_issue     <= '0;
      rf_fill      <= '0;
      rf_fill_last <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      if (rsp_valid) begin
        rsp_count <= rsp_count + 2'd1;
      end
      if (snapshot_start) begin
        mean_coil    <= '0;
        coils_loaded <= '0;
      end

      case (port_state)
        P_IDLE: begin
          rsp_count <= '0;
          if (state == S_INIT && !init_count[2]) begin
            port_state <= P_INIT;
          end else if (hbuf_take) begin
            port_state <= P_HIST_READ;
          end else if ((state == S_FILTER || state == S_MEAN) && mean_coil < coils_done) begin
            port_state <= P_MEAN_READ_Y;
          end else if (state == S_LOAD_RF && !rf_loaded) begin
            rf_issue     <= '0;
            rf_fill      <= '0;
            rf_fill_last <= 1'b0;
            port_state   <= P_RF_READ;
          end
        end

        // unit vector of coil 0 as kinds 1 and 2 of both bands
        P_INIT: begin
          if (port_go) begin
            req_valid  <= 1'b1;
            req_write  <= 1'b1;
            req_bank   <= 3'd0;
            req_addr   <= {1'b1, init_count[1], init_count[0] ? 3'd4 : 3'd3, 4'd0};
            req_wdata  <= {32'd32767, 32'd0};
            init_count <= init_count + 3'd1;
            port_state <= P_IDLE;
          end
        end

        // history word: read, merge the new sample, write back
        P_HIST_READ: begin
          if (port_go) begin
            req_valid  <= 1'b1;
            req_write  <= 1'b0;
            req_bank   <= job_coil[2:0];
            req_addr   <= {1'b0, job_coil[4:3], hist_ptr[6:1]};
            port_state <= P_HIST_WAIT;
          end
        end
        P_HIST_WAIT: begin
          if (rsp_count == 2'd1) begin
            port_state <= P_HIST_WRITE;
          end
        end
        P_HIST_WRITE: begin
          if (port_go) begin
            req_valid    <= 1'b1;
            req_write    <= 1'b1;
            req_wdata    <= hist_merged;
            coils_loaded <= coils_loaded + 6'd1;
            port_state   <= P_IDLE;
          end
        end

        // respiratory mean of one coil
        P_MEAN_READ_Y: begin
          if (port_go) begin
            req_valid  <= 1'b1;
            req_write  <= 1'b0;
            req_bank   <= mean_coil[2:0];
            req_addr   <= {2'b11, 3'd2 + KIND_Y, mean_coil[4:3], 2'b00};
            port_state <= P_MEAN_READ_M;
          end
        end
        P_MEAN_READ_M: begin
          if (port_go) begin
            req_valid  <= 1'b1;
            req_addr   <= {2'b11, 3'd2 + KIND_MEAN, mean_coil[4:3], 2'b00};
            port_state <= P_MEAN_WAIT;
          end
        end
        P_MEAN_WAIT: begin
          if (rsp_count == 2'd2) begin
            port_state <= P_MEAN_DIFF;
          end
        end
        P_MEAN_DIFF: begin
          port_state <= P_MEAN_SHIFT;
        end
        P_MEAN_SHIFT: begin
          port_state <= P_MEAN_UPDATE;
        end
        P_MEAN_UPDATE: begin
          port_state <= P_MEAN_ROUND;
        end
        P_MEAN_ROUND: begin
          port_state <= P_MEAN_OUT;
        end
        P_MEAN_OUT: begin
          port_state <= P_MEAN_WRITE_M;
        end
        P_MEAN_WRITE_M: begin
          if (port_go) begin
            req_valid  <= 1'b1;
            req_write  <= 1'b1;
            req_wdata  <= {mean_new_i, mean_new_q};
            port_state <= P_MEAN_WRITE_Y;
          end
        end
        P_MEAN_WRITE_Y: begin
          if (port_go) begin
            req_valid  <= 1'b1;
            req_write  <= 1'b1;
            req_addr   <= {2'b11, 3'd2 + KIND_Y, mean_coil[4:3], 2'b00};
            req_wdata  <= {32'(mean_out_i), 32'(mean_out_q)};
            mean_coil  <= mean_coil + 6'd1;
            port_state <= P_IDLE;
          end
        end

        // broadcast register file: one vector of 32 elements
        P_RF_READ: begin
          if (rsp_valid) begin
            rf_fill      <= rf_fill + 6'd1;
            rf_fill_last <= rf_fill == 6'd30;
          end
          if (port_go) begin
            req_valid <= 1'b1;
            req_write <= 1'b0;
            req_bank  <= rf_issue[2:0];
            req_addr  <= {1'b1, phase_band, 3'd2 + rf_kind, rf_issue[4:3], 2'b00};
            rf_issue  <= rf_issue + 6'd1;
            if (rf_issue == 6'd31) begin
              port_state <= P_RF_WAIT;
            end
          end
        end
        P_RF_WAIT: begin
          if (rsp_valid) begin
            rf_fill      <= rf_fill + 6'd1;
            rf_fill_last <= rf_fill == 6'd30;
          end
          if (rf_done) begin
            port_state <= P_IDLE;
          end
        end

        default: begin
          port_state <= P_IDLE;
        end
      endcase
    end
  end

  // Main schedule
  logic        norm_first_done;
  logic        norm_second_started;
  logic [8:0]  clear_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= S_CLEAR;
      clear_count         <= '0;
      coils_done          <= '0;
      phase_band          <= 1'b0;
      rf_phase            <= PH_COV;
      rf_kind             <= KIND_Y;
      norm_start          <= 1'b0;
      norm_band           <= 1'b0;
      norm_first_done     <= 1'b0;
      norm_second_started <= 1'b0;
      hist_sat            <= 1'b0;
      pow_sat             <= 1'b0;
      hist_ptr            <= '0;
      parity              <= 1'b0;
      seed                <= SEED_RESET;
    end else begin
      norm_start       <= 1'b0;
      if (acc_clip) begin
        hist_sat <= 1'b1;
      end
      if (|lane_pow_sat) begin
        pow_sat <= 1'b1;
      end
      if (norm_done && !norm_band) begin
        norm_first_done <= 1'b1;
      end
      if (at(14, PH_FILT) && tok_d[14].last && tok_d[14].sub == 2'd3) begin
        coils_done <= group_end(tok_d[14].base);
      end

      case (state)
        S_CLEAR: begin
          clear_count <= clear_count + 9'd1;
          if (clear_count == 9'd511) begin
            state <= S_INIT;
          end
        end
        S_INIT: begin
          if (init_count[2] && port_state == P_IDLE) begin
            state <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (snap_close) begin
            coils_done          <= '0;
            hist_sat            <= 1'b0;
            pow_sat             <= 1'b0;
            norm_first_done     <= 1'b0;
            norm_second_started <= 1'b0;
            state               <= S_FILTER;
          end
        end
        S_FILTER: begin
          if (drained) begin
            state <= S_MEAN;
          end
        end
        S_MEAN: begin
          if (mean_coil[5] && port_state == P_IDLE) begin
            phase_band <= 1'b0;
            rf_phase   <= PH_COV;
            rf_kind    <= KIND_Y;
            state      <= S_LOAD_RF;
          end
        end
        S_LOAD_RF: begin
          if (rf_loaded) begin
            state <= (rf_phase == PH_COV) ? S_COV : S_POW;
          end
        end
        S_COV: begin
          if (drained && !phase_band) begin
            phase_band <= 1'b1;
            state      <= S_LOAD_RF;
          end else if (drained) begin
            phase_band <= 1'b0;
            rf_phase   <= PH_POW;
            rf_kind    <= parity ? 3'd1 : 3'd2;
            state      <= S_LOAD_RF;
          end
        end
        S_POW: begin
          if (drained && !phase_band) begin
            norm_start <= 1'b1;
            norm_band  <= 1'b0;
            phase_band <= 1'b1;
            state      <= S_LOAD_RF;
          end else if (drained) begin
            state <= S_NORM;
          end
        end
        S_NORM: begin
          if (norm_first_done && !norm_second_started) begin
            norm_start          <= 1'b1;
            norm_band           <= 1'b1;
            norm_second_started <= 1'b1;
          end
          if (norm_sample_valid) begin
            state <= S_FINISH;
          end
        end
        S_FINISH: begin
          hist_ptr         <= hist_ptr + 7'd1;
          parity           <= !parity;
          seed             <= (seed >> 1) ^ (seed[0] ? SEED_TAPS : 32'd0);
          state            <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Start the lanes one cycle after the last register-file word. The start comes from a flop
  // because rsp_valid arrives late from the crossbar and the start fans out to the whole token.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_loaded <= 1'b0;
    end else begin
      rf_loaded <= rf_done;
    end
  end

  // The clear flag is a flop because it fans out to every bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b1;
    end else if (state == S_CLEAR && clear_count == 9'd511) begin
      clear <= 1'b0;
    end
  end

  assign lane_phase_start = rf_loaded;
  assign clear_addr       = clear_count;
  assign busy             = state != S_IDLE;

  // Saturation event
  // It leaves the engine for the register file, which runs on through an engine reset, so the reset
  // clears it synchronously.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_saturation <= 1'b0;
    end else if (engine_clear) begin
      event_saturation <= 1'b0;
    end else begin
      event_saturation <= (state == S_FINISH) && (hist_sat || pow_sat);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (req_valid) begin
      assert (req_ready) else $error("ptx_sequencer: bank request not taken");
    end
  end

endmodule

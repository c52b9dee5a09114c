// The normalizer turns a band's power-step output w into the new unit eigenvector u, with its sign
// kept continuous, and projects y on it. We read w once for the common shift and once for the norm,
// take the square root and reciprocal one bit a cycle, then read w, the previous u and y for the sign
// and projection sums, and read w a last time to write u while the CORDIC resolves the phase. After
// the respiratory band we apply polarity, trigger and gate and hand over the motion sample.
module ptx_normalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        engine_clear,
  input  logic        scan_en,
  input  logic        start,
  input  logic        band,
  input  logic        parity,
  output logic        done,
  input  logic [3:0]  phase_shift,
  input  logic [15:0] polarity_window,
  input  logic [15:0] trig_threshold,
  input  logic [15:0] trig_refractory,
  input  logic [15:0] gate_lo,
  input  logic [15:0] gate_hi,
  input  logic [15:0] snap_number,
  input  logic [15:0] status_in,
  output logic        req_valid,
  output logic        req_write,
  output logic [2:0]  req_bank,
  output logic [8:0]  req_addr,
  output logic [63:0] req_wdata,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,
  output logic        sample_valid,
  output logic [63:0] sample_bytes,
  output logic        event_trigger
);

  localparam logic [2:0] KIND_Y = 3'd0;
  localparam logic [2:0] KIND_W = 3'd3;

  localparam int          FIFO_DEPTH          = 6;
  localparam logic [4:0]  DIVIDE_LAST_STEP    = 5'd31;
  // The projection reads start eight cycles before the reciprocal is ready, in the second cycle of step 29
  localparam logic [4:0]  PROJECT_ISSUE_STEP  = 5'd29;
  localparam logic signed [15:0] INVERSE_GAIN = 16'sd19898;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_LOAD,
    ST_SQRT,
    ST_DIVIDE,
    ST_PROJECT,
    ST_FINISH,
    ST_PREPARE,
    ST_TRACK,
    ST_SAMPLE
  } state_t;

  typedef enum logic [2:0] {
    IS_IDLE,
    IS_LOAD,
    IS_WAIT,
    IS_PROJECT,
    IS_UPDATE,
    IS_FALLBACK
  } issue_t;

  typedef enum logic [1:0] {
    PASS_RANGE,
    PASS_NORM,
    PASS_PROJECT,
    PASS_UPDATE
  } pass_t;

  typedef enum logic [4:0] {
    PH_IDLE,
    PH_ROUND,
    PH_SQUARE,
    PH_CROSS,
    PH_SUM,
    PH_POWER,
    PH_AVERAGE_DIFF,
    PH_AVERAGE_SHIFT,
    PH_AVERAGE_ADD,
    PH_VECTOR_START,
    PH_VECTOR,
    PH_ROTATE_START,
    PH_ROTATE,
    PH_SCALE,
    PH_SCALE_SUM,
    PH_ROUND_MOTION,
    PH_RESULT
  } phase_t;

  function automatic logic [8:0] vector_addr(input logic vector_band, input logic [2:0] kind,
                                             input logic [1:0] group);
    logic [4:0] row;
    row = 5'd8 + {kind, 2'b00} + {3'b000, group};
    return {1'b1, vector_band, row, 2'b00};
  endfunction

  function automatic logic [30:0] magnitude_bits(input logic [31:0] value);
    return value[30:0] ^ {31{value[31]}};
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sd32767;
    end
    if (value < -40'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  logic unused_bits;

  // Control state

  state_t state_q;
  issue_t issue_q;
  phase_t ph_q;
  logic   band_q;
  logic   parity_q;
  logic   start_band;
  // Cycle of a square root or reciprocal step, 0 to 2
  logic [1:0] step_cycle_q;

  assign start_band = state_q == ST_IDLE && start;

  logic [2:0] new_kind;
  logic [2:0] prev_kind;

  assign new_kind  = parity_q ? 3'd2 : 3'd1;
  assign prev_kind = parity_q ? 3'd1 : 3'd2;

  // Request issue

  logic        [4:0]  issue_element_q;
  logic        [1:0]  issue_sub_q;
  logic               issue_second_q;
  logic        [4:0]  write_element_q;
  logic               reads_left_q;
  logic               read_loaded_q;
  logic        [3:0]  pending_q;
  logic        [4:0]  unit_element_q;

  // Write buffer of the new u
  logic        [31:0] fifo_q [FIFO_DEPTH];
  logic        [2:0]  fifo_head_q;
  logic        [2:0]  fifo_tail_q;
  logic        [3:0]  fifo_count_q;
  logic        [3:0]  fifo_count_pushed;
  logic        [2:0]  fifo_head_next;
  logic               fifo_write_ready;
  logic               fifo_push;
  logic        [31:0] fifo_push_data;
  logic               fifo_pop;

  logic               load_slot;
  logic               next_valid;
  logic               next_write;
  logic        [2:0]  next_kind;
  logic        [4:0]  next_element;
  logic        [31:0] next_wdata;
  logic        [31:0] write_word_q;
  logic        [31:0] fifo_word;

  logic               begin_project;
  logic               begin_fallback;

  assign load_slot = !req_valid || req_ready;
  assign fifo_word = fifo_q[fifo_head_q];

  always_comb begin
    next_valid   = 1'b0;
    next_write   = 1'b0;
    next_kind    = KIND_W;
    next_element = issue_element_q;
    next_wdata   = '0;
    case (issue_q)
      IS_LOAD: begin
        next_valid = 1'b1;
      end
      IS_PROJECT: begin
        next_valid = 1'b1;
        if (issue_sub_q == 2'd1) begin
          next_kind = prev_kind;
        end else if (issue_sub_q == 2'd2) begin
          next_kind = KIND_Y;
        end
      end
      IS_UPDATE: begin
        if (fifo_write_ready) begin
          next_valid   = 1'b1;
          next_write   = 1'b1;
          next_kind    = new_kind;
          next_element = write_element_q;
          next_wdata   = fifo_word;
        end else if (reads_left_q && !read_loaded_q && pending_q < 4'(FIFO_DEPTH)) begin
          next_valid = 1'b1;
        end
      end
      IS_FALLBACK: begin
        next_valid = 1'b1;
        next_write = 1'b1;
        next_kind  = new_kind;
        if (issue_element_q == unit_element_q) begin
          next_wdata = {16'd32767, 16'd0};
        end
      end
      default: begin
      end
    endcase
  end

  assign req_wdata = {{16{write_word_q[31]}}, write_word_q[31:16], {16{write_word_q[15]}}, write_word_q[15:0]};

  // req_ready arrives late from the crossbar, so it only selects between values made from our own registers
  assign fifo_write_ready  = issue_q == IS_UPDATE && fifo_count_q != 4'd0;
  assign fifo_pop          = load_slot && fifo_write_ready;
  assign fifo_count_pushed = fifo_count_q + 4'(fifo_push);
  assign fifo_head_next    = fifo_head_q == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_head_q + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_bank  <= '0;
      req_addr  <= '0;
      write_word_q <= '0;
    end else if (load_slot) begin
      req_valid <= next_valid;
      req_write <= next_write;
      req_bank  <= next_element[2:0];
      req_addr  <= vector_addr(band_q, next_kind, next_element[4:3]);
      write_word_q <= next_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q         <= IS_IDLE;
      issue_element_q <= '0;
      issue_sub_q     <= '0;
      issue_second_q  <= 1'b0;
      write_element_q <= '0;
      reads_left_q    <= 1'b0;
      read_loaded_q   <= 1'b0;
      pending_q       <= '0;
    end else if (start_band) begin
      issue_q         <= IS_LOAD;
      issue_element_q <= '0;
      issue_sub_q     <= '0;
      issue_second_q  <= 1'b0;
      write_element_q <= '0;
      reads_left_q    <= 1'b1;
      read_loaded_q   <= 1'b0;
      pending_q       <= '0;
    end else if (begin_project) begin
      issue_q         <= IS_PROJECT;
      issue_element_q <= '0;
      issue_sub_q     <= '0;
    end else if (begin_fallback) begin
      issue_q         <= IS_FALLBACK;
      issue_element_q <= '0;
    end else if (load_slot) begin
      // The last projection read also counts, so that the first update read waits a cycle and its u is
      // pushed after the sign sum has taken its last product
      read_loaded_q <= (issue_q == IS_UPDATE && next_valid && !next_write) || issue_q == IS_PROJECT;
      case (issue_q)
        IS_LOAD: begin
          issue_element_q <= issue_element_q + 5'd1;
          if (issue_element_q == 5'd31) begin
            issue_second_q <= 1'b1;
            if (issue_second_q) begin
              issue_q <= IS_WAIT;
            end
          end
        end
        IS_PROJECT: begin
          if (issue_sub_q == 2'd2) begin
            issue_sub_q     <= '0;
            issue_element_q <= issue_element_q + 5'd1;
            if (issue_element_q == 5'd31) begin
              issue_q <= IS_UPDATE;
            end
          end else begin
            issue_sub_q <= issue_sub_q + 2'd1;
          end
        end
        IS_UPDATE: begin
          if (next_write) begin
            pending_q       <= pending_q - 4'd1;
            write_element_q <= write_element_q + 5'd1;
            if (write_element_q == 5'd31) begin
              issue_q <= IS_IDLE;
            end
          end else if (next_valid) begin
            pending_q       <= pending_q + 4'd1;
            issue_element_q <= issue_element_q + 5'd1;
            if (issue_element_q == 5'd31) begin
              reads_left_q <= 1'b0;
            end
          end
        end
        IS_FALLBACK: begin
          issue_element_q <= issue_element_q + 5'd1;
          if (issue_element_q == 5'd31) begin
            issue_q <= IS_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Write buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head_q  <= '0;
      fifo_tail_q  <= '0;
      fifo_count_q <= '0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_q[i] <= '0;
      end
    end else begin
      if (fifo_push) begin
        fifo_q[fifo_tail_q] <= fifo_push_data;
        fifo_tail_q         <= fifo_tail_q == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_tail_q + 3'd1;
      end
      if (fifo_pop) begin
        fifo_head_q  <= fifo_head_next;
        fifo_count_q <= fifo_count_pushed - 4'd1;
      end else begin
        fifo_count_q <= fifo_count_pushed;
      end
    end
  end

  // Response tagging

  pass_t        rsp_pass_q;
  logic  [4:0]  rsp_element_q;
  logic  [1:0]  rsp_sub_q;

  logic         rd_valid_q;
  logic  [63:0] rd_data_q;
  pass_t        rd_pass_q;
  logic  [4:0]  rd_element_q;
  logic  [1:0]  rd_sub_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_pass_q    <= PASS_RANGE;
      rsp_element_q <= '0;
      rsp_sub_q     <= '0;
      rd_valid_q    <= 1'b0;
      rd_data_q     <= '0;
      rd_pass_q     <= PASS_RANGE;
      rd_element_q  <= '0;
      rd_sub_q      <= '0;
    end else begin
      rd_valid_q <= rsp_valid;
      if (rsp_valid) begin
        rd_data_q    <= rsp_data;
        rd_pass_q    <= rsp_pass_q;
        rd_element_q <= rsp_element_q;
        rd_sub_q     <= rsp_sub_q;
      end
      if (start_band) begin
        rsp_pass_q    <= PASS_RANGE;
        rsp_element_q <= '0;
        rsp_sub_q     <= '0;
      end else if (rsp_valid) begin
        if (rsp_pass_q == PASS_PROJECT && rsp_sub_q != 2'd2) begin
          rsp_sub_q <= rsp_sub_q + 2'd1;
        end else begin
          rsp_sub_q     <= '0;
          rsp_element_q <= rsp_element_q + 5'd1;
          if (rsp_element_q == 5'd31) begin
            rsp_pass_q <= pass_t'(rsp_pass_q + 2'd1);
          end
        end
      end
    end
  end

  logic rd_range;
  logic rd_norm;
  logic rd_w;
  logic rd_prev;
  logic rd_y;

  assign rd_range = rd_valid_q && rd_pass_q == PASS_RANGE;
  assign rd_norm  = rd_valid_q && rd_pass_q == PASS_NORM;
  assign rd_w     = rd_valid_q && (rd_pass_q == PASS_UPDATE || (rd_pass_q == PASS_PROJECT && rd_sub_q == 2'd0));
  assign rd_prev  = rd_valid_q && rd_pass_q == PASS_PROJECT && rd_sub_q == 2'd1;
  assign rd_y     = rd_valid_q && rd_pass_q == PASS_PROJECT && rd_sub_q == 2'd2;

  // Common shift

  logic        [30:0] range_q;
  logic        [30:0] range_next;
  logic        [4:0]  bit_length;
  logic        [4:0]  shift_q;
  logic signed [31:0] w_re;
  logic signed [31:0] w_im;
  logic signed [31:0] m_re_full;
  logic signed [31:0] m_im_full;
  logic signed [15:0] m_re;
  logic signed [15:0] m_im;

  assign w_re       = rd_data_q[63:32];
  assign w_im       = rd_data_q[31:0];
  assign range_next = range_q | magnitude_bits(w_re) | magnitude_bits(w_im);

  always_comb begin
    bit_length = '0;
    for (int b = 0; b < 31; b++) begin
      if (range_next[b]) begin
        bit_length = 5'(b + 1);
      end
    end
  end

  assign m_re_full = w_re >>> shift_q;
  assign m_im_full = w_im >>> shift_q;
  assign m_re      = m_re_full[15:0];
  assign m_im      = m_im_full[15:0];

  // The shift is registered with the range, so the norm pass sees it without the priority encoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q <= '0;
      shift_q <= '0;
    end else if (start_band) begin
      range_q <= '0;
      shift_q <= '0;
    end else if (rd_range) begin
      range_q <= range_next;
      shift_q <= bit_length > 5'd15 ? bit_length - 5'd15 : 5'd0;
    end
  end

  // Multipliers

  logic signed [15:0] m0_a_q;
  logic signed [31:0] reciprocal_q;
  logic        [47:0] m0_sum_q;
  logic        [47:0] m0_carry_q;
  logic signed [47:0] m0_p_q;
  logic signed [15:0] m1_a_q;
  logic signed [15:0] m1_b_q;
  logic        [31:0] m1_sum_q;
  logic        [31:0] m1_carry_q;
  logic signed [31:0] m1_p_q;
  logic signed [15:0] m2_a_q;
  logic signed [15:0] m2_b_q;
  logic        [31:0] m2_sum_q;
  logic        [31:0] m2_carry_q;
  logic signed [31:0] m2_p_q;

  // Each product is kept in carry-save form for a cycle: radix-4 Booth rows reduced by full adders to a
  // sum and a carry word, which the next cycle adds. They are written out in gates, because a plain
  // product gets its own carry chain in the first cycle. Columns only feed upwards, so m1 and m2 keep
  // the low 32 bits of the same 48-bit form and the upper columns are removed.
  function automatic logic [1:0][47:0] carry_save(input logic [47:0] a, input logic [47:0] b,
                                                  input logic [47:0] c);
    return {{(a & b) | (a & c) | (b & c)} << 1, a ^ b ^ c};
  endfunction

  function automatic logic [1:0][47:0] product_save(input logic [15:0] a, input logic [47:0] b);
    logic [8:0][47:0] rows;
    logic [1:0][47:0] level1 [3];
    logic [1:0][47:0] level2 [2];
    logic [1:0][47:0] level3;
    logic [2:0]       digit;
    logic [47:0]      multiple;

    rows[8] = '0;
    for (int k = 0; k < 8; k++) begin
      digit = {a[2 * k + 1], a[2 * k], k == 0 ? 1'b0 : a[2 * k - 1]};
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = b;
        3'b011, 3'b100:                 multiple = b << 1;
        default:                        multiple = '0;
      endcase
      // An inverted row stands for its negation once 1 is added at its lowest bit
      rows[k]        = (multiple ^ {48{digit[2]}}) << (2 * k);
      rows[8][2 * k] = digit[2];
    end

    level1[0] = carry_save(rows[0], rows[1], rows[2]);
    level1[1] = carry_save(rows[3], rows[4], rows[5]);
    level1[2] = carry_save(rows[6], rows[7], rows[8]);
    level2[0] = carry_save(level1[0][0], level1[0][1], level1[1][0]);
    level2[1] = carry_save(level1[1][1], level1[2][0], level1[2][1]);
    level3    = carry_save(level2[0][0], level2[0][1], level2[1][0]);
    return carry_save(level3[0], level3[1], level2[1][1]);
  endfunction

  logic [1:0][47:0] m0_save;
  logic [1:0][47:0] m1_save;
  logic [1:0][47:0] m2_save;

  assign m0_save = product_save(m0_a_q, 48'(reciprocal_q));
  assign m1_save = product_save(m1_a_q, 48'(m1_b_q));
  assign m2_save = product_save(m2_a_q, 48'(m2_b_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_sum_q   <= '0;
      m0_carry_q <= '0;
      m0_p_q     <= '0;
      m1_sum_q   <= '0;
      m1_carry_q <= '0;
      m1_p_q     <= '0;
      m2_sum_q   <= '0;
      m2_carry_q <= '0;
      m2_p_q     <= '0;
    end else begin
      m0_sum_q   <= m0_save[0];
      m0_carry_q <= m0_save[1];
      m0_p_q     <= $signed(m0_sum_q + m0_carry_q);
      m1_sum_q   <= m1_save[0][31:0];
      m1_carry_q <= m1_save[1][31:0];
      m1_p_q     <= $signed(m1_sum_q + m1_carry_q);
      m2_sum_q   <= m2_save[0][31:0];
      m2_carry_q <= m2_save[1][31:0];
      m2_p_q     <= $signed(m2_sum_q + m2_carry_q);
    end
  end

  // Norm

  logic [3:0]  square_stage_q;
  logic [3:0]  square_last_q;
  logic [31:0] square_sum_q;
  logic [39:0] n2_q;
  logic        norm_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_stage_q <= '0;
      square_last_q  <= '0;
      square_sum_q   <= '0;
      n2_q           <= '0;
      norm_ready_q   <= 1'b0;
    end else begin
      square_stage_q <= {square_stage_q[2:0], rd_norm};
      square_last_q  <= {square_last_q[2:0], rd_norm && rd_element_q == 5'd31};
      norm_ready_q   <= square_stage_q[3] && square_last_q[3];
      square_sum_q   <= 32'(m1_p_q[30:0]) + 32'(m2_p_q[30:0]);
      if (start_band) begin
        n2_q <= '0;
      end else if (square_stage_q[3]) begin
        n2_q <= n2_q + 40'(square_sum_q);
      end else if (state_q == ST_SQRT && step_cycle_q == 2'd2) begin
        n2_q <= {n2_q[37:0], 2'b00};
      end
    end
  end

  // Each square root and reciprocal step takes three cycles: the first two subtract the trial's low and
  // middle bits and register them with their borrows, the third subtracts the high bits, selects the
  // remainder and shifts. The whole subtract and the borrow's select of all 22 remainder bits in one
  // cycle were the core clock's worst path class in the sign-off's setup report of the routed chip G13j.
  logic [21:0] remainder_q;
  logic [7:0]  trial_low_q;
  logic        low_borrow_q;
  logic [7:0]  trial_middle_q;
  logic        middle_borrow_q;

  // Square root, one bit a step: bits 7 to 0 of the trial, then 15 to 8, then 23 to 16
  logic [19:0] root_q;
  logic [4:0]  sqrt_step_q;
  logic [23:0] root_rem;
  logic [23:0] root_trial;
  logic [8:0]  root_low;
  logic [8:0]  root_middle;
  logic [8:0]  root_high;
  logic        root_bit;
  logic [21:0] root_rem_next;

  assign root_rem      = {remainder_q, n2_q[39:38]};
  assign root_trial    = {2'b00, root_q, 2'b01};
  assign root_low      = {1'b0, root_rem[7:0]} - {1'b0, root_trial[7:0]};
  assign root_middle   = {1'b0, root_rem[15:8]} - {1'b0, root_trial[15:8]} - 9'(low_borrow_q);
  assign root_high     = {1'b0, root_rem[23:16]} - {1'b0, root_trial[23:16]} - 9'(middle_borrow_q);
  assign root_bit      = !root_high[8];
  assign root_rem_next = root_bit ? {root_high[5:0], trial_middle_q, trial_low_q} : root_rem[21:0];

  // Reciprocal floor(2^31 / n), one bit a step: bits 6 to 0, then 13 to 7, then 19 to 14
  logic [18:0] divisor;
  logic [30:0] quotient_q;
  logic [4:0]  div_step_q;
  logic        reciprocal_ready_q;
  logic [19:0] div_rem;
  logic [7:0]  div_low;
  logic [7:0]  div_middle;
  logic [6:0]  div_high;
  logic        quotient_bit;
  logic [18:0] div_rem_next;
  logic [31:0] quotient_next;

  assign divisor       = root_q[18:0];
  assign div_rem       = {remainder_q[18:0], div_step_q == 5'd0};
  assign div_low       = {1'b0, div_rem[6:0]} - {1'b0, divisor[6:0]};
  assign div_middle    = {1'b0, div_rem[13:7]} - {1'b0, divisor[13:7]} - 8'(low_borrow_q);
  assign div_high      = {1'b0, div_rem[19:14]} - {2'b00, divisor[18:14]} - 7'(middle_borrow_q);
  assign quotient_bit  = !div_high[6];
  assign div_rem_next  = quotient_bit ? {div_high[4:0], trial_middle_q[6:0], trial_low_q[6:0]} : div_rem[18:0];
  assign quotient_next = {quotient_q, quotient_bit};

  // New u, sign and projection sums

  logic signed [15:0] m_hold_q;
  logic        [4:0]  u_stage_q;
  logic        [4:0]  u_update_q;
  logic signed [15:0] u_re_q;
  logic signed [15:0] u_im_q;
  logic signed [15:0] u_scaled;
  logic signed [15:0] prev_re_q;
  logic signed [15:0] prev_im_q;
  logic signed [15:0] y_re_q;
  logic signed [15:0] y_im_q;
  logic signed [15:0] prev_im_hold_q;
  logic signed [15:0] y_re_hold_q;
  logic signed [15:0] y_im_hold_q;
  logic        [6:0]  proj_stage_q;
  logic        [6:0]  proj_last_q;
  logic               proj_ready_q;
  logic signed [37:0] sign_sum_q;
  logic signed [37:0] proj_re_sum_q;
  logic signed [37:0] proj_im_sum_q;
  logic               flip_sign;

  assign u_scaled  = sat16(40'((m0_p_q + 48'sd32768) >>> 16));
  assign flip_sign = sign_sum_q < 0;

  assign fifo_push      = u_stage_q[4] && u_update_q[4];
  assign fifo_push_data = flip_sign ? {-u_re_q, -u_im_q} : {u_re_q, u_im_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_a_q        <= '0;
      m_hold_q      <= '0;
      u_stage_q     <= '0;
      u_update_q    <= '0;
      u_re_q        <= '0;
      u_im_q        <= '0;
      prev_re_q     <= '0;
      prev_im_q     <= '0;
      y_re_q        <= '0;
      y_im_q        <= '0;
      prev_im_hold_q <= '0;
      y_re_hold_q    <= '0;
      y_im_hold_q    <= '0;
      proj_stage_q  <= '0;
      proj_last_q   <= '0;
      proj_ready_q  <= 1'b0;
      sign_sum_q    <= '0;
      proj_re_sum_q <= '0;
      proj_im_sum_q <= '0;
    end else begin
      u_stage_q    <= {u_stage_q[3:0], rd_w};
      u_update_q   <= {u_update_q[3:0], rd_pass_q == PASS_UPDATE};
      proj_stage_q <= {proj_stage_q[5:0], rd_y};
      proj_last_q  <= {proj_last_q[5:0], rd_y && rd_element_q == 5'd31};
      proj_ready_q <= proj_stage_q[6] && proj_last_q[6];

      // m times R, real part first
      if (rd_w) begin
        m0_a_q   <= m_re;
        m_hold_q <= m_im;
      end else if (u_stage_q[0]) begin
        m0_a_q <= m_hold_q;
      end
      if (u_stage_q[2]) begin
        u_re_q <= u_scaled;
      end
      if (u_stage_q[3]) begin
        u_im_q <= u_scaled;
      end

      if (rd_prev) begin
        prev_re_q <= rd_data_q[47:32];
        prev_im_q <= rd_data_q[15:0];
      end
      if (rd_y) begin
        y_re_q <= rd_data_q[47:32];
        y_im_q <= rd_data_q[15:0];
      end

      // Hold the operands of the second and third products, because u is ready only a cycle after y and
      // the next element's prev and y can arrive meanwhile
      if (proj_stage_q[1]) begin
        prev_im_hold_q <= prev_im_q;
        y_re_hold_q    <= y_re_q;
        y_im_hold_q    <= y_im_q;
      end

      if (start_band) begin
        sign_sum_q    <= '0;
        proj_re_sum_q <= '0;
        proj_im_sum_q <= '0;
      end else begin
        if (proj_stage_q[4] || proj_stage_q[5]) begin
          sign_sum_q    <= sign_sum_q + 38'(m1_p_q);
          proj_re_sum_q <= proj_re_sum_q + 38'(m2_p_q);
        end
        if (proj_stage_q[6]) begin
          proj_im_sum_q <= proj_im_sum_q + 38'(m1_p_q) - 38'(m2_p_q);
        end
      end
    end
  end

  // Phase

  logic signed [39:0] avg_re_q [2];
  logic signed [39:0] avg_im_q [2];
  logic        [15:0] phi_prev_q [2];
  logic signed [15:0] motion_q [2];
  logic               vector_valid_q [2];
  logic        [4:0]  unit_q [2];

  logic signed [19:0] p_re_q;
  logic signed [19:0] p_im_q;
  logic signed [15:0] g_re;
  logic signed [15:0] g_im;
  logic signed [31:0] power_q;
  logic               average_im_q;
  logic signed [40:0] average_work_q;
  logic signed [30:0] power_re;
  logic signed [39:0] average_q;
  logic signed [39:0] average_next;
  logic signed [31:0] vector_re_q;
  logic signed [31:0] vector_im_q;
  logic        [15:0] phi_q;
  logic signed [39:0] avg_re;
  logic signed [39:0] avg_im;
  logic signed [37:0] proj_re_round;
  logic signed [37:0] proj_im_round;
  logic signed [19:0] p_re_round;
  logic signed [19:0] p_im_round;
  logic signed [31:0] power_im;

  assign avg_re     = avg_re_q[band_q];
  assign avg_im     = avg_im_q[band_q];

  // The sign flip and the rounding share one adder, since -s + 2^14 = ~s + 2^14 + 1
  assign proj_re_round = (proj_re_sum_q ^ {38{flip_sign}}) + 38'(17'sd16384 + 17'(flip_sign));
  assign proj_im_round = (proj_im_sum_q ^ {38{flip_sign}}) + 38'(17'sd16384 + 17'(flip_sign));
  assign p_re_round    = 20'(proj_re_round >>> 15);
  assign p_im_round    = 20'(proj_im_round >>> 15);
  assign g_re          = 16'(p_re_q >>> 4);
  assign g_im          = 16'(p_im_q >>> 4);

  // Average update, real part then imaginary part on one datapath
  assign power_im     = m1_p_q <<< 1;
  assign power_re     = 31'(m1_p_q - m2_p_q);
  assign average_next = average_q + 40'(average_work_q);

  // CORDIC
  logic               cordic_start;
  logic               cordic_rotate;
  logic signed [35:0] cordic_x_in;
  logic signed [35:0] cordic_y_in;
  logic        [15:0] cordic_z_in;
  logic               cordic_done;
  logic signed [35:0] cordic_x;
  logic        [15:0] cordic_z;

  assign cordic_start  = ph_q == PH_VECTOR_START || ph_q == PH_ROTATE_START;
  assign cordic_rotate = ph_q == PH_ROTATE_START;
  // The vector inputs are copies of the new average, to keep the band_q select off the start path
  assign cordic_x_in   = cordic_rotate ? 36'(p_re_q) : 36'(vector_re_q);
  assign cordic_y_in   = cordic_rotate ? 36'(p_im_q) : 36'(vector_im_q);
  assign cordic_z_in   = cordic_rotate ? 16'd0 - phi_q : 16'd0;

  ptx_cordic u_cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (cordic_start),
    .rotate (cordic_rotate),
    .x_in   (cordic_x_in),
    .y_in   (cordic_y_in),
    .z_in   (cordic_z_in),
    .done   (cordic_done),
    .x_out  (cordic_x),
    .z_out  (cordic_z)
  );

  // Half-angle branch nearest the previous one
  logic        [15:0] phi_near;
  logic signed [15:0] phi_delta;
  logic        [15:0] phi_next;

  assign phi_near  = {1'b0, cordic_z[15:1]};
  assign phi_delta = phi_near - phi_prev_q[band_q];
  assign phi_next  = (phi_delta >= -16'sd16384 && phi_delta <= 16'sd16384) ? phi_near : {1'b1, cordic_z[15:1]};

  // x times 1/K from two 16x16 products, high byte-shifted part and unsigned low byte
  logic signed [39:0] motion_product;
  logic signed [24:0] motion_round;
  logic signed [24:0] motion_round_q;

  assign motion_product = (40'(m1_p_q) <<< 8) + 40'(m2_p_q);
  assign motion_round   = 25'((motion_product + 40'sd16384) >>> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_q           <= PH_IDLE;
      p_re_q         <= '0;
      p_im_q         <= '0;
      power_q        <= '0;
      average_im_q   <= 1'b0;
      average_work_q <= '0;
      average_q      <= '0;
      vector_re_q    <= '0;
      vector_im_q    <= '0;
      motion_round_q <= '0;
      phi_q          <= '0;
      for (int b = 0; b < 2; b++) begin
        avg_re_q[b]   <= '0;
        avg_im_q[b]   <= '0;
        phi_prev_q[b] <= '0;
        motion_q[b]   <= '0;
      end
    end else begin
      case (ph_q)
        PH_IDLE: begin
          if (proj_ready_q) begin
            ph_q <= PH_ROUND;
          end
        end
        PH_ROUND: begin
          p_re_q <= p_re_round;
          p_im_q <= p_im_round;
          ph_q   <= PH_SQUARE;
        end
        PH_SQUARE: begin
          ph_q <= PH_CROSS;
        end
        PH_CROSS: begin
          ph_q <= PH_SUM;
        end
        PH_SUM: begin
          ph_q <= PH_POWER;
        end
        PH_POWER: begin
          power_q      <= 32'(power_re);
          average_q    <= avg_re;
          average_im_q <= 1'b0;
          ph_q         <= PH_AVERAGE_DIFF;
        end

        // m1 keeps the cross product until the rotation, so power_im is still valid at the real add
        PH_AVERAGE_DIFF: begin
          average_work_q <= {power_q[31], power_q, 8'd0} - 41'(average_q);
          ph_q           <= PH_AVERAGE_SHIFT;
        end
        PH_AVERAGE_SHIFT: begin
          average_work_q <= average_work_q >>> phase_shift;
          ph_q           <= PH_AVERAGE_ADD;
        end
        PH_AVERAGE_ADD: begin
          if (average_im_q) begin
            avg_im_q[band_q] <= average_next;
            vector_im_q      <= average_next[39:8];
            ph_q             <= PH_VECTOR_START;
          end else begin
            avg_re_q[band_q] <= average_next;
            vector_re_q      <= average_next[39:8];
            average_q        <= avg_im;
            power_q          <= power_im;
            ph_q             <= PH_AVERAGE_DIFF;
          end
          average_im_q <= !average_im_q;
        end

        PH_VECTOR_START: begin
          ph_q <= PH_VECTOR;
        end
        PH_VECTOR: begin
          if (cordic_done) begin
            phi_q              <= phi_next;
            phi_prev_q[band_q] <= phi_next;
            ph_q               <= PH_ROTATE_START;
          end
        end
        PH_ROTATE_START: begin
          ph_q <= PH_ROTATE;
        end
        PH_ROTATE: begin
          if (cordic_done) begin
            ph_q <= PH_SCALE;
          end
        end
        PH_SCALE: begin
          ph_q <= PH_SCALE_SUM;
        end
        PH_SCALE_SUM: begin
          ph_q <= PH_ROUND_MOTION;
        end
        PH_ROUND_MOTION: begin
          motion_round_q <= motion_round;
          ph_q           <= PH_RESULT;
        end
        PH_RESULT: begin
          motion_q[band_q] <= sat16(40'(motion_round_q));
          ph_q             <= PH_IDLE;
        end
        default: begin
          ph_q <= PH_IDLE;
        end
      endcase
      if (begin_fallback) begin
        motion_q[band_q] <= '0;
      end
    end
  end

  // Multiplier operands; the users never overlap in time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_a_q <= '0;
      m1_b_q <= '0;
      m2_a_q <= '0;
      m2_b_q <= '0;
    end else if (rd_norm) begin
      m1_a_q <= m_re;
      m1_b_q <= m_re;
      m2_a_q <= m_im;
      m2_b_q <= m_im;
    end else if (proj_stage_q[1]) begin
      m1_a_q <= u_re_q;
      m1_b_q <= prev_re_q;
      m2_a_q <= u_re_q;
      m2_b_q <= y_re_q;
    end else if (proj_stage_q[2]) begin
      m1_a_q <= u_im_q;
      m1_b_q <= prev_im_hold_q;
      m2_a_q <= u_im_q;
      m2_b_q <= y_im_hold_q;
    end else if (proj_stage_q[3]) begin
      m1_a_q <= u_re_q;
      m1_b_q <= y_im_hold_q;
      m2_a_q <= u_im_q;
      m2_b_q <= y_re_hold_q;
    end else if (ph_q == PH_SQUARE) begin
      m1_a_q <= g_re;
      m1_b_q <= g_re;
      m2_a_q <= g_im;
      m2_b_q <= g_im;
    end else if (ph_q == PH_CROSS) begin
      m1_a_q <= g_re;
      m1_b_q <= g_im;
    end else if (ph_q == PH_ROTATE && cordic_done) begin
      m1_a_q <= cordic_x[23:8];
      m1_b_q <= INVERSE_GAIN;
      m2_a_q <= {8'd0, cordic_x[7:0]};
      m2_b_q <= INVERSE_GAIN;
    end
  end

  // Band sequence

  assign begin_fallback = state_q == ST_LOAD && norm_ready_q && n2_q == '0;
  assign begin_project  = state_q == ST_DIVIDE && div_step_q == PROJECT_ISSUE_STEP && step_cycle_q == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q            <= ST_IDLE;
      band_q             <= 1'b0;
      parity_q           <= 1'b0;
      done               <= 1'b0;
      remainder_q        <= '0;
      step_cycle_q       <= '0;
      trial_low_q        <= '0;
      low_borrow_q       <= 1'b0;
      trial_middle_q     <= '0;
      middle_borrow_q    <= 1'b0;
      root_q             <= '0;
      sqrt_step_q        <= '0;
      quotient_q         <= '0;
      div_step_q         <= '0;
      reciprocal_q       <= '0;
      reciprocal_ready_q <= 1'b0;
      unit_element_q     <= '0;
      for (int b = 0; b < 2; b++) begin
        vector_valid_q[b] <= 1'b0;
        unit_q[b]         <= 5'd1;
      end
    end else begin
      done <= 1'b0;
      // The trial's low and middle bits, registered in every cycle: the low bits and their borrow hold from
      // a step's second cycle, the middle ones from its third
      trial_low_q     <= state_q == ST_SQRT ? root_low[7:0] : {1'b0, div_low[6:0]};
      low_borrow_q    <= state_q == ST_SQRT ? root_low[8] : div_low[7];
      trial_middle_q  <= state_q == ST_SQRT ? root_middle[7:0] : {1'b0, div_middle[6:0]};
      middle_borrow_q <= state_q == ST_SQRT ? root_middle[8] : div_middle[7];
      case (state_q)
        ST_IDLE: begin
          if (start) begin
            band_q             <= band;
            parity_q           <= parity;
            reciprocal_ready_q <= 1'b0;
            state_q            <= ST_LOAD;
          end
        end
        ST_LOAD: begin
          if (norm_ready_q) begin
            if (n2_q == '0) begin
              vector_valid_q[band_q] <= 1'b0;
              unit_element_q         <= unit_q[band_q];
              unit_q[band_q]         <= unit_q[band_q] + 5'd1;
              state_q                <= ST_FINISH;
            end else begin
              vector_valid_q[band_q] <= 1'b1;
              remainder_q            <= '0;
              root_q                 <= '0;
              sqrt_step_q            <= '0;
              state_q                <= ST_SQRT;
            end
          end
        end

        // Steps of three cycles, the trial's low, middle and high bits, the last with the select; n2_q
        // shifts in the third
        ST_SQRT: begin
          step_cycle_q <= step_cycle_q == 2'd2 ? 2'd0 : step_cycle_q + 2'd1;
          if (step_cycle_q == 2'd2) begin
            remainder_q <= root_rem_next;
            root_q      <= {root_q[18:0], root_bit};
            sqrt_step_q <= sqrt_step_q + 5'd1;
            if (sqrt_step_q == 5'd19) begin
              remainder_q <= '0;
              quotient_q  <= '0;
              div_step_q  <= '0;
              state_q     <= ST_DIVIDE;
            end
          end
        end
        ST_DIVIDE: begin
          step_cycle_q <= step_cycle_q == 2'd2 ? 2'd0 : step_cycle_q + 2'd1;
          if (step_cycle_q == 2'd2) begin
            remainder_q <= 22'(div_rem_next);
            quotient_q  <= quotient_next[30:0];
            div_step_q  <= div_step_q + 5'd1;
            if (div_step_q == DIVIDE_LAST_STEP) begin
              // floor(2^31 / 1) does not fit; 2^31 - 1 gives the same saturated u
              reciprocal_q       <= quotient_next[31] ? 32'sh7fffffff : quotient_next;
              reciprocal_ready_q <= 1'b1;
              state_q            <= ST_PROJECT;
            end
          end
        end

        ST_PROJECT: begin
          if (proj_ready_q) begin
            state_q <= ST_FINISH;
          end
        end
        ST_FINISH: begin
          if (issue_q == IS_IDLE && !req_valid && ph_q == PH_IDLE) begin
            done    <= 1'b1;
            state_q <= band_q ? ST_PREPARE : ST_IDLE;
          end
        end
        ST_PREPARE: begin
          state_q <= ST_TRACK;
        end
        ST_TRACK: begin
          state_q <= ST_SAMPLE;
        end
        ST_SAMPLE: begin
          state_q <= ST_IDLE;
        end
        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

  // Polarity, trigger, gate and motion sample

  logic               pol_q;
  logic signed [15:0] out_c_q;
  logic        [15:0] status_q;
  logic        [15:0] pos_q;
  logic        [15:0] neg_q;
  logic        [15:0] window_count_q;
  logic        [15:0] refractory_q;
  logic signed [15:0] prev_out_q;

  logic signed [15:0] out_c;
  logic signed [15:0] out_r;
  logic signed [15:0] out_c_negated_q;
  logic        [15:0] pos_next;
  logic        [15:0] neg_next;
  logic        [16:0] window_count_next;
  logic               window_end;
  logic               pol_flip;
  logic               trigger;
  logic               gate;
  logic               trigger_q;
  logic               gate_q;
  logic        [15:0] status;

  assign out_c             = pol_q ? -motion_q[0] : motion_q[0];
  assign out_r             = motion_q[1];
  assign pos_next          = out_c_q > $signed(pos_q) ? out_c_q : pos_q;
  assign neg_next          = out_c_negated_q > $signed(neg_q) ? out_c_negated_q : neg_q;
  assign window_count_next = 17'(window_count_q) + 17'd1;
  assign window_end        = polarity_window != 16'd0 && window_count_next >= 17'(polarity_window);
  assign pol_flip          = window_end && 17'(neg_q) > 17'(pos_q) + 17'(pos_q >> 2);
  assign trigger           = prev_out_q < $signed(trig_threshold) && out_c_q >= $signed(trig_threshold)
                             && refractory_q == 16'd0;
  assign gate              = out_r >= $signed(gate_lo) && out_r <= $signed(gate_hi);
  assign status            = status_q | {2'b00, vector_valid_q[0], vector_valid_q[1], pol_q, trigger_q,
                                         gate_q, 9'd0};

  // The sequencer may still set the power-step saturation bit while the cardiac band runs, so the status
  // is taken at the respiratory start, after the respiratory power step has finished.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else if (start_band && band) begin
      status_q <= status_in & 16'hC1E0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pol_q           <= 1'b0;
      out_c_q         <= '0;
      out_c_negated_q <= '0;
      pos_q           <= '0;
      neg_q           <= '0;
      window_count_q  <= '0;
      refractory_q    <= '0;
      prev_out_q      <= 16'sd32767;
      trigger_q       <= 1'b0;
      gate_q          <= 1'b0;
    end else begin

      // Tracker and polarity over three cycles, to keep the compare chain short
      if (state_q == ST_PREPARE) begin
        out_c_q         <= out_c;
        out_c_negated_q <= pol_q ? motion_q[0] : -motion_q[0];
      end
      if (state_q == ST_TRACK && polarity_window != 16'd0) begin
        pos_q <= pos_next;
        neg_q <= neg_next;
      end

      // Trigger and gate a cycle ahead, off the threshold and limit inputs from the registers
      if (state_q == ST_TRACK) begin
        trigger_q <= trigger;
        gate_q    <= gate;
      end

      if (state_q == ST_SAMPLE) begin
        prev_out_q    <= out_c_q;

        if (trigger_q) begin
          refractory_q <= trig_refractory;
        end else if (refractory_q != 16'd0) begin
          refractory_q <= refractory_q - 16'd1;
        end

        // A window length of 0 freezes the polarity and its trackers
        if (window_end) begin
          pos_q          <= '0;
          neg_q          <= '0;
          window_count_q <= '0;
          pol_q          <= pol_q ^ pol_flip;
        end else if (polarity_window != 16'd0) begin
          window_count_q <= window_count_next[15:0];
        end
      end
    end
  end

  // Sample and trigger out
  // These leave the engine for the motion port and the register file, which run on through an
  // engine reset, so the reset clears them synchronously.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid  <= 1'b0;
      sample_bytes  <= '0;
      event_trigger <= 1'b0;
    end else if (engine_clear) begin
      sample_valid  <= 1'b0;
      sample_bytes  <= '0;
      event_trigger <= 1'b0;
    end else begin
      sample_valid  <= (state_q == ST_SAMPLE);
      event_trigger <= (state_q == ST_SAMPLE) && trigger_q;
      if (state_q == ST_SAMPLE) begin
        sample_bytes <= {snap_number, out_c_q, out_r, status};
      end
    end
  end

  assign unused_bits = &{1'b0, scan_en, m_re_full[31:16], m_im_full[31:16], cordic_x[35:24], cordic_z[0],
                        root_high[7:6], div_high[5]};

  // Checks

  logic [3:0] read_taken_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken_q <= '0;
    end else begin
      read_taken_q <= {read_taken_q[2:0], req_valid && req_ready && !req_write};
      assert (rsp_valid == read_taken_q[3]);
      assert (!start || state_q == ST_IDLE);
      assert (!u_stage_q[0] || reciprocal_ready_q);
      assert (!fifo_push || fifo_count_q < 4'(FIFO_DEPTH));
    end
  end

endmodule

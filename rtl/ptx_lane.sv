// Multiply-accumulate lane of the engine. Two signed 32x16 multipliers, three stages deep, feed
// four 56-bit accumulators, followed by a short chain that forms filter outputs, covariance
// updates or power-step results. The lane keeps no schedule of its own. The sequencer broadcasts
// the controls of every stage, and the lane only adds its row (group base plus INDEX) to form bank
// addresses and to decide whether it takes part in a step. The controls from the operand stage on
// arrive a cycle early (the accumulate controls two) and are registered in the lane before use.

module ptx_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_enable,

  // request stage
  input  logic        bc_req_read,
  input  logic        bc_req_write,
  input  logic [1:0]  bc_req_mode,
  input  logic        bc_req_upper,
  input  logic [2:0]  bc_req_kind,
  input  logic        bc_req_band,
  input  logic [5:0]  bc_req_base,
  input  logic [5:0]  bc_req_index,

  // operand stage
  input  logic [2:0]  bc_op_sel,
  input  logic        bc_op_coef,
  input  logic        bc_op_b0_low,
  input  logic        bc_op_b1_low,
  input  logic        bc_op_conj,
  input  logic [5:0]  bc_op_base,
  input  logic [4:0]  bc_op_col,
  input  logic [31:0] coef_word,
  input  logic [31:0] rf_word,

  // accumulate stage
  input  logic        bc_acc_en,
  input  logic        bc_acc_pair,
  input  logic        bc_acc_load,
  input  logic        bc_acc_bias,

  // combine, dither and results
  input  logic        bc_comb_pair,
  input  logic        bc_comb_sub,
  input  logic        bc_dith_band,
  input  logic        bc_dith_comp,
  input  logic [4:0]  bc_dith_base,
  input  logic [4:0]  bc_dith_col,
  input  logic        bc_cova_low,
  input  logic        bc_covb_en,
  input  logic        bc_covb_low,
  input  logic        bc_pow_en,
  input  logic        bc_pow_low,
  input  logic        bc_filt_en,
  input  logic        bc_filt_pair,
  input  logic [31:0] seed,
  input  logic [3:0]  cov_shift,
  input  logic [2:0]  power_shift,

  // bank port
  output logic        req_valid,
  output logic        req_write,
  output logic [2:0]  req_bank,
  output logic [7:0]  req_select,
  output logic [8:0]  req_addr,
  output logic [63:0] req_wdata,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,

  output logic        pow_sat
);

  localparam logic [1:0] MODE_COV  = 2'd1;
  localparam logic [1:0] MODE_VEC  = 2'd2;

  localparam logic [2:0] OP_FILT_EVEN = 3'd0;
  localparam logic [2:0] OP_FILT_ODD  = 3'd1;
  localparam logic [2:0] OP_COV_RE    = 3'd2;
  localparam logic [2:0] OP_COV_IM    = 3'd3;

  localparam logic [5:0] LANE = 6'(INDEX);

  localparam logic signed [55:0] FILTER_BIAS = 56'sd16384;
  localparam logic signed [31:0] SAT32_MAX   = 32'sh7fffffff;
  localparam logic signed [31:0] SAT32_MIN   = -32'sh7fffffff;
  localparam logic signed [15:0] SAT16_MAX   = 16'sh7fff;
  localparam logic signed [15:0] SAT16_MIN   = -16'sh7fff;

  logic gclk;

  ptx_clock_gate u_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Request stage
  logic [5:0] req_row;
  logic [4:0] req_col;
  logic       req_below;
  logic [4:0] req_low;
  logic [1:0] req_high_group;
  logic       req_active;
  logic       next_valid;
  logic [2:0] next_bank;
  logic [8:0] next_addr;
  logic [2:0] vec_slot;

  assign req_row        = bc_req_base + LANE;
  assign req_col        = bc_req_index[4:0];
  assign req_below      = req_col < req_row[4:0];
  assign req_low        = req_below ? req_col : req_row[4:0];
  assign req_high_group = req_below ? req_row[4:3] : req_col[4:3];
  assign vec_slot       = bc_req_kind + 3'd2;
  assign req_active     = !req_row[5] && !(bc_req_upper && req_below);
  assign next_valid     = (bc_req_read || bc_req_write) && req_active;

  always_comb begin
    case (bc_req_mode)
      MODE_COV: begin
        next_bank = req_row[2:0] + req_col[2:0];
        next_addr = {1'b1, bc_req_band, req_low, req_high_group};
      end
      MODE_VEC: begin
        next_bank = req_row[2:0];
        next_addr = {1'b1, bc_req_band, vec_slot, req_row[4:3], 2'b00};
      end
      default: begin
        next_bank = req_row[2:0];
        next_addr = {1'b0, req_row[4:3], bc_req_index};
      end
    endcase
  end

  // The bank select is req_bank decoded and gated by req_valid, registered here so that the
  // crossbar has no compare in front of the bank registers. It runs on the free clock like
  // req_valid, which is exact because a lane only requests while its clock is enabled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid  <= 1'b0;
      req_write  <= 1'b0;
      req_select <= '0;
    end else begin
      req_valid  <= next_valid;
      req_write  <= bc_req_write;
      req_select <= next_valid ? 8'(1) << next_bank : '0;
    end
  end

  // Result registers, declared here for the write data
  logic signed [31:0] res_hi;
  logic signed [31:0] res_lo;
  logic               res_sat_hi;
  logic               res_sat_lo;

  always_ff @(posedge gclk) begin
    req_bank  <= next_bank;
    req_addr  <= next_addr;
    req_wdata <= {res_hi, res_lo};
  end

  // A saturated w component is reported when its word is written, so idle lanes never report.
  logic w_write;

  assign w_write = bc_req_write && req_active && bc_req_mode == MODE_VEC && bc_req_kind == 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pow_sat <= 1'b0;
    end else begin
      pow_sat <= w_write && (res_sat_hi || res_sat_lo);
    end
  end

  // Read data
  logic [63:0] read_data;

  always_ff @(posedge gclk) begin
    if (rsp_valid) begin
      read_data <= rsp_data;
    end
  end

  // Operand controls. The sequencer issues the controls of this and every later stage a cycle
  // early, and each lane registers its own copy on the free-running clock. The copy matches the
  // broadcast value cycle for cycle, and the wide selects start from a flop next to them.
  logic [2:0] op_sel;
  logic       op_coef;
  logic       op_b0_low;
  logic       op_b1_low;
  logic       op_conj;
  logic [5:0] op_base;
  logic [4:0] op_col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_sel    <= '0;
      op_coef   <= 1'b0;
      op_b0_low <= 1'b0;
      op_b1_low <= 1'b0;
      op_conj   <= 1'b0;
      op_base   <= '0;
      op_col    <= '0;
    end else begin
      op_sel    <= bc_op_sel;
      op_coef   <= bc_op_coef;
      op_b0_low <= bc_op_b0_low;
      op_b1_low <= bc_op_b1_low;
      op_conj   <= bc_op_conj;
      op_base   <= bc_op_base;
      op_col    <= bc_op_col;
    end
  end

  // Operand select
  logic [5:0]         op_row;
  logic               op_diagonal;
  logic [31:0]        row_word;
  logic [31:0]        row_reg;
  logic [31:0]        b_word;
  logic signed [31:0] next_a0;
  logic signed [31:0] next_a1;
  logic signed [15:0] row_i;
  logic signed [15:0] row_q;
  logic signed [15:0] b1_word;
  logic               op_negate;

  assign op_row      = op_base + LANE;
  assign op_diagonal = op_row == {1'b0, op_col};
  assign row_word    = op_diagonal ? rf_word : row_reg;
  assign row_i       = row_word[31:16];
  assign row_q       = row_word[15:0];
  assign b_word      = op_coef ? coef_word : rf_word;
  assign b1_word     = op_b1_low ? b_word[15:0] : b_word[31:16];

  // Below the diagonal the power step reads C(j, i) and needs its conjugate, so the product with
  // C_i is negated through b1. Eigenvector elements never reach -32768, so the negation is exact.
  assign op_negate   = op_conj && {1'b0, op_col} < op_row;

  always_comb begin
    case (op_sel)
      OP_FILT_EVEN: begin
        next_a0 = 32'(signed'(read_data[63:48]));
        next_a1 = 32'(signed'(read_data[47:32]));
      end
      OP_FILT_ODD: begin
        next_a0 = 32'(signed'(read_data[31:16]));
        next_a1 = 32'(signed'(read_data[15:0]));
      end
      OP_COV_RE: begin
        next_a0 = 32'(row_i);
        next_a1 = 32'(row_q);
      end
      OP_COV_IM: begin
        next_a0 = 32'(row_q);
        next_a1 = 32'(row_i);
      end
      default: begin
        next_a0 = read_data[63:32];
        next_a1 = read_data[31:0];
      end
    endcase
  end

  // We register b as eight radix-4 Booth digits (negate, one, two) to take the encoder and its
  // fanout out of the partial-product stage.
  typedef struct packed {
    logic negate;
    logic one;
    logic two;
  } digit_t;

  function automatic digit_t [7:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;
    logic [2:0]  triple;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      triple = bits[2 * k +: 3];
      booth_digits[k].negate = triple[2] && !(triple[1] && triple[0]);
      booth_digits[k].one    = triple[1] ^ triple[0];
      booth_digits[k].two    = (triple == 3'b100) || (triple == 3'b011);
    end
  endfunction

  logic signed [31:0] a0;
  logic signed [31:0] a1;
  logic signed [15:0] next_b0;
  logic signed [15:0] next_b1;
  digit_t [7:0]       b0;
  digit_t [7:0]       b1;

  assign next_b0 = op_b0_low ? b_word[15:0] : b_word[31:16];
  assign next_b1 = op_negate ? -b1_word : b1_word;

  always_ff @(posedge gclk) begin
    a0 <= next_a0;
    a1 <= next_a1;
    b0 <= booth_digits(next_b0);
    b1 <= booth_digits(next_b1);
    if (op_sel == OP_COV_RE && op_diagonal) begin
      row_reg <= rf_word;
    end
  end

  // Multipliers, in three stages. The first forms four partial products, each a half of a times
  // four Booth digits of b. The low digits stand for the low byte of b read as signed, and the high
  // digits for the high byte plus bit 7, so the usual shifted sum still gives a * b exactly. The
  // second stage adds the partials in pairs and the third adds the pairs.
  function automatic logic signed [24:0] booth_partial(input logic signed [16:0] half,
                                                       input digit_t [3:0] digits);
    logic [24:0] rows [4];
    logic [24:0] sum1;
    logic [24:0] carry1;
    logic [24:0] sum2;
    logic [24:0] carry2;
    logic [17:0] select;

    // Digit rows
    for (int k = 0; k < 4; k++) begin
      select  = ({18{digits[k].one}} & 18'(half)) | ({18{digits[k].two}} & (18'(half) <<< 1));
      rows[k] = 25'(signed'(select ^ {18{digits[k].negate}})) << (2 * k);
    end

    // The +1 of a negated row goes into a free low bit of a later row. Digit 3 finds no free bit
    // and is added with the final sum instead.
    rows[1][0] = digits[0].negate;
    rows[2][2] = digits[1].negate;
    rows[3][4] = digits[2].negate;

    // Two carry-save levels
    sum1   = rows[1] ^ rows[2] ^ rows[3];
    carry1 = ((rows[1] & rows[2]) | (rows[1] & rows[3]) | (rows[2] & rows[3])) << 1;
    sum2   = sum1 ^ carry1 ^ rows[0];
    carry2 = ((sum1 & carry1) | (sum1 & rows[0]) | (carry1 & rows[0])) << 1;

    return sum2 + carry2 + (25'(digits[3].negate) << 6);
  endfunction

  logic signed [31:0] mul_a [2];
  digit_t [7:0]       mul_b [2];
  logic signed [24:0] part_ll [2];
  logic signed [24:0] part_lh [2];
  logic signed [23:0] part_hl [2];
  logic signed [23:0] part_hh [2];
  logic signed [32:0] pair_low [2];
  logic signed [32:0] pair_high [2];
  logic signed [47:0] product [2];

  assign mul_a[0] = a0;
  assign mul_a[1] = a1;
  assign mul_b[0] = b0;
  assign mul_b[1] = b1;

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 2; m++) begin
      part_ll[m]   <= booth_partial({1'b0, mul_a[m][15:0]}, mul_b[m][3:0]);
      part_lh[m]   <= booth_partial({1'b0, mul_a[m][15:0]}, mul_b[m][7:4]);
      part_hl[m]   <= 24'(booth_partial(17'(signed'(mul_a[m][31:16])), mul_b[m][3:0]));
      part_hh[m]   <= 24'(booth_partial(17'(signed'(mul_a[m][31:16])), mul_b[m][7:4]));
      pair_low[m]  <= 33'(part_ll[m]) + (33'(part_lh[m]) <<< 8);
      pair_high[m] <= 33'(part_hl[m]) + (33'(part_hh[m]) <<< 8);
      product[m]   <= 48'(pair_low[m]) + (48'(pair_high[m]) <<< 16);
    end
  end

  logic signed [47:0] p0;
  logic signed [47:0] p1;

  assign p0 = product[0];
  assign p1 = product[1];

  // Accumulate, combine and result controls. The accumulate controls arrive a cycle earlier than
  // the others and pass two flops, the first of which selects the base of the next step.
  localparam int WIDE_COPIES = 7;
  localparam int WORD_COPIES = 4;
  localparam int FILT_COPIES = 5;

  logic                   acc_early_en;
  logic [WIDE_COPIES-1:0] acc_early_pair;
  logic [WIDE_COPIES-1:0] acc_early_load;
  logic                   acc_early_bias;
  logic                   acc_en;
  logic                   acc_pair;
  logic [WIDE_COPIES-1:0] comb_pair;
  logic [WIDE_COPIES-1:0] comb_sub;
  logic [WORD_COPIES-1:0] cova_low;
  logic                   covb_en;
  logic                   covb_low;
  logic                   pow_en;
  logic                   pow_low;
  logic                   filt_en;
  logic [FILT_COPIES-1:0] filt_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_early_en   <= 1'b0;
      acc_early_bias <= 1'b0;
      acc_en    <= 1'b0;
      acc_pair  <= 1'b0;
      covb_en   <= 1'b0;
      covb_low  <= 1'b0;
      pow_en    <= 1'b0;
      pow_low   <= 1'b0;
      filt_en   <= 1'b0;
    end else begin
      acc_early_en   <= bc_acc_en;
      acc_early_bias <= bc_acc_bias;
      acc_en    <= acc_early_en;
      acc_pair  <= acc_early_pair[0];
      covb_en   <= bc_covb_en;
      covb_low  <= bc_covb_low;
      pow_en    <= bc_pow_en;
      pow_low   <= bc_pow_low;
      filt_en   <= bc_filt_en;
    end
  end

  // Each wide select is registered once per group of about eight columns, every copy from the
  // same input on the same edge. As a single flop it reached all columns through a buffer tree,
  // which the sign-off's setup report showed as a lane path class within 0.1 ns of the limit. The
  // keep attribute stops synthesis from merging the copies back into one flop.
  for (genvar g = 0; g < WIDE_COPIES; g++) begin : g_wide_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_early_pair[g] <= 1'b0;
        acc_early_load[g] <= 1'b0;
        comb_pair[g]      <= 1'b0;
        comb_sub[g]       <= 1'b0;
      end else begin
        acc_early_pair[g] <= bc_acc_pair;
        acc_early_load[g] <= bc_acc_load;
        comb_pair[g]      <= bc_comb_pair;
        comb_sub[g]       <= bc_comb_sub;
      end
    end
  end

  for (genvar g = 0; g < WORD_COPIES; g++) begin : g_word_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cova_low[g] <= 1'b0;
      end else begin
        cova_low[g] <= bc_cova_low;
      end
    end
  end

  for (genvar g = 0; g < FILT_COPIES; g++) begin : g_filt_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filt_pair[g] <= 1'b0;
      end else begin
        filt_pair[g] <= bc_filt_pair;
      end
    end
  end

  // Copy that drives a column, with the copies spread evenly over the width
  function automatic int copy_of(input int column, input int width, input int copies);
    return column * copies / width;
  endfunction

  // Shift settings change only at a snapshot start, long before the covariance and power phases
  // use them, so a local copy a cycle behind is safe and takes the broadcast wire off the shifters.
  logic [3:0] cov_shift_q;
  logic [2:0] power_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_shift_q   <= '0;
      power_shift_q <= '0;
    end else begin
      cov_shift_q   <= cov_shift;
      power_shift_q <= power_shift;
    end
  end

  // Accumulators
  logic signed [55:0] acc0;
  logic signed [55:0] acc1;
  logic signed [55:0] acc2;
  logic signed [55:0] acc3;
  logic signed [55:0] acc_base_next0;
  logic signed [55:0] acc_base_next1;
  logic signed [55:0] acc_base0;
  logic signed [55:0] acc_base1;
  logic signed [55:0] acc_sum0;
  logic signed [55:0] acc_sum1;

  // The base of each step is registered a cycle ahead. Successive steps always alternate the
  // pairs or load, so the pair taken here is never written on the same edge.
  always_comb begin
    for (int c = 0; c < 56; c++) begin
      if (acc_early_load[copy_of(c, 56, WIDE_COPIES)]) begin
        acc_base_next0[c] = acc_early_bias && FILTER_BIAS[c];
        acc_base_next1[c] = acc_early_bias && FILTER_BIAS[c];
      end else if (acc_early_pair[copy_of(c, 56, WIDE_COPIES)]) begin
        acc_base_next0[c] = acc2[c];
        acc_base_next1[c] = acc3[c];
      end else begin
        acc_base_next0[c] = acc0[c];
        acc_base_next1[c] = acc1[c];
      end
    end
  end

  always_ff @(posedge gclk) begin
    acc_base0 <= acc_base_next0;
    acc_base1 <= acc_base_next1;
  end

  assign acc_sum0 = acc_base0 + 56'(p0);
  assign acc_sum1 = acc_base1 + 56'(p1);

  always_ff @(posedge gclk) begin
    if (acc_en && !acc_pair) begin
      acc0 <= acc_sum0;
      acc1 <= acc_sum1;
    end
    if (acc_en && acc_pair) begin
      acc2 <= acc_sum0;
      acc3 <= acc_sum1;
    end
  end

  // Combine a pair. The difference is formed as a + ~b + 1 in one adder, with the carry-in
  // entered through an extra low bit, because a separate add and subtract left a long chain.
  logic signed [55:0] comb_a;
  logic signed [55:0] comb_b;
  logic signed [55:0] comb_b_flip;
  logic signed [55:0] comb_sum;
  logic               comb_low_unused;
  logic signed [55:0] comb;

  always_comb begin
    for (int c = 0; c < 56; c++) begin
      comb_a[c]      = comb_pair[copy_of(c, 56, WIDE_COPIES)] ? acc2[c] : acc0[c];
      comb_b[c]      = comb_pair[copy_of(c, 56, WIDE_COPIES)] ? acc3[c] : acc1[c];
      comb_b_flip[c] = comb_b[c] ^ comb_sub[copy_of(c, 56, WIDE_COPIES)];
    end
  end

  assign {comb_sum, comb_low_unused} = {comb_a, comb_sub[0]} + {comb_b_flip, comb_sub[0]};

  always_ff @(posedge gclk) begin
    comb <= comb_sum;
  end

  // Dither
  logic [4:0]  dith_row;
  logic [11:0] dith_key;
  logic [31:0] hash0;
  logic [14:0] hash1_low;
  logic [14:0] hash1_high;
  logic [14:0] hash2;
  logic [14:0] hash3;
  logic [14:0] dith_mask;
  logic [14:0] dither;

  // Only the low 15 bits of the xorshift hash are kept, so each step is cut to the bits they need.
  assign dith_row   = bc_dith_base + LANE[4:0];
  assign dith_key   = {bc_dith_band, bc_dith_comp, dith_row, bc_dith_col};
  assign hash0      = seed ^ {dith_key, dith_key, dith_key[7:0]};
  assign hash1_low  = hash0[14:0] ^ {hash0[1:0], 13'd0};
  assign hash1_high = hash0[31:17] ^ hash0[18:4];
  assign hash2      = hash1_low ^ hash1_high;
  assign hash3      = hash2 ^ {hash2[9:0], 5'd0};
  assign dith_mask  = 15'((32'd1 << cov_shift_q) - 32'd1);

  always_ff @(posedge gclk) begin
    dither <= hash3 & dith_mask;
  end

  // Covariance update in four stages: P - C, then the dither and the shift, then C + (t >>> s),
  // then the saturation into the result register. An even number of stages keeps the write-back
  // of each element on an odd cycle, as the access plan needs.
  logic signed [31:0] cov_old;
  logic signed [33:0] cov_diff;
  logic signed [34:0] cov_step;
  logic               cov_round;
  logic signed [35:0] cov_total;
  logic               cov_total_low_unused;
  logic signed [35:0] cov_sum;
  logic signed [31:0] cov_hold;
  logic signed [31:0] cov_base;
  logic [15:0]        dith_sum;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      cov_old[c] = cova_low[copy_of(c, 32, WORD_COPIES)] ? read_data[c] : read_data[32 + c];
    end
  end

  // Because the dither is below 2^s, (d + dither) >>> s equals (d >>> s) plus the carry out of
  // the low s bits. We form that carry beside the shifter and feed it to the next adder as its
  // carry-in, to keep a 35-bit add out of the shifter stage.
  assign dith_sum = {1'b0, cov_diff[14:0] & dith_mask} + {1'b0, dither};

  always_ff @(posedge gclk) begin
    cov_diff  <= 34'(signed'(comb[32:0])) - 34'(cov_old);
    cov_hold  <= cov_old;
    cov_step  <= 35'(cov_diff) >>> cov_shift_q;
    cov_round <= dith_sum[cov_shift_q];
    cov_base  <= cov_hold;
    cov_sum   <= cov_total;
  end

  assign {cov_total, cov_total_low_unused} = {36'(cov_base), cov_round} + {36'(cov_step), cov_round};

  logic signed [31:0] cov_new;

  always_comb begin
    if (cov_sum > 36'(SAT32_MAX)) begin
      cov_new = SAT32_MAX;
    end else if (cov_sum < 36'(SAT32_MIN)) begin
      cov_new = SAT32_MIN;
    end else begin
      cov_new = cov_sum[31:0];
    end
  end

  // Power-step result: w = sat32(comb >>> (15 + power_shift))
  logic signed [40:0] pow_shifted;
  logic signed [31:0] pow_new;
  logic               pow_clip;

  assign pow_shifted = 41'(comb >>> (6'd15 + 6'(power_shift_q)));

  always_comb begin
    pow_clip = 1'b1;
    if (pow_shifted > 41'(SAT32_MAX)) begin
      pow_new = SAT32_MAX;
    end else if (pow_shifted < 41'(SAT32_MIN)) begin
      pow_new = SAT32_MIN;
    end else begin
      pow_new  = pow_shifted[31:0];
      pow_clip = 1'b0;
    end
  end

  // Filter result y = sat16(acc >>> 15), with the rounding bias loaded along with the first product
  logic signed [40:0] filt_a;
  logic signed [40:0] filt_b;
  logic signed [15:0] filt_y_a;
  logic signed [15:0] filt_y_b;

  always_comb begin
    for (int c = 0; c < 41; c++) begin
      filt_a[c] = filt_pair[copy_of(c, 41, FILT_COPIES)] ? acc2[15 + c] : acc0[15 + c];
      filt_b[c] = filt_pair[copy_of(c, 41, FILT_COPIES)] ? acc3[15 + c] : acc1[15 + c];
    end
  end

  function automatic logic signed [15:0] sat16(input logic signed [40:0] value);
    if (value > 41'(SAT16_MAX)) begin
      return SAT16_MAX;
    end else if (value < 41'(SAT16_MIN)) begin
      return SAT16_MIN;
    end
    return value[15:0];
  endfunction

  assign filt_y_a = sat16(filt_a);
  assign filt_y_b = sat16(filt_b);

  // Results
  always_ff @(posedge gclk) begin
    if (filt_en) begin
      res_hi     <= 32'(filt_y_a);
      res_lo     <= 32'(filt_y_b);
      res_sat_hi <= 1'b0;
      res_sat_lo <= 1'b0;
    end else if (covb_en && !covb_low) begin
      res_hi     <= cov_new;
      res_sat_hi <= 1'b0;
    end else if (covb_en && covb_low) begin
      res_lo     <= cov_new;
      res_sat_lo <= 1'b0;
    end else if (pow_en && !pow_low) begin
      res_hi     <= pow_new;
      res_sat_hi <= pow_clip;
    end else if (pow_en && pow_low) begin
      res_lo     <= pow_new;
      res_sat_lo <= pow_clip;
    end
  end

  // Checks
  logic check_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_enable <= 1'b0;
    end else begin
      check_enable <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && req_valid) begin
      assert (req_ready) else $error("ptx_lane %0d: bank request not taken", INDEX);
    end
  end

endmodule

// Time-shared complex mixer for both sample ports. Each FIFO's head word is held in a register, and
// the port to serve is decided a cycle ahead, so a word is taken every other cycle at most (port A
// first) and its I and Q passes use the two multipliers in the two cycles after. Each pass is
// registered as partial products, then as a carry-save pair of words, then added and rounded. Each
// port's NCO advances after coil 15 of every frame to a phase whose cosine and sine have already
// been looked up, since the shared sine table works ahead on each port's next phase in alternate
// cycles.

module ptx_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear_a,
  input  logic               clear_b,
  input  logic [31:0]        nco_a,
  input  logic [31:0]        nco_b,

  input  logic               empty_a,
  input  logic               start_a,
  input  logic [3:0]         coil_a,
  input  logic [15:0]        i_a,
  input  logic [15:0]        q_a,
  output logic               read_a,

  input  logic               empty_b,
  input  logic               start_b,
  input  logic [3:0]         coil_b,
  input  logic [15:0]        i_b,
  input  logic [15:0]        q_b,
  output logic               read_b,

  output logic               mix_valid,
  output logic               mix_port,
  output logic [3:0]         mix_coil,
  output logic               mix_iq,
  output logic               mix_start,
  output logic               mix_last,
  output logic signed [19:0] mix_value
);

  logic [1:0]        port_clear;
  logic [1:0][31:0]  nco;
  logic [1:0]        fifo_empty;
  logic [1:0]        fifo_start;
  logic [1:0][3:0]   fifo_coil;
  logic [1:0][15:0]  fifo_i;
  logic [1:0][15:0]  fifo_q;
  logic [1:0]        fifo_read;

  assign port_clear = {clear_b, clear_a};
  assign nco = {nco_b, nco_a};
  assign fifo_empty = {empty_b, empty_a};
  assign fifo_start = {start_b, start_a};
  assign fifo_coil = {coil_b, coil_a};
  assign fifo_i = {i_b, i_a};
  assign fifo_q = {q_b, q_a};
  assign {read_b, read_a} = fifo_read;

  logic               word_valid;
  logic               word_q_pass;
  logic               word_port;
  logic [3:0]         word_coil;
  logic               word_start;
  logic signed [15:0] cos_operand;
  logic signed [15:0] sin_operand;
  logic signed [15:0] word_cos;
  logic signed [15:0] word_sin;

  logic [1:0]              head_valid;
  logic [1:0]              head_start;
  logic [1:0][3:0]         head_coil;
  logic [1:0][15:0]        head_i;
  logic [1:0][15:0]        head_q;
  logic [1:0]              grant;
  logic [1:0]              grant_last;
  logic [1:0][31:0]        phase;
  logic [1:0][15:0]        cos;
  logic [1:0][15:0]        sin;

  // Issue
  // The grants are registered from next-cycle values, so each equals the decision that would be
  // taken from the head registers in its own cycle. Port A's priority is applied after the register,
  // so that a port reset that clears port A's grant still leaves port B served in that cycle.
  logic [1:0] issue;
  logic       issue_any;
  logic [1:0] take;
  logic       select_b;
  logic [1:0] head_valid_next;
  logic [1:0] head_start_next;
  logic [1:0] grant_next;
  logic [1:0][3:0] head_coil_next;

  assign issue[0] = grant[0];
  assign issue[1] = grant[1] && !grant[0];
  assign issue_any = grant[0] || grant[1];

  // A frame start right behind the same port's frame start (a frame cut after coil 0) waits one
  // cycle, so that no accumulator word is read while its previous write is still in flight.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      take[p] = !head_valid[p] || issue[p];
      fifo_read[p] = !fifo_empty[p] && take[p];
      head_valid_next[p] = !fifo_empty[p] || !take[p];
      head_start_next[p] = take[p] ? fifo_start[p] : head_start[p];
      head_coil_next[p] = take[p] ? fifo_coil[p] : head_coil[p];
      grant_next[p] = !issue_any && head_valid_next[p]
                   && !(word_valid && word_start && word_port == p[0] && head_start_next[p]);
    end
  end

  // FIFO heads, cleared with their own port
  // A port reset clears them synchronously, since the grants and head registers drive the other
  // port's FIFO read and the shared word registers within the cycle.
  for (genvar p = 0; p < 2; p++) begin : g_head
    logic        valid_held;
    logic        start_held;
    logic        grant_held;
    logic        grant_last_held;
    logic [3:0]  coil_held;
    logic [15:0] i_held;
    logic [15:0] q_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_held <= 1'b0;
        start_held <= 1'b0;
        grant_held <= 1'b0;
        grant_last_held <= 1'b0;
        coil_held <= '0;
      end else if (port_clear[p]) begin
        valid_held <= 1'b0;
        start_held <= 1'b0;
        grant_held <= 1'b0;
        grant_last_held <= 1'b0;
        coil_held <= '0;
      end else begin
        valid_held <= head_valid_next[p];
        start_held <= head_start_next[p];
        grant_held <= grant_next[p];
        grant_last_held <= grant_next[p] && (head_coil_next[p] == 4'd15);
        coil_held <= head_coil_next[p];
      end
    end

    // The data is taken from an empty FIFO too, but then the head is not valid
    always_ff @(posedge clk) begin
      if (take[p]) begin
        i_held <= fifo_i[p];
        q_held <= fifo_q[p];
      end
    end

    // A copy of port A's inverted grant selects the word's data, so the wide capture muxes do not
    // load the grant itself. It is set by port A's reset as the grant is cleared.
    if (p == 0) begin : g_select
      logic select_b_held;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          select_b_held <= 1'b1;
        end else if (port_clear[p]) begin
          select_b_held <= 1'b1;
        end else begin
          select_b_held <= !grant_next[p];
        end
      end

      assign select_b = select_b_held;
    end

    assign head_valid[p] = valid_held;
    assign head_start[p] = start_held;
    assign grant[p] = grant_held;
    assign grant_last[p] = grant_last_held;
    assign head_coil[p] = coil_held;
    assign head_i[p] = i_held;
    assign head_q[p] = q_held;
  end

  // Word capture
  // The word registers load in every cycle but the I pass. Between words the loaded values are
  // never used, so no enable from the grants is needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_q_pass <= 1'b0;
      word_port <= 1'b0;
      word_coil <= '0;
      word_start <= 1'b0;
    end else begin
      word_valid <= issue_any;
      word_q_pass <= word_valid;
      if (!word_valid) begin
        word_port <= select_b;
        word_coil <= head_coil[select_b];
        word_start <= head_start[select_b];
      end
    end
  end

  // I pass: I*c and Q*s. Q pass: Q*c and I*(-s).
  // The operands swap and the sine changes sign after the I pass, which keeps both the operand
  // select and the subtraction off the multipliers.
  always_ff @(posedge clk) begin
    if (word_valid) begin
      cos_operand <= sin_operand;
      sin_operand <= cos_operand;
      word_sin <= -word_sin;
    end else begin
      cos_operand <= head_i[select_b];
      sin_operand <= head_q[select_b];
      word_cos <= cos[select_b];
      word_sin <= sin[select_b];
    end
  end

  // Sine table lookahead
  // The table serves port A and port B in alternate cycles with the phase each port will take at
  // its next advance, and takes two cycles: the sum and the table read. A port advances at most once
  // in 32 cycles, so its pending phase is always current, but a frequency word written less than four
  // cycles before an advance is used one frame later than it would be without the lookahead.
  logic        table_port;
  logic [31:0] table_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_port <= 1'b0;
      table_phase <= '0;
    end else begin
      table_port <= !table_port;
      table_phase <= table_port ? phase[0] + nco[0] : phase[1] + nco[1];
    end
  end

  // Quarter-wave read
  // The table is given only the angle within the quadrant, so its sine and cosine are first-quadrant
  // values, and the quadrant then swaps and negates them. The read is split over two cycles: all
  // four 64-entry segments are read into registers, and the angle's top bits pick one of them in the
  // cycle that folds the quadrant, so the lookup keeps its two stages.
  logic [3:0][14:0] rom_sin;
  logic [3:0][14:0] rom_cos;

  ptx_sine_rom u_sine_rom (
    .address (table_phase[27:22]),
    .sine    (rom_sin),
    .cosine  (rom_cos)
  );

  logic               look_port;
  logic [31:0]        look_phase;
  logic [3:0][14:0]   look_sin_segment;
  logic [3:0][14:0]   look_cos_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_port <= 1'b0;
      look_phase <= '0;
      look_sin_segment <= '0;
      look_cos_segment <= {4{15'h7fff}};
    end else begin
      look_port <= table_port;
      look_phase <= table_phase;
      look_sin_segment <= rom_sin;
      look_cos_segment <= rom_cos;
    end
  end

  logic [1:0]         look_quadrant;
  logic [1:0]         look_segment;
  logic signed [15:0] look_sin;
  logic signed [15:0] look_cos;

  assign look_quadrant = look_phase[31:30];
  assign look_segment = look_phase[29:28];
  assign look_sin = {1'b0, look_sin_segment[look_segment]};
  assign look_cos = {1'b0, look_cos_segment[look_segment]};

  // With s and c read from the table, the sine and cosine are (c, -s) in quadrant 1, (-s, -c) in
  // quadrant 2 and (-c, s) in quadrant 3
  logic               table_swap;
  logic signed [15:0] sin_magnitude;
  logic signed [15:0] cos_magnitude;
  logic signed [15:0] table_sin;
  logic signed [15:0] table_cos;

  assign table_swap = look_quadrant[0];
  assign sin_magnitude = table_swap ? look_cos : look_sin;
  assign cos_magnitude = table_swap ? look_sin : look_cos;
  assign table_sin = look_quadrant[1] ? -sin_magnitude : sin_magnitude;
  assign table_cos = (look_quadrant[1] ^ look_quadrant[0]) ? -cos_magnitude : cos_magnitude;

  // NCO phases
  // A reset phase of 0 gives cos 32767 and sin 0
  for (genvar p = 0; p < 2; p++) begin : g_nco
    logic        advance;
    logic [31:0] pending_phase;
    logic [15:0] pending_cos;
    logic [15:0] pending_sin;
    logic [31:0] phase_held;
    logic [15:0] cos_held;
    logic [15:0] sin_held;

    // Coil 15 is flagged with the grant, so the advance enable comes almost straight from a register
    if (p == 0) begin : g_first
      assign advance = grant_last[0];
    end else begin : g_second
      assign advance = grant_last[1] && !grant[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_phase <= '0;
        pending_cos <= 16'sd32767;
        pending_sin <= '0;
        phase_held <= '0;
        cos_held <= 16'sd32767;
        sin_held <= '0;
      end else if (port_clear[p]) begin
        pending_phase <= '0;
        pending_cos <= 16'sd32767;
        pending_sin <= '0;
        phase_held <= '0;
        cos_held <= 16'sd32767;
        sin_held <= '0;
      end else begin
        if (look_port == p[0]) begin
          pending_phase <= look_phase;
          pending_cos <= table_cos;
          pending_sin <= table_sin;
        end
        if (advance) begin
          phase_held <= pending_phase;
          cos_held <= pending_cos;
          sin_held <= pending_sin;
        end
      end
    end

    assign phase[p] = phase_held;
    assign cos[p] = cos_held;
    assign sin[p] = sin_held;
  end

  // Products
  // Each 16x16 product is registered as eight partial products, one per bit pair of the operand.
  // The top pair is signed and the others unsigned, and every partial product fits in 18 bits.
  logic               product_valid;
  logic               product_iq;
  logic               product_port;
  logic [3:0]         product_coil;
  logic               product_start;
  logic               product_last;
  logic [7:0][17:0]   product_cos;
  logic [7:0][17:0]   product_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_iq <= 1'b0;
      product_port <= 1'b0;
      product_coil <= '0;
      product_start <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= word_valid || word_q_pass;
      product_iq <= word_q_pass;
      product_port <= word_port;
      product_coil <= word_coil;
      product_start <= word_valid && word_start;
      product_last <= word_q_pass && (word_coil == 4'd15);
    end
  end

  logic [7:0][2:0]    cos_pair;
  logic [7:0][2:0]    sin_pair;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      if (n == 7) begin
        cos_pair[n] = {cos_operand[15], cos_operand[15:14]};
        sin_pair[n] = {sin_operand[15], sin_operand[15:14]};
      end else begin
        cos_pair[n] = {1'b0, cos_operand[2*n +: 2]};
        sin_pair[n] = {1'b0, sin_operand[2*n +: 2]};
      end
    end
  end

  // No enable here: a partial product is only used in the cycle after a pass.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      product_cos[n] <= 18'($signed(cos_pair[n]) * word_cos);
      product_sin[n] <= 18'($signed(sin_pair[n]) * word_sin);
    end
  end

  // Sums
  // All sixteen partial products and the rounding constant are reduced to a sum word and a carry
  // word, so the only carry chain is left to the round stage. The arithmetic wraps at 32 bits,
  // which is exact because |I c + Q s| <= |I + jQ| * 32767 keeps the true total within 31 bits.
  logic               sum_valid;
  logic               sum_iq;
  logic               sum_port;
  logic [3:0]         sum_coil;
  logic               sum_start;
  logic               sum_last;
  logic [31:0]        sum_word;
  logic [31:0]        sum_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_iq <= 1'b0;
      sum_port <= 1'b0;
      sum_coil <= '0;
      sum_start <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_iq <= product_iq;
      sum_port <= product_port;
      sum_coil <= product_coil;
      sum_start <= product_start;
      sum_last <= product_last;
    end
  end

  // Carry-save tree, 17 rows down to 2 in six levels of full adders
  localparam int ROWS = 17;
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int count = ROWS;
    for (int l = 0; l < level; l++) count = count - count / 3;
    return count;
  endfunction

  logic [ROWS-1:0][31:0] first_row;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      first_row[n] = 32'($signed(product_cos[n])) << (2 * n);
      first_row[8 + n] = 32'($signed(product_sin[n])) << (2 * n);
    end
    first_row[16] = 32'd2048;
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_at(l);
    localparam int GROUPS = INPUTS / 3;

    logic [INPUTS-1:0][31:0] in_row;
    logic [INPUTS-GROUPS-1:0][31:0] out_row;

    if (l == 0) begin : g_first
      assign in_row = first_row;
    end else begin : g_next
      assign in_row = g_level[l - 1].out_row;
    end

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        out_row[2 * g] = in_row[3 * g] ^ in_row[3 * g + 1] ^ in_row[3 * g + 2];
        out_row[2 * g + 1] = ((in_row[3 * g] & in_row[3 * g + 1]) | (in_row[3 * g] & in_row[3 * g + 2])
                           | (in_row[3 * g + 1] & in_row[3 * g + 2])) << 1;
      end
      for (int r = 3 * GROUPS; r < INPUTS; r++) begin
        out_row[r - GROUPS] = in_row[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_word <= g_level[LEVELS - 1].out_row[0];
    sum_carry <= g_level[LEVELS - 1].out_row[1];
  end

  // Round
  logic signed [31:0] mix_sum;

  assign mix_sum = sum_word + sum_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_port <= 1'b0;
      mix_coil <= '0;
      mix_iq <= 1'b0;
      mix_start <= 1'b0;
      mix_last <= 1'b0;
      mix_value <= '0;
    end else begin
      mix_valid <= sum_valid;
      mix_port <= sum_port;
      mix_coil <= sum_coil;
      mix_iq <= sum_iq;
      mix_start <= sum_start;
      mix_last <= sum_last;
      mix_value <= 20'(mix_sum >>> 12);
    end
  end

endmodule

// Time-shared complex mixer for both sample ports. Each FIFO's head word is held in a register, and
// the port to serve is decided a cycle ahead, so a word is taken every other cycle at most (port A
// first) and its I and Q products are formed in the two cycles after. Each port's NCO advances after
// coil 15 of every frame to a phase whose cosine and sine have already been looked up, since the
// shared sine table works ahead on each port's next phase in alternate cycles.

module ptx_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_a,
  input  logic               rst_n_b,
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

  logic [1:0]        port_rst_n;
  logic [1:0][31:0]  nco;
  logic [1:0]        fifo_empty;
  logic [1:0]        fifo_start;
  logic [1:0][3:0]   fifo_coil;
  logic [1:0][15:0]  fifo_i;
  logic [1:0][15:0]  fifo_q;
  logic [1:0]        fifo_read;

  assign port_rst_n = {rst_n_b, rst_n_a};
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
      fifo_read[p] = !fifo_empty[p] && (!head_valid[p] || issue[p]);
      head_valid_next[p] = !fifo_empty[p] || (head_valid[p] && !issue[p]);
      head_start_next[p] = fifo_read[p] ? fifo_start[p] : head_start[p];
      head_coil_next[p] = fifo_read[p] ? fifo_coil[p] : head_coil[p];
      grant_next[p] = !issue_any && head_valid_next[p]
                   && !(word_valid && word_start && word_port == p[0] && head_start_next[p]);
    end
  end

  // FIFO heads, cleared with their own port
  for (genvar p = 0; p < 2; p++) begin : g_head
    logic        valid_held;
    logic        start_held;
    logic        grant_held;
    logic        grant_last_held;
    logic [3:0]  coil_held;
    logic [15:0] i_held;
    logic [15:0] q_held;

    always_ff @(posedge clk or negedge port_rst_n[p]) begin
      if (!port_rst_n[p]) begin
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

    always_ff @(posedge clk) begin
      if (fifo_read[p]) begin
        i_held <= fifo_i[p];
        q_held <= fifo_q[p];
      end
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
      if (issue_any) begin
        word_port <= issue[1];
        word_coil <= head_coil[issue[1]];
        word_start <= head_start[issue[1]];
      end
    end
  end

  // I pass: I*c and Q*s. Q pass: Q*c and I*s.
  // The operands swap after the I pass, which keeps the operand select off the multiplier inputs.
  always_ff @(posedge clk) begin
    if (issue_any) begin
      cos_operand <= head_i[issue[1]];
      sin_operand <= head_q[issue[1]];
      word_cos <= cos[issue[1]];
      word_sin <= sin[issue[1]];
    end else if (word_valid) begin
      cos_operand <= sin_operand;
      sin_operand <= cos_operand;
    end
  end

  // Sine table lookahead
  // The table serves port A and port B in alternate cycles with the phase each port will take at
  // its next advance. A port advances at most once in 32 cycles, so its pending phase is always
  // current, but a frequency word written less than three cycles before an advance is used one
  // frame later than it would be without the lookahead.
  logic               table_port;
  logic [31:0]        table_phase;
  logic signed [15:0] table_sin;
  logic signed [15:0] table_cos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_port <= 1'b0;
      table_phase <= '0;
    end else begin
      table_port <= !table_port;
      table_phase <= table_port ? phase[0] + nco[0] : phase[1] + nco[1];
    end
  end

  ptx_sine_rom u_sine_rom (
    .phase  (table_phase[31:22]),
    .sine   (table_sin),
    .cosine (table_cos)
  );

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

    always_ff @(posedge clk or negedge port_rst_n[p]) begin
      if (!port_rst_n[p]) begin
        pending_phase <= '0;
        pending_cos <= 16'sd32767;
        pending_sin <= '0;
        phase_held <= '0;
        cos_held <= 16'sd32767;
        sin_held <= '0;
      end else begin
        if (table_port == p[0]) begin
          pending_phase <= table_phase;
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
  // Each 16x16 product is registered as two partial products, on the operand's upper signed byte
  // and on its lower unsigned byte.
  logic               product_valid;
  logic               product_iq;
  logic               product_port;
  logic [3:0]         product_coil;
  logic               product_start;
  logic               product_last;
  logic signed [23:0] product_cos_high;
  logic signed [24:0] product_cos_low;
  logic signed [23:0] product_sin_high;
  logic signed [24:0] product_sin_low;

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

  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;

  assign cos_high = cos_operand[15:8];
  assign cos_low = {1'b0, cos_operand[7:0]};
  assign sin_high = sin_operand[15:8];
  assign sin_low = {1'b0, sin_operand[7:0]};

  always_ff @(posedge clk) begin
    if (word_valid || word_q_pass) begin
      product_cos_high <= cos_high * word_cos;
      product_cos_low <= cos_low * word_cos;
      product_sin_high <= sin_high * word_sin;
      product_sin_low <= sin_low * word_sin;
    end
  end

  // Sum and round
  // The sum stays within 32 bits because |I c + Q s| <= |I + jQ| * 32767.
  logic signed [31:0] product_cos;
  logic signed [31:0] product_sin;
  logic signed [31:0] mix_sum;

  assign product_cos = (32'(product_cos_high) <<< 8) + 32'(product_cos_low);
  assign product_sin = (32'(product_sin_high) <<< 8) + 32'(product_sin_low);
  assign mix_sum = product_iq ? (product_cos - product_sin + 32'sd2048)
                              : (product_cos + product_sin + 32'sd2048);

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
      mix_valid <= product_valid;
      mix_port <= product_port;
      mix_coil <= product_coil;
      mix_iq <= product_iq;
      mix_start <= product_start;
      mix_last <= product_last;
      mix_value <= 20'(mix_sum >>> 12);
    end
  end

endmodule

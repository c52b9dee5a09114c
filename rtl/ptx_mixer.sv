// Time-shared complex mixer for both sample ports. A word is taken from a FIFO every other cycle
// (port A first), and two 16x16 multipliers form its I product in the first cycle and its Q product
// in the second, each rounded to 20 bits. Each port's 32-bit NCO phase advances by its frequency word
// after coil 15 of every frame, and one shared sine table refreshes that port's cosine and sine in
// the next cycle, before the port's next word can reach the multipliers.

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

  logic               word_valid;
  logic               word_q_pass;
  logic               word_port;
  logic [3:0]         word_coil;
  logic               word_start;
  logic signed [15:0] word_i;
  logic signed [15:0] word_q;
  logic signed [15:0] word_cos;
  logic signed [15:0] word_sin;

  logic signed [15:0] cos_a;
  logic signed [15:0] sin_a;
  logic signed [15:0] cos_b;
  logic signed [15:0] sin_b;

  // Issue
  // A frame start right behind the same port's frame start (a frame cut after coil 0) waits one
  // cycle, so that no accumulator word is read while its previous write is still in flight.
  logic block_a;
  logic block_b;
  logic issue_free;
  logic issue_a;
  logic issue_b;

  assign block_a = word_q_pass && word_start && !word_port && start_a;
  assign block_b = word_q_pass && word_start && word_port && start_b;
  assign issue_free = !word_valid;
  assign issue_a = issue_free && !empty_a && !block_a;
  assign issue_b = issue_free && !empty_b && !block_b && !issue_a;
  assign read_a = issue_a;
  assign read_b = issue_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_q_pass <= 1'b0;
      word_port <= 1'b0;
      word_coil <= '0;
      word_start <= 1'b0;
    end else begin
      word_valid <= issue_a || issue_b;
      word_q_pass <= word_valid;
      if (issue_a || issue_b) begin
        word_port <= issue_b;
        word_coil <= issue_b ? coil_b : coil_a;
        word_start <= issue_b ? start_b : start_a;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_a || issue_b) begin
      word_i <= issue_b ? i_b : i_a;
      word_q <= issue_b ? q_b : q_a;
      word_cos <= issue_b ? cos_b : cos_a;
      word_sin <= issue_b ? sin_b : sin_a;
    end
  end

  // NCO phases
  logic        advance_a;
  logic        advance_b;
  logic [31:0] phase_a;
  logic [31:0] phase_b;
  logic        refresh_a;
  logic        refresh_b;

  assign advance_a = issue_a && (coil_a == 4'd15);
  assign advance_b = issue_b && (coil_b == 4'd15);

  always_ff @(posedge clk or negedge rst_n_a) begin
    if (!rst_n_a) begin
      phase_a <= '0;
      refresh_a <= 1'b0;
    end else begin
      refresh_a <= advance_a;
      if (advance_a) begin
        phase_a <= phase_a + nco_a;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n_b) begin
    if (!rst_n_b) begin
      phase_b <= '0;
      refresh_b <= 1'b0;
    end else begin
      refresh_b <= advance_b;
      if (advance_b) begin
        phase_b <= phase_b + nco_b;
      end
    end
  end

  // Sine table, shared by the ports
  logic signed [15:0] table_sin;
  logic signed [15:0] table_cos;

  ptx_sine_rom u_sine_rom (
    .phase  (refresh_b ? phase_b[31:22] : phase_a[31:22]),
    .sine   (table_sin),
    .cosine (table_cos)
  );

  // A reset phase of 0 gives cos 32767 and sin 0
  always_ff @(posedge clk or negedge rst_n_a) begin
    if (!rst_n_a) begin
      cos_a <= 16'sd32767;
      sin_a <= '0;
    end else if (refresh_a) begin
      cos_a <= table_cos;
      sin_a <= table_sin;
    end
  end

  always_ff @(posedge clk or negedge rst_n_b) begin
    if (!rst_n_b) begin
      cos_b <= 16'sd32767;
      sin_b <= '0;
    end else if (refresh_b) begin
      cos_b <= table_cos;
      sin_b <= table_sin;
    end
  end

  // Products
  // I pass: I*c and Q*s. Q pass: Q*c and I*s.
  logic               product_valid;
  logic               product_iq;
  logic               product_port;
  logic [3:0]         product_coil;
  logic               product_start;
  logic               product_last;
  logic signed [31:0] product_cos;
  logic signed [31:0] product_sin;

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

  logic signed [15:0] cos_operand;
  logic signed [15:0] sin_operand;

  assign cos_operand = word_q_pass ? word_q : word_i;
  assign sin_operand = word_q_pass ? word_i : word_q;

  always_ff @(posedge clk) begin
    if (word_valid || word_q_pass) begin
      product_cos <= 32'(cos_operand) * 32'(word_cos);
      product_sin <= 32'(sin_operand) * 32'(word_sin);
    end
  end

  // Sum and round
  // The sum stays within 32 bits because |I c + Q s| <= |I + jQ| * 32767.
  logic signed [31:0] mix_sum;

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

// Scan shift bench for the ptx_top netlist: every chain shifts a pseudo-random stream from its sa_data pin
// to its mo_data pin, and the bits seen at both pins are written out for scripts/scan_shift.py to compare

`timescale 1ns/1ps

module ptx_scan_tb;

  localparam int CHAINS = 8;
  localparam int DOMAINS = 4;
  localparam int MAX_STEPS = 8192;
  localparam real PERIOD_NS = 40.0;

  // Clock domain of each chain: 0 core_clk (chains 0 to 4), 1 sa_clk, 2 sb_clk, 3 spi_sclk
  function automatic int chain_domain(input int chain);
    return chain < 5 ? 0 : chain - 4;
  endfunction

  // Pins
  logic [DOMAINS-1:0] clocks = '0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic               rst_n = 1'b0;
  logic               test_mode = 1'b1;
  logic               scan_en = 1'b1;
  wire                spi_miso;
  wire                irq_n;
  wire                mo_clk;
  wire                mo_valid;
  wire  [7:0]         mo_data;
  wire                mo_cardiac_trig;
  wire                mo_resp_gate;

  ptx_top dut (
    .sa_clk          (clocks[1]),
    .sa_frame        (1'b0),
    .sa_data         (scan_in),
    .sb_clk          (clocks[2]),
    .sb_frame        (1'b0),
    .sb_data         (8'd0),
    .mo_clk          (mo_clk),
    .mo_valid        (mo_valid),
    .mo_data         (mo_data),
    .mo_cardiac_trig (mo_cardiac_trig),
    .mo_resp_gate    (mo_resp_gate),
    .spi_sclk        (clocks[3]),
    .spi_cs_n        (1'b1),
    .spi_mosi        (1'b0),
    .spi_miso        (spi_miso),
    .irq_n           (irq_n),
    .core_clk        (clocks[0]),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en)
  );

  int    steps = 0;
  int    seed = 1;
  string out_file = "scan_bits.txt";

  logic [31:0] state [CHAINS];
  logic        driven [CHAINS][MAX_STEPS];
  logic        seen [CHAINS][MAX_STEPS];

  function automatic logic next_bit(input int chain);
    logic [31:0] x;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state[chain] = x;
    return x[31];
  endfunction

  // One domain: rising edge, falling edge, then sample and drive a quarter period before the next rise
  task automatic shift_domain(input int domain, input real phase_ns);
    #(phase_ns);
    for (int step = 0; step < steps; step++) begin
      clocks[domain] = 1'b1;
      #(PERIOD_NS / 2.0);
      clocks[domain] = 1'b0;
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain(chain) == domain) begin
          seen[chain][step] = mo_data[chain];
          scan_in[chain] = next_bit(chain);
          driven[chain][step] = scan_in[chain];
        end
      end
      #(PERIOD_NS / 4.0);
    end
  endtask

  function automatic string bit_text(input logic value);
    case (value)
      1'b0: return "0";
      1'b1: return "1";
      1'bz: return "z";
      default: return "x";
    endcase
  endfunction

  initial begin
    int file;

    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("out=%s", out_file));
    if (steps <= 0 || steps > MAX_STEPS) begin
      $display("FAIL  steps must be 1 to %0d, got %0d", MAX_STEPS, steps);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain << 20) ^ chain;
      if (state[chain] == 0) state[chain] = 32'h1;
    end

    // Reset pulse, then shift with rst_n high
    #(PERIOD_NS);
    rst_n = 1'b1;
    #(PERIOD_NS);

    fork
      shift_domain(0, 0.0);
      shift_domain(1, 10.0);
      shift_domain(2, 20.0);
      shift_domain(3, 30.0);
    join

    file = $fopen(out_file, "w");
    if (file == 0) begin
      $display("FAIL  cannot write %s", out_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string in_text;
      string out_text;
      in_text = "";
      out_text = "";
      for (int step = 0; step < steps; step++) begin
        in_text = {in_text, bit_text(driven[chain][step])};
        out_text = {out_text, bit_text(seen[chain][step])};
      end
      $fdisplay(file, "chain %0d in %s", chain, in_text);
      $fdisplay(file, "chain %0d out %s", chain, out_text);
    end
    $fclose(file);
    $display("scan bench: %0d shifts per chain written to %s", steps, out_file);
    $finish;
  end

endmodule

// Four-state reset check of ptx_top: every output pin must be 0 or 1 from the first core_clk edge after
// rst_n rises, and spi_miso must float exactly while spi_cs_n is high

`timescale 1ns/1ps

module ptx_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real PORT_PERIOD_NS = 10.0;
  localparam real RESET_LOW_NS = 100.0;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_START_NS = 200.0;
  localparam int  RUN_CYCLES = 1000;
  localparam int  READ_BITS = 48;
  localparam logic [31:0] ID_VALUE = 32'h5054_5801;
  localparam int  MAX_REPORTS = 10;

  // Pins at their idle values
  logic core_clk = 1'b0;
  logic sa_clk = 1'b0;
  logic sb_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic rst_n = 1'b0;
  wire        spi_miso;
  wire        irq_n;
  wire        mo_clk;
  wire        mo_valid;
  wire  [7:0] mo_data;
  wire        mo_cardiac_trig;
  wire        mo_resp_gate;

  ptx_top dut (
    .sa_clk          (sa_clk),
    .sa_frame        (1'b0),
    .sa_data         (8'd0),
    .sb_clk          (sb_clk),
    .sb_frame        (1'b0),
    .sb_data         (8'd0),
    .mo_clk          (mo_clk),
    .mo_valid        (mo_valid),
    .mo_data         (mo_data),
    .mo_cardiac_trig (mo_cardiac_trig),
    .mo_resp_gate    (mo_resp_gate),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .irq_n           (irq_n),
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0)
  );

  // Clocks, the sample clocks out of phase with the core
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(2.7);
    forever #(PORT_PERIOD_NS / 2.0) sa_clk = ~sa_clk;
  end

  initial begin
    #(6.1);
    forever #(PORT_PERIOD_NS / 2.0) sb_clk = ~sb_clk;
  end

  // Pin check, every nanosecond and on every output change once checking has started
  bit    checking = 1'b0;
  int    errors = 0;
  int    samples = 0;
  int    first_error_cycle = -1;
  int    cycles_after_reset = 0;
  string first_error_pin = "";

  task automatic check_pin(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors++;
      if (first_error_cycle < 0) begin
        first_error_cycle = cycles_after_reset;
        first_error_pin = name;
      end
      if (errors <= MAX_REPORTS)
        $display("xcheck: %s is %b at %0.1f ns, core cycle %0d after reset", name, value, $realtime, cycles_after_reset);
    end
  endtask

  task automatic check_pins();
    samples++;
    check_pin("mo_clk", mo_clk);
    check_pin("mo_valid", mo_valid);
    for (int k = 0; k < 8; k++)
      check_pin($sformatf("mo_data[%0d]", k), mo_data[k]);
    check_pin("mo_cardiac_trig", mo_cardiac_trig);
    check_pin("mo_resp_gate", mo_resp_gate);
    check_pin("irq_n", irq_n);
    if (spi_cs_n === 1'b1) begin
      if (spi_miso !== 1'bz) begin
        errors++;
        if (errors <= MAX_REPORTS)
          $display("xcheck: spi_miso is %b at %0.1f ns while spi_cs_n is high", spi_miso, $realtime);
        if (first_error_cycle < 0) begin
          first_error_cycle = cycles_after_reset;
          first_error_pin = "spi_miso (deselected)";
        end
      end
    end else begin
      check_pin("spi_miso", spi_miso);
    end
  endtask

  always @(posedge core_clk) begin
    if (rst_n)
      cycles_after_reset++;
  end

  initial begin
    #(0.5);
    forever begin
      if (checking)
        check_pins();
      #(1.0);
    end
  end

  always @(mo_clk, mo_valid, mo_data, mo_cardiac_trig, mo_resp_gate, irq_n, spi_miso) begin
    if (checking)
      #0 check_pins();
  end

  // SPI read in mode 0, one bit per SCLK period, most significant bit first
  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [READ_BITS-1:0] mosi_bits;
    logic [READ_BITS-1:0] miso_bits;
    mosi_bits = {1'b1, address, 8'h00, 32'h0};
    miso_bits = '0;
    spi_mosi = mosi_bits[READ_BITS-1];
    spi_cs_n = 1'b0;
    for (int i = 0; i < READ_BITS; i++) begin
      #(SPI_HALF_NS) spi_sclk = 1'b1;
      miso_bits = {miso_bits[READ_BITS-2:0], spi_miso};
      #(SPI_HALF_NS) spi_sclk = 1'b0;
      if (i + 1 < READ_BITS)
        spi_mosi = mosi_bits[READ_BITS-2-i];
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    data = miso_bits[31:0];
  endtask

  initial begin
    logic [31:0] id;

    // rst_n low for its minimum with every clock running
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    @(posedge core_clk);
    #(0.5);
    checking = 1'b1;

    // One register read, so that spi_miso is also seen driven
    #(SPI_START_NS);
    spi_read(7'h00, id);
    if (id !== ID_VALUE) begin
      errors++;
      $display("xcheck: ID reads %h, expected %h", id, ID_VALUE);
    end

    while (cycles_after_reset < RUN_CYCLES)
      @(posedge core_clk);
    #(1.0);

    if (errors == 0) begin
      $display("xcheck: %0d samples from core cycle 1 to %0d after reset, every output known, ID %h",
               samples, cycles_after_reset, id);
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: %0d unknown samples, first %s at core cycle %0d after reset", errors,
               first_error_pin, first_error_cycle);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

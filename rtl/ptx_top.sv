// Seriema-PTX chip top: pad ring, resets and the units of the core

module ptx_top #(
  parameter int LANES = 3
) (
  input  wire       sa_clk,
  input  wire       sa_frame,
  // The data buses reach only the inout pins of their pads, so Verilator sees no reader
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0] sa_data,
  input  wire       sb_clk,
  input  wire       sb_frame,
  input  wire [7:0] sb_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire       mo_clk,
  output wire       mo_valid,
  output wire [7:0] mo_data,
  output wire       mo_cardiac_trig,
  output wire       mo_resp_gate,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq_n,
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en
);

  // Pad supply pins are joined by the pad ring in the flow, not by nets in the netlist, and the
  // kit models every pad pin as inout, which Verilator flags on an input port.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // Supply pads

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // Input pads
  logic       sa_clk_core;
  logic       sa_frame_core;
  logic [7:0] sa_data_core;
  logic       sb_clk_core;
  logic       sb_frame_core;
  logic [7:0] sb_data_core;
  logic       spi_sclk_core;
  logic       spi_cs_n_core;
  logic       spi_mosi_core;
  logic       clk;
  logic       rst_n_pad;
  logic       test_mode_core;
  logic       scan_en_core;

  sg13g2_IOPadIn u_pad_sa_clk    (.pad(sa_clk), .p2c(sa_clk_core));
  sg13g2_IOPadIn u_pad_sa_frame  (.pad(sa_frame), .p2c(sa_frame_core));
  sg13g2_IOPadIn u_pad_sa_data_0 (.pad(sa_data[0]), .p2c(sa_data_core[0]));
  sg13g2_IOPadIn u_pad_sa_data_1 (.pad(sa_data[1]), .p2c(sa_data_core[1]));
  sg13g2_IOPadIn u_pad_sa_data_2 (.pad(sa_data[2]), .p2c(sa_data_core[2]));
  sg13g2_IOPadIn u_pad_sa_data_3 (.pad(sa_data[3]), .p2c(sa_data_core[3]));
  sg13g2_IOPadIn u_pad_sa_data_4 (.pad(sa_data[4]), .p2c(sa_data_core[4]));
  sg13g2_IOPadIn u_pad_sa_data_5 (.pad(sa_data[5]), .p2c(sa_data_core[5]));
  sg13g2_IOPadIn u_pad_sa_data_6 (.pad(sa_data[6]), .p2c(sa_data_core[6]));
  sg13g2_IOPadIn u_pad_sa_data_7 (.pad(sa_data[7]), .p2c(sa_data_core[7]));
  sg13g2_IOPadIn u_pad_sb_clk    (.pad(sb_clk), .p2c(sb_clk_core));
  sg13g2_IOPadIn u_pad_sb_frame  (.pad(sb_frame), .p2c(sb_frame_core));
  sg13g2_IOPadIn u_pad_sb_data_0 (.pad(sb_data[0]), .p2c(sb_data_core[0]));
  sg13g2_IOPadIn u_pad_sb_data_1 (.pad(sb_data[1]), .p2c(sb_data_core[1]));
  sg13g2_IOPadIn u_pad_sb_data_2 (.pad(sb_data[2]), .p2c(sb_data_core[2]));
  sg13g2_IOPadIn u_pad_sb_data_3 (.pad(sb_data[3]), .p2c(sb_data_core[3]));
  sg13g2_IOPadIn u_pad_sb_data_4 (.pad(sb_data[4]), .p2c(sb_data_core[4]));
  sg13g2_IOPadIn u_pad_sb_data_5 (.pad(sb_data[5]), .p2c(sb_data_core[5]));
  sg13g2_IOPadIn u_pad_sb_data_6 (.pad(sb_data[6]), .p2c(sb_data_core[6]));
  sg13g2_IOPadIn u_pad_sb_data_7 (.pad(sb_data[7]), .p2c(sb_data_core[7]));
  sg13g2_IOPadIn u_pad_spi_sclk  (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n  (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi  (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_core_clk  (.pad(core_clk), .p2c(clk));
  sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n), .p2c(rst_n_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en), .p2c(scan_en_core));

  // Output pads
  logic       mo_clk_core;
  logic       mo_valid_core;
  logic [7:0] mo_data_core;
  logic       mo_cardiac_trig_core;
  logic       mo_resp_gate_core;
  logic       irq_n_core;
  logic       spi_miso_core;

  sg13g2_IOPadOut16mA u_pad_mo_data_0       (.pad(mo_data[0]), .c2p(mo_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_mo_data_1       (.pad(mo_data[1]), .c2p(mo_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_mo_data_2       (.pad(mo_data[2]), .c2p(mo_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_mo_data_3       (.pad(mo_data[3]), .c2p(mo_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_mo_data_4       (.pad(mo_data[4]), .c2p(mo_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_mo_data_5       (.pad(mo_data[5]), .c2p(mo_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_mo_data_6       (.pad(mo_data[6]), .c2p(mo_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_mo_data_7       (.pad(mo_data[7]), .c2p(mo_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_mo_clk          (.pad(mo_clk), .c2p(mo_clk_core));
  sg13g2_IOPadOut16mA u_pad_mo_valid        (.pad(mo_valid), .c2p(mo_valid_core));
  sg13g2_IOPadOut16mA u_pad_mo_cardiac_trig (.pad(mo_cardiac_trig), .c2p(mo_cardiac_trig_core));
  sg13g2_IOPadOut16mA u_pad_mo_resp_gate    (.pad(mo_resp_gate), .c2p(mo_resp_gate_core));
  sg13g2_IOPadOut16mA u_pad_irq_n           (.pad(irq_n), .c2p(irq_n_core));

  // spi_miso is driven only while the slave is selected
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core), .c2p_en(~spi_cs_n_core));

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */
  // Resets
  // Each CONTROL reset bit is joined to rst_n before its synchronizers, so it asserts at once and is
  // released on the clock of every domain it clears. In test mode only rst_n reaches them.
  logic reset_a;
  logic reset_b;
  logic reset_engine;
  logic port_a_rst_n_async;
  logic port_b_rst_n_async;
  logic engine_rst_n_async;
  logic accum_a_rst_n_async;
  logic accum_b_rst_n_async;
  logic rst_n_core;
  logic rst_n_core_a;
  logic rst_n_core_b;
  logic rst_n_sa;
  logic rst_n_sb;
  logic rst_n_engine;
  logic rst_n_accum_a;
  logic rst_n_accum_b;
  logic spi_shift_rst_n;
  logic spi_armed;
  logic engine_clear;
  logic port_a_clear;
  logic port_b_clear;
  logic accum_a_clear;
  logic accum_b_clear;

  assign port_a_rst_n_async = rst_n_pad && (test_mode_core || !reset_a);
  assign port_b_rst_n_async = rst_n_pad && (test_mode_core || !reset_b);
  assign engine_rst_n_async = rst_n_pad && (test_mode_core || !reset_engine);
  assign accum_a_rst_n_async = rst_n_pad && (test_mode_core || !(reset_engine || reset_a));
  assign accum_b_rst_n_async = rst_n_pad && (test_mode_core || !(reset_engine || reset_b));
  assign spi_shift_rst_n = rst_n_pad && (test_mode_core || (spi_armed && !spi_cs_n_core));

  // Synchronous clears
  // Registers whose outputs reach logic that runs on through a CONTROL reset are cleared on the
  // clock instead. The reset bit starts the clear in its own cycle, and the synchronizer's output
  // holds it until the domain's release.
  assign engine_clear = !rst_n_engine || (reset_engine && !test_mode_core);
  assign port_a_clear = !rst_n_core_a || (reset_a && !test_mode_core);
  assign port_b_clear = !rst_n_core_b || (reset_b && !test_mode_core);
  assign accum_a_clear = !rst_n_accum_a || ((reset_engine || reset_a) && !test_mode_core);
  assign accum_b_clear = !rst_n_accum_b || ((reset_engine || reset_b) && !test_mode_core);

  ptx_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n_pad),
    .test_mode (test_mode_core),
    .rst_n_out (rst_n_core)
  );

  ptx_reset_sync u_rst_core_a (
    .clk       (clk),
    .rst_n     (port_a_rst_n_async),
    .test_mode (test_mode_core),
    .rst_n_out (rst_n_core_a)
  );

  ptx_reset_sync u_rst_core_b (
    .clk       (clk),
    .rst_n     (port_b_rst_n_async),
    .test_mode (test_mode_core),
    .rst_n_out (rst_n_core_b)
  );

  ptx_reset_sync u_rst_sa (
    .clk       (sa_clk_core),
    .rst_n     (port_a_rst_n_async),
    .test_mode (test_mode_core),
    .rst_n_out (rst_n_sa)
  );

  ptx_reset_sync u_rst_sb (
    .clk       (sb_clk_core),
    .rst_n     (port_b_rst_n_async),
    .test_mode (test_mode_core),
    .rst_n_out (rst_n_sb)
  );

  ptx_reset_sync u_rst_engine (
    .clk       (clk),
    .rst_n     (engine_rst_n_async),
    .test_mode (test_mode_core),
    .rst_n_out (rst_n_engine)
  );

  ptx_reset_sync u_rst_accum_a (
    .clk       (clk),
    .rst_n     (accum_a_rst_n_async),
    .test_mode (test_mode_core),
    .rst_n_out (rst_n_accum_a)
  );

  ptx_reset_sync u_rst_accum_b (
    .clk       (clk),
    .rst_n     (accum_b_rst_n_async),
    .test_mode (test_mode_core),
    .rst_n_out (rst_n_accum_b)
  );

  // Sample receivers
  logic        read_a;
  logic        empty_a;
  logic        start_a;
  logic [3:0]  coil_a;
  logic [15:0] i_a;
  logic [15:0] q_a;
  logic        overflow_a;
  logic        read_b;
  logic        empty_b;
  logic        start_b;
  logic [3:0]  coil_b;
  logic [15:0] i_b;
  logic [15:0] q_b;
  logic        overflow_b;

  ptx_sample_rx u_rx_a (
    .port_clk   (sa_clk_core),
    .port_rst_n (rst_n_sa),
    .frame      (sa_frame_core),
    .data       (sa_data_core),
    .core_clk   (clk),
    .core_rst_n (rst_n_core_a),
    .chip_rst_n (rst_n_core),
    .core_clear (port_a_clear),
    .scan_en    (scan_en_core),
    .word_read  (read_a),
    .word_empty (empty_a),
    .word_start (start_a),
    .word_coil  (coil_a),
    .word_i     (i_a),
    .word_q     (q_a),
    .overflow   (overflow_a)
  );

  ptx_sample_rx u_rx_b (
    .port_clk   (sb_clk_core),
    .port_rst_n (rst_n_sb),
    .frame      (sb_frame_core),
    .data       (sb_data_core),
    .core_clk   (clk),
    .core_rst_n (rst_n_core_b),
    .chip_rst_n (rst_n_core),
    .core_clear (port_b_clear),
    .scan_en    (scan_en_core),
    .word_read  (read_b),
    .word_empty (empty_b),
    .word_start (start_b),
    .word_coil  (coil_b),
    .word_i     (i_b),
    .word_q     (q_b),
    .overflow   (overflow_b)
  );

  // Mixer
  logic [31:0]        nco_a;
  logic [31:0]        nco_b;
  logic               mix_valid;
  logic               mix_port;
  logic [3:0]         mix_coil;
  logic               mix_iq;
  logic               mix_start;
  logic               mix_last;
  logic signed [19:0] mix_value;

  ptx_mixer u_mixer (
    .clk       (clk),
    .rst_n     (rst_n_core),
    .clear_a   (port_a_clear),
    .clear_b   (port_b_clear),
    .nco_a     (nco_a),
    .nco_b     (nco_b),
    .empty_a   (empty_a),
    .start_a   (start_a),
    .coil_a    (coil_a),
    .i_a       (i_a),
    .q_a       (q_a),
    .read_a    (read_a),
    .empty_b   (empty_b),
    .start_b   (start_b),
    .coil_b    (coil_b),
    .i_b       (i_b),
    .q_b       (q_b),
    .read_b    (read_b),
    .mix_valid (mix_valid),
    .mix_port  (mix_port),
    .mix_coil  (mix_coil),
    .mix_iq    (mix_iq),
    .mix_start (mix_start),
    .mix_last  (mix_last),
    .mix_value (mix_value)
  );

  // Accumulators
  logic        enable_a;
  logic        enable_b;
  logic [12:0] window;
  logic        engine_busy;
  logic        snap_close;
  logic [15:0] snap_number;
  logic [12:0] snap_window;
  logic        snap_valid_a;
  logic        snap_valid_b;
  logic        snap_overrun;
  logic        snap_slip;
  logic        acc_rd_req;
  logic [6:0]  acc_rd_addr;
  logic        acc_rd_grant;
  logic        acc_rd_valid;
  logic [31:0] acc_rd_data;
  logic        slip_a;
  logic        slip_b;
  logic        overrun;

  ptx_accum u_accum (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .engine_clear (engine_clear),
    .clear_a      (accum_a_clear),
    .clear_b      (accum_b_clear),
    .enable_a     (enable_a),
    .enable_b     (enable_b),
    .window       (window),
    .mix_valid    (mix_valid),
    .mix_port     (mix_port),
    .mix_coil     (mix_coil),
    .mix_iq       (mix_iq),
    .mix_start    (mix_start),
    .mix_last     (mix_last),
    .mix_value    (mix_value),
    .engine_busy  (engine_busy),
    .snap_close   (snap_close),
    .snap_number  (snap_number),
    .snap_window  (snap_window),
    .snap_valid_a (snap_valid_a),
    .snap_valid_b (snap_valid_b),
    .snap_overrun (snap_overrun),
    .snap_slip    (snap_slip),
    .acc_rd_req   (acc_rd_req),
    .acc_rd_addr  (acc_rd_addr),
    .acc_rd_grant (acc_rd_grant),
    .acc_rd_valid (acc_rd_valid),
    .acc_rd_data  (acc_rd_data),
    .slip_a       (slip_a),
    .slip_b       (slip_b),
    .overrun      (overrun)
  );

  // Engine
  logic [3:0]  cov_shift;
  logic [3:0]  mean_shift;
  logic [3:0]  phase_shift;
  logic [2:0]  hist_gain;
  logic [2:0]  power_shift;
  logic [15:0] polarity_window;
  logic [15:0] trig_threshold;
  logic [15:0] trig_refractory;
  logic [15:0] gate_lo;
  logic [15:0] gate_hi;
  logic        coef_set;
  logic        coef_wr_req;
  logic [7:0]  coef_wr_addr;
  logic [31:0] coef_wr_data;
  logic        coef_wr_ack;
  logic        coef_rd_req;
  logic [7:0]  coef_rd_addr;
  logic        coef_rd_ack;
  logic [31:0] coef_rd_data;
  logic        sample_valid;
  logic [63:0] sample_bytes;
  logic        tx_busy;
  logic        event_saturation;
  logic        event_trigger;

  ptx_engine #(.LANES(LANES)) u_engine (
    .clk              (clk),
    .rst_n            (rst_n_engine),
    .core_rst_n       (rst_n_core),
    .engine_clear     (engine_clear),
    .scan_en          (scan_en_core),
    .cov_shift        (cov_shift),
    .mean_shift       (mean_shift),
    .phase_shift      (phase_shift),
    .hist_gain        (hist_gain),
    .power_shift      (power_shift),
    .polarity_window  (polarity_window),
    .trig_threshold   (trig_threshold),
    .trig_refractory  (trig_refractory),
    .gate_lo          (gate_lo),
    .gate_hi          (gate_hi),
    .coef_set         (coef_set),
    .coef_wr_req      (coef_wr_req),
    .coef_wr_addr     (coef_wr_addr),
    .coef_wr_data     (coef_wr_data),
    .coef_wr_ack      (coef_wr_ack),
    .coef_rd_req      (coef_rd_req),
    .coef_rd_addr     (coef_rd_addr),
    .coef_rd_ack      (coef_rd_ack),
    .coef_rd_data     (coef_rd_data),
    .snap_close       (snap_close),
    .snap_number      (snap_number),
    .snap_window      (snap_window),
    .snap_valid_a     (snap_valid_a),
    .snap_valid_b     (snap_valid_b),
    .snap_overrun     (snap_overrun),
    .snap_slip        (snap_slip),
    .engine_busy      (engine_busy),
    .acc_rd_req       (acc_rd_req),
    .acc_rd_addr      (acc_rd_addr),
    .acc_rd_grant     (acc_rd_grant),
    .acc_rd_valid     (acc_rd_valid),
    .acc_rd_data      (acc_rd_data),
    .sample_valid     (sample_valid),
    .sample_bytes     (sample_bytes),
    .tx_busy          (tx_busy),
    .event_saturation (event_saturation),
    .event_trigger    (event_trigger)
  );

  // Motion transmitter
  logic        sample_sent;
  logic [15:0] sample_number;
  logic [15:0] sample_cycles;

  ptx_motion_tx u_motion_tx (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .engine_clear    (engine_clear),
    .scan_en         (scan_en_core),
    .sample_valid    (sample_valid),
    .sample_bytes    (sample_bytes),
    .snap_close      (snap_close),
    .tx_busy         (tx_busy),
    .mo_clk          (mo_clk_core),
    .mo_valid        (mo_valid_core),
    .mo_data         (mo_data_core),
    .mo_cardiac_trig (mo_cardiac_trig_core),
    .mo_resp_gate    (mo_resp_gate_core),
    .sample_sent     (sample_sent),
    .sample_number   (sample_number),
    .sample_cycles   (sample_cycles)
  );

  // SPI and registers
  logic        spi_write_valid;
  logic [6:0]  spi_write_addr;
  logic [31:0] spi_write_data;
  logic        spi_read_valid;
  logic [6:0]  spi_read_addr;
  logic [31:0] spi_read_data;

  ptx_spi u_spi (
    .spi_sclk    (spi_sclk_core),
    .spi_mosi    (spi_mosi_core),
    .spi_miso    (spi_miso_core),
    .shift_rst_n (spi_shift_rst_n),
    .hold_rst_n  (rst_n_pad),
    .core_clk    (clk),
    .core_rst_n  (rst_n_core),
    .cs_n        (spi_cs_n_core),
    .armed       (spi_armed),
    .write_valid (spi_write_valid),
    .write_addr  (spi_write_addr),
    .write_data  (spi_write_data),
    .read_valid  (spi_read_valid),
    .read_addr   (spi_read_addr),
    .read_data   (spi_read_data)
  );

  ptx_regs #(.LANES(LANES)) u_regs (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .write_valid      (spi_write_valid),
    .write_addr       (spi_write_addr),
    .write_data       (spi_write_data),
    .read_valid       (spi_read_valid),
    .read_addr        (spi_read_addr),
    .read_data        (spi_read_data),
    .enable_a         (enable_a),
    .enable_b         (enable_b),
    .reset_a          (reset_a),
    .reset_b          (reset_b),
    .reset_engine     (reset_engine),
    .coef_set         (coef_set),
    .window           (window),
    .nco_a            (nco_a),
    .nco_b            (nco_b),
    .cov_shift        (cov_shift),
    .mean_shift       (mean_shift),
    .phase_shift      (phase_shift),
    .hist_gain        (hist_gain),
    .power_shift      (power_shift),
    .polarity_window  (polarity_window),
    .trig_threshold   (trig_threshold),
    .trig_refractory  (trig_refractory),
    .gate_lo          (gate_lo),
    .gate_hi          (gate_hi),
    .coef_wr_req      (coef_wr_req),
    .coef_wr_addr     (coef_wr_addr),
    .coef_wr_data     (coef_wr_data),
    .coef_wr_ack      (coef_wr_ack),
    .coef_rd_req      (coef_rd_req),
    .coef_rd_addr     (coef_rd_addr),
    .coef_rd_ack      (coef_rd_ack),
    .coef_rd_data     (coef_rd_data),
    .sample_sent      (sample_sent),
    .sample_number    (sample_number),
    .sample_cycles    (sample_cycles),
    .event_trigger    (event_trigger),
    .event_saturation (event_saturation),
    .event_overrun    (overrun),
    .event_slip_a     (slip_a),
    .event_slip_b     (slip_b),
    .event_overflow_a (overflow_a),
    .event_overflow_b (overflow_b),
    .irq_n            (irq_n_core)
  );

endmodule

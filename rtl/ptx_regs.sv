// Register file: configuration, counters and interrupt status. Writes and reads arrive from the SPI
// crossing as one-cycle requests. COEF_DATA goes to the engine's coefficient SRAM and waits for its
// acknowledge, and a COEF_DATA write then steps COEF_ADDR.

module ptx_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [6:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_valid,
  input  logic [6:0]  read_addr,
  output logic [31:0] read_data,

  output logic        enable_a,
  output logic        enable_b,
  output logic        reset_a,
  output logic        reset_b,
  output logic        reset_engine,
  output logic        coef_set,
  output logic [12:0] window,
  output logic [31:0] nco_a,
  output logic [31:0] nco_b,
  output logic [3:0]  cov_shift,
  output logic [3:0]  mean_shift,
  output logic [3:0]  phase_shift,
  output logic [2:0]  hist_gain,
  output logic [2:0]  power_shift,
  output logic [15:0] polarity_window,
  output logic [15:0] trig_threshold,
  output logic [15:0] trig_refractory,
  output logic [15:0] gate_lo,
  output logic [15:0] gate_hi,

  output logic        coef_wr_req,
  output logic [7:0]  coef_wr_addr,
  output logic [31:0] coef_wr_data,
  input  logic        coef_wr_ack,
  output logic        coef_rd_req,
  output logic [7:0]  coef_rd_addr,
  input  logic        coef_rd_ack,
  input  logic [31:0] coef_rd_data,

  input  logic        sample_sent,
  input  logic [15:0] sample_number,
  input  logic [15:0] sample_cycles,
  input  logic        event_trigger,
  input  logic        event_saturation,
  input  logic        event_overrun,
  input  logic        event_slip_a,
  input  logic        event_slip_b,
  input  logic        event_overflow_a,
  input  logic        event_overflow_b,
  output logic        irq_n
);

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CONTROL     = 7'h01;
  localparam logic [6:0] ADDR_WINDOW      = 7'h02;
  localparam logic [6:0] ADDR_NCO_A       = 7'h03;
  localparam logic [6:0] ADDR_NCO_B       = 7'h04;
  localparam logic [6:0] ADDR_SHIFTS      = 7'h05;
  localparam logic [6:0] ADDR_POLARITY    = 7'h06;
  localparam logic [6:0] ADDR_TRIGGER     = 7'h07;
  localparam logic [6:0] ADDR_GATE        = 7'h08;
  localparam logic [6:0] ADDR_COEF_ADDR   = 7'h09;
  localparam logic [6:0] ADDR_COEF_DATA   = 7'h0A;
  localparam logic [6:0] ADDR_IRQ_ENABLE  = 7'h0B;
  localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h0C;
  localparam logic [6:0] ADDR_SNAPSHOT    = 7'h0D;
  localparam logic [6:0] ADDR_SLIPS       = 7'h0E;
  localparam logic [6:0] ADDR_LAST_CYCLES = 7'h0F;

  localparam logic [31:0] CHIP_ID = 32'h5054_5801;
  localparam logic [12:0] WINDOW_MIN = (LANES == 3) ? 13'd96 : 13'd64;
  localparam logic [12:0] WINDOW_MAX = 13'd4096;

  // Configuration
  logic [7:0] coef_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_a <= 1'b0;
      enable_b <= 1'b0;
      reset_a <= 1'b0;
      reset_b <= 1'b0;
      reset_engine <= 1'b0;
      coef_set <= 1'b0;
      window <= WINDOW_MIN;
      nco_a <= '0;
      nco_b <= '0;
      cov_shift <= 4'd8;
      mean_shift <= 4'd4;
      phase_shift <= 4'd8;
      hist_gain <= 3'd0;
      power_shift <= 3'd4;
      polarity_window <= 16'd64;
      trig_threshold <= 16'h0800;
      trig_refractory <= 16'd4;
      gate_lo <= 16'h8001;
      gate_hi <= 16'h7FFF;
    end else begin
      if (write_valid && write_addr == ADDR_CONTROL) begin
        enable_a <= write_data[0];
        enable_b <= write_data[1];
        reset_a <= write_data[4];
        reset_b <= write_data[5];
        reset_engine <= write_data[6];
        coef_set <= write_data[8];
      end
      if (write_valid && write_addr == ADDR_WINDOW) begin
        if (write_data[12:0] < WINDOW_MIN) begin
          window <= WINDOW_MIN;
        end else if (write_data[12:0] > WINDOW_MAX) begin
          window <= WINDOW_MAX;
        end else begin
          window <= write_data[12:0];
        end
      end
      if (write_valid && write_addr == ADDR_NCO_A) begin
        nco_a <= write_data;
      end
      if (write_valid && write_addr == ADDR_NCO_B) begin
        nco_b <= write_data;
      end
      if (write_valid && write_addr == ADDR_SHIFTS) begin
        cov_shift <= write_data[3:0];
        mean_shift <= write_data[7:4];
        phase_shift <= write_data[11:8];
        hist_gain <= (write_data[14:12] > 3'd4) ? 3'd4 : write_data[14:12];
        power_shift <= write_data[18:16];
      end
      if (write_valid && write_addr == ADDR_POLARITY) begin
        polarity_window <= write_data[15:0];
      end
      if (write_valid && write_addr == ADDR_TRIGGER) begin
        trig_threshold <= write_data[15:0];
        trig_refractory <= write_data[31:16];
      end
      if (write_valid && write_addr == ADDR_GATE) begin
        gate_lo <= write_data[15:0];
        gate_hi <= write_data[31:16];
      end
    end
  end

  // Coefficient access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_addr <= '0;
      coef_wr_req <= 1'b0;
      coef_wr_data <= '0;
      coef_rd_req <= 1'b0;
    end else begin
      if (write_valid && write_addr == ADDR_COEF_ADDR) begin
        coef_addr <= write_data[7:0];
      end else if (coef_wr_ack) begin
        coef_addr <= coef_addr + 8'd1;
      end
      if (write_valid && write_addr == ADDR_COEF_DATA) begin
        coef_wr_req <= 1'b1;
        coef_wr_data <= write_data;
      end else if (coef_wr_ack) begin
        coef_wr_req <= 1'b0;
      end
      if (read_valid && read_addr == ADDR_COEF_DATA) begin
        coef_rd_req <= 1'b1;
      end else if (coef_rd_ack) begin
        coef_rd_req <= 1'b0;
      end
    end
  end

  assign coef_wr_addr = coef_addr;
  assign coef_rd_addr = coef_addr;

  // Status and counters
  logic [5:0]  irq_enable;
  logic [5:0]  irq_status;
  logic [5:0]  irq_events;
  logic [5:0]  irq_clear;
  logic [15:0] last_number;
  logic [15:0] overruns;
  logic [15:0] slips_a;
  logic [15:0] slips_b;
  logic [15:0] last_cycles;

  assign irq_events = {event_saturation, event_overflow_a || event_overflow_b,
                       event_slip_a || event_slip_b, event_overrun, event_trigger, sample_sent};
  assign irq_clear = (write_valid && write_addr == ADDR_IRQ_STATUS) ? write_data[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      irq_status <= '0;
      irq_n <= 1'b1;
      last_number <= '0;
      overruns <= '0;
      slips_a <= '0;
      slips_b <= '0;
      last_cycles <= '0;
    end else begin
      if (write_valid && write_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= write_data[5:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_n <= ~|(irq_status & irq_enable);
      if (sample_sent) begin
        last_number <= sample_number;
        last_cycles <= sample_cycles;
      end
      if (event_overrun && overruns != 16'hFFFF) begin
        overruns <= overruns + 16'd1;
      end
      if (event_slip_a && slips_a != 16'hFFFF) begin
        slips_a <= slips_a + 16'd1;
      end
      if (event_slip_b && slips_b != 16'hFFFF) begin
        slips_b <= slips_b + 16'd1;
      end
    end
  end

  // Read mux
  logic [31:0] read_word;

  always_comb begin
    case (read_addr)
      ADDR_ID:          read_word = CHIP_ID;
      ADDR_CONTROL:     read_word = {23'd0, coef_set, 1'b0, reset_engine, reset_b, reset_a,
                                     2'd0, enable_b, enable_a};
      ADDR_WINDOW:      read_word = {19'd0, window};
      ADDR_NCO_A:       read_word = nco_a;
      ADDR_NCO_B:       read_word = nco_b;
      ADDR_SHIFTS:      read_word = {13'd0, power_shift, 1'b0, hist_gain, phase_shift, mean_shift,
                                     cov_shift};
      ADDR_POLARITY:    read_word = {16'd0, polarity_window};
      ADDR_TRIGGER:     read_word = {trig_refractory, trig_threshold};
      ADDR_GATE:        read_word = {gate_hi, gate_lo};
      ADDR_COEF_ADDR:   read_word = {24'd0, coef_addr};
      ADDR_IRQ_ENABLE:  read_word = {26'd0, irq_enable};
      ADDR_IRQ_STATUS:  read_word = {26'd0, irq_status};
      ADDR_SNAPSHOT:    read_word = {overruns, last_number};
      ADDR_SLIPS:       read_word = {slips_b, slips_a};
      ADDR_LAST_CYCLES: read_word = {16'd0, last_cycles};
      default:          read_word = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (coef_rd_req && coef_rd_ack) begin
      read_data <= coef_rd_data;
    end else if (read_valid) begin
      read_data <= read_word;
    end
  end

endmodule

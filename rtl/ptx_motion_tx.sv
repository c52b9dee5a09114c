// Motion port transmitter. mo_clk is core_clk divided by two on a falling-edge flop, and every output
// register is enabled on the rising core_clk edge that falls half way through mo_clk's high phase,
// which puts the data change a cycle and a half ahead of the capturing mo_clk edge. A sample is sent
// as eight bytes, most significant first, with the trigger and gate taken from its status bits.
// Only rst_n clears the port asynchronously. An engine reset clears it on the launch edge, so the
// receiver never sees a change off that phase, and a sample counts once its last byte is launched.

module ptx_motion_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_clear,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [63:0] sample_bytes,
  input  logic        snap_close,
  output logic        tx_busy,

  output logic        mo_clk,
  output logic        mo_valid,
  output logic [7:0]  mo_data,
  output logic        mo_cardiac_trig,
  output logic        mo_resp_gate,

  output logic        sample_sent,
  output logic [15:0] sample_number,
  output logic [15:0] sample_cycles
);

  // Forwarded clock
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mo_clk <= 1'b0;
    end else begin
      mo_clk <= ~mo_clk;
    end
  end

  // Launch phase
  // A rising-edge copy of the divider gives the enables a full cycle instead of the half cycle from
  // the falling-edge flop. Both leave reset on the same release of rst_n, so the copy is high
  // in exactly the cycles that end half way through mo_clk's high phase.
  logic launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= 1'b1;
    end else begin
      launch <= !launch;
    end
  end

  // Sample buffer
  logic [63:0] buffer;
  logic [3:0]  remaining;
  logic        load;
  logic        shift;
  logic        buffer_clk;

  assign load = sample_valid && !tx_busy;
  assign shift = launch && (remaining != 4'd0);
  assign tx_busy = (remaining != 4'd0) || mo_valid;

  ptx_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (load || shift),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (load) begin
      buffer <= sample_bytes;
    end else begin
      buffer <= {buffer[55:0], 8'd0};
    end
  end

  // Port registers
  logic trigger_bit;
  logic gate_bit;
  logic port_clear;

  assign port_clear = launch && engine_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      trigger_bit <= 1'b0;
      gate_bit <= 1'b0;
      sample_number <= '0;
      mo_valid <= 1'b0;
      mo_data <= '0;
      mo_cardiac_trig <= 1'b0;
      mo_resp_gate <= 1'b0;
      sample_sent <= 1'b0;
    end else if (port_clear) begin
      remaining <= '0;
      trigger_bit <= 1'b0;
      gate_bit <= 1'b0;
      sample_number <= '0;
      mo_valid <= 1'b0;
      mo_data <= '0;
      mo_cardiac_trig <= 1'b0;
      mo_resp_gate <= 1'b0;
      sample_sent <= 1'b0;
    end else begin
      sample_sent <= shift && (remaining == 4'd1);
      if (load) begin
        remaining <= 4'd8;
        trigger_bit <= sample_bytes[10];
        gate_bit <= sample_bytes[9];
        sample_number <= sample_bytes[63:48];
      end
      if (shift) begin
        remaining <= remaining - 4'd1;
        mo_valid <= 1'b1;
        mo_data <= buffer[63:56];
        mo_cardiac_trig <= trigger_bit;
        if (remaining == 4'd8) begin
          mo_resp_gate <= gate_bit;
        end
      end else if (launch && mo_valid) begin
        mo_valid <= 1'b0;
        mo_data <= '0;
        mo_cardiac_trig <= 1'b0;
      end
    end
  end

  // Close-to-last-byte count
  // sample_cycles is taken with the last byte's launch and kept through an engine reset, since the
  // register file takes it with sample_sent in the next cycle.
  logic        counting;
  logic [15:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycle_count <= '0;
      sample_cycles <= '0;
    end else if (engine_clear) begin
      counting <= 1'b0;
      cycle_count <= '0;
    end else begin
      if (snap_close) begin
        counting <= 1'b1;
        cycle_count <= '0;
      end else if (counting && cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (shift && remaining == 4'd1 && counting) begin
        counting <= snap_close;
        sample_cycles <= cycle_count;
      end
    end
  end

endmodule

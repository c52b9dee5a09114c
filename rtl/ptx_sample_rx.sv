// Sample port receiver: captures a port's bytes on its own clock, builds one word per coil and
// writes it into the port's FIFO. A frame restarts at every byte with frame high, and bytes before
// the first frame are ignored. A word that finds the FIFO full is dropped, and the drop is passed to
// core_clk as a toggle so the core sees every overflow however short.

module ptx_sample_rx (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        frame,
  input  logic [7:0]  data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        chip_rst_n,
  input  logic        core_clear,
  input  logic        scan_en,
  input  logic        word_read,
  output logic        word_empty,
  output logic        word_start,
  output logic [3:0]  word_coil,
  output logic [15:0] word_i,
  output logic [15:0] word_q,
  output logic        overflow
);

  // Capture at the pads
  logic       frame_q;
  logic [7:0] data_q;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      frame_q <= 1'b0;
      data_q <= '0;
    end else begin
      frame_q <= frame;
      data_q <= data;
    end
  end

  // Deframe
  logic        in_frame;
  logic [5:0]  byte_count;
  logic [23:0] partial;
  logic [5:0]  byte_index;
  logic        byte_valid;

  assign byte_index = frame_q ? 6'd0 : byte_count;
  assign byte_valid = frame_q || in_frame;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      in_frame <= 1'b0;
      byte_count <= '0;
      partial <= '0;
    end else begin
      if (byte_valid) begin
        in_frame <= (byte_index != 6'd63);
        byte_count <= byte_index + 6'd1;
        partial <= {partial[15:0], data_q};
      end
    end
  end

  // FIFO write
  logic        word_write;
  logic [36:0] write_word;
  logic        fifo_full;

  assign word_write = byte_valid && (byte_index[1:0] == 2'd3);
  assign write_word = {byte_index[5:2] == 4'd0, byte_index[5:2], partial, data_q};

  ptx_fifo #(.WIDTH(37)) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (port_clk),
    .write_rst_n (port_rst_n),
    .write       (word_write),
    .write_data  (write_word),
    .full        (fifo_full),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read        (word_read),
    .read_data   ({word_start, word_coil, word_i, word_q}),
    .empty       (word_empty)
  );

  // Overflow report
  logic overflow_toggle;
  logic overflow_synced;
  logic overflow_seen;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (word_write && fifo_full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  ptx_sync u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  // The register file runs on through a port reset, so the report is cleared synchronously
  always_ff @(posedge core_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else if (core_clear) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_synced;
      overflow <= overflow_synced ^ overflow_seen;
    end
  end

endmodule

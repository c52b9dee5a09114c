// SPI slave in mode 0 and its crossing to core_clk. The command byte, the read turnaround and the
// data bits are counted on spi_sclk. A finished write flips a toggle that the core synchronizes, and
// the word is held until the next write, so spi_cs_n may rise before the core has taken it. A read
// flips its own toggle at the last command bit, the core fetches the register during the
// turnaround byte, and the shifter loads the result at the last turnaround bit. After rst_n the
// shifter stays in reset until the core has seen spi_cs_n high, so a transfer that was already
// running when rst_n rose is ignored to its end.

module ptx_spi (
  input  logic        spi_sclk,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        shift_rst_n,
  input  logic        hold_rst_n,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cs_n,
  output logic        armed,
  output logic        write_valid,
  output logic [6:0]  write_addr,
  output logic [31:0] write_data,
  output logic        read_valid,
  output logic [6:0]  read_addr,
  input  logic [31:0] read_data
);

  // There is no free-running clock in this domain to release a reset synchronizer, so the resets
  // act directly. The shifter leaves reset only when spi_cs_n falls with the slave armed, and
  // spi_sclk is low then. rst_n may rise within a transfer, but the held words then see no request.

  // Shifter, cleared while spi_cs_n is high
  logic [5:0]  bit_count;
  logic [31:0] shift;
  logic        command_read;
  logic [6:0]  command_addr;

  always_ff @(posedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count <= '0;
      shift <= '0;
      command_read <= 1'b0;
      command_addr <= '0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd7) begin
        command_read <= shift[6];
        command_addr <= {shift[5:0], spi_mosi};
      end
      if (bit_count == 6'd15 && command_read) begin
        shift <= read_data;
      end else begin
        shift <= {shift[30:0], spi_mosi};
      end
    end
  end

  // Held request words, cleared by rst_n only
  logic        write_toggle;
  logic [6:0]  write_addr_held;
  logic [31:0] write_data_held;
  logic        read_toggle;
  logic [6:0]  read_addr_held;

  always_ff @(posedge spi_sclk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      write_toggle <= 1'b0;
      write_addr_held <= '0;
      write_data_held <= '0;
      read_toggle <= 1'b0;
      read_addr_held <= '0;
    end else begin
      if (bit_count == 6'd7 && shift[6]) begin
        read_toggle <= ~read_toggle;
        read_addr_held <= {shift[5:0], spi_mosi};
      end
      if (bit_count == 6'd39 && !command_read) begin
        write_toggle <= ~write_toggle;
        write_addr_held <= command_addr;
        write_data_held <= {shift[30:0], spi_mosi};
      end
    end
  end

  // Read data out on the falling edge
  always_ff @(negedge spi_sclk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= command_read && bit_count >= 6'd16 && bit_count < 6'd48 && shift[31];
    end
  end

  // Armed once spi_cs_n has been high since rst_n
  logic cs_n_synced;

  ptx_sync u_cs_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cs_n),
    .q     (cs_n_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (cs_n_synced) begin
      armed <= 1'b1;
    end
  end

  // Core side
  logic write_synced;
  logic write_seen;
  logic read_synced;
  logic read_seen;

  ptx_sync #(.WIDTH(2)) u_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({write_toggle, read_toggle}),
    .q     ({write_synced, read_synced})
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      read_addr <= '0;
    end else begin
      write_seen <= write_synced;
      read_seen <= read_synced;
      write_valid <= write_synced ^ write_seen;
      read_valid <= read_synced ^ read_seen;
      if (write_synced ^ write_seen) begin
        write_addr <= write_addr_held;
        write_data <= write_data_held;
      end
      if (read_synced ^ read_seen) begin
        read_addr <= read_addr_held;
      end
    end
  end

endmodule

// Coefficient store: 256x32 SRAM shared by the filter broadcast and the SPI coefficient access.
// The coefficients survive an engine reset, and the register file waits on the acks through one, so
// the engine reset clears the controls synchronously and never cuts an SRAM access.

module ptx_coef (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // tap reads from the sequencer, broadcast to the lanes two cycles later
  input  logic        tap_read,
  input  logic [7:0]  tap_addr,
  output logic [31:0] tap_word,

  // register access, request held until its ack
  input  logic        coef_wr_req,
  input  logic [7:0]  coef_wr_addr,
  input  logic [31:0] coef_wr_data,
  output logic        coef_wr_ack,
  input  logic        coef_rd_req,
  input  logic [7:0]  coef_rd_addr,
  output logic        coef_rd_ack,
  output logic [31:0] coef_rd_data
);

  // Request select: tap reads first, then writes, then reads
  logic reg_read_busy;
  logic take_write;
  logic take_read;

  assign take_write = coef_wr_req && !tap_read && !coef_wr_ack;
  assign take_read  = coef_rd_req && !tap_read && !take_write && !reg_read_busy;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic        tap_pending;
  logic        reg_pending;
  logic        tap_returning;
  logic        reg_returning;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable   <= 1'b0;
      sram_write    <= 1'b0;
      sram_addr     <= '0;
      sram_wdata    <= '0;
      tap_pending   <= 1'b0;
      reg_pending   <= 1'b0;
      tap_returning <= 1'b0;
      reg_returning <= 1'b0;
      coef_wr_ack   <= 1'b0;
      coef_rd_ack   <= 1'b0;
    end else if (clear) begin
      sram_enable   <= 1'b0;
      sram_write    <= 1'b0;
      sram_addr     <= '0;
      sram_wdata    <= '0;
      tap_pending   <= 1'b0;
      reg_pending   <= 1'b0;
      tap_returning <= 1'b0;
      reg_returning <= 1'b0;
      coef_wr_ack   <= 1'b0;
      coef_rd_ack   <= 1'b0;
    end else begin
      sram_enable   <= tap_read || take_write || take_read;
      sram_write    <= take_write;
      tap_pending   <= tap_read;
      reg_pending   <= take_read;
      tap_returning <= tap_pending;
      reg_returning <= reg_pending;
      coef_wr_ack   <= take_write;
      coef_rd_ack   <= reg_returning;
      if (tap_read) begin
        sram_addr <= tap_addr;
      end else if (take_write) begin
        sram_addr  <= coef_wr_addr;
        sram_wdata <= coef_wr_data;
      end else if (take_read) begin
        sram_addr <= coef_rd_addr;
      end
    end
  end

  assign reg_read_busy = reg_pending || reg_returning || coef_rd_ack;

  logic [31:0] sram_rdata;

  ptx_sram_1p #(
    .WORDS (256),
    .WIDTH (32)
  ) u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // Read data at the pins. A tap word stays for the two cycles that the lanes use it.
  always_ff @(posedge clk) begin
    if (tap_returning) begin
      tap_word <= sram_rdata;
    end
    if (reg_returning) begin
      coef_rd_data <= sram_rdata;
    end
  end

endmodule

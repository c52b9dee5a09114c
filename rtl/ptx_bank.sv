// Bank: 512x64 SRAM with its request register in front and its read-data register at the pins

module ptx_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [8:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rdata
);

  // Request register, edge 1
  // The bank is written across an engine reset's first cycle, so the reset clears the enables on the
  // clock and never cuts an access at the macro's pins.
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [63:0] sram_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else if (clear) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= req_valid;
      sram_write  <= req_write;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr  <= req_addr;
    sram_wdata <= req_wdata;
  end

  // SRAM, edge 2
  logic [63:0] sram_rdata;

  ptx_sram_1p #(
    .WORDS (512),
    .WIDTH (64)
  ) u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // Read data, edge 3. The SRAM output arrives late in the cycle, so this register takes it
  // directly, with no reset and no enable in front of it.
  always_ff @(posedge clk) begin
    rdata <= sram_rdata;
  end

endmodule

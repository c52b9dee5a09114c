// Eight-entry asynchronous FIFO with Gray-coded pointers

module ptx_fifo #(
  parameter int WIDTH = 37
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [3:0] write_ptr;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_ptr;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;

  wire [DEPTH-1:0][WIDTH-1:0] storage;

  // Write side
  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write && !full) begin
      write_ptr <= write_ptr + 4'd1;
      write_gray <= to_gray(write_ptr + 4'd1);
    end
  end

  // Storage, one gated clock per entry
  logic [DEPTH-1:0] entry_write;

  assign entry_write = (write && !full) ? (DEPTH'(1) << write_ptr[2:0]) : '0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    ptx_clock_gate u_gate (
      .clk     (write_clk),
      .enable  (entry_write[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  ptx_sync #(.WIDTH(4)) u_read_ptr_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Read side
  assign empty = (read_gray == write_gray_synced);
  assign read_data = storage[read_ptr[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read && !empty) begin
      read_ptr <= read_ptr + 4'd1;
      read_gray <= to_gray(read_ptr + 4'd1);
    end
  end

  ptx_sync #(.WIDTH(4)) u_write_ptr_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

endmodule

// Crossbar between the requesters (LANES lanes, the sequencer, the normalizer) and the eight
// banks. Each bank takes the highest-priority request aimed at it, the lanes first, and the
// selected request goes straight to the bank-side register in ptx_bank. A tag per bank follows
// every read through the bank pipeline, so the return register of each requester picks its
// bank's read data on the fourth edge and the requester registers it on the fifth.

module ptx_xbar #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // requesters: lanes 0 to LANES-1, then the sequencer, then the normalizer
  input  logic [LANES+1:0]     req_valid,
  input  logic [LANES+1:0]     req_write,
  input  logic [2:0]           req_bank  [LANES+2],
  input  logic [7:0]           lane_select [LANES],
  input  logic [8:0]           req_addr  [LANES+2],
  input  logic [63:0]          req_wdata [LANES+2],
  output logic [LANES+1:0]     req_ready,
  output logic [LANES+1:0]     rsp_valid,
  output logic [63:0]          rsp_data  [LANES+2],

  // clear pass: every bank writes zero at clear_addr
  input  logic                 clear,
  input  logic [8:0]           clear_addr,

  // banks
  output logic [7:0]           bank_valid,
  output logic [7:0]           bank_write,
  output logic [8:0]           bank_addr  [8],
  output logic [63:0]          bank_wdata [8],
  input  logic [63:0]          bank_rdata [8]
);

  localparam int PORTS = LANES + 2;
  localparam int TAG_BITS = $clog2(PORTS);

  // Request select per bank. The lanes are not ranked among themselves, because the access plan
  // never sends two of them to one bank in a cycle (asserted below). A lane select then depends on
  // that lane's own request only. The lanes register their select already decoded and gated by
  // valid, so a lane hit is a plain flop output in front of the bank register.
  logic [PORTS-1:0] hit   [8];
  logic [PORTS-1:0] grant [8];
  logic [7:0]       lane_any;
  logic [7:0]       bank_read;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < LANES; r++) begin
        hit[b][r] = lane_select[r][b];
      end
      for (int r = LANES; r < PORTS; r++) begin
        hit[b][r] = req_valid[r] && req_bank[r] == 3'(b);
      end
      lane_any[b] = |hit[b][LANES-1:0];
      grant[b] = hit[b];
      grant[b][LANES] = hit[b][LANES] && !lane_any[b];
      grant[b][LANES+1] = hit[b][LANES+1] && !lane_any[b] && !hit[b][LANES];
    end
  end

  // Bank request. The lane buses are merged first and ORed with the sequencer or normalizer bus in
  // the last gate, which is exact because the other bus is zero whenever a lane holds the bank.
  // The clear pass needs no gating of the request buses because nobody requests during it.
  logic [8:0]  lane_addr   [8];
  logic [63:0] lane_wdata  [8];
  logic        lane_write  [8];
  logic [8:0]  other_addr  [8];
  logic [63:0] other_wdata [8];
  logic        other_write [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lane_addr[b]  = '0;
      lane_wdata[b] = '0;
      lane_write[b] = 1'b0;
      for (int r = 0; r < LANES; r++) begin
        lane_addr[b]  = lane_addr[b] | (hit[b][r] ? req_addr[r] : 9'd0);
        lane_wdata[b] = lane_wdata[b] | (hit[b][r] ? req_wdata[r] : 64'd0);
        lane_write[b] = lane_write[b] | (hit[b][r] & req_write[r]);
      end

      if (grant[b][LANES]) begin
        other_addr[b]  = req_addr[LANES];
        other_wdata[b] = req_wdata[LANES];
        other_write[b] = req_write[LANES];
      end else if (grant[b][LANES+1]) begin
        other_addr[b]  = req_addr[LANES+1];
        other_wdata[b] = req_wdata[LANES+1];
        other_write[b] = req_write[LANES+1];
      end else begin
        other_addr[b]  = clear && !lane_any[b] ? clear_addr : 9'd0;
        other_wdata[b] = '0;
        other_write[b] = clear && !lane_any[b];
      end

      bank_valid[b] = clear | (|hit[b]);
      bank_write[b] = lane_write[b] | other_write[b];
      bank_addr[b]  = lane_addr[b] | other_addr[b];
      bank_wdata[b] = lane_wdata[b] | other_wdata[b];
      bank_read[b]  = bank_valid[b] && !bank_write[b];
    end
  end

  // Lanes are always taken because the access plan keeps them apart. The others wait while a
  // requester ahead of them uses the same bank. Ready compares bank numbers directly to keep the
  // path into the requesters short, and it has no clear term because nobody requests during the
  // clear pass (checked below).
  always_comb begin
    req_ready = '1;
    for (int r = LANES; r < PORTS; r++) begin
      for (int q = 0; q < r; q++) begin
        if (req_valid[r] && req_valid[q] && req_bank[q] == req_bank[r]) begin
          req_ready[r] = 1'b0;
        end
      end
    end
  end

  // Read tags, edges 1 to 3
  logic [TAG_BITS-1:0] grant_index [8];
  logic [7:0]          tag_valid   [1:3];
  logic [TAG_BITS-1:0] tag_index   [1:3][8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      grant_index[b] = '0;
      for (int r = 0; r < PORTS; r++) begin
        if (grant[b][r]) begin
          grant_index[b] = TAG_BITS'(r);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        tag_valid[s] <= '0;
      end
    end else begin
      tag_valid[1] <= bank_read;
      tag_valid[2] <= tag_valid[1];
      tag_valid[3] <= tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    tag_index[1] <= grant_index;
    tag_index[2] <= tag_index[1];
    tag_index[3] <= tag_index[2];
  end

  // Return register, edge 4: 8-to-1 by bank for each requester
  logic [7:0]       return_select [PORTS];
  logic [PORTS-1:0] next_rsp_valid;
  logic [63:0]      next_rsp_data [PORTS];

  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      next_rsp_data[r] = '0;
      for (int b = 0; b < 8; b++) begin
        return_select[r][b] = tag_valid[3][b] && tag_index[3][b] == TAG_BITS'(r);
        next_rsp_data[r] = next_rsp_data[r] | (return_select[r][b] ? bank_rdata[b] : 64'd0);
      end
      next_rsp_valid[r] = |return_select[r];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= next_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= next_rsp_data;
  end

  // Checks: lane conflicts, and every read back to its requester on the fifth edge
  logic [3:0]       lane_hits [8];
  logic [PORTS-1:0] taken_read;
  logic [PORTS-1:0] expect_read [1:4];
  logic [2:0]       expect_bank [1:4][PORTS];
  logic [2:0]       return_bank [PORTS];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lane_hits[b] = '0;
      for (int r = 0; r < LANES; r++) begin
        lane_hits[b] = lane_hits[b] + 4'(hit[b][r]);
      end
    end
    for (int r = 0; r < PORTS; r++) begin
      taken_read[r] = req_valid[r] && req_ready[r] && !req_write[r];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        expect_read[s] <= '0;
      end
    end else begin
      expect_read[1] <= taken_read;
      expect_read[2] <= expect_read[1];
      expect_read[3] <= expect_read[2];
      expect_read[4] <= expect_read[3];
    end
  end

  always_ff @(posedge clk) begin
    expect_bank[1] <= req_bank;
    expect_bank[2] <= expect_bank[1];
    expect_bank[3] <= expect_bank[2];
    expect_bank[4] <= expect_bank[3];
    for (int r = 0; r < PORTS; r++) begin
      return_bank[r] <= '0;
      for (int b = 0; b < 8; b++) begin
        if (return_select[r][b]) begin
          return_bank[r] <= 3'(b);
        end
      end
    end
  end

  logic check_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_enable <= 1'b0;
    end else begin
      check_enable <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(clear && |req_valid)) else $error("ptx_xbar: bank request during the clear pass");
      for (int r = 0; r < LANES; r++) begin
        assert (lane_select[r] == (req_valid[r] ? 8'(1) << req_bank[r] : 8'd0))
          else $error("ptx_xbar: lane %0d select does not match its bank number", r);
      end
      for (int b = 0; b < 8; b++) begin
        assert (lane_hits[b] <= 4'd1)
          else $error("ptx_xbar: %0d lane requests to bank %0d in one cycle", lane_hits[b], b);
      end
      for (int r = 0; r < PORTS; r++) begin
        assert (rsp_valid[r] == expect_read[4][r])
          else $error("ptx_xbar: requester %0d read return not on the fifth edge", r);
        assert (!rsp_valid[r] || return_bank[r] == expect_bank[4][r])
          else $error("ptx_xbar: requester %0d read returned from the wrong bank", r);
      end
    end
  end

endmodule

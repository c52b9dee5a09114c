// Integrate-and-dump accumulators in the two-port SRAM, read on port A and written on port B two
// cycles later. Each port keeps its own frame counter and half select, and swaps halves at the end of
// its Nth frame. The port that starts a window first takes N from WINDOW and the other port follows
// it. A coil's first sample in a window is written and later ones are added. A snapshot closes when
// every aligned port has swapped, and the close is passed to the engine once the last write of the
// closed halves has left the pipeline, or counted as an overrun if the engine is still busy. The
// engine then reads the closed halves through the read slots that the updates leave free.
// Only rst_n clears these registers asynchronously. The engine and port resets clear them
// synchronously, since their outputs feed the mixer, the register file and the motion port, which
// keep running through those resets.

module ptx_accum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               engine_clear,
  input  logic               clear_a,
  input  logic               clear_b,
  input  logic               enable_a,
  input  logic               enable_b,
  input  logic [12:0]        window,

  input  logic               mix_valid,
  input  logic               mix_port,
  input  logic [3:0]         mix_coil,
  input  logic               mix_iq,
  input  logic               mix_start,
  input  logic               mix_last,
  input  logic signed [19:0] mix_value,

  input  logic               engine_busy,
  output logic               snap_close,
  output logic [15:0]        snap_number,
  output logic [12:0]        snap_window,
  output logic               snap_valid_a,
  output logic               snap_valid_b,
  output logic               snap_overrun,
  output logic               snap_slip,

  input  logic               acc_rd_req,
  input  logic [6:0]         acc_rd_addr,
  output logic               acc_rd_grant,
  output logic               acc_rd_valid,
  output logic [31:0]        acc_rd_data,

  output logic               slip_a,
  output logic               slip_b,
  output logic               overrun
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] ARMED   = 2'd2;
  localparam logic [1:0] ALIGNED = 2'd3;

  // Per-port state
  logic [1:0][1:0]  state;
  logic [1:0]       frame_open;
  logic [1:0][15:0] written;
  logic [1:0]       whole;
  logic [1:0][12:0] frame_index;
  logic [1:0][12:0] window_len;
  logic [1:0]       half;
  logic [1:0]       swapped;
  logic [1:0][1:0]  lead;
  logic [1:0]       alone;
  logic [1:0]       joining;
  logic [1:0][7:0]  quiet;

  logic [1:0][1:0]  state_next;
  logic [1:0]       frame_open_next;
  logic [1:0][15:0] written_next;
  logic [1:0]       whole_next;
  logic [1:0][12:0] frame_index_next;
  logic [1:0][12:0] window_len_next;
  logic [1:0]       half_next;
  logic [1:0]       swapped_next;
  logic [1:0][1:0]  lead_next;
  logic [1:0]       alone_next;
  logic [1:0]       joining_next;
  logic [1:0][7:0]  quiet_next;

  logic [1:0] port_enable;
  logic [1:0] port_clear;

  assign port_enable = {enable_b, enable_a};
  assign port_clear = {clear_b, clear_a};

  // Frame events
  logic [1:0]       start_event;
  logic [1:0]       last_event;
  logic [1:0]       frame_end;
  logic [1:0]       swap;
  logic [1:0][12:0] index_after;
  logic [1:0]       half_after;
  logic [1:0]       accept;
  logic [1:0]       dropped;
  logic [1:0]       aligned;
  logic [1:0]       arm_point;
  logic [1:0]       stopped;
  logic [1:0][15:0] written_after;
  logic [1:0]       window_whole;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      aligned[p] = (state[p] == ALIGNED);
      start_event[p] = mix_valid && mix_start && (mix_port == p[0]);
      last_event[p] = mix_valid && mix_last && (mix_port == p[0]);

      // A start that finds its frame still open ends that frame first (the frame was cut)
      frame_end[p] = frame_open[p] && (last_event[p] || start_event[p]);
      swap[p] = frame_end[p] && (frame_index[p] == window_len[p] - 13'd1);
      if (swap[p]) begin
        index_after[p] = '0;
      end else if (frame_end[p]) begin
        index_after[p] = frame_index[p] + 13'd1;
      end else begin
        index_after[p] = frame_index[p];
      end
      half_after[p] = half[p] ^ swap[p];

      // The Q pass of a coil marks it written. A start carries an I pass, so the closing window's
      // mask is complete in the cycle of the swap.
      written_after[p] = written[p];
      if (mix_valid && mix_port == p[0] && mix_iq && frame_open[p]) begin
        written_after[p][mix_coil] = 1'b1;
      end
      window_whole[p] = &written_after[p];

      // Coil 8 of the last frame of a window, half a frame before the swap
      arm_point[p] = mix_valid && (mix_port == p[0]) && !mix_iq && (mix_coil == 4'd8)
                  && frame_open[p] && (frame_index[p] == window_len[p] - 13'd1);
    end

    // Slip rule, and the first frame of an armed port. A port armed at coil 8 joins with whatever
    // frame comes next, and the slip rule then drops the other port's frames until the counts meet.
    for (int p = 0; p < 2; p++) begin
      accept[p] = 1'b0;
      dropped[p] = 1'b0;
      if (start_event[p] && aligned[p]) begin
        if (aligned[1-p] && lead[p] > lead[1-p]) begin
          dropped[p] = 1'b1;
        end else begin
          accept[p] = 1'b1;
        end
      end
      if (start_event[p] && state[p] == ARMED) begin
        accept[p] = joining[p] || !(aligned[1-p] && lead[1-p] > 2'd1);
      end

      // A frame dropped by the slip rule still shows that the link runs
      stopped[p] = (aligned[p] || joining[p]) && !start_event[p] && (quiet[p] == 8'hFF);
    end
  end

  // Next state
  logic [1:0] release_wait;
  logic [1:0] realign;
  logic both_swapped;
  logic any_swapped;
  logic close_event;
  logic [1:0] swapped_now;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      // Arm the waiting port half a frame before the aligned port swaps. Its next frame then starts
      // within 320 ns of the new window, whichever port the mixer serves first.
      release_wait[p] = (state[p] == WAITING) && aligned[1-p] && arm_point[1-p];
      realign[p] = aligned[p] && swap[1-p] && swapped[1-p] && !swapped[p];

      state_next[p] = state[p];
      if (!port_enable[p]) begin
        state_next[p] = IDLE;
      end else begin
        case (state[p])
          IDLE: state_next[p] = aligned[1-p] ? WAITING : ARMED;
          WAITING: begin
            if (!aligned[1-p] || release_wait[p]) begin
              state_next[p] = ARMED;
            end
          end
          ARMED: begin
            if (start_event[p]) begin
              state_next[p] = accept[p] ? ALIGNED : WAITING;
            end else if (stopped[p]) begin
              state_next[p] = IDLE;
            end
          end
          default: begin
            if (realign[p]) begin
              state_next[p] = WAITING;
            end else if (stopped[p]) begin
              state_next[p] = IDLE;
            end
          end
        endcase
      end
    end

    for (int p = 0; p < 2; p++) begin
      swapped_now[p] = swapped[p] || swap[p];
    end
    // A port that joins during the other port's last frame has no part in that window
    any_swapped = swapped_now[0] || swapped_now[1];
    both_swapped = (swapped_now[0] || state_next[0] != ALIGNED || alone[1])
                && (swapped_now[1] || state_next[1] != ALIGNED || alone[0]);
    close_event = any_swapped && both_swapped;

    for (int p = 0; p < 2; p++) begin
      if (state_next[p] == ALIGNED) begin
        frame_open_next[p] = accept[p]
                               || (frame_open[p] && !last_event[p] && !start_event[p]);
        frame_index_next[p] = index_after[p];
        swapped_next[p] = swapped_now[p] && !close_event;
      end else begin
        frame_open_next[p] = 1'b0;
        frame_index_next[p] = '0;
        swapped_next[p] = 1'b0;
      end
      half_next[p] = half_after[p];

      // A port that starts its window after the other port has started the same one takes its N
      if (accept[p] && index_after[p] == '0) begin
        if (aligned[1-p] && lead[1-p] > lead[p]) begin
          window_len_next[p] = window_len[1-p];
        end else begin
          window_len_next[p] = window;
        end
      end else begin
        window_len_next[p] = window_len[p];
      end

      // Coils written in this window. A cut frame leaves its dropped coils unwritten, so their
      // first sample in a later frame is written, and a window that misses a coil is not valid.
      if (accept[p] && index_after[p] == '0) begin
        written_next[p] = '0;
      end else begin
        written_next[p] = written_after[p];
      end
      whole_next[p] = swap[p] ? window_whole[p] : whole[p];

      alone_next[p] = (state_next[p] == ALIGNED)
                   && (release_wait[1-p] || (alone[p] && !swap[p]));
    end

    for (int p = 0; p < 2; p++) begin
      joining_next[p] = (state_next[p] == ARMED) && (state_next[1-p] == ALIGNED)
                     && (release_wait[p] || joining[p]);

      // Frame-start watchdog, also run for a port armed at coil 8
      if ((state_next[p] != ALIGNED && !joining_next[p]) || start_event[p]) begin
        quiet_next[p] = '0;
      end else begin
        quiet_next[p] = quiet[p] + 8'd1;
      end
    end

    // Frames started since the ports were last in step, kept small by taking the common part off.
    // Arming a waiting port makes a new common point, since it joins with the count that the aligned
    // port will have at the start of its next window.
    for (int p = 0; p < 2; p++) begin
      if (state_next[p] != ALIGNED || release_wait[1-p]) begin
        lead_next[p] = '0;
      end else if (accept[p] && lead[p] != 2'd3) begin
        lead_next[p] = lead[p] + 2'd1;
      end else begin
        lead_next[p] = lead[p];
      end
    end
    if (lead_next[0] != '0 && lead_next[1] != '0) begin
      lead_next[0] = lead_next[0] - 2'd1;
      lead_next[1] = lead_next[1] - 2'd1;
    end
  end

  // Port state
  for (genvar p = 0; p < 2; p++) begin : g_port
    // Synthesis keeps the two-bit state code (fsm_encoding "none") instead of recoding it, so that
    // every port-state register keeps its RTL name for the sign-off's register-by-register
    // comparison of the netlist with the RTL (its rtl check).
    (* fsm_encoding = "none" *) logic [1:0] state_held;
    logic frame_open_held;
    logic [15:0] written_held;
    logic whole_held;
    logic [12:0] frame_index_held;
    logic [12:0] window_len_held;
    logic half_held;
    logic swapped_held;
    logic [1:0] lead_held;
    logic alone_held;
    logic joining_held;
    logic [7:0] quiet_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_held <= IDLE;
        frame_open_held <= 1'b0;
        written_held <= '0;
        whole_held <= 1'b0;
        frame_index_held <= '0;
        window_len_held <= 13'd64;
        half_held <= 1'b0;
        swapped_held <= 1'b0;
        lead_held <= '0;
        alone_held <= 1'b0;
        joining_held <= 1'b0;
        quiet_held <= '0;
      end else if (port_clear[p]) begin
        state_held <= IDLE;
        frame_open_held <= 1'b0;
        written_held <= '0;
        whole_held <= 1'b0;
        frame_index_held <= '0;
        window_len_held <= 13'd64;
        half_held <= 1'b0;
        swapped_held <= 1'b0;
        lead_held <= '0;
        alone_held <= 1'b0;
        joining_held <= 1'b0;
        quiet_held <= '0;
      end else begin
        state_held <= state_next[p];
        frame_open_held <= frame_open_next[p];
        written_held <= written_next[p];
        whole_held <= whole_next[p];
        frame_index_held <= frame_index_next[p];
        window_len_held <= window_len_next[p];
        half_held <= half_next[p];
        swapped_held <= swapped_next[p];
        lead_held <= lead_next[p];
        alone_held <= alone_next[p];
        joining_held <= joining_next[p];
        quiet_held <= quiet_next[p];
      end
    end

    assign state[p] = state_held;
    assign frame_open[p] = frame_open_held;
    assign written[p] = written_held;
    assign whole[p] = whole_held;
    assign frame_index[p] = frame_index_held;
    assign window_len[p] = window_len_held;
    assign half[p] = half_held;
    assign swapped[p] = swapped_held;
    assign lead[p] = lead_held;
    assign alone[p] = alone_held;
    assign joining[p] = joining_held;
    assign quiet[p] = quiet_held;
  end

  // Update pipeline: issue, SRAM read, read data, add and write
  logic               use_product;
  logic               use_first;
  logic               use_half;
  logic               issue_valid;
  logic               issue_first;
  logic [7:0]         issue_addr;
  logic signed [19:0] issue_value;
  logic               read_valid;
  logic               read_first;
  logic [7:0]         read_addr;
  logic signed [19:0] read_value;
  logic               add_valid;
  logic               add_first;
  logic [7:0]         add_addr;
  logic signed [19:0] add_value;
  logic [31:0]        sram_rdata;
  logic [31:0]        sram_rdata_q;

  always_comb begin
    if (mix_start) begin
      use_product = accept[mix_port];
      use_first = (index_after[mix_port] == '0) || !written[mix_port][mix_coil];
      use_half = half_after[mix_port];
    end else begin
      use_product = frame_open[mix_port];
      use_first = !written[mix_port][mix_coil];
      use_half = half[mix_port];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      add_valid <= 1'b0;
    end else if (engine_clear) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      issue_valid <= mix_valid && use_product;
      read_valid <= issue_valid;
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= use_first;
    issue_addr <= {1'b0, use_half, mix_port, mix_coil, mix_iq};
    issue_value <= mix_value;
    read_first <= issue_first;
    read_addr <= issue_addr;
    read_value <= issue_value;
    add_first <= read_first;
    add_addr <= read_addr;
    add_value <= read_value;
  end

  // Snapshot reads take the cycles in which no update reads; a first-frame update needs no read
  logic       update_read;
  logic [1:0] snapshot_half;
  logic       grant_pipe;

  assign update_read = issue_valid && !issue_first;
  assign acc_rd_grant = acc_rd_req && !update_read;

  // The engine's read request is cleared asynchronously by its reset, so the engine clear masks it
  // at the macro's pins
  logic       snapshot_read;
  logic [5:0] snapshot_addr;

  assign snapshot_read = acc_rd_req && !engine_clear;
  assign snapshot_addr = acc_rd_addr[5:0] & {6{!engine_clear}};

  // Bit 6 of the engine's address is zero by the interface
  logic unused_address_bit;
  assign unused_address_bit = acc_rd_addr[6];

  ptx_sram_2p u_sram (
    .clk          (clk),
    .read_enable  (update_read || snapshot_read),
    .read_addr    (update_read ? issue_addr
                               : {1'b0, snapshot_half[snapshot_addr[5]], snapshot_addr}),
    .rdata        (sram_rdata),
    .write_enable (add_valid),
    .write_addr   (add_addr),
    .wdata        (add_first ? 32'(add_value) : sram_rdata_q + 32'(add_value))
  );

  // Registered against the SRAM output pins, since the macro leaves little of the cycle
  always_ff @(posedge clk) begin
    sram_rdata_q <= sram_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_pipe <= 1'b0;
      acc_rd_valid <= 1'b0;
    end else if (engine_clear) begin
      grant_pipe <= 1'b0;
      acc_rd_valid <= 1'b0;
    end else begin
      grant_pipe <= acc_rd_grant;
      acc_rd_valid <= grant_pipe;
    end
  end

  assign acc_rd_data = sram_rdata_q;

  // Close capture
  // The close waits three cycles, until the last write of the closed halves is in the SRAM.
  logic [12:0] last_swap_len;
  logic [2:0]  close_pipe;
  logic        pending_valid_a;
  logic        pending_valid_b;
  logic [1:0]       pending_half;
  logic [12:0] pending_window;
  logic [15:0] close_count;
  logic        slip_seen;
  logic        overrun_seen;
  logic        close_accept;
  logic        close_skip;
  logic        any_slip;

  assign close_accept = close_pipe[2] && !engine_busy;
  assign close_skip = close_pipe[2] && engine_busy;
  assign any_slip = dropped[0] || dropped[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_swap_len <= '0;
      close_pipe <= '0;
      pending_valid_a <= 1'b0;
      pending_valid_b <= 1'b0;
      pending_half <= '0;
      pending_window <= '0;
    end else if (engine_clear) begin
      last_swap_len <= '0;
      close_pipe <= '0;
      pending_valid_a <= 1'b0;
      pending_valid_b <= 1'b0;
      pending_half <= '0;
      pending_window <= '0;
    end else begin
      if (swap[0] || swap[1]) begin
        last_swap_len <= swap[1] ? window_len[1] : window_len[0];
      end
      close_pipe <= {close_pipe[1:0], close_event};
      if (close_event) begin
        pending_valid_a <= swapped_now[0] && whole_next[0];
        pending_valid_b <= swapped_now[1] && whole_next[1];
        pending_half <= {~half_after[1], ~half_after[0]};
        if (swap[0] || swap[1]) begin
          pending_window <= swap[1] ? window_len[1] : window_len[0];
        end else begin
          pending_window <= last_swap_len;
        end
      end
    end
  end

  // Hand-off or skip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_count <= '0;
      slip_seen <= 1'b0;
      overrun_seen <= 1'b0;
      snap_close <= 1'b0;
      snap_number <= '0;
      snap_window <= '0;
      snap_valid_a <= 1'b0;
      snap_valid_b <= 1'b0;
      snap_overrun <= 1'b0;
      snap_slip <= 1'b0;
      snapshot_half <= '0;
      overrun <= 1'b0;
      slip_a <= 1'b0;
      slip_b <= 1'b0;
    end else if (engine_clear) begin
      close_count <= '0;
      slip_seen <= 1'b0;
      overrun_seen <= 1'b0;
      snap_close <= 1'b0;
      snap_number <= '0;
      snap_window <= '0;
      snap_valid_a <= 1'b0;
      snap_valid_b <= 1'b0;
      snap_overrun <= 1'b0;
      snap_slip <= 1'b0;
      snapshot_half <= '0;
      overrun <= 1'b0;
      slip_a <= 1'b0;
      slip_b <= 1'b0;
    end else begin
      snap_close <= close_accept;
      overrun <= close_skip;
      slip_a <= dropped[0];
      slip_b <= dropped[1];
      if (close_pipe[2]) begin
        close_count <= close_count + 16'd1;
      end
      if (close_accept) begin
        snap_number <= close_count;
        snap_window <= pending_window;
        snap_valid_a <= pending_valid_a;
        snap_valid_b <= pending_valid_b;
        snap_overrun <= overrun_seen;
        snap_slip <= slip_seen || any_slip;
        snapshot_half <= pending_half;
        overrun_seen <= 1'b0;
        slip_seen <= 1'b0;
      end else begin
        overrun_seen <= overrun_seen || close_skip;
        slip_seen <= slip_seen || any_slip;
      end
    end
  end

endmodule

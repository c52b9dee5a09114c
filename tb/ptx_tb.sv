// Self-checking top-level testbench of ptx_top, one scenario per +test=NAME

`timescale 1ns/1ps

module ptx_tb;

  localparam int FRAME_BYTES = 64;
  localparam int FRAME_WORDS = 16;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_GAP_NS = 50.0;
  localparam real PORT_DELAY_FRACTION = 0.3;
  localparam real MOTION_PHASE_NS = 3.0;
  localparam int WRITE_BITS = 40;
  localparam int READ_BITS = 48;
  localparam int WRITE_EFFECT_CYCLES = 5;
  localparam int ENGINE_CUT_CYCLES = WRITE_EFFECT_CYCLES + 4;
  localparam int MAX_FAIL_LINES = 40;

  // Last rising SCLK edge of a write, counted from the fall of spi_cs_n
  localparam real WRITE_LAST_EDGE_NS = SPI_HALF_NS + (WRITE_BITS - 1) * 2.0 * SPI_HALF_NS;
  localparam real WRITE_SPACING_NS = WRITE_BITS * 2.0 * SPI_HALF_NS + SPI_GAP_NS;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CONTROL     = 7'h01;
  localparam logic [6:0] REG_WINDOW      = 7'h02;
  localparam logic [6:0] REG_NCO_A       = 7'h03;
  localparam logic [6:0] REG_NCO_B       = 7'h04;
  localparam logic [6:0] REG_SHIFTS      = 7'h05;
  localparam logic [6:0] REG_POLARITY    = 7'h06;
  localparam logic [6:0] REG_TRIGGER     = 7'h07;
  localparam logic [6:0] REG_GATE        = 7'h08;
  localparam logic [6:0] REG_COEF_ADDR   = 7'h09;
  localparam logic [6:0] REG_COEF_DATA   = 7'h0A;
  localparam logic [6:0] REG_IRQ_ENABLE  = 7'h0B;
  localparam logic [6:0] REG_IRQ_STATUS  = 7'h0C;
  localparam logic [6:0] REG_SNAPSHOT    = 7'h0D;
  localparam logic [6:0] REG_SLIPS       = 7'h0E;
  localparam logic [6:0] REG_LAST_CYCLES = 7'h0F;

  localparam logic [31:0] ID_VALUE = 32'h5054_5801;
  localparam logic [31:0] CONTROL_PORT_A_RESET = 32'h0000_0010;
  localparam logic [31:0] CONTROL_PORT_B_RESET = 32'h0000_0020;
  localparam logic [31:0] CONTROL_ENGINE_RESET = 32'h0000_0040;

  // Status bits of a motion sample
  localparam int ST_VALID_A = 15;
  localparam int ST_VALID_B = 14;
  localparam int ST_TRIGGER = 10;
  localparam int ST_GATE = 9;
  localparam int ST_OVERRUN = 8;
  localparam int ST_HIST_SAT = 7;
  localparam int ST_POWER_SAT = 6;
  localparam int ST_SLIP = 5;

  // Pins
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       sa_clk = 1'b0;
  logic       sa_frame = 1'b0;
  logic [7:0] sa_data = 8'h00;
  logic       sb_clk = 1'b0;
  logic       sb_frame = 1'b0;
  logic [7:0] sb_data = 8'h00;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b0;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq_n;
  wire        mo_clk;
  wire        mo_valid;
  wire  [7:0] mo_data;
  wire        mo_cardiac_trig;
  wire        mo_resp_gate;

  // The simulator is two-state, so a floating spi_miso would read as a plain 0 or 1. We put a weak pull on the
  // line that the bench can flip: the pad's strong drive wins over it, and a line that follows both pull
  // values is not driven.
  logic miso_pull = 1'b1;
  assign (weak0, weak1) spi_miso = miso_pull;

  ptx_top dut (
    .sa_clk          (sa_clk),
    .sa_frame        (sa_frame),
    .sa_data         (sa_data),
    .sb_clk          (sb_clk),
    .sb_frame        (sb_frame),
    .sb_data         (sb_data),
    .mo_clk          (mo_clk),
    .mo_valid        (mo_valid),
    .mo_data         (mo_data),
    .mo_cardiac_trig (mo_cardiac_trig),
    .mo_resp_gate    (mo_resp_gate),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .irq_n           (irq_n),
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en)
  );

  // Run settings
  string test_name = "basic";
  string case_dir = "";
  real   core_period_ns = 8.333;
  int    seed = 1;

  // Scenario
  int frames_a = 0;
  int frames_b = 0;
  int period_a_ps = 10000;
  int period_b_ps = 10000;
  int offset_b_ps = 0;
  int reset_a_on = -1;
  int reset_a_off = -1;
  int reset_b_on = -1;
  int reset_b_off = -1;
  int engine_reset_on = -1;
  int engine_reset_off = -1;
  int samples = 0;
  int check = 0;
  int workload = 0;
  int pause_a_at = -1;
  int pause_b_at = -1;
  int pause_every = 0;
  int pause_bytes = 0;
  int cut_a_at = -1;
  int cut_a_byte = 0;
  int stop_b_at = -1;
  int stop_b_byte = 0;
  int stop_b_ps = 0;
  int slips_a = -1;
  int slips_b = -1;
  int window_at = -1;
  int window_byte = 0;
  int window_value = 0;
  bit cut_done = 1'b0;
  bit stop_done = 1'b0;
  bit window_done = 1'b0;

  // Case data
  logic [6:0]  config_address[$];
  logic [31:0] config_data[$];
  logic [31:0] port_a_words[$];
  logic [31:0] port_b_words[$];
  logic [63:0] expect_words[$];

  // Register shadow, as written over SPI
  logic [31:0] shadow[128];
  logic [31:0] control_value = 32'h0;
  int          window_n = 64;
  int          window_min = 64;

  // Bookkeeping
  int      error_count = 0;
  longint  core_cycles = 0;
  real     period_a_ns = 10.0;
  real     period_b_ns = 10.0;
  realtime next_rise_a = 0.0;
  realtime next_rise_b = 0.0;
  realtime align_b_time = -1.0;
  realtime stream_start_a = 0.0;
  realtime stream_start_b = 0.0;
  realtime rst_n_rise_time = 0.0;

  longint  frame_end_cycle_a[$];
  longint  frame_end_cycle_b[$];

  // SPI state
  bit      spi_busy = 1'b0;
  realtime spi_cs_rise_time = -1000.0;
  realtime spi_last_edge_time = 0.0;
  longint  spi_last_edge_cycle = 0;
  bit      spi_holding = 1'b0;
  realtime spi_release_at = -1.0;

  // Motion receiver state
  bit          monitors_on = 1'b0;
  bit          engine_held = 1'b0;
  realtime     engine_cut_until = -1.0;
  bit          numbers_restart = 1'b0;
  realtime     motion_settle_until = 0.0;
  realtime     mo_rise_time = -100.0;
  realtime     valid_rise_time = -100.0;
  realtime     mo_prev_rise = -1.0;
  int          byte_count = 0;
  logic [7:0]  sample_buffer[8];
  logic [7:0]  trig_buffer;
  logic [7:0]  gate_buffer;
  logic        gate_held = 1'b0;
  int          received = 0;
  int          prev_number = -1;
  int          skipped_total = 0;
  bit          engine_reset_seen = 1'b0;
  bit          seen_overrun = 1'b0;
  bit          seen_slip = 1'b0;
  bit          seen_trigger = 1'b0;
  bit          seen_saturation = 1'b0;
  int          sample_number[$];
  logic [15:0] sample_status[$];
  longint      sample_cycle[$];
  bit          stop_events = 1'b0;
  bit          events_idle = 1'b1;

  // Messages

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string reason);
    error_count++;
    if (error_count <= MAX_FAIL_LINES)
      $display("BENCH FAIL at %s: %s", now_text(), reason);
    else if (error_count == MAX_FAIL_LINES + 1)
      $display("BENCH FAIL at %s: further failures not printed", now_text());
  endfunction

  function automatic void note(string text);
    $display("[%s] %s", now_text(), text);
  endfunction

  function automatic bit in_motion_settle();
    return !rst_n || $realtime < motion_settle_until;
  endfunction

  // Setting the engine reset may cut a sample and drop mo_resp_gate until the receiver has seen the launch edge
  // that follows the write's effect. A write acts within five core cycles of its last rising edge, the next
  // launch edge comes at most two cycles later, and the capturing mo_clk edge a cycle and a half after that.
  function automatic bit in_engine_cut();
    return $realtime <= engine_cut_until;
  endfunction

  // A sample whose last byte comes inside the cut interval still carries the number from before the reset.
  function automatic void restart_numbers();
    if (numbers_restart && !in_engine_cut()) begin
      prev_number = -1;
      numbers_restart = 1'b0;
    end
  endfunction

  // Case files

  function automatic bit usable_line(string line);
    if (line.len() == 0)
      return 1'b0;
    if (line.getc(0) == "#")
      return 1'b0;
    for (int i = 0; i < line.len(); i++)
      if (line.getc(i) != " " && line.getc(i) != "\t" && line.getc(i) != "\n" && line.getc(i) != "\r")
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic read_scenario();
    int    fd;
    string line;
    string key;
    int    value;
    fd = $fopen({case_dir, "/scenario.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/scenario.txt"});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (!usable_line(line))
        continue;
      if ($sscanf(line, "%s %d", key, value) != 2) begin
        fail({"unreadable scenario line: ", line});
        continue;
      end
      case (key)
        "frames_a":         frames_a = value;
        "frames_b":         frames_b = value;
        "period_a_ps":      period_a_ps = value;
        "period_b_ps":      period_b_ps = value;
        "offset_b_ps":      offset_b_ps = value;
        "reset_a_on":       reset_a_on = value;
        "reset_a_off":      reset_a_off = value;
        "reset_b_on":       reset_b_on = value;
        "reset_b_off":      reset_b_off = value;
        "engine_reset_on":  engine_reset_on = value;
        "engine_reset_off": engine_reset_off = value;
        "samples":          samples = value;
        "check":            check = value;
        "workload":         workload = value;
        "pause_a_at":       pause_a_at = value;
        "pause_b_at":       pause_b_at = value;
        "pause_every":      pause_every = value;
        "pause_bytes":      pause_bytes = value;
        "cut_a_at":         cut_a_at = value;
        "cut_a_byte":       cut_a_byte = value;
        "stop_b_at":        stop_b_at = value;
        "stop_b_byte":      stop_b_byte = value;
        "stop_b_ps":        stop_b_ps = value;
        "slips_a":          slips_a = value;
        "slips_b":          slips_b = value;
        "window_at":        window_at = value;
        "window_byte":      window_byte = value;
        "window_value":     window_value = value;
        default:            note({"scenario key not used by the bench: ", key});
      endcase
    end
    $fclose(fd);
  endtask

  task automatic read_config();
    int          fd;
    string       line;
    logic [31:0] address;
    logic [31:0] data;
    fd = $fopen({case_dir, "/config.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/config.txt"});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (!usable_line(line))
        continue;
      if ($sscanf(line, "%h %h", address, data) != 2 || address > 32'h7F) begin
        fail({"unreadable config line: ", line});
        continue;
      end
      config_address.push_back(address[6:0]);
      config_data.push_back(data);
    end
    $fclose(fd);
  endtask

  task automatic read_port_file(input string name, input int frames, output logic [31:0] words[$]);
    int          fd;
    string       line;
    logic [31:0] word;
    words = {};
    if (frames == 0)
      return;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/", name});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (!usable_line(line))
        continue;
      if ($sscanf(line, "%h", word) != 1) begin
        fail({"unreadable line in ", name, ": ", line});
        continue;
      end
      words.push_back(word);
    end
    $fclose(fd);
    if (words.size() < frames * FRAME_WORDS)
      fail($sformatf("%s holds %0d coil samples, the scenario streams %0d frames (%0d)", name, words.size(), frames,
                     frames * FRAME_WORDS));
  endtask

  task automatic read_expect();
    int          fd;
    string       line;
    logic [63:0] word;
    if (check == 0)
      return;
    fd = $fopen({case_dir, "/expect.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/expect.hex"});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (!usable_line(line))
        continue;
      if ($sscanf(line, "%h", word) != 1) begin
        fail({"unreadable line in expect.hex: ", line});
        continue;
      end
      expect_words.push_back(word);
    end
    $fclose(fd);
    if (expect_words.size() < samples)
      fail($sformatf("expect.hex holds %0d samples, the scenario asks for %0d", expect_words.size(), samples));
  endtask

  // Clocks

  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  endtask

  always @(posedge core_clk)
    core_cycles++;

  // The port clocks follow period_a_ns and period_b_ns from the next rising edge, so a run can speed a port up.
  task automatic run_clock_a();
    next_rise_a = period_a_ns;
    forever begin
      #(next_rise_a - $realtime) sa_clk = 1'b1;
      #(period_a_ns / 2.0) sa_clk = 1'b0;
      next_rise_a = next_rise_a + period_a_ns;
    end
  endtask

  // Port B's clock can be moved once to put an edge exactly offset_b_ps after port A's first frame. The move
  // only stretches one low phase.
  task automatic run_clock_b();
    real steps;
    next_rise_b = period_b_ns * 0.5;
    forever begin
      #(next_rise_b - $realtime) sb_clk = 1'b1;
      #(period_b_ns / 2.0) sb_clk = 1'b0;
      next_rise_b = next_rise_b + period_b_ns;
      if (align_b_time >= 0.0) begin
        steps = $ceil((next_rise_b - align_b_time) / period_b_ns);
        next_rise_b = align_b_time + steps * period_b_ns;
        align_b_time = -1.0;
      end
    end
  endtask

  // Sample ports

  function automatic logic [7:0] port_byte(bit port_b, longint frame, int index);
    logic [31:0] word;
    int          count;
    count = port_b ? port_b_words.size() : port_a_words.size();
    if (count == 0)
      return 8'h00;
    word = port_b ? port_b_words[(frame * FRAME_WORDS + index / 4) % count]
                  : port_a_words[(frame * FRAME_WORDS + index / 4) % count];
    case (index % 4)
      0: return word[31:24];
      1: return word[23:16];
      2: return word[15:8];
      default: return word[7:0];
    endcase
  endfunction

  function automatic realtime frame_start(bit port_b, int frame);
    if (port_b)
      return stream_start_b + frame * FRAME_BYTES * period_b_ns;
    return stream_start_a + frame * FRAME_BYTES * period_a_ns;
  endfunction

  function automatic realtime frame_middle(bit port_b, int frame);
    return frame_start(port_b, frame) + (FRAME_BYTES / 2) * (port_b ? period_b_ns : period_a_ns);
  endfunction

  task automatic port_edge(bit port_b);
    if (port_b)
      @(posedge sb_clk);
    else
      @(posedge sa_clk);
  endtask

  task automatic drive_port(bit port_b, logic frame, logic [7:0] data);
    if (port_b) begin
      sb_frame = frame;
      sb_data = data;
    end else begin
      sa_frame = frame;
      sa_data = data;
    end
  endtask

  // A port stops its link for hold_bytes[port] bytes at its next frame boundary. Its later frames start that
  // much later, and stream_start moves with them so that frame_start() stays right.
  int     hold_bytes[2] = '{0, 0};
  int     shift_bytes[2] = '{0, 0};
  longint hold_start_cycle[2];
  longint hold_end_cycle[2];
  bit     streaming[2] = '{1'b0, 1'b0};

  task automatic hold_port(bit port_b, real period);
    hold_start_cycle[port_b] = core_cycles;
    for (int index = 0; index < hold_bytes[port_b]; index++) begin
      #(period * PORT_DELAY_FRACTION);
      drive_port(port_b, 1'b0, 8'h00);
      port_edge(port_b);
    end
    if (port_b)
      stream_start_b += hold_bytes[port_b] * period;
    else
      stream_start_a += hold_bytes[port_b] * period;
    shift_bytes[port_b] += hold_bytes[port_b];
    hold_end_cycle[port_b] = core_cycles;
    hold_bytes[port_b] = 0;
  endtask

  // Scenario pauses, each ahead of the frame after pause_a_at or pause_b_at and then every pause_every frames
  longint pause_end_cycle[2][$];

  function automatic bit pause_due(bit port_b, longint frame);
    int at;
    at = port_b ? pause_b_at : pause_a_at;
    if (at < 0 || pause_bytes <= 0 || frame <= at)
      return 1'b0;
    if (pause_every <= 0)
      return frame == at + 1;
    return (frame - at - 1) % pause_every == 0;
  endfunction

  function automatic int pause_count(bit port_b, int frames);
    int count;
    count = 0;
    for (int frame = 0; frame < frames; frame++)
      count += pause_due(port_b, frame);
    return count;
  endfunction

  // Cut frame. The frame pin rises again on byte cut_a_byte of port A's frame cut_a_at, and the next frame of the
  // file starts there, so port A's later frames come that many bytes early.
  function automatic bit cut_due(bit port_b, longint frame, int index);
    return !port_b && frame == cut_a_at && index == cut_a_byte;
  endfunction

  task automatic cut_frame(real period);
    frame_end_cycle_a.push_back(core_cycles);
    stream_start_a -= (FRAME_BYTES - cut_a_byte) * period;
    shift_bytes[0] -= FRAME_BYTES - cut_a_byte;
    cut_done = 1'b1;
    note($sformatf("port A frame %0d cut by a frame pin on its byte %0d", cut_a_at, cut_a_byte));
  endtask

  // Clock stop. sb_clk stops for stop_b_ps after the edge that captures byte stop_b_byte of frame stop_b_at. The
  // clock task is in its high phase here and adds its period to the moved edge.
  function automatic bit stop_due(bit port_b, longint frame, int index);
    return port_b && frame == stop_b_at && index == stop_b_byte;
  endfunction

  task automatic stop_clock_b();
    next_rise_b += stop_b_ps / 1000.0;
    stream_start_b += stop_b_ps / 1000.0;
    stop_done = 1'b1;
    note($sformatf("sb_clk stops for %0.1f ns after byte %0d of port B frame %0d", stop_b_ps / 1000.0, stop_b_byte,
                   stop_b_at));
  endtask

  // Bytes change PORT_DELAY_FRACTION of a period after the edge before the one that captures them.
  task automatic stream_port(bit port_b, bit endless);
    realtime start;
    real     period;
    int      frames;
    start = port_b ? stream_start_b : stream_start_a;
    period = port_b ? period_b_ns : period_a_ns;
    frames = port_b ? frames_b : frames_a;
    if (frames == 0)
      return;
    streaming[port_b] = 1'b1;
    forever begin
      if (port_b)
        @(posedge sb_clk);
      else
        @(posedge sa_clk);
      if ($realtime > start - period - 0.01)
        break;
    end
    for (longint frame = 0; endless || frame < frames; frame++) begin
      if (pause_due(port_b, frame))
        hold_bytes[port_b] = pause_bytes;
      if (hold_bytes[port_b] > 0)
        hold_port(port_b, period);
      for (int index = 0; index < FRAME_BYTES; index++) begin
        if (cut_due(port_b, frame, index)) begin
          cut_frame(period);
          break;
        end
        #(period * PORT_DELAY_FRACTION);
        if (port_b) begin
          sb_frame = (index == 0);
          sb_data = port_byte(1'b1, frame, index);
          @(posedge sb_clk);
        end else begin
          sa_frame = (index == 0);
          sa_data = port_byte(1'b0, frame, index);
          @(posedge sa_clk);
        end
        if (stop_due(port_b, frame, index))
          stop_clock_b();
        if (index == FRAME_BYTES - 1) begin
          if (port_b)
            frame_end_cycle_b.push_back(core_cycles);
          else
            frame_end_cycle_a.push_back(core_cycles);
          if (pause_due(port_b, frame))
            pause_end_cycle[port_b].push_back(core_cycles);
        end
      end
    end
    #(period * PORT_DELAY_FRACTION);
    if (port_b) begin
      sb_frame = 1'b0;
      sb_data = 8'h00;
    end else begin
      sa_frame = 1'b0;
      sa_data = 8'h00;
    end
    streaming[port_b] = 1'b0;
  endtask

  // Port A's first byte is captured on an sa_clk edge at least a microsecond ahead, port B's offset_b_ps later.
  task automatic start_streams(bit endless);
    realtime earliest;
    earliest = $realtime + 1000.0;
    stream_start_a = next_rise_a + $ceil((earliest - next_rise_a) / period_a_ns) * period_a_ns;
    stream_start_b = stream_start_a + offset_b_ps / 1000.0;
    align_b_time = stream_start_b;
    fork
      stream_port(1'b0, endless);
      stream_port(1'b1, endless);
    join_none
    note($sformatf("port A streams from %0.3f ns, port B from %0.3f ns", stream_start_a, stream_start_b));
  endtask

  // SPI master, mode 0 at 20 MHz. spi_cs_n rises 25 ns after the last rising edge and stays high for 50 ns,
  // the least that the interface allows, so every transfer runs at the tightest legal spacing.
  //
  // A held transfer stops with spi_sclk low before its last rising edge and sets spi_holding. The edge then
  // comes at spi_release_at, once another process has set it, so that the edge can be placed against an event
  // seen on the pins.

  task automatic spi_transfer(input int bits, input logic [63:0] mosi_bits, input int low_bits,
                              output logic [63:0] miso_bits, input bit held = 1'b0);
    realtime fall;
    while (spi_busy)
      @(spi_busy);
    spi_busy = 1'b1;
    if ($realtime < spi_cs_rise_time + SPI_GAP_NS)
      #(spi_cs_rise_time + SPI_GAP_NS - $realtime);
    miso_bits = 64'h0;
    miso_pull = 1'b1;
    spi_mosi = mosi_bits[bits-1];
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      if (held && i == bits - 1) begin
        fall = $realtime;
        spi_release_at = -1.0;
        spi_holding = 1'b1;
        wait (spi_release_at >= 0.0);
        spi_holding = 1'b0;
        if (spi_release_at < $realtime || spi_release_at < fall + SPI_HALF_NS) begin
          fail($sformatf("bench: held SPI edge asked for %0.3f ns, too late or too close to the falling edge",
                         spi_release_at));
          spi_release_at = ($realtime > fall + SPI_HALF_NS) ? $realtime : fall + SPI_HALF_NS;
        end
        #(spi_release_at - $realtime) spi_sclk = 1'b1;
      end else begin
        #(SPI_HALF_NS) spi_sclk = 1'b1;
      end
      miso_bits = {miso_bits[62:0], spi_miso};
      if (i < low_bits && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is not driven low at bit %0d of a transfer", i));
      spi_last_edge_time = $realtime;
      spi_last_edge_cycle = core_cycles;
      if (i == WRITE_BITS - 1 && !mosi_bits[bits-1])
        note_write(mosi_bits[bits-2 -: 7], mosi_bits[bits-9 -: 32]);
      #(SPI_HALF_NS) spi_sclk = 1'b0;
      if (i + 1 < bits)
        spi_mosi = mosi_bits[bits-2-i];
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_time = $realtime;
    spi_busy = 1'b0;
  endtask

  function automatic realtime bus_free_time();
    return ($realtime > spi_cs_rise_time + SPI_GAP_NS) ? $realtime : spi_cs_rise_time + SPI_GAP_NS;
  endfunction

  task automatic spi_write(logic [6:0] address, logic [31:0] data, bit held = 1'b0);
    logic [63:0] unused;
    spi_transfer(WRITE_BITS, {24'h0, 1'b0, address, data}, 8, unused, held);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [31:0] data);
    logic [63:0] bits;
    spi_transfer(READ_BITS, {16'h0, 1'b1, address, 8'h00, 32'h0}, 16, bits);
    data = bits[31:0];
  endtask

  task automatic expect_register(logic [6:0] address, logic [31:0] expected, string what);
    logic [31:0] seen;
    spi_read(address, seen);
    if (seen !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, seen, expected));
  endtask

  // Register shadow and CONTROL bookkeeping, at the rising edge that completes a write. Setting the engine reset
  // opens the cut interval of the motion checks, and the snapshot numbers start again from 0 after it.
  function automatic void note_write(logic [6:0] address, logic [31:0] data);
    shadow[address] = data;
    if (address == REG_CONTROL)
      note_control(data);
  endfunction

  function automatic void note_control(logic [31:0] value);
    if (value[6] && !control_value[6]) begin
      restart_numbers();
      engine_cut_until = spi_last_edge_time + ENGINE_CUT_CYCLES * core_period_ns;
      numbers_restart = 1'b1;
      engine_reset_seen = 1'b1;
    end
    engine_held = value[6];
    control_value = value;
  endfunction

  // spi_miso must be high-impedance whenever spi_cs_n is high. Both pull values are tried shortly after every
  // rise of spi_cs_n.
  task automatic probe_miso_released(string when);
    miso_pull = 1'b0;
    #2.0;
    if (spi_cs_n && spi_miso !== 1'b0)
      fail({"spi_miso is driven high while spi_cs_n is high, ", when});
    miso_pull = 1'b1;
    #2.0;
    if (spi_cs_n && spi_miso !== 1'b1)
      fail({"spi_miso is driven low while spi_cs_n is high, ", when});
  endtask

  initial begin
    forever begin
      @(posedge spi_cs_n);
      #5.0;
      if (spi_cs_n && monitors_on)
        probe_miso_released("after a transfer");
    end
  end

  // Motion port receiver

  always @(posedge mo_clk) begin
    if (monitors_on) begin
      if (!in_motion_settle() && !engine_held && mo_prev_rise > 0.0
          && ($realtime - mo_prev_rise > 2.0 * core_period_ns + 0.01 || $realtime - mo_prev_rise < 2.0 * core_period_ns - 0.01))
        fail($sformatf("mo_clk period %0.3f ns, expected %0.3f ns", $realtime - mo_prev_rise, 2.0 * core_period_ns));
      mo_prev_rise = in_motion_settle() ? -1.0 : $realtime;

      if (mo_resp_gate !== gate_held) begin
        if (!in_motion_settle() && !(mo_valid === 1'b1 && byte_count == 0)
            && !(in_engine_cut() && mo_resp_gate === 1'b0))
          fail("mo_resp_gate changed outside the first byte of a sample");
        gate_held = mo_resp_gate;
      end
      if (engine_held && !in_engine_cut() && mo_resp_gate !== 1'b0)
        fail("mo_resp_gate is high while the engine reset is set");

      if (mo_valid === 1'b1) begin
        if (engine_held && !in_engine_cut())
          fail("mo_valid is high while the engine reset is set");
        sample_buffer[byte_count] = mo_data;
        trig_buffer[byte_count] = mo_cardiac_trig;
        gate_buffer[byte_count] = mo_resp_gate;
        byte_count++;
        if (byte_count == 8) begin
          byte_count = 0;
          take_sample();
        end
      end else begin
        if (byte_count != 0 && in_engine_cut())
          note($sformatf("motion sample cut by the engine reset after %0d bytes", byte_count));
        else if (byte_count != 0 && !in_motion_settle())
          fail($sformatf("motion sample cut short after %0d bytes", byte_count));
        byte_count = 0;
        if (mo_data !== 8'h00 && !in_motion_settle())
          fail($sformatf("mo_data is 0x%02h outside a sample", mo_data));
        if (mo_cardiac_trig !== 1'b0 && !in_motion_settle())
          fail("mo_cardiac_trig is high outside a sample");
      end
    end
    mo_rise_time = $realtime;
  end

  always @(posedge mo_valid)
    valid_rise_time = $realtime;

  // The motion outputs may change only while mo_clk is high and at least 3 ns after its rise, engine resets
  // included. This backs the two-cycle path from the core registers to the motion pads.
  always @(mo_data or mo_valid or mo_cardiac_trig or mo_resp_gate) begin
    if (monitors_on && !in_motion_settle()) begin
      if (mo_clk !== 1'b1)
        fail("motion outputs changed while mo_clk is low");
      else if ($realtime - mo_rise_time < MOTION_PHASE_NS)
        fail($sformatf("motion outputs changed %0.3f ns after the rise of mo_clk", $realtime - mo_rise_time));
    end
  end

  function automatic string sample_text(logic [63:0] word);
    return $sformatf("number %0d out_c %0d out_r %0d status %04h", word[63:48], $signed(word[47:32]),
                     $signed(word[31:16]), word[15:0]);
  endfunction

  function automatic void take_sample();
    logic [63:0] word;
    logic [15:0] status;
    int          number;
    int          gap;
    word = {sample_buffer[0], sample_buffer[1], sample_buffer[2], sample_buffer[3],
            sample_buffer[4], sample_buffer[5], sample_buffer[6], sample_buffer[7]};
    number = int'(word[63:48]);
    status = word[15:0];
    note($sformatf("sample %0d: %016h (%s)", received, word, sample_text(word)));
    restart_numbers();

    if (status[4:0] != 5'b0)
      fail($sformatf("sample %0d: status bits 4:0 are %05b", received, status[4:0]));
    if (trig_buffer != {8{status[ST_TRIGGER]}})
      fail($sformatf("sample %0d: mo_cardiac_trig over the bytes %08b, trigger bit %0d", received, trig_buffer,
                     status[ST_TRIGGER]));
    if (gate_buffer != {8{status[ST_GATE]}})
      fail($sformatf("sample %0d: mo_resp_gate over the bytes %08b, gate bit %0d", received, gate_buffer,
                     status[ST_GATE]));

    gap = (prev_number < 0) ? number + 1 : (number - prev_number) & 16'hFFFF;
    if (gap == 0 || gap > 32768)
      fail($sformatf("sample %0d: snapshot number %0d after %0d", received, number, prev_number));
    else begin
      if (status[ST_OVERRUN] != (gap > 1))
        fail($sformatf("sample %0d: overrun bit %0d, but %0d windows were skipped since the previous sample",
                       received, status[ST_OVERRUN], gap - 1));
      skipped_total += gap - 1;
    end
    prev_number = number;

    if (check != 0 && received < samples && received < expect_words.size() && word !== expect_words[received])
      fail($sformatf("sample %0d differs: expected %016h (%s), seen %016h (%s)", received, expect_words[received],
                     sample_text(expect_words[received]), word, sample_text(word)));

    seen_overrun |= status[ST_OVERRUN];
    seen_slip |= status[ST_SLIP];
    seen_trigger |= status[ST_TRIGGER];
    seen_saturation |= status[ST_HIST_SAT] | status[ST_POWER_SAT];
    sample_number.push_back(number);
    sample_status.push_back(status);
    sample_cycle.push_back(core_cycles);
    received++;
  endfunction

  task automatic wait_samples(int count, realtime deadline, string what);
    while (received < count && $realtime < deadline)
      #(20.0);
    if (received < count)
      fail($sformatf("watchdog: %0d of %0d samples by %0.3f ns (%s)", received, count, $realtime, what));
  endtask

  // Reset and configuration

  task automatic chip_reset(real low_ns);
    monitors_on = 1'b0;
    rst_n = 1'b0;
    #(low_ns / 2.0);
    if (spi_cs_n)
      probe_miso_released("while rst_n is low");
    #(low_ns / 2.0 - 4.0);
    rst_n = 1'b1;
    note_rst_n_release();
  endtask

  // Receiver and register bookkeeping at the rise of rst_n. The motion checks settle for 200 ns, since rst_n
  // clears the motion port asynchronously.
  function automatic void note_rst_n_release();
    rst_n_rise_time = $realtime;
    control_value = 32'h0;
    engine_held = 1'b0;
    engine_cut_until = -1.0;
    numbers_restart = 1'b0;
    prev_number = -1;
    gate_held = 1'b0;
    byte_count = 0;
    mo_prev_rise = -1.0;
    motion_settle_until = $realtime + 200.0;
    skipped_total = 0;
    engine_reset_seen = 1'b0;
    clear_seen_flags();
    for (int i = 0; i < 128; i++)
      shadow[i] = 32'h0;
    monitors_on = 1'b1;
  endfunction

  // The first SPI transfer that is sure to be taken starts 100 ns after rst_n rises.
  task automatic first_access_after_reset();
    logic [31:0] value;
    if ($realtime < rst_n_rise_time + 100.0)
      #(rst_n_rise_time + 100.0 - $realtime);
    expect_register(REG_ID, ID_VALUE, "ID at the first transfer after rst_n");
    spi_read(REG_WINDOW, value);
    if (value != 64 && value != 96)
      fail($sformatf("WINDOW reads %0d after rst_n, expected N_min (64 or 96)", value));
    else
      window_min = value;
    window_n = window_min;
  endtask

  function automatic int clamp_window(logic [31:0] value);
    if (value[12:0] < window_min)
      return window_min;
    if (value[12:0] > 4096)
      return 4096;
    return int'(value[12:0]);
  endfunction

  task automatic apply_config(bit skip_coefficients);
    logic [31:0] value;
    foreach (config_address[i]) begin
      if (skip_coefficients && config_address[i] inside {REG_COEF_ADDR, REG_COEF_DATA})
        continue;
      spi_write(config_address[i], config_data[i]);
      if (config_address[i] == REG_WINDOW)
        window_n = clamp_window(config_data[i]);
    end
    spi_read(REG_WINDOW, value);
    if (value != window_n)
      fail($sformatf("WINDOW reads %0d after the configuration, expected %0d", value, window_n));
    window_n = int'(value[12:0]);
  endtask

  // Reset events of the scenario, each a CONTROL write whose last rising edge comes 30 ns before the middle of
  // its frame, so that the change acts within a few bytes of the middle. Two events three frames apart are closer
  // than two writes can be, so a write may land up to 16 bytes after the middle.

  realtime event_edge[$];
  logic [31:0] event_mask[$];
  bit      event_set[$];
  string   event_name[$];
  real     event_slack[$];

  function automatic void add_event(int frame, bit port_b, logic [31:0] mask, bit set, string name);
    realtime landing;
    int      position;
    if (frame < 0)
      return;
    landing = frame_middle(port_b, frame) - 30.0;
    position = event_edge.size();
    for (int i = 0; i < event_edge.size(); i++)
      if (event_edge[i] > landing) begin
        position = i;
        break;
      end
    event_edge.insert(position, landing);
    event_mask.insert(position, mask);
    event_set.insert(position, set);
    event_name.insert(position, name);
    event_slack.insert(position, 16 * (port_b ? period_b_ns : period_a_ns));
  endfunction

  task automatic run_events();
    int          first;
    realtime     group_edge;
    realtime     begin_time;
    logic [31:0] value;
    string       names;
    events_idle = 1'b0;
    first = 0;
    while (first < event_edge.size() && !stop_events) begin
      group_edge = event_edge[first];
      value = control_value;
      names = "";
      while (first < event_edge.size() && event_edge[first] - group_edge <= 1.0) begin
        value = event_set[first] ? (value | event_mask[first]) : (value & ~event_mask[first]);
        names = {names, " ", event_name[first]};
        first++;
      end
      begin_time = group_edge - WRITE_LAST_EDGE_NS;
      if (begin_time < bus_free_time())
        begin_time = bus_free_time();
      if (begin_time + WRITE_LAST_EDGE_NS > group_edge + event_slack[first-1]) begin
        fail($sformatf("scenario:%s needs a CONTROL write landing at %0.3f ns, but the SPI is busy until %0.3f ns",
                       names, group_edge, bus_free_time()));
        continue;
      end
      #(begin_time - $realtime);
      if (stop_events)
        break;
      spi_write(REG_CONTROL, value);
      note($sformatf("CONTROL = %08h (%s), %0.1f ns after the planned edge", value, names.substr(1, names.len() - 1),
                     spi_last_edge_time - group_edge));
    end
    events_idle = 1'b1;
  endtask

  // Checks at the end of a run

  // Port valid bits around a port reset of the scenario. A window that ends before the frame of the reset is
  // valid, the window that holds it is not, and every window that starts two windows after the release is valid
  // again, because the port waits at most one window of the other port for its alignment.
  function automatic void check_port_valid(int on, int off, int bit_index, string port);
    int number;
    for (int i = 0; i < sample_number.size(); i++) begin
      number = sample_number[i];
      if ((number + 1) * window_n <= on && sample_status[i][bit_index] !== 1'b1)
        fail($sformatf("sample %0d (window %0d) before the reset of port %s lacks its valid bit", i, number, port));
      if (number * window_n <= on && on < (number + 1) * window_n && sample_status[i][bit_index] !== 1'b0)
        fail($sformatf("sample %0d (window %0d) holds the reset of port %s but keeps its valid bit", i, number, port));
      if (off >= 0 && number * window_n >= off + 2 * window_n && sample_status[i][bit_index] !== 1'b1)
        fail($sformatf("sample %0d (window %0d) after the reset of port %s ended lacks its valid bit", i, number,
                       port));
    end
  endfunction

  // Port clocks within 1% of 100 MHz. Faster ports overload the mixer (64 cycles of work in each frame).
  function automatic bit ports_in_spec();
    return period_a_ps >= 9900 && period_a_ps <= 10100 && period_b_ps >= 9900 && period_b_ps <= 10100;
  endfunction

  // Offset between the ports over the run, from offset_b_ps and the drift of the two clocks
  function automatic bit drift_stays_in_frame();
    real drift_ns;
    real offset_ns;
    longint frames;
    frames = (frames_a > frames_b) ? frames_a : frames_b;
    offset_ns = offset_b_ps / 1000.0;
    if (cut_a_at >= 0)
      offset_ns += (FRAME_BYTES - cut_a_byte) * period_a_ns;
    drift_ns = frames * FRAME_BYTES * (period_b_ns - period_a_ns);
    return offset_ns >= 0.0 && offset_ns < 640.0 && offset_ns + drift_ns >= 0.0 && offset_ns + drift_ns < 640.0;
  endfunction

  task automatic report_workload();
    longint close_cycle;
    longint worst;
    int     last_frame;
    int     counted;
    logic [31:0] value;
    worst = 0;
    counted = 0;
    for (int i = 0; i < sample_number.size(); i++) begin
      last_frame = (sample_number[i] + 1) * window_n - 1;
      close_cycle = 0;
      if (frames_a > 0) begin
        if (last_frame >= frame_end_cycle_a.size())
          continue;
        close_cycle = frame_end_cycle_a[last_frame];
      end
      if (frames_b > 0) begin
        if (last_frame >= frame_end_cycle_b.size())
          continue;
        if (frame_end_cycle_b[last_frame] > close_cycle)
          close_cycle = frame_end_cycle_b[last_frame];
      end
      counted++;
      if (sample_cycle[i] - close_cycle > worst)
        worst = sample_cycle[i] - close_cycle;
    end
    spi_read(REG_LAST_CYCLES, value);
    note($sformatf("LAST_CYCLES reads %0d, the bench measured up to %0d cycles over %0d samples", value[15:0],
                   worst, counted));
    if (counted == 0)
      fail("workload: no sample could be matched to its window");
    $display("FIGURE snapshot_cycles %0d", worst);
  endtask

  task automatic end_checks(bit strict_fifo);
    logic [31:0] value;
    logic [15:0] last_number;
    stop_events = 1'b1;
    wait (events_idle);
    if (sample_number.size() == 0)
      return;
    last_number = sample_number[sample_number.size()-1];

    spi_read(REG_SNAPSHOT, value);
    if (value[15:0] != last_number)
      fail($sformatf("SNAPSHOT number %0d, the last sample carried %0d", value[15:0], last_number));
    // A window that closes while the last sample is prepared is skipped before the read, and only the next
    // sample would show it. With ports in spec no window is skipped at all.
    if (!engine_reset_seen && ports_in_spec() && value[31:16] != ((skipped_total > 65535) ? 65535 : skipped_total))
      fail($sformatf("SNAPSHOT.OVERRUNS %0d, the samples skipped %0d windows", value[31:16], skipped_total));
    if (value[31:16] < ((skipped_total > 65535) ? 65535 : skipped_total))
      fail($sformatf("SNAPSHOT.OVERRUNS %0d, the samples skipped at least %0d windows", value[31:16], skipped_total));

    spi_read(REG_SLIPS, value);
    if (seen_slip && value == 32'h0)
      fail("a sample carried the slip bit but SLIPS reads 0");

    spi_read(REG_IRQ_STATUS, value);
    if (!value[0])
      fail("IRQ_STATUS.sample is clear after motion samples");
    if (seen_trigger && !value[1])
      fail("IRQ_STATUS.trigger is clear after a sample with the trigger bit");
    if (seen_overrun && !value[2])
      fail("IRQ_STATUS.overrun is clear after a sample with the overrun bit");
    if (seen_slip && !value[3])
      fail("IRQ_STATUS.slip is clear after a sample with the slip bit");
    if (strict_fifo && value[4])
      fail("IRQ_STATUS.fifo_overflow is set");
    if (seen_saturation && !value[5])
      fail("IRQ_STATUS.saturation is clear after a sample with a saturation bit");
    if (irq_n !== !(|(value[5:0] & shadow[REG_IRQ_ENABLE][5:0])))
      fail($sformatf("irq_n is %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", irq_n, value[5:0],
                     shadow[REG_IRQ_ENABLE][5:0]));
  endtask

  // FIFO overflow. A port streams alone at twice its clock rate, which is more words than the mixer can take, so
  // its FIFO overflows. Two floods apart, each seen on IRQ_STATUS.fifo_overflow and irq_n and cleared in
  // between, show that every overflow is reported and not only the first one after reset.
  localparam int FLOOD_FRAMES = 16;

  task automatic flood_port(bit port_b);
    real saved;
    real period;
    saved = port_b ? period_b_ns : period_a_ns;
    period = saved / 2.0;
    if (port_b)
      period_b_ns = period;
    else
      period_a_ns = period;
    repeat (2)
      port_edge(port_b);
    for (int frame = 0; frame < FLOOD_FRAMES; frame++)
      for (int index = 0; index < FRAME_BYTES; index++) begin
        #(period * PORT_DELAY_FRACTION);
        drive_port(port_b, index == 0, 8'(index));
        port_edge(port_b);
      end
    #(period * PORT_DELAY_FRACTION);
    drive_port(port_b, 1'b0, 8'h00);
    if (port_b)
      period_b_ns = saved;
    else
      period_a_ns = saved;
  endtask

  task automatic run_overflow_checks();
    logic [31:0] value;
    logic [31:0] saved_enable;
    string       name;
    wait (!streaming[0] && !streaming[1]);
    saved_enable = shadow[REG_IRQ_ENABLE];
    spi_write(REG_IRQ_ENABLE, 32'h10);
    spi_write(REG_IRQ_STATUS, 32'h3F);
    expect_irq_n(1'b1, spi_last_edge_cycle, WRITE_EFFECT_CYCLES + 2, "with only fifo_overflow enabled");
    for (int port = 0; port < 2; port++) begin
      name = port ? "port B" : "port A";
      for (int flood = 0; flood < 2; flood++) begin
        flood_port(port[0]);
        expect_irq_n(1'b0, core_cycles, 16, $sformatf("after flood %0d of %s", flood, name));
        spi_read(REG_IRQ_STATUS, value);
        if (!value[4])
          fail($sformatf("IRQ_STATUS.fifo_overflow is clear after flood %0d of %s", flood, name));
        #(2000.0);
        spi_write(REG_IRQ_STATUS, 32'h10);
        expect_irq_n(1'b1, spi_last_edge_cycle, WRITE_EFFECT_CYCLES + 2,
                     $sformatf("after fifo_overflow is cleared, %s", name));
        check_irq_n_holds(1'b1, 200, $sformatf("with %s idle after its flood", name));
      end
    end
    spi_write(REG_IRQ_ENABLE, saved_enable);
  endtask

  // A pause is meant to fall between half the quiet limit and the limit. The spacing of the last bytes of the
  // frames around it is measured in core cycles.
  function automatic void check_pauses();
    int     at;
    int     previous;
    longint spacing;
    for (int port = 0; port < 2; port++) begin
      at = port ? pause_b_at : pause_a_at;
      foreach (pause_end_cycle[port][i]) begin
        previous = at + i * pause_every;
        spacing = pause_end_cycle[port][i] - (port ? frame_end_cycle_b[previous] : frame_end_cycle_a[previous]);
        note($sformatf("port %s paused after frame %0d, frame ends %0d core cycles apart", port ? "B" : "A",
                       previous, spacing));
        if (spacing <= STOP_CYCLES / 2 || spacing >= STOP_CYCLES)
          fail($sformatf("bench: a pause of port %s spaces its frames %0d core cycles apart, outside %0d to %0d",
                         port ? "B" : "A", spacing, STOP_CYCLES / 2, STOP_CYCLES));
      end
    end
  endfunction

  // WINDOW write of the scenario. Its last rising SCLK edge comes on byte window_byte of port A's frame window_at,
  // and the write acts within WRITE_EFFECT_CYCLES after it. The landing is taken late, once pauses and cuts ahead
  // of it have moved the stream.
  task automatic write_window_in_frame();
    realtime landing;
    while ($realtime < frame_start(1'b0, window_at) - 2.0 * FRAME_BYTES * period_a_ns - WRITE_LAST_EDGE_NS)
      #(FRAME_BYTES * period_a_ns);
    landing = frame_start(1'b0, window_at) + window_byte * period_a_ns;
    if (landing - WRITE_LAST_EDGE_NS < bus_free_time()) begin
      fail($sformatf("scenario: WINDOW write landing at %0.3f ns, but the SPI is busy until %0.3f ns", landing,
                     bus_free_time()));
      return;
    end
    #(landing - WRITE_LAST_EDGE_NS - $realtime);
    spi_write(REG_WINDOW, window_value);
    window_n = clamp_window(window_value);
    window_done = 1'b1;
    note($sformatf("WINDOW = %0d, %0.1f ns after the planned edge on byte %0d of port A frame %0d", window_n,
                   spi_last_edge_time - landing, window_byte, window_at));
  endtask

  function automatic void check_scenario_done();
    if (cut_a_at >= 0 && !cut_done)
      fail($sformatf("scenario: port A frame %0d was never cut", cut_a_at));
    if (stop_b_at >= 0 && !stop_done)
      fail($sformatf("scenario: sb_clk never stopped in port B frame %0d", stop_b_at));
    if (window_at >= 0 && !window_done)
      fail($sformatf("scenario: WINDOW was never written in port A frame %0d", window_at));
  endfunction

  task automatic check_slips();
    logic [31:0] value;
    spi_read(REG_SLIPS, value);
    if (value[15:0] != slips_a || value[31:16] != slips_b)
      fail($sformatf("SLIPS reads %0d dropped frames on port A and %0d on port B, the model drops %0d and %0d",
                     value[15:0], value[31:16], slips_a, slips_b));
  endtask

  // Scenario runs

  task automatic run_stream();
    realtime deadline;
    logic [31:0] value;
    apply_config(1'b0);
    start_streams(1'b0);
    add_event(reset_a_on, 1'b0, CONTROL_PORT_A_RESET, 1'b1, "port A reset on");
    add_event(reset_a_off, 1'b0, CONTROL_PORT_A_RESET, 1'b0, "port A reset off");
    add_event(reset_b_on, 1'b1, CONTROL_PORT_B_RESET, 1'b1, "port B reset on");
    add_event(reset_b_off, 1'b1, CONTROL_PORT_B_RESET, 1'b0, "port B reset off");
    add_event(engine_reset_on, 1'b0, CONTROL_ENGINE_RESET, 1'b1, "engine reset on");
    add_event(engine_reset_off, 1'b0, CONTROL_ENGINE_RESET, 1'b0, "engine reset off");
    if (event_edge.size() > 0)
      fork
        run_events();
      join_none
    if (window_at >= 0)
      fork
        write_window_in_frame();
      join_none

    deadline = frame_start(1'b0, frames_a);
    if (frame_start(1'b1, frames_b) > deadline)
      deadline = frame_start(1'b1, frames_b);
    deadline = deadline + 100000.0;
    deadline += pause_bytes * (pause_count(1'b0, frames_a) * period_a_ns + pause_count(1'b1, frames_b) * period_b_ns);
    if (stop_b_at >= 0)
      deadline += stop_b_ps / 1000.0;
    wait_samples(samples, deadline, "scenario");

    end_checks(ports_in_spec());

    if (reset_a_on >= 0 && engine_reset_on < 0)
      check_port_valid(reset_a_on, reset_a_off, ST_VALID_A, "A");
    if (reset_b_on >= 0 && engine_reset_on < 0)
      check_port_valid(reset_b_on, reset_b_off, ST_VALID_B, "B");
    if (reset_a_on < 0 && reset_b_on < 0 && engine_reset_on < 0 && stop_b_at < 0 && ports_in_spec()
        && drift_stays_in_frame()) begin
      if (seen_slip)
        fail("a sample carried the slip bit, though the ports stay within a frame of each other");
      spi_read(REG_SLIPS, value);
      if (value != 32'h0)
        fail($sformatf("SLIPS reads %08h, though the ports stay within a frame of each other", value));
    end
    if (test_name == "overrun" && skipped_total == 0)
      fail("no window was skipped in the overrun run");
    if (test_name == "overrun")
      run_overflow_checks();
    if (workload != 0)
      report_workload();
    if (pause_bytes > 0)
      check_pauses();
    if (slips_a >= 0 || slips_b >= 0)
      check_slips();
    check_scenario_done();
  endtask

  // SPI run

  function automatic logic [31:0] readback(logic [6:0] address, logic [31:0] value);
    case (address)
      REG_CONTROL:    return value & 32'h0000_0173;
      REG_WINDOW:     return clamp_window(value);
      REG_SHIFTS:     return (value[14:12] > 4) ? ((value & 32'h0007_0FFF) | 32'h0000_4000) : (value & 32'h0007_7FFF);
      REG_POLARITY:   return value & 32'h0000_FFFF;
      REG_COEF_ADDR:  return value & 32'h0000_00FF;
      REG_IRQ_ENABLE: return value & 32'h0000_003F;
      default:        return value;
    endcase
  endfunction

  task automatic check_reset_values(string when);
    expect_register(REG_ID, ID_VALUE, when);
    expect_register(REG_CONTROL, 32'h0, when);
    expect_register(REG_WINDOW, window_min, when);
    expect_register(REG_NCO_A, 32'h0, when);
    expect_register(REG_NCO_B, 32'h0, when);
    expect_register(REG_SHIFTS, 32'h0004_0848, when);
    expect_register(REG_POLARITY, 32'd64, when);
    expect_register(REG_TRIGGER, 32'h0004_0800, when);
    expect_register(REG_GATE, 32'h7FFF_8001, when);
    expect_register(REG_COEF_ADDR, 32'h0, when);
    expect_register(REG_IRQ_ENABLE, 32'h0, when);
    expect_register(REG_IRQ_STATUS, 32'h0, when);
    expect_register(REG_SNAPSHOT, 32'h0, when);
    expect_register(REG_SLIPS, 32'h0, when);
    expect_register(REG_LAST_CYCLES, 32'h0, when);
  endtask

  // Waits up to max_cycles core cycles after from_cycle for irq_n to reach level
  task automatic expect_irq_n(logic level, longint from_cycle, int max_cycles, string what);
    while (irq_n !== level && core_cycles - from_cycle <= max_cycles)
      @(posedge core_clk);
    if (irq_n !== level)
      fail($sformatf("irq_n is not %b within %0d core cycles %s", level, max_cycles, what));
    else
      note($sformatf("irq_n %b after %0d core cycles %s", level, core_cycles - from_cycle, what));
  endtask

  task automatic check_irq_n_holds(logic level, int cycles, string what);
    repeat (cycles) begin
      @(posedge core_clk);
      if (irq_n !== level) begin
        fail($sformatf("irq_n is not held at %b %s", level, what));
        break;
      end
    end
  endtask

  task automatic run_register_checks();
    logic [6:0]  rw_registers[10];
    logic [31:0] patterns[4];
    logic [31:0] window_values[9];
    logic [31:0] value;
    logic [31:0] coef_words[3];
    logic [63:0] unused;

    check_reset_values("reset value");

    // read and write of every field
    rw_registers = '{REG_CONTROL, REG_WINDOW, REG_NCO_A, REG_NCO_B, REG_SHIFTS, REG_POLARITY, REG_TRIGGER,
                     REG_GATE, REG_COEF_ADDR, REG_IRQ_ENABLE};
    patterns = '{32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'hFFFF_FFFF, 32'h0000_0000};
    foreach (patterns[p])
      foreach (rw_registers[r]) begin
        spi_write(rw_registers[r], patterns[p]);
        expect_register(rw_registers[r], readback(rw_registers[r], patterns[p]),
                        $sformatf("read-back of 0x%08h", patterns[p]));
      end

    // WINDOW clamp
    window_values = '{0, 1, window_min - 1, window_min, window_min + 1, 4095, 4096, 4097, 8191};
    foreach (window_values[i]) begin
      spi_write(REG_WINDOW, window_values[i]);
      expect_register(REG_WINDOW, clamp_window(window_values[i]), $sformatf("WINDOW after writing %0d",
                      window_values[i]));
    end

    // hist_gain clamp
    for (int gain = 0; gain < 8; gain++) begin
      spi_write(REG_SHIFTS, 32'h0004_0848 | (gain << 12));
      expect_register(REG_SHIFTS, 32'h0004_0848 | ((gain > 4 ? 4 : gain) << 12),
                      $sformatf("SHIFTS with hist_gain %0d", gain));
    end

    // read-only registers and unlisted addresses
    spi_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    spi_write(REG_SNAPSHOT, 32'hFFFF_FFFF);
    expect_register(REG_SNAPSHOT, 32'h0, "SNAPSHOT after a write");
    spi_write(REG_SLIPS, 32'hFFFF_FFFF);
    expect_register(REG_SLIPS, 32'h0, "SLIPS after a write");
    spi_write(REG_LAST_CYCLES, 32'hFFFF_FFFF);
    expect_register(REG_LAST_CYCLES, 32'h0, "LAST_CYCLES after a write");
    spi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones");
    spi_write(REG_WINDOW, 32'd100);
    spi_write(7'h12, 32'hFFFF_FFFF);
    spi_write(7'h7F, 32'hFFFF_FFFF);
    expect_register(7'h12, 32'h0, "unlisted address 0x12");
    expect_register(7'h10, 32'h0, "unlisted address 0x10");
    expect_register(7'h7F, 32'h0, "unlisted address 0x7F");
    expect_register(REG_WINDOW, 32'd100, "WINDOW after writes to unlisted addresses");

    // COEF_DATA write, increment with wrap, and read-back
    coef_words = '{32'h1234_8765, 32'hFEDC_0123, 32'h8001_7FFF};
    spi_write(REG_COEF_ADDR, 32'hFE);
    foreach (coef_words[i])
      spi_write(REG_COEF_DATA, coef_words[i]);
    expect_register(REG_COEF_ADDR, 32'h01, "COEF_ADDR after three COEF_DATA writes from 0xFE");
    foreach (coef_words[i]) begin
      spi_write(REG_COEF_ADDR, (32'hFE + i) & 32'hFF);
      expect_register(REG_COEF_DATA, coef_words[i], $sformatf("COEF_DATA read-back at 0x%02h", (8'hFE + i)));
      expect_register(REG_COEF_ADDR, (32'hFE + i) & 32'hFF, "COEF_ADDR after a COEF_DATA read");
    end

    // cut-short transfers have no effect
    spi_write(REG_NCO_A, 32'h1357_9BDF);
    spi_transfer(WRITE_BITS - 1, {25'h0, 1'b0, REG_NCO_A, 32'h2468_ACE0} >> 1, 8, unused);
    spi_transfer(20, {25'h0, 1'b0, REG_NCO_A, 32'h2468_ACE0} >> 20, 8, unused);
    spi_transfer(5, {25'h0, 1'b0, REG_NCO_A, 32'h2468_ACE0} >> 35, 5, unused);
    spi_transfer(30, {16'h0, 1'b1, REG_NCO_A, 8'h00, 32'h0} >> 18, 16, unused);
    expect_register(REG_NCO_A, 32'h1357_9BDF, "NCO_A after cut-short transfers");

    // bits after the last data bit are ignored
    spi_transfer(WRITE_BITS + 8, {16'h0, 1'b0, REG_NCO_B, 32'hC0DE_F00D, 8'hA5}, 8, unused);
    expect_register(REG_NCO_B, 32'hC0DE_F00D, "NCO_B after a write with eight extra bits");
    spi_transfer(READ_BITS + 8, {8'h0, 1'b1, REG_NCO_B, 8'h00, 32'h0, 8'h00}, 16, unused);
    if (unused[39:8] !== 32'hC0DE_F00D)
      fail($sformatf("read with extra clocks returns 0x%08h, expected 0xC0DEF00D", unused[39:8]));
    expect_register(REG_NCO_B, 32'hC0DE_F00D, "NCO_B after a read with extra bits");

    // back-to-back write and read of one register at the least spacing
    for (int i = 0; i < 4; i++) begin
      value = $urandom;
      spi_write(REG_TRIGGER, value);
      expect_register(REG_TRIGGER, value, "TRIGGER read 50 ns after its write");
    end
  endtask

  function automatic void clear_seen_flags();
    seen_overrun = 1'b0;
    seen_slip = 1'b0;
    seen_trigger = 1'b0;
    seen_saturation = 1'b0;
  endfunction

  // The sample bit, its enable and its W1C, each seen on irq_n. A write acts within five core cycles of its last
  // rising edge, and we allow two more for the synchronizer and the irq_n register.
  task automatic run_irq_checks();
    logic [31:0] value;
    logic [31:0] saved_enable;
    realtime     deadline;
    int          count;

    saved_enable = shadow[REG_IRQ_ENABLE];
    deadline = $realtime + 2.0 * window_n * FRAME_BYTES * period_a_ns + 100000.0;
    wait_samples(1, deadline, "first sample, for the interrupt checks");
    if (received < 1)
      return;

    spi_read(REG_IRQ_STATUS, value);
    if (!value[0])
      fail("IRQ_STATUS.sample is clear after a motion sample");
    spi_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq_n(1'b1, spi_last_edge_cycle, WRITE_EFFECT_CYCLES + 2, "after IRQ_ENABLE is cleared");
    spi_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq_n(1'b0, spi_last_edge_cycle, WRITE_EFFECT_CYCLES + 2, "after IRQ_ENABLE.sample is set");
    spi_write(REG_IRQ_STATUS, 32'hFFFF_FFFE);
    clear_seen_flags();
    check_irq_n_holds(1'b0, 16, "after a write of 0 to IRQ_STATUS.sample");
    spi_read(REG_IRQ_STATUS, value);
    if (!value[0])
      fail("IRQ_STATUS.sample was cleared by a write of 0");
    spi_write(REG_IRQ_STATUS, 32'h1);
    expect_irq_n(1'b1, spi_last_edge_cycle, WRITE_EFFECT_CYCLES + 2, "after IRQ_STATUS.sample is cleared");
    spi_read(REG_IRQ_STATUS, value);
    if (value[0])
      fail("IRQ_STATUS.sample is still set after its W1C");

    count = received;
    deadline = $realtime + 2.0 * window_n * FRAME_BYTES * period_a_ns + 100000.0;
    wait_samples(count + 1, deadline, "second sample, for the interrupt checks");
    if (received > count)
      expect_irq_n(1'b0, sample_cycle[count], 8, "after the last byte of the next sample");
    spi_write(REG_IRQ_STATUS, 32'h3F);
    clear_seen_flags();
    spi_write(REG_IRQ_ENABLE, saved_enable);
  endtask

  // A read that starts while rst_n is low, with spi_mosi high after the command byte as a master sends its dummy
  // bits. rst_n rises in the low phase after rising edge `edges`. A slave that started to count there would take
  // the following bits as a write command, so every register must keep its reset value.
  task automatic read_across_rst_n(logic [6:0] address, int edges);
    logic [63:0] unused;
    if ($realtime < bus_free_time())
      #(bus_free_time() - $realtime);
    monitors_on = 1'b0;
    rst_n = 1'b0;
    #(100.0);
    fork
      spi_transfer(READ_BITS, {16'h0, 1'b1, address, 40'hFF_FFFF_FFFF}, 0, unused);
      begin
        repeat (edges)
          @(negedge spi_sclk);
        #(SPI_HALF_NS / 2.0);
        rst_n = 1'b1;
        note_rst_n_release();
      end
    join
    check_reset_values($sformatf("after a read of 0x%02h with rst_n rising after its rising edge %0d", address,
                                 edges));
  endtask

  task automatic run_spi();
    realtime deadline;
    run_register_checks();

    // transfers in progress when rst_n rises
    for (int edges = 1; edges <= 3; edges++) begin
      read_across_rst_n(REG_ID, edges);
      read_across_rst_n(REG_WINDOW, edges);
    end

    // Start the scenario from rst_n, with the coefficient words used above cleared again
    spi_write(REG_COEF_ADDR, 32'hFE);
    repeat (3)
      spi_write(REG_COEF_DATA, 32'h0);
    chip_reset(200.0);
    first_access_after_reset();
    check_reset_values("reset value after rst_n");
    apply_config(1'b0);
    start_streams(1'b0);
    run_irq_checks();

    deadline = frame_start(1'b0, frames_a);
    if (frame_start(1'b1, frames_b) > deadline)
      deadline = frame_start(1'b1, frames_b);
    wait_samples(samples, deadline + 100000.0, "scenario");
    end_checks(1'b1);
  endtask

  // Resets run

  function automatic int first_frame_after(bit port_b, realtime moment);
    real     length;
    realtime start;
    int      frame;
    length = FRAME_BYTES * (port_b ? period_b_ns : period_a_ns);
    start = port_b ? stream_start_b : stream_start_a;
    frame = int'($ceil((moment - start) / length));
    return (frame < 0) ? 0 : frame;
  endfunction

  function automatic logic [15:0] valid_mask();
    logic [15:0] mask;
    mask = 16'h0;
    mask[ST_VALID_A] = (frames_a > 0) && control_value[0];
    mask[ST_VALID_B] = (frames_b > 0) && control_value[1];
    return mask;
  endfunction


  // Earliest release edge of a set-and-clear pair of CONTROL writes started from now
  function automatic realtime earliest_release();
    return bus_free_time() + WRITE_LAST_EDGE_NS + WRITE_SPACING_NS + 10.0;
  endfunction

  // A release 80 ns ahead of a frame lets the reset end before the third edge of the port clock that carries
  // the frame pin, which is the first access that the port must take.
  function automatic realtime release_before_frame(bit port_b, realtime earliest);
    return frame_start(port_b, first_frame_after(port_b, earliest + 80.0)) - 80.0;
  endfunction

  // For an engine reset both ports open their first window at their next frame. The release is put ahead of a
  // port A frame unless a port B frame would start too close to it to say which frame comes first.
  function automatic realtime engine_release_edge(realtime earliest);
    realtime landing;
    realtime other;
    if (frames_a == 0)
      return release_before_frame(1'b1, earliest);
    landing = release_before_frame(1'b0, earliest);
    if (frames_b == 0)
      return landing;
    other = frame_start(1'b1, first_frame_after(1'b1, landing - 30.0));
    if (other > landing + 60.0)
      return landing;
    return release_before_frame(1'b1, earliest);
  endfunction

  task automatic write_control_at(realtime landing, logic [31:0] value);
    realtime begin_time;
    begin_time = landing - WRITE_LAST_EDGE_NS;
    if (begin_time < bus_free_time())
      fail($sformatf("bench: CONTROL write for %0.3f ns cannot start in time", landing));
    else
      #(begin_time - $realtime);
    spi_write(REG_CONTROL, value);
  endtask

  // Set and clear a CONTROL reset with two writes at the least spacing, the shortest pulse that SPI can make.
  // The clear lands at release_edge.
  task automatic control_pulse(logic [31:0] mask, realtime release_edge, string what);
    logic [31:0] restore;
    restore = control_value & ~mask;
    write_control_at(release_edge - WRITE_SPACING_NS, control_value | mask);
    spi_write(REG_CONTROL, restore);
    note($sformatf("%s from %0.3f ns to %0.3f ns", what, release_edge - WRITE_SPACING_NS, spi_last_edge_time));
  endtask

  task automatic randomize_registers();
    spi_write(REG_NCO_A, $urandom);
    spi_write(REG_NCO_B, $urandom);
    spi_write(REG_SHIFTS, $urandom & 32'h0007_7FFF);
    spi_write(REG_POLARITY, $urandom_range(0, 200));
    spi_write(REG_TRIGGER, $urandom);
    spi_write(REG_GATE, $urandom);
    spi_write(REG_IRQ_ENABLE, $urandom & 32'h3F);
  endtask

  task automatic check_registers_kept(string what);
    expect_register(REG_NCO_A, shadow[REG_NCO_A], what);
    expect_register(REG_SHIFTS, readback(REG_SHIFTS, shadow[REG_SHIFTS]), what);
    expect_register(REG_CONTROL, readback(REG_CONTROL, control_value), what);
  endtask

  // Waits for a sample that carries the valid bit of every enabled port that streams
  task automatic wait_recovery(string what, int windows);
    int          start;
    logic [15:0] mask;
    realtime     deadline;
    start = received;
    mask = valid_mask();
    deadline = $realtime + windows * window_n * FRAME_BYTES * period_a_ns + 60000.0;
    forever begin
      if (received > start && (sample_status[received-1] & mask) == mask) begin
        note($sformatf("recovered after %s: sample %0d, number %0d, status %04h", what, received - 1,
                       sample_number[received-1], sample_status[received-1]));
        return;
      end
      if ($realtime > deadline) begin
        fail($sformatf("no sample with valid bits %04h within %0d windows after %s", mask, windows, what));
        return;
      end
      #(20.0);
    end
  endtask

  // The window that follows a reset must open with the first frame after the release. The sample's close
  // comes from LAST_CYCLES, and one frame too late would put it 77 core cycles further on.
  task automatic check_first_window(realtime release_edge, string what, int expected_number);
    int          first[2];
    longint      close_expected;
    longint      close_seen;
    int          count;
    logic [31:0] value;
    realtime     deadline;
    close_expected = 0;
    for (int port = 0; port < 2; port++) begin
      first[port] = first_frame_after(port[0], release_edge + 60.0) + window_n - 1;
      if ((port == 0 ? frames_a : frames_b) == 0 || !control_value[port])
        first[port] = -1;
    end
    deadline = $realtime + (window_n + 4) * FRAME_BYTES * period_a_ns + 1000.0;
    while ((first[0] >= 0 && frame_end_cycle_a.size() <= first[0]) || (first[1] >= 0 && frame_end_cycle_b.size() <= first[1])) begin
      if ($realtime > deadline) begin
        fail("bench: the streams stopped");
        return;
      end
      #(20.0);
    end
    if (first[0] >= 0)
      close_expected = frame_end_cycle_a[first[0]];
    if (first[1] >= 0 && frame_end_cycle_b[first[1]] > close_expected)
      close_expected = frame_end_cycle_b[first[1]];
    count = received;
    wait_samples(count + 1, $realtime + 100000.0, {"first window after ", what});
    if (received <= count)
      return;
    spi_read(REG_LAST_CYCLES, value);
    close_seen = sample_cycle[count] - value[15:0];
    note($sformatf("%s: window closed %0d core cycles after the last byte of its last frame", what,
                   close_seen - close_expected));
    if (close_seen < close_expected || close_seen > close_expected + 72)
      fail($sformatf("%s: the first window closed %0d core cycles after the last byte of frame %0d/%0d (A/B), so it did not open with the first frame after the release",
                     what, close_seen - close_expected, first[0], first[1]));
    if (expected_number >= 0 && sample_number[count] != expected_number)
      fail($sformatf("%s: first sample carries number %0d, expected %0d", what, sample_number[count], expected_number));
  endtask

  task automatic wait_in_frame();
    #(($urandom_range(0, 63) + 0.5) * period_a_ns);
  endtask

  // Reset edge swept over four sa_clk cycles around the FIFO write of coil 5 (its last byte is byte 23)
  task automatic sweep_port_reset_over_fifo_write();
    realtime set_edge;
    int      frame;
    for (int step = 0; step < 16; step++) begin
      frame = first_frame_after(1'b0, bus_free_time() + WRITE_LAST_EDGE_NS + 50.0);
      set_edge = frame_start(1'b0, frame) + 23 * period_a_ns - 45.0 + step * 2.5;
      if (set_edge - WRITE_LAST_EDGE_NS < bus_free_time())
        set_edge = set_edge + FRAME_BYTES * period_a_ns;
      write_control_at(set_edge, control_value | CONTROL_PORT_A_RESET);
      spi_write(REG_CONTROL, control_value & ~CONTROL_PORT_A_RESET);
    end
    note("port A reset swept over one FIFO write");
  endtask

  task automatic sweep_rst_n_over_fifo_write();
    realtime fall;
    logic [31:0] enables;
    enables = control_value & 32'h3;
    for (int step = 0; step < 16; step++) begin
      fall = frame_start(1'b0, first_frame_after(1'b0, $realtime + 100.0)) + 23 * period_a_ns - 45.0 + step * 2.5;
      #(fall - $realtime);
      chip_reset(100.0);
      #(100.0);
      spi_write(REG_CONTROL, enables);
    end
    note("rst_n swept over one FIFO write");
  endtask

  // rst_n falls from 10 ns before to 46 ns after the last rising edge of a write, across the toggle's crossing
  // into core_clk. The register must read its reset value afterwards, and the next write must be taken once.
  task automatic sweep_rst_n_over_spi_write();
    logic [31:0] pattern;
    for (int step = 0; step < 9; step++) begin
      pattern = $urandom | 32'h1;
      if ($realtime < bus_free_time())
        #(bus_free_time() - $realtime);
      fork
        spi_write(REG_NCO_A, pattern);
        begin
          #(WRITE_LAST_EDGE_NS - 10.0 + step * 7.0);
          chip_reset(100.0);
        end
      join
      #(100.0);
      expect_register(REG_NCO_A, 32'h0, $sformatf("NCO_A after rst_n %0.1f ns from the last edge of its write",
                      step * 7.0 - 10.0));
      spi_write(REG_NCO_A, ~pattern);
      expect_register(REG_NCO_A, ~pattern, "NCO_A written after rst_n");
    end
    note("rst_n swept over one SPI write");
  endtask

  // Stopped link. The port idles for STOP_FRAMES frames and resumes JOIN_LAG_BYTES behind the other port, so
  // that its first frame after joining starts inside the other port's last frame of a window. Every window must
  // still close in its turn, from the LAST_CYCLES of each sample. Windows that close while the link is down
  // carry only the other port's valid bit, and windows from two windows after the resume carry both.
  localparam int STOP_FRAMES = 150;
  localparam int JOIN_LAG_BYTES = 46;
  localparam int STOP_CYCLES = 256;
  localparam int FRAME_CYCLES = 77;

  task automatic stop_link(bit port_b);
    string       name;
    int          phase;
    int          first;
    int          index;
    int          down_count;
    bit          joined;
    longint      close_cycle[$];
    longint      window_cycles;
    longint      spacing;
    longint      slack;
    logic [15:0] status;
    logic [31:0] value;
    realtime     deadline;
    name = port_b ? "port B" : "port A";
    window_cycles = longint'(window_n * FRAME_BYTES * period_a_ns / core_period_ns);
    phase = ((shift_bytes[port_b] - shift_bytes[!port_b]) % FRAME_BYTES + FRAME_BYTES) % FRAME_BYTES;
    hold_end_cycle[port_b] = -1;
    hold_bytes[port_b] = STOP_FRAMES * FRAME_BYTES + (JOIN_LAG_BYTES - phase + FRAME_BYTES) % FRAME_BYTES;
    first = received;
    deadline = $realtime + (STOP_FRAMES + 4 * window_n) * FRAME_BYTES * period_a_ns;
    joined = 1'b0;
    while (!joined) begin
      index = first + close_cycle.size();
      wait_samples(index + 1, deadline, {name, " stopped and resumed"});
      if (received <= index)
        return;
      spi_read(REG_LAST_CYCLES, value);
      close_cycle.push_back(sample_cycle[index] - value[15:0]);
      joined = hold_end_cycle[port_b] >= 0
               && close_cycle[close_cycle.size()-1] > hold_end_cycle[port_b] + 2 * window_cycles + STOP_CYCLES;
    end
    note($sformatf("%s stopped for %0d bytes, core cycles %0d to %0d", name, shift_bytes[port_b],
                   hold_start_cycle[port_b], hold_end_cycle[port_b]));

    // A window may close early by the lag between the ports, or late by the time the stop takes to be noticed
    slack = STOP_CYCLES + 2 * FRAME_CYCLES;
    down_count = 0;
    foreach (close_cycle[i]) begin
      status = sample_status[first + i];
      if (i > 0) begin
        spacing = close_cycle[i] - close_cycle[i-1];
        if (spacing < window_cycles - slack || spacing > window_cycles + slack)
          fail($sformatf("%s stopped: window of sample %0d closed %0d core cycles after the previous one, a window is %0d",
                         name, first + i, spacing, window_cycles));
      end
      if (status[port_b ? ST_VALID_A : ST_VALID_B] !== 1'b1)
        fail($sformatf("%s stopped: sample %0d (status %04h) lacks the other port's valid bit", name, first + i,
                       status));
      if (close_cycle[i] > hold_start_cycle[port_b] + STOP_CYCLES + FRAME_CYCLES
          && close_cycle[i] <= hold_end_cycle[port_b]) begin
        down_count++;
        if (status[port_b ? ST_VALID_B : ST_VALID_A] !== 1'b0)
          fail($sformatf("%s stopped: sample %0d (status %04h) closed while the link was down but keeps its valid bit",
                         name, first + i, status));
      end
      if (close_cycle[i] > hold_end_cycle[port_b] + 2 * window_cycles + STOP_CYCLES
          && status[port_b ? ST_VALID_B : ST_VALID_A] !== 1'b1)
        fail($sformatf("%s stopped: sample %0d (status %04h), two windows after the link resumed, lacks its valid bit",
                       name, first + i, status));
    end
    if (down_count == 0)
      fail($sformatf("%s stopped: no window closed while the link was down", name));
  endtask

  // Engine reset against the motion port. The write of CONTROL = 0x43 is held before its last rising edge,
  // which is then put in quarter-cycle steps over two core cycles, either after a launch edge between samples
  // or ahead of the launch of a sample's eighth byte. In this design a write acts on the third core edge after
  // the first one that follows its last rising edge. Between samples the reset is therefore set on a launch
  // edge in the first four steps and on the edge between two launch edges in the last four. Ahead of the
  // eighth byte the steps set it in the second and in the first cycle after that launch, and a last step sets
  // it one cycle before the launch, which cuts the byte. GATE at its reset value passes every sample, so
  // mo_resp_gate is high whenever the reset acts.
  localparam logic [31:0] GATE_OPEN = 32'h7FFF_8001;
  localparam int ENGINE_STEPS = 8;

  realtime engine_release = 0.0;
  int      engine_first = 0;
  longint  close_latency = -1;

  // Last byte of the last frame of window `number` after the engine reset released at `release_edge`, on the
  // later port, in core cycles (-1 while that frame has not ended)
  function automatic longint window_end_cycle(realtime release_edge, int number);
    longint last;
    int     frame;
    last = 0;
    for (int port = 0; port < 2; port++) begin
      frame = first_frame_after(port[0], release_edge + 60.0) + (number + 1) * window_n - 1;
      if (port == 0) begin
        if (frame >= frame_end_cycle_a.size())
          return -1;
        if (frame_end_cycle_a[frame] > last)
          last = frame_end_cycle_a[frame];
      end else begin
        if (frame >= frame_end_cycle_b.size())
          return -1;
        if (frame_end_cycle_b[frame] > last)
          last = frame_end_cycle_b[frame];
      end
    end
    return last;
  endfunction

  task automatic release_engine();
    engine_release = engine_release_edge(bus_free_time() + WRITE_LAST_EDGE_NS + 10.0);
    write_control_at(engine_release, 32'h0000_0003);
    engine_first = received;
  endtask

  function automatic realtime sample_deadline(int windows);
    return $realtime + windows * window_n * FRAME_BYTES * period_a_ns + 60000.0;
  endfunction

  // The latency from the last frame's end to the window close, from the first sample after a release and its
  // LAST_CYCLES. It then turns the bench's own timing of a sample into the count that LAST_CYCLES must hold.
  // The close moves by a core cycle with the phase of the port clocks, so that count is good to one cycle.
  task automatic measure_close_latency();
    logic [31:0] value;
    longint      window_end;
    spi_read(REG_LAST_CYCLES, value);
    window_end = window_end_cycle(engine_release, 0);
    close_latency = sample_cycle[engine_first] - value[15:0] - window_end;
    note($sformatf("window close %0d core cycles after the end of its last frame", close_latency));
    if (window_end < 0 || close_latency < 0 || close_latency > 72)
      fail($sformatf("first window after an engine reset closed %0d core cycles after the end of its last frame",
                     close_latency));
  endtask

  // The write lands after sample `after` (counted from 0) following the last release
  task automatic engine_reset_between_samples(int step, int after);
    realtime landing;
    wait_samples(engine_first + 1, sample_deadline(3), "first sample after an engine reset");
    if (close_latency < 0)
      measure_close_latency();
    fork
      spi_write(REG_CONTROL, 32'h0000_0043, 1'b1);
      begin
        wait (spi_holding);
        wait_samples(engine_first + after + 1, sample_deadline(2), "sample ahead of an engine reset");
        landing = mo_rise_time + core_period_ns * (16.5 + 0.125 + 0.25 * step);
        if (mo_resp_gate !== 1'b1)
          fail("mo_resp_gate is low after a sample with GATE at its reset value");
        spi_release_at = landing;
      end
    join
    note($sformatf("engine reset written %0.3f ns after a launch edge, between samples",
                   (0.125 + 0.25 * step) * core_period_ns));
    release_engine();
  endtask

  // The write lands `cycles` core cycles ahead of the launch of the eighth byte of sample `target` after the
  // last release. Whether that byte was captured decides what IRQ_STATUS, irq_n, SNAPSHOT and LAST_CYCLES hold.
  task automatic engine_reset_before_last_byte(real cycles, int target);
    realtime     release_edge;
    realtime     hold_start;
    realtime     deadline;
    int          count;
    logic [31:0] snapshot_before;
    logic [31:0] last_cycles_before;
    logic [31:0] status;
    logic [31:0] value;
    longint      window_end;
    longint      expected;
    string       what;
    release_edge = engine_release;
    wait_samples(engine_first + target, sample_deadline(3), "samples ahead of the cut one");
    spi_write(REG_IRQ_STATUS, 32'h1);
    spi_read(REG_SNAPSHOT, snapshot_before);
    spi_read(REG_LAST_CYCLES, last_cycles_before);
    count = received;
    fork
      spi_write(REG_CONTROL, 32'h0000_0043, 1'b1);
      begin
        wait (spi_holding);
        hold_start = $realtime;
        deadline = sample_deadline(3);
        while (valid_rise_time < hold_start && $realtime < deadline)
          #(10.0);
        if (valid_rise_time < hold_start) begin
          fail("no motion sample started for the engine reset at its last byte");
          spi_release_at = $realtime + SPI_HALF_NS;
        end else
          spi_release_at = valid_rise_time + core_period_ns * (14.0 - cycles);
      end
    join
    release_engine();

    what = $sformatf("engine reset written %0.3f ns ahead of the eighth byte's launch", cycles * core_period_ns);
    spi_read(REG_IRQ_STATUS, status);
    if (received > count) begin
      note({what, ": sample captured"});
      if (received > count + 1)
        fail($sformatf("%s: %0d samples arrived around it", what, received - count));
      if (!status[0])
        fail({what, ": IRQ_STATUS.sample is clear after a sample whose eighth byte was captured"});
      if (irq_n !== 1'b0)
        fail({what, ": irq_n is high after a sample whose eighth byte was captured"});
      spi_read(REG_SNAPSHOT, value);
      if (value[15:0] != sample_number[count])
        fail($sformatf("%s: SNAPSHOT number %0d, the captured sample carried %0d", what, value[15:0],
                       sample_number[count]));
      spi_read(REG_LAST_CYCLES, value);
      window_end = window_end_cycle(release_edge, target);
      expected = sample_cycle[count] - window_end - close_latency;
      if (window_end < 0 || close_latency < 0)
        fail({what, ": the bench cannot time the captured sample"});
      else if (value[15:0] < expected - 1 || value[15:0] > expected + 1)
        fail($sformatf("%s: LAST_CYCLES %0d, the bench measured %0d for the captured sample", what, value[15:0],
                       expected));
    end else begin
      note({what, ": sample not captured"});
      if (status[0])
        fail({what, ": IRQ_STATUS.sample is set, but no eighth byte was captured"});
      if (irq_n !== 1'b1)
        fail({what, ": irq_n is low, but no eighth byte was captured"});
      expect_register(REG_SNAPSHOT, snapshot_before, {what, ", no sample captured"});
      expect_register(REG_LAST_CYCLES, last_cycles_before, {what, ", no sample captured"});
    end
  endtask

  task automatic sweep_engine_reset_over_motion();
    spi_write(REG_GATE, GATE_OPEN);
    spi_write(REG_IRQ_ENABLE, 32'h1);
    spi_write(REG_CONTROL, 32'h0000_0043);
    release_engine();

    // Sample numbers restart at every release. The first step and the last cut each let one more sample pass
    // after the release, so that the sample at stake carries a number other than the one SNAPSHOT holds.
    for (int step = 0; step < ENGINE_STEPS; step++) begin
      engine_reset_between_samples(step, (step == 0) ? 1 : 0);
      engine_reset_before_last_byte(1.125 + 0.25 * step, 0);
    end
    engine_reset_before_last_byte(4.125, 1);
    note("engine reset swept over the motion port");
  endtask

  task automatic run_resets();
    realtime     landing;
    logic [31:0] enables;

    apply_config(1'b0);
    randomize_registers();
    start_streams(1'b1);
    enables = control_value & 32'h3;
    wait_recovery("the start of the streams", 3);

    // each reset alone in mid-traffic
    landing = release_before_frame(1'b0, earliest_release() + $urandom_range(0, 600));
    control_pulse(CONTROL_PORT_A_RESET, landing, "port A reset");
    check_registers_kept("registers after the port A reset");
    wait_recovery("the port A reset", 4);

    landing = release_before_frame(1'b1, earliest_release() + $urandom_range(0, 600));
    control_pulse(CONTROL_PORT_B_RESET, landing, "port B reset");
    check_registers_kept("registers after the port B reset");
    wait_recovery("the port B reset", 4);

    landing = engine_release_edge(earliest_release() + $urandom_range(0, 600));
    control_pulse(CONTROL_ENGINE_RESET, landing, "engine reset");
    check_registers_kept("registers after the engine reset");
    check_first_window(landing, "engine reset", 0);

    // a port reset with the other port disabled, so the first frame after it opens a window at once
    if (frames_a > 0 && control_value[0]) begin
      spi_write(REG_CONTROL, control_value & ~32'h2);
      landing = release_before_frame(1'b0, earliest_release());
      control_pulse(CONTROL_PORT_A_RESET, landing, "port A reset, port B disabled");
      check_first_window(landing, "port A reset, port B disabled", -1);
      spi_write(REG_CONTROL, control_value | enables);
      wait_recovery("enabling port B again", 4);
    end

    wait_in_frame();
    chip_reset(100.0);
    first_access_after_reset();
    check_reset_values("reset value after rst_n in mid-traffic");
    apply_config(1'b1);
    randomize_registers();
    wait_recovery("rst_n", 4);

    // all resets together at their shortest
    landing = engine_release_edge(earliest_release());
    control_pulse(CONTROL_PORT_A_RESET | CONTROL_PORT_B_RESET | CONTROL_ENGINE_RESET, landing, "all CONTROL resets");
    check_registers_kept("registers after all CONTROL resets");
    wait_recovery("all CONTROL resets", 4);

    wait_in_frame();
    spi_write(REG_CONTROL, control_value | CONTROL_PORT_A_RESET | CONTROL_PORT_B_RESET | CONTROL_ENGINE_RESET);
    #(300.0);
    chip_reset(100.0);
    first_access_after_reset();
    apply_config(1'b1);
    wait_recovery("rst_n during the CONTROL resets", 4);

    // reset edges in each cycle of a transfer between clocks
    sweep_port_reset_over_fifo_write();
    sweep_rst_n_over_fifo_write();
    sweep_rst_n_over_spi_write();

    apply_config(1'b1);
    randomize_registers();
    spi_write(REG_IRQ_STATUS, 32'h3F);
    clear_seen_flags();
    wait_recovery("the sweeps", 4);

    // each link stopped while the other runs on
    stop_link(1'b1);
    stop_link(1'b0);

    // engine reset steps after a sample and ahead of a sample's last byte
    sweep_engine_reset_over_motion();
    wait_samples(received + 2, $realtime + 3.0 * window_n * FRAME_BYTES * period_a_ns + 60000.0,
                 "samples after the resets");
    end_checks(1'b1);
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_dir = {"tests/cases/", test_name};
    for (int i = 0; i < 128; i++)
      shadow[i] = 32'h0;

    read_scenario();
    read_config();
    read_port_file("port_a.hex", frames_a, port_a_words);
    read_port_file("port_b.hex", frames_b, port_b_words);
    read_expect();
    period_a_ns = period_a_ps / 1000.0;
    period_b_ns = period_b_ps / 1000.0;
    note($sformatf("run %s: core_clk %0.3f ns, sa_clk %0.3f ns, sb_clk %0.3f ns, %0d samples, check %0d", test_name,
                   core_period_ns, period_a_ns, period_b_ns, samples, check));

    fork
      run_core_clock();
      run_clock_a();
      run_clock_b();
    join_none

    // rst_n starts high and spi_cs_n low, and both change after 1 ns. A flop with an asynchronous reset acts
    // on the reset's edge in simulation, and a reset that is held from time zero has none (the SPI shifter's
    // reset is rst_n and spi_cs_n together).
    if (error_count == 0) begin
      #1.0;
      spi_cs_n = 1'b1;
      chip_reset(500.0);
      first_access_after_reset();
      case (test_name)
        "spi":    run_spi();
        "resets": run_resets();
        default:  run_stream();
      endcase
    end

    note($sformatf("%0d samples received, %0d checks failed", received, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", error_count);
    $finish;
  end

  // A hang anywhere above still ends the run
  initial begin
    #(50_000_000.0);
    fail("watchdog: the run did not finish within 50 ms of simulated time");
    $display("BENCH FAIL: %0d checks failed", error_count);
    $finish;
  end

endmodule

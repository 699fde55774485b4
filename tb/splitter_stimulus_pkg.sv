package splitter_stimulus_pkg;

  import splitter_model_pkg::*;

  typedef struct {
    int period;
    int hsync_width;
    int de_offset;
    int width;
    int lines;
    int vsync_lines;
    int first_active;
    int active_lines;
  } raster_t;

  typedef struct {
    int         first;
    int         last;
    logic [1:0] allowed;     // raster event bits that may appear in the window
    logic [1:0] required;    // bits that must appear at least once
  } event_window_t;

  typedef struct {
    int fall;    // first edge that samples the reset low
    int rise;    // first edge that samples it high again
  } reset_pulse_t;

  typedef struct {
    int first;
    int last;
  } cycle_range_t;

  // Packet kinds
  localparam int PACKET_GOOD = 0;
  localparam int PACKET_BAD_HEADER = 1;
  localparam int PACKET_BAD_RESERVED = 2;
  localparam int PACKET_BAD_CHECK = 3;
  localparam int PACKET_SHORT = 4;
  localparam int PACKET_LONG = 5;
  localparam int PACKET_SINGLE = 6;

  // Matrix kinds
  localparam int MATRIX_IDENTITY = 0;
  localparam int MATRIX_BT709 = 1;
  localparam int MATRIX_BT601 = 2;
  localparam int MATRIX_RANDOM = 3;
  localparam int MATRIX_CLAMPING = 4;

  localparam raster_t SMALL = '{period: 24, hsync_width: 2, de_offset: 4, width: 16, lines: 12,
                                vsync_lines: 2, first_active: 2, active_lines: 8};
  localparam raster_t ODD_LINES = '{period: 24, hsync_width: 3, de_offset: 6, width: 14, lines: 9,
                                    vsync_lines: 1, first_active: 1, active_lines: 7};
  localparam raster_t OVER_WIDE = '{period: 4104, hsync_width: 2, de_offset: 2, width: 4098, lines: 2,
                                    vsync_lines: 1, first_active: 0, active_lines: 1};
  localparam raster_t FULL_WIDTH = '{period: 4104, hsync_width: 2, de_offset: 4, width: 4096, lines: 2,
                                     vsync_lines: 1, first_active: 0, active_lines: 1};
  localparam raster_t DE_TO_LINE_END = '{period: 24, hsync_width: 2, de_offset: 4, width: 20, lines: 12,
                                         vsync_lines: 2, first_active: 2, active_lines: 8};
  localparam raster_t NO_BLANKING = '{period: 40, hsync_width: 4, de_offset: 6, width: 28, lines: 5,
                                      vsync_lines: 1, first_active: 0, active_lines: 5};
  localparam raster_t SYNCS_ONLY = '{period: 60, hsync_width: 5, de_offset: 0, width: 0, lines: 3,
                                     vsync_lines: 1, first_active: 0, active_lines: 0};
  localparam raster_t DE_AT_FRAME_START = '{period: 60, hsync_width: 5, de_offset: 0, width: 8, lines: 3,
                                            vsync_lines: 1, first_active: 0, active_lines: 3};
  localparam raster_t EIGHT_LINES = '{period: 48, hsync_width: 4, de_offset: 4, width: 30, lines: 8,
                                      vsync_lines: 1, first_active: 1, active_lines: 6};

  class splitter_stimulus;

    string     test;
    bit [31:0] random_state;
    real       pix_period_ns;
    int        cycles;
    int        bus_cycles;
    int        errors;

    // PIXEL DOMAIN, BY EDGE
    logic [29:0] rx_data [];
    bit          rx_de [];
    bit          rx_hsync [];
    bit          rx_vsync [];
    bit          rx_pkt [];
    bit          sts_ready [];
    bit          mbist_en [];
    bit          pix_rst_n [];

    // BUS DOMAIN, BY EDGE
    logic [287:0] fb_data [];
    bit           fb_valid [];
    bit           bus_rst_n [];

    // EXPECTATIONS THE MODEL CANNOT DERIVE
    int            frame_starts[$];
    int            causes[$];
    event_window_t windows[$];
    reset_pulse_t  pix_resets[$];
    reset_pulse_t  bus_resets[$];
    int            check_from;
    int            bus_check_from;
    cycle_range_t  unjudged[$];        // the opening cycles of a test played after another
    cycle_range_t  bus_unjudged[$];
    bit            measure_throughput;
    int            throughput_from;
    bit            fine_coefficients;

    function new(string test_name, int test_seed, real period_ns);
      test = test_name;
      pix_period_ns = period_ns;
      random_state = 32'h9E3779B9 ^ (32'(test_seed) * 32'h01000193);
      if (random_state == 0)
        random_state = 32'h1;
      errors = 0;
      check_from = 0;
      bus_check_from = 0;
      measure_throughput = 1'b0;
      throughput_from = 0;
      fine_coefficients = 1'b0;
    endfunction

    // RANDOM NUMBERS

    function bit [31:0] next();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [9:0] random_component();
      int pick;
      pick = range(0, 15);
      if (pick == 0)
        return 10'd0;
      if (pick == 1)
        return 10'd1023;
      return 10'(next());
    endfunction

    function logic [29:0] random_pixel();
      return {random_component(), random_component(), random_component()};
    endfunction

    function void fail(string message);
      errors = errors + 1;
      $display("STIMULUS ERROR %s", message);
    endfunction

    // ARRAYS

    function void allocate(int cycle_count);
      logic [287:0] word;
      cycles = cycle_count;
      bus_cycles = int'(real'(cycles) * pix_period_ns / 1.0) + 64;
      rx_data = new[cycles];
      rx_de = new[cycles];
      rx_hsync = new[cycles];
      rx_vsync = new[cycles];
      rx_pkt = new[cycles];
      sts_ready = new[cycles];
      mbist_en = new[cycles];
      pix_rst_n = new[cycles];
      for (int c = 0; c < cycles; c++) begin
        rx_data[c] = random_pixel();
        rx_de[c] = 1'b0;
        rx_hsync[c] = 1'b0;
        rx_vsync[c] = 1'b0;
        rx_pkt[c] = 1'b0;
        sts_ready[c] = 1'b1;
        mbist_en[c] = 1'b0;
        pix_rst_n[c] = 1'b1;
      end
      fb_data = new[bus_cycles];
      fb_valid = new[bus_cycles];
      bus_rst_n = new[bus_cycles];
      for (int c = 0; c < bus_cycles; c++) begin
        for (int i = 0; i < 9; i++)
          word[32*i +: 32] = next();
        fb_data[c] = word;
        fb_valid[c] = chance(75);
        bus_rst_n[c] = 1'b1;
      end
    endfunction

    function int bus_edge(int pix_cycle);
      return int'(real'(pix_cycle) * pix_period_ns / 1.0);
    endfunction

    function void pix_reset(int fall, int length);
      for (int c = fall; c < fall + length && c < cycles; c++)
        pix_rst_n[c] = 1'b0;
      pix_resets.push_back('{fall: fall, rise: fall + length});
    endfunction

    function void bus_reset(int fall, int length);
      for (int c = fall; c < fall + length && c < bus_cycles; c++)
        bus_rst_n[c] = 1'b0;
      bus_resets.push_back('{fall: fall, rise: fall + length});
    endfunction

    function void start_with_resets();
      pix_reset(0, 8);
      bus_reset(0, 6);
      check_from = 5;
      bus_check_from = 4;
    endfunction

    function void set_ready(int first, int last, bit value);
      for (int c = first; c <= last && c < cycles; c++)
        sts_ready[c] = value;
    endfunction

    function void random_ready(int first, int last, int percent);
      for (int c = first; c <= last && c < cycles; c++)
        sts_ready[c] = chance(percent);
    endfunction

    function void set_mbist(int first, int last, bit value);
      for (int c = first; c <= last && c < cycles; c++)
        mbist_en[c] = value;
    endfunction

    function bit judged(int cycle);
      if (cycle < check_from)
        return 1'b0;
      foreach (unjudged[i])
        if (cycle >= unjudged[i].first && cycle <= unjudged[i].last)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit bus_judged(int edge_index);
      if (edge_index < bus_check_from)
        return 1'b0;
      foreach (bus_unjudged[i])
        if (edge_index >= bus_unjudged[i].first && edge_index <= bus_unjudged[i].last)
          return 1'b0;
      return 1'b1;
    endfunction

    // SEQUENCES

    // Plays another test after this one, so that a single run holds both.
    // The later test opens with its own resets, and its cycles before its
    // own check_from are not judged, as when it runs alone.
    function void append(splitter_stimulus part);
      int offset;
      int bus_offset;
      offset = cycles;
      bus_offset = bus_edge(offset);
      $display("STIMULUS test %s starts at cycle %0d, and its own cycles above count from there", part.test, offset);

      rx_data = new[offset + part.cycles](rx_data);
      rx_de = new[offset + part.cycles](rx_de);
      rx_hsync = new[offset + part.cycles](rx_hsync);
      rx_vsync = new[offset + part.cycles](rx_vsync);
      rx_pkt = new[offset + part.cycles](rx_pkt);
      sts_ready = new[offset + part.cycles](sts_ready);
      mbist_en = new[offset + part.cycles](mbist_en);
      pix_rst_n = new[offset + part.cycles](pix_rst_n);
      for (int c = 0; c < part.cycles; c++) begin
        rx_data[offset + c] = part.rx_data[c];
        rx_de[offset + c] = part.rx_de[c];
        rx_hsync[offset + c] = part.rx_hsync[c];
        rx_vsync[offset + c] = part.rx_vsync[c];
        rx_pkt[offset + c] = part.rx_pkt[c];
        sts_ready[offset + c] = part.sts_ready[c];
        mbist_en[offset + c] = part.mbist_en[c];
        pix_rst_n[offset + c] = part.pix_rst_n[c];
      end

      fb_data = new[bus_offset + part.bus_cycles](fb_data);
      fb_valid = new[bus_offset + part.bus_cycles](fb_valid);
      bus_rst_n = new[bus_offset + part.bus_cycles](bus_rst_n);
      for (int c = 0; c < part.bus_cycles; c++) begin
        fb_data[bus_offset + c] = part.fb_data[c];
        fb_valid[bus_offset + c] = part.fb_valid[c];
        bus_rst_n[bus_offset + c] = part.bus_rst_n[c];
      end

      foreach (part.frame_starts[i])
        frame_starts.push_back(part.frame_starts[i] + offset);
      foreach (part.causes[i])
        causes.push_back(part.causes[i] + offset);
      foreach (part.windows[i])
        windows.push_back('{first: part.windows[i].first + offset, last: part.windows[i].last + offset,
                            allowed: part.windows[i].allowed, required: part.windows[i].required});
      foreach (part.pix_resets[i])
        pix_resets.push_back('{fall: part.pix_resets[i].fall + offset, rise: part.pix_resets[i].rise + offset});
      foreach (part.bus_resets[i])
        bus_resets.push_back('{fall: part.bus_resets[i].fall + bus_offset,
                               rise: part.bus_resets[i].rise + bus_offset});
      unjudged.push_back('{first: offset, last: offset + part.check_from - 1});
      bus_unjudged.push_back('{first: bus_offset, last: bus_offset + part.bus_check_from - 1});
      if (measure_throughput || part.measure_throughput)
        fail("a test that measures throughput must run alone");
      errors = errors + part.errors;
      cycles = offset + part.cycles;
      bus_cycles = bus_offset + part.bus_cycles;
      test = {test, " then ", part.test};
    endfunction

    // RASTER

    function int add_line(int start, int period, int hsync_width, bit vsync, int de_offset, int width);
      int c;
      for (int offset = 0; offset < period; offset++) begin
        c = start + offset;
        if (c >= cycles)
          break;
        rx_hsync[c] = offset < hsync_width;
        rx_vsync[c] = vsync;
        rx_de[c] = (width > 0) && (offset >= de_offset) && (offset < de_offset + width);
      end
      return start + period;
    endfunction

    function int add_frames(int start, raster_t raster, int count);
      bit active;
      for (int frame = 0; frame < count; frame++) begin
        frame_starts.push_back(start);
        for (int line = 0; line < raster.lines; line++) begin
          active = (line >= raster.first_active) && (line < raster.first_active + raster.active_lines);
          start = add_line(start, raster.period, raster.hsync_width, line < raster.vsync_lines,
                           raster.de_offset, active ? raster.width : 0);
        end
      end
      return start;
    endfunction

    // Frames until the end of the arrays.
    function int fill_frames(int start, raster_t raster);
      int frame_cycles;
      frame_cycles = raster.period * raster.lines;
      return add_frames(start, raster, (cycles - start + frame_cycles - 1) / frame_cycles);
    endfunction

    function bit frame_start_within(int first, int last);
      foreach (frame_starts[i])
        if (frame_starts[i] >= first && frame_starts[i] <= last)
          return 1'b1;
      return 1'b0;
    endfunction

    // First cycle from which no frame start falls in [cycle + earliest, cycle + latest].
    function int clear_of_frame_starts(int cycle, int earliest, int latest);
      while (frame_start_within(cycle + earliest, cycle + latest))
        cycle = cycle + 1;
      return cycle;
    endfunction

    // First cycle at which the input is quiet long enough for a reset release:
    // no syncs or DE around it and no DE until the next line start.
    function int quiet_cycle(int cycle);
      bit quiet;
      do begin
        quiet = 1'b1;
        for (int c = cycle - 4; c <= cycle + 8; c++)
          if (rx_hsync[c] || rx_vsync[c] || rx_de[c] || rx_pkt[c])
            quiet = 1'b0;
        for (int c = cycle; c < cycle + 64 && c < cycles && !rx_hsync[c]; c++)
          if (rx_de[c])
            quiet = 1'b0;
        if (!quiet)
          cycle = cycle + 1;
      end while (!quiet);
      return cycle;
    endfunction

    // REGISTER SETS

    // Bits 2 to 5 are random only in runs that set fine_coefficients, because
    // the result then depends on COEF_WIDTH.
    function logic [15:0] random_coefficient();
      return 16'(next()) & (fine_coefficients ? 16'hFFFC : 16'hFFC0);
    endfunction

    function register_set_t setting(int format, bit frl, bit dither_on, bit scramble, int matrix);
      register_set_t registers;
      logic [15:0] coefficients [9];
      logic [15:0] offsets [3];
      case (matrix)
        MATRIX_BT709: begin
          coefficients = '{16'd3456, 16'd11712, 16'd1216, -16'sd1856, -16'sd6336, 16'd8192,
                           16'd8192, -16'sd7424, -16'sd768};
          offsets = '{16'd0, 16'd512, 16'd512};
        end
        MATRIX_BT601: begin
          coefficients = '{16'd4224, 16'd8256, 16'd1600, -16'sd2432, -16'sd4736, 16'd7168,
                           16'd7168, -16'sd6016, -16'sd1152};
          offsets = '{16'd64, 16'd512, 16'd512};
        end
        MATRIX_RANDOM: begin
          foreach (coefficients[i])
            coefficients[i] = random_coefficient();
          foreach (offsets[i])
            offsets[i] = 16'(range(-400, 400));
        end
        MATRIX_CLAMPING: begin
          coefficients = '{16'h8000, 16'h7FC0, 16'h2000, 16'h4000, 16'h4000, 16'h4000,
                           16'hC000, 16'h0040, 16'hFFC0};
          offsets = '{16'h0800, 16'h07FF, 16'h0100};
        end
        default: begin
          coefficients = '{16'd0, 16'h4000, 16'd0, 16'd0, 16'd0, 16'h4000, 16'h4000, 16'd0, 16'd0};
          offsets = '{16'd0, 16'd0, 16'd0};
        end
      endcase
      registers = '0;
      registers[15:0] = {11'd0, scramble, dither_on, frl, 2'(format)};
      for (int i = 0; i < 9; i++)
        registers[16*(i+1) +: 16] = coefficients[i];
      // Bits 15 to 12 of the offsets are ignored, so they carry noise.
      for (int i = 0; i < 3; i++)
        registers[16*(i+10) +: 16] = {4'(next()), offsets[i][11:0]};
      return registers;
    endfunction

    function register_set_t random_setting();
      return setting(range(0, 3), chance(50), chance(50), chance(50), range(1, 4));
    endfunction

    // PACKETS

    // Returns the cycle after the packet's last word.
    function int put_packet(int start, int output_index, register_set_t registers, int kind);
      logic [15:0] words [17];
      logic [15:0] sum;
      int length;

      words[0] = {8'hC1, 5'd0, 3'(output_index)};
      for (int i = 0; i < 13; i++)
        words[i+1] = registers[16*i +: 16];
      sum = 16'd0;
      for (int i = 0; i < 14; i++)
        sum = sum + words[i];
      words[14] = -sum;
      words[15] = 16'(next());
      words[16] = 16'(next());
      length = 15;
      case (kind)
        PACKET_BAD_HEADER: begin
          words[0] = {8'hC3, 5'd0, 3'(output_index)};
          words[14] = words[14] - 16'h0200;
        end
        PACKET_BAD_RESERVED: begin
          words[0] = {8'hC1, 5'b01000, 3'(output_index)};
          words[14] = words[14] - 16'h0040;
        end
        PACKET_BAD_CHECK: words[14] = words[14] + 16'd1;
        PACKET_SHORT: length = 14;
        PACKET_LONG: length = 17;
        PACKET_SINGLE: length = 1;
        default: ;
      endcase

      for (int c = start - 1; c <= start + length; c++)
        if (c >= 0 && c < cycles && rx_pkt[c])
          fail($sformatf("packet at %0d meets another packet", start));
      for (int i = 0; i < length; i++) begin
        if (start + i < cycles) begin
          rx_pkt[start + i] = 1'b1;
          rx_data[start + i][15:0] = words[i];
        end
      end
      return start + length;
    endfunction

    // SCENARIOS

    function void build();
      case (test)
        "workload": build_workload();
        "config": build_config();
        "bist_rerun": build_bist_rerun();
        "bist_fault": build_bist_fault();
        "bist_video": build_bist_video();
        "reset_pix": build_reset_pix();
        "reset_bus": build_reset_bus();
        "reset_both": build_reset_both();
        "raster": build_raster();
        "raster_full_de": build_raster_full_de();
        "raster_split_de": build_raster_split_de();
        "raster_de_at_frame_start": build_raster_de_at_frame_start();
        "raster_reread": build_raster_reread();
        "bist_abort_early": build_bist_abort_early();
        "bist_abort_late": build_bist_abort_late();
        "sts_stall": build_sts_stall();
        "frame420": build_frame420();
        "frame420_no_blanking": build_frame420_no_blanking();
        "random": build_random();
        default: begin
          fail($sformatf("unknown test '%s'", test));
          allocate(16);
        end
      endcase
    endfunction

    // Eight packets, one per output, 17 cycles apart.
    function int configure_all(int start, register_set_t settings [8]);
      for (int k = 0; k < 8; k++)
        start = put_packet(start, k, settings[k], PACKET_GOOD) + 2;
      return start;
    endfunction

    function void build_workload();
      register_set_t first [8];
      register_set_t second [8];
      int f1;

      allocate(3800);
      start_with_resets();
      fine_coefficients = 1'b1;
      f1 = 40;
      void'(fill_frames(f1, SMALL));
      random_ready(0, cycles - 1, 60);

      first[0] = setting(0, 1'b0, 1'b0, 1'b0, MATRIX_BT709);
      first[1] = setting(1, 1'b1, 1'b1, 1'b0, MATRIX_BT601);
      first[2] = setting(2, 1'b0, 1'b1, 1'b1, MATRIX_BT709);
      first[3] = setting(0, 1'b1, 1'b1, 1'b0, MATRIX_RANDOM);
      first[4] = setting(2, 1'b1, 1'b0, 1'b0, MATRIX_BT601);
      first[5] = setting(1, 1'b0, 1'b0, 1'b1, MATRIX_CLAMPING);
      first[6] = setting(3, 1'b0, 1'b1, 1'b1, MATRIX_RANDOM);
      first[7] = setting(2, 1'b0, 1'b0, 1'b0, MATRIX_IDENTITY);
      second[0] = setting(2, 1'b0, 1'b1, 1'b1, MATRIX_RANDOM);
      second[1] = setting(0, 1'b0, 1'b0, 1'b1, MATRIX_BT709);
      second[2] = setting(1, 1'b1, 1'b0, 1'b0, MATRIX_CLAMPING);
      second[3] = setting(2, 1'b1, 1'b1, 1'b0, MATRIX_BT601);
      second[4] = setting(1, 1'b0, 1'b1, 1'b1, MATRIX_RANDOM);
      second[5] = setting(0, 1'b1, 1'b0, 1'b0, MATRIX_BT601);
      second[6] = setting(2, 1'b0, 1'b1, 1'b0, MATRIX_BT709);
      second[7] = setting(3, 1'b1, 1'b1, 1'b0, MATRIX_RANDOM);

      void'(configure_all(frame_starts[0] + 20, first));
      void'(configure_all(frame_starts[5] + 100, second));
      measure_throughput = 1'b1;
      throughput_from = frame_starts[1] + SMALL.period + EXTRA_LATENCY;
    endfunction

    function void build_config();
      register_set_t base [8];
      int f;
      int k;
      int offset;
      int last;

      allocate(6500);
      start_with_resets();
      void'(fill_frames(40, SMALL));
      for (int i = 0; i < 8; i++)
        base[i] = setting(i % 4, i[0], i[1], i[2], MATRIX_BT709);
      void'(configure_all(frame_starts[0] + 20, base));

      // A second packet whose shadow writes meet the frame start at every
      // offset from one cycle before the first write to one after COMMIT.
      for (int j = 0; j < 16; j++) begin
        f = frame_starts[2 + j];
        k = j % 8;
        offset = j - 1;
        last = f - 2 - offset;
        void'(put_packet(last - 14 - 40, k, setting((k + 1) % 4, !k[0], k[1], !k[2], MATRIX_BT601),
                         PACKET_GOOD));
        void'(put_packet(last - 14, k, setting((k + 2) % 4, k[0], !k[1], k[2], MATRIX_RANDOM),
                         PACKET_GOOD));
      end

      // A packet across a frame start
      f = frame_starts[18];
      void'(put_packet(f - 7, 3, setting(2, 1'b1, 1'b1, 1'b0, MATRIX_CLAMPING), PACKET_GOOD));

      // Failing packets, each reported on the status stream
      void'(put_packet(frame_starts[3] + 100, 2, random_setting(), PACKET_BAD_HEADER));
      void'(put_packet(frame_starts[5] + 100, 5, random_setting(), PACKET_BAD_RESERVED));
      void'(put_packet(frame_starts[7] + 100, 1, random_setting(), PACKET_BAD_CHECK));
      void'(put_packet(frame_starts[9] + 100, 6, random_setting(), PACKET_SHORT));
      void'(put_packet(frame_starts[11] + 100, 4, random_setting(), PACKET_LONG));
      last = put_packet(frame_starts[13] + 60, 7, random_setting(), PACKET_BAD_CHECK);
      void'(put_packet(last + 1, 7, random_setting(), PACKET_BAD_CHECK));
      void'(put_packet(frame_starts[15] + 100, 0, random_setting(), PACKET_SINGLE));
    endfunction

    // A whole run, then four aborted ones. The read that finds the fault
    // (operation 256 + 2A) is compared when the fall comes at least
    // BIST_COMPARE_CYCLES + 256 + 2A cycles after the rise. The aborts come
    // two cycles short of that, long after it, exactly at it, and one cycle
    // short, where the macro is reported at 8'hFF.
    function void build_bist_fault();
      int address;
      int keep_length;
      int start;
      address = 0;
      void'($value$plusargs("sram_fault_addr=%d", address));
      keep_length = BIST_COMPARE_CYCLES + 256 + 2 * address;
      allocate(5300 + 2 * keep_length + 500);
      start_with_resets();
      set_mbist(60, 2859, 1'b1);
      set_mbist(2960, 2960 + keep_length - 3, 1'b1);
      set_mbist(3600, 5099, 1'b1);

      start = 5300;
      set_mbist(start, start + keep_length - 1, 1'b1);
      start = start + keep_length + 250;
      set_mbist(start, start + keep_length - 2, 1'b1);
    endfunction

    // Whole runs at cycles 60, 2960 and 5960. A fault that moves or ends
    // between two runs (+sram_fault_move_ns, +sram_fault_until_ns) must change
    // the report, which shows that the clear op reached every result register.
    function void build_bist_rerun();
      allocate(8900);
      start_with_resets();
      set_mbist(60, 2859, 1'b1);
      set_mbist(2960, 5759, 1'b1);
      set_mbist(5960, 8759, 1'b1);

      // A run aborted right after a reset, as its clear operation reaches the
      // collars, reports every macro as failed at 8'hFF: the reset has already
      // cleared the results of the run before.
      pix_reset(5790, 4);
      set_mbist(5820, 5838, 1'b1);
    endfunction

    // Whole runs that latch a failure in every macro, each followed with no
    // reset by a run aborted 18 to 21 cycles after its rise (or over
    // +bist_abort_from to +bist_abort_to). Every aborted run must report
    // 8'hFF, never the address of the whole run before it.
    function void build_bist_abort_early();
      int start;
      int first;
      int last;
      first = 18;
      last = 21;
      void'($value$plusargs("bist_abort_from=%d", first));
      void'($value$plusargs("bist_abort_to=%d", last));
      if (first < 1 || last < first || last > BIST_COMPARE_CYCLES + 255)
        fail($sformatf("abort offsets %0d to %0d are outside 1 to %0d", first, last, BIST_COMPARE_CYCLES + 255));
      allocate(60 + (last - first + 1) * 3150);
      start_with_resets();
      start = 60;
      for (int offset = first; offset <= last; offset++) begin
        set_mbist(start, start + 2799, 1'b1);
        start = start + 2900;
        set_mbist(start, start + offset - 1, 1'b1);
        $display("STIMULUS BIST run from cycle %0d aborted at cycle %0d, %0d cycles after the rise", start,
                 start + offset, offset);
        start = start + offset + 200;
      end
    endfunction

    // Falls from three cycles before the last compare of the March to the
    // first that keeps it: operation 2,559 is compared when the fall comes
    // at least BIST_WHOLE_CYCLES after the rise, and an earlier fall aborts
    // the run with no fault latched.
    function void build_bist_abort_late();
      int start;
      allocate(60 + 4 * 2800);
      start_with_resets();
      start = 60;
      for (int offset = BIST_WHOLE_CYCLES - 3; offset <= BIST_WHOLE_CYCLES; offset++) begin
        set_mbist(start, start + offset - 1, 1'b1);
        $display("STIMULUS BIST run from cycle %0d left at cycle %0d, %0d cycles after the rise", start,
                 start + offset, offset);
        start = start + 2800;
      end
    endfunction

    function void build_bist_video();
      register_set_t settings [8];
      int start;
      int stop;
      allocate(6600);
      start_with_resets();
      void'(fill_frames(40, SMALL));
      for (int k = 0; k < 8; k++)
        settings[k] = setting(k % 4, k[2], k[1], k[0], MATRIX_BT709);
      void'(configure_all(frame_starts[0] + 20, settings));

      start = clear_of_frame_starts(frame_starts[3] + 130, 2540, 2700);
      stop = start + 2800;
      set_mbist(start, stop - 1, 1'b1);

      start = stop + 1000;
      stop = clear_of_frame_starts(start + 900, -10, 150);
      set_mbist(start, stop - 1, 1'b1);
    endfunction

    function void build_reset_pix();
      register_set_t settings [8];
      int fall;
      int rise;
      int start;

      allocate(4600);
      start_with_resets();
      void'(fill_frames(40, SMALL));
      for (int k = 0; k < 8; k++)
        settings[k] = setting((k + 1) % 4, k[0], k[1], k[2], MATRIX_BT601);
      void'(configure_all(frame_starts[0] + 20, settings));

      // Reset in an active line, with a packet and a stalled status word in flight
      fall = frame_starts[4] + 150;
      set_ready(frame_starts[4] + 20, fall + 10, 1'b0);
      void'(put_packet(fall - 6, 2, random_setting(), PACKET_GOOD));
      rise = quiet_cycle(frame_starts[4] + 240) - 3;
      pix_reset(fall, rise - fall);

      // The first accepted word is the first of a good packet; the word before it is dropped.
      void'(put_packet(rise + 3, 5, setting(2, 1'b1, 1'b1, 1'b0, MATRIX_RANDOM), PACKET_GOOD));
      rx_pkt[rise + 2] = 1'b1;
      rx_data[rise + 2][15:0] = 16'hFFFF;

      // Reset of the minimum length during a BIST run, which is then not reported
      start = frame_starts[7] + 130;
      rise = quiet_cycle(start + 1000) - 3;
      fall = rise - 4;
      set_mbist(start, fall + 3, 1'b1);
      pix_reset(fall, 4);
    endfunction

    function void build_reset_bus();
      register_set_t settings [8];
      int fall;
      allocate(1700);
      start_with_resets();
      void'(fill_frames(40, SMALL));
      for (int k = 0; k < 8; k++)
        settings[k] = setting(k % 4, k[1], k[0], k[2], MATRIX_RANDOM);
      void'(configure_all(frame_starts[0] + 20, settings));
      random_ready(0, cycles - 1, 80);

      for (int c = 0; c < bus_cycles; c++)
        fb_valid[c] = chance(95);
      fall = bus_edge(frame_starts[2] + 100);
      bus_reset(fall, 10);
      for (int c = fall - 6; c < fall + 20; c++)
        fb_valid[c] = 1'b1;
      fall = bus_edge(frame_starts[3] + 170);
      bus_reset(fall, 4);
      for (int c = fall - 6; c < fall + 20; c++)
        fb_valid[c] = 1'b1;
    endfunction

    function void build_reset_both();
      register_set_t settings [8];
      int fall;
      int bus_fall;
      int c;

      allocate(3400);
      // Random activity from the power-up state, with no reset at all
      for (c = 0; c < 1200; c++) begin
        rx_de[c] = chance(50);
        rx_hsync[c] = chance(10);
        rx_vsync[c] = chance(3);
        sts_ready[c] = chance(50);
      end
      c = 30;
      while (c < 1100) begin
        c = put_packet(c, range(0, 7), random_setting(), chance(70) ? PACKET_GOOD : range(1, 6));
        c = c + range(1, 40);
      end
      set_mbist(200, 500, 1'b1);
      set_mbist(800, 1100, 1'b1);
      for (c = 1200; c < 1240; c++) begin
        rx_de[c] = 1'b0;
        rx_hsync[c] = 1'b0;
        rx_vsync[c] = 1'b0;
      end

      // Both resets at their minimum length, in either order
      fall = 1204;
      pix_reset(fall, 4);
      bus_fall = bus_edge(fall + range(-3, 3));
      bus_reset(bus_fall, 4);
      check_from = fall + 5;
      bus_check_from = bus_fall + 4;

      void'(fill_frames(fall + 30, SMALL));
      for (int k = 0; k < 8; k++)
        settings[k] = random_setting();
      void'(configure_all(frame_starts[0] + 20, settings));
      random_ready(fall + 4, cycles - 1, 70);
    endfunction

    function void build_raster();
      register_set_t settings [8];
      int start;
      int glitch;
      int last;

      allocate(36400);
      start_with_resets();
      for (int k = 0; k < 8; k++)
        settings[k] = setting(k % 4, k[2], k[0], k[1], (k % 2 == 0) ? MATRIX_BT709 : MATRIX_RANDOM);

      // One frame wider than 4,096, then legal frames of the full width
      start = add_frames(40, OVER_WIDE, 1);
      void'(configure_all(frame_starts[0] + OVER_WIDE.period + 20, settings));
      start = add_frames(start, FULL_WIDTH, 3);
      windows.push_back('{first: frame_starts[0], last: frame_starts[3] + 400, allowed: 2'b11,
                          required: 2'b01});

      // Back to the small raster with outputs enabled: the line ends early
      windows.push_back('{first: start, last: start + 3 * 288 + 100, allowed: 2'b10, required: 2'b10});
      causes.push_back(start + SMALL.period);
      start = add_frames(start, SMALL, 5);

      // One short blanking line in an enabled frame
      last = frame_starts[$];
      glitch = last + 10 * SMALL.period;
      start = add_line(glitch, SMALL.period - 4, SMALL.hsync_width, 1'b0, 0, 0);
      start = add_line(start, SMALL.period, SMALL.hsync_width, 1'b0, 0, 0);
      causes.push_back(glitch + SMALL.period - 4);
      windows.push_back('{first: glitch, last: glitch + 3 * 288 + 100, allowed: 2'b10, required: 2'b10});
      void'(fill_frames(start, SMALL));
    endfunction

    // DE runs to the last cycle of every line. One active line of an enabled
    // frame ends two cycles early, which the outputs must see as a change of
    // raster at the cycle where DE falls.
    function void build_raster_full_de();
      register_set_t settings [8];
      int narrow;
      int fall;

      allocate(40 + 11 * 288);
      start_with_resets();
      void'(fill_frames(40, DE_TO_LINE_END));
      for (int k = 0; k < 8; k++)
        settings[k] = setting(k % 4, k[0], k[2], k[1], (k % 2 == 0) ? MATRIX_BT601 : MATRIX_RANDOM);
      void'(configure_all(frame_starts[0] + 20, settings));

      narrow = frame_starts[4] + (DE_TO_LINE_END.first_active + 3) * DE_TO_LINE_END.period;
      fall = narrow + DE_TO_LINE_END.de_offset + DE_TO_LINE_END.width - 2;
      for (int c = fall; c < narrow + DE_TO_LINE_END.period; c++)
        rx_de[c] = 1'b0;
      causes.push_back(fall);
      windows.push_back('{first: narrow, last: narrow + 3 * 288 + 100, allowed: 2'b10, required: 2'b10});
      $display("STIMULUS line from cycle %0d narrower by 2, DE falls at cycle %0d", narrow, fall);
    endfunction

    // Two lines, each with a second DE run of the same total width and the
    // same first offset as the other lines. The first has a gap of four
    // cycles and its second run lasts to the last cycle of the line, the
    // second has a gap of one cycle. The change is seen where DE rises again.
    function void build_raster_split_de();
      register_set_t settings [8];
      int line;
      int rise;

      allocate(40 + 12 * 288);
      start_with_resets();
      void'(fill_frames(40, SMALL));
      for (int k = 0; k < 8; k++)
        settings[k] = setting((k + 2) % 4, k[1], k[0], k[2], (k % 2 == 0) ? MATRIX_RANDOM : MATRIX_BT709);
      void'(configure_all(frame_starts[0] + 20, settings));

      line = frame_starts[4] + (SMALL.first_active + 3) * SMALL.period;
      rise = line + SMALL.de_offset + 12;
      for (int c = line + SMALL.de_offset + 8; c < line + SMALL.period; c++)
        rx_de[c] = (c >= rise);
      causes.push_back(rise);
      windows.push_back('{first: line, last: line + 3 * 288 + 100, allowed: 2'b10, required: 2'b10});
      $display("STIMULUS line from cycle %0d with a second DE run from cycle %0d", line, rise);

      line = frame_starts[8] + (SMALL.first_active + 5) * SMALL.period;
      rise = line + SMALL.de_offset + 9;
      for (int c = line + SMALL.de_offset + 8; c <= line + SMALL.de_offset + SMALL.width; c++)
        rx_de[c] = (c >= rise);
      causes.push_back(rise);
      windows.push_back('{first: line, last: line + 3 * 288 + 100, allowed: 2'b10, required: 2'b10});
      $display("STIMULUS line from cycle %0d with a second DE run from cycle %0d", line, rise);
    endfunction

    // Syncs alone, then DE at offset 0 of every line, so that DE, hsync and
    // vsync rise together at each frame start. The outputs go off at the
    // first of these frames and come back at the output frame start after
    // the third, the first frame start where two such frames match. No
    // output is in 4:2:0 while there is no DE, because the word cycles
    // before the first DE rise after a reset are not defined.
    function void build_raster_de_at_frame_start();
      register_set_t settings [8];
      int start;

      allocate(40 + 9 * SYNCS_ONLY.period * SYNCS_ONLY.lines);
      start_with_resets();
      start = add_frames(40, SYNCS_ONLY, 3);
      for (int k = 0; k < 8; k++)
        settings[k] = setting((k % 3 == 2) ? 3 : k % 3, k[0], k[1], k[2], MATRIX_BT709);
      void'(configure_all(frame_starts[0] + 20, settings));
      for (int k = 0; k < 8; k++)
        settings[k] = setting((k + 2) % 4, k[1], k[2], k[0], (k % 2 == 0) ? MATRIX_RANDOM : MATRIX_BT601);
      void'(configure_all(frame_starts[2] + 20, settings));

      causes.push_back(start);
      windows.push_back('{first: start, last: start + SYNCS_ONLY.period * SYNCS_ONLY.lines, allowed: 2'b10,
                          required: 2'b10});
      void'(fill_frames(start, DE_AT_FRAME_START));
      $display("STIMULUS DE from the frame start at cycle %0d on", start);
    endfunction

    // Lines 3 to 5 of the third frame have other periods and DE offsets
    // (47 cycles with DE at 17 for 7, 18 with DE at 3 for 14, 50 with DE at
    // 28 for 20). The raster meets the rules of the line buffer but keeps
    // neither one period nor one offset, so the SRAM re-read bound does not
    // hold and the run needs +sram_reread_unchecked. The outputs go off
    // where DE rises late in line 3 and stay off until two whole frames
    // match again.
    function void build_raster_reread();
      int start;
      int line_start;
      bit active;

      allocate(40 + 7 * EIGHT_LINES.period * EIGHT_LINES.lines);
      start_with_resets();
      start = add_frames(40, EIGHT_LINES, 2);

      frame_starts.push_back(start);
      for (int line = 0; line < EIGHT_LINES.lines; line++) begin
        line_start = start;
        active = (line >= EIGHT_LINES.first_active) && (line < EIGHT_LINES.first_active + EIGHT_LINES.active_lines);
        case (line)
          3: begin
            start = add_line(line_start, 47, EIGHT_LINES.hsync_width, 1'b0, 17, 7);
            causes.push_back(line_start + 17);
            windows.push_back('{first: line_start, last: line_start + 3 * EIGHT_LINES.period * EIGHT_LINES.lines,
                                allowed: 2'b10, required: 2'b10});
            $display("STIMULUS lines of other periods and offsets from cycle %0d", line_start);
          end
          4: start = add_line(line_start, 18, EIGHT_LINES.hsync_width, 1'b0, 3, 14);
          5: start = add_line(line_start, 50, EIGHT_LINES.hsync_width, 1'b0, 28, 20);
          default: start = add_line(line_start, EIGHT_LINES.period, EIGHT_LINES.hsync_width,
                                    line < EIGHT_LINES.vsync_lines, EIGHT_LINES.de_offset,
                                    active ? EIGHT_LINES.width : 0);
        endcase
      end
      void'(fill_frames(start, EIGHT_LINES));
    endfunction

    function void build_sts_stall();
      register_set_t settings [8];
      int stall;
      int start;
      int stop;
      int resume;
      int c;

      allocate(6400);
      start_with_resets();
      void'(fill_frames(40, SMALL));
      for (int k = 0; k < 8; k++)
        settings[k] = setting((k + 3) % 4, k[0], k[2], k[1], MATRIX_BT709);
      void'(configure_all(frame_starts[0] + 20, settings));

      // The FIFO fills with the measurements of two frames, then everything is held.
      stall = frame_starts[2] + 150;
      void'(put_packet(frame_starts[4] + 60, 2, random_setting(), PACKET_BAD_HEADER));
      void'(put_packet(frame_starts[4] + 100, 2, random_setting(), PACKET_BAD_CHECK));
      void'(put_packet(frame_starts[4] + 140, 2, random_setting(), PACKET_SHORT));
      void'(put_packet(frame_starts[4] + 180, 6, random_setting(), PACKET_BAD_CHECK));
      void'(put_packet(frame_starts[5] + 60, 6, random_setting(), PACKET_BAD_CHECK));
      void'(put_packet(frame_starts[5] + 100, 1, setting(2, 1'b1, 1'b0, 1'b1, MATRIX_RANDOM), PACKET_GOOD));
      void'(put_packet(frame_starts[5] + 140, 4, setting(1, 1'b0, 1'b1, 1'b1, MATRIX_CLAMPING), PACKET_GOOD));

      // BIST under the stall, with enough failing packets to saturate the count
      start = frame_starts[5] + 200;
      stop = start + 2800;
      set_mbist(start, stop - 1, 1'b1);
      c = start + 100;
      for (int i = 0; i < 130; i++)
        c = put_packet(c, 3, random_setting(), PACKET_BAD_CHECK) + 2;

      resume = clear_of_frame_starts(stop + 100, -20, 150);
      set_ready(stall, resume - 1, 1'b0);
    endfunction

    function void build_frame420();
      register_set_t settings [8];
      allocate(2300);
      start_with_resets();
      void'(fill_frames(40, ODD_LINES));
      for (int k = 0; k < 8; k++)
        settings[k] = setting(2, k[0], k[1], k[2], (k % 3 == 0) ? MATRIX_RANDOM : MATRIX_BT709);
      void'(configure_all(frame_starts[0] + 20, settings));

      // Swap formats at a frame start, between 4:2:0 and the others
      for (int k = 0; k < 8; k++)
        settings[k] = setting((k % 2 == 0) ? 2 : k % 4, !k[0], k[1], !k[2], MATRIX_BT601);
      void'(configure_all(frame_starts[4] + 10, settings));
    endfunction

    // Every line of the frame is active, so the last active line (line 4,
    // even) is read while line 0 of the next frame is live and must keep
    // its own Cb.
    function void build_frame420_no_blanking();
      register_set_t settings [8];
      allocate(200 + 6 * NO_BLANKING.period * NO_BLANKING.lines);
      start_with_resets();
      for (int k = 0; k < 8; k++)
        settings[k] = (k < 4) ? setting(2, 1'b1, 1'b0, 1'b0, MATRIX_IDENTITY)
                              : setting(2, k[0], k[1], 1'b1, MATRIX_BT709);
      void'(configure_all(20, settings));
      void'(fill_frames(200, NO_BLANKING));
    endfunction

    function void build_random();
      raster_t raster;
      int c;
      int end_of_frame;
      int kind;

      allocate(3600);
      start_with_resets();
      fine_coefficients = 1'b1;
      raster.period = 2 * range(10, 20);
      raster.hsync_width = range(1, 4);
      raster.de_offset = 2 * range(1, 3);
      raster.width = 2 * range(1, (raster.period - raster.de_offset - 2) / 2);
      raster.lines = range(6, 14);
      raster.vsync_lines = range(1, 2);
      raster.first_active = range(raster.vsync_lines, 3);
      raster.active_lines = range(1, raster.lines - raster.first_active - 1);
      $display("STIMULUS raster period %0d width %0d offset %0d lines %0d active %0d from line %0d",
               raster.period, raster.width, raster.de_offset, raster.lines, raster.active_lines,
               raster.first_active);
      void'(fill_frames(40, raster));
      random_ready(0, cycles - 1, 50);

      // Packets for random outputs in every frame, a few of them failing
      foreach (frame_starts[i]) begin
        c = frame_starts[i] + range(0, 20);
        end_of_frame = frame_starts[i] + raster.period * raster.lines - 40;
        while (c < end_of_frame && c < cycles - 40) begin
          // Failing packets stay clear of frame starts, which order the status words.
          kind = PACKET_GOOD;
          if (chance(20) && !frame_start_within(c - 20, c + 60))
            kind = range(1, 6);
          c = put_packet(c, range(0, 7), random_setting(), kind);
          c = c + range(1, 60);
        end
      end
    endfunction

  endclass

endpackage

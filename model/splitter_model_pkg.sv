package splitter_model_pkg;

  import pixel_math_pkg::*;
  import status_model_pkg::*;

  localparam int OUTPUTS = 8;
  localparam int EXTRA_LATENCY = 26;      // beyond one line period
  localparam int DISABLE_WINDOW = 8;
  localparam int MAX_WIDTH = 4096;

  // The specification bounds the BIST time (2,620) and the first report word
  // (2,640), so the model places the report between them.
  localparam int BIST_REPORT_DELAY = 2600;
  localparam int BIST_MARCH_CYCLES = 2560;
  localparam int BIST_COMPARE_CYCLES = 21;   // from the rise to an abort that keeps operation 0's compare
  // A fall this long after the rise keeps the compare of the last operation
  // (2,559), so the report is whole. An earlier one aborts the run.
  localparam int BIST_WHOLE_CYCLES = BIST_COMPARE_CYCLES + BIST_MARCH_CYCLES - 1;

  typedef logic [207:0] register_set_t;   // registers 0 to 12, 16 bits each

  typedef struct {
    int start;          // cycle of the hsync rise
    int period;
    int de_start;       // -1 for a blanking line
    int width;          // DE cycles seen so far
    bit split;          // DE rose again after its first run
    int frame;
    int active_line;    // y, -1 for a blanking line
  } line_t;

  typedef struct {
    int start;
    int previous;       // frame before it since the last reset, -1 if none
    int line_count;
    int active_count;
    int first_period;
    bit period_uniform;
    bit width_seen;
    int width;
    int offset;
    bit width_uniform;
    int max_width;
    int first_pixel;    // cycle of pixel 0 of the first active line, -1 if none
  } frame_t;

  typedef struct {
    int          cycle;
    int          output_index;
    int          address;
    logic [15:0] data;
  } write_t;

  typedef struct {
    int cycle;
    int period;
  } enable_t;

  typedef struct {
    bit          valid;
    logic [39:0] data;
    bit          either;    // inside a disable window: this word or nothing
    int          cycle;     // input cycle of the last pixel, -1 when off
  } tx_expect_t;

  function automatic register_set_t reset_registers();
    register_set_t registers;
    registers = '0;
    registers[16*2 +: 16] = 16'h4000;
    registers[16*6 +: 16] = 16'h4000;
    registers[16*7 +: 16] = 16'h4000;
    return registers;
  endfunction

  function automatic logic [12:0] saturate_13(int value);
    return (value > 8191) ? 13'h1FFF : 13'(value);
  endfunction

  class splitter_model;

    // HISTORY BY CYCLE
    int          cycles;
    bit          in_de [];
    bit          in_hsync [];
    bit          in_vsync [];
    bit          reset_n_at [];
    bit          mbist_at [];
    int          line_of [];
    int          pixel_of [];
    int          frame_of [];
    bit          phase_of [];
    bit          phase_set_of [];  // a DE rise since the last reset has set the 4:2:0 word phase
    logic [29:0] ycc_of [];        // {Y, Cb, Cr} per cycle and output

    line_t         lines[$];
    frame_t        frames[$];
    register_set_t frame_registers[$];   // frame * 8 + output

    // RASTER TRACKING
    bit previous_de;
    bit previous_hsync;
    bit previous_vsync;
    int current_line;
    int current_frame;
    bit phase;
    bit phase_set;

    // CONFIGURATION
    register_set_t shadow [OUTPUTS];
    register_set_t active [OUTPUTS];
    bit            pending [OUTPUTS];
    write_t        writes[$];
    bit            in_packet;
    bit            packet_failed;
    int            packet_length;
    logic [15:0]   packet_words [15];

    // OUTPUT ENABLE
    bit      enabled;
    int      enabled_period;
    int      window_start;
    int      window_end;
    enable_t schedule[$];
    int      causes[$];

    // ENCODER STATE
    int          disparity [OUTPUTS][3];
    logic [15:0] scrambler [OUTPUTS][3];
    bit          previous_word_vsync [OUTPUTS];

    // BIST
    int bist_state;          // 0 idle, 1 running, 2 report given, holding
    int bist_start;
    bit bist_holding;
    bit bist_left;           // the pin fell after the March, before the report
    int last_exit;
    int fault_address [32];  // first failing address per macro, -1 for none
    int fault_move_cycle;    // from here the fault sits at the complement address
    int fault_end_cycle;     // from here no macro has a fault
    int bist_starts[$];
    int bist_ends[$];        // cycle of the fall, -1 while the run lasts
    bit bist_aborted[$];

    tx_expect_t expected [OUTPUTS];

    // STATUS
    status_model status;
    int          status_void_before;   // entries older than the last reset are not expected

    int warnings;

    function new(int cycle_count);
      cycles = cycle_count;
      in_de = new[cycles];
      in_hsync = new[cycles];
      in_vsync = new[cycles];
      reset_n_at = new[cycles];
      mbist_at = new[cycles];
      line_of = new[cycles];
      pixel_of = new[cycles];
      frame_of = new[cycles];
      phase_of = new[cycles];
      phase_set_of = new[cycles];
      ycc_of = new[cycles * OUTPUTS];
      foreach (in_de[i]) begin
        in_de[i] = 1'b0;
        in_hsync[i] = 1'b0;
        in_vsync[i] = 1'b0;
        reset_n_at[i] = 1'b0;
        mbist_at[i] = 1'b0;
        line_of[i] = -1;
        pixel_of[i] = -1;
        frame_of[i] = -1;
        phase_of[i] = 1'b0;
        phase_set_of[i] = 1'b0;
      end
      foreach (ycc_of[i])
        ycc_of[i] = '0;
      status = new();
      status_void_before = 0;
      foreach (fault_address[macro])
        fault_address[macro] = -1;
      fault_move_cycle = 1 << 30;
      fault_end_cycle = 1 << 30;
      last_exit = -1000000;
      warnings = 0;
      enabled = 1'b0;
      enabled_period = 0;
      window_start = -1;
      window_end = -1;
      for (int k = 0; k < OUTPUTS; k++) begin
        previous_word_vsync[k] = 1'b0;
        for (int lane = 0; lane < 3; lane++) begin
          disparity[k][lane] = 0;
          scrambler[k][lane] = 16'hFFFF;
        end
      end
      reset_top();
    endfunction

    function void warn(string message);
      warnings = warnings + 1;
      $display("MODEL WARNING %s", message);
    endfunction

    // RESET

    function void reset_top();
      previous_de = 1'b0;
      previous_hsync = 1'b0;
      previous_vsync = 1'b0;
      current_line = -1;
      current_frame = -1;
      phase = 1'b0;
      phase_set = 1'b0;
      for (int k = 0; k < OUTPUTS; k++) begin
        shadow[k] = reset_registers();
        active[k] = reset_registers();
        pending[k] = 1'b0;
      end
      writes.delete();
      in_packet = 1'b0;
      packet_failed = 1'b0;
      packet_length = 0;
      schedule.delete();
      bist_state = 0;
      bist_holding = 1'b0;
      bist_left = 1'b0;
      status.reset();
      status_void_before = status.entered.size();
    endfunction

    function void declare_cause(int cycle);
      causes.push_back(cycle);
    endfunction

    function void cause(int cycle);
      if (enabled && (window_end < 0 || cycle + DISABLE_WINDOW < window_end)) begin
        window_start = cycle + 1;
        window_end = cycle + DISABLE_WINDOW;
      end
      while (schedule.size() != 0 && schedule[$].cycle > cycle)
        void'(schedule.pop_back());
    endfunction

    // INPUT CYCLE

    function void consume(int e, logic [29:0] data, bit de, bit hsync, bit vsync, bit pkt,
                          bit ready, bit mbist, bit reset_n);
      bit top_reset;
      bit partition_reset;

      reset_n_at[e] = reset_n;
      mbist_at[e] = mbist;
      top_reset = (e < 3) || !reset_n_at[e-3];
      partition_reset = (e < 4) || !reset_n_at[e-4];

      if (partition_reset) begin
        enabled = 1'b0;
        window_end = -1;
        schedule.delete();
      end
      if (top_reset) begin
        reset_top();
        data = '0;
        de = 1'b0;
        hsync = 1'b0;
        vsync = 1'b0;
        pkt = 1'b0;
      end
      in_de[e] = de;
      in_hsync[e] = hsync;
      in_vsync[e] = vsync;

      if (!top_reset && e > 0)
        bist_step(e, mbist, mbist_at[e-1]);

      if (hsync && !previous_hsync) begin
        close_line(e);
        open_line(e);
      end
      if (vsync && !previous_vsync)
        frame_start(e);

      if (de && !previous_de) begin
        phase = 1'b0;
        phase_set = 1'b1;
      end else begin
        phase = !phase;
      end
      phase_of[e] = phase;
      phase_set_of[e] = phase_set;
      line_of[e] = current_line;
      frame_of[e] = current_frame;
      if (de && current_line >= 0) begin
        if (lines[current_line].de_start < 0) begin
          lines[current_line].de_start = e;
          if (current_frame >= 0 && lines[current_line].frame == current_frame) begin
            lines[current_line].active_line = frames[current_frame].active_count;
            if (frames[current_frame].active_count == 0)
              frames[current_frame].first_pixel = e;
            frames[current_frame].active_count = frames[current_frame].active_count + 1;
          end
        end else if (!previous_de) begin
          lines[current_line].split = 1'b1;
        end
        pixel_of[e] = lines[current_line].width;
        lines[current_line].width = lines[current_line].width + 1;
        for (int k = 0; k < OUTPUTS; k++)
          ycc_of[e * OUTPUTS + k] = colour_matrix(data, active[k]);
      end

      parse(e, pkt, data[15:0]);
      apply_writes(e);
      foreach (causes[i])
        if (causes[i] == e)
          cause(e);
      status.step(e, ready);

      previous_de = de;
      previous_hsync = hsync;
      previous_vsync = vsync;
    endfunction

    function logic [29:0] colour_matrix(logic [29:0] rgb, register_set_t registers);
      int y;
      int cb;
      int cr;
      y = matrix_row(rgb, registers[16*1 +: 16], registers[16*2 +: 16], registers[16*3 +: 16],
                     registers[16*10 +: 16]);
      cb = matrix_row(rgb, registers[16*4 +: 16], registers[16*5 +: 16], registers[16*6 +: 16],
                      registers[16*11 +: 16]);
      cr = matrix_row(rgb, registers[16*7 +: 16], registers[16*8 +: 16], registers[16*9 +: 16],
                      registers[16*12 +: 16]);
      return {10'(y), 10'(cb), 10'(cr)};
    endfunction

    // RASTER

    function void close_line(int e);
      int f;
      int width;
      int offset;
      if (current_line < 0)
        return;
      lines[current_line].period = e - lines[current_line].start;
      f = lines[current_line].frame;
      if (f < 0)
        return;
      if (frames[f].line_count == 0)
        frames[f].first_period = lines[current_line].period;
      else if (lines[current_line].period != frames[f].first_period)
        frames[f].period_uniform = 1'b0;
      frames[f].line_count = frames[f].line_count + 1;
      if (lines[current_line].de_start >= 0) begin
        width = lines[current_line].width;
        offset = lines[current_line].de_start - lines[current_line].start;
        if (!frames[f].width_seen) begin
          frames[f].width_seen = 1'b1;
          frames[f].width = width;
          frames[f].offset = offset;
        end else if (width != frames[f].width || offset != frames[f].offset) begin
          frames[f].width_uniform = 1'b0;
        end
        // A second DE run in one line is a change of raster even when the
        // total width and the first offset match.
        if (lines[current_line].split)
          frames[f].width_uniform = 1'b0;
        if (width > frames[f].max_width)
          frames[f].max_width = width;
      end
    endfunction

    function void open_line(int e);
      line_t line;
      line.start = e;
      line.period = 0;
      line.de_start = -1;
      line.width = 0;
      line.split = 1'b0;
      line.frame = current_frame;
      line.active_line = -1;
      lines.push_back(line);
      current_line = lines.size() - 1;
    endfunction

    function void frame_start(int e);
      frame_t frame;
      frame_t previous;
      status_entry_t words [4];
      bit steady;

      if (current_frame >= 0) begin
        previous = frames[current_frame];
        steady = (previous.start > last_exit) && previous.period_uniform && previous.width_uniform &&
                 (previous.max_width <= MAX_WIDTH) && !bist_holding;
        if (previous.previous >= 0) begin
          if (previous.first_period != frames[previous.previous].first_period ||
              previous.line_count != frames[previous.previous].line_count ||
              previous.active_count != frames[previous.previous].active_count)
            steady = 1'b0;
          if (previous.width_seen && frames[previous.previous].width_seen &&
              (previous.width != frames[previous.previous].width ||
               previous.offset != frames[previous.previous].offset))
            steady = 1'b0;
        end
        if (steady)
          schedule.push_back('{cycle: e + previous.first_period + EXTRA_LATENCY,
                               period: previous.first_period});

        words[0].word = {1'b1, 2'd0, saturate_13(previous.first_period)};
        words[0].mask = previous.period_uniform ? 16'h0000 : 16'h1FFF;
        words[1].word = {1'b1, 2'd1, saturate_13(previous.width_seen ? previous.width : 0)};
        words[1].mask = previous.width_uniform ? 16'h0000 : 16'h1FFF;
        words[2].word = {1'b1, 2'd2, saturate_13(previous.line_count)};
        words[2].mask = 16'h0000;
        words[3].word = {1'b1, 2'd3, saturate_13(previous.active_count)};
        words[3].mask = 16'h0000;
        for (int i = 0; i < 4; i++)
          words[i].cycle = e;
        status.add_measurements(words);
      end

      for (int k = 0; k < OUTPUTS; k++) begin
        if (pending[k]) begin
          active[k] = shadow[k];
          pending[k] = 1'b0;
        end
      end

      frame.start = e;
      frame.previous = current_frame;
      frame.line_count = 0;
      frame.active_count = 0;
      frame.first_period = 0;
      frame.period_uniform = 1'b1;
      frame.width_seen = 1'b0;
      frame.width = 0;
      frame.offset = 0;
      frame.width_uniform = 1'b1;
      frame.max_width = 0;
      frame.first_pixel = -1;
      frames.push_back(frame);
      current_frame = frames.size() - 1;
      for (int k = 0; k < OUTPUTS; k++)
        frame_registers.push_back(active[k]);
      if (current_line >= 0)
        lines[current_line].frame = current_frame;
    endfunction

    // PACKETS AND SHADOW WRITES

    function void parse(int e, bit pkt, logic [15:0] word);
      logic [15:0] sum;
      if (pkt) begin
        if (!in_packet) begin
          in_packet = 1'b1;
          packet_failed = 1'b0;
          packet_length = 0;
        end
        if (!packet_failed) begin
          if (packet_length < 15)
            packet_words[packet_length] = word;
          packet_length = packet_length + 1;
          if (packet_length == 16) begin
            packet_failed = 1'b1;
            status.add_packet_error(int'(packet_words[0][2:0]), 2);
          end
        end
        return;
      end
      if (!in_packet)
        return;
      in_packet = 1'b0;
      if (packet_failed)
        return;
      if (packet_length != 15) begin
        status.add_packet_error(int'(packet_words[0][2:0]), 2);
        return;
      end
      if (packet_words[0][15:3] != {8'hC1, 5'd0}) begin
        status.add_packet_error(int'(packet_words[0][2:0]), 1);
        return;
      end
      sum = 16'd0;
      for (int i = 0; i < 15; i++)
        sum = sum + packet_words[i];
      if (sum != 16'd0) begin
        status.add_packet_error(int'(packet_words[0][2:0]), 3);
        return;
      end
      for (int i = 0; i < 13; i++)
        writes.push_back('{cycle: e + 1 + i, output_index: int'(packet_words[0][2:0]), address: i,
                           data: packet_words[i+1]});
      writes.push_back('{cycle: e + 14, output_index: int'(packet_words[0][2:0]), address: 15,
                         data: 16'h0000});
    endfunction

    function void apply_writes(int e);
      write_t write;
      while (writes.size() != 0 && writes[0].cycle == e) begin
        write = writes.pop_front();
        if (write.address == 0)
          pending[write.output_index] = 1'b0;
        if (write.address <= 12)
          shadow[write.output_index][16*write.address +: 16] = write.data;
        if (write.address == 15)
          pending[write.output_index] = 1'b1;
      end
    endfunction

    // BIST

    function void bist_step(int e, bit mbist, bit mbist_before);
      bit rise;
      bit fall;
      int elapsed;
      rise = mbist && !mbist_before;
      fall = !mbist && mbist_before;
      case (bist_state)
        0: begin
          if (rise) begin
            if (status.bist_pending())
              warn($sformatf("cycle %0d: BIST request while a report is still held", e));
            if ((fault_move_cycle >= e - 20 && fault_move_cycle <= e + BIST_REPORT_DELAY) ||
                (fault_end_cycle >= e - 20 && fault_end_cycle <= e + BIST_REPORT_DELAY))
              warn($sformatf("cycle %0d: the SRAM faults change during this BIST run", e));
            bist_state = 1;
            bist_start = e;
            bist_holding = 1'b1;
            bist_left = 1'b0;
            bist_starts.push_back(e);
            bist_ends.push_back(-1);
            bist_aborted.push_back(1'b0);
            cause(e);
          end
        end
        1: begin
          elapsed = e - bist_start;
          if (elapsed == BIST_REPORT_DELAY) begin
            bist_report(1'b0, elapsed);
            bist_state = bist_left ? 0 : 2;
          end
          if (rise && bist_left)
            warn($sformatf("cycle %0d: BIST request before the report of the run before", e));
          if (fall) begin
            if (elapsed < BIST_WHOLE_CYCLES) begin
              bist_report(1'b1, elapsed);
              bist_aborted[$] = 1'b1;
              bist_state = 0;
            end else if (bist_state == 1) begin
              bist_left = 1'b1;
            end else begin
              bist_state = 0;
            end
            bist_holding = 1'b0;
            last_exit = e + 2;
            bist_ends[$] = e;
          end
        end
        default: begin
          if (fall) begin
            bist_state = 0;
            bist_holding = 1'b0;
            last_exit = e + 2;
            bist_ends[$] = e;
          end
        end
      endcase
    endfunction

    // Faulty address of a macro in a run that starts at this cycle, -1 for none
    function int fault_at(int macro, int cycle);
      if (fault_address[macro] < 0 || cycle >= fault_end_cycle)
        return -1;
      if (cycle >= fault_move_cycle)
        return 255 - fault_address[macro];
      return fault_address[macro];
    endfunction

    // The March reads address A first in its second element, as operation
    // 256 + 2A, and an abort has latched it when it comes at least
    // BIST_COMPARE_CYCLES + 256 + 2A cycles after the rise.
    function void bist_report(bit aborted, int elapsed);
      bit fail;
      logic [7:0] address;
      int faulty;
      if (aborted)
        status.add_bist_word({2'b00, 2'b01, 9'd0, 3'b100});
      for (int macro = 0; macro < 32; macro++) begin
        faulty = fault_at(macro, bist_start);
        fail = (faulty >= 0);
        address = fail ? 8'(faulty) : 8'h00;
        if (aborted) begin
          if (!fail || elapsed < BIST_COMPARE_CYCLES + 256 + 2 * faulty)
            address = 8'hFF;
          fail = 1'b1;
        end
        status.add_bist_word({2'b01, 5'(macro), fail, address});
      end
    endfunction

    // OUTPUT CYCLE

    // Called once for every cycle in order, after consume() of the cycle before.
    function void expect_outputs(int t);
      int e;
      bit valid;
      logic [39:0] data;
      while (schedule.size() != 0 && schedule[0].cycle < t)
        void'(schedule.pop_front());
      if (schedule.size() != 0 && schedule[0].cycle == t) begin
        if (!enabled) begin
          enabled = 1'b1;
          for (int k = 0; k < OUTPUTS; k++) begin
            previous_word_vsync[k] = 1'b0;
            for (int lane = 0; lane < 3; lane++)
              disparity[k][lane] = 0;
          end
        end else if (enabled_period != schedule[0].period) begin
          warn($sformatf("cycle %0d: line period changed without a cause", t));
        end
        enabled_period = schedule[0].period;
        void'(schedule.pop_front());
      end
      if (window_end >= 0 && t > window_end) begin
        enabled = 1'b0;
        window_end = -1;
      end

      for (int k = 0; k < OUTPUTS; k++) begin
        expected[k].valid = 1'b0;
        expected[k].data = '0;
        expected[k].either = 1'b0;
        expected[k].cycle = -1;
        if (enabled) begin
          e = t - enabled_period - EXTRA_LATENCY;
          output_word(k, e, valid, data);
          expected[k].valid = valid;
          expected[k].data = data;
          expected[k].cycle = e;
          expected[k].either = (window_end >= 0 && t >= window_start);
        end
      end
    endfunction

    function int output_format(int k, int e);
      register_set_t registers;
      registers = (frame_of[e] >= 0) ? frame_registers[frame_of[e] * OUTPUTS + k] : reset_registers();
      return (registers[1:0] == 2'd3) ? 0 : int'(registers[1:0]);
    endfunction

    function int component(int k, int e, int index);
      logic [29:0] value;
      value = ycc_of[e * OUTPUTS + k];
      return int'(value[20 - 10*index +: 10]);
    endfunction

    // Filtered chroma of pixel x of a line; index 1 is Cb, 2 is Cr.
    function int filtered(int k, int line, int x, int index);
      int taps [5];
      int position;
      int offsets [5];
      offsets = '{-3, -1, 0, 1, 3};
      for (int i = 0; i < 5; i++) begin
        position = x + offsets[i];
        if (position < 0)
          position = 0;
        if (position > lines[line].width - 1)
          position = lines[line].width - 1;
        taps[i] = component(k, lines[line].de_start + position, index);
      end
      return halfband(taps[0], taps[1], taps[2], taps[3], taps[4]);
    endfunction

    function int partner_line(int line);
      if (line + 1 >= lines.size())
        return -1;
      if (lines[line + 1].frame != lines[line].frame)
        return -1;
      if (lines[line + 1].active_line != lines[line].active_line + 1)
        return -1;
      return line + 1;
    endfunction

    function void output_word(int k, int e, output bit valid, output logic [39:0] data);
      register_set_t registers;
      int format;
      bit frl;
      bit dither_on;
      bit scramble;
      bit de;
      bit hsync;
      bit vsync;
      logic [7:0] lanes [3];
      logic [9:0] characters [3];
      logic [7:0] bits;
      logic [15:0] state;
      int running;
      int line;
      int x;
      int y;
      int chroma;
      int other;

      registers = (frame_of[e] >= 0) ? frame_registers[frame_of[e] * OUTPUTS + k] : reset_registers();
      format = (registers[1:0] == 2'd3) ? 0 : int'(registers[1:0]);
      frl = registers[2];
      dither_on = registers[3];
      scramble = registers[4];
      valid = 1'b0;
      data = '0;
      // The specification gives the 4:2:0 word cycles only from the first
      // DE rise after a reset, so a bench that enables such an output
      // before it must not be judged.
      if (format == 2 && !phase_set_of[e])
        warn($sformatf("cycle %0d: output %0d in 4:2:0 before the first DE rise after a reset", e, k));
      if (format == 2 && !phase_of[e])
        return;
      valid = 1'b1;
      de = in_de[e];
      hsync = in_hsync[e];
      vsync = in_vsync[e];
      lanes[0] = 8'd0;
      lanes[1] = 8'd0;
      lanes[2] = 8'd0;

      // PIXEL BYTES
      if (de && pixel_of[e] >= 0) begin
        line = line_of[e];
        x = pixel_of[e];
        y = lines[line].active_line;
        if (format == 0) begin
          lanes[0] = dither(component(k, e, 1), x, y, dither_on);
          lanes[1] = dither(component(k, e, 0), x, y, dither_on);
          lanes[2] = dither(component(k, e, 2), x, y, dither_on);
        end else if (format == 1) begin
          chroma = (x % 2 == 0) ? filtered(k, line, x, 1) : filtered(k, line, x - 1, 2);
          lanes[1] = dither(component(k, e, 0), x, y, dither_on);
          lanes[2] = dither(chroma, x, y, dither_on);
        end else begin
          if (x % 2 == 0)
            warn($sformatf("cycle %0d: 4:2:0 word on an even pixel", e));
          if (y % 2 == 0) begin
            chroma = filtered(k, line, x - 1, 1);
            other = partner_line(line);
            if (other >= 0)
              chroma = (chroma + filtered(k, other, x - 1, 1) + 1) >> 1;
            lanes[0] = dither(chroma, x - 1, y, dither_on);
          end else begin
            other = line - 1;
            if (other < 0 || lines[other].active_line != y - 1) begin
              warn($sformatf("cycle %0d: odd 4:2:0 line without its even line", e));
              other = line;
            end
            chroma = (filtered(k, other, x - 1, 2) + filtered(k, line, x - 1, 2) + 1) >> 1;
            lanes[0] = dither(chroma, x, y, dither_on);
          end
          lanes[1] = dither(component(k, e - 1, 0), x - 1, y, dither_on);
          lanes[2] = dither(component(k, e, 0), x, y, dither_on);
        end
      end

      // ENCODING
      if (vsync && !previous_word_vsync[k]) begin
        scrambler[k][0] = 16'hFFFF;
        scrambler[k][1] = 16'hFFFE;
        scrambler[k][2] = 16'hFFFD;
      end
      previous_word_vsync[k] = vsync;
      // The lane state passes through locals: array elements as inout
      // arguments are not written back reliably by Verilator.
      for (int lane = 0; lane < 3; lane++) begin
        state = scrambler[k][lane];
        bits = scrambler_byte(state);
        scrambler[k][lane] = state;
        if (de) begin
          running = disparity[k][lane];
          characters[lane] = tmds_encode(scramble ? (lanes[lane] ^ bits) : lanes[lane], running);
          disparity[k][lane] = running;
        end else begin
          characters[lane] = (lane == 0) ? control_character(vsync, hsync) : control_character(1'b0, 1'b0);
          disparity[k][lane] = 0;
        end
      end
      if (frl)
        data = {de, hsync, vsync, 13'd0, lanes[2], lanes[1], lanes[0]};
      else
        data = {de, hsync, vsync, 7'd0, characters[2], characters[1], characters[0]};
    endfunction

  endclass

endpackage

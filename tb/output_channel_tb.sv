`timescale 1ns / 1ps

module output_channel_tb;

  import pixel_math_pkg::*;
  import splitter_model_pkg::*;

  // A pixel sampled at vin at edge e shows on vout after edge e + H + VIDEO_LATENCY. With the
  // top's capture and two broadcast stations ahead of the pins, this is the top's H + 26.
  localparam int VIDEO_LATENCY = 22;
  localparam int MODEL_SHIFT = EXTRA_LATENCY - VIDEO_LATENCY;
  localparam int SELECT_HOLD_LAST = 15;  // last held operation after a select change at edge 0
  localparam int RESET_HOLD_LAST = 14;   // last held operation after a reset release at edge 0
  localparam int COMPARE_LAST = 4;       // last compared read before a select fall at edge 0
  localparam int RESULT_DELAY = 5;
  localparam int DISABLE_DELAY = 1;      // vin_enable low at edge n, vout_valid low after n + 1

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // PORTS

  logic        pix_clk;
  logic        pix_rst;
  logic [29:0] vin_data;
  logic        vin_de;
  logic        vin_hsync;
  logic        vin_vsync;
  logic        vin_frame_start;
  logic        vin_line_odd;
  logic        vin_rd_de;
  logic        vin_rd_hsync;
  logic        vin_rd_vsync;
  logic        vin_rd_frame_start;
  logic        vin_rd_line_odd;
  logic        vin_enable;
  logic        cfg_we;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        cfg_load;
  logic        mbist_en;
  logic [1:0]  mbist_op;
  logic [7:0]  mbist_addr;
  logic        mbist_data;
  wire  [3:0]  mbist_result_fail;
  wire  [31:0] mbist_result_addr;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  wire  [39:0] vout_data;
  wire         vout_valid;

  output_channel dut (
    .pix_clk            (pix_clk),
    .pix_rst            (pix_rst),
    .vin_data           (vin_data),
    .vin_de             (vin_de),
    .vin_line_odd       (vin_line_odd),
    .vin_rd_de          (vin_rd_de),
    .vin_rd_hsync       (vin_rd_hsync),
    .vin_rd_vsync       (vin_rd_vsync),
    .vin_rd_frame_start (vin_rd_frame_start),
    .vin_rd_line_odd    (vin_rd_line_odd),
    .vin_enable         (vin_enable),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .cfg_load           (cfg_load),
    .mbist_en           (mbist_en),
    .mbist_op           (mbist_op),
    .mbist_addr         (mbist_addr),
    .mbist_data         (mbist_data),
    .mbist_result_fail  (mbist_result_fail),
    .mbist_result_addr  (mbist_result_addr),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .vout_data          (vout_data),
    .vout_valid         (vout_valid)
  );

  // STIMULUS BY EDGE

  int          cycles;
  bit          reset_at [];
  logic [29:0] data_at [];
  bit          de_at [];
  bit          hsync_at [];
  bit          vsync_at [];
  bit          start_at [];
  bit          odd_at [];
  bit          enable_at [];
  bit          we_at [];
  logic [3:0]  address_at [];
  logic [15:0] write_data_at [];
  bit          mbist_at [];
  logic [1:0]  op_at [];
  logic [7:0]  op_address_at [];
  bit          op_data_at [];

  // Raster
  int period;
  int de_offset;
  int width;
  int frame_lines;
  int first_active;
  int active_lines;

  // BENCH STATE

  splitter_model model;
  string         test_name = "video";
  int            seed = 1;
  real           pix_period_ns = 0.8417;
  int            errors = 0;
  int            checked_edge = 0;
  int            report_limit = 30;
  bit [31:0]     random_state;
  int            fault_address [4] = '{default: -1};   // per bank, -1 for none

  // Expected BIST state
  int         memory [4][256];          // 0, 1, or -1 when unknown
  logic [3:0] expect_fail;
  logic [7:0] expect_address [4];
  bit         result_event [];
  bit         event_clear [];
  logic [3:0] event_mismatch [];
  logic [7:0] event_address [];
  int         reads_failing = 0;
  bit         compare_pending = 1'b0;  // a read was left pending by a select fall
  int         rise_edge = -1;          // select rise after a pending compare
  bit         results_unknown = 1'b0;  // from that rise to the next clear

  // Coverage of the video runs
  int loads = 0;
  int pixel_words [4] = '{default: 0};
  int tmds_words = 0;
  int dither_words = 0;
  int scrambled_words = 0;

  function void fail(string message);
    errors = errors + 1;
    if (errors <= report_limit)
      $display("MISMATCH after edge %0d: %s", checked_edge, message);
  endfunction

  function int next_random(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % (high - low + 1));
  endfunction

  function void allocate(int count);
    cycles = count;
    reset_at = new[count];
    data_at = new[count];
    de_at = new[count];
    hsync_at = new[count];
    vsync_at = new[count];
    start_at = new[count];
    odd_at = new[count];
    enable_at = new[count];
    we_at = new[count];
    address_at = new[count];
    write_data_at = new[count];
    mbist_at = new[count];
    op_at = new[count];
    op_address_at = new[count];
    op_data_at = new[count];
    result_event = new[count + RESULT_DELAY + 1];
    event_clear = new[count + RESULT_DELAY + 1];
    event_mismatch = new[count + RESULT_DELAY + 1];
    event_address = new[count + RESULT_DELAY + 1];
    for (int t = 0; t < count; t++) begin
      reset_at[t] = 1'b0;
      data_at[t] = 30'(next_random(0, 32'h3FFF_FFFF));
      de_at[t] = 1'b0;
      hsync_at[t] = 1'b0;
      vsync_at[t] = 1'b0;
      start_at[t] = 1'b0;
      odd_at[t] = 1'b0;
      enable_at[t] = 1'b0;
      we_at[t] = 1'b0;
      address_at[t] = 4'(next_random(0, 15));
      write_data_at[t] = 16'(next_random(0, 16'hFFFF));
      mbist_at[t] = 1'b0;
      op_at[t] = OP_IDLE;
      op_address_at[t] = 8'(next_random(0, 255));
      op_data_at[t] = 1'(next_random(0, 1));
    end
    foreach (result_event[t]) begin
      result_event[t] = 1'b0;
      event_clear[t] = 1'b0;
      event_mismatch[t] = '0;
      event_address[t] = '0;
    end
  endfunction

  function void hold_reset(int first, int last);
    for (int t = first; t <= last && t < cycles; t++)
      reset_at[t] = 1'b1;
  endfunction

  function bit read_timing(int t, output bit de, output bit hsync, output bit vsync, output bit start,
                           output bit odd);
    de = 1'b0;
    hsync = 1'b0;
    vsync = 1'b0;
    start = 1'b0;
    odd = 1'b0;
    if (period == 0 || t < period)
      return 1'b0;
    de = de_at[t - period];
    hsync = hsync_at[t - period];
    vsync = vsync_at[t - period];
    start = start_at[t - period];
    odd = odd_at[t - period];
    return 1'b1;
  endfunction

  // RASTER

  // Live timing for edges first to last, frames starting at first.
  function void draw_raster(int first, int last);
    int line;
    int position;
    int frame_line;
    int active;
    for (int t = first; t <= last; t++) begin
      line = (t - first) / period;
      position = (t - first) % period;
      frame_line = line % frame_lines;
      active = frame_line - first_active;
      hsync_at[t] = (position < 2);
      vsync_at[t] = (frame_line < 2);
      start_at[t] = (frame_line == 0 && position == 0);
      de_at[t] = (active >= 0 && active < active_lines && position >= de_offset &&
                  position < de_offset + width);
      if (active < 0)
        odd_at[t] = 1'b0;
      else if (active < active_lines)
        odd_at[t] = active[0];
      else
        odd_at[t] = active_lines[0];
    end
  endfunction

  function int frame_edge(int first, int frame);
    return first + frame * frame_lines * period;
  endfunction

  // CONFIGURATION STIMULUS

  function void write_at(int t, int address, logic [15:0] value);
    if (we_at[t])
      fail($sformatf("stimulus writes twice at edge %0d", t));
    we_at[t] = 1'b1;
    address_at[t] = 4'(address);
    write_data_at[t] = value;
  endfunction

  function logic [15:0] random_coefficient();
    case (next_random(0, 5))
      0: return 16'(next_random(0, 16'hFFFF));
      1, 2: return 16'(next_random(-8192, 16383));
      3: return 16'h4000 + 16'(next_random(-2048, 2048));
      4: return 16'(next_random(-1024, 1024));
      default: return 16'h0000;
    endcase
  endfunction

  function void random_set(output logic [15:0] values [13], input bit allow_420);
    logic [1:0] format;
    format = 2'(next_random(0, 3));
    if (!allow_420 && format == 2'd2)
      format = 2'd1;
    values[0] = {11'd0, 1'(next_random(0, 1)), 1'(next_random(0, 1)), 1'(next_random(0, 1)), format};
    for (int i = 1; i <= 9; i++)
      values[i] = random_coefficient();
    for (int i = 10; i <= 12; i++) begin
      values[i] = 16'(next_random(0, 16'hFFFF));
      if (next_random(0, 3) != 0)
        values[i][11:0] = 12'(next_random(-64, 64));
    end
  endfunction

  // Writes one register set, with the unused addresses in between, from edge t on.
  function int write_set(int t, bit allow_420);
    logic [15:0] values [13];
    int order [13];
    int swap;
    int held;
    random_set(values, allow_420);
    for (int i = 0; i < 13; i++)
      order[i] = i;
    for (int i = 12; i > 0; i--) begin
      swap = next_random(0, i);
      held = order[i];
      order[i] = order[swap];
      order[swap] = held;
    end
    for (int i = 0; i < 13; i++) begin
      write_at(t, order[i], values[order[i]]);
      t = t + next_random(1, 3);
      if (i == 6) begin
        write_at(t, 13, 16'(next_random(0, 16'hFFFF)));
        t = t + 1;
        write_at(t, 14, 16'(next_random(0, 16'hFFFF)));
        t = t + next_random(1, 2);
      end
    end
    return t;
  endfunction

  // One configuration case per frame, all written inside frame f and around its end.
  function void configure_frame(int first, int frame, int kind, bit allow_420);
    int start;
    int next_start;
    int t;
    start = frame_edge(first, frame);
    next_start = frame_edge(first, frame + 1);
    t = start + next_random(4, period * 2);
    case (kind)
      // set and COMMIT, loaded at the next frame start
      0: begin
        t = write_set(t, allow_420);
        write_at(t + next_random(1, 20), 15, 16'(next_random(0, 16'hFFFF)));
      end
      // a write after COMMIT cancels it, the unused addresses do not
      1: begin
        t = write_set(t, allow_420);
        write_at(t, 15, 16'h0000);
        write_at(t + 1, 13, 16'hFFFF);
        write_at(t + 2, 14, 16'hFFFF);
        if (next_random(0, 1) == 1)
          write_at(t + 3, next_random(0, 12), 16'(next_random(0, 16'hFFFF)));
      end
      // COMMIT exactly in the load cycle stays pending for the frame after
      2: begin
        t = write_set(t, allow_420);
        write_at(next_start, 15, 16'h0000);
      end
      // COMMIT in the cycle before the load, then a write in the load cycle
      3: begin
        t = write_set(t, allow_420);
        write_at(next_start - 1, 15, 16'h0000);
        write_at(next_start, next_random(1, 12), 16'(next_random(0, 16'hFFFF)));
      end
      // COMMIT before the load, then unused addresses in the load cycle and after
      4: begin
        t = write_set(t, allow_420);
        write_at(next_start - 3, 15, 16'h0000);
        write_at(next_start, 13 + next_random(0, 1), 16'(next_random(0, 16'hFFFF)));
        write_at(next_start + 1, 14, 16'(next_random(0, 16'hFFFF)));
      end
      default: ;
    endcase
  endfunction

  // VIDEO TESTS

  function void build_video(bit with_reset);
    int first;
    int frames;
    int reset_edge;
    int release_edge;
    int off_edge;
    int on_edge;
    int kinds [8];

    period = 2 * next_random(12, 18);
    width = 2 * next_random(3, 6);
    de_offset = 2 * next_random(1, 3);
    active_lines = next_random(3, 6);
    first_active = 2;
    frame_lines = active_lines + first_active + next_random(1, 2);
    frames = 11;
    first = 30;
    allocate(first + frames * frame_lines * period + period + VIDEO_LATENCY + 40);
    $display("BENCH raster: period %0d, width %0d at %0d, %0d of %0d lines", period, width, de_offset,
             active_lines, frame_lines);
    hold_reset(0, 7);
    draw_raster(first, first + frames * frame_lines * period - 1);

    // Output enabled from the read frame start of frame 1
    for (int t = first + period * 3; t < cycles; t++)
      enable_at[t] = 1'b1;

    // kind 2 leaves its COMMIT pending across a frame with no writes (kind 5)
    kinds = '{0, 3, 1, 2, 5, 4, 0, 3};
    for (int f = 1; f <= 8; f++)
      if (!with_reset || f < 4 || f > 5)
        configure_frame(first, f, kinds[(f + seed) % 8], 1'b1);

    if (!with_reset) begin
      // enable dropped in mid-line and restored before a read frame start
      off_edge = frame_edge(first, 6) + period * (first_active + 1) + de_offset + next_random(0, width);
      on_edge = off_edge + next_random(2, period);
      for (int t = off_edge; t < on_edge; t++)
        enable_at[t] = 1'b0;
      // dropped exactly at a read frame start, so that frame stays off
      off_edge = frame_edge(first, 8) + period;
      for (int t = off_edge; t < off_edge + 3; t++)
        enable_at[t] = 1'b0;
      return;
    end

    // Reset in mid-line of frame 5: the top drops the enable with it.
    reset_edge = frame_edge(first, 5) + period * (first_active + 1) + de_offset + next_random(0, width - 1);
    release_edge = reset_edge + next_random(4, 8);
    hold_reset(reset_edge, release_edge - 1);
    for (int t = reset_edge + 2; t < frame_edge(first, 6) - period; t++)
      enable_at[t] = 1'b0;
    for (int t = reset_edge + 1; t < release_edge; t++)
      write_at(t, next_random(0, 15), 16'(next_random(0, 16'hFFFF)));
    // first access after the reset, loaded at the next frame start
    void'(write_set(release_edge + 1, 1'b0));
    write_at(frame_edge(first, 6) - 2, 15, 16'h0000);
  endfunction

  // BIST TEST

  function void operation(ref int t, input logic [1:0] op, input int address, input bit background);
    op_at[t] = op;
    op_address_at[t] = 8'(address);
    op_data_at[t] = background;
    t = t + 1;
  endfunction

  function void set_mbist(int from, bit level);
    for (int t = from; t < cycles; t++)
      mbist_at[t] = level;
  endfunction

  function void build_bist();
    int t;
    int change;
    int release_edge;
    allocate(4000);
    period = 0;
    hold_reset(0, 7);
    set_mbist(12, 1'b1);

    // March C- over every address
    t = 12 + SELECT_HOLD_LAST + 1;
    for (int a = 0; a < 256; a++)
      operation(t, OP_WRITE, a, 1'b0);
    for (int a = 0; a < 256; a++) begin
      operation(t, OP_READ, a, 1'b0);
      operation(t, OP_WRITE, a, 1'b1);
    end
    for (int a = 0; a < 256; a++) begin
      operation(t, OP_READ, a, 1'b1);
      operation(t, OP_WRITE, a, 1'b0);
    end
    for (int a = 255; a >= 0; a--) begin
      operation(t, OP_READ, a, 1'b0);
      operation(t, OP_WRITE, a, 1'b1);
    end
    for (int a = 255; a >= 0; a--) begin
      operation(t, OP_READ, a, 1'b1);
      operation(t, OP_WRITE, a, 1'b0);
    end
    for (int a = 0; a < 256; a++)
      operation(t, OP_READ, a, 1'b0);

    // A failing read just before a clear is cleared with it.
    t = t + 7;
    operation(t, OP_READ, 3, 1'b1);
    operation(t, OP_CLEAR, 0, 1'b0);
    t = t + 8;

    // Every address bit, and the first failure is kept.
    operation(t, OP_READ, 8'hFF, 1'b1);
    operation(t, OP_IDLE, 8'h00, 1'b1);
    operation(t, OP_READ, 8'h00, 1'b1);
    t = t + 8;
    operation(t, OP_CLEAR, 0, 1'b0);
    operation(t, OP_READ, 8'hAA, 1'b1);
    t = t + 7;
    operation(t, OP_READ, 8'h55, 1'b1);
    operation(t, OP_CLEAR, 0, 1'b0);
    operation(t, OP_READ, 8'h5A, 1'b1);
    t = t + 8;

    // BIST exit and entry: operations in the hold windows must not reach the SRAMs.
    // A write on every edge from change - 1 to change + 16, with change to
    // change + 15 held. At the exit only the write at change - 1 lands, as the
    // later ones see the select low. At the entry only the write at change + 16
    // lands.
    for (int a = 0; a < 64; a++)
      operation(t, OP_WRITE, a, 1'b1);
    t = t + 4;
    change = t + 1;
    set_mbist(change, 1'b0);
    for (int a = 0; a <= SELECT_HOLD_LAST + 2; a++)
      operation(t, OP_WRITE, a, 1'b0);
    for (int a = SELECT_HOLD_LAST + 3; a < 32; a++)
      operation(t, (a % 2 == 0) ? OP_WRITE : OP_IDLE, a, 1'b0);
    t = t + 10;
    change = t + 1;
    set_mbist(change, 1'b1);
    for (int a = 32; a <= 32 + SELECT_HOLD_LAST + 2; a++)
      operation(t, OP_WRITE, a, 1'b0);
    operation(t, OP_CLEAR, 0, 1'b0);
    for (int a = 0; a < 64; a++)
      operation(t, OP_READ, a, (a == 0 || a == 32 + SELECT_HOLD_LAST + 2) ? 1'b0 : 1'b1);
    // One idle cycle puts the second read of address 49 16 cycles after
    // the first, the least that the partition pins allow without a write.
    t = t + 1;
    operation(t, OP_READ, 49, 1'b1);
    t = t + 12;

    // Compares at a select fall, twice. In the first the read at fall - 4 is
    // the first to fail and is reported. In the second the reads from fall - 3
    // on fail and are left pending, and the results stay clear while the
    // select is low.
    operation(t, OP_CLEAR, 0, 1'b0);
    t = t + 8;
    for (int a = 8'hE0; a <= 8'hE4; a++)
      operation(t, OP_READ, a, (a == 8'hE0) ? 1'b0 : 1'b1);
    set_mbist(t, 1'b0);
    t = t + 20;
    set_mbist(t, 1'b1);
    t = t + SELECT_HOLD_LAST + 1;
    operation(t, OP_CLEAR, 0, 1'b0);
    t = t + 8;
    for (int a = 8'hE5; a <= 8'hE9; a++)
      operation(t, OP_READ, a, (a <= 8'hE6) ? 1'b0 : 1'b1);
    set_mbist(t, 1'b0);
    t = t + 20;
    set_mbist(t, 1'b1);
    t = t + SELECT_HOLD_LAST + 1;
    operation(t, OP_CLEAR, 0, 1'b0);
    t = t + 8;

    // Reset: results clear, operations up to release + 14 are held.
    for (int a = 100; a < 140; a++)
      operation(t, OP_WRITE, a, 1'b1);
    t = t + 10;
    release_edge = t + 6;
    hold_reset(t, release_edge - 1);
    for (int a = 100; t <= release_edge + RESET_HOLD_LAST + 2; a++)
      operation(t, OP_WRITE, a, 1'b0);
    t = t + 3;
    for (int a = 100; a < 140; a++)
      operation(t, OP_READ, a, 1'b1);
    t = t + 10;
    operation(t, OP_CLEAR, 0, 1'b0);

    // Reset outside BIST also clears a latched failure.
    t = t + 8;
    operation(t, OP_READ, 8'h3C, 1'b0);
    t = t + 8;
    set_mbist(t, 1'b0);
    t = t + 24;
    release_edge = t + 5;
    hold_reset(t, release_edge - 1);
    t = release_edge + 24;
    set_mbist(t, 1'b1);
    t = t + SELECT_HOLD_LAST + 1;
    operation(t, OP_READ, 8'h3C, 1'b1);
    operation(t, OP_READ, 8'hC3, 1'b1);

    // Reads and clears outside BIST leave the results alone.
    t = t + 8;
    set_mbist(t, 1'b0);
    t = t + SELECT_HOLD_LAST + 1;
    operation(t, OP_CLEAR, 0, 1'b0);
    t = t + 8;
    set_mbist(t, 1'b1);
    t = t + SELECT_HOLD_LAST + 1;
    operation(t, OP_CLEAR, 0, 1'b0);
    t = t + 8;
    set_mbist(t, 1'b0);
    t = t + SELECT_HOLD_LAST + 1;
    operation(t, OP_READ, 8'hC3, 1'b1);
    operation(t, OP_READ, 8'hC3, 1'b0);
    if (t + 20 > cycles)
      fail("stimulus longer than its run");
  endfunction

  // EXPECTED BIST RESULTS

  // The select is first sampled at its new level at edge c, or the reset
  // first sampled low at edge c.
  function bit in_hold(int n);
    if (reset_at[n])
      return 1'b1;
    for (int c = n - SELECT_HOLD_LAST; c <= n; c++)
      if (c >= 1 && mbist_at[c] != mbist_at[c-1])
        return 1'b1;
    for (int c = n - RESET_HOLD_LAST; c <= n; c++)
      if (c >= 1 && reset_at[c-1] && !reset_at[c])
        return 1'b1;
    return 1'b0;
  endfunction

  // A read after the last compared edge before a select fall
  function bit left_pending(int n);
    for (int c = n + 1; c <= n + COMPARE_LAST - 1 && c < cycles; c++)
      if (!mbist_at[c] && mbist_at[c-1])
        return 1'b1;
    return 1'b0;
  endfunction

  function bit reset_near(int n, int ahead, int behind);
    for (int c = n - ahead; c <= n + behind; c++)
      if (c >= 0 && c < cycles && reset_at[c])
        return 1'b1;
    return 1'b0;
  endfunction

  // Applied in edge order as the operations are sampled.
  function void step_bist(int n);
    bit held;
    logic [3:0] mismatch;
    int address;
    int background;
    if (op_at[n] == OP_IDLE)
      return;
    held = in_hold(n);
    address = int'(op_address_at[n]);
    background = int'(op_data_at[n]);
    case (op_at[n])
      OP_WRITE: begin
        if (!held && mbist_at[n])
          for (int b = 0; b < 4; b++)
            memory[b][address] = background;
      end
      OP_READ: begin
        if (!mbist_at[n] && !held)
          return;
        if (held || reset_near(n, 0, RESULT_DELAY))
          fail($sformatf("stimulus reads at edge %0d where the result is unspecified", n));
        mismatch = '0;
        for (int b = 0; b < 4; b++) begin
          if (memory[b][address] < 0)
            fail($sformatf("stimulus reads address %0d of bank %0d before writing it", address, b));
          mismatch[b] = (memory[b][address] != background) || (address == fault_address[b]);
        end
        if (left_pending(n)) begin
          compare_pending = 1'b1;
          return;
        end
        if (mismatch != 0)
          reads_failing = reads_failing + 1;
        result_event[n + RESULT_DELAY] = 1'b1;
        event_mismatch[n + RESULT_DELAY] = mismatch;
        event_address[n + RESULT_DELAY] = 8'(address);
      end
      default: begin
        if (!mbist_at[n] && !held)
          return;
        if (held || reset_near(n, 0, RESULT_DELAY))
          fail($sformatf("stimulus clears at edge %0d where the result is unspecified", n));
        result_event[n + RESULT_DELAY] = 1'b1;
        event_clear[n + RESULT_DELAY] = 1'b1;
      end
    endcase
  endfunction

  // Results after edge x. A compare left pending by a select fall makes them
  // unknown from the next rise until a clear sampled after that rise.
  function void update_results(int x);
    if (x >= 1 && reset_at[x-1]) begin
      expect_fail = '0;
      for (int b = 0; b < 4; b++)
        expect_address[b] = '0;
      compare_pending = 1'b0;
      results_unknown = 1'b0;
      return;
    end
    if (compare_pending && x >= 1 && mbist_at[x] && !mbist_at[x-1]) begin
      compare_pending = 1'b0;
      results_unknown = 1'b1;
      rise_edge = x;
    end
    if (!result_event[x])
      return;
    if (event_clear[x]) begin
      if (x - RESULT_DELAY >= rise_edge)
        results_unknown = 1'b0;
      expect_fail = '0;
      for (int b = 0; b < 4; b++)
        expect_address[b] = '0;
      return;
    end
    for (int b = 0; b < 4; b++) begin
      if (event_mismatch[x][b] && !expect_fail[b]) begin
        expect_fail[b] = 1'b1;
        expect_address[b] = event_address[x];
      end
    end
  endfunction

  // OUTPUT CHECKS

  // A falling enable acts at once. The rise is taken at a read frame start only, and
  // the stimulus keeps it steady around one, where the two could meet.
  function void update_enable(int x);
    int n;
    if (x >= 1 && reset_at[x-1])
      model.enabled = 1'b0;
    if (x >= DISABLE_DELAY && !enable_at[x - DISABLE_DELAY])
      model.enabled = 1'b0;
    n = x - VIDEO_LATENCY;
    if (n < period || period == 0 || !start_at[n - period] || !enable_at[n] || reset_at[n])
      return;
    for (int t = n - VIDEO_LATENCY; t <= n + VIDEO_LATENCY; t++)
      if (t >= 0 && !enable_at[t])
        fail($sformatf("stimulus changes vin_enable near the read frame start at edge %0d", n));
    model.schedule.push_back('{cycle: x + MODEL_SHIFT, period: period});
  endfunction

  function void check_outputs(int x);
    tx_expect_t expected;
    logic [31:0] addresses;
    logic [4:0]  control;
    checked_edge = x;
    update_results(x);
    update_enable(x);
    model.expect_outputs(x + MODEL_SHIFT);
    expected = model.expected[0];
    if (x < 2)
      return;
    if (expected.valid && expected.data[39]) begin
      control = model.frame_registers[model.frame_of[expected.cycle] * OUTPUTS][4:0];
      pixel_words[model.output_format(0, expected.cycle)] += 1;
      tmds_words += int'(!control[2]);
      dither_words += int'(control[3]);
      scrambled_words += int'(!control[2] && control[4]);
    end
    if (vout_valid !== expected.valid || vout_data !== expected.data)
      fail($sformatf("vout expected %b %h got %b %h (pixel sampled at edge %0d)", expected.valid,
                     expected.data, vout_valid, vout_data, expected.cycle));
    addresses = {expect_address[3], expect_address[2], expect_address[1], expect_address[0]};
    if (!results_unknown && (mbist_result_fail !== expect_fail || mbist_result_addr !== addresses))
      fail($sformatf("mbist_result expected %b %h got %b %h", expect_fail, addresses, mbist_result_fail,
                     mbist_result_addr));
  endfunction

  // SRAM FAULTS
  // The SRAM model's plusargs, where the macro number is the bank in a partition alone
  function void declare_faults();
    string selection;
    int    first_address;
    if (!$value$plusargs("sram_fault=%s", selection))
      return;
    first_address = 0;
    void'($value$plusargs("sram_fault_addr=%d", first_address));
    for (int b = 0; b < 4; b++) begin
      if (selection == "all")
        fault_address[b] = (first_address + 37 * b) % 256;
      else if (selection == $sformatf("%0d", b))
        fault_address[b] = first_address;
    end
    if (selection != "all" && fault_address[0] < 0 && fault_address[1] < 0 && fault_address[2] < 0 &&
        fault_address[3] < 0)
      fail($sformatf("+sram_fault=%s names no bank of this partition", selection));
  endfunction

  // RUN

  function void drive(int t);
    bit de;
    bit hsync;
    bit vsync;
    bit start;
    bit odd;
    pix_rst = reset_at[t];
    vin_data = data_at[t];
    vin_de = de_at[t];
    vin_hsync = hsync_at[t];
    vin_vsync = vsync_at[t];
    vin_frame_start = start_at[t];
    vin_line_odd = odd_at[t];
    cfg_load = start_at[t];
    void'(read_timing(t, de, hsync, vsync, start, odd));
    vin_rd_de = de;
    vin_rd_hsync = hsync;
    vin_rd_vsync = vsync;
    vin_rd_frame_start = start;
    vin_rd_line_odd = odd;
    vin_enable = enable_at[t];
    cfg_we = we_at[t];
    cfg_addr = address_at[t];
    cfg_data = write_data_at[t];
    mbist_en = mbist_at[t];
    mbist_op = op_at[t];
    mbist_addr = op_address_at[t];
    mbist_data = op_data_at[t];
  endfunction

  function void feed_model(int t);
    int address;
    if (start_at[t] && !reset_at[t] && model.pending[0])
      loads = loads + 1;
    model.consume(t, data_at[t], de_at[t], hsync_at[t], vsync_at[t], 1'b0, 1'b1, 1'b0, 1'b1);
    model.schedule.delete();
    if (reset_at[t]) begin
      model.shadow[0] = reset_registers();
      model.active[0] = reset_registers();
      model.pending[0] = 1'b0;
      return;
    end
    if (!we_at[t])
      return;
    address = int'(address_at[t]);
    if (address <= 12) begin
      model.shadow[0][16*address +: 16] = write_data_at[t];
      model.pending[0] = 1'b0;
    end else if (address == 15) begin
      model.pending[0] = 1'b1;
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    void'($value$plusargs("report_limit=%d", report_limit));
    declare_faults();
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    foreach (memory[b, a])
      memory[b][a] = -1;
    expect_fail = '0;
    foreach (expect_address[b])
      expect_address[b] = '0;

    case (test_name)
      "video": build_video(1'b0);
      "reset": build_video(1'b1);
      "bist": build_bist();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    model = new(cycles);
    $display("BENCH test %s seed %0d, %0d cycles of %0.4f ns", test_name, seed, cycles, pix_period_ns);

    pix_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'(next_random(0, 15));
    fork
      forever #(pix_period_ns / 2.0) pix_clk = ~pix_clk;
      begin
        #(real'(cycles) * pix_period_ns * 1.5 + 100.0);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    for (int t = 0; t < cycles; t++) begin
      if (t > 0) begin
        @(negedge pix_clk);
        check_outputs(t - 1);
      end
      drive(t);
      feed_model(t);
      step_bist(t);
    end
    @(negedge pix_clk);
    check_outputs(cycles - 1);

    if (test_name == "bist" && reads_failing < 4)
      fail($sformatf("only %0d failing reads in the run", reads_failing));
    if (test_name != "bist") begin
      $display("BENCH %0d loads; pixel words in 4:4:4 %0d, 4:2:2 %0d, 4:2:0 %0d; TMDS %0d, scrambled %0d, dithered %0d",
               loads, pixel_words[0], pixel_words[1], pixel_words[2], tmds_words, scrambled_words, dither_words);
      if (loads < 3 || pixel_words[0] + pixel_words[1] + pixel_words[2] < 100)
        fail("too few loads or pixel words to judge the run");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

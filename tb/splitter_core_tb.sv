`timescale 1ns / 1ps

module splitter_core_tb;

  import status_model_pkg::*;
  import splitter_model_pkg::*;
  import splitter_stimulus_pkg::*;

  localparam real BUS_PERIOD_NS = 1.0;
  localparam int REPORT_LIMIT = 40;
  int report_limit = REPORT_LIMIT;
  localparam int BIST_FIRST_WORD_LIMIT = 2640;

  // PORTS

  logic         pix_clk;
  logic         bus_clk;
  logic         pix_rst_n;
  logic         bus_rst_n;
  logic [29:0]  rx_data;
  logic         rx_de;
  logic         rx_hsync;
  logic         rx_vsync;
  logic         rx_pkt;
  logic [287:0] fb_in_data;
  logic         fb_in_valid;
  wire  [287:0] fb_out_data;
  wire          fb_out_valid;
  wire  [39:0]  tx0_data;
  wire  [39:0]  tx1_data;
  wire  [39:0]  tx2_data;
  wire  [39:0]  tx3_data;
  wire  [39:0]  tx4_data;
  wire  [39:0]  tx5_data;
  wire  [39:0]  tx6_data;
  wire  [39:0]  tx7_data;
  wire          tx0_valid;
  wire          tx1_valid;
  wire          tx2_valid;
  wire          tx3_valid;
  wire          tx4_valid;
  wire          tx5_valid;
  wire          tx6_valid;
  wire          tx7_valid;
  wire  [15:0]  sts_data;
  wire          sts_valid;
  logic         sts_ready;
  logic         mbist_en;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;

  splitter_core dut (
    .pix_clk      (pix_clk),
    .bus_clk      (bus_clk),
    .pix_rst_n    (pix_rst_n),
    .bus_rst_n    (bus_rst_n),
    .rx_data      (rx_data),
    .rx_de        (rx_de),
    .rx_hsync     (rx_hsync),
    .rx_vsync     (rx_vsync),
    .rx_pkt       (rx_pkt),
    .fb_in_data   (fb_in_data),
    .fb_in_valid  (fb_in_valid),
    .fb_out_data  (fb_out_data),
    .fb_out_valid (fb_out_valid),
    .tx0_data     (tx0_data),
    .tx0_valid    (tx0_valid),
    .tx1_data     (tx1_data),
    .tx1_valid    (tx1_valid),
    .tx2_data     (tx2_data),
    .tx2_valid    (tx2_valid),
    .tx3_data     (tx3_data),
    .tx3_valid    (tx3_valid),
    .tx4_data     (tx4_data),
    .tx4_valid    (tx4_valid),
    .tx5_data     (tx5_data),
    .tx5_valid    (tx5_valid),
    .tx6_data     (tx6_data),
    .tx6_valid    (tx6_valid),
    .tx7_data     (tx7_data),
    .tx7_valid    (tx7_valid),
    .sts_data     (sts_data),
    .sts_valid    (sts_valid),
    .sts_ready    (sts_ready),
    .mbist_en     (mbist_en),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  wire [39:0] tx_data [8];
  wire        tx_valid [8];

  assign tx_data[0] = tx0_data;
  assign tx_data[1] = tx1_data;
  assign tx_data[2] = tx2_data;
  assign tx_data[3] = tx3_data;
  assign tx_data[4] = tx4_data;
  assign tx_data[5] = tx5_data;
  assign tx_data[6] = tx6_data;
  assign tx_data[7] = tx7_data;
  assign tx_valid[0] = tx0_valid;
  assign tx_valid[1] = tx1_valid;
  assign tx_valid[2] = tx2_valid;
  assign tx_valid[3] = tx3_valid;
  assign tx_valid[4] = tx4_valid;
  assign tx_valid[5] = tx5_valid;
  assign tx_valid[6] = tx6_valid;
  assign tx_valid[7] = tx7_valid;

  // BENCH STATE

  localparam int MAX_LATER = 4;

  splitter_stimulus stimulus;
  splitter_stimulus later;
  string            later_name;
  int               later_seed;
  string            later_key;
  string            opening;
  splitter_model    model;
  string            test_name = "workload";
  int               seed = 1;
  real              pix_period_ns = 0.8417;
  int               errors = 0;
  bit               pix_done = 1'b0;
  int               warnings_at_check = 0;
  int               warnings_unjudged = 0;
  bit               closing = 1'b0;

  // Output checks
  bit dropped [8] = '{default: 1'b0};

  // Status checks
  status_entry_t received[$];
  int            expected_index = 0;
  bit            status_held = 1'b0;
  logic [15:0]   held_word = '0;
  logic [1:0]    window_seen [$];
  int            bist_watched = 0;
  int            bist_watch_start = -1;
  int            bist_watch_index = 0;
  bit            bist_ready_high = 1'b0;
  int            mbist_cycles = -1;

  // Figures
  bit     latency_previous_vsync [8] = '{default: 1'b0};
  bit     latency_armed [8] = '{default: 1'b0};
  int     latency_vsync_cycle [8] = '{default: 0};
  int     latency_min = 1000000;
  int     latency_max = -1000000;
  longint pixels_out [8] = '{default: 0};

  function void fail(string message);
    errors = errors + 1;
    // The closing checks always print, so that a flood of output
    // mismatches cannot hide a missing event or report word.
    if (errors <= report_limit || closing)
      $display("MISMATCH %0.3f ns: %s", $realtime, message);
  endfunction

  // PIXEL DOMAIN

  function void drive_pixel_inputs(int t);
    rx_data = stimulus.rx_data[t];
    rx_de = stimulus.rx_de[t];
    rx_hsync = stimulus.rx_hsync[t];
    rx_vsync = stimulus.rx_vsync[t];
    rx_pkt = stimulus.rx_pkt[t];
    sts_ready = stimulus.sts_ready[t];
    mbist_en = stimulus.mbist_en[t];
    pix_rst_n = stimulus.pix_rst_n[t];
  endfunction

  function string describe(int k, int e);
    int line;
    if (e < 0)
      return "output off";
    line = model.line_of[e];
    return $sformatf("input cycle %0d, frame %0d, line %0d, pixel %0d, active line %0d, format %0d", e,
                     model.frame_of[e], line, model.pixel_of[e],
                     (line >= 0) ? model.lines[line].active_line : -1, model.output_format(k, e));
  endfunction

  function void check_outputs(int t);
    tx_expect_t expected;
    bit         got_valid;
    logic [39:0] got_data;
    bit         zero;
    for (int k = 0; k < 8; k++) begin
      expected = model.expected[k];
      got_valid = tx_valid[k];
      got_data = tx_data[k];
      if (!stimulus.judged(t))
        continue;
      zero = !got_valid && got_data == '0;
      if (!expected.either) begin
        dropped[k] = 1'b0;
        if (got_valid != expected.valid || got_data != expected.data)
          fail($sformatf("cycle %0d tx%0d expected %b %h got %b %h (%s)", t, k, expected.valid,
                         expected.data, got_valid, got_data, describe(k, expected.cycle)));
      end else if (zero) begin
        if (expected.valid)
          dropped[k] = 1'b1;
      end else if (dropped[k]) begin
        fail($sformatf("cycle %0d tx%0d valid again inside its disable window", t, k));
      end else if (got_valid != expected.valid || got_data != expected.data) begin
        fail($sformatf("cycle %0d tx%0d expected %b %h or nothing, got %b %h (%s)", t, k, expected.valid,
                       expected.data, got_valid, got_data, describe(k, expected.cycle)));
      end
    end
  endfunction

  function int window_of(int t);
    foreach (stimulus.windows[i])
      if (t >= stimulus.windows[i].first && t <= stimulus.windows[i].last)
        return i;
    return -1;
  endfunction

  function void observe_status(int t);
    bit ready;
    int window;
    status_entry_t entry;
    ready = stimulus.sts_ready[t];

    if (stimulus.judged(t)) begin
      if (!sts_valid && sts_data != 16'h0000)
        fail($sformatf("cycle %0d sts_data %h while sts_valid is low", t, sts_data));
      if (status_held && !(t >= 4 && !stimulus.pix_rst_n[t-4]))
        if (!sts_valid || sts_data != held_word)
          fail($sformatf("cycle %0d status word %h left the port before it was taken", t, held_word));
    end
    status_held = sts_valid && !ready;
    held_word = sts_data;

    // BIST report timing
    if (bist_watch_start >= 0) begin
      if (!ready)
        bist_ready_high = 1'b0;
      if (sts_valid && (sts_data[15:14] == 2'b01 || (sts_data[15:12] == 4'b0001 && sts_data[2]))) begin
        if (!model.bist_aborted[bist_watch_index]) begin
          if (t - bist_watch_start < BIST_MARCH_CYCLES)
            fail($sformatf("cycle %0d BIST report %0d cycles after the request, before the March could end",
                           t, t - bist_watch_start));
          if (bist_ready_high) begin
            if (t - bist_watch_start > BIST_FIRST_WORD_LIMIT)
              fail($sformatf("cycle %0d first BIST report word %0d cycles after the request", t,
                             t - bist_watch_start));
            if (t - bist_watch_start > mbist_cycles)
              mbist_cycles = t - bist_watch_start;
          end
        end
        bist_watch_start = -1;
      end
    end

    if (!stimulus.judged(t) || !sts_valid || !ready)
      return;

    // Raster events have no exact cycle, so they are checked against their windows.
    if (sts_data[15:12] == 4'b0001 && !sts_data[2]) begin
      window = window_of(t);
      if (window < 0)
        fail($sformatf("cycle %0d raster event %h outside any raster change", t, sts_data));
      else if ((sts_data[1:0] & ~stimulus.windows[window].allowed) != 0 || sts_data[11:3] != 0)
        fail($sformatf("cycle %0d raster event %h not expected here", t, sts_data));
      else
        window_seen[window] = window_seen[window] | sts_data[1:0];
      return;
    end
    entry.word = sts_data;
    entry.mask = 16'h0000;
    entry.cycle = t;
    received.push_back(entry);
  endfunction

  // The run whose report an entry belongs to is the last one to start before it entered the FIFO.
  function string bist_run_of(int cycle);
    int run;
    run = -1;
    foreach (model.bist_starts[i])
      if (model.bist_starts[i] < cycle)
        run = i;
    if (run < 0)
      return "no run";
    if (model.bist_aborted[run])
      return $sformatf("run from cycle %0d aborted at cycle %0d, %0d cycles after the rise", model.bist_starts[run],
                       model.bist_ends[run], model.bist_ends[run] - model.bist_starts[run]);
    return $sformatf("whole run from cycle %0d", model.bist_starts[run]);
  endfunction

  function string describe_status(status_entry_t entry);
    string items [4];
    items = '{"line period", "active width", "lines per frame", "active lines"};
    if (entry.word[15])
      return $sformatf("measurement of %s", items[entry.word[14:13]]);
    if (entry.word[14])
      return $sformatf("BIST result of macro %0d, %s", entry.word[13:9], bist_run_of(entry.cycle));
    if (entry.word[13:12] == 2'b01)
      return $sformatf("raster and test event, %s", bist_run_of(entry.cycle));
    if (entry.word[13:12] == 2'b00)
      return $sformatf("packet error of output %0d", entry.word[11:9]);
    return "lost measurements";
  endfunction

  function void match_status(int t);
    status_entry_t expected;
    status_entry_t got;
    if (model.status_void_before > expected_index)
      expected_index = model.status_void_before;
    while (received.size() != 0 && expected_index < model.status.entered.size()) begin
      expected = model.status.entered[expected_index];
      got = received.pop_front();
      if ((got.word & ~expected.mask) != (expected.word & ~expected.mask))
        fail($sformatf("cycle %0d status word %h, expected %h (mask %h) queued at cycle %0d (%s)", got.cycle,
                       got.word, expected.word, expected.mask, expected.cycle, describe_status(expected)));
      expected_index = expected_index + 1;
    end
    if (received.size() != 0 && received[0].cycle < t - 300) begin
      fail($sformatf("cycle %0d status word %h was never expected", received[0].cycle, received[0].word));
      void'(received.pop_front());
    end
  endfunction

  // Stated reset latencies
  function void check_pixel_resets(int t);
    bit any_valid;
    any_valid = 1'b0;
    for (int k = 0; k < 8; k++)
      any_valid = any_valid | tx_valid[k];
    foreach (stimulus.pix_resets[i]) begin
      if (t >= stimulus.pix_resets[i].fall + 5 && t <= stimulus.pix_resets[i].rise + 4 && stimulus.judged(t))
        assert (!any_valid)
        else fail($sformatf("cycle %0d tx valid %0d cycles after pix_rst_n fell", t,
                            t - stimulus.pix_resets[i].fall));
      if (t >= stimulus.pix_resets[i].fall + 4 && t <= stimulus.pix_resets[i].rise + 3 && stimulus.judged(t))
        assert (!sts_valid)
        else fail($sformatf("cycle %0d sts_valid %0d cycles after pix_rst_n fell", t,
                            t - stimulus.pix_resets[i].fall));
    end
  endfunction

  function void measure(int t);
    int frame;
    int format;
    int last;
    int over;
    if (!stimulus.judged(t)) begin
      latency_armed = '{default: 1'b0};
      latency_previous_vsync = '{default: 1'b0};
      return;
    end
    for (int k = 0; k < 8; k++) begin
      if (!tx_valid[k])
        continue;
      if (tx_data[k][37] && !latency_previous_vsync[k]) begin
        latency_armed[k] = 1'b1;
        latency_vsync_cycle[k] = t;
      end
      latency_previous_vsync[k] = tx_data[k][37];
      if (latency_armed[k] && tx_data[k][39]) begin
        latency_armed[k] = 1'b0;
        frame = -1;
        foreach (model.frames[f])
          if (model.frames[f].start + model.frames[f].first_period <= latency_vsync_cycle[k])
            frame = f;
        if (frame >= 0 && model.frames[frame].first_pixel >= 0) begin
          format = model.output_format(k, model.frames[frame].first_pixel);
          last = model.frames[frame].first_pixel + ((format == 2) ? 1 : 0);
          over = t - last - model.frames[frame].first_period;
          if (over < latency_min)
            latency_min = over;
          if (over > latency_max)
            latency_max = over;
        end
      end
      if (stimulus.measure_throughput && t >= stimulus.throughput_from && tx_data[k][39]) begin
        if (model.expected[k].cycle >= 0 && model.output_format(k, model.expected[k].cycle) == 2)
          pixels_out[k] = pixels_out[k] + 2;
        else
          pixels_out[k] = pixels_out[k] + 1;
      end
    end
  endfunction

  task automatic run_pixel_domain();
    int warnings_before;
    for (int t = 0; t < stimulus.cycles; t++) begin
      warnings_before = model.warnings;
      if (t > 0) begin
        @(negedge pix_clk);
        model.expect_outputs(t);
        check_outputs(t);
        observe_status(t);
        check_pixel_resets(t);
        measure(t);
        match_status(t);
      end
      if (t == stimulus.check_from)
        warnings_at_check = model.warnings;
      drive_pixel_inputs(t);
      model.consume(t, stimulus.rx_data[t], stimulus.rx_de[t], stimulus.rx_hsync[t], stimulus.rx_vsync[t],
                    stimulus.rx_pkt[t], stimulus.sts_ready[t], stimulus.mbist_en[t], stimulus.pix_rst_n[t]);
      match_status(t);
      if (model.bist_starts.size() > bist_watched) begin
        bist_watch_index = bist_watched;
        bist_watch_start = model.bist_starts[bist_watched];
        bist_ready_high = 1'b1;
        bist_watched = bist_watched + 1;
      end
      if (t > stimulus.check_from && !stimulus.judged(t))
        warnings_unjudged = warnings_unjudged + model.warnings - warnings_before;
    end
    pix_done = 1'b1;
  endtask

  // BUS DOMAIN

  function bit station_reset(int e);
    return (e < 3) || !stimulus.bus_rst_n[e-3];
  endfunction

  function void check_bus(int e);
    bit expected_valid;
    if (e < 2 || !stimulus.bus_judged(e))
      return;
    expected_valid = stimulus.fb_valid[e-2] && !station_reset(e-2) && !station_reset(e-1);
    if (fb_out_valid != expected_valid || fb_out_data != stimulus.fb_data[e-2])
      fail($sformatf("bus edge %0d fb_out expected %b %h got %b %h", e, expected_valid,
                     stimulus.fb_data[e-2][31:0], fb_out_valid, fb_out_data[31:0]));
    foreach (stimulus.bus_resets[i]) begin
      if (e >= stimulus.bus_resets[i].fall + 4 && e <= stimulus.bus_resets[i].rise + 4)
        assert (!fb_out_valid)
        else fail($sformatf("bus edge %0d fb_out_valid %0d edges after bus_rst_n fell", e,
                            e - stimulus.bus_resets[i].fall));
      if (e == stimulus.bus_resets[i].rise + 5)
        assert (fb_out_valid == stimulus.fb_valid[e-2])
        else fail($sformatf("bus edge %0d first fb_in word after bus_rst_n rose was not passed", e));
    end
  endfunction

  task automatic run_bus_domain();
    for (int e = 0; e < stimulus.bus_cycles; e++) begin
      if (e > 0) begin
        @(negedge bus_clk);
        if (pix_done)
          break;
        check_bus(e);
      end
      fb_in_data = stimulus.fb_data[e];
      fb_in_valid = stimulus.fb_valid[e];
      bus_rst_n = stimulus.bus_rst_n[e];
    end
  endtask

  // RESULT

  function void finish_run();
    longint pixels_in;
    real ratio;
    real lowest;
    int from;

    match_status(stimulus.cycles);
    closing = 1'b1;
    foreach (received[i])
      fail($sformatf("cycle %0d status word %h was never expected", received[i].cycle, received[i].word));
    for (int i = expected_index; i < model.status.entered.size(); i++)
      if (model.status.entered[i].cycle < stimulus.cycles - 150)
        fail($sformatf("status word %h queued at cycle %0d never arrived", model.status.entered[i].word,
                       model.status.entered[i].cycle));
    foreach (stimulus.windows[i])
      if ((window_seen[i] & stimulus.windows[i].required) != stimulus.windows[i].required)
        fail($sformatf("no raster event with bits %b between cycles %0d and %0d", stimulus.windows[i].required,
                       stimulus.windows[i].first, stimulus.windows[i].last));
    if (stimulus.errors != 0)
      fail($sformatf("%0d errors in building the stimulus", stimulus.errors));
    if (model.warnings - warnings_unjudged != warnings_at_check)
      fail($sformatf("%0d model warnings while outputs were judged",
                     model.warnings - warnings_unjudged - warnings_at_check));

    if (stimulus.measure_throughput) begin
      pixels_in = 0;
      from = stimulus.throughput_from - model.enabled_period - EXTRA_LATENCY;
      for (int e = from; e < stimulus.cycles - model.enabled_period - EXTRA_LATENCY; e++)
        if (model.in_de[e])
          pixels_in = pixels_in + 1;
      lowest = 1000.0;
      for (int k = 0; k < 8; k++) begin
        ratio = (pixels_in > 0) ? real'(pixels_out[k]) / real'(pixels_in) : 0.0;
        if (ratio < lowest)
          lowest = ratio;
      end
      $display("FIGURE pixels_per_cycle %0.3f", lowest);
    end
    if (latency_max > -1000000) begin
      $display("FIGURE latency_over_line_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (mbist_cycles >= 0)
      $display("FIGURE mbist_cycles %0d", mbist_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
  endfunction

  // SRAM FAULTS
  // The same plusargs as the SRAM model's
  function void declare_faults();
    string selection;
    int    first_address;
    real   time_ns;
    if (!$value$plusargs("sram_fault=%s", selection))
      return;
    first_address = 0;
    void'($value$plusargs("sram_fault_addr=%d", first_address));
    for (int macro = 0; macro < 32; macro++) begin
      if (selection == "all")
        model.fault_address[macro] = (first_address + 37 * macro) % 256;
      else if (selection == $sformatf("%0d", macro))
        model.fault_address[macro] = first_address;
    end
    if ($value$plusargs("sram_fault_move_ns=%f", time_ns))
      model.fault_move_cycle = int'(time_ns / pix_period_ns);
    if ($value$plusargs("sram_fault_until_ns=%f", time_ns))
      model.fault_end_cycle = int'(time_ns / pix_period_ns);
  endfunction

  // CLOCKS AND RUN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    void'($value$plusargs("report_limit=%d", report_limit));
    stimulus = new(test_name, seed, pix_period_ns);
    stimulus.build();
    opening = $sformatf("BENCH test %s seed %0d", test_name, seed);

    // Later tests: +then and +then_seed, then +then2, +then3 and so on
    for (int i = 1; i <= MAX_LATER; i++) begin
      later_key = (i == 1) ? "then" : $sformatf("then%0d", i);
      if (!$value$plusargs({later_key, "=%s"}, later_name))
        break;
      later_seed = 1;
      void'($value$plusargs({later_key, "_seed=%d"}, later_seed));
      later = new(later_name, later_seed, pix_period_ns);
      later.build();
      stimulus.append(later);
      opening = $sformatf("%s then %s seed %0d", opening, later_name, later_seed);
    end
    model = new(stimulus.cycles);
    declare_faults();
    foreach (stimulus.causes[i])
      model.declare_cause(stimulus.causes[i]);
    foreach (stimulus.windows[i])
      window_seen.push_back(2'b00);
    $display("%s, %0d cycles of %0.4f ns", opening, stimulus.cycles, pix_period_ns);

    pix_clk = 1'b0;
    bus_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = {4'(stimulus.next()), stimulus.next()};
    fb_in_data = '0;
    fb_in_valid = 1'b0;
    bus_rst_n = 1'b0;

    fork
      forever #(pix_period_ns / 2.0) pix_clk = ~pix_clk;
      begin
        #(BUS_PERIOD_NS / 4.0);
        forever #(BUS_PERIOD_NS / 2.0) bus_clk = ~bus_clk;
      end
      run_bus_domain();
      begin
        #(real'(stimulus.cycles) * pix_period_ns * 1.5 + 100.0);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    run_pixel_domain();
    finish_run();
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_EDGES = 8;
  localparam int LINE_CYCLES = 24;
  localparam int FRAME_LINES = 12;
  localparam int FRAMES = 6;

  // Edges after the reset pin is first sampled low, from the interface
  // specification, section Resets: the value after this edge must be known.
  localparam int TX_VALID_EDGE = 4;
  localparam int STS_VALID_EDGE = 3;
  localparam int FB_VALID_EDGE = 3;
  localparam int MBIST_RESULT_EDGE = 4;

  // Reset run: pulses of 4, 5 and 6 edges, and frame starts after each release
  localparam int PULSES = 3;
  localparam int SHORTEST_PULSE = 4;
  localparam int SEGMENT_FRAMES = 4;

  // PORTS
  logic         pix_clk = 1'b0;
  logic         bus_clk = 1'b0;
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
  wire  [39:0]  tx_data [8];
  wire  [7:0]   tx_valid;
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
    .tx0_data     (tx_data[0]),
    .tx0_valid    (tx_valid[0]),
    .tx1_data     (tx_data[1]),
    .tx1_valid    (tx_valid[1]),
    .tx2_data     (tx_data[2]),
    .tx2_valid    (tx_valid[2]),
    .tx3_data     (tx_data[3]),
    .tx3_valid    (tx_valid[3]),
    .tx4_data     (tx_data[4]),
    .tx4_valid    (tx_valid[4]),
    .tx5_data     (tx_data[5]),
    .tx5_valid    (tx_valid[5]),
    .tx6_data     (tx_data[6]),
    .tx6_valid    (tx_valid[6]),
    .tx7_data     (tx_data[7]),
    .tx7_valid    (tx_valid[7]),
    .sts_data     (sts_data),
    .sts_valid    (sts_valid),
    .sts_ready    (sts_ready),
    .mbist_en     (mbist_en),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PARTITION PINS
  // Instance and port names are the same in the RTL and in the netlists.
  wire [7:0] vout_valid;
  wire [3:0] mbist_result_fail [8];

  assign vout_valid[0] = dut.u_channel0.vout_valid;
  assign vout_valid[1] = dut.u_channel1.vout_valid;
  assign vout_valid[2] = dut.u_channel2.vout_valid;
  assign vout_valid[3] = dut.u_channel3.vout_valid;
  assign vout_valid[4] = dut.u_channel4.vout_valid;
  assign vout_valid[5] = dut.u_channel5.vout_valid;
  assign vout_valid[6] = dut.u_channel6.vout_valid;
  assign vout_valid[7] = dut.u_channel7.vout_valid;
  assign mbist_result_fail[0] = dut.u_channel0.mbist_result_fail;
  assign mbist_result_fail[1] = dut.u_channel1.mbist_result_fail;
  assign mbist_result_fail[2] = dut.u_channel2.mbist_result_fail;
  assign mbist_result_fail[3] = dut.u_channel3.mbist_result_fail;
  assign mbist_result_fail[4] = dut.u_channel4.mbist_result_fail;
  assign mbist_result_fail[5] = dut.u_channel5.mbist_result_fail;
  assign mbist_result_fail[6] = dut.u_channel6.mbist_result_fail;
  assign mbist_result_fail[7] = dut.u_channel7.mbist_result_fail;

  // RUN
  // The plain run resets both domains once and shows 4:4:4 with the reset
  // registers. With +resets, video runs from the power-up state and through
  // pix_rst_n pulses of 4, 5 and 6 edges, the first at power-up, and each
  // pulse is followed by 4:2:0 register sets and frames enough for the
  // outputs to be enabled. The frames after the first pulse have no DE, so
  // no DE rise sets the 4:2:0 word phase before the outputs are enabled.
  bit resets_run = $test$plusargs("resets");

  // CLOCKS
  always #0.421 pix_clk = ~pix_clk;
  always #0.5 bus_clk = ~bus_clk;

  // EDGE COUNTS
  // Edge 0 is the first rising edge that samples the reset pin low.
  int pix_edges = -1;
  int bus_edges = -1;

  always @(posedge pix_clk) begin
    if (pix_edges >= 0 || pix_rst_n === 1'b0)
      pix_edges <= pix_edges + 1;
  end

  always @(posedge bus_clk) begin
    if (bus_edges >= 0 || bus_rst_n === 1'b0)
      bus_edges <= bus_edges + 1;
  end

  // CHECKS
  // Outputs are sampled between rising edges. pix_edges then holds the
  // number of the last edge, so a value after edge n is seen at pix_edges n.
  int unknown_tx [8];
  int unknown_data [8];
  int unknown_vout [8];
  int unknown_result [8];
  int valid_words [8];
  int segment_words [PULSES][8];
  int segment = -1;
  int unknown_sts;
  int unknown_fb;
  int samples_pix;
  int samples_bus;

  initial begin
    for (int k = 0; k < 8; k++) begin
      unknown_tx[k] = 0;
      unknown_data[k] = 0;
      unknown_vout[k] = 0;
      unknown_result[k] = 0;
      valid_words[k] = 0;
      for (int s = 0; s < PULSES; s++)
        segment_words[s][k] = 0;
    end
    unknown_sts = 0;
    unknown_fb = 0;
    samples_pix = 0;
    samples_bus = 0;
  end

  always @(negedge pix_clk) begin
    if (pix_edges >= STS_VALID_EDGE) begin
      samples_pix <= samples_pix + 1;
      if ((^sts_valid) === 1'bx)
        unknown_sts <= unknown_sts + 1;
    end
    for (int k = 0; k < 8; k++) begin
      if (pix_edges >= TX_VALID_EDGE && (^tx_valid[k]) === 1'bx)
        unknown_tx[k] <= unknown_tx[k] + 1;
      if (pix_edges >= TX_VALID_EDGE && (^tx_data[k]) === 1'bx)
        unknown_data[k] <= unknown_data[k] + 1;
      if (tx_valid[k] === 1'b1)
        valid_words[k] <= valid_words[k] + 1;
      if (tx_valid[k] === 1'b1 && segment >= 0)
        segment_words[segment][k] <= segment_words[segment][k] + 1;
      if (pix_edges >= TX_VALID_EDGE && (^vout_valid[k]) === 1'bx)
        unknown_vout[k] <= unknown_vout[k] + 1;
      if (pix_edges >= MBIST_RESULT_EDGE && (^mbist_result_fail[k]) === 1'bx)
        unknown_result[k] <= unknown_result[k] + 1;
    end
  end

  always @(negedge bus_clk) begin
    if (bus_edges >= FB_VALID_EDGE) begin
      samples_bus <= samples_bus + 1;
      if ((^fb_out_valid) === 1'bx)
        unknown_fb <= unknown_fb + 1;
    end
  end

  // RASTER
  // The plain run shows a 16 x 8 frame in a 24 x 12 raster. The reset run
  // draws a 4:2:0 raster for each pulse, with no active line after the first.
  int line_cycles = LINE_CYCLES;
  int frame_lines = FRAME_LINES;
  int vsync_lines = 2;
  int first_active = 3;
  int active_lines = 8;
  int de_offset = 4;
  int width = 16;
  int line_cycle = 0;
  int line = 0;
  int frame_starts = 0;
  bit video_on;

  assign video_on = resets_run || pix_rst_n;

  function automatic int even_range(int low, int high);
    return 2 * $urandom_range(high / 2, (low + 1) / 2);
  endfunction

  function automatic void draw_raster(bit blank);
    line_cycles = even_range(20, 30);
    de_offset = even_range(2, 6);
    width = even_range(4, line_cycles - de_offset - 4);
    frame_lines = $urandom_range(8, 6);
    vsync_lines = $urandom_range(2, 1);
    first_active = $urandom_range(2, vsync_lines);
    active_lines = blank ? 0 : $urandom_range(frame_lines - first_active - 1, 2);
    if (blank)
      $display("raster: period %0d, %0d lines, no DE", line_cycles, frame_lines);
    else
      $display("raster: period %0d, width %0d at %0d, lines %0d to %0d of %0d", line_cycles, width, de_offset,
               first_active, first_active + active_lines - 1, frame_lines);
  endfunction

  always @(posedge pix_clk) begin
    if (video_on) begin
      line_cycle <= (line_cycle >= line_cycles - 1) ? 0 : line_cycle + 1;
      if (line_cycle >= line_cycles - 1) begin
        line <= (line >= frame_lines - 1) ? 0 : line + 1;
        if (line >= frame_lines - 1)
          frame_starts <= frame_starts + 1;
      end
    end
    rx_hsync <= video_on && line_cycle < 2;
    rx_vsync <= video_on && line < vsync_lines;
    rx_de <= video_on && line >= first_active && line < first_active + active_lines && line_cycle >= de_offset
             && line_cycle < de_offset + width;
    sts_ready <= $urandom_range(1, 0);
  end

  // PACKETS
  // Queued words go out one per cycle, bit 16 being rx_pkt.
  logic [16:0] packet_words[$];
  logic [16:0] packet_word;

  always @(posedge pix_clk) begin
    rx_data <= $urandom;
    rx_pkt <= 1'b0;
    if (packet_words.size() != 0) begin
      packet_word = packet_words.pop_front();
      rx_pkt <= packet_word[16];
      rx_data[15:0] <= packet_word[15:0];
    end
  end

  // A 4:2:0 set for output k with random link, dither and scramble bits,
  // and the identity or BT.709 matrix. A cycle with rx_pkt low follows.
  task automatic queue_packet(int k);
    logic [15:0] words [15];
    logic [15:0] sum;
    logic [15:0] bt709 [12];
    bit          identity;

    bt709 = '{16'd3456, 16'd11712, 16'd1216, -16'sd1856, -16'sd6336, 16'd8192, 16'd8192, -16'sd7424,
              -16'sd768, 16'd0, 16'd512, 16'd512};
    identity = $urandom_range(1, 0);
    words[0] = {8'hC1, 5'd0, 3'(k)};
    words[1] = {11'd0, 3'($urandom), 2'd2};
    for (int i = 0; i < 12; i++)
      words[i + 2] = identity ? 16'd0 : bt709[i];
    if (identity) begin
      words[3] = 16'h4000;
      words[7] = 16'h4000;
      words[8] = 16'h4000;
    end
    sum = 16'd0;
    for (int i = 0; i < 14; i++)
      sum = sum + words[i];
    words[14] = -sum;
    for (int i = 0; i < 15; i++)
      packet_words.push_back({1'b1, words[i]});
    packet_words.push_back(17'd0);
  endtask

  // STIMULUS
  // Test pins are static, and the bus carries a word in about half of its
  // cycles.
  initial begin
    pix_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    mbist_en = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sts_ready = 1'b1;
    rx_data = '0;
    rx_de = 1'b0;
    rx_hsync = 1'b0;
    rx_vsync = 1'b0;
    rx_pkt = 1'b0;
    fb_in_data = '0;
    fb_in_valid = 1'b0;
  end

  always @(posedge pix_clk) begin
    if (!resets_run && pix_edges >= RESET_EDGES - 1)
      pix_rst_n <= 1'b1;
  end

  always @(posedge bus_clk) begin
    if (!resets_run && bus_edges >= RESET_EDGES - 1)
      bus_rst_n <= 1'b1;
    fb_in_valid <= $urandom_range(1, 0);
    for (int word = 0; word < 9; word++)
      fb_in_data[32 * word +: 32] <= $urandom;
  end

  // A later pulse falls where the second active line of a frame starts its
  // DE, or would in a frame with no DE. The raster changes with the fall,
  // so the frame after the release already has the lines of the frame
  // before it, and the register sets enter from the fourth edge after the
  // release. The sequence acts between rising edges.
  task automatic wait_for_active_line();
    do
      @(negedge pix_clk);
    while (!(line == first_active + 1 && line_cycle == de_offset + 3));
  endtask

  initial begin
    if (resets_run) begin
      draw_raster(1'b1);
      fork
        begin
          repeat (4) @(posedge bus_clk);
          @(negedge bus_clk);
          bus_rst_n = 1'b1;
        end
      join_none
      for (int pulse = 0; pulse < PULSES; pulse++) begin
        if (pulse > 0) begin
          wait_for_active_line();
          draw_raster(1'b0);
        end
        $display("pix_rst_n pulse of %0d edges from %0.1f ns", SHORTEST_PULSE + pulse, $realtime);
        pix_rst_n = 1'b0;
        line = 1;
        line_cycle = 0;
        repeat (SHORTEST_PULSE + pulse) @(posedge pix_clk);
        @(negedge pix_clk);
        pix_rst_n = 1'b1;
        segment = pulse;
        repeat (3) @(posedge pix_clk);
        @(negedge pix_clk);
        for (int k = 0; k < 8; k++)
          queue_packet(k);
        repeat (SEGMENT_FRAMES) @(frame_starts);
      end
      wait_for_active_line();
      report();
    end else begin
      wait (pix_edges == RESET_EDGES + FRAMES * LINE_CYCLES * FRAME_LINES);
      report();
    end
  end

  // REPORT
  task automatic report();
    string run;
    run = resets_run ? " in the reset run" : "";
    @(negedge pix_clk);
    #0.1;
    for (int k = 0; k < 8; k++) begin
      $display("%s tx%0d_valid%s: %0d unknown samples of %0d from edge %0d, %0d valid words",
               unknown_tx[k] == 0 ? "PASS" : "FAIL", k, run, unknown_tx[k], samples_pix, TX_VALID_EDGE, valid_words[k]);
      $display("%s tx%0d_data%s: %0d unknown samples from edge %0d", unknown_data[k] == 0 ? "PASS" : "FAIL", k, run,
               unknown_data[k], TX_VALID_EDGE);
    end
    $display("%s sts_valid%s: %0d unknown samples of %0d from edge %0d", unknown_sts == 0 ? "PASS" : "FAIL", run,
             unknown_sts, samples_pix, STS_VALID_EDGE);
    $display("%s fb_out_valid%s: %0d unknown samples of %0d from bus edge %0d", unknown_fb == 0 ? "PASS" : "FAIL", run,
             unknown_fb, samples_bus, FB_VALID_EDGE);
    for (int k = 0; k < 8; k++) begin
      $display("%s u_channel%0d vout_valid%s: %0d unknown samples from edge %0d",
               unknown_vout[k] == 0 ? "PASS" : "FAIL", k, run, unknown_vout[k], TX_VALID_EDGE);
      $display("%s u_channel%0d mbist_result_fail%s: %0d unknown samples from edge %0d",
               unknown_result[k] == 0 ? "PASS" : "FAIL", k, run, unknown_result[k], MBIST_RESULT_EDGE);
    end
    // Every output must have been enabled after every pulse, or the run has
    // shown nothing of the word phase.
    if (resets_run)
      for (int pulse = 0; pulse < PULSES; pulse++)
        for (int k = 0; k < 8; k++)
          $display("%s tx%0d after the pulse of %0d edges: %0d valid words",
                   segment_words[pulse][k] > 0 ? "PASS" : "FAIL", k, SHORTEST_PULSE + pulse, segment_words[pulse][k]);
    $display("four_state finished after %0d pixel clock edges", pix_edges);
    $finish;
  endtask

  initial begin
    #100000;
    $display("ERROR four_state timed out at %0t", $time);
    $finish;
  end

endmodule

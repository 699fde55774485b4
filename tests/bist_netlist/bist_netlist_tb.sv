// Runs the memory BIST on the assembled netlists with idle video and checks the status report.
`timescale 1ns / 10fs

module bist_netlist_tb;

  localparam real PIX_PERIOD_NS = 0.8417;
  localparam real BUS_PERIOD_NS = 1.0;
  localparam int  RESET_EDGES = 8;
  localparam int  START_EDGE = 48;         // mbist_en rises before this edge
  localparam int  MACROS = 32;
  localparam int  FIRST_WORD_LIMIT = 2640; // edges from mbist_en rising
  localparam int  QUIET_EDGES = 300;       // watched after the last word for extra ones

  // Outputs must be known from this edge after reset is first sampled low,
  // the later of the two valid latencies in the reset table.
  localparam int  KNOWN_EDGE = 4;

  // PORTS
  logic         pix_clk = 1'b0;
  logic         bus_clk = 1'b0;
  logic         pix_rst_n = 1'b0;
  logic         bus_rst_n = 1'b0;
  logic [29:0]  rx_data = '0;
  logic         rx_de = 1'b0;
  logic         rx_hsync = 1'b0;
  logic         rx_vsync = 1'b0;
  logic         rx_pkt = 1'b0;
  logic [287:0] fb_in_data = '0;
  logic         fb_in_valid = 1'b0;
  wire  [287:0] fb_out_data;
  wire          fb_out_valid;
  wire  [39:0]  tx_data [8];
  wire  [7:0]   tx_valid;
  wire  [15:0]  sts_data;
  wire          sts_valid;
  logic         sts_ready = 1'b1;
  logic         mbist_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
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

  // CLOCKS
  // The bus clock starts a quarter period late, so no edge of it meets a pixel edge.
  initial forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;

  initial begin
    #(BUS_PERIOD_NS / 4.0);
    forever #(BUS_PERIOD_NS / 2.0) bus_clk = ~bus_clk;
  end

  // EXPECTED REPORT
  // One word per macro, 4 x output + bank, in macro order. A macro with a bit
  // that reads inverted at address A fails first at A, in the first read
  // element of the March.
  int expect_macro = -1;
  int expect_address = 0;
  logic [15:0] expected [MACROS];

  initial begin
    void'($value$plusargs("expect_fail=%d", expect_macro));
    void'($value$plusargs("expect_address=%d", expect_address));
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro == expect_macro)
        expected[macro] = {2'b01, 5'(macro), 1'b1, 8'(expect_address)};
      else
        expected[macro] = {2'b01, 5'(macro), 1'b0, 8'h00};
    end
  end

  // STATE
  int    edge_count = -1;      // pixel edges from the first that samples pix_rst_n low
  int    start = -1;           // edge 0 of mbist_en rising
  int    first_word = -1;      // edges from start to the first word on sts_data
  int    words = 0;
  int    mismatches = 0;
  string reason = "";

  int    errors = 0;

  function void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edge_count, message);
    if (reason == "")
      reason = message;
  endfunction

  function string describe(logic [15:0] word);
    if (word[15:14] != 2'b01)
      return $sformatf("%h (not a BIST result)", word);
    if (word[8])
      return $sformatf("%h (macro %0d fail, address %0d)", word, word[13:9], word[7:0]);
    return $sformatf("%h (macro %0d pass, address %0d)", word, word[13:9], word[7:0]);
  endfunction

  always @(posedge pix_clk) begin
    if (edge_count >= 0 || pix_rst_n === 1'b0)
      edge_count <= edge_count + 1;
  end

  // STIMULUS
  // Both resets are held for RESET_EDGES edges of their clock, twice the
  // minimum. mbist_en rises at a falling edge, so the next rising edge is
  // its edge 0.
  initial begin
    repeat (RESET_EDGES) @(posedge pix_clk);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge bus_clk);
    @(negedge bus_clk);
    bus_rst_n = 1'b1;
  end

  initial begin
    wait (edge_count == START_EDGE - 1);
    @(negedge pix_clk);
    mbist_en = 1'b1;
    @(posedge pix_clk);
    start = edge_count + 1;
    $display("mbist_en rises before edge %0d", start);
  end

  // STATUS WORDS
  // Outputs are read at the falling edge, after the rising edge that made
  // them. A valid word then is taken at the next rising edge.
  always @(negedge pix_clk) begin
    if (edge_count >= KNOWN_EDGE) begin
      if ((^{sts_valid, sts_data}) === 1'bx)
        fail($sformatf("unknown bit on sts_valid or sts_data: %b %b", sts_valid, sts_data));
      if ((^tx_valid) === 1'bx)
        fail($sformatf("unknown bit on tx valid: %b", tx_valid));
      for (int k = 0; k < 8; k++) begin
        if ((^tx_data[k]) === 1'bx)
          fail($sformatf("unknown bit on tx%0d_data: %h", k, tx_data[k]));
        if (tx_valid[k] !== 1'b0 || tx_data[k] !== '0)
          fail($sformatf("tx%0d shows %b %h with the video input idle", k, tx_valid[k], tx_data[k]));
      end
      if (sts_valid === 1'b0 && sts_data !== 16'h0000)
        fail($sformatf("sts_data %h while sts_valid is low", sts_data));
    end

    if (sts_valid === 1'b1 && sts_ready) begin
      if (start < 0) begin
        fail($sformatf("status word %s before BIST was started", describe(sts_data)));
      end else if (words >= MACROS) begin
        fail($sformatf("extra status word %s after the %0d result words", describe(sts_data), MACROS));
      end else begin
        if (words == 0) begin
          first_word = edge_count - start;
          $display("first report word on sts_data after edge %0d of mbist_en", first_word);
          if (first_word > FIRST_WORD_LIMIT)
            fail($sformatf("first report word after edge %0d of mbist_en, limit %0d", first_word,
                           FIRST_WORD_LIMIT));
        end
        if (sts_data === expected[words]) begin
          $display("word %0d: %s", words, describe(sts_data));
        end else begin
          mismatches++;
          fail($sformatf("word %0d is %s, expected %s", words, describe(sts_data), describe(expected[words])));
        end
        words++;
      end
    end
  end

  // END
  // The report must be complete within the first-word limit plus one word a
  // cycle, with a margin of 64 cycles for the FIFO.
  initial begin
    wait (start >= 0);
    wait (words == MACROS || edge_count == start + FIRST_WORD_LIMIT + MACROS + 64);
    if (words < MACROS)
      fail($sformatf("time-out: %0d of %0d result words by edge %0d of mbist_en", words, MACROS,
                     edge_count - start));
    repeat (QUIET_EDGES) @(posedge pix_clk);
    @(negedge pix_clk);
    #(PIX_PERIOD_NS / 4.0);
    $display("%0d result words, %0d differ from the expected report, first word after %0d edges", words,
             mismatches, first_word);
    if (reason == "")
      $display("BIST NETLIST PASS");
    else
      $display("BIST NETLIST FAIL: %s", reason);
    $finish;
  end

endmodule

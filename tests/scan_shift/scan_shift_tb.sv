// Flushes every scan chain of a stitched netlist in shift mode.
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAIN_COUNT, CHAIN_LENGTH and CHAIN_PARITY, from the chain list
  `include "scan_chains.svh"

  localparam int EXTRA = 64;
  localparam int LONGEST = max_length();
  localparam int CYCLES = LONGEST + 2 * EXTRA;

  function automatic int max_length();
    int longest = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];
    end
    return longest;
  endfunction

  logic                   clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;
  logic [CHAIN_COUNT-1:0] sent [CYCLES];
  logic [CHAIN_COUNT-1:0] seen [CYCLES];

  always #5 clk = ~clk;

  // DESIGN
  // Functional inputs take random values every cycle: shift must not see them.
`ifdef SCAN_TOP
  logic [29:0]  rx_data;
  logic [3:0]   rx_control;
  logic [287:0] fb_in_data;
  logic [4:0]   misc;

  splitter_core dut (
    .pix_clk     (clk),
    .bus_clk     (clk),
    .pix_rst_n   (misc[0]),
    .bus_rst_n   (misc[1]),
    .rx_data     (rx_data),
    .rx_de       (rx_control[0]),
    .rx_hsync    (rx_control[1]),
    .rx_vsync    (rx_control[2]),
    .rx_pkt      (rx_control[3]),
    .fb_in_data  (fb_in_data),
    .fb_in_valid (misc[2]),
    .sts_ready   (misc[3]),
    .mbist_en    (misc[4]),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  task automatic randomize_inputs();
    rx_data = 30'($urandom);
    rx_control = 4'($urandom);
    for (int i = 0; i < 9; i++)
      fb_in_data[32*i +: 32] = $urandom;
    misc = 5'($urandom);
  endtask
`else
  logic [29:0] vin_data;
  logic [9:0]  vin_control;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [7:0]  mbist_addr;
  logic [1:0]  mbist_op;
  logic [4:0]  misc;

  output_channel dut (
    .pix_clk            (clk),
    .pix_rst            (misc[0]),
    .vin_data           (vin_data),
    .vin_de             (vin_control[0]),
    .vin_line_odd       (vin_control[4]),
    .vin_rd_de          (vin_control[5]),
    .vin_rd_hsync       (vin_control[6]),
    .vin_rd_vsync       (vin_control[7]),
    .vin_rd_frame_start (vin_control[8]),
    .vin_rd_line_odd    (vin_control[9]),
    .vin_enable         (misc[1]),
    .cfg_we             (misc[2]),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .cfg_load           (misc[3]),
    .mbist_en           (misc[4]),
    .mbist_op           (mbist_op),
    .mbist_addr         (mbist_addr),
    .mbist_data         (vin_data[0]),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  task automatic randomize_inputs();
    vin_data = 30'($urandom);
    vin_control = 10'($urandom);
    cfg_addr = 4'($urandom);
    cfg_data = 16'($urandom);
    mbist_addr = 8'($urandom);
    mbist_op = 2'($urandom);
    misc = 5'($urandom);
  endtask
`endif

  // PATTERN
  // Each chain gets its own 16-bit LFSR sequence, so no shift of it by less
  // than 65,535 bits matches itself and a wrong length shows.
  logic [15:0] lfsr [CHAIN_COUNT];

  function automatic logic [15:0] step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // SHIFT
  // Inputs change at the falling edge, and scan_out is read there too,
  // just before the rising edge that takes the new bit.
  initial begin
    for (int c = 0; c < CHAIN_COUNT; c++)
      lfsr[c] = 16'h0001 + 16'(c * 977);
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        scan_in[c] = lfsr[c][15];
        lfsr[c] = step(lfsr[c]);
      end
      sent[t] = scan_in;
      randomize_inputs();
    end
    check();
  end

  // CHECK
  // A bit sent before edge t leaves the chain of n flops before edge t + n,
  // inverted when the chain's parity is odd.
  function automatic bit fits(int chain, int delay, bit parity);
    for (int t = delay; t < CYCLES; t++) begin
      if (seen[t][chain] !== (sent[t - delay][chain] ^ parity))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check();
    int failures = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (fits(c, CHAIN_LENGTH[c], CHAIN_PARITY[c])) begin
        $display("chain %0d: %0d flops, parity %0d, pass", c, CHAIN_LENGTH[c], CHAIN_PARITY[c]);
      end else begin
        int found = -1;
        bit found_parity = 1'b0;
        failures++;
        for (int d = 1; d <= CYCLES - EXTRA && found < 0; d++) begin
          for (int p = 0; p < 2 && found < 0; p++) begin
            if (fits(c, d, 1'(p))) begin
              found = d;
              found_parity = 1'(p);
            end
          end
        end
        if (found < 0)
          $display("chain %0d: FAIL, expected %0d flops with parity %0d, no length fits the output",
                   c, CHAIN_LENGTH[c], CHAIN_PARITY[c]);
        else
          $display("chain %0d: FAIL, expected %0d flops with parity %0d, output fits %0d with parity %0d",
                   c, CHAIN_LENGTH[c], CHAIN_PARITY[c], found, found_parity);
      end
    end
    $display("%0d chains, %0d cycles of shift", CHAIN_COUNT, CYCLES);
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  endtask

  initial begin
    #(20.0 * CYCLES + 1000.0);
    $display("SCAN SHIFT FAIL: watchdog");
    $fatal(1);
  end

endmodule

// BIST collar of one line-buffer SRAM: input and read-data registers, scan bypass and March compare.
module sram_collar (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         mbist_en,         // BIST select from the partition's pin register
  input  logic         sram_hold,        // chip enable held low around a select change
  input  logic         read_request,
  input  logic         write_request,
  input  logic [7:0]   read_address,
  input  logic [7:0]   write_address,
  input  logic [119:0] write_word,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data,
  input  logic [127:0] sram_read_data,
  output logic [119:0] read_data,       // pixel lanes of the read data register
  output logic         result_fail,
  output logic [7:0]   result_address
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // SRAM INPUT REGISTERS
  // Every macro input comes straight from one of these registers.
  logic bist_access;
  logic bist_write;
  logic load_data;

  assign bist_access = bist_op == OP_WRITE || bist_op == OP_READ;
  assign bist_write = bist_op == OP_WRITE;
  assign load_data = mbist_en ? bist_write : write_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= (mbist_en ? bist_access : (read_request | write_request)) & ~sram_hold & ~test_mode;
      sram_we <= mbist_en ? bist_write : write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (mbist_en) begin
      sram_address <= bist_address;
    end else if (write_request) begin
      sram_address <= write_address;
    end else begin
      sram_address <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (load_data) begin
      sram_write_data <= mbist_en ? {128{bist_data}} : {8'b0, write_word};
    end
  end

  // READ DATA REGISTER
  // Captures every cycle, so read data is good only in the cycle after a read.
  // In test mode it observes the input registers instead of the macro.
  logic [127:0] bypass;
  logic [127:0] read_register;

  assign bypass = sram_write_data ^ {118'b0, sram_ce, sram_we, sram_address};

  always_ff @(posedge clk) begin
    read_register <= test_mode ? bypass : sram_read_data;
  end

  assign read_data = read_register[119:0];

  // COMPARE CLOCK
  logic compare_clk;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (mbist_en | rst),
    .test_enable (test_mode),
    .gated_clk   (compare_clk)
  );

  // MARCH COMPARE
  // The expected word and address follow the read through the macro and the read data register.
  logic [3:1]      check_read;
  logic [3:1]      check_clear;
  logic [3:1]      check_data;
  logic [3:1][7:0] check_address;
  logic            mismatch;

  always_ff @(posedge compare_clk) begin
    if (rst) begin
      check_read <= '0;
      check_clear <= '0;
    end else begin
      check_read <= {check_read[2:1], mbist_en & (bist_op == OP_READ) & ~sram_hold & ~test_mode};
      check_clear <= {check_clear[2:1], mbist_en & (bist_op == OP_CLEAR)};
    end
  end

  always_ff @(posedge compare_clk) begin
    check_data <= {check_data[2:1], bist_data};
    check_address <= {check_address[2:1], bist_address};
  end

  assign mismatch = |(read_register ^ {128{check_data[3]}});

  always_ff @(posedge compare_clk) begin
    if (rst || check_clear[3]) begin
      result_fail <= 1'b0;
      result_address <= '0;
    end else if (check_read[3] && mismatch && !result_fail) begin
      result_fail <= 1'b1;
      result_address <= check_address[3];
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  // The chip enable stays low in the 16 cycles after a change of the BIST select.
  // Nothing is promised before the first reset: the top's reset reaches the
  // partition through a two-flop synchronizer, so a netlist that starts from
  // arbitrary register states may enable the SRAM in its first cycles.
  logic       select_seen;
  logic [4:0] since_change;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    select_seen <= mbist_en;
  end

  always_ff @(posedge clk) begin
    if (mbist_en != select_seen) begin
      since_change <= '0;
    end else if (since_change != 5'd31) begin
      since_change <= since_change + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst && since_change < 5'd16) begin
      assert (!sram_ce);
    end
  end
`endif

endmodule

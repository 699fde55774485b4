module fakeram_256x128 #(
  parameter int BITS = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter int corrupt_mem_on_X_p = 1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] memory [WORD_DEPTH];
  logic [BITS-1:0] fault_mask;
  int              fault_address;
  logic [BITS-1:0] moved_mask;
  int              moved_address;
  realtime         move_time;
  realtime         end_time;

  // FAULT INJECTION
  // The macro number is 4 x output + bank, taken from this instance's path.
  function automatic int digit_after(string path, string key);
    int code;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        code = int'(path[i + key.len()]);
        if (code >= 48 && code <= 57)
          return code - 48;
      end
    end
    return -1;
  endfunction

  // With +sram_fault=all, macro M fails at address A + 37 M and bit B + 5 M.
  // From +sram_fault_move_ns on, each fault moves to the complement of its
  // address and bit, and from +sram_fault_until_ns on there is none.
  initial begin : fault_setup
    string path;
    string selection;
    int    channel;
    int    bank;
    int    macro;
    int    fault_bit;
    bit    chosen;
    real   time_ns;

    fault_mask = '0;
    fault_address = -1;
    moved_mask = '0;
    moved_address = -1;
    move_time = 1.0e12;
    end_time = 1.0e12;
    path = $sformatf("%m");
    channel = digit_after(path, "u_channel");
    bank = digit_after(path, "u_bank");
    if (channel < 0)
      channel = 0;
    macro = 4 * channel + bank;

    chosen = 1'b0;
    if ($value$plusargs("sram_fault=%s", selection) && bank >= 0)
      chosen = (selection == "all") || (selection == $sformatf("%0d", macro));
    if (chosen) begin
      fault_address = 0;
      fault_bit = 0;
      void'($value$plusargs("sram_fault_addr=%d", fault_address));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      if (selection == "all") begin
        fault_address = (fault_address + 37 * macro) % WORD_DEPTH;
        fault_bit = (fault_bit + 5 * macro) % BITS;
      end
      fault_mask[fault_bit] = 1'b1;
      moved_address = WORD_DEPTH - 1 - fault_address;
      moved_mask[BITS - 1 - fault_bit] = 1'b1;
      if ($value$plusargs("sram_fault_move_ns=%f", time_ns))
        move_time = time_ns * 1.0ns;
      if ($value$plusargs("sram_fault_until_ns=%f", time_ns))
        end_time = time_ns * 1.0ns;
      $display("SRAM %s (macro %0d): reads of address %0d return bit %0d inverted", path, macro,
               fault_address, fault_bit);
    end
  end

  // ARRAY
  // A write shows the written word on rd_out (write-through); ce_in low holds rd_out.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= wd_in;
      end else if ($realtime >= end_time) begin
        rd_out <= memory[addr_in];
      end else if ($realtime >= move_time && int'(addr_in) == moved_address) begin
        rd_out <= memory[addr_in] ^ moved_mask;
      end else if ($realtime < move_time && int'(addr_in) == fault_address) begin
        rd_out <= memory[addr_in] ^ fault_mask;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // REPEATED READS
  // A second read of an address with no write between must come at least
  // REREAD_CYCLES after the first (interface specification, Partition
  // ports). The bound holds in BIST and on rasters whose lines all have one
  // period and whose DE runs all start at one offset. A run whose raster
  // breaks that sets +sram_reread_unchecked, and +sram_reread_checked_from_ns
  // turns the check on again from that time, for a run whose prelude alone
  // breaks it. The first SETTLE_EDGES edges may still carry the power-up state.
  localparam int REREAD_CYCLES = 16;
  localparam int SETTLE_EDGES = 16;

  int      edges = 0;
  int      last_read [WORD_DEPTH];   // edge of the last read, -1 once written
  bit      reread_unchecked;
  realtime reread_checked_from;

  initial begin
    real time_ns;
    foreach (last_read[a])
      last_read[a] = -1;
    reread_unchecked = $test$plusargs("sram_reread_unchecked");
    reread_checked_from = 1.0e12;
    if ($value$plusargs("sram_reread_checked_from_ns=%f", time_ns))
      reread_checked_from = time_ns * 1.0ns;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (ce_in && we_in) begin
      last_read[addr_in] <= -1;
    end else if (ce_in) begin
      if (edges >= SETTLE_EDGES && last_read[addr_in] >= 0 && edges - last_read[addr_in] < REREAD_CYCLES &&
          (!reread_unchecked || $realtime >= reread_checked_from))
        $error("SRAM %m: address %0d read again %0d cycles after its last read with no write between",
               addr_in, edges - last_read[addr_in]);
      last_read[addr_in] <= edges;
    end
  end

endmodule

// One-line buffer over four SRAM banks, four pixels per word, with the 4:2:0 chroma write-back.
module line_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         mbist_en,
  input  logic         sram_hold,
  input  logic [29:0]  live_pixel,      // Cr, Y, Cb or 0, Y, C
  input  logic         live_de,
  input  logic         live_line_odd,
  input  logic         write_back_on,   // 4:2:0 on the input side
  input  logic         read_de,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  output logic [29:0]  read_pixel,
  output logic [9:0]   live_chroma,     // chroma of the live pixel at the same position
  output logic         live_present,
  output logic [3:0]   result_fail,
  output logic [31:0]  result_address
);

  // PIXEL COUNTERS
  // Each counter holds the position of the pixel at the input and stops at the
  // last word, so an over-wide line cannot wrap onto its own start.
  logic [11:0] write_count;
  logic [11:0] read_count;

  always_ff @(posedge clk) begin
    if (rst || !live_de) begin
      write_count <= '0;
    end else if (write_count != 12'hFFF) begin
      write_count <= write_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !read_de) begin
      read_count <= '0;
    end else if (read_count != 12'hFFF) begin
      read_count <= read_count + 12'd1;
    end
  end

  // SLOT SCHEDULE
  // A word's slot starts with its first pixel at the input. The bank is read at
  // the third edge after it and written at the sixth, so the read of the stored
  // line always comes first, and the banks take turns one word at a time.
  logic [4:1]      write_slot;
  logic [4:1][9:0] write_word;
  logic [4:1]      read_slot;
  logic [4:1][9:0] read_word;
  logic [5:1][1:0] read_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      write_slot <= {write_slot[3:1], live_de && write_count[1:0] == 2'd0};
      read_slot <= {read_slot[3:1], read_de && read_count[1:0] == 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    write_word <= {write_word[3:1], write_count[11:2]};
    read_word <= {read_word[3:1], read_count[11:2]};
    read_lane <= {read_lane[4:1], read_count[1:0]};
  end

  // LIVE PIXELS
  logic [4:1][29:0] packing;
  logic [2:1][9:0]  chroma_delay;
  logic [6:1]       de_delay;
  logic [6:1]       odd_delay;
  logic [4:1]       write_back_delay;

  always_ff @(posedge clk) begin
    packing <= {packing[3:1], live_pixel};
    chroma_delay <= {chroma_delay[1], packing[4][9:0]};
    de_delay <= {de_delay[5:1], live_de};
    odd_delay <= {odd_delay[5:1], live_line_odd};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_back_delay <= '0;
    end else begin
      write_back_delay <= {write_back_delay[3:1], write_back_on};
    end
  end

  assign live_chroma = chroma_delay[2];
  // The partner of an even read line is the odd live line below it. Without
  // a blank line after the last active line of a frame, the live line at the
  // read slot is line 0 of the next frame, which is even and no partner.
  assign live_present = de_delay[6] & odd_delay[6];

  // WRITE WORD
  // On an odd 4:2:0 line the odd pixels are written back with the average of
  // their chroma and the chroma just read from the even line above, which is the
  // finished Cr of the pair. The read and the write of a word are in the same
  // bank, so each bank forms its own average from its own read data register.
  logic [3:0][119:0] bank_read_data;
  logic [3:0][119:0] bank_write_data;
  logic              write_back;

  assign write_back = write_back_delay[4] & odd_delay[4];

  for (genvar b = 0; b < 4; b++) begin : g_write_back
    logic [9:0] lane1_average;
    logic [9:0] lane3_average;
    logic [9:0] lane1_chroma;
    logic [9:0] lane3_chroma;

    assign lane1_average = 10'(({1'b0, bank_read_data[b][39:30]} + {1'b0, packing[3][9:0]} + 11'd1) >> 1);
    assign lane3_average = 10'(({1'b0, bank_read_data[b][99:90]} + {1'b0, packing[1][9:0]} + 11'd1) >> 1);
    assign lane1_chroma = write_back ? lane1_average : packing[3][9:0];
    assign lane3_chroma = write_back ? lane3_average : packing[1][9:0];
    assign bank_write_data[b] = {packing[1][29:10], lane3_chroma, packing[2], packing[3][29:10], lane1_chroma, packing[4]};
  end

  // BANKS
  logic [3:0]        read_request;
  logic [3:0]        write_request;
  logic [3:0]        sram_ce;
  logic [3:0]        sram_we;
  logic [3:0][7:0]   sram_address;
  logic [3:0][127:0] sram_write_data;
  logic [3:0][127:0] sram_read_data;

  for (genvar b = 0; b < 4; b++) begin : g_request
    assign read_request[b] = read_slot[1] && read_word[1][1:0] == 2'(b);
    assign write_request[b] = write_slot[4] && write_word[4][1:0] == 2'(b);
  end

  sram_collar u_collar0 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .sram_hold       (sram_hold),
    .read_request    (read_request[0]),
    .write_request   (write_request[0]),
    .read_address    (read_word[1][9:2]),
    .write_address   (write_word[4][9:2]),
    .write_word      (bank_write_data[0]),
    .bist_op         (bist_op),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .sram_ce         (sram_ce[0]),
    .sram_we         (sram_we[0]),
    .sram_address    (sram_address[0]),
    .sram_write_data (sram_write_data[0]),
    .sram_read_data  (sram_read_data[0]),
    .read_data       (bank_read_data[0]),
    .result_fail     (result_fail[0]),
    .result_address  (result_address[7:0])
  );

  sram_256x128 u_bank0 (
    .clk          (clk),
    .chip_enable  (sram_ce[0]),
    .write_enable (sram_we[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0])
  );

  sram_collar u_collar1 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .sram_hold       (sram_hold),
    .read_request    (read_request[1]),
    .write_request   (write_request[1]),
    .read_address    (read_word[1][9:2]),
    .write_address   (write_word[4][9:2]),
    .write_word      (bank_write_data[1]),
    .bist_op         (bist_op),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .sram_ce         (sram_ce[1]),
    .sram_we         (sram_we[1]),
    .sram_address    (sram_address[1]),
    .sram_write_data (sram_write_data[1]),
    .sram_read_data  (sram_read_data[1]),
    .read_data       (bank_read_data[1]),
    .result_fail     (result_fail[1]),
    .result_address  (result_address[15:8])
  );

  sram_256x128 u_bank1 (
    .clk          (clk),
    .chip_enable  (sram_ce[1]),
    .write_enable (sram_we[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1])
  );

  sram_collar u_collar2 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .sram_hold       (sram_hold),
    .read_request    (read_request[2]),
    .write_request   (write_request[2]),
    .read_address    (read_word[1][9:2]),
    .write_address   (write_word[4][9:2]),
    .write_word      (bank_write_data[2]),
    .bist_op         (bist_op),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .sram_ce         (sram_ce[2]),
    .sram_we         (sram_we[2]),
    .sram_address    (sram_address[2]),
    .sram_write_data (sram_write_data[2]),
    .sram_read_data  (sram_read_data[2]),
    .read_data       (bank_read_data[2]),
    .result_fail     (result_fail[2]),
    .result_address  (result_address[23:16])
  );

  sram_256x128 u_bank2 (
    .clk          (clk),
    .chip_enable  (sram_ce[2]),
    .write_enable (sram_we[2]),
    .address      (sram_address[2]),
    .write_data   (sram_write_data[2]),
    .read_data    (sram_read_data[2])
  );

  sram_collar u_collar3 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .sram_hold       (sram_hold),
    .read_request    (read_request[3]),
    .write_request   (write_request[3]),
    .read_address    (read_word[1][9:2]),
    .write_address   (write_word[4][9:2]),
    .write_word      (bank_write_data[3]),
    .bist_op         (bist_op),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .sram_ce         (sram_ce[3]),
    .sram_we         (sram_we[3]),
    .sram_address    (sram_address[3]),
    .sram_write_data (sram_write_data[3]),
    .sram_read_data  (sram_read_data[3]),
    .read_data       (bank_read_data[3]),
    .result_fail     (result_fail[3]),
    .result_address  (result_address[31:24])
  );

  sram_256x128 u_bank3 (
    .clk          (clk),
    .chip_enable  (sram_ce[3]),
    .write_enable (sram_we[3]),
    .address      (sram_address[3]),
    .write_data   (sram_write_data[3]),
    .read_data    (sram_read_data[3])
  );

  // READ WORD
  // The word is held for its four pixels, since the read data register keeps it for one cycle only.
  logic [119:0] stored_word;
  logic [119:0] held_word;

  assign stored_word = bank_read_data[read_word[4][1:0]];

  always_ff @(posedge clk) begin
    if (read_slot[4]) begin
      held_word <= stored_word;
    end
  end

  always_ff @(posedge clk) begin
    read_pixel <= held_word[30 * read_lane[5] +: 30];
  end

endmodule

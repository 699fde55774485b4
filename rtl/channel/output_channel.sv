// One output of the down-converting core, from the broadcast pixel to the 40-bit output word.
module output_channel #(
  parameter int COEF_WIDTH = 14
) (
  input  logic        pix_clk,
  input  logic        pix_rst,
  input  logic [29:0] vin_data,
  input  logic        vin_de,
  input  logic        vin_line_odd,
  input  logic        vin_rd_de,
  input  logic        vin_rd_hsync,
  input  logic        vin_rd_vsync,
  input  logic        vin_rd_frame_start,
  input  logic        vin_rd_line_odd,
  input  logic        vin_enable,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        cfg_load,
  input  logic        mbist_en,
  input  logic [1:0]  mbist_op,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  output logic [3:0]  mbist_result_fail,
  output logic [31:0] mbist_result_addr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic [39:0] vout_data,
  output logic        vout_valid
);

  localparam logic [1:0] FORMAT_422 = 2'd1;
  localparam logic [1:0] FORMAT_420 = 2'd2;

  // UNUSED PINS
  // Scan chains are stitched in the layout database.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_pins;
  assign unused_pins = ^{scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // INPUT REGISTERS
  // Index k of a timing vector is pipeline stage k, and stage 0 is the pin register.
  logic        rst;
  logic [29:0] rgb;
  logic [9:0]  live_de;
  logic [9:0]  live_odd;
  logic [17:0] read_de;
  logic [17:0] read_hsync;
  logic [17:0] read_vsync;
  logic [17:0] read_odd;
  logic [14:0] read_start;
  logic [21:1] read_arm;
  logic        enable;
  logic        config_write;
  logic [3:0]  config_address;
  logic [15:0] config_data;
  logic        config_load;
  logic        bist_select;
  logic [1:0]  bist_op;
  logic [7:0]  bist_address;
  logic        bist_data;

  always_ff @(posedge pix_clk) begin
    rst <= pix_rst;
  end

  always_ff @(posedge pix_clk) begin
    rgb <= vin_data;
    live_de <= {live_de[8:0], vin_de};
    live_odd <= {live_odd[8:0], vin_line_odd};
    read_odd <= {read_odd[16:0], vin_rd_line_odd};
    enable <= vin_enable;
    config_write <= cfg_we;
    config_address <= cfg_addr;
    config_data <= cfg_data;
    config_load <= cfg_load;
    bist_select <= mbist_en;
    bist_address <= mbist_addr;
    bist_data <= mbist_data;
  end

  // Frame start markers are cleared by reset, so none left in flight can enable the output.
  // The read timing is cleared as well, because its pipeline is deeper than the
  // shortest reset and a stale DE would set the 4:2:0 word phase.
  always_ff @(posedge pix_clk) begin
    if (rst) begin
      read_de <= '0;
      read_hsync <= '0;
      read_vsync <= '0;
      read_start <= '0;
      read_arm <= '0;
      bist_op <= '0;
    end else begin
      read_de <= {read_de[16:0], vin_rd_de};
      read_hsync <= {read_hsync[16:0], vin_rd_hsync};
      read_vsync <= {read_vsync[16:0], vin_rd_vsync};
      read_start <= {read_start[13:0], vin_rd_frame_start};
      read_arm <= {read_arm[20:1], read_start[0] & enable};
      bist_op <= mbist_op;
    end
  end

  // CONFIGURATION
  logic [4:0]                 control;
  logic [8:0][COEF_WIDTH-1:0] coefficient;
  logic [2:0][11:0]           offset;

  channel_config #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_config (
    .clk          (pix_clk),
    .rst          (rst),
    .write_enable (config_write),
    .address      (config_address),
    .write_data   (config_data),
    .load         (config_load),
    .control      (control),
    .coefficient  (coefficient),
    .offset       (offset)
  );

  // The active set changes at the edge after the live frame start reaches the
  // pin register, which is when the first pixel of the frame enters stage 1.
  // The input-side format then travels with the pixels.
  logic [4:2] input_filter;
  logic [9:2] input_average;

  always_ff @(posedge pix_clk) begin
    if (rst) begin
      input_filter <= '0;
      input_average <= '0;
    end else begin
      input_filter <= {input_filter[3:2], control[1:0] == FORMAT_422 || control[1:0] == FORMAT_420};
      input_average <= {input_average[8:2], control[1:0] == FORMAT_420};
    end
  end

  // The output side copies the active set when the read frame start reaches
  // stage 14, one line after the live frame start has loaded it.
  logic [18:15][4:0] output_control;

  always_ff @(posedge pix_clk) begin
    if (rst) begin
      output_control <= '0;
    end else begin
      output_control[18:16] <= output_control[17:15];
      if (read_start[14]) begin
        output_control[15] <= control;
      end
    end
  end

  // SRAM HOLD
  // The BIST select reaches the collar multiplexers from its pin register,
  // in step with the BIST operation, so the only path from the pin is one
  // register to the next. For 16 cycles after the registered select changes
  // every chip enable is held low while the macro inputs switch over.
  logic       select_seen;
  logic [3:0] hold_count;
  logic       sram_hold;

  assign sram_hold = bist_select != select_seen || hold_count != 4'd0;

  always_ff @(posedge pix_clk) begin
    select_seen <= bist_select;
  end

  always_ff @(posedge pix_clk) begin
    if (rst || bist_select != select_seen) begin
      hold_count <= 4'd15;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // COLOUR MATRIX
  logic [29:0] matrix_pixel;

  csc_matrix #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_matrix (
    .clk         (pix_clk),
    .rgb         (rgb),
    .coefficient (coefficient),
    .offset      (offset),
    .ycc         (matrix_pixel)
  );

  // CHROMA FILTER
  logic [29:0] filter_pixel;

  chroma_halfband u_halfband (
    .clk       (pix_clk),
    .rst       (rst),
    .test_mode (test_mode),
    .filter_on (input_filter[4]),
    .de        (live_de[4]),
    .ycc       (matrix_pixel),
    .pixel     (filter_pixel)
  );

  // LINE BUFFER
  logic [29:0] read_pixel;
  logic [9:0]  live_chroma;
  logic        live_present;
  logic [3:0]  result_fail;
  logic [31:0] result_address;

  line_buffer u_line_buffer (
    .clk            (pix_clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .mbist_en       (bist_select),
    .sram_hold      (sram_hold),
    .live_pixel     (filter_pixel),
    .live_de        (live_de[9]),
    .live_line_odd  (live_odd[9]),
    .write_back_on  (input_average[9]),
    .read_de        (read_de[9]),
    .bist_op        (bist_op),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .read_pixel     (read_pixel),
    .live_chroma    (live_chroma),
    .live_present   (live_present),
    .result_fail    (result_fail),
    .result_address (result_address)
  );

  always_ff @(posedge pix_clk) begin
    if (rst) begin
      mbist_result_fail <= '0;
      mbist_result_addr <= '0;
    end else begin
      mbist_result_fail <= result_fail;
      mbist_result_addr <= result_address;
    end
  end

  // VERTICAL AVERAGE
  logic [29:0] vertical_pixel;

  chroma_vertical u_vertical (
    .clk           (pix_clk),
    .average_on    (output_control[15][1:0] == FORMAT_420),
    .read_line_odd (read_odd[15]),
    .live_present  (live_present),
    .read_pixel    (read_pixel),
    .live_chroma   (live_chroma),
    .pixel         (vertical_pixel)
  );

  // DITHER
  logic [23:0] dither_pixel;

  ordered_dither u_dither (
    .clk       (pix_clk),
    .rst       (rst),
    .dither_on (output_control[16][3]),
    .de        (read_de[16]),
    .line_odd  (read_odd[16]),
    .pixel_in  (vertical_pixel),
    .pixel_out (dither_pixel)
  );

  // PAIRING
  logic [23:0] lanes;
  logic        word_de;
  logic        word_hsync;
  logic        word_vsync;
  logic        word;

  output_format u_format (
    .clk        (pix_clk),
    .rst        (rst),
    .format     (output_control[17][1:0]),
    .line_odd   (read_odd[17]),
    .de         (read_de[17]),
    .hsync      (read_hsync[17]),
    .vsync      (read_vsync[17]),
    .pixel      (dither_pixel),
    .lanes      (lanes),
    .word_de    (word_de),
    .word_hsync (word_hsync),
    .word_vsync (word_vsync),
    .word       (word)
  );

  // LINK ENCODER
  logic [29:0] characters;
  logic        encoded_de;
  logic        encoded_hsync;
  logic        encoded_vsync;
  logic        encoded_word;
  logic        encoded_frl;

  tmds_encoder u_encoder (
    .clk         (pix_clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .link_frl    (output_control[18][2]),
    .scramble_on (output_control[18][4]),
    .lanes       (lanes),
    .de          (word_de),
    .hsync       (word_hsync),
    .vsync       (word_vsync),
    .word        (word),
    .characters  (characters),
    .out_de      (encoded_de),
    .out_hsync   (encoded_hsync),
    .out_vsync   (encoded_vsync),
    .out_word    (encoded_word),
    .out_frl     (encoded_frl)
  );

  // OUTPUT REGISTER
  // The output is enabled by a read frame start that met vin_enable high, and
  // dropped as soon as vin_enable or the reset reaches the pin registers.
  logic        output_enabled;
  logic        enable_next;
  logic        word_valid;
  logic [36:0] payload;

  assign enable_next = !rst && enable && (read_arm[21] || output_enabled);
  assign word_valid = enable_next && encoded_word;
  assign payload = encoded_frl ? {13'b0, characters[27:20], characters[17:10], characters[7:0]} : {7'b0, characters};

  always_ff @(posedge pix_clk) begin
    output_enabled <= enable_next;
    vout_valid <= word_valid;
    vout_data <= word_valid ? {encoded_de, encoded_hsync, encoded_vsync, payload} : 40'd0;
  end

endmodule

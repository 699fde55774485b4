// Raster measurement, steady check and the read timing one line behind the live timing.
module raster_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        sample_valid,
  input  logic        de,
  input  logic        hsync,
  input  logic        vsync,
  input  logic        bist_select,

  output logic        frame_start,
  output logic        line_odd,
  output logic        rd_de,
  output logic        rd_hsync,
  output logic        rd_vsync,
  output logic        rd_frame_start,
  output logic        rd_line_odd,
  output logic        enable,

  output logic        measure_valid,
  output logic [12:0] measure_period,
  output logic [12:0] measure_width,
  output logic [12:0] measure_lines,
  output logic [12:0] measure_active,
  output logic        width_over_event,
  output logic        raster_change_event
);

  localparam logic [12:0] COUNT_MAX = 13'h1FFF;
  localparam logic [12:0] WIDTH_LIMIT = 13'd4096;

  // SYNC EDGES
  // The previous levels start high, so syncs already high when reset ends are not taken as edges.
  logic previous_hsync;
  logic previous_vsync;
  logic previous_de;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_hsync <= 1'b1;
      previous_vsync <= 1'b1;
      previous_de <= 1'b0;
    end else if (sample_valid) begin
      previous_hsync <= hsync;
      previous_vsync <= vsync;
      previous_de <= de;
    end
  end

  logic line_start;
  logic hsync_fall;
  logic vsync_midline;

  assign line_start = hsync & ~previous_hsync;
  assign frame_start = vsync & ~previous_vsync;
  assign hsync_fall = sample_valid & previous_hsync & ~hsync;
  assign vsync_midline = sample_valid & (vsync != previous_vsync) & ~line_start;

  // LINE POSITION
  logic [12:0] position;   // cycles since the last line start
  logic        line_seen;  // a line start has been seen since reset
  logic        line_known;
  logic [12:0] offset;

  assign line_known = line_seen | line_start;
  assign offset = line_start ? 13'd0 : position;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      line_seen <= 1'b0;
    end else begin
      if (line_start)
        position <= 13'd1;
      else if (position != COUNT_MAX)
        position <= position + 13'd1;
      if (line_start)
        line_seen <= 1'b1;
    end
  end

  // DATA ENABLE EVENTS
  logic        current_has_de;
  logic        line_active;
  logic        de_first;
  logic        de_again;
  logic        de_end;
  logic        de_end_at_start;  // the run of the line before lasted to its last cycle

  assign line_active = current_has_de & ~line_start;
  assign de_first = de & line_known & ~line_active;
  assign de_again = de & ~previous_de & line_active;
  assign de_end = ~de & previous_de & line_active;
  assign de_end_at_start = ~de & previous_de & current_has_de & line_start;

  // FRAME COUNTERS
  logic        frame_seen;  // a frame start has been seen since reset
  logic [12:0] line_count;
  logic [12:0] active_count;
  logic [12:0] active_base;
  logic        first_active_now;
  logic        odd;

  assign active_base = frame_start ? 13'd0 : active_count;
  assign first_active_now = de_first & (active_base == 13'd0);

  always_comb begin
    if (de_first)
      line_odd = ~first_active_now & ~odd;
    else
      line_odd = odd & ~frame_start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_seen <= 1'b0;
      line_count <= '0;
      active_count <= '0;
      odd <= 1'b0;
    end else begin
      odd <= line_odd;
      if (frame_start)
        frame_seen <= 1'b1;

      if (frame_start)
        line_count <= 13'd1;
      else if (line_start && line_count != COUNT_MAX)
        line_count <= line_count + 13'd1;

      if (de_first && active_base != COUNT_MAX)
        active_count <= active_base + 13'd1;
      else
        active_count <= active_base;
    end
  end

  // ACTIVE WIDTH
  logic [12:0] width_count;
  logic [12:0] width_base;
  logic        over_now;
  logic        over_flagged;  // over-width already reported in this frame

  assign width_base = line_start ? 13'd0 : width_count;
  assign over_now = de & line_known & (width_base == WIDTH_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      width_count <= '0;
      over_flagged <= 1'b0;
    end else begin
      if (de && width_base != COUNT_MAX)
        width_count <= width_base + 13'd1;
      else
        width_count <= width_base;
      over_flagged <= (over_flagged & ~frame_start) | over_now;
    end
  end

  // REFERENCE RASTER
  // Each line is checked against the first line of its frame, and the first line against the
  // frame before, so a change is seen at the first sample that differs.
  logic [12:0] reference_period;
  logic [12:0] reference_width;
  logic [12:0] reference_offset;
  logic [12:0] reference_lines;
  logic [12:0] reference_active;
  logic        reference_period_valid;
  logic        reference_width_valid;
  logic        reference_offset_valid;
  logic        reference_frame_valid;
  logic        current_first_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_period <= '0;
      reference_width <= '0;
      reference_offset <= '0;
      reference_lines <= '0;
      reference_active <= '0;
      reference_period_valid <= 1'b0;
      reference_width_valid <= 1'b0;
      reference_offset_valid <= 1'b0;
      reference_frame_valid <= 1'b0;
    end else begin
      if (line_start && line_count == 13'd1) begin
        reference_period <= position;
        reference_period_valid <= 1'b1;
      end
      if (first_active_now) begin
        reference_offset <= offset;
        reference_offset_valid <= 1'b1;
      end
      if ((de_end || de_end_at_start) && current_first_active) begin
        reference_width <= width_count;
        reference_width_valid <= 1'b1;
      end
      if (frame_start && frame_seen) begin
        reference_lines <= line_count;
        reference_active <= active_count;
        reference_frame_valid <= 1'b1;
      end
    end
  end

  // MISMATCH CHECKS
  // In a frame start cycle the frame reference is loaded at the same edge, so
  // a first active line that starts there is compared with the frame that has
  // just ended.
  logic mismatch_old;  // about the line or frame that ends in this cycle
  logic mismatch_new;  // about the line now running
  logic unsteady_new;
  logic [12:0] frame_active;
  logic        frame_active_valid;

  assign frame_active = frame_start ? active_count : reference_active;
  assign frame_active_valid = reference_frame_valid | (frame_start & frame_seen);

  assign mismatch_old = (line_start & line_seen & reference_period_valid & (position != reference_period))
                      | (frame_start & reference_frame_valid & (line_count != reference_lines))
                      | (frame_start & reference_frame_valid & (active_count != reference_active))
                      | (de_end_at_start & reference_width_valid & (width_count != reference_width));

  assign mismatch_new = (~line_start & line_seen & reference_period_valid & (position == reference_period))
                      | (line_start & ~frame_start & reference_frame_valid & (line_count == reference_lines))
                      | (de_first & frame_active_valid & (active_base == frame_active))
                      | (de & line_known & reference_width_valid & (width_base == reference_width))
                      | (de_end & reference_width_valid & (width_count != reference_width))
                      | (de_first & reference_offset_valid & (offset != reference_offset))
                      | de_again
                      | vsync_midline;

  assign unsteady_new = mismatch_new | over_now;

  // STEADY DECISION
  logic frame_ok;       // no mismatch so far in this frame
  logic raster_locked;  // steady raster, whatever the BIST select
  logic steady;
  logic tainted;        // this frame began before the last reset or BIST exit
  logic locked_next;

  assign locked_next = frame_seen & frame_ok & ~mismatch_old;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_ok <= 1'b0;
      raster_locked <= 1'b0;
      steady <= 1'b0;
      tainted <= 1'b1;
    end else begin
      if (frame_start)
        frame_ok <= ~unsteady_new;
      else if (mismatch_old || unsteady_new)
        frame_ok <= 1'b0;

      if (frame_start)
        raster_locked <= locked_next & ~unsteady_new;
      else if (mismatch_old || unsteady_new)
        raster_locked <= 1'b0;

      if (bist_select)
        steady <= 1'b0;
      else if (frame_start)
        steady <= locked_next & ~tainted & ~unsteady_new;
      else if (mismatch_old || unsteady_new)
        steady <= 1'b0;

      if (bist_select)
        tainted <= 1'b1;
      else if (frame_start)
        tainted <= 1'b0;
    end
  end

  assign enable = steady & ~bist_select;

  // EVENTS AND MEASUREMENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      raster_change_event <= 1'b0;
      width_over_event <= 1'b0;
      measure_valid <= 1'b0;
    end else begin
      raster_change_event <= (mismatch_old | mismatch_new) & raster_locked;
      width_over_event <= over_now & (frame_start | ~over_flagged);
      measure_valid <= frame_start & frame_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      measure_period <= (line_count == 13'd1) ? position : reference_period;
      // A first active line that runs to this frame start is stored as the reference only at this edge.
      if (active_count == 13'd0)
        measure_width <= 13'd0;
      else if (de_end_at_start && current_first_active)
        measure_width <= width_count;
      else
        measure_width <= reference_width;
      measure_lines <= line_count;
      measure_active <= active_count;
    end
  end

  // LINE RECORD
  // The line now running is recorded as offsets from its start and replayed during the next
  // line, which gives the live timing delayed by exactly one line period.
  logic [12:0] current_de_rise;
  logic [12:0] current_de_fall;
  logic [12:0] current_hsync_fall;
  logic        current_vsync;
  logic        current_odd;
  logic        record_has_de;
  logic [12:0] record_de_rise;
  logic [12:0] record_de_fall;
  logic [12:0] record_hsync_fall;
  logic        record_vsync;
  logic        record_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_has_de <= 1'b0;
      current_first_active <= 1'b0;
      current_de_rise <= '0;
      current_de_fall <= '0;
      current_hsync_fall <= '0;
      current_vsync <= 1'b1;
      current_odd <= 1'b0;
      record_has_de <= 1'b0;
      record_de_rise <= '0;
      record_de_fall <= '0;
      record_hsync_fall <= '0;
      record_vsync <= 1'b1;
      record_odd <= 1'b0;
    end else if (line_start) begin
      record_has_de <= current_has_de;
      record_de_rise <= current_de_rise;
      record_de_fall <= current_de_fall;
      record_hsync_fall <= current_hsync_fall;
      record_vsync <= current_vsync;
      record_odd <= current_odd;
      current_has_de <= de_first;
      current_first_active <= first_active_now;
      current_de_rise <= 13'd0;
      current_de_fall <= COUNT_MAX;
      current_hsync_fall <= COUNT_MAX;
      current_vsync <= vsync;
      if (de_first)
        current_odd <= line_odd;
    end else begin
      if (de_first) begin
        current_has_de <= 1'b1;
        current_first_active <= first_active_now;
        current_de_rise <= offset;
        current_odd <= line_odd;
      end
      if (de_end)
        current_de_fall <= offset;
      if (hsync_fall && line_seen)
        current_hsync_fall <= offset;
    end
  end

  // READ TIMING
  // In the line start cycle the line that has just ended is replayed at offset 0.
  always_comb begin
    if (line_start) begin
      rd_de = current_has_de & (current_de_rise == 13'd0);
      rd_hsync = line_seen;
      rd_vsync = current_vsync;
      rd_line_odd = current_odd;
    end else begin
      rd_de = record_has_de & (position >= record_de_rise) & (position < record_de_fall);
      rd_hsync = position < record_hsync_fall;
      rd_vsync = record_vsync;
      rd_line_odd = record_odd;
    end
  end

  assign rd_frame_start = line_start & current_vsync & ~record_vsync;

endmodule

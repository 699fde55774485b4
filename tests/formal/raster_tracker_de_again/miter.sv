// Output equivalence of the raster tracker against a copy with one term tied low.
module raster_tracker_miter (
  input logic clk,
  input logic rst,
  input logic sample_valid,
  input logic de,
  input logic hsync,
  input logic vsync,
  input logic bist_select
);

  // BOTH COPIES
  logic [7:0]  control_reference;
  logic [7:0]  control_mutant;
  logic [51:0] measure_reference;
  logic [51:0] measure_mutant;
  logic        measure_valid_reference;
  logic        measure_valid_mutant;
  logic        width_over_reference;
  logic        width_over_mutant;
  logic        raster_change_reference;
  logic        raster_change_mutant;

  raster_tracker u_reference (
    .clk                 (clk),
    .rst                 (rst),
    .sample_valid        (sample_valid),
    .de                  (de),
    .hsync               (hsync),
    .vsync               (vsync),
    .bist_select         (bist_select),
    .frame_start         (control_reference[0]),
    .line_odd            (control_reference[1]),
    .rd_de               (control_reference[2]),
    .rd_hsync            (control_reference[3]),
    .rd_vsync            (control_reference[4]),
    .rd_frame_start      (control_reference[5]),
    .rd_line_odd         (control_reference[6]),
    .enable              (control_reference[7]),
    .measure_valid       (measure_valid_reference),
    .measure_period      (measure_reference[12:0]),
    .measure_width       (measure_reference[25:13]),
    .measure_lines       (measure_reference[38:26]),
    .measure_active      (measure_reference[51:39]),
    .width_over_event    (width_over_reference),
    .raster_change_event (raster_change_reference)
  );

  raster_tracker_mutant u_mutant (
    .clk                 (clk),
    .rst                 (rst),
    .sample_valid        (sample_valid),
    .de                  (de),
    .hsync               (hsync),
    .vsync               (vsync),
    .bist_select         (bist_select),
    .frame_start         (control_mutant[0]),
    .line_odd            (control_mutant[1]),
    .rd_de               (control_mutant[2]),
    .rd_hsync            (control_mutant[3]),
    .rd_vsync            (control_mutant[4]),
    .rd_frame_start      (control_mutant[5]),
    .rd_line_odd         (control_mutant[6]),
    .enable              (control_mutant[7]),
    .measure_valid       (measure_valid_mutant),
    .measure_period      (measure_mutant[12:0]),
    .measure_width       (measure_mutant[25:13]),
    .measure_lines       (measure_mutant[38:26]),
    .measure_active      (measure_mutant[51:39]),
    .width_over_event    (width_over_mutant),
    .raster_change_event (raster_change_mutant)
  );

  // RESET HISTORY
  // The measurement registers have no reset, so they are compared only once a frame start
  // after reset has loaded them in both copies.
  logic first_cycle = 1'b1;
  logic reset_seen = 1'b0;
  logic measure_loaded = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (rst)
      reset_seen <= 1'b1;
    if (reset_seen && control_reference[0])
      measure_loaded <= 1'b1;
  end

  always_comb begin
    if (first_cycle)
      assume (rst);
  end

  // CAPTURE STAGE
  // The input registers of the top clear DE and the syncs together with the sample flag, so a
  // cycle without a sample carries all three low.
  always_comb begin
    if (!sample_valid)
      assume (!de && !hsync && !vsync);
  end

  // RASTER RULE
  // No DE run spans a line start, which follows from DE being low for 3 cycles between active
  // lines and is the only raster rule that the proof needs. Without it the copies differ: a
  // first active line whose run goes on into the next line stores no reference width, so a
  // split run in that next line is seen by de_again alone.
  logic previous_hsync = 1'b1;
  logic previous_de = 1'b0;
  logic line_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_hsync <= 1'b1;
      previous_de <= 1'b0;
    end else if (sample_valid) begin
      previous_hsync <= hsync;
      previous_de <= de;
    end
  end

  assign line_start = hsync & ~previous_hsync;

  always_comb begin
    if (line_start)
      assume (!(de && previous_de));
  end

  // OUTPUTS EQUAL
  always_comb begin
    if (reset_seen) begin
      assert (control_reference == control_mutant);
      assert (measure_valid_reference == measure_valid_mutant);
      assert (width_over_reference == width_over_mutant);
      assert (raster_change_reference == raster_change_mutant);
      if (measure_loaded)
        assert (measure_reference == measure_mutant);
    end
  end

  // INDUCTION STRENGTHENING
`ifndef OUTPUTS_ONLY
  // Every register of the two copies is equal after reset. The mutant term matters only in a
  // line whose first DE run has ended, and there the stored width equals the width so far, or
  // a mismatch has already cleared the steady flags. Before that the first active line since
  // the frame start is still running, or the reference width is stored.
  logic [114:0] line_state_reference;
  logic [114:0] line_state_mutant;
  logic [104:0] frame_state_reference;
  logic [104:0] frame_state_mutant;
  logic         steady_flags_clear;

  assign line_state_reference = {u_reference.previous_hsync, u_reference.previous_vsync, u_reference.previous_de,
                                 u_reference.position, u_reference.line_seen, u_reference.width_count,
                                 u_reference.current_has_de, u_reference.current_first_active,
                                 u_reference.current_de_rise, u_reference.current_de_fall,
                                 u_reference.current_hsync_fall, u_reference.current_vsync, u_reference.current_odd,
                                 u_reference.record_has_de, u_reference.record_de_rise, u_reference.record_de_fall,
                                 u_reference.record_hsync_fall, u_reference.record_vsync, u_reference.record_odd};
  assign line_state_mutant = {u_mutant.previous_hsync, u_mutant.previous_vsync, u_mutant.previous_de,
                              u_mutant.position, u_mutant.line_seen, u_mutant.width_count,
                              u_mutant.current_has_de, u_mutant.current_first_active,
                              u_mutant.current_de_rise, u_mutant.current_de_fall,
                              u_mutant.current_hsync_fall, u_mutant.current_vsync, u_mutant.current_odd,
                              u_mutant.record_has_de, u_mutant.record_de_rise, u_mutant.record_de_fall,
                              u_mutant.record_hsync_fall, u_mutant.record_vsync, u_mutant.record_odd};
  assign frame_state_reference = {u_reference.frame_seen, u_reference.line_count, u_reference.active_count,
                                  u_reference.odd, u_reference.over_flagged,
                                  u_reference.reference_period, u_reference.reference_width,
                                  u_reference.reference_offset, u_reference.reference_lines,
                                  u_reference.reference_active, u_reference.reference_period_valid,
                                  u_reference.reference_width_valid, u_reference.reference_offset_valid,
                                  u_reference.reference_frame_valid, u_reference.frame_ok,
                                  u_reference.raster_locked, u_reference.steady, u_reference.tainted,
                                  u_reference.raster_change_event, u_reference.width_over_event,
                                  u_reference.measure_valid};
  assign frame_state_mutant = {u_mutant.frame_seen, u_mutant.line_count, u_mutant.active_count,
                               u_mutant.odd, u_mutant.over_flagged,
                               u_mutant.reference_period, u_mutant.reference_width,
                               u_mutant.reference_offset, u_mutant.reference_lines,
                               u_mutant.reference_active, u_mutant.reference_period_valid,
                               u_mutant.reference_width_valid, u_mutant.reference_offset_valid,
                               u_mutant.reference_frame_valid, u_mutant.frame_ok,
                               u_mutant.raster_locked, u_mutant.steady, u_mutant.tainted,
                               u_mutant.raster_change_event, u_mutant.width_over_event,
                               u_mutant.measure_valid};

  assign steady_flags_clear = ~u_reference.frame_ok & ~u_reference.raster_locked & ~u_reference.steady;

  always_comb begin
    if (measure_loaded)
      assert (reset_seen);
    if (reset_seen) begin
      assert (line_state_reference == line_state_mutant);
      assert (frame_state_reference == frame_state_mutant);
      assert (previous_hsync == u_reference.previous_hsync);
      assert (previous_de == u_reference.previous_de);
      if (u_reference.current_has_de)
        assert (u_reference.line_seen);
      if (u_reference.current_has_de && !u_reference.previous_de)
        assert ((u_reference.reference_width_valid && u_reference.width_count == u_reference.reference_width)
                || steady_flags_clear);
      if (u_reference.current_has_de && !u_reference.current_first_active)
        assert (u_reference.reference_width_valid);
      if (u_reference.active_count != 13'd0 && !u_reference.reference_width_valid)
        assert (u_reference.current_has_de && u_reference.current_first_active && u_reference.previous_de);
    end
  end
`endif

  // REACHED CASES
  always_comb begin
    if (reset_seen) begin
      cover (u_reference.de_again);
      cover (u_reference.de_again && u_reference.raster_locked);
    end
  end

endmodule

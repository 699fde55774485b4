// Status word arbitration and the eight-entry FIFO behind the valid/ready port.
module status_stream (
  input  logic            clk,
  input  logic            rst,

  input  logic            bist_valid,
  input  logic [15:0]     bist_word,
  input  logic            bist_event,
  output logic            bist_taken,

  input  logic            width_over_event,
  input  logic            raster_change_event,

  input  logic [7:0]      error_flag,
  input  logic [7:0][1:0] error_code,
  input  logic [7:0][6:0] error_count,
  output logic [7:0]      error_clear,

  input  logic            measure_valid,
  input  logic [12:0]     measure_period,
  input  logic [12:0]     measure_width,
  input  logic [12:0]     measure_lines,
  input  logic [12:0]     measure_active,

  output logic [15:0]     sts_data,
  output logic            sts_valid,
  input  logic            sts_ready
);

  localparam int         DEPTH = 8;
  localparam logic [11:0] LOST_MAX = 12'hFFF;

  // HELD SOURCES
  logic             width_over_pending;
  logic             raster_change_pending;
  logic [11:0]      lost_count;
  logic [3:0]       measure_pending;
  logic [3:0][12:0] measure_value;

  // ARBITRATION
  logic        room;
  logic        push;
  logic [15:0] push_word;
  logic        raster_taken;
  logic        lost_taken;
  logic [3:0]  measure_taken;

  always_comb begin
    push = 1'b0;
    push_word = '0;
    bist_taken = 1'b0;
    raster_taken = 1'b0;
    error_clear = '0;
    lost_taken = 1'b0;
    measure_taken = '0;

    if (bist_valid) begin
      push = 1'b1;
      bist_taken = room;
      raster_taken = room & bist_event;
      push_word = bist_word;
      // the abort event also carries and clears the pending raster bits
      if (bist_event)
        push_word[1:0] = {raster_change_pending, width_over_pending};
    end else if (width_over_pending || raster_change_pending) begin
      push = 1'b1;
      raster_taken = room;
      push_word = {4'b0001, 10'd0, raster_change_pending, width_over_pending};
    end else if (error_flag != 8'd0) begin
      push = 1'b1;
      for (int output_index = 7; output_index >= 0; output_index--) begin
        if (error_flag[output_index]) begin
          push_word = {4'b0000, 3'(output_index), error_code[output_index], error_count[output_index]};
          error_clear = 8'(room) << output_index;
        end
      end
    end else if (lost_count != 12'd0) begin
      push = 1'b1;
      lost_taken = room;
      push_word = {4'b0010, lost_count};
    end else if (measure_pending != 4'd0 && !measure_valid) begin
      push = 1'b1;
      for (int item = 3; item >= 0; item--) begin
        if (measure_pending[item]) begin
          push_word = {1'b1, 2'(item), measure_value[item]};
          measure_taken = 4'(room) << item;
        end
      end
    end

    push = push & room;
  end

  // HELD SOURCE UPDATE
  // New measurements replace those still waiting, and every word replaced is counted as lost.
  // No measurement word enters in the cycle a new set arrives, which keeps the count off the
  // arbitration path.
  logic [2:0]  replaced;
  logic [12:0] lost_sum;

  assign replaced = 3'(measure_pending[0]) + 3'(measure_pending[1]) + 3'(measure_pending[2]) + 3'(measure_pending[3]);
  assign lost_sum = {1'b0, lost_taken ? 12'd0 : lost_count} + (measure_valid ? 13'(replaced) : 13'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      width_over_pending <= 1'b0;
      raster_change_pending <= 1'b0;
      lost_count <= '0;
      measure_pending <= '0;
    end else begin
      width_over_pending <= (width_over_pending & ~raster_taken) | width_over_event;
      raster_change_pending <= (raster_change_pending & ~raster_taken) | raster_change_event;
      lost_count <= lost_sum[12] ? LOST_MAX : lost_sum[11:0];
      if (measure_valid)
        measure_pending <= 4'b1111;
      else
        measure_pending <= measure_pending & ~measure_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (measure_valid) begin
      measure_value[0] <= measure_period;
      measure_value[1] <= measure_width;
      measure_value[2] <= measure_lines;
      measure_value[3] <= measure_active;
    end
  end

  // FIFO
  // Words stay in place and two pointers move, so sts_ready, which arrives late in the cycle,
  // only picks the next head, the read pointer, the fill count and the valid flag. The head is
  // the output register. A word enters only when fewer than eight were held at the start of the
  // cycle.
  logic [DEPTH-1:0][15:0] entry;
  logic [2:0]             read_pointer;
  logic [2:0]             write_pointer;
  logic [15:0]            head;
  logic [3:0]             fill;
  logic [15:0]            head_stay;
  logic [15:0]            head_shift;

  assign room = fill != 4'(DEPTH);

  always_comb begin
    head_stay = (push && fill == 4'd0) ? push_word : head;
    if (push && fill == 4'd1)
      head_shift = push_word;
    else if (fill == 4'd1)
      head_shift = 16'd0;
    else
      head_shift = entry[read_pointer + 3'd1];
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_word;
  end

  // Both next states are formed from registers alone, reset included, and
  // sts_ready only picks one of them. The choice is a module of its own,
  // which hierarchical synthesis keeps, so that no other logic is merged in
  // behind sts_ready (merged, the port's path had seven cells).
  logic [2:0]  read_pointer_taken;
  logic [3:0]  fill_stay;
  logic [3:0]  fill_taken;
  logic        valid_stay;
  logic        valid_taken;
  logic [15:0] head_taken;
  logic [23:0] next_taken;
  logic [23:0] next_stay;
  logic [23:0] next_state;

  assign read_pointer_taken = sts_valid ? read_pointer + 3'd1 : read_pointer;
  assign fill_stay = fill + 4'(push);
  assign fill_taken = sts_valid ? fill + 4'(push) - 4'd1 : fill_stay;
  assign valid_stay = push | (fill != 4'd0);
  assign valid_taken = sts_valid ? (push | (fill != 4'd1)) : valid_stay;
  assign head_taken = sts_valid ? head_shift : head_stay;
  assign next_taken = rst ? 24'd0 : {read_pointer_taken, fill_taken, valid_taken, head_taken};
  assign next_stay = rst ? 24'd0 : {read_pointer, fill_stay, valid_stay, head_stay};

  ready_select #(
    .WIDTH (24)
  ) u_ready_select (
    .select (sts_ready),
    .taken  (next_taken),
    .stay   (next_stay),
    .next   (next_state)
  );

  always_ff @(posedge clk) begin
    if (rst)
      write_pointer <= '0;
    else
      write_pointer <= write_pointer + 3'(push);
  end

  always_ff @(posedge clk) begin
    {read_pointer, fill, sts_valid, head} <= next_state;
  end

  assign sts_data = head;

endmodule

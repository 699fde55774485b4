// Two-line chroma average to 4:2:0 on the read side of the line buffer.
module chroma_vertical (
  input  logic        clk,
  input  logic        average_on,     // 4:2:0 on the output side
  input  logic        read_line_odd,
  input  logic        live_present,   // the odd live line below is active here
  input  logic [29:0] read_pixel,
  input  logic [9:0]  live_chroma,
  output logic [29:0] pixel
);

  // An even line takes the average with the live line below it. An odd line
  // already holds its averaged Cr from the write-back, and the last line of a
  // frame has no partner, so both pass unchanged.
  logic [9:0] average;

  assign average = 10'(({1'b0, read_pixel[9:0]} + {1'b0, live_chroma} + 11'd1) >> 1);

  always_ff @(posedge clk) begin
    if (average_on && !read_line_odd && live_present) begin
      pixel <= {read_pixel[29:10], average};
    end else begin
      pixel <= read_pixel;
    end
  end

endmodule

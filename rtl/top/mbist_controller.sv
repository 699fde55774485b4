// March C- sequencer shared by the 32 line buffer SRAMs, with the result report.
module mbist_controller (
  input  logic         clk,
  input  logic         rst,
  input  logic         mbist_en,     // asynchronous pin

  output logic         select,
  output logic [1:0]   op,
  output logic [7:0]   address,
  output logic         background,

  input  logic [31:0]  result_fail,  // macro 4 x output + bank
  input  logic [255:0] result_address,

  output logic         report_valid,
  output logic [15:0]  report_word,
  output logic         report_event, // the word is the abort event
  input  logic         report_taken
);

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LEAD = 3'd1;
  localparam logic [2:0] PHASE_CLEAR = 3'd2;
  localparam logic [2:0] PHASE_MARCH = 3'd3;
  localparam logic [2:0] PHASE_SETTLE = 3'd4;
  localparam logic [2:0] PHASE_REPORT = 3'd5;

  localparam logic [7:0] LEAD_CYCLES = 8'd16;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [4:0] LAST_MACRO = 5'd31;

  // Cycles from the last operation to the first load of the result register. The operation
  // passes two broadcast stages, the partition's input register, the SRAM, the collar's read,
  // compare and result registers and the partition's output register, 8 cycles in all. The
  // other 8 allow for a deeper collar and still put the first report word on sts_data 2,596
  // cycles after mbist_en rises.
  localparam logic [7:0] SETTLE_CYCLES = 8'd16;

  // ENABLE SYNCHRONIZER
  logic enable_synchronized;

  synchronizer u_enable_sync (
    .clk (clk),
    .d   (mbist_en),
    .q   (enable_synchronized)
  );

  // SEQUENCE STATE
  logic [2:0] phase;
  logic [7:0] count;       // lead and settle cycles, March address
  logic [4:0] macro;       // report word now offered
  logic [2:0] element;
  logic       second;      // second operation of a read-write pair
  logic       armed;       // the pin has been low since the last entry
  logic       aborted;
  logic       cleared;     // the clear of this run has reached the collars before any abort
  logic       event_pending;

  logic running;
  logic settle_start;
  logic paired;
  logic element_done;
  logic result_taken;

  assign running = (phase == PHASE_LEAD) | (phase == PHASE_CLEAR) | (phase == PHASE_MARCH);

  // The collars see a fall of the pin three cycles after this controller and
  // then drop the compares of the reads sampled in those cycles. A fall seen
  // in the first two settle cycles has cost the last reads their compares, so
  // it aborts the run too.
  assign settle_start = (phase == PHASE_SETTLE) & ~aborted & (count < 8'd2);
  assign paired = (element != 3'd0) & (element != LAST_ELEMENT);
  assign element_done = (count == 8'd255) & (second | ~paired);
  assign result_taken = report_taken & ~event_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      count <= '0;
      element <= '0;
      second <= 1'b0;
      select <= 1'b0;
      armed <= 1'b1;
      aborted <= 1'b0;
      cleared <= 1'b0;
      event_pending <= 1'b0;
      macro <= '0;
    end else begin
      // exit
      if (!enable_synchronized) begin
        armed <= 1'b1;
        select <= 1'b0;
      end

      // abort
      if (!enable_synchronized && (running || settle_start)) begin
        phase <= PHASE_SETTLE;
        count <= '0;
        macro <= '0;
        aborted <= 1'b1;
        event_pending <= 1'b1;
      end else begin
        case (phase)
          PHASE_IDLE: begin
            if (enable_synchronized && armed) begin
              phase <= PHASE_LEAD;
              count <= '0;
              select <= 1'b1;
              armed <= 1'b0;
              aborted <= 1'b0;
              cleared <= 1'b0;
            end
          end

          PHASE_LEAD: begin
            count <= count + 8'd1;
            if (count == LEAD_CYCLES - 8'd1)
              phase <= PHASE_CLEAR;
          end

          PHASE_CLEAR: begin
            phase <= PHASE_MARCH;
            count <= '0;
            element <= '0;
            second <= 1'b0;
          end

          PHASE_MARCH: begin
            // The clear is sampled at the partition pins at edge 21 after edge 0 of the rise and
            // clears the collar results at edge 25. It lands only when edge 0 of the fall comes
            // at least 20 cycles after that of the rise: this controller then sees the fall at
            // edge 22 or later, and the compare clocks still run at edge 25. This branch runs
            // at edge 21 only when no abort is seen there.
            if (element == 3'd0 && count == 8'd1)
              cleared <= 1'b1;
            second <= paired & ~second;
            if (second || !paired)
              count <= count + 8'd1;
            if (element_done) begin
              element <= element + 3'd1;
              if (element == LAST_ELEMENT) begin
                phase <= PHASE_SETTLE;
                count <= '0;
                macro <= '0;
              end
            end
          end

          PHASE_SETTLE: begin
            count <= count + 8'd1;
            if (count == SETTLE_CYCLES - 8'd1)
              phase <= PHASE_REPORT;
          end

          PHASE_REPORT: begin
            if (report_taken)
              event_pending <= 1'b0;
            if (result_taken) begin
              macro <= macro + 5'd1;
              if (macro == LAST_MACRO)
                phase <= PHASE_IDLE;
            end
          end

          default: begin
            phase <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  // OPERATION
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  logic descending;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign address = descending ? ~count : count;
  assign background = paired & (second ^ ~element[0]);

  always_comb begin
    case (phase)
      PHASE_CLEAR:
        op = OP_CLEAR;
      PHASE_MARCH:
        if (element == 3'd0 || (paired && second))
          op = OP_WRITE;
        else
          op = OP_READ;
      default:
        op = OP_IDLE;
    endcase
  end

  // RESULT READ
  // The collars hold their results until the next run. Both the word now offered and the one
  // after it are loaded beside the spine every cycle, and a registered copy of result_taken picks
  // one, so the FIFO's room never reaches the 32-way multiplexer in the same cycle.
  logic       taken_last;
  logic       fail_this;
  logic       fail_next;
  logic [7:0] address_this;
  logic [7:0] address_next;
  logic       result_fail_held;
  logic [7:0] result_address_held;
  logic       word_fail;
  logic [7:0] word_address;
  logic [4:0] macro_after;

  assign macro_after = macro + 5'd1;

  always_ff @(posedge clk) begin
    if (rst)
      taken_last <= 1'b0;
    else
      taken_last <= result_taken;
  end

  always_ff @(posedge clk) begin
    fail_this <= result_fail[macro];
    address_this <= result_address[8*macro +: 8];
    fail_next <= result_fail[macro_after];
    address_next <= result_address[8*macro_after +: 8];
  end

  assign result_fail_held = taken_last ? fail_next : fail_this;
  assign result_address_held = taken_last ? address_next : address_this;

  always_comb begin
    if (aborted) begin
      word_fail = 1'b1;
      word_address = (cleared & result_fail_held) ? result_address_held : 8'hFF;
    end else begin
      word_fail = result_fail_held;
      word_address = result_fail_held ? result_address_held : 8'h00;
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  // The result pins are timed with two periods of setup, so they must hold
  // still in the two cycles before each report cycle.
  logic [31:0]  previous_fail;
  logic [255:0] previous_address;
  logic         stable_window;

  assign stable_window = (phase == PHASE_REPORT) | ((phase == PHASE_SETTLE) & (count >= SETTLE_CYCLES - 8'd2));

  always @(posedge clk) begin
    previous_fail <= result_fail;
    previous_address <= result_address;
    if (!rst && stable_window) begin
      assert (result_fail == previous_fail && result_address == previous_address);
    end
  end
`endif

  assign report_valid = phase == PHASE_REPORT;
  assign report_event = event_pending;
  assign report_word = event_pending ? {4'b0001, 9'd0, 3'b100} : {2'b01, macro, word_fail, word_address};

endmodule

// ==========================================================================
// rdoq_dispatch_choice.sv: lane room, bookings and lane choice
// ==========================================================================

module rdoq_dispatch_choice #(
  parameter  int LANES     = 3,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Lane status
  input  logic [LANES-1:0][8:0]      ls_free_words,
  input  logic [LANES-1:0]           ls_free_entry,
  input  logic [LANES-1:0][6:0]      ls_units,
  input  logic [LANES-1:0][11:0]     ls_queued,
  input  logic [LANES-1:0][3:0]      lane_tables,

  // Query for the unit at the parser
  input  logic [1:0]                 ctu,
  input  logic [1:0]                 size,
  output logic                       found,
  output logic [LANE_BITS-1:0]       lane,

  // Booking at admission
  input  logic                       book_valid,
  input  logic [LANE_BITS-1:0]       book_lane,
  input  logic [1:0]                 book_size,

  // Booking now shown in the lane status
  input  logic                       shown_valid,
  input  logic [LANE_BITS-1:0]       shown_lane,
  input  logic [1:0]                 shown_size
);

  // Ring words taken by a unit, with its record word below 32x32
  function automatic logic [9:0] ring_words(input logic [1:0] unit_size);
    case (unit_size)
      2'd0:    ring_words = 10'd3;
      2'd1:    ring_words = 10'd9;
      2'd2:    ring_words = 10'd33;
      default: ring_words = 10'd128;
    endcase
  endfunction

  function automatic logic [11:0] unit_coefs(input logic [1:0] unit_size);
    unit_coefs = 12'd16 << {unit_size, 1'b0};
  endfunction

  // A lane takes a unit only while fewer coefficients than one 32x32 unit
  // wait in it. A unit admitted behind a longer queue holds the output for
  // that long, and the finished units behind it fill the other rings.
  localparam logic [12:0] QUEUE_LIMIT = 13'd1024;

  // Entries of a lane's unit table
  localparam logic [7:0] UNIT_SLOTS = 8'd64;

  // --------------------------------------------------------------------------
  // Bookings
  // --------------------------------------------------------------------------

  // A booking covers the cycles from admission until the lane status shows
  // the reservation made at the unit's first word. Counting it twice for a
  // cycle or two is harmless, missing it is not.
  logic [LANES-1:0][9:0]  booked_words;
  logic [LANES-1:0][11:0] booked_coefs;
  logic [LANES-1:0]       booked_large;
  logic [LANES-1:0][6:0]  booked_units;
  logic [LANES-1:0]       book_hit;
  logic [LANES-1:0]       shown_hit;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      book_hit[i]  = book_valid && book_lane == LANE_BITS'(i);
      shown_hit[i] = shown_valid && shown_lane == LANE_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      booked_words <= '0;
      booked_coefs <= '0;
      booked_large <= '0;
      booked_units <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        booked_words[i] <= booked_words[i]
                           + (book_hit[i] ? ring_words(book_size) : 10'd0)
                           - (shown_hit[i] ? ring_words(shown_size) : 10'd0);
        booked_coefs[i] <= booked_coefs[i]
                           + (book_hit[i] ? unit_coefs(book_size) : 12'd0)
                           - (shown_hit[i] ? unit_coefs(shown_size) : 12'd0);
        booked_units[i] <= booked_units[i] + 7'(book_hit[i]) - 7'(shown_hit[i]);

        if (book_hit[i] && book_size == 2'd3) begin
          booked_large[i] <= 1'b1;
        end else if (shown_hit[i] && shown_size == 2'd3) begin
          booked_large[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Room and order, registered
  // --------------------------------------------------------------------------

  logic [LANES-1:0][3:0]       room;
  logic [LANES-1:0][3:0]       has_table;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0][12:0]      load;
  logic [LANES-1:0]            short_queue;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      load[i] = {1'b0, ls_queued[i]} + {1'b0, booked_coefs[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room        <= '0;
      has_table   <= '0;
      short_queue <= '0;
      ahead       <= '0;
    end else begin
      has_table <= lane_tables;
      for (int i = 0; i < LANES; i++) begin
        short_queue[i] <= load[i] < QUEUE_LIMIT;

        for (int s = 0; s < 4; s++) begin
          room[i][s] <= {2'b0, ls_free_words[i]} >= {1'b0, booked_words[i]} + {1'b0, ring_words(2'(s))};
        end
        if (!ls_free_entry[i] || booked_large[i]) begin
          room[i][3] <= 1'b0;
        end
        if ({1'b0, ls_units[i]} + {1'b0, booked_units[i]} >= UNIT_SLOTS) begin
          room[i] <= '0;
        end

        // Lane i goes before lane j on a smaller load, or on an equal load
        // when i is the lower index.
        for (int j = 0; j < LANES; j++) begin
          if (j == i) begin
            ahead[i][j] <= 1'b0;
          end else if (i < j) begin
            ahead[i][j] <= load[i] <= load[j];
          end else begin
            ahead[i][j] <= load[i] < load[j];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Choice
  // --------------------------------------------------------------------------

  logic [LANES-1:0] eligible;
  logic [LANES-1:0] winner;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      eligible[i] = has_table[i][ctu] && room[i][size] && short_queue[i];
    end

    for (int i = 0; i < LANES; i++) begin
      winner[i] = eligible[i];
      for (int j = 0; j < LANES; j++) begin
        if (j != i && eligible[j] && !ahead[i][j]) begin
          winner[i] = 1'b0;
        end
      end
    end

    found = |eligible;
    lane  = '0;
    for (int i = 0; i < LANES; i++) begin
      if (winner[i]) begin
        lane = lane | LANE_BITS'(i);
      end
    end
  end

endmodule

// =============================================================================
// cap_field.sv   Occurrence tracker of one field table entry
// =============================================================================
module cap_field
  import tical_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              enable,
  input  logic              last,
  input  logic [POS_W-1:0]  start,
  input  logic [6:0]        words,
  input  logic [7:0]        stride,
  input  logic [11:0]       repeat_m1,
  input  logic [POS_W-1:0]  spacing,
  input  logic [11:0]       sym_base,
  input  logic              store,
  input  logic [11:0]       sym_incr,

  input  logic              beat_valid,
  input  logic              beat_wrap,
  input  logic              realign,
  output logic              hit,

  output logic              hit_last,
  output logic [6:0]        hit_words,
  output logic [7:0]        hit_stride,
  output logic              hit_store,
  output logic [11:0]       hit_sym_addr
);

  logic              armed_q;
  logic              first_q;
  logic [11:0]       count_q;
  logic [POS_W-1:0]  distance_q;
  logic [11:0]       sym_q;
  logic              due;
  logic [11:0]       sym_next;

  // Every occurrence is found by its distance in valid beats, so SPACING is
  // read at the beat that it selects and needs no adder in front of the
  // comparator. Arming loads the distance with ~START, and it is all ones at
  // the beat whose position is START, because positions also count valid
  // beats from 0 after the arming beat. Only a realign breaks that count, and
  // it disarms the entry.
  assign due = first_q ? (&distance_q) : (distance_q == spacing);
  assign hit = beat_valid && armed_q && !realign && due;

  // Arming
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (beat_valid && beat_wrap) begin
      armed_q <= enable;
    end else if (realign) begin
      armed_q <= 1'b0;
    end else if (hit) begin
      armed_q <= (count_q < repeat_m1);
    end
  end

  // Occurrence count
  always_ff @(posedge clk) begin
    if (beat_valid && beat_wrap) begin
      first_q <= 1'b1;
      count_q <= 12'd0;
    end else if (hit) begin
      first_q <= 1'b0;
      count_q <= count_q + 12'd1;
    end
  end

  // Distance in valid beats
  always_ff @(posedge clk) begin
    if (beat_valid && beat_wrap) begin
      distance_q <= ~start;
    end else if (hit) begin
      distance_q <= POS_W'(1);
    end else if (beat_valid) begin
      distance_q <= distance_q + 1'b1;
    end
  end

  // Symbol address
  assign sym_next = first_q ? sym_q : sym_q + sym_incr;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_wrap) begin
      sym_q <= sym_base;
    end else if (hit) begin
      sym_q <= sym_next;
    end
  end

  // The start decision comes one cycle after the compare, so the entry is
  // registered here to keep a write in between from mixing two tables.
  always_ff @(posedge clk) begin
    hit_last     <= last;
    hit_words    <= words;
    hit_stride   <= stride;
    hit_store    <= store;
    hit_sym_addr <= sym_next;
  end

endmodule

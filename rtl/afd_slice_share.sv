// Share for the elapsed part of the interval, in 1/256 units.
module afd_slice_share
  import afd_pkg::*;
(
  input  logic                  clk,
  input  logic [FRACTION_W-1:0] fraction,      // cycle 1
  input  logic [UNITS_W-1:0]    units,
  input  logic                  drop_enable,
  input  logic [FAIR_W-1:0]     fair,          // cycle 3
  output logic [SHARE_W-1:0]    share,         // cycle 7
  output logic                  eligible
);

  logic [FRACTION_W-1:0] fraction2;
  logic [FRACTION_W-1:0] fraction3;
  logic [UNITS_W-1:0]    units2;
  logic [UNITS_W-1:0]    units3;
  logic                  enable2;
  logic                  enable3;

  logic [UNITS_W-1:0]    floor_units;
  logic [FAIR_W-1:0]     fair4;
  logic [FRACTION_W-1:0] fraction4;
  logic [UNITS_W-1:0]    floor4;
  logic                  eligible4;

  logic [SHARE_W-1:0]    scaled5;
  logic [FAIR_W-1:0]     fair5;
  logic [UNITS_W-1:0]    floor5;
  logic                  eligible5;

  logic [SHARE_W-1:0]    scaled6;
  logic [UNITS_W-1:0]    floor6;
  logic                  eligible6;
  logic [SHARE_W-1:0]    floor_share;

  // CYCLES 1 TO 3: WAIT FOR THE FAIR WORD
  always_ff @(posedge clk) begin
    fraction2 <= fraction;
    fraction3 <= fraction2;
    units2 <= units;
    units3 <= units2;
    enable2 <= drop_enable;
    enable3 <= enable2;
  end

  // CYCLE 3: FLOOR AT THE PACKET'S OWN UNITS
  assign floor_units = fair < FAIR_W'(units3) ? UNITS_W'(fair) : units3;

  always_ff @(posedge clk) begin
    fair4 <= fair;
    fraction4 <= fraction3;
    floor4 <= floor_units;
    eligible4 <= enable3 && fair != FAIR_NEVER;
  end

  // CYCLES 4 AND 5: FAIR TIMES FRACTION PLUS ONE
  always_ff @(posedge clk) begin
    scaled5 <= SHARE_W'(fair4) * SHARE_W'(fraction4);
    fair5 <= fair4;
    floor5 <= floor4;
    eligible5 <= eligible4;
  end

  always_ff @(posedge clk) begin
    scaled6 <= scaled5 + SHARE_W'(fair5);
    floor6 <= floor5;
    eligible6 <= eligible5;
  end

  // CYCLE 6: LARGER OF THE TWO
  assign floor_share = {(SHARE_W - UNITS_W - 8)'(0), floor6, 8'b0};

  always_ff @(posedge clk) begin
    share <= scaled6 > floor_share ? scaled6 : floor_share;
    eligible <= eligible6;
  end

endmodule

// One sketch row: index, freshness flags, two macros and the update loop.
module afd_sketch_row
  import afd_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               valid,         // cycle 1
  input  logic [SIG_W-1:0]   sig,
  input  logic [EPOCH_W-1:0] epoch,
  input  logic [UNITS_W-1:0] units,
  output logic [COUNT_W-1:0] count          // cycle 5
);

  localparam int WORDS = 256;
  localparam int LANES = 4;

  logic [INDEX_W-1:0] hashed;

  logic               valid2;
  logic [INDEX_W-1:0] index2;
  logic [EPOCH_W-1:0] epoch2;               // also the flag epoch
  logic [UNITS_W-1:0] units2;

  logic [WORDS-1:0]   flags;
  logic               flag_clear;
  logic               flag_set;

  logic               valid3;
  logic [INDEX_W-1:0] index3;
  logic [EPOCH_W-1:0] epoch3;
  logic [UNITS_W-1:0] units3;
  logic               flag3;

  logic [63:0]        read_low;
  logic [63:0]        read_high;
  logic [LANE_W-1:0]  stored_lane;
  logic               same_word1;
  logic               same_word2;
  logic               same_index1;
  logic               same_index2;
  logic               same_epoch1;
  logic               same_epoch2;
  logic               covered1;
  logic               covered2;
  logic               fresh;
  logic [LANES-1:0]   own;
  logic [LANES-1:0]   older;
  logic [LANES-1:0]   lanes;

  logic               valid4;
  logic [INDEX_W-1:0] index4;
  logic [EPOCH_W-1:0] epoch4;
  logic [UNITS_W-1:0] units4;
  logic [LANES-1:0]   lanes4;
  logic [LANES-1:0]   own4;
  logic               pick_forward1;
  logic               pick_forward2;
  logic               pick_stored;
  logic [COUNT_W-1:0] stored4;

  logic [COUNT_W-1:0] count_in;
  logic [COUNT_W:0]   sum;
  logic [COUNT_W-1:0] updated;
  logic [COUNT_W-1:0] forward1;
  logic [COUNT_W-1:0] forward2;
  logic [63:0]        write_data;
  logic [63:0]        write_mask;

  logic               valid5;
  logic [INDEX_W-1:0] index5;
  logic [EPOCH_W-1:0] epoch5;
  logic [LANES-1:0]   lanes5;

  // CYCLE 1: HASH
  afd_slice_hash #(
    .ROW (ROW)
  ) u_hash (
    .sig   (sig),
    .index (hashed)
  );

  // CYCLE 2: INDEX REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      valid2 <= 1'b0;
      epoch2 <= '0;
    end else begin
      valid2 <= valid;
      epoch2 <= epoch;
    end
  end

  always_ff @(posedge clk) begin
    index2 <= hashed;
    units2 <= units;
  end

  // FRESHNESS FLAGS
  // The flag epoch is the epoch of the slot in cycle 2, so the flags are
  // cleared whenever the slot entering cycle 2 carries another epoch. A clear
  // wins over a set at the same edge because that writer is older than the
  // interval that begins.
  assign flag_clear = epoch != epoch2;
  assign flag_set = valid4 && epoch4 == epoch2;

  always_ff @(posedge clk) begin
    if (reset || flag_clear)
      flags <= '0;
    else if (flag_set)
      flags[index4[9:2]] <= 1'b1;
  end

  // CYCLE 3: READ AND COMPARE
  always_ff @(posedge clk) begin
    if (reset)
      valid3 <= 1'b0;
    else
      valid3 <= valid2;
  end

  always_ff @(posedge clk) begin
    index3 <= index2;
    epoch3 <= epoch2;
    units3 <= units2;
    flag3 <= flags[index2[9:2]];
  end

  assign stored_lane = index3[2] ? read_high[index3[1:0]*LANE_W +: LANE_W]
                                 : read_low[index3[1:0]*LANE_W +: LANE_W];

  assign same_word1 = valid4 && index4[9:2] == index3[9:2];
  assign same_word2 = valid5 && index5[9:2] == index3[9:2];
  assign same_index1 = same_word1 && index4[1:0] == index3[1:0];
  assign same_index2 = same_word2 && index5[1:0] == index3[1:0];
  assign same_epoch1 = epoch4 == epoch3;
  assign same_epoch2 = epoch5 == epoch3;
  assign covered1 = same_word1 && lanes4[index3[1:0]];
  assign covered2 = same_word2 && lanes5[index3[1:0]];

  // A clear flag means the word holds nothing of this interval, unless one of
  // the two writes still in flight already made it fresh.
  assign fresh = flag3 || (same_word1 && same_epoch1) || (same_word2 && same_epoch2);
  assign own = LANES'(1) << index3[1:0];
  assign older = (same_word1 ? lanes4 : '0) | (same_word2 ? lanes5 : '0);
  assign lanes = fresh ? own : ~older | own;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid4 <= 1'b0;
      pick_forward1 <= 1'b0;
      pick_forward2 <= 1'b0;
      pick_stored <= 1'b0;
    end else begin
      valid4 <= valid3;
      pick_forward1 <= valid3 && same_index1 && same_epoch1;
      pick_forward2 <= valid3 && !covered1 && same_index2 && same_epoch2;
      pick_stored <= valid3 && !covered1 && !covered2 && flag3 && stored_lane[LANE_W-1:COUNT_W] == epoch3;
    end
  end

  always_ff @(posedge clk) begin
    index4 <= index3;
    epoch4 <= epoch3;
    units4 <= units3;
    lanes4 <= lanes;
    own4 <= own;
    stored4 <= stored_lane[COUNT_W-1:0];
  end

  // CYCLE 4: UPDATE LOOP
  assign count_in = ({COUNT_W{pick_forward1}} & forward1)
                  | ({COUNT_W{pick_forward2}} & forward2)
                  | ({COUNT_W{pick_stored}} & stored4);
  assign sum = {1'b0, count_in} + (COUNT_W + 1)'(units4);
  assign updated = sum[COUNT_W] ? COUNT_MAX : sum[COUNT_W-1:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign write_data[lane*LANE_W +: LANE_W] = {epoch4, {COUNT_W{own4[lane]}} & updated};
    assign write_mask[lane*LANE_W +: LANE_W] = {LANE_W{lanes4[lane]}};
  end

  always_ff @(posedge clk) begin
    forward1 <= updated;
    forward2 <= forward1;
  end

  assign count = forward1;

  // CYCLE 5: OLDER WRITER
  always_ff @(posedge clk) begin
    if (reset)
      valid5 <= 1'b0;
    else
      valid5 <= valid4;
  end

  always_ff @(posedge clk) begin
    index5 <= index4;
    epoch5 <= epoch4;
    lanes5 <= lanes4;
  end

  // MACROS
  afd_sram_128x64 u_sram_low (
    .clk           (clk),
    .read_enable   (valid2),
    .read_address  (index2[9:3]),
    .read_data     (read_low),
    .write_enable  (valid4 && !index4[2]),
    .write_address (index4[9:3]),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  afd_sram_128x64 u_sram_high (
    .clk           (clk),
    .read_enable   (valid2),
    .read_address  (index2[9:3]),
    .read_data     (read_high),
    .write_enable  (valid4 && index4[2]),
    .write_address (index4[9:3]),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

endmodule

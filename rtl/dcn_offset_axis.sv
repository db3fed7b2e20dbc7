// Sample position along one axis, its two corner rows clamped to the frame, and their out-of-frame flags.
module dcn_offset_axis (
  input  logic [3:0] centre,                                 // window row of the tap, 3 to 12
  input  logic [7:0] offset,                                 // Q3.4, -48 to 48
  input  logic       first,                                  // first tile row of the frame
  input  logic       last,                                   // last tile row of the frame
  output logic [7:0] clamped,                                // corner row 1 in [7:4], corner row 0 in [3:0]
  output logic [3:0] fraction,
  output logic [1:0] outside,                                // corner row 1, corner row 0
  output logic       above                                   // corner row 0 lies above the frame
);

  logic [8:0] position;
  logic [4:0] row [2];
  logic [4:0] low;
  logic [4:0] high;

  // Position 0 to 240, so the integer part fits four bits and corner row 1 five.
  assign position = {1'b0, centre, 4'h0} + {offset[7], offset};
  assign fraction = position[3:0];
  assign row[0] = {1'b0, position[7:4]};
  assign row[1] = {1'b0, position[7:4]} + 5'd1;
  assign low = first ? 5'd4 : 5'd0;
  assign high = last ? 5'd11 : 5'd15;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      outside[i] = (row[i] < low) | (row[i] > high);
      clamped[4*i +: 4] = row[i][3:0];
      if (row[i] < low) begin
        clamped[4*i +: 4] = low[3:0];
      end
      if (row[i] > high) begin
        clamped[4*i +: 4] = high[3:0];
      end
    end
  end

  assign above = row[0] < low;

endmodule

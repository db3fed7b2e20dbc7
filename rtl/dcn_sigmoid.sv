// Mask sigmoid by hyperbolic rotation and linear vectoring, one logit a cycle.
module dcn_sigmoid #(
  parameter int TAG_W = 13
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [7:0]       in_logit,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [7:0]       out_mask,
  output logic [TAG_W-1:0] out_tag
);

  localparam int STAGES = 14;
  localparam int HYPERBOLIC_STAGES = 6;
  localparam int LINEAR_STAGES = 5;
  localparam int ANGLE_W = 14;                               // signed, 12 fraction bits
  localparam int EXP_W = 17;                                 // unsigned, 16 fraction bits
  localparam int NUMERATOR_W = 16;
  localparam int REMAINDER_W = 17;                           // signed, 16 fraction bits
  localparam int QUOTIENT_W = 12;
  localparam logic [15:0] LN2 = 16'd2839;
  localparam logic [EXP_W-1:0] EXP_START = 17'd79135;       // 2^16 over the hyperbolic gain

  // ITERATION CONSTANTS
  function automatic int hyperbolic_shift(input int n);
    int shift;
    case (n)
      0: shift = 1;
      1: shift = 2;
      2: shift = 3;
      3: shift = 4;
      4: shift = 4;
      default: shift = n;
    endcase
    return shift;
  endfunction

  function automatic logic [ANGLE_W-1:0] atanh_angle(input int n);
    logic [ANGLE_W-1:0] angle;
    case (n)
      0: angle = 14'd2250;
      1: angle = 14'd1046;
      2: angle = 14'd515;
      3: angle = 14'd256;
      4: angle = 14'd256;
      5: angle = 14'd128;
      6: angle = 14'd64;
      7: angle = 14'd32;
      8: angle = 14'd16;
      9: angle = 14'd8;
      10: angle = 14'd4;
      default: angle = 14'd2;
    endcase
    return angle;
  endfunction

  // ONE HYPERBOLIC ITERATION ON THE SUM X + Y
  function automatic logic [EXP_W+ANGLE_W-1:0] rotate(
    input logic [EXP_W-1:0]   e,
    input logic [ANGLE_W-1:0] z,
    input int                 n
  );
    logic [EXP_W-1:0]   e_next;
    logic [ANGLE_W-1:0] z_next;
    if (!z[ANGLE_W-1]) begin
      e_next = e + (e >> hyperbolic_shift(n));
      z_next = z - atanh_angle(n);
    end else begin
      e_next = e - (e >> hyperbolic_shift(n));
      z_next = z + atanh_angle(n);
    end
    return {e_next, z_next};
  endfunction

  // ONE LINEAR VECTORING ITERATION
  function automatic logic [REMAINDER_W:0] vector(
    input logic [REMAINDER_W-1:0] y,
    input logic [NUMERATOR_W-1:0] numerator,
    input int                     shift
  );
    logic [REMAINDER_W-1:0] divisor;
    logic [REMAINDER_W-1:0] y_next;
    divisor = {1'b1, numerator} >> shift;
    if (!y[REMAINDER_W-1]) begin
      y_next = y - divisor;
    end else begin
      y_next = y + divisor;
    end
    return {!y[REMAINDER_W-1], y_next};
  endfunction

  // CLOCK GATE
  logic [STAGES-1:0] valid;
  logic              clk_data;

  dcn_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid[STAGES-2:0])),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  // TAG DELAY
  logic [TAG_W-1:0] tag [STAGES];

  always_ff @(posedge clk_data) begin
    tag[0] <= in_tag;
    for (int s = 1; s < STAGES; s++) begin
      tag[s] <= tag[s-1];
    end
  end

  // SIGN
  logic [STAGES-2:0] negative;

  always_ff @(posedge clk_data) begin
    negative <= {negative[STAGES-3:0], in_logit[7]};
  end

  // STAGE 1: RANGE REDUCTION BY LN 2
  logic [7:0]          magnitude;
  logic [15:0]         angle;
  logic [3:0]          octave_in;
  logic [15:0]         octave_base;
  logic [15:0]         remainder;
  logic [3:0]          octave [HYPERBOLIC_STAGES+1];
  logic [ANGLE_W-1:0]  z [HYPERBOLIC_STAGES];
  logic [EXP_W-1:0]    e [HYPERBOLIC_STAGES];

  always_comb begin
    magnitude = in_logit[7] ? 8'(-in_logit) : in_logit;
    angle = {magnitude, 8'h00};
    octave_in = 4'd0;
    octave_base = 16'd0;
    for (int k = 1; k <= 11; k++) begin
      if (angle >= 16'(k * LN2)) begin
        octave_in = 4'(k);
        octave_base = 16'(k * LN2);
      end
    end
    remainder = angle - octave_base;
  end

  always_ff @(posedge clk_data) begin
    octave[0] <= octave_in;
    z[0] <= ANGLE_W'(-remainder);
  end

  // STAGES 2 TO 7: HYPERBOLIC ROTATION, TWO ITERATIONS A STAGE
  for (genvar s = 0; s < HYPERBOLIC_STAGES; s++) begin : g_rotate
    logic [EXP_W+ANGLE_W-1:0] first;
    logic [EXP_W+ANGLE_W-1:0] second;
    logic [EXP_W-1:0]         e_in;

    if (s == 0) begin : g_start
      assign e_in = EXP_START;
    end else begin : g_chain
      assign e_in = e[s-1];
    end

    assign first = rotate(e_in, z[s], 2 * s);
    assign second = rotate(first[EXP_W+ANGLE_W-1:ANGLE_W], first[ANGLE_W-1:0], 2 * s + 1);

    if (s < HYPERBOLIC_STAGES - 1) begin : g_angle
      always_ff @(posedge clk_data) begin
        z[s+1] <= second[ANGLE_W-1:0];
      end
    end

    always_ff @(posedge clk_data) begin
      e[s] <= second[EXP_W+ANGLE_W-1:ANGLE_W];
      octave[s+1] <= octave[s];
    end
  end

  // STAGE 8: OCTAVE SHIFT AND LINEAR ITERATION 1
  logic [EXP_W-1:0]       shifted;
  logic [REMAINDER_W:0]   step1;
  logic [NUMERATOR_W-1:0] numerator [LINEAR_STAGES+1];
  logic [REMAINDER_W-1:0] y [LINEAR_STAGES+1];
  logic [0:0]             bits0;

  assign shifted = e[HYPERBOLIC_STAGES-1] >> octave[HYPERBOLIC_STAGES];
  assign step1 = vector({1'b0, shifted[NUMERATOR_W-1:0]}, shifted[NUMERATOR_W-1:0], 1);

  always_ff @(posedge clk_data) begin
    numerator[0] <= shifted[NUMERATOR_W-1:0];
    y[0] <= step1[REMAINDER_W-1:0];
    bits0 <= step1[REMAINDER_W];
  end

  // STAGES 9 TO 13: LINEAR VECTORING, TWO ITERATIONS A STAGE
  for (genvar s = 0; s < LINEAR_STAGES; s++) begin : g_vector
    logic [REMAINDER_W:0] first;
    logic [REMAINDER_W:0] second;
    logic [2*s:0]         bits_in;
    logic [2*s+2:0]       bits;

    if (s == 0) begin : g_start
      assign bits_in = bits0;
    end else begin : g_chain
      assign bits_in = g_vector[s-1].bits;
    end

    assign first = vector(y[s], numerator[s], 2 * s + 2);
    assign second = vector(first[REMAINDER_W-1:0], numerator[s], 2 * s + 3);

    always_ff @(posedge clk_data) begin
      y[s+1] <= second[REMAINDER_W-1:0];
      bits <= {bits_in, first[REMAINDER_W], second[REMAINDER_W]};
    end

    if (s < LINEAR_STAGES - 1) begin : g_numerator
      always_ff @(posedge clk_data) begin
        numerator[s+1] <= numerator[s];
      end
    end
  end

  // STAGE 14: QUOTIENT, ROUNDING AND COMPLEMENT
  // The quotient is 2P - 4095 for direction bits P; adding the rounding 8 gives 2P - 4087.
  logic [QUOTIENT_W-1:0] directions;
  logic [13:0]           rounded;
  logic [9:0]            complement;
  logic [9:0]            mask_wide;

  assign directions = {g_vector[LINEAR_STAGES-1].bits, !y[LINEAR_STAGES][REMAINDER_W-1]};

  always_comb begin
    rounded = {1'b0, directions, 1'b0} - 14'd4087;
    complement = 10'($signed(rounded) >>> 4);
    mask_wide = negative[STAGES-2] ? complement : 10'd256 - complement;
  end

  always_ff @(posedge clk_data) begin
    out_mask <= mask_wide[8] ? 8'd255 : mask_wide[7:0];
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag = tag[STAGES-1];

endmodule

// Sum of two non-negative binary32 values with round to nearest even, in two
// cycles. The first cycle orders the operands by exponent and shifts the
// smaller significand right, keeping a guard and a round bit and folding the
// bits shifted out into a sticky bit. The second cycle adds, normalizes by at
// most one place and rounds. Both operands are +0 or positive normal numbers,
// and the sum must stay below 2^128.
module gbt_fp_add (
  input  logic        clk,
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  // Order and align. A shift of 26 or more moves every bit of the smaller
  // significand into the sticky bit.
  logic [23:0] augend_significand;
  logic [23:0] addend_significand;
  logic [8:0] difference;
  logic swap;
  logic [7:0] distance;
  logic [4:0] shift;
  logic [23:0] small_significand;
  logic [23:0] shifted_out;

  assign augend_significand = {augend[30:23] != 8'd0, augend[22:0]};
  assign addend_significand = {addend[30:23] != 8'd0, addend[22:0]};
  assign difference = {1'b0, augend[30:23]} - {1'b0, addend[30:23]};
  assign swap = difference[8];
  assign distance = swap ? 8'(addend[30:23] - augend[30:23]) : difference[7:0];
  assign shift = (distance > 8'd26) ? 5'd26 : distance[4:0];
  assign small_significand = swap ? augend_significand : addend_significand;
  assign shifted_out = 24'(((27'd1 << shift) - 27'd1) >> 2);

  logic [7:0] exponent_q;
  logic [23:0] large_q;
  logic [25:0] aligned_q;
  logic sticky_q;

  always_ff @(posedge clk) begin
    exponent_q <= swap ? addend[30:23] : augend[30:23];
    large_q <= swap ? addend_significand : augend_significand;
    aligned_q <= {small_significand, 2'b0} >> shift;
    sticky_q <= |(small_significand & shifted_out);
  end

  // add, normalize and round
  logic [26:0] total;
  logic carry;
  logic [23:0] mantissa;
  logic round_bit;
  logic sticky;
  logic round_up;
  logic overflow;
  logic [22:0] rounded;
  logic [7:0] exponent;

  assign total = {1'b0, large_q, 2'b0} + {1'b0, aligned_q};
  assign carry = total[26];
  assign mantissa = carry ? total[26:3] : total[25:2];
  assign round_bit = carry ? total[2] : total[1];
  assign sticky = sticky_q | total[0] | (carry & total[1]);
  assign round_up = round_bit & (sticky | mantissa[0]);
  assign overflow = round_up & (&mantissa);
  assign rounded = mantissa[22:0] + {22'b0, round_up};
  assign exponent = exponent_q + {6'b0, carry & overflow, carry ^ overflow};

  always_ff @(posedge clk) begin
    sum <= {1'b0, exponent, rounded};
  end

endmodule

// Binary32 division by a radix-2 SRT recurrence, fully pipelined, with round
// to nearest even. The partial remainder is kept in carry-save form, and each
// stage retires STEPS quotient digits from {-1, 0, 1}. The digit after the
// current one is selected in advance for all three candidates of the current
// digit, so the loop from one digit to the next is a single multiplexer. Two
// more stages assimilate the remainder, correct the quotient by one when the
// remainder is negative, and round. Both operands are +0 or positive normal
// numbers whose quotient is +0 or a normal number, and x/0 and 0/0 are
// flagged as +inf and NaN.
module gbt_fp_div (
  input  logic        clk,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic [31:0] quotient,
  output logic        nan,
  output logic        infinite
);

  // Quotient digits, enough for a 24-bit significand and its round bit
  // whether the quotient of the significands is above or below 1. The last
  // stage takes the digits left over.
  localparam int DIGITS = 26;
  localparam int STEPS = 2;
  localparam int STAGES = (DIGITS + STEPS - 1) / STEPS;

  // Fixed latency in cycles, for reading only
  localparam int LATENCY = STAGES + 2;

  localparam int WIDTH = 27;

  // Digit of the following step, for one candidate subtrahend of this step.
  // Bits 25 to 21 of the three operands of the carry-save step are the top
  // of twice the new remainder, and their sum A, in quarters, is at most 3/4
  // below it. The digit is +1 for A >= 0, 0 for A of -1/2 or -1/4, and -1
  // below. Returns {plus, minus}.
  function automatic logic [1:0] next_digit(input logic [4:0] sum, input logic [4:0] carry,
                                            input logic [4:0] subtrahend);
    logic [4:0] estimate;
    logic half_below;
    estimate = sum + carry + subtrahend;
    half_below = estimate[4:1] == 4'b1111;
    return {~estimate[4], estimate[4] & ~half_below};
  endfunction

  // operands
  logic dividend_zero;
  logic divisor_zero;

  assign dividend_zero = dividend[30:23] == 8'd0;
  assign divisor_zero = divisor[30:23] == 8'd0;

  // The first digit is always +1, because the dividend significand is at
  // least half the divisor significand. Zero operands are divided as 1.0
  // and their result replaced at the end.
  for (genvar k = 0; k < STAGES; k++) begin : stage
    localparam int COUNT = (k < STAGES - 1) ? STEPS : DIGITS - STEPS * (STAGES - 1);
    logic [WIDTH-1:0] sum_in;
    logic [WIDTH-1:0] carry_in;
    logic plus_in;
    logic minus_in;
    logic [DIGITS-1:0] plus_digits_in;
    logic [DIGITS-1:0] minus_digits_in;
    logic [22:0] fraction;
    logic [WIDTH-1:0] multiple;

    // stage registers, declared per stage so that synthesis keeps their names
    logic [WIDTH-1:0] sum_q;
    logic [WIDTH-1:0] carry_q;
    logic plus_q;
    logic minus_q;
    logic [DIGITS-1:0] plus_digits_q;
    logic [DIGITS-1:0] minus_digits_q;
    logic [22:0] fraction_q;
    logic [7:0] exponent_q;
    logic dividend_zero_q;
    logic divisor_zero_q;

    if (k == 0) begin : entry
      assign sum_in = {4'b0001, dividend[22:0]};
      assign carry_in = '0;
      assign plus_in = 1'b1;
      assign minus_in = 1'b0;
      assign plus_digits_in = '0;
      assign minus_digits_in = '0;
      assign fraction = divisor[22:0];
    end else begin : chain
      assign sum_in = stage[k-1].sum_q;
      assign carry_in = stage[k-1].carry_q;
      assign plus_in = stage[k-1].plus_q;
      assign minus_in = stage[k-1].minus_q;
      assign plus_digits_in = stage[k-1].plus_digits_q;
      assign minus_digits_in = stage[k-1].minus_digits_q;
      assign fraction = stage[k-1].fraction_q;
    end

    assign multiple = {4'b0001, fraction};

    // w = 2w - q*d, then double for the next step
    for (genvar s = 0; s < COUNT; s++) begin : step
      logic [WIDTH-1:0] sum;
      logic [WIDTH-1:0] carry;
      logic plus;
      logic minus;
      logic [DIGITS-1:0] plus_digits;
      logic [DIGITS-1:0] minus_digits;
      logic [WIDTH-1:0] subtrahend;
      logic [WIDTH-2:0] partial_sum;
      logic [WIDTH-2:0] partial_carry;
      logic [1:0] after_plus;
      logic [1:0] after_zero;
      logic [1:0] after_minus;
      logic [1:0] digit;

      if (s == 0) begin : first
        assign sum = sum_in;
        assign carry = carry_in;
        assign plus = plus_in;
        assign minus = minus_in;
        assign plus_digits = plus_digits_in;
        assign minus_digits = minus_digits_in;
      end else begin : next
        assign sum = {step[s-1].partial_sum, 1'b0};
        assign carry = {step[s-1].partial_carry, 1'b0};
        assign {plus, minus} = step[s-1].digit;
        assign plus_digits = {step[s-1].plus_digits[DIGITS-2:0], step[s-1].plus};
        assign minus_digits = {step[s-1].minus_digits[DIGITS-2:0], step[s-1].minus};
      end

      assign subtrahend = plus ? ~multiple : (minus ? multiple : '0);
      assign partial_sum = sum[WIDTH-2:0] ^ carry[WIDTH-2:0] ^ subtrahend[WIDTH-2:0];
      assign partial_carry = {(sum[WIDTH-3:0] & carry[WIDTH-3:0])
                              | (sum[WIDTH-3:0] & subtrahend[WIDTH-3:0])
                              | (carry[WIDTH-3:0] & subtrahend[WIDTH-3:0]), plus};

      assign after_plus = next_digit(sum[25:21], carry[25:21], ~multiple[25:21]);
      assign after_zero = next_digit(sum[25:21], carry[25:21], 5'd0);
      assign after_minus = next_digit(sum[25:21], carry[25:21], multiple[25:21]);
      assign digit = plus ? after_plus : (minus ? after_minus : after_zero);
    end

    always_ff @(posedge clk) begin
      sum_q <= {step[COUNT-1].partial_sum, 1'b0};
      carry_q <= {step[COUNT-1].partial_carry, 1'b0};
      {plus_q, minus_q} <= step[COUNT-1].digit;
      plus_digits_q <= {step[COUNT-1].plus_digits[DIGITS-2:0], step[COUNT-1].plus};
      minus_digits_q <= {step[COUNT-1].minus_digits[DIGITS-2:0], step[COUNT-1].minus};
      fraction_q <= fraction;
    end

    if (k == 0) begin : entry_flags
      always_ff @(posedge clk) begin
        exponent_q <= 8'(dividend[30:23] - divisor[30:23] + 8'd127);
        dividend_zero_q <= dividend_zero;
        divisor_zero_q <= divisor_zero;
      end
    end else begin : chain_flags
      always_ff @(posedge clk) begin
        exponent_q <= stage[k-1].exponent_q;
        dividend_zero_q <= stage[k-1].dividend_zero_q;
        divisor_zero_q <= stage[k-1].divisor_zero_q;
      end
    end
  end

  // Remainder sign. The quotient is formed both ways, and the next stage picks
  // one, to keep the remainder sign out of the quotient adder.
  logic [WIDTH-1:0] remainder;

  assign remainder = stage[STAGES-1].sum_q + stage[STAGES-1].carry_q;

  logic [DIGITS-1:0] quotient_q;
  logic [DIGITS-1:0] quotient_below_q;
  logic negative_q;
  logic [7:0] final_exponent_q;
  logic final_dividend_zero_q;
  logic final_divisor_zero_q;

  always_ff @(posedge clk) begin
    quotient_q <= stage[STAGES-1].plus_digits_q - stage[STAGES-1].minus_digits_q;
    quotient_below_q <= stage[STAGES-1].plus_digits_q + ~stage[STAGES-1].minus_digits_q;
    negative_q <= remainder[WIDTH-1];
    final_exponent_q <= stage[STAGES-1].exponent_q;
    final_dividend_zero_q <= stage[STAGES-1].dividend_zero_q;
    final_divisor_zero_q <= stage[STAGES-1].divisor_zero_q;
  end

  // Normalize and round. The corrected quotient is floor(2^(DIGITS-1) * a/b)
  // with a/b in (1/2, 2). The quotient of two 24-bit significands is never
  // exactly halfway between two 24-bit values, so a set round bit always
  // rounds up and the remainder is not needed as sticky bit. Rounding never
  // carries out of the significand.
  logic [DIGITS-1:0] corrected;
  logic high;
  logic [22:0] truncated;
  logic round_bit;
  logic [22:0] rounded;
  logic [7:0] exponent;

  assign corrected = negative_q ? quotient_below_q : quotient_q;
  assign high = corrected[DIGITS-1];
  assign truncated = high ? corrected[DIGITS-2:DIGITS-24] : corrected[DIGITS-3:DIGITS-25];
  assign round_bit = high ? corrected[DIGITS-25] : corrected[DIGITS-26];
  assign rounded = truncated + {22'b0, round_bit};
  assign exponent = final_exponent_q - {7'b0, ~high};

  // x/0 and 0/0 raise a flag and leave the quotient undefined
  always_ff @(posedge clk) begin
    nan <= final_divisor_zero_q & final_dividend_zero_q;
    infinite <= final_divisor_zero_q & ~final_dividend_zero_q;
    quotient <= final_dividend_zero_q ? 32'd0 : {1'b0, exponent, rounded};
  end

endmodule

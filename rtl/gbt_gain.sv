// Split gain GL^2/(HL+lambda) + GR^2/(HR+lambda) in binary32, one candidate
// per cycle at a fixed latency. The four sums are converted, the gradients
// squared while lambda is added to the Hessians, both sides divided and the
// quotients added, each step rounding to nearest even as the reference model
// does. A NaN quotient (0/0) makes the gain the canonical NaN, and otherwise
// an infinite one (x/0) makes it +inf.
module gbt_gain #(
  parameter int TAG_WIDTH = 16,
  // conversion 2, square or denominator 2, divide 15, final add 2
  localparam int LATENCY = 21
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [31:0]          left_gradient,
  input  logic [31:0]          left_hessian,
  input  logic [31:0]          right_gradient,
  input  logic [31:0]          right_hessian,
  input  logic [31:0]          lambda,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_gain,
  output logic                 out_nan
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] INFINITY = 32'h7F80_0000;

  // Integer to binary32. The sums must come straight from flops, because the
  // first stage negates them and counts their leading zeros.
  logic [31:0] left_gradient_float;
  logic [31:0] right_gradient_float;
  logic [31:0] left_hessian_float;
  logic [31:0] right_hessian_float;

  gbt_fp_from_int #(.SIGNED(1'b1)) left_gradient_convert (
    .clk   (clk),
    .value (left_gradient),
    .result(left_gradient_float)
  );

  gbt_fp_from_int #(.SIGNED(1'b1)) right_gradient_convert (
    .clk   (clk),
    .value (right_gradient),
    .result(right_gradient_float)
  );

  gbt_fp_from_int #(.SIGNED(1'b0)) left_hessian_convert (
    .clk   (clk),
    .value (left_hessian),
    .result(left_hessian_float)
  );

  gbt_fp_from_int #(.SIGNED(1'b0)) right_hessian_convert (
    .clk   (clk),
    .value (right_hessian),
    .result(right_hessian_float)
  );

  // Numerators and denominators. Lambda is not pipelined: it is used two
  // cycles after a candidate enters and must be held while candidates are in
  // flight.
  logic [31:0] left_numerator;
  logic [31:0] right_numerator;
  logic [31:0] left_denominator;
  logic [31:0] right_denominator;

  gbt_fp_square left_square (
    .clk    (clk),
    .operand(left_gradient_float),
    .result (left_numerator)
  );

  gbt_fp_square right_square (
    .clk    (clk),
    .operand(right_gradient_float),
    .result (right_numerator)
  );

  gbt_fp_add left_denominator_add (
    .clk   (clk),
    .augend(left_hessian_float),
    .addend(lambda),
    .sum   (left_denominator)
  );

  gbt_fp_add right_denominator_add (
    .clk   (clk),
    .augend(right_hessian_float),
    .addend(lambda),
    .sum   (right_denominator)
  );

  // quotients
  logic [31:0] left_quotient;
  logic [31:0] right_quotient;
  logic left_nan;
  logic right_nan;
  logic left_infinite;
  logic right_infinite;

  gbt_fp_div left_divide (
    .clk     (clk),
    .dividend(left_numerator),
    .divisor (left_denominator),
    .quotient(left_quotient),
    .nan     (left_nan),
    .infinite(left_infinite)
  );

  gbt_fp_div right_divide (
    .clk     (clk),
    .dividend(right_numerator),
    .divisor (right_denominator),
    .quotient(right_quotient),
    .nan     (right_nan),
    .infinite(right_infinite)
  );

  // Final sum. Quotients of x/0 and 0/0 go through the adder as they are, and
  // the sum is replaced at the output, which leaves a two-input multiplexer
  // after the flops on out_gain.
  logic [31:0] sum;
  logic [1:0] nan_q;
  logic [1:0] special_q;

  gbt_fp_add gain_add (
    .clk   (clk),
    .augend(left_quotient),
    .addend(right_quotient),
    .sum   (sum)
  );

  always_ff @(posedge clk) begin
    nan_q <= {nan_q[0], left_nan | right_nan};
    special_q <= {special_q[0], left_nan | right_nan | left_infinite | right_infinite};
  end

  assign out_nan = nan_q[1];
  assign out_gain = special_q[1] ? (nan_q[1] ? QUIET_NAN : INFINITY) : sum;

  // valid and tag
  logic [LATENCY-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
    end
  end

  // one register a stage, so that synthesis keeps the names
  for (genvar i = 0; i < LATENCY; i++) begin : tag_stage
    logic [TAG_WIDTH-1:0] tag_q;

    if (i == 0) begin : first
      always_ff @(posedge clk) begin
        tag_q <= in_tag;
      end
    end else begin : next
      always_ff @(posedge clk) begin
        tag_q <= tag_stage[i-1].tag_q;
      end
    end
  end

  assign out_valid = valid_q[LATENCY-1];
  assign out_tag = tag_stage[LATENCY-1].tag_q;

endmodule

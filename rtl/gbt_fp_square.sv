// Square of a binary32 value with round to nearest even, in two cycles.
// The first cycle forms the folded partial products of the 24-bit significand
// (each cross product once, one place higher, plus the diagonal) and reduces
// their 13 rows to two in a carry-save tree. The second cycle adds the two rows
// and rounds. The operand is +0 or a normal number whose square stays normal.
module gbt_fp_square (
  input  logic        clk,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  localparam int ROWS = 13;
  localparam int LEVELS = 5;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [23:0] significand;
  logic zero;

  // The hidden bit is always set. A zero operand is squared as 1.0, and the
  // result exponent is forced to zero, which leaves a zero fraction.
  assign zero = operand[30:23] == 8'd0;
  assign significand = {1'b1, operand[22:0]};

  // Folded partial products, packed by column. Column c holds the cross
  // products m[i]*m[j] with i < j and i + j + 1 = c in rows 0 upwards, and
  // the diagonal bit m[c/2] above them.
  wire [47:0] matrix [ROWS];

  for (genvar c = 0; c < 48; c++) begin : column
    localparam int FIRST = (c > 24) ? c - 24 : 0;
    localparam int PAIRS = (c < 2 || (c - 2) / 2 < FIRST) ? 0 : (c - 2) / 2 - FIRST + 1;
    for (genvar r = 0; r < ROWS; r++) begin : row
      if (r < PAIRS) begin : cross_product
        assign matrix[r][c] = significand[FIRST+r] & significand[c-1-FIRST-r];
      end else if (r == PAIRS && c % 2 == 0) begin : diagonal
        assign matrix[r][c] = significand[c/2];
      end else begin : empty
        assign matrix[r][c] = 1'b0;
      end
    end
  end

  // carry-save reduction, three rows to two
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int COUNT = rows_after(l);
    localparam int GROUPS = COUNT / 3;
    logic [47:0] rows_in [COUNT];
    logic [47:0] rows [rows_after(l + 1)];

    for (genvar k = 0; k < COUNT; k++) begin : source
      if (l == 0) begin : first
        assign rows_in[k] = matrix[k];
      end else begin : next
        assign rows_in[k] = level[l-1].rows[k];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : adder
      assign rows[2*g] = rows_in[3*g] ^ rows_in[3*g+1] ^ rows_in[3*g+2];
      assign rows[2*g+1] = {(rows_in[3*g][46:0] & rows_in[3*g+1][46:0])
                            | (rows_in[3*g][46:0] & rows_in[3*g+2][46:0])
                            | (rows_in[3*g+1][46:0] & rows_in[3*g+2][46:0]), 1'b0};
    end
    for (genvar k = 3 * GROUPS; k < COUNT; k++) begin : pass
      assign rows[k-GROUPS] = rows_in[k];
    end
  end

  // The low 22 product bits are nonzero exactly when the operand has fewer
  // than 11 trailing zeros, so the sticky bit comes from the operand.
  logic [47:0] sum_q;
  logic [47:0] carry_q;
  logic [7:0] exponent_q;
  logic sticky_q;
  logic zero_q;

  // twice the exponent less the bias, modulo 256
  always_ff @(posedge clk) begin
    sum_q <= level[LEVELS-1].rows[0];
    carry_q <= level[LEVELS-1].rows[1];
    exponent_q <= 8'({operand[29:23], 1'b0} + 8'd129);
    sticky_q <= |operand[10:0];
    zero_q <= zero;
  end

  // add and round
  logic [47:0] product;
  logic high;
  logic [22:0] mantissa;
  logic round_bit;
  logic sticky;
  logic round_up;
  logic [22:0] rounded;
  logic [7:0] exponent;

  assign product = sum_q + carry_q;
  assign high = product[47];
  assign mantissa = high ? product[46:24] : product[45:23];
  assign round_bit = high ? product[23] : product[22];
  assign sticky = sticky_q | (high & product[22]);
  assign round_up = round_bit & (sticky | mantissa[0]);
  assign rounded = mantissa + {22'b0, round_up};
  assign exponent = zero_q ? 8'd0 : exponent_q + {7'b0, high};

  // Rounding never carries out of the significand. With k the significand as
  // a 24-bit integer, the largest k^2 below 2^47 is more than 2^22 under it,
  // and (2^24-1)^2 is below 2^48-2^23.
  always_ff @(posedge clk) begin
    result <= {1'b0, exponent, rounded};
  end

endmodule

// Integer to binary32 conversion with round to nearest even, in two cycles.
// The first cycle takes the magnitude and counts its leading zeros, and the
// second normalizes, rounds and packs. Only the magnitude is converted, so the
// sign bit of the result is always 0: every user of a signed sum squares it.
module gbt_fp_from_int #(
  parameter bit SIGNED = 1'b1
) (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [31:0] result
);

  // leading zeros, merged in pairs of groups
  function automatic logic [4:0] leading_zeros(input logic [31:0] x);
    logic [15:0] any2;
    logic [15:0] count2;
    logic [7:0] any4;
    logic [15:0] count4;
    logic [3:0] any8;
    logic [11:0] count8;
    logic [7:0] count16;
    for (int i = 0; i < 16; i++) begin
      any2[i] = x[2*i+1] | x[2*i];
      count2[i] = ~x[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      any4[i] = any2[2*i+1] | any2[2*i];
      count4[2*i+:2] = any2[2*i+1] ? {1'b0, count2[2*i+1]} : {1'b1, count2[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      any8[i] = any4[2*i+1] | any4[2*i];
      count8[3*i+:3] = any4[2*i+1] ? {1'b0, count4[4*i+2+:2]} : {1'b1, count4[4*i+:2]};
    end
    for (int i = 0; i < 2; i++) begin
      count16[4*i+:4] = any8[2*i+1] ? {1'b0, count8[6*i+3+:3]} : {1'b1, count8[6*i+:3]};
    end
    leading_zeros = (any8[3] | any8[2]) ? {1'b0, count16[7:4]} : {1'b1, count16[3:0]};
  endfunction

  // magnitude and leading zeros
  logic [31:0] magnitude;
  logic [31:0] magnitude_q;
  logic [4:0] zeros_q;

  if (SIGNED) begin : absolute
    assign magnitude = value[31] ? 32'(-value) : value;
  end else begin : plain
    assign magnitude = value;
  end

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    zeros_q <= leading_zeros(magnitude);
  end

  // normalize and round
  logic [31:0] normal;
  logic round_up;
  logic [23:0] rounded;
  logic [7:0] exponent;

  assign normal = magnitude_q << zeros_q;
  assign round_up = normal[7] & ((|normal[6:0]) | normal[8]);
  assign rounded = {1'b0, normal[30:8]} + {23'b0, round_up};
  assign exponent = normal[31] ? 8'd158 - {3'b0, zeros_q} + {7'b0, rounded[23]} : 8'd0;

  // a carry out of the fraction leaves it zero and the exponent one higher
  always_ff @(posedge clk) begin
    result <= {1'b0, exponent, rounded[22:0]};
  end

endmodule

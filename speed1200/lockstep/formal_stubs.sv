// Stand-ins for the formal miter: a fixed-latency gain and a transparent clock gate

module gbt_gain #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 reset,
  input  logic [31:0]          left_hessian,
  input  logic [31:0]          right_gradient,
  input  logic [31:0]          lambda,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [31:0]          left_gradient,
  input  logic [31:0]          right_hessian,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_gain,
  output logic                 out_nan
);

  logic                 stage_valid [3];
  logic [TAG_WIDTH-1:0] stage_tag [3];
  logic [31:0]          stage_gain [3];

  always_ff @(posedge clk) begin
    stage_valid[0] <= in_valid;
    stage_tag[0] <= in_tag;
    stage_gain[0] <= left_gradient ^ right_hessian;
    for (int k = 1; k < 3; k++) begin
      stage_valid[k] <= stage_valid[k-1];
      stage_tag[k] <= stage_tag[k-1];
      stage_gain[k] <= stage_gain[k-1];
    end
  end

  assign out_valid = stage_valid[2];
  assign out_tag = stage_tag[2];
  assign out_gain = stage_gain[2];
  assign out_nan = 1'b0;

endmodule

module gbt_clock_gate (
  input  logic clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic enable,
  input  logic scan_en,
  // verilator lint_on UNUSEDSIGNAL
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

// Stand-in for the parent bank in the formal miter: the read data repeat the address read
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] wd_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         clk,
  input  logic         ce_in
);

  always_ff @(posedge clk) begin
    if (ce_in & ~we_in) begin
      rd_out <= {32{addr_in}};
    end
  end

endmodule

// Four-state check: after both resets, no control output of the block is unknown.
`timescale 1ns/1ps
module xcheck_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] rec_tdata = '0;
  logic         rec_tvalid = 1'b0;
  logic         rec_tlast = 1'b0;
  // The cache holds hout_tready low, so an unknown valid cannot clear itself.
  logic         hout_tready = 1'b0;
  logic [255:0] hin_tdata = '0;
  logic         hin_tvalid = 1'b0;
  logic         hin_tlast = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;

  wire          rec_tready;
  wire [255:0]  hout_tdata;
  wire [1:0]    hout_tuser;
  wire          hout_tvalid;
  wire          hout_tlast;
  wire          hin_tready;
  wire [47:0]   ring_out_data;
  wire          ring_out_valid;
  wire [8:0]    scan_out;

  always #0.46875 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  dardanelle_gbt dut (.*);

  integer cycle;
  integer unknown;

  // one check a core cycle from the end of both resets
  task automatic check_controls(input integer at);
    if ((^{rec_tready, hin_tready, hout_tvalid, ring_out_valid}) === 1'bx) begin
      $display("XCHECK FAIL cycle %0d: rec_tready=%b hin_tready=%b hout_tvalid=%b ring_out_valid=%b",
               at, rec_tready, hin_tready, hout_tvalid, ring_out_valid);
      unknown = unknown + 1;
    end
    if (hout_tvalid === 1'b1 && (^{hout_tlast, hout_tuser}) === 1'bx) begin
      $display("XCHECK FAIL cycle %0d: hout_tlast=%b hout_tuser=%b with hout_tvalid high", at, hout_tlast, hout_tuser);
      unknown = unknown + 1;
    end
    if (ring_out_valid === 1'b1 && (^ring_out_data[47:32]) === 1'bx) begin
      $display("XCHECK FAIL cycle %0d: ring_out_data kind, station or address unknown", at);
      unknown = unknown + 1;
    end
  endtask

  initial begin
    unknown = 0;
    repeat (8) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Two ring cycles for the reset synchronizers, then check through the lane clear and beyond.
    repeat (2) @(posedge ring_clk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls(cycle);
    end

    // an idle word from another station passes through
    @(negedge ring_clk);
    ring_in_data = {2'd0, 6'd9, 8'd0, 32'd0};
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
    check_controls(cycle);

    if (unknown == 0) begin
      $display("XCHECK PASS: control outputs known from the end of reset");
    end
    $finish;
  end

endmodule

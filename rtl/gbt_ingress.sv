// Sample ingress: edge register, record count, rec_tready and the node totals.
// The record pins meet the edge register first, and rec_tready leaves a flop. The count of
// accepted records is kept from the registered accept, so the only logic behind rec_tvalid
// is the accept gate and the fall of ready on the last record.
module gbt_ingress #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,

  // reserved bits, and the bins of absent lanes, are not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]       rec_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               rec_tvalid,
  input  logic               rec_tlast,
  output logic               rec_ready,

  input  logic               node_start,
  input  logic [16:0]        node_count,
  input  logic               build_side,
  input  logic               root,

  output logic               record_valid,
  output logic [7*LANES-1:0] record_bins,
  output logic [15:0]        record_gradient,
  output logic [15:0]        record_hessian,
  output logic               last_record,

  output logic [31:0]        child_gradient,
  output logic [31:0]        child_hessian,
  output logic [31:0]        sibling_gradient,
  output logic [31:0]        sibling_hessian,
  output logic               record_error
);

  logic               ready;
  logic [16:0]        remaining;
  logic [16:0]        next_remaining;
  logic               remaining_one;
  logic               remaining_two;
  logic               last_one;
  logic               accept;

  logic               edge_valid;
  logic               edge_final;
  logic               edge_last;
  logic               edge_child;
  logic [7*LANES-1:0] edge_bins;
  logic [15:0]        edge_gradient;
  logic [15:0]        edge_hessian;
  logic               edge_match;

  logic [31:0]        gradient_extended;
  logic [31:0]        hessian_extended;

  // records still to come, counted from the edge register, with the compares registered
  // so that rec_tvalid meets only the accept gate on its way to ready
  always_comb begin
    if (node_start) begin
      next_remaining = node_count;
    end else if (edge_valid) begin
      next_remaining = remaining - 17'd1;
    end else begin
      next_remaining = remaining;
    end
  end

  always_ff @(posedge clk) begin
    remaining <= next_remaining;
    remaining_one <= (next_remaining == 17'd1);
    remaining_two <= (next_remaining == 17'd2);
  end

  // the next accepted record is the last of the count
  assign last_one = edge_valid ? remaining_two : remaining_one;

  assign accept = rec_tvalid & ready;

  // ready and the edge register
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      edge_valid <= 1'b0;
      edge_final <= 1'b0;
    end else begin
      if (node_start) begin
        ready <= (node_count != 17'd0);
      end else if (accept & last_one) begin
        ready <= 1'b0;
      end
      edge_valid <= accept;
      edge_final <= accept & last_one;
    end
  end

  always_ff @(posedge clk) begin
    edge_bins <= rec_tdata[7*LANES-1:0];
    edge_gradient <= rec_tdata[71:56];
    edge_hessian <= rec_tdata[87:72];
    edge_child <= rec_tdata[88];
    edge_last <= rec_tlast;
  end

  assign rec_ready = ready;

  // broadcast to the lanes
  assign edge_match = root | (edge_child == build_side);
  assign record_valid = edge_valid & edge_match;
  assign record_bins = edge_bins;
  assign record_gradient = edge_gradient;
  assign record_hessian = edge_hessian;
  assign last_record = edge_final;

  // child and sibling totals
  assign gradient_extended = {{16{edge_gradient[15]}}, edge_gradient};
  assign hessian_extended = {16'h0000, edge_hessian};

  always_ff @(posedge clk) begin
    if (node_start) begin
      child_gradient <= 32'd0;
      child_hessian <= 32'd0;
      sibling_gradient <= 32'd0;
      sibling_hessian <= 32'd0;
    end else if (edge_valid & edge_match) begin
      child_gradient <= child_gradient + gradient_extended;
      child_hessian <= child_hessian + hessian_extended;
    end else if (edge_valid) begin
      sibling_gradient <= sibling_gradient + gradient_extended;
      sibling_hessian <= sibling_hessian + hessian_extended;
    end
  end

  // rec_tlast must mark exactly the last record of the count. Like the totals, the flag is
  // kept through a core reset until the next node starts, for the ring station's copy.
  always_ff @(posedge clk) begin
    if (node_start) begin
      record_error <= 1'b0;
    end else if (edge_valid & (edge_last != edge_final)) begin
      record_error <= 1'b1;
    end
  end

endmodule

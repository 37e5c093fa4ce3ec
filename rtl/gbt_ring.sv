// Ring station on ring_clk: register map, node start request and result copy.
// Every ring word leaves one cycle after it arrives, a request to this station replaced by
// its response. The request, acknowledge, core busy and core ready levels cross through
// two-flop synchronizers, and the configuration and results are sampled as data held
// stable by those levels.
module gbt_ring #(
  parameter int         LANES = 8,
  parameter logic [5:0] STATION = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [47:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [47:0] ring_out_data,
  output logic        ring_out_valid,

  // levels from the core, synchronized here
  input  logic        acknowledge,
  input  logic        core_busy,
  input  logic        core_ready,
  output logic        request,

  // configuration for the core
  output logic [16:0] count,
  output logic [31:0] lambda,
  output logic [31:0] min_hessian,
  output logic        build_side,
  output logic        root,

  // results, held by the core from its acknowledge until the next node starts
  input  logic        child_found,
  input  logic [2:0]  child_feature,
  input  logic [6:0]  child_bin,
  input  logic [31:0] child_gain,
  input  logic        sibling_found,
  input  logic [2:0]  sibling_feature,
  input  logic [6:0]  sibling_bin,
  input  logic [31:0] sibling_gain,
  input  logic [31:0] child_gradient,
  input  logic [31:0] child_hessian,
  input  logic [31:0] sibling_gradient,
  input  logic [31:0] sibling_hessian,
  input  logic        record_error,
  input  logic        parent_error
);

  localparam logic [1:0] ACCEPTED = 2'd2;
  localparam logic [1:0] REFUSED = 2'd3;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h01;
  localparam logic [7:0] COUNT_ADDRESS = 8'h02;
  localparam logic [7:0] LAMBDA_ADDRESS = 8'h03;
  localparam logic [7:0] MIN_HESSIAN_ADDRESS = 8'h04;
  localparam logic [7:0] STATUS_ADDRESS = 8'h08;
  localparam logic [7:0] CHILD_SPLIT_ADDRESS = 8'h10;
  localparam logic [7:0] CHILD_GAIN_ADDRESS = 8'h11;
  localparam logic [7:0] SIBLING_SPLIT_ADDRESS = 8'h12;
  localparam logic [7:0] SIBLING_GAIN_ADDRESS = 8'h13;
  localparam logic [7:0] CHILD_G_ADDRESS = 8'h14;
  localparam logic [7:0] CHILD_H_ADDRESS = 8'h15;
  localparam logic [7:0] SIBLING_G_ADDRESS = 8'h16;
  localparam logic [7:0] SIBLING_H_ADDRESS = 8'h17;

  localparam logic [31:0] ID_VALUE = {16'h4742, 8'd1, 8'(LANES)};

  // synchronized core levels: plain flops, so a ring reset leaves them running
  logic acknowledge_sync;
  logic busy_sync;
  logic ready_sync;

  gbt_sync #(
    .WIDTH(3)
  ) core_levels (
    .clk     (ring_clk),
    .data_in ({acknowledge, core_busy, core_ready}),
    .data_out({acknowledge_sync, busy_sync, ready_sync})
  );

  // registers
  logic        done;
  logic        core_reset;
  logic        ready_previous;
  logic        result_record_error;
  logic        result_parent_error;
  logic [31:0] child_split_value;
  logic [31:0] child_gain_value;
  logic [31:0] sibling_split_value;
  logic [31:0] sibling_gain_value;
  logic [31:0] child_g_value;
  logic [31:0] child_h_value;
  logic [31:0] sibling_g_value;
  logic [31:0] sibling_h_value;

  logic        busy;
  logic [31:0] status_value;

  assign busy = request | acknowledge_sync | busy_sync;
  assign status_value = {26'd0, result_parent_error, result_record_error, core_reset, done, ready_sync, busy};

  // request decode
  logic [1:0]  in_kind;
  logic [5:0]  in_station;
  logic [7:0]  in_address;
  logic [31:0] in_data;
  logic        is_request;
  logic        is_write;
  logic        mapped;
  logic [31:0] read_value;
  logic        write_allowed;
  logic        write_accepted;
  logic        lambda_legal;
  logic        count_legal;
  logic        start_bit;
  logic [1:0]  response_kind;
  logic [31:0] response_data;

  assign {in_kind, in_station, in_address, in_data} = ring_in_data;
  assign is_request = ring_in_valid & ~in_kind[1] & (in_station == STATION);
  assign is_write = in_kind[0];

  // +0, or a positive normal number from 2^-24 up to but not including 2^24
  assign lambda_legal = (in_data == 32'd0) | ~in_data[31] & (in_data[30:23] >= 8'd103) & (in_data[30:23] <= 8'd150);
  assign count_legal = (in_data <= 32'd65536);
  assign start_bit = in_data[0];

  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    write_allowed = 1'b0;
    case (in_address)
      ID_ADDRESS: begin
        read_value = ID_VALUE;
      end
      CONTROL_ADDRESS: begin
        read_value = {29'd0, root, build_side, request};
        write_allowed = ~busy & (~start_bit | ready_sync);
      end
      COUNT_ADDRESS: begin
        read_value = {15'd0, count};
        write_allowed = ~busy & count_legal;
      end
      LAMBDA_ADDRESS: begin
        read_value = lambda;
        write_allowed = ~busy & lambda_legal;
      end
      MIN_HESSIAN_ADDRESS: begin
        read_value = min_hessian;
        write_allowed = ~busy;
      end
      STATUS_ADDRESS: begin
        read_value = status_value;
        write_allowed = 1'b1;
      end
      CHILD_SPLIT_ADDRESS: begin
        read_value = child_split_value;
      end
      CHILD_GAIN_ADDRESS: begin
        read_value = child_gain_value;
      end
      SIBLING_SPLIT_ADDRESS: begin
        read_value = sibling_split_value;
      end
      SIBLING_GAIN_ADDRESS: begin
        read_value = sibling_gain_value;
      end
      CHILD_G_ADDRESS: begin
        read_value = child_g_value;
      end
      CHILD_H_ADDRESS: begin
        read_value = child_h_value;
      end
      SIBLING_G_ADDRESS: begin
        read_value = sibling_g_value;
      end
      SIBLING_H_ADDRESS: begin
        read_value = sibling_h_value;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign write_accepted = is_request & is_write & write_allowed;

  always_comb begin
    if (~is_write) begin
      response_kind = mapped ? ACCEPTED : REFUSED;
      response_data = read_value;
    end else if (write_allowed) begin
      response_kind = ACCEPTED;
      response_data = in_data;
    end else begin
      response_kind = REFUSED;
      response_data = 32'd0;
    end
  end

  // ring output, one cycle behind the input
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (is_request) begin
      ring_out_data <= {response_kind, in_station, in_address, response_data};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // configuration
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      count <= 17'd0;
      lambda <= 32'd0;
      min_hessian <= 32'd0;
      build_side <= 1'b0;
      root <= 1'b0;
    end else if (write_accepted) begin
      if (in_address == CONTROL_ADDRESS) begin
        build_side <= in_data[1];
        root <= in_data[2];
      end
      if (in_address == COUNT_ADDRESS) begin
        count <= in_data[16:0];
      end
      if (in_address == LAMBDA_ADDRESS) begin
        lambda <= in_data;
      end
      if (in_address == MIN_HESSIAN_ADDRESS) begin
        min_hessian <= in_data;
      end
    end
  end

  // request and its completion
  logic start_accepted;
  logic results_taken;
  logic ready_fell;

  assign start_accepted = write_accepted & (in_address == CONTROL_ADDRESS) & start_bit;
  assign results_taken = request & acknowledge_sync;
  assign ready_fell = ready_previous & ~ready_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
      done <= 1'b0;
      core_reset <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      ready_previous <= ready_sync;
      if (start_accepted) begin
        request <= 1'b1;
        done <= 1'b0;
      end else if (ready_fell) begin
        request <= 1'b0;
      end else if (results_taken) begin
        request <= 1'b0;
        done <= 1'b1;
      end
      if (ready_fell) begin
        core_reset <= 1'b1;
      end else if (write_accepted & (in_address == STATUS_ADDRESS) & in_data[3]) begin
        core_reset <= 1'b0;
      end
    end
  end

  // results copied when the acknowledge is seen
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      result_record_error <= 1'b0;
      result_parent_error <= 1'b0;
      child_split_value <= 32'd0;
      child_gain_value <= 32'd0;
      sibling_split_value <= 32'd0;
      sibling_gain_value <= 32'd0;
      child_g_value <= 32'd0;
      child_h_value <= 32'd0;
      sibling_g_value <= 32'd0;
      sibling_h_value <= 32'd0;
    end else if (results_taken & ~ready_fell) begin
      result_record_error <= record_error;
      result_parent_error <= parent_error;
      child_split_value <= {child_found, 20'd0, child_feature, 1'b0, child_bin};
      child_gain_value <= child_gain;
      sibling_split_value <= {sibling_found, 20'd0, sibling_feature, 1'b0, sibling_bin};
      sibling_gain_value <= sibling_gain;
      child_g_value <= child_gradient;
      child_h_value <= child_hessian;
      sibling_g_value <= sibling_gradient;
      sibling_h_value <= sibling_hessian;
    end
  end

endmodule

// Histogram lane: one feature's 128 bins of gradient and Hessian sums in its own bank.
// A record copied in at edge 1 is read at edge 2, its sum is registered at edge 3 and
// written at edge 4. Records one and two ahead on the same bin are forwarded from the sum
// and write registers, with both bin compares registered a cycle early, so the loop is only
// the sum register, a three-input select and the adders. Scan reads share the read port,
// and the lane writes zero behind each one through the port that also clears the bank.
module gbt_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        node_start,
  input  logic        record_valid,
  input  logic [6:0]  record_bin,
  input  logic [15:0] record_gradient,
  input  logic [15:0] record_hessian,
  input  logic        scan_active,
  input  logic        scan_read,
  input  logic [6:0]  scan_bin,
  input  logic        clear_write,
  input  logic [6:0]  clear_bin,
  output logic [63:0] read_data
);

  logic        lane_clk;
  logic        lane_busy;

  // address stage
  logic        address_valid;
  logic [6:0]  address_bin;
  logic [15:0] address_gradient;
  logic [15:0] address_hessian;

  // add stage
  logic        add_valid;
  logic [6:0]  add_bin;
  logic [15:0] add_gradient;
  logic [15:0] add_hessian;
  logic        hit_one_ahead;
  logic        hit_two_ahead;

  // sum and write registers
  logic        sum_valid;
  logic [6:0]  sum_bin;
  logic [31:0] sum_gradient;
  logic [31:0] sum_hessian;
  logic [31:0] written_gradient;
  logic [31:0] written_hessian;

  // zero write behind the scan and the clear
  logic        zero_write;
  logic [6:0]  zero_bin;

  logic [31:0] base_gradient;
  logic [31:0] base_hessian;
  logic [31:0] next_gradient;
  logic [31:0] next_hessian;
  logic        clear_stages;

  logic        bank_read;
  logic [6:0]  bank_read_bin;
  logic        bank_write;
  logic [6:0]  bank_write_bin;
  logic [63:0] bank_write_data;

  // clock gate
  assign lane_busy = address_valid | add_valid | sum_valid | zero_write;

  gbt_clock_gate gate (
    .clk      (clk),
    .enable   (reset | node_start | record_valid | scan_active | clear_write | lane_busy),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  assign clear_stages = reset | node_start;

  // address stage: the lane's own copy of the record
  always_ff @(posedge lane_clk) begin
    if (clear_stages) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= record_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    address_bin <= record_bin;
    address_gradient <= record_gradient;
    address_hessian <= record_hessian;
  end

  // add stage, with the bypass compares made against the two records ahead
  always_ff @(posedge lane_clk) begin
    if (clear_stages) begin
      add_valid <= 1'b0;
      hit_one_ahead <= 1'b0;
      hit_two_ahead <= 1'b0;
    end else begin
      add_valid <= address_valid;
      hit_one_ahead <= address_valid & add_valid & (address_bin == add_bin);
      hit_two_ahead <= address_valid & sum_valid & (address_bin == sum_bin);
    end
  end

  always_ff @(posedge lane_clk) begin
    add_bin <= address_bin;
    add_gradient <= address_gradient;
    add_hessian <= address_hessian;
  end

  // base select and accumulate: the single-cycle loop
  assign base_gradient = hit_one_ahead ? sum_gradient : hit_two_ahead ? written_gradient : read_data[31:0];
  assign base_hessian = hit_one_ahead ? sum_hessian : hit_two_ahead ? written_hessian : read_data[63:32];

  assign next_gradient = base_gradient + {{16{add_gradient[15]}}, add_gradient};
  assign next_hessian = base_hessian + {16'h0000, add_hessian};

  always_ff @(posedge lane_clk) begin
    if (clear_stages) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= add_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    sum_bin <= add_bin;
    sum_gradient <= next_gradient;
    sum_hessian <= next_hessian;
    written_gradient <= sum_gradient;
    written_hessian <= sum_hessian;
  end

  // zero write one edge after each scan read, so it never meets the read of its bin
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      zero_write <= 1'b0;
    end else begin
      zero_write <= scan_read | clear_write;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (scan_read) begin
      zero_bin <= scan_bin;
    end else begin
      zero_bin <= clear_bin;
    end
  end

  // bank ports: records, scan reads, zero writes and the clear never overlap
  assign bank_read = address_valid | scan_read;
  assign bank_read_bin = address_valid ? address_bin : scan_bin;
  assign bank_write = sum_valid | zero_write;
  assign bank_write_bin = sum_valid ? sum_bin : zero_bin;
  assign bank_write_data = {64{sum_valid}} & {sum_hessian, sum_gradient};

  gbt_lane_ram bank (
    .clk          (lane_clk),
    .read_enable  (bank_read),
    .read_address (bank_read_bin),
    .read_data    (read_data),
    .write_enable (bank_write),
    .write_address(bank_write_bin),
    .write_data   (bank_write_data)
  );

endmodule

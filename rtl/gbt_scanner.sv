// Scanner: reads the built child and the parent bin by bin, forms the sibling, sends both
// to hout and evaluates every split candidate, one per cycle, through the gain pipeline.
// A bin's window lasts two cycles per feature of its group (one for a root), in which the
// running left sums advance one candidate at a time. The next bin is read two cycles before
// the window ends, and only once the bin's hout beats have gone, so hout_tready low stalls
// the reads while the gain pipeline drains.
module gbt_scanner #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset,

  input  logic                scan_start,
  input  logic                root,
  input  logic [31:0]         lambda,
  input  logic [31:0]         min_hessian,
  input  logic [31:0]         child_gradient,
  input  logic [31:0]         child_hessian,
  input  logic [31:0]         sibling_gradient,
  input  logic [31:0]         sibling_hessian,
  output logic                scan_finished,

  // bank reads
  output logic                read_issue,
  output logic                parent_read,
  output logic                read_group,
  output logic [6:0]          read_bin,
  output logic [1:0]          group_active,
  input  logic [64*LANES-1:0] lane_data,
  input  logic [255:0]        parent_data,

  // beats to hout
  output logic                beat_valid,
  output logic [255:0]        beat_data,
  output logic [1:0]          beat_user,
  output logic                beat_last,
  input  logic                beat_ready,

  // best splits
  output logic                child_found,
  output logic [2:0]          child_feature,
  output logic [6:0]          child_bin,
  output logic [31:0]         child_gain,
  output logic                sibling_found,
  output logic [2:0]          sibling_feature,
  output logic [6:0]          sibling_bin,
  output logic [31:0]         sibling_gain
);

  localparam int TAG_WIDTH = 13;
  localparam int GROUP1_FEATURES = LANES - 4;

  logic scan_clk;
  logic scanning;

  gbt_clock_gate gate (
    .clk      (clk),
    .enable   (reset | scan_start | scanning | scan_finished),
    .scan_en  (scan_en),
    .gated_clk(scan_clk)
  );

  // read issue
  logic       reads_done;
  logic       read_pending;
  logic       pending_group;
  logic [6:0] pending_bin;
  logic       window_ending;

  assign read_issue = scanning & ~reads_done & ~read_pending & window_ending;
  assign parent_read = read_issue & ~root;
  assign group_active[0] = scanning & ~reads_done & ~read_group;
  assign group_active[1] = scanning & ~reads_done & read_group;

  always_ff @(posedge scan_clk) begin
    if (reset | scan_start) begin
      reads_done <= 1'b0;
      read_group <= 1'b0;
      read_bin <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        read_bin <= read_bin + 7'd1;
        if (read_bin == 7'd127) begin
          read_group <= 1'b1;
          reads_done <= read_group;
        end
      end
    end
  end

  always_ff @(posedge scan_clk) begin
    if (read_issue) begin
      pending_group <= read_group;
      pending_bin <= read_bin;
    end
  end

  // raw registers: the macro read data, registered before any arithmetic. The child stays
  // here for the whole window of its bin, and the parent is taken every cycle because the
  // sibling is formed on the edge after the capture.
  logic [63:0]  raw_child [4];
  logic [63:0]  group1_data [4];
  logic [255:0] raw_parent;

  for (genvar k = 0; k < 4; k++) begin : group1_lanes
    if (k < GROUP1_FEATURES) begin : present
      assign group1_data[k] = lane_data[64*(4+k) +: 64];
    end else begin : absent
      assign group1_data[k] = 64'd0;
    end
  end

  always_ff @(posedge scan_clk) begin
    if (read_pending) begin
      for (int k = 0; k < 4; k++) begin
        raw_child[k] <= pending_group ? group1_data[k] : lane_data[64*k +: 64];
      end
    end
  end

  always_ff @(posedge scan_clk) begin
    raw_parent <= parent_data;
  end

  // bin window: the candidates and beats of one bin
  logic        bin_valid;
  logic        bin_group;
  logic [6:0]  bin_index;
  logic        first_bin;
  logic [63:0] bin_sibling [4];
  logic        sibling_valid;
  logic [1:0]  slot;
  logic        side;
  logic [1:0]  last_slot;
  logic        last_candidate;
  logic        next_to_last;
  logic        candidates_done;
  logic        child_sent;
  logic        sibling_sent;
  logic        beat_fire;
  logic        beats_done;
  logic        window_done;
  logic [3:0]  sibling_present;

  // candidate order within a bin: feature slot, child then sibling
  assign last_slot = bin_group ? 2'(GROUP1_FEATURES - 1) : 2'd3;
  assign last_candidate = (slot == last_slot) & (root | side);
  assign next_to_last = root ? (slot + 2'd1 == last_slot) : (slot == last_slot) & ~side;

  assign beat_valid = bin_valid & (~child_sent | ~root & ~sibling_sent & sibling_valid);
  assign beat_fire = beat_valid & beat_ready;
  assign beats_done = child_sent & (root | sibling_sent) | beat_fire & (root | child_sent);
  assign window_done = bin_valid & (candidates_done | last_candidate) & beats_done;

  // The next bin is read so that it lands as the last candidate of this one issues, once
  // this bin's beats have gone.
  assign window_ending = ~bin_valid | beats_done & (candidates_done | last_candidate | next_to_last);

  for (genvar k = 0; k < 4; k++) begin : sibling_slots
    if (k < GROUP1_FEATURES) begin : present
      assign sibling_present[k] = ~root;
    end else begin : absent
      assign sibling_present[k] = ~root & ~bin_group;
    end
  end

  always_ff @(posedge scan_clk) begin
    if (reset | scan_start) begin
      bin_valid <= 1'b0;
    end else if (read_pending) begin
      bin_valid <= 1'b1;
    end else if (window_done) begin
      bin_valid <= 1'b0;
    end
  end

  always_ff @(posedge scan_clk) begin
    if (read_pending) begin
      bin_group <= pending_group;
      bin_index <= pending_bin;
      first_bin <= (pending_bin == 7'd0);
      sibling_valid <= 1'b0;
      slot <= 2'd0;
      side <= 1'b0;
      candidates_done <= 1'b0;
      child_sent <= 1'b0;
      sibling_sent <= 1'b0;
    end else begin
      sibling_valid <= bin_valid;
      if (bin_valid & ~candidates_done) begin
        if (last_candidate) begin
          candidates_done <= 1'b1;
        end else if (~root & ~side) begin
          side <= 1'b1;
        end else begin
          side <= 1'b0;
          slot <= slot + 2'd1;
        end
      end
      if (beat_fire) begin
        child_sent <= 1'b1;
        sibling_sent <= child_sent;
      end
    end
  end

  // sibling: parent minus child, formed on the first edge of the window
  always_ff @(posedge scan_clk) begin
    if (bin_valid & ~sibling_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (sibling_present[k]) begin
          bin_sibling[k][31:0] <= raw_parent[64*k +: 32] - raw_child[k][31:0];
          bin_sibling[k][63:32] <= raw_parent[64*k+32 +: 32] - raw_child[k][63:32];
        end else begin
          bin_sibling[k] <= 64'd0;
        end
      end
    end
  end

  // beats: the child, then the sibling of a normal node
  assign beat_data = child_sent ? {bin_sibling[3], bin_sibling[2], bin_sibling[1], bin_sibling[0]}
                                : {raw_child[3], raw_child[2], raw_child[1], raw_child[0]};
  assign beat_user = {bin_group, child_sent};
  assign beat_last = bin_group & (bin_index == 7'd127) & (root | child_sent);

  // operand stage: the candidate's bin value and running left sum
  logic        candidate_issue;
  logic        operand_valid;
  logic        operand_final;
  logic [1:0]  operand_slot;
  logic        operand_side;
  logic [2:0]  operand_feature;
  logic [6:0]  operand_bin;
  logic [63:0] operand_value;
  logic [63:0] operand_base;
  logic [63:0] left_sum [8];

  assign candidate_issue = bin_valid & ~candidates_done;

  always_ff @(posedge scan_clk) begin
    if (reset | scan_start) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= candidate_issue;
    end
  end

  always_ff @(posedge scan_clk) begin
    operand_final <= bin_group & (bin_index == 7'd127) & last_candidate;
    operand_slot <= slot;
    operand_side <= side;
    operand_feature <= {bin_group, slot};
    operand_bin <= bin_index;
    operand_value <= side ? bin_sibling[slot] : raw_child[slot];
    operand_base <= first_bin ? 64'd0 : left_sum[{slot, side}];
  end

  // prefix add; a left sum is fetched again two cycles after it is written at the earliest
  logic        left_valid;
  logic        left_final;
  logic        left_side;
  logic [2:0]  left_feature;
  logic [6:0]  left_bin;
  logic [31:0] left_gradient;
  logic [31:0] left_hessian;
  logic [31:0] left_gradient_next;
  logic [31:0] left_hessian_next;

  assign left_gradient_next = operand_base[31:0] + operand_value[31:0];
  assign left_hessian_next = operand_base[63:32] + operand_value[63:32];

  always_ff @(posedge scan_clk) begin
    if (operand_valid) begin
      left_sum[{operand_slot, operand_side}] <= {left_hessian_next, left_gradient_next};
    end
  end

  always_ff @(posedge scan_clk) begin
    if (reset | scan_start) begin
      left_valid <= 1'b0;
    end else begin
      left_valid <= operand_valid;
    end
  end

  always_ff @(posedge scan_clk) begin
    left_final <= operand_final;
    left_side <= operand_side;
    left_feature <= operand_feature;
    left_bin <= operand_bin;
    left_gradient <= left_gradient_next;
    left_hessian <= left_hessian_next;
  end

  // right sums from the side's totals, and exclusion by minimum child Hessian
  logic [31:0]          total_gradient;
  logic [31:0]          total_hessian;
  logic [31:0]          right_gradient_next;
  logic [32:0]          right_hessian_wide;
  logic [33:0]          child_margin;
  logic [33:0]          sibling_margin;
  logic [1:0]           right_margin_sign;
  logic                 right_below;
  logic                 gain_in_valid;
  logic [TAG_WIDTH-1:0] gain_in_tag;
  logic [31:0]          gain_left_gradient;
  logic [31:0]          gain_left_hessian;
  logic [31:0]          gain_right_gradient;
  logic [31:0]          gain_right_hessian;

  assign total_gradient = left_side ? sibling_gradient : child_gradient;
  assign total_hessian = left_side ? sibling_hessian : child_hessian;
  assign right_gradient_next = total_gradient - left_gradient;
  assign right_hessian_wide = {1'b0, total_hessian} - {1'b0, left_hessian};

  // HR is compared with the minimum without waiting for HR. With M = H - min - HL taken
  // exactly and HR = H - HL wrapped to 32 bits, HR < min exactly when M < 0 if H - HL did
  // not borrow, and when M < -2^32 if it did. H - min is static through the scan.
  always_ff @(posedge scan_clk) begin
    child_margin <= {2'b00, child_hessian} - {2'b00, min_hessian};
    sibling_margin <= {2'b00, sibling_hessian} - {2'b00, min_hessian};
  end

  assign right_margin_sign = 2'(((left_side ? sibling_margin : child_margin) - {2'b00, left_hessian}) >> 32);
  assign right_below = right_hessian_wide[32] ? (right_margin_sign == 2'b10) : right_margin_sign[1];

  always_ff @(posedge scan_clk) begin
    if (reset | scan_start) begin
      gain_in_valid <= 1'b0;
    end else begin
      gain_in_valid <= left_valid;
    end
  end

  always_ff @(posedge scan_clk) begin
    gain_in_tag <= {left_final, (left_hessian < min_hessian) | right_below, left_side, left_feature, left_bin};
    gain_left_gradient <= left_gradient;
    gain_left_hessian <= left_hessian;
    gain_right_gradient <= right_gradient_next;
    gain_right_hessian <= right_hessian_wide[31:0];
  end

  // gain pipeline
  logic                 gain_out_valid;
  logic [TAG_WIDTH-1:0] gain_out_tag;
  logic [31:0]          gain_out_gain;
  logic                 gain_out_nan;

  gbt_gain #(
    .TAG_WIDTH(TAG_WIDTH)
  ) gain (
    .clk           (scan_clk),
    .reset         (reset),
    .in_valid      (gain_in_valid),
    .in_tag        (gain_in_tag),
    .left_gradient (gain_left_gradient),
    .left_hessian  (gain_left_hessian),
    .right_gradient(gain_right_gradient),
    .right_hessian (gain_right_hessian),
    .lambda        (lambda),
    .out_valid     (gain_out_valid),
    .out_tag       (gain_out_tag),
    .out_gain      (gain_out_gain),
    .out_nan       (gain_out_nan)
  );

  // registered gain result
  logic        result_valid;
  logic        result_final;
  logic        result_excluded;
  logic        result_side;
  logic [2:0]  result_feature;
  logic [6:0]  result_bin;
  logic [31:0] result_gain;
  logic        result_nan;

  always_ff @(posedge scan_clk) begin
    if (reset | scan_start) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= gain_out_valid;
    end
  end

  always_ff @(posedge scan_clk) begin
    {result_final, result_excluded, result_side, result_feature, result_bin} <= gain_out_tag;
    result_gain <= gain_out_gain;
    result_nan <= gain_out_nan;
  end

  // best split of each side: greater gain, then lower feature, then lower bin
  logic candidate_counts;
  logic child_better;
  logic sibling_better;

  assign candidate_counts = result_valid & ~result_excluded & ~result_nan;
  assign child_better = ~child_found | (result_gain > child_gain)
                      | (result_gain == child_gain) & (result_feature < child_feature)
                      | (result_gain == child_gain) & (result_feature == child_feature) & (result_bin < child_bin);
  assign sibling_better = ~sibling_found | (result_gain > sibling_gain)
                        | (result_gain == sibling_gain) & (result_feature < sibling_feature)
                        | (result_gain == sibling_gain) & (result_feature == sibling_feature) & (result_bin < sibling_bin);

  // The best splits are kept through a core reset and cleared only at the next scan, because
  // the ring station can still copy them on an acknowledge that it synchronized before the reset.
  always_ff @(posedge scan_clk) begin
    if (scan_start) begin
      child_found <= 1'b0;
      child_feature <= 3'd0;
      child_bin <= 7'd0;
      child_gain <= 32'd0;
    end else if (candidate_counts & ~result_side & child_better) begin
      child_found <= 1'b1;
      child_feature <= result_feature;
      child_bin <= result_bin;
      child_gain <= result_gain;
    end
  end

  always_ff @(posedge scan_clk) begin
    if (scan_start) begin
      sibling_found <= 1'b0;
      sibling_feature <= 3'd0;
      sibling_bin <= 7'd0;
      sibling_gain <= 32'd0;
    end else if (candidate_counts & result_side & sibling_better) begin
      sibling_found <= 1'b1;
      sibling_feature <= result_feature;
      sibling_bin <= result_bin;
      sibling_gain <= result_gain;
    end
  end

  // finish once the last result is in and the last beat has left
  logic results_done;

  always_ff @(posedge scan_clk) begin
    if (reset | scan_start) begin
      results_done <= 1'b0;
    end else if (result_valid & result_final) begin
      results_done <= 1'b1;
    end
  end

  always_ff @(posedge scan_clk) begin
    if (reset) begin
      scanning <= 1'b0;
      scan_finished <= 1'b0;
    end else if (scan_start) begin
      scanning <= 1'b1;
      scan_finished <= 1'b0;
    end else begin
      scan_finished <= scanning & results_done & ~bin_valid;
      if (results_done & ~bin_valid) begin
        scanning <= 1'b0;
      end
    end
  end

endmodule

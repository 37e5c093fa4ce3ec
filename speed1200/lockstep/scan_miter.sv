// Formal miter of the scan read path: the 1.1 scanner, histogram port and parent store
// (modules renamed v11_*) against the speed grade's, on shared free inputs

module scan_miter #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_start,
  input  logic                root_next,
  input  logic [31:0]         lambda,
  input  logic [31:0]         min_hessian,
  input  logic [LANES-1:0]    child_skip,
  input  logic [LANES-1:0]    sibling_skip,
  input  logic [31:0]         child_gradient,
  input  logic [31:0]         child_hessian,
  input  logic [31:0]         sibling_gradient,
  input  logic [31:0]         sibling_hessian,
  input  logic [64*LANES-1:0] lane_data,
  input  logic                hout_tready,
  input  logic [255:0]        hin_tdata,
  input  logic                hin_tvalid,
  input  logic                hin_tlast,
  input  logic                accept_enable,
  input  logic                parent_error_clear
);

  // The sequencer changes root only at a node start, while the scanner is idle and no scan
  // start is pending, so the miter does the same.
  logic root;

  always_ff @(posedge clk) begin
    if (reset | ~reference_scanner.scanning & ~scan_start) begin
      root <= root_next;
    end
  end

  // 1.1
  logic               reference_read_issue;
  logic               reference_parent_read;
  logic               reference_read_group;
  logic [6:0]         reference_read_bin;
  logic [1:0]         reference_group_active;
  logic [255:0]       reference_parent_read_data;
  logic               reference_beat_valid;
  logic [255:0]       reference_beat_data;
  logic [1:0]         reference_beat_user;
  logic               reference_beat_last;
  logic               reference_beat_ready;
  logic [85:0]        reference_results;
  logic               reference_scan_finished;
  logic [255:0]       reference_hout_tdata;
  logic [1:0]         reference_hout_tuser;
  logic               reference_hout_valid;
  logic               reference_hout_tlast;
  logic               reference_hin_ready;
  logic               reference_hin_open;
  logic [10:0]        reference_hin_tag;
  logic               reference_parent_valid;
  logic [255:0]       reference_parent_data;
  logic [10:0]        reference_parent_tag;
  logic               reference_parent_pop;
  logic               reference_parent_ready;
  logic               reference_parent_error;

  v11_gbt_scanner #(
    .LANES(LANES)
  ) reference_scanner (
    .clk             (clk),
    .scan_en         (1'b0),
    .reset           (reset),
    .scan_start      (scan_start),
    .root            (root),
    .lambda          (lambda),
    .min_hessian     (min_hessian),
    .child_skip      (child_skip),
    .sibling_skip    (sibling_skip),
    .child_gradient  (child_gradient),
    .child_hessian   (child_hessian),
    .sibling_gradient(sibling_gradient),
    .sibling_hessian (sibling_hessian),
    .scan_finished   (reference_scan_finished),
    .read_issue      (reference_read_issue),
    .parent_read     (reference_parent_read),
    .read_group      (reference_read_group),
    .read_bin        (reference_read_bin),
    .group_active    (reference_group_active),
    .lane_data       (lane_data),
    .parent_data     (reference_parent_read_data),
    .beat_valid      (reference_beat_valid),
    .beat_data       (reference_beat_data),
    .beat_user       (reference_beat_user),
    .beat_last       (reference_beat_last),
    .beat_ready      (reference_beat_ready),
    .child_found     (reference_results[85]),
    .child_feature   (reference_results[84:82]),
    .child_bin       (reference_results[81:75]),
    .child_gain      (reference_results[74:43]),
    .sibling_found   (reference_results[42]),
    .sibling_feature (reference_results[41:39]),
    .sibling_bin     (reference_results[38:32]),
    .sibling_gain    (reference_results[31:0])
  );

  v11_gbt_hist_port #(
    .TAG_WIDTH(11)
  ) reference_hist_port (
    .clk         (clk),
    .reset       (reset),
    .hout_tdata  (reference_hout_tdata),
    .hout_tuser  (reference_hout_tuser),
    .hout_valid  (reference_hout_valid),
    .hout_tlast  (reference_hout_tlast),
    .hout_tready (hout_tready),
    .beat_valid  (reference_beat_valid),
    .beat_data   (reference_beat_data),
    .beat_user   (reference_beat_user),
    .beat_last   (reference_beat_last),
    .beat_ready  (reference_beat_ready),
    .hin_tdata   (hin_tdata),
    .hin_tvalid  (hin_tvalid),
    .hin_ready   (reference_hin_ready),
    .hin_open    (reference_hin_open),
    .hin_tag     (reference_hin_tag),
    .parent_valid(reference_parent_valid),
    .parent_data (reference_parent_data),
    .parent_tag  (reference_parent_tag),
    .parent_pop  (reference_parent_pop)
  );

  v11_gbt_parent_store reference_parent_store (
    .clk               (clk),
    .reset             (reset),
    .accept_enable     (accept_enable),
    .hin_tvalid        (hin_tvalid),
    .hin_tlast         (hin_tlast),
    .hin_tready        (reference_hin_ready),
    .hin_open          (reference_hin_open),
    .hin_tag           (reference_hin_tag),
    .beat_valid        (reference_parent_valid),
    .beat_data         (reference_parent_data),
    .beat_tag          (reference_parent_tag),
    .beat_pop          (reference_parent_pop),
    .scan_read         (reference_parent_read),
    .scan_group        (reference_read_group),
    .scan_bin          (reference_read_bin),
    .read_data         (reference_parent_read_data),
    .parent_ready      (reference_parent_ready),
    .parent_error      (reference_parent_error),
    .parent_error_clear(parent_error_clear)
  );

  // speed grade
  logic               candidate_read_issue;
  logic               candidate_read_group;
  logic [6:0]         candidate_read_bin;
  logic               candidate_next_parent_read;
  logic               candidate_next_read_group;
  logic [6:0]         candidate_next_read_bin;
  logic [1:0]         candidate_group_active;
  logic [255:0]       candidate_parent_read_data;
  logic               candidate_beat_valid;
  logic [255:0]       candidate_beat_data;
  logic [1:0]         candidate_beat_user;
  logic               candidate_beat_last;
  logic               candidate_beat_ready;
  logic               candidate_next_beat_ready;
  logic [85:0]        candidate_results;
  logic               candidate_scan_finished;
  logic [255:0]       candidate_hout_tdata;
  logic [1:0]         candidate_hout_tuser;
  logic               candidate_hout_valid;
  logic               candidate_hout_tlast;
  logic               candidate_hin_ready;
  logic               candidate_hin_open;
  logic [10:0]        candidate_hin_tag;
  logic               candidate_parent_valid;
  logic [255:0]       candidate_parent_data;
  logic [10:0]        candidate_parent_tag;
  logic               candidate_parent_pop;
  logic               candidate_parent_ready;
  logic               candidate_parent_error;

  gbt_scanner #(
    .LANES(LANES)
  ) candidate_scanner (
    .clk             (clk),
    .scan_en         (1'b0),
    .reset           (reset),
    .scan_start      (scan_start),
    .root            (root),
    .lambda          (lambda),
    .min_hessian     (min_hessian),
    .child_skip      (child_skip),
    .sibling_skip    (sibling_skip),
    .child_gradient  (child_gradient),
    .child_hessian   (child_hessian),
    .sibling_gradient(sibling_gradient),
    .sibling_hessian (sibling_hessian),
    .scan_finished   (candidate_scan_finished),
    .read_issue      (candidate_read_issue),
    .read_group      (candidate_read_group),
    .read_bin        (candidate_read_bin),
    .next_parent_read(candidate_next_parent_read),
    .next_read_group (candidate_next_read_group),
    .next_read_bin   (candidate_next_read_bin),
    .group_active    (candidate_group_active),
    .lane_data       (lane_data),
    .parent_data     (candidate_parent_read_data),
    .beat_valid      (candidate_beat_valid),
    .beat_data       (candidate_beat_data),
    .beat_user       (candidate_beat_user),
    .beat_last       (candidate_beat_last),
    .beat_ready      (candidate_beat_ready),
    .next_beat_ready (candidate_next_beat_ready),
    .child_found     (candidate_results[85]),
    .child_feature   (candidate_results[84:82]),
    .child_bin       (candidate_results[81:75]),
    .child_gain      (candidate_results[74:43]),
    .sibling_found   (candidate_results[42]),
    .sibling_feature (candidate_results[41:39]),
    .sibling_bin     (candidate_results[38:32]),
    .sibling_gain    (candidate_results[31:0])
  );

  gbt_hist_port #(
    .TAG_WIDTH(11)
  ) candidate_hist_port (
    .clk            (clk),
    .reset          (reset),
    .hout_tdata     (candidate_hout_tdata),
    .hout_tuser     (candidate_hout_tuser),
    .hout_valid     (candidate_hout_valid),
    .hout_tlast     (candidate_hout_tlast),
    .hout_tready    (hout_tready),
    .beat_valid     (candidate_beat_valid),
    .beat_data      (candidate_beat_data),
    .beat_user      (candidate_beat_user),
    .beat_last      (candidate_beat_last),
    .beat_ready     (candidate_beat_ready),
    .next_beat_ready(candidate_next_beat_ready),
    .hin_tdata      (hin_tdata),
    .hin_tvalid     (hin_tvalid),
    .hin_ready      (candidate_hin_ready),
    .hin_open       (candidate_hin_open),
    .hin_tag        (candidate_hin_tag),
    .parent_valid   (candidate_parent_valid),
    .parent_data    (candidate_parent_data),
    .parent_tag     (candidate_parent_tag),
    .parent_pop     (candidate_parent_pop)
  );

  gbt_parent_store candidate_parent_store (
    .clk               (clk),
    .reset             (reset),
    .accept_enable     (accept_enable),
    .hin_tvalid        (hin_tvalid),
    .hin_tlast         (hin_tlast),
    .hin_tready        (candidate_hin_ready),
    .hin_open          (candidate_hin_open),
    .hin_tag           (candidate_hin_tag),
    .beat_valid        (candidate_parent_valid),
    .beat_data         (candidate_parent_data),
    .beat_tag          (candidate_parent_tag),
    .beat_pop          (candidate_parent_pop),
    .next_scan_read    (candidate_next_parent_read),
    .next_scan_group   (candidate_next_read_group),
    .next_scan_bin     (candidate_next_read_bin),
    .read_data         (candidate_parent_read_data),
    .parent_ready      (candidate_parent_ready),
    .parent_error      (candidate_parent_error),
    .parent_error_clear(parent_error_clear)
  );

  // every output of the three units, and the parent banks' ports
  logic [1:0] reference_bank_enable;
  logic [1:0] candidate_bank_enable;
  logic [1:0] reference_bank_write;
  logic [1:0] candidate_bank_write;
  logic [7:0] reference_bank_address [2];
  logic [7:0] candidate_bank_address [2];

  assign reference_bank_enable = {reference_parent_store.banks[1].ram.enable, reference_parent_store.banks[0].ram.enable};
  assign candidate_bank_enable = {candidate_parent_store.banks[1].ram.enable, candidate_parent_store.banks[0].ram.enable};
  assign reference_bank_write = {reference_parent_store.banks[1].ram.write_enable, reference_parent_store.banks[0].ram.write_enable};
  assign candidate_bank_write = {candidate_parent_store.banks[1].ram.write_enable, candidate_parent_store.banks[0].ram.write_enable};
  assign reference_bank_address[0] = reference_parent_store.banks[0].ram.address;
  assign reference_bank_address[1] = reference_parent_store.banks[1].ram.address;
  assign candidate_bank_address[0] = candidate_parent_store.banks[0].ram.address;
  assign candidate_bank_address[1] = candidate_parent_store.banks[1].ram.address;

  always_comb begin
    assert (reference_read_issue == candidate_read_issue);
    assert (reference_read_group == candidate_read_group);
    assert (reference_read_bin == candidate_read_bin);
    assert (reference_group_active == candidate_group_active);
    assert (reference_scan_finished == candidate_scan_finished);
    assert (reference_results == candidate_results);
    assert (reference_beat_valid == candidate_beat_valid);
    assert (reference_beat_data == candidate_beat_data);
    assert (reference_beat_user == candidate_beat_user);
    assert (reference_beat_last == candidate_beat_last);
    assert (reference_beat_ready == candidate_beat_ready);
    assert (reference_hout_tdata == candidate_hout_tdata);
    assert (reference_hout_tuser == candidate_hout_tuser);
    assert (reference_hout_valid == candidate_hout_valid);
    assert (reference_hout_tlast == candidate_hout_tlast);
    assert (reference_hin_ready == candidate_hin_ready);
    assert (reference_hin_open == candidate_hin_open);
    assert (reference_hin_tag == candidate_hin_tag);
    assert (reference_parent_valid == candidate_parent_valid);
    assert (reference_parent_data == candidate_parent_data);
    assert (reference_parent_tag == candidate_parent_tag);
    assert (reference_parent_pop == candidate_parent_pop);
    assert (reference_parent_read_data == candidate_parent_read_data);
    assert (reference_parent_ready == candidate_parent_ready);
    assert (reference_parent_error == candidate_parent_error);
    assert (reference_bank_enable == candidate_bank_enable);
    assert (reference_bank_write == candidate_bank_write);
    assert (~reference_bank_enable[0] | (reference_bank_address[0] == candidate_bank_address[0]));
    assert (~reference_bank_enable[1] | (reference_bank_address[1] == candidate_bank_address[1]));
  end

endmodule

// Dardanelle-GBT: histogram-based boosted-tree training engine
module dardanelle_gbt #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] rec_tdata,
  input  logic         rec_tvalid,
  input  logic         rec_tlast,
  output logic         rec_tready,

  output logic [255:0] hout_tdata,
  output logic [1:0]   hout_tuser,
  output logic         hout_tvalid,
  output logic         hout_tlast,
  input  logic         hout_tready,

  input  logic [255:0] hin_tdata,
  input  logic         hin_tvalid,
  input  logic         hin_tlast,
  output logic         hin_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [47:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [47:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 9'd0;

  // resets
  logic reset;
  logic ring_reset;
  logic port_reset;

  gbt_reset_sync core_reset_sync (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset     (reset)
  );

  gbt_reset_sync ring_reset_sync (
    .clk       (ring_clk),
    .reset_n_in(ring_rst_n),
    .reset     (ring_reset)
  );

  // The handshake outputs are gated by a synchronizer of their own, so that they drop as
  // soon as rst_n falls rather than on the next edge. Its third stage keeps it apart from
  // the core reset tree, which would otherwise load its output.
  gbt_reset_sync #(
    .STAGES(3)
  ) port_reset_sync (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset     (port_reset)
  );

  // crossings
  logic station_request;
  logic request;
  logic acknowledge;
  logic core_busy;
  logic core_ready;

  gbt_sync #(
    .WIDTH(1)
  ) request_sync (
    .clk     (clk),
    .data_in (station_request),
    .data_out(request)
  );

  // ring station
  logic [16:0] station_count;
  logic [31:0] station_lambda;
  logic [31:0] station_min_hessian;
  logic        station_build_side;
  logic        station_root;
  logic        ring_valid;

  logic        child_found;
  logic [2:0]  child_feature;
  logic [6:0]  child_bin;
  logic [31:0] child_gain;
  logic        sibling_found;
  logic [2:0]  sibling_feature;
  logic [6:0]  sibling_bin;
  logic [31:0] sibling_gain;
  logic [31:0] child_gradient;
  logic [31:0] child_hessian;
  logic [31:0] sibling_gradient;
  logic [31:0] sibling_hessian;
  logic        record_error;
  logic        parent_error;

  gbt_ring #(
    .LANES  (LANES),
    .STATION(6'd1)
  ) ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_valid),
    .acknowledge     (acknowledge),
    .core_busy       (core_busy),
    .core_ready      (core_ready),
    .request         (station_request),
    .count           (station_count),
    .lambda          (station_lambda),
    .min_hessian     (station_min_hessian),
    .build_side      (station_build_side),
    .root            (station_root),
    .child_found     (child_found),
    .child_feature   (child_feature),
    .child_bin       (child_bin),
    .child_gain      (child_gain),
    .sibling_found   (sibling_found),
    .sibling_feature (sibling_feature),
    .sibling_bin     (sibling_bin),
    .sibling_gain    (sibling_gain),
    .child_gradient  (child_gradient),
    .child_hessian   (child_hessian),
    .sibling_gradient(sibling_gradient),
    .sibling_hessian (sibling_hessian),
    .record_error    (record_error),
    .parent_error    (parent_error)
  );

  assign ring_out_valid = ring_valid & ~ring_reset;

  // sequencer
  logic [16:0] node_count;
  logic [31:0] lambda;
  logic [31:0] min_hessian;
  logic        build_side;
  logic        root;
  logic        node_start;
  logic        clear_write;
  logic [6:0]  clear_bin;
  logic        last_record;
  logic        parent_ready;
  logic        scan_start;
  logic        scan_finished;
  logic        parent_error_pending;
  logic        parent_error_clear;

  gbt_sequencer sequencer (
    .clk                 (clk),
    .reset               (reset),
    .request             (request),
    .acknowledge         (acknowledge),
    .core_busy           (core_busy),
    .core_ready          (core_ready),
    .station_count       (station_count),
    .station_lambda      (station_lambda),
    .station_min_hessian (station_min_hessian),
    .station_build_side  (station_build_side),
    .station_root        (station_root),
    .node_count          (node_count),
    .lambda              (lambda),
    .min_hessian         (min_hessian),
    .build_side          (build_side),
    .root                (root),
    .node_start          (node_start),
    .clear_write         (clear_write),
    .clear_bin           (clear_bin),
    .last_record         (last_record),
    .parent_ready        (parent_ready),
    .scan_start          (scan_start),
    .scan_finished       (scan_finished),
    .parent_error_pending(parent_error_pending),
    .parent_error_clear  (parent_error_clear),
    .parent_error        (parent_error)
  );

  // ingress
  logic               rec_ready;
  logic               record_valid;
  logic [7*LANES-1:0] record_bins;
  logic [15:0]        record_gradient;
  logic [15:0]        record_hessian;

  gbt_ingress #(
    .LANES(LANES)
  ) ingress (
    .clk             (clk),
    .reset           (reset),
    .rec_tdata       (rec_tdata),
    .rec_tvalid      (rec_tvalid),
    .rec_tlast       (rec_tlast),
    .rec_ready       (rec_ready),
    .node_start      (node_start),
    .node_count      (node_count),
    .build_side      (build_side),
    .root            (root),
    .record_valid    (record_valid),
    .record_bins     (record_bins),
    .record_gradient (record_gradient),
    .record_hessian  (record_hessian),
    .last_record     (last_record),
    .child_gradient  (child_gradient),
    .child_hessian   (child_hessian),
    .sibling_gradient(sibling_gradient),
    .sibling_hessian (sibling_hessian),
    .record_error    (record_error)
  );

  assign rec_tready = rec_ready & ~port_reset;

  // lanes
  logic                read_issue;
  logic                parent_read;
  logic                read_group;
  logic [6:0]          read_bin;
  logic [1:0]          group_active;
  logic [64*LANES-1:0] lane_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int GROUP = (lane < 4) ? 0 : 1;

    gbt_lane lane_unit (
      .clk            (clk),
      .scan_en        (scan_en),
      .reset          (reset),
      .node_start     (node_start),
      .record_valid   (record_valid),
      .record_bin     (record_bins[7*lane +: 7]),
      .record_gradient(record_gradient),
      .record_hessian (record_hessian),
      .scan_active    (group_active[GROUP]),
      .scan_read      (read_issue & (read_group == GROUP[0])),
      .scan_bin       (read_bin),
      .clear_write    (clear_write),
      .clear_bin      (clear_bin),
      .read_data      (lane_data[64*lane +: 64])
    );
  end

  // histogram port and parent store
  logic         hin_ready;
  logic         hin_open;
  logic [10:0]  hin_tag;
  logic         parent_valid;
  logic [255:0] parent_data;
  logic [10:0]  parent_tag;
  logic         parent_pop;
  logic [255:0] parent_read_data;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [1:0]   beat_user;
  logic         beat_last;
  logic         beat_ready;
  logic         hout_valid;

  gbt_hist_port #(
    .TAG_WIDTH(11)
  ) hist_port (
    .clk         (clk),
    .reset       (reset),
    .hout_tdata  (hout_tdata),
    .hout_tuser  (hout_tuser),
    .hout_valid  (hout_valid),
    .hout_tlast  (hout_tlast),
    .hout_tready (hout_tready),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_user   (beat_user),
    .beat_last   (beat_last),
    .beat_ready  (beat_ready),
    .hin_tdata   (hin_tdata),
    .hin_tvalid  (hin_tvalid),
    .hin_ready   (hin_ready),
    .hin_open    (hin_open),
    .hin_tag     (hin_tag),
    .parent_valid(parent_valid),
    .parent_data (parent_data),
    .parent_tag  (parent_tag),
    .parent_pop  (parent_pop)
  );

  assign hout_tvalid = hout_valid & ~port_reset;
  assign hin_tready = hin_ready & ~port_reset;

  gbt_parent_store parent_store (
    .clk               (clk),
    .reset             (reset),
    .accept_enable     (core_ready),
    .hin_tvalid        (hin_tvalid),
    .hin_tlast         (hin_tlast),
    .hin_tready        (hin_ready),
    .hin_open          (hin_open),
    .hin_tag           (hin_tag),
    .beat_valid        (parent_valid),
    .beat_data         (parent_data),
    .beat_tag          (parent_tag),
    .beat_pop          (parent_pop),
    .scan_read         (parent_read),
    .scan_group        (read_group),
    .scan_bin          (read_bin),
    .read_data         (parent_read_data),
    .parent_ready      (parent_ready),
    .parent_error      (parent_error_pending),
    .parent_error_clear(parent_error_clear)
  );

  // scanner and gain pipeline
  gbt_scanner #(
    .LANES(LANES)
  ) scanner (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .scan_start      (scan_start),
    .root            (root),
    .lambda          (lambda),
    .min_hessian     (min_hessian),
    .child_gradient  (child_gradient),
    .child_hessian   (child_hessian),
    .sibling_gradient(sibling_gradient),
    .sibling_hessian (sibling_hessian),
    .scan_finished   (scan_finished),
    .read_issue      (read_issue),
    .parent_read     (parent_read),
    .read_group      (read_group),
    .read_bin        (read_bin),
    .group_active    (group_active),
    .lane_data       (lane_data),
    .parent_data     (parent_read_data),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .beat_ready      (beat_ready),
    .child_found     (child_found),
    .child_feature   (child_feature),
    .child_bin       (child_bin),
    .child_gain      (child_gain),
    .sibling_found   (sibling_found),
    .sibling_feature (sibling_feature),
    .sibling_bin     (sibling_bin),
    .sibling_gain    (sibling_gain)
  );

endmodule

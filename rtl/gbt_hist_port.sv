// Histogram port: the hout output register and the hin skid buffer at the east edge.
// Both sides have registered outputs and a registered ready, so hout_tready steers only two
// flops and hin_tvalid reaches hin_tready through a flop. A hin beat carries a tag from the
// parent store that says where it goes.
module gbt_hist_port #(
  parameter int TAG_WIDTH = 11
) (
  input  logic                 clk,
  input  logic                 reset,

  // hout pins
  output logic [255:0]         hout_tdata,
  output logic [1:0]           hout_tuser,
  output logic                 hout_valid,
  output logic                 hout_tlast,
  input  logic                 hout_tready,

  // beats from the scanner
  input  logic                 beat_valid,
  input  logic [255:0]         beat_data,
  input  logic [1:0]           beat_user,
  input  logic                 beat_last,
  output logic                 beat_ready,

  // hin pins
  input  logic [255:0]         hin_tdata,
  input  logic                 hin_tvalid,
  output logic                 hin_ready,

  // hin beats to the parent store
  input  logic                 hin_open,
  input  logic [TAG_WIDTH-1:0] hin_tag,
  output logic                 parent_valid,
  output logic [255:0]         parent_data,
  output logic [TAG_WIDTH-1:0] parent_tag,
  input  logic                 parent_pop
);

  // hout side: one output register, enough because the scan offers at most one beat
  // every two cycles. hout_tready reaches only the valid and ready flops.
  logic out_push;
  logic next_hout_valid;

  assign out_push = beat_valid & beat_ready;
  assign next_hout_valid = out_push | hout_valid & ~hout_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      hout_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      hout_valid <= next_hout_valid;
      beat_ready <= ~next_hout_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      hout_tdata <= beat_data;
      hout_tuser <= beat_user;
      hout_tlast <= beat_last;
    end
  end

  // hin side
  logic                 in_skid_valid;
  logic [255:0]         in_skid_data;
  logic [TAG_WIDTH-1:0] in_skid_tag;
  logic                 in_free;
  logic                 in_push;

  assign in_free = ~parent_valid | parent_pop;
  assign in_push = hin_tvalid & hin_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      parent_valid <= 1'b0;
      in_skid_valid <= 1'b0;
      hin_ready <= 1'b0;
    end else begin
      if (in_skid_valid) begin
        if (in_free) begin
          parent_valid <= 1'b1;
          in_skid_valid <= 1'b0;
        end
      end else if (in_push) begin
        if (in_free) begin
          parent_valid <= 1'b1;
        end else begin
          in_skid_valid <= 1'b1;
        end
      end else if (in_free) begin
        parent_valid <= 1'b0;
      end
      hin_ready <= hin_open & ~(in_skid_valid & ~in_free) & ~(in_push & ~in_free);
    end
  end

  always_ff @(posedge clk) begin
    if (in_free) begin
      if (in_skid_valid) begin
        parent_data <= in_skid_data;
        parent_tag <= in_skid_tag;
      end else begin
        parent_data <= hin_tdata;
        parent_tag <= hin_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~in_skid_valid) begin
      in_skid_data <= hin_tdata;
      in_skid_tag <= hin_tag;
    end
  end

endmodule

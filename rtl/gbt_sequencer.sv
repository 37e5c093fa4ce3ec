// Sequencer: lane clear after reset, node start, accumulate, scan and acknowledge.
// A start is taken as a level from the synchronized request, and the configuration held by
// the ring station is sampled on that edge alone. If the request has fallen by the end of
// the scan (ring reset), the results are dropped and no acknowledge is raised.
module gbt_sequencer (
  input  logic        clk,
  input  logic        reset,

  // ring station, through the synchronizers
  input  logic        request,
  output logic        acknowledge,
  output logic        core_busy,
  output logic        core_ready,

  // configuration held in the ring domain while the request is high
  input  logic [16:0] station_count,
  input  logic [31:0] station_lambda,
  input  logic [31:0] station_min_hessian,
  input  logic        station_build_side,
  input  logic        station_root,

  // sampled configuration
  output logic [16:0] node_count,
  output logic [31:0] lambda,
  output logic [31:0] min_hessian,
  output logic        build_side,
  output logic        root,
  output logic        node_start,

  // lane clear
  output logic        clear_write,
  output logic [6:0]  clear_bin,

  // node progress
  input  logic        last_record,
  input  logic        parent_ready,
  output logic        scan_start,
  input  logic        scan_finished,

  // parent error since the last results
  input  logic        parent_error_pending,
  output logic        parent_error_clear,
  output logic        parent_error
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    ACCUMULATE,
    SETTLE,
    PARENT,
    SCAN,
    ACKNOWLEDGE
  } state_t;

  // the last record is written four edges after it is accepted; SETTLE_CYCLES puts the
  // scan's first bank read on the fifth edge or later
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  state_t     state;
  logic [7:0] clear_count;
  logic [1:0] settle_count;
  logic       seen_request_low;
  logic       take_start;

  assign take_start = (state == IDLE) & request & ~acknowledge & core_ready & seen_request_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_request_low <= 1'b0;
    end else if (~request) begin
      seen_request_low <= 1'b1;
    end
  end

  // configuration sampled on the start alone
  always_ff @(posedge clk) begin
    if (take_start) begin
      node_count <= station_count;
      lambda <= station_lambda;
      min_hessian <= station_min_hessian;
      build_side <= station_build_side;
      root <= station_root;
    end
  end

  // clear sweep: 128 bins, then two edges for the last zero write
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_count <= 8'd0;
      clear_write <= 1'b0;
    end else if (state == CLEAR) begin
      clear_count <= clear_count + 8'd1;
      clear_write <= ~clear_count[7];
    end else begin
      clear_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    clear_bin <= clear_count[6:0];
  end

  // node phases
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= CLEAR;
      core_ready <= 1'b0;
      core_busy <= 1'b0;
      acknowledge <= 1'b0;
      node_start <= 1'b0;
      scan_start <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      node_start <= 1'b0;
      scan_start <= 1'b0;
      case (state)
        CLEAR: begin
          if (clear_count == 8'd130) begin
            state <= IDLE;
            core_ready <= 1'b1;
          end
        end
        IDLE: begin
          if (take_start) begin
            state <= ACCUMULATE;
            core_busy <= 1'b1;
            node_start <= 1'b1;
          end
        end
        ACCUMULATE: begin
          settle_count <= 2'd0;
          if ((node_count == 17'd0) & root) begin
            state <= SCAN;
            scan_start <= 1'b1;
          end else if (node_count == 17'd0) begin
            state <= PARENT;
          end else if (last_record) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if ((settle_count == SETTLE_CYCLES - 2'd1) & root) begin
            state <= SCAN;
            scan_start <= 1'b1;
          end else if (settle_count == SETTLE_CYCLES - 2'd1) begin
            state <= PARENT;
          end
        end
        PARENT: begin
          if (parent_ready) begin
            state <= SCAN;
            scan_start <= 1'b1;
          end
        end
        SCAN: begin
          if (scan_finished) begin
            if (request) begin
              state <= ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end else begin
              state <= IDLE;
              core_busy <= 1'b0;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (~request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            core_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // parent error held with the results; a drop on the same edge counts for the next node
  assign parent_error_clear = (state == SCAN) & scan_finished & request;

  always_ff @(posedge clk) begin
    if (parent_error_clear) begin
      parent_error <= parent_error_pending;
    end
  end

endmodule

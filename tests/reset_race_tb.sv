// Core reset swept across the station's copy of a node's results
`timescale 1ns/1fs

module reset_race_tb;

  // register map
  localparam logic [5:0] STATION = 6'd1;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_COUNT = 8'h02;
  localparam logic [7:0] ADDRESS_LAMBDA = 8'h03;
  localparam logic [7:0] ADDRESS_MIN_HESSIAN = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_RESULTS = 8'h10;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_ACCEPTED = 2'd2;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_READY = 32'h02;
  localparam logic [31:0] STATUS_DONE = 32'h04;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h08;

  // the node: a normal node on build side 0, half of its records on each side
  localparam int RECORDS = 8;
  localparam int BEATS = 256;
  localparam logic [31:0] LAMBDA = 32'h3f80_0000;
  localparam logic [31:0] MIN_HESSIAN = 32'd1;
  localparam logic [31:0] START = 32'h1;

  localparam int RESET_CYCLES = 4;
  localparam real BEFORE_COPY_NS = 30.0;
  localparam real AFTER_COPY_NS = 10.0;
  localparam int POLL_LIMIT = 2000;

  // outcomes, in the order in which a later reset must find them
  localparam int DONE_CLEAR = 0;
  localparam int NEITHER_SPLIT = 1;
  localparam int BOTH_SPLITS = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] rec_tdata = '0;
  logic rec_tvalid = 1'b0;
  logic rec_tlast = 1'b0;
  wire rec_tready;
  wire [255:0] hout_tdata;
  wire [1:0] hout_tuser;
  wire hout_tvalid;
  wire hout_tlast;
  logic hout_tready = 1'b1;
  logic [255:0] hin_tdata = '0;
  logic hin_tvalid = 1'b0;
  logic hin_tlast = 1'b0;
  wire hin_tready;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [47:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  dardanelle_gbt dut (
    .clk(clk),
    .rst_n(rst_n),
    .rec_tdata(rec_tdata),
    .rec_tvalid(rec_tvalid),
    .rec_tlast(rec_tlast),
    .rec_tready(rec_tready),
    .hout_tdata(hout_tdata),
    .hout_tuser(hout_tuser),
    .hout_tvalid(hout_tvalid),
    .hout_tlast(hout_tlast),
    .hout_tready(hout_tready),
    .hin_tdata(hin_tdata),
    .hin_tvalid(hin_tvalid),
    .hin_tlast(hin_tlast),
    .hin_tready(hin_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  bit failed = 1'b0;

  // The caller never resumes, because $finish ends the run only after the current time step.
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
      $finish;
    end
    forever #1000.0;
  endtask

  initial begin
    #400000.0;
    fail("watchdog: the sweep did not finish");
  end

  // clk
  real clk_period = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0)
      fail("no clk period: run with +period_ns=<ns>");
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ring_clk, 10 ns
  // Every trial parks ring_clk low and restarts it a fixed time after a clk edge, so that
  // each trial sees the two clocks in exactly the same phase and only the reset moves.
  bit ring_hold = 1'b0;
  bit ring_parked = 1'b0;
  realtime ring_rise = 0.0;

  initial begin
    #3.3;
    forever begin
      #5.0 ring_clk = 1'b1;
      ring_rise = $realtime;
      #5.0 ring_clk = 1'b0;
      if (ring_hold) begin
        ring_parked = 1'b1;
        wait (!ring_hold);
        ring_parked = 1'b0;
      end
    end
  end

  // node data
  int lanes = 0;
  logic [127:0] record_word[RECORDS];
  logic [255:0] parent_beat[BEATS];
  logic [31:0] expected_totals[4];

  int gradients[RECORDS] = '{-300, 120, 450, -75, 200, -510, 60, 333};
  int hessians[RECORDS] = '{10, 20, 5, 40, 15, 8, 30, 12};

  function automatic int record_bin(input int record, input int feature);
    return (record * 37 + feature * 11 + 5) % 128;
  endfunction

  function automatic bit record_side(input int record);
    return record >= RECORDS / 2;
  endfunction

  task automatic build_node();
    int group;
    int bin;
    int feature;
    logic [31:0] gradient_sum;
    logic [31:0] hessian_sum;

    for (int i = 0; i < 4; i++)
      expected_totals[i] = '0;

    for (int r = 0; r < RECORDS; r++) begin
      record_word[r] = '0;
      for (int f = 0; f < lanes; f++)
        record_word[r][7*f +: 7] = 7'(record_bin(r, f));
      record_word[r][56 +: 16] = 16'(gradients[r]);
      record_word[r][72 +: 16] = 16'(hessians[r]);
      record_word[r][88] = record_side(r);
      if (record_side(r)) begin
        expected_totals[2] += 32'(gradients[r]);
        expected_totals[3] += 32'(hessians[r]);
      end else begin
        expected_totals[0] += 32'(gradients[r]);
        expected_totals[1] += 32'(hessians[r]);
      end
    end

    // parent: every record of the node, bin by bin
    for (int beat = 0; beat < BEATS; beat++) begin
      group = beat / 128;
      bin = beat % 128;
      parent_beat[beat] = '0;
      for (int k = 0; k < 4; k++) begin
        feature = 4 * group + k;
        if (feature < lanes) begin
          gradient_sum = '0;
          hessian_sum = '0;
          for (int r = 0; r < RECORDS; r++)
            if (record_bin(r, feature) == bin) begin
              gradient_sum += 32'(gradients[r]);
              hessian_sum += 32'(hessians[r]);
            end
          parent_beat[beat][64*k +: 32] = gradient_sum;
          parent_beat[beat][64*k+32 +: 32] = hessian_sum;
        end
      end
    end
  endtask

  // DMA, cache and core reset, driven at the falling clk edge
  // Inputs change half a period from the rising edge and are sampled a quarter period
  // later, which is what the next rising edge sees.
  bit core_level = 1'b0;
  bit streams_on = 1'b0;
  int trial_cycle = 0;
  int reset_cycle = -1;
  int record_next = 0;
  int beat_next = 0;
  int hout_beats = 0;
  int hout_last_beat = -1;

  initial begin
    forever begin
      @(negedge clk);
      if (reset_cycle >= 0 && trial_cycle >= reset_cycle && trial_cycle < reset_cycle + RESET_CYCLES)
        rst_n = 1'b0;
      else
        rst_n = core_level;
      trial_cycle++;

      rec_tvalid = streams_on && record_next < RECORDS;
      rec_tdata = rec_tvalid ? record_word[record_next] : '0;
      rec_tlast = rec_tvalid && record_next == RECORDS - 1;
      hin_tvalid = streams_on && beat_next < BEATS;
      hin_tdata = hin_tvalid ? parent_beat[beat_next] : '0;
      hin_tlast = hin_tvalid && beat_next == BEATS - 1;

      #(clk_period / 4.0);
      if (rec_tvalid && rec_tready)
        record_next++;
      if (hin_tvalid && hin_tready)
        beat_next++;
      if (hout_tvalid) begin
        if (hout_tlast)
          hout_last_beat = hout_beats;
        hout_beats++;
      end
    end
  end

  // ring access
  // One word per call, driven just after a falling ring_clk edge and answered one cycle
  // later. The caller is always just past a falling edge, so calls go out back to back.
  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] response,
                             output realtime sampled_at);
    ring_in_valid = 1'b1;
    ring_in_data = {kind, STATION, address, data};
    @(negedge ring_clk);
    sampled_at = ring_rise;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (!ring_out_valid || ring_out_data[47:46] != KIND_ACCEPTED ||
        ring_out_data[45:32] != {STATION, address})
      fail($sformatf("request %h answered with valid %0d word %h", {kind, STATION, address, data},
                     ring_out_valid, ring_out_data));
    if (kind == KIND_WRITE && ring_out_data[31:0] != data)
      fail($sformatf("write %h to address %h echoed as %h", data, address, ring_out_data[31:0]));
    response = ring_out_data[31:0];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    realtime sampled_at;
    ring_access(KIND_READ, address, 32'd0, data, sampled_at);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] echo;
    realtime sampled_at;
    ring_access(KIND_WRITE, address, data, echo, sampled_at);
  endtask

  // both resets
  // Both domains are reset and the clocks realigned: the trial starts at a rising clk edge
  // and ring_clk restarts a quarter clk period later. The DMA and cache streams are offered
  // from the releases on, and rst_n falls again at the falling clk edge reset_at cycles
  // after the trial's start (never with reset_at < 0).
  realtime trial_start = 0.0;

  task automatic reset_both(input int reset_at);
    logic [31:0] status;
    int polls;

    core_level = 1'b0;
    streams_on = 1'b0;
    ring_hold = 1'b1;
    wait (ring_parked);
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);

    @(posedge clk);
    trial_start = $realtime;
    trial_cycle = 0;
    reset_cycle = reset_at;
    record_next = 0;
    beat_next = 0;
    hout_beats = 0;
    hout_last_beat = -1;
    #(clk_period / 4.0);
    ring_hold = 1'b0;

    // the ring drops the words of its first two edges after ring_rst_n rises
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_level = 1'b1;
    streams_on = 1'b1;
    repeat (3) @(negedge ring_clk);

    polls = 0;
    do begin
      ring_read(ADDRESS_STATUS, status);
      if (++polls > POLL_LIMIT)
        fail($sformatf("core never ready after reset (STATUS %h)", status));
    end while (!status[1]);
    if (status != STATUS_READY)
      fail($sformatf("STATUS %h after both resets, expected %h", status, STATUS_READY));
  endtask

  // one trial
  // The trial ends once busy is clear, ready is back and, with a core reset, core_reset is
  // set. copy_at is the rising ring_clk edge at which done was set, from the trial's
  // start, or -1 if no poll saw done.
  task automatic run_trial(input int reset_at, output logic [31:0] status,
                           output logic [31:0] results[8], output real copy_at);
    realtime sampled_at;
    int polls;

    reset_both(reset_at);

    ring_write(ADDRESS_COUNT, RECORDS);
    ring_write(ADDRESS_LAMBDA, LAMBDA);
    ring_write(ADDRESS_MIN_HESSIAN, MIN_HESSIAN);
    ring_write(ADDRESS_CONTROL, START);

    // poll STATUS every ring cycle; each read shows the registers before its own edge
    copy_at = -1.0;
    polls = 0;
    forever begin
      ring_access(KIND_READ, ADDRESS_STATUS, 32'd0, status, sampled_at);
      if (status[2] && copy_at < 0.0)
        copy_at = sampled_at - 10.0 - trial_start;
      if (!status[0] && status[1] && (reset_at < 0 || status[3]))
        break;
      if (++polls > POLL_LIMIT)
        fail($sformatf("trial with reset at cycle %0d never settled (STATUS %h)", reset_at, status));
    end

    for (int i = 0; i < 8; i++)
      ring_read(ADDRESS_RESULTS + 8'(i), results[i]);
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      DONE_CLEAR: return "done clear";
      NEITHER_SPLIT: return "neither split";
      default: return "both splits";
    endcase
  endfunction

  // run
  initial begin
    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] reference[8];
    logic [31:0] results[8];
    real copy_at;
    real reference_copy;
    real offset_ns;
    int copy_cycle;
    int first_cycle;
    int last_cycle;
    int outcome;
    int previous;
    int seen[3];
    bit splits_kept;
    bit splits_clear;

    wait (clk_period > 0.0);

    // LANES from ID
    reset_both(-1);
    ring_read(ADDRESS_ID, id);
    if (id[31:16] != 16'h4742 || id[7:0] < 8'd6 || id[7:0] > 8'd8)
      fail($sformatf("ID reads %h", id));
    lanes = int'(id[7:0]);
    build_node();

    // reference run, no core reset
    run_trial(-1, status, reference, reference_copy);
    if (status != (STATUS_READY | STATUS_DONE))
      fail($sformatf("reference: STATUS %h, expected %h", status, STATUS_READY | STATUS_DONE));
    if (record_next != RECORDS || beat_next != BEATS)
      fail($sformatf("reference: %0d records and %0d parent beats taken", record_next, beat_next));
    if (hout_beats != 2 * BEATS || hout_last_beat != 2 * BEATS - 1)
      fail($sformatf("reference: %0d hout beats, hout_tlast on beat %0d", hout_beats, hout_last_beat));
    if (!reference[0][31] || !reference[2][31])
      fail($sformatf("reference: CHILD_SPLIT %h and SIBLING_SPLIT %h, both must be found",
                     reference[0], reference[2]));
    for (int i = 0; i < 4; i++)
      if (reference[4 + i] != expected_totals[i])
        fail($sformatf("reference: total register %h reads %h, expected %h", ADDRESS_RESULTS + 8'(4 + i),
                       reference[4 + i], expected_totals[i]));
    if (reference_copy < 0.0)
      fail("reference: done never seen while polling");
    $display("reference: LANES %0d, results copied at %0.3f ns, CHILD_SPLIT %h SIBLING_SPLIT %h",
             lanes, reference_copy, reference[0], reference[2]);

    // sweep
    copy_cycle = int'($floor(reference_copy / clk_period));
    first_cycle = copy_cycle - int'($ceil(BEFORE_COPY_NS / clk_period));
    last_cycle = copy_cycle + int'($ceil(AFTER_COPY_NS / clk_period));
    previous = DONE_CLEAR;
    seen = '{0, 0, 0};
    $display("reset cycle  from copy (ns)  outcome");

    for (int cycle = first_cycle; cycle <= last_cycle; cycle++) begin
      run_trial(cycle, status, results, copy_at);
      offset_ns = (cycle + 0.5) * clk_period - reference_copy;

      if ((status & ~STATUS_DONE) != (STATUS_READY | STATUS_CORE_RESET))
        fail($sformatf("reset %0.3f ns from the copy: STATUS %h", offset_ns, status));

      if (!status[2]) begin
        for (int i = 0; i < 8; i++)
          if (results[i] != 32'd0)
            fail($sformatf("reset %0.3f ns from the copy: result register %h reads %h with done clear",
                           offset_ns, ADDRESS_RESULTS + 8'(i), results[i]));
        outcome = DONE_CLEAR;
      end else begin
        for (int i = 4; i < 8; i++)
          if (results[i] != reference[i])
            fail($sformatf("reset %0.3f ns from the copy: total register %h reads %h, expected %h",
                           offset_ns, ADDRESS_RESULTS + 8'(i), results[i], reference[i]));
        splits_kept = 1'b1;
        splits_clear = 1'b1;
        for (int i = 0; i < 4; i++) begin
          splits_kept &= results[i] == reference[i];
          splits_clear &= results[i] == 32'd0;
        end
        if (splits_kept)
          outcome = BOTH_SPLITS;
        else if (splits_clear)
          outcome = NEITHER_SPLIT;
        else
          fail($sformatf("reset %0.3f ns from the copy: splits %h %h %h %h are neither the node's nor clear",
                         offset_ns, results[0], results[1], results[2], results[3]));
      end

      $display("%11d  %14.3f  %s", cycle, offset_ns, outcome_name(outcome));
      if (outcome < previous)
        fail($sformatf("%s after %s for an earlier reset", outcome_name(outcome), outcome_name(previous)));
      previous = outcome;
      seen[outcome]++;
    end

    $display("outcomes over %0d resets: %0d done clear, %0d neither split, %0d both splits",
             last_cycle - first_cycle + 1, seen[DONE_CLEAR], seen[NEITHER_SPLIT], seen[BOTH_SPLITS]);
    if (seen[DONE_CLEAR] == 0)
      fail("done clear never seen: no reset came before the acknowledge");
    if (seen[NEITHER_SPLIT] == 0)
      fail("neither split never seen: a reset while the acknowledge crosses must clear both splits");
    if (seen[BOTH_SPLITS] == 0)
      fail("both splits never seen: no reset came after the copy");

    $display("BENCH PASS");
    $finish;
  end

endmodule

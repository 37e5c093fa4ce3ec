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
  localparam int RESULTS = 8;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_ACCEPTED = 2'd2;

  localparam logic [31:0] STATUS_READY = 32'h02;
  localparam logic [31:0] STATUS_DONE = 32'h04;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h08;
  localparam logic [31:0] STATUS_RECORD_ERROR = 32'h10;
  localparam logic [31:0] STATUS_PARENT_ERROR = 32'h20;
  localparam logic [31:0] STATUS_RESULTS = STATUS_DONE | STATUS_RECORD_ERROR | STATUS_PARENT_ERROR;

  // the node: a normal node, half of its records on each side
  // The records carry no rec_tlast and a short parent goes ahead of the real one, so that
  // both error bits are set in the node's own results and a cleared copy shows in them too.
  localparam int RECORDS = 8;
  localparam int BEATS = 256;
  localparam int SHORT_BEATS = 16;
  localparam logic [31:0] LAMBDA = 32'h3f80_0000;
  localparam logic [31:0] MIN_HESSIAN = 32'd1;
  localparam logic [31:0] START = 32'h1;

  // sweep
  localparam int RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 20;
  localparam real RING_PERIOD = 10.0;
  localparam real BEFORE_COPY_NS = 40.0;
  localparam real AFTER_COPY_NS = 20.0;
  localparam int POLL_LIMIT = 2000;

  // outcomes at the first STATUS read with busy clear
  localparam int DONE_CLEAR = 0;
  localparam int OWN_RESULTS = 1;
  localparam int FAULT = 2;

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
    #600000.0;
    fail("watchdog: the sweep did not finish");
  end

  // clk
  real clk_period = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0)
      fail("no clk period: run with +period_ns=<ns>");
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ring_clk
  // Every trial parks ring_clk low and restarts it a fixed time after a clk edge, so that
  // each trial sees the two clocks in exactly the same phase and only the reset moves.
  bit ring_hold = 1'b0;
  bit ring_parked = 1'b0;
  realtime ring_rise = 0.0;

  initial begin
    #3.3;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      ring_rise = $realtime;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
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
  // later, which is what the next rising edge sees. Both streams are flushed when rst_n
  // falls and offered again from their start only for the node run after the reset.
  bit core_level = 1'b0;
  bit streams_on = 1'b0;
  int trial_cycle = 0;
  int reset_cycle = -1;
  real reset_at_ns = -1.0;
  int record_next = 0;
  int beat_next = 0;
  int hout_beats = 0;
  int hout_last_beat = -1;
  real hout_last_ns = -1.0;
  realtime trial_start = 0.0;

  initial begin
    forever begin
      @(negedge clk);
      if (reset_cycle >= 0 && trial_cycle >= reset_cycle && trial_cycle < reset_cycle + CORE_RESET_CYCLES) begin
        if (trial_cycle == reset_cycle) begin
          reset_at_ns = $realtime - trial_start;
          streams_on = 1'b0;
        end
        rst_n = 1'b0;
      end else begin
        rst_n = core_level;
      end
      trial_cycle++;

      rec_tvalid = streams_on && record_next < RECORDS;
      rec_tdata = rec_tvalid ? record_word[record_next] : '0;
      rec_tlast = 1'b0;
      hin_tvalid = streams_on && beat_next < SHORT_BEATS + BEATS;
      if (!hin_tvalid)
        hin_tdata = '0;
      else if (beat_next < SHORT_BEATS)
        hin_tdata = {8{32'(beat_next)}};
      else
        hin_tdata = parent_beat[beat_next - SHORT_BEATS];
      hin_tlast = hin_tvalid && (beat_next == SHORT_BEATS - 1 || beat_next == SHORT_BEATS + BEATS - 1);

      #(clk_period / 4.0);
      if (rec_tvalid && rec_tready)
        record_next++;
      if (hin_tvalid && hin_tready)
        beat_next++;
      if (hout_tvalid) begin
        if (hout_tlast) begin
          hout_last_beat = hout_beats;
          hout_last_ns = $realtime + clk_period / 4.0 - trial_start;
        end
        hout_beats++;
      end
    end
  end

  task automatic offer_streams();
    record_next = 0;
    beat_next = 0;
    hout_beats = 0;
    hout_last_beat = -1;
    hout_last_ns = -1.0;
    streams_on = 1'b1;
  endtask

  task automatic check_streams(input string run);
    if (record_next != RECORDS || beat_next != SHORT_BEATS + BEATS)
      fail($sformatf("%s: %0d records and %0d parent beats taken", run, record_next, beat_next));
    if (hout_beats != 2 * BEATS || hout_last_beat != 2 * BEATS - 1)
      fail($sformatf("%s: %0d hout beats, hout_tlast on beat %0d", run, hout_beats, hout_last_beat));
  endtask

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
  // and ring_clk restarts a quarter clk period later. The streams are offered from the
  // releases on, and rst_n falls again at the falling clk edge reset_at cycles after the
  // trial's start (never with reset_at < 0).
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
    reset_at_ns = -1.0;
    #(clk_period / 4.0);
    ring_hold = 1'b0;

    // the ring drops the words of its first two edges after ring_rst_n rises
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_level = 1'b1;
    offer_streams();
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

  // one node
  // idle_status is the first STATUS read with busy clear and idle_read_ns the edge that
  // sampled it. copy_ns is the rising ring_clk edge at which done was set, or -1 if no poll
  // saw done. Both are from the trial's start. The results are read straight after.
  logic [31:0] idle_status;
  real idle_read_ns = -1.0;
  real copy_ns = -1.0;
  logic [31:0] results[RESULTS];

  task automatic run_node(input bit side);
    logic [31:0] status;
    logic [31:0] value;
    realtime sampled_at;
    int polls;

    ring_write(ADDRESS_COUNT, RECORDS);
    ring_write(ADDRESS_LAMBDA, LAMBDA);
    ring_write(ADDRESS_MIN_HESSIAN, MIN_HESSIAN);
    ring_write(ADDRESS_CONTROL, START | {30'd0, side, 1'b0});

    // poll STATUS every ring cycle; each read shows the registers before its own edge
    copy_ns = -1.0;
    polls = 0;
    do begin
      ring_access(KIND_READ, ADDRESS_STATUS, 32'd0, status, sampled_at);
      if (status[2] && copy_ns < 0.0)
        copy_ns = sampled_at - RING_PERIOD - trial_start;
      if (++polls > POLL_LIMIT)
        fail($sformatf("node never finished (STATUS %h)", status));
    end while (status[0]);
    idle_status = status;
    idle_read_ns = sampled_at - trial_start;

    // Each word goes through a local, because Icarus 13 crashes on an array element
    // passed as the output argument of an automatic task.
    for (int i = 0; i < RESULTS; i++) begin
      ring_read(ADDRESS_RESULTS + 8'(i), value);
      results[i] = value;
    end
  endtask

  // node's own results, from a reference run on each build side
  logic [31:0] reference_status[2];
  logic [31:0] reference[2][RESULTS];
  real reference_copy_ns = -1.0;

  // how the status bits and result registers differ from the reference, or "" if they don't
  function automatic string results_mismatch(input bit side);
    string text;
    int differing;
    int first;

    text = "";
    if ((idle_status & STATUS_RESULTS) != (reference_status[side] & STATUS_RESULTS))
      text = $sformatf("STATUS %h (own %h), ", idle_status, reference_status[side]);
    differing = 0;
    first = -1;
    for (int i = 0; i < RESULTS; i++)
      if (results[i] != reference[side][i]) begin
        if (first < 0)
          first = i;
        differing++;
      end
    if (first >= 0)
      text = {text, $sformatf("%0d of %0d result registers differ, first %h reads %h (own %h)", differing,
                              RESULTS, ADDRESS_RESULTS + 8'(first), results[first], reference[side][first])};
    else if (text != "")
      text = {text, "result registers are own"};
    return text;
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      DONE_CLEAR: return "done clear";
      OWN_RESULTS: return "own results";
      default: return "fault";
    endcase
  endfunction

  // run
  initial begin
    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] value;
    string fault_reason;
    string first_fault;
    real offset_ns;
    real sweep_from_ns;
    int copy_cycle;
    int first_cycle;
    int last_cycle;
    int outcome;
    int previous;
    int seen[3];
    int polls;

    wait (clk_period > 0.0);

    // LANES from ID
    reset_both(-1);
    ring_read(ADDRESS_ID, id);
    if (id[31:16] != 16'h4742 || id[7:0] < 8'd6 || id[7:0] > 8'd8)
      fail($sformatf("ID reads %h", id));
    lanes = int'(id[7:0]);
    build_node();

    // reference runs, no core reset
    // The node after each swept reset runs on build side 1, so its results differ from
    // the copy in every register and a stale copy cannot pass for them.
    for (int side = 0; side < 2; side++) begin
      reset_both(-1);
      run_node(side);
      if (idle_status != (STATUS_READY | STATUS_RESULTS))
        fail($sformatf("reference on side %0d: STATUS %h, expected %h", side, idle_status,
                       STATUS_READY | STATUS_RESULTS));
      check_streams($sformatf("reference on side %0d", side));
      if (!results[0][31] || !results[2][31] || results[1] == 32'd0 || results[3] == 32'd0)
        fail($sformatf("reference on side %0d: splits %h %h %h %h, both must be found with a nonzero gain",
                       side, results[0], results[1], results[2], results[3]));
      for (int i = 0; i < 4; i++)
        if (results[4 + i] != expected_totals[(i + 2 * side) % 4] || results[4 + i] == 32'd0)
          fail($sformatf("reference on side %0d: total register %h reads %h, expected %h (nonzero)", side,
                         ADDRESS_RESULTS + 8'(4 + i), results[4 + i], expected_totals[(i + 2 * side) % 4]));
      if (copy_ns < 0.0 || hout_last_ns < 0.0)
        fail($sformatf("reference on side %0d: the copy or the last hout beat was not seen", side));
      reference_status[side] = idle_status;
      for (int i = 0; i < RESULTS; i++)
        reference[side][i] = results[i];
      if (side == 0)
        reference_copy_ns = copy_ns;
      $display("reference on side %0d: LANES %0d, last hout beat at %0.3f ns, results copied at %0.3f ns (%0d clk later), CHILD_SPLIT %h SIBLING_SPLIT %h",
               side, lanes, hout_last_ns, copy_ns, int'((copy_ns - hout_last_ns) / clk_period), results[0], results[2]);
    end
    for (int i = 0; i < RESULTS; i++)
      if (reference[0][i] == reference[1][i])
        fail($sformatf("register %h reads %h on both build sides", ADDRESS_RESULTS + 8'(i), reference[0][i]));

    // sweep
    // Each trial pulls rst_n low one clk period later than the last, so the reset also
    // steps against the ring_clk phase.
    copy_cycle = int'($floor(reference_copy_ns / clk_period));
    first_cycle = copy_cycle - int'($ceil(BEFORE_COPY_NS / clk_period));
    last_cycle = copy_cycle + int'($ceil(AFTER_COPY_NS / clk_period));
    previous = DONE_CLEAR;
    seen[DONE_CLEAR] = 0;
    seen[OWN_RESULTS] = 0;
    seen[FAULT] = 0;
    first_fault = "";
    $display("reset cycle  from copy (ns)  first idle STATUS  outcome");

    for (int cycle = first_cycle; cycle <= last_cycle; cycle++) begin
      reset_both(cycle);
      run_node(1'b0);
      offset_ns = reset_at_ns - reference_copy_ns;
      if (cycle == first_cycle)
        sweep_from_ns = offset_ns;
      if (reset_at_ns < 0.0 || reset_at_ns >= idle_read_ns)
        fail($sformatf("reset at cycle %0d came after the first STATUS read with busy clear", cycle));

      // judge the first read with busy clear
      // With done clear the station still holds the zeros of the ring reset. With done set
      // the copy must be the node's own even if core_reset already shows, because the core
      // keeps its results through the reset.
      if (!idle_status[2]) begin
        outcome = DONE_CLEAR;
        fault_reason = "";
        if ((idle_status & STATUS_RESULTS) != 32'd0)
          fault_reason = $sformatf("STATUS %h with done clear", idle_status);
        for (int i = 0; i < RESULTS; i++)
          if (results[i] != 32'd0 && fault_reason == "")
            fault_reason = $sformatf("register %h reads %h with done clear", ADDRESS_RESULTS + 8'(i), results[i]);
      end else begin
        outcome = OWN_RESULTS;
        fault_reason = results_mismatch(1'b0);
      end
      if (fault_reason != "") begin
        outcome = FAULT;
        if (first_fault == "")
          first_fault = $sformatf("reset %0.3f ns from the copy: %s", offset_ns, fault_reason);
      end
      $display("%11d  %14.3f  %17s  %s", cycle, offset_ns, $sformatf("%h", idle_status), outcome_name(outcome));

      // a node with done set must also have sent its whole hout stream
      if (idle_status[2])
        check_streams($sformatf("reset %0.3f ns from the copy, done set", offset_ns));

      // a later reset cannot undo a copy that an earlier one let through
      if (outcome == DONE_CLEAR && previous != DONE_CLEAR)
        fail($sformatf("done clear at %0.3f ns from the copy, after a copy for an earlier reset", offset_ns));
      previous = outcome;
      seen[outcome]++;

      // core_reset must show, with busy clear and the results kept
      status = idle_status;
      polls = 0;
      while (!status[3] || !status[1]) begin
        ring_read(ADDRESS_STATUS, status);
        if (status[0])
          fail($sformatf("reset %0.3f ns from the copy: STATUS %h, busy again after the node", offset_ns, status));
        if (++polls > POLL_LIMIT)
          fail($sformatf("reset %0.3f ns from the copy: core_reset and ready never set (STATUS %h)",
                         offset_ns, status));
      end
      if (status != (STATUS_READY | STATUS_CORE_RESET | (idle_status & STATUS_RESULTS)))
        fail($sformatf("reset %0.3f ns from the copy: STATUS %h after %h", offset_ns, status, idle_status));
      for (int i = 0; i < RESULTS; i++) begin
        ring_read(ADDRESS_RESULTS + 8'(i), value);
        if (value != results[i])
          fail($sformatf("reset %0.3f ns from the copy: register %h changed from %h to %h",
                         offset_ns, ADDRESS_RESULTS + 8'(i), results[i], value));
      end

      // clear core_reset and run the node again, on build side 1
      ring_write(ADDRESS_STATUS, STATUS_CORE_RESET);
      ring_read(ADDRESS_STATUS, status);
      if (status != (STATUS_READY | (idle_status & STATUS_RESULTS)))
        fail($sformatf("reset %0.3f ns from the copy: STATUS %h after core_reset was cleared", offset_ns, status));
      offer_streams();
      run_node(1'b1);
      if (idle_status != (STATUS_READY | STATUS_RESULTS))
        fail($sformatf("reset %0.3f ns from the copy: the next node ends with STATUS %h", offset_ns, idle_status));
      check_streams($sformatf("next node after the reset at %0.3f ns", offset_ns));
      fault_reason = results_mismatch(1'b1);
      if (fault_reason != "")
        fail($sformatf("next node after the reset at %0.3f ns: %s", offset_ns, fault_reason));
    end

    $display("outcomes over %0d resets from %0.3f to %0.3f ns of the copy: %0d done clear, %0d own results copied, %0d faults",
             last_cycle - first_cycle + 1, sweep_from_ns, offset_ns, seen[DONE_CLEAR], seen[OWN_RESULTS], seen[FAULT]);
    if (seen[FAULT] != 0)
      fail($sformatf("%0d of %0d resets failed at the first STATUS read with busy clear, first %s", seen[FAULT],
                     last_cycle - first_cycle + 1, first_fault));
    if (seen[DONE_CLEAR] == 0)
      fail("done clear never seen: no reset came before the acknowledge");
    if (seen[OWN_RESULTS] == 0)
      fail("own results never seen: no reset came after the copy");

    $display("BENCH PASS");
    $finish;
  end

endmodule

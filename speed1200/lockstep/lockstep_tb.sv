// Lockstep of the 1.1 RTL (modules renamed v11_*) and the speed grade's RTL on one random stimulus

module lockstep_tb;

  localparam int LANES = 6;

  localparam logic [7:0] CONTROL_ADDRESS = 8'h01;
  localparam logic [7:0] COUNT_ADDRESS = 8'h02;
  localparam logic [7:0] LAMBDA_ADDRESS = 8'h03;
  localparam logic [7:0] MIN_HESSIAN_ADDRESS = 8'h04;
  localparam logic [7:0] CHILD_SKIP_ADDRESS = 8'h05;
  localparam logic [7:0] SIBLING_SKIP_ADDRESS = 8'h06;
  localparam logic [7:0] STATUS_ADDRESS = 8'h08;

  // clocks: the ring period is not a multiple of the core's, so the crossings slide
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #417 clk = ~clk;
  always #1849 ring_clk = ~ring_clk;

  // shared inputs
  logic         rst_n = 1'b0;
  logic [127:0] rec_tdata = '0;
  logic         rec_tvalid = 1'b0;
  logic         rec_tlast = 1'b0;
  logic         hout_tready = 1'b0;
  logic [255:0] hin_tdata = '0;
  logic         hin_tvalid = 1'b0;
  logic         hin_tlast = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;

  // outputs of each design
  typedef struct packed {
    logic         rec_tready;
    logic [255:0] hout_tdata;
    logic [1:0]   hout_tuser;
    logic         hout_tvalid;
    logic         hout_tlast;
    logic         hin_tready;
    logic [47:0]  ring_out_data;
    logic         ring_out_valid;
    logic [8:0]   scan_out;
  } pins_t;

  pins_t reference_pins;
  pins_t design_pins;

  v11_dardanelle_gbt #(
    .LANES(LANES)
  ) reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_tdata     (rec_tdata),
    .rec_tvalid    (rec_tvalid),
    .rec_tlast     (rec_tlast),
    .rec_tready    (reference_pins.rec_tready),
    .hout_tdata    (reference_pins.hout_tdata),
    .hout_tuser    (reference_pins.hout_tuser),
    .hout_tvalid   (reference_pins.hout_tvalid),
    .hout_tlast    (reference_pins.hout_tlast),
    .hout_tready   (hout_tready),
    .hin_tdata     (hin_tdata),
    .hin_tvalid    (hin_tvalid),
    .hin_tlast     (hin_tlast),
    .hin_tready    (reference_pins.hin_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (reference_pins.ring_out_data),
    .ring_out_valid(reference_pins.ring_out_valid),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (reference_pins.scan_out)
  );

  dardanelle_gbt #(
    .LANES(LANES)
  ) candidate (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_tdata     (rec_tdata),
    .rec_tvalid    (rec_tvalid),
    .rec_tlast     (rec_tlast),
    .rec_tready    (design_pins.rec_tready),
    .hout_tdata    (design_pins.hout_tdata),
    .hout_tuser    (design_pins.hout_tuser),
    .hout_tvalid   (design_pins.hout_tvalid),
    .hout_tlast    (design_pins.hout_tlast),
    .hout_tready   (hout_tready),
    .hin_tdata     (hin_tdata),
    .hin_tvalid    (hin_tvalid),
    .hin_tlast     (hin_tlast),
    .hin_tready    (design_pins.hin_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (design_pins.ring_out_data),
    .ring_out_valid(design_pins.ring_out_valid),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (design_pins.scan_out)
  );

  // random source: xorshift64, seeded from +seed
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] step(input logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [31:0] draw();
    state = step(state);
    return state[63:32];
  endfunction

  // true with a chance of numerator in 1024
  function automatic logic chance(input int numerator);
    return int'(draw() & 32'h3ff) < numerator;
  endfunction

  // run length and phases
  longint cycles = 400000;
  longint cycle = 0;
  int     hout_rate = 1024;
  int     rec_rate = 1024;
  int     hin_rate = 1024;
  int     reset_hold = 0;

  // stimulus bookkeeping, read from the reference's pins
  int     programmed_count = 0;
  int     records_taken = 0;
  int     beats_taken = 0;
  int     parent_length = 256;

  // coverage counts
  longint scans = 0;
  longint root_scans = 0;
  longint parent_reads = 0;
  longint lane_reads = 0;
  longint hout_beats = 0;
  longint hout_stalls = 0;
  longint read_stalled_by_hout = 0;
  longint core_resets = 0;
  longint scan_resets = 0;
  longint writes_held = 0;
  longint slot_releases = 0;
  longint ring_resets = 0;
  longint mismatches = 0;

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      state = state ^ {32'd0, seed} ^ ({32'd0, seed} << 29);
    end
    void'($value$plusargs("cycles=%d", cycles));
    repeat (4) begin
      void'(draw());
    end
  end

  // core side: records, parents, hout ready and core resets, changed on the falling edge
  always @(negedge clk) begin
    cycle <= cycle + 1;

    if (cycle % 3000 == 0) begin
      case (draw() % 5)
        0: hout_rate = 1024;
        1: hout_rate = 512;
        2: hout_rate = 100;
        3: hout_rate = 900;
        default: hout_rate = 1000;
      endcase
      rec_rate = (draw() % 2 == 0) ? 1024 : 600;
      hin_rate = (draw() % 2 == 0) ? 1024 : 300;
    end

    // core reset now and then, mid-traffic
    if (cycle < 8) begin
      rst_n = 1'b0;
    end else if (reset_hold > 0) begin
      reset_hold = reset_hold - 1;
      rst_n = (reset_hold == 0);
    end else if (chance(1) && (draw() % 64 == 0)) begin
      rst_n = 1'b0;
      reset_hold = 1 + int'(draw() % 12);
      core_resets = core_resets + 1;
      scan_resets = scan_resets + longint'(reference.scanner.scanning);
    end else begin
      rst_n = 1'b1;
    end

    rec_tvalid = chance(rec_rate);
    rec_tdata = {draw(), draw(), draw(), draw()};
    rec_tlast = (records_taken + 1 == programmed_count) ? !chance(8) : chance(2);

    if (!rst_n) begin
      beats_taken = 0;
    end
    hin_tvalid = chance(hin_rate);
    hin_tdata = {draw(), draw(), draw(), draw(), draw(), draw(), draw(), draw()};
    hin_tlast = (beats_taken + 1 == parent_length);

    hout_tready = chance(hout_rate);
  end

  // transfers as the reference takes them, sampled before the edge updates its flops
  always @(posedge clk) begin
    if (rec_tvalid && reference_pins.rec_tready) begin
      records_taken = records_taken + 1;
    end
    if (reference.node_start) begin
      records_taken = 0;
    end
    if (hin_tvalid && reference_pins.hin_tready) begin
      beats_taken = hin_tlast ? 0 : beats_taken + 1;
      if (hin_tlast) begin
        parent_length = chance(20) ? 1 + int'(draw() % 300) : 256;
      end
    end
  end

  // ring side: configuration, starts, reads and ring resets
  int ring_reset_hold = 0;
  longint ring_cycle = 0;

  always @(negedge ring_clk) begin
    logic [7:0]  address;
    logic [31:0] data;
    logic [1:0]  kind;
    ring_cycle <= ring_cycle + 1;

    if (ring_cycle < 4) begin
      ring_rst_n = 1'b0;
    end else if (ring_reset_hold > 0) begin
      ring_reset_hold = ring_reset_hold - 1;
      ring_rst_n = (ring_reset_hold == 0);
    end else if (chance(1) && (draw() % 32 == 0)) begin
      ring_rst_n = 1'b0;
      ring_reset_hold = 1 + int'(draw() % 4);
      ring_resets = ring_resets + 1;
    end else begin
      ring_rst_n = 1'b1;
    end

    kind = 2'b01;
    data = draw();
    case (draw() % 16)
      0, 1: begin
        address = COUNT_ADDRESS;
        data = chance(100) ? 32'd0 : data % 400;
      end
      2: begin
        address = LAMBDA_ADDRESS;
        data = chance(300) ? 32'd0 : {1'b0, 8'(103 + data % 48), data[22:0]};
      end
      3: begin
        address = MIN_HESSIAN_ADDRESS;
        data = data % 5000;
      end
      4: begin
        address = CHILD_SKIP_ADDRESS;
        data = chance(700) ? 32'd0 : data;
      end
      5: begin
        address = SIBLING_SKIP_ADDRESS;
        data = chance(700) ? 32'd0 : data;
      end
      6, 7, 8, 9: begin
        address = CONTROL_ADDRESS;
        data = {29'd0, chance(300), data[1], 1'b1};
      end
      10: begin
        address = STATUS_ADDRESS;
        data = 32'h8;
      end
      default: begin
        kind = 2'b00;
        address = 8'(draw() % 24);
      end
    endcase
    ring_in_valid = chance(600);
    ring_in_data = {kind, 6'd1, address, data};
    if (ring_in_valid && kind == 2'b01 && address == COUNT_ADDRESS) begin
      programmed_count = int'(data);
    end
  end

  // compare every pin of both designs on every edge of either clock, and the scan reads and
  // bank ports inside them on every core edge
  task automatic compare_pins(input string clock_name);
    if (reference_pins !== design_pins) begin
      mismatches = mismatches + 1;
      $display("lockstep: MISMATCH at %0t ps (%s edge, core cycle %0d): pins differ", $time, clock_name, cycle);
      $display("  rec_tready %b %b  hout_tvalid %b %b  hout_tlast %b %b  hout_tuser %b %b  hin_tready %b %b  ring_out_valid %b %b",
               reference_pins.rec_tready, design_pins.rec_tready, reference_pins.hout_tvalid, design_pins.hout_tvalid,
               reference_pins.hout_tlast, design_pins.hout_tlast, reference_pins.hout_tuser, design_pins.hout_tuser,
               reference_pins.hin_tready, design_pins.hin_tready, reference_pins.ring_out_valid, design_pins.ring_out_valid);
      $display("  hout_tdata equal %b  ring_out_data %h %h", reference_pins.hout_tdata === design_pins.hout_tdata,
               reference_pins.ring_out_data, design_pins.ring_out_data);
    end
  endtask

  logic [1:0] reference_enable;
  logic [1:0] design_enable;
  logic [1:0] reference_write;
  logic [1:0] design_write;
  logic [7:0] reference_address [2];
  logic [7:0] design_address [2];

  assign reference_enable = {reference.parent_store.banks[1].ram.enable, reference.parent_store.banks[0].ram.enable};
  assign design_enable = {candidate.parent_store.banks[1].ram.enable, candidate.parent_store.banks[0].ram.enable};
  assign reference_write = {reference.parent_store.banks[1].ram.write_enable, reference.parent_store.banks[0].ram.write_enable};
  assign design_write = {candidate.parent_store.banks[1].ram.write_enable, candidate.parent_store.banks[0].ram.write_enable};
  assign reference_address[0] = reference.parent_store.banks[0].ram.address;
  assign reference_address[1] = reference.parent_store.banks[1].ram.address;
  assign design_address[0] = candidate.parent_store.banks[0].ram.address;
  assign design_address[1] = candidate.parent_store.banks[1].ram.address;

  logic [LANES-1:0] reference_lane_read;
  logic [LANES-1:0] design_lane_read;
  logic [6:0]       reference_lane_address [LANES];
  logic [6:0]       design_lane_address [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_ports
    assign reference_lane_read[lane] = reference.lanes[lane].lane_unit.bank_read;
    assign design_lane_read[lane] = candidate.lanes[lane].lane_unit.bank_read;
    assign reference_lane_address[lane] = reference.lanes[lane].lane_unit.bank_read_bin;
    assign design_lane_address[lane] = candidate.lanes[lane].lane_unit.bank_read_bin;
  end

  task automatic compare_inside();
    logic differ;
    differ = (reference.read_issue !== candidate.read_issue)
           | (reference.parent_pop !== candidate.parent_pop)
           | (reference_enable !== design_enable)
           | (reference_write !== design_write)
           | (reference_lane_read !== design_lane_read);
    for (int bank = 0; bank < 2; bank++) begin
      differ = differ | reference_enable[bank] & (reference_address[bank] !== design_address[bank]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      differ = differ | reference_lane_read[lane] & (reference_lane_address[lane] !== design_lane_address[lane]);
    end
    if (differ) begin
      mismatches = mismatches + 1;
      $display("lockstep: MISMATCH at %0t ps (core cycle %0d): scan reads or bank ports differ", $time, cycle);
      $display("  read_issue %b %b  parent_pop %b %b  bank enable %b %b  bank write %b %b  lane read %b %b",
               reference.read_issue, candidate.read_issue, reference.parent_pop, candidate.parent_pop,
               reference_enable, design_enable, reference_write, design_write, reference_lane_read, design_lane_read);
    end
  endtask

  always @(negedge clk) begin
    if (cycle > 4) begin
      compare_pins("core");
      compare_inside();
    end
    if (reference.scanner.scan_start) begin
      scans = scans + 1;
      root_scans = root_scans + longint'(reference.root);
    end
    parent_reads = parent_reads + longint'(reference.parent_read);
    lane_reads = lane_reads + longint'(reference.read_issue);
    hout_beats = hout_beats + longint'(reference_pins.hout_tvalid & hout_tready);
    hout_stalls = hout_stalls + longint'(reference_pins.hout_tvalid & ~hout_tready);
    writes_held = writes_held + longint'(reference.parent_valid & ~reference.parent_pop);
    slot_releases = slot_releases + longint'(reference.parent_store.release_slot);
    read_stalled_by_hout = read_stalled_by_hout
                         + longint'(reference.scanner.scanning & reference.scanner.bin_valid & ~reference.beat_ready);
    if (mismatches >= 5) begin
      $fatal(1, "lockstep: FAIL after %0d core cycles, %0d mismatches", cycle, mismatches);
    end
    if (cycle >= cycles) begin
      $display("lockstep: %0d core cycles, %0d scans (%0d root), %0d scan reads, %0d parent reads, %0d hout beats, %0d hout stall cycles, %0d window cycles with beat_ready low, %0d hin beats held by a scan read, %0d slot releases, %0d core resets (%0d in a scan), %0d ring resets",
               cycle, scans, root_scans, lane_reads, parent_reads, hout_beats, hout_stalls, read_stalled_by_hout,
               writes_held, slot_releases, core_resets, scan_resets, ring_resets);
      if (mismatches != 0) begin
        $fatal(1, "lockstep: FAIL, %0d mismatches", mismatches);
      end

      // a run that never reached the cases below has shown nothing
      if (scans - root_scans < 4 || root_scans < 2 || parent_reads < 1000 || hout_stalls < 100 || writes_held < 10
          || slot_releases < 2 || core_resets < 1) begin
        $fatal(1, "lockstep: FAIL, the run did not cover root and other scans, parent reads, hout stalls, held hin beats, slot releases and a core reset");
      end
      $display("lockstep: PASS");
      $finish;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle > 2) begin
      compare_pins("ring");
    end
  end

endmodule

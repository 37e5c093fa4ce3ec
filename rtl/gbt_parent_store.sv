// Parent store: two banks (feature groups 0 and 1), each with two node slots of 128 bins.
// Slots fill and are scanned in order, and their state is tracked at the hin pins, so a
// beat's destination is fixed as it is accepted and travels with it through the skid
// buffer as a tag. A slot can be scanned once its last beat is in the bank. Scan reads win
// over hin writes in a bank, and the beat then waits in the skid buffer.
module gbt_parent_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         accept_enable,

  // hin pins, as the port sees them
  input  logic         hin_tvalid,
  input  logic         hin_tlast,
  input  logic         hin_tready,
  output logic         hin_open,
  output logic [10:0]  hin_tag,

  // beats from the skid buffer
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [10:0]  beat_tag,
  output logic         beat_pop,

  // scan reads
  input  logic         scan_read,
  input  logic         scan_group,
  input  logic [6:0]   scan_bin,
  output logic [255:0] read_data,
  output logic         parent_ready,

  output logic         parent_error,
  input  logic         parent_error_clear
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  // slot state on the hin side
  logic [1:0][1:0] slot_state;
  logic [1:0][1:0] next_slot_state;
  logic       write_slot;
  logic       next_write_slot;
  logic       scan_slot;
  logic       next_scan_slot;
  logic [7:0] beat_index;
  logic [7:0] next_beat_index;
  logic       discard;
  logic       next_discard;
  logic [1:0] written;

  logic       accept;
  logic       filling;
  logic [7:0] index;
  logic       index_last;
  logic       good_last;
  logic       early_last;
  logic       overrun;
  logic       drop;
  logic       release_slot;

  assign accept = hin_tvalid & hin_tready;
  assign filling = (slot_state[write_slot] == FILLING);
  assign index = filling ? beat_index : 8'd0;
  assign index_last = (index == 8'd255);
  assign good_last = ~discard & hin_tlast & index_last;
  assign early_last = ~discard & hin_tlast & ~index_last;
  assign overrun = ~discard & ~hin_tlast & index_last;
  assign drop = accept & (early_last | overrun);

  // the scan's read of group 1 bin 127 is the slot's last
  assign release_slot = scan_read & scan_group & (scan_bin == 7'd127);

  // tag: write, complete, bank, slot, bin
  assign hin_tag = {~discard & ~early_last & ~overrun, good_last, index[7], write_slot, index[6:0]};

  always_comb begin
    next_slot_state = slot_state;
    next_write_slot = write_slot;
    next_scan_slot = scan_slot;
    next_beat_index = beat_index;
    next_discard = discard;
    if (release_slot) begin
      next_slot_state[scan_slot] = EMPTY;
      next_scan_slot = ~scan_slot;
    end
    if (accept) begin
      if (discard) begin
        next_discard = ~hin_tlast;
      end else if (early_last | overrun) begin
        next_slot_state[write_slot] = EMPTY;
        next_beat_index = 8'd0;
        next_discard = overrun;
      end else if (good_last) begin
        next_slot_state[write_slot] = FULL;
        next_write_slot = ~write_slot;
        next_beat_index = 8'd0;
      end else begin
        next_slot_state[write_slot] = FILLING;
        next_beat_index = index + 8'd1;
      end
    end
  end

  // hin may go on while a slot is empty or filling, or while a parent is discarded
  assign hin_open = accept_enable & (next_discard | (next_slot_state[next_write_slot] != FULL));

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state <= {EMPTY, EMPTY};
      write_slot <= 1'b0;
      scan_slot <= 1'b0;
      beat_index <= 8'd0;
      discard <= 1'b0;
    end else begin
      slot_state <= next_slot_state;
      write_slot <= next_write_slot;
      scan_slot <= next_scan_slot;
      beat_index <= next_beat_index;
      discard <= next_discard;
    end
  end

  // bank ports
  logic         write_beat;
  logic         complete_beat;
  logic         beat_bank;
  logic [7:0]   beat_address;
  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [7:0]   read_address;
  logic [255:0] bank_data [2];
  logic         read_group;

  assign write_beat = beat_tag[10];
  assign complete_beat = beat_tag[9];
  assign beat_bank = beat_tag[8];
  assign beat_address = beat_tag[7:0];
  assign read_address = {scan_slot, scan_bin};
  assign bank_read[0] = scan_read & ~scan_group;
  assign bank_read[1] = scan_read & scan_group;
  assign bank_write[0] = beat_valid & write_beat & ~beat_bank & ~bank_read[0];
  assign bank_write[1] = beat_valid & write_beat & beat_bank & ~bank_read[1];
  assign beat_pop = beat_valid & (~write_beat | ~bank_read[beat_bank]);

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    gbt_parent_ram ram (
      .clk         (clk),
      .enable      (bank_read[bank] | bank_write[bank]),
      .write_enable(bank_write[bank]),
      .address     (bank_read[bank] ? read_address : beat_address),
      .write_data  (beat_data),
      .read_data   (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      read_group <= scan_group;
    end
  end

  assign read_data = read_group ? bank_data[1] : bank_data[0];

  // a slot is ready to scan once its last beat is in the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= 2'b00;
    end else begin
      if (release_slot) begin
        written[scan_slot] <= 1'b0;
      end
      if (beat_pop & write_beat & complete_beat) begin
        written[beat_address[7]] <= 1'b1;
      end
    end
  end

  assign parent_ready = written[scan_slot];

  // wrong-length parents since the last results were taken
  always_ff @(posedge clk) begin
    if (reset) begin
      parent_error <= 1'b0;
    end else if (drop) begin
      parent_error <= 1'b1;
    end else if (parent_error_clear) begin
      parent_error <= 1'b0;
    end
  end

endmodule

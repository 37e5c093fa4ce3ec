// Scan shift through every chain at once, against the lengths and parities traced from the netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  // bits compared on each chain once its first pattern bit comes out
  localparam int COMPARED = 512;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  // Both resets stay asserted: the reset synchronizers hold a known state and no flop
  // on a chain has an asynchronous reset.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b1;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  dardanelle_gbt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_tdata     (128'd0),
    .rec_tvalid    (1'b0),
    .rec_tlast     (1'b0),
    .rec_tready    (),
    .hout_tdata    (),
    .hout_tuser    (),
    .hout_tvalid   (),
    .hout_tlast    (),
    .hout_tready   (1'b0),
    .hin_tdata     (256'd0),
    .hin_tvalid    (1'b0),
    .hin_tlast     (1'b0),
    .hin_tready    (),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (48'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (),
    .ring_out_valid(),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 10 ns shift clocks; ring_clk runs a quarter period behind, as an unrelated clock would
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // chains as traced: index, length, inverting, clock
  int    length [CHAINS];
  bit    inverting [CHAINS];
  string clock_name [CHAINS];
  bit    traced [CHAINS];
  bit    on_ring [CHAINS];
  int    longest = 0;

  initial begin
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    chain_inverting;
    string chain_clock;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d %s", index, chain_length, chain_inverting, chain_clock) == 4) begin
      if (index >= 0 && index < CHAINS && chain_length < MAX_LENGTH) begin
        length[index] = chain_length;
        inverting[index] = chain_inverting[0];
        clock_name[index] = chain_clock;
        on_ring[index] = chain_clock == "ring_clk";
        traced[index] = 1'b1;
        if (chain_length > longest) begin
          longest = chain_length;
        end
      end
    end
    $fclose(file);
  end

  // pattern into each chain on its own clock's falling edge, scan_out compared there too
  int errors [CHAINS];
  int compared [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    wire         shift_clock = on_ring[chain] ? ring_clk : clk;
    logic        bit_in = 1'b0;
    logic [31:0] state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    bit          sent [MAX_LENGTH + COMPARED];
    int          cycle = 0;

    assign scan_in[chain] = bit_in;

    always @(negedge shift_clock) begin
      if (cycle < MAX_LENGTH + COMPARED) begin
        if (traced[chain] && cycle >= length[chain] && compared[chain] < COMPARED) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[cycle - length[chain]] ^ inverting[chain])) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: scan_out %b at shift %0d, expected %b", chain, scan_out[chain], cycle,
                       sent[cycle - length[chain]] ^ inverting[chain]);
            end
            errors[chain]++;
          end
        end
        sent[cycle] = state[0];
        bit_in <= state[0];
        state <= {1'b0, state[31:1]} ^ (state[0] ? 32'ha300_0000 : 32'h0);
        cycle++;
      end
    end
  end

  // verdict once the longest chain has delivered its compared bits
  initial begin
    bit failed;
    failed = 1'b0;
    #1;
    repeat (longest + COMPARED + 4) @(posedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = traced[chain] && length[chain] > 0 && compared[chain] == COMPARED && errors[chain] == 0;
      failed |= !pass;
      $display("chain %0d: %0d flops, %0s, clock %0s, shift %0s", chain, length[chain],
               inverting[chain] ? "inverting" : "non-inverting",
               traced[chain] ? clock_name[chain] : "none", pass ? "pass" : "FAIL");
    end
    $display("SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule

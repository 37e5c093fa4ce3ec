// Unit testbench of gbt_gain against NumPy vectors from gain_vectors.py
module gbt_gain_unit_tb #(
  parameter int LATENCY = 21
);

  localparam int TAG_WIDTH = 16;
  localparam int MAX_VECTORS = 1 << 20;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic [31:0] left_gradient = '0;
  logic [31:0] left_hessian = '0;
  logic [31:0] right_gradient = '0;
  logic [31:0] right_hessian = '0;
  logic [31:0] lambda = '0;
  logic out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  logic [31:0] out_gain;
  logic out_nan;

  gbt_gain #(.TAG_WIDTH(TAG_WIDTH)) dut (.*);

  always #0.5 clk = ~clk;

  // vectors
  logic [31:0] vector_gl [MAX_VECTORS];
  logic [31:0] vector_hl [MAX_VECTORS];
  logic [31:0] vector_gr [MAX_VECTORS];
  logic [31:0] vector_hr [MAX_VECTORS];
  logic [31:0] vector_lambda [MAX_VECTORS];
  logic [31:0] vector_gain [MAX_VECTORS];
  logic vector_nan [MAX_VECTORS];
  int vector_count;

  task automatic load_vectors(input string path);
    int file;
    int fields;
    logic [31:0] gl, hl, gr, hr, lam, gain;
    int nan;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open vector file %s", path);
    vector_count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %d\n", gl, hl, gr, hr, lam, gain, nan);
      if (fields == 7) begin
        if (vector_count == MAX_VECTORS) $fatal(1, "more than %0d vectors", MAX_VECTORS);
        vector_gl[vector_count] = gl;
        vector_hl[vector_count] = hl;
        vector_gr[vector_count] = gr;
        vector_hr[vector_count] = hr;
        vector_lambda[vector_count] = lam;
        vector_gain[vector_count] = gain;
        vector_nan[vector_count] = nan != 0;
        vector_count++;
      end else if (fields > 0) begin
        $fatal(1, "malformed line after vector %0d", vector_count);
      end else begin
        break;
      end
    end
    $fclose(file);
    if (vector_count == 0) $fatal(1, "no vectors in %s", path);
  endtask

  // scoreboard: index and sampling cycle of every candidate in flight
  int expected_index [$];
  longint expected_cycle [$];
  longint cycle = 0;
  int checked = 0;
  int errors = 0;
  bit armed = 1'b0;

  // outputs count once reset has acted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      armed <= 1'b1;
    end
    if (armed && out_valid) begin
      if (expected_index.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: unexpected output tag %h", cycle, out_tag);
      end else begin
        automatic int index = expected_index.pop_front();
        automatic longint issued = expected_cycle.pop_front();
        automatic bit bad = out_gain !== vector_gain[index] || out_nan !== vector_nan[index]
                            || out_tag !== TAG_WIDTH'(index) || cycle - issued != longint'(LATENCY);
        checked++;
        if (bad) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("ERROR vector %0d: GL %h HL %h GR %h HR %h lambda %h: gain %h nan %b tag %h after %0d, expected %h %b %h after %0d",
                     index, vector_gl[index], vector_hl[index], vector_gr[index], vector_hr[index],
                     vector_lambda[index], out_gain, out_nan, out_tag, cycle - issued,
                     vector_gain[index], vector_nan[index], TAG_WIDTH'(index), LATENCY);
          end
        end
      end
    end
  end

  // Inputs change on the falling edge, away from the sampling edge.
  task automatic issue(input int index);
    @(negedge clk);
    in_valid = 1'b1;
    in_tag = TAG_WIDTH'(index);
    left_gradient = vector_gl[index];
    left_hessian = vector_hl[index];
    right_gradient = vector_gr[index];
    right_hessian = vector_hr[index];
    expected_index.push_back(index);
    expected_cycle.push_back(cycle);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  initial begin
    string path;
    int seed;
    int index;
    int flushed;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "missing +vectors=FILE");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_vectors(path);

    idle(3);
    reset = 1'b0;

    // Back to back while lambda holds, with a bubble now and then. Lambda
    // changes only when the pipeline has drained.
    index = 0;
    while (index < vector_count) begin
      if (vector_lambda[index] !== lambda) begin
        idle(LATENCY + 2);
        lambda = vector_lambda[index];
      end
      if ($urandom_range(15) == 0) begin
        idle(1);
      end
      issue(index);
      index++;
    end
    idle(LATENCY + 2);

    // A reset in mid-traffic drops everything in flight, and a candidate in
    // the first cycle after it comes out normally.
    for (int i = 0; i < 8; i++) begin
      issue(vector_count - 1 - i);
    end
    @(negedge clk);
    in_valid = 1'b0;
    reset = 1'b1;
    flushed = expected_index.size();
    expected_index.delete();
    expected_cycle.delete();
    @(negedge clk);
    reset = 1'b0;
    issue(vector_count - 1);
    idle(LATENCY + 2);

    if (expected_index.size() != 0) begin
      errors++;
      $display("ERROR %0d candidates never came out", expected_index.size());
    end
    $display("gbt_gain: %0d vectors checked, %0d flushed by reset, %0d errors", checked, flushed, errors);
    if (errors != 0 || checked != vector_count + 1) $fatal(1, "gbt_gain unit test FAILED");
    $display("gbt_gain unit test PASSED");
    $finish;
  end

endmodule

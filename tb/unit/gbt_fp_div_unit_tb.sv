// Unit testbench of gbt_fp_div against NumPy vectors from gain_vectors.py
module gbt_fp_div_unit_tb #(
  parameter int LATENCY = 15
);

  localparam int MAX_VECTORS = 1 << 20;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic [31:0] dividend = '0;
  logic [31:0] divisor = '0;
  logic [31:0] quotient;
  logic nan;
  logic infinite;

  gbt_fp_div dut (.*);

  always #0.5 clk = ~clk;

  logic [31:0] vector_dividend [MAX_VECTORS];
  logic [31:0] vector_divisor [MAX_VECTORS];
  logic [31:0] vector_quotient [MAX_VECTORS];
  logic vector_nan [MAX_VECTORS];
  int vector_count;

  task automatic load_vectors(input string path);
    int file;
    int fields;
    logic [31:0] a, b, q;
    int nan_field;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open vector file %s", path);
    vector_count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %d\n", a, b, q, nan_field);
      if (fields == 4) begin
        if (vector_count == MAX_VECTORS) $fatal(1, "more than %0d vectors", MAX_VECTORS);
        vector_dividend[vector_count] = a;
        vector_divisor[vector_count] = b;
        vector_quotient[vector_count] = q;
        vector_nan[vector_count] = nan_field != 0;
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

  // One operand pair a cycle on the falling edge. The result of pair i is
  // in the output register at falling edge i + LATENCY.
  initial begin
    string path;
    int errors;
    int index;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "missing +vectors=FILE");
    load_vectors(path);
    errors = 0;
    for (int n = 0; n < vector_count + LATENCY; n++) begin
      @(negedge clk);
      index = n - LATENCY;
      // the quotient is undefined under a flag
      if (index >= 0 && (nan !== vector_nan[index] || infinite !== (vector_quotient[index] == 32'h7F80_0000)
                         || (!vector_nan[index] && !infinite && quotient !== vector_quotient[index]))) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("ERROR vector %0d: %h / %h gave %h nan %b infinite %b, expected %h", index,
                   vector_dividend[index], vector_divisor[index], quotient, nan, infinite,
                   vector_quotient[index]);
        end
      end
      if (n < vector_count) begin
        dividend = vector_dividend[n];
        divisor = vector_divisor[n];
      end
    end
    $display("gbt_fp_div: %0d vectors checked, %0d errors", vector_count, errors);
    if (errors != 0) $fatal(1, "gbt_fp_div unit test FAILED");
    $display("gbt_fp_div unit test PASSED");
    $finish;
  end

endmodule

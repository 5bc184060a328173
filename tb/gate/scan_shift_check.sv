module scan_shift_check #(
  parameter WIDTH = 16,
  parameter MAX_CYCLES = 8192
) (
  input  wire             clock,
  output reg  [WIDTH-1:0] scan_in,
  input  wire [WIDTH-1:0] scan_out,
  output reg              done,
  output reg              failed
);

  integer traced_length [0:WIDTH-1];
  integer traced_inversion [0:WIDTH-1];
  integer measured_length [0:WIDTH-1];
  integer checked [0:WIDTH-1];
  integer mismatches [0:WIDTH-1];
  reg [WIDTH-1:0] flushed;
  reg [WIDTH-1:0] history [0:MAX_CYCLES-1];
  reg [31:0] lfsr [0:WIDTH-1];
  integer longest;
  integer flush_cycles;
  integer total_cycles;
  integer cycle;
  integer k;
  integer file;
  integer fields;
  integer chain;
  integer length;
  integer inversion;
  integer chain_failed;
  integer failures;
  reg [1023:0] expected_file;
  reg expected;

  // traced length and inversion of each chain
  initial begin
    scan_in = {WIDTH{1'b0}};
    done = 1'b0;
    failed = 1'b0;
    for (k = 0; k < WIDTH; k = k + 1) begin
      traced_length[k] = 0;
      traced_inversion[k] = 0;
      measured_length[k] = -1;
      checked[k] = 0;
      mismatches[k] = 0;
      lfsr[k] = 32'h9e3779b9 ^ (k * 32'h01000193 + 1);
    end
    if (!$value$plusargs("chains=%s", expected_file)) begin
      $display("FAIL no +chains= file of traced chains");
      $fatal(1);
    end
    file = $fopen(expected_file, "r");
    if (file == 0) begin
      $display("FAIL cannot read %0s", expected_file);
      $fatal(1);
    end
    longest = 64;
    fields = 3;
    while (fields == 3) begin
      fields = $fscanf(file, "%d %d %d\n", chain, length, inversion);
      if (fields == 3 && chain >= 0 && chain < WIDTH) begin
        traced_length[chain] = length;
        traced_inversion[chain] = inversion;
        if (length > longest)
          longest = length;
      end
    end
    $fclose(file);
    flush_cycles = longest + 16;
    total_cycles = flush_cycles + 2 * (longest + 16);
    if (total_cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops need %0d cycles, more than %0d", longest, total_cycles, MAX_CYCLES);
      $fatal(1);
    end
    $display("shift: %0d flush cycles, %0d in all", flush_cycles, total_cycles);
  end

  // zeros, one marker bit, then a pseudo-random pattern. The marker's arrival gives the length, and
  // the output after the zeros gives the inversion.
  initial cycle = -4;

  always @(negedge clock) begin
    if (cycle < 0) begin
      cycle = cycle + 1;
    end else if (!done) begin
      for (k = 0; k < WIDTH; k = k + 1) begin
        if (cycle == flush_cycles) begin
          flushed[k] = scan_out[k];
        end else if (cycle > flush_cycles && measured_length[k] < 0) begin
          if (scan_out[k] !== flushed[k])
            measured_length[k] = cycle - flush_cycles;
        end else if (cycle > flush_cycles) begin
          checked[k] = checked[k] + 1;
          if (scan_out[k] !== (history[cycle - measured_length[k]][k] ^ flushed[k]))
            mismatches[k] = mismatches[k] + 1;
        end
        if (cycle < flush_cycles) begin
          scan_in[k] = 1'b0;
        end else if (cycle == flush_cycles) begin
          scan_in[k] = 1'b1;
        end else begin
          lfsr[k] = lfsr[k] ^ (lfsr[k] << 13);
          lfsr[k] = lfsr[k] ^ (lfsr[k] >> 17);
          lfsr[k] = lfsr[k] ^ (lfsr[k] << 5);
          scan_in[k] = lfsr[k][0];
        end
      end
      history[cycle] = scan_in;
      cycle = cycle + 1;
      if (cycle == total_cycles)
        report;
    end
  end

  task report;
    begin
      failures = 0;
      for (k = 0; k < WIDTH; k = k + 1) begin
        chain_failed = 0;
        expected = traced_inversion[k];
        if (flushed[k] !== 1'b0 && flushed[k] !== 1'b1)
          chain_failed = 1;
        else if (measured_length[k] != traced_length[k] || flushed[k] !== expected)
          chain_failed = 1;
        else if (mismatches[k] != 0 || checked[k] < traced_length[k])
          chain_failed = 1;
        $display("%0s chain %0d: traced %0d flops inversion %0d, measured %0d flops inversion %b, %0d bits checked, %0d wrong",
                 chain_failed ? "FAIL" : "pass", k, traced_length[k], traced_inversion[k],
                 measured_length[k], flushed[k], checked[k], mismatches[k]);
        failures = failures + chain_failed;
      end
      failed = failures != 0;
      done = 1'b1;
    end
  endtask

endmodule

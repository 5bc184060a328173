`timescale 1ns/1ps

module bank_reset_tb;

  localparam RESET_NS = 50;
  localparam SWEEP_LIMIT = 300;
  localparam SETTLE_CYCLES = 32;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  wire [15:0] scan_out;
  wire req_ready;
  wire rsp_valid;
  wire [511:0] rsp_data;
  wire [1:0] rsp_status;
  wire [13:0] rsp_txn;
  wire miss_valid;
  wire [1:0] miss_kind;
  wire miss_poison;
  wire [37:0] miss_line;
  wire [3:0] miss_mshr;
  wire [3:0] miss_pid;
  wire [511:0] miss_data;
  wire fill_ready;
  wire stat_valid;
  wire stat_hit;
  wire [3:0] stat_pid;
  wire tag_err_valid;
  wire tag_err_double;
  wire [5:0] tag_err_set;
  wire [3:0] tag_err_way;
  wire data_err_valid;
  wire data_err_double;
  wire [5:0] data_err_set;
  wire [3:0] data_err_way;
  wire data_err_half;
  wire fill_drop_valid;
  wire fill_drop_cause;
  wire [3:0] fill_drop_mshr;
  wire inject_armed;
  wire init_done;

  // clk, 800 MHz
  always #0.625 clk = ~clk;

  // controls held, data left unknown
  llc_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .req_valid       (1'b0),
    .req_ready       (req_ready),
    .req_line        (38'bx),
    .req_write       (1'bx),
    .req_pid         (4'bx),
    .req_txn         (14'bx),
    .req_mask        (16'bx),
    .req_wdata       (512'bx),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (1'b1),
    .rsp_data        (rsp_data),
    .rsp_status      (rsp_status),
    .rsp_txn         (rsp_txn),
    .miss_valid      (miss_valid),
    .miss_ready      (1'b1),
    .miss_kind       (miss_kind),
    .miss_poison     (miss_poison),
    .miss_line       (miss_line),
    .miss_mshr       (miss_mshr),
    .miss_pid        (miss_pid),
    .miss_data       (miss_data),
    .fill_valid      (1'b0),
    .fill_ready      (fill_ready),
    .fill_mshr       (4'bx),
    .fill_pid        (4'bx),
    .fill_poison     (1'bx),
    .fill_data       (512'bx),
    .stat_valid      (stat_valid),
    .stat_hit        (stat_hit),
    .stat_pid        (stat_pid),
    .tag_err_valid   (tag_err_valid),
    .tag_err_double  (tag_err_double),
    .tag_err_set     (tag_err_set),
    .tag_err_way     (tag_err_way),
    .data_err_valid  (data_err_valid),
    .data_err_double (data_err_double),
    .data_err_set    (data_err_set),
    .data_err_way    (data_err_way),
    .data_err_half   (data_err_half),
    .fill_drop_valid (fill_drop_valid),
    .fill_drop_cause (fill_drop_cause),
    .fill_drop_mshr  (fill_drop_mshr),
    .inject_tag      (1'b0),
    .inject_data     (1'b0),
    .inject_double   (1'bx),
    .inject_bit_a    (9'bx),
    .inject_bit_b    (9'bx),
    .inject_armed    (inject_armed),
    .init_done       (init_done)
  );

  wire [9:0] control = {req_ready, rsp_valid, miss_valid, fill_ready, stat_valid, tag_err_valid,
                        data_err_valid, fill_drop_valid, inject_armed, init_done};

  function [127:0] control_name;
    input integer index;
    case (index)
      9: control_name = "req_ready";
      8: control_name = "rsp_valid";
      7: control_name = "miss_valid";
      6: control_name = "fill_ready";
      5: control_name = "stat_valid";
      4: control_name = "tag_err_valid";
      3: control_name = "data_err_valid";
      2: control_name = "fill_drop_valid";
      1: control_name = "inject_armed";
      default: control_name = "init_done";
    endcase
  endfunction

  integer cycle;
  integer sweep_cycles;
  integer unknown;
  integer k;

  task check_control;
    begin
      for (k = 9; k >= 0; k = k - 1) begin
        if (control[k] !== 1'b0 && control[k] !== 1'b1) begin
          if (unknown < 20)
            $display("FAIL %0s is %b at %0.3f ns, %0d cycles after the release", control_name(k), control[k], $realtime, cycle);
          unknown = unknown + 1;
        end
      end
    end
  endtask

  initial begin
    unknown = 0;
    sweep_cycles = -1;

    // the reset is sampled on clk, so it is released between edges
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n released after %0.3f ns low", $realtime);

    // every control output known at each cycle until the sweep has ended
    for (cycle = 0; cycle < SWEEP_LIMIT + SETTLE_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      check_control;
      if (sweep_cycles < 0 && init_done === 1'b1)
        sweep_cycles = cycle + 1;
      if (sweep_cycles >= 0 && cycle >= sweep_cycles + SETTLE_CYCLES)
        cycle = SWEEP_LIMIT + SETTLE_CYCLES;
    end

    $display("sweep: init_done after %0d cycles", sweep_cycles);
    $display("control outputs: req_ready %b rsp_valid %b miss_valid %b fill_ready %b stat_valid %b tag_err_valid %b data_err_valid %b fill_drop_valid %b inject_armed %b init_done %b",
             req_ready, rsp_valid, miss_valid, fill_ready, stat_valid, tag_err_valid, data_err_valid,
             fill_drop_valid, inject_armed, init_done);
    if (sweep_cycles < 0 || sweep_cycles > SWEEP_LIMIT) begin
      $display("FAIL the sweep did not end within %0d cycles", SWEEP_LIMIT);
      unknown = unknown + 1;
    end
    if (unknown != 0) begin
      $display("reset: FAIL (%0d)", unknown);
      $fatal(1);
    end
    $display("reset: PASS");
    $finish;
  end

endmodule

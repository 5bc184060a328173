`timescale 1ns/1ps

module bank_scan_tb;

  reg clock = 1'b0;
  wire [15:0] scan_in;
  wire [15:0] scan_out;
  wire done;
  wire failed;

  // shift clock, 100 MHz
  always #5 clock = ~clock;

  llc_bank dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (1'b0),
    .req_line      (38'd0),
    .req_write     (1'b0),
    .req_pid       (4'd0),
    .req_txn       (14'd0),
    .req_mask      (16'd0),
    .req_wdata     (512'd0),
    .rsp_ready     (1'b0),
    .miss_ready    (1'b0),
    .fill_valid    (1'b0),
    .fill_mshr     (4'd0),
    .fill_pid      (4'd0),
    .fill_poison   (1'b0),
    .fill_data     (512'd0),
    .inject_tag    (1'b0),
    .inject_data   (1'b0),
    .inject_double (1'b0),
    .inject_bit_a  (9'd0),
    .inject_bit_b  (9'd0)
  );

  scan_shift_check #(.WIDTH(16)) check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failed   (failed)
  );

  initial begin
    wait (done);
    if (failed) begin
      $display("scan shift: FAIL");
      $fatal(1);
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule

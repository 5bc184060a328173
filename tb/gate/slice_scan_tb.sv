`timescale 1ns/1ps

module slice_scan_tb;

  reg clock = 1'b0;
  wire [75:0] scan_in;
  wire [75:0] scan_out;
  wire done;
  wire failed;

  // clk and pclk shift together at 100 MHz
  always #5 clock = ~clock;

  llc_slice dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .pclk           (clock),
    .presetn        (1'b1),
    .mesh_req_valid (1'b0),
    .mesh_req_data  (80'd0),
    .mesh_wr_valid  (1'b0),
    .mesh_wr_data   (512'd0),
    .mesh_rsp_ready (1'b0),
    .mem_miss_ready (1'b0),
    .mem_fill_valid (1'b0),
    .mem_fill_data  (528'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_check #(.WIDTH(76)) check (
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

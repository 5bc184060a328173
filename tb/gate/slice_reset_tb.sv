`timescale 1ns/1ps

module slice_reset_tb;

  localparam RESET_NS = 50;
  // 200 pclk cycles of 10 ns: the readies wait for the sweep and for the resend of the configuration
  localparam READY_LIMIT = 1600;
  localparam SETTLE_CYCLES = 32;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  wire mesh_req_ready;
  wire mesh_wr_ready;
  wire mesh_rsp_valid;
  wire [527:0] mesh_rsp_data;
  wire mem_miss_valid;
  wire [575:0] mem_miss_data;
  wire mem_fill_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [75:0] scan_out;

  // clk at 800 MHz and pclk at 100 MHz, out of phase with each other
  always #0.625 clk = ~clk;
  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // controls held, data left unknown
  llc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .mesh_req_valid (1'b0),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_data  (80'bx),
    .mesh_wr_valid  (1'b0),
    .mesh_wr_ready  (mesh_wr_ready),
    .mesh_wr_data   (512'bx),
    .mesh_rsp_valid (mesh_rsp_valid),
    .mesh_rsp_ready (1'b1),
    .mesh_rsp_data  (mesh_rsp_data),
    .mem_miss_valid (mem_miss_valid),
    .mem_miss_ready (1'b1),
    .mem_miss_data  (mem_miss_data),
    .mem_fill_valid (1'b0),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_data  (528'bx),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'bx),
    .apb_paddr      (12'bx),
    .apb_pwdata     (32'bx),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (76'd0),
    .scan_out       (scan_out)
  );

  wire [6:0] control = {mesh_req_ready, mesh_wr_ready, mesh_rsp_valid, mem_miss_valid, mem_fill_ready,
                        apb_pready, apb_pslverr};
  wire ports_open = mesh_req_ready === 1'b1 && mesh_wr_ready === 1'b1 && mem_fill_ready === 1'b1;

  function [127:0] control_name;
    input integer index;
    case (index)
      6: control_name = "mesh_req_ready";
      5: control_name = "mesh_wr_ready";
      4: control_name = "mesh_rsp_valid";
      3: control_name = "mem_miss_valid";
      2: control_name = "mem_fill_ready";
      1: control_name = "apb_pready";
      default: control_name = "apb_pslverr";
    endcase
  endfunction

  integer cycle;
  integer ready_cycles;
  integer unknown;
  integer k;

  task check_control;
    begin
      for (k = 6; k >= 0; k = k - 1) begin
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
    ready_cycles = -1;

    // both resets together for the minimum length
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("rst_n and presetn released after %0.3f ns low", $realtime);

    // every control output known at each clk cycle until the readies have risen
    for (cycle = 0; cycle < READY_LIMIT + SETTLE_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      check_control;
      if (ready_cycles < 0 && ports_open)
        ready_cycles = cycle + 1;
      if (ready_cycles >= 0 && cycle >= ready_cycles + SETTLE_CYCLES)
        cycle = READY_LIMIT + SETTLE_CYCLES;
    end

    $display("readies: the west and fill readies high after %0d cycles", ready_cycles);
    $display("control outputs: mesh_req_ready %b mesh_wr_ready %b mesh_rsp_valid %b mem_miss_valid %b mem_fill_ready %b apb_pready %b apb_pslverr %b",
             mesh_req_ready, mesh_wr_ready, mesh_rsp_valid, mem_miss_valid, mem_fill_ready, apb_pready, apb_pslverr);
    if (ready_cycles < 0 || ready_cycles > READY_LIMIT) begin
      $display("FAIL the readies did not rise within %0d cycles", READY_LIMIT);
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

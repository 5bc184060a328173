module llc_reset_sync (
  input  wire clk,
  input  wire async_rst_n,
  input  wire scan_mode,
  output wire sync_rst_n
);

  reg stage1;
  reg stage2;

  // The stages have no asynchronous clear, so the reset reaches the logic only on clock edges,
  // two edges after the pin falls or rises.
  always @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  // scan_mode hands the reset pin straight to the logic so that test controls it.
  // The pin reaches the logic only through this kept gate, which scan_mode holds at 0 in function.
  // Without the keep, synthesis folds the bypass into the reset logic with the pin in a redundant
  // term that no constant blocks.
  (* keep *) wire bypass_rst_n;

  assign bypass_rst_n = async_rst_n & scan_mode;
  assign sync_rst_n = bypass_rst_n | (stage2 & ~scan_mode);

endmodule

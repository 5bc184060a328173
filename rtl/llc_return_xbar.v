module llc_return_xbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         west_valid,
  output wire         west_taken,
  input  wire [527:0] west_data,
  input  wire         east_valid,
  output wire         east_taken,
  input  wire [527:0] east_data,

  input  wire         reject_valid,
  output wire         reject_taken,
  input  wire [13:0]  reject_txn,

  output reg          mesh_rsp_valid,
  input  wire         mesh_rsp_ready,
  output reg  [527:0] mesh_rsp_data
);

  localparam [1:0] REJECTED = 2'd3;

  reg [1:0] last_grant;

  // round robin over the west pair, the east pair and the rejected response. The sources ahead of each
  // one come from the registered last grant alone, so a late pair valid passes through a single and-or.
  function [2:0] ahead_of;
    input [1:0]   last;
    input integer source;
    integer c;
    integer start;
    begin
      start = {30'd0, last};
      for (c = 0; c < 3; c = c + 1)
        ahead_of[c] = ((c + 2 - start) % 3) < ((source + 2 - start) % 3);
    end
  endfunction

  wire [2:0] request = {reject_valid, east_valid, west_valid};
  wire [2:0] grant;

  genvar s;

  generate
    for (s = 0; s < 3; s = s + 1) begin : g_grant
      wire [2:0] ahead = ahead_of(last_grant, s);
      assign grant[s] = request[s] & ~(|(request & ahead));
    end
  endgenerate

  wire output_free = ~mesh_rsp_valid | mesh_rsp_ready;
  wire output_load = output_free & (|request);
  wire [2:0] taken = grant & {3{output_free}};

  assign west_taken = taken[0];
  assign east_taken = taken[1];
  assign reject_taken = taken[2];

  wire [527:0] selected = (west_data & {528{grant[0]}})
                        | (east_data & {528{grant[1]}})
                        | ({reject_txn, REJECTED, 512'd0} & {528{grant[2]}});

  always @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd2;
      mesh_rsp_valid <= 1'b0;
    end else begin
      if (output_load)
        last_grant <= {grant[2], grant[1]};
      mesh_rsp_valid <= ~output_free | (|request);
    end
  end

  // west response register
  wire output_clk;

  llc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk)
    mesh_rsp_data <= selected;

endmodule

module llc_return_xbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         west_valid,
  output wire         west_ready,
  input  wire [527:0] west_data,
  input  wire         east_valid,
  output wire         east_ready,
  input  wire [527:0] east_data,

  input  wire         reject_valid,
  output wire         reject_taken,
  input  wire [13:0]  reject_txn,

  output reg          mesh_rsp_valid,
  input  wire         mesh_rsp_ready,
  output reg  [527:0] mesh_rsp_data
);

  localparam [1:0] REJECTED = 2'd3;

  reg  [1:0]   pair_ready;
  reg  [1:0]   skid_valid;
  wire [527:0] skid [0:1];
  reg  [1:0]   last_grant;

  wire [527:0] direct [0:1];

  assign direct[0] = west_data;
  assign direct[1] = east_data;

  assign west_ready = pair_ready[0];
  assign east_ready = pair_ready[1];

  wire [1:0] arrive = {east_valid, west_valid} & pair_ready;

  // round robin over the west pair, the east pair and the rejected response. The sources ahead of each
  // one come from the registered last grant alone, so a pair valid from across the band passes a single and-or.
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

  wire [2:0] request = {reject_valid, skid_valid | arrive};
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
  wire [1:0] skid_valid_next = request[1:0] & ~taken[1:0];

  assign reject_taken = taken[2];

  // one and-or level over skids, direct beats and the rejected response
  reg [527:0] selected;
  integer i;

  always @(*) begin
    selected = {reject_txn & {14{grant[2]}}, REJECTED & {2{grant[2]}}, 512'd0};
    for (i = 0; i < 2; i = i + 1) begin
      selected = selected | (direct[i] & {528{grant[i] & ~skid_valid[i]}});
      selected = selected | (skid[i] & {528{grant[i] & skid_valid[i]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_ready <= 2'd0;
      skid_valid <= 2'd0;
      last_grant <= 2'd2;
      mesh_rsp_valid <= 1'b0;
    end else begin
      pair_ready <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (output_load)
        last_grant <= {grant[2], grant[1]};
      mesh_rsp_valid <= ~output_free | (|request);
    end
  end

  // a skid loads on every arrival, so its enable does not wait for mesh_rsp_ready
  genvar p;

  generate
    for (p = 0; p < 2; p = p + 1) begin : g_skid
      wire skid_clk;

      llc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (arrive[p]),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      reg [527:0] held;

      always @(posedge skid_clk)
        held <= direct[p];

      assign skid[p] = held;
    end
  endgenerate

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

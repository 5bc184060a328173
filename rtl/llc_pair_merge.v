module llc_pair_merge #(
  parameter WIDTH = 528
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,

  input  wire [1:0]         bank_valid,
  output reg  [1:0]         bank_ready,
  input  wire [2*WIDTH-1:0] bank_data,

  output reg                merge_valid,
  input  wire               merge_ready,
  output reg                merge_bank,
  output reg  [WIDTH-1:0]   merge_data
);

  reg  [1:0]       skid_valid;
  wire [WIDTH-1:0] skid [0:1];

  wire [1:0] arrive = bank_valid & bank_ready;
  wire [1:0] request = skid_valid | arrive;

  // merge_bank doubles as the last bank sent, so the choice needs only local registers and the bank valids
  wire [1:0] choose;

  assign choose[0] = request[0] & (~request[1] | merge_bank);
  assign choose[1] = request[1] & (~request[0] | ~merge_bank);

  // merge_ready is a register at the far end, so the output register is freed without a decision made across the band
  wire output_free = ~merge_valid | merge_ready;
  wire output_load = output_free & (|request);
  wire [1:0] taken = choose & {2{output_free}};
  wire [1:0] skid_valid_next = request & ~taken;

  // skid or direct beat
  reg [WIDTH-1:0] selected;
  integer i;

  always @(*) begin
    selected = {WIDTH{1'b0}};
    for (i = 0; i < 2; i = i + 1) begin
      selected = selected | (bank_data[WIDTH*i +: WIDTH] & {WIDTH{choose[i] & ~skid_valid[i]}});
      selected = selected | (skid[i] & {WIDTH{choose[i] & skid_valid[i]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 2'd0;
      bank_ready <= 2'd0;
      merge_valid <= 1'b0;
      merge_bank <= 1'b1;
    end else begin
      skid_valid <= skid_valid_next;
      bank_ready <= ~skid_valid_next;
      merge_valid <= ~output_free | (|request);
      if (output_load)
        merge_bank <= choose[1];
    end
  end

  // output register
  wire output_clk;

  llc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk)
    merge_data <= selected;

  // a skid loads on every arrival, so its enable does not wait for the output register
  genvar b;

  generate
    for (b = 0; b < 2; b = b + 1) begin : g_skid
      wire skid_clk;

      llc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (arrive[b]),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      reg [WIDTH-1:0] held;

      always @(posedge skid_clk)
        held <= bank_data[WIDTH*b +: WIDTH];

      assign skid[b] = held;
    end
  endgenerate

endmodule

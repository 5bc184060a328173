module llc_pair_merge #(
  parameter WIDTH = 528
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,

  input  wire [1:0]         bank_valid,
  output reg  [1:0]         bank_ready,
  input  wire [2*WIDTH-1:0] bank_data,

  output wire               merge_valid,
  output wire               merge_bank,
  output reg  [WIDTH-1:0]   merge_data,
  input  wire               merge_taken
);

  reg  [1:0]       skid_valid;
  reg              last_bank;
  wire [WIDTH-1:0] skid [0:1];

  wire [1:0] arrive = bank_valid & bank_ready;
  wire [1:0] request = skid_valid | arrive;

  // the choice comes from this unit's own registers and the local bank valids. The far end's taken only
  // updates registers, so no select on the data path waits for a decision made across the band.
  wire [1:0] choose;

  assign choose[0] = request[0] & (~request[1] | last_bank);
  assign choose[1] = request[1] & (~request[0] | ~last_bank);

  assign merge_valid = |request;
  assign merge_bank = choose[1];

  // one and-or level over skids and direct beats
  integer i;

  always @(*) begin
    merge_data = {WIDTH{1'b0}};
    for (i = 0; i < 2; i = i + 1) begin
      merge_data = merge_data | (bank_data[WIDTH*i +: WIDTH] & {WIDTH{choose[i] & ~skid_valid[i]}});
      merge_data = merge_data | (skid[i] & {WIDTH{choose[i] & skid_valid[i]}});
    end
  end

  wire [1:0] taken = choose & {2{merge_taken}};
  wire [1:0] skid_valid_next = request & ~taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 2'd0;
      bank_ready <= 2'd0;
      last_bank <= 1'b1;
    end else begin
      skid_valid <= skid_valid_next;
      bank_ready <= ~skid_valid_next;
      if (merge_taken)
        last_bank <= choose[1];
    end
  end

  // a skid loads on every arrival, so its enable does not wait for the far end's taken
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

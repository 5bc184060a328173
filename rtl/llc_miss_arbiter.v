module llc_miss_arbiter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         west_valid,
  output wire         west_taken,
  input  wire         west_bank,
  input  wire [560:0] west_message,
  input  wire         east_valid,
  output wire         east_taken,
  input  wire         east_bank,
  input  wire [560:0] east_message,

  output reg          mem_miss_valid,
  input  wire         mem_miss_ready,
  output reg  [575:0] mem_miss_data,

  output reg          miss_issue_valid,
  output reg  [5:0]   miss_issue_id,
  output reg  [3:0]   miss_issue_pid
);

  localparam [1:0] READ = 2'd0;
  localparam [1:0] VICTIM = 2'd1;
  localparam [1:0] READ_NOALLOC = 2'd3;

  reg [3:0] message_count [0:3];
  reg       last_east;

  // the west pair holds banks 0 and 2 and the east pair banks 1 and 3, so the pair is bank bit 0
  wire [1:0]   valid = {east_valid, west_valid};
  wire [1:0]   pair_bank = {east_bank, west_bank};
  wire [560:0] pair_message [0:1];

  assign pair_message[0] = west_message;
  assign pair_message[1] = east_message;

  wire [1:0] grant;

  assign grant[0] = valid[0] & (~valid[1] | last_east);
  assign grant[1] = valid[1] & (~valid[0] | ~last_east);

  wire output_free = ~mem_miss_valid | mem_miss_ready;
  wire output_load = output_free & (|valid);
  wire [1:0] taken = grant & {2{output_free}};

  assign west_taken = taken[0];
  assign east_taken = taken[1];

  // each pair's header is coded before the and-or level that picks the granted pair
  wire [575:0] candidate [0:1];
  genvar p;

  generate
    for (p = 0; p < 2; p = p + 1) begin : g_code
      localparam [0:0] PAIR = p;
      wire [1:0]   bank = {pair_bank[p], PAIR};
      wire [560:0] fields = pair_message[p];
      wire [1:0]   kind = fields[1:0];
      wire         read_kind = (kind == READ) | (kind == READ_NOALLOC);
      wire [5:0]   miss_id = read_kind ? {bank, fields[44:41]} : 6'd0;
      wire         poison = fields[2] & (kind == VICTIM);
      wire [56:0]  header = {message_count[bank], fields[48:45], miss_id, poison, kind, fields[40:3], bank};
      wire [6:0]   check;

      llc_secded_enc #(
        .K(57),
        .R(7)
      ) u_header_code (
        .data  (header),
        .check (check)
      );

      assign candidate[p] = {fields[560:49], check, header};
    end
  endgenerate

  wire [575:0] message = (candidate[0] & {576{grant[0]}}) | (candidate[1] & {576{grant[1]}});
  wire [1:0]   taken_bank = taken[1] ? {east_bank, 1'b1} : {west_bank, 1'b0};
  wire         mem_miss_read = (mem_miss_data[41:40] == READ) | (mem_miss_data[41:40] == READ_NOALLOC);
  integer i;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_east <= 1'b1;
      mem_miss_valid <= 1'b0;
      miss_issue_valid <= 1'b0;
      for (i = 0; i < 4; i = i + 1)
        message_count[i] <= 4'd0;
    end else begin
      if (output_load)
        last_east <= grant[1];
      mem_miss_valid <= ~output_free | (|valid);
      miss_issue_valid <= mem_miss_valid & mem_miss_ready & mem_miss_read;
      if (|taken)
        message_count[taken_bank] <= message_count[taken_bank] + 4'd1;
    end
  end

  always @(posedge clk) begin
    miss_issue_id <= mem_miss_data[48:43];
    miss_issue_pid <= mem_miss_data[52:49];
  end

  // east miss register
  wire output_clk;

  llc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk)
    mem_miss_data <= message;

endmodule

module llc_miss_arbiter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         west_valid,
  output wire         west_ready,
  input  wire         west_bank,
  input  wire [560:0] west_message,
  input  wire         east_valid,
  output wire         east_ready,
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

  reg  [3:0]   message_count [0:3];
  reg          last_east;
  reg  [1:0]   pair_ready;
  reg  [1:0]   skid_valid;
  wire [561:0] skid [0:1];

  wire [561:0] direct [0:1];

  assign direct[0] = {west_bank, west_message};
  assign direct[1] = {east_bank, east_message};

  assign west_ready = pair_ready[0];
  assign east_ready = pair_ready[1];

  wire [1:0] arrive = {east_valid, west_valid} & pair_ready;
  wire [1:0] request = skid_valid | arrive;
  wire [1:0] grant;

  assign grant[0] = request[0] & (~request[1] | last_east);
  assign grant[1] = request[1] & (~request[0] | ~last_east);

  wire output_free = ~mem_miss_valid | mem_miss_ready;
  wire output_load = output_free & (|request);
  wire [1:0] taken = grant & {2{output_free}};
  wire [1:0] skid_valid_next = request & ~taken;

  // skid or direct beat, then the header code of each pair ahead of the and-or that picks the granted pair
  // the west pair holds banks 0 and 2 and the east pair banks 1 and 3, so the pair is bank bit 0
  wire [575:0] candidate [0:1];
  wire [1:0]   pair_bank;
  genvar p;

  generate
    for (p = 0; p < 2; p = p + 1) begin : g_code
      localparam [0:0] PAIR = p;
      wire [561:0] beat = skid_valid[p] ? skid[p] : direct[p];
      wire [560:0] fields = beat[560:0];
      wire [1:0]   bank = {beat[561], PAIR};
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
      assign pair_bank[p] = beat[561];
    end
  endgenerate

  wire [575:0] message = (candidate[0] & {576{grant[0]}}) | (candidate[1] & {576{grant[1]}});
  wire [1:0]   taken_bank = taken[1] ? {pair_bank[1], 1'b1} : {pair_bank[0], 1'b0};
  wire         mem_miss_read = (mem_miss_data[41:40] == READ) | (mem_miss_data[41:40] == READ_NOALLOC);
  integer i;

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_ready <= 2'd0;
      skid_valid <= 2'd0;
      last_east <= 1'b1;
      mem_miss_valid <= 1'b0;
      miss_issue_valid <= 1'b0;
      for (i = 0; i < 4; i = i + 1)
        message_count[i] <= 4'd0;
    end else begin
      pair_ready <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (output_load)
        last_east <= grant[1];
      mem_miss_valid <= ~output_free | (|request);
      miss_issue_valid <= mem_miss_valid & mem_miss_ready & mem_miss_read;
      if (|taken)
        message_count[taken_bank] <= message_count[taken_bank] + 4'd1;
    end
  end

  always @(posedge clk) begin
    miss_issue_id <= mem_miss_data[48:43];
    miss_issue_pid <= mem_miss_data[52:49];
  end

  // a skid loads on every arrival, so its enable does not wait for mem_miss_ready
  generate
    for (p = 0; p < 2; p = p + 1) begin : g_skid
      wire skid_clk;

      llc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (arrive[p]),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      reg [561:0] held;

      always @(posedge skid_clk)
        held <= direct[p];

      assign skid[p] = held;
    end
  endgenerate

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

module llc_fill_steer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   bank_init_done,
  input  wire         sweep_done,

  input  wire         expire_valid,
  input  wire [5:0]   expire_id,
  input  wire [3:0]   expire_pid,

  input  wire         mem_fill_valid,
  output reg          mem_fill_ready,
  input  wire [527:0] mem_fill_data,

  output reg  [3:0]   bank_fill_valid,
  input  wire [3:0]   bank_fill_ready,
  output reg  [3:0]   bank_fill_mshr,
  output reg  [3:0]   bank_fill_pid,
  output reg          bank_fill_poison,
  output reg  [511:0] bank_fill_data,

  output reg          fill_done_valid,
  output reg  [5:0]   fill_done_id,
  output reg  [3:0]   fill_done_pid,
  output reg          fill_header_err_valid,
  output reg  [5:0]   fill_header_err_id
);

  reg [1:0] transfer_bank;
  reg [3:0] banks_ready;
  reg       swept;
  reg       init_complete;

  // the port opens only after every bank and the shadow tags have been swept and the configuration has
  // been sent again
  always @(posedge clk) begin
    if (!rst_n) begin
      banks_ready <= 4'd0;
      swept <= 1'b0;
      init_complete <= 1'b0;
    end else begin
      banks_ready <= bank_init_done;
      swept <= sweep_done;
      init_complete <= (&banks_ready) & swept;
    end
  end

  // ready is raised only while the transfer register is empty, so an accepted beat never waits. A dropped
  // beat also holds ready low for a cycle, which keeps the header check off the path to the ready register.
  wire fill_fire = mem_fill_valid & mem_fill_ready;

  // header check on the port
  wire [10:0] fixed;
  wire        header_double;

  llc_secded_dec #(
    .K(11),
    .R(5)
  ) u_header_check (
    .data      (mem_fill_data[522:512]),
    .check     (mem_fill_data[527:523]),
    .corrected (fixed),
    .single    (),
    .double    (header_double)
  );

  // A miss that the tracker reports as past its wait is ended by a fill made here, poisoned and with zero
  // data, once the transfer register is free and the port is held. None is made in the four cycles after a
  // fill has passed to its bank, which the tracker sees only then, so that a miss is ended once and a fill
  // from memory that ends it first is not followed by a made one.
  reg  [3:0] recent_fill;

  wire       to_bank = fill_fire & ~header_double;
  wire       drop = fill_fire & header_double;
  wire       transfer_done = |(bank_fill_valid & bank_fill_ready);
  wire       made_fill = init_complete & expire_valid & ~mem_fill_ready & ~(|bank_fill_valid) & ~(|recent_fill);
  wire       transfer_load = to_bank | made_fill;
  wire [1:0] load_bank = made_fill ? expire_id[5:4] : fixed[5:4];
  wire [3:0] valid_next = transfer_load ? (4'd1 << load_bank) : (transfer_done ? 4'd0 : bank_fill_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      mem_fill_ready <= 1'b0;
      bank_fill_valid <= 4'd0;
      recent_fill <= 4'd0;
      fill_done_valid <= 1'b0;
      fill_header_err_valid <= 1'b0;
    end else begin
      mem_fill_ready <= init_complete & ~fill_fire & ~made_fill & ~expire_valid & ~(|bank_fill_valid & ~transfer_done);
      recent_fill <= {recent_fill[2:0], transfer_done};
      bank_fill_valid <= valid_next;
      fill_done_valid <= transfer_done;
      fill_header_err_valid <= drop;
    end
  end

  always @(posedge clk) begin
    fill_done_id <= {transfer_bank, bank_fill_mshr};
    fill_done_pid <= bank_fill_pid;
    fill_header_err_id <= mem_fill_data[517:512];
  end

  // transfer register
  wire transfer_clk;

  llc_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (transfer_load),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always @(posedge transfer_clk) begin
    bank_fill_mshr <= made_fill ? expire_id[3:0] : fixed[3:0];
    bank_fill_pid <= made_fill ? expire_pid : fixed[10:7];
    bank_fill_poison <= made_fill | fixed[6];
    bank_fill_data <= mem_fill_data[511:0] & {512{~made_fill}};
    transfer_bank <= load_bank;
  end

endmodule

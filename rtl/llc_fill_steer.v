module llc_fill_steer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   bank_init_done,
  input  wire         sweep_done,

  input  wire         miss_issue_valid,
  input  wire [5:0]   miss_issue_id,
  input  wire [3:0]   miss_issue_pid,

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

  // Each miss waits for its fill for a bounded time. Three ticks of a 65536-cycle count after its
  // message, a miss whose fill was lost (an uncorrectable header or a partition ID that differs) is
  // ended by a fill made here, poisoned and with zero data, so that its request is answered and its
  // MSHR freed. A later fill for it is then dropped by its bank as not outstanding.
  localparam WAIT_TICKS = 2'd3;

  integer e;

  reg  [31:0] wait_valid;
  reg  [31:0] wait_generation;
  reg  [3:0]  wait_pid [0:31];
  reg  [1:0]  wait_age [0:31];
  reg  [15:0] wait_count;
  reg  [31:0] expired;
  reg  [4:0]  expired_entry;

  reg         fill_loaded;

  // a fill from memory ends its wait from the transfer register, in the cycle after it was taken
  wire [4:0]  issue_entry = miss_issue_id[5:1];
  wire [4:0]  fill_entry = {transfer_bank, bank_fill_mshr[3:1]};
  wire        fill_match = fill_loaded & wait_valid[fill_entry] & (wait_generation[fill_entry] == bank_fill_mshr[0]) &
                           (wait_pid[fill_entry] == bank_fill_pid);
  wire        tick = &wait_count;
  wire        any_expired = |expired;

  always @(*) begin
    expired_entry = 5'd0;
    for (e = 31; e >= 0; e = e - 1) begin
      expired[e] = wait_valid[e] & (wait_age[e] == WAIT_TICKS);
      if (expired[e]) begin
        expired_entry = e[4:0];
      end
    end
  end

  // steering by miss id bits [5:4]
  wire       to_bank = fill_fire & ~header_double;
  wire       drop = fill_fire & header_double;
  wire       transfer_done = |(bank_fill_valid & bank_fill_ready);
  wire       made_fill = init_complete & any_expired & ~mem_fill_ready & ~(|bank_fill_valid);
  wire       transfer_load = to_bank | made_fill;
  wire [1:0] load_bank = made_fill ? expired_entry[4:3] : fixed[5:4];
  wire [3:0] valid_next = transfer_load ? (4'd1 << load_bank) : (transfer_done ? 4'd0 : bank_fill_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      mem_fill_ready <= 1'b0;
      bank_fill_valid <= 4'd0;
      fill_loaded <= 1'b0;
      fill_done_valid <= 1'b0;
      fill_header_err_valid <= 1'b0;
    end else begin
      fill_loaded <= to_bank;
      mem_fill_ready <= init_complete & ~fill_fire & ~made_fill & ~any_expired & ~(|bank_fill_valid & ~transfer_done);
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

  // wait table by {bank, mshr}
  always @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 32'd0;
      wait_count <= 16'd0;
    end else begin
      if (|wait_valid) begin
        wait_count <= wait_count + 16'd1;
      end
      for (e = 0; e < 32; e = e + 1) begin
        if (miss_issue_valid && issue_entry == e[4:0]) begin
          wait_valid[e] <= 1'b1;
        end else if ((fill_match && fill_entry == e[4:0]) || (made_fill && expired_entry == e[4:0])) begin
          wait_valid[e] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (e = 0; e < 32; e = e + 1) begin
      if (miss_issue_valid && issue_entry == e[4:0]) begin
        wait_generation[e] <= miss_issue_id[0];
        wait_pid[e] <= miss_issue_pid;
        wait_age[e] <= 2'd0;
      end else if (tick && wait_age[e] != WAIT_TICKS) begin
        wait_age[e] <= wait_age[e] + 2'd1;
      end
    end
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
    bank_fill_mshr <= made_fill ? {expired_entry[2:0], wait_generation[expired_entry]} : fixed[3:0];
    bank_fill_pid <= made_fill ? wait_pid[expired_entry] : fixed[10:7];
    bank_fill_poison <= made_fill | fixed[6];
    bank_fill_data <= mem_fill_data[511:0] & {512{~made_fill}};
    transfer_bank <= load_bank;
  end

endmodule

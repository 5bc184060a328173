module llc_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   bank_init_done,
  input  wire         sweep_done,

  input  wire         mesh_req_valid,
  output reg          mesh_req_ready,
  input  wire [79:0]  mesh_req_data,
  input  wire         mesh_wr_valid,
  output reg          mesh_wr_ready,
  input  wire [511:0] mesh_wr_data,

  input  wire         mask_update,
  input  wire [255:0] way_mask,

  output reg  [3:0]   bank_req_valid,
  input  wire [3:0]   bank_req_ready,
  output reg  [37:0]  bank_req_line,
  output reg          bank_req_write,
  output reg  [3:0]   bank_req_pid,
  output reg  [13:0]  bank_req_txn,
  output reg  [15:0]  bank_req_mask,
  output reg  [511:0] bank_req_wdata,

  output reg          reject_valid,
  input  wire         reject_taken,
  output reg  [13:0]  reject_txn,
  output reg  [11:0]  reject_node,
  output reg          reject_event,

  output reg          sample_valid,
  output wire [39:0]  sample_line,
  output wire [3:0]   sample_pid,

  output reg          header_stop,
  output reg          header_err_valid,
  output wire [79:0]  header_err_raw
);

  reg         head_valid;
  reg [79:0]  head;
  reg         head_skid_valid;
  reg [79:0]  head_skid;
  reg         beat_valid;
  reg [511:0] beat;
  reg         beat_skid_valid;
  reg [511:0] beat_skid;
  reg [1:0]   transfer_bank;
  reg [3:0]   banks_ready;
  reg         swept;
  reg         init_complete;
  reg         header_err_skid;
  reg         mask_changed;
  reg [255:0] masks;

  // the ports open only after every bank and the shadow tags have been swept and the configuration has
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

  // local copy of the way masks, reloaded after a change
  wire masks_clk;

  always @(posedge clk) begin
    mask_changed <= mask_update;
  end

  // forced open during reset by a registered copy of it, so that the enable changes only on clock
  // edges; an extra copy of the masks one edge after the reset changes nothing
  reg reset_held;

  always @(posedge clk) begin
    reset_held <= ~rst_n;
  end

  llc_clock_gate u_masks_gate (
    .clk         (clk),
    .enable      (reset_held | mask_changed),
    .test_enable (scan_en),
    .gated_clk   (masks_clk)
  );

  always @(posedge masks_clk)
    masks <= way_mask;

  wire request_fire = mesh_req_valid & mesh_req_ready;
  wire beat_fire = mesh_wr_valid & mesh_wr_ready;

  // header check and decode
  wire [71:0] fixed;
  wire        header_double;

  llc_secded_dec #(
    .K(72),
    .R(8)
  ) u_header_check (
    .data      (head[71:0]),
    .check     (head[79:72]),
    .corrected (fixed),
    .single    (),
    .double    (header_double)
  );

  wire [1:0]  opcode = fixed[41:40];
  wire        is_write = (opcode == 2'd1);
  wire        is_reject = opcode[1];
  wire [3:0]  pid = fixed[45:42];
  wire [15:0] mask = masks[{pid, 4'd0} +: 16];

  // transfer register state
  wire transfer_busy = |bank_req_valid;
  wire transfer_done = |(bank_req_valid & bank_req_ready);
  wire transfer_free = ~transfer_busy | transfer_done;

  // A header that waits in the skid register behind an older request is checked there, so that the
  // stop follows the bad header's arrival and not the older request's progress.
  wire skid_double;

  llc_secded_dec #(
    .K(72),
    .R(8)
  ) u_skid_check (
    .data      (head_skid[71:0]),
    .check     (head_skid[79:72]),
    .corrected (),
    .single    (),
    .double    (skid_double)
  );

  // request advance
  wire head_good = head_valid & ~header_double;
  wire head_bad = head_valid & header_double;
  wire skid_bad = head_skid_valid & skid_double;
  wire to_bank = head_good & ~is_reject & (~is_write | beat_valid) & transfer_free;
  wire to_reject = head_good & is_reject & ~reject_valid;
  wire head_open = ~head_valid | to_bank | to_reject;
  wire head_load = head_open & (head_skid_valid | request_fire);
  wire head_skid_load = request_fire & ~head_open;
  wire head_keep = head_good & ~to_bank & ~to_reject;
  wire bad_found = ~header_stop & (head_bad | skid_bad);
  wire stop_next = header_stop | head_bad | skid_bad;

  // write beat pairing; a beat taken once the stop is known is discarded
  wire beat_take = beat_fire & ~stop_next;
  wire beat_pop = to_bank & is_write;
  wire beat_open = ~beat_valid | beat_pop;
  wire beat_load = beat_open & (beat_skid_valid | beat_fire);
  wire beat_skid_load = beat_fire & ~beat_open;

  // after the stop an older request in the head register still goes to its bank
  wire head_valid_next = stop_next ? head_keep : (head_open ? (head_skid_valid | request_fire) : 1'b1);
  wire head_skid_valid_next = ~stop_next & ~head_open & (head_skid_valid | request_fire);
  wire beat_valid_next = beat_open ? (beat_skid_valid | beat_take) : 1'b1;
  wire beat_skid_valid_next = ~beat_open & (beat_skid_valid | beat_take);

  // control state
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_skid_valid <= 1'b0;
      beat_valid <= 1'b0;
      beat_skid_valid <= 1'b0;
      mesh_req_ready <= 1'b0;
      mesh_wr_ready <= 1'b0;
      bank_req_valid <= 4'd0;
      reject_valid <= 1'b0;
      reject_event <= 1'b0;
      sample_valid <= 1'b0;
      header_stop <= 1'b0;
      header_err_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      head_skid_valid <= head_skid_valid_next;
      beat_valid <= beat_valid_next;
      beat_skid_valid <= beat_skid_valid_next;
      mesh_req_ready <= init_complete & ~stop_next & ~head_skid_valid_next;
      mesh_wr_ready <= init_complete & ~stop_next & ~beat_skid_valid_next;
      if (to_bank)
        bank_req_valid <= 4'd1 << fixed[1:0];
      else if (transfer_done)
        bank_req_valid <= 4'd0;
      reject_valid <= to_reject | (reject_valid & ~reject_taken);
      reject_event <= to_reject;
      sample_valid <= to_bank;
      header_stop <= stop_next;
      header_err_valid <= bad_found;
    end
  end

  always @(posedge clk) begin
    if (bad_found)
      header_err_skid <= ~head_bad;
  end

  // header registers
  wire head_clk;
  wire head_skid_clk;

  llc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  llc_clock_gate u_head_skid_gate (
    .clk         (clk),
    .enable      (head_skid_load),
    .test_enable (scan_en),
    .gated_clk   (head_skid_clk)
  );

  always @(posedge head_clk)
    head <= head_skid_valid ? head_skid : mesh_req_data;

  always @(posedge head_skid_clk)
    head_skid <= mesh_req_data;

  // write beat registers
  wire beat_clk;
  wire beat_skid_clk;

  llc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  llc_clock_gate u_beat_skid_gate (
    .clk         (clk),
    .enable      (beat_skid_load),
    .test_enable (scan_en),
    .gated_clk   (beat_skid_clk)
  );

  always @(posedge beat_clk)
    beat <= beat_skid_valid ? beat_skid : mesh_wr_data;

  always @(posedge beat_skid_clk)
    beat_skid <= mesh_wr_data;

  // transfer register to the banks
  wire transfer_clk;
  wire transfer_data_clk;

  llc_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (to_bank),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  llc_clock_gate u_transfer_data_gate (
    .clk         (clk),
    .enable      (beat_pop),
    .test_enable (scan_en),
    .gated_clk   (transfer_data_clk)
  );

  always @(posedge transfer_clk) begin
    bank_req_line <= fixed[39:2];
    bank_req_write <= is_write;
    bank_req_pid <= pid;
    bank_req_txn <= fixed[59:46];
    bank_req_mask <= mask;
    transfer_bank <= fixed[1:0];
  end

  always @(posedge transfer_data_clk)
    bank_req_wdata <= beat;

  // rejected request
  wire reject_clk;

  llc_clock_gate u_reject_gate (
    .clk         (clk),
    .enable      (to_reject),
    .test_enable (scan_en),
    .gated_clk   (reject_clk)
  );

  always @(posedge reject_clk) begin
    reject_txn <= fixed[59:46];
    reject_node <= fixed[71:60];
  end

  // the transfer register still holds the request in the cycle of its sample pulse
  assign sample_line = {bank_req_line, transfer_bank};
  assign sample_pid = bank_req_pid;

  // a bad header stays in the register that found it, because nothing loads either after the stop
  assign header_err_raw = header_err_skid ? head_skid : head;

endmodule

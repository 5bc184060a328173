module llc_apb_regs (
  input  wire         pclk,
  input  wire         presetn,
  input  wire         link_rst_n,
  input  wire         clk_in_reset,
  input  wire         scan_en,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [11:0]  paddr,
  input  wire [31:0]  pwdata,
  output reg  [31:0]  prdata,
  output wire         pready,
  output reg          pslverr,
  output wire         send,
  output wire [4:0]   send_index,
  output wire [23:0]  send_data,
  output wire         send_arm,
  input  wire         send_ready,
  input  wire         arm_in_flight,
  output wire         read_request,
  output wire [9:0]   read_address,
  input  wire         read_response,
  input  wire [31:0]  read_data
);

  localparam CTRL_INDEX     = 5'd16;
  localparam INTERVAL_INDEX = 5'd17;
  localparam INJECT_INDEX   = 5'd18;

  integer i;
  genvar g;

  reg         alloc_enable;
  reg  [23:0] interval;
  reg  [22:0] inject;
  wire [15:0] waymask [0:15];
  reg  [18:0] dirty;
  reg         arm_pending;
  reg         answer;
  reg         waiting;
  reg         waiting_status;

  wire [9:0]  word;
  wire        start;
  wire        complete;
  wire        is_ctrl;
  wire        is_interval;
  wire        is_status;
  wire        is_waymask;
  wire        is_active;
  wire        is_statistic;
  wire        is_log;
  wire        is_inject;
  wire        local_register;
  wire        remote_register;
  wire [4:0]  address_index;
  wire        local_read;
  wire        remote_read;
  wire        write_access;
  wire [4:0]  select_index;
  reg  [23:0] select_value;
  reg  [4:0]  pick;
  wire [18:0] written;
  wire [18:0] sent;

  // address decode
  assign word = paddr[11:2];
  assign start = psel & ~answer & ~waiting;
  assign complete = psel & penable & pready;

  assign is_ctrl = (word == 10'h000);
  assign is_interval = (word == 10'h001);
  assign is_status = (word == 10'h002);
  assign is_waymask = (word[9:4] == 6'h01);
  assign is_active = (word[9:4] == 6'h02);
  assign is_statistic = (word[9:8] == 2'd0) & (word[7] ^ word[6]);
  assign is_log = (word[9:3] == 7'h18);
  assign is_inject = (word == 10'h0C8);

  assign local_register = is_ctrl | is_interval | is_waymask | is_inject;
  assign remote_register = is_status | is_active | is_statistic | is_log;
  assign address_index = is_waymask  ? {1'b0, word[3:0]} :
                         is_ctrl     ? CTRL_INDEX :
                         is_interval ? INTERVAL_INDEX :
                                       INJECT_INDEX;

  assign local_read = start & ~pwrite & local_register;
  assign remote_read = start & ~pwrite & remote_register & ~clk_in_reset;
  assign write_access = complete & pwrite & local_register;

  // An access may start in the first cycle after the presetn pin rises, while the
  // synchronized reset is still low. A quick answer is therefore prepared in those cycles
  // too, and pready is masked until the reset ends. An access whose setup found the
  // reset starts again in its access phase.
  always @(posedge pclk) begin
    if (start && !remote_read) begin
      answer <= 1'b1;
      pslverr <= pwrite ? ~local_register : ~(local_register | remote_register);
    end else if (!presetn || complete) begin
      answer <= 1'b0;
      pslverr <= 1'b0;
    end else if (waiting && (read_response || clk_in_reset)) begin
      answer <= 1'b1;
    end
  end

  assign pready = answer & presetn;

  always @(posedge pclk) begin
    if (!presetn) begin
      waiting <= 1'b0;
      waiting_status <= 1'b0;
    end else if (remote_read) begin
      waiting <= 1'b1;
      waiting_status <= is_status;
    end else if (read_response || clk_in_reset) begin
      waiting <= 1'b0;
    end
  end

  // STATUS[2] also covers an arming still on its way to the banks.
  always @(posedge pclk) begin
    if (start && !pwrite) begin
      prdata <= local_register ? {8'd0, select_value} : 32'd0;
    end else if (!presetn) begin
      prdata <= 32'd0;
    end else if (waiting && read_response && !clk_in_reset) begin
      prdata <= read_data | {29'd0, waiting_status & (arm_pending | arm_in_flight), 2'd0};
    end else if (waiting && clk_in_reset) begin
      prdata <= 32'd0;
    end
  end

  assign read_request = remote_read & presetn;
  assign read_address = word;

  // configuration registers
  always @(posedge pclk) begin
    if (!presetn) begin
      alloc_enable <= 1'b1;
      interval <= 24'h0F4240;
      inject <= 23'd0;
      arm_pending <= 1'b0;
    end else begin
      if (write_access && is_ctrl) begin
        alloc_enable <= pwdata[0];
      end
      if (write_access && is_interval) begin
        interval <= pwdata[23:0];
      end
      if (write_access && is_inject) begin
        inject <= pwdata[22:0];
      end
      if (write_access && is_inject && pwdata[1:0] != 2'd0) begin
        arm_pending <= 1'b1;
      end else if (send && send_index == INJECT_INDEX) begin
        arm_pending <= 1'b0;
      end
    end
  end

  // The gates of the WAYMASK registers are forced open by a registered copy of the reset, so that
  // their enables change only on clock edges. The copy ends one edge after the reset, and in that
  // cycle a register that is not written loads its reset value again.
  reg preset_held;

  always @(posedge pclk) begin
    preset_held <= ~presetn;
  end

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_waymask
      wire       mask_clk;
      wire       mask_write = write_access & is_waymask & (word[3:0] == g);
      reg [15:0] mask;

      llc_clock_gate u_gate (
        .clk         (pclk),
        .enable      (preset_held | mask_write),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
      );

      always @(posedge mask_clk) begin
        mask <= (presetn & mask_write) ? pwdata[15:0] : 16'hFFFF;
      end

      assign waymask[g] = mask;
    end
  endgenerate

  // One register value at a time crosses; a write or either reset marks registers for sending.
  // Clearing ALLOC_EN marks every WAYMASK, and CTRL is sent first so that they then apply.
  assign written = {write_access & is_inject,
                    write_access & is_interval,
                    write_access & is_ctrl,
                    {16{write_access & is_ctrl & ~pwdata[0]}} |
                    ({16{write_access & is_waymask}} & (16'd1 << word[3:0]))};
  assign sent = {19{send}} & (19'd1 << pick);

  always @(posedge pclk) begin
    if (!link_rst_n) begin
      dirty <= {19{1'b1}};
    end else begin
      dirty <= (dirty & ~sent) | written;
    end
  end

  always @(*) begin
    if (dirty[CTRL_INDEX]) begin
      pick = CTRL_INDEX;
    end else if (dirty[INTERVAL_INDEX]) begin
      pick = INTERVAL_INDEX;
    end else if (dirty[INJECT_INDEX]) begin
      pick = INJECT_INDEX;
    end else begin
      pick = 5'd0;
      for (i = 15; i >= 0; i = i - 1) begin
        if (dirty[i]) begin
          pick = i[4:0];
        end
      end
    end
  end

  // The value mux serves the read of a starting access, and the sender in every other cycle.
  assign send = send_ready & link_rst_n & (dirty != 19'd0) & ~local_read;
  assign select_index = local_read ? address_index : pick;

  always @(*) begin
    case (select_index)
      CTRL_INDEX:     select_value = {23'd0, alloc_enable};
      INTERVAL_INDEX: select_value = interval;
      INJECT_INDEX:   select_value = {1'b0, inject};
      default:        select_value = {8'd0, waymask[select_index[3:0]]};
    endcase
  end

  assign send_index = pick;
  assign send_data = select_value;
  assign send_arm = (pick == INJECT_INDEX) & arm_pending;

endmodule

module llc_config_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         message_valid,
  input  wire [4:0]   message_index,
  input  wire [23:0]  message_data,
  input  wire         message_arm,
  input  wire         mask_write,
  input  wire [3:0]   mask_id,
  input  wire [15:0]  mask_value,
  input  wire [3:0]   inject_armed,
  output reg          alloc_enable,
  output reg  [23:0]  interval,
  output reg  [3:0]   inject_tag,
  output reg  [3:0]   inject_data,
  output reg          inject_double,
  output reg  [8:0]   inject_bit_a,
  output reg  [8:0]   inject_bit_b,
  output wire         injection_armed,
  output reg          mask_update,
  output wire [255:0] way_mask,
  output reg          config_loaded
);

  localparam CTRL_INDEX     = 5'd16;
  localparam INTERVAL_INDEX = 5'd17;
  localparam INJECT_INDEX   = 5'd18;
  localparam LAST_INDEX     = 5'd15;

  genvar g;

  wire        waymask_message;
  wire        inject_message;
  wire        allocator_write;
  wire        bus_write;
  wire [3:0]  bus_id;
  wire [15:0] bus_value;

  reg  [3:0]  inject_armed_r;
  reg         inject_sent;

  assign waymask_message = message_valid & ~message_index[4] & ~alloc_enable;
  assign inject_message = message_valid & (message_index == INJECT_INDEX);

  // control and interval
  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_enable <= 1'b1;
      interval <= 24'h0F4240;
    end else if (message_valid) begin
      if (message_index == CTRL_INDEX) begin
        alloc_enable <= message_data[0];
      end
      if (message_index == INTERVAL_INDEX) begin
        interval <= message_data;
      end
    end
  end

  // The resend after a reset sends CTRL, INTERVAL and INJECT first and WAYMASK[15] last, so the
  // arrival of WAYMASK[15] after rst_n means that the whole configuration has crossed. The ports stay
  // closed until then, so that no request is looked up under the reset values.
  always @(posedge clk) begin
    if (!rst_n) begin
      config_loaded <= 1'b0;
    end else if (message_valid && message_index == LAST_INDEX) begin
      config_loaded <= 1'b1;
    end
  end

  // error injection: fields held, arming pulses one cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      inject_double <= 1'b0;
      inject_bit_a <= 9'd0;
      inject_bit_b <= 9'd0;
    end else if (inject_message) begin
      inject_double <= message_data[4];
      inject_bit_a <= message_data[13:5];
      inject_bit_b <= message_data[22:14];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      inject_tag <= 4'd0;
      inject_data <= 4'd0;
    end else begin
      inject_tag <= {4{inject_message & message_arm & message_data[0]}} & (4'd1 << message_data[3:2]);
      inject_data <= {4{inject_message & message_arm & message_data[1]}} & (4'd1 << message_data[3:2]);
    end
  end

  // The banks' armed flags land here a cycle after they rise, so the cycle after an arming pulse
  // is covered by the pulse's own delayed copy.
  always @(posedge clk) begin
    if (!rst_n) begin
      inject_armed_r <= 4'd0;
      inject_sent <= 1'b0;
    end else begin
      inject_armed_r <= inject_armed;
      inject_sent <= (|inject_tag) | (|inject_data);
    end
  end

  assign injection_armed = (|inject_armed_r) | inject_sent | (|inject_tag) | (|inject_data) | (inject_message & message_arm);

  // The allocator writes only while ALLOC_EN is 1 and the WAYMASK messages only while it
  // is 0, so the two never meet on the mask bus.
  assign allocator_write = mask_write & alloc_enable;
  assign bus_write = allocator_write | waymask_message;
  assign bus_id = allocator_write ? mask_id : message_index[3:0];
  assign bus_value = !rst_n          ? 16'hFFFF :
                     allocator_write ? mask_value :
                                       message_data[15:0];

  // tells the ingress to reload its copy of the masks
  always @(posedge clk) begin
    mask_update <= ~rst_n | bus_write;
  end

  // The mask registers' gates are forced open by a registered copy of the reset, so that their
  // enables change only on clock edges. The copy ends one edge after the reset, and in that cycle a
  // register that the bus does not write loads its reset value again.
  reg reset_held;

  always @(posedge clk) begin
    reset_held <= ~rst_n;
  end

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_mask
      wire       mask_clk;
      wire       mask_write = bus_write & (bus_id == g);
      reg [15:0] mask;

      llc_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset_held | mask_write),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
      );

      always @(posedge mask_clk) begin
        mask <= (rst_n & mask_write) ? bus_value : 16'hFFFF;
      end

      assign way_mask[16*g +: 16] = mask;
    end
  endgenerate

endmodule

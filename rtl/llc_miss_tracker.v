module llc_miss_tracker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         read_rst_n,
  input  wire         scan_en,
  input  wire         swept,
  input  wire [3:0]   stat_valid,
  input  wire [3:0]   stat_hit,
  input  wire [15:0]  stat_pid,
  input  wire         sample_taken,
  input  wire [3:0]   sample_pid,
  input  wire         miss_issue_valid,
  input  wire [5:0]   miss_issue_id,
  input  wire [3:0]   miss_issue_pid,
  input  wire         fill_done_valid,
  input  wire [5:0]   fill_done_id,
  input  wire [3:0]   fill_done_pid,
  input  wire         capture,
  input  wire         copy,
  input  wire         read_request,
  input  wire [9:0]   read_address,
  output reg          read_done,
  output reg  [31:0]  read_word,
  input  wire         ring_request,
  input  wire [3:0]   ring_request_id,
  input  wire         ring_request_write,
  input  wire [31:0]  ring_write_stall,
  input  wire [23:0]  ring_write_shadow_hits,
  input  wire [15:0]  ring_write_cost,
  output reg          ring_done,
  output reg          ring_active,
  output reg  [23:0]  ring_misses,
  output reg  [23:0]  ring_busy,
  output reg  [23:0]  ring_fills,
  output reg  [23:0]  ring_samples,
  output reg  [15:0]  ring_cost,
  output reg          expire_valid,
  output reg  [5:0]   expire_id,
  output reg  [3:0]   expire_pid
);

  // Each count is split into a low part per ID, counted at once, and an upper part in a
  // ring of 16 entries that takes the low part's carry when the ID passes the head. The
  // low parts are wide enough that no second carry can come before the ID's next visit.
  localparam HW = 18;
  localparam MW = 18;
  localparam SW = 20;
  localparam FW = 19;
  localparam BW = 19;
  localparam OW = 22;
  localparam AW = HW + MW + SW + FW + BW + OW;
  localparam RW = 32 + 24 + 16;

  integer i;
  integer b;

  reg         ring_clear;
  reg         capturing;
  reg         copying;
  reg         sample_valid_r;
  reg  [3:0]  sample_pid_r;
  reg  [3:0]  stat_valid_r;
  reg  [3:0]  stat_hit_r;
  reg  [15:0] stat_pid_r;
  reg         issue_valid_r;
  reg  [5:0]  issue_id_r;
  reg  [3:0]  issue_pid_r;
  reg         fill_valid_r;
  reg  [5:0]  fill_id_r;
  reg  [3:0]  fill_pid_r;

  reg  [31:0] entry_valid;
  wire [4:0]  entry_tag [0:31];
  wire [2:0]  entry_step [0:31];
  reg  [18:0] wait_count;
  wire [4:0]  issue_entry;
  wire [4:0]  fill_entry;
  wire [4:0]  fill_entry_tag;
  wire        fill_match;

  reg  [5:0]  outstanding [0:15];
  reg  [6:0]  low_hits [0:15];
  reg  [6:0]  low_misses [0:15];
  reg  [3:0]  low_samples [0:15];
  reg  [4:0]  low_fills [0:15];
  reg  [4:0]  low_busy [0:15];
  reg  [9:0]  low_outstanding [0:15];

  reg  [15:0] carry_hits;
  reg  [15:0] carry_misses;
  reg  [15:0] carry_samples;
  reg  [15:0] carry_fills;
  reg  [15:0] carry_busy;
  reg  [15:0] carry_outstanding;

  reg  [15:0] old_carry_hits;
  reg  [15:0] old_carry_misses;
  reg  [15:0] old_carry_samples;
  reg  [15:0] old_carry_fills;
  reg  [15:0] old_carry_busy;
  reg  [15:0] old_carry_outstanding;

  reg  [6:0]  last_hits [0:15];
  reg  [6:0]  last_misses [0:15];
  reg  [3:0]  last_samples [0:15];
  reg  [4:0]  last_fills [0:15];
  reg  [4:0]  last_busy [0:15];
  reg  [9:0]  last_outstanding [0:15];

  reg  [2:0]  hit_count [0:15];
  reg  [2:0]  miss_count [0:15];
  reg  [7:0]  hit_sum [0:15];
  reg  [7:0]  miss_sum [0:15];
  reg  [4:0]  sample_sum [0:15];
  reg  [5:0]  fill_sum [0:15];
  reg  [5:0]  busy_sum [0:15];
  reg  [10:0] outstanding_sum [0:15];
  reg  [15:0] issue_hit;
  reg  [15:0] fill_hit;

  reg  [AW-1:0] ring_accumulated [0:15];
  reg  [AW-1:0] ring_snapshot [0:15];
  reg  [RW-1:0] ring_result [0:15];

  reg  [3:0]  head_id;
  wire        head_valid;
  wire [23:0] head_hits;
  wire [23:0] head_misses;
  wire [23:0] head_busy;
  wire [31:0] head_outstanding;
  wire [23:0] head_fills;
  wire [23:0] head_samples;
  wire [31:0] head_stall;
  wire [23:0] head_shadow_hits;
  wire [15:0] head_cost;

  wire        rotate;
  wire        any_carry;
  wire        ring_clk;
  wire        last_clk;
  wire        last_enable;

  wire [AW-1:0] head_accumulated;
  wire [AW-1:0] head_snapshot;
  wire [RW-1:0] head_result;
  wire [AW-1:0] next_accumulated;
  wire [AW-1:0] next_snapshot;
  wire [RW-1:0] next_result;
  wire [AW-1:0] head_sum;
  wire [5:0]    head_carry;
  wire [5:0]    head_add;

  reg           read_start;
  reg  [9:0]    read_field;
  reg           read_pending;
  reg  [31:0]   read_value;
  wire          read_statistic;
  wire          read_active;
  wire          read_take;

  reg           access_start;
  reg           access_pending;
  reg           access_next;
  reg  [3:0]    access_id;
  reg           access_write;
  reg  [71:0]   access_value;
  wire          access_active;
  wire          access_take;
  wire          access_answer;

  // input registers
  always @(posedge clk) begin
    if (!rst_n) begin
      ring_clear <= 1'b1;
      capturing <= 1'b0;
      copying <= 1'b0;
      sample_valid_r <= 1'b0;
      stat_valid_r <= 4'd0;
      issue_valid_r <= 1'b0;
      fill_valid_r <= 1'b0;
    end else begin
      ring_clear <= ~swept;
      capturing <= capture;
      copying <= copy;
      sample_valid_r <= sample_taken;
      stat_valid_r <= stat_valid;
      issue_valid_r <= miss_issue_valid;
      fill_valid_r <= fill_done_valid;
    end
  end

  always @(posedge clk) begin
    sample_pid_r <= sample_pid;
    stat_hit_r <= stat_hit;
    stat_pid_r <= stat_pid;
    issue_id_r <= miss_issue_id;
    issue_pid_r <= miss_issue_pid;
    fill_id_r <= fill_done_id;
    fill_pid_r <= fill_done_pid;
  end

  // miss table by {bank, mshr}, holding generation and partition ID
  assign issue_entry = issue_id_r[5:1];
  assign fill_entry = fill_id_r[5:1];
  assign fill_entry_tag = entry_tag[fill_entry];
  assign fill_match = fill_valid_r & entry_valid[fill_entry] &
                      (fill_entry_tag == {fill_id_r[0], fill_pid_r});

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 32'd0;
    end else begin
      if (fill_match) begin
        entry_valid[fill_entry] <= 1'b0;
      end
      if (issue_valid_r) begin
        entry_valid[issue_entry] <= 1'b1;
      end
    end
  end

  genvar e;
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_entry
      wire      entry_clk;
      reg [4:0] tag;
      reg [2:0] step;

      llc_clock_gate u_gate (
        .clk         (clk),
        .enable      (issue_valid_r & (issue_entry == e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        tag <= {issue_id_r[0], issue_pid_r};
        step <= wait_count[18:16];
      end

      assign entry_tag[e] = tag;
      assign entry_step[e] = step;
    end
  endgenerate

  // Each miss waits for its fill for a bounded time, counted in steps of 65536 cycles by a count that
  // runs while any miss waits. An entry keeps the step in which its miss left, and a miss still waiting
  // three steps later is reported to the fill steering, which ends it with a poisoned fill; the lowest
  // such entry is reported first, and again until its fill has passed.
  reg  [4:0]  over_entry;
  wire [31:0] wait_over;

  always @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 19'd0;
    end else if (|entry_valid) begin
      wait_count <= wait_count + 19'd1;
    end
  end

  generate
    for (e = 0; e < 32; e = e + 1) begin : g_wait
      wire [2:0] steps = wait_count[18:16] - entry_step[e];

      assign wait_over[e] = entry_valid[e] & (steps >= 3'd3);
    end
  endgenerate

  always @(*) begin
    over_entry = 5'd0;
    for (i = 31; i >= 0; i = i - 1) begin
      if (wait_over[i]) begin
        over_entry = i[4:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      expire_valid <= 1'b0;
    end else begin
      expire_valid <= |wait_over;
    end
  end

  always @(posedge clk) begin
    expire_id <= {over_entry, entry_tag[over_entry][4]};
    expire_pid <= entry_tag[over_entry][3:0];
  end

  // per-ID increments of this cycle
  always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
      hit_count[i] = 3'd0;
      miss_count[i] = 3'd0;
      for (b = 0; b < 4; b = b + 1) begin
        if (stat_valid_r[b] && stat_pid_r[4*b +: 4] == i[3:0]) begin
          if (stat_hit_r[b]) begin
            hit_count[i] = hit_count[i] + 3'd1;
          end else begin
            miss_count[i] = miss_count[i] + 3'd1;
          end
        end
      end
      issue_hit[i] = issue_valid_r & (issue_pid_r == i[3:0]);
      fill_hit[i] = fill_match & (fill_pid_r == i[3:0]);
    end
  end

  // A capture starts the new interval: the low parts restart from this cycle's events.
  always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
      hit_sum[i] = (capturing ? 8'd0 : {1'b0, low_hits[i]}) + {5'd0, hit_count[i]};
      miss_sum[i] = (capturing ? 8'd0 : {1'b0, low_misses[i]}) + {5'd0, miss_count[i]};
      sample_sum[i] = (capturing ? 5'd0 : {1'b0, low_samples[i]}) + {4'd0, sample_valid_r && sample_pid_r == i[3:0]};
      fill_sum[i] = (capturing ? 6'd0 : {1'b0, low_fills[i]}) + {5'd0, fill_hit[i]};
      busy_sum[i] = (capturing ? 6'd0 : {1'b0, low_busy[i]}) + {5'd0, outstanding[i] != 6'd0};
      outstanding_sum[i] = (capturing ? 11'd0 : {1'b0, low_outstanding[i]}) + {5'd0, outstanding[i]};
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < 16; i = i + 1) begin
      if (!rst_n) begin
        outstanding[i] <= 6'd0;
        low_hits[i] <= 7'd0;
        low_misses[i] <= 7'd0;
        low_samples[i] <= 4'd0;
        low_fills[i] <= 5'd0;
        low_busy[i] <= 5'd0;
        low_outstanding[i] <= 10'd0;
      end else begin
        outstanding[i] <= outstanding[i] + {5'd0, issue_hit[i]} - {5'd0, fill_hit[i]};
        low_hits[i] <= hit_sum[i][6:0];
        low_misses[i] <= miss_sum[i][6:0];
        low_samples[i] <= sample_sum[i][3:0];
        low_fills[i] <= fill_sum[i][4:0];
        low_busy[i] <= busy_sum[i][4:0];
        low_outstanding[i] <= outstanding_sum[i][9:0];
      end
    end
  end

  // carries wait for the head
  always @(posedge clk) begin
    for (i = 0; i < 16; i = i + 1) begin
      if (!rst_n) begin
        carry_hits[i] <= 1'b0;
        carry_misses[i] <= 1'b0;
        carry_samples[i] <= 1'b0;
        carry_fills[i] <= 1'b0;
        carry_busy[i] <= 1'b0;
        carry_outstanding[i] <= 1'b0;
      end else begin
        carry_hits[i] <= (carry_hits[i] & ~capturing & ~(rotate & head_id == i[3:0])) | hit_sum[i][7];
        carry_misses[i] <= (carry_misses[i] & ~capturing & ~(rotate & head_id == i[3:0])) | miss_sum[i][7];
        carry_samples[i] <= (carry_samples[i] & ~capturing & ~(rotate & head_id == i[3:0])) | sample_sum[i][4];
        carry_fills[i] <= (carry_fills[i] & ~capturing & ~(rotate & head_id == i[3:0])) | fill_sum[i][5];
        carry_busy[i] <= (carry_busy[i] & ~capturing & ~(rotate & head_id == i[3:0])) | busy_sum[i][5];
        carry_outstanding[i] <= (carry_outstanding[i] & ~capturing & ~(rotate & head_id == i[3:0])) | outstanding_sum[i][10];
      end
    end
  end

  // low parts and carries of the completed interval
  // forced open during reset by a registered copy of it, so that the enable changes only on clock
  // edges; one edge after the reset the low parts and carries still hold their reset values, which
  // these registers then load again
  reg reset_held;

  always @(posedge clk) begin
    reset_held <= ~rst_n;
  end

  assign last_enable = capturing | reset_held;

  llc_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_enable),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always @(posedge last_clk) begin
    for (i = 0; i < 16; i = i + 1) begin
      last_hits[i] <= low_hits[i];
      last_misses[i] <= low_misses[i];
      last_samples[i] <= low_samples[i];
      last_fills[i] <= low_fills[i];
      last_busy[i] <= low_busy[i];
      last_outstanding[i] <= low_outstanding[i];
    end
    old_carry_hits <= carry_hits;
    old_carry_misses <= carry_misses;
    old_carry_samples <= carry_samples;
    old_carry_fills <= carry_fills;
    old_carry_busy <= carry_busy;
    old_carry_outstanding <= carry_outstanding;
  end

  // ring rotation
  assign any_carry = |{carry_hits, carry_misses, carry_samples, carry_fills, carry_busy, carry_outstanding};
  assign rotate = ~capturing & (ring_clear | copying | any_carry | (read_active & ~read_take) |
                                (access_active & ~access_take) | (access_take & access_write));

  always @(posedge clk) begin
    if (!rst_n) begin
      head_id <= 4'd0;
    end else if (rotate) begin
      head_id <= head_id + 4'd1;
    end
  end

  assign head_valid = ~capturing & ~copying;

  assign head_accumulated = ring_accumulated[0];
  assign head_snapshot = ring_snapshot[0];
  assign head_result = ring_result[0];

  assign head_carry = {carry_outstanding[head_id], carry_busy[head_id], carry_fills[head_id],
                       carry_samples[head_id], carry_misses[head_id], carry_hits[head_id]};
  assign head_add = copying ? {old_carry_outstanding[head_id], old_carry_busy[head_id], old_carry_fills[head_id],
                            old_carry_samples[head_id], old_carry_misses[head_id], old_carry_hits[head_id]} :
                           head_carry;

  // The top bit of the hit and miss counts is a sticky overflow.
  assign head_sum[HW-1:0] = head_accumulated[HW-1] ? head_accumulated[HW-1:0] :
                            head_accumulated[HW-1:0] + {{(HW-1){1'b0}}, head_add[0]};
  assign head_sum[HW+MW-1:HW] = head_accumulated[HW+MW-1] ? head_accumulated[HW+MW-1:HW] :
                                head_accumulated[HW+MW-1:HW] + {{(MW-1){1'b0}}, head_add[1]};
  assign head_sum[HW+MW+SW-1:HW+MW] = head_accumulated[HW+MW+SW-1:HW+MW] + {{(SW-1){1'b0}}, head_add[2]};
  assign head_sum[HW+MW+SW+FW-1:HW+MW+SW] = head_accumulated[HW+MW+SW+FW-1:HW+MW+SW] + {{(FW-1){1'b0}}, head_add[3]};
  assign head_sum[AW-OW-1:AW-OW-BW] = head_accumulated[AW-OW-1:AW-OW-BW] + {{(BW-1){1'b0}}, head_add[4]};
  assign head_sum[AW-1:AW-OW] = head_accumulated[AW-1:AW-OW] + {{(OW-1){1'b0}}, head_add[5]};

  // During the copy the head's sum becomes its snapshot and the new count starts from the carry.
  assign next_accumulated = ring_clear ? {AW{1'b0}} :
                            copying    ? {{(OW-1){1'b0}}, head_carry[5],
                                          {(BW-1){1'b0}}, head_carry[4],
                                          {(FW-1){1'b0}}, head_carry[3],
                                          {(SW-1){1'b0}}, head_carry[2],
                                          {(MW-1){1'b0}}, head_carry[1],
                                          {(HW-1){1'b0}}, head_carry[0]} :
                                         head_sum;
  assign next_snapshot = ring_clear ? {AW{1'b0}} :
                         copying    ? head_sum :
                                      head_snapshot;
  assign next_result = ring_clear                    ? {RW{1'b0}} :
                       (access_take && access_write) ? access_value :
                                                       head_result;

  llc_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // Odd stages hold the complement, so that each stage takes the inverted output of the one
  // behind it and the ring needs no inverters between its flip-flops.
  always @(posedge ring_clk) begin
    for (i = 0; i < 15; i = i + 1) begin
      ring_accumulated[i] <= ~ring_accumulated[i+1];
      ring_snapshot[i] <= ~ring_snapshot[i+1];
      ring_result[i] <= ~ring_result[i+1];
    end
    ring_accumulated[15] <= ~next_accumulated;
    ring_snapshot[15] <= ~next_snapshot;
    ring_result[15] <= ~next_result;
  end

  // statistics of the head ID
  assign head_hits = head_snapshot[HW-1] ? 24'hFFFFFF :
                     {head_snapshot[HW-2:0], last_hits[head_id]};
  assign head_misses = head_snapshot[HW+MW-1] ? 24'hFFFFFF :
                       {head_snapshot[HW+MW-2:HW], last_misses[head_id]};
  assign head_samples = {head_snapshot[HW+MW+SW-1:HW+MW], last_samples[head_id]};
  assign head_fills = {head_snapshot[HW+MW+SW+FW-1:HW+MW+SW], last_fills[head_id]};
  assign head_busy = {head_snapshot[AW-OW-1:AW-OW-BW], last_busy[head_id]};
  assign head_outstanding = {head_snapshot[AW-1:AW-OW], last_outstanding[head_id]};
  assign head_stall = head_result[31:0];
  assign head_shadow_hits = head_result[55:32];
  assign head_cost = head_result[71:56];

  // Register reads of the statistics are served here, at the head, and sent back registered.
  // The ring stops at the ID read, so further words of that ID follow without a turn.
  always @(posedge clk) begin
    if (!read_rst_n) begin
      read_start <= 1'b0;
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_start <= read_request;
      read_pending <= read_active & ~read_take;
      read_done <= read_take;
    end
  end

  always @(posedge clk) begin
    read_field <= read_address;
  end

  // word addresses 0x40 to 0xBF, ID in bits 7 and 5 to 3
  assign read_statistic = (read_field[9:8] == 2'd0) & (read_field[7] ^ read_field[6]);
  assign read_active = (read_start & read_statistic) | read_pending;
  assign read_take = read_active & head_valid & (head_id == {read_field[7], read_field[5:3]});

  always @(*) begin
    case (read_field[2:0])
      3'd0: read_value = {8'd0, head_hits};
      3'd1: read_value = {8'd0, head_misses};
      3'd2: read_value = {8'd0, head_busy};
      3'd3: read_value = head_outstanding;
      3'd4: read_value = {8'd0, head_fills};
      3'd5: read_value = {8'd0, head_samples};
      3'd6: read_value = head_stall;
      default: read_value = {8'd0, head_shadow_hits};
    endcase
  end

  always @(posedge clk) begin
    if (read_take) begin
      read_word <= read_value;
    end
  end

  // The sequencer's accesses arrive registered from the middle of the band and are answered
  // registered. A write goes in with the rotation that passes its ID, and is answered with
  // the statistics of the next ID, which that rotation brings to the head.
  always @(posedge clk) begin
    if (!rst_n) begin
      access_start <= 1'b0;
      access_pending <= 1'b0;
      access_next <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      access_start <= ring_request;
      access_pending <= access_active & ~access_take;
      access_next <= access_take & access_write;
      ring_done <= access_answer;
    end
  end

  always @(posedge clk) begin
    access_id <= ring_request_id;
    access_write <= ring_request_write;
    access_value <= {ring_write_cost, ring_write_shadow_hits, ring_write_stall};
  end

  assign access_active = access_start | access_pending;
  assign access_take = access_active & head_valid & (head_id == access_id);
  assign access_answer = (access_take & ~access_write) | access_next;

  always @(posedge clk) begin
    if (access_answer) begin
      ring_active <= (head_hits != 24'd0) | (head_misses != 24'd0);
      ring_misses <= head_misses;
      ring_busy <= head_busy;
      ring_fills <= head_fills;
      ring_samples <= head_samples;
      ring_cost <= head_cost;
    end
  end

endmodule

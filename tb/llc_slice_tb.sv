`timescale 1ns/1ps

module llc_slice_tb;

  import llc_ref_pkg::*;

  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_INTERVAL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_WAYMASK = 12'h040;
  localparam bit [11:0] REG_ACTIVEMASK = 12'h080;
  localparam bit [11:0] REG_STATS = 12'h100;
  localparam bit [11:0] REG_TAGERR = 12'h300;
  localparam bit [11:0] REG_DATAERR = 12'h304;
  localparam bit [11:0] REG_FILLERR = 12'h308;
  localparam bit [11:0] REG_REQERR = 12'h30C;
  localparam bit [11:0] REG_HDRLOG0 = 12'h310;
  localparam bit [11:0] REG_HDRLOG1 = 12'h314;
  localparam bit [11:0] REG_HDRLOG2 = 12'h318;
  localparam bit [11:0] REG_DROPS = 12'h31C;
  localparam bit [11:0] REG_INJECT = 12'h320;

  localparam int STAT_HITS = 0;
  localparam int STAT_MISSES = 1;
  localparam int STAT_BUSY = 2;
  localparam int STAT_OUTSTANDING = 3;
  localparam int STAT_FILLS = 4;
  localparam int STAT_SAMPLES = 5;
  localparam int STAT_STALL = 6;
  localparam int STAT_SHADOWHITS = 7;

  localparam real RESET_NS = 50.0;
  localparam int SWEEP_LIMIT = 300;
  // The slice lowers both readies one edge inside the specification's bound after a bad header, and
  // every stop is held to that edge, so that a header checked late behind an older request shows.
  localparam int STOP_EDGE = 2;
  localparam int FILL_WAIT_MIN = 131072;
  localparam int FILL_WAIT_MAX = 196608;
  localparam int FILL_PATH_CYCLES = 64;
  localparam int FILL_WAIT_STEP = 65536;
  localparam int FILL_COUNT_SLACK = 32;
  localparam int APB_SLOW_LIMIT = 12;

  // clocks

  real clk_period;
  real pclk_period;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    clk_period = 1.25;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk is slightly off 10 ns and starts at an odd phase, so the two clocks slide past each other
  initial begin
    pclk_period = 10.0137;
    pclk = 1'b0;
    #3.6180;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // ports

  logic         mesh_req_valid;
  wire          mesh_req_ready;
  logic [79:0]  mesh_req_data;
  logic         mesh_wr_valid;
  wire          mesh_wr_ready;
  logic [511:0] mesh_wr_data;
  wire          mesh_rsp_valid;
  logic         mesh_rsp_ready;
  wire  [527:0] mesh_rsp_data;
  wire          mem_miss_valid;
  logic         mem_miss_ready;
  wire  [575:0] mem_miss_data;
  logic         mem_fill_valid;
  wire          mem_fill_ready;
  logic [527:0] mem_fill_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [75:0]  scan_in;
  wire  [75:0]  scan_out;

  llc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_data  (mesh_req_data),
    .mesh_wr_valid  (mesh_wr_valid),
    .mesh_wr_ready  (mesh_wr_ready),
    .mesh_wr_data   (mesh_wr_data),
    .mesh_rsp_valid (mesh_rsp_valid),
    .mesh_rsp_ready (mesh_rsp_ready),
    .mesh_rsp_data  (mesh_rsp_data),
    .mem_miss_valid (mem_miss_valid),
    .mem_miss_ready (mem_miss_ready),
    .mem_miss_data  (mem_miss_data),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_data  (mem_fill_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // reference model and run state

  llc_code code;
  llc_random rng;
  llc_memory memory;
  llc_cache_model model;
  llc_allocator shadow;

  string test_name;
  int unsigned seed;
  int unsigned cycle;
  int errors;
  bit judging;
  bit model_mode;
  bit finished;
  bit trace;

  function automatic void check_fail(string message);
    errors++;
    if (errors <= 20)
      $display("CHECK FAIL cycle %0d at %0.3f ns: %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // configuration crossing time in pclk cycles
  localparam int CONFIG_LIMIT = 200;
  int unsigned pclk_count;
  int unsigned config_pclk;

  always @(posedge pclk)
    pclk_count <= pclk_count + 1;

  // apb_pready follows the synchronized presetn, which is low from the second pclk edge after the fall
  int preset_edges;

  always @(posedge pclk) begin
    if (!presetn) begin
      preset_edges++;
      if (judging && preset_edges >= 3 && apb_pready)
        check_fail($sformatf("apb_pready is high on pclk edge %0d of presetn", preset_edges));
    end else begin
      preset_edges = 0;
    end
  end

  // requests

  typedef struct {
    int txn;
    int op;
    addr_t line;
    bit [3:0] pid;
    bit [11:0] node;
    line_t data;
    line_t expected;
    bit [79:0] header;
    bit served;
    bit bad_header;
    bit lag;
    int delay;
    int status_mask;
    int unsigned accept_cycle;
    int unsigned offer_cycle;
  } request_record;

  typedef struct {
    line_t data;
    bit lag;
    int delay;
    int index;
  } beat_record;

  request_record request_queue [$];
  request_record request_current;
  bit request_active;
  beat_record beat_queue [$];
  beat_record beat_current;
  bit beat_active;

  request_record outstanding [int];
  int line_order [addr_t][$];
  line_t golden [addr_t];
  bit [15:0] pids_seen [addr_t];
  int decision_mask [int];
  int decision_way [int];
  int latency_of [int];
  int unsigned response_cycle_of [int];

  int txn_counter;
  int unsigned version_counter;
  int writes_queued;
  int write_headers_accepted;
  int unsigned write_accept_cycle [int];
  int beats_accepted;
  int requests_accepted;
  int responses_seen;
  int requests_by_pid [16];
  bit track_shadow;

  int request_rate;
  int beat_rate;
  int response_ready_rate;
  int lag_percent;
  int lag_max;
  bit probe_in_reset;

  int unsigned last_activity;

  int unsigned stop_cycle;
  bit stop_watch;
  int discarded;
  bit stop_req_ready_next;
  bit unanswered [int];
  int unsigned last_beat_cycle;

  // misses whose one fill is dropped, by line: the cycle of the READ message and its miss ID
  int unsigned lost_fill_cycle [addr_t];
  int unsigned lost_fill_count [addr_t];
  int unsigned miss_wait_cycles;
  bit [5:0] lost_fill_id [addr_t];

  function automatic void on_request_accepted(request_record r);
    r.accept_cycle = cycle;
    requests_accepted++;
    last_activity = cycle;
    if (r.op == OP_WRITE) begin
      write_accept_cycle[write_headers_accepted] = cycle;
      write_headers_accepted++;
    end
    if (r.bad_header) begin
      stop_cycle = cycle;
      stop_watch = 1;
    end

    // taken behind an uncorrectable header, so never answered
    if (stop_watch && !r.bad_header) begin
      discarded++;
      note($sformatf("transaction %0d taken %0d cycles behind the bad header", r.txn, cycle - stop_cycle));
      return;
    end
    if (!r.served)
      return;
    if (r.op == OP_READ || r.op == OP_WRITE) begin
      requests_by_pid[r.pid]++;
      if (track_shadow)
        shadow.sample(r.pid, r.line);
      if (!pids_seen.exists(r.line))
        pids_seen[r.line] = '0;
      pids_seen[r.line][r.pid] = 1'b1;
      line_order[r.line].push_back(r.txn);
    end
    if (r.op == OP_READ) begin
      if (golden.exists(r.line))
        r.expected = golden[r.line];
      else
        r.expected = memory.read(r.line);
      if (r.status_mask == 0)
        r.status_mask = (!golden.exists(r.line) && memory.is_poisoned(r.line)) ? (1 << STATUS_UNCORRECTABLE) : (1 << STATUS_GOOD);
    end else if (r.op == OP_WRITE) begin
      golden[r.line] = r.data;
      if (r.status_mask == 0)
        r.status_mask = 1 << STATUS_GOOD;
    end else begin
      r.status_mask = 1 << STATUS_REJECTED;
    end
    outstanding[r.txn] = r;
  endfunction

  function automatic void on_response(bit [527:0] response);
    int txn;
    int status;
    int allowed;
    request_record r;
    txn = int'(response[527:514]);
    status = int'(response[513:512]);
    responses_seen++;
    last_activity = cycle;
    if (unanswered.exists(txn)) begin
      check_fail($sformatf("response for transaction %0d (status %0d), a WRITE whose beat was cut off by the header stop", txn, status));
      return;
    end
    if (!outstanding.exists(txn)) begin
      check_fail($sformatf("response for transaction %0d that is not outstanding (status %0d)", txn, status));
      return;
    end
    r = outstanding[txn];
    outstanding.delete(txn);
    if (trace)
      $display("trace cycle %0d: response %0d status %0d", cycle, txn, status);
    latency_of[txn] = int'(cycle - r.accept_cycle);
    response_cycle_of[txn] = cycle;

    // a miss whose fill was lost ends after its wait with a poisoned fill of zero data
    if (r.op == OP_READ && lost_fill_cycle.exists(r.line)) begin
      int unsigned waited;
      int unsigned step_end;
      waited = cycle - lost_fill_cycle[r.line];
      step_end = (lost_fill_count[r.line] / FILL_WAIT_STEP + 3) * FILL_WAIT_STEP;
      note($sformatf("transaction %0d line %h answered %0d cycles after its READ message, status %0d", txn, r.line, waited, status));
      if (waited < FILL_WAIT_MIN || waited > FILL_WAIT_MAX + FILL_PATH_CYCLES)
        check_fail($sformatf("transaction %0d line %h with a lost fill answered %0d cycles after its READ message, outside %0d to %0d",
                             txn, r.line, waited, FILL_WAIT_MIN, FILL_WAIT_MAX + FILL_PATH_CYCLES));
      else if (miss_wait_cycles + FILL_COUNT_SLACK < step_end || miss_wait_cycles > step_end + FILL_PATH_CYCLES)
        check_fail($sformatf("transaction %0d line %h with a lost fill answered at wait count %0d, not at the third step after its message (%0d)",
                             txn, r.line, miss_wait_cycles, step_end));
      else if (model_mode) begin
        void'(model.fill(r.line, '0, 1'b1));
        drain_model();
      end
      if (response[511:0] != '0)
        check_fail($sformatf("transaction %0d line %h with a lost fill returned non-zero data", txn, r.line));
      miss_id_busy[lost_fill_id[r.line]] = 0;
      lost_fill_cycle.delete(r.line);
      lost_fill_count.delete(r.line);
      lost_fill_id.delete(r.line);
      r.status_mask = 1 << STATUS_UNCORRECTABLE;
    end

    if (r.op == OP_READ || r.op == OP_WRITE) begin
      if (line_order[r.line].size() == 0 || line_order[r.line][0] != txn)
        check_fail($sformatf("response for transaction %0d of line %h out of acceptance order", txn, r.line));
      begin
        int order [$];
        order = line_order[r.line];
        foreach (order[i])
          if (order[i] == txn) begin
            order.delete(i);
            break;
          end
        if (order.size() == 0)
          line_order.delete(r.line);
        else
          line_order[r.line] = order;
      end
    end

    allowed = r.status_mask;
    if (model_mode && r.op < 2) begin
      if (!decision_mask.exists(txn) || decision_mask[txn] == 0) begin
        check_fail($sformatf("response for transaction %0d (line %h) before the reference model decided it", txn, r.line));
        allowed = 0;
      end else begin
        allowed = decision_mask[txn];
      end
    end
    if (((allowed >> status) & 1) == 0)
      check_fail($sformatf("transaction %0d line %h op %0d status %0d, allowed mask %b", txn, r.line, r.op, status, allowed[3:0]));

    if (r.op == OP_READ && (status == STATUS_GOOD || status == STATUS_CORRECTED) && response[511:0] != r.expected)
      check_fail($sformatf("data mismatch on READ transaction %0d line %h: line %h version %0d, expected line %h version %0d",
                           txn, r.line, line_owner(response[511:0]), line_version(response[511:0]), line_owner(r.expected),
                           line_version(r.expected)));
    if (r.op != OP_READ && response[511:0] != '0)
      check_fail($sformatf("transaction %0d op %0d returned non-zero data", txn, r.op));
    decision_mask.delete(txn);
  endfunction

  // mesh drivers

  bit free_drive;

  always @(posedge clk) begin
    if (free_drive) begin
      request_active = 0;
    end else if (!rst_n) begin
      if (probe_in_reset && request_queue.size() > 0) begin
        mesh_req_valid <= 1'b1;
        mesh_req_data <= request_queue[0].header;
      end else begin
        mesh_req_valid <= 1'b0;
      end
      request_active = 0;
    end else begin
      if (request_active && mesh_req_valid && mesh_req_ready) begin
        on_request_accepted(request_current);
        request_active = 0;
      end
      if (!request_active && request_queue.size() > 0 && cycle + 1 >= request_queue[0].offer_cycle && rng.chance(request_rate)) begin
        request_current = request_queue.pop_front();
        request_active = 1;
      end
      mesh_req_valid <= request_active;
      if (request_active)
        mesh_req_data <= request_current.header;
    end
  end

  function automatic bit beat_available(beat_record b);
    if (!b.lag)
      return 1;
    if (!write_accept_cycle.exists(b.index))
      return 0;
    return cycle >= write_accept_cycle[b.index] + b.delay;
  endfunction

  always @(posedge clk) begin
    if (free_drive) begin
      beat_active = 0;
    end else if (!rst_n) begin
      if (probe_in_reset && beat_queue.size() > 0) begin
        mesh_wr_valid <= 1'b1;
        mesh_wr_data <= beat_queue[0].data;
      end else begin
        mesh_wr_valid <= 1'b0;
      end
      beat_active = 0;
    end else begin
      if (beat_active && mesh_wr_valid && mesh_wr_ready) begin
        beats_accepted++;
        beat_active = 0;
        last_activity = cycle;
        last_beat_cycle = cycle;
      end
      if (!beat_active && beat_queue.size() > 0 && beat_available(beat_queue[0]) && rng.chance(beat_rate)) begin
        beat_current = beat_queue.pop_front();
        beat_active = 1;
      end
      mesh_wr_valid <= beat_active;
      if (beat_active)
        mesh_wr_data <= beat_current.data;
    end
  end

  always @(posedge clk) begin
    if (rst_n && judging && mesh_rsp_valid && mesh_rsp_ready)
      on_response(mesh_rsp_data);
    if (!free_drive)
      mesh_rsp_ready <= rst_n && rng.chance(response_ready_rate);
  end

  // memory-side agent

  typedef struct {
    int unsigned due;
    addr_t line;
    bit [5:0] miss_id;
    bit [3:0] pid;
    line_t data;
    bit poison;
    bit [15:0] corrupt;
    bit expect_drop;
    bit retry;
  } fill_record;

  typedef struct {
    int kind;
    addr_t line;
    bit [3:0] pid;
    bit poison;
    bit [5:0] miss_id;
    int unsigned cycle;
  } message_record;

  fill_record fill_queue [$];
  fill_record fill_current;
  bit fill_active;
  int stray_fills;
  fill_record stray_fill;
  bit hold_line [addr_t];
  int latency_for_line [addr_t];
  bit [15:0] corrupt_next_fill;
  bit corrupt_next_drop;
  bit [3:0] pid_next_fill;
  bit pid_next_fill_wrong;
  bit [15:0] fill_flip_line [addr_t];
  bit [3:0] fill_pid_line [addr_t];
  bit poison_line [addr_t];
  int fill_corrupt_percent;

  bit miss_id_busy [64];

  // cycles since rst_n with a READ miss waiting for its fill, which the slice's wait bound counts in steps
  always @(posedge clk) begin
    if (rst_n && miss_id_busy.or() != 0)
      miss_wait_cycles <= miss_wait_cycles + 1;
  end
  addr_t miss_id_line [64];
  bit [3:0] miss_id_pid [64];
  int sequence_expected [4];
  expected_message bank_expect [4][$];
  message_record message_log [$];
  int unsigned fill_done_cycle [addr_t];
  int fills_done;
  int fills_dropped;
  int messages_seen;

  int miss_ready_rate;
  int fill_rate;
  int latency_min;
  int latency_max;

  function automatic bit [527:0] fill_word(fill_record f);
    bit [527:0] word;
    word = '0;
    word[511:0] = f.data;
    word[517:512] = f.miss_id;
    word[518] = f.poison;
    word[522:519] = f.pid;
    word[527:523] = code.encode(code_word_t'(word[522:512]), 11, 5);
    word[527:512] ^= f.corrupt;
    return word;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_READ: return "READ";
      KIND_VICTIM: return "VICTIM";
      KIND_WRITE: return "WRITE";
      default: return "READ_NOALLOC";
    endcase
  endfunction

  function automatic bit outstanding_read_for(addr_t line, bit [3:0] pid);
    int order [$];
    if (!line_order.exists(line))
      return 0;
    order = line_order[line];
    foreach (order[i])
      if (outstanding.exists(order[i]) && outstanding[order[i]].op == OP_READ && outstanding[order[i]].pid == pid)
        return 1;
    return 0;
  endfunction

  function automatic void compare_expected(int bank, message_record m, line_t data);
    expected_message e;
    if (bank_expect[bank].size() == 0) begin
      check_fail($sformatf("bank %0d sent %s for line %h that the reference model does not predict", bank, kind_name(m.kind), m.line));
      return;
    end
    e = bank_expect[bank].pop_front();
    if (e.kind != m.kind || e.line != m.line)
      check_fail($sformatf("bank %0d sent %s for line %h, reference model predicts %s for line %h",
                           bank, kind_name(m.kind), m.line, kind_name(e.kind), e.line));
    else begin
      if (e.pid != m.pid)
        check_fail($sformatf("%s line %h partition ID %0d, expected %0d", kind_name(m.kind), m.line, m.pid, e.pid));
      if (e.poison != m.poison)
        check_fail($sformatf("%s line %h poison %0d, expected %0d", kind_name(m.kind), m.line, m.poison, e.poison));
      if (e.check_data && (m.kind == KIND_VICTIM || m.kind == KIND_WRITE) && data != e.data)
        check_fail($sformatf("%s line %h data version %0d, expected version %0d", kind_name(m.kind), m.line,
                             line_version(data), line_version(e.data)));
    end
  endfunction

  function automatic void on_message(bit [575:0] word);
    message_record m;
    addr_t line;
    line_t data;
    int bank;
    code_word_t corrected;
    bit [6:0] check;
    m.line = word[39:0];
    m.kind = int'(word[41:40]);
    m.poison = word[42];
    m.miss_id = word[48:43];
    m.pid = word[52:49];
    m.cycle = cycle;
    line = m.line;
    data = word[575:64];
    bank = int'(line[1:0]);
    messages_seen++;
    last_activity = cycle;
    if (trace)
      $display("trace cycle %0d: %s line %h miss ID %h", cycle, kind_name(m.kind), m.line, m.miss_id);

    check = code.encode(code_word_t'(word[56:0]), 57, 7);
    if (code.decode(code_word_t'(word[56:0]), {3'b000, word[63:57]}, 57, 7, corrected) != DECODE_CLEAN)
      check_fail($sformatf("%s line %h: miss header check bits %h, expected %h", kind_name(m.kind), line, word[63:57], check));
    if (int'(word[56:53]) != sequence_expected[bank])
      check_fail($sformatf("%s line %h: accesses %0d, expected %0d for bank %0d", kind_name(m.kind), line, word[56:53],
                           sequence_expected[bank], bank));
    sequence_expected[bank] = (int'(word[56:53]) + 1) % 16;
    message_log.push_back(m);

    if (m.kind == KIND_VICTIM || m.kind == KIND_WRITE) begin
      if (m.miss_id != 0)
        check_fail($sformatf("%s line %h carries miss ID %h", kind_name(m.kind), line, m.miss_id));
      if (m.kind == KIND_WRITE && m.poison)
        check_fail($sformatf("WRITE line %h carries poison", line));
      if (!pids_seen.exists(line) || !pids_seen[line][m.pid])
        check_fail($sformatf("%s line %h names partition ID %0d, which never accessed it", kind_name(m.kind), line, m.pid));
      if (!m.poison) begin
        if (line_owner(data) != line)
          check_fail($sformatf("%s line %h carries data of line %h", kind_name(m.kind), line, line_owner(data)));
        else if (line_version(data) <= line_version(memory.read(line)))
          check_fail($sformatf("%s line %h version %0d does not follow the stored version %0d", kind_name(m.kind), line,
                               line_version(data), line_version(memory.read(line))));
      end
      if (m.poison)
        memory.write(line, memory.read(line), 1'b1);
      else
        memory.write(line, data, 1'b0);
    end else begin
      fill_record f;
      if (data != '0 || m.poison)
        check_fail($sformatf("%s line %h carries data or poison", kind_name(m.kind), line));
      if (int'(m.miss_id[5:4]) != bank)
        check_fail($sformatf("%s line %h: miss ID %h names bank %0d", kind_name(m.kind), line, m.miss_id, m.miss_id[5:4]));
      if (miss_id_busy[m.miss_id])
        check_fail($sformatf("%s line %h reuses miss ID %h of line %h before its fill", kind_name(m.kind), line, m.miss_id,
                             miss_id_line[m.miss_id]));
      if (!outstanding_read_for(line, m.pid))
        check_fail($sformatf("%s line %h partition ID %0d has no outstanding READ", kind_name(m.kind), line, m.pid));
      miss_id_busy[m.miss_id] = 1;
      miss_id_line[m.miss_id] = line;
      miss_id_pid[m.miss_id] = m.pid;
      f.line = line;
      f.miss_id = m.miss_id;
      f.pid = m.pid;
      f.data = memory.read(line);
      f.poison = memory.is_poisoned(line) || (poison_line.exists(line) && poison_line[line]);
      f.due = cycle + (latency_for_line.exists(line) ? latency_for_line[line] : rng.range(latency_min, latency_max));
      f.corrupt = '0;
      f.expect_drop = 0;
      f.retry = 0;
      // the line's only fill is dropped and memory sends no other
      if (fill_flip_line.exists(line) || fill_pid_line.exists(line)) begin
        if (fill_flip_line.exists(line))
          f.corrupt = fill_flip_line[line];
        else
          f.pid = fill_pid_line[line];
        f.expect_drop = 1;
        lost_fill_cycle[line] = cycle;
        lost_fill_count[line] = miss_wait_cycles;
        lost_fill_id[line] = m.miss_id;
        fill_flip_line.delete(line);
        fill_pid_line.delete(line);
      end else if (corrupt_next_fill != 0) begin
        f.corrupt = corrupt_next_fill;
        f.expect_drop = corrupt_next_drop;
        f.retry = corrupt_next_drop;
        corrupt_next_fill = '0;
      end else if (pid_next_fill_wrong) begin
        f.pid = pid_next_fill;
        f.expect_drop = 1;
        f.retry = 1;
        pid_next_fill_wrong = 0;
      end else if (rng.chance(fill_corrupt_percent)) begin
        f.corrupt = 16'h1 << rng.range(0, 15);
      end
      fill_queue.push_back(f);
    end

    if (model_mode)
      compare_expected(bank, m, data);
  endfunction

  function automatic int pick_fill();
    for (int i = 0; i < fill_queue.size(); i++) begin
      bit blocked;
      blocked = 0;
      for (int j = 0; j < i; j++)
        if (fill_queue[j].line == fill_queue[i].line)
          blocked = 1;
      if (blocked || fill_queue[i].due > cycle)
        continue;
      if (hold_line.exists(fill_queue[i].line) && hold_line[fill_queue[i].line])
        continue;
      return i;
    end
    return -1;
  endfunction

  function automatic void drain_model();
    while (model.emitted.size() > 0) begin
      expected_message e;
      e = model.emitted.pop_front();
      bank_expect[int'(e.line[1:0])].push_back(e);
    end
    while (model.decided.size() > 0) begin
      model_decision d;
      d = model.decided.pop_front();
      decision_way[d.txn] = d.way;
      if (d.status_mask != 0)
        decision_mask[d.txn] = d.status_mask;
    end
  endfunction

  function automatic void on_fill_done(fill_record f);
    last_activity = cycle;
    if (f.expect_drop) begin
      fills_dropped++;
      if (f.retry) begin
        f.corrupt = '0;
        f.expect_drop = 0;
        f.retry = 0;
        f.pid = miss_id_pid[f.miss_id];
        f.due = cycle + 20;
        fill_queue.push_back(f);
      end
      return;
    end
    fills_done++;
    miss_id_busy[f.miss_id] = 0;
    fill_done_cycle[f.line] = cycle;
    if (model_mode) begin
      void'(model.fill(f.line, f.data, f.poison));
      drain_model();
    end
  endfunction

  always @(posedge clk) begin
    if (free_drive) begin
      fill_active = 0;
    end else if (!rst_n) begin
      mem_fill_valid <= 1'b0;
      mem_miss_ready <= 1'b0;
      fill_active = 0;
    end else begin
      if (judging && mem_miss_valid && mem_miss_ready)
        on_message(mem_miss_data);
      if (fill_active && mem_fill_valid && mem_fill_ready) begin
        on_fill_done(fill_current);
        fill_active = 0;
      end
      if (!fill_active && rng.chance(fill_rate)) begin
        int pick;
        pick = pick_fill();
        if (pick >= 0) begin
          fill_current = fill_queue[pick];
          fill_queue.delete(pick);
          fill_active = 1;
        end else if (stray_fills > 0) begin
          fill_current = stray_fill;
          fill_current.miss_id[5:4] = 2'(stray_fills);
          fill_active = 1;
          stray_fills--;
        end
      end
      mem_fill_valid <= fill_active;
      if (fill_active)
        mem_fill_data <= fill_word(fill_current);
      mem_miss_ready <= rng.chance(miss_ready_rate);
    end
  end

  // channel rules on the slice's outputs

  bit previous_rsp_stall;
  bit [527:0] previous_rsp_data;
  bit previous_miss_stall;
  bit [575:0] previous_miss_data;
  int reset_edges;
  bit reset_seen;
  bit sweeping;
  bit sweep_late;
  int sweep_cycles;
  int last_sweep_cycles;
  int unsigned sweep_end_cycle;
  int unsigned release_pclk;
  int last_sweep_pclk;
  int longest_sweep_cycles;
  int longest_sweep_pclk;

  always @(negedge rst_n)
    reset_seen = 1;

  always @(posedge rst_n)
    release_pclk = pclk_count;

  always @(posedge clk) begin
    if (!rst_n || reset_seen) begin
      previous_rsp_stall <= 0;
      previous_miss_stall <= 0;
      reset_seen = !rst_n;
    end else begin
      if (judging && previous_rsp_stall && (!mesh_rsp_valid || mesh_rsp_data != previous_rsp_data))
        check_fail("mesh_rsp_valid fell or its data changed before the transfer");
      if (judging && previous_miss_stall && (!mem_miss_valid || mem_miss_data != previous_miss_data))
        check_fail("mem_miss_valid fell or its data changed before the transfer");
      previous_rsp_stall <= mesh_rsp_valid && !mesh_rsp_ready;
      previous_rsp_data <= mesh_rsp_data;
      previous_miss_stall <= mem_miss_valid && !mem_miss_ready;
      previous_miss_data <= mem_miss_data;
    end
  end

  // reset, sweep and configuration resend
  // The clk logic samples rst_n through two stages and takes its reset on the third edge after the
  // fall, so the registered readies and valids are judged from the fourth edge on. After the release
  // the readies wait for the sweep and for the resend of the configuration, so they are late only once
  // both limits have passed.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (judging && reset_edges >= 4) begin
        if (mesh_req_ready || mesh_wr_ready || mem_fill_ready)
          check_fail($sformatf("a ready is high during rst_n (req %0d wr %0d fill %0d)", mesh_req_ready, mesh_wr_ready, mem_fill_ready));
        if (mesh_rsp_valid || mem_miss_valid)
          check_fail($sformatf("a valid is high during rst_n (rsp %0d miss %0d)", mesh_rsp_valid, mem_miss_valid));
      end
      sweeping = 1;
      sweep_late = 0;
      sweep_cycles = 0;
    end else begin
      reset_edges = 0;
      if (sweeping) begin
        if (mesh_req_ready) begin
          sweeping = 0;
          last_sweep_cycles = sweep_cycles;
          last_sweep_pclk = int'(pclk_count - release_pclk);
          if (last_sweep_cycles > longest_sweep_cycles)
            longest_sweep_cycles = last_sweep_cycles;
          if (last_sweep_pclk > longest_sweep_pclk)
            longest_sweep_pclk = last_sweep_pclk;
          sweep_end_cycle = cycle;
          config_pclk = pclk_count;
        end else begin
          sweep_cycles++;
          if (judging && !sweep_late && sweep_cycles > SWEEP_LIMIT && pclk_count - release_pclk > CONFIG_LIMIT) begin
            sweep_late = 1;
            check_fail($sformatf("mesh_req_ready still low %0d cycles of clk and %0d of pclk after rst_n", sweep_cycles,
                                 pclk_count - release_pclk));
          end
        end
      end
    end
  end

  // mesh stop and memory agent reset with rst_n
  always @(negedge rst_n) begin
    if (model != null) begin
      model.reset();
      shadow.reset();
    end
    outstanding.delete();
    line_order.delete();
    golden.delete();
    decision_mask.delete();
    decision_way.delete();
    request_queue.delete();
    beat_queue.delete();
    fill_queue.delete();
    write_accept_cycle.delete();
    hold_line.delete();
    unanswered.delete();
    lost_fill_cycle.delete();
    lost_fill_count.delete();
    lost_fill_id.delete();
    miss_wait_cycles = 0;
    fill_flip_line.delete();
    fill_pid_line.delete();
    for (int i = 0; i < 64; i++)
      miss_id_busy[i] = 0;
    for (int b = 0; b < 4; b++) begin
      sequence_expected[b] = 0;
      bank_expect[b].delete();
    end
    writes_queued = 0;
    write_headers_accepted = 0;
    request_active = 0;
    beat_active = 0;
    fill_active = 0;
  end

  // watchdog

  int unsigned watchdog_limit;

  always @(posedge clk) begin
    if (!finished && cycle > watchdog_limit) begin
      check_fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_limit));
      finish_run();
    end
    // a miss whose fill was lost waits far longer, and its test bounds that wait itself
    if (!finished && judging && rst_n && lost_fill_cycle.size() == 0 && (outstanding.size() > 0 || request_queue.size() > 0)
        && cycle - last_activity > 5000) begin
      check_fail($sformatf("watchdog: no transfer for 5000 cycles with %0d requests outstanding and %0d queued",
                           outstanding.size(), request_queue.size()));
      finish_run();
    end
  end

  function automatic void finish_run();
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d failed checks)", errors);
      $error("%0d failed checks", errors);
    end
    $finish;
  endfunction

  // step state

  bit apb_busy;
  int config_writes;
  bit [15:0] allocated [16];
  int unsigned release_cycle;
  int first_access_pid;
  addr_t first_access_line;
  int armed_kind;
  addr_t pool [$];
  bit traffic_on;
  int traffic_write_percent;
  int traffic_reject_percent;
  int traffic_header_flip_percent;
  int traffic_pids [$];

  // throughput window

  bit measure_on;
  int measure_cycles;
  int measure_count;

  always @(posedge clk)
    if (measure_on && rst_n) begin
      measure_cycles++;
      if (request_active && mesh_req_valid && mesh_req_ready)
        measure_count++;
    end

  // request header stop

  always @(posedge clk) begin
    if (stop_watch && rst_n && cycle == stop_cycle + 1)
      stop_req_ready_next = mesh_req_ready;
    if (stop_watch && rst_n && cycle >= stop_cycle + STOP_EDGE && (mesh_req_ready || mesh_wr_ready))
      check_fail($sformatf("ready high %0d cycles after an uncorrectable request header (req %0d wr %0d)",
                           cycle - stop_cycle, mesh_req_ready, mesh_wr_ready));
  end

  // pins driven for the steps, because only module-level processes settle the slice's combinational paths

  bit rst_n_target;
  bit presetn_target;
  event pin_update;

  always @(pin_update) begin
    rst_n = rst_n_target;
    presetn = presetn_target;
  end

  bit apb_request;
  bit apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit apb_complete;
  bit [31:0] apb_result;
  bit apb_result_error;
  int apb_result_waits;
  bit apb_result_aborted;
  int apb_phase;

  always @(posedge pclk) begin
    if (free_drive) begin
      apb_psel <= rng.chance(50);
      apb_penable <= rng.chance(50);
      apb_pwrite <= rng.chance(50);
      apb_paddr <= 12'(rng.next());
      apb_pwdata <= rng.next();
      apb_phase = 0;
    end else if (apb_phase != 0 && !presetn) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_result = '0;
      apb_result_error = 0;
      apb_result_aborted = 1;
      apb_phase = 0;
      apb_complete = 1;
    end else if (apb_phase == 0) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_request) begin
        apb_request = 0;
        apb_psel <= 1'b1;
        apb_pwrite <= apb_request_write;
        apb_paddr <= apb_request_address;
        apb_pwdata <= apb_request_data;
        apb_result_waits = 0;
        apb_result_aborted = 0;
        apb_phase = 1;
      end
    end else if (apb_phase == 1) begin
      apb_penable <= 1'b1;
      apb_phase = 2;
    end else if (apb_pready) begin
      apb_result = apb_prdata;
      apb_result_error = apb_pslverr;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_phase = 0;
      apb_complete = 1;
    end else begin
      apb_result_waits++;
      if (apb_result_waits > 100) begin
        check_fail($sformatf("APB access to %h has no apb_pready after 100 cycles", apb_paddr));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_result = '0;
        apb_result_error = 1;
        apb_phase = 0;
        apb_complete = 1;
      end
    end
  end

  always @(posedge clk)
    if (free_drive) begin
      mesh_req_valid <= rng.chance(50);
      mesh_req_data <= {rng.next(), rng.next(), rng.next()};
      mesh_wr_valid <= rng.chance(50);
      mesh_wr_data <= rng.line_value();
      mem_fill_valid <= rng.chance(50);
      mem_fill_data <= {rng.line_value(), rng.next()};
      mesh_rsp_ready <= rng.chance(50);
      mem_miss_ready <= rng.chance(50);
    end

  // the steps sit in a class so that the simulator builds each one once instead of at every call
  class llc_bench;

    function int next_txn();
      int candidate;
      for (int tries = 0; tries < 16384; tries++) begin
        candidate = txn_counter;
        txn_counter = (txn_counter + 1) % 16384;
        if (!outstanding.exists(candidate))
          return candidate;
      end
      return txn_counter;
    endfunction

    function bit [79:0] encode_request(bit [79:0] header);
      header[79:72] = code.encode(code_word_t'(header[71:0]), 72, 8);
      return header;
    endfunction

    function request_record make_request(int op, addr_t line, bit [3:0] pid);
      request_record r;
      r.txn = next_txn();
      r.op = op;
      r.line = line;
      r.pid = pid;
      r.node = rng.next() & 12'hFFF;
      r.data = '0;
      if (op == OP_WRITE) begin
        version_counter++;
        r.data = make_line(line, version_counter);
      end
      r.expected = '0;
      r.header = encode_request(request_fields(line, op, pid, r.txn[13:0], r.node));
      r.served = 1;
      r.bad_header = 0;
      r.lag = rng.chance(lag_percent);
      r.delay = rng.range(0, lag_max);
      r.status_mask = 0;
      r.accept_cycle = 0;
      r.offer_cycle = 0;
      return r;
    endfunction

    function void push_request(request_record r);
      if (r.op == OP_WRITE) begin
        beat_record b;
        b.data = r.data;
        b.lag = r.lag;
        b.delay = r.delay;
        b.index = writes_queued;
        writes_queued++;
        beat_queue.push_back(b);
      end
      if (request_queue.size() == 0 && outstanding.size() == 0)
        last_activity = cycle;
      // a reused transaction number must not find the answer of its earlier use
      response_cycle_of.delete(r.txn);
      latency_of.delete(r.txn);
      request_queue.push_back(r);
    endfunction

    // APB master

    task apb_access(input bit write, input bit [11:0] address, input bit [31:0] value,
                    output bit [31:0] read_value, output bit error, output int waits, output bit aborted);
      while (apb_busy)
        @(posedge pclk);
      apb_busy = 1;
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = value;
      apb_complete = 0;
      apb_request = 1;
      while (!apb_complete)
        @(posedge pclk);
      read_value = apb_result;
      error = apb_result_error;
      waits = apb_result_waits;
      aborted = apb_result_aborted;
      apb_busy = 0;
    endtask

    function bit fast_register(bit [11:0] address);
      return address == REG_CTRL || address == REG_INTERVAL || address == REG_INJECT
             || (address >= REG_WAYMASK && address < REG_WAYMASK + 64);
    endfunction

    task apb_write(input bit [11:0] address, input bit [31:0] value);
      bit [31:0] unused;
      bit error;
      int waits;
      bit aborted;
      apb_access(1, address, value, unused, error, waits, aborted);
      if (aborted)
        return;
      if (error)
        check_fail($sformatf("APB write to %h answered apb_pslverr", address));
      if (waits != 0)
        check_fail($sformatf("APB write to %h took %0d wait cycles", address, waits));
      if (address == REG_CTRL || address == REG_INTERVAL || (address >= REG_WAYMASK && address < REG_WAYMASK + 64)) begin
        config_writes++;
        config_pclk = pclk_count;
      end
    endtask

    task apb_read(input bit [11:0] address, output bit [31:0] value);
      bit error;
      int waits;
      bit aborted;
      apb_access(0, address, 32'h0, value, error, waits, aborted);
      if (aborted)
        return;
      if (error)
        check_fail($sformatf("APB read of %h answered apb_pslverr", address));
      if (fast_register(address) && waits != 0)
        check_fail($sformatf("APB read of %h took %0d wait cycles", address, waits));
      if (!fast_register(address) && waits > APB_SLOW_LIMIT)
        check_fail($sformatf("APB read of %h took %0d wait cycles, over %0d", address, waits, APB_SLOW_LIMIT));
    endtask

    task apb_expect(input bit [11:0] address, input bit [31:0] wanted, input bit [31:0] field, input string what);
      bit [31:0] value;
      apb_read(address, value);
      if ((value & field) != (wanted & field))
        check_fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, wanted, field));
    endtask

    task apb_expect_error(input bit write, input bit [11:0] address);
      bit [31:0] value;
      bit error;
      int waits;
      bit aborted;
      apb_access(write, address, 32'hA5A5_5A5A, value, error, waits, aborted);
      if (!error)
        check_fail($sformatf("APB %s of %h did not answer apb_pslverr", write ? "write" : "read", address));
      if (!write && value != 0)
        check_fail($sformatf("APB read of unlisted %h returned %h", address, value));
      if (waits != 0)
        check_fail($sformatf("APB %s of %h answered apb_pslverr after %0d wait cycles", write ? "write" : "read", address, waits));
    endtask

    function void set_rst_n(bit value);
      rst_n_target = value;
      -> pin_update;
    endfunction

    function void set_presetn(bit value);
      presetn_target = value;
      if (value)
        config_pclk = pclk_count;
      -> pin_update;
    endfunction

    // cycle helpers

    task clocks(int count);
      repeat (count) @(posedge clk);
    endtask

    task pclk_cycles(int count);
      repeat (count) @(posedge pclk);
    endtask

    function bit held(addr_t line);
      return hold_line.exists(line) && hold_line[line];
    endfunction

    // requests and fills that a test holds back on purpose do not count
    function bit traffic_idle();
      foreach (outstanding[txn])
        if (!held(outstanding[txn].line))
          return 0;
      foreach (fill_queue[i])
        if (!held(fill_queue[i].line))
          return 0;
      return request_queue.size() == 0 && !request_active && !fill_active && beat_queue.size() == 0 && !beat_active;
    endfunction

    task wait_quiet(int settle);
      int unsigned start;
      start = cycle;
      while (!traffic_idle()) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          check_fail($sformatf("traffic did not drain: %0d outstanding, %0d queued, %0d fills queued",
                               outstanding.size(), request_queue.size(), fill_queue.size()));
          finish_run();
        end
      end
      clocks(settle);
    endtask

    task wait_accepted(int txn);
      int unsigned start;
      start = cycle;
      while (!outstanding.exists(txn) && !response_cycle_of.exists(txn)) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          check_fail($sformatf("transaction %0d was never accepted", txn));
          return;
        end
      end
    endtask

    task wait_response(int txn);
      int unsigned start;
      start = cycle;
      while (!response_cycle_of.exists(txn)) begin
        @(posedge clk);
        if (cycle - start > 10000) begin
          check_fail($sformatf("transaction %0d got no response", txn));
          return;
        end
      end
    endtask

    task wait_message(addr_t line, int kind);
      int unsigned start;
      bit seen;
      start = cycle;
      seen = 0;
      while (!seen) begin
        foreach (message_log[i])
          if (message_log[i].line == line && message_log[i].kind == kind)
            seen = 1;
        if (!seen) begin
          @(posedge clk);
          if (cycle - start > 5000) begin
            check_fail($sformatf("no %s message for line %h", kind_name(kind), line));
            return;
          end
        end
      end
    endtask

    function void check_expectations(string where);
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < bank_expect[b].size(); i++)
          check_fail($sformatf("%s: bank %0d never sent the predicted %s for line %h", where, b,
                               kind_name(bank_expect[b][i].kind), bank_expect[b][i].line));
        bank_expect[b].delete();
      end
      if (model.waiting.size() > 0)
        check_fail($sformatf("%s: the reference model still has %0d waiting requests", where, model.waiting.size()));
    endfunction

    function addr_t line_at(int bank, int set, bit [31:0] tag_value);
      return {tag_value, set[5:0], bank[1:0]};
    endfunction

    // request helpers

    task issue(int op, addr_t line, bit [3:0] pid, output int txn);
      request_record r;
      r = make_request(op, line, pid);
      if (model_mode && op < 2) begin
        void'(model.request(op, line, pid, r.data, r.txn));
        drain_model();
      end
      push_request(r);
      txn = r.txn;
      if (trace)
        $display("trace cycle %0d: issue %0d op %0d line %h pid %0d", cycle, txn, op, line, pid);
    endtask

    task step(int op, addr_t line, bit [3:0] pid, output int txn);
      issue(op, line, pid, txn);
      wait_quiet(8);
      check_expectations($sformatf("%s of line %h", op == OP_READ ? "READ" : "WRITE", line));
    endtask

    task step_expect(int op, addr_t line, bit [3:0] pid, int status, string what);
      int txn;
      issue(op, line, pid, txn);
      if (decision_mask.exists(txn) && decision_mask[txn] != (1 << status))
        check_fail($sformatf("%s: the reference model decided status mask %b, the test expects status %0d", what,
                             decision_mask[txn], status));
      wait_quiet(8);
      check_expectations(what);
    endtask

    task set_masks(bit [15:0] masks [16]);
      for (int i = 0; i < 16; i++)
        apb_write(REG_WAYMASK + 12'(4 * i), {16'h0, masks[i]});
      model.set_masks(masks);
      for (int i = 0; i < 16; i++)
        wait_activemask(i, masks[i]);
    endtask

    // a read that starts after the crossing limit must see the value
    task wait_activemask(int pid, bit [15:0] value, string what = "");
      bit [31:0] read_value;
      int unsigned start;
      do begin
        start = pclk_count;
        apb_read(REG_ACTIVEMASK + 12'(4 * pid), read_value);
        if (read_value[15:0] == value)
          return;
      end while (start < config_pclk + CONFIG_LIMIT);
      check_fail($sformatf("%sACTIVEMASK[%0d] reads %h %0d pclk cycles after the configuration changed, expected %h",
                           what == "" ? "" : {what, ": "}, pid, read_value[15:0], start - config_pclk, value));
    endtask

    // resets

    task release_clk_reset();
      set_rst_n(1'b1);
      release_cycle = cycle;
    endtask

    // sub-cycle offsets keep the reset edges away from the clock edges
    task reset_pulse(bit clk_domain, bit apb_domain, real length);
      #(rng.range(100, 1100) / 1000.0);
      if (clk_domain)
        set_rst_n(1'b0);
      if (apb_domain)
        set_presetn(1'b0);
      #(length);
      if (clk_domain)
        release_clk_reset();
      if (apb_domain)
        set_presetn(1'b1);
    endtask

    task first_access_in_reset(output int txn);
      request_record r;
      r = make_request(OP_READ, line_at(rng.range(0, 3), rng.range(4, 63), rng.next()),
                       first_access_pid >= 0 ? 4'(first_access_pid) : 4'(rng.range(0, 15)));
      first_access_line = r.line;
      if (model_mode) begin
        void'(model.request(OP_READ, r.line, r.pid, r.data, r.txn));
        drain_model();
      end
      push_request(r);
      txn = r.txn;
    endtask

    // rst_n with an access offered throughout
    task clk_reset_with_access(real length);
      int txn;
      int saved_rate;
      saved_rate = request_rate;
      request_rate = 100;
      probe_in_reset = 1;
      #(rng.range(100, 1100) / 1000.0);
      set_rst_n(1'b0);
      #0.01;
      first_access_in_reset(txn);
      #(length - 0.01);
      release_clk_reset();
      wait_accepted(txn);
      probe_in_reset = 0;
      request_rate = saved_rate;
      wait_response(txn);
    endtask

    task power_on(bit [31:0] interval_value);
      int txn;
      set_rst_n(1'b0);
      set_presetn(1'b0);
      #(RESET_NS + 3.3);
      set_presetn(1'b1);
      judging = 1;
      pclk_cycles(3);
      if (interval_value != 0)
        apb_write(REG_INTERVAL, interval_value);
      @(posedge clk);
      probe_in_reset = 1;
      request_rate = 100;
      first_access_in_reset(txn);
      #0.37;
      release_clk_reset();
      wait_accepted(txn);
      probe_in_reset = 0;
      wait_response(txn);
      config_writes = 0;
    endtask

    // random traffic

    task build_pool(int lines, int sets_per_bank, int banks);
      pool.delete();
      for (int i = 0; i < lines; i++)
        pool.push_back(line_at(rng.range(0, banks - 1), rng.range(0, sets_per_bank - 1), rng.range(0, 7) + 32'h100));
    endtask

    function request_record random_request();
      request_record r;
      int op;
      int roll;
      roll = rng.range(0, 99);
      if (roll < traffic_reject_percent)
        op = rng.range(2, 3);
      else if (roll < traffic_reject_percent + traffic_write_percent)
        op = OP_WRITE;
      else
        op = OP_READ;
      r = make_request(op, pool[rng.range(0, pool.size() - 1)],
                       traffic_pids.size() > 0 ? 4'(traffic_pids[rng.range(0, traffic_pids.size() - 1)])
                                               : 4'(rng.range(0, 15)));
      if (rng.chance(traffic_header_flip_percent))
        r.header[rng.range(0, 79)] ^= 1'b1;
      return r;
    endfunction

    task traffic(int count, int max_queue);
      for (int i = 0; i < count; i++) begin
        while (request_queue.size() >= max_queue || !traffic_on || !rst_n)
          @(posedge clk);
        push_request(random_request());
      end
    endtask

    // statistics

    task read_stat(int pid, int which, output longint unsigned value);
      bit [31:0] word;
      apb_read(REG_STATS + 12'(32 * pid + 4 * which), word);
      value = (which == STAT_OUTSTANDING || which == STAT_STALL) ? word : word[23:0];
    endtask

    task check_log(bit [11:0] address, bit [31:0] wanted, bit [31:0] field, string what);
      apb_expect(address, wanted, field, what);
    endtask

    function bit [31:0] error_log(bit double_error, int bank, int set, int way, int count);
      return {16'(count), 2'b00, 4'(way), 6'(set), 2'(bank), double_error, 1'b1};
    endfunction

    task arm_inject(bit tag_error, int bank, bit double_flip, int bit_a, int bit_b);
      bit [31:0] value;
      value = '0;
      value[0] = tag_error;
      value[1] = !tag_error;
      value[3:2] = 2'(bank);
      value[4] = double_flip;
      value[13:5] = 9'(bit_a);
      value[22:14] = 9'(bit_b);
      armed_kind = code.injected_kind(tag_error ? 45 : 266, bit_a, bit_b, double_flip);
      apb_write(REG_INJECT, value);
      apb_expect(REG_INJECT, value, 32'h007F_FFFF, "INJECT read back");
      for (int tries = 0; tries < 40; tries++) begin
        apb_read(REG_STATUS, value);
        if (value[2])
          return;
      end
      check_fail("STATUS bit 2 did not rise after an INJECT write");
    endtask

    task wait_inject_written();
      bit [31:0] value;
      for (int tries = 0; tries < 40; tries++) begin
        apb_read(REG_STATUS, value);
        if (!value[2])
          return;
      end
      check_fail("STATUS bit 2 stayed high after the armed write");
    endtask

    // workload

    task test_workload();
      addr_t working [4][$];
      addr_t warm [$];
      int txn;
      int worst;
      int order [4];
      real load_start;
      real load_end;
      real idle_start;
      real idle_end;

      watchdog_limit = 40000;
      power_on(0);
      request_rate = 100;
      beat_rate = 100;
      response_ready_rate = 100;
      miss_ready_rate = 100;
      fill_rate = 100;
      lag_percent = 0;
      latency_min = 8;
      latency_max = 24;

      // working set
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 64; s++)
          for (int k = 0; k < 2; k++) begin
            working[b].push_back(line_at(b, s, 32'h4000 + k));
            warm.push_back(line_at(b, s, 32'h4000 + k));
          end
      for (int i = warm.size() - 1; i > 0; i--) begin
        int j;
        addr_t held;
        j = rng.range(0, i);
        held = warm[i];
        warm[i] = warm[j];
        warm[j] = held;
      end
      foreach (warm[i]) begin
        while (request_queue.size() > 32)
          @(posedge clk);
        push_request(make_request(OP_READ, warm[i], 4'(rng.range(0, 15))));
      end
      wait_quiet(20);

      // uncontended hit latency
      worst = 0;
      for (int i = 0; i < 16; i++) begin
        issue(OP_READ, working[i % 4][rng.range(0, 127)], 4'(i), txn);
        wait_response(txn);
        if (latency_of[txn] > worst)
          worst = latency_of[txn];
        clocks(16);
      end
      $display("FIGURE hit_latency_cycles %0d", worst);
      if (worst > 10)
        check_fail($sformatf("uncontended READ hit took %0d cycles, over the limit of 10", worst));

      // sustained load
      for (int i = 0; i < 2800; i++) begin
        addr_t line;
        int op;
        if (i % 4 == 0) begin
          for (int b = 0; b < 4; b++)
            order[b] = b;
          for (int b = 3; b > 0; b--) begin
            int j;
            int held;
            j = rng.range(0, b);
            held = order[b];
            order[b] = order[j];
            order[j] = held;
          end
        end
        if (rng.chance(2))
          line = line_at(order[i % 4], rng.range(0, 63), 32'h9000 + i);
        else
          line = working[order[i % 4]][rng.range(0, 127)];
        op = rng.chance(30) ? OP_WRITE : OP_READ;
        push_request(make_request(op, line, 4'(rng.range(0, 15))));
      end
      clocks(300);
      measure_cycles = 0;
      measure_count = 0;
      load_start = $realtime;
      measure_on = 1;
      while (measure_cycles < 2000)
        @(posedge clk);
      measure_on = 0;
      load_end = $realtime;
      $display("FIGURE requests_per_kcycle %0d", measure_count * 1000 / measure_cycles);
      $display("FIGURE load_start_ns %0.1f", load_start);
      $display("FIGURE load_end_ns %0.1f", load_end);
      if (request_queue.size() == 0)
        check_fail("the load ran dry inside the measured window");
      wait_quiet(100);

      // idle window
      idle_start = $realtime;
      clocks(2200);
      idle_end = $realtime;
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      $display("FIGURE idle_end_ns %0.1f", idle_end);

      // pair and crossbar order
      response_order(0, 2, working);
      response_order(3, 1, working);
      response_order(1, 2, working);
      miss_order(2, 0);
      miss_order(1, 3);
      miss_order(0, 3);
      for (int b = 0; b < 4; b++)
        miss_hold(b);

      if (requests_accepted == 0 || messages_seen == 0)
        check_fail("the workload made no traffic");
    endtask

    // two banks get two requests each while the channel is held, so that beats of both banks wait at once. Each pair
    // and the crossbar must then serve the bank that did not go last.
    task response_order(int first_bank, int second_bank, addr_t working [4][$]);
      int txn [4];
      int banks [4];
      banks = '{first_bank, second_bank, first_bank, second_bank};
      response_ready_rate = 0;
      clocks(2);
      for (int i = 0; i < 4; i++)
        issue(OP_READ, working[banks[i]][i], 4'(i), txn[i]);
      clocks(40);
      response_ready_rate = 100;
      for (int i = 0; i < 4; i++)
        wait_response(txn[i]);
      for (int i = 1; i < 4; i++)
        if (response_cycle_of[txn[i]] <= response_cycle_of[txn[i - 1]])
          check_fail($sformatf("held responses of banks %0d and %0d: beat %0d of bank %0d left in cycle %0d, not after beat %0d",
                               first_bank, second_bank, i, banks[i], response_cycle_of[txn[i]], i - 1));
      wait_quiet(8);
    endtask

    task miss_order(int first_bank, int second_bank);
      int txn [4];
      int banks [4];
      addr_t lines [4];
      int position [4];
      banks = '{first_bank, second_bank, first_bank, second_bank};
      miss_ready_rate = 0;
      clocks(2);
      for (int i = 0; i < 4; i++) begin
        lines[i] = line_at(banks[i], 8 + i, 32'hB000 + 32'h10 * first_bank + second_bank);
        issue(OP_READ, lines[i], 4'(i), txn[i]);
      end
      clocks(40);
      miss_ready_rate = 100;
      for (int i = 0; i < 4; i++)
        wait_message(lines[i], KIND_READ);
      for (int i = 0; i < 4; i++)
        position[i] = message_index(lines[i], KIND_READ, 0);
      for (int i = 1; i < 4; i++)
        if (position[i] <= position[i - 1])
          check_fail($sformatf("held misses of banks %0d and %0d: READ %0d of bank %0d left before READ %0d",
                               first_bank, second_bank, i, banks[i], i - 1));
      for (int i = 0; i < 4; i++)
        wait_response(txn[i]);
      wait_quiet(8);
    endtask

    // eight READ misses of one bank while mem_miss is held fill the miss arbiter's skid, the merge's output register
    // and the bank's skid in the merge. They drain against a random mem_miss_ready, so the bank's miss output must
    // hold a valid beat while its ready falls.
    task miss_hold(int bank);
      int txn [8];
      addr_t lines [8];
      miss_ready_rate = 0;
      clocks(2);
      for (int i = 0; i < 8; i++) begin
        lines[i] = line_at(bank, 16 + i, 32'hC000 + 32'h10 * bank);
        issue(OP_READ, lines[i], 4'(i), txn[i]);
      end
      clocks(60);
      miss_ready_rate = 50;
      for (int i = 0; i < 8; i++)
        wait_message(lines[i], KIND_READ);
      miss_ready_rate = 100;
      for (int i = 0; i < 8; i++)
        wait_response(txn[i]);
      wait_quiet(8);
    endtask

    // victims and read-back

    function int message_index(addr_t line, int kind, int after);
      for (int i = after; i < message_log.size(); i++)
        if (message_log[i].line == line && message_log[i].kind == kind)
          return i;
      return -1;
    endfunction

    task test_victim_order();
      bit [15:0] masks [16];
      int txn;
      int read_back;
      int victim_at;
      int read_at;
      addr_t a;
      addr_t b;
      addr_t c;
      addr_t lines [$];

      power_on(0);
      model_mode = 1;
      request_rate = 100;
      apb_write(REG_CTRL, 32'h0);
      for (int i = 0; i < 16; i++)
        masks[i] = 16'hFFFF;
      masks[2] = 16'h0001;
      masks[4] = 16'h0002;
      set_masks(masks);

      // dirty victim, read-back by another ID
      for (int k = 0; k < 8; k++) begin
        a = line_at(k % 4, 3 + k, 32'h10 + 2 * k);
        b = line_at(k % 4, 3 + k, 32'h11 + 2 * k);
        message_log.delete();
        step(OP_WRITE, a, 2, txn);
        issue(OP_READ, b, 2, txn);
        issue(OP_READ, a, 3, read_back);
        wait_quiet(8);
        check_expectations("dirty victim and read-back");
        victim_at = message_index(a, KIND_VICTIM, 0);
        read_at = message_index(a, KIND_READ, 0);
        if (victim_at < 0 || read_at < 0 || read_at < victim_at)
          check_fail($sformatf("line %h: VICTIM at %0d and READ at %0d on the miss channel", a, victim_at, read_at));
      end

      // read-back by the evicting ID
      for (int k = 0; k < 4; k++) begin
        a = line_at(k, 20 + k, 32'h40 + 2 * k);
        b = line_at(k, 20 + k, 32'h41 + 2 * k);
        message_log.delete();
        step(OP_WRITE, a, 4, txn);
        latency_for_line[b] = 80;
        issue(OP_READ, b, 4, txn);
        issue(OP_READ, a, 4, read_back);
        wait_quiet(8);
        check_expectations("read-back behind a one-way miss");
        read_at = message_index(a, KIND_READ, 0);
        if (read_at >= 0 && message_log[read_at].cycle <= fill_done_cycle[b])
          check_fail($sformatf("READ of line %h left before the fill of line %h", a, b));
      end

      // clean victims
      for (int k = 0; k < 4; k++) begin
        a = line_at(k, 30 + k, 32'h60 + 2 * k);
        b = line_at(k, 30 + k, 32'h61 + 2 * k);
        step(OP_READ, a, 2, txn);
        step(OP_READ, b, 2, txn);
        step(OP_READ, a, 2, txn);
      end

      // replacement order in a full set
      lines.delete();
      for (int i = 0; i < 18; i++)
        lines.push_back(line_at(1, 40, 32'h200 + i));
      for (int i = 0; i < 16; i++)
        step(i % 3 == 0 ? OP_WRITE : OP_READ, lines[i], 0, txn);
      step(OP_READ, lines[5], 0, txn);
      step(OP_READ, lines[16], 0, txn);
      step(OP_WRITE, lines[17], 0, txn);
      step(OP_READ, lines[0], 0, txn);
      step(OP_READ, lines[1], 0, txn);
      step(OP_READ, lines[5], 0, txn);

      // aging by the shortfall, full set in every bank
      for (int k = 0; k < 4; k++) begin
        lines.delete();
        for (int i = 0; i < 40; i++)
          lines.push_back(line_at(k, 44, 32'h400 + 64 * k + i));
        for (int i = 0; i < 16; i++)
          step(OP_WRITE, lines[i], 0, txn);
        for (int i = 0; i < 15; i++)
          step(OP_READ, lines[i], 0, txn);
        step(OP_WRITE, lines[16], 0, txn);
        step(OP_READ, lines[16], 0, txn);
        for (int i = 17; i < 32; i++)
          step(OP_WRITE, lines[i], 0, txn);
        step(OP_READ, lines[11], 0, txn);
        step(OP_READ, lines[20], 0, txn);
        step(OP_READ, lines[27], 0, txn);
        for (int i = 32; i < 40; i++)
          step(OP_WRITE, lines[i], 0, txn);
        for (int i = 0; i < 40; i++)
          step(OP_READ, lines[i], 0, txn);
      end

      // hit under miss
      a = line_at(2, 50, 32'h300);
      b = line_at(2, 51, 32'h301);
      c = line_at(3, 50, 32'h302);
      step(OP_READ, b, 0, txn);
      step(OP_READ, c, 0, txn);
      latency_for_line[a] = 300;
      issue(OP_READ, a, 0, txn);
      wait_message(a, KIND_READ);
      issue(OP_READ, b, 1, read_back);
      wait_response(read_back);
      issue(OP_READ, c, 1, read_back);
      wait_response(read_back);
      if (fill_done_cycle.exists(a))
        note("the hits did not pass the outstanding miss");
      wait_quiet(8);
      check_expectations("hit under miss");

      // random traffic, one-way masks
      model_mode = 0;
      request_rate = 80;
      traffic_write_percent = 45;
      traffic_pids.delete();
      traffic_pids.push_back(0);
      traffic_pids.push_back(2);
      traffic_pids.push_back(4);
      build_pool(12, 2, 4);
      traffic(1500, 16);
      wait_quiet(8);
    endtask

    // pending ways and one-way masks

    task wait_fill(addr_t line);
      int unsigned start;
      start = cycle;
      while (!fill_done_cycle.exists(line)) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          check_fail($sformatf("no fill for line %h", line));
          return;
        end
      end
    endtask

    function void expect_after_fill(int txn, addr_t line, string what);
      if (!response_cycle_of.exists(txn) || !fill_done_cycle.exists(line) || response_cycle_of[txn] <= fill_done_cycle[line])
        check_fail($sformatf("%s: transaction %0d was answered before the fill of line %h", what, txn, line));
    endfunction

    task test_pending_masks();
      bit [15:0] masks [16];
      int txn;
      int read_b;
      int write_b;
      int read_c;
      int at;
      addr_t a;
      addr_t b;
      addr_t c;
      addr_t d;
      addr_t lines [$];

      power_on(0);
      model_mode = 1;
      request_rate = 100;
      apb_write(REG_CTRL, 32'h0);

      // every WAYMASK bit at 0 and at 1, read back and in use
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 16; i++) begin
          masks[i] = 16'hA5F0 ^ {4{4'(i)}};
          if (pass == 1)
            masks[i] = ~masks[i];
          apb_write(REG_WAYMASK + 12'(4 * i), {16'h0, masks[i]});
        end
        for (int i = 0; i < 16; i++)
          apb_expect(REG_WAYMASK + 12'(4 * i), {16'h0, masks[i]}, 32'hFFFF, $sformatf("WAYMASK[%0d] read back", i));
        for (int i = 0; i < 16; i++)
          wait_activemask(i, masks[i], $sformatf("WAYMASK[%0d] in use", i));
      end

      // ID 10 kept off way 0
      for (int i = 0; i < 16; i++)
        masks[i] = 16'hFFFF;
      masks[10] = 16'hFFFE;
      masks[11] = 16'h0001;
      set_masks(masks);
      for (int i = 0; i < 16; i++)
        step(OP_WRITE, line_at(1, 3, 32'hF00 + i), 10, txn);
      message_log.delete();
      step(OP_WRITE, line_at(1, 3, 32'hF10), 11, txn);
      if (message_log.size() != 0)
        check_fail($sformatf("the WRITE on way 0 sent %0d messages after ID 10 filled its 15 ways", message_log.size()));
      step(OP_READ, line_at(1, 3, 32'hF10), 11, txn);
      step(OP_READ, line_at(1, 3, 32'hF10), 10, txn);

      masks[10] = 16'hFFFF;
      masks[11] = 16'hFFFF;
      masks[2] = 16'h0001;
      masks[3] = 16'h0000;
      set_masks(masks);

      // same-line request behind a sleeping one, from the protocol model
      a = 40'h00_0000_0014;
      b = 40'h00_0000_0114;
      latency_for_line[a] = 200;
      issue(OP_READ, a, 1, txn);
      issue(OP_READ, b, 2, read_b);
      issue(OP_WRITE, b, 1, write_b);
      wait_fill(a);
      issue(OP_READ, b, 1, txn);
      wait_quiet(8);
      check_expectations("same-line request behind a sleeping one");
      expect_after_fill(read_b, a, "READ of the line behind a sleeping request");
      expect_after_fill(write_b, a, "WRITE of the line behind a sleeping request");

      // the WRITE comes after the first READ has left the queue and takes a lower entry than the sleeping READ
      for (int k = 0; k < 4; k++) begin
        a = line_at(k, 40 + k, 32'h900);
        b = line_at(k, 40 + k, 32'h901);
        latency_for_line[a] = 200;
        issue(OP_READ, a, 1, txn);
        issue(OP_READ, b, 2, read_b);
        clocks(8 * k + 8);
        issue(OP_WRITE, b, 1, write_b);
        wait_fill(a);
        issue(OP_READ, b, 1, txn);
        wait_quiet(8);
        check_expectations("late same-line WRITE behind a sleeping request");
        expect_after_fill(read_b, a, "READ of the line behind a sleeping request, late WRITE");
        expect_after_fill(write_b, a, "WRITE accepted late behind a sleeping request");
      end

      // write behind a read that is not allocated, from the protocol model
      c = 40'h00_0000_0228;
      latency_for_line[c] = 200;
      message_log.delete();
      issue(OP_READ, c, 3, read_c);
      issue(OP_WRITE, c, 1, write_b);
      wait_fill(c);
      issue(OP_READ, c, 1, txn);
      wait_quiet(8);
      check_expectations("write behind a read that is not allocated");
      expect_after_fill(write_b, c, "WRITE behind a READ_NOALLOC");
      if (message_log.size() != 1 || message_log[0].kind != KIND_READ_NOALLOC)
        check_fail($sformatf("%0d messages on the miss channel for a READ_NOALLOC and a WRITE", message_log.size()));

      masks[2] = 16'hFFFF;
      masks[3] = 16'hFFFF;
      masks[1] = 16'h0010;
      masks[5] = 16'h00C0;
      masks[6] = 16'h0010;
      set_masks(masks);

      // two misses to one set
      for (int k = 0; k < 4; k++) begin
        b = line_at(k, 5 + k, 32'h500 + 2 * k);
        c = line_at(k, 5 + k, 32'h501 + 2 * k);
        latency_for_line[b] = 120;
        latency_for_line[c] = 4;
        message_log.delete();
        issue(OP_READ, b, 1, txn);
        issue(OP_READ, c, k % 2 == 0 ? 1 : 6, read_c);
        wait_quiet(8);
        check_expectations("second miss to a one-way set");
        at = message_index(c, KIND_READ, 0);
        if (at >= 0 && message_log[at].cycle <= fill_done_cycle[b])
          check_fail($sformatf("READ of line %h left before the fill of the pending line %h", c, b));
        step(OP_READ, c, 0, txn);
        step(OP_READ, b, 0, txn);
        step(OP_READ, c, 0, txn);
      end

      // three misses against a two-way mask
      for (int k = 0; k < 4; k++) begin
        lines.delete();
        for (int i = 0; i < 3; i++) begin
          lines.push_back(line_at(k, 12 + k, 32'h600 + 4 * k + i));
          latency_for_line[lines[i]] = i == 0 ? 20 : 140;
        end
        for (int i = 0; i < 3; i++)
          issue(OP_READ, lines[i], 5, txn);
        wait_quiet(8);
        check_expectations("third miss against a two-way mask");
        for (int i = 0; i < 3; i++)
          step(OP_READ, lines[i], 0, txn);
      end

      // requests behind a pending line
      for (int k = 0; k < 4; k++) begin
        d = line_at(k, 20 + k, 32'h700 + k);
        latency_for_line[d] = 150;
        issue(OP_READ, d, 0, txn);
        issue(OP_READ, d, 3, txn);
        issue(OP_WRITE, d, 3, txn);
        issue(OP_READ, d, 1, txn);
        issue(OP_WRITE, d, 5, txn);
        issue(OP_READ, d, 0, txn);
        wait_quiet(8);
        check_expectations("requests behind a pending line");
      end

      // one-way IDs behind a pending line
      for (int k = 0; k < 4; k++) begin
        b = line_at(k, 30 + k, 32'h800 + k);
        latency_for_line[b] = 60;
        issue(OP_READ, b, 1, txn);
        issue(OP_READ, b, 6, txn);
        issue(OP_WRITE, b, 1, txn);
        issue(OP_READ, b, 6, txn);
        wait_quiet(8);
        check_expectations("one-way IDs behind a pending line");
      end

      // random traffic with narrow masks
      model_mode = 0;
      request_rate = 90;
      latency_min = 30;
      latency_max = 120;
      traffic_pids.delete();
      traffic_pids.push_back(1);
      traffic_pids.push_back(5);
      traffic_pids.push_back(6);
      traffic_pids.push_back(0);
      traffic_write_percent = 30;
      build_pool(16, 2, 4);
      traffic(1200, 16);
      wait_quiet(8);
    endtask

    // write misses

    task test_write_miss();
      bit [15:0] masks [16];
      int txn;
      addr_t a;
      addr_t b;
      addr_t c;
      addr_t d;
      addr_t lines [$];

      power_on(0);
      model_mode = 1;
      request_rate = 100;
      apb_write(REG_CTRL, 32'h0);
      for (int i = 0; i < 16; i++)
        masks[i] = 16'hFFFF;
      masks[2] = 16'h0200;
      masks[7] = 16'h0000;
      set_masks(masks);

      // full mask
      for (int k = 0; k < 4; k++) begin
        a = line_at(k, 2, 32'hA00 + k);
        step(OP_WRITE, a, 0, txn);
        step(OP_READ, a, 0, txn);
        step(OP_WRITE, a, 3, txn);
        step(OP_READ, a, 9, txn);
      end
      lines.delete();
      for (int i = 0; i < 18; i++)
        lines.push_back(line_at(3, 9, 32'hB00 + i));
      for (int i = 0; i < 17; i++)
        step(OP_WRITE, lines[i], 0, txn);
      step(OP_READ, lines[0], 0, txn);
      step(OP_WRITE, lines[17], 0, txn);
      step(OP_READ, lines[1], 0, txn);

      // one-way mask
      for (int k = 0; k < 4; k++) begin
        b = line_at(k, 4, 32'hC00 + 2 * k);
        c = line_at(k, 4, 32'hC01 + 2 * k);
        step(OP_WRITE, b, 2, txn);
        step(OP_WRITE, c, 2, txn);
        step(OP_READ, b, 2, txn);
        step(OP_READ, c, 0, txn);
      end

      // empty mask
      for (int k = 0; k < 4; k++) begin
        d = line_at(k, 6, 32'hD00 + k);
        step(OP_WRITE, d, 7, txn);
        step(OP_READ, d, 7, txn);
        step(OP_READ, d, 7, txn);
        step(OP_WRITE, d, 7, txn);
        step(OP_READ, d, 0, txn);
        step(OP_WRITE, d, 7, txn);
        step(OP_READ, d, 0, txn);
        step(OP_READ, d, 7, txn);
      end

      // write miss behind a pending way
      for (int k = 0; k < 4; k++) begin
        a = line_at(k, 8, 32'hE00 + 2 * k);
        b = line_at(k, 8, 32'hE01 + 2 * k);
        latency_for_line[a] = 100;
        issue(OP_READ, a, 2, txn);
        issue(OP_WRITE, b, 2, txn);
        issue(OP_READ, b, 0, txn);
        wait_quiet(8);
        check_expectations("write miss behind a pending way");
      end

      // random write-heavy traffic
      model_mode = 0;
      request_rate = 90;
      traffic_write_percent = 60;
      traffic_pids.delete();
      traffic_pids.push_back(0);
      traffic_pids.push_back(2);
      traffic_pids.push_back(7);
      build_pool(20, 3, 4);
      traffic(1500, 16);
      wait_quiet(8);
    endtask

    // way allocation

    typedef struct {
      int pid;
      int sampled_set;
      int cycle_length;
      int rounds;
      int repeats;
      int misses;
      int write_every;
    } access_pattern;

    function int bank_load(int bank);
      int count;
      count = 0;
      foreach (outstanding[txn])
        if (outstanding[txn].line[1:0] == 2'(bank))
          count++;
      return count;
    endfunction

    function addr_t sampled_line(int sampled_set, int tag_value);
      return {17'h0, 15'(tag_value), 4'h0, 4'(sampled_set)};
    endfunction

    // samples four cycles apart, and no bank queue fills, so the ingress never holds one back
    task run_patterns(access_pattern patterns [$], int unsigned deadline);
      addr_t accesses [16][$];
      int ops [16][$];
      int position [16];
      bit any;
      int txn;
      foreach (patterns[n]) begin
        access_pattern p;
        int count;
        p = patterns[n];
        count = 0;
        for (int r = 0; r < p.rounds; r++)
          for (int i = 0; i < p.cycle_length; i++)
            for (int e = 0; e <= (i == 0 ? p.repeats : 0); e++) begin
              accesses[p.pid].push_back(sampled_line(p.sampled_set, 16'h0100 + 16 * p.pid + i));
              ops[p.pid].push_back(r > 0 && p.write_every > 0 && count % p.write_every == 0 ? OP_WRITE : OP_READ);
              count++;
            end
        for (int m = 0; m < p.misses; m++) begin
          accesses[p.pid].push_back(line_at(m % 4, 16 + (m / 4) % 40, 32'h0004_0000 + 32'h100 * p.pid + m + 32'h10000 * seed[3:0]));
          ops[p.pid].push_back(OP_READ);
        end
        position[p.pid] = 0;
      end
      any = 1;
      while (any) begin
        any = 0;
        foreach (patterns[n]) begin
          int pid;
          addr_t line;
          pid = patterns[n].pid;
          if (position[pid] < accesses[pid].size()) begin
            line = accesses[pid][position[pid]];
            while (bank_load(int'(line[1:0])) >= 2)
              @(posedge clk);
            issue(ops[pid][position[pid]], line, 4'(pid), txn);
            position[pid]++;
            any = 1;
            wait_accepted(txn);
            clocks(3);
          end
        end
      end
      wait_quiet(4);
      if (cycle > deadline)
        check_fail($sformatf("allocation traffic ran %0d cycles past its window", cycle - deadline));
    endtask

    // interval end by polling SAMPLES
    task wait_interval_end(int pid, output int unsigned end_low, output int unsigned end_high);
      longint unsigned value;
      int unsigned previous;
      value = 0;
      end_low = cycle;
      for (int tries = 0; tries < 400 && value == 0; tries++) begin
        previous = cycle;
        read_stat(pid, STAT_SAMPLES, value);
        if (value == 0)
          end_low = previous;
      end
      end_high = cycle;
      if (value == 0)
        check_fail($sformatf("no interval completed for ID %0d", pid));
    endtask

    // the first interval starts at the end of the sweep
    function void check_first_end(int unsigned end_low, int unsigned end_high);
      if (sweep_end_cycle + 8192 + 32 < end_low || sweep_end_cycle + 8192 > end_high + 32)
        check_fail($sformatf("the first interval ended between %0d and %0d cycles after the sweep, not 8192",
                             end_low - sweep_end_cycle, end_high - sweep_end_cycle));
    endfunction

    // with sixteen IDs only the reads the allocation needs fit before the next end
    task check_allocation(int unsigned end_low, int unsigned end_high, string what, bit every_count,
                          output int unsigned next_low, output int unsigned next_high);
      bit active [16];
      longint unsigned busy [16];
      longint unsigned fills [16];
      longint unsigned value;
      longint unsigned hits;
      longint unsigned misses;
      bit [15:0] masks [16];
      bit [31:0] word;

      for (int i = 0; i < 16; i++) begin
        active[i] = requests_by_pid[i] != 0;
        busy[i] = 0;
        fills[i] = 0;
      end
      for (int pid = 0; pid < 16; pid++) begin
        if (!active[pid]) begin
          if (every_count) begin
            read_stat(pid, STAT_FILLS, value);
            if (value != 0)
              check_fail($sformatf("%s: ID %0d FILLS %0d with no request", what, pid, value));
          end
          continue;
        end
        read_stat(pid, STAT_BUSY, busy[pid]);
        read_stat(pid, STAT_FILLS, fills[pid]);
        read_stat(pid, STAT_SAMPLES, value);
        if (value != shadow.samples[pid])
          check_fail($sformatf("%s: ID %0d SAMPLES %0d, reference %0d", what, pid, value, shadow.samples[pid]));
        read_stat(pid, STAT_SHADOWHITS, value);
        if (value != shadow.shadow_hits(pid))
          check_fail($sformatf("%s: ID %0d SHADOWHITS %0d, reference %0d", what, pid, value, shadow.shadow_hits(pid)));
        if (busy[pid] > 8192)
          check_fail($sformatf("%s: ID %0d BUSY %0d in an interval of 8192 cycles", what, pid, busy[pid]));
        if (every_count) begin
          read_stat(pid, STAT_HITS, hits);
          read_stat(pid, STAT_MISSES, misses);
          if (hits + misses != longint'(requests_by_pid[pid]))
            check_fail($sformatf("%s: ID %0d HITS %0d + MISSES %0d, but %0d requests", what, pid, hits, misses, requests_by_pid[pid]));
          // every miss of these runs is a READ whose fill ends inside the interval
          if (fills[pid] != misses)
            check_fail($sformatf("%s: ID %0d FILLS %0d but MISSES %0d", what, pid, fills[pid], misses));
          read_stat(pid, STAT_OUTSTANDING, value);
          if (value < busy[pid] || (value == 0) != (busy[pid] == 0))
            check_fail($sformatf("%s: ID %0d OUTSTANDING %0d against BUSY %0d", what, pid, value, busy[pid]));
          read_stat(pid, STAT_STALL, value);
          if (value != shadow.stall(pid, busy[pid], fills[pid], misses))
            check_fail($sformatf("%s: ID %0d STALL %0d, reference %0d", what, pid, value, shadow.stall(pid, busy[pid], fills[pid], misses)));
        end
        $display("%s: ID %0d busy %0d fills %0d samples %0d shadow %0d", what, pid, busy[pid], fills[pid], shadow.samples[pid],
                 shadow.shadow_hits(pid));
      end
      if (cycle > end_low + 8192)
        check_fail($sformatf("%s: the statistics were still being read %0d cycles after the interval end", what, cycle - end_low));
      apb_read(REG_DROPS, word);
      if (word[23:0] != 0)
        check_fail($sformatf("%s: DROPS %0d with samples four cycles apart", what, word[23:0]));

      // the next interval is empty, so its end clears the counts
      next_low = cycle;
      next_high = cycle;
      for (int pid = 0; pid < 16; pid++)
        if (active[pid] && shadow.samples[pid] != 0) begin
          value = 1;
          for (int tries = 0; tries < 400 && value != 0; tries++) begin
            int unsigned start;
            start = cycle;
            read_stat(pid, STAT_SAMPLES, value);
            if (value != 0)
              next_low = start;
          end
          next_high = cycle;
          if (value != 0)
            check_fail($sformatf("%s: the interval after the traffic never ended", what));
          break;
        end
      if (next_high < end_low + 8192 || next_low > end_high + 8192)
        check_fail($sformatf("%s: an interval lasted between %0d and %0d cycles, not 8192", what, next_low - end_high, next_high - end_low));

      // an interval with no active ID leaves the masks
      void'(shadow.allocate(active, busy, fills, masks));
      while (cycle < end_high + 8192 + 64 || cycle < next_high + 64)
        @(posedge clk);
      for (int i = 0; i < 16; i++) begin
        apb_read(REG_ACTIVEMASK + 12'(4 * i), word);
        if (word[15:0] != masks[i])
          check_fail($sformatf("%s: ACTIVEMASK[%0d] %h, reference %h", what, i, word[15:0], masks[i]));
        allocated[i] = masks[i];
      end
    endtask

    function access_pattern pattern(int pid, int sampled_set, int cycle_length, int rounds, int repeats, int misses,
                                    int write_every);
      access_pattern p;
      p.pid = pid;
      p.sampled_set = sampled_set;
      p.cycle_length = cycle_length;
      p.rounds = rounds;
      p.repeats = repeats;
      p.misses = misses;
      p.write_every = write_every;
      return p;
    endfunction

    task start_interval_counts();
      shadow.clear_interval();
      for (int i = 0; i < 16; i++)
        requests_by_pid[i] = 0;
    endtask

    // masks in use hold between interval ends while ALLOC_EN is 1
    task expect_held_mask(int pid, string what);
      apb_expect(REG_ACTIVEMASK + 12'(4 * pid), {16'h0, allocated[pid]}, 32'hFFFF, what);
    endtask

    task sampled_reads(int pid, int count, int tag_base, int spacing);
      int txn;
      for (int i = 0; i < count; i++) begin
        issue(OP_READ, sampled_line(i % 4, tag_base + i), 4'(pid), txn);
        if (spacing > 0) begin
          wait_accepted(txn);
          clocks(spacing - 1);
        end
      end
      wait_quiet(4);
    endtask

    task test_alloc_two();
      access_pattern patterns [$];
      int unsigned end_low;
      int unsigned end_high;
      int unsigned next_low;
      int unsigned next_high;
      int unsigned pass_low;
      int unsigned pass_high;
      longint unsigned samples;
      longint unsigned misses;
      longint unsigned busy;
      longint unsigned fills;
      bit [31:0] drops;
      addr_t held;
      int txn;
      int unsigned start;

      watchdog_limit = 200000;
      latency_min = 20;
      latency_max = 70;
      request_rate = 100;
      beat_rate = 100;
      lag_percent = 0;
      track_shadow = 1;
      start_interval_counts();
      first_access_pid = 3;
      power_on(32'd8192);

      // ID 3 gains at once, writes too and misses enough for a STALL above 0, ID 10 gains only after six more ways
      patterns.push_back(pattern(3, 2, 2, 14, 1, 40, 3));
      patterns.push_back(pattern(10, 5, 7, 9, 0, 24, 0));
      clocks(100);
      run_patterns(patterns, release_cycle + 7800);
      expect_held_mask(3, "ACTIVEMASK before the first interval end");
      wait_interval_end(3, end_low, end_high);
      check_first_end(end_low, end_high);
      check_allocation(end_low, end_high, "two IDs", 1, next_low, next_high);

      // WAYMASK stored under ALLOC_EN
      apb_write(REG_WAYMASK + 12'(4 * 3), 32'h0000_0007);
      clocks(400);
      expect_held_mask(3, "ACTIVEMASK while ALLOC_EN is 1");
      apb_expect(REG_WAYMASK + 12'(4 * 3), 32'h7, 32'hFFFF, "stored WAYMASK");
      apb_write(REG_CTRL, 32'h0);
      wait_activemask(3, 16'h0007);
      wait_activemask(10, 16'hFFFF);
      wait_activemask(0, 16'hFFFF);

      // samples in the pass after an end, then a burst outside it
      track_shadow = 0;
      pass_low = end_low;
      pass_high = end_high;
      while (pass_high + 8 < cycle) begin
        pass_low += 8192;
        pass_high += 8192;
      end
      while (cycle < pass_high + 8)
        @(posedge clk);
      sampled_reads(3, 6, 16'h3100, 4);
      while (cycle < pass_high + 4096 + 16)
        @(posedge clk);
      sampled_reads(3, 16, 16'h3000, 0);
      apb_read(REG_DROPS, drops);
      if (drops[23:0] == 0)
        check_fail("DROPS 0 after sixteen samples in consecutive cycles");
      if (cycle > pass_low + 8192 - 200)
        check_fail("the burst ran into the next interval end");

      // DROPS counts since rst_n
      while (cycle < pass_high + 8192 + 200)
        @(posedge clk);
      read_stat(3, STAT_SAMPLES, samples);
      if (samples + drops[23:0] != 22)
        check_fail($sformatf("SAMPLES %0d and DROPS %0d, but 22 sampled requests were served", samples, drops[23:0]));
      apb_expect(REG_DROPS, drops, 32'hFF_FFFF, "DROPS over an interval end");
      while (cycle < pass_high + 2 * 8192 + 200)
        @(posedge clk);
      apb_expect(REG_STATS + 12'(32 * 3 + 4 * STAT_SAMPLES), 32'h0, 32'hFF_FFFF, "SAMPLES[3] of an empty interval");
      apb_expect(REG_DROPS, drops, 32'hFF_FFFF, "DROPS over a second interval end");
      fork
        clk_reset_with_access(RESET_NS + 100.0);
        begin
          @(negedge rst_n);
          apb_write(REG_INTERVAL, 32'd100000);
        end
      join
      apb_expect(REG_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after rst_n");
      apb_expect(REG_STATS + 12'(32 * 3 + 4 * STAT_HITS), 32'h0, 32'hFFFF_FFFF, "HITS[3] after rst_n");

      // miss cost and STALL saturate: one miss held over 65536 cycles beside 65600 WRITE misses
      held = line_at(0, 50, 32'h7_0000);
      hold_line[held] = 1;
      issue(OP_READ, held, 5, txn);
      wait_message(held, KIND_READ);
      start = cycle;
      for (int i = 0; i < 65600; i++) begin
        while (request_queue.size() >= 8)
          @(posedge clk);
        push_request(make_request(OP_WRITE, line_at(i % 4, 8 + (i / 4) % 40, 32'h8_0000 + i), 4'd5));
      end
      while (cycle < start + 66000)
        @(posedge clk);
      hold_line[held] = 0;
      wait_quiet(8);
      if (cycle > sweep_end_cycle + 100000 - 200)
        check_fail("the saturation traffic ran past its interval");
      while (cycle < sweep_end_cycle + 100000 + 200)
        @(posedge clk);
      read_stat(5, STAT_MISSES, misses);
      read_stat(5, STAT_BUSY, busy);
      read_stat(5, STAT_FILLS, fills);
      if (misses != 65601 || fills != 1 || busy < 66000)
        check_fail($sformatf("ID 5 MISSES %0d FILLS %0d BUSY %0d, expected 65601, 1 and at least 66000", misses, fills, busy));
      apb_expect(REG_STATS + 12'(32 * 5 + 4 * STAT_STALL), 32'(shadow.stall(5, busy, fills, misses)), 32'hFFFF_FFFF,
                 "STALL[5] with a saturated miss cost");
    endtask

    task test_alloc_sixteen();
      access_pattern patterns [$];
      int unsigned end_low;
      int unsigned end_high;
      int unsigned next_low;
      int unsigned next_high;

      watchdog_limit = 130000;
      latency_min = 20;
      latency_max = 50;
      request_rate = 100;
      lag_percent = 0;

      // values under 8192 act as 8192
      track_shadow = 1;
      start_interval_counts();
      power_on(32'd100);
      for (int i = 0; i < 16; i++)
        patterns.push_back(pattern(i, i, (i % 4) + 1, 3, i % 2, 2, 0));
      clocks(100);
      run_patterns(patterns, release_cycle + 7800);
      wait_interval_end(0, end_low, end_high);
      check_first_end(end_low, end_high);
      check_allocation(end_low, end_high, "sixteen IDs", 0, next_low, next_high);

      // second update with five IDs, clear of the pass after the end
      start_interval_counts();
      patterns.delete();
      patterns.push_back(pattern(1, 3, 3, 6, 1, 6, 0));
      patterns.push_back(pattern(4, 7, 4, 8, 0, 12, 0));
      patterns.push_back(pattern(8, 11, 2, 5, 0, 4, 0));
      patterns.push_back(pattern(13, 14, 16, 1, 0, 8, 0));
      // ID 6 gains more per way from two ways than from one
      patterns.push_back(pattern(6, 9, 2, 2, 0, 2, 0));
      patterns.push_back(pattern(6, 10, 3, 5, 0, 0, 0));
      while (cycle < next_high + 4096 + 16)
        @(posedge clk);
      run_patterns(patterns, next_low + 8192 - 400);
      expect_held_mask(4, "ACTIVEMASK between interval ends");
      wait_interval_end(4, end_low, end_high);
      check_allocation(end_low, end_high, "five IDs", 1, next_low, next_high);

      // a hit at position 0 while position 7 holds an entry, then that entry
      start_interval_counts();
      patterns.delete();
      patterns.push_back(pattern(2, 12, 8, 3, 1, 4, 0));
      while (cycle < next_high + 4096 + 16)
        @(posedge clk);
      run_patterns(patterns, next_low + 8192 - 400);
      wait_interval_end(2, end_low, end_high);
      check_allocation(end_low, end_high, "one ID with an empty mask", 1, next_low, next_high);

      // rst_n cuts an interval that holds counts of every ID
      patterns.delete();
      for (int i = 0; i < 16; i++)
        patterns.push_back(pattern(i, 15 - i, 2, 2, 0, 1, 0));
      while (cycle < next_high + 4096 + 16)
        @(posedge clk);
      run_patterns(patterns, next_low + 8192 - 400);
      first_access_pid = 7;
      fork
        clk_reset_with_access(RESET_NS);
        begin
          @(negedge rst_n);
          start_interval_counts();
        end
      join

      // IDs 1, 5, 9 and 13 share a sampled set and a row address in their own shadow macros
      patterns.delete();
      for (int i = 1; i < 16; i += 4)
        patterns.push_back(pattern(i, 6, 2, 2, 0, 1, 0));
      patterns.push_back(pattern(2, 9, 3, 2, 0, 2, 0));
      patterns.push_back(pattern(7, 12, 1, 3, 0, 2, 0));
      fork
        run_patterns(patterns, sweep_end_cycle + 7800);
        for (int pid = 0; pid < 16; pid++)
          for (int which = STAT_HITS; which <= STAT_FILLS; which++) begin
            longint unsigned value;
            read_stat(pid, which, value);
            if (value != 0)
              check_fail($sformatf("statistic %0d of ID %0d reads %0d after rst_n", which, pid, value));
          end
      join
      if (cycle > sweep_end_cycle + 8192 - 100)
        check_fail($sformatf("the statistics after rst_n were read until %0d cycles after the sweep", cycle - sweep_end_cycle));
      wait_interval_end(7, end_low, end_high);
      check_first_end(end_low, end_high);
      check_allocation(end_low, end_high, "first interval after rst_n", 1, next_low, next_high);
    endtask

    // tag errors

    task test_ecc_tag();
      bit [15:0] masks [16];
      int txn;
      int way;
      int s;
      addr_t a;
      addr_t b;
      addr_t c;
      addr_t y;
      addr_t z;
      addr_t w;
      addr_t d;
      addr_t e;
      addr_t f;
      addr_t g;
      addr_t h;

      power_on(0);
      model_mode = 1;
      request_rate = 100;
      apb_write(REG_CTRL, 32'h0);
      for (int i = 0; i < 16; i++)
        masks[i] = 16'hFFFF;
      masks[1] = 16'h0002;
      set_masks(masks);

      // single tag error from a fill
      a = line_at(1, 3, 32'h1_0000);
      hold_line[a] = 1;
      issue(OP_READ, a, 0, txn);
      wait_message(a, KIND_READ);
      arm_inject(1, 1, 0, 5, 0);
      hold_line[a] = 0;
      wait_quiet(8);
      wait_inject_written();
      way = decision_way[txn];
      model.tag_error[model.index_of(a)][way] = armed_kind;
      step_expect(OP_READ, a, 0, STATUS_GOOD, "READ after a single tag error");
      check_log(REG_TAGERR, error_log(0, 1, 3, way, 1), 32'hFFFF_3FFF, "TAGERR after a single tag error");

      // single check-bit error, dirty way
      b = line_at(2, 7, 32'h1_0001);
      arm_inject(1, 2, 0, 41, 0);
      issue(OP_WRITE, b, 4, txn);
      wait_quiet(8);
      wait_inject_written();
      way = decision_way[txn];
      model.tag_error[model.index_of(b)][way] = armed_kind;
      step_expect(OP_READ, b, 0, STATUS_GOOD, "READ of a dirty line after a single tag error");
      check_log(REG_TAGERR, error_log(0, 2, 7, way, 2), 32'hFFFF_3FFF, "TAGERR after a check-bit error");

      // double error on a dirty way
      c = line_at(3, 9, 32'h1_0002);
      y = line_at(3, 9, 32'h1_0003);
      z = line_at(3, 9, 32'h1_0004);
      w = line_at(3, 9, 32'h1_0005);
      step(OP_READ, z, 0, txn);
      arm_inject(1, 3, 1, 3, 20);
      issue(OP_WRITE, c, 0, txn);
      wait_quiet(8);
      wait_inject_written();
      way = decision_way[txn];
      model.tag_error[model.index_of(c)][way] = armed_kind;
      step_expect(OP_READ, c, 0, STATUS_UNCORRECTABLE, "READ of a line lost by a double tag error");
      check_log(REG_TAGERR, error_log(1, 3, 9, way, 3), 32'hFFFF_3FFF, "TAGERR after a double tag error");
      step_expect(OP_READ, z, 0, STATUS_GOOD, "READ hit in a set that lost a dirty line");
      step_expect(OP_READ, y, 0, STATUS_UNCORRECTABLE, "READ miss in a set that lost a dirty line");
      step_expect(OP_WRITE, w, 5, STATUS_GOOD, "WRITE in a set that lost a dirty line");
      step_expect(OP_READ, w, 0, STATUS_GOOD, "READ of a line written after the loss");
      step_expect(OP_READ, y, 2, STATUS_UNCORRECTABLE, "second READ miss in the marked set");

      // double error on a pending way
      d = line_at(0, 11, 32'h1_0006);
      e = line_at(0, 11, 32'h1_0007);
      arm_inject(1, 0, 1, 10, 40);
      hold_line[d] = 1;
      issue(OP_READ, d, 1, txn);
      wait_message(d, KIND_READ);
      clocks(8);
      wait_inject_written();
      way = decision_way[txn];
      s = model.index_of(d);
      model.tag_error[s][way] = armed_kind;
      step_expect(OP_READ, e, 0, STATUS_UNCORRECTABLE, "READ miss that finds a double error on a pending way");
      hold_line[d] = 0;
      wait_response(txn);
      wait_quiet(8);
      check_expectations("fill of an invalidated way");
      step_expect(OP_READ, d, 0, STATUS_UNCORRECTABLE, "READ of a line whose fill was not stored");
      check_log(REG_TAGERR, error_log(1, 0, 11, way, 4), 32'hFFFF_3FFF, "TAGERR after a double error on a pending way");

      // bits past the tag word
      f = line_at(1, 13, 32'h1_0008);
      arm_inject(1, 1, 1, 50, 300);
      step(OP_WRITE, f, 0, txn);
      wait_inject_written();
      step_expect(OP_READ, f, 0, STATUS_GOOD, "READ after an injection past the tag word");
      check_log(REG_TAGERR, error_log(1, 0, 11, way, 4), 32'hFFFF_3FFF, "TAGERR unchanged by an injection past the word");

      // both state bits of a clean way, so the state read is not clean
      g = line_at(2, 15, 32'h1_0009);
      h = line_at(2, 15, 32'h1_000A);
      step(OP_READ, h, 0, txn);
      hold_line[g] = 1;
      issue(OP_READ, g, 0, txn);
      wait_message(g, KIND_READ);
      arm_inject(1, 2, 1, 32, 33);
      hold_line[g] = 0;
      wait_quiet(8);
      wait_inject_written();
      way = decision_way[txn];
      model.tag_error[model.index_of(g)][way] = armed_kind;
      step_expect(OP_READ, g, 0, STATUS_UNCORRECTABLE, "READ of a clean line whose state bits failed");
      check_log(REG_TAGERR, error_log(1, 2, 15, way, 5), 32'hFFFF_3FFF, "TAGERR after a double error in the state bits");
      step_expect(OP_READ, h, 3, STATUS_GOOD, "READ hit in the set marked through a clean way");
      step_expect(OP_READ, line_at(2, 15, 32'h1_000B), 0, STATUS_UNCORRECTABLE, "READ miss in the set marked through a clean way");

      // rst_n clears marks and log
      clk_reset_with_access(RESET_NS);
      wait_quiet(8);
      check_expectations("first access after rst_n");
      apb_write(REG_CTRL, 32'h0);
      model.set_masks(masks);
      apb_expect(REG_TAGERR, 32'h0, 32'hFFFF_FFFF, "TAGERR after rst_n");
      step_expect(OP_READ, c, 0, STATUS_GOOD, "READ of the lost line after rst_n");
      step_expect(OP_READ, y, 0, STATUS_GOOD, "READ miss in the formerly marked set after rst_n");
      step_expect(OP_READ, d, 0, STATUS_GOOD, "READ in the other marked set after rst_n");
      step_expect(OP_READ, line_at(2, 15, 32'h1_000B), 0, STATUS_GOOD, "READ miss in the set marked through a clean way, after rst_n");

      // a single tag error in each way of two sets, with alternating tag bits swapped between the sets
      for (int k = 0; k < 32; k++) begin
        int way_index;
        way_index = k % 16;
        s = 20 + k / 16;
        a = line_at(3, s, ((way_index + k / 16) % 2 == 0 ? 32'hAAAA_AA00 : 32'h5555_5500) + way_index);
        arm_inject(1, 3, 0, (7 * k + 2) % 45, 0);
        issue(OP_WRITE, a, k < 16 ? 4'd0 : 4'd15, txn);
        wait_quiet(8);
        wait_inject_written();
        way = decision_way[txn];
        if (way != way_index)
          check_fail($sformatf("WRITE miss %0d in a set filled from way 0 took way %0d", way_index, way));
        model.tag_error[model.index_of(a)][way] = armed_kind;
        step_expect(OP_READ, a, 0, STATUS_GOOD, $sformatf("READ after a single tag error in way %0d of set %0d", way_index, s));
        check_log(REG_TAGERR, error_log(0, 3, s, way, k + 1), 32'hFFFF_3FFF,
                  $sformatf("TAGERR after a single tag error in way %0d of set %0d", way_index, s));
      end
    endtask

    // data errors and poison

    task test_ecc_data();
      bit [15:0] masks [16];
      int txn;
      int way;
      int dirty_way;
      addr_t a;
      addr_t b;
      addr_t c;
      addr_t d;
      addr_t e;
      addr_t g;
      addr_t h;
      addr_t lines [$];
      request_record r;
      request_record rejected;
      fill_record f;
      bit [31:0] log_value;
      int count;
      int bit_a;
      int bank;
      int row;
      bit double_flip;

      watchdog_limit = 720000;
      power_on(0);
      model_mode = 1;
      request_rate = 100;
      apb_write(REG_CTRL, 32'h0);
      for (int i = 0; i < 16; i++)
        masks[i] = 16'hFFFF;
      masks[1] = 16'h0004;
      masks[8] = 16'h0001;
      set_masks(masks);

      // single data error
      a = line_at(1, 5, 32'h2_0000);
      arm_inject(0, 1, 0, 7, 0);
      issue(OP_WRITE, a, 0, txn);
      wait_quiet(8);
      wait_inject_written();
      way = decision_way[txn];
      model.data_error[model.index_of(a)][way] = armed_kind;
      step_expect(OP_READ, a, 0, STATUS_CORRECTED, "READ of a line with a single data error");
      check_log(REG_DATAERR, error_log(0, 1, 5, way, 1), 32'hFFFF_7FFF, "DATAERR after a single data error");
      step_expect(OP_READ, a, 3, STATUS_CORRECTED, "second READ keeps the stored error");
      check_log(REG_DATAERR, error_log(0, 1, 5, way, 2), 32'hFFFF_7FFF, "DATAERR counts every read");
      step_expect(OP_WRITE, a, 0, STATUS_GOOD, "WRITE over a line with a single error");
      step_expect(OP_READ, a, 0, STATUS_GOOD, "READ after the line was written again");

      // check-bit error from a fill
      b = line_at(2, 6, 32'h2_0001);
      hold_line[b] = 1;
      issue(OP_READ, b, 0, txn);
      wait_message(b, KIND_READ);
      arm_inject(0, 2, 0, 260, 0);
      hold_line[b] = 0;
      wait_quiet(8);
      wait_inject_written();
      way = decision_way[txn];
      model.data_error[model.index_of(b)][way] = armed_kind;
      step_expect(OP_READ, b, 0, STATUS_CORRECTED, "READ of a filled line with a check-bit error");
      check_log(REG_DATAERR, error_log(0, 2, 6, way, 3), 32'hFFFF_7FFF, "DATAERR after a check-bit error");

      // double error on a hit
      c = line_at(3, 7, 32'h2_0002);
      arm_inject(0, 3, 1, 1, 200);
      issue(OP_WRITE, c, 0, txn);
      wait_quiet(8);
      wait_inject_written();
      way = decision_way[txn];
      model.data_error[model.index_of(c)][way] = armed_kind;
      step_expect(OP_READ, c, 0, STATUS_UNCORRECTABLE, "READ of a line with a double data error");
      check_log(REG_DATAERR, error_log(1, 3, 7, way, 4), 32'hFFFF_7FFF, "DATAERR after a double data error");

      // poisoned dirty victim
      d = line_at(0, 8, 32'h2_0003);
      e = line_at(0, 8, 32'h2_0004);
      g = line_at(0, 8, 32'h2_0005);
      arm_inject(0, 0, 1, 30, 31);
      issue(OP_WRITE, d, 1, txn);
      wait_quiet(8);
      wait_inject_written();
      dirty_way = decision_way[txn];
      model.data_error[model.index_of(d)][dirty_way] = armed_kind;
      step(OP_READ, e, 1, txn);
      if (!memory.is_poisoned(d))
        check_fail("the poisoned VICTIM did not reach memory");
      step_expect(OP_READ, d, 0, STATUS_UNCORRECTABLE, "READ miss of a line stored poisoned");
      step_expect(OP_READ, d, 3, STATUS_UNCORRECTABLE, "READ hit of a line stored from a poisoned fill");

      // clean poisoned copy evicted silently
      message_log.delete();
      step(OP_READ, g, 8, txn);
      if (model.find_way(d, WAY_CLEAN) >= 0)
        check_fail("the READ of the one-way ID did not evict the poisoned copy");
      if (message_index(d, KIND_VICTIM, 0) >= 0)
        check_fail($sformatf("eviction of the clean poisoned line %h sent VICTIM", d));
      step_expect(OP_WRITE, d, 0, STATUS_GOOD, "WRITE over a poisoned line");
      step_expect(OP_READ, d, 0, STATUS_GOOD, "READ after a WRITE replaced the poisoned line");

      // poisoned fill
      h = line_at(1, 9, 32'h2_0006);
      poison_line[h] = 1;
      step_expect(OP_READ, h, 0, STATUS_UNCORRECTABLE, "READ answered by a poisoned fill");
      poison_line[h] = 0;
      step_expect(OP_READ, h, 2, STATUS_UNCORRECTABLE, "READ hit of the line stored from a poisoned fill");
      step_expect(OP_WRITE, h, 2, STATUS_GOOD, "WRITE over the poisoned line");
      step_expect(OP_READ, h, 0, STATUS_GOOD, "READ after the WRITE");

      // bits past the data word
      lines.delete();
      for (int i = 0; i < 2; i++)
        lines.push_back(line_at(2, 10 + i, 32'h2_0010 + i));
      arm_inject(0, 2, 0, 300, 0);
      step(OP_WRITE, lines[0], 0, txn);
      wait_inject_written();
      step_expect(OP_READ, lines[0], 0, STATUS_GOOD, "READ after an injection past the data word");
      arm_inject(0, 2, 1, 100, 400);
      issue(OP_WRITE, lines[1], 0, txn);
      wait_quiet(8);
      wait_inject_written();
      model.data_error[model.index_of(lines[1])][decision_way[txn]] = armed_kind;
      step_expect(OP_READ, lines[1], 0, STATUS_CORRECTED, "READ after a double injection with one bit past the word");

      // armed error kept over writes of other banks and over other configuration writes
      lines.delete();
      for (int b = 0; b < 4; b++)
        lines.push_back(line_at(b, 12, 32'h2_0060 + b));
      arm_inject(0, 0, 1, 40, 41);
      for (int b = 1; b < 4; b++)
        step_expect(OP_WRITE, lines[b], 0, STATUS_GOOD, "WRITE to a bank that is not armed");
      apb_expect(REG_STATUS, 32'h4, 32'h4, "STATUS bit 2 while only other banks were written");
      // a mask that would read as a single flip of bit 2 if taken for INJECT
      masks[15] = 16'h0040;
      set_masks(masks);
      issue(OP_WRITE, lines[0], 0, txn);
      wait_quiet(8);
      wait_inject_written();
      way = decision_way[txn];
      model.data_error[model.index_of(lines[0])][way] = armed_kind;
      step_expect(OP_READ, lines[0], 0, STATUS_UNCORRECTABLE, "READ of the armed bank after a WAYMASK write");
      check_log(REG_DATAERR, error_log(1, 0, 12, way, 0), 32'h0000_7FFF, "DATAERR after the armed double error");
      for (int b = 1; b < 4; b++)
        step_expect(OP_READ, lines[b], 0, STATUS_GOOD, "READ of a line written while another bank was armed");
      masks[15] = 16'hFFFF;
      set_masks(masks);

      // corrected fill headers
      apb_expect(REG_FILLERR, 32'h0, 32'hFFFF_FFFF, "FILLERR before any fill error");
      corrupt_next_fill = 16'h0010;
      corrupt_next_drop = 0;
      step_expect(OP_READ, line_at(3, 20, 32'h2_0020), 0, STATUS_GOOD, "READ answered by a fill with a single header error");
      corrupt_next_fill = 16'h8000;
      step_expect(OP_READ, line_at(3, 21, 32'h2_0021), 0, STATUS_GOOD, "READ answered by a fill with a check-bit error");
      apb_expect(REG_FILLERR, 32'h0, 32'hFFFF_FFFF, "FILLERR after corrected fill headers");

      // dropped fill header
      corrupt_next_fill = 16'h0003;
      corrupt_next_drop = 1;
      message_log.delete();
      step_expect(OP_READ, line_at(0, 22, 32'h2_0022), 0, STATUS_GOOD, "READ behind a dropped fill");
      apb_expect(REG_FILLERR, {16'd1, 7'h0, message_log[0].miss_id ^ 6'b00_0011, 2'd0, 1'b1}, 32'hFFFF_01FF,
                 "FILLERR after a fill header error, with the miss ID as received");

      // fill not outstanding
      f.line = line_at(2, 23, 32'h2_0023);
      f.miss_id = 6'b10_101_1;
      f.pid = 4'd0;
      f.data = '0;
      f.poison = 0;
      f.corrupt = '0;
      f.expect_drop = 1;
      f.retry = 0;
      f.due = cycle;
      fill_queue.push_back(f);
      wait_quiet(40);
      apb_expect(REG_FILLERR, {16'd2, 7'h0, 6'b10_101_1, 2'd1, 1'b1}, 32'hFFFF_01FF, "FILLERR after a fill that is not outstanding");

      // fill with a wrong partition ID
      pid_next_fill = 4'd9;
      pid_next_fill_wrong = 1;
      step_expect(OP_READ, line_at(1, 24, 32'h2_0024), 0, STATUS_GOOD, "READ behind a fill with the wrong partition ID");
      apb_expect(REG_FILLERR, {16'd3, 13'h0, 2'd2, 1'b1}, 32'hFFFF_0007, "FILLERR after a partition ID mismatch");

      // rejected and corrected requests
      for (int op = 2; op < 4; op++) begin
        rejected = make_request(op, line_at(op, 25, 32'h2_0030), 4'd6);
        push_request(rejected);
        wait_response(rejected.txn);
        apb_expect(REG_REQERR, {4'h0, 14'(rejected.txn), rejected.node, 1'b0, 1'b1}, 32'h0FFF_FFFF, "REQERR after a rejected opcode");
      end
      for (int i = 0; i < 8; i++) begin
        int flip;
        addr_t line;
        line = line_at(i % 4, 26, 32'h2_0040 + i);
        r = make_request(i % 2 == 0 ? OP_WRITE : OP_READ, line, 4'(i));
        void'(model.request(r.op, r.line, r.pid, r.data, r.txn));
        drain_model();
        flip = (i * 23 + 5) % 80;
        r.header[flip] ^= 1'b1;
        push_request(r);
        wait_quiet(8);
        check_expectations("request with a corrected header");
      end
      apb_expect(REG_REQERR, {4'h0, 14'(rejected.txn), rejected.node, 1'b0, 1'b1}, 32'h0FFF_FFFF, "REQERR untouched by corrected headers");

      // every bit of the data word alone, then with its neighbour
      apb_read(REG_DATAERR, log_value);
      count = log_value[31:16];
      for (int k = 0; k < 532; k++) begin
        double_flip = k >= 266;
        bit_a = k % 266;
        bank = k % 4;
        row = 32 + (k / 4) % 32;
        // the line fetched at power-on is not in the reference model, so its set is avoided
        if (line_at(bank, row, 0) == line_at(first_access_line[1:0], first_access_line[7:2], 0))
          row = 31;
        a = line_at(bank, row, 32'h3_0000 + k);
        arm_inject(0, bank, double_flip, bit_a, (bit_a + 1) % 266);
        issue(OP_WRITE, a, 0, txn);
        wait_quiet(8);
        wait_inject_written();
        way = decision_way[txn];
        model.data_error[model.index_of(a)][way] = armed_kind;
        step_expect(OP_READ, a, 0, double_flip ? STATUS_UNCORRECTABLE : STATUS_CORRECTED,
                    $sformatf("READ of a line with %s at bit %0d", double_flip ? "a double error" : "a single error", bit_a));
        count++;
        check_log(REG_DATAERR, error_log(double_flip, bank, row, way, count), 32'hFFFF_7FFF,
                  $sformatf("DATAERR after %s at bit %0d", double_flip ? "a double error" : "a single error", bit_a));
      end

      // both counts saturate: stray fills beside READs of lines with stored single errors
      lines.delete();
      for (int b = 0; b < 4; b++) begin
        lines.push_back(line_at(b, 30, 32'h2_0050 + b));
        arm_inject(0, b, 0, 9 + b, 0);
        issue(OP_WRITE, lines[b], 0, txn);
        wait_quiet(8);
        wait_inject_written();
        model.data_error[model.index_of(lines[b])][decision_way[txn]] = armed_kind;
      end
      stray_fill.miss_id = 6'b11_111_1;
      stray_fill.pid = 4'd0;
      stray_fill.data = '0;
      stray_fill.poison = 0;
      stray_fill.corrupt = '0;
      stray_fill.expect_drop = 1;
      stray_fill.retry = 0;
      stray_fills = 65536;
      response_ready_rate = 100;
      fill_rate = 100;
      for (int i = 0; i < 65536; i++) begin
        while (request_queue.size() >= 8)
          @(posedge clk);
        issue(OP_READ, lines[i % 4], 4'(i % 16), txn);
      end
      while (stray_fills > 0 || fill_active)
        @(posedge clk);
      wait_quiet(8);
      apb_expect(REG_DATAERR, 32'hFFFF_0001, 32'hFFFF_0003, "DATAERR count after 65536 data errors");
      apb_expect(REG_FILLERR, {16'hFFFF, 7'h0, 6'b01_111_1, 2'd1, 1'b1}, 32'hFFFF_01FF, "FILLERR count after 65536 stray fills");

      clk_reset_with_access(RESET_NS);
      wait_quiet(8);
      check_expectations("the access after rst_n");
      lost_fills();
    endtask

    // Eight READ misses of one bank lose their fills to uncorrectable headers and hold every MSHR of their
    // bank, and one miss of another bank loses its fill to a partition ID that differs. Each must end
    // UNCORRECTABLE after its wait, so that a ninth miss of the first bank can leave.
    task lost_fills();
      addr_t lines [$];
      int txn [10];
      bit [5:0] received;
      bit [5:0] late_id;
      int unsigned first_message;
      int unsigned deadline;
      int missing;
      int dropped_before;
      fill_record f;

      response_ready_rate = 100;
      miss_ready_rate = 100;
      fill_rate = 100;
      dropped_before = fills_dropped;
      for (int i = 0; i < 8; i++) begin
        lines.push_back(line_at(0, 40 + i, 32'h2_0100 + i));
        fill_flip_line[lines[i]] = 16'h0204;
        latency_for_line[lines[i]] = 30 + 8 * i;
        issue(OP_READ, lines[i], 4'd1, txn[i]);
      end
      for (int i = 0; i < 8; i++)
        wait_message(lines[i], KIND_READ);
      first_message = message_log[message_index(lines[0], KIND_READ, 0)].cycle;
      while (fills_dropped < dropped_before + 8 && cycle - first_message < 1000)
        @(posedge clk);
      received = message_log[message_index(lines[7], KIND_READ, 0)].miss_id ^ 6'b00_0100;
      late_id = message_log[message_index(lines[3], KIND_READ, 0)].miss_id;
      clocks(20);
      apb_expect(REG_FILLERR, {16'd8, 7'h0, received, 2'd0, 1'b1}, 32'hFFFF_01FF, "FILLERR after eight fills with uncorrectable headers");

      lines.push_back(line_at(1, 48, 32'h2_0108));
      fill_pid_line[lines[8]] = 4'd9;
      issue(OP_READ, lines[8], 4'd0, txn[8]);
      wait_message(lines[8], KIND_READ);
      while (fills_dropped < dropped_before + 9 && cycle - first_message < 2000)
        @(posedge clk);
      clocks(20);
      apb_expect(REG_FILLERR, {16'd9, 13'h0, 2'd2, 1'b1}, 32'hFFFF_0007, "FILLERR after a fill with a partition ID that differs");

      // no MSHR of bank 0 is free until the first wait ends
      lines.push_back(line_at(0, 49, 32'h2_0109));
      issue(OP_READ, lines[9], 4'd2, txn[9]);
      deadline = first_message + FILL_WAIT_MAX + FILL_PATH_CYCLES + 5000;
      do begin
        @(posedge clk);
        missing = 0;
        for (int i = 0; i < 10; i++)
          if (!response_cycle_of.exists(txn[i]))
            missing++;
      end while (missing > 0 && cycle < deadline);
      for (int i = 0; i < 10; i++)
        if (!response_cycle_of.exists(txn[i]))
          check_fail($sformatf("READ %0d of line %h got no response %0d cycles after the first lost fill's message", i, lines[i],
                               cycle - first_message));
      if (message_index(lines[9], KIND_READ, 0) < 0)
        check_fail($sformatf("the READ miss of line %h never left, as no MSHR of bank 0 became free", lines[9]));
      else
        note($sformatf("READ of line %h left %0d cycles after the first lost fill's message", lines[9],
                       message_log[message_index(lines[9], KIND_READ, 0)].cycle - first_message));
      if (missing > 0)
        finish_run();
      wait_quiet(8);
      check_expectations("misses ended after their fills were lost");

      // the ended misses left their lines stored poisoned
      message_log.delete();
      step_expect(OP_READ, lines[0], 1, STATUS_UNCORRECTABLE, "READ hit of a line whose fill was lost to its header");
      step_expect(OP_READ, lines[8], 0, STATUS_UNCORRECTABLE, "READ hit of a line whose fill was lost to its partition ID");

      // a late fill for an ended miss is not outstanding
      f.line = lines[3];
      f.miss_id = late_id;
      f.pid = 4'd1;
      f.data = memory.read(lines[3]);
      f.poison = 0;
      f.corrupt = '0;
      f.expect_drop = 1;
      f.retry = 0;
      f.due = cycle;
      fill_queue.push_back(f);
      wait_quiet(40);
      apb_expect(REG_FILLERR, {16'd10, 7'h0, late_id, 2'd1, 1'b1}, 32'hFFFF_01FF, "FILLERR after a late fill for an ended miss");
      step_expect(OP_READ, lines[3], 1, STATUS_UNCORRECTABLE, "READ after a late fill for its ended miss");
      if (message_log.size() != 0)
        check_fail($sformatf("%0d miss-channel messages for READs of lines stored poisoned", message_log.size()));
    endtask

    // request header stop

    task test_header_stop();
      request_record bad;
      request_record r;
      int unsigned start;
      int accepted_before;
      int beats_before;
      bit [79:0] raw;

      power_on(0);
      request_rate = 100;
      beat_rate = 100;
      build_pool(24, 8, 4);
      traffic(200, 8);
      wait_quiet(8);

      // writes with their beats in, then misses right ahead of the bad header
      lag_percent = 0;
      latency_min = 80;
      latency_max = 120;
      accepted_before = requests_accepted;
      beats_before = beats_accepted;
      for (int i = 0; i < 2; i++)
        push_request(make_request(OP_WRITE, line_at(i, 14, 32'h3_0010 + i), 4'd1));
      while (requests_accepted < accepted_before + 2 || beats_accepted < beats_before + 2)
        @(posedge clk);
      for (int i = 0; i < 3; i++)
        push_request(make_request(OP_READ, line_at(i + 1, 14, 32'h3_0020 + i), 4'd1));

      // uncorrectable WRITE header, then writes
      bad = make_request(OP_WRITE, line_at(1, 12, 32'h3_0000), 4'd5);
      bad.header[3] ^= 1'b1;
      bad.header[17] ^= 1'b1;
      bad.served = 0;
      bad.bad_header = 1;
      raw = bad.header;
      push_request(bad);
      for (int i = 0; i < 4; i++) begin
        r = make_request(OP_WRITE, line_at(i, 13, 32'h3_0001 + i), 4'd2);
        r.lag = i % 2;
        push_request(r);
      end
      push_request(make_request(OP_READ, line_at(2, 13, 32'h3_0003), 4'd2));
      start = cycle;
      while (!stop_watch && cycle - start < 1000)
        @(posedge clk);
      if (!stop_watch)
        check_fail("the uncorrectable header was never taken");

      // ready check runs from the second edge on
      clocks(300);
      if (outstanding.size() != 0)
        check_fail($sformatf("%0d requests taken before the bad header got no response", outstanding.size()));
      apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after an uncorrectable request header");
      apb_expect(REG_REQERR, {4'h0, raw[59:46], raw[71:60], 1'b1, 1'b1}, 32'h0FFF_FFFF, "REQERR of the uncorrectable header");
      apb_expect(REG_HDRLOG0, raw[31:0], 32'hFFFF_FFFF, "HDRLOG0");
      apb_expect(REG_HDRLOG1, raw[63:32], 32'hFFFF_FFFF, "HDRLOG1");
      apb_expect(REG_HDRLOG2, {16'h0, raw[79:64]}, 32'hFFFF_FFFF, "HDRLOG2");
      clocks(200);
      if (discarded > 2)
        check_fail($sformatf("%0d requests were taken behind the uncorrectable header", discarded));

      // only rst_n clears the stop
      stop_watch = 0;
      request_queue.delete();
      clk_reset_with_access(RESET_NS);
      apb_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after rst_n cleared the stop");
      apb_expect(REG_REQERR, 32'h0, 32'hFFFF_FFFF, "REQERR after rst_n");
      apb_expect(REG_HDRLOG0, 32'h0, 32'hFFFF_FFFF, "HDRLOG0 after rst_n");
      apb_expect(REG_HDRLOG2, 32'h0, 32'hFFFF_FFFF, "HDRLOG2 after rst_n");
      request_rate = 80;
      beat_rate = 70;
      lag_percent = 40;
      traffic_write_percent = 50;
      traffic(600, 12);
      wait_quiet(8);

      // three flips whose syndrome names no bit stop the slice too
      bad = make_request(OP_READ, line_at(2, 12, 32'h3_0040), 4'd6);
      bad.header[0] ^= 1'b1;
      bad.header[11] ^= 1'b1;
      bad.header[57] ^= 1'b1;
      bad.served = 0;
      bad.bad_header = 1;
      raw = bad.header;
      discarded = 0;
      push_request(bad);
      push_request(make_request(OP_READ, line_at(3, 12, 32'h3_0041), 4'd6));
      start = cycle;
      while (!stop_watch && cycle - start < 1000)
        @(posedge clk);
      clocks(100);
      apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after a header with three flipped bits");
      apb_expect(REG_REQERR, {4'h0, raw[59:46], raw[71:60], 1'b1, 1'b1}, 32'h0FFF_FFFF, "REQERR of the header with three flipped bits");
      stop_watch = 0;
      request_queue.delete();
      clk_reset_with_access(RESET_NS);
      apb_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after the second stop");
      wait_quiet(8);

      // bad header waiting behind an older request
      stop_behind_write(6);
      for (int k = 1; k < 6; k++)
        stop_behind_write(k);
      stop_behind_reads();
    endtask

    // Bad header in the skid behind a WRITE whose beat is held back, with READs offered from the next cycle.
    // The beat is first offered beat_cycle cycles after the bad header.
    task stop_behind_write(int beat_cycle);
      request_record write;
      request_record bad;
      request_record r;
      int unsigned start;
      int unsigned base;
      bit [79:0] raw;

      request_rate = 100;
      beat_rate = 100;
      response_ready_rate = 100;
      base = cycle + 8;
      write = make_request(OP_WRITE, line_at(0, 15, 32'h3_0100 + beat_cycle), 4'd3);
      write.lag = 1;
      write.delay = beat_cycle + 1;
      write.offer_cycle = base;
      push_request(write);
      bad = make_request(OP_READ, line_at(1, 15, 32'h3_0110 + beat_cycle), 4'd3);
      bad.header[5] ^= 1'b1;
      bad.header[40] ^= 1'b1;
      bad.served = 0;
      bad.bad_header = 1;
      bad.offer_cycle = base + 2;
      raw = bad.header;
      push_request(bad);
      for (int i = 0; i < 4; i++) begin
        r = make_request(OP_READ, line_at(2 + i % 2, 15, 32'h3_0120 + 4 * beat_cycle + i), 4'd3);
        r.offer_cycle = base + 3;
        push_request(r);
      end
      start = cycle;
      while (!stop_watch && cycle - start < 1000)
        @(posedge clk);
      if (!stop_watch)
        check_fail("the uncorrectable header behind the WRITE was never taken");
      if (!outstanding.exists(write.txn) || outstanding[write.txn].accept_cycle != stop_cycle - 2)
        check_fail($sformatf("the WRITE was not taken two cycles ahead of the bad header (cycle %0d)", stop_cycle));

      // the WRITE can no longer get its beat
      if (outstanding.exists(write.txn)) begin
        outstanding.delete(write.txn);
        line_order.delete(write.line);
        unanswered[write.txn] = 1;
      end
      clocks(2);
      if (stop_req_ready_next)
        check_fail("mesh_req_ready high in the cycle after the bad header, so it did not wait behind the WRITE");

      clocks(300);
      if (last_beat_cycle > stop_cycle)
        note($sformatf("beat offered %0d cycles after the bad header taken after %0d", beat_cycle, last_beat_cycle - stop_cycle));
      if (outstanding.size() != 0)
        check_fail($sformatf("%0d requests taken before the bad header got no response", outstanding.size()));
      apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after a bad header behind a WRITE");
      apb_expect(REG_REQERR, {4'h0, raw[59:46], raw[71:60], 1'b1, 1'b1}, 32'h0FFF_FFFF, "REQERR of a bad header behind a WRITE");
      apb_expect(REG_HDRLOG0, raw[31:0], 32'hFFFF_FFFF, "HDRLOG0 of a bad header behind a WRITE");
      apb_expect(REG_HDRLOG1, raw[63:32], 32'hFFFF_FFFF, "HDRLOG1 of a bad header behind a WRITE");
      apb_expect(REG_HDRLOG2, {16'h0, raw[79:64]}, 32'hFFFF_FFFF, "HDRLOG2 of a bad header behind a WRITE");

      stop_watch = 0;
      request_queue.delete();
      clk_reset_with_access(RESET_NS);
      wait_quiet(8);
    endtask

    // Seven READs of one line wait behind its held fill, in the bank queue and the ingress, so the bad
    // header lands in the skid. The fill returns 100 cycles after the bad header.
    task stop_behind_reads();
      request_record bad;
      request_record r;
      int txn [7];
      int unsigned start;
      addr_t line;
      bit [79:0] raw;

      request_rate = 100;
      response_ready_rate = 100;
      fill_rate = 100;
      line = line_at(0, 16, 32'h3_0200);
      hold_line[line] = 1;
      start = requests_accepted;
      for (int i = 0; i < 7; i++)
        issue(OP_READ, line, 4'd4, txn[i]);
      while (requests_accepted < start + 7 && cycle - last_activity < 200)
        @(posedge clk);
      if (requests_accepted < start + 7)
        check_fail($sformatf("only %0d of seven READs of line %h were taken", requests_accepted - start, line));
      clocks(20);

      bad = make_request(OP_READ, line_at(1, 16, 32'h3_0210), 4'd4);
      bad.header[30] ^= 1'b1;
      bad.header[66] ^= 1'b1;
      bad.served = 0;
      bad.bad_header = 1;
      bad.offer_cycle = cycle + 2;
      raw = bad.header;
      push_request(bad);
      for (int i = 0; i < 4; i++) begin
        r = make_request(OP_READ, line_at(1 + i % 3, 17, 32'h3_0220 + i), 4'd4);
        r.offer_cycle = bad.offer_cycle + 1;
        push_request(r);
      end
      start = cycle;
      while (!stop_watch && cycle - start < 1000)
        @(posedge clk);
      if (!stop_watch)
        check_fail("the uncorrectable header behind the held READs was never taken");
      clocks(2);
      if (stop_req_ready_next)
        check_fail("mesh_req_ready high in the cycle after the bad header, so it did not wait behind the held READs");

      while (cycle < stop_cycle + 99)
        @(posedge clk);
      hold_line[line] = 0;
      for (int i = 0; i < 7; i++) begin
        wait_response(txn[i]);
        if (response_cycle_of.exists(txn[i]) && response_cycle_of[txn[i]] <= fill_done_cycle[line])
          check_fail($sformatf("READ %0d of line %h answered before its fill", i, line));
      end
      clocks(200);
      if (outstanding.size() != 0)
        check_fail($sformatf("%0d requests taken before the bad header got no response", outstanding.size()));
      apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after a bad header behind held READs");
      apb_expect(REG_REQERR, {4'h0, raw[59:46], raw[71:60], 1'b1, 1'b1}, 32'h0FFF_FFFF, "REQERR of a bad header behind held READs");
      apb_expect(REG_HDRLOG0, raw[31:0], 32'hFFFF_FFFF, "HDRLOG0 of a bad header behind held READs");
      apb_expect(REG_HDRLOG1, raw[63:32], 32'hFFFF_FFFF, "HDRLOG1 of a bad header behind held READs");
      apb_expect(REG_HDRLOG2, {16'h0, raw[79:64]}, 32'hFFFF_FFFF, "HDRLOG2 of a bad header behind held READs");

      stop_watch = 0;
      request_queue.delete();
      clk_reset_with_access(RESET_NS);
      wait_quiet(8);
    endtask

    // resets of each domain

    task traffic_thread(int count);
      fork
        traffic(count, 12);
      join_none
    endtask

    // one more write than the mask has ways must evict
    task mask_probe(int pid, bit [15:0] expected, int bank, int set);
      int ways;
      int txn;
      bit was_model;
      was_model = model_mode;
      model_mode = 1;
      model.reset();
      model.mask[pid] = expected;
      ways = $countones(expected);
      for (int i = 0; i <= ways; i++)
        step(OP_WRITE, line_at(bank, set, 32'h5_0000 + 32'h100 * pid + i + 32'h1000 * config_writes), 4'(pid), txn);
      model_mode = was_model;
    endtask

    task test_reset_domains();
      bit [31:0] word;
      int txn;
      request_record stale;
      fill_record f;
      addr_t held;

      watchdog_limit = 40000;
      power_on(0);
      build_pool(40, 16, 4);
      traffic_write_percent = 40;
      latency_min = 20;
      latency_max = 90;
      apb_write(REG_CTRL, 32'h0);
      apb_write(REG_WAYMASK + 12'(4 * 5), 32'h0F0F);
      wait_activemask(5, 16'h0F0F);

      // rst_n alone in traffic
      traffic_on = 1;
      traffic_thread(800);
      clocks(600);
      traffic_on = 0;
      clk_reset_with_access(RESET_NS);
      traffic_on = 1;
      clocks(600);
      wait_quiet(8);
      apb_expect(REG_CTRL, 32'h0, 32'h1, "CTRL kept over rst_n");
      apb_expect(REG_WAYMASK + 12'(4 * 5), 32'h0F0F, 32'hFFFF, "WAYMASK kept over rst_n");
      wait_activemask(5, 16'h0F0F, "ACTIVEMASK resent after rst_n");
      apb_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after rst_n");
      apb_expect(REG_TAGERR, 32'h0, 32'hFFFF_FFFF, "TAGERR after rst_n");
      apb_expect(REG_FILLERR, 32'h0, 32'hFFFF_FFFF, "FILLERR after rst_n");
      mask_probe(5, 16'h0F0F, 1, 33);

      // presetn alone in traffic
      traffic_thread(800);
      clocks(500);
      reset_pulse(0, 1, RESET_NS);
      apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL in the first cycle after presetn");
      apb_expect(REG_WAYMASK + 12'(4 * 5), 32'hFFFF, 32'hFFFF_FFFF, "WAYMASK after presetn");
      apb_expect(REG_INTERVAL, 32'h000F_4240, 32'hFFFF_FFFF, "INTERVAL after presetn");
      apb_expect(REG_INJECT, 32'h0, 32'hFFFF_FFFF, "INJECT after presetn");
      wait_quiet(8);
      apb_write(REG_CTRL, 32'h0);
      wait_activemask(5, 16'hFFFF);
      mask_probe(5, 16'hFFFF, 2, 34);

      // both resets in traffic
      apb_write(REG_WAYMASK + 12'(4 * 6), 32'h00F0);
      traffic_thread(800);
      clocks(500);
      traffic_on = 0;
      fork
        clk_reset_with_access(RESET_NS);
        begin
          @(negedge presetn);
          @(posedge presetn);
          apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL in the first cycle after both resets");
        end
        begin
          #0.01;
          set_presetn(1'b0);
          @(negedge rst_n);
          #(RESET_NS + 0.2);
          set_presetn(1'b1);
        end
      join
      traffic_on = 1;
      wait_quiet(8);
      apb_expect(REG_WAYMASK + 12'(4 * 6), 32'hFFFF, 32'hFFFF, "WAYMASK after both resets");
      wait_activemask(6, 16'hFFFF, "ACTIVEMASK after both resets");
      apb_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after both resets");

      // rst_n after even and odd writes
      config_writes = 0;
      apb_write(REG_CTRL, 32'h0);
      apb_write(REG_WAYMASK + 12'(4 * 5), 32'h3C00);
      clk_reset_with_access(RESET_NS);
      wait_quiet(8);
      wait_activemask(5, 16'h3C00, "ACTIVEMASK after rst_n behind an even count of writes");
      apb_write(REG_WAYMASK + 12'(4 * 5), 32'h000E);
      wait_activemask(5, 16'h000E);
      config_writes = 0;
      apb_write(REG_WAYMASK + 12'(4 * 5), 32'h0070);
      clk_reset_with_access(RESET_NS);
      wait_quiet(8);
      wait_activemask(5, 16'h0070, "ACTIVEMASK after rst_n behind an odd count of writes");
      apb_write(REG_WAYMASK + 12'(4 * 5), 32'h0E00);
      wait_activemask(5, 16'h0E00);
      mask_probe(5, 16'h0E00, 3, 35);

      // presetn after odd and even writes
      apb_write(REG_WAYMASK + 12'(4 * 5), 32'h00C0);
      reset_pulse(0, 1, RESET_NS);
      apb_write(REG_CTRL, 32'h0);
      apb_write(REG_WAYMASK + 12'(4 * 5), 32'h0300);
      wait_activemask(5, 16'h0300);
      apb_write(REG_WAYMASK + 12'(4 * 6), 32'h0003);
      reset_pulse(0, 1, RESET_NS);
      apb_write(REG_CTRL, 32'h0);
      apb_write(REG_WAYMASK + 12'(4 * 5), 32'h1800);
      wait_activemask(5, 16'h1800);
      wait_activemask(6, 16'hFFFF);
      mask_probe(5, 16'h1800, 0, 36);

      // APB access during rst_n
      apb_write(REG_CTRL, 32'h0);
      fork
        clk_reset_with_access(RESET_NS + 40.0);
        begin
          @(negedge rst_n);
          apb_write(REG_WAYMASK + 12'(4 * 7), 32'h00F0);
          apb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS read while rst_n is low");
        end
      join
      wait_quiet(8);
      wait_activemask(7, 16'h00F0, "a WAYMASK write made during rst_n");
      mask_probe(7, 16'h00F0, 1, 37);

      // slow read cut by rst_n, which must still end within its wait limit
      fork
        apb_expect(REG_DATAERR, 32'h0, 32'hFFFF_FFFF, "DATAERR read cut by rst_n");
        begin
          @(posedge apb_penable);
          clk_reset_with_access(RESET_NS + 100.0);
        end
      join
      wait_quiet(8);

      // scan_mode at 1 passes both resets straight through
      scan_mode = 1'b1;
      fork
        clk_reset_with_access(RESET_NS);
        begin
          #0.01;
          set_presetn(1'b0);
          @(negedge rst_n);
          #(RESET_NS);
          set_presetn(1'b1);
          apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after presetn with scan_mode at 1");
        end
      join
      wait_quiet(8);
      scan_mode = 1'b0;
      traffic(200, 8);
      wait_quiet(8);

      // stale fill after rst_n
      held = line_at(2, 40, 32'h6_0000);
      hold_line[held] = 1;
      issue(OP_READ, held, 0, txn);
      wait_message(held, KIND_READ);
      f = fill_queue[0];
      clk_reset_with_access(RESET_NS);
      wait_quiet(8);
      f.expect_drop = 1;
      f.retry = 0;
      f.due = cycle;
      fill_queue.push_back(f);
      wait_quiet(40);
      apb_expect(REG_FILLERR, {16'd1, 7'h0, f.miss_id, 2'd1, 1'b1}, 32'hFFFF_01FF, "FILLERR for a fill from before rst_n");

      // slave errors
      apb_expect_error(0, 12'h00C);
      apb_expect_error(0, 12'h3FC);
      apb_expect_error(0, 12'h324);
      apb_expect_error(1, REG_STATUS);
      apb_expect_error(1, REG_ACTIVEMASK + 12'h4);
      apb_expect_error(1, REG_TAGERR);
      apb_expect(REG_ACTIVEMASK + 12'h4, 32'hFFFF, 32'hFFFF, "ACTIVEMASK after a refused write");

      empty_masks_after_reset();
    endtask

    // IDs 12 to 15 have empty masks, and their first READs after rst_n must not allocate
    task empty_masks_after_reset();
      bit [15:0] masks [16];
      request_record r;
      int txn [4];
      addr_t lines [4];
      int unsigned accepted;
      int position;

      wait_quiet(8);
      apb_write(REG_CTRL, 32'h0);
      for (int i = 0; i < 16; i++) begin
        masks[i] = i < 12 ? 16'h0FFF << (i % 5) : 16'h0;
        apb_write(REG_WAYMASK + 12'(4 * i), {16'h0, masks[i]});
      end
      for (int i = 0; i < 16; i++)
        wait_activemask(i, masks[i]);

      request_rate = 100;
      response_ready_rate = 100;
      miss_ready_rate = 100;
      probe_in_reset = 1;
      first_access_pid = 12;
      #(rng.range(100, 1100) / 1000.0);
      set_rst_n(1'b0);
      #0.01;
      first_access_in_reset(txn[0]);
      lines[0] = first_access_line;
      #(rng.range(50000, 80000) / 1000.0 - 0.01);
      release_clk_reset();
      wait_accepted(txn[0]);
      probe_in_reset = 0;
      first_access_pid = -1;
      if (!outstanding.exists(txn[0])) begin
        check_fail("the READ of ID 12 after rst_n was answered before it was seen taken");
        return;
      end
      accepted = outstanding[txn[0]].accept_cycle;
      if (accepted != sweep_end_cycle)
        check_fail($sformatf("the READ of ID 12 was taken in cycle %0d, the readies rose in cycle %0d", accepted, sweep_end_cycle));
      note($sformatf("readies rose %0d cycles of clk and %0d of pclk after rst_n", last_sweep_cycles, last_sweep_pclk));
      for (int i = 1; i < 4; i++) begin
        lines[i] = line_at(i, 52 + i, 32'h6_0100 + i);
        r = make_request(OP_READ, lines[i], 4'(12 + i));
        r.offer_cycle = accepted + 30 * i + 1;
        push_request(r);
        txn[i] = r.txn;
      end
      for (int i = 0; i < 4; i++)
        wait_response(txn[i]);
      for (int i = 1; i < 4; i++)
        if (response_cycle_of.exists(txn[i]) && response_cycle_of[txn[i]] - latency_of[txn[i]] != accepted + 30 * i + 1)
          check_fail($sformatf("READ of ID %0d taken %0d cycles after the first, not %0d", 12 + i,
                               response_cycle_of[txn[i]] - latency_of[txn[i]] - accepted, 30 * i + 1));
      for (int i = 0; i < 4; i++) begin
        position = message_index(lines[i], KIND_READ_NOALLOC, 0);
        if (position < 0) begin
          position = message_index(lines[i], KIND_READ, 0);
          check_fail($sformatf("READ of ID %0d, empty mask, %s after rst_n", 12 + i,
                               position < 0 ? "sent no miss message" : "sent as READ and allocated"));
        end
      end

      // the line was not stored, so a second READ misses again
      message_log.delete();
      step(OP_READ, lines[0], 4'd12, txn[0]);
      if (message_index(lines[0], KIND_READ_NOALLOC, 0) < 0)
        check_fail($sformatf("second READ of line %h by ID 12 sent no READ_NOALLOC, so the first one stored the line", lines[0]));
    endtask

    // resets across a configuration transfer

    task test_reset_crossing();
      bit [15:0] pattern_value;
      int txn;

      watchdog_limit = 150000;
      power_on(0);
      apb_write(REG_CTRL, 32'h0);
      apb_write(REG_WAYMASK + 12'(4 * 3), 32'h5A5A);
      wait_activemask(3, 16'h5A5A);

      // rst_n behind a write
      for (int k = 0; k < 40; k++) begin
        pattern_value = 16'(rng.next()) | 16'h0001;
        if (k % 2 == 0) begin
          apb_write(REG_WAYMASK + 12'(4 * 2), {16'h0, pattern_value});
        end else begin
          apb_write(REG_CTRL, 32'h1);
          apb_write(REG_WAYMASK + 12'(4 * 2), {16'h0, pattern_value});
          apb_write(REG_CTRL, 32'h0);
        end
        #(k * clk_period + 0.05);
        clk_reset_with_access(RESET_NS);
        wait_activemask(2, pattern_value, $sformatf("rst_n %0d clk cycles behind the write", k));
        wait_activemask(3, 16'h5A5A, "ACTIVEMASK[3] over the crossing resets");
      end

      // presetn behind a write
      for (int k = 0; k < 40; k++) begin
        pattern_value = 16'(rng.next()) | 16'h0100;
        apb_write(REG_WAYMASK + 12'(4 * 2), {16'h0, pattern_value});
        #(k * clk_period + 0.05);
        set_presetn(1'b0);
        #(RESET_NS);
        set_presetn(1'b1);
        apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after presetn");
        apb_expect(REG_WAYMASK + 12'(4 * 2), 32'hFFFF, 32'hFFFF_FFFF, "WAYMASK after presetn");
        apb_write(REG_CTRL, 32'h0);
        wait_activemask(2, 16'hFFFF);
        wait_activemask(3, 16'hFFFF);
        apb_write(REG_WAYMASK + 12'(4 * 3), 32'h5A5A);
        wait_activemask(3, 16'h5A5A);
      end

      // both resets behind a write
      for (int k = 0; k < 12; k++) begin
        pattern_value = 16'(rng.next()) | 16'h0010;
        apb_write(REG_WAYMASK + 12'(4 * 2), {16'h0, pattern_value});
        #(3 * k * clk_period + 0.05);
        fork
          clk_reset_with_access(RESET_NS);
          begin
            #0.01;
            set_presetn(1'b0);
            #(RESET_NS);
            set_presetn(1'b1);
          end
        join
        apb_expect(REG_WAYMASK + 12'(4 * 2), 32'hFFFF, 32'hFFFF_FFFF, "WAYMASK after both resets");
        apb_write(REG_CTRL, 32'h0);
        wait_activemask(2, 16'hFFFF);
        apb_write(REG_WAYMASK + 12'(4 * 3), 32'h5A5A);
        wait_activemask(3, 16'h5A5A);
      end

      // presetn in a setup phase
      fork
        apb_write(REG_WAYMASK + 12'(4 * 4), 32'h0001);
        begin
          @(posedge apb_psel);
          #2.0;
          set_presetn(1'b0);
          #(RESET_NS);
          set_presetn(1'b1);
        end
      join
      apb_expect(REG_WAYMASK + 12'(4 * 4), 32'hFFFF, 32'hFFFF_FFFF, "WAYMASK after a write cut by presetn");

      build_pool(16, 8, 4);
      traffic(300, 8);
      wait_quiet(8);
    endtask

    // random start state

    task test_random_start();
      int txn;

      watchdog_limit = 40000;
      set_rst_n(1'b1);
      set_presetn(1'b1);
      free_drive = 1;
      clocks(160);
      free_drive = 0;
      clocks(1);

      #0.3;
      set_rst_n(1'b0);
      set_presetn(1'b0);
      judging = 1;
      #0.01;
      probe_in_reset = 1;
      request_rate = 100;
      first_access_in_reset(txn);
      #(RESET_NS);
      set_presetn(1'b1);
      release_clk_reset();
      wait_accepted(txn);
      probe_in_reset = 0;
      wait_response(txn);
      apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a random start");
      apb_expect(REG_INTERVAL, 32'h000F_4240, 32'hFFFF_FFFF, "INTERVAL after a random start");
      apb_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after a random start");
      apb_expect(REG_WAYMASK + 12'h3C, 32'hFFFF, 32'hFFFF_FFFF, "WAYMASK[15] after a random start");
      wait_activemask(15, 16'hFFFF, "ACTIVEMASK[15] after a random start");
      apb_expect(REG_TAGERR, 32'h0, 32'hFFFF_FFFF, "TAGERR after a random start");
      apb_expect(REG_DATAERR, 32'h0, 32'hFFFF_FFFF, "DATAERR after a random start");
      apb_expect(REG_REQERR, 32'h0, 32'hFFFF_FFFF, "REQERR after a random start");
      apb_expect(REG_STATS + 12'h20 * 12'd3, 32'h0, 32'hFFFF_FFFF, "HITS[3] after a random start");

      // mixed traffic and backpressure
      request_rate = 70;
      beat_rate = 60;
      response_ready_rate = 60;
      miss_ready_rate = 60;
      fill_rate = 60;
      traffic_write_percent = 35;
      traffic_reject_percent = 5;
      traffic_header_flip_percent = 10;
      fill_corrupt_percent = 10;
      build_pool(64, 12, 4);
      traffic(2500, 16);
      wait_quiet(8);

      // rst_n in traffic
      traffic_thread(600);
      clocks(400);
      traffic_on = 0;
      clk_reset_with_access(RESET_NS);
      traffic_on = 1;
      wait_quiet(8);
    endtask

  endclass

  llc_bench bench;

  // run selection

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_n_target = 1'b0;
    presetn_target = 1'b0;
    apb_request = 0;
    apb_complete = 0;
    apb_phase = 0;
    apb_result = '0;
    apb_result_error = 0;
    apb_result_waits = 0;
    apb_result_aborted = 0;
    mesh_req_valid = 1'b0;
    mesh_req_data = '0;
    mesh_wr_valid = 1'b0;
    mesh_wr_data = '0;
    mesh_rsp_ready = 1'b0;
    mem_miss_ready = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    judging = 0;
    finished = 0;
    model_mode = 0;
    track_shadow = 0;
    txn_counter = 0;
    version_counter = 0;
    writes_queued = 0;
    write_headers_accepted = 0;
    beats_accepted = 0;
    requests_accepted = 0;
    responses_seen = 0;
    request_active = 0;
    beat_active = 0;
    fill_active = 0;
    stray_fills = 0;
    corrupt_next_fill = '0;
    corrupt_next_drop = 0;
    pid_next_fill = '0;
    pid_next_fill_wrong = 0;
    fill_corrupt_percent = 0;
    fills_done = 0;
    fills_dropped = 0;
    messages_seen = 0;
    request_rate = 70;
    beat_rate = 70;
    response_ready_rate = 80;
    miss_ready_rate = 80;
    fill_rate = 80;
    latency_min = 10;
    latency_max = 60;
    lag_percent = 40;
    lag_max = 6;
    probe_in_reset = 0;
    free_drive = 0;
    measure_on = 0;
    measure_cycles = 0;
    measure_count = 0;
    stop_watch = 0;
    stop_cycle = 0;
    discarded = 0;
    stop_req_ready_next = 0;
    last_beat_cycle = 0;
    last_activity = 0;
    reset_edges = 0;
    reset_seen = 0;
    sweeping = 0;
    sweep_late = 0;
    sweep_cycles = 0;
    last_sweep_cycles = 0;
    last_sweep_pclk = 0;
    longest_sweep_cycles = 0;
    longest_sweep_pclk = 0;
    release_pclk = 0;
    previous_rsp_stall = 0;
    previous_miss_stall = 0;
    previous_rsp_data = '0;
    previous_miss_data = '0;
    apb_busy = 0;
    config_writes = 0;
    pclk_count = 0;
    config_pclk = 0;
    sweep_end_cycle = 0;
    release_cycle = 0;
    first_access_pid = -1;
    armed_kind = 0;
    traffic_on = 1;
    traffic_write_percent = 30;
    traffic_reject_percent = 0;
    traffic_header_flip_percent = 0;
    watchdog_limit = 60000;
    for (int i = 0; i < 16; i++) begin
      requests_by_pid[i] = 0;
      allocated[i] = 16'hFFFF;
    end
    for (int i = 0; i < 64; i++)
      miss_id_busy[i] = 0;
    for (int b = 0; b < 4; b++)
      sequence_expected[b] = 0;
    miss_wait_cycles = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    code = new();
    rng = new(64'(seed));
    memory = new();
    model = new();
    shadow = new();
    bench = new();
    $display("run %s seed %0d clk %0.3f ns", test_name, seed, clk_period);

    case (test_name)
      "workload": bench.test_workload();
      "victim_order": bench.test_victim_order();
      "pending_masks": bench.test_pending_masks();
      "write_miss": bench.test_write_miss();
      "alloc_two": bench.test_alloc_two();
      "alloc_sixteen": bench.test_alloc_sixteen();
      "ecc_tag": bench.test_ecc_tag();
      "ecc_data": bench.test_ecc_data();
      "header_stop": bench.test_header_stop();
      "reset_domains": bench.test_reset_domains();
      "reset_crossing": bench.test_reset_crossing();
      "random_start": bench.test_random_start();
      default: check_fail($sformatf("unknown test %s", test_name));
    endcase

    if (judging && rst_n)
      bench.wait_quiet(20);
    if (!bench.traffic_idle())
      check_fail($sformatf("run ended with %0d requests outstanding", outstanding.size()));
    $display("requests %0d beats %0d responses %0d messages %0d fills %0d dropped fills %0d", requests_accepted, beats_accepted,
             responses_seen, messages_seen, fills_done, fills_dropped);
    $display("longest wait for mesh_req_ready after rst_n: %0d cycles of clk, %0d of pclk", longest_sweep_cycles, longest_sweep_pclk);
    finish_run();
  end

endmodule

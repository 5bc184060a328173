module llc_partition_ctrl (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         raw_rst_n,
  input  wire         raw_presetn,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         sample_valid,
  input  wire [39:0]  sample_line,
  input  wire [3:0]   sample_pid,
  output wire         mask_update,
  output wire [255:0] way_mask,
  output wire         sweep_done,
  input  wire [3:0]   bank_init_done,
  input  wire         header_stop,
  input  wire [3:0]   stat_valid,
  input  wire [3:0]   stat_hit,
  input  wire [15:0]  stat_pid,
  input  wire         miss_issue_valid,
  input  wire [5:0]   miss_issue_id,
  input  wire [3:0]   miss_issue_pid,
  input  wire         fill_done_valid,
  input  wire [5:0]   fill_done_id,
  input  wire [3:0]   fill_done_pid,
  output wire         expire_valid,
  output wire [5:0]   expire_id,
  output wire [3:0]   expire_pid,
  input  wire [3:0]   tag_err_valid,
  input  wire [3:0]   tag_err_double,
  input  wire [23:0]  tag_err_set,
  input  wire [15:0]  tag_err_way,
  input  wire [3:0]   data_err_valid,
  input  wire [3:0]   data_err_double,
  input  wire [3:0]   data_err_half,
  input  wire [23:0]  data_err_set,
  input  wire [15:0]  data_err_way,
  input  wire [3:0]   fill_drop_valid,
  input  wire [3:0]   fill_drop_cause,
  input  wire [15:0]  fill_drop_mshr,
  input  wire         fill_header_err_valid,
  input  wire [5:0]   fill_header_err_id,
  input  wire         header_err_valid,
  input  wire [79:0]  header_err_raw,
  input  wire         reject_valid,
  input  wire [11:0]  reject_node,
  input  wire [13:0]  reject_txn,
  output wire [3:0]   inject_tag,
  output wire [3:0]   inject_data,
  output wire         inject_double,
  output wire [8:0]   inject_bit_a,
  output wire [8:0]   inject_bit_b,
  input  wire [3:0]   inject_armed
);

  wire        clk_seen_in_pclk_n;
  wire        preset_seen_in_clk_n;
  wire        link_pclk_rst_n;
  wire        link_clk_rst_n;
  wire        config_loaded;

  wire        send;
  wire [4:0]  send_index;
  wire [23:0] send_data;
  wire        send_arm;
  wire        send_ready;
  wire        arm_in_flight;
  wire        message_valid;
  wire [4:0]  message_index;
  wire [23:0] message_data;
  wire        message_arm;

  wire        read_request;
  wire [9:0]  read_address;
  wire        read_response;
  wire [31:0] read_data;
  wire        clk_read_request;
  wire [9:0]  clk_read_address;
  wire        clk_read_done;
  wire [31:0] clk_read_data;
  wire        tracker_read_done;
  wire [31:0] tracker_read_word;

  wire        alloc_enable;
  wire [23:0] interval;
  wire        injection_armed;

  wire        shadow_sweep_done;
  wire        sample_taken;
  wire [3:0]  sample_taken_pid;
  wire        relay_sample_taken;
  wire [3:0]  relay_sample_pid;
  wire [23:0] drops;

  wire        capture;
  wire        copy;
  wire        pause;
  wire [15:0] active;
  wire        alloc_start;
  wire        alloc_busy;

  wire        ring_request;
  wire [3:0]  ring_request_id;
  wire        ring_request_write;
  wire [31:0] ring_write_stall;
  wire [23:0] ring_write_shadow_hits;
  wire [15:0] ring_write_cost;
  wire        ring_done;
  wire        ring_active;
  wire [23:0] ring_misses;
  wire [23:0] ring_busy;
  wire [23:0] ring_fills;
  wire [23:0] ring_samples;
  wire [15:0] ring_cost;
  wire        allocator_ring_request;
  wire [3:0]  allocator_ring_id;
  wire        answer_valid;
  wire [15:0] answer_cost;

  wire        sequencer_enable;
  wire        sequencer_write;
  wire [7:0]  sequencer_address;
  wire        sequencer_valid;
  wire [23:0] sequencer_data;
  wire        allocator_counter_enable;
  wire [7:0]  allocator_counter_address;
  wire        counter_valid;
  wire [23:0] counter_value;

  wire        estimator_product_start;
  wire [23:0] estimator_product_multiplicand;
  wire [15:0] estimator_product_multiplier;
  wire        allocator_product_start;
  wire        allocator_product_short;
  wire [23:0] allocator_product_multiplicand;
  wire [15:0] allocator_product_multiplier;
  wire        product_busy;
  wire [39:0] product_value;

  wire        mask_write;
  wire [3:0]  mask_id;
  wire [15:0] mask_value;

  wire [31:0] tag_word;
  wire [31:0] data_word;
  wire [31:0] fill_word;
  wire [31:0] request_word;
  wire [31:0] header_word0;
  wire [31:0] header_word1;
  wire [31:0] header_word2;

  // Each end of a crossing is also reset by the other domain's reset, brought in
  // through a synchronizer of its own.
  llc_reset_sync u_clk_reset_into_pclk (
    .clk         (pclk),
    .async_rst_n (raw_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (clk_seen_in_pclk_n)
  );

  llc_reset_sync u_preset_into_clk (
    .clk         (clk),
    .async_rst_n (raw_presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (preset_seen_in_clk_n)
  );

  assign link_pclk_rst_n = presetn & clk_seen_in_pclk_n;
  assign link_clk_rst_n = rst_n & preset_seen_in_clk_n;

  // APB side
  llc_apb_regs u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .link_rst_n    (link_pclk_rst_n),
    .clk_in_reset  (~clk_seen_in_pclk_n),
    .scan_en       (scan_en),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .send          (send),
    .send_index    (send_index),
    .send_data     (send_data),
    .send_arm      (send_arm),
    .send_ready    (send_ready),
    .arm_in_flight (arm_in_flight),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_response (read_response),
    .read_data     (read_data)
  );

  llc_cdc_config u_cdc_config (
    .pclk          (pclk),
    .pclk_rst_n    (link_pclk_rst_n),
    .send          (send),
    .send_index    (send_index),
    .send_data     (send_data),
    .send_arm      (send_arm),
    .ready         (send_ready),
    .arm_in_flight (arm_in_flight),
    .clk           (clk),
    .clk_rst_n     (link_clk_rst_n),
    .message_valid (message_valid),
    .message_index (message_index),
    .message_data  (message_data),
    .message_arm   (message_arm)
  );

  llc_cdc_read u_cdc_read (
    .pclk            (pclk),
    .pclk_rst_n      (link_pclk_rst_n),
    .request         (read_request),
    .request_address (read_address),
    .response_valid  (read_response),
    .response_data   (read_data),
    .clk             (clk),
    .clk_rst_n       (link_clk_rst_n),
    .clk_request     (clk_read_request),
    .clk_address     (clk_read_address),
    .clk_done        (clk_read_done),
    .clk_data        (clk_read_data)
  );

  // configuration in the clock domain
  llc_config_regs u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .message_valid   (message_valid),
    .message_index   (message_index),
    .message_data    (message_data),
    .message_arm     (message_arm),
    .mask_write      (mask_write),
    .mask_id         (mask_id),
    .mask_value      (mask_value),
    .inject_armed    (inject_armed),
    .alloc_enable    (alloc_enable),
    .interval        (interval),
    .inject_tag      (inject_tag),
    .inject_data     (inject_data),
    .inject_double   (inject_double),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .injection_armed (injection_armed),
    .mask_update     (mask_update),
    .way_mask        (way_mask),
    .config_loaded   (config_loaded)
  );

  // shadow tags and hit-position counters
  llc_shadow_tags u_shadow (
    .clk               (clk),
    .rst_n             (rst_n),
    .pause             (pause),
    .sample_valid      (sample_valid),
    .sample_line       (sample_line),
    .sample_pid        (sample_pid),
    .sample_taken      (sample_taken),
    .sample_taken_pid  (sample_taken_pid),
    .sweep_done        (shadow_sweep_done),
    .drops             (drops),
    .sequencer_enable  (sequencer_enable),
    .sequencer_write   (sequencer_write),
    .sequencer_address (sequencer_address),
    .sequencer_valid   (sequencer_valid),
    .sequencer_data    (sequencer_data)
  );

  // statistics
  llc_miss_tracker u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_rst_n        (link_clk_rst_n),
    .scan_en           (scan_en),
    .swept             (sweep_done),
    .stat_valid        (stat_valid),
    .stat_hit          (stat_hit),
    .stat_pid          (stat_pid),
    .sample_taken      (relay_sample_taken),
    .sample_pid        (relay_sample_pid),
    .miss_issue_valid  (miss_issue_valid),
    .miss_issue_id     (miss_issue_id),
    .miss_issue_pid    (miss_issue_pid),
    .fill_done_valid   (fill_done_valid),
    .fill_done_id      (fill_done_id),
    .fill_done_pid     (fill_done_pid),
    .capture           (capture),
    .copy              (copy),
    .read_request      (clk_read_request),
    .read_address      (clk_read_address),
    .read_done         (tracker_read_done),
    .read_word         (tracker_read_word),
    .ring_request           (ring_request),
    .ring_request_id        (ring_request_id),
    .ring_request_write     (ring_request_write),
    .ring_write_stall       (ring_write_stall),
    .ring_write_shadow_hits (ring_write_shadow_hits),
    .ring_write_cost        (ring_write_cost),
    .ring_done              (ring_done),
    .ring_active            (ring_active),
    .ring_misses            (ring_misses),
    .ring_busy              (ring_busy),
    .ring_fills             (ring_fills),
    .ring_samples           (ring_samples),
    .ring_cost              (ring_cost),
    .expire_valid           (expire_valid),
    .expire_id              (expire_id),
    .expire_pid             (expire_pid)
  );

  // interval end: snapshot, estimates, allocation; the first interval and the ports wait for the resend
  // of the configuration after rst_n as well as for the sweep
  llc_estimator u_estimator (
    .clk               (clk),
    .rst_n             (rst_n),
    .run               (shadow_sweep_done & config_loaded),
    .running           (sweep_done),
    .sample_taken      (sample_taken),
    .sample_pid        (sample_taken_pid),
    .relay_sample_taken (relay_sample_taken),
    .relay_sample_pid  (relay_sample_pid),
    .interval          (interval),
    .alloc_enable      (alloc_enable),
    .capture           (capture),
    .copy              (copy),
    .pause             (pause),
    .ring_request           (ring_request),
    .ring_request_id        (ring_request_id),
    .ring_request_write     (ring_request_write),
    .ring_write_stall       (ring_write_stall),
    .ring_write_shadow_hits (ring_write_shadow_hits),
    .ring_write_cost        (ring_write_cost),
    .ring_done              (ring_done),
    .ring_active            (ring_active),
    .ring_misses            (ring_misses),
    .ring_busy              (ring_busy),
    .ring_fills             (ring_fills),
    .ring_samples           (ring_samples),
    .ring_cost              (ring_cost),
    .sequencer_enable  (sequencer_enable),
    .sequencer_write   (sequencer_write),
    .sequencer_address (sequencer_address),
    .sequencer_valid   (sequencer_valid),
    .sequencer_data    (sequencer_data),
    .product_start         (estimator_product_start),
    .product_multiplicand  (estimator_product_multiplicand),
    .product_multiplier    (estimator_product_multiplier),
    .product_busy          (product_busy),
    .product_value       (product_value),
    .active            (active),
    .alloc_start       (alloc_start),
    .alloc_busy        (alloc_busy),
    .alloc_ring_request    (allocator_ring_request),
    .alloc_ring_id         (allocator_ring_id),
    .alloc_counter_enable  (allocator_counter_enable),
    .alloc_counter_address (allocator_counter_address),
    .answer_valid      (answer_valid),
    .answer_cost       (answer_cost),
    .counter_valid     (counter_valid),
    .counter_value     (counter_value)
  );

  llc_allocator u_allocator (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (alloc_start),
    .active           (active),
    .busy             (alloc_busy),
    .ring_request     (allocator_ring_request),
    .ring_id          (allocator_ring_id),
    .answer_valid     (answer_valid),
    .answer_cost      (answer_cost),
    .counter_enable   (allocator_counter_enable),
    .counter_address  (allocator_counter_address),
    .counter_valid    (counter_valid),
    .counter_value    (counter_value),
    .product_start        (allocator_product_start),
    .product_short        (allocator_product_short),
    .product_multiplicand (allocator_product_multiplicand),
    .product_multiplier   (allocator_product_multiplier),
    .product_busy         (product_busy),
    .product_value      (product_value),
    .mask_write       (mask_write),
    .mask_id          (mask_id),
    .mask_value       (mask_value)
  );

  llc_serial_multiplier u_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (estimator_product_start | allocator_product_start),
    .short        (alloc_busy & allocator_product_short),
    .multiplicand (alloc_busy ? allocator_product_multiplicand : estimator_product_multiplicand),
    .multiplier   (alloc_busy ? allocator_product_multiplier : estimator_product_multiplier),
    .busy         (product_busy),
    .product      (product_value)
  );

  // error logs
  llc_error_log u_log (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .tag_err_valid         (tag_err_valid),
    .tag_err_double        (tag_err_double),
    .tag_err_set           (tag_err_set),
    .tag_err_way           (tag_err_way),
    .data_err_valid        (data_err_valid),
    .data_err_double       (data_err_double),
    .data_err_half         (data_err_half),
    .data_err_set          (data_err_set),
    .data_err_way          (data_err_way),
    .fill_drop_valid       (fill_drop_valid),
    .fill_drop_cause       (fill_drop_cause),
    .fill_drop_mshr        (fill_drop_mshr),
    .fill_header_err_valid (fill_header_err_valid),
    .fill_header_err_id    (fill_header_err_id),
    .header_err_valid      (header_err_valid),
    .header_err_raw        (header_err_raw),
    .reject_valid          (reject_valid),
    .reject_node           (reject_node),
    .reject_txn            (reject_txn),
    .tag_word              (tag_word),
    .data_word             (data_word),
    .fill_word             (fill_word),
    .request_word          (request_word),
    .header_word0          (header_word0),
    .header_word1          (header_word1),
    .header_word2          (header_word2)
  );

  // register reads in the clock domain
  llc_read_select u_read (
    .clk             (clk),
    .rst_n           (link_clk_rst_n),
    .request         (clk_read_request),
    .address         (clk_read_address),
    .done            (clk_read_done),
    .data            (clk_read_data),
    .tracker_done    (tracker_read_done),
    .tracker_word    (tracker_read_word),
    .sweep_done      (sweep_done),
    .bank_init_done  (bank_init_done),
    .header_stop     (header_stop),
    .injection_armed (injection_armed),
    .way_mask        (way_mask),
    .tag_word        (tag_word),
    .data_word       (data_word),
    .fill_word       (fill_word),
    .request_word    (request_word),
    .header_word0    (header_word0),
    .header_word1    (header_word1),
    .header_word2    (header_word2),
    .drops           (drops)
  );

endmodule

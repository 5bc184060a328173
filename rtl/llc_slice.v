module llc_slice (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,

  input  wire         mesh_req_valid,
  output wire         mesh_req_ready,
  input  wire [79:0]  mesh_req_data,
  input  wire         mesh_wr_valid,
  output wire         mesh_wr_ready,
  input  wire [511:0] mesh_wr_data,
  output wire         mesh_rsp_valid,
  input  wire         mesh_rsp_ready,
  output wire [527:0] mesh_rsp_data,

  output wire         mem_miss_valid,
  input  wire         mem_miss_ready,
  output wire [575:0] mem_miss_data,
  input  wire         mem_fill_valid,
  output wire         mem_fill_ready,
  input  wire [527:0] mem_fill_data,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [75:0]  scan_in,
  output wire [75:0]  scan_out
);

  // request path to the banks
  wire [3:0]    bank_req_valid;
  wire [3:0]    bank_req_ready;
  wire [37:0]   bank_req_line;
  wire          bank_req_write;
  wire [3:0]    bank_req_pid;
  wire [13:0]   bank_req_txn;
  wire [15:0]   bank_req_mask;
  wire [511:0]  bank_req_wdata;

  // responses from the banks
  wire [3:0]    bank_rsp_valid;
  wire [3:0]    bank_rsp_ready;
  wire [2047:0] bank_rsp_data;
  wire [7:0]    bank_rsp_status;
  wire [55:0]   bank_rsp_txn;

  // miss channel from the banks
  wire [3:0]    bank_miss_valid;
  wire [3:0]    bank_miss_ready;
  wire [7:0]    bank_miss_kind;
  wire [3:0]    bank_miss_poison;
  wire [151:0]  bank_miss_line;
  wire [15:0]   bank_miss_mshr;
  wire [15:0]   bank_miss_pid;
  wire [2047:0] bank_miss_data;

  // bank pairs merged before the band's midpoint
  wire          rsp_west_valid;
  wire          rsp_west_ready;
  wire [527:0]  rsp_west_data;
  wire          rsp_east_valid;
  wire          rsp_east_ready;
  wire [527:0]  rsp_east_data;
  wire          miss_west_valid;
  wire          miss_west_ready;
  wire          miss_west_bank;
  wire [560:0]  miss_west_message;
  wire          miss_east_valid;
  wire          miss_east_ready;
  wire          miss_east_bank;
  wire [560:0]  miss_east_message;

  // fills to the banks
  wire [3:0]    bank_fill_valid;
  wire [3:0]    bank_fill_ready;
  wire [3:0]    bank_fill_mshr;
  wire [3:0]    bank_fill_pid;
  wire          bank_fill_poison;
  wire [511:0]  bank_fill_data;

  // bank events and injection
  wire [3:0]    stat_valid;
  wire [3:0]    stat_hit;
  wire [15:0]   stat_pid;
  wire [3:0]    tag_err_valid;
  wire [3:0]    tag_err_double;
  wire [23:0]   tag_err_set;
  wire [15:0]   tag_err_way;
  wire [3:0]    data_err_valid;
  wire [3:0]    data_err_double;
  wire [23:0]   data_err_set;
  wire [15:0]   data_err_way;
  wire [3:0]    data_err_half;
  wire [3:0]    fill_drop_valid;
  wire [3:0]    fill_drop_cause;
  wire [15:0]   fill_drop_mshr;
  wire [3:0]    inject_tag;
  wire [3:0]    inject_data;
  wire          inject_double;
  wire [8:0]    inject_bit_a;
  wire [8:0]    inject_bit_b;
  wire [3:0]    inject_armed;
  wire [3:0]    bank_init_done;

  // ingress to the crossbar and the partitioning block
  wire          reject_valid;
  wire          reject_taken;
  wire [13:0]   reject_txn;
  wire [11:0]   reject_node;
  wire          reject_event;
  wire          sample_valid;
  wire [39:0]   sample_line;
  wire [3:0]    sample_pid;
  wire          header_stop;
  wire          header_err_valid;
  wire [79:0]   header_err_raw;
  wire          mask_update;
  wire [255:0]  way_mask;
  wire          sweep_done;

  // east end to the partitioning block
  wire          miss_issue_valid;
  wire [5:0]    miss_issue_id;
  wire [3:0]    miss_issue_pid;
  wire          fill_done_valid;
  wire [5:0]    fill_done_id;
  wire [3:0]    fill_done_pid;
  wire          fill_header_err_valid;
  wire [5:0]    fill_header_err_id;
  wire          expire_valid;
  wire [5:0]    expire_id;
  wire [3:0]    expire_pid;

  // reset synchronizers
  wire clk_rst_n;
  wire pclk_rst_n;

  llc_reset_sync u_clk_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (clk_rst_n)
  );

  llc_reset_sync u_pclk_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (pclk_rst_n)
  );

  // west end
  llc_ingress u_ingress (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .bank_init_done   (bank_init_done),
    .sweep_done       (sweep_done),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_ready   (mesh_req_ready),
    .mesh_req_data    (mesh_req_data),
    .mesh_wr_valid    (mesh_wr_valid),
    .mesh_wr_ready    (mesh_wr_ready),
    .mesh_wr_data     (mesh_wr_data),
    .mask_update      (mask_update),
    .way_mask         (way_mask),
    .bank_req_valid   (bank_req_valid),
    .bank_req_ready   (bank_req_ready),
    .bank_req_line    (bank_req_line),
    .bank_req_write   (bank_req_write),
    .bank_req_pid     (bank_req_pid),
    .bank_req_txn     (bank_req_txn),
    .bank_req_mask    (bank_req_mask),
    .bank_req_wdata   (bank_req_wdata),
    .reject_valid     (reject_valid),
    .reject_taken     (reject_taken),
    .reject_txn       (reject_txn),
    .reject_node      (reject_node),
    .reject_event     (reject_event),
    .sample_valid     (sample_valid),
    .sample_line      (sample_line),
    .sample_pid       (sample_pid),
    .header_stop      (header_stop),
    .header_err_valid (header_err_valid),
    .header_err_raw   (header_err_raw)
  );

  llc_pair_merge #(
    .WIDTH(528)
  ) u_rsp_merge_west (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .bank_valid  ({bank_rsp_valid[2], bank_rsp_valid[0]}),
    .bank_ready  ({bank_rsp_ready[2], bank_rsp_ready[0]}),
    .bank_data   ({bank_rsp_txn[41:28], bank_rsp_status[5:4], bank_rsp_data[1535:1024],
                   bank_rsp_txn[13:0], bank_rsp_status[1:0], bank_rsp_data[511:0]}),
    .merge_valid (rsp_west_valid),
    .merge_ready (rsp_west_ready),
    .merge_bank  (),
    .merge_data  (rsp_west_data)
  );

  llc_return_xbar u_return_xbar (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .west_valid     (rsp_west_valid),
    .west_ready     (rsp_west_ready),
    .west_data      (rsp_west_data),
    .east_valid     (rsp_east_valid),
    .east_ready     (rsp_east_ready),
    .east_data      (rsp_east_data),
    .reject_valid   (reject_valid),
    .reject_taken   (reject_taken),
    .reject_txn     (reject_txn),
    .mesh_rsp_valid (mesh_rsp_valid),
    .mesh_rsp_ready (mesh_rsp_ready),
    .mesh_rsp_data  (mesh_rsp_data)
  );

  llc_pair_merge #(
    .WIDTH(561)
  ) u_miss_merge_west (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .bank_valid  ({bank_miss_valid[2], bank_miss_valid[0]}),
    .bank_ready  ({bank_miss_ready[2], bank_miss_ready[0]}),
    .bank_data   ({bank_miss_data[1535:1024], bank_miss_pid[11:8], bank_miss_mshr[11:8], bank_miss_line[113:76],
                   bank_miss_poison[2], bank_miss_kind[5:4],
                   bank_miss_data[511:0], bank_miss_pid[3:0], bank_miss_mshr[3:0], bank_miss_line[37:0],
                   bank_miss_poison[0], bank_miss_kind[1:0]}),
    .merge_valid (miss_west_valid),
    .merge_ready (miss_west_ready),
    .merge_bank  (miss_west_bank),
    .merge_data  (miss_west_message)
  );

  // east end
  llc_pair_merge #(
    .WIDTH(528)
  ) u_rsp_merge_east (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .bank_valid  ({bank_rsp_valid[3], bank_rsp_valid[1]}),
    .bank_ready  ({bank_rsp_ready[3], bank_rsp_ready[1]}),
    .bank_data   ({bank_rsp_txn[55:42], bank_rsp_status[7:6], bank_rsp_data[2047:1536],
                   bank_rsp_txn[27:14], bank_rsp_status[3:2], bank_rsp_data[1023:512]}),
    .merge_valid (rsp_east_valid),
    .merge_ready (rsp_east_ready),
    .merge_bank  (),
    .merge_data  (rsp_east_data)
  );

  llc_pair_merge #(
    .WIDTH(561)
  ) u_miss_merge_east (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .bank_valid  ({bank_miss_valid[3], bank_miss_valid[1]}),
    .bank_ready  ({bank_miss_ready[3], bank_miss_ready[1]}),
    .bank_data   ({bank_miss_data[2047:1536], bank_miss_pid[15:12], bank_miss_mshr[15:12], bank_miss_line[151:114],
                   bank_miss_poison[3], bank_miss_kind[7:6],
                   bank_miss_data[1023:512], bank_miss_pid[7:4], bank_miss_mshr[7:4], bank_miss_line[75:38],
                   bank_miss_poison[1], bank_miss_kind[3:2]}),
    .merge_valid (miss_east_valid),
    .merge_ready (miss_east_ready),
    .merge_bank  (miss_east_bank),
    .merge_data  (miss_east_message)
  );

  llc_miss_arbiter u_miss_arbiter (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .west_valid       (miss_west_valid),
    .west_ready       (miss_west_ready),
    .west_bank        (miss_west_bank),
    .west_message     (miss_west_message),
    .east_valid       (miss_east_valid),
    .east_ready       (miss_east_ready),
    .east_bank        (miss_east_bank),
    .east_message     (miss_east_message),
    .mem_miss_valid   (mem_miss_valid),
    .mem_miss_ready   (mem_miss_ready),
    .mem_miss_data    (mem_miss_data),
    .miss_issue_valid (miss_issue_valid),
    .miss_issue_id    (miss_issue_id),
    .miss_issue_pid   (miss_issue_pid)
  );

  llc_fill_steer u_fill_steer (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .scan_en               (scan_en),
    .bank_init_done        (bank_init_done),
    .sweep_done            (sweep_done),
    .expire_valid          (expire_valid),
    .expire_id             (expire_id),
    .expire_pid            (expire_pid),
    .mem_fill_valid        (mem_fill_valid),
    .mem_fill_ready        (mem_fill_ready),
    .mem_fill_data         (mem_fill_data),
    .bank_fill_valid       (bank_fill_valid),
    .bank_fill_ready       (bank_fill_ready),
    .bank_fill_mshr        (bank_fill_mshr),
    .bank_fill_pid         (bank_fill_pid),
    .bank_fill_poison      (bank_fill_poison),
    .bank_fill_data        (bank_fill_data),
    .fill_done_valid       (fill_done_valid),
    .fill_done_id          (fill_done_id),
    .fill_done_pid         (fill_done_pid),
    .fill_header_err_valid (fill_header_err_valid),
    .fill_header_err_id    (fill_header_err_id)
  );

  // shadow tags, miss tracker, allocator and registers
  llc_partition_ctrl u_partition_ctrl (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .pclk                  (pclk),
    .presetn               (pclk_rst_n),
    .raw_rst_n             (rst_n),
    .raw_presetn           (presetn),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .sample_valid          (sample_valid),
    .sample_line           (sample_line),
    .sample_pid            (sample_pid),
    .mask_update           (mask_update),
    .way_mask              (way_mask),
    .sweep_done            (sweep_done),
    .bank_init_done        (bank_init_done),
    .header_stop           (header_stop),
    .stat_valid            (stat_valid),
    .stat_hit              (stat_hit),
    .stat_pid              (stat_pid),
    .miss_issue_valid      (miss_issue_valid),
    .miss_issue_id         (miss_issue_id),
    .miss_issue_pid        (miss_issue_pid),
    .fill_done_valid       (fill_done_valid),
    .fill_done_id          (fill_done_id),
    .fill_done_pid         (fill_done_pid),
    .expire_valid          (expire_valid),
    .expire_id             (expire_id),
    .expire_pid            (expire_pid),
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
    .reject_valid          (reject_event),
    .reject_node           (reject_node),
    .reject_txn            (reject_txn),
    .inject_tag            (inject_tag),
    .inject_data           (inject_data),
    .inject_double         (inject_double),
    .inject_bit_a          (inject_bit_a),
    .inject_bit_b          (inject_bit_b),
    .inject_armed          (inject_armed)
  );

  // the top's own chains are stitched after placement
  assign scan_out[75:64] = 12'd0;

  // banks
  llc_bank u_bank0 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:0]),
    .scan_out        (scan_out[15:0]),
    .req_valid       (bank_req_valid[0]),
    .req_ready       (bank_req_ready[0]),
    .req_line        (bank_req_line),
    .req_write       (bank_req_write),
    .req_pid         (bank_req_pid),
    .req_txn         (bank_req_txn),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_ready       (bank_rsp_ready[0]),
    .rsp_data        (bank_rsp_data[511:0]),
    .rsp_status      (bank_rsp_status[1:0]),
    .rsp_txn         (bank_rsp_txn[13:0]),
    .miss_valid      (bank_miss_valid[0]),
    .miss_ready      (bank_miss_ready[0]),
    .miss_kind       (bank_miss_kind[1:0]),
    .miss_poison     (bank_miss_poison[0]),
    .miss_line       (bank_miss_line[37:0]),
    .miss_mshr       (bank_miss_mshr[3:0]),
    .miss_pid        (bank_miss_pid[3:0]),
    .miss_data       (bank_miss_data[511:0]),
    .fill_valid      (bank_fill_valid[0]),
    .fill_ready      (bank_fill_ready[0]),
    .fill_mshr       (bank_fill_mshr),
    .fill_pid        (bank_fill_pid),
    .fill_poison     (bank_fill_poison),
    .fill_data       (bank_fill_data),
    .stat_valid      (stat_valid[0]),
    .stat_hit        (stat_hit[0]),
    .stat_pid        (stat_pid[3:0]),
    .tag_err_valid   (tag_err_valid[0]),
    .tag_err_double  (tag_err_double[0]),
    .tag_err_set     (tag_err_set[5:0]),
    .tag_err_way     (tag_err_way[3:0]),
    .data_err_valid  (data_err_valid[0]),
    .data_err_double (data_err_double[0]),
    .data_err_set    (data_err_set[5:0]),
    .data_err_way    (data_err_way[3:0]),
    .data_err_half   (data_err_half[0]),
    .fill_drop_valid (fill_drop_valid[0]),
    .fill_drop_cause (fill_drop_cause[0]),
    .fill_drop_mshr  (fill_drop_mshr[3:0]),
    .inject_tag      (inject_tag[0]),
    .inject_data     (inject_data[0]),
    .inject_double   (inject_double),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_armed    (inject_armed[0]),
    .init_done       (bank_init_done[0])
  );

  llc_bank u_bank1 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:16]),
    .scan_out        (scan_out[31:16]),
    .req_valid       (bank_req_valid[1]),
    .req_ready       (bank_req_ready[1]),
    .req_line        (bank_req_line),
    .req_write       (bank_req_write),
    .req_pid         (bank_req_pid),
    .req_txn         (bank_req_txn),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_ready       (bank_rsp_ready[1]),
    .rsp_data        (bank_rsp_data[1023:512]),
    .rsp_status      (bank_rsp_status[3:2]),
    .rsp_txn         (bank_rsp_txn[27:14]),
    .miss_valid      (bank_miss_valid[1]),
    .miss_ready      (bank_miss_ready[1]),
    .miss_kind       (bank_miss_kind[3:2]),
    .miss_poison     (bank_miss_poison[1]),
    .miss_line       (bank_miss_line[75:38]),
    .miss_mshr       (bank_miss_mshr[7:4]),
    .miss_pid        (bank_miss_pid[7:4]),
    .miss_data       (bank_miss_data[1023:512]),
    .fill_valid      (bank_fill_valid[1]),
    .fill_ready      (bank_fill_ready[1]),
    .fill_mshr       (bank_fill_mshr),
    .fill_pid        (bank_fill_pid),
    .fill_poison     (bank_fill_poison),
    .fill_data       (bank_fill_data),
    .stat_valid      (stat_valid[1]),
    .stat_hit        (stat_hit[1]),
    .stat_pid        (stat_pid[7:4]),
    .tag_err_valid   (tag_err_valid[1]),
    .tag_err_double  (tag_err_double[1]),
    .tag_err_set     (tag_err_set[11:6]),
    .tag_err_way     (tag_err_way[7:4]),
    .data_err_valid  (data_err_valid[1]),
    .data_err_double (data_err_double[1]),
    .data_err_set    (data_err_set[11:6]),
    .data_err_way    (data_err_way[7:4]),
    .data_err_half   (data_err_half[1]),
    .fill_drop_valid (fill_drop_valid[1]),
    .fill_drop_cause (fill_drop_cause[1]),
    .fill_drop_mshr  (fill_drop_mshr[7:4]),
    .inject_tag      (inject_tag[1]),
    .inject_data     (inject_data[1]),
    .inject_double   (inject_double),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_armed    (inject_armed[1]),
    .init_done       (bank_init_done[1])
  );

  llc_bank u_bank2 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:32]),
    .scan_out        (scan_out[47:32]),
    .req_valid       (bank_req_valid[2]),
    .req_ready       (bank_req_ready[2]),
    .req_line        (bank_req_line),
    .req_write       (bank_req_write),
    .req_pid         (bank_req_pid),
    .req_txn         (bank_req_txn),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_ready       (bank_rsp_ready[2]),
    .rsp_data        (bank_rsp_data[1535:1024]),
    .rsp_status      (bank_rsp_status[5:4]),
    .rsp_txn         (bank_rsp_txn[41:28]),
    .miss_valid      (bank_miss_valid[2]),
    .miss_ready      (bank_miss_ready[2]),
    .miss_kind       (bank_miss_kind[5:4]),
    .miss_poison     (bank_miss_poison[2]),
    .miss_line       (bank_miss_line[113:76]),
    .miss_mshr       (bank_miss_mshr[11:8]),
    .miss_pid        (bank_miss_pid[11:8]),
    .miss_data       (bank_miss_data[1535:1024]),
    .fill_valid      (bank_fill_valid[2]),
    .fill_ready      (bank_fill_ready[2]),
    .fill_mshr       (bank_fill_mshr),
    .fill_pid        (bank_fill_pid),
    .fill_poison     (bank_fill_poison),
    .fill_data       (bank_fill_data),
    .stat_valid      (stat_valid[2]),
    .stat_hit        (stat_hit[2]),
    .stat_pid        (stat_pid[11:8]),
    .tag_err_valid   (tag_err_valid[2]),
    .tag_err_double  (tag_err_double[2]),
    .tag_err_set     (tag_err_set[17:12]),
    .tag_err_way     (tag_err_way[11:8]),
    .data_err_valid  (data_err_valid[2]),
    .data_err_double (data_err_double[2]),
    .data_err_set    (data_err_set[17:12]),
    .data_err_way    (data_err_way[11:8]),
    .data_err_half   (data_err_half[2]),
    .fill_drop_valid (fill_drop_valid[2]),
    .fill_drop_cause (fill_drop_cause[2]),
    .fill_drop_mshr  (fill_drop_mshr[11:8]),
    .inject_tag      (inject_tag[2]),
    .inject_data     (inject_data[2]),
    .inject_double   (inject_double),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_armed    (inject_armed[2]),
    .init_done       (bank_init_done[2])
  );

  llc_bank u_bank3 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:48]),
    .scan_out        (scan_out[63:48]),
    .req_valid       (bank_req_valid[3]),
    .req_ready       (bank_req_ready[3]),
    .req_line        (bank_req_line),
    .req_write       (bank_req_write),
    .req_pid         (bank_req_pid),
    .req_txn         (bank_req_txn),
    .req_mask        (bank_req_mask),
    .req_wdata       (bank_req_wdata),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_ready       (bank_rsp_ready[3]),
    .rsp_data        (bank_rsp_data[2047:1536]),
    .rsp_status      (bank_rsp_status[7:6]),
    .rsp_txn         (bank_rsp_txn[55:42]),
    .miss_valid      (bank_miss_valid[3]),
    .miss_ready      (bank_miss_ready[3]),
    .miss_kind       (bank_miss_kind[7:6]),
    .miss_poison     (bank_miss_poison[3]),
    .miss_line       (bank_miss_line[151:114]),
    .miss_mshr       (bank_miss_mshr[15:12]),
    .miss_pid        (bank_miss_pid[15:12]),
    .miss_data       (bank_miss_data[2047:1536]),
    .fill_valid      (bank_fill_valid[3]),
    .fill_ready      (bank_fill_ready[3]),
    .fill_mshr       (bank_fill_mshr),
    .fill_pid        (bank_fill_pid),
    .fill_poison     (bank_fill_poison),
    .fill_data       (bank_fill_data),
    .stat_valid      (stat_valid[3]),
    .stat_hit        (stat_hit[3]),
    .stat_pid        (stat_pid[15:12]),
    .tag_err_valid   (tag_err_valid[3]),
    .tag_err_double  (tag_err_double[3]),
    .tag_err_set     (tag_err_set[23:18]),
    .tag_err_way     (tag_err_way[15:12]),
    .data_err_valid  (data_err_valid[3]),
    .data_err_double (data_err_double[3]),
    .data_err_set    (data_err_set[23:18]),
    .data_err_way    (data_err_way[15:12]),
    .data_err_half   (data_err_half[3]),
    .fill_drop_valid (fill_drop_valid[3]),
    .fill_drop_cause (fill_drop_cause[3]),
    .fill_drop_mshr  (fill_drop_mshr[15:12]),
    .inject_tag      (inject_tag[3]),
    .inject_data     (inject_data[3]),
    .inject_double   (inject_double),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_armed    (inject_armed[3]),
    .init_done       (bank_init_done[3])
  );

endmodule

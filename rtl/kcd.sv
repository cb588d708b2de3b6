module kcd
  import kcd_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_fab,
  input  logic                  rst_core_n,
  input  logic                  rst_fab_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [4:0]            scan_in,
  output logic [4:0]            scan_out,

  input  logic                  req0_valid,
  output logic                  req0_ready,
  input  logic [REQ_W-1:0]      req0_data,
  output logic                  verdict0_valid,
  output logic [VERDICT_W-1:0]  verdict0_data,

  input  logic                  req1_valid,
  output logic                  req1_ready,
  input  logic [REQ_W-1:0]      req1_data,
  output logic                  verdict1_valid,
  output logic [VERDICT_W-1:0]  verdict1_data,

  input  logic                  req2_valid,
  output logic                  req2_ready,
  input  logic [REQ_W-1:0]      req2_data,
  output logic                  verdict2_valid,
  output logic [VERDICT_W-1:0]  verdict2_data,

  input  logic                  req3_valid,
  output logic                  req3_ready,
  input  logic [REQ_W-1:0]      req3_data,
  output logic                  verdict3_valid,
  output logic [VERDICT_W-1:0]  verdict3_data,

  output logic                  fill_req_valid,
  input  logic                  fill_req_ready,
  output logic [FILL_REQ_W-1:0] fill_req_data,
  input  logic                  fill_rsp_valid,
  input  logic [FILL_RSP_W-1:0] fill_rsp_data,

  input  logic                  upd_valid,
  output logic                  upd_ready,
  input  logic [UPD_W-1:0]      upd_data,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata
);

  // reset synchronizers
  logic core_reset_n;
  logic fabric_reset_n;

  kcd_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_reset_n)
  );

  kcd_reset_sync u_fabric_reset_sync (
    .clk         (clk_fab),
    .rst_async_n (rst_fab_n),
    .test_mode   (test_mode),
    .rst_sync_n  (fabric_reset_n)
  );

  // pins as arrays
  logic [PIPES-1:0]     req_valid;
  logic [REQ_W-1:0]     req_data [PIPES];
  logic [PIPES-1:0]     req_ready_copy;
  logic [PIPES-1:0]     req_ready_port;
  logic [PIPES-1:0]     verdict_valid;
  logic [VERDICT_W-1:0] verdict_data [PIPES];

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_data[0] = req0_data;
  assign req_data[1] = req1_data;
  assign req_data[2] = req2_data;
  assign req_data[3] = req3_data;

  assign req0_ready = req_ready_port[0];
  assign req1_ready = req_ready_port[1];
  assign req2_ready = req_ready_port[2];
  assign req3_ready = req_ready_port[3];

  assign verdict0_valid = verdict_valid[0];
  assign verdict1_valid = verdict_valid[1];
  assign verdict2_valid = verdict_valid[2];
  assign verdict3_valid = verdict_valid[3];
  assign verdict0_data = verdict_data[0];
  assign verdict1_data = verdict_data[1];
  assign verdict2_data = verdict_data[2];
  assign verdict3_data = verdict_data[3];

  // pipeline side
  logic [PIPES-1:0]         pipe_req_valid;
  logic [PIPES-1:0]         pipe_req_ready;
  logic [PIPES-1:0]         pipe_verdict_valid;
  logic [VERDICT_W-1:0]     pipe_verdict_data [PIPES];
  logic [PIPES-1:0]         miss_valid;
  logic [PIPES-1:0]         miss_ready;
  logic [PIPES*MISS_W-1:0]  miss_data;
  logic [PIPES-1:0]         done_valid;
  logic [PIPES-1:0]         done_ready;
  logic [PIPES*INDEX_W-1:0] done_index;
  logic [PIPES-1:0]         ret_valid;
  logic [PIPES*RET_W-1:0]   ret_data;
  logic [PIPES-1:0]         pipe_inv_valid;
  logic [PIPES*INDEX_W-1:0] pipe_inv_index;
  logic [PIPES-1:0]         pipe_inv_way;
  logic [PIPES-1:0]         pipe_inv_evict;
  logic [PIPES*TXN_W-1:0]   pipe_inv_txn;
  logic [PIPES-1:0]         pipe_ack_valid;
  logic [PIPES*TXN_W-1:0]   pipe_ack_txn;
  logic [PIPES-1:0]         event_hit;
  logic [PIPES-1:0]         event_miss;
  logic [PIPES-1:0]         event_fill;
  logic [PIPES-1:0]         event_replay;
  logic [PIPES-1:0]         event_drop;
  logic [PIPES*4-1:0]       pipe_scan_in;
  logic [PIPES*4-1:0]       pipe_scan_out;

  // directory side
  logic [BANKS-1:0]            fwd_valid;
  logic [BANKS-1:0]            fwd_ready;
  logic [BANKS*FILL_REQ_W-1:0] fwd_data;
  logic [PIPES-1:0]            dir_inv_valid;
  logic [PIPES*INDEX_W-1:0]    dir_inv_index;
  logic [PIPES-1:0]            dir_inv_way;
  logic [PIPES-1:0]            dir_inv_evict;
  logic [PIPES*TXN_W-1:0]      dir_inv_txn;
  logic [PIPES-1:0]            dir_ack_valid;
  logic [PIPES*TXN_W-1:0]      dir_ack_txn;
  logic                        dir_upd_ready;
  logic                        event_update;
  logic                        event_evict;
  logic [3:0]                  dir_scan_in;
  logic [3:0]                  dir_scan_out;

  // request ready copy beside the west pins
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      req_ready_copy <= '0;
    end else begin
      req_ready_copy <= pipe_req_ready;
    end
  end

  // The copy is still high at the first edge that resets the pipelines, so the synchronized reset gates
  // it there. Otherwise the port takes a request at that edge which the pipeline never answers.
  assign req_ready_port = req_ready_copy & {PIPES{core_reset_n}};
  assign pipe_req_valid = req_valid & req_ready_port;

  // verdict registers beside the east pins
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      verdict_valid <= '0;
    end else begin
      verdict_valid <= pipe_verdict_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      verdict_data[pipe] <= pipe_verdict_data[pipe];
    end
  end

  // validation pipelines
  kcd_vpipe u_vpipe0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (pipe_scan_in[0*4 +: 4]),
    .scan_out      (pipe_scan_out[0*4 +: 4]),
    .req_valid     (pipe_req_valid[0]),
    .req_data      (req_data[0]),
    .req_ready     (pipe_req_ready[0]),
    .verdict_valid (pipe_verdict_valid[0]),
    .verdict_data  (pipe_verdict_data[0]),
    .miss_valid    (miss_valid[0]),
    .miss_ready    (miss_ready[0]),
    .miss_data     (miss_data[0*MISS_W +: MISS_W]),
    .done_valid    (done_valid[0]),
    .done_ready    (done_ready[0]),
    .done_index    (done_index[0*INDEX_W +: INDEX_W]),
    .ret_valid     (ret_valid[0]),
    .ret_data      (ret_data[0*RET_W +: RET_W]),
    .inv_valid     (pipe_inv_valid[0]),
    .inv_index     (pipe_inv_index[0*INDEX_W +: INDEX_W]),
    .inv_way       (pipe_inv_way[0]),
    .inv_evict     (pipe_inv_evict[0]),
    .inv_txn       (pipe_inv_txn[0*TXN_W +: TXN_W]),
    .ack_valid     (pipe_ack_valid[0]),
    .ack_txn       (pipe_ack_txn[0*TXN_W +: TXN_W]),
    .event_hit     (event_hit[0]),
    .event_miss    (event_miss[0]),
    .event_fill    (event_fill[0]),
    .event_replay  (event_replay[0]),
    .event_drop    (event_drop[0])
  );

  kcd_vpipe u_vpipe1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (pipe_scan_in[1*4 +: 4]),
    .scan_out      (pipe_scan_out[1*4 +: 4]),
    .req_valid     (pipe_req_valid[1]),
    .req_data      (req_data[1]),
    .req_ready     (pipe_req_ready[1]),
    .verdict_valid (pipe_verdict_valid[1]),
    .verdict_data  (pipe_verdict_data[1]),
    .miss_valid    (miss_valid[1]),
    .miss_ready    (miss_ready[1]),
    .miss_data     (miss_data[1*MISS_W +: MISS_W]),
    .done_valid    (done_valid[1]),
    .done_ready    (done_ready[1]),
    .done_index    (done_index[1*INDEX_W +: INDEX_W]),
    .ret_valid     (ret_valid[1]),
    .ret_data      (ret_data[1*RET_W +: RET_W]),
    .inv_valid     (pipe_inv_valid[1]),
    .inv_index     (pipe_inv_index[1*INDEX_W +: INDEX_W]),
    .inv_way       (pipe_inv_way[1]),
    .inv_evict     (pipe_inv_evict[1]),
    .inv_txn       (pipe_inv_txn[1*TXN_W +: TXN_W]),
    .ack_valid     (pipe_ack_valid[1]),
    .ack_txn       (pipe_ack_txn[1*TXN_W +: TXN_W]),
    .event_hit     (event_hit[1]),
    .event_miss    (event_miss[1]),
    .event_fill    (event_fill[1]),
    .event_replay  (event_replay[1]),
    .event_drop    (event_drop[1])
  );

  kcd_vpipe u_vpipe2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (pipe_scan_in[2*4 +: 4]),
    .scan_out      (pipe_scan_out[2*4 +: 4]),
    .req_valid     (pipe_req_valid[2]),
    .req_data      (req_data[2]),
    .req_ready     (pipe_req_ready[2]),
    .verdict_valid (pipe_verdict_valid[2]),
    .verdict_data  (pipe_verdict_data[2]),
    .miss_valid    (miss_valid[2]),
    .miss_ready    (miss_ready[2]),
    .miss_data     (miss_data[2*MISS_W +: MISS_W]),
    .done_valid    (done_valid[2]),
    .done_ready    (done_ready[2]),
    .done_index    (done_index[2*INDEX_W +: INDEX_W]),
    .ret_valid     (ret_valid[2]),
    .ret_data      (ret_data[2*RET_W +: RET_W]),
    .inv_valid     (pipe_inv_valid[2]),
    .inv_index     (pipe_inv_index[2*INDEX_W +: INDEX_W]),
    .inv_way       (pipe_inv_way[2]),
    .inv_evict     (pipe_inv_evict[2]),
    .inv_txn       (pipe_inv_txn[2*TXN_W +: TXN_W]),
    .ack_valid     (pipe_ack_valid[2]),
    .ack_txn       (pipe_ack_txn[2*TXN_W +: TXN_W]),
    .event_hit     (event_hit[2]),
    .event_miss    (event_miss[2]),
    .event_fill    (event_fill[2]),
    .event_replay  (event_replay[2]),
    .event_drop    (event_drop[2])
  );

  kcd_vpipe u_vpipe3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (pipe_scan_in[3*4 +: 4]),
    .scan_out      (pipe_scan_out[3*4 +: 4]),
    .req_valid     (pipe_req_valid[3]),
    .req_data      (req_data[3]),
    .req_ready     (pipe_req_ready[3]),
    .verdict_valid (pipe_verdict_valid[3]),
    .verdict_data  (pipe_verdict_data[3]),
    .miss_valid    (miss_valid[3]),
    .miss_ready    (miss_ready[3]),
    .miss_data     (miss_data[3*MISS_W +: MISS_W]),
    .done_valid    (done_valid[3]),
    .done_ready    (done_ready[3]),
    .done_index    (done_index[3*INDEX_W +: INDEX_W]),
    .ret_valid     (ret_valid[3]),
    .ret_data      (ret_data[3*RET_W +: RET_W]),
    .inv_valid     (pipe_inv_valid[3]),
    .inv_index     (pipe_inv_index[3*INDEX_W +: INDEX_W]),
    .inv_way       (pipe_inv_way[3]),
    .inv_evict     (pipe_inv_evict[3]),
    .inv_txn       (pipe_inv_txn[3*TXN_W +: TXN_W]),
    .ack_valid     (pipe_ack_valid[3]),
    .ack_txn       (pipe_ack_txn[3*TXN_W +: TXN_W]),
    .event_hit     (event_hit[3]),
    .event_miss    (event_miss[3]),
    .event_fill    (event_fill[3]),
    .event_replay  (event_replay[3]),
    .event_drop    (event_drop[3])
  );

  // directory
  kcd_dir u_dir (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (dir_scan_in),
    .scan_out     (dir_scan_out),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (miss_data),
    .done_valid   (done_valid),
    .done_ready   (done_ready),
    .done_index   (done_index),
    .upd_valid    (upd_valid),
    .upd_ready    (dir_upd_ready),
    .upd_opcode   (upd_data[3:0]),
    .upd_index    (upd_data[UPD_KEY_LSB +: INDEX_W]),
    .fwd_valid    (fwd_valid),
    .fwd_ready    (fwd_ready),
    .fwd_data     (fwd_data),
    .inv_valid    (dir_inv_valid),
    .inv_index    (dir_inv_index),
    .inv_way      (dir_inv_way),
    .inv_evict    (dir_inv_evict),
    .inv_txn      (dir_inv_txn),
    .ack_valid    (dir_ack_valid),
    .ack_txn      (dir_ack_txn),
    .event_update (event_update),
    .event_evict  (event_evict)
  );

  // gated for the same reason as the request ready
  assign upd_ready = dir_upd_ready & core_reset_n;

  // fills to dma
  kcd_fill_arbiter u_fill_arbiter (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .fwd_valid      (fwd_valid),
    .fwd_ready      (fwd_ready),
    .fwd_data       (fwd_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_data  (fill_req_data)
  );

  // fill returns from dma
  kcd_fill_return u_fill_return (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .fill_rsp_valid (fill_rsp_valid),
    .fill_rsp_data  (fill_rsp_data),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data)
  );

  // invalidations and acknowledgments
  kcd_inval_spine u_inval_spine (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .dir_inv_valid  (dir_inv_valid),
    .dir_inv_index  (dir_inv_index),
    .dir_inv_way    (dir_inv_way),
    .dir_inv_evict  (dir_inv_evict),
    .dir_inv_txn    (dir_inv_txn),
    .dir_ack_valid  (dir_ack_valid),
    .dir_ack_txn    (dir_ack_txn),
    .pipe_inv_valid (pipe_inv_valid),
    .pipe_inv_index (pipe_inv_index),
    .pipe_inv_way   (pipe_inv_way),
    .pipe_inv_evict (pipe_inv_evict),
    .pipe_inv_txn   (pipe_inv_txn),
    .pipe_ack_valid (pipe_ack_valid),
    .pipe_ack_txn   (pipe_ack_txn)
  );

  // event counters and their bridge to the fabric clock
  logic [7:0][31:0] count;
  logic             counter_clear;
  logic             core_running;
  logic             core_ready;
  logic             request;
  logic             request_write;
  logic             request_counter;
  logic [2:0]       request_number;
  logic             request_clear;
  logic             acknowledge;
  logic [31:0]      read_data;

  kcd_counters u_counters (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .event_hit    (event_hit),
    .event_miss   (event_miss),
    .event_fill   (event_fill),
    .event_replay (event_replay),
    .event_inval  (pipe_inv_valid),
    .event_update (event_update),
    .event_evict  (event_evict),
    .event_drop   (event_drop),
    .clear        (counter_clear),
    .count        (count)
  );

  kcd_counter_bridge u_counter_bridge (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .dir_ready       (dir_upd_ready),
    .core_running    (core_running),
    .core_ready      (core_ready),
    .request         (request),
    .request_write   (request_write),
    .request_counter (request_counter),
    .request_number  (request_number),
    .request_clear   (request_clear),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .count           (count),
    .clear           (counter_clear)
  );

  kcd_ahb_slave u_ahb_slave (
    .clk_fab         (clk_fab),
    .rst_fab_n       (fabric_reset_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .request         (request),
    .request_write   (request_write),
    .request_counter (request_counter),
    .request_number  (request_number),
    .request_clear   (request_clear),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .core_running    (core_running),
    .core_ready      (core_ready)
  );

  // core scan chains through the partitions, a lockup latch at each boundary
  // The layout stitches the top's own core flops between u_core_lockup* and scan_out[3:0], and
  // the fabric flops alone from scan_in[4] to scan_out[4].
  kcd_lockup u_vpipe2_lockup0 (.clk (clk_core), .d (scan_in[0]), .q (pipe_scan_in[8]));
  kcd_lockup u_vpipe2_lockup1 (.clk (clk_core), .d (scan_in[1]), .q (pipe_scan_in[9]));
  kcd_lockup u_vpipe2_lockup2 (.clk (clk_core), .d (scan_in[2]), .q (pipe_scan_in[10]));
  kcd_lockup u_vpipe2_lockup3 (.clk (clk_core), .d (scan_in[3]), .q (pipe_scan_in[11]));

  kcd_lockup u_vpipe0_lockup0 (.clk (clk_core), .d (pipe_scan_out[8]), .q (pipe_scan_in[0]));
  kcd_lockup u_vpipe0_lockup1 (.clk (clk_core), .d (pipe_scan_out[9]), .q (pipe_scan_in[1]));
  kcd_lockup u_vpipe0_lockup2 (.clk (clk_core), .d (pipe_scan_out[10]), .q (pipe_scan_in[2]));
  kcd_lockup u_vpipe0_lockup3 (.clk (clk_core), .d (pipe_scan_out[11]), .q (pipe_scan_in[3]));

  kcd_lockup u_dir_lockup0    (.clk (clk_core), .d (pipe_scan_out[0]), .q (dir_scan_in[0]));
  kcd_lockup u_dir_lockup1    (.clk (clk_core), .d (pipe_scan_out[1]), .q (dir_scan_in[1]));
  kcd_lockup u_dir_lockup2    (.clk (clk_core), .d (pipe_scan_out[2]), .q (dir_scan_in[2]));
  kcd_lockup u_dir_lockup3    (.clk (clk_core), .d (pipe_scan_out[3]), .q (dir_scan_in[3]));

  kcd_lockup u_vpipe1_lockup0 (.clk (clk_core), .d (dir_scan_out[0]), .q (pipe_scan_in[4]));
  kcd_lockup u_vpipe1_lockup1 (.clk (clk_core), .d (dir_scan_out[1]), .q (pipe_scan_in[5]));
  kcd_lockup u_vpipe1_lockup2 (.clk (clk_core), .d (dir_scan_out[2]), .q (pipe_scan_in[6]));
  kcd_lockup u_vpipe1_lockup3 (.clk (clk_core), .d (dir_scan_out[3]), .q (pipe_scan_in[7]));

  kcd_lockup u_vpipe3_lockup0 (.clk (clk_core), .d (pipe_scan_out[4]), .q (pipe_scan_in[12]));
  kcd_lockup u_vpipe3_lockup1 (.clk (clk_core), .d (pipe_scan_out[5]), .q (pipe_scan_in[13]));
  kcd_lockup u_vpipe3_lockup2 (.clk (clk_core), .d (pipe_scan_out[6]), .q (pipe_scan_in[14]));
  kcd_lockup u_vpipe3_lockup3 (.clk (clk_core), .d (pipe_scan_out[7]), .q (pipe_scan_in[15]));

  kcd_lockup u_core_lockup0   (.clk (clk_core), .d (pipe_scan_out[12]), .q (scan_out[0]));
  kcd_lockup u_core_lockup1   (.clk (clk_core), .d (pipe_scan_out[13]), .q (scan_out[1]));
  kcd_lockup u_core_lockup2   (.clk (clk_core), .d (pipe_scan_out[14]), .q (scan_out[2]));
  kcd_lockup u_core_lockup3   (.clk (clk_core), .d (pipe_scan_out[15]), .q (scan_out[3]));

  logic unused_scan;

  assign unused_scan = scan_in[4];
  assign scan_out[4] = 1'b0;

endmodule

module kcd_dir
  import kcd_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,

  // misses from the pipelines
  input  logic [PIPES-1:0]            miss_valid,
  output logic [PIPES-1:0]            miss_ready,
  input  logic [PIPES*MISS_W-1:0]     miss_data,

  // fill-done notices from the pipelines
  input  logic [PIPES-1:0]            done_valid,
  output logic [PIPES-1:0]            done_ready,
  input  logic [PIPES*INDEX_W-1:0]    done_index,

  // context updates from the command processor
  input  logic                        upd_valid,
  output logic                        upd_ready,
  input  logic [UPD_W-1:0]            upd_data,

  // fills forwarded to dma, one port per bank
  output logic [BANKS-1:0]            fwd_valid,
  input  logic [BANKS-1:0]            fwd_ready,
  output logic [BANKS*FILL_REQ_W-1:0] fwd_data,

  // fills answered by the directory
  output logic                        ans_valid,
  input  logic                        ans_ready,
  output logic [ANS_W-1:0]            ans_data,

  // invalidations to each pipeline and their acknowledgments
  output logic [PIPES-1:0]            inv_valid,
  output logic [PIPES*INDEX_W-1:0]    inv_index,
  output logic [PIPES-1:0]            inv_way,
  output logic [PIPES*TXN_W-1:0]      inv_txn,
  input  logic [PIPES-1:0]            ack_valid,
  input  logic [PIPES*TXN_W-1:0]      ack_txn,

  // event pulses for the counters
  output logic                        event_update,
  output logic                        event_evict
);

  assign scan_out = '0;

endmodule

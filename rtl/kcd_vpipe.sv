module kcd_vpipe
  import kcd_pkg::*;
#(
  parameter int FILLS = 16
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // requests from the west pins, already qualified by the top's ready copy
  input  logic                req_valid,
  input  logic [REQ_W-1:0]    req_data,
  output logic                req_ready,

  output logic                verdict_valid,
  output logic [VERDICT_W-1:0] verdict_data,

  // misses and fill-done notices to the directory
  output logic                miss_valid,
  input  logic                miss_ready,
  output logic [MISS_W-1:0]   miss_data,
  output logic                done_valid,
  input  logic                done_ready,
  output logic [INDEX_W-1:0]  done_index,

  // fill returns from dma or the directory
  input  logic                ret_valid,
  input  logic [RET_W-1:0]    ret_data,

  // invalidations and acknowledgments
  input  logic                inv_valid,
  input  logic [INDEX_W-1:0]  inv_index,
  input  logic                inv_way,
  input  logic [TXN_W-1:0]    inv_txn,
  output logic                ack_valid,
  output logic [TXN_W-1:0]    ack_txn,

  // event pulses for the counters
  output logic                event_hit,
  output logic                event_miss,
  output logic                event_fill,
  output logic                event_replay,
  output logic                event_drop
);

  assign scan_out = '0;

endmodule

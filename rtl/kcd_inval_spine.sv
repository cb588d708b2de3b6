module kcd_inval_spine
  import kcd_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,

  // from the directory
  input  logic [PIPES-1:0]         dir_inv_valid,
  input  logic [PIPES*INDEX_W-1:0] dir_inv_index,
  input  logic [PIPES-1:0]         dir_inv_way,
  input  logic [PIPES-1:0]         dir_inv_evict,
  input  logic [PIPES*TXN_W-1:0]   dir_inv_txn,
  output logic [PIPES-1:0]         dir_ack_valid,
  output logic [PIPES*TXN_W-1:0]   dir_ack_txn,

  // to the pipelines
  output logic [PIPES-1:0]         pipe_inv_valid,
  output logic [PIPES*INDEX_W-1:0] pipe_inv_index,
  output logic [PIPES-1:0]         pipe_inv_way,
  output logic [PIPES-1:0]         pipe_inv_evict,
  output logic [PIPES*TXN_W-1:0]   pipe_inv_txn,
  input  logic [PIPES-1:0]         pipe_ack_valid,
  input  logic [PIPES*TXN_W-1:0]   pipe_ack_txn
);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pipe_inv_valid <= '0;
      dir_ack_valid <= '0;
    end else begin
      pipe_inv_valid <= dir_inv_valid;
      dir_ack_valid <= pipe_ack_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    pipe_inv_index <= dir_inv_index;
    pipe_inv_way <= dir_inv_way;
    pipe_inv_evict <= dir_inv_evict;
    pipe_inv_txn <= dir_inv_txn;
    dir_ack_txn <= pipe_ack_txn;
  end

endmodule

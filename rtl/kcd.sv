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

  assign scan_out = '0;

endmodule

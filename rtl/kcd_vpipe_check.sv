module kcd_vpipe_check
  import kcd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 hit_valid,
  input  logic [REQ_W-1:0]     request,
  input  logic [CTX_W-1:0]     cached_context,
  input  logic [ACCESS_W-1:0]  granted,
  input  logic                 no_context,

  output logic                 verdict_valid,
  output logic [VERDICT_W-1:0] verdict_data
);

  logic [TAG_W-1:0]     request_tag;
  logic [VARIANT_W-1:0] request_variant;
  logic [63:0]          request_address;
  logic [31:0]          request_length;
  logic [ACCESS_W-1:0]  request_access;
  logic [DOMAIN_W-1:0]  request_domain;
  logic [63:0]          context_base;
  logic [31:0]          context_length;
  logic [DOMAIN_W-1:0]  context_domain;
  logic [VARIANT_W-1:0] context_variant;
  logic [STATUS_W-1:0]  status;

  logic                 s3_valid;
  logic [TAG_W-1:0]     s3_tag;
  logic [STATUS_W-1:0]  s3_status;
  logic [ACCESS_W-1:0]  s3_granted;
  logic [63:0]          s3_offset;
  logic [31:0]          s3_length;
  logic [31:0]          s3_limit;
  logic                 beyond;
  logic                 s3_clk;
  logic                 s4_clk;
  logic                 unused_index;

  assign unused_index = ^request[REQ_KEY_LSB +: INDEX_W];
  assign request_tag = request[REQ_TAG_LSB +: TAG_W];
  assign request_variant = request[REQ_KEY_LSB + INDEX_W +: VARIANT_W];
  assign request_address = request[REQ_ADDR_LSB +: 64];
  assign request_length = request[REQ_LENGTH_LSB +: 32];
  assign request_access = request[REQ_ACCESS_LSB +: ACCESS_W];
  assign request_domain = request[REQ_DOMAIN_LSB +: DOMAIN_W];
  assign context_base = cached_context[CTX_BASE_LSB +: 64];
  assign context_length = cached_context[CTX_LENGTH_LSB +: 32];
  assign context_domain = cached_context[CTX_DOMAIN_LSB +: DOMAIN_W];
  assign context_variant = cached_context[CTX_VARIANT_LSB +: VARIANT_W];

  // s3: checks in priority order, bounds left for s4
  always_comb begin
    if (no_context) begin
      status = STATUS_NO_CONTEXT;
    end else if (request_variant != context_variant) begin
      status = STATUS_VARIANT;
    end else if (request_domain != context_domain) begin
      status = STATUS_DOMAIN;
    end else if ((request_access & ~granted) != '0) begin
      status = STATUS_ACCESS;
    end else begin
      status = STATUS_PASS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= hit_valid;
    end
  end

  kcd_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (hit_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_tag <= request_tag;
    s3_status <= status;
    s3_granted <= no_context ? '0 : granted;
    s3_offset <= no_context ? '0 : request_address - context_base;
    s3_length <= request_length;
    s3_limit <= context_length;
  end

  // s4: bounds and the verdict register
  assign beyond = (s3_offset[63:32] != '0) || ({1'b0, s3_offset[31:0]} + {1'b0, s3_length} > {1'b0, s3_limit});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= s3_valid;
    end
  end

  kcd_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    verdict_data[VERDICT_TAG_LSB +: TAG_W] <= s3_tag;
    verdict_data[VERDICT_STATUS_LSB +: STATUS_W] <= (s3_status == STATUS_PASS && beyond) ? STATUS_BOUNDS : s3_status;
    verdict_data[VERDICT_ACCESS_LSB +: ACCESS_W] <= s3_granted;
    verdict_data[VERDICT_OFFSET_LSB +: 64] <= s3_offset;
  end

endmodule

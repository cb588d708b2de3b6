module kcd_counter_bridge (
  input  logic            clk_core,
  input  logic            rst_core_n,

  // out of reset, and out of reset with the directory ready
  input  logic            dir_ready,
  output logic            core_running,
  output logic            core_ready,

  // held word from the fabric side, stable while request is high
  input  logic            request,
  input  logic            request_write,
  input  logic            request_counter,
  input  logic [2:0]      request_number,
  input  logic            request_clear,
  output logic            acknowledge,
  output logic [31:0]     read_data,

  input  logic [7:0][31:0] count,
  output logic            clear
);

  logic request_seen;
  logic serve;

  kcd_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  assign serve = request_seen && !acknowledge;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_running <= 1'b0;
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
      clear <= 1'b0;
    end else begin
      core_running <= 1'b1;
      core_ready <= core_ready || dir_ready;
      clear <= serve && request_write && !request_counter && request_clear;
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // no reset: the fabric side samples this word after the acknowledgment, possibly during a core reset
  always_ff @(posedge clk_core) begin
    if (serve) begin
      read_data <= request_counter ? count[request_number] : 32'd0;
    end
  end

endmodule

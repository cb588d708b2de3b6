module kcd_vpipe_tag_we (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       install_valid,
  input  logic [7:0] install_set,
  input  logic       install_way,
  input  logic       inv_valid,
  input  logic [7:0] inv_set,
  output logic [1:0] tag_write,
  output logic [1:0] valid_set,
  output logic [1:0] valid_clear,
  output logic       mark_replay
);

  logic [1:0] install_ways;
  logic       meet;

  assign install_ways = {install_valid & install_way, install_valid & ~install_way};
  assign meet = install_valid & inv_valid & (install_set == inv_set);

  assign tag_write = install_ways;
  assign valid_set = install_ways;
  assign mark_replay = 1'b0;

  // an invalidation on the set being written lets the install go ahead and clears the new entry
  // in the next cycle, when no lookup can read it yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_clear <= 2'b00;
    end else begin
      valid_clear <= install_ways & {2{meet}};
    end
  end

endmodule

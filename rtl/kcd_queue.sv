module kcd_queue #(
  parameter int PTR_W = 1,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // Assertions are judged only after a reset of four cycles or more, because the state before it is
  // unknown and a start from that state can pulse the synchronized reset for two cycles. The flags
  // drive nothing else, so synthesis removes them.
  logic [1:0] reset_cycles;
  logic       reset_seen;

  initial reset_cycles = 2'd0;
  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  localparam int DEPTH = 1 << PTR_W;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // ready and head_valid are flops so that neither side sees logic after them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      ready <= !count_next[PTR_W];
      head_valid <= count_next != '0;
    end
  end

  // the free entry takes the input every cycle, so that the late push only moves the pointer
  always_ff @(posedge clk) begin
    if (ready) begin
      entry[write_ptr] <= push_data;
    end
  end

  assign head_data = entry[read_ptr];

  push_when_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || ready);
  pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !pop || head_valid);

endmodule
